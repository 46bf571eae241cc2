Release 2.0: the block at 1.25 GHz
==================================

Release 2.0 is release 1.1's block at 800 ps in ``func``, as a drop-in for
1.0 (level ``alf_1g25``, configuration ``signoff/alf_1g25.toml``). Its sources
are 1.1's patched sources with the grade's own RTL, constraints and flow from
``alf_1g25/`` laid over them, which ``make grade-src`` writes into
``build/alf_1g25/src``. The copy is built by 1.0's make rules in a make of its
own, so 1.0 and 1.1 are untouched and rebuild byte for byte.

Starting point
--------------

GS0 times release 1.1's final layout (``build/eco1/final.odb``) with the
grade's functional constraints: setup at SS and hold at FF, with the layout
tool's own extraction, 5% derates, 10% on the macros and 27/8 ps of
uncertainty (``make grade-start``, ``scripts/timing_families.tcl``). Each
endpoint counts once, in the family of its worst path. The same extraction
reads release 1.0's final layout at 888.9 ps as +19.0 ps setup and +9.9 ps
hold, against sign-off's +21.7 and +9.5.

.. list-table::
   :header-rows: 1

   * - family (setup at SS)
     - failing endpoints
     - of
     - worst slack ps
   * - classifier, into C1
     - 143
     - 628
     - -48.7
   * - classifier, into C2
     - 11
     - 114
     - -69.9
   * - classifier, into C3
     - 8
     - 124
     - -69.6
   * - classifier, into the class register
     - 0
     - 10
     - +37.7
   * - lane L1
     - 93
     - 1,484
     - -57.0
   * - lane L2 (from L1)
     - 38
     - 999
     - -65.3
   * - lane L3
     - 71
     - 218
     - -65.0
   * - lane L4
     - 15
     - 40
     - -60.1
   * - coefficient register to the lanes
     - 396
     - 962
     - -67.3
   * - fixed filter
     - 120
     - 509
     - -65.3
   * - coefficient store (pre-decode into the coefficient register)
     - 4
     - 867
     - -40.5
   * - ``pipe_en`` to clock gates and macro enables
     - 0
     - 198
     - +119.7
   * - ports
     - 0
     - 1,309
     - +2.2
   * - macro paths
     - 0
     - 1,341
     - +199.7

907 of 17,487 endpoints fail setup, the worst by 69.9 ps
(``u_classifier.u_c1`` to ``u_c2``). Hold passes at FF with +9.9 ps. The
plan's figure of about 70 ps holds, but every lane stage, the fixed filter and
the coefficient register's paths are as far short as the classifier, because
1.0's repair stopped at zero slack on most paths at 888.9 ps.

Resynthesis and the re-cuts
---------------------------

The layout above was synthesized and repaired for 888.9 ps, so we first
synthesized 1.1's RTL unchanged for 800 ps and placed it (GX0). After
placement repair (estimated wires, ideal clock) every family met, with +16.6
ps at the worst, so no re-cut was needed to start. We then tried the plan's
two re-cuts, each on the full flow to its final database, and judged them at
placement repair and at the flow's final report:

.. list-table::
   :header-rows: 1

   * - family, slack after placement repair (ps)
     - GX0, 1.1 RTL
     - GX1, L2 ends at the Booth rows
     - GX2, GX1 and the classifier re-cut
   * - classifier into C1, C2, C3
     - +41.5, +17.5, +19.3
     - +30.8, +21.9, +37.5
     - +20.7, +25.5, +27.4
   * - lane L1, L2, L3, L4
     - +36.4, +34.9, +16.6, +76.0
     - +45.4, +104.9, +25.1, +87.6
     - +32.1, +68.4, +21.4, +45.2
   * - coefficient register to the lanes
     - +31.6
     - +19.1
     - +41.0
   * - fixed filter
     - +19.1
     - +24.6
     - +15.0
   * - whole block after placement repair
     - +16.6
     - +19.1
     - +15.0
   * - flow's final report, setup and hold
     - not run
     - +13.5, +10.1
     - +19.9, +10.0
   * - cells, registers
     - 30,791, 8,071
     - 30,598, 8,603
     - 30,470, 8,543
   * - synthesized area with macros, start utilization
     - 11,046.2 um², 52.1%
     - 11,141.1 um², 52.6%
     - 11,123.3 um², 52.5%

