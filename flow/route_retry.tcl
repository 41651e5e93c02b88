# ============================================================================
# route_retry.tcl : ECO legalization and detailed route helpers
# ============================================================================

# An ECO's detailed route on a routed database can stop with DRT-1231 on a
# pin of an untouched net, once a new or moved neighbour takes its access
# points (B0 trial on the R10 database: fetch.cache.line_q[250]'s SE pin,
# in the second iteration; R11's A0 ECO: a window flop's D pin in the third).
# route_with_retry then removes the wires of every net named, keeps the
# global routes, and routes again, at most three times.
#
# It can also end with markers that its later iterations no longer clear
# (R11: 62; R12: 337, stuck from the fourth iteration). flow/eco_markers.tcl
# then routes the whole design again from the kept global routes.

# ----------------------------------------------------------------------------
# Edit bookkeeping
# ----------------------------------------------------------------------------
# Net pins with their cell locations, and every cell's master, before the
# edits: a net whose pins change or move is routed again, and only new or
# resized cells may move.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalizes new and resized cells with every other cell locked
proc legalize_new_cells {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Removes the wires of every net whose pins changed or moved, and returns
# their count
proc destroy_changed_wires {pins_before} {
  set block [ord::get_db_block]
  set touched 0
  dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  return $touched
}

# ----------------------------------------------------------------------------
# Net of a pin named in a router message
# ----------------------------------------------------------------------------
proc message_pin_net {name} {
  set block [ord::get_db_block]
  set cut   [string last / $name]
  set inst_name [string range $name 0 [expr {$cut - 1}]]
  set term_name [string range $name [expr {$cut + 1}] end]
  foreach candidate [list $inst_name [string map {\\ ""} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $term_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  error "pin $name of a router message is not in the database"
}

# ----------------------------------------------------------------------------
# Detailed route with retries
# ----------------------------------------------------------------------------
proc route_with_retry {args} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return [expr {$attempt - 1}]
    }
    set names [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {[llength $names] == 0 || $attempt == 4} {
      error "detailed route failed in attempt $attempt: $message"
    }
    set nets {}
    foreach {- name} $names {
      set net [message_pin_net $name]
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
      puts "route attempt $attempt stopped at $name"
    }
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "route attempt $attempt: wires of [llength $nets] nets removed"
  }
}

# ----------------------------------------------------------------------------
# Full route from the kept guides
# ----------------------------------------------------------------------------
# Removes the wires of every signal net, and of the clock nets that a marker
# of the report names; other clock wires stay as the timing repair saw them
# extracted. Returns the count of nets whose wires were removed.
proc remove_signal_wires {report} {
  set marked {}
  if {$report ne ""} {
    set file [open $report]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
      dict set marked [string map {\\ ""} $name] 1
    }
    close $file
  }
  set removed 0
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK" && ![dict exists $marked [$net getName]]} {
      incr kept
      continue
    }
    odb::dbWire_destroy $wire
    incr removed
  }
  puts "wires removed: $removed nets, clock nets kept: $kept"
  return $removed
}

# ----------------------------------------------------------------------------
# Markers of a routed database
# ----------------------------------------------------------------------------
proc count_markers {report} {
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $markers
}
