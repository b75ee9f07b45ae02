// Testbench types and functions

package are_tb_pkg;

  // vector table line and its fields
  typedef logic [1847:0] entry_t;
  typedef logic [263:0] block_t;

  localparam int FIELD_INBOUND = 4;
  localparam int FIELD_OUTPUT = 5;
  localparam int FIELD_OUTBOUND = 6;
  localparam int TABLE_MAX = 4096;

  // probes inside the design, where the build binds them
  bit probes_bound = 1'b0;
  int bound_errors = 0;
  int gray_edges = 0;
  int gray_steps = 0;
  bit preload_ask = 1'b0;
  logic [31:0] preload_value [5] = '{default: '0};
  int cut_clears [4] = '{default: 0};
  int cut_clears_nonzero [4] = '{default: 0};
  int entry_writes = 0;

  // ring answer values of revision A
  localparam logic [31:0] ID_VALUE = 32'h4152_450A;
  localparam int REGISTER_COUNT = 8;

  // one item waiting in a port sender
  typedef struct {
    int tag;
    logic [1:0] kind;
    logic [15:0] pin_tag;
    logic [31:0] value;
  } send_item_t;

  // one configuration packet awaiting its answer
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] value;
    int after_tag;
  } config_item_t;

  // one stretch of a rate stream, buckets of one length or of two lengths in turn (other
  // at -1 for one length), with a read of BLOCKS after each of the first reads blocks of
  // each bucket (0 for none)
  typedef struct {
    int length;
    int other;
    int reads;
  } stretch_t;

  // outbound residual classes
  localparam byte KIND_DATA = 1;
  localparam byte KIND_PASS = 2;
  localparam byte KIND_EITHER = 3;

  // Return one 264-bit field, counted from the most significant end
  function automatic block_t field(entry_t line, int index);
    return line[1847 - 264 * index -: 264];
  endfunction

  // Return the element and scale parts of a field
  function automatic logic [255:0] block_data(block_t block);
    return block[263:8];
  endfunction

  function automatic logic [7:0] block_scale(block_t block);
    return block[7:0];
  endfunction

  // Map a pin tag onto the sequence number nearest to a reference
  function automatic int unwrap(logic [15:0] tag, int reference);
    logic [15:0] distance;
    distance = tag - reference[15:0];
    return reference + int'($signed(distance));
  endfunction

  // Step a xorshift generator
  function automatic int unsigned xorshift(int unsigned state);
    int unsigned next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

endpackage
