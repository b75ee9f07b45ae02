// Lane rounding and residual

module are_round #(
  parameter int FRACTION = 17
) (
  input  logic                clk,
  input  logic [3:0]          quanta,
  input  logic [FRACTION-1:0] fraction,
  input  logic                sticky,
  input  logic                sign,
  input  logic                nan,
  input  logic [4:0]          exponent,
  input  logic                nan_block,
  input  logic                pass,
  input  logic                answer,
  input  logic [7:0]          answer_byte,
  input  logic [1:0]          scale_gain,
  input  logic                pass_late,
  output logic [7:0]          element,
  output logic [7:0]          residual
);

  localparam int ERROR_W = FRACTION + 1;

  // Exponent 14 is the binade from 256 to 448
  localparam logic [4:0] TOP_EXPONENT = 5'd14;
  localparam logic [4:0] NEXT_EXPONENT = TOP_EXPONENT + 5'd1;

  localparam logic [7:0] NAN_CODE = 8'h7F;
  localparam logic [6:0] CODE_MAX = 7'h7E;

  logic [6:0]          code;
  logic                up;
  logic                saturated;
  logic                below;
  logic                whole;
  logic                overflow;
  logic [ERROR_W-1:0]  error;
  logic                error_zero;
  logic [ERROR_W-1:0]  error_s10;
  logic                sticky_s10;
  logic [4:0]          scale_s10;
  logic                sign_s10;
  logic                overflow_s10;
  logic                void_s10;
  logic [4:0]          error_lead;
  logic signed [6:0]   error_floor;
  logic signed [6:0]   error_lead_wide;
  logic signed [6:0]   error_binades;
  logic [4:0]          error_shift;
  logic [4:0]          error_exponent;
  logic [3:0]          error_quanta;
  logic                error_round;
  logic                error_sticky;
  logic [6:0]          error_code;
  logic [7:0]          residual_next;
  // verilator lint_off UNUSEDSIGNAL
  logic                error_lead_zero;
  logic                error_up;
  logic                error_saturated;
  // verilator lint_on UNUSEDSIGNAL

  // Round the lane
  are_e4m3_round u_round (
    .quanta    (quanta),
    .exponent  (exponent),
    .round_bit (fraction[FRACTION-1]),
    .sticky    (sticky || fraction[FRACTION-2:0] != '0),
    .code      (code),
    .up        (up),
    .saturated (saturated)
  );

  always_ff @(posedge clk) begin
    if (answer) begin
      element <= answer_byte;
    end else if (nan || nan_block) begin
      element <= NAN_CODE;
    end else begin
      element <= {sign, code};
    end
  end

  // Take the rounding error in quanta, with one integer bit. It is the fraction, or one
  // less the fraction when the lane rounded up. The carry of that complement is left out
  // when bits were lost under the fraction. At 448 the count was clamped, so the error
  // gains a whole quantum unless the count was 14. Only a scale clamped at 254 leaves
  // magnitudes above the top binade, and from 9 quanta of the next binade on the residual
  // saturates.
  assign below = up && !saturated && !pass;
  assign whole = saturated && !(exponent == TOP_EXPONENT && quanta == 4'd14) && !pass;
  assign overflow = (exponent > NEXT_EXPONENT || (exponent == NEXT_EXPONENT && quanta > 4'd8)) && !pass;

  always_comb begin
    if (below) begin
      error = {1'b0, ~fraction} + {{FRACTION{1'b0}}, !sticky};
    end else begin
      error = {whole, fraction};
    end
  end

  // Test for an exact zero without the complement's carry, since an error below the
  // rounded value is never zero
  assign error_zero = !below && !whole && fraction == '0 && !sticky;

  // Scale the error to the residual scale and sign it. An exact zero is positive.
  always_ff @(posedge clk) begin
    error_s10 <= error;
    sticky_s10 <= sticky;
    scale_s10 <= exponent + {3'b000, scale_gain};
    sign_s10 <= (sign ^ below) && !error_zero;
    overflow_s10 <= overflow;
    void_s10 <= nan || nan_block;
  end

  // Choose the residual quantum as in the lane itself
  are_leading_one #(
    .WIDTH      (ERROR_W),
    .POSITION_W (5)
  ) u_error_lead (
    .value    (error_s10),
    .position (error_lead),
    .zero     (error_lead_zero)
  );

  assign error_floor = 7'(FRACTION + 3) - $signed({2'b00, scale_s10});
  assign error_lead_wide = $signed({2'b00, error_lead});
  assign error_binades = error_lead_wide - error_floor;
  assign error_shift = error_lead_wide > error_floor ? error_lead : error_floor[4:0];
  assign error_exponent = error_binades > 0 ? error_binades[4:0] : 5'd0;

  are_quantum_shift #(
    .WIDTH    (ERROR_W),
    .FRACTION (1)
  ) u_error_shift (
    .value    (error_s10),
    .shift    (error_shift),
    .quanta   (error_quanta),
    .fraction (error_round),
    .sticky   (error_sticky)
  );

  are_e4m3_round u_error_round (
    .quanta    (error_quanta),
    .exponent  (error_exponent),
    .round_bit (error_round),
    .sticky    (error_sticky || sticky_s10),
    .code      (error_code),
    .up        (error_up),
    .saturated (error_saturated)
  );

  // Encode the residual, or hand on the inbound element of a residual pass
  always_comb begin
    if (pass_late) begin
      residual_next = error_s10[7:0];
    end else if (void_s10) begin
      residual_next = '0;
    end else if (overflow_s10) begin
      residual_next = {sign_s10, CODE_MAX};
    end else begin
      residual_next = {sign_s10, error_code};
    end
  end

  always_ff @(posedge clk) begin
    residual <= residual_next;
  end

endmodule
