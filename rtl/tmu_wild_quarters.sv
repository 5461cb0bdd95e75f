// Live entries in each quarter of the sequence space
module tmu_wild_quarters (
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic increment,
  input  logic [1:0] increment_quarter,
  input  logic decrement,
  input  logic [1:0] decrement_quarter,
  output logic [3:0] empty,
  output logic [3:0] single
);

  // Thirteen bits hold every entry of four banks at up to seven ways, plus the list.
  localparam int COUNT_BITS = 13;

  logic [COUNT_BITS-1:0] count_q [4];

  for (genvar q = 0; q < 4; q++) begin : gen_quarter
    logic up;
    logic down;

    assign up = increment && increment_quarter == 2'(q);
    assign down = decrement && decrement_quarter == 2'(q);

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        count_q[q] <= '0;
      end else if (up && !down) begin
        count_q[q] <= count_q[q] + 1'b1;
      end else if (down && !up) begin
        count_q[q] <= count_q[q] - 1'b1;
      end
    end

    assign empty[q] = count_q[q] == '0;
    assign single[q] = count_q[q] == COUNT_BITS'(1);
  end

endmodule
