// Removal table: bank entries consumed or rejected, held until their clears land
// Each cycle the merge may consume one bank entry for the lookup and clear one
// rejected post, so the table is a shift register of two entries a stage, and an
// entry leaves after HOLD cycles. Bank candidates whose sequence is listed are
// dropped. A second record, by bank and set, holds the ways just cleared for an
// uncorrectable word, so that a lookup that read them before the clear landed does
// not clear them again after a new post has taken the way.
module tmu_wild_removal
  import tmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,

  // entries cleared this cycle
  input  logic lookup_push,
  input  logic [SEQ_BITS-1:0] lookup_seq,
  input  logic post_push,
  input  logic [SEQ_BITS-1:0] post_seq,
  input  logic [WAYS-1:0] fatal_push,

  // lookup in E6
  input  logic [BANK_BITS-1:0] lookup_bank,
  input  logic [SET_BITS-1:0] lookup_set,
  input  logic [WAYS*SEQ_BITS-1:0] candidate_seq,
  output logic [WAYS-1:0] removed,
  output logic [WAYS-1:0] fatal_cleared
);

  localparam int HOLD = REMOVAL_ENTRIES / 2;

  logic [HOLD-1:0] lookup_valid_q;
  logic [HOLD-1:0] post_valid_q;
  logic [SEQ_BITS-1:0] lookup_seq_q [HOLD];
  logic [SEQ_BITS-1:0] post_seq_q [HOLD];
  logic [HOLD-1:0] fatal_valid_q;
  logic [BANK_BITS+SET_BITS-1:0] fatal_place_q [HOLD];
  logic [WAYS-1:0] fatal_ways_q [HOLD];

  // shift
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      lookup_valid_q <= '0;
      post_valid_q <= '0;
      fatal_valid_q <= '0;
    end else begin
      lookup_valid_q <= {lookup_valid_q[HOLD-2:0], lookup_push};
      post_valid_q <= {post_valid_q[HOLD-2:0], post_push};
      fatal_valid_q <= {fatal_valid_q[HOLD-2:0], |fatal_push};
    end
  end

  always_ff @(posedge clk) begin
    lookup_seq_q[0] <= lookup_seq;
    post_seq_q[0] <= post_seq;
    fatal_place_q[0] <= {lookup_bank, lookup_set};
    fatal_ways_q[0] <= fatal_push;
    for (int k = 1; k < HOLD; k++) begin
      lookup_seq_q[k] <= lookup_seq_q[k-1];
      post_seq_q[k] <= post_seq_q[k-1];
      fatal_place_q[k] <= fatal_place_q[k-1];
      fatal_ways_q[k] <= fatal_ways_q[k-1];
    end
  end

  // candidate compare
  always_comb begin
    for (int j = 0; j < WAYS; j++) begin
      removed[j] = 1'b0;
      for (int k = 0; k < HOLD; k++) begin
        if (lookup_valid_q[k] && lookup_seq_q[k] == candidate_seq[j*SEQ_BITS +: SEQ_BITS]) begin
          removed[j] = 1'b1;
        end
        if (post_valid_q[k] && post_seq_q[k] == candidate_seq[j*SEQ_BITS +: SEQ_BITS]) begin
          removed[j] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    fatal_cleared = '0;
    for (int k = 0; k < HOLD; k++) begin
      if (fatal_valid_q[k] && fatal_place_q[k] == {lookup_bank, lookup_set}) begin
        fatal_cleared = fatal_cleared | fatal_ways_q[k];
      end
    end
  end

endmodule
