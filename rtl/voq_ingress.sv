// Segmenter port, cell framing, down-destination drop and the bank write register.
module voq_ingress #(
  parameter int NUM_DEST = 128,
  localparam int DEST_BITS = $clog2(NUM_DEST),
  localparam int QUEUE_BITS = DEST_BITS + 1,
  localparam int DEST_CODES = 2 ** DEST_BITS  // values of a destination field
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  port_reset,
  input  logic                  scan_en,
  input  logic                  ingress_pause,

  input  logic                  seg_valid,
  output logic                  seg_ready,
  input  logic [255:0]          seg_data,
  input  logic                  seg_last,
  input  logic [DEST_BITS-1:0]  seg_dest,
  input  logic                  seg_class,
  input  logic [6:0]            seg_len,
  input  logic [7:0]            seg_tag,

  input  logic [NUM_DEST-1:0]   down,
  input  logic [15:0]           time_count,
  input  logic                  write_phase,

  output logic                  alloc_take,
  input  logic [9:0]            alloc_cell,
  input  logic                  alloc_ready_next,

  input  logic                  inject_armed,
  input  logic [8:0]            inject_bit,
  input  logic                  inject_double,
  input  logic                  inject_parity,
  output logic                  inject_taken,

  // WRITE BUS, SAMPLED AT A W EDGE
  output logic [3:0]            write_enable,
  output logic                  write_load,
  output logic [3:0]            write_target,
  output logic [7:0]            write_index,
  output logic [511:0]          write_data,
  output logic [63:0]           write_check,
  output logic [31:0]           write_desc,
  output logic                  enqueue_valid,
  output logic [QUEUE_BITS-1:0] enqueue_queue,
  output logic [9:0]            enqueue_cell,

  output logic                  ingress_busy,
  output logic                  cells_in,
  output logic                  drop_down,
  output logic                  drop_framing
);

  // FRAMING
  logic         in_cell;
  logic         discarding;
  logic         drop_early;
  logic         take;
  logic         beat_first;
  logic         beat_single;
  logic         beat_second;
  logic         beat_extra;
  logic         drop_late;
  logic [DEST_CODES-1:0] down_all;
  logic [DEST_BITS-1:0] cell_dest;
  logic         cell_class;
  logic [6:0]   cell_len;
  logic [7:0]   cell_tag;

  // Destinations above NUM_DEST have no queues and count as down.
  assign down_all = ~(DEST_CODES'(~down));

  assign take        = seg_valid && seg_ready;
  assign beat_first  = take && !in_cell && !discarding && !seg_last;
  assign beat_single = take && !in_cell && !discarding && seg_last;
  assign beat_second = take && in_cell && seg_last;
  assign beat_extra  = take && in_cell && !seg_last;
  assign drop_late   = drop_early || down_all[cell_dest];
  assign alloc_take  = beat_second && !drop_late;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_cell      <= 1'b0;
      discarding   <= 1'b0;
      drop_early   <= 1'b0;
      drop_down    <= 1'b0;
      drop_framing <= 1'b0;
    end else begin
      if (beat_first) begin
        in_cell    <= 1'b1;
        drop_early <= down_all[seg_dest];
      end
      if (beat_second || beat_extra) begin
        in_cell <= 1'b0;
      end
      // An over-long cell is discarded up to and including its next last beat.
      if (beat_extra) begin
        discarding <= 1'b1;
      end else if (take && discarding && seg_last) begin
        discarding <= 1'b0;
      end
      drop_down    <= beat_second && drop_late;
      drop_framing <= beat_single || beat_extra;
    end
  end

  // A cell is open from its beat 0 to its beat 1, and a discard up to its last beat.
  assign ingress_busy = in_cell || discarding;

  // READY
  // Between beats of a cell the port stays ready; between cells it needs a cell to reserve, and no
  // pause. A pause therefore never splits a cell.
  logic in_cell_next;
  logic discarding_next;

  assign in_cell_next    = beat_first || (in_cell && !beat_second && !beat_extra);
  assign discarding_next = beat_extra || (discarding && !(take && seg_last));

  always_ff @(posedge clk) begin
    if (port_reset) begin
      seg_ready <= 1'b0;
    end else begin
      seg_ready <= in_cell_next || discarding_next || (alloc_ready_next && !ingress_pause);
    end
  end

  // BEAT REGISTERS
  logic         first_clock;
  logic         second_clock;
  logic [255:0] first_data;
  logic [255:0] second_data;
  logic [15:0]  cell_stamp;
  logic [9:0]   cell_id;
  logic         committed;

  voq_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (beat_first),
    .test_enable (scan_en),
    .gated_clock (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_data <= seg_data;
    cell_dest  <= seg_dest;
    cell_class <= seg_class;
    cell_len   <= seg_len;
    cell_tag   <= seg_tag;
  end

  voq_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (alloc_take),
    .test_enable (scan_en),
    .gated_clock (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_data <= seg_data;
    cell_stamp  <= time_count;
    cell_id     <= alloc_cell;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      committed <= 1'b0;
    end else begin
      committed <= alloc_take;
    end
  end

  assign cells_in = committed;

  // CHECK BITS AND ERROR INJECTION
  logic [511:0] cell_bits;
  logic [63:0]  check_bits;
  logic [511:0] inject_mask;
  logic         desc_parity;

  assign cell_bits = {second_data, first_data};

  for (genvar w = 0; w < 8; w++) begin : g_encode
    voq_secded_enc u_encoder (
      .data  (cell_bits[64*w +: 64]),
      .check (check_bits[8*w +: 8])
    );
  end

  always_comb begin
    inject_mask = '0;
    if (inject_armed) begin
      inject_mask[inject_bit] = 1'b1;
      if (inject_double) begin
        inject_mask[inject_bit ^ 9'd1] = 1'b1;
      end
    end
  end

  assign desc_parity  = ^{cell_tag, cell_len, cell_stamp} ^ (inject_armed && inject_parity);
  assign inject_taken = committed && inject_armed;

  // WRITE REGISTER
  logic       write_clock;
  logic       write_pending;
  logic [1:0] write_bank;

  voq_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (committed),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data    <= cell_bits ^ inject_mask;
    write_check   <= check_bits;
    write_desc    <= {desc_parity, cell_tag, cell_len, cell_stamp};
    write_index   <= cell_id[7:0];
    write_bank    <= cell_id[9:8];
    enqueue_cell  <= cell_id;
    enqueue_queue <= {cell_dest, cell_class};
  end

  // The banks register their own select with the write register's load.
  assign write_load = committed;
  assign write_target = 4'b0001 << cell_id[9:8];

  // A cell that commits on an R edge waits one edge in the register for the next W edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else if (committed) begin
      write_pending <= 1'b1;
    end else if (write_phase) begin
      write_pending <= 1'b0;
    end
  end

  assign enqueue_valid = write_pending && write_phase;

  always_comb begin
    write_enable = 4'd0;
    write_enable[write_bank] = enqueue_valid;
  end

endmodule
