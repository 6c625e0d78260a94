read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# next SI pin along a net, through buffers
proc next_si {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  error "no SI pin after net [$net getName]"
}

proc nth_flop {chain position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set i 0} {$i <= $position} {incr i} {
    set inst [next_si $net]
    set net [[$inst findITerm QN] getNet]
  }
  return $inst
}

# one flip-flop of chain 5 takes its scan input from the flip-flop before it on chain 6
set victim [nth_flop 5 200]
set source [nth_flop 6 199]
set si [$victim findITerm SI]
$si disconnect
$si connect [[$source findITerm QN] getNet]
puts "[$victim getName]/SI now on [[[$source findITerm QN] getNet] getName]"

write_db $::env(FAULT_OUT)
