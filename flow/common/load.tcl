# Libraries and the stage's starting database

# The platform's views of the kit, which sign-off reads too
set lef_dir $::env(PLATFORM_DIR)/lef
set lib_dir $::env(PLATFORM_DIR)/lib
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set results $::env(RESULTS_DIR)
file mkdir $results
set_thread_count $threads

# Technology and cells
if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_lef $lef_dir/sg13g2_tech.lef
  read_lef $lef_dir/sg13g2_stdcell.lef
  read_lef $lef_dir/$sram_master.lef
  if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) {
      read_lef $lef
    }
  }
}

# Timing views, of one corner or, with CORNERS, of several as separate
# corners. The SRAM's Liberty comes from the kit, because the platform's copy
# gives A_DOUT a max_capacitance of "6.4e-14" (pF), which every load breaks.
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corners $corner
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  define_corners {*}$corners
}
foreach view_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  set corner_suffix [dict get {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
    typ {typ_1p20V_25C typ_1p20V_25C}
  } $view_corner]
  read_liberty {*}$corner_option $lib_dir/sg13g2_stdcell_[lindex $corner_suffix 0].lib
  read_liberty {*}$corner_option $sram_lib_dir/${sram_master}_[lindex $corner_suffix 1].lib
}
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}

# Netlist
if {![info exists ::env(IN_DB)]} {
  read_verilog $::env(NETLIST)
  link_design $design
}

# Wire parasitics for estimates. The tree and the SRAM clock branches are
# tuned on the platform's figures; stages from global routing on set
# signoff_rc first and take sign-off's via resistances and corner scaling.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists signoff_rc]} {
  source [file dirname [info script]]/rc.tcl
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
