Global-route overflow (R7 and R8)
=================================

The reference bus crosses the block from north to south in the west column.
Its 513 inputs lie on the north edge over LB0 and its 513 outputs on the south
edge under LB1, at the same x, so that every bit can run straight down over
the macros to its two register stages in the gap between them. R7 was the
first run of the flow through global route, and the router could not fit the
bus's wires at the corners of LB1 and LB0.

What failed
-----------

After the first routes 43,955 tracks overflowed on 10,141 gcell edges, and the
router's extra passes brought that down to 501 tracks on 456 edges. The
router accepts this, since every such edge still has free tracks within the
25% kept back for detailed routing, and R7 went on and wrote its database. M6 carried 367 of
the 501::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              401455         61206           15.25%             2 /  0 / 59
   M6              372580        105282           28.26%             2 /  0 / 367
   Total          2808858        662193           23.58%             6 /  3 / 501

The tightest gcell was at (33.1, 0.0) to (35.3, 2.3) um, by the south-east
corner of LB1. Timing on the global routes showed the same wires. Sixty pins
broke the 320 ps slew limit, all of them outputs of the bus's input buffers
and data pins of the first reference stage, and setup failed by 25.6 ps. The
repair after global route left 435 tracks over on 425 edges, and a bus output
whose last buffer drove 33 fF still failed setup::

   Startpoint: u_ref_stage2.u_data.g_group[1].group_q[97]$_DFF_P_
   Endpoint: ref_out_data[97] (output port clocked by core_clk)
        1   33.0  191.4   93.7  590.4 ^ output3338/Y (BUFx2_ASAP7_75t_SL)
                  226.7   44.8  635.2 ^ ref_out_data[97] (out)
                              -13.8   slack (VIOLATED)

Diagnosis
---------

LB0 and LB1 have no rows under them, so the placer put the port buffers of
the bus at the nearest rows east of the macros. Every bit then ran from its
pin to a buffer east of the macro and back west to its register in the gap,
and those wires filled the tracks at the macro corners.

The fix
-------

R8 moves the buffers after placement. Each input buffer of the bus goes to the
middle of its loads, and each output's buffers and inverters go to the
register that drives them. The legalizer then finds them sites in the west
gap. R8 moved 2,030 buffers and inverters. The flow now also stops on any
global-route overflow, before and after the repair, instead of accepting it.

.. list-table::
   :header-rows: 1

   * - figure
     - R7
     - R8
   * - overflow after the first routes (tracks on edges)
     - 43,955 on 10,141
     - 690 on 534
   * - overflow after the router's passes
     - 501 on 456
     - 0
   * - overflow after repair
     - 435 on 425
     - 0
   * - global-route wire length (um)
     - 455,204
     - 349,696
   * - routing demand, all layers
     - 23.6%
     - 17.6%
   * - pins over the slew limit at global route
     - 60
     - 0
   * - WNS, TNS at SS at global route (ps)
     - -25.6, -60.0
     - +10.8, 0.0
   * - WNS, TNS at SS after repair (ps)
     - -13.8, -13.8
     - +10.8, 0.0
   * - hold at FF after repair (ps)
     - +7.7
     - +7.6
   * - area after repair (um²)
     - 12,345
     - 12,352

R8 also started from a new placement and tree, so the timing figures are not
the effect of the buffer move alone.

What went unchecked
-------------------

No run of the stop against a congested layout is recorded, so it has not been
seen to fail. Whether the detailed router could have finished R7's routes was
not tried, since the overflow alone was reason enough to move the buffers.
