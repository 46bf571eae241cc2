ECO of release 1.1: stripe headers out of range
===============================================

Release 1.1 defines what a stripe header out of range does: a header whose
``H`` is not a multiple of 8 from 16 to 8192, or whose ``off`` is not a
multiple of 4, is read and ignored, so the stored header keeps its value
(specification, "Configuration packets"). We made the change as an ECO on the
routed database of release 1.0. The 1.0 RTL, constraints and flow scripts are
untouched and ``make`` still rebuilds 1.0's database byte for byte. The RTL,
model and bench changes are patches in ``eco/`` that ``make eco-src`` applies
to a copy in ``build/eco1/src``, and ``eco/layout.tcl`` edits
``build/alf/final.odb`` into ``build/eco1/final.odb``.

The patch
---------

The RTL patch adds a range check on the head of the input buffer and ANDs it
into the load enable of the stored header (``pending_height``,
``pending_offset``), so a header out of range leaves both registers as they
were. No register is added, so the scan chains are unchanged. The model
ignores such a header and counts it. The bench's ``packets`` run, after its own
case, resets the block and plays a new case ``badhdr``: three stripes with
each kind of bad header (``H`` of 0, 8, 17, 18, 100, 8200, 8208, 12288 and
16368, ``off`` of 1, 2 and 3) once between stripes and once between two sample
beats of a line, and one two-beat header of ``H`` = 8200 between stripes. The
generator stops unless each of them, if it were stored, would change the
output beats or their count. The case then sends a header of ``H`` = 16, one
of ``H`` = 8192 and 21 lines of a fourth stripe, and the bench resets the block
once rows 0 to 15 are out. Those rows differ at the bottom if 8192 is refused,
so the largest valid height is shown to be taken without a stripe of 8192
lines. The heights above 8200, the two-beat header and the cut stripe were
added after the ECO review (design review rows E1 and E2). The sign-off command takes at most twelve bench
runs and 1.0 already has twelve, which is why the case joins an existing run.

Every 1.0 case file comes out byte-identical from the patched generator, and
``make eco-src`` stops if one does not. A stream that 1.0 specifies gives the
same output beats in the same cycles on 1.1, because the patch only ANDs the
load enable of the stored header with the range check, which is 1 for every
header that 1.0 allows, so every register takes the same value in every
cycle. The runs agree. ES0, a whole sign-off of the ECO layout with the 1.1
RTL and 1.0's bench (before the bench patch), passed every bench, gate
simulation and equivalence item with the same bench figures as 1.0's
(``bench_cycles`` 21,178, shortest and longest run 7,467 and 96,158 cycles,
drain waits 705 to 1,364), and in 1.1 the ``packets`` run ends its own case in
cycle 27,316, where the whole run ends on 1.0. The figures count cycles per
run, and the bench checks each beat's value and order, so a beat that moved
by a cycle inside a run would not be seen. With the patched bench on the 1.0 RTL
the ``packets`` run fails, which the ECO configuration's fault
``header_range_check_left_out`` shows on every sign-off run (here ES1, with
the first version of the case)::

   pass header_range_check_left_out: caught by bench:run/test=packets,seed=1: BENCH FAIL cycle 28793: output beat at line 0 columns 68 and 69 of stripe 0 (beat 32): got 0901c, expected 02813

On the patched RTL all twelve runs pass. The mutant that holds the new height
check at 1 (mutant 98 of the 1.1 draw) survived the 1.0 bench and is caught
by the new case. The two control survivors are 1.0's 106 and 107, numbered
107 and 108 in the 1.1 draw.

Finding the logic
-----------------

The ECO stage finds everything by query on the routed database. The stored
header is the 20 registers named ``u_input.pending_height*`` and
``u_input.pending_offset*`` (synthesis drops ``off[0]``, which no output
reads). The head bits are the ``QN`` nets of ``u_input.skid_entry[0][*]``.
The load enable is the one net that lies in the fan-in of every header
register's data pin, reaches no other register, and is driven by no other such
net. The script also checks that it decodes the head's type bits 3:0. It
found net ``_30329_``, driven by ``_53045_`` (AND5x1_ASAP7_75t_R), with two
loads, which feed the hold and load terms of the registers' AO32 muxes.

The script stops with an error where any of these does not hold: 20 header
registers, the 20 head bits, exactly one such net, its reading of the type
bits, and an AND as its driver, so that one more AND term can only narrow it.
On a copy of the start database whose ``_53045_`` was swapped to an OR5 it
stopped as it should::

   Error: layout.tcl, 172 ECO: the load enable _30329_ is driven by OR5x1_ASAP7_75t_R, not an AND

