# ==============================================================================
# eco.tcl
# Functional timing repair and Vt swap on the routed design
# ==============================================================================

source flow/setup.tcl
source scripts/vt_share.tcl
set ::clock_tree_built 1
load_stage eco_shift extracted
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------
# Hold at the global route left up to 5 ps less at sign-off, and slews behind
# some hold buffers passed the limit, so both are repaired on the extracted
# layout with a margin before the swap.
report_worst_slack -max > $reports/eco_before.rpt
report_worst_slack -min >> $reports/eco_before.rpt
# The limit repair runs only once a limit is broken, and sign-off reads
# slews up to 5% above this extraction (run 18: 332 ps for 315 ps, against
# 320), so the session holds a tighter limit.
set_max_transition $eco_slew_limit [current_design]
hook_routed_repair $platform/rcx_patterns.rules $eco_setup_margin $eco_hold_margin \
    $eco_slew_margin $eco_cap_margin

read_extraction

proc slack_ps {side} {
    sta::time_sta_ui [sta::worst_slack_cmd $side]
}

proc report_share {label} {
    lassign [vt_share [ord::get_db_block]] counts unknown
    if {[llength $unknown]} {
        error "cells of no known threshold voltage: $unknown"
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    puts [format "Vt %-6s LVT %6d  RVT %6d  SLVT %6d  SLVT share %.1f %% of %d cells" $label \
        [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $total]
    return $share
}

set setup_before [slack_ps max]
set hold_before  [slack_ps min]
set share_before [report_share before]
puts [format "Vt before: setup %.2f ps, hold %.2f ps" $setup_before $hold_before]

# ------------------------------------------------------------------------------
# Gate slack
# ------------------------------------------------------------------------------
# The clock network keeps its cells, because a slower buffer or gate there
# moves the skew that hold repair was built on. The kept port buffers keep
# theirs too.
proc vt_master {master vt} {
    regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] "_ASAP7_75t_$vt" name
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL" || $found eq ""} { return "" }
    return $found
}

set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> vt]} continue
    set clock 0
    set outputs {}
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal]} continue
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} { set clock 1 }
        lappend outputs $pin
    }
    if {$clock || ![llength $outputs] || [string match ICG* [$master getName]] || [$inst isDoNotTouch]} continue
    set slack 1e30
    foreach pin $outputs {
        set value [get_property [get_pins "[$inst getName]/[[$pin getMTerm] getName]"] slack_max]
        if {$value ne "" && $value < $slack} { set slack $value }
    }
    if {$slack >= 1e30} continue
    lappend candidates [list $inst $vt $slack]
}

# ------------------------------------------------------------------------------
# Swap by class
# ------------------------------------------------------------------------------
set swapped {}
set moves [dict create R 0 L 0]
foreach item $candidates {
    lassign $item inst vt slack
    if {$slack >= $vt_upper_slack} {
        set target R
    } elseif {$slack >= $vt_lower_slack && $vt eq "SL"} {
        set target L
    } else {
        continue
    }
    set master [vt_master [$inst getMaster] $target]
    if {$master eq ""} continue
    set original [$inst getMaster]
    if {[$inst swapMaster $master]} {
        dict set swapped [$inst getName] $original
        dict incr moves $target
    }
}
puts [format "Vt swaps: %d to RVT, %d to LVT, of %d cells in SLVT or LVT off the clock network" \
    [dict get $moves R] [dict get $moves L] [llength $candidates]]

