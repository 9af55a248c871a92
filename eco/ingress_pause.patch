--- a/rtl/voq_ingress.sv
+++ b/rtl/voq_ingress.sv
@@ -6,6 +6,7 @@
   input  logic                reset,
   input  logic                port_reset,
   input  logic                scan_en,
+  input  logic                ingress_pause,
 
   input  logic                seg_valid,
   output logic                seg_ready,
@@ -40,6 +41,7 @@
   output logic [7:0]          enqueue_queue,
   output logic [9:0]          enqueue_cell,
 
+  output logic                ingress_busy,
   output logic                cells_in,
   output logic                drop_down,
   output logic                drop_framing
@@ -98,8 +100,12 @@
     end
   end
 
+  // A cell is open from its beat 0 to its beat 1, and a discard up to its last beat.
+  assign ingress_busy = in_cell || discarding;
+
   // READY
-  // Between beats of a cell the port stays ready; between cells it needs a cell to reserve.
+  // Between beats of a cell the port stays ready; between cells it needs a cell to reserve, and no
+  // pause. A pause therefore never splits a cell.
   logic in_cell_next;
   logic discarding_next;
 
@@ -110,7 +116,7 @@
     if (port_reset) begin
       seg_ready <= 1'b0;
     end else begin
-      seg_ready <= in_cell_next || discarding_next || alloc_ready_next;
+      seg_ready <= in_cell_next || discarding_next || (alloc_ready_next && !ingress_pause);
     end
   end
 
--- a/rtl/voq_regs.sv
+++ b/rtl/voq_regs.sv
@@ -14,6 +14,8 @@
   output logic reg_ack,
   output logic [31:0] reg_rdata,
   output logic [3:0] age_shift,
+  output logic ingress_pause,
+  input logic ingress_busy,
   output logic credits_write,
   output logic [5:0] credits_value,
   output logic inject_armed,
@@ -90,6 +92,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      ingress_pause <= 1'b0;
+    end else if (write_strobe && request_address == 8'h01) begin
+      ingress_pause <= request_data[4];
+    end
+  end
+
   assign credits_write = write_strobe && request_address == 8'h02;
   assign credits_value = request_data[5:0];
 
@@ -155,7 +165,7 @@
   always_comb begin
     case (request_address)
       8'h00: read_value = IDENTIFICATION;
-      8'h01: read_value = 32'(age_shift);
+      8'h01: read_value = {26'd0, ingress_busy, ingress_pause, age_shift};
       8'h02: read_value = 32'(credits);
       8'h03: read_value = 32'(free_list);
       8'h04: read_value = 32'(time_count);
--- a/rtl/voq_slice.sv
+++ b/rtl/voq_slice.sv
@@ -62,6 +62,8 @@
   logic        core_reset;
   logic        port_reset;
   logic [3:0]  age_shift;
+  logic        ingress_pause;
+  logic        ingress_busy;
   logic [15:0] time_count;
   logic        write_phase;
   logic        age_tick;
@@ -119,6 +121,8 @@
     .reg_ack             (reg_ack),
     .reg_rdata           (reg_rdata),
     .age_shift           (age_shift),
+    .ingress_pause       (ingress_pause),
+    .ingress_busy        (ingress_busy),
     .credits_write       (credits_write),
     .credits_value       (credits_value),
     .inject_armed        (inject_armed),
@@ -160,6 +164,7 @@
     .reset            (core_reset),
     .port_reset       (port_reset),
     .scan_en          (scan_en),
+    .ingress_pause    (ingress_pause),
     .seg_valid        (seg_valid),
     .seg_ready        (seg_ready),
     .seg_data         (seg_data),
@@ -187,6 +192,7 @@
     .enqueue_valid    (enqueue_valid),
     .enqueue_queue    (enqueue_queue),
     .enqueue_cell     (enqueue_cell),
+    .ingress_busy     (ingress_busy),
     .cells_in         (cells_in),
     .drop_down        (drop_down),
     .drop_framing     (drop_framing)
--- a/tb/voq_ref_model.sv
+++ b/tb/voq_ref_model.sv
@@ -31,6 +31,7 @@
   localparam int COUNTER_INCLUDED = 16;      // an event is in every read this many edges later
   localparam int COUNTER_EXCLUDED = 4;       // and in no read this many edges earlier
   localparam int QUIET_EDGES = 16;           // edges without a transfer after which counters are exact
+  localparam int PAUSE_DELAY = 2;            // a CONTROL write's effect to the first seg_ready sample that follows it
 
   // GRANT_EMPTY counts at the launch, CELLS_FLUSHED at the flush's end and DESC_PARITY at a
   // dequeue's descriptor read, none of which the model sees, so their reads under traffic are held
@@ -54,6 +55,9 @@
   localparam logic [7:0] ADDRESS_DESC_PARITY = 8'h10;
   localparam logic [7:0] ADDRESS_DOWN0 = 8'h14;
 
+  localparam logic [31:0] CONTROL_INGRESS_PAUSE = 32'h0000_0010;
+  localparam logic [31:0] CONTROL_INGRESS_BUSY = 32'h0000_0020;
+
   // COUNTER INDEX
   localparam int COUNT_CELLS_IN = 0;
   localparam int COUNT_CELLS_OUT = 1;
