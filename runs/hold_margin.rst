Hold margin on the reference inputs
===================================

On the 52% floorplan (commit 2944970's floorplan, before the hold target), the
sign-off timing check failed hold at the fast corner in both modes::

   FAIL  slack        34 of 36 items passed, 76 s
         fail hold/func/FF: -0.002562 ns (at least 0), ref_in_data[3] to
         u_ref_stage1.u_data.g_group[0].group_q[3]$_DFF_P_/D; 1 of 16935 endpoints miss

The earlier 1.5:1 layout (run S2) held by only +2.4 ps on the same kind of
path. A reference input has a minimum input delay of 0 at the mean clock
arrival, and its path is the port, one buffer and the register's D pin. Its
register is clocked 21 ps after the mean at FF, so it needs about 35 ps of
data delay (21 of skew, 8 of uncertainty, 6 of hold time). The repair steps
aim at the hold margin of 15 ps on estimated wires, and the same path read
quite differently there:

.. list-table::
   :header-rows: 1

   * - ``ref_in_data[3]`` at FF
     - global route estimate
     - sign-off extraction
   * - port net capacitance (fF)
     - 14.3
     - 6.5
   * - port and buffer delay (ps)
     - 57.6
     - 32.4
   * - register clock after the mean (ps)
     - 18.2
     - 21.0
   * - hold slack (ps)
     - +25.5
     - -2.6

The wire from the north pin runs over LB0 to the buffer in the west gap, and
the estimate gives it about twice the capacitance that extraction finds, so
the repair saw 25 ps of delay that is not there. Inside the block the worst
hold at FF after extraction was +10.3 ps (``pix_in_data[28]`` into the input
skid buffer, then scan paths between lane registers), so only the reference
inputs lose their margin.

The fix sets a hold target for those ports alone at the repair steps (clock
tree and global route): the flow's constraints give the reference inputs a
minimum input delay of -15 ps there, which the sign-off constraints do not
have. The repair then adds a delay cell where needed.

.. list-table::
   :header-rows: 1

   * - worst hold at FF (sign-off timing, ``--only slack,electrical,clocks``)
     - before (commit 2944970)
     - after (commit 43ff9d4)
   * - func and shift
     - -2.6 ps, ``ref_in_data[3]``
     - +9.5 ps
