// Two-entry input buffer at a port's pins.
// The head entry is the pin register that the arbiter reads, and it holds its
// operation until the arbiter takes it. A transfer that finds the head busy
// waits in the spare entry, so ready can come from a register and still allow
// one transfer every cycle.
module tmu_ingress #(
  parameter int WIDTH = 128
) (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_clear,
  input  logic open_next,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic head_take
);

  logic ready_q;
  logic accept;
  logic head_free;
  logic head_load;
  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic spare_valid_next;

  // reset_clear is low through a reset of either clock, so ready is low with it
  assign in_ready = ready_q & reset_clear;
  assign accept = in_valid & in_ready;
  assign head_free = !head_valid | head_take;
  assign head_load = head_free & (spare_valid | accept);
  assign spare_valid_next = head_free ? 1'b0 : (spare_valid | accept);

  // valid and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid | accept;
      end
      spare_valid <= spare_valid_next;
      ready_q <= open_next & !spare_valid_next;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= spare_valid ? spare_data : in_data;
    end
    if (accept) begin
      spare_data <= in_data;
    end
  end

endmodule
