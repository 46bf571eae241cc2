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

Release 2.0 runs ``func`` at 800 ps (1.25 GHz). The ``pix_*`` and ``ref_*``
budgets stay as in the table, and the other ports get 40% of 800 ps (320 ps).
Everything else in these notes holds for it unchanged: pins, handshakes, the
packets and their rules, the latency of each beat and every meeting point
below.

The reference bus pins lie at the west end of the north and south edges, on M5
and M7, in the neighbours' bit order: ``ref_*_valid`` first, then data bits 0
to 511 from west to east. Bit i of ``ref_out_data`` is at the same x as bit i
of ``ref_in_data``, so each bit crosses the block from north to south. Scan
chain i runs from ``scan_in[i]`` to ``scan_out[i]``.

The outline is frozen at a die of 188.622 x 127.170 um (core 184.302 x
122.850 um). The reference bus pins span x = 2.2 to 34.9 um, ``core_clk``
enters at the centre of the north edge, the sample inputs, reset and scan
inputs lie on the west edge between the two line-buffer macros, and the
sample outputs and scan outputs on the east edge above CA. The exact pin
positions are in the abstract (LEF), and the Likasi-ALF integration notes
give them by edge.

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
- With ``pix_out_ready`` high, ``pix_in_ready`` is high from the first cycle
  after the internal reset ends.

The bench checks both bounds on ``pix_in_ready`` in every run, and the stall
runs also measure the lag after every fall of ``pix_out_ready`` (Testbench,
Stall test).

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

From release 1.1, a stripe header whose ``H`` is not a multiple of 8 from 16
to 8192, or whose ``off`` is not a multiple of 4, is read to its last beat and
ignored like a packet of unknown type, so the stored ``H`` and ``off`` keep
their values. A host that sends a corrupted or mis-sequenced header therefore
leaves the block on the last header that was in range. In release 1.0 the
outcome of such a header is not specified.

From release 2.2, a stripe header or CTU control packet whose first beat is
not also its last (``pix_in_side`` = 3 on that beat) is read to its last beat
and ignored in the same way, so the stored ``H`` and ``off`` and both CTU
slots keep their values. A host that loses a one-beat packet's last flag, or
frames two packets as one, therefore leaves the block on the last one-beat
header and CTU control. In releases 1.0 to 2.1 the outcome of such a packet
is not specified.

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
     - when a stripe header is parsed (from release 1.1, one in range; from
       release 2.2, one of one beat)
     - from the first beat of the next stripe
     - 8192
   * - stripe offset ``off``
     - 7 bits
     - with ``H``
     - with ``H``
     - 0
   * - CTU slot 0 (even CTU rows)
     - 3 × (enable, 3-bit set)
     - by a CTU control packet (from release 2.2, one of one beat), see
       below
     - by samples whose centre row is in an even CTU row
     - all disabled, set 0
   * - CTU slot 1 (odd CTU rows)
     - as slot 0
     - as slot 0
     - by samples whose centre row is in an odd CTU row
     - all disabled, set 0
   * - coefficient store
     - 256 words of 140 bits
     - address ``set*32 + class``, when the packet's fifth beat is parsed
     - by each sample at its coefficient read
     - not cleared

The stored header and both slots hold their values from stripe to stripe
until a packet replaces them, so a stripe sent without a new header uses the
last one. CTU row n holds lines 128n to 128n+127. A CTU control packet parsed
while the last sample beat taken is of line r is written into the slot of CTU
row ``floor(r/128) + 1``, where r is -1 between stripes. Each output sample
takes its enable from the slot of its centre row's CTU row as the slot stood
when its input beat (of line c+5) was taken, and both beats of a block take
the set that the slot gave the block's first beat. Classes 25 to
31 can be written but are not read. A disabled CTU passes the deblocked
sample through at the same latency.

A normal stripe of ``H`` = 152 is sent as follows: the coefficient packets of
the sets it uses, a stripe header, the CTU control for row 0, lines 0 to 127
with the CTU control for row 1 placed after the last beat of line 4 and
before line 128, then lines 128 to 151. The block returns 152 × 124 beats.

Where requests meet
-------------------

