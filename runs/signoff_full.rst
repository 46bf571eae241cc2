Full sign-off runs
==================

S1 (commit 577bdf8, 1.17:1 core) was the first whole ``signoff run
signoff/alf.toml``. Every check passed but ``record``, because no
runs/signoff.csv existed yet::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for alf: run once with --record, and commit it

S2 (commit 3ed68cb, the 1.5:1 core) ran with ``--record`` and passed, in
about nine minutes with 12 cores. Lines of its report::

   PASS  bench        14 of 14 items passed, 83 s
   PASS  gatesim      22 of 22 items passed, 426 s
   PASS  mutants      2 of 2 items passed, 519 s
           note: survivor 106 (control): ... in the logic of u_window.valid_q
           note: survivor 107 (control): ... in the logic of u_input.slot_set
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
           note: 39480 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 502 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS alf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of S2
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +13.3 / +188.8 / +251.9 ps
   * - hold slack, func, SS / TT / FF
     - +28.1 / +16.0 / +2.4 ps
   * - setup slack, shift, SS
     - +2.53 ns
   * - clock latency at SS, skew, port register skew
     - 227.4 ps, 23.9 ps, 12.0 ps
   * - clock pin slew at TT
     - 33.6 ps
   * - power on the workload run (estimate: macros typical only)
     - 54.5 mW, of which 29.0 mW in the macros
   * - static IR drop (estimate)
     - 1.16% (8.1 mV)
   * - cells in the synthesized netlist, placed cells with fill and taps
     - 30,147 and 38,674
   * - die, core
     - 212.544 x 143.100 um (30,415 um²), 208.224 x 138.780 um
   * - coverage of lines and branches, mutants caught
     - 100% and 100%; 30 of 30, and 18 of 20 in control logic

The two surviving mutants cannot change an output under the specification's
inputs: 106 drops the reset of one tag bit of the window's delay line, which
the second forced step of any reset of the minimum length clears again, and
107 drops the reset of a CTU slot's set, which no disabled CTU reads and
which every CTU control packet writes together with its enable.

Not covered by this run: the DRC deck ran on 66 of the die's 330 windows, as
it does on large dies; the macros have no layout, so DRC and LVS treat them as
their LEF pins; glitch power is left out; and 47 of 25,725 compare points of
the RTL comparison rest on random simulation rather than proof.

``make signoff`` then ran on clean clones of commits 2ad07ca and 61f605f,
rebuilding everything from the RTL. Both gave SIGNOFF PASS with the record
check within its bounds, the second with the ten planted faults caught::

   PASS  faults       10 of 10 items passed, 54 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS alf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNED OFF: the sign-off run and all 5 own checks passed
