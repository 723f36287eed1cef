`timescale 1ns/1ps

// Reference model of the replay records and of the status that each record may carry
package zre_ref_model;

  localparam int TAPS = 16;
  localparam int PHASES = 64;
  localparam int COEF_WORDS = 512;
  localparam longint BLOCK_SAMPLES = 512;
  localparam longint MAX_SPAN = 2048;

  localparam int NORMAL = 0;
  localparam int EXPIRED = 1;
  localparam int INVALID = 2;

  // A complete word is written, and a waiting record checked, this many cycles after its last sample.
  localparam longint COMMIT_CYCLES = 16;

  // Beats that a stalled channel may have read ahead of its port, so blocks behind them may be free.
  localparam longint FIFO_ALLOWANCE = 256;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // Failures

  int fail_count = 0;

  function automatic void fail(string message);
    fail_count = fail_count + 1;
    $display("ERROR %s", message);
  endfunction

  // Random numbers, the same stream in every simulator

  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void random_seed(longint unsigned seed);
    random_state = (seed + 1) * 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic longint random_range(longint low, longint high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + longint'(random64() % span);
  endfunction

  function automatic bit random_chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Arithmetic

  function automatic longint max2(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic longint min2(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic longint tag_of(longint sample_time);
    return sample_time >>> 9;
  endfunction

  // Position of output i in units of 1/65536 sample
  function automatic logic signed [79:0] position(logic [47:0] timestamp, logic signed [31:0] offset,
                                                  logic [17:0] step, longint index);
    logic signed [79:0] base;
    logic signed [79:0] shift;
    logic signed [79:0] advance;
    base = $signed({16'd0, timestamp, 16'd0});
    shift = $signed({{48{offset[31]}}, offset});
    advance = $signed({32'd0, index[47:0]}) * $signed({62'd0, step});
    return base + shift + advance;
  endfunction

  function automatic longint sample_index(logic signed [79:0] p);
    logic signed [79:0] n;
    n = p >>> 16;
    return longint'(n[63:0]);
  endfunction

  function automatic longint span_of(logic [47:0] timestamp, logic signed [31:0] offset,
                                     logic [17:0] step, int length);
    return sample_index(position(timestamp, offset, step, length - 1))
           - sample_index(position(timestamp, offset, step, 0)) + 1;
  endfunction

  function automatic longint tap_coefficient(logic [15:0] c, logic [15:0] d, int a);
    longint product;
    product = longint'(a) * longint'($signed(d));
    return longint'($signed(c)) + (product >>> 10);
  endfunction

  function automatic logic [15:0] round_saturate(longint acc);
    longint y;
    y = (acc + 16384) >>> 15;
    if (y > 32767) y = 32767;
    if (y < -32768) y = -32768;
    return 16'(y);
  endfunction

  // Header beats of a record
  function automatic logic [31:0] header_word(int beat, logic [63:0] event_data, int status, int channel,
                                              int count);
    case (beat)
      0: return event_data[31:0];
      1: return {event_data[63:56], event_data[55:48], event_data[47:32]};
      default: return {2'(status), 1'(channel), 17'd0, 12'(count)};
    endcase
  endfunction

  // One time base: the samples captured from a time mark to the next mark, disable or reset

  class zre_epoch;
    int id;
    longint time_load;
    longint start_cycle;
    longint end_early = NEVER;
    longint end_late = NEVER;
    logic [31:0] sample[$];
    longint arrival[$];

    function new(int id, longint time_load, longint start_cycle);
      this.id = id;
      this.time_load = time_load;
      this.start_cycle = start_cycle;
    endfunction

    function bit has(longint t);
      return t >= time_load && t - time_load < sample.size();
    endfunction

    function logic [31:0] at(longint t);
      return sample[t - time_load];
    endfunction

    function longint arrival_of(longint t);
      if (!has(t)) return NEVER;
      return arrival[t - time_load];
    endfunction

    function longint next_time();
      return time_load + sample.size();
    endfunction

    // Latest sample time that had arrived by the given cycle
    function longint latest_at(longint cycle);
      int low;
      int high;
      int middle;
      if (sample.size() == 0 || arrival[0] > cycle) return time_load - 1;
      low = 0;
      high = sample.size() - 1;
      while (low < high) begin
        middle = (low + high + 1) / 2;
        if (arrival[middle] <= cycle) low = middle;
        else high = middle - 1;
      end
      return time_load + low;
    endfunction
  endclass

  typedef class zre_record;

  class zre_event;
    int index;
    int serial;
    zre_record record;
    logic [63:0] data;
    longint accept_cycle;
    zre_epoch epoch;
    bit epoch_uncertain;
    bit matched;
    bit lost;
    bit check_latency;

    function logic [47:0] timestamp();
      return data[47:0];
    endfunction
  endclass

  class zre_record;
    zre_event source_event;
    int channel;
    logic signed [31:0] offset;
    logic [17:0] step;
    int length;
    longint header_cycle;
    longint take_min;
    longint s0;
    longint s1;
    longint span;
    bit [2:0] allowed;
    int status = -1;
    longint end_cycle = NEVER;
    longint data_beats;
    bit lost;
    logic [31:0] expected[$];
    longint first_data_cycle = -1;
    longint last_data_cycle = -1;
    bit held_ready = 1;
    string reason;
  endclass

  typedef struct {
    longint early;
    longint late;
    logic [2:0] value;
    bit refused;
  } ctrl_write_t;

  class zre_model;
    zre_epoch epochs[$];
    zre_epoch open_epoch;
    bit capture_enabled;
    logic [47:0] time_load;

    logic [31:0] coef[2][2][COEF_WORDS];
    bit coef_known[2][2][COEF_WORDS];

    logic signed [31:0] offset[2];
    logic [17:0] step[2];
    int length[2];
    longint settings_answered[2];
    bit settings_in_flight[2];

    ctrl_write_t ctrl_log[$];
    zre_event events[$];
    zre_record records[$];
    int last_index[2];
    int next_epoch_id;

    function new();
      next_epoch_id = 0;
      clk_reset(0);
    endfunction

    // rst_n: registers to reset values, time invalid, every open record and queued event lost
    function void clk_reset(longint cycle);
      if (open_epoch != null) end_epoch(cycle, cycle);
      open_epoch = null;
      capture_enabled = 0;
      time_load = 0;
      for (int c = 0; c < 2; c++) begin
        offset[c] = 0;
        step[c] = 18'h10000;
        length[c] = 1;
        settings_answered[c] = cycle;
        settings_in_flight[c] = 0;
        last_index[c] = -1;
      end
      ctrl_log.delete();
      ctrl_log.push_back('{cycle, cycle, 3'b000, 1'b0});
      foreach (events[i]) if (!events[i].matched) events[i].lost = 1;
      foreach (records[i]) begin
        if (records[i].end_cycle == NEVER) begin
          records[i].lost = 1;
          records[i].end_cycle = cycle;
        end
      end
    endfunction

    function void end_epoch(longint early, longint late);
      open_epoch.end_early = early;
      open_epoch.end_late = late;
      open_epoch = null;
    endfunction

    // Capture

    function void capture_beat(longint cycle, bit mark, logic [31:0] value);
      if (!capture_enabled) return;
      if (mark) begin
        if (open_epoch != null) end_epoch(cycle, cycle);
        open_epoch = new(next_epoch_id, longint'(time_load), cycle);
        next_epoch_id++;
        epochs.push_back(open_epoch);
      end
      if (open_epoch == null) return;
      open_epoch.sample.push_back(value);
      open_epoch.arrival.push_back(cycle);
    endfunction

    function longint sample_time_now();
      if (open_epoch == null) return -1;
      return open_epoch.next_time();
    endfunction

    // Register writes, applied when their answer arrives; early and late bound the cycle of the effect

    // A CTRL write from the cycle its request leaves; the answer fixes its window or withdraws it
    function int ctrl_started(logic [2:0] value, longint early);
      if (capture_enabled && !value[0] && open_epoch != null) open_epoch.end_early = early;
      ctrl_log.push_back('{early, NEVER, value, 1'b0});
      return ctrl_log.size() - 1;
    endfunction

    function void ctrl_finished(int index, bit accepted, longint late);
      logic [2:0] value;
      value = ctrl_log[index].value;
      if (!accepted) begin
        ctrl_log[index].refused = 1;
        if (open_epoch != null) open_epoch.end_early = NEVER;
        return;
      end
      ctrl_log[index].late = late;
      if (capture_enabled && !value[0] && open_epoch != null) end_epoch(open_epoch.end_early, late);
      capture_enabled = value[0];
    endfunction

    // Earliest cycle at or after the given one at which channel c may have been enabled
    function longint enable_from(int c, longint cycle);
      bit enabled;
      enabled = 0;
      foreach (ctrl_log[i]) begin
        if (ctrl_log[i].refused) continue;
        if (ctrl_log[i].late <= cycle) enabled = ctrl_log[i].value[1 + c];
        else if (ctrl_log[i].early <= cycle) enabled = enabled | ctrl_log[i].value[1 + c];
      end
      if (enabled) return cycle;
      foreach (ctrl_log[i]) begin
        if (ctrl_log[i].refused) continue;
        if (ctrl_log[i].late > cycle && ctrl_log[i].value[1 + c]) return max2(cycle, ctrl_log[i].early);
      end
      return NEVER;
    endfunction

    // CTRL as the last accepted write left it
    function logic [2:0] ctrl_value();
      for (int i = ctrl_log.size() - 1; i >= 0; i--) if (!ctrl_log[i].refused && ctrl_log[i].late != NEVER) return ctrl_log[i].value;
      return 3'b000;
    endfunction

    function void settings_written(int c, int field, logic [31:0] value, longint answered);
      case (field)
        0: offset[c] = $signed(value);
        1: step[c] = value[17:0];
        default: length[c] = int'(value[11:0]);
      endcase
      settings_answered[c] = answered;
    endfunction

    function void coef_written(int c, int memory, int index, logic [31:0] value);
      coef[c][memory][index] = value;
      coef_known[c][memory][index] = 1;
    endfunction

    // Events

    function zre_event accept_event(longint cycle, logic [63:0] data, bit epoch_uncertain);
      zre_event e;
      e = new;
      e.index = events.size();
      e.data = data;
      e.accept_cycle = cycle;
      e.epoch = open_epoch;
      e.epoch_uncertain = epoch_uncertain;
      events.push_back(e);
      return e;
    endfunction

    function int open_events();
      int count;
      count = 0;
      foreach (events[i]) if (!events[i].matched && !events[i].lost) count++;
      return count;
    endfunction

    // Records

    function zre_record open_record(int channel, logic [31:0] beat0, logic [31:0] beat1, longint header_cycle);
      zre_event e;
      zre_record r;
      foreach (events[i]) begin
        if (e == null && !events[i].matched && !events[i].lost && events[i].data[31:0] == beat0
            && events[i].data[63:32] == beat1) e = events[i];
      end
      if (e == null) begin
        fail($sformatf("channel %0d sent a record (%08h %08h) for no accepted event", channel, beat0, beat1));
        return null;
      end
      e.matched = 1;
      r = new;
      e.record = r;
      r.source_event = e;
      r.channel = channel;
      r.header_cycle = header_cycle;
      if (settings_in_flight[channel] || settings_answered[channel] > e.accept_cycle) begin
        fail($sformatf("bench: settings of channel %0d changed while event %0d was open", channel, e.index));
      end
      r.offset = offset[channel];
      r.step = step[channel];
      r.length = length[channel];
      if (e.index <= last_index[channel]) begin
        fail($sformatf("channel %0d sent event %0d after event %0d", channel, e.index, last_index[channel]));
      end
      last_index[channel] = e.index;
      classify(r);
      records.push_back(r);
      return r;
    endfunction

    function zre_record previous_record(int channel, zre_record r);
      zre_record found;
      foreach (records[i]) if (records[i] != r && records[i].channel == channel && !records[i].lost) found = records[i];
      return found;
    endfunction

    // Tags that a record, or an event not yet taken, may hold
    function void range_tags(zre_record r, zre_event e, ref longint low[$], ref longint high[$]);
      if (r != null) begin
        if (r.source_event.epoch != null && r.span <= MAX_SPAN) begin
          low.push_back(tag_of(r.s0));
          high.push_back(tag_of(r.s1));
        end
        return;
      end
      for (int c = 0; c < 2; c++) begin
        longint n0;
        longint nl;
        n0 = sample_index(position(e.timestamp(), offset[c], step[c], 0));
        nl = sample_index(position(e.timestamp(), offset[c], step[c], length[c] - 1));
        if (nl - n0 + 1 <= MAX_SPAN) begin
          low.push_back(tag_of(n0 - 7));
          high.push_back(tag_of(nl + 8));
        end
      end
    endfunction

    // Blocks older than tag t (or of another time base) that others may hold between two cycles
    function int older_holds(zre_record r, zre_epoch epoch, longint t, longint from_cycle, longint to_cycle);
      bit seen[longint];
      foreach (records[i]) begin
        zre_record other;
        longint low[$];
        longint high[$];
        other = records[i];
        if (other == r || other.source_event.epoch == null || other.status == INVALID) continue;
        if (other.take_min > to_cycle || other.end_cycle < from_cycle) continue;
        range_tags(other, null, low, high);
        foreach (low[k]) begin
          for (longint tag = low[k]; tag <= high[k]; tag++) begin
            if (other.source_event.epoch != epoch || tag < t) seen[(longint'(other.source_event.epoch.id) << 40) + tag] = 1;
          end
        end
      end
      foreach (events[i]) begin
        zre_event e;
        longint low[$];
        longint high[$];
        e = events[i];
        if (e.matched || e.lost || e == r.source_event || e.epoch == null) continue;
        if (e.accept_cycle > to_cycle) continue;
        range_tags(null, e, low, high);
        foreach (low[k]) begin
          for (longint tag = low[k]; tag <= high[k]; tag++) begin
            if (e.epoch != epoch || tag < t) seen[(longint'(e.epoch.id) << 40) + tag] = 1;
          end
        end
      end
      return seen.num();
    endfunction

    // Some other record or open event of this time base covers tag t between two cycles
    function bit possibly_held(zre_record r, zre_epoch epoch, longint t, longint from_cycle, longint to_cycle);
      foreach (records[i]) begin
        zre_record other;
        longint low[$];
        longint high[$];
        other = records[i];
        if (other == r || other.source_event.epoch != epoch || other.status == INVALID) continue;
        if (other.take_min > to_cycle || other.end_cycle < from_cycle) continue;
        range_tags(other, null, low, high);
        foreach (low[k]) if (t >= low[k] && t <= high[k]) return 1;
      end
      foreach (events[i]) begin
        zre_event e;
        longint low[$];
        longint high[$];
        e = events[i];
        if (e.matched || e.lost || e == r.source_event || e.epoch != epoch) continue;
        if (e.accept_cycle > to_cycle) continue;
        range_tags(null, e, low, high);
        foreach (low[k]) if (t >= low[k] && t <= high[k]) return 1;
      end
      return 0;
    endfunction

    // A normal record that started before the cycle still holds tag t at that cycle
    function bit surely_held(zre_record r, zre_epoch epoch, longint t, longint cycle);
      foreach (records[i]) begin
        zre_record other;
        longint consumed;
        other = records[i];
        if (other == r || other.source_event.epoch != epoch || other.status != NORMAL) continue;
        if (other.header_cycle >= cycle || other.end_cycle <= cycle) continue;
        consumed = other.s0 + ((other.data_beats + FIFO_ALLOWANCE) * longint'(other.step)) / 65536 + TAPS;
        if (t > tag_of(consumed) && t <= tag_of(other.s1)) return 1;
      end
      return 0;
    endfunction

    // Status decision: sure outcomes where the stimulus leaves no doubt, both normal and expired near the edge
    function void classify(zre_record r);
      zre_event e;
      zre_epoch epoch;
      zre_record previous;
      logic [47:0] timestamp;
      bit expired_sure;
      bit normal_sure;
      bit stale_possible;
      longint n0;
      longint nl;
      longint end_early;
      longint end_late;
      longint last_arrival;
      longint present_at;

      e = r.source_event;
      epoch = e.epoch;
      timestamp = e.timestamp();
      n0 = sample_index(position(timestamp, r.offset, r.step, 0));
      nl = sample_index(position(timestamp, r.offset, r.step, r.length - 1));
      r.s0 = n0 - 7;
      r.s1 = nl + 8;
      r.span = nl - n0 + 1;

      r.take_min = max2(e.accept_cycle, enable_from(r.channel, e.accept_cycle));
      previous = previous_record(r.channel, r);
      if (previous != null) begin
        longint free_min;
        free_min = previous.take_min;
        if (previous.status == NORMAL && previous.source_event.epoch != null) begin
          free_min = max2(free_min, previous.source_event.epoch.arrival_of(previous.s1 | 3));
        end
        r.take_min = max2(r.take_min, free_min);
      end
      if (r.header_cycle < r.take_min) begin
        fail($sformatf("channel %0d sent event %0d at cycle %0d, before it could take it (cycle %0d)",
                       r.channel, e.index, r.header_cycle, r.take_min));
      end

      expired_sure = 0;
      normal_sure = !e.epoch_uncertain;
      stale_possible = e.epoch_uncertain;
      r.reason = "";

      if (epoch == null) begin
        expired_sure = !e.epoch_uncertain;
        normal_sure = 0;
        r.reason = "time invalid";
      end else begin
        end_early = epoch.end_early;
        end_late = epoch.end_late;
        if (end_early != NEVER) begin
          last_arrival = epoch.arrival_of(r.s1 | 3);
          if (r.take_min >= end_late) begin
            expired_sure = 1;
            r.reason = "stale";
          end else if (last_arrival >= end_early) begin
            expired_sure = 1;
            r.reason = "waiting at time mark";
          end else if (r.header_cycle >= end_early || last_arrival + COMMIT_CYCLES >= end_early) begin
            normal_sure = 0;
            stale_possible = 1;
          end
        end
        if (r.s0 < epoch.time_load) begin
          expired_sure = 1;
          r.reason = "before the time base";
        end
      end

      if (r.span > MAX_SPAN) begin
        r.allowed = 3'b100;
        if (epoch == null || stale_possible || expired_sure) r.allowed = 3'b110;
        return;
      end

      if (epoch != null && !expired_sure && epoch.arrival_of(r.s1 | 3) > r.header_cycle && epoch.end_early > r.header_cycle) begin
        fail($sformatf("channel %0d sent the header of event %0d before its last sample %0d had arrived",
                       r.channel, e.serial, r.s1));
      end

      if (epoch != null && !expired_sure) begin
        present_at = min2(r.header_cycle, epoch.end_early);
        for (longint t = tag_of(r.s0); t <= tag_of(r.s1); t++) begin
          longint written;
          longint newest;
          longint newest_at_take;
          longint holds;
          written = epoch.arrival_of(max2(t * BLOCK_SAMPLES, epoch.time_load));
          if (written > present_at) continue;
          newest = tag_of(epoch.latest_at(present_at));
          holds = older_holds(r, epoch, t, written, present_at);
          if (!(t >= newest - 13 + holds || surely_held(r, epoch, t, present_at))) normal_sure = 0;
          newest_at_take = tag_of(epoch.latest_at(min2(r.take_min, epoch.end_early)));
          if (newest_at_take >= t + 16 && !possibly_held(r, epoch, t, written, r.take_min)) begin
            expired_sure = 1;
            r.reason = $sformatf("tag %0d overwritten", t);
          end
        end
      end

      if (expired_sure) r.allowed = 3'b010;
      else if (normal_sure) r.allowed = 3'b001;
      else r.allowed = 3'b011;
    endfunction

    // Data of a normal record
    function void compute_data(zre_record r);
      zre_epoch epoch;
      logic [47:0] timestamp;
      epoch = r.source_event.epoch;
      timestamp = r.source_event.timestamp();
      r.expected.delete();
      for (int i = 0; i < r.length; i++) begin
        logic signed [79:0] p;
        longint n;
        int fraction;
        int phase;
        int weight;
        longint acc_i;
        longint acc_q;
        p = position(timestamp, r.offset, r.step, i);
        n = sample_index(p);
        fraction = int'(p[15:0]);
        phase = fraction >> 10;
        weight = fraction & 1023;
        acc_i = 0;
        acc_q = 0;
        for (int k = 0; k < TAPS; k++) begin
          int index;
          logic [15:0] c;
          logic [15:0] d;
          longint ck;
          logic [31:0] x;
          index = phase * 8 + k / 2;
          if (!coef_known[r.channel][0][index] || !coef_known[r.channel][1][index]) begin
            fail($sformatf("bench: channel %0d phase %0d used before its coefficients were loaded", r.channel, phase));
            return;
          end
          c = (k % 2) ? coef[r.channel][0][index][31:16] : coef[r.channel][0][index][15:0];
          d = (k % 2) ? coef[r.channel][1][index][31:16] : coef[r.channel][1][index][15:0];
          ck = tap_coefficient(c, d, weight);
          if (epoch == null || !epoch.has(n - 7 + k)) begin
            fail($sformatf("channel %0d sent event %0d as normal, but sample %0d was never captured",
                           r.channel, r.source_event.index, n - 7 + k));
            return;
          end
          x = epoch.at(n - 7 + k);
          acc_i += ck * longint'($signed(x[15:0]));
          acc_q += ck * longint'($signed(x[31:16]));
        end
        r.expected.push_back({round_saturate(acc_q), round_saturate(acc_i)});
      end
    endfunction
  endclass

  // The two examples of the specification, computed by the model itself
  function automatic bit examples_hold();
    longint c;
    logic [15:0] y;
    bit ok;
    ok = 1;
    c = tap_coefficient(16'h4000, 16'h0000, 517);
    y = round_saturate(c * 1000);
    if (y != 16'd500) ok = 0;
    c = tap_coefficient(16'h7FFF, 16'h0000, 0);
    y = round_saturate(c * 32767);
    if (y != 16'd32766) ok = 0;
    c = tap_coefficient(16'h8000, 16'h8000, 1023);
    if (c != -65504) ok = 0;
    c = tap_coefficient(16'h7FFF, 16'h7FFF, 1023);
    if (c != 65502) ok = 0;
    if (round_saturate(-64'sd16385) != 16'hFFFF || round_saturate(-64'sd16384) != 16'h0000) ok = 0;
    if (round_saturate(64'sd16384) != 16'h0001 || round_saturate(64'sd16383) != 16'h0000) ok = 0;
    return ok;
  endfunction

endpackage
