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
# so that a macro clock pin sees about the register latency; each gate is upsized for the 25 fF macro clock pin
set macro_gates {}
foreach inst [macros] {
  foreach pin {rclk wclk} {
    set gate [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    [$gate findITerm CLK] disconnect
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
set_routing_layers -clock M5-$route(max_layer) -signal M2-$route(max_layer)
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 -repair_clock_nets

# each macro's two clock gates hang on the register tree through a buffer of their own beside them, fed from the net
# that drives the nearest register leaf, so that the macro sees about the register latency and a short, sharp clock
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk_regs [$inst getName]]} {
    lappend leaves $inst
  }
}
set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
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
  set name clkbuf_macro_[llength [$block getInsts]]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  [$read_gate findITerm CLK] connect $net
  [$write_gate findITerm CLK] connect $net
}

set_placement_padding -global -left 0 -right 0
detailed_placement

# constraints again on the built tree, so that port delays take the mean register arrival
set ::clock_tree_built 1
read_constraints func
check_constrained
estimate_parasitics -placement

# a register that the tree left alone at the far end of an upper-level wire gets a buffer beside it; 80 ps at SS is
# about the kit's 60 ps clock slew limit at the typical corner
set slow_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] > 80} {
    lappend slow_clock_pins $pin
  }
}
set slew_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach pin $slow_clock_pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm [get_name [$pin port]]]
  set name clkbuf_slew_[llength [$block getInsts]]
  set buffer [odb::dbInst_create $block $slew_buffer $name]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
}
puts "clock pins rebuffered for slew: [llength $slow_clock_pins]"
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end

repair_timing -setup -setup_margin $cts(setup_margin) -max_utilization $place(max_utilisation) -repair_tns 100
repair_hold $cts(hold_margin)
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
  [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -scenes slow -path_group clk] 0] slack]] \
  [sta::time_sta_ui [sta::worst_slack_scene $slow min]] [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
  [mean_clock_arrival clk slow] [expr {[rsz::design_area] * 1e12}]]
