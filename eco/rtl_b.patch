diff -ruN a/rtl/are_lane_random.sv b/rtl/are_lane_random.sv
--- a/rtl/are_lane_random.sv
+++ b/rtl/are_lane_random.sv
@@ -0,0 +1,40 @@
+// Lane random generator
+
+module are_lane_random #(
+  parameter int LANE = 0
+) (
+  input  logic        clk,
+  input  logic        load,
+  input  logic [31:0] seed,
+  output logic [15:0] random
+);
+
+  localparam logic [31:0] SPREAD = 32'h9E37_79B9;
+  localparam logic [31:0] OFFSET = 32'(SPREAD * 32'(LANE + 1));
+
+  logic [31:0] seeded;
+  logic [31:0] state;
+  logic [31:0] first;
+  logic [31:0] second;
+  logic [31:0] third;
+
+  // Spread the seed over the lanes. A zero state would stay zero, so it starts at 1.
+  assign seeded = seed ^ OFFSET;
+
+  // Step the xorshift state
+  assign first = state ^ (state << 13);
+  assign second = first ^ (first >> 17);
+  assign third = second ^ (second << 5);
+
+  // Load the seeded state or take the next step. The clock runs only when one of them is due.
+  always_ff @(posedge clk) begin
+    if (load) begin
+      state <= seeded == '0 ? 32'd1 : seeded;
+    end else begin
+      state <= third;
+    end
+  end
+
+  assign random = state[31:16];
+
+endmodule
diff -ruN a/rtl/are_requant.sv b/rtl/are_requant.sv
--- a/rtl/are_requant.sv
+++ b/rtl/are_requant.sv
@@ -43,8 +43,8 @@
   localparam int GROUPS = LANES / SLICE_LANES;
 
   // Keep 17 bits below the quantum. The residual needs them down to its own unit, 2^-16 of
-  // the top binade's quantum, and one round bit below that. Revision B adds its 16-bit
-  // random value to the upper 16.
+  // the top binade's quantum, and one round bit below that. The 16-bit random value of
+  // stochastic rounding meets the upper 16.
   localparam int FRACTION = 17;
 
   logic [2:0]                               core_rst_n_q;
@@ -68,6 +68,10 @@
   logic [31:0]                              round_answer_data;
   logic [GROUPS-1:0]                        round_nan_block;
   logic [GROUPS-1:0]                        round_pass;
+  logic [GROUPS-1:0]                        round_stochastic;
+  logic [GROUPS-1:0]                        random_load;
+  logic [GROUPS-1:0]                        random_step;
+  logic [31:0]                              random_seed;
   logic [GROUPS-1:0][1:0]                   scale_gain;
   logic [GROUPS-1:0]                        residual_pass;
   logic                                     write_enable;
@@ -81,6 +85,7 @@
   logic [GROUPS-1:0]                        align_clk;
   logic [GROUPS-1:0]                        normalize_clk;
   logic [GROUPS-1:0]                        round_clk;
+  logic [GROUPS-1:0]                        random_clk;
 
   // Register the core reset, once for each of the control units below, so that no copy
   // drives every reset of the partition. Each copy is one register from the pin, like
@@ -122,6 +127,10 @@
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
@@ -184,6 +193,13 @@
       .test_enable (scan_en),
       .gated_clk   (round_clk[g])
     );
+
+    are_clock_gate u_random_gate (
+      .clk         (core_clk),
+      .enable      (random_load[g] || random_step[g]),
+      .test_enable (scan_en),
+      .gated_clk   (random_clk[g])
+    );
   end
 
   assign sum_data[0] = sum0_data;
@@ -205,6 +221,7 @@
     logic                nan;
     logic [4:0]          exponent;
     logic [7:0]          answer_byte;
+    logic [15:0]         random;
 
     are_resid_align u_align (
       .clk            (align_clk[GROUP]),
@@ -235,6 +252,15 @@
       .exponent    (exponent)
     );
 
+    are_lane_random #(
+      .LANE (i)
+    ) u_random (
+      .clk    (random_clk[GROUP]),
+      .load   (random_load[GROUP]),
+      .seed   (random_seed),
+      .random (random)
+    );
+
     if (i < 4) begin : g_answer
       assign answer_byte = round_answer_data[8*i +: 8];
     end else begin : g_no_answer
@@ -253,6 +279,8 @@
       .exponent    (exponent),
       .nan_block   (round_nan_block[GROUP]),
       .pass        (round_pass[GROUP]),
+      .stochastic  (round_stochastic[GROUP]),
+      .random      (random),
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
+  output logic [COPIES-1:0]        random_load,
+  output logic [COPIES-1:0]        random_step,
+  output logic [31:0]              random_seed,
   output logic [COPIES-1:0][1:0]   scale_gain,
   output logic [COPIES-1:0]        residual_pass,
   output logic                     write_enable,
@@ -53,7 +57,7 @@
   localparam int LAST = 11;
   localparam int GROUP_BLOCKS = 32;
 
-  localparam logic [7:0] REVISION = 8'h0A;
+  localparam logic [7:0] REVISION = 8'h0B;
   localparam logic [7:0] SCALE_NAN = 8'hFF;
   localparam logic [7:0] RESIDUAL_OFFSET = 8'd2;
 
@@ -70,9 +74,11 @@
   logic [EGRESS-1:FIRST+1]       nan_block;
   logic [8:5][7:0]               frame_q;
   logic [LAST:9][7:0]            scale_q;
-  // verilator lint_off UNUSEDSIGNAL
-  logic                          mode;
-  // verilator lint_on UNUSEDSIGNAL
+  logic [8:FIRST]                mode;
+  logic [31:0]                   seed;
+  logic                          seed_write;
+  logic                          seed_load;
+  logic                          seed_pass;
   logic [LAST:FIRST]             datapath;
   logic [LAST:FIRST]             pass;
   logic [LAST:FIRST]             access;
