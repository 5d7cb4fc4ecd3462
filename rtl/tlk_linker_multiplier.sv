// Radix-4 Booth partial products of the fit product, reduced to a sum and a carry row
module tlk_linker_multiplier #(
  parameter int WIDTH = 28
) (
  input  logic [17:0]      multiplicand,
  input  logic [26:0]      digits,
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // The multiplicand is signed. Each digit of the multiplier arrives recoded as
  // {two, one, negative} in bits 3*j+2 to 3*j. Rows are sign-extended to WIDTH
  // and the result is exact modulo 2**WIDTH.
  localparam int DIGITS = 9;
  localparam int ROWS = DIGITS + 2;

  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    logic [WIDTH-1:0] bit_sum;
    logic [WIDTH-2:0] majority;
    bit_sum = a ^ b ^ c;
    majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
    return {majority, 1'b0, bit_sum};
  endfunction

  logic [ROWS-1:0][WIDTH-1:0] row;
  logic [DIGITS-1:0]          negative;

  // partial products
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [18:0]      magnitude;
    logic [18:0]      signed_row;
    logic [WIDTH-1:0] extended;

    assign negative[j] = digits[3*j];

    always_comb begin
      if (digits[3*j+1]) begin
        magnitude = {multiplicand[17], multiplicand};
      end else if (digits[3*j+2]) begin
        magnitude = {multiplicand, 1'b0};
      end else begin
        magnitude = '0;
      end
    end

    assign signed_row = magnitude ^ {19{negative[j]}};
    assign extended = {{(WIDTH-19){signed_row[18]}}, signed_row};
    assign row[j] = extended << (2 * j);
  end

  // the +1 of every negated row, and the addend
  logic [WIDTH-1:0] correction;

  always_comb begin
    correction = '0;
    for (int j = 0; j < DIGITS; j++) begin
      correction[2*j] = negative[j];
    end
  end

  assign row[DIGITS] = correction;

  assign row[DIGITS+1] = addend;

  // carry-save tree, eleven rows to two
  logic [7:0][WIDTH-1:0] level1;
  logic [5:0][WIDTH-1:0] level2;
  logic [3:0][WIDTH-1:0] level3;
  logic [2:0][WIDTH-1:0] level4;

  assign {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
  assign {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
  assign {level1[5], level1[4]} = compress(row[6], row[7], row[8]);
  assign level1[6] = row[9];
  assign level1[7] = row[10];

  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign {carry, sum} = compress(level4[0], level4[1], level4[2]);

endmodule
