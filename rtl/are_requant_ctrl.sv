// Requantizer operation pipeline

module are_requant_ctrl
  import are_pkg::*;
#(
  parameter int COPIES = 4,
  parameter int ANSWER_COPIES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     hdr_valid,
  input  logic [1:0]               hdr_op,
  input  logic [15:0]              hdr_tag,
  input  logic [7:0]               hdr_smax,
  input  logic [15:0]              hdr_len,
  input  logic                     hdr_mode,
  input  logic                     hdr_cfg_write,
  input  logic [31:0]              hdr_cfg_data,
  input  logic                     hdr_cfg_error,
  input  logic [7:0]               frame,
  input  logic [7:0]               scale,
  input  logic                     residual_nonzero,
  output logic                     read_enable,
  output logic [7:0]               scale_max,
  output logic                     frame_pass,
  output logic [7:0]               block_frame,
  output logic                     align_enable,
  output logic [COPIES-1:0]        align_pass,
  output logic                     normalize_enable,
  output logic [COPIES-1:0]        lead_pass,
  output logic [COPIES-1:0]        normalize_pass,
  output logic                     round_enable,
  output logic [ANSWER_COPIES-1:0] round_answer,
  output logic [31:0]              round_answer_data,
  output logic [COPIES-1:0]        round_nan_block,
  output logic [COPIES-1:0]        round_pass,
  output logic [COPIES-1:0][1:0]   scale_gain,
  output logic [COPIES-1:0]        residual_pass,
  output logic                     write_enable,
  output logic                     write_pass,
  output logic                     write_close,
  output logic [7:0]               write_scale,
  output logic                     write_group_end,
  output logic                     egr_valid,
  output logic [1:0]               egr_type,
  output logic [15:0]              egr_tag,
  output logic [7:0]               egr_scale
);

  // Stages are numbered by the core clock edge that loads them. The header enters at 3,
  // the frame is ready at 4, the new scale at 8, the egress register is loaded at 10 and
  // the residual reaches the outbound window at 12.
  localparam int FIRST = 3;
  localparam int EGRESS = 10;
  localparam int LAST = 11;
  localparam int GROUP_BLOCKS = 32;

  localparam logic [7:0] REVISION = 8'h0A;
  localparam logic [7:0] SCALE_NAN = 8'hFF;
  localparam logic [7:0] RESIDUAL_OFFSET = 8'd2;

  logic [LAST:FIRST]             valid;
  logic [LAST:FIRST][1:0]        op;
  logic [15:0]                   length;
  logic [LAST:FIRST+1]           group_end;
  logic [EGRESS-1:FIRST][15:0]   tag;
  logic [EGRESS-1:FIRST]         cfg_write;
  logic [EGRESS-1:FIRST]         cfg_error;
  logic [31:0]                   cfg_data;
  logic [EGRESS-1:FIRST+1][31:0] answer;
  logic [7:0]                    smax;
  logic [EGRESS-1:FIRST+1]       nan_block;
  logic [8:5][7:0]               frame_q;
  logic [LAST:9][7:0]            scale_q;
  // verilator lint_off UNUSEDSIGNAL
  logic                          mode;
  // verilator lint_on UNUSEDSIGNAL
  logic [LAST:FIRST]             datapath;
  logic [LAST:FIRST]             pass;
  logic [LAST:FIRST]             access;
  logic [31:0]                   answer_next;
  logic [4:0]                    group_count;
  logic [15:0]                   bucket_count;
  logic                          bucket_end;
  logic                          group_end_next;

  // Register the header pipe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[FIRST] <= 1'b0;
    end else begin
      valid[FIRST] <= hdr_valid;
    end
  end

  // Revision A reads no mode bit. It is registered with the rest of the header so that
  // the stochastic rounding of revision B finds it at the partition input.
  always_ff @(posedge clk) begin
    op[FIRST] <= hdr_op;
    tag[FIRST] <= hdr_tag;
    smax <= hdr_smax;
    length <= hdr_len;
    mode <= hdr_mode;
    cfg_write[FIRST] <= hdr_cfg_write;
    cfg_data <= hdr_cfg_data;
    cfg_error[FIRST] <= hdr_cfg_error;
  end

  // Decode the operation at every stage
  always_comb begin
    for (int n = FIRST; n <= LAST; n++) begin
      datapath[n] = valid[n] && (op[n] == OP_DATA || op[n] == OP_RESID_PASS);
      pass[n] = valid[n] && op[n] == OP_RESID_PASS;
      access[n] = valid[n] && op[n] == OP_CONFIG;
    end
  end

  // Build the register value after the access. The top forwards the write data, or its
  // read data, and revision A keeps bit 16 of BUCKET and the seed at zero.
  always_comb begin
    answer_next = '0;
    if (!cfg_error[FIRST]) begin
      case (tag[FIRST])
        REG_ID: answer_next = {ID_PREFIX, REVISION};
        REG_BUCKET: answer_next = {16'd0, cfg_data[15:0]};
        REG_SEED: answer_next = '0;
        REG_BLOCKS,
        REG_TAG_DROPS,
        REG_TYPE_DROPS,
        REG_EGRESS_DROPS,
        REG_RESID_SKIPS: answer_next = cfg_write[FIRST] ? '0 : cfg_data;
        default: answer_next = '0;
      endcase
    end
  end

  // Step the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[LAST:FIRST+1] <= '0;
    end else begin
      valid[LAST:FIRST+1] <= valid[LAST-1:FIRST];
    end
  end

  always_ff @(posedge clk) begin
    op[LAST:FIRST+1] <= op[LAST-1:FIRST];
    group_end[FIRST+1] <= group_end_next;
    group_end[LAST:FIRST+2] <= group_end[LAST-1:FIRST+1];
    tag[EGRESS-1:FIRST+1] <= tag[EGRESS-2:FIRST];
    cfg_write[EGRESS-1:FIRST+1] <= cfg_write[EGRESS-2:FIRST];
    cfg_error[EGRESS-1:FIRST+1] <= cfg_error[EGRESS-2:FIRST];
    answer[FIRST+1] <= answer_next;
    answer[EGRESS-1:FIRST+2] <= answer[EGRESS-2:FIRST+1];
    nan_block[FIRST+1] <= smax == SCALE_NAN && op[FIRST] == OP_DATA;
    nan_block[EGRESS-1:FIRST+2] <= nan_block[EGRESS-2:FIRST+1];
    frame_q[5] <= frame;
    frame_q[8:6] <= frame_q[7:5];
    scale_q[LAST:10] <= scale_q[LAST-1:9];
  end

  // Carry the scale of the residual on. A residual pass writes its inbound scale, which is
  // its frame, and never reaches the egress register, so it shares the register of the new
  // scale.
  always_ff @(posedge clk) begin
    scale_q[9] <= pass[8] ? frame_q[8] : scale;
  end

  // Count blocks into outbound groups in operation order. A group closes at 32 blocks or
  // on the block that ends a bucket, and blocks of length 0 neither count toward a bucket
  // nor end one. Only the closing flag travels on with the operation. The outbound side
  // also closes a group ahead of a configuration answer, which leaves this count as is.
  assign bucket_end = length != '0 && {1'b0, bucket_count} + 17'd1 >= {1'b0, length};
  assign group_end_next = group_count == 5'(GROUP_BLOCKS - 1) || bucket_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_count <= '0;
      bucket_count <= '0;
    end else if (datapath[FIRST]) begin
      group_count <= group_end_next ? '0 : group_count + 5'd1;
      if (length != '0) begin
        bucket_count <= bucket_end ? '0 : bucket_count + 16'd1;
      end
    end
  end

  // Read the inbound residual at edge 4, in operation order. The frame is taken from the
  // scale that the inbound side fetched ahead.
  assign read_enable = datapath[FIRST];
  assign scale_max = smax;
  assign frame_pass = pass[FIRST];
  assign block_frame = frame_q[7];

  // Open the lane clocks while an operation is in their stages
  assign align_enable = datapath[4] || datapath[5];
  assign normalize_enable = datapath[6] || datapath[7] || datapath[8];
  assign round_enable = datapath[9] || access[9] || datapath[10];

  // Decode the flags that every lane reads a stage early, one copy for each lane group, so
  // that they leave registers near the lanes. Synthesis must keep these equal registers
  // apart.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      if (!rst_n) begin
        align_pass[copy] <= 1'b0;
        lead_pass[copy] <= 1'b0;
        normalize_pass[copy] <= 1'b0;
        round_pass[copy] <= 1'b0;
        round_nan_block[copy] <= 1'b0;
        residual_pass[copy] <= 1'b0;
      end else begin
        align_pass[copy] <= pass[4];
        lead_pass[copy] <= pass[6];
        normalize_pass[copy] <= pass[7];
        round_pass[copy] <= pass[8];
        round_nan_block[copy] <= nan_block[8];
        residual_pass[copy] <= pass[9];
      end
    end
  end

  // Mark a configuration answer. The mark steers every bit of the egress data, so it has
  // one copy for every four lanes.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < ANSWER_COPIES; copy++) begin
      if (!rst_n) begin
        round_answer[copy] <= 1'b0;
      end else begin
        round_answer[copy] <= access[8];
      end
    end
  end

  // Take the gain of the error at the residual scale, 2^(S' - max(S' - 2, 0))
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      scale_gain[copy] <= scale > RESIDUAL_OFFSET ? 2'd2 : scale[1:0];
    end
  end

  assign round_answer_data = answer[9];

  // Set the residual scale. An all-zero residual takes scale 0 so that it never raises
  // the frame of the next step, and a residual pass keeps its inbound scale.
  assign write_enable = datapath[LAST];
  assign write_pass = pass[LAST];
  assign write_close = access[LAST];
  assign write_group_end = group_end[LAST];

  always_comb begin
    if (pass[LAST]) begin
      write_scale = scale_q[LAST];
    end else if (residual_nonzero && scale_q[LAST] > RESIDUAL_OFFSET) begin
      write_scale = scale_q[LAST] - RESIDUAL_OFFSET;
    end else begin
      write_scale = '0;
    end
  end

  // Load the egress register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
    end else begin
      egr_valid <= valid[EGRESS-1] && (op[EGRESS-1] == OP_DATA || op[EGRESS-1] == OP_CONFIG);
    end
  end

  always_ff @(posedge clk) begin
    egr_tag <= tag[EGRESS-1];
    if (access[EGRESS-1]) begin
      egr_type <= cfg_write[EGRESS-1] ? 2'd1 : 2'd2;
      egr_scale <= {7'd0, cfg_error[EGRESS-1]};
    end else begin
      egr_type <= 2'd0;
      egr_scale <= nan_block[EGRESS-1] ? SCALE_NAN : scale_q[EGRESS-1];
    end
  end

endmodule
