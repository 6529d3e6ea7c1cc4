// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain table, port ties and the level itself, written from the netlist
  `include "scan_shift_dut.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam int MARGIN = 16;

  int longest;
  int segment;
  int cycles;
  int mismatches [CHAINS];
  int checked [CHAINS];
  bit history [CHAINS][$];

  always #(SHIFT_PERIOD / 2.0) shift_clk = ~shift_clk;

  // Find the longest chain and size the four segments from it
  initial begin
    longest = 0;
    foreach (LENGTH[chain]) if (LENGTH[chain] > longest) longest = LENGTH[chain];
    segment = longest + MARGIN;
    cycles = 4 * segment + longest;
  end

  // Pick the bit that enters a chain in a cycle: a flush of zeros, an
  // alternating run, a single one, then a pseudo-random run
  function automatic bit pattern(input int chain, input int cycle);
    int step;
    int state;
    step = cycle % segment;
    case (cycle / segment)
      0: return 1'b0;
      1: return step[0] ^ chain[0];
      2: return step == chain % MARGIN;
      3: begin
        state = (step + 1) * 1103515245 + (chain + 1) * 12345;
        return state[16] ^ state[23];
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic string segment_name(input int index);
    case (index)
      0: return "zeros";
      1: return "alternating";
      2: return "single one";
      3: return "random";
      default: return "tail";
    endcase
  endfunction

  initial begin
    $display("scan_shift %s: %0d chains, longest %0d flops, %0d shift cycles at %0.1f ns",
             LEVEL, CHAINS, longest, cycles, SHIFT_PERIOD);
    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
      checked[chain] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Drive the next bit of every chain between edges
      @(negedge shift_clk);
      if (cycle > 0) begin
        // Compare what left each chain with what entered it LENGTH cycles ago
        for (int chain = 0; chain < CHAINS; chain++) begin
          int entered;
          logic expected;
          entered = cycle - LENGTH[chain];
          if (entered < 0) continue;
          expected = history[chain][entered] ^ INVERTS[chain];
          checked[chain]++;
          if (scan_out_bits[OUT_BIT[chain]] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("scan_shift %s: chain %0d cycle %0d (%s) gave %b, expected %b",
                       LEVEL, IN_BIT[chain], cycle, segment_name(entered / segment),
                       scan_out_bits[OUT_BIT[chain]], expected);
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain].push_back(pattern(chain, cycle));
        scan_in_bits[IN_BIT[chain]] = history[chain][cycle];
      end
      if (cycle % segment == 0 && cycle / segment < 4)
        $display("scan_shift %s: cycle %0d, shifting in %s", LEVEL, cycle, segment_name(cycle / segment));
    end

    // Sum up per chain
    begin
      int failed;
      failed = 0;
      foreach (mismatches[chain]) begin
        if (mismatches[chain] > 0 || checked[chain] != cycles - LENGTH[chain]) begin
          failed++;
          $display("scan_shift %s: chain %0d, %0d flops, %0d of %0d bits wrong", LEVEL, IN_BIT[chain],
                   LENGTH[chain], mismatches[chain], checked[chain]);
        end
      end
      if (failed == 0) begin
        $display("PASS scan_shift %s: %0d chains shifted intact", LEVEL, CHAINS);
      end else begin
        $display("FAIL scan_shift %s: %0d of %0d chains corrupt", LEVEL, failed, CHAINS);
        $error("scan shift failed");
      end
    end
    $finish;
  end

endmodule
