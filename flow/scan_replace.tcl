# ============================================================================
# scan_replace.tcl : plain flops swapped for scan flops
# ============================================================================

set stage_input $::env(BUILD_ROOT)/floorplan/2_5_taps.odb
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# ----------------------------------------------------------------------------
# DFFHQNxN to SDFHxN
# ----------------------------------------------------------------------------
# The scan flop adds SE and SI, so the master cannot be swapped in place: the
# flop is rebuilt under its own name with its nets. SI takes the flop's own
# output until the chains are stitched, which keeps every input driven.
set swapped {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $name -> drive flavor]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]

  set instance_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $instance_name]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  dict incr swapped $name
}

dict for {name count} $swapped {
  puts [format "%-24s %6d replaced" $name $count]
}

# ----------------------------------------------------------------------------
# No plain flop left
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# The enable reaches every scan flop and clock gate, over 16,000 pins. The
# resizer buffers such a net by repeated Steiner trees, which ran for over half
# an hour, so the tree is built here: loads in name order, which keeps a
# register's bits together, 32 to a buffer, level by level up to the port.
set fanout 32
set level 0
while {[llength [$scan_enable getITerms]] > $fanout} {
  set named {}
  foreach pin [get_pins -of_objects [get_nets [$scan_enable getName]]] {
    lappend named [list [get_full_name $pin] $pin]
  }
  set pins {}
  foreach entry [lsort -dictionary -index 0 $named] {
    lappend pins [lindex $entry 1]
  }
  set group 0
  for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
    set cluster [lrange $pins $first [expr {$first + $fanout - 1}]]
    insert_buffer -net [$scan_enable getName] -load_pins $cluster \
      -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_tree_${level}_${group} \
      -net_name scan_en_tree_${level}_${group}
    incr group
  }
  puts "scan enable tree level $level: $group buffers"
  incr level
}

global_connect
write_db $::env(BUILD_ROOT)/floorplan/2_6_scan.odb
