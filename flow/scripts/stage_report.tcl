# Stage summary: slack in each scene, clock latency and skew, cell count

proc stage_report { stage scenes } {
  set summary [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]

  foreach scene $scenes {
    foreach { check kind } { setup max hold min } {
      puts $summary [format "%-10s %-5s  wns %8.3f ns  tns %10.3f ns" $scene $check \
        [worst_slack -$kind -scene $scene] [total_negative_slack -$kind -scene $scene]]
    }
  }

  set cells 0
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] != "CORE" } {
      continue
    }
    incr cells
    if { [regexp {__(buf|clkbuf|dlygate|dlymetal)} [$master getName]] } {
      incr buffers
    }
  }
  puts $summary "cells $cells, of which $buffers buffers and delay cells"
  close $summary

  set clocks $::env(REPORTS_DIR)/${stage}_clocks.rpt
  file delete $clocks
  foreach scene { slow fast } {
    report_clock_latency -scenes $scene >> $clocks
    report_clock_skew -setup -scenes $scene >> $clocks
    report_clock_skew -hold -scenes $scene >> $clocks
  }
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/${stage}_setup_slow.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/${stage}_hold_fast.rpt
}
