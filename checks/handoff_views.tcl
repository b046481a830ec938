# Read one hand-off view back and list what the check judges

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

set result [open [setting HANDOFF_CHECK_RESULT] w]

proc emit { args } {
  puts $::result [join $args \t]
}

proc read_netlist { corner } {
  read_liberty [setting HANDOFF_CHECK_LIB_DIR]/sky130_fd_sc_hd__$corner.lib
  read_liberty [setting HANDOFF_CHECK_SRAM_LIB]
  read_verilog [setting HANDOFF_CHECK_NETLIST]
  link_design [setting HANDOFF_CHECK_TOP]
}

switch [setting HANDOFF_CHECK_PART] {
  lef {
    # Abstract in OpenROAD
    read_lef [setting HANDOFF_CHECK_TECH_LEF]
    read_lef [setting HANDOFF_CHECK_VIEW]
    set master [[ord::get_db] findMaster [setting HANDOFF_CHECK_TOP]]
    if { $master eq "NULL" } {
      error "the LEF has no macro [setting HANDOFF_CHECK_TOP]"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    emit master [$master getName] [$master getType] \
      [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]
    foreach term [$master getMTerms] {
      set layers {}
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          set layer [[$box getTechLayer] getName]
          lappend layers $layer
          emit shape [$term getName] $layer {*}[lmap value \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr { $value / double($dbu) } }]
        }
      }
      emit pin [$term getName] [$term getSigType] [$term getIoType] [join [lsort -unique $layers] ,]
    }
    foreach box [$master getObstructions] {
      emit obstruction [[$box getTechLayer] getName] {*}[lmap value \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr { $value / double($dbu) } }]
    }
  }
  liberty {
    # Timing view in OpenSTA
    read_liberty [setting HANDOFF_CHECK_VIEW]
    foreach library [get_libs *] {
      emit library [get_name $library]
    }
    foreach cell [get_lib_cells */*] {
      emit cell [get_name $cell]
    }
    set cell [lindex [get_lib_cells */[setting HANDOFF_CHECK_TOP]] 0]
    foreach port [get_lib_pins -of_objects $cell] {
      if { ![$port is_bus] } {
        emit port [get_name $port] [get_property $port direction]
      }
    }
    foreach arcs [$cell timing_arc_sets] {
      set from [$arcs from]
      set to [$arcs to]
      emit arc [expr { $from eq "NULL" ? "-" : [get_name $from] }] \
        [expr { $to eq "NULL" ? "-" : [get_name $to] }] [$arcs role]
    }
  }
  spef {
    # Parasitics on the hand-off netlist
    read_netlist [setting HANDOFF_CHECK_CORNER]
    read_spef [setting HANDOFF_CHECK_VIEW]
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set unannotated 0
    foreach line [split $text \n] {
      set name [string trim $line]
      if { $name eq "" || [string match Found* $name] } {
        continue
      }
      incr unannotated
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        set pin [sta::get_port_pin [get_ports $name]]
      }
      set net [expr { [$pin is_top_level_port] ? [[$pin term] net] : [$pin net] }]
      set loads 0
      if { $net ne "NULL" } {
        set members [$net pin_iterator]
        while { [$members has_next] } {
          set member [$members next]
          set direction [get_property $member direction]
          if { [$member is_top_level_port] ? $direction eq "output" : $direction eq "input" } {
            incr loads
          }
        }
        $members finish
      }
      emit unannotated $name $loads
    }
    emit drivers $unannotated
  }
  sdc {
    # Constraints on the hand-off netlist and parasitics
    # The session's own settings are removed before the SDC is read, so that it sees no
    # environment of this machine.
    read_netlist [setting HANDOFF_CHECK_CORNER]
    read_spef [setting HANDOFF_CHECK_SPEF]
    set sdc [setting HANDOFF_CHECK_VIEW]
    foreach name [array names ::env] {
      unset ::env($name)
    }
    read_sdc $sdc
    foreach clock [all_clocks] {
      emit clock [get_name $clock] [get_property $clock period]
    }
    emit slack [worst_slack -max] [worst_slack -min]
  }
}

emit end
close $result
