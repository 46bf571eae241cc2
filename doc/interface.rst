Likasi-ALF interface notes
==========================

Likasi-ALF sits in the luma path between the deblocking filter on its west
side and the write-back on its east side. It takes one beat of two adjacent
samples per cycle, deblocked and pre-deblocking together, with its
configuration packets in the same stream, and returns the filtered beats in
the same order. The memory fabric's reference-fetch bus crosses the block from
north to south in two register stages that take no part in filtering. Every
port except the reset is timed to ``core_clk``. The filter arithmetic is given in the
Likasi-ALF specification, and these notes cover what an integrator sees at the
ports.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - edge
     - clock
     - budget in ``func``
     - budget in ``shift``
   * - ``core_clk``
     - in
     - 1
     - north, centre
     - (clock)
     - n/a
     - n/a
   * - ``core_rst_n``
     - in
     - 1
     - west
     - asynchronous
     - 356 ps
     - 2.0 ns
   * - ``pix_in_valid``
     - in
     - 1
     - west
     - ``core_clk``
     - 355 ps
     - 2.0 ns
   * - ``pix_in_ready``
     - out
     - 1
     - west
     - ``core_clk``
     - 355 ps
     - 2.0 ns
   * - ``pix_in_data``
     - in
     - 40
     - west
     - ``core_clk``
     - 355 ps
     - 2.0 ns
   * - ``pix_in_side``
     - in
     - 3
     - west
     - ``core_clk``
     - 355 ps
     - 2.0 ns
   * - ``pix_out_valid``
     - out
     - 1
     - east
     - ``core_clk``
     - 355 ps
     - 2.0 ns
   * - ``pix_out_ready``
     - in
     - 1
     - east
     - ``core_clk``
     - 355 ps
     - 2.0 ns
   * - ``pix_out_data``
     - out
     - 20
     - east
     - ``core_clk``
     - 355 ps
     - 2.0 ns
   * - ``ref_in_valid``
     - in
     - 1
     - north
     - ``core_clk``
     - 445 ps
     - 2.0 ns
   * - ``ref_in_data``
     - in
     - 512
     - north
     - ``core_clk``
     - 445 ps
     - 2.0 ns
   * - ``ref_out_valid``
     - out
     - 1
     - south
     - ``core_clk``
     - 445 ps
     - 2.0 ns
   * - ``ref_out_data``
     - out
     - 512
     - south
     - ``core_clk``
     - 445 ps
     - 2.0 ns
   * - ``scan_en``
     - in
     - 1
     - west
     - ``core_clk``
     - 356 ps
     - 2.0 ns
   * - ``scan_in``
     - in
     - 16
     - west
     - ``core_clk``
     - 356 ps
     - 2.0 ns
   * - ``scan_out``
     - out
     - 16
     - east
     - ``core_clk``
     - 356 ps
     - 2.0 ns

The budget is the largest external delay that the neighbour may take, as an
input or output delay measured from the mean arrival of ``core_clk`` at the
block's registers. The smallest external delay is 0 ps. In ``func`` the period
is 888.9 ps (1.125 GHz), and ports other than ``pix_*`` and ``ref_*`` get 40%
of it. In ``shift`` (200 MHz, ``scan_en`` high) every port gets 40% of the
5 ns period.

The reference bus pins lie at the west end of the north and south edges, on M5
and M7, in the neighbours' bit order: ``ref_*_valid`` first, then data bits 0
to 511 from west to east. Bit i of ``ref_out_data`` is at the same x as bit i
of ``ref_in_data``, so each bit runs straight down. Scan chain i runs from
``scan_in[i]`` to ``scan_out[i]``.

Sample stream
-------------

Handshake
^^^^^^^^^

Both streams use valid and ready:

- A beat transfers at a rising edge of ``core_clk`` at which valid and ready
  are both high. Nothing transfers at any other edge.
- Once ``pix_out_valid`` is high, it stays high with ``pix_out_data``
  unchanged until the beat is taken.
- ``pix_in_ready`` is a register output and does not depend on
  ``pix_in_valid``. The block takes a beat whenever both are high, so the host
  may lower ``pix_in_valid`` between beats at the cost of throughput only.
- ``pix_in_ready`` is low in the cycle after any cycle in which
  ``pix_out_ready`` is low. It therefore falls at most one cycle after
  ``pix_out_ready``, inside the specification's bound of three cycles.
