// Result packer and two-entry output buffer. The packer gathers four rows to
// a beat and pushes the beat into the buffer at the edge that brings its last
// row. Entry 0 drives the result port directly, and entry 1 catches a beat
// that arrives while entry 0 waits. r_ready only advances the buffer.
module result_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        result_valid,
  input  logic [15:0] result,
  input  logic [1:0]  result_field,
  input  logic        result_last,
  input  logic        result_final,
  output logic        stall,
  output logic        final_popped,
  output logic [63:0] r_data,
  output logic        r_valid,
  output logic        r_last,
  input  logic        r_ready
);

  // Packer
  logic [15:0] field [3];
  logic        complete;
  logic        push;
  logic [63:0] beat;

  assign complete = result_field == 2'd3 || result_last;
  assign push = result_valid && !stall && complete;

  always_ff @(posedge clk) begin
    if (result_valid && !stall && !complete)
      field[result_field] <= result;
  end

  // Fields above the completing row are zero, for a last beat with fewer rows
  always_comb begin
    for (int f = 0; f < 3; f++)
      beat[16*f +: 16] = 2'(f) < result_field ? field[f] : (2'(f) == result_field ? result : 16'h0000);
    beat[63:48] = result_field == 2'd3 ? result : 16'h0000;
  end

  // Buffer
  logic        valid_first;
  logic        valid_second;
  logic [63:0] data_second;
  logic        last_second;
  logic        final_first;
  logic        final_second;
  logic        pop;

  assign pop = r_valid && r_ready;
  assign stall = valid_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_first <= 1'b0;
      valid_second <= 1'b0;
      r_last <= 1'b0;
    end else begin
      if (push && r_valid && !pop) begin
        valid_second <= 1'b1;
      end else if (pop) begin
        valid_second <= 1'b0;
      end

      if (push && (!r_valid || pop)) begin
        valid_first <= 1'b1;
        r_last <= result_last;
      end else if (pop) begin
        valid_first <= valid_second;
        if (valid_second)
          r_last <= last_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && (!r_valid || pop)) begin
      r_data <= beat;
      final_first <= result_final;
    end else if (pop) begin
      r_data <= data_second;
      final_first <= final_second;
    end
  end

  always_ff @(posedge clk) begin
    if (push && r_valid && !pop) begin
      data_second <= beat;
      last_second <= result_last;
      final_second <= result_final;
    end
  end

  // Valid drops at the registered reset, one edge before the buffer empties
  assign r_valid = valid_first && !rst;

  // Last beat of the job accepted
  always_ff @(posedge clk) begin
    if (rst)
      final_popped <= 1'b0;
    else
      final_popped <= pop && r_last && final_first;
  end

endmodule
