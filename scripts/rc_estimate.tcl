# Global-route estimate of the 500 worst setup endpoints at SS on a global-route database, with the layer RC of a
# given file in place of the technology set-up's, as the global-route stage writes them (5_1_worst_endpoints.txt).
# With CLOCK_RC, the clock nets take a second global-route estimate under that file's layer RC, which replaces the
# first on them alone.
# ODB=... RC=... [CLOCK_RC=... PYTHON=...] OUT=... BUILD=... TECH_DIR=... openroad -no_init -exit scripts/rc_estimate.tcl
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

# the slow corner alone: with a second corner defined, read_spef dropped the estimate of every other net
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::tech(libs_slow) {
  read_liberty $lib
}
read_db $::env(ODB)
# as in the global-route stage, wires are estimated before the constraints pick the register nearest the mean clock
# arrival for the port delays; read_constraints sources the technology set-up's rc.tcl, so the study's file comes later
source $::env(TECH_DIR)/rc.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal M2-$route(max_layer) -clock M5-$route(max_layer)
file mkdir $::env(OUT)

if {[info exists ::env(CLOCK_RC)] && $::env(CLOCK_RC) ne ""} {
  source $::env(CLOCK_RC)
  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets [$net getName]
    }
  }
  if {![llength $clock_nets]} {
    error "no clock net in $::env(ODB)"
  }
  set names [open $::env(OUT)/clock_nets.txt w]
  puts $names [join $clock_nets \n]
  close $names
  estimate_parasitics -global_routing -spef_file $::env(OUT)/estimate_all.spef
  exec $::env(PYTHON) [file dirname [info script]]/spef_nets.py $::env(OUT)/estimate_all.spef $::env(OUT)/clock_nets.txt \
    $::env(OUT)/clock_nets.spef
  file delete $::env(OUT)/estimate_all.spef
}

source $::env(RC)
estimate_parasitics -global_routing
if {[info exists ::env(CLOCK_RC)] && $::env(CLOCK_RC) ne ""} {
  read_spef $::env(OUT)/clock_nets.spef
}

set report [open $::env(OUT)/5_1_worst_endpoints.txt w]
puts $report "# endpoint arrival_ps required_ps slack_ps (slow corner, global-route estimate under $::env(RC))"
foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "%s %.2f %.2f %.2f" [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end data_arrival_time]] \
    [sta::time_sta_ui [$path_end data_required_time]] [sta::time_sta_ui [$path_end slack]]]
}
close $report
