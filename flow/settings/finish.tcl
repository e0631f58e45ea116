# ==============================================================================
# settings/finish.tcl
# Fill settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------
# Each threshold flavour fills its own implant, so every flavour brings its
# own decaps and fillers
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