- ``pix_in_ready`` is also low in every cycle of the internal reset, and from
  the cycle after a stripe's last beat is taken until the stripe's drain ends.

With ``pix_out_ready`` held high the block takes one sample beat per cycle,
which is two samples per cycle. Each configuration beat costs one cycle, and
the drain after each stripe costs at least five lines (640 cycles).

Integration requirement on ``pix_out_ready``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The write-back must not make ``pix_out_ready`` depend on ``pix_out_valid``.
It must be able to raise ready while no output is pending. The first output
beat of a stripe needs more than five lines of input (lines 0 to 4 and part
of line 5), and ``pix_in_ready`` follows ``pix_out_ready`` low within one cycle.
A write-back that waits for valid before it raises ready therefore holds
input ready low, no input arrives, and no output ever becomes valid. Both
sides deadlock after reset and at the start of every stripe. The same can
happen between lines, if ready is dropped while the four apron beats, which
give no output, pass the last stage. The write-back may lower ready at any
time for back-pressure, as long as it raises it again without waiting for
valid.

Beat formats
^^^^^^^^^^^^

A stripe is 256 columns wide and ``H`` lines tall. An input line is 128 beats,
left to right, and beat k carries stripe columns 2k and 2k+1. Columns 0 to 3
and 252 to 255 are the apron, supplied by the host (padded at the picture's
left and right edges).

.. list-table:: Input sample beat (``pix_in_side[0]`` = 0)
   :header-rows: 1

   * - ``pix_in_data`` bits
     - content
   * - 9:0
     - deblocked sample, column 2k
   * - 19:10
     - deblocked sample, column 2k+1
   * - 29:20
     - pre-deblocking sample, column 2k
   * - 39:30
     - pre-deblocking sample, column 2k+1

.. list-table:: Sideband
   :header-rows: 1

   * - ``pix_in_side`` bit
     - sample beat
     - configuration beat
   * - 0
     - 0
     - 1
   * - 1
     - first beat of the stripe (line 0, beat 0)
     - first beat of a packet
   * - 2
     - last beat of the stripe (line H-1, beat 127)
     - last beat of a packet

A one-beat packet has bits 1 and 2 both set (``pix_in_side`` = 7).

.. list-table:: Output beat
   :header-rows: 1

   * - ``pix_out_data`` bits
     - content
   * - 9:0
     - filtered sample, even column
   * - 19:10
     - filtered sample, odd column

A stripe gives ``H`` lines of 124 output beats, columns 4 and 5 first and 250
and 251 last, in input order and with no marker. The write-back counts beats
to find lines and stripes. Output row c is produced while input line c+5
arrives, so the last five rows of a stripe leave during the drain that follows
its last input beat. The block never flushes a partly sent stripe.

Configuration
-------------

Packets
^^^^^^^

Packets travel between sample beats, inside lines or between them, and are
applied in stream order. The first beat of a packet carries its type in
``pix_in_data[3:0]``. Unused bits are ignored, and a packet of any other type
is read up to its last beat and ignored.

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - beats
     - first beat fields (``pix_in_data``)
   * - 1
     - stripe header
     - 1
     - height ``H`` [17:4], offset ``off`` [24:18]
   * - 2
     - CTU control
     - 1
     - for CTU column j = 0, 1, 2: enable [4+4j], set [7+4j:5+4j]
   * - 3
     - coefficient word
     - 5
     - set [6:4], class [11:7]

``H`` is a multiple of 8 from 16 to 8192. ``off`` is the picture column of the
stripe's first output column (stripe column 4), modulo 128, and is a multiple
of 4. Output column x (4 to 251) lies in CTU column
``j = ((x - 4) + off) >> 7``. With ``off`` = 64, for example, output beats 0
to 31 of a line are in CTU column 0, beats 32 to 95 in column 1 and beats 96
to 123 in column 2.

Beats 2 to 5 of a coefficient packet carry the 160-bit class filter, 40 bits
each in ``pix_in_data[39:0]``, low bits first (beat 2 holds bits 39:0).

.. list-table:: Class filter word
   :header-rows: 1

   * - bits
     - field
   * - 8i+7 : 8i (i = 0 to 13)
     - coefficient ``c_i``, two's complement
   * - 113+2i : 112+2i (i = 0 to 13)
     - clip index ``k_i``
   * - 159:140
     - ignored

