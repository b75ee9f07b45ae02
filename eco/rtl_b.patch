diff -ruN a/rtl/are_random_source.sv b/rtl/are_random_source.sv
--- a/rtl/are_random_source.sv
+++ b/rtl/are_random_source.sv
@@ -0,0 +1,86 @@
+// Stochastic rounding random source
+
+module are_random_source #(
+  parameter int LANES = 32,
+  parameter int GROUP_LANES = 8
+) (
+  input  logic                   clk,
+  input  logic                   load,
+  input  logic [31:0]            seed,
+  output logic [LANES-1:0][15:0] random
+);
+
+  localparam int GROUPS = LANES / GROUP_LANES;
+  localparam int POWERS = $clog2(LANES);
+  localparam int PLACE_POWERS = $clog2(GROUP_LANES);
+  localparam logic [31:0] SEED_OFFSET = 32'h9E37_79B9;
+  localparam logic [15:0] FIELD_LOW = 16'h002D;
+
+  logic [31:0]                  seeded;
+  logic [31:0]                  state;
+  logic [31:0]                  state_next;
+  logic [31:0]                  first;
+  logic [31:0]                  second;
+  logic [31:0]                  third;
+  logic [15:0]                  upper;
+  logic [POWERS-1:0][15:0]      power;
+  logic [GROUPS-1:0][15:0]      group_word;
+  logic [GROUP_LANES-1:0][15:0] place_word;
+
+  // Offset the seed. A zero state would stay zero, so it starts at 1.
+  assign seeded = seed ^ SEED_OFFSET;
+
+  // Step the xorshift state
+  assign first = state ^ (state << 13);
+  assign second = first ^ (first >> 17);
+  assign third = second ^ (second << 5);
+
+  // Load the seeded state or take the next step. The clock runs only when one of them is due.
+  assign state_next = load ? (seeded == '0 ? 32'd1 : seeded) : third;
+
+  always_ff @(posedge clk) begin
+    state <= state_next;
+  end
+
+  // Multiply the lower half by x, x^2 and up, in the field of x^16 + x^5 + x^3 + x^2 + 1
+  assign upper = state_next[31:16];
+  assign power[0] = state_next[15:0];
+
+  for (genvar k = 1; k < POWERS; k++) begin : g_power
+    assign power[k] = {power[k-1][14:0], 1'b0} ^ (power[k-1][15] ? FIELD_LOW : 16'd0);
+  end
+
+  // Form the word of each lane group from the upper bits of the lane index
+  always_comb begin
+    for (int g = 0; g < GROUPS; g++) begin
+      group_word[g] = upper;
+      for (int k = PLACE_POWERS; k < POWERS; k++) begin
+        if (((g * GROUP_LANES) >> k) % 2 == 1) begin
+          group_word[g] = group_word[g] ^ power[k];
+        end
+      end
+    end
+  end
+
+  // Form the word of each place in a group from the lower bits of the lane index
+  always_comb begin
+    for (int j = 0; j < GROUP_LANES; j++) begin
+      place_word[j] = '0;
+      for (int k = 0; k < PLACE_POWERS; k++) begin
+        if ((j >> k) % 2 == 1) begin
+          place_word[j] = place_word[j] ^ power[k];
+        end
+      end
+    end
+  end
+
+  // Register the value of lane 8g + j, upper ^ (8g + j) * lower, with the state. The rounding
+  // stage then reads it from a register, because the XORs and the wires across the partition
+  // do not fit beside the carry in one stage.
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < LANES; i++) begin
+      random[i] <= group_word[i / GROUP_LANES] ^ place_word[i % GROUP_LANES];
+    end
+  end
+
+endmodule
diff -ruN a/rtl/are_requant.sv b/rtl/are_requant.sv
--- a/rtl/are_requant.sv
+++ b/rtl/are_requant.sv
@@ -44,8 +44,8 @@
   localparam int GROUPS = LANES / SLICE_LANES;
 
   // Keep 17 bits below the quantum. The residual needs them down to its own unit, 2^-16 of
-  // the top binade's quantum, and one round bit below that. Revision B adds its 16-bit
-  // random value to the upper 16.
+  // the top binade's quantum, and one round bit below that. The 16-bit random value of
+  // stochastic rounding meets the upper 16.
   localparam int FRACTION = 17;
 
   logic [2:0]                               core_rst_n_q;
@@ -69,6 +69,11 @@
   logic [31:0]                              round_answer_data;
   logic [GROUPS-1:0]                        round_nan_block;
   logic [GROUPS-1:0]                        round_pass;
