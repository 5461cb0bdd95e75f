// Merge decision of one cycle: the lookup's winner, then the post's commit
// The oldest bank candidate that the removal table does not list is compared with
// each list candidate that the list could offer, so the age compares run in
// parallel from registers and the loop only selects among their results. The post
// is then judged with the lookup's change applied: the window check is made for
// every possible winner, and the drop and stale checks with and without the
// lookup's miss record. A dropped post is rejected without a record.
module tmu_wild_merge
  import tmu_pkg::*;
(
  // lookup in E6
  input  logic lookup_valid,
  input  logic [WAYS-1:0] candidate_hit,
  input  logic [WAYS-1:0] candidate_removed,
  input  logic [WAYS*SEQ_BITS-1:0] candidate_seq,
  input  logic pick_first,
  input  logic pick_second,
  input  logic pick_append,
  input  logic [SEQ_BITS-1:0] first_seq,
  input  logic [SEQ_BITS-1:0] second_seq,
  input  logic [SEQ_BITS-1:0] append_seq,
  input  logic [SEQ_BITS-1:0] list_seq,

  // post in E6
  input  logic post_valid,
  input  logic [1:0] post_kind,
  input  logic [1:0] post_quarter,
  input  logic post_stored,
  input  logic stale_after_hit,
  input  logic stale_after_miss,
  input  logic drop_after_hit,
  input  logic drop_after_miss,
  input  logic list_full,
  input  logic post_no_list,
  input  logic [3:0] quarter_empty,
  input  logic [3:0] quarter_single,

  // lookup outcome
  output logic bank_win,
  output logic list_win,
  output logic lookup_miss,
  output logic [WAYS-1:0] bank_pick,
  output logic [SEQ_BITS-1:0] winner_seq,

  // post outcome
  output logic post_reject,
  output logic post_drop,
  output logic [3:0] reject_reason,
  output logic post_append,
  output logic post_keep,
  output logic post_clear
);

  // a is older than b
  function automatic logic older(logic [SEQ_BITS-1:0] a, logic [SEQ_BITS-1:0] b);
    logic [SEQ_BITS-1:0] distance;
    distance = b - a;
    return !distance[SEQ_BITS-1];
  endfunction

  // bank candidate
  logic [WAYS-1:0] usable;
  logic bank_any;
  logic [SEQ_BITS-1:0] bank_seq;

  assign usable = candidate_hit & ~candidate_removed;
  assign bank_pick = usable & ~(usable - 1'b1);
  assign bank_any = |usable;

  always_comb begin
    bank_seq = '0;
    for (int j = 0; j < WAYS; j++) begin
      bank_seq = bank_seq | (bank_pick[j] ? candidate_seq[j*SEQ_BITS +: SEQ_BITS] : '0);
    end
  end

  // older of the two
  logic [WAYS-1:0] bank_older;
  logic list_any;

  always_comb begin
    for (int j = 0; j < WAYS; j++) begin
      bank_older[j] = (pick_first && older(candidate_seq[j*SEQ_BITS +: SEQ_BITS], first_seq))
                   || (pick_second && older(candidate_seq[j*SEQ_BITS +: SEQ_BITS], second_seq))
                   || (pick_append && older(candidate_seq[j*SEQ_BITS +: SEQ_BITS], append_seq));
    end
  end

  assign list_any = pick_first || pick_second || pick_append;
  assign bank_win = bank_any && (!list_any || |(bank_pick & bank_older));
  assign list_win = list_any && !bank_win;
  assign lookup_miss = lookup_valid && !bank_any && !list_any;
  assign winner_seq = bank_win ? bank_seq : list_seq;

  // window check for each possible winner
  // A post in quarter q needs quarters q+1 and q+2 empty once the lookup's winner
  // has left, so a quarter holding only the winner counts as empty.
  logic [1:0] near;
  logic [1:0] far;
  logic near_empty;
  logic near_single;
  logic far_empty;
  logic far_single;

  assign near = post_quarter + 2'd1;
  assign far = post_quarter + 2'd2;
  assign near_empty = quarter_empty[near];
  assign near_single = quarter_single[near];
  assign far_empty = quarter_empty[far];
  assign far_single = quarter_single[far];

  logic [3:0] open_after;
  logic [WAYS-1:0] open_bank;
  logic open_first;
  logic open_second;
  logic open_append;
  logic open_none;
  logic open_picked;
  logic open_list;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      open_after[d] = (near_empty || (near_single && near == 2'(d))) && (far_empty || (far_single && far == 2'(d)));
    end
    for (int j = 0; j < WAYS; j++) begin
      open_bank[j] = open_after[candidate_seq[(j+1)*SEQ_BITS-1 -: 2]];
    end
  end

  assign open_first = open_after[first_seq[SEQ_BITS-1 -: 2]];
  assign open_second = open_after[second_seq[SEQ_BITS-1 -: 2]];
  assign open_append = open_after[append_seq[SEQ_BITS-1 -: 2]];
  assign open_none = near_empty && far_empty;
  assign open_picked = |(bank_pick & open_bank);
  assign open_list = (pick_first && open_first) || (pick_second && open_second) || (pick_append && open_append);

  // post commit
  // Each outcome of the lookup gets its own verdict, and the winner only selects
  // one at the end of the cycle.
  logic post;
  logic exact;
  logic invalid;
  logic needs_list;
  logic barred_after_hit;
  logic barred_after_miss;
  logic no_room;
  logic reject_if_idle;
  logic reject_if_miss;
  logic reject_if_bank;
  logic reject_if_list;
  logic reject_if_none;

  assign post = post_valid && post_kind != POP_CONFIG;
  assign exact = post_kind == POP_EXACT;
  assign invalid = post_kind == POP_INVALID;
  assign needs_list = post_kind == POP_WILD || (exact && !post_stored);
  assign barred_after_hit = invalid || drop_after_hit;
  assign barred_after_miss = invalid || drop_after_miss;
  // A wildcard post accepted without a list credit is refused even when a list
  // win of the same cycle frees an entry, so that the credit count stays exact.
  assign no_room = (needs_list && list_full) || post_no_list;

  assign reject_if_idle = barred_after_hit || stale_after_hit || !open_none || no_room;
  assign reject_if_miss = barred_after_miss || stale_after_miss || !open_none || no_room;
  assign reject_if_bank = barred_after_hit || stale_after_hit || !open_picked || no_room;
  assign reject_if_list = barred_after_hit || stale_after_hit || !open_list || post_no_list;
  assign reject_if_none = lookup_miss ? reject_if_miss : reject_if_idle;

  always_comb begin
    if (bank_win) begin
      post_reject = post && reject_if_bank;
    end else if (list_win) begin
      post_reject = post && reject_if_list;
    end else begin
      post_reject = post && reject_if_none;
    end
  end

  assign post_append = post && !post_reject && needs_list;
  assign post_keep = post && !post_reject && exact && post_stored;
  assign post_clear = post && post_reject && exact && post_stored;
  assign post_drop = post && (lookup_miss ? drop_after_miss : drop_after_hit);

  // reject reason, for the record only
  // As for the verdict, a reason is made for each outcome of the lookup, so the
  // winner only selects one on its way into the record queue.
  function automatic logic [3:0] reason(logic opcode_bad, logic stale, logic window_ok);
    if (opcode_bad) begin
      return RSN_OPCODE;
    end else if (stale) begin
      return RSN_STALE;
    end else if (!window_ok) begin
      return RSN_WINDOW;
    end
    return RSN_LIST_FULL;
  endfunction

  logic [3:0] reason_if_idle;
  logic [3:0] reason_if_miss;
  logic [3:0] reason_if_bank;
  logic [3:0] reason_if_list;

  assign reason_if_idle = reason(invalid, stale_after_hit, open_none);
  assign reason_if_miss = reason(invalid, stale_after_miss, open_none);
  assign reason_if_bank = reason(invalid, stale_after_hit, open_picked);
  assign reason_if_list = reason(invalid, stale_after_hit, open_list);

  always_comb begin
    if (bank_win) begin
      reject_reason = reason_if_bank;
    end else if (list_win) begin
      reject_reason = reason_if_list;
    end else if (lookup_miss) begin
      reject_reason = reason_if_miss;
    end else begin
      reject_reason = reason_if_idle;
    end
  end

endmodule
