// Node of the register ring, on ring_clk. Every flit passes an input and an output register, so
// a foreign flit leaves two cycles after it arrives. A request to this node is taken off the ring
// and started on the crossing when the data flit arrives, and its answer is built from a short
// pipeline so that the response header leaves exactly eight cycles after the request header,
// taking the output register over whatever would have been forwarded into it.
module zre_ring_node
  import zre_pkg::*;
#(
  parameter logic [7:0] NODE_ID        = DEFAULT_NODE_ID,
  parameter int         TAPS_PER_CYCLE = 2
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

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

  // The header is in the input register in cycle t+1, its answer record enters the pipeline
  // with the data flit at the end of cycle t+1, and the answer header has to be loaded into
  // the output register at the end of cycle t+7.
  localparam int ANSWER_STAGE = RING_RESPONSE_LATENCY - RING_FORWARD_LATENCY;

  // Input register
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_second;
  logic        in_take_data;

  logic in_header;
  logic in_request;
  logic in_taken;

  assign in_header  = in_valid && !in_second;
  assign in_request = in_header && !in_data[31] && in_data[23:16] == NODE_ID;
  assign in_taken   = in_request || in_take_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid     <= 1'b0;
      in_second    <= 1'b0;
      in_take_data <= 1'b0;
    end else begin
      in_valid     <= ring_in_valid;
      in_second    <= ring_in_valid && in_header;
      in_take_data <= in_request;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // Crossing
  logic        start;
  logic        ready;
  logic        result_valid;
  logic [1:0]  result_status;
  logic [31:0] result_rdata;

  // Answer pipeline
  logic [ANSWER_STAGE:1] pending_valid;
  logic [ANSWER_STAGE:1] pending_write;
  logic [ANSWER_STAGE:1] pending_started;
  // Packed, so that every reader names their bits alike: stage s holds bits 16*(s-1) and up
  // of the address, 32*(s-1) and up of the data.
  logic [16*ANSWER_STAGE-1:0] pending_address;
  logic [32*ANSWER_STAGE-1:0] pending_data;

  // One access at a time: a request that finds an earlier one still unanswered is refused,
  // even when that one's handshake has already finished. A request whose data flit does not
  // follow its header, as when a ring reset upstream cuts the packet, is never started and is
  // answered RETRY, so a write takes no data from an idle cycle. Nothing starts in reset,
  // since the crossing's handshake runs on through a ring reset.
  assign start = in_request && ring_in_valid && !ring_rst && ready
               && !(|(pending_valid & pending_started));

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= {pending_valid[ANSWER_STAGE-1:1], in_request};
    end
  end

  always_ff @(posedge ring_clk) begin
    pending_write      <= {pending_write[ANSWER_STAGE-1:1], in_data[30]};
    pending_started    <= {pending_started[ANSWER_STAGE-1:1], start};
    pending_address[15:0] <= in_data[15:0];
    pending_data[31:0]    <= ring_in_data;
    for (int stage = 2; stage <= ANSWER_STAGE; stage++) begin
      pending_address[16*(stage-1) +: 16] <= pending_address[16*(stage-2) +: 16];
      pending_data[32*(stage-1) +: 32]    <= pending_data[32*(stage-2) +: 32];
    end
  end

  // Answer
  logic        answer;
  logic [1:0]  answer_status;
  logic [31:0] answer_header;
  logic [31:0] answer_data;

  assign answer = pending_valid[ANSWER_STAGE];

  always_comb begin
    answer_status = RING_RETRY;
    if (pending_started[ANSWER_STAGE] && result_valid) begin
      answer_status = result_status;
    end
    answer_header = {1'b1, pending_write[ANSWER_STAGE], answer_status, 4'd0, NODE_ID,
                     pending_address[16*(ANSWER_STAGE-1) +: 16]};
    if (pending_write[ANSWER_STAGE]) begin
      answer_data = pending_data[32*(ANSWER_STAGE-1) +: 32];
    end else if (answer_status == RING_OK) begin
      answer_data = result_rdata;
    end else begin
      answer_data = '0;
    end
  end

  // Output register
  logic        send_data;
  logic [31:0] response_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      send_data      <= 1'b0;
    end else begin
      ring_out_valid <= answer || send_data || (in_valid && !in_taken);
      send_data      <= answer;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (answer) begin
      ring_out_data <= answer_header;
      response_data <= answer_data;
    end else if (send_data) begin
      ring_out_data <= response_data;
    end else begin
      ring_out_data <= in_data;
    end
  end

  zre_reg_bridge #(
    .TAPS_PER_CYCLE (TAPS_PER_CYCLE)
  ) u_bridge (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (start),
    .start_write    (in_data[30]),
    .start_address  (in_data[15:0]),
    .start_wdata    (ring_in_data),
    .ready          (ready),
    .result_valid   (result_valid),
    .result_status  (result_status),
    .result_rdata   (result_rdata),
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
    .record_misses_set (record_misses_set),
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

endmodule
