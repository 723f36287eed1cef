// Register file on clk. An access arrives from the crossing as a one-cycle strobe and is
// answered in the same cycle, except a coefficient access, which goes out on the channel's
// coefficient port and is answered when that channel returns coef_done. The register flops sit
// behind one clock gate that opens only for an access or during reset.
module zre_regs
  import zre_pkg::*;
#(
  parameter int TAPS_PER_CYCLE = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [1:0]  access_status,
  output logic [31:0] access_rdata,

  output logic        capture_enable,
  output logic [47:9] time_load,
  output logic [1:0]  channel_enable,
  output logic [31:0] offset0,
  output logic [31:0] offset1,
  output logic [17:0] step0,
  output logic [17:0] step1,
  output logic [11:0] length0,
  output logic [11:0] length1,
  input  logic        time_valid,
  input  logic [1:0]  busy,
  input  logic [2:0]  queue_count,
  input  logic [3:0]  record_misses_set,

  output logic        coef_req0,
  output logic        coef_req1,
  output logic        coef_write,
  output logic        coef_memory,
  output logic [5:0]  coef_phase,
  output logic [2:0]  coef_word,
  output logic [31:0] coef_wdata,
  input  logic        coef_done0,
  input  logic        coef_done1,
  input  logic [31:0] coef_rdata0,
  input  logic [31:0] coef_rdata1
);

  localparam logic [31:0] BLOCK_ID = 32'h5A52_4521;
  localparam logic [31:0] CONFIG   = {24'd0, 4'd2, 4'(TAPS_PER_CYCLE)};
  localparam logic [17:0] STEP_MIN = 18'h10000;
  localparam logic [17:0] STEP_MAX = 18'h20000;
  localparam logic [11:0] LENGTH_MAX = 12'd2048;

  // Address decode
  logic global_space;
  logic channel_space;
  logic coef_space;
  logic channel;

  assign global_space  = access_address[15:3] == 13'd0;
  assign channel_space = access_address[15:3] == 13'd2;
  assign coef_space    = access_address[15:11] == 5'b00010;
  assign channel       = coef_space ? access_address[10] : access_address[2];

  logic hit_id;
  logic hit_config;
  logic hit_ctrl;
  logic hit_status;
  logic hit_time_low;
  logic hit_time_high;
  logic hit_offset;
  logic hit_step;
  logic hit_length;

  assign hit_id        = global_space && access_address[2:0] == 3'd0;
  assign hit_config    = global_space && access_address[2:0] == 3'd1;
  assign hit_ctrl      = global_space && access_address[2:0] == 3'd2;
  assign hit_status    = global_space && access_address[2:0] == 3'd3;
  assign hit_time_low  = global_space && access_address[2:0] == 3'd4;
  assign hit_time_high = global_space && access_address[2:0] == 3'd5;
  assign hit_offset    = channel_space && access_address[1:0] == 2'd0;
  assign hit_step      = channel_space && access_address[1:0] == 2'd1;
  assign hit_length    = channel_space && access_address[1:0] == 2'd2;

  // RECORD_MISSES
  logic       hit_misses;
  logic [3:0] record_misses;
  logic [3:0] misses_clear;

  assign hit_misses    = global_space && access_address[2:0] == 3'd6;

  // Write checks
  logic writable;
  logic step_in_range;
  logic length_in_range;
  logic coef_allowed;

  assign writable        = hit_ctrl || hit_time_low || hit_time_high || hit_offset || hit_misses
                         || (hit_step && step_in_range) || (hit_length && length_in_range);
  assign step_in_range   = access_wdata[17:0] >= STEP_MIN && access_wdata[17:0] <= STEP_MAX;
  assign length_in_range = access_wdata[11:0] != 12'd0 && access_wdata[11:0] <= LENGTH_MAX;
  assign coef_allowed    = coef_space && !channel_enable[channel] && !busy[channel];

  logic register_write;
  logic coef_issue;

  assign register_write = access_valid && access_write && writable;
  assign coef_issue     = access_valid && coef_allowed;

  // Read data
  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = '0;
    if (hit_id) begin
      register_rdata = BLOCK_ID;
    end
    if (hit_config) begin
      register_rdata = CONFIG;
    end
    if (hit_ctrl) begin
      register_rdata[2:0] = {channel_enable, capture_enable};
    end
    if (hit_status) begin
      register_rdata[6:0] = {queue_count, 1'b0, busy, time_valid};
    end
    if (hit_misses) begin
      register_rdata[3:0] = record_misses;
    end
    if (hit_time_low) begin
      register_rdata[31:9] = time_load[31:9];
    end
    if (hit_time_high) begin
      register_rdata[15:0] = time_load[47:32];
    end
    if (hit_offset) begin
      register_rdata = channel ? offset1 : offset0;
    end
    if (hit_step) begin
      register_rdata[17:0] = channel ? step1 : step0;
    end
    if (hit_length) begin
      register_rdata[11:0] = channel ? length1 : length0;
    end
  end

  // Coefficient access in flight
  logic coef_pending;
  logic coef_channel;
  logic coef_done;

  assign coef_done = coef_pending && (coef_channel ? coef_done1 : coef_done0);

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_pending <= 1'b0;
      coef_req0    <= 1'b0;
      coef_req1    <= 1'b0;
    end else begin
      coef_req0 <= coef_issue && !channel;
      coef_req1 <= coef_issue && channel;
      if (coef_issue) begin
        coef_pending <= 1'b1;
      end else if (coef_done) begin
        coef_pending <= 1'b0;
      end
    end
  end

  // Answer
  logic mapped;
  logic refused;

  assign mapped  = hit_id || hit_config || hit_ctrl || hit_status || hit_time_low || hit_time_high
                 || hit_offset || hit_step || hit_length || hit_misses;
  // A coefficient access answered here is one that failed its guard.
  assign refused = coef_space || (access_write ? !writable : !mapped);

  always_comb begin
    access_done   = 1'b0;
    access_status = RING_OK;
    access_rdata  = '0;
    if (coef_done) begin
      access_done  = 1'b1;
      access_rdata = coef_channel ? coef_rdata1 : coef_rdata0;
    end else if (access_valid && !coef_issue) begin
      access_done = 1'b1;
      if (refused) begin
        access_status = RING_ERROR;
      end else if (!access_write) begin
        access_rdata = register_rdata;
      end
    end
  end

  // The misses run on the free clock, since the channels set them in any cycle.
  assign misses_clear = {4{register_write && hit_misses}} & access_wdata[3:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      record_misses <= '0;
    end else begin
      record_misses <= (record_misses & ~misses_clear) | record_misses_set;
    end
  end

`ifndef SYNTHESIS
  // Ports show a clearing write only across the clock crossing, so the bench cannot meet a set
  // in the same cycle on purpose. This checks every set that it does meet.
  set_wins: assert property (@(posedge clk) disable iff (rst)
    record_misses_set != '0 |=> rst || (record_misses & $past(record_misses_set)) == $past(record_misses_set));
`endif

  // Register file, behind its clock gate
  logic gated_clk;

  zre_clock_gate u_gate (
    .clk         (clk),
    .enable      (access_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      capture_enable <= 1'b0;
      channel_enable <= '0;
      time_load      <= '0;
      offset0        <= '0;
      offset1        <= '0;
      step0          <= STEP_MIN;
      step1          <= STEP_MIN;
      length0        <= 12'd1;
      length1        <= 12'd1;
    end else if (register_write) begin
      if (hit_ctrl) begin
        {channel_enable, capture_enable} <= access_wdata[2:0];
      end
      if (hit_time_low) begin
        time_load[31:9] <= access_wdata[31:9];
      end
      if (hit_time_high) begin
        time_load[47:32] <= access_wdata[15:0];
      end
      if (hit_offset && !channel) begin
        offset0 <= access_wdata;
      end
      if (hit_offset && channel) begin
        offset1 <= access_wdata;
      end
      if (hit_step && !channel) begin
        step0 <= access_wdata[17:0];
      end
      if (hit_step && channel) begin
        step1 <= access_wdata[17:0];
      end
      if (hit_length && !channel) begin
        length0 <= access_wdata[11:0];
      end
      if (hit_length && channel) begin
        length1 <= access_wdata[11:0];
      end
    end
  end

  // The coefficient fields are data held until the next access, so they need no reset.
  always_ff @(posedge gated_clk) begin
    if (coef_issue) begin
      coef_channel <= channel;
      coef_write   <= access_write;
      coef_memory  <= access_address[9];
      coef_phase   <= access_address[8:3];
      coef_word    <= access_address[2:0];
      coef_wdata   <= access_wdata;
    end
  end

endmodule
