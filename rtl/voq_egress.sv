// Egress: cell register, SEC-DED correction and the two beats toward the framer.
module voq_egress #(
  parameter int NUM_DEST = 128,
  localparam int DEST_BITS = $clog2(NUM_DEST)
) (
  input logic clk,
  input logic reset,
  input logic port_reset,
  input logic scan_en,
  input logic cell_valid,
  input logic [511:0] cell_data,
  input logic [63:0] cell_check,
  input logic [DEST_BITS-1:0] cell_dest,
  input logic cell_class,
  input logic [6:0] cell_len,
  input logic [7:0] cell_tag,
  input logic [15:0] cell_stamp,
  input logic cell_desc_error,
  output logic frm_valid,
  output logic [255:0] frm_data,
  output logic frm_last,
  output logic [DEST_BITS-1:0] frm_dest,
  output logic frm_class,
  output logic [6:0] frm_len,
  output logic [7:0] frm_tag,
  output logic [15:0] frm_stamp,
  output logic frm_error,
  output logic cell_sent,
  output logic [3:0] corrected_words,
  output logic [3:0] uncorrectable_words,
  output logic desc_error_event
);

  logic cell_clock;
  logic [511:0] stored_data;
  logic [63:0] stored_check;
  logic [DEST_BITS-1:0] stored_dest;
  logic stored_class;
  logic [6:0] stored_len;
  logic [7:0] stored_tag;
  logic [15:0] stored_stamp;
  logic stored_desc_error;
  logic cell_loaded;
  logic second_beat;
  logic [511:0] corrected;
  logic [7:0] single_error;
  logic [7:0] double_error;
  logic [7:0] single_words;
  logic [7:0] double_words;
  logic beat_enable;
  logic beat_clock;

  // CELL REGISTER
  // The read chain ends here uncorrected. Decoding after this register keeps the SEC-DED
  // logic off the long path from the bank stations, and both beats still leave on time.
  voq_clock_gate u_cell_gate (
    .clk(clk),
    .enable(cell_valid),
    .test_enable(scan_en),
    .gated_clock(cell_clock)
  );

  always_ff @(posedge cell_clock) begin
    stored_data <= cell_data;
    stored_check <= cell_check;
    stored_dest <= cell_dest;
    stored_class <= cell_class;
    stored_len <= cell_len;
    stored_tag <= cell_tag;
    stored_stamp <= cell_stamp;
    stored_desc_error <= cell_desc_error;
  end

  // BEAT SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      cell_loaded <= 1'b0;
      second_beat <= 1'b0;
    end else begin
      cell_loaded <= cell_valid;
      second_beat <= cell_loaded;
    end
  end

  // The cell register must hold a cell until its second beat has left.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(cell_valid && cell_loaded));
    end
  end

  // SEC-DED DECODE
  for (genvar w = 0; w < 8; w++) begin : g_decode
    voq_secded_dec u_decoder (
      .data(stored_data[64*w +: 64]),
      .check(stored_check[8*w +: 8]),
      .corrected(corrected[64*w +: 64]),
      .single_error(single_error[w]),
      .double_error(double_error[w])
    );
  end

  // FRAMER BEATS
  // frm_valid and frm_last follow the port reset, so a cell cut by reset ends without frm_last.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      frm_valid <= 1'b0;
      frm_last <= 1'b0;
    end else begin
      frm_valid <= cell_loaded || second_beat;
      frm_last <= second_beat;
    end
  end

  assign beat_enable = cell_loaded || second_beat || reset;

  voq_clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_enable),
    .test_enable(scan_en),
    .gated_clock(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    frm_data <= second_beat ? corrected[511:256] : corrected[255:0];
    frm_dest <= stored_dest;
    frm_class <= stored_class;
    frm_len <= stored_len;
    frm_tag <= stored_tag;
    frm_stamp <= stored_stamp;
  end

  // frm_error is the one flag among the beat registers, so it alone is reset.
  always_ff @(posedge beat_clock) begin
    if (reset) begin
      frm_error <= 1'b0;
    end else begin
      frm_error <= |double_error || stored_desc_error;
    end
  end

  assign cell_sent = frm_valid && frm_last;

  // ERROR EVENTS
  // The word flags are registered before they are counted, to keep the adders off the decode path.
  // They need no reset of their own, because cell_loaded is cleared by the first reset edge.
  always_ff @(posedge clk) begin
    single_words <= cell_loaded ? single_error : 8'd0;
    double_words <= cell_loaded ? double_error : 8'd0;
    desc_error_event <= cell_loaded && stored_desc_error;
  end

  always_comb begin
    corrected_words = 4'd0;
    uncorrectable_words = 4'd0;
    for (int w = 0; w < 8; w++) begin
      corrected_words = corrected_words + 4'(single_words[w]);
      uncorrectable_words = uncorrectable_words + 4'(double_words[w]);
    end
  end

endmodule
