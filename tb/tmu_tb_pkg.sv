// Testbench helpers: stimulus words, random source and scoreboard
package tmu_tb_pkg;
  import tmu_pkg::*;
  import tmu_model_pkg::*;

  // The bench draws from its own generator so that a run is the same in every simulator and start state.
  class tmu_random;
    bit [31:0] state;

    function new(bit [31:0] seed = 32'h1234_5678);
      state = seed == 0 ? 32'h1 : seed;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int n);
      return n <= 1 ? 0 : int'(next() % n);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // key aimed at a bank and set: the low ten tag bits cancel the rest of the fold
  function automatic bit [63:0] aimed_key(bit [15:0] ctx, bit [15:0] src, bit [21:0] tag_high,
                                          bit [1:0] bank, bit [7:0] set, bit [9:0] seed);
    bit [63:0] key = {ctx, src, tag_high, 10'b0};
    bit [9:0] fold = hash_key(key, seed);
    key[9:0] = fold ^ {set, bank};
    return key;
  endfunction

  // descriptors
  function automatic logic [127:0] post_word(bit [1:0] opcode, bit [7:0] gen, bit [63:0] key,
                                             bit [21:0] handle, bit [31:0] mask);
    logic [127:0] d = '0;
    d[PST_OPC_MSB -: 2] = opcode;
    d[PST_GEN_MSB -: GEN_BITS] = gen;
    d[PST_CTX_MSB -: CTX_BITS] = key[63:48];
    d[PST_SRC_MSB -: SRC_BITS] = key[47:32];
    d[PST_TAG_MSB -: TAG_BITS] = key[31:0];
    d[PST_HANDLE_MSB -: HANDLE_BITS] = handle;
    d[PST_MASK_MSB -: 32] = mask;
    return d;
  endfunction

  function automatic logic [127:0] lookup_word(bit [63:0] key, bit [21:0] msg);
    logic [127:0] d = '0;
    d[LKP_CTX_MSB -: CTX_BITS] = key[63:48];
    d[LKP_SRC_MSB -: SRC_BITS] = key[47:32];
    d[LKP_TAG_MSB -: TAG_BITS] = key[31:0];
    d[LKP_MSG_MSB -: MSG_BITS] = msg;
    return d;
  endfunction

  function automatic logic [127:0] config_word();
    logic [127:0] d = '0;
    d[PST_OPC_MSB -: 2] = OPC_CONFIG;
    return d;
  endfunction

  // the resync number names the resync that ack and resume answer
  function automatic logic [127:0] config_answer(bit ack, bit [7:0] gen, bit resume,
                                                 bit [RESYNC_NUMBER_BITS-1:0] number);
    logic [127:0] d = config_word();
    d[PST_GEN_MSB -: GEN_BITS] = gen;
    d[CFG_ACK] = ack;
    d[CFG_RESUME] = resume;
    d[CFG_RESYNC_NUMBER_MSB -: RESYNC_NUMBER_BITS] = number;
    return d;
  endfunction

  function automatic logic [127:0] config_resume(bit [7:0] gen, bit [9:0] seed,
                                                 bit [RESYNC_NUMBER_BITS-1:0] number);
    logic [127:0] d = config_answer(1, gen, 1, number);
    d[CFG_SET_ENABLE] = 1;
    d[CFG_ENABLE] = 1;
    d[CFG_SET_SEED] = 1;
    d[CFG_SEED_MSB -: SEED_BITS] = seed;
    return d;
  endfunction

  function automatic logic [127:0] config_ack(bit [7:0] gen, bit [RESYNC_NUMBER_BITS-1:0] number);
    return config_answer(1, gen, 0, number);
  endfunction

  function automatic logic [127:0] config_flush();
    logic [127:0] d = config_word();
    d[CFG_FLUSH] = 1;
    return d;
  endfunction

  function automatic logic [127:0] config_inject(bit [2:0] target, bit en0, bit [6:0] bit0,
                                                 bit en1, bit [6:0] bit1);
    logic [127:0] d = config_word();
    d[CFG_INJECT] = 1;
    d[CFG_INJ_TARGET_MSB -: 3] = target;
    d[CFG_INJ_EN0] = en0;
    d[CFG_INJ_BIT0_MSB -: 7] = bit0;
    d[CFG_INJ_EN1] = en1;
    d[CFG_INJ_BIT1_MSB -: 7] = bit1;
    return d;
  endfunction

  // the generation tells whether software has read the newest reject or fence record, and the
  // number names the resync that the write answers
  function automatic logic [127:0] config_fence(bit [7:0] gen, bit flush, bit [RESYNC_NUMBER_BITS-1:0] number);
    logic [127:0] d = config_word();
    d[PST_GEN_MSB -: GEN_BITS] = gen;
    d[CFG_FLUSH] = flush;
    d[CFG_FENCE] = 1;
    d[CFG_RESYNC_NUMBER_MSB -: RESYNC_NUMBER_BITS] = number;
    return d;
  endfunction

  function automatic logic [127:0] config_enable(bit enable);
    logic [127:0] d = config_word();
    d[CFG_SET_ENABLE] = 1;
    d[CFG_ENABLE] = enable;
    return d;
  endfunction

  function automatic logic [127:0] config_seed(bit [9:0] seed);
    logic [127:0] d = config_word();
    d[CFG_SET_SEED] = 1;
    d[CFG_SEED_MSB -: SEED_BITS] = seed;
    return d;
  endfunction

  function automatic logic [127:0] config_sequence(bit [23:0] seq);
    logic [127:0] d = config_word();
    d[CFG_SEQ_PRESET] = 1;
    d[CFG_SEQ_MSB -: SEQ_BITS] = seq;
    return d;
  endfunction

  function automatic string show_result(logic [63:0] r);
    return $sformatf("msg %0h handle %0h hit %0b wild %0b corr %0b fatal %0b seq %0h",
                     r[RES_MSG_MSB -: MSG_BITS], r[RES_HANDLE_MSB -: HANDLE_BITS], r[RES_HIT],
                     r[RES_WILD], r[RES_CORR], r[RES_FATAL], r[RES_SEQ_MSB -: 16]);
  endfunction

  function automatic string show_record(logic [95:0] r);
    case (r[REC_KIND_MSB -: 2])
      REC_MISS: return $sformatf("miss gen %0d key %h msg %0h", r[REC_GEN_MSB -: 8],
                                 r[REC_KEY_MSB -: 64], r[REC_MSG_MSB -: MSG_BITS]);
      REC_REJECT: return $sformatf("reject gen %0d handle %0h reason %0d seq %0h opcode %0d",
                                   r[REC_GEN_MSB -: 8], r[REC_HANDLE_MSB -: HANDLE_BITS],
                                   r[REC_REASON_MSB -: 4], r[REC_SEQ_MSB -: SEQ_BITS], r[REC_OPC_MSB -: 2]);
      REC_RESYNC: return $sformatf("resync gen %0d cause %0d number %0d", r[REC_GEN_MSB -: 8], r[REC_CAUSE_MSB -: 2],
                                   r[REC_RESYNC_NUMBER_MSB -: RESYNC_NUMBER_BITS]);
      default: return $sformatf("fence gen %0d%s", r[REC_GEN_MSB -: 8], r[85:0] == 0 ? "" : $sformatf(" body %h", r[85:0]));
    endcase
  endfunction

  // The scoreboard keeps one model for each order of events that the ports cannot tell apart.
  // A model is dropped when an output disagrees with it, and merged when it equals another.
  class tmu_scoreboard;
    tmu_model branch[$];
    tmu_model draining[$];
    int max_branches;
    int uncertain_posts;
    string why;

    function new();
      tmu_model m = new();
      branch.push_back(m);
      max_branches = 16;
      uncertain_posts = 0;
      why = "";
    endfunction

    function tmu_model main();
      return branch[0];
    endfunction

    function void merge();
      for (int i = branch.size() - 1; i > 0; i--) begin
        for (int j = 0; j < i; j++) begin
          if (branch[i].same_as(branch[j])) begin
            branch.delete(i);
            break;
          end
        end
      end
    endfunction

    function bit lookup(logic [127:0] hdr, int t);
      foreach (branch[i]) branch[i].do_lookup(hdr, t);
      if (branch.size() > 1) merge();
      return 1;
    endfunction

    function bit post(logic [127:0] desc, int t);
      tmu_model grown[$];
      foreach (branch[i]) begin
        if (branch[i].post_is_uncertain(desc, t)) begin
          tmu_model c = branch[i].clone();
          c.do_post(desc, t, 1);
          grown.push_back(c);
          uncertain_posts++;
        end
        branch[i].do_post(desc, t, 0);
      end
      foreach (grown[i]) branch.push_back(grown[i]);
      if (branch.size() > 1) merge();
      if (branch.size() > max_branches) begin
        why = $sformatf("more than %0d open orders of events", max_branches);
        return 0;
      end
      return 1;
    endfunction

    function void resync(bit [1:0] cause, bit any_cause);
      foreach (branch[i]) branch[i].resync(cause, any_cause);
    endfunction

    function void host_reset_resync();
      foreach (branch[i]) branch[i].host_reset_resync();
      if (branch.size() > 1) merge();
    endfunction

    // core reset: the state goes, and records already on their way to the host may still arrive
    function void core_reset();
      tmu_model m = new();
      draining = branch;
      branch.delete();
      branch.push_back(m);
    endfunction

    function bit results_due();
      foreach (branch[i]) if (branch[i].results.size() != 0) return 1;
      return 0;
    endfunction

    function bit records_due();
      foreach (branch[i]) if (branch[i].records.size() != 0) return 1;
      return 0;
    endfunction

    function bit check_result(logic [63:0] d);
      tmu_model keep[$];
      foreach (branch[i]) begin
        if (branch[i].results.size() != 0
            && ((d ^ branch[i].results[0].value) & branch[i].results[0].care) === 64'b0)
          keep.push_back(branch[i]);
      end
      if (keep.size() == 0) begin
        if (branch[0].results.size() == 0)
          why = $sformatf("result %s with none due", show_result(d));
        else
          why = $sformatf("result %s, expected %s (care %h)", show_result(d),
                          show_result(branch[0].results[0].value), branch[0].results[0].care);
        return 0;
      end
      foreach (keep[i]) void'(keep[i].results.pop_front());
      branch = keep;
      return 1;
    endfunction

    function bit check_record(logic [95:0] d);
      tmu_model keep[$];
      foreach (branch[i]) begin
        if (branch[i].records.size() != 0
            && ((d ^ branch[i].records[0].value) & branch[i].records[0].care) === 96'b0)
          keep.push_back(branch[i]);
      end
      if (keep.size() != 0) begin
        foreach (keep[i]) void'(keep[i].records.pop_front());
        branch = keep;
        draining.delete();
        return 1;
      end
      foreach (draining[i]) begin
        if (draining[i].records.size() != 0 && draining[i].records[0].value === d)
          keep.push_back(draining[i]);
      end
      if (keep.size() != 0) begin
        foreach (keep[i]) void'(keep[i].records.pop_front());
        draining = keep;
        return 1;
      end
      if (branch[0].records.size() == 0)
        why = $sformatf("record %s with none due", show_record(d));
      else
        why = $sformatf("record %s, expected %s", show_record(d), show_record(branch[0].records[0].value));
      return 0;
    endfunction
  endclass

endpackage
