# ==============================================================================
# clock_report.tcl
# Clock arrivals by register group, tree depth and cost
# ==============================================================================
# Run in the layout tool from the project's root with FLOW_BUILD naming a flow
# folder, FLOW_SDC the functional constraints and CLOCK_REPORT the output.

source flow/setup.tcl
set ::clock_tree_built 1
load_stage final extracted
set block  [ord::get_db_block]
set output [open $::env(CLOCK_REPORT) w]

# ------------------------------------------------------------------------------
# Register groups
# ------------------------------------------------------------------------------
# A lane's registers are grouped by the unit under the lane; the rest by
# their top unit. Macros form their own group.
proc register_group {name is_macro} {
    regsub {^g_second_lane\.} $name {} name
    set parts [split $name .]
    if {$is_macro} {
        return "[lindex $parts 0] macros"
    }
    if {[string match u_lane* [lindex $parts 0]]} {
        set unit [lindex $parts 1]
        regsub {^u_} $unit {} unit
        regsub {\[.*$} $unit {} unit
        if {[string match *\$* $unit] || [llength $parts] < 3} {
            set unit "lane logic"
        }
        return "[lindex $parts 0] $unit"
    }
    set unit [lindex $parts 0]
    regsub {^u_} $unit {} unit
    if {[string match *\$* $unit] || [llength $parts] < 2} {
        set unit "top logic"
    }
    return $unit
}

proc late_arrival {pin} {
    set worst ""
    foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path ne "NULL"} {
            set arrival [expr {[$path arrival] * 1e12}]
            if {$worst eq "" || $arrival > $worst} {
                set worst $arrival
            }
        }
    }
    return $worst
}

# ------------------------------------------------------------------------------
# Depth of the tree above each clock pin
# ------------------------------------------------------------------------------
# Each cell between the clock port and a register counts as one level:
# buffers, inverters and clock gates alike.
set depth_of_net [dict create]
set tree_cells [dict create]
proc net_depth {net} {
    global depth_of_net
    set name [$net getName]
    if {[dict exists $depth_of_net $name]} {
        return [dict get $depth_of_net $name]
    }
    set depth 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            dict set ::tree_cells [$driver getName] [[$driver getMaster] getName]
            set depth 1
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set input_net [$input getNet]
                    if {[string match *CLK* [[$input getMTerm] getName]] || [string match *clk* [[$input getMTerm] getName]] \
                            || [string match {BUF*} [[$driver getMaster] getName]] || [string match {INV*} [[$driver getMaster] getName]]} {
                        set depth [expr {1 + [net_depth $input_net]}]
                        break
                    }
                }
            }
            break
        }
    }
    dict set depth_of_net $name $depth
    return $depth
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
set rows {}
foreach clock {clk hclk} {
    foreach clock_pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $clock_pin]
        set name [get_full_name $cell]
        set is_macro [string match fakeram* [get_property $cell ref_name]]
        set arrival [late_arrival $clock_pin]
        if {$arrival eq ""} {
            error "no clock arrival at [get_full_name $clock_pin]"
        }
        set iterm [[$block findInst $name] findITerm [get_property $clock_pin lib_pin_name]]
        set depth [net_depth [$iterm getNet]]
        lappend rows [list $clock [register_group $name $is_macro] $arrival $depth $name]
    }
}

