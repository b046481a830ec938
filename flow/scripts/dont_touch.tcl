# Cells and nets that repair must leave as they are

set block [ord::get_db_block]

# SRAM pin drivers
# The floorplan's first repair removes buffers, and would take out these, which are buffers with
# one load each.
set drivers 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  foreach iterm [$macro getITerms] {
    if { ![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]] } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isOutputSignal] } {
        [$load getInst] setDoNotTouch 1
        incr drivers
      }
    }
  }
}

# Root clock muxes, enable votes and gates
set roots 0
foreach inst [$block getInsts] {
  if { [string match u_root_* [$inst getName]] && \
       [regexp {__(mux2|sdlclkp|maj3)_} [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
    incr roots
  }
}

# Reset port nets
# A buffer on one of these would be one cell shared by the A, B and C reset trees.
foreach port { rst_core_n rst_ro_n rst_ref_n } {
  [[$block findBTerm $port] getNet] setDoNotTouch 1
}

puts "dont_touch: $drivers SRAM pin drivers, $roots clock root cells, 3 reset port nets"
