# Parasitics of a routed level, with or without its metal fill

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_lef $lef_dir/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Cut resistances, which sign-off takes from the technology LEF
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "cut [$layer getName] [$layer getResistance]"
  }
}

# Fill as the shapes of one special net. The extraction reads a special net
# only as a supply: one typed SIGNAL was left out altogether, so the net is
# typed GROUND and joined to nothing. Every wire's coupling to the fill is
# then counted as grounded capacitance, the bound for delay.
if {[info exists ::env(FILL)] && $::env(FILL) ne ""} {
  set net [odb::dbNet_create $block FILL_ESTIMATE]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set stream [open $::env(FILL)]
  set lines [split [read $stream] "\n"]
  close $stream
  set declared -1
  set count 0
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$} $line -> name x0 y0 x1 y1]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "$::env(FILL) line $number: $name is no routing layer"
      }
      odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 FILLWIRE
      incr count
    } elseif {[regexp {^FILLS (\d+) ;$} $line -> declared]} {
    } elseif {$line ni {"END FILLS" ""}} {
      error "$::env(FILL) line $number: unparsed line"
    }
  }
  if {$count != $declared} {
    error "$::env(FILL): $count rectangles, and its header declares $declared"
  }
  puts "fill rectangles $count"
}

# The kit's nominal rules; the corners scale the capacitance afterwards
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
