CI on every level (CI0 to CI2, CF1)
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

The runner copies every level's sources in one make while 1.0's checks start.
It then runs jobs of one level's function group or layout checks, longest
first, up to one for every two cores, each on three threads. Releases 2.0
and 2.1 share a job, since 2.1's placement takes 2.0's synthesized netlist.

Runs
----

======  ========  =====================================================  ======  =========
run     commit    runner                                                 checks  time
======  ========  =====================================================  ======  =========
CI0     195a877   one check after another                                23      not timed
CI1     558f55d   five groups of levels side by side                     47      23 min 38
CI2     8aa0eb2   jobs, seven side by side                               47      16 min 5
CI3     787043f   jobs, seven side by side, with a full build beside it  47      30 min 0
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
