// Grant buffer, dequeue launch and framer credit count.
module voq_grant #(
  parameter int NUM_DEST = 128,
  localparam int QUEUE_BITS = $clog2(NUM_DEST) + 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  port_reset,

  input  logic                  sch_grant_valid,
  output logic                  sch_grant_ready,
  input  logic [QUEUE_BITS-1:0] sch_grant_queue,

  input  logic                  write_phase,
  input  logic                  flush_valid,      // the coming R slot belongs to a flush step
  output logic                  launch_valid,
  output logic [QUEUE_BITS-1:0] launch_queue,
  input  logic                  grant_empty,      // a launched grant found its queue empty

  input  logic                  frm_credit,
  input  logic                  credits_write,
  input  logic [5:0]            credits_value,
  output logic [5:0]            credits
);

  // GRANT BUFFER
  logic [QUEUE_BITS-1:0] slot_queue [2];
  logic [1:0] slot_count;
  logic       take;
  logic [1:0] slot_count_next;

  assign take = sch_grant_valid && sch_grant_ready;

  // Launch in the cycle before an R edge, when no flush step holds the slot.
  assign launch_valid = (slot_count != 2'd0) && !write_phase && !flush_valid && (credits != 6'd0);
  assign launch_queue = slot_queue[0];

  always_comb begin
    slot_count_next = slot_count;
    if (take && !launch_valid) begin
      slot_count_next = slot_count + 2'd1;
    end
    if (launch_valid && !take) begin
      slot_count_next = slot_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count <= 2'd0;
    end else begin
      slot_count <= slot_count_next;
    end
  end

  // Slot 0 is the oldest grant.
  always_ff @(posedge clk) begin
    if (launch_valid) begin
      slot_queue[0] <= (slot_count == 2'd2) ? slot_queue[1] : sch_grant_queue;
    end else if (take && (slot_count == 2'd0)) begin
      slot_queue[0] <= sch_grant_queue;
    end
    if (take) begin
      slot_queue[1] <= sch_grant_queue;
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (port_reset) begin
      sch_grant_ready <= 1'b0;
    end else begin
      sch_grant_ready <= (slot_count_next != 2'd2);
    end
  end

  // CREDITS
  logic       credit_return;
  logic [1:0] credit_gain;
  logic [6:0] credit_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= frm_credit;
    end
  end

  assign credit_gain = {1'b0, credit_return} + {1'b0, grant_empty};

  // The count holds at 63.
  always_comb begin
    credit_sum = {1'b0, credits} + {5'd0, credit_gain};
    if (launch_valid) begin
      credit_sum = credit_sum - 7'd1;
    end
    if (credit_sum > 7'd63) begin
      credit_sum = 7'd63;
    end
  end

  // The count stays 0 from reset until the first write of CREDITS takes effect: a pulse sampled
  // before that edge is lost.
  logic credits_written;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_written <= 1'b0;
    end else if (credits_write) begin
      credits_written <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 6'd0;
    end else if (credits_write) begin
      credits <= credits_value;
    end else if (credits_written) begin
      credits <= credit_sum[5:0];
    end
  end

endmodule
