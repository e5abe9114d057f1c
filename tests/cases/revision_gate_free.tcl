# Bad revision ties for the revision check: bit 5's read gate no longer dont_touch
read_db $::env(DB)
[[ord::get_db_block] findInst "axi_regfile.revision_id.revision_bit\\\[5\\\].read_gate"] setDoNotTouch 0
write_db $::env(BAD)
