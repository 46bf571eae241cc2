Likasi-ALF release history
==========================

This is the history of releases 1.0 to 3.0 of Likasi-ALF, with their
targets, measured results and sign-off records. Every figure names the run
that made it, and each run its commit. The current release of the 1.25 GHz
grade, 2.4, is described in its run record (``runs/alf_1g25_ar.rst``) and in
the README's targets table.

Release 1.0 is the luma adaptive loop filter at 1.125 GHz, hardened flat in
ASAP7 with five SRAM macros. Release 1.1 is an ECO on 1.0's routed database
that makes the block ignore a stripe header out of range. Release 2.0 is the
same block at 1.25 GHz for the SoC's faster bin, a drop-in for 1.0 with the
same pins and outline. Release 2.1 is 2.0 laid out again with 40 clusters of
spare cells in its base layers, so that a later fix of a few gates changes
metal and vias only. Release 2.2 is that fix: on 2.1's base layers, four
spare cells rewired in metal make the block ignore a stripe header or CTU
control packet of more than one beat. Release 2.3 is 2.2's function laid out
again for power, a drop-in for 2.2 that draws 56.5 mW on the workload against
2.2's 63.4 mW, with the macros' clocks, the classifier and the input unit's
enable flops clock-gated and the tree built for power. Release 3.0 is the
derivative for the SoC family's 4K part: 2.3's function at one lane,
1.125 GHz, in an outline of its own 9.1% smaller, with 1.0's ports and pin
order. It has a targets table of its own (see Release 3.0).

Targets and results of releases 1.0 to 2.3
-------------------------------------------


