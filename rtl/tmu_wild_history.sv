// Record generation, acknowledge and the history behind the stale check
// Every record takes the next generation number, and the bank and set of the last
// HISTORY_ENTRIES records are kept at the position of their number's low bits, so
// the records that software has not read are one circular window of the history.
// The stale check, and the check for a post made before software read the newest
// reject record, are made twice, with and without a miss record from the lookup
// of the same cycle, and the merge picks one when it knows the lookup's outcome.
module tmu_wild_history
  import tmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,

  // post or configuration in E6
  input  logic [GEN_BITS-1:0] post_gen,
  input  logic post_exact,
  input  logic [BANK_BITS-1:0] post_bank,
  input  logic [SET_BITS-1:0] post_set,

  // lookup in E6
  input  logic [BANK_BITS-1:0] lookup_bank,
  input  logic [SET_BITS-1:0] lookup_set,

  output logic stale_after_hit,
  output logic stale_after_miss,
  output logic behind_after_hit,
  output logic behind_after_miss,

  // merge decisions
  input  logic miss_record,
  input  logic reject_record,
  input  logic resync,
  input  logic flush,
  input  logic acknowledge,
  output logic [GEN_BITS-1:0] acknowledged
);

  localparam int POSITION_BITS = 5;
  localparam int ENTRIES = HISTORY_ENTRIES;

  logic [GEN_BITS-1:0] gen_q;
  logic [GEN_BITS-1:0] ack_q;
  logic [ENTRIES-1:0] all;
  logic [BANK_BITS+SET_BITS-1:0] place [ENTRIES];

  // unread records of the post
  logic [GEN_BITS-1:0] unread;
  logic [POSITION_BITS-1:0] oldest;
  logic [POSITION_BITS-1:0] next;
  logic [ENTRIES-1:0] from_oldest;
  logic [ENTRIES-1:0] from_next;
  logic [ENTRIES-1:0] window;
  logic [ENTRIES-1:0] concern;

  assign unread = gen_q - post_gen;
  assign oldest = post_gen[POSITION_BITS-1:0];
  assign next = gen_q[POSITION_BITS-1:0];

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      from_oldest[k] = POSITION_BITS'(k) >= oldest;
      from_next[k] = POSITION_BITS'(k) >= next;
      concern[k] = all[k] || place[k] == {post_bank, post_set};
    end
  end

  // A full history (32 unread) has oldest equal to next and takes the wrapped form.
  always_comb begin
    if (unread == '0) begin
      window = '0;
    end else if (oldest < next) begin
      window = from_oldest & ~from_next;
    end else begin
      window = from_oldest | ~from_next;
    end
  end

  // stale check
  // With a miss record from the lookup one more record is unread, and the newest
  // one concerns the lookup's bank and set. A post that already acknowledges that
  // record has none unread.
  logic too_many;
  logic history_hit;
  logic same_place;
  logic ahead;

  assign too_many = unread > GEN_BITS'(ENTRIES);
  assign history_hit = |(window & concern);
  assign same_place = {lookup_bank, lookup_set} == {post_bank, post_set};
  assign ahead = post_gen == gen_q + 1'b1;
  assign stale_after_hit = too_many || (!post_exact && unread != '0) || (post_exact && history_hit);
  assign stale_after_miss = !ahead && (stale_after_hit || unread >= GEN_BITS'(ENTRIES) || !post_exact || same_place);

  // acknowledge
  // A generation counts only up to the records made so far, this cycle's miss
  // record included.
  logic [GEN_BITS-1:0] ack_distance;
  logic ack_ok;

  assign ack_distance = post_gen - ack_q;
  assign ack_ok = ack_distance <= gen_q - ack_q || (miss_record && ahead);
  assign acknowledged = acknowledge && ack_ok ? ack_distance : '0;

  // newest reject record
  // A post that has not read it is dropped. The number is forgotten once an
  // acknowledge passes it, because every later post has read it then, and an
  // old number would otherwise come back into the window after 256 records.
  // With a miss record of the same cycle the window grows by one, which only
  // matters for a post that already acknowledges that record.
  logic reject_seen_q;
  logic [GEN_BITS-1:0] reject_q;
  logic [GEN_BITS-1:0] reject_distance;
  logic reject_passed;

  assign reject_distance = reject_q - post_gen;
  assign behind_after_hit = reject_seen_q && reject_distance < unread;
  assign behind_after_miss = behind_after_hit && !ahead;
  assign reject_passed = GEN_BITS'(reject_q - ack_q) < ack_distance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_seen_q <= 1'b0;
    end else if (resync) begin
      reject_seen_q <= 1'b0;
    end else if (reject_record) begin
      reject_seen_q <= 1'b1;
    end else if (acknowledge && ack_ok && reject_passed) begin
      reject_seen_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reject_record) begin
      reject_q <= gen_q + GEN_BITS'(miss_record);
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_q <= '0;
      ack_q <= '0;
    end else if (resync) begin
      gen_q <= GEN_BITS'(1);
      ack_q <= '0;
    end else begin
      gen_q <= gen_q + GEN_BITS'(miss_record) + GEN_BITS'(reject_record);
      if (acknowledge && ack_ok) begin
        ack_q <= post_gen;
      end
    end
  end

  // history entries
  // A miss record keeps the lookup's bank and set, and reject and resync records
  // concern every post. A flush turns every entry into one that concerns every
  // post, because a seed change (which always flushes) leaves the kept bank and
  // set under the old hash.
  logic [POSITION_BITS-1:0] miss_at;
  logic [POSITION_BITS-1:0] reject_at;

  assign miss_at = gen_q[POSITION_BITS-1:0];
  assign reject_at = gen_q[POSITION_BITS-1:0] + POSITION_BITS'(miss_record);

  for (genvar k = 0; k < ENTRIES; k++) begin : gen_entry
    logic write_miss;
    logic write_all;
    logic entry_clk;
    logic all_q;
    logic [BANK_BITS+SET_BITS-1:0] place_q;

    assign write_miss = miss_record && miss_at == POSITION_BITS'(k);
    assign write_all = (reject_record && reject_at == POSITION_BITS'(k)) || (resync && k == 0) || flush;

    tmu_clock_gate u_gate (
      .clk(clk),
      .enable(write_miss || write_all),
      .scan_mode(scan_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      all_q <= !write_miss;
      place_q <= {lookup_bank, lookup_set};
    end

    assign all[k] = all_q;
    assign place[k] = place_q;
  end

endmodule
