# Case analysis on the test inputs
# Both modes hold scan_mode and scan_en constant, and the functional mode the scan inputs too, so
# repair takes the nets behind them for nets without timing and leaves their slew unchecked.
# Sign-off checks every net, and found up to 1.3 ns of slew on the scan_en tree and 0.75 ns on a
# net behind the other test inputs, against the limit of 0.5 ns. Electrical repair therefore runs
# with these inputs free, and the constants are set again before timing repair. Without modes
# (after global routing) the session holds the functional constraints alone.
proc test_inputs { state modes } {
  set held { func { scan_mode 0 scan_en 0 scan_in* 0 } shift { scan_mode 1 scan_en 1 } }
  foreach mode [expr { [llength $modes] ? $modes : "func" }] {
    if { [llength $modes] } {
      set_mode $mode
    }
    foreach { port value } [dict get $held $mode] {
      if { $state == "free" } {
        unset_case_analysis [get_ports $port]
      } else {
        set_case_analysis $value [get_ports $port]
      }
    }
  }
  if { [llength $modes] } {
    set_mode func
  }
}
