// Transaction-level reference model of the tag-matching engine
package tmu_model_pkg;
  import tmu_pkg::*;

  // a clear reaches the bank's valid flops this many cycles after the operation that caused it
  localparam int CLEAR_WINDOW = 12;

  // lookups this close behind a rejected post may still read its stored word
  localparam int REJECTED_WORD_WINDOW = 3;

  // a list credit given back at edge t is free for a wildcard post from edge t + 8 on
  localparam int LIST_FREE_WINDOW = 8;

  typedef struct packed {
    logic [63:0] value;
    logic [63:0] care;
  } result_check_t;

  typedef struct packed {
    logic [95:0] value;
    logic [95:0] care;
  } record_check_t;

  typedef struct packed {
    bit valid;
    bit [63:0] key;
    bit [23:0] seq;
    bit [21:0] handle;
    bit [127:0] flips;
    bit fatal_clear;
    int cleared_at;
  } way_t;

  typedef struct packed {
    bit [63:0] key;
    bit anysrc;
    bit [31:0] mask;
    bit [23:0] seq;
    bit [21:0] handle;
    bit [127:0] flips;
    bit from_wild;
  } list_entry_t;

  typedef struct packed {
    bit all;
    bit [1:0] bank;
    bit [7:0] set;
  } history_t;

  typedef struct packed {
    bit armed;
    bit en0;
    bit [6:0] bit0;
    bit en1;
    bit [6:0] bit1;
  } inject_t;

  // hashing and field access
  function automatic bit [9:0] hash_key(bit [63:0] key, bit [9:0] seed);
    return key[9:0] ^ key[19:10] ^ key[29:20] ^ key[39:30] ^ key[49:40] ^ key[59:50]
           ^ {6'b0, key[63:60]} ^ seed;
  endfunction

  function automatic bit [1:0] key_bank(bit [63:0] key, bit [9:0] seed);
    bit [9:0] h = hash_key(key, seed);
    return h[1:0];
  endfunction

  function automatic bit [7:0] key_set(bit [63:0] key, bit [9:0] seed);
    bit [9:0] h = hash_key(key, seed);
    return h[9:2];
  endfunction

  function automatic bit [63:0] post_key(logic [127:0] desc);
    return {desc[PST_CTX_MSB -: CTX_BITS], desc[PST_SRC_MSB -: SRC_BITS], desc[PST_TAG_MSB -: TAG_BITS]};
  endfunction

  function automatic bit [63:0] lookup_key(logic [127:0] hdr);
    return {hdr[LKP_CTX_MSB -: CTX_BITS], hdr[LKP_SRC_MSB -: SRC_BITS], hdr[LKP_TAG_MSB -: TAG_BITS]};
  endfunction

  function automatic bit post_is_exact(logic [127:0] desc);
    return desc[PST_OPC_MSB -: 2] == OPC_POST && desc[PST_MASK_MSB -: 32] == 32'hffff_ffff;
  endfunction

  // a is older than b
  function automatic bit seq_older(bit [23:0] a, bit [23:0] b);
    bit [23:0] d = b - a;
    return d < 24'h80_0000;
  endfunction

  function automatic int count_flips(bit [127:0] flips, int width);
    int n = 0;
    for (int i = 0; i < width; i++) n += flips[i];
    return n;
  endfunction

  function automatic bit [127:0] inject_mask(inject_t inj);
    bit [127:0] m = '0;
    if (inj.en0) m[inj.bit0] = 1'b1;
    if (inj.en1) m[inj.bit1] = 1'b1;
    return m;
  endfunction

  class tmu_model;
    way_t bank[];
    list_entry_t list[$];
    history_t history[$];
    int quarter[4];
    bit [23:0] seq_next;
    bit [7:0] gen_count;
    bit [7:0] ack;
    bit resumed;
    bit [RESYNC_NUMBER_BITS-1:0] resync_number;
    // newest rejected-post or fence record since the resync, until a generation acknowledges it
    bit reject_made;
    bit [7:0] reject_number;
    // edges at which list credits were given back, oldest first
    int list_freed_at[$];
    bit enable;
    bit [9:0] seed;
    bit fatal;
    bit corrected_read[BANKS];
    inject_t inject[5];

    result_check_t results[$];
    record_check_t records[$];

    // counters the bench reads
    int posts_kept;
    int posts_rejected;
    int posts_dropped;
    int posts_unresumed;
    int lookups_hit;
    int lookups_missed;
    int fences_made;
    int fences_skipped;
    bit last_kept;
    bit last_dropped;
    bit [3:0] last_reason;

    function new();
      bank = new[BANKS * SETS * WAYS];
      power_on();
    endfunction

    function int way_index(int b, int s, int w);
      return (b * SETS + s) * WAYS + w;
    endfunction

    function void power_on();
      foreach (bank[i]) begin
        bank[i] = '0;
        bank[i].cleared_at = -1000000;
      end
      list.delete();
      list_freed_at.delete();
      history.delete();
      foreach (quarter[q]) quarter[q] = 0;
      seq_next = 0;
      gen_count = 0;
      ack = 0;
      resumed = 0;
      resync_number = 0;
      reject_made = 0;
      reject_number = 0;
      enable = 0;
      seed = 0;
      fatal = 0;
      foreach (corrected_read[i]) corrected_read[i] = 0;
      foreach (inject[i]) inject[i] = '{default: 0};
      results.delete();
      records.delete();
      posts_kept = 0;
      posts_rejected = 0;
      posts_dropped = 0;
      posts_unresumed = 0;
      lookups_hit = 0;
      lookups_missed = 0;
      fences_made = 0;
      fences_skipped = 0;
      last_kept = 0;
      last_dropped = 0;
      last_reason = 0;
    endfunction

    function tmu_model clone();
      tmu_model c = new();
      c.bank = bank;
      c.list = list;
      c.list_freed_at = list_freed_at;
      c.history = history;
      c.quarter = quarter;
      c.seq_next = seq_next;
      c.gen_count = gen_count;
      c.ack = ack;
      c.resumed = resumed;
      c.resync_number = resync_number;
      c.reject_made = reject_made;
      c.reject_number = reject_number;
      c.enable = enable;
      c.seed = seed;
      c.fatal = fatal;
      c.corrected_read = corrected_read;
      c.inject = inject;
      c.results = results;
      c.records = records;
      c.posts_kept = posts_kept;
      c.posts_rejected = posts_rejected;
      c.posts_dropped = posts_dropped;
      c.posts_unresumed = posts_unresumed;
      c.lookups_hit = lookups_hit;
      c.lookups_missed = lookups_missed;
      c.fences_made = fences_made;
      c.fences_skipped = fences_skipped;
      c.last_kept = last_kept;
      c.last_dropped = last_dropped;
      c.last_reason = last_reason;
      return c;
    endfunction

    // Two states are the same when they hold the same entries and owe the same outputs.
    // Way numbers are compared as sets, because only occupancy is visible.
    function bit same_as(tmu_model o);
      if (list.size() != o.list.size() || history.size() != o.history.size()) return 0;
      if (list_freed_at != o.list_freed_at) return 0;
      if (results.size() != o.results.size() || records.size() != o.records.size()) return 0;
      if (seq_next != o.seq_next || gen_count != o.gen_count || ack != o.ack) return 0;
      if (resumed != o.resumed || enable != o.enable || seed != o.seed || fatal != o.fatal) return 0;
      if (resync_number != o.resync_number || reject_made != o.reject_made || reject_number != o.reject_number) return 0;
      foreach (quarter[q]) if (quarter[q] != o.quarter[q]) return 0;
      foreach (inject[i]) if (inject[i] != o.inject[i]) return 0;
      foreach (corrected_read[i]) if (corrected_read[i] != o.corrected_read[i]) return 0;
      foreach (list[i]) if (list[i] != o.list[i]) return 0;
      foreach (history[i]) if (history[i] != o.history[i]) return 0;
      foreach (results[i]) if (results[i] != o.results[i]) return 0;
      foreach (records[i]) if (records[i] != o.records[i]) return 0;
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            bit found;
            if (!bank[way_index(b, s, w)].valid) continue;
            found = 0;
            for (int v = 0; v < WAYS; v++) begin
              if (o.bank[o.way_index(b, s, v)].valid && o.bank[o.way_index(b, s, v)].seq == bank[way_index(b, s, w)].seq
                  && o.bank[o.way_index(b, s, v)].key == bank[way_index(b, s, w)].key
                  && o.bank[o.way_index(b, s, v)].handle == bank[way_index(b, s, w)].handle
                  && o.bank[o.way_index(b, s, v)].flips == bank[way_index(b, s, w)].flips) found = 1;
            end
            if (!found) return 0;
          end
          if (occupancy(b, s) != o.occupancy(b, s)) return 0;
        end
      end
      return 1;
    endfunction

    function int occupancy(int b, int s);
      int n = 0;
      for (int w = 0; w < WAYS; w++) n += bank[way_index(b, s, w)].valid;
      return n;
    endfunction

    function int unacked();
      bit [7:0] d = gen_count - ack;
      return d;
    endfunction

    function int list_wild_entries();
      int n = 0;
      foreach (list[i]) n += list[i].from_wild;
      return n;
    endfunction

    // records
    function void push_history(bit all, bit [1:0] b, bit [7:0] s);
      history_t h;
      h.all = all;
      h.bank = b;
      h.set = s;
      history.push_front(h);
      if (history.size() > HISTORY_ENTRIES) void'(history.pop_back());
    endfunction

    function void record_miss(bit [63:0] key, bit [21:0] msg, bit [1:0] b, bit [7:0] s);
      record_check_t r;
      r.value = '0;
      r.value[REC_KIND_MSB -: 2] = REC_MISS;
      r.value[REC_GEN_MSB -: 8] = gen_count;
      r.value[REC_KEY_MSB -: 64] = key;
      r.value[REC_MSG_MSB -: 22] = msg;
      r.care = '1;
      records.push_back(r);
      push_history(0, b, s);
      gen_count++;
    endfunction

    function void record_reject(bit [21:0] handle, bit [3:0] reason, bit [23:0] seq, bit [1:0] opcode);
      record_check_t r;
      r.value = '0;
      r.value[REC_KIND_MSB -: 2] = REC_REJECT;
      r.value[REC_GEN_MSB -: 8] = gen_count;
      r.value[REC_HANDLE_MSB -: 22] = handle;
      r.value[REC_REASON_MSB -: 4] = reason;
      r.value[REC_SEQ_MSB -: 24] = seq;
      r.value[REC_OPC_MSB -: 2] = opcode;
      r.care = '1;
      records.push_back(r);
      push_history(1, 0, 0);
      reject_made = 1;
      reject_number = gen_count;
      gen_count++;
    endfunction

    function void record_resync(bit [1:0] cause, bit any_cause);
      record_check_t r;
      r.value = '0;
      r.value[REC_KIND_MSB -: 2] = REC_RESYNC;
      r.value[REC_GEN_MSB -: 8] = gen_count;
      r.value[REC_CAUSE_MSB -: 2] = cause;
      r.value[REC_RESYNC_NUMBER_MSB -: RESYNC_NUMBER_BITS] = resync_number;
      r.care = '1;
      if (any_cause) r.care[REC_CAUSE_MSB -: 2] = 2'b00;
      records.push_back(r);
      push_history(1, 0, 0);
      gen_count++;
    endfunction

    function void record_fence();
      record_check_t r;
      r.value = '0;
      r.value[REC_KIND_MSB -: 2] = REC_FENCE;
      r.value[REC_GEN_MSB -: 8] = gen_count;
      r.care = '1;
      records.push_back(r);
      push_history(1, 0, 0);
      reject_made = 1;
      reject_number = gen_count;
      gen_count++;
      fences_made++;
    endfunction

    function void acknowledge(bit [7:0] g);
      bit [7:0] ahead = g - ack;
      bit [7:0] made = gen_count - ack;
      bit [7:0] to_reject = reject_number - ack;
      if (ahead > made) return;
      if (reject_made && to_reject < ahead) reject_made = 0;
      ack = g;
    endfunction

    // Records made before a flush concern every post, because the seed may have moved their keys.
    function void flush();
      foreach (bank[i]) begin
        bank[i].valid = 0;
        bank[i].fatal_clear = 0;
        bank[i].cleared_at = -1000000;
      end
      list.delete();
      list_freed_at.delete();
      foreach (quarter[q]) quarter[q] = 0;
      fatal = 0;
      foreach (history[i]) history[i].all = 1;
    endfunction

    // A host reset's resync takes the next number, and a core reset starts again at 0.
    function void resync(bit [1:0] cause, bit any_cause = 0);
      flush();
      gen_count = 0;
      ack = 0;
      history.delete();
      reject_made = 0;
      resync_number = cause == CAUSE_HOST_RESET ? resync_number + 1'b1 : '0;
      resumed = 0;
      enable = 0;
      seed = 0;
      seq_next = 0;
      record_resync(cause, any_cause);
    endfunction

    // Host reset: the records that had not reached the host are lost before the resync.
    function void host_reset_resync();
      records.delete();
      resync(CAUSE_HOST_RESET);
    endfunction

    function bit is_stale(bit exact, bit [1:0] b, bit [7:0] s, bit [7:0] g);
      bit [7:0] u = gen_count - g;
      if (u > HISTORY_ENTRIES) return 1;
      if (!exact) return u != 0;
      for (int i = 0; i < u && i < history.size(); i++) begin
        if (history[i].all) return 1;
        if (history[i].bank == b && history[i].set == s) return 1;
      end
      return 0;
    endfunction

    // the newest rejected-post or fence record lies among the post's unread records
    function bit behind_reject(bit [7:0] g);
      bit [7:0] to_reject = reject_number - g;
      bit [7:0] unread = gen_count - g;
      return reject_made && to_reject < unread;
    endfunction

    function bit window_blocks(bit [23:0] seq);
      int q = seq[23:22];
      return quarter[(q + 1) % 4] != 0 || quarter[(q + 2) % 4] != 0;
    endfunction

    function void expire_freed(int t);
      while (list_freed_at.size() != 0 && t - list_freed_at[0] >= LIST_FREE_WINDOW) void'(list_freed_at.pop_front());
    endfunction

    function int list_recently_freed(int t);
      int n = 0;
      foreach (list_freed_at[i]) n += t - list_freed_at[i] < LIST_FREE_WINDOW;
      return n;
    endfunction

    // Only the wildcard entries and the credits still on their way back hold list credits. A
    // wildcard post that needs a returning one may find it there or not. Even when the post is
    // rejected or dropped either way, the two outcomes give back a credit at different edges.
    function bit wild_post_is_uncertain(logic [127:0] desc, int t);
      bit [1:0] opcode = desc[PST_OPC_MSB -: 2];
      int live = list_wild_entries();
      if (opcode == OPC_CONFIG || opcode == OPC_INVALID || post_is_exact(desc)) return 0;
      return live < LIST_ENTRIES && live + list_recently_freed(t) >= LIST_ENTRIES;
    endfunction

    // A set may look full to the bank while a clear of one of its ways is still on its way back.
    function bit post_is_uncertain(logic [127:0] desc, int t);
      bit [63:0] key;
      int b, s, live, pending;
      if (wild_post_is_uncertain(desc, t)) return 1;
      if (desc[PST_OPC_MSB -: 2] == OPC_CONFIG || !post_is_exact(desc)) return 0;
      key = post_key(desc);
      b = key_bank(key, seed);
      s = key_set(key, seed);
      live = 0;
      pending = 0;
      for (int w = 0; w < WAYS; w++) begin
        if (bank[way_index(b, s, w)].valid) live++;
        else if (t - bank[way_index(b, s, w)].cleared_at <= CLEAR_WINDOW) pending++;
      end
      return live < WAYS && live + pending >= WAYS;
    endfunction

    // operations in acceptance order
    function void do_lookup(logic [127:0] hdr, int t);
      bit [63:0] key = lookup_key(hdr);
      bit [21:0] msg = hdr[LKP_MSG_MSB -: MSG_BITS];
      bit [1:0] b = key_bank(key, seed);
      bit [7:0] s = key_set(key, seed);
      bit fatal_seen = 0;
      bit fatal_maybe = 0;
      int bank_way = -1;
      int list_index = -1;
      bit use_list;
      result_check_t r;

      // bank ways
      for (int w = 0; w < WAYS; w++) begin
        way_t e = bank[way_index(b, s, w)];
        int n;
        if (!e.valid) begin
          if (e.fatal_clear && t - e.cleared_at <= REJECTED_WORD_WINDOW) fatal_maybe = 1;
          continue;
        end
        n = count_flips(e.flips, ENTRY_CODE_BITS);
        if (n == 1) corrected_read[b] = 1;
        if (n >= 2) begin
          fatal_seen = 1;
          fatal = 1;
          bank[way_index(b, s, w)].valid = 0;
          bank[way_index(b, s, w)].fatal_clear = 0;
          bank[way_index(b, s, w)].cleared_at = t;
          continue;
        end
        if (e.key != key) continue;
        if (bank_way < 0 || seq_older(e.seq, bank[way_index(b, s, bank_way)].seq)) bank_way = w;
      end

      // list, oldest first
      foreach (list[i]) begin
        list_entry_t l = list[i];
        bit match;
        match = l.key[63:48] == key[63:48]
                && (l.anysrc || l.key[47:32] == key[47:32])
                && ((l.key[31:0] ^ key[31:0]) & l.mask) == 0;
        if (match) begin
          list_index = i;
          break;
        end
      end

      r.value = '0;
      r.care = '1;
      r.value[RES_MSG_MSB -: MSG_BITS] = msg;
      if (bank_way < 0 && list_index < 0) begin
        r.value[RES_FATAL] = fatal_seen;
        if (fatal_maybe && !fatal_seen) r.care[RES_FATAL] = 0;
        results.push_back(r);
        record_miss(key, msg, b, s);
        lookups_missed++;
        return;
      end

      use_list = bank_way < 0 || (list_index >= 0 && seq_older(list[list_index].seq, bank[way_index(b, s, bank_way)].seq));
      r.value[RES_HIT] = 1;
      if (use_list) begin
        list_entry_t l = list[list_index];
        int n = count_flips(l.flips, HWORD_BITS);
        r.value[RES_HANDLE_MSB -: HANDLE_BITS] = l.handle;
        r.value[RES_WILD] = 1;
        r.value[RES_CORR] = n == 1;
        r.value[RES_SEQ_MSB -: 16] = l.seq[15:0];
        if (n >= 2) begin
          fatal = 1;
          fatal_seen = 1;
          r.care[RES_HANDLE_MSB -: HANDLE_BITS] = '0;
          r.care[RES_CORR] = 0;
        end
        quarter[l.seq[23:22]]--;
        list.delete(list_index);
        if (l.from_wild) begin
          expire_freed(t);
          list_freed_at.push_back(t);
        end
      end else begin
        way_t e = bank[way_index(b, s, bank_way)];
        r.value[RES_HANDLE_MSB -: HANDLE_BITS] = e.handle;
        r.value[RES_CORR] = count_flips(e.flips, ENTRY_CODE_BITS) == 1;
        r.value[RES_SEQ_MSB -: 16] = e.seq[15:0];
        quarter[e.seq[23:22]]--;
        bank[way_index(b, s, bank_way)].valid = 0;
        bank[way_index(b, s, bank_way)].fatal_clear = 0;
        bank[way_index(b, s, bank_way)].cleared_at = t;
      end
      r.value[RES_FATAL] = fatal_seen;
      if (fatal_maybe && !fatal_seen) r.care[RES_FATAL] = 0;
      results.push_back(r);
      lookups_hit++;
    endfunction

    // force_full: 0 the bank sees its free ways, 1 it sees the set full (clears still in flight);
    // for a wildcard post, 1 no list credit given back in the last 8 cycles has arrived yet
    function void do_post(logic [127:0] desc, int t, bit force_full = 0);
      bit [1:0] opcode = desc[PST_OPC_MSB -: 2];
      bit [7:0] g = desc[PST_GEN_MSB -: GEN_BITS];
      bit [63:0] key = post_key(desc);
      bit [21:0] handle = desc[PST_HANDLE_MSB -: HANDLE_BITS];
      bit [31:0] mask = desc[PST_MASK_MSB -: 32];
      bit exact;
      bit [23:0] seq;
      bit [1:0] b;
      bit [7:0] s;
      int way = -1;
      bit [3:0] reason = RSN_STALE;
      bit rejected = 0;
      bit dropped = 0;
      bit credit = 0;

      if (opcode == OPC_CONFIG) begin
        do_config(desc);
        return;
      end

      seq = seq_next;
      seq_next++;
      if (resumed) acknowledge(g);
      last_kept = 0;
      last_dropped = 0;

      exact = post_is_exact(desc);

      // list credit of a wildcard post, taken from the oldest return when none other is left
      expire_freed(t);
      if (opcode != OPC_INVALID && !exact && list_wild_entries() < LIST_ENTRIES) begin
        if (list_wild_entries() + list_freed_at.size() < LIST_ENTRIES) credit = 1;
        else if (!force_full) begin
          credit = 1;
          void'(list_freed_at.pop_front());
        end
      end

      // the bank stores an exact post before the merge judges it
      b = key_bank(key, seed);
      s = key_set(key, seed);
      if (exact && !force_full) begin
        for (int w = 0; w < WAYS; w++) begin
          if (!bank[way_index(b, s, w)].valid) begin
            way = w;
            break;
          end
        end
        if (way >= 0) begin
          bank[way_index(b, s, way)].valid = 1;
          bank[way_index(b, s, way)].key = key;
          bank[way_index(b, s, way)].seq = seq;
          bank[way_index(b, s, way)].handle = handle;
          bank[way_index(b, s, way)].fatal_clear = 0;
          bank[way_index(b, s, way)].flips = inject[b].armed ? inject_mask(inject[b]) : '0;
          inject[b].armed = 0;
        end
      end

      // merge: drops first, then the reject reasons
      if (!resumed) begin
        rejected = 1;
        dropped = 1;
        posts_unresumed++;
      end else if (behind_reject(g)) begin
        rejected = 1;
        dropped = 1;
      end else if (opcode == OPC_INVALID) begin
        rejected = 1;
        reason = RSN_OPCODE;
      end else if (is_stale(exact, b, s, g)) begin
        rejected = 1;
        reason = RSN_STALE;
      end else if (window_blocks(seq)) begin
        rejected = 1;
        reason = RSN_WINDOW;
      end else if (exact && way >= 0) begin
        quarter[seq[23:22]]++;
      end else if (list.size() < LIST_ENTRIES && (exact || credit)) begin
        list_entry_t l;
        l.key = key;
        l.anysrc = opcode == OPC_POST_ANY;
        l.mask = exact ? 32'hffff_ffff : mask;
        l.seq = seq;
        l.handle = handle;
        l.flips = inject[4].armed ? inject_mask(inject[4]) : '0;
        l.from_wild = !exact;
        inject[4].armed = 0;
        list.push_back(l);
        quarter[seq[23:22]]++;
      end else begin
        rejected = 1;
        reason = RSN_LIST_FULL;
      end

      if (rejected) begin
        if (credit) list_freed_at.push_back(t);
        if (way >= 0) begin
          bank[way_index(b, s, way)].valid = 0;
          bank[way_index(b, s, way)].fatal_clear = count_flips(bank[way_index(b, s, way)].flips, ENTRY_CODE_BITS) >= 2;
          bank[way_index(b, s, way)].cleared_at = t;
        end
        last_dropped = dropped;
        if (dropped) posts_dropped++;
        else begin
          record_reject(handle, reason, seq, opcode);
          posts_rejected++;
        end
        last_reason = reason;
      end else begin
        posts_kept++;
        last_kept = 1;
      end
    endfunction

    // acknowledge, resume and fence answer one resync, named by its number
    function void do_config(logic [127:0] desc);
      bit answers = desc[CFG_RESYNC_NUMBER_MSB -: RESYNC_NUMBER_BITS] == resync_number;
      if (desc[CFG_ACK] && answers) acknowledge(desc[PST_GEN_MSB -: GEN_BITS]);
      if (desc[CFG_FLUSH] || desc[CFG_SET_SEED]) flush();
      if (desc[CFG_SET_SEED]) seed = desc[CFG_SEED_MSB -: SEED_BITS];
      if (desc[CFG_SET_ENABLE]) enable = desc[CFG_ENABLE];
      if (desc[CFG_INJECT]) begin
        int target = desc[CFG_INJ_TARGET_MSB -: 3];
        if (target <= 4) begin
          inject[target].armed = 1;
          inject[target].en0 = desc[CFG_INJ_EN0];
          inject[target].bit0 = desc[CFG_INJ_BIT0_MSB -: 7];
          inject[target].en1 = desc[CFG_INJ_EN1];
          inject[target].bit1 = desc[CFG_INJ_BIT1_MSB -: 7];
        end
      end
      if (desc[CFG_SEQ_PRESET]) seq_next = desc[CFG_SEQ_MSB -: SEQ_BITS];
      if (desc[CFG_RESUME] && answers) resumed = 1;
      if (desc[CFG_FENCE] && answers) begin
        if (behind_reject(desc[PST_GEN_MSB -: GEN_BITS])) fences_skipped++;
        else record_fence();
      end
    endfunction
  endclass

endpackage
