# ==============================================================================
# settings/floorplan.tcl
# Floorplan, pin and power grid settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set core_utilisation  0.62
set core_aspect       3.0
set core_margin       2.16

# Core width and height in um, frozen with the RTL from the outline that the
# synthesised area gave at 62% (die 486.000 x 166.320 um)
set frozen_core               {481.680 162.000}
set frozen_utilisation_limit  0.64
set placement_grid    0.432
set band_channel      8.0
set band_end_room     10.0
set macro_halo        1.0
set stack_gap         0.96
set channel_density   60
set tap_distance      25

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set long_edge_layer   M5
set short_edge_layer  M4
set long_edge_track   0.048
set short_edge_pitch  0.960

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# Straps as {layer width pitch offset}; each pitch holds one VDD and one VSS
# M5 at 2.7 um gives every row in the 8 um channels between macros two
# connections a net; at 5.4 um many channel rows had one or none and fed a
# clock buffer through microns of M2 rail. The band's M6 and M7 match the
# strips', because at half that density each 256x64 macro drew its current
# sideways through M6.
set rail_width        0.018
set logic_straps      {{M5 0.12 2.7 0.3} {M6 0.288 5.4 0.513} {M7 0.544 10.8 1.0}}
set band_straps       {{M5 0.12 10.8 0.3} {M6 0.288 5.4 0.513} {M7 0.544 10.8 1.0}}
set mesh_straps       {{M8 2.0 6.0 0.5} {M9 2.0 6.0 0.5}}
set band_grid_halo    0.0
set via_cut_pitch     {M6 0.078 M8 0.114}