The host must send each packet with the number of beats and the flags given
above, keep
every stripe to ``H`` × 128 sample beats with its first and last flags, and
keep ``H`` and ``off`` in range. The block still handles these departures
as the specification states: a coefficient word is written when the fifth
beat of its packet is parsed, so a shorter packet writes nothing and beats
after the fifth are ignored up to the last flag; a first flag while a packet
is open starts a new packet; a configuration beat without a first flag outside
a packet is dropped; and a sample beat without the first-of-stripe flag
outside a stripe is dropped. The outcome of anything else is not specified.

State
^^^^^

.. list-table::
   :header-rows: 1

   * - state
     - size
     - written
     - used
     - after reset
   * - stripe height ``H``
     - 14 bits
     - when a stripe header is parsed
     - from the first beat of the next stripe
     - 8192
   * - stripe offset ``off``
     - 7 bits
     - with ``H``
     - with ``H``
     - 0
   * - CTU slot 0 (even CTU rows)
     - 3 × (enable, 3-bit set)
     - by a CTU control packet, see below
     - by samples whose centre row is in an even CTU row
     - all disabled, set 0
   * - CTU slot 1 (odd CTU rows)
     - as slot 0
     - as slot 0
     - by samples whose centre row is in an odd CTU row
     - all disabled, set 0
   * - coefficient store
     - 256 words of 140 bits
     - address ``set*32 + class``, when the packet's last beat is parsed
     - by each sample at its coefficient read
     - not cleared

The stored header and both slots hold their values from stripe to stripe
until a packet replaces them, so a stripe sent without a new header uses the
last one. CTU row n holds lines 128n to 128n+127. A CTU control packet parsed
while the last sample beat taken is of line r is written into the slot of CTU
row ``floor(r/128) + 1``, where r is -1 between stripes. Each output sample
takes its enable and set from the slot of its centre row's CTU row, as the
slot stood when the sample's input beat (of line c+5) was taken. Classes 25 to
31 can be written but are not read. A disabled CTU passes the deblocked
sample through at the same latency.

A normal stripe of ``H`` = 152 is sent as follows: the coefficient packets of
the sets it uses, a stripe header, the CTU control for row 0, lines 0 to 127
with the CTU control for row 1 placed after the last beat of line 4 and
before line 128, then lines 128 to 151. The block returns 152 × 124 beats.

Where requests meet
-------------------

Packets of one kind
^^^^^^^^^^^^^^^^^^^

Two packets that write the same state take effect in stream order, and the
later one wins. For example, two stripe headers sent before a stripe leave the
second in force, and two coefficient packets to the same set and class leave
the second word.

Configuration beats inside lines
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A configuration beat may sit between any two sample beats of a line. The
pipeline holds for one cycle while the parser takes it, and the packet applies
in stream order, after the sample beats before it and before those after it.
For example, a coefficient packet placed between beats 63 and 64 of line 12
costs five cycles, and a stripe header in the middle of line 20 is stored but
changes nothing until the next stripe's first beat.

CTU control timing
^^^^^^^^^^^^^^^^^^

The legal window for the control of CTU row n is after the last beat of line
128n-124 and before the first beat of line 128n. The control of row 0 is sent
before the stripe's first beat. A packet in the window lands in the slot of
row n after every beat of row n-2, which shares that slot, has been taken.

An early packet for row n, parsed after the first beat of line 128n-128 but
before the end of line 128n-124, overwrites the slot that row n-2 still reads.
For example, the control of row 2 parsed after the last beat of line 129 is
written into slot 0 at once, and the beats of lines 130 to 132 then give
centre rows 125 to 127 of row 0 the enables and sets of row 2. A packet
parsed before line 128n-128 lands in the slot of row n-1 and replaces that
row's control. A late packet, parsed after the first beat of line 128n, lands
in the slot of row n+1, and row n keeps the control of row n-2. If it comes
before the end of line 128n+4, it also changes the control of the last centre
rows of row n-1.

Coefficient writes and samples in flight
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A sample reads its word when its block reaches the coefficient read, a fixed
number of beats after its input beat. A write changes the word when its last
beat is parsed. A sample whose read comes before that gets the old word, and
one whose read comes after gets the new word, even if its input beat was taken
before the packet. In output order, the samples of that set and class switch
from the old word to the new once, somewhere among the samples in flight when
the packet was parsed.

