// IQ correction of one channel's output samples. Q becomes a*I + b*Q with a and b in Q2.14
// (0x4000 is unity), rounded half up and saturated to 16 bits, and then I and Q each lose their
// own offset, saturated again. The five stages share one clock gate and stall together while the
// output beat waits, so a sample is never lost or repeated. Headers do not pass through here.
module zre_correction (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // a in [15:0], b in [31:16], I offset in [47:32], Q offset in [63:48]
  input  logic [63:0] terms,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_last,
  output logic        in_ready,

  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_last,
  input  logic        out_ready
);

  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // Local copy of the terms
  // The terms come from the register file across the die, so we copy them here every cycle.
  // A write then reaches the next sample to enter, even in the middle of a record.
  logic signed [15:0] gain_i;
  logic signed [15:0] gain_q;
  logic signed [15:0] offset_i;
  logic signed [15:0] offset_q;

  always_ff @(posedge clk) begin
    gain_i   <= terms[15:0];
    gain_q   <= terms[31:16];
    offset_i <= terms[47:32];
    offset_q <= terms[63:48];
  end

  // Pipeline control
  logic       advance;
  logic [4:0] stage_valid;
  logic       pipe_clk;

  assign advance   = ~out_valid | out_ready;
  assign in_ready  = advance;
  assign out_valid = stage_valid[4];

  zre_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (rst_local | (advance & (in_valid | (|stage_valid)))),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (rst_local) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], in_valid};
    end
  end

  // Input register
  // The resampler's output comes through its buffer's read multiplexer, so the products start
  // from a register of their own.
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic               sample_last;

  always_ff @(posedge pipe_clk) begin
    sample_i    <= in_data[15:0];
    sample_q    <= in_data[31:16];
    sample_last <= in_last;
  end

  // Partial products
  // Each sample is split into a signed upper byte and an unsigned lower byte, so the 16 x 16
  // products take two stages: four 16 x 8 products here and their sum in the next stage.
  logic signed [24:0] product_i_low;
  logic signed [23:0] product_i_high;
  logic signed [24:0] product_q_low;
  logic signed [23:0] product_q_high;
  logic signed [15:0] product_sample_i;
  logic               product_last;

  always_ff @(posedge pipe_clk) begin
    product_i_low    <= gain_i * $signed({1'b0, sample_i[7:0]});
    product_i_high   <= gain_i * $signed(sample_i[15:8]);
    product_q_low    <= gain_q * $signed({1'b0, sample_q[7:0]});
    product_q_high   <= gain_q * $signed(sample_q[15:8]);
    product_sample_i <= sample_i;
    product_last     <= sample_last;
  end

  // Sum with rounding, in Q2.14 units
  localparam logic signed [33:0] ROUND_HALF = 34'sd8192;

  logic signed [19:0] sum;
  logic signed [15:0] sum_sample_i;
  logic               sum_last;

  always_ff @(posedge pipe_clk) begin
    sum <= 20'(((34'(product_i_high) <<< 8) + 34'(product_i_low)
              + (34'(product_q_high) <<< 8) + 34'(product_q_low) + ROUND_HALF) >>> 14);
    sum_sample_i <= product_sample_i;
    sum_last     <= product_last;
  end

  // Scale and saturate, I offset
  function automatic logic [15:0] saturate_sum(input logic [19:0] value);
    if (value[19:15] == '0 || value[19:15] == '1) begin
      return value[15:0];
    end
    return value[19] ? 16'h8000 : 16'h7fff;
  endfunction

  function automatic logic [15:0] subtract(input logic [15:0] value, input logic [15:0] offset);
    logic [16:0] difference;
    difference = {value[15], value} - {offset[15], offset};
    if (difference[16] == difference[15]) begin
      return difference[15:0];
    end
    return difference[16] ? 16'h8000 : 16'h7fff;
  endfunction

  logic [15:0] scaled_q;
  logic [15:0] scaled_i;
  logic        scaled_last;

  always_ff @(posedge pipe_clk) begin
    scaled_q    <= saturate_sum(sum);
    scaled_i    <= subtract(sum_sample_i, offset_i);
    scaled_last <= sum_last;
  end

  // Q offset, output register
  always_ff @(posedge pipe_clk) begin
    out_data <= {subtract(scaled_q, offset_q), scaled_i};
    out_last <= scaled_last;
  end

endmodule