The seven new cells are mapped by hand on the inverted head bits, since the
head flops give ``QN``. Both loads of ``_30329_`` move to the new enable.

.. list-table::
   :header-rows: 1

   * - cell
     - function
     - placed at (um)
   * - ``u_input.eco1_height_low`` AND5x1_ASAP7_75t_R
     - ``H[8:4]`` all zero
     - (68.418, 89.910)
   * - ``u_input.eco1_height_high`` AND4x1_ASAP7_75t_R
     - ``H[12:9]`` all zero
     - (72.630, 93.960)
   * - ``u_input.eco1_height_or`` NAND2x1_ASAP7_75t_R
     - ``H[12:4]`` not zero
     - (70.524, 91.800)
   * - ``u_input.eco1_size`` XNOR2x1_ASAP7_75t_R
     - ``H[13]`` differs from the line above
     - (73.602, 94.500)
   * - ``u_input.eco1_top`` OR2x2_ASAP7_75t_R
     - not both ``H[13]`` and ``H[3]``
     - (74.736, 92.070)
   * - ``u_input.eco1_low`` AND5x1_ASAP7_75t_R
     - ``H[2:0]`` and ``off[1:0]`` zero
     - (71.658, 91.260)
   * - ``u_input.eco1_load`` AND4x1_ASAP7_75t_R
     - old enable and the three terms
     - (75.114, 94.230)

Placement and routing
---------------------

.. image:: eco1_cells.png
   :width: 480
   :alt: The seven new cells in red among the parser's cells, with the wires
         of the 24 nets routed again

The picture is drawn by ``make eco-picture`` (``eco/picture.py``) from the
ECO's final DEF and its change list: the new cells in red, fill in light grey,
and the wires of the nets routed again, by layer.

Each cell goes to the free sites nearest the centre of the cells on its nets,
searched among the fill of the 12 rows on either side; every cell landed
within 0.7 um of that centre. The fill under the new cells (eight decap cells)
is removed, and the gaps beside them are filled again (16 fill and decap
cells named ``ECO1_FILL_*``). No other cell was moved, resized or removed.

The router steps were: ``global_route -start_incremental`` before the edit,
``odb::dbWire_destroy`` on the 24 touched nets (``_30329_``, the 16 head bits
that gained a load, and the seven new nets), ``global_route
-end_incremental``, then ``detailed_route`` on the whole database, which loads
the sound wires and routes the rest (one iteration, 0 violations), and after
the fill ``detailed_route -check_only`` (0 violations). The wire length went
from 270,771 um to 270,858 um. The stage takes about 5 seconds at 8 threads
and gives the same DEF on every run.

The frozen check of the ECO configuration compares the final layout with 1.0's
final DEF. Its figures (run ES1)::

   PASS  frozen       6 of 6 items passed, 120 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass placement: 0 changes
   figures: cells_added=7 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=24

The check leaves fill out, so the eight decap cells removed and the 16 added
need no exception. The first configuration listed the removed decap cells
under ``except``, and the check failed because those names matched no change.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (S3)
     - 1.1 (ES1)
   * - setup, func, SS
     - +21.7 ps
     - +21.7 ps
   * - setup, func, TT / FF
     - +212.4 / +276.7 ps
     - +212.2 / +276.6 ps
   * - hold, func, FF / TT / SS
     - +9.5 / +15.4 / +24.5 ps
     - +9.5 / +15.4 / +24.3 ps
   * - setup / hold, shift, SS / FF
     - +2.56 ns / +9.5 ps
     - +2.56 ns / +9.5 ps
   * - worst path through the header enable, setup at SS
     - +269.9 ps
     - +217.7 ps
   * - worst path through the header enable, hold at FF
     - +60.5 ps
     - +66.9 ps

The whole-design figures are the sign-off runs'. The rows of the header
enable come from the ECO stage's own report on the extracted layout, before
and after the edit (``build/eco1/eco.log``), for example after::

   Startpoint: u_input.skid_entry[0][40]$_DFFE_PP_
   Endpoint: u_input.pending_height[1]$_SDFFE_PP0P_
                                217.7   slack (MET)

The new logic adds about 50 ps to a path that had 270 ps to spare, so no
sizing or buffering was needed. Electrical, clock, IR drop (0.93%) and power
(54.5 mW on the workload, an estimate) are unchanged.

Deck draws
----------

