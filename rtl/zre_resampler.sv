// Each output sample is the 16-tap filter of one of 64 phases applied to the window from the
// channel, with every tap interpolated between the C and D rows of that phase. The phase
// accumulator addresses both coefficient macros straight from its register, and the row stays on
// the macro outputs while TAPS_PER_CYCLE taps a cycle are picked from it and from the window, then
// interpolated, multiplied and summed in a pipeline that never stalls. An output only starts when
// the small output buffer has room for it and for every output still in flight, so an out_ready
// stall fills the buffer and then holds the sequencer.
module zre_resampler
  import zre_pkg::*;
#(
  parameter int TAPS_PER_CYCLE = 2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        start,
  input  logic [15:0]                 start_frac,
  input  logic [17:0]                 step,
  input  logic [11:0]                 length,

  input  logic [TAPS*SAMPLE_BITS-1:0] window,
  input  logic                        window_valid,
  output logic                        window_take,
  output logic [1:0]                  window_advance,

  output logic                        out_valid,
  output logic [31:0]                 out_data,
  output logic                        out_last,
  input  logic                        out_ready,

  output logic                        busy,

  input  logic                        coef_req,
  input  logic                        coef_write,
  input  logic                        coef_memory,
  input  logic [5:0]                  coef_phase,
  input  logic [2:0]                  coef_word,
  input  logic [31:0]                 coef_wdata,
  output logic                        coef_done,
  output logic [31:0]                 coef_rdata
);

  localparam int GROUPS     = TAPS / TAPS_PER_CYCLE;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int ROW_BITS   = TAPS * 16;

  // An output holds its buffer credit for GROUPS + 6 cycles, from its first tap to its transfer.
  // At four taps a cycle three outputs overlap, and we round that up to four entries for plain
  // pointers. Two are enough at one or two taps a cycle.
  localparam int OUT_DEPTH    = (TAPS_PER_CYCLE == 4) ? 4 : 2;
  localparam int POINTER_BITS = $clog2(OUT_DEPTH);

  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);
  localparam logic [POINTER_BITS:0] FULL_COUNT = (POINTER_BITS + 1)'(OUT_DEPTH);

  // local reset
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // datapath clock, off between records
  logic datapath_clk;

  zre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | rst_q),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // record state
  logic                  loading;
  logic                  active;
  logic [GROUP_BITS-1:0] group;
  logic [11:0]           remaining;
  logic [POINTER_BITS:0] outstanding;
  logic [17:0]           step_latched;
  logic [15:0]           frac;
  logic [9:0]            weight;
  logic [1:0]            advance;

  logic issue;
  logic group_last;
  logic record_last;
  logic output_done;
  logic fetch;
  logic out_transfer;

  assign group_last   = group == LAST_GROUP;
  assign record_last  = remaining == 12'd1;
  assign issue        = active & window_valid & ((group != '0) | (outstanding != FULL_COUNT));
  assign output_done  = issue & group_last;
  assign fetch        = loading | (output_done & !record_last);
  assign out_transfer = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      busy        <= 1'b0;
      loading     <= 1'b0;
      active      <= 1'b0;
      group       <= '0;
      remaining   <= '0;
      outstanding <= '0;
    end else begin
      loading <= start;

      if (start) begin
        busy      <= 1'b1;
        remaining <= length;
      end else if (out_transfer && out_last) begin
        busy <= 1'b0;
      end

      if (loading) begin
        active <= 1'b1;
      end else if (output_done && record_last) begin
        active <= 1'b0;
      end

      if (issue) begin
        group <= group + 1'b1;
      end

      if (output_done) begin
        remaining <= remaining - 1'b1;
      end

      if (issue && group == '0 && !out_transfer) begin
        outstanding <= outstanding + 1'b1;
      end else if (out_transfer && !(issue && group == '0)) begin
        outstanding <= outstanding - 1'b1;
      end
    end
  end

  // phase accumulator
  always_ff @(posedge clk) begin
    if (start) begin
      frac         <= start_frac;
      step_latched <= step;
    end else if (fetch) begin
      weight          <= frac[9:0];
      {advance, frac} <= {2'b00, frac} + step_latched;
    end
  end

  assign window_take    = active & group_last;
  assign window_advance = advance;

  // coefficient port
  logic        coef_select;
  logic        coef_read;
  logic        coef_modify;
  logic        coef_write_latched;
  logic        coef_memory_latched;
  logic [5:0]  coef_phase_latched;
  logic [2:0]  coef_word_latched;
  logic [31:0] coef_wdata_latched;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      coef_select <= 1'b0;
      coef_read   <= 1'b0;
      coef_modify <= 1'b0;
      coef_done   <= 1'b0;
    end else begin
      coef_read   <= coef_req;
      coef_modify <= coef_read;
      coef_done   <= coef_modify;
      if (coef_req) begin
        coef_select <= 1'b1;
      end else if (coef_modify) begin
        coef_select <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coef_req) begin
      coef_write_latched  <= coef_write;
      coef_memory_latched <= coef_memory;
      coef_phase_latched  <= coef_phase;
      coef_word_latched   <= coef_word;
      coef_wdata_latched  <= coef_wdata;
    end
  end

  // coefficient macros
  logic [5:0]          memory_address;
  logic [ROW_BITS-1:0] base_row;
  logic [ROW_BITS-1:0] diff_row;
  logic [ROW_BITS-1:0] base_merged;
  logic [ROW_BITS-1:0] diff_merged;
  logic                base_enable;
  logic                diff_enable;
  logic                base_write;
  logic                diff_write;

  assign memory_address = coef_select ? coef_phase_latched : frac[15:10];

  assign base_write  = coef_modify & coef_write_latched & !coef_memory_latched;
  assign diff_write  = coef_modify & coef_write_latched & coef_memory_latched;
  assign base_enable = fetch | (coef_read & !coef_memory_latched) | base_write;
  assign diff_enable = fetch | (coef_read & coef_memory_latched) | diff_write;

  // A coefficient write merges its word into the row read in the cycle before. The macro holds
  // that row on its outputs, so the merge needs no row register.
  // The word goes in through fixed slices. A part-select at a variable offset here becomes a
  // shift by a negative amount in the mutant check's netlist, which its simulator reads as zero.
  always_comb begin
    base_merged = base_row;
    diff_merged = diff_row;
    for (int w = 0; w < ROW_BITS / 32; w++) begin
      if (coef_word_latched == 3'(w)) begin
        base_merged[32*w +: 32] = coef_wdata_latched;
        diff_merged[32*w +: 32] = coef_wdata_latched;
      end
    end
  end

  zre_sram_64x256 u_coef_mem (
    .clk        (clk),
    .enable     (base_enable),
    .write      (base_write),
    .address    (memory_address),
    .write_data (base_merged),
    .read_data  (base_row)
  );

  zre_sram_64x256 u_diff_mem (
    .clk        (clk),
    .enable     (diff_enable),
    .write      (diff_write),
    .address    (memory_address),
    .write_data (diff_merged),
    .read_data  (diff_row)
  );

  always_ff @(posedge clk) begin
    if (coef_modify) begin
      coef_rdata <= coef_memory_latched ? diff_row[32*coef_word_latched +: 32]
                                        : base_row[32*coef_word_latched +: 32];
    end
  end

  // tap select
  // The taps are taken straight from the macro outputs, which hold the row from one read to the
  // next, so the next row is read in the cycle of the last group.
  logic [GROUPS-1:0][TAPS_PER_CYCLE*16-1:0]          base_groups;
  logic [GROUPS-1:0][TAPS_PER_CYCLE*16-1:0]          diff_groups;
  logic [GROUPS-1:0][TAPS_PER_CYCLE*SAMPLE_BITS-1:0] window_groups;

  assign base_groups   = base_row;
  assign diff_groups   = diff_row;
  assign window_groups = window;

  logic                   select_valid;
  logic                   select_first;
  logic                   select_last;
  logic                   select_end;
  logic [9:0]             select_weight;
  logic signed [15:0]     select_base   [TAPS_PER_CYCLE];
  logic signed [15:0]     select_diff   [TAPS_PER_CYCLE];
  logic [SAMPLE_BITS-1:0] select_sample [TAPS_PER_CYCLE];

  always_ff @(posedge datapath_clk) begin
    if (rst_q) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= issue;
    end
    select_first  <= group == '0;
    select_last   <= group_last;
    select_end    <= group_last & record_last;
    select_weight <= weight;
    for (int t = 0; t < TAPS_PER_CYCLE; t++) begin
      select_base[t]   <= base_groups[group][16*t +: 16];
      select_diff[t]   <= diff_groups[group][16*t +: 16];
      select_sample[t] <= window_groups[group][SAMPLE_BITS*t +: SAMPLE_BITS];
    end
  end

  // interpolation product
  logic                   scale_valid;
  logic                   scale_first;
  logic                   scale_last;
  logic                   scale_end;
  logic signed [15:0]     scale_base    [TAPS_PER_CYCLE];
  logic signed [15:0]     scale_delta   [TAPS_PER_CYCLE];
  logic [SAMPLE_BITS-1:0] scale_sample  [TAPS_PER_CYCLE];
  logic signed [25:0]     scale_product [TAPS_PER_CYCLE];

  always_comb begin
    for (int t = 0; t < TAPS_PER_CYCLE; t++) begin
      scale_product[t] = $signed({1'b0, select_weight}) * select_diff[t];
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (rst_q) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= select_valid;
    end
    scale_first <= select_first;
    scale_last  <= select_last;
    scale_end   <= select_end;
    for (int t = 0; t < TAPS_PER_CYCLE; t++) begin
      scale_base[t]   <= select_base[t];
      scale_delta[t]  <= scale_product[t][25:10];
      scale_sample[t] <= select_sample[t];
    end
  end

  // interpolated coefficient
  logic                   tap_valid;
  logic                   tap_first;
  logic                   tap_last;
  logic                   tap_end;
  logic signed [16:0]     tap_coef   [TAPS_PER_CYCLE];
  logic [SAMPLE_BITS-1:0] tap_sample [TAPS_PER_CYCLE];

  always_ff @(posedge datapath_clk) begin
    if (rst_q) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= scale_valid;
    end
    tap_first <= scale_first;
    tap_last  <= scale_last;
    tap_end   <= scale_end;
    for (int t = 0; t < TAPS_PER_CYCLE; t++) begin
      tap_coef[t]   <= 17'(scale_base[t]) + 17'(scale_delta[t]);
      tap_sample[t] <= scale_sample[t];
    end
  end

  // sample products, I at index 0 and Q at 1
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_end;
  logic signed [32:0] product [TAPS_PER_CYCLE][2];

  always_ff @(posedge datapath_clk) begin
    if (rst_q) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= tap_valid;
    end
    product_first <= tap_first;
    product_last  <= tap_last;
    product_end   <= tap_end;
    for (int t = 0; t < TAPS_PER_CYCLE; t++) begin
      for (int c = 0; c < 2; c++) begin
        product[t][c] <= tap_coef[t] * $signed(tap_sample[t][16*c +: 16]);
      end
    end
  end

  // accumulate
  // The accumulator starts from 16384 rather than 0, so that the rounding of the output is
  // a plain truncation.
  logic               acc_done;
  logic               acc_end;
  logic signed [36:0] acc     [2];
  logic signed [36:0] acc_sum [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      acc_sum[c] = product_first ? 37'sd16384 : acc[c];
      for (int t = 0; t < TAPS_PER_CYCLE; t++) begin
        acc_sum[c] = acc_sum[c] + 37'(product[t][c]);
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (rst_q) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= product_valid & product_last;
    end
    acc_end <= product_end;
    if (product_valid) begin
      acc <= acc_sum;
    end
  end

  // round and saturate
  function automatic logic [15:0] saturate(input logic [21:0] value);
    if (value[21:15] == '0 || value[21:15] == '1) begin
      return value[15:0];
    end
    return value[21] ? 16'h8000 : 16'h7fff;
  endfunction

  // output buffer
  logic [31:0]             buffer_data [OUT_DEPTH];
  logic                    buffer_last [OUT_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   buffer_count;
  logic [POINTER_BITS:0]   buffer_count_next;

  always_comb begin
    buffer_count_next = buffer_count;
    if (acc_done && !out_transfer) begin
      buffer_count_next = buffer_count + 1'b1;
    end else if (out_transfer && !acc_done) begin
      buffer_count_next = buffer_count - 1'b1;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (rst_q) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      buffer_count  <= '0;
      out_valid     <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      out_valid    <= buffer_count_next != '0;
      if (acc_done) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (out_transfer) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
    if (acc_done) begin
      buffer_data[write_pointer] <= {saturate(acc[1][36:15]), saturate(acc[0][36:15])};
      buffer_last[write_pointer] <= acc_end;
    end
  end

  assign out_data = buffer_data[read_pointer];
  assign out_last = buffer_last[read_pointer];

endmodule
