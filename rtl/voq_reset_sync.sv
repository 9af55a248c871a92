// Synchroniser for rst_n that releases the port handshakes one edge after the core logic.
module voq_reset_sync (
  input logic clk,
  input logic rst_n,
  output logic core_reset,
  output logic port_reset
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  // SYNCHRONISER CHAIN
  // No reset and no scan on these flops. The first two are the synchroniser proper, the last
  // two time the core and port resets.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
    stage4 <= stage3;
  end

  // RESET OUTPUTS
  // Port flops enter reset one edge before the core (stage2 low) and leave one edge after it
  // (stage4 high), so no handshake completes while the core is in reset.
  assign core_reset = !stage3;
  assign port_reset = !(stage2 && stage4);

endmodule
