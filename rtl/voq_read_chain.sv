// Merge of the four bank stations into one cell on its way to the egress cell register.
module voq_read_chain (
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

  // Each link is kept as a net of its own, so that synthesis builds the chain link by link and the
  // egress cell register goes to the east end, as the plan has it. Merged into one four-input gate per
  // bit, the links stood at the middle of their five pins, west of the queue-state pair, and drew the
  // cell register there. The logic around the pair then left too few tracks for the wires that pass
  // it, and the global route exceeded its capacity beside the pair (runs/12).
  (* keep *) logic [575:0] link_1;
  (* keep *) logic [575:0] link_2;

  // A station is zero unless its bank was read, so an OR merges them. The links run from bank 0
  // in the west to bank 3 in the east, in the order the bus is laid out along the strip.
  assign link_1 = {station_check_0, station_data_0} | {station_check_1, station_data_1};
  assign link_2 = link_1 | {station_check_2, station_data_2};
  assign {cell_check, cell_data} = link_2 | {station_check_3, station_data_3};

endmodule
