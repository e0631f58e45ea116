# ==============================================================================
# floorplan_rules.tcl
# Floorplan, pin, scan and layer rules on a placed DEF with its clock trees
# ==============================================================================
# openroad -no_init -exit scripts/checks/floorplan_rules.tcl, with FLOW_DEF
# naming the DEF. Exits 1 when a rule fails or cannot be judged.

foreach settings {common floorplan place cts route finish} {
    source flow/settings/$settings.tcl
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failed 0

proc rule {name ok detail} {
    global failed
    if {$ok} {
        puts "PASS  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        set failed 1
    }
}

proc um {value} {
    expr {$value / double($::dbu)}
}

set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set centre      [um [expr {([$core xMin] + [$core xMax]) / 2}]]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![$master isFiller] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
        lappend cells $inst
    }
}

# ------------------------------------------------------------------------------
# Outline and utilisation
# ------------------------------------------------------------------------------
set aspect [expr {$core_width / $core_height}]
rule outline_aspect [expr {abs($aspect - $core_aspect) <= 0.02 * $core_aspect}] \
    [format "core %.2f x %.2f um, aspect %.3f against %.1f" $core_width $core_height $aspect $core_aspect]

set area 0.0
foreach inst [concat $macros $cells] {
    set box [$inst getBBox]
    set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilisation [expr {$area / ($core_width * $core_height)}]
rule utilisation [expr {$utilisation >= $core_utilisation - 0.01 && $utilisation <= $place_density}] \
    [format "%.1f%% of the core, from %.0f%% at the floorplan to at most %.0f%% placed" \
        [expr {100 * $utilisation}] [expr {100 * $core_utilisation}] [expr {100 * $place_density}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
rule macro_count [expr {[llength $macros] == 26}] "[llength $macros] macros, 26 expected"

set wrong {}
set band_bottom {}
set band_top {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY} || ![$inst isFixed]} {
        lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
    lappend band_bottom [um [[$inst getBBox] yMin]]
    lappend band_top [um [[$inst getBBox] yMax]]
}
rule macro_orientation [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? "not fixed in N or FN: [lrange $wrong 0 4]" : "every macro fixed in N or FN"}]

if {[llength $macros]} {
    set low [tcl::mathfunc::min {*}$band_bottom]
    set high [tcl::mathfunc::max {*}$band_top]
    set middle [expr {([um [$core yMin]] + [um [$core yMax]]) / 2}]
    rule macro_band [expr {$high - $low <= 84.01 + $stack_gap && abs(($low + $high) / 2 - $middle) <= 2.2}] \
        [format "band from y %.2f to %.2f um, centre %.2f against the core's %.2f" $low $high [expr {($low + $high) / 2}] $middle]
}

# Each macro faces its channel of 8 to 10 um across its pin edge
set narrow {}
foreach inst $macros {
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] eq "MY"}]
    set edge [expr {$pins_east ? [$box xMax] : [$box xMin]}]
    set gap ""
    foreach other $macros {
        set side [$other getBBox]
        if {[$side yMax] <= [$box yMin] || [$side yMin] >= [$box yMax]} continue
        set distance [expr {$pins_east ? [$side xMin] - $edge : $edge - [$side xMax]}]
        if {$distance >= 0 && ($gap eq "" || $distance < $gap)} {
            set gap $distance
        }
    }
    if {$gap ne "" && ([um $gap] < 7.5 || [um $gap] > 10.5)} {
        lappend narrow [format "%s %.2f um" [$inst getName] [um $gap]]
    }
}
rule macro_channels [expr {![llength $narrow]}] \
    [expr {[llength $narrow] ? "channels off 8 to 10 um: [lrange $narrow 0 3]" : "every macro faces a channel of 8 to 10 um or the core's end"}]

