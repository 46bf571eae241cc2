Release 2.4: area recovery on the 1.25 GHz grade
=================================================

Release 2.4 is release 2.3's synthesized netlist laid out again with fewer
hold-repair cells (level ``alf_1g25_ar``, configuration
``signoff/alf_1g25_ar.toml``), a drop-in for 2.3. ``make ar-src`` copies 2.3's
sources into ``build/alf_1g25_ar/src``, lays ``alf_1g25_ar/flow`` over the copy
and applies ``alf_1g25_ar/patches``; the RTL, synthesis script, settings,
bench, cases, model and 2.3's 22 faults are 2.3's. Only the clock tree step
and the repair settings change.

Unless a line names another run, the figures of 2.4 come from sign-off run
AS1 (``signoff run signoff/alf_1g25_ar.toml --record`` on the layout of commit
82023d2) and those of 2.3 from LS1. Hold cells are counted by
``scripts/hold_cells.py`` on each final netlist; cell areas are the kit's LEF
sizes, as sign-off's ``cell_area_um2`` counts them.

Same netlist and placement (AS1, ``ar-check-synth``)
----------------------------------------------------

The synthesized netlist of 2.4 is 2.3's byte for byte (``make ar-check-synth``
compares them; 30,205 cells). Floorplan, placement and placement repair read
the same files with the same settings, and their DEFs came out byte-identical
to 2.3's, so every difference below comes from the clock tree step on. Start
utilization with the spares is 2.3's 52.8% (``ar-check``).

Baseline on 2.3 (AB1, AM0)
--------------------------

Power with each class of delay cells bypassed (run AB1, commit 141d4aa):
``scripts/hold_bypass.py`` writes 2.3's final netlist with one class of hold
cells taken out, each chain's sinks moved to the net that drove it, and its
typical SPEF with each removed net's wire joined to the driver's net (total
capacitance kept, 47.68 pF). ``make power-workload`` then runs the workload
on it. The script fails on an unknown class, a class with no cells, and a
truncated netlist or SPEF (tried once each).

==================  =====  =====  ========  ========  ==========  ========  =====
class (2.3)         cells  sinks  area um²  own mW    run mW      saving    share
==================  =====  =====  ========  ========  ==========  ========  =====
as it is            \-     \-     \-        \-        56.987      \-        \-
scan hops           3,485  3,149  208.8     0.344     56.716      0.271     79%
macro inputs        677    531    44.3      0.200     56.942      0.045     23%
mixed               176    253    11.7      0.019     56.973      0.015     78%
reference inputs    1,597  705    109.8     0.412     56.634      0.354     86%
register paths      614    494    36.0      0.068     56.933      0.055     80%
port inputs         80     51     5.4       0.004     56.984      0.003     71%
all                 6,629  5,143  416.1     1.046     56.245      0.742     71%
==================  =====  =====  ========  ========  ==========  ========  =====

(own: the class's cells in the run as it is; saving: the run as it is less
the bypassed run.) The classes' savings add up to the all-bypassed run's. The
macro inputs save 23% only, since a macro's data pin is 5 fF in its model
against 0.32 fF for a delay cell's input, and the driver now switches it. So
removing every delay cell would give 0.74 mW, not the plan's four fifths of
1.05 (0.84). The project's run reads 0.53 mW above sign-off's 56.46 mW
(internal +0.11, switching +0.42); sign-off's activity and extraction are
its own.

The macro hold run (``scripts/macro_hold.tcl``, run AM0 on 2.3's routed
layout, commit 141d4aa) gives hold into each macro at FF, setup into it and
into its gate's enable at SS, and the lead at SS. With ``LEAD_WINDOW="30 50"``
it fails on 2.3, four macros below 30 ps, which is its check on a bad input:

======  ========  =============  ============  ================  ==========
macro   lead SS   hold FF        setup inputs  setup gate ENA    gate ahead
======  ========  =============  ============  ================  ==========
CA      24.3 ps   24.2 ps        146.4 ps      144.9 ps          61.5 ps
CB      25.3 ps   35.2 ps        144.4 ps      142.9 ps          59.9 ps
LB0     15.3 ps   20.4 ps        249.1 ps      184.0 ps          67.8 ps
LB1     20.5 ps   21.6 ps        243.0 ps      178.8 ps          62.8 ps
PB      32.7 ps   14.7 ps        242.1 ps      179.9 ps          61.5 ps
======  ========  =============  ============  ================  ==========

