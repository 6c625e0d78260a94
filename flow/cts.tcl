source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_network.tcl]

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

# the macros' clock gates leave the tree while it is built and join it afterwards as one branch (below), so that a
# macro clock pin sees about the register latency; each gate is upsized for the 25 fF macro clock pin and moved beside
# it, and takes its final size once the branches are balanced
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

# payload clock gates move to the centre of their registers, and leave the tree while it is built, so that each gated
# branch is a tree of its own that the gate then joins at the register tree's level that matches its depth
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set payload_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $macro_gates} {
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
  lappend payload_gates $inst
}
detailed_placement

set gated_nets {}
foreach gate $payload_gates {
  lappend gated_nets [[[$gate findITerm GCLK] getNet] getName]
  [$gate findITerm CLK] disconnect
}

# the clk pin sits at the middle of the south edge and the tree's top level at the centre of the registers. The tree
# is routed on M5 to M7 and estimated with M5's RC (rc.tcl). Its nets keep the default width and spacing: under the
# double-spacing rule the routed upper levels have 25 to 30% less capacitance than the per-layer estimate, which counts
# neighbours at minimum spacing, and the clock's estimated arrival comes out about 40 ps late. The register
# tree and every gated branch are built as separate nets, which the builder does not balance against each other; no
# dummy loads are added, since they only burn clock power.
set_routing_layers -clock M5-$route(max_layer) -signal M2-$route(max_layer)
set_max_transition $cts(max_clock_slew) -clock_path [all_clocks]
set clock_port_net [[[$block findBTerm $design(core_clock)] getNet] getName]
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -sink_clustering_buffer $cts(leaf_buffer) \
  -sink_clustering_enable -sink_clustering_size $cts(sink_cluster_size) -sink_clustering_max_diameter $cts(sink_cluster_diameter) \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
  -clk_nets [join [list $clock_port_net pclk {*}$gated_nets] " "]

set ::clock_tree_built 1
read_constraints func
set_max_transition $cts(max_clock_slew) -clock_path [all_clocks]

proc pin_arrival {name} {
  set pin [sta::find_pin $name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc update_clock_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# the clock gate above a clock pin, or nothing on the free-running tree
proc clock_gate_above {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set driver_inst [$driver getInst]
    if {[string match ICG* [[$driver_inst getMaster] getName]]} {
      return $driver_inst
    }
    set iterm [$driver_inst findITerm A]
  }
  return ""
}

# mean late arrival at the registers of each gate and of the free-running tree (key "")
proc register_means {} {
  set sums [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [clock_port [$inst findITerm CLK]] ne $::design(core_clock)} {
      continue
    }
    set arrival [pin_arrival [get_full_name $pin]]
    if {$arrival eq ""} {
      continue
    }
    set key [clock_gate_above [$inst findITerm CLK]]
    set sum 0.0
    set count 0
    if {[dict exists $sums $key]} {
      lassign [dict get $sums $key] sum count
    }
    dict set sums $key [list [expr {$sum + $arrival}] [incr count]]
  }
  set means [dict create]
  dict for {key entry} $sums {
    lassign $entry sum count
    dict set means $key [list [expr {$sum / $count}] $count]
  }
  return $means
}

# earliest and latest late arrival over the core clock's registers, as the clock check takes them
proc register_spread {} {
  set earliest 1e9
  set latest -1e9
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [clock_port [$inst findITerm CLK]] ne $::design(core_clock)} {
      continue
    }
    set arrival [pin_arrival [get_full_name $pin]]
    if {$arrival ne ""} {
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return [expr {$latest - $earliest}]
}

# clock buffers whose loads see more than the tree's slew target go one size up
proc repair_clock_slew {} {
  set sizes $::cts(buffers)
  lappend sizes $::cts(entry_buffer)
  for {set round 0} {$round < 3} {incr round} {
    update_clock_timing
    set upsized 0
    foreach inst [[ord::get_db_block] getInsts] {
      set step [lsearch $sizes [[$inst getMaster] getName]]
      if {![string match clkbuf* [$inst getName]] || $step < 0 || $step == [llength $sizes] - 1} {
        continue
      }
      set worst 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
          set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
        }
      }
      if {$worst > $::cts(max_clock_slew)} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$step + 1}]]]
        incr upsized
      }
    }
    puts "clock buffers upsized for slew: $upsized"
    if {!$upsized} {
      break
    }
  }
}

