// Simulation model of the kit's 64-word by 64-bit register file with one read and one write port.
module fakeregfile_64x64 (
  input logic rclk,
  input logic ren_in,
  input logic [5:0] raddr_in,
  output logic [63:0] rdata_out,
  input logic wclk,
  input logic wen_in,
  input logic [5:0] waddr_in,
  input logic [63:0] wdata_in,
  input logic [63:0] wmask_in
);

  logic [63:0] mem [64];
  logic [63:0] collision;

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // A read of the word written on the same edge gives unknown data in the written bits, so that
  // nothing can come to rely on a value the macro does not promise. Both clocks are taken from
  // one source, so an enabled write on this edge is one whose wen_in is 1 now.
  assign collision = (wen_in && waddr_in == raddr_in) ? wmask_in : 64'd0;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      for (int i = 0; i < 64; i++) begin
        rdata_out[i] <= collision[i] ? 1'bx : mem[raddr_in][i];
      end
    end
  end

endmodule
