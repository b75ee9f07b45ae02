// Link restart, core side

module are_link_core (
  input  logic clk,
  input  logic rst_n,
  input  logic remote_rst_n,
  input  logic remote_up,
  input  logic remote_echo,
  output logic ready,
  output logic run,
  output logic clear
);

  // Four cycles cover the pop bundle's two registers and the Gray pointer register
  localparam logic [2:0] CLEAR_LAST = 3'd3;

  typedef enum logic [1:0] {
    LINK_HALT  = 2'd0,
    LINK_CLEAR = 2'd1,
    LINK_DONE  = 2'd2,
    LINK_RUN   = 2'd3
  } link_state_t;

  link_state_t state;
  link_state_t state_next;
  logic [2:0]  count;

  // Choose the next state
  always_comb begin
    state_next = state;
    case (state)
      LINK_HALT: begin
        if (!remote_rst_n || remote_echo) begin
          state_next = LINK_CLEAR;
        end
      end
      LINK_CLEAR: begin
        if (remote_rst_n && count == CLEAR_LAST) begin
          state_next = LINK_DONE;
        end
      end
      LINK_DONE: begin
        if (!remote_rst_n) begin
          state_next = LINK_CLEAR;
        end else if (remote_up) begin
          state_next = LINK_RUN;
        end
      end
      default: begin
        if (!remote_rst_n) begin
          state_next = LINK_CLEAR;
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

  // Count the clear only once the remote side is out of reset, so that the remote side
  // sees ready low before it rises again
  always_ff @(posedge clk) begin
    if (!rst_n || state != LINK_CLEAR || !remote_rst_n) begin
      count <= '0;
    end else begin
      count <= count + 3'd1;
    end
  end

  // Register the level that crosses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= state_next == LINK_DONE;
    end
  end

  assign run = state == LINK_RUN;
  assign clear = state == LINK_CLEAR;

endmodule
