// Pop to egress latency testbench

module are_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import are_pkg::*;
  import are_tb_pkg::*;

  localparam int FIRST_TAG = 40;
  localparam int BLOCKS = 256;
  localparam int MIN_BLOCKS = 200;
  localparam int ANSWER_EVERY = 32;
  localparam int RING_SLOTS = 16;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int BANKS = 5;

  // clocks and resets
  bit core_clk = '0;
  bit [3:0] d2d_clk = '0;
  bit ring_clk = '0;
  bit core_rst_n = '0;
  bit [3:0] d2d_rst_n = '0;
  bit ring_rst_n = '0;

  // die-to-die pins
  logic [3:0] d2d_valid = '0;
  logic [255:0] d2d_data [4] = '{default: '0};
  logic [7:0] d2d_scale [4] = '{default: '0};
  logic [15:0] d2d_tag [4] = '{default: '0};
  logic [1:0] d2d_type [4] = '{default: '0};
  wire [3:0] d2d_credit;

  // ring pins
  logic ring_credit = '0;
  wire ring_valid;
  wire [1:0] ring_type;
  wire [15:0] ring_tag;
  wire [7:0] ring_scale;
  wire [255:0] ring_data;

  // memory fabric pins, outbound always ready
  logic mem_in_valid = '0;
  logic [255:0] mem_in_data = '0;
  logic mem_out_ready = 1'b1;
  wire mem_in_ready;
  wire mem_out_valid;
  wire [255:0] mem_out_data;

  // scan pins, idle
  logic scan_en = '0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  wire [TOP_CHAINS-1:0] scan_out;

  are_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .d2d0_clk      (d2d_clk[0]),
    .d2d0_rst_n    (d2d_rst_n[0]),
    .d2d0_valid    (d2d_valid[0]),
    .d2d0_data     (d2d_data[0]),
    .d2d0_scale    (d2d_scale[0]),
    .d2d0_tag      (d2d_tag[0]),
    .d2d0_type     (d2d_type[0]),
    .d2d0_credit   (d2d_credit[0]),
    .d2d1_clk      (d2d_clk[1]),
    .d2d1_rst_n    (d2d_rst_n[1]),
    .d2d1_valid    (d2d_valid[1]),
    .d2d1_data     (d2d_data[1]),
    .d2d1_scale    (d2d_scale[1]),
    .d2d1_tag      (d2d_tag[1]),
    .d2d1_type     (d2d_type[1]),
    .d2d1_credit   (d2d_credit[1]),
    .d2d2_clk      (d2d_clk[2]),
    .d2d2_rst_n    (d2d_rst_n[2]),
    .d2d2_valid    (d2d_valid[2]),
    .d2d2_data     (d2d_data[2]),
    .d2d2_scale    (d2d_scale[2]),
    .d2d2_tag      (d2d_tag[2]),
    .d2d2_type     (d2d_type[2]),
    .d2d2_credit   (d2d_credit[2]),
    .d2d3_clk      (d2d_clk[3]),
    .d2d3_rst_n    (d2d_rst_n[3]),
    .d2d3_valid    (d2d_valid[3]),
    .d2d3_data     (d2d_data[3]),
    .d2d3_scale    (d2d_scale[3]),
    .d2d3_tag      (d2d_tag[3]),
    .d2d3_type     (d2d_type[3]),
    .d2d3_credit   (d2d_credit[3]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_credit   (ring_credit),
    .ring_valid    (ring_valid),
    .ring_type     (ring_type),
    .ring_tag      (ring_tag),
    .ring_scale    (ring_scale),
    .ring_data     (ring_data),
    .mem_in_valid  (mem_in_valid),
    .mem_in_data   (mem_in_data),
    .mem_in_ready  (mem_in_ready),
    .mem_out_valid (mem_out_valid),
    .mem_out_data  (mem_out_data),
    .mem_out_ready (mem_out_ready)
  );

  // Points of measurement inside the design
  wire [3:0] pop_valid = dut.pop_valid;
  wire pop_op_valid = dut.op_valid;
  wire [1:0] pop_op_code = dut.op_code;
  wire [15:0] pop_op_tag = dut.op_tag;
  wire [BANKS-1:0] egress_write;
  wire [63:0] egress_header = dut.u_egress.g_bank[4].u_ram.u_ram.wdata_in;

  assign egress_write[0] = dut.u_egress.g_bank[0].u_ram.u_ram.wen_in;
  assign egress_write[1] = dut.u_egress.g_bank[1].u_ram.u_ram.wen_in;
  assign egress_write[2] = dut.u_egress.g_bank[2].u_ram.u_ram.wen_in;
  assign egress_write[3] = dut.u_egress.g_bank[3].u_ram.u_ram.wen_in;
  assign egress_write[4] = dut.u_egress.g_bank[4].u_ram.u_ram.wen_in;

  // One pop waiting for its egress write
  typedef struct {
    longint edge_index;
    bit answer;
    logic [15:0] tag;
  } pop_t;

  entry_t table_mem [TABLE_MAX];
  int table_size = 0;
  int limit = 0;
  int error_count = 0;
  longint core_edges = 0;
  bit powered = '0;

  pop_t pending [$];
  int blocks_done = 0;
  int answers_done = 0;
  int block_min = 1000;
  int block_max = 0;
  int answer_min = 1000;
  int answer_max = 0;

  // Count and print a failure
  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Look up the table line of a tag
  function automatic entry_t table_line(int tag);
    return table_mem[tag % table_size];
  endfunction

  // Clocks, each port and the ring with its own phase

  initial begin
    #0.050;
    forever begin
      core_clk = 1'b1;
      #0.454;
      core_clk = 1'b0;
      #0.455;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : port_clock
    initial begin
      #(0.137 + 0.211 * p);
      forever begin
        d2d_clk[p] = 1'b1;
        #0.5;
        d2d_clk[p] = 1'b0;
        #0.5;
      end
    end
  end

  initial begin
    #0.413;
    forever begin
      ring_clk = 1'b1;
      #0.5;
      ring_clk = 1'b0;
      #0.5;
    end
  end

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
  end

  // Port senders

  typedef struct {
    bit answer;
    int tag;
  } send_t;

  send_t send_q [4][$];
  int credits [4] = '{default: 0};

  for (genvar p = 0; p < 4; p++) begin : sender
    always @(negedge d2d_clk[p]) begin
      send_t item;
      block_t block;

      if (!d2d_rst_n[p]) begin
        credits[p] = 0;
        d2d_valid[p] = 1'b0;
      end else begin
        if (d2d_credit[p] === 1'b1) begin
          credits[p]++;
        end
        if (send_q[p].size() > 0 && credits[p] > 0) begin
          item = send_q[p].pop_front();
          credits[p]--;
          d2d_valid[p] = 1'b1;
          if (item.answer) begin
            d2d_type[p] = TYPE_CFG_READ;
            d2d_tag[p] = item.tag[15:0];
            d2d_data[p] = '0;
            d2d_scale[p] = '0;
          end else begin
            block = field(table_line(item.tag), p);
            d2d_type[p] = TYPE_DATA;
            d2d_tag[p] = item.tag[15:0];
            d2d_data[p] = block_data(block);
            d2d_scale[p] = block_scale(block);
          end
        end else begin
          d2d_valid[p] = 1'b0;
        end
      end
    end
  end

  // Inbound residual stream: a start beat, then groups of 32 blocks

  int in_beat = -1;
  int in_group_tag = FIRST_TAG;
  bit in_taken = '0;

  always @(negedge core_clk) begin
    block_t block;

    if (!core_rst_n) begin
      in_beat = -1;
      in_group_tag = FIRST_TAG;
      in_taken = 1'b0;
      mem_in_valid = 1'b0;
    end else begin
      // Step to the next beat once the last rising edge took the current one
      if (in_taken) begin
        if (in_beat == 32) begin
          in_beat = 0;
          in_group_tag += 32;
        end else begin
          in_beat++;
        end
      end

      if (in_beat < 0) begin
        mem_in_data = {240'd0, 16'(FIRST_TAG)};
      end else if (in_beat == 0) begin
        for (int j = 0; j < 32; j++) begin
          block = field(table_line(in_group_tag + j), FIELD_INBOUND);
          mem_in_data[8 * j +: 8] = block_scale(block);
        end
      end else begin
        mem_in_data = block_data(field(table_line(in_group_tag + in_beat - 1), FIELD_INBOUND));
      end
      mem_in_valid = 1'b1;

      // The ready output is registered, so its value now holds at the next rising edge
      in_taken = mem_in_ready === 1'b1;
    end
  end

  // Ring receiver, returning a credit for each block it takes

  int ring_outstanding = 0;
  int ring_settle = 0;

  always @(negedge ring_clk) begin
    ring_credit = 1'b0;
    if (!ring_rst_n) begin
      ring_outstanding = 0;
      ring_settle = 0;
    end else begin
      if (ring_valid === 1'b1 && ring_outstanding > 0) begin
        ring_outstanding--;
      end
      if (ring_settle < 20) begin
        ring_settle++;
      end else if (ring_outstanding < RING_SLOTS) begin
        ring_credit = 1'b1;
        ring_outstanding++;
      end
    end
  end

  // Measure each pop against its egress write

  // A register seen at the falling edge holds what the last rising edge captured, and a
  // write enable seen there is sampled by the next rising edge.
  always @(negedge core_clk) begin
    pop_t pop;
    int latency;
    bit answer;

    if (powered && $isunknown({pop_valid, egress_write})) begin
      report_error($sformatf("pop_valid %b or egress write enables %b unknown", pop_valid, egress_write));
    end

    if (powered && pop_valid !== 4'b0000) begin
      if (pop_op_valid === 1'b1 && pop_op_code === OP_DATA && pop_valid === 4'b1111) begin
        pending.push_back('{edge_index: core_edges, answer: 1'b0, tag: pop_op_tag});
      end else if (pop_op_valid === 1'b1 && pop_op_code === OP_CONFIG && pop_valid === 4'b0001) begin
        pending.push_back('{edge_index: core_edges, answer: 1'b1, tag: pop_op_tag});
      end else begin
        report_error($sformatf("pop %b with no ring output (operation valid %b, code %0d)", pop_valid,
                               pop_op_valid, pop_op_code));
      end
    end

    if (powered && egress_write !== '0) begin
      answer = egress_header[25:24] != 2'd0;
      if (egress_write !== '1) begin
        report_error($sformatf("egress banks disagree on the write: %b", egress_write));
      end else if (pending.size() == 0) begin
        report_error($sformatf("egress write of tag %0d with no pop waiting", egress_header[15:0]));
      end else begin
        pop = pending.pop_front();
        latency = int'(core_edges + 1 - pop.edge_index);
        if (pop.answer != answer || pop.tag !== egress_header[15:0]) begin
          report_error($sformatf("egress write of tag %0d (answer %0d) follows the pop of tag %0d (answer %0d)",
                                 egress_header[15:0], answer, pop.tag, pop.answer));
        end else if (answer) begin
          answers_done++;
          answer_min = latency < answer_min ? latency : answer_min;
          answer_max = latency > answer_max ? latency : answer_max;
        end else begin
          blocks_done++;
          block_min = latency < block_min ? latency : block_min;
          block_max = latency > block_max ? latency : block_max;
          if (blocks_done % 64 == 0) begin
            $display("latency: %0d data blocks written, %0d to %0d cycles so far", blocks_done, block_min,
                     block_max);
          end
        end
      end
    end
  end

  // Stimulus

  initial begin
    string path;
    int answers;
    int cycles;
    int worst;

    if (!$value$plusargs("limit=%d", limit)) begin
      $display("ERROR: no +limit given");
      $display("LATENCY FAIL");
      $finish;
    end
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/random.hex";
    end

    // Read the vector table
    for (int i = 0; i < TABLE_MAX; i++) begin
      table_mem[i] = '1;
    end
    $readmemh(path, table_mem);
    while (table_size < TABLE_MAX && table_mem[table_size] !== '1) begin
      table_size++;
    end
    $display("latency: %0d table lines from %s, limit %0d core cycles", table_size, path, limit);
    if (table_size == 0) begin
      $display("ERROR: no vector table read");
      $display("LATENCY FAIL");
      $finish;
    end

    // Power up with every reset asserted together
    repeat (20) @(posedge core_clk);
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        @(negedge d2d_clk[0]);
        d2d_rst_n[0] = 1'b1;
      end
      begin
        @(negedge d2d_clk[1]);
        d2d_rst_n[1] = 1'b1;
      end
      begin
        @(negedge d2d_clk[2]);
        d2d_rst_n[2] = 1'b1;
      end
      begin
        @(negedge d2d_clk[3]);
        d2d_rst_n[3] = 1'b1;
      end
    join
    repeat (8) @(posedge core_clk);
    powered = 1'b1;

    // Let the links and the ring come up before the first block
    repeat (200) @(posedge core_clk);

    // Queue the blocks on all four ports, with a register read ahead of every 32nd block
    answers = 0;
    for (int t = FIRST_TAG; t < FIRST_TAG + BLOCKS; t++) begin
      if ((t - FIRST_TAG) % ANSWER_EVERY == ANSWER_EVERY / 2) begin
        send_q[0].push_back('{answer: 1'b1, tag: answers % 8});
        answers++;
      end
      for (int p = 0; p < 4; p++) begin
        send_q[p].push_back('{answer: 1'b0, tag: t});
      end
    end
    $display("latency: %0d data blocks and %0d register reads queued from tag %0d", BLOCKS, answers, FIRST_TAG);

    // Wait for every write
    cycles = 0;
    while ((blocks_done < BLOCKS || answers_done < answers) && cycles < WATCHDOG_CYCLES && error_count == 0) begin
      @(posedge core_clk);
      cycles++;
    end
    repeat (40) @(posedge core_clk);
    if (blocks_done < BLOCKS || answers_done < answers || pending.size() > 0) begin
      report_error($sformatf("%0d of %0d blocks and %0d of %0d answers written, %0d pops waiting", blocks_done,
                             BLOCKS, answers_done, answers, pending.size()));
    end
    if (blocks_done < MIN_BLOCKS) begin
      report_error($sformatf("only %0d data blocks measured, at least %0d needed", blocks_done, MIN_BLOCKS));
    end

    // Report the figures
    $display("latency: data blocks %0d, from %0d to %0d cycles", blocks_done, block_min, block_max);
    $display("latency: configuration answers %0d, from %0d to %0d cycles", answers_done, answer_min, answer_max);
    worst = block_max > answer_max ? block_max : answer_max;
    $display("latency_cycles %0d", worst);
    if (error_count == 0 && blocks_done > 0 && worst <= limit) begin
      $display("LATENCY PASS");
    end else begin
      if (worst > limit) begin
        $display("ERROR: %0d cycles exceeds the limit of %0d", worst, limit);
      end
      $display("LATENCY FAIL");
    end
    $finish;
  end

endmodule
