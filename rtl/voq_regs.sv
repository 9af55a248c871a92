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

  logic request_take;
  logic request_taken;
  logic request_clock;
  logic request_write;
  logic [7:0] request_address;
  logic [10:0] request_data;
  logic request_arm;
  logic write_strobe;
  logic response_enable;
  logic response_clock;
  logic [31:0] read_value;
  logic setting_enable;
  logic setting_clock;
  logic [10:0] event_amount [COUNTERS];
  logic [31:0] counter [COUNTERS];

  // REQUEST
  // A request is acted on one edge after it is taken, so address and data are sampled on the
  // taking edge alone.
  assign request_take = reg_req && !reg_ack && !request_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_taken <= 1'b0;
    end else begin
      request_taken <= request_take;
    end
  end

  voq_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_take),
    .test_enable(scan_en),
    .gated_clock(request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= reg_write;
    request_address <= reg_addr;
    request_data <= reg_wdata[10:0];
    request_arm <= reg_wdata[31];
  end

  assign write_strobe = request_taken && request_write;

  // ACKNOWLEDGE AND READ DATA
  // Read data is zero outside the acknowledge cycle, so both registers can change only at a
  // taken request, at the end of an acknowledge or in the port reset.
  assign response_enable = port_reset || request_taken || reg_ack;

  voq_clock_gate u_response_gate (
    .clk(clk),
    .enable(response_enable),
    .test_enable(scan_en),
    .gated_clock(response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (port_reset) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= request_taken;
      reg_rdata <= (request_taken && !request_write) ? read_value : 32'd0;
    end
  end

  // CONFIGURATION
  assign setting_enable = reset || write_strobe || inject_taken;

  voq_clock_gate u_setting_gate (
    .clk(clk),
    .enable(setting_enable),
    .test_enable(scan_en),
    .gated_clock(setting_clock)
  );

  always_ff @(posedge setting_clock) begin
    if (reset) begin
      age_shift <= 4'd4;
    end else if (write_strobe && request_address == 8'h01) begin
      age_shift <= (request_data[3:0] > 4'd12) ? 4'd12 : request_data[3:0];
    end
  end

  always_ff @(posedge setting_clock) begin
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
  always_ff @(posedge setting_clock) begin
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
  logic cell_in_event;
  logic cell_out_event;
  logic drop_down_event;
  logic drop_framing_event;
  logic grant_empty_event;
  logic [3:0] corrected_event;
  logic [3:0] uncorrectable_event;
  logic [10:0] flushed_event;
  logic parity_event;

  always_ff @(posedge clk) begin
    cell_in_event <= cells_in;
    cell_out_event <= cells_out;
    drop_down_event <= drop_down;
    drop_framing_event <= drop_framing;
    grant_empty_event <= grant_empty;
    corrected_event <= corrected_words;
    uncorrectable_event <= uncorrectable_words;
    flushed_event <= cells_flushed;
    parity_event <= desc_parity;
  end

  assign event_amount[0] = 11'(cell_in_event);
  assign event_amount[1] = 11'(cell_out_event);
  assign event_amount[2] = 11'(drop_down_event);
  assign event_amount[3] = 11'(drop_framing_event);
  assign event_amount[4] = 11'(grant_empty_event);
  assign event_amount[5] = 11'(corrected_event);
  assign event_amount[6] = 11'(uncorrectable_event);
  assign event_amount[7] = flushed_event;
  assign event_amount[8] = 11'(parity_event);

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
