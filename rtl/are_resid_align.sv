// Lane residual add

module are_resid_align
  import are_pkg::*;
(
  input  logic               clk,
  input  logic [SUM_W-1:0]   sum,
  input  logic [7:0]         residual,
  input  logic [SHIFT_W-1:0] sum_shift,
  input  logic [SHIFT_W-1:0] residual_shift,
  input  logic               pass,
  output logic [VAL_W-1:0]   value,
  output logic               nan
);

  localparam int ALIGNED_W = ACC_WIDTH - 1;
  localparam logic [SUM_W-1:0] NAN_SUM = {1'b1, {(SUM_W - 1){1'b0}}};

  logic [SUM_W-1:0]     sum_q;
  logic [SHIFT_W-1:0]   sum_shift_q;
  logic [7:0]           residual_q;
  logic [SUM_W-1:0]     sum_aligned;
  logic [3:0]           exponent;
  logic [3:0]           significand;
  logic [3:0]           binade_gap;
  logic [5:0]           residual_total;
  logic [ALIGNED_W-1:0] residual_aligned;
  logic                 residual_nan;
  logic                 residual_sign;
  logic [VAL_W-1:0]     sum_term;
  logic [VAL_W-1:0]     residual_term;
  logic                 sum_nan;
  logic [VAL_W-1:0]     value_next;

  // Register the lane sum and the inbound residual element, with the lane's own copy of
  // the sum shift. The copy keeps the load of each shift bit to one lane's shifter.
  always_ff @(posedge clk) begin
    sum_q <= sum;
    sum_shift_q <= sum_shift;
    residual_q <= residual;
  end

  // Shift the sum into the frame, rounding toward minus infinity
  assign sum_aligned = $signed(sum_q) >>> sum_shift_q;

  // Decode the residual and shift it into the frame in one step. The significand sits at
  // the top binade with GUARD bits below 2^-9, and moves down by the binades below 15 plus
  // the frame shift, truncating toward zero.
  assign exponent = residual_q[6:3];
  assign significand = {exponent != 4'd0, residual_q[2:0]};
  assign binade_gap = exponent == 4'd0 ? 4'd14 : 4'd15 - exponent;
  assign residual_total = {1'b0, residual_shift} + {2'b00, binade_gap};
  assign residual_aligned = {significand, {(ALIGNED_W - 4){1'b0}}} >> residual_total;
  assign residual_nan = residual_q[6:0] == 7'h7F;
  assign residual_sign = residual_q[7] && !residual_nan;

  // Add, or pass the residual element through untouched for a residual pass. The residual
  // is negated by inverting it and carrying in, and a NaN lane gives zero so that it drops
  // out of the block maximum.
  assign sum_term = VAL_W'($signed(sum_aligned));
  assign residual_term = residual_nan ? '0 : VAL_W'(residual_aligned);
  assign sum_nan = !pass && sum_q == NAN_SUM;

  always_comb begin
    if (pass) begin
      value_next = VAL_W'(residual_q);
    end else if (sum_nan) begin
      value_next = '0;
    end else begin
      value_next = sum_term + (residual_term ^ {VAL_W{residual_sign}}) + VAL_W'(residual_sign);
    end
  end

  always_ff @(posedge clk) begin
    value <= value_next;
    nan <= sum_nan;
  end

endmodule
