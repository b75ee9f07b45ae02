// Block maximum and new scale

module are_block_max
  import are_pkg::*;
(
  input  logic                              clk,
  input  logic [LANES-1:0][VAL_W-2:0]       magnitude,
  input  logic [7:0]                        frame,
  output logic [LANES/SLICE_LANES-1:0][6:0] shift_floor,
  output logic [7:0]                        scale
);

  localparam int MAGNITUDE_W = VAL_W - 1;
  localparam int GROUPS = LANES / SLICE_LANES;

  // The top binade of E4M3 (256 to 448) has its leading one at 2^17 units of 2^-9
  localparam int TOP_BIT = 17;
  localparam int MANTISSA_BITS = 3;
  localparam int SCALE_MAX = 254;

  logic [GROUPS-1:0][MAGNITUDE_W-1:0] group_or;
  logic [MAGNITUDE_W-1:0]             block_or;
  logic [MAGNITUDE_W-1:0]             block_or_s7;
  logic [4:0]                         lead;
  logic                               zero;
  logic signed [9:0]                  frame_wide;
  logic signed [9:0]                  high_limit_s6;
  logic signed [9:0]                  low_limit_s6;
  logic signed [9:0]                  high_floor_s6;
  logic signed [9:0]                  low_floor_s6;
  logic [7:0]                         frame_s6;
  logic signed [9:0]                  high_limit_s7;
  logic signed [9:0]                  low_limit_s7;
  logic signed [9:0]                  high_floor_s7;
  logic signed [9:0]                  low_floor_s7;
  logic [7:0]                         frame_s7;
  logic signed [9:0]                  lead_wide;
  logic                               clamp_high;
  logic                               clamp_low;
  logic [7:0]                         scale_next;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [9:0]                  scale_free;
  logic signed [9:0]                  floor_next;
  // verilator lint_on UNUSEDSIGNAL

  // Prepare the clamp limits of the new scale from the frame. A scale of frame + lead - 17
  // - GUARD above 254 or below 0 is clamped, and the shift floor then follows the clamp.
  assign frame_wide = $signed({2'b00, frame});

  always_ff @(posedge clk) begin
    high_limit_s6 <= 10'(SCALE_MAX + TOP_BIT + GUARD) - frame_wide;
    low_limit_s6 <= 10'(TOP_BIT + GUARD) - frame_wide;
    high_floor_s6 <= 10'(SCALE_MAX + GUARD + MANTISSA_BITS) - frame_wide;
    low_floor_s6 <= 10'(GUARD + MANTISSA_BITS) - frame_wide;
    frame_s6 <= frame;
  end

  always_ff @(posedge clk) begin
    high_limit_s7 <= high_limit_s6;
    low_limit_s7 <= low_limit_s6;
    high_floor_s7 <= high_floor_s6;
    low_floor_s7 <= low_floor_s6;
    frame_s7 <= frame_s6;
  end

  // OR the magnitudes of each lane group, then the four groups
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_comb begin
      group_or[g] = '0;
      for (int j = 0; j < SLICE_LANES; j++) begin
        group_or[g] = group_or[g] | magnitude[SLICE_LANES*g + j];
      end
    end
  end

  always_comb begin
    block_or = '0;
    for (int g = 0; g < GROUPS; g++) begin
      block_or = block_or | group_or[g];
    end
  end

  always_ff @(posedge clk) begin
    block_or_s7 <= block_or;
  end

  // Find the leading one of the block
  are_leading_one #(
    .WIDTH      (MAGNITUDE_W),
    .POSITION_W (5)
  ) u_lead (
    .value    (block_or_s7),
    .position (lead),
    .zero     (zero)
  );

  // Set the new scale and the shift floor (least quantum exponent plus 3) for every lane.
  // An empty block takes scale 0.
  assign lead_wide = $signed({5'd0, lead});
  assign clamp_high = !zero && lead_wide > high_limit_s7;
  assign clamp_low = zero || lead_wide < low_limit_s7;
  assign scale_free = $signed({2'b00, frame_s7}) + lead_wide - 10'(TOP_BIT + GUARD);

  always_comb begin
    if (clamp_high) begin
      scale_next = 8'(SCALE_MAX);
      floor_next = high_floor_s7;
    end else if (clamp_low) begin
      scale_next = '0;
      floor_next = low_floor_s7;
    end else begin
      scale_next = scale_free[7:0];
      floor_next = lead_wide - 10'(TOP_BIT - MANTISSA_BITS);
    end
  end

  // Keep one copy of the shift floor for each lane group, so that the broadcast across the
  // partition ends at a register. Synthesis must keep these equal registers apart.
  always_ff @(posedge clk) begin
    scale <= scale_next;
    for (int g = 0; g < GROUPS; g++) begin
      shift_floor[g] <= floor_next[6:0];
    end
  end

endmodule
