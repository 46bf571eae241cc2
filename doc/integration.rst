Likasi-ALF integration notes
============================

Likasi-ALF is delivered as one flat hard block, ``alf_top``, in ASAP7. The
chip places it in the luma path with the deblocking filter on its west side
and the write-back on its east side, under the memory fabric's
reference-fetch bus, which enters on the north edge and leaves on the south
edge two cycles later. It has one clock, ``core_clk``, one asynchronous reset,
``core_rst_n``, and one supply pair on M9. What the ports do is given in the
Likasi-ALF interface notes, and the floorplan behind the pin positions in the
Likasi-ALF specification (Floorplan).

Figures marked (L) depend on the layout and change with every new one. Each
of them is a line of the hand-off summary or a figure of a sign-off run (see
Layout figures). The values below come from the layout of commit dc07929
(sign-off run S3, run record "Closure on the 52% outline") and its
``make handoff``.

Release 1.1 is the same layout with seven cells added beside the input
parser by an ECO (run record "ECO of release 1.1"). Its outline, pins, clock
tree and the places of every 1.0 logic cell are unchanged, which the
sign-off's frozen check holds. Only fill changed: eight decap cells under the
new cells were removed and the gaps beside them filled again. Its views come from ``make eco-handoff`` in
``build/eco1/handoff/``, made and read back by the same rules, and their
summary gives the same pin, supply, clock and scan figures as 1.0's.

Release 2.0 runs at 1.25 GHz and has a layout of its own inside the same
outline, with every pin's layer and rectangle copied from 1.0's final layout,
which the sign-off's frozen check holds (run record "Release 2.0: the block
at 1.25 GHz"). The chip places it as it places 1.0, with the same supply
straps. What differs for the top is the clock and its figures, given in
"Release 2.0" below. Its views come from ``make grade-handoff`` in
``build/alf_1g25/handoff/``, with ``alf_func.sdc`` at 800 ps.

Release 2.1 is release 2.0's netlist laid out again with 40 clusters of
spare cells, so that a later fix of a few gates changes metal and vias only.
Its outline, pins, supply straps, constraints and modes are 2.0's, and the
chip places it as it places 1.0. Its figures are given in "Release 2.1"
below, and its views come from ``make spare-handoff`` in
``build/alf_1g25_spare/handoff/``, with the spare list ``spares.txt`` beside
the other views.

Release 2.2 is release 2.1's layout with four of its spare cells rewired in
metal, so that the block ignores a stripe header or CTU control packet of
more than one beat. Its base layers (every cell and fill in place), outline,
pins, supply straps, clock tree, chains, constraints and modes are 2.1's, and
the chip places it as it places 1.0. Only masks M2 to M6 and V1 to V5 are
made again (``masks.txt``). Its views come from ``make eco2-handoff`` in
``build/alf_1g25_eco1/handoff/``, with the spare list marking the used spares
and the mask list beside the other views.

Release 2.3 is release 2.2's function laid out again for power inside the
same outline, with 1.0's pins (layers and rectangles), supply straps,
constraints, port budgets and modes, and 40 spare clusters placed by 2.1's
rule on its own placement. The chip places it as it places 1.0. What differs
for the top is its clock figures and its power, given in "Release 2.3" below.
Its views come from ``make lp-handoff`` in ``build/alf_1g25_lp/handoff/``,
with the spare list beside the other views.

Release 2.4 is release 2.3's synthesized netlist, byte for byte, laid out
again with fewer hold-repair cells, a drop-in for 2.3: same ports, pin shapes
and order, outline, supply straps, macros, constraints, port budgets, modes
and clock at the pin, and 40 spare clusters by 2.1's rule. What differs for
the SoC is the order of the flops in the 16 scan chains, so the test views
are 2.4's own, and its clock figures and power, given in "Release 2.4"
below. Its views come from ``make ar-handoff`` in
``build/alf_1g25_ar/handoff/``, with the spare list beside the other views.

