# Bad spares for the spare check: a free spare gate with one input on the scan enable net instead of its tie
read_db $::env(DB)
set block [ord::get_db_block]
set gate [$block findInst spare.c01.nand2_1]
set scan_enable [[[$block findInst spare.c01.flop_clk_0] findITerm SE] getNet]

# The gate and its tie net are dont_touch, and ODB refuses to reconnect either
set input [$gate findITerm B]
set low [$input getNet]
$gate setDoNotTouch 0
$low setDoNotTouch 0
$input disconnect
$input connect $scan_enable
$low setDoNotTouch 1
$gate setDoNotTouch 1
puts "spare_input_off_tie: [$gate getName] B on [$scan_enable getName]"
write_db $::env(BAD)
