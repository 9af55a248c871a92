// One buffer bank: two data macros, check-bit and descriptor macros, and the bank's read station.
module voq_bank (
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic write_enable,
  input logic write_load,
  input logic write_target,
  input logic [7:0] write_index,
  input logic [511:0] write_data,
  input logic [63:0] write_check,
  input logic [31:0] write_desc,
  input logic read_enable,
  input logic [7:0] read_index,
  input logic desc_read_enable,
  input logic [7:0] desc_read_index,
  output logic [31:0] desc_read_data,
  output logic station_load,
  output logic [511:0] station_data,
  output logic [63:0] station_check
);

  logic cell_enable;
  logic [7:0] cell_index;
  logic desc_enable;
  logic [7:0] desc_index;
  logic [255:0] read_data_a;
  logic [255:0] read_data_b;
  logic [63:0] read_check;
  logic read_done;
  logic station_enable;
  logic station_clock;

  logic write_select;

  // Only the bank being written sees the write bus, so the branches of the other banks stay at zero.
  // The gates stand where the branch repeaters of the bus plan stood, and synthesis keeps them. The
  // select loads with the write register, here in the bank, so that it starts beside the gates.
  (* keep *) logic [511:0] bank_write_data;
  (* keep *) logic [63:0] bank_write_check;
  (* keep *) logic [31:0] bank_write_desc;

  // MACRO ACCESS
  // Writes use W edges and reads R edges, so the two never meet on a port.
  assign cell_enable = write_enable || read_enable;
  assign cell_index = write_enable ? write_index : read_index;
  assign desc_enable = write_enable || desc_read_enable;
  assign desc_index = write_enable ? write_index : desc_read_index;

  // WRITE GATES
  always_ff @(posedge clk) begin
    if (write_load) begin
      write_select <= write_target;
    end
  end

  assign bank_write_data = write_data & {512{write_select}};
  assign bank_write_check = write_check & {64{write_select}};
  assign bank_write_desc = write_desc & {32{write_select}};

  // DATA, CHECK AND DESCRIPTOR MACROS
  voq_sram_data u_data_a (
    .clk(clk),
    .scan_en(scan_en),
    .ce(cell_enable),
    .we(write_enable),
    .addr(cell_index),
    .wdata(bank_write_data[255:0]),
    .rdata(read_data_a)
  );

  voq_sram_data u_data_b (
    .clk(clk),
    .scan_en(scan_en),
    .ce(cell_enable),
    .we(write_enable),
    .addr(cell_index),
    .wdata(bank_write_data[511:256]),
    .rdata(read_data_b)
  );

  voq_sram_check u_check (
    .clk(clk),
    .scan_en(scan_en),
    .ce(cell_enable),
    .we(write_enable),
    .addr(cell_index),
    .wdata(bank_write_check),
    .rdata(read_check)
  );

  voq_sram_desc u_desc (
    .clk(clk),
    .scan_en(scan_en),
    .ce(desc_enable),
    .we(write_enable),
    .addr(desc_index),
    .wdata(bank_write_desc),
    .rdata(desc_read_data)
  );

  // STATION CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_enable;
    end
  end

  // The station holds a cell until its bank is read again. The read chain masks the stations that did
  // not load last, so no station is cleared after its cell leaves.
  assign station_load = read_done;
  assign station_enable = read_done;

  voq_clock_gate u_station_gate (
    .clk(clk),
    .enable(station_enable),
    .test_enable(scan_en),
    .gated_clock(station_clock)
  );

  // STATION
  always_ff @(posedge station_clock) begin
    station_data <= {read_data_b, read_data_a};
    station_check <= read_check;
  end

endmodule
