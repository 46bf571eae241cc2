CI on every level (CI0 to CI9, CF1)
===================================

Until commit 558f55d the test command placed only releases 1.0, 2.0 and 2.1.
It ran ``--early`` on those three alone, and coverage and mutants on the RTL
of 1.0, 1.1 and 2.0. Releases 2.2, 2.3, 3.0 and 2.4 got their model tests and
bench runs, and nothing of their layouts. So a change to 3.0's outline or
pins, or to 2.4's tree step (reference port buffers, clock taps, the chains
stitched again), could land unchecked. The first restitch of 3.0 failed
equivalence and the first of 2.4 inverted chain 15. Local runs found both,
and CI would not have.

What CI runs now
----------------

- ``--early`` on every level. It reads the placed DEF of 1.0, 2.0 and 2.1,
  the clock tree step's DEF of 2.3, 2.4 and 3.0, and the synthesized netlist
  of the two ECOs, 1.1 and 2.2. Their layouts are edits of 1.0's and 2.1's
  routed databases, so CI can't place them.
- 2.3, 2.4 and 3.0 are laid out to the clock tree step, because their own
  layout steps are made there. Each gets the floorplan and scan check at the
  floorplan, placement and tree, the placement, macro and grid checks, the
  equivalence of the tree step's netlist with the RTL, and a scan shift
  through every chain of that netlist.
- Coverage and mutants on the RTL of 2.2, 2.3 (which 2.4 ships) and 3.0, as
  well as 1.0, 1.1 and 2.0 (which 2.1 ships).

The runner runs jobs of one level's function group or layout checks, up to
one for every two cores, each on three threads. The sources of the later
levels are copies of the earlier ones', made by four jobs in order (1.1; 2.0
and 2.1; 2.2; 2.3, 3.0 and 2.4), and each job starts once the copy it reads
has passed; a job whose copy failed reports each of its checks as failed,
not run. Releases 2.0 and 2.1 share a job, since 2.1's placement takes 2.0's
synthesized netlist. In the jobs of 2.3, 2.4 and 3.0 the tree step runs
beside the placement checks, and the tree step's checks beside each other.
The copies and 2.4's layout, the longest path, keep normal priority; the
other jobs run at a lower one.

Runs
----

======  ========  =====================================================  ======  =========
run     commit    runner                                                 checks  time
======  ========  =====================================================  ======  =========
CI0     195a877   one check after another                                23      not timed
CI1     558f55d   five groups of levels side by side                     47      23 min 38
CI2     8aa0eb2   jobs, seven side by side                               47      16 min 5
CI3     787043f   jobs, seven side by side, with a full build beside it  47      30 min 0
CI4     4c1b75c   as CI2, on an idle new machine                         47      20 min 46
CI5     9b7c457   as CI4, tree steps beside their checks                 50      21 min 1
CI6     810447c   as CI5, jobs off the longest path at lower priority    50      19 min 24
CI7     87c3e14   as CI6, jobs after their copies, four side by side     56      23 min 53
CI8     87c3e14   as CI7, seven side by side, with CS2 beside it         56      17 min 52
CI9     634024d   as CI8, with CS2's sign-off runs beside it             56      35 min 51
======  ========  =====================================================  ======  =========

Each run is ``bash .ci/run`` on a clean clone with an empty HOME, and each
passed every check. CI0 ran with three layouts and a probe run beside it, so
its 28.6 minutes of summed check time are not the runner's figure. On an idle
machine the old runner took 12.7 minutes (ACI3). CI1 used 178 minutes of CPU,
7.5 cores on average. The copy of the sources (198 s) ran alone, and the group
of 3.0 and 2.2 (1,216 s) ran alone at the end. CI2 used 169 minutes of CPU.
Its longest jobs were 2.4's layout (803 s, of which the tree step with its
macro clock trials took 491 s), 2.0 with 2.1's layout (637 s), and the function
groups with coverage and mutants (333 to 408 s each). The load average rose
to about 18 on 15 cores while six function groups ran together. CI3 ran the
final runner on commit 787043f while ``make signoff`` (run CS1) ran its
sign-off runs beside it, which took it to 30 minutes (197 minutes of CPU).

CI4 was CI2's runner on a new machine, idle, and took 20 min 46 s. The last
job to end was 2.4's layout: it waited 254 s for the sources, its tree step
took 677 s, and its checks after the tree step ran one after another for
312 s. CI5 ran that job's placement checks beside the tree step, and the
tree step's checks beside each other (128 s), but the tree step took 611 s at
a load of 17 to 18 on 15 cores, so the run took 21 min 1 s. In CI6 the other
jobs ran at a lower priority: the tree step took 444 s and 2.4's job ended
after 15.5 minutes, but 1.1's function group, which had waited for all the
sources and then for a slot, ended last at 19 min 24 s. Nine cores had stood
idle while the sources were copied (268 s). From CI7 on each job waits only
for the copy it reads. CI7 ran four jobs side by side, beside the layouts of
CS2, to try the runner, and took 23 min 53 s. CI8 ran seven side by side
beside CS2's layouts and took 17 min 52 s; the copies took 263 s in all, the
tree step of 2.4 480 s, and 2.3's function group ended last.
CI9 ran the same runner on the next commit (records only) while CS2 ran its
sign-off runs, which took it to 35 min 51 s, as in CI3.

Fault run CF1
-------------

On a development clone of 558f55d, ``make AREC=build/ar_bad
AREC_PATCHES=...`` built 2.4 with two planted faults. One took the polarity
rule out of the restitch's tail search, as in 2.4's first restitch. The
other made ``ref_in_data[7]``'s port buffer an inverter.

- ``ar-check-scan-cts`` failed with 65 mismatches, all on chain 15 at
  ``scan_out`` ("SCAN FAIL").
- ``ar-equiv-cts`` failed, with ``ref_out_data[7]`` named as the first point
  that differs.
- ``ar-check-cts`` and ``ar-early`` passed. Chain 15 still runs from
  ``scan_in[15]`` to ``scan_out[15]``, and an inverter changes no
  constraint.

Not in CI
---------

- The ECO layouts of 1.1 and 2.2. Each is an edit of its base's routed
  database (1.0's or 2.1's), which CI does not build. ``make signoff``
  builds and checks them.
- Release 3.1, whose limits are locked but which has no level yet.
