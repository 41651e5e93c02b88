# ============================================================================
# bad_database.tcl : damaged copies of a database for the B0 checks
# ============================================================================
# Usage: BAD_KIND=frozen|cells BAD_INPUT=6_final.odb BAD_OUTPUT=bad.odb
#        openroad -no_init -exit bad_database.tcl

read_db $::env(BAD_INPUT)
set db    [ord::get_db]
set block [ord::get_db_block]

switch -- $::env(BAD_KIND) {
  frozen {
    # One macro one site to the east, and one power strap cut away
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + 54}] $y
      $inst setPlacementStatus FIRM
      puts "moved [$inst getName]"
      break
    }
    set net [$block findNet VDD]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getName] ne "M6"} continue
        odb::dbSBox_destroy $box
        puts "removed one M6 strap of VDD"
        break
      }
      break
    }
  }
  cells {
    # Every second cell to SLVT, and every plain buffer to a delay cell
    set index 0
    set swapped 0
    set delayed 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
        set delay [$db findMaster HB4xp67_ASAP7_75t_$flavor]
        if {$delay ne "NULL" && [$inst swapMaster $delay]} {
          incr delayed
          continue
        }
      }
      if {[incr index] % 2} continue
      if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} slvt]} continue
      set master [$db findMaster $slvt]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
      }
    }
    puts "swapped $swapped cells to SLVT and $delayed buffers to delay cells"
  }
  default {
    error "BAD_KIND $::env(BAD_KIND) is neither frozen nor cells"
  }
}

write_db $::env(BAD_OUTPUT)
