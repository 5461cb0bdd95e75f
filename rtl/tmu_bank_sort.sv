// Order the hit ways of a set by posting age, oldest in slot 0
module tmu_bank_sort
  import tmu_pkg::*;
(
  input  logic [WAYS-1:0] hit,
  input  logic [WAYS-1:0][SEQ_BITS-1:0] seq,
  input  logic [WAYS-1:0][HANDLE_BITS-1:0] handle,
  input  logic [WAYS-1:0] corrected,
  output logic [WAYS-1:0] slot_hit,
  output logic [WAYS-1:0][WAY_BITS-1:0] slot_way,
  output logic [WAYS-1:0][SEQ_BITS-1:0] slot_seq,
  output logic [WAYS-1:0][HANDLE_BITS-1:0] slot_handle,
  output logic [WAYS-1:0] slot_corrected
);

  logic [WAYS-1:0][WAYS-1:0] ahead;
  logic [WAYS-1:0][WAY_BITS-1:0] rank;

  // Way i goes ahead of way j when (seq[j] - seq[i]) mod 2**24 is below 2**23,
  // and equal sequences go to the lower way.
  always_comb begin
    ahead = '0;
    for (int i = 0; i < WAYS; i++) begin
      for (int j = i + 1; j < WAYS; j++) begin
        logic [SEQ_BITS-1:0] distance;
        distance = seq[j] - seq[i];
        ahead[i][j] = !distance[SEQ_BITS-1];
        ahead[j][i] = distance[SEQ_BITS-1];
      end
    end
  end

  // rank among the hits
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      rank[i] = '0;
      for (int j = 0; j < WAYS; j++) begin
        if (hit[j] && ahead[j][i]) begin
          rank[i] = rank[i] + 1'b1;
        end
      end
    end
  end

  // The live entries of a set span less than 2**23 posts, so the ranks of the
  // hits are distinct and each slot takes at most one way.
  always_comb begin
    slot_hit = '0;
    slot_way = '0;
    slot_seq = '0;
    slot_handle = '0;
    slot_corrected = '0;
    for (int s = 0; s < WAYS; s++) begin
      for (int i = 0; i < WAYS; i++) begin
        if (hit[i] && rank[i] == WAY_BITS'(s)) begin
          slot_hit[s] = 1'b1;
          slot_way[s] = slot_way[s] | WAY_BITS'(i);
          slot_seq[s] = slot_seq[s] | seq[i];
          slot_handle[s] = slot_handle[s] | handle[i];
          slot_corrected[s] = slot_corrected[s] | corrected[i];
        end
      end
    end
  end

endmodule
