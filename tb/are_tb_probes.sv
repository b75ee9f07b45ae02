// Testbench probes inside the design

module are_gray_check #(
  parameter string POINTER = "pointer",
  parameter int    WIDTH = 7,
  parameter int    USE_EDGES = 1
) (
  input logic             source_clk,
  input logic             clk,
  input logic             run,
  input logic [WIDTH-1:0] stage
);

  localparam int DEPTH = USE_EDGES + 2;

  int               source_edges = 0;
  int               source_last = 0;
  int               edges_seen = 0;
  logic [WIDTH-1:0] captured [DEPTH];
  int               sent [DEPTH];
  logic [WIDTH-1:0] step;

  function automatic logic [WIDTH-1:0] to_binary(logic [WIDTH-1:0] gray);
    logic [WIDTH-1:0] binary;
    for (int i = 0; i < WIDTH; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  // Count the sending side's edges. The receiving edge reads the count before it updates,
  // so a sending edge at the same instant falls in the next period, as it does for the
  // synchronizer.
  always @(posedge source_clk) begin
    source_edges <= source_edges + 1;
  end

  // Keep the recent captures of the first stage with the sending edges before each. Judge
  // each capture at the edge where the receiving side first uses it, USE_EDGES edges after
  // the capture reaches the second stage, and only if the link runs there. Allow one
  // forward step for each sending edge between that capture and the one before. The core
  // clock is faster than the port and ring clocks, so a pointer that it sends can take two
  // steps between two receiving edges.
  always @(posedge clk) begin
    for (int i = DEPTH - 1; i > 0; i--) begin
      captured[i] = captured[i - 1];
      sent[i] = sent[i - 1];
    end
    captured[0] = stage;
    sent[0] = source_last;
    source_last = source_edges;
    edges_seen++;

    if (run && edges_seen > DEPTH) begin
      step = to_binary(captured[USE_EDGES]) - to_binary(captured[USE_EDGES + 1]);
      are_tb_pkg::gray_edges++;
      if (step != 0) begin
        are_tb_pkg::gray_steps++;
      end
      if ($isunknown(captured[USE_EDGES]) || int'(step) > sent[USE_EDGES] - sent[USE_EDGES + 1]) begin
        are_tb_pkg::bound_errors++;
        if (are_tb_pkg::bound_errors <= 20) begin
          $display("ERROR at %0.3f ns: %m: %s went from %h to %h in its first synchronizer stage after %0d sending edges, and the running link uses it now",
                   $realtime, POINTER, captured[USE_EDGES + 1], captured[USE_EDGES], sent[USE_EDGES] - sent[USE_EDGES + 1]);
        end
      end
    end
  end

endmodule

// Count the port side's clears that a core reset cut short. A clear of one or two edges ends
// before the delayed clear reaches the write pointer, and only a nonzero pointer then
// tests the credit count.
module are_clear_watch #(
  parameter int PORT = 0
) (
  input logic       clk,
  input logic       clear,
  input logic [6:0] write_pointer
);

  int         edges = 0;
  logic [6:0] pointer = '0;

  always @(posedge clk) begin
    if (clear === 1'b1) begin
      if (edges == 0) begin
        pointer = write_pointer;
      end
      edges++;
    end else begin
      if (edges > 0 && edges <= 2) begin
        are_tb_pkg::cut_clears[PORT]++;
        if (pointer != 0) begin
          are_tb_pkg::cut_clears_nonzero[PORT]++;
        end
      end
      edges = 0;
    end
  end

endmodule

// Check that every header FIFO write lands on an entry that was popped since its last
// write, or emptied by the core side's clear
module are_entry_check (
  input logic       port_clk,
  input logic       core_clk,
  input logic       write_enable,
  input logic [5:0] write_address,
  input logic       pop,
  input logic [5:0] pop_address,
  input logic       clear
);

  int writes [64] = '{default: 0};
  int frees [64] = '{default: 0};

  always @(posedge port_clk) begin
    if (write_enable === 1'b1) begin
      are_tb_pkg::entry_writes++;
      if (writes[write_address] != frees[write_address]) begin
        are_tb_pkg::bound_errors++;
        if (are_tb_pkg::bound_errors <= 20) begin
          $display("ERROR at %0.3f ns: %m: entry %0d overwritten before its pop", $realtime, write_address);
        end
      end
      writes[write_address]++;
    end
  end

  always @(posedge core_clk) begin
    if (clear === 1'b1) begin
      foreach (frees[i]) begin
        frees[i] = writes[i];
      end
    end else if (pop === 1'b1) begin
      frees[pop_address]++;
    end
  end

endmodule

module are_tb_probes;

  import are_tb_pkg::*;

  initial begin
    probes_bound = 1'b1;
  end

  // Deposit the counters between two core edges when the testbench asks
  always @(negedge are_tb.core_clk) begin
    if (preload_ask) begin
      foreach (preload_value[i]) begin
        are_tb.dut.u_config.counter[i] = preload_value[i];
      end
      preload_ask = 1'b0;
    end
  end

  // Watch each port side's clear
  are_clear_watch #(.PORT(0)) u_clear_watch0 (
    .clk           (are_tb.d2d_clk[0]),
    .clear         (are_tb.dut.u_rx0.link_clear),
    .write_pointer (are_tb.dut.u_rx0.wptr)
  );

  are_clear_watch #(.PORT(1)) u_clear_watch1 (
    .clk           (are_tb.d2d_clk[1]),
    .clear         (are_tb.dut.u_rx1.link_clear),
    .write_pointer (are_tb.dut.u_rx1.wptr)
  );

  are_clear_watch #(.PORT(2)) u_clear_watch2 (
    .clk           (are_tb.d2d_clk[2]),
    .clear         (are_tb.dut.u_rx2.link_clear),
    .write_pointer (are_tb.dut.u_rx2.wptr)
  );

  are_clear_watch #(.PORT(3)) u_clear_watch3 (
    .clk           (are_tb.d2d_clk[3]),
    .clear         (are_tb.dut.u_rx3.link_clear),
    .write_pointer (are_tb.dut.u_rx3.wptr)
  );

endmodule

bind are_tb are_tb_probes u_probes ();

bind are_port_rx are_gray_check #(.POINTER("pop pointer"), .USE_EDGES(2)) u_pop_check (
  .source_clk (are_tb.core_clk),
  .clk        (clk),
  .run        (link_run),
  .stage      (u_pop_sync.sync_stage1)
);

bind are_header_fifo are_gray_check #(.POINTER("header write pointer")) u_write_check (
  .source_clk (port_clk),
  .clk        (core_clk),
  .run        (link_run),
  .stage      (u_write_sync.sync_stage1)
);

bind are_header_fifo are_entry_check u_entry_check (
  .port_clk      (port_clk),
  .core_clk      (core_clk),
  .write_enable  (write_enable),
  .write_address (write_address),
  .pop           (pop),
  .pop_address   (pop_ptr[5:0]),
  .clear         (link_clear)
);

bind are_egress_fifo are_gray_check #(.POINTER("egress write pointer")) u_write_check (
  .source_clk (core_clk),
  .clk        (ring_clk),
  .run        (ring_link_run),
  .stage      (u_write_sync.sync_stage1)
);

bind are_egress_fifo are_gray_check #(.POINTER("egress read pointer")) u_read_check (
  .source_clk (ring_clk),
  .clk        (core_clk),
  .run        (core_link_run),
  .stage      (u_read_sync.sync_stage1)
);
