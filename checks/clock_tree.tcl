# Clock arrival at every sequential clock pin of the routed layout, for one mode at one corner

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

# Text a command reports, with its errors kept
proc captured {command} {
    sta::redirect_string_begin
    set code [catch { uplevel 1 $command } result]
    set text [sta::redirect_string_end]
    if {$code} { error $result }
    return $text
}

# The net on a pin, a top-level port included
proc pin_net {pin} {
    set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
    return [expr {$net eq "NULL" ? "" : $net}]
}

# Register clock pins reached from a pin through buffers and inverters
proc tree_pins {start} {
    set found {}
    set front [list $start]
    while {[llength $front]} {
        set next {}
        foreach driver $front {
            set net [pin_net $driver]
            if {$net ne ""} {
                foreach load [get_pins -of_objects $net -filter "direction == input"] {
                    set cell [[$load instance] liberty_cell]
                    if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
                        lappend next {*}[get_pins -of_objects [$load instance] -filter "direction == output"]
                    } else {
                        lappend found $load
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

# Driver pins of the clock network, from the clock ports to the sinks
proc clock_drivers {} {
    set found {}
    set front {}
    foreach clock [all_clocks] { lappend front {*}[$clock sources] }
    while {[llength $front]} {
        set next {}
        foreach driver $front {
            set label [get_full_name $driver]
            if {[dict exists $found $label]} continue
            set net [pin_net $driver]
            # An output with no net drives no sink, so it is listed apart and needs no parasitics. The router's
            # antenna repair leaves such cells, a buffer input hung on a clock net as gate area.
            if {$net eq ""} {
                dict set ::unconnected_outputs $label 1
                continue
            }
            dict set found $label 1
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                if {[$load is_top_level_port]} continue
                foreach output [get_pins -quiet -of_objects [$load instance] -filter "direction == output"] {
                    if {[sta::is_clock $output]} { lappend next $output }
                }
            }
        }
        set front $next
    }
    return [dict keys $found]
}

# Sequential role and active edge of a library cell's clock pins
proc clock_roles {cell} {
    set roles {}
    foreach arcs [$cell timing_arc_sets] {
        set from [$arcs from]
        if {$from eq "NULL"} continue
        set name [$from name]
        set role [$arcs role]
        if {$role eq "Latch En to Q"} {
            dict set roles $name [list latch [[lindex [$arcs timing_arcs] 0] from_edge_name]]
        } elseif {$role eq "setup" && [get_property $from is_clock] && ![dict exists $roles $name]} {
            set kind [expr {[get_property $from is_register_clock] ? "register" : "gate"}]
            dict set roles $name [list $kind [[lindex [$arcs timing_arcs] 0] from_edge_name]]
        }
    }
    return $roles
}

if {[catch {

set corner [setting CLOCK_TREE_CORNER]
set mode [setting CLOCK_TREE_MODE]
set out [open [setting CLOCK_TREE_OUT] w]
puts $out "session\t$mode\t$corner"

# Layout
foreach lef [list [setting CLOCK_TREE_TECH_LEF] [setting CLOCK_TREE_CELL_LEF] [setting CLOCK_TREE_SRAM_LEF]] {
    read_lef $lef
}
read_def [setting CLOCK_TREE_DEF]

# Liberty
read_liberty [setting CLOCK_TREE_CELL_LIB]
read_liberty [setting CLOCK_TREE_SRAM_LIB]

# Constraints
# The SDC sources its helpers by path and expects the repository root as the working directory. The tree is built,
# so its port budgets are set against the propagated arrival.
cd [setting CLOCK_TREE_ROOT]
set ::clock_tree_built 1
puts "clock_tree: sdc begin [setting CLOCK_TREE_SDC]"
read_sdc [setting CLOCK_TREE_SDC]
puts "clock_tree: sdc end"
set_propagated_clock [all_clocks]

# Parasitics
puts "clock_tree: spef begin [setting CLOCK_TREE_SPEF]"
read_spef [setting CLOCK_TREE_SPEF]
puts "clock_tree: spef end"
set annotation [captured { report_parasitic_annotation -report_unannotated }]
set missing {}
foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        puts $out "annotation\t$kind\t$count"
    } elseif {$line ne ""} {
        dict set missing $line 1
    }
}
set ::unconnected_outputs {}
set drivers [clock_drivers]
puts $out "annotation\tclock drivers\t[llength $drivers]"
foreach output [dict keys $::unconnected_outputs] { puts $out "unconnected\t$output" }
foreach driver $drivers {
    if {[dict exists $missing $driver]} { puts $out "unannotated\t$driver" }
}

# Clocks and their source latency
foreach clock [all_clocks] {
    set name [get_name $clock]
    set waveform [lmap time [$clock waveform] { format %.6f [sta::time_sta_ui $time] }]
    puts $out "clock\t$name\t[join $waveform \t]"
    set text [captured { report_clock_latency -clock $name -digits 6 }]
    foreach {line early late} [regexp -all -inline -line {^\s*(\S+)\s+(\S+)\s+source latency$} $text] {
        puts $out "source\t$name\t$early\t$late"
    }
}

# Clock pins by library cell
set roles {}
set instances {}
foreach inst [get_cells *] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} continue
    set name [$cell name]
    if {![dict exists $roles $name]} { dict set roles $name [clock_roles $cell] }
    if {[dict size [dict get $roles $name]]} { dict lappend instances $name $inst }
}

# Root gates and the pins behind them
set branch {}
dict for {name pins} $roles {
    if {![dict exists $instances $name] || "gate" ni [lmap role [dict values $pins] { lindex $role 0 }]} continue
    foreach inst [dict get $instances $name] {
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            foreach load [tree_pins $pin] { dict set branch [get_full_name $load] [get_full_name $inst] }
        }
    }
}

# Arrival at the active edge of every clock pin
set counted 0
dict for {name pins} $roles {
    if {![dict exists $instances $name]} continue
    dict for {port role} $pins {
        lassign $role kind edge
        set mark [expr {$edge eq "rise" ? "r" : "f"}]
        foreach inst [dict get $instances $name] {
            set pin [$inst find_pin $port]
            if {$pin eq "NULL" || [pin_net $pin] eq ""} {
                puts $out "pin\t[get_full_name $inst]/$port\t$name\t$kind\t-\t-\t-\t-\t-"
                continue
            }
            set label [get_full_name $pin]
            set where [expr {[dict exists $branch $label] ? [dict get $branch $label] : "root"}]
            set text [captured { report_arrival -digits 6 $pin }]
            set found 0
            foreach line [split $text "\n"] {
                set line [string trim $line]
                if {$line eq ""} continue
                set format {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$}
                if {![regexp $format $line -> clock source rise_early rise_late fall_early fall_late]} {
                    puts $out "unparsed\t$label\t$line"
                    continue
                }
                set early [expr {$mark eq "r" ? $rise_early : $fall_early}]
                set late [expr {$mark eq "r" ? $rise_late : $fall_late}]
                if {$early eq "---" || $late eq "---"} continue
                set source [expr {$source eq "^" ? "rise" : "fall"}]
                puts $out "pin\t$label\t$name\t$kind\t$where\t$clock\t$source\t$early\t$late"
                incr found
            }
            if {!$found} { puts $out "pin\t$label\t$name\t$kind\t$where\t-\t-\t-\t-" }
            incr counted
        }
    }
}
puts "clock_tree: $counted clock pins measured"

# Register clock pins as the timer finds them, to compare
foreach pin [all_registers -clock_pins] { puts $out "register\t[get_full_name $pin]" }
puts $out "end"
close $out

} error]} {
    puts "clock_tree: error: $error"
    exit 1
}
