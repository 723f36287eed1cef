// Lewisia-ZRE top level
module lewisia_zre
  import zre_pkg::*;
#(
  parameter int         TAPS_PER_CYCLE = 2,
  parameter logic [7:0] NODE_ID        = DEFAULT_NODE_ID
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        cap_tvalid,
  input  logic        cap_tuser,
  input  logic [31:0] cap_tdata,

  input  logic        trig_valid,
  input  logic [63:0] trig_data,
  output logic        trig_ready,

  output logic        rep0_tvalid,
  input  logic        rep0_tready,
  output logic [31:0] rep0_tdata,
  output logic        rep0_tlast,

  output logic        rep1_tvalid,
  input  logic        rep1_tready,
  output logic [31:0] rep1_tdata,
  output logic        rep1_tlast,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  // Resets
  logic rst_sync_n;
  logic ring_rst_sync_n;
  logic rst_q;
  logic ring_rst_q;

  zre_reset_sync u_rst_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_sync_n)
  );

  zre_reset_sync u_ring_rst_sync (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (ring_rst_sync_n)
  );

  // Distribution. The clk reset is registered once more inside each unit. The ring reset has
  // this stage alone, so the ring node takes flits from cycle 4 or 5 after ring_rst_n rises.
  always_ff @(posedge clk) begin
    rst_q <= !rst_sync_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_q <= !ring_rst_sync_n;
  end

  // Capture to history
  logic                          wr_valid;
  logic [WORD_ADDR_BITS-1:0]     wr_addr;
  logic [WORD_BITS-1:0]          wr_data;
  logic [BLOCKS-1:0]             tag_valid;
  logic [BLOCKS*TAG_BITS-1:0]    tags;
  logic                          time_valid;
  logic [TIME_BITS-1:0]          committed_time;
  logic                          time_event;
  logic [BLOCKS-1:0]             hold_mask0;
  logic [BLOCKS-1:0]             hold_mask1;

  // History to channels
  logic                          rd_req_0;
  logic [WORD_ADDR_BITS-1:0]     rd_addr_0;
  logic                          rd_grant_0;
  logic                          rd_valid_0;
  logic [WORD_BITS-1:0]          rd_data_0;
  logic                          rd_req_1;
  logic [WORD_ADDR_BITS-1:0]     rd_addr_1;
  logic                          rd_grant_1;
  logic                          rd_valid_1;
  logic [WORD_BITS-1:0]          rd_data_1;

  // Trigger to channels
  logic [1:0]                    event_valid;
  logic [63:0]                   event_data;
  logic                          event_stale;
  logic [1:0]                    event_ready;
  logic [2:0]                    queue_count;
  logic [1:0]                    busy;

  // Registers
  logic                          capture_enable;
  logic [TIME_BITS-1:9]          time_load;
  logic [1:0]                    channel_enable;
  logic [31:0]                   offset0;
  logic [31:0]                   offset1;
  logic [17:0]                   step0;
  logic [17:0]                   step1;
  logic [11:0]                   length0;
  logic [11:0]                   length1;

  // Coefficient ports
  logic                          coef_req0;
  logic                          coef_req1;
  logic                          coef_write;
  logic                          coef_memory;
  logic [5:0]                    coef_phase;
  logic [2:0]                    coef_word;
  logic [31:0]                   coef_wdata;
  logic                          coef_done0;
  logic                          coef_done1;
  logic [1:0]                    record_expired;
  logic [1:0]                    record_invalid;
  logic [31:0]                   coef_rdata0;
  logic [31:0]                   coef_rdata1;

  zre_capture u_capture (
    .clk            (clk),
    .rst            (rst_q),
    .scan_en        (scan_en),
    .cap_tvalid     (cap_tvalid),
    .cap_tuser      (cap_tuser),
    .cap_tdata      (cap_tdata),
    .capture_enable (capture_enable),
    .time_load      (time_load),
    .hold_mask0     (hold_mask0),
    .hold_mask1     (hold_mask1),
    .wr_valid       (wr_valid),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .tag_valid      (tag_valid),
    .tags           (tags),
    .time_valid     (time_valid),
    .committed_time (committed_time),
    .time_event     (time_event)
  );

  zre_history u_history (
    .clk        (clk),
    .rst        (rst_q),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .rd_req_0   (rd_req_0),
    .rd_addr_0  (rd_addr_0),
    .rd_grant_0 (rd_grant_0),
    .rd_valid_0 (rd_valid_0),
    .rd_data_0  (rd_data_0),
    .rd_req_1   (rd_req_1),
    .rd_addr_1  (rd_addr_1),
    .rd_grant_1 (rd_grant_1),
    .rd_valid_1 (rd_valid_1),
    .rd_data_1  (rd_data_1)
  );

  zre_trigger u_trigger (
    .clk            (clk),
    .rst            (rst_q),
    .trig_valid     (trig_valid),
    .trig_data      (trig_data),
    .trig_ready     (trig_ready),
    .time_event     (time_event),
    .channel_enable (channel_enable),
    .event_ready    (event_ready),
    .event_valid    (event_valid),
    .event_data     (event_data),
    .event_stale    (event_stale),
    .queue_count    (queue_count)
  );

  zre_channel #(
    .CHANNEL        (0),
    .TAPS_PER_CYCLE (TAPS_PER_CYCLE)
  ) u_channel0 (
    .clk            (clk),
    .rst            (rst_q),
    .scan_en        (scan_en),
    .event_valid    (event_valid[0]),
    .event_data     (event_data),
    .event_stale    (event_stale),
    .event_ready    (event_ready[0]),
    .busy           (busy[0]),
    .record_expired (record_expired[0]),
    .record_invalid (record_invalid[0]),
    .offset         (offset0),
    .step           (step0),
    .length         (length0),
    .tag_valid      (tag_valid),
    .tags           (tags),
    .time_valid     (time_valid),
    .committed_time (committed_time),
    .time_event     (time_event),
    .hold_mask      (hold_mask0),
    .rd_req         (rd_req_0),
    .rd_addr        (rd_addr_0),
    .rd_grant       (rd_grant_0),
    .rd_valid       (rd_valid_0),
    .rd_data        (rd_data_0),
    .rep_tvalid     (rep0_tvalid),
    .rep_tready     (rep0_tready),
    .rep_tdata      (rep0_tdata),
    .rep_tlast      (rep0_tlast),
    .coef_req       (coef_req0),
    .coef_write     (coef_write),
    .coef_memory    (coef_memory),
    .coef_phase     (coef_phase),
    .coef_word      (coef_word),
    .coef_wdata     (coef_wdata),
    .coef_done      (coef_done0),
    .coef_rdata     (coef_rdata0)
  );

  zre_channel #(
    .CHANNEL        (1),
    .TAPS_PER_CYCLE (TAPS_PER_CYCLE)
  ) u_channel1 (
    .clk            (clk),
    .rst            (rst_q),
    .scan_en        (scan_en),
    .event_valid    (event_valid[1]),
    .event_data     (event_data),
    .event_stale    (event_stale),
    .event_ready    (event_ready[1]),
    .busy           (busy[1]),
    .record_expired (record_expired[1]),
    .record_invalid (record_invalid[1]),
    .offset         (offset1),
    .step           (step1),
    .length         (length1),
    .tag_valid      (tag_valid),
    .tags           (tags),
    .time_valid     (time_valid),
    .committed_time (committed_time),
    .time_event     (time_event),
    .hold_mask      (hold_mask1),
    .rd_req         (rd_req_1),
    .rd_addr        (rd_addr_1),
    .rd_grant       (rd_grant_1),
    .rd_valid       (rd_valid_1),
    .rd_data        (rd_data_1),
    .rep_tvalid     (rep1_tvalid),
    .rep_tready     (rep1_tready),
    .rep_tdata      (rep1_tdata),
    .rep_tlast      (rep1_tlast),
    .coef_req       (coef_req1),
    .coef_write     (coef_write),
    .coef_memory    (coef_memory),
    .coef_phase     (coef_phase),
    .coef_word      (coef_word),
    .coef_wdata     (coef_wdata),
    .coef_done      (coef_done1),
    .coef_rdata     (coef_rdata1)
  );

  zre_ring_node #(
    .NODE_ID        (NODE_ID),
    .TAPS_PER_CYCLE (TAPS_PER_CYCLE)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst_q),
    .clk            (clk),
    .rst            (rst_q),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .capture_enable (capture_enable),
    .time_load      (time_load),
    .channel_enable (channel_enable),
    .offset0        (offset0),
    .offset1        (offset1),
    .step0          (step0),
    .step1          (step1),
    .length0        (length0),
    .length1        (length1),
    .time_valid     (time_valid),
    .busy           (busy),
    .queue_count    (queue_count),
    .record_misses_set ({record_invalid, record_expired}),
    .coef_req0      (coef_req0),
    .coef_req1      (coef_req1),
    .coef_write     (coef_write),
    .coef_memory    (coef_memory),
    .coef_phase     (coef_phase),
    .coef_word      (coef_word),
    .coef_wdata     (coef_wdata),
    .coef_done0     (coef_done0),
    .coef_done1     (coef_done1),
    .coef_rdata0    (coef_rdata0),
    .coef_rdata1    (coef_rdata1)
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
