// Lane FIFO read side

module are_slice_read
  import are_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [PORTS-1:0]              pop_valid,
  input  logic [PORTS*SHIFT_W-1:0]      pop_shift,
  input  logic [PORTS-1:0]              pop_clear,
  output logic [PORTS-1:0]              read_enable,
  output logic [PORTS-1:0][5:0]         read_address,
  output logic [PORTS-1:0]              align_enable,
  output logic [PORTS-1:0][SHIFT_W-1:0] align_shift,
  output logic                          sum_enable
);

  logic [PORTS-1:0]              pop_valid_q;
  logic [PORTS-1:0][SHIFT_W-1:0] pop_shift_q;
  logic [PORTS-1:0]              pop_clear_q;
  logic [PORTS-1:0][5:0]         rptr;
  logic [PORTS-1:0]              read_valid_q;
  logic [PORTS-1:0][SHIFT_W-1:0] read_shift_q;
  logic                          align_valid_q;

  // Register the pop bundle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid_q <= '0;
      pop_clear_q <= '0;
    end else begin
      pop_valid_q <= pop_valid;
      pop_clear_q <= pop_clear;
    end
  end

  always_ff @(posedge clk) begin
    pop_shift_q <= pop_shift;
  end

  // Step the read pointers
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    always_ff @(posedge clk) begin
      if (!rst_n || pop_clear_q[p]) begin
        rptr[p] <= '0;
      end else begin
        rptr[p] <= rptr[p] + {5'd0, pop_valid_q[p]};
      end
    end
  end

  assign read_enable = pop_valid_q;
  assign read_address = rptr;

  // Follow the read into the memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= '0;
      align_valid_q <= 1'b0;
    end else begin
      read_valid_q <= pop_valid_q;
      align_valid_q <= |read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_shift_q <= pop_shift_q;
  end

  assign align_enable = read_valid_q;
  assign align_shift = read_shift_q;
  assign sum_enable = align_valid_q;

endmodule
