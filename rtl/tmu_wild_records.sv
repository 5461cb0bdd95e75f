// Record queue of the merge
// A cycle can make two records, the lookup's miss and the post's reject, while the
// record port takes one a cycle, and only while the top's record FIFO has room, so
// records wait here in order. The arbiter's record credits hold the records
// outstanding to RECORD_QUEUE_DEPTH, so the queue of that depth never overflows.
// Consecutive records go to alternate halves, so each half takes at most one record
// a cycle, and the generation is added at the output.
module tmu_wild_records
  import tmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,

  // resync: drop the records still queued
  input  logic clear,

  // records in order, the lookup's first
  input  logic first_valid,
  input  logic [1:0] first_kind,
  input  logic [REC_GEN_MSB-GEN_BITS:0] first_payload,
  input  logic second_valid,
  input  logic [1:0] second_kind,
  input  logic [REC_GEN_MSB-GEN_BITS:0] second_payload,

  // record port; ready is the top FIFO's registered room
  input  logic rec_ready,
  output logic rec_valid,
  output logic [95:0] rec_data
);

  localparam int PAYLOAD_BITS = REC_GEN_MSB - GEN_BITS + 1;
  localparam int HALF = RECORD_QUEUE_DEPTH / 2;
  // index bits of the 32 entries, and a wrap bit
  localparam int INDEX_BITS = 5;

  typedef struct packed {
    logic [1:0] kind;
    logic [PAYLOAD_BITS-1:0] payload;
  } record_t;

  record_t first;
  record_t second;
  record_t early;
  logic early_valid;
  logic late_valid;

  assign first = '{kind: first_kind, payload: first_payload};
  assign second = '{kind: second_kind, payload: second_payload};

  // the earlier record goes at the write pointer, a second one after it
  assign early = first_valid ? first : second;
  assign early_valid = first_valid || second_valid;
  assign late_valid = first_valid && second_valid;

  logic [INDEX_BITS:0] write_q;
  logic [INDEX_BITS:0] read_q;
  logic [INDEX_BITS-1:0] write_next;
  record_t stored [2][HALF];
  record_t head;
  logic empty;
  logic send;

  assign write_next = write_q[INDEX_BITS-1:0] + 1'b1;

  for (genvar h = 0; h < 2; h++) begin : gen_half
    record_t half_data;

    assign half_data = write_q[0] == 1'(h) ? early : second;

    for (genvar e = 0; e < HALF; e++) begin : gen_entry
      localparam logic [INDEX_BITS-1:0] INDEX = INDEX_BITS'(2 * e + h);
      logic entry_clk;
      record_t record_q;

      tmu_clock_gate u_gate (
        .clk(clk),
        .enable((early_valid && write_q[INDEX_BITS-1:0] == INDEX) || (late_valid && write_next == INDEX)),
        .scan_mode(scan_mode),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        record_q <= half_data;
      end

      assign stored[h][e] = record_q;
    end
  end

  assign head = stored[read_q[0]][read_q[INDEX_BITS-1:1]];
  assign empty = write_q == read_q;
  assign send = !empty && rec_ready;

  // pointers and output
  logic [GEN_BITS-1:0] gen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      gen_q <= '0;
      rec_valid <= 1'b0;
    end else begin
      write_q <= write_q + (INDEX_BITS + 1)'(early_valid) + (INDEX_BITS + 1)'(late_valid);
      read_q <= clear ? write_q : read_q + (INDEX_BITS + 1)'(send);
      gen_q <= clear ? '0 : gen_q + GEN_BITS'(send);
      rec_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    rec_data <= {head.kind, gen_q, head.payload};
  end

endmodule
