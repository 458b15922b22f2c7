// Scan shift flush of every chain of one level's netlist
module scan_tb;

  `include "chains.svh"

  localparam int REPORTED_ERRORS = 8;

  int longest;
  int flush_cycles;
  int marker_start;
  int cycles;

  // 0011 repeated, a different phase on each chain, then zeros with one
  // walking 1 that enters each chain two cycles after the previous one
  function automatic logic stimulus(int chain, int cycle);
    if (cycle < flush_cycles) begin
      return 1'((cycle + chain) >> 1);
    end
    return cycle == marker_cycle(chain);
  endfunction

  function automatic int marker_cycle(int chain);
    return marker_start + 2 * chain;
  endfunction

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift period 10 ns on both clocks
  always #5 clk = ~clk;

  `SCAN_TOP dut (
    .clk(clk),
    .rst_n(reset_n),
`ifdef SCAN_RING_CLOCK
    .ring_clk(clk),
    .ring_rst_n(reset_n),
`endif
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors [CHAINS];
  int arrival [CHAINS];
  logic arrival_value [CHAINS];
  logic background [CHAINS];
  int failed_chains;
  int length;
  logic observed;
  logic expected;
  logic inverts;
  logic found_inverts;

  // Inputs change and outputs are read at the falling edge, so a bit
  // driven before rising edge t shows at scan_out after rising edge
  // t + length - 1 and is read at the cycle index t + length.
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = chain_length(chain) > longest ? chain_length(chain) : longest;
      errors[chain] = 0;
      arrival[chain] = -1;
    end
    flush_cycles = 4 * ((longest + 67) / 4);
    marker_start = flush_cycles + longest + 16;
    cycles = marker_start + 2 * CHAINS + longest + 64;
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles at 10 ns", CHAINS, longest, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Both resets are synchronous and the scan input bypasses them, so
      // they are held asserted through the flush and released after it.
      reset_n = cycle >= flush_cycles;

      for (int chain = 0; chain < CHAINS; chain++) begin
        length = chain_length(chain);
        observed = scan_out[chain];
        expected = stimulus(chain, cycle - length) ^ 1'(length);

        if (cycle >= length && observed !== expected) begin
          if (errors[chain] < REPORTED_ERRORS) begin
            $display("error: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, observed, expected);
          end
          errors[chain]++;
        end

        if (cycle == marker_cycle(chain)) begin
          background[chain] = observed;
        end
        if (cycle > marker_cycle(chain) && arrival[chain] < 0 && observed !== background[chain]) begin
          arrival[chain] = cycle - marker_cycle(chain);
          arrival_value[chain] = observed;
        end

        scan_in[chain] = stimulus(chain, cycle);
      end
    end

    $display("chain  file length  found length  inverts (file)  inverts (found)  mismatched cycles");
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      inverts = 1'(chain_length(chain));
      found_inverts = !arrival_value[chain];
      if (arrival[chain] < 0) begin
        $display("%5d  %11d  %12s  %14s  %15s  %17d", chain, chain_length(chain), "none", inverts ? "yes" : "no",
                 "-", errors[chain]);
      end else begin
        $display("%5d  %11d  %12d  %14s  %15s  %17d", chain, chain_length(chain), arrival[chain],
                 inverts ? "yes" : "no", found_inverts ? "yes" : "no", errors[chain]);
      end
      if (errors[chain] > 0 || arrival[chain] != chain_length(chain) || found_inverts !== inverts
          || $isunknown(background[chain])) begin
        failed_chains++;
      end
    end

    if (failed_chains > 0) begin
      $display("SCAN-SIM FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN-SIM PASS: %0d chains flushed", CHAINS);
    $finish;
  end

endmodule
