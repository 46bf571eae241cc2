# Reference bus port buffers beside their registers
# The bus pins lie over LB0 and LB1, which have no rows, so the placer leaves their buffers at
# the nearest rows east of the macros and the wires double back. Each input buffer moves to the
# middle of its loads, and each output's buffers and inverters to the register that drives them;
# the legalizer then finds them sites in the west gap.

set block [ord::get_db_block]

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_to {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

set moved 0
foreach bterm [$block getBTerms] {
  if {![string match ref_* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue

  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {![is_repeater $buffer]} continue
      set sum_x 0
      set sum_y 0
      set loads 0
      foreach load [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lassign [cell_centre [$load getInst]] x y
          incr sum_x $x
          incr sum_y $y
          incr loads
        }
      }
      if {$loads} {
        move_to $buffer [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
        incr moved
      }
    }
    continue
  }

  # Output: back through repeaters, each the only load of the one before, to the register
  set chain {}
  set source ""
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {![is_repeater $driver]} {
      set source $driver
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
    if {[llength [$net getITerms]] != 2} {
      set source ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getInst]
        }
      }
      break
    }
  }
  if {$source ne "" && [llength $chain]} {
    lassign [cell_centre $source] x y
    foreach inst $chain {
      move_to $inst $x $y
      incr moved
    }
  }
}
puts "Port buffers: $moved reference bus buffers and inverters moved to their registers"
