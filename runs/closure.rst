Closure on the 52% outline
==========================

The frozen core of 184.302 x 122.850 um (51.8% at the floorplan, die
23,987.1 um²) was taken from the chosen floorplan (record "Floorplan
candidates") to SIGNOFF PASS in three layout runs and one full run. Each
class of check is listed below with the run that decided it. L1 and L2 are
sign-off runs with ``--only`` over the layout checks (everything but lock,
design, bench, coverage, mutants, faults and record), S3 is the whole run with
``--record``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - outcome
   * - sign-off timing
     - commit 2944970 (R18)
     - hold at FF -2.6 ps on ``ref_in_data[3]``, both modes. Record "Hold
       margin on the reference inputs"
   * - L1
     - commit 43ff9d4 (R19), 15 ps hold target on the reference inputs
     - every layout check passed; setup +38.0 ps, hold +6.8 ps at FF
   * - L2
     - commit 090bdc9 (R20), frozen rows and sites, CB moved (review N1, N4)
     - electrical failed, everything else passed
   * - S3
     - commit c0e3335's layout, run at dc07929 (R21), port buffers kept
     - SIGNOFF PASS, 29 checks passed

L2 failed one item::

   FAIL  electrical   12 of 13 items passed, 84 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: pix_out_ready

The placement stage had put an input buffer on every port, but ``repair_design``
and then ``repair_timing -setup`` rebuffered ``pix_out_ready``, whose path into
``pipe_en`` is the tightest port path, and left three gates on the pin
itself. The earlier layouts kept their buffer by chance. The placement script
now marks each port net and its buffer as not to be touched right after the
port buffers are placed (clock port aside), so no repair can take them out.
In R21 every port but ``core_clk`` drives or is driven by one buffer, and the
electrical check passed.

Figures by class
----------------

.. list-table::
   :header-rows: 1

   * - class
     - limit
     - L2 (090bdc9)
     - S3 (dc07929)
   * - setup at SS, func
     - >= 0
     - +26.6 ps
     - +21.7 ps
   * - hold at FF, func and shift
     - >= 0
     - +9.7 ps
     - +9.5 ps
   * - hold at SS, func and shift
     - >= 0
     - \-
     - +24.5 ps
   * - shift setup at SS
     - >= 0
     - \-
     - +2.56 ns
   * - slew, capacitance, fanout, port buffers
     - Liberty and SDC
     - failed on the port buffer
     - 13 of 13
   * - overflow and router DRC
     - none
     - 0 and 0
     - 0 and 0
   * - antennas
     - kit rules
     - no rules in the kit
     - no rules in the kit
   * - grid and static IR drop
     - 3% per rail
     - pass
     - 0.93% ``VDD``, 0.80% ``VSS``, both worst at CB
   * - port registers from the mean
     - 30 ps
     - pass
     - 7.5 ps
   * - clock skew and insertion at SS (goals)
     - 40 ps and 300 ps
     - pass
     - 22.4 ps and 204.4 ps
   * - clock pin slew at TT
     - 60 ps
     - pass
     - 33.6 ps
   * - layout DRC (judged rules)
     - 0
     - 0
     - 0, on 50 of 247 windows
   * - die area (goal)
     - at most 24,200 um²
     - 23,987 um²
     - 23,987 um²
   * - power on the workload (estimate)
     - recorded
     - 54.6 mW
     - 54.5 mW

Before the hold target, sign-off run S2 on the 40.6% outline read +13.3 ps of
setup and +2.4 ps of hold at FF, with 1.16% of IR drop. The DRC deck reads 50
of the die's 247 windows, as it does on a die of this size. 32,003 markers lie
in 13 rules that stock blocks break too and are not judged.

No violation was left for an ECO on the routed database: every class passed
on the layout as the flow built it, so no ECO stage was written.

Setup and hold at SS and FF that touch the SRAM macros rest on their
typical-only views, and power and IR drop count the macros from the
specification's figures; all of these are estimates.

Clean build and release
-----------------------

``make signoff`` on a clean clone of commit dc07929, with an empty ``HOME``,
rebuilt the block from the RTL to GDS and the hand-off views in 12 minutes
and gave the same figures as S3 (run S4). Its final DEF is byte-identical to
S3's; the GDS differs only in the merge's own header. Lines of its output::

   PASS  faults       14 of 14 items passed, 66 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS alf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   PASS sign-off run: SIGNOFF PASS (560 s)
   PASS check (5 s)
   PASS check-final (8 s)
   PASS check-unknown (2 s)
   PASS check-scan (2 s)
   PASS equiv-final (23 s)
   PASS stall (7 s)
   SIGNED OFF: the sign-off run and all 6 own checks passed

The lock check is not applicable in a clone that stands alone, since the
locked copy it compares with lies outside the repository. The stall test of
S4 (``build/alf/stall/stall_summary.txt``)::

   netlist  seed  lines  out_beats  withheld  falls  longest_lag  seconds  verdict
   rtl      1     152    18848      49.5%     3726   1            0.5      PASS
   rtl      2     152    18848      49.1%     3714   1            0.4      PASS
   final    1     152    18848      49.5%     3726   1            2.4      PASS
   final    2     152    18848      49.1%     3714   1            2.6      PASS

The scan shift check ran 570 shift cycles at 5.0 ns through all 16 chains
(16,347 checks, 0 mismatches), and the hand-off read-back passed for the
abstract with the netlist, the GDS, and each corner's Liberty and SPEF.

The release run (REL1), ``signoff run signoff/alf.toml --release`` on the
same layout in the working checkout, applied the release bars with nothing
open, and passed with the lock check included::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       14 of 14 items passed, 169 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS alf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
