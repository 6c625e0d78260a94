source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

# one corner a session, as sign-off times it
set corner $::env(CORNER)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::tech(libs_$corner) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_constraints func
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# the register clock pins, and both clock pins of every macro by name, since all_registers gives only rclk
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend sinks $pin registers
  }
}
set unread 0
set macro_count 0
foreach inst [macros] {
  incr macro_count
  foreach name {rclk wclk} {
    set pin [sta::find_pin [$inst getName]/$name]
    if {$pin eq "NULL" || $pin eq ""} {
      puts "macro clock pin [$inst getName]/$name not found"
      incr unread
      continue
    }
    lappend sinks $pin macros
  }
}
if {!$macro_count} {
  puts "no macros found"
  incr unread
}

# late latency of the rising edge at each sink, split by clock and by kind of sink
sta::worst_slack_cmd max
set latency [dict create]
set macro_pins [dict create]
foreach {pin kind} $sinks {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set clock ""
  if {$path ne "NULL"} {
    regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop} [$path tag] -> clock
  }
  if {$clock eq ""} {
    if {$kind eq "macros"} {
      puts "macro clock pin [get_full_name $pin] has no propagated clock"
      incr unread
    }
    continue
  }
  set arrival [sta::time_sta_ui [$path arrival]]
  dict lappend latency $clock,$kind $arrival
  if {$kind eq "macros"} {
    dict set macro_pins [get_full_name $pin] $arrival
  }
}

foreach clock {clk pclk} {
  if {![dict exists $latency $clock,registers]} {
    puts "no register latency found for $clock"
    incr unread
    continue
  }
  set late [dict get $latency $clock,registers]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set line [format "clock %s at %s: %d registers, latency %.1f to %.1f ps (mean %.1f), skew %.1f ps" $clock $corner \
    [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $mean \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
  if {[dict exists $latency $clock,macros]} {
    set macro_late [dict get $latency $clock,macros]
    append line [format ", %d macro pins %.1f to %.1f ps" [llength $macro_late] \
      [tcl::mathfunc::min {*}$macro_late] [tcl::mathfunc::max {*}$macro_late]]
  }
  puts $line
  if {$clock eq $design(core_clock)} {
    set skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
    set latest [tcl::mathfunc::max {*}$late]
    if {[dict exists $latency $clock,macros]} {
      set latest [expr {max($latest, [tcl::mathfunc::max {*}[dict get $latency $clock,macros]])}]
    }
    if {$corner eq "slow" && ($skew > $cts(max_skew) || $latest > $cts(max_latency))} {
      puts [format "clock %s over the tree's targets: skew %.1f ps (at most %.0f), latency %.1f ps (at most %.0f)" \
        $clock $skew $cts(max_skew) $latest $cts(max_latency)]
      incr unread
    }

    # macro rule: no macro clock pin later than the registers' mean by more than the branch tolerance, since a late
    # macro clock eats into the 50 ps hold of the data written into the macro
    set bound [expr {$mean + $cts(branch_tolerance)}]
    if {[dict size $macro_pins] != 2 * $macro_count} {
      puts [format "clock %s reaches %d of %d macro clock pins" $clock [dict size $macro_pins] [expr {2 * $macro_count}]]
      incr unread
    }
    set late_pins 0
    dict for {name arrival} $macro_pins {
      if {$arrival > $bound} {
        puts [format "macro clock pin %s at %.1f ps, later than the registers' mean %.1f ps + %.0f ps" $name $arrival \
          $mean $cts(branch_tolerance)]
        incr late_pins
      }
    }
    puts [format "macro rule at %s: %d macro pins, latest %.1f ps against %.1f ps (registers' mean + %.0f ps), %d late" \
      $corner [dict size $macro_pins] [tcl::mathfunc::max {*}[dict values $macro_pins]] $bound $cts(branch_tolerance) \
      $late_pins]
    if {$corner eq "slow" && $late_pins} {
      puts "macro pins late"
      incr unread
    }
  }
}

# clock slew at the sinks against the tree's own target
set worst_slew 0.0
set worst_pin ""
foreach {pin kind} $sinks {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock slew at %s: worst %.1f ps at %s" $corner $worst_slew $worst_pin]
# on estimated wires the tree's own target at SS, on extracted ones the kit's clock limit at TT
set extracted [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {!$extracted && $corner eq "slow" && $worst_slew > $cts(max_clock_slew)} {
  puts [format "clock slew over the tree's target of %.0f ps" $cts(max_clock_slew)]
  incr unread
}
if {$extracted && $corner eq "typical" && $worst_slew > 60} {
  puts "clock slew over the kit's 60 ps at TT"
  incr unread
}
if {$unread} {
  error "CLOCK FAIL"
}
puts "CLOCK PASS"
