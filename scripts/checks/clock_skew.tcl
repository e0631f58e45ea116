# ==============================================================================
# clock_skew.tcl
# Insertion delay and skew at port registers
# ==============================================================================
# openroad -no_init -exit scripts/checks/clock_skew.tcl, with FLOW_DEF naming a
# routed DEF, FLOW_SDC the functional constraints, optionally FLOW_SPEF its
# parasitics and FLOW_WORK a folder for the extraction. Exits 1 when a figure
# cannot be measured, or when CLOCK_SPREAD_PS is given and a port register
# lies further than that from the mean arrival of its group.

source flow/settings/common.tcl

set spread_limit [expr {[info exists ::env(CLOCK_SPREAD_PS)] ? $::env(CLOCK_SPREAD_PS) : ""}]
set mean_limit   [expr {[info exists ::env(CLOCK_MEAN_PS)] ? $::env(CLOCK_MEAN_PS) : ""}]

# A miss of the mean arrival passes as listed when signoff/pending (or the
# file FLOW_PENDING names) has a row of that key
proc pending_row {key} {
    set file [expr {[info exists ::env(FLOW_PENDING)] ? $::env(FLOW_PENDING) : "signoff/pending"}]
    if {![file readable $file]} { return 0 }
    set channel [open $file]
    set rows [split [read $channel] \n]
    close $channel
    foreach row $rows {
        if {[lindex $row 0] eq $key} { return 1 }
    }
    return 0
}
set faults {}

# ------------------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {L R SL} {
        foreach group {AO OA SIMPLE} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_DEF)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Every clock net must carry routed wires, or the arrivals below would rest
# on an estimate.
set block [ord::get_db_block]
set unrouted {}
foreach clock_pin [all_registers -clock_pins] {
    set net [$block findNet [get_full_name [get_nets -of_objects $clock_pin]]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        lappend unrouted [get_full_name $clock_pin]
    }
}
if {[llength $unrouted]} {
    puts "FAIL: [llength $unrouted] register clock pins on unrouted nets, such as [lindex $unrouted 0]"
    exit 1
}
# The extraction reaches the timer only through a SPEF file, which goes to
# FLOW_WORK (or the temporary folder). Without that step this script timed
# bare wires, and read a mean insertion delay of 222.5 ps at the slow corner
# where sign-off read 318.1 ps (run 12). The via resistances are the kit's.
if {[info exists ::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
} else {
    if {[info exists ::env(FLOW_WORK)]} {
        set work $::env(FLOW_WORK)
    } elseif {[info exists ::env(TMPDIR)]} {
        set work $::env(TMPDIR)
    } else {
        set work /tmp
    }
    set spef $work/clock_skew_[pid].spef
    source $platform/setRC.tcl
    if {[catch {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
    } message]} {
        puts "FAIL: extraction not read: $message"
        exit 1
    }
    file delete $spef
}

# ------------------------------------------------------------------------------
# Arrival at a clock pin
# ------------------------------------------------------------------------------
# The worst late arrival over both corners is the slow corner's, and the
# worst early arrival the fast corner's, each with its derate. Only the rising
# edge counts, since the falling one arrives half a period later.
proc clock_arrival {pin min_max} {
    set worst ""
    foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
        if {$path ne "NULL"} {
            set arrival [$path arrival]
            if {$worst eq "" || ($min_max eq "max" ? $arrival > $worst : $arrival < $worst)} {
                set worst $arrival
            }
        }
    }
    return $worst
}

