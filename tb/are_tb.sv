// Buncrana-ARE top-level testbench

module are_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import are_pkg::*;
  import are_tb_pkg::*;

  localparam int RING_SLOTS = 16;
  localparam int RING_SETTLE = 8;
  localparam int RESET_GRACE = 4;
  localparam int CROSS_GRACE = 8;
  localparam real WATCHDOG_NS = 40000.0;
  localparam real RESIDUAL_WATCHDOG_NS = 80000.0;
  localparam int SWEEP_FIRST = 1;
  localparam int SWEEP_LAST = 24;
  localparam int PHASE_STEPS = 11;
  localparam int PHASE_WAIT = 163;

  // clocks and resets
  bit core_clk = '0;
  bit [3:0] d2d_clk = '0;
  bit ring_clk = '0;
  bit core_rst_n = '0;
  bit [3:0] d2d_rst_n = '0;
  bit ring_rst_n = '0;
  real core_period_ns = 0.0;
  real port_period_ns = 0.0;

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

  // memory fabric pins
  logic mem_in_valid = '0;
  logic [255:0] mem_in_data = '0;
  logic mem_out_ready = '0;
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

  // Run state

  string test_name;
  int error_count = 0;
  bit powered = '0;
  bit finished = '0;
  real watchdog_end_ns = WATCHDOG_NS;
  longint core_cycles = 0;

  // vector table, and lines built by the run for single tags
  entry_t table_mem [TABLE_MAX];
  int table_size = 0;
  entry_t directed_line [int];

  // random patterns, one generator per user so runs repeat exactly
  int unsigned random_state [8] = '{default: 0};

  // port senders
  send_item_t send_q [4][$];
  int credits [4] = '{default: 0};
  int credit_pulses [4] = '{default: 0};
  int credit_waits [4] = '{default: 0};
  int sender_next_tag [4] = '{default: 0};
  int last_queued_tag [4] = '{default: -1};
  int send_gap_pct = 0;
  bit feed_on = '0;
  int feed_next [4] = '{default: 0};
  int feed_last = 0;

  // ring receiver
  int ring_outstanding = 0;
  int ring_unsure = 0;
  int ring_release_edges = 0;
  int ring_fill = 0;
  int ring_drain_pct = 100;
  int ring_slots = RING_SLOTS;
  bit ring_hold = '0;
  int ring_extra_credits = 0;
  int ring_blocks = 0;
  int ring_data_count = 0;
  int ring_reference = 0;
  int last_ring_tag = 0;
  bit have_ring_tag = '0;
  bit ring_seen [int];
  real ring_marks [int];

  // memory fabric
  int fabric_start = 0;
  int in_state = 0;
  int in_tag = 0;
  int in_index = 0;
  int in_group = 0;
  int in_groups [$];
  int in_gap_pct = 0;
  bit in_pending = '0;
  logic [255:0] in_beat = '0;
  logic [255:0] in_scale_beat = '0;
  bit in_block = '0;
  int out_ready_pct = 100;
  bit out_block = '0;
  int out_state = 0;
  int out_next_tag = 0;
  int out_index = 0;
  int out_group = 0;
  logic [7:0] out_scales [32] = '{default: '0};
  int out_groups [$];
  int out_beats = 0;
  bit out_waiting = '0;
  logic [255:0] out_waiting_beat = '0;
  byte out_kind [int];
  int epoch_start_tag = 0;
  int epoch_out_count = 0;
  bit out_any_group = '0;
  int out_run_left = 0;
  bit config_cut_used [$];

  // residuals that the fabric holds, by tag
  bit fabric_keeps = '0;
  block_t fabric_store [int];
  block_t fabric_sent [int];
  int fabric_taken_end = 0;

  // configuration answers and register model
  config_item_t config_q [$];
  logic [31:0] register_answer [int];
  logic [16:0] bucket_model = '0;
  int blocks_model = 0;
  bit blocks_exact = 1'b1;

  // figures
  int latency_tag = -1;
  real latency_write_ns = 0.0;
  real latency_ring_ns = 0.0;

  // Common functions

  // Count and print a failure, and end the run after twenty of them
  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Draw a percentage from one generator
  function automatic bit chance(int which, int pct);
    random_state[which] = xorshift(random_state[which]);
    return (random_state[which] % 100) < pct;
  endfunction

  function automatic int unsigned draw(int which);
    random_state[which] = xorshift(random_state[which]);
    return random_state[which];
  endfunction

  // Tell whether every lane of a line holds a NaN element in some port
  function automatic bit every_lane_nan(entry_t line);
    block_t block;
    bit lane_nan;
    for (int i = 0; i < 32; i++) begin
      lane_nan = 0;
      for (int p = 0; p < 4; p++) begin
        block = field(line, p);
        if (block[8 + 8 * i +: 7] == 7'h7F) begin
          lane_nan = 1;
        end
      end
      if (!lane_nan) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Look up one table line by tag
  function automatic entry_t table_line(int tag);
    logic [15:0] pin_tag;
    if (directed_line.exists(tag)) begin
      return directed_line[tag];
    end
    pin_tag = tag[15:0];
    return table_mem[int'(pin_tag) % table_size];
  endfunction

  // Describe the first differing element of two blocks
  function automatic string block_difference(block_t got, block_t expected);
    if (got[7:0] !== expected[7:0]) begin
      return $sformatf("scale %02h, expected %02h", got[7:0], expected[7:0]);
    end
    for (int i = 0; i < 32; i++) begin
      if (got[8 + 8 * i +: 8] !== expected[8 + 8 * i +: 8]) begin
        return $sformatf("element %0d is %02h, expected %02h", i, got[8 + 8 * i +: 8],
                         expected[8 + 8 * i +: 8]);
      end
    end
    return "no difference";
  endfunction

  // Wait for edges of one port clock
  task automatic port_cycles(int port, int count);
    repeat (count) begin
      case (port)
        0: @(negedge d2d_clk[0]);
        1: @(negedge d2d_clk[1]);
        2: @(negedge d2d_clk[2]);
        default: @(negedge d2d_clk[3]);
      endcase
    end
  endtask

  task automatic core_cycles_wait(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Clocks

  initial begin
    int total_ps;
    int high_ps;
    core_period_ns = 0.909;
    port_period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("core clock period %0.3f ns", core_period_ns);
    end
    total_ps = int'(core_period_ns * 1000.0);
    high_ps = total_ps / 2;
    #0.050;
    forever begin
      core_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      core_clk = 1'b0;
      #(real'(total_ps - high_ps) / 1000.0);
    end
  end

  // Offset every port and the ring by its own phase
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
    core_cycles <= core_cycles + 1;
  end

  // Count edges from a reset pin going low until the design's logic has surely entered
  // reset, which takes up to RESET_GRACE edges and can outlast a short pulse. The
  // fabric and ring models stay idle until the count ends. A pin that falls again
  // before the count has ended starts it again, because the logic can leave reset for a
  // cycle in between with its handshake outputs still high.
  int core_age = 0;
  int ring_age = 0;
  bit core_pin_last = '0;
  bit ring_pin_last = '0;

  always @(posedge core_clk) begin
    core_age <= !core_rst_n ? (core_pin_last ? 1 : core_age + 1) :
                (core_age > 0 && core_age <= RESET_GRACE) ? core_age + 1 : 0;
    core_pin_last <= core_rst_n;
  end

  always @(posedge ring_clk) begin
    ring_age <= !ring_rst_n ? (ring_pin_last ? 1 : ring_age + 1) :
                (ring_age > 0 && ring_age <= RESET_GRACE) ? ring_age + 1 : 0;
    ring_pin_last <= ring_rst_n;
  end

  // A port may still return a credit in the first edges after its pin falls, before the
  // reset has acted. Such a credit is forgotten with the rest.
  int port_age [4] = '{default: 0};
  bit port_pin_last [4] = '{default: 1'b0};

  for (genvar p = 0; p < 4; p++) begin : port_reset_age
    always @(posedge d2d_clk[p]) begin
      port_age[p] <= !d2d_rst_n[p] ? (port_pin_last[p] ? 1 : port_age[p] + 1) :
                     (port_age[p] > 0 && port_age[p] <= RESET_GRACE) ? port_age[p] + 1 : 0;
      port_pin_last[p] <= d2d_rst_n[p];
    end
  end

  // Port senders

  for (genvar p = 0; p < 4; p++) begin : sender
    always @(negedge d2d_clk[p]) begin
      send_item_t item;
      entry_t line;
      block_t block;

      // Top up the queue while streaming
      if (feed_on && send_q[p].size() < 3 && feed_next[p] <= feed_last) begin
        send_q[p].push_back('{tag: feed_next[p], kind: TYPE_DATA, pin_tag: feed_next[p][15:0], value: 0});
        last_queued_tag[p] = feed_next[p];
        feed_next[p]++;
      end

      if (!d2d_rst_n[p] || port_age[p] != 0) begin
        credits[p] = 0;
        d2d_valid[p] = 1'b0;
      end else begin
        if (d2d_credit[p] === 1'b1) begin
          credits[p]++;
          credit_pulses[p]++;
          if (credits[p] == PORT_CREDITS + 1) begin
            report_error($sformatf("port %0d holds %0d credits, more than %0d", p, credits[p], PORT_CREDITS));
          end
        end

        if (send_q[p].size() > 0 && credits[p] > 0 && !chance(p, send_gap_pct)) begin
          item = send_q[p].pop_front();
          credits[p]--;
          d2d_valid[p] = 1'b1;
          d2d_type[p] = item.kind;
          d2d_tag[p] = item.pin_tag;
          if (item.kind == TYPE_DATA) begin
            line = table_line(item.tag);
            block = field(line, p);
            d2d_data[p] = block_data(block);
            d2d_scale[p] = block_scale(block);
            sender_next_tag[p] = item.tag + 1;
            if (item.tag == latency_tag && $realtime + port_period_ns / 2 > latency_write_ns) begin
              latency_write_ns = $realtime + port_period_ns / 2;
            end
          end else begin
            d2d_data[p] = {draw(p), draw(p), draw(p), draw(p), draw(p), draw(p), draw(p), item.value};
            d2d_scale[p] = draw(p);
            if (p == 0 && (item.kind == TYPE_CFG_WRITE || item.kind == TYPE_CFG_READ)) begin
              config_cut_used.push_back(1'b0);
            end
          end
        end else begin
          if (send_q[p].size() > 0 && credits[p] == 0) begin
            credit_waits[p]++;
          end
          d2d_valid[p] = 1'b0;
          d2d_data[p] = ~d2d_data[p];
          d2d_tag[p] = draw(p);
          d2d_type[p] = draw(p);
        end
      end
    end
  end

  // Ring receiver and scoreboard

  function automatic string access_name(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  // Check one configuration answer against the register model
  function automatic void check_answer();
    config_item_t item;
    logic [31:0] expected;
    bit error_bit;

    if (config_q.size() == 0) begin
      report_error($sformatf("configuration answer for address %04h with none outstanding", ring_tag));
      return;
    end
    item = config_q.pop_front();
    if (config_cut_used.size() > 0) begin
      void'(config_cut_used.pop_front());
    end
    error_bit = item.address >= REGISTER_COUNT;

    if (ring_type !== (item.write ? 2'd1 : 2'd2) || ring_tag !== item.address) begin
      report_error($sformatf("answer type %0d address %04h, expected type %0d address %04h", ring_type, ring_tag,
                             item.write ? 1 : 2, item.address));
    end
    if (ring_data[255:32] !== '0 || ring_scale !== {7'b0, error_bit}) begin
      report_error($sformatf("answer for %04h has scale %02h and upper data %0h", item.address, ring_scale,
                             ring_data[255:32]));
    end
    if (have_ring_tag && last_ring_tag > item.after_tag) begin
      report_error($sformatf("answer for %04h came after data tag %0d, queued behind tag %0d", item.address,
                             last_ring_tag, item.after_tag));
    end

    // Work out the value, or take it for the run to judge
    expected = ring_data[31:0];
    if (error_bit) begin
      expected = 32'h0;
    end else begin
      case (item.address)
        REG_ID: expected = ID_VALUE;
        REG_BUCKET: begin
          if (item.write) begin
            bucket_model = item.value[16:0];
          end
          expected = {16'h0, bucket_model[15:0]};
        end
        REG_SEED: expected = 32'h0;
        default: begin
          if (item.write) begin
            expected = 32'h0;
            if (item.address == REG_BLOCKS) begin
              blocks_model = 0;
              blocks_exact = 1'b1;
            end
          end else if (item.address == REG_BLOCKS && blocks_exact) begin
            expected = blocks_model;
          end
        end
      endcase
    end
    if (ring_data[31:0] !== expected) begin
      report_error($sformatf("%0s of register %04h answered %08h, expected %08h", access_name(item.write),
                             item.address, ring_data[31:0], expected));
    end
    register_answer[item.address] = ring_data[31:0];
  endfunction

  // Check one data block against its table line
  function automatic void check_ring_block();
    int tag;
    block_t expected;

    tag = unwrap(ring_tag, have_ring_tag ? last_ring_tag : ring_reference);
    expected = field(table_line(tag), FIELD_OUTPUT);
    if (have_ring_tag && tag <= last_ring_tag) begin
      report_error($sformatf("ring block tag %0d follows tag %0d", tag, last_ring_tag));
    end
    if ({ring_data, ring_scale} !== expected) begin
      report_error($sformatf("ring block tag %0d: %s", tag, block_difference({ring_data, ring_scale}, expected)));
    end
    if (config_q.size() > 0 && tag > config_q[0].after_tag) begin
      report_error($sformatf("ring block tag %0d overtook the answer for %04h", tag, config_q[0].address));
    end
    if (tag == latency_tag) begin
      latency_ring_ns = $realtime - port_period_ns / 2;
    end
    if (ring_seen.exists(tag)) begin
      report_error($sformatf("ring block tag %0d reached the ring twice", tag));
    end

    // The table's output holds only for the table's inbound residual
    if (fabric_keeps && !fabric_sent.exists(tag)) begin
      report_error($sformatf("ring block tag %0d left before the fabric sent its residual", tag));
    end else if (fabric_keeps && fabric_sent[tag] !== field(table_line(tag), FIELD_INBOUND)) begin
      report_error($sformatf("ring block tag %0d has no reference, the fabric sent it a residual other than the table's",
                             tag));
    end
    if (ring_marks.exists(tag)) begin
      ring_marks[tag] = $realtime;
    end
    ring_seen[tag] = 1'b1;
    last_ring_tag = tag;
    have_ring_tag = 1'b1;
    ring_data_count++;
    if (tag >= epoch_start_tag) begin
      blocks_model++;
    end
  endfunction

  // Judge ring output only after the ring pin has been released once. Until then the ring
  // registers hold whatever they started with, and the reset rule below holds ring_valid low
  // from RESET_GRACE edges after the pin.
  bit ring_released = '0;

  always @(negedge ring_clk) begin
    if (ring_rst_n) begin
      ring_released = 1'b1;
    end

    // Take a block against a credit, also one sent just after the reset pin went low
    if (ring_valid === 1'b1 && ring_released) begin
      ring_blocks++;
      if (ring_outstanding > 0) begin
        ring_outstanding--;
      end else if (ring_unsure > 0) begin
        ring_unsure--;
      end else begin
        report_error("ring block sent without a credit");
      end
      ring_fill++;
      case (ring_type)
        2'd0: check_ring_block();
        2'd1, 2'd2: check_answer();
        default: report_error($sformatf("ring type %0d", ring_type));
      endcase
    end

    // Forget every credit once the ring logic is surely in reset
    if (ring_age == RESET_GRACE + 1) begin
      ring_outstanding = 0;
      ring_unsure = 0;
      ring_fill = 0;
    end

    ring_credit = 1'b0;
    if (!ring_rst_n) begin
      ring_release_edges = 0;
    end else begin
      // Drain the receive buffer and return its slots as credits
      if (ring_fill > 0 && chance(4, ring_drain_pct)) begin
        ring_fill--;
      end
      if (ring_release_edges < RING_SETTLE) begin
        // The design may ignore pulses in the first cycles after a ring reset, so
        // the first-cycle pulse is sent but counted only as a possible credit.
        if (ring_release_edges == 0) begin
          ring_credit = 1'b1;
          ring_unsure = 1;
        end
        ring_release_edges++;
      end else if (ring_age == 0 && ring_outstanding + ring_fill < ring_slots &&
                   (!ring_hold || ring_extra_credits > 0)) begin
        ring_credit = 1'b1;
        ring_outstanding++;
        if (ring_hold) begin
          ring_extra_credits--;
        end
      end
    end
  end

  // Memory fabric, inbound

  localparam int STREAM_START = 0;
  localparam int STREAM_SCALES = 1;
  localparam int STREAM_ELEMENTS = 2;

  // Return the residual that the fabric sends for a tag, its own where it keeps one
  function automatic block_t fabric_residual(int tag);
    if (fabric_keeps && fabric_store.exists(tag)) begin
      return fabric_store[tag];
    end
    return field(table_line(tag), FIELD_INBOUND);
  endfunction

  // Build the beat that the inbound stream presents next
  function automatic logic [255:0] inbound_beat();
    logic [255:0] beat;
    block_t block;
    beat = '0;
    case (in_state)
      STREAM_START: beat[15:0] = fabric_start[15:0];
      STREAM_SCALES: begin
        for (int j = 0; j < 32; j++) begin
          block = fabric_residual(in_tag + j);
          beat[8 * j +: 8] = j < in_group ? block_scale(block) : 8'hFF;
        end
      end
      default: beat = block_data(fabric_residual(in_tag + in_index));
    endcase
    return beat;
  endfunction

  always @(negedge core_clk) begin
    if (!core_rst_n || core_age != 0) begin
      in_state = STREAM_START;
      in_tag = fabric_start;
      in_index = 0;
      in_pending = 1'b0;
      mem_in_valid = 1'b0;
    end else begin
      if (!in_pending && !in_block && !chance(5, in_gap_pct)) begin
        if (in_state == STREAM_SCALES) begin
          in_group = in_groups.size() > 0 ? in_groups[0] : 32;
        end
        in_beat = inbound_beat();
        in_pending = 1'b1;
      end
      mem_in_valid = in_pending;
      mem_in_data = in_beat;

      // A beat driven now with ready high is taken at the next edge
      if (in_pending && mem_in_ready === 1'b1) begin
        in_pending = 1'b0;
        case (in_state)
          STREAM_START: in_state = STREAM_SCALES;
          STREAM_SCALES: begin
            in_scale_beat = in_beat;
            if (in_group > 0) begin
              in_state = STREAM_ELEMENTS;
            end else begin
              void'(in_groups.pop_front());
            end
          end
          default: begin
            fabric_sent[in_tag + in_index] = {in_beat, in_scale_beat[8 * in_index +: 8]};
            in_index++;
            if (in_index == in_group) begin
              in_tag += in_group;
              in_index = 0;
              in_state = STREAM_SCALES;
              if (in_groups.size() > 0) begin
                void'(in_groups.pop_front());
              end
            end
          end
        endcase
      end
    end
  end

  // Memory fabric, outbound

  // Sort one outbound residual by the table line it matches
  function automatic void check_outbound(logic [255:0] elements);
    block_t got;
    block_t computed;
    block_t passed;
    int tag;

    tag = out_next_tag;
    got = {elements, out_scales[out_index]};
    computed = field(table_line(tag), FIELD_OUTBOUND);
    passed = field(table_line(tag), FIELD_INBOUND);
    if (got === computed && got === passed) begin
      out_kind[tag] = KIND_EITHER;
    end else if (got === computed) begin
      out_kind[tag] = KIND_DATA;
    end else if (got === passed) begin
      out_kind[tag] = KIND_PASS;
    end else begin
      report_error($sformatf("outbound residual tag %0d: %s", tag, block_difference(got, computed)));
    end
    fabric_store[tag] = got;
    fabric_taken_end = tag + 1;
    out_next_tag++;
    epoch_out_count++;
  endfunction

  // Let the oldest configuration packet in flight that has not closed a group yet explain an
  // outbound group closed early
  function automatic bit take_config_cut();
    foreach (config_cut_used[i]) begin
      if (!config_cut_used[i]) begin
        config_cut_used[i] = 1'b1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Check the framing of one outbound beat
  function automatic void outbound_beat(logic [255:0] beat);
    int expected_group;
    case (out_state)
      STREAM_START: begin
        if (beat !== {240'h0, fabric_start[15:0]}) begin
          report_error($sformatf("outbound start beat %0h, expected tag %0d", beat, fabric_start[15:0]));
        end
        out_next_tag = fabric_start;
        out_state = STREAM_SCALES;
      end
      STREAM_SCALES: begin
        out_group = 32;
        for (int j = 31; j >= 0; j--) begin
          out_scales[j] = beat[8 * j +: 8];
          if (beat[8 * j +: 8] == 8'hFF) begin
            out_group = j;
          end
        end
        for (int j = out_group; j < 32; j++) begin
          if (beat[8 * j +: 8] !== 8'hFF) begin
            report_error($sformatf("outbound group of %0d blocks has scale %02h in slot %0d", out_group,
                                   beat[8 * j +: 8], j));
          end
        end
        // A configuration packet closes the open group early, and the next group still ends
        // where this one would have
        if (out_run_left > 0) begin
          expected_group = out_run_left;
        end else begin
          expected_group = out_groups.size() > 0 ? out_groups.pop_front() : 32;
        end
        out_run_left = 0;
        if (out_group > 0 && out_group < expected_group && take_config_cut()) begin
          out_run_left = expected_group - out_group;
        end else if (out_group != expected_group && !out_any_group) begin
          report_error($sformatf("outbound group from tag %0d has %0d blocks, expected %0d", out_next_tag,
                                 out_group, expected_group));
        end
        if (out_group == 0) begin
          report_error("empty outbound group");
        end
        out_index = 0;
        out_state = out_group == 0 ? STREAM_SCALES : STREAM_ELEMENTS;
      end
      default: begin
        check_outbound(beat);
        out_index++;
        if (out_index == out_group) begin
          out_state = STREAM_SCALES;
        end
      end
    endcase
  endfunction

  always @(negedge core_clk) begin
    if (!core_rst_n || core_age != 0) begin
      out_state = STREAM_START;
      out_run_left = 0;
      out_waiting = 1'b0;
      mem_out_ready = 1'b0;
    end else begin
      // An offered beat stays unchanged until it is taken
      if (out_waiting && (mem_out_valid !== 1'b1 || mem_out_data !== out_waiting_beat)) begin
        report_error("outbound beat withdrawn or changed before it was taken");
      end

      mem_out_ready = !out_block && chance(6, out_ready_pct);
      out_waiting = mem_out_valid === 1'b1 && !mem_out_ready;
      out_waiting_beat = mem_out_data;
      if (mem_out_valid === 1'b1 && mem_out_ready) begin
        out_beats++;
        outbound_beat(mem_out_data);
      end
    end
  end

  // Reset rule, no transfer offered while the logic behind it is in reset

  // The reset reaches the logic through the synchroniser and two registers, so the
  // checks start RESET_GRACE edges after the pin goes low.
  int core_reset_edges = 0;
  int ring_reset_edges = 0;
  int port_reset_edges [4] = '{default: 0};
  int core_reset_port_edges [4] = '{default: 0};

  always @(negedge core_clk) begin
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges > RESET_GRACE && (mem_in_ready !== 1'b0 || mem_out_valid !== 1'b0)) begin
      report_error($sformatf("memory fabric handshake offered in core reset (mem_in_ready %b, mem_out_valid %b)",
                             mem_in_ready, mem_out_valid));
    end
    if (powered && core_rst_n && $isunknown({mem_in_ready, mem_out_valid})) begin
      report_error("memory fabric control output unknown");
    end
  end

  always @(negedge ring_clk) begin
    ring_reset_edges = ring_rst_n ? 0 : ring_reset_edges + 1;
    if (ring_reset_edges > RESET_GRACE && ring_valid !== 1'b0) begin
      report_error($sformatf("ring_valid is %b in ring reset", ring_valid));
    end
    if (powered && ring_rst_n && $isunknown(ring_valid)) begin
      report_error("ring_valid unknown");
    end
  end

  // Credits stop in the port's own reset, and in core reset once it has crossed
  for (genvar p = 0; p < 4; p++) begin : port_reset_rule
    always @(negedge d2d_clk[p]) begin
      port_reset_edges[p] = d2d_rst_n[p] ? 0 : port_reset_edges[p] + 1;
      core_reset_port_edges[p] = core_rst_n ? 0 : core_reset_port_edges[p] + 1;
      if ((port_reset_edges[p] > RESET_GRACE || core_reset_port_edges[p] > CROSS_GRACE) && d2d_credit[p] !== 1'b0) begin
        report_error($sformatf("d2d%0d_credit is %b in reset", p, d2d_credit[p]));
      end
      if (powered && d2d_rst_n[p] && $isunknown(d2d_credit[p])) begin
        report_error($sformatf("d2d%0d_credit unknown", p));
      end
    end
  end

  // Restart order

  // A link grants nothing until its restart handshake has run. The logic behind the pin
  // leaves reset on the fourth edge, the core side answers through a synchronizer and a
  // register (two core cycles), ready crosses back (two cycles) and the link clears for six
  // cycles. The floor takes one port cycle off that sum for the phase of the release. A
  // side that took a ready level left over from before its reset would start clearing about
  // five cycles early. The watch starts once the logic is surely in reset, because a short
  // pulse can end before the reset has stopped the last credit or ring entry.
  real port_release_ns [4] = '{default: 0.0};
  real port_grant_ns [4] = '{default: 0.0};
  bit port_granting [4] = '{default: 1'b0};
  real ring_release_ns = 0.0;
  real ring_first_ns = 0.0;
  bit ring_restarting = '0;
  real shortest_restart_ns = 1.0e9;

  function automatic real restart_floor_ns();
    return 11.0 * port_period_ns + 2.0 * core_period_ns;
  endfunction

  for (genvar p = 0; p < 4; p++) begin : restart_order
    always @(posedge d2d_rst_n[p]) begin
      port_release_ns[p] = $realtime;
    end

    always @(negedge d2d_clk[p]) begin
      if (port_age[p] == RESET_GRACE + 1) begin
        port_granting[p] = 1'b1;
      end
      if (port_granting[p] && d2d_rst_n[p] && port_age[p] == 0 && d2d_credit[p] === 1'b1) begin
        port_granting[p] = 1'b0;
        port_grant_ns[p] = $realtime;
        if ($realtime - port_release_ns[p] < shortest_restart_ns) begin
          shortest_restart_ns = $realtime - port_release_ns[p];
        end
        if ($realtime - port_release_ns[p] < restart_floor_ns()) begin
          report_error($sformatf("port %0d returned its first credit %0.3f ns after its reset, before the restart handshake can have run",
                                 p, $realtime - port_release_ns[p]));
        end
      end
    end
  end

  always @(posedge ring_rst_n) begin
    ring_release_ns = $realtime;
  end

  always @(negedge ring_clk) begin
    if (ring_age == RESET_GRACE + 1) begin
      ring_restarting = 1'b1;
    end
    if (ring_restarting && ring_rst_n && ring_age == 0 && ring_valid === 1'b1) begin
      ring_restarting = 1'b0;
      ring_first_ns = $realtime;
      if ($realtime - ring_release_ns < shortest_restart_ns) begin
        shortest_restart_ns = $realtime - ring_release_ns;
      end
      if ($realtime - ring_release_ns < restart_floor_ns()) begin
        report_error($sformatf("ring entry sent %0.3f ns after the ring reset, before the restart handshake can have run",
                               $realtime - ring_release_ns));
      end
    end
  end

  // Core restart order

  // After a core reset that stands alone, follow each port's restart on the bench's own
  // clock edges to the earliest edge at which its link can run again, and fail a credit
  // returned before it
  localparam int CORE_DOMAIN = 4;
  localparam int EDGE_HISTORY = 64;
  localparam real RESTART_QUIET_NS = 100.0;
  localparam real RESTART_LONGEST_NS = 40.0;

  real edge_ns [5][EDGE_HISTORY];
  int edge_count [5] = '{default: 0};
  real credit_ns [4][EDGE_HISTORY];
  int credit_count [4] = '{default: 0};
  int core_pin_falls = 0;
  int port_pin_falls [4] = '{default: 0};
  real core_release_ns = 0.0;
  int order_checked = 0;
  int order_credits = 0;
  real order_margin_ns = 1.0e9;

  // Keep the recent rising edges of each clock and the port edges that sampled a credit
  always @(posedge core_clk) begin
    edge_ns[CORE_DOMAIN][edge_count[CORE_DOMAIN] % EDGE_HISTORY] = $realtime;
    edge_count[CORE_DOMAIN]++;
  end

  for (genvar p = 0; p < 4; p++) begin : edge_record
    always @(posedge d2d_clk[p]) begin
      edge_ns[p][edge_count[p] % EDGE_HISTORY] = $realtime;
      edge_count[p]++;
    end

    always @(negedge d2d_clk[p]) begin
      if (d2d_credit[p] === 1'b1) begin
        credit_ns[p][credit_count[p] % EDGE_HISTORY] = $realtime;
        credit_count[p]++;
      end
    end

    always @(negedge d2d_rst_n[p]) begin
      port_pin_falls[p]++;
    end
  end

  always @(negedge core_rst_n) begin
    core_pin_falls++;
  end

  always @(posedge core_rst_n) begin
    core_release_ns = $realtime;
  end

  // Find the given rising edge of a clock strictly after a time, since an edge at the same
  // instant samples the old value, waiting for it where it is still to come
  task automatic edge_after(int domain, real after_ns, int count, output real found_ns);
    int seen;
    int first;
    forever begin
      seen = 0;
      first = edge_count[domain] > EDGE_HISTORY ? edge_count[domain] - EDGE_HISTORY : 0;
      if (first > 0 && edge_ns[domain][first % EDGE_HISTORY] > after_ns) begin
        report_error($sformatf("edge history of clock %0d does not reach back to %0.3f ns", domain, after_ns));
        found_ns = after_ns;
        return;
      end
      for (int i = first; i < edge_count[domain]; i++) begin
        if (edge_ns[domain][i % EDGE_HISTORY] > after_ns) begin
          seen++;
          if (seen == count) begin
            found_ns = edge_ns[domain][i % EDGE_HISTORY];
            return;
          end
        end
      end
      case (domain)
        0: @(posedge d2d_clk[0]);
        1: @(posedge d2d_clk[1]);
        2: @(posedge d2d_clk[2]);
        3: @(posedge d2d_clk[3]);
        default: @(posedge core_clk);
      endcase
      #0.001;
    end
  endtask

  // Return the first credit that a port sampled after a time, or a negative time
  function automatic real credit_after(int port, real after_ns);
    int first;
    first = credit_count[port] > EDGE_HISTORY ? credit_count[port] - EDGE_HISTORY : 0;
    for (int i = first; i < credit_count[port]; i++) begin
      if (credit_ns[port][i % EDGE_HISTORY] > after_ns) begin
        return credit_ns[port][i % EDGE_HISTORY];
      end
    end
    return -1.0;
  endfunction

  // Follow one port's restart after the core reset and judge its first credit
  task automatic port_restart_order(int port, int falls, real reset_ns, real release_ns);
    int port_falls;
    real fallen_ns;
    real seen_ns;
    real echo_ns;
    real halted_ns;
    real echo_back_ns;
    real awake_ns;
    real clear_ns;
    real ready_ns;
    real ready_seen_ns;
    real port_clear_ns;
    real run_ns;
    real first_ns;

    if (!d2d_rst_n[port] || port_age[port] != 0 || reset_ns - port_release_ns[port] < RESTART_QUIET_NS) begin
      return;
    end
    port_falls = port_pin_falls[port];

    // Port side sees the reset and echoes it, and its last credit leaves one edge later
    edge_after(CORE_DOMAIN, reset_ns, 2, fallen_ns);
    edge_after(port, fallen_ns, 2, seen_ns);
    edge_after(port, seen_ns, 1, echo_ns);
    edge_after(port, echo_ns, 1, halted_ns);

    // Core side takes the echo, once its own logic is out of reset, and clears
    edge_after(CORE_DOMAIN, echo_ns, 2, echo_back_ns);
    edge_after(CORE_DOMAIN, release_ns, 5, awake_ns);
    if (awake_ns > echo_back_ns) begin
      clear_ns = awake_ns;
    end else begin
      edge_after(CORE_DOMAIN, echo_back_ns, 1, clear_ns);
    end
    edge_after(CORE_DOMAIN, clear_ns, 4, ready_ns);

    // Port side takes ready, clears and runs
    edge_after(port, ready_ns, 2, ready_seen_ns);
    edge_after(port, ready_seen_ns, 1, port_clear_ns);
    edge_after(port, port_clear_ns, 6, run_ns);
    if (core_pin_falls != falls || port_pin_falls[port] != port_falls) begin
      return;
    end
    order_checked++;
    first_ns = credit_after(port, halted_ns);
    if (first_ns > 0.0 && first_ns < run_ns) begin
      report_error($sformatf("port %0d returned a credit at %0.3f ns after the core reset at %0.3f ns, before its link can run again at %0.3f ns",
                             port, first_ns, reset_ns, run_ns));
      return;
    end

    // Measure the margin to the first credit, where one is owed
    port_cycles(port, 40);
    first_ns = credit_after(port, halted_ns);
    if (first_ns > 0.0) begin
      order_credits++;
      if (first_ns - run_ns < order_margin_ns) begin
        order_margin_ns = first_ns - run_ns;
      end
    end
  endtask

  // Print what the order check judged, and fail a run whose core resets gave it nothing
  task automatic report_restart_order(int least);
    $display("restart order: %0d port restarts after a core reset alone, %0d with a credit owed, the first %0.3f ns or more after the earliest run edge",
             order_checked, order_credits, order_margin_ns);
    if (order_credits < least) begin
      report_error($sformatf("only %0d port restarts after a core reset alone returned a credit, %0d needed", order_credits,
                             least));
    end
  endtask

  always @(negedge core_rst_n) begin
    int falls;
    real reset_ns;
    real release_ns;
    reset_ns = $realtime;
    #0.001;
    falls = core_pin_falls;
    if (powered && reset_ns - core_release_ns > RESTART_QUIET_NS) begin
      if (!core_rst_n) begin
        @(posedge core_rst_n);
      end
      release_ns = $realtime;

      // The edge history reaches back about 58 ns from the release, so a longer reset is
      // not followed
      if (release_ns - reset_ns > RESTART_LONGEST_NS) begin
        $display("restart order: core reset of %0.1f ns not followed", release_ns - reset_ns);
      end else begin
        fork
          port_restart_order(0, falls, reset_ns, release_ns);
          port_restart_order(1, falls, reset_ns, release_ns);
          port_restart_order(2, falls, reset_ns, release_ns);
          port_restart_order(3, falls, reset_ns, release_ns);
        join
      end
    end
  end

  // First port cycle after a core reset

  // Remember the tag that each port offers at its first edge after the core pin rises. The
  // crossing is not running yet, so the packet must be dropped and its tag can never
  // reach the ring.
  bit core_low_seen [4] = '{default: 1'b0};
  int first_after_core [int];

  for (genvar p = 0; p < 4; p++) begin : first_after_core_reset
    always @(posedge d2d_clk[p]) begin
      if (!core_rst_n) begin
        core_low_seen[p] = 1'b1;
      end else if (core_low_seen[p]) begin
        core_low_seen[p] = 1'b0;
        if (powered && d2d_rst_n[p] && d2d_valid[p] === 1'b1 && d2d_type[p] == TYPE_DATA) begin
          first_after_core[unwrap(d2d_tag[p], sender_next_tag[p])] = p;
        end
      end
    end
  end

  // Stimulus tasks

  // Read a table, optionally appending a second one
  task automatic load_table(string first, string second);
    string folder;
    int size;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    for (int i = 0; i < TABLE_MAX; i++) begin
      table_mem[i] = '1;
    end
    $readmemh({folder, "/", first, ".hex"}, table_mem);
    size = 0;
    while (size < TABLE_MAX && table_mem[size] !== '1) begin
      size++;
    end
    if (second != "") begin
      $readmemh({folder, "/", second, ".hex"}, table_mem, size);
      while (size < TABLE_MAX && table_mem[size] !== '1) begin
        size++;
      end
    end
    table_size = size;
    $display("table %s %s: %0d lines", first, second, table_size);
    if (table_size == 0) begin
      report_error("no vector table read");
      table_size = 1;
    end
    for (int i = 0; i < table_size; i++) begin
      if (block_scale(field(table_mem[i], FIELD_INBOUND)) == 8'hFF) begin
        report_error($sformatf("table line %0d has inbound residual scale 255, which ends a group", i));
      end
    end
  endtask

  // Queue data blocks on one port, or on all four
  task automatic queue_data(int port, int tag);
    send_q[port].push_back('{tag: tag, kind: TYPE_DATA, pin_tag: tag[15:0], value: 0});
    last_queued_tag[port] = tag;
  endtask

  task automatic queue_blocks(int first, int count);
    for (int t = first; t < first + count; t++) begin
      for (int p = 0; p < 4; p++) begin
        queue_data(p, t);
      end
    end
  endtask

  // Queue a packet that the design drops for its type
  task automatic queue_bad(int port, logic [1:0] kind);
    send_q[port].push_back('{tag: -1, kind: kind, pin_tag: draw(7), value: draw(7)});
  endtask

  // Queue a configuration packet on port 0 and expect its answer
  task automatic config_access(bit write, logic [15:0] address, logic [31:0] value);
    config_q.push_back('{write: write, address: address, value: value, after_tag: last_queued_tag[0]});
    send_q[0].push_back('{tag: -1, kind: write ? TYPE_CFG_WRITE : TYPE_CFG_READ, pin_tag: address, value: value});
  endtask

  // Wait until every answer has arrived
  task automatic wait_answers(int limit);
    int cycles;
    cycles = 0;
    while (config_q.size() > 0 && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (config_q.size() > 0) begin
      report_error($sformatf("%0d configuration answers missing, first for address %04h", config_q.size(),
                             config_q[0].address));
      config_q.delete();
    end
  endtask

  // Read one register and return its answer
  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    config_access(1'b0, address, 32'h0);
    wait_answers(3000);
    value = register_answer.exists(address) ? register_answer[address] : 32'hx;
  endtask

  // Wait until the senders are empty and the ring and fabric have gone quiet
  task automatic wait_drained(int limit);
    int quiet;
    int cycles;
    int last_blocks;
    int last_beats;
    bit queued;
    quiet = 0;
    cycles = 0;
    last_blocks = ring_blocks;
    last_beats = out_beats;
    while (quiet < 200 && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
      queued = 0;
      for (int p = 0; p < 4; p++) begin
        if (send_q[p].size() > 0) begin
          queued = 1;
        end
      end
      if (!queued && ring_blocks == last_blocks && out_beats == last_beats) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      last_blocks = ring_blocks;
      last_beats = out_beats;
    end
    if (quiet < 200) begin
      report_error($sformatf("design still busy after %0d core cycles (queues %0d %0d %0d %0d)", limit,
                             send_q[0].size(), send_q[1].size(), send_q[2].size(), send_q[3].size()));
    end
  endtask

  // Stream blocks on every port from the given tag
  task automatic start_feed(int first);
    for (int p = 0; p < 4; p++) begin
      feed_next[p] = first;
    end
    feed_last = first + 1000000;
    feed_on = 1'b1;
  endtask

  // End the stream at a common tag so the epoch holds whole groups
  task automatic stop_feed(int epoch_first);
    int last;
    last = feed_next[0];
    for (int p = 1; p < 4; p++) begin
      if (feed_next[p] > last) begin
        last = feed_next[p];
      end
    end
    last = last + 4;
    while ((last - epoch_first + 1) % 32 != 0) begin
      last++;
    end
    feed_last = last;
    while (feed_next[0] <= last || feed_next[1] <= last || feed_next[2] <= last || feed_next[3] <= last) begin
      @(posedge core_clk);
    end
    feed_on = 1'b0;
  endtask

  // Power up with every reset asserted together
  task automatic power_up(int first_tag);
    fabric_start = first_tag;
    epoch_start_tag = first_tag;
    ring_reference = first_tag;
    core_rst_n = 1'b0;
    d2d_rst_n = 4'b0;
    ring_rst_n = 1'b0;
    core_cycles_wait(20);

    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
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
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    powered = 1'b1;
    $display("resets released at %0.3f ns", $realtime);
  endtask

  // Wait until every sender holds its full credit
  task automatic wait_full_credits(int limit, string when = "");
    int cycles;
    cycles = 0;
    while (cycles < limit && !(credits[0] == PORT_CREDITS && credits[1] == PORT_CREDITS &&
                               credits[2] == PORT_CREDITS && credits[3] == PORT_CREDITS)) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= limit) begin
      report_error($sformatf("credits held %0d %0d %0d %0d%s, expected %0d each", credits[0], credits[1], credits[2],
                             credits[3], when, PORT_CREDITS));
    end
  endtask

  // Read the five counters and compare those that the run knows, where -1 skips one
  task automatic check_counters(int blocks, int tag_drops, int type_drops, int egress_drops, int skips);
    logic [31:0] value;
    int expected [5];
    string names [5];
    expected = '{blocks, tag_drops, type_drops, egress_drops, skips};
    names = '{"BLOCKS", "TAG_DROPS", "TYPE_DROPS", "EGRESS_DROPS", "RESID_SKIPS"};
    for (int i = 0; i < 5; i++) begin
      read_register(REG_BLOCKS + i, value);
      $display("counter %-12s %0d", names[i], value);
      if (expected[i] >= 0 && value !== expected[i]) begin
        report_error($sformatf("counter %s reads %0d, expected %0d", names[i], value, expected[i]));
      end
    end
  endtask

  // Match ring outputs with outbound residuals over the whole run
  task automatic reconcile(int allowed_lost, output int lost, output int unchecked);
    lost = 0;
    unchecked = 0;
    foreach (out_kind[tag]) begin
      if (out_kind[tag] == KIND_PASS && ring_seen.exists(tag)) begin
        report_error($sformatf("tag %0d reached the ring but its residual was passed on", tag));
      end
      if (out_kind[tag] == KIND_DATA && !ring_seen.exists(tag)) begin
        lost++;
      end
    end
    foreach (ring_seen[tag]) begin
      if (!out_kind.exists(tag)) begin
        unchecked++;
      end
    end
    foreach (first_after_core[tag]) begin
      if (ring_seen.exists(tag)) begin
        report_error($sformatf("tag %0d, sent on port %0d in the first cycle after a core reset, reached the ring", tag,
                               first_after_core[tag]));
      end
    end
    if (first_after_core.size() > 0) begin
      $display("reconcile: %0d packets sent in the first port cycle after a core reset, none on the ring",
               first_after_core.size());
    end
    $display("reconcile: %0d ring blocks, %0d residuals, %0d passed since the last start beat, %0d popped but not on the ring, %0d without residual",
             ring_data_count, out_kind.size(), epoch_passes(), lost, unchecked);
    if (lost > allowed_lost) begin
      report_error($sformatf("%0d popped blocks never reached the ring, %0d allowed", lost, allowed_lost));
    end
  endtask

  // Count the residual passes since the last start beat. A residual that matches
  // both table fields counts as a pass only if its tag never reached the ring.
  function automatic int epoch_passes();
    int passes;
    passes = 0;
    foreach (out_kind[tag]) begin
      if (tag >= epoch_start_tag && (out_kind[tag] == KIND_PASS || (out_kind[tag] == KIND_EITHER && !ring_seen.exists(tag)))) begin
        passes++;
      end
    end
    return passes;
  endfunction

  // Count the residual passes since the last start beat that no block can explain
  function automatic int epoch_sure_passes();
    int passes;
    passes = 0;
    foreach (out_kind[tag]) begin
      if (tag >= epoch_start_tag && out_kind[tag] == KIND_PASS) begin
        passes++;
      end
    end
    return passes;
  endfunction

  // Check the epoch's outbound count against the run's operations
  task automatic check_outbound_count(int operations);
    if (epoch_out_count != operations) begin
      report_error($sformatf("%0d outbound residuals since the last start beat, expected %0d", epoch_out_count,
                             operations));
    end
  endtask

  // Start a new epoch of the memory streams on a core reset
  task automatic core_reset(int cycles, int restart_tag);
    fabric_start = restart_tag;
    epoch_start_tag = restart_tag;
    core_rst_n = 1'b0;
    blocks_model = 0;
    blocks_exact = 1'b1;
    bucket_model = '0;
    epoch_out_count = 0;
    config_cut_used.delete();
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Runs

  // Sustained traffic on every port, for throughput and pin latency
  task automatic run_workload();
    int first;
    int total;
    int start_count;
    real window_start;
    real throughput;
    first = 256;
    total = 1344;
    load_table("random", "");
    latency_tag = first;
    power_up(first);
    queue_blocks(first, total);

    // Measure over 1,024 ring clocks once the stream is steady
    while (ring_data_count < 200) @(negedge ring_clk);
    window_start = $realtime;
    start_count = ring_data_count;
    repeat (1024) @(negedge ring_clk);
    throughput = 100.0 * (ring_data_count - start_count) / 1024.0;
    $display("steady window %0.1f to %0.1f ns, %0d ring blocks", window_start, $realtime,
             ring_data_count - start_count);
    $display("FIGURE throughput_pct %0.1f", throughput);
    $display("FIGURE port_to_ring_cycles %0.1f", (latency_ring_ns - latency_write_ns) / core_period_ns);

    wait_drained(4000);
    check_outbound_count(total);
    check_counters(total, 0, 0, 0, 0);
    if (ring_data_count != total) begin
      report_error($sformatf("%0d ring blocks, expected %0d", ring_data_count, total));
    end
  endtask

  // Build one block with a single nonzero lane at the given scale. The other lanes and the
  // inbound residual are zero, so the block's maximum sits in that lane alone.
  function automatic entry_t lane_line(int lane, logic [7:0] codes [4], logic [7:0] scale, logic [7:0] output_code,
                                       logic [7:0] output_scale, logic [7:0] residual_code,
                                       logic [7:0] residual_scale);
    block_t ports [4];
    block_t output_block;
    block_t outbound;
    for (int p = 0; p < 4; p++) begin
      ports[p] = {256'h0, scale};
      ports[p][8 + 8 * lane +: 8] = codes[p];
    end
    output_block = {256'h0, output_scale};
    output_block[8 + 8 * lane +: 8] = output_code;
    outbound = {256'h0, residual_scale};
    outbound[8 + 8 * lane +: 8] = residual_code;
    return {ports[0], ports[1], ports[2], ports[3], 264'h0, output_block, outbound};
  endfunction

  // Add blocks with one nonzero lane for each leading bit of the magnitude from 2^0 to 2^8
  // units. At scale 100 with a zero residual, a magnitude m with its leading one at bit k
  // gives the new scale 83 + k and the exact quantum count m * 2^(3-k), from 8 to 14 here,
  // so the lane encodes as 0x70 plus that count and leaves a zero residual. Then add one
  // block for each lane with 448 in all four ports at scale 254. Their sum of 1,792 rounds to
  // 448 at the clamped scale, and the error saturates the residual at 448 at scale 252.
  task automatic add_lane_blocks(int first);
    logic [7:0] codes [4];
    logic [7:0] code;
    logic [7:0] sign;
    int count;
    int tag;
    tag = first;
    for (int k = 0; k < 9; k++) begin
      for (int lane = 0; lane < 32; lane++) begin
        if (k == 0) begin
          code = 8'h01;
        end else if (k == 1) begin
          code = 8'h02 + 8'(lane % 2);
        end else if (k == 2) begin
          code = 8'h04 + 8'(lane % 4);
        end else begin
          code = 8'((k - 2) << 3) | 8'(lane % 7);
        end
        count = code[6:3] == 0 ? int'(code) << (3 - k) : 8 + int'(code[2:0]);
        sign = (lane + k) % 2 == 1 ? 8'h80 : 8'h00;
        codes = '{default: 8'h00};
        codes[(lane + k) % 4] = sign | code;
        directed_line[tag] = lane_line(lane, codes, 8'd100, sign | 8'(8'h70 + count), 8'(83 + k), 8'h00, 8'd0);
        tag++;
      end
    end
    for (int lane = 0; lane < 32; lane++) begin
      sign = lane % 2 == 1 ? 8'h80 : 8'h00;
      codes = '{default: sign | 8'h7E};
      directed_line[tag] = lane_line(lane, codes, 8'd254, sign | 8'h7E, 8'd254, sign | 8'h7E, 8'd252);
      tag++;
    end
    $display("%0d single-lane blocks from tag %0d", tag - first, first);
  endtask

  // Every edge case, then the random table, then the single-lane blocks
  task automatic run_numerics();
    int total;
    load_table("edges", "random");
    total = (table_size + 31) / 32 * 32;
    add_lane_blocks(total);
    total += 10 * 32;
    power_up(0);
    queue_blocks(0, total);
    wait_drained(6000);
    check_outbound_count(total);
    check_counters(total, 0, 0, 0, 0);
    if (ring_data_count != total) begin
      report_error($sformatf("%0d ring blocks, expected %0d", ring_data_count, total));
    end
  endtask

  // Back-to-back buckets with the fabric running ahead
  task automatic run_buckets();
    int lengths [5];
    int first;
    int tag;
    lengths = '{100, 40, 4, 33, 1};
    first = 4000;
    load_table("random", "");

    // Frame both streams by bucket
    for (int b = 0; b < 5; b++) begin
      for (int left = lengths[b]; left > 0; left -= 32) begin
        in_groups.push_back(left > 32 ? 32 : left);
        out_groups.push_back(left > 32 ? 32 : left);
      end
    end
    power_up(first);

    // Write each bucket's length on port 0 just ahead of its blocks
    tag = first;
    for (int b = 0; b < 5; b++) begin
      config_access(1'b1, REG_BUCKET, b == 3 ? 32'h0001_0000 | lengths[b] : lengths[b]);
      queue_blocks(tag, lengths[b]);
      tag += lengths[b];
    end
    config_access(1'b0, REG_BUCKET, 0);
    wait_drained(6000);
    check_outbound_count(tag - first);
    check_counters(tag - first, 0, 0, 0, 0);
    if (ring_data_count != tag - first) begin
      report_error($sformatf("%0d ring blocks, expected %0d", ring_data_count, tag - first));
    end
  endtask

  // Every register, unknown addresses, answers with the egress full, bad types
  task automatic run_config();
    int tag;
    int stalled;
    int count;
    int previous;
    load_table("random", "");
    power_up(100);
    tag = 100;

    // Sweep the registers on an idle design
    $display("register sweep");
    for (int address = 0; address < 8; address++) begin
      config_access(1'b0, address, 32'h0);
    end
    config_access(1'b0, 16'h0008, 32'h0);
    config_access(1'b0, 16'h0100, 32'h0);
    config_access(1'b0, 16'hFFFF, 32'h0);
    config_access(1'b1, REG_BUCKET, 32'h0001_ABCD);
    config_access(1'b0, REG_BUCKET, 32'h0);
    config_access(1'b1, REG_BUCKET, 32'hFFFF_FFFF);
    config_access(1'b1, REG_BUCKET, 32'h0);
    config_access(1'b1, REG_SEED, 32'h1234_5678);
    config_access(1'b0, REG_SEED, 32'h0);
    config_access(1'b1, REG_ID, 32'hDEAD_BEEF);
    config_access(1'b0, REG_ID, 32'h0);
    for (int address = REG_BLOCKS; address <= REG_RESID_SKIPS; address++) begin
      config_access(1'b1, address, 32'hFFFF_FFFF);
    end
    config_access(1'b1, 16'h0009, 32'h5555_AAAA);
    config_access(1'b1, 16'h8001, 32'h1);
    wait_answers(3000);
    for (int address = REG_BLOCKS; address <= REG_RESID_SKIPS; address++) begin
      if (register_answer[address] !== 32'h0) begin
        report_error($sformatf("counter %04h reads %0d on an idle design", address, register_answer[address]));
      end
    end

    // Put bad types at the head of each port between data blocks
    $display("bad types at every port");
    queue_blocks(tag, 8);
    tag += 8;
    queue_bad(0, TYPE_UNDEFINED);
    for (int p = 1; p < 4; p++) begin
      queue_bad(p, TYPE_CFG_WRITE);
      queue_bad(p, TYPE_CFG_READ);
      queue_bad(p, TYPE_UNDEFINED);
    end
    queue_blocks(tag, 24);
    tag += 24;
    for (int p = 0; p < 4; p++) begin
      queue_bad(p, TYPE_UNDEFINED);
    end
    queue_blocks(tag, 32);
    tag += 32;
    wait_drained(4000);
    config_access(1'b0, REG_BLOCKS, 32'h0);
    wait_answers(3000);

    // Withhold ring credits until the egress FIFO and the pop stop
    $display("ring withholding credits");
    ring_hold = 1'b1;
    queue_blocks(tag, 60);
    tag += 60;
    core_cycles_wait(300);
    stalled = 0;
    count = 0;
    while (!stalled && count < 120) begin
      previous = credit_pulses[0];
      queue_blocks(tag, 1);
      tag++;
      count++;
      core_cycles_wait(60);
      stalled = credit_pulses[0] == previous;
    end
    if (!stalled) begin
      report_error("the pop never stopped with the ring withholding credits");
    end
    $display("pop stopped after %0d blocks, %0d ring blocks taken", tag - 100, ring_blocks);

    // Let one block out so the configuration reads reach the head with the FIFO full
    config_access(1'b0, REG_ID, 32'h0);
    config_access(1'b0, REG_BLOCKS, 32'h0);
    config_access(1'b0, REG_BUCKET, 32'h0);
    config_access(1'b1, REG_SEED, 32'h0000_0020);
    previous = ring_blocks;
    count = credit_pulses[0];
    ring_extra_credits = 1;
    core_cycles_wait(300);
    if (ring_blocks != previous + 1) begin
      report_error($sformatf("%0d ring blocks for one credit", ring_blocks - previous));
    end

    // Only the stalled data block may pop, so port 0 returns exactly one credit
    if (credit_pulses[0] != count + 1) begin
      report_error($sformatf("port 0 returned %0d credits for one free egress slot", credit_pulses[0] - count));
    end
    ring_hold = 1'b0;
    wait_answers(4000);

    // Fill the last group, then read every counter
    count = tag - 100;
    queue_blocks(tag, (count + 31) / 32 * 32 - count);
    tag += (count + 31) / 32 * 32 - count;
    wait_drained(6000);
    check_outbound_count(tag - 100);
    check_counters(tag - 100, 0, 14, 0, 0);
    if (ring_data_count != tag - 100) begin
      report_error($sformatf("%0d ring blocks, expected %0d", ring_data_count, tag - 100));
    end

    check_saturation(tag);
    check_outbound_count(tag + 32 - 100);
  endtask

  // Clear the counters, start them near the top where a probe can set them, and count past
  // it. The events are 31 blocks, 4 tag drops, 3 type drops and one residual pass, which
  // fill one outbound group from the first tag.
  task automatic check_saturation(int first);
    logic [31:0] start [5];
    int events [5];
    logic [31:0] value;
    logic [33:0] total;

    // Clear every counter
    $display("counters past their top");
    for (int address = REG_BLOCKS; address <= REG_RESID_SKIPS; address++) begin
      config_access(1'b1, address, 32'h0);
    end
    wait_answers(3000);

    // Preload the counters below the top, or count from zero without the probes
    start = '{32'hFFFF_FFF8, 32'hFFFF_FFFD, 32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    if (probes_bound) begin
      preload_value = start;
      preload_ask = 1'b1;
      wait (!preload_ask);
      blocks_exact = 1'b0;
      $display("counters preloaded to %08h %08h %08h %08h %08h", start[0], start[1], start[2], start[3], start[4]);
    end else begin
      start = '{default: 32'h0};
      $display("counters count from zero, no probe can preload them");
    end

    // Drop a stale tag on every port and a bad type on ports 1 to 3, skip the first tag
    for (int p = 0; p < 4; p++) begin
      queue_data(p, first - 40);
    end
    for (int p = 1; p < 4; p++) begin
      queue_bad(p, TYPE_UNDEFINED);
    end
    queue_blocks(first + 1, 31);
    wait_drained(4000);

    // Read each counter, which stops at all ones
    events = '{31, 4, 3, 0, 1};
    for (int i = 0; i < 5; i++) begin
      read_register(REG_BLOCKS + i, value);
      $display("counter %04h reads %08h after %0d events", REG_BLOCKS + i, value, events[i]);
      total = start[i] + events[i];
      if (total > 34'hFFFF_FFFF) begin
        total = 34'hFFFF_FFFF;
      end
      if (value !== total[31:0]) begin
        report_error($sformatf("counter %04h reads %08h after %0d events from %08h, expected %08h", REG_BLOCKS + i,
                               value, events[i], start[i], total[31:0]));
      end
    end
  endtask

  // Senders out of step, skipped tags and a stale tag, across the tag wrap
  task automatic run_tags();
    int first;
    int last;
    int skips;
    int drops;
    int nan_tag;
    first = 65500;
    last = first + 191;
    load_table("edges", "random");
    power_up(first);

    // Find a block with a NaN in every lane after the senders have lined up
    nan_tag = -1;
    for (int t = first + 20; t <= first + 60 && nan_tag < 0; t++) begin
      if (every_lane_nan(table_line(t))) begin
        nan_tag = t;
      end
    end
    if (nan_tag < 0) begin
      report_error("no table line with a NaN in every lane near the start of the run");
    end else begin
      $display("block %0d has a NaN in every lane, the next two tags are skipped by all ports", nan_tag);
    end

    // Start ports 0 and 2 at the first tag, port 1 three later and port 3 seven later
    for (int t = first; t <= last; t++) begin
      for (int p = 0; p < 4; p++) begin
        if (p == 1 && t < first + 3) continue;
        if (p == 3 && t < first + 7) continue;
        if (p == 2 && (t == first + 64 || t == first + 65)) continue;
        if (t >= first + 96 && t <= first + 104) continue;
        if (t == nan_tag + 1 || t == nan_tag + 2) continue;
        queue_data(p, t);
        if (p == 1 && t == first + 120) begin
          queue_data(1, first + 110);
        end
        if (t == first + 130) begin
          queue_data(p, first + 125);
        end
      end
    end

    // Expect passes for 7 leading tags, 2 skipped by port 2, 2 after the NaN block and 9
    // skipped by all, and drops for the leading tags, port 2's gap, and the stale tags on
    // port 1 and then on all four. The passes after the NaN block follow its pop directly,
    // while the slices still hold its NaN sums, which a pass must not take up.
    skips = 7 + 2 + 2 + 9;
    drops = 7 + 4 + 7 + 3 * 2 + 1 + 4;
    wait_drained(6000);
    check_outbound_count(last - first + 1);
    check_counters(last - first + 1 - skips, drops, 0, 0, skips);
    if (epoch_passes() != skips) begin
      report_error($sformatf("%0d residual passes, expected %0d", epoch_passes(), skips));
    end
  endtask

  // Port resets at five offsets after a pop, each port alone, mid-traffic
  task automatic run_port_reset();
    int first;
    int previous;
    int granted;
    int cycles;
    logic [31:0] blocks;
    logic [31:0] skips;
    logic [31:0] drops;
    first = 0;
    load_table("random", "");
    power_up(first);
    start_feed(first);
    core_cycles_wait(200);

    for (int p = 0; p < 4; p++) begin
      for (int offset = 0; offset <= 4; offset++) begin
        // With every port streaming, a credit pulse follows each pop of the port
        previous = credit_pulses[p];
        while (credit_pulses[p] == previous) @(posedge core_clk);
        core_cycles_wait(offset);
        #0.1;
        d2d_rst_n[p] = 1'b0;
        port_cycles(p, 4);

        // Offer a packet without a credit at the first edge after release, which the design must ignore
        #0.1;
        d2d_rst_n[p] = 1'b1;
        d2d_valid[p] = 1'b1;
        d2d_type[p] = TYPE_DATA;
        d2d_tag[p] = sender_next_tag[p][15:0] + 16'd3000;
        $display("port %0d reset %0d core cycles after a credit, released at %0.3f ns", p, offset, $realtime);

        // Make a configuration read port 0's first transfer after its reset
        if (p == 0) begin
          config_q.push_back('{write: 1'b0, address: REG_BLOCKS, value: 0, after_tag: sender_next_tag[0] - 1});
          send_q[0].push_front('{tag: -1, kind: TYPE_CFG_READ, pin_tag: REG_BLOCKS, value: 0});
        end

        // Count the fresh grant, then let the streams realign
        granted = credit_pulses[p];
        cycles = 0;
        while (credit_pulses[p] - granted < PORT_CREDITS && cycles < 2000) begin
          @(posedge core_clk);
          cycles++;
        end
        if (cycles >= 2000) begin
          report_error($sformatf("port %0d returned %0d credits after its reset", p, credit_pulses[p] - granted));
        end
        core_cycles_wait(40);
      end
    end

    // Assert port 2 again at each gap up to 12 cycles, while its restart handshake is still running
    for (int gap = 1; gap <= 12; gap++) begin
      d2d_rst_n[2] = 1'b0;
      port_cycles(2, 4);
      d2d_rst_n[2] = 1'b1;
      port_cycles(2, gap);
      d2d_rst_n[2] = 1'b0;
      port_cycles(2, 4);
      d2d_rst_n[2] = 1'b1;
      core_cycles_wait(150);
    end
    $display("port 2 reset twice in a row at 12 gaps, last released at %0.3f ns", $realtime);

    stop_feed(first);
    wait_drained(6000);
    wait_answers(2000);
    check_outbound_count(feed_last - first + 1);
    check_counters(ring_data_count, -1, 0, 0, epoch_passes());
    blocks = register_answer[REG_BLOCKS];
    drops = register_answer[REG_TAG_DROPS];
    skips = register_answer[REG_RESID_SKIPS];
    if (drops != 3 * skips || blocks + skips != feed_last - first + 1) begin
      report_error($sformatf("%0d tag drops and %0d skips over %0d blocks, expected three drops a skip", drops, skips,
                             blocks));
    end
  endtask

  // Reset the core twice, the second time a given number of core cycles after the first
  // release, then drain and check that every sender holds its full credit again. The
  // fabric restarts at the same tag both times, because no outbound group can leave
  // between the two resets.
  task automatic double_core_reset(int gap, output int restart);
    int cut [4];
    int nonzero [4];
    string ports;

    // Reset twice in mid-traffic
    if (!feed_on) begin
      start_feed(feed_next[0]);
    end
    core_cycles_wait(150);
    cut = cut_clears;
    nonzero = cut_clears_nonzero;
    restart = next_common_tag();
    core_reset(1, restart);
    repeat (gap) @(negedge core_clk);
    core_reset(1, restart);
    core_cycles_wait(300);

    // Drain at a common tag and count the credits
    stop_feed(restart);
    wait_drained(6000);
    wait_full_credits(500, $sformatf(" after a second core reset %0d core cycles after the first release", gap));

    // Name the ports whose clear the second reset cut short
    ports = "";
    for (int p = 0; p < 4; p++) begin
      if (cut_clears[p] != cut[p]) begin
        ports = {ports, $sformatf(" %0d", p)};
        if (cut_clears_nonzero[p] == nonzero[p]) begin
          ports = {ports, " (pointer at 0)"};
        end
      end
    end
    if (ports == "") begin
      ports = " none";
    end
    $display("second core reset %2d core cycles after the first release, fabric at tag %0d, clears cut short:%s",
             gap, restart, ports);

    // Reset a port whose count is off, so that the next gap starts from a full grant
    for (int p = 0; p < 4; p++) begin
      if (credits[p] != PORT_CREDITS) begin
        port_pulse(p, 1);
        wait_port_grant(p);
      end
    end
  endtask

  // Core resets alone, mid-traffic, with the fabric restarting behind the ports
  task automatic run_core_reset();
    int first;
    int restart;
    int widths [2];
    int cut;
    int nonzero;
    logic [31:0] skips;
    logic [31:0] drops;
    widths = '{1, 12};
    first = 1000;
    load_table("random", "");
    power_up(first);
    start_feed(first);
    core_cycles_wait(300);

    for (int r = 0; r < 2; r++) begin
      restart = sender_next_tag[0];
      for (int p = 1; p < 4; p++) begin
        if (sender_next_tag[p] < restart) restart = sender_next_tag[p];
      end
      #0.3;
      core_reset(widths[r], restart);
      $display("core reset for %0d cycles, fabric restarts at tag %0d", widths[r], restart);
      core_cycles_wait(400);
    end

    // Pulse the core reset alone at every phase of the port clocks. Ten port cycles take
    // eleven core cycles, and each step takes 164 core cycles, one short of fifteen such
    // periods, so the phase moves by a tenth of a port cycle from one reset to the next.
    for (int phase = 0; phase < PHASE_STEPS; phase++) begin
      restart = next_common_tag();
      #0.3;
      core_reset(1, restart);
      core_cycles_wait(PHASE_WAIT);
    end
    $display("core reset alone at %0d phases of the port clocks", PHASE_STEPS);

    // Assert a second core reset at each gap around the moment the links come back. It
    // can reach a port side within the first two edges of its clear, before the delayed
    // clear has zeroed the write pointer.
    for (int gap = SWEEP_FIRST; gap <= SWEEP_LAST; gap++) begin
      double_core_reset(gap, restart);
    end
    cut = 0;
    nonzero = 0;
    for (int p = 0; p < 4; p++) begin
      cut += cut_clears[p];
      nonzero += cut_clears_nonzero[p];
    end
    if (probes_bound) begin
      $display("port clears cut short: %0d, %0d of them with a nonzero write pointer", cut, nonzero);
      if (nonzero == 0) begin
        report_error("no second core reset cut a port's clear short while its write pointer was nonzero");
      end
    end else begin
      $display("port clears cut short: unchecked, no probes bound");
    end
    report_restart_order(4 * PHASE_STEPS);

    check_outbound_count(feed_last - restart + 1);
    check_counters(blocks_model, -1, 0, 0, epoch_passes());
    skips = register_answer[REG_RESID_SKIPS];
    drops = register_answer[REG_TAG_DROPS];
    if (skips == 0) begin
      report_error("no residual pass after the core reset");
    end
    if (drops > 3 * skips) begin
      report_error($sformatf("%0d tag drops for %0d skips", drops, skips));
    end
  endtask

  // Ring reset pulses of one and two ring cycles, mid-traffic
  task automatic ring_pulse(real width);
    ring_rst_n = 1'b0;
    blocks_exact = 1'b0;
    #(width);
    ring_rst_n = 1'b1;
  endtask

  task automatic run_ring_reset();
    int first;
    int lost;
    int unchecked;
    real widths [4];
    real phases [4];
    logic [31:0] egress_drops;
    widths = '{1.0, 2.0, 1.0, 2.0};
    phases = '{0.3, 0.7, 0.8, 0.2};
    first = 2000;
    load_table("random", "");
    power_up(first);
    start_feed(first);
    core_cycles_wait(300);

    for (int r = 0; r < 4; r++) begin
      // Withhold fresh credits after every second reset, so a design that kept its old
      // credits would send without one while the egress FIFO refills
      ring_hold = r % 2;
      @(posedge ring_clk);
      #(phases[r]);
      ring_pulse(widths[r]);
      $display("ring reset for %0.1f ns at %0.3f ns", widths[r], $realtime);
      core_cycles_wait(100);
      ring_hold = 1'b0;
      core_cycles_wait(200);
    end

    // Pulse again after each gap up to 12 cycles, while the restart handshake is still running
    for (int gap = 1; gap <= 12; gap++) begin
      @(posedge ring_clk);
      #0.4;
      ring_pulse(1.0);
      #(1.0 * gap);
      ring_pulse(1.0);
      core_cycles_wait(100);
    end
    $display("ring reset twice in a row at 12 gaps, last released at %0.3f ns", $realtime);

    stop_feed(first);
    wait_drained(6000);
    check_outbound_count(feed_last - first + 1);
    check_counters(feed_last - first + 1, 0, 0, -1, 0);

    // Each reset may also empty up to a full egress FIFO, which is not counted as a drop
    reconcile(28 * 64, lost, unchecked);
    if (unchecked != 0) begin
      report_error($sformatf("%0d ring blocks never had their residual checked", unchecked));
    end
    egress_drops = register_answer[REG_EGRESS_DROPS];
    $display("%0d blocks lost to ring resets, %0d of them counted as egress drops", lost, egress_drops);
    if (egress_drops > lost || lost - egress_drops > 28 * 64) begin
      report_error($sformatf("%0d blocks lost to ring resets but %0d egress drops counted", lost, egress_drops));
    end

    // Pops go on at the port rate while the core side waits for the ring side, so every reset drops writes
    if (egress_drops < 16) begin
      report_error($sformatf("only %0d egress drops over 16 ring resets in mid-traffic", egress_drops));
    end
  endtask

  // Pulse one port reset for whole port cycles, starting just after a falling edge
  task automatic port_pulse(int port, int width);
    #0.1;
    d2d_rst_n[port] = 1'b0;
    port_cycles(port, width);
    #0.1;
    d2d_rst_n[port] = 1'b1;
  endtask

  // Wait until a released port has granted its 64 credits
  task automatic wait_port_grant(int port);
    int granted;
    int cycles;
    granted = credit_pulses[port];
    cycles = 0;
    while (credit_pulses[port] - granted < PORT_CREDITS && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= 2000) begin
      report_error($sformatf("port %0d returned %0d credits after its reset", port, credit_pulses[port] - granted));
    end
  endtask

  // Wait for the first ring entry after a ring reset
  task automatic wait_ring_entry();
    int cycles;
    cycles = 0;
    while ((ring_age != 0 || ring_restarting) && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= 2000) begin
      report_error("no ring entry after the ring reset");
    end
  endtask

  // Wait until the outbound residuals have caught up with the senders. Every tag that a
  // reset cost is passed on at the fabric's rate, so after a reset the pops lag behind.
  task automatic wait_caught_up(int limit);
    int cycles;
    cycles = 0;
    while (next_common_tag() - out_next_tag > 5 * 32 && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= limit) begin
      report_error($sformatf("outbound residuals still at tag %0d with the senders at %0d", out_next_tag,
                             next_common_tag()));
    end
  endtask

  // Take the lowest tag that every sender has still to send
  function automatic int next_common_tag();
    int tag;
    tag = sender_next_tag[0];
    for (int p = 1; p < 4; p++) begin
      if (sender_next_tag[p] < tag) tag = sender_next_tag[p];
    end
    return tag;
  endfunction

  // Second port and ring resets, timed around the first credit or ring entry of the
  // restart that the first reset began
  task automatic run_restart();
    int first;
    int plain;
    int ring_resets;
    int lost;
    int unchecked;
    logic [31:0] blocks;
    logic [31:0] drops;
    logic [31:0] skips;
    logic [31:0] egress_drops;
    first = 3000;
    ring_resets = 0;
    load_table("random", "");
    power_up(first);
    start_feed(first);
    core_cycles_wait(200);

    for (int p = 0; p < 4; p++) begin
      // Time a plain restart by its first credit
      port_cycles(p, 1);
      port_pulse(p, 1);
      wait_port_grant(p);
      plain = $rtoi((port_grant_ns[p] - port_release_ns[p]) / port_period_ns);
      $display("port %0d returns its first credit %0d port cycles after a one-cycle reset", p, plain);
      wait_caught_up(4000);

      // Pulse again from ten cycles before that credit to four after it. The late pulses
      // arrive after the port has raised up but before it can have seen ready fall.
      for (int gap = plain - 10; gap <= plain + 4; gap++) begin
        port_cycles(p, 1);
        port_pulse(p, 1);
        port_cycles(p, gap);
        port_pulse(p, 1 + gap % 2);
        wait_port_grant(p);
        wait_caught_up(4000);
      end
      $display("port %0d reset twice at 15 gaps, last released at %0.3f ns", p, port_release_ns[p]);
    end

    // Time a plain ring restart by its first entry, then pulse again around it
    wait_caught_up(4000);
    core_cycles_wait(100);
    @(posedge ring_clk);
    #0.3;
    ring_pulse(1.0);
    ring_resets++;
    wait_ring_entry();
    plain = $rtoi(ring_first_ns - ring_release_ns);
    $display("ring released at %0.3f ns sends its first entry at %0.3f ns", ring_release_ns, ring_first_ns);
    core_cycles_wait(60);
    for (int gap = plain - 12; gap <= plain + 2; gap++) begin
      @(posedge ring_clk);
      #0.3;
      ring_pulse(1.0);
      #(1.0 * gap);
      ring_pulse(1.0 + gap % 2);
      ring_resets += 2;
      wait_ring_entry();
      core_cycles_wait(60);
    end
    $display("ring reset twice at 15 gaps, last released at %0.3f ns", ring_release_ns);
    $display("shortest restart %0.3f ns from release to the first credit or ring entry, floor %0.3f ns",
             shortest_restart_ns, restart_floor_ns());

    stop_feed(first);
    wait_drained(6000);
    check_outbound_count(feed_last - first + 1);
    check_counters(-1, -1, 0, -1, -1);
    blocks = register_answer[REG_BLOCKS];
    drops = register_answer[REG_TAG_DROPS];
    skips = register_answer[REG_RESID_SKIPS];
    egress_drops = register_answer[REG_EGRESS_DROPS];

    // A block lost on the ring whose residual equals its inbound one looks like a pass
    if (skips < epoch_sure_passes() || skips > epoch_passes()) begin
      report_error($sformatf("%0d residual skips counted, %0d to %0d seen on the outbound stream", skips,
                             epoch_sure_passes(), epoch_passes()));
    end
    if (drops != 3 * skips || blocks + skips != feed_last - first + 1) begin
      report_error($sformatf("%0d tag drops and %0d skips over %0d blocks, expected three drops a skip", drops, skips,
                             blocks));
    end

    // Each ring reset may empty up to a full egress FIFO, which is not counted as a drop
    reconcile(ring_resets * 64, lost, unchecked);
    if (unchecked != 0) begin
      report_error($sformatf("%0d ring blocks never had their residual checked", unchecked));
    end
    if (egress_drops > lost || lost - egress_drops > ring_resets * 64) begin
      report_error($sformatf("%0d blocks lost to ring resets but %0d egress drops counted", lost, egress_drops));
    end
  endtask

  // A core reset during a port or ring restart, and the reverse, mid-traffic
  task automatic run_overlap();
    int first;
    int restart;
    int core_resets;
    int ring_resets;
    int offsets [4];
    int lost;
    int unchecked;
    logic [31:0] blocks;
    logic [31:0] egress_drops;
    offsets = '{2, 9, 16, 24};
    first = 5000;
    core_resets = 0;
    ring_resets = 0;
    load_table("random", "");
    power_up(first);
    start_feed(first);
    core_cycles_wait(300);

    // Reset the core while port 1 is in reset, while the core side clears, while the port
    // clears and while it grants
    for (int i = 0; i < 4; i++) begin
      port_cycles(1, 1);
      port_pulse(1, 2);
      port_cycles(1, offsets[i]);
      restart = next_common_tag();
      core_reset(i % 2 == 0 ? 1 : 12, restart);
      core_resets++;
      $display("core reset %0d port cycles after port 1 was released, fabric restarts at tag %0d", offsets[i],
               restart);
      core_cycles_wait(400);
    end

    // Reset the core while the ring is in reset and while it restarts
    for (int i = 0; i < 2; i++) begin
      @(posedge ring_clk);
      #0.4;
      ring_pulse(1.0 + i);
      ring_resets++;
      #(2.0 + 10.0 * i);
      restart = next_common_tag();
      core_reset(1 + 11 * i, restart);
      core_resets++;
      $display("core reset during a ring restart, fabric restarts at tag %0d", restart);
      core_cycles_wait(400);
    end

    // Reset the ring while the core restarts
    restart = next_common_tag();
    core_reset(12, restart);
    core_resets++;
    core_cycles_wait(6);
    ring_pulse(2.0);
    ring_resets++;
    $display("ring reset during a core restart, fabric restarts at tag %0d", restart);
    core_cycles_wait(400);

    // Reset port 2 while the core restarts, last, so that no ring reset empties the egress
    // FIFO of the final epoch
    for (int i = 0; i < 2; i++) begin
      restart = next_common_tag();
      core_reset(1 + 11 * i, restart);
      core_resets++;
      core_cycles_wait(3 + 6 * i);
      port_cycles(2, 1);
      port_pulse(2, 1 + 3 * i);
      $display("port 2 reset during a core restart, fabric restarts at tag %0d", restart);
      core_cycles_wait(400);
    end

    stop_feed(restart);
    wait_drained(6000);
    check_outbound_count(feed_last - restart + 1);
    check_counters(-1, -1, 0, -1, epoch_passes());

    // Every block popped in the final epoch reached the ring or was counted as dropped
    blocks = register_answer[REG_BLOCKS];
    egress_drops = register_answer[REG_EGRESS_DROPS];
    if (blocks != blocks_model + egress_drops) begin
      report_error($sformatf("%0d blocks popped since the last core reset, %0d on the ring and %0d egress drops",
                             blocks, blocks_model, egress_drops));
    end
    reconcile(core_resets * 128 + ring_resets * 64, lost, unchecked);
  endtask

  // Random stalls of the fabric in both directions and of the ring
  task automatic run_stalls();
    int total;
    total = 512;
    load_table("random", "");
    send_gap_pct = 10;
    in_gap_pct = 30;
    out_ready_pct = 60;
    ring_drain_pct = 50;

    // Group the inbound stream freely, empty groups included
    for (int i = 0; i < 40; i++) begin
      in_groups.push_back(i % 7 == 3 ? 0 : draw(7) % 33);
    end
    power_up(300);
    queue_blocks(300, total);

    // Add long stalls on each side
    core_cycles_wait(400);
    out_block = 1'b1;
    core_cycles_wait(400);
    out_block = 1'b0;
    core_cycles_wait(200);
    in_block = 1'b1;
    core_cycles_wait(300);
    in_block = 1'b0;
    core_cycles_wait(200);
    ring_hold = 1'b1;
    core_cycles_wait(200);
    ring_hold = 1'b0;

    wait_drained(8000);
    check_outbound_count(total);
    check_counters(total, 0, 0, 0, 0);
    if (ring_data_count != total) begin
      report_error($sformatf("%0d ring blocks, expected %0d", ring_data_count, total));
    end
  endtask

  // One port full while the others are idle, with no credit back before the pops
  task automatic run_credits();
    int first;
    int lonely [2];
    int previous;
    lonely = '{0, 3};
    first = 500;
    load_table("random", "");
    power_up(first);
    wait_full_credits(1000);

    for (int i = 0; i < 2; i++) begin
      previous = credit_pulses[lonely[i]];
      for (int t = first; t < first + 64; t++) begin
        queue_data(lonely[i], t);
      end
      core_cycles_wait(300);
      if (credits[lonely[i]] != 0 || credit_pulses[lonely[i]] != previous) begin
        report_error($sformatf("port %0d got %0d credits back with the other ports idle", lonely[i],
                               credit_pulses[lonely[i]] - previous));
      end
      for (int p = 0; p < 4; p++) begin
        if (p != lonely[i]) begin
          for (int t = first; t < first + 64; t++) begin
            queue_data(p, t);
          end
        end
      end
      first += 64;
      wait_drained(4000);
      wait_full_credits(1000);
    end
    check_outbound_count(128);
    check_counters(128, 0, 0, 0, 0);
  endtask

  // Residuals across a core reset

  localparam int CASE_FIRST = 20000;
  localparam int CASE_BLOCKS = 5;
  localparam int CASE_TAIL = 3;
  localparam int CASE_RESET_CYCLES = 22002;  // 20 us
  localparam int LINK_WAIT = 48;
  localparam int SWEEP_BUCKET = 8;
  localparam int SWEEP_BLOCKS = 12;
  localparam int SWEEP_TAIL = 2;
  localparam int SWEEP_STEADY = 12;
  localparam int SWEEP_LIMIT = 160;

  // Check that every tag whose block reached the ring left its own new residual with the
  // fabric, and that every other tag kept its old one
  task automatic check_residuals_kept(int first, int last, string when);
    block_t computed;
    block_t old;
    for (int tag = first; tag <= last; tag++) begin
      computed = field(table_line(tag), FIELD_OUTBOUND);
      old = field(table_line(tag), FIELD_INBOUND);
      if (ring_seen.exists(tag)) begin
        if (!fabric_store.exists(tag)) begin
          report_error($sformatf("%s: tag %0d reached the ring, but the fabric never took a residual for it", when,
                                 tag));
        end else if (fabric_store[tag] !== computed && fabric_store[tag] === old) begin
          report_error($sformatf("%s: tag %0d reached the ring, but the fabric holds its old residual", when, tag));
        end else if (fabric_store[tag] !== computed) begin
          report_error($sformatf("%s: tag %0d reached the ring, but the fabric holds a residual of no block", when, tag));
        end
      end else if (fabric_store.exists(tag) && fabric_store[tag] !== old) begin
        report_error($sformatf("%s: tag %0d never reached the ring, but the fabric's residual was replaced", when, tag));
      end
    end
  endtask

  // Wait until the fabric has taken the residuals up to a tag, that tag's block and every
  // answer have reached the ring, and the ring and the fabric have gone quiet
  task automatic wait_settled(int last, int limit);
    int cycles;
    int quiet;
    int blocks;
    int beats;
    cycles = 0;
    while (cycles < limit && (config_q.size() > 0 || fabric_taken_end <= last || !ring_seen.exists(last))) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= limit) begin
      report_error($sformatf("%0d answers outstanding, residuals taken below tag %0d, tag %0d %0s on the ring",
                             config_q.size(), fabric_taken_end, last, ring_seen.exists(last) ? "is" : "is not"));
      config_q.delete();
    end
    quiet = 0;
    blocks = ring_blocks;
    beats = out_beats;
    while (quiet < 24) begin
      @(posedge core_clk);
      quiet = ring_blocks == blocks && out_beats == beats ? quiet + 1 : 0;
      blocks = ring_blocks;
      beats = out_beats;
    end
  endtask

  // Count the blocks of a stream that have reached the ring
  function automatic int ring_count(int first, int count);
    int seen;
    seen = 0;
    for (int tag = first; tag < first + count; tag++) begin
      seen += ring_seen.exists(tag);
    end
    return seen;
  endfunction

  // Send one short stream, reset the core a given number of cycles after queuing it, and
  // restart the fabric at the first tag whose residual it has not taken. The tail writes a
  // bucket length of 1, so that every group closes, and then the sweep's length again.
  task automatic sweep_point(int cycle, int first, output int on_ring, output int taken);
    int restart;
    int last;
    last = first + SWEEP_BLOCKS + SWEEP_TAIL - 1;

    // Reset in mid-stream
    @(posedge core_clk);
    queue_blocks(first, SWEEP_BLOCKS);
    core_cycles_wait(cycle);
    #0.3;
    on_ring = ring_count(first, SWEEP_BLOCKS);
    taken = fabric_taken_end - first;
    restart = fabric_taken_end;
    core_reset(1, restart);
    $display("core reset at cycle %0d of the stream from tag %0d: %0d blocks on the ring, %0d residuals taken, fabric restarts at tag %0d",
             cycle, first, on_ring, taken, restart);

    // Close every group once the links run again
    core_cycles_wait(LINK_WAIT);
    config_access(1'b1, REG_BUCKET, 1);
    queue_blocks(first + SWEEP_BLOCKS, SWEEP_TAIL);
    config_access(1'b1, REG_BUCKET, SWEEP_BUCKET);
    wait_settled(last, 3000);
    check_residuals_kept(first, last, $sformatf("core reset at cycle %0d", cycle));
    for (int tag = first + SWEEP_BLOCKS; tag <= last; tag++) begin
      if (!ring_seen.exists(tag)) begin
        report_error($sformatf("core reset at cycle %0d: tag %0d, sent after the restart, never reached the ring", cycle,
                               tag));
      end
    end
    wait_full_credits(1000, $sformatf(" after the core reset at cycle %0d", cycle));
  endtask

  // Five blocks in an open group across a 20 us core reset, with the fabric resending from
  // the first of them, then a one-cycle core reset at each cycle of a short stream until a
  // reset finds the stream settled
  task automatic run_residual_reset();
    int first;
    int restart;
    int on_ring;
    int taken;
    int last_on_ring;
    int steady;
    int cycle;
    int cut_groups;
    int most_on_ring;
    watchdog_end_ns = $realtime + RESIDUAL_WATCHDOG_NS;
    load_table("random", "");
    fabric_keeps = 1'b1;
    first = CASE_FIRST;
    power_up(first);
    fabric_taken_end = first;
    wait_full_credits(1000);

    // Pop five blocks with a bucket length of 0
    queue_blocks(first, CASE_BLOCKS);
    core_cycles_wait(1100);
    restart = fabric_taken_end;
    $display("case: blocks %0d to %0d sent, %0d on the ring, fabric restarts at tag %0d", first,
             first + CASE_BLOCKS - 1, ring_count(first, CASE_BLOCKS), restart);

    // Hold the core in reset for 20 us
    core_reset(CASE_RESET_CYCLES, restart);
    $display("case: core reset released at %0.3f ns", $realtime);

    // Write a bucket length of 1 and send the next three blocks
    core_cycles_wait(LINK_WAIT);
    for (int i = 0; i < CASE_BLOCKS + CASE_TAIL; i++) begin
      out_groups.push_back(1);
    end
    config_access(1'b1, REG_BUCKET, 1);
    queue_blocks(first + CASE_BLOCKS, CASE_TAIL);
    wait_settled(first + CASE_BLOCKS + CASE_TAIL - 1, 3000);
    check_counters(CASE_TAIL, 0, 0, 0, CASE_BLOCKS);
    check_residuals_kept(first, first + CASE_BLOCKS + CASE_TAIL - 1, "after the 20 us core reset");

    // Sweep the reset across the stream, group sizes left free
    out_groups.delete();
    out_any_group = 1'b1;
    first += CASE_BLOCKS + CASE_TAIL;
    config_access(1'b1, REG_BUCKET, SWEEP_BUCKET);
    wait_answers(3000);
    last_on_ring = -1;
    steady = 0;
    cycle = 0;
    cut_groups = 0;
    most_on_ring = 0;
    while (steady < SWEEP_STEADY && cycle < SWEEP_LIMIT) begin
      sweep_point(cycle, first, on_ring, taken);
      if (taken > 0 && taken < SWEEP_BUCKET) begin
        cut_groups++;
      end
      if (on_ring > most_on_ring) begin
        most_on_ring = on_ring;
      end
      steady = taken >= SWEEP_BUCKET && on_ring == last_on_ring ? steady + 1 : 0;
      last_on_ring = on_ring;
      first += SWEEP_BLOCKS + SWEEP_TAIL;
      cycle++;
    end
    $display("sweep: core reset at cycles 0 to %0d of a stream of %0d blocks in buckets of %0d, up to %0d of them on the ring, %0d resets while a group was being taken",
             cycle - 1, SWEEP_BLOCKS, SWEEP_BUCKET, most_on_ring, cut_groups);
    if (steady < SWEEP_STEADY) begin
      report_error($sformatf("the stream had not settled by the core reset at cycle %0d", cycle - 1));
    end
    if (cut_groups == 0) begin
      report_error("no core reset of the sweep came while the fabric was taking a group");
    end
  endtask

  // Ring block rate, all four ports streaming

  localparam int RATE_WARMUP = 6400;
  localparam int RATE_SETTLE = 256;
  localparam int RATE_WINDOW = 1024;
  localparam real RATE_LEAST = 0.995;
  localparam real RATE_MOST = 1.005;
  localparam int GROUP_WARMUP = 1024;

  // Periods of 75 blocks and three reads, and port 0's credit waits allowed in the window
  // of 1,092 port clocks, the rate's own 0.5%
  localparam int ANSWER_BLOCKS = 25;
  localparam int ANSWER_SETTLE = 14;
  localparam int ANSWER_WINDOW = 14;
  localparam int ANSWER_WAITS = 5;

  // Wait until the ring has passed both ends of a window of tags, and judge the ring's
  // block rate over it. Port 0's credit waits in the window are counted too, and judged
  // where a limit is given.
  task automatic measure_rate(string label, int first_tag, int end_tag, real expected, int wait_limit);
    int cycles;
    int waits;
    real rate;
    cycles = 0;
    while (ring_marks[first_tag] < 0.0 && cycles < 20000) begin
      @(posedge core_clk);
      cycles++;
    end
    waits = credit_waits[0];
    while (ring_marks[end_tag] < 0.0 && cycles < 20000) begin
      @(posedge core_clk);
      cycles++;
    end
    waits = credit_waits[0] - waits;
    if (ring_marks[first_tag] < 0.0 || ring_marks[end_tag] < 0.0) begin
      report_error($sformatf("%s: tags %0d and %0d never reached the ring", label, first_tag, end_tag));
      return;
    end

    rate = (end_tag - first_tag) * port_period_ns / (ring_marks[end_tag] - ring_marks[first_tag]);
    $display("%s: %s, %0d blocks from tag %0d in %0.1f ns, %0.4f blocks per port clock, port 0 waited %0d port clocks for credits",
             test_name, label, end_tag - first_tag, first_tag, ring_marks[end_tag] - ring_marks[first_tag], rate, waits);
    if (rate < expected * RATE_LEAST || rate > expected * RATE_MOST) begin
      report_error($sformatf("%s: the ring carries %0.4f blocks per port clock, expected %0.4f within %0.1f%%", label,
                             rate, expected, 100.0 * (RATE_MOST - 1.0)));
    end
    if (wait_limit >= 0 && waits > wait_limit) begin
      report_error($sformatf("%s: port 0 waited %0d port clocks for credits, at most %0d allowed", label, waits,
                             wait_limit));
    end
  endtask

  // Stream whole buckets of each stretch behind their BUCKET writes, and measure the ring's
  // block rate over a window that starts and ends on the first block of a period, the
  // buckets after which the stretch repeats. The later stretches start with the outbound
  // window as the first one left it. Both ends of a window sit at the same place in a
  // period, so the rate comes out within a few port clocks of exact, and the 0.5% allowed
  // is 5 port clocks a window. Each BUCKET write and read inside a period costs port 0 a
  // port clock, so the ring carries the period's blocks in as many port clocks as port 0
  // sends packets.
  task automatic stream_buckets(stretch_t stretches [$], int first, int warmup, int wait_limit);
    int sizes [2];
    int period;
    int packets;
    int settle;
    int window;
    int count;
    int tag;
    int length;
    int reads;
    int window_first [$];
    int window_end [$];
    real expected [$];
    string labels [$];
    load_table("random", "");
    ring_slots = 255;
    power_up(first);
    wait_full_credits(1000);

    tag = first;
    foreach (stretches[s]) begin
      // Size the stretch in whole periods of one or two buckets
      reads = stretches[s].reads;
      if (stretches[s].other >= 0) begin
        sizes = '{stretches[s].length, stretches[s].other};
        period = sizes[0] + sizes[1];
        packets = 2 + 2 * reads;
        labels.push_back($sformatf("BUCKET %0d and %0d in turn", sizes[0], sizes[1]));
      end else begin
        period = stretches[s].length == 0 ? 32 : stretches[s].length;
        sizes = '{period, period};
        packets = reads;
        labels.push_back($sformatf("BUCKET %0d", stretches[s].length));
        config_access(1'b1, REG_BUCKET, stretches[s].length);
      end
      if (reads == 1) begin
        labels[s] = $sformatf("%s with a read of BLOCKS after block 1", labels[s]);
      end else if (reads > 1) begin
        labels[s] = $sformatf("%s with a read of BLOCKS after each of blocks 1 to %0d", labels[s], reads);
      end
      expected.push_back(real'(period) / real'(period + packets));
      settle = s == 0 ? warmup : RATE_SETTLE;
      settle = (settle + period - 1) / period * period;
      window = (RATE_WINDOW + period - 1) / period * period;
      count = settle + window + period;
      window_first.push_back(tag + settle);
      window_end.push_back(tag + settle + window);
      ring_marks[tag + settle] = -1.0;
      ring_marks[tag + settle + window] = -1.0;
      $display("%s: %s, %0d blocks from tag %0d, window of %0d blocks from tag %0d at %0.4f blocks per port clock",
               test_name, labels[s], count, tag, window, tag + settle, expected[s]);

      // Queue each bucket, a group of 32 blocks for each 32 blocks of it and one for the rest
      for (int bucket = 0; bucket < count / period * (stretches[s].other >= 0 ? 2 : 1); bucket++) begin
        length = sizes[bucket % 2];
        if (stretches[s].other >= 0) begin
          config_access(1'b1, REG_BUCKET, length);
        end
        for (int block = 0; block < reads; block++) begin
          queue_blocks(tag + block, 1);
          config_access(1'b0, REG_BLOCKS, 32'h0);
        end
        queue_blocks(tag + reads, length - reads);
        tag += length;
        for (int left = length; left > 0; left -= 32) begin
          out_groups.push_back(left > 32 ? 32 : left);
        end
      end
    end
    $display("%s: %0d blocks from tag %0d in %0d stretches", test_name, tag - first, first, stretches.size());

    // Judge each window once the ring has passed its end
    foreach (stretches[s]) begin
      measure_rate(labels[s], window_first[s], window_end[s], expected[s], wait_limit);
    end

    wait_drained(4000);
    check_outbound_count(tag - first);
    check_counters(tag - first, 0, 0, 0, 0);
    if (ring_data_count != tag - first) begin
      report_error($sformatf("%0d ring blocks, expected %0d", ring_data_count, tag - first));
    end
  endtask

  // Buckets whose groups are all equal. The outbound window of 128 blocks fills only at
  // the rate's shortfall, so the first length streams for 6,400 blocks before its window,
  // which is long enough for a shortfall of 2% to fill it.
  task automatic run_bucket_rate();
    int lengths [$] = '{24, 16, 10, 31, 32, 0};
    stretch_t stretches [$];
    foreach (lengths[b]) begin
      stretches.push_back('{length: lengths[b], other: -1, reads: 0});
    end
    stream_buckets(stretches, 30000, RATE_WARMUP, -1);
  endtask

  // Buckets whose consecutive groups differ in length, from groups of 32 and 1 to three of
  // 32 and one of 4. The first length streams 1,024 blocks before its window, enough for
  // a shortfall of 12.5% to fill the outbound window. Then come stretches in which a long
  // group follows short ones: groups of 32, 8 and 10 from buckets of 40 and 10 in turn, a
  // read after the first block of each bucket of 33 (groups of 1, 31 and 1) and of 100 (1,
  // 31, 32, 32 and 4), and reads after each of the first three blocks of a bucket of 100
  // (1, 1, 1, 29, 32, 32 and 4). Port 0 must not wait for credits in any window.
  task automatic run_group_rate();
    int lengths [$] = '{33, 40, 48, 100};
    stretch_t stretches [$];
    foreach (lengths[b]) begin
      stretches.push_back('{length: lengths[b], other: -1, reads: 0});
    end
    stretches.push_back('{length: 40, other: 10, reads: 0});
    stretches.push_back('{length: 33, other: -1, reads: 1});
    stretches.push_back('{length: 100, other: -1, reads: 1});
    stretches.push_back('{length: 100, other: -1, reads: 3});
    stream_buckets(stretches, 50000, GROUP_WARMUP, 0);
  endtask

  // Read BLOCKS on port 0 after every 25 blocks with BUCKET at 0, so that each answer
  // closes the open group early and groups of 25, 7, 18, 14, 11 and 21 blocks and so on
  // follow each other. Ports 1 to 3 in turn carry a type 3 packet after every 25 blocks,
  // which costs the pops one more cycle. Port 0 sends 26 packets in 26 port clocks and the
  // ring carries 25 blocks and one answer in them, so the ring's block rate must be 25/26
  // and port 0 must not wait for credits.
  task automatic run_answer_rate();
    int first;
    int tag;
    int periods;
    int window_first;
    int window_end;
    first = 60000;
    load_table("random", "");
    ring_slots = 255;
    power_up(first);
    wait_full_credits(1000);

    // Queue each read and type 3 packet behind the blocks that it follows
    periods = ANSWER_SETTLE + ANSWER_WINDOW + 1;
    tag = first;
    for (int period = 0; period < periods; period++) begin
      for (int port = 1; port < 4; port++) begin
        queue_blocks(tag, ANSWER_BLOCKS);
        tag += ANSWER_BLOCKS;
        config_access(1'b0, REG_BLOCKS, 32'h0);
        queue_bad(port, TYPE_UNDEFINED);
      end
    end
    window_first = first + ANSWER_SETTLE * 3 * ANSWER_BLOCKS;
    window_end = window_first + ANSWER_WINDOW * 3 * ANSWER_BLOCKS;
    ring_marks[window_first] = -1.0;
    ring_marks[window_end] = -1.0;
    $display("%s: %0d blocks from tag %0d with BUCKET 0, a read of BLOCKS after every %0d", test_name, tag - first,
             first, ANSWER_BLOCKS);

    measure_rate("a read every 25 blocks", window_first, window_end, 25.0 / 26.0, ANSWER_WAITS);

    wait_drained(4000);
    wait_answers(3000);
    check_outbound_count(tag - first);
    check_counters(tag - first, 0, 3 * periods, 0, 0);
    if (ring_data_count != tag - first) begin
      report_error($sformatf("%0d ring blocks, expected %0d", ring_data_count, tag - first));
    end
  endtask

  // Main sequence and watchdog

  // Print the verdict once and stop
  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    error_count += bound_errors;
    if (probes_bound) begin
      $display("gray pointers: %0d captures checked at the edge where a running link uses them, %0d of them with a step", gray_edges,
               gray_steps);
    end else begin
      $display("gray pointers: unchecked, no probes bound");
    end
    if (probes_bound) begin
      $display("header FIFO entries: %0d writes checked against overwriting", entry_writes);
    end
    $display("FIGURE cycles %0d", core_cycles);
    $display("%0d errors", error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Forget what an earlier test in the same run left in the models and scoreboard
  task automatic clear_bench();
    ring_seen.delete();
    ring_marks.delete();
    out_kind.delete();
    first_after_core.delete();
    directed_line.delete();
    in_groups.delete();
    out_groups.delete();
    config_q.delete();
    register_answer.delete();
    fabric_store.delete();
    fabric_sent.delete();
    have_ring_tag = 1'b0;
    ring_data_count = 0;
    blocks_model = 0;
    blocks_exact = 1'b1;
    bucket_model = '0;
    epoch_out_count = 0;
    latency_tag = -1;
    feed_on = 1'b0;
    send_gap_pct = 0;
    in_gap_pct = 0;
    in_block = 1'b0;
    out_ready_pct = 100;
    out_block = 1'b0;
    out_any_group = 1'b0;
    out_run_left = 0;
    config_cut_used.delete();
    ring_drain_pct = 100;
    ring_slots = RING_SLOTS;
    ring_hold = 1'b0;
    ring_extra_credits = 0;
    fabric_keeps = 1'b0;
    for (int p = 0; p < 4; p++) begin
      last_queued_tag[p] = -1;
    end
  endtask

  // Run the named test, then the checks that every run shares
  task automatic run_test();
    int lost;
    int unchecked;
    unchecked = 0;
    case (test_name)
      "workload": run_workload();
      "numerics": run_numerics();
      "buckets": run_buckets();
      "config": run_config();
      "tags": run_tags();
      "port_reset": run_port_reset();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "stalls": run_stalls();
      "credits": run_credits();
      "restart": run_restart();
      "overlap": run_overlap();
      "residual_reset": run_residual_reset();
      "bucket_rate": run_bucket_rate();
      "group_rate": run_group_rate();
      "answer_rate": run_answer_rate();
      default: report_error({"unknown run ", test_name});
    endcase

    // Close with the checks every run shares
    if (test_name != "ring_reset" && test_name != "restart" && test_name != "overlap") begin
      reconcile(test_name == "core_reset" ? 128 : 0, lost, unchecked);
    end

    // Only a core reset may cut outbound groups that were not yet sent
    if (test_name != "core_reset" && test_name != "ring_reset" && test_name != "restart" && test_name != "overlap" &&
        unchecked != 0) begin
      report_error($sformatf("%0d ring blocks never had their residual checked", unchecked));
    end
    wait_full_credits(2000);
  endtask

  initial begin
    int unsigned seed;
    string next_test;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int i = 0; i < 8; i++) begin
      random_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'h85EB_CA6B * (i + 1);
    end
    $display("run %s, seed %0d", test_name, seed);
    run_test();

    // Go on with a second test from a fresh power-up, where the run names one
    if ($value$plusargs("then=%s", next_test)) begin
      test_name = next_test;
      clear_bench();
      watchdog_end_ns = $realtime + WATCHDOG_NS;
      $display("run %s, seed %0d", test_name, seed);
      run_test();
    end
    finish_run();
  end

  // Stop a hung run, or one with too many errors
  initial begin
    fork
      begin
        while ($realtime < watchdog_end_ns) begin
          #(watchdog_end_ns - $realtime);
        end
        report_error("watchdog expired");
      end
      wait (error_count + bound_errors >= 20);
    join_any
    finish_run();
  end

endmodule
