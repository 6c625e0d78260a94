source [file join [file dirname [info script]] common.tcl]

define_corners slow fast
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach corner {slow fast} {
  foreach lib $::tech(libs_$corner) {
    read_liberty -corner $corner $lib
  }
}
# a second round starts from the first round's routed and extracted result
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set input [expr {$round == 1 ? "5_2_route" : "5_3_eco_round1"}]
read_db $build/$input.odb

# the port delays count from the register nearest the mean clock arrival, which the constraints pick as they are read,
# so the extracted wires come first; read before them, the pick fell on a register 6 ps from the mean and the ECO read
# a scan input's hold that much better than sign-off
foreach corner {slow fast} {
  read_spef -corner $corner $build/$input.spef
}
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

proc worst {} {
  return [list [sta::time_sta_ui [sta::worst_slack_scene $::slow max]] [sta::time_sta_ui [sta::worst_slack_scene $::slow min]] \
    [sta::time_sta_ui [sta::worst_slack_scene $::fast min]]]
}
lassign [worst] setup hold_slow hold_fast
puts [format "before the ECO's round %d: setup %.1f (SS), hold %.1f (SS) %.1f (FF)" $round $setup $hold_slow $hold_fast]

set ::eco_route_script [file join [file dirname [info script]] eco_route.tcl]
# the incremental detailed route runs in sessions of its own (flow/eco_route.tcl), since a router that stops on an
# error does not recover within one session. A route that stops on a pin without an access point, on a net that the
# ECO did not touch (DRT-1231), runs again with that pin's net rerouted too, at most four times and never twice for
# one pin. The last session writes the stage's database, extraction and summary.
proc route_eco {build edits round} {
  set pins {}
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set log $build/eco_route_[expr {$round == 1 ? "" : "round${round}_"}]$attempt.log
    set failed [catch {exec env ECO_EDITS=$edits ECO_REROUTE_PINS=[join $pins \n] openroad -no_init -no_splash \
      -threads [ord::thread_count] -exit $::eco_route_script > $log 2>@1}]
    set file [open $log]
    set text [read $file]
    close $file
    puts [regsub -all -line {^summary eco:} $text "round $round eco:"]
    if {!$failed} {
      return $text
    }
    set found [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $found]} {
      error "the ECO's route failed (attempt $attempt, $log)"
    }
    foreach {match pin} $found {
      if {$pin in $pins} {
        error "the ECO's route stopped again on $pin without an access point ($log)"
      }
      lappend pins $pin
      puts "ECO route attempt $attempt stopped on $pin without an access point: its net is routed again"
    }
  }
  error "the ECO's route failed in four attempts"
}

# cells and connections as routed, so that every net whose pins changed, moved or were resized can be found afterwards
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# repair on the extracted parasitics of the routed design: slew and load to the constraints' limits first, then setup
# and hold with this stage's margins, which cover the step from this extraction to sign-off's own
set edits 0
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [string trim [sta::redirect_string_end]]
if {$setup < $eco(setup_margin) || $hold_slow < $eco(hold_margin) || $hold_fast < $eco(hold_margin) || $electrical ne ""} {
  puts $electrical

  # nets over the slew limit on the extracted wires, and input ports that meet logic with no buffer; both are read
  # here, since once the incremental route starts the timer sees estimated wires again
  set slow_nets [dict create]
  foreach line [split $electrical \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin]} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set slow_nets [$net getName] $net
        }
      }
    }
  }
  set bare_ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads]} {
      lappend bare_ports $bterm $loads
    }
  }
  puts "nets over the slew limit: [dict size $slow_nets]; input ports without a buffer: [expr {[llength $bare_ports] / 2}]"

  set_routing_layers -signal M2-$route(max_layer) -clock M5-$route(max_layer)
  global_route -start_incremental
  set dbu [$block getDbUnitsPerMicron]

  # each slow net's loads in groups of up to four within 20 um, each group behind a buffer of its own at its centre,
  # and the driver upsized
  set count 0
  dict for {name net} $slow_nets {
    set driver [$net getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $y $x $iterm]
      }
    }
    set groups {}
    set group {}
    foreach load [lsort -integer -index 1 [lsort -integer -index 0 $loads]] {
      lassign $load y x iterm
      if {[llength $group] == 4 || ([llength $group] && (abs($y - $group_y) > 20 * $dbu || abs($x - $group_x) > 20 * $dbu))} {
        lappend groups $group
        set group {}
      }
      if {![llength $group]} {
        set group_x $x
        set group_y $y
      }
      lappend group $iterm
    }
    lappend groups $group
    if {$driver ne "NULL" && [string match BUFx2_* [[[$driver getInst] getMaster] getName]]} {
      [$driver getInst] swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    }
    if {[llength $groups] < 2} {
      continue
    }
    foreach group $groups {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
      }
      incr count
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [expr {$sum_x / [llength $group] / double($dbu)}] [expr {$sum_y / [llength $group] / double($dbu)}]] \
        -buffer_name eco_slew_buffer_$count -net_name eco_slew_net_$count
    }
  }
  puts "slew buffers inserted: $count"

  # a buffer at each input port that meets logic directly
  set count 0
  foreach {bterm loads} $bare_ports {
    set pins {}
    foreach iterm $loads {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    incr count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] -load_pins $pins \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name eco_port_buffer_$count -net_name eco_port_net_$count
  }
  puts "port buffers inserted: $count"
  repair_design -max_utilization $place(max_utilisation)
  repair_timing -setup -setup_margin $eco(setup_margin) -max_utilization $place(max_utilisation)
  # the second round repairs hold to 1 ps over the margin, since its few new cells' own routes take back about that
  # much from what repair saw on estimated wires
  repair_hold [expr {$eco(hold_margin) + ($round == 1 ? 0 : 1)}] $eco(setup_margin)

  # cells that kept their master are locked while the new and resized ones are legalised, so that little is rerouted
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
      dict set changed $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      incr edits
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "cells added, resized or moved: $edits; nets rerouted: [dict size $changed]"
  global_route -end_incremental
}
write_db $build/5_3_eco_edit.odb
set text [route_eco $build $edits $round]
if {![regexp -line {^summary eco: extracted setup WNS (\S+) .*hold WNS (\S+) \(SS\) (\S+) \(FF\).*$} $text summary setup hold_slow \
    hold_fast]} {
  error "the ECO's route gave no summary"
}

# the route's own wires can take hold under the margin that repair kept on estimated ones, so a second round repairs
# on the first round's extraction
if {$round == 1 && ($setup < $eco(setup_margin) || $hold_slow < $eco(hold_margin) || $hold_fast < $eco(hold_margin))} {
  puts [format "the ECO's route left setup %.1f, hold %.1f (SS) %.1f (FF): a second round follows" $setup $hold_slow $hold_fast]
  file copy -force $build/5_3_eco.odb $build/5_3_eco_round1.odb
  file copy -force $build/5_3_eco.spef $build/5_3_eco_round1.spef
  set failed [catch {exec env ECO_ROUND=2 openroad -no_init -no_splash -threads [ord::thread_count] -exit \
    [info script] > $build/eco_round2.log 2>@1}]
  set file [open $build/eco_round2.log]
  set text [read $file]
  close $file
  puts [regsub -all -line {^summary eco:} $text "round 2 eco:"]
  if {$failed || ![regexp -line {^summary eco: .*$} $text summary]} {
    error "the ECO's second round failed ($build/eco_round2.log)"
  }
} elseif {$round == 1} {
  puts "the ECO's route kept its margins: no second round"
}
puts $summary
