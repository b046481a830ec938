# Final summary on extracted parasitics
source [file join [file dirname [info script]] stage_report.tcl]
stage_report 6_final { slow fast }
