// Lewisia-ZRE shared sizes
package zre_pkg;

  // history
  localparam int BANKS           = 8;
  localparam int BLOCKS          = 16;
  localparam int BLOCK_BITS      = 4;
  localparam int WORDS_PER_BLOCK = 128;
  localparam int WORD_ADDR_BITS  = 11;
  localparam int WORD_BITS       = 128;
  localparam int SAMPLE_BITS     = 32;

  // sample time and tags
  localparam int TIME_BITS = 48;
  localparam int TAG_BITS  = 39;

  // A hold mask bit that is 1 in cycle c keeps the writer from reserving that block
  // in cycle c + SELECT_DELAY or later, for as long as the bit stays 1.
  localparam int SELECT_DELAY = 3;

  // read return, from the transfer of a read request to its data
  localparam int READ_LATENCY = 4;

  // records
  localparam int MAX_SPAN   = 2048;
  localparam int MAX_LENGTH = 2048;
  localparam int TAPS       = 16;
  localparam int PHASES     = 64;

  // record status in header beat 2
  localparam logic [1:0] STATUS_NORMAL  = 2'd0;
  localparam logic [1:0] STATUS_EXPIRED = 2'd1;
  localparam logic [1:0] STATUS_INVALID = 2'd2;

  // ring
  localparam logic [7:0] DEFAULT_NODE_ID = 8'h2A;
  localparam int RING_FORWARD_LATENCY  = 2;
  localparam int RING_RESPONSE_LATENCY = 8;
  localparam logic [1:0] RING_OK    = 2'd0;
  localparam logic [1:0] RING_RETRY = 2'd1;
  localparam logic [1:0] RING_ERROR = 2'd2;

endpackage