proc clock_name {pin} {
    set clocks [get_property $pin clocks]
    return [expr {[llength $clocks] == 1 ? [get_name $clocks] : ""}]
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# A port register is the first register behind an input or the last one ahead
# of an output. Scan ports are left out because they are only timed in shift.
proc register_clock_pins {pins} {
    set clock_pins {}
    foreach pin $pins {
        set instance [get_cells -quiet -of_objects $pin]
        if {$instance eq ""} continue
        foreach candidate [get_pins -quiet -of_objects $instance -filter "direction == input"] {
            if {[get_property $candidate is_register_clock]} {
                dict set clock_pins [get_full_name $candidate] $candidate
            }
        }
    }
    return $clock_pins
}

set interfaces {
    north_inputs  {ing*_valid ing*_window[*] ing*_meta[*]}
    north_outputs {ing*_ready}
    south_inputs  {dep*_ready}
    south_outputs {dep*_valid dep*_window[*] dep*_length[*] dep*_consumed[*] dep*_meta[*]}
    west_inputs   {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready ahb_hresetn}
    west_outputs  {ahb_hreadyout ahb_hresp ahb_hrdata[*]}
}

set groups {}
dict for {interface patterns} $interfaces {
    set ports [get_ports $patterns]
    if {[string match *inputs $interface]} {
        set ends [get_fanout -flat -endpoints_only -from $ports]
    } else {
        set ends [get_fanin -flat -startpoints_only -to $ports]
    }
    dict set groups $interface [register_clock_pins $ends]
}

# ------------------------------------------------------------------------------
# Figures by corner
# ------------------------------------------------------------------------------
proc summary {values} {
    set count [llength $values]
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    set mean [expr {$total / $count}]
    list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

set table_format "%-8s %-6s %-14s %7s %9s %9s %9s %9s %9s"
foreach {corner min_max} {slow max fast min} {
    puts ""
    puts [format $table_format corner clock group registers "min ps" "mean ps" "max ps" "skew ps" "spread ps"]

    # Insertion delay over every register of each clock
    set arrivals {}
    foreach clock_pin [all_registers -clock_pins] {
        set clock [clock_name $clock_pin]
        set arrival [clock_arrival $clock_pin $min_max]
        if {$clock eq "" || $arrival eq ""} {
            lappend faults "[get_full_name $clock_pin] has no single clock arrival"
            continue
        }
        dict lappend arrivals $clock [expr {$arrival * 1e12}]
    }
    dict for {clock values} $arrivals {
        lassign [summary $values] count least mean most
        puts [format "%-8s %-6s %-14s %7d %9.1f %9.1f %9.1f %9.1f %9s" $corner $clock all $count \
            $least $mean $most [expr {$most - $least}] -]
        if {$mean_limit ne "" && $corner eq "slow" && $clock eq "clk"} {
            set clk_mean $mean
            if {$mean > $mean_limit} {
                set miss [format "clk mean arrival %.1f ps at slow is over %s ps" $mean $mean_limit]
                if {[pending_row clock_mean_arrival]} {
                    set listed $miss
                } else {
                    lappend faults $miss
                }
            }
        }
    }

    # Skew at the port registers of each interface
    dict for {interface clock_pins} $groups {
        set by_clock {}
        dict for {name clock_pin} $clock_pins {
            dict lappend by_clock [clock_name $clock_pin] [expr {[clock_arrival $clock_pin $min_max] * 1e12}]
        }
        if {![dict size $by_clock]} {
            lappend faults "$interface reaches no register"
        }
        dict for {clock values} $by_clock {
            lassign [summary $values] count least mean most
            set spread [expr {max($most - $mean, $mean - $least)}]
            puts [format "%-8s %-6s %-14s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $corner $clock $interface $count \
                $least $mean $most [expr {$most - $least}] $spread]
            if {$spread_limit ne "" && $spread > $spread_limit} {
                lappend faults [format "%s %s at %s: a register lies %.1f ps from the mean" \
                    $interface $clock $corner $spread]
            }
        }
    }
}

puts ""
if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
        puts "FAIL: $fault"
    }
    exit 1
}
if {$mean_limit ne ""} {
    if {![info exists clk_mean]} {
        puts "FAIL: no clk arrival at slow to hold to $mean_limit ps"
        exit 1
    }
    if {[info exists listed]} {
        puts "LISTED: $miss, pending as clock_mean_arrival"
    } else {
        puts [format "PASS: clk mean arrival %.1f ps at slow, at most %s ps" $clk_mean $mean_limit]
    }
}
if {$spread_limit ne ""} {
    puts "PASS: port registers within $spread_limit ps of their group's mean arrival"
} else {
    puts "PASS: every register has a clock arrival"
}
