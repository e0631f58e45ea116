# ==============================================================================
# clock_tree.tcl
# Clock tree of even depth built over tiles of the core
# ==============================================================================

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------
# A box is halved across its longer side while that side is over twice the
# other, and cut in four otherwise, until it is no larger than the leaf tile.
# The cut depends on the box alone, so every branch has the same depth and
# the wires of one level are equally long.
proc tile_split {box} {
    lassign $box x0 y0 x1 y1
    set width  [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set xm [expr {($x0 + $x1) / 2}]
    set ym [expr {($y0 + $y1) / 2}]
    if {$width > 2 * $height} {
        return [list [list $x0 $y0 $xm $y1] [list $xm $y0 $x1 $y1]]
    }
    if {$height > 2 * $width} {
        return [list [list $x0 $y0 $x1 $ym] [list $x0 $ym $x1 $y1]]
    }
    return [list [list $x0 $y0 $xm $ym] [list $xm $y0 $x1 $ym] \
                 [list $x0 $ym $xm $y1] [list $xm $ym $x1 $y1]]
}

proc inside {item box} {
    lassign $box x0 y0 x1 y1
    set x [lindex $item 1]
    set y [lindex $item 2]
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

# A box centre that falls on a macro moves along x into the nearer channel
# beside it, so that the cell keeps its height and the wires of a level stay
# equal north and south of it. The legaliser would move it to the nearest
# free row instead, which lay 43 um south of the band's centre (run 27).
proc clear_of_macros {x y} {
    global macro_halo
    set block [ord::get_db_block]
    set margin [expr {round(($macro_halo + 1.0) * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
    }
    set best ""
    foreach step {-1 1} {
        set spot $x
        for {set tries 0} {$tries < 50} {incr tries} {
            set blocked ""
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$spot > $x0 && $spot < $x1 && $y > $y0 && $y < $y1} { set blocked $box; break }
            }
            if {$blocked eq ""} break
            set spot [expr {$step < 0 ? [lindex $blocked 0] : [lindex $blocked 2]}]
        }
        if {$best eq "" || abs($spot - $x) < abs($best - $x)} { set best $spot }
    }
    return $best
}

# A tree cell at x y (database units) on a new net of its own; returns the cell
proc tree_cell_at {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Repeaters on the way from a driver to a load farther than clock_segment
# um: a wire of 150 um unbuffered took 120 ps at the slow corner routed
# (run 28), where the estimate gave 46. They go at equal steps along x and
# then y, clear of the macros. Returns the net that the load joins.
proc repeater_chain {net driver load name} {
    global clock_segment clock_repeater clock_tree_count
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [cell_centre $driver] x0 y0
    lassign [cell_centre $load] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {int(ceil($length / ($clock_segment * $units)))}]
    for {set step 1} {$step < $steps} {incr step} {
        set along [expr {$length * $step / $steps}]
        if {$along <= abs($x1 - $x0)} {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
        }
        set repeater [tree_cell_at $clock_repeater "${name}_[incr clock_tree_count]" [clear_of_macros $x $y] $y]
        [$repeater findITerm A] connect $net
        set net [[$repeater findITerm Y] getNet]
    }
    return $net
}

proc cell_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Level by level from the root: each box with sinks gets a buffer at its
# centre, or, at the leaves, at the centre of its sinks. Items are
# {iterm x y}. Returns the root's buffer.
proc tile_tree {name items box level} {
    global clock_tree_cells clock_leaf_tile clock_leaf_cells clock_tree_count
    lassign $box x0 y0 x1 y1
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set leaf [expr {$x1 - $x0 <= [lindex $clock_leaf_tile 0] * $units && $y1 - $y0 <= [lindex $clock_leaf_tile 1] * $units}]
    if {$leaf} {
        set sum_x 0.0
        set sum_y 0.0
        foreach item $items {
            set sum_x [expr {$sum_x + [lindex $item 1]}]
            set sum_y [expr {$sum_y + [lindex $item 2]}]
        }
        set count [llength $items]
        set master [lindex $clock_leaf_cells end 1]
        foreach {most cell} [concat {*}$clock_leaf_cells] {
            if {$count <= $most} { set master $cell; break }
        }
        set buffer [tree_cell_at $master "${name}_[incr clock_tree_count]" \
                        [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        set net [[$buffer findITerm Y] getNet]
        foreach item $items {
            set pin [lindex $item 0]
            $pin disconnect
            $pin connect $net
        }
        return $buffer
    }

    set children {}
    foreach part [tile_split $box] {
        set members {}
        foreach item $items {
            if {[inside $item $part]} { lappend members $item }
        }
        if {[llength $members]} {
            lappend children [tile_tree $name $members $part [expr {$level + 1}]]
        }
    }
    set master [lindex $clock_tree_cells [expr {min($level, [llength $clock_tree_cells] - 1)}]]
    set y [expr {($y0 + $y1) / 2}]
    set buffer [tree_cell_at $master "${name}_[incr clock_tree_count]" \
                    [clear_of_macros [expr {($x0 + $x1) / 2}] $y] $y]
    set net [[$buffer findITerm Y] getNet]
    foreach child $children {
        [$child findITerm A] connect [repeater_chain $net $buffer $child $name]
    }
    return $buffer
}

# ------------------------------------------------------------------------------
# Tree of one clock port
# ------------------------------------------------------------------------------
# Registers on the port's net directly get a buffer for each group of up to
# clock_group_size, which stands in for the clock gate that the other
# registers have, so that every register is two cells below a leaf. The
# sinks then hang on the tiles' leaves.
proc build_tile_tree {port} {
    global clock_group_size clock_group_span clock_group_cell clock_repeater
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set net [[$block findBTerm $port] getNet]

    set gates {}
    set registers {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        lassign [$pin getAvgXY] found x y
        if {[string match SDFH* [[[$pin getInst] getMaster] getName]]} {
            lappend registers [list $pin $x $y]
        } else {
            lappend gates [list $pin $x $y]
        }
    }

    set groups 0
    foreach group [split_by_place $registers $clock_group_size [expr {round($clock_group_span * $units)}]] {
        set sum_x 0.0
        set sum_y 0.0
        foreach item $group {
            set sum_x [expr {$sum_x + [lindex $item 1]}]
            set sum_y [expr {$sum_y + [lindex $item 2]}]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set buffer [tree_cell_at $clock_group_cell "clkgroup_${port}_[incr groups]" $x $y]
        set group_net [[$buffer findITerm Y] getNet]
        foreach item $group {
            set pin [lindex $item 0]
            $pin disconnect
            $pin connect $group_net
        }
        lappend gates [list [$buffer findITerm A] $x $y]
    }

    set xs [lsort -real [lmap item $gates {lindex $item 1}]]
    set ys [lsort -real [lmap item $gates {lindex $item 2}]]
    set box [list [lindex $xs 0] [lindex $ys 0] [expr {[lindex $xs end] + 1}] [expr {[lindex $ys end] + 1}]]
    set root [tile_tree "clktile_$port" $gates $box 0]
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} { error "$port still drives [[$pin getInst] getName]" }
    }
    # The port drives a repeater beside its pin, which leads to the root
    set pin [[$block findBTerm $port] getBPins]
    set pin_box [[lindex [[lindex $pin 0] getBoxes] 0] getBox]
    set first [tree_cell_at $clock_repeater "clktile_${port}_port" \
                   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    [$first findITerm A] connect $net
    [$root findITerm A] connect [repeater_chain [[$first findITerm Y] getNet] $first $root "clktile_$port"]
    puts [format "Clock: %s tree over %d sinks, %d register groups, box %.1f x %.1f um" $port \
              [llength $gates] $groups [expr {([lindex $box 2] - [lindex $box 0]) / double($units)}] \
              [expr {([lindex $box 3] - [lindex $box 1]) / double($units)}]]
}

# ------------------------------------------------------------------------------
# Clock gate drive
# ------------------------------------------------------------------------------
# Each gate drives its registers without a buffer, so it takes the size that
# suits its count
proc size_clock_gates {} {
    global clock_gate_cells
    set block [ord::get_db_block]
    set sized [dict create]
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set count [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
        set master [lindex $clock_gate_cells end 1]
        foreach {most cell} [concat {*}$clock_gate_cells] {
            if {$count <= $most} { set master $cell; break }
        }
        $gate swapMaster [[ord::get_db] findMaster $master]
        dict incr sized $master
    }
    puts "Clock gates by size: $sized"
}

# ------------------------------------------------------------------------------
# Upper nets
# ------------------------------------------------------------------------------
# The nets above the leaves run up to 120 um. Routed as the router chose, a
# level of them took 60 to 80 ps at the slow corner, twice the estimate, so
# they take wide wires on the upper signal layers. The clock port nets too.
proc route_upper_clock_nets {ports} {
    global clock_upper_layers
    set block [ord::get_db_block]
    create_ndr -name clock_upper -width *2 -spacing *2
    set nets {}
    foreach port $ports {
        lappend nets [[$block findBTerm $port] getNet]
    }
    foreach inst [$block getInsts] {
        if {![string match clktile_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal] && [string match clktile_* [[$pin getInst] getName]]} {
                lappend nets $net
                break
            }
        }
    }
    foreach net $nets {
        assign_ndr -ndr clock_upper -net [$net getName]
    }
    set_net_routing -layers $clock_upper_layers [get_nets [lmap net $nets {$net getName}]]
    puts "Clock: [llength $nets] upper nets on $clock_upper_layers with wide wires"
}