Release 3.0 is a different block for a different part: the 4K derivative,
2.3's function at one lane and 1.125 GHz in an outline of its own, 9.1%
smaller in die area. Its ports, the side and layer of each pin, the order of
the pins on each edge, modes, timing budgets and supply plan are 1.0's; the
outline and the pin places are new, so the chip places it with its own pin
table, given in "Release 3.0" below. Its views come from ``make 4k-handoff``
in ``build/alf_4k/handoff/``, with the spare list beside the other views.

Hand-off views
--------------

``make handoff`` writes every view of the final layout into the build
folder's ``handoff/`` (``build/alf/handoff/`` by default). Each view is read
back by a second tool in the same target, and the target stops at the first
check that fails.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read back against
   * - ``alf_top.gds``
     - layout, merged from the final DEF and the kit's cell layouts
     - the LEF: top cell, outline, and a label and pin shape on every pin
   * - ``alf_top.lef``
     - abstract: outline, pins, and M1 to M9 blocked over the whole outline
     - the netlist, linked with the kit's and the macros' LEF: every pin and
       its direction
   * - ``alf_top.v``
     - final netlist with the scan chains, without fill and tap cells
     - (linked with the LEF)
   * - ``alf_top_slow.lib``, ``alf_top_typ.lib``, ``alf_top_fast.lib``
     - timing models at SS, TT and FF, functional mode
     - the netlist's ports: direction, bus width, the clock pin, and a timing
       arc on every pin but ``scan_en``
   * - ``alf_top_slow.spef``, ``alf_top_typ.spef``, ``alf_top_fast.spef``
     - parasitics of the final layout
     - the netlist: design name, ports, and every net with a load annotated
   * - ``alf_func.sdc``, ``alf_shift.sdc``
     - the block's constraints in the functional and the scan shift mode
     -
   * - ``scan_chains.txt``
     - one line a chain, from ``scan_in[i]`` through its flops in shift order
       to ``scan_out[i]``
     -
   * - ``summary.txt``
     - the figures of the table in Layout figures
     -
   * - ``manifest.txt``
     - size, SHA-256 and the make step of every other file
     -

Outline and pins
----------------

The die is 188.622 x 127.170 um (23,987.1 um²) around a 1.5:1 core of
184.302 x 122.850 um, 2.16 um inside it, as derived in the specification
(Floorplan) (L). The abstract
blocks every layer from M1 to M9 over the whole outline, so the top routes
around the block and reaches it only at its pins. All signal pins sit on the
die edge, 0.2 um deep on the north and south edges.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - placement
   * - north
     - ``ref_in_valid``, ``ref_in_data[511:0]``
     - M5 and M7
     - west end, in the neighbours' bit order (valid westmost, then data bit
       0 to 511 from west to east)
   * - north
     - ``core_clk``
     - M7
     - centre of the edge
   * - south
     - ``ref_out_valid``, ``ref_out_data[511:0]``
     - M5 and M7
     - every bit at the same x as its ``ref_in`` bit, so each wire runs
       straight down
   * - west
     - ``pix_in_valid``, ``pix_in_ready``, ``pix_in_data[39:0]``,
       ``pix_in_side[2:0]``, ``core_rst_n``, ``scan_en``, ``scan_in[15:0]``
     - M4 and M6
     - between the halos of LB1 and LB0, in the order the pin placer chose
   * - east
     - ``pix_out_valid``, ``pix_out_ready``, ``pix_out_data[19:0]``,
       ``scan_out[15:0]``
     - M4 and M6
     - between the top of CA and the north-east corner, in the order the pin
       placer chose

The reference bus takes every second M5 track (0.096 um) and every third M7
track (0.192 um), interleaved, so its 513 bits fill about 33 um of each edge.
The side pins stand at least two tracks apart on their layer (0.096 um on M4,
0.128 um on M6). The side pins are not in bit order, so the top takes each
pin's position from the LEF.

