# The clock network: each clock source port and, through every cell that the clock enters on a pin that is not a
# register's clock pin (a buffer, an inverter, a clock gate's CLK), the pins of the nets that cell drives; register and
# macro clock pins end it. Returns a list of pin names as the timer reads them, and the source ports by name; a clock
# whose source is not a port is an error, since the trace starts only from ports.
proc clock_network_pins {} {
  set block [ord::get_db_block]
  set names [dict create]
  set nets {}
  foreach clock [all_clocks] {
    foreach source_pin [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source_pin]]
      if {$bterm eq "NULL"} {
        error "clock [get_property $clock full_name] has a source that is not a port: [get_full_name $source_pin]"
      }
      dict set names [$bterm getName] 1
      lappend nets [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set names "[$inst getName]/[[$iterm getMTerm] getName]" 1
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set lib_pin [get_lib_pins -quiet [[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
      if {[llength $lib_pin] && [get_property [lindex $lib_pin 0] is_register_clock]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          dict set names "[$inst getName]/[[$out getMTerm] getName]" 1
          lappend nets [$out getNet]
        }
      }
    }
  }
  return [dict keys $names]
}

# the timer's pin for a name that clock_network_pins gives, or NULL
proc clock_network_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set port [sta::find_port $name]
    if {$port eq "NULL" || $port eq ""} {
      return NULL
    }
    set pin [sta::get_port_pin $port]
  }
  return $pin
}

# the worse of a pin's rising and falling slew at the loaded corner
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
