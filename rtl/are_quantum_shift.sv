// Quantum shift

module are_quantum_shift #(
  parameter int WIDTH = 26,
  parameter int FRACTION = 17,
  parameter int SHIFT_BITS = 5
) (
  input  logic [WIDTH-1:0]      value,
  input  logic [SHIFT_BITS-1:0] shift,
  output logic [3:0]            quanta,
  output logic [FRACTION-1:0]   fraction
);

  localparam int EXTENDED = WIDTH + FRACTION + 3;

  logic [EXTENDED-1:0] extended;
  // verilator lint_off UNUSEDSIGNAL
  logic [EXTENDED-1:0] shifted;
  // verilator lint_on UNUSEDSIGNAL

  // Shift by the quantum exponent plus 3. The quanta land at [FRACTION+3:FRACTION] and
  // the bits below the quantum follow them, so the bits above are always zero.
  assign extended = {value, {(FRACTION + 3){1'b0}}};
  assign shifted = extended >> shift;
  assign quanta = shifted[FRACTION +: 4];
  assign fraction = shifted[FRACTION-1:0];

endmodule
