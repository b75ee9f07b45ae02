// Scan shift testbench

module are_scan_tb;

  timeunit 1ns;
  timeprecision 10ps;

  import are_scan_level_pkg::*;

  localparam real HALF_PERIOD_NS = 5.0;
  localparam int EXTRA_CYCLES = 48;

  logic [CLOCKS-1:0] clock = '0;
  logic [CHAINS-1:0] chain_in = '0;
  wire [CHAINS-1:0] chain_out;

  // Placed netlist of the level, its clocks and chains
  are_scan_level u_level (
    .clock     (clock),
    .chain_in  (chain_in),
    .chain_out (chain_out)
  );

  logic sent [CHAINS][$];
  logic seen [CHAINS][$];
  int unsigned pattern_state [CHAINS];
  int failed_chains = 0;

  // Draw the next pattern bit of a chain
  function automatic logic next_bit(int chain);
    int unsigned state;
    state = pattern_state[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    pattern_state[chain] = state;
    return state[31];
  endfunction

  // Shift every chain of one clock, the other clocks held low
  task automatic shift_on(int index);
    int cycles;
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (CHAIN_CLOCK[c] == index && CHAIN_LENGTH[c] + EXTRA_CYCLES > cycles) begin
        cycles = CHAIN_LENGTH[c] + EXTRA_CYCLES;
      end
    end
    $display("scan: shifting %0d cycles on %s", cycles, CLOCK_NAME[index]);

    repeat (cycles) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (CHAIN_CLOCK[c] == index) begin
          chain_in[c] = next_bit(c);
          sent[c].push_back(chain_in[c]);
        end
      end
      #(HALF_PERIOD_NS);
      clock[index] = 1'b1;
      #(HALF_PERIOD_NS);
      clock[index] = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (CHAIN_CLOCK[c] == index) begin
          seen[c].push_back(chain_out[c]);
        end
      end
    end
  endtask

  // Compare one chain's output with its input, delayed by its length
  task automatic check_chain(int chain);
    int length;
    int arrival;
    int checked;
    int wrong;
    logic invert;
    logic expected;
    string polarity;
    string verdict;

    length = CHAIN_LENGTH[chain];
    invert = length % 2 == 1;
    polarity = invert ? "inverted" : "true";

    // Find the first cycle with a known output. The flops start unknown, so a chain
    // of the right length shows X for exactly its length.
    arrival = -1;
    for (int t = 0; t < seen[chain].size() && arrival < 0; t++) begin
      if (!$isunknown(seen[chain][t])) begin
        arrival = t + 1;
      end
    end

    checked = 0;
    wrong = 0;
    for (int t = length - 1; t < seen[chain].size(); t++) begin
      expected = sent[chain][t + 1 - length] ^ invert;
      checked++;
      if (seen[chain][t] !== expected) begin
        wrong++;
      end
    end

    if (arrival == length && wrong == 0 && checked >= EXTRA_CYCLES) begin
      verdict = "ok";
    end else begin
      verdict = "FAILED";
      failed_chains++;
    end

    if (arrival < 0) begin
      $display("chain %0d %s: %0d flops, nothing arrived in %0d cycles, %0d of %0d bits wrong, %s", chain,
               CLOCK_NAME[CHAIN_CLOCK[chain]], length, seen[chain].size(), wrong, checked, verdict);
    end else begin
      $display("chain %0d %s: %0d flops, arrived after %0d cycles, %s, %0d of %0d bits wrong, %s", chain,
               CLOCK_NAME[CHAIN_CLOCK[chain]], length, arrival, polarity, wrong, checked, verdict);
    end
  endtask

  initial begin
    // Seed each chain's pattern differently
    for (int c = 0; c < CHAINS; c++) begin
      pattern_state[c] = 32'h2545_F491 ^ (32'(c + 1) * 32'h9E37_79B9);
    end

    // Shift one clock domain at a time, so a chain that strays into another domain stalls
    for (int k = 0; k < CLOCKS; k++) begin
      shift_on(k);
    end

    for (int c = 0; c < CHAINS; c++) begin
      check_chain(c);
    end

    if (failed_chains == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
