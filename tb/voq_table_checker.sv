`timescale 1ns/1ps

// The checker keeps its state with blocking assignments in one process an edge, as the bench does.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module voq_table_checker
  import voq_ref_model::*;
#(
  parameter int ENTRIES = 5
) (
  input logic       clk,
  input logic       reset,
  input logic       table_touch,
  input logic       hit,
  input logic [2:0] entry_timer [ENTRIES]
);

  localparam int LIVE_BOUND = 4;

  // The table starts in any state, so it is judged from the first reset edge on.
  logic reset_seen = 0;
  int live = 0;

  // make table-bound looks for this line, so that a run without the checker fails.
  initial
    $display("table checker at %m, %0d entries", ENTRIES);

  // An unknown timer counts as live and an unknown hit as a miss.
  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen = 1;
    end else if (reset_seen) begin
      live = 0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_timer[i] !== 3'd0)
          live++;
      end

      // LIVE ENTRIES
      if (live > LIVE_BOUND)
        report_error($sformatf("%0d live entries in the in-flight table, above the specification's bound of %0d",
                               live, LIVE_BOUND));

      // FREE ENTRY FOR A MISS
      // A step that touches the table without a hit takes a free entry on this edge.
      if (table_touch === 1'b1 && hit !== 1'b1 && live >= ENTRIES)
        report_error($sformatf("a step that misses the in-flight table finds no free entry, %0d of %0d live",
                               live, ENTRIES));
    end
  end

endmodule

bind voq_queue_ctrl voq_table_checker #(
  .ENTRIES (ENTRIES)
) u_table_checker (
  .clk         (clk),
  .reset       (reset),
  .table_touch (table_touch),
  .hit         (hit),
  .entry_timer (entry_timer)
);