(gate ahead: the gate's clock pin before the macro's, at SS.) An over-lead of
about 100 ps would come out of setup, so the 40 ± 10 ps window is not bound
by it.

The measures and their runs
---------------------------

The layouts below were built in scratch copies at 4 or 8 threads from the
same placement: AL1 to AL4 on the working tree while the tree step was
written (around commit 141d4aa), the later ones on e29f23e
with the trial patches of ``alf_1g25_ar/trials`` named. AL1 and AL2 also
moved the reference registers' clock roots onto earlier tree nets (asked for
5 and 15 ps ahead), which gave -1.5 and -1.4 ps at FF on the mean. The final
layout, built by ``make ar-final`` at 8 threads on 82023d2, has the same
final DEF as AL8.

=====  ==========================================================  ======  ========  =========
run    layout                                                      cells   area um²  ref cells
=====  ==========================================================  ======  ========  =========
LS1    2.3                                                         6,629   6,304.7   1,597
AL1    scan restitch, hold margin 12 ps, macro taps tried by net   3,102   \-        1,469
AL2    macro taps trimmed, reference roots moved to earlier nets   \-      6,118.9   \-
AL3    AL2 with the column delay ordered stage by stage            3,342   \-        1,418
AL4    reference roots by tap buffers, asked for 15 ps ahead       3,030   6,098.4   1,361
AL5    AL4 without the reference hold target                       2,643   6,062.1   981
AL6    e29f23e (port buffers BUFx2_R, no taps), without target     2,923   6,051.7   1,383
AL7    AL6 with reference taps asked for 10 ps ahead               2,226   6,026.2   613
AL8    AL6 with hold repaired on the global routes only            2,490   6,034.4   1,038
=====  ==========================================================  ======  ========  =========

(\-: not measured on that layout.)

- Scan chains by clock leaf (AL1). ``alf_1g25_ar/flow/scan_restitch.tcl`` is
  3.0's: once the tree is built, the flops are grouped by the clock net at
  their pin (472 nets), the groups walked in eight bands, and the walk cut
  into 16 chains of 533 or 534; 473 hops join two clock nets. The first run
  (AL0) failed the final stage's scan trace: chain 15's scan output hung on
  an inverter pair whose first half also drove logic, so the tail rule's
  "last repeater that the scan output has to itself" was the second
  inverter, and the chain came out inverted. The tail now stays where an even
  count of inverters follows it. Scan hop cells 3,485 to 236 (AL1), 212 in the
  final layout; the 193 hops repaired there all join two clock nets.
