# Recovery and removal on the reset nets of the routed layout, and the exceptions on them, for one mode and corner

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# Exceptions as the SDC sets them
# Each command is recorded with its text and its evaluated arguments before the timer takes it, so that it can be
# matched against the reset paths afterwards. The timer reads the text of every frame as a list to find the SDC line,
# so each line of the wrapper must be one.
namespace eval recorded { variable exceptions {} }
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups set_disable_timing
                 set_case_analysis set_logic_zero set_logic_one set_logic_dc} {
    rename ::$command ::recorded::$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set frame [info frame -1]
        set text [linsert $args 0 COMMAND]
        if {[dict exists $frame cmd]} { set text [dict get $frame cmd] }
        lappend ::recorded::exceptions [list COMMAND $text $args]
        uplevel 1 [linsert $args 0 ::recorded::COMMAND]
    }]
}

# Library cells
# kind is sequential, macro or logic, async the pins with a recovery or removal check, and inputs the count of arcs
# that start at an input (none for a tie cell).
proc cell_info {cell} {
    set name [$cell name]
    if {[info exists ::cells($name)]} { return $::cells($name) }
    set kind logic
    set async {}
    set inputs 0
    foreach arcs [$cell timing_arc_sets] {
        set role [$arcs role]
        if {$role in {recovery removal}} {
            lappend async [[$arcs to] name]
        }
        if {$role in {{Reg Clk to Q} {Latch En to Q} setup}} { set kind sequential }
        if {[$arcs from] ne "NULL"} { incr inputs }
    }
    if {$kind eq "logic" && [string match "sky130_sram*" $name]} { set kind macro }
    set ::cells($name) [list $kind [lsort -unique $async] $inputs]
    return $::cells($name)
}

proc pin_kind {pin} {
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL"} { return unknown }
    lassign [cell_info $cell] kind async
    if {$kind eq "logic"} { return logic }
    if {[[$pin liberty_port] name] in $async} { return async }
    return data
}

# Forward trace through logic cells to the pins of registers and macros
# Fills the array named by graph with the pins after each pin, and returns the clear and set pins and the other
# register or macro inputs that the trace ends on.
proc trace {starts graph_name} {
    upvar 1 $graph_name graph
    set async {}
    set other {}
    set front $starts
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach driver $front {
            set net [expr {[$driver is_top_level_port] ? [[$driver term] net] : [$driver net]}]
            if {$net eq "NULL"} continue
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set label [get_full_name $load]
                lappend graph([get_full_name $driver]) $label
                if {[dict exists $seen $label]} continue
                dict set seen $label 1
                switch [pin_kind $load] {
                    async { lappend async $load }
                    logic {
                        foreach output [get_pins -quiet -of_objects [$load instance] -filter "direction == output"] {
                            lappend graph($label) [get_full_name $output]
                            lappend next $output
                        }
                    }
                    default { lappend other $load }
                }
            }
        }
        set front $next
    }
    return [list $async $other]
}

# Pins downstream of a set of pins in a traced graph
proc downstream {graph_name pins} {
    upvar 1 $graph_name graph
    set found {}
    set front $pins
    while {[llength $front]} {
        set next {}
        foreach pin $front {
            if {[dict exists $found $pin]} continue
            dict set found $pin 1
            if {[info exists graph($pin)]} { lappend next {*}$graph($pin) }
        }
        set front $next
    }
    return $found
}

proc pin_clocks {pin} {
    lmap clock [get_property $pin clocks] { get_name $clock }
}

proc register_clock_pin {inst} {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} { return $pin }
    }
    return ""
}

# Objects of a list that may also hold plain names, as the timer would find them
proc resolve {list} {
    set found {}
    foreach item $list {
        if {[sta::is_object $item]} {
            lappend found $item
            continue
        }
        foreach command {get_clocks get_ports get_cells get_pins get_nets} {
            set objects [$command -quiet $item]
            if {[llength $objects]} {
                lappend found {*}$objects
                break
            }
        }
    }
    return $found
}

