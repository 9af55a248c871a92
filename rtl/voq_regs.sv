// Register port: configuration, error injection and event counters.
module voq_regs (
  input logic clk,
  input logic reset,
  input logic port_reset,
  input logic scan_en,
  input logic reg_req,
  input logic reg_write,
  input logic [7:0] reg_addr,
  // No register holds write data bits 30 to 11.
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic [3:0] age_shift,
  output logic ingress_pause,
  input logic ingress_busy,
  output logic credits_write,
  output logic [5:0] credits_value,
  output logic inject_armed,
  output logic [8:0] inject_bit,
  output logic inject_double,
  output logic inject_parity,
  input logic inject_taken,
  input logic [10:0] free_list,
  input logic [10:0] never_used,
  input logic [15:0] time_count,
  input logic [5:0] credits,
  input logic [127:0] down,
  input logic cells_in,
  input logic cells_out,
  input logic drop_down,
  input logic drop_framing,
  input logic grant_empty,
  input logic desc_parity,
  input logic [3:0] corrected_words,
  input logic [3:0] uncorrectable_words,
  input logic [10:0] cells_flushed
);

  localparam logic [31:0] IDENTIFICATION = 32'h564F_5101;
  localparam int COUNTERS = 9;

  logic request_taken;
  logic request_write;
  logic [7:0] request_address;
  logic [10:0] request_data;
  logic request_arm;
  logic write_strobe;
  logic [31:0] read_value;
  logic [10:0] event_amount [COUNTERS];
  logic [31:0] counter [COUNTERS];

  // REQUEST
  // A request is acted on one edge after it is taken. The requester holds address and data
  // until the acknowledge, so they are sampled on every edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_taken <= 1'b0;
    end else begin
      request_taken <= reg_req && !reg_ack && !request_taken;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= reg_write;
    request_address <= reg_addr;
    request_data <= reg_wdata[10:0];
    request_arm <= reg_wdata[31];
  end

  assign write_strobe = request_taken && request_write;

  // ACKNOWLEDGE AND READ DATA
  always_ff @(posedge clk) begin
    if (port_reset) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= request_taken;
      reg_rdata <= (request_taken && !request_write) ? read_value : 32'd0;
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (reset) begin
      age_shift <= 4'd4;
    end else if (write_strobe && request_address == 8'h01) begin
      age_shift <= (request_data[3:0] > 4'd12) ? 4'd12 : request_data[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ingress_pause <= 1'b0;
    end else if (write_strobe && request_address == 8'h01) begin
      ingress_pause <= request_data[4];
    end
  end

  assign credits_write = write_strobe && request_address == 8'h02;
  assign credits_value = request_data[5:0];

  // ERROR INJECTION
  // A write on the edge that takes an armed injection wins, so software can arm the next one.
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_armed <= 1'b0;
      inject_bit <= 9'd0;
      inject_double <= 1'b0;
      inject_parity <= 1'b0;
    end else if (write_strobe && request_address == 8'h05) begin
      inject_armed <= request_arm;
      inject_bit <= request_data[8:0];
      inject_double <= request_data[9];
      inject_parity <= request_data[10];
    end else if (inject_taken) begin
      inject_armed <= 1'b0;
    end
  end

  // EVENT COUNTERS
  // Events are registered before they are counted. A read acts one edge after it is taken, so
  // this delay makes it return the count at the taking edge, without that edge's events.
  always_ff @(posedge clk) begin
    event_amount[0] <= 11'(cells_in);
    event_amount[1] <= 11'(cells_out);
    event_amount[2] <= 11'(drop_down);
    event_amount[3] <= 11'(drop_framing);
    event_amount[4] <= 11'(grant_empty);
    event_amount[5] <= 11'(corrected_words);
    event_amount[6] <= 11'(uncorrectable_words);
    event_amount[7] <= cells_flushed;
    event_amount[8] <= 11'(desc_parity);
  end

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic counter_enable;
    logic counter_clock;
    logic [31:0] count;

    assign counter_enable = event_amount[k] != 11'd0 || reset;

    voq_clock_gate u_gate (
      .clk(clk),
      .enable(counter_enable),
      .test_enable(scan_en),
      .gated_clock(counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (reset) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'(event_amount[k]);
      end
    end

    assign counter[k] = count;
  end

  // READ MULTIPLEXER
  always_comb begin
    case (request_address)
      8'h00: read_value = IDENTIFICATION;
      8'h01: read_value = {26'd0, ingress_busy, ingress_pause, age_shift};
      8'h02: read_value = 32'(credits);
      8'h03: read_value = 32'(free_list);
      8'h04: read_value = 32'(time_count);
      8'h05: read_value = {inject_armed, 20'd0, inject_parity, inject_double, inject_bit};
      8'h06: read_value = 32'(never_used);
      8'h08: read_value = counter[0];
      8'h09: read_value = counter[1];
      8'h0A: read_value = counter[2];
      8'h0B: read_value = counter[3];
      8'h0C: read_value = counter[4];
      8'h0D: read_value = counter[5];
      8'h0E: read_value = counter[6];
      8'h0F: read_value = counter[7];
      8'h10: read_value = counter[8];
      8'h14: read_value = down[31:0];
      8'h15: read_value = down[63:32];
      8'h16: read_value = down[95:64];
      8'h17: read_value = down[127:96];
      default: read_value = 32'd0;
    endcase
  end

endmodule