@@ -217,6 +221,8 @@
     int counter [NUM_COUNTERS];
     int age_shift;
     int tick_shift;                       // age_shift as the ticks use it, one edge behind
+    bit ingress_pause;
+    bit pause_history [4];                // ingress_pause after each of the last edges
     int credits;
     logic [31:0] ecc_inject;
     int time_origin;
@@ -271,6 +277,9 @@
           history[j][i] = 0;
       age_shift = AGE_SHIFT_RESET;
       tick_shift = AGE_SHIFT_RESET;
+      ingress_pause = 0;
+      foreach (pause_history[i])
+        pause_history[i] = 0;
       credits = 0;
       ecc_inject = '0;
       time_origin = edge_number;
@@ -709,7 +718,10 @@
     // REGISTER WRITES
     function void register_write(logic [7:0] address, logic [31:0] data, int edge_number);
       case (address)
-        ADDRESS_CONTROL: age_shift = int'(data[3:0]) > AGE_SHIFT_MAX ? AGE_SHIFT_MAX : int'(data[3:0]);
+        ADDRESS_CONTROL: begin
+          age_shift = int'(data[3:0]) > AGE_SHIFT_MAX ? AGE_SHIFT_MAX : int'(data[3:0]);
+          ingress_pause = data[4];
+        end
         ADDRESS_CREDITS: begin
           credits = int'(data[5:0]);
           settle_credits(edge_number);
@@ -726,7 +738,7 @@
       kind = CHECK_EXACT;
       case (address)
         ADDRESS_ID: return ID_VALUE;
-        ADDRESS_CONTROL: return 32'(age_shift);
+        ADDRESS_CONTROL: return control_value();
         ADDRESS_CREDITS: begin
           kind = CHECK_QUIET;
           return 32'(credits);
@@ -756,6 +768,12 @@
       endcase
     endfunction
 