+  logic [GROUPS-1:0]                        round_stochastic;
+  logic                                     random_load;
+  logic                                     random_step;
+  logic [31:0]                              random_seed;
+  logic [LANES-1:0][15:0]                   random;
   logic [GROUPS-1:0][1:0]                   scale_gain;
   logic [GROUPS-1:0]                        residual_pass;
   logic                                     write_enable;
@@ -84,6 +89,7 @@
   logic [GROUPS-1:0]                        align_clk;
   logic [GROUPS-1:0]                        normalize_clk;
   logic [GROUPS-1:0]                        round_clk;
+  logic                                     random_clk;
 
   // Register the core reset, once for each of the control units below, so that no copy
   // drives every reset of the partition. Each copy is one register from the pin, like
@@ -125,6 +131,10 @@
     .round_answer_data (round_answer_data),
     .round_nan_block   (round_nan_block),
     .round_pass        (round_pass),
+    .round_stochastic  (round_stochastic),
+    .random_load       (random_load),
+    .random_step       (random_step),
+    .random_seed       (random_seed),
     .scale_gain        (scale_gain),
     .residual_pass     (residual_pass),
     .write_enable      (write_enable),
@@ -191,6 +201,24 @@
     );
   end
 
+  // Draw the random values of stochastic rounding
+  are_clock_gate u_random_gate (
+    .clk         (core_clk),
+    .enable      (random_load || random_step),
+    .test_enable (scan_en),
+    .gated_clk   (random_clk)
+  );
+
+  are_random_source #(
+    .LANES       (LANES),
+    .GROUP_LANES (SLICE_LANES)
+  ) u_random (
+    .clk    (random_clk),
+    .load   (random_load),
+    .seed   (random_seed),
+    .random (random)
+  );
+
   assign sum_data[0] = sum0_data;
   assign sum_data[1] = sum1_data;
   assign sum_data[2] = sum2_data;
@@ -258,6 +286,8 @@
       .exponent    (exponent),
       .nan_block   (round_nan_block[GROUP]),
       .pass        (round_pass[GROUP]),
+      .stochastic  (round_stochastic[GROUP]),
+      .random      (random[i]),
       .answer      (round_answer[i / 4]),
       .answer_byte (answer_byte),
       .scale_gain  (scale_gain[GROUP]),
diff -ruN a/rtl/are_requant_ctrl.sv b/rtl/are_requant_ctrl.sv
--- a/rtl/are_requant_ctrl.sv
+++ b/rtl/are_requant_ctrl.sv
@@ -34,6 +34,10 @@
   output logic [31:0]              round_answer_data,
   output logic [COPIES-1:0]        round_nan_block,
   output logic [COPIES-1:0]        round_pass,
+  output logic [COPIES-1:0]        round_stochastic,
+  output logic                     random_load,
+  output logic                     random_step,
+  output logic [31:0]              random_seed,
   output logic [COPIES-1:0][1:0]   scale_gain,
   output logic [COPIES-1:0]        residual_pass,
   output logic                     write_enable,
@@ -55,7 +59,7 @@
   localparam int LAST = 11;
   localparam int GROUP_BLOCKS = 32;
 
-  localparam logic [7:0] REVISION = 8'h0A;
+  localparam logic [7:0] REVISION = 8'h0B;
   localparam logic [7:0] SCALE_NAN = 8'hFF;
   localparam logic [7:0] RESIDUAL_OFFSET = 8'd2;
 
@@ -72,9 +76,10 @@
   logic [EGRESS-1:FIRST+1]       nan_block;
   logic [8:5][7:0]               frame_q;
   logic [LAST:9][7:0]            scale_q;
-  // verilator lint_off UNUSEDSIGNAL
-  logic                          mode;
-  // verilator lint_on UNUSEDSIGNAL
+  logic [8:FIRST]                mode;
+  logic                          seed_write;
+  logic                          seed_load;
+  logic [31:0]                   seed_read;
   logic [LAST:FIRST]             datapath;
   logic [LAST:FIRST]             pass;
   logic [LAST:FIRST]             access;
@@ -93,14 +98,12 @@
     end
   end
 
-  // Revision A reads no mode bit. It is registered with the rest of the header so that
-  // the stochastic rounding of revision B finds it at the partition input.
   always_ff @(posedge clk) begin
     op[FIRST] <= hdr_op;
     tag[FIRST] <= hdr_tag;
     smax <= hdr_smax;
     length <= hdr_len;
-    mode <= hdr_mode;
+    mode[FIRST] <= hdr_mode;
     cfg_write[FIRST] <= hdr_cfg_write;
     cfg_data <= hdr_cfg_data;
     cfg_error[FIRST] <= hdr_cfg_error;
