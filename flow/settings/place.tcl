# ==============================================================================
# settings/place.tcl
# Placement and scan settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density     0.70
set port_buffer       BUFx2_ASAP7_75t_R
set scan_chains       32
set chain_band        2.16

# Longest unbuffered wire, in um. Run 16 left a 240 um net on a SID macro's
# read data unbuffered, and its far loads read 190 ps slower routed than the
# clock tree stage had estimated.
set max_wire_length   120
