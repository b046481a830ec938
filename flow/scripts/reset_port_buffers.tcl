# Buffers at the reset ports
# Every port that switches needs a buffer of its own. One buffer on a reset port would be a cell
# shared by the A, B and C reset trees, so each of the four synchronizers of a domain gets its own,
# placed beside it at the port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port { rst_core_n rst_ro_n rst_ref_n } {
  set net [[$block findBTerm $port] getNet]
  set loads [dict create]
  set places [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    regexp {^(u_reset_[a-z]+\.u_sync_[a-d])\.} [$inst getName] -> sync
    dict lappend loads $sync [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set box [$inst getBBox]
    dict set places $sync [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
  }
  $net setDoNotTouch 0
  dict for { sync pins } $loads {
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $pins \
      -location [dict get $places $sync] -buffer_name ${sync}_reset_buffer -net_name ${sync}_reset]
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  }
  $net setDoNotTouch 1
  puts "reset port buffers: $port, [dict size $loads] synchronizers"
}
