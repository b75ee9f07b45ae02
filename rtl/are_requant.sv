// Requantizer partition

module are_requant
  import are_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic [SLICE_LANES*SUM_W-1:0] sum0_data,
  input  logic [SLICE_LANES*SUM_W-1:0] sum1_data,
  input  logic [SLICE_LANES*SUM_W-1:0] sum2_data,
  input  logic [SLICE_LANES*SUM_W-1:0] sum3_data,
  input  logic                         hdr_valid,
  input  logic [1:0]                   hdr_op,
  input  logic [15:0]                  hdr_tag,
  input  logic [7:0]                   hdr_smax,
  input  logic [15:0]                  hdr_len,
  input  logic                         hdr_mode,
  input  logic                         hdr_cfg_write,
  input  logic [31:0]                  hdr_cfg_data,
  input  logic                         hdr_cfg_error,
  output logic                         egr_valid,
  output logic [1:0]                   egr_type,
  output logic [15:0]                  egr_tag,
  output logic [7:0]                   egr_scale,
  output logic [255:0]                 egr_data,
  output logic                         res_in_avail,
  output logic                         res_out_free,
  output logic                         res_out_taken,
  output logic                         res_start_valid,
  output logic [15:0]                  res_start_tag,
  input  logic                         mem_in_valid,
  input  logic [255:0]                 mem_in_data,
  output logic                         mem_in_ready,
  output logic                         mem_out_valid,
  output logic [255:0]                 mem_out_data,
  input  logic                         mem_out_ready,
  input  logic                         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [REQ_CHAINS-1:0]        scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [REQ_CHAINS-1:0]        scan_out
);

  localparam int GROUPS = LANES / SLICE_LANES;

  // Keep 17 bits below the quantum. The residual needs them down to its own unit, 2^-16 of
  // the top binade's quantum, and one round bit below that. Revision B adds its 16-bit
  // random value to the upper 16.
  localparam int FRACTION = 17;

  logic [2:0]                               core_rst_n_q;
  logic [GROUPS-1:0][SLICE_LANES*SUM_W-1:0] sum_data;
  logic                                     read_enable;
  logic [LANES*8-1:0]                       read_data;
  logic [7:0]                               read_scale;
  logic [7:0]                               scale_max;
  logic                                     frame_pass;
  logic [7:0]                               frame;
  logic [7:0]                               block_frame;
  logic [SHIFT_W-1:0]                       sum_shift;
  logic [GROUPS-1:0][SHIFT_W-1:0]           residual_shift;
  logic                                     align_enable;
  logic [GROUPS-1:0]                        align_pass;
  logic                                     normalize_enable;
  logic [GROUPS-1:0]                        lead_pass;
  logic [GROUPS-1:0]                        normalize_pass;
  logic                                     round_enable;
  logic [LANES/4-1:0]                       round_answer;
  logic [31:0]                              round_answer_data;
  logic [GROUPS-1:0]                        round_nan_block;
  logic [GROUPS-1:0]                        round_pass;
  logic [GROUPS-1:0][1:0]                   scale_gain;
  logic [GROUPS-1:0]                        residual_pass;
  logic                                     write_enable;
  logic                                     write_pass;
  logic                                     write_close;
  logic [7:0]                               write_scale;
  logic                                     write_group_end;
  logic [LANES-1:0][VAL_W-2:0]              magnitude;
  logic [GROUPS-1:0][6:0]                   shift_floor;
  logic [7:0]                               scale;
  logic [LANES-1:0][7:0]                    residual;
  logic                                     residual_nonzero;
  logic [GROUPS-1:0]                        align_clk;
  logic [GROUPS-1:0]                        normalize_clk;
  logic [GROUPS-1:0]                        round_clk;

  // Register the core reset, once for each of the control units below, so that no copy
  // drives every reset of the partition. Each copy is one register from the pin, like
  // the reset of every other partition. Synthesis must keep these equal registers apart.
  always_ff @(posedge core_clk) begin
    core_rst_n_q <= {3{core_rst_n}};
  end

  // Run the operations through the stages
  are_requant_ctrl #(
    .COPIES        (GROUPS),
    .ANSWER_COPIES (LANES / 4)
  ) u_ctrl (
    .clk               (core_clk),
    .rst_n             (core_rst_n_q[0]),
    .hdr_valid         (hdr_valid),
    .hdr_op            (hdr_op),
    .hdr_tag           (hdr_tag),
    .hdr_smax          (hdr_smax),
    .hdr_len           (hdr_len),
    .hdr_mode          (hdr_mode),
    .hdr_cfg_write     (hdr_cfg_write),
    .hdr_cfg_data      (hdr_cfg_data),
    .hdr_cfg_error     (hdr_cfg_error),
    .frame             (frame),
    .scale             (scale),
    .residual_nonzero  (residual_nonzero),
    .read_enable       (read_enable),
    .scale_max         (scale_max),
    .frame_pass        (frame_pass),
    .block_frame       (block_frame),
    .align_enable      (align_enable),
    .align_pass        (align_pass),
    .normalize_enable  (normalize_enable),
    .lead_pass         (lead_pass),
    .normalize_pass    (normalize_pass),
    .round_enable      (round_enable),
    .round_answer      (round_answer),
    .round_answer_data (round_answer_data),
    .round_nan_block   (round_nan_block),
    .round_pass        (round_pass),
    .scale_gain        (scale_gain),
    .residual_pass     (residual_pass),
    .write_enable      (write_enable),
    .write_pass        (write_pass),
    .write_close       (write_close),
    .write_scale       (write_scale),
    .write_group_end   (write_group_end),
    .egr_valid         (egr_valid),
    .egr_type          (egr_type),
    .egr_tag           (egr_tag),
    .egr_scale         (egr_scale)
  );

  // Take in the residuals of the coming blocks
  are_resid_inbound u_inbound (
    .clk             (core_clk),
    .rst_n           (core_rst_n_q[1]),
    .scan_en         (scan_en),
    .mem_in_valid    (mem_in_valid),
    .mem_in_data     (mem_in_data),
    .mem_in_ready    (mem_in_ready),
    .res_in_avail    (res_in_avail),
    .res_start_valid (res_start_valid),
    .res_start_tag   (res_start_tag),
    .read_enable     (read_enable),
    .read_data       (read_data),
    .read_scale      (read_scale)
  );

  // Set the frame of each block
  are_frame #(
    .COPIES (GROUPS)
  ) u_frame (
    .clk            (core_clk),
    .scale_max      (scale_max),
    .residual_scale (read_scale),
    .pass           (frame_pass),
    .frame          (frame),
    .sum_shift      (sum_shift),
    .residual_shift (residual_shift)
  );

  // Gate the lane registers of each lane group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    are_clock_gate u_align_gate (
      .clk         (core_clk),
      .enable      (align_enable),
      .test_enable (scan_en),
      .gated_clk   (align_clk[g])
    );

    are_clock_gate u_normalize_gate (
      .clk         (core_clk),
      .enable      (normalize_enable),
      .test_enable (scan_en),
      .gated_clk   (normalize_clk[g])
    );

    are_clock_gate u_round_gate (
      .clk         (core_clk),
      .enable      (round_enable),
      .test_enable (scan_en),
      .gated_clk   (round_clk[g])
    );
  end

  assign sum_data[0] = sum0_data;
  assign sum_data[1] = sum1_data;
  assign sum_data[2] = sum2_data;
  assign sum_data[3] = sum3_data;

  // Requantize each lane
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam int GROUP = i / SLICE_LANES;
    localparam int SLOT = i % SLICE_LANES;

    logic [VAL_W-1:0]    value;
    logic                value_nan;
    logic [3:0]          quanta;
    logic [FRACTION-1:0] fraction;
    logic                sticky;
    logic                sign;
    logic                nan;
    logic [4:0]          exponent;
    logic [7:0]          answer_byte;

    are_resid_align u_align (
      .clk            (align_clk[GROUP]),
      .sum            (sum_data[GROUP][SUM_W*SLOT +: SUM_W]),
      .residual       (read_data[8*i +: 8]),
      .sum_shift      (sum_shift),
      .residual_shift (residual_shift[GROUP]),
      .pass           (align_pass[GROUP]),
      .value          (value),
      .nan            (value_nan)
    );

    are_normalize #(
      .FRACTION (FRACTION)
    ) u_normalize (
      .clk         (normalize_clk[GROUP]),
      .value       (value),
      .nan         (value_nan),
      .magnitude   (magnitude[i]),
      .lead_pass   (lead_pass[GROUP]),
      .shift_floor (shift_floor[GROUP]),
      .pass        (normalize_pass[GROUP]),
      .quanta      (quanta),
      .fraction    (fraction),
      .sticky      (sticky),
      .sign        (sign),
      .nan_out     (nan),
      .exponent    (exponent)
    );

    if (i < 4) begin : g_answer
      assign answer_byte = round_answer_data[8*i +: 8];
    end else begin : g_no_answer
      assign answer_byte = '0;
    end

    are_round #(
      .FRACTION (FRACTION)
    ) u_round (
      .clk         (round_clk[GROUP]),
      .quanta      (quanta),
      .fraction    (fraction),
      .sticky      (sticky),
      .sign        (sign),
      .nan         (nan),
      .exponent    (exponent),
      .nan_block   (round_nan_block[GROUP]),
      .pass        (round_pass[GROUP]),
      .answer      (round_answer[i / 4]),
      .answer_byte (answer_byte),
      .scale_gain  (scale_gain[GROUP]),
      .pass_late   (residual_pass[GROUP]),
      .element     (egr_data[8*i +: 8]),
      .residual    (residual[i])
    );
  end

  // Find the block maximum and the new scale
  are_block_max u_block_max (
    .clk         (core_clk),
    .magnitude   (magnitude),
    .frame       (block_frame),
    .shift_floor (shift_floor),
    .scale       (scale)
  );

  // Look for any nonzero residual element
  always_comb begin
    residual_nonzero = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      residual_nonzero = residual_nonzero || residual[i][6:0] != '0;
    end
  end

  // Send the residuals out
  are_resid_outbound u_outbound (
    .clk             (core_clk),
    .rst_n           (core_rst_n_q[2]),
    .scan_en         (scan_en),
    .start_valid     (res_start_valid),
    .start_tag       (res_start_tag),
    .write_enable    (write_enable),
    .write_block     (~write_pass),
    .write_close     (write_close),
    .write_data      (residual),
    .write_scale     (write_scale),
    .write_group_end (write_group_end),
    .mem_out_valid   (mem_out_valid),
    .mem_out_data    (mem_out_data),
    .mem_out_ready   (mem_out_ready),
    .res_out_free    (res_out_free),
    .res_out_taken   (res_out_taken)
  );

  // Tie off scan until the chains are stitched
  assign scan_out = '0;

endmodule
