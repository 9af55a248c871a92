// Check-bit encoder of the (72,64) Hsiao code on one 64-bit word.
module voq_secded_enc (
  input logic [63:0] data,
  output logic [7:0] check
);

  // HSIAO COLUMNS
  // Bits 0 to 55 take the 56 columns of weight 3 in ascending order and bits 56 to 63 the eight
  // rotations of 8'h1F, so every check bit sums exactly 26 data bits. The decoder holds the same
  // function, and the two must be changed together.
  function automatic logic [7:0] column(input int index);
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

  function automatic logic [63:0] row_mask(input logic [2:0] row);
    logic [63:0] mask;
    logic [7:0] bits;
    for (int i = 0; i < 64; i++) begin
      bits = column(i);
      mask[i] = bits[row];
    end
    return mask;
  endfunction

  // CHECK BITS
  for (genvar j = 0; j < 8; j++) begin : g_check
    localparam logic [63:0] MASK = row_mask(3'(j));
    assign check[j] = ^(data & MASK);
  end

endmodule