The figures of release 1.0 come from sign-off run S3 (``signoff run
signoff/alf.toml --record`` on the layout of commit dc07929), those of
release 1.1 from sign-off run ES1 (``signoff run signoff/alf_eco1.toml
--record`` on the ECO layout of commit 7cef936), and those of release 2.0
from sign-off run GS1 (``signoff run signoff/alf_1g25.toml --record`` on the
grade's layout of commit ce1b199), those of release 2.1 from sign-off run
SS1 (``signoff run signoff/alf_1g25_spare.toml --record`` on the layout of
commit 4f5a081), and those of release 2.2 from sign-off run MS1 (``signoff
run signoff/alf_1g25_eco1.toml --record`` on the layout of commit 4e2f6ff),
and those of release 2.3 from sign-off run LS1 (``signoff run
signoff/alf_1g25_lp.toml --record`` on the layout of commit e220f1a),
unless a row names another run. A 1.1 cell that says "same"
repeats the 1.0 figure to its last digit, and a 2.1 cell that says "same"
repeats 2.0's, a 2.2 cell that says "same" repeats 2.1's, and a 2.3 cell that
says "same" repeats 2.2's. The 1.0 and 1.1
layouts are rebuilt by ``make signoff`` on a clean clone (see Sign-off records).
Timing, power and IR drop that involve the SRAM macros rest on their
typical-only models and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.0
     - release 1.1
     - release 2.0
     - release 2.1
     - release 2.2
     - release 2.3
   * - clock, setup at SS with OCV (func)
     - 1.125 GHz (888.9 ps), slack >= 0
     - +21.7 ps
     - +21.7 ps
     - +25.0 ps at 1.25 GHz (800 ps)
     - +23.8 ps at 1.25 GHz (800 ps)
     - same
     - +18.6 ps at 1.25 GHz (800 ps)
   * - hold at FF and SS (func and shift)
     - slack >= 0
     - +9.5 ps at FF, +24.5 ps at SS
     - +9.5 ps at FF, +24.3 ps at SS
     - +12.0 ps at FF, +31.5 ps at SS
     - +10.8 ps at FF, +27.1 ps at SS
     - same
     - +10.2 ps at FF, +18.6 ps at SS
   * - scan shift (shift mode, 200 MHz)
     - slack >= 0
     - +2.56 ns setup, +9.5 ps hold
     - same
     - +2.60 ns setup, +12.0 ps hold
     - +2.60 ns setup, +10.8 ps hold
     - same
     - +2.59 ns setup, +10.2 ps hold
   * - sustained input rate (bench run ``workload``)
     - at least 1980 samples per kilocycle
     - 1999
     - same
     - same
     - same
     - same
     - same
   * - stall test: 152 lines across lines 124 and 128, ``pix_out_ready``
       withheld at random half the time
     - bit-exact, no lost or repeated sample, ``pix_in_ready`` low within
       3 cycles
     - passes with seeds 1 and 2 on the RTL (S3's bench) and on the final
       netlist (``make stall``): 18,848 beats in order, 49.5% and 49.1%
       withheld, 3,726 and 3,714 falls checked, longest lag 1 cycle
     - same, on the patched RTL (ES1) and the ECO netlist (``make eco-stall``)
     - same, on the grade's RTL (GS1) and final netlist (``make grade-stall``)
     - same, on 2.1's copy of the RTL (SS1) and its final netlist (``make spare-stall``)
     - same, on 2.2's RTL (MS1) and final netlist (``make eco2-stall``)
     - same, on 2.3's RTL (LS1) and final netlist (``make lp-stall``)
   * - cells
     - about 50,000 (``LANES`` nearest)
     - 30,147 with ``LANES`` = 2, the largest setting (23,517 with 1)
     - 30,254 at resynthesis of the patched RTL; the ECO adds 7 cells to the 1.0 layout
     - 30,535 (8,537 registers) in the synthesis log of the grade's first synthesis, 30,530 by sign-off's ``synth_cells``
     - 2.0's netlist (30,535 in the synthesis log, 30,530 by ``synth_cells``); 40,744 placed cells with the 720 spares, repair buffers and tree (SS1)
     - 2.1's 40,744 placed cells, none added, removed, moved or resized; 30,509 at resynthesis of 2.2's RTL (30,504 by ``synth_cells``), the reference for equivalence only
     - 30,210 in the synthesis log of 2.3's RTL (30,205 by ``synth_cells``); 41,348 placed cells with the 720 spares
   * - outline
     - about 1.5:1, fixed at RTL freeze; die at most 24,200 um²
     - core 184.302 x 122.850 um (1.500:1), die 188.622 x 127.170 um =
       23,987 um²
     - same (frozen check: 0 changes)
     - same (frozen check: ports, pins, pin order and outline unchanged)
     - same (frozen check: ports, pins, pin order and outline unchanged)
     - same (frozen check against 2.1: ports, pins, pin order, outline, clock tree and base layers unchanged)
     - same (frozen check against 1.0: ports, pins, pin order and outline unchanged)
   * - start utilization
     - 52%
     - 51.8% at the floorplan (``make check``)
     - same
     - 52.6% (``make grade-check``)
     - 52.56% without and 52.95% with the spares, at most 53.0% (``make spare-check-spares``)
     - same (``make eco2-check-spares``)
     - 52.42% without and 52.82% with the spares (``make lp-check-spares``)
   * - SLVT share of cells
     - at most 28%
     - 6.5% of placed cells (``make check-final``)
     - same (``make eco-check-final``)
     - 14.4% (``make grade-check-final``)
     - 13.6% (``make spare-check-final``)
     - same (``make eco2-check-final``)
     - 15.4% (``make lp-check-final``)
   * - static IR drop per rail (estimate)
     - at most 3%
     - 0.93% on ``VDD``, 0.80% on ``VSS``
     - same
     - 1.06% on ``VDD``, 0.92% on ``VSS``, with the macros' power scaled with the clock
     - 1.06% on ``VDD``, 0.91% on ``VSS``
     - same
     - 1.00% on ``VDD``, 0.88% on ``VSS``
   * - signal layers
     - M1 to M7, M8 and M9 power only
     - M2 to M7 (sign-off routing check)
     - same
     - same
     - same
     - same; the edit changes M2 to M6 and V1 to V5 (``masks.txt``)
     - same
   * - routing
     - no overflow, no DRC
     - no edge short of tracks, 0 router markers, 0 judged DRC markers, LVS
       traced
     - same; 24 nets routed again, 0 router markers, 0 judged DRC markers in seven draws of the deck
     - no edge short of tracks, 0 router markers, 0 judged DRC markers in seven draws of the deck (GS1, GD1 to GD6), LVS traced
     - 0 router markers, 0 judged DRC markers in seven draws of the deck (SS1, SD1 to SD6), LVS traced
     - 9 nets routed again, 0 router markers, 0 judged DRC markers in six draws of the deck (MS1, MD1 to MD5), LVS traced
     - 0 router markers, 0 judged DRC markers in six draws of the deck (LS1, LD1 to LD5), LVS traced
   * - clock insertion and skew at SS (plan)
     - 300 ps and 40 ps
     - 204.4 ps and 22.4 ps
     - same (frozen check: clock tree unchanged)
     - 216.0 ps and 37.1 ps
     - 236.0 ps and 19.9 ps
     - same (frozen check: clock tree unchanged)
     - 226.3 ps and 28.1 ps; 508 tree cells against 2.1's 569
   * - port registers from the mean clock arrival
     - within 30 ps
     - 7.5 ps
     - same
     - 21.6 ps
     - 8.5 ps
     - same
     - 11.3 ps
   * - clock pin slew at TT
     - at most 60 ps
     - 33.6 ps
     - same
     - 34.8 ps
     - 33.8 ps
     - same
     - 33.5 ps
   * - coverage, mutants
     - 90% of lines and branches; 26 of 30 and 14 of 20
     - 100% and 100%; 30 of 30 and 18 of 20
     - 100% and 100%; 30 of 30 and 18 of 20
     - 100% and 100%; 30 of 30 and 18 of 20
     - same
     - same, drawn on 2.2's RTL
     - 100% and 100%; 30 of 30 and 19 of 20, drawn on 2.3's RTL
   * - planted faults
     - each fails its run
     - 14 of 14
     - 3 of 3 (the range check left out, and each wrong upper bound; ES3,
       EREL2)
     - 17 of 17 (1.0's and 1.1's, planted in the grade's sources)
     - 17 of 17 (planted in 2.1's copy)
     - 20 of 20 (2.1's 17 planted in 2.2's copy, 2.2's RTL patch left out, and each enable's term left out)
     - 22 of 22 (18 of 2.2's 20 planted in 2.3's copy, and one for each measure; two that 2.3's gating hides left out)
   * - power on the workload (estimate)
     - recorded
     - 54.5 mW
     - 54.5 mW
     - 63.3 mW at 1.25 GHz
     - 63.4 mW at 1.25 GHz
     - 63.4 mW at 1.25 GHz
     - 56.5 mW at 1.25 GHz, at most 58.0 (idle 21.1 mW by the own run, 2.2: 39.0)

Sign-off records
----------------

Release 3.0, the 4K derivative at one lane and 1.125 GHz in its own outline
(21,797 um², bound 22,300), signs off with every own check (runs KS1, KS2 and
KREL1, see Release 3.0). Release 2.3, 2.2's function laid out again for power,
signs off at 56.5 mW on the workload against the goal of at most 58.0 mW (runs
LS1, LS2 and LREL1, see Release 2.3). Release 2.2, the metal-only ECO on 2.1's
spare base that makes the block ignore stripe headers and CTU controls of more
than one beat, signs off (runs MS1, MS2 and MREL1, see Release 2.2). Release
2.1, the 1.25 GHz grade with 40 spare clusters, signs off on its own layout
(runs SS1, SS2 and SREL1, see Release 2.1). Release 2.0, the block at
1.25 GHz, signs off on its own layout (runs GS1, GS2 and GREL1, see Release 2.0).
Release 1.1, the ECO on release 1.0's routed database that makes the block
ignore stripe headers out of range, signs off (see Release 1.1). Release 1.0
stays signed off and is rebuilt byte for byte.

``make signoff`` on a clean clone of commit 846c48b with an empty HOME (run
KS2, 144 minutes, with KREL1, KD1 to KD5 and KCI beside it for its first 70
minutes) rebuilt all seven levels, with the final DEFs of 1.0, 1.1, 2.0,
2.1, 2.2, 2.3 and 3.0 byte-identical to those of S3, E1, GS1, SS1, MS1, LS1
and KS1, and gave SIGNOFF PASS for ``alf`` (29 checks), ``alf_eco1``,
``alf_1g25``, ``alf_1g25_spare``, ``alf_1g25_eco1``, ``alf_1g25_lp`` and
``alf_4k`` (30 each, the record check among them) with every own check of
each (6, 5, 8, 9, 8, 10 and 10). Each figure in this history names its run,
and each run its commit; the latest, KS2, is of commit 846c48b, and later
commits change documents, records and the power table script only.

Before it, ``make signoff`` on a clean clone of commit d53589f (run
LS2, 127.6 minutes, with LREL1, LD1 to LD5 and LCI beside it for its first
hour) rebuilt all six levels, with the final DEFs of 1.0, 1.1, 2.0, 2.1, 2.2
and 2.3 byte-identical to those of S3, E1, GS1, SS1, MS1 and LS1, and gave
SIGNOFF PASS for ``alf`` (29 checks), ``alf_eco1``, ``alf_1g25``,
``alf_1g25_spare`` and ``alf_1g25_eco1`` (30 each) with every own check of
each (6, 5, 8, 9 and 8) and the record check. For ``alf_1g25_lp`` it passed
29 checks and all 10 own checks and failed the record check alone, because
that commit came before LS1's figures were committed to ``runs/signoff.csv``
(972f2bd). The same clone, brought to commit 2f25862, which adds records
only, ran ``make lp-signoff`` again (run LS2b, 17.1 minutes): SIGNOFF PASS
for ``alf_1g25_lp`` with 30 checks, the record check (23 of 23) and all 10
own checks.

Release 1.0 signs off on the frozen 52% outline. Sign-off run S3 gave
SIGNOFF PASS (29 checks passed; frozen, antenna, rebuilt, levels and record
not applicable). ``make signoff`` on a clean clone of commit dc07929 (run S4),
and again of commits 43aeddf and dde1c4c (runs ES2 and ES3, which also signed
off 1.1), rebuilt the block
from the RTL to GDS and the views with the same figures, gave SIGNOFF PASS
with the record check, and every own check passed: floorplan and scan
targets, unknown values after reset, scan shift through all 16 chains,
equivalence of the final netlist, and the stall test on the RTL and the final
netlist.

The RTL is frozen from commit 3ed68cb and has not changed since; release
1.1's change stands as a patch in ``eco/``, and release 2.0's two re-cut
modules stand in ``alf_1g25/rtl/`` from commit 2798ba4. The outline
(455 rows of 3,413 sites) is frozen from commit 2944970, with the floorplan
review's fixes from 090bdc9. The run records "Floorplan candidates", "Hold
margin on the reference inputs" and "Closure on the 52% outline" give how it
was reached. ``signoff/pending`` is empty.

Open items of releases 1.0 to 3.0
---------------------------------

These are the limits and weak points that stayed open when release 3.0 was
signed off. The README keeps a short form of them.

- Every figure that involves the SRAM macros (their paths, power and IR drop)
  rests on their typical-only timing and power views and is an estimate. The
  macros are empty cells in the GDS, because the kit has no layout for them.
- Two mutants survive in control logic (106 and 107, numbered 107 and 108 in
  the draw on the 1.1 RTL). No input that the
  specification allows can show them; the reasons are in the run record
  "Full sign-off runs".
- No run fails when ``pipe_en`` is no longer forced high during reset (the
  design review's R5), since no flop with a reset sits behind a clock gate in
  the built design. The other serious findings' fixes each fail a bench run
  when undone, as the sign-off faults check shows.
- The floorplan reviewer's own timing run, with OpenROAD's extraction, showed
  -5.0 ps of hold into one of PB's write data pins. The sign-off extraction
  passes every macro pin with the worst hold at +9.5 ps. Hold at FF is
  thinnest on scan shift paths between lane registers.
- The DRC deck reads 50 of the die's 247 windows, as it does on a die of
  this size. On the 1.1 layout seven draws (ES1, D1 to D6) found no judged
  marker, and on the 2.0 layout seven more (GS1, GD1 to GD6), and on the 2.1
  layout seven more (SS1, SD1 to SD6); together they still leave some windows
  of each layout unread.
- The stall test tells a lost or repeated beat from a wrong one by its data
  alone, so a wrong beat that equals a neighbour is reported as lost.
- 47 of 25,725 compare points of the sign-off's RTL check rest on random
  simulation rather than a proof.
- Release 1.1: that a 1.0 stream gives its beats in the same cycles rests on
  the patch's form and on the bench's cycle counts per run (ES0), since the
  bench does not check each beat's cycle.
- A stripe header or CTU control packet of more than one beat is specified
  from release 2.2 on (ignored to its last beat). Releases 1.0, 1.1, 2.0 and
  2.1 leave it unspecified: their RTL takes it at its first beat, and their
  model stops with an error.
- Release 3.0: on the routed layout the macros' clocks lead the mean register
  arrival by 47.5 to 57.3 ps at SS and PB's by 78.0 ps (the layout tool's
  extraction, ``scripts/macro_hold.tcl``), past the 40 ps aim, since every tap
  now hangs on the root buffer's input net; setup into the macros still passes
  (the worst path, +31.1 ps, is in the fixed filter). About 1,080 delay cells
  remain on the reference inputs, which no change of the flow removes within
  the budgets (no logic before stage 1, minimum input delay 0, port registers
  at the mean arrival). The lane stands south of the centre line, not on it as
  the plan drew; its paths meet timing (+31.1 ps). The output skid buffer's
  second entry is never written at one lane (lines 46 and 47 of
  ``alf_output.sv`` uncovered), which an argument by induction over the steps
  shows, not a proof tool. Release 1.0's two faults hidden by 2.3's gating
  stay hidden at one lane, and the header and CTU slot groups gated without
  their reset term still pass every run (bench weaknesses). The layout with
  the first scan restitch failed equivalence (KX1); the mended restitch passes
  it. Mutant 106 survives, as before. The power is an estimate on the fakeram
  model, and per output sample 3.0 costs 34.1 pJ against 2.3's 25.3 pJ, most
  of it the macros' stated power over twice the cycles. The outline at exactly
  1.5:1 (KT2) was not carried past global route, and flat timing at a top with
  3.0's views was not run.
- Release 2.3: the macro saving (4.1 mW of the 7.0 mW) rests on the fakeram
  model, which charges clock energy on every edge whatever the chip enable; a
  compiled memory that gates its own clock would save less. The macro clocks
  lead the registers by 15.3 to 32.7 ps at SS against the 40 ps aim, since
  the tap, gate and buffer take 70 to 90 ps and no tree pin within 50 um
  arrives early enough; hold repair covers the rest (14.7 ps at FF at the
  least into a macro input). Two of release 1.0's faults
  (``r1_linebuf_read_on_step`` and ``s1_coef_word_every_step``) are hidden
  by 2.3's gating and left out of its list: all twelve runs pass with either
  planted, which is argued, not proven equivalent. No run fails with the
  header, stripe or CTU slot group gated without its reset term (no run
  starts a stripe after a reset without a new header), nor with a wrong
  enable on skid entry 3 (the bench never fills the skid past three beats).
  The own power run reads about 0.5 mW above sign-off's figure on both 2.2
  and 2.3, for a cause not found. The size recovery step recovered almost
  nothing (0.03 mW at SS). One mutant survives in control logic (106, as
  before). The budget runs at synthesis were made beside the first layouts,
  not before them.
- Release 2.2: the ``longpkt`` case cuts long packets short only between
  stripes, not inside a line. With clusters 13 and 36 partial, the spare base
  that 2.2 leaves reaches every logic cell within 23.4 um of a full cluster,
  above the 20 um that 2.1's full base met. Its timing views are written from
  a database read back from the spliced DEF, and their clock insertion at SS
  (244.7 ps, max at 20 ps input slew) is 5.7 ps above 2.1's views; 2.1's own
  DEF read the same way gives the same 244.7 ps, so the difference comes from
  the DEF round trip, and sign-off gives the same arrival and skew for both.
  Its mutant survivors, R5, the DRC deck's window draws and the cycle claims
  are as for 2.1.
- Release 2.1: the spares can serve only paths with room. At 800 ps the
  classifier stages, the fixed filter, lanes L1, L3 and L4, the coefficient
  register to the lanes, the ports and the input and coefficient store units
  leave too little slack for the wire to a second cluster and a gate (run
  record "Release 2.1: the 1.25 GHz grade with spare cells"), so a fix there
  needs new base layers. The farthest-point rule covers the free rows rather
  than the logic, so several clusters stand along the core's edges where few
  cells lie.
  Release 2.2 made the first metal-only change with them (see Release 2.2),
  in a way that differs from the integration notes' first account in one
  step: the neighbouring wires are held while the router works. Its chains
  follow its own placement and are not 2.0's chains, though they hold the
  same flops. Its mutant survivors, R5, the DRC deck's window draws and the
  cycle claims are as for 2.0.
- Release 2.0: the registers' clock skew at SS is 37.1 ps against the plan's
  goal of 40 ps, with no useful skew applied, and hold at FF is 12.0 ps. Its
  mutant survivors, R5 and the DRC deck's window draws are as for 1.0 and
  1.1. That each beat leaves in the same cycle as on 1.1 rests on the
  unchanged stage count and on a simulation probe of the re-cut review; the
  bench checks values and order, not cycles. The re-cut lane's equality with
  1.0's lane rests on simulation, since a bounded proof did not finish, and
  on the final netlist's equivalence with the grade's RTL. Flat timing at a
  top with the grade's views was not run (see the run record "Release 2.0:
  the block at 1.25 GHz").

Release 3.0
-----------

Release 3.0 is the block for the SoC family's 4K part, 3840 x 2160 at 120
frames/s: release 2.3's function and clock gating at ``LANES`` = 1, at
1.125 GHz, in an outline of its own (level ``alf_4k``, run record "Release
3.0: the 4K derivative"; specification, "Release 3.0, the 4K derivative").
``make 4k-src`` takes 2.3's sources with one lane as ``alf_top``'s default
(``alf_4k/patches/lanes.patch``) and release 1.0's constraints; the bench, its
cases and the model are the locked ones with 2.2's patches. No RTL change was
needed: the twelve bench runs, the stall test and the unknown-value check
pass on the one-lane RTL. The first synthesis gave 23,293 cells and 7,222
registers, 4,237 um² of standard cells with scan flops (the plan estimated
about 24,000 and 4,270). The core, 438 rows of 3,213 sites (173.502 x
118.260 um, 51.96% at the floorplan), is set from it; its width is 1.0's
less two M5 strap pitches, so the coefficient macros meet the straps as in
1.0. The floorplan, pins, grid and spares are placed by the scripts from the
outline, the pins in 1.0's order on each edge. The west gap between the line
buffers (20.28 um between the halos) holds the reference stages at 71.4%
after placement, the rest standing just east of the column.

Hold cells: 2.3 placed 6,629 (16.0% of its cells). 3.0 with 2.3's flow
placed 6,238 (18.6%); three causes removed, each in a run of its own, bring
it to 2,322 (7.8%): the scan chains stitched again by clock leaf after the
tree (scan hops 3,299 to 485), relay buffers that let the line buffers'
clocks lead the registers (macro and mixed 1,060 to 394), and a hold margin
of 12 ps at global route in place of 15 (2,638 to 2,322). The reference
inputs (about 1,080) stay: the bus has no logic before its first stage and
the budget's minimum input delay is 0.

.. list-table::
   :header-rows: 1

   * - target (3.0)
     - specification
     - release 3.0 (KS1 unless named)
   * - clock, setup at SS with OCV (func)
     - 1.125 GHz (888.9 ps), slack >= 0
     - +31.1 ps
   * - hold at FF and SS (func and shift)
     - slack >= 0
     - +8.4 ps at FF, +20.3 ps at SS
   * - scan shift (shift mode, 200 MHz)
     - slack >= 0
     - +2.56 ns setup, +8.4 ps hold
   * - sustained input rate (bench run ``workload``)
     - at least 990 samples per kilocycle
     - 1000 (the 4K rate needs about 946)
   * - stall test, both seeds, RTL and final netlist
     - bit-exact, no lost or repeated sample, ``pix_in_ready`` low within
       3 cycles
     - passes with seeds 1 and 2 on 3.0's RTL and final netlist (``make
       4k-stall``): 18,848 beats in order, 49.8% and 49.0% withheld, 4,656
       and 4,561 falls checked, longest lag 1 cycle
   * - cells
     - 48,000 planned (``LANES`` = 1, the 4K product)
     - 23,293 in the synthesis log (23,288 by ``synth_cells``), 7,222
       registers; 29,591 placed cells with the 648 spares
   * - die
     - at most 22,300 um², about 1.5:1
     - 177.822 x 122.580 um = 21,797 um² (1.451:1); core 173.502 x 118.260
       um; frozen check against 1.0: ports and pin order unchanged
   * - start utilization
     - 52%
     - 51.96% without and 52.35% with the spares (``make 4k-check-spares``)
   * - SLVT share of cells
     - at most 28%
     - 8.5% (``make 4k-check-final``)
   * - static IR drop per rail (estimate)
     - at most 3%
     - 0.71% on ``VDD``, 0.68% on ``VSS``
   * - routing
     - no overflow, no DRC
     - no overflow at global route, 0 router markers, 0 judged DRC markers
       (KS1), LVS traced
   * - clock insertion and skew at SS (plan)
     - 300 ps and 40 ps
     - 230.0 ps and 28.3 ps
   * - port registers from the mean clock arrival
     - within 30 ps
     - 9.9 ps
   * - clock pin slew at TT
     - at most 60 ps
     - 34.7 ps
   * - coverage, mutants (3.0's RTL)
     - 90% of lines and branches; 26 of 30 and 14 of 20
     - 99.3% and 99.3% (the output skid buffer's second entry, which one
       lane never writes); 30 of 30 and 19 of 20 (KM1)
   * - planted faults
     - each fails its run
     - 27 of 27: 2.3's 22, and one for each hazard of the column phase and
       the fourth skid entry
   * - spare base
     - every logic cell within 20 um of a full cluster
     - 36 clusters of 18 LVT cells, 19.0 um (``make 4k-check-spares``)
   * - power on the workload (estimate)
     - recorded
     - 35.0 mW at 1.125 GHz (TT), 34.1 pJ per output sample (2.3 at the
       same clock: 50.6 mW, 25.3 pJ); idle 18.4 mW by the own run (KI1)

The layout is that of commit 5500cda:

.. image:: ../runs/alf_4k_layout.png

Sign-off run KS1 (``--record``) gave SIGNOFF PASS with 30 checks and 27
faults (frozen ports and pin order, the die, the workload's rate and the
clock goals among them), and all 10 own checks passed on it. KREL1
(``--release``) gave SIGNOFF PASS with 31 checks, the lock and the record
among them; five further draws of the deck (KD1 to KD5) found no judged
marker. The views (``make 4k-handoff``) read back: link, GDS, and the timing
models and parasitics at the three corners. CI on a clean clone of 94a372e
(KCI) passed 22 checks in 22.3 minutes under a load of about 20 on 15 cores,
3.0's bench runs among them (50 s), and on a clean clone of a3b6d35 on an
idle machine (KCI2) in 14.7 minutes. KS2 rebuilt 3.0 from a clean clone byte
for byte with the six earlier levels and signed all seven off, each with
every own check.

Release 2.3
-----------

Release 2.3 is release 2.2's function, bit for bit at the ports, laid out
afresh inside 1.0's outline and pins to draw at most 58.0 mW on the workload
at 1.25 GHz (level ``alf_1g25_lp``, run record "Release 2.3: the 1.25 GHz
grade laid out again for power"; specification, "Release 2.3, laid out again
for power"). ``make lp-src`` takes 2.1's sources with 2.2's patches and
applies ``alf_1g25_lp/patches/rtl.patch``; the bench, its cases and the model
are 2.2's. Four changes stop clocks that load nothing new:

- each macro's clock behind a clock gate enabled by its chip enable at the
  pin, with the read register on the core clock: 4.13 mW at the layout
  (3.69 mW of it on the two coefficient macros, whose chip enable is high in
  45% of the workload's cycles; the line buffers' in 95%);
- the classifier's previous-beat register and stages C1 to C3 loaded only for
  a block's first row, by a tag that travels with the beat: 1.06 mW;
- the input unit's enable flops behind gates in groups, each group with a
  reset enabled by its load enable or the internal reset: 0.35 mW;
- the coefficient register loaded only on the beat that read its word:
  0.30 mW.

The clock tree is built with larger clusters and a 30 ps skew limit: 508
cells against 2.1's 569, 5.79 mW for the clock group against 7.15, skew 28.1
ps and insertion 226.3 ps at SS. Each macro's gate and its buffer stand
beside the macro, driven by a tap buffer on the tree. Measured at synthesis
with the workload's activity (LB1), the four measures save 4.0, 1.1, 0.4 and
0.2 mW alone and 5.8 mW together.

**The macro saving rests on the fakeram model, which charges clock energy on
every edge whatever its chip enable.** A compiled memory that gates its own
clock behind its chip enable would draw less in 2.2 already, and this measure
would save less on it; the 4.1 mW is the model's figure, not a memory's.

=================================  ==========  ==========
power on the workload (sign-off)   2.2 (MS1)   2.3 (LS1)
=================================  ==========  ==========
macros, Liberty                    17.68 mW    13.46 mW
flops                              14.93 mW    13.67 mW
clock buffers and gates             7.15 mW     5.79 mW
other logic                         8.86 mW     8.74 mW
stated macro power                 14.80 mW    14.80 mW
total                              63.42 mW    56.46 mW
idle (own run LI1)                 38.97 mW    21.13 mW
=================================  ==========  ==========

The layout is that of commit e220f1a:

.. image:: ../runs/alf_1g25_lp_layout.png

Sign-off run LS1 (``--record``) gave SIGNOFF PASS with 30 checks and 22 faults
(frozen, the clock goals and ``power_mw`` at most 58.0 among them), and all 10
own checks passed on it: the grade's, the spare check, the macro gate check
and the ``packets`` run on the final netlist. The macro clocks lead the mean
register arrival by 15.3 to 32.7 ps at SS (2.2: 30.4 to 35.5), short of the
40 ps aim, and hold into the macro inputs at FF is 14.7 ps at the least (2.2:
12.4 ps). LREL1 (``--release``) gave SIGNOFF PASS with 31 checks, the lock and
the record among them; five further draws of the deck (LD1 to LD5) found no
judged marker. LS2 and LS2b rebuilt 2.3 from a clean clone byte for byte and
signed it off with every own check. CI on a clean clone of 6ffc6e6 on an idle
machine (LCI2) passed 21 checks in 12.0 minutes, 2.3's bench runs among them.

Release 2.2
-----------

Release 2.2 defines what a stripe header or CTU control packet of more than
one beat does: it is read to its last beat and ignored, so the stored ``H``
and ``off`` and both CTU slots keep their values (specification, "Long header
or CTU control"). Every stream that 2.1 specifies gives the same output beats
in the same cycles. The change is made on 2.1's routed database with 2.1's
spare cells, in metal and vias only (run record "Release 2.2: a metal-only ECO
on the spare base of 2.1").

- ``alf_1g25_eco1/`` holds 2.2's own files: patches of 2.1's RTL, model, case
  generator, bench and hand-off rules, and the ECO stage's scripts.
  ``make eco2-src`` applies the patches to a copy of 2.1's sources in
  ``build/alf_1g25_eco1/src`` and stops unless every case file of 2.1 comes
  out byte-identical; ``make eco2-synth`` synthesizes 2.2's RTL there as the
  reference for equivalence; ``make eco2`` builds 2.2 alone from 2.1's final
  database.
- The ``packets`` run plays the new ``longpkt`` case after its own case and
  release 1.1's ``badhdr`` case: two- and three-beat headers and CTU controls
  in range, between stripes and inside a line, cut short by another packet's
  first beat, and one-beat ones after each. It fails on 2.1's RTL (cycle
  44339) and passes on 2.2's RTL and final netlist.
- The ECO stage finds both write enables by query on 2.1's final netlist
  (``_30671_``, 17 loads, for the pending header; ``_30622_``, 2 loads, for
  the CTU slots) and the head beat's last flag (``_04245_``, the QN of
  ``skid_entry[0][42]``), measures the room (+206.2 and +178.1 ps at SS
  against budgets of 134.9 and 123.1 ps), and gives each enable an INVx2 and a
  NOR2x1 of its own cluster (13 and 36), with the cluster's buffer and second
  NOR2 named as fallback. It routes the 9 touched nets in a session from
  2.1's DEF with the 12,195 routed nets near the edit held as special wiring,
  and splices only those nets into 2.1's DEF, since routing in place moved a
  neighbour's wire (run MX1).
- Sign-off's frozen check against 2.1: ports, pins, pin order, outline, clock
  tree and base layers unchanged, 0 cells added, removed, resized or moved,
  9 nets rerouted (the plan's count). The GDS differs from 2.1's on M2 to M6
  and V1 to V5 only (``masks.txt``), ten masks.
- 4 of the 720 spares are used; 716 are left, 38 clusters are full, and
  every logic cell lies within 23.4 um of a full cluster
  (``make eco2-check-spares``).

The layout is that of commit 4e2f6ff. Its whole-die picture is byte-identical
to 2.1's, since only wires changed; the close-up below shows the used spares
and the rerouted wires. Sign-off run MS1 (``--record``) gave SIGNOFF PASS
with 30 checks and 20 faults, and every own check of the grade, the spare
check and the ``packets`` run on the final netlist passed on it. The
workload's power is 63.4 mW (estimate), as 2.1's. MS2 (``make signoff`` on
a clean clone of c9d54f7) rebuilt it byte for byte and signed it off with all
eight own checks, MREL1 (``signoff run signoff/alf_1g25_eco1.toml
--release`` on c9d54f7) gave SIGNOFF PASS with 31 checks, the lock, all 20
faults and the record, and five further draws of the DRC deck (MD1 to MD5)
found no judged marker. Its views come from
``make eco2-handoff`` in ``build/alf_1g25_eco1/handoff/``, with 2.1's files,
the spare list with the used spares marked and the mask list, read back the
same way.

.. image:: ../runs/alf_1g25_eco1_spares.png
   :width: 560
   :alt: The four used spares of clusters 13 and 36 and the nine rerouted nets

Release 2.1
-----------

Release 2.1 is release 2.0's netlist laid out again with 40 clusters of
spare cells, so that a later fix of a few gates changes metal and vias only
(run record "Release 2.1: the 1.25 GHz grade with spare cells"). Function,
RTL, netlist, constraints, ports, pins, outline, macros, modes and the 16
chains' flops are 2.0's.

- ``alf_1g25_spare/`` holds the layout's own files: the pins from 1.0's pin
  table at the floorplan (the pin placer no longer runs, so every stage and
  the floorplan check read the pins that ship), the spare settings and
  script, and patches to 2.0's copy (placement, stitcher and floorplan check
  leave the spares out by name, tree settings, hand-off spare list and
  picture). ``make spare-src`` lays them over 2.0's copy in
  ``build/alf_1g25_spare/src``, ``make spare-synth`` copies 2.0's netlist, and
  2.1 is built there into ``build/alf_1g25_spare`` (``make spare``).
- Each cluster holds 18 LVT cells (two INVx2, BUFx2, HB1xp67, two NAND2x1,
  two NOR2x1, AND4x1, OR4x1, AOI22x1, OAI22x1, AO22x1, XOR2x1, two SDFHx1,
  TIELOx1, TIEHIx1), 2.216 um², every input tied low by its own tie cell and
  no output connected. The 40 clusters take 88.6 um² and 720 cells. One
  stands in each macro channel and the others at the free spots farthest from
  those placed, and every logic cell lies within 18.7 um of a full cluster.
- ``make spare-check-spares`` (``scripts/check_spares.py``) checks count, mix,
  utilization with the spares (52.95%, at most 53.0%), reach (20 um), ties,
  loads, chains and presence on the final DEF and netlist. It fails on a
  copy with a spare removed or an input left open
  (``scripts/check_spares_bad.py``).
- 2.0's skew of 37.1 ps came from the macro clock buffers joining balanced
  upper tree nets up to 70 um away (about 16 ps) and the tree builder's own
  spread at its 30 ps limit. 2.1 asks the builder for 20 ps and keeps each
  macro's tap within 40 um: 30.2 ps with 2.0's settings on 2.1's placement
  (SX1), 19.9 ps with 2.1's (SX2, SS1).

The layout is that of commit 4f5a081 (picture
``runs/alf_1g25_spare_layout.png``, spare clusters in green). Sign-off run
SS1 (``--record``) gave SIGNOFF PASS with 30 checks, and every own check of
the grade and the spare check passed on it. SS2 (``make signoff`` on a clean
clone of 0a64ba4) rebuilt it byte for byte and signed it off with all nine
own checks, SREL1 (``signoff run signoff/alf_1g25_spare.toml --release`` on
c96f889) gave SIGNOFF PASS with 31 checks and the lock, and six further
draws of the DRC deck (SD1 to SD6) found no judged marker. The
workload's power is 63.4 mW (estimate), against 63.3 mW for 2.0. Its views
come from ``make spare-handoff`` in ``build/alf_1g25_spare/handoff/``, with
2.0's files and the spare list ``spares.txt``, read back the same way.

.. image:: ../runs/alf_1g25_spare_layout.png
   :width: 480
   :alt: Release 2.1 layout with the 40 spare clusters marked in green

Release 2.0
-----------

Release 2.0 runs the block at 1.25 GHz (800 ps) with release 1.1's function,
as a drop-in for 1.0: the ports, pin shapes and order, outline, macros, modes
and 16 scan chains are 1.0's, and the host sees the same budgets on ``pix_*``
and ``ref_*``, latency and meeting points (specification, "Release 2.0 at 1.25
GHz"). The run record "Release 2.0: the block at 1.25 GHz" gives the starting
table, the re-cuts and the closure.

- ``alf_1g25/`` holds the grade's own files: two re-cut RTL modules (the
  classifier's C1 takes the first carry-save level of the pair sums, and the
  lane's L2 ends at the Booth rows so that L3 adds them), the functional SDC
  at 800 ps, and the placement script with the pin table of 1.0's final
  layout. ``make grade-src`` lays them over 1.1's patched sources in
  ``build/alf_1g25/src``, and the grade is built there by 1.0's rules into
  ``build/alf_1g25``. Releases 1.0 and 1.1 are untouched.
- ``signoff/alf_1g25.toml`` includes the locked limits of the grade, holds
  ports, pins, pin order and outline to 1.0's final DEF, and plants the 17
  faults of 1.0 and 1.1 in the grade's sources.
- ``make grade-meet-netlist`` runs ``meet``, ``midwrite`` and ``ctuwin`` on the
  grade's RTL and final netlist, and ``make grade-check-coef`` shows on the
  final netlist that every load of the coefficient register is a lane L2
  register (design review rows G1 and G2).

The grade's layout is that of commit ce1b199 (picture
``runs/alf_1g25_layout.png``). Sign-off run GS1 (``--record``) gave SIGNOFF
PASS with 30 checks, and every own check of the grade passed on it. GS2
(``make signoff`` on a clean clone of 9f88147) rebuilt it byte for byte and
signed it off with all eight own checks, GREL1 (``signoff run
signoff/alf_1g25.toml --release`` on 3f0ff83) gave SIGNOFF PASS with 31
checks and the lock, and six further draws of the DRC deck (GD1 to GD6) found
no judged marker. The
workload's power rises from 54.5 mW to 63.3 mW (estimate). Its views come
from ``make grade-handoff`` in ``build/alf_1g25/handoff/``, with the same
files as 1.0's and read back the same way.

Release 1.1
-----------

Release 1.1 defines what a stripe header out of range does: a header whose
``H`` is not a multiple of 8 from 16 to 8192, or whose ``off`` is not a
multiple of 4, is read to its last beat and ignored, and the stored header
keeps its value (specification, "Header out of range"). Every stream that 1.0
specifies gives the same output beats. It was made as an ECO, as the run
record "ECO of release 1.1" describes:

- ``eco/`` holds the RTL, model and bench patches, which ``make eco-src``
  applies to a copy in ``build/eco1/src``; the 1.0 sources, constraints and
  flow scripts are untouched. The copy is synthesized as the reference for
  equivalence (``make eco-synth``).
- ``eco/layout.tcl`` (``make eco``) edits 1.0's final database: it finds the
  stored header's load enable by query, adds seven hand-mapped cells in fill
  sites beside the parser and routes only the 24 touched nets again. No 1.0
  logic cell moved, resized or was removed.
- ``signoff/alf_eco1.toml`` includes the same locked limits and holds ports,
  pins, pin order, outline, clock tree and placement to 1.0's final DEF, with
  the ECO plan's counts as goals.
- The 1.1 ``packets`` run also plays the ``badhdr`` case, which sends every
  kind of bad header between stripes and inside lines, and ends with a
  stripe of ``H`` = 8192 cut by a reset. It fails on the 1.0 RTL and on RTL
  with either wrong upper bound (8191, or 8208 to 16368 taken), each planted
  as a fault.

The ECO layout is that of commit 7cef936, which later commits leave unchanged
(the same DEF). Sign-off runs: ES1 (``--record``, SIGNOFF PASS, 30 checks), D1
to D6 (six further draws of the DRC deck, each with 0 judged markers), ES2 and
ES3 (``make signoff`` on clean clones of commits 43aeddf and dde1c4c: both
releases rebuilt and signed off with every own check, see Sign-off records)
and EREL2 (``signoff run signoff/alf_eco1.toml --release`` on commit dde1c4c:
SIGNOFF PASS, 31 checks with the lock, frozen and the three faults; EREL1
passed the same way on 2782839, before the case's last part). Its views come
from ``make eco-handoff`` in ``build/eco1/handoff/``, with the same files as
1.0's and read back the same way.

Release 1.0
-----------

Release 1.0 is commit dc07929's layout, signed off by ``make signoff`` on a
clean clone (run S4) and by ``signoff run signoff/alf.toml --release`` (run
REL1), which applied the release bars with nothing open and gave SIGNOFF PASS
with 30 checks, the lock included. Both are recorded in the run record
"Closure on the 52% outline". Its views are those of ``make handoff``: GDS,
LEF, the final netlist, Liberty and SPEF at the slow (SS), typical (TT) and
fast (FF) corners, and the SDC of the ``func`` and ``shift`` modes.

Known limits of the release: the SRAM macros have typical-only timing and
power views, so macro timing, power and IR drop are estimates, and the GDS
holds the macros as empty cells for the chip's merge to fill.

Own checks, make targets and hand-off of each release
-----------------------------------------------------

``make signoff`` rebuilds everything from a clean checkout to GDS and the
hand-off views, reads the views back, and runs the whole sign-off and the
project's own checks for each release in turn. For release 1.0 the own checks
are the floorplan and scan targets on the floorplan, placed and final DEFs,
unknown values after reset on the RTL and the synthesized netlist, scan shift
through all 16 chains of the final netlist, equivalence of the final netlist,
and the stall test on the RTL and the final netlist. Release 1.1 (the ECO on
1.0's database) gets the same checks on its final DEF and netlist and on the
patched RTL, release 2.0 the same on the grade's layout with the G1 runs and
the G2 query, and release 2.1 the grade's checks on its own layout and the
spare check. Releases 2.2 and 2.3 add the ``packets`` run on the final
netlist, and 2.3 the macro gate check. Release 3.0 gets 2.3's ten checks on
its own layout at one lane (``make 4k-signoff`` runs its sign-off and them;
``make 4k`` builds it alone and ``make 4k-handoff`` its views). ``make
signoff`` covers all seven levels, 1.0 to 3.0. Only SIGNOFF PASS with every
own check passing is signed off. ``make stall`` runs the stall test alone,
``make handoff`` builds and checks the views, ``make eco`` builds the 1.1
layout alone from 1.0's database, ``make eco-handoff`` its views and ``make
eco-signoff`` its sign-off, ``make grade`` builds the 1.25 GHz grade alone,
``make grade-handoff`` its views and ``make grade-signoff`` its sign-off,
``make spare`` builds release 2.1 alone, ``make spare-handoff`` its views and
``make spare-signoff`` its sign-off, ``make model`` regenerates the test cases
and ``make sim TEST=stall SEED=2`` runs one bench run.

``make handoff`` writes into ``build/alf/handoff/``, reads each view back with
a second tool and writes a manifest. ``make eco-handoff`` does the same for
release 1.1 in ``build/eco1/handoff/``, ``make grade-handoff`` for release
2.0 in ``build/alf_1g25/handoff/``, ``make spare-handoff`` for release 2.1
in ``build/alf_1g25_spare/handoff/``, ``make eco2-handoff`` for 2.2,
``make lp-handoff`` for 2.3 and ``make 4k-handoff`` for 3.0 in their build
folders. From release 2.1 on, ``spares.txt`` joins 1.0's views and lists
every spare cell with its cluster, cell, place and orientation. Placement,
supply, clock, timing, scan and rebuild notes for the chip are in the
integration notes.

Each later release keeps its own files in a folder of its own and its make
targets in a file of ``make/``:

===================  ===================  =====================================
folder               make targets         contents
===================  ===================  =====================================
``eco/``             ``eco.mk``           the release 1.1 ECO: patches of the
                                          RTL, model and bench, and the layout
                                          script on 1.0's database
``alf_1g25/``        ``grade.mk``         release 2.0 at 1.25 GHz: its re-cut
                                          RTL modules, functional SDC,
                                          placement script and the pin table
                                          of 1.0's layout
``alf_1g25_spare/``  ``spare.mk``         release 2.1: the pin and spare
                                          scripts and settings, and the
                                          patches to 2.0's copy of the layout
                                          files
``alf_1g25_eco1/``   ``spare_eco.mk``     release 2.2: the metal-only ECO's
                                          scripts and patches
``alf_1g25_lp/``     ``spare_lp.mk``      release 2.3: its RTL patch and the
                                          tree, macro clock and route files
``alf_4k/``          ``variant_4k.mk``    release 3.0: the one-lane patch, the
                                          pin, scan restitch, macro clock and
                                          settings files of its own outline,
                                          its other patches, and the trial
                                          patches of the run record
===================  ===================  =====================================
