// Lane slice

module are_slice
  import are_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         d2d0_clk,
  input  logic                         d2d1_clk,
  input  logic                         d2d2_clk,
  input  logic                         d2d3_clk,
  input  logic                         d2d0_rst_n,
  input  logic                         d2d1_rst_n,
  input  logic                         d2d2_rst_n,
  input  logic                         d2d3_rst_n,
  input  logic                         d2d0_valid,
  input  logic [63:0]                  d2d0_data,
  input  logic                         d2d0_accept,
  input  logic                         d2d0_clear,
  input  logic                         d2d1_valid,
  input  logic [63:0]                  d2d1_data,
  input  logic                         d2d1_accept,
  input  logic                         d2d1_clear,
  input  logic                         d2d2_valid,
  input  logic [63:0]                  d2d2_data,
  input  logic                         d2d2_accept,
  input  logic                         d2d2_clear,
  input  logic                         d2d3_valid,
  input  logic [63:0]                  d2d3_data,
  input  logic                         d2d3_accept,
  input  logic                         d2d3_clear,
  input  logic [PORTS-1:0]             pop_valid,
  input  logic [PORTS*SHIFT_W-1:0]     pop_shift,
  input  logic [PORTS-1:0]             pop_clear,
  output logic [SLICE_LANES*SUM_W-1:0] sum_data,
  input  logic                         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLICE_CHAINS-1:0]      scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_CHAINS-1:0]      scan_out
);

  logic                          core_rst_n_q;
  logic [PORTS-1:0]              write_enable;
  logic [PORTS-1:0][5:0]         write_address;
  logic [PORTS-1:0][63:0]        write_data;
  logic [PORTS-1:0]              read_enable;
  logic [PORTS-1:0][5:0]         read_address;
  logic [PORTS-1:0][63:0]        read_data;
  logic [PORTS-1:0]              align_enable;
  logic [PORTS-1:0][SHIFT_W-1:0] align_shift;
  logic                          sum_enable;
  logic [PORTS-1:0]              align_clk;
  logic                          sum_clk;

  // Register the core reset
  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n;
  end

  // Take in each port's blocks
  are_slice_write u_write0 (
    .clk           (d2d0_clk),
    .rst_n         (d2d0_rst_n),
    .valid         (d2d0_valid),
    .data          (d2d0_data),
    .accept        (d2d0_accept),
    .clear         (d2d0_clear),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0])
  );

  are_slice_write u_write1 (
    .clk           (d2d1_clk),
    .rst_n         (d2d1_rst_n),
    .valid         (d2d1_valid),
    .data          (d2d1_data),
    .accept        (d2d1_accept),
    .clear         (d2d1_clear),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1])
  );

  are_slice_write u_write2 (
    .clk           (d2d2_clk),
    .rst_n         (d2d2_rst_n),
    .valid         (d2d2_valid),
    .data          (d2d2_data),
    .accept        (d2d2_accept),
    .clear         (d2d2_clear),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2])
  );

  are_slice_write u_write3 (
    .clk           (d2d3_clk),
    .rst_n         (d2d3_rst_n),
    .valid         (d2d3_valid),
    .data          (d2d3_data),
    .accept        (d2d3_accept),
    .clear         (d2d3_clear),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3])
  );

  // Hold eight lanes of each port
  are_fifo_ram u_fifo0 (
    .write_clk     (d2d0_clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .read_clk      (core_clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0]),
    .scan_en       (scan_en)
  );

  are_fifo_ram u_fifo1 (
    .write_clk     (d2d1_clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .read_clk      (core_clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1]),
    .scan_en       (scan_en)
  );

  are_fifo_ram u_fifo2 (
    .write_clk     (d2d2_clk),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2]),
    .read_clk      (core_clk),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[2]),
    .read_data     (read_data[2]),
    .scan_en       (scan_en)
  );

  are_fifo_ram u_fifo3 (
    .write_clk     (d2d3_clk),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3]),
    .read_clk      (core_clk),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[3]),
    .read_data     (read_data[3]),
    .scan_en       (scan_en)
  );

  // Read the FIFOs in pop order
  are_slice_read u_read (
    .clk           (core_clk),
    .rst_n         (core_rst_n_q),
    .pop_valid     (pop_valid),
    .pop_shift     (pop_shift),
    .pop_clear     (pop_clear),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .align_enable  (align_enable),
    .align_shift   (align_shift),
    .sum_enable    (sum_enable)
  );

  // Gate the wide lane registers. A port's aligned contributions load only after that port
  // was read, and the sums only after any port was, since the requantizer reads the sums of
  // data blocks alone.
  for (genvar p = 0; p < PORTS; p++) begin : g_align_gate
    are_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (align_enable[p]),
      .test_enable (scan_en),
      .gated_clk   (align_clk[p])
    );
  end

  are_clock_gate u_sum_gate (
    .clk         (core_clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // Decode, align and add each lane
  for (genvar j = 0; j < SLICE_LANES; j++) begin : g_lane
    logic [PORTS-1:0][7:0] element;

    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign element[p] = read_data[p][8*j +: 8];
    end

    are_slice_lane u_lane (
      .align_clk (align_clk),
      .sum_clk   (sum_clk),
      .element   (element),
      .shift     (align_shift),
      .sum       (sum_data[SUM_W*j +: SUM_W])
    );
  end

  // Tie off scan until the chains are stitched
  assign scan_out = '0;

endmodule
