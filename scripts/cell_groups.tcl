# ==============================================================================
# cell_groups.tcl
# Cells and power by group, hold and repair buffers, tree levels
# ==============================================================================
# Run in the layout tool from the project's root with FLOW_BUILD naming a flow
# folder, FLOW_SDC the functional constraints, CELL_GROUPS the output and,
# where power is to be grouped, POWER_TSV the sign-off's per-instance power.

source flow/setup.tcl
set ::clock_tree_built 1
load_stage final extracted
set block  [ord::get_db_block]
set output [open $::env(CELL_GROUPS) w]

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
# By the names that the flow gives, then by master. Clock tree cells are the
# buffers and inverters on clock nets.
proc clock_net {net} {
    expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}
}

proc cell_group {inst} {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match TAP* $master] || [string match FILLER* $master] || [string match DECAP* $master]} { return "" }
    if {[[$inst getMaster] isBlock]} { return "macros" }
    if {[string match SDFH* $master]} { return "flops" }
    if {[string match ICG* $master]} { return "clock gates and copies" }
    if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [clock_net [$output getNet]]} { return "clock tree buffers" }
    }
    switch -glob -- $name {
        hold*        { return "hold cells" }
        rebuffer*    { return "setup repair buffers" }
        split*       { return "setup repair buffers" }
        load_slew*   { return "slew and length buffers" }
        max_length*  { return "slew and length buffers" }
        wire*        { return "slew and length buffers" }
        input*       { return "port buffers" }
        output*      { return "port buffers" }
        scan_enable* { return "scan enable tree" }
        enable_*     { return "clock gate enables" }
    }
    return "synthesised logic and inverters"
}

set power [dict create]
if {[info exists ::env(POWER_TSV)] && $::env(POWER_TSV) ne ""} {
    set stream [open $::env(POWER_TSV)]
    set header [split [gets $stream] \t]
    set name_column [lsearch -exact $header instance]
    set total_column [lsearch -exact $header total_w]
    if {$name_column < 0 || $total_column < 0} {
        error "POWER_TSV has no instance or total_w column: $header"
    }
    while {[gets $stream line] >= 0} {
        set fields [split $line \t]
        dict set power [lindex $fields $name_column] [lindex $fields $total_column]
    }
    close $stream
}

set counts [dict create]
set sums [dict create]
set clock_masters [dict create]
set matched 0
foreach inst [$block getInsts] {
    set group [cell_group $inst]
    if {$group eq ""} continue
    dict incr counts $group
    if {![dict exists $sums $group]} { dict set sums $group 0.0 }
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $power $name]} {
        dict set sums $group [expr {[dict get $sums $group] + 1000.0 * [dict get $power $name]}]
        incr matched
    }
    if {$group eq "clock tree buffers"} {
        regsub {_ASAP7.*$} [[$inst getMaster] getName] {} cell
        dict incr clock_masters $cell
    }
}

puts $output "Cells by group, fill, decap and taps aside"
puts $output [format "%-34s %8s %10s" group cells power_mw]
set cells 0
foreach group [lsort [dict keys $counts]] {
    set count [dict get $counts $group]
    if {$group ne "macros"} { incr cells $count }
    puts $output [format "%-34s %8d %10.2f" $group $count [dict get $sums $group]]
}
puts $output [format "%-34s %8d" "standard cells" $cells]
if {[dict size $power]} {
    puts $output [format "instances with a power figure: %d of %d in the file" $matched [dict size $power]]
}
puts $output "Clock tree buffers by master: $clock_masters"

# ------------------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------------------
# Each run of hold cells is followed to the pins that it pads: a scan input,
# a register's data input, a macro pin or other logic.
proc hold_cell {inst} {
    string match hold* [$inst getName]
}

set hold_kinds [dict create]
set hold_ends [dict create]
set hold_pairs [dict create]
set hold_runs [dict create]
proc unit_of {name} {
    regsub {^g_second_lane\.} $name {} name
    set parts [split $name .]
    if {[llength $parts] < 2} { return top }
    if {[string match u_lane* [lindex $parts 0]]} {
        return "[lindex $parts 0].[lindex $parts 1]"
    }
    return [lindex $parts 0]
}

# The twelve largest counts of a dictionary, one line each
proc print_largest {counts width} {
    global output
    set entries {}
    dict for {key count} $counts { lappend entries [list $key $count] }
    foreach entry [lrange [lsort -integer -decreasing -index 1 $entries] 0 11] {
        puts $output [format "  %-${width}s %6d" {*}$entry]
    }
}

# The cell that drives a buffer's input, or "" for a port
proc input_driver {inst} {
    foreach pin [[[$inst findITerm A] getNet] getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getInst] }
    }
    return ""
}

