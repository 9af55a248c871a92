// Top of the 64-destination part, the queue manager slice at NUM_DEST = 64.
module voq_slice_d64 (
  input  logic           clk,
  input  logic           rst_n,

  // SEGMENTER
  input  logic           seg_valid,
  output logic           seg_ready,
  input  logic [255:0]   seg_data,
  input  logic           seg_last,
  input  logic [5:0]     seg_dest,
  input  logic           seg_class,
  input  logic [6:0]     seg_len,
  input  logic [7:0]     seg_tag,

  // LINK MONITOR
  input  logic           lnk_valid,
  output logic           lnk_ready,
  input  logic [5:0]     lnk_dest,
  input  logic           lnk_up,

  // SCHEDULER
  input  logic           sch_grant_valid,
  output logic           sch_grant_ready,
  input  logic [6:0]     sch_grant_queue,
  output logic [127:0]   sch_nonempty,
  output logic           sch_age_valid,
  output logic [1:0]     sch_age_group,
  output logic [63:0]    sch_age,

  // FRAMER
  output logic           frm_valid,
  output logic [255:0]   frm_data,
  output logic           frm_last,
  output logic [5:0]     frm_dest,
  output logic           frm_class,
  output logic [6:0]     frm_len,
  output logic [7:0]     frm_tag,
  output logic [15:0]    frm_stamp,
  output logic           frm_error,
  input  logic           frm_credit,

  // REGISTER PORT
  input  logic           reg_req,
  input  logic           reg_write,
  input  logic [7:0]     reg_addr,
  input  logic [31:0]    reg_wdata,
  output logic           reg_ack,
  output logic [31:0]    reg_rdata,

  // SCAN
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  voq_slice #(.NUM_DEST(64)) u_slice (
    .clk             (clk),
    .rst_n           (rst_n),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_data        (seg_data),
    .seg_last        (seg_last),
    .seg_dest        (seg_dest),
    .seg_class       (seg_class),
    .seg_len         (seg_len),
    .seg_tag         (seg_tag),
    .lnk_valid       (lnk_valid),
    .lnk_ready       (lnk_ready),
    .lnk_dest        (lnk_dest),
    .lnk_up          (lnk_up),
    .sch_grant_valid (sch_grant_valid),
    .sch_grant_ready (sch_grant_ready),
    .sch_grant_queue (sch_grant_queue),
    .sch_nonempty    (sch_nonempty),
    .sch_age_valid   (sch_age_valid),
    .sch_age_group   (sch_age_group),
    .sch_age         (sch_age),
    .frm_valid       (frm_valid),
    .frm_data        (frm_data),
    .frm_last        (frm_last),
    .frm_dest        (frm_dest),
    .frm_class       (frm_class),
    .frm_len         (frm_len),
    .frm_tag         (frm_tag),
    .frm_stamp       (frm_stamp),
    .frm_error       (frm_error),
    .frm_credit      (frm_credit),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