# Objects of an exception, by type, as full names
proc objects {list} {
    if {[info exists ::named($list)]} { return $::named($list) }
    set found {Pin {} Port {} Instance {} Clock {} Net {} LibertyCell {} LibertyPort {}}
    foreach object [resolve $list] {
        set type [sta::object_type $object]
        set name [expr {$type in {LibertyCell LibertyPort} ? [$object name] : [get_full_name $object]}]
        dict lappend found $type $name
    }
    set ::named($list) $found
    return $found
}

# Parsed options of a path exception: from, to, a list of throughs, the checks it bears on (max, min) and its value
proc path_options {command arguments} {
    set options {from {} to {} through {} checks {max min} value {} flags {}}
    set setup 0
    set hold 0
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        switch -glob -- $word {
            -from - -rise_from - -fall_from { dict lappend options from {*}[lindex $arguments [incr i]] }
            -to - -rise_to - -fall_to { dict lappend options to {*}[lindex $arguments [incr i]] }
            -through - -rise_through - -fall_through { dict lappend options through [lindex $arguments [incr i]] }
            -comment { incr i }
            -setup { set setup 1 }
            -hold { set hold 1 }
            -* { dict lappend options flags $word }
            default { dict set options value $word }
        }
    }
    switch $command {
        set_max_delay { dict set options checks max }
        set_min_delay { dict set options checks min }
        set_false_path {
            if {$setup && !$hold} { dict set options checks max }
            if {$hold && !$setup} { dict set options checks min }
        }
        set_multicycle_path {
            if {$hold && !$setup} { dict set options checks min }
        }
    }
    return $options
}

# Whether the start or end of a path is named by a -from or -to list
proc names_end {list pin inst clocks} {
    if {![llength $list]} { return 1 }
    set found [objects $list]
    if {$pin in [dict get $found Pin] || $pin in [dict get $found Port] || $inst in [dict get $found Instance]} {
        return 1
    }
    foreach clock $clocks {
        if {$clock in [dict get $found Clock]} { return 1 }
    }
    return 0
}

# Pins that a -through or set_disable_timing list names: its pins, the pins of its nets and of its instances
proc named_pins {list} {
    set pins {}
    foreach object [resolve $list] {
        switch [sta::object_type $object] {
            Pin { lappend pins [get_full_name $object] }
            Net { lappend pins {*}[lmap pin [get_pins -quiet -of_objects $object] { get_full_name $pin }] }
            Instance { lappend pins {*}[lmap pin [get_pins -quiet -of_objects $object] { get_full_name $pin }] }
            LibertyCell {
                foreach inst [get_cells -quiet -filter "ref_name == [$object name]" *] {
                    lappend pins {*}[lmap pin [get_pins -quiet -of_objects $inst] { get_full_name $pin }]
                }
            }
        }
    }
    return $pins
}

