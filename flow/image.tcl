# Layout picture of a level at one stage (IMAGE_STAGE: place, groute or final)

source flow/load.tcl
read_views
set stage $::env(IMAGE_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]

# Layout data for the drawing script
# Signal nets go out with their instances, so that cells with no unit in their name can take the unit of the cells
# they connect to.
set layout_file $build/${stage}_layout.txt
set stream [open $layout_file w]
puts $stream "design [$block getName]"
puts $stream "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master isBlock]} {
    set kind [expr {[$master getName] in $::env(BLOCK_MODULES) ? "partition" : "macro"}]
    puts $stream "$kind [$inst getName] $corners"
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    puts $stream "cell [$inst getName] $corners"
  }
}

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $stream "obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set terminals {}
  foreach iterm [$net getITerms] {
    lappend terminals [expr {[$iterm isOutputSignal] ? "O" : "I"}]:[[$iterm getInst] getName]
  }
  puts $stream "net [$net getName] [join $terminals]"
}
close $stream

# Picture
# Placement shows the cells by unit, global route the router's congestion, and the routed level its wires by layer.
set command [list python3 flow/layout_image.py --stage $stage --layout $layout_file --out $build/$stage.png]
if {$stage eq "groute"} {
  lappend command --congestion $build/groute_congestion.csv
}
if {$stage eq "final"} {
  lappend command --def $build/final.def
}
exec {*}$command >@ stdout 2>@ stderr
