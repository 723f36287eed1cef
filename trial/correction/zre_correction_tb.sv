`timescale 1ns/1ps
// Directed test of the correction unit alone
module zre_correction_tb;

  localparam real HALF = 0.4069;
  localparam logic [63:0] RESET_TERMS = 64'h0000_0000_4000_0000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic [63:0] terms = RESET_TERMS;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic        in_last = 1'b0;
  logic        in_ready;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_last;
  logic        out_ready = 1'b1;

  always #(HALF) clk = ~clk;

  zre_correction dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .terms     (terms),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_last   (in_last),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_last  (out_last),
    .out_ready (out_ready)
  );

  // Reference, in plain integers
  function automatic longint clamp(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic logic [31:0] reference(input logic [63:0] t, input logic [31:0] sample);
    longint a;
    longint b;
    longint i;
    longint q;
    longint gained;
    longint corrected_i;
    longint corrected_q;
    a = longint'($signed(t[15:0]));
    b = longint'($signed(t[31:16]));
    i = longint'($signed(sample[15:0]));
    q = longint'($signed(sample[31:16]));
    gained = clamp((a * i + b * q + 8192) >>> 14);
    corrected_i = clamp(i - longint'($signed(t[47:32])));
    corrected_q = clamp(gained - longint'($signed(t[63:48])));
    return {corrected_q[15:0], corrected_i[15:0]};
  endfunction

  // Scoreboard
  // Inputs are driven on falling edges and both sides are booked just before the rising edge,
  // so the bench does not race the unit in any simulator.
  logic [32:0] expected[$];
  int          sent;
  int          received;
  int          errors;
  int          stalled;
  int          ready_percent = 100;
  logic        stall_runs = 1'b0;
  int          cycle;
  int          valid_percent = 100;
  logic        held;
  logic [32:0] held_beat;

  always begin
    @(negedge clk);
    cycle++;
    out_ready = $urandom_range(99) < ready_percent && !(stall_runs && cycle % 300 < 40);
    #(HALF - 0.05);
    if (!rst && held && !(out_valid && {out_last, out_data} == held_beat)) begin
      $error("stalled beat changed: %h, was %h", {out_valid, out_last, out_data}, held_beat);
      errors++;
    end
    held      = !rst && out_valid && !out_ready;
    stalled  += int'(held);
    held_beat = {out_last, out_data};
    if (!rst && in_valid && in_ready) begin
      expected.push_back({in_last, reference(terms, in_data)});
      sent++;
    end
    if (!rst && out_valid && out_ready) begin
      if (expected.size() == 0) begin
        $error("beat %h with nothing sent", out_data);
        errors++;
      end else if ({out_last, out_data} != expected[0]) begin
        $error("beat %0d: %h, expected %h", received, {out_last, out_data}, expected[0]);
        errors++;
        void'(expected.pop_front());
      end else begin
        void'(expected.pop_front());
      end
      received++;
    end
  end

  // Stimulus
  task automatic send(input logic [31:0] sample, input logic last);
    @(negedge clk);
    while ($urandom_range(99) >= valid_percent) begin
      in_valid = 1'b0;
      @(negedge clk);
    end
    in_valid = 1'b1;
    in_data  = sample;
    in_last  = last;
    #(HALF - 0.01);
    while (!in_ready) begin
      @(negedge clk);
      #(HALF - 0.01);
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic drain();
    while (expected.size() != 0) @(negedge clk);
    repeat (2) @(negedge clk);
  endtask

  task automatic set_terms(input logic [15:0] a, input logic [15:0] b, input logic [15:0] offset_i,
                           input logic [15:0] offset_q);
    drain();
    terms = {offset_q, offset_i, b, a};
    repeat (2) @(negedge clk);
  endtask

  // One sample with a hand-computed result, checked here as well as by the scoreboard
  task automatic directed(input logic [31:0] sample, input logic [31:0] result);
    if (reference(terms, sample) != result) begin
      $error("sample %h: reference gives %h, hand value %h", sample, reference(terms, sample), result);
      errors++;
    end
    send(sample, 1'b0);
    drain();
  endtask

  function automatic logic [31:0] random_sample();
    case ($urandom_range(7))
      0:       return {16'h8000, 16'h7fff};
      1:       return {16'h7fff, 16'h8000};
      2:       return {$urandom_range(1) ? 16'h7fff : 16'h8000, 16'($urandom)};
      default: return $urandom;
    endcase
  endfunction

  initial begin
    repeat (6) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // Reset terms pass samples unchanged
    for (int n = 0; n < 200; n++) begin
      logic [31:0] sample;
      sample = random_sample();
      if (reference(terms, sample) != sample) begin
        $error("reset terms change %h", sample);
        errors++;
      end
      send(sample, n % 17 == 16);
    end
    drain();

    // Hand-computed samples
    // a = 0.5, b = 1, offsets 10 and -20: I 1000, Q -2000 give I 990, Q 500 - 2000 + 20
    set_terms(16'h2000, 16'h4000, 16'd10, -16'sd20);
    directed({-16'sd2000, 16'sd1000}, {-16'sd1480, 16'sd990});

    // a = 2^-14, b = 0: Q is I / 16384, rounded half up
    set_terms(16'h0001, 16'h0000, 16'd0, 16'd0);
    directed({16'd0, 16'sd8192}, {16'sd1, 16'sd8192});
    directed({16'd0, 16'sd8191}, {16'sd0, 16'sd8191});
    directed({16'd0, -16'sd8192}, {16'sd0, -16'sd8192});
    directed({16'd0, -16'sd8193}, {-16'sd1, -16'sd8193});

    // Saturation of the gain and of each offset
    set_terms(16'h7fff, 16'h7fff, -16'sd1, -16'sd100);
    directed({16'sh7fff, 16'sh7fff}, {16'h7fff, 16'h7fff});
    set_terms(16'h8000, 16'h7fff, 16'd1, 16'd1);
    directed({16'sh8000, 16'sh7fff}, {16'h8000, 16'h7ffe});
    directed({16'sh0000, 16'sh8000}, {16'h7ffe, 16'h8000});

    // Stalls, with random gaps on both sides and runs of ready held low for 40 cycles
    set_terms(16'h0123, 16'h3f00, 16'h0040, 16'hffc0);
    valid_percent = 60;
    stall_runs    = 1'b1;
    for (int n = 0; n < 3000; n++) begin
      ready_percent = (n / 500) % 2 ? 50 : 90;
      send(random_sample(), $urandom_range(9) == 0);
    end
    stall_runs    = 1'b0;
    ready_percent = 100;
    drain();

    if (sent != received) begin
      $error("%0d samples sent, %0d received", sent, received);
      errors++;
    end
    if (errors == 0) begin
      $display("correction test: passed, %0d samples, %0d stalled cycles", received, stalled);
    end else begin
      $display("correction test: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("timeout with %0d samples sent, %0d received", sent, received);
    $finish;
  end

endmodule
