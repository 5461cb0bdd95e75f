// Arbitration of lookups against posts, the credits, and the operation bus.
// The lookup and the post at the pin registers are granted in the same cycle
// unless both need the same bank, and then the lookup wins. An operation is
// granted only while every credit it needs is left, so nothing behind the merge
// ever stalls. The granted cycle is registered here (E1) and drives the
// partitions' input registers directly.
module tmu_arbiter
  import tmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // pin registers
  input  logic lookup_valid,
  input  logic [SEED_BITS-1:0] lookup_fold,
  input  logic [KEY_BITS-1:0] lookup_key,
  input  logic [MSG_BITS-1:0] lookup_msg,
  input  logic post_valid,
  input  logic [SEED_BITS-1:0] post_fold,
  input  logic [127:0] post_descriptor,

  // control
  input  logic open,
  input  logic enable,
  input  logic drained,
  input  logic resync_issue,
  input  logic [1:0] resync_cause,
  input  logic [SEED_BITS-1:0] seed,
  input  logic [SEQ_BITS-1:0] next_seq,

  output logic lookup_grant,
  output logic post_grant,
  output logic config_grant,
  output logic post_sequenced,
  output logic results_home,

  // credit returns
  input  logic result_free,
  input  logic [5:0] record_pops,
  input  logic [1:0] rec_none,
  input  logic [7:0] rec_ack,
  input  logic [1:0] wbuf_free,
  input  logic [1:0] list_free,

  // bank ports
  output logic [BANKS-1:0] bank_op_valid,
  output logic [BANKS-1:0][1:0] bank_op_kind,
  output logic [BANKS-1:0][SET_BITS-1:0] bank_op_set,
  output logic [BANKS-1:0][KEY_BITS-1:0] bank_op_key,
  output logic [BANKS-1:0] bank_op_inject,

  // wildcard partition, lookup slot
  output logic op_lkp_valid,
  output logic [KEY_BITS-1:0] op_lkp_key,
  output logic [MSG_BITS-1:0] op_lkp_msg,
  output logic [BANK_BITS-1:0] op_lkp_bank,
  output logic [SET_BITS-1:0] op_lkp_set,

  // wildcard partition, post slot; seq, handle, flush and injection fields also go to the banks
  output logic op_pst_valid,
  output logic [1:0] op_pst_kind,
  output logic [1:0] op_pst_opcode,
  output logic [KEY_BITS-1:0] op_pst_key,
  output logic [TAG_BITS-1:0] op_pst_mask,
  output logic op_pst_anysrc,
  output logic op_pst_no_list,
  output logic [HANDLE_BITS-1:0] op_pst_handle,
  output logic [GEN_BITS-1:0] op_pst_gen,
  output logic [SEQ_BITS-1:0] op_pst_seq,
  output logic [BANK_BITS-1:0] op_pst_bank,
  output logic [SET_BITS-1:0] op_pst_set,
  output logic op_cfg_ack,
  output logic op_cfg_resume,
  output logic op_cfg_flush,
  output logic op_cfg_resync,
  output logic [1:0] op_cfg_cause,
  output logic op_cfg_inject,
  output logic op_cfg_inject_en0,
  output logic [6:0] op_cfg_inject_bit0,
  output logic op_cfg_inject_en1,
  output logic [6:0] op_cfg_inject_bit1
);

  localparam int DESC_KEY_LSB = PST_TAG_MSB - TAG_BITS + 1;

  // Only lookups are held on unacknowledged records. Posts and configuration
  // writes are never held, because the write that acknowledges records can sit
  // behind a post. The merge drops a post made before software read the newest
  // reject record, so at most one reject stands above the lookups' 127, and
  // with the 32 operations that the record credit admits the count stays
  // below 160.
  localparam int ACK_COUNT_BITS = GEN_BITS;

  // descriptor fields
  logic [1:0] post_opcode;
  logic [KEY_BITS-1:0] post_key;
  logic [TAG_BITS-1:0] post_mask;
  logic post_is_config;
  logic post_is_invalid;
  logic post_is_exact;
  logic post_is_wild;
  logic [1:0] post_kind;
  logic flush_requested;
  logic fence_requested;
  logic inject_requested;
  logic [2:0] inject_target;

  assign post_opcode = post_descriptor[PST_OPC_MSB -: 2];
  assign post_key = post_descriptor[PST_CTX_MSB -: KEY_BITS];
  assign post_mask = post_descriptor[PST_MASK_MSB -: TAG_BITS];
  assign post_is_config = post_opcode == OPC_CONFIG;
  assign post_is_invalid = post_opcode == OPC_INVALID;
  assign post_is_exact = (post_opcode == OPC_POST) && (&post_mask);
  assign post_is_wild = !post_is_config && !post_is_invalid && !post_is_exact;
  assign flush_requested = post_descriptor[CFG_FLUSH] | post_descriptor[CFG_SET_SEED];
  assign fence_requested = post_descriptor[CFG_FENCE];
  assign inject_requested = post_descriptor[CFG_INJECT];
  assign inject_target = post_descriptor[CFG_INJ_TARGET_MSB -: 3];

  always_comb begin
    if (post_is_config) begin
      post_kind = POP_CONFIG;
    end else if (post_is_invalid) begin
      post_kind = POP_INVALID;
    end else if (post_is_exact) begin
      post_kind = POP_EXACT;
    end else begin
      post_kind = POP_WILD;
    end
  end

  // hash
  logic [BANK_BITS-1:0] lookup_bank;
  logic [SET_BITS-1:0] lookup_set;
  logic [BANK_BITS-1:0] post_bank;
  logic [SET_BITS-1:0] post_set;
  logic same_bank;

  assign {lookup_set, lookup_bank} = lookup_fold ^ seed;
  assign {post_set, post_bank} = post_fold ^ seed;

  // the seed cancels out of the bank compare
  assign same_bank = lookup_fold[BANK_BITS-1:0] == post_fold[BANK_BITS-1:0];

  // credits
  logic [4:0] result_credit;
  logic [5:0] record_credit;
  logic [ACK_COUNT_BITS-1:0] unacknowledged;
  logic [3:0] wbuf_credit;
  logic [4:0] list_credit;
  logic record_one;
  logic record_two;

  assign record_one = record_credit != '0;
  assign record_two = record_credit[5:1] != '0;

  // every accepted lookup's result has left the result port
  assign results_home = result_credit == 5'(RESULT_FIFO_DEPTH);

  // requests and grants
  logic config_waiting;
  logic lookup_request;
  logic post_credits;
  logic post_request;
  (* keep *) logic bank_conflict;

  assign config_waiting = post_valid & post_is_config;

  assign lookup_request = open & enable & lookup_valid & !config_waiting
                        & (result_credit != '0) & record_one & (unacknowledged < ACK_COUNT_BITS'(ACK_CREDITS));

  assign post_credits = lookup_request ? record_two : record_one;

  // A wildcard post is not held for a list entry: one accepted without a list
  // credit is rejected by the merge. Holding it could wait for ever, because
  // lookups that would free an entry can be stopped on unacknowledged records
  // while the acknowledge queues behind the post.
  logic list_missing;

  assign list_missing = post_is_wild & (list_credit == '0);

  always_comb begin
    if (post_is_config) begin
      post_request = open & post_valid & post_credits & drained & (results_home | !fence_requested);
    end else begin
      post_request = open & post_valid & post_credits & (wbuf_credit != '0);
    end
  end

  // The post's turn already holds back the lookup of a conflict, so that the
  // timing of the base covers that path, but this revision holds it low. The
  // respin drives it from a loss counter of spare cells, which reads the
  // conflict, so that is kept as a net of its own.
  logic post_turn;

  always_ff @(posedge clk) begin
    post_turn <= 1'b0;
  end

  assign bank_conflict = lookup_request & post_request & post_is_exact & same_bank;
  assign lookup_grant = lookup_request & !(bank_conflict & post_turn);
  assign post_grant = post_request & !(bank_conflict & lookup_grant);
  assign config_grant = post_grant & post_is_config;
  assign post_sequenced = post_grant & !post_is_config;

  // credit counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_credit <= 5'(RESULT_FIFO_DEPTH);
      record_credit <= 6'(RECORD_QUEUE_DEPTH);
      unacknowledged <= '0;
      wbuf_credit <= 4'(WBUF_DEPTH);
      list_credit <= 5'(LIST_ENTRIES);
    end else begin
      result_credit <= result_credit - 5'(lookup_grant) + 5'(result_free);

      // the resync record is the first one charged after the FIFO was emptied
      if (resync_issue) begin
        record_credit <= 6'(RECORD_QUEUE_DEPTH - 1);
        unacknowledged <= ACK_COUNT_BITS'(1);
      end else begin
        record_credit <= record_credit - 6'(lookup_grant) - 6'(post_grant) + 6'(rec_none) + record_pops;
        unacknowledged <= unacknowledged + ACK_COUNT_BITS'(lookup_grant) + ACK_COUNT_BITS'(post_grant)
                        - ACK_COUNT_BITS'(rec_none) - ACK_COUNT_BITS'(rec_ack);
      end

      wbuf_credit <= wbuf_credit - 4'(post_sequenced) + 4'(wbuf_free);

      // a flush frees the list without returns
      if (resync_issue || (config_grant && flush_requested)) begin
        list_credit <= 5'(LIST_ENTRIES);
      end else begin
        list_credit <= list_credit - 5'(post_grant && post_is_wild && !list_missing) + 5'(list_free);
      end
    end
  end

  // bank selection
  logic [BANKS-1:0] lookup_here;
  logic [BANKS-1:0] post_here;
  logic [BANKS-1:0] config_here;
  logic [BANKS-1:0] inject_here;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lookup_here[b] = lookup_grant && (lookup_bank == BANK_BITS'(b));
      post_here[b] = post_grant && post_is_exact && (post_bank == BANK_BITS'(b));
      inject_here[b] = !resync_issue && inject_requested && (inject_target == 3'(b));
      config_here[b] = resync_issue || (config_grant && (flush_requested || inject_here[b]));
    end
  end

  // E1 valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_op_valid <= '0;
      op_lkp_valid <= 1'b0;
      op_pst_valid <= 1'b0;
    end else begin
      bank_op_valid <= lookup_here | post_here | config_here;
      op_lkp_valid <= lookup_grant;
      op_pst_valid <= post_grant | resync_issue;
    end
  end

  // E1 bank ports
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (lookup_here[b]) begin
        bank_op_kind[b] <= BOP_LOOKUP;
      end else if (post_here[b]) begin
        bank_op_kind[b] <= BOP_POST;
      end else begin
        bank_op_kind[b] <= BOP_CONFIG;
      end
      bank_op_set[b] <= lookup_here[b] ? lookup_set : post_set;
      bank_op_key[b] <= lookup_here[b] ? lookup_key : post_key;
      bank_op_inject[b] <= inject_here[b];
    end
  end

  // E1 wildcard partition bus
  always_ff @(posedge clk) begin
    op_lkp_key <= lookup_key;
    op_lkp_msg <= lookup_msg;
    op_lkp_bank <= lookup_bank;
    op_lkp_set <= lookup_set;

    op_pst_kind <= resync_issue ? POP_CONFIG : post_kind;
    op_pst_opcode <= post_opcode;
    op_pst_key <= post_key;
    op_pst_mask <= post_mask;
    op_pst_anysrc <= post_opcode == OPC_POST_ANY;
    op_pst_no_list <= list_missing;
    op_pst_handle <= post_descriptor[PST_HANDLE_MSB -: HANDLE_BITS];
    op_pst_gen <= post_descriptor[PST_GEN_MSB -: GEN_BITS];
    op_pst_seq <= next_seq;
    op_pst_bank <= post_bank;
    op_pst_set <= post_set;

    op_cfg_ack <= !resync_issue & post_descriptor[CFG_ACK];
    op_cfg_resume <= !resync_issue & post_descriptor[CFG_RESUME];
    op_cfg_flush <= resync_issue | flush_requested;
    op_cfg_resync <= resync_issue;
    op_cfg_cause <= resync_cause;
    op_cfg_inject <= !resync_issue & inject_requested & (inject_target == INJ_TARGET_HANDLE);
  end

  // injection fields lie inside the key bits of a configuration descriptor
  assign op_cfg_inject_en0 = op_pst_key[CFG_INJ_EN0 - DESC_KEY_LSB];
  assign op_cfg_inject_bit0 = op_pst_key[CFG_INJ_BIT0_MSB - DESC_KEY_LSB -: 7];
  assign op_cfg_inject_en1 = op_pst_key[CFG_INJ_EN1 - DESC_KEY_LSB];
  assign op_cfg_inject_bit1 = op_pst_key[CFG_INJ_BIT1_MSB - DESC_KEY_LSB -: 7];

endmodule
