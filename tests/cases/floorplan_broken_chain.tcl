# Cut scan chain 1 after its first flop

set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[1]}] getNet]

# Follow the port buffer to the chain
while {[$net getITermCount] == 1} {
  set load [lindex [$net getITerms] 0]
  if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
    break
  }
  set net [[[$load getInst] findITerm Y] getNet]
}

foreach load [$net getITerms] {
  if {[[$load getMTerm] getName] eq "SI"} {
    [[$load getInst] findITerm QN] disconnect
    break
  }
}