# Keep-out: no cell may stand on a macro or within its halo. Only cells that
# reach into the band's rows are compared with each macro.
set intruders {}
set halo [expr {round($macro_halo * $dbu) - 1}]
set reach_low  [expr {[llength $macros] ? round([tcl::mathfunc::min {*}$band_bottom] * $dbu) - $halo : 0}]
set reach_high [expr {[llength $macros] ? round([tcl::mathfunc::max {*}$band_top] * $dbu) + $halo : 0}]
foreach cell $cells {
    set other [$cell getBBox]
    if {[$other yMax] <= $reach_low || [$other yMin] >= $reach_high} continue
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$other xMax] > [$box xMin] - $halo && [$other xMin] < [$box xMax] + $halo &&
            [$other yMax] > [$box yMin] - $halo && [$other yMin] < [$box yMax] + $halo} {
            lappend intruders [$cell getName]
        }
    }
}
rule macro_keepout [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells within $macro_halo um of a macro: [lrange $intruders 0 4]" : "no cell within $macro_halo um of a macro"}]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc pin_place {port} {
    foreach pin [$port getBPins] {
        set box [$pin getBBox]
        return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    return {}
}

set die [$block getDieArea]
set edges {}
set misplaced {}
set sides {
    north {ing* clk rst_n}
    south {dep*}
    west  {ahb_* hclk}
    east  {scan_* test_mode}
}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    set place [pin_place $port]
    if {![llength $place]} {
        lappend misplaced "$name unplaced"
        continue
    }
    lassign $place x y
    set side [expr {$y >= [um [$die yMax]] - 0.5 ? "north" : $y <= [um [$die yMin]] + 0.5 ? "south" :
                    $x <= [um [$die xMin]] + 0.5 ? "west" : $x >= [um [$die xMax]] - 0.5 ? "east" : "inside"}]
    set expected ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {$expected eq "" && [string match $pattern $name]} { set expected $edge }
        }
    }
    if {$side ne $expected} {
        lappend misplaced "$name $side"
    }
    dict set edges $name $x
}
rule pin_sides [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] pins off their edge: [lrange $misplaced 0 5]" : "every pin on its edge by prefix"}]

# Lane 0 west and lane 1 east of the centre, byte 0 innermost, and each window
# bit leaving at the x where it enters
set order {}
foreach lane {0 1} {
    set sign [expr {$lane == 0 ? -1 : 1}]
    foreach bus [list ing${lane}_window dep${lane}_window] {
        set previous -1
        for {set bit 1023} {$bit >= 0} {incr bit -1} {
            set name "$bus\[$bit\]"
            if {![dict exists $edges $name]} {
                lappend order "$name missing"
                break
            }
            set offset [expr {$sign * ([dict get $edges $name] - $centre)}]
            if {$offset <= $previous} {
                lappend order "$name out of order"
                break
            }
            set previous $offset
        }
    }
    for {set bit 0} {$bit < 1024} {incr bit} {
        set in  [dict exists $edges ing${lane}_window\[$bit\]]
        set out [dict exists $edges dep${lane}_window\[$bit\]]
        if {$in && $out && abs([dict get $edges ing${lane}_window\[$bit\]] - [dict get $edges dep${lane}_window\[$bit\]]) > 0.01} {
            lappend order "window bit $bit of lane $lane not straight"
            break
        }
    }
}
foreach name {clk rst_n} {
    if {![dict exists $edges $name] || abs([dict get $edges $name] - $centre) > 2.0} {
        lappend order "$name not at the north centre"
    }
}
rule pin_order [expr {![llength $order]}] \
    [expr {[llength $order] ? [join $order "; "] : "lanes mirrored, byte 0 innermost, windows straight, clk and rst_n central"}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Loads reached from a net through buffers and inverters
proc reached {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} { lappend found $port }
        }
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend found $pin
            }
        }
    }
    return $found
}

