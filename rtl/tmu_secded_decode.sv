// Extended Hamming (SEC-DED) check and single-bit correction of a data word
module tmu_secded_decode #(
  parameter int DATA_BITS = 110,
  parameter int CHECK_BITS = 8
) (
  input  logic [DATA_BITS-1:0] data,
  input  logic [CHECK_BITS-1:0] check,
  output logic [DATA_BITS-1:0] corrected,
  output logic single_error,
  output logic double_error
);

  localparam int HAMMING_BITS = CHECK_BITS - 1;

  // Data bits take the code positions that are not powers of two, in order from 3,
  // and Hamming bit k sits at position 2**k.
  function automatic int data_position(int data_index);
    int found;
    int index;
    found = 0;
    index = 0;
    for (int position = 3; position < 2 ** HAMMING_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (index == data_index) begin
          found = position;
        end
        index++;
      end
    end
    return found;
  endfunction

  function automatic logic [DATA_BITS-1:0] cover_mask(int bit_index);
    logic [DATA_BITS-1:0] mask;
    for (int index = 0; index < DATA_BITS; index++) begin
      mask[index] = ((data_position(index) >> bit_index) & 1) != 0;
    end
    return mask;
  endfunction

  localparam int LAST_DATA_POSITION = data_position(DATA_BITS - 1);
  localparam int LAST_CHECK_POSITION = 2 ** (HAMMING_BITS - 1);
  localparam int TOP_POSITION = LAST_DATA_POSITION > LAST_CHECK_POSITION ? LAST_DATA_POSITION : LAST_CHECK_POSITION;

  logic [HAMMING_BITS-1:0] syndrome;
  logic parity_error;
  logic outside;

  // syndrome and overall parity
  for (genvar k = 0; k < HAMMING_BITS; k++) begin : gen_syndrome
    localparam logic [DATA_BITS-1:0] COVER = cover_mask(k);
    assign syndrome[k] = check[k] ^ (^(data & COVER));
  end

  assign parity_error = ^{check, data};

  // A syndrome past the last position in use can only come from three or more
  // flips, so it is reported as uncorrectable rather than corrected.
  assign outside = syndrome > HAMMING_BITS'(TOP_POSITION);

  // correction
  for (genvar d = 0; d < DATA_BITS; d++) begin : gen_correct
    localparam logic [HAMMING_BITS-1:0] POSITION = HAMMING_BITS'(data_position(d));
    assign corrected[d] = data[d] ^ (parity_error && syndrome == POSITION);
  end

  assign single_error = parity_error && !outside;
  assign double_error = parity_error ? outside : syndrome != '0;

endmodule
