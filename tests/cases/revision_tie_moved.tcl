# Bad revision ties for the revision check: bit 3's tie-high 20 um away from its read gate
read_db $::env(DB)
set inst [[ord::get_db_block] findInst "axi_regfile.revision_id.revision_bit\\\[3\\\].tie_high"]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 20000}] $y
write_db $::env(BAD)
