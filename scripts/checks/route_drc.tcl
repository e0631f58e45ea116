# ==============================================================================
# route_drc.tcl
# Router DRC of a routed database
# ==============================================================================
# Run by the layout tool with FLOW_DB naming the routed database and FLOW_DRC
# the report to write. The report is empty when the layout is clean.

read_db $::env(FLOW_DB)

# An older report must never stand for this database
file delete -force $::env(FLOW_DRC)
drt::check_drc -output_file $::env(FLOW_DRC)
if {![file exists $::env(FLOW_DRC)]} {
    puts "route_drc: no report written"
    exit 1
}
