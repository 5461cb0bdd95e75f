// Removal table: bank entries consumed or rejected, held until their clears land
// Each cycle the merge may consume one bank entry for the lookup and clear one
// rejected post, so the table is a shift register of two entries a stage, and an
// entry leaves after HOLD cycles. Bank candidates whose sequence is listed are
// dropped.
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

  // lookup in E6
  input  logic [WAYS*SEQ_BITS-1:0] candidate_seq,
  output logic [WAYS-1:0] removed
);

  localparam int HOLD = REMOVAL_ENTRIES / 2;

  logic [HOLD-1:0] lookup_valid_q;
  logic [HOLD-1:0] post_valid_q;
  logic [SEQ_BITS-1:0] lookup_seq_q [HOLD];
  logic [SEQ_BITS-1:0] post_seq_q [HOLD];

  // shift
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      lookup_valid_q <= '0;
      post_valid_q <= '0;
    end else begin
      lookup_valid_q <= {lookup_valid_q[HOLD-2:0], lookup_push};
      post_valid_q <= {post_valid_q[HOLD-2:0], post_push};
    end
  end

  always_ff @(posedge clk) begin
    lookup_seq_q[0] <= lookup_seq;
    post_seq_q[0] <= post_seq;
    for (int k = 1; k < HOLD; k++) begin
      lookup_seq_q[k] <= lookup_seq_q[k-1];
      post_seq_q[k] <= post_seq_q[k-1];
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

endmodule
