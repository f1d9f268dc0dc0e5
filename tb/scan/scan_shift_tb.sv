// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 10.0;
  localparam int SEGMENT = LONGEST + 64;
  localparam int CYCLES = 3 * SEGMENT + LONGEST + 1;
  localparam int REPORTED = 5;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  bit stream [CHAINS][CYCLES];
  int errors [CHAINS][3];
  int unknown [CHAINS];
  int unloaded [CHAINS];
  int compared [CHAINS];
  int total;

  always #(PERIOD / 2) clock = ~clock;

  `include "scan_dut.svh"

  function automatic string segment_name(int segment);
    return segment == 0 ? "random" : segment == 1 ? "zeros" : segment == 2 ? "ones" : "flush";
  endfunction

  initial begin
    int seed;
    int segment;
    logic expected;

    // Build each chain's stream: random, all zeros, all ones, random flush
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    process::self().srandom(seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        segment = cycle / SEGMENT;
        stream[chain][cycle] = segment == 1 ? 1'b0 : segment == 2 ? 1'b1 : 1'($urandom);
      end
    end
    $display("scan: %0d chains, longest %0d flops, %0d shift clocks at %0.1f ns", CHAINS, LONGEST, CYCLES, PERIOD);

    // Sample and drive in the low phase, a quarter period before the rising edge
    #(PERIOD / 4);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < LATENCY[chain] && $isunknown(scan_out[chain])) begin
          unloaded[chain]++;
        end
        if (cycle >= LATENCY[chain]) begin
          segment = (cycle - LATENCY[chain]) / SEGMENT;
          expected = stream[chain][cycle - LATENCY[chain]] ^ INVERTING[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== expected) begin
            errors[chain][segment > 2 ? 0 : segment]++;
            total++;
            if (total <= REPORTED) begin
              $display("scan: chain %0d clock %0d (%s bit %0d): scan_out is %b, expected %b", chain, cycle,
                       segment_name(segment), cycle - LATENCY[chain], scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = stream[chain][cycle];
      end
      if (cycle % 2000 == 0 && cycle > 0) begin
        $display("scan: %0d of %0d clocks, %0d mismatches", cycle, CYCLES, total);
      end
      #(PERIOD);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d  %5d clocks  %s  unknown before the flush %5d  compared %5d  mismatches random %0d zeros %0d ones %0d  unknown %0d",
               chain, LATENCY[chain], INVERTING[chain] ? "inverted" : "true    ", unloaded[chain], compared[chain],
               errors[chain][0], errors[chain][1], errors[chain][2], unknown[chain]);
    end
    if (total == 0) begin
      $display("SCAN PASS");
    end
    else begin
      $error("SCAN FAIL: %0d mismatches", total);
    end
    $finish;
  end

endmodule