+    // ingress_busy is 1 while a cell is open, from its beat 0 to its beat 1 or through a discard.
+    function logic [31:0] control_value();
+      return 32'(age_shift) | (ingress_pause ? CONTROL_INGRESS_PAUSE : 32'd0)
+             | (ingress_state != 0 ? CONTROL_INGRESS_BUSY : 32'd0);
+    endfunction
+
     function int counter_window(logic [7:0] address);
       case (int'(address) - int'(ADDRESS_CELLS_IN))
         COUNT_GRANT_EMPTY, COUNT_CELLS_FLUSHED, COUNT_DESC_PARITY: return COUNTER_LAG - 1;
@@ -773,6 +791,15 @@
     function void save_history(int edge_number);
       for (int i = 0; i < NUM_COUNTERS; i++)
         history[edge_number % COUNTER_LAG][i] = counter[i];
+      pause_history[edge_number % 4] = ingress_pause;
+    endfunction
+
+    // PAUSE
+    // A pause set or cleared at edge w shows in seg_ready from the sample edge w+2 on.
+    function bit paused_at(int sample_edge);
+      if (sample_edge < PAUSE_DELAY)
+        return 0;
+      return pause_history[(sample_edge - PAUSE_DELAY) % 4];
     endfunction
 
     // AGE TICK AND SUMMARIES
--- a/tb/voq_tb.sv
+++ b/tb/voq_tb.sv
@@ -20,6 +20,7 @@
     logic [7:0] tag;
     int at_edge;            // earliest edge that may take it
     int gap;                    // idle edges after the previous beat
+    int expected_edge;          // edge that must take it, 0 for any
   } beat_item_t;
 
   typedef struct {
@@ -283,9 +284,18 @@
   frame_t frame_current;
   int egress_beats = 0;
   int frames_received = 0;
+  int frames_since_reset = 0;
   int last_frame_edge = 0;
   int last_activity_edge = 0;
 
+  // ingress pause
+  int     pause_set_edge = NEVER;          // edge w of the last write that set ingress_pause
+  int     pause_clear_edge = NEVER;        // edge w of the last write that cleared it
+  int     resume_edge = NEVER;             // from here seg_ready must be 1 between cells, until a new cell
+  int     plan_pause_from = NEVER;         // planned sample edges that show the pause
+  int     plan_pause_until = NEVER;
+  int     plan_last_edge = 0;              // planned take of the last planned beat
+
   // latency figures
   int status_wait [NUM_QUEUES];
   int     status_latency_max = -1;
@@ -332,7 +342,8 @@
 
   // TRAFFIC GENERATION
   /* verilator lint_off UNUSEDSIGNAL */
-  function automatic void push_beat(logic last, int dest, int traffic_class, int at_edge, int gap);
+  function automatic void push_beat(logic last, int dest, int traffic_class, int at_edge, int gap,
+                                    int expected_edge = 0);
     beat_item_t item;
     item.data = random_beat();
     item.last = last;
@@ -342,6 +353,7 @@
     item.tag = 8'(random_word());
     item.at_edge = at_edge;
     item.gap = gap;
+    item.expected_edge = expected_edge;
     ingress_items.push_back(item);
   endfunction
   /* verilator lint_on UNUSEDSIGNAL */
@@ -631,6 +643,7 @@
       frame_current.data[511:256] = frm_data;
       frame_open = 0;
       frames_received++;
+      frames_since_reset++;
       last_frame_edge = t;
       if (trace)
         $display("%0d: frame dest %0d class %0d stamp %h error %b", t, frame_current.dest, frame_current.traffic_class,
@@ -674,6 +687,10 @@
       if (t == write_apply_edge && write_address == ADDRESS_ECC_INJECT)
         model.register_write(write_address, write_data, t);
 
+      // PAUSE
+      if (!in_reset_window(t) && reset_started)
+        check_pause(t);
+
       // INGRESS
       if (seg_valid && seg_ready) begin
         logic [7:0] queue_id;
@@ -743,8 +760,11 @@
     if (seg_valid && seg_ready && ingress_presenting) begin
       beat_item_t item;
       item = ingress_items.pop_front();
-      if (item.at_edge != 0 && item.at_edge != t)
+      if (item.at_edge != 0 && item.at_edge != t && item.expected_edge == 0)
         alignment_misses++;
+      if (item.expected_edge != 0 && item.expected_edge != t)
+        report_error($sformatf("%s offered from edge %0d taken at edge %0d, expected at %0d",
+                               item.last ? "beat 1" : "beat 0", item.at_edge, t, item.expected_edge));
       ingress_presenting = 0;
       ingress_last_take = t;
     end
@@ -785,8 +805,20 @@
     model.end_of_edge(t);
 
     // A write takes effect at the edge after the one that takes it, and for age ticks one edge later.
-    if (t == write_apply_edge && !logic_in_reset(t) && write_address != ADDRESS_ECC_INJECT)
+    if (t == write_apply_edge && !logic_in_reset(t) && write_address != ADDRESS_ECC_INJECT) begin
+      bit was_paused;
+      was_paused = model.ingress_pause;
       model.register_write(write_address, write_data, t);
+      if (model.ingress_pause && !was_paused) begin
+        pause_set_edge = t;
+        resume_edge = NEVER;
+      end else if (!model.ingress_pause && was_paused) begin
+        pause_clear_edge = t;
+        resume_edge = t + PAUSE_DELAY;
+      end
+      if (trace && model.ingress_pause != was_paused)
+        $display("%0d: ingress_pause %b", t, model.ingress_pause);
+    end
     model.save_history(t);
     check_registers(t);
 
@@ -826,6 +858,8 @@
     flush_edges.delete();
     for (int q = 0; q < NUM_QUEUES; q++)
       status_wait[q] = -1;
+    resume_edge = NEVER;
+    frames_since_reset = 0;
 
     // The link monitor reports every destination that is down again.
     link_items.delete();
@@ -893,6 +927,38 @@
     end
   endfunction
 
+  // Cells the slice may still hold besides the queued ones, so that a free cell is certain.
+  localparam int ROOM_MARGIN = 16;
+
+  function automatic bit buffer_has_room();
+    int held;
+    held = model.total_queued() + model.grants.size();
+    for (int q = 0; q < NUM_QUEUES; q++)
+      held += model.pending_flush[q].size();
+    return !flush_active && held < NUM_CELLS - ROOM_MARGIN;
+  endfunction
+
+  // Between cells seg_ready is 0 from edge w+2 of a write that sets ingress_pause, and 1 again from
+  // edge w+2 of the write that clears it, while the buffer has a cell to reserve.
+  function automatic void check_pause(int t);
+    if (model.ingress_state != 0)
+      return;
+    if (model.paused_at(t)) begin
+      if (seg_valid && seg_ready)
+        report_error($sformatf("new cell taken while paused, ingress_pause set at edge %0d (w+%0d)",
+                               pause_set_edge, t - pause_set_edge));
+      else if (seg_ready)
+        report_error($sformatf("seg_ready 1 between cells while paused, ingress_pause set at edge %0d (w+%0d)",
+                               pause_set_edge, t - pause_set_edge));
+    end else if (t >= resume_edge) begin
+      if (!seg_ready && buffer_has_room())
+        report_error($sformatf("seg_ready 0 between cells at w+%0d of the write that cleared ingress_pause at edge %0d",
+                               t - pause_clear_edge, pause_clear_edge));
+      if (seg_valid && seg_ready)
+        resume_edge = NEVER;
+    end
+  endfunction
+
   function automatic void check_status(int t);
     logic [255:0] difference;
     difference = sch_nonempty ^ model.nonempty;
@@ -1601,10 +1667,9 @@
   endtask
 
   // FULL BUFFER
-  task automatic test_full();
+  task automatic fill_buffer();
     int free_cells;
     int never_used;
-    start_slice(16, 2);
     set_traffic_all();
     traffic_gap_percent = 0;
     traffic_on = 1;
@@ -1619,12 +1684,21 @@
     read_field(ADDRESS_NEVER_USED, 32'h7FF, never_used);
     if (free_cells != 0 || never_used != 0)
       report_error($sformatf("full buffer reads FREE_LIST %0d and NEVER_USED %0d", free_cells, never_used));
+  endtask
+
+  task automatic run_nearly_full();
     polite_margin = 2;
     auto_grant_percent = 100;
     auto_grant_on = 1;
     wait_edges(4000);
     auto_grant_percent = 40;
     wait_edges(2000);
+  endtask
+
+  task automatic test_full();
+    start_slice(16, 2);
+    fill_buffer();
+    run_nearly_full();
     finish_run();
   endtask
 
@@ -1739,7 +1813,7 @@
 
     // CONTROL above 12 stores 12
     for (int v = 0; v < 16; v++) begin
-      write_register(ADDRESS_CONTROL, (random_word() & 32'hFFFF_FFF0) | 32'(v));
+      write_register(ADDRESS_CONTROL, (random_word() & 32'hFFFF_FFE0) | 32'(v));
       check_register(ADDRESS_CONTROL);
     end
     write_register(ADDRESS_CONTROL, AGE_SHIFT_RESET);
@@ -2300,6 +2374,479 @@
     finish_run();
   endtask
 
+  // PAUSE
+  task automatic expect_control(logic [31:0] expected, string when, logic [31:0] mask = 32'hFFFF_FFFF);
+    int value;
+    read_field(ADDRESS_CONTROL, mask, value);
+    if (32'(value) !== (expected & mask))
+      report_error($sformatf("CONTROL reads %h under mask %h %s, expected %h", value, mask, when, expected & mask));
+  endtask
+
+  // A read of CONTROL taken at take_edge returns ingress_busy as it stands at the next edge.
+  task automatic expect_busy_at(int take_edge, bit expected, string when);
+    bit busy;
+    register_access(0, ADDRESS_CONTROL, '0, take_edge);
+    busy = (register_result & CONTROL_INGRESS_BUSY) != 0;
+    if (register_take_edge != take_edge)
+      report_error($sformatf("bench: CONTROL read planned at %0d taken at %0d", take_edge, register_take_edge));
+    else if (busy !== expected)
+      report_error($sformatf("ingress_busy reads %b in a read taken at %0d %s, expected %b", busy, take_edge, when,
+                             expected));
+  endtask
+
+  // The request is taken on the edge before, so the register port must have no other request then.
+  task automatic control_write_at(int effect_edge, logic [31:0] value);
+    register_access(1, ADDRESS_CONTROL, value, effect_edge - 1);
+  endtask
+
+  // Planned cells get the edges at which they must be taken: a new cell waits while seg_ready shows
+  // the pause, and a beat 1 never waits.
+  function automatic void plan_pause(int set_edge, int clear_edge);
+    plan_pause_from = set_edge + PAUSE_DELAY;
+    plan_pause_until = clear_edge + PAUSE_DELAY - 1;
+    plan_last_edge = ingress_last_take;
+  endfunction
+
+  // Beat 0 offered from beat_zero_edge, or right after the last planned beat when that is later.
+  function automatic void plan_cell(int dest, int traffic_class, int beat_zero_edge, int inner_gap);
+    int take_zero;
+    take_zero = beat_zero_edge > plan_last_edge + 1 ? beat_zero_edge : plan_last_edge + 1;
+    if (take_zero >= plan_pause_from && take_zero <= plan_pause_until)
+      take_zero = plan_pause_until + 1;
+    push_beat(0, dest, traffic_class, beat_zero_edge, 0, take_zero);
+    push_beat(1, random_range(0, NUM_DEST - 1), random_range(0, 1), 0, inner_gap, take_zero + 1 + inner_gap);
+    plan_last_edge = take_zero + 1 + inner_gap;
+  endfunction
+
+  task automatic wait_planned_beats(int limit_edge, string what);
+    while ((ingress_items.size() > 0 || ingress_presenting) && now_edge() < limit_edge)
+      @(posedge clk);
+    if (ingress_items.size() > 0 || ingress_presenting)
+      finish_failed($sformatf("%s: %0d beats still not taken at edge %0d", what, ingress_items.size(), now_edge()));
+  endtask
+
+  function automatic void check_pause_edges(int set_edge, int clear_edge, string what);
+    if (pause_set_edge != set_edge || pause_clear_edge != clear_edge)
+      report_error($sformatf("bench: %s, pause set at %0d and cleared at %0d, planned at %0d and %0d", what,
+                             pause_set_edge, pause_clear_edge, set_edge, clear_edge));
+  endfunction
+
+  task automatic pause_control_cases();
+    int beats_before;
+    note("CONTROL read-back");
+    expect_control(AGE_SHIFT_RESET, "after reset");
+    for (int shift = 0; shift < 16; shift++) begin
+      for (int pause = 0; pause <= 1; pause++) begin
+        logic [31:0] data;
+        logic [31:0] expected;
+        data = (random_word() & 32'hFFFF_FFC0) | (pause != 0 ? CONTROL_INGRESS_PAUSE : 32'd0) | 32'(shift);
+        if ((shift & 1) != 0)
+          data |= CONTROL_INGRESS_BUSY;
+        expected = (data & CONTROL_INGRESS_PAUSE) | 32'(shift > AGE_SHIFT_MAX ? AGE_SHIFT_MAX : shift);
+        write_register(ADDRESS_CONTROL, data);
+        expect_control(expected, $sformatf("after a write of %h", data));
+      end
+    end
+    write_register(ADDRESS_CONTROL, AGE_SHIFT_RESET);
+
+    // A cell offered while paused waits through a reset, which clears the pause, and is then taken.
+    note("reset while paused");
+    write_register(ADDRESS_CONTROL, CONTROL_INGRESS_PAUSE | 32'd6);
+    beats_before = ingress_beats;
+    push_cell(70, 1);
+    wait_edges(40);
+    if (ingress_beats != beats_before)
+      report_error("a cell was taken while ingress_pause was 1");
+    fork
+      apply_reset(4, real'(random_range(5, 95)) / 100.0);
+      check_register(ADDRESS_CONTROL, now_edge() + 2);
+    join
+    wait_reset_done();
+    expect_control(AGE_SHIFT_RESET, "after a reset while paused", ~CONTROL_INGRESS_BUSY);
+    configure_credits(16, 2);
+    wait_planned_beats(now_edge() + 40, "cell offered before a reset while paused");
+    wait_edges(10);
+    push_grant(141);
+    wait_grants_idle();
+    if (frames_since_reset != 1)
+      report_error($sformatf("%0d cells sent after a reset while paused, 1 expected", frames_since_reset));
+  endtask
+
+  // One pause in mid-traffic, set at set_edge and cleared length edges later. Three cells at full rate
+  // lead up to a probe cell offered at set_edge + offset after lead_idle idle edges, and two cells
+  // follow it at full rate. Writes of 0 while 0 before the pause and of 1 while 1 during it change
+  // nothing at the port.
+  task automatic pause_case(int offset, int lead_idle, int inner_gap, int length);
+    int set_edge;
+    int clear_edge;
+    int probe;
+    string what;
+    wait_ingress_idle();
+    set_edge = now_edge() + 24;
+    clear_edge = set_edge + length;
+    probe = set_edge + offset;
+    what = $sformatf("pause at w %0d, cleared at %0d, probe beat 0 from %0d, %0d edges inside it, %0d idle before it",
+                     set_edge, clear_edge, probe, inner_gap, lead_idle);
+    if (trace)
+      note(what);
+    plan_pause(set_edge, clear_edge);
+    plan_cell(pick(traffic_dests), random_range(0, 1), probe - lead_idle - 6, 0);
+    plan_cell(pick(traffic_dests), random_range(0, 1), 0, 0);
+    plan_cell(pick(traffic_dests), random_range(0, 1), 0, 0);
+    plan_cell(pick(traffic_dests), random_range(0, 1), probe, inner_gap);
+    plan_cell(pick(traffic_dests), random_range(0, 1), 0, 0);
+    plan_cell(pick(traffic_dests), random_range(0, 1), 0, 0);
+    control_write_at(set_edge - 8, AGE_SHIFT_RESET);
+    control_write_at(set_edge, CONTROL_INGRESS_PAUSE | AGE_SHIFT_RESET);
+    control_write_at(set_edge + 8, CONTROL_INGRESS_PAUSE | (AGE_SHIFT_RESET + 1));
+    control_write_at(clear_edge, AGE_SHIFT_RESET);
+    wait_planned_beats(clear_edge + 40, what);
+    check_pause_edges(set_edge, clear_edge, what);
+  endtask
+
+  // A reset while paused, with a cell held by the pause. The reset clears ingress_pause, and a write
+  // that sets it again, taken at f+3 or at f+7 after a read at f+3, closes ingress from its w+2. The
+  // held cell may be taken before that edge or wait for the clear.
+  task automatic pause_reset_write_case(bit read_first);
+    int low_edge;
+    int release_at;
+    int write_take;
+    int beats_before;
+    write_register(ADDRESS_CONTROL, CONTROL_INGRESS_PAUSE | AGE_SHIFT_RESET);
+    wait_edges(4);
+    beats_before = ingress_beats;
+    push_cell(random_range(0, NUM_DEST - 1), random_range(0, 1));
+    low_edge = now_edge() + 20;
+    release_at = low_edge + 4;
+    write_take = read_first ? release_at + 7 : release_at + 3;
+    fork
+      apply_reset(4, real'(random_range(5, 95)) / 100.0, low_edge);
+      begin
+        if (read_first) begin
+          register_access(0, ADDRESS_CONTROL, '0, release_at + 3);
+          if (register_take_edge != release_at + 3 || register_result !== AGE_SHIFT_RESET)
+            report_error($sformatf("CONTROL read taken at %0d, f+%0d, returned %h, expected %h", register_take_edge,
+                                   register_take_edge - release_at, register_result, AGE_SHIFT_RESET));
+        end
+        register_access(1, ADDRESS_CONTROL, CONTROL_INGRESS_PAUSE | AGE_SHIFT_RESET, write_take);
+        if (register_take_edge != write_take)
+          report_error($sformatf("bench: CONTROL write planned at %0d taken at %0d", write_take, register_take_edge));
+      end
+    join
+    wait_reset_done();
+    wait_edges(40);
+    if (pause_set_edge != write_take + 1)
+      report_error($sformatf("bench: pause set at %0d, planned at %0d", pause_set_edge, write_take + 1));
+    case (ingress_beats - beats_before)
+      0: note($sformatf("held cell waits for the clear, pause from f+%0d", write_take + 1 - release_at));
+      2: note($sformatf("held cell taken at f+%0d and f+%0d, pause from f+%0d", ingress_last_take - 1 - release_at,
+                        ingress_last_take - release_at, write_take + 1 - release_at));
+      default: report_error($sformatf("%0d beats of the cell held through a reset taken while paused",
+                                      ingress_beats - beats_before));
+    endcase
+    expect_control(CONTROL_INGRESS_PAUSE | AGE_SHIFT_RESET, "with the pause set after a reset");
+    write_register(ADDRESS_CONTROL, AGE_SHIFT_RESET);
+    wait_planned_beats(now_edge() + 40, "cell held through a reset");
+    configure_credits(16, 2);
+  endtask
+
+  // A reset between beat 0 and beat 1 clears ingress_busy, and the beat 1 that follows it is taken as
+  // a one-beat cell.
+  task automatic pause_reset_open_cell_case();
+    int beat_zero;
+    int low_edge;
+    int release_at;
+    beat_zero = now_edge() + 12;
+    push_beat(0, random_range(0, NUM_DEST - 1), random_range(0, 1), beat_zero, 0, beat_zero);
+    push_beat(1, random_range(0, NUM_DEST - 1), random_range(0, 1), beat_zero + 40, 0);
+    expect_busy_at(beat_zero + 1, 1, "with beat 0 taken");
+    low_edge = beat_zero + 6;
+    release_at = low_edge + 4;
+    fork
+      apply_reset(4, real'(random_range(5, 95)) / 100.0, low_edge);
+      expect_busy_at(release_at + 3, 0, "at f+3 after a reset of an open cell");
+    join
+    wait_reset_done();
+    wait_planned_beats(now_edge() + 60, "beat 1 after a reset");
+    configure_credits(16, 2);
+  endtask
+
+  // Beats gap idle edges apart, the last with seg_last 1, and reads of CONTROL at the given offsets
+  // from the first beat. The reads must be 4 edges apart, since the driver offers a request one edge
+  // after the acknowledge of the one before.
+  task automatic busy_case(int beats, int gap, int reads [$]);
+    int first;
+    int last;
+    int take;
+    string what;
+    wait_ingress_idle();
+    first = now_edge() + 12;
+    take = first;
+    for (int i = 0; i < beats; i++) begin
+      if (i > 0)
+        take += 1 + gap;
+      push_beat(i == beats - 1, random_range(0, NUM_DEST - 1), random_range(0, 1), take, 0, take);
+    end
+    last = take;
+    what = $sformatf("for %0d beats taken from %0d to %0d", beats, first, last);
+    foreach (reads[i])
+      expect_busy_at(first + reads[i], reads[i] >= 0 && first + reads[i] < last, what);
+    wait_ingress_idle();
+  endtask
+
+  task automatic busy_cases();
+    note("ingress_busy");
+    expect_control(AGE_SHIFT_RESET, "at idle");
+    for (int read = -1; read <= 3; read++) begin
+      busy_case(1, 0, '{read});
+      busy_case(2, 0, '{read});
+      busy_case(3, 0, '{read});
+    end
+    for (int phase = 0; phase < 3; phase++) begin
+      busy_case(2, 3, '{phase - 1, phase + 3});
+      busy_case(2, 99, '{phase - 1, 50, 99 + phase});
+      busy_case(4, 20, '{phase - 1, 20 + phase, 41 + phase, 62 + phase});
+    end
+    expect_control(AGE_SHIFT_RESET, "at idle after the cells");
+  endtask
+
+  // Beat 0 of a cell for destination 40, the pause and a down event for 40 at event_edge, with beat 1
+  // taken lead edges after the event. A beat 1 taken at or before the event's edge is queued and then
+  // flushed, a later one is dropped, and with an up event taken before it the cell is queued. Grants
+  // for other destinations go on being served while paused.
+  task automatic pause_flush_case(int lead, bit up_before);
+    int dest;
+    int beat_zero;
+    int event_edge;
+    int beat_one;
+    int set_edge;
+    int clear_edge;
+    int frames_before;
+    int drops_before;
+    int flushed_before;
+    int cells_before;
+    int queued;
+    int value;
+    int others [$];
+    string what;
+    dest = 40;
+    what = $sformatf("flush across a pause, beat 1 %0d edges after the down event%s", lead,
+                     up_before ? " and an up event before it" : "");
+    note(what);
+    for (int i = 0; i < 4; i++)
+      push_cell(dest, i & 1);
+    for (int i = 0; i < 8; i++) begin
+      others.push_back(2 * (48 + i) + (i & 1));
+      push_cell(48 + i, i & 1);
+    end
+    wait_quiet();
+    read_field(ADDRESS_DROP_DOWN, 32'hFFFF_FFFF, drops_before);
+    read_field(ADDRESS_CELLS_FLUSHED, 32'hFFFF_FFFF, flushed_before);
+    read_field(ADDRESS_CELLS_IN, 32'hFFFF_FFFF, cells_before);
+
+    // Before a short lead the pause takes effect ahead of the event, otherwise while the flush runs.
+    beat_zero = now_edge() + 20;
+    event_edge = beat_zero + 4;
+    beat_one = event_edge + lead;
+    set_edge = lead >= 8 ? event_edge + 2 : beat_zero + 2;
+    clear_edge = beat_one + 8 > set_edge + 40 ? beat_one + 8 : set_edge + 40;
+    plan_pause(set_edge, clear_edge);
+    plan_cell(dest, 0, beat_zero, beat_one - beat_zero - 1);
+    plan_cell(60, 1, 0, 0);
+    push_link(dest, 0, event_edge);
+    if (up_before)
+      push_link(dest, 1, event_edge + FLUSH_LIMIT + 8);
+    foreach (others[i])
+      push_grant(others[i], set_edge + 2 + 2 * i);
+    frames_before = frames_received;
+    fork
+      begin
+        control_write_at(set_edge, CONTROL_INGRESS_PAUSE | AGE_SHIFT_RESET);
+        if (lead >= 8)
+          expect_busy_at(event_edge + 6, 1, "while the flush for the open cell's destination runs");
+        control_write_at(clear_edge, AGE_SHIFT_RESET);
+      end
+    join_none
+    wait_until_edge(clear_edge);
+    if (last_flush_start != event_edge)
+      report_error($sformatf("bench: down event taken at %0d, planned at %0d", last_flush_start, event_edge));
+    if (frames_received - frames_before != others.size())
+      report_error($sformatf("%0d of %0d granted cells sent while ingress was paused", frames_received - frames_before,
+                             others.size()));
+    wait_planned_beats(clear_edge + 40, what);
+    check_pause_edges(set_edge, clear_edge, what);
+    wait_links_idle();
+    wait_grants_idle();
+    if (up_before) begin
+      wait_edges(GRANT_FINDS_AFTER + 2);
+      push_grant(2 * dest);
+      wait_grants_idle();
+    end else begin
+      push_link(dest, 1);
+      wait_links_idle();
+    end
+    wait_quiet();
+
+    queued = lead <= 0 || up_before ? 1 : 0;
+    read_field(ADDRESS_DROP_DOWN, 32'hFFFF_FFFF, value);
+    if (value != drops_before + 1 - queued)
+      report_error($sformatf("DROP_DOWN reads %0d after %s, expected %0d", value, what, drops_before + 1 - queued));
+    read_field(ADDRESS_CELLS_FLUSHED, 32'hFFFF_FFFF, value);
+    if (value != flushed_before + 4 + (lead <= 0 ? 1 : 0))
+      report_error($sformatf("CELLS_FLUSHED reads %0d after %s, expected %0d", value, what,
+                             flushed_before + 4 + (lead <= 0 ? 1 : 0)));
+    read_field(ADDRESS_CELLS_IN, 32'hFFFF_FFFF, value);
+    if (value != cells_before + 1 + queued)
+      report_error($sformatf("CELLS_IN reads %0d after %s, expected %0d", value, what, cells_before + 1 + queued));
+  endtask
+
+  // Every cell is used, then software drains the slice while the scheduler goes on granting. It sets
+  // the pause, polls CONTROL until ingress_busy reads 0, waits until FREE_LIST and NEVER_USED add up
+  // to 1,024, waits 16 cycles, checks that no cell was lost and resets the slice. A cell whose beat 0
+  // is taken at w+1 and whose beat 1 comes 100 cycles later must hold the procedure back.
+  task automatic pause_drain_case();
+    int free_cells;
+    int never_used;
+    int cells_in;
+    int cells_out;
+    int cells_flushed;
+    int control;
+    int beats_before;
+    int limit;
+    int set_edge;
+    int late_zero;
+    int late_one;
+    int polls;
+    int idle_read;
+    note("full buffer, then the drain procedure");
+    drain_all();
+    fill_buffer();
+    run_nearly_full();
+    push_link(33, 0);
+    wait_links_idle();
+    push_link(33, 1);
+    wait_links_idle();
+
+    // room for the cells around the pause
+    traffic_on = 0;
+    auto_grant_percent = 100;
+    wait_ingress_idle();
+    limit = now_edge() + 2000;
+    while (!buffer_has_room() && now_edge() < limit)
+      @(posedge clk);
+    if (!buffer_has_room())
+      finish_failed($sformatf("no room in the buffer at edge %0d", now_edge()));
+
+    // Two cells at full rate up to w, the late cell from w+1, and a cell that the pause holds back.
+    set_edge = now_edge() + 24;
+    late_zero = set_edge + 1;
+    late_one = late_zero + 100;
+    plan_pause(set_edge, NEVER - PAUSE_DELAY);
+    plan_cell(pick(traffic_dests), random_range(0, 1), set_edge - 3, 0);
+    plan_cell(pick(traffic_dests), random_range(0, 1), 0, 0);
+    plan_cell(pick(traffic_dests), random_range(0, 1), late_zero, late_one - late_zero - 1);
+    push_cell(pick(traffic_dests), random_range(0, 1));
+
+    // DRAIN PROCEDURE
+    control_write_at(set_edge, CONTROL_INGRESS_PAUSE | 32'd3);
+    polls = 0;
+    limit = now_edge() + 400;
+    do begin
+      read_field(ADDRESS_CONTROL, 32'hFFFF_FFFF, control);
+      polls++;
+    end while ((32'(control) & CONTROL_INGRESS_BUSY) != 0 && now_edge() < limit);
+    idle_read = register_take_edge;
+    if ((32'(control) & CONTROL_INGRESS_BUSY) != 0)
+      finish_failed($sformatf("ingress_busy still reads 1 at edge %0d, pause set at %0d", now_edge(), set_edge));
+    $display("drain: ingress_busy read 0 at w+%0d after %0d reads, late beat 1 at w+%0d", idle_read - set_edge, polls,
+             late_one - set_edge);
+    if (idle_read < late_one)
+      report_error($sformatf("ingress_busy read 0 at w+%0d, before beat 1 at w+%0d of the cell taken at w+1",
+                             idle_read - set_edge, late_one - set_edge));
+    limit = now_edge() + 4000;
+    do begin
+      read_field(ADDRESS_FREE_LIST, 32'h7FF, free_cells);
+      read_field(ADDRESS_NEVER_USED, 32'h7FF, never_used);
+    end while (free_cells + never_used != NUM_CELLS && now_edge() < limit);
+    if (free_cells != NUM_CELLS || never_used != 0)
+      report_error($sformatf("drained while paused with every cell used: FREE_LIST %0d and NEVER_USED %0d, expected %0d and 0",
+                             free_cells, never_used, NUM_CELLS));
+    wait_edges(QUIET_EDGES);
+    read_field(ADDRESS_CELLS_IN, 32'hFFFF_FFFF, cells_in);
+    read_field(ADDRESS_CELLS_OUT, 32'hFFFF_FFFF, cells_out);
+    read_field(ADDRESS_CELLS_FLUSHED, 32'hFFFF_FFFF, cells_flushed);
+    $display("drained while paused: CELLS_IN %0d, CELLS_OUT %0d, CELLS_FLUSHED %0d, %0d cells at the framer",
+             cells_in, cells_out, cells_flushed, frames_since_reset);
+    if (cells_in != cells_out + cells_flushed)
+      report_error($sformatf("cells lost: CELLS_IN %0d, CELLS_OUT %0d and CELLS_FLUSHED %0d", cells_in, cells_out,
+                             cells_flushed));
+    if (cells_out != frames_since_reset)
+      report_error($sformatf("CELLS_OUT reads %0d, the framer took %0d cells", cells_out, frames_since_reset));
+    if (cells_in != model.counter[COUNT_CELLS_IN])
+      report_error($sformatf("CELLS_IN reads %0d at the end of the drain, %0d cells were queued", cells_in,
+                             model.counter[COUNT_CELLS_IN]));
+    if (ingress_last_take != late_one || model.ingress_state != 0 || model.total_queued() != 0
+        || model.grants.size() != 0)
+      report_error($sformatf("drain ended with beat 1 of the late cell %s, %0d cells queued and %0d grants held",
+                             ingress_last_take == late_one ? "taken" : "not taken", model.total_queued(),
+                             model.grants.size()));
+    if (pause_set_edge != set_edge)
+      report_error($sformatf("bench: drain procedure, pause set at %0d, planned at %0d", pause_set_edge, set_edge));
+    auto_grant_on = 0;
+
+    note("reset after the drain, then traffic");
+    apply_reset(4, real'(random_range(5, 95)) / 100.0);
+    wait_reset_done();
+    expect_control(AGE_SHIFT_RESET, "after a reset while paused", ~CONTROL_INGRESS_BUSY);
+    configure_credits(16, 2);
+    beats_before = ingress_beats;
+    traffic_on = 1;
+    auto_grant_percent = 50;
+    auto_grant_on = 1;
+    wait_edges(800);
+    if (ingress_beats - beats_before < 200 || frames_since_reset < 100)
+      report_error($sformatf("after a reset while paused %0d beats were taken and %0d cells sent in 800 cycles",
+                             ingress_beats - beats_before, frames_since_reset));
+  endtask
+
+  task automatic test_pause();
+    start_slice(16, 2);
+    pause_control_cases();
+
+    note("reset while paused, then a write of CONTROL");
+    pause_reset_write_case(0);
+    pause_reset_write_case(1);
+    note("reset with a cell open");
+    pause_reset_open_cell_case();
+    busy_cases();
+    drain_all();
+
+    note("pause at each beat phase");
+    set_traffic_all();
+    polite_margin = 2;
+    auto_grant_percent = 50;
+    auto_grant_on = 1;
+    for (int lead_idle = 0; lead_idle <= 4; lead_idle += 4)
+      for (int inner_gap = 0; inner_gap <= 2; inner_gap += 2)
+        for (int offset = -3; offset <= 3; offset++)
+          pause_case(offset, lead_idle, inner_gap, 20);
+
+    // A cell taken at w+1 whose beat 1 comes around the clear, and a segmenter idle through the pause.
+    note("pause ending at each beat phase");
+    for (int beat_one = -1; beat_one <= 3; beat_one++)
+      pause_case(1, 0, 18 + beat_one, 20);
+    pause_case(24, 28, 0, 20);
+    drain_all();
+
+    pause_flush_case(-1, 0);
+    pause_flush_case(0, 0);
+    pause_flush_case(1, 0);
+    pause_flush_case(9, 0);
+    pause_flush_case(60, 1);
+    pause_drain_case();
+    finish_run();
+  endtask
+
   // MAIN
   string test_name;
   int seed;
@@ -2336,6 +2883,7 @@
       "framing": test_framing();
       "age": test_age();
       "mixed": test_mixed();
+      "pause": test_pause();
       default: finish_failed($sformatf("no test named %s", test_name));
     endcase
   end
--- a/design.json
+++ b/design.json
@@ -52,14 +52,14 @@
       "+test=latency",
       "+test=samequeue",
       "+test=flush",
-      "+test=full",
       "+test=ecc",
       "+test=regs",
       "+test=resets",
       "+test=credits",
       "+test=framing",
       "+test=age",
-      "+test=mixed"
+      "+test=mixed",
+      "+test=pause"
     ]
   },
   "spec": "doc/interface.rst",
