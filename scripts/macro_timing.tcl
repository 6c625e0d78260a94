source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

# one corner a session: setup at SS, hold at FF
set corner $::env(CORNER)
set delay [expr {$corner eq "slow" ? "max" : "min"}]
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::tech(libs_$corner) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_constraints func
read_spef $::env(SPEF)

set macro_cells {}
foreach inst [macros] {
  lappend macro_cells [get_cells [$inst getName]]
}
if {![llength $macro_cells]} {
  error "MACRO TIMING FAIL: no macros"
}

# worst path out of the macros' read ports and into their write ports
foreach {direction option} {out -from into -to} {
  set ends [find_timing_paths $option $macro_cells -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "MACRO TIMING FAIL: no path $direction of the macros at $corner"
  }
  set end [lindex $ends 0]
  set start [get_full_name [[[$end path] start_path] pin]]
  puts [format "macro %s at %s, %s: slack %.1f ps, %s to %s" [expr {$delay eq "max" ? "setup" : "hold"}] $corner \
    $direction [sta::time_sta_ui [$end slack]] $start [get_full_name [$end pin]]]
  report_checks $option $macro_cells -path_delay $delay -format full_clock_expanded -digits 1
}
