# ==============================================================================
# finish.tcl
# Fill, final database, DEF, netlist and GDS
# ==============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
load_stage eco_scan

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement

save_stage final

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
set cells [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds \
    $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    lappend lefs $platform/lef/$macro.lef
}
set ::env(GDS_DEF)   [file normalize $build/final.def]
set ::env(GDS_OUT)   [file normalize $build/final.gds]
set ::env(GDS_TECH)  $platform/KLayout/asap7.lyt
set ::env(GDS_LEFS)  [join $lefs " "]
set ::env(GDS_CELLS) [join $cells " "]
set ::env(GDS_TOP)   portrush
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/gds_merge.py >@ stdout 2>@ stderr
