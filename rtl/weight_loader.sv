// Weight stream input registers, frame checks and bank write requests
module weight_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] w_data,
  input  logic         w_valid,
  input  logic         w_last,
  output logic         w_ready,
  input  logic         stream_enable,
  input  logic         start_pending,
  input  logic [6:0]   cols,
  output logic         weight_write,
  output logic [2:0]   weight_bank,
  output logic [5:0]   weight_address,
  output logic [255:0] weight_data,
  output logic         idle,
  output logic         tile_clear,
  output logic         tile_set,
  output logic         error_set
);

  logic       ready;
  logic       beat;
  logic       last;
  logic [8:0] index_next;
  logic       drop_next;
  logic       frame_open;
  logic       frame_open_next;
  logic       final_next;
  logic       closing;
  logic       open_after;

  frame_tracker #(.BlockBits(3)) frame (
    .clk             (clk),
    .rst             (rst),
    .capture         (w_ready),
    .beat            (beat),
    .last            (last),
    .cols            (cols),
    .index_next      (index_next),
    .drop_next       (drop_next),
    .frame_open      (frame_open),
    .frame_open_next (frame_open_next),
    .final_next      (final_next),
    .first           (tile_clear),
    .complete        (tile_set),
    .error           (error_set)
  );

  // Ready
  // While a start is pending, ready stays high only for a frame that is still
  // open after this edge, so it falls at the edge that takes the closing beat.
  // This reads w_valid and w_last straight from the pins. Beats that are being
  // dropped do not hold the start back.
  assign closing = w_last || final_next;
  assign open_after = (w_valid && w_ready) ? !drop_next && !closing : frame_open_next;

  always_ff @(posedge clk) begin
    if (rst)
      ready <= 1'b0;
    else
      ready <= stream_enable && (!start_pending || open_after);
  end

  // The port drops ready as soon as the reset is registered, one edge before
  // the logic behind it resets, so no beat is taken into logic in reset.
  assign w_ready = ready && !rst;

  // Input registers
  always_ff @(posedge clk) begin
    if (rst)
      beat <= 1'b0;
    else
      beat <= w_valid && w_ready;
  end

  always_ff @(posedge clk) begin
    if (w_ready) begin
      weight_data <= w_data;
      last <= w_last;
    end
  end

  // Bank write request, beat k to bank k mod 8 at address k / 8
  always_ff @(posedge clk) begin
    if (rst)
      weight_write <= 1'b0;
    else
      weight_write <= w_valid && w_ready && !drop_next;
  end

  always_ff @(posedge clk) begin
    if (w_ready) begin
      weight_bank <= index_next[2:0];
      weight_address <= index_next[8:3];
    end
  end

  assign idle = !w_ready && !beat && !weight_write && !frame_open;

endmodule