# Ends of a traced set of paths that one exception matches, each with the checks it bears on
# A set of paths is given by its start (pins, instance, clocks) and its ends (pin, instance, clocks).
proc matched_ends {exception start ends graph_name constant_name} {
    upvar 1 $graph_name graph $constant_name constant
    lassign $exception command text arguments
    lassign $start start_pins start_inst start_clocks
    set found {}
    switch $command {
        set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
            set options [path_options $command $arguments]
            set from_ok 0
            foreach pin $start_pins {
                if {[names_end [dict get $options from] $pin $start_inst $start_clocks]} { set from_ok 1 }
            }
            if {!$from_ok} { return {} }
            set throughs [dict get $options through]
            set reach {}
            foreach list $throughs {
                set below [downstream graph [named_pins $list]]
                if {$list eq [lindex $throughs 0]} {
                    set reach $below
                } else {
                    set reach [dict filter $reach script {key value} { dict exists $below $key }]
                }
            }
            foreach end $ends {
                lassign $end pin inst clocks
                if {[llength $throughs] && ![dict exists $reach $pin]} continue
                if {[names_end [dict get $options to] $pin $inst $clocks]} {
                    dict set found $pin [dict get $options checks]
                }
            }
        }
        set_clock_groups {
            set groups {}
            for {set i 0} {$i < [llength $arguments]} {incr i} {
                if {[lindex $arguments $i] eq "-group"} {
                    lappend groups [dict get [objects [lindex $arguments [incr i]]] Clock]
                }
            }
            if {[llength $groups] == 1} {
                lappend groups [lmap clock [all_clocks] {
                    set name [get_name $clock]
                    if {$name in [lindex $groups 0]} continue
                    set name
                }]
            }
            foreach end $ends {
                lassign $end pin inst clocks
                foreach from $start_clocks {
                    foreach to $clocks {
                        foreach group $groups {
                            if {($from in $group) != ($to in $group)} { dict set found $pin {max min} }
                        }
                    }
                }
            }
        }
        set_disable_timing {
            set hit [named_pins [lsearch -all -inline -not -glob $arguments -*]]
            set cut 0
            foreach pin $start_pins {
                if {$pin in $hit} { set cut 1 }
            }
            set below [downstream graph $hit]
            foreach end $ends {
                lassign $end pin
                if {$cut || [dict exists $below $pin]} { dict set found $pin {max min} }
            }
        }
        default {
            # Case analysis and logic values: the ends below a pin that this command holds constant
            if {![info exists constant($text)]} { return {} }
            set below [downstream graph $constant($text)]
            foreach end $ends {
                lassign $end pin
                if {[dict exists $below $pin]} { dict set found $pin {max min} }
            }
        }
    }
    return $found
}

# Worst check at each end of the paths from a set of start points, late and early
proc path_ends {starts} {
    set ends {}
    foreach end [find_timing_paths -from $starts -path_delay min_max -group_path_count 1000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set kind other
        if {[$end is_path_delay]} {
            set kind [expr {[$end min_max] eq "max" ? "max_delay" : "min_delay"}]
        } elseif {[$end is_check]} {
            set kind [$end check_role]
        }
        set start [[[$end path] start_path] pin]
        set source [expr {[$start is_top_level_port] ? [get_full_name $start] : [get_full_name [$start instance]]}]
        dict lappend ends [get_full_name [$end pin]] [list [$end min_max] $kind [ns [$end slack]] $source]
    }
    return $ends
}

