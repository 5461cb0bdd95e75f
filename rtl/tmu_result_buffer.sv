// Result buffer at the east edge.
// Entry 0 drives res_valid and res_data straight from its flops, and the
// entries behind it shift down on every transfer. The wildcard partition only
// sends a result against a credit, and a credit pulse goes back for each entry
// that leaves, so the buffer never overflows.
module tmu_result_buffer
  import tmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reset_clear,

  input  logic in_valid,
  input  logic [63:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [63:0] out_data,

  output logic credit
);

  localparam int DEPTH = RESULT_BUFFER_DEPTH;

  logic [DEPTH-1:0] filled;
  logic [DEPTH+1:0] filled_padded;
  logic [63:0] entry [DEPTH];
  logic [63:0] shifted [DEPTH];
  logic [63:0] held [DEPTH];
  logic pop;
  logic [DEPTH-1:0] write_if_pop;
  logic [DEPTH-1:0] write_if_hold;

  // reset_clear comes from the reset synchronizer, so valid falls as soon as a reset is asserted
  assign out_valid = filled[0] & reset_clear;
  assign pop = out_valid & out_ready;
  assign out_data = entry[0];
  assign filled_padded = {1'b0, filled, 1'b1};

  // slot for the incoming result, with and without a transfer
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_if_pop[i] = in_valid & filled[i] & !filled_padded[i+2];
      write_if_hold[i] = in_valid & !filled[i] & filled_padded[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      credit <= 1'b0;
    end else begin
      filled <= pop ? ((filled >> 1) | write_if_pop) : (filled | write_if_hold);
      credit <= pop;
    end
  end

  // Entries shift toward the port. Both next values are formed from registers
  // and in_valid, and res_ready only picks between them.
  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      shifted[i] = write_if_pop[i] ? in_data : entry[i+1];
    end
    shifted[DEPTH-1] = in_data;
    for (int i = 0; i < DEPTH; i++) begin
      held[i] = write_if_hold[i] ? in_data : entry[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] <= pop ? shifted[i] : held[i];
    end
  end

endmodule
