// History: eight word-interleaved banks and the read return to the two readers
//
// Every bank sees the write bus and both read requests, and grants from a register. A
// granted read reaches its reader through three register stages: the pair capture beside
// each facing pair of banks, the merge at the east end of the band and the output register,
// so read data is valid exactly READ_LATENCY cycles after the transfer. At most one bank
// returns a word to a reader in any cycle, so each merge is an AND-OR.
module zre_history
  import zre_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      wr_valid,
  input  logic [WORD_ADDR_BITS-1:0] wr_addr,
  input  logic [WORD_BITS-1:0]      wr_data,

  input  logic                      rd_req_0,
  input  logic [WORD_ADDR_BITS-1:0] rd_addr_0,
  output logic                      rd_grant_0,
  output logic                      rd_valid_0,
  output logic [WORD_BITS-1:0]      rd_data_0,

  input  logic                      rd_req_1,
  input  logic [WORD_ADDR_BITS-1:0] rd_addr_1,
  output logic                      rd_grant_1,
  output logic                      rd_valid_1,
  output logic [WORD_BITS-1:0]      rd_data_1
);

  localparam int PAIRS   = BANKS / 2;
  localparam int READERS = 2;

  // The return below has a fixed number of stages
  if (READ_LATENCY != 4) begin : g_latency_check
    $error("zre_history: the read return is built for READ_LATENCY = 4");
  end

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // banks
  logic [BANKS-1:0][READERS-1:0]   bank_grant;
  logic [BANKS-1:0][READERS-1:0]   bank_owner;
  logic [BANKS-1:0][WORD_BITS-1:0] bank_data;

  zre_bank #(.BANK(0)) u_bank0 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .rd_req_0   (rd_req_0),
    .rd_addr_0  (rd_addr_0),
    .rd_req_1   (rd_req_1),
    .rd_addr_1  (rd_addr_1),
    .grant      (bank_grant[0]),
    .read_owner (bank_owner[0]),
    .read_data  (bank_data[0])
  );

  zre_bank #(.BANK(1)) u_bank1 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .rd_req_0   (rd_req_0),
    .rd_addr_0  (rd_addr_0),
    .rd_req_1   (rd_req_1),
    .rd_addr_1  (rd_addr_1),
    .grant      (bank_grant[1]),
    .read_owner (bank_owner[1]),
    .read_data  (bank_data[1])
  );

  zre_bank #(.BANK(2)) u_bank2 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .rd_req_0   (rd_req_0),
    .rd_addr_0  (rd_addr_0),
    .rd_req_1   (rd_req_1),
    .rd_addr_1  (rd_addr_1),
    .grant      (bank_grant[2]),
    .read_owner (bank_owner[2]),
    .read_data  (bank_data[2])
  );

  zre_bank #(.BANK(3)) u_bank3 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .rd_req_0   (rd_req_0),
    .rd_addr_0  (rd_addr_0),
    .rd_req_1   (rd_req_1),
    .rd_addr_1  (rd_addr_1),
    .grant      (bank_grant[3]),
    .read_owner (bank_owner[3]),
    .read_data  (bank_data[3])
  );

  zre_bank #(.BANK(4)) u_bank4 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .rd_req_0   (rd_req_0),
    .rd_addr_0  (rd_addr_0),
    .rd_req_1   (rd_req_1),
    .rd_addr_1  (rd_addr_1),
    .grant      (bank_grant[4]),
    .read_owner (bank_owner[4]),
    .read_data  (bank_data[4])
  );

  zre_bank #(.BANK(5)) u_bank5 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .rd_req_0   (rd_req_0),
    .rd_addr_0  (rd_addr_0),
    .rd_req_1   (rd_req_1),
    .rd_addr_1  (rd_addr_1),
    .grant      (bank_grant[5]),
    .read_owner (bank_owner[5]),
    .read_data  (bank_data[5])
  );

  zre_bank #(.BANK(6)) u_bank6 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .rd_req_0   (rd_req_0),
    .rd_addr_0  (rd_addr_0),
    .rd_req_1   (rd_req_1),
    .rd_addr_1  (rd_addr_1),
    .grant      (bank_grant[6]),
    .read_owner (bank_owner[6]),
    .read_data  (bank_data[6])
  );

  zre_bank #(.BANK(7)) u_bank7 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .rd_req_0   (rd_req_0),
    .rd_addr_0  (rd_addr_0),
    .rd_req_1   (rd_req_1),
    .rd_addr_1  (rd_addr_1),
    .grant      (bank_grant[7]),
    .read_owner (bank_owner[7]),
    .read_data  (bank_data[7])
  );

  // grants
  logic [READERS-1:0] grant_any;

  always_comb begin
    grant_any = '0;
    for (int b = 0; b < BANKS; b++) begin
      grant_any |= bank_grant[b];
    end
  end

  // A reader's grant is the OR of one register per bank, and only the bank that its request
  // addresses can set one. Registering the OR again would put the transfer a cycle after
  // the bank has already started the access.
  assign rd_grant_0 = grant_any[0];
  assign rd_grant_1 = grant_any[1];

  // pair capture
  logic [PAIRS-1:0][READERS-1:0]                pair_valid;
  logic [PAIRS-1:0][READERS-1:0][WORD_BITS-1:0] pair_data;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pair_valid <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_valid[p] <= bank_owner[2*p] | bank_owner[2*p+1];
      end
    end
  end

  // The pair data registers are clocked only to take a word or to clear the last one, so
  // each holds zero whenever its valid bit is clear, as the merge below needs.
  logic pair_clk;

  zre_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (rst_q | (|bank_owner) | (|pair_valid)),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      for (int k = 0; k < READERS; k++) begin
        pair_data[p][k] <= ({WORD_BITS{bank_owner[2*p][k]}} & bank_data[2*p])
                         | ({WORD_BITS{bank_owner[2*p+1][k]}} & bank_data[2*p+1]);
      end
    end
  end

  // merge along the band
  logic [READERS-1:0]                merge_valid;
  logic [READERS-1:0][WORD_BITS-1:0] merge_data;
  logic [READERS-1:0]                merge_valid_next;
  logic [READERS-1:0][WORD_BITS-1:0] merge_data_next;

  always_comb begin
    merge_valid_next = '0;
    merge_data_next  = '0;
    for (int p = 0; p < PAIRS; p++) begin
      merge_valid_next |= pair_valid[p];
      merge_data_next  |= pair_data[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      merge_valid <= '0;
    end else begin
      merge_valid <= merge_valid_next;
    end
  end

  // The merge and output data are clocked the same way, so they too are zero while their
  // valid bits are clear.
  logic return_clk;

  zre_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (rst_q | (|merge_valid_next) | (|merge_valid) | rd_valid_0 | rd_valid_1),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    merge_data <= merge_data_next;
  end

  // output registers
  always_ff @(posedge clk) begin
    if (rst_q) begin
      rd_valid_0 <= 1'b0;
      rd_valid_1 <= 1'b0;
    end else begin
      rd_valid_0 <= merge_valid[0];
      rd_valid_1 <= merge_valid[1];
    end
  end

  always_ff @(posedge return_clk) begin
    rd_data_0 <= merge_data[0];
    rd_data_1 <= merge_data[1];
  end

endmodule
