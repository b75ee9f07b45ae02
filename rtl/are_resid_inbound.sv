// Inbound residual stream

module are_resid_inbound
  import are_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               mem_in_valid,
  input  logic [255:0]       mem_in_data,
  output logic               mem_in_ready,
  output logic               res_in_avail,
  output logic               res_start_valid,
  output logic [15:0]        res_start_tag,
  input  logic               read_enable,
  output logic [LANES*8-1:0] read_data,
  output logic [7:0]         read_scale
);

  localparam int GROUPS = LANES / SLICE_LANES;
  localparam int GROUP_BLOCKS = 32;
  localparam logic [7:0] SCALE_END = 8'hFF;

  typedef enum logic [1:0] {
    START,
    SCALES,
    ELEMENTS
  } phase_t;

  phase_t       phase;
  phase_t       phase_next;
  logic         ready_q;
  logic         accept;
  logic         beat_clk;
  logic [255:0] beat;
  logic         start_beat;
  logic         scale_beat;
  logic         element_beat;
  logic         scales_clk;
  logic [255:0] scales;
  logic [4:0]   count;
  logic         group_end;
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [7:0]   read_pointer_next;
  logic [7:0]   held;
  logic [7:0]   held_next;
  logic         scale_fetched;
  logic         scale_fetch;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]  scale_word;
  // verilator lint_on UNUSEDSIGNAL

  // Take a beat into the beat register. The register loads whenever ready is high, so
  // that the fabric's valid, which arrives late in the cycle, reaches one flag alone.
  are_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= mem_in_data;
  end

  // Frame the stream: a start beat, then groups of a scale beat and its element beats.
  // Each beat is typed as it is taken, from the phase that it will meet, so that every
  // user of the type reads a register.
  assign group_end = count == 5'(GROUP_BLOCKS - 1) || scales[15:8] == SCALE_END;

  always_comb begin
    phase_next = phase;
    if (start_beat) begin
      phase_next = SCALES;
    end else if (scale_beat && beat[7:0] != SCALE_END) begin
      phase_next = ELEMENTS;
    end else if (element_beat && group_end) begin
      phase_next = SCALES;
    end
  end

  assign accept = mem_in_valid && ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= START;
      start_beat <= 1'b0;
      scale_beat <= 1'b0;
      element_beat <= 1'b0;
    end else begin
      phase <= phase_next;
      start_beat <= accept && phase_next == START;
      scale_beat <= accept && phase_next == SCALES;
      element_beat <= accept && phase_next == ELEMENTS;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || scale_beat) begin
      count <= '0;
    end else if (element_beat) begin
      count <= count + 5'd1;
    end
  end

  // Hold the scale beat and step to the next block's scale with each element beat
  are_clock_gate u_scales_gate (
    .clk         (clk),
    .enable      (scale_beat || element_beat),
    .test_enable (scan_en),
    .gated_clk   (scales_clk)
  );

  always_ff @(posedge scales_clk) begin
    if (scale_beat) begin
      scales <= beat;
    end else begin
      scales <= scales >> 8;
    end
  end

  // Report the start tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_start_valid <= 1'b0;
      res_start_tag <= '0;
    end else begin
      res_start_valid <= start_beat;
      if (start_beat) begin
        res_start_tag <= beat[15:0];
      end
    end
  end

  // Write each block into the window, and report it one cycle later
  assign read_pointer_next = read_pointer + {7'd0, read_enable};
  assign held_next = held + {7'd0, element_beat} - {7'd0, read_enable};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      held <= '0;
      res_in_avail <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {7'd0, element_beat};
      read_pointer <= read_pointer_next;
      held <= held_next;
      res_in_avail <= element_beat;
    end
  end

  // Keep room for the beat that may arrive while ready is high. The count assumes a
  // beat is taken whenever ready was high, so the fabric's valid stays off this path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= held_next + {7'd0, ready_q} < 8'(WINDOW_DEPTH);
    end
  end

  // Fetch the scale of the next residual ahead of its operation, so that the frame can be
  // set as the header arrives. The fetch waits until the entry was written at an earlier
  // edge, since a read of the address being written returns the old word.
  assign scale_fetch = (read_enable || !scale_fetched) && read_pointer_next != write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_fetched <= 1'b0;
    end else if (scale_fetch) begin
      scale_fetched <= 1'b1;
    end else if (read_enable) begin
      scale_fetched <= 1'b0;
    end
  end

  assign mem_in_ready = ready_q;

  // Store the window, one memory per lane group and one for the scales
  for (genvar g = 0; g < GROUPS; g++) begin : g_window
    are_resid_ram u_ram (
      .write_clk     (clk),
      .write_enable  (element_beat),
      .write_address (write_pointer[6:0]),
      .write_data    (beat[64*g +: 64]),
      .write_mask    ({64{1'b1}}),
      .read_clk      (clk),
      .read_enable   (read_enable),
      .read_address  (read_pointer[6:0]),
      .read_data     (read_data[64*g +: 64]),
      .scan_en       (scan_en)
    );
  end

  // The scale memory takes the next seven scales of the group as well. Only the low byte
  // is read, and wired bits save the tie cells that constant pins would need.
  are_resid_ram u_scale_ram (
    .write_clk     (clk),
    .write_enable  (element_beat),
    .write_address (write_pointer[6:0]),
    .write_data    (scales[63:0]),
    .write_mask    ({64{1'b1}}),
    .read_clk      (clk),
    .read_enable   (scale_fetch),
    .read_address  (read_pointer_next[6:0]),
    .read_data     (scale_word),
    .scan_en       (scan_en)
  );

  assign read_scale = scale_word[7:0];

endmodule
