// Revision ID against its mutated copy, at the revision ID's ports
module revision_id_miter (
  input logic read_info
);

  logic [7:0] gold_revision;
  logic [7:0] mutant_revision;

  revision_id gold (
    .read_info (read_info),
    .revision  (gold_revision)
  );

  revision_id_mutant mutant (
    .read_info (read_info),
    .revision  (mutant_revision)
  );

  // Ports, in every cycle
  // The module holds no register, so there is no power-up state to share.
  always_comb begin
    assert (mutant_revision == gold_revision);
  end

endmodule
