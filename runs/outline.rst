Outline: 1.17:1 at 52% against 1.5:1 at 40.6%
=============================================

The first floorplan sized the core from the synthesized area at the planned
start utilization of 52%. The cell area came in at 5,302 um² with scan flops,
against the plan's estimate of 8,000 to 8,700 um², so the core needed only
22,550 um². The east column stacks PB (46.8 um) over CA (84.0 um) with the
output pins between them, which needs 138.8 um of height, and at that height
52% gave a core of 162.5 x 138.8 um, an aspect of 1.17:1 against the
specification's "about 1.5:1". The floorplan script printed::

   Outline: cells 5301.8 um2, macros 6423.9 um2, core 22549.5 um2 at 52%
   Outline: 122.6 um tall for 1.5:1, 138.8 um for the east column

Both targets cannot hold at once. We built both outlines from the same RTL and
flow (commit 577bdf8 for 1.17:1, R16; the 1.5:1 trial R17 in a work tree of
that commit with the core width set to 1.5 times the height) and ran the
sign-off timing checks on each.

.. list-table::
   :header-rows: 1

   * - outline
     - core (um)
     - utilization at floorplan
     - setup at SS (ps)
     - hold at FF (ps)
     - skew (ps)
     - latency at SS (ps)
   * - 1.17:1 (R15, R16)
     - 162.5 x 138.8
     - 52.0%
     - +23.6
     - +6.2
     - 31.0
     - 202.6
   * - 1.5:1 (R17)
     - 208.2 x 138.8
     - 40.6%
     - +13.3
     - +2.4
     - 23.9
     - 227.4

Both close timing. We kept the 1.5:1 outline (commit 3ed68cb), because the
outline is the target that is fixed at RTL freeze and that the SoC floorplan
plans around, while 52% was the start from which the plan sized it. The lower
utilization leaves more tracks for the reference bus, which was the reason
for the 52% start. The floorplan check now holds the aspect to 1.5 +- 0.05 and
the utilization to at most 52% + 2, and was seen to fail on the 1.17:1
floorplan::

   Outline: core 162.486 x 138.780 um, aspect 1.171:1 (target 1.5:1)
   MISS: core aspect 1.171:1 is outside 1.5:1 +- 0.05

The start utilization of 40.6% stays listed as a departure from the 52% of
the specification. The hold margin at FF is thinner on the wider core (2.4 ps
on the reference bus inputs) and was not tuned further.
