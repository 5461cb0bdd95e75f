// Extended Hamming (SEC-DED) check bits of a data word
module tmu_secded_encode #(
  parameter int DATA_BITS = 110,
  parameter int CHECK_BITS = 8
) (
  input  logic [DATA_BITS-1:0] data,
  output logic [CHECK_BITS-1:0] check
);

  localparam int HAMMING_BITS = CHECK_BITS - 1;

  // Data bits take the code positions that are not powers of two, in order from 3,
  // and Hamming bit k sits at position 2**k and covers every position with bit k set.
  function automatic logic [DATA_BITS-1:0] cover_mask(int bit_index);
    logic [DATA_BITS-1:0] mask;
    int index;
    mask = '0;
    index = 0;
    for (int position = 3; position < 2 ** HAMMING_BITS; position++) begin
      if ((position & (position - 1)) != 0 && index < DATA_BITS) begin
        mask[index] = ((position >> bit_index) & 1) != 0;
        index++;
      end
    end
    return mask;
  endfunction

  // A data bit enters the overall parity once directly and once through every
  // Hamming bit that covers it, so only bits with an even number of covers remain.
  function automatic logic [DATA_BITS-1:0] parity_mask();
    logic [DATA_BITS-1:0] mask;
    mask = '1;
    for (int bit_index = 0; bit_index < HAMMING_BITS; bit_index++) begin
      mask = mask ^ cover_mask(bit_index);
    end
    return mask;
  endfunction

  localparam logic [DATA_BITS-1:0] PARITY_MASK = parity_mask();

  // Hamming bits
  for (genvar k = 0; k < HAMMING_BITS; k++) begin : gen_check
    localparam logic [DATA_BITS-1:0] COVER = cover_mask(k);
    assign check[k] = ^(data & COVER);
  end

  // overall parity
  assign check[HAMMING_BITS] = ^(data & PARITY_MASK);

endmodule
