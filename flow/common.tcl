set build $::env(BUILD)
set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
source $::env(TECH_DIR)/tech.tcl
source $flow_dir/settings.tcl

proc read_libraries {} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  foreach lib $::tech(libs_slow) {
    read_liberty $lib
  }
}

proc load_stage {odb} {
  read_libraries
  read_db $::build/$odb
}

# any get_* in the SDC that matches nothing stops the stage
proc read_constraints {mode} {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::loose_COMMAND {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  set code [catch {read_sdc $::root/$::design(sdc_$mode)} message]
  foreach command $commands {
    rename ::$command {}
    rename ::loose_$command ::$command
  }
  if {$code} {
    error "constraints for $mode: $message"
  }
  source $::env(TECH_DIR)/rc.tcl
  set cells {}
  foreach name $::tech(dont_use) {
    lappend cells {*}[get_lib_cells -quiet */$name]
  }
  set_dont_use $cells
}

# hold repair alone may use the delay cells among the hold buffers; it keeps the stage's setup margin, since a delay
# cell on a shared input net otherwise takes setup down to zero on another of its loads
proc repair_hold {margin setup_margin} {
  set delay_cells {}
  foreach name $::tech(hold_buffers) {
    if {$name in $::tech(dont_use)} {
      lappend delay_cells {*}[get_lib_cells */$name]
    }
  }
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_utilization $::place(max_utilisation)
  set_dont_use $delay_cells
}

proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
  set report [sta::redirect_string_end]
  if {[string trim $report] ne ""} {
    puts $report
    error "timing set-up is not clean"
  }
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [macros] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
}

proc check_supply {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
}

# flip-flops kept out of the chains, such as the synchronisers' stages
proc is_synchroniser {name} {
  foreach pattern $::scan(excluded) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# DFFHQNx1..x3 become SDFHx1..x3 of the same Vt
proc scan_master {name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc finish_stage {odb} {
  global_connect
  check_supply
  check_macros
  write_db $::build/$odb
}

proc report_stage {name} {
  report_worst_slack -max
  report_tns
  report_design_area
  report_checks -path_delay max -group_path_count 10 -format end
  puts "stage $name done"
}

# clock port behind a register's clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc output_net {inst name} {
  set iterm [$inst findITerm $name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$name]
    $iterm connect $net
  }
  return $net
}

# flops in the order of a snake over the die, in columns of 20 um
proc snake_order {items location} {
  set band [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach item $items {
    lassign [{*}$location $item] x y
    set column [expr {$x / $band}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc inst_location {inst} {
  return [$inst getLocation]
}

# the clock buffer or gate that drives a flop's clock pin
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  return [[$driver getInst] getName]
}

# the net that a scan input reaches the logic on: the output of its port buffer once the ports are buffered, so that a
# chain stitched again after the tree keeps the buffer between the port and its first flop
proc port_input_net {bterm} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [output_net $inst Y]
      if {$output ne "NULL"} {
        return $output
      }
    }
  }
  return $net
}

# chains by clock domain, with each domain's flops ordered by name, by a snake over the die (location), or by clock
# leaf (leaf); by leaf, the leaves follow the snake and each leaf's flops follow it too, so that neighbours in a chain
# mostly share a leaf and the shift paths see little skew
proc stitch_chains {order} {
  global scan
  set block [ord::get_db_block]
  set domains [dict create]
  foreach domain $scan(domains) {
    dict set domains $domain {}
  }
  foreach inst [scan_flops] {
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
      error "scan flop [$inst getName] is clocked from '$port'"
    }
    dict lappend domains $port $inst
  }
  set chain 0
  set shared_leaf 0
  foreach domain $scan(domains) {
    set flops [dict get $domains $domain]
    set count $scan(${domain}_chains)
    switch $order {
      location {
        set flops [snake_order $flops inst_location]
      }
      leaf {
        set leaves [dict create]
        foreach inst $flops {
          dict lappend leaves [clock_leaf $inst] $inst
        }
        set leaf_location [dict create]
        dict for {leaf members} $leaves {
          set sum_x 0
          set sum_y 0
          foreach inst $members {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
          }
          dict set leaf_location $leaf [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        }
        set flops {}
        foreach leaf [snake_order [dict keys $leaves] [list dict get $leaf_location]] {
          lappend flops {*}[snake_order [dict get $leaves $leaf] inst_location]
        }
      }
      name {
        set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
      }
      default {
        error "unknown chain order $order"
      }
    }
    set length [expr {int(ceil([llength $flops] / double($count)))}]
    for {set i 0} {$i < $count} {incr i} {
      set members [lrange $flops [expr {$i * $length}] [expr {($i + 1) * $length - 1}]]
      if {![llength $members]} {
        error "scan chain $chain on $domain is empty"
      }
      set previous [port_input_net [$block findBTerm "$scan(in_port)\[$chain\]"]]
      set previous_leaf ""
      foreach inst $members {
        set leaf [clock_leaf $inst]
        if {$leaf eq $previous_leaf} {
          incr shared_leaf
        }
        set previous_leaf $leaf
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $previous
        set previous [output_net $inst QN]
      }
      set out_net [[$block findBTerm "$scan(out_port)\[$chain\]"] getNet]
      set driver [$out_net getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $previous
      } else {
        if {$driver ne "NULL"} {
          $driver disconnect
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::tech(hold_buffers) 0]] scan_out_buffer_$chain]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
      }
      puts "scan chain $chain on $domain: [llength $members] flops"
      incr chain
    }
  }
  puts "scan links between flops of one clock leaf: $shared_leaf of [expr {[llength [scan_flops]] - $chain}]"
}

# cells, taps and macros over the core; fill and decap are not counted
proc report_utilisation {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  set utilisation [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  puts [format "utilisation %.1f%% (%.0f um2 of %.0f um2)" $utilisation [expr {$area / $dbu / $dbu}] [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]]
  return $utilisation
}

proc report_vt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "SLVT %d of %d cells (%.1f%%, cap %.0f%%)" $slvt $cells [expr {100.0 * $slvt / max(1, $cells)}] [expr {100 * $::tech(slvt_cap)}]]
  if {$slvt > $::tech(slvt_cap) * $cells} {
    error "SLVT share is over the cap"
  }
}

# worst setup paths over every group
proc report_worst_paths {count} {
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  foreach path_end $paths {
    set path [$path_end path]
    set start [[$path start_path] pin]
    lappend rows [list [sta::time_sta_ui [$path_end slack]] [get_full_name $start] [get_full_name [$path_end pin]]]
  }
  puts [format "%9s  %-50s %s" slack startpoint endpoint]
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    lassign $row slack start end
    puts [format "%9.1f  %-50s %s" $slack $start $end]
  }
}