Supply
------

``VDD`` and ``VSS`` are pins on M9 only. Each is a set of vertical straps
1.6 um wide at a 21.6 um pitch, nine of each, with each ``VSS`` strap 3.2 um
west of a ``VDD`` strap (centres at x 4.160 to 176.960 um for ``VSS`` and
7.360 to 180.160 um for ``VDD``), running from 2.151 um above the bottom edge
to 2.151 um below the top edge (L). Below them the block's own grid runs M8, M7, M6 and M5
straps down to the M1 and M2 rails and to the macros' M4 rails. The top
connects its supply by landing its own M9 straps, or vias from the pad layer
above, on these straps. Since the abstract blocks M9 between them, a top
strap must coincide with a block strap wherever it crosses the outline.

The block's sign-off limits static IR drop to 3% of the supply on each rail,
measured from ideal sources on these M9 straps. Sign-off run S3 measured
0.93% on ``VDD`` and 0.80% on ``VSS`` (L), both worst at CB, with the line buffers at 3 mW and
the coefficient macros at 2 mW on top of their Liberty's clock energy. The chip's own drop up to the M9 straps adds to
the block's, so the chip's budget for that path is its total limit less the
block's 3%.

Clock
-----

``core_clk`` enters on M7 at the centre of the north edge. One tree of LVT
buffers inside the block drives every register, clock gate and macro clock
pin, and the macros are clocked about 40 ps ahead of the registers on purpose,
to ease hold into them. The timing models give the tree as the clock pin's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which end at the
macros and at the latest register respectively.

.. list-table:: Clock insertion in the timing models, rising edge, in ps (L)
   :header-rows: 1

   * - corner
     - max at 20 ps input slew
     - min at 20 ps
     - max at 60 ps
     - min at 60 ps
   * - SS (``alf_top_slow.lib``)
     - 213.2
     - 147.2
     - 223.2
     - 157.2
   * - TT (``alf_top_typ.lib``)
     - 160.3
     - 112.0
     - 168.0
     - 119.6
   * - FF (``alf_top_fast.lib``)
     - 132.2
     - 91.5
     - 137.9
     - 97.3

The port budgets count from the mean clock arrival at the block's registers,
so the top balances its tree to that arrival rather than to the pin. In S3
the mean arrival was 204.4 ps at SS, 152.2 ps at TT and 122.9 ps at FF (L).
Around it, the registers spread by 22.4 ps of skew at SS, and the port
registers lie within 7.5 ps of the mean (L). The spread between the models'
min and max paths is larger and is not register skew, because the min path
ends at the early macro clock pins.

Timing at the top
-----------------

The budget of every port in both modes is in the Likasi-ALF interface notes
(Ports), and the top must meet it on its side of each pin.

The timing models are written in ``func`` from ``alf_func.sdc`` without its
``set_driving_cell`` lines, because the top drives the pins with its own
cells. ``func`` holds ``scan_en`` low, so the models have no arc on it, and
the top's own SDC must hold ``scan_en`` low too. For scan shift at the top,
time the block from its netlist and SPEF with ``alf_shift.sdc``, which is
also the way to check the flat timing across the boundary in either mode.
The block's two SDCs take the mean clock arrival from ``/opt/signoff/sdc.tcl``,
which comes with the sign-off command, so a top that reads them needs that
file.

``core_rst_n`` is asynchronous and goes only into the block's two-flop
synchronizer (``u_sync``). Both SDCs bound it by one period to the
synchronizer with no hold check, and the top needs no synchronizer of its own.

Reset, streams and the host
---------------------------

The reset rules, including the minimum assertion of 8 cycles and what a
transfer in the cycles around it does, are in the interface notes (Reset and
transfers). After scan shift the reset must be applied again before
functional traffic (interface notes, Scan).

