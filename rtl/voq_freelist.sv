// Free list threaded through the link memory, allocation and never-used cells.
module voq_freelist (
  input  logic        clk,
  input  logic        reset,
  input  logic        write_phase,

  // ALLOCATION
  input  logic        alloc_take,        // a cell commits at this edge and takes alloc_cell
  output logic [9:0]  alloc_cell,
  output logic        alloc_ready_next,  // a cell can be reserved after this edge

  // RETURNS, ISSUED FOR THE COMING R EDGE
  input  logic        append_valid,
  input  logic [9:0]  append_cell,
  input  logic        splice_valid,
  input  logic [9:0]  splice_head,
  input  logic [9:0]  splice_tail,
  input  logic [10:0] splice_count,

  // QUEUE LINKS
  input  logic        next_read_valid,   // R phase, next pointer of a dequeued cell
  input  logic [9:0]  next_read_cell,
  output logic [9:0]  next_cell,         // valid in the cycle after that read
  input  logic        link_write_valid,  // W phase, link from an old tail
  input  logic [9:0]  link_write_cell,
  input  logic [9:0]  link_write_next,

  // LINK MEMORY
  output logic [1:0]  link_ren,
  output logic [6:0]  link_raddr,
  input  logic [63:0] link_rdata0,
  input  logic [63:0] link_rdata1,
  output logic [1:0]  link_wen,
  output logic [6:0]  link_waddr,
  output logic [63:0] link_wdata,
  output logic [63:0] link_wmask,

  output logic [10:0] free_count,        // cells on the free list, prefetched ones included
  output logic [10:0] never_used
);

  // Cell c keeps its link in register file c[9], word c[8:2], lane c[1:0].

  // FREE LIST REGISTERS
  logic [9:0]  head;
  logic [9:0]  tail;
  logic [10:0] count;
  logic [9:0]  next_unused;

  // PREFETCH
  // Two prefetched cells let one cell commit in every slot although pops are W-phase only.
  logic [9:0]  spare [2];
  logic [1:0]  spare_count;
  logic [1:0]  spare_count_next;
  logic        from_spare;
  logic        pop;
  logic        pop_read;
  logic        pop_done;
  logic [1:0]  pop_lane;
  logic        pop_file;
  logic [10:0] never_used_next;

  assign from_spare = (spare_count != 2'd0);
  assign alloc_cell = from_spare ? spare[0] : next_unused;

  assign pop      = write_phase && (count != 11'd0) && (spare_count != 2'd2);
  // The last free cell has no next pointer, so its word is not read.
  assign pop_read = pop && (count != 11'd1);

  always_comb begin
    spare_count_next = spare_count;
    if (pop && !(alloc_take && from_spare)) begin
      spare_count_next = spare_count + 2'd1;
    end
    if (alloc_take && from_spare && !pop) begin
      spare_count_next = spare_count - 2'd1;
    end
  end

  always_comb begin
    never_used_next = never_used;
    if (alloc_take && !from_spare) begin
      never_used_next = never_used - 11'd1;
    end
  end

  assign alloc_ready_next = (spare_count_next != 2'd0) || (never_used_next != 11'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_count <= 2'd0;
      never_used  <= 11'd1024;
      next_unused <= 10'd0;
    end else begin
      spare_count <= spare_count_next;
      never_used  <= never_used_next;
      if (alloc_take && !from_spare) begin
        next_unused <= next_unused + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_take && from_spare) begin
      spare[0] <= (spare_count == 2'd2) ? spare[1] : head;
    end else if (pop && (spare_count == 2'd0)) begin
      spare[0] <= head;
    end
    if (pop) begin
      spare[1] <= head;
    end
  end

  assign free_count = count + {9'd0, spare_count};

  // POP, APPEND AND SPLICE
  // Pops come at W edges and returns at R edges, so count never takes both at once.
  // A pop issued at a W edge completes at the next R edge together with any append or
  // splice of that edge. When the pop took the last free cell, count is already zero and
  // the returned cells become the whole list, so the unread link word is never used.
  logic        returning;
  logic [9:0]  return_head;
  logic [9:0]  return_tail;
  logic [10:0] return_count;
  logic [9:0]  popped_next;

  assign returning    = append_valid || splice_valid;
  assign return_head  = splice_valid ? splice_head : append_cell;
  assign return_tail  = splice_valid ? splice_tail : append_cell;
  assign return_count = splice_valid ? splice_count : 11'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_done <= 1'b0;
      pop_lane <= 2'd0;
      pop_file <= 1'b0;
    end else begin
      pop_done <= pop_read;
      pop_lane <= head[1:0];
      pop_file <= head[9];
    end
  end

  assign popped_next = pop_file ? link_rdata1[16*pop_lane +: 10] : link_rdata0[16*pop_lane +: 10];

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 11'd0;
    end else if (pop) begin
      count <= count - 11'd1;
    end else if (returning) begin
      count <= count + return_count;
    end
  end

  always_ff @(posedge clk) begin
    if (returning && (count == 11'd0)) begin
      head <= return_head;
    end else if (pop_done) begin
      head <= popped_next;
    end
    if (returning) begin
      tail <= return_tail;
    end
  end

  // LINK READ PORT
  logic       next_file;
  logic [1:0] next_lane;

  always_comb begin
    link_ren   = 2'b00;
    link_raddr = write_phase ? head[8:2] : next_read_cell[8:2];
    if (pop_read) begin
      link_ren[head[9]] = 1'b1;
    end
    if (next_read_valid) begin
      link_ren[next_read_cell[9]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    next_file <= next_read_cell[9];
    next_lane <= next_read_cell[1:0];
  end

  assign next_cell = next_file ? link_rdata1[16*next_lane +: 10] : link_rdata0[16*next_lane +: 10];

  // LINK WRITE PORT
  // Enqueue links are written at W edges and free-list links at R edges, so the phase
  // selects the address. Only the lane of the written link is enabled in the mask,
  // because the other three lanes of the word may be read on the same edge.
  logic       append_link;
  logic [9:0] write_cell;
  logic [9:0] write_next;

  assign append_link = returning && (count != 11'd0);
  assign write_cell  = write_phase ? link_write_cell : tail;
  assign write_next  = write_phase ? link_write_next : return_head;

  always_comb begin
    link_wen   = 2'b00;
    link_waddr = write_cell[8:2];
    link_wdata = {4{6'd0, write_next}};
    link_wmask = 64'hffff << (16 * write_cell[1:0]);
    if (link_write_valid || append_link) begin
      link_wen[write_cell[9]] = 1'b1;
    end
  end

endmodule