# leaves of the register tree
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [clock_port [$inst findITerm A]] eq $design(core_clock)
      && [clock_gate_above [$inst findITerm A]] eq ""} {
    lappend leaves $inst
  }
}
proc nearest_leaf {inst} {
  lassign [$inst getLocation] x y
  set nearest ""
  set best 1e18
  foreach leaf $::leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  return $nearest
}

# a register that the builder left on an inner net, beside the leaf buffers that net drives, sees the clock a whole
# leaf stage early; it moves to the output of the nearest of those leaves, behind the same gate
set moved 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[[$inst getMaster] isBlock] || $clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]
      || [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    continue
  }
  set siblings {}
  foreach iterm [$net getITerms] {
    if {[string match clkbuf_leaf_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      lappend siblings [$iterm getInst]
    }
  }
  if {![llength $siblings]} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  set best 1e18
  foreach leaf $siblings {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  $clock_pin disconnect
  $clock_pin connect [[$nearest findITerm Y] getNet]
  puts "register [$inst getName] moved from inner net [$net getName] to leaf [$nearest getName]"
  incr moved
}
puts "registers moved from inner tree nets to a leaf: $moved"

# Manhattan distance between two instances' origins, in um
proc clock_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the loads of a net farther than the clock reach from its driver
proc far_loads {net driver} {
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $driver && [clock_distance $driver [$iterm getInst]] > $::cts(clock_reach)} {
      lappend far $iterm
    }
  }
  return $far
}

# a new clock buffer of the given master at a location, its output on a new net, its input on no net
proc new_clock_buffer {master name x y} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  return $buffer
}

# The builder hangs a load far from its parent buffer now and then (a leaf 81 um below its level-two buffer, its
# route 30 ps slower and over the clock-path limit). In each of the builder's nets below a buffer of its own, the loads
# farther than the clock reach move to a new buffer of the parent's size and level, fed from the parent's own input
# net and placed halfway between the buffer above the parent and those loads, so that the stage count stays and no
# clock wire runs over the reach.
set split 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![regexp {^clkbuf_[0-9]+_} [[$driver getInst] getName]]} {
    continue
  }
  set parent [$driver getInst]
  set upper_net [[$parent findITerm A] getNet]
  set upper [$upper_net getFirstOutput]
  if {$upper eq "NULL" || ![regexp {^clkbuf_[0-9]+_} [[$upper getInst] getName]]} {
    continue
  }
  set far [far_loads $net $parent]
  if {![llength $far]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  lassign [[$upper getInst] getLocation] upper_x upper_y
  set x [expr {($upper_x + $sum_x / [llength $far]) / 2}]
  set y [expr {($upper_y + $sum_y / [llength $far]) / 2 / $site_height * $site_height}]
  set buffer [new_clock_buffer [[$parent getMaster] getName] split_$split $x $y]
  [$buffer findITerm A] connect $upper_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
  }
  puts [format "%d loads farther than %.0f um from %s moved to clkbuf_split_%d" [llength $far] $cts(clock_reach) \
    [$parent getName] $split]
  incr split
}
puts "clock buffers added for far loads in the builder's nets: $split"

# an entry buffer beside the clk pin drives the tree's root buffer, so that a gated branch can start ahead of the
# root; the port's driving cell alone gave the root's input a slow edge
set dbu [$block getDbUnitsPerMicron]
set root_buffer ""
foreach iterm [[[$block findBTerm $design(core_clock)] getNet] getITerms] {
  if {[string match clkbuf_* [[$iterm getInst] getName]]} {
    set root_buffer [$iterm getInst]
  }
}
if {$root_buffer eq ""} {
  error "no root buffer on $clock_port_net"
}
set pin_box [[lindex [[$block findBTerm $design(core_clock)] getBPins] 0] getBBox]
insert_buffer -buffer_cell $cts(entry_buffer) -net [get_nets $clock_port_net] -load_pins [get_pins [$root_buffer getName]/A] \
  -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMax] / double($dbu) + 2}]] \
  -buffer_name clkbuf_entry -net_name clknet_entry
set entry_net [[$root_buffer findITerm A] getNet]
set entry_buffer [[$entry_net getFirstOutput] getInst]

