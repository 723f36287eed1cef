`timescale 1ns/1ps

// Self-checking top-level testbench of lewisia_zre
module lewisia_zre_tb;
  import zre_ref_model::*;

  localparam logic [7:0] NODE = 8'h2A;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONFIG = 16'h0001;
  localparam logic [15:0] REG_CTRL = 16'h0002;
  localparam logic [15:0] REG_STATUS = 16'h0003;
  localparam logic [15:0] REG_TIME_LO = 16'h0004;
  localparam logic [15:0] REG_TIME_HI = 16'h0005;
  localparam logic [15:0] REG_MISSES = 16'h0006;

  localparam logic [31:0] ID_VALUE = 32'h5A52_4521;

  localparam int OK = 0;
  localparam int RETRY = 1;
  localparam int ERROR = 2;
  localparam int NO_ANSWER = 4;
  localparam int ANY = -1;

  localparam int SET_LOWPASS = 0;
  localparam int SET_STRESS = 1;

  function automatic logic [15:0] reg_offset(int c);
    return 16'h0010 + 16'(4 * c);
  endfunction

  function automatic logic [15:0] reg_step(int c);
    return 16'h0011 + 16'(4 * c);
  endfunction

  function automatic logic [15:0] reg_length(int c);
    return 16'h0012 + 16'(4 * c);
  endfunction

  function automatic logic [15:0] reg_coef(int c, int memory, int index);
    return 16'h1000 + 16'(16'h400 * c) + 16'(16'h200 * memory) + 16'(index);
  endfunction

  // Ports

  logic clk = 0;
  logic rst_n = 0;
  logic ring_clk = 0;
  logic ring_rst_n = 0;
  logic cap_tvalid = 0;
  logic cap_tuser = 0;
  logic [31:0] cap_tdata = 0;
  logic trig_valid = 0;
  logic [63:0] trig_data = 0;
  wire trig_ready;
  wire rep0_tvalid;
  wire rep1_tvalid;
  logic [1:0] rep_tready = 2'b00;
  wire [31:0] rep0_tdata;
  wire [31:0] rep1_tdata;
  wire rep0_tlast;
  wire rep1_tlast;
  logic ring_in_valid = 0;
  logic [31:0] ring_in_data = 0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  lewisia_zre dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .cap_tvalid(cap_tvalid),
    .cap_tuser(cap_tuser),
    .cap_tdata(cap_tdata),
    .trig_valid(trig_valid),
    .trig_data(trig_data),
    .trig_ready(trig_ready),
    .rep0_tvalid(rep0_tvalid),
    .rep0_tready(rep_tready[0]),
    .rep0_tdata(rep0_tdata),
    .rep0_tlast(rep0_tlast),
    .rep1_tvalid(rep1_tvalid),
    .rep1_tready(rep_tready[1]),
    .rep1_tdata(rep1_tdata),
    .rep1_tlast(rep1_tlast),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  wire [1:0] rep_tvalid = {rep1_tvalid, rep0_tvalid};
  wire [1:0] rep_tlast = {rep1_tlast, rep0_tlast};
  wire [31:0] rep_tdata[2];
  assign rep_tdata[0] = rep0_tdata;
  assign rep_tdata[1] = rep1_tdata;

  // Run settings

  string test_name = "workload";
  string then_name;
  longint unsigned seed = 1;
  real clk_period_ns = 0.8138;
  real ring_period_ns = 10.0;
  bit keep_going = 0;
  bit verbose = 0;
  real watchdog_ns = 3.0e6;
  zre_model model;
  logic [31:0] coefficient_lowpass[1024];
  logic [31:0] coefficient_stress[1024];
  int taps_per_cycle = 2;

  // Clocks and cycle counts

  bit clk_stop = 0;
  longint clk_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk) clk_cycle = clk_cycle + 1;
  always @(posedge ring_clk) ring_cycle = ring_cycle + 1;

  function automatic void note(string text);
    if (verbose) $display("%0.1f ns, clk cycle %0d, ring cycle %0d: %s", $realtime, clk_cycle, ring_cycle, text);
  endfunction

  task automatic wait_clk(longint n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_ring(longint n);
    repeat (n) @(posedge ring_clk);
  endtask

  // Reset bookkeeping: an edge number is the count of rising edges up to and including it

  // Outputs may keep their state this many edges after a reset falls, for its synchronizer and distribution
  localparam longint RESET_GRACE = 8;

  longint clk_fall_edge = 0;
  longint clk_rise_edge = NEVER;
  longint ring_fall_edge = 0;
  longint ring_rise_edge = NEVER;
  int accepted_since_reset = 0;
  int headers_since_reset = 0;

  int clk_resets = 0;

  always @(negedge rst_n) begin
    clk_resets = clk_resets + 1;
    clk_fall_edge = clk_cycle + 1;
    clk_rise_edge = NEVER;
    clk_domain_reset();
  end

  always @(posedge rst_n) clk_rise_edge = clk_cycle + 1;

  always @(negedge ring_rst_n) begin
    ring_fall_edge = ring_cycle + 1;
    ring_rise_edge = NEVER;
    ring_domain_reset();
  end

  always @(posedge ring_rst_n) ring_rise_edge = ring_cycle + 1;

  // Cycle k after a reset rose, for the upcoming edge u
  function automatic longint clk_after_rise(longint u);
    if (!rst_n || clk_rise_edge == NEVER) return 0;
    return u - clk_rise_edge + 1;
  endfunction

  function automatic longint ring_after_rise(longint u);
    if (!ring_rst_n || ring_rise_edge == NEVER) return 0;
    return u - ring_rise_edge + 1;
  endfunction

  // Reset edges against clock edges

  // Last ticks of the clock generators, from which their next edges follow
  realtime clk_tick_ns = 0.0;
  realtime ring_tick_ns = 0.0;

  // A sixteenth of the shorter period leaves room between the edges of both clocks at any ratio
  function automatic realtime reset_margin_ns();
    return (clk_period_ns < ring_period_ns ? clk_period_ns : ring_period_ns) / 16.0;
  endfunction

  function automatic realtime tick_distance(realtime tick_ns, realtime half_ns);
    realtime phase;
    phase = $realtime - tick_ns;
    phase = phase - half_ns * $floor(phase / half_ns);
    return phase < half_ns - phase ? phase : half_ns - phase;
  endfunction

  // Waits until no edge of clk or ring_clk lies within the margin, before a reset pin changes.
  // A reset edge on a falling edge would leave the sampling to the simulator's order of events.
  task automatic clear_of_clocks();
    while (tick_distance(clk_tick_ns, clk_period_ns / 2.0) < reset_margin_ns()
           || tick_distance(ring_tick_ns, ring_period_ns / 2.0) < reset_margin_ns()) begin
      #(reset_margin_ns() / 4.0);
    end
  endtask

  // Reset pins

  task automatic set_rst_n(input logic value);
    clear_of_clocks();
    rst_n = value;
  endtask

  task automatic set_ring_rst_n(input logic value);
    clear_of_clocks();
    ring_rst_n = value;
  endtask

  // Reset edges on sampling edges

  realtime clk_sample_ns = -1.0;
  realtime ring_sample_ns = -1.0;
  realtime rst_change_ns = -1.0;
  realtime ring_rst_change_ns = -1.0;
  int reset_edges = 0;
  int reset_races = 0;
  realtime reset_nearest_ns = 1.0e9;

  function automatic void reset_on_sampling(string reset, logic level, string clock);
    reset_races = reset_races + 1;
    fail($sformatf("%s %s on a falling %s edge at %0.3f ns", reset, level ? "rose" : "fell", clock, $realtime));
  endfunction

  function automatic void reset_gap(realtime earlier_ns);
    if (earlier_ns >= 0.0 && $realtime - earlier_ns < reset_nearest_ns) reset_nearest_ns = $realtime - earlier_ns;
  endfunction

  // Either process may run first in a shared time step, so each compares with the other's time
  always @(negedge clk) begin
    clk_sample_ns = $realtime;
    reset_gap(rst_change_ns);
    reset_gap(ring_rst_change_ns);
    if (rst_change_ns == $realtime) reset_on_sampling("rst_n", rst_n, "clk");
    if (ring_rst_change_ns == $realtime) reset_on_sampling("ring_rst_n", ring_rst_n, "clk");
  end

  always @(negedge ring_clk) begin
    ring_sample_ns = $realtime;
    reset_gap(rst_change_ns);
    reset_gap(ring_rst_change_ns);
    if (rst_change_ns == $realtime) reset_on_sampling("rst_n", rst_n, "ring_clk");
    if (ring_rst_change_ns == $realtime) reset_on_sampling("ring_rst_n", ring_rst_n, "ring_clk");
  end

  always @(rst_n) begin
    rst_change_ns = $realtime;
    reset_edges = reset_edges + 1;
    reset_gap(clk_sample_ns);
    reset_gap(ring_sample_ns);
    if (clk_sample_ns == $realtime) reset_on_sampling("rst_n", rst_n, "clk");
    if (ring_sample_ns == $realtime) reset_on_sampling("rst_n", rst_n, "ring_clk");
  end

  always @(ring_rst_n) begin
    ring_rst_change_ns = $realtime;
    reset_edges = reset_edges + 1;
    reset_gap(clk_sample_ns);
    reset_gap(ring_sample_ns);
    if (clk_sample_ns == $realtime) reset_on_sampling("ring_rst_n", ring_rst_n, "clk");
    if (ring_sample_ns == $realtime) reset_on_sampling("ring_rst_n", ring_rst_n, "ring_clk");
  end

  // Capture source

  int gap_percent = 0;
  int gap_run = 0;
  bit capture_quiet = 0;
  bit mark_request = 0;
  longint last_mark_edge = -1;
  bit pattern_on = 0;
  longint pattern_from = 0;
  longint pattern_to = -1;
  logic [31:0] pattern_value = 0;
  int ctrl_in_flight = 0;
  int time_load_in_flight = 0;
  bit capture_disable_in_flight = 0;

  function automatic void capture_step(longint u);
    bit valid;
    bit mark;
    logic [31:0] value;
    longint sample_time;
    valid = 1;
    if (capture_quiet) valid = 0;
    else if (gap_run > 0) begin
      valid = 0;
      gap_run = gap_run - 1;
    end else if (gap_percent > 0 && random_chance(gap_percent)) valid = 0;
    mark = 0;
    if (valid && mark_request && ctrl_in_flight == 0 && time_load_in_flight == 0) begin
      mark = 1;
      mark_request = 0;
      last_mark_edge = u;
    end
    value = 32'(random64());
    if (random_chance(4)) value[15:0] = random_chance(50) ? 16'h7FFF : 16'h8000;
    if (random_chance(4)) value[31:16] = random_chance(50) ? 16'h7FFF : 16'h8000;
    if (pattern_on && valid) begin
      sample_time = mark ? longint'(model.time_load) : model.sample_time_now();
      if (sample_time >= pattern_from && sample_time <= pattern_to) value = pattern_value;
    end
    cap_tvalid = valid;
    cap_tuser = valid ? mark : 1'(random64());
    cap_tdata = value;
    if (valid && rst_n) model.capture_beat(u, mark, value);
  endfunction

  task automatic time_mark();
    while (ctrl_in_flight > 0 || time_load_in_flight > 0) @(posedge clk);
    mark_request = 1;
    while (mark_request) @(posedge clk);
  endtask

  function automatic longint now_time();
    return model.sample_time_now();
  endfunction

  task automatic wait_sample_time(longint t);
    while (model.sample_time_now() < t) @(posedge clk);
  endtask

  // Trigger source

  logic [63:0] trig_pending[$];
  longint trig_release[$];
  int next_serial = 0;
  zre_event event_of[int];
  bit latency_probe = 0;

  function automatic int send_event(logic [47:0] timestamp, longint release_edge = 0);
    int serial;
    serial = next_serial;
    next_serial = next_serial + 1;
    trig_pending.push_back({16'(serial), timestamp});
    trig_release.push_back(release_edge);
    return serial;
  endfunction

  function automatic void trigger_step(longint u, logic ready);
    zre_event e;
    if (trig_pending.size() > 0 && u >= trig_release[0]) begin
      trig_valid = 1;
      trig_data = trig_pending[0];
    end else begin
      trig_valid = 0;
      trig_data = random64();
    end
    if (trig_valid && ready === 1'b1) begin
      if (rst_n) begin
        e = model.accept_event(u, trig_data, capture_disable_in_flight);
        e.serial = int'(trig_data[63:48]);
        e.check_latency = latency_probe;
        event_of[e.serial] = e;
        accepted_since_reset = accepted_since_reset + 1;
      end
      void'(trig_pending.pop_front());
      void'(trig_release.pop_front());
    end
  endfunction

  task automatic wait_accepted(int serial);
    while (!event_of.exists(serial)) @(posedge clk);
  endtask

  task automatic wait_header(int serial);
    wait_accepted(serial);
    while (!event_of[serial].matched && !event_of[serial].lost) @(posedge clk);
  endtask

  task automatic wait_record(int serial);
    wait_header(serial);
    if (event_of[serial].lost) return;
    while (event_of[serial].record.end_cycle == NEVER) @(posedge clk);
  endtask

  function automatic int status_of(int serial);
    if (!event_of.exists(serial) || event_of[serial].record == null) return -1;
    return event_of[serial].record.status;
  endfunction

  task automatic expect_status(int serial, int status, string what);
    wait_record(serial);
    if (status_of(serial) != status) begin
      fail($sformatf("%s: event %0d came out with status %0d, expected %0d", what, serial, status_of(serial), status));
    end
  endtask

  // Replay sinks

  localparam int READY_ON = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_OFF = 2;
  localparam int READY_BURST = 3;
  localparam int READY_TOGGLE = 4;

  int ready_mode[2] = '{READY_ON, READY_ON};
  int ready_percent[2] = '{50, 50};
  int burst_left[2] = '{0, 0};
  bit burst_state[2] = '{1, 1};

  function automatic bit ready_step(int c, longint u);
    case (ready_mode[c])
      READY_ON: return 1;
      READY_OFF: return 0;
      READY_RANDOM: return random_chance(ready_percent[c]);
      READY_TOGGLE: return u[0] ^ 1'(c);
      default: begin
        if (burst_left[c] == 0) begin
          burst_state[c] = !burst_state[c];
          burst_left[c] = int'(random_range(1, burst_state[c] ? 40 : 25));
        end
        burst_left[c] = burst_left[c] - 1;
        return burst_state[c];
      end
    endcase
  endfunction

  // Replay monitors

  bit prev_valid[2] = '{0, 0};
  bit prev_ready[2] = '{0, 0};
  logic [31:0] prev_data[2] = '{0, 0};
  logic prev_last[2] = '{0, 0};
  int beat_index[2] = '{0, 0};
  longint beat_seen[2] = '{-1, -1};
  longint header_cycle[2] = '{0, 0};
  logic [31:0] header0[2] = '{0, 0};
  zre_record current[2];
  int data_expected[2] = '{0, 0};
  longint beat2_cycle[2] = '{0, 0};
  int records_done = 0;
  int normal_records = 0;
  int expired_records = 0;
  int invalid_records = 0;
  int either_records = 0;

  function automatic void monitor_restart();
    for (int c = 0; c < 2; c++) begin
      prev_valid[c] = 0;
      prev_ready[c] = 0;
      beat_index[c] = 0;
      beat_seen[c] = -1;
      current[c] = null;
    end
  endfunction

  // An idle channel takes an event within 8 cycles and sends the header within 64; a range not yet
  // committed adds the time to its last word and the word write.
  function automatic longint header_due(zre_record r);
    longint start;
    start = r.source_event.accept_cycle;
    if (r.status == NORMAL) start = max2(start, r.source_event.epoch.arrival_of(r.s1 | 3) + COMMIT_CYCLES);
    return start + 8 + 64;
  endfunction

  function automatic void handle_beat(int c, longint u, logic [31:0] data, logic last);
    zre_record r;
    int status;
    int index;
    r = current[c];
    case (beat_index[c])
      0: begin
        header0[c] = data;
        header_cycle[c] = beat_seen[c];
        if (last) fail($sformatf("channel %0d: tlast on header beat 0", c));
      end
      1: begin
        current[c] = model.open_record(c, header0[c], data, header_cycle[c]);
        r = current[c];
        headers_since_reset = headers_since_reset + 1;
        if (last) fail($sformatf("channel %0d: tlast on header beat 1", c));
      end
      2: begin
        status = int'(data[31:30]);
        beat2_cycle[c] = u;
        if (data[29] != 1'(c)) fail($sformatf("channel %0d: header names channel %0d", c, data[29]));
        if (data[28:12] != 0) fail($sformatf("channel %0d: header beat 2 %08h has bits in [28:12]", c, data));
        if (status == 3) fail($sformatf("channel %0d: status code 3", c));
        data_expected[c] = 0;
        if (r != null) begin
          r.status = status;
          if (status < 3 && !r.allowed[status]) begin
            fail($sformatf("channel %0d: event %0d (T %0d, offset %08h, step %05h, length %0d) status %0d, allowed %03b %s",
                           c, r.source_event.serial, r.source_event.timestamp(), r.offset, r.step, r.length,
                           status, r.allowed, r.reason));
          end
          if (r.allowed == 3'b011) either_records++;
          if (status == NORMAL) begin
            normal_records++;
            data_expected[c] = r.length;
            model.compute_data(r);
          end else if (status == EXPIRED) expired_records++;
          else invalid_records++;
          if (data[11:0] != 12'(data_expected[c])) begin
            fail($sformatf("channel %0d: event %0d count %0d, expected %0d", c, r.source_event.serial, data[11:0],
                           data_expected[c]));
          end
        end else if (status == NORMAL) begin
          data_expected[c] = data[11:0] == 0 ? 2048 : int'(data[11:0]);
        end
        if (last != (data_expected[c] == 0)) fail($sformatf("channel %0d: tlast %0d on header beat 2", c, last));
      end
      default: begin
        index = beat_index[c] - 3;
        if (r != null) begin
          if (index == 0) begin
            r.first_data_cycle = u;
            if (r.source_event.check_latency && beat_seen[c] - beat2_cycle[c] > 64) begin
              fail($sformatf("channel %0d: first data beat %0d cycles after the header", c, beat_seen[c] - beat2_cycle[c]));
            end
          end
          r.last_data_cycle = u;
          r.data_beats = r.data_beats + 1;
          if (index < r.expected.size() && data !== r.expected[index]) begin
            fail($sformatf("channel %0d: event %0d (T %0d, offset %08h, step %05h) output %0d is %08h, expected %08h",
                           c, r.source_event.serial, r.source_event.timestamp(), r.offset, r.step, index, data,
                           r.expected[index]));
          end
        end
        if (last != (index == data_expected[c] - 1)) begin
          fail($sformatf("channel %0d: tlast %0d on output %0d of %0d", c, last, index, data_expected[c]));
        end
      end
    endcase
    beat_index[c] = beat_index[c] + 1;
    if (last) begin
      if (r != null) begin
        r.end_cycle = u;
        if (r.source_event.check_latency && r.header_cycle > header_due(r)) begin
          fail($sformatf("channel %0d: header of event %0d %0d cycles late", c, r.source_event.serial,
                         r.header_cycle - header_due(r)));
        end
      end
      records_done = records_done + 1;
      beat_index[c] = 0;
      current[c] = null;
    end
  endfunction

  function automatic void monitor_step(int c, longint u, logic valid, logic [31:0] data, logic last, bit ready);
    longint k;
    k = clk_after_rise(u);
    if (!rst_n || u < clk_fall_edge + RESET_GRACE) begin
      if (!rst_n && u >= clk_fall_edge + RESET_GRACE && valid !== 1'b0) fail($sformatf("rep%0d_tvalid high in reset", c));
      prev_valid[c] = 0;
      return;
    end
    if (k >= 1 && accepted_since_reset == 0 && valid !== 1'b0) begin
      fail($sformatf("rep%0d_tvalid high after reset with no event", c));
    end
    if (k >= 8 && $isunknown(valid)) fail($sformatf("rep%0d_tvalid unknown", c));
    if (valid === 1'b1 && ($isunknown(data) || $isunknown(last))) fail($sformatf("rep%0d data unknown while valid", c));
    if (prev_valid[c] && !prev_ready[c]) begin
      if (valid !== 1'b1 || data !== prev_data[c] || last !== prev_last[c]) begin
        fail($sformatf("channel %0d: stalled beat changed (%08h/%0d to %0d %08h/%0d)", c, prev_data[c], prev_last[c],
                       valid, data, last));
      end
    end
    if (valid === 1'b1 && beat_seen[c] < 0) beat_seen[c] = u;
    if (current[c] != null && beat_index[c] >= 3 && !ready) current[c].held_ready = 0;
    if (valid === 1'b1 && ready) begin
      handle_beat(c, u, data, last);
      beat_seen[c] = -1;
    end
    prev_valid[c] = valid === 1'b1;
    prev_ready[c] = ready;
    prev_data[c] = data;
    prev_last[c] = last;
  endfunction

  // Trigger queue knowledge for the ready checks

  bit queue_known = 0;
  int queue_base = 0;

  function automatic void trig_ready_check(longint u, logic ready);
    longint k;
    int open;
    k = clk_after_rise(u);
    if (!rst_n) begin
      if (u >= clk_fall_edge + RESET_GRACE && ready !== 1'b0) fail("trig_ready high while rst_n is low");
      // Without the synchronizer's two stages, trig_ready is low from cycle 4 after the fall
      if (test_mode && u >= clk_fall_edge + 3 && ready !== 1'b0) begin
        fail($sformatf("trig_ready high in cycle %0d after rst_n fell in test mode", u - clk_fall_edge + 1));
      end
      return;
    end
    if (!test_mode && k >= 1 && k <= 5 && ready !== 1'b0) fail($sformatf("trig_ready high in cycle %0d after reset", k));
    if (k >= 8 && $isunknown(ready)) fail("trig_ready unknown");
    open = accepted_since_reset - headers_since_reset;
    if (k >= 7 && open < 4 && ready !== 1'b1) fail($sformatf("trig_ready low with at most %0d events queued", open));
    if (k >= 7 && queue_known && ready !== ((accepted_since_reset - queue_base) < 4)) begin
      fail($sformatf("trig_ready %0d with %0d events queued", ready, accepted_since_reset - queue_base));
    end
  endfunction

  function automatic void clk_domain_reset();
    model.clk_reset(clk_cycle + 1);
    monitor_restart();
    accepted_since_reset = 0;
    headers_since_reset = 0;
    queue_known = 0;
  endfunction

  // Clock-domain step: sample the outputs for the coming edge, drive the inputs, then book the transfers

  always @(negedge clk) begin : clk_tick
    longint u;
    logic ready;
    logic [1:0] valid;
    logic [31:0] data[2];
    logic [1:0] last;
    bit [1:0] sink;
    u = clk_cycle + 1;
    ready = trig_ready;
    valid = rep_tvalid;
    data[0] = rep_tdata[0];
    data[1] = rep_tdata[1];
    last = rep_tlast;
    trig_ready_check(u, ready);
    capture_step(u);
    trigger_step(u, ready);
    for (int c = 0; c < 2; c++) begin
      sink[c] = ready_step(c, u);
      rep_tready[c] = sink[c];
    end
    for (int c = 0; c < 2; c++) monitor_step(c, u, valid[c], data[c], last[c], sink[c]);
    for (int c = 0; c < 2; c++) miss_watch(c, u, valid[c], data[c], last[c], sink[c]);
    if (fail_count > 0 && !keep_going) end_run();
  end

  // Register ring master

  localparam int EXPECT_FORWARD = 0;
  localparam int EXPECT_IDLE = 1;
  localparam int EXPECT_RESPONSE = 2;
  localparam int EXPECT_FREE = 3;
  localparam int EXPECT_LOOSE = 4;

  localparam int FATE_HANDLED = 0;
  localparam int FATE_DROPPED = 1;
  localparam int FATE_UNCERTAIN = 2;

  typedef struct {
    int kind;
    logic [31:0] data;
    int access;
    bit second;
  } ring_expect_t;

  typedef struct {
    bit own;
    bit header;
    int access;
    logic [31:0] data;
    bit lost_to_response;
  } ring_plan_t;

  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] value;
    longint header_cycle;
    longint header_clk;
    longint answer_clk;
    bit got_header;
    bit got_data;
    logic [31:0] response_header;
    logic [31:0] response_data;
    bit aborted;
  } access_t;

  ring_expect_t ring_expect[longint];
  ring_plan_t ring_plan[longint];
  bit ring_reserved[longint];
  access_t accesses[int];
  int next_access = 0;
  longint last_own_header = -100;
  bit ring_planning = 0;
  int noise_percent = 0;
  longint ring_driven = 0;
  logic [32:0] ring_forced[longint];
  int cut_requests = 0;
  int forwarded_flits = 0;
  int own_accesses = 0;
  int retries = 0;
  bit loose_seen = 0;
  logic [31:0] loose_header = 0;
  logic [31:0] loose_data = 0;

  function automatic int ring_fate(longint u);
    longint k;
    if (!ring_rst_n) return FATE_DROPPED;
    k = ring_after_rise(u);
    if (test_mode) return k <= 2 ? FATE_UNCERTAIN : FATE_HANDLED;
    if (k <= 3) return FATE_DROPPED;
    if (k == 4) return FATE_UNCERTAIN;
    return FATE_HANDLED;
  endfunction

  function automatic void expect_flit(longint cycle, int kind, logic [31:0] data, int access, bit second);
    ring_expect_t e;
    e.kind = kind;
    e.data = data;
    e.access = access;
    e.second = second;
    ring_expect[cycle] = e;
  endfunction

  function automatic logic [31:0] random_nonzero();
    logic [31:0] word;
    do word = 32'(random64()); while (word == 0);
    return word;
  endfunction

  // A ring reset drops every flit still to be driven, as a ring upstream would, so a packet whose
  // header is already on ring_in loses its data flit. That cycle stays idle: a foreign flit there
  // would complete the packet.
  function automatic void ring_domain_reset();
    ring_expect.delete();
    foreach (ring_plan[cycle]) begin
      if (cycle <= ring_cycle) continue;
      if (cycle == ring_driven + 1 && !ring_plan[cycle].header && !ring_forced.exists(cycle)) begin
        ring_forced[cycle] = {1'b0, random_nonzero()};
        if (ring_plan[cycle].own) cut_requests++;
      end
      ring_plan.delete(cycle);
    end
    foreach (accesses[id]) if (!accesses[id].got_data) accesses[id].aborted = 1;
  endfunction

  function automatic void ring_check(longint u, logic valid, logic [31:0] data);
    ring_expect_t e;
    bit has;
    has = ring_expect.exists(u);
    if (has) begin
      e = ring_expect[u];
      ring_expect.delete(u);
    end
    // In test mode the pin resets the node directly, so it is quiet from cycle 4 after the fall
    if (test_mode && !ring_rst_n && u >= ring_fall_edge + 3 && valid !== 1'b0) begin
      fail($sformatf("ring_out_valid high in ring cycle %0d after ring_rst_n fell in test mode", u - ring_fall_edge + 1));
    end
    if (u < ring_fall_edge + 5) return;
    if (!ring_rst_n) begin
      if (valid !== 1'b0) fail("ring_out_valid high in ring reset");
      return;
    end
    if (ring_after_rise(u) >= 5) begin
      if ($isunknown(valid)) fail("ring_out_valid unknown");
      if (valid === 1'b1 && $isunknown(data)) fail("ring_out_data unknown while valid");
    end
    if (!has) begin
      if (valid !== 1'b0) fail($sformatf("unexpected flit %08h on ring_out in ring cycle %0d", data, u));
      return;
    end
    case (e.kind)
      EXPECT_FORWARD: begin
        if (valid !== 1'b1 || data !== e.data) begin
          fail($sformatf("ring cycle %0d: forwarded flit %08h missing (valid %0d, data %08h)", u, e.data, valid, data));
        end
        forwarded_flits++;
      end
      EXPECT_IDLE: if (valid !== 1'b0) fail($sformatf("ring cycle %0d: request flit %08h not taken off the ring", u, data));
      // A response that may or may not come, noted for the run to judge
      EXPECT_LOOSE: begin
        if (!e.second) begin
          loose_seen = valid === 1'b1;
          loose_header = data;
        end else if (loose_seen) begin
          if (valid !== 1'b1) fail($sformatf("ring cycle %0d: response %08h without its data flit", u, loose_header));
          loose_data = data;
        end else if (valid !== 1'b0) begin
          fail($sformatf("unexpected flit %08h on ring_out in ring cycle %0d", data, u));
        end
      end
      EXPECT_RESPONSE: begin
        if (valid !== 1'b1) begin
          if (!accesses[e.access].aborted) begin
            fail($sformatf("ring cycle %0d: no response to the %s of %04h sent in ring cycle %0d", u,
                           accesses[e.access].write ? "write" : "read", accesses[e.access].address,
                           accesses[e.access].header_cycle));
          end
        end else if (!e.second) begin
          accesses[e.access].got_header = 1;
          accesses[e.access].response_header = data;
          accesses[e.access].answer_clk = clk_cycle + 1;
        end else begin
          accesses[e.access].got_data = 1;
          accesses[e.access].response_data = data;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] random_foreign_header();
    logic [1:0] kind;
    logic [7:0] node;
    kind = 2'(random64());
    node = 8'(random64());
    if (kind < 2 && node == NODE) node = NODE ^ 8'h01;
    return {kind, kind >= 2 ? 2'(random_range(0, 2)) : 2'b00, 4'h0, node, 16'(random64())};
  endfunction

  function automatic void ring_noise(longint u, int fate);
    ring_plan_t p;
    logic [31:0] data;
    if (noise_percent == 0 || !random_chance(noise_percent)) return;
    if (ring_plan.exists(u) || ring_plan.exists(u + 1) || ring_reserved.exists(u) || ring_reserved.exists(u + 1)) return;
    if (fate == FATE_UNCERTAIN) return;
    if (fate == FATE_DROPPED && ring_rst_n && ring_after_rise(u) >= 3) return;
    if (fate == FATE_HANDLED && ring_after_rise(u) < 5) return;
    p.own = 0;
    p.header = 1;
    p.access = -1;
    p.lost_to_response = 0;
    p.data = random_foreign_header();
    ring_plan[u] = p;
    data = 32'(random64());
    if (random_chance(15)) data = {1'b0, 1'(random64()), 2'b00, 4'h0, NODE, 16'(random64())};
    p.header = 0;
    p.data = data;
    ring_plan[u + 1] = p;
  endfunction

  function automatic void ring_drive(longint u);
    ring_plan_t p;
    int fate;
    ring_driven = u;
    // Flits fixed in advance, the idle cycle of a cut packet among them, are kept through a ring reset
    if (ring_forced.exists(u)) begin
      {ring_in_valid, ring_in_data} = ring_forced[u];
      ring_forced.delete(u);
      return;
    end
    fate = ring_fate(u);
    if (!ring_plan.exists(u)) ring_noise(u, fate);
    if (!ring_plan.exists(u)) begin
      ring_in_valid = 0;
      ring_in_data = random_nonzero();
      return;
    end
    p = ring_plan[u];
    ring_plan.delete(u);
    ring_in_valid = 1;
    ring_in_data = p.data;
    if (p.own) begin
      if (p.header) begin
        accesses[p.access].header_clk = clk_cycle;
        if (fate != FATE_HANDLED) begin
          accesses[p.access].aborted = 1;
          for (longint k = u + 2; k <= u + 9; k++) begin
            if (ring_expect.exists(k) && ring_expect[k].access == p.access) begin
              if (fate == FATE_UNCERTAIN) expect_flit(k, EXPECT_FREE, 0, -1, 0);
              else ring_expect.delete(k);
            end
          end
        end
      end
      return;
    end
    if (p.lost_to_response) return;
    if (fate == FATE_HANDLED) expect_flit(u + 2, EXPECT_FORWARD, p.data, -1, 0);
    else if (fate == FATE_UNCERTAIN) expect_flit(u + 2, EXPECT_FREE, 0, -1, 0);
  endfunction

  always @(negedge ring_clk) begin : ring_tick
    longint u;
    u = ring_cycle + 1;
    ring_check(u, ring_out_valid, ring_out_data);
    ring_drive(u);
    if (fail_count > 0 && !keep_going) end_run();
  end

  function automatic bit ring_slots_free(longint t);
    for (longint k = t; k <= t + 1; k++) begin
      if (ring_plan.exists(k) || ring_reserved.exists(k)) return 0;
    end
    if (ring_plan.exists(t + 6) || ring_plan.exists(t + 7)) return 0;
    return 1;
  endfunction

  // Plans a foreign flit for one cycle; it is forwarded unless the cycle is one of a request's reserved slots
  function automatic void plan_foreign(longint cycle, logic [31:0] data, bit lost_to_response);
    ring_plan_t p;
    p.own = 0;
    p.header = 0;
    p.access = -1;
    p.data = data;
    p.lost_to_response = lost_to_response;
    ring_plan[cycle] = p;
  endfunction

  // One request on the ring; at_cycle places its header in a given ring cycle
  task automatic ring_request(input bit write, input logic [15:0] address, input logic [31:0] value,
                              output int status, output logic [31:0] rdata, output longint early, output longint late,
                              input int spacing = 16, input longint at_cycle = -1);
    int id;
    longint t;
    access_t a;
    ring_plan_t p;
    while (ring_planning) @(posedge ring_clk);
    ring_planning = 1;
    if (at_cycle >= 0) begin
      t = at_cycle;
      if (t <= ring_driven) fail($sformatf("bench: request planned for ring cycle %0d, already driven", t));
    end else begin
      t = max2(ring_cycle + 3, last_own_header + spacing);
      while (!ring_slots_free(t)) t++;
    end
    id = next_access;
    next_access = next_access + 1;
    a.write = write;
    a.address = address;
    a.value = value;
    a.header_cycle = t;
    a.header_clk = clk_cycle;
    a.answer_clk = NEVER;
    a.got_header = 0;
    a.got_data = 0;
    a.aborted = 0;
    accesses[id] = a;
    p.own = 1;
    p.header = 1;
    p.access = id;
    p.data = {write ? 2'd1 : 2'd0, 2'd0, 4'h0, NODE, address};
    p.lost_to_response = 0;
    ring_plan[t] = p;
    p.header = 0;
    p.data = value;
    ring_plan[t + 1] = p;
    ring_reserved[t + 6] = 1;
    ring_reserved[t + 7] = 1;
    expect_flit(t + 2, EXPECT_IDLE, 0, id, 0);
    expect_flit(t + 3, EXPECT_IDLE, 0, id, 1);
    expect_flit(t + 8, EXPECT_RESPONSE, 0, id, 0);
    expect_flit(t + 9, EXPECT_RESPONSE, 0, id, 1);
    if (t > last_own_header) last_own_header = t;
    ring_planning = 0;
    while (ring_cycle < t + 9 && !accesses[id].aborted) @(posedge ring_clk);
    a = accesses[id];
    accesses.delete(id);
    own_accesses++;
    rdata = 0;
    early = a.header_clk;
    late = a.answer_clk;
    if (!a.got_header || !a.got_data) begin
      status = NO_ANSWER;
      return;
    end
    status = int'(a.response_header[29:28]);
    rdata = a.response_data;
    if (a.response_header[31:30] != (write ? 2'd3 : 2'd2) || a.response_header[27:24] != 0
        || a.response_header[23:16] != NODE || a.response_header[15:0] != address || status == 3) begin
      fail($sformatf("response header %08h to %s of %04h", a.response_header, write ? "write" : "read", address));
    end
    if (write && a.response_data !== value) begin
      fail($sformatf("write response to %04h echoes %08h, written %08h", address, a.response_data, value));
    end
    if (!write && status != OK && a.response_data !== 0) begin
      fail($sformatf("read of %04h with status %0d carries %08h", address, status, a.response_data));
    end
  endtask

  // Register operations go through one dispatcher, so the request task has a single call site

  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] value;
    longint at_cycle;
    int tries;
    bit apply;
  } ring_op_t;

  ring_op_t ring_ops[int];
  int ring_queue[$];
  bit ring_done[int];
  int ring_status[int];
  logic [31:0] ring_rdata[int];
  longint ring_early[int];
  longint ring_late[int];
  int next_ticket = 0;
  event ring_kick;
  int settings_pending[2] = '{0, 0};

  function automatic int settings_channel(logic [15:0] address);
    if (address >= 16'h0010 && address <= 16'h0016 && address[1:0] != 2'b11) return int'(address[2]);
    return -1;
  endfunction

  function automatic void apply_write(logic [15:0] address, logic [31:0] value, longint early, longint late);
    int c;
    c = settings_channel(address);
    if (c >= 0) model.settings_written(c, int'(address[1:0]), value, late);
    else if (address == REG_TIME_LO) model.time_load[31:9] = value[31:9];
    else if (address == REG_TIME_HI) model.time_load[47:32] = value[15:0];
    else if (address >= 16'h1000 && address < 16'h1800) begin
      model.coef_written(int'(address[10]), int'(address[9]), int'(address[8:0]), value);
    end
  endfunction

  // Marks the register windows in which time marks and settings changes would be ambiguous
  function automatic void mark_in_flight(ring_op_t op, int delta);
    int c;
    if (!op.write) return;
    c = settings_channel(op.address);
    if (c >= 0) begin
      settings_pending[c] += delta;
      model.settings_in_flight[c] = settings_pending[c] > 0;
    end
    if (op.address == REG_CTRL) begin
      ctrl_in_flight += delta;
      if (delta > 0 && model.capture_enabled && !op.value[0]) capture_disable_in_flight = 1;
      if (delta < 0) capture_disable_in_flight = 0;
    end
    if (op.address == REG_TIME_LO || op.address == REG_TIME_HI) time_load_in_flight += delta;
  endfunction

  task automatic ring_submit(input bit write, input logic [15:0] address, input logic [31:0] value,
                             input longint at_cycle, input int tries, input bit apply, output int ticket);
    ring_op_t op;
    op.write = write;
    op.address = address;
    op.value = value;
    op.at_cycle = at_cycle;
    op.tries = tries;
    op.apply = apply;
    ticket = next_ticket;
    next_ticket = next_ticket + 1;
    ring_ops[ticket] = op;
    ring_done[ticket] = 0;
    ring_queue.push_back(ticket);
    ->ring_kick;
  endtask

  task automatic ring_worker(input int ticket);
    ring_op_t op;
    int status;
    logic [31:0] rdata;
    longint early;
    longint late;
    int ctrl_index;
    int resets_before;
    op = ring_ops[ticket];
    resets_before = clk_resets;
    if (op.apply) mark_in_flight(op, 1);
    if (op.apply && op.write && op.address == REG_CTRL) ctrl_index = model.ctrl_started(op.value[2:0], clk_cycle);
    for (int attempt = 0; attempt < op.tries; attempt++) begin
      ring_request(op.write, op.address, op.value, status, rdata, early, late, 16, attempt == 0 ? op.at_cycle : -1);
      if (status != RETRY) break;
      retries++;
    end
    // rst_n clears whatever a write did, even one answered OK after the reset fell
    if (clk_resets != resets_before) op.apply = 0;
    if (op.apply && op.write && status == OK) apply_write(op.address, op.value, early, late);
    if (op.apply && op.write && op.address == REG_CTRL) model.ctrl_finished(ctrl_index, status == OK, late);
    if (op.apply) mark_in_flight(op, -1);
    ring_status[ticket] = status;
    ring_rdata[ticket] = rdata;
    ring_early[ticket] = early;
    ring_late[ticket] = late;
    ring_done[ticket] = 1;
  endtask

  initial begin : ring_dispatcher
    forever begin
      while (ring_queue.size() > 0) begin
        automatic int ticket = ring_queue.pop_front();
        fork
          ring_worker(ticket);
        join_none
      end
      @(ring_kick);
    end
  end

  task automatic ring_wait(input int ticket, output int status, output logic [31:0] rdata);
    while (!ring_done[ticket]) @(posedge ring_clk);
    status = ring_status[ticket];
    rdata = ring_rdata[ticket];
  endtask

  // One attempt, not retried and not booked in the model; at_cycle places the header, -1 leaves it free
  task automatic ring_try(input bit write, input logic [15:0] address, input logic [31:0] value, input longint at_cycle,
                          output int status, output logic [31:0] rdata, output longint early, output longint late);
    int ticket;
    ring_submit(write, address, value, at_cycle, 1, 0, ticket);
    ring_wait(ticket, status, rdata);
    early = ring_early[ticket];
    late = ring_late[ticket];
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value, input int expect_status,
                           output int status);
    int ticket;
    logic [31:0] rdata;
    ring_submit(1, address, value, -1, 60, 1, ticket);
    ring_wait(ticket, status, rdata);
    if (expect_status != ANY && status != expect_status) begin
      fail($sformatf("write %08h to %04h answered %0d, expected %0d", value, address, status, expect_status));
    end
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] value);
    int status;
    reg_write(address, value, OK, status);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value, input int expect_status = OK);
    int ticket;
    int status;
    ring_submit(0, address, 0, -1, 60, 1, ticket);
    ring_wait(ticket, status, value);
    if (expect_status != ANY && status != expect_status) begin
      fail($sformatf("read of %04h answered %0d, expected %0d", address, status, expect_status));
    end
  endtask

  task automatic check_reg(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %04h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // Register values that the model predicts
  function automatic logic [31:0] model_reg(logic [15:0] address);
    int c;
    c = settings_channel(address);
    if (c >= 0) begin
      case (address[1:0])
        2'd0: return model.offset[c];
        2'd1: return {14'd0, model.step[c]};
        default: return {20'd0, 12'(model.length[c])};
      endcase
    end
    case (address)
      REG_ID: return ID_VALUE;
      REG_CTRL: return {29'd0, model.ctrl_value()};
      REG_TIME_LO: return {model.time_load[31:9], 9'd0};
      REG_TIME_HI: return {16'd0, model.time_load[47:32]};
      default: return 0;
    endcase
  endfunction

  task automatic check_registers(input string what);
    logic [31:0] value;
    check_reg(REG_ID, ID_VALUE, what);
    reg_read(REG_CONFIG, value);
    if (value[31:8] != 0 || value[7:4] != 2 || !(value[3:0] inside {1, 2, 4})) fail($sformatf("%s: CONFIG %08h", what, value));
    check_reg(REG_CTRL, model_reg(REG_CTRL), what);
    check_reg(REG_TIME_LO, model_reg(REG_TIME_LO), what);
    check_reg(REG_TIME_HI, model_reg(REG_TIME_HI), what);
    for (int c = 0; c < 2; c++) begin
      check_reg(reg_offset(c), model_reg(reg_offset(c)), what);
      check_reg(reg_step(c), model_reg(reg_step(c)), what);
      check_reg(reg_length(c), model_reg(reg_length(c)), what);
    end
  endtask

  task automatic check_reset_values(input string what);
    logic [31:0] value;
    check_registers(what);
    check_reg(REG_STATUS, 0, what);
    if (model.ctrl_value() != 0 || model.time_load != 0) fail($sformatf("%s: model not at reset", what));
  endtask

  // Setup

  task automatic set_channel(input int c, input logic signed [31:0] offset, input logic [17:0] step, input int length);
    if (model.offset[c] !== offset) write_reg(reg_offset(c), offset);
    if (model.step[c] !== step) write_reg(reg_step(c), {14'd0, step});
    if (model.length[c] != length) write_reg(reg_length(c), 32'(length));
  endtask

  task automatic load_rows(input int c, input int set, input int rows[$]);
    foreach (rows[i]) begin
      for (int memory = 0; memory < 2; memory++) begin
        for (int j = 0; j < 8; j++) begin
          int index;
          index = rows[i] * 8 + j;
          write_reg(reg_coef(c, memory, index), set == SET_LOWPASS ? coefficient_lowpass[memory * 512 + index]
                                                                   : coefficient_stress[memory * 512 + index]);
        end
      end
    end
  endtask

  task automatic set_ctrl(input bit capture, input bit enable0, input bit enable1);
    write_reg(REG_CTRL, {29'd0, enable1, enable0, capture});
  endtask

  task automatic set_time_load(input logic [47:0] value);
    write_reg(REG_TIME_LO, value[31:0]);
    write_reg(REG_TIME_HI, {16'd0, value[47:32]});
  endtask

  // Releases both resets after the power-on state, the ring first
  task automatic power_on();
    fork
      begin
        #(60.0 + real'(random_range(0, 900)) / 100.0);
        set_ring_rst_n(1);
      end
      begin
        #(90.0 + real'(random_range(0, 900)) / 100.0);
        set_rst_n(1);
      end
    join
  endtask

  task automatic first_contact();
    logic [31:0] value;
    while (ring_after_rise(ring_cycle) < 6 || clk_after_rise(clk_cycle) < 8) @(posedge ring_clk);
    check_reg(REG_ID, ID_VALUE, "first read");
    reg_read(REG_CONFIG, value);
    taps_per_cycle = int'(value[3:0]);
    if (value[7:4] != 2 || !(taps_per_cycle inside {1, 2, 4})) fail($sformatf("CONFIG reads %08h", value));
  endtask

  task automatic start_capture(input logic [47:0] load, input bit enable0, input bit enable1);
    set_time_load(load);
    set_ctrl(1, enable0, enable1);
    time_mark();
  endtask

  // Ends the run once every accepted event has its whole record
  task automatic wait_done(input longint limit_cycles = 400000, input string what = "drain");
    longint start;
    start = clk_cycle;
    while (model.open_events() > 0 || beat_index[0] != 0 || beat_index[1] != 0 || trig_pending.size() > 0) begin
      @(posedge clk);
      if (clk_cycle - start > limit_cycles) begin
        fail($sformatf("%s: %0d events still open after %0d cycles", what, model.open_events(), limit_cycles));
        end_run();
      end
    end
  endtask

  task automatic end_run();
    if (fail_count == 0) begin
      foreach (model.events[i]) begin
        if (!model.events[i].lost && (!model.events[i].matched || model.events[i].record.end_cycle == NEVER)) begin
          fail($sformatf("event %0d gave no complete record", model.events[i].serial));
        end
      end
    end
    $display("reset edges %0d, on a sampling edge %0d, nearest sampling edge %0.3f ns", reset_edges, reset_races,
             reset_nearest_ns);
    $display("records %0d: normal %0d, expired %0d, invalid %0d (either way %0d); ring accesses %0d, retries %0d, forwarded %0d",
             records_done, normal_records, expired_records, invalid_records, either_records, own_accesses, retries,
             forwarded_flits);
    $display("FIGURE cycles %0d", clk_cycle);
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", fail_count);
    $finish;
  endtask

  // Random settings over the loaded phases: rows every 64/plan_phases phases
  function automatic logic [17:0] random_step(int plan_phases);
    logic [17:0] step;
    if (plan_phases >= 64) return 18'(random_range(32'h10000, 32'h20000));
    if (plan_phases == 1) return random_chance(50) ? 18'h10000 : 18'h20000;
    step = 18'(random_range(0, plan_phases)) << (16 - $clog2(plan_phases));
    return 18'h10000 + step;
  endfunction

  function automatic logic [15:0] random_fraction(int plan_phases, int first_row);
    logic [15:0] fraction;
    fraction = 16'(random64());
    if (plan_phases >= 64) return fraction;
    fraction[15:10] = 6'(first_row) + 6'(64 / plan_phases * random_range(0, plan_phases - 1));
    return fraction;
  endfunction

  function automatic int rows_of(int plan_phases, int first_row, int index);
    return (first_row + index * (64 / plan_phases)) % 64;
  endfunction

  task automatic load_plan(input int c, input int set, input int plan_phases, input int first_row);
    int rows[$];
    for (int i = 0; i < plan_phases; i++) rows.push_back(rows_of(plan_phases, first_row, i));
    load_rows(c, set, rows);
  endtask

  // Offset in Q16.16 of samples plus a fraction on the loaded phases
  function automatic logic signed [31:0] offset_of(longint samples, int plan_phases, int first_row);
    return $signed({16'(samples), random_fraction(plan_phases, first_row)});
  endfunction

  // Shared pieces of the runs

  localparam logic [47:0] BASE_TIME = 48'h0000_0123_4000;

  function automatic real clk_low_ns(int cycles);
    return real'(cycles) * clk_period_ns + 0.002;
  endfunction

  // Records on both channels: past ones that start at once, two that wait on the future, two queued
  task automatic start_traffic(input int row0, input int row1, output int serials[$]);
    set_channel(0, offset_of(-30, 1, row0), 18'h10000, 40);
    set_channel(1, offset_of(-10, 1, row1), 18'h20000, 24);
    serials.push_back(send_event(now_time() - 400));
    serials.push_back(send_event(now_time() - 300));
    serials.push_back(send_event(now_time() + 1500));
    serials.push_back(send_event(now_time() + 1600));
    serials.push_back(send_event(now_time() - 200));
    serials.push_back(send_event(now_time() - 100));
  endtask

  task automatic expect_channel(int serial, int c, string what);
    wait_header(serial);
    if (event_of[serial].record == null || event_of[serial].record.channel != c) begin
      fail($sformatf("%s: event %0d went to the wrong channel", what, serial));
    end
  endtask

  // Workload: both channels busy with long records over the step range

  task automatic choose_settings(input int c, input int round, output logic signed [31:0] offset,
                                 output logic [17:0] step, output int length);
    longint span;
    if (round == 0) begin
      step = c == 0 ? 18'h10000 : 18'h20000;
      length = c == 0 ? 2048 : 1024;
    end else begin
      step = random_step(64);
      length = int'((longint'(2046) * 65536) / longint'(step)) + 1 - int'(random_range(0, 300));
    end
    span = (longint'(length) * longint'(step)) / 2;
    offset = 32'(-span + random_range(-200 * 65536, 200 * 65536));
  endtask

  task automatic test_workload();
    real worst;
    real interval;
    int serial[2];
    logic signed [31:0] offset[2];
    logic [17:0] step[2];
    int length[2];
    power_on();
    first_contact();
    $display("FIGURE taps_per_cycle %0d", taps_per_cycle);
    load_plan(0, SET_LOWPASS, 64, 0);
    load_plan(1, SET_LOWPASS, 64, 0);
    start_capture(BASE_TIME, 1, 1);
    wait_clk(2500);
    for (int c = 0; c < 2; c++) begin
      choose_settings(c, 0, offset[c], step[c], length[c]);
      set_channel(c, offset[c], step[c], length[c]);
    end
    $display("FIGURE busy_start_ns %0d", longint'($realtime));
    latency_probe = 1;
    for (int round = 0; round < 4; round++) begin
      serial[0] = send_event(48'(now_time() + random_range(-30, 30)));
      wait_accepted(serial[0]);
      wait_clk(24);
      serial[1] = send_event(48'(now_time() + random_range(-30, 30)));
      wait_header(serial[0]);
      wait_header(serial[1]);
      expect_channel(serial[0], 0, "workload");
      expect_channel(serial[1], 1, "workload");
      if (round < 3) begin
        for (int c = 0; c < 2; c++) begin
          choose_settings(c, round + 1, offset[c], step[c], length[c]);
          set_channel(c, offset[c], step[c], length[c]);
        end
      end
      expect_status(serial[0], NORMAL, "workload");
      expect_status(serial[1], NORMAL, "workload");
    end
    latency_probe = 0;
    $display("FIGURE busy_end_ns %0d", longint'($realtime));
    wait_done();
    worst = 0.0;
    foreach (model.records[i]) begin
      zre_record r;
      r = model.records[i];
      if (r.status != NORMAL || !r.held_ready || r.length < 2) continue;
      interval = real'(r.last_data_cycle - r.first_data_cycle) / real'(r.length - 1);
      if (verbose) $display("channel %0d length %0d step %05h: %0.3f cycles an output", r.channel, r.length, r.step, interval);
      if (interval > worst) worst = interval;
    end
    if (worst > 16.0 / real'(taps_per_cycle)) fail($sformatf("mean output interval %0.3f cycles", worst));
    $display("FIGURE output_interval_cycles %0.3f", worst);
  endtask

  // Registers and ring protocol

  task automatic spacing_pair(input int spacing);
    longint t;
    longint early[2];
    longint late[2];
    int status[2];
    logic [31:0] rdata[2];
    logic [31:0] value[2];
    logic [31:0] old;
    old = model.offset[1];
    value[0] = 32'(random64());
    value[1] = 32'(random64());
    while (ring_planning) @(posedge ring_clk);
    t = max2(ring_cycle + 4, last_own_header + 16);
    while (!ring_slots_free(t) || !ring_slots_free(t + spacing)) t++;
    model.settings_in_flight[0] = 1;
    model.settings_in_flight[1] = 1;
    fork
      ring_try(1, reg_offset(0), value[0], t, status[0], rdata[0], early[0], late[0]);
      ring_try(1, reg_offset(1), value[1], t + spacing, status[1], rdata[1], early[1], late[1]);
    join
    model.settings_in_flight[0] = 0;
    model.settings_in_flight[1] = 0;
    if (status[0] != OK) fail($sformatf("spacing %0d: first request answered %0d", spacing, status[0]));
    else apply_write(reg_offset(0), value[0], early[0], late[0]);
    if (spacing == 2 && status[1] != RETRY) fail($sformatf("request 2 cycles after another answered %0d", status[1]));
    if (status[1] == OK) apply_write(reg_offset(1), value[1], early[1], late[1]);
    else if (status[1] != RETRY) fail($sformatf("spacing %0d: second request answered %0d", spacing, status[1]));
    check_reg(reg_offset(0), model_reg(reg_offset(0)), "spacing");
    check_reg(reg_offset(1), model_reg(reg_offset(1)), "spacing");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] patterns[6];
    logic [15:0] unmapped[$];
    logic [31:0] bad_step[$];
    logic [31:0] bad_length[$];
    int status;
    int serial;
    int coef_index[6];
    longint t;
    longint early;
    longint late;
    logic [31:0] rdata;
    noise_percent = 30;
    power_on();
    first_contact();
    check_reset_values("after reset");

    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0F0F_0F0F, 32'hF0F0_F0F0};
    foreach (patterns[i]) begin
      write_reg(REG_TIME_LO, patterns[i]);
      write_reg(REG_TIME_HI, patterns[i]);
      write_reg(reg_offset(0), patterns[i]);
      write_reg(reg_offset(1), ~patterns[i]);
      write_reg(REG_CTRL, patterns[i] ^ 32'h0000_0001);
      write_reg(reg_step(i % 2), i < 2 ? 32'h0002_0000 : 32'h0001_0000 | (patterns[i] & 32'h0000_FFFF));
      write_reg(reg_length(i % 2), i < 2 ? 32'h0000_0800 : 32'h0000_0001 | (patterns[i] & 32'h0000_07FE));
      check_registers("read back");
    end
    write_reg(REG_CTRL, 0);

    bad_step = '{32'h0000_0000, 32'h0000_FFFF, 32'h0002_0001, 32'h0003_FFFF, 32'h0004_0000, 32'hFFFF_FFFF};
    bad_length = '{32'h0000_0000, 32'h0000_0801, 32'h0000_0FFF, 32'h0000_1000, 32'hFFFF_FFFF};
    for (int c = 0; c < 2; c++) begin
      foreach (bad_step[i]) reg_write(reg_step(c), bad_step[i], ERROR, status);
      foreach (bad_length[i]) reg_write(reg_length(c), bad_length[i], ERROR, status);
    end
    reg_write(REG_ID, 32'h0, ERROR, status);
    reg_write(REG_CONFIG, 32'hFFFF_FFFF, ERROR, status);
    reg_write(REG_STATUS, 32'hFFFF_FFFF, ERROR, status);
    check_registers("refused writes");

    unmapped = '{16'h0009, 16'h0007, 16'h000F, 16'h0013, 16'h0017, 16'h0018, 16'h001B, 16'h0020, 16'h0100,
                 16'h0FFF, 16'h1800, 16'h2000, 16'h8000, 16'hFFFF};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], value, ERROR);
      reg_write(unmapped[i], 32'(random64()), ERROR, status);
    end

    coef_index = '{0, 511, 8 * 33 + 5, 8 * 63 + 7, 8 * 17 + 2, 256};
    for (int c = 0; c < 2; c++) begin
      foreach (coef_index[i]) write_reg(reg_coef(c, i % 2, coef_index[i]), 32'(random64()));
    end
    for (int c = 0; c < 2; c++) begin
      foreach (coef_index[i]) check_reg(reg_coef(c, i % 2, coef_index[i]), model.coef[c][i % 2][coef_index[i]], "coefficient");
    end
    set_ctrl(0, 1, 0);
    reg_read(reg_coef(0, 0, 0), value, ERROR);
    reg_write(reg_coef(0, 1, 511), 32'h1234_5678, ERROR, status);
    check_reg(reg_coef(1, 1, 511), model.coef[1][1][511], "other channel");
    set_ctrl(0, 1, 1);
    reg_read(reg_coef(1, 0, 0), value, ERROR);
    reg_write(reg_coef(1, 0, 0), 32'h1234_5678, ERROR, status);
    set_ctrl(0, 0, 0);
    for (int c = 0; c < 2; c++) begin
      foreach (coef_index[i]) check_reg(reg_coef(c, i % 2, coef_index[i]), model.coef[c][i % 2][coef_index[i]], "refused coefficient");
    end

    note("Status fields");
    set_time_load(48'h0000_1234_5600);
    set_ctrl(1, 0, 0);
    check_reg(REG_STATUS, 32'h0, "no time mark yet");
    time_mark();
    wait_clk(16);
    check_reg(REG_STATUS, 32'h1, "time valid");
    queue_known = 1;
    queue_base = accepted_since_reset;
    for (int i = 0; i < 3; i++) serial = send_event(48'd0);
    wait_accepted(serial);
    wait_clk(4);
    check_reg(REG_STATUS, 32'h31, "three queued");
    serial = send_event(48'd0);
    serial = send_event(48'd0);
    wait_clk(200);
    check_reg(REG_STATUS, 32'h41, "queue full");
    queue_known = 0;
    set_ctrl(1, 1, 0);
    wait_done();
    check_reg(REG_STATUS, 32'h1, "queue drained");
    set_channel(0, 32'sh0, 18'h10000, 1);
    serial = send_event(48'(now_time() + 100000));
    wait_accepted(serial);
    wait_clk(20);
    check_reg(REG_STATUS, 32'h3, "channel 0 waiting");
    set_ctrl(1, 0, 1);
    serial = send_event(48'(now_time() + 100000));
    wait_accepted(serial);
    wait_clk(20);
    check_reg(REG_STATUS, 32'h7, "both waiting");
    set_ctrl(0, 0, 0);
    wait_done();
    check_reg(REG_STATUS, 32'h0, "capture off");

    note("Requests closer than the minimum spacing");
    spacing_pair(2);
    spacing_pair(3);
    spacing_pair(4);
    for (int spacing = 8; spacing < 16; spacing++) spacing_pair(spacing);

    note("Flits in the two slots after a request header lose to the response");
    while (ring_planning) @(posedge ring_clk);
    t = max2(ring_cycle + 4, last_own_header + 16);
    while (!ring_slots_free(t) || ring_plan.exists(t + 5)) t++;
    plan_foreign(t + 6, random_foreign_header(), 1);
    plan_foreign(t + 7, 32'(random64()), 1);
    ring_try(0, REG_ID, 0, t, status, rdata, early, late);
    if (status != OK || rdata != ID_VALUE) fail($sformatf("read beside lost flits: %0d %08h", status, rdata));

    note("clk stopped: the node answers RETRY, and a write may land once clk runs again");
    wait_clk(10);
    clk_stop = 1;
    wait_ring(3);
    ring_try(0, REG_ID, 0, -1, status, rdata, early, late);
    if (status != RETRY) fail($sformatf("read with clk stopped answered %0d", status));
    ring_try(1, reg_offset(0), 32'h7777_0000, -1, status, rdata, early, late);
    if (status != RETRY) fail($sformatf("write with clk stopped answered %0d", status));
    wait_ring(20);
    clk_stop = 0;
    wait_ring(30);
    reg_read(reg_offset(0), value);
    if (value != model.offset[0] && value != 32'h7777_0000) fail($sformatf("offset after the stopped clock: %08h", value));
    write_reg(reg_offset(0), 32'h0000_0000);
    check_registers("after clk stop");
  endtask

  // Resets

  task automatic traffic_and_drain(input int row0, input int row1);
    int serials[$];
    start_traffic(row0, row1, serials);
    wait_done();
    foreach (serials[i]) if (i != 2 && i != 3) expect_status(serials[i], NORMAL, "after reset");
  endtask

  task automatic restart_capture(input int row0, input int row1);
    start_capture(BASE_TIME, 1, 1);
    wait_clk(2200);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] old;
    int status;
    int serial;
    int serials[$];
    longint r;
    longint early;
    longint late;
    logic [31:0] rdata;
    int outcome[3];
    int cuts;
    noise_percent = 20;

    note("Power-on, with traffic from the first cycle after each release");
    #(55.0 + real'(random_range(0, 300)) / 100.0);
    @(posedge ring_clk);
    #1;
    r = ring_cycle + 1;
    fork
      ring_try(1, REG_TIME_HI, 32'h0000_BEEF, r, status, rdata, early, late);
    join_none
    plan_foreign(r + 2, random_foreign_header(), 0);
    plan_foreign(r + 6, random_foreign_header(), 0);
    plan_foreign(r + 7, 32'(random64()), 0);
    #6;
    set_ring_rst_n(1);
    fork
      begin
        ring_try(0, REG_CTRL, 0, r + 4, status, rdata, early, late);
        if (status != RETRY && !(status == OK && rdata == 0)) fail($sformatf("read in ring cycle 5: %0d %08h", status, rdata));
      end
    join_none
    wait_ring(20);
    // The event, the time mark and the release of rst_n share one instant clear of both clocks
    @(posedge clk);
    clear_of_clocks();
    serial = send_event(48'h1234, clk_cycle + 1);
    mark_request = 1;
    rst_n = 1;
    fork
      begin
        // The first slot that the planner finds free; a forced cycle could cut into a packet already planned
        @(posedge ring_clk);
        #1;
        ring_try(0, REG_ID, 0, -1, status, rdata, early, late);
        if (status != RETRY && !(status == OK && rdata == ID_VALUE)) fail($sformatf("read after rst_n: %0d %08h", status, rdata));
      end
    join_none
    wait_accepted(serial);
    r = clk_after_rise(event_of[serial].accept_cycle);
    if (r < 6 || r > 7) fail($sformatf("first event taken in cycle %0d after reset", r));
    mark_request = 0;
    first_contact();
    check_registers("power-on");
    check_reg(REG_STATUS, 32'h10, "power-on, one event queued");
    load_plan(0, SET_LOWPASS, 1, 9);
    load_plan(1, SET_STRESS, 1, 16);
    restart_capture(9, 16);
    expect_status(serial, EXPIRED, "event before the time base");
    traffic_and_drain(9, 16);

    note("rst_n alone, at its minimum length, in mid-traffic");
    start_traffic(9, 16, serials);
    ready_mode[1] = READY_RANDOM;
    ready_percent[1] = 40;
    wait_accepted(serials[4]);
    wait_clk(random_range(0, 40));
    while (ring_planning) @(posedge ring_clk);
    r = max2(ring_cycle + 4, last_own_header + 16);
    while (!ring_slots_free(r)) r++;
    fork
      begin
        ring_try(1, REG_TIME_HI, 32'h0000_4321, r, status, rdata, early, late);
        if (status != OK && status != RETRY) fail($sformatf("write across rst_n answered %0d", status));
      end
      begin
        while (ring_cycle < r + random_range(1, 7)) @(posedge ring_clk);
        #(real'(random_range(0, 99)) / 10.0);
        set_rst_n(0);
        #(clk_low_ns(32));
        set_rst_n(1);
      end
    join
    ready_mode[1] = READY_ON;
    wait_ring(12);
    check_reset_values("rst_n alone");
    restart_capture(9, 16);
    traffic_and_drain(9, 16);

    note("A longer rst_n: accesses in the middle are answered RETRY, and forwarding goes on");
    @(posedge clk);
    set_rst_n(0);
    wait_ring(8);
    ring_try(0, REG_ID, 0, -1, status, rdata, early, late);
    if (status != RETRY) fail($sformatf("read during rst_n answered %0d", status));
    ring_try(1, REG_CTRL, 32'h7, -1, status, rdata, early, late);
    if (status != RETRY) fail($sformatf("write during rst_n answered %0d", status));
    set_rst_n(1);
    wait_ring(16);
    check_reset_values("long rst_n");

    note("ring_rst_n alone, at its minimum length, in mid-traffic");
    restart_capture(9, 16);
    start_traffic(9, 16, serials);
    ready_mode[0] = READY_BURST;
    wait_accepted(serials[5]);
    old = {16'd0, model.time_load[47:32]};
    cuts = cut_requests;
    fork
      begin
        ring_try(1, REG_TIME_HI, 32'h0000_0CAB, -1, status, rdata, early, late);
        if (status != NO_ANSWER && status != OK) fail($sformatf("write across ring_rst_n answered %0d", status));
      end
      begin
        wait_ring(random_range(1, 6));
        // Never on a falling ring_clk edge, where the bench samples ring_out
        #(real'(random_range(0, 99)) / 10.0 + 0.05);
        set_ring_rst_n(0);
        #(ring_period_ns * 4.0 + 0.01);
        @(posedge ring_clk);
        #1;
        r = ring_cycle + 1;
        fork
          ring_try(1, REG_TIME_HI, 32'h0000_0BAD, r, status, rdata, early, late);
        join_none
        plan_foreign(r + 2, random_foreign_header(), 0);
        #6;
        set_ring_rst_n(1);
      end
    join
    ring_try(0, REG_CTRL, 0, r + 4, status, rdata, early, late);
    if (status != OK || rdata != model_reg(REG_CTRL)) fail($sformatf("read in ring cycle 5: %0d %08h", status, rdata));
    reg_read(REG_TIME_HI, value);
    if (value != old && (value != 32'h0000_0CAB || cut_requests != cuts)) fail($sformatf("TIME_LOAD_HI after ring_rst_n: %08h", value));
    model.time_load[47:32] = value[15:0];
    ready_mode[0] = READY_ON;
    wait_done();
    foreach (serials[i]) if (i != 2 && i != 3) expect_status(serials[i], NORMAL, "across ring_rst_n");
    check_registers("ring_rst_n alone");

    note("Both resets, overlapping, released in either order");
    for (int order = 0; order < 2; order++) begin
      start_traffic(9, 16, serials);
      wait_accepted(serials[5]);
      wait_clk(random_range(0, 100));
      if (order == 0) begin
        set_ring_rst_n(0);
        #3.3;
        set_rst_n(0);
        #(clk_low_ns(32));
        set_rst_n(1);
        #(ring_period_ns * 4.0);
        set_ring_rst_n(1);
      end else begin
        set_rst_n(0);
        #2.1;
        set_ring_rst_n(0);
        #(ring_period_ns * 4.0 + 0.01);
        set_ring_rst_n(1);
        #(clk_low_ns(32));
        set_rst_n(1);
      end
      wait_ring(6);
      check_reset_values("both resets");
      restart_capture(9, 16);
      traffic_and_drain(9, 16);
    end

    note("rst_n started in each ring cycle of a register write and of a read");
    outcome = '{0, 0, 0};
    for (int k = 0; k < 20; k++) begin
      bit write;
      int cycle;
      write = k < 10;
      cycle = k % 10;
      while (ring_planning) @(posedge ring_clk);
      r = max2(ring_cycle + 4, last_own_header + 16);
      while (!ring_slots_free(r)) r++;
      fork
        ring_try(write, write ? reg_offset(0) : REG_ID, 32'h00AB_C000 + 32'(k), r, status, rdata, early, late);
        begin
          while (ring_cycle < r + cycle) @(posedge ring_clk);
          #(real'(random_range(5, 95)) / 10.0);
          set_rst_n(0);
          #(clk_low_ns(32));
          set_rst_n(1);
        end
      join
      if (status != OK && status != RETRY) fail($sformatf("access with rst_n in ring cycle %0d answered %0d", cycle, status));
      if (!write && status == OK && rdata != ID_VALUE) fail($sformatf("ID read across rst_n gave %08h", rdata));
      if (status == OK) outcome[0]++;
      else outcome[1]++;
      wait_ring(10);
      check_reg(reg_offset(0), 32'h0, "write crossing rst_n");
    end
    $display("accesses crossing rst_n: %0d answered OK, %0d RETRY", outcome[0], outcome[1]);

    note("ring_rst_n started in each ring cycle of a register write");
    for (int k = 0; k < 10; k++) begin
      old = {16'd0, model.time_load[47:32]};
      cuts = cut_requests;
      while (ring_planning) @(posedge ring_clk);
      r = max2(ring_cycle + 4, last_own_header + 16);
      while (!ring_slots_free(r)) r++;
      fork
        ring_try(1, REG_TIME_HI, 32'h0000_1200 + 32'(k), r, status, rdata, early, late);
        begin
          // Waiting on the count itself: a loop on the edge could sample it before it steps
          wait (ring_cycle >= r + k);
          #(real'(random_range(5, 95)) / 10.0 + 0.05);
          set_ring_rst_n(0);
          #(ring_period_ns * 4.0 + 0.01);
          set_ring_rst_n(1);
        end
      join
      if (k < 4 && status != NO_ANSWER) fail($sformatf("write with ring_rst_n in ring cycle %0d answered %0d", k, status));
      wait_ring(6);
      reg_read(REG_TIME_HI, value);
      if (value != old && (value != 32'h0000_1200 + 32'(k) || cut_requests != cuts)) begin
        fail($sformatf("TIME_LOAD_HI after ring_rst_n: %08h", value));
      end
      model.time_load[47:32] = value[15:0];
    end
    $display("requests cut by ring_rst_n: %0d", cut_requests);
    check_registers("resets done");

    note("Test mode: ring_rst_n bypasses its synchronizer, with flits arriving as it falls");
    test_mode = 1;
    wait_ring(20);
    @(posedge ring_clk);
    #1;
    set_ring_rst_n(0);
    #0.1;
    for (longint k = ring_fall_edge; k <= ring_fall_edge + 3; k++) plan_foreign(k, random_foreign_header(), 0);
    #(ring_period_ns * 4.0 + 0.01);
    set_ring_rst_n(1);
    wait_ring(12);
    test_mode = 0;
    check_registers("ring_rst_n in test mode");

    note("Test mode: rst_n bypasses its synchronizer");
    test_mode = 1;
    wait_clk(10);
    @(posedge clk);
    set_rst_n(0);
    #(clk_low_ns(32));
    set_rst_n(1);
    wait_clk(10);
    test_mode = 0;
    wait_ring(6);
    check_reset_values("rst_n in test mode");
  endtask

  // Trigger queue

  task automatic back_to_back(input int count, input longint timestamp, output int serials[$]);
    for (int i = 0; i < count; i++) serials.push_back(send_event(48'(timestamp + i)));
  endtask

  task automatic test_trigger_queue();
    int serial;
    int busy[2];
    int serials[$];
    longint first;
    power_on();
    first_contact();
    load_plan(0, SET_LOWPASS, 1, 0);
    load_plan(1, SET_STRESS, 1, 16);
    start_capture(BASE_TIME, 1, 1);
    wait_clk(3000);
    set_channel(0, offset_of(-20, 1, 0), 18'h10000, 32);
    set_channel(1, offset_of(-20, 1, 16), 18'h20000, 16);

    note("Two idle channels and one event: channel 0 takes it");
    latency_probe = 1;
    serial = send_event(48'(now_time() - 200));
    expect_channel(serial, 0, "lowest channel");
    wait_done();
    latency_probe = 0;

    note("Six back-to-back events with both channels busy");
    busy[0] = send_event(48'(now_time() + 2500));
    wait_accepted(busy[0]);
    wait_clk(20);
    busy[1] = send_event(48'(now_time() + 2500));
    wait_accepted(busy[1]);
    wait_clk(20);
    check_reg(REG_STATUS, 32'h7, "both channels busy");
    queue_known = 1;
    queue_base = accepted_since_reset;
    serials.delete();
    back_to_back(6, now_time() - 300, serials);
    wait_accepted(serials[3]);
    first = event_of[serials[0]].accept_cycle;
    for (int i = 1; i < 4; i++) begin
      if (event_of[serials[i]].accept_cycle != first + i) fail("queue did not take four events in consecutive cycles");
    end
    wait_clk(100);
    if (event_of.exists(serials[4])) fail("a fifth event entered the full queue");
    check_reg(REG_STATUS, 32'h47, "full queue, both busy");
    wait_sample_time(event_of[busy[0]].timestamp() - 300);
    queue_known = 0;
    wait_done();
    expect_channel(busy[0], 0, "busy");
    expect_channel(busy[1], 1, "busy");

    note("Six back-to-back events with both channels disabled");
    set_ctrl(1, 0, 0);
    queue_known = 1;
    queue_base = accepted_since_reset;
    serials.delete();
    back_to_back(6, now_time() + 1200, serials);
    wait_accepted(serials[3]);
    wait_clk(600);
    if (event_of.exists(serials[4])) fail("a fifth event entered the full queue");
    check_reg(REG_STATUS, 32'h41, "full queue, both disabled");
    queue_known = 0;
    set_ctrl(1, 0, 1);
    foreach (serials[i]) expect_channel(serials[i], 1, "only channel 1 enabled");
    set_ctrl(1, 1, 1);
    wait_done();
    serials.delete();
    back_to_back(6, now_time() - 100, serials);
    wait_done();
  endtask

  // Time marks and capture disable

  task automatic test_time_marks();
    int a;
    int b;
    int c;
    int d;
    int e;
    int serials[$];
    longint mark;
    longint next_base;
    noise_percent = 10;
    power_on();
    first_contact();
    load_plan(0, SET_LOWPASS, 1, 12);
    load_plan(1, SET_STRESS, 1, 16);
    start_capture(48'h0000_4000_0000, 1, 1);

    note("Gaps: records are placed by the sample count");
    gap_percent = 25;
    wait_clk(3500);
    gap_run = 3;
    wait_clk(10);
    set_channel(0, offset_of(-20, 1, 12), 18'h10000, 64);
    set_channel(1, offset_of(-5, 1, 16), 18'h20000, 32);
    for (int i = 0; i < 4; i++) serials.push_back(send_event(48'(now_time() - 300 - 50 * i)));
    serials.push_back(send_event(48'(now_time() + 200)));
    wait_done();
    foreach (serials[i]) expect_status(serials[i], NORMAL, "with gaps");
    gap_percent = 0;

    note("Waiting and queued records against a time mark");
    a = send_event(48'(now_time() + 3000));
    wait_accepted(a);
    wait_clk(20);
    b = send_event(48'(now_time() + 3000));
    wait_accepted(b);
    wait_clk(20);
    c = send_event(48'(now_time() - 200));
    d = send_event(48'(now_time() - 100));
    wait_accepted(d);
    wait_clk(10);
    set_time_load(48'h0000_0000_1000);
    time_mark();
    expect_status(a, EXPIRED, "waiting at a time mark");
    expect_status(b, EXPIRED, "waiting at a time mark");
    expect_status(c, EXPIRED, "queued at a time mark");
    expect_status(d, EXPIRED, "queued at a time mark");

    note("Started records complete across a time mark");
    wait_clk(3000);
    set_channel(0, offset_of(-20, 1, 12), 18'h10000, 200);
    a = send_event(48'(now_time() - 400));
    wait_header(a);
    b = send_event(48'(now_time() - 300));
    wait_header(b);
    ready_mode[1] = READY_OFF;
    wait_clk(40);
    time_mark();
    wait_clk(300);
    ready_mode[1] = READY_ON;
    expect_status(a, NORMAL, "started at a time mark");
    expect_status(b, NORMAL, "started and stalled at a time mark");
    wait_done();

    note("An event in the cycle of a time mark belongs to the new time base, one a cycle earlier to the old");
    set_time_load(48'h0000_0001_0000);
    set_channel(0, offset_of(-20, 1, 12), 18'h10000, 64);
    @(posedge clk);
    #0.1;
    mark = clk_cycle + 2;
    a = send_event(48'(now_time() + 400), mark - 1);
    @(negedge clk);
    #0.1;
    b = send_event(48'h0000_0001_0000 + 700, mark);
    mark_request = 1;
    wait_accepted(b);
    if (event_of[b].accept_cycle != last_mark_edge) fail("event and time mark missed the same cycle");
    if (event_of[a].accept_cycle != last_mark_edge - 1) fail("event before the time mark missed its cycle");
    expect_status(a, EXPIRED, "event just before a time mark");
    expect_status(b, NORMAL, "event in the cycle of a time mark");
    wait_done();

    note("Capture disable against started, waiting and queued records");
    wait_clk(2000);
    set_channel(0, offset_of(-20, 1, 12), 18'h10000, 200);
    a = send_event(48'(now_time() - 400));
    wait_header(a);
    b = send_event(48'(now_time() + 3000));
    wait_accepted(b);
    wait_clk(20);
    c = send_event(48'(now_time() - 100));
    wait_accepted(c);
    set_ctrl(0, 1, 1);
    check_reg(REG_STATUS, 32'h2, "capture off, channel 0 finishing");
    expect_status(a, NORMAL, "started at capture disable");
    expect_status(b, EXPIRED, "waiting at capture disable");
    expect_status(c, EXPIRED, "queued at capture disable");

    note("Enabled again without a time mark: every record expires");
    set_ctrl(1, 1, 1);
    wait_clk(500);
    d = send_event(48'h0000_0001_0000 + 500);
    e = send_event(48'h0000_0001_0000 + 800);
    expect_status(d, EXPIRED, "no time mark after enable");
    expect_status(e, EXPIRED, "no time mark after enable");
    check_reg(REG_STATUS, 32'h0, "time invalid");
    set_ctrl(0, 1, 1);
    time_mark();
    wait_clk(20);
    check_reg(REG_STATUS, 32'h0, "time mark with capture off");
    set_ctrl(1, 1, 1);
    time_mark();
    wait_clk(2500);
    a = send_event(48'(now_time() - 300));
    expect_status(a, NORMAL, "after the next time mark");

    note("A span of more than 2,048 input samples is invalid");
    set_channel(0, offset_of(-100, 1, 12), 18'h20000, 2048);
    a = send_event(48'(now_time() - 500));
    expect_status(a, INVALID, "LENGTH 2048 at STEP 2.0");
    set_channel(0, offset_of(-100, 1, 12), 18'h20000, 1025);
    a = send_event(48'(now_time() - 500));
    expect_status(a, INVALID, "LENGTH 1025 at STEP 2.0");
    wait_done();

    // Each round marks a new base twelve tags past the last one, half a block into the
    // eighth block since the last mark. The writer then moves on nine blocks a round, so over
    // sixteen rounds every block starts a base once. A record over the first three tags of a
    // base then meets, eight blocks away, a tag of the previous base that is not eight older.
    note("Time bases that break the order of the tags");
    set_ctrl(1, 1, 0);
    set_channel(0, offset_of(-20, 1, 12), 18'h20000, 270);
    next_base = (tag_of(now_time()) + 12) * BLOCK_SAMPLES;
    set_time_load(48'(next_base));
    for (int round = 0; round < 17; round++) begin
      if (round > 0) wait_sample_time(mark + 8 * BLOCK_SAMPLES + 255);
      time_mark();
      mark = next_base;
      wait_sample_time(mark + 1100);
      a = send_event(48'(mark + 527));
      next_base = mark + 12 * BLOCK_SAMPLES;
      set_time_load(48'(next_base));
      expect_status(a, NORMAL, "three tags after a new time base");
    end
    set_ctrl(1, 1, 1);
    wait_done();

    // The base is loaded again at every mark, so the range of a record that missed its mark
    // lies ahead of the new sample time. Its header must still leave within the latency.
    note("A time mark in each of the cycles after channel 0 takes its event");
    set_channel(0, offset_of(-20, 1, 12), 18'h10000, 16);
    set_time_load(48'h0000_0002_0000);
    time_mark();
    latency_probe = 1;
    for (int k = 0; k < 28; k++) begin
      wait_clk(500);
      a = send_event(48'(now_time() - 300));
      wait_accepted(a);
      wait_clk(k);
      time_mark();
      wait_record(a);
    end
    latency_probe = 0;
    wait_done();
  endtask

  // Blocks held by a long record (R1)

  task automatic held_case(input bit stalled);
    longint h0;
    int a;
    int b;
    int c;
    int d;
    h0 = tag_of(now_time()) - 6;
    a = send_event(48'(h0 * BLOCK_SAMPLES + 7));
    if (stalled) begin
      wait_header(a);
      while (event_of[a].record.data_beats < 4) @(posedge clk);
      ready_mode[0] = READY_OFF;
    end
    wait_sample_time((h0 + 4 + 19) * BLOCK_SAMPLES);
    b = send_event(48'((h0 + 3) * BLOCK_SAMPLES + 450));
    c = send_event(48'((h0 + 4) * BLOCK_SAMPLES + 300));
    d = send_event(48'((h0 + 6) * BLOCK_SAMPLES + 10));
    expect_channel(b, 1, "held blocks");
    expect_status(b, NORMAL, "range inside blocks that channel 0 holds");
    expect_status(c, EXPIRED, "range over a held block and a reused one");
    expect_status(d, EXPIRED, "range over reused blocks");
    ready_mode[0] = READY_ON;
    expect_status(a, NORMAL, "the holding record");
    wait_done();
  endtask

  // Records that check while the writer reserves the block of their oldest tag
  task automatic reservation_edge();
    longint boundary;
    int a;
    int outcome[2];
    note("records at the reservation edge");
    set_channel(0, offset_of(0, 1, 5) & 32'h0000_FFFF, 18'h10000, 8);
    outcome = '{0, 0};
    for (int k = 0; k < 16; k++) begin
      boundary = (tag_of(now_time()) + 2) * BLOCK_SAMPLES;
      wait_sample_time(boundary - 104 + 8 * k);
      a = send_event(48'(boundary - 15 * BLOCK_SAMPLES + 507));
      wait_record(a);
      if (status_of(a) == NORMAL) outcome[0]++;
      else outcome[1]++;
    end
    $display("records at the reservation edge: %0d normal, %0d expired", outcome[0], outcome[1]);
    wait_done();
  endtask

  // Channel 1 holds four blocks while the writer laps it, and channel 0 then asks for those
  // four and the reused block after them
  task automatic held_by_channel1();
    longint h0;
    int a;
    int b;
    note("channel 1 holding, channel 0 one block past its range");
    set_ctrl(1, 0, 1);
    set_channel(0, offset_of(0, 1, 5) & 32'h0000_FFFF, 18'h10000, 2048);
    set_channel(1, offset_of(0, 1, 16) & 32'h0000_FFFF, 18'h10000, 1900);
    h0 = tag_of(now_time()) - 6;
    a = send_event(48'(h0 * BLOCK_SAMPLES + 7));
    wait_header(a);
    while (event_of[a].record.data_beats < 4) @(posedge clk);
    ready_mode[1] = READY_OFF;
    set_ctrl(1, 1, 1);
    wait_sample_time((h0 + 4 + 19) * BLOCK_SAMPLES);
    b = send_event(48'(h0 * BLOCK_SAMPLES + 107));
    expect_channel(b, 0, "held by channel 1");
    expect_status(b, EXPIRED, "four held blocks and a reused one");
    ready_mode[1] = READY_ON;
    expect_status(a, NORMAL, "the holding record on channel 1");
    wait_done();
  endtask

  // Channel 1 records whose oldest block the writer reserves as they check. Each reads that
  // block for about 1,600 cycles, so a record that wrongly starts is overtaken by the writer.
  // A normal record makes the writer skip its blocks, so the next record waits one lap of the
  // history, after which the blocks are in order again.
  task automatic reservation_race();
    longint boundary;
    int a;
    int outcome[2];
    note("long records on channel 1 at the reservation edge");
    set_ctrl(1, 0, 1);
    set_channel(1, offset_of(0, 1, 16) & 32'h0000_FFFF, 18'h10000, 200);
    outcome = '{0, 0};
    wait_sample_time(now_time() + 16 * BLOCK_SAMPLES);
    for (int k = 0; k < 16; k++) begin
      boundary = (tag_of(now_time()) + 2) * BLOCK_SAMPLES;
      wait_sample_time(boundary - 36 + 2 * k);
      a = send_event(48'(boundary - 15 * BLOCK_SAMPLES + 7));
      wait_record(a);
      if (verbose) $display("reservation race %0d: status %0d", k, status_of(a));
      if (status_of(a) == NORMAL) begin
        outcome[0]++;
        wait_sample_time(boundary + 16 * BLOCK_SAMPLES);
      end else outcome[1]++;
    end
    $display("long records at the reservation edge: %0d normal, %0d expired", outcome[0], outcome[1]);
    set_ctrl(1, 1, 1);
    wait_done();
  endtask

  task automatic test_held_blocks();
    power_on();
    first_contact();
    load_plan(0, SET_LOWPASS, 1, 5);
    load_plan(1, SET_STRESS, 1, 16);
    start_capture(48'h0000_0200_0000, 1, 1);
    wait_clk(4500);
    set_channel(0, offset_of(0, 1, 5) & 32'h0000_FFFF, 18'h10000, 2048);
    set_channel(1, offset_of(0, 1, 16) & 32'h0000_FFFF, 18'h10000, 400);
    held_case(1);
    held_case(0);
    reservation_edge();
    held_by_channel1();
    reservation_race();
  endtask

  // Coefficient access against enabled, busy and idle channels (R4, R11)

  task automatic test_coefficients();
    int serial;
    int status;
    int outcome[2];
    logic [31:0] value;
    logic [31:0] fresh;
    int row[$];
    power_on();
    first_contact();
    row = '{20};
    load_rows(0, SET_LOWPASS, row);
    load_rows(1, SET_LOWPASS, row);
    start_capture(BASE_TIME, 1, 0);
    wait_clk(2500);
    set_channel(0, offset_of(-40, 1, 20), 18'h10000, 24);
    set_channel(1, offset_of(-40, 1, 20), 18'h20000, 24);
    serial = send_event(48'(now_time() - 200));
    expect_status(serial, NORMAL, "first record");

    note("Enabled and idle: refused, and the next record still uses the old values");
    reg_write(reg_coef(0, 0, 163), 32'h1234_5678, ERROR, status);
    reg_read(reg_coef(0, 1, 160), value, ERROR);
    serial = send_event(48'(now_time() - 200));
    expect_status(serial, NORMAL, "after refused writes");

    note("Disabled and idle: accepted and used");
    set_ctrl(1, 0, 0);
    load_rows(0, SET_STRESS, row);
    check_reg(reg_coef(0, 0, 160), model.coef[0][0][160], "loaded");
    check_reg(reg_coef(0, 1, 167), model.coef[0][1][167], "loaded");
    set_ctrl(1, 1, 0);
    serial = send_event(48'(now_time() - 200));
    expect_status(serial, NORMAL, "new coefficients");

    note("Disabled but busy: refused until the record is out");
    serial = send_event(48'(now_time() + 1200));
    wait_accepted(serial);
    wait_clk(30);
    set_ctrl(1, 0, 0);
    reg_write(reg_coef(0, 0, 160), 32'h0BAD_0BAD, ERROR, status);
    reg_read(reg_coef(0, 0, 160), value, ERROR);
    expect_status(serial, NORMAL, "record of a disabled, busy channel");
    wait_done();
    wait_clk(10);
    load_rows(0, SET_LOWPASS, row);

    note("Channel disable written just before, at and just after a dispatch");
    outcome = '{0, 0};
    for (int k = 0; k < 12; k++) begin
      longint t;
      int ticket;
      logic [31:0] rdata;
      set_ctrl(1, 1, 0);
      while (ring_planning) @(posedge ring_clk);
      t = max2(ring_cycle + 6, last_own_header + 16);
      while (!ring_slots_free(t)) t++;
      fork
        begin
          ring_submit(1, REG_CTRL, 32'h1, t, 1, 1, ticket);
          ring_wait(ticket, status, rdata);
          if (status != OK) fail($sformatf("channel disable answered %0d", status));
        end
        begin
          while (ring_cycle < t - 4 + k) @(posedge ring_clk);
          #(real'(random_range(0, 99)) / 10.0);
          serial = send_event(48'(now_time() + 900));
        end
      join
      wait_accepted(serial);
      wait_clk(30);
      fresh = 32'(random64());
      reg_write(reg_coef(0, 0, 161), fresh, ANY, status);
      if (status == ERROR) begin
        outcome[0]++;
        while (!event_of[serial].matched && now_time() < event_of[serial].timestamp() + 600) @(posedge clk);
        if (!event_of[serial].matched) fail("coefficient write refused, yet the event was never taken");
        expect_status(serial, NORMAL, "taken before the disable");
        wait_done();
        wait_clk(10);
        write_reg(reg_coef(0, 0, 161), fresh);
      end else if (status == OK) begin
        outcome[1]++;
        wait_sample_time(event_of[serial].timestamp() + 300);
        if (event_of[serial].matched) fail("coefficient write accepted while the channel had an event");
        set_ctrl(1, 1, 0);
        expect_status(serial, NORMAL, "taken after enable");
      end else fail($sformatf("coefficient write answered %0d", status));
      wait_done();
    end
    $display("disable against dispatch: %0d taken first, %0d left queued", outcome[0], outcome[1]);

    note("Each channel is checked on its own");
    set_ctrl(1, 0, 1);
    reg_write(reg_coef(1, 0, 160), 32'h1234_5678, ERROR, status);
    write_reg(reg_coef(0, 1, 162), coefficient_stress[512 + 162]);
    set_ctrl(1, 1, 1);
    serial = send_event(48'(now_time() - 300));
    serial = send_event(48'(now_time() - 250));
    wait_done();
  endtask

  // Output stalls

  task automatic test_stalls();
    int modes[6];
    int serials[$];
    int lengths_full[2] = '{6, 1};
    noise_percent = 10;
    power_on();
    first_contact();
    load_plan(0, SET_LOWPASS, 4, 0);
    load_plan(1, SET_STRESS, 4, 0);
    start_capture(BASE_TIME, 1, 1);
    wait_clk(2000);
    modes = '{READY_RANDOM, READY_BURST, READY_TOGGLE, READY_RANDOM, READY_OFF, READY_BURST};
    for (int phase = 0; phase < 6; phase++) begin
      for (int c = 0; c < 2; c++) begin
        logic [17:0] step;
        step = random_step(4);
        set_channel(c, offset_of(-random_range(0, 100), 4, 0), step, int'(random_range(1, 160)));
        ready_mode[c] = modes[(phase + 3 * c) % 6];
        ready_percent[c] = phase < 3 ? 50 : 10;
      end
      serials.delete();
      for (int i = 0; i < 6; i++) serials.push_back(send_event(48'(now_time() - random_range(0, 300))));
      if (ready_mode[0] == READY_OFF || ready_mode[1] == READY_OFF) begin
        wait_clk(800);
        ready_mode[0] = READY_ON;
        ready_mode[1] = READY_ON;
      end
      wait_done();
    end

    // With the port held low the FIFO fills and the next beat waits. Records of LENGTH 6 and
    // then 1 make that beat a header beat for most FIFO depths.
    note("Headers against a full output FIFO");
    set_ctrl(1, 1, 0);
    foreach (lengths_full[i]) begin
      set_channel(0, offset_of(-30, 4, 0), 18'h10000, lengths_full[i]);
      ready_mode[0] = READY_OFF;
      for (int k = 0; k < 4; k++) void'(send_event(48'(now_time() - 200 - 10 * k)));
      wait_clk(1500);
      ready_mode[0] = READY_ON;
      wait_done();
    end
    set_ctrl(1, 1, 1);
  endtask

  // Arithmetic, boundaries, latency and header fields

  task automatic check_constant_output(input int serial, input logic [31:0] expected, input string what);
    zre_record r;
    wait_record(serial);
    r = event_of[serial].record;
    if (r == null || r.status != NORMAL) begin
      fail($sformatf("%s: no normal record", what));
      return;
    end
    foreach (r.expected[i]) begin
      if (r.expected[i] !== expected) fail($sformatf("%s: output %0d is %08h, the specification gives %08h", what, i, r.expected[i], expected));
    end
  endtask

  task automatic test_records();
    int serial;
    int row0[$];
    int row1[$];
    longint base;
    power_on();
    first_contact();
    row0 = '{0, 32};
    row1 = '{0, 1, 2, 3, 4};
    load_rows(0, SET_LOWPASS, row0);
    load_rows(1, SET_STRESS, row1);
    start_capture(48'd0, 1, 1);
    set_channel(0, 32'sh0, 18'h10000, 4);
    wait_sample_time(3000);

    note("n(0)-7 against the start of time");
    serial = send_event(48'd3);
    expect_status(serial, EXPIRED, "n(0)-7 = -4");
    serial = send_event(48'd6);
    expect_status(serial, EXPIRED, "n(0)-7 = -1");
    serial = send_event(48'd7);
    expect_status(serial, NORMAL, "n(0)-7 = 0");
    set_channel(0, -32'sh18000, 18'h10000, 4);
    serial = send_event(48'd8);
    expect_status(serial, EXPIRED, "offset -1.5 at T 8");
    serial = send_event(48'd9);
    expect_status(serial, NORMAL, "offset -1.5 at T 9");

    note("Latency with both channels idle, and the lowest channel first");
    set_channel(0, offset_of(-20, 2, 0), 18'h18000, 48);
    latency_probe = 1;
    for (int i = 0; i < 3; i++) begin
      serial = send_event(48'(now_time() - 600));
      expect_channel(serial, 0, "latency");
      wait_done();
    end
    latency_probe = 0;

    note("The two examples of the specification on a constant input");
    base = now_time() + 200;
    pattern_from = base;
    pattern_to = base + 63;
    pattern_value = {16'h7FFF, 16'd1000};
    pattern_on = 1;
    set_channel(1, 32'sh0000_0000 | 32'(random_range(0, 1023)), 18'h10000, 16);
    set_ctrl(1, 0, 1);
    serial = send_event(48'(base + 20));
    check_constant_output(serial, {16'd16384, 16'd500}, "C[7] = 0x4000");
    set_channel(1, 32'sh0000_0400, 18'h10000, 16);
    serial = send_event(48'(base + 24));
    check_constant_output(serial, {16'd32766, 16'd1000}, "C[7] = 0x7FFF");
    pattern_on = 0;

    note("Saturating rows and the extremes of the 17-bit coefficient");
    for (int phase = 2; phase <= 4; phase++) begin
      set_channel(1, 32'(phase * 1024 + random_range(0, 1023)) - 32'sh0010_0000, 18'h20000, 40);
      serial = send_event(48'(now_time() - 300));
      expect_status(serial, NORMAL, "saturating row");
    end
    set_ctrl(1, 1, 1);

    note("Lengths and spans");
    set_channel(0, offset_of(-5, 2, 0), 18'h10000, 1);
    serial = send_event(48'(now_time() - 100));
    expect_status(serial, NORMAL, "LENGTH 1");
    set_channel(0, offset_of(-5, 2, 0), 18'h20000, 2048);
    serial = send_event(48'(now_time() - 100));
    expect_status(serial, INVALID, "LENGTH 2048 at STEP 2.0");
    set_channel(0, $signed({16'hFF00, 16'hC000}), 18'h18000, 1366);
    serial = send_event(48'(now_time() - 100));
    expect_status(serial, INVALID, "span 2049 at STEP 1.5");

    note("A time base at the top of the 48-bit range");
    set_ctrl(0, 1, 1);
    start_capture(48'hFFFF_FFFF_0000, 1, 1);
    wait_clk(2500);
    set_channel(0, offset_of(-300, 2, 0), 18'h18000, 64);
    set_channel(1, 32'sh0000_0800 - 32'sh0064_0000, 18'h10000, 64);
    serial = send_event(48'(now_time() - 200));
    serial = send_event(48'(now_time() - 100));
    serial = send_event(48'(now_time() + 300));
    wait_done();

    note("Offsets at the ends of their range, with positions close to 2^64");
    set_channel(0, 32'sh8000_0000, 18'h10000, 32);
    serial = send_event(48'(now_time() + 32768 - 400));
    expect_status(serial, NORMAL, "OFFSET -32768");
    set_channel(0, 32'sh7FFF_8000, 18'h10000, 32);
    serial = send_event(48'(now_time() - 32767 + 150));
    expect_status(serial, NORMAL, "OFFSET +32767.5");
    wait_done();

    // Channel 1 runs from n(0)-7 = T-107 to n(L-1)+8 = T-29 here.
    note("Channel 1 over a multiple of eight blocks with bit 41 of the time set");
    set_ctrl(1, 0, 1);
    base = (tag_of(now_time()) / 8 + 1) * 8 * BLOCK_SAMPLES;
    wait_sample_time(base + 400);
    serial = send_event(48'(base + 60));
    expect_channel(serial, 1, "eight-block boundary");
    expect_status(serial, NORMAL, "range across an eight-block boundary");

    note("Channel 1 with n(0)-7 borrowing across bit 24 of the time");
    start_capture(48'h0000_00FF_F000, 0, 1);
    wait_sample_time(48'h0000_0100_0000 + 300);
    serial = send_event(48'h0000_0100_0000 + 40);
    wait_done(5000, "range across bit 24");
    expect_status(serial, NORMAL, "range across bit 24");
    set_ctrl(1, 1, 1);
  endtask

  // Random mix

  task automatic test_random();
    int serials[$];
    noise_percent = 15;
    power_on();
    first_contact();
    load_plan(0, SET_STRESS, 4, 8);
    load_plan(1, SET_LOWPASS, 4, 4);
    start_capture(48'(random_range(0, 48'h7FFF_FFFF) * 512), 1, 1);
    wait_clk(2500);
    for (int batch = 0; batch < 12; batch++) begin
      wait_done();
      gap_percent = int'(random_range(0, 12));
      for (int c = 0; c < 2; c++) begin
        logic [17:0] step;
        int length;
        step = random_step(4);
        length = int'(random_range(1, 400));
        set_channel(c, offset_of(-random_range(0, longint'(length) * 2 + 1000) + random_range(0, 300), 4, c == 0 ? 8 : 4),
                    step, length);
        ready_mode[c] = int'(random_range(0, 4));
        if (ready_mode[c] == READY_OFF) ready_mode[c] = READY_RANDOM;
        ready_percent[c] = int'(random_range(20, 95));
      end
      for (int i = 0; i < random_range(2, 6); i++) begin
        serials.push_back(send_event(48'(now_time() + random_range(-1500, 400))));
        wait_clk(random_range(0, 300));
        if (batch == 3 && i == 1) time_mark();
      end
      if (batch == 5) begin
        set_ctrl(0, 1, 1);
        serials.push_back(send_event(48'(random_range(0, 100000))));
        wait_clk(random_range(0, 400));
        set_ctrl(1, 1, 1);
        serials.push_back(send_event(48'(random_range(0, 100000))));
        time_mark();
        wait_clk(2000);
      end
    end
    wait_done();
  endtask

  // RECORD_MISSES watch: when each header-only record could have set its bit

  // The cycle-level bounds are checked with one ring_clk period of margin, the last-beat rule without
  localparam real MISS_MARGIN_NS = 10.0;

  typedef struct {
    int bit_index;
    real earliest_ns;
    real latest_ns;
    real valid_ns;
    real last_ns;
    longint valid_cycle;
    bit exact;
  } miss_record_t;

  typedef struct {
    logic [3:0] mask;
    real header_ns;
    real response_ns;
  } miss_write_t;

  typedef struct {
    logic [3:0] value;
    real header_ns;
    real response_ns;
    int writes_before;
    string what;
  } miss_read_t;

  miss_record_t miss_records[$];
  miss_write_t miss_writes[$];
  miss_read_t miss_reads[$];
  real ring_phase_ns = 0.0;
  real clk_rise_ns = 0.0;
  real clk_step_ns = 0.814;
  int watch_index[2] = '{0, 0};
  longint watch_seq[2] = '{0, 0};
  real watch_accept_ns[2][16];
  real watch_idle_ns[2] = '{0.0, 0.0};
  int watch_idle_run[2] = '{0, 0};
  real watch_valid_ns[2] = '{-1.0, -1.0};
  longint watch_valid_cycle[2] = '{0, 0};
  bit watch_exact[2] = '{0, 0};
  real watch_earliest_ns[2] = '{0.0, 0.0};
  real watch_beat2_ns[2] = '{-1.0, -1.0};
  int miss_checked = 0;
  int miss_sure_one = 0;
  int miss_sure_zero = 0;
  int miss_inside_margin = 0;

  always @(posedge clk) clk_rise_ns = $realtime;

  function automatic real ring_edge_ns(longint cycle);
    return ring_phase_ns + real'(cycle - 1) * ring_period_ns;
  endfunction

  // First clk edge at or after a time
  function automatic longint clk_edge_at(real ns);
    return clk_cycle + longint'($ceil((ns - clk_rise_ns) / clk_step_ns));
  endfunction

  function automatic real min_real(real a, real b);
    return a < b ? a : b;
  endfunction

  function automatic real max_real(real a, real b);
    return a > b ? a : b;
  endfunction

  // Without earlier beats waiting (two idle cycles before header beat 0) the bit is set exactly at the
  // edge that ends header beat 0's first valid cycle. Otherwise the bounds are: not before the edge
  // after the port was last idle, not while nine beats stand ahead of header beat 2, and no later than
  // two edges before header beat 2 is first valid and one edge before it is accepted.
  function automatic void miss_watch(int c, longint u, logic valid, logic [31:0] data, logic last, bit ready);
    miss_record_t m;
    int status;
    real edge_ns;
    clk_step_ns = 2.0 * ($realtime - clk_rise_ns);
    edge_ns = $realtime + clk_step_ns / 2.0;
    if (!rst_n || u < clk_fall_edge + RESET_GRACE) begin
      watch_index[c] = 0;
      watch_seq[c] = 0;
      watch_valid_ns[c] = -1.0;
      watch_beat2_ns[c] = -1.0;
      watch_idle_ns[c] = edge_ns;
      watch_idle_run[c] = 2;
      return;
    end
    if (valid !== 1'b1) begin
      watch_idle_ns[c] = edge_ns;
      watch_idle_run[c]++;
      return;
    end
    if (watch_index[c] == 0 && watch_valid_ns[c] < 0.0) begin
      watch_valid_ns[c] = edge_ns;
      watch_valid_cycle[c] = u;
      watch_exact[c] = watch_idle_run[c] >= 2 && watch_idle_ns[c] > edge_ns - 1.5 * clk_step_ns;
      watch_earliest_ns[c] = watch_idle_ns[c] + clk_step_ns;
    end
    if (watch_index[c] == 2 && watch_beat2_ns[c] < 0.0) watch_beat2_ns[c] = edge_ns;
    watch_idle_run[c] = 0;
    if (!ready) return;

    if (watch_index[c] == 2 && last === 1'b1) begin
      status = int'(data[31:30]);
      if (status == EXPIRED || status == INVALID) begin
        m.bit_index = (status == EXPIRED ? 0 : 2) + c;
        m.valid_ns = watch_valid_ns[c];
        m.valid_cycle = watch_valid_cycle[c];
        m.last_ns = edge_ns;
        m.exact = watch_exact[c];
        if (m.exact) begin
          m.earliest_ns = watch_valid_ns[c];
          m.latest_ns = watch_valid_ns[c];
        end else begin
          m.earliest_ns = watch_earliest_ns[c];
          if (watch_seq[c] >= 9) m.earliest_ns = max_real(m.earliest_ns, watch_accept_ns[c][(watch_seq[c] - 9) % 16]);
          m.latest_ns = min_real(edge_ns - clk_step_ns, watch_beat2_ns[c] - 2.0 * clk_step_ns);
        end
        miss_records.push_back(m);
      end
    end

    watch_accept_ns[c][watch_seq[c] % 16] = edge_ns;
    watch_seq[c]++;
    watch_index[c]++;
    if (watch_index[c] == 1 && watch_valid_ns[c] < 0.0) watch_valid_ns[c] = edge_ns;
    if (last === 1'b1) begin
      watch_index[c] = 0;
      watch_valid_ns[c] = -1.0;
      watch_beat2_ns[c] = -1.0;
    end
  endfunction

  // Judges the reads made so far against every record and clearing write; records still open would be
  // unknown, so callers wait for them first
  function automatic void miss_judge();
    foreach (miss_reads[i]) begin
      miss_read_t rd;
      rd = miss_reads[i];
      for (int b = 0; b < 4; b++) begin
        bit must_one;
        bit may_one;
        bit must_one_exact;
        bit may_one_exact;
        must_one = 0;
        may_one = 0;
        must_one_exact = 0;
        may_one_exact = 0;
        foreach (miss_records[j]) begin
          miss_record_t m;
          bit cleared_after;
          bit cleared_maybe;
          m = miss_records[j];
          if (m.bit_index != b) continue;
          cleared_after = 0;
          cleared_maybe = 0;
          for (int k = 0; k < rd.writes_before; k++) begin
            if (!miss_writes[k].mask[b]) continue;
            if (miss_writes[k].header_ns > m.last_ns || miss_writes[k].header_ns > m.latest_ns + MISS_MARGIN_NS) cleared_after = 1;
            else if (miss_writes[k].response_ns >= m.earliest_ns - MISS_MARGIN_NS) cleared_maybe = 1;
          end
          if (!cleared_after && !cleared_maybe && (m.last_ns < rd.header_ns || m.latest_ns + MISS_MARGIN_NS < rd.header_ns)) begin
            must_one = 1;
          end
          if (!cleared_after && m.earliest_ns - MISS_MARGIN_NS < rd.response_ns) may_one = 1;
          // The same bounds without the margin, only counted
          if (!cleared_after && !cleared_maybe && m.latest_ns < rd.header_ns) must_one_exact = 1;
          if (!cleared_after && m.earliest_ns < rd.response_ns) may_one_exact = 1;
        end
        if ((must_one_exact && !rd.value[b]) || (!may_one_exact && rd.value[b])) miss_inside_margin++;
        if (must_one) miss_sure_one++;
        if (!may_one) miss_sure_zero++;
        if (must_one && !rd.value[b]) begin
          fail($sformatf("%s: RECORD_MISSES read at %0.3f ns shows bit %0d clear after a record that set it", rd.what,
                         rd.header_ns, b));
        end
        if (!may_one && rd.value[b]) begin
          fail($sformatf("%s: RECORD_MISSES read at %0.3f ns shows bit %0d set with no record to set it", rd.what,
                         rd.header_ns, b));
        end
      end
      miss_checked++;
    end
    miss_reads.delete();
  endfunction

  // rst_n clears the bits, so what came before no longer counts
  always @(negedge rst_n) begin
    miss_judge();
    miss_records.delete();
    miss_writes.delete();
  end

  // Ring slot for the next own request, at least from a given ring cycle
  task automatic miss_slot(input longint earliest, output longint t);
    while (ring_planning) @(posedge ring_clk);
    t = max2(max2(ring_cycle + 4, last_own_header + 16), earliest);
    while (!ring_slots_free(t)) t++;
  endtask

  // One RECORD_MISSES access at a chosen slot, booked for the judge
  task automatic miss_access(input bit write, input logic [31:0] value, input longint at_cycle, input int expect_status,
                             output int status, output logic [31:0] rdata, input string what);
    longint t;
    longint early;
    longint late;
    real header_ns;
    miss_write_t w;
    miss_read_t rd;
    if (at_cycle < 0) miss_slot(0, t);
    else t = at_cycle;
    header_ns = ring_edge_ns(t);
    ring_try(write, REG_MISSES, value, t, status, rdata, early, late);
    if (expect_status != ANY && status != expect_status) begin
      fail($sformatf("%s: %s of RECORD_MISSES answered %0d, expected %0d", what, write ? "write" : "read", status,
                     expect_status));
    end
    if (status != OK) return;
    if (write) begin
      w.mask = value[3:0];
      w.header_ns = header_ns;
      w.response_ns = header_ns + 8.0 * ring_period_ns;
      miss_writes.push_back(w);
    end else begin
      if (rdata[31:4] != 0) fail($sformatf("%s: RECORD_MISSES reads %08h, reserved bits set", what, rdata));
      rd.value = rdata[3:0];
      rd.header_ns = header_ns;
      rd.response_ns = header_ns + 8.0 * ring_period_ns;
      rd.writes_before = miss_writes.size();
      rd.what = what;
      miss_reads.push_back(rd);
    end
  endtask

  task automatic miss_read(output logic [31:0] value, input string what);
    int status;
    miss_access(0, 0, -1, OK, status, value, what);
  endtask

  task automatic miss_write(input logic [31:0] value, input string what);
    int status;
    logic [31:0] rdata;
    miss_access(1, value, -1, OK, status, rdata, what);
  endtask

  task automatic miss_expect(input logic [31:0] expected, input string what);
    logic [31:0] value;
    miss_read(value, what);
    if (value !== expected) fail($sformatf("%s: RECORD_MISSES reads %08h, expected %08h", what, value, expected));
  endtask

  // Waits for every record, then judges the reads
  task automatic miss_settle();
    wait_done();
    wait_clk(4);
    miss_judge();
  endtask

  // Record misses

  localparam logic [31:0] MISS_ALL = 32'h0000_000F;

  function automatic logic [31:0] miss_bit(int c, int status);
    return 32'(1) << ((status == EXPIRED ? 0 : 2) + c);
  endfunction

  // Settings that make every event of a channel invalid, or leave it expired while capture is off
  task automatic miss_settings(input int c, input int status);
    if (status == INVALID) set_channel(c, 32'sh0, 18'h20000, 2048);
    else set_channel(c, 32'sh0, 18'h10000, 16);
  endtask

  // One header-only record on channel c with capture off, the other channel disabled
  task automatic miss_record(input int c, input int status, output int serial);
    miss_settings(c, status);
    set_ctrl(0, c == 0, c == 1);
    serial = send_event(48'h0000_0000_1000);
    expect_status(serial, status, "header-only record");
  endtask

  // Clocks from event transfer to header beat 0 on the port, measured on one record
  task automatic miss_latency(input int c, input int status, output longint latency);
    int serial;
    miss_record(c, status, serial);
    latency = event_of[serial].record.header_cycle - event_of[serial].accept_cycle;
    $display("FIGURE header_latency_ch%0d_status%0d %0d", c, status, latency);
  endtask

  task automatic misses_set_clear();
    int serial;
    int status;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] rdata;
    logic [31:0] echo_values[4];

    note("ID carries the fix level");
    check_reg(REG_ID, ID_VALUE, "ID");
    reg_read(REG_ID, value);
    if (value[31:8] != 24'h5A5245 || value[7:4] != 4'h2) fail($sformatf("ID %08h does not show fix level 2", value));
    miss_expect(0, "after reset");

    note("Writes of 0 and of reserved bits change nothing");
    echo_values = '{32'h0000_0000, 32'hFFFF_FFF0, 32'h8000_0010, 32'h5A5A_5A50};
    foreach (echo_values[i]) begin
      miss_access(1, echo_values[i], -1, OK, status, rdata, "reserved write");
      miss_expect(0, "reserved write");
    end

    note("Each bit set by its own record");
    expected = 0;
    for (int s = EXPIRED; s <= INVALID; s++) begin
      for (int c = 0; c < 2; c++) begin
        miss_record(c, s, serial);
        expected |= miss_bit(c, s);
        miss_expect(expected, $sformatf("channel %0d status %0d", c, s));
      end
    end

    note("A record whose bit is already set leaves it set");
    miss_record(1, EXPIRED, serial);
    miss_expect(MISS_ALL, "second record");

    note("Writes of 0 and reserved bits leave the bits");
    foreach (echo_values[i]) begin
      miss_access(1, echo_values[i], -1, OK, status, rdata, "write of 0");
      miss_expect(MISS_ALL, "write of 0");
    end

    note("Each bit cleared alone");
    for (int b = 0; b < 4; b++) begin
      miss_access(1, 32'hFFFF_FFF0 & 32'(random64()) | (32'(1) << b), -1, OK, status, rdata, "clear one bit");
      expected = MISS_ALL & ~(32'(1) << b);
      miss_expect(expected, $sformatf("bit %0d cleared", b));
      miss_record(b % 2, b < 2 ? EXPIRED : INVALID, serial);
      miss_expect(MISS_ALL, $sformatf("bit %0d set again", b));
    end

    note("Two bits cleared at once, then the rest");
    miss_write(32'h0000_0005, "clear 0 and 2");
    miss_expect(32'h0000_000A, "bits 0 and 2 cleared");
    miss_write(32'h0000_000A, "clear 1 and 3");
    miss_expect(0, "all cleared");
    miss_write(MISS_ALL, "clear when clear");
    miss_expect(0, "all cleared");
    check_reg(REG_STATUS, 0, "idle after header-only records");
    miss_settle();
  endtask

  // A normal record sets nothing
  task automatic misses_normal();
    int serial;
    int rows[$];
    rows = '{0};
    set_ctrl(0, 0, 0);
    load_rows(0, SET_LOWPASS, rows);
    load_rows(1, SET_LOWPASS, rows);
    start_capture(BASE_TIME, 1, 1);
    wait_clk(2500);
    set_channel(0, offset_of(-20, 1, 0), 18'h10000, 16);
    set_channel(1, offset_of(-20, 1, 0), 18'h10000, 8);
    serial = send_event(48'(now_time() - 300));
    expect_status(serial, NORMAL, "normal record");
    serial = send_event(48'(now_time() - 300));
    wait_done();
    miss_expect(0, "normal records");
    set_ctrl(0, 0, 0);
    miss_settle();
  endtask

  // Clearing writes swept across the set: the set edge lands from 30 ns before the write's header to
  // 120 ns after it, in steps of about one clk cycle
  task automatic misses_clear_sweep(input int b, input int step_cycles);
    int c;
    int s;
    int serial;
    int status;
    int ones;
    int zeros;
    longint latency;
    longint t;
    longint target;
    real offset_ns;
    real first_one_ns;
    real last_zero_ns;
    logic [31:0] rdata;
    logic [31:0] value;
    miss_record_t m;
    c = b % 2;
    s = b < 2 ? EXPIRED : INVALID;
    miss_latency(c, s, latency);
    ones = 0;
    zeros = 0;
    first_one_ns = 1.0e9;
    last_zero_ns = -1.0e9;
    for (int k = 0; k * step_cycles * clk_step_ns < 150.0; k++) begin
      offset_ns = -30.0 + real'(k * step_cycles) * clk_step_ns;
      miss_slot(ring_cycle + 12, t);
      @(posedge clk);
      #0.1;
      target = clk_edge_at(ring_edge_ns(t) + offset_ns);
      serial = send_event(48'h0000_0000_1000, target - latency);
      miss_access(1, 32'(1) << b, t, OK, status, rdata, "sweep clear");
      wait_record(serial);
      if (status_of(serial) != s) fail($sformatf("sweep: event %0d status %0d", serial, status_of(serial)));
      m = miss_records[$];
      miss_read(value, "sweep");
      if (value[b]) begin
        ones++;
        first_one_ns = min_real(first_one_ns, m.valid_ns - ring_edge_ns(t));
      end else begin
        zeros++;
        last_zero_ns = max_real(last_zero_ns, m.valid_ns - ring_edge_ns(t));
      end
      if (verbose) $display("sweep bit %0d: set %0.3f ns after the clear's header, reads %0d", b, m.valid_ns - ring_edge_ns(t), value[b]);
    end
    $display("sweep bit %0d: %0d records left the bit set, %0d cleared; earliest kept %0.3f ns, latest cleared %0.3f ns after the write header",
             b, ones, zeros, first_one_ns, last_zero_ns);
    if (ones == 0 || zeros == 0) fail($sformatf("sweep bit %0d never crossed the clear (%0d set, %0d cleared)", b, ones, zeros));
    miss_write(MISS_ALL, "after sweep");
    miss_settle();
  endtask

  // Channel c holds a record that waits on the future; a time mark at a chosen edge expires it while the
  // other channel sends a record of status other_status, released d cycles from the mark
  task automatic misses_pair(input int c, input int other_status, input int d, output longint gap);
    int waiting;
    int other;
    longint mark;
    logic [31:0] expected;
    miss_write(MISS_ALL, "pair clear");
    set_ctrl(1, c == 0, c == 1);
    waiting = send_event(48'(now_time() + 100000));
    wait_accepted(waiting);
    wait_clk(12);
    // Channel c finishes its record and takes nothing more, so the other one takes the next event
    set_ctrl(1, c == 1, c == 0);
    wait_clk(4);
    @(posedge clk);
    #0.1;
    mark = clk_cycle + 40;
    // An event far behind the history comes out expired
    other = send_event(48'(now_time() - (other_status == EXPIRED ? 40000 : 100)), mark + d);
    while (clk_cycle < mark - 1) begin
      @(posedge clk);
      #0.1;
    end
    mark_request = 1;
    wait_record(waiting);
    wait_record(other);
    if (last_mark_edge != mark) fail($sformatf("pair: time mark at edge %0d, planned %0d", last_mark_edge, mark));
    expect_channel(waiting, c, "pair");
    expect_channel(other, 1 - c, "pair");
    if (status_of(waiting) != EXPIRED) fail($sformatf("pair: waiting record came out %0d", status_of(waiting)));
    if (status_of(other) != other_status) fail($sformatf("pair: record on channel %0d came out %0d", 1 - c, status_of(other)));
    gap = event_of[other].record.header_cycle - event_of[waiting].record.header_cycle;
    expected = miss_bit(c, EXPIRED) | miss_bit(1 - c, other_status);
    miss_expect(expected, $sformatf("both channels, offset %0d", d));
  endtask

  task automatic misses_both_channels();
    int same;
    longint gap;
    int serials[$];
    set_time_load(BASE_TIME);
    start_capture(BASE_TIME, 1, 1);
    wait_clk(2500);

    note("Both channels expire at one time mark");
    for (int c = 0; c < 2; c++) set_channel(c, 32'sh0, 18'h10000, 16);
    same = 0;
    for (int k = 0; k < 3; k++) begin
      int a;
      int b;
      miss_write(MISS_ALL, "both expired clear");
      a = send_event(48'(now_time() + 100000));
      b = send_event(48'(now_time() + 100000));
      wait_accepted(b);
      wait_clk(12 + k);
      time_mark();
      expect_status(a, EXPIRED, "both expired");
      expect_status(b, EXPIRED, "both expired");
      if (event_of[a].record.header_cycle == event_of[b].record.header_cycle) same++;
      if (verbose) $display("both expired: header beat 0 %0d cycles apart", event_of[b].record.header_cycle - event_of[a].record.header_cycle);
      miss_expect(32'h0000_0003, "both expired");
    end
    $display("both expired: %0d of 3 pairs with header beat 0 in the same cycle", same);

    note("Expired on one channel and invalid on the other, the invalid one swept around the mark");
    for (int c = 0; c < 2; c++) begin
      same = 0;
      miss_settings(c, EXPIRED);
      miss_settings(1 - c, INVALID);
      for (int d = -30; d <= 0; d++) begin
        misses_pair(c, INVALID, d, gap);
        if (gap == 0) same++;
        if (verbose) $display("pair: invalid event released %0d cycles from the mark, header beat 0 %0d cycles apart", d, gap);
      end
      $display("expired on channel %0d, invalid on channel %0d: %0d pairs with header beat 0 in the same cycle", c,
               1 - c, same);
      if (same == 0) fail("expired and invalid records never set their bits at the same edge");
    end

    note("Expired on both channels, one at a time mark and one behind the history, swept around the mark");
    same = 0;
    for (int c = 0; c < 2; c++) miss_settings(c, EXPIRED);
    for (int d = -24; d <= -12; d++) begin
      misses_pair(0, EXPIRED, d, gap);
      if (gap == 0) same++;
    end
    $display("expired on both channels: %0d pairs with header beat 0 in the same cycle", same);
    if (same == 0) fail("expired records on both channels never set their bits at the same edge");

    note("Both invalid, back to back");
    for (int c = 0; c < 2; c++) miss_settings(c, INVALID);
    set_ctrl(1, 1, 1);
    miss_write(MISS_ALL, "both invalid clear");
    serials.delete();
    serials.push_back(send_event(48'(now_time() - 100)));
    serials.push_back(send_event(48'(now_time() - 100)));
    foreach (serials[i]) expect_status(serials[i], INVALID, "both invalid");
    miss_expect(32'h0000_000C, "both invalid");
    for (int c = 0; c < 2; c++) miss_settings(c, EXPIRED);
    set_ctrl(0, 0, 0);
    miss_settle();
  endtask

  // After a STATUS read shows the channel idle, the bit must be set
  task automatic misses_busy_then_bit(input int c, input int b, input string what);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_STATUS, value);
      tries++;
    end while (value[1 + c] && tries < 50);
    if (value[1 + c]) fail($sformatf("%s: channel %0d still busy", what, c));
    miss_read(value, what);
    if (!value[b]) fail($sformatf("%s: STATUS showed channel %0d idle, RECORD_MISSES bit %0d still clear", what, c, b));
  endtask

  // Header-only records with tready held low: reads swept across header beat 0, a STATUS poll, then the port
  // is opened after a while
  task automatic misses_held_low(input int c, input int s, input int step_cycles);
    int b;
    int serial;
    int status;
    longint latency;
    longint t;
    longint target;
    real offset_ns;
    logic [31:0] value;
    b = (s == EXPIRED ? 0 : 2) + c;
    miss_latency(c, s, latency);
    for (int k = 0; k * step_cycles * clk_step_ns < 200.0; k++) begin
      offset_ns = -120.0 + real'(k * step_cycles) * clk_step_ns;
      miss_write(32'(1) << b, "held low clear");
      ready_mode[c] = READY_OFF;
      miss_slot(ring_cycle + 12, t);
      @(posedge clk);
      #0.1;
      target = clk_edge_at(ring_edge_ns(t) + offset_ns);
      serial = send_event(48'h0000_0000_1000, target - latency);
      miss_access(0, 0, t, OK, status, value, $sformatf("held low, header %0.1f ns from the read", offset_ns));
      wait_header_valid(c);
      if (k % 4 == 0) misses_busy_then_bit(c, b, "held low, STATUS idle");
      wait_clk(random_range(0, 60));
      ready_mode[c] = READY_ON;
      wait_record(serial);
      miss_read(value, "held low, after the record");
    end
    miss_settle();
  endtask

  task automatic wait_header_valid(input int c);
    while (rep_tvalid[c] !== 1'b1) @(posedge clk);
  endtask

  // Random stalls with normal records in between, so header beats wait behind data; reads and clears
  // come at random times and the judge checks each against the bounds
  task automatic misses_random_stalls();
    int rows[$];
    rows = '{0};
    set_ctrl(0, 0, 0);
    load_rows(0, SET_LOWPASS, rows);
    load_rows(1, SET_LOWPASS, rows);
    start_capture(BASE_TIME, 1, 1);
    wait_clk(2500);
    set_channel(0, offset_of(-40, 1, 0), 18'h10000, 24);
    miss_settings(1, INVALID);
    for (int round = 0; round < 6; round++) begin
      for (int c = 0; c < 2; c++) begin
        ready_mode[c] = round % 3 == 2 ? READY_BURST : READY_RANDOM;
        ready_percent[c] = int'(random_range(15, 60));
      end
      fork
        begin
          for (int i = 0; i < 10; i++) begin
            // An event far behind the history expires, a recent one is normal on channel 0
            if (random_chance(50)) void'(send_event(48'(now_time() - 40000)));
            else void'(send_event(48'(now_time() - 300)));
            wait_clk(random_range(0, 120));
          end
        end
        begin
          for (int i = 0; i < 14; i++) begin
            logic [31:0] value;
            if (random_chance(30)) miss_write(32'(random_range(1, 15)), "random clear");
            else miss_read(value, "random stalls");
          end
        end
      join
      miss_settle();
    end
    for (int c = 0; c < 2; c++) ready_mode[c] = READY_ON;
    set_ctrl(0, 0, 0);
    miss_settle();
  endtask

  // Each reset alone, with a RECORD_MISSES access in the first cycle after it
  task automatic misses_resets();
    int serial;
    int status;
    longint r;
    logic [31:0] rdata;
    logic [31:0] value;

    for (int write = 0; write < 2; write++) begin
      note("rst_n alone, RECORD_MISSES accessed at once after the release");
      miss_write(MISS_ALL, "before rst_n");
      miss_record(0, EXPIRED, serial);
      miss_record(1, INVALID, serial);
      miss_expect(32'h0000_0009, "before rst_n");
      miss_settle();
      wait_ring(4);
      @(posedge clk);
      #(real'(random_range(1, 99)) / 10.0);
      rst_n = 0;
      #(clk_low_ns(32));
      rst_n = 1;
      // The first ring cycle whose flits are still to be driven
      while (ring_planning) #0.1;
      r = ring_driven + 1;
      while (!ring_slots_free(r)) r++;
      status = RETRY;
      for (int k = 0; k < 10 && status == RETRY; k++) begin
        miss_access(write, write ? MISS_ALL : 0, k == 0 ? r : -1, ANY, status, rdata, "first access after rst_n");
        if (status != RETRY && status != OK) fail($sformatf("access after rst_n answered %0d", status));
        if (k == 0) $display("first access after rst_n (%s) answered %0d", write ? "write" : "read", status);
        if (!write && status == OK && rdata != 0) fail($sformatf("first read after rst_n shows %08h", rdata));
      end
      if (status != OK) fail("RECORD_MISSES never answered OK after rst_n");
      miss_expect(0, "after rst_n");
      check_reset_values("rst_n with bits set");
    end

    note("A longer rst_n: RECORD_MISSES accesses are answered RETRY");
    miss_record(1, EXPIRED, serial);
    miss_settle();
    @(posedge clk);
    rst_n = 0;
    wait_ring(8);
    miss_access(0, 0, -1, RETRY, status, rdata, "read in rst_n");
    miss_access(1, MISS_ALL, -1, RETRY, status, rdata, "write in rst_n");
    rst_n = 1;
    wait_ring(16);
    miss_expect(0, "after a long rst_n");

    note("ring_rst_n alone: the bits stay, read in the first cycle the node handles flits");
    miss_record(1, EXPIRED, serial);
    miss_record(0, INVALID, serial);
    miss_expect(32'h0000_0006, "before ring_rst_n");
    miss_settle();
    wait_ring(20);
    @(posedge ring_clk);
    #(real'(random_range(5, 95)) / 10.0 + 0.05);
    ring_rst_n = 0;
    #(ring_period_ns * 4.0 + 0.01);
    @(posedge ring_clk);
    #1;
    r = ring_cycle + 1;
    #6;
    ring_rst_n = 1;
    miss_access(0, 0, r + 4, OK, status, value, "first read after ring_rst_n");
    if (value != 32'h0000_0006) fail($sformatf("RECORD_MISSES after ring_rst_n reads %08h, expected 00000006", value));
    miss_expect(32'h0000_0006, "after ring_rst_n");

    note("ring_rst_n alone, a clearing write in the first handled cycle");
    wait_ring(20);
    @(posedge ring_clk);
    #(real'(random_range(5, 95)) / 10.0 + 0.05);
    ring_rst_n = 0;
    #(ring_period_ns * 4.0 + 0.01);
    @(posedge ring_clk);
    #1;
    r = ring_cycle + 1;
    #6;
    ring_rst_n = 1;
    miss_access(1, 32'h0000_0004, r + 4, OK, status, rdata, "first write after ring_rst_n");
    miss_expect(32'h0000_0002, "cleared after ring_rst_n");
    check_registers("RECORD_MISSES resets");
    miss_settle();
  endtask

  task automatic test_record_misses();
    noise_percent = 10;
    power_on();
    first_contact();
    misses_set_clear();
    misses_normal();
    for (int b = 0; b < 4; b++) misses_clear_sweep(b, b == 0 ? 1 : 3);
    misses_both_channels();
    misses_resets();
    misses_stalls();
    $display("RECORD_MISSES reads judged %0d: %0d bits bound to 1, %0d bound to 0, %0d within the margin only", miss_checked,
             miss_sure_one, miss_sure_zero, miss_inside_margin);
  endtask

  // STATUS.CHn_BUSY falls at the edge that sets the bit. A STATUS read and a RECORD_MISSES read placed
  // alike against header beat 0 sample at the same point, since both cross the same way, so the offset
  // at which the bit first reads 0 must meet the one at which the channel first reads busy, within the
  // jitter of the crossing.
  localparam int MISS_JITTER_CYCLES = 4;

  task automatic misses_against_busy(input int c, input int s, input bit held_low);
    int b;
    int serial;
    int status;
    longint latency;
    longint t;
    longint target;
    real offset_ns;
    real last_set_ns;
    real first_busy_ns;
    longint early;
    longint late;
    logic [31:0] value;
    b = (s == EXPIRED ? 0 : 2) + c;
    miss_latency(c, s, latency);
    last_set_ns = -1.0e9;
    first_busy_ns = 1.0e9;
    for (int k = 0; k < 60; k++) begin
      offset_ns = real'(k) * clk_step_ns;
      for (int pass = 0; pass < 2; pass++) begin
        miss_write(32'(1) << b, "busy sweep clear");
        if (held_low) ready_mode[c] = READY_OFF;
        miss_slot(ring_cycle + 20, t);
        @(posedge clk);
        #0.1;
        target = clk_edge_at(ring_edge_ns(t) + offset_ns);
        serial = send_event(48'h0000_0000_1000, target - latency);
        if (pass == 0) begin
          ring_try(0, REG_STATUS, 0, t, status, value, early, late);
          if (status != OK) fail($sformatf("busy sweep: STATUS read answered %0d", status));
          else if (value[1 + c]) first_busy_ns = min_real(first_busy_ns, offset_ns);
        end else begin
          miss_access(0, 0, t, OK, status, value, "busy sweep");
          if (value[b]) last_set_ns = max_real(last_set_ns, offset_ns);
        end
        wait_clk(random_range(0, 20));
        ready_mode[c] = READY_ON;
        wait_record(serial);
      end
    end
    $display("busy sweep channel %0d status %0d%s: bit last read 1 with header beat 0 %0.3f ns after the read header, channel first busy at %0.3f ns",
             c, s, held_low ? ", tready low" : "", last_set_ns, first_busy_ns);
    if (last_set_ns < 0.0 || first_busy_ns > 1.0e8) fail("busy sweep did not cross the set");
    else if (first_busy_ns - last_set_ns > real'(MISS_JITTER_CYCLES + 1) * clk_step_ns
             || last_set_ns - first_busy_ns > real'(MISS_JITTER_CYCLES - 1) * clk_step_ns) begin
      fail($sformatf("busy sweep channel %0d: the bit is set %0.3f ns away from the fall of CH%0d_BUSY", c,
                     first_busy_ns - last_set_ns - clk_step_ns, c));
    end
    miss_settle();
  endtask

  // tready held low and stalled, after the set and clear cases of the same run
  task automatic misses_stalls();
    misses_held_low(0, EXPIRED, 2);
    misses_held_low(1, INVALID, 2);
    misses_held_low(1, EXPIRED, 5);
    misses_held_low(0, INVALID, 5);
    misses_against_busy(0, EXPIRED, 0);
    misses_against_busy(1, INVALID, 1);
    misses_random_stalls();
  endtask

  // Ring reset against a write packet

  // A write header placed by hand in ring cycle t, followed by its data flit or by an idle cycle. Both
  // flits stand for what the node upstream sent before its own reset, so a ring reset here keeps them.
  task automatic hand_write(input logic [15:0] address, input logic [31:0] value, input bit whole,
                            input logic [31:0] idle_data, output longint t);
    while (ring_planning) @(posedge ring_clk);
    ring_planning = 1;
    t = max2(ring_cycle + 6, last_own_header + 16);
    while (!ring_slots_free(t)) t++;
    ring_forced[t] = {1'b1, 2'd1, 2'd0, 4'h0, NODE, address};
    ring_forced[t + 1] = whole ? {1'b1, value} : {1'b0, idle_data};
    ring_reserved[t] = 1;
    ring_reserved[t + 1] = 1;
    ring_reserved[t + 6] = 1;
    ring_reserved[t + 7] = 1;
    last_own_header = t;
    ring_planning = 0;
  endtask

  function automatic string packet_kind(bit whole);
    string kind;
    kind = whole ? "whole" : "cut";
    return kind;
  endfunction

  // One write with ring_rst_n falling offset_ns after the edge that samples its header
  task automatic cut_point(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] old,
                           input logic [31:0] value, input bit whole, input real offset_ns, output bit took,
                           output bit answered);
    longint t;
    logic [31:0] idle_data;
    logic [31:0] now;
    int status;
    string what;
    do idle_data = random_nonzero();
    while (idle_data[15:0] == 0 || idle_data[31:16] == 0 || ((idle_data ^ old) & mask) == 0);
    hand_write(address, value, whole, idle_data, t);
    wait (ring_cycle >= t - 3);
    #(3.0 * ring_period_ns + offset_ns);
    set_ring_rst_n(0);
    #0.01;
    loose_seen = 0;
    expect_flit(t + 8, EXPECT_LOOSE, 0, -1, 0);
    expect_flit(t + 9, EXPECT_LOOSE, 0, -1, 1);
    #(ring_period_ns * real'(random_range(4, 6)) + 0.01);
    set_ring_rst_n(1);
    wait_ring(30);

    what = $sformatf("%s write of %04h, ring_rst_n %0.1f ns after its header", packet_kind(whole), address, offset_ns);
    answered = loose_seen;
    status = int'(loose_header[29:28]);
    if (answered) begin
      if (loose_header[31:30] != 2'd3 || loose_header[27:24] != 0 || loose_header[23:16] != NODE
          || loose_header[15:0] != address) begin
        fail($sformatf("%s: response header %08h", what, loose_header));
      end
      if (!whole && status != RETRY) fail($sformatf("%s: answered %0d", what, status));
      if (whole && status != OK && status != RETRY) fail($sformatf("%s: answered %0d", what, status));
      if (whole && loose_data !== value) fail($sformatf("%s: response echoes %08h", what, loose_data));
    end
    reg_read(address, now);
    now &= mask;
    took = now == (value & mask);
    if (!whole || (answered && status == RETRY)) begin
      if (now != (old & mask)) fail($sformatf("%s: register reads %08h, expected %08h", what, now, old & mask));
    end else if (answered && status == OK) begin
      if (!took) fail($sformatf("%s: answered OK, register reads %08h, expected %08h", what, now, value & mask));
    end else if (now != (old & mask) && !took) begin
      fail($sformatf("%s: register reads %08h, expected %08h or %08h", what, now, old & mask, value & mask));
    end
    if (now != (old & mask)) write_reg(address, old);
  endtask

  task automatic cut_sweep(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] old, input bit whole,
                           input real last_ns, input real step_ns);
    int points;
    int took_count;
    int answer_count;
    bit took;
    bit answered;
    logic [31:0] value;
    write_reg(address, old);
    points = int'($floor((last_ns + 25.0) / step_ns + 0.001)) + 1;
    took_count = 0;
    answer_count = 0;
    for (int i = 0; i < points; i++) begin
      value = 32'hC0DE_0000 + 32'(i);
      cut_point(address, mask, old, value, whole, -25.0 + step_ns * real'(i), took, answered);
      took_count += took;
      answer_count += answered;
    end
    $display("%s writes of %04h against ring_rst_n: %0d, took effect %0d, answered %0d", packet_kind(whole), address,
             points, took_count, answer_count);
  endtask

  task automatic test_ring_reset_cut();
    noise_percent = 10;
    power_on();
    first_contact();

    note("Write headers whose data flit a ring reset upstream has cut");
    cut_sweep(reg_offset(0), 32'hFFFF_FFFF, 32'h4CFB_B67B, 0, 5.0, 0.5);
    cut_sweep(reg_offset(1), 32'hFFFF_FFFF, 32'h2D6E_91C4, 0, 5.0, 0.5);
    cut_sweep(REG_TIME_HI, 32'h0000_FFFF, 32'h0000_7A3C, 0, 5.0, 0.5);
    cut_sweep(reg_coef(0, 0, 0), 32'hFFFF_FFFF, 32'h0B5E_3A71, 0, 5.0, 0.5);

    note("Whole write packets just before ring_rst_n");
    cut_sweep(reg_offset(1), 32'hFFFF_FFFF, 32'h2D6E_91C4, 1, 15.0, 1.0);
    cut_sweep(REG_TIME_HI, 32'h0000_FFFF, 32'h0000_7A3C, 1, 15.0, 1.0);
    check_registers("after the cut writes");
  endtask

  // clk stopped while a write crosses, then a ring reset and a second write

  // The first write goes out in ring cycle t and clk stops stop_ns after the edge that samples its header.
  // ring_rst_n falls 3 ns after the answer's data flit, for 5 ring cycles, and the second write goes out in
  // ring cycle 6 after the release. clk runs again 3 ring cycles after the second header.
  task automatic stop_point(input logic [15:0] first_address, input logic [31:0] first_value,
                            input logic [15:0] second_address, input logic [31:0] second_value, input real stop_ns,
                            output int first_status, output int second_status);
    longint t;
    longint early;
    longint late;
    logic [31:0] rdata;
    while (ring_planning) @(posedge ring_clk);
    t = max2(ring_cycle + 6, last_own_header + 16);
    while (!ring_slots_free(t)) t++;
    fork
      ring_try(1, first_address, first_value, t, first_status, rdata, early, late);
      begin
        wait (ring_cycle >= t - 3);
        fork
          begin
            #(3.0 * ring_period_ns + stop_ns);
            clear_of_clocks();
            clk_stop = 1;
          end
          begin
            #(12.0 * ring_period_ns + 3.0);
            set_ring_rst_n(0);
            #(5.0 * ring_period_ns + 0.01);
            set_ring_rst_n(1);
          end
        join
      end
    join
    #0.01;
    t = ring_rise_edge + 5;
    fork
      ring_try(1, second_address, second_value, t, second_status, rdata, early, late);
      begin
        wait (ring_cycle >= t + 3);
        clk_stop = 0;
      end
    join
    wait_clk(50);
  endtask

  // A register that a write may have reached holds its old value or the whole new one, and is then
  // written back
  task automatic expect_either(input logic [15:0] address, input logic [31:0] old, input logic [31:0] value,
                               input bit must_take, input string what, output bit took);
    logic [31:0] now;
    reg_read(address, now);
    took = now === value && value !== old;
    if (must_take && now !== value) fail($sformatf("%s: register %04h reads %08h, expected %08h", what, address, now, value));
    else if (now !== old && now !== value) begin
      fail($sformatf("%s: register %04h reads %08h, expected %08h or %08h", what, address, now, old, value));
    end
    if (now !== old) write_reg(address, old);
  endtask

  int stop_points = 0;
  int stop_first_ok = 0;
  int stop_first_took = 0;
  int stop_second_ok = 0;
  int stop_second_took = 0;

  function automatic string stop_judge(int first_status, int second_status, real stop_ns);
    string what;
    what = $sformatf("clk stopped %0.2f ns after the first write's header", stop_ns);
    if (first_status != OK && first_status != RETRY) fail($sformatf("%s: first write answered %0d", what, first_status));
    if (second_status != OK && second_status != RETRY) fail($sformatf("%s: second write answered %0d", what, second_status));
    stop_points++;
    if (first_status == OK) stop_first_ok++;
    if (second_status == OK) stop_second_ok++;
    return what;
  endfunction

  function automatic void stop_summary(string variant);
    $display("clk stop sweep, %s: %0d points, first write answered OK %0d, took effect %0d, second answered OK %0d, took effect %0d",
             variant, stop_points, stop_first_ok, stop_first_took, stop_second_ok, stop_second_took);
    if (stop_first_ok == 0 || stop_first_ok == stop_points) fail($sformatf("clk stop sweep, %s: the first write's answer never changed", variant));
    stop_points = 0;
    stop_first_ok = 0;
    stop_first_took = 0;
    stop_second_ok = 0;
    stop_second_took = 0;
  endfunction

  task automatic test_clk_stop_ring_reset();
    int points;
    int first_status;
    int second_status;
    int serial;
    bit took;
    bit ignored;
    real step_ns;
    real stop_ns;
    string what;
    logic [31:0] value;
    noise_percent = 10;
    power_on();
    first_contact();

    // Steps under half a clk period place the stop in every clk cycle of the crossing, from the header
    // to 2 ns before the ring reset
    step_ns = 0.4 * clk_period_ns;
    points = int'($floor(97.0 / step_ns)) + 1;

    note("Two settings writes");
    write_reg(reg_offset(0), 32'h1111_0012);
    write_reg(reg_offset(1), 32'h2222_0012);
    for (int i = 0; i < points; i++) begin
      stop_ns = -5.0 + step_ns * real'(i);
      stop_point(reg_offset(0), 32'hA0A0_0012, reg_offset(1), 32'hB0B0_0012, stop_ns, first_status, second_status);
      what = stop_judge(first_status, second_status, stop_ns);
      expect_either(reg_offset(0), 32'h1111_0012, 32'hA0A0_0012, first_status == OK, what, took);
      stop_first_took += took;
      expect_either(reg_offset(1), 32'h2222_0012, 32'hB0B0_0012, second_status == OK, what, took);
      stop_second_took += took;
    end
    stop_summary("OFFSET0 then OFFSET1");

    note("A coefficient write of an idle, disabled channel, then a settings write");
    write_reg(reg_coef(0, 0, 0), 32'h3333_0012);
    write_reg(reg_coef(0, 0, 16'h14), 32'h4444_0012);
    for (int i = 0; i < points; i++) begin
      stop_ns = -5.0 + step_ns * real'(i);
      stop_point(reg_coef(0, 0, 0), 32'hA0A0_0012, reg_offset(1), 32'hB0B0_0012, stop_ns, first_status, second_status);
      what = stop_judge(first_status, second_status, stop_ns);
      expect_either(reg_coef(0, 0, 0), 32'h3333_0012, 32'hA0A0_0012, first_status == OK, what, took);
      stop_first_took += took;
      expect_either(reg_coef(0, 0, 16'h14), 32'h4444_0012, 32'h4444_0012, 0, what, ignored);
      expect_either(reg_offset(1), 32'h2222_0012, 32'hB0B0_0012, second_status == OK, what, took);
      stop_second_took += took;
    end
    stop_summary("coefficient word 1000 then OFFSET1");

    note("A write of 0 to RECORD_MISSES with CH0_EXPIRED set, then a settings write");
    miss_record(0, EXPIRED, serial);
    set_ctrl(0, 0, 0);
    check_reg(REG_MISSES, 32'h1, "CH0_EXPIRED before the clk stops");
    for (int i = 0; i < points; i++) begin
      stop_ns = -5.0 + step_ns * real'(i);
      stop_point(REG_MISSES, 32'h0, reg_offset(1), 32'h2222_0013, stop_ns, first_status, second_status);
      what = stop_judge(first_status, second_status, stop_ns);
      reg_read(REG_MISSES, value);
      if (value !== 32'h1) begin
        fail($sformatf("%s: RECORD_MISSES reads %08h, expected 00000001", what, value));
        if (value[3:1] != 0) write_reg(REG_MISSES, {28'd0, value[3:1], 1'b0});
        if (!value[0]) miss_record(0, EXPIRED, serial);
        set_ctrl(0, 0, 0);
      end
      expect_either(reg_offset(1), 32'h2222_0012, 32'h2222_0013, second_status == OK, what, took);
      stop_second_took += took;
    end
    stop_summary("RECORD_MISSES then OFFSET1");
    check_registers("after the clk stops");
  endtask

  // A second test in the same run (+then=NAME) starts after both resets, so that every test fits the
  // twelve runs that sign-off allows a bench.
  task automatic restart();
    wait_done();
    @(posedge clk);
    #0.1;
    set_rst_n(0);
    set_ring_rst_n(0);
    #(clk_low_ns(40));
    wait_ring(6);
  endtask

  task automatic run_named(input string name);
    case (name)
      "workload": test_workload();
      "registers": test_registers();
      "resets": test_resets();
      "trigger_queue": test_trigger_queue();
      "time_marks": test_time_marks();
      "held_blocks": test_held_blocks();
      "coefficients": test_coefficients();
      "stalls": test_stalls();
      "records": test_records();
      "random": test_random();
      "record_misses": test_record_misses();
      "ring_reset_cut": test_ring_reset_cut();
      "clk_stop_ring_reset": test_clk_stop_ring_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic run_test();
    run_named(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      restart();
      run_named(then_name);
    end
    wait_done();
  endtask

  // Main

  initial begin
    real ring_phase;
    longint unsigned seed_value;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed_value)) seed = seed_value;
    if ($value$plusargs("period_ns=%f", clk_period_ns)) ;
    keep_going = $test$plusargs("keep_going");
    verbose = $test$plusargs("verbose");
    random_seed(seed * 1000 + longint'(test_name.len()) * 17 + longint'(test_name.getc(0)));
    $readmemh("tests/cases/coefficients_lowpass.hex", coefficient_lowpass);
    $readmemh("tests/cases/coefficients_stress.hex", coefficient_stress);
    model = new;
    scan_in = 16'(random64());
    if (!examples_hold()) fail("the reference model misses the examples of the specification");
    ring_phase = real'(random_range(10, 990)) / 100.0;
    ring_phase_ns = ring_phase;
    $display("test %s, seed %0d, clk %0.4f ns, ring_clk phase %0.2f ns", test_name, seed, clk_period_ns, ring_phase);
    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk_tick_ns = $realtime;
        if (clk || !clk_stop) clk = ~clk;
      end
      begin
        #(ring_phase);
        ring_tick_ns = $realtime;
        forever begin
          #(ring_period_ns / 2.0);
          ring_tick_ns = $realtime;
          ring_clk = ~ring_clk;
        end
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, watchdog_ns));
        end_run();
      end
    join_none
    run_test();
    end_run();
  end

endmodule
