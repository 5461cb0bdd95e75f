// Sokoto-TMU wildcard and merge partition
// Every operation that the arbiter accepts arrives here in acceptance order and is
// delayed to meet its bank's candidates. In one cycle the merge takes the older of
// the oldest bank candidate and the oldest wildcard list match, consumes only that
// one, and then commits the post of the same cycle. Results leave in order through
// a credited FIFO, misses and rejected posts leave as records, and consumed or
// rejected bank entries go back to their bank as clears.
module tmu_wild
  import tmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0] scan_out,

  // lookup slot
  input  logic op_lkp_valid,
  input  logic [KEY_BITS-1:0] op_lkp_key,
  input  logic [MSG_BITS-1:0] op_lkp_msg,
  input  logic [BANK_BITS-1:0] op_lkp_bank,
  input  logic [SET_BITS-1:0] op_lkp_set,

  // post slot
  input  logic op_pst_valid,
  input  logic [1:0] op_pst_kind,
  input  logic [1:0] op_pst_opcode,
  input  logic [KEY_BITS-1:0] op_pst_key,
  input  logic [TAG_BITS-1:0] op_pst_mask,
  input  logic op_pst_anysrc,
  input  logic op_pst_no_list,
  input  logic [HANDLE_BITS-1:0] op_pst_handle,
  input  logic [GEN_BITS-1:0] op_pst_gen,
  input  logic [SEQ_BITS-1:0] op_pst_seq,
  input  logic [BANK_BITS-1:0] op_pst_bank,
  input  logic [SET_BITS-1:0] op_pst_set,

  // configuration
  input  logic op_cfg_ack,
  input  logic op_cfg_resume,
  input  logic op_cfg_flush,
  input  logic op_cfg_resync,
  input  logic [1:0] op_cfg_cause,
  input  logic op_cfg_inject,
  input  logic op_cfg_inject_en0,
  input  logic [6:0] op_cfg_inject_bit0,
  input  logic op_cfg_inject_en1,
  input  logic [6:0] op_cfg_inject_bit1,

  // bank candidates and post commits, bank b in slice b
  input  logic [BANKS-1:0] cand_valid,
  input  logic [BANKS*WAYS-1:0] cand_hit,
  input  logic [BANKS*WAYS*WAY_BITS-1:0] cand_way,
  input  logic [BANKS*WAYS*SEQ_BITS-1:0] cand_seq,
  input  logic [BANKS*WAYS*HANDLE_BITS-1:0] cand_handle,
  input  logic [BANKS*WAYS-1:0] cand_corr,
  input  logic [BANKS*WAYS-1:0] cand_fatal,
  input  logic [BANKS-1:0] pcm_valid,
  input  logic [BANKS-1:0] pcm_full,
  input  logic [BANKS*WAY_BITS-1:0] pcm_way,

  // clears to the banks
  output logic [BANKS-1:0] clr_valid,
  output logic [BANKS*SET_BITS-1:0] clr_set,
  output logic [BANKS*WAYS-1:0] clr_ways,

  // results
  output logic res_valid,
  output logic [63:0] res_data,
  input  logic res_credit,

  // records
  output logic rec_valid,
  output logic [95:0] rec_data,
  input  logic rec_ready,

  // credit returns
  output logic [1:0] op_rec_none,
  output logic [7:0] op_rec_ack,
  output logic [1:0] op_wbuf_free,
  output logic [1:0] op_list_free,

  // status
  output logic sts_ecc_fatal
);

  typedef struct packed {
    logic [KEY_BITS-1:0] key;
    logic [MSG_BITS-1:0] msg;
    logic [BANK_BITS-1:0] bank;
    logic [SET_BITS-1:0] set;
  } lookup_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] opcode;
    logic [KEY_BITS-1:0] key;
    logic [TAG_BITS-1:0] mask;
    logic anysrc;
    logic no_list;
    logic [HANDLE_BITS-1:0] handle;
    logic [GEN_BITS-1:0] gen;
    logic [SEQ_BITS-1:0] seq;
    logic [BANK_BITS-1:0] bank;
    logic [SET_BITS-1:0] set;
    logic ack;
    logic resume;
    logic flush;
    logic resync;
    logic [1:0] cause;
    logic inject;
    logic inject_en0;
    logic [6:0] inject_bit0;
    logic inject_en1;
    logic [6:0] inject_bit1;
  } post_t;

  assign scan_out = '0;

  // reset register
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // operation pipeline, E2 input registers to E6
  // The candidates of a lookup leave its bank four cycles after the operation
  // enters it, so the operation waits here as long.
  logic [6:2] lookup_valid_q;
  logic [6:2] post_valid_q;
  lookup_t lookup_q [2:6];
  post_t post_q [2:6];

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      lookup_valid_q <= '0;
      post_valid_q <= '0;
    end else begin
      lookup_valid_q <= {lookup_valid_q[5:2], op_lkp_valid};
      post_valid_q <= {post_valid_q[5:2], op_pst_valid};
    end
  end

  always_ff @(posedge clk) begin
    lookup_q[2] <= '{key: op_lkp_key, msg: op_lkp_msg, bank: op_lkp_bank, set: op_lkp_set};
    post_q[2] <= '{
      kind: op_pst_kind,
      opcode: op_pst_opcode,
      key: op_pst_key,
      mask: op_pst_mask,
      anysrc: op_pst_anysrc,
      no_list: op_pst_no_list,
      handle: op_pst_handle,
      gen: op_pst_gen,
      seq: op_pst_seq,
      bank: op_pst_bank,
      set: op_pst_set,
      ack: op_cfg_ack,
      resume: op_cfg_resume,
      flush: op_cfg_flush,
      resync: op_cfg_resync,
      cause: op_cfg_cause,
      inject: op_cfg_inject,
      inject_en0: op_cfg_inject_en0,
      inject_bit0: op_cfg_inject_bit0,
      inject_en1: op_cfg_inject_en1,
      inject_bit1: op_cfg_inject_bit1
    };
    for (int e = 3; e <= 6; e++) begin
      lookup_q[e] <= lookup_q[e-1];
      post_q[e] <= post_q[e-1];
    end
  end

  // candidate and post commit registers, E6
  logic [BANKS-1:0] cand_valid_q;
  logic [BANKS*WAYS-1:0] cand_hit_q;
  logic [BANKS*WAYS*WAY_BITS-1:0] cand_way_q;
  logic [BANKS*WAYS*SEQ_BITS-1:0] cand_seq_q;
  logic [BANKS*WAYS*HANDLE_BITS-1:0] cand_handle_q;
  logic [BANKS*WAYS-1:0] cand_corr_q;
  logic [BANKS*WAYS-1:0] cand_fatal_q;
  logic [BANKS-1:0] pcm_valid_q;
  logic [BANKS-1:0] pcm_full_q;
  logic [BANKS*WAY_BITS-1:0] pcm_way_q;
  logic res_credit_q;
  logic rec_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cand_valid_q <= '0;
      pcm_valid_q <= '0;
      res_credit_q <= 1'b0;
      rec_ready_q <= 1'b0;
    end else begin
      cand_valid_q <= cand_valid;
      pcm_valid_q <= pcm_valid;
      res_credit_q <= res_credit;
      rec_ready_q <= rec_ready;
    end
  end

  always_ff @(posedge clk) begin
    cand_hit_q <= cand_hit;
    cand_way_q <= cand_way;
    cand_seq_q <= cand_seq;
    cand_handle_q <= cand_handle;
    cand_corr_q <= cand_corr;
    cand_fatal_q <= cand_fatal;
    pcm_full_q <= pcm_full;
    pcm_way_q <= pcm_way;
  end

  // E6 operation
  lookup_t lookup;
  post_t post;
  logic lookup_valid;
  logic post_op;
  logic config_op;
  logic cfg_flush;
  logic cfg_resync;

  assign lookup = lookup_q[6];
  assign post = post_q[6];
  assign lookup_valid = lookup_valid_q[6];
  assign post_op = post_valid_q[6] && post.kind != POP_CONFIG;
  assign config_op = post_valid_q[6] && post.kind == POP_CONFIG;
  assign cfg_flush = config_op && post.flush;
  assign cfg_resync = config_op && post.resync;

  // candidates of the lookup's bank
  // Only the bank that holds the lookup raises cand_valid, so the valid bits
  // select the slice directly and the bank number stays off the merge loop.
  logic [WAYS-1:0] lookup_hit;
  logic [WAYS*WAY_BITS-1:0] lookup_way;
  logic [WAYS*SEQ_BITS-1:0] lookup_seq;
  logic [WAYS*HANDLE_BITS-1:0] lookup_handle;
  logic [WAYS-1:0] lookup_corr;
  logic [WAYS-1:0] lookup_fatal;

  always_comb begin
    lookup_hit = '0;
    lookup_way = '0;
    lookup_seq = '0;
    lookup_handle = '0;
    lookup_corr = '0;
    lookup_fatal = '0;
    for (int b = 0; b < BANKS; b++) begin
      lookup_hit = lookup_hit | (cand_valid_q[b] ? cand_hit_q[b*WAYS +: WAYS] : '0);
      lookup_way = lookup_way | (cand_valid_q[b] ? cand_way_q[b*WAYS*WAY_BITS +: WAYS*WAY_BITS] : '0);
      lookup_seq = lookup_seq | (cand_valid_q[b] ? cand_seq_q[b*WAYS*SEQ_BITS +: WAYS*SEQ_BITS] : '0);
      lookup_handle = lookup_handle | (cand_valid_q[b] ? cand_handle_q[b*WAYS*HANDLE_BITS +: WAYS*HANDLE_BITS] : '0);
      lookup_corr = lookup_corr | (cand_valid_q[b] ? cand_corr_q[b*WAYS +: WAYS] : '0);
      lookup_fatal = lookup_fatal | (cand_valid_q[b] ? cand_fatal_q[b*WAYS +: WAYS] : '0);
    end
  end

  // post commit of the post's bank
  logic post_stored;
  logic [WAY_BITS-1:0] post_way;

  assign post_stored = pcm_valid_q[post.bank] && !pcm_full_q[post.bank];
  assign post_way = pcm_way_q[post.bank*WAY_BITS +: WAY_BITS];

  // wildcard list
  logic pick_first;
  logic pick_second;
  logic pick_append;
  logic [SEQ_BITS-1:0] first_seq;
  logic [SEQ_BITS-1:0] second_seq;
  logic [SEQ_BITS-1:0] append_seq;
  logic [SEQ_BITS-1:0] list_seq;
  logic [SLOT_BITS-1:0] list_slot;
  logic list_credit;
  logic list_full;
  logic [SLOT_BITS-1:0] free_slot;
  logic bank_win;
  logic list_win;
  logic lookup_miss;
  logic post_append;

  tmu_wild_list u_list (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_mode(scan_mode),
    .early_valid(lookup_valid_q[5]),
    .early_key(lookup_q[5].key),
    .lookup_valid(lookup_valid),
    .post_key(post.key),
    .post_mask(post.mask),
    .post_anysrc(post.anysrc),
    .post_seq(post.seq),
    .post_credit(post.kind == POP_WILD),
    .post_slot(free_slot),
    .flush(cfg_flush),
    .remove(list_win),
    .append(post_append),
    .pick_first(pick_first),
    .pick_second(pick_second),
    .pick_append(pick_append),
    .first_seq(first_seq),
    .second_seq(second_seq),
    .append_seq(append_seq),
    .winner_seq(list_seq),
    .winner_slot(list_slot),
    .winner_credit(list_credit),
    .full(list_full)
  );

  // removal table
  logic [WAYS-1:0] removed;
  logic [SEQ_BITS-1:0] winner_seq;
  logic post_clear;

  tmu_wild_removal u_removal (
    .clk(clk),
    .rst_n(rst_n_q),
    .flush(cfg_flush),
    .lookup_push(bank_win),
    .lookup_seq(winner_seq),
    .post_push(post_clear),
    .post_seq(post.seq),
    .candidate_seq(lookup_seq),
    .removed(removed)
  );

  // resync number
  // The configuration write's resync number lies in the descriptor bits that
  // carry the tag's low bits and the handle's top bit of a post.
  localparam int DESC_HANDLE_LSB = PST_HANDLE_MSB - HANDLE_BITS + 1;

  logic [KEY_BITS+HANDLE_BITS-1:0] config_fields;
  logic [RESYNC_NUMBER_BITS-1:0] config_number;
  logic [RESYNC_NUMBER_BITS-1:0] resync_number_q;
  logic [RESYNC_NUMBER_BITS-1:0] resync_number_next;
  logic number_match;

  assign config_fields = {post.key, post.handle};
  assign config_number = config_fields[CFG_RESYNC_NUMBER_MSB - DESC_HANDLE_LSB -: RESYNC_NUMBER_BITS];
  assign number_match = config_number == resync_number_q;

  // fence request
  // A resync travels as a configuration operation whose descriptor fields are
  // whatever the post pins held last, so it never fences. A fence written for
  // an earlier resync is ignored like its acknowledge, or its record would
  // drop the posts that software has made since it resumed.
  logic cfg_fence;

  assign cfg_fence = config_op && !post.resync && number_match && config_fields[CFG_FENCE - DESC_HANDLE_LSB];
  assign resync_number_next = post.cause == CAUSE_CORE_RESET ? '0 : resync_number_q + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      resync_number_q <= '0;
    end else if (cfg_resync) begin
      resync_number_q <= resync_number_next;
    end
  end

  // staleness and acknowledge
  // Until the resume only a configuration write of the current resync
  // acknowledges, so an old generation never counts in the new numbering.
  logic stale_after_hit;
  logic stale_after_miss;
  logic behind_after_hit;
  logic behind_after_miss;
  logic post_reject;
  logic post_drop;
  logic reject_record;
  logic fence_record;
  logic barrier_record;
  logic resumed_q;
  logic [GEN_BITS-1:0] acknowledged;

  tmu_wild_history u_history (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_mode(scan_mode),
    .post_gen(post.gen),
    .post_exact(post.kind == POP_EXACT),
    .post_bank(post.bank),
    .post_set(post.set),
    .lookup_bank(lookup.bank),
    .lookup_set(lookup.set),
    .stale_after_hit(stale_after_hit),
    .stale_after_miss(stale_after_miss),
    .behind_after_hit(behind_after_hit),
    .behind_after_miss(behind_after_miss),
    .miss_record(lookup_miss),
    .reject_record(barrier_record),
    .resync(cfg_resync),
    .flush(cfg_flush),
    .acknowledge((post_op && resumed_q) || (config_op && post.ack && number_match)),
    .acknowledged(acknowledged)
  );

  // live entries by quarter
  logic [3:0] quarter_empty;
  logic [3:0] quarter_single;
  logic post_keep;

  tmu_wild_quarters u_quarters (
    .clk(clk),
    .rst_n(rst_n_q),
    .flush(cfg_flush),
    .increment(post_append || post_keep),
    .increment_quarter(post.seq[SEQ_BITS-1 -: 2]),
    .decrement(bank_win || list_win),
    .decrement_quarter(winner_seq[SEQ_BITS-1 -: 2]),
    .empty(quarter_empty),
    .single(quarter_single)
  );

  // merge
  logic [WAYS-1:0] bank_pick;
  logic [3:0] reject_reason;

  tmu_wild_merge u_merge (
    .lookup_valid(lookup_valid),
    .candidate_hit(lookup_hit),
    .candidate_removed(removed),
    .candidate_seq(lookup_seq),
    .pick_first(pick_first),
    .pick_second(pick_second),
    .pick_append(pick_append),
    .first_seq(first_seq),
    .second_seq(second_seq),
    .append_seq(append_seq),
    .list_seq(list_seq),
    .post_valid(post_valid_q[6]),
    .post_kind(post.kind),
    .post_quarter(post.seq[SEQ_BITS-1 -: 2]),
    .post_stored(post_stored),
    .stale_after_hit(stale_after_hit),
    .stale_after_miss(stale_after_miss),
    .drop_after_hit(!resumed_q || behind_after_hit),
    .drop_after_miss(!resumed_q || behind_after_miss),
    .list_full(list_full),
    .post_no_list(post.no_list),
    .quarter_empty(quarter_empty),
    .quarter_single(quarter_single),
    .bank_win(bank_win),
    .list_win(list_win),
    .lookup_miss(lookup_miss),
    .bank_pick(bank_pick),
    .winner_seq(winner_seq),
    .post_reject(post_reject),
    .post_drop(post_drop),
    .reject_reason(reject_reason),
    .post_append(post_append),
    .post_keep(post_keep),
    .post_clear(post_clear)
  );

  // a dropped post makes no record
  assign reject_record = post_reject && !post_drop;

  // A fence write behind an unread reject or fence record makes none either, so
  // that at most one such record is ever unread. Both kinds concern every post
  // and stop the posts that have not read them.
  assign fence_record = cfg_fence && !behind_after_hit;
  assign barrier_record = reject_record || fence_record;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      resumed_q <= 1'b0;
    end else if (config_op && post.resume && number_match) begin
      resumed_q <= 1'b1;
    end else if (cfg_resync) begin
      resumed_q <= 1'b0;
    end
  end

  // bank winner
  logic [WAY_BITS-1:0] bank_way;
  logic [HANDLE_BITS-1:0] bank_handle;
  logic bank_corr;

  always_comb begin
    bank_way = '0;
    bank_handle = '0;
    bank_corr = 1'b0;
    for (int j = 0; j < WAYS; j++) begin
      bank_way = bank_way | (bank_pick[j] ? lookup_way[j*WAY_BITS +: WAY_BITS] : '0);
      bank_handle = bank_handle | (bank_pick[j] ? lookup_handle[j*HANDLE_BITS +: HANDLE_BITS] : '0);
      bank_corr = bank_corr || (bank_pick[j] && lookup_corr[j]);
    end
  end

  // handle store
  logic [HANDLE_BITS-1:0] read_handle;
  logic read_corrected;
  logic read_uncorrectable;
  logic drained;

  tmu_wild_handles u_handles (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_mode(scan_mode),
    .flush(cfg_flush),
    .free_slot(free_slot),
    .write(post_append),
    .write_handle(post.handle),
    .inject(config_op && post.inject),
    .inject_en0(post.inject_en0),
    .inject_bit0(post.inject_bit0),
    .inject_en1(post.inject_en1),
    .inject_bit1(post.inject_bit1),
    .read(list_win),
    .read_slot(list_slot),
    .read_handle(read_handle),
    .read_corrected(read_corrected),
    .read_uncorrectable(read_uncorrectable),
    .drained(drained)
  );

  // results
  logic handle_fatal;

  tmu_wild_results u_results (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_mode(scan_mode),
    .commit(lookup_valid),
    .message(lookup.msg),
    .hit(bank_win || list_win),
    .wildcard_hit(list_win),
    .corrected(bank_win && bank_corr),
    .uncorrectable(|lookup_fatal),
    .handle(bank_win ? bank_handle : '0),
    .seq_low(bank_win || list_win ? winner_seq[15:0] : '0),
    .read_handle(read_handle),
    .read_corrected(read_corrected),
    .read_uncorrectable(read_uncorrectable),
    .handle_fatal(handle_fatal),
    .credit(res_credit_q),
    .res_valid(res_valid),
    .res_data(res_data)
  );

  // records
  localparam int PAYLOAD_BITS = REC_GEN_MSB - GEN_BITS + 1;

  logic [PAYLOAD_BITS-1:0] first_payload;
  logic [PAYLOAD_BITS-1:0] second_payload;

  always_comb begin
    first_payload = '0;
    if (cfg_resync) begin
      first_payload[REC_CAUSE_MSB -: 2] = post.cause;
      first_payload[REC_RESYNC_NUMBER_MSB -: RESYNC_NUMBER_BITS] = resync_number_next;
    end else begin
      first_payload[REC_KEY_MSB -: KEY_BITS] = lookup.key;
      first_payload[REC_MSG_MSB -: MSG_BITS] = lookup.msg;
    end
    second_payload = '0;
    if (!config_op) begin
      second_payload[REC_HANDLE_MSB -: HANDLE_BITS] = post.handle;
      second_payload[REC_REASON_MSB -: 4] = reject_reason;
      second_payload[REC_SEQ_MSB -: SEQ_BITS] = post.seq;
      second_payload[REC_OPC_MSB -: 2] = post.opcode;
    end
  end

  tmu_wild_records u_records (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_mode(scan_mode),
    .clear(cfg_resync),
    .first_valid(lookup_miss || cfg_resync),
    .first_kind(cfg_resync ? REC_RESYNC : REC_MISS),
    .first_payload(first_payload),
    .second_valid(barrier_record),
    .second_kind(config_op ? REC_FENCE : REC_REJECT),
    .second_payload(second_payload),
    .rec_ready(rec_ready_q),
    .rec_valid(rec_valid),
    .rec_data(rec_data)
  );

  // clears
  // Uncorrectable ways are not cleared from here: the bank clears them itself,
  // and a late clear could delete a post that has reused the way since.
  logic [WAYS-1:0] lookup_clear_ways;
  logic [WAYS-1:0] post_clear_ways;
  logic lookup_clear;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      lookup_clear_ways[w] = bank_win && bank_way == WAY_BITS'(w);
      post_clear_ways[w] = post_way == WAY_BITS'(w);
    end
  end

  assign lookup_clear = |lookup_clear_ways;

  // A lookup and an exact post of one cycle never share a bank, so each bank
  // gets at most one of the two clears.
  for (genvar b = 0; b < BANKS; b++) begin : gen_clear
    logic lookup_here;
    logic post_here;

    assign lookup_here = lookup_clear && lookup.bank == BANK_BITS'(b);
    assign post_here = post_clear && post.bank == BANK_BITS'(b);

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        clr_valid[b] <= 1'b0;
      end else begin
        clr_valid[b] <= lookup_here || post_here;
      end
    end

    always_ff @(posedge clk) begin
      clr_set[b*SET_BITS +: SET_BITS] <= lookup_here ? lookup.set : post.set;
      clr_ways[b*WAYS +: WAYS] <= lookup_here ? lookup_clear_ways : post_clear_ways;
    end
  end

  // credit returns
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      op_rec_none <= '0;
      op_rec_ack <= '0;
      op_wbuf_free <= '0;
      op_list_free <= '0;
    end else begin
      op_rec_none <= 2'(lookup_valid && !lookup_miss) + 2'(post_op && !reject_record) + 2'(config_op && !cfg_resync && !fence_record);
      op_rec_ack <= acknowledged;
      op_wbuf_free <= 2'(post_op && !post_append) + 2'(drained);
      op_list_free <= 2'(list_win && list_credit) + 2'(post_op && post.kind == POP_WILD && post_reject && !post.no_list);
    end
  end

  // uncorrectable error flag
  always_ff @(posedge clk) begin
    if (!rst_n_q || cfg_flush) begin
      sts_ecc_fatal <= 1'b0;
    end else if (|lookup_fatal || handle_fatal) begin
      sts_ecc_fatal <= 1'b1;
    end
  end

endmodule
