# Bad spares for the spare check: a free spare buffer no longer dont_touch, so repair could take or remove it
read_db $::env(DB)
set gate [[ord::get_db_block] findInst spare.c02.buf_0]
$gate setDoNotTouch 0
write_db $::env(BAD)
