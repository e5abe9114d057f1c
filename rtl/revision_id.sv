// Revision ID, read as INFO[15:8]. Each bit has a tie-high and a tie-low cell
// of the kit side by side and a read gate fed by one of them, so that a metal
// change flips the bit by moving one connection (specification, section Spare
// cells and revisions). The cells are instantiated here so that synthesis
// cannot fold the constant, and the flow marks them dont_touch and places
// each bit's ties beside its gate. Every gate takes its tie-low, so this
// revision reads 0x00.
module revision_id (
  input  logic       read_info,
  output logic [7:0] revision
);

  for (genvar b = 0; b < 8; b++) begin : revision_bit
    /* verilator lint_off UNUSEDSIGNAL */
    logic high;
    /* verilator lint_on UNUSEDSIGNAL */
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_L tie_high (.H(high));
    (* keep *) TIELOx1_ASAP7_75t_L tie_low (.L(low));
    (* keep *) AND2x2_ASAP7_75t_L read_gate (.A(low), .B(read_info), .Y(revision[b]));
  end

endmodule