@@ -115,15 +118,32 @@
     end
   end
 
+  // Hold the seed and load the random source with it
+  assign seed_write = access[FIRST] && cfg_write[FIRST] && !cfg_error[FIRST] && tag[FIRST] == REG_SEED;
+  assign seed_load = access[7] && cfg_write[7] && !cfg_error[7] && tag[7] == REG_SEED;
+
+  are_seed_load u_seed (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .write      (seed_write),
+    .read_write (cfg_write[FIRST]),
+    .write_data (cfg_data),
+    .load_next  (seed_load),
+    .answer     (answer[8]),
+    .read_value (seed_read),
+    .load       (random_load),
+    .load_seed  (random_seed)
+  );
+
   // Build the register value after the access. The top forwards the write data, or its
-  // read data, and revision A keeps bit 16 of BUCKET and the seed at zero.
+  // read data, which has all 17 bits of BUCKET and a seed of zero.
   always_comb begin
     answer_next = '0;
     if (!cfg_error[FIRST]) begin
       case (tag[FIRST])
         REG_ID: answer_next = {ID_PREFIX, REVISION};
-        REG_BUCKET: answer_next = {16'd0, cfg_data[15:0]};
-        REG_SEED: answer_next = '0;
+        REG_BUCKET: answer_next = {15'd0, cfg_data[16:0]};
+        REG_SEED: answer_next = seed_read;
         REG_BLOCKS,
         REG_TAG_DROPS,
         REG_TYPE_DROPS,
@@ -145,6 +165,7 @@
 
   always_ff @(posedge clk) begin
     op[LAST:FIRST+1] <= op[LAST-1:FIRST];
+    mode[8:FIRST+1] <= mode[7:FIRST];
     group_end[FIRST+1] <= group_end_next;
     group_end[LAST:FIRST+2] <= group_end[LAST-1:FIRST+1];
     tag[EGRESS-1:FIRST+1] <= tag[EGRESS-2:FIRST];
@@ -219,6 +240,23 @@
     end
   end
 
+  // Carry the mode bit to the lanes
+  always_ff @(posedge clk) begin
+    for (int copy = 0; copy < COPIES; copy++) begin
+      round_stochastic[copy] <= mode[8];
+    end
+  end
+
+  // Step the random source for each data block, NaN blocks included, as it enters the
+  // rounding stage
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      random_step <= 1'b0;
+    end else begin
+      random_step <= valid[7] && op[7] == OP_DATA;
+    end
+  end
+
   // Mark a configuration answer. The mark steers every bit of the egress data, so it has
   // one copy for every four lanes.
   always_ff @(posedge clk) begin
diff -ruN a/rtl/are_round.sv b/rtl/are_round.sv
--- a/rtl/are_round.sv
+++ b/rtl/are_round.sv
@@ -12,6 +12,8 @@
   input  logic [4:0]          exponent,
   input  logic                nan_block,
   input  logic                pass,
+  input  logic                stochastic,
+  input  logic [15:0]         random,
   input  logic                answer,
   input  logic [7:0]          answer_byte,
   input  logic [1:0]          scale_gain,
@@ -39,8 +41,9 @@
   logic [7:0]          element_down;
   logic [7:0]          element_up;
   logic                up;
+  logic                up_nearest;
   logic                saturated;
-  logic [FRACTION-2:0] gap;
+  logic [FRACTION-1:0] gap;
   logic                gap_form;
   logic [4:0]          gap_lead;
   logic                gap_zero;
@@ -114,7 +117,18 @@
   end
 
   // Round to nearest, ties to an even count of quanta
-  assign up = fraction[FRACTION-1] && (sticky || fraction[FRACTION-2:0] != '0 || quanta[0]);
+  assign up_nearest = fraction[FRACTION-1] && (sticky || fraction[FRACTION-2:0] != '0 || quanta[0]);
+
+  // Round stochastically in mode 1. The random value counts 2^-16 of the quantum, so it
+  // meets the top 16 bits of the fraction, and the bits below, the sticky bit included,
+  // can not complete a carry.
+  are_round_up u_up (
+    .fraction   (fraction[FRACTION-1 -: 16]),
+    .random     (random),
+    .stochastic (stochastic),
+    .nearest    (up_nearest),
+    .up         (up)
+  );
   assign saturated = up ? saturated_up : saturated_down;
 
   always_ff @(posedge clk) begin
@@ -124,7 +138,7 @@
   // Take the rounding error in quanta, with one integer bit. It is the fraction, or one
   // less the fraction when the lane rounded up, and the carry of that complement is left
   // out when bits were lost under the fraction. An inverted bit flips when nothing below
-  // it is set. A lane only rounds up with its round bit set, so the complement stays below
+  // it is set. A lane only rounds up with a nonzero fraction, so the complement stays below
   // one quantum.
   function automatic logic [ERROR_W-1:0] complement_of(logic [FRACTION-1:0] value, logic lost);
     complement_of[FRACTION] = 1'b0;
@@ -135,10 +149,10 @@
 
   // Find the leading one of both errors beside the rounding, so that the residual can be
   // finished in one stage. Neither waits for the rounding decision, and neither forms the
-  // complement. A lane that rounds up has its round bit set, so its complement is the
-  // inverted bits below the round bit, plus one when nothing was lost. That carry moves
-  // the leading one up by one place only when the inverted bits are ones up to their
-  // leading one.
+  // complement. The complement of a lane that rounds up is the inverted fraction, plus one
+  // when nothing was lost. That carry moves the leading one up by one place only when the
+  // inverted bits are ones up to their leading one. A stochastic lane can round up with its
+  // round bit clear, so the inverted round bit takes part.
   are_leading_one #(
     .WIDTH      (FRACTION),
     .POSITION_W (5)
@@ -148,10 +162,10 @@
     .zero     (lead_down_zero)
   );
 
-  assign gap = ~fraction[FRACTION-2:0];
+  assign gap = ~fraction;
 
   are_leading_one #(
-    .WIDTH      (FRACTION - 1),
+    .WIDTH      (FRACTION),
     .POSITION_W (5)
   ) u_lead_up (
     .value    (gap),
@@ -161,7 +175,7 @@
 
   always_comb begin
     gap_form = 1'b1;
-    for (int i = 0; i < FRACTION - 2; i++) begin
+    for (int i = 0; i < FRACTION - 1; i++) begin
       gap_form = gap_form && (gap[i] || !gap[i + 1]);
     end
   end
diff -ruN a/rtl/are_round_up.sv b/rtl/are_round_up.sv
--- a/rtl/are_round_up.sv
+++ b/rtl/are_round_up.sv
@@ -0,0 +1,30 @@
+// Stochastic round-up decision
+
+module are_round_up (
+  input  logic [15:0] fraction,
+  input  logic [15:0] random,
+  input  logic        stochastic,
+  input  logic        nearest,
+  output logic        up
+);
+
+  logic [15:0] carry_generate;
+  logic [15:0] carry_propagate;
+
+  // Add the random value to the top 16 bits of the fraction. A carry out of them rounds
+  // up. The carry is merged in a tree of four levels, because a ripple through 16 bits
+  // would take the margin that the stage keeps.
+  always_comb begin
+    carry_generate = fraction & random;
+    carry_propagate = fraction | random;
+    for (int span = 1; span < 16; span = span * 2) begin
+      for (int top = 2 * span - 1; top < 16; top = top + 2 * span) begin
+        carry_generate[top] = carry_generate[top] || (carry_propagate[top] && carry_generate[top - span]);
+        carry_propagate[top] = carry_propagate[top] && carry_propagate[top - span];
+      end
+    end
+  end
+
+  assign up = stochastic ? carry_generate[15] : nearest;
+
+endmodule
diff -ruN a/rtl/are_seed_load.sv b/rtl/are_seed_load.sv
--- a/rtl/are_seed_load.sv
+++ b/rtl/are_seed_load.sv
@@ -0,0 +1,47 @@
+// Stochastic rounding seed register and load
+
+module are_seed_load (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        write,
+  input  logic        read_write,
+  input  logic [31:0] write_data,
+  input  logic        load_next,
+  input  logic [31:0] answer,
+  output logic [31:0] read_value,
+  output logic        load,
+  output logic [31:0] load_seed
+);
+
+  logic [31:0] seed;
+  logic        pass;
+
+  // Hold the seed. It is written in pop order, so a read right behind a write finds it.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      seed <= '0;
+    end else if (write) begin
+      seed <= write_data;
+    end
+  end
+
+  // Answer a SEED access with the value written or the value held
+  assign read_value = read_write ? write_data : seed;
+
+  // Load the random source as a SEED write enters the rounding stage. A core reset loads it
+  // with a seed of zero.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      load <= 1'b1;
+      pass <= 1'b0;
+    end else begin
+      load <= load_next;
+      pass <= load_next;
+    end
+  end
+
+  // Take the seed from the write's answer. It reads as zero outside a SEED write, so that the
+  // source's seed logic stays still and a core reset loads a seed of zero.
+  assign load_seed = pass ? answer : '0;
+
+endmodule
