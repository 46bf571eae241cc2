Macro clocks (R3 to R6, R9)
===========================

The five SRAM macros must be clocked ahead of the registers. Their model asks
for a hold time of 50 ps at the write data pins, and the design review found
that hold into the macros needs about 63 ps, of which an early macro clock
gives about 24 ps at FF. The flow
builds the register tree without the macros and then joins each macro's clock
pin to it, aiming 40 ps ahead of the mean register arrival at SS. With the
trial tree of R2 (latency 210.8 to 224.0 ps, skew 13.2 ps) that aim is
168.3 ps. It took several runs to get every macro near it.

What failed
-----------

R3 joined each macro's clock pin to the nearest ungated tree net within
30 um of the pin. LB0 sits in the north-west corner of the core, and no tree
net came that close, so the clock tree stage stopped.

R4 hung the pins straight on tree nets. A macro's clock
pin loads 25 fF, about as much as fifty flops, so it slowed the net it joined.
CA and LB1 arrived 15 to 27 ps after the mean register instead of ahead of
it, and the tree stage ended at -12.9 ps of setup and -56.1 ps of hold before
repair.

R5 gave each macro a buffer of its own (BUFx6f) beside its pin, with its input
on the tree net, within 40 um, whose arrival is closest to the aim less the
buffer's delay. The delay is measured and the choice made again. Three macros
came out 32 to 38 ps ahead, but within 40 um of CA and LB1 there were only
late nets::

   Macro clocks: aim 168.3 ps at the slow corner, 40.0 ps ahead of the mean
   Macro clocks: u_coef_store.u_coef_a.u_macro at 205.1 ps, 3.2 ps ahead of the mean, by macro_clock4088 from the net of clkbuf_3_1__f_core_clk/A
   Macro clocks: u_linebuf.u_lb1.u_macro at 204.4 ps, 3.9 ps ahead of the mean, by macro_clock4091 from the net of g_lane\[1\].u_fixed.u_stage1.g_group\[0\].u_cg.u_icg/CLK

R6 widened the reach to 50 um, and all five macros came 25.6 to 35.6 ps
ahead. R8 then moved the reference bus buffers (see the record of the
global-route overflow), which changed the placement and the tree, and CA was
again only 4.3 ps ahead while CB was 46.4 ps ahead.

The fix
-------

R9 widened the reach to 70 um, which the flow keeps. Every macro now finds a
net near the aim::

   Macro clocks: u_coef_store.u_coef_a.u_macro at 181.6 ps, 26.6 ps ahead of the mean, by macro_clock3995 from the net of clkbuf_leaf_22_core_clk/A
   Macro clocks: u_coef_store.u_coef_b.u_macro at 178.9 ps, 29.4 ps ahead of the mean, by macro_clock3996 from the net of clkbuf_2_3__f_core_clk/Y
   Macro clocks: u_linebuf.u_lb0.u_macro at 168.5 ps, 39.8 ps ahead of the mean, by macro_clock3997 from the net of clkbuf_2_1__f_core_clk/Y
   Macro clocks: u_linebuf.u_lb1.u_macro at 180.1 ps, 28.1 ps ahead of the mean, by macro_clock3998 from the net of clkbuf_leaf_21_core_clk/A
   Macro clocks: u_linebuf.u_pb.u_macro at 166.2 ps, 42.0 ps ahead of the mean, by macro_clock3999 from the net of clkbuf_2_2__f_core_clk/Y

The clean rebuild (R16) gives the same five lines.

.. list-table::
   :header-rows: 1

   * - run
     - hookup
     - macros ahead of the mean (ps)
     - WNS, hold after the tree (ps)
     - WNS, hold after repair (ps)
   * - R3
     - tree net within 30 um
     - failed at LB0
     - \-
     - \-
   * - R4
     - pin on a tree net
     - CA and LB1 15 to 27 late
     - -12.9, -56.1
     - +15.4, +5.3
   * - R5
     - own buffer, 40 um
     - 3.2 to 37.6
     - -6.5, -41.0
     - +14.7, +5.5
   * - R6
     - own buffer, 50 um
     - 25.6 to 35.6
     - -6.5, -40.7
     - +15.1, +5.5
   * - R8
     - own buffer, new placement
     - 4.3 to 46.4
     - -9.5, -42.5
     - +15.1, +5.8
   * - R9
     - own buffer, 70 um
     - 26.6 to 42.0
     - -16.7, -34.4
     - +15.4, +5.8

The hold figures after the tree say little about the macros. Most of the hold
misses at that point end at the scan inputs of flops (316 of 366 in R6), which
the hold repair fixes with delay cells. On the final layout the sign-off
timing run (R15) finds these paths at the macros:

.. list-table::
   :header-rows: 1

   * - paths
     - worst slack (ps)
     - corner
   * - hold into a macro (``u_linebuf.u_pb.u_macro/wd_in[2]``)
     - +18.9
     - FF
   * - setup into a macro (``u_coef_store.u_coef_b.u_macro/addr_in[1]``)
     - +184.7
     - SS
   * - setup from a macro to its read register
     - +608.2
     - SS

Every figure in this record that involves a macro rests on the typical-only
timing view of the fakeram models and is an estimate, including the macro
clock arrivals, which depend on the 25 fF of the clock pin.

What went unchecked
-------------------

The lead is set and measured at SS on placement parasitics only. After
routing we looked at the earliest macro alone (PB at 144.9 ps against 243.7 ps
for the latest register, at SS), not at each macro's lead, and the lead at FF
was not measured. The logs of R3 and R4 were not kept, so their figures are
as noted at the time.
