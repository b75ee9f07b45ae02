diff -ruN a/tb/are_tb.sv b/tb/are_tb.sv
--- a/tb/are_tb.sv	2026-12-25 05:52:26.423756811 +0000
+++ b/tb/are_tb.sv	2026-12-25 05:52:26.428071215 +0000
@@ -125,6 +125,10 @@
   entry_t table_mem [TABLE_MAX];
   int table_size = 0;
   entry_t directed_line [int];
+  entry_t schedule_mem [TABLE_MAX];
+  step_t schedule_q [$];
+  int flight_first = 0;
+  int flight_end = 0;
 
   // random patterns, one generator per user so runs repeat exactly
   int unsigned random_state [8] = '{default: 0};
@@ -157,6 +161,9 @@
   bit have_ring_tag = '0;
   bit ring_seen [int];
   real ring_marks [int];
+  block_t ring_kept [int];
+  int keep_first = 0;
+  int keep_last = -1;
 
   // memory fabric
   int fabric_start = 0;
@@ -166,12 +173,16 @@
   int in_group = 0;
   int in_groups [$];
   int in_gap_pct = 0;
+  int in_hold_tag = 32'h7FFF_FFFF;
   bit in_pending = '0;
   logic [255:0] in_beat = '0;
   logic [255:0] in_scale_beat = '0;
   bit in_block = '0;
   int out_ready_pct = 100;
   bit out_block = '0;
+  bit out_hold_last = '0;
+  bit out_held = '0;
+  int out_holds = 0;
   int out_state = 0;
   int out_next_tag = 0;
   int out_index = 0;
@@ -198,6 +209,7 @@
   config_item_t config_q [$];
   logic [31:0] register_answer [int];
   logic [16:0] bucket_model = '0;
+  logic [31:0] seed_model = '0;
   int blocks_model = 0;
   bit blocks_exact = 1'b1;
 
@@ -480,9 +492,14 @@
           if (item.write) begin
             bucket_model = item.value[16:0];
           end
