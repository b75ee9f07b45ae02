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
  input  logic                lead_pass,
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

  // A quantum keeps three mantissa bits and the fraction below the leading one. A residual
  // pass shifts by exactly this much, which leaves its element in the fraction.
  localparam logic [4:0] BELOW_LEAD = 5'(FRACTION + 3);

  logic [MAGNITUDE_W-1:0] magnitude_s7;
  logic                   sign_s7;
  logic                   nan_s7;
  logic [4:0]             lead;
  logic                   lost;
  logic [MAGNITUDE_W-1:0] magnitude_s8;
  logic [4:0]             lead_s8;
  logic                   lost_s8;
  logic                   sign_s8;
  logic                   nan_s8;
  logic                   zero_s8;
  logic signed [7:0]      binades;
  logic                   above_floor;
  logic [4:0]             shift;
  logic [3:0]             quanta_next;
  logic [FRACTION-1:0]    fraction_next;
  // verilator lint_off UNUSEDSIGNAL
  logic                   zero;
  // verilator lint_on UNUSEDSIGNAL

  // Take the magnitude for the block maximum
  assign magnitude = value[VAL_W-1] ? MAGNITUDE_W'(-value) : value[MAGNITUDE_W-1:0];

  always_ff @(posedge clk) begin
    magnitude_s7 <= magnitude;
    sign_s7 <= value[VAL_W-1];
    nan_s7 <= nan;
  end

  // Find the lane's own leading one while the block's is found. A residual pass takes its
  // fixed shift in place of the leading one.
  are_leading_one #(
    .WIDTH      (MAGNITUDE_W),
    .POSITION_W (5)
  ) u_lead (
    .value    (magnitude_s7),
    .position (lead),
    .zero     (zero)
  );

  // Collect the bits that a shift to the lane's own quantum loses. A lane that ends up at
  // the block's floor instead lies below 2^16 and loses none, because the floor is at
  // most 15.
  assign lost = lead > BELOW_LEAD && (magnitude_s7 & ~({MAGNITUDE_W{1'b1}} << (lead - BELOW_LEAD))) != '0;

  always_ff @(posedge clk) begin
    magnitude_s8 <= magnitude_s7;
    lead_s8 <= lead_pass ? BELOW_LEAD : lead;
    lost_s8 <= lost;
    sign_s8 <= sign_s7;
    nan_s8 <= nan_s7;
  end

  // Take a zero lane from its leading one and lowest bit
  assign zero_s8 = lead_s8 == '0 && !magnitude_s8[0];

  // Choose the quantum. It keeps four significant bits from the leading one, but never
  // falls below the block's subnormal quantum. The shift is its exponent plus 3.
  assign binades = $signed({3'b000, lead_s8}) - 8'(shift_floor);
  assign above_floor = binades > 0;
  assign shift = above_floor ? lead_s8 : shift_floor[4:0];

  are_quantum_shift #(
    .WIDTH    (MAGNITUDE_W),
    .FRACTION (FRACTION)
  ) u_shift (
    .value    (magnitude_s8),
    .shift    (shift),
    .quanta   (quanta_next),
    .fraction (fraction_next)
  );

  always_ff @(posedge clk) begin
    quanta <= quanta_next;
    fraction <= fraction_next;
    sticky <= lost_s8;
    sign <= sign_s8;
    nan_out <= nan_s8;
    if (pass || zero_s8 || binades < 0) begin
      exponent <= '0;
    end else begin
      exponent <= binades[4:0];
    end
  end

endmodule
