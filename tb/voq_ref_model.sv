`timescale 1ns/1ps

// The package holds the model class and the bench's common types under the file's name.
/* verilator lint_off DECLFILENAME */

package voq_ref_model;

  // SIZES
  // The base has 128 destinations. The derivative's bench gives VOQ_NUM_DEST=64.
`ifdef VOQ_NUM_DEST
  localparam int NUM_DEST = `VOQ_NUM_DEST;
`else
  localparam int NUM_DEST = 128;
`endif
  localparam int DEST_BITS = $clog2(NUM_DEST);
  localparam int QUEUE_BITS = DEST_BITS + 1;
  localparam int NUM_QUEUES = 2 * NUM_DEST;
  localparam int NUM_GROUPS = NUM_DEST / 16;          // age groups of 16 destinations
  localparam int GROUP_BITS = $clog2(NUM_GROUPS);
  localparam int NUM_DOWN = NUM_DEST / 32;            // DOWN registers of 32 destinations
  localparam int NUM_CELLS = 1024;
  localparam int CREDIT_MAX = 63;
  localparam int AGE_SHIFT_MAX = 12;
  localparam int AGE_SHIFT_RESET = 4;
  localparam logic [31:0] ID_VALUE = 32'h564F5101;

  // SPECIFICATION BOUNDS IN EDGES
  // Every bound counts to the edge at which the neighbour samples the result.
  localparam int GRANT_FINDS_AFTER = 7;      // beat 1 this many edges before a grant is always found
  localparam int LAUNCH_LIMIT = 2;           // grant to launch without contention
  localparam int CONTENTION_WINDOW = 8;
  localparam int STATUS_RISE_LIMIT = 7;
  localparam int STATUS_FALL_LIMIT = 4;      // grant to fall without contention
  localparam int LAUNCH_FALL_LIMIT = 2;      // launch to fall
  localparam int EGRESS_LIMIT = 10;
  localparam int FLUSH_LIMIT = 32;
  localparam int SHADOW_LIMIT = 16;          // old head's age may show after a grant or a flush
  localparam int CREDIT_LAUNCH_LIMIT = 16;   // credit free to launch
  localparam int YOUNG_LIMIT = 7;            // a new cell's queue may show empty
  localparam int ACK_LIMIT = 4;
  localparam int COUNTER_INCLUDED = 16;      // an event is in every read this many edges later
  localparam int COUNTER_EXCLUDED = 4;       // and in no read this many edges earlier
  localparam int QUIET_EDGES = 16;           // edges without a transfer after which counters are exact
  localparam int PAUSE_DELAY = 2;            // a CONTROL write's effect to the first seg_ready sample that follows it

  // GRANT_EMPTY counts at the launch and CELLS_FLUSHED at the flush's end, neither of which the
  // model sees, so their reads under traffic are held to a longer window.
  localparam int COUNTER_LAG = 64;

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_CREDITS = 8'h02;
  localparam logic [7:0] ADDRESS_FREE_LIST = 8'h03;
  localparam logic [7:0] ADDRESS_TIME = 8'h04;
  localparam logic [7:0] ADDRESS_ECC_INJECT = 8'h05;
  localparam logic [7:0] ADDRESS_NEVER_USED = 8'h06;
  localparam logic [7:0] ADDRESS_CELLS_IN = 8'h08;
  localparam logic [7:0] ADDRESS_CELLS_OUT = 8'h09;
  localparam logic [7:0] ADDRESS_DROP_DOWN = 8'h0A;
  localparam logic [7:0] ADDRESS_DROP_FRAMING = 8'h0B;
  localparam logic [7:0] ADDRESS_GRANT_EMPTY = 8'h0C;
  localparam logic [7:0] ADDRESS_ECC_CORRECTED = 8'h0D;
  localparam logic [7:0] ADDRESS_CELLS_FLUSHED = 8'h0F;
  localparam logic [7:0] ADDRESS_DESC_PARITY = 8'h10;
  localparam logic [7:0] ADDRESS_DOWN0 = 8'h14;

  localparam logic [31:0] CONTROL_INGRESS_PAUSE = 32'h0000_0010;
  localparam logic [31:0] CONTROL_INGRESS_BUSY = 32'h0000_0020;

  // COUNTER INDEX
  localparam int COUNT_CELLS_IN = 0;
  localparam int COUNT_CELLS_OUT = 1;
  localparam int COUNT_DROP_DOWN = 2;
  localparam int COUNT_DROP_FRAMING = 3;
  localparam int COUNT_GRANT_EMPTY = 4;
  localparam int COUNT_ECC_CORRECTED = 5;
  localparam int COUNT_ECC_UNCORRECTABLE = 6;
  localparam int COUNT_CELLS_FLUSHED = 7;
  localparam int COUNT_DESC_PARITY = 8;
  localparam int NUM_COUNTERS = 9;

  localparam int NEVER = 32'h3FFF_FFFF;

  // REGISTER CHECK KINDS
  typedef enum int {
    CHECK_EXACT,
    CHECK_COUNTER,
    CHECK_QUIET,
    CHECK_NONE
  } check_kind_t;

  // ERRORS
  // A run goes on after a mismatch, so that its figures and later checks still show, and fails at
  // its end. Only the first error_limit mismatches are printed.
  int error_count = 0;
  int error_limit = 50;                      // +error_limit=N
  int current_edge;

  function automatic void finish_failed(string reason);
    $display("BENCH FAIL: %0d mismatches, %s", error_count, reason);
    $error("BENCH FAIL");
    $finish;
  endfunction

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("MISMATCH at edge %0d: %s", current_edge, message);
    if (error_count == error_limit)
      $display("further mismatches are counted and not printed");
  endfunction

  // RANDOM NUMBERS
  // An own generator keeps runs equal across simulators.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = random_word();
    return value;
  endfunction

  // TRANSACTIONS
  typedef struct {
    logic [511:0] data;
    logic [DEST_BITS-1:0] dest;
    logic traffic_class;
    logic [6:0] length;
    logic [7:0] tag;
    logic [15:0] stamp;
    int arrival;           // edge that took beat 1
    int flip_bit;              // injected data error, -1 for none
    bit flip_double;
    bit parity_flip;
    bit descriptor_read;       // became head behind a dequeued cell
    int serial;
  } cell_t;

  typedef enum int {
    GRANT_SERVE,               // takes the head cell
    GRANT_OPEN,                // may or may not take the head cell, settled by the egress
    GRANT_EMPTY_UNTIL_LAUNCH   // dropped unless a cell arrives before its launch
  } grant_kind_t;

  typedef struct {
    int queue_id;
    int edge_number;
    grant_kind_t kind;
    bit uncontended;           // its launch and the status fall are bounded from the grant
    int credit_edge;           // edge from which it holds a credit, NEVER while it waits
    bit may_drop;              // held at a down event, so served or dropped
    int serial;
    cell_t queued_cell;
  } grant_t;

  // An age that a summary may still show after a dequeue or a flush, until the sample edge given.
  typedef struct {
    int age;
    int last_edge;
    int owner;                 // grant serial, or FLUSH_OWNER
  } shadow_t;

  localparam int FLUSH_OWNER = -1;

  typedef struct {
    logic [511:0] data;
    logic [DEST_BITS-1:0] dest;
    logic traffic_class;
    logic [6:0] length;
    logic [7:0] tag;
    logic [15:0] stamp;
    logic error;
    int first_edge;        // edge at which the framer sampled beat 0
  } frame_t;

  typedef struct {
    int start;
    logic [15:0] values;       // summary values allowed from this edge on
  } summary_step_t;

  function automatic string queue_name(int queue_id);
    return $sformatf("q%0d (dest %0d class %0d)", queue_id, queue_id >> 1, queue_id & 1);
  endfunction

  // REFERENCE MODEL
  // Transaction-level model of the slice as seen at its ports. Events are applied at the edge that
  // takes them. A grant whose outcome the specification leaves free stays open until the egress
  // shows it.
  class reference_model;

    // QUEUES
    cell_t cells [NUM_QUEUES][$];
    grant_t grants [$];
    bit [NUM_QUEUES-1:0] nonempty;
    int open_grants [NUM_QUEUES];
    int contended_grants [NUM_QUEUES];
    int status_deadline [NUM_QUEUES];     // sample edge from which an empty queue must read 0
    bit flush_waiting [NUM_QUEUES];
    cell_t pending_flush [NUM_QUEUES][$]; // flushed cells that a grant held at the event may still take
    int grant_serial_count;

    // DOWN TABLE
    bit [NUM_DEST-1:0] down;

    // REGISTERS AND COUNTERS
    int counter [NUM_COUNTERS];
    int age_shift;
    int tick_shift;                       // age_shift as the ticks use it, one edge behind
    bit ingress_pause;
    bit pause_history [4];                // ingress_pause after each of the last edges
    int credits;
    bit credits_written;                  // CREDITS written since the reset
    logic [31:0] ecc_inject;
    int time_origin;
    bit allocated_since_reset;
    int history [COUNTER_LAG][NUM_COUNTERS];

    // INGRESS FRAMING
    int ingress_state;                        // 0 beat 0 next, 1 beat 1 next, 2 discarding
    cell_t partial;
    bit partial_down;

    // AGES
    int age [NUM_QUEUES];
    int loaded_edge [NUM_QUEUES];
    shadow_t shadows [NUM_QUEUES][$];
    int summary [NUM_DEST];
    bit summary_dirty [NUM_DEST];
    int summary_recheck_until [NUM_DEST];
    summary_step_t summary_history [NUM_DEST][$];
    int summary_exempt_until [NUM_DEST];

    int serial_count;
    int frames_checked;
    int open_served;
    int open_dropped;
    int flushed_grants;

    function new();
      reset(0);
    endfunction

    // RESET
    function void reset(int edge_number);
      for (int q = 0; q < NUM_QUEUES; q++) begin
        cells[q].delete();
        open_grants[q] = 0;
        contended_grants[q] = 0;
        status_deadline[q] = 0;
        flush_waiting[q] = 0;
        age[q] = 0;
        loaded_edge[q] = -1;
        shadows[q].delete();
        pending_flush[q].delete();
      end
      grants.delete();
      nonempty = '0;
      down = '0;
      for (int i = 0; i < NUM_COUNTERS; i++)
        counter[i] = 0;
      for (int j = 0; j < COUNTER_LAG; j++)
        for (int i = 0; i < NUM_COUNTERS; i++)
          history[j][i] = 0;
      age_shift = AGE_SHIFT_RESET;
      tick_shift = AGE_SHIFT_RESET;
      ingress_pause = 0;
      foreach (pause_history[i])
        pause_history[i] = 0;
      credits = 0;
      credits_written = 0;
      ecc_inject = '0;
      time_origin = edge_number;
      allocated_since_reset = 0;
      ingress_state = 0;
      partial_down = 0;
      for (int d = 0; d < NUM_DEST; d++) begin
        summary[d] = 0;
        summary_dirty[d] = 0;
        summary_recheck_until[d] = 0;
        summary_history[d].delete();
        summary_history[d].push_back('{start: edge_number, values: 16'h0001});
        summary_exempt_until[d] = 0;
      end
    endfunction

    // TIME
    function logic [15:0] time_at(int edge_number);
      return 16'(edge_number - time_origin);
    endfunction

    function int total_queued();
      int total;
      total = 0;
      for (int q = 0; q < NUM_QUEUES; q++)
        total += cells[q].size();
      return total;
    endfunction

    // HEAD AND AGE
    function void load_age(int queue_id, int edge_number);
      int shift;
      int span_mask;
      int difference;
      shift = age_shift;
      span_mask = (1 << (16 - shift)) - 1;
      difference = ((int'(time_at(edge_number)) >> shift) - (int'(cells[queue_id][0].stamp) >> shift)) & span_mask;
      age[queue_id] = difference > 15 ? 15 : difference;
      loaded_edge[queue_id] = edge_number;
      summary_dirty[queue_id >> 1] = 1;
    endfunction

    function void add_shadow(int queue_id, int until_edge, int owner);
      shadows[queue_id].push_back('{age: age[queue_id], last_edge: until_edge, owner: owner});
      summary_dirty[queue_id >> 1] = 1;
    endfunction

    function void close_shadow(int queue_id, int owner, int until_edge);
      foreach (shadows[queue_id][i])
        if (shadows[queue_id][i].owner == owner && shadows[queue_id][i].last_edge == NEVER)
          shadows[queue_id][i].last_edge = until_edge;
      summary_dirty[queue_id >> 1] = 1;
    endfunction

    function void queue_emptied(int queue_id, int deadline);
      nonempty[queue_id] = 0;
      status_deadline[queue_id] = deadline;
      summary_dirty[queue_id >> 1] = 1;
    endfunction

    // INGRESS
    function void enqueue(cell_t queued_cell, int edge_number);
      int queue_id;
      queue_id = int'({queued_cell.dest, queued_cell.traffic_class});
      queued_cell.stamp = time_at(edge_number);
      queued_cell.arrival = edge_number;
      queued_cell.flip_bit = -1;
      queued_cell.flip_double = 0;
      queued_cell.parity_flip = 0;
      queued_cell.descriptor_read = 0;
      queued_cell.serial = serial_count++;
      if (ecc_inject[31]) begin
        queued_cell.flip_bit = int'(ecc_inject[8:0]);
        queued_cell.flip_double = ecc_inject[9];
        queued_cell.parity_flip = ecc_inject[10];
        ecc_inject[31] = 0;
      end
      cells[queue_id].push_back(queued_cell);
      counter[COUNT_CELLS_IN]++;
      if (cells[queue_id].size() == 1) begin
        nonempty[queue_id] = 1;
        load_age(queue_id, edge_number);
      end
      cell_before_launch(queue_id);
      recheck(queue_id >> 1, edge_number + YOUNG_LIMIT + 1);
    endfunction

    function void ingress_beat(int edge_number, logic [255:0] data, logic last, logic [DEST_BITS-1:0] dest,
                               logic traffic_class, logic [6:0] length, logic [7:0] tag);
      case (ingress_state)
        0: begin
          if (last) begin
            counter[COUNT_DROP_FRAMING]++;
          end else begin
            allocated_since_reset = 1;
            partial.data[255:0] = data;
            partial.dest = dest;
            partial.traffic_class = traffic_class;
            partial.length = length;
            partial.tag = tag;
            partial_down = down[dest];
            ingress_state = 1;
          end
        end
        1: begin
          if (last) begin
            partial.data[511:256] = data;
            if (partial_down || down[partial.dest])
              counter[COUNT_DROP_DOWN]++;
            else
              enqueue(partial, edge_number);
            ingress_state = 0;
          end else begin
            counter[COUNT_DROP_FRAMING]++;
            ingress_state = 2;
          end
        end
        default: begin
          if (last)
            ingress_state = 0;
        end
      endcase
    endfunction

    // GRANTS
    // A grant is judged at its launch. Without contention it launches at most LAUNCH_LIMIT edges
    // after it is taken. Returns the kind of the grant, or -1 for a grant dropped at once.
    function int grant(int edge_number, int queue_id, bit uncontended);
      grant_t entry;
      entry.queue_id = queue_id;
      entry.edge_number = edge_number;
      entry.uncontended = uncontended && credits >= 1;
      entry.credit_edge = NEVER;
      entry.may_drop = 0;
      entry.serial = grant_serial_count++;
      if (credits > 0) begin
        credits--;
        entry.credit_edge = edge_number;
      end
      if (cells[queue_id].size() > 0 && cells[queue_id][0].arrival <= edge_number - GRANT_FINDS_AFTER) begin
        entry.kind = GRANT_SERVE;
        if (entry.uncontended) begin
          entry.queued_cell = take_head(queue_id, edge_number + SHADOW_LIMIT, edge_number + STATUS_FALL_LIMIT,
                                        entry.serial);
        end else begin
          contended_grants[queue_id]++;
          entry.queued_cell = take_head(queue_id, NEVER, NEVER, entry.serial);
        end
      end else if (cells[queue_id].size() > 0 || !entry.uncontended) begin
        entry.kind = GRANT_OPEN;
        open_grant(queue_id);
      end else begin
        entry.kind = GRANT_EMPTY_UNTIL_LAUNCH;
      end
      grants.push_back(entry);
      return int'(entry.kind);
    endfunction

    function void open_grant(int queue_id);
      open_grants[queue_id]++;
      summary_exempt_until[queue_id >> 1] = NEVER;
    endfunction

    // A cell taken before the launch of a grant that found its queue empty makes the grant open.
    function void cell_before_launch(int queue_id);
      foreach (grants[i]) begin
        if (grants[i].queue_id == queue_id && grants[i].kind == GRANT_EMPTY_UNTIL_LAUNCH) begin
          grants[i].kind = GRANT_OPEN;
          open_grant(queue_id);
        end
      end
    endfunction

    function void launches_passed(int edge_number);
      for (int i = grants.size() - 1; i >= 0; i--) begin
        if (grants[i].kind == GRANT_EMPTY_UNTIL_LAUNCH && grants[i].edge_number + LAUNCH_LIMIT - 1 <= edge_number) begin
          grants.delete(i);
          counter[COUNT_GRANT_EMPTY]++;
          return_credit(edge_number);
        end
      end
    endfunction

    // The slice may show the old head's age, still ticking, up to the sample edge shadow_until, and
    // the status bit may stay 1 up to fall_deadline. A contended grant gives both once its cell shows.
    function cell_t take_head(int queue_id, int shadow_until, int fall_deadline, int owner);
      cell_t head;
      add_shadow(queue_id, shadow_until, owner);
      head = cells[queue_id].pop_front();
      if (cells[queue_id].size() == 0) begin
        queue_emptied(queue_id, fall_deadline);
      end else begin
        cells[queue_id][0].descriptor_read = 1;
        load_age(queue_id, current_edge);
      end
      return head;
    endfunction

    // The summary of a destination with an open grant is not checked, since the bench cannot tell
    // whether the grant took a cell until the egress shows it.
    function void close_open_grant(int queue_id, int exempt_until);
      open_grants[queue_id]--;
      if (open_grants[queue_id & ~1] == 0 && open_grants[queue_id | 1] == 0)
        summary_exempt_until[queue_id >> 1] = exempt_until;
      release_pending(queue_id);
    endfunction

    function bit may_drop_pending(int queue_id);
      foreach (grants[i])
        if (grants[i].queue_id == queue_id && grants[i].may_drop)
          return 1;
      return 0;
    endfunction

    // Flushed cells stay available until the flush has ended and every grant that could take one
    // is settled.
    function void release_pending(int queue_id);
      if (!flush_waiting[queue_id] && open_grants[queue_id] == 0 && !may_drop_pending(queue_id))
        pending_flush[queue_id].delete();
    endfunction

    // Called when an open grant has shown no cell for long enough, or a later grant's cell leaves.
    function void drop_open_grant(int index, int edge_number);
      grant_t entry;
      entry = grants[index];
      grants.delete(index);
      close_open_grant(entry.queue_id, edge_number + 1);
      counter[COUNT_GRANT_EMPTY]++;
      open_dropped++;
      return_credit(edge_number);
    endfunction

    // A grant held at a down event that the slice dropped. Its cell was flushed.
    function void drop_flushed_grant(int index, int edge_number);
      grant_t entry;
      entry = grants[index];
      grants.delete(index);
      counter[COUNT_CELLS_FLUSHED]++;
      counter[COUNT_GRANT_EMPTY]++;
      flushed_grants++;
      close_shadow(entry.queue_id, entry.serial, edge_number);
      if (!entry.uncontended)
        contended_grants[entry.queue_id]--;
      return_credit(edge_number);
      release_pending(entry.queue_id);
    endfunction

    // EGRESS
    // Cells leave in grant order. An open grant ahead of a cell of another queue was dropped.
    function void egress(frame_t frame, int edge_number, output bit matched, output grant_t served);
      grant_t entry;
      int frame_queue;
      int i;
      matched = 0;
      frame_queue = int'({frame.dest, frame.traffic_class});
      i = 0;
      while (i < grants.size()) begin
        entry = grants[i];
        if (entry.kind == GRANT_EMPTY_UNTIL_LAUNCH) begin
          i++;
          continue;
        end
        if (entry.kind == GRANT_OPEN && entry.queue_id != frame_queue) begin
          drop_open_grant(i, edge_number);
          continue;
        end
        if (entry.kind == GRANT_SERVE && entry.may_drop
            && (entry.queue_id != frame_queue || !frame_is(frame, entry.queued_cell))) begin
          drop_flushed_grant(i, edge_number);
          continue;
        end
        grants.delete(i);
        if (entry.kind == GRANT_OPEN) begin
          // A grant taken up to the end of a flush may still take a flushed cell.
          close_open_grant(entry.queue_id, frame.first_edge + SHADOW_LIMIT + 1);
          open_served++;
          if (pending_flush[frame_queue].size() > 0 && frame_is(frame, pending_flush[frame_queue][0])) begin
            entry.queued_cell = pending_flush[frame_queue].pop_front();
            counter[COUNT_CELLS_FLUSHED]--;
            release_pending(frame_queue);
          end else if (cells[entry.queue_id].size() == 0) begin
            report_error($sformatf("cell for %s sent for an open grant, but the model holds none",
                                   queue_name(frame_queue)));
            return;
          end else begin
            entry.queued_cell = take_head(entry.queue_id, frame.first_edge + SHADOW_LIMIT,
                                          frame.first_edge + LAUNCH_FALL_LIMIT, entry.serial);
          end
        end
        compare_frame(frame, entry);
        if (entry.kind == GRANT_SERVE && !entry.uncontended)
          contended_grant_served(entry, frame.first_edge);
        if (entry.may_drop)
          release_pending(entry.queue_id);
        matched = 1;
        served = entry;
        return;
      end
      report_error($sformatf("cell for %s sent without a grant that finds it", queue_name(frame_queue)));
    endfunction

    function logic [511:0] expected_data_of(cell_t queued_cell);
      logic [511:0] expected_data;
      expected_data = queued_cell.data;
      if (queued_cell.flip_bit >= 0 && queued_cell.flip_double) begin
        expected_data[queued_cell.flip_bit] = ~expected_data[queued_cell.flip_bit];
        expected_data[queued_cell.flip_bit ^ 1] = ~expected_data[queued_cell.flip_bit ^ 1];
      end
      return expected_data;
    endfunction

    function bit frame_is(frame_t frame, cell_t queued_cell);
      return frame.data === expected_data_of(queued_cell) && frame.stamp === queued_cell.stamp;
    endfunction

    function void compare_frame(frame_t frame, grant_t entry);
      logic [511:0] expected_data;
      logic expected_error;
      cell_t queued_cell;
      queued_cell = entry.queued_cell;
      expected_data = expected_data_of(queued_cell);
      expected_error = 0;
      if (queued_cell.flip_bit >= 0) begin
        if (queued_cell.flip_double) begin
          expected_error = 1;
          counter[COUNT_ECC_UNCORRECTABLE]++;
        end else begin
          counter[COUNT_ECC_CORRECTED]++;
        end
      end
      // A bad descriptor counts when its cell is sent, never when it is read or flushed.
      if (queued_cell.parity_flip && queued_cell.descriptor_read) begin
        expected_error = 1;
        counter[COUNT_DESC_PARITY]++;
      end
      counter[COUNT_CELLS_OUT]++;
      frames_checked++;
      if (frame.dest !== queued_cell.dest || frame.traffic_class !== queued_cell.traffic_class)
        report_error($sformatf("grant at %0d for %s: cell %0d expected, a cell of dest %0d class %0d sent",
                               entry.edge_number, queue_name(entry.queue_id), queued_cell.serial, frame.dest, frame.traffic_class));
      else if (frame.data !== expected_data)
        report_error($sformatf("grant at %0d for %s: data of cell %0d (beat 1 at %0d) differs, first beat %h expected %h",
                               entry.edge_number, queue_name(entry.queue_id), queued_cell.serial, queued_cell.arrival,
                               frame.data[255:0], expected_data[255:0]));
      if (frame.stamp !== queued_cell.stamp || frame.length !== queued_cell.length || frame.tag !== queued_cell.tag)
        report_error($sformatf("grant at %0d for %s: cell %0d sideband stamp %h len %0d tag %h, expected %h %0d %h",
                               entry.edge_number, queue_name(entry.queue_id), queued_cell.serial, frame.stamp, frame.length,
                               frame.tag, queued_cell.stamp, queued_cell.length, queued_cell.tag));
      if (frame.error !== expected_error)
        report_error($sformatf("grant at %0d for %s: cell %0d frm_error %b, expected %b",
                               entry.edge_number, queue_name(entry.queue_id), queued_cell.serial, frame.error, expected_error));
    endfunction

    // CREDITS
    // A launch that finds no credit waits for one, and waiting grants take returned credits in
    // grant order. The launch edge is not seen at the ports.
    function void settle_credits(int edge_number);
      foreach (grants[i]) begin
        if (credits == 0)
          return;
        if (grants[i].credit_edge == NEVER) begin
          credits--;
          grants[i].credit_edge = edge_number;
        end
      end
    endfunction

    function int waiting_launches();
      int count;
      count = 0;
      foreach (grants[i])
        if (grants[i].credit_edge == NEVER)
          count++;
      return count;
    endfunction

    // The count stays 0 from a reset until the first write of CREDITS, so a credit returned before
    // that write is lost. No grant launches before it, so only framer pulses meet this.
    function void return_credit(int edge_number);
      if (!credits_written)
        return;
      if (credits < CREDIT_MAX)
        credits++;
      settle_credits(edge_number);
    endfunction

    // A contended grant launched no later than the edge that sampled its cell's beat 0, so the
    // status bit is 0 two cycles after that and the old head's age shows for 16 cycles.
    function void contended_grant_served(grant_t entry, int beat_zero_edge);
      int queue_id;
      queue_id = entry.queue_id;
      close_shadow(queue_id, entry.serial, beat_zero_edge + SHADOW_LIMIT);
      contended_grants[queue_id]--;
      if (contended_grants[queue_id] > 0)
        return;
      if (cells[queue_id].size() == 0 && status_deadline[queue_id] == NEVER && !flush_waiting[queue_id])
        status_deadline[queue_id] = beat_zero_edge + LAUNCH_FALL_LIMIT;
    endfunction

    // LINK EVENTS AND FLUSHES
    // A flush removes the cells at the event. A grant held at the event may still be served, and
    // one taken before the flush ends may take a flushed cell. Until 16 cycles after the flush ends
    // the summary may still show the flushed heads' ages.
    function void link_event(int dest, bit up, int edge_number);
      if (up) begin
        down[dest] = 0;
        return;
      end
      down[dest] = 1;
      for (int c = 0; c < 2; c++) begin
        int queue_id;
        queue_id = 2 * dest + c;
        if (open_grants[queue_id] > 0)
          report_error($sformatf("bench: down event for %s with an open grant", queue_name(queue_id)));
        if (nonempty[queue_id])
          add_shadow(queue_id, NEVER, FLUSH_OWNER);
        counter[COUNT_CELLS_FLUSHED] += cells[queue_id].size();
        pending_flush[queue_id] = cells[queue_id];
        cells[queue_id].delete();
        flush_waiting[queue_id] = 1;
        queue_emptied(queue_id, NEVER);
      end
      foreach (grants[i])
        if ((grants[i].queue_id >> 1) == dest && grants[i].kind == GRANT_SERVE
            && !(grants[i].uncontended && grants[i].edge_number + LAUNCH_LIMIT < edge_number))
          grants[i].may_drop = 1;
    endfunction

    function void flush_ended(int dest, int edge_number);
      for (int c = 0; c < 2; c++) begin
        int queue_id;
        queue_id = 2 * dest + c;
        flush_waiting[queue_id] = 0;
        if (cells[queue_id].size() == 0)
          status_deadline[queue_id] = edge_number;
        close_shadow(queue_id, FLUSH_OWNER, edge_number + SHADOW_LIMIT);
        release_pending(queue_id);
      end
    endfunction

    // REGISTER WRITES
    function void register_write(logic [7:0] address, logic [31:0] data, int edge_number);
      case (address)
        ADDRESS_CONTROL: begin
          age_shift = int'(data[3:0]) > AGE_SHIFT_MAX ? AGE_SHIFT_MAX : int'(data[3:0]);
          ingress_pause = data[4];
        end
        ADDRESS_CREDITS: begin
          credits = int'(data[5:0]);
          credits_written = 1;
          settle_credits(edge_number);
        end
        ADDRESS_ECC_INJECT: ecc_inject = data & 32'h8000_07FF;
        default: ;
      endcase
    endfunction

    // REGISTER READS
    // A read taken at an edge returns what the register holds at the next edge, so the model gives
    // its value after the events of the edge that takes the request. Bits outside the fields read 0.
    function logic [31:0] register_value(logic [7:0] address, int edge_number, output check_kind_t kind);
      kind = CHECK_EXACT;
      case (address)
        ADDRESS_ID: return ID_VALUE;
        ADDRESS_CONTROL: return control_value();
        ADDRESS_CREDITS: begin
          kind = CHECK_QUIET;
          return 32'(credits);
        end
        ADDRESS_FREE_LIST: begin
          kind = allocated_since_reset ? CHECK_NONE : CHECK_EXACT;
          return 0;
        end
        ADDRESS_TIME: return 32'(time_at(edge_number + 1));
        ADDRESS_ECC_INJECT: begin
          kind = CHECK_QUIET;
          return ecc_inject;
        end
        ADDRESS_NEVER_USED: begin
          kind = allocated_since_reset ? CHECK_NONE : CHECK_EXACT;
          return NUM_CELLS;
        end
        default: begin
          if (address >= ADDRESS_CELLS_IN && address <= ADDRESS_DESC_PARITY) begin
            kind = CHECK_COUNTER;
            return counter[(int'(address) - int'(ADDRESS_CELLS_IN))][31:0];
          end
          // A part with fewer destinations has fewer DOWN registers, and the rest are unused addresses.
          if (address >= ADDRESS_DOWN0 && int'(address) < int'(ADDRESS_DOWN0) + NUM_DOWN)
            return down[32 * (int'(address) - int'(ADDRESS_DOWN0)) +: 32];
          return 0;
        end
      endcase
    endfunction

    // ingress_busy is 1 while a cell is open, from its beat 0 to its beat 1 or through a discard.
    function logic [31:0] control_value();
      return 32'(age_shift) | (ingress_pause ? CONTROL_INGRESS_PAUSE : 32'd0)
             | (ingress_state != 0 ? CONTROL_INGRESS_BUSY : 32'd0);
    endfunction

    function int counter_window(logic [7:0] address);
      case (int'(address) - int'(ADDRESS_CELLS_IN))
        COUNT_GRANT_EMPTY, COUNT_CELLS_FLUSHED: return COUNTER_LAG - 1;
        // egress counts are made at beat 1, one edge after the beat 0 that the rule counts from
        COUNT_CELLS_OUT, COUNT_ECC_CORRECTED, COUNT_ECC_UNCORRECTABLE, COUNT_DESC_PARITY: return COUNTER_INCLUDED + 1;
        default: return COUNTER_INCLUDED;
      endcase
    endfunction

    function int counter_before(logic [7:0] address, int edge_number);
      return history[edge_number % COUNTER_LAG][(int'(address) - int'(ADDRESS_CELLS_IN))];
    endfunction

    // Called once an edge, after the edge's events.
    function void save_history(int edge_number);
      for (int i = 0; i < NUM_COUNTERS; i++)
        history[edge_number % COUNTER_LAG][i] = counter[i];
      pause_history[edge_number % 4] = ingress_pause;
    endfunction

    // PAUSE
    // A pause set or cleared at edge w shows in seg_ready from the sample edge w+2 on.
    function bit paused_at(int sample_edge);
      if (sample_edge < PAUSE_DELAY)
        return 0;
      return pause_history[(sample_edge - PAUSE_DELAY) % 4];
    endfunction

    // AGE TICK AND SUMMARIES
    // Destination and queue numbers are ints that index arrays, so only their low bits are used.
    /* verilator lint_off UNUSEDSIGNAL */
    function void recheck(int dest, int until_edge);
      if (until_edge > summary_recheck_until[dest])
        summary_recheck_until[dest] = until_edge;
    endfunction

    // Called once an edge, after the edge's events. The summary sampled at the next edge shows the
    // state after this edge's events, so the windows are counted to that sample edge.
    function void end_of_edge(int edge_number);
      int mask;
      launches_passed(edge_number);
      // A new age_shift reaches the ticks one edge after the reloads.
      mask = (1 << tick_shift) - 1;
      tick_shift = age_shift;
      if ((int'(time_at(edge_number)) & mask) == 0) begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
          if (nonempty[q] && age[q] < 15 && loaded_edge[q] != edge_number) begin
            age[q]++;
            summary_dirty[q >> 1] = 1;
          end
          foreach (shadows[q][i])
            if (shadows[q][i].age < 15)
              shadows[q][i].age++;
        end
      end
      for (int d = 0; d < NUM_DEST; d++) begin
        if (summary_dirty[d] || edge_number + 1 <= summary_recheck_until[d]
            || shadows[2 * d].size() > 0 || shadows[2 * d + 1].size() > 0) begin
          logic [15:0] values;
          summary_dirty[d] = 0;
          summary[d] = current_summary(d);
          values = allowed_summaries(d, edge_number + 1);
          if (values != summary_history[d][$].values) begin
            summary_history[d].push_back('{start: edge_number + 1, values: values});
            while (summary_history[d].size() > 2 && summary_history[d][1].start < edge_number - 4 * SHADOW_LIMIT)
              void'(summary_history[d].pop_front());
          end
        end
      end
    endfunction

    function int current_summary(int dest);
      int oldest;
      if (!nonempty[2 * dest] && !nonempty[2 * dest + 1])
        return 0;
      oldest = 0;
      if (nonempty[2 * dest])
        oldest = age[2 * dest];
      if (nonempty[2 * dest + 1] && age[2 * dest + 1] > oldest)
        oldest = age[2 * dest + 1];
      return oldest + 1 > 15 ? 15 : oldest + 1;
    endfunction

    // Each queue may show its present state, a shadow of a recent grant or flush, or no cells while
    // its head is younger than YOUNG_LIMIT at the sample edge. The summary may combine any of these.
    function logic [15:0] allowed_summaries(int dest, int sample_edge);
      int options [2][$];
      logic [15:0] values;
      for (int c = 0; c < 2; c++) begin
        int queue_id;
        queue_id = 2 * dest + c;
        for (int i = shadows[queue_id].size() - 1; i >= 0; i--)
          if (shadows[queue_id][i].last_edge < sample_edge)
            shadows[queue_id].delete(i);
        if (nonempty[queue_id]) begin
          options[c].push_back(age[queue_id]);
          if (cells[queue_id][0].arrival >= sample_edge - YOUNG_LIMIT)
            options[c].push_back(-1);
        end else begin
          options[c].push_back(-1);
        end
        foreach (shadows[queue_id][i])
          options[c].push_back(shadows[queue_id][i].age);
      end
      values = '0;
      for (int i = 0; i < options[0].size(); i++) begin
        for (int j = 0; j < options[1].size(); j++) begin
          int oldest;
          oldest = options[0][i] > options[1][j] ? options[0][i] : options[1][j];
          if (oldest < 0)
            values[0] = 1;
          else
            values[oldest + 1 > 15 ? 15 : oldest + 1] = 1;
        end
      end
      return values;
    endfunction

    // Outside its windows the summary sampled at an edge is the one that the model gives after the
    // events of the edge before.
    function int summary_step(int dest, int sample_edge);
      for (int i = summary_history[dest].size() - 1; i > 0; i--)
        if (summary_history[dest][i].start <= sample_edge)
          return i;
      return 0;
    endfunction

    function bit summary_allowed(int dest, int value, int sample_edge);
      return summary_history[dest][summary_step(dest, sample_edge)].values[value];
    endfunction

    // Edges back to the last model state that allowed the value, for the message.
    function int summary_lag(int dest, int value, int sample_edge);
      int step;
      step = summary_step(dest, sample_edge);
      for (int i = step; i >= 0; i--)
        if (summary_history[dest][i].values[value])
          return i == step ? 0 : sample_edge - summary_history[dest][i + 1].start + 1;
      return -1;
    endfunction

    function string summary_text(int dest);
      string text;
      text = $sformatf(" (now %0d)", summary[dest]);
      for (int i = 0; i < summary_history[dest].size(); i++)
        text = {text, $sformatf(" %b from %0d", summary_history[dest][i].values, summary_history[dest][i].start)};
      return text;
    endfunction

    function bit summary_exempt(int dest, int sample_edge);
      return sample_edge < summary_exempt_until[dest];
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

  endclass

endpackage
