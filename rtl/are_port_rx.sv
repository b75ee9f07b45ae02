// Port receiver

module are_port_rx #(
  parameter bit CONFIG_PORT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [7:0]  scale,
  input  logic [15:0] tag,
  input  logic [1:0]  block_type,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] config_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        credit,
  output logic        accept,
  output logic        clear,
  output logic        write_enable,
  output logic [5:0]  write_address,
  output logic [63:0] write_data,
  output logic [6:0]  write_gray,
  input  logic [6:0]  pop_gray,
  input  logic        core_rst_n,
  input  logic        core_ready,
  output logic        up,
  output logic        echo
);

  logic        valid_q;
  logic [7:0]  scale_q;
  logic [15:0] tag_q;
  logic [1:0]  type_q;
  logic [31:0] config_q;
  logic        accept_q;
  logic        clear_q;
  logic        drop;
  logic [6:0]  wptr;
  logic [6:0]  wptr_next;
  logic [6:0]  pop_gray_sync;
  logic [6:0]  pop_bin;
  logic [6:0]  pop_ptr;
  logic        core_rst_n_sync;
  logic        core_ready_sync;
  logic        link_run;
  logic        link_clear;
  logic        clearing;
  logic        fresh;
  logic [6:0]  freed;
  logic        release_entry;
  logic [6:0]  emptied;
  logic [6:0]  due;
  logic [6:0]  due_kept;
  logic        issue;

  // Register the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_q <= scale;
    tag_q <= tag;
    type_q <= block_type;
    accept_q <= accept;
    clear_q <= clear;
  end

  if (CONFIG_PORT) begin : g_config
    always_ff @(posedge clk) begin
      config_q <= config_data;
    end
  end else begin : g_no_config
    assign config_q = '0;
  end

  // Write the header FIFO
  assign write_enable = valid_q & accept_q;
  assign drop = valid_q & ~accept_q;
  assign write_address = wptr[5:0];
  assign write_data = {6'd0, config_q, type_q, scale_q, tag_q};

  // Step the write pointer. Like the slices' copies it has no reset, since only a clear from
  // the link restart may move it by more than one.
  assign wptr_next = clear_q ? 7'd0 : wptr + {6'd0, write_enable};

  always_ff @(posedge clk) begin
    wptr <= wptr_next;
    write_gray <= wptr_next ^ (wptr_next >> 1);
  end

  // Synchronize the core side
  are_sync #(
    .WIDTH (2)
  ) u_link_sync (
    .clk      (clk),
    .data_in  ({core_rst_n, core_ready}),
    .data_out ({core_rst_n_sync, core_ready_sync})
  );

  are_sync #(
    .WIDTH (7)
  ) u_pop_sync (
    .clk      (clk),
    .data_in  (pop_gray),
    .data_out (pop_gray_sync)
  );

  // Convert the pop pointer a cycle ahead of the credit count
  for (genvar i = 0; i < 7; i++) begin : g_pop_bin
    assign pop_bin[i] = ^pop_gray_sync[6:i];
  end

  always_ff @(posedge clk) begin
    pop_ptr <= pop_bin;
  end

  // Restart the link
  are_link_remote u_link (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n_sync),
    .core_ready (core_ready_sync),
    .drained    (1'b0),
    .up         (up),
    .echo       (echo),
    .run        (link_run),
    .clear      (link_clear)
  );

  // Drive the write sides
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
      clear <= 1'b0;
    end else begin
      accept <= link_run;
      clear <= link_clear;
    end
  end

  // Mark a restart that follows a port reset, which grants a full set of credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (link_run) begin
      fresh <= 1'b0;
    end
  end

  // Free one entry per cycle behind the pop pointer. While the link clears, and until the
  // delayed clear has zeroed wptr, every entry still written counts as emptied and freed
  // follows wptr. Following the link's clear alone, a clear cut short by a core reset left
  // freed at the old pointer while wptr still went to zero, and the next restart counted
  // minus that pointer as emptied.
  assign clearing = link_clear | clear_q;
  assign release_entry = link_run & (pop_ptr != freed);
  assign emptied = clearing ? wptr - freed : 7'd0;

  always_ff @(posedge clk) begin
    if (clearing) begin
      freed <= wptr_next;
    end else begin
      freed <= freed + {6'd0, release_entry};
    end
  end

  // Count credits due and return one per cycle
  assign issue = link_run & (due != 7'd0);
  assign due_kept = due + emptied + {6'd0, drop} + {6'd0, release_entry};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due <= '0;
    end else if (link_clear && fresh) begin
      due <= 7'd64;
    end else if (issue) begin
      due <= due_kept - 7'd1;
    end else begin
      due <= due_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= issue;
    end
  end

endmodule
