// Shifts a random pattern through every scan chain and expects it at the
// chain's output after as many shifts as the chain has flops. ASAP7's scan
// flop has only QN, so a chain of odd length returns the pattern inverted.
`timescale 1ps/1ps

module scan_shift_tb;

  localparam int PERIOD = 10000;
  localparam int COMPARED = 256;
  parameter int SEED = 1;

  logic shift_clock = 1'b0;
  always #(PERIOD / 2) shift_clock = ~shift_clock;

  `include "scan_dut.svh"

  localparam int CYCLES = LONGEST + COMPARED + 1;

  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int failures;
  int flops;

  // shifts after which the chain's output follows its input, or -1
  function automatic int delay_of(int chain, bit inverts);
    for (int shifts = 1; shifts < CYCLES - COMPARED; shifts++) begin
      bit follows = 1'b1;
      for (int cycle = CYCLES - COMPARED; cycle < CYCLES && follows; cycle++) begin
        if (seen[cycle][chain] !== (pattern[cycle - shifts][chain] ^ inverts)) begin
          follows = 1'b0;
        end
      end
      if (follows) begin
        return shifts;
      end
    end
    return -1;
  endfunction

  initial begin
    void'($urandom(SEED));
    foreach (pattern[cycle]) begin
      pattern[cycle] = CHAINS'($urandom);
    end

    // scan_in changes on the falling edge and scan_out is read just before it
    scan_in_bits = pattern[0];
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      seen[cycle] = scan_out_bits;
      scan_in_bits = pattern[cycle];
    end

    failures = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = chain_length[chain];
      automatic int wrong = 0;
      automatic string polarity = chain_inverts[chain] ? "inverted" : "as shifted in";
      flops += length;
      if (length > 0) begin
        for (int cycle = length; cycle < CYCLES; cycle++) begin
          if (seen[cycle][chain] !== (pattern[cycle - length][chain] ^ chain_inverts[chain])) begin
            wrong++;
          end
        end
      end
      if (length > 0 && wrong == 0) begin
        $display("PASS scan %s %s: %0d flops, the pattern came out %s after %0d shifts, %0d bits compared",
                 DESIGN, chain_name[chain], length, polarity, length, CYCLES - length);
      end else begin
        automatic int found = delay_of(chain, chain_inverts[chain]);
        automatic int found_inverted = delay_of(chain, !chain_inverts[chain]);
        $display("FAIL scan %s %s: %0d flops traced, %0d of %0d bits wrong; the output follows the input after %0d shifts, or %0d with the other polarity (-1: never)",
                 DESIGN, chain_name[chain], length, wrong, CYCLES - length, found, found_inverted);
        failures++;
      end
    end

    if (flops == SCAN_FLOPS) begin
      $display("PASS scan %s cover: %0d of %0d scan flops on the chains", DESIGN, flops, SCAN_FLOPS);
    end else begin
      $display("FAIL scan %s cover: %0d of %0d scan flops on the chains", DESIGN, flops, SCAN_FLOPS);
      failures++;
    end

    if (failures > 0) begin
      $error("scan %s: %0d failures", DESIGN, failures);
    end else begin
      $display("scan %s: all %0d chains shift", DESIGN, CHAINS);
    end
    $finish;
  end

endmodule
