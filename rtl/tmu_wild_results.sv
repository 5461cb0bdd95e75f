// Result path of the merge: handle word, result FIFO and credited output
module tmu_wild_results
  import tmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,

  // lookup committed by the merge
  input  logic commit,
  input  logic [MSG_BITS-1:0] message,
  input  logic hit,
  input  logic wildcard_hit,
  input  logic corrected,
  input  logic uncorrectable,
  input  logic [HANDLE_BITS-1:0] handle,
  input  logic [15:0] seq_low,

  // handle word of a list winner, one cycle after the SRAM access
  input  logic [HANDLE_BITS-1:0] read_handle,
  input  logic read_corrected,
  input  logic read_uncorrectable,
  output logic handle_fatal,

  // result port
  input  logic credit,
  output logic res_valid,
  output logic [63:0] res_data
);

  localparam int DEPTH = RESULT_FIFO_DEPTH;
  // pointers carry a wrap bit over the 16 entries; credits count up to the top buffer's depth
  localparam int POINTER_BITS = 5;
  localparam int CREDIT_BITS = $clog2(RESULT_BUFFER_DEPTH + 1);

  // E7
  logic e7_valid_q;
  logic [MSG_BITS-1:0] e7_message_q;
  logic e7_hit_q;
  logic e7_wildcard_q;
  logic e7_corrected_q;
  logic e7_uncorrectable_q;
  logic [HANDLE_BITS-1:0] e7_handle_q;
  logic [15:0] e7_seq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e7_valid_q <= 1'b0;
    end else begin
      e7_valid_q <= commit;
    end
  end

  always_ff @(posedge clk) begin
    e7_message_q <= message;
    e7_hit_q <= hit;
    e7_wildcard_q <= wildcard_hit;
    e7_corrected_q <= corrected;
    e7_uncorrectable_q <= uncorrectable;
    e7_handle_q <= handle;
    e7_seq_q <= seq_low;
  end

  // E8, while the SRAM reads the handle
  logic e8_valid_q;
  logic [MSG_BITS-1:0] e8_message_q;
  logic e8_hit_q;
  logic e8_wildcard_q;
  logic e8_corrected_q;
  logic e8_uncorrectable_q;
  logic [HANDLE_BITS-1:0] e8_handle_q;
  logic [15:0] e8_seq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e8_valid_q <= 1'b0;
    end else begin
      e8_valid_q <= e7_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    e8_message_q <= e7_message_q;
    e8_hit_q <= e7_hit_q;
    e8_wildcard_q <= e7_wildcard_q;
    e8_corrected_q <= e7_corrected_q;
    e8_uncorrectable_q <= e7_uncorrectable_q;
    e8_handle_q <= e7_handle_q;
    e8_seq_q <= e7_seq_q;
  end

  // result word
  logic [63:0] word;

  assign handle_fatal = e8_valid_q && e8_wildcard_q && read_uncorrectable;

  always_comb begin
    word = '0;
    word[RES_MSG_MSB -: MSG_BITS] = e8_message_q;
    word[RES_HANDLE_MSB -: HANDLE_BITS] = e8_wildcard_q ? read_handle : e8_handle_q;
    word[RES_HIT] = e8_hit_q;
    word[RES_WILD] = e8_wildcard_q;
    word[RES_CORR] = e8_wildcard_q ? read_corrected : e8_corrected_q;
    word[RES_FATAL] = e8_uncorrectable_q || handle_fatal;
    word[RES_SEQ_MSB -: 16] = e8_seq_q;
  end

  // FIFO
  logic [POINTER_BITS-1:0] write_q;
  logic [POINTER_BITS-1:0] read_q;
  logic [63:0] stored [DEPTH];
  logic [63:0] head;
  logic empty;
  logic send;

  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    logic entry_clk;
    logic [63:0] word_q;

    tmu_clock_gate u_gate (
      .clk(clk),
      .enable(e8_valid_q && write_q[POINTER_BITS-2:0] == (POINTER_BITS-1)'(k)),
      .scan_mode(scan_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= word;
    end

    assign stored[k] = word_q;
  end

  assign head = stored[read_q[POINTER_BITS-2:0]];
  assign empty = write_q == read_q;

  // output, one result a credit
  logic [CREDIT_BITS-1:0] credits_q;

  assign send = !empty && credits_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      credits_q <= CREDIT_BITS'(RESULT_BUFFER_DEPTH);
      res_valid <= 1'b0;
    end else begin
      write_q <= write_q + POINTER_BITS'(e8_valid_q);
      read_q <= read_q + POINTER_BITS'(send);
      credits_q <= credits_q + CREDIT_BITS'(credit) - CREDIT_BITS'(send);
      res_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    res_data <= head;
  end

endmodule