# each gate's own depth, from its clock pin to the mean of its registers, read with the gate on its nearest leaf
foreach gate $payload_gates {
  [$gate findITerm CLK] connect [[[nearest_leaf $gate] findITerm A] getNet]
}
repair_clock_slew
set means [register_means]
set reference [lindex [dict get $means ""] 0]
set depths [dict create]
foreach gate $payload_gates {
  lassign [dict get $means $gate] mean count
  dict set depths $gate [expr {$mean - [pin_arrival [$gate getName]/CLK]}]
  puts [format "gate %s: %d registers, %.1f ps below its clock pin" [$gate getName] $count [dict get $depths $gate]]
}

# gates close together and of like depth share a trunk buffer at their centre, so that co-located gates join the tree
# as one branch
set trunks {}
set branches {}
set left $payload_gates
while {[llength $left]} {
  set first [lindex $left 0]
  lassign [$first getLocation] first_x first_y
  set cluster {}
  set rest {}
  foreach gate $left {
    lassign [$gate getLocation] x y
    if {abs($x - $first_x) + abs($y - $first_y) <= $cts(gate_cluster_diameter) * $dbu
        && abs([dict get $depths $gate] - [dict get $depths $first]) <= $cts(gate_depth_tolerance)} {
      lappend cluster $gate
    } else {
      lappend rest $gate
    }
  }
  set left $rest
  set sum_x 0
  set sum_y 0
  foreach gate $cluster {
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set index [llength $trunks]
  set net [odb::dbNet_create $block clknet_trunk_$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(trunk_buffer)] clkbuf_trunk_$index]
  $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $entry_net
  [$buffer findITerm Y] connect $net
  foreach gate $cluster {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
  }
  lappend trunks $buffer
  lappend branches [$buffer findITerm A] $cluster
}

# each macro's two clock gates hang on a buffer of their own beside them, and those buffers on one trunk for each
# channel between the macro columns, at the centre of its gates, so that no macro clock net spans the macro block; the
# macros of a channel join the tree as one branch
set channels {}
foreach gate [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $macro_gates] {
  set x [lindex [$gate getLocation] 0]
  if {![llength $channels] || $x - $last_x > $floorplan(macro_channel) * $dbu} {
    lappend channels {}
  }
  lset channels end [list {*}[lindex $channels end] $gate]
  set last_x $x
}
set macro_buffer [[ord::get_db] findMaster $cts(macro_buffer)]
set macro_trunk_nets {}
foreach gates $channels {
  set index [llength $macro_trunk_nets]
  set sum_x 0
  set sum_y 0
  foreach gate $gates {
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set macro_trunk [new_clock_buffer $cts(trunk_buffer) trunk_macros_$index [expr {$sum_x / [llength $gates]}] \
    [expr {$sum_y / [llength $gates] / $site_height * $site_height}]]
  [$macro_trunk findITerm A] connect [[$root_buffer findITerm Y] getNet]
  set trunk_net [[$macro_trunk findITerm Y] getNet]
  lappend macro_trunk_nets $trunk_net
  foreach {read_gate write_gate} $macro_gates {
    if {$read_gate ni $gates} {
      continue
    }
    lassign [$read_gate getLocation] x y
    set net [odb::dbNet_create $block clknet_macro_[$read_gate getId]]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_[$read_gate getId]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm Y] connect $net
    [$read_gate findITerm CLK] connect $net
    [$write_gate findITerm CLK] connect $net
  }
  lappend branches [$macro_trunk findITerm A] $gates
}

# the latest arrival at a branch's macro clock pins, or the mean at its registers
proc branch_arrival {gates means} {
  set latest 0.0
  set sum 0.0
  set count 0
  foreach gate $gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set latest [expr {max($latest, [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]])}]
      }
    }
    if {[dict exists $means $gate]} {
      lassign [dict get $means $gate] mean registers
      set sum [expr {$sum + $mean * $registers}]
      incr count $registers
    }
  }
  return [expr {$count ? $sum / $count : $latest}]
}

