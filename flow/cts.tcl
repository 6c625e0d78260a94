source [file join [file dirname [info script]] common.tcl]

# slow and fast corners in one session, so that repair sees setup at SS and hold at SS and FF together
define_corners slow fast
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach corner {slow fast} {
  foreach lib $::tech(libs_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $build/place.odb
read_constraints func
set block [ord::get_db_block]

# the macros' clock gates leave the tree while it is built and join it afterwards at the level above a register leaf,
# so that a macro clock pin sees about the register latency; each gate is upsized for the 25 fF macro clock pin and
# moved beside it, which keeps that pin's slew inside the tree's target
set macro_gates {}
foreach inst [macros] {
  foreach pin $floorplan(macro_clock_pins) {
    set macro_pin [$inst findITerm $pin]
    set gate [[[$macro_pin getNet] getFirstOutput] getInst]
    $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
    [$gate findITerm CLK] disconnect
    set box [$macro_pin getBBox]
    $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend macro_gates $gate
  }
}

# payload clock gates move to the centre of their registers, so that each gated branch is a short tree of its own
# that latency balancing can match to the ungated registers with few delay buffers
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [$load getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads] / $site_height * $site_height}]
  $inst setLocation $x $y
}
detailed_placement

# the clk pin sits at the middle of the south edge and the tree's top level at the centre of the registers, so the
# trunk rises from the pin towards the core centre; the macros' back-to-back columns cover the centre line itself, so
# the top buffer lands in the nearest pin channel. The tree is routed on M5 to M7 and estimated with M5's RC (rc.tcl).
# The tree's nets keep the default width and spacing: under the double-spacing rule the routed upper levels had 25 to
# 30% less capacitance than the per-layer estimate, which counts neighbours at minimum spacing, and the clock's
# estimated arrival came out 40 ps late (run freeze-2).
set_routing_layers -clock M5-$route(max_layer) -signal M2-$route(max_layer)
set_max_transition $cts(max_clock_slew) -clock_path [all_clocks]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size $cts(sink_cluster_size) \
  -sink_clustering_max_diameter $cts(sink_cluster_diameter) -balance_levels -repair_clock_nets -apply_ndr none

# each macro's two clock gates hang on the register tree through a buffer of their own beside them, first from the net
# that drives the nearest register leaf; a macro whose clock pin then arrives later than the registers' mean latency
# by more than the tolerance moves one tree level up, so that the macro sits within the registers' latency range
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk_regs [$inst getName]]} {
    lappend leaves $inst
  }
}
set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set hooks {}
foreach {read_gate write_gate} $macro_gates {
  lassign [$read_gate getLocation] x y
  set nearest ""
  set best 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set index [llength [$block getInsts]]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  [$read_gate findITerm CLK] connect $net
  [$write_gate findITerm CLK] connect $net
  lappend hooks $buffer [list $read_gate $write_gate]
}

set ::clock_tree_built 1
read_constraints func
set_max_transition $cts(max_clock_slew) -clock_path [all_clocks]
proc macro_clock_arrival {gates} {
  set latest 0.0
  foreach gate $gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path ne "NULL"} {
        set latest [expr {max($latest, [sta::time_sta_ui [$path arrival]])}]
      }
    }
  }
  return $latest
}
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set target [expr {[mean_clock_arrival $design(core_clock) slow] + $cts(macro_latency_tolerance)}]
  set moved 0
  foreach {buffer gates} $hooks {
    set arrival [macro_clock_arrival $gates]
    set input [$buffer findITerm A]
    set driver [[$input getNet] getFirstOutput]
    puts [format "macro clock %s: %.1f ps against %.1f ps" [[lindex $gates 0] getName] $arrival $target]
    if {$arrival <= $target || $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set parent_net [[[$driver getInst] findITerm A] getNet]
    $input disconnect
    $input connect $parent_net
    incr moved
  }
  if {!$moved} {
    break
  }
}

set_placement_padding -global -left 0 -right 0
detailed_placement

# the chains follow the clock leaves, so that most shift paths stay within one leaf
stitch_chains leaf
read_constraints func
set_max_transition $cts(max_clock_slew) -clock_path [all_clocks]
check_constrained
estimate_parasitics -placement

# the tree's own slew target at SS holds the kit's clock slew limit at TT with room for routing
set slow_clock_pins 0
set worst_clock_slew 0.0
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  set worst_clock_slew [expr {max($worst_clock_slew, $slew)}]
  if {$slew > $cts(max_clock_slew)} {
    incr slow_clock_pins
  }
}
puts [format "clock pins over the tree's %.0f ps slew target: %d, worst %.1f ps" $cts(max_clock_slew) $slow_clock_pins $worst_clock_slew]
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end

repair_timing -setup -setup_margin $cts(setup_margin) -max_utilization $place(max_utilisation) -repair_tns 100
repair_hold $cts(hold_margin) $cts(setup_margin)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage cts
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format end
report_clock_skew
report_clock_latency
report_utilisation
report_vt_share
finish_stage 4_1_cts.odb

# figures for the summary
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "summary cts: setup WNS %.1f TNS %.1f (SS) clk paths %.1f, hold WNS %.1f (SS) %.1f (FF), mean clk arrival %.1f (SS), area %.0f um2" \
  [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
  [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -scenes slow -path_group $design(core_clock)] 0] slack]] \
  [sta::time_sta_ui [sta::worst_slack_scene $slow min]] [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
  [mean_clock_arrival $design(core_clock) slow] [expr {[rsz::design_area] * 1e12}]]
