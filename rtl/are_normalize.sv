// Lane normalize

module are_normalize
  import are_pkg::*;
#(
  parameter int FRACTION = 17
) (
  input  logic                clk,
  input  logic [VAL_W-1:0]    value,
  input  logic                nan,
  output logic [VAL_W-2:0]    magnitude,
  input  logic signed [6:0]   shift_floor,
  input  logic                pass,
  output logic [3:0]          quanta,
  output logic [FRACTION-1:0] fraction,
  output logic                sticky,
  output logic                sign,
  output logic                nan_out,
  output logic [4:0]          exponent
);

  localparam int MAGNITUDE_W = VAL_W - 1;

  // A residual pass shifts by exactly this much, which leaves its element in the fraction
  localparam logic [4:0] PASS_SHIFT = 5'(FRACTION + 3);

  logic [MAGNITUDE_W-1:0] magnitude_s7;
  logic                   sign_s7;
  logic                   nan_s7;
  logic [MAGNITUDE_W-1:0] magnitude_s8;
  logic                   sign_s8;
  logic                   nan_s8;
  logic [4:0]             lead;
  logic                   zero;
  logic [4:0]             lead_s8;
  logic                   zero_s8;
  logic signed [7:0]      lead_wide;
  logic signed [7:0]      floor_wide;
  logic signed [7:0]      binades;
  logic [4:0]             shift;
  logic [3:0]             quanta_next;
  logic [FRACTION-1:0]    fraction_next;
  logic                   sticky_next;

  // Take the magnitude for the block maximum
  assign magnitude = value[VAL_W-1] ? MAGNITUDE_W'(-value) : value[MAGNITUDE_W-1:0];

  always_ff @(posedge clk) begin
    magnitude_s7 <= magnitude;
    sign_s7 <= value[VAL_W-1];
    nan_s7 <= nan;
  end

  // Find the lane's own leading one while the block's is found
  are_leading_one #(
    .WIDTH      (MAGNITUDE_W),
    .POSITION_W (5)
  ) u_lead (
    .value    (magnitude_s7),
    .position (lead),
    .zero     (zero)
  );

  always_ff @(posedge clk) begin
    magnitude_s8 <= magnitude_s7;
    sign_s8 <= sign_s7;
    nan_s8 <= nan_s7;
    lead_s8 <= lead;
    zero_s8 <= zero;
  end

  // Choose the quantum. It keeps four significant bits from the leading one, but never
  // falls below the block's subnormal quantum. The shift is its exponent plus 3.
  assign lead_wide = $signed({3'b000, lead_s8});
  assign floor_wide = 8'(shift_floor);
  assign binades = lead_wide - floor_wide;

  always_comb begin
    if (pass) begin
      shift = PASS_SHIFT;
    end else if (lead_wide > floor_wide) begin
      shift = lead_s8;
    end else begin
      shift = floor_wide[4:0];
    end
  end

  // Shift to the quantum
  are_quantum_shift #(
    .WIDTH    (MAGNITUDE_W),
    .FRACTION (FRACTION)
  ) u_shift (
    .value    (magnitude_s8),
    .shift    (shift),
    .quanta   (quanta_next),
    .fraction (fraction_next),
    .sticky   (sticky_next)
  );

  always_ff @(posedge clk) begin
    quanta <= quanta_next;
    fraction <= fraction_next;
    sticky <= sticky_next;
    sign <= sign_s8;
    nan_out <= nan_s8;
    if (pass || zero_s8 || binades < 0) begin
      exponent <= '0;
    end else begin
      exponent <= binades[4:0];
    end
  end

endmodule
