// Trigger queue and channel scheduler.
// A port event spends one cycle in an input register before it joins a four-slot FIFO,
// and only the FIFO head is offered to a channel, to the lowest-numbered channel that is
// enabled and idle. The input register, not the FIFO, absorbs the time_event pulse of a
// time mark that arrived together with the event, so such an event stays fresh.
module zre_trigger (
  input  logic        clk,
  input  logic        rst,

  input  logic        trig_valid,
  input  logic [63:0] trig_data,
  output logic        trig_ready,

  input  logic        time_event,

  input  logic [1:0]  channel_enable,
  input  logic [1:0]  event_ready,
  output logic [1:0]  event_valid,
  output logic [63:0] event_data,
  output logic        event_stale,

  output logic [2:0]  queue_count
);

  localparam int SLOTS = 4;

  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // input register
  logic        accept;
  logic        input_valid;
  logic [63:0] input_data;

  assign accept = trig_valid & trig_ready;

  always_ff @(posedge clk) begin
    input_data <= trig_data;
    if (rst_local) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // event FIFO
  logic [63:0] slot_data  [SLOTS];
  logic [SLOTS-1:0] slot_stale;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fifo_count;
  logic        head_valid;
  logic        dispatch;

  assign head_valid = fifo_count != 3'd0;

  always_ff @(posedge clk) begin
    if (input_valid) begin
      slot_data[write_pointer] <= input_data;
    end
  end

  // An entry written this cycle comes from the input register and is exempt from the
  // pulse. Empty slots may pick up a stale bit, which the next write clears.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst_local) begin
        slot_stale[s] <= 1'b0;
      end else if (input_valid && write_pointer == 2'(s)) begin
        slot_stale[s] <= 1'b0;
      end else if (time_event) begin
        slot_stale[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (dispatch) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + 3'(input_valid) - 3'(dispatch);
    end
  end

  // scheduling
  logic [1:0] channel_free;

  assign channel_free   = channel_enable & event_ready;
  assign event_valid[0] = head_valid & channel_free[0];
  assign event_valid[1] = head_valid & channel_free[1] & ~channel_free[0];
  assign dispatch       = head_valid & (|channel_free);
  assign event_data     = slot_data[read_pointer];
  assign event_stale    = slot_stale[read_pointer] | time_event;

  // occupancy and ready
  logic [2:0] total;
  logic [2:0] total_next;

  assign total      = fifo_count + 3'(input_valid);
  assign total_next = total + 3'(accept) - 3'(dispatch);

  always_ff @(posedge clk) begin
    if (rst_local) begin
      trig_ready  <= 1'b0;
      queue_count <= '0;
    end else begin
      trig_ready  <= total_next < 3'(SLOTS);
      queue_count <= total_next;
    end
  end

endmodule