The switch point depends on the pipeline depth, so the host writes in
mid-stripe only to a set that no CTU in flight uses. In practice this is a set
that no enabled CTU of the current centre row's CTU row, or of the row before
it, names. For example, if row 0 uses sets 0 and 1 and row 1 uses sets 2 and
3, the host can load set 4 for row 2 at any point before line 256. If it
rewrote set 3 in the middle of line 140 instead, the CTUs of set 3 would
filter part of centre row 135 with the old word and the rest with the new
one.

A write between stripes is used by the whole next stripe and by none of the
previous one.

New stripe and the drain
^^^^^^^^^^^^^^^^^^^^^^^^

After a stripe's last beat the block drains five lines of padded rows and runs
on until the stripe's last output beat has left the pipeline. ``pix_in_ready``
stays low from the cycle after the last beat is taken until the drain ends,
and the next stripe's header, packets and first beat wait at the input. Every
packet sent between stripes is therefore parsed after the last sample of the
previous stripe has read its coefficients. For example, a coefficient write
sent right after a stripe of ``H`` = 16 that changes a word used by that stripe
and the next leaves the first stripe with the old word throughout and gives
the second the new word throughout.

Reset and transfers
^^^^^^^^^^^^^^^^^^^

``core_rst_n`` is active low and may be asserted and released asynchronously.
It passes through a two-flop synchronizer, so the internal reset is active
from the second rising edge after ``core_rst_n`` falls to the second rising
edge after it rises. While it is active, ``pix_in_ready`` and
``pix_out_valid`` are low in every cycle and no beat transfers on either
stream. In the two cycles between the fall of ``core_rst_n`` and the internal
reset both streams still run. Beats accepted in those cycles are lost with
the rest of the data in flight, which includes the input buffer, the packet
being parsed and every output not yet taken.

The minimum assertion of ``core_rst_n`` is 8 cycles. Two of them cover the
synchronizer, whose asynchronous input can be caught a cycle late at either
end. During the internal reset ``pipe_en`` is forced high, so that every
clock-gated register sees reset edges, and the remaining cycles leave time for
``pipe_en`` to rise, for the clock gates to open and for the gated control
registers to clear.

.. list-table:: State after reset
   :header-rows: 1

   * - state
     - value
   * - stripe header
     - ``H`` = 8192, ``off`` = 0
   * - CTU slots
     - all CTUs disabled, set 0
   * - coefficient store
     - kept as written before the reset
   * - input
     - discarding, see below
   * - reference stages
     - not affected

After the internal reset ends, the input takes and discards every beat until
one has ``pix_in_side[1]`` set, which is a stripe's first beat or a packet's
first beat. The beats of a stripe or packet cut by the reset cannot be placed.
The host then resends the stripe header, the CTU control for row 0 and the
stripe from line 0. The write-back drops its partial stripe and restarts
its count at the resent stripe. Coefficient words written before the reset
stay in the store, but a coefficient packet cut by the reset, or one whose
fifth beat was still in the four-beat input buffer, may not have been written
and is resent. For example, if the host still sends a few beats of the cut
stripe and the tail of a coefficient packet after the reset, all of them are
discarded, and the block starts again at the next stripe header.

Reference bus
-------------

``ref_out_valid`` and ``ref_out_data`` in cycle t+2 are ``ref_in_valid`` and
``ref_in_data`` of cycle t, a delay of exactly two cycles. The bus has no
ready. Each data stage loads only with a valid beat, so ``ref_out_data`` holds
the last valid beat's data while ``ref_out_valid`` is low. For example, valid
beats in cycles 10 and 11 leave in cycles 12 and 13, and ``ref_out_data``
keeps the beat of cycle 11 from cycle 13 until the next valid beat arrives.

The stages are not reset. They carry the fabric's beats through a reset of
this block, and ``ref_out_valid`` is low two cycles after ``ref_in_valid`` is
low, which is also how the stages settle after power-up.

Scan
----

``scan_en`` is held low in ``func``. While it is high, every macro chip enable
is low and every clock gate is open. After shift the block's flops, the
reference stages included, hold scan data, and ``core_rst_n`` must be asserted
for at least 8 cycles before functional traffic resumes.
