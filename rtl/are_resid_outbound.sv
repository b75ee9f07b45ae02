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
  logic                         gather_open;
  logic                         gather_read;
  logic                         gather_pending;
  logic                         gather_last;
  logic                         gather_end;
  logic                         gather_done;
  logic [5:0]                   gather_count;
  logic                         fill_bank;
  logic                         issue_bank;
  logic                         stage_bank;
  logic [1:0]                   bank_ready;
  logic [1:0]                   bank_held;
  logic [1:0][5:0]              bank_length;
  logic [1:0][GROUP_BLOCKS-1:0][7:0] bank_scales;
  logic [1:0][GROUP_BLOCKS-1:0] bank_marks;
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
  assign close_now = close_mark && gather_open && !gather_pending && gather_pointer == write_pointer &&
                     gather_count != '0;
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

  // Gather the scales of each group as its slots are written, one slot a cycle, into one
  // of two banks. The end mark of the slot in flight stops the next read, so no slot is
  // read twice. The gather fills one bank while the other waits for its scale beat, so
  // that the next group is ready when the elements of a shorter group end.
  assign gather_open = !bank_ready[fill_bank] && !bank_held[fill_bank];
  assign gather_last = gather_pending && (scale_word[8] || close_at_pending);
  assign gather_end = gather_last || close_now;
  assign gather_read = gather_open && gather_pointer != write_pointer && !gather_last &&
                       !(close_mark && gather_pointer == scale_address);
  assign gather_done = bank_ready[issue_bank] || (gather_last && fill_bank == issue_bank);
  assign group_length = bank_ready[issue_bank] ? bank_length[issue_bank] : gather_count + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_pointer <= '0;
      gather_pending <= 1'b0;
      gather_count <= '0;
      fill_bank <= 1'b0;
    end else begin
      gather_pending <= gather_read;
      if (gather_read) begin
        gather_pointer <= gather_pointer + 8'd1;
      end
      if (gather_end) begin
        gather_count <= '0;
        fill_bank <= !fill_bank;
      end else if (gather_pending) begin
        gather_count <= gather_count + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gather_pending) begin
      bank_scales[fill_bank][gather_count[4:0]] <= scale_word[7:0];
      bank_marks[fill_bank][gather_count[4:0]] <= scale_word[63];
    end
    if (gather_end) begin
      bank_length[fill_bank] <= gather_last ? gather_count + 6'd1 : gather_count;
    end
  end

  // Free a bank as its scale beat issues, when the beat leaves the read stage at the next
  // edge, before the first new scale lands. Otherwise hold it until the beat leaves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_bank <= 1'b0;
      bank_ready <= '0;
      bank_held <= '0;
    end else begin
      if (gather_end && !(scale_issue && fill_bank == issue_bank)) begin
        bank_ready[fill_bank] <= 1'b1;
      end
      if (stage_drain && stage_beat == SCALE_BEAT) begin
        bank_held[stage_bank] <= 1'b0;
      end
      if (scale_issue) begin
        bank_ready[issue_bank] <= 1'b0;
        bank_held[issue_bank] <= skid_fill;
        issue_bank <= !issue_bank;
      end
    end
  end

  // Keep the block marks of the group in issue, since the gather moves on
  always_comb begin
    group_marks = bank_marks[issue_bank];
    if (gather_pending && fill_bank == issue_bank) begin
      group_marks[gather_count[4:0]] = scale_word[63];
    end
  end

  always_ff @(posedge clk) begin
    if (scale_issue) begin
      element_marks <= group_marks;
      stage_bank <= issue_bank;
    end else if (element_issue) begin
      element_marks <= element_marks >> 1;
    end
  end

  // Fill the unused slots of a short group with 255
  always_comb begin
    for (int j = 0; j < GROUP_BLOCKS; j++) begin
      scale_beat[j] = 6'(j) < bank_length[stage_bank] ? bank_scales[stage_bank][j] : SCALE_END;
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
  assign scale_issue = start_sent && elements_left == '0 && gather_done && stage_free;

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