-          expected = {16'h0, bucket_model[15:0]};
+          expected = {15'h0, bucket_model};
+        end
+        REG_SEED: begin
+          if (item.write) begin
+            seed_model = item.value;
+          end
+          expected = seed_model;
         end
-        REG_SEED: expected = 32'h0;
         default: begin
           if (item.write) begin
             expected = 32'h0;
@@ -537,6 +554,9 @@
       ring_marks[tag] = $realtime;
     end
     ring_seen[tag] = 1'b1;
+    if (tag >= keep_first && tag <= keep_last) begin
+      ring_kept[tag] = {ring_data, ring_scale};
+    end
     last_ring_tag = tag;
     have_ring_tag = 1'b1;
     ring_data_count++;
@@ -647,7 +667,8 @@
       in_pending = 1'b0;
       mem_in_valid = 1'b0;
     end else begin
-      if (!in_pending && !in_block && !chance(5, in_gap_pct)) begin
+      if (!in_pending && !in_block && !(in_state == STREAM_SCALES && in_tag >= in_hold_tag) &&
+          !chance(5, in_gap_pct)) begin
         if (in_state == STREAM_SCALES) begin
           in_group = in_groups.size() > 0 ? in_groups[0] : 32;
         end
@@ -795,6 +816,18 @@
       end
 
       mem_out_ready = !out_block && chance(6, out_ready_pct);
+
+      // Refuse the last beat of each group once
+      if (out_hold_last && mem_out_valid === 1'b1 && out_state == STREAM_ELEMENTS && out_index == out_group - 1) begin
+        if (!out_held) begin
+          mem_out_ready = 1'b0;
+          out_held = 1'b1;
+          out_holds++;
+        end else if (mem_out_ready) begin
+          out_held = 1'b0;
+        end
+      end
+
       out_waiting = mem_out_valid === 1'b1 && !mem_out_ready;
       out_waiting_beat = mem_out_data;
       if (mem_out_valid === 1'b1 && mem_out_ready) begin
@@ -1169,6 +1202,178 @@
     end
   endtask
 
+  // Return one field of a table's first line, such as seed=0x1b873593, or "" without it
+  function automatic string header_field(string line, string name);
+    string word;
+    int start;
+    start = 0;
+    for (int i = 0; i <= line.len(); i++) begin
+      if (i == line.len() || line.getc(i) == 8'h20 || line.getc(i) == 8'h0A || line.getc(i) == 8'h0D) begin
+        if (i > start) begin
+          word = line.substr(start, i - 1);
+          if (word.len() > name.len() + 1 && word.substr(0, name.len()) == {name, "="}) begin
+            return word.substr(name.len() + 1, word.len() - 1);
+          end
+        end
+        start = i + 1;
+      end
+    end
+    return "";
+  endfunction
+
+  // Read a number written in decimal or with 0x in front
+  function automatic logic [31:0] number(string text);
+    string digits;
+    if (text.len() > 2 && text.substr(0, 1) == "0x") begin
+      digits = text.substr(2, text.len() - 1);
+      return digits.atohex();
+    end
+    return text.atoi();
+  endfunction
+
+  // Read a revision B table and its schedule, give its entries to the tags from the first
+  // one on and return the tag after them. Load every table before power-up, because the
+  // fabric reads the inbound residuals up to 128 tags ahead of the pops.
+  task automatic load_schedule(string name, int first, output int next);
+    string folder;
+    string path;
+    string line;
+    string steps;
+    string item;
+    string kind;
+    int fd;
+    int size;
+    int index;
+    int tag;
+    int start;
+    int colon;
+    logic [31:0] value;
+
+    // Read the first line and the entries
+    if (!$value$plusargs("cases=%s", folder)) begin
+      folder = "tests/cases";
+    end
+    path = {folder, "/", name, ".hex"};
+    line = "";
+    fd = $fopen(path, "r");
+    next = first;
+    if (fd == 0) begin
+      report_error({"cannot read ", path});
+      return;
+    end
+    void'($fgets(line, fd));
+    $fclose(fd);
+    for (int i = 0; i < TABLE_MAX; i++) begin
+      schedule_mem[i] = '1;
+    end
+    $readmemh(path, schedule_mem);
+    size = 0;
+    while (size < TABLE_MAX && schedule_mem[size] !== '1) begin
+      size++;
+    end
+
+    // A table without a schedule is one seed in mode 1 for all its entries
+    steps = header_field(line, "schedule");
+    if (steps == "") begin
+      if (header_field(line, "mode") != "1" || header_field(line, "seed") == "") begin
+        report_error({"table ", name, " has neither a schedule nor a seed in mode 1"});
+      end
+      steps = {"seed:", header_field(line, "seed"), ",bucket:0x10000,blocks:", header_field(line, "entries")};
+    end
+
+    // Split the steps and hand out the entries
+    index = 0;
+    tag = first;
+    start = 0;
+    for (int i = 0; i <= steps.len(); i++) begin
+      if (i == steps.len() || steps.getc(i) == ",") begin
+        item = steps.substr(start, i - 1);
+        start = i + 1;
+        colon = -1;
+        for (int j = item.len() - 1; j >= 0; j--) begin
+          if (item.getc(j) == ":") begin
+            colon = j;
+          end
+        end
+        kind = colon < 0 ? item : item.substr(0, colon - 1);
+        value = colon < 0 ? 32'h0 : number(item.substr(colon + 1, item.len() - 1));
+        schedule_q.push_back('{kind: kind, value: value, tag: tag});
+        if (kind == "blocks" || kind == "skip") begin
+          for (int k = 0; k < int'(value); k++) begin
+            if (index < size) begin
+              directed_line[tag] = schedule_mem[index];
+            end
+            index++;
+            tag++;
+          end
+        end else if (kind != "seed" && kind != "bucket" && kind != "read" && kind != "reset" &&
+                     kind != "live_reset") begin
+          report_error({"table ", name, " has an unknown step ", item});
+        end
+      end
+    end
+    if (index != size) begin
+      report_error($sformatf("schedule of %s covers %0d of its %0d entries", name, index, size));
+    end
+    $display("table %s: %0d entries for tags %0d to %0d", name, size, first, tag - 1);
+    next = tag;
+  endtask
+
+  // Send the loaded schedules in order. A reset step waits for the engine to drain, resets
+  // the core and waits for the links before the next step. A live reset waits only until
+  // every port has sent the blocks before it, so that the last of them are still in flight.
+  task automatic send_schedule();
+    step_t step;
+    int blocks_tag;
+    int cycles;
+    int restart;
+    int seen;
+    blocks_tag = 0;
+    while (schedule_q.size() > 0) begin
+      step = schedule_q.pop_front();
+      if (step.kind == "seed") begin
+        config_access(1'b1, REG_SEED, step.value);
+      end else if (step.kind == "bucket") begin
+        config_access(1'b1, REG_BUCKET, step.value);
+      end else if (step.kind == "read") begin
+        config_access(1'b0, step.value[15:0], 32'h0);
+      end else if (step.kind == "blocks") begin
+        blocks_tag = step.tag;
+        queue_blocks(step.tag, step.value);
+      end else if (step.kind == "reset") begin
+        wait_drained(6000);
+        wait_answers(3000);
+        core_reset(1, step.tag);
+        $display("core reset with the engine drained, fabric restarts at tag %0d", step.tag);
+        core_cycles_wait(300);
+      end else if (step.kind == "live_reset") begin
+        cycles = 0;
+        while (cycles < 3000 && (send_q[0].size() > 0 || send_q[1].size() > 0 || send_q[2].size() > 0 ||
+                                 send_q[3].size() > 0)) begin
+          @(posedge core_clk);
+          cycles++;
+        end
+
+        // Restart the fabric at the first tag that no port has sent, as in mid-traffic
+        #0.3;
+        restart = next_common_tag();
+        if (restart != step.tag) begin
+          report_error($sformatf("live reset with the ports at tag %0d, expected %0d", restart, step.tag));
+        end
+        flight_first = blocks_tag;
+        flight_end = restart;
+        seen = 0;
+        for (int t = blocks_tag; t < restart; t++) begin
+          seen += ring_seen.exists(t);
+        end
+        core_reset(1, restart);
+        $display("core reset in mid-traffic with %0d of the %0d blocks from tag %0d on the ring, fabric restarts at tag %0d",
+                 seen, restart - blocks_tag, blocks_tag, restart);
+        core_cycles_wait(300);
+      end
+    end
+  endtask
+
   // Queue data blocks on one port, or on all four
   task automatic queue_data(int port, int tag);
     send_q[port].push_back('{tag: tag, kind: TYPE_DATA, pin_tag: tag[15:0], value: 0});
@@ -1425,6 +1630,7 @@
     blocks_model = 0;
     blocks_exact = 1'b1;
     bucket_model = '0;
+    seed_model = '0;
     epoch_out_count = 0;
     config_cut_used.delete();
     repeat (cycles) @(posedge core_clk);
@@ -1442,11 +1648,12 @@
     real window_start;
     real throughput;
     first = 256;
-    total = 1344;
     load_table("random", "");
+    load_schedule("workload_b", first, total);
+    total -= first;
     latency_tag = first;
     power_up(first);
-    queue_blocks(first, total);
+    send_schedule();
 
     // Measure over 1,024 ring clocks once the stream is steady
     while (ring_data_count < 200) @(negedge ring_clk);
@@ -1527,16 +1734,118 @@
     $display("%0d single-lane blocks from tag %0d", tag - first, first);
   endtask
 
-  // Every edge case, then the random table, then the single-lane blocks
+  // Find the seed written just ahead of a tag in the loaded schedule
+  function automatic logic [31:0] seed_before(int tag);
+    foreach (schedule_q[i]) begin
+      if (schedule_q[i].kind == "seed" && schedule_q[i].tag == tag) begin
+        return schedule_q[i].value;
+      end
+    end
+    report_error($sformatf("no seed is written ahead of tag %0d", tag));
+    return 32'hx;
+  endfunction
+
+  // Compare the lanes that round up in the same blocks after two seeds. Every lane of these
+  // blocks holds one value, so a ring block takes at most two element codes, and a lane
+  // rounded up when its code is the larger of the two that the pair of blocks holds.
+  task automatic check_reseed(int first, int count, logic [31:0] seeds [2]);
+    entry_t lines [2];
+    block_t blocks [2];
+    block_t port_block;
+    logic [6:0] code;
+    logic [6:0] low;
+    logic [6:0] high;
+    logic [31:0] up [2];
+    int tags [2];
+    int differ;
+    differ = 0;
+    for (int k = 0; k < count; k++) begin
+      tags[0] = first + k;
+      tags[1] = first + count + k;
+
+      // Check that both tags carry the same block with one value in every lane. The pairs are
+      // filled one element at a time, because Verilator 5.046 left the second element of an
+      // assignment pattern of two function calls at zero.
+      lines[0] = table_line(tags[0]);
+      lines[1] = table_line(tags[1]);
+      if (lines[0][1847 -: 5 * 264] !== lines[1][1847 -: 5 * 264]) begin
+        report_error($sformatf("tags %0d and %0d do not carry the same block", tags[0], tags[1]));
+      end
+      for (int p = 0; p < 4; p++) begin
+        port_block = field(lines[0], p);
+        if (block_data(port_block) !== {32{port_block[15:8]}}) begin
+          report_error($sformatf("tag %0d port %0d does not hold one value in every lane", tags[0], p));
+        end
+      end
+      if (!ring_kept.exists(tags[0]) || !ring_kept.exists(tags[1])) begin
+        report_error($sformatf("no ring block kept for tag %0d or %0d", tags[0], tags[1]));
+        continue;
+      end
+      blocks[0] = ring_kept[tags[0]];
+      blocks[1] = ring_kept[tags[1]];
+      if (block_scale(blocks[0]) !== block_scale(blocks[1])) begin
+        report_error($sformatf("tags %0d and %0d come out at scales %02h and %02h", tags[0], tags[1],
+                               block_scale(blocks[0]), block_scale(blocks[1])));
+      end
+
+      // Mark the lanes whose code is the larger one
+      low = 7'h7F;
+      high = 7'h00;
+      for (int b = 0; b < 2; b++) begin
+        for (int i = 0; i < 32; i++) begin
+          code = blocks[b][8 + 8 * i +: 7];
+          low = code < low ? code : low;
+          high = code > high ? code : high;
+        end
+      end
+      for (int b = 0; b < 2; b++) begin
+        for (int i = 0; i < 32; i++) begin
+          code = blocks[b][8 + 8 * i +: 7];
+          up[b][i] = code != low;
+          if (code != low && code != high) begin
+            report_error($sformatf("tag %0d lane %0d holds a third code %02h", tags[b], i, code));
+          end
+        end
+      end
+      $display("reseed block %0d: lanes rounding up %08h after seed %08h (tag %0d), %08h after seed %08h (tag %0d)",
+               k, up[0], seeds[0], tags[0], up[1], seeds[1], tags[1]);
+      if (up[0] == up[1]) begin
+        report_error($sformatf("block %0d after seeds %08h and %08h rounds up the same lanes %08h", k, seeds[0],
+                               seeds[1], up[0]));
+      end else begin
+        differ++;
+      end
+    end
+    $display("reseed: %0d of %0d blocks round up other lanes after the second seed", differ, count);
+  endtask
+
+  // Every edge case, then the random table, then the single-lane blocks, then the stochastic
+  // tables, the last of which sends the same blocks after two seeds
   task automatic run_numerics();
     int total;
+    int next;
+    int reseed_first;
+    int reseed_count;
+    logic [31:0] reseed_seeds [2];
     load_table("edges", "random");
     total = (table_size + 31) / 32 * 32;
     add_lane_blocks(total);
     total += 10 * 32;
+    load_schedule("stochastic", total, next);
+    load_schedule("numerics_b", next, next);
+    reseed_first = next;
+    load_schedule("reseed_b", reseed_first, next);
+    reseed_count = (next - reseed_first) / 2;
+    reseed_seeds[0] = seed_before(reseed_first);
+    reseed_seeds[1] = seed_before(reseed_first + reseed_count);
+    keep_first = reseed_first;
+    keep_last = next - 1;
     power_up(0);
     queue_blocks(0, total);
+    send_schedule();
+    total = next;
     wait_drained(6000);
+    check_reseed(reseed_first, reseed_count, reseed_seeds);
     check_outbound_count(total);
     check_counters(total, 0, 0, 0, 0);
     if (ring_data_count != total) begin
@@ -1552,6 +1861,7 @@
     lengths = '{100, 40, 4, 33, 1};
     first = 4000;
     load_table("random", "");
+    load_schedule("buckets_b", first, tag);
 
     // Frame both streams by bucket
     for (int b = 0; b < 5; b++) begin
@@ -1562,11 +1872,10 @@
     end
     power_up(first);
 
-    // Write each bucket's length on port 0 just ahead of its blocks
+    // Write each bucket's length and mode on port 0 just ahead of its blocks
+    send_schedule();
     tag = first;
     for (int b = 0; b < 5; b++) begin
-      config_access(1'b1, REG_BUCKET, b == 3 ? 32'h0001_0000 | lengths[b] : lengths[b]);
-      queue_blocks(tag, lengths[b]);
       tag += lengths[b];
     end
     config_access(1'b0, REG_BUCKET, 0);
@@ -1584,9 +1893,26 @@
     int stalled;
     int count;
     int previous;
+    int schedule_tags;
     load_table("random", "");
+    load_schedule("config_b", 100, tag);
+    schedule_tags = tag - 100;
+    in_hold_tag = 100;
     power_up(100);
-    tag = 100;
+
+    // Hold the inbound residuals until every port has filled, so that the blocks and the
+    // seed and mode writes between them pop back to back
+    $display("seed and mode writes between blocks");
+    send_schedule();
+    count = 0;
+    while (count < 2000 && (send_q[1].size() > 0 || send_q[2].size() > 0 || send_q[3].size() > 0)) begin
+      @(posedge core_clk);
+      count++;
+    end
+    core_cycles_wait(100);
+    in_hold_tag = 32'h7FFF_FFFF;
+    wait_drained(4000);
+    wait_answers(3000);
 
     // Sweep the registers on an idle design
     $display("register sweep");
@@ -1684,9 +2010,9 @@
     tag += (count + 31) / 32 * 32 - count;
     wait_drained(6000);
     check_outbound_count(tag - 100);
-    check_counters(tag - 100, 0, 14, 0, 0);
-    if (ring_data_count != tag - 100) begin
-      report_error($sformatf("%0d ring blocks, expected %0d", ring_data_count, tag - 100));
+    check_counters(tag - 100 - schedule_tags, 0, 14, 0, 0);
+    if (ring_data_count != tag - 100 - 2) begin
+      report_error($sformatf("%0d ring blocks, expected %0d", ring_data_count, tag - 100 - 2));
     end
 
     check_saturation(tag);
@@ -1944,6 +2270,8 @@
     int widths [2];
     int cut;
     int nonzero;
+    int tag;
+    int flight_lost;
     logic [31:0] skips;
     logic [31:0] drops;
     widths = '{1, 12};
@@ -2007,6 +2335,32 @@
     if (drops > 3 * skips) begin
       report_error($sformatf("%0d tag drops for %0d skips", drops, skips));
     end
+
+    // Round blocks at a written seed, reset the core and round with the mode bit alone, then
+    // reset it again with blocks of another seed in flight
+    restart = next_common_tag();
+    load_schedule("core_reset_b", restart, tag);
+    send_schedule();
+    wait_drained(4000);
+    check_outbound_count(tag - epoch_start_tag);
+    check_counters(tag - epoch_start_tag, 0, 0, 0, 0);
+
+    // Count the blocks that the live reset cut, and check that every block after it reached the ring
+    flight_lost = 0;
+    for (int t = flight_first; t < flight_end; t++) begin
+      if (!ring_seen.exists(t)) begin
+        flight_lost++;
+      end
+    end
+    $display("live reset: %0d of the blocks from tag %0d to %0d lost in flight", flight_lost, flight_first, flight_end - 1);
+    if (flight_lost == 0) begin
+      report_error("the live reset found no block in flight");
+    end
+    for (int t = epoch_start_tag; t < tag; t++) begin
+      if (!ring_seen.exists(t)) begin
+        report_error($sformatf("tag %0d after the live reset never reached the ring", t));
+      end
+    end
   endtask
 
   // Ring reset pulses of one and two ring cycles, mid-traffic
@@ -2351,8 +2705,22 @@
     ring_hold = 1'b1;
     core_cycles_wait(200);
     ring_hold = 1'b0;
+    wait_drained(8000);
 
+    // Refuse the last beat of each outbound group for one cycle behind a backlog. The next
+    // group's scale beat then reaches the empty read stage while the beat waits.
+    send_gap_pct = 0;
+    in_gap_pct = 0;
+    out_ready_pct = 100;
+    out_hold_last = 1'b1;
+    out_block = 1'b1;
+    queue_blocks(300 + total, 384);
+    total += 384;
+    core_cycles_wait(300);
+    out_block = 1'b0;
     wait_drained(8000);
+    out_hold_last = 1'b0;
+    $display("stalls: last beat of %0d outbound groups refused for one cycle", out_holds);
     check_outbound_count(total);
     check_counters(total, 0, 0, 0, 0);
     if (ring_data_count != total) begin
@@ -2836,6 +3204,9 @@
   task automatic clear_bench();
     ring_seen.delete();
     ring_marks.delete();
+    ring_kept.delete();
+    keep_first = 0;
+    keep_last = -1;
     out_kind.delete();
     first_after_core.delete();
     directed_line.delete();
@@ -2850,14 +3221,17 @@
     blocks_model = 0;
     blocks_exact = 1'b1;
     bucket_model = '0;
+    seed_model = '0;
     epoch_out_count = 0;
     latency_tag = -1;
     feed_on = 1'b0;
     send_gap_pct = 0;
     in_gap_pct = 0;
     in_block = 1'b0;
+    in_hold_tag = 32'h7FFF_FFFF;
     out_ready_pct = 100;
     out_block = 1'b0;
+    out_hold_last = 1'b0;
     out_any_group = 1'b0;
     out_run_left = 0;
     config_cut_used.delete();
diff -ruN a/tb/are_tb_pkg.sv b/tb/are_tb_pkg.sv
--- a/tb/are_tb_pkg.sv	2026-12-25 05:52:26.423635054 +0000
+++ b/tb/are_tb_pkg.sv	2026-12-25 05:52:26.428742649 +0000
@@ -22,8 +22,8 @@
   int cut_clears_nonzero [4] = '{default: 0};
   int entry_writes = 0;
 
-  // ring answer values of revision A
-  localparam logic [31:0] ID_VALUE = 32'h4152_450A;
+  // ring answer values of revision B
+  localparam logic [31:0] ID_VALUE = 32'h4152_450B;
   localparam int REGISTER_COUNT = 8;
 
   // one item waiting in a port sender
@@ -42,6 +42,13 @@
     int after_tag;
   } config_item_t;
 
+  // one step of a revision B schedule: a register write, blocks, skipped tags or a core reset
+  typedef struct {
+    string kind;
+    logic [31:0] value;
+    int tag;
+  } step_t;
+
   // one stretch of a rate stream, buckets of one length or of two lengths in turn (other
   // at -1 for one length), with a read of BLOCKS after each of the first reads blocks of
   // each bucket (0 for none)
