// 8-to-2 selection of bank words into the two slot registers
module crossbar #(
  parameter int LANES = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [7:0][LANES*16-1:0]      bank_word,
  input  logic [1:0]                    group_valid,
  input  logic [1:0][2:0]               group_bank,
  input  logic [1:0][63:0]              group_data,
  input  logic                          group_token,
  output logic [1:0][LANES*16-1:0]      slot_weight,
  output logic [1:0][63:0]              slot_activation,
  output logic                          slot_load,
  output logic                          slot_token
);

  logic [1:0]       slot_valid;
  logic [1:0][63:0] slot_group;

  // Even banks sit in the west column and odd banks in the east column, so the
  // first level selects within a column and the second joins the columns.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [LANES*16-1:0] west_word;
    logic [LANES*16-1:0] east_word;

    always_comb begin
      west_word = '0;
      east_word = '0;
      for (int k = 0; k < 4; k++) begin
        west_word = west_word | (bank_word[2*k] & {LANES*16{group_bank[s] == 3'(2*k)}});
        east_word = east_word | (bank_word[2*k + 1] & {LANES*16{group_bank[s] == 3'(2*k + 1)}});
      end
    end

    always_ff @(posedge clk) begin
      if (group_valid[s]) begin
        slot_weight[s] <= west_word | east_word;
        slot_group[s] <= group_data[s];
      end
    end

    assign slot_activation[s] = slot_group[s] & {64{slot_valid[s]}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_token <= 1'b0;
    end else begin
      slot_valid <= group_valid;
      slot_token <= group_token;
    end
  end

  assign slot_load = |slot_valid | slot_token;

endmodule
