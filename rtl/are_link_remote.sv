// Link restart, port or ring side

module are_link_remote #(
  parameter bit DRAIN = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic core_ready,
  input  logic drained,
  output logic up,
  output logic echo,
  output logic run,
  output logic clear
);

  // Six cycles cover the clear register, its copy at the write side and the pointer
  localparam logic [2:0] CLEAR_LAST = 3'd5;

  // Three cycles let the synchronized pointers settle behind the core reset
  localparam logic [2:0] DRAIN_LEAST = 3'd2;

  typedef enum logic [1:0] {
    LINK_HALT  = 2'd0,
    LINK_CLEAR = 2'd1,
    LINK_RUN   = 2'd2,
    LINK_DRAIN = 2'd3
  } link_state_t;

  link_state_t state;
  link_state_t state_next;
  logic        seen_low;
  logic        reset_seen;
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
      LINK_DRAIN: begin
        if (count >= DRAIN_LEAST && drained) begin
          state_next = LINK_HALT;
        end
      end
      default: begin
        if (!core_rst_n) begin
          state_next = DRAIN ? LINK_DRAIN : LINK_HALT;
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
    if (!rst_n || (state != LINK_CLEAR && state != LINK_DRAIN)) begin
      count <= '0;
    end else if (count != 3'd7) begin
      count <= count + 3'd1;
    end
  end

  // Remember a core reset until the link restarts. After a drain the core may already be
  // out of reset, and the echo must still reach the core side.
  always_ff @(posedge clk) begin
    if (!rst_n || state_next == LINK_CLEAR) begin
      reset_seen <= 1'b0;
    end else if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Register the levels that cross
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up <= 1'b0;
      echo <= 1'b0;
    end else begin
      up <= state_next == LINK_RUN;
      if (DRAIN) begin
        echo <= state_next == LINK_HALT && (reset_seen || !core_rst_n);
      end else begin
        echo <= !core_rst_n;
      end
    end
  end

  // A drain still reads the core side's pointers
  assign run = state == LINK_RUN || state == LINK_DRAIN;
  assign clear = state == LINK_CLEAR;

endmodule
