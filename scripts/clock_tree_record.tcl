source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

# loaded as scripts/clock_report.tcl loads it, one corner a session
set corner $::env(CORNER)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::tech(libs_$corner) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_constraints func
set extracted [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$extracted} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set microns [$block getDbUnitsPerMicron]

proc plain {name} {
  string map {\\ {}} $name
}

proc kind_of {master} {
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master]} {
    return register
  }
  if {[string match ICG* $master]} {
    return gate
  }
  return buffer
}

# walk each clock from its port: a cell whose output carries the clock is a node, a register or macro pin a sink
set nodes {}
set sinks {}
set clock_nets [dict create]
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  foreach source [$clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock $clock_name has no port net"
    }
    set frontier [list [list [$bterm getNet] 0 - -]]
    while {[llength $frontier]} {
      set frontier [lassign $frontier item]
      lassign $item net level parent gate
      dict set clock_nets $net [expr {$gate eq "-" ? "free-running" : "behind gates"}]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set name [plain [$inst getName]]
        set kind [kind_of $master]
        if {[[$inst getMaster] isBlock] || $kind eq "register" || ($kind eq "gate" && $pin ne "CLK")} {
          lappend sinks [list $clock_name $level $name $master $pin $parent $gate]
          continue
        }
        lappend nodes [list $clock_name [expr {$level + 1}] $name $master $parent $gate]
        set below [expr {$kind eq "gate" ? $name : $gate}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [list [$output getNet] [expr {$level + 1}] $name $below]
          }
        }
      }
    }
  }
}

if {[info exists ::env(TREE_LISTING)] && $::env(TREE_LISTING) ne ""} {
  set listing [open $::env(TREE_LISTING) w]
  foreach node $nodes {
    puts $listing "node [join $node]"
  }
  foreach sink $sinks {
    puts $listing "sink [join $sink]"
  }
  close $listing
}

# cells by master and level
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  set count [dict create]
  set levels {}
  foreach node $nodes {
    lassign $node node_clock level name master
    if {$node_clock eq $clock_name} {
      dict incr count $master,$level
      dict incr count $master,all
      lappend levels $level
    }
  }
  set depth {}
  foreach sink $sinks {
    lassign $sink sink_clock level name master pin parent gate
    if {$sink_clock eq $clock_name && [kind_of $master] eq "register"} {
      dict incr depth [expr {$gate eq "-" ? "free" : "gated"}],$level
    }
  }
  set register_levels [lsort -integer -unique [lmap key [dict keys $depth] {lindex [split $key ,] 1}]]
  puts [format "clock %s: %d cells, registers at depth %s to %s (cells from the port, gates included)" $clock_name \
    [llength $levels] [lindex $register_levels 0] [lindex $register_levels end]]
  foreach part {free gated} {
    set line "  registers by depth, $part:"
    foreach level $register_levels {
      if {[dict exists $depth $part,$level]} {
        append line " $level:[dict get $depth $part,$level]"
      }
    }
    puts $line
  }
  set top [tcl::mathfunc::max {*}$levels]
  set masters [lsort -unique [lmap key [dict keys $count] {lindex [split $key ,] 0}]]
  puts [format "  %-24s %5s   by level 1 to %d" master all $top]
  foreach master $masters {
    set line [format "  %-24s %5d  " $master [dict get $count $master,all]]
    for {set level 1} {$level <= $top} {incr level} {
      append line [format " %4s" [expr {[dict exists $count $master,$level] ? [dict get $count $master,$level] : "."}]]
    }
    puts $line
  }
}

# clock gates and their depth
foreach node $nodes {
  lassign $node clock level name master parent gate
  if {[kind_of $master] eq "gate"} {
    set fanout 0
    foreach sink $sinks {
      if {[lindex $sink 6] eq $name} {
        incr fanout
      }
    }
    puts [format "gate %s %s level %d, %d sink pins below" $name $master $level $fanout]
  }
}

