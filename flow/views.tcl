source [file join [file dirname [info script]] common.tcl]

# one corner a session, since with several corners loaded the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::tech(libs_$corner) {
  read_liberty $lib
}
read_db $build/final.odb
read_spef $build/5_3_eco.spef

# the sign-off constraints as they stand, with the tree built
set ::clock_tree_built 1
read_sdc $root/constraints/ibp_func.sdc

# ideal drive at the inputs, because the timing model would otherwise count the port driver into every arc
set_drive 0 [all_inputs]
write_timing_model -library_name ibp_$corner $views/ibp_$corner.lib
puts "timing view written for $corner"

if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/ibp_func.sdc
  write_abstract_lef -bloat_occupied_layers $views/ibp.lef
  file copy -force $build/final.v $views/ibp.v
  file copy -force $build/5_3_eco.spef $views/ibp.spef
  file copy -force $build/final.gds $views/ibp.gds
}
