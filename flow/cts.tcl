# ==============================================================================
# cts.tcl
# Clock trees, SRAM clock hookup and timing repair
# ==============================================================================

source flow/setup.tcl
source flow/path_classes.tcl
source flow/buffer_tree.tcl
source flow/scan.tcl
source flow/scan_clock.tcl
source flow/clock_tree.tcl
load_stage place
set block [ord::get_db_block]

# Placement kept scan_en unbuffered for the tree below
unset_dont_touch [get_nets scan_en]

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
# Clock gate copies
# ------------------------------------------------------------------------------
# Each stage register's clock gate drives about 1,100 registers spread over
# both strips. Adjacent stages then sat on separate gated branches that split
# at the root, and their 5% derates and the builder's imbalance cost hold
# buffers on every QN to D wire. Each gate is copied into every region of
# about gate_region_size registers where it has registers, so that the
# stages of one region part only at the tree's leaves, and again where its
# registers there are more than gate_copy_limit, so that it needs no buffer
# behind it, or span more than gate_copy_span um, so that their clock slew
# stays within the limit.
set gated {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$pin isOutputSignal]} continue
        lassign [$pin getAvgXY] found x y
        lappend gated [list $pin $x $y $gate]
    }
}

set copies {}
foreach region [split_by_place $gated $gate_region_size] {
    set members {}
    foreach sink $region {
        dict lappend members [lindex $sink 3] $sink
    }
    set parts {}
    dict for {gate group} $members {
        foreach part [split_by_place $group $gate_copy_limit \
                          [expr {round($gate_copy_span * [$block getDbUnitsPerMicron])}]] {
            lappend parts $gate $part
        }
    }
    foreach {gate group} $parts {
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $group {
            set sum_x [expr {$sum_x + [lindex $sink 1]}]
            set sum_y [expr {$sum_y + [lindex $sink 2]}]
        }
        if {![dict exists $copies $gate]} {
            dict set copies $gate 0
            set copy $gate
        } else {
            dict incr copies $gate
            set index [dict get $copies $gate]
            set output [[$gate findITerm GCLK] getNet]
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
            set net [odb::dbNet_create $block "[$output getName]_copy$index"]
            $net setSigType CLOCK
            foreach term {CLK ENA SE} {
                [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
            }
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                set pin [lindex $sink 0]
                $pin disconnect
                $pin connect $net
            }
        }
        $copy setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
        $copy setPlacementStatus PLACED
    }
}
set copy_count 0
dict for {gate count} $copies { incr copy_count $count }
puts "Clock gates: [dict size $copies] copied into [expr {[dict size $copies] + $copy_count}]"

# ------------------------------------------------------------------------------
# Enable fanout
# ------------------------------------------------------------------------------
# The copies of one gate share its enable, which now reaches across the
# lane. A tree of buffers, each driving the nearest enable_fanout pins, keeps
# the enable ahead of the gates' clock. Above those the buffers drive two
# each: with up to 4,400 registers a gate has up to 180 copies, and a top
# net of four loads across both strips read 587 ps of slew (run 28).
set enables {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set pin [$gate findITerm ENA]
    lassign [$pin getAvgXY] found x y
    dict lappend enables [[$pin getNet] getName] [list $pin $x $y]
}
# Repair must not rebuild an enable for some of its gates alone, so that the
# copies of a gate and their enables stay equal by structure, which the
# equivalence check relies on. The enable nets are therefore kept as built.
# An enable whose top loads still lie across the lane takes a strong root
# buffer beside its driver, since the logic cell that makes it was sized for
# one gate and cannot be resized once the net is kept.
proc net_span {net} {
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
        lassign [$pin getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
}

set enable_buffers 0
set enable_roots 0
dict for {name pins} $enables {
    set buffers [buffer_tree $pins [list $enable_fanout 2] [list $enable_buffer] enable_fanout]
    set net [$block findNet $name]
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver ne "" && [net_span $net] > $enable_root_span} {
        set loads {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            lappend loads [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
        }
        lassign [$driver getAvgXY] found x y
        set root [insert_buffer -buffer_cell $enable_root_buffer -load_pins $loads \
                      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                      -buffer_name enable_root -net_name enable_root]
        lappend buffers [$block findInst [get_full_name $root]]
        incr enable_roots
    }
    $net setDoNotTouch 1
    foreach buffer $buffers {
        [[$buffer findITerm Y] getNet] setDoNotTouch 1
    }
    incr enable_buffers [llength $buffers]
}
puts "Clock gates: $enable_buffers enable buffers, $enable_roots of them roots"

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------
# scan_en is constant in both modes, so repair leaves its slew alone, and the
# gate copies above would hang on whichever branch their original had. The
# tree is built here over every scan flop and clock gate, once the copies
# stand.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_sinks [placed_sinks $scan_enable]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {[llength $scan_sinks] < $scan_flops} {
    error "scan_en reaches [llength $scan_sinks] pins directly, fewer than the $scan_flops scan flops"
}
set scan_buffers [buffer_tree $scan_sinks $scan_enable_fanouts $scan_enable_buffers scan_enable \
                      $scan_enable_leaf_span $scan_enable_upper_span]
