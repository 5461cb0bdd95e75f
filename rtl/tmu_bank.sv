// Sokoto-TMU match bank
// The bank holds WAYS ways of 256 sets, one SRAM a way, with the valid bits in
// flops. In its first stage an operation reads the set's valid bits, and a post
// writes the lowest free way while a lookup reads every way, so every operation
// meets the SRAMs in order and needs no data forwarding. The next stage corrects
// and compares each way, and the last sorts the hits by age into candidates for
// the merge. Clears from the merge, and the bank's own clears of uncorrectable
// ways, are forwarded into operations still in flight.
module tmu_bank
  import tmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic scan_en,
  input  logic scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic scan_mode,
  output logic scan_out,
  input  logic op_valid,
  input  logic [1:0] op_kind,
  input  logic [SET_BITS-1:0] op_set,
  input  logic [KEY_BITS-1:0] op_key,
  input  logic [SEQ_BITS-1:0] op_seq,
  input  logic [HANDLE_BITS-1:0] op_handle,
  input  logic op_flush,
  input  logic op_inject,
  input  logic op_inject_en0,
  input  logic [6:0] op_inject_bit0,
  input  logic op_inject_en1,
  input  logic [6:0] op_inject_bit1,
  input  logic clr_valid,
  input  logic [SET_BITS-1:0] clr_set,
  input  logic [WAYS-1:0] clr_ways,
  output logic cand_valid,
  output logic [WAYS-1:0] cand_hit,
  output logic [WAYS*WAY_BITS-1:0] cand_way,
  output logic [WAYS*SEQ_BITS-1:0] cand_seq,
  output logic [WAYS*HANDLE_BITS-1:0] cand_handle,
  output logic [WAYS-1:0] cand_corr,
  output logic [WAYS-1:0] cand_fatal,
  output logic pcm_valid,
  output logic pcm_full,
  output logic [WAY_BITS-1:0] pcm_way,
  output logic sts_ecc_corr
);

  localparam int WORD_BITS = 128;

  // input registers
  logic rst_n_q;
  logic op_valid_q;
  logic [1:0] op_kind_q;
  logic [SET_BITS-1:0] op_set_q;
  logic [KEY_BITS-1:0] op_key_q;
  logic [SEQ_BITS-1:0] op_seq_q;
  logic [HANDLE_BITS-1:0] op_handle_q;
  logic op_flush_q;
  logic op_inject_q;
  logic op_inject_en0_q;
  logic [6:0] op_inject_bit0_q;
  logic op_inject_en1_q;
  logic [6:0] op_inject_bit1_q;
  logic clr_valid_q;
  logic [SET_BITS-1:0] clr_set_q;
  logic [WAYS-1:0] clr_ways_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      op_valid_q <= 1'b0;
      clr_valid_q <= 1'b0;
    end else begin
      op_valid_q <= op_valid;
      clr_valid_q <= clr_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_kind_q <= op_kind;
    op_set_q <= op_set;
    op_key_q <= op_key;
    op_seq_q <= op_seq;
    op_handle_q <= op_handle;
    op_flush_q <= op_flush;
    op_inject_q <= op_inject;
    op_inject_en0_q <= op_inject_en0;
    op_inject_bit0_q <= op_inject_bit0;
    op_inject_en1_q <= op_inject_en1;
    op_inject_bit1_q <= op_inject_bit1;
    clr_set_q <= clr_set;
    clr_ways_q <= clr_ways;
  end

  // operation decode
  logic e2_lookup;
  logic e2_post;
  logic e2_flush;
  logic e2_arm;

  assign e2_lookup = op_valid_q && op_kind_q == BOP_LOOKUP;
  assign e2_post = op_valid_q && op_kind_q == BOP_POST;
  assign e2_flush = op_valid_q && op_kind_q == BOP_CONFIG && op_flush_q;
  assign e2_arm = op_valid_q && op_kind_q == BOP_CONFIG && op_inject_q;

  // An uncorrectable way is cleared by the bank at the edge after its lookup's
  // E4 register, and not by the merge. Two lookups in flight would otherwise
  // both clear it, and the later clear could delete a post that reused the way.
  logic [SET_BITS-1:0] fatal_set;
  logic [WAYS-1:0] fatal_clear;

  // recent uncorrectable clears
  logic [2:0][SET_BITS-1:0] recent_set_q;
  logic [2:0][WAYS-1:0] recent_ways_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      recent_ways_q <= '0;
    end else begin
      recent_ways_q <= {recent_ways_q[1:0], fatal_clear};
    end
  end

  always_ff @(posedge clk) begin
    recent_set_q <= {recent_set_q[1:0], fatal_set};
  end

  // Drop a merge clear that arrives within two edges of the bank's own clear of
  // the same way. It was meant for the uncorrectable word (a rejected post), and a
  // new post may already hold the way. A clear for that new post comes five or
  // more edges later.
  logic [WAYS-1:0] stale_ways;
  logic [WAYS-1:0] merge_clear;

  always_comb begin
    stale_ways = '0;
    for (int k = 0; k < 3; k++) begin
      if (recent_set_q[k] == clr_set_q) begin
        stale_ways = stale_ways | recent_ways_q[k];
      end
    end
  end

  assign merge_clear = clr_valid_q ? clr_ways_q & ~stale_ways : '0;

  // valid bits, with this cycle's clears forwarded
  logic [WAYS-1:0] stored_valid;
  logic [WAYS-1:0] e2_cleared;
  logic [WAYS-1:0] e2_valid;
  logic [WAYS-1:0] fill;
  logic [WAY_BITS-1:0] fill_way;
  logic e2_write;
  logic e2_full;

  assign e2_cleared = (clr_set_q == op_set_q ? merge_clear : '0)
                      | (fatal_set == op_set_q ? fatal_clear : '0);
  assign e2_valid = stored_valid & ~e2_cleared;

  tmu_bank_valid u_valid (
    .clk(clk),
    .scan_mode(scan_mode),
    .clear_all(!rst_n_q || e2_flush),
    .set(op_set_q),
    .valid(stored_valid),
    .fill(e2_post),
    .fill_ways(fill),
    .clear(clr_valid_q),
    .clear_set(clr_set_q),
    .clear_ways(merge_clear),
    .fatal_set(fatal_set),
    .fatal_ways(fatal_clear)
  );

  // lowest free way for a post
  always_comb begin
    logic lower_free;
    lower_free = 1'b0;
    fill = '0;
    fill_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (e2_post && !e2_valid[w] && !lower_free) begin
        fill[w] = 1'b1;
        fill_way = WAY_BITS'(w);
      end
      lower_free = lower_free || !e2_valid[w];
    end
  end

  assign e2_write = e2_post && !(&e2_valid);
  assign e2_full = e2_post && &e2_valid;

  // error injection, armed until the next SRAM write
  logic inject_armed_q;
  logic inject_en0_q;
  logic [6:0] inject_bit0_q;
  logic inject_en1_q;
  logic [6:0] inject_bit1_q;
  logic [WORD_BITS-1:0] inject_flip;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      inject_armed_q <= 1'b0;
    end else if (e2_arm) begin
      inject_armed_q <= 1'b1;
    end else if (e2_write) begin
      inject_armed_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (e2_arm) begin
      inject_en0_q <= op_inject_en0_q;
      inject_bit0_q <= op_inject_bit0_q;
      inject_en1_q <= op_inject_en1_q;
      inject_bit1_q <= op_inject_bit1_q;
    end
  end

  always_comb begin
    for (int b = 0; b < WORD_BITS; b++) begin
      inject_flip[b] = inject_armed_q
                       && ((inject_en0_q && inject_bit0_q == 7'(b)) || (inject_en1_q && inject_bit1_q == 7'(b)));
    end
  end

  // SRAM word for a post
  logic [ENTRY_DATA_BITS-1:0] entry_data;
  logic [ENTRY_CHECK_BITS-1:0] entry_check;
  logic [WORD_BITS-1:0] write_word;

  assign entry_data = {op_handle_q, op_seq_q, op_key_q};

  tmu_secded_encode #(
    .DATA_BITS(ENTRY_DATA_BITS),
    .CHECK_BITS(ENTRY_CHECK_BITS)
  ) u_encode (
    .data(entry_data),
    .check(entry_check)
  );

  assign write_word = {{(WORD_BITS - ENTRY_CODE_BITS){1'b0}}, entry_check, entry_data} ^ inject_flip;

  // E3 registers
  logic e3_lookup_q;
  logic e3_post_q;
  logic e3_full_q;
  logic [WAY_BITS-1:0] e3_way_q;
  logic [SET_BITS-1:0] e3_set_q;
  logic [KEY_BITS-1:0] e3_key_q;
  logic [WAYS-1:0] e3_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      e3_lookup_q <= 1'b0;
      e3_post_q <= 1'b0;
    end else begin
      e3_lookup_q <= e2_lookup;
      e3_post_q <= e2_post;
    end
  end

  always_ff @(posedge clk) begin
    e3_full_q <= e2_full;
    e3_way_q <= fill_way;
    e3_set_q <= op_set_q;
    e3_key_q <= op_key_q;
    e3_valid_q <= e2_lookup ? e2_valid : '0;
  end

  // SRAMs and way compare
  logic [WAYS-1:0] e3_cleared;
  logic [WAYS-1:0] e3_live;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_corrected;
  logic [WAYS-1:0] way_fatal;
  logic [WAYS-1:0][SEQ_BITS-1:0] way_seq;
  logic [WAYS-1:0][HANDLE_BITS-1:0] way_handle;

  assign e3_cleared = (clr_set_q == e3_set_q ? merge_clear : '0)
                      | (fatal_set == e3_set_q ? fatal_clear : '0);
  assign e3_live = e3_valid_q & ~e3_cleared;

  // The SRAMs are clocked only in cycles with a lookup or a post. Their enables
  // stay per way, and a post writes only the way it fills.
  logic sram_access;

  assign sram_access = e2_lookup || e2_post;

  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    // verilator lint_off UNUSEDSIGNAL
    logic [WORD_BITS-1:0] read_word;
    // verilator lint_on UNUSEDSIGNAL
    logic sram_clk;

    tmu_clock_gate u_sram_gate (
      .clk(clk),
      .enable(sram_access),
      .scan_mode(scan_mode),
      .gated_clk(sram_clk)
    );

    tmu_sram_256x128 u_sram (
      .clk(sram_clk),
      .enable(e2_lookup || fill[w]),
      .write(fill[w]),
      .address(op_set_q),
      .write_data(write_word),
      .read_data(read_word)
    );

    tmu_bank_way u_way (
      .word(read_word[ENTRY_CODE_BITS-1:0]),
      .key(e3_key_q),
      .live(e3_live[w]),
      .hit(way_hit[w]),
      .corrected(way_corrected[w]),
      .fatal(way_fatal[w]),
      .seq(way_seq[w]),
      .handle(way_handle[w])
    );
  end

  // E4 registers
  logic e4_lookup_q;
  logic e4_post_q;
  logic e4_full_q;
  logic [WAY_BITS-1:0] e4_way_q;
  logic [SET_BITS-1:0] e4_set_q;
  logic [WAYS-1:0] way_hit_q;
  logic [WAYS-1:0] way_corrected_q;
  logic [WAYS-1:0] way_fatal_q;
  logic [WAYS-1:0][SEQ_BITS-1:0] way_seq_q;
  logic [WAYS-1:0][HANDLE_BITS-1:0] way_handle_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      e4_lookup_q <= 1'b0;
      e4_post_q <= 1'b0;
      way_hit_q <= '0;
      way_corrected_q <= '0;
      way_fatal_q <= '0;
    end else begin
      e4_lookup_q <= e3_lookup_q;
      e4_post_q <= e3_post_q;
      way_hit_q <= way_hit;
      way_corrected_q <= way_corrected;
      way_fatal_q <= way_fatal;
    end
  end

  always_ff @(posedge clk) begin
    e4_full_q <= e3_full_q;
    e4_way_q <= e3_way_q;
    e4_set_q <= e3_set_q;
  end

  // The ways' sequences and handles are read only where a way hits, and a
  // way hits only in a lookup's E4 cycle.
  logic way_data_clk;

  tmu_clock_gate u_way_data_gate (
    .clk(clk),
    .enable(e3_lookup_q),
    .scan_mode(scan_mode),
    .gated_clk(way_data_clk)
  );

  always_ff @(posedge way_data_clk) begin
    way_seq_q <= way_seq;
    way_handle_q <= way_handle;
  end

  // age sort
  logic [WAYS-1:0] e4_cleared;
  logic [WAYS-1:0] e4_hit;
  logic [WAYS-1:0] slot_hit;
  logic [WAYS-1:0][WAY_BITS-1:0] slot_way;
  logic [WAYS-1:0][SEQ_BITS-1:0] slot_seq;
  logic [WAYS-1:0][HANDLE_BITS-1:0] slot_handle;
  logic [WAYS-1:0] slot_corrected;

  assign e4_cleared = clr_set_q == e4_set_q ? merge_clear : '0;
  assign e4_hit = way_hit_q & ~e4_cleared;

  // The own clear is not masked by a merge clear of the same way at this edge,
  // which clears the way anyway. Leaving the mask out keeps the path into E2 short.
  assign fatal_set = e4_set_q;
  assign fatal_clear = way_fatal_q;

  tmu_bank_sort u_sort (
    .hit(e4_hit),
    .seq(way_seq_q),
    .handle(way_handle_q),
    .corrected(way_corrected_q),
    .slot_hit(slot_hit),
    .slot_way(slot_way),
    .slot_seq(slot_seq),
    .slot_handle(slot_handle),
    .slot_corrected(slot_corrected)
  );

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cand_valid <= 1'b0;
      cand_hit <= '0;
      cand_corr <= '0;
      cand_fatal <= '0;
      pcm_valid <= 1'b0;
      pcm_full <= 1'b0;
      pcm_way <= '0;
    end else begin
      cand_valid <= e4_lookup_q;
      cand_hit <= slot_hit;
      cand_corr <= slot_corrected;
      cand_fatal <= way_fatal_q & ~e4_cleared;
      pcm_valid <= e4_post_q;
      pcm_full <= e4_full_q;
      pcm_way <= e4_way_q;
    end
  end

  // Outside a lookup's E4 cycle the slots are zero, so the candidate fields
  // load in that cycle, in the one after it (back to zero) and in reset, and
  // hold zero in between.
  logic cand_data_clk;

  tmu_clock_gate u_cand_data_gate (
    .clk(clk),
    .enable(e4_lookup_q || cand_valid || !rst_n_q),
    .scan_mode(scan_mode),
    .gated_clk(cand_data_clk)
  );

  always_ff @(posedge cand_data_clk) begin
    cand_way <= slot_way;
    cand_seq <= slot_seq;
    cand_handle <= slot_handle;
  end

  // Tied low in this revision. The flop is kept so that a metal-only change can
  // drive the status bit without adding a cell.
  logic sts_ecc_corr_q;

  always_ff @(posedge clk) begin
    sts_ecc_corr_q <= 1'b0;
  end

  assign sts_ecc_corr = sts_ecc_corr_q;
  assign scan_out = 1'b0;

endmodule
