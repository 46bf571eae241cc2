Release 3.0: the 4K derivative
==============================

Release 3.0 is release 2.3's function and clock gating at ``LANES`` = 1, at
1.125 GHz, in an outline of its own (level ``alf_4k``, configuration
``signoff/alf_4k.toml``; specification, "Release 3.0, the 4K derivative").
``make 4k-src`` copies 2.3's sources into ``build/alf_4k/src``, sets one lane
as ``alf_top``'s default (``alf_4k/patches/lanes.patch``), puts release 1.0's
functional constraints (888.9 ps) in place of the grade's, lays
``alf_4k/flow`` over the copy and applies 3.0's other patches. 3.0 is
synthesized there and laid out by 1.0's rules, with 2.1's spare clusters and
2.3's macro gates and tree.

Unless a line names another run, the figures of 3.0 come from sign-off run
KS1 (``signoff run signoff/alf_4k.toml --record`` on the layout of commit
5500cda) and those of 2.3 from LS1.

One lane at RTL (runs KF1 and KM1)
----------------------------------

The one-lane path had been synthesized once and run on one short stripe, so
it was treated as new RTL. On 3.0's copy (commit 8bf4697), with the locked
bench, cases and model and 2.2's bench and model patches:

- ``make 4k-function`` (KF1): the model's 12 checks pass, and all twelve bench
  runs pass; the workload gives ``in_samples_per_kcycle`` = 1000 (goal at
  least 990) in 41,283 cycles.
- The unknown-value check (``check_unknown.py`` on 3.0's RTL): 7,825 cycles,
  1,984 of 1,984 output beats, control outputs unknown in 0 cycles (2.3's RTL:
  5,566 cycles).
- Coverage and mutants (KM1, ``--only coverage,mutants``): lines 99.3% (296 of
  298) and branches 99.3% (147 of 148), the misses in ``alf_output.sv`` lines
  46 and 47; mutants 30 of 30 and 19 of 20 in control logic, the survivor 106
  as on every release (``u_sync.stage2`` stuck at 1 in ``u_window.valid_q``).

No RTL change was needed for one lane: the column phase, ``pipe_en``'s
one-lane term and the fourth skid entry are 2.3's as they stand.

First synthesis against the estimate (KS0)
------------------------------------------

==========================================  ==============  ==============  ==============
figure                                      plan            3.0 (KS0)       2.3
==========================================  ==============  ==============  ==============
cells (synthesis log)                       about 24,000    23,293          30,210
registers                                   \-              7,222           8,541
standard cells, Liberty area                \-              3,710.6 um²     4,823.1 um²
standard cells with scan flops              about 4,270     4,237.1 um²     5,445.8 um²
==========================================  ==============  ==============  ==============

A scan flop adds 0.0729 um² to each of the 7,222 flops. The estimate was
0.8% high. Synthesis met 889 ps by its own estimate with no time to spare, on
a path from ``g_column_phase.after_step`` through the column select into the
fixed filter's first stage; at sign-off that stage is the worst path (+31.1
ps at SS).

Outline
-------