proc summary {values} {
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

puts $output "Late clock arrival at the slow corner, with the derate, on the extracted layout (ps)"
puts $output [format "%-5s %-24s %8s %8s %8s %8s %8s %8s" clock group registers min mean max levels_min levels_max]
set groups [dict create]
foreach row $rows {
    lassign $row clock group arrival depth
    dict lappend groups "$clock|$group" [list $arrival $depth]
}
foreach key [lsort [dict keys $groups]] {
    lassign [split $key |] clock group
    set arrivals {}
    set depths {}
    foreach pair [dict get $groups $key] {
        lappend arrivals [lindex $pair 0]
        lappend depths [lindex $pair 1]
    }
    lassign [summary $arrivals] count least mean most
    puts $output [format "%-5s %-24s %8d %8.1f %8.1f %8.1f %8d %8d" $clock $group $count $least $mean $most \
        [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
}
foreach clock {clk hclk} {
    set arrivals {}
    foreach row $rows {
        if {[lindex $row 0] eq $clock} { lappend arrivals [lindex $row 2] }
    }
    lassign [summary $arrivals] count least mean most
    puts $output [format "%-5s %-24s %8d %8.1f %8.1f %8.1f" $clock all $count $least $mean $most]
}

# ------------------------------------------------------------------------------
# Tails
# ------------------------------------------------------------------------------
set clk_rows {}
foreach row $rows {
    if {[lindex $row 0] eq "clk"} { lappend clk_rows $row }
}
set sorted [lsort -real -index 2 $clk_rows]
puts $output ""
puts $output "Earliest clk registers"
foreach row [lrange $sorted 0 9] {
    puts $output [format "  %8.1f ps  levels %2d  %s" [lindex $row 2] [lindex $row 3] [lindex $row 4]]
}
puts $output "Latest clk registers"
foreach row [lrange $sorted end-9 end] {
    puts $output [format "  %8.1f ps  levels %2d  %s" [lindex $row 2] [lindex $row 3] [lindex $row 4]]
}
foreach limit {250 300 380 400} {
    set below 0
    set above 0
    foreach row $clk_rows {
        if {[lindex $row 2] < $limit} { incr below } else { incr above }
    }
    puts $output [format "  %5d clk registers arrive before %d ps, %5d at or after" $below $limit $above]
}

# ------------------------------------------------------------------------------
# Tree cells
# ------------------------------------------------------------------------------
set kinds [dict create]
dict for {name master} $tree_cells {
    regsub {_ASAP7.*$} $master {} cell
    dict incr kinds $cell
}
puts $output ""
puts $output "Cells of the clock trees, by master"
foreach kind [lsort [dict keys $kinds]] {
    puts $output [format "  %-20s %6d" $kind [dict get $kinds $kind]]
}

# ------------------------------------------------------------------------------
# Clock terms of the worst paths
# ------------------------------------------------------------------------------
# Launch and capture latency (with the derate) and the pessimism given back
# on the shared part of the tree, for the worst setup path of each class at
# the slow corner and the worst hold path at the fast corner.
proc clock_terms {min_max corner selection} {
    sta::redirect_string_begin
    report_checks -path_delay $min_max -corner $corner -group_path_count 1 {*}$selection
    set text [sta::redirect_string_end]
    set latencies {}
    set pessimism 0.0
    set slack ""
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> value]} {
            lappend latencies $value
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
            set pessimism $value
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
            set slack $value
        }
    }
    if {$slack eq "" || [llength $latencies] != 2} {
        return [format "%9s %9s %9s %9s" - - - -]
    }
    lassign $latencies launch capture
    return [format "%9.1f %9.1f %9.1f %9.1f" $launch $capture $pessimism $slack]
}

set macros {}
set clk_registers {}
foreach cell [all_registers -cells -clock clk] {
    if {[string match fakeram* [get_property $cell ref_name]]} {
        lappend macros $cell
    } else {
        lappend clk_registers $cell
    }
}
set classes [list \
    "table reads"          [list -from $macros] \
    "table writes"         [list -to $macros] \
    "registers within clk" [list -from $clk_registers -to $clk_registers] \
]
puts $output ""
puts $output "Clock terms of the worst path by class (ps)"
puts $output [format "%-22s %-6s %9s %9s %9s %9s" class check launch capture crpr slack]
foreach {name selection} $classes {
    puts $output [format "%-22s %-6s %s" $name setup [clock_terms max slow $selection]]
    puts $output [format "%-22s %-6s %s" $name hold [clock_terms min fast $selection]]
}
close $output
