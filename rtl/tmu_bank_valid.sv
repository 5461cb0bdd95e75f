// Valid bits of every set and way of a match bank
module tmu_bank_valid
  import tmu_pkg::*;
(
  input  logic clk,
  input  logic scan_mode,
  input  logic clear_all,
  input  logic [SET_BITS-1:0] set,
  output logic [WAYS-1:0] valid,
  input  logic fill,
  input  logic [WAYS-1:0] fill_ways,
  input  logic clear,
  input  logic [SET_BITS-1:0] clear_set,
  input  logic [WAYS-1:0] clear_ways,
  input  logic [SET_BITS-1:0] fatal_set,
  input  logic [WAYS-1:0] fatal_ways
);

  localparam int GROUP_SETS = 8;
  localparam int GROUPS = SETS / GROUP_SETS;
  localparam int GROUP_BITS = SET_BITS - $clog2(GROUP_SETS);

  logic [WAYS-1:0] valid_sets [SETS];

  assign valid = valid_sets[set];

  // Each group of sets has a clock of its own, enabled in the cycles that can
  // change one of its sets. A post enables its set's group whichever way it
  // fills, because the way is known only late in the cycle.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic group_write;
    logic group_clk;
    logic [WAYS-1:0] valid_q [GROUP_SETS];

    assign group_write = clear_all
                         || (fill && set[SET_BITS-1 -: GROUP_BITS] == GROUP_BITS'(g))
                         || (clear && clear_set[SET_BITS-1 -: GROUP_BITS] == GROUP_BITS'(g))
                         || (|fatal_ways && fatal_set[SET_BITS-1 -: GROUP_BITS] == GROUP_BITS'(g));

    tmu_clock_gate u_gate (
      .clk(clk),
      .enable(group_write),
      .scan_mode(scan_mode),
      .gated_clk(group_clk)
    );

    // A way that is filled and cleared at the same edge ends up valid, because
    // the post that fills it has already seen the clear forwarded.
    always_ff @(posedge group_clk) begin
      for (int k = 0; k < GROUP_SETS; k++) begin
        if (clear_all) begin
          valid_q[k] <= '0;
        end else begin
          valid_q[k] <= (valid_q[k] & ~(clear && clear_set == SET_BITS'(g * GROUP_SETS + k) ? clear_ways : '0)
                                    & ~(fatal_set == SET_BITS'(g * GROUP_SETS + k) ? fatal_ways : '0))
                        | (set == SET_BITS'(g * GROUP_SETS + k) ? fill_ways : '0);
        end
      end
    end

    for (genvar k = 0; k < GROUP_SETS; k++) begin : gen_set
      assign valid_sets[g * GROUP_SETS + k] = valid_q[k];
    end
  end

endmodule
