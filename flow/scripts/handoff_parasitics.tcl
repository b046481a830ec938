# Parasitics of the routed layout at one corner, for the hand-off SPEF and timing views

read_db $::env(RESULTS_DIR)/6_final.odb

# The technology LEF gives the vias no resistance, so each cut gets the kit's value in ohms.
set tech [ord::get_db_tech]
foreach { layer ohms } { mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38 } {
  [$tech findLayer $layer] setResistance $ohms
}

# The kit's extraction rules come as one file per process corner, each holding one model. The
# slow corner takes the maximum rules, the typical the nominal and the fast the minimum.
set corner $::env(HANDOFF_CORNER)
set process [dict get { ss max tt nom ff min } [lindex [split $corner _] 0]]
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$process.calibre

define_process_corner -ext_model_index 0 $process
extract_parasitics -ext_model_file $rules
write_spef $::env(HANDOFF_SPEF)
