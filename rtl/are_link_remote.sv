// Link restart, port or ring side

module are_link_remote (
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic core_ready,
  output logic up,
  output logic echo,
  output logic run,
  output logic clear
);

  // Six cycles cover the clear register, its copy at the write side and the pointer
  localparam logic [2:0] CLEAR_LAST = 3'd5;

  typedef enum logic [1:0] {
    LINK_HALT  = 2'd0,
    LINK_CLEAR = 2'd1,
    LINK_RUN   = 2'd2
  } link_state_t;

  link_state_t state;
  link_state_t state_next;
  logic        seen_low;
  logic [2:0]  count;

  // Choose the next state
  always_comb begin
    state_next = state;
    case (state)
      LINK_HALT: begin
        if (core_rst_n && seen_low && core_ready) begin
          state_next = LINK_CLEAR;
        end
      end
      LINK_CLEAR: begin
        if (!core_rst_n) begin
          state_next = LINK_HALT;
        end else if (count == CLEAR_LAST) begin
          state_next = LINK_RUN;
        end
      end
      default: begin
        if (!core_rst_n) begin
          state_next = LINK_HALT;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LINK_HALT;
    end else begin
      state <= state_next;
    end
  end

  // Wait for ready to fall before taking it. A high level may be left over from before this
  // side halted, while the core side has gone on to run.
  always_ff @(posedge clk) begin
    if (!rst_n || state != LINK_HALT || !core_rst_n) begin
      seen_low <= 1'b0;
    end else if (!core_ready) begin
      seen_low <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state != LINK_CLEAR) begin
      count <= '0;
    end else begin
      count <= count + 3'd1;
    end
  end

  // Register the levels that cross
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up <= 1'b0;
      echo <= 1'b0;
    end else begin
      up <= state_next == LINK_RUN;
      echo <= !core_rst_n;
    end
  end

  assign run = state == LINK_RUN;
  assign clear = state == LINK_CLEAR;

endmodule
