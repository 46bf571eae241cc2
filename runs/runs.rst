Runs
====

Every run of release 1.0 below is of the same RTL, which has not changed
since commit 15c9918. The runs of release 1.1 use its patched RTL, and the
runs of release 2.0 from G1 on the grade's RTL of commit 2798ba4, after the
trials GX0 to GX2, and those of release 2.1 on the same RTL and 2.0's
synthesized netlist. The runs of release 2.2 edit 2.1's final layout, and
judge it against 2.2's patched RTL. The runs of release 2.3 lay out 2.3's
RTL (2.2's with ``alf_1g25_lp/patches/rtl.patch``) afresh, from its own
synthesis. The runs of release 3.0 lay out 3.0's copy (2.3's RTL at one
lane) from its own synthesis, in its own outline. The runs of release 2.4 lay out
2.3's synthesized netlist again, byte for byte the same, in 2.3's outline. Synthesis ran from commit 1dfc661. R0 repaired the placement that
1dfc661's flow gives, with a script of its own. R1 to R7 ran on the layout flow
while it was being written, and R8 to R16 on the flow as committed in 1ffa5ba.
R8 to R14 used earlier values of two of its settings (the macro clock reach
and the hold margin at global route), which the outcome column gives. F1
onwards ran on the flow of the commit in their row, from the same synthesized
netlist of 30,147 cells, which S4 synthesized again from a clean clone.

