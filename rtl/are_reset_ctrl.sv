// Reset tree of one clock domain

module are_reset_ctrl #(
  parameter bit PARTITION_COPY = 1'b1
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic partition_rst_n,
  output logic own_rst_n
);

  logic sync_rst_n;
  logic own_stage1;
  logic own_stage2;

  // Synchronize the pin
  are_reset_sync u_sync (
    .clk         (clk),
    .async_rst_n (async_rst_n),
    .sync_rst_n  (sync_rst_n)
  );

  // Match the partitions' two registers for the top's own copy
  always_ff @(posedge clk) begin
    own_stage1 <= sync_rst_n;
    own_stage2 <= own_stage1;
  end

  assign own_rst_n = own_stage2;

  // Drive the partitions, which register the reset once more
  if (PARTITION_COPY) begin : g_partition
    logic partition_stage;

    always_ff @(posedge clk) begin
      partition_stage <= sync_rst_n;
    end

    assign partition_rst_n = partition_stage;
  end else begin : g_no_partition
    assign partition_rst_n = 1'b1;
  end

endmodule
