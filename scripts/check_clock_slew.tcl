source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join $root flow clock_network.tcl]

# Clock-path slew against the constraints' clock-path limit (set_max_transition -clock_path), one mode and one corner a
# session, as sign-off times them: every pin of the clock network, from the clock ports through buffers, inverters and
# clock gates to the register and macro clock pins. CORNER is slow, typical or fast, MODE func or shift, ODB the
# database and SPEF its extraction (without SPEF, the placement estimate).
set corner $::env(CORNER)
set mode $::env(MODE)
set failures 0
proc fail {message} {
  puts "clock slew: $message"
  incr ::failures
}

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::tech(libs_$corner) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1

# the constraints' clock-path limit, taken from their own set_max_transition -clock_path as they are read; the timer's
# own slew check leaves it out on a propagated clock, so the pins are judged here
set clock_path_limits {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  set at [lsearch -exact $args -clock_path]
  if {$at >= 0} {
    set values [lsearch -all -inline -regexp [lreplace $args $at $at] {^-?[0-9.]+$}]
    lappend ::clock_path_limits [lindex $values 0]
  }
  ::sdc_set_max_transition {*}$args
}
read_constraints $mode
rename ::set_max_transition {}
rename ::sdc_set_max_transition ::set_max_transition
if {![llength $clock_path_limits]} {
  fail "the constraints of $mode set no clock-path slew limit"
  set limit 0.0
} else {
  set limit [tcl::mathfunc::min {*}$clock_path_limits]
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set source "extracted"
} else {
  estimate_parasitics -placement
  set source "estimated"
}
set block [ord::get_db_block]

set network {}
if {[catch {clock_network_pins} network]} {
  fail $network
  set network {}
}
if {[llength $network] < 2} {
  fail "no clock network traced"
}

# every register clock pin and both clock pins of every macro must lie on the trace, or a pin cut off the tree would
# drop out of the check unseen
set traced [dict create]
foreach name $network {
  dict set traced [string map {\\ {}} $name] 1
}
set untraced [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {![dict exists $traced [get_full_name $pin]]} {
    dict set untraced [get_full_name $pin] 1
  }
}
foreach inst [macros] {
  foreach name $floorplan(macro_clock_pins) {
    set pin_name [string map {\\ {}} [$inst getName]]/$name
    if {![dict exists $traced $pin_name]} {
      dict set untraced $pin_name 1
    }
  }
}
if {[dict size $untraced]} {
  fail "[dict size $untraced] register or macro clock pins not reached from a clock port, first [lindex [dict keys $untraced] 0]"
}

# on an extraction, a clock net that the SPEF leaves unannotated would be timed with its pin loads alone
if {$source eq "extracted"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  set listing 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set listing 1
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
      set listing 2
      continue
    }
    if {$listing && [regexp {^\s+(\S+)} $line -> pin_name] && [dict exists $traced $pin_name]} {
      lappend unannotated $pin_name
    }
  }
  if {!$listing} {
    fail "no parasitic annotation report read"
  }
  if {[llength $unannotated]} {
    fail "[llength $unannotated] clock network drivers or loads without extracted parasitics, first [lindex $unannotated 0]"
  }
}

# each pin's slew, the worse of rise and fall, against the clock-path limit
set over {}
set worst 0.0
set worst_pin ""
foreach name $network {
  set pin [clock_network_pin $name]
  if {$pin eq "NULL"} {
    fail "clock network pin $name not found in the timer"
    continue
  }
  set slew [pin_slew $pin]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    lappend over [list $name $slew]
  }
}

set over [lsort -real -decreasing -index 1 $over]
puts [format "clock slew %s/%s (%s): %d clock network pins, worst %.1f ps at %s; %d over the clock-path limit of %.1f ps" \
  $mode $corner $source [llength $network] $worst [string map {\\ {}} $worst_pin] [llength $over] $limit]
foreach entry [lrange $over 0 49] {
  lassign $entry pin slew
  puts [format "  %-70s %7.1f ps" [string map {\\ {}} $pin] $slew]
}
if {[llength $over] > 50} {
  puts "  and [expr {[llength $over] - 50}] more"
}
if {[llength $over]} {
  fail "[llength $over] clock pins over the limit in $mode at $corner"
}
if {$failures} {
  puts "CLOCK SLEW FAIL"
  exit 1
}
puts "CLOCK SLEW PASS"
