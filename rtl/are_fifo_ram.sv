// FIFO memory

module are_fifo_ram (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        scan_en
);

  logic write_gated_clk;
  logic read_gated_clk;

  // Gate each clock by its enable
  // An edge with its enable low neither writes nor loads the read register,
  // so the gates save the macro's clock power and change nothing it does.
  // In scan shift they pass the clock, as every clock gate does.
  are_clock_gate u_write_gate (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_gated_clk)
  );

  are_clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_gated_clk)
  );

  fakeregfile_64x64 u_ram (
    .wclk      (write_gated_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_gated_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