Ending L2 at the Booth rows adds 532 flops (266 a lane) and 95 um² of
synthesized area, and gives L2 70 ps and L3 8.5 ps more. L3 gained although it
has one more 3:2 level; the reports show the tree mapped anew by synthesis,
and we did not trace the difference further. The
classifier re-cut moves the first carry-save level of each row pair's sum into
C1: C1 loses 10 ps, C2 and C3 gain 3.6 and the class register stays at the
same step. It saves 60 flops. Run-to-run differences of the placer move single
families by up to 20 ps (the coefficient register's paths went from +19.1 to
+41.0 with no change to them), so we read the table by stage rather than by
its last digit. Both re-cuts keep every stage inside the budget with room at
the same area, and together they gave the better final report, so both
stand. Together they add 466 registers and 80 um² of synthesized area to
1.1's RTL synthesized for 800 ps. Counted against the frozen core, the
grade's cells take 5,477.0 um² at the floorplan, 175 um² more than 1.0's
5,301.8 and inside the 270 um² that the core leaves, and the grade starts at
52.6% (the band ends at 53%).
No copy of the coefficient register and no stage after L2 was added, since no
report asked for one.

The committed RTL (commit 2798ba4) keeps the classifier's carry rows
unshifted, so no flop holds a constant zero. Its first synthesis gave 30,535
cells, 8,537 registers and 11,126.8 um² with the macros (``synth.log``), and
the floorplan check gave 52.6% start utilization. With scan flops, clock
gates, OCV and uncertainty, placement read -67.0 ps before repair (8.4% of the
period) and +22.2 ps after it.

Verification of the grade's RTL
-------------------------------

On the grade's RTL the locked bench passes all twelve runs with release 1.1's
figures (``bench_cycles`` 21,178, 1999 samples per kilocycle, drain waits
705). The mutants drawn on it are caught 30 of 30, and 18 of 20 in control
logic; the survivors are 1.1's 107 and 108 (1.0's 106 and 107). Coverage is
100% of lines and branches. The 17 faults of 1.0 and 1.1 are planted in the
grade's copy after the overlay (``make grade-src GRADE_PATCHES=...``), and
each fails its run. Only ``r4_class_not_stored`` touches a re-cut file, and
its hunk applies to the grade's classifier 30 lines lower with its context
unchanged, so it needed no new patch.

The review rows of the plan each have a check:

- G1 (the coefficient read stays at the tenth beat): ``make grade-meet-netlist``
  runs ``meet``, ``midwrite`` and ``ctuwin`` on the RTL and on the final
  netlist, all six pass. On a copy of the netlist with one class bit tied low
  three of the six fail (``BENCH FAIL cycle 2166: output beat at line 0
  columns 52 and 53 (beat 24): got 30cc2, expected 344ce``).
- G2 (no register but the coefficient register drives a lane's clip or Booth
  selection): ``make grade-check-coef`` reads the final netlist. Each lane
  has 739 loads of the coefficient register, all L2 registers: 728 Booth-row
  bits, whose fan-in also holds that lane's L1 registers, and the 11 bits of
  the registered correction. No lane register outside L2 has a coefficient
  flop in its fan-in. On a copy with one Booth bit held a cycle later in a
  lane register (``scripts/check_coef_loads_bad.py``) the check fails.
- G3 (area): the floorplan check on the first synthesis, 52.6%.
- G4 (latency): the lane keeps four stages and the ``packets`` run passes.