proc clock_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set next "NULL"
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set inst [$pin getInst]
            foreach input {CLK A} {
                set term [$inst findITerm $input]
                if {$term ne "NULL"} {
                    set next [$term getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}

set chains {}
set broken {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend broken "scan_in\[$index\] missing"
        continue
    }
    set flops {}
    set net [$port getNet]
    set ended 0
    while {!$ended && [llength $flops] <= 100000} {
        set next {}
        foreach load [reached $net] {
            if {[catch {$load getMTerm}]} {
                if {[$load getName] eq "scan_out\[$index\]"} { set ended 1 }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                lappend next [$load getInst]
            }
        }
        if {$ended} break
        if {[llength $next] != 1} {
            lappend broken "chain $index breaks after [llength $flops] flops ([llength $next] scan inputs follow)"
            break
        }
        set flop [lindex $next 0]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend broken "chain $index ends in [$flop getName] with no QN net"
            break
        }
    }
    if {$ended} {
        lappend chains $flops
    }
}
rule scan_chain_count [expr {[llength $chains] == $scan_chains && ![llength $broken]}] \
    [expr {[llength $broken] ? [join [lrange $broken 0 3] "; "] : "$scan_chains chains from scan_in to scan_out"}]

if {[llength $chains] == $scan_chains} {
    set sizes [lmap chain [lrange $chains 0 end-1] {llength $chain}]
    set least [tcl::mathfunc::min {*}$sizes]
    set most [tcl::mathfunc::max {*}$sizes]
    rule scan_balance [expr {$most <= 1.05 * $least}] "clk chains hold $least to $most flops"

    set stitched 0
    set strays {}
    foreach chain $chains domain [concat [lrepeat [expr {$scan_chains - 1}] clk] hclk] {
        incr stitched [llength $chain]
        foreach flop $chain {
            set clock [clock_port [[$flop findITerm CLK] getNet]]
            if {$clock ne $domain} {
                lappend strays "[$flop getName] on $clock in a $domain chain"
            }
        }
    }
    rule scan_domains [expr {![llength $strays]}] \
        [expr {[llength $strays] ? "[llength $strays] flops in the wrong chain: [lrange $strays 0 2]" : "chains 0 to [expr {$scan_chains - 2}] on clk, chain [expr {$scan_chains - 1}] on hclk"}]

    set scan_flops 0
    set unswapped {}
    foreach inst $cells {
        set name [[$inst getMaster] getName]
        if {[string match SDFH* $name]} { incr scan_flops }
        if {[regexp {^(DFF|SDFL)} $name]} { lappend unswapped [$inst getName] }
    }
    rule scan_coverage [expr {$stitched == $scan_flops && ![llength $unswapped]}] \
        "$stitched of $scan_flops scan flops stitched, [llength $unswapped] flops without scan"

    set ends {}
    foreach chain $chains {
        if {[regexp {\.stage1\$} [[lindex $chain end] getName]]} {
            lappend ends [[lindex $chain end] getName]
        }
    }
    rule scan_chain_ends [expr {![llength $ends]}] \
        [expr {[llength $ends] ? "chains end on a synchroniser's first stage: $ends" : "no chain ends on a synchroniser's first stage"}]

    # Every scan flop and clock gate takes its test enable from the scan_en tree
    set enable [[$block findBTerm scan_en] getNet]
    set enabled 0
    foreach load [reached $enable] {
        if {![catch {$load getMTerm}] && [[$load getMTerm] getName] eq "SE"} { incr enabled }
    }
    set enables 0
    foreach inst $cells {
        if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} { incr enables }
    }
    set direct 0
    foreach pin [$enable getITerms] {
        if {[[$pin getMTerm] getName] eq "SE"} { incr direct }
    }
    rule scan_enable [expr {$enabled == $enables && $direct <= 64}] \
        "scan_en reaches $enabled of $enables test enables, $direct of them straight from its port"
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
lassign [split $signal_layers -] lowest highest
set tech [ord::get_db_tech]
set allowed [expr {[[$tech findLayer $highest] getRoutingLevel] <= 7 && [[$tech findLayer $lowest] getRoutingLevel] >= 1}]
set high_wires {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
            lappend high_wires [$net getName]
            break
        }
    }
}
rule routing_layers [expr {$allowed && ![llength $high_wires]}] \
    "signals on $signal_layers, [llength $high_wires] nets above M7"

exit $failed
