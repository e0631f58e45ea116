# ==============================================================================
# synth.tcl
# Synthesis of portrush for gatesyn
# ==============================================================================
# gatesyn tools/synth.tcl FILE_LIST SDC NETLIST REPORT_DIR

lassign $argv file_list sdc_file netlist report_dir
set platform $env(FLOW_HOME)/platforms/asap7

set_thread_count 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The standard cells come first because the first library sets the units (ps)
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]

read_lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x64.lef \
    $platform/lef/fakeram_256x128.lef]

# Every flop must have a scan twin (SDFH, QN only) for the swap after the
# floorplan, so flops with Q, falling-edge or asynchronous controls are barred.
# Scan flops and clock gates come only from the RTL and the flow.
set_dont_use [list \
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* \
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* \
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set sources {}
set includes {}
foreach line [split [string trim [read [set channel [open $file_list]]]] \n] {
    set line [string trim [regsub {//.*|#.*} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
        lappend includes -include [string trimright $folder +]
    } else {
        lappend sources $line
    }
}
close $channel

# Registers keep their names, values and polarity so that the RTL checks and
# the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

read_rtl -top portrush {*}$includes {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Build and reports
# ------------------------------------------------------------------------------
synthesize -stages $report_dir/stages

report_results                    > $report_dir/results.rpt
report_cell_usage                 > $report_dir/cells.rpt
report_checks -path_count 20      > $report_dir/paths.rpt
report_estimate -path_count 20    > $report_dir/estimate.rpt
write_netlist $netlist
