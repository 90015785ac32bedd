# Session setup shared by the OpenROAD stages

set level $::env(LEVEL)
set design $::env(DESIGN)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

set_thread_count $::env(THREADS)

# Physical views, for a stage that starts from the netlist
proc read_views {} {
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  foreach macro $::env(SRAMS) {
    read_lef $::sram_dir/lef/$macro.lef
  }
  foreach block $::env(BLOCKS) {
    read_lef $block.lef
  }
}

# Timing views, by default at the slow and fast corners
set stdcell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc read_timing_views {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::platform/lib/sg13g2_stdcell_[dict get $::stdcell_corner $corner].lib
    foreach macro $::env(SRAMS) {
      read_liberty -corner $corner $::sram_dir/lib/${macro}_[dict get $::sram_corner $corner].lib
    }
    foreach block $::env(BLOCKS) {
      read_liberty -corner $corner $block.$corner.lib
    }
  }
}

# Constraints
# Any warning while reading, such as a name that matches nothing, stops the stage.
proc read_constraints {mode} {
  utl::teeStringBegin
  read_sdc constraints/$::design.$mode.sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $messages warning]} {
    utl::error FLW 100 "constraints/$::design.$mode.sdc: $warning"
  }
}

# Checkpoint of an earlier stage with its constraints
proc load_checkpoint {stage {corners {slow fast}} {mode func}} {
  read_timing_views $corners
  read_db $::build/$stage.odb
  read_constraints $mode
  source $::platform/setRC.tcl
  scale_slow_capacitance $corners
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# Estimated wire capacitance at the slow corner
# The platform's layer values come from small designs. On the routed lane of run lane-full-first, nets estimated
# above 0.05 pF from their global routes had 1.37 to 1.44 times that capacitance once extracted and scaled as
# sign-off scales the slow corner (the nets that cross the macro band by the west channel among them), while short
# nets were overestimated. The slow corner's estimates are scaled by ESTIMATE_CAP_SCALE, so that repair at
# placement and global route sees the long nets' slew and delay; the fast corner keeps the platform's values,
# which leave its hold estimates on the pessimistic side for the short nets. At 1.40 the lane of run
# lane-routed-fourth met setup once routed (+0.154 and +1.546 ns against -1.101 and -2.047 ns), and the lane of run
# lane-routed-fifth met setup and hold at sign-off after the finish stage's full repair; the top stays at 1.00
# before its routing stage, which passes its own scale (ROUTE_CAP_SCALE, flow/route.tcl) as the second argument.
proc scale_slow_capacitance {corners {scale ""}} {
  if {$scale eq ""} {
    set scale [expr {[info exists ::env(ESTIMATE_CAP_SCALE)] ? $::env(ESTIMATE_CAP_SCALE) : 1.0}]
  }
  if {$scale == 1.0 || "slow" ni $corners} {
    return
  }
  set file [open $::platform/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  set count 0
  foreach line $lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
      set_layer_rc -corner slow -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
      incr count
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
      set_wire_rc -corner slow -$kind -resistance $res -capacitance [expr {$cap * $scale}]
      incr count
    }
  }
  if {$count != 7} {
    utl::error FLW 106 "Expected five layers and two wire kinds in the platform's setRC.tcl, found $count."
  }
  utl::info FLW 107 "Slow-corner wire capacitance estimates scaled by $scale."
}

# Mean position of a list of pins, in database units
proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Lowest, highest and westmost edges of the level's macros, in database units
proc macro_extent {} {
  set bottom ""
  set top ""
  set west ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set bottom [expr {$bottom eq "" ? [$box yMin] : min($bottom, [$box yMin])}]
      set top [expr {$top eq "" ? [$box yMax] : max($top, [$box yMax])}]
      set west [expr {$west eq "" ? [$box xMin] : min($west, [$box xMin])}]
    }
  }
  return [list $bottom $top $west]
}

proc write_checkpoint {stage} {
  write_db $::build/$stage.odb
}

# Worst slack of one clock's endpoints at one corner
proc worst_slack {delay scene clock} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -to $clock] {
    set slack [sta::path_end_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_clock_slack {when} {
  foreach clock [all_clocks] {
    utl::info FLW 131 [format "%s, %s: setup slack %.3f ns at the slow corner, hold slack %.3f ns at the fast corner." \
      $when [get_name $clock] [worst_slack max slow $clock] [worst_slack min fast $clock]]
  }
}

# Routing congestion per gcell from the GUI's heat map, as a count of full gcells and the fullest ten
proc report_hot_gcells {csv_file} {
  set file [open $csv_file]
  gets $file
  set cells {}
  set full 0
  while {[gets $file line] >= 0} {
    lassign [split $line ","] x0 y0 x1 y1 value
    lappend cells [list $value $x0 $y0]
    if {$value >= 100.0} {
      incr full
    }
  }
  close $file
  utl::info FLW 150 [format "Congestion: %d of %d gcells at or over capacity." $full [llength $cells]]
  foreach cell [lrange [lsort -real -decreasing -index 0 $cells] 0 9] {
    lassign $cell value x y
    utl::info FLW 151 [format "Congestion %.0f%% at (%.0f, %.0f) um." $value $x $y]
  }
}