The write-back must never make ``pix_out_ready`` depend on
``pix_out_valid``. A write-back that waits for valid before it raises ready
deadlocks with the block after every reset and at every stripe start
(interface notes, Integration requirement on ``pix_out_ready``). The host's
rules for packets, stripes, CTU control and coefficient writes are in the
interface notes (Configuration, and Where requests meet).

Scan
----

The 16 chains run from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on
the east edge while ``scan_en`` is high, at 200 MHz in ``shift``. They are
stitched by location after placement, so their lengths and order change with
the layout. In this layout chain 12 holds 503 flops, chains 2, 4, 6, 9, 13
and 15 hold 505, chain 11 holds 506 and the other seven 504, 8,071 in all
(L). The two synchronizer flops lead chain 11, first stage first, so no chain
ends on the synchronizer. Every flop
is an SDFH flop, whose output is inverted, so a chain of odd length inverts
from ``scan_in`` to ``scan_out``. The flop order of each chain is in
``scan_chains.txt``. While ``scan_en`` is high every clock gate is open and
every macro's chip enable is low, so the macros take no part in shift. A scan
test leaves the coefficient store undefined (interface notes, Scan), so the
host reloads its words after the reset that follows.

Estimates and abstracts
-----------------------

The kit's fakeram macros have a typical timing and power view only, which the
SS and FF models also use, derated by 10%. Every arc of the timing models
that passes through a macro, the min clock tree path, the power and the IR
drop are therefore estimates.

The kit has no layout for the fakeram macros. They appear in the GDS as
empty cells named after the macro (``fakeram7_64x256`` three times,
``fakeram_256x128`` and ``fakeram7_256x32``), placed at their positions, so
the chip's GDS merge must supply their layout or treat them as the same
abstracts. The block's DRC and LVS ran with the macros as their LEF pins.

Rebuilding the views
--------------------

``make handoff`` rebuilds everything that the views depend on, from synthesis
to the final layout, then the views, the read-back and the summary. With
``BUILD=DIR`` it works on another build folder. The read-back prints one
``PASS`` or ``FAIL`` line for each check, and its logs stay in the build
folder's ``handoff_checks/``.

Release 2.0
-----------

The top times release 2.0 with its own views and ``alf_func.sdc`` at 800 ps.
The ``pix_*`` and ``ref_*`` budgets are 1.0's, and the other ports get 320 ps
(40% of the period). ``alf_shift.sdc`` is 1.0's. The layout figures of
release 2.0 (L) come from ``make grade-handoff`` and sign-off run GS1 on the
layout of commit ce1b199:

.. list-table:: Release 2.0 clock insertion in the timing models, rising edge, in ps (L)
   :header-rows: 1

   * - corner
     - max at 20 ps input slew
     - min at 20 ps
     - max at 60 ps
     - min at 60 ps
   * - SS (``alf_top_slow.lib``)
     - 231.8
     - 158.8
     - 241.8
     - 168.8
   * - TT (``alf_top_typ.lib``)
     - 175.9
     - 120.5
     - 183.6
     - 128.2
   * - FF (``alf_top_fast.lib``)
     - 143.9
     - 98.2
     - 149.7
     - 104.0

The mean register clock arrival is 216.0 ps at SS, 162.6 ps at TT and 132.9
ps at FF. The registers spread by 37.1 ps of skew at SS, and the port
registers lie within 21.6 ps of the mean. The 16 scan chains hold 532 to 534
flops, 8,537 in all. Static IR drop is 1.06% on ``VDD`` and 0.92% on ``VSS``
(estimate), with each macro's power scaled with the clock. The pins, supply
straps and outline are those of the tables above.

Release 2.1
-----------

Release 2.1 is timed like release 2.0, with the same SDCs. Its layout
figures (L) come from ``make spare-handoff`` and sign-off run SS1 on the
layout of commit 4f5a081:

