// Correct one way's SRAM word and compare its key with the lookup's
module tmu_bank_way
  import tmu_pkg::*;
(
  input  logic [ENTRY_CODE_BITS-1:0] word,
  input  logic [KEY_BITS-1:0] key,
  input  logic live,
  output logic hit,
  output logic corrected,
  output logic fatal,
  output logic [SEQ_BITS-1:0] seq,
  output logic [HANDLE_BITS-1:0] handle
);

  logic [ENTRY_DATA_BITS-1:0] fixed;
  logic single_error;
  logic double_error;
  logic [KEY_BITS-1:0] stored_key;
  logic [KEY_BITS-1:0] key_flip;
  logic [KEY_BITS-1:0] mismatch;

  tmu_secded_decode #(
    .DATA_BITS(ENTRY_DATA_BITS),
    .CHECK_BITS(ENTRY_CHECK_BITS)
  ) u_decode (
    .data(word[ENTRY_DATA_BITS-1:0]),
    .check(word[ENTRY_CHECK_LSB +: ENTRY_CHECK_BITS]),
    .corrected(fixed),
    .single_error(single_error),
    .double_error(double_error)
  );

  // The raw key is compared while the syndrome settles, and the one-bit
  // correction is folded in last. This keeps the key XOR off the SRAM path.
  assign stored_key = word[ENTRY_KEY_LSB +: KEY_BITS];
  assign key_flip = fixed[ENTRY_KEY_LSB +: KEY_BITS] ^ stored_key;
  assign mismatch = (stored_key ^ key) ^ key_flip;

  assign hit = live && !double_error && mismatch == '0;
  assign corrected = live && single_error;
  assign fatal = live && double_error;
  assign seq = fixed[ENTRY_SEQ_LSB +: SEQ_BITS];
  assign handle = fixed[ENTRY_HANDLE_LSB +: HANDLE_BITS];

endmodule
