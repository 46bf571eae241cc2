Likasi-ALF design review
========================

The plan was reviewed before any design work by three readers who had no part
in it and were given only the requirements and the plan. Each hunted one kind
of failure: ordinary operation, limits, errors and mode changes, and budgets.
They worked concrete cases through the plan step by step, recomputed its
budgets and reported only the faults they could show with a failing case
(rows R1 to R13). The plan was fixed, and the Likasi-ALF specification
carries the fixes. A second review then read the fixed plan against the
requirements for cases the first had missed (rows S1 to S5), and nothing was
run in it. A third review, by a reader who had not written it, worked concrete
cases through the floorplan at 52% utilization (rows N1 to N6) on its first
build, before sign-off. A fourth, by a reader who had not written it, worked
cases through the release 1.1 ECO (rows E1 to E7) on its first sign-off. The
faster grade of release 2.0 was reviewed as a plan (rows G1 to G5), and its
re-cut RTL and build by a reader who had not written them (rows G6 to G8).
The spare cells of release 2.1 were reviewed as a plan by two readers who had
no part in it (rows SP1 to SP7, numbered so beside the second review's S1 to
S5). The metal-only ECO of release 2.2 was reviewed as a plan by one reader
who had no part in it (rows ME1 to ME5, numbered so beside release 1.1's E1
to E7). The power recovery of release 2.3 was reviewed as a plan by one reader
who had no part in it (rows PW1 to PW5). The 4K derivative of release 3.0 was
reviewed as a plan by one reader who had no part in it, against the RTL of the
column phase and of 2.3's clock gating, the locked testbench and the first
synthesis record; the reader found no serious fault and two minor ones (rows
DK1 and DK2). The area recovery of release 2.4 was reviewed as a plan by one
reader who had no part in it, against the run records of 2.1, 2.3 and 3.0; the
reader found two serious faults, two minor ones and a note (rows AR1 to AR5).
The last column names the testbench runs, sign-off checks and run records that
cover each case, and says how they came out.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - The pipeline holds in the cycle after a macro read. The coefficient
       macro models drive their output unknown while the chip enable is low,
       and a coefficient write in the held cycle returns the word at the write
       address in place of the pending read. A one-beat CTU control packet
       before line 128 is enough to cause this in ordinary streaming.
     - serious
     - Every macro has a read register at its pin edge that loads in the
       cycle after each read, whatever ``pipe_en`` does, and the pipeline
       takes the word from there.
     - ``stall`` (seeds 1 and 2) and ``midwrite`` runs pass. The sign-off
       netlist simulation of every run passes with the macros' own models (run S2)
   * - R2
     - The five-line drain leaves about 12 output beats of the last row
       (columns near 228 to 251) in the column delay and lane stages. A
       single-stripe run never sees them, the last stripe of a picture waits
       for the next picture, and a coefficient packet sent between stripes is
       read by them.
     - serious
     - The drain runs until the beat tagged as the stripe's last output has
       left the pipeline, with ``pix_in_ready`` low throughout, so packets
       sent between stripes are parsed after it.
     - ``workload`` and ``stall`` (seeds 1 and 2) end only on all 152 × 124
       output beats, ``short2`` changes a word between two stripes. All pass
   * - R3
     - A picture whose last CTU row has a full 128 lines (``H`` = 256, 1024,
       4096) gets no virtual boundary in that row, but VVC skips it only in a
       last CTU row of at most 124 lines.
     - serious
     - The boundary is skipped only in a last CTU row of at most 124 lines,
       which is at most 120 since heights are multiples of 8.
     - ``h128`` (boundary kept in a full last row), ``ctuwin`` (boundary at
       252 kept, none in the 8-line last row), ``workload`` (24-line last
       row). All pass
   * - R4
     - The class cannot be kept in LB1's spare bits. Word a would need it when
       it is written on beat 2a+3, one beat after block a's last classifier
       column arrives on beat 2a+2, which limits the classifier to two cycles
       of latency. Rows c+1 to c+3 of the block would read a stale class.
     - serious
     - A class store of 62 five-bit registers is written on the block's first
       row and read for its other three.
     - Model comparison on every row of ``workload`` passes. The sign-off
       mutant check passes, with 30 of 30 mutants caught and 18 of 20 in
       control logic, and the three it draws in the class store are caught.
       Of the two survivors, 106 drops the reset of one window tag bit, which
       the minimum reset's second forced step clears, and 107 the reset of a
       CTU slot's set, which no disabled CTU uses
   * - R5
     - While ``pix_out_ready`` holds ``pipe_en`` low, the synchronous reset
       cannot reach the control flops behind the ``pipe_en`` clock gates.
       After a reset in mid-traffic, stale tags and CTU enables come out.
     - serious
     - ``pipe_en`` is forced high while the internal reset is active, and the
       minimum assertion is 8 cycles.
     - ``reset`` run (seeds 1 and 2) asserted mid-stripe with
       ``pix_out_ready`` low, at 8 cycles, passes. It starts from the simulator's zero state. The sign-off netlist
       simulation runs every bench run, this one included, from three random
       starts and from all ones, and passes (run S2). No run fails with the
       fix undone (planted fault r5_no_reset_step, not listed), because in the
       built design every flop with a reset is clocked by ``core_clk``
       directly and no flop behind a clock gate has one. The fix is kept for
       any later reset flop behind a gate, and the gap is listed as a weakness
   * - R6
     - ``pix_in_ready`` and ``pix_out_valid`` are registers with a synchronous
       reset, so in the first cycle of the internal reset they still show
       their old values and a beat can transfer during reset.
     - serious
     - Both are low in every cycle of the internal reset. The synchronizer's
       two-cycle latency is specified, and sample beats accepted before the
       reset takes effect are lost with the data in flight.
     - ``reset`` run (seeds 1 and 2) with the assertion in each cycle of a
       handshake and a transfer in the first cycle after reset passes
   * - R7
     - Choosing ``LANES`` by the cell count nearest 50,000 can pick 1 (for
       example 58,000 cells with 2 lanes and about 49,500 with 1), which gives
       1000 samples per kilocycle against the locked minimum of 1980.
     - serious
     - The locked goal assumes 2 lanes. If the first synthesis picks 1, the
       goal is changed to 990 before RTL freeze, and the miss stays pending
       until then.
     - First synthesis at both values, recorded in runs/ (``LANES`` = 2
       kept), and the ``workload`` throughput figure of 1999 samples per
       kilocycle
   * - R8
     - A CTU set and enable switched at the input when line 128k+5 starts
       would reach the last beats of row 128k-1 that are still at the
       coefficient read and the bypass stages.
     - minor
     - The CTU enable and set are tagged on each beat at entry and travel
       down the pipeline with it.
     - ``workload`` (row 1 control differs from row 0 in every CTU column)
       and ``ctuwin`` pass
   * - R9
     - A reset of this block alone drops the fabric's reference beats, and the
       bus has valid but no ready.
     - minor
     - The reference stages have no reset and carry the fabric's beats
       through. They settle two cycles after ``ref_in_valid`` is low.
     - ``reset`` run (seeds 1 and 2) with reference traffic passes. The
       four-state unknown-value check after reset passes on the RTL and the
       synthesized netlist
   * - R10
     - Budget details. The SDC period must be 888.9 ps, since 889 ps misses
       1.125 GHz. Hold into the macros needs about 63 ps, of which the early
       macro clock gives about 24 ps at FF. ``pipe_en`` has 650 to 700 ps,
       not 740, because gates and macros are clocked early. An ICGx1 driving
       64 flops breaks the 60 ps clock-slew limit.
     - minor
     - Corrected in the plan's budgets and carried into the constraints.
     - The sign-off timing run on the final layout passes setup, hold, clock
       and electrical checks in both modes at SS, TT and FF. An earlier
       layout failed hold by 0.34 ps at FF, as recorded in runs/
   * - R11
     - The locked ``cells = 100000`` allows up to 150,000 logic cells.
     - note
     - Kept. The base is twice the plan because synthesis settings move the
       count by half. The project's own count tracks the 50,000 plan and
       sets ``LANES``.
     - Cell count of every synthesis in runs/ (30,152 cells at ``LANES`` =
       2)
   * - R12
     - The macro power in the limits is added to the fakeram Liberty's own
       clock energy, so the IR-drop check counts about twice the stated macro
       power.
     - note
     - Kept, because the error is on the safe side. The documents say so.
     - Sign-off power and IR-drop checks pass: 54.5 mW and 1.16% (run S2,
       estimates)
   * - R13
     - VVC rounds with a shift of 10 next to the virtual boundary, and the
       requirements give +64 and a shift of 7.
     - note
     - Kept as required at every row, and the specification says so.
     - Model comparison at rows 123 and 124 in ``workload`` and ``h128``.
       Both pass
   * - S1
     - The macro read register loads after every read regardless of the
       pipeline. If the pipeline took the word at the wrong step, a second
       read could replace it first and the word would be lost.
     - serious
     - Fixed in the plan as built. The line buffers read a word once per two
       beats, and the pipeline takes it into a ``pipe_en`` register at the
       step that moves the beat out of the second stage after the read, the
       same step at which the next read can be issued. The coefficient store
       is read once per block for the same reason, since both beats of a
       block share class and set.
     - ``stall`` runs with random holds (seeds 1 and 2), and the ``holds``
       run with periodic and directed hold patterns. All pass
   * - S2
     - A CTU control packet sent early is applied to the wrong row.
     - minor
     - The legal window and the slot rule are stated in the specification
       and the Likasi-ALF interface notes.
     - ``ctuwin`` sends packets at both ends of the window, and passes
   * - S3
     - A write-back that raises ``pix_out_ready`` only after
       ``pix_out_valid`` deadlocks the block at reset and at every stripe
       start, because no output is pending then and ``pix_in_ready`` follows
       ``pix_out_ready`` low.
     - serious
     - No design fix, because the requirements bound ``pix_in_ready`` to
       three cycles after ``pix_out_ready`` falls. It is stated as an
       integration requirement in the interface notes.
     - No run, since the fault lies in the write-back
   * - S4
     - The behaviour after a reset in mid-stripe was undefined.
     - serious
     - After reset the input discards beats until one has a first-of-stripe
       or first-of-packet flag.
     - ``reset`` run (seeds 1 and 2), whose input after the reset begins
       with cut beats, passes
   * - S5
     - Classifier padding at the virtual boundary had conflicting readings.
     - minor
     - Settled in the specification. Positions whose Laplacian support
       crosses the boundary are left out, and the sum of the four remaining
       rows is scaled by 3/2, for the blocks at lines 120 and 124 of each CTU
       row.
     - Model self-checks, and the runs that cross line 124: ``workload``,
       ``stall``, ``h128`` and ``ctuwin``. All pass

   * - N1
     - The floorplan script sized the core from the netlist on every build,
       so the outline was not frozen. With 5.6 um² less cell area (about 16
       scan flops) the core becomes 183.870 x 122.580 um and every macro and
       pin moves. With 149.9 um² more the die is 24,291.9 um², over the
       die-area goal of 24,200 um².
     - minor
     - The core is frozen in the flow's settings at 455 rows of 3,413 sites.
       The script still prints the size that the netlist asks for, and the
       floorplan check holds the frozen core to 52% +- 1 of the netlist's
       area.
     - Floorplan check on every CI run and in ``make signoff``; die area
       goal in the sign-off run (run S3)
   * - N2
     - The specification's freeze section and the README still gave the first
       outline (die 212.544 x 143.100 um at 40.6%).
     - minor
     - Both restated with the new outline and its commit.
     - Read in the specification (RTL freeze) and README
   * - N3
     - Five bits of the coefficient word register lie 64 to 66 um from their
       farthest load, over the plan's 60 um. The register spreads over the
       lanes (y 10 to 100 um), and the two lanes interleave rather than lie
       north and south of the centre line.
     - note
     - No layout change, since the 60 um rule stands for the one-period
       budget from the register to L2, which these paths meet with at least
       86 ps to spare. The specification's zone table now says where the
       lanes and the register are.
     - Sign-off setup at SS (run S3)
   * - N4
     - One M5 strap of ``VDD`` overlapped CB's rails by 0.042 um and took no
       via (55 warnings at the floorplan), so CB hung on one strap of each
       supply and was the worst point of the reader's IR runs: 1.51% with the
       stated macro power and 2.1% with twice that, against 3%.
     - note
     - CB moved 0.324 um west (a 13.284 um channel to CA), so that two
       straps of each supply cross its rails with vias; the floorplan
       now prints no missing via.
     - Sign-off grid and IR checks (run S3)
   * - N5
     - The floorplan section described a placement that the build does not
       have: the input skid buffer lies about 70 um from the west pins, not
       beside them, the output skid buffer about 45 um from the east pins,
       CA's position in the table was one track off, the two channels were
       measured differently, and 262 of the 513 ``ref_in`` wires leave their
       pin's track over LB0 rather than run straight down.
     - note
     - The floorplan section now states what the placer does and how each
       channel is measured. The port paths keep at least 135 ps of setup
       slack, so the input interface was not fenced at the west edge.
     - Sign-off port budgets and setup (run S3)
   * - N6
     - The flow's final report showed 69.7 ps of slew at one clock gate's
       clock pin at SS, in the pocket east of PB, against the plan's 60 ps.
     - note
     - The 60 ps limit is the sign-off's, at the typical corner, where the
       worst clock pin had 36.2 ps. The layout after N4 shows 51.1 ps at SS
       in the flow's report.
     - Sign-off clocks check (run S3)
   * - E1
     - No 1.1 case held a header with ``H`` above 8192 and ``H[3]`` = 0
       (8208, 12288, 16368). An RTL that checked ``not (H[13] and H[3])`` in
       place of ``H <= 8192`` passed the ``packets`` run.
     - minor
     - The ``badhdr`` case sends 8208, 12288 and 16368 between stripes and
       inside lines. It also ends with a stripe of ``H`` = 8192 after a
       header of 16, cut by a reset once rows 0 to 15 are out, which differ
       at the bottom rows if 8192 is refused.
     - ``packets`` passes on 1.1 (ES3); the faults
       ``header_upper_bound_by_bit3`` and ``header_upper_bound_8191`` plant
       the two wrong bounds and each fails it (EREL2)
   * - E2
     - The 1.1 model raised an error on a two-beat header with ``H`` = 8200,
       which the rule ignores like a packet of unknown type, as the RTL does.
     - minor
     - The model checks the range before the beat count, and the case sends
       one two-beat bad header.
     - Model self-checks, ``packets`` (ES3)
   * - E3
     - The ECO configuration bounded cells moved, removed and added, but not
       cells resized, which the record said were none.
     - minor
     - A goal of 0 resized cells.
     - Sign-off goals (ES3)
   * - E4
     - The ECO stage took any net that fed only the header registers and
       read the type bits as the load enable, so an enable of the other
       polarity on another netlist would have been narrowed wrongly, with no
       error before the equivalence checks.
     - minor
     - The stage stops unless the enable's driver is an AND.
     - Stopped on a start database with the decode swapped to an OR5 (record
       of the ECO)
   * - E5
     - Nothing recorded showed that a 1.0 stream gives the same beats in the
       same cycles on 1.1.
     - note
     - The record gives the argument from the patch and the bench figures of
       ES0, which equal 1.0's. The bench counts cycles per run and does not
       compare each beat's cycle.
     - Record of the ECO, run ES0
   * - E6
     - The unknown-value check of 1.1 simulated the resynthesized netlist,
       which lacks the ECO's cells, and no 1.1 target ran the patched model's
       self-checks.
     - note
     - ``eco-check-unknown`` simulates the ECO's final netlist and
       ``eco-function`` runs the model's self-checks.
     - ``make eco-check-unknown`` (XCHECK PASS), ``make eco-function``
   * - E7
     - The interface notes' state table still said every stripe header
       writes ``H``, and the integration notes that no 1.0 cell changed,
       while eight decap cells were removed.
     - note
     - Both corrected.
     - None needed

   * - G1
     - A new classifier stage would move the class, and so the coefficient
       read, from the tenth to the eleventh beat after a block's first beat.
       The ``meet`` case rewrites a word just before beat 25 of line 70, and
       block 6 of centre row 65 (first beat 14) must keep the old word; with
       the read a beat later it takes the new one.
     - serious
     - The classifier is re-cut by moving one carry-save level from C2 into
       C1. The class is ready at the same step.
     - ``make grade-meet-netlist``: ``meet``, ``midwrite`` and ``ctuwin`` pass
       on the grade's RTL and final netlist; 3 of 6 fail on a netlist with a
       class bit tied low (run record "Release 2.0: the block at 1.25 GHz")
   * - G2
     - Splitting L2 and carrying Booth digits in a lane register would feed
       the multipliers from a register one cycle after the coefficient
       register, so the broadcast would gain a stage.
     - serious
     - L2 ends at the Booth rows and keeps every load of the coefficient
       register; L3 adds the rows with one more 3:2 level and no added
       latency.
     - ``make grade-check-coef`` on the final netlist: 739 loads a lane, all
       L2, each Booth-row bit meeting its lane's L1 data; fails on a copy with
       a Booth bit held a cycle later. Sign-off timing of L2 and L3 at 800 ps
       (GS1)
   * - G3
     - The frozen core started 1.0 at 51.8% and the floorplan check's band
       ends at 53%, which leaves about 270 um². A coefficient register copy,
       a classifier stage and a split L2 together start the grade at 53.4 to
       53.7%.
     - serious
     - Each re-cut's registers were counted before it was chosen. The grade
       adds 532 flops in the lanes and removes 66 in the classifier, and no
       copy or stage.
     - Floorplan check on the first synthesis: 52.6% (``make grade-check``)
   * - G4
     - The ``packets`` run resets the block soon after its last checked beat,
       so a stage after L2 would shorten the room that run leaves.
     - minor
     - No stage was added after L2.
     - ``packets`` passes on the grade's RTL and final netlist (GS1)
   * - G5
     - The 40 ps skew goal leaves about 17 ps of useful skew over 1.0's 22.4
       ps.
     - note
     - Kept. No useful skew was needed, and the tree builder's own skew on the
       grade's placement is 37.1 ps.
     - Sign-off clock figures (GS1)
   * - G6
     - The grade's flow ran the pin placer on its own netlist, which moved 59
       west and east pins and changed their order, so the grade was no longer
       a drop-in for 1.0.
     - serious
     - The grade's placement script gives every signal pin the layer and
       rectangle of 1.0's final layout, from a pin table written from 1.0's
       final DEF.
     - Sign-off frozen check: failed on G1 (59 pins, 53 order changes),
       passes 4 of 4 on G2 (GS1)
   * - G7
     - ``make grade-src`` stamped every entry of ``scripts/``, folders too, so
       the bytecode folder that an own check leaves there stopped it on a
       clean clone, and with it every grade check after 1.0's in ``make
       signoff``.
     - serious
     - The grade's stamp and copy take files only.
     - ``make grade-src`` with a bytecode folder in ``scripts/`` passes
   * - G8
     - A fault build run by hand (``make grade-src ECO_PATCHES=...``) also
       rewrites 1.1's copy in ``build/eco1/src`` without the RTL patch until
       the next ``make eco-src`` or ``make grade-src``.
     - note
     - The sign-off command plants each fault in a copy of the project, so
       its runs are unaffected, and the next normal build restores both
       copies because their stamps include the patch list.
     - None needed
   * - SP1
     - The floorplan and scan check counts every DFF cell as a flop without
       scan, so plain spare flops fail the placed and final DEFs ("80 flops
       or latches have no scan input"), and a plain flop that a fix puts to
       use can never join a chain.
     - serious
     - Spare flops are SDFHx1, the design's own scan flop, with clock, scan
       enable and scan input tied low. They are created after the chains are
       stitched, and the stitcher and the floorplan and scan check leave
       cells named ``spare_*`` out, each with its reason in the script.
     - Floorplan and scan check on 2.1's floorplan, placed and final DEFs:
       pass, 8,537 scan flops in 16 chains of 533 to 534. Scan shift of 16
       chains: pass. Spare check: 0 spares in a chain (SS1)
   * - SP2
     - The rows outside the macro halos hold about 15,100 um². A 20 um grid
       clipped to them leaves 30 to 57 points by its offset, misses the
       channel between CB and CA for most offsets, and leaves logic 22 to
       31 um from a cluster.
     - serious
     - The places are computed on the free rows: one in each macro channel,
       then each at the free spot farthest from those placed. The bar is
       20 um between cell centres.
     - Spare check: every logic cell within 18.7 um of a full cluster on the
       final layout (SS1); a copy with one spare removed fails (25.6 um)
   * - SP3
     - Release 1.1's header fix needs about 16 two-input gates, more than the
       first cluster's 14, so it spans two clusters, the second up to 36 um
       away, which costs about 35 ps at SS against 2.0's +25 ps. The cluster
       had no hold delay cell.
     - serious
     - AND4x1, OR4x1 and HB1xp67 join the cluster (about 20 two-input
       gates, 2.22 um²). Spares serve paths with room, and the run record
       lists each family's slack beside the distance to the second nearest
       cluster.
     - Spare check: 40 clusters of the 18-cell mix. Run record of 2.1,
       family table: the classifier, fixed filter, lane and input families
       leave no room for a spare fix at 0.800 ns
   * - SP4
     - The floorplan check holds the 52% band on the floorplan DEF, before
       the spares exist, so a count that left 53% would pass unnoticed.
     - minor
     - The count is set in the flow's settings (40), and the spare check adds
       the spare area to the floorplan figure and holds it to 53.0%.
     - Spare check: 52.56% without and 52.95% with the spares (SS1); a
       floorplan copy over 53% fails
   * - SP5
     - The skew plan named no means, and the tree builder had given 37.1 ps
       on 2.0 against its 30 ps limit, with 24.5 ps on a layout that differed
       only in its pins.
     - minor
     - The arrivals of 2.0's tree named the causes (macro clock taps on
       balanced upper nets, about 16 ps; the builder's own spread at its
       limit, 19 ps). 2.1's tree is asked for 20 ps and each macro's clock
       buffer joins a tree net within 40 um.
     - Sign-off clock skew goal: 30.2 ps with 2.0's settings on 2.1's
       placement (SX1), 19.9 ps with 2.1's (SX2, SS1)
   * - SP6
     - The plan's reason for placing the pins at the floorplan was wrong:
       the first placement skips the pins and the chains are stitched by
       position, so 2.0's chains never saw the pin placer's pins.
     - note
     - Reason corrected: every stage's DEF and the floorplan check read the
       pins that ship.
     - Floorplan check on 2.1's floorplan DEF: pass, 0 pins misplaced
   * - SP7
     - A flop whose clock pin is tied may be reported as an unclocked
       register by the timing checks.
     - note
     - None in the plan; an early sign-off run on a placed DEF with spares
       comes before routing.
     - SP0 (early run on the first placed DEF with spares): 5 of 5 checks
       pass, none reports the spare flops. CI runs the same on every landing
   * - ME1
     - The bench holds twelve runs at most and already has twelve, so a
       directed bench run of its own for the rule fails the design and bench
       checks.
     - serious
     - The case ``longpkt`` joins the ``packets`` run in 2.2's copy, after
       that run's own case and release 1.1's bad headers, as 1.1's case did.
       Faults leave the RTL patch out, or one enable's term, with 2.2's
       model and bench.
     - ``packets`` fails on 2.1's RTL (cycle 44339, line 0 columns 4 and 5 of
       the case's first stripe) and passes on 2.2's RTL (MS1 bench) and
       final netlist (``make eco2-meet-netlist``); faults
       ``long_packet_rule_left_out``, ``long_ctu_control_taken`` and
       ``long_header_taken`` each fail it (MS1)
   * - ME2
     - The room through the header enable was taken from release 1.0 and
       left out release 1.1's fix, and 2.1 is placed anew; the last flag's
       net also feeds parser state, which gains a load and wire.
     - serious
     - The room is measured on 2.1's extracted final database before any
       cell is chosen, through each enable and through every endpoint that
       the flag's net reaches, against a budget of 45 ps for the inverter,
       60 ps for the NOR2 and 0.85 ps per um of wire; without room the
       stage stops and says that new base layers are needed.
     - MP1: header enable +206.2 ps setup at SS against a budget of 134.9
       ps, CTU enable +178.1 ps against 123.1 ps, flag endpoints +423.0 ps
       and more. After the edit (MX2): +121.0 and +124.3 ps; sign-off MS1:
       worst setup +23.8 ps at SS and hold +10.8 ps at FF, as 2.1's
   * - ME3
     - Both enables sit in the parser, so taking the cells nearest each
       enable takes both inverters and both NOR2 of one cluster, and the
       fallback is held once a cluster.
     - serious
     - The plan names the cells before the edit: the header enable takes
       ``spare_13_inv_0`` and ``spare_13_nor_0``, the CTU enable
       ``spare_36_inv_0`` and ``spare_36_nor_0``, with each cluster's buffer
       and second NOR2 as fallback; the stage stops unless the cells are
       unused and of two clusters.
     - MP1 plan; spare check on 2.2 (MS1's layout): 4 spares used in
       clusters 13 and 36, each keeping its second inverter and NOR2; every
       other spare as in 2.1
   * - ME4
     - The spare check counts a cluster as full while its 18 cells are
       present, so a used cluster still counts and the reach figure cannot
       change.
     - minor
     - A cluster with any used spare counts as partial, and the reach is
       given again for 2.2 and stated as the base's remaining coverage.
     - Spare check on 2.2: 38 full clusters, a logic cell 23.4 um from the
       nearest (20 um held for 2.1's full base); a list naming a connection
       that the layout lacks fails
   * - ME5
     - Two enables over two clusters touch nine nets, more than the plan's
       six to eight, so a goal set from the plan's text fails.
     - minor
     - The goal is the edit list's own count, nine. The router moved one
       neighbouring wire (``net742``) when it cleared its own markers
       (MX1, ten nets), so the stage holds every routed net near the edit
       as special wiring and splices only the listed nets into 2.1's DEF.
     - Sign-off frozen check and ``nets_rerouted`` goal: 9 of at most 9,
       base layers and clock tree unchanged (MS1)
   * - PW1
     - The input unit's enable flops reset synchronously, and their load
       enables are low during reset. Behind a clock gate enabled by the load
       enable alone, reset never reaches them: the ``meet`` run resets after
       three beats of a coefficient packet, the parser state survives, and
       the two resent beats write the cut word. A stripe after reset without
       a header would keep the old ``H`` and CTU slots.
     - serious
     - Every gated input group with a reset is enabled by its load enable or
       the internal reset (header, stripe, both CTU slots, parser).
     - Fault ``lp_parser_gate_without_reset`` fails ``meet`` (LS1); ``meet``
       passes on 2.3's RTL and final netlist. The same fault on the header,
       stripe or CTU slot groups is caught by no run (no locked run starts a
       stripe after a reset without a new header): a listed weakness of the
       bench
   * - PW2
     - The measures as first written saved about 4.7 to 4.9 mW against the
       5.4 mW the goal needs: the enable-flop measure counted all 417 input
       flops, and a threshold swap saves almost nothing, since the standard
       cells leak about 0.05 mW at the typical corner.
     - serious
     - Enable flops counted as about 0.3 mW, a classifier measure added,
       each measure's budget checked with the workload's activity, and the
       half-rate column delay named as the next measure.
     - Budget at synthesis (LB1) and sign-off's ``power_mw`` goal: 56.46 mW
       of at most 58.0 (LS1), so the column delay was not taken
   * - PW3
     - The flow's macro clock step joins each macro's clock pin to an ungated
       net through a buffer, so a gate in the wrapper would drive nothing;
       the gate cannot drive the pin's 25 fF within the slew limit, and it
       delays the macro clocks, which 2.1 held only 29 to 35 ps ahead against
       a 40 ps aim.
     - serious
     - The step joins the gate's clock input, with gate and buffer beside
       each macro, aimed earlier by their delay. The first layout (LX1) put
       all five gates on one upper tree net with 102 to 122 ps of slew at
       their clock inputs, so a tap buffer at the tree pin now drives each
       gate.
     - Macro gate check on the final netlist (5 of 5, and fails on a copy
       with one macro on the tree), equivalence, sign-off clocks and hold
       (LS1); hold into the macro inputs at FF 14.7 ps at the least (2.2:
       12.4 ps), with the macros 15.3 to 32.7 ps ahead of the mean at SS
       (2.2: 30.4 to 35.5)
   * - PW4
     - Gating skid entries 0 to 2 saves nothing on the workload, since they
       shift on every pop, and moves their enables onto gate pins in the
       input family, which had the least setup slack in 2.1.
     - minor
     - Skid entries 0 to 2 and the counters stay as they were; skid entry 3,
       which loads only when three beats are held, is gated by a register
       term alone.
     - Gating table of 2.2 and 2.3 (run record). The bench never fills the
       skid past three beats, so a wrong enable on entry 3 passes every run:
       a listed weakness
   * - PW5
     - The plan's power table summed to 42.2 mW against its stated 41.5 mW,
       the macros' leakage being counted twice.
     - minor
     - The macro row holds the macros' leakage; the standard cells' leakage
       is inside the other rows.
     - None needed
   * - DK1
     - The input rate was given as about 1,030 Msamples/s with 9% margin. A
       3840-column picture needs 16 stripes (15 give only 3,720 output
       columns), each of 2,160 lines and a five-line drain at 128 beats a
       line, so one lane at a beat every two cycles needs about 1,064 M
       cycles/s: 5.7% margin at 1.125 GHz and 4.7% at the goal of 990
       samples per kilocycle. The same count gives the 8K block's 9.4%.
     - minor
     - Rate and margin restated; the goal of 990 stays, since the need is
       about 946.
     - The workload run's ``in_samples_per_kcycle``: 1000 on 3.0's RTL
       (KF1) and at sign-off (KS1); the rate in the integration notes
   * - DK2
     - The plan said the fixed filter and the coefficient register run on
       both phases. ``word_en`` is the cycle after a step, and the fixed
       filter's and the output's even results load only then; with 2.3's
       read tag the coefficient register loads once a block, in the cycle
       after the step that brings the block to S0, and all four samples of
       the block's two beats read that word. A load on both phases would
       reload the same word, so a fault planted that way could never fail.
     - minor
     - The phase of each register stated (specification, "Release 3.0, the
       4K derivative"); the planted fault is the coefficient register loaded
       on the step alone, which gives the first even sample the word of two
       beats before.
     - Fault ``k4_coef_register_on_step`` fails the workload run (KS1), as
       do the column phase's other three faults and the fourth skid entry's

   * - AR1
     - The power goal of 55.8 mW counted each removed delay cell's whole
       power as saved. The sink pin and its wire still switch once a chain
       goes, now driven by the original driver, so only part of the hold
       cells' 1.05 mW comes back, and an early clock tap adds wire that
       switches every cycle.
     - serious
     - Goal set at 56.1 mW, about 0.35 mW under 2.3's 56.46 mW, and the net
       saving of each class measured before the layout work by the project's
       power run with that class's delay cells bypassed.
     - Run AB1 on 2.3's final netlist: bypassing all 6,629 delay cells saves
       0.742 mW of their own 1.046 mW (71%); scan hops 0.271 (79%),
       reference inputs 0.354 (86%), macro inputs 0.045 (23%, the macro's
       5 fF data pins still switch), register paths 0.055. Sign-off's
       ``power_mw`` on 2.4 (run AS1): 55.70 mW against the goal of 56.1. Clock taps
       for the reference registers were dropped partly for their cost (run
       AT4: clock group 5.79 to 6.02 mW)
   * - AR2
     - The reference measure's two halves worked against each other: with the
       registers allowed late, the port path leaves less hold than the 12 ps
       repair margin after extraction, and the estimate errs only on the
       wires over LB0, so no calibration of it serves both the bus and the
       rest of the block.
     - serious
     - The kit's estimate and the 12 ps margin stay; the reference registers'
       clocks within about 5 ps of the mean at FF or a few ps ahead;
       ``reference_hold_target`` stays until a routed layout without it shows
       every reference input above the margin after extraction.
     - On 2.4's tree the registers already stood within 5 ps of the mean at
       FF (stage 1 +0.5, stage 2 +2.5 ps); the hold check counts from the
       early arrival of a register at the mean to the late arrival of the
       capturing one, so the derates alone take about 14 ps. Clock taps
       asked for 15 ps ahead gave about 4 ps (run AL4) and, asked for 10 ps,
       left 129 inputs under the margin (AL7), so they were dropped. With the
       inputs' port buffers at regular threshold voltage, a layout without
       the target kept every input at least 14.9 ps above hold after
       extraction (AL6), and the target went. On the final layout (AS1) the
       global-route estimate gives every input at least 13.7 ps; after
       extraction all but ``ref_in_data[3]`` (9.6 ps) stand at 12.8 ps or
       more, and ``ref_out`` at 33.0 ps or more (own run, table in the run
       record); sign-off's worst hold at FF is that bit, +9.8 ps
   * - AR3
     - The macro tap is chosen at the tree step on placement parasitics, but
       the aim is on the routed layout, where each kind of tap reads a
       roughly constant amount more lead; without that offset the result is
       2.3's under-lead or 3.0's over-lead.
     - minor
     - The tree step aims at 40 ps less the offset of the tap kind; the macro
       hold run fails outside 30 to 50 ps; the lead is bounded by the macro
       inputs' and gate enables' setup, measured on 2.3 first.
     - On 2.3 (run AM0) the inputs had 144.4 to 249.1 ps of setup at SS and
       the gate enables 142.9 to 184.0 ps; the macro hold run with the window
       fails there (four macros at 15.3 to 25.3 ps). 2.4 tries each tree net,
       tap size and threshold voltage at the tree step with the near taps'
       routed offset of 4 ps (measured +2.4 to +8.4 ps in runs AL1 and AL2). Final
       layout (AS1): 35.9 to 38.5 ps at SS, hold into the macros at FF 17.5 ps
       or more; the own check ``ar-macro-hold`` passes
   * - AR4
     - Each stage of ``u_window.g_delay`` is its own register with three
       clock gates, so every hop crosses two gated nets and cannot be put on
       one leaf; the 362 cells would stay.
     - minor
     - The tree orders the gates' arrivals so that each stage is clocked no
       later than the stage before; otherwise the measure is dropped and the
       cells stay in the count.
     - Ordered stage by stage (runs AL3), the column delay's delay cells went
       from 300 to 543: a stage moved early makes its next hop late wherever
       the next stage cannot follow within reach. The measure is dropped; the
       final layout has 280 cells on 184 pins there (2.3: 362 on 291)
   * - AR5
     - The limits' comment gave the cell base as about 33,000, and the plan's
       area landing as 6,000 to 6,030 um2 where its own figures give 5,955
       to 5,990.
     - note
     - Both corrected in the plan and the locked limits.
     - None needed

The readers also worked through these parts of the plan and found no fault:
the line-buffer rows and schedule, the window rows of each unit, the apron,
the macro word widths and coefficient addresses, the 23-bit signed filter
sum, the band and class ranges, the alignment of blocks and CTU columns with
beat pairs, the skid-buffer depths, the macro areas and the 209 × 139 um core
at 52% utilization, pin and track counts on every edge, the port-path and L2
budgets, and the throughput of about 1999.9 samples per kilocycle.

The floorplan reader found sound: the outline arithmetic (455 rows of 3,413
sites, 51.8% and 1.500:1, 212.9 um² under the die-area goal), every macro
inside the core with all 1,905 macro pins on M4 tracks, the LB1 to PB channel
(632 flops at 56% density) and the CB to CA channel, the reference bus's
share of the M5 and M7 tracks over the west column (47 to 52% and 28 to 34%)
and in the west gap, the port budgets at every edge, the ``pipe_en`` paths,
the pin sides and layers, and the power grid. The west gap is the densest
region, at 76%.

The ECO reader found sound: the hand-mapped logic against the rule for every
value of ``H`` and ``off``, the head bits being the ``QN`` pins of the head
flops, the equivalence of the final netlist with the patched RTL, the outcome
of a bad header that cuts a coefficient packet, follows a reset or is followed
by a good one in the same line, and, with the 1.0 bench's runs traced at every
handshake, the same input and output beats in the same cycles on the 1.0 and
1.1 RTL and on both final netlists.

The grade's reader found sound, by runs in a scratch copy: the lane's 24-bit
sum against release 1.0's lane and against the specification's formula over
800,000 cycles of random and extreme inputs (0 mismatches; the sum stays
within 23 bits signed), the classifier's pair sums and coefficient address
against 1.0's over 1,000,000 cycles and, for the pair sums, a bounded proof of
three steps (the lane's bounded proof did not finish in 1,500 s), every
input acceptance, output transfer and coefficient read of all twelve bench
runs in the same cycle on the grade's RTL as on 1.1's, the register counts
(+266 a lane, -66 in C1), the copy that ``make grade-src`` writes, and the
application of all 16 fault patches to it.

The spare cell readers found sound: the cluster areas from the LVT LEF, 2.0's
start of 52.56% and the 99 um² to the band's end, tie nets of 30 to 40 pins
(the build has 42) and about 25 fF with no fanout or capacitance limit in the
kit or the SDC, dont_touch on the combinational and tie spares with the flops
left free, and leakage, IR drop and SLVT share moved by a negligible amount.

The metal-only ECO reader found sound: the rule and the gate change (every
one-beat packet that 2.1 specifies has both flags, so the enables and every
register's value are unchanged in every cycle), multi-beat packets and a
first flag while a packet is open, a reset inside a long packet, hold at FF,
scan shift, the ``[frozen]`` keep list, dont_touch on the used spares,
utilization and the mask list.

The power recovery reader found sound: the macro gating's arithmetic (the
same clock energy on every edge, whatever the chip enable) and its function
(the gate's enable covers writes, reset and scan, and the read register stays
on the core clock), the coefficient register loading only on the beat that
read, the area of five gates, setup on the macro enables, IR drop and SLVT
share, scan shift, 2.2's figures, the column delay's estimate and its area
reason, and the faults planned for each measure.

The 4K derivative's reader found sound: a beat entering the output skid buffer
on the third step after S0 (``TAIL`` = 2), the fixed filter's class held
between steps, configuration beats parsed in the off cycles, ``pix_out_ready``
falling between the two phases (only the odd phase waits, and the output skid
buffer takes at most one beat), the first cycle after reset, coefficient
writes never meeting a read, ``pix_in_ready`` one cycle after
``pix_out_ready``, 2.3's fourth input skid entry (one lane is the first
configuration that fills it), the ``badhdr`` case (it passes with no spare
beat), the locked bench's cycle, progress and unknown-value limits at half
rate (about 150,000 cycles for the longest runs against 300,000), the area
chain and the die bound (about 4,480 um² of cells at most, 4.9% over the
estimate), the west gap at 19.2 um and 98.6% with 1.0's contents, the 63 west
and 38 east pins on M4 and M6, the macros' fit at the new height, and the size
check's 72,000 cells.

The area recovery reader found sound: the lock's clocks and port budgets and
their first-match order, the same as 2.3's; the new goals, which only tighten;
the area goal's arithmetic; the scan restitch's tail rule and its handling of
the spares, for equivalence, the spare check and chains of 533 or 534; hold in
shift mode, which the layout steps time at the functional period; the 30 ps
rule for port registers and the skew goal with the reference registers at the
mean; the ``[frozen]`` list against 2.3's final DEF; and start utilization,
which the unchanged netlist keeps.
