// Wrapper of one data SRAM macro with its clock gate.
module voq_sram_data (
  input logic clk,
  input logic scan_en,
  input logic ce,
  input logic we,
  input logic [7:0] addr,
  input logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic ram_clock;

  // CLOCK GATE
  voq_clock_gate u_gate (
    .clk(clk),
    .enable(ce),
    .test_enable(scan_en),
    .gated_clock(ram_clock)
  );

  // MACRO
  fakeram7_256x256 u_ram (
    .clk(ram_clock),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
