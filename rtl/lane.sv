// One row of the tile. Stage 1 reduces the 16 ternary terms to three
// carry-save rows, and stage 2 adds them into the 21-bit carry-save
// accumulator. A negated term enters as its inverted bits, with its +1 in the
// free bit 0 of a carry row. Each term carries an offset of +256 to keep the
// rows non-negative, and stage 2 takes the sixteen offsets back with one
// constant row.
module lane (
  input  logic             clk,
  input  logic             rst,
  input  logic [1:0][15:0] weight,
  input  logic [1:0][63:0] activation,
  input  logic             load,
  input  logic             update,
  input  logic             token,
  output logic [20:0]      holding_sum,
  output logic [20:0]      holding_carry
);

  // Ternary select
  logic [15:0][12:0] term_row;
  logic [15:0]       negate;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar c = 0; c < 8; c++) begin : g_column
      logic [1:0] code;
      logic [7:0] value;
      logic [8:0] inverted;

      assign code = weight[s][2*c +: 2];
      assign value = activation[s][8*c +: 8];
      assign negate[8*s + c] = code[1] & code[0];
      assign inverted = ({value[7], value} ^ {9{negate[8*s + c]}}) & {9{code[0]}};
      assign term_row[8*s + c] = {4'b0000, ~inverted[8], inverted[7:0]};
    end
  end

  // Stage 1 tree. Every row stays below 2^13 (at most 16 x 383 + 16), so the
  // carry out of bit 12 is always zero.
  logic [10:0][12:0] level1;
  logic [7:0][12:0]  level2;
  logic [5:0][12:0]  level3;
  logic [3:0][12:0]  level4;
  logic [2:0][12:0]  level5;

  for (genvar m = 0; m < 5; m++) begin : g_level1
    carry_save_adder #(.WIDTH(13)) adder (
      .a      (term_row[3*m]),
      .b      (term_row[3*m + 1]),
      .c      (term_row[3*m + 2]),
      .inject (negate[m]),
      .sum    (level1[2*m]),
      .carry  (level1[2*m + 1])
    );
  end
  assign level1[10] = term_row[15];

  for (genvar m = 0; m < 3; m++) begin : g_level2
    carry_save_adder #(.WIDTH(13)) adder (
      .a      (level1[3*m]),
      .b      (level1[3*m + 1]),
      .c      (level1[3*m + 2]),
      .inject (negate[5 + m]),
      .sum    (level2[2*m]),
      .carry  (level2[2*m + 1])
    );
  end
  assign level2[6] = level1[9];
  assign level2[7] = level1[10];

  for (genvar m = 0; m < 2; m++) begin : g_level3
    carry_save_adder #(.WIDTH(13)) adder (
      .a      (level2[3*m]),
      .b      (level2[3*m + 1]),
      .c      (level2[3*m + 2]),
      .inject (negate[8 + m]),
      .sum    (level3[2*m]),
      .carry  (level3[2*m + 1])
    );
  end
  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar m = 0; m < 2; m++) begin : g_level4
    carry_save_adder #(.WIDTH(13)) adder (
      .a      (level3[3*m]),
      .b      (level3[3*m + 1]),
      .c      (level3[3*m + 2]),
      .inject (negate[10 + m]),
      .sum    (level4[2*m]),
      .carry  (level4[2*m + 1])
    );
  end

  carry_save_adder #(.WIDTH(13)) level5_adder (
    .a      (level4[0]),
    .b      (level4[1]),
    .c      (level4[2]),
    .inject (negate[12]),
    .sum    (level5[0]),
    .carry  (level5[1])
  );
  assign level5[2] = level4[3];

  // Stage 1 registers
  logic [2:0][12:0] partial;
  logic [2:0]       spare_negate;

  always_ff @(posedge clk) begin
    if (load) begin
      partial <= level5;
      spare_negate <= negate[15:13];
    end
  end

  // Stage 2: partial rows, offset correction and accumulator
  // -4096 modulo 2^21
  localparam logic [20:0] OFFSET_CORRECTION = 21'h1FF000;

  logic [20:0] accumulator_sum;
  logic [20:0] accumulator_carry;
  logic [20:0] first_sum;
  logic [20:0] first_carry;
  logic [20:0] second_sum;
  logic [20:0] second_carry;
  logic [20:0] third_sum;
  logic [20:0] third_carry;
  logic [20:0] next_sum;
  logic [20:0] next_carry;

  carry_save_adder #(.WIDTH(21)) accumulator_adder (
    .a      (accumulator_sum),
    .b      (accumulator_carry),
    .c      (OFFSET_CORRECTION),
    .inject (spare_negate[0]),
    .sum    (first_sum),
    .carry  (first_carry)
  );

  carry_save_adder #(.WIDTH(21)) partial_adder (
    .a      ({8'd0, partial[0]}),
    .b      ({8'd0, partial[1]}),
    .c      ({8'd0, partial[2]}),
    .inject (spare_negate[1]),
    .sum    (second_sum),
    .carry  (second_carry)
  );

  carry_save_adder #(.WIDTH(21)) merge_adder (
    .a      (first_sum),
    .b      (first_carry),
    .c      (second_sum),
    .inject (spare_negate[2]),
    .sum    (third_sum),
    .carry  (third_carry)
  );

  carry_save_adder #(.WIDTH(21)) final_adder (
    .a      (third_sum),
    .b      (third_carry),
    .c      (second_carry),
    .inject (1'b0),
    .sum    (next_sum),
    .carry  (next_carry)
  );

  // Accumulator and holding registers
  always_ff @(posedge clk) begin
    if (rst || token) begin
      accumulator_sum <= '0;
      accumulator_carry <= '0;
    end else if (update) begin
      accumulator_sum <= next_sum;
      accumulator_carry <= next_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (token) begin
      holding_sum <= next_sum;
      holding_carry <= next_carry;
    end
  end

endmodule
