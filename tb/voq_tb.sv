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
    logic [6:0] dest;
    logic traffic_class;
    logic [6:0] length;
    logic [7:0] tag;
    int at_edge;            // earliest edge that may take it
    int gap;                    // idle edges after the previous beat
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
  logic [6:0]   seg_dest = '0;
  logic         seg_class = 0;
  logic [6:0]   seg_len = '0;
  logic [7:0]   seg_tag = '0;
  logic         lnk_valid = 0;
  logic         lnk_ready;
  logic [6:0]   lnk_dest = '0;
  logic         lnk_up = 0;
  logic         sch_grant_valid = 0;
  logic         sch_grant_ready;
  logic [7:0]   sch_grant_queue = '0;
  logic [255:0] sch_nonempty;
  logic         sch_age_valid;
  logic [2:0]   sch_age_group;
  logic [63:0]  sch_age;
  logic         frm_valid;
  logic [255:0] frm_data;
  logic         frm_last;
  logic [6:0]   frm_dest;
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
  voq_slice dut (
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
  int   framer_occupancy;
  int   framer_cut_cells;

  voq_framer_model u_framer (
    .clk          (clk),
    .frm_valid    (frm_valid),
    .frm_last     (frm_last),
    .depth        (framer_depth),
    .hold_cycles  (framer_hold),
    .hold_credits (framer_hold_credits),
    .extra_credit (framer_extra_credit),
    .frm_credit   (frm_credit),
    .occupancy    (framer_occupancy),
    .cut_cells    (framer_cut_cells)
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
  int frames_received = 0;
  int last_frame_edge = 0;
  int last_activity_edge = 0;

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
  logic [6:0]   seg_dest_next = '0;
  logic         seg_class_next = 0;
  logic [6:0]   seg_len_next = '0;
  logic [7:0]   seg_tag_next = '0;
  logic         lnk_valid_next = 0;
  logic [6:0]   lnk_dest_next = '0;
  logic         lnk_up_next = 0;
  logic         grant_valid_next = 0;
  logic [7:0]   grant_queue_next = '0;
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

  // TRAFFIC GENERATION
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic void push_beat(logic last, int dest, int traffic_class, int at_edge, int gap);
    beat_item_t item;
    item.data = random_beat();
    item.last = last;
    item.dest = 7'(dest);
    item.traffic_class = 1'(traffic_class);
    item.length = 7'(random_word());
    item.tag = 8'(random_word());
    item.at_edge = at_edge;
    item.gap = gap;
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
    grant_items.push_back('{queue_id: queue_id, at_edge: at_edge, gap: gap});
  endfunction

  function automatic void push_link(int dest, bit up, int at_edge = 0);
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
        if (ingress_items[i].dest == 7'(queue_id >> 1))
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
    grant_queue_next = 8'(item.queue_id);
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
    lnk_dest_next = 7'(item.dest);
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

      // INGRESS
      if (seg_valid && seg_ready) begin
        logic [7:0] queue_id;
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
      if (item.at_edge != 0 && item.at_edge != t)
        alignment_misses++;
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
    if (t == write_apply_edge && !logic_in_reset(t) && write_address != ADDRESS_ECC_INJECT)
      model.register_write(write_address, write_data, t);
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

  function automatic void check_status(int t);
    logic [255:0] difference;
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
    traffic_dests.push_back(86);
    wait_edges(3000);

    // Full rate over twelve queues, granted in every slot in random order, so a queue is often read
    // again while its last dequeue or enqueue is still in flight.
    traffic_dests.delete();
    for (int d = 0; d < 6; d++)
      traffic_dests.push_back(100 + d);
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
    for (int d = 64; d < NUM_DEST; d++)
      fillers.push_back(d);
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
    for (int d = 0; d < 16; d++)
      link_dests.push_back(d);
    for (int d = 16; d < NUM_DEST; d++)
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
  task automatic test_full();
    int free_cells;
    int never_used;
    start_slice(16, 2);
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
    polite_margin = 2;
    auto_grant_percent = 100;
    auto_grant_on = 1;
    wait_edges(4000);
    auto_grant_percent = 40;
    wait_edges(2000);
    finish_run();
  endtask

  // ECC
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
  task automatic test_regs();
    int edge_dests [8] = '{0, 31, 32, 63, 64, 95, 96, 127};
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
      write_register(ADDRESS_CONTROL, (random_word() & 32'hFFFF_FFF0) | 32'(v));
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

    // TIME against the edge that takes the request, back to back
    for (int i = 0; i < 12; i++)
      check_register(ADDRESS_TIME);

    // down bits, read on the edges around the event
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
    for (int d = 0; d < 8; d++)
      void'(traffic_dests.pop_back());
    link_dests.delete();
    stable_dests.delete();
    for (int d = 0; d < 12; d++)
      link_dests.push_back(d);
    for (int d = 12; d < NUM_DEST; d++)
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

  task automatic test_resets();
    int credits;
    int cuts_before;
    int latency;
    start_slice(8, 30);

    // mid-traffic reset with destinations down and cells held in the framer
    note("mid-traffic reset");
    push_link(5, 0);
    push_link(77, 0);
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

    // credits returned after reset count from 0
    note("credits returned after reset");
    framer_hold_credits = 1;
    for (int i = 0; i < 8; i++)
      push_cell(30 + i, 0);
    wait_ingress_idle();
    wait_edges(10);
    for (int i = 0; i < 8; i++)
      push_grant(2 * (30 + i));
    wait_grants_idle();
    apply_reset(4, 0.7);
    wait_reset_done();
    framer_hold_credits = 0;
    wait_framer_empty();
    wait_edges(COUNTER_LAG + 8);
    read_field(ADDRESS_CREDITS, 32'h3F, credits);
    if (credits != 8)
      report_error($sformatf("CREDITS reads %0d after reset and 8 returned credits", credits));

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
        push_cell(60 + phase, kind & 1);
        wait_ingress_idle();
        wait_edges(12);
        handshake_edge = now_edge() + 20;
        case (kind)
          0: push_cell(61 + phase, 0, handshake_edge + 1);
          1: push_cell(61 + phase, 1, handshake_edge);
          2: push_grant(2 * (60 + phase) + (kind & 1), handshake_edge);
          3: push_link(70 + phase, 0, handshake_edge);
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
          push_link(70 + phase, 1);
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
    push_cell(90, 0);
    wait_ingress_idle();
    wait_edges(12);
    egress_latency_last = -1;
    push_grant(180);
    wait_grants_idle();
    latency = egress_latency_last;
    if (latency < 0)
      report_error("no calibration of the egress latency");
    cuts_before = framer_cut_cells;
    for (int shift = -2; shift <= 3; shift++) begin
      int grant_edge;
      push_cell(90, 0);
      wait_ingress_idle();
      wait_edges(12);
      grant_edge = now_edge() + 10;
      push_grant(180, grant_edge);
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
        dest = 100 + i;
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
        push_cell(110 + i, 0);
        push_cell(110 + i, 0);
      end
      wait_ingress_idle();
      wait_edges(10);
      framer_hold = 6;
      for (int i = 0; i < 6; i++) begin
        push_grant(2 * (110 + i));
        push_grant(2 * (110 + i));
        push_grant(2 * (110 + i));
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
      for (int d = 0; d < 32; d++)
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
      default: finish_failed($sformatf("no test named %s", test_name));
    endcase
  end

endmodule
