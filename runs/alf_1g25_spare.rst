Release 2.1: the 1.25 GHz grade with spare cells
================================================

Release 2.1 is release 2.0's netlist laid out again with 40 clusters of spare
cells in its base layers, so that a later fix of a few gates changes metal and
vias only (level ``alf_1g25_spare``, configuration
``signoff/alf_1g25_spare.toml``). The RTL, the synthesized netlist, the
constraints, ports, pins, outline, macros, modes and the 16 scan chains' flops
are 2.0's. ``make spare-src`` copies 2.0's sources and lays the layout's own
files from ``alf_1g25_spare/`` over them, with six small patches:

.. list-table::
   :header-rows: 1

   * - file in ``alf_1g25_spare/``
     - change against 2.0
   * - ``flow/pins.tcl``
     - every signal pin from 1.0's pin table at the floorplan, in place of
       the pin placer
   * - ``flow/settings_spare.tcl``, ``flow/spares.tcl``
     - the count and mix of the clusters, their places and their creation
   * - ``patches/place.patch``
     - the placement stage no longer reads the pin table, and creates the
       spares after the timing-driven global placement
   * - ``patches/scan_stitch.patch``, ``patches/check_floorplan.patch``
     - the stitcher and the floorplan and scan check leave cells named
       ``spare_*`` out, each with its reason in the script
   * - ``patches/settings_cts.patch``
     - the clock tree's skew limit and the macro clock reach (see Clock skew)
   * - ``patches/handoff.patch``, ``patches/picture.patch``
     - the spare list joins the hand-off views, and the picture marks the
       clusters

The netlist is 2.0's file, copied with its stamp (``make spare-synth``), so
2.1 is not synthesized again. The synthesis log counts 30,535 cells and the
sign-off command's ``synth_cells`` reads 30,530 in the same netlist.

Pins at the floorplan
---------------------

The floorplan stage now places all 1,128 signal pins from
``flow/release1_pins.txt`` and the pin placer does not run::

   Pins: 1128 placed as in release 1.0

The floorplan check on 2.1's floorplan DEF therefore reads the pins that ship
(63 on the west edge and 38 on the east edge, 0 misplaced), and so does every
later stage. The first placement still runs without the pins, and the chains
are stitched by the cells' places after it. The chains hold the same 8,537
flops as 2.0's and no spare, in 16 chains of 533 to 534 flops (2.0: 532 to
534). They are not the same chains as 2.0's, since the first placement differs
and the chains follow it.

Spare clusters
--------------

Each cluster holds the plan's 18 LVT cells on four rows, 2.106 um wide:

