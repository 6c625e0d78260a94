set out_dir $::env(SCAN_OUT)
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

write_verilog $out_dir/netlist.v

# driver of a net: an input port, or the output pin of a cell
proc net_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [list none ""]
  }
  return [list pin $driver]
}

# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    lassign [net_source $net] kind source
    if {$kind eq "port"} {
      return $source
    }
    if {$kind eq "none"} {
      return none
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]
    }
  }
  return none
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm CLK] ne "NULL"}]
}

# walks back from a scan_out port over buffers, inverters and flip-flop SI pins
proc trace_chain {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    return [list broken "no port $port" {} 0]
  }
  set net [$bterm getNet]
  set flops {}
  set inversions 0
  set limit [llength [$block getInsts]]
  for {set step 0} {$step < $limit} {incr step} {
    if {$net eq "NULL"} {
      return [list broken "unconnected pin" [lreverse $flops] $inversions]
    }
    lassign [net_source $net] kind source
    if {$kind eq "port"} {
      return [list $source "" [lreverse $flops] $inversions]
    }
    if {$kind eq "none"} {
      return [list broken "net [$net getName] has no driver" [lreverse $flops] $inversions]
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    set pin [[$source getMTerm] getName]
    if {[is_scan_flop $inst]} {
      set inverting [expr {$pin eq "QN"}]
      lappend flops [list [$inst getName] $master $inverting]
      incr inversions $inverting
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[regexp {^(INV|CKINV)} $master]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list broken "driven by $master [$inst getName]/$pin" [lreverse $flops] $inversions]
    }
  }
  return [list broken "loop" [lreverse $flops] $inversions]
}

set chained [dict create]
set file [open $out_dir/chains.txt w]
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
  lassign [trace_chain "scan_out\[$chain\]"] start problem flops inversions
  set clocks {}
  foreach flop $flops {
    lappend clocks [clock_source [[$block findInst [lindex $flop 0]] findITerm CLK]]
  }
  set clocks [lsort -unique $clocks]
  if {![llength $clocks]} {
    set clocks none
  }
  puts $file "chain $chain in $start out scan_out\[$chain\] length [llength $flops] inversions $inversions clock [join $clocks ,]"
  if {$problem ne ""} {
    puts $file "problem $chain $problem"
  }
  foreach flop $flops {
    lassign $flop name master inverting
    puts $file "flop $chain $name $master $inverting"
    dict incr chained $name
  }
}

# every scan flip-flop sits on exactly one chain
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $chained $name]} {
    puts $file "unchained $name"
  } elseif {[dict get $chained $name] > 1} {
    puts $file "shared $name [dict get $chained $name]"
  }
}
close $file
puts "scan description: $chain chains"
