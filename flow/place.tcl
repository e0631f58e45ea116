# ==============================================================================
# place.tcl
# Placement, scan stitching and repair of portrush
# ==============================================================================

source flow/setup.tcl
source flow/path_classes.tcl
source flow/scan.tcl
load_stage floorplan

# Repairs from here on trade the slack beyond their target for power
hook_spend_slack

# scan_en gets its own tree once the clock gates are copied, so no step
# before may buffer it
set_dont_touch [get_nets scan_en]

# ------------------------------------------------------------------------------
# First placement and scan chains
# ------------------------------------------------------------------------------
global_placement -density $place_density
stitch_scan_chains $scan_chains

# ------------------------------------------------------------------------------
# Timing-driven placement
# ------------------------------------------------------------------------------
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $place_density {*}$hook_place_options
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Buffers that repair drops on long wires over the band land on the macros,
# and legalising them moved cells by up to 74 um. Each repair therefore works
# on a legal placement and is followed by its own legalisation.
detailed_placement
buffer_ports -buffer_cell $port_buffer
repair_design -max_wire_length $max_wire_length
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# ------------------------------------------------------------------------------
# Output port drivers
# ------------------------------------------------------------------------------
# Slack recovery turns the port buffers into HB1xp67 delay cells, whose delay
# bends sharply between the Liberty view's load points, so the slow view of
# dep0_valid read 4 ps short of the block. Each output port keeps a buffer of
# at least the port buffer's strength, fixed from here on.
set port_master [[ord::get_db] findMaster $port_buffer]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isOutputSignal] || ![string match {[BH][UB]*} $master]} {
            continue
        }
        if {[string match HB* $master]} {
            $inst swapMaster $port_master
        }
        $inst setDoNotTouch 1
    }
}
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_path_classes $reports/place_classes.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 > $reports/place_hold.rpt
report_worst_slack -max > $reports/place_wns.rpt
report_worst_slack -min >> $reports/place_wns.rpt
report_tns >> $reports/place_wns.rpt
report_design_area > $reports/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

save_stage place