# Start of a run: a hold cell whose input is not driven by a hold cell
foreach inst [$block getInsts] {
    if {![hold_cell $inst]} continue
    set driver [input_driver $inst]
    if {$driver ne "" && [hold_cell $driver]} continue
    set source [expr {$driver eq "" ? "port" : [unit_of [$driver getName]]}]

    set cells 0
    set pending [list $inst]
    set ends {}
    while {[llength $pending]} {
        set pending [lassign $pending cell]
        incr cells
        foreach pin [[[$cell findITerm Y] getNet] getITerms] {
            if {[$pin isOutputSignal]} continue
            set load [$pin getInst]
            if {[hold_cell $load]} {
                lappend pending $load
            } else {
                lappend ends $pin
            }
        }
        foreach port [[[$cell findITerm Y] getNet] getBTerms] {
            lappend ends port
        }
    }
    set kind other
    foreach pin $ends {
        if {$pin eq "port"} { set kind "output port"; continue }
        set load [$pin getInst]
        set term [[$pin getMTerm] getName]
        if {[[$load getMaster] isBlock]} {
            set kind "macro pin"
        } elseif {[string match SDFH* [[$load getMaster] getName]] && $term eq "SI"} {
            if {$kind eq "other"} { set kind "scan input" }
        } elseif {[string match SDFH* [[$load getMaster] getName]]} {
            set kind "data input"
            dict incr hold_pairs "$source -> [unit_of [$load getName]]" $cells
        }
    }
    dict incr hold_kinds $kind $cells
    dict incr hold_ends $kind
    dict incr hold_runs [expr {min($cells, 8)}]
}
puts $output ""
puts $output "Hold cells by the pin that they pad"
puts $output [format "%-16s %8s %8s" pin cells runs]
foreach kind [lsort [dict keys $hold_kinds]] {
    puts $output [format "%-16s %8d %8d" $kind [dict get $hold_kinds $kind] [dict get $hold_ends $kind]]
}
puts $output "Runs of hold cells by length (8 counts 8 or more): [lsort -integer -stride 2 $hold_runs]"
puts $output "Hold cells on data inputs by unit pair, largest 12"
print_largest $hold_pairs 56

# ------------------------------------------------------------------------------
# Setup repair buffers
# ------------------------------------------------------------------------------
# Runs of repair buffers from their first driver that is none, by length and
# by the unit of that driver
proc repair_buffer {inst} {
    expr {[string match rebuffer* [$inst getName]] || [string match split* [$inst getName]]}
}

set repair_runs [dict create]
set repair_units [dict create]
set repair_loads [dict create]
foreach inst [$block getInsts] {
    if {![repair_buffer $inst]} continue
    set driver [input_driver $inst]
    if {$driver ne "" && [repair_buffer $driver]} continue
    set depth 0
    set cells 0
    set level [list $inst]
    while {[llength $level]} {
        incr depth
        set next {}
        foreach cell $level {
            incr cells
            foreach driven [$cell getITerms] {
                if {![$driven isOutputSignal] || [$driven getNet] eq "NULL"} continue
                foreach pin [[$driven getNet] getITerms] {
                    if {[$pin isOutputSignal]} continue
                    if {[repair_buffer [$pin getInst]]} {
                        lappend next [$pin getInst]
                    } else {
                        set load [$pin getInst]
                        if {[[$load getMaster] isBlock]} {
                            dict incr repair_loads "macro pin"
                        } elseif {[string match SDFH* [[$load getMaster] getName]]} {
                            dict incr repair_loads "register"
                        } else {
                            dict incr repair_loads "logic"
                        }
                    }
                }
            }
        }
        set level $next
    }
    dict incr repair_runs [expr {min($depth, 8)}] $cells
    set source [expr {$driver eq "" ? "port" : [unit_of [$driver getName]]}]
    dict incr repair_units $source $cells
}
puts $output ""
puts $output "Setup repair buffers by the depth of their tree below the first driver (8 counts 8 or more): [lsort -integer -stride 2 $repair_runs]"
puts $output "Loads of setup repair buffers: $repair_loads"
puts $output "Setup repair buffers by the unit that drives them, largest 12"
print_largest $repair_units 40

# ------------------------------------------------------------------------------
# Tree levels
# ------------------------------------------------------------------------------
# Level 1 is the cell on the clk port's net; each level lists its cells by
# master, the loads they drive and their mean output arrival at the slow
# corner, with the derate
puts $output ""
puts $output "Levels of the clk tree at the slow corner"
puts $output [format "%-6s %7s %8s %10s  %s" level cells loads arrival masters]
set level 1
set nets [list [[$block findBTerm clk] getNet]]
set seen [dict create]
while {[llength $nets] && $level < 24} {
    set cells {}
    foreach net $nets {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|ICG|HB)} $master]} continue
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            lappend cells $inst
        }
    }
    if {![llength $cells]} break
    set masters [dict create]
    set loads 0
    set sum 0.0
    set timed 0
    set nets {}
    foreach inst $cells {
        regsub {_ASAP7.*$} [[$inst getMaster] getName] {} cell
        dict incr masters $cell
        set term [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
        set net [[$inst findITerm $term] getNet]
        if {$net eq "NULL"} continue
        lappend nets $net
        incr loads [expr {[llength [$net getITerms]] - 1}]
        set time [get_property [get_pins [string map {\\ {}} [$inst getName]]/$term] arrival_max_rise]
        if {$time ne ""} {
            set sum [expr {$sum + $time}]
            incr timed
        }
    }
    puts $output [format "%-6d %7d %8d %10.1f  %s" $level [llength $cells] $loads \
        [expr {$timed ? $sum / $timed : 0.0}] $masters]
    incr level
}
close $output
