// Activation stream input registers, frame checks and SRAM write requests
module act_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] a_data,
  input  logic         a_valid,
  input  logic         a_last,
  output logic         a_ready,
  input  logic         stream_enable,
  input  logic         start_pending,
  input  logic [6:0]   cols,
  input  logic [1:0]   vector,
  output logic         act_write,
  output logic [1:0]   act_write_sram,
  output logic [7:0]   act_write_address,
  output logic [127:0] act_write_data,
  output logic         idle,
  output logic [3:0]   vector_clear,
  output logic [3:0]   vector_set,
  output logic         error_set
);

  logic       ready;
  logic       beat;
  logic       last;
  logic [7:0] index_next;
  logic       drop_next;
  logic       frame_open;
  logic       frame_open_next;
  logic       final_next;
  logic       closing;
  logic       open_after;
  logic       first;
  logic       complete;
  logic [1:0] slot;
  logic [1:0] slot_next;

  frame_tracker #(.BlockBits(2)) frame (
    .clk             (clk),
    .rst             (rst),
    .capture         (a_ready),
    .beat            (beat),
    .last            (last),
    .cols            (cols),
    .index_next      (index_next),
    .drop_next       (drop_next),
    .frame_open      (frame_open),
    .frame_open_next (frame_open_next),
    .final_next      (final_next),
    .first           (first),
    .complete        (complete),
    .error           (error_set)
  );

  // Ready, held for an open frame up to its closing beat while a start is pending
  assign closing = a_last || final_next;
  assign open_after = (a_valid && a_ready) ? !drop_next && !closing : frame_open_next;

  always_ff @(posedge clk) begin
    if (rst)
      ready <= 1'b0;
    else
      ready <= stream_enable && (!start_pending || open_after);
  end

  // Dropped at the registered reset, as the weight stream's
  assign a_ready = ready && !rst;

  // Input registers
  always_ff @(posedge clk) begin
    if (rst)
      beat <= 1'b0;
    else
      beat <= a_valid && a_ready;
  end

  always_ff @(posedge clk) begin
    if (a_ready) begin
      act_write_data <= a_data;
      last <= a_last;
    end
  end

  // VECTOR is copied with the frame's first beat
  assign slot_next = frame_open_next ? slot : vector;

  always_ff @(posedge clk) begin
    if (a_ready && !frame_open_next)
      slot <= vector;
  end

  // SRAM write request, beat k of slot v to A(2(v / 2) + k mod 2)
  always_ff @(posedge clk) begin
    if (rst)
      act_write <= 1'b0;
    else
      act_write <= a_valid && a_ready && !drop_next;
  end

  always_ff @(posedge clk) begin
    if (a_ready) begin
      act_write_sram <= {slot_next[1], index_next[0]};
      act_write_address <= {slot_next[0], index_next[7:1]};
    end
  end

  // Loaded flag events for the slot of the beat in the input registers
  always_comb begin
    vector_clear = '0;
    vector_set = '0;
    vector_clear[slot] = first;
    vector_set[slot] = complete;
  end

  assign idle = !a_ready && !beat && !act_write && !frame_open;

endmodule
