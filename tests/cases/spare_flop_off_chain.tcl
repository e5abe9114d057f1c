# Bad spares for the spare check: a spare flop taken out of its scan chain, whose link now skips it
read_db $::env(DB)
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
  if {![string match spare.c*.flop_clk_* [$inst getName]]} continue
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} continue
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop $inst
      set next $iterm
    }
  }
  if {$flop ne ""} break
}
if {$flop eq ""} { error "spare_flop_off_chain: no spare flop drives a scan input directly" }

# The successor takes the link into the spare, and the spare's SI goes to its cluster's tie-low
set scan_input [$flop findITerm SI]
set link [$scan_input getNet]
$next disconnect
$next connect $link
regexp {^(spare\.c\d\d)\.} [$flop getName] -> cluster
set low [$block findNet $cluster.low]
$low setDoNotTouch 0
$scan_input disconnect
$scan_input connect $low
$low setDoNotTouch 1
puts "spare_flop_off_chain: [$flop getName] taken out, [[$next getInst] getName] now follows [$link getName]"
write_db $::env(BAD)
