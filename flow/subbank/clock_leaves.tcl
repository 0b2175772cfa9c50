# LEAF BUFFERS OF THE PARTITION'S CLOCK TREE
# Shared by the clock tree stage (cts.tcl) and the clock pin ECO (clock_eco.tcl). A leaf buffer is a buffer on a
# clock net whose own output reaches register clock pins.

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The output net of the leaf buffer on the same net nearest to a register clock pin, and its distance in DBU.
proc nearest_leaf {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  set best {}
  set best_distance {}
  foreach load [[$iterm getNet] getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ![drives_registers $output]} continue
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $output
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Register clock pins on a net that also feeds leaf buffers, that is, on a trunk of the tree.
proc trunk_register_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    set registers {}
    set leaves 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* $master]} {
        lappend registers $iterm
      } elseif {[$iterm isInputSignal] && [string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [drives_registers $output]} {
          incr leaves
        }
      }
    }
    if {$leaves} {
      lappend pins {*}$registers
    }
  }
  return $pins
}

# Moves a register clock pin to the nearest leaf buffer on its net, which keeps it behind the same clock gate.
proc move_to_leaf {iterm stage} {
  set old [$iterm getNet]
  lassign [nearest_leaf $iterm] leaf distance
  if {$leaf eq {}} {
    error "$stage: [$old getName] has no leaf buffer for [[$iterm getInst] getName]"
  }
  $iterm disconnect
  $iterm connect $leaf
  puts [format "%s: %s/CLK moved from %s to %s, %.1f um away" $stage [[$iterm getInst] getName] [$old getName] \
    [$leaf getName] [ord::dbu_to_microns $distance]]
}
