// Output FIFO and AXI4-Stream master of one replay channel.
// Header beats win over data beats at the FIFO input. The channel starts its resampler
// only after the last header beat is in, so a record's header always precedes its data.
module zre_stream_out #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        hdr_valid,
  input  logic [31:0] hdr_data,
  input  logic        hdr_last,
  output logic        hdr_ready,

  input  logic        out_valid,
  input  logic [31:0] out_data,
  input  logic        out_last,
  output logic        out_ready,

  output logic        rep_tvalid,
  input  logic        rep_tready,
  output logic [31:0] rep_tdata,
  output logic        rep_tlast
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // input side
  logic [32:0]             memory [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    full;
  logic                    push;
  logic                    pop;
  logic [32:0]             push_word;
  logic [POINTER_BITS:0]   count_next;

  assign full       = count == (POINTER_BITS+1)'(DEPTH);
  assign hdr_ready  = ~full;
  assign out_ready  = ~full & ~hdr_valid;
  assign push       = ~full & (hdr_valid | out_valid);
  assign push_word  = hdr_valid ? {hdr_last, hdr_data} : {out_last, out_data};
  logic [POINTER_BITS:0]   count_up;
  logic [POINTER_BITS:0]   count_down;
  logic                    count_zero;
  logic                    count_one;
  logic                    filled_next;

  // The late rep_tready only selects among values made from the count register.
  assign count_up    = count + 1'b1;
  assign count_down  = count - 1'b1;
  assign count_zero  = count == '0;
  assign count_one   = count == (POINTER_BITS+1)'(1);
  assign filled_next = push | ~(count_zero | (count_one & pop));

  always_comb begin
    case ({push, pop})
      2'b10:   count_next = count_up;
      2'b01:   count_next = count_down;
      default: count_next = count;
    endcase
  end

  // The FIFO rows are clocked only on a push, about one cycle in eight of a busy channel.
  logic memory_clk;

  zre_clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (push | rst_local),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  always_ff @(posedge memory_clk) begin
    if (push) begin
      memory[write_pointer] <= push_word;
    end
  end

  // output register
  // filled is count != 0 kept as a register, so the late rep_tready passes one gate
  // before it enables the output register.
  logic filled;

  assign pop = filled & (~rep_tvalid | rep_tready);

  always_ff @(posedge clk) begin
    if (pop) begin
      {rep_tlast, rep_tdata} <= memory[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      rep_tvalid    <= 1'b0;
      filled        <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (pop) begin
        rep_tvalid <= 1'b1;
      end else if (rep_tready) begin
        rep_tvalid <= 1'b0;
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count  <= count_next;
      filled <= filled_next;
    end
  end

endmodule
