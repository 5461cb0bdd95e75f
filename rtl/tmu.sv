// Sokoto-TMU top level.
// Lookups and posts are buffered at their pins, hashed and arbitrated, and each
// granted cycle goes from registers to the four match banks and the wildcard
// partition. Results return through a buffer at the east edge, and records
// cross to hst_clk in an asynchronous FIFO. After either reset the input ports
// stay closed until the resync configuration has been issued.
module tmu
  import tmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hst_clk,
  input  logic hst_rst_n,

  input  logic lkp_valid,
  output logic lkp_ready,
  input  logic [127:0] lkp_data,

  input  logic pst_valid,
  output logic pst_ready,
  input  logic [127:0] pst_data,

  output logic res_valid,
  input  logic res_ready,
  output logic [63:0] res_data,

  output logic [3:0] sts_ecc_corr,
  output logic sts_ecc_fatal,

  output logic hst_rec_valid,
  input  logic hst_rec_ready,
  output logic [95:0] hst_rec_data,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam int LOOKUP_WIDTH = SEED_BITS + KEY_BITS + MSG_BITS;
  localparam int POST_WIDTH = SEED_BITS + 128;

  // resets
  logic core_rst_n;
  logic host_running;
  logic record_rst_n;
  logic host_rst_n;
  logic host_port_rst_n;
  logic port_rst_n;
  logic ports_clear;

  tmu_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  // The core keeps running through a host reset, so it takes hst_rst_n only
  // through a two-flop synchronizer, on the fall as well as the rise. A fall
  // that reached the grants directly could split a transfer or a credit
  // between registers that see it at different times.
  tmu_sync u_host_reset_core_sync (
    .clk(clk),
    .d  (hst_rst_n),
    .q  (host_running)
  );

  // The record FIFO's write side is reset by either reset, and the host side
  // is reset and released only after it. A host side released first could
  // still hold a stale write pointer in its synchronizers and read a record
  // that was lost, and one reset first would send its cleared read pointer to
  // a write side that still counts pops.
  assign record_rst_n = core_rst_n & (host_running | scan_mode);

  tmu_reset_sync u_host_reset_sync (
    .clk      (hst_clk),
    .rst_in_n (record_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(host_rst_n)
  );

  // The input ports close on a reset synchronizer of their own, so that the
  // path to lkp_ready and pst_ready does not start at the core reset's wide net.
  // It asserts and releases with u_core_reset_sync.
  tmu_reset_sync u_port_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(port_rst_n)
  );

  assign ports_clear = port_rst_n & (host_running | scan_mode);

  // hst_rec_valid falls at once with hst_rst_n, ahead of the host side's reset
  tmu_reset_sync u_host_port_reset_sync (
    .clk      (hst_clk),
    .rst_in_n (hst_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(host_port_rst_n)
  );

  // pin buffers
  logic [SEED_BITS-1:0] lookup_pin_fold;
  logic [SEED_BITS-1:0] post_pin_fold;
  logic open_next;
  logic lookup_valid;
  logic [SEED_BITS-1:0] lookup_fold;
  logic [KEY_BITS-1:0] lookup_key;
  logic [MSG_BITS-1:0] lookup_msg;
  logic lookup_grant;
  logic post_valid;
  logic [SEED_BITS-1:0] post_fold;
  logic [127:0] post_descriptor;
  logic post_grant;

  // Each word is stored with its key's fold, so the arbiter only adds the seed.
  tmu_hash u_lookup_hash (
    .key (lkp_data[LKP_CTX_MSB -: KEY_BITS]),
    .fold(lookup_pin_fold)
  );

  tmu_hash u_post_hash (
    .key (pst_data[PST_CTX_MSB -: KEY_BITS]),
    .fold(post_pin_fold)
  );

  tmu_ingress #(
    .WIDTH(LOOKUP_WIDTH)
  ) u_lookup_ingress (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .reset_clear(ports_clear),
    .open_next  (open_next),
    .in_valid   (lkp_valid),
    .in_ready   (lkp_ready),
    .in_data    ({lookup_pin_fold, lkp_data[LKP_CTX_MSB -: KEY_BITS + MSG_BITS]}),
    .head_valid (lookup_valid),
    .head_data  ({lookup_fold, lookup_key, lookup_msg}),
    .head_take  (lookup_grant)
  );

  tmu_ingress #(
    .WIDTH(POST_WIDTH)
  ) u_post_ingress (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .reset_clear(ports_clear),
    .open_next  (open_next),
    .in_valid   (pst_valid),
    .in_ready   (pst_ready),
    .in_data    ({post_pin_fold, pst_data}),
    .head_valid (post_valid),
    .head_data  ({post_fold, post_descriptor}),
    .head_take  (post_grant)
  );

  // control
  logic config_grant;
  logic post_sequenced;
  logic results_home;
  logic enable;
  logic [SEED_BITS-1:0] seed;
  logic [SEQ_BITS-1:0] next_seq;
  logic open;
  logic drained;
  logic resync_pending;
  logic resync_issue;
  logic [1:0] resync_cause;

  tmu_control u_control (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .record_rst_n   (record_rst_n),
    .lookup_grant   (lookup_grant),
    .post_grant     (post_grant),
    .config_grant   (config_grant),
    .post_sequenced (post_sequenced),
    .results_home   (results_home),
    .post_descriptor(post_descriptor),
    .enable         (enable),
    .seed           (seed),
    .next_seq       (next_seq),
    .open           (open),
    .open_next      (open_next),
    .drained        (drained),
    .resync_pending (resync_pending),
    .resync_issue   (resync_issue),
    .resync_cause   (resync_cause)
  );

  // arbiter and operation bus
  logic result_free;
  logic [5:0] record_pops;
  logic [1:0] op_rec_none;
  logic [7:0] op_rec_ack;
  logic [1:0] op_wbuf_free;
  logic [1:0] op_list_free;

  logic [BANKS-1:0] bank_op_valid;
  logic [BANKS-1:0][1:0] bank_op_kind;
  logic [BANKS-1:0][SET_BITS-1:0] bank_op_set;
  logic [BANKS-1:0][KEY_BITS-1:0] bank_op_key;
  logic [BANKS-1:0] bank_op_inject;

  logic op_lkp_valid;
  logic [KEY_BITS-1:0] op_lkp_key;
  logic [MSG_BITS-1:0] op_lkp_msg;
  logic [BANK_BITS-1:0] op_lkp_bank;
  logic [SET_BITS-1:0] op_lkp_set;
  logic op_pst_valid;
  logic [1:0] op_pst_kind;
  logic [1:0] op_pst_opcode;
  logic [KEY_BITS-1:0] op_pst_key;
  logic [TAG_BITS-1:0] op_pst_mask;
  logic op_pst_anysrc;
  logic op_pst_no_list;
  logic [HANDLE_BITS-1:0] op_pst_handle;
  logic [GEN_BITS-1:0] op_pst_gen;
  logic [SEQ_BITS-1:0] op_pst_seq;
  logic [BANK_BITS-1:0] op_pst_bank;
  logic [SET_BITS-1:0] op_pst_set;
  logic op_cfg_ack;
  logic op_cfg_resume;
  logic op_cfg_flush;
  logic op_cfg_resync;
  logic [1:0] op_cfg_cause;
  logic op_cfg_inject;
  logic op_cfg_inject_en0;
  logic [6:0] op_cfg_inject_bit0;
  logic op_cfg_inject_en1;
  logic [6:0] op_cfg_inject_bit1;

  tmu_arbiter u_arbiter (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .lookup_valid      (lookup_valid),
    .lookup_fold       (lookup_fold),
    .lookup_key        (lookup_key),
    .lookup_msg        (lookup_msg),
    .post_valid        (post_valid),
    .post_fold         (post_fold),
    .post_descriptor   (post_descriptor),
    .open              (open),
    .enable            (enable),
    .drained           (drained),
    .resync_issue      (resync_issue),
    .resync_cause      (resync_cause),
    .seed              (seed),
    .next_seq          (next_seq),
    .lookup_grant      (lookup_grant),
    .post_grant        (post_grant),
    .config_grant      (config_grant),
    .post_sequenced    (post_sequenced),
    .results_home      (results_home),
    .result_free       (result_free),
    .record_pops       (record_pops),
    .rec_none          (op_rec_none),
    .rec_ack           (op_rec_ack),
    .wbuf_free         (op_wbuf_free),
    .list_free         (op_list_free),
    .bank_op_valid     (bank_op_valid),
    .bank_op_kind      (bank_op_kind),
    .bank_op_set       (bank_op_set),
    .bank_op_key       (bank_op_key),
    .bank_op_inject    (bank_op_inject),
    .op_lkp_valid      (op_lkp_valid),
    .op_lkp_key        (op_lkp_key),
    .op_lkp_msg        (op_lkp_msg),
    .op_lkp_bank       (op_lkp_bank),
    .op_lkp_set        (op_lkp_set),
    .op_pst_valid      (op_pst_valid),
    .op_pst_kind       (op_pst_kind),
    .op_pst_opcode     (op_pst_opcode),
    .op_pst_key        (op_pst_key),
    .op_pst_mask       (op_pst_mask),
    .op_pst_anysrc     (op_pst_anysrc),
    .op_pst_no_list    (op_pst_no_list),
    .op_pst_handle     (op_pst_handle),
    .op_pst_gen        (op_pst_gen),
    .op_pst_seq        (op_pst_seq),
    .op_pst_bank       (op_pst_bank),
    .op_pst_set        (op_pst_set),
    .op_cfg_ack        (op_cfg_ack),
    .op_cfg_resume     (op_cfg_resume),
    .op_cfg_flush      (op_cfg_flush),
    .op_cfg_resync     (op_cfg_resync),
    .op_cfg_cause      (op_cfg_cause),
    .op_cfg_inject     (op_cfg_inject),
    .op_cfg_inject_en0 (op_cfg_inject_en0),
    .op_cfg_inject_bit0(op_cfg_inject_bit0),
    .op_cfg_inject_en1 (op_cfg_inject_en1),
    .op_cfg_inject_bit1(op_cfg_inject_bit1)
  );

  // match banks
  logic [BANKS-1:0] clr_valid;
  logic [BANKS*SET_BITS-1:0] clr_set;
  logic [BANKS*WAYS-1:0] clr_ways;
  logic [BANKS-1:0] cand_valid;
  logic [BANKS*WAYS-1:0] cand_hit;
  logic [BANKS*WAYS*WAY_BITS-1:0] cand_way;
  logic [BANKS*WAYS*SEQ_BITS-1:0] cand_seq;
  logic [BANKS*WAYS*HANDLE_BITS-1:0] cand_handle;
  logic [BANKS*WAYS-1:0] cand_corr;
  logic [BANKS*WAYS-1:0] cand_fatal;
  logic [BANKS-1:0] pcm_valid;
  logic [BANKS-1:0] pcm_full;
  logic [BANKS*WAY_BITS-1:0] pcm_way;
  logic [BANKS-1:0] bank_ecc_corr;

  tmu_bank u_bank0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[0]),
    .scan_out      (scan_out[0]),
    .op_valid      (bank_op_valid[0]),
    .op_kind       (bank_op_kind[0]),
    .op_set        (bank_op_set[0]),
    .op_key        (bank_op_key[0]),
    .op_seq        (op_pst_seq),
    .op_handle     (op_pst_handle),
    .op_flush      (op_cfg_flush),
    .op_inject     (bank_op_inject[0]),
    .op_inject_en0 (op_cfg_inject_en0),
    .op_inject_bit0(op_cfg_inject_bit0),
    .op_inject_en1 (op_cfg_inject_en1),
    .op_inject_bit1(op_cfg_inject_bit1),
    .clr_valid     (clr_valid[0]),
    .clr_set       (clr_set[0*SET_BITS +: SET_BITS]),
    .clr_ways      (clr_ways[0*WAYS +: WAYS]),
    .cand_valid    (cand_valid[0]),
    .cand_hit      (cand_hit[0*WAYS +: WAYS]),
    .cand_way      (cand_way[0*WAYS*WAY_BITS +: WAYS*WAY_BITS]),
    .cand_seq      (cand_seq[0*WAYS*SEQ_BITS +: WAYS*SEQ_BITS]),
    .cand_handle   (cand_handle[0*WAYS*HANDLE_BITS +: WAYS*HANDLE_BITS]),
    .cand_corr     (cand_corr[0*WAYS +: WAYS]),
    .cand_fatal    (cand_fatal[0*WAYS +: WAYS]),
    .pcm_valid     (pcm_valid[0]),
    .pcm_full      (pcm_full[0]),
    .pcm_way       (pcm_way[0*WAY_BITS +: WAY_BITS]),
    .sts_ecc_corr  (bank_ecc_corr[0])
  );

  tmu_bank u_bank1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[1]),
    .scan_out      (scan_out[1]),
    .op_valid      (bank_op_valid[1]),
    .op_kind       (bank_op_kind[1]),
    .op_set        (bank_op_set[1]),
    .op_key        (bank_op_key[1]),
    .op_seq        (op_pst_seq),
    .op_handle     (op_pst_handle),
    .op_flush      (op_cfg_flush),
    .op_inject     (bank_op_inject[1]),
    .op_inject_en0 (op_cfg_inject_en0),
    .op_inject_bit0(op_cfg_inject_bit0),
    .op_inject_en1 (op_cfg_inject_en1),
    .op_inject_bit1(op_cfg_inject_bit1),
    .clr_valid     (clr_valid[1]),
    .clr_set       (clr_set[1*SET_BITS +: SET_BITS]),
    .clr_ways      (clr_ways[1*WAYS +: WAYS]),
    .cand_valid    (cand_valid[1]),
    .cand_hit      (cand_hit[1*WAYS +: WAYS]),
    .cand_way      (cand_way[1*WAYS*WAY_BITS +: WAYS*WAY_BITS]),
    .cand_seq      (cand_seq[1*WAYS*SEQ_BITS +: WAYS*SEQ_BITS]),
    .cand_handle   (cand_handle[1*WAYS*HANDLE_BITS +: WAYS*HANDLE_BITS]),
    .cand_corr     (cand_corr[1*WAYS +: WAYS]),
    .cand_fatal    (cand_fatal[1*WAYS +: WAYS]),
    .pcm_valid     (pcm_valid[1]),
    .pcm_full      (pcm_full[1]),
    .pcm_way       (pcm_way[1*WAY_BITS +: WAY_BITS]),
    .sts_ecc_corr  (bank_ecc_corr[1])
  );

  tmu_bank u_bank2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[2]),
    .scan_out      (scan_out[2]),
    .op_valid      (bank_op_valid[2]),
    .op_kind       (bank_op_kind[2]),
    .op_set        (bank_op_set[2]),
    .op_key        (bank_op_key[2]),
    .op_seq        (op_pst_seq),
    .op_handle     (op_pst_handle),
    .op_flush      (op_cfg_flush),
    .op_inject     (bank_op_inject[2]),
    .op_inject_en0 (op_cfg_inject_en0),
    .op_inject_bit0(op_cfg_inject_bit0),
    .op_inject_en1 (op_cfg_inject_en1),
    .op_inject_bit1(op_cfg_inject_bit1),
    .clr_valid     (clr_valid[2]),
    .clr_set       (clr_set[2*SET_BITS +: SET_BITS]),
    .clr_ways      (clr_ways[2*WAYS +: WAYS]),
    .cand_valid    (cand_valid[2]),
    .cand_hit      (cand_hit[2*WAYS +: WAYS]),
    .cand_way      (cand_way[2*WAYS*WAY_BITS +: WAYS*WAY_BITS]),
    .cand_seq      (cand_seq[2*WAYS*SEQ_BITS +: WAYS*SEQ_BITS]),
    .cand_handle   (cand_handle[2*WAYS*HANDLE_BITS +: WAYS*HANDLE_BITS]),
    .cand_corr     (cand_corr[2*WAYS +: WAYS]),
    .cand_fatal    (cand_fatal[2*WAYS +: WAYS]),
    .pcm_valid     (pcm_valid[2]),
    .pcm_full      (pcm_full[2]),
    .pcm_way       (pcm_way[2*WAY_BITS +: WAY_BITS]),
    .sts_ecc_corr  (bank_ecc_corr[2])
  );

  tmu_bank u_bank3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[3]),
    .scan_out      (scan_out[3]),
    .op_valid      (bank_op_valid[3]),
    .op_kind       (bank_op_kind[3]),
    .op_set        (bank_op_set[3]),
    .op_key        (bank_op_key[3]),
    .op_seq        (op_pst_seq),
    .op_handle     (op_pst_handle),
    .op_flush      (op_cfg_flush),
    .op_inject     (bank_op_inject[3]),
    .op_inject_en0 (op_cfg_inject_en0),
    .op_inject_bit0(op_cfg_inject_bit0),
    .op_inject_en1 (op_cfg_inject_en1),
    .op_inject_bit1(op_cfg_inject_bit1),
    .clr_valid     (clr_valid[3]),
    .clr_set       (clr_set[3*SET_BITS +: SET_BITS]),
    .clr_ways      (clr_ways[3*WAYS +: WAYS]),
    .cand_valid    (cand_valid[3]),
    .cand_hit      (cand_hit[3*WAYS +: WAYS]),
    .cand_way      (cand_way[3*WAYS*WAY_BITS +: WAYS*WAY_BITS]),
    .cand_seq      (cand_seq[3*WAYS*SEQ_BITS +: WAYS*SEQ_BITS]),
    .cand_handle   (cand_handle[3*WAYS*HANDLE_BITS +: WAYS*HANDLE_BITS]),
    .cand_corr     (cand_corr[3*WAYS +: WAYS]),
    .cand_fatal    (cand_fatal[3*WAYS +: WAYS]),
    .pcm_valid     (pcm_valid[3]),
    .pcm_full      (pcm_full[3]),
    .pcm_way       (pcm_way[3*WAY_BITS +: WAY_BITS]),
    .sts_ecc_corr  (bank_ecc_corr[3])
  );

  // wildcard and merge partition
  logic wild_res_valid;
  logic [63:0] wild_res_data;
  logic wild_rec_valid;
  logic [95:0] wild_rec_data;
  logic wild_rec_ready;
  logic wild_ecc_fatal;

  tmu_wild u_wild (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4]),
    .op_lkp_valid      (op_lkp_valid),
    .op_lkp_key        (op_lkp_key),
    .op_lkp_msg        (op_lkp_msg),
    .op_lkp_bank       (op_lkp_bank),
    .op_lkp_set        (op_lkp_set),
    .op_pst_valid      (op_pst_valid),
    .op_pst_kind       (op_pst_kind),
    .op_pst_opcode     (op_pst_opcode),
    .op_pst_key        (op_pst_key),
    .op_pst_mask       (op_pst_mask),
    .op_pst_anysrc     (op_pst_anysrc),
    .op_pst_no_list    (op_pst_no_list),
    .op_pst_handle     (op_pst_handle),
    .op_pst_gen        (op_pst_gen),
    .op_pst_seq        (op_pst_seq),
    .op_pst_bank       (op_pst_bank),
    .op_pst_set        (op_pst_set),
    .op_cfg_ack        (op_cfg_ack),
    .op_cfg_resume     (op_cfg_resume),
    .op_cfg_flush      (op_cfg_flush),
    .op_cfg_resync     (op_cfg_resync),
    .op_cfg_cause      (op_cfg_cause),
    .op_cfg_inject     (op_cfg_inject),
    .op_cfg_inject_en0 (op_cfg_inject_en0),
    .op_cfg_inject_bit0(op_cfg_inject_bit0),
    .op_cfg_inject_en1 (op_cfg_inject_en1),
    .op_cfg_inject_bit1(op_cfg_inject_bit1),
    .cand_valid        (cand_valid),
    .cand_hit          (cand_hit),
    .cand_way          (cand_way),
    .cand_seq          (cand_seq),
    .cand_handle       (cand_handle),
    .cand_corr         (cand_corr),
    .cand_fatal        (cand_fatal),
    .pcm_valid         (pcm_valid),
    .pcm_full          (pcm_full),
    .pcm_way           (pcm_way),
    .clr_valid         (clr_valid),
    .clr_set           (clr_set),
    .clr_ways          (clr_ways),
    .res_valid         (wild_res_valid),
    .res_data          (wild_res_data),
    .res_credit        (result_free),
    .rec_valid         (wild_rec_valid),
    .rec_data          (wild_rec_data),
    .rec_ready         (wild_rec_ready),
    .op_rec_none       (op_rec_none),
    .op_rec_ack        (op_rec_ack),
    .op_wbuf_free      (op_wbuf_free),
    .op_list_free      (op_list_free),
    .sts_ecc_fatal     (wild_ecc_fatal)
  );

  // the top's own chains are stitched in layout
  assign scan_out[7:6] = 2'b00;

  // results
  tmu_result_buffer u_result_buffer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .reset_clear(core_rst_n),
    .in_valid   (wild_res_valid),
    .in_data    (wild_res_data),
    .out_valid  (res_valid),
    .out_ready  (res_ready),
    .out_data   (res_data),
    .credit     (result_free)
  );

  // records
  tmu_record_fifo u_record_fifo (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .write_rst_n   (record_rst_n),
    .scan_mode     (scan_mode),
    .resync_pending(resync_pending),
    .resync_issue  (resync_issue),
    .rec_valid     (wild_rec_valid),
    .rec_data      (wild_rec_data),
    .rec_ready     (wild_rec_ready),
    .record_pops   (record_pops),
    .hst_clk       (hst_clk),
    .host_rst_n    (host_rst_n),
    .host_port_rst_n(host_port_rst_n),
    .out_valid     (hst_rec_valid),
    .out_ready     (hst_rec_ready),
    .out_data      (hst_rec_data)
  );

  // Status registers at the east end. They are kept although the base banks
  // drive sts_ecc_corr low, because the respin reuses them.
  logic [BANKS-1:0] ecc_corr_q;
  logic ecc_fatal_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ecc_corr_q <= '0;
      ecc_fatal_q <= 1'b0;
    end else begin
      ecc_corr_q <= bank_ecc_corr;
      ecc_fatal_q <= wild_ecc_fatal;
    end
  end

  // status reads 0 from the moment rst_n falls
  assign sts_ecc_corr = ecc_corr_q & {BANKS{core_rst_n}};
  assign sts_ecc_fatal = ecc_fatal_q & core_rst_n;

endmodule
