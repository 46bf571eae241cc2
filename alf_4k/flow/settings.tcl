# Layout settings, by stage

# Floorplan
set site_name asap7sc7p5t
set core_utilization 0.52
set core_aspect 1.5
# Core of the 4K derivative, frozen at its first synthesis: 4,237 um2 of cells with scan flops and
# 6,423.9 um2 of macros give 433 rows of 3,248 sites at 52% and 1.5:1. The width is taken 35 sites
# less, so that it differs from release 1.0's by two M5 strap pitches (10.8 um) and CA and CB meet the
# straps as in 1.0, and the rows are five more, which keeps 52% at 1.47:1.
set core_rows 438
set core_sites 3213
set die_margin 2.16
set macro_halo 2.16
# CB stands this far west of CA, leaving room for both macros' read registers and their pin wires.
# At 12.96 um one VDD strap of M5 overlapped CB's rails by 0.042 um and took no via; 0.324 um more
# puts two straps of each supply across them.
set coef_channel 13.284
# Channel between LB1 and PB, outside both halos, for both macros' read registers and write data
set pb_channel 12.96
set tap_distance 25

# Pins
set reference_layers {M5 M7}
set reference_tracks {2 3}
set side_layers_horizontal {M4 M6}
set side_layers_vertical {M5 M7}
set side_pin_tracks 2

# Placement
set place_density 0.60
set signal_layers M2-M7
set clock_layers M4-M7
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN*}

# Timing repair
# Hold added to the reference inputs at the repair steps, over the hold margin
set reference_hold_target 15

# Scan chains stitched again by clock leaf after the tree, in this many bands of leaf groups
set scan_restitch_bands 8

# Macro clocks: where no tree pin within reach (settings_cts.tcl) arrives within this many ps of the
# aim, pins up to the far reach count, through a relay buffer halfway, taken as this much delay
set macro_clock_tolerance 10
set macro_clock_far_reach 110
set macro_relay_buffer BUFx12f_ASAP7_75t_L
set macro_relay_guess 20
