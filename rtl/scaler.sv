// BF16 scaler, six stages, one row a cycle. A pass_done starts the reading
// of the holding registers, row r in the r-th cycle after it. Each row sum is
// resolved, normalized, multiplied by the product of the two scale
// mantissas, rounded once to nearest even and checked for the special cases.
// The whole pipeline holds in every cycle in which stall is high.
module scaler #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  stall,
  input  logic                  pass_done,
  input  logic [1:0]            pass_vector,
  input  logic [LANES*21-1:0]   holding_sum,
  input  logic [LANES*21-1:0]   holding_carry,
  output logic                  holding_release,
  input  logic [1:0]            job_batch,
  input  logic [LANES*16-1:0]   row_scales,
  input  logic [63:0]           vector_scales,
  output logic                  result_valid,
  output logic [15:0]           result,
  output logic [1:0]            result_field,
  output logic                  result_last,
  output logic                  result_final
);

  // Tags travel with each row: {final pass, last row, field in beat}
  logic [3:0] tag_s1;
  logic [3:0] tag_s2;
  logic [3:0] tag_s3;
  logic [3:0] tag_s4;
  logic [3:0] tag_s5;
  logic [3:0] tag_s6;
  logic [6:1] valid;

  // Row reading
  // The row is kept as a one-hot select, so the holding register mux in
  // stage 1 needs no decoder.
  logic             reading_rows;
  logic [LANES-1:0] row_select;
  logic [1:0]       vector_held;
  logic             reading;
  logic [LANES-1:0] select;
  logic [1:0]       vector;
  logic [1:0]       field;
  logic             row_last;

  assign reading = pass_done || reading_rows;
  assign select = reading_rows ? row_select : LANES'(1);
  assign vector = reading_rows ? vector_held : pass_vector;
  assign row_last = select[LANES-1];
  assign holding_release = reading && !stall && row_last;

  always_comb begin
    field = '0;
    for (int r = 0; r < LANES; r++)
      field |= {2{select[r]}} & 2'(r);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reading_rows <= 1'b0;
      row_select <= '0;
    end else if (reading) begin
      reading_rows <= stall || !row_last;
      row_select <= stall ? select : select << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_done)
      vector_held <= pass_vector;
  end

  // Pipeline valid
  always_ff @(posedge clk) begin
    if (rst)
      valid <= '0;
    else if (!stall)
      valid <= {valid[5:1], reading};
  end

  // Stage 1: resolve the row sum, multiply the scale mantissas
  logic [20:0] row_sum;
  logic [20:0] row_carry;
  logic [20:0] total;
  logic [20:0] negated;
  logic [15:0] row_scale;
  logic [15:0] vector_scale;
  logic [15:0] mantissa_sum;
  logic [15:0] mantissa_carry;

  always_comb begin
    row_sum = '0;
    row_carry = '0;
    row_scale = '0;
    for (int r = 0; r < LANES; r++) begin
      row_sum |= holding_sum[21*r +: 21] & {21{select[r]}};
      row_carry |= holding_carry[21*r +: 21] & {21{select[r]}};
      row_scale |= row_scales[16*r +: 16] & {16{select[r]}};
    end
  end

  assign total = row_sum + row_carry;
  assign negated = ~row_sum + ~row_carry + 21'd2;
  assign vector_scale = vector_scales[16*vector +: 16];

  carry_save_multiply #(.WidthA(8), .WidthB(8)) mantissas (
    .a     ({1'b1, row_scale[6:0]}),
    .b     ({1'b1, vector_scale[6:0]}),
    .sum   (mantissa_sum),
    .carry (mantissa_carry)
  );

  logic [20:0] magnitude_s1;
  logic [15:0] mantissa_sum_s1;
  logic [15:0] mantissa_carry_s1;
  logic [8:0]  exponent_sum_s1;
  logic        sign_s1;
  logic        nan_s1;
  logic        zero_s1;

  always_ff @(posedge clk) begin
    if (!stall) begin
      tag_s1 <= {vector == job_batch, row_last, field};
      magnitude_s1 <= total[20] ? negated : total;
      mantissa_sum_s1 <= mantissa_sum;
      mantissa_carry_s1 <= mantissa_carry;
      exponent_sum_s1 <= {1'b0, row_scale[14:7]} + {1'b0, vector_scale[14:7]};
      sign_s1 <= total[20] ^ row_scale[15] ^ vector_scale[15];
      nan_s1 <= row_scale[14:7] == 8'hFF || vector_scale[14:7] == 8'hFF;
      zero_s1 <= row_scale[14:7] == 8'h00 || vector_scale[14:7] == 8'h00;
    end
  end

  // Stage 2: normalize the sum to within one bit, mantissa product
  logic [20:0] coarse;
  logic [4:1]  coarse_shift;
  logic [15:0] product;

  always_comb begin
    coarse = magnitude_s1;
    coarse_shift = '0;
    if (coarse[20:5] == '0) begin
      coarse = coarse << 16;
      coarse_shift[4] = 1'b1;
    end
    if (coarse[20:13] == '0) begin
      coarse = coarse << 8;
      coarse_shift[3] = 1'b1;
    end
    if (coarse[20:17] == '0) begin
      coarse = coarse << 4;
      coarse_shift[2] = 1'b1;
    end
    if (coarse[20:19] == '0) begin
      coarse = coarse << 2;
      coarse_shift[1] = 1'b1;
    end
  end

  assign product = mantissa_sum_s1 + mantissa_carry_s1;

  logic [20:0] coarse_s2;
  logic [4:1]  coarse_shift_s2;
  logic [15:0] product_s2;
  logic        product_shift_s2;
  logic [8:0]  exponent_sum_s2;
  logic        sign_s2;
  logic        nan_s2;
  logic        zero_s2;

  // The mantissa product lies in [2^14, 2^16), so one shift puts its top bit at 15
  always_ff @(posedge clk) begin
    if (!stall) begin
      tag_s2 <= tag_s1;
      coarse_s2 <= coarse;
      coarse_shift_s2 <= coarse_shift;
      product_s2 <= product[15] ? product : product << 1;
      product_shift_s2 <= !product[15];
      exponent_sum_s2 <= exponent_sum_s1;
      sign_s2 <= sign_s1;
      nan_s2 <= nan_s1;
      zero_s2 <= zero_s1 || magnitude_s1 == '0;
    end
  end

  // Stage 3: last normalize step, carry-save multiply, exponent
  // The product below lies in [2^35, 2^37). With its top bit at 36 the biased
  // exponent is e1 + e2 - shift - product_shift - 105, and one less at 35.
  logic [20:0] normalized;
  logic [4:0]  shift;

  always_comb begin
    normalized = coarse_s2;
    shift = {coarse_shift_s2, 1'b0};
    if (!normalized[20]) begin
      normalized = normalized << 1;
      shift[0] = 1'b1;
    end
  end

  logic [36:0] partial_sum;
  logic [36:0] partial_carry;

  carry_save_multiply #(.WidthA(21), .WidthB(16)) significands (
    .a     (normalized),
    .b     (product_s2),
    .sum   (partial_sum),
    .carry (partial_carry)
  );

  logic [36:0] partial_sum_s3;
  logic [36:0] partial_carry_s3;
  logic [9:0]  exponent_s3;
  logic        sign_s3;
  logic        nan_s3;
  logic        zero_s3;

  always_ff @(posedge clk) begin
    if (!stall) begin
      tag_s3 <= tag_s2;
      partial_sum_s3 <= partial_sum;
      partial_carry_s3 <= partial_carry;
      exponent_s3 <= 10'(exponent_sum_s2) - 10'(shift) - 10'(product_shift_s2) - 10'd105;
      sign_s3 <= sign_s2;
      nan_s3 <= nan_s2;
      zero_s3 <= zero_s2;
    end
  end

  // Stage 4: final add of the product
  logic [36:0] product_s4;
  logic [9:0]  exponent_s4;
  logic        sign_s4;
  logic        nan_s4;
  logic        zero_s4;

  always_ff @(posedge clk) begin
    if (!stall) begin
      tag_s4 <= tag_s3;
      product_s4 <= partial_sum_s3 + partial_carry_s3;
      exponent_s4 <= exponent_s3;
      sign_s4 <= sign_s3;
      nan_s4 <= nan_s3;
      zero_s4 <= zero_s3;
    end
  end

  // Stage 5: round to 8 significant bits, nearest even
  // The leading one is not kept. A carry out of the fraction means the
  // significand rounded up to 2, with the fraction bits zero.
  logic       high;
  logic [7:0] kept;
  logic       sticky;
  logic       round_up;
  logic [7:0] rounded;

  assign high = product_s4[36];
  assign kept = high ? product_s4[35:28] : product_s4[34:27];
  assign sticky = high ? product_s4[27:0] != '0 : product_s4[26:0] != '0;
  assign round_up = kept[0] && (sticky || kept[1]);
  assign rounded = {1'b0, kept[7:1]} + 8'(round_up);

  logic [9:0] exponent_s5;
  logic       high_s5;
  logic [7:0] rounded_s5;
  logic       sign_s5;
  logic       nan_s5;
  logic       zero_s5;

  always_ff @(posedge clk) begin
    if (!stall) begin
      tag_s5 <= tag_s4;
      exponent_s5 <= exponent_s4;
      high_s5 <= high;
      rounded_s5 <= rounded;
      sign_s5 <= sign_s4;
      nan_s5 <= nan_s4;
      zero_s5 <= zero_s4;
    end
  end

  // Stage 6: final exponent, special cases in order
  logic [9:0]  exponent;
  logic [15:0] packed_result;

  assign exponent = exponent_s5 - 10'(!high_s5) + 10'(rounded_s5[7]);

  always_comb begin
    if (nan_s5)
      packed_result = 16'h7FC0;
    else if (zero_s5)
      packed_result = 16'h0000;
    else if (signed'(exponent) <= 0)
      packed_result = {sign_s5, 15'h0000};
    else if (signed'(exponent) >= 255)
      packed_result = {sign_s5, 8'hFF, 7'h00};
    else
      packed_result = {sign_s5, exponent[7:0], rounded_s5[6:0]};
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      tag_s6 <= tag_s5;
      result <= packed_result;
    end
  end

  assign result_valid = valid[6];
  assign result_final = tag_s6[3];
  assign result_last = tag_s6[2];
  assign result_field = tag_s6[1:0];

endmodule
