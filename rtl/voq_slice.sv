// Virtual output queue manager and cell buffer of one ingress pipe.
module voq_slice #(
  parameter int NUM_DEST = 128,
  localparam int DEST_BITS = $clog2(NUM_DEST),
  localparam int QUEUE_BITS = DEST_BITS + 1,         // {dest, class}
  localparam int GROUP_BITS = $clog2(NUM_DEST / 16)   // age groups of 16 destinations
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // SEGMENTER
  input  logic                    seg_valid,
  output logic                    seg_ready,
  input  logic [255:0]            seg_data,
  input  logic                    seg_last,
  input  logic [DEST_BITS-1:0]    seg_dest,
  input  logic                    seg_class,
  input  logic [6:0]              seg_len,
  input  logic [7:0]              seg_tag,

  // LINK MONITOR
  input  logic                    lnk_valid,
  output logic                    lnk_ready,
  input  logic [DEST_BITS-1:0]    lnk_dest,
  input  logic                    lnk_up,

  // SCHEDULER
  input  logic                    sch_grant_valid,
  output logic                    sch_grant_ready,
  input  logic [QUEUE_BITS-1:0]   sch_grant_queue,
  output logic [2*NUM_DEST-1:0]   sch_nonempty,
  output logic                    sch_age_valid,
  output logic [GROUP_BITS-1:0]   sch_age_group,
  output logic [63:0]             sch_age,

  // FRAMER
  output logic                    frm_valid,
  output logic [255:0]            frm_data,
  output logic                    frm_last,
  output logic [DEST_BITS-1:0]    frm_dest,
  output logic                    frm_class,
  output logic [6:0]              frm_len,
  output logic [7:0]              frm_tag,
  output logic [15:0]             frm_stamp,
  output logic                    frm_error,
  input  logic                    frm_credit,

  // REGISTER PORT
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [7:0]              reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  // SCAN
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]             scan_in,   // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]             scan_out
);

  // RESET AND TIME
  logic        core_reset;
  logic        port_reset;
  logic [3:0]  age_shift;
  logic        ingress_pause;
  logic        ingress_busy;
  logic [15:0] time_count;
  logic        write_phase;
  logic        age_tick;

  voq_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_reset (core_reset),
    .port_reset (port_reset)
  );

  voq_timebase u_timebase (
    .clk         (clk),
    .reset       (core_reset),
    .age_shift   (age_shift),
    .time_count  (time_count),
    .write_phase (write_phase),
    .age_tick    (age_tick)
  );

  // REGISTER PORT
  logic        credits_write;
  logic [5:0]  credits_value;
  logic [5:0]  credits;
  logic        inject_armed;
  logic [8:0]  inject_bit;
  logic        inject_double;
  logic        inject_parity;
  logic        inject_taken;
  logic [10:0] free_count;
  logic [10:0] never_used;
  logic [NUM_DEST-1:0] down;
  logic [127:0] down_report;
  logic        cells_in;
  logic        cell_sent;
  logic        drop_down;
  logic        drop_framing;
  logic        grant_empty;
  logic        desc_error_event;
  logic [3:0]  corrected_words;
  logic [3:0]  uncorrectable_words;
  logic [10:0] cells_flushed;

  // The register map keeps the four DOWN words at every size, so the words past NUM_DEST read 0.
  assign down_report = 128'(down);

  voq_regs u_regs (
    .clk                 (clk),
    .reset               (core_reset),
    .port_reset          (port_reset),
    .scan_en             (scan_en),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .age_shift           (age_shift),
    .ingress_pause       (ingress_pause),
    .ingress_busy        (ingress_busy),
    .credits_write       (credits_write),
    .credits_value       (credits_value),
    .inject_armed        (inject_armed),
    .inject_bit          (inject_bit),
    .inject_double       (inject_double),
    .inject_parity       (inject_parity),
    .inject_taken        (inject_taken),
    .free_list           (free_count),
    .never_used          (never_used),
    .time_count          (time_count),
    .credits             (credits),
    .down                (down_report),
    .cells_in            (cells_in),
    .cells_out           (cell_sent),
    .drop_down           (drop_down),
    .drop_framing        (drop_framing),
    .grant_empty         (grant_empty),
    .desc_parity         (desc_error_event),
    .corrected_words     (corrected_words),
    .uncorrectable_words (uncorrectable_words),
    .cells_flushed       (cells_flushed)
  );

  // INGRESS AND WRITE BUS
  logic         alloc_take;
  logic [9:0]   alloc_cell;
  logic         alloc_ready_next;
  logic [3:0]   write_enable;
  logic         write_load;
  logic [3:0]   write_target;
  logic [7:0]   write_index;
  logic [511:0] write_data;
  logic [63:0]  write_check;
  logic [31:0]  write_desc;
  logic         enqueue_valid;
  logic [QUEUE_BITS-1:0] enqueue_queue;
  logic [9:0]   enqueue_cell;

  voq_ingress #(.NUM_DEST(NUM_DEST)) u_ingress (
    .clk              (clk),
    .reset            (core_reset),
    .port_reset       (port_reset),
    .scan_en          (scan_en),
    .ingress_pause    (ingress_pause),
    .seg_valid        (seg_valid),
    .seg_ready        (seg_ready),
    .seg_data         (seg_data),
    .seg_last         (seg_last),
    .seg_dest         (seg_dest),
    .seg_class        (seg_class),
    .seg_len          (seg_len),
    .seg_tag          (seg_tag),
    .down             (down),
    .time_count       (time_count),
    .write_phase      (write_phase),
    .alloc_take       (alloc_take),
    .alloc_cell       (alloc_cell),
    .alloc_ready_next (alloc_ready_next),
    .inject_armed     (inject_armed),
    .inject_bit       (inject_bit),
    .inject_double    (inject_double),
    .inject_parity    (inject_parity),
    .inject_taken     (inject_taken),
    .write_enable     (write_enable),
    .write_load       (write_load),
    .write_target     (write_target),
    .write_index      (write_index),
    .write_data       (write_data),
    .write_check      (write_check),
    .write_desc       (write_desc),
    .enqueue_valid    (enqueue_valid),
    .enqueue_queue    (enqueue_queue),
    .enqueue_cell     (enqueue_cell),
    .ingress_busy     (ingress_busy),
    .cells_in         (cells_in),
    .drop_down        (drop_down),
    .drop_framing     (drop_framing)
  );

  // LINK MONITOR AND FLUSH
  logic       flush_valid;
  logic [QUEUE_BITS-1:0] flush_queue;

  voq_flush #(.NUM_DEST(NUM_DEST)) u_flush (
    .clk         (clk),
    .reset       (core_reset),
    .port_reset  (port_reset),
    .scan_en     (scan_en),
    .lnk_valid   (lnk_valid),
    .lnk_ready   (lnk_ready),
    .lnk_dest    (lnk_dest),
    .lnk_up      (lnk_up),
    .write_phase (write_phase),
    .down        (down),
    .flush_valid (flush_valid),
    .flush_queue (flush_queue)
  );

  // GRANTS AND CREDITS
  logic       launch_valid;
  logic [QUEUE_BITS-1:0] launch_queue;

  voq_grant #(.NUM_DEST(NUM_DEST)) u_grant (
    .clk             (clk),
    .reset           (core_reset),
    .port_reset      (port_reset),
    .sch_grant_valid (sch_grant_valid),
    .sch_grant_ready (sch_grant_ready),
    .sch_grant_queue (sch_grant_queue),
    .write_phase     (write_phase),
    .flush_valid     (flush_valid),
    .launch_valid    (launch_valid),
    .launch_queue    (launch_queue),
    .grant_empty     (grant_empty),
    .frm_credit      (frm_credit),
    .credits_write   (credits_write),
    .credits_value   (credits_value),
    .credits         (credits)
  );

  // FREE LIST AND LINK MEMORY
  logic         next_read_valid;
  logic [9:0]   next_read_cell;
  logic [9:0]   next_cell;
  logic         link_write_valid;
  logic [9:0]   link_write_cell;
  logic [9:0]   link_write_next;
  logic         append_valid;
  logic [9:0]   append_cell;
  logic         splice_valid;
  logic [9:0]   splice_head;
  logic [9:0]   splice_tail;
  logic [10:0]  splice_count;
  logic [1:0]   link_ren;
  logic [6:0]   link_raddr;
  logic [63:0]  link_rdata0;
  logic [63:0]  link_rdata1;
  logic [1:0]   link_wen;
  logic [6:0]   link_waddr;
  logic [63:0]  link_wdata;
  logic [63:0]  link_wmask;

  voq_freelist u_freelist (
    .clk              (clk),
    .reset            (core_reset),
    .write_phase      (write_phase),
    .alloc_take       (alloc_take),
    .alloc_cell       (alloc_cell),
    .alloc_ready_next (alloc_ready_next),
    .append_valid     (append_valid),
    .append_cell      (append_cell),
    .splice_valid     (splice_valid),
    .splice_head      (splice_head),
    .splice_tail      (splice_tail),
    .splice_count     (splice_count),
    .next_read_valid  (next_read_valid),
    .next_read_cell   (next_read_cell),
    .next_cell        (next_cell),
    .link_write_valid (link_write_valid),
    .link_write_cell  (link_write_cell),
    .link_write_next  (link_write_next),
    .link_ren         (link_ren),
    .link_raddr       (link_raddr),
    .link_rdata0      (link_rdata0),
    .link_rdata1      (link_rdata1),
    .link_wen         (link_wen),
    .link_waddr       (link_waddr),
    .link_wdata       (link_wdata),
    .link_wmask       (link_wmask),
    .free_count       (free_count),
    .never_used       (never_used)
  );

  voq_rf_128x64 u_link0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (link_ren[0]),
    .raddr   (link_raddr),
    .rdata   (link_rdata0),
    .wen     (link_wen[0]),
    .waddr   (link_waddr),
    .wdata   (link_wdata),
    .wmask   (link_wmask)
  );

  voq_rf_128x64 u_link1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (link_ren[1]),
    .raddr   (link_raddr),
    .rdata   (link_rdata1),
    .wen     (link_wen[1]),
    .waddr   (link_waddr),
    .wdata   (link_wdata),
    .wmask   (link_wmask)
  );

  // QUEUE STATE
  logic [1:0]   state_ren;
  logic [DEST_BITS-1:0] state_raddr;
  logic [63:0]  state_rdata0;
  logic [63:0]  state_rdata1;
  logic [1:0]   state_wen;
  logic [DEST_BITS-1:0] state_waddr;
  logic [63:0]  state_wdata;
  logic [63:0]  state_wmask;
  logic [3:0]   read_enable;
  logic [7:0]   read_index;
  logic [3:0]   desc_read_enable;
  logic [7:0]   desc_read_index;
  logic [31:0]  desc_read_data [4];
  logic         egress_valid;
  logic [DEST_BITS-1:0] egress_dest;
  logic         egress_class;
  logic [6:0]   egress_len;
  logic [7:0]   egress_tag;
  logic [15:0]  egress_stamp;
  logic         egress_desc_error;
  logic         reload_valid;
  logic [QUEUE_BITS-1:0] reload_queue;
  logic [15:0]  reload_stamp;
  logic [2*NUM_DEST-1:0] nonempty;
  logic [NUM_DEST/16-1:0] nonempty_loaded;

  voq_queue_ctrl #(.NUM_DEST(NUM_DEST)) u_queue_ctrl (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .write_phase       (write_phase),
    .enqueue_valid     (enqueue_valid),
    .enqueue_queue     (enqueue_queue),
    .enqueue_cell      (enqueue_cell),
    .enqueue_desc      (write_desc[30:0]),
    .launch_valid      (launch_valid),
    .launch_queue      (launch_queue),
    .flush_valid       (flush_valid),
    .flush_queue       (flush_queue),
    .state_ren         (state_ren),
    .state_raddr       (state_raddr),
    .state_rdata0      (state_rdata0),
    .state_rdata1      (state_rdata1),
    .state_wen         (state_wen),
    .state_waddr       (state_waddr),
    .state_wdata       (state_wdata),
    .state_wmask       (state_wmask),
    .next_read_valid   (next_read_valid),
    .next_read_cell    (next_read_cell),
    .next_cell         (next_cell),
    .link_write_valid  (link_write_valid),
    .link_write_cell   (link_write_cell),
    .link_write_next   (link_write_next),
    .append_valid      (append_valid),
    .append_cell       (append_cell),
    .splice_valid      (splice_valid),
    .splice_head       (splice_head),
    .splice_tail       (splice_tail),
    .splice_count      (splice_count),
    .read_enable       (read_enable),
    .read_index        (read_index),
    .desc_read_enable  (desc_read_enable),
    .desc_read_index   (desc_read_index),
    .desc_read_data0   (desc_read_data[0]),
    .desc_read_data1   (desc_read_data[1]),
    .desc_read_data2   (desc_read_data[2]),
    .desc_read_data3   (desc_read_data[3]),
    .egress_valid      (egress_valid),
    .egress_dest       (egress_dest),
    .egress_class      (egress_class),
    .egress_len        (egress_len),
    .egress_tag        (egress_tag),
    .egress_stamp      (egress_stamp),
    .egress_desc_error (egress_desc_error),
    .grant_empty       (grant_empty),
    .cells_flushed     (cells_flushed),
    .reload_valid      (reload_valid),
    .reload_queue      (reload_queue),
    .reload_stamp      (reload_stamp),
    .nonempty          (nonempty),
    .nonempty_loaded   (nonempty_loaded)
  );

  assign sch_nonempty = nonempty;

  voq_qstate_rf u_qstate0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (state_ren[0]),
    .raddr   (state_raddr),
    .rdata   (state_rdata0),
    .wen     (state_wen[0]),
    .waddr   (state_waddr),
    .wdata   (state_wdata),
    .wmask   (state_wmask)
  );

  voq_qstate_rf u_qstate1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (state_ren[1]),
    .raddr   (state_raddr),
    .rdata   (state_rdata1),
    .wen     (state_wen[1]),
    .waddr   (state_waddr),
    .wdata   (state_wdata),
    .wmask   (state_wmask)
  );

  // BANKS
  logic [3:0]   station_load;
  logic [511:0] station_data  [4];
  logic [63:0]  station_check [4];

  voq_bank u_bank0 (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .write_enable     (write_enable[0]),
    .write_load       (write_load),
    .write_target     (write_target[0]),
    .write_index      (write_index),
    .write_data       (write_data),
    .write_check      (write_check),
    .write_desc       (write_desc),
    .read_enable      (read_enable[0]),
    .read_index       (read_index),
    .desc_read_enable (desc_read_enable[0]),
    .desc_read_index  (desc_read_index),
    .desc_read_data   (desc_read_data[0]),
    .station_load     (station_load[0]),
    .station_data     (station_data[0]),
    .station_check    (station_check[0])
  );

  voq_bank u_bank1 (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .write_enable     (write_enable[1]),
    .write_load       (write_load),
    .write_target     (write_target[1]),
    .write_index      (write_index),
    .write_data       (write_data),
    .write_check      (write_check),
    .write_desc       (write_desc),
    .read_enable      (read_enable[1]),
    .read_index       (read_index),
    .desc_read_enable (desc_read_enable[1]),
    .desc_read_index  (desc_read_index),
    .desc_read_data   (desc_read_data[1]),
    .station_load     (station_load[1]),
    .station_data     (station_data[1]),
    .station_check    (station_check[1])
  );

  voq_bank u_bank2 (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .write_enable     (write_enable[2]),
    .write_load       (write_load),
    .write_target     (write_target[2]),
    .write_index      (write_index),
    .write_data       (write_data),
    .write_check      (write_check),
    .write_desc       (write_desc),
    .read_enable      (read_enable[2]),
    .read_index       (read_index),
    .desc_read_enable (desc_read_enable[2]),
    .desc_read_index  (desc_read_index),
    .desc_read_data   (desc_read_data[2]),
    .station_load     (station_load[2]),
    .station_data     (station_data[2]),
    .station_check    (station_check[2])
  );

  voq_bank u_bank3 (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .write_enable     (write_enable[3]),
    .write_load       (write_load),
    .write_target     (write_target[3]),
    .write_index      (write_index),
    .write_data       (write_data),
    .write_check      (write_check),
    .write_desc       (write_desc),
    .read_enable      (read_enable[3]),
    .read_index       (read_index),
    .desc_read_enable (desc_read_enable[3]),
    .desc_read_index  (desc_read_index),
    .desc_read_data   (desc_read_data[3]),
    .station_load     (station_load[3]),
    .station_data     (station_data[3]),
    .station_check    (station_check[3])
  );

  // READ CHAIN AND EGRESS
  logic [511:0] cell_data;
  logic [63:0]  cell_check;

  voq_read_chain u_read_chain (
    .clk             (clk),
    .reset           (core_reset),
    .station_load    (station_load),
    .station_data_0  (station_data[0]),
    .station_data_1  (station_data[1]),
    .station_data_2  (station_data[2]),
    .station_data_3  (station_data[3]),
    .station_check_0 (station_check[0]),
    .station_check_1 (station_check[1]),
    .station_check_2 (station_check[2]),
    .station_check_3 (station_check[3]),
    .cell_data       (cell_data),
    .cell_check      (cell_check)
  );

  voq_egress #(.NUM_DEST(NUM_DEST)) u_egress (
    .clk                 (clk),
    .reset               (core_reset),
    .port_reset          (port_reset),
    .scan_en             (scan_en),
    .cell_valid          (egress_valid),
    .cell_data           (cell_data),
    .cell_check          (cell_check),
    .cell_dest           (egress_dest),
    .cell_class          (egress_class),
    .cell_len            (egress_len),
    .cell_tag            (egress_tag),
    .cell_stamp          (egress_stamp),
    .cell_desc_error     (egress_desc_error),
    .frm_valid           (frm_valid),
    .frm_data            (frm_data),
    .frm_last            (frm_last),
    .frm_dest            (frm_dest),
    .frm_class           (frm_class),
    .frm_len             (frm_len),
    .frm_tag             (frm_tag),
    .frm_stamp           (frm_stamp),
    .frm_error           (frm_error),
    .cell_sent           (cell_sent),
    .corrected_words     (corrected_words),
    .uncorrectable_words (uncorrectable_words),
    .desc_error_event    (desc_error_event)
  );

  // AGE SUMMARIES
  voq_age #(.NUM_DEST(NUM_DEST)) u_age (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .age_tick      (age_tick),
    .age_shift     (age_shift),
    .time_count    (time_count),
    .reload_valid  (reload_valid),
    .reload_queue  (reload_queue),
    .reload_stamp  (reload_stamp),
    .nonempty      (nonempty),
    .nonempty_loaded (nonempty_loaded),
    .sch_age_valid (sch_age_valid),
    .sch_age_group (sch_age_group),
    .sch_age       (sch_age)
  );

  // Chains are stitched after placement; until then the outputs stay low.
  assign scan_out = '0;

endmodule
