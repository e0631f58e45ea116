# ==============================================================================
# route_rules.tcl
# Routing, supply, macro and constraint rules on a routed DEF
# ==============================================================================
# openroad -no_init -exit scripts/checks/route_rules.tcl, with FLOW_DEF naming
# the routed DEF, FLOW_DRC the router's DRC report and FLOW_SDC the constraints
# of one mode. Exits 1 when a rule fails or cannot be judged.

source flow/settings/common.tcl

set sdc_file $::env(FLOW_SDC)
set mode     [lindex [split [file rootname [file tail $sdc_file]] _] end]
set failed   0

proc rule {name ok detail} {
    global failed mode
    if {$ok} {
        puts "PASS  $name ($mode): $detail"
    } else {
        puts "FAIL  $name ($mode): $detail"
        set failed 1
    }
}

proc first {items} {
    expr {[llength $items] > 5 ? "[join [lrange $items 0 4] {, }] and [expr {[llength $items] - 5}] more" : [join $items {, }]}
}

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

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Router DRC
# ------------------------------------------------------------------------------
# The router writes one "violation type" block for each marker and leaves
# the file empty when clean. Any other text is counted line by line.
set drc_file $::env(FLOW_DRC)
if {![file readable $drc_file]} {
    rule router_drc 0 "no report at $drc_file"
} else {
    set channel [open $drc_file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set markers [llength [lsearch -all -regexp $lines {violation type}]]
    set written [llength [lsearch -all -regexp -not $lines {^\s*$}]]
    set violations [expr {$markers ? $markers : $written}]
    rule router_drc [expr {$violations == 0}] "violations in [file tail $drc_file]: $violations"
}

# ------------------------------------------------------------------------------
# Signal routing
# ------------------------------------------------------------------------------
# A net with two or more pins must carry wires, and every pin must hold a
# wire point or via on one of its own layers inside its box. Gaps within the
# wiring are not found here.
proc pin_layers {pin} {
    global mterm_layers
    if {[catch {$pin getMTerm} mterm]} {
        set layers {}
        foreach bpin [$pin getBPins] {
            foreach box [$bpin getBoxes] { lappend layers [$box getTechLayer] }
        }
        return $layers
    }
    if {![info exists mterm_layers($mterm)]} {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend layers [$box getTechLayer] }
        }
        set mterm_layers($mterm) [lsort -unique $layers]
    }
    return $mterm_layers($mterm)
}

proc via_layers {via} {
    global via_cut_layers
    if {![info exists via_cut_layers($via)]} {
        set via_cut_layers($via) [list [$via getBottomLayer] [$via getTopLayer]]
    }
    return $via_cut_layers($via)
}

set decoder  [odb::dbWireDecoder]
set END      $odb::dbWireDecoder_END_DECODE
set POINT    $odb::dbWireDecoder_POINT
set EXTENDED $odb::dbWireDecoder_POINT_EXT
set VIA      $odb::dbWireDecoder_VIA
set TECH_VIA $odb::dbWireDecoder_TECH_VIA

set counted  0
set unrouted {}
set open     {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins [concat [$net getITerms] [$net getBTerms]]
    if {[llength $pins] < 2} continue
    incr counted
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }

    array unset points
    set x ""
    set y ""
    $decoder begin $wire
    while {[set op [$decoder next]] != $END} {
        if {$op == $POINT || $op == $EXTENDED} {
            lassign [$decoder getPoint] x y
            lappend points([$decoder getLayer]) $x $y
        } elseif {$op == $TECH_VIA} {
            foreach layer [via_layers [$decoder getTechVia]] { lappend points($layer) $x $y }
        } elseif {$op == $VIA} {
            foreach layer [via_layers [$decoder getVia]] { lappend points($layer) $x $y }
        }
    }

    foreach pin $pins {
        set box [$pin getBBox]
        set left   [$box xMin]
        set right  [$box xMax]
        set bottom [$box yMin]
        set top    [$box yMax]
        set reached 0
        foreach layer [pin_layers $pin] {
            if {![info exists points($layer)]} continue
            foreach {x y} $points($layer) {
                if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                    set reached 1
                    break
                }
            }
            if {$reached} break
        }
        if {!$reached} {
            lappend open "[$net getName] at [$pin getName]"
        }
    }
}
rule unrouted_nets [expr {$counted > 0 && ![llength $unrouted]}] \
    [expr {[llength $unrouted] ? "[llength $unrouted] of $counted nets with two or more pins have no wires: [first $unrouted]" \
        : "$counted nets with two or more pins, each with wires"}]
rule unreached_pins [expr {$counted > 0 && ![llength $open]}] \
    [expr {[llength $open] ? "[llength $open] pins with no wire or via on their layer: [first $open]" \
        : "every pin of a routed net holds a wire point or via"}]

