// Register crossing between ring_clk and clk. The ring side raises request with the access held
// in its own registers, the clk side performs it in zre_regs and raises ack with the answer held,
// and both fall again in turn (four-phase, each level through zre_sync). The ring side also
// watches the clk domain's reset state, so that it can call an access RETRY that a clk reset
// may have lost or cut short. A ring reset alone leaves the handshake to finish, so the access
// word never changes under a clk side that may still use it.
module zre_reg_bridge
  import zre_pkg::*;
#(
  parameter int TAPS_PER_CYCLE = 2
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // ring side
  input  logic        start,
  input  logic        start_write,
  input  logic [15:0] start_address,
  input  logic [31:0] start_wdata,
  output logic        ready,
  output logic        result_valid,
  output logic [1:0]  result_status,
  output logic [31:0] result_rdata,

  // registers, clk side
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

  // Crossing signals
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic        ack;
  logic [1:0]  ack_status;
  logic [31:0] ack_rdata;
  logic        clk_reset;

  // Ring side

  logic ack_ring;
  logic clk_reset_ring;

  zre_sync u_ack_sync (
    .clk      (ring_clk),
    .async_in (ack),
    .sync_out (ack_ring)
  );

  zre_sync u_clk_reset_sync (
    .clk      (ring_clk),
    .async_in (clk_reset),
    .sync_out (clk_reset_ring)
  );

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_REQUEST,
    RING_RELEASE
  } ring_state_t;

  ring_state_t ring_state;
  logic        acked;
  logic        reset_seen;

  // A new request waits for the last acknowledge to be seen low, which also covers an
  // acknowledge still standing after a ring reset. After a clk reset it also waits for the clk
  // side to be armed again, so that an acknowledge given without an access to a request that
  // stood through that reset is never taken for the next one's.
  logic armed;
  logic armed_ring;

  zre_sync u_armed_sync (
    .clk      (ring_clk),
    .async_in (armed),
    .sync_out (armed_ring)
  );

  assign ready = ring_state == RING_IDLE && !ack_ring && !clk_reset_ring && armed_ring;

  // A ring reset keeps a raised request and its word until the acknowledge comes, so the
  // handshake ends as it would have and a stopped clk still finds the word it took. A clk reset
  // seen from ring_clk drops the request at once, since the clk side then performs nothing,
  // and so defines the handshake after any order of resets. A dropped request needs no state
  // of its own in reset, because ready waits for the acknowledge to fall.
  always_ff @(posedge ring_clk) begin
    if (clk_reset_ring || (ring_rst && !request)) begin
      ring_state <= RING_IDLE;
      request    <= 1'b0;
    end else if (ring_rst) begin
      ring_state <= ack_ring ? RING_RELEASE : RING_REQUEST;
      request    <= !ack_ring;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (start) begin
            ring_state <= RING_REQUEST;
            request    <= 1'b1;
          end
        end
        RING_REQUEST: begin
          if (ack_ring) begin
            ring_state <= RING_RELEASE;
            request    <= 1'b0;
          end
        end
        default: begin
          if (!ack_ring) begin
            ring_state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      acked      <= 1'b0;
      reset_seen <= 1'b0;
    end else begin
      if (start) begin
        acked <= 1'b0;
      end else if (ring_state == RING_REQUEST && ack_ring) begin
        acked <= 1'b1;
      end
      if (start) begin
        reset_seen <= 1'b0;
      end else if (clk_reset_ring) begin
        reset_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start) begin
      request_write   <= start_write;
      request_address <= start_address;
      request_wdata   <= start_wdata;
    end
  end

  // The answer is taken straight from the clk side's held registers. They change only when
  // the next request is performed, and a clk reset leaves them alone, so they are stable
  // whenever ack has been seen for this request. Any clk reset seen since the start turns the
  // answer into RETRY, because the acknowledge may then be one that skipped the access.
  assign result_valid  = (acked || (ring_state == RING_REQUEST && ack_ring))
                       && !reset_seen && !clk_reset_ring;
  assign result_status = ack_status;
  assign result_rdata  = ack_rdata;

  // Clk side

  always_ff @(posedge clk) begin
    clk_reset <= rst;
  end

  logic request_clk;

  zre_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_clk)
  );

  typedef enum logic [1:0] {
    CLK_IDLE,
    CLK_ACCESS,
    CLK_ACK
  } clk_state_t;

  clk_state_t  clk_state;
  logic        access_valid;
  logic        access_done;
  logic [1:0]  access_status;
  logic [31:0] access_rdata;

  // The clk side arms only once it has seen request low out of reset, so a request raised
  // before or during a clk reset is never performed. Such a request is still acknowledged,
  // without an access, so that the ring side can finish its handshake.
  assign access_valid = clk_state == CLK_IDLE && request_clk && armed && !clk_reset;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      clk_state <= CLK_IDLE;
      armed     <= 1'b0;
      ack       <= 1'b0;
    end else begin
      if (!request_clk) begin
        armed <= 1'b1;
      end
      case (clk_state)
        CLK_IDLE: begin
          if (request_clk) begin
            if (!armed || access_done) begin
              clk_state <= CLK_ACK;
              ack       <= 1'b1;
            end else begin
              clk_state <= CLK_ACCESS;
            end
          end
        end
        CLK_ACCESS: begin
          if (access_done) begin
            clk_state <= CLK_ACK;
            ack       <= 1'b1;
          end
        end
        default: begin
          if (!request_clk) begin
            clk_state <= CLK_IDLE;
            ack       <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_done) begin
      ack_status <= access_status;
      ack_rdata  <= access_rdata;
    end
  end

  zre_regs #(
    .TAPS_PER_CYCLE (TAPS_PER_CYCLE)
  ) u_regs (
    .clk            (clk),
    .rst            (clk_reset),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_write   (request_write),
    .access_address (request_address),
    .access_wdata   (request_wdata),
    .access_done    (access_done),
    .access_status  (access_status),
    .access_rdata   (access_rdata),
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
