// Decoder of the (72,64) Hsiao code on one 64-bit word: corrects one error, flags two.
module voq_secded_dec (
  input logic [63:0] data,
  input logic [7:0] check,
  output logic [63:0] corrected,
  output logic single_error,
  output logic double_error
);

  logic [7:0] expected;
  logic [7:0] syndrome;
  logic [63:0] data_flip;

  // HSIAO COLUMNS
  // Same construction as in the encoder.
  function automatic logic [7:0] data_column(input int index);
    logic [7:0] result;
    int found;
    result = 8'(({8'h1F, 8'h1F} << (index - 56)) >> 8);
    found = 0;
    for (int c = 2; c < 8; c++) begin
      for (int b = 1; b < c; b++) begin
        for (int a = 0; a < b; a++) begin
          if (found == index) begin
            result = 8'((1 << c) | (1 << b) | (1 << a));
          end
          found++;
        end
      end
    end
    return result;
  endfunction

  // SYNDROME
  voq_secded_enc u_encoder (
    .data(data),
    .check(expected)
  );

  assign syndrome = expected ^ check;

  // CORRECTION
  for (genvar i = 0; i < 64; i++) begin : g_data_flip
    localparam logic [7:0] COLUMN = data_column(i);
    assign data_flip[i] = syndrome == COLUMN;
  end

  assign corrected = data ^ data_flip;

  // ERROR FLAGS
  // Every column has odd weight, so one error gives an odd syndrome and two give an even one.
  // The flags follow that parity and not the column match, which keeps them shallow. Three or
  // more errors are beyond the code.
  assign single_error = ^syndrome;
  assign double_error = |syndrome && !single_error;

endmodule