if {[catch {

set corner [setting RESET_TIMING_CORNER]
set mode [setting RESET_TIMING_MODE]
set out [open [setting RESET_TIMING_OUT] w]
puts $out "session\t$mode\t$corner"

# Layout
foreach lef [list [setting RESET_TIMING_TECH_LEF] [setting RESET_TIMING_CELL_LEF] [setting RESET_TIMING_SRAM_LEF]] {
    read_lef $lef
}
read_def [setting RESET_TIMING_DEF]

# Liberty
read_liberty [setting RESET_TIMING_CELL_LIB]
read_liberty [setting RESET_TIMING_SRAM_LIB]

# Constraints
# The SDC sources its helpers by path and expects the repository root as the working directory.
cd [setting RESET_TIMING_ROOT]
set ::clock_tree_built 1
puts "reset_timing: sdc begin [setting RESET_TIMING_SDC]"
read_sdc [setting RESET_TIMING_SDC]
puts "reset_timing: sdc end"
set_propagated_clock [all_clocks]

# Parasitics
puts "reset_timing: spef begin [setting RESET_TIMING_SPEF]"
read_spef [setting RESET_TIMING_SPEF]
puts "reset_timing: spef end"

set index 0
foreach exception $::recorded::exceptions {
    lassign $exception command text
    puts $out "exception\t[incr index]\t$command\t[string map {\n { } \t { }} $text]"
}

# Reset synchronizers and the trees they release
puts "reset_timing: step trees [clock format [clock seconds] -format %T]"
# A root that passes the kill through reset synchronizers of its own (u_kill_sync_a to _c) has a tree for each.
set syncs [get_cells -quiet u_reset_*.u_sync_*.stage2*]
if {![llength $syncs]} { error "no reset synchronizer matches u_reset_*.u_sync_*.stage2*" }
lappend syncs {*}[get_cells -quiet u_root_*.u_kill_sync_*.stage2*]
# Since release 1.4 the last flop of each of the supervisor's watch delay lines resets the clock monitors' copies of
# its letter.
foreach cell [get_cells -quiet u_supervisor.delay_*] {
    if {[regexp {^u_supervisor\.delay_[abc]\\?\[9\\?\]} [get_full_name $cell]]} { lappend syncs $cell }
}
set traced {}
set tree_starts {}
array set tree_graph {}
foreach sync $syncs {
    set name [get_full_name $sync]
    if {[regexp {^u_root_(\w+)\.u_kill_sync_([abc])\.} $name -> domain letter]} {
        set tree kill_$letter
    } elseif {[regexp {^u_supervisor\.delay_([abc])\\?\[} $name -> letter]} {
        set domain ref
        set tree watch_$letter
    } elseif {![regexp {^u_reset_(\w+)\.u_sync_([abcd])\.} $name -> domain tree]} {
        error "cannot read the tree of $name"
    }
    set clock_pin [register_clock_pin $sync]
    set outputs [get_pins -of_objects $sync -filter "direction == output"]
    set start_clocks [pin_clocks $clock_pin]
    puts $out "sync\t$name\t$domain\t$tree\t[join $start_clocks ,]"
    array unset graph
    lassign [trace $outputs graph] async other
    set ends {}
    foreach pin $async {
        set inst [$pin instance]
        set label [get_full_name $pin]
        set clocks [pin_clocks [register_clock_pin $inst]]
        lappend ends [list $label [get_full_name $inst] $clocks]
        dict set traced $label tree
        puts $out "pin\t$name\t$label\t[join $clocks ,]"
    }
    foreach pin $other { puts $out "load\t$name\t[get_full_name $pin]" }
    foreach key [array names graph] { lappend tree_graph($key) {*}$graph($key) }
    set start_pins [lmap pin [concat $clock_pin $outputs] { get_full_name $pin }]
    lappend tree_starts [list $name [list $start_pins $name $start_clocks] $ends]
}

# Asynchronous inputs: the reset ports into their synchronizers, and the supervisor's kill into the clock roots
puts "reset_timing: step inputs [clock format [clock seconds] -format %T]"
set input_starts {}
foreach port [get_ports -quiet rst_*] {
    set name [get_full_name $port]
    set pin [[sta::top_instance] find_pin $name]
    array unset graph
    lassign [trace [list $pin] graph] async other
    set ends [lmap load $async { list [get_full_name $load] [get_full_name [$load instance]] {} }]
    foreach end $ends { dict set traced [lindex $end 0] port }
    lappend input_starts [list port $name [list [list $name] {} {}] $ends [array get graph] $port]
}
foreach kill [get_cells -quiet u_supervisor.*kill*] {
    if {[lindex [cell_info [$kill liberty_cell]] 0] ne "sequential"} continue
    set name [get_full_name $kill]
    set clock_pin [register_clock_pin $kill]
    set outputs [get_pins -of_objects $kill -filter "direction == output"]
    array unset graph
    lassign [trace $outputs graph] async other
    set ends [lmap load $async {
        list [get_full_name $load] [get_full_name [$load instance]] [pin_clocks [register_clock_pin [$load instance]]]
    }]
    foreach end $ends { dict set traced [lindex $end 0] kill }
    set start_pins [lmap pin [concat $clock_pin $outputs] { get_full_name $pin }]
    lappend input_starts [list kill $name [list $start_pins $name [pin_clocks $clock_pin]] $ends [array get graph] \
                              $clock_pin]
}
foreach start $input_starts {
    lassign $start group name path_start ends
    foreach end $ends { puts $out "input\t$group\t$name\t[lindex $end 0]\t[join [lindex $end 2] ,]" }
}

# Every other clear and set pin must be tied
puts "reset_timing: step tied [clock format [clock seconds] -format %T]"
set untraced 0
foreach inst [get_cells *] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} continue
    lassign [cell_info $cell] kind async
    foreach port $async {
        set pin [$inst find_pin $port]
        set label [get_full_name $pin]
        if {[dict exists $traced $label]} continue
        set net [$pin net]
        set tied 0
        if {$net ne "NULL"} {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set driver_cell [[$driver instance] liberty_cell]
                if {$driver_cell ne "NULL" && [lindex [cell_info $driver_cell] 2] == 0} { set tied 1 }
            }
        }
        puts $out "[expr {$tied ? "tied" : "untraced"}]\t$label"
        if {!$tied} { incr untraced }
    }
}
puts "reset_timing: [dict size $traced] clear and set pins traced, $untraced untraced"

# Recovery and removal from the synchronizers, and the checks on the asynchronous inputs
# These are found before the case analysis is taken apart below.
puts "reset_timing: step paths [clock format [clock seconds] -format %T]"
dict for {pin ends} [path_ends [lmap sync $syncs { register_clock_pin $sync }]] {
    foreach end $ends { puts $out "end\ttree\t$pin\t[join $end \t]" }
}
foreach start $input_starts {
    lassign $start group name path_start ends graph_list from
    dict for {pin ends} [path_ends $from] {
        foreach end $ends { puts $out "end\t$group\t$pin\t[join $end \t]" }
    }
}

# Pins that each case analysis holds constant on its own
puts "reset_timing: step constants [clock format [clock seconds] -format %T]"
# Every case analysis is taken off and each is then set alone, so that a pin is charged to the command that holds
# it. They are all set again afterwards, and must then hold the same pins.
set trace_pins {}
foreach key [array names tree_graph] {
    dict set trace_pins $key 1
    foreach pin $tree_graph($key) { dict set trace_pins $pin 1 }
}
foreach start $input_starts {
    foreach {key pins} [lindex $start 4] {
        dict set trace_pins $key 1
        foreach pin $pins { dict set trace_pins $pin 1 }
    }
}
set trace_objects {}
foreach name [dict keys $trace_pins] {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} { lappend trace_objects $name $pin }
}

