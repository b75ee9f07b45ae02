// Lane sum

module are_lane_sum
  import are_pkg::*;
(
  input  logic [PORTS-1:0]                sign,
  input  logic [PORTS-1:0][ACC_WIDTH-2:0] magnitude,
  input  logic [PORTS-1:0]                nan,
  output logic [SUM_W-1:0]                sum
);

  localparam logic [SUM_W-1:0] NAN_CODE = {1'b1, {(SUM_W-1){1'b0}}};

  logic [SUM_W-1:0] total;

  // Add the signed contributions
  always_comb begin
    total = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (sign[p]) begin
        total = total - {3'd0, magnitude[p]};
      end else begin
        total = total + {3'd0, magnitude[p]};
      end
    end
  end

  // Mark a lane with any NaN element
  assign sum = (|nan) ? NAN_CODE : total;

endmodule
