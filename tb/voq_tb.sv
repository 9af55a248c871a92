`timescale 1ns/1ps

// The bench samples the ports and updates its model in one process an edge, so it uses blocking
// assignments there and gives its variables initial values. Its delays come from +period_ns.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */

module voq_tb;

  import voq_ref_model::*;

  // DRIVER ITEMS
  typedef struct {
    logic [255:0] data;
    logic last;
    logic [DEST_BITS-1:0] dest;
    logic traffic_class;
    logic [6:0] length;
    logic [7:0] tag;
    int at_edge;            // earliest edge that may take it
    int gap;                    // idle edges after the previous beat
    int expected_edge;          // edge that must take it, 0 for any
  } beat_item_t;

  typedef struct {
    int queue_id;
    int at_edge;
    int gap;
  } grant_item_t;

  typedef struct {
    int dest;
    bit up;
    int at_edge;
  } link_item_t;

  typedef struct {
    bit write;
    logic [7:0] address;
    logic [31:0] data;
    int at_edge;
    int id;
  } register_item_t;

  typedef struct {
    logic [7:0] address;
    int take_edge;
    logic [31:0] expected;
    check_kind_t kind;
    int lower;
    logic [31:0] value;
  } register_check_t;

  // CLOCK
  real period_ns = 1.111;
  real high_ns = 0.555;
  logic clk = 0;
  logic rst_n = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
  end

  always begin
    #(period_ns - high_ns);
    clk = 1;
    #(high_ns);
    clk = 0;
  end

  // PORTS
  logic         seg_valid = 0;
  logic         seg_ready;
  logic [255:0] seg_data = '0;
  logic         seg_last = 0;
  logic [DEST_BITS-1:0] seg_dest = '0;
  logic         seg_class = 0;
  logic [6:0]   seg_len = '0;
  logic [7:0]   seg_tag = '0;
  logic         lnk_valid = 0;
  logic         lnk_ready;
  logic [DEST_BITS-1:0] lnk_dest = '0;
  logic         lnk_up = 0;
  logic         sch_grant_valid = 0;
  logic         sch_grant_ready;
  logic [QUEUE_BITS-1:0] sch_grant_queue = '0;
  logic [NUM_QUEUES-1:0] sch_nonempty;
  logic         sch_age_valid;
  logic [GROUP_BITS-1:0] sch_age_group;
  logic [63:0]  sch_age;
  logic         frm_valid;
  logic [255:0] frm_data;
  logic         frm_last;
  logic [DEST_BITS-1:0] frm_dest;
  logic         frm_class;
  logic [6:0]   frm_len;
  logic [7:0]   frm_tag;
  logic [15:0]  frm_stamp;
  logic         frm_error;
  logic         frm_credit;
  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  // The chain outputs have no specified value in functional operation, so nothing reads them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]  scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // DEVICE UNDER TEST
  // The define that sets the size also chooses the top of the derivative, which has 64 destinations.
`ifdef VOQ_NUM_DEST
  initial
    if (NUM_DEST != 64)
      finish_failed($sformatf("bench: VOQ_NUM_DEST is %0d, and voq_slice_d64 has 64 destinations", NUM_DEST));

  voq_slice_d64 dut (
`else
  voq_slice dut (
`endif
    .clk             (clk),
    .rst_n           (rst_n),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_data        (seg_data),
    .seg_last        (seg_last),
    .seg_dest        (seg_dest),
    .seg_class       (seg_class),
    .seg_len         (seg_len),
    .seg_tag         (seg_tag),
    .lnk_valid       (lnk_valid),
    .lnk_ready       (lnk_ready),
    .lnk_dest        (lnk_dest),
    .lnk_up          (lnk_up),
    .sch_grant_valid (sch_grant_valid),
    .sch_grant_ready (sch_grant_ready),
    .sch_grant_queue (sch_grant_queue),
    .sch_nonempty    (sch_nonempty),
    .sch_age_valid   (sch_age_valid),
    .sch_age_group   (sch_age_group),
    .sch_age         (sch_age),
    .frm_valid       (frm_valid),
    .frm_data        (frm_data),
    .frm_last        (frm_last),
    .frm_dest        (frm_dest),
    .frm_class       (frm_class),
    .frm_len         (frm_len),
    .frm_tag         (frm_tag),
    .frm_stamp       (frm_stamp),
    .frm_error       (frm_error),
    .frm_credit      (frm_credit),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // FRAMER MODEL
  int   framer_depth = CREDIT_MAX;
  int   framer_hold = 2;
  logic framer_hold_credits = 0;
  logic framer_extra_credit = 0;
  logic framer_release_credit = 0;
  int   framer_occupancy;
  int   framer_cut_cells;

  voq_framer_model u_framer (
    .clk            (clk),
    .frm_valid      (frm_valid),
    .frm_last       (frm_last),
    .depth          (framer_depth),
    .hold_cycles    (framer_hold),
    .hold_credits   (framer_hold_credits),
    .release_credit (framer_release_credit),
    .extra_credit   (framer_extra_credit),
    .frm_credit     (frm_credit),
    .occupancy      (framer_occupancy),
    .cut_cells      (framer_cut_cells)
  );

  // PROTOCOL CHECKS
  voq_protocol_checker u_checker (
    .clk             (clk),
    .rst_n           (rst_n),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_last        (seg_last),
    .lnk_valid       (lnk_valid),
    .lnk_ready       (lnk_ready),
    .sch_grant_valid (sch_grant_valid),
    .sch_grant_ready (sch_grant_ready),
    .sch_nonempty    (sch_nonempty),
    .sch_age_valid   (sch_age_valid),
    .sch_age_group   (sch_age_group),
    .frm_valid       (frm_valid),
    .frm_last        (frm_last),
    .frm_dest        (frm_dest),
    .frm_class       (frm_class),
    .frm_len         (frm_len),
    .frm_tag         (frm_tag),
    .frm_stamp       (frm_stamp),
    .frm_error       (frm_error),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

  // BENCH STATE
  bit trace = 0;                           // +trace prints every port event
  reference_model model = new();
  int edge_count = 0;                  // edges before the current one

  function automatic int now_edge();
    return edge_count + 1;
  endfunction

  // reset as sampled
  logic   reset_low = 0;
  logic   reset_started = 0;
  int reset_edge = 0;
  int release_edge = NEVER;
  int     reset_count = 0;

  // segmenter
  beat_item_t ingress_items [$];
  logic   ingress_presenting = 0;
  int ingress_last_take = -100;
  int ingress_beats = 0;
  int alignment_misses = 0;
  logic   traffic_on = 0;
  int     traffic_gap_percent = 0;
  int     traffic_gap_max = 4;
  int     traffic_framing_percent = 0;
  int     traffic_dests [$];
  int     stable_dests [$];
  int     traffic_class_choice = 2;        // 0, 1, or 2 for either

  // scheduler
  grant_item_t grant_items [$];
  logic   grant_presenting = 0;
  int     grant_current_queue = 0;
  int grant_last_take = -100;
  logic   auto_grant_on = 0;
  int     auto_grant_percent = 100;
  int     auto_drop_percent = 0;
  int     polite_margin = 2;               // credits kept spare by automatic grants, -1 for none
  int     auto_grant_only_queue = -1;

  // link monitor
  link_item_t link_items [$];
  logic   link_presenting = 0;
  logic [NUM_DEST-1:0] link_truth_down = '0;
  int     link_pending_down [NUM_DEST];
  logic   auto_link_on = 0;
  int     auto_link_per_mille = 2;
  int     link_dests [$];
  logic   flush_active = 0;
  int     flush_dests [$];
  int     flush_edges [$];
  int     flush_count = 0;
  int     last_flush_start = -100;
  int     flush_longest = 0;
  logic   link_ignores_grants = 0;         // directed cases time down events against grants

  // register port
  register_item_t register_items [$];
  logic   register_presenting = 0;
  logic   register_open = 0;
  int register_take_edge = 0;
  logic   register_late_reported = 0;
  int     register_issue_id = 0;
  int     register_done_id = 0;
  logic [31:0] register_result = '0;
  register_check_t register_taken;
  logic   register_snapshot_due = 0;
  register_check_t register_checks [$];
  int     write_apply_edge = -1;
  logic [7:0] write_address = '0;
  logic [31:0] write_data = '0;

  // egress
  logic   frame_open = 0;
  frame_t frame_current;
  int egress_beats = 0;
  int beats_at_credits_write = 0;       // egress beats up to the edge of the last CREDITS write
  int frames_received = 0;
  int frames_since_reset = 0;
  int last_frame_edge = 0;
  int last_activity_edge = 0;

  // ingress pause
  int     pause_set_edge = NEVER;          // edge w of the last write that set ingress_pause
  int     pause_clear_edge = NEVER;        // edge w of the last write that cleared it
  int     resume_edge = NEVER;             // from here seg_ready must be 1 between cells, until a new cell
  int     plan_pause_from = NEVER;         // planned sample edges that show the pause
  int     plan_pause_until = NEVER;
  int     plan_last_edge = 0;              // planned take of the last planned beat

  // latency figures
  int status_wait [NUM_QUEUES];
  int     status_latency_max = -1;
  int     status_latency_last = -1;
  int     egress_latency_max = -1;
  int     egress_latency_last = -1;

  // drive values for the next edge, applied at the falling edge
  logic         seg_valid_next = 0;
  logic [255:0] seg_data_next = '0;
  logic         seg_last_next = 0;
  logic [DEST_BITS-1:0] seg_dest_next = '0;
  logic         seg_class_next = 0;
  logic [6:0]   seg_len_next = '0;
  logic [7:0]   seg_tag_next = '0;
  logic         lnk_valid_next = 0;
  logic [DEST_BITS-1:0] lnk_dest_next = '0;
  logic         lnk_up_next = 0;
  logic         grant_valid_next = 0;
  logic [QUEUE_BITS-1:0] grant_queue_next = '0;
  logic         reg_req_next = 0;
  logic         reg_write_next = 0;
  logic [7:0]   reg_addr_next = '0;
  logic [31:0]  reg_wdata_next = '0;

  initial begin
    for (int q = 0; q < NUM_QUEUES; q++)
      status_wait[q] = -1;
    for (int d = 0; d < NUM_DEST; d++)
      link_pending_down[d] = 0;
  end

  // Nothing is judged before the first reset has acted, since the slice starts in any state.
  int first_judged_edge = NEVER;

  function automatic bit in_reset_window(int edge_number);
    return edge_number < first_judged_edge
           || (reset_started && edge_number >= reset_edge + 1 && edge_number <= release_edge + 4);
  endfunction

  function automatic bit logic_in_reset(int edge_number);
    return reset_started && edge_number >= reset_edge + 3 && edge_number <= release_edge + 2;
  endfunction

  // DESTINATIONS BY SIZE
  // The cases name destinations for 128. Their offsets and ranges scale with the size in integer
  // arithmetic, so every value at 128 stays.
  function automatic int scaled(int destinations);
    return destinations * NUM_DEST / 128;
  endfunction

  // A case whose queues coincide no longer tests what it says, so the run stops.
  function automatic void require_distinct(string what, string unit, int numbers [$]);
    foreach (numbers[i])
      for (int j = 0; j < i; j++)
        if (numbers[i] == numbers[j])
          finish_failed($sformatf("bench: the %ss that %s names coincide, %0d twice", unit, what, numbers[i]));
  endfunction

  // A port drops the upper bits of a number out of range, which would fold it onto another queue.
  function automatic bit drivable(string port, int value, int limit);
    if (value >= 0 && value < limit)
      return 1;
    finish_failed($sformatf("bench: %0d driven on %s, which takes 0 to %0d", value, port, limit - 1));
    return 0;
  endfunction

  // TRAFFIC GENERATION
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic void push_beat(logic last, int dest, int traffic_class, int at_edge, int gap,
                                    int expected_edge = 0);
    beat_item_t item;
    if (!drivable("seg_dest", dest, NUM_DEST))
      return;
    item.data = random_beat();
    item.last = last;
    item.dest = DEST_BITS'(dest);
    item.traffic_class = 1'(traffic_class);
    item.length = 7'(random_word());
    item.tag = 8'(random_word());
    item.at_edge = at_edge;
    item.gap = gap;
    item.expected_edge = expected_edge;
    ingress_items.push_back(item);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // A cell whose beat 1 is to be taken at beat_one_edge, or as soon as possible when it is 0.
  function automatic void push_cell(int dest, int traffic_class, int beat_one_edge = 0, int gap = 0,
                                    int inner_gap = 0);
    push_beat(0, dest, traffic_class, beat_one_edge == 0 ? 0 : beat_one_edge - 1 - inner_gap, gap);
    push_beat(1, random_range(0, NUM_DEST - 1), random_range(0, 1), beat_one_edge, inner_gap);
  endfunction

  function automatic int pick(ref int list [$]);
    return list[random_range(0, list.size() - 1)];
  endfunction

  function automatic void generate_traffic();
    int dest;
    int traffic_class;
    int gap;
    int inner_gap;
    if (traffic_dests.size() == 0)
      return;
    dest = pick(traffic_dests);
    traffic_class = traffic_class_choice == 2 ? random_range(0, 1) : traffic_class_choice;
    gap = random_percent(traffic_gap_percent) ? random_range(1, traffic_gap_max) : 0;
    inner_gap = random_percent(traffic_gap_percent) ? random_range(1, traffic_gap_max) : 0;
    if (random_percent(traffic_framing_percent)) begin
      if (random_percent(50) || stable_dests.size() == 0) begin
        push_beat(1, dest, traffic_class, 0, gap);
      end else begin
        int extra;
        extra = random_range(1, 3);
        push_beat(0, pick(stable_dests), traffic_class, 0, gap);
        for (int i = 0; i < extra; i++)
          push_beat(0, dest, traffic_class, 0, inner_gap);
        push_beat(1, dest, traffic_class, 0, 0);
      end
      return;
    end
    push_cell(dest, traffic_class, 0, gap, inner_gap);
  endfunction

  function automatic void push_grant(int queue_id, int at_edge = 0, int gap = 0);
    if (!drivable("sch_grant_queue", queue_id, NUM_QUEUES))
      return;
    grant_items.push_back('{queue_id: queue_id, at_edge: at_edge, gap: gap});
  endfunction

  function automatic void push_link(int dest, bit up, int at_edge = 0);
    if (!drivable("lnk_dest", dest, NUM_DEST))
      return;
    link_items.push_back('{dest: dest, up: up, at_edge: at_edge});
    link_truth_down[dest] = !up;
    if (!up)
      link_pending_down[dest]++;
  endfunction

  // SEGMENTER DRIVER
  function automatic void drive_ingress(int t);
    beat_item_t item;
    if (ingress_presenting)
      return;
    if (ingress_items.size() == 0 && traffic_on)
      generate_traffic();
    seg_valid_next = 0;
    if (ingress_items.size() == 0)
      return;
    item = ingress_items[0];
    if (t < ingress_last_take + item.gap || t + 1 < item.at_edge)
      return;
    seg_valid_next = 1;
    seg_data_next = item.data;
    seg_last_next = item.last;
    seg_dest_next = item.dest;
    seg_class_next = item.traffic_class;
    seg_len_next = item.length;
    seg_tag_next = item.tag;
    ingress_presenting = 1;
  endfunction

  // SCHEDULER DRIVER
  function automatic bit grant_allowed_dest(int dest);
    foreach (flush_dests[i])
      if (flush_dests[i] == dest)
        return 0;
    return link_pending_down[dest] == 0;
  endfunction

  // A queue whose head was taken at least seven edges before the next edge, so that the grant finds
  // it whenever it is taken.
  function automatic int choose_served_queue(int t);
    int start;
    start = random_range(0, NUM_QUEUES - 1);
    if (auto_grant_only_queue >= 0)
      start = auto_grant_only_queue;
    for (int i = 0; i < NUM_QUEUES; i++) begin
      int queue_id;
      queue_id = (start + i) % NUM_QUEUES;
      if (model.cells[queue_id].size() > 0 && model.open_grants[queue_id] == 0
          && model.cells[queue_id][0].arrival <= t + 1 - GRANT_FINDS_AFTER && grant_allowed_dest(queue_id >> 1))
        return queue_id;
      if (auto_grant_only_queue >= 0)
        return -1;
    end
    return -1;
  endfunction

  // An empty queue that no cell is on its way to, so that the grant is dropped.
  function automatic int choose_empty_queue();
    for (int attempt = 0; attempt < 8; attempt++) begin
      int queue_id;
      bit busy;
      queue_id = random_range(0, NUM_QUEUES - 1);
      busy = model.cells[queue_id].size() > 0 || model.open_grants[queue_id] > 0 || !grant_allowed_dest(queue_id >> 1);
      // Cells for a down destination are dropped, so its queues stay empty.
      if (!link_truth_down[queue_id >> 1])
        foreach (traffic_dests[i])
          if (traffic_dests[i] == (queue_id >> 1))
            busy = 1;
      foreach (ingress_items[i])
        if (ingress_items[i].dest == DEST_BITS'(queue_id >> 1))
          busy = 1;
      if (model.ingress_state != 0 && int'(model.partial.dest) == (queue_id >> 1))
        busy = 1;
      if (!busy)
        return queue_id;
    end
    return -1;
  endfunction

  function automatic void drive_grant(int t);
    grant_item_t item;
    if (grant_presenting)
      return;
    grant_valid_next = 0;
    if (grant_items.size() == 0 && auto_grant_on && random_percent(auto_grant_percent)
        && (polite_margin < 0 || model.credits > polite_margin)) begin
      int queue_id;
      queue_id = -1;
      if (random_percent(auto_drop_percent))
        queue_id = choose_empty_queue();
      else
        queue_id = choose_served_queue(t);
      if (queue_id >= 0)
        push_grant(queue_id);
    end
    if (grant_items.size() == 0)
      return;
    item = grant_items[0];
    if (t < grant_last_take + item.gap || t + 1 < item.at_edge)
      return;
    grant_valid_next = 1;
    grant_queue_next = QUEUE_BITS'(item.queue_id);
    grant_current_queue = item.queue_id;
    grant_presenting = 1;
  endfunction

  // LINK MONITOR DRIVER
  function automatic void drive_link(int t);
    link_item_t item;
    if (link_presenting)
      return;
    lnk_valid_next = 0;
    if (link_items.size() == 0 && auto_link_on && link_dests.size() > 0
        && random_range(0, 999) < auto_link_per_mille) begin
      int dest;
      dest = pick(link_dests);
      push_link(dest, link_truth_down[dest]);
    end
    if (link_items.size() == 0)
      return;
    item = link_items[0];
    if (t + 1 < item.at_edge)
      return;
    // A down event waits while a grant for its destination is offered or undecided.
    if (!item.up) begin
      if (grant_presenting && (grant_current_queue >> 1) == item.dest && !link_ignores_grants)
        return;
      if (model.open_grants[2 * item.dest] > 0 || model.open_grants[2 * item.dest + 1] > 0)
        return;
    end
    lnk_valid_next = 1;
    lnk_dest_next = DEST_BITS'(item.dest);
    lnk_up_next = item.up;
    link_presenting = 1;
  endfunction

  // REGISTER PORT DRIVER
  function automatic void drive_register(int t);
    register_item_t item;
    if (register_presenting)
      return;
    reg_req_next = 0;
    if (register_items.size() == 0)
      return;
    item = register_items[0];
    if (t + 1 < item.at_edge)
      return;
    reg_req_next = 1;
    reg_write_next = item.write;
    reg_addr_next = item.address;
    reg_wdata_next = item.data;
    register_presenting = 1;
  endfunction

  always @(negedge clk) begin
    seg_valid <= seg_valid_next;
    seg_data <= seg_data_next;
    seg_last <= seg_last_next;
    seg_dest <= seg_dest_next;
    seg_class <= seg_class_next;
    seg_len <= seg_len_next;
    seg_tag <= seg_tag_next;
    lnk_valid <= lnk_valid_next;
    lnk_dest <= lnk_dest_next;
    lnk_up <= lnk_up_next;
    sch_grant_valid <= grant_valid_next;
    sch_grant_queue <= grant_queue_next;
    reg_req <= reg_req_next;
    reg_write <= reg_write_next;
    reg_addr <= reg_addr_next;
    reg_wdata <= reg_wdata_next;
  end

  // MONITOR
  // Every port event of an edge is applied to the model here, in a fixed order: register request,
  // egress, ingress, grant, link event, credit. Link events come after ingress because a destination
  // is down only from the edge after its event.
  always @(posedge clk) begin
    int t;
    t = edge_count + 1;
    edge_count <= edge_count + 1;
    current_edge = t;

    // RESET TRACKING
    if (!rst_n && !reset_low) begin
      reset_low = 1;
      reset_started = 1;
      reset_edge = t;
      release_edge = NEVER;
      reset_count++;
    end else if (rst_n && reset_low) begin
      reset_low = 0;
      release_edge = t;
      model.reset(t + 3);
      if (first_judged_edge == NEVER)
        first_judged_edge = t + 5;
    end

    // REGISTER REQUEST TAKEN
    // A write takes effect at the next edge, and a read returns what the register holds then.
    if (reg_req && !reg_ack && !register_open && !logic_in_reset(t)) begin
      register_open = 1;
      register_take_edge = t;
      register_late_reported = 0;
      register_taken.address = reg_addr;
      register_taken.take_edge = t;
      register_snapshot_due = !reg_write;
      if (trace)
        $display("%0d: register request taken, write %b address %h data %h", t, reg_write, reg_addr, reg_wdata);
      if (reg_write) begin
        write_apply_edge = t + 1;
        write_address = reg_addr;
        write_data = reg_wdata;
      end
    end

    // EGRESS
    if (frm_valid) begin
      egress_beats++;
      last_activity_edge = t;
    end
    if (trace && frm_valid && !frm_last)
      $display("%0d: beat 0 to the framer, dest %0d class %0d", t, frm_dest, frm_class);
    if (reset_count < 1 || (reset_count == 1 && t < reset_edge + 3)) begin
      // Until the first reset has cleared the egress registers they hold the random start state.
      frame_open = 0;
    end else if (frm_valid && !frm_last) begin
      frame_open = 1;
      frame_current.data[255:0] = frm_data;
      frame_current.dest = frm_dest;
      frame_current.traffic_class = frm_class;
      frame_current.length = frm_len;
      frame_current.tag = frm_tag;
      frame_current.stamp = frm_stamp;
      frame_current.error = frm_error;
      frame_current.first_edge = t;
    end else if (frm_valid && frm_last && frame_open && frame_current.first_edge == t - 1) begin
      bit matched;
      grant_t served;
      frame_current.data[511:256] = frm_data;
      frame_open = 0;
      frames_received++;
      frames_since_reset++;
      last_frame_edge = t;
      if (trace)
        $display("%0d: frame dest %0d class %0d stamp %h error %b", t, frame_current.dest, frame_current.traffic_class,
                 frame_current.stamp, frame_current.error);
      model.egress(frame_current, t, matched, served);
      if (matched)
        frame_served(served);
    end else begin
      frame_open = 0;
    end

    // FLUSH END
    // A flush ends where lnk_ready is sampled 1 two or more edges after its event. A new event can
    // be taken on that same edge.
    if (flush_active && !in_reset_window(t) && !logic_in_reset(t)) begin
      if (t == flush_edges[$] + 2 && lnk_ready)
        report_error($sformatf("lnk_ready 1 two edges after the down event at %0d", flush_edges[$]));
      if (lnk_ready) begin
        while (flush_dests.size() > 0 && flush_edges[0] <= t - 2) begin
          int dest;
          int event_edge;
          dest = flush_dests.pop_front();
          event_edge = flush_edges.pop_front();
          flush_count++;
          if (trace)
            $display("%0d: flush of %0d taken at %0d ended", t, dest, event_edge);
          if (t - event_edge > flush_longest)
            flush_longest = t - event_edge;
          model.flush_ended(dest, t);
        end
        flush_active = flush_dests.size() > 0;
      end
      if (flush_active && t == flush_edges[0] + FLUSH_LIMIT + 1)
        report_error($sformatf("flush of %0d taken at %0d has not ended after %0d edges", flush_dests[0],
                               flush_edges[0], FLUSH_LIMIT));
    end

    if (!logic_in_reset(t)) begin

      // ECC_INJECT arms the first cell whose beat 1 is taken at or after the edge of the write
      if (t == write_apply_edge && write_address == ADDRESS_ECC_INJECT)
        model.register_write(write_address, write_data, t);

      // A credit pulse sampled at edge t changes the count at t+1. A CREDITS write that takes effect
      // at t therefore loses the pulse sampled at t-1 and keeps the one sampled at t, and a grant
      // taken at t launches on the written count.
      if (t == write_apply_edge && write_address == ADDRESS_CREDITS) begin
        model.register_write(write_address, write_data, t);
        beats_at_credits_write = egress_beats;
      end

      // PAUSE
      if (!in_reset_window(t) && reset_started)
        check_pause(t);

      // INGRESS
      if (seg_valid && seg_ready) begin
        logic [QUEUE_BITS-1:0] queue_id;
        int size_before;
        ingress_beats++;
        last_activity_edge = t;
        queue_id = {model.partial.dest, model.partial.traffic_class};
        size_before = model.cells[queue_id].size();
        model.ingress_beat(t, seg_data, seg_last, seg_dest, seg_class, seg_len, seg_tag);
        if (trace)
          $display("%0d: beat last %b dest %0d class %0d, queue %0d holds %0d", t, seg_last, seg_dest, seg_class,
                   queue_id, model.cells[queue_id].size());
        if (seg_last && size_before == 0 && model.cells[queue_id].size() == 1)
          status_wait[queue_id] = t;
      end

      // GRANT
      if (sch_grant_valid && sch_grant_ready) begin
        int queue_id;
        int kind;
        queue_id = int'(sch_grant_queue);
        last_activity_edge = t;
        // Without contention: a credit free, no grant held or taken in the 8 edges before, no flush
        // running or started in the 8 edges before.
        kind = model.grant(t, queue_id, model.grants.size() == 0 && t - grant_last_take > CONTENTION_WINDOW
                                     && !flush_active && t - last_flush_start > CONTENTION_WINDOW);
        if (trace)
          $display("%0d: grant %s, outcome %0d, credits %0d", t, queue_name(queue_id), kind, model.credits);
        if (model.cells[queue_id].size() == 0)
          status_wait[queue_id] = -1;
      end

      // LINK EVENT
      if (lnk_valid && lnk_ready) begin
        int dest;
        dest = int'(lnk_dest);
        last_activity_edge = t;
        model.link_event(dest, lnk_up, t);
        if (trace)
          $display("%0d: link dest %0d up %b", t, dest, lnk_up);
        if (!lnk_up) begin
          flush_active = 1;
          flush_dests.push_back(dest);
          flush_edges.push_back(t);
          last_flush_start = t;
          status_wait[2 * dest] = -1;
          status_wait[2 * dest + 1] = -1;
        end
      end

      // CREDIT
      if (frm_credit) begin
        last_activity_edge = t;
        model.return_credit(t);
      end
    end

    // REGISTER ACKNOWLEDGE
    if (reg_ack && !in_reset_window(t))
      register_acknowledged();
    if (register_open && !register_late_reported && t > register_take_edge + ACK_LIMIT && !in_reset_window(t)) begin
      report_error($sformatf("no reg_ack %0d edges after the request taken at %0d", ACK_LIMIT, register_take_edge));
      register_late_reported = 1;
    end

    // HANDSHAKES OF DRIVEN ITEMS
    if (seg_valid && seg_ready && ingress_presenting) begin
      beat_item_t item;
      item = ingress_items.pop_front();
      if (item.at_edge != 0 && item.at_edge != t && item.expected_edge == 0)
        alignment_misses++;
      if (item.expected_edge != 0 && item.expected_edge != t)
        report_error($sformatf("%s offered from edge %0d taken at edge %0d, expected at %0d",
                               item.last ? "beat 1" : "beat 0", item.at_edge, t, item.expected_edge));
      ingress_presenting = 0;
      ingress_last_take = t;
    end
    if (sch_grant_valid && sch_grant_ready && grant_presenting) begin
      grant_item_t item;
      item = grant_items.pop_front();
      if (item.at_edge != 0 && item.at_edge != t)
        alignment_misses++;
      grant_presenting = 0;
      grant_last_take = t;
    end
    if (lnk_valid && lnk_ready && link_presenting) begin
      link_item_t item;
      item = link_items.pop_front();
      if (!item.up)
        link_pending_down[item.dest]--;
      link_presenting = 0;
    end

    // RESET OF THE MODEL
    if (trace && reset_started && (t == reset_edge || t == release_edge))
      $display("%0d: rst_n sampled %b", t, rst_n);
    if (reset_started && t == reset_edge + 3) begin
      model.reset(t);
      reset_bench_state();
    end

    // REGISTER READ AT THE END OF THE EDGE
    if (register_snapshot_due) begin
      register_snapshot_due = 0;
      register_taken.expected = model.register_value(register_taken.address, t, register_taken.kind);
      register_taken.lower = 0;
      if (register_taken.kind == CHECK_COUNTER)
        register_taken.lower = model.counter_before(register_taken.address,
                                                    t - model.counter_window(register_taken.address));
    end

    model.end_of_edge(t);

    // A write takes effect at the edge after the one that takes it, and for age ticks one edge later.
    if (t == write_apply_edge && !logic_in_reset(t) && write_address != ADDRESS_ECC_INJECT
        && write_address != ADDRESS_CREDITS) begin
      bit was_paused;
      was_paused = model.ingress_pause;
      model.register_write(write_address, write_data, t);
      if (model.ingress_pause && !was_paused) begin
        pause_set_edge = t;
        resume_edge = NEVER;
      end else if (!model.ingress_pause && was_paused) begin
        pause_clear_edge = t;
        resume_edge = t + PAUSE_DELAY;
      end
      if (trace && model.ingress_pause != was_paused)
        $display("%0d: ingress_pause %b", t, model.ingress_pause);
    end
    model.save_history(t);
    check_registers(t);

    // CHECKS
    if (!in_reset_window(t) && reset_started) begin
      check_status(t);
      check_age(t);
      check_egress_progress(t);
    end

    // DRIVE
    drive_ingress(t);
    drive_grant(t);
    drive_link(t);
    drive_register(t);
  end

  // MONITOR FUNCTIONS
  function automatic void frame_served(grant_t served);
    if (!served.uncontended || served.kind != GRANT_SERVE)
      return;
    egress_latency_last = int'(frame_current.first_edge - served.edge_number);
    if (egress_latency_last > egress_latency_max)
      egress_latency_max = egress_latency_last;
    if (egress_latency_last > EGRESS_LIMIT)
      report_error($sformatf("grant at %0d for %s: first beat sampled %0d edges later, without contention",
                             served.edge_number, queue_name(served.queue_id), egress_latency_last));
  endfunction

  function automatic void reset_bench_state();
    register_open = 0;
    register_snapshot_due = 0;
    register_checks.delete();
    write_apply_edge = -1;
    flush_active = 0;
    flush_dests.delete();
    flush_edges.delete();
    for (int q = 0; q < NUM_QUEUES; q++)
      status_wait[q] = -1;
    resume_edge = NEVER;
    frames_since_reset = 0;

    // The link monitor reports every destination that is down again.
    link_items.delete();
    link_presenting = 0;
    lnk_valid_next = 0;
    for (int d = 0; d < NUM_DEST; d++) begin
      link_pending_down[d] = 0;
      if (link_truth_down[d])
        push_link(d, 0);
    end
  endfunction

  function automatic void register_acknowledged();
    register_item_t item;
    if (!register_open) begin
      report_error("reg_ack without an open request");
      return;
    end
    register_open = 0;
    if (register_items.size() == 0 || !register_presenting) begin
      report_error("reg_ack for no request of the bench");
      return;
    end
    item = register_items.pop_front();
    register_presenting = 0;
    register_result = reg_rdata;
    if (!item.write) begin
      register_taken.value = reg_rdata;
      register_checks.push_back(register_taken);
    end
    register_done_id = item.id;
  endfunction

  // A counter read is settled once every event that it may include has been seen at the ports.
  function automatic void check_registers(int t);
    while (register_checks.size() > 0 && register_checks[0].take_edge + COUNTER_EXCLUDED <= t) begin
      register_check_t check;
      bit quiet;
      int upper;
      check = register_checks.pop_front();
      quiet = last_activity_edge <= check.take_edge - QUIET_EDGES && model.grants.size() == 0
              && framer_occupancy == 0;
      case (check.kind)
        CHECK_EXACT:
          if (check.value !== check.expected)
            report_error($sformatf("read of %h taken at %0d returned %h, expected %h", check.address,
                                   check.take_edge, check.value, check.expected));
        CHECK_QUIET:
          if (quiet && check.value !== check.expected)
            report_error($sformatf("read of %h taken at %0d when idle returned %h, expected %h", check.address,
                                   check.take_edge, check.value, check.expected));
        CHECK_COUNTER: begin
          upper = int'(model.register_value(check.address, t, check.kind));
          if (check.address == ADDRESS_GRANT_EMPTY)
            upper += model.grants.size();
          if (quiet && check.value !== check.expected)
            report_error($sformatf("counter %h read at %0d when idle returned %0d, expected %0d", check.address,
                                   check.take_edge, check.value, check.expected));
          else if (int'(check.value) > upper || int'(check.value) < check.lower)
            report_error($sformatf("counter %h read at %0d returned %0d, expected %0d to %0d", check.address,
                                   check.take_edge, check.value, check.lower, upper));
        end
        default: ;
      endcase
    end
  endfunction

  // Cells the slice may still hold besides the queued ones, so that a free cell is certain.
  localparam int ROOM_MARGIN = 16;

  function automatic bit buffer_has_room();
    int held;
    held = model.total_queued() + model.grants.size();
    for (int q = 0; q < NUM_QUEUES; q++)
      held += model.pending_flush[q].size();
    return !flush_active && held < NUM_CELLS - ROOM_MARGIN;
  endfunction

  // Between cells seg_ready is 0 from edge w+2 of a write that sets ingress_pause, and 1 again from
  // edge w+2 of the write that clears it, while the buffer has a cell to reserve.
  function automatic void check_pause(int t);
    if (model.ingress_state != 0)
      return;
    if (model.paused_at(t)) begin
      if (seg_valid && seg_ready)
        report_error($sformatf("new cell taken while paused, ingress_pause set at edge %0d (w+%0d)",
                               pause_set_edge, t - pause_set_edge));
      else if (seg_ready)
        report_error($sformatf("seg_ready 1 between cells while paused, ingress_pause set at edge %0d (w+%0d)",
                               pause_set_edge, t - pause_set_edge));
    end else if (t >= resume_edge) begin
      if (!seg_ready && buffer_has_room())
        report_error($sformatf("seg_ready 0 between cells at w+%0d of the write that cleared ingress_pause at edge %0d",
                               t - pause_clear_edge, pause_clear_edge));
      if (seg_valid && seg_ready)
        resume_edge = NEVER;
    end
  endfunction

  function automatic void check_status(int t);
    logic [NUM_QUEUES-1:0] difference;
    difference = sch_nonempty ^ model.nonempty;
    // ingress to status
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (status_wait[q] >= 0 && sch_nonempty[q]) begin
        status_latency_last = t - status_wait[q];
        if (status_latency_last > status_latency_max)
          status_latency_max = status_latency_last;
        status_wait[q] = -1;
      end
    end
    if (difference == '0)
      return;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!difference[q] || model.open_grants[q] > 0)
        continue;
      if (sch_nonempty[q]) begin
        if (t >= model.status_deadline[q])
          report_error($sformatf("sch_nonempty of %s still 1, the model holds no cell and its deadline was %0d",
                                 queue_name(q), model.status_deadline[q]));
      end else begin
        if (model.cells[q][0].arrival <= t - STATUS_RISE_LIMIT)
          report_error($sformatf("sch_nonempty of %s is 0, cell %0d taken at %0d is queued",
                                 queue_name(q), model.cells[q][0].serial, model.cells[q][0].arrival));
      end
    end
  endfunction

  function automatic void check_age(int t);
    int group;
    if (!sch_age_valid)
      return;
    group = int'(sch_age_group);
    for (int i = 0; i < 16; i++) begin
      int dest;
      int value;
      dest = 16 * group + i;
      value = int'(sch_age[4 * i +: 4]);
      if (model.summary_exempt(dest, t))
        continue;
      if (!model.summary_allowed(dest, value, t))
        report_error($sformatf("age summary of dest %0d is %0d, allowed %0d edges before, the model allows (bit per value)%s",
                               dest, value, model.summary_lag(dest, value, t), model.summary_text(dest)));
    end
  endfunction

  // A grant launches at most 16 cycles after a credit is free for it, and its cell's beat 0 then
  // follows within the grant-to-egress bound once the cell ahead of it has left. An open grant or a
  // grant held at a down event that shows no cell by then was dropped.
  function automatic void check_egress_progress(int t);
    int since;
    grant_t first;
    if (model.grants.size() == 0)
      return;
    first = model.grants[0];
    if (first.credit_edge == NEVER || first.kind == GRANT_EMPTY_UNTIL_LAUNCH)
      return;
    since = first.credit_edge > last_frame_edge ? first.credit_edge : last_frame_edge;
    if (t - since <= CREDIT_LAUNCH_LIMIT + EGRESS_LIMIT)
      return;
    if (first.kind == GRANT_OPEN) begin
      model.drop_open_grant(0, t);
    end else if (first.may_drop) begin
      model.drop_flushed_grant(0, t);
    end else begin
      report_error($sformatf("grant at %0d for %s held a credit from %0d and its cell has not left",
                             first.edge_number, queue_name(first.queue_id), first.credit_edge));
      last_frame_edge = t;
    end
  endfunction

  // WATCHDOG
  int edge_limit = 300000;

  always @(posedge clk)
    if (edge_count >= edge_limit)
      finish_failed($sformatf("watchdog at %0d edges", edge_limit));

  // TEST FUNCTIONS
  function automatic void note(string text);
    $display("edge %0d: %s", now_edge(), text);
  endfunction

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_edge(int edge_number);
    while (now_edge() < edge_number)
      @(posedge clk);
  endtask

  task automatic register_access(bit write, logic [7:0] address, logic [31:0] data, int at_edge);
    int id;
    register_issue_id++;
    id = register_issue_id;
    register_items.push_back('{write: write, address: address, data: data, at_edge: at_edge, id: id});
    while (register_done_id < id)
      @(posedge clk);
  endtask

  // The monitor checks every read, so most reads need no result here.
  task automatic check_register(logic [7:0] address, int at_edge = 0);
    register_access(0, address, '0, at_edge);
  endtask

  task automatic read_field(logic [7:0] address, logic [31:0] mask, output int value);
    register_access(0, address, '0, 0);
    value = int'(register_result & mask);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value);
    register_access(1, address, value, 0);
  endtask

  task automatic wait_ingress_idle();
    while (ingress_items.size() > 0 || ingress_presenting)
      @(posedge clk);
  endtask

  task automatic wait_links_idle();
    while (link_items.size() > 0 || link_presenting || flush_active)
      @(posedge clk);
  endtask

  task automatic wait_grants_idle();
    while (grant_items.size() > 0 || grant_presenting || model.grants.size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_framer_empty();
    while (framer_occupancy > 0)
      @(posedge clk);
  endtask

  task automatic wait_quiet();
    wait_ingress_idle();
    wait_links_idle();
    wait_grants_idle();
    wait_framer_empty();
    while (now_edge() - last_activity_edge <= COUNTER_LAG + 2)
      @(posedge clk);
  endtask

  task automatic wait_reset_done();
    @(posedge clk);
    while (reset_low || now_edge() < release_edge + 6)
      @(posedge clk);
  endtask

  // The first edge to sample rst_n low is first_low_edge, or the next edge when it is 0; rst_n
  // changes the given fraction of a period after an edge.
  task automatic apply_reset(int low_edges, real fraction, int first_low_edge = 0);
    if (first_low_edge != 0)
      wait_until_edge(first_low_edge - 1);
    else
      @(posedge clk);
    #(period_ns * fraction);
    rst_n = 0;
    repeat (low_edges)
      @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1;
  endtask

  task automatic configure_credits(int depth, int hold);
    framer_hold = hold;
    wait_framer_empty();
    framer_depth = depth;
    write_register(ADDRESS_CREDITS, 32'(depth));
  endtask

  task automatic start_slice(int depth, int hold);
    wait_reset_done();
    configure_credits(depth, hold);
  endtask

  task automatic pulse_extra_credit();
    @(negedge clk);
    framer_extra_credit = 1;
    @(negedge clk);
    framer_extra_credit = 0;
    repeat (2)
      @(posedge clk);
  endtask

  // A credit pulse sampled by the slice at the given edge.
  task automatic credit_at(int edge_number);
    wait_until_edge(edge_number - 2);
    @(negedge clk);
    framer_extra_credit = 1;
    @(negedge clk);
    framer_extra_credit = 0;
  endtask

  // One credit that the framer holds, returned so that the slice samples it at the given edge.
  task automatic release_credit_at(int edge_number);
    wait_until_edge(edge_number - 2);
    @(negedge clk);
    framer_release_credit = 1;
    @(negedge clk);
    framer_release_credit = 0;
  endtask

  // SLOT PHASE
  // The slot schedule starts with a W edge when the logic leaves reset, at the TIME origin, so R
  // edges have an odd TIME. Directed cases use it to place transfers against the pipeline steps.
  function automatic bit is_r_edge(int edge_number);
    return ((edge_number - model.time_origin) & 1) == 1;
  endfunction

  function automatic int phase_edge(int edge_number, bit r_edge);
    return is_r_edge(edge_number) == r_edge ? edge_number : edge_number + 1;
  endfunction

  task automatic settle_case(string what);
    wait_ingress_idle();
    wait_links_idle();
    wait_grants_idle();
    check_conservation(what);
    check_register(ADDRESS_CELLS_OUT);
    check_register(ADDRESS_GRANT_EMPTY);
    check_register(ADDRESS_CELLS_FLUSHED);
  endtask

  function automatic void set_traffic_all();
    traffic_dests.delete();
    stable_dests.delete();
    for (int d = 0; d < NUM_DEST; d++) begin
      traffic_dests.push_back(d);
      stable_dests.push_back(d);
    end
    traffic_class_choice = 2;
  endfunction

  // A grant that frees one cell, from any queue with an old head.
  function automatic void grant_old_queue(int at_edge);
    int queue_id;
    queue_id = choose_served_queue(at_edge - 1);
    if (queue_id < 0)
      report_error("bench: no queue with an old head to grant");
    else
      push_grant(queue_id, at_edge);
  endfunction

  task automatic drain_all();
    traffic_on = 0;
    auto_link_on = 0;
    wait_ingress_idle();
    wait_links_idle();
    framer_hold_credits = 0;
    auto_grant_only_queue = -1;
    auto_drop_percent = 0;
    auto_grant_percent = 100;
    polite_margin = 1;
    auto_grant_on = 1;
    while (model.total_queued() > 0 || grant_items.size() > 0 || grant_presenting)
      @(posedge clk);
    auto_grant_on = 0;
    wait_grants_idle();
  endtask

  task automatic read_all_registers();
    check_register(ADDRESS_ID);
    check_register(ADDRESS_CONTROL);
    check_register(ADDRESS_CREDITS);
    check_register(ADDRESS_TIME);
    check_register(ADDRESS_ECC_INJECT);
    for (int a = int'(ADDRESS_CELLS_IN); a <= int'(ADDRESS_DESC_PARITY); a++)
      check_register(8'(a));
    for (int a = 0; a < 4; a++)
      check_register(ADDRESS_DOWN0 + 8'(a));
  endtask

  task automatic check_conservation(string when);
    int free_cells;
    int never_used;
    int queued;
    wait_quiet();
    read_field(ADDRESS_FREE_LIST, 32'h7FF, free_cells);
    read_field(ADDRESS_NEVER_USED, 32'h7FF, never_used);
    queued = model.total_queued();
    $display("conservation %s: FREE_LIST %0d + NEVER_USED %0d + queued %0d", when, free_cells,
             never_used, queued);
    if (free_cells + never_used + queued != NUM_CELLS)
      report_error($sformatf("conservation %s: %0d + %0d + %0d is not %0d", when, free_cells,
                             never_used, queued, NUM_CELLS));
  endtask

  task automatic finish_run();
    traffic_on = 0;
    auto_link_on = 0;
    auto_grant_on = 0;
    framer_hold_credits = 0;
    wait_ingress_idle();
    wait_links_idle();
    wait_grants_idle();
    wait_quiet();
    read_all_registers();
    check_conservation("before draining");
    drain_all();
    wait_quiet();
    read_all_registers();
    check_conservation("after draining");
    if (sch_nonempty != '0)
      report_error("sch_nonempty not 0 after draining");
    $display("summary: %0d beats in, %0d cells sent, %0d checked, %0d grants found empty, %0d open grants served and %0d dropped, %0d grants held at a down event dropped",
             ingress_beats, frames_received, model.frames_checked, model.counter[COUNT_GRANT_EMPTY],
             model.open_served, model.open_dropped, model.flushed_grants);
    $display("summary: %0d flushes (longest %0d edges), %0d resets, %0d cut cells, %0d transfers off their planned edge",
             flush_count, flush_longest, reset_count, framer_cut_cells, alignment_misses);
    if (error_count != 0)
      finish_failed("see the mismatches above");
    $display("BENCH PASS");
    $finish;
  endtask

  // WORKLOAD
  // Full rate both ways over every queue. The measured window is the activity for power.
  task automatic test_workload();
    int window_start;
    int beats_in;
    int beats_out;
    int window;
    real ingress_gbps;
    real egress_gbps;
    start_slice(24, 3);
    set_traffic_all();
    traffic_gap_percent = 0;
    traffic_on = 1;
    wait_edges(600);
    polite_margin = 2;
    auto_grant_percent = 100;
    auto_grant_on = 1;
    wait_edges(400);
    window = 16000;
    window_start = now_edge();
    beats_in = ingress_beats;
    beats_out = egress_beats;
    wait_edges(window);
    ingress_gbps = real'(ingress_beats - beats_in) * 256.0 / (real'(window) * period_ns);
    egress_gbps = real'(egress_beats - beats_out) * 256.0 / (real'(window) * period_ns);
    $display("FIGURE window_start_ns %0.1f", real'(window_start) * period_ns);
    $display("FIGURE window_end_ns %0.1f", real'(window_start + window) * period_ns);
    $display("FIGURE ingress_gbps %0.1f", ingress_gbps);
    $display("FIGURE egress_gbps %0.1f", egress_gbps);
    if (ingress_gbps < 230.0 || egress_gbps < 230.0)
      report_error($sformatf("throughput %0.1f Gb/s in and %0.1f Gb/s out, 230 required", ingress_gbps, egress_gbps));
    finish_run();
  endtask

  // LATENCY
  task automatic test_latency();
    int status_samples;
    int egress_samples;
    start_slice(8, 2);
    status_samples = 0;
    egress_samples = 0;
    for (int i = 0; i < 48; i++) begin
      int queue_id;
      int beat_one;
      int grant_edge;
      queue_id = (i * 37 + 11) % NUM_QUEUES;
      beat_one = now_edge() + 4 + (i % 2);
      status_latency_last = -1;
      push_cell(queue_id >> 1, queue_id & 1, beat_one);
      while (status_latency_last < 0 && now_edge() < beat_one + 30)
        @(posedge clk);
      if (status_latency_last < 0)
        report_error($sformatf("sch_nonempty of %s never rose", queue_name(queue_id)));
      else
        status_samples++;
      grant_edge = beat_one + GRANT_FINDS_AFTER + (i / 2) % 4;
      egress_latency_last = -1;
      push_grant(queue_id, grant_edge);
      while (egress_latency_last < 0 && now_edge() < grant_edge + 40)
        @(posedge clk);
      if (egress_latency_last < 0)
        report_error($sformatf("no uncontended egress for the grant at %0d", grant_edge));
      else
        egress_samples++;
      wait_edges(10);
    end
    $display("FIGURE grant_to_egress_cycles %0d", egress_latency_max);
    $display("FIGURE ingress_to_status_cycles %0d", status_latency_max);
    if (egress_samples == 0 || status_samples == 0)
      report_error("no latency was measured");
    if (egress_latency_max > EGRESS_LIMIT)
      report_error($sformatf("grant to egress %0d cycles, limit %0d", egress_latency_max, EGRESS_LIMIT));
    if (status_latency_max > STATUS_RISE_LIMIT)
      report_error($sformatf("ingress to status %0d cycles, limit %0d", status_latency_max, STATUS_RISE_LIMIT));
    finish_run();
  endtask

  // SAME QUEUE
  task automatic test_samequeue();
    int iteration;
    start_slice(16, 2);
    iteration = 0;

    // enqueue against dequeue at every alignment, counts 0, 1 and 2
    for (int count = 0; count <= 2; count++) begin
      for (int offset = -8; offset <= 8; offset++) begin
        int queue_id;
        int grant_edge;
        queue_id = (iteration * 53 + 7) % NUM_QUEUES;
        iteration++;
        for (int c = 0; c < count; c++)
          push_cell(queue_id >> 1, queue_id & 1);
        wait_ingress_idle();
        grant_edge = now_edge() + 16;
        push_cell(queue_id >> 1, queue_id & 1, grant_edge + offset);
        push_grant(queue_id, grant_edge);
        wait_until_edge(grant_edge + 24);
        drain_all();
      end
    end

    // The dequeue of a queue's only cell against the enqueue of its next cell, with the enqueue's
    // queue-state read on every W edge from one before the dequeue's read to seven after it. A later
    // grant takes the new cell, so a stale head or sideband shows in its egress.
    for (int grant_on_r = 0; grant_on_r <= 1; grant_on_r++) begin
      for (int step = -1; step <= 7; step += 2) begin
        for (int early = 2; early <= 3; early++) begin
          int queue_id;
          int grant_edge;
          int launch_edge;
          int beat_one;
          queue_id = (iteration * 53 + 7) % NUM_QUEUES;
          iteration++;
          push_cell(queue_id >> 1, queue_id & 1);
          wait_ingress_idle();
          grant_edge = phase_edge(now_edge() + 16, 1'(grant_on_r));
          launch_edge = phase_edge(grant_edge + 1, 1);
          beat_one = launch_edge + step - early;
          push_grant(queue_id, grant_edge);
          push_cell(queue_id >> 1, queue_id & 1, beat_one);
          push_grant(queue_id, beat_one + GRANT_FINDS_AFTER + 2 * (iteration % 4));
          settle_case($sformatf("after enqueue step %0d against a dequeue of the last cell", step));
        end
      end
    end

    // back-to-back dequeues at one, two and three slots, with an enqueue between
    for (int cells = 1; cells <= 3; cells++) begin
      for (int slots = 1; slots <= 3; slots++) begin
        for (int offset = -3; offset <= 8; offset++) begin
          int queue_id;
          int grant_edge;
          queue_id = (iteration * 53 + 7) % NUM_QUEUES;
          iteration++;
          for (int c = 0; c < cells; c++)
            push_cell(queue_id >> 1, queue_id & 1);
          wait_ingress_idle();
          grant_edge = now_edge() + 16;
          push_grant(queue_id, grant_edge);
          push_grant(queue_id, grant_edge + 2 * slots);
          if (offset == -3)
            push_grant(queue_id, grant_edge + 4 * slots);
          else
            push_cell(queue_id >> 1, queue_id & 1, grant_edge + offset);
          wait_until_edge(grant_edge + 30);
          drain_all();
        end
      end
    end

    // a dequeue of another queue between two dequeues of one queue
    for (int offset = 0; offset <= 5; offset++) begin
      int queue_id;
      int other;
      int grant_edge;
      queue_id = (iteration * 53 + 7) % NUM_QUEUES;
      other = (queue_id + 101) % NUM_QUEUES;
      require_distinct("a dequeue between two dequeues of one queue", "queue", {queue_id, other});
      iteration++;
      for (int c = 0; c < 3; c++)
        push_cell(queue_id >> 1, queue_id & 1);
      push_cell(other >> 1, other & 1);
      wait_ingress_idle();
      grant_edge = now_edge() + 16;
      push_grant(queue_id, grant_edge);
      push_grant(other, grant_edge + 2);
      push_grant(queue_id, grant_edge + 4);
      if (offset > 0)
        push_cell(queue_id >> 1, queue_id & 1, grant_edge + offset);
      wait_until_edge(grant_edge + 30);
      drain_all();
    end

    // full rate through one queue, then through the two classes of one destination
    traffic_dests.delete();
    traffic_dests.push_back(21);
    traffic_class_choice = 1;
    traffic_gap_percent = 0;
    traffic_on = 1;
    auto_grant_only_queue = 43;
    polite_margin = 2;
    auto_grant_on = 1;
    wait_edges(3000);
    traffic_class_choice = 2;
    auto_grant_only_queue = -1;
    wait_edges(3000);
    traffic_dests.push_back(22);
    traffic_dests.push_back(scaled(86));
    require_distinct("full rate through one destination and two more", "destination", traffic_dests);
    wait_edges(3000);

    // Full rate over twelve queues, granted in every slot in random order, so a queue is often read
    // again while its last dequeue or enqueue is still in flight.
    traffic_dests.delete();
    for (int d = 0; d < 6; d++)
      traffic_dests.push_back(scaled(100) + d);
    wait_edges(4000);
    traffic_on = 0;
    finish_run();
  endtask

  // FLUSH
  task automatic test_flush();
    int dest;
    int beat_zero;
    int fillers [$];
    start_slice(16, 4);
    dest = 9;

    // buffer full of cells for one destination, its down event between beat 0 and beat 1
    for (int i = 0; i < NUM_CELLS - 1; i++)
      push_cell(dest, i & 1);
    wait_ingress_idle();
    wait_edges(20);
    beat_zero = now_edge() + 6;
    push_beat(0, dest, 0, beat_zero, 0);
    push_link(dest, 0, beat_zero + 1);
    push_beat(1, dest, 0, beat_zero + 1001, 0);
    wait_until_edge(beat_zero + 2);
    while (flush_active)
      @(posedge clk);
    push_grant(2 * dest);
    push_grant(2 * dest + 1);
    wait_ingress_idle();
    push_link(dest, 1);
    wait_links_idle();
    check_conservation("after the flush of a full buffer");

    // pop of the last free cell against a splice
    for (int d = scaled(64); d < NUM_DEST; d++)
      fillers.push_back(d);
    require_distinct("the splice against the last free cell", "destination", {fillers, dest});
    for (int i = 0; i < NUM_CELLS - 1 - 8; i++)
      push_cell(pick(fillers), random_range(0, 1));
    for (int offset = -10; offset <= 30; offset++) begin
      for (int i = 0; i < 8; i++)
        push_cell(dest, i & 1);
      wait_ingress_idle();
      wait_edges(12);
      beat_zero = now_edge() + 14;
      push_cell(pick(fillers), random_range(0, 1), beat_zero + 1);
      push_link(dest, 0, beat_zero + offset);
      wait_until_edge(beat_zero + 40);
      wait_ingress_idle();
      wait_links_idle();
      grant_old_queue(now_edge() + 2);
      wait_grants_idle();
      push_link(dest, 1);
      wait_links_idle();
    end
    for (int i = 0; i < 8; i++)
      push_cell(dest, i & 1);
    wait_ingress_idle();
    check_conservation("with one free cell");

    // pop of the last free cell against an append
    for (int offset = -6; offset <= 16; offset++) begin
      int grant_edge;
      wait_edges(10);
      grant_edge = now_edge() + 14;
      grant_old_queue(grant_edge);
      push_cell(pick(fillers), random_range(0, 1), grant_edge + offset);
      wait_until_edge(grant_edge + 30);
      wait_ingress_idle();
      wait_grants_idle();
    end
    check_conservation("after the append sweep");
    drain_all();

    // cells around the edges of a down and an up event
    for (int offset = -3; offset <= 3; offset++) begin
      int event_edge;
      event_edge = now_edge() + 12;
      push_cell(20, offset & 1, event_edge + offset);
      push_link(20, 0, event_edge);
      wait_until_edge(event_edge + 10);
      wait_links_idle();
      event_edge = now_edge() + 12;
      push_cell(20, offset & 1, event_edge + offset);
      push_link(20, 1, event_edge);
      wait_until_edge(event_edge + 10);
      wait_ingress_idle();
      wait_links_idle();
      drain_all();
    end

    // A cell whose beat 1 is taken up to three edges before the down event, on its edge, or one edge
    // after it, for an empty queue and one that holds a cell, with the event on R and W edges. The
    // class 0 flush reads its queue on the edge where the last cell that passed merges.
    link_ignores_grants = 1;
    for (int event_on_r = 0; event_on_r <= 1; event_on_r++) begin
      for (int held = 0; held <= 1; held++) begin
        for (int lead = -1; lead <= 3; lead++) begin
          for (int traffic_class = 0; traffic_class <= 1; traffic_class++) begin
            int event_edge;
            for (int c = 0; c < held; c++)
              push_cell(24, traffic_class);
            wait_ingress_idle();
            wait_edges(10);
            event_edge = phase_edge(now_edge() + 12, 1'(event_on_r));
            push_cell(24, traffic_class, event_edge - lead);
            push_link(24, 0, event_edge);
            wait_until_edge(event_edge + 4);
            wait_links_idle();
            push_link(24, 1);
            push_cell(24, traffic_class);
            wait_ingress_idle();
            wait_edges(10);
            push_grant(48 + traffic_class);
            settle_case($sformatf("after beat 1 %0d edges before a down event", lead));
            check_register(ADDRESS_DROP_DOWN);
          end
        end
      end
    end

    // A queue of three cells with a grant taken from 4 edges before the down event to 2 after, alone
    // and with a second grant right after the event, so that a launch falls on each R edge around
    // the flush's first read. A third grant after lnk_ready rises finds the destination down.
    for (int event_on_r = 0; event_on_r <= 1; event_on_r++) begin
      for (int offset = -4; offset <= 2; offset++) begin
        for (int second = 0; second <= 2; second++) begin
          int event_edge;
          int first_grant;
          for (int c = 0; c < 3; c++)
            push_cell(25, 0);
          wait_ingress_idle();
          wait_edges(10);
          event_edge = phase_edge(now_edge() + 14, 1'(event_on_r));
          first_grant = event_edge + offset;
          push_grant(50, first_grant);
          if (second > 0)
            push_grant(50, first_grant >= event_edge + second ? first_grant + 1 : event_edge + second);
          push_link(25, 0, event_edge);
          wait_until_edge(event_edge + 4);
          wait_links_idle();
          push_grant(50);
          wait_grants_idle();
          push_link(25, 1);
          wait_links_idle();
          push_cell(25, 0);
          wait_ingress_idle();
          wait_edges(10);
          push_grant(50);
          settle_case($sformatf("after a grant %0d edges from a down event", offset));
        end
      end
    end

    // The same with the grant held for a credit that arrives around the flush's first read.
    for (int event_on_r = 0; event_on_r <= 1; event_on_r++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        int event_edge;
        wait_framer_empty();
        write_register(ADDRESS_CREDITS, 0);
        for (int c = 0; c < 3; c++)
          push_cell(25, 0);
        wait_ingress_idle();
        wait_edges(10);
        event_edge = phase_edge(now_edge() + 20, 1'(event_on_r));
        push_grant(50, event_edge - 8);
        push_link(25, 0, event_edge);
        fork
          credit_at(event_edge + offset);
        join_none
        wait_until_edge(event_edge + 4);
        wait_links_idle();
        wait_grants_idle();
        push_link(25, 1);
        wait_links_idle();
        push_cell(25, 0);
        wait_ingress_idle();
        wait_edges(10);
        push_grant(50);
        settle_case($sformatf("after a credit %0d edges from a down event", offset));
      end
    end
    link_ignores_grants = 0;
    configure_credits(16, 4);

    // flushes under random traffic
    set_traffic_all();
    link_dests.delete();
    stable_dests.delete();
    for (int d = 0; d < scaled(16); d++)
      link_dests.push_back(d);
    for (int d = scaled(16); d < NUM_DEST; d++)
      stable_dests.push_back(d);
    traffic_gap_percent = 20;
    traffic_gap_max = 3;
    traffic_on = 1;
    auto_link_per_mille = 6;
    auto_link_on = 1;
    auto_drop_percent = 5;
    polite_margin = 2;
    auto_grant_percent = 90;
    auto_grant_on = 1;
    wait_edges(8000);
    finish_run();
  endtask

  // FULL BUFFER
  task automatic fill_buffer();
    int free_cells;
    int never_used;
    set_traffic_all();
    traffic_gap_percent = 0;
    traffic_on = 1;
    wait_edges(100);
    while (now_edge() - ingress_last_take < 300)
      @(posedge clk);
    if (model.total_queued() != NUM_CELLS)
      report_error($sformatf("seg_ready held off with %0d cells queued", model.total_queued()));
    if (!seg_valid || seg_ready)
      report_error("the next cell is not held off");
    read_field(ADDRESS_FREE_LIST, 32'h7FF, free_cells);
    read_field(ADDRESS_NEVER_USED, 32'h7FF, never_used);
    if (free_cells != 0 || never_used != 0)
      report_error($sformatf("full buffer reads FREE_LIST %0d and NEVER_USED %0d", free_cells, never_used));
  endtask

  task automatic run_nearly_full();
    polite_margin = 2;
    auto_grant_percent = 100;
    auto_grant_on = 1;
    wait_edges(4000);
    auto_grant_percent = 40;
    wait_edges(2000);
  endtask

  task automatic test_full();
    start_slice(16, 2);
    fill_buffer();
    run_nearly_full();
    finish_run();
  endtask

  // ECC
  // A cell with wrong descriptor parity and one data bit error, behind the cells of its queue.
  task automatic push_parity_cell(int queue_id);
    wait_ingress_idle();
    write_register(ADDRESS_ECC_INJECT, 32'h8000_0400 | 32'(random_range(0, 511)));
    push_cell(queue_id >> 1, queue_id & 1);
    wait_ingress_idle();
  endtask

  // A read that the monitor checks, taken at the given edge or later, without waiting for it.
  function automatic void read_at(logic [7:0] address, int at_edge);
    register_issue_id++;
    register_items.push_back('{write: 0, address: address, data: '0, at_edge: at_edge, id: register_issue_id});
  endfunction

  // Destinations of the background cells of a parity wait case
  function automatic int background_dest(int queue_id, int number);
    return ((queue_id >> 1) + scaled(100) + number) % NUM_DEST;
  endfunction

  // The grant at the base edge dequeues the head of the queue, so the bad cell behind it becomes the
  // head and has its descriptor read. The bad head then waits wait_slots slots for its own grant,
  // while its queue takes a cell offset edges after the earliest edge of that read, other queues are
  // granted in every slot and take cells, and another destination may be flushed. Which entry of the
  // in-flight table each queue takes is not seen at the ports, so the cases vary the phase, the
  // queues and the neighbours.
  task automatic parity_wait_case(int number, int offset, int wait_slots, bit grant_on_r, bit flush);
    int queue_id;
    int flush_queue;
    int others [5];
    int old_cells [5];
    int base;
    int head_read;
    int next_other;
    bit third;
    int named [$];
    queue_id = (number * 37 + 5) % NUM_QUEUES;
    flush_queue = 2 * (((queue_id >> 1) + scaled(77)) % NUM_DEST);
    for (int k = 0; k < 5; k++) begin
      others[k] = 2 * (((queue_id >> 1) + scaled(13 * (k + 1))) % NUM_DEST) + random_range(0, 1);
      old_cells[k] = random_range(2, 3);
    end
    third = random_percent(50);

    // A flush or a background cell takes either queue of its destination.
    named = {queue_id};
    foreach (others[k])
      named.push_back(others[k]);
    if (flush)
      named = {named, flush_queue, flush_queue + 1};
    for (int j = 0; j < 12; j++)
      named = {named, 2 * background_dest(queue_id, j), 2 * background_dest(queue_id, j) + 1};
    require_distinct($sformatf("parity wait case %0d", number), "queue", named);

    // heads first, then the cells behind them
    push_cell(queue_id >> 1, queue_id & 1);
    foreach (others[k])
      push_cell(others[k] >> 1, others[k] & 1);
    if (flush)
      push_cell(flush_queue >> 1, 0);
    push_parity_cell(queue_id);
    if (third) begin
      if (random_percent(50))
        push_parity_cell(queue_id);
      else
        push_cell(queue_id >> 1, queue_id & 1);
    end
    foreach (others[k]) begin
      for (int c = 1; c < old_cells[k]; c++) begin
        if (c == 1 && random_percent(40))
          push_parity_cell(others[k]);
        else
          push_cell(others[k] >> 1, others[k] & 1);
      end
    end
    if (flush) begin
      push_parity_cell(flush_queue);
      push_cell(flush_queue >> 1, 0);
    end
    wait_ingress_idle();

    // grants, one a slot
    base = phase_edge(now_edge() + 20, grant_on_r);
    head_read = base + 5;
    if (flush)
      push_grant(flush_queue, base - 10);
    next_other = 0;
    for (int slot = -3; slot <= wait_slots + 2; slot++) begin
      int chosen;
      chosen = -1;
      if (slot == 0 || slot == wait_slots) begin
        chosen = queue_id;
      end else if (slot == wait_slots + 1 && third && random_percent(50)) begin
        chosen = queue_id;
      end else if (random_percent(85)) begin
        for (int k = 0; k < 5 && chosen < 0; k++) begin
          int index;
          index = (next_other + k) % 5;
          if (old_cells[index] > 0) begin
            chosen = others[index];
            old_cells[index]--;
            next_other = index + 1;
          end
        end
      end
      if (chosen >= 0)
        push_grant(chosen, base + 2 * slot);
    end

    // cells at full rate, one of them for the waiting queue offset edges after the earliest read
    for (int j = 0; j < 12; j++) begin
      int beat_one;
      int choice;
      beat_one = head_read + offset + 2 * (j - 4);
      choice = random_range(0, 9);
      if (j == 4 || choice < 3)
        push_cell(queue_id >> 1, queue_id & 1, beat_one);
      else if (choice < 7)
        push_cell(others[choice - 3] >> 1, others[choice - 3] & 1, beat_one);
      else
        push_cell(background_dest(queue_id, j), random_range(0, 1), beat_one);
    end

    // a flush of another destination, and a read of DESC_PARITY while the bad head waits
    if (flush)
      push_link(flush_queue >> 1, 0, base + random_range(-2, 12));
    read_at(ADDRESS_DESC_PARITY, head_read + random_range(0, 2 * wait_slots));

    wait_until_edge(base + 2 * wait_slots + 30);
    wait_grants_idle();
    wait_links_idle();
    if (flush) begin
      push_link(flush_queue >> 1, 1);
      wait_links_idle();
    end
    drain_all();
  endtask

  // Queue A holds one cell, and queue B holds a bad descriptor as its head. Leading grants to other
  // queues come one a slot, then the grant of A, then that of B in the next slot or, with a filler
  // grant between, the one after. A new cell for A has its beat 1 taken offset edges after the
  // grant of A, while cells for one more queue may come in every other slot. That new cell entered
  // an empty queue or became the head behind a good one, so it must leave without frm_error.
  task automatic refill_case(int number, int leading, bit background, bit filler, int offset, bit grant_on_r);
    int dest;
    int queue_a;
    int queue_b;
    int queue_filler;
    int queue_background;
    int leads [3];
    int base;
    int background_cells;
    int named [$];
    dest = (number * 19 + 2) % NUM_DEST;
    queue_a = 2 * dest + (number & 1);
    queue_b = 2 * ((dest + scaled(16)) % NUM_DEST) + ((number >> 1) & 1);
    foreach (leads[k])
      leads[k] = 2 * ((dest + scaled(32 + 16 * k)) % NUM_DEST) + ((number + k) & 1);
    queue_filler = 2 * ((dest + scaled(80)) % NUM_DEST) + 1;
    queue_background = 2 * ((dest + scaled(96)) % NUM_DEST);
    named = {queue_a, queue_b};
    for (int k = 0; k < leading; k++)
      named.push_back(leads[k]);
    if (filler)
      named.push_back(queue_filler);
    if (background)
      named.push_back(queue_background);
    require_distinct($sformatf("refill case %0d", number), "queue", named);

    // B's bad cell behind a good one, one cell for A and for each other granted queue
    push_cell(queue_b >> 1, queue_b & 1);
    wait_ingress_idle();
    write_register(ADDRESS_ECC_INJECT, 32'h8000_0400 | 32'(number % 512));
    push_cell(queue_b >> 1, queue_b & 1);
    push_cell(queue_a >> 1, queue_a & 1);
    for (int k = 0; k < leading; k++)
      push_cell(leads[k] >> 1, leads[k] & 1);
    if (filler)
      push_cell(queue_filler >> 1, queue_filler & 1);
    wait_ingress_idle();
    wait_edges(10);

    // B's bad cell becomes its head
    push_grant(queue_b);
    wait_grants_idle();

    // grants one a slot
    base = phase_edge(now_edge() + 30, grant_on_r);
    for (int k = 0; k < leading; k++)
      push_grant(leads[k], base - 2 * (leading - k));
    push_grant(queue_a, base);
    if (filler)
      push_grant(queue_filler, base + 2);
    push_grant(queue_b, base + (filler ? 4 : 2));

    // the new cell for A, and cells for another queue in the slots around it
    background_cells = 0;
    for (int j = -8; j <= 4; j++) begin
      if (j == 0) begin
        push_cell(queue_a >> 1, queue_a & 1, base + offset);
      end else if (background) begin
        push_cell(queue_background >> 1, queue_background & 1, base + offset + 2 * j);
        background_cells++;
      end
    end

    // the new cell leaves on a later grant
    wait_until_edge(base + 40);
    push_grant(queue_a);
    for (int c = 0; c < background_cells; c++)
      push_grant(queue_background);
    wait_grants_idle();
    wait_quiet();
    check_register(ADDRESS_DESC_PARITY);
  endtask

  task automatic test_ecc();
    int bits [$];
    int iteration;
    start_slice(16, 2);
    bits = '{0, 1, 7, 8, 62, 63, 64, 65, 127, 128, 255, 256, 257, 383, 384, 447, 448, 510, 511};
    for (int i = 0; i < 6; i++)
      bits.push_back(random_range(0, 511));
    iteration = 0;

    // single and double errors
    foreach (bits[i]) begin
      for (int double_error = 0; double_error <= 1; double_error++) begin
        int queue_id;
        queue_id = (iteration * 29 + 3) % NUM_QUEUES;
        iteration++;
        write_register(ADDRESS_ECC_INJECT, 32'h8000_0000 | (32'(double_error) << 9) | 32'(bits[i]));
        wait_edges(4);
        push_cell(queue_id >> 1, queue_id & 1);
        push_cell(queue_id >> 1, queue_id & 1);
        wait_ingress_idle();
        wait_edges(10);
        push_grant(queue_id);
        push_grant(queue_id);
        wait_grants_idle();
      end
    end
    wait_quiet();
    check_register(ADDRESS_ECC_INJECT);

    // single error at every bit, double at every even bit
    polite_margin = 2;
    auto_grant_percent = 100;
    auto_grant_on = 1;
    for (int bit_number = 0; bit_number < 512; bit_number++) begin
      for (int double_error = 0; double_error <= (bit_number % 2 == 0 ? 1 : 0); double_error++) begin
        write_register(ADDRESS_ECC_INJECT, 32'h8000_0000 | (32'(double_error) << 9) | 32'(bit_number));
        push_cell((bit_number * 5 + double_error) % NUM_DEST, bit_number & 1);
        wait_ingress_idle();
      end
    end
    while (model.total_queued() > 0)
      @(posedge clk);
    auto_grant_on = 0;
    wait_quiet();
    read_all_registers();

    // descriptor parity, for a cell that enters an empty queue and for one behind another
    for (int behind = 0; behind <= 1; behind++) begin
      for (int single = 0; single <= 1; single++) begin
        int queue_id;
        queue_id = (iteration * 29 + 3) % NUM_QUEUES;
        iteration++;
        if (behind != 0)
          push_cell(queue_id >> 1, queue_id & 1);
        wait_ingress_idle();
        write_register(ADDRESS_ECC_INJECT, 32'h8000_0400 | (single != 0 ? 32'd300 : 32'd0));
        wait_edges(4);
        push_cell(queue_id >> 1, queue_id & 1);
        wait_ingress_idle();
        wait_edges(10);
        push_grant(queue_id);
        if (behind != 0)
          push_grant(queue_id);
        wait_grants_idle();
        wait_quiet();
        check_register(ADDRESS_DESC_PARITY);
        check_register(ADDRESS_ECC_INJECT);
      end
    end

    // Descriptor parity on a waiting head. Its queue's next cell comes 0 to 8 edges after the
    // earliest descriptor read, and its own grant 1 to 8 slots after the first, on R and W edges.
    for (int number = 0; number < 144; number++) begin
      parity_wait_case(number, number % 9, 1 + (number / 9) % 8, 1'(number / 72), number % 3 == 0);
      if (number % 8 == 7) begin
        wait_quiet();
        check_register(ADDRESS_DESC_PARITY);
        check_register(ADDRESS_CELLS_FLUSHED);
        check_register(ADDRESS_ECC_CORRECTED);
      end
    end
    check_conservation("after the waiting heads");

    // A queue emptied and refilled from 3 edges before to 4 after its grant, while another queue's
    // bad head leaves one or two slots later, behind 0 to 3 other grants.
    for (int number = 0; number < 256; number++)
      refill_case(number, (number / 8) % 4, (number / 32) % 2 == 1, (number / 64) % 2 == 1, number % 8 - 3,
                  number >= 128);
    check_register(ADDRESS_ECC_CORRECTED);
    check_conservation("after the refilled queues");

    // an armed error under traffic
    set_traffic_all();
    traffic_gap_percent = 30;
    traffic_on = 1;
    polite_margin = 2;
    auto_grant_percent = 60;
    auto_grant_on = 1;
    for (int i = 0; i < 10; i++) begin
      int bit_number;
      int double_error;
      bit_number = random_range(0, 511);
      double_error = i % 2;
      write_register(ADDRESS_ECC_INJECT, 32'h8000_0000 | (32'(double_error) << 9) | 32'(bit_number));
      wait_edges(300);
    end
    finish_run();
  endtask

  // REGISTERS
  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string when);
    int value;
    read_field(address, 32'hFFFF_FFFF, value);
    if (32'(value) !== expected)
      report_error($sformatf("read of %h %s returned %h, expected %h", address, when, value, expected));
  endtask

  // An armed ECC_INJECT keeps every field through writes of CONTROL, CREDITS, a read-only and an
  // unused address, each with extra_bits in bits that those registers do not use. The next queued
  // cell, the second of its queue, then takes exactly the armed error.
  task automatic inject_kept_case(logic [31:0] inject, logic [31:0] extra_bits, int queue_id);
    logic [7:0] addresses [4];
    logic [31:0] values [4];
    int corrected;
    int parity_errors;
    addresses = '{ADDRESS_CONTROL, ADDRESS_CREDITS, ADDRESS_ID, 8'h07};
    values = '{32'(AGE_SHIFT_RESET) | extra_bits, 32'(framer_depth) | extra_bits, 32'hFFFF_FBFF | extra_bits,
               32'hFFFF_FBFF | extra_bits};
    wait_quiet();
    read_field(ADDRESS_ECC_CORRECTED, 32'hFFFF_FFFF, corrected);
    read_field(ADDRESS_DESC_PARITY, 32'hFFFF_FFFF, parity_errors);
    push_cell(queue_id >> 1, queue_id & 1);
    wait_ingress_idle();
    write_register(ADDRESS_ECC_INJECT, inject);
    expect_register(ADDRESS_ECC_INJECT, inject, "after its write");
    foreach (addresses[i]) begin
      write_register(addresses[i], values[i]);
      expect_register(ADDRESS_ECC_INJECT, inject, $sformatf("after a write of %h to %h", values[i], addresses[i]));
    end
    expect_register(ADDRESS_CONTROL, 32'(AGE_SHIFT_RESET), "after the write with unused bits");

    push_cell(queue_id >> 1, queue_id & 1);
    wait_ingress_idle();
    wait_edges(10);
    push_grant(queue_id);
    push_grant(queue_id);
    wait_grants_idle();
    wait_quiet();
    expect_register(ADDRESS_ECC_INJECT, inject & 32'h7FFF_FFFF, "after the injection was taken");
    expect_register(ADDRESS_ECC_CORRECTED, 32'(corrected + 1), "after the injected cell was sent");
    expect_register(ADDRESS_DESC_PARITY, 32'(parity_errors), "after the injected cell was sent");
    check_register(ADDRESS_CREDITS);
  endtask

  task automatic test_regs();
    int edge_dests [$] = '{0, 31, 32, 63, 64, 95, 96, 127};
    wait_reset_done();
    wait_edges(COUNTER_LAG + 8);

    // reset values and unused addresses
    for (int a = 0; a < 256; a++)
      check_register(8'(a));

    // writes to every address, then read back
    for (int a = 0; a < 256; a++) begin
      if (a == int'(ADDRESS_ECC_INJECT) || a == int'(ADDRESS_CREDITS) || a == int'(ADDRESS_CONTROL))
        continue;
      write_register(8'(a), random_word());
    end
    wait_edges(COUNTER_LAG + 4);
    for (int a = 0; a < 256; a++)
      check_register(8'(a));

    // CONTROL above 12 stores 12
    for (int v = 0; v < 16; v++) begin
      write_register(ADDRESS_CONTROL, (random_word() & 32'hFFFF_FFE0) | 32'(v));
      check_register(ADDRESS_CONTROL);
    end
    write_register(ADDRESS_CONTROL, AGE_SHIFT_RESET);

    // CREDITS and ECC_INJECT
    for (int i = 0; i < 8; i++) begin
      write_register(ADDRESS_CREDITS, random_word());
      wait_edges(COUNTER_LAG + 4);
      check_register(ADDRESS_CREDITS);
      write_register(ADDRESS_ECC_INJECT, random_word());
      wait_edges(COUNTER_LAG + 4);
      check_register(ADDRESS_ECC_INJECT);
    end
    write_register(ADDRESS_ECC_INJECT, 0);
    configure_credits(8, 2);

    // an armed injection through writes of other addresses, then with bit 10 in those writes
    inject_kept_case(32'h8000_0005, 32'h0, 2 * 45);
    inject_kept_case(32'h8000_0007, 32'h0000_0400, 2 * 46 + 1);

    // TIME against the edge that takes the request, back to back
    for (int i = 0; i < 12; i++)
      check_register(ADDRESS_TIME);

    // down bits, read on the edges around the event
    foreach (edge_dests[i])
      edge_dests[i] = scaled(edge_dests[i]);
    require_distinct("the down bit steps", "destination", edge_dests);
    foreach (edge_dests[i]) begin
      int dest;
      int event_edge;
      dest = edge_dests[i];
      event_edge = now_edge() + 10;
      push_link(dest, 0, event_edge);
      check_register(ADDRESS_DOWN0 + 8'(dest / 32), event_edge - 1);
      check_register(ADDRESS_DOWN0 + 8'(dest / 32));
      wait_links_idle();
    end
    for (int a = 0; a < 4; a++)
      check_register(ADDRESS_DOWN0 + 8'(a));
    foreach (edge_dests[i]) begin
      push_link(edge_dests[i], 1);
      wait_links_idle();
    end

    // Every destination goes down in turn with a cell that must be dropped, and then up, each
    // event followed by reads of every DOWN word, so an event that misses its own bit or sets
    // another one shows.
    for (int d = 0; d < NUM_DEST; d++) begin
      push_link(d, 0);
      wait_links_idle();
      push_cell(d, d & 1);
      wait_ingress_idle();
      for (int a = 0; a < NUM_DOWN; a++)
        check_register(ADDRESS_DOWN0 + 8'(a));
    end
    check_register(ADDRESS_DROP_DOWN);
    for (int d = 0; d < NUM_DEST; d++) begin
      push_link(d, 1);
      wait_links_idle();
      for (int a = 0; a < NUM_DOWN; a++)
        check_register(ADDRESS_DOWN0 + 8'(a));
    end

    // counter read on the edges around its increment
    for (int offset = -6; offset <= 6; offset++) begin
      int read_edge;
      int queue_id;
      queue_id = 2 * (40 + offset + 6);
      read_edge = now_edge() + 16;
      push_cell(queue_id >> 1, 0, read_edge + offset);
      check_register(ADDRESS_CELLS_IN, read_edge);
      check_register(ADDRESS_CELLS_IN);
      read_edge = now_edge() + 16;
      push_beat(1, 3, 0, read_edge + offset, 0);
      check_register(ADDRESS_DROP_FRAMING, read_edge);
      check_register(ADDRESS_DROP_FRAMING);
      read_edge = now_edge() + 16;
      push_grant(queue_id + 1, read_edge + offset);
      check_register(ADDRESS_GRANT_EMPTY, read_edge);
      check_register(ADDRESS_GRANT_EMPTY);
      read_edge = now_edge() + 16;
      push_grant(queue_id, read_edge + offset);
      check_register(ADDRESS_CELLS_OUT, read_edge + 8);
      check_register(ADDRESS_CELLS_OUT);
      wait_quiet();
      read_all_registers();
    end

    // the credit count holds at 63
    write_register(ADDRESS_CREDITS, 62);
    for (int i = 0; i < 3; i++)
      pulse_extra_credit();
    wait_edges(COUNTER_LAG + 4);
    check_register(ADDRESS_CREDITS);
    write_register(ADDRESS_CREDITS, 63);
    pulse_extra_credit();
    wait_edges(COUNTER_LAG + 4);
    check_register(ADDRESS_CREDITS);
    configure_credits(8, 2);

    // requests back to back under traffic
    set_traffic_all();
    traffic_gap_percent = 40;
    traffic_on = 1;
    polite_margin = 2;
    auto_grant_percent = 50;
    auto_grant_on = 1;
    for (int i = 0; i < 400; i++)
      check_register(8'(random_range(0, 24)));
    finish_run();
  endtask

  // RESETS
  task automatic traffic_everywhere(int gap_percent);
    set_traffic_all();
    for (int d = 0; d < scaled(8); d++)
      void'(traffic_dests.pop_back());
    link_dests.delete();
    stable_dests.delete();
    for (int d = 0; d < scaled(12); d++)
      link_dests.push_back(d);
    for (int d = scaled(12); d < NUM_DEST; d++)
      stable_dests.push_back(d);
    traffic_gap_percent = gap_percent;
    traffic_gap_max = 3;
    traffic_on = 1;
    polite_margin = 1;
    auto_grant_percent = 80;
    auto_drop_percent = 4;
    auto_grant_on = 1;
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    auto_link_on = 0;
    auto_grant_on = 0;
    wait_ingress_idle();
    wait_links_idle();
    wait_grants_idle();
  endtask

  // Software writes CREDITS only while egress is idle, so grants pause around the write. Grants that
  // wait for a credit after a reset keep waiting until the write.
  task automatic recover_credits(int depth);
    logic grants_were_on;
    grants_were_on = auto_grant_on;
    auto_grant_on = 0;
    while (grant_items.size() > 0 || grant_presenting || model.grants.size() > model.waiting_launches())
      @(posedge clk);
    framer_hold_credits = 0;
    wait_framer_empty();
    wait_edges(4);
    write_register(ADDRESS_CREDITS, 32'(depth));
    auto_grant_on = grants_were_on;
  endtask

  // A read taken at exactly the given edge.
  task automatic expect_register_at(logic [7:0] address, logic [31:0] expected, int at_edge, string when);
    register_access(0, address, '0, at_edge);
    if (register_take_edge != at_edge)
      report_error($sformatf("bench: read of %h %s taken at %0d, planned at %0d", address, when,
                             register_take_edge, at_edge));
    else if (register_result !== expected)
      report_error($sformatf("read of %h taken at %0d %s returned %h, expected %h", address, at_edge, when,
                             register_result, expected));
  endtask

  // The framer holds three cells and their credits through a reset of the minimum length (rst_n
  // sampled low at e and high at f = e+4) and returns the credits at f+9, f+11 and f+13, before
  // software writes CREDITS. The count stays 0 until that write, so a grant taken before it waits:
  // no beat leaves, GRANT_EMPTY stays 0, and after the write CREDITS holds the written value.
  // Kind 0 grants an empty queue at f+17 and kind 1 a queue holding a cell, with the write of 8
  // taken at f+60. Kinds 2 and 3 take a grant for an empty queue and a write of 31 on one edge, a W
  // edge and an R edge from f+20.
  task automatic owed_credits_case(int kind);
    int held [$];
    int named [$];
    int empty_queue;
    int cell_queue;
    int granted_queue;
    int first_low;
    int f;
    int grant_edge;
    int write_edge;
    int written;
    int beats_before;
    int hold_before;
    string when;
    held = {scaled(20), scaled(22), scaled(24)};
    empty_queue = 2 * scaled(26);
    cell_queue = 2 * scaled(28);
    named = {held, empty_queue >> 1, cell_queue >> 1};
    require_distinct("the owed-credit resets", "destination", named);

    // No destination is down, so that no flush replays after the reset and the grant is uncontended.
    for (int d = 0; d < NUM_DEST; d++)
      if (link_truth_down[d])
        push_link(d, 1);
    wait_links_idle();

    // three cells sent, their credits held
    hold_before = framer_hold;
    framer_hold = 2;
    framer_hold_credits = 1;
    for (int i = 0; i < 3; i++)
      push_cell(held[i], 0);
    wait_ingress_idle();
    wait_edges(10);
    for (int i = 0; i < 3; i++)
      push_grant(2 * held[i]);
    wait_grants_idle();
    wait_edges(4);
    if (framer_occupancy != 3)
      report_error($sformatf("bench: the framer holds %0d cells before the reset, not 3", framer_occupancy));
    beats_before = egress_beats;

    first_low = now_edge() + 3;
    f = first_low + 4;
    apply_reset(4, real'(random_range(5, 95)) / 100.0, first_low);

    // The slot phase counts from the end of the reset, so the edges are planned after f.
    wait_until_edge(f + 1);
    granted_queue = kind == 1 ? cell_queue : empty_queue;
    grant_edge = kind < 2 ? f + 17 : phase_edge(f + 20, kind == 3);
    write_edge = kind < 2 ? f + 60 : grant_edge;
    written = kind < 2 ? 8 : 31;
    note($sformatf("credits owed across a reset, kind %0d: e %0d, f %0d, credits at f+9, f+11, f+13, grant of %s at f+%0d, CREDITS = %0d taken at f+%0d",
                   kind, first_low, f, queue_name(granted_queue), grant_edge - f, written, write_edge - f));
    if (kind == 1)
      push_cell(cell_queue >> 1, 0, f + 8);
    push_grant(granted_queue, grant_edge);

    // the owed credits come back before the write
    for (int i = 0; i < 3; i++)
      release_credit_at(f + 9 + 2 * i);
    framer_hold_credits = 0;
    when = "before the first CREDITS write after a reset";
    expect_register_at(ADDRESS_CREDITS, 0, f + 14, when);
    if (kind < 2) begin
      wait_until_edge(grant_edge + 1);
      if (grant_last_take != grant_edge)
        report_error($sformatf("bench: grant planned at %0d taken at %0d", grant_edge, grant_last_take));
      if (kind == 1 && model.open_grants[cell_queue] != 0)
        report_error("bench: the cell was not queued 7 edges before its grant");
      expect_register_at(ADDRESS_CREDITS, 0, f + 40, when);
      expect_register_at(ADDRESS_GRANT_EMPTY, 0, f + 44, when);
      expect_register_at(ADDRESS_CELLS_OUT, 0, f + 48, when);
    end else begin
      framer_depth = written;
    end

    register_access(1, ADDRESS_CREDITS, 32'(written), write_edge);
    if (register_take_edge != write_edge)
      report_error($sformatf("bench: CREDITS write planned at %0d taken at %0d", write_edge, register_take_edge));
    if (grant_last_take != grant_edge)
      report_error($sformatf("bench: grant planned at %0d taken at %0d", grant_edge, grant_last_take));
    // A beat sampled up to the edge at which the write takes effect comes from an earlier launch.
    if (beats_at_credits_write != beats_before)
      report_error($sformatf("%0d beats sent from the reset at %0d to edge %0d, at which the write of CREDITS takes effect",
                             beats_at_credits_write - beats_before, first_low, write_edge + 1));

    // after the write
    wait_grants_idle();
    wait_quiet();
    when = "after the first CREDITS write";
    expect_register(ADDRESS_CREDITS, 32'(written), when);
    expect_register(ADDRESS_GRANT_EMPTY, kind == 1 ? 0 : 1, when);
    expect_register(ADDRESS_CELLS_OUT, kind == 1 ? 1 : 0, when);
    configure_credits(8, hold_before);
  endtask

  task automatic test_resets();
    int credits;
    int cuts_before;
    int latency;
    start_slice(8, 30);

    // mid-traffic reset with destinations down and cells held in the framer
    note("mid-traffic reset");
    require_distinct("the mid-traffic reset", "destination", {5, scaled(77)});
    push_link(5, 0);
    push_link(scaled(77), 0);
    wait_links_idle();
    traffic_everywhere(10);
    wait_edges(1500);
    apply_reset(6, real'(random_range(5, 95)) / 100.0);
    wait_reset_done();
    wait_links_idle();
    recover_credits(8);
    wait_edges(1500);
    stop_traffic();
    wait_quiet();
    read_all_registers();
    check_conservation("after a reset in traffic");

    // credits owed by the framer across a reset
    for (int kind = 0; kind < 4; kind++)
      owed_credits_case(kind);
    check_conservation("after resets with credits owed");

    // no credit until written
    note("no credit until written");
    apply_reset(4, 0.3);
    wait_reset_done();
    read_field(ADDRESS_CREDITS, 32'h3F, credits);
    if (credits != 0)
      report_error($sformatf("CREDITS reads %0d after reset", credits));
    push_cell(50, 1);
    wait_ingress_idle();
    wait_edges(10);
    push_grant(101);
    wait_edges(300);
    if (model.grants.size() != 1 || frame_open)
      report_error("a cell was sent with no credit");
    write_register(ADDRESS_CREDITS, 8);
    wait_grants_idle();

    // minimum length from a random state, with an access in the first cycle after
    note("minimum length resets");
    for (int i = 0; i < 6; i++) begin
      traffic_everywhere(random_range(0, 40));
      auto_link_per_mille = 8;
      auto_link_on = 1;
      wait_edges(random_range(300, 800));
      fork
        apply_reset(4, real'(random_range(5, 95)) / 100.0);
        check_register(ADDRESS_TIME, now_edge() + 2);
      join
      wait_reset_done();
      read_all_registers();
      recover_credits(8);
      wait_edges(200);
    end
    stop_traffic();
    recover_credits(8);
    check_conservation("after resets of minimum length");

    // reset at each phase of a beat, a grant, a link event and a register access
    note("reset at each phase");
    for (int kind = 0; kind < 5; kind++) begin
      for (int phase = 0; phase <= 6; phase++) begin
        int handshake_edge;
        int dest;
        int other_dest;
        dest = scaled(60) + phase;
        other_dest = kind == 3 ? scaled(70) + phase : dest + 1;
        require_distinct("a reset at each phase", "destination", {dest, other_dest});
        push_cell(dest, kind & 1);
        wait_ingress_idle();
        wait_edges(12);
        handshake_edge = now_edge() + 20;
        case (kind)
          0: push_cell(other_dest, 0, handshake_edge + 1);
          1: push_cell(other_dest, 1, handshake_edge);
          2: push_grant(2 * dest + (kind & 1), handshake_edge);
          3: push_link(other_dest, 0, handshake_edge);
          default: ;
        endcase
        fork
          apply_reset(4, real'(random_range(5, 95)) / 100.0, handshake_edge - 3 + phase);
          if (kind == 4)
            check_register(ADDRESS_TIME, handshake_edge);
        join
        wait_reset_done();
        wait_ingress_idle();
        wait_links_idle();
        recover_credits(8);
        wait_grants_idle();
        if (kind == 3) begin
          push_link(other_dest, 1);
          wait_links_idle();
        end
      end
    end
    check_conservation("after resets at each phase");

    // a cell cut between its beats
    note("cut cell");
    for (int d = 0; d < NUM_DEST; d++)
      if (link_truth_down[d])
        push_link(d, 1);
    wait_links_idle();
    push_cell(scaled(90), 0);
    wait_ingress_idle();
    wait_edges(12);
    egress_latency_last = -1;
    push_grant(2 * scaled(90));
    wait_grants_idle();
    latency = egress_latency_last;
    if (latency < 0)
      report_error("no calibration of the egress latency");
    cuts_before = framer_cut_cells;
    for (int shift = -2; shift <= 3; shift++) begin
      int grant_edge;
      push_cell(scaled(90), 0);
      wait_ingress_idle();
      wait_edges(12);
      grant_edge = now_edge() + 10;
      push_grant(2 * scaled(90), grant_edge);
      apply_reset(4, 0.5, grant_edge + latency - 3 + shift);
      wait_reset_done();
      wait_links_idle();
      recover_credits(8);
    end
    if (framer_cut_cells == cuts_before)
      report_error("no cell was cut by a reset");
    finish_run();
  endtask

  // CREDITS
  task automatic test_credits();
    int credits;
    int iteration;
    int frames_before;
    start_slice(1, 3);
    iteration = 0;
    for (int depth = 1; depth <= 2; depth++) begin
      configure_credits(depth, 3);

      // repeated grants to one-cell queues
      for (int i = 0; i < 24; i++) begin
        int queue_id;
        int grant_edge;
        queue_id = (iteration * 71 + 5) % NUM_QUEUES;
        iteration++;
        framer_hold = random_range(0, 8);
        push_cell(queue_id >> 1, queue_id & 1);
        wait_ingress_idle();
        wait_edges(10);
        grant_edge = now_edge() + 4;
        push_grant(queue_id, grant_edge);
        push_grant(queue_id, grant_edge + 2 * random_range(1, 3));
        if (i % 3 == 0)
          push_grant(queue_id, grant_edge + 8);
        wait_until_edge(grant_edge + 12);
        wait_grants_idle();
      end

      // grants to flushed queues
      for (int i = 0; i < 6; i++) begin
        int dest;
        dest = scaled(100) + i;
        push_cell(dest, 0);
        push_cell(dest, 1);
        wait_ingress_idle();
        push_link(dest, 0);
        wait_links_idle();
        push_grant(2 * dest);
        push_grant(2 * dest + 1);
        push_grant(2 * dest);
        wait_grants_idle();
        push_link(dest, 1);
        wait_links_idle();
      end

      // more grants than credits
      for (int i = 0; i < 6; i++) begin
        push_cell(scaled(110) + i, 0);
        push_cell(scaled(110) + i, 0);
      end
      wait_ingress_idle();
      wait_edges(10);
      framer_hold = 6;
      for (int i = 0; i < 6; i++) begin
        push_grant(2 * (scaled(110) + i));
        push_grant(2 * (scaled(110) + i));
        push_grant(2 * (scaled(110) + i));
      end
      wait_grants_idle();
      wait_quiet();
      read_field(ADDRESS_CREDITS, 32'h3F, credits);
      if (credits != depth)
        report_error($sformatf("CREDITS reads %0d when idle, %0d was written", credits, depth));
    end

    // no credit, then one
    write_register(ADDRESS_CREDITS, 0);
    push_cell(7, 0);
    wait_ingress_idle();
    wait_edges(10);
    frames_before = frames_received;
    push_grant(14);
    wait_edges(300);
    if (frames_received != frames_before)
      report_error("a cell was sent with no credit");
    write_register(ADDRESS_CREDITS, 1);
    wait_grants_idle();
    wait_quiet();
    check_register(ADDRESS_CREDITS);

    // the count holds at 63
    write_register(ADDRESS_CREDITS, 62);
    for (int i = 0; i < 3; i++)
      pulse_extra_credit();
    wait_edges(COUNTER_LAG + 4);
    read_field(ADDRESS_CREDITS, 32'h3F, credits);
    if (credits != 63)
      report_error($sformatf("CREDITS reads %0d after 62 and three credits", credits));
    configure_credits(2, 4);

    // random grants with few credits
    set_traffic_all();
    traffic_gap_percent = 50;
    traffic_on = 1;
    polite_margin = -1;
    auto_grant_percent = 70;
    auto_drop_percent = 20;
    auto_grant_on = 1;
    wait_edges(4000);
    finish_run();
  endtask

  // FRAMING
  task automatic test_framing();
    int gaps [8] = '{0, 1, 2, 3, 5, 17, 60, 200};
    start_slice(16, 2);

    // one-beat cells
    for (int i = 0; i < 20; i++)
      push_beat(1, random_range(0, NUM_DEST - 1), random_range(0, 1), 0, random_range(0, 3));
    push_cell(1, 0);

    // over-long cells, each followed by a good cell
    for (int extra = 1; extra <= 4; extra++) begin
      for (int gap = 0; gap <= 2; gap++) begin
        push_beat(0, 2, 0, 0, gap);
        for (int i = 0; i < extra; i++)
          push_beat(0, 3, 1, 0, gap);
        push_beat(1, 4, 0, 0, gap);
        push_cell(5, extra & 1, 0, gap, gap);
      end
    end

    // gaps between and inside cells
    foreach (gaps[i]) begin
      push_cell(6, 0, 0, gaps[i], gaps[i]);
      push_beat(1, 7, 0, 0, 0);
      push_cell(6, 1, 0, 0, gaps[i]);
    end
    wait_ingress_idle();
    drain_all();

    // over-long cells to a down destination
    push_link(9, 0);
    wait_links_idle();
    for (int extra = 1; extra <= 2; extra++) begin
      push_beat(0, 9, extra & 1, 0, 0);
      for (int i = 0; i < extra; i++)
        push_beat(0, 9, 0, 0, 1);
      push_beat(1, 9, 0, 0, 0);
    end
    push_cell(9, 1);
    wait_ingress_idle();
    push_link(9, 1);
    wait_links_idle();
    wait_quiet();
    check_register(ADDRESS_DROP_FRAMING);
    check_register(ADDRESS_DROP_DOWN);

    // random framing errors under traffic
    set_traffic_all();
    traffic_framing_percent = 20;
    traffic_gap_percent = 30;
    traffic_gap_max = 4;
    traffic_on = 1;
    polite_margin = 2;
    auto_grant_percent = 80;
    auto_grant_on = 1;
    wait_edges(6000);
    traffic_framing_percent = 0;
    finish_run();
  endtask

  // AGE
  task automatic test_age();
    int shifts [4] = '{0, 1, 2, 6};
    int start;
    int first_queue;
    int alias_queue;
    start_slice(16, 2);

    // a queue drained and refilled between a dequeue and its reload
    for (int offset = 1; offset <= 10; offset++) begin
      int queue_id;
      int grant_edge;
      queue_id = 2 * offset + 1;
      push_cell(queue_id >> 1, 1);
      wait_ingress_idle();
      wait_edges(150);
      grant_edge = now_edge() + 4;
      push_grant(queue_id, grant_edge);
      push_cell(queue_id >> 1, 1, grant_edge + offset);
      wait_edges(60);
      drain_all();
    end

    // a drained class keeps no part in the summary
    for (int i = 0; i < 4; i++) begin
      push_cell(30 + i, 0);
      wait_ingress_idle();
      wait_edges(120 + 30 * i);
      push_cell(30 + i, 1);
      wait_ingress_idle();
      wait_edges(40);
      push_grant(2 * (30 + i));
      wait_edges(60);
      drain_all();
    end

    // other shifts under traffic
    foreach (shifts[i]) begin
      write_register(ADDRESS_CONTROL, 32'(shifts[i]));
      traffic_dests.delete();
      for (int d = 0; d < scaled(32); d++)
        traffic_dests.push_back(4 * d + i);
      traffic_class_choice = 2;
      traffic_gap_percent = 60;
      traffic_gap_max = 6;
      traffic_on = 1;
      polite_margin = 2;
      auto_grant_percent = 25;
      auto_grant_on = 1;
      wait_edges(2500);
      drain_all();
    end

    // credits held past the stamp range, then grants in every slot to a young backlog
    write_register(ADDRESS_CONTROL, 12);
    first_queue = 2 * 3;
    alias_queue = 2 * 40 + 1;
    start = now_edge();
    push_cell(3, 0);
    push_cell(40, 1);
    push_cell(40, 1);
    push_cell(41, 0);
    wait_ingress_idle();
    wait_edges(12);
    framer_hold_credits = 1;
    push_grant(82);
    wait_grants_idle();
    wait_until_edge(start + 69200);
    for (int i = 0; i < 400; i++)
      push_cell(3, 0, 0, 0, 0);
    wait_ingress_idle();
    framer_hold_credits = 0;
    wait_until_edge(start + 70000);
    push_grant(alias_queue);
    wait_edges(40);
    auto_grant_only_queue = first_queue;
    polite_margin = -1;
    auto_grant_percent = 100;
    auto_grant_on = 1;
    while (model.cells[first_queue].size() > 0)
      @(posedge clk);
    auto_grant_on = 0;
    auto_grant_only_queue = -1;
    wait_grants_idle();
    write_register(ADDRESS_CONTROL, AGE_SHIFT_RESET);
    finish_run();
  endtask

  // MIXED
  logic background_reading = 0;

  task automatic background_reads();
    while (background_reading) begin
      wait_edges(random_range(20, 200));
      if (background_reading)
        check_register(8'(random_range(0, 23)));
    end
  endtask

  task automatic test_mixed();
    start_slice(20, random_range(1, 10));
    write_register(ADDRESS_CONTROL, 32'(random_range(0, 12)));
    traffic_everywhere(25);
    traffic_framing_percent = 3;
    auto_link_per_mille = 3;
    auto_link_on = 1;
    auto_drop_percent = 5;
    polite_margin = 2;
    background_reading = 1;
    fork
      background_reads();
    join_none
    wait_edges(20000);
    background_reading = 0;
    wait_edges(250);
    traffic_framing_percent = 0;
    finish_run();
  endtask

  // PAUSE
  task automatic expect_control(logic [31:0] expected, string when, logic [31:0] mask = 32'hFFFF_FFFF);
    int value;
    read_field(ADDRESS_CONTROL, mask, value);
    if (32'(value) !== (expected & mask))
      report_error($sformatf("CONTROL reads %h under mask %h %s, expected %h", value, mask, when, expected & mask));
  endtask

  // A read of CONTROL taken at take_edge returns ingress_busy as it stands at the next edge.
  task automatic expect_busy_at(int take_edge, bit expected, string when);
    bit busy;
    register_access(0, ADDRESS_CONTROL, '0, take_edge);
    busy = (register_result & CONTROL_INGRESS_BUSY) != 0;
    if (register_take_edge != take_edge)
      report_error($sformatf("bench: CONTROL read planned at %0d taken at %0d", take_edge, register_take_edge));
    else if (busy !== expected)
      report_error($sformatf("ingress_busy reads %b in a read taken at %0d %s, expected %b", busy, take_edge, when,
                             expected));
  endtask

  // The request is taken on the edge before, so the register port must have no other request then.
  task automatic control_write_at(int effect_edge, logic [31:0] value);
    register_access(1, ADDRESS_CONTROL, value, effect_edge - 1);
  endtask

  // Planned cells get the edges at which they must be taken: a new cell waits while seg_ready shows
  // the pause, and a beat 1 never waits.
  function automatic void plan_pause(int set_edge, int clear_edge);
    plan_pause_from = set_edge + PAUSE_DELAY;
    plan_pause_until = clear_edge + PAUSE_DELAY - 1;
    plan_last_edge = ingress_last_take;
  endfunction

  // Beat 0 offered from beat_zero_edge, or right after the last planned beat when that is later.
  function automatic void plan_cell(int dest, int traffic_class, int beat_zero_edge, int inner_gap);
    int take_zero;
    take_zero = beat_zero_edge > plan_last_edge + 1 ? beat_zero_edge : plan_last_edge + 1;
    if (take_zero >= plan_pause_from && take_zero <= plan_pause_until)
      take_zero = plan_pause_until + 1;
    push_beat(0, dest, traffic_class, beat_zero_edge, 0, take_zero);
    push_beat(1, random_range(0, NUM_DEST - 1), random_range(0, 1), 0, inner_gap, take_zero + 1 + inner_gap);
    plan_last_edge = take_zero + 1 + inner_gap;
  endfunction

  task automatic wait_planned_beats(int limit_edge, string what);
    while ((ingress_items.size() > 0 || ingress_presenting) && now_edge() < limit_edge)
      @(posedge clk);
    if (ingress_items.size() > 0 || ingress_presenting)
      finish_failed($sformatf("%s: %0d beats still not taken at edge %0d", what, ingress_items.size(), now_edge()));
  endtask

  function automatic void check_pause_edges(int set_edge, int clear_edge, string what);
    if (pause_set_edge != set_edge || pause_clear_edge != clear_edge)
      report_error($sformatf("bench: %s, pause set at %0d and cleared at %0d, planned at %0d and %0d", what,
                             pause_set_edge, pause_clear_edge, set_edge, clear_edge));
  endfunction

  task automatic pause_control_cases();
    int beats_before;
    note("CONTROL read-back");
    expect_control(AGE_SHIFT_RESET, "after reset");
    for (int shift = 0; shift < 16; shift++) begin
      for (int pause = 0; pause <= 1; pause++) begin
        logic [31:0] data;
        logic [31:0] expected;
        data = (random_word() & 32'hFFFF_FFC0) | (pause != 0 ? CONTROL_INGRESS_PAUSE : 32'd0) | 32'(shift);
        if ((shift & 1) != 0)
          data |= CONTROL_INGRESS_BUSY;
        expected = (data & CONTROL_INGRESS_PAUSE) | 32'(shift > AGE_SHIFT_MAX ? AGE_SHIFT_MAX : shift);
        write_register(ADDRESS_CONTROL, data);
        expect_control(expected, $sformatf("after a write of %h", data));
      end
    end
    write_register(ADDRESS_CONTROL, AGE_SHIFT_RESET);

    // A cell offered while paused waits through a reset, which clears the pause, and is then taken.
    note("reset while paused");
    write_register(ADDRESS_CONTROL, CONTROL_INGRESS_PAUSE | 32'd6);
    beats_before = ingress_beats;
    push_cell(scaled(70), 1);
    wait_edges(40);
    if (ingress_beats != beats_before)
      report_error("a cell was taken while ingress_pause was 1");
    fork
      apply_reset(4, real'(random_range(5, 95)) / 100.0);
      check_register(ADDRESS_CONTROL, now_edge() + 2);
    join
    wait_reset_done();
    expect_control(AGE_SHIFT_RESET, "after a reset while paused", ~CONTROL_INGRESS_BUSY);
    configure_credits(16, 2);
    wait_planned_beats(now_edge() + 40, "cell offered before a reset while paused");
    wait_edges(10);
    push_grant(2 * scaled(70) + 1);
    wait_grants_idle();
    if (frames_since_reset != 1)
      report_error($sformatf("%0d cells sent after a reset while paused, 1 expected", frames_since_reset));
  endtask

  // One pause in mid-traffic, set at set_edge and cleared length edges later. Three cells at full rate
  // lead up to a probe cell offered at set_edge + offset after lead_idle idle edges, and two cells
  // follow it at full rate. Writes of 0 while 0 before the pause and of 1 while 1 during it change
  // nothing at the port.
  task automatic pause_case(int offset, int lead_idle, int inner_gap, int length);
    int set_edge;
    int clear_edge;
    int probe;
    string what;
    wait_ingress_idle();
    set_edge = now_edge() + 24;
    clear_edge = set_edge + length;
    probe = set_edge + offset;
    what = $sformatf("pause at w %0d, cleared at %0d, probe beat 0 from %0d, %0d edges inside it, %0d idle before it",
                     set_edge, clear_edge, probe, inner_gap, lead_idle);
    if (trace)
      note(what);
    plan_pause(set_edge, clear_edge);
    plan_cell(pick(traffic_dests), random_range(0, 1), probe - lead_idle - 6, 0);
    plan_cell(pick(traffic_dests), random_range(0, 1), 0, 0);
    plan_cell(pick(traffic_dests), random_range(0, 1), 0, 0);
    plan_cell(pick(traffic_dests), random_range(0, 1), probe, inner_gap);
    plan_cell(pick(traffic_dests), random_range(0, 1), 0, 0);
    plan_cell(pick(traffic_dests), random_range(0, 1), 0, 0);
    control_write_at(set_edge - 8, AGE_SHIFT_RESET);
    control_write_at(set_edge, CONTROL_INGRESS_PAUSE | AGE_SHIFT_RESET);
    control_write_at(set_edge + 8, CONTROL_INGRESS_PAUSE | (AGE_SHIFT_RESET + 1));
    control_write_at(clear_edge, AGE_SHIFT_RESET);
    wait_planned_beats(clear_edge + 40, what);
    check_pause_edges(set_edge, clear_edge, what);
  endtask

  // An over-long cell of extra + 2 beats at full rate whose beat with seg_last 1 is taken at
  // set_edge + offset, and a cell offered on the edge after it. The discard keeps seg_ready at 1 up
  // to its last beat. From w+2 of the pause seg_ready is 0 on the edge after that beat, so the next
  // cell waits for the clear.
  task automatic pause_discard_case(int offset, int extra);
    int set_edge;
    int clear_edge;
    int last;
    int take;
    int dest;
    int traffic_class;
    string what;
    wait_ingress_idle();
    set_edge = now_edge() + 24;
    clear_edge = set_edge + 20;
    last = set_edge + offset;
    what = $sformatf("pause at w %0d, cleared at %0d, over-long cell of %0d beats ending at w%s%0d", set_edge,
                     clear_edge, extra + 2, offset < 0 ? "" : "+", offset);
    if (trace)
      note(what);
    plan_pause(set_edge, clear_edge);
    dest = pick(traffic_dests);
    traffic_class = random_range(0, 1);
    take = last - extra - 1;
    for (int i = 0; i <= extra; i++) begin
      push_beat(0, dest, traffic_class, take, 0, take);
      take++;
    end
    push_beat(1, dest, traffic_class, last, 0, last);
    plan_last_edge = last;
    plan_cell(pick(traffic_dests), random_range(0, 1), last + 1, 0);
    control_write_at(set_edge, CONTROL_INGRESS_PAUSE | AGE_SHIFT_RESET);
    control_write_at(clear_edge, AGE_SHIFT_RESET);
    wait_planned_beats(clear_edge + 40, what);
    check_pause_edges(set_edge, clear_edge, what);
  endtask

  // A reset while paused, with a cell held by the pause. The reset clears ingress_pause, and a write
  // that sets it again, taken at f+3 or at f+7 after a read at f+3, closes ingress from its w+2. The
  // held cell may be taken before that edge or wait for the clear.
  task automatic pause_reset_write_case(bit read_first);
    int low_edge;
    int release_at;
    int write_take;
    int beats_before;
    write_register(ADDRESS_CONTROL, CONTROL_INGRESS_PAUSE | AGE_SHIFT_RESET);
    wait_edges(4);
    beats_before = ingress_beats;
    push_cell(random_range(0, NUM_DEST - 1), random_range(0, 1));
    low_edge = now_edge() + 20;
    release_at = low_edge + 4;
    write_take = read_first ? release_at + 7 : release_at + 3;
    fork
      apply_reset(4, real'(random_range(5, 95)) / 100.0, low_edge);
      begin
        if (read_first) begin
          register_access(0, ADDRESS_CONTROL, '0, release_at + 3);
          if (register_take_edge != release_at + 3 || register_result !== AGE_SHIFT_RESET)
            report_error($sformatf("CONTROL read taken at %0d, f+%0d, returned %h, expected %h", register_take_edge,
                                   register_take_edge - release_at, register_result, AGE_SHIFT_RESET));
        end
        register_access(1, ADDRESS_CONTROL, CONTROL_INGRESS_PAUSE | AGE_SHIFT_RESET, write_take);
        if (register_take_edge != write_take)
          report_error($sformatf("bench: CONTROL write planned at %0d taken at %0d", write_take, register_take_edge));
      end
    join
    wait_reset_done();
    wait_edges(40);
    if (pause_set_edge != write_take + 1)
      report_error($sformatf("bench: pause set at %0d, planned at %0d", pause_set_edge, write_take + 1));
    case (ingress_beats - beats_before)
      0: note($sformatf("held cell waits for the clear, pause from f+%0d", write_take + 1 - release_at));
      2: note($sformatf("held cell taken at f+%0d and f+%0d, pause from f+%0d", ingress_last_take - 1 - release_at,
                        ingress_last_take - release_at, write_take + 1 - release_at));
      default: report_error($sformatf("%0d beats of the cell held through a reset taken while paused",
                                      ingress_beats - beats_before));
    endcase
    expect_control(CONTROL_INGRESS_PAUSE | AGE_SHIFT_RESET, "with the pause set after a reset");
    write_register(ADDRESS_CONTROL, AGE_SHIFT_RESET);
    wait_planned_beats(now_edge() + 40, "cell held through a reset");
    configure_credits(16, 2);
  endtask

  // A reset between beat 0 and beat 1 clears ingress_busy, and the beat 1 that follows it is taken as
  // a one-beat cell.
  task automatic pause_reset_open_cell_case();
    int beat_zero;
    int low_edge;
    int release_at;
    beat_zero = now_edge() + 12;
    push_beat(0, random_range(0, NUM_DEST - 1), random_range(0, 1), beat_zero, 0, beat_zero);
    push_beat(1, random_range(0, NUM_DEST - 1), random_range(0, 1), beat_zero + 40, 0);
    expect_busy_at(beat_zero + 1, 1, "with beat 0 taken");
    low_edge = beat_zero + 6;
    release_at = low_edge + 4;
    fork
      apply_reset(4, real'(random_range(5, 95)) / 100.0, low_edge);
      expect_busy_at(release_at + 3, 0, "at f+3 after a reset of an open cell");
    join
    wait_reset_done();
    wait_planned_beats(now_edge() + 60, "beat 1 after a reset");
    configure_credits(16, 2);
  endtask

  // Beats gap idle edges apart, the last with seg_last 1, and reads of CONTROL at the given offsets
  // from the first beat. The reads must be 4 edges apart, since the driver offers a request one edge
  // after the acknowledge of the one before.
  task automatic busy_case(int beats, int gap, int reads [$]);
    int first;
    int last;
    int take;
    string what;
    wait_ingress_idle();
    first = now_edge() + 12;
    take = first;
    for (int i = 0; i < beats; i++) begin
      if (i > 0)
        take += 1 + gap;
      push_beat(i == beats - 1, random_range(0, NUM_DEST - 1), random_range(0, 1), take, 0, take);
    end
    last = take;
    what = $sformatf("for %0d beats taken from %0d to %0d", beats, first, last);
    foreach (reads[i])
      expect_busy_at(first + reads[i], reads[i] >= 0 && first + reads[i] < last, what);
    wait_ingress_idle();
  endtask

  task automatic busy_cases();
    note("ingress_busy");
    expect_control(AGE_SHIFT_RESET, "at idle");
    for (int read = -1; read <= 3; read++) begin
      busy_case(1, 0, '{read});
      busy_case(2, 0, '{read});
      busy_case(3, 0, '{read});
    end
    for (int phase = 0; phase < 3; phase++) begin
      busy_case(2, 3, '{phase - 1, phase + 3});
      busy_case(2, 99, '{phase - 1, 50, 99 + phase});
      busy_case(4, 20, '{phase - 1, 20 + phase, 41 + phase, 62 + phase});
    end
    expect_control(AGE_SHIFT_RESET, "at idle after the cells");
  endtask

  // Beat 0 of a cell for destination 40, the pause and a down event for 40 at event_edge, with beat 1
  // taken lead edges after the event. A beat 1 taken at or before the event's edge is queued and then
  // flushed, a later one is dropped, and with an up event taken before it the cell is queued. Grants
  // for other destinations go on being served while paused.
  task automatic pause_flush_case(int lead, bit up_before);
    int dest;
    int beat_zero;
    int event_edge;
    int beat_one;
    int set_edge;
    int clear_edge;
    int frames_before;
    int drops_before;
    int flushed_before;
    int cells_before;
    int queued;
    int value;
    int others [$];
    string what;
    dest = 40;
    what = $sformatf("flush across a pause, beat 1 %0d edges after the down event%s", lead,
                     up_before ? " and an up event before it" : "");
    note(what);
    for (int i = 0; i < 4; i++)
      push_cell(dest, i & 1);
    for (int i = 0; i < 8; i++) begin
      others.push_back(2 * (48 + i) + (i & 1));
      push_cell(48 + i, i & 1);
    end
    wait_quiet();
    read_field(ADDRESS_DROP_DOWN, 32'hFFFF_FFFF, drops_before);
    read_field(ADDRESS_CELLS_FLUSHED, 32'hFFFF_FFFF, flushed_before);
    read_field(ADDRESS_CELLS_IN, 32'hFFFF_FFFF, cells_before);

    // Before a short lead the pause takes effect ahead of the event, otherwise while the flush runs.
    beat_zero = now_edge() + 20;
    event_edge = beat_zero + 4;
    beat_one = event_edge + lead;
    set_edge = lead >= 8 ? event_edge + 2 : beat_zero + 2;
    clear_edge = beat_one + 8 > set_edge + 40 ? beat_one + 8 : set_edge + 40;
    plan_pause(set_edge, clear_edge);
    plan_cell(dest, 0, beat_zero, beat_one - beat_zero - 1);
    plan_cell(60, 1, 0, 0);
    push_link(dest, 0, event_edge);
    if (up_before)
      push_link(dest, 1, event_edge + FLUSH_LIMIT + 8);
    foreach (others[i])
      push_grant(others[i], set_edge + 2 + 2 * i);
    frames_before = frames_received;
    fork
      begin
        control_write_at(set_edge, CONTROL_INGRESS_PAUSE | AGE_SHIFT_RESET);
        if (lead >= 8)
          expect_busy_at(event_edge + 6, 1, "while the flush for the open cell's destination runs");
        control_write_at(clear_edge, AGE_SHIFT_RESET);
      end
    join_none
    wait_until_edge(clear_edge);
    if (last_flush_start != event_edge)
      report_error($sformatf("bench: down event taken at %0d, planned at %0d", last_flush_start, event_edge));
    if (frames_received - frames_before != others.size())
      report_error($sformatf("%0d of %0d granted cells sent while ingress was paused", frames_received - frames_before,
                             others.size()));
    wait_planned_beats(clear_edge + 40, what);
    check_pause_edges(set_edge, clear_edge, what);
    wait_links_idle();
    wait_grants_idle();
    if (up_before) begin
      wait_edges(GRANT_FINDS_AFTER + 2);
      push_grant(2 * dest);
      wait_grants_idle();
    end else begin
      push_link(dest, 1);
      wait_links_idle();
    end
    wait_quiet();

    queued = lead <= 0 || up_before ? 1 : 0;
    read_field(ADDRESS_DROP_DOWN, 32'hFFFF_FFFF, value);
    if (value != drops_before + 1 - queued)
      report_error($sformatf("DROP_DOWN reads %0d after %s, expected %0d", value, what, drops_before + 1 - queued));
    read_field(ADDRESS_CELLS_FLUSHED, 32'hFFFF_FFFF, value);
    if (value != flushed_before + 4 + (lead <= 0 ? 1 : 0))
      report_error($sformatf("CELLS_FLUSHED reads %0d after %s, expected %0d", value, what,
                             flushed_before + 4 + (lead <= 0 ? 1 : 0)));
    read_field(ADDRESS_CELLS_IN, 32'hFFFF_FFFF, value);
    if (value != cells_before + 1 + queued)
      report_error($sformatf("CELLS_IN reads %0d after %s, expected %0d", value, what, cells_before + 1 + queued));
  endtask

  // Every cell is used, then software drains the slice while the scheduler goes on granting. It sets
  // the pause, polls CONTROL until ingress_busy reads 0, waits until FREE_LIST and NEVER_USED add up
  // to 1,024, waits 16 cycles, checks that no cell was lost and resets the slice. A cell whose beat 0
  // is taken at w+1 and whose beat 1 comes 100 cycles later must hold the procedure back.
  task automatic pause_drain_case();
    int free_cells;
    int never_used;
    int cells_in;
    int cells_out;
    int cells_flushed;
    int control;
    int beats_before;
    int limit;
    int set_edge;
    int late_zero;
    int late_one;
    int polls;
    int idle_read;
    note("full buffer, then the drain procedure");
    drain_all();
    fill_buffer();
    run_nearly_full();
    push_link(33, 0);
    wait_links_idle();
    push_link(33, 1);
    wait_links_idle();

    // room for the cells around the pause
    traffic_on = 0;
    auto_grant_percent = 100;
    wait_ingress_idle();
    limit = now_edge() + 2000;
    while (!buffer_has_room() && now_edge() < limit)
      @(posedge clk);
    if (!buffer_has_room())
      finish_failed($sformatf("no room in the buffer at edge %0d", now_edge()));

    // Two cells at full rate up to w, the late cell from w+1, and a cell that the pause holds back.
    set_edge = now_edge() + 24;
    late_zero = set_edge + 1;
    late_one = late_zero + 100;
    plan_pause(set_edge, NEVER - PAUSE_DELAY);
    plan_cell(pick(traffic_dests), random_range(0, 1), set_edge - 3, 0);
    plan_cell(pick(traffic_dests), random_range(0, 1), 0, 0);
    plan_cell(pick(traffic_dests), random_range(0, 1), late_zero, late_one - late_zero - 1);
    push_cell(pick(traffic_dests), random_range(0, 1));

    // DRAIN PROCEDURE
    control_write_at(set_edge, CONTROL_INGRESS_PAUSE | 32'd3);
    polls = 0;
    limit = now_edge() + 400;
    do begin
      read_field(ADDRESS_CONTROL, 32'hFFFF_FFFF, control);
      polls++;
    end while ((32'(control) & CONTROL_INGRESS_BUSY) != 0 && now_edge() < limit);
    idle_read = register_take_edge;
    if ((32'(control) & CONTROL_INGRESS_BUSY) != 0)
      finish_failed($sformatf("ingress_busy still reads 1 at edge %0d, pause set at %0d", now_edge(), set_edge));
    $display("drain: ingress_busy read 0 at w+%0d after %0d reads, late beat 1 at w+%0d", idle_read - set_edge, polls,
             late_one - set_edge);
    if (idle_read < late_one)
      report_error($sformatf("ingress_busy read 0 at w+%0d, before beat 1 at w+%0d of the cell taken at w+1",
                             idle_read - set_edge, late_one - set_edge));
    limit = now_edge() + 4000;
    do begin
      read_field(ADDRESS_FREE_LIST, 32'h7FF, free_cells);
      read_field(ADDRESS_NEVER_USED, 32'h7FF, never_used);
    end while (free_cells + never_used != NUM_CELLS && now_edge() < limit);
    if (free_cells != NUM_CELLS || never_used != 0)
      report_error($sformatf("drained while paused with every cell used: FREE_LIST %0d and NEVER_USED %0d, expected %0d and 0",
                             free_cells, never_used, NUM_CELLS));
    wait_edges(QUIET_EDGES);
    read_field(ADDRESS_CELLS_IN, 32'hFFFF_FFFF, cells_in);
    read_field(ADDRESS_CELLS_OUT, 32'hFFFF_FFFF, cells_out);
    read_field(ADDRESS_CELLS_FLUSHED, 32'hFFFF_FFFF, cells_flushed);
    $display("drained while paused: CELLS_IN %0d, CELLS_OUT %0d, CELLS_FLUSHED %0d, %0d cells at the framer",
             cells_in, cells_out, cells_flushed, frames_since_reset);
    if (cells_in != cells_out + cells_flushed)
      report_error($sformatf("cells lost: CELLS_IN %0d, CELLS_OUT %0d and CELLS_FLUSHED %0d", cells_in, cells_out,
                             cells_flushed));
    if (cells_out != frames_since_reset)
      report_error($sformatf("CELLS_OUT reads %0d, the framer took %0d cells", cells_out, frames_since_reset));
    if (cells_in != model.counter[COUNT_CELLS_IN])
      report_error($sformatf("CELLS_IN reads %0d at the end of the drain, %0d cells were queued", cells_in,
                             model.counter[COUNT_CELLS_IN]));
    if (ingress_last_take != late_one || model.ingress_state != 0 || model.total_queued() != 0
        || model.grants.size() != 0)
      report_error($sformatf("drain ended with beat 1 of the late cell %s, %0d cells queued and %0d grants held",
                             ingress_last_take == late_one ? "taken" : "not taken", model.total_queued(),
                             model.grants.size()));
    if (pause_set_edge != set_edge)
      report_error($sformatf("bench: drain procedure, pause set at %0d, planned at %0d", pause_set_edge, set_edge));
    auto_grant_on = 0;

    note("reset after the drain, then traffic");
    apply_reset(4, real'(random_range(5, 95)) / 100.0);
    wait_reset_done();
    expect_control(AGE_SHIFT_RESET, "after a reset while paused", ~CONTROL_INGRESS_BUSY);
    configure_credits(16, 2);
    beats_before = ingress_beats;
    traffic_on = 1;
    auto_grant_percent = 50;
    auto_grant_on = 1;
    wait_edges(800);
    if (ingress_beats - beats_before < 200 || frames_since_reset < 100)
      report_error($sformatf("after a reset while paused %0d beats were taken and %0d cells sent in 800 cycles",
                             ingress_beats - beats_before, frames_since_reset));
  endtask

  task automatic test_pause();
    start_slice(16, 2);
    pause_control_cases();

    note("reset while paused, then a write of CONTROL");
    pause_reset_write_case(0);
    pause_reset_write_case(1);
    note("reset with a cell open");
    pause_reset_open_cell_case();
    busy_cases();
    drain_all();

    note("pause at each beat phase");
    set_traffic_all();
    polite_margin = 2;
    auto_grant_percent = 50;
    auto_grant_on = 1;
    for (int lead_idle = 0; lead_idle <= 4; lead_idle += 4)
      for (int inner_gap = 0; inner_gap <= 2; inner_gap += 2)
        for (int offset = -3; offset <= 3; offset++)
          pause_case(offset, lead_idle, inner_gap, 20);

    // A cell taken at w+1 whose beat 1 comes around the clear, and a segmenter idle through the pause.
    note("pause ending at each beat phase");
    for (int beat_one = -1; beat_one <= 3; beat_one++)
      pause_case(1, 0, 18 + beat_one, 20);
    pause_case(24, 28, 0, 20);

    note("over-long cell ending at each edge around the pause");
    for (int offset = -2; offset <= 4; offset++)
      pause_discard_case(offset, 3);
    drain_all();

    pause_flush_case(-1, 0);
    pause_flush_case(0, 0);
    pause_flush_case(1, 0);
    pause_flush_case(9, 0);
    pause_flush_case(60, 1);
    pause_drain_case();
    finish_run();
  endtask

  // MAIN
  string test_name;
  int seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    void'($value$plusargs("error_limit=%d", error_limit));
    seed_random(seed * 131 + test_name.len() * 7 + int'(test_name.getc(0)));
    if (test_name == "age")
      edge_limit = 200000;
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    // The first reset has the minimum length, from whatever state the simulator starts in.
    rst_n = 0;
    repeat (4)
      @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1;

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "samequeue": test_samequeue();
      "flush": test_flush();
      "full": test_full();
      "ecc": test_ecc();
      "regs": test_regs();
      "resets": test_resets();
      "credits": test_credits();
      "framing": test_framing();
      "age": test_age();
      "mixed": test_mixed();
      "pause": test_pause();
      default: finish_failed($sformatf("no test named %s", test_name));
    endcase
  end

endmodule
