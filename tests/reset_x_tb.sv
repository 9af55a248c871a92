`timescale 1ns/1ps

// Four-state check that no control output of voq_slice is unknown after a reset of minimum length.
module reset_x_tb;

  // SIZE
  // The derivative gives VOQ_NUM_DEST=64 and has its own top.
`ifdef VOQ_NUM_DEST
  localparam int NUM_DEST = `VOQ_NUM_DEST;
`else
  localparam int NUM_DEST = 128;
`endif
  localparam int DEST_BITS = $clog2(NUM_DEST);
  localparam int QUEUE_BITS = DEST_BITS + 1;
  localparam int GROUP_BITS = $clog2(NUM_DEST / 16);

  // SETTINGS
  localparam int EDGES_BEFORE_RESET = 3;
  localparam int RESET_EDGES = 4;          // the specification's minimum
  localparam int EDGES_CHECKED = 600;
  localparam int REPORT_LIMIT = 20;

  // CLOCK
  logic clk = 1'b0;

  always begin
    #0.556;
    clk = 1'b1;
    #0.555;
    clk = 1'b0;
  end

  // PORTS
  // Inputs start unknown and stay so until the edge before the reset end.
  logic         rst_n;
  logic         seg_valid;
  logic         seg_ready;
  logic [255:0] seg_data;
  logic         seg_last;
  logic [DEST_BITS-1:0] seg_dest;
  logic         seg_class;
  logic [6:0]   seg_len;
  logic [7:0]   seg_tag;
  logic         lnk_valid;
  logic         lnk_ready;
  logic [DEST_BITS-1:0] lnk_dest;
  logic         lnk_up;
  logic         sch_grant_valid;
  logic         sch_grant_ready;
  logic [QUEUE_BITS-1:0] sch_grant_queue;
  logic [2*NUM_DEST-1:0] sch_nonempty;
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
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

`ifdef VOQ_NUM_DEST
  voq_slice_d64 dut (.*);
