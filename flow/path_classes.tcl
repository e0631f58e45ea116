# ==============================================================================
# path_classes.tcl
# Worst setup slack of portrush by path class
# ==============================================================================

# Each class names its start and end points. A class that finds no path is
# written as none, so that a class which loses its paths is seen.
proc path_class_slack {args} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1 {*}$args]
    if {[llength $ends] == 0} {
        return none
    }
    set worst {}
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
    }
    return [format %.2f $worst]
}

proc report_path_classes {file} {
    set macros {}
    foreach clock {clk hclk} {
        set registers($clock) {}
    }
    foreach clock {clk hclk} {
        foreach cell [all_registers -cells -clock $clock] {
            if {[string match fakeram* [get_property $cell ref_name]]} {
                lappend macros $cell
            } else {
                lappend registers($clock) $cell
            }
        }
    }
    set inputs  [all_inputs -no_clocks]
    set outputs [all_outputs]
    set north_in  [filter_ports $inputs ing*]
    set south_in  [filter_ports $inputs dep*]
    set ahb_in    [filter_ports $inputs ahb_*]
    set north_out [filter_ports $outputs ing*]
    set south_out [filter_ports $outputs dep*]
    set ahb_out   [filter_ports $outputs ahb_*]

    set classes [list \
        "north ports to S0"         [list -from $north_in] \
        "south ready to output"     [list -from $south_in] \
        "table reads"               [list -from $macros] \
        "table writes"              [list -to $macros] \
        "registers within clk"      [list -from $registers(clk) -to $registers(clk)] \
        "registers within hclk"     [list -from $registers(hclk) -to $registers(hclk)] \
        "S14 to south ports"        [list -to $south_out] \
        "ready to north ports"      [list -to $north_out] \
        "crossings, hclk to clk"    [list -from [get_clocks hclk] -to [get_clocks clk]] \
        "crossings, clk to hclk"    [list -from [get_clocks clk] -to [get_clocks hclk]] \
        "AHB inputs"                [list -from $ahb_in] \
        "AHB outputs"               [list -to $ahb_out] \
    ]

    set stream [open $file w]
    puts $stream [format "%-28s %10s" class slack_ps]
    foreach {name selection} $classes {
        puts $stream [format "%-28s %10s" $name [path_class_slack {*}$selection]]
    }
    close $stream
}

proc filter_ports {ports pattern} {
    set kept {}
    foreach port $ports {
        if {[string match $pattern [get_full_name $port]]} {
            lappend kept $port
        }
    }
    return $kept
}
