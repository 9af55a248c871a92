// Queue-state pipeline for enqueue, dequeue and flush steps, with the in-flight table.
module voq_queue_ctrl #(
  parameter int NUM_DEST = 128,
  localparam int DEST_BITS = $clog2(NUM_DEST),
  localparam int QUEUE_BITS = DEST_BITS + 1,
  localparam int QUEUE_CODES = 2 ** QUEUE_BITS,  // values of a queue id
  localparam int GROUP_BITS = $clog2(NUM_DEST / 16)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  write_phase,

  // REQUESTS, ONE FOR EACH EDGE
  input  logic                  enqueue_valid,     // W phase
  input  logic [QUEUE_BITS-1:0] enqueue_queue,
  input  logic [9:0]            enqueue_cell,
  input  logic [30:0]           enqueue_desc,      // tag, length, stamp
  input  logic                  launch_valid,      // R phase
  input  logic [QUEUE_BITS-1:0] launch_queue,
  input  logic                  flush_valid,       // R phase, instead of a launch
  input  logic [QUEUE_BITS-1:0] flush_queue,

  // QUEUE-STATE MEMORY, REGISTER FILE = CLASS, WORD = DESTINATION
  output logic [1:0]            state_ren,
  output logic [DEST_BITS-1:0]  state_raddr,
  input  logic [63:0]           state_rdata0,
  input  logic [63:0]           state_rdata1,
  output logic [1:0]            state_wen,
  output logic [DEST_BITS-1:0]  state_waddr,
  output logic [63:0]           state_wdata,
  output logic [63:0]           state_wmask,

  // LINKS AND FREE LIST
  output logic                  next_read_valid,
  output logic [9:0]            next_read_cell,
  input  logic [9:0]            next_cell,
  output logic                  link_write_valid,
  output logic [9:0]            link_write_cell,
  output logic [9:0]            link_write_next,
  output logic                  append_valid,
  output logic [9:0]            append_cell,
  output logic                  splice_valid,
  output logic [9:0]            splice_head,
  output logic [9:0]            splice_tail,
  output logic [10:0]           splice_count,

  // BANK READS
  output logic [3:0]            read_enable,       // G3
  output logic [7:0]            read_index,
  output logic [3:0]            desc_read_enable,  // G5
  output logic [7:0]            desc_read_index,
  input  logic [31:0]           desc_read_data0,
  input  logic [31:0]           desc_read_data1,
  input  logic [31:0]           desc_read_data2,
  input  logic [31:0]           desc_read_data3,

  // EGRESS SIDEBAND, SAMPLED AT G5
  output logic                  egress_valid,
  output logic [DEST_BITS-1:0]  egress_dest,
  output logic                  egress_class,
  output logic [6:0]            egress_len,
  output logic [7:0]            egress_tag,
  output logic [15:0]           egress_stamp,
  output logic                  egress_desc_error,

  output logic                  grant_empty,
  output logic [10:0]           cells_flushed,
  output logic                  reload_valid,
  output logic [QUEUE_BITS-1:0] reload_queue,
  output logic [15:0]           reload_stamp,
  output logic [2*NUM_DEST-1:0] nonempty,
  output logic [NUM_DEST/16-1:0] nonempty_loaded  // group loaded on the last edge
);

  // At most three dequeue entries and one enqueue entry are live in a cycle, and a step
  // cannot take the entry that expires on its own merge edge, so five entries are enough
  // (Design review, row T8).
  localparam int ENTRIES = 5;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int GROUPS = NUM_DEST / 16;

  // Life of a table entry in edges after its last update. A queue-state word written
  // on edge t reads as unknown at t, so the entry must still answer the read of that
  // edge, whose merge comes one edge later.
  localparam logic [2:0] LIFE_ENQUEUE = 3'd2;
  localparam logic [2:0] LIFE_DEQUEUE = 3'd6;

  // IN-FLIGHT TABLE
  // The timers run on the free clock. Each entry's fields sit behind their own gate.
  logic [2:0]  entry_timer      [ENTRIES];
  logic [QUEUE_BITS-1:0] entry_queue      [ENTRIES];
  logic [9:0]  entry_head       [ENTRIES];
  logic [9:0]  entry_tail       [ENTRIES];
  logic [10:0] entry_count      [ENTRIES];
  logic [15:0] entry_stamp      [ENTRIES];
  logic [6:0]  entry_length     [ENTRIES];
  logic [7:0]  entry_tag        [ENTRIES];
  logic        entry_desc_error [ENTRIES];

  // READ REQUEST
  logic [QUEUE_CODES-1:0] nonempty_all;
  logic         read_valid;
  logic [QUEUE_BITS-1:0] read_queue;

  assign nonempty_all = QUEUE_CODES'(nonempty);
  assign read_valid   = enqueue_valid || launch_valid || flush_valid;

  always_comb begin
    read_queue = launch_queue;
    if (write_phase) begin
      read_queue = enqueue_queue;
    end else if (flush_valid) begin
      read_queue = flush_queue;
    end
  end

  // A word is read only while its queue holds cells and no table entry that lives into
  // the merge cycle holds it. Otherwise the merge takes the bitmap or the entry, so no
  // word is read before its first write, nor on the edge of that write.
  logic [ENTRIES-1:0] read_live;
  logic               read_covered;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      read_live[i] = (entry_timer[i] > 3'd1) && (entry_queue[i] == read_queue);
    end
  end

  assign read_covered = (read_live != '0);

  always_comb begin
    state_ren = 2'b00;
    state_ren[read_queue[0]] = read_valid && nonempty_all[read_queue] && !read_covered;
  end

  assign state_raddr = read_queue[QUEUE_BITS-1:1];

  // STEP REGISTER, ONE EDGE AFTER THE READ
  logic        step_valid;
  logic        step_enqueue;
  logic        step_flush;
  logic [QUEUE_BITS-1:0] step_queue;
  logic [9:0]  step_cell;
  logic [15:0] step_stamp;
  logic [6:0]  step_length;
  logic [7:0]  step_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_enqueue <= enqueue_valid;
    step_flush   <= flush_valid;
    step_queue   <= read_queue;
  end

  logic step_clock;

  voq_clock_gate u_step_gate (
    .clk(clk),
    .enable(enqueue_valid),
    .test_enable(scan_en),
    .gated_clock(step_clock)
  );

  always_ff @(posedge step_clock) begin
    step_cell   <= enqueue_cell;
    step_stamp  <= enqueue_desc[15:0];
    step_length <= enqueue_desc[22:16];
    step_tag    <= enqueue_desc[30:23];
  end

  // TABLE LOOKUP
  // The queue ids are compared in the read cycle. An entry's id changes only when a free
  // entry is taken, and only the step before can take one, so a free entry that is valid
  // in the merge cycle matches exactly when the two steps share a queue. For the same
  // reason the step hits when its entry lives past the read edge, or when the step
  // before shares its queue and touches its entry on that edge.
  logic [ENTRIES-1:0] read_match;
  logic [ENTRIES-1:0] read_free;
  logic               read_same;
  logic               read_hit;
  logic               same_now;
  logic               table_touch;

  assign same_now = (read_queue == step_queue);

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      read_match[i] <= (entry_queue[i] == read_queue);
      read_free[i]  <= (entry_timer[i] == 3'd0);
    end
    read_same <= same_now;
    read_hit  <= read_covered || (same_now && table_touch);
  end

  logic [ENTRIES-1:0]    hit_vector;
  logic                  hit;
  logic [INDEX_BITS-1:0] hit_index;
  logic [INDEX_BITS-1:0] free_index;
  logic [INDEX_BITS-1:0] step_index;
  logic [9:0]            table_head;
  logic [9:0]            table_tail;
  logic [10:0]           table_count;
  logic [15:0]           table_stamp;
  logic [6:0]            table_length;
  logic [7:0]            table_tag;
  logic                  table_desc_error;

  always_comb begin
    hit_vector       = '0;
    hit_index        = '0;
    free_index       = '0;
    table_head       = '0;
    table_tail       = '0;
    table_count      = '0;
    table_stamp      = '0;
    table_length     = '0;
    table_tag        = '0;
    table_desc_error = 1'b0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (entry_timer[i] == 3'd0) begin
        free_index = INDEX_BITS'(i);
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      hit_vector[i] = (entry_timer[i] != 3'd0) && (read_free[i] ? read_same : read_match[i]);
      if (hit_vector[i]) begin
        hit_index        = hit_index | INDEX_BITS'(i);
        table_head       = table_head | entry_head[i];
        table_tail       = table_tail | entry_tail[i];
        table_count      = table_count | entry_count[i];
        table_stamp      = table_stamp | entry_stamp[i];
        table_length     = table_length | entry_length[i];
        table_tag        = table_tag | entry_tag[i];
        table_desc_error = table_desc_error | entry_desc_error[i];
      end
    end
  end

  assign hit        = read_hit;
  assign step_index = hit ? hit_index : free_index;

  // MERGE OF TABLE AND MEMORY
  // Bit 63 of a queue-state word is spare.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] state_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  merged_head;
  logic [9:0]  merged_tail;
  logic [10:0] merged_count;
  logic [15:0] merged_stamp;
  logic [6:0]  merged_length;
  logic [7:0]  merged_tag;
  logic        merged_desc_error;
  logic        empty;

  assign state_word = step_queue[0] ? state_rdata1 : state_rdata0;

  assign merged_head       = hit ? table_head       : state_word[9:0];
  assign merged_tail       = hit ? table_tail       : state_word[19:10];
  assign merged_count      = hit ? table_count      : state_word[30:20];
  assign merged_stamp      = hit ? table_stamp      : state_word[46:31];
  assign merged_length     = hit ? table_length     : state_word[53:47];
  assign merged_tag        = hit ? table_tag        : state_word[61:54];
  assign merged_desc_error = hit ? table_desc_error : state_word[62];

  assign empty = hit ? (table_count == 11'd0) : !nonempty_all[step_queue];

  // DEQUEUE PIPELINE REGISTERS
  // Stage n holds the step between edges Gn and Gn+1. Steps enter at R edges, so in
  // a W-phase cycle stages 3 and 5 are busy, and in an R-phase cycle stages 2, 4 and 6.
  logic                  deq2_valid;
  logic [QUEUE_BITS-1:0] deq2_queue;
  logic [9:0]            deq2_cell;
  logic                  deq2_left;
  logic [INDEX_BITS-1:0] deq2_index;
  logic                  deq2_late;
  logic [15:0]           deq2_stamp;
  logic [6:0]            deq2_length;
  logic [7:0]            deq2_tag;
  logic                  deq2_desc_error;

  logic                  deq3_valid;
  logic [QUEUE_BITS-1:0] deq3_queue;
  logic                  deq3_left;
  logic [INDEX_BITS-1:0] deq3_index;
  logic                  deq3_late;
  logic                  deq3_cancel;
  logic [15:0]           deq3_stamp;
  logic [6:0]            deq3_length;
  logic [7:0]            deq3_tag;
  logic                  deq3_desc_error;

  logic                  deq4_valid;
  logic [QUEUE_BITS-1:0] deq4_queue;
  logic                  deq4_left;
  logic [INDEX_BITS-1:0] deq4_index;
  logic                  deq4_cancel;
  logic [9:0]            deq4_head;
  logic [15:0]           deq4_stamp;
  logic [6:0]            deq4_length;
  logic [7:0]            deq4_tag;
  logic                  deq4_desc_error;

  logic                  deq5_valid;
  logic [QUEUE_BITS-1:0] deq5_queue;
  logic                  deq5_left;
  logic [INDEX_BITS-1:0] deq5_index;
  logic                  deq5_cancel;
  logic [1:0]            deq5_bank;

  logic                  deq6_valid;
  logic [QUEUE_BITS-1:0] deq6_queue;
  logic [INDEX_BITS-1:0] deq6_index;

  // DESCRIPTOR READ RESULT, IN THE CYCLE AFTER G5
  logic [31:0] desc_word;
  logic [15:0] desc_stamp;
  logic [6:0]  desc_length;
  logic [7:0]  desc_tag;
  logic        desc_error;

  always_comb begin
    case (deq5_bank)
      2'd0:    desc_word = desc_read_data0;
      2'd1:    desc_word = desc_read_data1;
      2'd2:    desc_word = desc_read_data2;
      default: desc_word = desc_read_data3;
    endcase
  end

  assign desc_stamp  = desc_word[15:0];
  assign desc_length = desc_word[22:16];
  assign desc_tag    = desc_word[30:23];
  assign desc_error  = ^desc_word;

  // STEP DECISIONS
  logic        step_dequeue;
  logic        forward;
  logic        desc_bypass;
  logic [9:0]  step_head;
  logic        enqueue_done;
  logic        enqueue_first;
  logic        dequeue_found;
  logic        dequeue_left;
  logic        flush_found;
  logic [10:0] count_less;

  assign step_dequeue = step_valid && !step_enqueue && !step_flush;

  // The previous R-phase step of the same queue left cells, so its link read of this
  // edge holds the head, regardless of any enqueue in between.
  assign forward = deq3_valid && deq3_left && (deq3_queue == step_queue);

  // The dequeue two slots back exposed the head whose descriptor arrives in this cycle.
  assign desc_bypass = deq5_valid && deq5_left && !deq5_cancel && (deq5_queue == step_queue);

  assign step_head     = forward ? next_cell : merged_head;
  assign count_less    = merged_count - 11'd1;
  assign enqueue_done  = step_valid && step_enqueue;
  assign enqueue_first = enqueue_done && empty;
  assign dequeue_found = step_dequeue && !empty;
  assign dequeue_left  = merged_count != 11'd1;
  assign flush_found   = step_valid && step_flush && !empty;

  // TABLE UPDATE
  logic table_write_all;
  logic table_write_count;
  logic [2:0]  touch_life;
  logic [9:0]  new_head;
  logic [9:0]  new_tail;
  logic [10:0] new_count;
  logic [15:0] new_stamp;
  logic [6:0]  new_length;
  logic [7:0]  new_tag;
  logic        new_desc_error;
  logic        head_update;
  logic        desc_update;

  assign table_write_all   = enqueue_done || (dequeue_found && !hit);
  assign table_write_count = (dequeue_found && hit) || (flush_found && hit);
  assign table_touch       = enqueue_done || dequeue_found;
  assign touch_life        = enqueue_done ? LIFE_ENQUEUE : LIFE_DEQUEUE;

  always_comb begin
    new_head       = merged_head;
    new_tail       = merged_tail;
    new_count      = count_less;
    new_stamp      = merged_stamp;
    new_length     = merged_length;
    new_tag        = merged_tag;
    new_desc_error = merged_desc_error;
    if (enqueue_done) begin
      new_tail  = step_cell;
      new_count = merged_count + 11'd1;
      if (empty) begin
        new_head       = step_cell;
        new_count      = 11'd1;
        new_stamp      = step_stamp;
        new_length     = step_length;
        new_tag        = step_tag;
        new_desc_error = 1'b0;
      end
    end
    if (step_flush) begin
      new_count = 11'd0;
    end
  end

  assign head_update = deq3_valid && deq3_left && !deq3_cancel;
  assign desc_update = deq5_valid && deq5_left && !deq5_cancel;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (reset) begin
        entry_timer[i] <= 3'd0;
      end else if (table_touch && (step_index == INDEX_BITS'(i)) && (entry_timer[i] <= touch_life)) begin
        entry_timer[i] <= touch_life;
      end else if (entry_timer[i] != 3'd0) begin
        entry_timer[i] <= entry_timer[i] - 3'd1;
      end
    end
  end

  // The gate opens for every valid step or stage that points at the entry, which is a little
  // wider than its writes but leaves the late empty decision out of the enable.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        step_here;
    logic        head_here;
    logic        desc_here;
    logic        entry_enable;
    logic        entry_clock;
    logic [QUEUE_BITS-1:0] queue;
    logic [9:0]  head;
    logic [9:0]  tail;
    logic [10:0] count;
    logic [15:0] stamp;
    logic [6:0]  length;
    logic [7:0]  tag;
    logic        desc_error_bit;

    assign step_here    = step_index == INDEX_BITS'(i);
    assign head_here    = deq3_index == INDEX_BITS'(i);
    assign desc_here    = deq5_index == INDEX_BITS'(i);
    assign entry_enable = (step_valid && step_here) || (deq3_valid && head_here) || (deq5_valid && desc_here);

    voq_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (table_write_all && step_here) begin
        queue          <= step_queue;
        head           <= new_head;
        tail           <= new_tail;
        count          <= new_count;
        stamp          <= new_stamp;
        length         <= new_length;
        tag            <= new_tag;
        desc_error_bit <= new_desc_error;
      end else if (table_write_count && step_here) begin
        count <= new_count;
      end
      if (head_update && head_here) begin
        head <= next_cell;
      end
      if (desc_update && desc_here) begin
        stamp          <= desc_stamp;
        length         <= desc_length;
        tag            <= desc_tag;
        desc_error_bit <= desc_error;
      end
    end

    assign entry_queue[i]      = queue;
    assign entry_head[i]       = head;
    assign entry_tail[i]       = tail;
    assign entry_count[i]      = count;
    assign entry_stamp[i]      = stamp;
    assign entry_length[i]     = length;
    assign entry_tag[i]        = tag;
    assign entry_desc_error[i] = desc_error_bit;
  end

  // NON-EMPTY BITMAP
  // Set at R edges by enqueues, cleared at W edges by dequeues and flushes. A group's gate
  // opens for every dequeue of the group, because the count that decides the clear comes
  // late from the queue-state memory.
  logic [GROUPS-1:0] group_enable;

  for (genvar g = 0; g < GROUPS; g++) begin : g_nonempty
    logic        group_clock;
    logic [31:0] group_bits;

    assign group_enable[g] = reset || (step_queue[QUEUE_BITS-1:5] == GROUP_BITS'(g) && (enqueue_first || dequeue_found || flush_found));

    voq_clock_gate u_gate (
      .clk(clk),
      .enable(group_enable[g]),
      .test_enable(scan_en),
      .gated_clock(group_clock)
    );

    always_ff @(posedge group_clock) begin
      for (int i = 0; i < 32; i++) begin
        if (reset) begin
          group_bits[i] <= 1'b0;
        end else if (step_queue == QUEUE_BITS'(32 * g + i)) begin
          if (enqueue_first) begin
            group_bits[i] <= 1'b1;
          end else if ((dequeue_found && !dequeue_left) || flush_found) begin
            group_bits[i] <= 1'b0;
          end
        end
      end
    end

    assign nonempty[32*g +: 32] = group_bits;
  end

  always_ff @(posedge clk) begin
    nonempty_loaded <= group_enable;
  end

  // CANCELLED HEAD UPDATES
  // A dequeue's later head fields and age reload are dropped once its queue is flushed,
  // or empties and takes a new head from an enqueue.
  logic flush_cancel;
  logic cancel_2;
  logic cancel_3;
  logic cancel_4;

  assign flush_cancel = flush_found;
  assign cancel_2 = enqueue_first && (deq2_queue == step_queue);
  assign cancel_3 = deq3_cancel || (flush_cancel && (deq3_queue == step_queue));
  assign cancel_4 = deq4_cancel || (enqueue_first && (deq4_queue == step_queue));

  // DEQUEUE STAGES
  always_ff @(posedge clk) begin
    if (reset) begin
      deq2_valid <= 1'b0;
      deq3_valid <= 1'b0;
      deq4_valid <= 1'b0;
      deq5_valid <= 1'b0;
      deq6_valid <= 1'b0;
    end else begin
      deq2_valid <= dequeue_found;
      deq3_valid <= deq2_valid;
      deq4_valid <= deq3_valid;
      deq5_valid <= deq4_valid;
      deq6_valid <= deq5_valid;
    end
  end

  logic deq2_clock;
  logic deq3_clock;
  logic deq4_clock;

  voq_clock_gate u_deq2_gate (
    .clk(clk),
    .enable(step_dequeue),
    .test_enable(scan_en),
    .gated_clock(deq2_clock)
  );

  voq_clock_gate u_deq3_gate (
    .clk(clk),
    .enable(deq2_valid),
    .test_enable(scan_en),
    .gated_clock(deq3_clock)
  );

  voq_clock_gate u_deq4_gate (
    .clk(clk),
    .enable(deq3_valid),
    .test_enable(scan_en),
    .gated_clock(deq4_clock)
  );

  always_ff @(posedge deq2_clock) begin
    deq2_queue      <= step_queue;
    deq2_cell       <= step_head;
    deq2_left       <= dequeue_left;
    deq2_index      <= step_index;
    deq2_late       <= forward;
    deq2_stamp      <= desc_bypass ? desc_stamp : merged_stamp;
    deq2_length     <= desc_bypass ? desc_length : merged_length;
    deq2_tag        <= desc_bypass ? desc_tag : merged_tag;
    deq2_desc_error <= desc_bypass ? desc_error : merged_desc_error;
  end

  always_ff @(posedge deq3_clock) begin
    deq3_queue      <= deq2_queue;
    deq3_left       <= deq2_left;
    deq3_index      <= deq2_index;
    deq3_late       <= deq2_late;
    deq3_cancel     <= cancel_2;
    deq3_stamp      <= deq2_stamp;
    deq3_length     <= deq2_length;
    deq3_tag        <= deq2_tag;
    deq3_desc_error <= deq2_desc_error;
  end

  always_ff @(posedge deq4_clock) begin
    // A step that took its head from the link output takes its sideband from the
    // descriptor read of the step before it, which lands in this cycle.
    deq4_queue      <= deq3_queue;
    deq4_left       <= deq3_left;
    deq4_index      <= deq3_index;
    deq4_cancel     <= cancel_3;
    deq4_head       <= next_cell;
    deq4_stamp      <= deq3_late ? desc_stamp : deq3_stamp;
    deq4_length     <= deq3_late ? desc_length : deq3_length;
    deq4_tag        <= deq3_late ? desc_tag : deq3_tag;
    deq4_desc_error <= deq3_late ? desc_error : deq3_desc_error;
  end

  always_ff @(posedge clk) begin
    deq5_queue      <= deq4_queue;
    deq5_left       <= deq4_left;
    deq5_index      <= deq4_index;
    deq5_cancel     <= cancel_4;
    deq5_bank       <= deq4_head[9:8];

    deq6_queue      <= deq5_queue;
    deq6_index      <= deq5_index;
  end

  // BANK READS
  // The cell's data and its link are read at G3. Its cell goes back to the free list on
  // the same edge, which is safe because a popped cell is written at a W edge after G4.
  assign read_index      = deq2_cell[7:0];
  assign next_read_valid = deq2_valid && deq2_left;
  assign next_read_cell  = deq2_cell;
  assign append_valid    = deq2_valid;
  assign append_cell     = deq2_cell;

  always_comb begin
    read_enable = 4'd0;
    read_enable[deq2_cell[9:8]] = deq2_valid;
  end

  // The new head's descriptor is read even for a cancelled step, because the next
  // dequeue may take its sideband from it.
  assign desc_read_index = deq4_head[7:0];

  always_comb begin
    desc_read_enable = 4'd0;
    desc_read_enable[deq4_head[9:8]] = deq4_valid && deq4_left;
  end

  // EGRESS
  assign egress_valid      = deq4_valid;
  assign egress_dest       = deq4_queue[QUEUE_BITS-1:1];
  assign egress_class      = deq4_queue[0];
  assign egress_len        = deq4_length;
  assign egress_tag        = deq4_tag;
  assign egress_stamp      = deq4_stamp;
  assign egress_desc_error = deq4_desc_error;

  // EMPTY GRANTS
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_empty <= 1'b0;
    end else begin
      grant_empty <= step_dequeue && empty;
    end
  end

  // FLUSH SPLICE, THE EDGE AFTER THE MERGE
  always_ff @(posedge clk) begin
    if (reset) begin
      splice_valid <= 1'b0;
    end else begin
      splice_valid <= flush_found;
    end
  end

  logic splice_clock;

  voq_clock_gate u_splice_gate (
    .clk(clk),
    .enable(step_valid && step_flush),
    .test_enable(scan_en),
    .gated_clock(splice_clock)
  );

  always_ff @(posedge splice_clock) begin
    splice_head  <= step_head;
    splice_tail  <= merged_tail;
    splice_count <= merged_count;
  end

  assign cells_flushed = splice_valid ? splice_count : 11'd0;

  // ENQUEUE LINK AND STATE WRITE
  logic                  enq3_valid;
  logic                  enq3_link;
  logic [QUEUE_BITS-1:0] enq3_queue;
  logic [INDEX_BITS-1:0] enq3_index;
  logic [9:0]            enq3_tail;
  logic [9:0]            enq3_cell;

  always_ff @(posedge clk) begin
    if (reset) begin
      enq3_valid <= 1'b0;
    end else begin
      enq3_valid <= enqueue_done;
    end
  end

  logic enq3_clock;

  voq_clock_gate u_enq3_gate (
    .clk(clk),
    .enable(enqueue_done),
    .test_enable(scan_en),
    .gated_clock(enq3_clock)
  );

  always_ff @(posedge enq3_clock) begin
    enq3_link  <= !empty;
    enq3_queue <= step_queue;
    enq3_index <= step_index;
    enq3_tail  <= merged_tail;
    enq3_cell  <= step_cell;
  end

  assign link_write_valid = enq3_valid && enq3_link;
  assign link_write_cell  = enq3_tail;
  assign link_write_next  = enq3_cell;

  // Every write stores the entry's current word, so steps finishing out of order
  // never undo a younger step of the same queue.
  logic                  write_valid;
  logic [QUEUE_BITS-1:0] write_queue;
  logic [INDEX_BITS-1:0] write_index;

  assign write_valid = write_phase ? enq3_valid : deq6_valid;
  assign write_queue = write_phase ? enq3_queue : deq6_queue;
  assign write_index = write_phase ? enq3_index : deq6_index;

  always_comb begin
    state_wen = 2'b00;
    state_wen[write_queue[0]] = write_valid;
  end

  assign state_waddr = write_queue[QUEUE_BITS-1:1];
  assign state_wmask = '1;
  assign state_wdata = {1'b0, entry_desc_error[write_index], entry_tag[write_index],
                        entry_length[write_index], entry_stamp[write_index],
                        entry_count[write_index], entry_tail[write_index],
                        entry_head[write_index]};

  // AGE RELOAD
  // An enqueue into an empty queue reloads in its merge cycle, so the age unit takes it
  // on the edge where the nonempty bit rises. Dequeue reloads come in W-phase cycles and
  // enqueue reloads in R-phase cycles, so they share one port in the order of their steps.
  logic dequeue_reload;

  assign dequeue_reload = desc_update && !(flush_cancel && (deq5_queue == step_queue));
  assign reload_valid   = enqueue_first || dequeue_reload;
  // The phase, not the late enqueue decision, selects the queue and stamp, so only the
  // valid bit waits for the table merge.
  assign reload_queue   = write_phase ? deq5_queue : step_queue;
  assign reload_stamp   = write_phase ? desc_stamp : step_stamp;

endmodule