Equivalence of the final netlist with the grade's RTL is ``make
grade-equiv-final`` and sign-off's ``equiv`` and ``rtl`` checks. The review of
the re-cuts (design review rows G6 to G8) compared the re-cut modules with
1.0's in scratch simulations and found every input acceptance, output
transfer and coefficient read of the twelve runs in the same cycle as on
1.1's RTL. The bench itself checks values and order, not cycles.

Constraints and flow
--------------------

``alf_1g25/constraints/alf_func.sdc`` is 1.0's functional SDC at 800 ps. The
port budgets stay absolute (355 ps on ``pix_*``, 445 ps on ``ref_*``), and the
other ports take 40% of the period as before. The exceptions are 1.0's, each
with its reason: ``scan_en`` held low by case analysis, and the reset input's
one-period bound to its synchronizer with no hold check. Scan shift stays at 5
ns, so the grade uses 1.0's shift SDC as it is.

The flow is 1.0's, with the macros where 1.0 has them. Its repair steps size
cells and swap their threshold voltage at both corners. ``pipe_en`` needed no
tree of its own: the repair's buffers (12 buffers over 126 loads, 4 levels)
leave +143 ps of setup on its paths at SS, so nothing was planned beyond
them. Useful skew was not needed either.

The first grade layout (G1) failed sign-off only in ``frozen``: the pin
placer, run on the grade's own netlist after the first placement, moved 59 of
the west and east pins and changed their order::

   fail pins: 59 changes: core_rst_n (was M6 0.0 74.56 0.069 74.592, is M6 0.0 73.792 0.069 73.824), ...
   fail pin_order: 53 changes: ...

The grade's ``flow/place.tcl`` now gives every signal pin the layer and
rectangle of release 1.0's final layout, from the pin table
``alf_1g25/flow/release1_pins.txt`` (written by ``scripts/pin_table.py`` from
1.0's final DEF), in place of the pin placer. The layout G2 that follows
passes ``frozen`` 4 of 4.

Closure
-------

No violation was left to burn down. Each stage of G2's flow (layout of commit
ce1b199) reads, at SS setup and FF hold with estimated wires:

.. list-table::
   :header-rows: 1

   * - stage
     - setup ps
     - hold ps
   * - placement, before and after repair (ideal clock)
     - -90.5, +14.1
     - \-
   * - clock tree, before and after repair
     - -18.9, +10.8
     - -47.6, +5.6
   * - global route, before and after repair
     - +17.2, +17.8
     - -0.6, +15.0
   * - final, with the layout tool's extraction
     - +20.7
     - +11.0

The families at the final database (``make grade-families``), against the
starting table:

.. list-table::
   :header-rows: 1

   * - family (setup at SS)
     - GS0, 1.1 layout
     - G2, final
   * - classifier into C1, C2, C3
     - -48.7, -69.9, -69.6
     - +25.7, +26.5, +20.7
   * - lane L1, L2, L3, L4
     - -57.0, -65.3, -65.0, -60.1
     - +35.2, +133.7, +30.1, +35.4
   * - coefficient register to the lanes
     - -67.3
     - +29.0
   * - fixed filter
     - -65.3
     - +21.2
   * - ``pipe_en`` to clock gates and macro enables
     - +119.7
     - +143.3
   * - ports
     - +2.2
     - +40.5
   * - macro paths
     - +199.7
     - +146.1

GS1 (``signoff run signoff/alf_1g25.toml --record`` on G2) gave SIGNOFF PASS,
30 checks passed (antenna, rebuilt, levels and record not applicable)::

   PASS  frozen       4 of 4 items passed, 66 s
   PASS  slack        36 of 36 items passed, 89 s
   PASS  faults       17 of 17 items passed, 262 s
   SIGNOFF PASS alf_1g25: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure (GS1)
     - ``func``
     - ``shift``
   * - setup at SS, TT, FF
     - +25.0, +136.2, +185.1 ps
     - +2.60, +2.71, +2.76 ns
   * - hold at SS, TT, FF
     - +31.5, +18.6, +12.0 ps
     - the same
   * - mean register clock arrival at SS, TT, FF
     - 216.0, 162.6, 132.9 ps
     - the same