`else
  voq_slice dut (.*);
`endif

  // EDGE COUNT
  int edge_count = 0;
  int reset_end_edge = -1;
  bit traffic_on = 1'b0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // RESET
  // rst_n is unknown first, then low for exactly the minimum number of edges. With f the first
  // edge that samples it high, registers hold reset values up to edge f+2.
  initial begin
    repeat (EDGES_BEFORE_RESET) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_EDGES) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    reset_end_edge = edge_count + 2;
    @(posedge clk);
    traffic_on = 1'b1;
  end

  // CHECK
  // Outputs are sampled at each edge, before the edge updates them, so the first edge checked is
  // the one after the reset end.
  int checked = 0;
  int unknown = 0;

  task automatic report_unknown(string name, logic [255:0] value);
    unknown++;
    if (unknown <= REPORT_LIMIT) begin
      $display("edge %0d (reset end + %0d): %s is %0h", edge_count, edge_count - reset_end_edge,
               name, value);
    end
  endtask

  always @(posedge clk) begin
    if (reset_end_edge >= 0 && edge_count > reset_end_edge) begin
      checked++;
      if ($isunknown(seg_ready)) report_unknown("seg_ready", 256'(seg_ready));
      if ($isunknown(lnk_ready)) report_unknown("lnk_ready", 256'(lnk_ready));
      if ($isunknown(sch_grant_ready)) report_unknown("sch_grant_ready", 256'(sch_grant_ready));
      if ($isunknown(sch_nonempty)) report_unknown("sch_nonempty", 256'(sch_nonempty));
      if ($isunknown(sch_age_valid)) report_unknown("sch_age_valid", 256'(sch_age_valid));
      if ($isunknown(frm_valid)) report_unknown("frm_valid", 256'(frm_valid));
      if ($isunknown(frm_last)) report_unknown("frm_last", 256'(frm_last));
      if ($isunknown(frm_error)) report_unknown("frm_error", 256'(frm_error));
      if ($isunknown(reg_ack)) report_unknown("reg_ack", 256'(reg_ack));
      if ($isunknown(reg_rdata)) report_unknown("reg_rdata", 256'(reg_rdata));
    end
  end

  // TRAFFIC COUNTS
  int beats_in = 0;
  int grants = 0;
  int beats_out = 0;
  int accesses = 0;

  always @(posedge clk) begin
    if (reset_end_edge >= 0 && edge_count > reset_end_edge) begin
      beats_in += int'(seg_valid === 1'b1 && seg_ready === 1'b1);
      grants += int'(sch_grant_valid === 1'b1 && sch_grant_ready === 1'b1);
      beats_out += int'(frm_valid === 1'b1);
      accesses += int'(reg_ack === 1'b1);
    end
  end

  // SEGMENTER
  // Cells of two beats to random queues, with random gaps. A beat is held until it is taken.
  bit second_beat = 1'b0;

  always @(negedge clk) begin
    if (traffic_on) begin
      if (seg_valid === 1'b1 && seg_ready === 1'b1) begin
        second_beat = !second_beat;
        seg_valid = 1'b0;
      end
      if (seg_valid !== 1'b1 && $urandom_range(99) < 60) begin
        seg_valid = 1'b1;
        seg_last = second_beat;
        seg_data = {8{$urandom()}};
        if (!second_beat) begin
          seg_dest = DEST_BITS'($urandom_range(15));
          seg_class = 1'($urandom());
          seg_len = 7'($urandom_range(64, 1));
          seg_tag = 8'($urandom());
        end
      end else if (seg_valid !== 1'b1) begin
        seg_valid = 1'b0;
        seg_last = 1'b0;
        seg_data = '0;
        seg_dest = '0;
        seg_class = 1'b0;
        seg_len = '0;
        seg_tag = '0;
      end
    end
  end

  // SCHEDULER
  always @(negedge clk) begin
    if (traffic_on) begin
      if (sch_grant_valid === 1'b1 && sch_grant_ready === 1'b1) begin
        sch_grant_valid = 1'b0;
      end
      if (sch_grant_valid !== 1'b1) begin
        sch_grant_valid = ($urandom_range(99) < 30);
        sch_grant_queue = QUEUE_BITS'($urandom_range(31));
      end
    end
  end

  // LINK MONITOR
  // Rare events, mostly up, so that traffic keeps flowing.
  always @(negedge clk) begin
    if (traffic_on) begin
      if (lnk_valid === 1'b1 && lnk_ready === 1'b1) begin
        lnk_valid = 1'b0;
      end
      if (lnk_valid !== 1'b1) begin
        lnk_valid = ($urandom_range(99) < 3);
        lnk_dest = DEST_BITS'($urandom_range(15));
        lnk_up = ($urandom_range(3) != 0);
      end
    end
  end

  // FRAMER
  // Credits come back a few cycles after each cell.
  int credits_owed = 0;

  always @(negedge clk) begin
    if (traffic_on) begin
      if (frm_valid === 1'b1 && frm_last === 1'b1) begin
        credits_owed++;
      end
      frm_credit = (credits_owed > 0 && $urandom_range(3) == 0);
      if (frm_credit) begin
        credits_owed--;
      end
    end
  end

  // REGISTER PORT
  // The first access loads the credits. Later ones read or write random addresses.
  bit credits_loaded = 1'b0;

  always @(negedge clk) begin
    if (traffic_on) begin
      if (reg_req === 1'b1 && reg_ack === 1'b1) begin
        reg_req = 1'b0;
      end else if (reg_req !== 1'b1) begin
        reg_req = !credits_loaded || ($urandom_range(99) < 20);
        if (!credits_loaded) begin
          reg_write = 1'b1;
          reg_addr = 8'h02;
          reg_wdata = 32'd8;
          credits_loaded = 1'b1;
        end else begin
          reg_write = ($urandom_range(9) == 0);
          reg_addr = 8'($urandom_range(8'h17));
          reg_wdata = $urandom();
          // Credits and error injection are left alone, so the framer never overflows and
          // frm_error stays a reset check.
          if (reg_write && (reg_addr == 8'h02 || reg_addr == 8'h05)) begin
            reg_write = 1'b0;
          end
        end
      end
    end
  end

  // SCAN INPUTS
  always @(negedge clk) begin
    if (traffic_on) begin
      scan_in = '0;
    end
  end

  // END
  initial begin
    wait (reset_end_edge >= 0);
    wait (edge_count > reset_end_edge + EDGES_CHECKED);
    $display("reset-x: %0d beats in, %0d grants, %0d beats out, %0d register accesses",
             beats_in, grants, beats_out, accesses);
    $display("reset-x: %0d edges checked after the reset end, %0d unknown control outputs",
             checked, unknown);
    if (unknown > 0) begin
      $error("control outputs unknown after reset");
    end else begin
      $display("RESET-X PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #((EDGES_BEFORE_RESET + RESET_EDGES + EDGES_CHECKED + 50) * 1.111);
    $fatal(1, "reset-x: the run did not end");
  end

endmodule