Two requests meet when they reach the same state or the same memory while the
stream runs. The table gives the outcome of each such meeting and the bench
runs that check it. Every run compares each output beat bit for bit with the
reference model's expected file, so a changed outcome fails it. The sections
below give the exact rules with examples.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
     - checked by
   * - two packets that write the same state
     - the later one in the stream holds
     - ``meet``
   * - a stripe header out of range and the header stored before it
       (release 1.1)
     - the stored header holds, whether the bad one comes between stripes or
       inside a line
     - ``packets``
   * - a stripe header or CTU control of more than one beat and the state
       stored before it (release 2.2)
     - the stored header and both CTU slots hold, whether the long packet
       comes between stripes or inside a line
     - ``packets``
   * - a long stripe header or CTU control and the first beat of another
       packet before its last flag (release 2.2)
     - the long packet is dropped and the new packet is parsed and applied
     - ``packets``
   * - a configuration beat inside a line
     - it applies between the sample beats around it and costs one cycle
     - ``meet``, ``midwrite``, ``packets``, ``workload``
   * - a coefficient write and the blocks that read that word
     - a block whose read comes before the write keeps the old word, and
       both beats of a block use the same word
     - ``meet``
   * - CTU control and the CTU row switch
     - the slot follows the line of the last sample beat taken, a sample
       takes its enable from the slot as it stood when its input beat was
       taken, and both beats of a block take the set of its first beat
     - ``meet``, ``ctuwin``
   * - a hold between the read and the write-back of a line buffer word
     - no effect on the output
     - ``holds``, ``stall``, ``workload``
   * - a reset inside a packet
     - the packet is dropped and its remaining beats are discarded, while
       words written before the reset are kept
     - ``meet``
   * - a reset inside a line
     - the stripe and its outputs not yet taken are dropped, and the input
       discards beats until a first flag
     - ``reset``
   * - a packet or a stripe's first beat offered during the drain
     - it waits at the input and applies to the next stripe only
     - ``short2``, ``midwrite``, ``packets``, ``meet``

Packets of one kind
^^^^^^^^^^^^^^^^^^^

Two packets that write the same state take effect in stream order, and the
later one wins. For example, two stripe headers sent before a stripe leave the
second in force, and two coefficient packets to the same set and class leave
the second word. The ``meet`` run sends two headers before its second stripe,
rewrites two coefficient words that its first stripe is reading, and sends two
CTU controls into the same slot while row 0 still reads it.

Headers out of range
^^^^^^^^^^^^^^^^^^^^

In release 1.1 a header out of range takes no part in the rule above, since
it writes nothing. For example, headers of ``H`` = 16 and then ``H`` = 8200
before a stripe leave that stripe at 16 lines, and a header of ``off`` = 2 in
the middle of line 6 leaves the next stripe's CTU columns where the last
header in range put them. A bad header of more than one beat is read to its
last flag and ignored as a whole. In release 1.1 the ``packets`` run plays the
``badhdr`` case after its own: each kind of bad header (``H`` of 0, 8, 17, 18,
100, 8200, 8208, 12288 or 16368, and ``off`` of 1, 2 or 3) comes once between
stripes and once inside a line, and a two-beat header of ``H`` = 8200 comes
between stripes. Each of them, if stored, would change the output beats or
their count. The case ends with a header of ``H`` = 16, then one of ``H`` =
8192, and the first 21 lines of a stripe, which a reset cuts once rows 0 to 15
are out. Those rows show that 8192 was taken, since with ``H`` = 16 rows 12 to
15 would be padded at the bottom.

Long headers and CTU controls
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

From release 2.2 a stripe header or CTU control packet of more than one beat
writes nothing, so it too takes no part in the rule that the later packet
holds. For example, a header of ``H`` = 16 and then a two-beat header of
``H`` = 24 before a stripe leave that stripe at 16 lines, and a two-beat CTU
control inside line 40 leaves the slot that it names as it stood. A header or
CTU control whose first beat lacks the last flag and is followed by another
packet's first beat is dropped there, and the packet that follows is parsed
as usual. Release 2.2's ``packets`` run plays the ``longpkt`` case after the
``packets`` and ``badhdr`` cases: two- and three-beat stripe headers and CTU
controls in range, between stripes and inside a line, one of each cut short
by another packet's first beat, and a one-beat header and CTU control after
each, every one of which would change the output beats if it were stored.
Releases 1.0 to 2.1 take such a packet at its first beat, so their RTL fails
that run.