proc constant_pins {objects} {
    set found {}
    foreach {name pin} $objects {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} { lappend found $name }
    }
    return $found
}

set held [constant_pins $trace_objects]
puts $out "constant\t[llength $held]\t[lindex $held 0]"
set cases [lsearch -all -inline -index 0 $::recorded::exceptions set_case_analysis]
foreach exception $cases {
    unset_case_analysis {*}[lrange [lindex $exception 2] 1 end]
}
array set constant {}
foreach exception $cases {
    lassign $exception command text arguments
    ::recorded::set_case_analysis {*}$arguments
    lappend constant($text) {*}[constant_pins $trace_objects]
    unset_case_analysis {*}[lrange $arguments 1 end]
}
foreach exception $cases {
    ::recorded::set_case_analysis {*}[lindex $exception 2]
}
foreach exception [lsearch -all -inline -regexp -index 0 $::recorded::exceptions {^set_logic_}] {
    set constant([lindex $exception 1]) $held
}
if {[lsort [constant_pins $trace_objects]] ne [lsort $held]} {
    error "the pins held constant differ once the case analysis is set again"
}

# Exceptions against the reset trees and the asynchronous inputs
puts "reset_timing: step matching [clock format [clock seconds] -format %T]"
set index 0
foreach exception $::recorded::exceptions {
    incr index
    set found {}
    foreach start $tree_starts {
        lassign $start name path_start ends
        set found [dict merge $found [matched_ends $exception $path_start $ends tree_graph constant]]
    }
    set max [dict size [dict filter $found script {key checks} { expr {"max" in $checks} }]]
    set min [dict size [dict filter $found script {key checks} { expr {"min" in $checks} }]]
    puts $out "match\t$index\t[dict size $found]\t$max\t$min\t[lindex [dict keys $found] 0]"
    foreach start $input_starts {
        lassign $start group name path_start ends graph_list
        array unset graph
        array set graph $graph_list
        set bound [matched_ends $exception $path_start $ends graph constant]
        if {[dict size $bound]} {
            set checks [lsort -unique [concat {*}[dict values $bound]]]
            puts $out "bound\t$group\t$name\t$index\t[dict size $bound]\t[join $checks ,]"
        }
    }
}

puts $out "end"
close $out

} error]} {
    puts "reset_timing: error: $error"
    exit 1
}
