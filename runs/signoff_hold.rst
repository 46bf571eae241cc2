Sign-off hold failure (R13 to R15)
==================================

R13 was the first layout to reach GDS, and its sign-off timing run checked
slack, electrical limits and clocks in both modes at SS, TT and FF. Setup,
electrical limits and clocks passed. Hold failed at FF by 0.34 ps, on one
endpoint of the reference bus:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 85 s
           fail hold/func/FF: -0.00034 ns (at least 0), ref_in_data[7] to u_ref_stage1.u_data.g_group[0].group_q[7]$_DFF_P_/D; 1 of 16935 endpoints miss, by 0.00034 ns in all
           fail hold/shift/FF: -0.00034 ns (at least 0), ref_in_data[7] to u_ref_stage1.u_data.g_group[0].group_q[7]$_DFF_P_/D; 1 of 16925 endpoints miss, by 0.00034 ns in all
   figures: period_ns=0.8889 setup_slack_ns=0.023398 hold_slack_ns=-0.00034

The flow's own timing on the extracted layout had passed this endpoint by
1.3 ps, as its worst hold path.

Diagnosis
---------

The path is short. ``ref_in_data[7]`` enters through one input buffer and
reaches the first reference stage's flop, and the constraints take its
minimum input delay of 0 from the clock arrival at one of LB0's read
registers. Its hold slack therefore rests on the port wire, the input buffer
and the clock arrivals at the two registers. The hold repair runs on the
global routes, where the port wire was estimated at 15 fF, while extraction of
the routed wire gives 8.9 fF. The routed path is faster than the repair
counted, and the repair's hold margin of 5 ps did not cover the difference.
The two capacitances were measured with a short timing script at the time.

The fix
-------

We raised the hold margin of the repair at global route. With 10 ps (R14) the
repair added 2,278 hold buffers in its last pass, yet the same endpoint came
out at -1.2 ps in the flow's own final timing, so R14 did not go to sign-off.
With 15 ps (R15) it added 3,893, and the flow's final hold rose to +6.5 ps.
Sign-off then passed every slack, electrical and clock item:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 87 s
   PASS  slack        36 of 36 items passed, 87 s
   PASS  clocks       10 of 10 items passed, 350 s
   figures: period_ns=0.8889 setup_slack_ns=0.023558 hold_slack_ns=0.006166

The worst hold path at FF is now ``ref_in_data[28]``, where the repair made
the input buffer a delay cell and added one more::

   Fanout       Cap      Slew     Delay      Time   Description
        1    5.4684    0.0191    0.0103    0.1217 v ref_in_data[28] (in)
        1    0.3916    0.0068    0.0169    0.1386 v input2488/Y (HB1xp67_ASAP7_75t_R)
        1    0.6988    0.0084    0.0135    0.1521 v hold7873/Y (HB1xp67_ASAP7_75t_R)
                       0.0084    0.0001    0.1522 v u_ref_stage1.u_data.g_group[0].group_q[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.0062   slack (MET)

``ref_in_data[7]`` now passes at FF by 15.1 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - R13
     - R14
     - R15
   * - hold margin at global route (ps)
     - 5
     - 10
     - 15
   * - hold buffers in the last repair at global route
     - 1,381
     - 2,278
     - 3,893
   * - flow's final hold at FF (ps)
     - +1.3
     - -1.2
     - +6.5
   * - sign-off hold at FF, SS, TT (ps)
     - -0.34, \-, \-
     - not run
     - +6.2, +25.8, +15.2
   * - sign-off hold at ``ref_in_data[7]``, FF (ps)
     - -0.34
     - not run
     - +15.1
   * - flow's final setup at SS (ps)
     - +17.8
     - +18.1
     - +17.6
   * - sign-off setup at SS (ps)
     - +23.4
     - not run
     - +23.6
   * - area (um²)
     - 12,343
     - 12,395
     - 12,490

The hold fix cost 147 um² and 0.2 ps of setup in the flow's timing. The clean
rebuild (R16) gives a final layout identical to R15's. The sign-off clock
figures on R15 are a skew of 31.0 ps, a worst clock slew of 34.3 ps at TT, and
a port skew of 7.7 ps and a latency of 202.6 ps at SS. Paths into and out of
the SRAM macros rest on their typical-only timing views and are estimates.

What went unchecked
-------------------

R13's sign-off path reports were overwritten by R15's run, and the timing
script's output was not kept, so the 15 fF and 8.9 fF are as noted at the
time. We did not find
out why R14's larger margin made this endpoint worse. The sign-off run uses a
single extraction for all three corners, so the 6.2 ps left at FF does not
cover a spread of wire capacitance between corners. These runs checked
timing only. DRC, LVS, antennas, equivalence, simulation of the netlists,
power and IR drop are left to the full sign-off run.