# ------------------------------------------------------------------------------
# Take back swaps on failing paths
# ------------------------------------------------------------------------------
# Several swapped cells can share one path, so each round restores the
# swapped cells on every path under the floor and every cell sharing a net
# with one of the path's cells, and times again. A load's input capacitance
# changes with its threshold voltage, and a side input's slower slew reaches
# the path too, since the timer takes the worst slew of a cell's inputs.
# Setup keeps vt_setup_reserve ps, because sign-off extracts coupling that
# this does not.
# A floor at the slack before the swap is kept to within 0.05 ps, the
# difference seen between the timer's incremental and full updates (0.01 ps
# on run 24, over 0.01 ps on run 35 once the slew step had taken swaps back).
set setup_floor [expr {min($setup_before - 0.05, $vt_setup_reserve)}]
set hold_floor  [expr {min($hold_before, 0.0)}]
for {set round 1} {$round <= $vt_repair_rounds} {incr round} {
    set setup [slack_ps max]
    set hold  [slack_ps min]
    puts [format "Vt round %d: setup %.2f ps, hold %.2f ps" $round $setup $hold]
    if {$setup >= $setup_floor && $hold >= $hold_floor} break
    set restored 0
    foreach {side floor} [list max $setup_floor min $hold_floor] {
        set paths [find_timing_paths -path_delay $side -slack_max [expr {$floor + 1e-3}] \
                       -group_path_count 100000 -endpoint_path_count 4]
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set inst [$block findInst [get_full_name [get_property $pin instance]]]
                set names [list [$inst getName]]
                foreach term [$inst getITerms] {
                    set net [$term getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                    foreach neighbour [$net getITerms] {
                        lappend names [[$neighbour getInst] getName]
                    }
                }
                foreach name $names {
                    if {![dict exists $swapped $name]} continue
                    [$block findInst $name] swapMaster [dict get $swapped $name]
                    dict unset swapped $name
                    incr restored
                }
            }
        }
    }
    puts "Vt round $round: $restored swaps taken back"
    if {!$restored} break
}

# ------------------------------------------------------------------------------
# Take back swaps that raise slew
# ------------------------------------------------------------------------------
set slow_swaps 0
dict for {name original} $swapped {
    set inst [$block findInst $name]
    set worst 0.0
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        foreach load [[$term getNet] getITerms] {
            set slew [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max]
            if {$slew ne "" && $slew > $worst} { set worst $slew }
        }
    }
    if {$worst > $vt_slew_ceiling} {
        $inst swapMaster $original
        dict unset swapped $name
        incr slow_swaps
    }
}
puts "Vt slew: $slow_swaps swaps taken back over $vt_slew_ceiling ps"

# Where the rounds leave a floor missed with no swap near the path, as on
# run 40 (3.55 ps against a floor of 3.60), every swap is taken back
if {[slack_ps max] < $setup_floor || [slack_ps min] < $hold_floor} {
    dict for {name original} $swapped {
        [$block findInst $name] swapMaster $original
    }
    puts "Vt: floor missed after the rounds, all [dict size $swapped] swaps taken back"
    set swapped {}
}

set setup_after [slack_ps max]
set hold_after  [slack_ps min]
if {$setup_after < $setup_floor || $hold_after < $hold_floor} {
    error [format "Vt swap leaves setup %.2f ps and hold %.2f ps, against %.2f and %.2f before" \
        $setup_after $hold_after $setup_before $hold_before]
}
set share_after [report_share after]
puts [format "Vt after: setup %.2f ps, hold %.2f ps, %d swaps kept" $setup_after $hold_after [dict size $swapped]]
if {$share_after > $vt_slvt_limit} {
    error [format "SLVT share %.1f %% is over %.1f %%" $share_after $vt_slvt_limit]
}

save_stage eco

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_checks -corner slow -path_delay max -group_path_count 20 > $reports/eco_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 > $reports/eco_hold.rpt
report_worst_slack -max > $reports/eco_wns.rpt
report_worst_slack -min >> $reports/eco_wns.rpt
report_tns >> $reports/eco_wns.rpt
set summary [open $reports/eco_vt.rpt w]
puts $summary [format "SLVT share before %.1f %%, after %.1f %%, limit %.1f %%" $share_before $share_after $vt_slvt_limit]
puts $summary [format "Setup %.2f -> %.2f ps, hold %.2f -> %.2f ps, %d swaps" \
    $setup_before $setup_after $hold_before $hold_after [dict size $swapped]]
close $summary