The DRC deck reads 50 of the die's 247 windows in one run. Besides the run in
ES1 we ran the decks check on the 1.1 layout with six further draws, each with
its own ``--out`` (``signoff run signoff/alf_eco1.toml --only drc --seed N``).
Every draw passed with no judged marker. The stock markers column counts those
in rules that stock blocks break too, which the check does not judge. A draw
read the area of the new cells where it reported stock markers there, so five
of the six further draws did.

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - judged markers
     - stock markers
     - stock markers over the new cells
   * - ES1 (no seed)
     - PASS
     - 0
     - 32,005
     - 273
   * - D1 (seed 1)
     - PASS
     - 0
     - 31,258
     - 427
   * - D2 (seed 2)
     - PASS
     - 0
     - 31,454
     - 0
   * - D3 (seed 3)
     - PASS
     - 0
     - 31,588
     - 427
   * - D4 (seed 4)
     - PASS
     - 0
     - 32,238
     - 273
   * - D5 (seed 5)
     - PASS
     - 0
     - 29,620
     - 154
   * - D6 (seed 6)
     - PASS
     - 0
     - 31,017
     - 154

No draw found a marker to fix, in the ECO's cells or in 1.0's layout. The
draws overlap at random, so together they still leave some windows unread.

Sign-off and release
--------------------

ES1 (``signoff run signoff/alf_eco1.toml --record`` on the layout of commit
7cef936) gave SIGNOFF PASS with 30 checks passed, frozen and faults among
them, and wrote the ``alf_eco1`` rows of ``runs/signoff.csv``::

   PASS  goals        8 of 8 items passed, 0 s
           pass cells_added: 7 (at most 7)
           pass cells_removed: 0 (at most 0)
           pass cells_moved: 0 (at most 0)
           pass nets_rerouted: 24 (at most 24)
   SIGNOFF PASS alf_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

ES2 is ``make signoff`` on a clean clone of commit 43aeddf, which holds the
bench with every bad header of the final case. It rebuilt release 1.0 with a
final DEF identical to S3's, then the ECO with a final DEF identical to E1's,
and signed off both::

   SIGNOFF PASS alf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNED OFF: the sign-off run and all 6 own checks passed
   SIGNOFF PASS alf_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels
   PASS eco-check-final (13 s)
   PASS eco-check-unknown (3 s)
   PASS eco-check-scan (2 s)
   PASS eco-equiv-final (30 s)
   PASS eco-stall (9 s)
   SIGNED OFF: the sign-off run and all 5 own checks passed

The lock check is not applicable in a clone that stands alone. The own checks
of 1.1 are the floorplan and scan targets on its final DEF, unknown values
after reset on the patched RTL and the ECO's final netlist, scan shift through
all 16 chains (16,347 checks), equivalence of the ECO's final netlist with the
patched RTL, and the stall test with seeds 1 and 2 on both (18,848 beats,
49.5% and 49.1% withheld, longest lag 1 cycle).

ES3 repeated ES2 on a clean clone of commit dde1c4c, after the case gained
the stripe of ``H`` = 8192 cut by a reset, with the same outcome: both final
DEFs identical again, SIGNOFF PASS for ``alf`` (29 checks) and ``alf_eco1``
(30 checks, its three faults caught), and every own check of both passed, in
25.5 minutes at 8 threads.

EREL1 (``signoff run signoff/alf_eco1.toml --release`` on commit 2782839)
applied the release bars with nothing open. Both faults were caught, the
second planting an upper bound that accepts 8208 to 16368::

   pass header_upper_bound_by_bit3: caught by bench:run/test=packets,seed=1: BENCH FAIL cycle 30750: output beat at line 12 columns 4 and 5 of stripe 0 (beat 1488): got 0dc2e, expected 0d837
   pass header_range_check_left_out: caught by bench:run/test=packets,seed=1: BENCH FAIL cycle 28795: output beat at line 0 columns 68 and 69 of stripe 0 (beat 32): got 0901c, expected 02813
   SIGNOFF PASS alf_eco1: 31 passed; not applicable: antenna, rebuilt, levels

EREL2 repeated the release run on commit dde1c4c, with the final case and the
third fault, which plants the bound 8191 and so refuses the largest valid
height::

   pass header_upper_bound_8191: caught by bench:run/test=packets,seed=1: BENCH FAIL cycle 41942: output beat at line 12 columns 20 and 21 of stripe 3 (beat 8440): got 1cc6f, expected 1c46d
   SIGNOFF PASS alf_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The hand-off views of 1.1 (``make eco-handoff``) are in
``build/eco1/handoff/`` and read back as 1.0's are: the abstract linked with
the netlist (1128 signal pins), Liberty and SPEF at SS, TT and FF against the
netlist, and the GDS against the abstract.

Not done or not checked: the draws above do not cover every window of the die;
the macros stay empty cells in the GDS and typical-only in timing, so their
figures are estimates, as in 1.0.