# nets a branch may join
proc branch_candidates {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set candidates {}
  foreach inst [list $::entry_buffer {*}[[ord::get_db_block] getInsts]] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_trunk_* $name] || [string match clkbuf_macro_* $name]
        || [clock_port [$inst findITerm A]] ne $::design(core_clock) || [clock_gate_above [$inst findITerm A]] ne ""} {
      continue
    }
    lassign [$inst getLocation] net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    if {$inst eq $::entry_buffer || $inst eq $::root_buffer || $distance <= $::cts(branch_reach)} {
      lappend candidates [list [[$inst findITerm Y] getNet] [pin_arrival $name/Y] $distance]
    }
  }
  return $candidates
}

# in each round every branch more than the tolerance from the free-running registers' mean moves to the net from
# which its sinks arrive nearest that mean; its delay below its own wire is read as it stands, and its wire is
# reckoned by length. Only the entry and root nets may be joined from afar, since a long branch on an inner net delays
# every register below that net.
for {set round 0} {$round < $cts(branch_rounds)} {incr round} {
  update_clock_timing
  set means [register_means]
  set reference [lindex [dict get $means ""] 0]
  set moved 0
  foreach {input gates} $branches {
    set arrival [branch_arrival $gates $means]
    puts [format "branch %s on %s: sinks at %.1f ps against %.1f ps" [[$input getInst] getName] [[$input getNet] getName] \
      $arrival $reference]
    if {abs($arrival - $reference) <= $cts(branch_tolerance)} {
      continue
    }
    set hook [[$input getNet] getFirstOutput]
    set hook_arrival [pin_arrival [[$hook getInst] getName]/[[$hook getMTerm] getName]]
    lassign [[$hook getInst] getLocation] hook_x hook_y
    lassign [[$input getInst] getLocation] x y
    set own [expr {$arrival - $hook_arrival - $cts(branch_wire_delay) * (abs($hook_x - $x) + abs($hook_y - $y)) / $dbu}]
    set best 1e18
    foreach candidate [branch_candidates $x $y] {
      lassign $candidate net net_arrival distance
      set cost [expr {abs($net_arrival + $cts(branch_wire_delay) * $distance + $own - $reference) + $cts(branch_distance_cost) * $distance}]
      if {$cost < $best} {
        set best $cost
        set pick $net
      }
    }
    if {$pick ne [$input getNet]} {
      $input disconnect
      $input connect $pick
      incr moved
    }
  }
  if {!$moved} {
    break
  }
}
# a trunk whose registers still arrive late has its gates upsized, a step a round, since no net offers an earlier start
proc upsize_late_gates {branches} {
  set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L}
  for {set round 0} {$round < [llength $gate_sizes] - 1} {incr round} {
    update_clock_timing
    set means [register_means]
    set reference [lindex [dict get $means ""] 0]
    set upsized 0
    foreach {input gates} $branches {
      if {[branch_arrival $gates $means] - $reference <= $::cts(branch_tolerance)} {
        continue
      }
      foreach gate $gates {
        set step [lsearch $gate_sizes [[$gate getMaster] getName]]
        if {$step >= 0 && $step < [llength $gate_sizes] - 1} {
          $gate swapMaster [[ord::get_db] findMaster [lindex $gate_sizes [expr {$step + 1}]]]
          incr upsized
        }
      }
    }
    puts "clock gates upsized on late trunks: $upsized"
    if {!$upsized} {
      break
    }
  }
}
upsize_late_gates $branches

