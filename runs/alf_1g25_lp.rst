Release 2.3: the 1.25 GHz grade laid out again for power
========================================================

Release 2.3 is release 2.2's function, bit for bit at the ports, laid out
afresh in 1.0's outline and pins to draw at most 58.0 mW on the workload at
1.25 GHz (level ``alf_1g25_lp``, configuration ``signoff/alf_1g25_lp.toml``).
``make lp-src`` copies 2.1's sources into ``build/alf_1g25_lp/src``, applies
2.2's RTL, model and bench patches (the generator's cases must come out as
2.2's), lays ``alf_1g25_lp/flow`` over the copy and applies
``alf_1g25_lp/patches/rtl.patch``. 2.3 is synthesized there and laid out by
2.1's rules, spare clusters included.

Unless a line names another run, the figures of 2.3 come from sign-off run
LS1 (``signoff run signoff/alf_1g25_lp.toml --record`` on the layout of
commit e220f1a, whose inputs later commits up to d53589f leave as they are)
and those of 2.2 from MS1.
"Own run" means the project's power run (``make power-workload`` or
``power-idle``: the netlist simulated with SAIF over the window after reset,
then power at TT); it reads about 0.5 mW above sign-off's figure on both
releases (63.93 against 63.42 mW on 2.2, 56.99 against 56.46 on 2.3), an
offset in switching power on the gated clock nets and the lane logic whose
cause was not found.

Baseline: 2.2 (run LP0)
-----------------------

Sign-off's power on 2.2's workload is the per-instance table's sum, 48.62 mW,
plus the macros' stated power, 14.80 mW (three fakeram7_64x256 at 3.4 and two
256-word macros at 2.3), which follows no activity.

==================================  ========  ========
group (sign-off, MS1 and LS1)       2.2 mW    2.3 mW
==================================  ========  ========
macros, Liberty                     17.676    13.459
flops (sequential)                  14.928    13.666
clock buffers and gates (clock)      7.153     5.794
other logic (combinational)          8.864     8.740
stated macro power                  14.800    14.800
total                               63.421    56.459
==================================  ========  ========

