source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_global_place.odb
read_constraints func

# spare cells for a metal-only change, one group at each point of a grid over the rows, inputs on a tie cell of
# their own and the flop on the core clock, so that a change needs no clock wiring; the combinational ones are kept
# from repair, and the flop is left free, since a dont_touch flop stops the tree builder. Supplies are joined first,
# because global_connect passes over dont_touch cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($spare(pitch) * $dbu)}]
set keep_outs {}
foreach inst [macros] {
  set box [$inst getBBox]
  set margin [expr {round(($floorplan(macro_halo) + $spare(macro_clearance)) * $dbu)}]
  lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set clock_net [[$block findBTerm $design(core_clock)] getNet]
set free_registers {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
    lappend free_registers [$iterm getInst]
  }
}
set groups 0
set spares {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set covered 0
    foreach box $keep_outs {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set covered 1
      }
    }
    if {$covered} {
      continue
    }
    set prefix [format spare_%02d $groups]
    incr groups
    # the net takes a name of its own, since a Verilog netlist has one name space for nets and instances
    set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare(tie)] ${prefix}_tie]
    [$tie findITerm L] connect $tie_net
    set group [list $tie]
    foreach {master count} $spare(cells) {
      set kind [string tolower [regsub {_ASAP7.*$} $master ""]]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_${kind}_$index]
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            $iterm connect $clock_net
          } elseif {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend group $inst
      }
    }
    foreach inst $group {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }

    # the flop goes beside the nearest free-running register, so that it joins a clock leaf rather than a long branch
    set flop [lindex $group end]
    set best 1e18
    foreach register $free_registers {
      lassign [$register getLocation] register_x register_y
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$distance < $best} {
        set best $distance
        $flop setLocation $register_x $register_y
      }
    }
    lappend spares {*}$group
  }
}
global_connect
foreach inst $spares {
  if {![string match DFF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "spare groups: $groups, spare cells: [llength $spares]"
estimate_parasitics -placement

# electrical repair, then setup at the slow corner with this stage's margin
buffer_ports -inputs -outputs

# buffer_ports passes over inputs that case analysis holds, so the scan enable and scan mode get their port buffers here
foreach port $scan(held_ports) {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  insert_buffer -buffer_cell $scan(port_buffer) -net [get_nets [[$bterm getNet] getName]] -load_pins $loads \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name port_buffer_$port -net_name port_net_$port
}

# repair skips a net that case analysis holds, so the scan enable, which reaches every scan flip-flop and clock gate,
# gets its slew and load repair with the case lifted; it is held in both signed-off modes and is not timed here
unset_case_analysis [get_ports $scan(enable)]
repair_design -max_utilization $place(max_utilisation)
set_case_analysis 0 [get_ports $scan(enable)]
repair_timing -setup -setup_margin $place(setup_margin) -max_utilization $place(max_utilisation) -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
check_constrained

report_stage detail_place
report_worst_paths 10
report_utilisation
report_vt_share

set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/place.png
finish_stage 3_2_detail_place.odb
