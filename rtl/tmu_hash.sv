// XOR fold of a key, before the seed is added
module tmu_hash
  import tmu_pkg::*;
(
  input  logic [KEY_BITS-1:0] key,
  output logic [SEED_BITS-1:0] fold
);

  assign fold = key[9:0] ^ key[19:10] ^ key[29:20] ^ key[39:30] ^ key[49:40] ^ key[59:50] ^ {6'b0, key[63:60]};

endmodule