puts "Scan enable: [llength $scan_buffers] buffers over [llength $scan_sinks] pins"

# No timed mode sees a transition on these nets, so every later repair would
# size them for area alone: the ECOs of runs 13 and 14 turned the driver of
# six BUFx12f across the band into a BUFx2 (527 ps of slew), and run 40's
# routed repair put a BUFx2 on the port net (393 ps). The port therefore
# drives one strong buffer beside its pin, the nets below it are repaired
# here with scan_en free and to a margin while every other net is held, and
# the tree's cells and nets are held from here on.
set pin_box [[lindex [[lindex [[$block findBTerm scan_en] getBPins] 0] getBoxes] 0] getBox]
set loads {}
foreach pin [$scan_enable getITerms] {
    lappend loads [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}
set root [insert_buffer -buffer_cell $scan_enable_root_buffer -load_pins $loads \
              -location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}] \
                             [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]] \
              -buffer_name scan_enable_root -net_name scan_enable_root]
set root [$block findInst [get_full_name $root]]
$root setDoNotTouch 1
foreach inst $scan_buffers {
    $inst setDoNotTouch 1
}
detailed_placement

set tree_nets [dict create [[$root findITerm Y] getNet] 1]
foreach inst $scan_buffers {
    dict set tree_nets [[$inst findITerm Y] getNet] 1
}
set held {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial] || [dict exists $tree_nets $net]} continue
    $net setDoNotTouch 1
    lappend held $net
}
# The extraction rules leave nets longer than about 160 um unestimated, and
# such a net reads as its pins alone, so this repair times on the layer
# values. The rules come back after it.
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
repair_design -slew_margin $scan_enable_slew_margin -cap_margin $scan_enable_slew_margin
set_case_analysis 0 [get_ports scan_en]
hook_estimate_rules $platform/rcx_patterns.rules
foreach net $held {
    $net setDoNotTouch 0
}

set pending [list [[$root findITerm Y] getNet]]
set tree_cells 0
$scan_enable setDoNotTouch 1
while {[llength $pending]} {
    set pending [lassign $pending net]
    $net setDoNotTouch 1
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        lappend pending [[$inst findITerm Y] getNet]
        incr tree_cells
    }
}
puts "Scan enable: root [$root getName] and $tree_cells cells below it held"

detailed_placement
estimate_parasitics -placement
# No wire length limit here: with one, the stage's estimates lost their
# values on about 1,000 nets (runs 17 and 19), and its timing read up to
# 250 ps too well.
repair_design
detailed_placement

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# The tree builder joined far cells in twos, so that a register sat 13 cells
# below the port and the mean arrival was 370 ps at the slow corner (run 24).
# The tree is built here instead over tiles of the core: every branch has
# the same depth, the wires of one level are equally long, and each clock
# gate copy drives its registers itself. A register is then 7 cells below
# the port.
#
# The port window step below was tuned on the clock layer's own values. With
# the extraction rules in force the tree came out unbalanced (run 15: port
# registers up to 115 ps off the mean, where the window allows 20), so this
# stage times on the layer values from here on.
set_dont_use $gate_dont_use
set_wire_rc -clock -layer $clock_wire_layer
size_clock_gates
build_tile_tree clk
build_tile_tree hclk
route_upper_clock_nets {clk hclk}
detailed_placement

