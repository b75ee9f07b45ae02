// Reset X check of are_top

module are_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import are_pkg::*;

  localparam int SETTLE_CYCLES = 12;
  localparam int CHECK_CYCLES = 300;

  bit core_clk;
  bit [3:0] d2d_clk;
  bit ring_clk;
  bit core_rst_n;
  bit [3:0] d2d_rst_n;
  bit ring_rst_n;
  int failures;
  bit checking;

  // Controls held idle, data left unknown
  logic [3:0] d2d_valid;
  logic [255:0] d2d_data [4];
  logic [7:0] d2d_scale [4];
  logic [15:0] d2d_tag [4];
  logic [1:0] d2d_type [4];
  wire [3:0] d2d_credit;
  logic ring_credit;
  wire ring_valid;
  wire [1:0] ring_type;
  wire [15:0] ring_tag;
  wire [7:0] ring_scale;
  wire [255:0] ring_data;
  logic mem_in_valid;
  logic [255:0] mem_in_data;
  logic mem_out_ready;
  wire mem_in_ready;
  wire mem_out_valid;
  wire [255:0] mem_out_data;
  logic scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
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

  // Clocks at their functional periods and their own phases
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

  // Report each control signal that is unknown, once
  bit reported [string];

  function automatic void expect_known(string name, logic [31:0] value);
    if ($isunknown(value) && !reported.exists(name)) begin
      reported[name] = 1'b1;
      failures++;
      $display("XCHECK unknown %s = %0b at %0.3f ns", name, value, $realtime);
    end
  endfunction

  // Top outputs
  always @(negedge core_clk) begin
    if (checking) begin
      expect_known("d2d0_credit", d2d_credit[0]);
      expect_known("d2d1_credit", d2d_credit[1]);
      expect_known("d2d2_credit", d2d_credit[2]);
      expect_known("d2d3_credit", d2d_credit[3]);
      expect_known("ring_valid", ring_valid);
      expect_known("mem_in_ready", mem_in_ready);
      expect_known("mem_out_valid", mem_out_valid);
    end
  end

  // Slice control ports
  always @(negedge core_clk) begin
    if (checking) begin
      expect_known("u_slice0.core_rst_n", dut.u_slice0.core_rst_n);
      expect_known("u_slice0.pop_valid", dut.u_slice0.pop_valid);
      expect_known("u_slice0.pop_clear", dut.u_slice0.pop_clear);
      expect_known("u_slice0.d2d_rst_n", {dut.u_slice0.d2d3_rst_n, dut.u_slice0.d2d2_rst_n, dut.u_slice0.d2d1_rst_n,
                                          dut.u_slice0.d2d0_rst_n});
      expect_known("u_slice0.d2d_accept", {dut.u_slice0.d2d3_accept, dut.u_slice0.d2d2_accept,
                                           dut.u_slice0.d2d1_accept, dut.u_slice0.d2d0_accept});
      expect_known("u_slice0.d2d_clear", {dut.u_slice0.d2d3_clear, dut.u_slice0.d2d2_clear, dut.u_slice0.d2d1_clear,
                                          dut.u_slice0.d2d0_clear});
      expect_known("u_slice1.core_rst_n", dut.u_slice1.core_rst_n);
      expect_known("u_slice1.pop_valid", dut.u_slice1.pop_valid);
      expect_known("u_slice1.pop_clear", dut.u_slice1.pop_clear);
      expect_known("u_slice1.d2d_rst_n", {dut.u_slice1.d2d3_rst_n, dut.u_slice1.d2d2_rst_n, dut.u_slice1.d2d1_rst_n,
                                          dut.u_slice1.d2d0_rst_n});
      expect_known("u_slice1.d2d_accept", {dut.u_slice1.d2d3_accept, dut.u_slice1.d2d2_accept,
                                           dut.u_slice1.d2d1_accept, dut.u_slice1.d2d0_accept});
      expect_known("u_slice1.d2d_clear", {dut.u_slice1.d2d3_clear, dut.u_slice1.d2d2_clear, dut.u_slice1.d2d1_clear,
                                          dut.u_slice1.d2d0_clear});
      expect_known("u_slice2.core_rst_n", dut.u_slice2.core_rst_n);
      expect_known("u_slice2.pop_valid", dut.u_slice2.pop_valid);
      expect_known("u_slice2.pop_clear", dut.u_slice2.pop_clear);
      expect_known("u_slice2.d2d_rst_n", {dut.u_slice2.d2d3_rst_n, dut.u_slice2.d2d2_rst_n, dut.u_slice2.d2d1_rst_n,
                                          dut.u_slice2.d2d0_rst_n});
      expect_known("u_slice2.d2d_accept", {dut.u_slice2.d2d3_accept, dut.u_slice2.d2d2_accept,
                                           dut.u_slice2.d2d1_accept, dut.u_slice2.d2d0_accept});
      expect_known("u_slice2.d2d_clear", {dut.u_slice2.d2d3_clear, dut.u_slice2.d2d2_clear, dut.u_slice2.d2d1_clear,
                                          dut.u_slice2.d2d0_clear});
      expect_known("u_slice3.core_rst_n", dut.u_slice3.core_rst_n);
      expect_known("u_slice3.pop_valid", dut.u_slice3.pop_valid);
      expect_known("u_slice3.pop_clear", dut.u_slice3.pop_clear);
      expect_known("u_slice3.d2d_rst_n", {dut.u_slice3.d2d3_rst_n, dut.u_slice3.d2d2_rst_n, dut.u_slice3.d2d1_rst_n,
                                          dut.u_slice3.d2d0_rst_n});
      expect_known("u_slice3.d2d_accept", {dut.u_slice3.d2d3_accept, dut.u_slice3.d2d2_accept,
                                           dut.u_slice3.d2d1_accept, dut.u_slice3.d2d0_accept});
      expect_known("u_slice3.d2d_clear", {dut.u_slice3.d2d3_clear, dut.u_slice3.d2d2_clear, dut.u_slice3.d2d1_clear,
                                          dut.u_slice3.d2d0_clear});
    end
  end

  // Requantizer control ports
  always @(negedge core_clk) begin
    if (checking) begin
      expect_known("u_requant.core_rst_n", dut.u_requant.core_rst_n);
      expect_known("u_requant.hdr_valid", dut.u_requant.hdr_valid);
      expect_known("u_requant.egr_valid", dut.u_requant.egr_valid);
      expect_known("u_requant.res_in_avail", dut.u_requant.res_in_avail);
      expect_known("u_requant.res_out_free", dut.u_requant.res_out_free);
      expect_known("u_requant.res_start_valid", dut.u_requant.res_start_valid);
      expect_known("u_requant.mem_in_valid", dut.u_requant.mem_in_valid);
      expect_known("u_requant.mem_in_ready", dut.u_requant.mem_in_ready);
      expect_known("u_requant.mem_out_valid", dut.u_requant.mem_out_valid);
      expect_known("u_requant.mem_out_ready", dut.u_requant.mem_out_ready);
    end
  end

  initial begin
    d2d_valid = 4'b0;
    ring_credit = 1'b0;
    mem_in_valid = 1'b0;
    mem_out_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    failures = 0;
    checking = 1'b0;

    // Assert every reset with the clocks running, then check while it acts
    $display("XCHECK resets asserted");
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    repeat (8) @(posedge core_clk);

    // Release each reset at its own clock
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
    $display("XCHECK resets released at %0.3f ns", $realtime);
    repeat (CHECK_CYCLES) @(posedge core_clk);

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d control signals unknown", failures);
      $error("unknown control signals after reset");
    end
    $finish;
  end

endmodule