# a trunk that is still late on the root net, while the entry net would make it early, is tried fed from the entry
# net instead: through one buffer beside the entry buffer, which then drives the trunk's wire, at each of the feed
# sizes, or through that buffer and a second one halfway to the trunk, at the smallest size; the gates at their two
# smallest sizes each time. It keeps the choice that gives the core clock's registers the least spread, the root net
# among them; of choices within 1 ps of spread, the one whose registers come nearest the free-running mean. The entry
# net alone can leave such a trunk far earlier than the register tree's own spread, and one feed buffer still outside
# it, so the second stage is offered too.
set feed_gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L}
set root_net [[$root_buffer findITerm Y] getNet]
lassign [$entry_buffer getLocation] entry_x entry_y
proc feed_choice {gates} {
  update_clock_timing
  set means [register_means]
  set reference [lindex [dict get $means ""] 0]
  set arrival [branch_arrival $gates $means]
  return [list [register_spread] [expr {abs($arrival - $reference)}] $arrival $reference]
}
proc better_choice {candidate best} {
  lassign $candidate spread error
  lassign $best best_spread best_error
  return [expr {$spread < $best_spread - 1.0 || ($spread <= $best_spread + 1.0 && $error < $best_error)}]
}
foreach {input gates} $branches {
  if {[$input getNet] ne $root_net || [string match clkbuf_trunk_macros_* [[$input getInst] getName]]} {
    continue
  }
  set trunk_name [[$input getInst] getName]
  set choice [feed_choice $gates]
  lassign $choice spread error arrival reference
  if {$arrival - $reference <= $cts(branch_tolerance)} {
    continue
  }
  puts [format "branch %s on %s: register spread %.1f ps, sinks at %.1f ps against %.1f ps" $trunk_name \
    [$root_net getName] [lindex $choice 0] [lindex $choice 2] [lindex $choice 3]]
  set original_sizes {}
  foreach gate $gates {
    lappend original_sizes [[$gate getMaster] getName]
  }
  set best [list {*}[lrange $choice 0 1] root $original_sizes]
  # the feed line: one buffer beside the entry buffer, and for a second stage one more halfway to the trunk
  lassign [[$input getInst] getLocation] trunk_x trunk_y
  set feeds {}
  set feed_nets {}
  foreach stage {0 1} {
    set feed_net [odb::dbNet_create $block clknet_feed_${stage}_$trunk_name]
    $feed_net setSigType CLOCK
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cts(feed_buffers) 0]] clkbuf_feed_${stage}_$trunk_name]
    if {$stage == 0} {
      $feed setLocation $entry_x [expr {$entry_y + $site_height}]
    } else {
      $feed setLocation [expr {($entry_x + $trunk_x) / 2}] [expr {($entry_y + $trunk_y) / 2 / $site_height * $site_height}]
    }
    $feed setPlacementStatus PLACED
    [$feed findITerm Y] connect $feed_net
    lappend feeds $feed
    lappend feed_nets $feed_net
  }
  lassign $feeds first second
  lassign $feed_nets first_net second_net
  [$first findITerm A] connect $entry_net
  $input disconnect
  foreach stages {1 2} {
    if {$stages == 1} {
      [$second findITerm A] disconnect
      $input disconnect
      $input connect $first_net
      set sizes_to_try $cts(feed_buffers)
    } else {
      [$second findITerm A] connect $first_net
      $input disconnect
      $input connect $second_net
      set sizes_to_try [lindex $cts(feed_buffers) 0]
    }
    foreach feed_size $sizes_to_try {
      $first swapMaster [[ord::get_db] findMaster $feed_size]
      $second swapMaster [[ord::get_db] findMaster $feed_size]
      foreach gate_size $feed_gate_sizes {
        foreach gate $gates {
          $gate swapMaster [[ord::get_db] findMaster $gate_size]
        }
        set choice [feed_choice $gates]
        puts [format "branch %s fed by %d %s, gates %s: register spread %.1f ps, sinks at %.1f ps against %.1f ps" \
          $trunk_name $stages $feed_size $gate_size [lindex $choice 0] [lindex $choice 2] [lindex $choice 3]]
        if {[better_choice $choice $best]} {
          set best [list {*}[lrange $choice 0 1] $stages $feed_size [lrepeat [llength $gates] $gate_size]]
        }
      }
    }
  }
  if {[llength $best] == 4} {
    lassign $best spread error feed_size sizes
    set stages 0
  } else {
    lassign $best spread error stages feed_size sizes
  }
  foreach gate $gates size $sizes {
    $gate swapMaster [[ord::get_db] findMaster $size]
  }
  $input disconnect
  [$second findITerm A] disconnect
  if {$stages == 0} {
    $input connect $root_net
    foreach feed $feeds feed_net $feed_nets {
      odb::dbInst_destroy $feed
      odb::dbNet_destroy $feed_net
    }
    puts "branch $trunk_name stays on [$root_net getName]"
  } else {
    $first swapMaster [[ord::get_db] findMaster $feed_size]
    if {$stages == 1} {
      $input connect $first_net
      odb::dbInst_destroy $second
      odb::dbNet_destroy $second_net
    } else {
      $second swapMaster [[ord::get_db] findMaster $feed_size]
      [$second findITerm A] connect $first_net
      $input connect $second_net
    }
    puts "branch $trunk_name fed from [$entry_net getName] by $stages $feed_size, gates [lindex $sizes 0]"
  }
}

