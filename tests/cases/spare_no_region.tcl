# Bad spares for the spare check: the register file region property taken off the block
read_db $::env(DB)
odb::dbProperty_destroy [odb::dbStringProperty_find [ord::get_db_block] spare_regfile_region]
write_db $::env(BAD)