Configuration beats inside lines
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A configuration beat may sit between any two sample beats of a line. The
pipeline holds for one cycle while the parser takes it, and the packet applies
in stream order, after the sample beats before it and before those after it.
For example, a coefficient packet placed between beats 63 and 64 of line 12
costs five cycles, and a stripe header in the middle of line 20 is stored but
changes nothing until the next stripe's first beat. The ``workload`` run shows
the cost (its one configuration beat inside the stripe takes its input rate to
1999 samples per kilocycle). The ``midwrite`` and ``packets`` runs each place
a header in the middle of a line of their first stripe, and both fail when
the header is applied at once.

CTU control and the row switch
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A CTU control packet is written into a slot chosen by the line ``r`` of the
last sample beat taken before it. Each output sample takes its enable from its
slot as the slot stood when its input beat was taken, and both beats of a
block take the set that the slot gave the block's first beat, because the
coefficient store is read once per block. Both rules work beat by beat, so a
packet one beat earlier or later can change the outcome. A control parsed
between the two beats of a block, which only a control outside the legal
window can be, gives the second beat the new enable and the old set.
The legal window for the control of CTU row n is after the last beat of line
128n-124 and before the first beat of line 128n. The control of row 0 is sent
before the stripe's first beat. A packet in the window lands in the slot of
row n after every beat of row n-2, which shares that slot, has been taken.

.. list-table:: Control meant for CTU row n
   :header-rows: 1

   * - packet parsed
     - slot written
     - samples that take it
   * - after the last beat of line 128n-124, before the first beat of line
       128n
     - row n
     - all of row n and nothing else
   * - after the first beat of line 128n-128, before the last beat of line
       128n-124
     - row n, still read by row n-2
     - row n, and the samples of row n-2 whose input beats follow the packet
   * - after the first beat of line 128n-256, before the first beat of line
       128n-128
     - row n-1
     - row n-1 unless a later packet replaces it, and the samples of row n-3
       whose input beats follow the packet
   * - after the first beat of line 128n
     - row n+1, still read by row n-1
     - the samples of row n-1 whose input beats follow it, up to line
       128n+4, while row n keeps the control of row n-2

For example, the ``meet`` run (``H`` = 136, ``off`` = 64) sends the control
of row 1 just before the first beat of line 128, and row 1 (centre rows 128 to
135) takes it. It sends a second control just after that beat, which lands in
slot 0 and gives centre rows 123 to 127 of row 0 its enables and sets. A third
control, just before beat 125 of line 132, falls between the two beats of
block 61 of centre row 127 and changes only the enable of the second, the
row's last output beat. The generator of the case checks that moving any of these
packets by one beat changes the expected output. The ``meet`` run also fails
when the slot follows the line of the last beat of a line rather than of the
last beat taken (``ctu_slot_by_line_end``), which no other run catches. The
``ctuwin`` run sends its controls at both ends of the window (just after line
4 and just before line 256). It fails, as ``meet`` does, when the slot follows
the line of the next beat rather than of the last beat taken
(``ctu_slot_by_next_beat``).

Coefficient writes and samples in flight
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The samples of a block (two beats, four columns of one centre row) read the
coefficient store once, at the pipe step that takes the tenth beat after the
block's first beat into the pipeline. For block a of centre row c the first
beat is beat 2a+2 of line c+5. A write takes place when the packet's fifth
beat is parsed, which is after every sample beat before the packet has entered
the pipeline and before any beat after it has. We count the sample beats of
the stripe in stream order, and the drain beats after them, but not the
configuration beats. A packet placed just before sample beat X then gives the
new word to every block whose first beat is X-10 or later, and leaves the old
word to every block whose first beat is X-11 or earlier. Both beats of a block
always use the same word, and a block whose read was issued just before the
write keeps the old word, although that word is still on its way to the lanes
when the write takes place.

For example, the ``meet`` run rewrites a word of set 0 just before beat 24 of
line 40. Block 5 of centre row 35 (first beat 12, columns 24 to 27) keeps the
old word, and block 6 (first beat 14) and every later block that reads the
word get the new one. A second rewrite just before beat 25 of line 70 leaves
the old word to block 6 of centre row 65 (first beat 14) and gives the new one
from block 7 (first beat 16) on. The generator of the case checks that a read
one beat earlier or later in the pipeline would change the expected output,
so the run pins the rule to the beat.

