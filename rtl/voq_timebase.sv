// Time counter, age tick and write/read phase of the slot schedule.
module voq_timebase (
  input logic clk,
  input logic reset,
  input logic [3:0] age_shift,
  output logic [15:0] time_count,
  output logic write_phase,
  output logic age_tick
);

  logic [15:0] tick_mask;
  logic [15:0] count_after_next;

  // TIME COUNTER
  always_ff @(posedge clk) begin
    if (reset) begin
      time_count <= 16'd0;
    end else begin
      time_count <= time_count + 16'd1;
    end
  end

  // SLOT PHASE
  // Set in reset because the first edge after reset is a W edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_phase <= 1'b1;
    end else begin
      write_phase <= !write_phase;
    end
  end

  // AGE TICK
  // Registered one edge ahead, so it looks at the count two edges on. A change of age_shift
  // takes effect one edge late.
  assign tick_mask = ~(16'hFFFF << age_shift);
  assign count_after_next = time_count + 16'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      age_tick <= 1'b0;
    end else begin
      age_tick <= (count_after_next & tick_mask) == 16'd0;
    end
  end

endmodule
