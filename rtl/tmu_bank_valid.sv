// Valid bits of every set and way of a match bank
module tmu_bank_valid
  import tmu_pkg::*;
(
  input  logic clk,
  input  logic clear_all,
  input  logic [SET_BITS-1:0] set,
  output logic [WAYS-1:0] valid,
  input  logic [WAYS-1:0] fill_ways,
  input  logic clear,
  input  logic [SET_BITS-1:0] clear_set,
  input  logic [WAYS-1:0] clear_ways,
  input  logic [SET_BITS-1:0] fatal_set,
  input  logic [WAYS-1:0] fatal_ways
);

  logic [WAYS-1:0] valid_q [SETS];

  assign valid = valid_q[set];

  // A way that is filled and cleared at the same edge ends up valid, because
  // the post that fills it has already seen the clear forwarded.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (clear_all) begin
        valid_q[s] <= '0;
      end else begin
        valid_q[s] <= (valid_q[s] & ~(clear && clear_set == SET_BITS'(s) ? clear_ways : '0)
                                   & ~(fatal_set == SET_BITS'(s) ? fatal_ways : '0))
                      | (set == SET_BITS'(s) ? fill_ways : '0);
      end
    end
  end

endmodule