The rule depends on the pipeline depth, so the host writes in mid-stripe only
to a set that no CTU in flight uses. In practice this is a set that no enabled
CTU of the current centre row's CTU row, or of the row before it, names. For
example, if row 0 uses sets 0 and 1 and row 1 uses sets 2 and 3, the host can
load set 4 for row 2 at any point before line 256. A write between stripes is
used by the whole next stripe and by none of the previous one.

Line buffer words across a hold
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each line buffer word holds four columns of the stored lines. Word a is read
when beat 2a enters the pipeline and written back, with the new line shifted
in, when beat 2a+3 enters it, so the word is open across three pipe steps. A
hold at any point in between (``pix_out_ready`` low, or a configuration beat)
leaves the output as it would be without the hold. The macros see no access in
a held cycle, and the word read stays in the pipeline's own registers until it
is written back. The ``holds`` run places a one-cycle hold at every phase of
this sequence, and the ``stall`` runs add random holds of up to 48 cycles. Two
planted faults that break the hold of a word read (``r1_linebuf_read_on_step``
and ``s1_linebuf_half_late``) each pass ``h128``, whose stripe has no hold,
and fail ``workload``, whose stripe has one, as well as ``holds``.

New stripe and the drain
^^^^^^^^^^^^^^^^^^^^^^^^

After a stripe's last beat the block drains five lines of padded rows and runs
on until the stripe's last output beat has left the pipeline. ``pix_in_ready``
stays low from the cycle after the last beat is taken until the drain ends,
so whatever the host offers next (the next stripe's header, its packets or its
first beat) waits at the input. With ``pix_out_ready`` high, ``pix_in_ready``
rises at most 660 cycles after the edge that takes the stripe's last beat
(1,315 with one lane). Every packet sent between stripes is therefore
parsed after the last block of the previous stripe has read its coefficients.
For example, a coefficient write sent right after a stripe of ``H`` = 16 that
changes a word used by that stripe and the next leaves the first stripe with
the old word throughout and gives the second the new word throughout.

The ``short2`` run does exactly this, and its generator checks that the write
changes the output of both stripes. The bench counts the cycles in which a
beat was offered during a drain and not taken (``FIGURE drain_waits``). These
were 705 in ``short2``, 722 in ``midwrite``, 809 in ``packets`` and 1364 in
``meet``, all with seed 1 in Verilator. In every run the bench also fails if
``pix_in_ready`` rises while more than two output beats of the stripe are
still to be taken.

Reset and transfers
^^^^^^^^^^^^^^^^^^^

``core_rst_n`` is active low and may be asserted and released asynchronously.
It passes through a two-flop synchronizer, so the internal reset is active
from the second rising edge after ``core_rst_n`` falls to the second rising
edge after it rises. While it is active, ``pix_in_ready`` and
``pix_out_valid`` are low in every cycle and no beat transfers on either
stream. In the two cycles between the fall of ``core_rst_n`` and the internal
reset both streams still run. Sample beats accepted in those cycles are lost
with the rest of the data in flight, which includes the input buffer, the packet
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
its count at the resent stripe.

A reset inside a line drops the stripe. The ``reset`` runs reset the block 29
times, most of them at a random beat of lines 6 to 15, and compare every
later beat with the resent stripe. They fail when the stripe survives the
reset and its remaining beats are taken (``s4_no_discard_after_reset``).

A reset inside a coefficient packet drops the packet. A word is written only
if the packet's fifth beat was parsed before the internal reset began, and
words written earlier stay in the store. A coefficient packet whose fifth beat
was accepted more than one cycle before ``core_rst_n`` fell is written. For
one accepted later the outcome is not specified, and the host resends it. For
example, the ``meet`` run ends its first stream with
a complete coefficient packet and the first three beats of another, lets the
parser take them, and resets the block. After the reset it sends the last two
beats of the cut packet, which are discarded, then two headers, a CTU control
and a stripe that reads both words. The first word is the new one and the
second the old one. The run fails when the parser's packet state survives the
reset, which no other run catches.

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
for at least 8 cycles before functional traffic resumes. A scan test leaves the
coefficient store undefined, so the host reloads every word that it uses after
the reset that follows. Capture cycles, and any cycles between the fall of
``scan_en`` and the internal reset, run the input parser on scan data, and the
chip enables are gated only by ``scan_en`` and the internal reset, so the
store can be written in those cycles.