# ------------------------------------------------------------------------------
# Supply
# ------------------------------------------------------------------------------
set supplies {VDD POWER VSS GROUND}
set loose {}
set supply_pins 0
foreach inst [$block getInsts] {
    set kinds {}
    foreach pin [$inst getITerms] {
        set kind [[$pin getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        incr supply_pins
        set net [$pin getNet]
        set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend loose "[$inst getName]/[[$pin getMTerm] getName]"
        }
        lappend kinds $kind
    }
    if {"POWER" ni $kinds || "GROUND" ni $kinds} {
        lappend loose "[$inst getName] without a supply pin"
    }
}
rule supply_pins [expr {$supply_pins > 0 && ![llength $loose]}] \
    [expr {[llength $loose] ? "[llength $loose] supply pins off VDD or VSS: [first $loose]" \
        : "$supply_pins supply pins of [llength [$block getInsts]] instances on VDD and VSS"}]

set grid {}
set faults {}
foreach {name kind} $supplies {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend faults "$name missing"
        continue
    }
    set shapes 0
    foreach swire [$net getSWires] {
        incr shapes [llength [$swire getWires]]
    }
    if {![$net isSpecial] || [$net getSigType] ne $kind || !$shapes} {
        lappend faults "$name [$net getSigType] with $shapes shapes"
    }
    lappend grid "$name $shapes"
}
rule supply_wires [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join $faults "; "] : "special wiring shapes: [join $grid {, }]"}]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
        lappend macros $inst
    }
}

set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED FIRM LOCKED}} {
        lappend illegal "[$inst getName] $status"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend illegal "[$inst getName] in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] outside the core"
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    foreach other [lrange $macros [lsearch -exact $macros $inst]+1 end] {
        set side [$other getBBox]
        if {[$box xMax] > [$side xMin] && [$box xMin] < [$side xMax] &&
            [$box yMax] > [$side yMin] && [$box yMin] < [$side yMax]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
}
rule macros [expr {[llength $macros] == 26 && ![llength $illegal]}] \
    [expr {[llength $illegal] ? "[llength $macros] macros, [llength $illegal] faults: [first $illegal]" \
        : "[llength $macros] of 26 macros placed in the core in N or FN, none overlapping"}]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The reading is captured so that an object the constraints name and the
# design lacks is caught. Every warning counts, since a clean read gives none.
# With clock_tree_built set, the port budgets count from the tree's mean
# arrival, as in the flow after the clock tree.
set ::clock_tree_built 1
set sdc_log ""
set sdc_read [expr {![catch {tee -quiet -variable sdc_log [list read_sdc $sdc_file]} sdc_error]}]
set complaints [lsearch -all -inline -regexp [split $sdc_log \n] {(?i)warning|error}]
if {!$sdc_read} {
    lappend complaints $sdc_error
}
rule sdc_objects [expr {$sdc_read && ![llength $complaints]}] \
    [expr {[llength $complaints] ? "[llength $complaints] messages reading [file tail $sdc_file]: [join [lrange $complaints 0 2] { | }]" \
        : "[file tail $sdc_file] read with no warning"}]

if {!$sdc_read} {
    rule unconstrained_endpoints 0 "not judged, the constraints did not read"
    rule slack 0 "not judged, the constraints did not read"
    exit 1
}

set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------
# An endpoint held at a constant by case analysis, or whose every check the
# constants disable, needs no timing
proc held {pin} {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        return 1
    }
    set checks 0
    set live 0
    foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {![sta::timing_role_is_check [$edge role]]} continue
            incr checks
            if {![$edge is_disabled_constant]} {
                incr live
            }
        }
        $edges finish
    }
    expr {$checks > 0 && $live == 0}
}

tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints}
set reported 0
set unconstrained {}
set constant 0
set kinds {}
foreach line [split $setup_log \n] {
    if {[regexp {There are (\d+) unconstrained endpoints} $line -> count]} {
        set reported $count
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin ne "NULL" && $pin ne "" && [held $pin]} {
            incr constant
            continue
        }
        lappend unconstrained $name
        set kind [expr {[string match */* $name] ? [regsub {^.*/} $name {}] : "port"}]
        dict incr kinds [regsub -all {\[\d+\]} $kind {}]
    }
}
set listed [expr {[llength $unconstrained] + $constant}]
set by_kind [lmap {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {list $kind $count}]
rule unconstrained_endpoints [expr {$listed == $reported && ![llength $unconstrained]}] \
    [expr {[llength $unconstrained] ? "[llength $unconstrained] unconstrained endpoints ([join [lrange $by_kind 0 5] {, }]): [first $unconstrained]" \
        : $listed != $reported ? "the timer counts $reported unconstrained endpoints and lists $listed" \
        : "none beyond $constant held by case analysis"}]

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
# Parasitics are estimated from placement here, so the figures are estimates.
# A miss passes as LISTED when a row of signoff/pending covers its item
# (CHECK/MODE/CORNER under the slack check).
set pending {}
if {[file readable signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S*:slack\S*)} $line -> key]} { lappend pending $key }
    }
    close $channel
}

foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
        set name ${check}_slack
        set item portrush:slack:$check/$mode/$corner
        set figure [expr {$worst > 1e6 ? "no path" : [format "%.1f ps" $worst]}]
        set detail "worst $figure at $corner, estimated from placement parasitics"
        if {$worst >= 0} {
            rule $name 1 $detail
            continue
        }
        set row ""
        foreach key $pending {
            if {[string match $key $item] || [string match $key portrush:slack]} {
                set row $key
                break
            }
        }
        if {$row ne ""} {
            puts "LISTED $name ($mode): $detail, pending as $row"
        } else {
            rule $name 0 "$detail, not in signoff/pending"
        }
    }
}

exit $failed
