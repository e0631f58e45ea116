# ==============================================================================
# buffer_tree.tcl
# Placement-driven grouping and buffer trees
# ==============================================================================

# Items are {object x y}. The set is halved across its longer side until each
# part holds at most limit items and, when span is given, spans at most span
# database units in width plus height.
proc split_by_place {items limit {span 0}} {
    if {[llength $items] <= 1} { return [list $items] }
    set by_x [lsort -real -index 1 $items]
    set by_y [lsort -real -index 2 $items]
    set width  [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
    set height [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
    if {[llength $items] <= $limit && ($span <= 0 || $width + $height <= $span)} {
        return [list $items]
    }
    set sorted [expr {$width >= $height ? $by_x : $by_y}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                   [split_by_place [lrange $sorted $half end] $limit $span]]
}

# Pins are {iterm x y} on one net. Each group of the nearest fanouts pins gets
# a buffer at its centre, level by level, until the driver sees at most the
# last fanout in the list. Groups of the first level span at most leaf_span
# um, width plus height, and those above at most upper_span um. Returns the
# buffers.
proc buffer_tree {pins fanouts cells name {leaf_span 0} {upper_span 0}} {
    set block [ord::get_db_block]
    set buffers {}
    set level 0
    while {[llength $pins] > [lindex $fanouts end]} {
        set fanout [lindex $fanouts [expr {min($level, [llength $fanouts] - 1)}]]
        set cell   [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
        set inputs {}
        set span [expr {round(($level == 0 ? $leaf_span : $upper_span) * [[ord::get_db_block] getDbUnitsPerMicron])}]
        set groups [split_by_place $pins $fanout $span]
        # Pins too far apart for any group are left to the level above
        if {$level > 0 && [llength $groups] == [llength $pins]} break
        foreach group $groups {
            set sum_x 0.0
            set sum_y 0.0
            set loads {}
            foreach item $group {
                lassign $item pin x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                lappend loads [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            set buffer [insert_buffer -buffer_cell $cell -load_pins $loads \
                            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                            -buffer_name $name -net_name $name]
            set inst [$block findInst [get_full_name $buffer]]
            lappend inputs [list [$inst findITerm A] $x $y]
            lappend buffers $inst
        }
        set pins $inputs
        incr level
    }
    return $buffers
}

# Sink pins of a net as {iterm x y}
proc placed_sinks {net} {
    set pins {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        lassign [$pin getAvgXY] found x y
        lappend pins [list $pin $x $y]
    }
    return $pins
}
