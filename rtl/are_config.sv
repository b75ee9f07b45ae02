// Configuration registers

module are_config
  import are_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        op_valid,
  input  logic [1:0]  op_code,
  input  logic [15:0] op_tag,
  input  logic        op_write,
  input  logic [31:0] op_data,
  input  logic        event_block,
  input  logic [2:0]  event_tag_drops,
  input  logic        event_type_drop,
  input  logic        event_egress_drop,
  input  logic        event_skip,
  output logic [16:0] bucket,
  output logic [31:0] answer_data,
  output logic        answer_error
);

  localparam int COUNTERS = 5;

  logic                         config_op;
  logic                         known;
  logic [COUNTERS-1:0][2:0]     increment;
  logic [COUNTERS-1:0][31:0]    counter;
  logic [COUNTERS-1:0]          counter_clear;
  logic [31:0]                  counter_read;

  assign config_op = op_valid & (op_code == OP_CONFIG);
  assign known = op_tag <= REG_RESID_SKIPS;

  // Hold the bucket register, all 17 bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket <= '0;
    end else if (config_op && op_write && op_tag == REG_BUCKET) begin
      bucket <= op_data[16:0];
    end
  end

  // Count events, saturating. A write clears the counter, and an egress drop of the same cycle
  // is counted after the write.
  assign increment[0] = {2'd0, event_block};
  assign increment[1] = event_tag_drops;
  assign increment[2] = {2'd0, event_type_drop};
  assign increment[3] = {2'd0, event_egress_drop};
  assign increment[4] = {2'd0, event_skip};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic full;

    assign counter_clear[i] = config_op & op_write & (op_tag == REG_BLOCKS + 16'(i));

    // Saturate when the low bits carry out under all-ones high bits, since an increment is at
    // most 4. The clear selects last, because the address decode is the later input.
    assign full = (&counter[i][31:3]) & (({1'b0, counter[i][2:0]} + {1'b0, increment[i]}) > 4'd7);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (counter_clear[i]) begin
        counter[i] <= {29'd0, increment[i]};
      end else begin
        counter[i] <= full ? '1 : counter[i] + {29'd0, increment[i]};
      end
    end
  end

  // Answer with the value after the write, or the value read. ID and SEED writes pass their
  // data on, because the requantizer holds those registers.
  always_comb begin
    counter_read = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (op_tag[2:0] == 3'(REG_BLOCKS + 16'(i))) begin
        counter_read = counter[i];
      end
    end
  end

  always_comb begin
    answer_data = '0;
    if (config_op && known) begin
      case (op_tag)
        REG_ID, REG_SEED: answer_data = op_write ? op_data : 32'd0;
        REG_BUCKET: answer_data = {15'd0, op_write ? op_data[16:0] : bucket};
        default: answer_data = op_write ? 32'd0 : counter_read;
      endcase
    end
  end

  assign answer_error = config_op & ~known;

endmodule
