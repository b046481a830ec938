# Run-time copies of the SRAM views: tclsh sram_views.tcl LEF LIB OUT_DIR

lassign $argv lef_in lib_in out_dir
file mkdir $out_dir

# Liberty
# The address and mask pins carry a 0.04 ns max_transition that no cell meets, and that stops
# repair at the slow corner. The copy drops it, and the SDC sets the limit there instead.
set channel [open $lib_in r]
set text [read $channel]
close $channel
set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text {} text]
set channel [open $out_dir/[file tail $lib_in] w]
puts -nonewline $channel $text
close $channel
puts "[file tail $lib_in]: $removed pin slew limits removed"

# LEF
# The kit's LEF has no antenna values. The copy gives every input pin a gate area, so that the
# router's antenna check and repair see the macro inputs.
set channel [open $lef_in r]
set text [read $channel]
close $channel
set added [regsub -all -line {^(\s*)DIRECTION INPUT ;$} $text "&\n\\1ANTENNAGATEAREA 0.06 ;" text]
set channel [open $out_dir/[file tail $lef_in] w]
puts -nonewline $channel $text
close $channel
puts "[file tail $lef_in]: gate area on $added input pins"
