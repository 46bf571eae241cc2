Placement repair (R0 and R1)
============================

The first placement missed the 888.9 ps clock by 89.5 ps at SS. R0 took the
placement that the flow of commit 1dfc661 gives, still without scan chains,
and ran the design and timing repair on it with a script of its own, at SS and
FF, on placement parasitics and ideal clocks. R1 did the same in the flow, on
a new placement with the 16 scan chains stitched after the first global
placement.

The failing paths
-----------------

In R0 86 endpoints failed, the worst at
``g_lane[1].u_lane.u_l2.g_group[1].group_q[89]``. R0 kept no path report, but
R1's placement failed on 31 endpoints of the same kind, the lane's second
stage (L2) and third stage (L3). Its worst path runs from the first stage
through the last columns of the carry-save adder::

   Startpoint: g_lane[0].u_lane.u_l1.g_group[0].group_q[43]$_DFF_P_
   Endpoint: g_lane[0].u_lane.u_l2.g_group[0].group_q[31]$_DFF_P_
    42.1  469.4 v _37497_/CON (FAx1_ASAP7_75t_L)
    ...
    73.2  689.3 v _37524_/SN (FAx1_ASAP7_75t_L)
   182.9  872.2 ^ _37525_/SN (FAx1_ASAP7_75t_R)
     2.1  874.3 ^ g_lane[0].u_lane.u_l2.g_group[0].group_q[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   -55.1  806.8   library setup time
           -67.5   slack (VIOLATED)

Most of the miss sits in the last full adder, an RVT cell of the smallest size
that takes 183 ps, and in its slow edge, which raises the flop's setup time to
55 ps against 24 to 37 ps on the paths that pass. Synthesis had estimated
this logic to meet the clock, so we looked for the fix in the cells and left
the RTL alone.

The fix
-------

The timing repair did it with threshold voltage swaps and buffering. In R1 it
removed 587 buffers, inserted 137 and changed 90 cells to a faster threshold
voltage, and setup was met with 22.2 ps to spare. The worst path is now in the
fixed filter's first stage, a chain of full adders as well.

Hold was left failing on purpose. On ideal clocks the worst hold paths end at
the macros' write data pins (``u_linebuf.u_pb.u_macro/wd_in[132]`` in R0,
``u_linebuf.u_lb0.u_macro/wd_in[40]`` in R1), where the macro model asks for
a hold time of 50 ps. The early macro clocks of the clock tree stage give part
of that back. R0 tried a hold repair on ideal clocks all the same. It took
1,057 hold buffers and cost 16 ps of setup (22.4 ps to 6.2 ps), with hold
buffers on the worst setup path. The flow therefore repairs only setup before
the clock tree, and hold after it.

.. list-table::
   :header-rows: 1

   * - figure
     - R0 before
     - R0 after
     - R1 before
     - R1 after
   * - WNS at SS (ps)
     - -89.5
     - +6.2
     - -67.5
     - +22.2
   * - TNS at SS (ps)
     - -3,001.5
     - 0.0
     - -529.0
     - 0.0
   * - failing setup endpoints
     - 86
     - 0
     - 31
     - 0
   * - hold WNS at FF, ideal clocks (ps)
     - -12.1
     - +13.6
     - -14.9
     - -14.6
   * - hold buffers
     - 0
     - 1,069
     - 0
     - 13
   * - area (um²)
     - 12,046
     - 12,128
     - 12,054
     - 12,022

R0's figures after repair include its trial hold repair. Hold figures on
ideal clocks say little about the routed block, and the hold time of the
macros comes from their typical-only model, so the macro hold figures are
estimates.

What went unchecked
-------------------

R0's area before repair is not in its log. Neither run looked at the shift
mode's own constraints, since the functional constraints time the scan paths
at the functional clock, which is the harder case.
