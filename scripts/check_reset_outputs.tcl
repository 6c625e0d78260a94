# no output port may follow a raw reset pin in functional mode, since the neighbours sample the outputs on clk
set root [file dirname [file dirname [file normalize [info script]]]]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$root/build/ibp/final.odb"}]
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "$root/build/ibp/tech"}]

if {![file exists $odb] || ![file exists $tech_dir/tech.tcl]} {
  puts "FAIL check_reset_outputs cannot run: missing $odb or $tech_dir/tech.tcl"
  exit 1
}
source $tech_dir/tech.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::tech(libs_slow) {
  read_liberty $lib
}
read_db $odb
read_sdc $root/constraints/ibp_func.sdc

# every path from a reset pin, exceptions set aside, to every output port
set resets [get_ports {rst_n presetn}]
set reached {}
foreach path [find_timing_paths -from $resets -to [all_outputs] -unconstrained -group_path_count 1000 -endpoint_path_count 1] {
  lappend reached [get_full_name [$path pin]]
}
if {[llength $reached]} {
  puts "FAIL check_reset_outputs: [llength $reached] outputs follow a raw reset: [lrange [lsort -unique $reached] 0 9]"
  exit 1
}
puts "PASS check_reset_outputs: no output port follows rst_n or presetn in func"
