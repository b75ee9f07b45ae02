// Lane FIFO write side

module are_slice_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [63:0] data,
  input  logic        accept,
  input  logic        clear,
  output logic        write_enable,
  output logic [5:0]  write_address,
  output logic [63:0] write_data
);

  logic        port_rst_n_q;
  logic        valid_q;
  logic [63:0] data_q;
  logic        accept_q;
  logic        clear_q;
  logic [5:0]  wptr;

  // Register the port reset
  always_ff @(posedge clk) begin
    port_rst_n_q <= rst_n;
  end

  // Register the port inputs
  always_ff @(posedge clk) begin
    if (!port_rst_n_q) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= data;
    accept_q <= accept;
    clear_q <= clear;
  end

  assign write_enable = valid_q & accept_q;

  // Count writes. Leave wptr without a reset because the top clears it through d2dP_clear in
  // every reset sequence, and its own copy for the header FIFO must stay in step with this one.
  always_ff @(posedge clk) begin
    if (clear_q) begin
      wptr <= '0;
    end else begin
      wptr <= wptr + {5'd0, write_enable};
    end
  end

  assign write_address = wptr;
  assign write_data = data_q;

endmodule
