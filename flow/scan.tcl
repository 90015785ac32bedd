# Scan insertion on the database: flop replacement and chain stitching by location

source flow/domains.tcl

set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Replace every flop by its scan twin, with the scan enable on SCE and SCD left open until stitching.
# OpenROAD's scan_replace crashes on IHP once the power grid exists, so this runs in the floorplan.
proc replace_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master_name]} {
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master_name]] $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr count
  }
  utl::info FLW 101 "Replaced $count flops by scan flops."
  return $count
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] getName] in [dict values $::scan_twins]}]
}

# A flop whose output feeds only the data input of another flop of the same clock (a synchronizer or shift
# register stage) keeps that flop as its chain successor, so no chain ends on a synchronizer's first stage and
# no first stage feeds anything but its second.
proc forced_successor {inst domain_of} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain_of [$next getName]]} {
    return ""
  }
  if {[dict get $domain_of [$next getName]] ne [dict get $domain_of [$inst getName]]} {
    return ""
  }
  return [$next getName]
}

# Clock port of each scan flop, by flop name
proc scan_domains {} {
  set domain_of {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} {
      dict set domain_of [$inst getName] [clock_root [$inst findITerm CLK]]
    }
  }
  return $domain_of
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Remove cells left driving nothing after a port was taken off their net
proc remove_dangling {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {[llength [$net getITerms]] > 1} {
      return
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set input_net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set net $input_net
  }
}

# Stitch the chains. chains is a dict from clock port to the chain indices of that domain, and each domain's
# flops are cut into its chains by location: strips across the x axis of equal flop count, each walked in
# horizontal bands, alternating direction.
proc stitch_scan_chains {chains max_length band} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set and_master [$db findMaster sg13g2_and2_1]
  set buffer_master [$db findMaster sg13g2_buf_2]
  set band_dbu [ord::microns_to_dbu $band]

  set domain_of [scan_domains]
  set unknown [dict keys [dict filter $domain_of value {}]]
  if {[llength $unknown] > 0} {
    utl::error FLW 102 "No clock port found for [llength $unknown] flops, such as [lindex $unknown 0]."
  }

  # Successor links and units that stay whole
  set successor {}
  set has_predecessor {}
  dict for {name domain} $domain_of {
    set next [forced_successor [$block findInst $name] $domain_of]
    if {$next ne "" && ![dict exists $has_predecessor $next]} {
      dict set successor $name $next
      dict set has_predecessor $next 1
    }
  }
  set units {}
  set visited {}
  foreach pass {heads rings} {
    dict for {name domain} $domain_of {
      if {[dict exists $visited $name]} {
        continue
      }
      if {$pass eq "heads" && [dict exists $has_predecessor $name]} {
        continue
      }
      set unit {}
      while {$name ne "" && ![dict exists $visited $name]} {
        dict set visited $name 1
        lappend unit $name
        set name [expr {[dict exists $successor $name] ? [dict get $successor $name] : ""}]
      }
      dict lappend units $domain [list [inst_center [$block findInst [lindex $unit 0]]] $unit]
    }
  }

  set report {}
  dict for {domain indices} $chains {
    if {![dict exists $units $domain]} {
      utl::error FLW 103 "Clock $domain has scan chains but no flops."
    }
    set domain_units [lsort -integer -index {0 0} [dict get $units $domain]]
    set total 0
    foreach unit $domain_units {
      incr total [llength [lindex $unit 1]]
    }
    set chain_count [llength $indices]
    set target [expr {($total + $chain_count - 1) / $chain_count}]
    if {$target > $max_length} {
      utl::error FLW 104 "Clock $domain has $total flops, more than $chain_count chains of $max_length."
    }

    # Strips of equal flop count along x
    # A unit that would take a strip past the chain limit starts the next strip.
    set strips {}
    set strip {}
    set filled 0
    foreach unit $domain_units {
      set size [llength [lindex $unit 1]]
      if {$filled > 0 && $filled + $size > $max_length && [llength $strips] < $chain_count - 1} {
        lappend strips $strip
        set strip {}
        set filled 0
      }
      lappend strip $unit
      incr filled $size
      if {$filled >= $target && [llength $strips] < $chain_count - 1} {
        lappend strips $strip
        set strip {}
        set filled 0
      }
    }
    lappend strips $strip

    foreach index $indices strip $strips {
      set keyed {}
      foreach unit $strip {
        lassign [lindex $unit 0] x y
        set row [expr {$y / $band_dbu}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [lindex $unit 1]]
      }
      set order {}
      foreach item [lsort -integer -index 1 $keyed] {
        lappend order $item
      }
      set flops {}
      foreach item [lsort -integer -index 0 $order] {
        lappend flops {*}[lindex $item 2]
      }
      if {[llength $flops] > $max_length} {
        utl::error FLW 105 "Chain $index has [llength $flops] flops, more than $max_length."
      }

      # Chain input, through a port buffer as at every other input
      # The port buffers leave a port without loads alone, so the chain's own buffer is added where there is none.
      set scan_in [$block findBTerm "scan_in\[$index\]"]
      set port_net [$scan_in getNet]
      if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $port_net
      }
      set net ""
      foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          set net [[[$iterm getInst] findITerm X] getNet]
          break
        }
      }
      if {$net eq ""} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
        [$buffer findITerm A] connect $port_net
        set net [odb::dbNet_create $block "scan_in_buffered_$index"]
        [$buffer findITerm X] connect $net
        set pin_box [lindex [[lindex [$scan_in getBPins] 0] getBoxes] 0]
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
      }
      foreach name $flops {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "${name}_scan_q"]
          [$inst findITerm Q] connect $net
        }
      }

      # Chain output, held at 0 outside shift as the interface requires
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      set old_net [$scan_out getNet]
      $scan_out disconnect
      remove_dangling $old_net
      set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
      [$gate findITerm A] connect $net
      [$gate findITerm B] connect $scan_enable
      set gate_net [odb::dbNet_create $block "scan_out_gated_$index"]
      [$gate findITerm X] connect $gate_net
      lassign [inst_center [$block findInst [lindex $flops end]]] x y
      $gate setLocation $x $y

      # Port buffer, as at every other output
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
      [$buffer findITerm A] connect $gate_net
      set out_net [odb::dbNet_create $block "scan_out_$index"]
      [$buffer findITerm X] connect $out_net
      $scan_out connect $out_net
      set pin_box [lindex [[lindex [$scan_out getBPins] 0] getBoxes] 0]
      $buffer setLocation [$pin_box xMin] [$pin_box yMin]
      $buffer setPlacementStatus PLACED
      $gate setPlacementStatus PLACED
      lappend report [format "chain %2d  %-9s %4d flops" $index $domain [llength $flops]]
    }
  }
  foreach line $report {
    puts $line
  }
  return $report
}