# ------------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------------------
# Each macro gets a buffer of its own, fed sram_clock_lift levels above the
# leaf buffer nearest its clock pin (a leaf drives clock gates or registers). A macro clock pin of 25 fF hung straight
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
                if {[regexp {^(SDFH|ICG)} [[[$load getInst] getMaster] getName]]} { set registers 1 }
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
# Scan chains by clock net
# ------------------------------------------------------------------------------
# Placement stitched the chains before the tree was known, so a chain passed
# from one leaf net to another every few flops, and each such link took hold
# cells at this stage and again in shift mode (run 24: 7,240 here, most of
# them on scan inputs). The chains are stitched again along the leaf nets.
restitch_by_clock $scan_chains
estimate_parasitics -placement
repair_design
detailed_placement

# ------------------------------------------------------------------------------
# Constraints behind the tree and repair
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints placement

# ------------------------------------------------------------------------------
# SRAM clock lead
# ------------------------------------------------------------------------------
# The gated branches end at latencies up to 100 ps apart, so a fixed lift can
# clock a macro after the registers that capture its read data. Each macro's
# buffer moves up the tree until the macro is clocked sram_clock_lead ps
# before the earliest of the registers on its worst paths.
proc arrival_at {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

foreach name [dict keys $sram_clocks] {
    set clock_pin [[$block findInst $name] findITerm clk]
    set buffer ""
    foreach pin [[$clock_pin getNet] getITerms] {
        if {[$pin isOutputSignal]} { set buffer [$pin getInst] }
    }
    for {set level 0} {$level < 8} {incr level} {
        set capture ""
        foreach path [find_timing_paths -from [get_pins $name/clk] -path_delay max -corner slow \
                          -group_path_count 50 -endpoint_path_count 1] {
            set register [get_full_name [get_property [get_property $path endpoint] instance]]
            if {[catch {arrival_at $register/CLK} time] || $time eq ""} continue
            if {$capture eq "" || $time < $capture} { set capture $time }
        }
        set launch [arrival_at $name/clk]
        if {$capture eq "" || $launch <= $capture - $sram_clock_lead} break
        set feed [[$buffer findITerm A] getNet]
        set driver ""
        foreach pin [$feed getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    }
    puts [format "Clock: %s at %.1f ps, %d levels up" $name [arrival_at $name/clk] $level]
}
# The tile tree's upper nets are long by design and equal within a level.
# Clock net repair is left out: it buffered one side of the root's net and
# put a level into half of the tree.
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port register window
# ------------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, and the specification
# holds every register on a port path to within 5% of the period of it. The
# builder balances gated branches coarsely: a whole lane's input and skid
# registers came out 40 to 50 ps late. Each port register outside
# port_window ps is traced up to the cell that joins it to the ungated tree
# (its clock gate copy, or its leaf buffer where it has no gate). That
# cell's clock input is tapped anew from the ungated tree net, within
# port_window_reach um, whose driver's output arrival best centres the port
# registers below the cell on the mean. Only one input pin moves, so the
# chosen net's load hardly changes, and registers stay on the nets they
# hang on, behind their own gates.

# The timer's names carry no escapes; the database's escape brackets
proc sta_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc clock_input {inst} {
    foreach name {A CLK} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { return $pin }
    }
    return ""
}

proc clock_output {inst} {
    foreach name {Y GCLK} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { return $pin }
    }
    return ""
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getInst] }
    }
    return ""
}

proc tree_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match ICG* $master]}
}

proc pin_arrival {inst term} {
    get_property [get_pins [$inst getName]/$term] arrival_max_rise
}

# Registers and tree cells below a tree cell, through buffers and gates
proc below {inst} {
    set registers {}
    set cells [list $inst]
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending cell]
        set output [clock_output $cell]
        if {$output eq ""} continue
        foreach pin [[$output getNet] getITerms] {
            if {[$pin isOutputSignal]} continue
            set load [$pin getInst]
            if {[string match SDFH* [[$load getMaster] getName]]} {
                lappend registers [sta_name $load]
            } elseif {[tree_cell $load]} {
                lappend cells $load
                lappend pending $load
            }
        }
    }
    return [list $registers $cells]
}

