// Pop control

module are_pop_control
  import are_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [PORTS-1:0]          head_valid,
  input  logic [PORTS-1:0][15:0]    head_tag,
  input  logic [PORTS-1:0][7:0]     head_scale,
  input  logic [PORTS-1:0][1:0]     head_type,
  input  logic [31:0]               head_config,
  output logic [PORTS-1:0]          pop,
  input  logic [PORTS-1:0]          link_clear,
  input  logic                      res_in_avail,
  input  logic                      res_out_free,
  input  logic                      res_start_valid,
  input  logic [15:0]               res_start_tag,
  input  logic [6:0]                egress_freed,
  input  logic                      egress_open,
  output logic [PORTS-1:0]          pop_valid,
  output logic [PORTS*SHIFT_W-1:0]  pop_shift,
  output logic [PORTS-1:0]          pop_clear,
  output logic                      op_valid,
  output logic [1:0]                op_code,
  output logic [15:0]               op_tag,
  output logic [7:0]                op_smax,
  output logic                      op_write,
  output logic [31:0]               op_data,
  output logic                      event_block,
  output logic [2:0]                event_tag_drops,
  output logic                      event_type_drop,
  output logic                      event_skip
);

  logic                      res_in_q;
  logic                      res_out_q;
  logic                      res_start_q;
  logic [15:0]               res_start_tag_q;
  logic                      expected_valid;
  logic [15:0]               expected_tag;
  logic [7:0]                resid_in_count;
  logic [7:0]                resid_out_slots;
  logic [6:0]                egress_slots;
  logic [7:0]                resid_in_kept;
  logic [7:0]                resid_out_kept;
  logic [6:0]                egress_kept;
  logic [PORTS-1:0]          is_data;
  logic                      is_config;
  logic [PORTS-1:0]          wrong_type;
  logic [PORTS-1:0]          first_wrong;
  logic [PORTS-1:0]          behind_expected;
  logic [PORTS-1:0]          behind_other;
  logic [PORTS-1:0]          stale;
  logic                      same_tag;
  logic                      on_time;
  logic                      egress_room;
  logic                      resid_ready;
  logic                      tags_settled;
  logic                      do_config;
  logic                      do_type;
  logic                      do_stale;
  logic                      do_block;
  logic                      do_pass;
  logic [PORTS-1:0]          largest;
  logic [7:0]                smax;
  logic [PORTS*SHIFT_W-1:0]  shift;
  logic [2:0]                stale_count;

  // Order tags modulo 2^16: a is behind b when a - b has its top bit set
  function automatic logic behind(input logic [15:0] a, input logic [15:0] b);
    return 16'(a - b) > 16'h7fff;
  endfunction

  // Register the requantizer's residual events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_in_q <= 1'b0;
      res_out_q <= 1'b0;
      res_start_q <= 1'b0;
    end else begin
      res_in_q <= res_in_avail;
      res_out_q <= res_out_free;
      res_start_q <= res_start_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_start_tag_q <= res_start_tag;
  end

  // Classify the heads
  for (genvar p = 0; p < PORTS; p++) begin : g_class
    assign is_data[p] = head_valid[p] & (head_type[p] == TYPE_DATA);

    if (p == 0) begin : g_config_port
      assign wrong_type[p] = head_valid[p] & (head_type[p] == TYPE_UNDEFINED);
    end else begin : g_data_port
      assign wrong_type[p] = head_valid[p] & (head_type[p] != TYPE_DATA);
    end
  end

  assign is_config = head_valid[0] & (head_type[0] == TYPE_CFG_WRITE || head_type[0] == TYPE_CFG_READ);

  always_comb begin
    first_wrong = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (wrong_type[p]) begin
        first_wrong = '0;
        first_wrong[p] = 1'b1;
      end
    end
  end

  // Find stale heads
  for (genvar p = 0; p < PORTS; p++) begin : g_stale
    logic [PORTS-1:0] behind_port;

    for (genvar q = 0; q < PORTS; q++) begin : g_other
      if (q == p) begin : g_self
        assign behind_port[q] = 1'b0;
      end else begin : g_pair
        assign behind_port[q] = is_data[q] & behind(head_tag[p], head_tag[q]);
      end
    end

    assign behind_expected[p] = is_data[p] & expected_valid & behind(head_tag[p], expected_tag);
    assign behind_other[p] = is_data[p] & (|behind_port);
  end

  assign stale = behind_expected | behind_other;

  assign same_tag = head_tag[0] == head_tag[1] && head_tag[0] == head_tag[2] && head_tag[0] == head_tag[3];
  assign on_time = head_tag[0] == expected_tag;

  // Check the reservations
  assign egress_room = egress_slots != 7'd0;
  assign resid_ready = resid_in_count != 8'd0 && resid_out_slots != 8'd0;

  // Pick one action in priority order
  assign do_config = is_config & egress_room;
  assign do_type = ~do_config & (|wrong_type);
  assign do_stale = ~do_config & ~(|wrong_type) & (|stale);
  assign tags_settled = ~do_config & ~(|wrong_type) & ~(|stale) & (&is_data) & same_tag & expected_valid;
  assign do_block = tags_settled & on_time & egress_room & egress_open & resid_ready;
  assign do_pass = tags_settled & ~on_time & resid_ready;

  always_comb begin
    pop = '0;
    if (do_config) begin
      pop[0] = 1'b1;
    end
    if (do_type) begin
      pop = first_wrong;
    end
    if (do_stale) begin
      pop = stale;
    end
    if (do_block) begin
      pop = '1;
    end
  end

  // Find the largest scale from all comparisons at once, the lowest port winning a tie
  for (genvar p = 0; p < PORTS; p++) begin : g_largest
    logic [PORTS-1:0] wins;

    for (genvar q = 0; q < PORTS; q++) begin : g_other
      if (q < p) begin : g_before
        assign wins[q] = head_scale[p] > head_scale[q];
      end else if (q > p) begin : g_after
        assign wins[q] = head_scale[p] >= head_scale[q];
      end else begin : g_self
        assign wins[q] = 1'b1;
      end
    end

    assign largest[p] = &wins;
  end

  always_comb begin
    smax = '0;
    for (int p = 0; p < PORTS; p++) begin
      smax = smax | (largest[p] ? head_scale[p] : 8'd0);
    end
  end

  // Align to the largest scale

  for (genvar p = 0; p < PORTS; p++) begin : g_shift
    logic [7:0] difference;

    assign difference = smax - head_scale[p];
    assign shift[SHIFT_W*p +: SHIFT_W] = difference > 8'd31 ? 5'd31 : difference[4:0];
  end

  always_comb begin
    stale_count = '0;
    for (int p = 0; p < PORTS; p++) begin
      stale_count = stale_count + {2'd0, stale[p]};
    end
  end

  // Register the pop bundle and header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid <= '0;
      pop_clear <= '0;
      op_valid <= 1'b0;
    end else begin
      pop_valid <= pop;
      pop_clear <= link_clear;
      op_valid <= do_config | do_block | do_pass;
    end
  end

  always_ff @(posedge clk) begin
    pop_shift <= (&is_data) ? shift : '0;
    op_code <= do_config ? OP_CONFIG : (do_pass ? OP_RESID_PASS : OP_DATA);
    op_tag <= do_pass ? expected_tag : head_tag[0];
    op_smax <= smax;
    op_write <= head_type[0] == TYPE_CFG_WRITE;
    op_data <= head_config;
  end

  // Register the counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_block <= 1'b0;
      event_tag_drops <= '0;
      event_type_drop <= 1'b0;
      event_skip <= 1'b0;
    end else begin
      event_block <= do_block;
      event_tag_drops <= do_stale ? stale_count : 3'd0;
      event_type_drop <= do_type;
      event_skip <= do_pass;
    end
  end

  // Track the expected tag from the start of the residual stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_valid <= 1'b0;
      expected_tag <= '0;
    end else if (res_start_q) begin
      expected_valid <= 1'b1;
      expected_tag <= res_start_tag_q;
    end else if (do_block || do_pass) begin
      expected_tag <= expected_tag + 16'd1;
    end
  end

  // Count the reservations. The action selects last, since it is the latest signal.
  assign resid_in_kept = resid_in_count + {7'd0, res_in_q};
  assign resid_out_kept = resid_out_slots + {7'd0, res_out_q};
  assign egress_kept = egress_slots + egress_freed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resid_in_count <= '0;
      resid_out_slots <= 8'(WINDOW_DEPTH);
    end else if (do_block || do_pass) begin
      resid_in_count <= resid_in_kept - 8'd1;
      resid_out_slots <= resid_out_kept - 8'd1;
    end else begin
      resid_in_count <= resid_in_kept;
      resid_out_slots <= resid_out_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_slots <= 7'(FIFO_DEPTH);
    end else if (do_config || do_block) begin
      egress_slots <= egress_kept - 7'd1;
    end else begin
      egress_slots <= egress_kept;
    end
  end

endmodule