@@ -91,14 +97,12 @@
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
@@ -113,15 +117,26 @@
     end
   end
 
+  // Hold the seed. It is written in pop order, so a read right behind a write finds it.
+  assign seed_write = access[FIRST] && cfg_write[FIRST] && !cfg_error[FIRST] && tag[FIRST] == REG_SEED;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      seed <= '0;
+    end else if (seed_write) begin
+      seed <= cfg_data;
+    end
+  end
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
+        REG_SEED: answer_next = cfg_write[FIRST] ? cfg_data : seed;
         REG_BLOCKS,
         REG_TAG_DROPS,
         REG_TYPE_DROPS,
@@ -143,6 +158,7 @@
 
   always_ff @(posedge clk) begin
     op[LAST:FIRST+1] <= op[LAST-1:FIRST];
+    mode[8:FIRST+1] <= mode[7:FIRST];
     group_end[FIRST+1] <= group_end_next;
     group_end[LAST:FIRST+2] <= group_end[LAST-1:FIRST+1];
     tag[EGRESS-1:FIRST+1] <= tag[EGRESS-2:FIRST];
@@ -217,6 +233,42 @@
     end
   end
 
+  // Carry the mode bit to the lanes
+  always_ff @(posedge clk) begin
+    for (int copy = 0; copy < COPIES; copy++) begin
+      round_stochastic[copy] <= mode[8];
+    end
+  end
+
+  // Step the lane generators for each data block, NaN blocks included, as it enters the
+  // rounding stage, and reseed them when a SEED write enters it. A core reset loads them
+  // with a seed of zero.
+  assign seed_load = access[7] && cfg_write[7] && !cfg_error[7] && tag[7] == REG_SEED;
+
+  always_ff @(posedge clk) begin
+    for (int copy = 0; copy < COPIES; copy++) begin
+      if (!rst_n) begin
+        random_load[copy] <= 1'b1;
+        random_step[copy] <= 1'b0;
+      end else begin
+        random_load[copy] <= seed_load;
+        random_step[copy] <= valid[7] && op[7] == OP_DATA;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      seed_pass <= 1'b0;
+    end else begin
+      seed_pass <= seed_load;
+    end
+  end
+
+  // Take the seed from the write's answer. It reads as zero outside a SEED write, so that
+  // the lanes' seed logic stays still and a core reset loads a seed of zero.
+  assign random_seed = seed_pass ? answer[8] : '0;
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
@@ -39,8 +41,10 @@
   logic [7:0]          element_down;
   logic [7:0]          element_up;
   logic                up;
+  logic                up_nearest;
+  logic                up_random;
   logic                saturated;
-  logic [FRACTION-2:0] gap;
+  logic [FRACTION-1:0] gap;
   logic                gap_form;
   logic [4:0]          gap_lead;
   logic                gap_zero;
@@ -70,6 +74,8 @@
   logic                error_sticky;
   logic [6:0]          error_code;
   logic [7:0]          residual_next;
+  logic [15:0]         carry_generate;
+  logic [15:0]         carry_propagate;
   // verilator lint_off UNUSEDSIGNAL
   logic                up_never;
   logic                up_always;
@@ -114,7 +120,26 @@
   end
 
   // Round to nearest, ties to an even count of quanta
-  assign up = fraction[FRACTION-1] && (sticky || fraction[FRACTION-2:0] != '0 || quanta[0]);
+  assign up_nearest = fraction[FRACTION-1] && (sticky || fraction[FRACTION-2:0] != '0 || quanta[0]);
+
+  // Round stochastically. The random value counts 2^-16 of the quantum, so it meets the top
+  // 16 bits of the fraction, and a carry out of them rounds up. The bits below, the sticky
+  // bit included, can not complete a carry. The carry is merged in a tree of four levels,
+  // because a ripple through 16 bits would take the margin that the stage keeps.
+  always_comb begin
+    carry_generate = fraction[FRACTION-1 -: 16] & random;
+    carry_propagate = fraction[FRACTION-1 -: 16] | random;
+    for (int span = 1; span < 16; span = span * 2) begin
+      for (int top = 2 * span - 1; top < 16; top = top + 2 * span) begin
+        carry_generate[top] = carry_generate[top] || (carry_propagate[top] && carry_generate[top - span]);
+        carry_propagate[top] = carry_propagate[top] && carry_propagate[top - span];
+      end
+    end
+  end
+
+  assign up_random = carry_generate[15];
+
+  assign up = stochastic ? up_random : up_nearest;
   assign saturated = up ? saturated_up : saturated_down;
 
   always_ff @(posedge clk) begin
@@ -124,7 +149,7 @@
   // Take the rounding error in quanta, with one integer bit. It is the fraction, or one
   // less the fraction when the lane rounded up, and the carry of that complement is left
   // out when bits were lost under the fraction. An inverted bit flips when nothing below
-  // it is set. A lane only rounds up with its round bit set, so the complement stays below
+  // it is set. A lane only rounds up with a nonzero fraction, so the complement stays below
   // one quantum.
   function automatic logic [ERROR_W-1:0] complement_of(logic [FRACTION-1:0] value, logic lost);
     complement_of[FRACTION] = 1'b0;
@@ -135,10 +160,10 @@
 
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
@@ -148,10 +173,10 @@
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
@@ -161,7 +186,7 @@
 
   always_comb begin
     gap_form = 1'b1;
-    for (int i = 0; i < FRACTION - 2; i++) begin
+    for (int i = 0; i < FRACTION - 1; i++) begin
       gap_form = gap_form && (gap[i] || !gap[i + 1]);
     end
   end
