`timescale 1ns/1ps

// A bench process samples and updates its state with blocking assignments, and its variables have
// initial values.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module voq_protocol_checker
  import voq_ref_model::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         seg_valid,
  input logic         seg_ready,
  input logic         seg_last,
  input logic         lnk_valid,
  input logic         lnk_ready,
  input logic         sch_grant_valid,
  input logic         sch_grant_ready,
  input logic [NUM_QUEUES-1:0] sch_nonempty,
  input logic         sch_age_valid,
  input logic [GROUP_BITS-1:0] sch_age_group,
  input logic         frm_valid,
  input logic         frm_last,
  input logic [DEST_BITS-1:0] frm_dest,
  input logic         frm_class,
  input logic [6:0]   frm_len,
  input logic [7:0]   frm_tag,
  input logic [15:0]  frm_stamp,
  input logic         frm_error,
  input logic         reg_req,
  input logic         reg_ack,
  input logic [31:0]  reg_rdata
);

  int edge_index = 0;

  // RESET EDGES
  logic started = 0;
  int first_reset_edge = NEVER;
  logic reset_low = 0;
  int reset_edge = 0;                 // first edge that samples rst_n low
  int release_edge = NEVER;           // first edge that samples it high again

  // STATE
  logic inside_cell = 0;
  logic beat_zero_seen = 0;
  int beat_zero_edge = 0;
  logic [DEST_BITS+32:0] beat_zero_sideband = '0;
  logic ack_seen = 0;
  logic age_sequence = 0;
  logic [GROUP_BITS-1:0] previous_group = '0;

  function automatic bit in_window(int edge_number, int from_offset, int to_offset);
    return started && edge_number >= reset_edge + from_offset && edge_number <= release_edge + to_offset;
  endfunction

  always @(posedge clk) begin
    int t;
    edge_index++;
    t = edge_index;

    // RESET TRACKING
    if (!rst_n && !reset_low) begin
      if (!started)
        first_reset_edge = t;
      started = 1;
      reset_low = 1;
      reset_edge = t;
      release_edge = NEVER;
    end else if (rst_n && reset_low) begin
      reset_low = 0;
      release_edge = t;
    end

    if (started) begin

      // READY AND ACKNOWLEDGE IN RESET
      if (in_window(t, 3, 2) && ((seg_valid && seg_ready) || (lnk_valid && lnk_ready) || (sch_grant_valid && sch_grant_ready)))
        report_error($sformatf("handshake at edge %0d while the logic behind the port is in reset", t));
      if (in_window(t, 3, 4)) begin
        if (seg_ready || lnk_ready || sch_grant_ready || reg_ack)
          report_error($sformatf("ready or acknowledge 1 at edge %0d, reset sampled at %0d and released at %0d (seg %b lnk %b grant %b ack %b)",
                                 t, reset_edge, release_edge, seg_ready, lnk_ready, sch_grant_ready, reg_ack));
      end

      // RESET VALUES AT THE PORTS
      // frm_valid and frm_last fall with the ready outputs, one edge before the other registers.
      if (in_window(t, 3, 3) && (frm_valid || frm_last))
        report_error($sformatf("frm_valid %b frm_last %b at edge %0d, reset sampled at %0d", frm_valid, frm_last,
                               t, reset_edge));
      if (in_window(t, 4, 3)) begin
        if (frm_valid || frm_last || sch_nonempty != '0 || sch_age_valid || reg_ack || reg_rdata != '0)
          report_error($sformatf("port not at its reset value at edge %0d (frm_valid %b frm_last %b nonempty %0d age_valid %b ack %b rdata %h)",
                                 t, frm_valid, frm_last, $countones(sch_nonempty), sch_age_valid, reg_ack, reg_rdata));
      end

    end

    // The slice starts in any state, so the rules below apply once the first reset has acted.
    if (started && t >= first_reset_edge + 4) begin

      // SEGMENTER
      if (in_window(t, 1, 4)) begin
        if (t == reset_edge + 3)
          inside_cell = 0;
      end else if (inside_cell && !seg_ready) begin
        report_error("seg_ready fell between beat 0 and beat 1 of a cell");
      end
      if (seg_valid && seg_ready)
        inside_cell = !seg_last;

      // FRAMER BEATS
      if (beat_zero_seen) begin
        if (frm_valid && frm_last) begin
          if ({frm_dest, frm_class, frm_len, frm_tag, frm_stamp, frm_error} != beat_zero_sideband)
            report_error("frm sideband differs between beat 0 and beat 1");
        end else if (beat_zero_edge != reset_edge + 2) begin
          report_error($sformatf("beat 0 at edge %0d not followed by beat 1", beat_zero_edge));
        end
        beat_zero_seen = 0;
        if (frm_valid && !frm_last) begin
          beat_zero_seen = 1;
          beat_zero_edge = t;
          beat_zero_sideband = {frm_dest, frm_class, frm_len, frm_tag, frm_stamp, frm_error};
        end
      end else if (frm_valid && frm_last) begin
        report_error("frm beat 1 without beat 0");
      end else if (frm_valid) begin
        beat_zero_seen = 1;
        beat_zero_edge = t;
        beat_zero_sideband = {frm_dest, frm_class, frm_len, frm_tag, frm_stamp, frm_error};
      end

      // REGISTER PORT
      if (reg_ack && ack_seen)
        report_error("reg_ack 1 for more than one cycle");
      if (!reg_ack && reg_rdata != '0)
        report_error($sformatf("reg_rdata %h without reg_ack", reg_rdata));
      if (reg_ack && !reg_req)
        report_error("reg_ack without a request");
      ack_seen = reg_ack;

      // AGE STREAM
      if (in_window(t, 1, 3)) begin
        age_sequence = 0;
      end else if (t >= reset_edge + 1 && release_edge != NEVER) begin
        if (!sch_age_valid) begin
          report_error("sch_age_valid 0 outside reset");
        end else if (!age_sequence) begin
          if (sch_age_group != '0)
            report_error($sformatf("first age group after reset is %0d, not 0", sch_age_group));
        end else if (int'(sch_age_group) != (int'(previous_group) + 1) % NUM_GROUPS) begin
          report_error($sformatf("age group %0d follows group %0d", sch_age_group, previous_group));
        end
        age_sequence = sch_age_valid;
        previous_group = sch_age_group;
      end
    end
  end

endmodule
