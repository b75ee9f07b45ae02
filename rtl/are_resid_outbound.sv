// Outbound residual stream

module are_resid_outbound
  import are_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start_valid,
  input  logic [15:0]        start_tag,
  input  logic               write_enable,
  input  logic               write_block,
  input  logic               write_close,
  input  logic [LANES*8-1:0] write_data,
  input  logic [7:0]         write_scale,
  input  logic               write_group_end,
  output logic               mem_out_valid,
  output logic [255:0]       mem_out_data,
  input  logic               mem_out_ready,
  output logic               res_out_free,
  output logic               res_out_taken
);

  localparam int GROUPS = LANES / SLICE_LANES;
  localparam int GROUP_BLOCKS = 32;
  localparam logic [7:0] SCALE_END = 8'hFF;

  typedef enum logic [1:0] {
    START_BEAT,
    SCALE_BEAT,
    ELEMENT_BEAT
  } beat_t;

  logic [7:0]                   write_pointer;
  logic                         group_open;
  logic                         last_block;
  logic [7:0]                   last_scale;
  logic                         close_mark;
  logic                         close_at_pending;
  logic                         close_now;
  logic                         scale_write;
  logic [7:0]                   scale_address;
  logic [63:0]                  scale_data;
  logic [7:0]                   gather_pointer;
  logic                         gather_read;
  logic                         gather_pending;
  logic                         gather_last;
  logic                         gather_end;
  logic                         gather_first;
  logic [5:0]                   gather_top;
  logic [5:0]                   head_free;
  logic                         shift_ready;
  logic                         shift;
  logic                         collapse;
  logic [5:0]                   write_slot;
  logic [6:0]                   gather_fill;
  logic                         gather_room;
  logic                         gather_bypass;
  logic                         next_found;
  logic [5:0]                   next_start;
  logic [GROUP_BLOCKS-1:0][7:0] gather_scales;
  logic [GROUP_BLOCKS-1:0]      gather_marks;
  logic [GROUP_BLOCKS-1:0]      gather_starts;
  logic                         gather_done;
  logic [5:0]                   group_length;
  logic [GROUP_BLOCKS-1:0]      group_marks;
  logic [GROUP_BLOCKS-1:0]      element_marks;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]                  scale_word;
  // verilator lint_on UNUSEDSIGNAL
  logic [GROUP_BLOCKS-1:0][7:0] scale_beat;
  logic                         tag_known;
  logic                         start_sent;
  logic [15:0]                  tag;
  logic [7:0]                   element_pointer;
  logic [5:0]                   elements_left;
  logic                         stage_free;
  logic                         start_issue;
  logic                         scale_issue;
  logic                         element_issue;
  logic                         stage_valid;
  beat_t                        stage_beat;
  logic                         stage_block;
  logic [255:0]                 element_data;
  logic [255:0]                 stage_data;
  logic                         stage_drain;
  logic                         skid_valid;
  logic                         skid_fill;
  logic                         skid_select;
  logic                         skid_block;
  logic                         skid_clk;
  logic [255:0]                 skid_data;
  logic                         output_clk;
  logic                         output_valid;
  logic [255:0]                 output_data;
  logic                         output_block;

  // Advance the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // Close the open group ahead of a configuration answer, which would otherwise wait on
  // the ring behind blocks of a group that may never fill. The answer writes no slot, so
  // the scale memory's write port is free to mark the last slot as the group's end. A
  // gather that has already read that slot ends the group itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_open <= 1'b0;
    end else if (write_enable) begin
      group_open <= !write_group_end;
    end else if (write_close) begin
      group_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      last_block <= write_block;
      last_scale <= write_scale;
    end
  end

  assign close_mark = write_close && group_open;
  assign close_at_pending = close_mark && gather_pending && gather_pointer == write_pointer;
  assign close_now = close_mark && !gather_pending && gather_pointer == write_pointer && !gather_first;
  assign scale_write = write_enable || close_mark;
  assign scale_address = write_enable ? write_pointer : write_pointer - 8'd1;
  assign scale_data = write_enable ? {write_block, {7{write_group_end, write_scale}}} :
                                     {last_block, {7{1'b1, last_scale}}};

  // Store the window. The scale memory keeps the group's end mark beside each scale, and
  // in its top bit a mark for the residual of a data block.
  for (genvar g = 0; g < GROUPS; g++) begin : g_window
    are_resid_ram u_ram (
      .write_clk     (clk),
      .write_enable  (write_enable),
      .write_address (write_pointer[6:0]),
      .write_data    (write_data[64*g +: 64]),
      .write_mask    ({64{1'b1}}),
      .read_clk      (clk),
      .read_enable   (element_issue),
      .read_address  (element_pointer[6:0]),
      .read_data     (element_data[64*g +: 64]),
      .scan_en       (scan_en)
    );
  end

  // The other spare bits of the scale memory repeat the word, since constant pins would
  // need a tie cell each in layout
  are_resid_ram u_scale_ram (
    .write_clk     (clk),
    .write_enable  (scale_write),
    .write_address (scale_address[6:0]),
    .write_data    (scale_data),
    .write_mask    ({64{1'b1}}),
    .read_clk      (clk),
    .read_enable   (gather_read),
    .read_address  (gather_pointer[6:0]),
    .read_data     (scale_word),
    .scan_en       (scan_en)
  );

  // Gather the scales as their slots are written, one slot a cycle, into a register of
  // 32 slots that holds consecutive groups in order from slot 0 up. Each slot keeps a mark
  // for the first block of its group. Once the scale beat of the group at the bottom has
  // left the read stage, the groups above it move down one slot a cycle, so the next group
  // reaches slot 0 as the last element beat issues. When nothing lies above, the bottom
  // group is dropped at once and nothing moves.
  assign shift_ready = head_free != '0 && !(stage_valid && stage_beat == SCALE_BEAT && skid_valid);
  assign collapse = shift_ready && head_free == gather_top;
  assign shift = shift_ready && !collapse;
  assign write_slot = collapse ? '0 : gather_top - 6'(shift);
  assign gather_fill = 7'(write_slot) + 7'(gather_pending);
  assign gather_room = gather_fill < 7'(GROUP_BLOCKS);
  assign gather_last = gather_pending && (scale_word[8] || close_at_pending);
  assign gather_end = gather_last || close_now;
  assign gather_read = gather_room && gather_pointer != write_pointer &&
                       !(close_mark && gather_pointer == scale_address);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_pointer <= '0;
      gather_pending <= 1'b0;
      gather_first <= 1'b1;
      gather_top <= '0;
    end else begin
      gather_pending <= gather_read;
      if (gather_read) begin
        gather_pointer <= gather_pointer + 8'd1;
      end
      if (gather_end) begin
        gather_first <= 1'b1;
      end else if (gather_pending) begin
        gather_first <= 1'b0;
      end
      gather_top <= 6'(gather_fill);
    end
  end

  // Gate each slot's clock by its write or move. Only slots above the freed ones move.
  // Odd slots are stored inverted, so that each move takes the register's inverted
  // output as it is, where a register stored true would need an inverter at every bit.
  for (genvar i = 0; i < GROUP_BLOCKS; i++) begin : g_slot
    localparam bit INVERT = i % 2 == 1;

    logic       slot_write;
    logic       slot_move;
    logic       slot_clk;
    logic [9:0] slot_word;
    logic [9:0] slot_stored;

    assign slot_write = gather_pending && write_slot == 6'(i);
    assign slot_move = shift && 6'(i) < write_slot && 6'(i + 1) >= head_free;

    are_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write || slot_move),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    if (i < GROUP_BLOCKS - 1) begin : g_move
      assign slot_word = slot_move ? {gather_starts[i + 1], gather_marks[i + 1], gather_scales[i + 1]} :
                                     {gather_first, scale_word[63], scale_word[7:0]};
    end else begin : g_top
      assign slot_word = {gather_first, scale_word[63], scale_word[7:0]};
    end

    always_ff @(posedge slot_clk) begin
      slot_stored <= INVERT ? ~slot_word : slot_word;
    end

    assign {gather_starts[i], gather_marks[i], gather_scales[i]} = INVERT ? ~slot_stored : slot_stored;
  end

  // Find the end of the bottom group, at the next group's first slot, at the top once the
  // last group read has ended, or with the slot that lands at this edge. Only slots below
  // the top count, since the slots above keep stale marks.
  always_comb begin
    next_found = 1'b0;
    next_start = '0;
    for (int j = GROUP_BLOCKS - 1; j > 0; j--) begin
      if (gather_starts[j] && 6'(j) < gather_top) begin
        next_found = 1'b1;
        next_start = 6'(j);
      end
    end
  end

  assign gather_bypass = !next_found && (!gather_first || gather_top == '0);
  assign gather_done = gather_last || (gather_top != '0 && (next_found || gather_first));
  assign group_length = next_found ? next_start : gather_top + 6'(gather_bypass);

  // Free the bottom group's slots as its scale beat issues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_free <= '0;
    end else if (scale_issue) begin
      head_free <= group_length;
    end else if (collapse) begin
      head_free <= '0;
    end else if (shift) begin
      head_free <= head_free - 6'd1;
    end
  end

  // Keep the block marks of the group in issue, with the slot that lands at this edge,
  // since its slots are written over as the groups above move down
  always_comb begin
    group_marks = gather_marks;
    if (gather_pending) begin
      group_marks[write_slot[4:0]] = scale_word[63];
    end
  end

  always_ff @(posedge clk) begin
    if (scale_issue) begin
      element_marks <= group_marks;
    end else if (element_issue) begin
      element_marks <= element_marks >> 1;
    end
  end

  // Fill the unused slots of a short group with 255. The element count holds the group's
  // length while its scale beat waits in the read stage.
  always_comb begin
    for (int j = 0; j < GROUP_BLOCKS; j++) begin
      scale_beat[j] = 6'(j) < elements_left ? gather_scales[j] : SCALE_END;
    end
  end

  // Learn the start tag from the inbound stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_known <= 1'b0;
      tag <= '0;
    end else if (start_valid) begin
      tag_known <= 1'b1;
      tag <= start_tag;
    end
  end

  // Issue the next beat into the read stage: the start beat once, then for each group its
  // scale beat and its element beats. Only registers decide, so the memory read never
  // waits on the fabric's ready. The stage drains whenever the skid register is empty.
  assign stage_drain = stage_valid && !skid_valid;
  assign stage_free = !stage_valid || !skid_valid;
  assign start_issue = tag_known && !start_sent && stage_free;
  assign element_issue = start_sent && elements_left != '0 && stage_free;
  assign scale_issue = start_sent && elements_left == '0 && gather_done && stage_free && head_free == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_sent <= 1'b0;
      element_pointer <= '0;
      elements_left <= '0;
      stage_valid <= 1'b0;
      stage_beat <= START_BEAT;
      res_out_free <= 1'b0;
    end else begin
      if (start_issue) begin
        start_sent <= 1'b1;
      end
      if (element_issue) begin
        element_pointer <= element_pointer + 8'd1;
        elements_left <= elements_left - 6'd1;
      end else if (scale_issue) begin
        elements_left <= group_length;
      end
      if (start_issue || element_issue || scale_issue) begin
        stage_valid <= 1'b1;
        stage_beat <= start_issue ? START_BEAT : element_issue ? ELEMENT_BEAT : SCALE_BEAT;
      end else if (stage_drain) begin
        stage_valid <= 1'b0;
      end
      res_out_free <= stage_drain && stage_beat == ELEMENT_BEAT;
    end
  end

  always_ff @(posedge clk) begin
    if (start_issue || element_issue || scale_issue) begin
      stage_block <= element_issue && element_marks[0];
    end
  end

  always_comb begin
    case (stage_beat)
      ELEMENT_BEAT: stage_data = element_data;
      SCALE_BEAT: stage_data = scale_beat;
      default: stage_data = {240'd0, tag};
    endcase
  end

  // Move beats through the skid and output registers. The output register takes a beat
  // whenever it is empty or the fabric takes its beat, from the skid register first. The
  // skid register catches the read stage while the output waits, and loads only while it
  // is empty.
  assign skid_fill = output_valid && !mem_out_ready && (skid_valid || stage_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_select <= 1'b0;
    end else begin
      output_valid <= (output_valid && !mem_out_ready) || skid_valid || stage_valid;
      skid_valid <= skid_fill;
      skid_select <= skid_fill;
    end
  end

  are_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= stage_data;
    skid_block <= stage_block;
  end

  // The fabric's ready arrives late in the cycle, so it drives the gate's enable alone,
  // and the empty output register opens the gate through the test enable, which the
  // gate ORs with the enable. The skid selection is a copy of the skid flag that only
  // steers the 256 data bits.
  are_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (mem_out_ready),
    .test_enable (scan_en || !output_valid),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= skid_select ? skid_data : stage_data;
    output_block <= skid_select ? skid_block : stage_block;
  end

  assign mem_out_valid = output_valid;
  assign mem_out_data = output_data;

  // Report each residual of a data block that the fabric takes. The register has no
  // reset, so a beat taken at the edge where a core reset takes effect is still reported.
  always_ff @(posedge clk) begin
    res_out_taken <= output_valid && mem_out_ready && output_block;
  end

endmodule
