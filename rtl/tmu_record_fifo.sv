// Record FIFO from the core clock to the host clock, and the host port.
// Records are written into flop rows on clk, one clock gate a row, and read
// through a mux on hst_clk once the Gray write pointer has crossed. The read
// pointer crosses back so the arbiter's record credits return. The merge's
// record queue holds the backlog and sends only while rec_ready says there is
// room here. A two-entry output buffer keeps hst_rec_ready away from the read
// pointer.
module tmu_record_fifo
  import tmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic write_rst_n,
  input  logic scan_mode,
  input  logic resync_pending,
  input  logic resync_issue,
  input  logic rec_valid,
  input  logic [95:0] rec_data,
  output logic rec_ready,
  output logic [5:0] record_pops,

  input  logic hst_clk,
  input  logic host_rst_n,
  input  logic host_port_rst_n,
  output logic out_valid,
  input  logic out_ready,
  output logic [95:0] out_data
);

  // RECORD_FIFO_DEPTH rows
  localparam int INDEX_BITS = $clog2(RECORD_FIFO_DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // write side
  logic [1:0] resyncs_unseen;
  logic rec_resync;
  logic write;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [95:0] storage [RECORD_FIFO_DEPTH];

  // Records queued in the merge before a host reset still come out after it,
  // and so can the record of an earlier resync when host resets follow each
  // other closely. Nothing is written while a resync is pending, and then every
  // record up to the resync record of the latest resync is dropped, so the FIFO
  // holds exactly what the credits set at that resync expect. The count is
  // kept over a host reset, because it must see the records of resyncs issued
  // before it. Resyncs are at least 16 quiet cycles apart and a record leaves
  // the merge within about 40, so two bits are enough.
  assign rec_resync = rec_data[REC_KIND_MSB -: 2] == REC_RESYNC;
  assign write = rec_valid & !resync_pending & ((resyncs_unseen == 2'd0) | (resyncs_unseen == 2'd1 & rec_resync));
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resyncs_unseen <= '0;
    end else begin
      resyncs_unseen <= resyncs_unseen + 2'(resync_issue) - 2'(rec_valid & rec_resync);
    end
  end

  always_ff @(posedge clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
    end
  end

  for (genvar row = 0; row < RECORD_FIFO_DEPTH; row++) begin : gen_row
    logic row_clk;
    logic [95:0] entry;

    tmu_clock_gate u_row_gate (
      .clk      (clk),
      .enable   (write && (write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(row))),
      .scan_mode(scan_mode),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      entry <= rec_data;
    end

    assign storage[row] = entry;
  end

  // pointer crossings
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_core;
  logic [POINTER_BITS-1:0] write_gray_host;

  for (genvar i = 0; i < POINTER_BITS; i++) begin : gen_cross
    tmu_sync u_write_sync (
      .clk(hst_clk),
      .d  (write_gray[i]),
      .q  (write_gray_host[i])
    );

    tmu_sync u_read_sync (
      .clk(clk),
      .d  (read_gray[i]),
      .q  (read_gray_core[i])
    );
  end

  // pops seen on the core side
  logic [POINTER_BITS-1:0] read_pointer_core;
  logic [POINTER_BITS-1:0] read_pointer_seen;

  assign read_pointer_core = from_gray(read_gray_core);

  always_ff @(posedge clk) begin
    if (!write_rst_n) begin
      read_pointer_seen <= '0;
      record_pops <= '0;
    end else begin
      read_pointer_seen <= read_pointer_core;
      record_pops <= 6'(POINTER_BITS'(read_pointer_core - read_pointer_seen));
    end
  end

  // Room for the merge. Ready leaves here registered, is registered again in
  // the merge, and the record it lets go is registered once more before it is
  // written, so three records can be on their way when ready is decided. Ready
  // therefore asks for four free rows. The read pointer seen here is late, so
  // the count of used rows is never too low.
  logic [POINTER_BITS-1:0] used_rows;

  assign used_rows = write_pointer - read_pointer_core;

  always_ff @(posedge clk) begin
    if (!write_rst_n) begin
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= used_rows <= POINTER_BITS'(RECORD_FIFO_DEPTH - 4);
    end
  end

  // synthesis translate_off
  always_ff @(posedge clk) begin
    if (write_rst_n && write && used_rows == POINTER_BITS'(RECORD_FIFO_DEPTH)) begin
      $error("record FIFO written while full");
    end
  end
  // synthesis translate_on

  // read side
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic fifo_empty;
  logic read;
  logic [95:0] read_data;
  logic head_valid;
  logic spare_valid;
  logic [95:0] spare_data;
  logic pop;

  assign fifo_empty = read_gray == write_gray_host;
  assign read = !fifo_empty & !spare_valid;
  assign read_pointer_next = read_pointer + 1'b1;
  assign read_data = storage[read_pointer[INDEX_BITS-1:0]];

  // Valid falls as soon as either reset asserts. The pop leaves out the host
  // port's own reset, which would otherwise reach the read side while it still
  // runs. A record taken from the buffer in that time is one that the host reset
  // drops anyway.
  assign out_valid = head_valid & host_rst_n & host_port_rst_n;
  assign pop = head_valid & host_rst_n & out_ready;

  always_ff @(posedge hst_clk) begin
    if (!host_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
    end
  end

  // output buffer
  always_ff @(posedge hst_clk) begin
    if (!host_rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= spare_valid | read;
      spare_valid <= 1'b0;
    end else if (!head_valid) begin
      head_valid <= read;
    end else if (read) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge hst_clk) begin
    if (pop && spare_valid) begin
      out_data <= spare_data;
    end else if ((pop || !head_valid) && read) begin
      out_data <= read_data;
    end
    if (!pop && head_valid && read) begin
      spare_data <= read_data;
    end
  end

endmodule