# register and macro latency, late rising edge, as scripts/clock_report.tcl measures it
sta::worst_slack_cmd max
set latency [dict create]
set clock_sinks {}
foreach pin [sta::all_registers -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend clock_sinks $pin registers
  }
}
# both clock pins of every macro, by name, since all_registers gives only rclk
foreach inst [macros] {
  foreach name {rclk wclk} {
    set pin [sta::find_pin [$inst getName]/$name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "macro clock pin [$inst getName]/$name not found"
    }
    lappend clock_sinks $pin macros
  }
}
foreach {pin kind} $clock_sinks {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop} [$path tag] -> clock]} {
    continue
  }
  dict lappend latency $clock,$kind [sta::time_sta_ui [$path arrival]]
}
foreach key [lsort [dict keys $latency]] {
  set late [dict get $latency $key]
  set low [tcl::mathfunc::min {*}$late]
  set high [tcl::mathfunc::max {*}$late]
  puts [format "latency %s at %s: %d pins, min %.1f mean %.1f max %.1f ps, skew %.1f ps" [string map {, " "} $key] \
    $corner [llength $late] $low [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] $high [expr {$high - $low}]]
}

# wire and pin capacitance of the clock nets, pins split by the kind of sink
set sta_nets [dict create]
foreach net [get_nets -hierarchical *] {
  dict set sta_nets [[sta::sta_to_db_net $net] getName] $net
}
set length [dict create free-running 0 "behind gates" 0]
set wire_cap [dict create free-running 0.0 "behind gates" 0.0]
set pin_cap [dict create free-running 0.0 "behind gates" 0.0]
dict for {net part} $clock_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          dict incr length $part [$shape getLength]
        }
      }
    }
  }
  set sta_net [dict get $sta_nets [$net getName]]
  dict set wire_cap $part [expr {[dict get $wire_cap $part] + [$sta_net wire_capacitance $scene max]}]
  dict set pin_cap $part [expr {[dict get $pin_cap $part] + [$sta_net pin_capacitance $scene max]}]
}
set sink_cap [dict create]
set sink_count [dict create]
proc add_pin {kind gate master pin} {
  global sink_cap sink_count
  set key [list $kind [expr {$gate eq "-" ? "free-running" : "behind gates"}]]
  set cap [get_property [lindex [get_lib_pins $master/$pin] 0] capacitance]
  dict incr sink_count $key
  dict set sink_cap $key [expr {([dict exists $sink_cap $key] ? [dict get $sink_cap $key] : 0.0) + $cap}]
}
foreach sink $sinks {
  lassign $sink clock level name master pin parent gate
  if {[[[ord::get_db] findMaster $master] isBlock]} {
    add_pin "macro clock pins" $gate $master $pin
  } elseif {[kind_of $master] eq "register"} {
    add_pin "flip-flop $pin pins" $gate $master $pin
  } else {
    add_pin "other pins ($master/$pin)" $gate $master $pin
  }
}
foreach node $nodes {
  lassign $node clock level name master parent gate
  if {[kind_of $master] eq "gate"} {
    add_pin "ICG CLK pins" $gate $master CLK
  } elseif {[string match clkload* $name]} {
    add_pin "dummy load A pins" $gate $master A
  } else {
    add_pin "buffer A pins" $gate $master A
  }
}
set source [expr {$extracted ? "extracted" : "placement estimate"}]
foreach part {free-running "behind gates"} {
  set nets [llength [lsearch -all [dict values $clock_nets] $part]]
  puts [format "clock nets %s at %s: %d nets, wire %.1f um, wire capacitance %.1f fF, pin capacitance %.1f fF (%s)" \
    $part $corner $nets [expr {double([dict get $length $part]) / $microns}] \
    [expr {[dict get $wire_cap $part] * 1e15}] [expr {[dict get $pin_cap $part] * 1e15}] $source]
}
set listed 0.0
foreach key [lsort [dict keys $sink_cap]] {
  set listed [expr {$listed + [dict get $sink_cap $key]}]
  puts [format "  %-20s %-13s %5d pins %8.1f fF" {*}$key [dict get $sink_count $key] [dict get $sink_cap $key]]
}
puts [format "  %-34s %5s      %8.1f fF, Liberty pin capacitance at %s" "all sink pins" "" $listed $corner]
