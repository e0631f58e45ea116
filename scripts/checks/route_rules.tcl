# ==============================================================================
# route_rules.tcl
# Routing, supply, macro and constraint rules on a routed DEF
# ==============================================================================
# openroad -no_init -exit scripts/checks/route_rules.tcl, with FLOW_DEF naming
# the routed DEF, FLOW_DRC the router's DRC report, FLOW_SDC the constraints
# of one mode and FLOW_WORK a folder for the parasitics and library copies.
# Exits 1 when a rule fails or cannot be judged.

source flow/settings/common.tcl

set sdc_file $::env(FLOW_SDC)

# Misses that signoff/pending lists pass as LISTED; FLOW_PENDING names
# another list, as the checks' own tests do
set pending_file [expr {[info exists ::env(FLOW_PENDING)] ? $::env(FLOW_PENDING) : "signoff/pending"}]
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
set work     $::env(FLOW_WORK)
file mkdir $work

# With SE held at 1 the condition on one of a clock gate's falling CLK to
# GCLK arcs is always true, and the timer then drops the gate's unconditional
# arc, the only one that passes the rising edge. The sequential libraries are
# therefore read from copies without the conditions on those arcs, which
# changes nothing unless a condition is held true.
proc copy_without_gate_conditions {source target} {
    set input  [open $source]
    set output [open $target w]
    set cell   ""
    set pin    ""
    set timing 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> group name]} {
            switch -- $group {
                cell    { set cell $name; set pin ""; set timing 0 }
                pin     { set pin $name; set timing 0 }
                timing  { set timing 1 }
                cell_rise - cell_fall - rise_transition - fall_transition {}
                default { set timing 0 }
            }
        } elseif {$timing && $pin eq "GCLK" && [string match ICG* $cell] && [regexp {^\s*when\s*:} $line]} {
            continue
        }
        puts $output $line
    }
    close $input
    close $output
}

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {L R SL} {
        foreach group {AO OA SIMPLE} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
        set sequential asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
        copy_without_gate_conditions $lib_dir/$sequential $work/$sequential
        read_liberty -corner $corner $work/$sequential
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
# Parasitics
# ------------------------------------------------------------------------------
# Extraction takes the via resistances from the database, so the kit's values
# are set first. The rules hold a single model, so both corners read the same
# extraction. A driver with a load and no parasitics would be timed as if
# unwired.
source $platform/setRC.tcl
set spef $work/[file rootname [file tail $sdc_file]].spef
set extract_failed [catch {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} extract_error]
file delete $spef

proc has_load {name} {
    global block
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        set term [$block findITerm $name]
    }
    if {$term eq "NULL"} {
        return 1
    }
    set net [$term getNet]
    expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

set bare {}
if {!$extract_failed} {
    tee -quiet -variable annotation_log {report_parasitic_annotation -report_unannotated}
    foreach line [split $annotation_log \n] {
        if {[regexp {^\s+(\S+)\s*$} $line -> name] && [has_load $name]} {
            lappend bare $name
        }
    }
}
set extracted [expr {!$extract_failed && ![llength $bare]}]
rule parasitics $extracted \
    [expr {$extract_failed ? "extraction failed: $extract_error" \
        : [llength $bare] ? "[llength $bare] drivers with loads have no parasitics: [first $bare]" \
        : "extracted from the routed wires, every driver with a load annotated"}]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The reading is captured so that an object the constraints name and the
# design lacks is caught. Every warning counts, since a clean read gives none.
# With clock_tree_built set, the port budgets count from the tree's mean
# arrival on the extracted wires, as in the flow after the clock tree.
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

# A startpoint is live when it is an input port not held constant, or a
# register whose launching edge carries a clock
proc live {pin} {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        return 0
    }
    if {[$pin is_top_level_port]} {
        return 1
    }
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ne "Reg Clk to Q"} continue
            foreach arc [$edge timing_arcs] {
                if {[sta::vertex_worst_arrival_path_rf $vertex [$arc from_edge_name] max] ne "NULL"} {
                    $edges finish
                    return 1
                }
            }
        }
        $edges finish
    }
    return 0
}

proc all_live {pins} {
    foreach pin $pins {
        if {![live $pin]} {
            return 0
        }
    }
    expr {[llength $pins] > 0}
}

tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints}
set reported 0
set untimed {}
set constant 0
foreach line [split $setup_log \n] {
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
        set reported $count
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            set pin ""
        } elseif {[held $pin]} {
            incr constant
            continue
        }
        lappend untimed $name $pin
    }
}

# An endpoint to which the timer finds no path, not even an unconstrained
# one, while every startpoint before it is live, has each path cut by the
# mode's exceptions (false paths from the scan inputs in functional mode).
# The fan-in is traced for the first 500 such endpoints only; any beyond
# count as unconstrained.
set traced {}
set pins [lsearch -all -inline -not -exact [lmap {name pin} $untimed {set pin}] ""]
if {[llength $pins]} {
    foreach end [find_timing_paths -to $pins -unconstrained -path_delay min_max \
                     -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1] {
        dict set traced [[$end vertex] pin] 1
    }
}
set cut 0
set untraced 0
set unconstrained {}
set kinds {}
foreach {name pin} $untimed {
    if {$pin ne "" && ![dict exists $traced $pin]} {
        if {$untraced < 500} {
            incr untraced
            if {[all_live [get_fanin -to $pin -startpoints_only -trace_arcs enabled -flat]]} {
                incr cut
                continue
            }
        }
    }
    lappend unconstrained $name
    set kind [expr {[string match */* $name] ? [regsub {^.*/} $name {}] : "port"}]
    dict incr kinds [regsub -all {\[\d+\]} $kind {}]
}
set listed [expr {[llength $untimed] / 2 + $constant}]
set by_kind [lmap {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {list $kind $count}]
set excused "$constant held by case analysis and $cut whose every path the mode's exceptions cut"
rule unconstrained_endpoints [expr {$listed == $reported && ![llength $unconstrained]}] \
    [expr {[llength $unconstrained] ? "[llength $unconstrained] unconstrained endpoints ([join [lrange $by_kind 0 5] {, }]): [first $unconstrained]; besides $excused" \
        : $listed != $reported ? "the timer counts $reported unconstrained endpoints and lists $listed" \
        : "none beyond $excused"}]

# ------------------------------------------------------------------------------
# Placed cells
# ------------------------------------------------------------------------------
# Standard cells other than taps, fill and decap, against FLOW_CELL_LIMIT
if {[info exists ::env(FLOW_CELL_LIMIT)] && $::env(FLOW_CELL_LIMIT) ne ""} {
    set placed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAP|FILLER|DECAP)} [$master getName]]} continue
        incr placed
    }
    set detail "$placed standard cells without taps, fill and decap, at most $::env(FLOW_CELL_LIMIT)"
    set listed 0
    if {$placed > $::env(FLOW_CELL_LIMIT) && [file readable $pending_file]} {
        set channel [open $pending_file]
        foreach line [split [read $channel] \n] {
            if {[lindex $line 0] eq "placed_cells"} { set listed 1 }
        }
        close $channel
    }
    if {$listed} {
        puts "LISTED placed_cells ($mode): $detail, pending as placed_cells"
    } else {
        rule placed_cells [expr {$placed <= $::env(FLOW_CELL_LIMIT)}] $detail
    }
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
# A miss passes as LISTED when a row of signoff/pending covers its item
# (CHECK/MODE/CORNER under the slack check), or, for a hold miss, when the
# project's own row routed_hold lists this check's reading.
set pending {}
if {[file readable $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S*:slack\S*)} $line -> key]} { lappend pending $key }
        if {[lindex $line 0] eq "routed_hold"} { lappend pending routed_hold }
    }
    close $channel
}

foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
        set name ${check}_slack
        if {!$extracted} {
            rule $name 0 "not judged at $corner, the parasitics are incomplete"
            continue
        }
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
        set item portrush:slack:$check/$mode/$corner
        set figure [expr {$worst > 1e6 ? "no path" : [format "%.1f ps" $worst]}]
        set detail "worst $figure at $corner on extracted parasitics"
        if {$worst >= 0} {
            rule $name 1 $detail
            continue
        }
        set row ""
        foreach key $pending {
            if {[string match $key $item] || [string match $key portrush:slack] \
                    || ($key eq "routed_hold" && $check eq "hold")} {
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
