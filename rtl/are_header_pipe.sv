// Header pipe

module are_header_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        op_valid,
  input  logic [1:0]  op_code,
  input  logic [15:0] op_tag,
  input  logic [7:0]  op_smax,
  input  logic        op_write,
  input  logic [31:0] answer_data,
  input  logic        answer_error,
  input  logic [16:0] bucket,
  output logic        hdr_valid,
  output logic [1:0]  hdr_op,
  output logic [15:0] hdr_tag,
  output logic [7:0]  hdr_smax,
  output logic [15:0] hdr_len,
  output logic        hdr_mode,
  output logic        hdr_cfg_write,
  output logic [31:0] hdr_cfg_data,
  output logic        hdr_cfg_error
);

  logic        valid_q;
  logic [1:0]  op_q;
  logic [15:0] tag_q;
  logic [7:0]  smax_q;
  logic [15:0] len_q;
  logic        mode_q;
  logic        write_q;
  logic [31:0] data_q;
  logic        error_q;

  // Edge 1: take the answer and the bucket setting. A block popped right after a bucket write
  // reaches this stage one cycle after the write, so it carries the new setting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_q <= op_code;
    tag_q <= op_tag;
    smax_q <= op_smax;
    len_q <= bucket[15:0];
    mode_q <= bucket[16];
    write_q <= op_write;
    data_q <= answer_data;
    error_q <= answer_error;
  end

  // Edge 2: drive the requantizer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
    end else begin
      hdr_valid <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    hdr_op <= op_q;
    hdr_tag <= tag_q;
    hdr_smax <= smax_q;
    hdr_len <= len_q;
    hdr_mode <= mode_q;
    hdr_cfg_write <= write_q;
    hdr_cfg_data <= data_q;
    hdr_cfg_error <= error_q;
  end

endmodule
