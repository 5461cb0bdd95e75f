// No control output may be unknown once the resets are released, whatever
// known values the inputs then take.
`timescale 1ps/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 200;
  parameter int SEED = 1;

  `include "reset_x_dut.svh"

  int first_unknown [CONTROLS];
  int failures;

  initial begin
    void'($urandom(SEED));
    foreach (first_unknown[i]) begin
      first_unknown[i] = -1;
    end

    // clocks run with every reset held
    repeat (RESET_CYCLES) @(negedge main_clock);
    release_resets();

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge main_clock);
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i]) && first_unknown[i] < 0) begin
          first_unknown[i] = cycle;
          $display("%s is unknown %0d cycles after the resets were released", control_name[i], cycle + 1);
          explain(i);
        end
      end
      draw_inputs();
    end

    failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (first_unknown[i] < 0) begin
        $display("PASS reset-x %s %s: known through %0d cycles after reset", DESIGN, control_name[i], CHECK_CYCLES);
      end else begin
        $display("FAIL reset-x %s %s: unknown from cycle %0d after reset", DESIGN, control_name[i], first_unknown[i] + 1);
        failures++;
      end
    end
    if (failures > 0) begin
      $error("reset-x %s: %0d of %0d control outputs unknown after reset", DESIGN, failures, CONTROLS);
    end else begin
      $display("reset-x %s: all %0d control outputs known after reset", DESIGN, CONTROLS);
    end
    $finish;
  end

endmodule
