set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(TECH_DIR)
file mkdir $out

set vts {L SL}
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vts {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source [file join [file dirname [info script]] settings.tcl]
set macro_lef $platform/lef/$floorplan(macro_master).lef
set macro_lib $platform/lib/NLDM/$floorplan(macro_master).lib

proc libs {platform vts corner} {
  set files {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib.gz]
    }
    lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_2*.lib]
  }
  return [lsort $files]
}

foreach lef $lefs {
  read_lef $lef
}
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set masters [$master getName] [$master getType]
  }
}

proc matching {masters patterns} {
  set found {}
  foreach name [dict keys $masters] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort $found]
}

# kit default don't-use, as the platform's config.mk sets it
set kit_patterns {}
set config [open $platform/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> words]} {
    lappend kit_patterns {*}$words
  }
}
close $config
if {![llength $kit_patterns]} {
  error "no DONT_USE_CELLS found in $platform/config.mk"
}

# project additions, all of which the kit allows
# DFFHQx4 has no scan twin; negative-edge, set/reset flops and latches have no place in this design
set own_patterns {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*}
set dont_use_patterns [concat $kit_patterns $own_patterns]
set dont_use [matching $masters $dont_use_patterns]

proc usable {names dont_use} {
  set kept {}
  foreach name $names {
    if {$name ni $dont_use} {
      lappend kept $name
    }
  }
  return $kept
}

# clock tree cells, LVT only so that the tree never counts against the SLVT cap
set clock_buffers [usable [matching $masters {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}] $dont_use]
set clock_inverters [usable [matching $masters {CKINVDCx*_ASAP7_75t_L}] $dont_use]
set hold_buffers [usable [matching $masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L}] $dont_use]

# the kit's delay cells give two to three times a small buffer's delay for its area, which cuts the number of hold
# cells that crowd M2; the platform's *xp* pattern bars them, so they stay on the don't-use list and the stages
# free them only for hold repair, where no other repair can take one as a signal buffer
lappend hold_buffers {*}[matching $masters {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
set fillers {}
foreach vt $vts {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    if {[dict exists $masters ${cell}_ASAP7_75t_$vt]} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
}
set taps [matching $masters {TAPCELL_ASAP7_75t_L}]
foreach {name list} [list clock_buffers $clock_buffers clock_inverters $clock_inverters hold_buffers $hold_buffers fillers $fillers taps $taps] {
  if {![llength $list]} {
    error "empty $name list"
  }
}

set tcl [open $out/tech.tcl w]
puts $tcl "set ::tech(lefs) [list [concat $lefs [list $macro_lef]]]"
puts $tcl "set ::tech(libs_slow) [list [concat [libs $platform $vts SS] [list $macro_lib]]]"
puts $tcl "set ::tech(libs_fast) [list [concat [libs $platform $vts FF] [list $macro_lib]]]"
puts $tcl "set ::tech(libs_typical) [list [concat [libs $platform $vts TT] [list $macro_lib]]]"
puts $tcl "set ::tech(dont_use) [list $dont_use]"
puts $tcl "set ::tech(clock_buffers) [list $clock_buffers]"
puts $tcl "set ::tech(clock_inverters) [list $clock_inverters]"
puts $tcl "set ::tech(hold_buffers) [list $hold_buffers]"
puts $tcl "set ::tech(fillers) [list $fillers]"
puts $tcl "set ::tech(tap) [lindex $taps 0]"
puts $tcl "set ::tech(slvt_cap) 0.28"
close $tcl

set mk [open $out/tech.mk w]
puts $mk "TECH_DONT_USE = $dont_use_patterns"
puts $mk "TECH_CLOCK_BUFFERS = $clock_buffers"
puts $mk "TECH_HOLD_BUFFER = [lindex $hold_buffers 0]"
puts $mk "TECH_FILLERS = $fillers"
close $mk

foreach {name list} [list dont_use $dont_use clock_cells [concat $clock_buffers $clock_inverters] hold_buffers $hold_buffers fillers $fillers] {
  set file [open $out/$name.txt w]
  puts $file [join $list \n]
  close $file
}

# layer RC
# Capacitance: M1 to M7 take the kit's setRC.tcl, which is fitted to OpenRCX on its extraction rules; M1's capacitance
# there is a placeholder, so M1 takes M2's. M8 and M9 carry only power; setRC.tcl lacks them, so they take M7's.
# Resistance: every layer takes the extraction rules' own wire resistance, which the extraction after routing uses.
# setRC.tcl's resistance is higher on M1 to M4 (M2 0.0462 against the rules' 0.0297 kohm/um, M3 0.0363 against 0.0313,
# M4 0.0203 against 0.0180). With setRC.tcl's resistance the RC correlation check found 39 of its 500 endpoints over
# 5% on release 1.1's first build (7.52% worst, run freeze-6), most of them through long M2 to M4 nets; the same
# route's estimate with the rules' resistance leaves one over (6.34%, run rc-study-1), and the second build, made with
# it, five (7.89%, run freeze-7). The vias keep setRC.tcl's resistance, since the rules have none.
set layer_rc {}
set via_rc {}
set rc_source [open $platform/setRC.tcl]
foreach line [split [read $rc_source] \n] {
  if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
    dict set layer_rc $layer [list $r $c]
  } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> via r]} {
    dict set via_rc $via $r
  } else {
    regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> signal_r signal_c
  }
}
close $rc_source
dict set layer_rc M1 [list [lindex [dict get $layer_rc M1] 0] [lindex [dict get $layer_rc M2] 1]]

set rules [open $platform/rcx_patterns.rules]
set text [read $rules]
close $rules
foreach layer {8 9} {
  dict set layer_rc M$layer [list 0 [lindex [dict get $layer_rc M7] 1]]
}
foreach layer {1 2 3 4 5 6 7 8 9} {
  if {![regexp "Metal $layer RESOVER 0\\s*\\nDIST count \\d+ width \\S+\\s*\\n\\S+ \\S+ \\S+ (\\S+)" $text -> r]} {
    error "no M$layer resistance in the extraction rules"
  }
  if {![dict exists $layer_rc M$layer]} {
    error "no RC for M$layer"
  }
  dict set layer_rc M$layer [list $r [lindex [dict get $layer_rc M$layer] 1]]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![dict exists $layer_rc $layer]} {
    error "no RC for $layer"
  }
}

set rc [open $out/rc.tcl w]
dict for {layer values} $layer_rc {
  puts $rc "set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]"
}
dict for {via r} $via_rc {
  puts $rc "set_layer_rc -via $via -resistance $r"
}
# the signal estimate stays the kit's fitted mean; the tree runs on M5 to M7, so the clock estimate is M5's own
puts $rc "set_wire_rc -signal -resistance $signal_r -capacitance $signal_c"
puts $rc "set_wire_rc -clock -layer M5"
close $rc
puts "tech set-up written to $out: [llength $dont_use] don't-use cells, [llength $clock_buffers] clock buffers"
