// Handle store of the wildcard list
// Handles of list entries live in a one-port 64x28 SRAM at slots taken from a
// free-slot mask, lowest free first. A read for a list winner always gets the
// port; new handles wait in a write buffer and drain in cycles without a read. A
// read of a slot whose handle is still buffered takes the buffered word, and that
// entry is dropped, since the slot is freed by the read.
module tmu_wild_handles
  import tmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic flush,

  // handle of an entry appended this cycle
  output logic [SLOT_BITS-1:0] free_slot,
  input  logic write,
  input  logic [HANDLE_BITS-1:0] write_handle,

  // error injection into the next handle write
  input  logic inject,
  input  logic inject_en0,
  input  logic [6:0] inject_bit0,
  input  logic inject_en1,
  input  logic [6:0] inject_bit1,

  // handle of a list winner
  input  logic read,
  input  logic [SLOT_BITS-1:0] read_slot,

  // word read, one cycle after the SRAM access
  output logic [HANDLE_BITS-1:0] read_handle,
  output logic read_corrected,
  output logic read_uncorrectable,

  // a buffered write left the buffer
  output logic drained
);

  localparam int SLOTS = 2 ** SLOT_BITS;
  localparam int BUFFERS = WBUF_DEPTH;

  // free slots
  logic [SLOTS-1:0] free_q;
  logic read_q;
  logic [SLOT_BITS-1:0] read_slot_q;

  always_comb begin
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (free_q[s]) begin
        free_slot = SLOT_BITS'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      free_q <= '1;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (write && free_slot == SLOT_BITS'(s)) begin
          free_q[s] <= 1'b0;
        end
        if (read_q && read_slot_q == SLOT_BITS'(s)) begin
          free_q[s] <= 1'b1;
        end
      end
    end
  end

  // E7 read request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    read_slot_q <= read_slot;
  end

  // error injection, armed until the next handle write
  logic inject_armed_q;
  logic inject_en0_q;
  logic [6:0] inject_bit0_q;
  logic inject_en1_q;
  logic [6:0] inject_bit1_q;
  logic [HWORD_BITS-1:0] inject_flip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed_q <= 1'b0;
    end else if (inject) begin
      inject_armed_q <= 1'b1;
    end else if (write) begin
      inject_armed_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject) begin
      inject_en0_q <= inject_en0;
      inject_bit0_q <= inject_bit0;
      inject_en1_q <= inject_en1;
      inject_bit1_q <= inject_bit1;
    end
  end

  always_comb begin
    for (int b = 0; b < HWORD_BITS; b++) begin
      inject_flip[b] = inject_armed_q && ((inject_en0_q && inject_bit0_q == 7'(b)) || (inject_en1_q && inject_bit1_q == 7'(b)));
    end
  end

  // word to store
  logic [HWORD_CHECK_BITS-1:0] write_check;
  logic [HWORD_BITS-1:0] write_word;

  tmu_secded_encode #(
    .DATA_BITS(HANDLE_BITS),
    .CHECK_BITS(HWORD_CHECK_BITS)
  ) u_encode (
    .data(write_handle),
    .check(write_check)
  );

  assign write_word = {write_check, write_handle} ^ inject_flip;

  // write buffer
  logic [BUFFERS-1:0] buffer_valid_q;
  logic [SLOT_BITS-1:0] buffer_slot [BUFFERS];
  logic [HWORD_BITS-1:0] buffer_word [BUFFERS];
  logic [BUFFERS-1:0] buffer_free;
  logic [BUFFERS-1:0] buffer_oldest;
  logic [BUFFERS-1:0] buffer_hit;
  logic [BUFFERS-1:0] buffer_take;
  logic drain;

  // Entries drain lowest first, not in age order, which is safe because a slot has
  // at most one buffered write.
  always_comb begin
    buffer_free = ~buffer_valid_q & ~(~buffer_valid_q - 1'b1);
    buffer_oldest = buffer_valid_q & ~(buffer_valid_q - 1'b1);
    for (int k = 0; k < BUFFERS; k++) begin
      buffer_hit[k] = read_q && buffer_valid_q[k] && buffer_slot[k] == read_slot_q;
    end
  end

  assign drain = !read_q && |buffer_valid_q;
  assign buffer_take = buffer_hit | (drain ? buffer_oldest : '0);
  assign drained = |buffer_take;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      buffer_valid_q <= '0;
    end else begin
      buffer_valid_q <= (buffer_valid_q & ~buffer_take) | (write ? buffer_free : '0);
    end
  end

  for (genvar k = 0; k < BUFFERS; k++) begin : gen_buffer
    logic entry_clk;
    logic [SLOT_BITS-1:0] slot_q;
    logic [HWORD_BITS-1:0] word_q;

    tmu_clock_gate u_gate (
      .clk(clk),
      .enable(write && buffer_free[k]),
      .scan_mode(scan_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot_q <= free_slot;
      word_q <= write_word;
    end

    assign buffer_slot[k] = slot_q;
    assign buffer_word[k] = word_q;
  end

  // SRAM port
  logic [SLOT_BITS-1:0] drain_slot;
  logic [HWORD_BITS-1:0] drain_word;
  logic [HWORD_BITS-1:0] hit_word;
  logic [HWORD_BITS-1:0] sram_word;

  always_comb begin
    drain_slot = '0;
    drain_word = '0;
    hit_word = '0;
    for (int k = 0; k < BUFFERS; k++) begin
      drain_slot = drain_slot | (buffer_oldest[k] ? buffer_slot[k] : '0);
      drain_word = drain_word | (buffer_oldest[k] ? buffer_word[k] : '0);
      hit_word = hit_word | (buffer_hit[k] ? buffer_word[k] : '0);
    end
  end

  // The SRAM is clocked only in cycles that read or write it.
  logic sram_access;
  logic sram_clk;

  assign sram_access = read_q || drain;

  tmu_clock_gate u_sram_gate (
    .clk(clk),
    .enable(sram_access),
    .scan_mode(scan_mode),
    .gated_clk(sram_clk)
  );

  tmu_sram_64x28 u_sram (
    .clk(sram_clk),
    .enable(sram_access),
    .write(!read_q),
    .address(read_q ? read_slot_q : drain_slot),
    .write_data(drain_word),
    .read_data(sram_word)
  );

  // E8 bypass
  logic bypass_q;
  logic [HWORD_BITS-1:0] bypass_word_q;

  always_ff @(posedge clk) begin
    bypass_q <= |buffer_hit;
    bypass_word_q <= hit_word;
  end

  // correction
  logic [HWORD_BITS-1:0] read_word;

  assign read_word = bypass_q ? bypass_word_q : sram_word;

  tmu_secded_decode #(
    .DATA_BITS(HANDLE_BITS),
    .CHECK_BITS(HWORD_CHECK_BITS)
  ) u_decode (
    .data(read_word[HANDLE_BITS-1:0]),
    .check(read_word[HWORD_BITS-1:HANDLE_BITS]),
    .corrected(read_handle),
    .single_error(read_corrected),
    .double_error(read_uncorrectable)
  );

endmodule
