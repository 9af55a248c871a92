// Clock gate wrapper around the kit's integrated clock gate cell.
module voq_clock_gate (
  input logic clk,
  input logic enable,
  input logic test_enable,
  output logic gated_clock
);

  ICGx1_ASAP7_75t_L u_icg (
    .ENA(enable),
    .SE(test_enable),
    .CLK(clk),
    .GCLK(gated_clock)
  );

endmodule
