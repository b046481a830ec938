# Stand-alone copy of one mode's SDC for the routed block

# Corners
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.spef
}

set ::clock_tree_built 1
set source_sdc $::env(HANDOFF_SDC)
read_sdc $source_sdc

# Port budgets
# The SDC asks the sign-off helper for its port budgets' reference register, the one nearest the
# mean clock arrival over all loaded corners. The copy names that register and leaves the helper
# out, so that it reads in any timer.
set helper /opt/signoff/sdc.tcl
set channel [open $source_sdc r]
set lines [split [read $channel] \n]
close $channel

set copy [list [lindex $lines 0] \
  "# Copy for the routed block: the port budgets count from the registers that the sign-off" \
  "# helper picked on the final layout over the corners $corners." \
  "" \
  "# The clock trees are built." \
  "set ::clock_tree_built 1"]
foreach line [lrange $lines 1 end] {
  if { [regexp {^\s*source\s+(\S+)} $line -> file] } {
    if { $file ne $helper } {
      error "$source_sdc sources $file, which the stand-alone copy would lose"
    }
    continue
  }
  while { [regexp {\[at_mean_arrival\s+(\S+)\]} $line call clock] } {
    set words [at_mean_arrival $clock]
    if { [llength $words] != 4 } {
      error "$clock has no clock tree on this layout, so its port budgets have no reference register"
    }
    set pin [get_full_name [lindex $words 3]]
    puts "$clock: port budgets from $pin"
    set line [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $line]
  }
  lappend copy $line
}

set channel [open $::env(HANDOFF_SDC_OUT) w]
puts -nonewline $channel [join $copy \n]
close $channel
