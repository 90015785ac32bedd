# Check of a level's hand-off constraints in plain OpenSTA on the hand-off views

set design $::env(DESIGN)
set build $::env(BUILD)
set mode $::env(VIEW_MODE)
set corner $::env(CORNER)
set constraints $build/routed/$design.$mode.$corner.sdc
set reference_table $build/routed/$design.$mode.$corner.port_timing

source flow/sta_read.tcl

# Views
set stdcell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_checked "Liberty" {
  read_liberty [need_file $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $stdcell_corner $corner].lib]
  foreach macro $::env(SRAMS) {
    read_liberty [need_file $::env(SRAM_DIR)/lib/${macro}_[dict get $sram_corner $corner].lib]
  }
  foreach block $::env(BLOCKS) {
    read_liberty [need_file $block.$corner.lib]
  }
}
read_checked "netlist" {
  read_verilog [need_file $build/routed/$design.v]
  link_design $design
}
read_checked "parasitics" {
  read_spef [need_file $build/final.$corner.spef]
}
read_checked $constraints {
  read_sdc [need_file $constraints]
}
set_operating_conditions -analysis_type on_chip_variation
# The two clocks are unrelated and every path between them has a bound of its own.
suppress_msg 1010

# Comparison with the source constraints on the routed database
# A port or clock whose worst slack differs by more than 0.5 ps fails, and so does one that is timed in only one
# of the sessions. The written figures are rounded to 0.1 ps.
source flow/port_timing.tcl
set file [open [need_file $reference_table]]
set reference {}
foreach line [split [string trim [read $file]] "\n"] {
  dict set reference [lrange $line 0 2] [lindex $line 3]
}
close $file

set compared 0
set failures 0
set largest 0.0
foreach line [port_timing] {
  set key [lrange $line 0 2]
  set slack [lindex $line 3]
  if {![dict exists $reference $key]} {
    puts "FAIL  $key: not in $reference_table"
    incr failures
    continue
  }
  set expected [dict get $reference $key]
  dict unset reference $key
  if {$slack eq "none" || $expected eq "none"} {
    if {$slack ne $expected} {
      puts "FAIL  $key: slack $slack here, $expected under the source constraints"
      incr failures
    }
    continue
  }
  set difference [expr {abs($slack - $expected)}]
  set largest [expr {max($largest, $difference)}]
  incr compared
  if {$difference > 0.0005} {
    puts "FAIL  $key: slack $slack ns here, $expected ns under the source constraints"
    incr failures
  }
}
foreach key [dict keys $reference] {
  puts "FAIL  $key: only in $reference_table"
  incr failures
}
puts [format "%s, %s mode, %s corner: %d slacks compared, largest difference %.4f ns, %d failures." \
  $constraints $mode $corner $compared $largest $failures]
if {$failures > 0 || $compared == 0} {
  exit 1
}
