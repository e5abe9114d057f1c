// Frame state of one input stream: beat count, length checks, drop-through
module frame_tracker #(
  parameter int BlockBits = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 capture,
  input  logic                 beat,
  input  logic                 last,
  input  logic [6:0]           cols,
  output logic [BlockBits+5:0] index_next,
  output logic                 drop_next,
  output logic                 frame_open,
  output logic                 frame_open_next,
  output logic                 final_next,
  output logic                 first,
  output logic                 complete,
  output logic                 error
);

  logic                 dropping;
  logic [BlockBits+5:0] count;
  logic [6:0]           length;
  logic [5:0]           final_block;
  logic                 at_length;

  // The beat in the input registers is number count of its frame
  assign final_block = 6'(length - 7'd1);
  assign at_length = count == {final_block, {BlockBits{1'b1}}};

  // The next beat taken would reach the frame's length
  assign final_next = frame_open_next && index_next == {final_block, {BlockBits{1'b1}}};

  always_comb begin
    frame_open_next = frame_open;
    drop_next = dropping;
    index_next = count;
    first = 1'b0;
    complete = 1'b0;
    error = 1'b0;

    if (beat && dropping) begin
      drop_next = !last;
    end else if (beat) begin
      first = !frame_open;
      if (last || at_length) begin
        frame_open_next = 1'b0;
        drop_next = !last;
        index_next = '0;
        complete = last && at_length;
        error = !(last && at_length);
      end else begin
        frame_open_next = 1'b1;
        index_next = count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      dropping <= 1'b0;
      count <= '0;
    end else begin
      frame_open <= frame_open_next;
      dropping <= drop_next;
      count <= index_next;
    end
  end

  // COLS is copied at the edge that captures a frame's first beat
  always_ff @(posedge clk) begin
    if (capture && !frame_open_next)
      length <= cols;
  end

endmodule