# Buffers of the ungated tree of a clock port, macro clock buffers aside
proc ungated_buffers {port} {
    set block [ord::get_db_block]
    set found {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set load [$pin getInst]
            if {![string match BUF* [[$load getMaster] getName]]} continue
            if {[string match clkbuf_sram_* [$load getName]]} continue
            lappend found $load
            lappend pending [[$load findITerm Y] getNet]
        }
    }
    return $found
}

# Registers on paths from and to the lane ports (clock gates and macros aside)
set port_registers {}
set port_pins [concat [get_fanout -from [get_ports $port_window_ports] -endpoints_only] \
                      [get_fanin -to [get_ports $port_window_ports] -startpoints_only]]
foreach pin $port_pins {
    set name [file dirname [get_full_name $pin]]
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
        dict set port_registers $name 1
    }
}
set clocked {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend clocked $inst }
}

# Arrivals of the clk registers, their mean, and the port registers outside
# port_window ps of it; prints a line under the given label
proc port_window_status {label} {
    global clocked port_registers port_window arrival mean
    estimate_parasitics -placement
    set sum 0.0
    set count 0
    set arrival [dict create]
    foreach inst $clocked {
        set pin [get_pins [$inst getName]/CLK]
        if {[get_full_name [get_property $pin clocks]] ne "clk"} continue
        set time [get_property $pin arrival_max_rise]
        if {$time eq ""} continue
        dict set arrival [sta_name $inst] $time
        set sum [expr {$sum + $time}]
        incr count
    }
    set mean [expr {$sum / $count}]
    set outside {}
    set late 0
    set early 0
    set worst 0.0
    set timed 0
    dict for {name _} $port_registers {
        if {![dict exists $arrival $name]} continue
        incr timed
        set offset [expr {[dict get $arrival $name] - $mean}]
        if {abs($offset) > abs($worst)} { set worst $offset }
        if {$offset > $port_window} { incr late; lappend outside $name }
        if {$offset < -$port_window} { incr early; lappend outside $name }
    }
    if {$timed < 0.9 * [dict size $port_registers]} {
        error "port window: only $timed of [dict size $port_registers] port registers have a clk arrival"
    }
    puts [format "Port window: %s, mean %.1f ps over %d registers, %d port registers, worst %+.1f ps, %d late, %d early" \
              $label $mean $count $timed $worst $late $early]
    return $outside
}

for {set pass 1} {$pass <= $port_window_passes} {incr pass} {
    set outside [port_window_status "pass $pass"]
    if {![llength $outside]} break

    # The cell that joins each such register to the ungated tree: the
    # topmost clock gate on its path, or else the buffer that drives it
    set ungated [ungated_buffers clk]
    set tree_nets {}
    foreach buffer $ungated { dict set tree_nets [[$buffer findITerm Y] getNet] $buffer }
    set movers {}
    foreach name $outside {
        set cell [net_driver [[[$block findInst $name] findITerm CLK] getNet]]
        set joint $cell
        while {$cell ne "" && [tree_cell $cell]} {
            set input [clock_input $cell]
            if {$input eq ""} break
            if {[dict exists $tree_nets [$input getNet]]} { set joint $cell; break }
            set cell [net_driver [$input getNet]]
        }
        if {$joint ne "" && [tree_cell $joint]} { dict set movers [$joint getName] $joint }
    }

    set moved 0
    set added [dict create]
    dict for {_ cell} $movers {
        lassign [below $cell] registers cells
        set ports {}
        set offsets {}
        foreach name $registers {
            if {[dict exists $port_registers $name] && [dict exists $arrival $name]} {
                lappend ports $name
                lappend offsets [expr {[dict get $arrival $name] - $mean}]
            }
        }
        if {![llength $ports]} continue
        set offsets [lsort -real $offsets]
        set shift [expr {-([lindex $offsets 0] + [lindex $offsets end]) / 2.0}]
        set spread [tcl::mathfunc::max [expr {abs([lindex $offsets 0])}] [expr {abs([lindex $offsets end])}]]
        set input [clock_input $cell]
        set term  [[$input getMTerm] getName]
        set home  [$input getNet]
        set wanted [expr {[pin_arrival $cell $term] + $shift}]
        set x [[$cell getBBox] xMin]
        set y [[$cell getBBox] yMin]

        # Nets in reach, nearest to the wanted arrival first, by the
        # driver's arrival and port_window_wire ps a um of new wire
        set candidates {}
        foreach buffer $ungated {
            if {$buffer in $cells} continue
            set net [[$buffer findITerm Y] getNet]
            if {$net eq $home} continue
            if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $port_window_taps} continue
            set box [$buffer getBBox]
            set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / 1000.0}]
            if {$distance > $port_window_reach} continue
            set time [expr {[pin_arrival $buffer Y] + $port_window_wire * $distance}]
            lappend candidates [list $net [expr {abs($time - $wanted)}]]
        }
        set candidates [lrange [lsort -real -index 1 $candidates] 0 [expr {$port_window_trials - 1}]]

        # Each candidate is tried and timed; the best stays if it gains
        set best $home
        set best_spread $spread
        foreach candidate $candidates {
            set net [lindex $candidate 0]
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            set worst 0.0
            foreach name $ports {
                set offset [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $mean}]
                if {abs($offset) > $worst} { set worst [expr {abs($offset)}] }
            }
            if {$worst < $best_spread - $port_window_gain} {
                set best $net
                set best_spread $worst
            }
        }
        $input disconnect
        $input connect $best
        if {$best ne $home} {
            dict incr added [$best getName]
            incr moved
        }
    }
    puts "Port window: $moved of [dict size $movers] clock cells tapped anew"
    if {!$moved} break
}

