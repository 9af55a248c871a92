// Wrapper of one check-bit SRAM macro with its clock gate.
module voq_sram_check (
  input logic clk,
  input logic scan_en,
  input logic ce,
  input logic we,
  input logic [7:0] addr,
  input logic [63:0] wdata,
  output logic [63:0] rdata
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
  fakeram_256x64 u_ram (
    .clk(ram_clock),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
