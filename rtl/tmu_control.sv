// Configuration registers, the drain counter and the reset and resync sequence.
// After a core reset, or once a host reset has ended, the ports stay closed
// until DRAIN_CYCLES quiet cycles have passed and every result credit is back.
// The internal resync configuration then goes out and the ports open. A
// configuration write is only taken after the same quiet interval.
module tmu_control
  import tmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic record_rst_n,

  input  logic lookup_grant,
  input  logic post_grant,
  input  logic config_grant,
  input  logic post_sequenced,
  input  logic results_home,
  input  logic [127:0] post_descriptor,

  output logic enable,
  output logic [SEED_BITS-1:0] seed,
  output logic [SEQ_BITS-1:0] next_seq,
  output logic open,
  output logic open_next,
  output logic drained,
  output logic resync_pending,
  output logic resync_issue,
  output logic [1:0] resync_cause
);

  logic running;
  logic [4:0] quiet_count;
  logic host_down;
  logic quiet_restart;

  // record_rst_n is low for either reset; with the core running it means a host reset
  assign host_down = !record_rst_n;
  assign drained = quiet_count == 5'(DRAIN_CYCLES);
  // The resync waits for the result port too, or a hit's result could reach
  // software after it has read the resync record and posted the receive again.
  assign resync_issue = resync_pending & !host_down & drained & results_home;
  assign open = running & !host_down;
  assign open_next = !host_down & (running | resync_issue);
  assign quiet_restart = lookup_grant | post_grant | resync_issue | host_down;

  // reset and resync state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      resync_pending <= 1'b1;
      resync_cause <= CAUSE_CORE_RESET;
      quiet_count <= '0;
    end else begin
      if (host_down) begin
        running <= 1'b0;
      end else if (resync_issue) begin
        running <= 1'b1;
      end

      if (resync_issue) begin
        resync_pending <= 1'b0;
      end else if (host_down && !resync_pending) begin
        resync_pending <= 1'b1;
        resync_cause <= CAUSE_HOST_RESET;
      end

      if (quiet_restart) begin
        quiet_count <= '0;
      end else if (!drained) begin
        quiet_count <= quiet_count + 5'd1;
      end
    end
  end

  // configuration registers
  // Every resync returns them to their reset values, so a host reset leaves the
  // same state as a core reset. A core reset's resync record can be lost to a
  // host reset that follows it, and software then sees only cause 2.
  always_ff @(posedge clk) begin
    if (!rst_n || resync_issue) begin
      enable <= 1'b0;
      seed <= '0;
      next_seq <= '0;
    end else begin
      if (config_grant && post_descriptor[CFG_SET_ENABLE]) begin
        enable <= post_descriptor[CFG_ENABLE];
      end

      if (config_grant && post_descriptor[CFG_SET_SEED]) begin
        seed <= post_descriptor[CFG_SEED_MSB -: SEED_BITS];
      end

      if (config_grant && post_descriptor[CFG_SEQ_PRESET]) begin
        next_seq <= post_descriptor[CFG_SEQ_MSB -: SEQ_BITS];
      end else if (post_sequenced) begin
        next_seq <= next_seq + 1'b1;
      end
    end
  end

endmodule
