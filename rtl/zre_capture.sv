// Capture writer: sample time, word packing, block allocation and the block tags
//
// Beats are registered at the port, counted in the sample time and packed four to a word,
// which is written to the history when its last lane arrives. The writer always holds one
// reserved block and enters it when the current block is full or at a time mark. Each entry
// starts a three-stage search (hold masks sampled, next free block picked, reservation
// applied) whose result clears the reserved block's tag in the cycle it becomes visible.
module zre_capture
  import zre_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          cap_tvalid,
  input  logic                          cap_tuser,
  input  logic [SAMPLE_BITS-1:0]        cap_tdata,

  input  logic                          capture_enable,
  input  logic [TIME_BITS-1:TIME_BITS-TAG_BITS] time_load,
  input  logic [BLOCKS-1:0]             hold_mask0,
  input  logic [BLOCKS-1:0]             hold_mask1,

  output logic                          wr_valid,
  output logic [WORD_ADDR_BITS-1:0]     wr_addr,
  output logic [WORD_BITS-1:0]          wr_data,

  output logic [BLOCKS-1:0]             tag_valid,
  output logic [BLOCKS*TAG_BITS-1:0]    tags,
  output logic                          time_valid,
  output logic [TIME_BITS-1:0]          committed_time,
  output logic                          time_event
);

  localparam int OFFSET_BITS     = TIME_BITS - TAG_BITS;
  localparam int WORD_INDEX_BITS = OFFSET_BITS - 2;
  localparam int LANES           = WORD_BITS / SAMPLE_BITS;

  // The search below reserves three cycles after it samples the hold masks
  if (SELECT_DELAY < 3) begin : g_select_delay_check
    $error("zre_capture: the block search needs SELECT_DELAY of at least 3");
  end

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // port registers
  logic                   beat_q;
  logic                   mark_q;
  logic                   disable_q;
  logic                   enable_q;
  logic [SAMPLE_BITS-1:0] sample_q;
  logic [TAG_BITS-1:0]    time_load_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      beat_q     <= 1'b0;
      mark_q     <= 1'b0;
      disable_q  <= 1'b0;
      enable_q   <= 1'b0;
      time_event <= 1'b0;
    end else begin
      beat_q     <= cap_tvalid & capture_enable;
      mark_q     <= cap_tvalid & cap_tuser & capture_enable;
      disable_q  <= enable_q & ~capture_enable;
      enable_q   <= capture_enable;
      time_event <= (cap_tvalid & cap_tuser & capture_enable) | (enable_q & ~capture_enable);
    end
  end

  always_ff @(posedge clk) begin
    sample_q    <= cap_tdata;
    time_load_q <= time_load;
  end

  // writer state
  logic [OFFSET_BITS-1:0] offset;
  logic [TAG_BITS-1:0]    current_tag;
  logic [TAG_BITS-1:0]    next_tag;
  logic [BLOCK_BITS-1:0]  current_block;
  logic [BLOCKS-1:0]      current_onehot;
  logic [BLOCK_BITS-1:0]  reserved_block;
  logic [BLOCKS-1:0]      reserved_onehot;
  logic                   reserved_ready;

  // beat decisions
  logic              sample_take;
  logic              word_done;
  logic              block_done;
  logic              enter;
  logic              restart;
  logic [BLOCKS-1:0] entered_onehot;
  logic [TAG_BITS-1:0] entered_tag;

  assign sample_take    = beat_q & ~mark_q & time_valid;
  assign word_done      = sample_take & (offset[1:0] == 2'(LANES - 1));
  assign block_done     = sample_take & (&offset);
  assign enter          = block_done | (mark_q & reserved_ready);
  assign entered_onehot = enter ? reserved_onehot : current_onehot;
  assign entered_tag    = mark_q ? time_load_q : next_tag;

  // A second time mark can arrive while the search after the first one is still running.
  // The writer then stays in its block and starts it again at word 0 under the new tag.
  // No word of that block has been written yet, because a word takes four beats and the
  // search three cycles, so no record can hold it.
  assign restart = mark_q & ~reserved_ready;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      time_valid <= 1'b0;
      offset     <= '0;
    end else if (disable_q) begin
      time_valid <= 1'b0;
    end else if (mark_q) begin
      time_valid <= 1'b1;
      offset     <= OFFSET_BITS'(1);
    end else if (sample_take) begin
      offset <= offset + 1'b1;
    end
  end

  // The next tag is ready long before it is used, since a block takes 512 beats.
  always_ff @(posedge clk) begin
    if (mark_q) begin
      current_tag <= time_load_q;
    end else if (block_done) begin
      current_tag <= next_tag;
    end
    next_tag <= current_tag + 1'b1;
  end

  // word packing
  always_ff @(posedge clk) begin
    if (mark_q) begin
      wr_data[SAMPLE_BITS-1:0] <= sample_q;
    end else if (sample_take) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (offset[1:0] == 2'(lane)) begin
          wr_data[SAMPLE_BITS*lane +: SAMPLE_BITS] <= sample_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= word_done;
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      wr_addr <= {current_block, offset[OFFSET_BITS-1:2]};
    end
  end

  // committed time
  logic                     commit_pending;
  logic [TIME_BITS-1:2]     commit_word;
  logic [TIME_BITS-1:2]     committed_word;

  always_ff @(posedge clk) begin
    if (word_done) begin
      if (&offset[OFFSET_BITS-1:2]) begin
        commit_word <= {next_tag, WORD_INDEX_BITS'(0)};
      end else begin
        commit_word <= {current_tag, offset[OFFSET_BITS-1:2] + 1'b1};
      end
    end
  end

  // Raise the committed time one cycle after the write leaves, so that a reader sees it
  // only once the write is ahead of its request at the bank. A time mark sets it to the
  // loaded time, below which every tag is gone.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      commit_pending <= 1'b0;
      committed_word <= '0;
    end else if (mark_q) begin
      commit_pending <= 1'b0;
      committed_word <= {time_load_q, WORD_INDEX_BITS'(0)};
    end else if (disable_q) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= word_done;
      if (commit_pending) begin
        committed_word <= commit_word;
      end
    end
  end

  assign committed_time = {committed_word, 2'b00};

  // search, stage 1: hold masks
  logic [BLOCKS-1:0] held_q;
  logic              search_start;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      held_q       <= '0;
      search_start <= 1'b0;
    end else begin
      held_q       <= hold_mask0 | hold_mask1;
      search_start <= enter;
    end
  end

  // search, stage 2: first free block after the current one
  logic [BLOCKS-1:0] candidates;
  logic [BLOCKS-1:0] after_current;
  logic [BLOCKS-1:0] pick;
  logic              select_valid;
  logic [BLOCKS-1:0] select_onehot;

  function automatic logic [BLOCKS-1:0] lowest_set(input logic [BLOCKS-1:0] bits);
    logic [BLOCKS-1:0] below;
    below[0] = 1'b0;
    for (int b = 1; b < BLOCKS; b++) begin
      below[b] = below[b-1] | bits[b-1];
    end
    return bits & ~below;
  endfunction

  always_comb begin
    for (int b = 0; b < BLOCKS; b++) begin
      after_current[b] = BLOCK_BITS'(b) > current_block;
    end
  end

  assign candidates = ~held_q & ~current_onehot;
  assign pick = |(candidates & after_current) ? lowest_set(candidates & after_current)
                                              : lowest_set(candidates);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= search_start;
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      select_onehot <= pick;
    end
  end

  // search, stage 3: reservation
  function automatic logic [BLOCK_BITS-1:0] block_number(input logic [BLOCKS-1:0] onehot);
    logic [BLOCK_BITS-1:0] number;
    number = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      if (onehot[b]) begin
        number |= BLOCK_BITS'(b);
      end
    end
    return number;
  endfunction

  always_ff @(posedge clk) begin
    if (rst_q) begin
      current_block   <= '0;
      current_onehot  <= BLOCKS'(1);
      reserved_block  <= BLOCK_BITS'(1);
      reserved_onehot <= BLOCKS'(2);
      reserved_ready  <= 1'b1;
    end else begin
      if (enter) begin
        current_block  <= reserved_block;
        current_onehot <= reserved_onehot;
        reserved_ready <= 1'b0;
      end
      if (select_valid) begin
        reserved_block  <= block_number(select_onehot);
        reserved_onehot <= select_onehot;
        reserved_ready  <= 1'b1;
      end
    end
  end

  // tag table
  logic [BLOCKS-1:0] tag_valid_next;

  always_comb begin
    tag_valid_next = tag_valid;
    if (disable_q) begin
      tag_valid_next = '0;
    end else if (mark_q) begin
      tag_valid_next = entered_onehot;
    end else if (block_done) begin
      tag_valid_next = tag_valid | reserved_onehot;
    end
    if (select_valid) begin
      tag_valid_next &= ~select_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= tag_valid_next;
    end
  end

  // The tags change only when the writer enters or restarts a block, which is once every
  // 512 samples and at time marks.
  logic tag_clk;

  zre_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (rst_q | enter | restart),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    for (int b = 0; b < BLOCKS; b++) begin
      if ((enter | restart) & entered_onehot[b]) begin
        tags[TAG_BITS*b +: TAG_BITS] <= entered_tag;
      end
    end
  end

  // checks
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!search_start || (|candidates))
        else $error("zre_capture: no free block to reserve");
      assert (!block_done || reserved_ready)
        else $error("zre_capture: block full with no reservation");
    end
  end
`endif

endmodule