The worst setup path is ``u_classifier.u_c2`` to ``u_c3`` (+25.0 ps) and the
worst hold path runs from ``u_linebuf.u_high`` into LB1's read register
(+12.0 ps). The registers' clock skew is 37.1 ps at SS (goal 40 ps), the port
registers lie within 21.6 ps of the mean arrival, and the worst clock pin
slew at TT is 34.8 ps. The skew is 14.7 ps above 1.0's 22.4 ps with no useful
skew applied: the tree builder's own spread on G2's placement, against 24.5
ps on G1's. IR drop is 1.06% on ``VDD`` and 0.92% on ``VSS`` (estimate). The
routing check found 0 violations, 0 opens and no net above M7, LVS matched,
and the DRC deck judged 0 markers in the 50 windows it read (32,181 in the
stock-block rules). SLVT is 14.4% of the placed cells (``make
grade-check-final``), under the plan's 20%.

The grade's own checks on G2 all pass: floorplan and scan targets on the
floorplan, placed and final DEFs, unknown values after reset on the RTL and
the synthesized netlist (1,984 of 1,984 output beats, no unknown control
output), scan shift through all 16 chains (532 to 534 flops, 16,975 checks),
equivalence of the final netlist with the grade's RTL, the stall test with
seeds 1 and 2 on the RTL and the final netlist (152 lines, 18,848 beats,
49.5% and 49.1% withheld, longest lag 1 cycle), the G1 runs on both, and the
G2 query.

Clean build, release run and deck draws
---------------------------------------

GS2 ran ``make signoff`` on a clean clone of commit 9f88147 with an empty
``HOME`` (46.4 minutes). It rebuilt all three levels from the RTL and signed
each off with its own checks::

   SIGNOFF PASS alf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNED OFF: the sign-off run and all 6 own checks passed
   SIGNOFF PASS alf_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNED OFF: the sign-off run and all 5 own checks passed
   SIGNOFF PASS alf_1g25: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNED OFF: the sign-off run and all 8 own checks passed

The final DEFs of 1.0, 1.1 and the grade came out byte-identical to S3's,
E1's and GS1's, and the grade's record check passed against GS1's figures. The
lock is not applicable in a clone that stands alone. GREL1, ``signoff run
signoff/alf_1g25.toml --release`` on commit 3f0ff83 (the same layout), gave
SIGNOFF PASS with 31 checks, the lock included.

The DRC deck reads 50 of the die's 247 windows a draw. Besides GS1's draw, six
draws of the decks group with ``--seed`` 1 to 6 (GD1 to GD6, each with its own
``--out``) passed DRC and LVS with 0 judged markers, and 31,524, 32,903,
32,864, 32,725, 30,326 and 32,684 markers in the stock-block rules. No marker
needed a fix.

The views come from ``make grade-handoff`` in ``build/alf_1g25/handoff/`` and
were read back like 1.0's: the abstract linked with the netlist, Liberty and
SPEF of each corner against the netlist, and the GDS against the abstract, all
PASS. The summary's pin and supply lines equal 1.0's.

Power
-----

GS1 puts the workload's power at 63.3 mW (estimate), against 54.5 mW for
release 1.0 at 1.125 GHz: 32.5 mW in the macros (their stated figures, scaled
with the clock), 7.0 mW in the clock tree and 0.7 mW of leakage. The plan
expected about 62 mW.

What was not done
-----------------

The pin table is read at placement, and the pin placer's own result for the
grade's netlist is not kept; the floorplan stage still runs it, on pins that
the placement stage then replaces. Flat timing at a top with the grade's views
was not run. Useful skew and a planned ``pipe_en`` tree were not tried, since
no report asked for them.
