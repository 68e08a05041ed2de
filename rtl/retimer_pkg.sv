// ----------------------------------------------------------------------------
// retimer_pkg.sv  Retimer sizes, codes and register addresses
// ----------------------------------------------------------------------------
package retimer_pkg;

  // Sizes
  localparam int LANES            = 8;
  localparam int WORD_BITS        = 64;
  localparam int FIFO_DEPTH       = 24;
  localparam int SRAM_WORDS       = 128;
  localparam int SRAM_ADDR_BITS   = 7;
  localparam int CW_WORDS         = 16;
  localparam int LANE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS  = 16;
  localparam int SCAN_CHAINS      = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Codeword header
  localparam logic [31:0] HDR_MARKER = 32'hE54B_1F0D;
  localparam logic [1:0]  TYPE_DATA  = 2'd0;
  localparam logic [1:0]  TYPE_IDLE  = 2'd1;
  localparam logic [1:0]  TYPE_SKIP  = 2'd2;

  // Buffer defaults
  localparam int START_FILL_MIN  = 3;
  localparam int CREDITS_DEFAULT = 11;

  // A credit count above the FIFO depth could overfill a FIFO whose
  // transmitter waits for its boundary, so the reset value is clamped too.
  // The reset value is also the least that CREDITS takes, as it covers the
  // nominal credit loop of 7 words and 3 words of slow synchronizers.
  localparam int CREDITS_RESET   = (CREDITS_DEFAULT < FIFO_DEPTH) ? CREDITS_DEFAULT : FIFO_DEPTH;

  // Lane states on lane_state
  localparam logic [1:0] STATE_OFF   = 2'd0;
  localparam logic [1:0] STATE_TRAIN = 2'd1;
  localparam logic [1:0] STATE_RUN   = 2'd2;
  localparam logic [1:0] STATE_DRAIN = 2'd3;

  // Register addresses (byte)
  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_BRIDGE       = 8'h04;
  localparam logic [7:0] ADDR_CTRL         = 8'h10;
  localparam logic [7:0] ADDR_STATUS       = 8'h14;
  localparam logic [7:0] ADDR_START_FILL   = 8'h18;
  localparam logic [7:0] ADDR_CREDITS      = 8'h1C;
  localparam logic [7:0] ADDR_LOCK_TIMEOUT = 8'h20;
  localparam logic [7:0] ADDR_XBAR_MAP     = 8'h24;
  localparam logic [7:0] ADDR_XBAR_APPLY   = 8'h28;
  localparam logic [7:0] ADDR_OFFSET       = 8'h40;
  localparam logic [7:0] ADDR_LANE_STAT    = 8'h60;
  localparam logic [7:0] ADDR_DROP_REPEAT  = 8'h80;
  localparam logic [31:0] ID_VALUE         = 32'h524D_0001;

endpackage
