# Layout settings of the routing stages

# Global route
# Capacity left for the detailed router on every signal layer, as in the kit's own flow
set routing_adjustment 0.25
set hold_margin 15
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Size recovery: on 2.3's first global routes a margin of 10 or 25 ps recovered nothing, since
# the worst slack was under it; with none, 0.03 mW at the slow corner and the worst slack unchanged
set recover_setup_margin 0

# Detailed route
set bottom_routing_layer M2
set top_routing_layer M7

# Fill
# Decap cells fill most of each gap and the fillers the last sites, of every threshold voltage
# since each gap takes its neighbours'. The router's check runs again once they are in.
set filler_cells {}
foreach vt {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${master}_ASAP7_75t_$vt
  }
}