.. list-table:: Release 2.1 clock insertion in the timing models, rising edge, in ps (L)
   :header-rows: 1

   * - corner
     - max at 20 ps input slew
     - min at 20 ps
     - max at 60 ps
     - min at 60 ps
   * - SS (``alf_top_slow.lib``)
     - 239.0
     - 183.1
     - 249.0
     - 193.1
   * - TT (``alf_top_typ.lib``)
     - 183.8
     - 136.7
     - 191.4
     - 144.4
   * - FF (``alf_top_fast.lib``)
     - 152.2
     - 110.2
     - 157.8
     - 115.8

The mean register clock arrival is 236.0 ps at SS, 176.6 ps at TT and 143.1
ps at FF. The registers spread by 19.9 ps of skew at SS, and the port
registers lie within 8.5 ps of the mean. Static IR drop is 1.06% on ``VDD``
and 0.91% on ``VSS`` (estimate). The 16 scan chains hold 533 to 534 flops, 8,537 in all, and
no spare.

Each spare cluster holds 18 LVT cells on four rows within about 4.4 x 2.4 um:
two INVx2, a BUFx2, an HB1xp67 hold delay cell, two NAND2x1, two NOR2x1,
AND4x1, OR4x1, AOI22x1, OAI22x1, AO22x1, XOR2x1, two SDFHx1 scan flops, a
TIELOx1 and a TIEHIx1, about 20 two-input gates of logic. Cluster 00 stands
in the channel between LB0 and LB1 (about x 18.7, y 63.1 um), cluster 01 in
the channel between CB and CA beside both coefficient read registers (about
x 162.7, y 63.1 um), and the other 38 are spread so that every logic cell
lies within 18.7 um of a full cluster. ``spares.txt`` lists every spare
instance (``spare_NN_ROLE``) with its cell, place and orientation. Every
spare input, the flops' clock, scan enable and scan input included, is tied
to its cluster's ``spare_NN_low`` net from the cluster's TIELOx1, and no
output is connected, so the spares do not switch and draw leakage alone.

A metal-only change uses them as follows. It is written as a script on the
final database, as release 1.1's ECO was, and moves and resizes no cell. Each
input pin that the fix needs is taken off ``spare_NN_low`` and joined to its
signal net, the output to its load, and only the touched nets are routed
again, with an incremental global route and the detailed router; fill and the
other cells stay where they are. A spare flop that is put to use gets its
clock from a leaf net of the tree near by, its scan enable from ``scan_en``,
and joins a chain by metal, with the chain list and the shift simulation
updated. The tree is not balanced again, so the sign-off's skew and hold
checks judge the added sink. The wire to a cluster costs about 0.85 ps per
um at SS, and the run record of release 2.1 lists each path family's slack
and its distance to the second nearest cluster: the classifier, fixed filter
and lane families at 800 ps have no room for a spare fix, while the control
units, ``pipe_en``, the window and the macro paths have. The change then has
its own sign-off configuration with a ``[frozen]`` table on 2.1's final DEF.

Release 2.2
-----------

Release 2.2 is timed like release 2.1, with the same SDCs, and sign-off run
MS1 on the layout of commit 4e2f6ff gives 2.1's figures: mean register clock
arrival 236.0 ps at SS, skew 19.9 ps, port registers within 8.5 ps of the
mean, setup +23.8 ps at SS and hold +10.8 ps at FF, IR drop 1.06% on ``VDD``
and 0.91% on ``VSS`` (estimate).

Its timing models give a clock insertion at SS of 244.7 ps (max) and 186.8 ps
(min) at 20 ps input slew, and 254.7 and 196.8 ps at 60 ps (L), about 6 ps
above 2.1's table. 2.2's database is read back from its DEF, and 2.1's DEF
read the same way gives the same figures, so the top should take 2.2's own
models with 2.2 and not reuse 2.1's.