# The nets above the branches are laid where the branches need them, so a load can stand far from its driver: the
# steering trunk 121 um from the entry buffer, the root buffer 70 um from it, a gated trunk 95 um from the root, each
# over the clock-path limit on the route. Each load of the entry, root, trunk and feed nets farther than the clock reach
# from its driver takes a lead buffer halfway along, so that neither half of the run exceeds the reach. A lead on the
# root's input delays every register of the free-running tree alike; one on a trunk delays that branch alone, and the
# late trunks' gates are upsized again with the leads in place.
set lead_nets [list $entry_net $root_net {*}$macro_trunk_nets]
foreach net [$block getNets] {
  if {[string match clknet_trunk_* [$net getName]] || [string match clknet_feed_* [$net getName]]} {
    lappend lead_nets $net
  }
}
set leads 0
foreach net [lsort -unique $lead_nets] {
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [far_loads $net $driver] {
    set load [$iterm getInst]
    lassign [$load getLocation] x y
    set lead [new_clock_buffer $cts(lead_buffer) lead_$leads [expr {($driver_x + $x) / 2}] \
      [expr {($driver_y + $y) / 2 / $site_height * $site_height}]]
    $iterm disconnect
    $iterm connect [[$lead findITerm Y] getNet]
    [$lead findITerm A] connect $net
    puts [format "lead buffer for %s, %.1f um from %s" [$load getName] [clock_distance $driver $load] [$driver getName]]
    incr leads
  }
}
puts "lead buffers on the nets above the branches: $leads"
upsize_late_gates $branches

repair_clock_slew
update_clock_timing
set means [register_means]
set reference [lindex [dict get $means ""] 0]
foreach {input gates} $branches {
  puts [format "branch %s on %s: sinks at %.1f ps against %.1f ps" [[$input getInst] getName] [[$input getNet] getName] \
    [branch_arrival $gates $means] $reference]
}

# the ICGx5 gives its 25 fF macro clock pin 68 to 72 ps at SS, over the constraints' 65 ps clock-path limit. The larger
# gate goes in only now, once the branches are balanced, because its 5.7 fF clock input, where the ICGx5 has 2.1 fF,
# changes the macros' branch enough to move its trunk in balancing.
foreach gate $macro_gates {
  $gate swapMaster [[ord::get_db] findMaster $cts(macro_gate)]
}
update_clock_timing
set means [register_means]
puts [format "macro clock gates at %s: macro pins at %.1f ps against %.1f ps" $cts(macro_gate) \
  [branch_arrival $macro_gates $means] [lindex [dict get $means ""] 0]]

set_placement_padding -global -left 0 -right 0
detailed_placement

# the chains follow the clock leaves, so that most shift paths stay within one leaf
stitch_chains leaf
read_constraints func
set_max_transition $cts(max_clock_slew) -clock_path [all_clocks]
check_constrained
estimate_parasitics -placement

# the tree's own slew target at SS on every pin of the clock network, register and macro clock pins apart from the
# buffer and gate pins above them
set slow_clock_pins [dict create sinks 0 tree 0]
set worst_clock_slew [dict create sinks {0.0 ""} tree {0.0 ""}]
foreach name [clock_network_pins] {
  set pin [clock_network_pin $name]
  set kind tree
  set lib_port [$pin liberty_port]
  if {$lib_port ne "NULL" && [get_property $lib_port is_register_clock]} {
    set kind sinks
  } elseif {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    set kind sinks
  }
  set slew [pin_slew $pin]
  if {$slew > [lindex [dict get $worst_clock_slew $kind] 0]} {
    dict set worst_clock_slew $kind [list $slew $name]
  }
  if {$slew > $cts(max_clock_slew)} {
    dict incr slow_clock_pins $kind
  }
}
foreach kind {sinks tree} label {"register and macro clock pins" "tree buffer and gate pins"} {
  puts [format "%s over the tree's %.0f ps slew target: %d, worst %.1f ps at %s" $label $cts(max_clock_slew) \
    [dict get $slow_clock_pins $kind] {*}[dict get $worst_clock_slew $kind]]
}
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
