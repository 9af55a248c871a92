`timescale 1ns/1ps

// Scan shift through every chain of a voq_slice netlist.
module scan_shift_tb;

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
  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 256;     // checked at each output beyond its chain length
  localparam int MAX_BITS = 4096;
  localparam int REPORT_LIMIT = 5;

  // SHIFT CLOCK
  logic clk = 1'b0;

  always begin
    #5;
    clk = 1'b1;
    #5;
    clk = 1'b0;
  end

  // PORTS
  // Functional inputs are held at 0 and the slice in reset. Shifting does not depend on either.
  logic         rst_n = 1'b0;
  logic         seg_valid = 1'b0;
  logic         seg_ready;
  logic [255:0] seg_data = '0;
  logic         seg_last = 1'b0;
  logic [DEST_BITS-1:0] seg_dest = '0;
  logic         seg_class = 1'b0;
  logic [6:0]   seg_len = '0;
  logic [7:0]   seg_tag = '0;
  logic         lnk_valid = 1'b0;
  logic         lnk_ready;
  logic [DEST_BITS-1:0] lnk_dest = '0;
  logic         lnk_up = 1'b0;
  logic         sch_grant_valid = 1'b0;
  logic         sch_grant_ready;
  logic [QUEUE_BITS-1:0] sch_grant_queue = '0;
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
  logic         frm_credit = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

`ifdef VOQ_NUM_DEST
  voq_slice_d64 dut (.*);
`else
  voq_slice dut (.*);
`endif

  // CHAINS
  // Lengths and inversions come from the trace of the netlist, one plusarg each.
  int length [CHAINS];
  int inverted [CHAINS];
  int longest = 0;
  logic pattern [CHAINS][MAX_BITS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted[chain])) begin
        $fatal(1, "scan-shift: no length or inversion given for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] + EXTRA_BITS > MAX_BITS) begin
        $fatal(1, "scan-shift: chain %0d has a length of %0d", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      for (int bit_index = 0; bit_index < MAX_BITS; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom());
      end
    end
  end

  // SHIFT AND CHECK
  // The bit driven before edge t leaves chain c after edge t + length - 1, inverted when the chain
  // holds an odd number of inverting stages.
  int checked [CHAINS];
  int mismatches [CHAINS];
  int total_mismatches = 0;

  initial begin
    int shift_edges;
    #1;
    shift_edges = longest + EXTRA_BITS;
    for (int t = 0; t <= shift_edges; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = t - length[chain];
        if (source >= 0) begin
          expected = pattern[chain][source] ^ 1'(inverted[chain]);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            total_mismatches++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("chain %0d after edge %0d: scan_out is %b, expected %b", chain, t - 1,
                       scan_out[chain], expected);
            end
          end
        end
        if (t < shift_edges) begin
          scan_in[chain] = pattern[chain][t];
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, inverted %0d, %4d bits checked, %4d wrong", chain, length[chain],
               inverted[chain], checked[chain], mismatches[chain]);
    end
    if (total_mismatches > 0) begin
      $error("scan-shift: %0d bits left the chains wrong", total_mismatches);
    end else begin
      $display("SCAN-SHIFT PASS");
    end
    $finish;
  end

endmodule
