// Egress FIFO

module are_egress_fifo
  import are_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         egr_valid,
  input  logic [1:0]   egr_type,
  input  logic [15:0]  egr_tag,
  input  logic [7:0]   egr_scale,
  input  logic [255:0] egr_data,
  input  logic         block_taken,
  output logic [6:0]   slots_freed,
  output logic         egress_drop,
  output logic         egress_open,
  input  logic         ring_credit,
  output logic         ring_valid,
  output logic [1:0]   ring_type,
  output logic [15:0]  ring_tag,
  output logic [7:0]   ring_scale,
  output logic [255:0] ring_data,
  input  logic         scan_en
);

  localparam int BANKS = 5;

  logic                   core_link_run;
  logic                   core_link_clear;
  logic                   core_ready;
  logic                   ring_up;
  logic                   ring_echo;
  logic                   ring_rst_n_sync;
  logic                   ring_up_sync;
  logic                   ring_echo_sync;
  logic                   core_fresh;
  logic                   write_enable;
  logic [6:0]             write_ptr;
  logic [6:0]             write_ptr_step;
  logic [6:0]             write_gray;
  logic [6:0]             read_gray_sync;
  logic [6:0]             read_seen;
  logic [6:0]             read_progress;
  logic [BANKS*64-1:0]    write_data;
  logic                   write_block;
  logic                   drop_block;
  logic                   written_block;
  logic                   dropped_block;
  logic                   taken;
  logic                   release_block;
  logic [6:0]             release_count;
  logic [6:0]             release_step;
  logic [6:0]             release_gray;
  logic [6:0]             blocks_pending;
  logic [6:0]             blocks_emptied;
  logic [6:0]             blocks_skipped;
  logic                   core_rst_n_sync;
  logic                   core_ready_sync;
  logic                   ring_link_run;
  logic                   ring_link_clear;
  logic [6:0]             write_gray_ring;
  logic [6:0]             release_gray_ring;
  logic [6:0]             release_ring;
  logic [6:0]             blocks_sent;
  logic                   held_block;
  logic                   held_released;
  logic                   ring_drained;
  logic [6:0]             read_ptr;
  logic [6:0]             read_ptr_step;
  logic [6:0]             read_gray;
  logic [6:0]             read_ptr_core;
  logic                   read_enable;
  // verilator lint_off UNUSEDSIGNAL
  logic [BANKS*64-1:0]    read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic                   held;
  logic                   send;
  logic                   credit_q;
  logic [7:0]             credits;

  // Memories, data in banks 0..3 and the block header in bank 4
  assign write_data = {38'd0, egr_type, egr_scale, egr_tag, egr_data};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    are_fifo_ram u_ram (
      .write_clk     (core_clk),
      .write_enable  (write_enable),
      .write_address (write_ptr[5:0]),
      .write_data    (write_data[64*b +: 64]),
      .read_clk      (ring_clk),
      .read_enable   (read_enable),
      .read_address  (read_ptr[5:0]),
      .read_data     (read_data[64*b +: 64]),
      .scan_en       (scan_en)
    );
  end

  // Core side: synchronize the ring side
  are_sync #(
    .WIDTH (3)
  ) u_ring_link_sync (
    .clk      (core_clk),
    .data_in  ({ring_rst_n, ring_up, ring_echo}),
    .data_out ({ring_rst_n_sync, ring_up_sync, ring_echo_sync})
  );

  are_sync #(
    .WIDTH (7)
  ) u_read_sync (
    .clk      (core_clk),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  for (genvar i = 0; i < 7; i++) begin : g_read_bin
    assign read_ptr_core[i] = ^read_gray_sync[6:i];
  end

  are_link_core u_core_link (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .remote_rst_n (ring_rst_n_sync),
    .remote_up    (ring_up_sync),
    .remote_echo  (ring_echo_sync),
    .ready        (core_ready),
    .run          (core_link_run),
    .clear        (core_link_clear)
  );

  // Core side: write behind the requantizer's output register, or drop while the ring side
  // is down
  assign write_enable = egr_valid & core_link_run;

  // Step both pointers ahead of the enable, which arrives late from the requantizer
  assign write_ptr_step = write_ptr + 7'd1;

  always_ff @(posedge core_clk) begin
    if (core_link_clear) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_ptr <= write_ptr_step;
      write_gray <= write_ptr_step ^ (write_ptr_step >> 1);
    end
  end

  // Core side: release each block to the ring once the fabric has taken its residual.
  // The requantizer reports each taken residual of a data block. Blocks that a ring
  // restart empties or that are dropped here are still taken later, so their reports
  // release nothing. The count is held through a core reset, like the write pointer, so
  // that a residual taken at the edge of the reset still releases its block. The report
  // is registered here without a reset for the same reason, and the ring side's drain
  // waits for it.
  always_ff @(posedge core_clk) begin
    taken <= block_taken;
  end

  assign write_block = write_enable & (egr_type == TYPE_DATA);
  assign drop_block = egr_valid & ~core_link_run & (egr_type == TYPE_DATA);

  // Count writes and drops a cycle late, off the requantizer's late enable. A block
  // written in the last cycle before a clear is still counted as emptied by it.
  always_ff @(posedge core_clk) begin
    written_block <= write_block;
    dropped_block <= drop_block;
  end

  assign release_block = taken & (blocks_skipped == '0);
  assign release_step = release_count + 7'd1;

  always_ff @(posedge core_clk) begin
    if (core_link_clear) begin
      release_count <= '0;
      release_gray <= '0;
    end else if (release_block) begin
      release_count <= release_step;
      release_gray <= release_step ^ (release_step >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_link_clear) begin
      blocks_pending <= '0;
    end else begin
      blocks_pending <= blocks_pending + {6'd0, written_block} - {6'd0, release_block};
    end
  end

  // After a core reset nothing is left to be taken, so a fresh clear forgets the skips
  assign blocks_emptied = core_link_clear ? blocks_pending + {6'd0, written_block} - {6'd0, release_block} : 7'd0;

  always_ff @(posedge core_clk) begin
    if (core_link_clear && core_fresh) begin
      blocks_skipped <= '0;
    end else begin
      blocks_skipped <= blocks_skipped + blocks_emptied + {6'd0, dropped_block} - {6'd0, taken & ~release_block};
    end
  end

  // Core side: return slots to the pop control. Entries read by the ring side, dropped writes
  // and entries emptied by a ring restart all come back. After a core reset the pop control
  // starts from a full count, so the entries emptied then are not returned.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_fresh <= 1'b1;
    end else if (core_link_run) begin
      core_fresh <= 1'b0;
    end
  end

  assign egress_open = ~core_fresh;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || core_link_clear) begin
      read_seen <= '0;
    end else if (core_link_run) begin
      read_seen <= read_ptr_core;
    end
  end

  always_comb begin
    read_progress = '0;
    if (core_link_run) begin
      read_progress = read_ptr_core - read_seen;
    end else if (core_link_clear && !core_fresh) begin
      read_progress = write_ptr - read_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slots_freed <= '0;
      egress_drop <= 1'b0;
    end else begin
      slots_freed <= read_progress + {6'd0, egr_valid & ~core_link_run};
      egress_drop <= egr_valid & ~core_link_run;
    end
  end

  // Ring side: synchronize the core side
  are_sync #(
    .WIDTH (2)
  ) u_core_link_sync (
    .clk      (ring_clk),
    .data_in  ({core_rst_n, core_ready}),
    .data_out ({core_rst_n_sync, core_ready_sync})
  );

  are_sync #(
    .WIDTH (7)
  ) u_write_sync (
    .clk      (ring_clk),
    .data_in  (write_gray),
    .data_out (write_gray_ring)
  );

  are_sync #(
    .WIDTH (7)
  ) u_release_sync (
    .clk      (ring_clk),
    .data_in  (release_gray),
    .data_out (release_gray_ring)
  );

  for (genvar i = 0; i < 7; i++) begin : g_release_bin
    assign release_ring[i] = ^release_gray_ring[6:i];
  end

  // A core reset lets the ring side drain every entry up to the first block that is not
  // released, since the fabric already holds the residuals of the released ones
  are_link_remote #(
    .DRAIN (1'b1)
  ) u_ring_link (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .core_rst_n (core_rst_n_sync),
    .core_ready (core_ready_sync),
    .drained    (ring_drained),
    .up         (ring_up),
    .echo       (ring_echo),
    .run        (ring_link_run),
    .clear      (ring_link_clear)
  );

  // Ring side: count credits, which restart at zero only with a ring reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      credit_q <= 1'b0;
      credits <= '0;
    end else begin
      credit_q <= ring_credit;
      credits <= credits + {7'd0, credit_q} - {7'd0, send};
    end
  end

  // Ring side: hold the next entry in the memory output and send it on a credit. A block
  // also waits for its release, and an answer needs none.
  assign held_block = read_data[281:280] == TYPE_DATA;
  assign held_released = ~held_block | (blocks_sent != release_ring);
  assign send = ring_link_run & held & held_released & (credits != 8'd0);
  assign read_enable = ring_link_run & (read_gray != write_gray_ring) & (~held | send);
  assign ring_drained = held ? ~held_released : read_gray == write_gray_ring;
  assign read_ptr_step = read_ptr + 7'd1;

  always_ff @(posedge ring_clk) begin
    if (ring_link_clear) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_ptr <= read_ptr_step;
      read_gray <= read_ptr_step ^ (read_ptr_step >> 1);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || ring_link_clear) begin
      held <= 1'b0;
    end else begin
      held <= read_enable | (held & ~send);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_link_clear) begin
      blocks_sent <= '0;
    end else if (send && held_block) begin
      blocks_sent <= blocks_sent + 7'd1;
    end
  end

  // Ring side: output registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_valid <= 1'b0;
    end else begin
      ring_valid <= send;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send) begin
      ring_data <= read_data[255:0];
      ring_tag <= read_data[271:256];
      ring_scale <= read_data[279:272];
      ring_type <= read_data[281:280];
    end
  end

endmodule
