# ==============================================================================
# scan_clock.tcl
# Scan chains stitched again along the clock tree's leaves
# ==============================================================================

# ------------------------------------------------------------------------------
# Stitching again behind the clock tree
# ------------------------------------------------------------------------------
# Chains stitched at placement cross from one leaf of the tree to the next
# every few flops, and each such link needs hold cells in both modes. Once
# the tree stands, the clk flops are grouped by the net at their clock pin,
# the groups are cut into columns of equal flop count from west to east,
# the columns visit their groups north to south and back in turn, and a chain leaves a
# group only once it has visited all of the group's flops. Scan inputs and
# outputs keep their port buffers; the hclk chain stays as it is.

# The chain's repeaters between one flop and the next are taken out. Placement
# repairs with pairs of inverters too, and a new link never passes old ones.
proc drop_chain_buffers {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        set pins [$net getITerms]
        if {![llength $pins]} break
        set driver [[lindex $pins 0] getInst]
        if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} break
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Flops of one chain from its scan_in port, through any buffers
proc trace_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set head ""
    while {1} {
        set next ""
        set pending [list $net]
        while {[llength $pending] && $next eq ""} {
            set pending [lassign $pending current]
            foreach pin [$current getITerms] {
                if {[$pin isOutputSignal]} continue
                set inst [$pin getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI"} {
                    set next $inst
                    if {$head eq ""} { set head $current }
                    break
                }
                if {[regexp {^(BUF|HB|INV)} $master]} {
                    lappend pending [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} break
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return [list $head $flops]
}

# The pin, a repeater input or the port itself, that carries a chain's last
# flop towards its scan_out port, with the count of inverters between it and
# the port. The walk back stops at a repeater whose output also feeds other
# logic: run 38 moved such a shared repair buffer onto the new last flop and
# changed the next state of u_lane0.u_stage10.stored[915].
proc chain_tail {index} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_out\[$index\]"]
    set net [$port getNet]
    set tail $port
    set inversions 0
    while {1} {
        set driver ""
        set loads 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] } else { incr loads }
        }
        incr loads [llength [$net getBTerms]]
        if {$loads != 1 || $driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} break
        set tail [$driver findITerm A]
        set net [$tail getNet]
        if {[string match INV* [[$driver getMaster] getName]]} { incr inversions }
    }
    return [list $tail $inversions]
}

proc restitch_by_clock {count} {
    global chain_band scan_tail_inverter
    set block [ord::get_db_block]
    set columns [expr {$count - 1}]

    set heads {}
    set tails {}
    set total 0
    for {set index 0} {$index < $columns} {incr index} {
        lassign [trace_chain $index] head flops
        if {$head eq ""} { error "scan chain $index has no flop behind scan_in\[$index\]" }
        lappend heads $head
        lappend tails [chain_tail $index]
        incr total [llength $flops]
    }

    # Every clk flop, grouped by its clock net
    set groups {}
    set flops 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[clock_port [[$inst findITerm CLK] getNet]] ne "clk"} continue
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        incr flops
    }
    if {$flops != $total} {
        error "scan chains 0 to [expr {$columns - 1}] hold $total flops, and $flops flops are on clk"
    }

    # Old links out: each SI pin leaves its net, and buffers left driving
    # nothing go with it
    dict for {clock members} $groups {
        foreach flop $members {
            set pin [$flop findITerm SI]
            set net [$pin getNet]
            $pin disconnect
            if {$net ni $heads} { drop_chain_buffers $net }
        }
    }
    foreach entry $tails {
        set tail [lindex $entry 0]
        set net [$tail getNet]
        $tail disconnect
        drop_chain_buffers $net
    }

    # Groups from west to east by their centre, cut into columns of equal
    # count; a column's groups from north to south, each snaked
    set keyed {}
    dict for {clock members} $groups {
        set sum_x 0
        set sum_y 0
        foreach flop $members {
            lassign [flop_centre $flop] x y
            incr sum_x $x
            incr sum_y $y
        }
        lappend keyed [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $members]
    }
    set sequence {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend sequence [list [lindex $entry 1] [lindex $entry 2]]
    }
    set chains {}
    set column {}
    set taken 0
    set index 0
    foreach entry $sequence {
        lappend column $entry
        incr taken [llength [lindex $entry 1]]
        set share [expr {($index + 1) * $flops / $columns}]
        while {$index < $columns - 1 && $taken >= $share} {
            lappend chains $column
            set column {}
            incr index
            set share [expr {($index + 1) * $flops / $columns}]
        }
    }
    lappend chains $column
    set ordered {}
    set southward 1
    foreach column $chains {
        set order {}
        foreach entry [lsort -integer [expr {$southward ? "-decreasing" : "-increasing"}] -index 0 $column] {
            lappend order {*}[snake [lindex $entry 1]]
        }
        lappend ordered $order
        set southward [expr {!$southward}]
    }

    # Whole groups make columns of unequal count: flops move from the end
    # of a long column to the start of the next, or back, until every count
    # is its share
    for {set index 0} {$index < $columns - 1} {incr index} {
        set share [expr {($index + 1) * $flops / $columns - $index * $flops / $columns}]
        set here [lindex $ordered $index]
        set there [lindex $ordered [expr {$index + 1}]]
        while {[llength $here] > $share} {
            set there [linsert $there 0 [lindex $here end]]
            set here [lrange $here 0 end-1]
        }
        while {[llength $here] < $share} {
            lappend here [lindex $there 0]
            set there [lrange $there 1 end]
        }
        lset ordered $index $here
        lset ordered [expr {$index + 1}] $there
    }
    set ordered [pair_synchronisers $ordered]

    # New links
    set index 0
    foreach chain $ordered {
        set source [link_chain [lindex $heads $index] $chain]
        lassign [lindex $tails $index] tail inversions
        # scan_out carries the last flop's QN through an even count of
        # inverters, so a tail behind an odd count takes its complement
        if {$inversions % 2} {
            set last [lindex $chain end]
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $scan_tail_inverter] "scan_tail_$index"]
            # A net and a cell of one name break the written netlist
            set inverted [odb::dbNet_create $block "scan_tail_${index}_net"]
            [$inverter findITerm A] connect $source
            [$inverter findITerm Y] connect $inverted
            $inverter setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
            $inverter setPlacementStatus PLACED
            set source $inverted
        }
        $tail connect $source
        incr index
    }

    set links 0
    foreach chain $ordered {
        set previous ""
        foreach flop $chain {
            set clock [[$flop findITerm CLK] getNet]
            if {$previous ne "" && $clock ne $previous} { incr links }
            set previous $clock
        }
    }
    set sizes [lmap chain $ordered {llength $chain}]
    puts [format "Scan: clk chains stitched again over %d clock nets, %d to %d flops, %d links between clock nets" \
        [dict size $groups] [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] $links]
}
