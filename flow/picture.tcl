# ==============================================================================
# picture.tcl
# Layout picture of a stage from its DEF
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The grid would hide the cells, so its wires are dropped from this copy
if {![info exists ::env(PICTURE_GRID)] || !$::env(PICTURE_GRID)} {
    foreach net [[ord::get_db_block] getNets] {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
# Routed signal wires and fill hide the placement, so they can be dropped too
if {[info exists ::env(PICTURE_WIRES)] && !$::env(PICTURE_WIRES)} {
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match {FILLER*} [[$inst getMaster] getName]] || [string match {DECAP*} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}
save_image -resolution 0.25 $::env(PICTURE_PNG)
