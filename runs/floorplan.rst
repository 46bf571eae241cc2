Floorplan candidates
====================

The outline at 52% start utilization and 1.5:1 is 184.302 x 122.850 um of
core (the specification's floorplan section gives the arithmetic). At that
height CA cannot share the east edge with another macro, so PB and the
coefficient macros needed new places. We took four arrangements through
placement, placement repair, the clock tree and global route with repair, from
the same synthesized netlist (commit 1950442's RTL and synthesis) and the same
flow settings, with 4 threads each. LB0 and LB1 kept the west column in all
four, and CB faced CA across a 12.96 um channel.

.. list-table::
   :header-rows: 1

   * - run
     - PB
     - CA
   * - F1 (chosen)
     - south edge, 12.96 um east of LB1's halo, pins facing LB1 (R0)
     - east edge, read data pins ending on the centre line
   * - F2
     - north edge, 12.96 um east of LB0's halo, pins facing LB0 (MX)
     - as F1
   * - F3
     - south edge as F1, pins facing east (MY)
     - as F1
   * - F4
     - as F1
     - south-east corner

Figures are from the stage logs. Setup is the worst slack at the slow corner
with estimated wires; the overflow of the first pass is the router's count
before it reroutes.

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS ps
     - after placement repair ps
     - after global route repair ps
     - hold ps
     - first-pass overflow (tracks, edges)
     - wire length um
   * - F1
     - -43.2
     - +23.1
     - +16.9
     - +15.0
     - 519 on 352
     - 332,023
   * - F2
     - -46.1
     - +16.4
     - +23.9
     - +15.0
     - 705 on 558
     - 337,269
   * - F3
     - -81.9
     - -40.5
     - +13.8
     - +15.0
     - 363 on 317
     - 333,952
   * - F4
     - -61.1
     - +25.3
     - +21.2
     - +15.0
     - 465 on 381
     - 334,723

All four reached global route with no edge short of tracks and setup met, so
the outline works with any of them. F3 put PB's read registers on its east
side, in the filter front, and was 40.5 ps short after placement repair; the
tree's repair recovered it, but with the least margin. F2 had the longest wires
and the most overflow, since PB's channel on the north edge competes with the
clock entry and the classifier. F4 moved CA's read pins 27 um below the centre
line, away from the coefficient word register, without a gain in wire length.
We chose F1, which has the shortest wires, keeps PB's loop next to the input
and LB1, and met setup after placement repair.

The pictures are in ``runs/floorplan/`` (``south_hub.png`` is F1,
``north_hub.png`` F2, ``south_back.png`` F3 and ``south_hub_low.png`` F4),
drawn from each global-route DEF by ``make picture``'s script.

The floorplan check (``scripts/check_floorplan.tcl``) now holds the start
utilization to 52% +- 1 and the aspect to 1.5 +- 0.05, PB to the south edge
beside LB1 and CA to the east edge. On the first frozen floorplan (die
212.544 x 143.100 um) it fails::

   Utilization: 40.6% of 28897 um2 from cells and macros, 40.9% with taps (target 52% at the floorplan)
   MISS: utilization 40.6% is outside 52% +- 1 at the floorplan
   MISS: PB is not flush with the core's south edge
   MISS: PB does not face LB1 across a channel of 12.96 um and two halos

and on the new one it passes::

   Utilization: 51.8% of 22642 um2 from cells and macros, 52.1% with taps (target 52% at the floorplan)
   Outline: core 184.302 x 122.850 um, aspect 1.500:1 (target 1.5:1)
   FLOORPLAN CHECK PASSED
