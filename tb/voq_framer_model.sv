`timescale 1ns/1ps

// A bench process samples and updates its state with blocking assignments, and its variables have
// initial values.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module voq_framer_model
  import voq_ref_model::*;
(
  input  logic clk,
  input  logic frm_valid,
  input  logic frm_last,
  input  int   depth,              // cells the framer can hold
  input  int   hold_cycles,        // edges from beat 1 to the credit
  input  logic hold_credits,       // keep every credit until released
  input  logic release_credit,     // return one held credit at this edge
  input  logic extra_credit,       // a pulse that frees no cell
  output logic frm_credit,
  output int   occupancy,
  output int   cut_cells
);

  int edge_index = 0;
  int credit_due [$];
  logic beat_zero_seen = 0;
  logic credit_next = 0;

  initial begin
    frm_credit = 0;
    occupancy = 0;
    cut_cells = 0;
  end

  // CELLS AND CREDITS
  always @(posedge clk) begin
    edge_index++;

    // A cell cut by a reset of the slice is dropped, and its space is freed like any other.
    if (beat_zero_seen && !(frm_valid && frm_last)) begin
      credit_due.push_back(edge_index + int'(hold_cycles));
      cut_cells++;
      beat_zero_seen = 0;
    end

    if (frm_valid && !frm_last) begin
      occupancy++;
      if (occupancy > depth)
        report_error($sformatf("framer overflow, %0d cells held against a depth of %0d", occupancy, depth));
      beat_zero_seen = 1;
    end else if (frm_valid && frm_last && beat_zero_seen) begin
      credit_due.push_back(edge_index + int'(hold_cycles));
      beat_zero_seen = 0;
    end

    credit_next = extra_credit;
    if ((!hold_credits || release_credit) && credit_due.size() > 0 && credit_due[0] <= edge_index) begin
      void'(credit_due.pop_front());
      occupancy--;
      credit_next = 1;
    end
  end

  // DRIVE
  always @(negedge clk)
    frm_credit <= credit_next;

endmodule
