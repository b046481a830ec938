# Tie cells at their loads
# Synthesis gives the 40 write-mask pin drivers of the SRAMs one tie cell, and repair leaves the
# net alone because the drivers are dont_touch. Routed across the die, it is a constant net that
# timing never sees, and sign-off found up to 1.06 ns of slew on the buffers that repair later put
# on it. Every load of a tie cell beyond the first gets a tie cell of its own beside it.
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]

set shared {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] != $tie_master } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" } {
      set loads {}
      foreach load [$net getITerms] {
        if { ![$load isOutputSignal] } {
          lappend loads $load
        }
      }
      foreach load [lrange $loads 1 end] {
        lappend shared [list [[$iterm getMTerm] getName] $load]
      }
    }
  }
}

foreach item $shared {
  lassign $item port load
  set inst [$load getInst]
  set name "[$inst getName]_[[$load getMTerm] getName]_tie"
  set tie [odb::dbInst_create $block $tie_master $name]
  set box [$inst getBBox]
  $tie setLocation [$box xMin] [$box yMin]
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block ${name}_net]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $load disconnect
  $load connect $tie_net
  $inst setDoNotTouch $held
  [$tie findITerm $port] connect $tie_net
}
global_connect
puts "tie fanout: [llength $shared] tie cells added"

# Reset synchronizer ties
# The first stage of every reset synchronizer loads a constant 1. Repair later merges tie cells
# whose loads lie close together, and the synchronizers stand side by side at their reset pin,
# so one tie would feed the A, B and C trees. An upset on that net could clear all three copies
# of a register. Each first stage keeps a tie of its own, held by dont_touch.
set held_ties 0
foreach inst [$block getInsts] {
  if { ![string match "u_reset_*.u_sync_?.stage1*" [$inst getName]] } {
    continue
  }
  set data [$inst findITerm D]
  if { $data == "NULL" || [$data getNet] == "NULL" } {
    continue
  }
  foreach driver [[$data getNet] getITerms] {
    if { [$driver isOutputSignal] && [[$driver getInst] getMaster] == $tie_master } {
      [$driver getInst] setDoNotTouch 1
      incr held_ties
    }
  }
}
puts "tie fanout: $held_ties reset synchronizer ties held"
