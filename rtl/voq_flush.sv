// Link monitor port, destination-down table and flush sequencing.
module voq_flush #(
  parameter int NUM_DEST = 128,
  localparam int DEST_BITS = $clog2(NUM_DEST),
  localparam int QUEUE_BITS = DEST_BITS + 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  port_reset,
  input  logic                  scan_en,

  input  logic                  lnk_valid,
  output logic                  lnk_ready,
  input  logic [DEST_BITS-1:0]  lnk_dest,
  input  logic                  lnk_up,

  input  logic                  write_phase,
  output logic [NUM_DEST-1:0]   down,
  output logic                  flush_valid,   // a flush step takes the coming R slot
  output logic [QUEUE_BITS-1:0] flush_queue
);

  localparam int WAIT_EDGES = 4;

  logic       take;
  logic       start;
  logic       busy;
  logic       busy_next;
  logic [DEST_BITS-1:0] flush_dest;
  logic [2:0] wait_count;
  logic       step_class;
  logic       step_last;
  logic       splice_wait;

  assign take  = lnk_valid && lnk_ready;
  assign start = take && !lnk_up;

  // DOWN TABLE
  // The gated registers below see an edge only in reset or when their enable holds, so their
  // blocks need no hold branch.
  logic down_clock;
  logic sequence_clock;

  voq_clock_gate u_down_gate (
    .clk(clk),
    .enable(reset || take),
    .test_enable(scan_en),
    .gated_clock(down_clock)
  );

  always_ff @(posedge down_clock) begin
    if (reset) begin
      down <= '0;
    end else begin
      for (int d = 0; d < NUM_DEST; d++) begin
        if (lnk_dest == DEST_BITS'(d)) begin
          down[d] <= !lnk_up;
        end
      end
    end
  end

  // FLUSH SEQUENCE
  // A cell whose last beat passed the down check at the event edge updates its queue
  // at most four edges later, so the first step reads queue state no earlier than that.
  assign flush_valid = busy && (wait_count == 3'(WAIT_EDGES - 1)) && !write_phase && !step_last;
  assign flush_queue = {flush_dest, step_class};

  // The flush ends on the edge of the second step's splice, two edges after its read.
  assign busy_next = start || (busy && !(step_last && splice_wait));

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

  voq_clock_gate u_sequence_gate (
    .clk(clk),
    .enable(reset || start || busy),
    .test_enable(scan_en),
    .gated_clock(sequence_clock)
  );

  always_ff @(posedge sequence_clock) begin
    if (reset || start) begin
      flush_dest  <= start ? lnk_dest : DEST_BITS'(0);
      wait_count  <= '0;
      step_class  <= 1'b0;
      step_last   <= 1'b0;
      splice_wait <= 1'b0;
    end else begin
      if (wait_count != 3'(WAIT_EDGES - 1)) begin
        wait_count <= wait_count + 3'd1;
      end
      if (flush_valid) begin
        step_class <= 1'b1;
        step_last  <= step_class;
      end
      if (step_last) begin
        splice_wait <= 1'b1;
      end
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (port_reset) begin
      lnk_ready <= 1'b0;
    end else begin
      lnk_ready <= !busy_next;
    end
  end

endmodule
