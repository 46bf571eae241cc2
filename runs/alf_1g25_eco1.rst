Release 2.2: a metal-only ECO on the spare base of 2.1
======================================================

Release 2.2 defines what a stripe header or CTU control packet of more than
one beat does: it is read to its last beat and ignored, so the stored ``H``
and ``off`` and both CTU slots keep their values (specification, "Long header
or CTU control"; interface notes, "Long headers and CTU controls"). Every
stream that 2.1 specifies gives the same output beats in the same cycles. The
change is made after 2.1's base layers, with 2.1's spare cells, in metal and
vias only (level ``alf_1g25_eco1``, configuration
``signoff/alf_1g25_eco1.toml``).

``make eco2-src`` copies 2.1's sources into ``build/alf_1g25_eco1/src`` and
applies the patches in ``alf_1g25_eco1/patches``:

.. list-table::
   :header-rows: 1

   * - patch
     - change against 2.1
   * - ``rtl.patch``
     - the head beat's last flag joins the write enable of the pending header
       registers and of the CTU slot registers
   * - ``model.patch``
     - the reference model ignores a long header or CTU control, and its own
       tests cover the rule
   * - ``bench.patch``
     - the case generator writes the ``longpkt`` case, which the ``packets``
       run plays after its own case and release 1.1's ``badhdr`` case, and the
       bench's own header tracking skips a long header
   * - ``handoff.patch``
     - the hand-off spare list marks the used spares, and the mask list joins
       the views

The patched generator writes every case again, and the copy stops unless each
of 2.1's case files comes out byte-identical. The patched RTL is synthesized
in the copy (``make eco2-synth``, 30,509 cells in the synthesis log, 30,504 by
sign-off's ``synth_cells``) as the reference for equivalence; the layout does
not use that netlist.

The rule, tested
----------------

The ``longpkt`` case (``tb/README.rst`` in 2.2's copy) has five stripes (``H``
= 16, 24, 16, 136 and 16). Two- and three-beat headers and CTU controls in
range come between stripes and between two sample beats of a line, with body
beats that hold other fields in range; a header whose first beat lacks the
last flag is cut short at once by a one-beat CTU control, and a CTU control
by a one-beat header; one-beat headers and CTU controls follow every long
packet. The generator checks that storing any long packet at its first beat,
or taking its last beat as a packet, would change the expected output or its
beat count, and so would leaving out any one-beat header or CTU control. The
controls inside lines sit in the stripe of 136 lines, since a stripe of 128
lines or fewer never reads the slot that such a control writes. The cut
packets come between stripes only.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - all twelve bench runs on 2.2's RTL (``signoff run ... --only bench``)
     - ``PASS bench 15 of 15 items passed``; the ``packets`` run takes 81,046
       cycles (2.1: 43,186)
   * - ``packets`` on 2.1's RTL with 2.2's model and bench
       (``make eco2-src ECO2_RTL_PATCH=``)
     - fails: ``BENCH FAIL cycle 44339: output beat at line 0 columns 4 and 5
       of stripe 0 (beat 0): got 05817, expected 01006``; the first stripe of
       ``longpkt`` takes the three-beat CTU control sent before it
   * - model tests (``python3 model/test_model.py`` in the copy)
     - ``all 12 checks passed``; the same tests on 2.1's model fail
       (``FAIL check_long_packets: packet of type 1 has 2 beats, not one``)
   * - ``packets`` and the grade's meeting runs on 2.2's final netlist
       (``make eco2-meet-netlist``)
     - ``bench runs: 8 of 8 passed`` (``packets`` 190.1 s on the netlist)
   * - faults of MS1
     - ``long_packet_rule_left_out`` (2.2's bench and model on 2.1's RTL),
       ``long_ctu_control_taken`` and ``long_header_taken`` (one enable's
       term left out) each fail ``packets``; 20 of 20 faults pass

The ECO plan (MP1)
------------------

The ECO stage's first session (``flow/eco_spare.tcl`` in 2.2's copy, from
``alf_1g25_eco1/flow``) reads 2.1's final database and finds the nets by
query. The write enable of a group of registers is the net that every
register's data reads and that reaches no other register, taken among those
with the widest register cone and not driven by another of them; the stage
stops unless the enable reads the head's type, configuration and first flags
and not yet its last flag. From ``build/alf_1g25_eco1/eco_plan.txt``::

   header: 20 registers, 9 nets read by all and by no other register, 27 registers in the widest cone: _30672_ _30671_
   ctu: 24 registers, 2 nets read by all and by no other register, 11 registers in the widest cone: _30622_
   header enable: net _30671_, driven by _53196_ (AO33x2_ASAP7_75t_SL), 17 loads: _55777_/B2, ... _53197_/A
   ctu enable: net _30622_, driven by _53147_ (AND4x1_ASAP7_75t_R), 2 loads: _53157_/B, _53148_/A
   flag: net _04245_ from u_input.skid_entry\[0\]\[42\]$_DFFE_PP_ QN (the head beat's last flag, inverted), 5 loads

``_30672_`` is the header enable's complement (an inverter of ``_30671_``,
which feeds the hold term of each register's AO32), so moving all 17 loads of
``_30671_`` moves both polarities. Room at 2.1's extracted final database
before the edit, setup at SS and hold at FF, through each enable and through
the flag's net to each endpoint that it reaches::

   before, header enable _30671_: setup 206.2 ps at SS, hold 51.5 ps at FF, 17 loads
   before, ctu enable _30622_: setup 178.1 ps at SS, hold 89.4 ps at FF, 2 loads
   before, flag net _04245_: 8 endpoints
     u_flow.pipe_en$_SDFF_PP1_/D: setup 423.0 ps at SS, hold 70.1 ps at FF
     ...
     u_input.drain$_SDFF_PP0_/SI: setup 668.5 ps at SS, hold 21.7 ps at FF

The budget at SS is 45 ps for the inverter, 60 ps for the NOR2x1 on the
enable's loads and 0.85 ps per um of wire, from the enable's driver through
both cells to its loads' centre; the flag's other endpoints pay for the wire
to the gate. The new term is ``enable AND last`` = ``NOR2(NOT enable, QN of
the last flag)``. The two clusters nearest both enables and the flag are 36
(17.9 and 23.8 um, driver and loads' centre plus flag) and 13 (33.5 and 41.1
um). The CTU enable has the less room, so it takes the nearer cluster::

   header: spare_13_inv_0 and spare_13_nor_0 of cluster 13, wire 35.1 um from the driver through both to the loads' centre, 12.6 um from the flag; budget 134.9 ps against setup 206.2 ps
   header: fallback for a timing miss: spare_13_buf, spare_13_nor_1
   ctu: spare_36_inv_0 and spare_36_nor_0 of cluster 36, wire 21.2 um from the driver through both to the loads' centre, 13.1 um from the flag; budget 123.1 ps against setup 178.1 ps
   ctu: fallback for a timing miss: spare_36_buf, spare_36_nor_1
   nets to route again: 9: _04245_, _30671_, _30622_, spare_13_low, spare_36_low, and two new nets for each enable

The cells are named in ``flow/eco_settings.tcl`` before the edit, and the
stage stops unless they are unused spares, each enable's pair of one cluster
and the two enables of two clusters, so each cluster keeps its second
inverter and NOR2. The room is there, so the change fits in metal; had it
not, the stage stops with "NO ROOM: the change needs new base layers".

The edit and its routing (MX1, MX2)
-----------------------------------

The first session writes the edit list (``eco_edit.txt``): four new nets,
29 pins to connect (each used input taken off its cluster's tie-low net and
joined to its signal net, each output to its net, and the enable's 17 and 2
loads moved to the new enable nets) and the nine nets to route. The list of
used spares (``eco_spares.txt``)::

   spare_13_inv_0 A _30671_
   spare_13_inv_0 Y u_input.eco2_header_enable_n
   spare_13_nor_0 A u_input.eco2_header_enable_n
   spare_13_nor_0 B _04245_
   spare_13_nor_0 Y u_input.eco2_header_enable
   spare_36_inv_0 A _30622_
   spare_36_inv_0 Y u_input.eco2_ctu_enable_n
   spare_36_nor_0 A u_input.eco2_ctu_enable_n
   spare_36_nor_0 B _04245_
   spare_36_nor_0 Y u_input.eco2_ctu_enable

MX1, a scratch try on 2.1's database with the edit made in place
(``global_route -start_incremental``, the edit, the nine nets' wires
destroyed, ``global_route -end_incremental``, the detailed router), routed
clean (2 markers, then 0), but the detailed router moved a jog of one
untouched net, ``net742``, by 36 nm to clear its markers. Sign-off's frozen
check on it counted ``nets_rerouted=10``, one over the plan.

The stage therefore routes in a scratch session from 2.1's final DEF
(``flow/eco_route.tcl``). Every routed net with a shape within 20 um of a
cell of the edit, other than the nine, becomes a special net with its shapes
as special wires, which the router does not move; the edit and the same
router steps follow, and ``flow/splice_nets.py`` takes the nine nets whole
from that session's DEF into 2.1's DEF and copies every other line. The last
session (``flow/eco_final.tcl``) reads the spliced DEF, sets dont_touch
again on every spare combinational and tie cell and tie net, used ones
included (DEF does not carry it), traces the 16 chains, checks antennas and
markers, writes the database and netlist, and reports the timing again. From
``eco_route.log`` (MX2, the layout that ships)::

   ECO: 4 nets to create, 29 pins to connect, 9 nets to route
   ECO: area of the edit (48.2, 75.3) to (115.3, 130.4) um
   ECO: 12195 routed nets held as special wiring
   [INFO DRT-0199]   Number of violations = 6.   (M2 spacing, 0th iteration)
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

The whole stage takes about 80 s at 8 threads. A DEF comparison of 2.1's and
2.2's final DEFs: COMPONENTS, PINS and SPECIALNETS unchanged, NETS 4 added
and 5 changed (the flag net, both old enables and both tie nets). The
picture ``runs/alf_1g25_eco1_spares.png`` (``make eco2-picture``) shows the
four used spares and the nine nets' wires on M2 to M6.

.. image:: alf_1g25_eco1_spares.png
   :width: 640
   :alt: The used spares of clusters 13 and 36 and the nine rerouted nets

Timing before and after
-----------------------

Through each enable and the flag's net, from the stage's own extraction
(``eco_plan.txt``):

.. list-table::
   :header-rows: 1

   * - paths
     - setup at SS before
     - after
     - hold at FF before
     - after
   * - through the header enable
     - +206.2 ps
     - +121.0 ps
     - +51.5 ps
     - +85.1 ps
   * - through the CTU enable
     - +178.1 ps
     - +124.3 ps
     - +89.4 ps
     - +84.0 ps
   * - through the flag net, worst endpoint
     - +423.0 ps (``pipe_en``)
     - +334.5 ps (``pending_offset[1]``, a new path); ``pipe_en`` +375.7 ps
     - +21.7 ps (``drain`` SI)
     - +34.6 ps (``drain`` SI)

After the edit the flag net reaches 52 endpoints, the 44 header and slot
registers among them. The whole design at sign-off, 2.1 (SS1) against 2.2
(MS1): setup +23.8 ps at SS on both (a classifier path), hold +10.8 ps at FF
and +27.1 ps at SS on both, shift setup +2.60 ns; the edit's paths are far
from the worst.

Sign-off (MS1)
--------------

``signoff run signoff/alf_1g25_eco1.toml --record`` on the layout of commit
4e2f6ff gave SIGNOFF PASS, 30 checks (antenna, rebuilt, levels and record
N/A), with figures written to ``runs/signoff.csv``::

   PASS  frozen       6 of 6 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=9
   PASS  goals        9 of 9 items passed      (nets_rerouted 9, at most 9; clock latency 236.0 ps; skew 19.9 ps)
   PASS  equiv        6 of 6 items passed
   PASS  faults       20 of 20 items passed
   SIGNOFF PASS alf_1g25_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

``[frozen]`` keeps ports, pins, pin order, outline, clock tree and base layers
against 2.1's final DEF: 0 changes in each. Power on the workload is 63.42 mW
(estimate; clock 7.15 mW, leakage 0.72 mW) against 2.1's 63.4 mW. IR drop
1.06% on ``VDD`` and 0.91% on ``VSS``; DRC 0 judged markers (31,637 stock);
LVS traced; routing 0 router markers. Mutants on 2.2's RTL: 30 of 30 and 18
of 20 (survivors 106 and 107, ``u_sync.stage2`` stuck at 1 in the logic of
``u_window.valid_q`` and of ``u_input.slot_set``, the two that 1.0's draw
left); coverage 100% of lines and branches.

Own checks on 2.2, each a make target: ``eco2-check-final`` (floorplan and
scan targets on the final DEF, SLVT 5,535 of 40,744 cells, 13.6%),
``eco2-check-unknown`` (RTL, 2.2's synthesized and final netlists),
``eco2-check-scan`` (16 chains), ``eco2-equiv-final`` (the final netlist
against 2.2's RTL: EQUIVALENT), ``eco2-stall`` (RTL and final netlist, seeds 1
and 2: 18,848 beats, 49.5% and 49.1% withheld, lag 1), ``eco2-meet-netlist``
(G1 runs and ``packets`` on the final netlist: 8 of 8), ``eco2-check-coef``
(G2 query) and ``eco2-check-spares``: all passed.

Spares after the ECO
--------------------

``make eco2-check-spares`` reads the used list::

   Spares: 720 cells in the layout, 720 in the netlist, 88.646 um2; 38 full clusters
   Used: 10 pins on 4 spares, in clusters 13 36, which count as partial
   Reach: 40024 logic cells, the farthest 23.4 um from the nearest full cluster (_50076_), limit 20.0 um
   NOTE: with the used clusters partial, the base's remaining coverage reaches 23.4 um (_50076_), beyond the 20.0 um of the full base
   Tie nets: fanout 39 on 2 nets, 42 on 38 nets
   SPARE CHECK PASSED

The base that 2.2 leaves covers every logic cell within 23.4 um of a full
cluster (18.7 um on 2.1). Clusters 13 and 36 still hold an inverter, a NOR2,
both NAND2, the buffer and the rest of their mix. A copy of the list with
``spare_13_inv_0/A`` named on ``u_input.eco2_header_enable_n``
(``scripts/check_spares_bad.py --move``) fails: ``MISS: netlist: used pin
spare_13_inv_0/A is on net _30671_, not on u_input.eco2_header_enable_n as
listed`` and ``SPARE CHECK FAILED: 2 misses``.

Masks
-----

``scripts/gds_layer_diff.py`` XORs 2.1's and 2.2's GDS layer by layer (47
layers, about 2 minutes) and writes ``masks.txt`` into the hand-off views::

   # masks to make again: M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0), V5 drawing (55/0), M6 drawing (60/0)
   # pin and label layers that differ: none
   # other layers that differ: none
   GDS LAYER DIFF PASSED

Ten masks: M2 to M6 and V1 to V5; M1, V0 and every base layer are unchanged.
The script fails on a copy of 2.1's GDS with a box added on Active or Gate or
a NOR2 moved by 54 nm (base layers listed, exit 1), and lists an added M2 box
as a metal mask.

Views
-----

``make eco2-handoff`` writes 2.2's views into ``build/alf_1g25_eco1/handoff/``
with 2.1's rules (GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, both
SDCs, chains, summary, manifest), the spare list with a ``used`` column, and
``masks.txt``; link, GDS and the three timing views read back with PASS.

The timing models' clock insertion at SS is 244.7 ps at 20 ps input slew
(max) against 239.0 ps in 2.1's. 2.2's database is read from the spliced DEF,
and 2.1's own DEF read the same way gives 244.7 ps too (max, 20 ps), so the
difference comes from the database's source and not from the edit; sign-off,
which reads the DEF, gives the same mean arrival (236.0 ps) and skew (19.9
ps) for both.

Clean build, release run and deck draws
---------------------------------------

- MS2: ``make signoff`` on a clean clone of c9d54f7 with an empty HOME
  rebuilt 1.0, 1.1, 2.0, 2.1 and 2.2 (108.6 min, with the runs below beside
  it). Every final DEF is byte-identical to S3's, E1's, GS1's, SS1's and MS1's,
  and each level gave SIGNOFF PASS with all its own checks (2.2: 30 checks,
  8 own checks, ``SIGNED OFF: the sign-off run and all 8 own checks passed``).
- MREL1: ``signoff run signoff/alf_1g25_eco1.toml --release`` on c9d54f7:
  ``SIGNOFF PASS alf_1g25_eco1: 31 passed; not applicable: antenna, rebuilt,
  levels``, with the lock, frozen, faults 20 of 20 and record 23 of 23.
- MD1 to MD5: ``signoff run signoff/alf_1g25_eco1.toml --only decks --seed
  N``, each with its own ``--out``: DRC and LVS PASS in each, 0 judged
  markers, stock markers 31,764, 32,883, 32,690, 32,733 and 30,426; the GDS
  equals the database in each.
- MCI: ``bash .ci/run`` on a clean clone of dfaaf62 with an empty HOME: 20
  passed, 0 failed in 21.5 min, on a machine that also ran MS2 and MREL1;
  ``eco2-function`` took 92 s. MCI2, the same on a clean clone of 5e78999
  on an idle machine: 20 passed, 0 failed in 15.8 min (``eco2-function``
  74 s), within the 20-minute aim.

Open
----

- The cut packets of ``longpkt`` come between stripes only, and only the last
  body beat of a three-beat packet is checked as a packet of its own.
- The base's remaining coverage is 23.4 um, above the 20 um that 2.1's full
  base met.
- The views' clock insertion is 5.7 ps above 2.1's, from the DEF round trip
  (see Views).
- As for 2.1: macro figures are estimates, macros are empty in the GDS,
  mutants 106/107 survive, R5 is shown by no run, the DRC deck reads 50 of
  247 windows a draw, and flat timing at a top with the grade's views was not
  run.
