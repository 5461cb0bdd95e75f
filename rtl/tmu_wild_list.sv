// Wildcard list of the merge
// The list keeps its entries in flops in age order, entry 0 the oldest, so the
// oldest match of a lookup is its first match. The masked compare runs a cycle
// ahead of the merge, for the lookup in E5, and registers its first and second
// matches; in the merge cycle they are corrected for the entry that the previous
// lookup removed and for the entry that the previous post appended.
module tmu_wild_list
  import tmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,

  // lookup in E5
  input  logic early_valid,
  input  logic [KEY_BITS-1:0] early_key,

  // lookup in E6
  input  logic lookup_valid,

  // post in E6, appended when the merge says so
  input  logic [KEY_BITS-1:0] post_key,
  input  logic [TAG_BITS-1:0] post_mask,
  input  logic post_anysrc,
  input  logic [SEQ_BITS-1:0] post_seq,
  input  logic post_credit,
  input  logic [SLOT_BITS-1:0] post_slot,

  // merge decisions
  input  logic flush,
  input  logic remove,
  input  logic append,

  // list candidate of the lookup in E6
  output logic pick_first,
  output logic pick_second,
  output logic pick_append,
  output logic [SEQ_BITS-1:0] first_seq,
  output logic [SEQ_BITS-1:0] second_seq,
  output logic [SEQ_BITS-1:0] append_seq,
  output logic [SEQ_BITS-1:0] winner_seq,
  output logic [SLOT_BITS-1:0] winner_slot,
  output logic winner_credit,
  output logic full
);

  localparam int ENTRIES = LIST_ENTRIES;

  typedef struct packed {
    logic [KEY_BITS-1:0] key;
    logic [TAG_BITS-1:0] mask;
    logic anysrc;
    logic [SEQ_BITS-1:0] seq;
    logic [SLOT_BITS-1:0] slot;
    logic credit;
  } entry_t;

  function automatic logic entry_matches(logic [KEY_BITS-1:0] stored_key, logic [TAG_BITS-1:0] mask, logic anysrc, logic [KEY_BITS-1:0] key);
    logic context_equal;
    logic source_equal;
    logic tag_equal;
    context_equal = stored_key[KEY_CTX_LSB +: CTX_BITS] == key[KEY_CTX_LSB +: CTX_BITS];
    source_equal = anysrc || stored_key[KEY_SRC_LSB +: SRC_BITS] == key[KEY_SRC_LSB +: SRC_BITS];
    tag_equal = ((stored_key[KEY_TAG_LSB +: TAG_BITS] ^ key[KEY_TAG_LSB +: TAG_BITS]) & mask) == '0;
    return context_equal && source_equal && tag_equal;
  endfunction

  entry_t entry [ENTRIES];
  entry_t post_entry;
  logic [ENTRIES-1:0] valid_q;

  assign post_entry = '{key: post_key, mask: post_mask, anysrc: post_anysrc, seq: post_seq, slot: post_slot, credit: post_credit};
  assign full = valid_q[ENTRIES-1];

  // early compare
  // "from" vectors mark an entry and every younger one, which is the set of entries
  // that move down when that entry is removed. The counts of earlier matches, one
  // and at least two, are built as a prefix tree to keep the stage shallow.
  logic [ENTRIES-1:0] early_match;
  logic [ENTRIES-1:0] early_first_from;
  logic [ENTRIES-1:0] early_second_from;
  logic [ENTRIES-1:0] early_first;
  logic [ENTRIES-1:0] early_second;
  entry_t early_first_entry;
  entry_t early_second_entry;
  logic early_append_match;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      early_match[i] = early_valid && valid_q[i] && entry_matches(entry[i].key, entry[i].mask, entry[i].anysrc, early_key);
    end
  end

  always_comb begin
    logic [ENTRIES-1:0] one;
    logic [ENTRIES-1:0] two;
    one = early_match;
    two = '0;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      two = two | (one & (one << span)) | (two << span);
      one = one | (one << span);
    end
    early_first_from = one;
    early_second_from = two;
  end

  assign early_first = early_match & ~(early_first_from << 1);
  assign early_second = early_match & ~early_first & ~(early_second_from << 1);

  always_comb begin
    early_first_entry = '0;
    early_second_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      early_first_entry = early_first_entry | (early_first[i] ? entry[i] : '0);
      early_second_entry = early_second_entry | (early_second[i] ? entry[i] : '0);
    end
  end

  // The post in E6 is not in the list yet, so it is compared on its own.
  assign early_append_match = entry_matches(post_key, post_mask, post_anysrc, early_key);

  // E6 registers
  logic [ENTRIES-1:0] first_q;
  logic [ENTRIES-1:0] first_from_q;
  logic [ENTRIES-1:0] second_q;
  logic [ENTRIES-1:1] second_from_q;
  logic [SEQ_BITS-1:0] first_seq_q;
  logic [SLOT_BITS-1:0] first_slot_q;
  logic first_credit_q;
  logic [SEQ_BITS-1:0] second_seq_q;
  logic [SLOT_BITS-1:0] second_slot_q;
  logic second_credit_q;
  logic append_match_q;

  always_ff @(posedge clk) begin
    first_q <= early_first;
    first_from_q <= early_first_from;
    second_q <= early_second;
    second_from_q <= early_second_from[ENTRIES-1:1];
    first_seq_q <= early_first_entry.seq;
    first_slot_q <= early_first_entry.slot;
    first_credit_q <= early_first_entry.credit;
    second_seq_q <= early_second_entry.seq;
    second_slot_q <= early_second_entry.slot;
    second_credit_q <= early_second_entry.credit;
    append_match_q <= early_append_match;
  end

  // previous cycle's change
  logic [ENTRIES-1:0] removed_q;
  logic appended_q;
  logic flushed_q;
  logic [ENTRIES-1:0] appended_at_q;
  logic [ENTRIES-1:0] appended_from_q;
  logic [SEQ_BITS-1:0] appended_seq_q;
  logic [SLOT_BITS-1:0] appended_slot_q;
  logic appended_credit_q;

  // correction
  // The removed entry and the registered matches are both positions of the list
  // as it was before the previous merge, so they compare directly.
  logic first_gone;
  logic first_moved;

  assign first_gone = |(removed_q & first_q);
  assign first_moved = |(removed_q & ~first_from_q);
  assign pick_first = lookup_valid && !flushed_q && |first_q && !first_gone;
  assign pick_second = lookup_valid && !flushed_q && first_gone && |second_q;
  assign pick_append = lookup_valid && appended_q && append_match_q && !pick_first && !pick_second;

  assign first_seq = first_seq_q;
  assign second_seq = second_seq_q;
  assign append_seq = appended_seq_q;

  // The second match always sits above the removed first match, so it moves down,
  // and it never sits at entry 0.
  logic [ENTRIES-1:0] remove_at;
  logic [ENTRIES-1:0] remove_from;

  always_comb begin
    remove_at = '0;
    remove_from = '0;
    winner_seq = appended_seq_q;
    winner_slot = appended_slot_q;
    winner_credit = appended_credit_q;
    if (pick_first) begin
      remove_at = first_moved ? first_q >> 1 : first_q;
      remove_from = first_moved ? {1'b1, first_from_q[ENTRIES-1:1]} : first_from_q;
      winner_seq = first_seq_q;
      winner_slot = first_slot_q;
      winner_credit = first_credit_q;
    end else if (pick_second) begin
      remove_at = second_q >> 1;
      remove_from = {1'b1, second_from_q};
      winner_seq = second_seq_q;
      winner_slot = second_slot_q;
      winner_credit = second_credit_q;
    end else if (pick_append) begin
      remove_at = appended_at_q;
      remove_from = appended_from_q;
    end
  end

  // append position, after this cycle's removal
  logic [ENTRIES-1:0] append_at;
  logic [ENTRIES-1:0] append_from;

  assign append_at = remove ? valid_q & ~(valid_q >> 1) : ~valid_q & {valid_q[ENTRIES-2:0], 1'b1};
  assign append_from = remove ? ~(valid_q >> 1) : ~valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      removed_q <= '0;
      appended_q <= 1'b0;
      flushed_q <= 1'b0;
    end else begin
      removed_q <= remove ? remove_at : '0;
      appended_q <= append;
      flushed_q <= flush;
    end
  end

  always_ff @(posedge clk) begin
    appended_at_q <= append_at;
    appended_from_q <= append_from;
    appended_seq_q <= post_seq;
    appended_slot_q <= post_slot;
    appended_credit_q <= post_credit;
  end

  // entries
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid_q <= '0;
    end else if (remove && !append) begin
      valid_q <= valid_q >> 1;
    end else if (append && !remove) begin
      valid_q <= {valid_q[ENTRIES-2:0], 1'b1};
    end
  end

  // An entry that is loaded takes its younger neighbour while that one is valid and
  // the new post otherwise. The post's own verdict, which settles last, then only
  // reaches the clock gates and not the data inputs.
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic load;
    logic shift;
    logic entry_clk;
    entry_t entry_q;

    assign load = append && append_at[i];
    assign shift = remove && remove_from[i];

    tmu_clock_gate u_gate (
      .clk(clk),
      .enable(load || shift),
      .scan_mode(scan_mode),
      .gated_clk(entry_clk)
    );

    if (i == ENTRIES - 1) begin : gen_last
      always_ff @(posedge entry_clk) begin
        entry_q <= post_entry;
      end
    end else begin : gen_inner
      always_ff @(posedge entry_clk) begin
        entry_q <= remove && valid_q[i+1] ? entry[i+1] : post_entry;
      end
    end

    assign entry[i] = entry_q;
  end

endmodule
