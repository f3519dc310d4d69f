# Wire parasitics for estimates, matched to sign-off's extraction
#
# Sign-off extracts with the technology LEF's via resistances and scales the
# kit's nominal capacitance by 1.12 at the slow corner and 0.88 at the fast
# one. The platform's RC file gives vias a tenth of the LEF's resistance and
# one capacitance for every corner, which left the flow's clock paths up to
# 30 ps a stage faster than sign-off's and its fast-corner hold 20 to 45 ps
# better. Its figures are therefore read from the file and set again per
# corner, over the platform's.
set rc_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Cut resistances from the technology LEF, in ohms a cut
set via_resistances {}
set lef [open $lef_dir/sg13g2_tech.lef]
set layer_name ""
set layer_type ""
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer_name]} {
    set layer_type ""
  } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> layer_type]} {
  } elseif {$layer_type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set via_resistances $layer_name $ohms
  }
}
close $lef

# The platform's layer and wire figures, as commands with their arguments
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_commands {}
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*-capacitance.*)$} $line -> command arguments]} {
    lappend rc_commands $command $arguments
  }
}
close $rc_file
if {[dict size $via_resistances] < 6 || [llength $rc_commands] < 12} {
  error "wire parasitics: [dict size $via_resistances] cut layers and [expr {[llength $rc_commands] / 2}] RC lines read"
}

foreach rc_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $rc_corner] : {}}]
  set scale [dict get $rc_capacitance_scale $rc_corner]
  foreach {command arguments} $rc_commands {
    set capacitance [lindex $arguments [expr {[lsearch $arguments -capacitance] + 1}]]
    lset arguments [expr {[lsearch $arguments -capacitance] + 1}] [expr {$capacitance * $scale}]
    $command {*}$corner_option {*}$arguments
  }
  dict for {via ohms} $via_resistances {
    if {$via eq "Cont"} continue
    set_layer_rc {*}$corner_option -via $via -resistance [expr {$ohms / 1000.0}]
  }
}
