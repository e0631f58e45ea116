# ==============================================================================
# views.tcl
# Interface timing of the block or its Liberty view
# ==============================================================================

source flow/settings/common.tcl

set side   $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)
set views  $::env(VIEWS_DIR)

# ------------------------------------------------------------------------------
# Libraries of this corner alone
# ------------------------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {L R SL} {
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# The block is the final netlist on that corner's extraction. The model is
# its Liberty view, one instance in a wrapper with the same ports, so that
# both read the same constraints file.
if {$side eq "block"} {
    foreach macro $macro_masters {
        read_liberty $lib_dir/$macro.lib
    }
    read_verilog $views/portrush.v
    link_design portrush
    read_spef $views/portrush_$corner.spef
} elseif {$side eq "model"} {
    read_liberty $views/portrush_$corner.lib
    read_verilog $::env(VIEWS_WRAPPER)
    link_design portrush_view
} else {
    error "unknown side $side"
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Ports and their clocks
# ------------------------------------------------------------------------------
# Timing is brought up to date once, and every figure below reads it
sta::worst_slack_cmd max
sta::worst_slack_cmd min

proc worst_arrival {port rise_fall min_max} {
    set pin [sta::get_port_pin $port]
    foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex $rise_fall $min_max]
        if {$path ne "NULL"} {
            return $path
        }
    }
    return ""
}

# The timer names the clock of an arrival only in its tag
proc port_clock {port} {
    foreach rise_fall {rise fall} {
        set path [worst_arrival $port $rise_fall max]
        if {$path ne ""} {
            if {![regexp {^\d+ \S+ \S+ (\S+) } [$path tag] -> clock]} {
                error "no clock in the arrival tag of [get_full_name $port]: [$path tag]"
            }
            return $clock
        }
    }
    return ""
}

proc has_fanout {port} {
    foreach vertex [[sta::get_port_pin $port] vertices] {
        set edges [$vertex out_edge_iterator]
        set fanout [$edges has_next]
        $edges finish
        if {$fanout} {
            return 1
        }
    }
    return 0
}

proc arrival_ps {port rise_fall min_max} {
    set path [worst_arrival $port $rise_fall $min_max]
    expr {$path eq "" ? "" : [$path arrival] * 1e12}
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend inputs $port
    }
}

# ------------------------------------------------------------------------------
# Clock windows
# ------------------------------------------------------------------------------
# The setup window of a clock (capture edge less uncertainty) and its hold
# uncertainty come from the worst register check of one of its inputs
foreach min_max {max min} {
    set found 0
    foreach port $inputs {
        foreach end [find_timing_paths -from $port -path_delay $min_max -group_path_count 4] {
            if {[$end is_path_delay] || ![$end is_check]} continue
            set clock [get_name [$end target_clk]]
            if {[info exists window($clock,$min_max)]} continue
            set required [expr {([$end data_required_time] - [$end target_clk_delay]) * 1e12}]
            set margin   [expr {[$end margin] * 1e12}]
            set edge     [expr {[[$end target_clk_edge] time] * 1e12}]
            set window($clock,$min_max) [expr {$min_max eq "max" ? $required + $margin : $required - $margin - $edge}]
            puts [format "WINDOW %s %s %.2f" $clock $min_max $window($clock,$min_max)]
            incr found
        }
        if {$found == [llength [all_clocks]]} break
    }
}

# ------------------------------------------------------------------------------
# Figures at each port
# ------------------------------------------------------------------------------
# Times count from the clock's edge at its source, as a top sees them. An
# input's setup is its data delay, from the driving cell's input to the
# register, plus the register's setup less the capture clock's delay, and its
# hold is the reverse. An output's late and early times are the arrivals at
# the port. A dash marks a figure with no timed path; an input that drives
# nothing counts as such, although the timer gives it a slack.
proc input_figure {port clock rise_fall min_max} {
    global window
    set slack [get_property $port slack_${min_max}_$rise_fall]
    set start [arrival_ps $port $rise_fall $min_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6 || $start eq ""} {
        return "-"
    }
    if {$min_max eq "max"} {
        format %.2f [expr {$window($clock,max) - $start - $slack}]
    } else {
        format %.2f [expr {$start - $window($clock,min) - $slack}]
    }
}

proc output_figure {port rise_fall min_max} {
    set slack [get_property $port slack_${min_max}_$rise_fall]
    set arrival [arrival_ps $port $rise_fall $min_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6 || $arrival eq ""} {
        return "-"
    }
    format %.2f $arrival
}

set count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        puts "CLOCK $name"
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set clock [port_clock $port]
        if {$clock eq "" || ![has_fanout $port] || ![info exists window($clock,max)] || ![info exists window($clock,min)]} {
            set figures {setup - - hold - -}
        } else {
            set figures [list setup [input_figure $port $clock rise max] [input_figure $port $clock fall max] \
                              hold  [input_figure $port $clock rise min] [input_figure $port $clock fall min]]
        }
    } else {
        set figures [list late  [output_figure $port rise max] [output_figure $port fall max] \
                          early [output_figure $port rise min] [output_figure $port fall min]]
    }
    foreach {kind rise fall} $figures {
        puts "FIGURE $name $kind $rise $fall"
    }
    incr count
}
puts "PORTS $count"
