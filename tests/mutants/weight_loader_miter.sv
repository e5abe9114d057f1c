// Weight loader against its mutated copy, at the weight loader's ports
module weight_loader_miter (
  input logic         clk,
  input logic         rst,
  input logic [255:0] w_data,
  input logic         w_valid,
  input logic         w_last,
  input logic         stream_enable,
  input logic         start_pending,
  input logic [6:0]   cols
);

  logic         gold_w_ready;
  logic         gold_weight_write;
  logic [2:0]   gold_weight_bank;
  logic [5:0]   gold_weight_address;
  logic [255:0] gold_weight_data;
  logic         gold_idle;
  logic         gold_tile_clear;
  logic         gold_tile_set;
  logic         gold_error_set;
  logic         mutant_w_ready;
  logic         mutant_weight_write;
  logic [2:0]   mutant_weight_bank;
  logic [5:0]   mutant_weight_address;
  logic [255:0] mutant_weight_data;
  logic         mutant_idle;
  logic         mutant_tile_clear;
  logic         mutant_tile_set;
  logic         mutant_error_set;

  weight_loader gold (
    .clk            (clk),
    .rst            (rst),
    .w_data         (w_data),
    .w_valid        (w_valid),
    .w_last         (w_last),
    .w_ready        (gold_w_ready),
    .stream_enable  (stream_enable),
    .start_pending  (start_pending),
    .cols           (cols),
    .weight_write   (gold_weight_write),
    .weight_bank    (gold_weight_bank),
    .weight_address (gold_weight_address),
    .weight_data    (gold_weight_data),
    .idle           (gold_idle),
    .tile_clear     (gold_tile_clear),
    .tile_set       (gold_tile_set),
    .error_set      (gold_error_set)
  );

  weight_loader_mutant mutant (
    .clk            (clk),
    .rst            (rst),
    .w_data         (w_data),
    .w_valid        (w_valid),
    .w_last         (w_last),
    .w_ready        (mutant_w_ready),
    .stream_enable  (stream_enable),
    .start_pending  (start_pending),
    .cols           (cols),
    .weight_write   (mutant_weight_write),
    .weight_bank    (mutant_weight_bank),
    .weight_address (mutant_weight_address),
    .weight_data    (mutant_weight_data),
    .idle           (mutant_idle),
    .tile_clear     (mutant_tile_clear),
    .tile_set       (mutant_tile_set),
    .error_set      (mutant_error_set)
  );

  // Shared power-up state
  // Both copies start from the same state, which is otherwise free. Every
  // register of the module and its frame tracker is listed, and one left out
  // can only make the proof fail.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (mutant.w_ready == gold.w_ready);
      assume (mutant.beat == gold.beat);
      assume (mutant.weight_data == gold.weight_data);
      assume (mutant.last == gold.last);
      assume (mutant.weight_write == gold.weight_write);
      assume (mutant.weight_bank == gold.weight_bank);
      assume (mutant.weight_address == gold.weight_address);
      assume (mutant.frame.frame_open == gold.frame.frame_open);
      assume (mutant.frame.dropping == gold.frame.dropping);
      assume (mutant.frame.count == gold.frame.count);
      assume (mutant.frame.length == gold.frame.length);
    end
  end

  // Ports, from the first clock edge on
  // The free power-up state may hold weight_write high with beat low, which
  // no clock edge can produce, with or without a reset.
  always_comb begin
    if (!first) begin
      assert (mutant_w_ready == gold_w_ready);
      assert (mutant_weight_write == gold_weight_write);
      assert (mutant_weight_bank == gold_weight_bank);
      assert (mutant_weight_address == gold_weight_address);
      assert (mutant_weight_data == gold_weight_data);
      assert (mutant_idle == gold_idle);
      assert (mutant_tile_clear == gold_tile_clear);
      assert (mutant_tile_set == gold_tile_set);
      assert (mutant_error_set == gold_error_set);
    end
  end

endmodule
