# Layout settings of the spare clusters

# Count and mix
# Release 2.1's density, one cluster to 566 um2 of core (40 on 1.0's 22,641 um2), on 3.0's 20,518 um2
set spare_clusters 36
set spare_vt L
set spare_mix {
  inv_0 INVx2 inv_1 INVx2 buf BUFx2 hold HB1xp67
  nand_0 NAND2x1 nand_1 NAND2x1 nor_0 NOR2x1 nor_1 NOR2x1
  and4 AND4x1 or4 OR4x1 aoi22 AOI22x1 oai22 OAI22x1 ao22 AO22x1 xor XOR2x1
  flop_0 SDFHx1 flop_1 SDFHx1 tie_lo TIELOx1 tie_hi TIEHIx1
}

# Places
# A cluster stands on this many rows; the places are searched on a grid of this pitch in um.
set spare_rows 4
set spare_grid 1.0
