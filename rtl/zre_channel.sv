// Record control of one replay channel.
// A taken event is turned into its sample range, n(0)-7 to n(L-1)+8, in about sixteen cycles.
// While the record waits for its last sample, the channel holds every valid block whose tag
// falls in that range. Once the last sample is committed and the hold has been visible to the
// writer long enough, every tag of the range is looked up. If all are present, the blocks are
// held by number, the header goes out and the words are read in order into the sample window
// that feeds the resampler.
module zre_channel
  import zre_pkg::*;
#(
  parameter int CHANNEL        = 0,
  parameter int TAPS_PER_CYCLE = 2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        event_valid,
  input  logic [63:0]                 event_data,
  input  logic                        event_stale,
  output logic                        event_ready,
  output logic                        busy,
  output logic                        record_expired,
  output logic                        record_invalid,

  input  logic [31:0]                 offset,
  input  logic [17:0]                 step,
  input  logic [11:0]                 length,

  input  logic [BLOCKS-1:0]           tag_valid,
  input  logic [BLOCKS*TAG_BITS-1:0]  tags,
  input  logic                        time_valid,
  input  logic [TIME_BITS-1:0]        committed_time,
  input  logic                        time_event,
  output logic [BLOCKS-1:0]           hold_mask,

  output logic                        rd_req,
  output logic [WORD_ADDR_BITS-1:0]   rd_addr,
  input  logic                        rd_grant,
  input  logic                        rd_valid,
  input  logic [WORD_BITS-1:0]        rd_data,

  output logic                        rep_tvalid,
  input  logic                        rep_tready,
  output logic [31:0]                 rep_tdata,
  output logic                        rep_tlast,

  input  logic                        coef_req,
  input  logic                        coef_write,
  input  logic                        coef_memory,
  input  logic [5:0]                  coef_phase,
  input  logic [2:0]                  coef_word,
  input  logic [31:0]                 coef_wdata,
  output logic                        coef_done,
  output logic [31:0]                 coef_rdata
);

  localparam int MAX_TAGS   = 6;
  localparam int WORD_SLOTS = 4;
  localparam int CALC_LAST  = 16;

  // The check samples tags one cycle before it acts, so the hold must have stood for
  // SELECT_DELAY + 2 cycles to be seen by the writer's search for SELECT_DELAY + 1 cycles
  // before that sample. The extra cycle covers a reservation that shows on tag_valid only
  // in the cycle after it is made.
  localparam int COVER_CYCLES = SELECT_DELAY + 2;

  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  typedef enum logic [2:0] {
    IDLE,
    CALC,
    WAIT,
    CHECK,
    HEADER,
    DATA
  } state_t;

  state_t state;

  logic take;
  logic check_start;
  logic record_normal;
  logic header_transfer;
  logic header_done;
  logic record_done;

  assign event_ready = (state == IDLE) & ~rst_local;
  assign busy        = state != IDLE;
  assign take        = event_valid & event_ready;

  // event and settings
  logic [47:0] event_time;
  logic [7:0]  event_source;
  logic [7:0]  event_flags;
  logic [31:0] offset_q;
  logic [17:0] step_q;
  logic [11:0] length_q;

  always_ff @(posedge clk) begin
    if (take) begin
      event_time   <= event_data[47:0];
      event_source <= event_data[55:48];
      event_flags  <= event_data[63:56];
      offset_q     <= offset;
      step_q       <= step;
      length_q     <= length;
    end
  end

  // position arithmetic
  logic [4:0]         calc_step;
  logic [10:0]        multiplier;
  logic [28:0]        product;
  logic [13:0]        span;
  logic signed [17:0] first_shift;
  logic signed [17:0] last_shift;
  logic [24:0]        first_low;
  logic [25:0]        first_high;
  logic [24:0]        last_low;
  logic [25:0]        last_high;
  logic [25:0]        time_high;
  logic [25:0]        time_high_up;
  logic [25:0]        time_high_down;
  logic               span_invalid;
  logic               expired;

  // The range ends are T plus a small signed shift, n(0)-7-T and n(L-1)+8-T, and each of
  // these 48-bit additions is split over two cycles at bit 24.
  always_ff @(posedge clk) begin
    if (state == CALC) begin
      case (calc_step)
        5'd0: begin
          multiplier  <= 11'(length_q - 12'd1);
          product     <= '0;
          first_shift <= 18'($signed(offset_q[31:16])) - 18'sd7;
          time_high   <= {2'b0, event_time[47:24]};
        end
        5'd1: begin
          first_low <= {1'b0, event_time[23:0]} + {1'b0, 24'(first_shift)};
        end
        5'd2: begin
          time_high_up   <= time_high + 26'd1;
          time_high_down <= time_high - 26'd1;
        end
        5'd3: begin
          // The upper halves are T's upper half moved by at most one, so they are picked
          // from values made earlier rather than added in one cycle.
          case ({first_shift[17], first_low[24]})
            2'b01:   first_high <= time_high_up;
            2'b10:   first_high <= time_high_down;
            default: first_high <= time_high;
          endcase
        end
        5'd12: begin
          span <= 14'((30'(offset_q[15:0]) + 30'(product)) >> 16);
        end
        5'd13: begin
          last_shift   <= first_shift + 18'(span) + 18'sd15;
          span_invalid <= span >= 14'(MAX_SPAN);
        end
        5'd14: begin
          last_low <= {1'b0, event_time[23:0]} + {1'b0, 24'(last_shift)};
        end
        5'd15: begin
          case ({last_shift[17], last_low[24]})
            2'b01:   last_high <= time_high_up;
            2'b10:   last_high <= time_high_down;
            default: last_high <= time_high;
          endcase
        end
        default: begin
        end
      endcase

      // (L-1)*STEP, one multiplier bit a cycle from the top
      if (calc_step >= 5'd1 && calc_step <= 5'd11) begin
        product    <= {product[27:0], 1'b0} + (multiplier[10] ? 29'(step_q) : 29'd0);
        multiplier <= {multiplier[9:0], 1'b0};
      end
    end
  end

  // sample range, signed 50-bit sample times
  logic [49:0] first_sample;
  logic [49:0] last_sample;
  logic [35:0] first_high_tag;
  logic [35:0] first_high_tag_next;
  logic [2:0]  first_low_tag;
  logic [2:0]  tag_span;
  logic [9:0]  word_count;

  assign first_sample   = {first_high, first_low[23:0]};
  assign last_sample    = {last_high, last_low[23:0]};
  assign first_high_tag = first_sample[47:12];
  assign first_low_tag  = first_sample[11:9];
  assign tag_span       = last_sample[11:9] - first_sample[11:9];
  assign word_count     = last_sample[11:2] - first_sample[11:2] + 10'd1;

  always_ff @(posedge clk) begin
    if (state == CALC && calc_step == 5'd4) begin
      first_high_tag_next <= first_high_tag + 36'd1;
    end
  end

  // range hold, one registered compare stage per block
  // A range covers at most six tags, so a tag is in range when its upper 36 bits equal the
  // first tag's, or those plus one when the low three bits borrow.
  logic [BLOCKS-1:0] in_range;
  // Packed, so that every reader names its bits alike. Tools may join the rows of an array
  // that is written at constant indexes, each in its own order.
  logic [3*BLOCKS-1:0] tag_index;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BLOCKS; b++) begin
      logic [TAG_BITS-1:0] tag;
      logic                borrow;
      logic                high_match;
      logic [2:0]          index;
      tag        = tags[b*TAG_BITS +: TAG_BITS];
      borrow     = tag[2:0] < first_low_tag;
      high_match = borrow ? (tag[38:3] == first_high_tag_next) : (tag[38:3] == first_high_tag);
      index      = tag[2:0] - first_low_tag;
      in_range[b]  <= tag_valid[b] & high_match & (index <= tag_span);
      tag_index[3*b +: 3] <= index;
    end
  end

  logic       covered;
  logic [2:0] cover_count;

  assign covered = (in_range & ~hold_mask) == '0;

  // last sample committed, split compare
  logic high_less;
  logic high_equal;
  logic low_less;
  logic beyond_time;
  logic committed;

  always_ff @(posedge clk) begin
    high_less   <= last_sample[47:24] < committed_time[47:24];
    high_equal  <= last_sample[47:24] == committed_time[47:24];
    low_less    <= last_sample[23:0] < committed_time[23:0];
    beyond_time <= last_sample[49:48] != 2'd0;
    committed   <= ~beyond_time & (high_less | (high_equal & low_less));
  end

  assign check_start = covered & (cover_count >= 3'(COVER_CYCLES)) & committed;

  // tag lookup, frozen once the check starts
  logic [MAX_TAGS-1:0]   tag_present;
  logic [BLOCK_BITS-1:0] tag_block [MAX_TAGS];

  always_ff @(posedge clk) begin
    if (state == WAIT) begin
      for (int j = 0; j < MAX_TAGS; j++) begin
        logic [BLOCK_BITS-1:0] block;
        logic                  found;
        block = '0;
        found = 1'b0;
        for (int b = 0; b < BLOCKS; b++) begin
          if (in_range[b] && tag_index[3*b +: 3] == 3'(j)) begin
            block = block | BLOCK_BITS'(b);
            found = 1'b1;
          end
        end
        tag_present[j] <= found;
        tag_block[j]   <= block;
      end
    end
  end

  logic              all_present;
  logic [BLOCKS-1:0] number_mask;

  always_comb begin
    all_present = 1'b1;
    number_mask = '0;
    for (int j = 0; j < MAX_TAGS; j++) begin
      if (3'(j) <= tag_span) begin
        all_present = all_present & tag_present[j];
        number_mask = number_mask | (BLOCKS'(1) << tag_block[j]);
      end
    end
  end

  // read requests
  logic       read_active;
  logic [2:0] read_tag;
  logic [6:0] read_word;
  logic [9:0] read_left;
  logic [2:0] reserved;
  logic       transfer;
  logic       issue;
  logic       word_pop;

  logic [2:0] return_tag;
  logic [6:0] return_word;
  logic [9:0] return_left;

  // block numbers of the read and return positions
  logic [BLOCK_BITS-1:0] read_block;
  logic [BLOCK_BITS-1:0] return_block;

  always_comb begin
    read_block   = tag_block[0];
    return_block = tag_block[0];
    for (int j = 1; j < MAX_TAGS; j++) begin
      if (read_tag == 3'(j)) begin
        read_block = tag_block[j];
      end
      if (return_tag == 3'(j)) begin
        return_block = tag_block[j];
      end
    end
  end

  assign transfer = rd_req & rd_grant;
  assign issue    = read_active & (~rd_req | rd_grant) & (read_left != '0) & (reserved < 3'(WORD_SLOTS));

  always_ff @(posedge clk) begin
    if (rst_local) begin
      rd_req  <= 1'b0;
      rd_addr <= '0;
    end else if (issue) begin
      rd_req  <= 1'b1;
      rd_addr <= {read_block, read_word};
    end else if (transfer) begin
      rd_req <= 1'b0;
    end
  end

  // read returns and block release
  logic [BLOCKS-1:0] release_mask;

  assign release_mask = (rd_valid && (return_word == 7'd127 || return_left == 10'd1))
                        ? BLOCKS'(1) << return_block : '0;

  always_ff @(posedge clk) begin
    if (rst_local || state == IDLE) begin
      read_active <= 1'b0;
      read_tag    <= '0;
      read_word   <= '0;
      read_left   <= '0;
      reserved    <= '0;
      return_tag  <= '0;
      return_word <= '0;
      return_left <= '0;
    end else if (state == CHECK) begin
      read_active <= record_normal;
      read_tag    <= '0;
      read_word   <= first_sample[8:2];
      read_left   <= word_count;
      reserved    <= '0;
      return_tag  <= '0;
      return_word <= first_sample[8:2];
      return_left <= word_count;
    end else begin
      if (issue) begin
        read_word <= read_word + 7'd1;
        read_left <= read_left - 10'd1;
        if (read_word == 7'd127) begin
          read_tag <= read_tag + 3'd1;
        end
      end
      if (rd_valid) begin
        return_word <= return_word + 7'd1;
        return_left <= return_left - 10'd1;
        if (return_word == 7'd127) begin
          return_tag <= return_tag + 3'd1;
        end
      end
      reserved <= reserved + 3'(issue) - 3'(word_pop);
    end
  end

  // word buffer
  // Packed for the same reason as tag_index: slot k holds bits WORD_BITS*k and up.
  logic [WORD_SLOTS*WORD_BITS-1:0] word_buffer;
  logic [2:0]           words_held;
  logic [1:0]           lane;
  logic [4:0]           available;
  logic                 word_clk;

  assign available = (words_held == '0) ? 5'd0 : {words_held, 2'b00} - 5'(lane);

  zre_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (rst_local | rd_valid | word_pop),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int k = 0; k < WORD_SLOTS; k++) begin
      if (rd_valid && 3'(k) == words_held - 3'(word_pop)) begin
        word_buffer[WORD_BITS*k +: WORD_BITS] <= rd_data;
      end else if (word_pop && k < WORD_SLOTS - 1) begin
        word_buffer[WORD_BITS*k +: WORD_BITS] <= word_buffer[WORD_BITS*(k+1) +: WORD_BITS];
      end
    end
  end

  // sample window
  logic [TAPS*SAMPLE_BITS-1:0] window;
  logic [4:0]                  window_count;
  logic                        window_valid;
  logic                        window_take;
  logic [1:0]                  window_advance;
  logic                        window_clk;
  logic [1:0]                  shift;
  logic [4:0]                  position;
  logic [4:0]                  room;
  logic [1:0]                  insert;
  logic [2:0]                  lane_sum;
  logic [SAMPLE_BITS-1:0]      staged_first;
  logic [SAMPLE_BITS-1:0]      staged_second;
  logic [1:0]                  lane_next;

  assign window_valid = (state == DATA) & (window_count == 5'(TAPS));
  assign shift        = (window_valid & window_take) ? window_advance : 2'd0;
  assign position     = window_count - 5'(shift);
  assign room         = 5'(TAPS) - position;

  always_comb begin
    insert = 2'd2;
    if (available < 5'd2 || room < 5'd2) begin
      insert = (available == 5'd0 || room == 5'd0) ? 2'd0 : 2'd1;
    end
  end

  assign lane_sum      = 3'(lane) + 3'(insert);
  assign word_pop      = lane_sum[2];
  assign staged_first  = word_buffer[SAMPLE_BITS*lane +: SAMPLE_BITS];
  assign lane_next     = lane + 2'd1;
  assign staged_second = (lane == 2'd3) ? word_buffer[WORD_BITS +: SAMPLE_BITS]
                                        : word_buffer[SAMPLE_BITS*lane_next +: SAMPLE_BITS];

  always_ff @(posedge clk) begin
    if (rst_local || state == IDLE) begin
      words_held <= '0;
      lane            <= '0;
      window_count    <= '0;
    end else if (state == CHECK) begin
      words_held <= '0;
      lane            <= first_sample[1:0];
      window_count    <= '0;
    end else begin
      words_held <= words_held + 3'(rd_valid) - 3'(word_pop);
      lane            <= lane_sum[1:0];
      window_count    <= position + 5'(insert);
    end
  end

  zre_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (rst_local | (insert != 2'd0) | (shift != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      if (5'(k) < position) begin
        if (shift == 2'd2 && k < TAPS - 2) begin
          window[SAMPLE_BITS*k +: SAMPLE_BITS] <= window[SAMPLE_BITS*(k+2) +: SAMPLE_BITS];
        end else if (shift == 2'd1 && k < TAPS - 1) begin
          window[SAMPLE_BITS*k +: SAMPLE_BITS] <= window[SAMPLE_BITS*(k+1) +: SAMPLE_BITS];
        end
      end else if (5'(k) == position && insert != 2'd0) begin
        window[SAMPLE_BITS*k +: SAMPLE_BITS] <= staged_first;
      end else if (5'(k) == position + 5'd1 && insert == 2'd2) begin
        window[SAMPLE_BITS*k +: SAMPLE_BITS] <= staged_second;
      end
    end
  end

  // header beats
  logic [1:0]  status;
  logic [1:0]  header_beat;
  logic        hdr_valid;
  logic        hdr_ready;
  logic        hdr_last;
  logic [31:0] hdr_data;

  assign hdr_valid       = state == HEADER;
  assign hdr_last        = (header_beat == 2'd2) & (status != STATUS_NORMAL);
  assign header_transfer = hdr_valid & hdr_ready;
  assign header_done     = header_transfer & (header_beat == 2'd2);
  assign record_expired  = header_done & (status == STATUS_EXPIRED);
  assign record_invalid  = header_done & (status == STATUS_INVALID);

  always_comb begin
    case (header_beat)
      2'd0:    hdr_data = event_time[31:0];
      2'd1:    hdr_data = {event_flags, event_source, event_time[47:32]};
      default: hdr_data = {status, 1'(CHANNEL), 17'd0,
                           (status == STATUS_NORMAL) ? length_q : 12'd0};
    endcase
  end

  // record control
  logic start;

  // A pulse in the check cycle still expires the record, although its tags were sampled
  // earlier, so that every time mark up to the decision is counted.
  assign record_normal = all_present & ~expired & ~time_event;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      state       <= IDLE;
      calc_step   <= '0;
      expired     <= 1'b0;
      status      <= STATUS_NORMAL;
      cover_count <= '0;
      header_beat <= '0;
      hold_mask   <= '0;
      start       <= 1'b0;
    end else begin
      start <= 1'b0;

      if (time_event) begin
        expired <= 1'b1;
      end

      case (state)
        IDLE: begin
          hold_mask <= '0;
          if (take) begin
            state     <= CALC;
            calc_step <= '0;
            expired   <= event_stale | ~time_valid;
          end
        end

        CALC: begin
          calc_step   <= calc_step + 5'd1;
          cover_count <= '0;
          if (calc_step == 5'(CALC_LAST)) begin
            if (span_invalid) begin
              state  <= HEADER;
              status <= STATUS_INVALID;
            end else if (expired || time_event || first_sample[49:48] != 2'd0) begin
              state  <= HEADER;
              status <= STATUS_EXPIRED;
            end else begin
              state <= WAIT;
            end
          end
        end

        WAIT: begin
          hold_mask <= in_range;
          if (!covered) begin
            cover_count <= '0;
          end else if (cover_count != 3'(COVER_CYCLES)) begin
            cover_count <= cover_count + 3'd1;
          end
          if (time_event) begin
            state     <= HEADER;
            status    <= STATUS_EXPIRED;
            hold_mask <= '0;
          end else if (check_start) begin
            // the hold stands unchanged through the check, since it covers the snapshot
            state     <= CHECK;
            hold_mask <= hold_mask;
          end
        end

        CHECK: begin
          state <= HEADER;
          if (record_normal) begin
            status    <= STATUS_NORMAL;
            hold_mask <= number_mask;
          end else begin
            status    <= STATUS_EXPIRED;
            hold_mask <= '0;
          end
        end

        HEADER: begin
          hold_mask <= hold_mask & ~release_mask;
          if (header_transfer) begin
            header_beat <= header_beat + 2'd1;
          end
          if (header_done) begin
            header_beat <= '0;
            if (status == STATUS_NORMAL) begin
              state <= DATA;
              start <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end

        DATA: begin
          hold_mask <= hold_mask & ~release_mask;
          if (record_done) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // resampler and output FIFO
  logic        out_valid;
  logic        out_ready;
  logic [31:0] out_data;
  logic        out_last;

  assign record_done = out_valid & out_ready & out_last;

  // The channel tracks the record end itself, so the resampler's busy is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  zre_resampler #(
    .TAPS_PER_CYCLE (TAPS_PER_CYCLE)
  ) u_resampler (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (start),
    .start_frac     (offset_q[15:0]),
    .step           (step_q),
    .length         (length_q),
    .window         (window),
    .window_valid   (window_valid),
    .window_take    (window_take),
    .window_advance (window_advance),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_last       (out_last),
    .out_ready      (out_ready),
    .busy           (),
    .coef_req       (coef_req),
    .coef_write     (coef_write),
    .coef_memory    (coef_memory),
    .coef_phase     (coef_phase),
    .coef_word      (coef_word),
    .coef_wdata     (coef_wdata),
    .coef_done      (coef_done),
    .coef_rdata     (coef_rdata)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  zre_stream_out u_stream_out (
    .clk        (clk),
    .rst        (rst),
    .hdr_valid  (hdr_valid),
    .hdr_data   (hdr_data),
    .hdr_last   (hdr_last),
    .hdr_ready  (hdr_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_last   (out_last),
    .out_ready  (out_ready),
    .rep_tvalid (rep_tvalid),
    .rep_tready (rep_tready),
    .rep_tdata  (rep_tdata),
    .rep_tlast  (rep_tlast),
    .scan_en    (scan_en)
  );

endmodule
