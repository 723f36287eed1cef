// History bank: one-cycle arbiter, access registers and one 256x128 SRAM
//
// The arbiter decides in the cycle a request is seen and registers both the grant and the
// winning access, so the macro pins are driven from registers beside it. A write always
// wins. Two readers on the bank alternate, the loser of the last contest winning the next,
// and a loser simply asks again. The read word leaves the macro one cycle after the grant
// together with the reader it belongs to.
module zre_bank
  import zre_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      wr_valid,
  input  logic [WORD_ADDR_BITS-1:0] wr_addr,
  input  logic [WORD_BITS-1:0]      wr_data,

  input  logic                      rd_req_0,
  input  logic [WORD_ADDR_BITS-1:0] rd_addr_0,
  input  logic                      rd_req_1,
  input  logic [WORD_ADDR_BITS-1:0] rd_addr_1,

  output logic [1:0]                grant,
  output logic [1:0]                read_owner,
  output logic [WORD_BITS-1:0]      read_data
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int ROW_BITS  = WORD_ADDR_BITS - BANK_BITS;
  localparam logic [BANK_BITS-1:0] BANK_INDEX = BANK_BITS'(BANK);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // requests for this bank
  logic       write_hit;
  logic [1:0] read_hit;

  // A reader granted in this cycle still shows the request that is being taken, so it
  // must not be granted again before its next request arrives.
  assign write_hit   = wr_valid & (wr_addr[BANK_BITS-1:0] == BANK_INDEX);
  assign read_hit[0] = rd_req_0 & (rd_addr_0[BANK_BITS-1:0] == BANK_INDEX) & ~grant[0];
  assign read_hit[1] = rd_req_1 & (rd_addr_1[BANK_BITS-1:0] == BANK_INDEX) & ~grant[1];

  // arbiter
  logic       favored;
  logic       contest;
  logic [1:0] grant_next;

  assign contest       = ~write_hit & read_hit[0] & read_hit[1];
  assign grant_next[0] = ~write_hit & read_hit[0] & (~read_hit[1] | ~favored);
  assign grant_next[1] = ~write_hit & read_hit[1] & (~read_hit[0] | favored);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      favored <= 1'b0;
      grant   <= '0;
    end else begin
      if (contest) begin
        favored <= ~favored;
      end
      grant <= grant_next;
    end
  end

  // access registers
  logic                 sram_enable;
  logic                 sram_write;
  logic [ROW_BITS-1:0]  sram_address;
  logic [WORD_BITS-1:0] sram_write_data;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end else begin
      sram_enable <= write_hit | (|grant_next);
      sram_write  <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (write_hit) begin
      sram_address <= wr_addr[WORD_ADDR_BITS-1:BANK_BITS];
    end else if (grant_next[0]) begin
      sram_address <= rd_addr_0[WORD_ADDR_BITS-1:BANK_BITS];
    end else if (grant_next[1]) begin
      sram_address <= rd_addr_1[WORD_ADDR_BITS-1:BANK_BITS];
    end
  end

  // The write data is taken only on a write hit, by a clock gate rather than a load enable,
  // which would cost a mux on 128 bits in each of the eight banks.
  logic write_clk;

  zre_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_hit | rst_q),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    sram_write_data <= wr_data;
  end

  zre_sram_256x128 u_sram (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (read_data)
  );

  // read owner, in step with the macro output
  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_owner <= '0;
    end else begin
      read_owner <= grant;
    end
  end

endmodule
