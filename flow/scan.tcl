# ==============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ==============================================================================

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# Each DFFHQN becomes the SDFH of its drive and Vt. The scan flop has two pins
# more, so the instance is made anew under its own name and rewired.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "Scan: $swapped flops swapped to scan flops"
}

# ------------------------------------------------------------------------------
# Clock domain of a flop
# ------------------------------------------------------------------------------
# Before the tree the clock pins reach a clock port through clock gates and
# any buffers that synthesis left.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
proc flop_centre {flop} {
    set box [$flop getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain snakes through bands of chain_band height, alternating direction
proc snake {flops} {
    global chain_band
    set band [expr {round($chain_band * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach flop $flops {
        lassign [flop_centre $flop] x y
        set row [expr {-($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? $x : -$x}] $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Flops behind one clock gate share a branch of the tree, while branches of
# different gates differ by up to 100 ps. A link between branches needs hold
# buffers, so a chain visits the flops of one gate before it moves to the
# next, taking the gates from north to south.
proc gated_snake {flops} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set keyed {}
    dict for {clock members} $groups {
        set total 0
        foreach flop $members {
            incr total [lindex [flop_centre $flop] 1]
        }
        lappend keyed [list [expr {-$total / [llength $members]}] $members]
    }
    set order {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend order {*}[snake [lindex $entry 1]]
    }
    return $order
}

# The first stage of a synchroniser is followed by its own second stage, so
# no chain ends on a first stage and its output reaches only the second.
proc pair_synchronisers {chains} {
    set first {}
    set second {}
    foreach flop [concat {*}$chains] {
        if {[regexp {^(.*)\.stage([12])\$} [$flop getName] -> scope stage]} {
            dict set [expr {$stage == 1 ? "first" : "second"}] $scope $flop
        }
    }
    set paired {}
    foreach chain $chains {
        set order {}
        foreach flop $chain {
            if {[regexp {^(.*)\.stage2\$} [$flop getName] -> scope] && [dict exists $first $scope]} continue
            lappend order $flop
            if {[regexp {^(.*)\.stage1\$} [$flop getName] -> scope] && [dict exists $second $scope]} {
                lappend order [dict get $second $scope]
            }
        }
        lappend paired $order
    }
    return $paired
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# Each flop's scan input joins the net before it; returns the last flop's net
proc link_chain {source chain} {
    set block [ord::get_db_block]
    foreach flop $chain {
        [$flop findITerm SI] connect $source
        set output [$flop findITerm QN]
        set source [$output getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_link_[$flop getId]"]
            $output connect $source
        }
    }
    return $source
}

# Chains 0 to count-2 take the clk flops in columns of equal count from west
# to east, and the last chain takes every hclk flop.
proc stitch_scan_chains {count} {
    set block [ord::get_db_block]
    set core {}
    set fabric {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        switch -- [clock_port [[$inst findITerm CLK] getNet]] {
            clk     { lappend core $inst }
            hclk    { lappend fabric $inst }
            default { error "scan flop [$inst getName] is clocked by no clock port" }
        }
    }

    set by_x [lmap entry [lsort -integer -index 0 [lmap flop $core {list [lindex [flop_centre $flop] 0] $flop}]] {lindex $entry 1}]
    set columns [expr {$count - 1}]
    set chains {}
    for {set column 0} {$column < $columns} {incr column} {
        set start [expr {$column * [llength $by_x] / $columns}]
        set end [expr {($column + 1) * [llength $by_x] / $columns - 1}]
        lappend chains [gated_snake [lrange $by_x $start $end]]
    }
    lappend chains [gated_snake $fabric]
    set chains [pair_synchronisers $chains]

    set index 0
    foreach chain $chains {
        set source [link_chain [[$block findBTerm "scan_in\[$index\]"] getNet] $chain]

        # scan_out was tied low until now
        set port [$block findBTerm "scan_out\[$index\]"]
        set tied [$port getNet]
        $port disconnect
        foreach pin [$tied getITerms] {
            set tie [$pin getInst]
            $pin disconnect
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        odb::dbNet_destroy $tied
        $port connect $source
        incr index
    }

    set sizes [lmap chain [lrange $chains 0 end-1] {llength $chain}]
    puts [format "Scan: %d chains, clk chains of %d to %d flops, hclk chain of %d" \
        [llength $chains] [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] [llength [lindex $chains end]]]
}