- Hold margin 12 ps at global route (AL1), 3.0's.
- Macro clocks at their aim (AL1, AL2). The tree step tries every ungated
  tree net whose pin within 110 um arrives 40 to 170 ps before the aim, with
  the tap at that pin and a relay beyond 50 um, then on the best three the
  tap sizes, no tap and the gate at the pin, and once every tap stands, the
  gate's and the clock buffer's sizes and threshold voltages; each trial's
  lead on placement parasitics plus 4 ps (the near taps' routed offset) is
  set against 40 ps, with at most 50 ps of slew at the gate and the macro.
  Untrimmed (AL1 rebuilt with the no-tap trials), the routed leads were 23.4
  to 30.8 ps, each 2.4 to 5.9 ps over the tree step's figure; no tap, or the gate at the pin, gave 44 to 49
  ps but 106 to 134 ps of slew at the gate from the upper nets' wire, and the
  relays from upper nets gave 61 to 93 ps. Trimmed (AL2): 33.8 to 39.1 ps.
- Column delay ordering (AL3, dropped). Each stage's three gates were moved
  to earlier tree pins until each group came 3 ps ahead of the same group in
  the stage before. ``u_window.g_delay``'s cells went from 300 to 543: a
  stage moved early makes the hop to the next stage late wherever that stage
  cannot follow within reach. The script stands in
  ``alf_1g25_ar/trials/delay_clocks.tcl``; the final layout has 280 cells on
  184 sinks there (2.3: 362 on 291).
- Reference inputs (AL4 to AL7). On 2.4's tree the reference registers
  already stand within 5 ps of the mean at FF (stage 1 +0.5, stage 2 +2.5 ps
  at the tree step). Hold on an input counts from the early arrival of a
  register at the mean (the budget's reference) to the late arrival of the
  capturing register, so at the mean the derates alone take about 14 ps of
  the path's 32 ps. Tap buffers from tree pins within 60 um, asked for 15 ps
  ahead (AL4), gave 3.6 ps at FF (15.7 at SS), raised the clock group from
  5.79 to 6.02 mW and the skew to 40.6 ps (partial sign-off AT4: 56.44 mW,
  6,098.4 um²). Without the target (AL5) 42 inputs stood under 12 ps after
  extraction (2.8 ps at least), so the target stayed. The port buffer is the
  fastest part of the path (BUFx3 SLVT, 20.9 ps at FF); ``ref_in`` has about
  578 ps of setup slack, so ``alf_1g25_ar/flow/reference_ports.tcl`` makes it
  BUFx2 RVT, the budget's own driver (+6 ps). On that layout without the
  target (AL6, commit e29f23e with ``trials/no_reference_target.patch``)
  every reference input stood at least 14.9 ps above hold after extraction,
  against the 12 ps margin, so the target went
  (``patches/reference_hold_target.patch``); partial sign-off AT6: 55.76 mW,
  6,051.7 um², skew 28.1 ps. Taps asked for 10 ps ahead on top (AL7) left
  129 inputs under 12 ps (0.8 ps at least), so taps are taken only by a root
  more than 5 ps late (in the final layout one, stage 2's fifth gate, 64
  registers, -3.3 ps at FF with it).
- Hold repaired once, on the global routes (AL8). At the tree step the
  repair worked on placement parasitics and put 1,476 cells in (AL6), and the
  global-route repair then added its own. Without the first, the second
  alone leaves 2,490 cells against 2,923 (reference inputs 1,038 against
  1,383), 6,034.4 against 6,051.7 um²; partial sign-off AT8: 55.70 mW. The
  tree step keeps its setup repair.

Hold cells by class
-------------------

=====================  ==========  ===========  ==========  ===========
class                  2.3 cells   2.3 area     2.4 cells   2.4 sinks
=====================  ==========  ===========  ==========  ===========
scan hops              3,485       208.8 um²    212         193
macro inputs           677         44.3 um²     618         562
reference inputs       1,597       109.8 um²    1,038       642
port inputs            80          5.4 um²      62          53
register paths         614         36.0 um²     533         390
mixed                  176         11.7 um²     27          62
total                  6,629       416.1 um²    2,490       1,895
placed cells           41,348                   37,192
share                  16.0%                    6.7%
=====================  ==========  ===========  ==========  ===========

2.4's delay cells take 159.4 um² (2.3: 416.1). Register paths: the column
delay 280 (``u_window.g_delay``), ``u_behind`` 66, ``u_linebuf`` 85, the
lanes 65 and 37 elsewhere. The macro inputs stay near 2.3's: the macros' hold
time is 50 ps in their model, and a lead of 36 to 39 ps at SS is 16 to 20 ps
at FF, where the late capture and early launch derates take another 13 ps,
so most data paths of a flop and an inverter (about 40 ps) still need a
cell. The class's net power is 0.045 mW on 2.3 (AB1).

Net power by class on 2.4's final netlist (run AP1, commit 8648b8f; the same
method as AB1, with 2.4's typical SPEF):

==================  =====  =====  ========  ========  ==========  ========  =====
class (2.4)         cells  sinks  area um²  own mW    run mW      saving    share
==================  =====  =====  ========  ========  ==========  ========  =====
as it is            \-     \-     \-        \-        56.213      \-        \-
scan hops           212    193    13.0      0.022     56.195      0.017     80%
macro inputs        618    562    38.9      0.204     56.170      0.042     21%
mixed               27     62     2.0       0.004     56.210      0.003     74%
reference inputs    1,038  642    68.6      0.223     56.019      0.194     87%
register paths      533    390    32.8      0.058     56.164      0.048     84%
port inputs         62     53     4.0       0.005     56.209      0.004     72%
all                 2,490  1,895  159.4     0.515     55.904      0.309     60%
==================  =====  =====  ========  ========  ==========  ========  =====

The project's run reads 56.21 mW on 2.4 against 56.99 on 2.3 (-0.77 mW;
sign-off -0.76 mW), 0.52 mW over sign-off as on 2.3. Of the drop, the delay
cells give about 0.43 mW (2.3's AB1 saving less 2.4's), the reference port
buffers at RVT 0.28 mW (1.403 to 1.126 mW), and the clock tree takes back
0.06 mW. What is left would give at most 0.31 mW more, 0.19 of it on the
reference inputs.

Idle (own run ``make power-idle``, 20,000 cycles at 800 ps, clock running, no
sample beat, reference traffic): 20.66 mW on 2.4 against 21.13 mW on 2.3
(LI1): other logic -0.53 mW, clock +0.07 mW.

Macro clocks (AS1, ``ar-macro-hold``)
-------------------------------------

======  ==============  ============  ========  ============  ==============
macro   tree step       routed, SS    hold FF   setup input   setup gate ENA
======  ==============  ============  ========  ============  ==============
CA      31.6 ps         37.7 ps       22.1 ps   133.8 ps      151.3 ps
CB      31.0 ps         38.5 ps       37.0 ps   130.7 ps      149.6 ps
LB0     31.4 ps         35.9 ps       24.3 ps   278.2 ps      242.6 ps
LB1     30.2 ps         35.9 ps       18.4 ps   216.6 ps      180.6 ps
PB      32.2 ps         35.9 ps       17.5 ps   222.1 ps      200.4 ps
======  ==============  ============  ========  ============  ==============

All five taps are near taps (CA and CB from ``clkbuf_2_2_0``'s input net, LB0
from ``clkbuf_leaf_1``'s, LB1 and PB from ``clkbuf_leaf_0``'s); the routed
lead is 3.7 to 7.5 ps over the tree step's. ``make ar-macro-hold`` passes on
2.4 and fails on 2.3's layout, as it must.

Reference inputs (AS1, ``make ar-reference-hold``)
--------------------------------------------------

Each bit's hold slack at FF and the wire capacitance from its pin to its port
buffer, with the global-route estimate (global route database) and after
extraction (final database), are in ``runs/alf_1g25_ar_reference_hold.csv``,
written by ``make ar-reference-hold`` (commit of this record); 2.3's figures
come from the same script run on LS1's databases.

=================================  ==================  ==================
figure (own run)                   2.3                 2.4
=================================  ==================  ==================
inputs, global route: min/median   21.1 / 44.5 ps      13.7 / 26.2 ps
inputs, extracted: min/median      24.9 / 46.4 ps      9.6 / 27.3 ps
inputs under 12 ps, extracted      0                   1 (``ref_in_data[3]``)
``ref_out``, extracted: min        33.6 ps             33.0 ps
stage 1 clock at FF: min/median    +0.1 / +2.6 ps      -1.5 / +1.1 ps
stage 2 clock at FF: min/median    -0.2 / +3.2 ps      -3.7 / -0.1 ps
stage 1 clock at SS: min/median    +0.9 / +2.4 ps      -1.0 / +0.4 ps
stage 2 clock at SS: min/median    -0.9 / +1.5 ps      -6.9 / -0.5 ps
reference hold cells               1,597               1,038
pin wire, global route: median     10.4 fF             10.4 fF
pin wire, extracted: median        9.2 fF              9.6 fF
=================================  ==================  ==================

(clock: the register's mean of early and late arrival less the mean register
arrival.) The next bit after ``ref_in_data[3]`` has 12.8 ps. Sign-off's worst
hold at FF is the same bit, +9.8 ps, and its output hold on ``ref_out`` at FF
+48.1 ps. The bit was the outlier in 1.0 as well (record "Hold margin on the
reference inputs"). Its pin wire reads 13.4 fF at global route against
8.3 fF extracted, and its hold 20.6 against 9.6 ps. The estimate runs more
than 30% above extraction on 140 of the 513 pin wires; over all of them its
median is 8% above (2.3: 13%), not twice as the old comment on the target
said.

Timing, clock and layout (AS1)
------------------------------

==================================  ==============  ==============
figure                              2.3 (LS1)       2.4 (AS1)
==================================  ==============  ==============
setup at SS, func                   +18.6 ps        +25.8 ps
hold at FF, func                    +10.2 ps        +9.8 ps
hold at SS, func                    +18.6 ps        +17.0 ps
setup at SS, shift                  +2.59 ns        +2.60 ns
clock insertion at SS (mean)        226.3 ps        229.8 ps
skew at SS                          28.1 ps         28.5 ps
port registers from the mean        11.3 ps         9.3 ps
clock-pin slew at TT                33.5 ps         33.6 ps
SLVT share (``check-final``)        15.4%           14.4% (5,364 of 37,192)
start utilization with spares       52.8%           52.8%
placed cells                        41,348          37,192
standard cells (goal 6,050 um²)     6,304.7 um²     6,034.4 um²
final utilization (sign-off)        56.5%           55.4%
IR drop VDD / VSS                   1.00 / 0.88%    1.00 / 0.86%
wire                                293,395 um      290,619 um
frozen against 2.3's final DEF      \-              0 changes
==================================  ==============  ==============

The worst setup path runs in the classifier (``u_c3_prev`` to ``u_c3``); the
worst hold at FF is ``ref_in_data[3]``. The tree has 503 buffers and 175
clock gates. The layout took about 6 minutes from the copy of the sources to
the final database on 8 threads.

.. image:: alf_1g25_ar_layout.png

Power (AS1)
-----------

Sign-off's power on the workload at TT and 1.25 GHz:

==================================  ===============  ===============
group (sign-off tables)             2.3 (LS1)        2.4 (AS1)
==================================  ===============  ===============
macros, Liberty                     13.459 mW        13.461 mW
flops                               13.666 mW        13.673 mW
clock buffers and gates             5.794 mW         5.864 mW
other logic                         8.740 mW         7.900 mW
stated macro power                  14.800 mW        14.800 mW
total (goal 56.1 mW)                56.459 mW        55.698 mW
==================================  ===============  ===============

By unit (``scripts/power_units.py`` on each sign-off table), the changes
over 0.01 mW: hold and repair cells 1.914 to 1.415 mW (8,760 to 4,591 cells),
port buffers 1.400 to 1.114 mW (the reference inputs' buffers at RVT), clock
tree 4.727 to 4.789 mW (the macro taps' and gates' trims), ``u_window``
3.940 to 3.965 mW, ``u_ref_stage2`` 0.854 to 0.833 mW, the lanes 10.287 to
10.251 mW. Net power by class and idle power from the project's own runs
(AP1) are under "Hold cells by class".

Sign-off AS1
------------

::

  PASS  frozen       4 of 4 items passed
  PASS  slack        33 of 33 items passed
  PASS  clocks       10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  power        3 of 3 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        6 of 6 items passed
  PASS  faults       22 of 22 items passed
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS alf_1g25_ar: 30 passed; not applicable: antenna, rebuilt, levels, record

Goals: ``bench_in_samples_per_kcycle`` 1999 (at least 1980), ``die_area_um2``
23,987 (at most 24,200), ``cell_area_um2`` 6,034.4 (at most 6,050),
``power_mw`` 55.698 (at most 56.1), ``clock_latency_ns`` 0.230 (at most
0.300), ``clock_skew_ns`` 0.0285 (at most 0.040). Frozen: ports, pins, pin
order and outline, 0 changes against 2.3's final DEF. DRC: 0 judged markers,
31,903 stock. 2.3's 22 faults each fail the run that catches them on 2.3.

Release run, deck draws, CI and clean build
-------------------------------------------

- AREL1 (``signoff run signoff/alf_1g25_ar.toml --release`` on the layout of
  82023d2, tree at f8dfde3): SIGNOFF PASS, 31 checks, with lock (3 of 3),
  frozen, faults (22 of 22) and record (23 of 23 against AS1's figures).
- AD1 to AD5 (``--only decks --seed N``, N = 1 to 5, each with its own
  ``--out``): DRC and LVS pass in each, 0 judged markers; stock markers
  32,442, 32,650, 32,922, 31,877 and 30,028.
- ACI (``bash .ci/run`` on a clean clone of 5ae5e3b, empty HOME): 23 passed,
  0 failed, 15.7 minutes with AS2 and the deck draws running beside it;
  ``ar-function`` takes 26 s.
- AS2 (``make signoff`` on a clean clone of 82023d2, empty HOME, 137 minutes
  with AREL1, the deck draws and ACI beside it): all eight final DEFs
  byte-identical to those of S3, E1, GS1, SS1, MS1, LS1, KS1 and AS1; SIGNOFF
  PASS for ``alf`` (29 checks), ``alf_eco1``, ``alf_1g25``,
  ``alf_1g25_spare``, ``alf_1g25_eco1``, ``alf_1g25_lp`` and ``alf_4k`` (30
  each) with every own check (6, 5, 8, 9, 8, 10, 10). For ``alf_1g25_ar`` it
  failed two checks: ``faults``, since the disk filled while the checks
  copied the project (no space left on device; 61 GB were free once old
  sign-off folders were removed), and ``record``, since 82023d2 came before
  AS1's figures were committed to ``runs/signoff.csv``; all 12 of 2.4's own
  checks passed.
- AS2b (``make ar-signoff`` on the same clone checked out at commit 657da09,
  which holds AS1's figures, empty HOME, 19 minutes): the final DEF unchanged,
  SIGNOFF PASS, 30 checks, ``faults`` 22 of 22 and ``record`` 23 of 23, and
  all 12 own checks pass.
- ACI2 (``bash .ci/run`` on a clean clone of 657da09, empty HOME): 23 passed,
  0 failed, 14.3 minutes with AS2b beside it. A first try failed
  ``equiv`` when the disk filled, as AS2 did.
- ACI3 (``bash .ci/run`` on a clean clone of df47be9, empty HOME, idle
  machine): 23 passed, 0 failed, 12.7 minutes; later commits change records
  only.

Own checks on AS1's layout
--------------------------

All twelve pass (commit 82023d2, run one after another):

=============================  =========================================================================
check                          result
=============================  =========================================================================
``ar-check``                   floorplan and placed DEF: 52.4% (52.8% with taps) at the floorplan
``ar-check-final``             final DEF: 16 chains of 533 or 534, SLVT 14.4%, 55.0% (55.4% with taps)
``ar-check-synth``             synthesized netlist byte-identical to 2.3's
``ar-macro-hold``              leads 35.9 to 38.5 ps at SS, inside 30 to 50; fails on 2.3's layout
``ar-check-unknown``           RTL, synthesized and final netlists: 5,566 cycles, 1,984 of 1,984
                               output beats, control outputs unknown in 0 cycles
``ar-check-scan``              16 chains in 2.4's order, 598 shift cycles at 5.0 ns, 16,966 checks,
                               0 mismatches
``ar-equiv-final``             final netlist equal to 2.3's RTL
``ar-stall``                   seeds 1 and 2 on the RTL and the final netlist: 18,848 beats, 49.5%
                               and 49.1% withheld, 3,726 and 3,714 falls, longest lag 1
``ar-meet-netlist``            ``meet``, ``midwrite``, ``ctuwin`` and ``packets`` on the RTL and the
                               final netlist: 8 of 8
``ar-check-coef``              the G2 query: every lane L2 register fed by the coefficient register
                               and its own lane's L1 registers alone (1,500 L2 registers)
``ar-check-spares``            40 clusters, 720 spares, reach 18.9 um, 0 spares in the chains
``ar-check-macro-gates``       5 of 5 macros behind a gate of their own; the bad copy fails
=============================  =========================================================================

Not run on 2.4: a flat top-level timing run with 2.4's views, and a power run
of each intermediate layout (net power by class is measured on 2.3 and on the
final layout only). ``make power-units`` failed on 2.4's table until the
power tables learnt the reference tap buffer (commit 85dd939).
