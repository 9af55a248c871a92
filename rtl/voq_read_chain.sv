// Merge of the four bank stations into one cell on its way to the egress cell register.
module voq_read_chain (
  input logic clk,
  input logic reset,
  input logic [3:0] station_load,
  input logic [511:0] station_data_0,
  input logic [511:0] station_data_1,
  input logic [511:0] station_data_2,
  input logic [511:0] station_data_3,
  input logic [63:0] station_check_0,
  input logic [63:0] station_check_1,
  input logic [63:0] station_check_2,
  input logic [63:0] station_check_3,
  output logic [511:0] cell_data,
  output logic [63:0] cell_check
);

  logic [3:0] selected;
  logic [575:0] masked_0;
  logic [575:0] masked_1;
  logic [575:0] masked_2;
  logic [575:0] masked_3;

  // SELECTED STATION
  // The stations hold their cells, so the chain passes the station that loaded last and masks the
  // others. A station that was cleared after each cell drove the chain to zero and back on every read.
  always_ff @(posedge clk) begin
    if (reset) begin
      selected <= 4'd0;
    end else if (station_load != 4'd0) begin
      selected <= station_load;
    end
  end

  assign masked_0 = {station_check_0, station_data_0} & {576{selected[0]}};
  assign masked_1 = {station_check_1, station_data_1} & {576{selected[1]}};
  assign masked_2 = {station_check_2, station_data_2} & {576{selected[2]}};
  assign masked_3 = {station_check_3, station_data_3} & {576{selected[3]}};

  // Each link is kept as a net of its own, so that synthesis builds the chain link by link and the
  // egress cell register goes to the east end, as the plan has it. Merged into one four-input gate per
  // bit, the links stood at the middle of their five pins, west of the queue-state pair, and drew the
  // cell register there. The logic around the pair then left too few tracks for the wires that pass
  // it, and the global route exceeded its capacity beside the pair (runs/12).
  (* keep *) logic [575:0] link_1;
  (* keep *) logic [575:0] link_2;

  // The links run from bank 0 in the west to bank 3 in the east, in the order the bus is laid out along
  // the strip.
  assign link_1 = masked_0 | masked_1;
  assign link_2 = link_1 | masked_2;
  assign {cell_check, cell_data} = link_2 | masked_3;

endmodule
