# ============================================================================
# scan_stitch.tcl : eight scan chains stitched by placement
# ============================================================================

set stage_input $::env(BUILD_ROOT)/place/3_2_detail.odb
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------
# Walks from a clock pin back through buffers, inverters and clock gates to
# the clock port that feeds it.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  error "clock path from [[$iterm getInst] getName] too deep"
}

set flops {core_clk {} cfg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "[$inst getName] is clocked from $clock"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
puts [format "scan flops: %d core_clk, %d cfg_clk" \
  [llength [dict get $flops core_clk]] [llength [dict get $flops cfg_clk]]]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Seven core_clk chains take equal shares of the flops in vertical bands,
# west to east. Each band is walked down its west half and back up its east
# half in strips of strip_height, so that both ends of a chain lie at the
# north edge beside the scan ports. cfg_clk flops form the eighth chain.
set core_chains  7
set strip_height 4.0

proc serpentine {entries descending} {
  set strips {}
  foreach entry $entries {
    dict lappend strips [expr {int([lindex $entry 2] / $::strip_height)}] $entry
  }
  set order {}
  set flip 0
  set keys [lsort -integer [dict keys $strips]]
  if {$descending} {
    set keys [lreverse $keys]
  }
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $strips $key]]
    if {$flip} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set flip [expr {!$flip}]
  }
  return $order
}

set by_x  [lsort -real -index 1 [dict get $flops core_clk]]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last  [expr {($chain + 1) * $total / $core_chains - 1}]
  set band  [lrange $by_x $first $last]
  set half  [expr {[llength $band] / 2}]
  set west  [serpentine [lrange $band 0 [expr {$half - 1}]] 1]
  set east  [serpentine [lrange $band $half end] 0]
  lappend chains [concat $west $east]
}
lappend chains [serpentine [dict get $flops cfg_clk] 1]

# A chain must not end on a synchronizer's first stage, whose output goes
# metastable in capture.
set index 0
foreach chain $chains {
  set last [lindex $chain end]
  if {[string match *first_stage* [[lindex $last 0] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] end-1 $last]
    lset chains $index $chain
  }
  incr index
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# SDFH has only QN, so every link inverts. The chain file records the order
# for the shift simulation.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Places a new buffer at a point, for the legalizer to settle
proc new_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc bterm_point {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000) / double($dbu)}]
  return [list $x $y]
}

set chain_file [open $::env(BUILD_ROOT)/place/3_scan_chains.txt w]
set index 0
foreach chain $chains {
  set scan_in  "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"

  # Input buffer at the scan_in port
  set in_net [port_net $scan_in]
  set head_net [odb::dbNet_create $block scan_in_buffered_$index]
  set buffer [new_buffer scan_in_buffer_$index BUFx2_ASAP7_75t_R {*}[bterm_point $scan_in]]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $head_net

  # Flop to flop
  set previous $head_net
  foreach entry $chain {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Output buffer at the scan_out port, in place of its tie cell
  set out_net [port_net $scan_out]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set left 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          incr left
        }
      }
      if {$left == 0} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [new_buffer scan_out_buffer_$index BUFx2_ASAP7_75t_R {*}[bterm_point $scan_out]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  set clock [expr {$index < $core_chains ? "core_clk" : "cfg_clk"}]
  puts $chain_file "chain $index $scan_in $scan_out $clock [llength $chain]"
  foreach entry $chain {
    puts $chain_file [[lindex $entry 0] getName]
  }
  puts [format "chain %d: %5d flops on %s" $index [llength $chain] $clock]
  incr index
}
close $chain_file

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# ----------------------------------------------------------------------------
# Legalization and repair
# ----------------------------------------------------------------------------
global_connect
detailed_placement
estimate_parasitics -placement
set slew_margin [expr {round(100.0 * (120 - $::env(SLEW_TARGET_PS)) / 120)}]
repair_design -slew_margin $slew_margin -cap_margin 10
detailed_placement
check_placement -verbose

write_db $::env(BUILD_ROOT)/place/3_3_scan.odb