2.2 used four spares, two of cluster 13 (about x 69.7, y 96.4 um) and two of
cluster 36 (about x 86.9, y 105.1 um), beside the input parser:

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - function in 2.2
   * - ``spare_13_inv_0``
     - INVx2
     - complement of the pending header's write enable
   * - ``spare_13_nor_0``
     - NOR2x1
     - the header's write enable ANDed with the head beat's last flag
   * - ``spare_36_inv_0``
     - INVx2
     - complement of the CTU slots' write enable
   * - ``spare_36_nor_0``
     - NOR2x1
     - the CTU slots' write enable ANDed with the head beat's last flag

716 spares are left: 38 clusters are full, and clusters 13 and 36 keep 16
unused cells each (an INVx2, a NOR2x1, both NAND2x1, the buffer, the hold
cell, the complex gates, both flops and the ties). Counting only full
clusters, every logic cell lies within 23.4 um of one (18.7 um before 2.2).
``spares.txt`` marks each used spare with its new connections, and the other
spares' inputs stay on their ``spare_NN_low`` nets.

The change was made as "Release 2.1" above gives, with one more step: the
detailed router moved a neighbouring wire when it cleared its own markers, so
the routing runs in a session read from 2.1's DEF in which every routed net
near the edit is held as special wiring, and only the touched nets are
spliced into 2.1's DEF. A later change on 2.2 can take the same way.

Release 2.3
-----------

Release 2.3 is timed like release 2.1, with the same SDCs and port budgets,
and is a drop-in for 2.2: same ports, pin shapes and order, outline, macros,
modes and 16 scan chains. Its layout figures (L) come from ``make
lp-handoff`` and sign-off run LS1 on the layout of commit e220f1a:

.. list-table:: Release 2.3 clock insertion in the timing models, rising edge, in ps (L)
   :header-rows: 1

   * - corner
     - max at 20 ps input slew
     - min at 20 ps
     - max at 60 ps
     - min at 60 ps
   * - SS (``alf_top_slow.lib``)
     - 225.6
     - 173.8
     - 235.6
     - 183.7
   * - TT (``alf_top_typ.lib``)
     - 169.7
     - 126.9
     - 177.2
     - 134.5
   * - FF (``alf_top_fast.lib``)
     - 140.5
     - 100.4
     - 146.0
     - 106.0

The mean register clock arrival is 226.3 ps at SS, about 10 ps earlier than
2.2's, so the top takes 2.3's own models. The registers spread by 28.1 ps of
skew at SS (2.2: 19.9 ps), and the port registers lie within 11.3 ps of the
mean (8.5 ps). Static IR drop is 1.00% on ``VDD`` and 0.88% on ``VSS``
(estimate). The 16 scan chains hold 533 to 534 flops, 8,541 in all, and no
spare; the four flops more than 2.2 are the classifier's and coefficient
store's new tags. Every logic cell lies within 18.9 um of a full spare
cluster, and ``spares.txt`` lists the 720 spares as for 2.1.

Power for the SoC's budget (estimates, TT, 1.25 GHz): 56.5 mW on the
workload (2.2: 63.4 mW), and 21.1 mW with the block idle, clock running and
no sample beat while the reference bus carries traffic (2.2: 39.0 mW, own
power runs LI1). Both include the 14.8 mW that the macros are stated to draw
whatever they do. The idle figure falls because a macro not accessed takes no
clock edge in 2.3. Both rest on the fakeram model, which charges clock energy
on every edge in 2.2; a compiled memory would change both figures.

Release 2.4
-----------

