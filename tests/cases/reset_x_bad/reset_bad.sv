// Turns the valid flag with every input beat; the flag has no reset.
module reset_bad (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  output logic out_valid,
  output logic out_ready
);

  logic pending;
  logic ready;

  always_ff @(posedge clk) begin
    pending <= pending ^ in_valid;
    ready <= rst_n;
  end

  assign out_valid = pending;
  assign out_ready = ready;

endmodule
