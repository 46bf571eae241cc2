First synthesis and the choice of LANES
=======================================

Both sizes of the design were synthesized at the slow corner (SS, LVT, RVT
and SLVT libraries) with registers kept and the RTL's clock gates untouched,
from commit 1dfc661 (``make synth``, and ``make synth LANES=1
BUILD=build/alf-lanes1``).

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area (um², with macros)
     - throughput (samples per kilocycle)
   * - 2
     - 30,152
     - 8,071
     - 10,985.6
     - 1999 (bench run workload)
   * - 1
     - 23,517
     - 7,018
     - 9,968.4
     - 1001 (a short stripe of our own, ready always high)

Both counts lie below the plan's 50,000, and 2 lanes come nearer, so
``LANES`` stays 2 and the locked throughput goal of 1980 stands. The plan's
estimate of 8,000 to 8,700 um² of standard cells came out at 4,713 um²
(5,302 um² once the flops are swapped to scan flops), because the lanes'
multipliers compress to carry-save form inside one stage and the line buffers
hold the window rows, so few registers are duplicated.

The smaller design changes the outline. At 52% the core needs 22,550 um².
The east column stacks PB (46.8 um) over CA (84.0 um) with the output pins
between them, which fixes the height at 138.8 um, so the core is 162.5 x
138.8 um, an aspect of 1.17:1 against the specification's "about 1.5:1". A
1.5:1 core of that height would be 208 um wide at 41% utilization. We kept the
52% start and list the aspect as open.
