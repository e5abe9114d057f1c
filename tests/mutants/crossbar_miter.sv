// Crossbar against its mutated copy, at the crossbar's ports
module crossbar_miter #(
  parameter int LANES = 16
) (
  input logic                     clk,
  input logic                     rst,
  input logic [7:0][LANES*16-1:0] bank_word,
  input logic [1:0]               group_valid,
  input logic [1:0][2:0]          group_bank,
  input logic [1:0][63:0]         group_data,
  input logic                     group_token
);

  logic [1:0][LANES*16-1:0] gold_slot_weight;
  logic [1:0][63:0]         gold_slot_activation;
  logic                     gold_slot_load;
  logic                     gold_slot_token;
  logic [1:0][LANES*16-1:0] mutant_slot_weight;
  logic [1:0][63:0]         mutant_slot_activation;
  logic                     mutant_slot_load;
  logic                     mutant_slot_token;

  crossbar #(.LANES(LANES)) gold (
    .clk             (clk),
    .rst             (rst),
    .bank_word       (bank_word),
    .group_valid     (group_valid),
    .group_bank      (group_bank),
    .group_data      (group_data),
    .group_token     (group_token),
    .slot_weight     (gold_slot_weight),
    .slot_activation (gold_slot_activation),
    .slot_load       (gold_slot_load),
    .slot_token      (gold_slot_token)
  );

  crossbar_mutant #(.LANES(LANES)) mutant (
    .clk             (clk),
    .rst             (rst),
    .bank_word       (bank_word),
    .group_valid     (group_valid),
    .group_bank      (group_bank),
    .group_data      (group_data),
    .group_token     (group_token),
    .slot_weight     (mutant_slot_weight),
    .slot_activation (mutant_slot_activation),
    .slot_load       (mutant_slot_load),
    .slot_token      (mutant_slot_token)
  );

  // Shared power-up state
  // Both copies start from the same state, which is otherwise free. Every
  // register of the module is listed, and one left out can only make the
  // proof fail.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (mutant.slot_weight == gold.slot_weight);
      assume (mutant.slot_group == gold.slot_group);
      assume (mutant.slot_valid == gold.slot_valid);
      assume (mutant.slot_token == gold.slot_token);
    end
  end

  // Ports, in every cycle
  always_comb begin
    assert (mutant_slot_weight == gold_slot_weight);
    assert (mutant_slot_activation == gold_slot_activation);
    assert (mutant_slot_load == gold_slot_load);
    assert (mutant_slot_token == gold_slot_token);
  end

endmodule
