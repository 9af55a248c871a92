// Queue-state wrapper of one 128x64 register file macro with a clock gate on each port.
module voq_qstate_rf (
  input logic clk,
  input logic scan_en,
  input logic ren,
  input logic [6:0] raddr,
  output logic [63:0] rdata,
  input logic wen,
  input logic [6:0] waddr,
  input logic [63:0] wdata,
  input logic [63:0] wmask
);

  logic read_clock;
  logic write_clock;

  // PORT CLOCK GATES
  voq_clock_gate u_rgate (
    .clk(clk),
    .enable(ren),
    .test_enable(scan_en),
    .gated_clock(read_clock)
  );

  voq_clock_gate u_wgate (
    .clk(clk),
    .enable(wen),
    .test_enable(scan_en),
    .gated_clock(write_clock)
  );

  // MACRO
  fakeregfile_128x64 u_ram (
    .rclk(read_clock),
    .ren_in(ren),
    .raddr_in(raddr),
    .rdata_out(rdata),
    .wclk(write_clock),
    .wen_in(wen),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in(wmask)
  );

endmodule
