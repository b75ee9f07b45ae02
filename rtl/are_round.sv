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

  // The residual keeps its quanta and a round bit above the bits it loses
  localparam logic [4:0] WINDOW = 5'd4;

  localparam logic [7:0] NAN_CODE = 8'h7F;
  localparam logic [6:0] CODE_MAX = 7'h7E;

  logic [6:0]          code_down;
  logic [6:0]          code_up;
  logic                saturated_down;
  logic                saturated_up;
  logic [7:0]          element_down;
  logic [7:0]          element_up;
  logic                up;
  logic                saturated;
  logic [FRACTION-2:0] gap;
  logic                gap_form;
  logic [4:0]          gap_lead;
  logic                gap_zero;
  logic [ERROR_W-1:0]  complement_s10;
  logic [4:0]          lead_down;
  logic [4:0]          lead_up;
  logic [FRACTION-1:0] fraction_s10;
  logic                sticky_s10;
  logic                below_s10;
  logic                whole_s10;
  logic                overflow_s10;
  logic                void_s10;
  logic                sign_s10;
  logic [4:0]          scale_s10;
  logic [4:0]          lead_down_s10;
  logic [4:0]          lead_up_s10;
  logic [ERROR_W-1:0]  error;
  logic                error_zero;
  logic [4:0]          error_lead;
  logic signed [6:0]   error_floor;
  logic signed [6:0]   error_binades;
  logic [4:0]          error_shift;
  logic [4:0]          error_exponent;
  logic                error_sign;
  logic [3:0]          error_quanta;
  logic                error_round;
  logic                error_sticky;
  logic [6:0]          error_code;
  logic [7:0]          residual_next;
  // verilator lint_off UNUSEDSIGNAL
  logic                up_never;
  logic                up_always;
  logic                lead_down_zero;
  logic                error_up;
  logic                error_saturated;
  // verilator lint_on UNUSEDSIGNAL

  // Encode the lane rounded down and rounded up, so that the rounding decision only makes
  // the last choice and the stage keeps its margin
  are_e4m3_round u_round_down (
    .quanta    (quanta),
    .exponent  (exponent),
    .round_bit (1'b0),
    .sticky    (1'b0),
    .code      (code_down),
    .up        (up_never),
    .saturated (saturated_down)
  );

  are_e4m3_round u_round_up (
    .quanta    (quanta),
    .exponent  (exponent),
    .round_bit (1'b1),
    .sticky    (1'b1),
    .code      (code_up),
    .up        (up_always),
    .saturated (saturated_up)
  );

  always_comb begin
    if (answer) begin
      element_down = answer_byte;
      element_up = answer_byte;
    end else if (nan || nan_block) begin
      element_down = NAN_CODE;
      element_up = NAN_CODE;
    end else begin
      element_down = {sign, code_down};
      element_up = {sign, code_up};
    end
  end

  // Round to nearest, ties to an even count of quanta
  assign up = fraction[FRACTION-1] && (sticky || fraction[FRACTION-2:0] != '0 || quanta[0]);
  assign saturated = up ? saturated_up : saturated_down;

  always_ff @(posedge clk) begin
    element <= up ? element_up : element_down;
  end

  // Take the rounding error in quanta, with one integer bit. It is the fraction, or one
  // less the fraction when the lane rounded up, and the carry of that complement is left
  // out when bits were lost under the fraction. An inverted bit flips when nothing below
  // it is set. A lane only rounds up with its round bit set, so the complement stays below
  // one quantum.
  function automatic logic [ERROR_W-1:0] complement_of(logic [FRACTION-1:0] value, logic lost);
    complement_of[FRACTION] = 1'b0;
    for (int i = 0; i < FRACTION; i++) begin
      complement_of[i] = !value[i] ^ (!lost && (value & FRACTION'((1 << i) - 1)) == '0);
    end
  endfunction

  // Find the leading one of both errors beside the rounding, so that the residual can be
  // finished in one stage. Neither waits for the rounding decision, and neither forms the
  // complement. A lane that rounds up has its round bit set, so its complement is the
  // inverted bits below the round bit, plus one when nothing was lost. That carry moves
  // the leading one up by one place only when the inverted bits are ones up to their
  // leading one.
  are_leading_one #(
    .WIDTH      (FRACTION),
    .POSITION_W (5)
  ) u_lead_down (
    .value    (fraction),
    .position (lead_down),
    .zero     (lead_down_zero)
  );

  assign gap = ~fraction[FRACTION-2:0];

  are_leading_one #(
    .WIDTH      (FRACTION - 1),
    .POSITION_W (5)
  ) u_lead_up (
    .value    (gap),
    .position (gap_lead),
    .zero     (gap_zero)
  );

  always_comb begin
    gap_form = 1'b1;
    for (int i = 0; i < FRACTION - 2; i++) begin
      gap_form = gap_form && (gap[i] || !gap[i + 1]);
    end
  end

  assign lead_up = (!sticky && gap_form && !gap_zero) ? gap_lead + 5'd1 : gap_lead;

  // Keep what the residual needs. The lane rounded up unless it saturated. At 448 the
  // count was clamped, so the error gains a whole quantum unless the count was 14. Only a
  // scale clamped at 254 leaves magnitudes above the top binade, and from 9 quanta of the
  // next binade on the residual saturates.
  always_ff @(posedge clk) begin
    fraction_s10 <= fraction;
    sticky_s10 <= sticky;
    below_s10 <= up && !saturated && !pass;
    whole_s10 <= saturated && !(exponent == TOP_EXPONENT && quanta == 4'd14) && !pass;
    overflow_s10 <= (exponent > NEXT_EXPONENT || (exponent == NEXT_EXPONENT && quanta > 4'd8)) && !pass;
    void_s10 <= nan || nan_block;
    sign_s10 <= sign;
    scale_s10 <= exponent + {3'b000, scale_gain};
    lead_down_s10 <= lead_down;
    lead_up_s10 <= lead_up;
  end

  // Form the error and its leading one
  assign complement_s10 = complement_of(fraction_s10, sticky_s10);
  assign error = below_s10 ? complement_s10 : {whole_s10, fraction_s10};

  always_comb begin
    if (below_s10) begin
      error_lead = lead_up_s10;
    end else if (whole_s10) begin
      error_lead = 5'(FRACTION);
    end else begin
      error_lead = lead_down_s10;
    end
  end

  // Test for an exact zero without the complement's carry, since an error below the
  // rounded value is never zero. An exact zero is positive.
  assign error_zero = !below_s10 && !whole_s10 && fraction_s10 == '0 && !sticky_s10;
  assign error_sign = (sign_s10 ^ below_s10) && !error_zero;

  // Choose the residual quantum as in the lane itself, at the residual scale
  assign error_floor = 7'(FRACTION + 3) - $signed({2'b00, scale_s10});
  assign error_binades = $signed({2'b00, error_lead}) - error_floor;
  assign error_shift = error_binades > 0 ? error_lead : error_floor[4:0];
  assign error_exponent = error_binades > 0 ? error_binades[4:0] : 5'd0;

  // Round the error to E4M3
  are_quantum_shift #(
    .WIDTH    (ERROR_W),
    .FRACTION (1)
  ) u_error_shift (
    .value    (error),
    .shift    (error_shift),
    .quanta   (error_quanta),
    .fraction (error_round)
  );

  assign error_sticky = error_shift > WINDOW && (error & ~({ERROR_W{1'b1}} << (error_shift - WINDOW))) != '0;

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
      residual_next = error[7:0];
    end else if (void_s10) begin
      residual_next = '0;
    end else if (overflow_s10) begin
      residual_next = {error_sign, CODE_MAX};
    end else begin
      residual_next = {error_sign, error_code};
    end
  end

  always_ff @(posedge clk) begin
    residual <= residual_next;
  end

endmodule