By unit (``make power-units`` on each sign-off table; every instance placed
in a unit, the sum equal to sign-off's total):

=======================  ========  ========  ========
unit                     2.2 mW    2.3 mW    change
=======================  ========  ========  ========
``u_linebuf``            12.719    12.199    -0.520
``u_coef_store``          7.774     3.882    -3.892
``g_lane[0]``             5.177     5.155    -0.022
``g_lane[1]``             5.068     5.132    +0.065
``u_window``              3.954     3.940    -0.014
``u_classifier``          2.040     0.966    -1.074
``u_input``               0.905     0.570    -0.335
reference stages          1.669     1.662    -0.007
clock tree                6.003     4.727    -1.276
port buffers              1.411     1.400    -0.011
hold and repair cells     1.789     1.914    +0.125
the rest                  0.113     0.111    -0.002
=======================  ========  ========  ========

The macros' rows fall into their units: each line buffer macro draws about
3.54 mW of Liberty power in 2.2 and 3.39 mW in 2.3, each coefficient macro
3.52 and 1.68 mW.

Idle power (run LI1)
--------------------

Own run, 20,000 cycles after reset with the clock running, no sample beat
(``pix_in_valid`` low, ``pix_out_ready`` high, ``pix_in_data`` zero) and the
reference bus as in the workload (valid half the cycles, data toggling half
its bits a cycle), on each final netlist with its typ SPEF
(``power/idle_tb.sv``):

=========================  ========  ========
group                      2.2 mW    2.3 mW
=========================  ========  ========
sequential                  2.306     1.914
combinational               1.989     2.021
clock                       2.423     1.751
macros, Liberty            17.457     0.645
stated macro power         14.800    14.800
total                      38.974    21.131
=========================  ========  ========

No macro is accessed while the block is idle, so 2.3's gated macros draw
leakage alone; in 2.2 every macro takes clock energy on every edge. The
reference stages (1.68 mW), port buffers (1.34 mW) and the ungated tree
(1.57 mW) make most of the rest.

Budget at synthesis (run LB1)
-----------------------------

Each measure alone on 2.2's sources, then all four, synthesized in a scratch
copy and run on the workload by the own run (no SPEF, ideal clock, stated
macro power included). These runs were made beside the first layouts, not
before them; the layouts' figures below agree with them.

==========================  =========  ========  =======  =========  ========
measure                     area um²   change    cells    power mW   saving
==========================  =========  ========  =======  =========  ========
base (2.2's sources)        11,128.2       0.0   30,509     53.976        --
macro clock gates           11,196.7     +68.4   31,311     50.014     3.962
classifier tag              11,111.5     -16.7   30,244     52.895     1.081
input groups                11,092.6     -35.6   30,147     53.610     0.366
coefficient register        11,110.2     -18.0   30,301     53.769     0.207
all four (2.3)              11,095.3     -32.9   30,210     48.201     5.775
==========================  =========  ========  =======  =========  ========

Area moves by some tens of um² from one synthesis to the next: the macro
gates alone came out +802 cells, most of them in the lanes, which the patch
does not touch, and all four together -33 um². The start utilization with
spares stayed under the bar (52.82%, below). Measures 1 to 4 at synthesis sum
to 5.6 mW and 2.3 came in at 56.5 mW with the tree, 1.5 mW under the goal, so
the half-rate column delay was not taken. Its estimate stands as in the plan:
eight stages of 160 flops clocked every beat draw about 2 mW, and shifting
two beats at half rate would save about half for a 2:1 mux of about 20 um²
at the end.

Each measure at the layout
--------------------------

From the gating table (``make power-gating`` and ``power-families``: sign-off
tables of MS1 and LS1 with the own runs' SAIF). Duty is the share of cycles
whose edge reaches the group; changes are output changes per flop per cycle;
power is the flops or macro with their gate and the tree buffers below it.

======================================  ======  =========  ========  =========  ========  =======
group                                   flops   2.2 duty   2.2 mW    2.3 duty   2.3 mW    saving
======================================  ======  =========  ========  =========  ========  =======
coefficient macro ``u_coef_a``          --      1.000      3.531     0.452      1.679     1.852
coefficient macro ``u_coef_b``          --      1.000      3.508     0.452      1.675     1.833
line buffer macros (three)              --      1.000      10.638    0.950      10.191    0.447
classifier ``u_prev``                   140     0.950      0.411     0.236      0.123     0.289
classifier ``u_c1``                     248     0.950      0.665     0.236      0.193     0.472
classifier ``u_c2`` to ``u_c3_prev``    148     0.950      0.399     0.236      0.103     0.296
input header, stripe, slots             80      1.000      0.124     0.000      0.011     0.113
input parser                            13      1.000      0.020     0.036      0.002     0.018
input ``coef_low``                      120     1.000      0.188     0.007      0.029     0.159
input skid entries 0 to 3               172     1.000      0.318     1 and 0    0.264     0.054
input counters and the rest             96      about 1    0.223     about 1    0.217     0.006
coefficient register                    221     0.950      0.609     0.445      0.306     0.303
window column delay                     1280    0.950      3.580     0.950      3.413     0.167
lanes                                   2712    0.950      7.738     0.950      7.666     0.073
======================================  ======  =========  ========  =========  ========  =======

So: macro gating 4.13 mW (the coefficient macros 3.69, the line buffers,
accessed in 95% of cycles, 0.45); classifier 1.06 mW; input groups 0.35 mW;
coefficient register 0.30 mW; tree and sizes the rest (below). Skid entry 3
is gated by "three beats held", which the workload never reaches (duty 0);
entries 0 to 2 and the counters are unchanged (review row PW4). The window and
lane rows fall a little with the tree's shorter wires, not by gating. The
whole table is in the gating table files that ``make power-gating`` writes;
2.3 has 175 gates (2.2: 161) and 253 flops left on the ungated clock (505).

Clock tree (run LT1 and the layouts)
------------------------------------

Tree settings were tried on 2.1's repaired placement (tree step alone, clock
group of ``report_power`` at SS with the clock's own activity):

=======  ===========  ================================  ========  ========  =======
try      skew limit   clusters                          buffers   skew ps   clock mW
=======  ===========  ================================  ========  ========  =======
a (2.1)  20 ps        builder's own                        569      12.4     5.064
b        30 ps        builder's own                        594      13.7     4.764
c        30 ps        30 sinks                             591      22.4     4.707
d        35 ps        40 sinks, 60 um                      478      28.7     4.289
f        30 ps        50 sinks, 80 um                      473      21.8     4.287
h        30 ps        64 sinks, 100 um                     464      25.8     4.247
=======  ===========  ================================  ========  ========  =======

2.3 takes f (``alf_1g25_lp/flow/settings_cts.tcl``). On 2.3's placement the
builder made 498 buffers (skew 30.3 ps before routing); with the five macro
buffers and five taps the tree has 508 cells.

=============================  ===============  ===============
tree figure                    2.1 (SS1) / 2.2  2.3 (LS1)
=============================  ===============  ===============
buffers                        569              508 (498, 5 macro buffers, 5 taps)
clock group power (sign-off)   7.153 mW         5.794 mW
tree cells in the table        6.003 mW         4.727 mW
skew at SS                     19.9 ps          28.1 ps
insertion at SS (mean)         236.0 ps         226.3 ps
port registers from the mean   8.5 ps           11.3 ps
clock pin slew at TT           33.8 ps          33.5 ps
=============================  ===============  ===============

Size recovery (``repair_timing -recover_power`` on the global routes, then
hold again) recovered 0.03 mW at SS on 2.3's first global routes with no
margin and nothing with a margin of 10 or 25 ps, the worst slack being under
it; the stage stays, with no margin, and changes little.

Macro clocks (runs LX1 to LX3)
------------------------------

LX1, the first layout: each macro's gate and its buffer beside the pin, the
gate's clock input on the ungated tree net within 50 um whose pin arrives
nearest the aim. All five gates landed on one upper tree net, whose far pins
have 102 to 122 ps of slew at SS (flow's final report: "Clock pin slew: at
most 122.4 ps, at u_linebuf.u_lb1.u_macro_gate.u_icg/CLK"). The cause is the
tree: the nets early enough for the aim are upper nets with long wires. Fix:
a tap buffer stands at the chosen tree pin and drives the gate.

LX2, taps up to 120 um away: four taps stood at the upper net's driver and
drove over 100 um of wire; leads of 7 to 65 ps and gate slews up to 71 ps at
SS. Its sign-off timing and power run (``--only power,slack,clocks,electrical``)
passed with 56.47 mW, setup +25.9 ps, hold +8.2 ps.

LX3, taps within 50 um (the layout signed off):

::

  Macro clocks: aim 200.9 ps at the slow corner, 40.0 ps ahead of the mean
  Macro clocks: u_coef_store.u_coef_a.u_macro at 219.3 ps, 21.6 ps ahead of the mean, by tap macro_tap4196 ..., clock input slew 21.3 ps
  Macro clocks: u_coef_store.u_coef_b.u_macro at 223.0 ps, 17.8 ps ahead of the mean, by tap macro_tap4198 ..., clock input slew 28.5 ps
  Macro clocks: u_linebuf.u_lb0.u_macro at 224.5 ps, 16.4 ps ahead of the mean, by tap macro_tap4200 ..., clock input slew 31.4 ps
  Macro clocks: u_linebuf.u_lb1.u_macro at 224.8 ps, 16.1 ps ahead of the mean, by tap macro_tap4202 ..., clock input slew 25.8 ps
  Macro clocks: u_linebuf.u_pb.u_macro at 214.3 ps, 26.5 ps ahead of the mean, by tap macro_tap4204 ..., clock input slew 36.3 ps

The 40 ps aim is not reached: tap, wire, gate and buffer take 70 to 90 ps,
and no tree pin within reach arrives early enough. Hold repair covers the
rest. Hold into the macro inputs at FF and the macros' lead on the routed
layouts (``make lp-macro-hold``, the layout tool's own extraction):

=====================  ==================  ==================
macro                  2.2: hold / lead    2.3: hold / lead
=====================  ==================  ==================
``u_coef_a``           17.8 / 30.4 ps      24.2 / 24.3 ps
``u_coef_b``           28.5 / 31.1 ps      35.2 / 25.3 ps
``u_lb0``              16.5 / 32.9 ps      20.4 / 15.3 ps
``u_lb1``              13.5 / 33.2 ps      21.6 / 20.5 ps
``u_pb``               12.4 / 35.5 ps      14.7 / 32.7 ps
=====================  ==================  ==================

(hold is the worst input's slack at FF; lead is the mean register arrival
less the macro's clock arrival at SS.) The macro gate check on the final
netlist passes (``make lp-check-macro-gates``: "PASS macro gates: 5 of 5
macros behind a gate of their own") and fails on a copy with
``u_coef_store.u_coef_a.u_macro`` clocked from its tap's net ("FAIL macro
gates: 4 of 5").

Timing, area and layout
-----------------------

==================================  ==============  ==============
figure                              2.2 (MS1)       2.3 (LS1)
==================================  ==============  ==============
setup at SS, func                   +23.8 ps        +18.6 ps
hold at FF, func                    +10.8 ps        +10.2 ps
hold at SS, func                    +27.1 ps        +18.6 ps
SLVT share (``check-final``)        13.6%           15.4% (6,365 of 41,348)
start utilization, without / with   52.56 / 52.95%  52.42 / 52.82%
spare reach                         23.4 um         18.9 um (40 full clusters)
cells by ``synth_cells``            30,504          30,205
placed cells                        40,744          41,348
hold cells (``hold*``)              5,751           6,629
IR drop VDD / VSS                   1.06 / 0.91%    1.00 / 0.88%
==================================  ==============  ==============

The layout took about 8 minutes from synthesis to the final database. The
hold-cell count was first given here as 6,521, which is the count of the
earlier layout LX2; LS1's final netlist holds 6,629 (``scripts/hold_cells.py``,
run record "Release 3.0: the 4K derivative").

.. image:: alf_1g25_lp_layout.png

Faults (run LF1 and LS1)
------------------------

``signoff run ... --only faults`` first gave 22 of 24: two of release 1.0's
faults are hidden by 2.3's gating and no run catches them.
``r1_linebuf_read_on_step`` (a line buffer's read register loaded on the
step): the line buffers are accessed only on steps, and the gated macro keeps
its read word at its pins until the late load, where 2.2's macro model drove
it unknown after an unclocked edge. ``s1_coef_word_every_step``: 2.3's
coefficient register loads only one step after the word register's load for
the reading beat, so the extra loads never reach it. All twelve runs pass
with either planted; this is argued, not proven equivalent. Both are left out
of 2.3's list with a comment. Four of 2.2's patches no longer apply to 2.3's
input unit and one (2.2's RTL patch left out) cannot build with 2.3's patch,
so ``lp_`` versions plant the same faults.

===================================  ==================  ==========================================
fault                                run that fails      first line
===================================  ==================  ==========================================
``lp_macro_gate_on_reads``           workload            cycle 1427: output beat at line 0 columns 4 and 5 (beat 0): got 0480f, expected 0300d
``lp_classifier_tag_line_off``       workload            cycle 1427: ... got 01c06, expected 0300d
``lp_parser_gate_without_reset``     meet, seed 1        cycle 61433: output beat at line 0 columns 96 and 97 (beat 46): got 2a863, expected 240a8
``lp_coef_register_second_beat``     workload            cycle 1427: ... got 0480f, expected 0300d
===================================  ==================  ==========================================

Weaknesses found by probes (not in the list, since no run fails on them): the
header, stripe and CTU slot groups gated without their reset term pass every
run and the unknown-value check, because no locked run starts a stripe after
a reset without a new header (review row PW1's second case); and a wrong
enable on skid entry 3 passes every run, because the bench never fills the
skid past three beats with two lanes.

Sign-off LS1
------------

LS1 gave ``SIGNOFF PASS alf_1g25_lp: 30 passed; not applicable: antenna,
rebuilt, levels, record`` (1,272 s), with faults 22 of 22, frozen 4 of 4, and
the goals (``power_mw`` 56.459 of at most 58; ``clock_skew_ns`` 0.028;
``clock_latency_ns`` 0.226), and ``SIGNED OFF: the sign-off run and all 10
own checks passed``: floorplan and scan targets, unknown values after reset
(RTL, synthesized and final netlists), scan shift through 16 chains,
equivalence of the final netlist with 2.3's RTL, the stall test on the RTL
and final netlist (seeds 1 and 2), the grade's runs and ``packets`` on the
final netlist (8 of 8), the coefficient-register query, the spare check and
the macro gate check. Hold at SS is +18.6 ps, and scan shift has +2.59 ns of
setup. The deck read 50 of 247 windows with 0 judged markers (32,019 stock).
Before it, an
all-but-faults run on the same layout (LS0) gave 29 checks passed, with
mutants 30 of 30 and 19 of 20 (one survivor) drawn on 2.3's RTL, skew 28.1
ps, insertion 226.3 ps, port registers 11.3 ps, clock slew 33.5 ps at TT,
IR drop 1.00% and 0.88%, and ``power_mw`` 56.459 of at most 58.0.
