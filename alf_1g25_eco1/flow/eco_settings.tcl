# Release 2.2's ECO plan: the spares that build each enable's new term, and the budget they are held to

# Inverter and gate of one cluster for each enable; each cluster keeps its second inverter and NOR2.
# Clusters 36 and 13 are the two nearest both enables and the flag. The CTU enable has the less room
# (+178 ps against +206 ps), so it takes the nearer one. The fallback for a timing miss is the
# cluster's buffer, or its second NOR2 to split the loads.
set eco_spares {
  header {inverter spare_13_inv_0 gate spare_13_nor_0 fallback {spare_13_buf spare_13_nor_1}}
  ctu    {inverter spare_36_inv_0 gate spare_36_nor_0 fallback {spare_36_buf spare_36_nor_1}}
}

# Budget at the slow corner
set eco_inverter_ps 45
set eco_gate_ps 60
set eco_wire_ps_per_um 0.85

# Routed nets within this distance of the edit's cells are held while the edit is routed
set eco_hold_margin_um 20
