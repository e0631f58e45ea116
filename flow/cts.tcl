# ==============================================================================
# cts.tcl
# Clock trees, SRAM clock hookup and timing repair
# ==============================================================================

source flow/setup.tcl
load_stage place
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder balances macros on a tree of their own, which clocked them
# well ahead of the flops and cost hold buffers on every SRAM input. Their
# clock pins are taken off the net before the tree is built and joined to the
# nearest leaf of the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [$pin getNet]
    $pin disconnect
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}$hook_cts_options

# ------------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------------------
# Each macro gets a buffer of its own, fed sram_clock_lift levels above the
# leaf buffer nearest its clock pin. A macro clock pin of 25 fF hung straight
# on a leaf slowed the leaf's registers and clocked the macro 230 ps late. The
# read stage is the longest, so the macros are clocked a level early, which
# the hold slack of their inputs allows.
proc leaf_buffers {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            set registers 0
            foreach load [$output getITerms] {
                if {[string match SDFH* [[[$load getInst] getMaster] getName]]} { set registers 1 }
            }
            if {$registers} {
                lappend leaves $inst
            } else {
                lappend pending $output
            }
        }
    }
    return $leaves
}

foreach name [dict keys $sram_clocks] {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach buffer [leaf_buffers [dict get $sram_clocks $name]] {
        set box [$buffer getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf of [[dict get $sram_clocks $name] getName] for $name"
    }
    set feed [[$best findITerm A] getNet]
    for {set level 1} {$level < $sram_clock_lift} {incr level} {
        foreach driver [$feed getITerms] {
            if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set feed [[[$driver getInst] findITerm A] getNet]
                break
            }
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "clkbuf_sram_[$inst getId]"]
    set net [odb::dbNet_create $block "clknet_sram_[$inst getId]"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "Clock: %s from %s, %.1f um away" $name [$feed getName] [expr {$best_distance / 1000.0}]]
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Constraints behind the tree and repair
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_clock_skew > $reports/cts_skew.rpt
report_checks -corner slow -path_delay max -group_path_count 20 > $reports/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 > $reports/cts_hold.rpt
report_worst_slack -max > $reports/cts_wns.rpt
report_worst_slack -min >> $reports/cts_wns.rpt
report_tns >> $reports/cts_wns.rpt
report_design_area > $reports/cts_area.rpt

save_stage cts
