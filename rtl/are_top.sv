// Buncrana-ARE top level

module are_top
  import are_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_CHAINS-1:0] scan_out,
  input  logic                  d2d0_clk,
  input  logic                  d2d0_rst_n,
  input  logic                  d2d0_valid,
  input  logic [255:0]          d2d0_data,
  input  logic [7:0]            d2d0_scale,
  input  logic [15:0]           d2d0_tag,
  input  logic [1:0]            d2d0_type,
  output logic                  d2d0_credit,
  input  logic                  d2d1_clk,
  input  logic                  d2d1_rst_n,
  input  logic                  d2d1_valid,
  input  logic [255:0]          d2d1_data,
  input  logic [7:0]            d2d1_scale,
  input  logic [15:0]           d2d1_tag,
  input  logic [1:0]            d2d1_type,
  output logic                  d2d1_credit,
  input  logic                  d2d2_clk,
  input  logic                  d2d2_rst_n,
  input  logic                  d2d2_valid,
  input  logic [255:0]          d2d2_data,
  input  logic [7:0]            d2d2_scale,
  input  logic [15:0]           d2d2_tag,
  input  logic [1:0]            d2d2_type,
  output logic                  d2d2_credit,
  input  logic                  d2d3_clk,
  input  logic                  d2d3_rst_n,
  input  logic                  d2d3_valid,
  input  logic [255:0]          d2d3_data,
  input  logic [7:0]            d2d3_scale,
  input  logic [15:0]           d2d3_tag,
  input  logic [1:0]            d2d3_type,
  output logic                  d2d3_credit,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_credit,
  output logic                  ring_valid,
  output logic [1:0]            ring_type,
  output logic [15:0]           ring_tag,
  output logic [7:0]            ring_scale,
  output logic [255:0]          ring_data,
  input  logic                  mem_in_valid,
  input  logic [255:0]          mem_in_data,
  input  logic                  mem_out_ready,
  output logic                  mem_in_ready,
  output logic                  mem_out_valid,
  output logic [255:0]          mem_out_data
);

  logic                         core_rst_n_partition;
  logic                         core_rst_n_own;
  logic                         ring_rst_n_own;
  logic [PORTS-1:0]             port_rst_n_partition;
  logic [PORTS-1:0]             port_rst_n_own;
  logic [PORTS-1:0]             port_accept;
  logic [PORTS-1:0]             port_clear;
  logic [PORTS-1:0]             port_up;
  logic [PORTS-1:0]             port_echo;
  logic [PORTS-1:0]             header_write_enable;
  logic [PORTS-1:0][5:0]        header_write_address;
  logic [PORTS-1:0][63:0]       header_write_data;
  logic [PORTS-1:0][6:0]        header_write_gray;
  logic [PORTS-1:0][6:0]        header_pop_gray;
  logic [PORTS-1:0]             header_ready;
  logic [PORTS-1:0]             head_valid;
  logic [57:0]                  head0;
  logic [25:0]                  head1;
  logic [25:0]                  head2;
  logic [25:0]                  head3;
  logic [PORTS-1:0][25:0]       head;
  logic [PORTS-1:0][15:0]       head_tag;
  logic [PORTS-1:0][7:0]        head_scale;
  logic [PORTS-1:0][1:0]        head_type;
  logic [PORTS-1:0]             pop;
  logic [PORTS-1:0]             link_clear;
  logic [PORTS-1:0]             pop_valid;
  logic [PORTS*SHIFT_W-1:0]     pop_shift;
  logic [PORTS-1:0]             pop_clear;
  logic                         op_valid;
  logic [1:0]                   op_code;
  logic [15:0]                  op_tag;
  logic [7:0]                   op_smax;
  logic                         op_write;
  logic [31:0]                  op_data;
  logic                         event_block;
  logic [2:0]                   event_tag_drops;
  logic                         event_type_drop;
  logic                         event_skip;
  logic                         egress_drop;
  logic                         egress_open;
  logic [6:0]                   slots_freed;
  logic [16:0]                  bucket;
  logic [31:0]                  answer_data;
  logic                         answer_error;
  logic                         hdr_valid;
  logic [1:0]                   hdr_op;
  logic [15:0]                  hdr_tag;
  logic [7:0]                   hdr_smax;
  logic [15:0]                  hdr_len;
  logic                         hdr_mode;
  logic                         hdr_cfg_write;
  logic [31:0]                  hdr_cfg_data;
  logic                         hdr_cfg_error;
  logic [SLICE_LANES*SUM_W-1:0] sum0_data;
  logic [SLICE_LANES*SUM_W-1:0] sum1_data;
  logic [SLICE_LANES*SUM_W-1:0] sum2_data;
  logic [SLICE_LANES*SUM_W-1:0] sum3_data;
  logic                         egr_valid;
  logic [1:0]                   egr_type;
  logic [15:0]                  egr_tag;
  logic [7:0]                   egr_scale;
  logic [255:0]                 egr_data;
  logic                         res_in_avail;
  logic                         res_out_free;
  logic                         res_out_taken;
  logic                         res_start_valid;
  logic [15:0]                  res_start_tag;

  // Core and ring resets
  are_reset_ctrl u_core_reset (
    .clk             (core_clk),
    .async_rst_n     (core_rst_n),
    .partition_rst_n (core_rst_n_partition),
    .own_rst_n       (core_rst_n_own)
  );

  // verilator lint_off PINCONNECTEMPTY
  are_reset_ctrl #(
    .PARTITION_COPY (1'b0)
  ) u_ring_reset (
    .clk             (ring_clk),
    .async_rst_n     (ring_rst_n),
    .partition_rst_n (),
    .own_rst_n       (ring_rst_n_own)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Port 0
  are_reset_ctrl u_port0_reset (
    .clk             (d2d0_clk),
    .async_rst_n     (d2d0_rst_n),
    .partition_rst_n (port_rst_n_partition[0]),
    .own_rst_n       (port_rst_n_own[0])
  );

  are_port_rx #(
    .CONFIG_PORT (1'b1)
  ) u_rx0 (
    .clk           (d2d0_clk),
    .rst_n         (port_rst_n_own[0]),
    .valid         (d2d0_valid),
    .scale         (d2d0_scale),
    .tag           (d2d0_tag),
    .block_type    (d2d0_type),
    .config_data   (d2d0_data[31:0]),
    .credit        (d2d0_credit),
    .accept        (port_accept[0]),
    .clear         (port_clear[0]),
    .write_enable  (header_write_enable[0]),
    .write_address (header_write_address[0]),
    .write_data    (header_write_data[0]),
    .write_gray    (header_write_gray[0]),
    .pop_gray      (header_pop_gray[0]),
    .core_rst_n    (core_rst_n_own),
    .core_ready    (header_ready[0]),
    .up            (port_up[0]),
    .echo          (port_echo[0])
  );

  are_header_fifo #(
    .HEAD_WIDTH (58)
  ) u_header0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_own),
    .port_clk      (d2d0_clk),
    .port_rst_n    (port_rst_n_own[0]),
    .write_enable  (header_write_enable[0]),
    .write_address (header_write_address[0]),
    .write_data    (header_write_data[0]),
    .write_gray    (header_write_gray[0]),
    .port_up       (port_up[0]),
    .port_echo     (port_echo[0]),
    .pop_gray      (header_pop_gray[0]),
    .ready         (header_ready[0]),
    .head_valid    (head_valid[0]),
    .head          (head0),
    .pop           (pop[0]),
    .link_clear    (link_clear[0]),
    .scan_en       (scan_en)
  );

  // Port 1
  are_reset_ctrl u_port1_reset (
    .clk             (d2d1_clk),
    .async_rst_n     (d2d1_rst_n),
    .partition_rst_n (port_rst_n_partition[1]),
    .own_rst_n       (port_rst_n_own[1])
  );

  are_port_rx #(
    .CONFIG_PORT (1'b0)
  ) u_rx1 (
    .clk           (d2d1_clk),
    .rst_n         (port_rst_n_own[1]),
    .valid         (d2d1_valid),
    .scale         (d2d1_scale),
    .tag           (d2d1_tag),
    .block_type    (d2d1_type),
    .config_data   (32'd0),
    .credit        (d2d1_credit),
    .accept        (port_accept[1]),
    .clear         (port_clear[1]),
    .write_enable  (header_write_enable[1]),
    .write_address (header_write_address[1]),
    .write_data    (header_write_data[1]),
    .write_gray    (header_write_gray[1]),
    .pop_gray      (header_pop_gray[1]),
    .core_rst_n    (core_rst_n_own),
    .core_ready    (header_ready[1]),
    .up            (port_up[1]),
    .echo          (port_echo[1])
  );

  are_header_fifo #(
    .HEAD_WIDTH (26)
  ) u_header1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_own),
    .port_clk      (d2d1_clk),
    .port_rst_n    (port_rst_n_own[1]),
    .write_enable  (header_write_enable[1]),
    .write_address (header_write_address[1]),
    .write_data    (header_write_data[1]),
    .write_gray    (header_write_gray[1]),
    .port_up       (port_up[1]),
    .port_echo     (port_echo[1]),
    .pop_gray      (header_pop_gray[1]),
    .ready         (header_ready[1]),
    .head_valid    (head_valid[1]),
    .head          (head1),
    .pop           (pop[1]),
    .link_clear    (link_clear[1]),
    .scan_en       (scan_en)
  );

  // Port 2
  are_reset_ctrl u_port2_reset (
    .clk             (d2d2_clk),
    .async_rst_n     (d2d2_rst_n),
    .partition_rst_n (port_rst_n_partition[2]),
    .own_rst_n       (port_rst_n_own[2])
  );

  are_port_rx #(
    .CONFIG_PORT (1'b0)
  ) u_rx2 (
    .clk           (d2d2_clk),
    .rst_n         (port_rst_n_own[2]),
    .valid         (d2d2_valid),
    .scale         (d2d2_scale),
    .tag           (d2d2_tag),
    .block_type    (d2d2_type),
    .config_data   (32'd0),
    .credit        (d2d2_credit),
    .accept        (port_accept[2]),
    .clear         (port_clear[2]),
    .write_enable  (header_write_enable[2]),
    .write_address (header_write_address[2]),
    .write_data    (header_write_data[2]),
    .write_gray    (header_write_gray[2]),
    .pop_gray      (header_pop_gray[2]),
    .core_rst_n    (core_rst_n_own),
    .core_ready    (header_ready[2]),
    .up            (port_up[2]),
    .echo          (port_echo[2])
  );

  are_header_fifo #(
    .HEAD_WIDTH (26)
  ) u_header2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_own),
    .port_clk      (d2d2_clk),
    .port_rst_n    (port_rst_n_own[2]),
    .write_enable  (header_write_enable[2]),
    .write_address (header_write_address[2]),
    .write_data    (header_write_data[2]),
    .write_gray    (header_write_gray[2]),
    .port_up       (port_up[2]),
    .port_echo     (port_echo[2]),
    .pop_gray      (header_pop_gray[2]),
    .ready         (header_ready[2]),
    .head_valid    (head_valid[2]),
    .head          (head2),
    .pop           (pop[2]),
    .link_clear    (link_clear[2]),
    .scan_en       (scan_en)
  );

  // Port 3
  are_reset_ctrl u_port3_reset (
    .clk             (d2d3_clk),
    .async_rst_n     (d2d3_rst_n),
    .partition_rst_n (port_rst_n_partition[3]),
    .own_rst_n       (port_rst_n_own[3])
  );

  are_port_rx #(
    .CONFIG_PORT (1'b0)
  ) u_rx3 (
    .clk           (d2d3_clk),
    .rst_n         (port_rst_n_own[3]),
    .valid         (d2d3_valid),
    .scale         (d2d3_scale),
    .tag           (d2d3_tag),
    .block_type    (d2d3_type),
    .config_data   (32'd0),
    .credit        (d2d3_credit),
    .accept        (port_accept[3]),
    .clear         (port_clear[3]),
    .write_enable  (header_write_enable[3]),
    .write_address (header_write_address[3]),
    .write_data    (header_write_data[3]),
    .write_gray    (header_write_gray[3]),
    .pop_gray      (header_pop_gray[3]),
    .core_rst_n    (core_rst_n_own),
    .core_ready    (header_ready[3]),
    .up            (port_up[3]),
    .echo          (port_echo[3])
  );

  are_header_fifo #(
    .HEAD_WIDTH (26)
  ) u_header3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_own),
    .port_clk      (d2d3_clk),
    .port_rst_n    (port_rst_n_own[3]),
    .write_enable  (header_write_enable[3]),
    .write_address (header_write_address[3]),
    .write_data    (header_write_data[3]),
    .write_gray    (header_write_gray[3]),
    .port_up       (port_up[3]),
    .port_echo     (port_echo[3]),
    .pop_gray      (header_pop_gray[3]),
    .ready         (header_ready[3]),
    .head_valid    (head_valid[3]),
    .head          (head3),
    .pop           (pop[3]),
    .link_clear    (link_clear[3]),
    .scan_en       (scan_en)
  );

  // Split the heads into fields
  assign head = {head3, head2, head1, head0[25:0]};

  for (genvar p = 0; p < PORTS; p++) begin : g_head
    assign head_tag[p] = head[p][15:0];
    assign head_scale[p] = head[p][23:16];
    assign head_type[p] = head[p][25:24];
  end

  // Pop decision
  are_pop_control u_pop (
    .clk             (core_clk),
    .rst_n           (core_rst_n_own),
    .head_valid      (head_valid),
    .head_tag        (head_tag),
    .head_scale      (head_scale),
    .head_type       (head_type),
    .head_config     (head0[57:26]),
    .pop             (pop),
    .link_clear      (link_clear),
    .res_in_avail    (res_in_avail),
    .res_out_free    (res_out_free),
    .res_start_valid (res_start_valid),
    .res_start_tag   (res_start_tag),
    .egress_freed    (slots_freed),
    .egress_open     (egress_open),
    .pop_valid       (pop_valid),
    .pop_shift       (pop_shift),
    .pop_clear       (pop_clear),
    .op_valid        (op_valid),
    .op_code         (op_code),
    .op_tag          (op_tag),
    .op_smax         (op_smax),
    .op_write        (op_write),
    .op_data         (op_data),
    .event_block     (event_block),
    .event_tag_drops (event_tag_drops),
    .event_type_drop (event_type_drop),
    .event_skip      (event_skip)
  );

  // Registers and answers
  are_config u_config (
    .clk               (core_clk),
    .rst_n             (core_rst_n_own),
    .op_valid          (op_valid),
    .op_code           (op_code),
    .op_tag            (op_tag),
    .op_write          (op_write),
    .op_data           (op_data),
    .event_block       (event_block),
    .event_tag_drops   (event_tag_drops),
    .event_type_drop   (event_type_drop),
    .event_egress_drop (egress_drop),
    .event_skip        (event_skip),
    .bucket            (bucket),
    .answer_data       (answer_data),
    .answer_error      (answer_error)
  );

  are_header_pipe u_header_pipe (
    .clk           (core_clk),
    .rst_n         (core_rst_n_own),
    .op_valid      (op_valid),
    .op_code       (op_code),
    .op_tag        (op_tag),
    .op_smax       (op_smax),
    .op_write      (op_write),
    .answer_data   (answer_data),
    .answer_error  (answer_error),
    .bucket        (bucket),
    .hdr_valid     (hdr_valid),
    .hdr_op        (hdr_op),
    .hdr_tag       (hdr_tag),
    .hdr_smax      (hdr_smax),
    .hdr_len       (hdr_len),
    .hdr_mode      (hdr_mode),
    .hdr_cfg_write (hdr_cfg_write),
    .hdr_cfg_data  (hdr_cfg_data),
    .hdr_cfg_error (hdr_cfg_error)
  );

  // Lane slices
  are_slice u_slice0 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n_partition),
    .d2d0_clk    (d2d0_clk),
    .d2d1_clk    (d2d1_clk),
    .d2d2_clk    (d2d2_clk),
    .d2d3_clk    (d2d3_clk),
    .d2d0_rst_n  (port_rst_n_partition[0]),
    .d2d1_rst_n  (port_rst_n_partition[1]),
    .d2d2_rst_n  (port_rst_n_partition[2]),
    .d2d3_rst_n  (port_rst_n_partition[3]),
    .d2d0_valid  (d2d0_valid),
    .d2d0_data   (d2d0_data[63:0]),
    .d2d0_accept (port_accept[0]),
    .d2d0_clear  (port_clear[0]),
    .d2d1_valid  (d2d1_valid),
    .d2d1_data   (d2d1_data[63:0]),
    .d2d1_accept (port_accept[1]),
    .d2d1_clear  (port_clear[1]),
    .d2d2_valid  (d2d2_valid),
    .d2d2_data   (d2d2_data[63:0]),
    .d2d2_accept (port_accept[2]),
    .d2d2_clear  (port_clear[2]),
    .d2d3_valid  (d2d3_valid),
    .d2d3_data   (d2d3_data[63:0]),
    .d2d3_accept (port_accept[3]),
    .d2d3_clear  (port_clear[3]),
    .pop_valid   (pop_valid),
    .pop_shift   (pop_shift),
    .pop_clear   (pop_clear),
    .sum_data    (sum0_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_OWN_CHAINS + 0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[TOP_OWN_CHAINS + 0 * SLICE_CHAINS +: SLICE_CHAINS])
  );

  are_slice u_slice1 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n_partition),
    .d2d0_clk    (d2d0_clk),
    .d2d1_clk    (d2d1_clk),
    .d2d2_clk    (d2d2_clk),
    .d2d3_clk    (d2d3_clk),
    .d2d0_rst_n  (port_rst_n_partition[0]),
    .d2d1_rst_n  (port_rst_n_partition[1]),
    .d2d2_rst_n  (port_rst_n_partition[2]),
    .d2d3_rst_n  (port_rst_n_partition[3]),
    .d2d0_valid  (d2d0_valid),
    .d2d0_data   (d2d0_data[127:64]),
    .d2d0_accept (port_accept[0]),
    .d2d0_clear  (port_clear[0]),
    .d2d1_valid  (d2d1_valid),
    .d2d1_data   (d2d1_data[127:64]),
    .d2d1_accept (port_accept[1]),
    .d2d1_clear  (port_clear[1]),
    .d2d2_valid  (d2d2_valid),
    .d2d2_data   (d2d2_data[127:64]),
    .d2d2_accept (port_accept[2]),
    .d2d2_clear  (port_clear[2]),
    .d2d3_valid  (d2d3_valid),
    .d2d3_data   (d2d3_data[127:64]),
    .d2d3_accept (port_accept[3]),
    .d2d3_clear  (port_clear[3]),
    .pop_valid   (pop_valid),
    .pop_shift   (pop_shift),
    .pop_clear   (pop_clear),
    .sum_data    (sum1_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_OWN_CHAINS + 1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[TOP_OWN_CHAINS + 1 * SLICE_CHAINS +: SLICE_CHAINS])
  );

  are_slice u_slice2 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n_partition),
    .d2d0_clk    (d2d0_clk),
    .d2d1_clk    (d2d1_clk),
    .d2d2_clk    (d2d2_clk),
    .d2d3_clk    (d2d3_clk),
    .d2d0_rst_n  (port_rst_n_partition[0]),
    .d2d1_rst_n  (port_rst_n_partition[1]),
    .d2d2_rst_n  (port_rst_n_partition[2]),
    .d2d3_rst_n  (port_rst_n_partition[3]),
    .d2d0_valid  (d2d0_valid),
    .d2d0_data   (d2d0_data[191:128]),
    .d2d0_accept (port_accept[0]),
    .d2d0_clear  (port_clear[0]),
    .d2d1_valid  (d2d1_valid),
    .d2d1_data   (d2d1_data[191:128]),
    .d2d1_accept (port_accept[1]),
    .d2d1_clear  (port_clear[1]),
    .d2d2_valid  (d2d2_valid),
    .d2d2_data   (d2d2_data[191:128]),
    .d2d2_accept (port_accept[2]),
    .d2d2_clear  (port_clear[2]),
    .d2d3_valid  (d2d3_valid),
    .d2d3_data   (d2d3_data[191:128]),
    .d2d3_accept (port_accept[3]),
    .d2d3_clear  (port_clear[3]),
    .pop_valid   (pop_valid),
    .pop_shift   (pop_shift),
    .pop_clear   (pop_clear),
    .sum_data    (sum2_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_OWN_CHAINS + 2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[TOP_OWN_CHAINS + 2 * SLICE_CHAINS +: SLICE_CHAINS])
  );

  are_slice u_slice3 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n_partition),
    .d2d0_clk    (d2d0_clk),
    .d2d1_clk    (d2d1_clk),
    .d2d2_clk    (d2d2_clk),
    .d2d3_clk    (d2d3_clk),
    .d2d0_rst_n  (port_rst_n_partition[0]),
    .d2d1_rst_n  (port_rst_n_partition[1]),
    .d2d2_rst_n  (port_rst_n_partition[2]),
    .d2d3_rst_n  (port_rst_n_partition[3]),
    .d2d0_valid  (d2d0_valid),
    .d2d0_data   (d2d0_data[255:192]),
    .d2d0_accept (port_accept[0]),
    .d2d0_clear  (port_clear[0]),
    .d2d1_valid  (d2d1_valid),
    .d2d1_data   (d2d1_data[255:192]),
    .d2d1_accept (port_accept[1]),
    .d2d1_clear  (port_clear[1]),
    .d2d2_valid  (d2d2_valid),
    .d2d2_data   (d2d2_data[255:192]),
    .d2d2_accept (port_accept[2]),
    .d2d2_clear  (port_clear[2]),
    .d2d3_valid  (d2d3_valid),
    .d2d3_data   (d2d3_data[255:192]),
    .d2d3_accept (port_accept[3]),
    .d2d3_clear  (port_clear[3]),
    .pop_valid   (pop_valid),
    .pop_shift   (pop_shift),
    .pop_clear   (pop_clear),
    .sum_data    (sum3_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_OWN_CHAINS + 3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[TOP_OWN_CHAINS + 3 * SLICE_CHAINS +: SLICE_CHAINS])
  );
  // Requantizer
  are_requant u_requant (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n_partition),
    .sum0_data       (sum0_data),
    .sum1_data       (sum1_data),
    .sum2_data       (sum2_data),
    .sum3_data       (sum3_data),
    .hdr_valid       (hdr_valid),
    .hdr_op          (hdr_op),
    .hdr_tag         (hdr_tag),
    .hdr_smax        (hdr_smax),
    .hdr_len         (hdr_len),
    .hdr_mode        (hdr_mode),
    .hdr_cfg_write   (hdr_cfg_write),
    .hdr_cfg_data    (hdr_cfg_data),
    .hdr_cfg_error   (hdr_cfg_error),
    .egr_valid       (egr_valid),
    .egr_type        (egr_type),
    .egr_tag         (egr_tag),
    .egr_scale       (egr_scale),
    .egr_data        (egr_data),
    .res_in_avail    (res_in_avail),
    .res_out_free    (res_out_free),
    .res_out_taken   (res_out_taken),
    .res_start_valid (res_start_valid),
    .res_start_tag   (res_start_tag),
    .mem_in_valid    (mem_in_valid),
    .mem_in_data     (mem_in_data),
    .mem_in_ready    (mem_in_ready),
    .mem_out_valid   (mem_out_valid),
    .mem_out_data    (mem_out_data),
    .mem_out_ready   (mem_out_ready),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_OWN_CHAINS + PORTS * SLICE_CHAINS +: REQ_CHAINS]),
    .scan_out        (scan_out[TOP_OWN_CHAINS + PORTS * SLICE_CHAINS +: REQ_CHAINS])
  );

  // Egress FIFO toward the ring
  are_egress_fifo u_egress (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n_own),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n_own),
    .egr_valid   (egr_valid),
    .egr_type    (egr_type),
    .egr_tag     (egr_tag),
    .egr_scale   (egr_scale),
    .egr_data    (egr_data),
    .block_taken (res_out_taken),
    .slots_freed (slots_freed),
    .egress_drop (egress_drop),
    .egress_open (egress_open),
    .ring_credit (ring_credit),
    .ring_valid  (ring_valid),
    .ring_type   (ring_type),
    .ring_tag    (ring_tag),
    .ring_scale  (ring_scale),
    .ring_data   (ring_data),
    .scan_en     (scan_en)
  );

  // Tie off the top's own chains until scan is inserted
  assign scan_out[TOP_OWN_CHAINS-1:0] = '0;

endmodule
