# Global-route estimate at SS of the global-route stage's listed setup endpoints (5_1_worst_endpoints.txt) on its
# database, with the layer RC of a given file in place of the technology set-up's; each line adds the stage's own
# slack, by which the check picks its 500.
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

# the endpoints are the global-route stage's own list, so that the study compares the same paths as the check; an
# endpoint listed twice keeps its worst path
set source [open $::env(BUILD)/5_1_worst_endpoints.txt]
set report [open $::env(OUT)/5_1_worst_endpoints.txt w]
puts $report "# endpoint arrival_ps required_ps slack_ps (slow corner, global-route estimate under $::env(RC), on the stage's endpoints)"
set timed 0
foreach line [split [read $source] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  set endpoint [lindex $line 0]
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    set pin [get_ports -quiet $endpoint]
  }
  if {$pin eq ""} {
    error "endpoint $endpoint of the stage's list is not in $::env(ODB)"
  }
  set path_end [lindex [find_timing_paths -path_delay max -to $pin -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    error "no path to $endpoint"
  }
  puts $report [format "%s %.2f %.2f %.2f %s" $endpoint [sta::time_sta_ui [$path_end data_arrival_time]] \
    [sta::time_sta_ui [$path_end data_required_time]] [sta::time_sta_ui [$path_end slack]] [lindex $line 3]]
  incr timed
}
close $source
close $report
if {!$timed} {
  error "the stage's list $::env(BUILD)/5_1_worst_endpoints.txt holds no endpoint"
}