.. list-table::
   :header-rows: 1
   :widths: 7 9 12 7 8 9 8 5 8 27

   * - run
     - commit
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - area um²
     - outcome
   * - synth
     - 1dfc661
     - synthesis
     - +1
     - \-
     - \-
     - \-
     - \-
     - 10,985.6
     - 30,152 cells, 8,071 registers at ``LANES`` = 2, which we kept
   * - synth 1
     - 1dfc661
     - synthesis
     - +2
     - \-
     - \-
     - \-
     - \-
     - 9,968.4
     - 23,517 cells, 7,018 registers at ``LANES`` = 1, not used
   * - R0
     - 1dfc661
     - placement repair
     - +6.2
     - 0.0
     - +13.6 ideal
     - \-
     - \-
     - 12,128
     - from -89.5 ps, no scan chains. A trial hold repair on ideal clocks took
       1,057 buffers and was not kept
   * - R1
     - before 1ffa5ba
     - placement repair
     - +22.2
     - 0.0
     - -14.6 ideal
     - \-
     - \-
     - 12,022
     - from -67.5 ps, chains stitched. Hold is left for after the tree
   * - R2
     - before 1ffa5ba
     - clock tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - trial tree without the macros: latency 210.8 to 224.0 ps at SS, skew
       13.2 ps
   * - R3
     - before 1ffa5ba
     - clock tree, failed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - no ungated tree net within 30 um of LB0's clock pin
   * - R4
     - before 1ffa5ba
     - clock tree
     - +15.4
     - 0.0
     - +5.3
     - \-
     - \-
     - 12,305
     - macro clock pins straight on tree nets put CA and LB1 15 to 27 ps late
   * - R5
     - before 1ffa5ba
     - clock tree
     - +14.7
     - 0.0
     - +5.5
     - \-
     - \-
     - 12,277
     - a buffer per macro clock pin, reach 40 um. CA and LB1 only 3 and 4 ps
       early
   * - R6
     - before 1ffa5ba
     - clock tree
     - +15.1
     - 0.0
     - +5.5
     - \-
     - \-
     - 12,266
     - reach 50 um, macros 26 to 36 ps early
   * - R7
     - before 1ffa5ba
     - global route, stopped
     - -13.8
     - -13.8
     - +7.7
     - 435
     - \-
     - 12,345
     - overflow at the LB1 and LB0 corners from the reference bus buffers
   * - R8
     - 1ffa5ba
     - global route
     - +10.8
     - 0.0
     - +7.6
     - 0
     - \-
     - 12,352
     - reference bus buffers moved to their registers. CA only 4 ps early
   * - R9
     - 1ffa5ba
     - global route
     - +9.0
     - 0.0
     - +6.8
     - 0
     - \-
     - 12,343
     - reach 70 um, macros 26.6 to 42.0 ps early. Hold margin 5 ps
   * - R10
     - 1ffa5ba
     - detailed route
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
     - 2,147 markers after the first pass, 279,848 um of wire
   * - R11
     - 1ffa5ba
     - final, failed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - fill stopped, no RVT filler offered
   * - R12
     - 1ffa5ba
     - final
     - +17.9
     - 0.0
     - +1.3
     - 0
     - 0
     - 12,343
     - fillers of all three threshold voltages, 320,531 cells
   * - R13
     - 1ffa5ba
     - final
     - +17.8
     - 0.0
     - +1.3
     - 0
     - 0
     - 12,343
     - decaps and fillers, 57,422 cells. GDS and picture
   * - R13 sign-off
     - 1ffa5ba
     - sign-off timing, failed
     - +23.4
     - \-
     - -0.34
     - \-
     - \-
     - \-
     - hold at FF in both modes, ``ref_in_data[7]`` into the first reference
       stage
   * - R14
     - 1ffa5ba
     - final
     - +18.1
     - 0.0
     - -1.2
     - 0
     - 0
     - 12,395
     - hold margin 10 ps. The same endpoint fails in the flow's own timing
   * - R15
     - 1ffa5ba
     - final
     - +17.6
     - 0.0
     - +6.5
     - 0
     - 0
     - 12,490
     - hold margin 15 ps, 3,893 hold buffers at global route, 58,059 fill cells
   * - R15 sign-off
     - 1ffa5ba
     - sign-off timing, passed
     - +23.6
     - \-
     - +6.2
     - \-
     - \-
     - \-
     - setup, hold, electrical and clocks pass at SS, TT and FF in both modes
   * - R16
     - 1ffa5ba
     - final
     - +17.6
     - 0.0
     - +6.5
     - 0
     - 0
     - 12,490
     - clean rebuild from synthesis in 84 s. The final DEF is identical to
       R15's
   * - S1
     - 577bdf8
     - full sign-off, 1.17:1 core
     - +23.6
     - \-
     - +6.2
     - 0
     - 0
     - 12,490
     - every check passes but record, which had no runs/signoff.csv yet
   * - R17
     - 3ed68cb
     - final, 1.5:1 core
     - +4.9
     - 0.0
     - +6.1
     - 0
     - 0
     - \-
     - the outline trial: 208.2 x 138.8 um core at 40.6%; sign-off timing
       +13.3 ps setup, +2.4 ps hold, skew 23.9 ps
   * - S2
     - 3ed68cb
     - full sign-off, 1.5:1 core
     - +13.3
     - \-
     - +2.4
     - 0
     - 0
     - \-
     - SIGNOFF PASS, recorded in runs/signoff.csv
   * - F1 to F4
     - 1950442
     - global route, 52% core
     - +13.8 to +23.9
     - 0.0
     - +15.0
     - 7 to 13
     - \-
     - 12,405 to 12,425
     - four macro arrangements on the 184.3 x 122.9 um core; F1 (PB facing
       LB1 on the south edge) chosen, see the record of the floorplan
       candidates
   * - R18
     - 2944970
     - final, 52% core
     - +19.9
     - 0.0
     - -2.1
     - 8
     - 0
     - \-
     - sign-off timing: +26.0 ps setup, hold -2.6 ps at FF on
       ``ref_in_data[3]``, see the record of the hold margin
   * - R19
     - 43ff9d4
     - final, 52% core
     - +27.1
     - 0.0
     - +7.0
     - 1
     - 0
     - 12,518
     - 15 ps hold target on the reference inputs at the repair steps. Sign-off
       layout checks (L1): all pass, +38.0 ps setup, +6.8 ps hold at FF
   * - R20
     - 090bdc9
     - final, 52% core
     - +21.5
     - 0.0
     - +10.2
     - 4
     - 0
     - \-
     - frozen rows and sites, CB 0.324 um west (review N1, N4). Sign-off
       layout checks (L2): all pass but electrical, whose port buffer item
       failed on ``pix_out_ready``; +26.6 ps setup, +9.7 ps hold at FF
   * - R21
     - c0e3335
     - final, 52% core
     - +19.0
     - 0.0
     - +10.0
     - 5
     - 0
     - 12,523
     - port buffers kept through repair; electrical and slack pass
   * - S3
     - dc07929
     - full sign-off, 52% core
     - +21.7
     - \-
     - +9.5
     - 5
     - 0
     - \-
     - SIGNOFF PASS, 29 checks, recorded in runs/signoff.csv; see the record
       of the closure
   * - S4
     - dc07929
     - ``make signoff``, clean clone
     - +21.7
     - \-
     - +9.5
     - 5
     - 0
     - 12,523
     - rebuilt from the RTL, final DEF identical to S3's; SIGNOFF PASS and
       all six own checks, stall test included
   * - REL1
     - dc07929
     - ``signoff run --release``
     - +21.7
     - \-
     - +9.5
     - 5
     - 0
     - \-
     - release bars, nothing open: SIGNOFF PASS, 30 checks with the lock
   * - E1
     - 7cef936
     - ECO of 1.1 on 1.0's final database
     - +19.0
     - 0.0
     - +9.9
     - \-
     - 0
     - 12,524
     - seven cells placed by query, 24 nets routed again, 0 start cells
       moved; see the record of the ECO
   * - ES0
     - 7cef936
     - full sign-off of 1.1 with 1.0's bench
     - +21.7
     - \-
     - +9.5
     - 5
     - 0
     - \-
     - every check passed but record (no 1.1 row yet); bench figures equal
       to 1.0's
   * - ES1
     - 7cef936
     - full sign-off of 1.1 (``alf_eco1``)
     - +21.7
     - \-
     - +9.5
     - 5
     - 0
     - \-
     - SIGNOFF PASS, 30 checks with frozen and the fault, recorded in
       runs/signoff.csv
   * - ES2
     - 43aeddf
     - ``make signoff``, clean clone, both releases
     - +21.7
     - \-
     - +9.5
     - 5
     - 0
     - 12,524
     - 1.0 and 1.1 rebuilt, final DEFs identical to S3's and E1's; SIGNOFF
       PASS for ``alf`` (29 checks) and ``alf_eco1`` (30 checks), every own
       check of both passed
   * - EREL1
     - 2782839
     - ``signoff run --release`` of 1.1
     - +21.7
     - \-
     - +9.5
     - 5
     - 0
     - \-
     - release bars, nothing open: SIGNOFF PASS, 31 checks with the lock,
       frozen and both faults
   * - ES3
     - dde1c4c
     - ``make signoff``, clean clone, both releases
     - +21.7
     - \-
     - +9.5
     - 5
     - 0
     - 12,524
     - as ES2, with the final badhdr case (the cut stripe of ``H`` = 8192):
       SIGNOFF PASS for ``alf`` (29 checks) and ``alf_eco1`` (30 checks, its
       three faults caught), every own check of both passed; final DEFs
       identical to S3's and E1's
   * - EREL2
     - dde1c4c
     - ``signoff run --release`` of 1.1
     - +21.7
     - \-
     - +9.5
     - 5
     - 0
     - \-
     - release bars, nothing open: SIGNOFF PASS, 31 checks with the lock,
       frozen and all three faults
   * - D1 to D6
     - 7cef936
     - decks check of 1.1, seeds 1 to 6
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - each draw PASS with 0 judged markers
   * - GS0
     - 1fc2b39
     - 1.1's final layout at 800 ps
     - -69.9
     - \-
     - +9.9
     - \-
     - \-
     - \-
     - starting table of the grade (the layout tool's extraction): 907 of 17,487 endpoints
       fail setup, hold passes; see the record of release 2.0
   * - GX0
     - 1fc2b39
     - placement repair at 800 ps
     - +16.6
     - 0.0
     - \-
     - \-
     - \-
     - \-
     - 1.1's RTL synthesized for 800 ps: 30,791 cells, 11,046.2 um², 52.1%;
       no re-cut needed to start
   * - GX1
     - 1fc2b39
     - final (flow's report)
     - +13.5
     - 0.0
     - +10.1
     - \-
     - \-
     - \-
     - L2 ends at the Booth rows: 30,598 cells, 11,141.1 um², 52.6%; +19.1 ps
       after placement repair
   * - GX2
     - 1fc2b39
     - final (flow's report)
     - +19.9
     - 0.0
     - +10.0
     - \-
     - \-
     - \-
     - GX1 and the classifier re-cut: 30,470 cells, 11,123.3 um², 52.5%;
       kept (commit 2798ba4)
   * - G1
     - 2798ba4
     - full sign-off of the grade
     - +25.2
     - \-
     - +3.6
     - \-
     - 0
     - 12,633
     - SIGNOFF FAIL, 29 passed: frozen failed on 59 moved pins; 63.1 mW
   * - GS1
     - ce1b199
     - full sign-off of the grade (``alf_1g25``)
     - +25.0
     - \-
     - +12.0
     - 10
     - 0
     - 12,700
     - pins from 1.0's pin table: SIGNOFF PASS, 30 checks with frozen and 17
       faults, recorded in runs/signoff.csv; 63.3 mW
   * - GD1 to GD6
     - ce1b199
     - decks check of the grade, seeds 1 to 6
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - each draw PASS with 0 judged markers (31,524, 32,903, 32,864, 32,725,
       30,326 and 32,684 stock markers)
   * - GS2
     - 9f88147
     - ``make signoff`` on a clean clone, three levels
     - +25.0
     - \-
     - +12.0
     - 10
     - 0
     - 12,700
     - 1.0, 1.1 and 2.0 each SIGNOFF PASS with every own check (6, 5 and 8),
       final DEFs byte-identical to S3's, E1's and GS1's; 46.4 min
   * - GREL1
     - 3f0ff83
     - ``signoff run --release`` of the grade
     - +25.0
     - \-
     - +12.0
     - 10
     - 0
     - 12,700
     - release bars, nothing open: SIGNOFF PASS, 31 checks with the lock,
       frozen and all 17 faults
   * - SP0
     - 91d4921
     - placement of 2.1 with spares, early sign-off run
     - -25.2
     - \-
     - \-
     - \-
     - \-
     - \-
     - 40 clusters, 720 spares; ``--early`` on the placed DEF: 5 of 5 checks
       pass, no unclocked register reported; setup before repair
   * - SX1
     - 91d4921, without ``settings_cts.patch``
     - sign-off clocks, slack, electrical on 2.1
     - +29.8
     - \-
     - +10.5
     - \-
     - \-
     - \-
     - 2.0's tree settings on 2.1's placement: skew 30.2 ps, insertion 220.2
       ps, port registers 15.4 ps
   * - SX2
     - 91d4921
     - sign-off clocks, slack, electrical on 2.1
     - +23.8
     - \-
     - +10.8
     - 1
     - \-
     - \-
     - tree limit 20 ps, macro taps within 40 um: skew 19.9 ps, insertion
       236.0 ps, port registers 8.5 ps; flow's final report +19.9 / +11.4
   * - SS1
     - 4f5a081
     - full sign-off of 2.1 (``alf_1g25_spare``)
     - +23.8
     - \-
     - +10.8
     - 1
     - 0
     - 12,713
     - SX2's layout: SIGNOFF PASS, 30 checks with frozen and 17 faults,
       recorded in runs/signoff.csv, and all 9 own checks; 63.4 mW
   * - SS2a
     - c96f889
     - ``make signoff`` on a clean clone, four levels
     - +23.8
     - \-
     - +10.8
     - 1
     - 0
     - 12,713
     - 1.0, 1.1 and 2.0 each SIGNOFF PASS with every own check; 2.1 SIGNOFF
       FAIL in faults (2 of 17): 15 fault builds could not copy the project
       to the temporary folder, no space left on the disk, which the other
       runs of the day shared. Final DEFs of all four byte-identical to
       S3's, E1's, GS1's and SS1's. Stopped there; the disk was cleared and
       the clean build run again as SS2
   * - SS2
     - 0a64ba4
     - ``make signoff`` on a clean clone, four levels
     - +23.8
     - \-
     - +10.8
     - 1
     - 0
     - 12,713
     - 1.0, 1.1, 2.0 and 2.1 each SIGNOFF PASS with every own check (6, 5,
       8 and 9) and the record check (23 of 23 each); final DEFs
       byte-identical to S3's, E1's, GS1's and SS1's; 67.7 min
   * - SREL1
     - c96f889
     - ``signoff run --release`` of 2.1
     - +23.8
     - \-
     - +10.8
     - 1
     - 0
     - 12,713
     - release bars, nothing open: SIGNOFF PASS, 31 checks with the lock,
       frozen, all 17 faults and the record against SS1 (23 of 23)
   * - SD1 to SD6
     - c96f889
     - decks check of 2.1, seeds 1 to 6
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - each draw PASS with 0 judged markers (31,764, 32,883, 32,684, 32,727,
       30,426 and 32,553 stock markers)
   * - MP1
     - 4e2f6ff
     - ECO plan of 2.2 on 2.1's final database
     - +19.9
     - \-
     - +11.4
     - \-
     - \-
     - \-
     - stage's own extraction: header enable +206.2 ps, CTU enable +178.1 ps
       at SS against budgets of 134.9 and 123.1 ps; spares of clusters 13
       and 36 named; 9 nets to route
   * - MX1
     - 4e2f6ff, edit made on the database
     - ECO of 2.2 routed in place
     - +19.9
     - \-
     - +11.4
     - \-
     - 0
     - \-
     - router markers 2, then 0, but it moved a jog of the untouched
       ``net742``: frozen check ``nets_rerouted=10`` against the plan's 9.
       Rejected; the neighbours are held in MX2
   * - MX2
     - 4e2f6ff
     - ECO of 2.2 with 12,195 neighbouring nets held, spliced
     - +19.9
     - \-
     - +11.4
     - \-
     - 0
     - \-
     - router markers 6, 3, 2, 0; only the 9 listed nets differ from 2.1's
       DEF; enables after the edit +121.0 and +124.3 ps at SS
   * - MS0
     - 4e2f6ff
     - sign-off of 2.2's layout, function groups left out
     - +23.8
     - \-
     - +10.8
     - \-
     - 0
     - 12,713
     - 20 checks pass (frozen 6 of 6, ``nets_rerouted=9``, equiv, rtl,
       routing, DRC, LVS, slack, clocks)
   * - MS1
     - 4e2f6ff (bc20c16's bench)
     - full sign-off of 2.2 (``alf_1g25_eco1``)
     - +23.8
     - \-
     - +10.8
     - \-
     - 0
     - 12,713
     - MX2's layout: SIGNOFF PASS, 30 checks with frozen, 9 nets rerouted
       and 20 faults, recorded in runs/signoff.csv, and all 8 own checks;
       63.4 mW
   * - MREL1
     - c9d54f7
     - ``signoff run --release`` of 2.2
     - +23.8
     - \-
     - +10.8
     - \-
     - 0
     - 12,713
     - release bars, nothing open: SIGNOFF PASS, 31 checks with the lock,
       frozen, all 20 faults and the record against MS1 (23 of 23)
   * - MS2
     - c9d54f7
     - ``make signoff`` on a clean clone, five levels
     - +23.8
     - \-
     - +10.8
     - \-
     - 0
     - 12,713
     - 1.0, 1.1, 2.0, 2.1 and 2.2 each SIGNOFF PASS with every own check (6,
       5, 8, 9 and 8) and the record check; final DEFs byte-identical to
       S3's, E1's, GS1's, SS1's and MS1's; 108.6 min with MREL1, MD1 to MD5
       and MCI running beside it
   * - MD1 to MD5
     - c9d54f7
     - decks check of 2.2, seeds 1 to 5
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - each draw PASS with 0 judged markers (31,764, 32,883, 32,690, 32,733
       and 30,426 stock markers); GDS equal to the database in each
   * - MCI
     - dfaaf62
     - ``bash .ci/run`` on a clean clone, empty HOME
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 20 passed, 0 failed, 21.5 min while a clean ``make signoff`` and
       MREL1 ran beside it; ``eco2-function`` (2.2's model tests and twelve
       bench runs) took 92 s. On an idle machine 2.1's CI took 14.6 min
   * - MCI2
     - 5e78999
     - ``bash .ci/run`` on a clean clone, empty HOME, idle machine
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 20 passed, 0 failed, 15.8 min; ``eco2-function`` 74 s
   * - LP0
     - 6413e21
     - 2.2's power tables (own runs, MS1's table)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2.2 by group and unit: 63.42 mW (sign-off), own workload run 63.93 mW;
       idle 38.97 mW (LI1's stimulus); gating table of 161 gates and 505 flops
       on the ungated clock
   * - LT1
     - 8f27ee0
     - tree step alone on 2.1's repaired placement, eight settings
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - clock group at SS 5.06 mW with 569 buffers (2.1's settings) to 4.29 mW
       with 473 (clusters of 50 over 80 um, 30 ps limit), taken for 2.3
   * - LX1
     - before e220f1a: reach 50 um, no tap
     - 2.3 to the final database
     - +18.4
     - 0.0
     - +9.1
     - 0
     - 0
     - \-
     - all five macro gates on one upper tree net: clock pin slew 122.4 ps at
       ``u_lb1``'s gate; a tap buffer added. A try at 40 um before it left
       ``u_lb0`` clocked 1.2 ps after the mean
   * - LX2
     - before e220f1a: taps to 120 um
     - 2.3 final; sign-off power, slack, clocks, electrical
     - +25.9
     - \-
     - +8.2
     - 0
     - \-
     - \-
     - taps at the upper net's driver: leads 7 to 65 ps, gate slews to 71 ps at
       SS; 56.47 mW; reach set back to 50 um
   * - LS0
     - e220f1a
     - 2.3 final; sign-off without faults and record
     - +18.6
     - \-
     - +10.2
     - 0
     - 0
     - 12,729
     - 29 checks pass; mutants 30 of 30 and 19 of 20 on 2.3's RTL; 56.46 mW
   * - LF1
     - e220f1a
     - sign-off faults group of 2.3
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 22 of 24: two of 1.0's faults hidden by 2.3's gating
       (``r1_linebuf_read_on_step``, ``s1_coef_word_every_step``), left out; four
       of 2.2's rewritten for 2.3's input unit
   * - LB1
     - e220f1a
     - each measure alone synthesized, own workload run
     - \-
     - \-
     - \-
     - \-
     - \-
     - 11,095.3
     - savings at synthesis 3.96, 1.08, 0.37 and 0.21 mW, 5.78 mW together
       (53.98 to 48.20 mW, no parasitics)
   * - LS1
     - e220f1a
     - full sign-off of 2.3 (``alf_1g25_lp``)
     - +18.6
     - \-
     - +10.2
     - 0
     - 0
     - 12,729
     - SIGNOFF PASS, 30 checks with frozen and 22 faults, recorded in
       runs/signoff.csv; 56.46 mW of at most 58.0; skew 28.1 ps, insertion
       226.3 ps; all 10 own checks pass (macro gate check, spare check and
       the ``packets`` run on the final netlist among them)
   * - LI1
     - e220f1a
     - own idle power run on 2.2's and 2.3's final netlists
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 38.97 mW (2.2) and 21.13 mW (2.3), the stated 14.80 mW of macro power in
       both
   * - LREL1
     - 972f2bd
     - ``signoff run --release`` of 2.3
     - +18.6
     - \-
     - +10.2
     - \-
     - 0
     - 12,729
     - release bars, nothing open: SIGNOFF PASS, 31 checks with the lock,
       frozen, all 22 faults and the record against LS1 (23 of 23)
   * - LD1 to LD5
     - 972f2bd
     - decks check of 2.3, seeds 1 to 5
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - each draw PASS with 0 judged markers (32,383, 32,655, 32,749, 32,793 and
       30,307 stock markers), LVS traced, GDS equal to the database in each
   * - LCI
     - 972f2bd
     - ``bash .ci/run`` on a clean clone, empty HOME
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 21 passed, 0 failed, 30.6 min with a load of about 30 on 15 cores
       (LS2, LREL1 and LD1 to LD5 beside it); ``lp-function`` 112 s
   * - LS2
     - d53589f
     - ``make signoff`` on a clean clone, six levels
     - +18.6
     - \-
     - +10.2
     - \-
     - 0
     - 12,729
     - final DEFs byte-identical to S3's, E1's, GS1's, SS1's, MS1's and LS1's;
       1.0 to 2.2 SIGNOFF PASS with every own check (6, 5, 8, 9, 8) and the
       record; 2.3 29 checks and 10 own checks passed, the record check failed
       alone (no 2.3 row in that commit's runs/signoff.csv); 127.6 min with
       LREL1, LD1 to LD5 and LCI beside it
   * - LS2b
     - 2f25862
     - ``make lp-signoff`` in LS2's clone, brought to 2f25862
     - +18.6
     - \-
     - +10.2
     - \-
     - 0
     - 12,729
     - SIGNOFF PASS, 30 checks with the record (23 of 23) and 22 faults, and
       all 10 own checks; 17.1 min
   * - LCI2
     - 6ffc6e6
     - ``bash .ci/run`` on a clean clone, empty HOME, idle machine
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 21 passed, 0 failed, 12.0 min; ``lp-function`` (2.3's model tests and
       twelve bench runs on 2.3's RTL) 48 s

   * - KF1
     - 8bf4697
     - ``make 4k-function``: model tests and the twelve bench runs on 3.0's RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all pass; workload 1000 samples per kilocycle in 41,283 cycles
   * - KM1
     - 8bf4697
     - coverage and mutants on 3.0's RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - lines 99.3%, branches 99.3% (the output skid buffer's second entry, unreachable at one lane); mutants 30 of 30, 19 of 20 (survivor 106)
   * - KS0
     - 8bf4697
     - 3.0's first synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 9,982.7
     - 23,293 cells, 7,222 registers; 4,237.1 um² of cells with scan flops (plan about 4,270); core 438 x 3,213 sites set from it
   * - KT1
     - 8bf4697
     - global route, second reference stage in a region east of the west column
     - \-
     - \-
     - \-
     - 45
     - \-
     - \-
     - 311,622 um of wire, tightest area 103% at the gap's mouth: rejected
   * - KT2
     - 8bf4697
     - global route, outline at 1.5:1 (433 x 3,248)
     - +25.5
     - 0.0
     - +15.0
     - 0
     - \-
     - \-
     - routes; CB on one strap of each supply and an 18.99 um gap: not taken
   * - KL1
     - 8bf4697 (2.3's flow as it stands)
     - 3.0 final database and sign-off without faults
     - +31.7
     - \-
     - +8.1
     - 0
     - 0
     - \-
     - 29 checks pass, the record not yet written; 35.03 mW; 6,238 hold cells of 33,530 placed (18.6%), 3,299 on scan hops
   * - KX1
     - 8bf4697
     - 3.0 with the first scan restitch, sign-off
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
     - equivalence failed: 14 coefficient register bits, the scan output's path moved at a buffer that also drove logic; restitch mended in 5500cda
   * - KL2
     - 5500cda with ``no_relays`` and ``hold_margin_15`` trials
     - 3.0 final database
     - +23.9 (est.)
     - \-
     - +12.7 (est.)
     - 0
     - 0
     - \-
     - scan chains by clock leaf: 3,360 hold cells of 30,626, scan hops 485
   * - KL3
     - 5500cda with the ``hold_margin_15`` trial
     - 3.0 final database
     - +26.1 (est.)
     - \-
     - +10.7 (est.)
     - 0
     - 0
     - \-
     - macro clock relays: LB0 and LB1 from 7.5 and 16.6 ps late to 28.7 and 27.2 ps early; 2,638 hold cells
   * - KS1
     - 5500cda
     - full sign-off of 3.0 (``alf_4k``), ``--record``
     - +31.1
     - \-
     - +8.4
     - 0
     - 0
     - 11,272
     - SIGNOFF PASS, 30 checks with frozen ports and pin order and 27 faults; 35.03 mW; 2,322 hold cells of 29,591 (7.8%); all 10 own checks pass

   * - KP1
     - 846c48b
     - own power run on the workload, 3.0's and 2.3's final netlists at 888 ps
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3.0 35.29 mW (sign-off 35.03); 2.3 51.08 mW with 13.0 mW stated (scaled sign-off 50.60); 34.1 against 25.3 pJ per output sample by the sign-off tables
   * - KI1
     - 846c48b
     - own idle power runs, 20,000 cycles
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3.0 18.45 mW at 888 ps; 2.3 18.78 mW at 888 ps, 21.13 mW at 800 ps (LI1's figure)
   * - KREL1
     - 846c48b
     - ``signoff run --release`` of 3.0
     - +31.1
     - \-
     - +8.4
     - \-
     - 0
     - 11,272
     - release bars, nothing open: SIGNOFF PASS, 31 checks with the lock,
       frozen, all 27 faults and the record against KS1 (23 of 23)
   * - KD1 to KD5
     - 846c48b
     - decks check of 3.0, seeds 1 to 5, each with its own --out
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - each draw PASS with 0 judged markers (28,143, 29,624, 29,037, 28,632 and 27,610 stock markers), LVS traced
   * - KS2
     - 846c48b
     - ``make signoff`` on a clean clone, empty HOME, seven levels
     - +31.1
     - \-
     - +8.4
     - \-
     - 0
     - 11,272
     - final DEFs byte-identical to S3's, E1's, GS1's, SS1's, MS1's, LS1's
       and KS1's; SIGNOFF PASS for all seven levels with the record and every
       own check (6, 5, 8, 9, 8, 10 and 10); 144 min with KREL1, KD1 to KD5,
       KCI and KP1 beside it for its first 70 minutes
   * - KCI
     - 94a372e
     - ``bash .ci/run`` on a clean clone, empty HOME
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 22 passed, 0 failed, 22.3 min with a load of about 20 on 15 cores (KS2, KREL1 and KD1 to KD5 beside it); ``4k-function`` 50 s

   * - KCI2
     - a3b6d35
     - ``bash .ci/run`` on a clean clone, empty HOME, idle machine
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 22 passed, 0 failed, 14.7 min; ``4k-function`` (3.0's model tests and
       twelve bench runs on 3.0's RTL) 21 s
   * - AB1
     - 141d4aa
     - own power runs on 2.3's final netlist, each hold cell class bypassed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - as it is 56.99 mW; all 6,629 delay cells bypassed saves 0.742 mW of
       their own 1.046 (scan hops 0.271, reference 0.354, macro inputs 0.045,
       register paths 0.055)
   * - AM0
     - 141d4aa
     - macro hold run on 2.3's routed layout
     - \-
     - \-
     - +14.7
     - \-
     - \-
     - \-
     - leads 15.3 to 32.7 ps at SS; setup into the macros 144.4 ps and into
       their gates' enables 142.9 ps at least; fails the 30 to 50 ps window
       (four macros), the check's bad input
   * - AL0
     - working tree
     - 2.4 final (scratch), first restitch
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - scan trace fails: chain 15 ends through an inverter pair shared with
       logic, so the chain is inverted; tail rule now keeps an even count of
       inverters
   * - AL1
     - working tree
     - 2.4 final (scratch)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - restitch and 12 ps margin: 3,102 hold cells (scan hops 236, macro 719,
       reference 1,469)
   * - AL2
     - working tree
     - 2.4 final (scratch)
     - \-
     - \-
     - \-
     - 0
     - \-
     - 6,118.9
     - macro taps trimmed: routed leads 33.8 to 39.1 ps at SS
   * - AL3
     - working tree
     - 2.4 final (scratch)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - column delay ordered stage by stage: its delay cells 300 to 543,
       measure dropped
   * - AL4
     - working tree
     - 2.4 final (scratch)
     - \-
     - \-
     - \-
     - 0
     - \-
     - 6,098.4
     - reference taps asked for 15 ps ahead: -3.6 ps at FF; 3,030 hold cells
   * - AT4
     - working tree
     - partial sign-off of AL4 (power, goals, slack, clocks)
     - +30.2
     - \-
     - +8.9
     - \-
     - \-
     - 6,098.4
     - 56.44 mW, skew 40.6 ps: goals fail (area, power, skew)
   * - AL5
     - working tree
     - 2.4 final (scratch), no reference hold target
     - \-
     - \-
     - \-
     - 0
     - \-
     - 6,062.1
     - 42 reference inputs under 12 ps after extraction (2.8 ps at least):
       the target stays
   * - AL6
     - e29f23e + trial
     - 2.4 final (scratch), BUFx2 RVT reference port buffers, no target
     - \-
     - \-
     - \-
     - 0
     - \-
     - 6,051.7
     - every reference input at least 14.9 ps after extraction: the target
       goes
   * - AT6
     - e29f23e + trial
     - partial sign-off of AL6
     - +25.4
     - \-
     - +9.4
     - \-
     - \-
     - 6,051.7
     - 55.76 mW, skew 28.1 ps; area over its goal by 1.7 um²
   * - AL7
     - e29f23e + trials
     - 2.4 final (scratch), reference taps asked for 10 ps ahead
     - \-
     - \-
     - \-
     - 0
     - \-
     - 6,026.2
     - 129 reference inputs under 12 ps after extraction (0.8 ps at least):
       taps dropped
   * - AL8
     - e29f23e + trials
     - 2.4 final (scratch), hold repaired on the global routes only
     - \-
     - \-
     - \-
     - 0
     - \-
     - 6,034.4
     - 2,490 hold cells; partial sign-off AT8: 55.70 mW
   * - A1
     - 82023d2
     - 2.4 final (``make ar-final``, 8 threads)
     - +25.8
     - \-
     - +9.8
     - 0
     - 0
     - 6,034.4
     - final DEF identical to AL8's; synthesized netlist, placement and
       repaired placement byte-identical to 2.3's
   * - AS1
     - 82023d2
     - ``signoff run --record`` of 2.4
     - +25.8
     - \-
     - +9.8
     - 0
     - 0
     - 6,034.4
     - SIGNOFF PASS, 30 checks, frozen against 2.3 and 22 faults; 55.70 mW;
       2,490 hold cells of 37,192 (6.7%); all 12 own checks pass
   * - AP1
     - 8648b8f
     - own power runs on 2.4's final netlist, each hold cell class bypassed, and idle
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - as it is 56.21 mW (2.3: 56.99); all 2,490 delay cells bypassed would
       save 0.309 mW more, 0.194 of it on the reference inputs; idle 20.66 mW
       (2.3: 21.13)
   * - AREL1
     - f8dfde3
     - ``signoff run --release`` of 2.4 (layout of 82023d2)
     - +25.8
     - \-
     - +9.8
     - 0
     - 0
     - 6,034.4
     - SIGNOFF PASS, 31 checks: lock 3 of 3, frozen, faults 22 of 22, record
       23 of 23
   * - AD1 to AD5
     - f8dfde3
     - ``--only decks --seed 1`` to ``5``, each with its own ``--out``
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - DRC and LVS pass in each; 0 judged markers, stock 32,442, 32,650,
       32,922, 31,877 and 30,028
   * - ACI
     - 5ae5e3b
     - ``bash .ci/run`` on a clean clone, empty HOME
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 23 passed, 0 failed, 15.7 min with AS2 and the deck draws beside it;
       ``ar-function`` (2.4's model tests and twelve bench runs) 26 s
   * - AS2
     - 82023d2
     - ``make signoff`` on a clean clone, empty HOME, eight levels
     - +25.8
     - \-
     - +9.8
     - 0
     - 0
     - 6,034.4
     - all eight final DEFs byte-identical to S3's, E1's, GS1's, SS1's,
       MS1's, LS1's, KS1's and AS1's; SIGNOFF PASS for the seven earlier
       levels with every own check (6, 5, 8, 9, 8, 10, 10); 2.4 failed faults
       (disk full while copying the project) and record (the commit came
       before AS1's rows), its 12 own checks passing; 137 min
   * - AS2b
     - 657da09
     - ``make ar-signoff`` on AS2's clone at 657da09, empty HOME
     - +25.8
     - \-
     - +9.8
     - 0
     - 0
     - 6,034.4
     - final DEF unchanged; SIGNOFF PASS, 30 checks, faults 22 of 22, record
       23 of 23; all 12 own checks pass; 19 min
   * - ACI2
     - 657da09
     - ``bash .ci/run`` on a clean clone, empty HOME
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 23 passed, 0 failed, 14.3 min with AS2b beside it (a first try failed
       equiv on a full disk)
   * - ACI3
     - df47be9
     - ``bash .ci/run`` on a clean clone, empty HOME, idle machine
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 23 passed, 0 failed, 12.7 min; ``ar-function`` 18 s
   * - IP1
     - ac8eb48
     - ``make probe-ready`` (input handshake probes, RTL at two lanes and 3.0's at one)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ready at E+1 after every reset; drain 658 to 659 edges (two lanes) and
       1309 to 1315 (one lane); cut coefficient packets written whenever
       ``core_rst_n`` fell after edge t+1 (``runs/interface_probes.rst``)
   * - CI0
     - 195a877
     - ``bash .ci/run`` on a clean clone, empty HOME, old runner
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 23 passed, 0 failed, with three layouts and IP1 beside it (not timed)
   * - CI1
     - 558f55d
     - ``bash .ci/run`` on a clean clone, empty HOME, five groups
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 47 passed, 0 failed, 23 min 38 s, over the 20 min aim (``runs/ci.rst``)
   * - CF1
     - 558f55d
     - 2.4 to the tree step with two planted faults (development clone)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ar-check-scan-cts`` fails on chain 15 (65 mismatches) and
       ``ar-equiv-cts`` on ``ref_out_data[7]``; ``ar-check-cts`` and
       ``ar-early`` pass
   * - CI2
     - 8aa0eb2
     - ``bash .ci/run`` on a clean clone, empty HOME, jobs seven side by side
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 47 passed, 0 failed, 16 min 5 s
   * - CI3
     - 787043f
     - ``bash .ci/run`` on a clean clone, empty HOME, with CS1 beside it
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 47 passed, 0 failed, 30 min 0 s (the full build CS1 ran its sign-off
       beside it on eight threads); later commits change records only
   * - CS1
     - 8aa0eb2
     - ``make signoff`` on a clean clone, empty HOME, eight levels
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all eight layouts in 47 min; SIGNOFF PASS with every own check and
       record 23 of 23 for 1.0, 1.1, 2.0, 2.1 and 2.2, and for 2.4 and 3.0
       run beside it with their own ``--out`` (faults 22 of 22 and 27 of 27); 2.4's
       12 own checks passed. The machine was stopped while 2.3's sign-off and
       3.0's own checks ran, so those two are not finished and the logs are
       lost
   * - CI4
     - 4c1b75c
     - ``bash .ci/run`` on a clean clone, empty HOME, idle new machine
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 47 passed, 0 failed, 20 min 46 s, over the 20 min aim: 2.4's tree step
       took 677 s after 254 s of sources (``runs/ci.rst``)
   * - CI5
     - 9b7c457
     - as CI4, 2.4's checks beside its tree step and each other
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 50 passed, 0 failed, 21 min 1 s (tree step 611 s at a load of 17 to 18)
   * - CI6
     - 810447c
     - as CI5, jobs off the longest path at lower priority
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 50 passed, 0 failed, 19 min 24 s (tree step 444 s; 1.1's function group
       ended last)
   * - CI7
     - 87c3e14
     - as CI6, each job after the copy it reads; four jobs side by side, CS2
       beside it
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 56 passed, 0 failed, 23 min 53 s (a run of the runner, not of its time)
   * - CI8
     - 87c3e14
     - ``bash .ci/run`` on a clean clone, empty HOME, seven jobs side by side,
       CS2's layouts beside it
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 56 passed, 0 failed, 17 min 52 s (``runs/ci.rst``)
   * - CI9
     - 634024d
     - ``bash .ci/run`` on a clean clone, empty HOME, CS2's sign-off runs
       beside it
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 56 passed, 0 failed, 35 min 51 s
   * - CS2
     - 810447c
     - ``make signoff`` on a clean clone, empty HOME, eight levels
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all eight layouts in 55 min, with CI7 and CI8 beside them; SIGNOFF PASS
       with every own check and record 23 of 23 for 1.0 (29 checks, faults
       14 of 14, 6 own checks, 1,108 s), 1.1 (30, faults 3 of 3, 5 own, 1,258
       s) and 2.0 (30, faults 17 of 17, 8 own, 1,475 s). Stopped in 2.1's
       sign-off so that the last five could run side by side; five at once
       overloaded the machine (load about 60, no check group ended in 30 min)
       and were ended; 2.4 and 2.3 were then run alone (CS2b, CS2c), and 2.1,
       2.2 and 3.0 have no sign-off in CS2
   * - CS2b
     - 810447c
     - ``make ar-signoff`` on CS2's clone, alone
     - +25.8
     - \-
     - +9.8
     - 0
     - 0
     - 6,034.4
     - SIGNOFF PASS, 30 checks, faults 22 of 22, record 23 of 23; all 12 own
       checks pass; 55.698 mW; 43 min
   * - CS2c
     - 810447c
     - ``make lp-signoff`` on CS2's clone, alone
     - +18.6
     - \-
     - +10.2
     - 0
     - 0
     - 6,304.7
     - SIGNOFF PASS, 30 checks, faults 22 of 22, record 23 of 23; all 10 own
       checks pass; 56.459 mW; 49 min

How the figures were taken
--------------------------

Setup figures are at the slow corner (SS) and hold figures at the fast corner
(FF), both in the functional constraints, which leave ``scan_en`` free so that
the scan shift paths are timed as well. Up to global route the flow's figures
rest on estimated parasitics, from the placement or from the global routes.
The final figures are taken on the routed layout, extracted with the kit's RC
rules. The sign-off timing run extracts the layout itself with the same rules
and times both modes (``func`` and ``shift``) at SS, TT and FF. It uses one
extraction for all three corners. The sign-off run gives no TNS.

For synthesis the WNS is its own estimate of the layout (wires, clock tree and
port buffers). Area is the standard cells plus the 6,424 um² of the five
macros, in a core of 22,550 um², and leaves out fill. DRC is the router's
marker count, and overflow is the global router's track overflow against the
capacity left after the 25% adjustment on every layer. On the 52% core the
router ends with 1 to 13 tracks over that capacity but no edge short of its
real tracks, and the sign-off routing check passes. A dash means that the
run did not reach the stage or printed no such figure.

The SRAM macros have typical-only timing views, so every figure on a path
that starts or ends at a macro, and every macro clock arrival, is an estimate.
The sign-off report says so for each run::

   note: paths that touch fakeram7_256x32, fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only

The logs of R3, R4 and R11 were overwritten by later runs. Their figures and
messages are as noted when they ran.

Records
-------

The runs that decided something each have a record in this folder: the first
synthesis and the choice of ``LANES``, the placement repair (R0 and R1), the
macro clocks (R3 to R6 and R9), the global-route overflow (R7 and R8), the
fill (R11 to R13) and the sign-off hold failure (R13 to R15). On the 52%
outline: the floorplan candidates (F1 to F4), the hold margin on the
reference inputs (R18, R19), the closure with the clean build and the
release run (L1, L2, S3, S4, REL1), and the hand-off read-back. Release 1.1:
the ECO of release 1.1 (E1, ES0, ES1, D1 to D6, ES2, EREL1, ES3 and EREL2).
Release 2.0: the block at 1.25 GHz (GS0, GX0 to GX2, G1, GS1, GD1 to GD6,
GS2 and GREL1). Release 2.1: the 1.25 GHz grade with spare cells (SP0, SX1,
SX2, SS1, SS2a, SS2, SREL1 and SD1 to SD6). Release 2.2: a metal-only ECO on
the spare base of 2.1 (MP1, MX1, MX2, MS0, MS1, MS2, MREL1, MD1 to MD5, MCI and MCI2). Release 3.0: the 4K
derivative (KF1, KM1, KS0, KT1, KT2, KL1 to KL3, KX1, KS1 and the runs after it).
Release 2.4: area recovery on the 1.25 GHz grade (AB1, AM0, AL0 to AL8, AT4,
AT6, A1, AS1 and the runs after it; the AL runs and their partial sign-offs
were built in scratch copies, see the release's run record).

Full sign-off
-------------

The full sign-off runs S1 and S2 are described in the records of the outline
choice and of the sign-off. S2, on the first 1.5:1 core at 40.6%, passed every
check. S3, on the frozen core at 52%, passed every check and is described in
the record of the closure, with the partial runs L1 and L2 before it.