With the macros' 6,423.9 um², 52% asks for a core of 20,501.8 um²: 116.9 um
tall at 1.5:1, 433 rows of 0.27 um and 3,248 sites of 0.054 um (175.392 x
116.910 um). The frozen core is 438 rows of 3,213 sites, 173.502 x 118.260 um
(20,518.3 um², 51.96%, 1.467:1), and the die 177.822 x 122.580 um (21,797.4
um², bound 22,300; 1.0's 23,987.1). The width is 1.0's (184.302 um) less
10.800 um, two pitches of the M5 straps (5.4 um from the core's west edge),
so CA and CB stand on the straps as in 1.0: CB's 8.36 um width spans the
VDD straps at x = 137.46 and 142.86 um and the VSS straps at 137.652 and
143.052 um. At 3,248 sites CB would span one strap of each supply. The five
extra rows keep 52% and widen the west gap.

Floorplan alternatives (KT1, KT2)
---------------------------------

All three were taken to global route from the same synthesis, on the flow of
commit 8bf4697 before the scan restitch, the relays and the 12 ps margin.

=====================================  ==========  =========  =========  ==========  ==============
arrangement                            overflow    wire um    tightest   gap         setup after
                                                                         density     repair, est.
=====================================  ==========  =========  =========  ==========  ==============
chosen: 438 x 3,213, as 1.0            0           281,107    77%        71.4%       +15.7 ps
KT2: 433 x 3,248 (1.5:1)               0           282,060    80%        72.2%       +25.5 ps
KT1: stage 2 in a region east of the   45 tracks   311,622    103%       39.8%       not reached
west column (x 37.6-51.6, y 45-78)
=====================================  ==========  =========  =========  ==========  ==============

(gap density: the placed DEF, ``scripts/gap_density.py``). KT1 turns every
bit of the bus twice and overflows at the gap's mouth (tightest area at x 32
to 34, y 59 to 62 um): rejected. KT2 routes and had more setup slack at
global route, a difference of placement that the chosen outline's sign-off
(+31.1 ps) does not bear out, but leaves CB on one strap of each supply and
the gap 18.99 um tall: not taken. The trial patches are in
``alf_4k/trials/``.

West gap
--------

``scripts/gap_density.py`` counts the cells inside the gap between the line
buffers' halos, from the core's west edge to the column's east halo:

========================  =========  ==========  ===================  ===================
layout                    gap         area        reference flops /    density
                                                  port buffers
========================  =========  ==========  ===================  ===================
1.0, placed               24.89 um    881.3 um²   1,042 / 1,087        66.4% (585.1 um²)
1.0, final                24.89 um    881.3 um²   1,042 / 1,087        80.8% (712.5 um²)
2.3, final                24.89 um    881.3 um²   1,042 / 1,088        81.5% (718.3 um²)
3.0, placed               20.28 um    718.1 um²   955 / 991            71.4% (513.0 um²)
3.0, final                20.28 um    718.1 um²   953 / 995            82.2% (590.0 um²)
========================  =========  ==========  ===================  ===================

The placer keeps the reference stages in the gap as far as its density
allows and puts the rest (about 90 flops of 1,026) just east of the column.
The west pins (63, on M4 and M6) stand one every 0.32 um between y = 51.344
and 71.292 um, at least 0.288 um apart on M4 and 0.320 um on M6.

Hold cells by class
-------------------

``scripts/hold_cells.py`` counts the cells that hold repair inserted
(``hold<N>``) in a final netlist and follows each chain of buffers to what it
feeds: scan hops (a flop's output to the next flop's scan input), macro
inputs, the reference inputs (port to stage 1, stage 1 to stage 2), other
ports, register paths, and chains that feed several of these (mixed). It
fails on a truncated or garbled netlist, a missing file and a truncated DEF
(tried once each).

=====================  =========  =========  ==========  ==========  ==========  ==========
class                  2.2 (MS1)  2.3 (LS1)  3.0 KL1     3.0 KL2     3.0 KL3     3.0 KS1
=====================  =========  =========  ==========  ==========  ==========  ==========
scan hops              3,510      3,485      3,299       485         457         215
macro inputs           428        677        651         639         360         357
reference inputs       1,160      1,597      985         1,110       1,067       1,084
other port inputs      43         80         35          19          24          21
register paths         552        614        695         686         696         626
mixed                  58         176        573         421         34          19
total                  5,751      6,629      6,238       3,360       2,638       2,322
placed cells           40,744     41,348     33,530      30,626      29,913      29,591
share                  14.1%      16.0%      18.6%       11.0%       8.8%        7.8%
=====================  =========  =========  ==========  ==========  ==========  ==========

2.3's run record gave 6,521 hold cells for LS1; that count was of the earlier
layout LX2, and LS1's final netlist holds 6,629.

KL1 is 3.0 laid out with 2.3's flow as it stands. Each later run removes one
cause, and is built from the same placement:

- Scan order against the tree's leaves (KL2). The chains were stitched by
  location before the tree existed. On 2.3, 95% of the repaired hops join
  flops on two clock nets, against 31% of the hops left alone; the distance
  between the two flops did not matter (median 1.57 um repaired, 1.35 um
  not). ``alf_4k/flow/scan_restitch.tcl`` stitches the chains again once the
  tree is built: flops grouped by the clock net at their pin (416 nets), the
  groups walked in eight bands, each by nearest neighbour, and the walk cut
  into 16 chains of 451 or 452. 415 hops join two clock nets. Scan hop cells
  fell from 3,299 to 485.
- Macro clock lead (KL3). With 2.3's reach of 50 um, LB0 and LB1 were clocked
  7.5 and 16.6 ps after the mean register arrival at SS, since no tree pin
  that near arrives early enough, and their write data took most of the macro
  and mixed cells. Pins up to 110 um now count where none within 50 um comes
  within 10 ps of the aim, with a relay buffer (BUFx12f) halfway between tap
  and gate. All five taps then hang on the root buffer's input net: CA 27.1,
  CB 33.0, LB0 28.7, LB1 27.2 and PB 56.7 ps ahead of the mean (aim 40),
  clock-pin slews 19 to 35 ps. Macro and mixed cells fell from 1,060 to 394.
  On KS1's routed layout (``scripts/macro_hold.tcl`` run by the layout tool
  with its own extraction, as ``make lp-macro-hold`` runs it for 2.2 and 2.3)
  the leads at SS are larger than the tree step's estimate, and past the aim:

  =====================  ==================  ==================
  macro                  2.3: hold / lead    3.0: hold / lead
  =====================  ==================  ==================
  ``u_coef_a``           24.2 / 24.3 ps      20.2 / 47.5 ps
  ``u_coef_b``           35.2 / 25.3 ps      33.3 / 57.3 ps
  ``u_lb0``              20.4 / 15.3 ps      22.3 / 51.0 ps
  ``u_lb1``              21.6 / 20.5 ps      18.3 / 47.5 ps
  ``u_pb``               14.7 / 32.7 ps      25.6 / 78.0 ps
  =====================  ==================  ==================

  (hold: the worst input's slack at FF; lead: the mean register arrival less
  the macro's clock arrival at SS.)
- The repair's margin (KS1). Global route repaired hold to 15 ps, and KL1 met
  hold at FF by 8.1 ps at sign-off. 12 ps took the scan hops that need only a
  little delay out (457 to 215) and gives +8.4 ps at sign-off.

The reference inputs stay: ``ref_in`` to stage 1 has no logic, the budget's
minimum input delay is 0 and the stage-1 flops are clocked at the mean
arrival (port registers within 30 ps of it), so each bit needs about 2 delay
cells, as in every release, with the 15 ps that the repair adds there for
timing at the top (run record "Hold margin on the reference inputs").

The first layout with the restitch (commit 8bf4697, layouts of KL2 and KL3
before their rebuild) failed sign-off's equivalence check: 14 coefficient
register bits' next state differed from the synthesized netlist. The
restitch moved the scan output's path at the first repeater behind a flop,
which on three chains was a buffer that also drove the old last flop's logic.
The tail is now the input of the last repeater that the scan output has to
itself (commit 5500cda); KL2, KL3 and KS1 above are the rebuilt layouts, and
equivalence passes on KS1.

Timing, clock and layout (KS1)
------------------------------

==================================  ==============  ==============
figure                              2.3 (LS1)       3.0 (KS1)
==================================  ==============  ==============
period                              800.0 ps        888.9 ps
setup at SS, func                   +18.6 ps        +31.1 ps
hold at FF, func                    +10.2 ps        +8.4 ps
hold at SS, func                    +18.6 ps        +20.3 ps
setup at SS, shift                  +2.59 ns        +2.56 ns
clock insertion at SS (mean)        226.3 ps        230.0 ps
skew at SS                          28.1 ps         28.3 ps
port registers from the mean        11.3 ps         9.9 ps
clock-pin slew at TT                33.5 ps         34.7 ps
SLVT share (``check-final``)        15.4%           8.5% (2,522 of 29,591)
start utilization, without / with   52.42 / 52.82%  51.96 / 52.35%
spare clusters, reach               40, 18.9 um     36, 19.0 um
placed cells                        41,348          29,591
final utilization                   \-              54.9%
IR drop VDD / VSS                   1.00 / 0.88%    0.71 / 0.68%
die                                 23,987.1 um²    21,797.4 um²
==================================  ==============  ==============

The worst setup path runs from the fixed filter's first stage to its second;
the worst hold path at FF runs from ``pix_in_data[35]`` into the fourth skid
entry. The tree has 433 buffers and 154 clock gates (clock group 3.38 mW at
SS at the tree step). The layout took about 6 minutes from synthesis to the
final database on 8 threads.

.. image:: alf_4k_layout.png

Faults (KS1)
------------

All 22 of 2.3's faults apply to 3.0's copy and each is caught on one lane by
the run that caught it on 2.3 (27 of 27 at KS1). ``s1_linebuf_half_late`` now
fails the workload as well, since every step is followed by a held cycle.
Release 1.0's two faults left out of 2.3 stay out: all twelve runs pass with
either planted on one lane too (argued, not proven; the reasons are in the
configuration). The five new faults, each a one-line change:

=================================  ======================================  ==========  ==========================
fault                              change                                  run         first miss
=================================  ======================================  ==========  ==========================
``k4_steps_adjacent``              ``step_allowed`` held high              workload    got 00000, expected 0300d
``k4_even_result_on_step``         ``u_out_even`` enabled on the step      workload    got 0300b, expected 0300d
``k4_fixed_even_late``             ``u_fixed_even`` enabled on the step    workload    got 0300a, expected 0300d
``k4_coef_register_on_step``       ``word_en`` on the step                 workload    got 0300f, expected 0300d
``k4_skid_entry3_enable``          fourth skid entry enabled at two held   workload    got 0481b, expected 0300d
=================================  ======================================  ==========  ==========================

(first miss: the workload's first output beat, line 0 columns 4 and 5.) No
one-line change delays the even fixed result by exactly one beat; the fault
loads ``u_fixed_even`` on the step, so the even half of each S0 pair holds the
previous beat's odd result. Loading ``u_fixed_s0`` in the cycle after the step
instead also failed all twelve runs, and is not in the list. Probes not in the
list: the header, stripe and CTU slot input groups gated without their reset
term still pass every run on one lane (a bench weakness for the header and
slot groups: every stream after a reset sends a header and slot-0 control
first, and the reset runs are 16 lines; the stripe group's old value reaches
only the line-0 beat, which has no output).

Sign-off KS1
------------

::

  PASS  slack        33 of 33 items passed
  PASS  clocks       10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  power        3 of 3 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        4 of 4 items passed
  PASS  faults       27 of 27 items passed
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS alf_4k: 30 passed; not applicable: antenna, rebuilt, levels, record

Goals: ``bench_in_samples_per_kcycle`` 1000 (at least 990), ``die_area_um2``
21,797 (at most 22,300), ``clock_latency_ns`` 0.230 (at most 0.300),
``clock_skew_ns`` 0.0283 (at most 0.040). Frozen: ports and pin order, 0
changes against 1.0's final DEF. DRC: 0 judged markers, 28,376 stock.

Own checks on KS1's layout
--------------------------

All ten pass (commit 846c48b, run one after another):

=============================  =========================================================================
check                          result
=============================  =========================================================================
``4k-check``                   floorplan and placed DEF: 51.96% at the floorplan, pins 63 west and 38
                               east, 0 misplaced, reference bus ending at x 34.91 um
``4k-check-final``             final DEF: macros as placed, 16 chains of 451 or 452, SLVT 8.5%
``4k-check-unknown``           RTL, synthesized and final netlists: 7,825 cycles, 1,984 of 1,984
                               output beats, control outputs unknown in 0 cycles
``4k-check-scan``              16 chains, 516 shift cycles at 5.0 ns, 15,012 checks, 0 mismatches
``4k-equiv-final``             final netlist equal to 3.0's RTL
``4k-stall``                   seeds 1 and 2 on the RTL and the final netlist: 18,848 beats,
                               49.8% and 49.0% withheld, 4,656 and 4,561 falls, longest lag 1
``4k-meet-netlist``            ``meet``, ``midwrite``, ``ctuwin`` (the G1 runs) and ``packets``, on the
                               RTL and the final netlist: 8 of 8
``4k-check-coef``              the G2 query at one lane: 739 coefficient register loads, all lane L2
``4k-check-spares``            36 clusters, 648 spares, 51.96% and 52.35%, reach 19.0 um
``4k-check-macro-gates``       5 of 5 macros behind a gate of their own; 4 of 5 on the bad copy
=============================  =========================================================================

Power (KS1, KP1, KI1)
---------------------

Sign-off's power of 3.0 on the workload at TT and 1.125 GHz is 35.03 mW:
the per-instance table's 22.03 mW and the macros' stated 13.00 mW (three
fakeram7_64x256 at 3.0 and two 256-word macros at 2.0, which follow no
activity). 2.3's is given beside it at 1.25 GHz (LS1) and scaled to 888 ps
(its table's internal and switching power times 0.8/0.888, leakage as it is,
and the stated macro power at 1.125 GHz, 13.0 mW, as in 1.0's and 3.0's
limits). The workload is the same case, 18,848 output beats of two samples:
2.3 takes 21,178 cycles and 3.0 41,283, so energy per output sample is the
figure that compares. (The bench clocks at 888 ps for 888.9, as sign-off
notes; 0.1%.)

==================================  ===============  ===============  ===============
group (sign-off tables)             2.3, 1.25 GHz    2.3, scaled      3.0 (KS1)
==================================  ===============  ===============  ===============
macros, Liberty                     13.459 mW        12.189 mW        6.614 mW
flops                               13.666 mW        12.314 mW        7.204 mW
clock buffers and gates             5.794 mW         5.220 mW         3.288 mW
other logic                         8.740 mW         7.879 mW         4.926 mW
stated macro power                  14.800 mW        13.000 mW        13.000 mW
total                               56.459 mW        50.602 mW        35.032 mW
energy per output sample            25.38 pJ         25.25 pJ         34.07 pJ
the same without stated power       18.72 pJ         18.76 pJ         21.43 pJ
==================================  ===============  ===============  ===============

By unit (``make power-units`` on each sign-off table, which sums to
sign-off's total; ``scripts/power_netlist.py`` takes ``g_column_phase`` as a
unit and the macro clock relays into the clock tree from commit b0ce5a8):

=======================  ==============  ============  ====================
unit                     2.3 scaled mW   3.0 mW        pJ a sample, 2.3/3.0
=======================  ==============  ============  ====================
``u_linebuf``            11.029          5.980         5.50 / 5.82
``u_coef_store``          3.523          1.942         1.76 / 1.89
lanes                     9.271          4.615         4.63 / 4.49
``u_window``              3.550          1.845         1.77 / 1.80
``u_classifier``          0.871          0.462         0.43 / 0.45
``u_input``               0.514          0.523         0.26 / 0.51
``u_output``              0.082          0.113         0.04 / 0.11
``g_column_phase``        \-             0.058         \- / 0.06
reference stages          1.498          1.469         0.75 / 1.43
clock tree                4.259          2.694         2.13 / 2.62
port buffers              1.262          1.257         0.63 / 1.22
hold and repair cells     1.725          1.050         0.86 / 1.02
=======================  ==============  ============  ====================

At the same clock 3.0 draws 35.0 mW against 50.6, but a sample takes two
cycles, so it costs 34.1 pJ against 25.2 (+8.8 pJ). +6.2 pJ of that is the
stated macro power, a fixed 13 mW over twice the time; the reference stages,
port buffers, input unit and clock tree, which run every cycle, add about
+1.9 pJ. The macros' own energy per sample hardly moves (6.08 to 6.43 pJ),
since they are clocked on one cycle in two (own run's SAIF: line buffers on
0.487 of cycles against 0.95, coefficient macros on 0.232 against 0.452), and
the single lane costs what 2.3's two cost per sample (4.49 against 4.63 pJ).
The project's own power run on 3.0's final netlist (KP1) reads 35.29 mW,
0.26 mW above sign-off; on 2.3 at 888 ps it reads 0.48 mW above the scaled
table.

Idle (own runs KI1: clock running, no sample beat, the reference bus as in
the workload, 20,000 cycles): 3.0 18.45 mW at 888 ps; 2.3 18.78 mW at 888 ps
with the stated macro power at 13.0 mW, and 21.13 mW at 800 ps with 14.8 mW
(the figure of LI1, reproduced). 3.0's idle power is mostly the stated macro
power; of the rest, the reference stages (1.50 mW), port buffers (1.22) and
tree (1.19).

===================================  ==============  ==============  ==============
idle, own runs                       2.3 at 800 ps   2.3 at 888 ps   3.0 at 888 ps
===================================  ==============  ==============  ==============
sequential                           1.914 mW        1.726 mW        1.704 mW
combinational                        2.021 mW        1.830 mW        1.755 mW
clock                                1.751 mW        1.576 mW        1.342 mW
macros, Liberty (leakage)            0.645 mW        0.645 mW        0.645 mW
stated macro power                   14.800 mW       13.000 mW       13.000 mW
total                                21.131 mW       18.778 mW       18.446 mW
===================================  ==============  ==============  ==============

Release run and deck draws
--------------------------

KREL1 (``signoff run signoff/alf_4k.toml --release`` on commit 846c48b, KS1's
layout) gave ``SIGNOFF PASS alf_4k: 31 passed; not applicable: antenna,
rebuilt, levels``, with the lock (3 of 3), frozen, faults (27 of 27) and the
record against KS1 (23 of 23). Five further draws of the decks group, each
with its own ``--out`` (``--only decks --seed N``, KD1 to KD5), each passed
DRC and LVS with 0 judged markers; the deck reads 47 of the die's 234 windows
a draw:

=====  ==========  ===============
seed   verdict     stock markers
=====  ==========  ===============
1      PASS        28,143
2      PASS        29,624
3      PASS        29,037
4      PASS        28,632
5      PASS        27,610
=====  ==========  ===============

CI on a clean clone of 94a372e with an empty HOME (KCI) passed 22 checks in
22.3 minutes under a load of about 20 on 15 cores, 3.0's bench (``4k-function``,
50 s) among them, and on a clean clone of a3b6d35 on an idle machine (KCI2)
in 14.7 minutes (``4k-function`` 21 s).

Clean build of all seven levels (KS2)
-------------------------------------

``make signoff`` on a clean clone of commit 846c48b with an empty HOME rebuilt
releases 1.0 to 3.0 and signed each off in 144 minutes (with KREL1, KD1 to
KD5, KCI and KP1 beside it for its first 70 minutes). All seven final DEFs are
byte-identical to those of S3, E1, GS1, SS1, MS1, LS1 and KS1.

::

  SIGNOFF PASS alf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNED OFF: the sign-off run and all 6 own checks passed
  SIGNOFF PASS alf_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels
  SIGNED OFF: the sign-off run and all 5 own checks passed
  SIGNOFF PASS alf_1g25: 30 passed; not applicable: lock, antenna, rebuilt, levels
  SIGNED OFF: the sign-off run and all 8 own checks passed
  SIGNOFF PASS alf_1g25_spare: 30 passed; not applicable: lock, antenna, rebuilt, levels
  SIGNED OFF: the sign-off run and all 9 own checks passed
  SIGNOFF PASS alf_1g25_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels
  SIGNED OFF: the sign-off run and all 8 own checks passed
  SIGNOFF PASS alf_1g25_lp: 30 passed; not applicable: lock, antenna, rebuilt, levels
  SIGNED OFF: the sign-off run and all 10 own checks passed
  SIGNOFF PASS alf_4k: 30 passed; not applicable: lock, antenna, rebuilt, levels
  SIGNED OFF: the sign-off run and all 10 own checks passed

The lock is not applicable in a clone that stands alone; KREL1 ran it.
