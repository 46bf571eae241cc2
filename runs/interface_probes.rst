Input handshake probes (IP1)
============================

Run IP1 is ``make probe-ready`` on the RTL of this repository (two lanes) and
on release 3.0's copy (one lane, ``build/alf_4k/src``), each in the simulator
at zero delay. The bench (``tb/probes/alf_probe_tb.sv``) plays a scripted
stream, changes its inputs an eighth of a cycle after a rising edge and
samples an eighth of a cycle before the next. The script writer
(``tb/probes/probe_ready.py``) builds the beats with the reference model's
helpers, runs three passes per copy, and fails if a run does not finish or
gives no figure. Six simulations took 4.6 minutes with the copy's sources
made first. The full tables are in ``build/probes/ready/ready.txt``. No
netlist was run.

The run measured three things that the interface notes left open or stated
loosely, and the notes now give the rule for each (Handshake, "New stripe and
the drain", "Reset and transfers").

Ready after reset
-----------------

E is the edge at which the internal reset ends. At both lane counts, with
``pix_out_ready`` high, a beat offered through the reset was taken at E+1,
for 8, 9 and 20 cycles of reset, with the release just after an edge or late
in the cycle, from power-up, from an idle input and from inside a line. With
``pix_out_ready`` low until just after E+3 the first beat was taken at E+5.
In the RTL the ready register follows ``pix_out_ready`` during reset, and
``pix_in_ready`` is that register with the internal reset masked off.

Drain
-----

t is the edge that takes a stripe's last sample beat, and the drain figure is
the first edge after t with ``pix_in_ready`` high just before it. The next
stripe's header, offered from t on, was taken at exactly that edge in every
run. H = 16, 24, 136 and 152 and ``off`` = 0 and 64 gave the same figures.

=====  =======================  ====  ============
lanes  beats ahead of the last  runs  drain
=====  =======================  ====  ============
2      0                        15    658
2      1                        65    658 to 659
1      0                        10    1309
1      1                        2     1310 to 1311
1      2                        18    1310 to 1313
1      3                        50    1311 to 1315
=====  =======================  ====  ============

These are the runs with ``pix_out_ready`` high before every edge after t. The
worst, 659 and 1315, came with ``pix_out_ready`` low for the one cycle just
before t. The drain is 638 padded beats, 13 steps from the input register to
the lanes and the lane tail (4 steps at two lanes, 2 at one), a step a cycle
at two lanes and one every two cycles at one, plus the cycle from the input to
the last beat's entry and one for the ready register. Two-lane runs never
held more than two beats in the input buffer, so at most one waited ahead of
the last. The notes give 660 and 1,315 as the bound.

Coefficient packet cut by reset
-------------------------------

The fifth beat of a coefficient packet is taken at edge t and ``core_rst_n``
falls just after edge t+d for 8 cycles. Whether the word was written was read
from the coefficient macros' models, and agreed with their write pins in
every run.

=====  =========================  ============  ====  ====  ====  ==========
lanes  packet                     beats ahead   d=-2  d=-1  d=0   d=+1 to +4
=====  =========================  ============  ====  ====  ====  ==========
2      alone between stripes      0             lost  W     W     W
2      behind a held sample beat  1             lost  lost  W     W
1      alone between stripes      0             lost  W     W     W
1      behind a held sample beat  2             lost  lost  lost  W
=====  =========================  ============  ====  ====  ====  ==========

``pix_out_ready`` held high, or low for 20 cycles after the fifth beat, gave
the same results. The parser takes a configuration beat at the head of the
input buffer in every cycle outside reset, so the word is written at edge
t+q+1 with q beats ahead of the fifth, and at most two (beats 3 and 4 of the
packet) can wait there. A packet whose fifth beat was taken more than one
cycle before ``core_rst_n`` fell was therefore written in every case.

Not run: netlists, offsets outside -2 to +4, and more than one beat ahead of a
stripe's last beat at two lanes, which no pattern of holds or configuration
beats in these runs produced.