Release 2.4 is timed like release 2.3, with the same SDCs and port budgets,
and is a drop-in for 2.3 (sign-off's frozen check: ports, pins, pin order and
outline unchanged against 2.3's final DEF). Its layout figures (L) come from
``make ar-handoff`` and sign-off run AS1 on the layout of commit 82023d2:

.. list-table:: Release 2.4 clock insertion in the timing models, rising edge, in ps (L)
   :header-rows: 1

   * - corner
     - max at 20 ps input slew
     - min at 20 ps
     - max at 60 ps
     - min at 60 ps
   * - SS (``alf_top_slow.lib``)
     - 229.7
     - 171.5
     - 239.6
     - 181.4
   * - TT (``alf_top_typ.lib``)
     - 175.4
     - 131.0
     - 182.9
     - 138.6
   * - FF (``alf_top_fast.lib``)
     - 145.7
     - 109.6
     - 151.3
     - 115.2

The mean register clock arrival is 229.8 ps at SS, 3.5 ps later than 2.3's,
so the top takes 2.4's own models. The registers spread by 28.5 ps of skew at
SS (2.3: 28.1 ps), and the port registers lie within 9.3 ps of the mean
(11.3 ps). The reference registers stand within 7 ps of the mean at SS, and
the worst hold at a port is ``ref_in_data[3]`` at +9.8 ps at FF. Static IR
drop is 1.00% on ``VDD`` and 0.86% on ``VSS`` (estimate).

The scan chains are stitched again by clock leaf once the clock tree is
built, so the order of the flops differs from 2.3's: the ports, the chain
count (16), their lengths (533 to 534 flops, 8,541 in all, no spare) and the
shift at 200 MHz are 2.3's, but the test program and the pattern set must be
generated from 2.4's ``scan_chains.txt`` and netlist, not 2.3's. The
manifest names the clock tree step's restitch as the chain list's maker. Every
logic cell lies within 18.9 um of a full spare cluster, and ``spares.txt``
lists the 720 spares.

Power for the SoC's budget (estimates, TT, 1.25 GHz): 55.7 mW on the
workload (2.3: 56.5 mW), with the 14.8 mW that the macros are stated to draw
whatever they do; idle power is given in the run record of 2.4. What does not
change for the SoC: ports, pins, outline, macros, supply, port budgets and the
clock at the pin, so the SoC's timing at the top changes only by the models'
figures above.

Release 3.0
-----------

Release 3.0 serves the SoC family's 4K part, 3840 x 2160 at 120 frames/s. A
picture takes 16 stripes, each of 2,160 lines and a five-line drain at 128
beats a line, so the block needs about 1,064 M cycles/s at a beat every two
cycles. One lane at 1.125 GHz takes one sample a cycle: 5.7% margin, and
4.7% at the goal of 990 samples per kilocycle (the workload gives 1,000, runs
KF1 and KS1). The stream, packets and handshakes are 1.0's; only the rate
halves: a beat is taken at most every other cycle, and ``pix_in_ready``
still falls within one cycle of ``pix_out_ready``.

It is timed with release 1.0's SDCs at 888.9 ps (``func``) and 5 ns
(``shift``): 355 ps on ``pix_*``, 445 ps on ``ref_*`` and 40% elsewhere,
27 ps of setup and 8 ps of hold uncertainty. Its layout figures (L) come from
``make 4k-handoff`` and sign-off run KS1 on the layout of commit 5500cda.

Outline: die 177.822 x 122.580 um (21,797.4 um²), core 173.502 x 118.260 um
inside a 2.16 um margin. Supply: ``VDD`` and ``VSS`` on M9, 8 vertical straps
of each, 1.6 um wide at a 21.6 um pitch (``VDD`` from x = 7.36 um, ``VSS``
from 4.16 um), as for 1.0.

.. list-table:: Release 3.0 pins (L)
   :header-rows: 1

   * - edge
     - pins
     - place
     - layers
   * - north
     - ``ref_in_valid``, ``ref_in_data[511:0]`` (bit 0 at the west end),
       ``core_clk``
     - bus x = 2.172 to 34.908 um, as 1.0; ``core_clk`` x = 88.912 um
     - M5 (342), M7 (171 and the clock)
   * - south
     - ``ref_out_valid``, ``ref_out_data[511:0]``
     - each bit at its ``ref_in`` bit's x
     - M5, M7
   * - west
     - ``pix_in_*``, ``core_rst_n``, ``scan_en``, ``scan_in[15:0]`` in 1.0's
       order
     - y = 51.344 to 71.292 um
     - M4 (34), M6 (29)
   * - east
     - ``pix_out_*``, ``scan_out[15:0]`` in 1.0's order
     - y = 110.988 to 120.300 um
     - M4 (21), M6 (17)

``summary.txt`` in the views lists every pin's place. The order along each
edge is 1.0's, which sign-off's frozen check holds (``pin_order``, 0
changes); a bus that enters 3.0 at the same x as 1.0's needs no change
at the top.

.. list-table:: Release 3.0 clock insertion in the timing models, rising edge, in ps (L)
   :header-rows: 1

   * - corner
     - max at 20 ps input slew
     - min at 20 ps
     - max at 60 ps
     - min at 60 ps
   * - SS (``alf_top_slow.lib``)
     - 186.2
     - 94.4
     - 194.1
     - 99.9
   * - TT (``alf_top_typ.lib``)
     - 144.1
     - 70.5
     - 149.6
     - 74.2
   * - FF (``alf_top_fast.lib``)
     - 120.1
     - 56.6
     - 124.1
     - 59.1

The mean register clock arrival is 230.0 ps at SS (sign-off), the registers
spread by 28.3 ps of skew and the port registers lie within 9.9 ps of the
mean. The models' minimum is the macros' clock gates, whose taps hang on the
root buffer's input net so that the macros are clocked ahead of the
registers; the top balances ``core_clk`` to the registers' arrival. Static IR
drop is 0.71% on ``VDD`` and 0.68% on ``VSS`` (estimate). The 16 scan chains
hold 451 or 452 flops, 7,222 in all, stitched by clock leaf, and no spare.
The 36 spare clusters (648 cells) stand within 19.0 um of every logic cell,
listed in ``spares.txt``.

Power for the SoC's budget (estimates, TT, 1.125 GHz): 35.0 mW on the
workload (KS1), and 18.4 mW with the block idle, clock running and no sample
beat while the reference bus carries traffic (own power run KI1). Both
include the 13.0 mW that the macros are stated to draw whatever they do. Per
output sample the 4K block takes 34.1 pJ against 2.3's 25.3 pJ at the same
clock, since a sample takes two cycles while the stated macro power, the
reference stages and the tree run every cycle.

Layout figures
--------------

Each figure marked (L) above comes from one line of ``summary.txt``, except
for the sign-off figures, which come from the sign-off run on the same layout
(``make signoff-timing`` for the clock figures, ``make signoff`` for IR drop).

.. list-table::
   :header-rows: 1

   * - figure
     - value in these notes
     - source
   * - die outline
     - 188.622 x 127.170 um
     - ``die``
   * - north pins
     - reference bus x 2.172 to 34.908 um, ``core_clk`` x 94.352 um
     - ``pins north``
   * - south pins
     - x 2.172 to 34.908 um
     - ``pins south``
   * - west pins
     - y 51.152 to 75.996 um
     - ``pins west``
   * - east pins
     - y 113.148 to 115.836 um
     - ``pins east``
   * - supply straps
     - 9 ``VDD`` (x 7.360 to 180.160 um) and 9 ``VSS`` (x 4.160 to
       176.960 um), centres
     - ``supply VDD``, ``supply VSS``
   * - clock insertion
     - table in Clock
     - ``clock slow``, ``clock typ``, ``clock fast``
   * - scan chain lengths
     - 503 to 506 flops, 8,071 in all
     - ``scan``
   * - mean register clock arrival, skew, port register spread
     - 204.4, 152.2 and 122.9 ps; 22.4 ps; 7.5 ps
     - sign-off run S3
   * - static IR drop
     - 0.93% on ``VDD``, 0.80% on ``VSS``
     - sign-off run S3
