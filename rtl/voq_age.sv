// Per-queue age counters and the age summary stream to the scheduler.
module voq_age #(
  parameter int NUM_DEST = 128,
  localparam int QUEUE_BITS = $clog2(NUM_DEST) + 1,
  localparam int GROUP_BITS = $clog2(NUM_DEST / 16)
) (
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic age_tick,
  input logic [3:0] age_shift,
  input logic [15:0] time_count,
  input logic reload_valid,
  input logic [QUEUE_BITS-1:0] reload_queue,
  input logic [15:0] reload_stamp,
  input logic [2*NUM_DEST-1:0] nonempty,
  input logic [NUM_DEST/16-1:0] nonempty_loaded,
  output logic sch_age_valid,
  output logic [GROUP_BITS-1:0] sch_age_group,
  output logic [63:0] sch_age
);

  localparam int QUEUES = 2 * NUM_DEST;
  localparam int GROUPS = NUM_DEST / 16;

  logic [15:0] base_mask;
  logic [15:0] stamp_distance;
  logic [15:0] head_ticks;
  logic tick_ahead;
  logic [3:0] reload_start;
  logic reload_pending;
  logic [QUEUE_BITS-1:0] reload_target;
  logic [3:0] reload_age;
  logic [3:0] age [QUEUES];
  logic [QUEUES-1:0] occupied;
  logic [GROUP_BITS-1:0] next_group;
  logic [63:0] summary;

  // RELOAD VALUE
  // The age in ticks is (T >> s) - (stamp >> s), with T the count after this edge. Masking the low
  // s bits before the subtraction gives the same difference shifted left by s, and the wrap of the
  // 16-bit result is the modulo 2^(16-s) of the definition. The step from the present count to T
  // is a tick when the low s bits are all ones. It is found here rather than taken from age_tick,
  // which follows a change of age_shift one edge late.
  assign base_mask = 16'hFFFF << age_shift;
  assign stamp_distance = (time_count & base_mask) - (reload_stamp & base_mask);
  assign head_ticks = stamp_distance >> age_shift;
  assign tick_ahead = &(time_count | base_mask);
  assign reload_start = (head_ticks >= 16'd15) ? 4'd15 : head_ticks[3:0] + 4'(tick_ahead);

  always_ff @(posedge clk) begin
    if (reset) begin
      reload_pending <= 1'b0;
    end else begin
      reload_pending <= reload_valid;
    end
  end

  always_ff @(posedge clk) begin
    reload_target <= reload_queue;
    reload_age <= reload_start;
  end

  // AGE COUNTERS
  // No reset: an age is only read while its queue holds cells, and every new head reloads it.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_enable;
    logic group_clock;
    logic [3:0] group_age [32];

    assign group_enable = age_tick || (reload_pending && reload_target[QUEUE_BITS-1:5] == GROUP_BITS'(g));

    voq_clock_gate u_gate (
      .clk(clk),
      .enable(group_enable),
      .test_enable(scan_en),
      .gated_clock(group_clock)
    );

    always_ff @(posedge group_clock) begin
      for (int i = 0; i < 32; i++) begin
        if (reload_pending && reload_target == QUEUE_BITS'(32 * g + i)) begin
          group_age[i] <= (reload_age == 4'd15) ? 4'd15 : reload_age + 4'(age_tick);
        end else if (age_tick && group_age[i] != 4'd15) begin
          group_age[i] <= group_age[i] + 4'd1;
        end
      end
    end

    for (genvar i = 0; i < 32; i++) begin : g_queue
      assign age[32 * g + i] = group_age[i];
    end
  end

  // SUMMARY
  // Occupancy is registered here and a pending reload is taken in place of its counter, so the
  // summary shows one consistent edge. A reload that comes with the rise of its nonempty bit is
  // then never shown late.
  // A group of the bitmap changes only on an edge that its gate in the queue controller opened,
  // so the copy loads one edge after each such edge and holds an equal value otherwise.
  for (genvar g = 0; g < GROUPS; g++) begin : g_occupied
    logic occupied_clock;
    logic [31:0] group_occupied;

    voq_clock_gate u_gate (
      .clk(clk),
      .enable(nonempty_loaded[g]),
      .test_enable(scan_en),
      .gated_clock(occupied_clock)
    );

    always_ff @(posedge occupied_clock) begin
      group_occupied <= nonempty[32*g +: 32];
    end

    assign occupied[32*g +: 32] = group_occupied;
  end

  always_comb begin
    logic [QUEUE_BITS-1:0] queue;
    logic [3:0] queue_age [2];
    logic [3:0] oldest;
    for (int d = 0; d < 16; d++) begin
      oldest = 4'd0;
      for (int c = 0; c < 2; c++) begin
        queue = {next_group, 4'(d), 1'(c)};
        queue_age[c] = (reload_pending && reload_target == queue) ? reload_age : age[queue];
        if (occupied[queue] && queue_age[c] >= oldest) begin
          oldest = queue_age[c];
        end
      end
      if (!(occupied[{next_group, 4'(d), 1'b0}] || occupied[{next_group, 4'(d), 1'b1}])) begin
        summary[4*d +: 4] = 4'd0;
      end else if (oldest == 4'd15) begin
        summary[4*d +: 4] = 4'd15;
      end else begin
        summary[4*d +: 4] = oldest + 4'd1;
      end
    end
  end

  // STREAM
  always_ff @(posedge clk) begin
    if (reset) begin
      sch_age_valid <= 1'b0;
      next_group <= GROUP_BITS'(0);
    end else begin
      sch_age_valid <= 1'b1;
      next_group <= (next_group == GROUP_BITS'(GROUPS - 1)) ? GROUP_BITS'(0) : next_group + GROUP_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    sch_age_group <= next_group;
    sch_age <= summary;
  end

endmodule
