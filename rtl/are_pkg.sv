// Buncrana-ARE package

package are_pkg;

  // accumulation width of one aligned contribution
  parameter int ACC_WIDTH = 28;

  // derived datapath widths
  parameter int GUARD = ACC_WIDTH - 19;
  parameter int SUM_W = ACC_WIDTH + 2;
  parameter int VAL_W = ACC_WIDTH + 3;
  parameter int SHIFT_W = 5;

  // lanes and ports
  parameter int PORTS = 4;
  parameter int LANES = 32;
  parameter int SLICE_LANES = 8;

  // scan chains by level
  parameter int SLICE_CHAINS = 8;
  parameter int REQ_CHAINS = 20;
  parameter int TOP_OWN_CHAINS = 10;
  parameter int TOP_CHAINS = TOP_OWN_CHAINS + 4 * SLICE_CHAINS + REQ_CHAINS;

  // port header type codes
  parameter logic [1:0] TYPE_DATA = 2'd0;
  parameter logic [1:0] TYPE_CFG_WRITE = 2'd1;
  parameter logic [1:0] TYPE_CFG_READ = 2'd2;
  parameter logic [1:0] TYPE_UNDEFINED = 2'd3;

  // header pipe operations
  parameter logic [1:0] OP_DATA = 2'd0;
  parameter logic [1:0] OP_CONFIG = 2'd1;
  parameter logic [1:0] OP_RESID_PASS = 2'd2;

  // configuration register addresses
  parameter logic [15:0] REG_ID = 16'h0000;
  parameter logic [15:0] REG_BUCKET = 16'h0001;
  parameter logic [15:0] REG_SEED = 16'h0002;
  parameter logic [15:0] REG_BLOCKS = 16'h0003;
  parameter logic [15:0] REG_TAG_DROPS = 16'h0004;
  parameter logic [15:0] REG_TYPE_DROPS = 16'h0005;
  parameter logic [15:0] REG_EGRESS_DROPS = 16'h0006;
  parameter logic [15:0] REG_RESID_SKIPS = 16'h0007;

  // identity register prefix ("ARE")
  parameter logic [23:0] ID_PREFIX = 24'h415245;

  // FIFO and window depths
  parameter int FIFO_DEPTH = 64;
  parameter int WINDOW_DEPTH = 128;
  parameter int PORT_CREDITS = 64;

endpackage
