# Bad database for the Vt check: every third LVT logic cell swapped to its SLVT twin, about 33% SLVT
read_db $::env(DB)
set db [ord::get_db]
set count 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![string match *_ASAP7_75t_L $name]} continue
  if {[incr count] % 3 != 0} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "slvt_heavy: $swapped of $count LVT cells swapped to SLVT"
write_db $::env(BAD)