repair_timing -setup
port_window_status "after setup repair"

# ------------------------------------------------------------------------------
# Delay cells at the inputs
# ------------------------------------------------------------------------------
# An input may change right at the registers' mean clock arrival, and the 5%
# derates on both clock paths, which share no common path, then cost about
# 25 ps of hold at the fast corner. The buffer behind each such port steps up
# the delay cells until hold is met where its setup slack allows, so that the
# port needs no hold buffer of its own.
set input_buffers {}
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT"} continue
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[[$inst getMaster] getName] in $input_delay_cells
            || [string match BUF* [[$inst getMaster] getName]]} {
            lappend input_buffers $inst
        }
    }
}
# A step is timed once made: a buffer whose setup slack then falls under
# input_setup_floor ps (a weak delay cell in place of a buffer that drives a
# long net, as on ing1_window[42] in run 45) takes its former cell back and
# steps no further; hold repair then pads it where the margin lacks.
set input_settled {}
set input_undone 0
for {set step 0} {$step < [llength $input_delay_cells]} {incr step} {
    set swapped {}
    foreach inst $input_buffers {
        if {$inst in $input_settled} continue
        set output [get_pins [$inst getName]/Y]
        set hold  [get_property $output slack_min]
        set setup [get_property $output slack_max]
        if {$hold eq "" || $hold >= $hold_margin || $setup < $input_setup_reserve} continue
        set index [lsearch -exact $input_delay_cells [[$inst getMaster] getName]]
        if {$index + 1 >= [llength $input_delay_cells]} continue
        lappend swapped [list $inst [$inst getMaster]]
        $inst swapMaster [[ord::get_db] findMaster [lindex $input_delay_cells [expr {$index + 1}]]]
    }
    set undone 0
    foreach entry $swapped {
        lassign $entry inst master
        set setup [get_property [get_pins [$inst getName]/Y] slack_max]
        if {$setup ne "" && $setup >= $input_setup_floor} continue
        $inst swapMaster $master
        lappend input_settled $inst
        incr undone
    }
    incr input_undone $undone
    set sized [expr {[llength $swapped] - $undone}]
    puts "Inputs: $sized port buffers one delay cell up, $undone taken back under $input_setup_floor ps of setup slack"
    if {!$sized} break
}
puts "Inputs: $input_undone steps taken back in all"

# Sign-off wants a buffer at every port that switches. The routed repair of
# run 31 rebuilt dep0_ready's buffer and hold cell into its logic, so the
# port buffers are kept from here on.
set kept 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "Ports: $kept port buffers kept"

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
port_window_status "after hold repair"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_clock_skew > $reports/cts_skew.rpt
report_path_classes $reports/cts_classes.rpt
report_checks -corner slow -path_delay max -group_path_count 20 > $reports/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 > $reports/cts_hold.rpt
report_worst_slack -max > $reports/cts_wns.rpt
report_worst_slack -min >> $reports/cts_wns.rpt
report_tns >> $reports/cts_wns.rpt
report_design_area > $reports/cts_area.rpt

save_stage cts