.. list-table::
   :header-rows: 1

   * - cells in a cluster
     - instances (``spare_NN_...``)
   * - 2 INVx2, 1 BUFx2, 1 HB1xp67
     - ``inv_0``, ``inv_1``, ``buf``, ``hold``
   * - 2 NAND2x1, 2 NOR2x1, AND4x1, OR4x1
     - ``nand_0``, ``nand_1``, ``nor_0``, ``nor_1``, ``and4``, ``or4``
   * - AOI22x1, OAI22x1, AO22x1, XOR2x1
     - ``aoi22``, ``oai22``, ``ao22``, ``xor``
   * - 2 SDFHx1 (the design's scan flop)
     - ``flop_0``, ``flop_1``
   * - TIELOx1, TIEHIx1
     - ``tie_lo``, ``tie_hi``

The places are computed on the rows outside the macro halos. A spot is a point
of a 1 um grid where a whole cluster fits on the rows, which gives 14,384
spots. The first cluster goes to the spot nearest the centre of the channel
between LB0 and LB1, the second to the one nearest the centre of the channel
between CB and CA, which holds both coefficient read registers, and each
further one to the spot farthest from those placed. With 40 clusters every
spot lies within 17.9 um of a cluster's place::

   Spares: 14384 free spots on a 1.0 um grid, cluster 2.106 um wide on 4 rows
   Spares: 40 places, every free spot within 17.9 um of one
   Spares: 40 clusters of 18 cells

The spares are created after the timing-driven global placement, which comes
after the chains are stitched, and detailed placement legalizes them with the
rest. Every input, the flops' clock, scan enable and scan input included, is
on the cluster's own tie-low net (42 pins), and no output is connected. The
combinational spares, the tie cells and the tie nets are marked dont_touch, and
the spare flops are left free so that the tree builder does not stop at them.
The farthest-point rule puts clusters along the core's edges too, where few
cells lie, because it covers the free rows rather than the logic.

The spare check (``make spare-check-spares``, ``scripts/check_spares.py``)
reads the final DEF and netlist, the floorplan DEF and the chain list::

   Clusters: 40 (00 to 39), 40 expected
   Spares: 720 cells in the layout, 720 in the netlist, 88.646 um2; 40 full clusters
   Utilization: 52.56% at the floorplan (11900.9 um2 of cells and macros in 22641.5 um2 of core), 52.95% with the spares (limit 53.0%)
   Reach: 40024 logic cells, the farthest 18.7 um from the nearest full cluster (_48600_), limit 20.0 um
   Tie nets: fanout 42 on 40 nets
   Scan: 8537 flops in the chains, 0 of them spares
   SPARE CHECK PASSED

It was seen to fail (exit 1) on two bad copies that
``scripts/check_spares_bad.py`` writes from SS1's final DEF and netlist. With
``spare_17_xor`` removed::

   MISS: spare_17_xor is in the netlist but not in the layout
   MISS: logic cell u_coef_store.u_word.g_group[0].group_q[42]$_DFF_P_ is 25.6 um from the nearest full cluster
   SPARE CHECK FAILED: 2 misses

and with ``spare_05_flop_1/SE`` taken off its tie net::

   MISS: DEF: spare_05_flop_1/SE is open
   MISS: netlist: spare_05_flop_1/SE is open
   SPARE CHECK FAILED: 2 misses

Each of its other rules (a wrong master, a loaded output, a spare in a chain,
a tie from another cluster, an extra cluster, an unreadable line, a missing
file, a utilization over 53%) was also seen to fail once on a scratch copy
with that fault. The start utilization is 52.56% without the spares (the
floorplan check reads 52.6%) and 52.95% with them.

SP0, ``signoff run signoff/alf_1g25_spare.toml --early`` on the first placed
DEF with spares, passed every check it runs, with 36,846 endpoints timed and
no unclocked register reported for the spare flops (design review row SP7)::

   PASS  constrained  19 of 19 items passed, 63 s
   PASS  sdc          20 of 20 items passed, 64 s
   SIGNOFF PARTIAL alf_1g25_spare (not signed off): 5 passed

Equivalence of the placed and the final netlist with the grade's RTL passes
with the spares in them; the checker drops them with the other cells that
reach no output.

Clock skew
----------

Release 2.0's registers spread 37.1 ps at SS in sign-off (GS1), against 22.4
ps in 1.0 and the tree builder's 30 ps limit. ``scripts/clock_arrivals.tcl``
gives every sink's arrival at SS by group (kind, port registers, gated or
not, region, tile, depth, unit, gated branch). Its arrivals sit about 19 ps
above sign-off's mean, and its spread matches sign-off's skew (37.2 ps on
2.0's final layout). Saving 2.0's tree stage after each of its steps, in a
scratch copy that reproduced 2.0's ``cts.odb``, gave:

.. list-table::
   :header-rows: 1

   * - point in 2.0's tree stage
     - register arrivals ps
     - spread ps
   * - after the tree builder
     - 235.8 to 254.8
     - 19.0
   * - after the macro clocks join the tree
     - 235.8 to 270.6
     - 34.7
   * - after repair (``cts.odb``)
     - 235.8 to 270.6
     - 34.8
   * - final, extracted
     - 219.9 to 257.1
     - 37.2

Two causes follow. The macro clock step joins each macro's clock buffer to an
ungated tree net up to 70 um away, after the tree was balanced without it. LB1's
and PB's buffers hung on one upper net whose BUFx6f had one load 1 um away and
then drove about 57 um more wire, so everything below it in the south-west
came later: PB's read registers by 15.7 ps, ``u_linebuf.u_high`` by 8.0 and
LB1's by 6.3. The coefficient macros' taps (53 and 87 um of wire) made
``u_coef_b`` 10.2 ps and the coefficient word 5.4 ps late. That is about 16 ps.
The other 19 ps is the tree builder's own spread at its 30 ps limit, with
102 registers on five small gated branches about 11 ps early, whose gates
drive 16 to 64 flops with three buffers above them. The port registers, the
west edge and the macro pins were not causes: the port registers lay within
3 ps of the mean.

Trials on 2.0's ``repair.odb`` in the scratch copy, each measured after the
tree stage with placement parasitics:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - spread ps
     - setup / hold ps
   * - 2.0
     - none
     - 34.8
     - +10.8 / +5.6
   * - 1
     - the tree repaired again after the macro clocks join it (``-max_skew 30``)
     - 34.8
     - +10.4 / +5.6
   * - 2
     - macro clock reach 30 um
     - 26.9
     - +15.5 / +5.4
   * - 3
     - as 1, with the macro pins taken off while it runs
     - 34.8
     - +8.5 / +5.7
   * - 4
     - tree limit 20 ps, reach 30 um
     - stopped: no tree net within 30 um of LB0
     - \-
   * - 5
     - tree limit 20 ps, reach 40 um
     - 17.2
     - +13.3 / +5.6
   * - 6
     - tree limit 20 ps, reach 70 um
     - 35.3
     - +15.6 / +5.6

2.1 takes trial 5 (``patches/settings_cts.patch``): the tree builder is asked
for 20 ps, and a macro's clock buffer joins a tree net within 40 um of its
pin. On 2.1's own placement:

.. list-table::
   :header-rows: 1

   * - run
     - tree settings
     - skew ps
     - insertion ps
     - port registers ps
     - setup SS / hold FF ps
   * - GS1 (2.0)
     - 30 ps, 70 um
     - 37.1
     - 216.0
     - 21.6
     - +25.0 / +12.0
   * - SX1 (2.1)
     - 30 ps, 70 um
     - 30.2
     - 220.2
     - 15.4
     - +29.8 / +10.5
   * - SX2 (2.1)
     - 20 ps, 40 um
     - 19.9
     - 236.0
     - 8.5
     - +23.8 / +10.8

SX1 and SX2 are sign-off's clock, slack and electrical groups (``--only``).
On SX1's layout the arrival report put the LB0 neighbourhood (mean 249.2 ps)
and the west third (248.8) about 14 ps after the centre (234.7), below the
taps of LB0's and LB1's clock buffers. On SX2's the regions' means lie
within 3.4 ps of each other and the registers spread 22.2 ps in the report.
The macro clock pins lead the mean register arrival by 29.2 to 34.6 ps at the
slow corner (aim 40). The tighter tree adds about 16 ps of insertion and
costs about 5 ps of setup at SS in the flow's final report (+24.8 to +19.9),
6 ps in sign-off.

Closure and sign-off
--------------------

No violation was left after the flow on SX2's layout, so no ECO stage was
written. The flow's own reports:

.. list-table::
   :header-rows: 1

   * - stage
     - setup ps
     - hold ps
   * - placement, before repair (ideal clock)
     - -25.2
     - \-
   * - final, with the layout tool's extraction
     - +19.9
     - +11.4

The families at the final database (``make spare-families``) with the
distance from each family's register and macro endpoints to the second
nearest full cluster, since a fix may need more than one cluster. The wire to
a spare costs about 0.85 ps per um at SS (about 5 ps per fF on an LVT gate and
0.17 fF per um), and the last column is what is left for the fix's own gates
at the family's farthest endpoint. One LVT gate takes 25 to 45 ps at SS in the
final reports, so the classifier stages, the fixed filter, lanes L1, L3 and
L4, the coefficient register to the lanes, the ports and the input and
coefficient store units (under 22 ps left) have no room for a spare fix at
0.800 ns and need new base layers, while ``u_window`` (+44 ps left),
``pipe_en``, the macro paths, lane L2 and the control units have.
Every family of the grade is listed, the units' other registers by unit.

.. list-table::
   :header-rows: 1

   * - family (setup at SS)
     - endpoints
     - worst slack ps
     - second nearest cluster, greatest / median um
     - wire to it ps
     - left for the fix's gates ps
   * - classifier, into ``u_c3``
     - 124
     - +19.9
     - 17.1 / 13.8
     - 15
     - +5
   * - classifier, into ``u_c1``
     - 496
     - +21.9
     - 19.3 / 14.6
     - 16
     - +5
   * - fixed filter
     - 513
     - +22.1
     - 19.7 / 14.2
     - 17
     - +5
   * - classifier, into ``u_c2``
     - 114
     - +22.2
     - 16.9 / 14.4
     - 14
     - +8
   * - other, into ``u_input``
     - 768
     - +26.1
     - 27.7 / 16.7
     - 24
     - +3
   * - lane L3
     - 226
     - +27.9
     - 24.5 / 15.8
     - 21
     - +7
   * - coefficient register to the lanes
     - 1,480
     - +33.1
     - 24.0 / 15.9
     - 20
     - +13
   * - lane L1
     - 1,484
     - +33.3
     - 21.2 / 14.9
     - 18
     - +15
   * - lane L4
     - 40
     - +39.7
     - 21.8 / 16.7
     - 19
     - +21
   * - ports
     - 758
     - +41.3
     - 27.3 / 14.6
     - 23
     - +18
   * - other, into ``u_coef_store``
     - 870
     - +45.9
     - 29.3 / 19.5
     - 25
     - +21
   * - other, into ``u_window``
     - 3,382
     - +63.6
     - 22.8 / 15.4
     - 19
     - +44
   * - classifier, out of it
     - 136
     - +65.2
     - 19.0 / 13.6
     - 16
     - +49
   * - ``pipe_en`` to clock gates and macro enables
     - 175
     - +86.0
     - 31.8 / 15.7
     - 27
     - +59
   * - classifier, into ``u_class``
     - 10
     - +92.0
     - 16.8 / 14.7
     - 14
     - +78
   * - macro paths
     - 1,343
     - +95.1
     - 44.1 / 29.0
     - 37
     - +58
   * - lane L2
     - 1,540
     - +138.4
     - 23.8 / 15.5
     - 20
     - +118
   * - other, into ``u_linebuf``
     - 1,818
     - +204.2
     - 44.1 / 17.9
     - 37
     - +167
   * - other, into top-level registers
     - 14
     - +314.1
     - 19.4 / 18.6
     - 16
     - +298
   * - classifier, into ``u_store``
     - 620
     - +315.4
     - 21.6 / 15.9
     - 18
     - +297
   * - classifier, into ``u_prev``
     - 280
     - +381.9
     - 19.2 / 15.4
     - 16
     - +366
   * - other, into ``u_output``
     - 42
     - +482.5
     - 19.3 / 17.3
     - 16
     - +466
   * - other clock gate enables
     - 21
     - +526.5
     - 40.8 / 15.9
     - 35
     - +492
   * - other, into ``u_sync``
     - 2
     - +533.5
     - 15.6 / 15.6
     - 13
     - +520
   * - classifier, into ``u_fix_class``
     - 10
     - +556.1
     - 10.5 / 9.9
     - 9
     - +547
   * - other, into ``u_ref_stage1``
     - 510
     - +578.5
     - 18.8 / 14.1
     - 16
     - +563
   * - other, into ``u_ref_stage2``
     - 1,022
     - +599.1
     - 17.7 / 13.5
     - 15
     - +584
   * - classifier, into ``u_pr_tags``
     - 18
     - +610.7
     - 17.5 / 16.3
     - 15
     - +596
   * - classifier, into ``u_c3_prev``
     - 58
     - +615.7
     - 17.6 / 13.7
     - 15
     - +601
   * - other, into ``u_classifier``
     - 2
     - +643.3
     - 13.4 / 13.1
     - 11
     - +632
   * - other, into ``u_flow``
     - 1
     - +649.1
     - 14.2 / 14.2
     - 12
     - +637

Macro endpoints are measured from the macro's centre, not its pin, so the
macro paths' distances are too large.

SS1 (``signoff run signoff/alf_1g25_spare.toml --record`` on SX2's layout,
commit 4f5a081) gave SIGNOFF PASS, 30 checks passed (antenna, rebuilt, levels
and record not applicable)::

   PASS  frozen       4 of 4 items passed, 150 s
   PASS  clocks       10 of 10 items passed, 616 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       17 of 17 items passed, 234 s
   SIGNOFF PASS alf_1g25_spare: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure (SS1)
     - ``func``
     - ``shift``
   * - setup at SS, TT, FF
     - +23.8, +147.4, +193.5 ps
     - +2.60, +2.71, +2.76 ns
   * - hold at SS, TT, FF
     - +27.1, +19.2, +10.8 ps
     - the same
   * - mean register clock arrival at SS, TT, FF
     - 236.0, 176.6, 143.1 ps
     - the same

The worst setup path is ``u_classifier.u_c2`` to ``u_c3`` (+23.8 ps), as on
2.0, and the worst hold path is a scan input between two lane L2 registers
(+10.8 ps at FF). The clock skew is 19.9 ps at SS (goal 40), insertion 236.0
ps (goal 300), the port registers lie within 8.5 ps of the mean arrival and
the worst clock pin slew at TT is 33.8 ps. The tree reaches 8,542 clock pins
(8,537 registers and the five macros) and none of the 80 spare flops. IR
drop is 1.06% on ``VDD`` and 0.91% on ``VSS`` (estimate), worst at CB as on
2.0. The routing check found 0 violations, 0 opens of 44,950 signal nets and
no net above M7, LVS traced every net, and the DRC deck judged 0 markers in
the 50 windows it read (31,637 in the stock-block rules). SLVT is 13.6% of
the 40,744 placed cells (``make spare-check-final``). Mutants 30 of 30 and 18
of 20 (survivors 107 and 108, as on 2.0), and all 17 faults fail their runs.

Every own check passed on SS1's layout (``make spare-signoff``)::

   PASS spare-check (11 s)
   PASS spare-check-final (17 s)
   PASS spare-check-unknown (5 s)
   PASS spare-check-scan (5 s)
   PASS spare-equiv-final (38 s)
   PASS spare-stall (216 s)
   PASS spare-meet-netlist (350 s)
   PASS spare-check-coef (12 s)
   PASS spare-check-spares (8 s)
   SIGNED OFF: the sign-off run and all 9 own checks passed

These are the floorplan and scan targets on the floorplan, placed and final
DEFs, unknown values after reset on the RTL and the synthesized netlist
(1,984 of 1,984 output beats, no unknown control output), scan shift through
all 16 chains (533 to 534 flops, 16,974 checks), equivalence of the final
netlist with the RTL, the stall test with seeds 1 and 2 on the RTL and the
final netlist (18,848 beats, 49.5% and 49.1% withheld, longest lag 1 cycle),
the G1 runs on both (6 of 6), the G2 query and the spare check.

The coefficient load query (row G2) first failed on this layout: chain 0 ends
on coefficient bit 33, whose output also drives ``scan_out[0]`` through the
port buffer, and the query counted the scan output as a load outside L2. The
query now leaves scan outputs out as it leaves scan inputs (commit 4f5a081),
passes on 2.0's and 2.1's final netlists, and still fails on the bad copy with
a Booth bit held a cycle later.

Power
-----

SS1 puts the workload's power at 63.4 mW (estimate), against 63.3 mW for
2.0: 32.5 mW in the macros, 7.15 mW in the clock tree (2.0: 7.0 mW) and 0.72
mW of leakage (2.0: 0.7 mW). The spares do not switch, so they add only
leakage, and the tighter tree adds clock power.

Clean build, release run and deck draws
---------------------------------------

SS2 ran ``make signoff`` on a clean clone of commit 0a64ba4 with an empty
``HOME`` (67.7 minutes). It rebuilt all four levels from the RTL and signed
each off with its own checks::

   SIGNOFF PASS alf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNED OFF: the sign-off run and all 6 own checks passed
   SIGNOFF PASS alf_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNED OFF: the sign-off run and all 5 own checks passed
   SIGNOFF PASS alf_1g25: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNED OFF: the sign-off run and all 8 own checks passed
   SIGNOFF PASS alf_1g25_spare: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNED OFF: the sign-off run and all 9 own checks passed

The final DEFs of 1.0, 1.1, 2.0 and 2.1 came out byte-identical to S3's,
E1's, GS1's and SS1's, and each record check passed (23 of 23). The lock is
not applicable in a clone that stands alone. The first such run, SS2a on
commit c96f889, signed off 1.0, 1.1 and 2.0 and built 2.1 to the same DEF,
but 15 of 2.1's 17 fault builds stopped with no space left on the disk while
copying the project, which other runs of the day shared. The disk was
cleared and the build run again from a new clone.

CI (``bash .ci/run`` on a clean clone of commit e4bfdfe with an empty
``HOME``) passed all 19 checks in 14.3 minutes on an idle machine. 2.1's five
(placement with the spares, the floorplan and scan check, the placement
checks, the early run and the equivalence of the placed netlist) took 2.5
minutes of it.

SREL1, ``signoff run signoff/alf_1g25_spare.toml --release`` on commit c96f889
(SS1's layout), gave SIGNOFF PASS with 31 checks, the lock and the record
against SS1's figures included::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 162 s
   PASS  faults       17 of 17 items passed, 226 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS alf_1g25_spare: 31 passed; not applicable: antenna, rebuilt, levels

The DRC deck reads 50 of the die's 247 windows a draw. Besides SS1's draw,
six draws of the decks group with ``--seed`` 1 to 6 (SD1 to SD6, each with its
own ``--out``) passed DRC and LVS with 0 judged markers, and 31,764, 32,883,
32,684, 32,727, 30,426 and 32,553 markers in the stock-block rules (SS1:
31,637). No marker needed a fix.

The views come from ``make spare-handoff`` in
``build/alf_1g25_spare/handoff/`` and were read back like 2.0's: the abstract
linked with the netlist (1,128 signal pins), Liberty and SPEF of each corner
against the netlist, and the GDS against the abstract, all PASS. The
manifest lists ``spares.txt`` (720 spares with cluster, cell, place and
orientation) beside 2.0's files.

What was not done
-----------------

No metal-only change was made with the spares, so the route that the
integration notes give for one is not tried on this layout. The chains are
stitched on 2.1's own placement and differ in order from 2.0's. Flat timing
at a top with 2.1's views was not run. The farthest-point rule covers the
free rows, not the logic, so several clusters stand along the core's edges
where few cells lie; a rule weighted by the logic was not tried.
