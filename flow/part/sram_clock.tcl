# SRAMs and the registers around them, for the early SRAM clocks

proc find_srams {master} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend srams $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams
}

proc pin_arrival {pin} {
  get_property $pin arrival_max_rise
}

# Clock pins of the registers that drive an SRAM's inputs or capture its
# read data
proc sram_registers {inst} {
  set cell [get_cells [$inst getName]]
  set clock_pins {}
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  foreach pin [get_fanin -to $inputs -startpoints_only -levels 4] {
    if {[get_property $pin is_register_clock] && [get_full_name [get_cells -of_objects $pin]] ne [get_full_name $cell]} {
      dict set clock_pins [get_full_name $pin] $pin
    }
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [get_fanout -from $outputs -endpoints_only -levels 3] {
    if {[get_property $pin direction] ne "input"} continue
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  dict values $clock_pins
}

proc mean_arrival {pins} {
  set arrivals [lmap pin $pins {pin_arrival $pin}]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc sram_clock_arrival {inst} {
  pin_arrival [get_pins -of_objects [get_cells [$inst getName]] -filter "name == A_CLK"]
}

proc sram_clock_slew {inst} {
  get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == A_CLK"] slew_max
}
