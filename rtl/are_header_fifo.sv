// Header FIFO

module are_header_fifo #(
  parameter int HEAD_WIDTH = 26
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  port_clk,
  input  logic                  port_rst_n,
  input  logic                  write_enable,
  input  logic [5:0]            write_address,
  input  logic [63:0]           write_data,
  input  logic [6:0]            write_gray,
  input  logic                  port_up,
  input  logic                  port_echo,
  output logic [6:0]            pop_gray,
  output logic                  ready,
  output logic                  head_valid,
  output logic [HEAD_WIDTH-1:0] head,
  input  logic                  pop,
  output logic                  link_clear,
  input  logic                  scan_en
);

  logic [6:0]            write_gray_sync;
  logic                  port_rst_n_sync;
  logic                  port_up_sync;
  logic                  port_echo_sync;
  logic                  link_run;
  logic                  read_enable;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]           read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [6:0]            read_ptr;
  logic [6:0]            read_ptr_step;
  logic [6:0]            read_gray;
  logic                  held;
  logic                  capture;
  logic                  slot0_valid;
  logic                  slot1_valid;
  logic [HEAD_WIDTH-1:0] slot0;
  logic [HEAD_WIDTH-1:0] slot1;
  logic [6:0]            pop_ptr;
  logic [6:0]            pop_ptr_step;

  // Memory
  are_fifo_ram u_ram (
    .write_clk     (port_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_ptr[5:0]),
    .read_data     (read_data),
    .scan_en       (scan_en)
  );

  // Synchronize the port side
  are_sync #(
    .WIDTH (7)
  ) u_write_sync (
    .clk      (core_clk),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  are_sync #(
    .WIDTH (3)
  ) u_link_sync (
    .clk      (core_clk),
    .data_in  ({port_rst_n, port_up, port_echo}),
    .data_out ({port_rst_n_sync, port_up_sync, port_echo_sync})
  );

  // Restart the link
  are_link_core u_link (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .remote_rst_n (port_rst_n_sync),
    .remote_up    (port_up_sync),
    .remote_echo  (port_echo_sync),
    .ready        (ready),
    .run          (link_run),
    .clear        (link_clear)
  );

  // Prefetch two heads. The read is issued from registers alone, so that the pop decision
  // never reaches the memory pins, and the memory output holds a third entry until a slot is
  // free. The pointers are compared in Gray code to save the conversion.
  assign capture = held & ~slot1_valid;
  assign read_enable = link_run & (read_gray != write_gray_sync) & (~held | capture);
  assign read_ptr_step = read_ptr + 7'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || link_clear) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_ptr <= read_ptr_step;
      read_gray <= read_ptr_step ^ (read_ptr_step >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || link_clear) begin
      held <= 1'b0;
    end else begin
      held <= read_enable | (held & ~capture);
    end
  end

  // Advance the slots
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || link_clear) begin
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
    end else if (pop) begin
      slot0_valid <= slot1_valid | capture;
      slot1_valid <= 1'b0;
    end else if (capture) begin
      slot0_valid <= 1'b1;
      slot1_valid <= slot0_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      slot0 <= slot1_valid ? slot1 : read_data[HEAD_WIDTH-1:0];
    end else if (capture && !slot0_valid) begin
      slot0 <= read_data[HEAD_WIDTH-1:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture && slot0_valid && !pop) begin
      slot1 <= read_data[HEAD_WIDTH-1:0];
    end
  end

  assign head_valid = slot0_valid & link_run;
  assign head = slot0;

  // Count pops for the credit return. Only a pop frees an entry, never the prefetch, and the
  // pointer holds through a core reset until the link restart clears it.
  assign pop_ptr_step = pop_ptr + 7'd1;

  always_ff @(posedge core_clk) begin
    if (link_clear) begin
      pop_ptr <= '0;
      pop_gray <= '0;
    end else if (pop) begin
      pop_ptr <= pop_ptr_step;
      pop_gray <= pop_ptr_step ^ (pop_ptr_step >> 1);
    end
  end

endmodule
