Likasi-ALF specification
========================

Likasi-ALF is the luma adaptive loop filter of the video decoder. It takes the
deblocked and the pre-deblocking luma of one vertical stripe, two adjacent
samples per cycle, gives every 4x4 block one of 25 classes, and filters every
sample with the 7x7 diamond of its class and of its CTU's filter set. A fixed
5x5 filter and the pre-deblocking sample feed each lane as two extra taps. The
block is hardened flat in ASAP7 at 1.125 GHz with five SRAM macros and about
50,000 standard cells. The memory fabric's 512-bit reference-fetch bus passes
through it in two register stages that take no part in filtering. Release 2.0
is the same block at 1.25 GHz, with two stage boundaries moved inside it
(see "Release 2.0 at 1.25 GHz"), and release 2.1 is that block with spare
cells in its base layers (see "Release 2.1 with spare cells").

The RTL, the reference model and the testbench are written from this
specification. Port timing and the host's rules, with examples, are in the
Likasi-ALF interface notes.

Stream and data format
----------------------

A stripe is 256 columns wide and the full picture height ``H`` tall. Columns
0 to 3 and 252 to 255 are the apron, which the host supplies (padded at the
picture's left and right edges), so the block never pads horizontally. The
block outputs columns 4 to 251, which is 248 columns or 62 blocks of four.

An input beat carries two adjacent columns (2k, 2k+1) of one line, and a line
is 128 beats, left to right. Lines come top to bottom, line 0 first.

.. list-table:: Sample beat (``pix_in_side[0]`` = 0)
   :header-rows: 1

   * - bits of ``pix_in_data``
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

An output beat carries two filtered columns of one line, the even column in
``pix_out_data[9:0]`` and the odd one in ``pix_out_data[19:10]``. A stripe
gives exactly ``H`` lines of 124 output beats (columns 4 and 5 first, 250 and
251 last), in input order, with no marker.

Configuration packets
---------------------

Packets travel in the input stream between sample beats and are applied in
stream order. The first beat of every packet has its type in
``pix_in_data[3:0]``.

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - beats
     - fields of the first beat (``pix_in_data``)
   * - 1
     - stripe header
     - 1
     - height ``H`` in lines [17:4] (a multiple of 8, 16 to 8192);
       first output column of the stripe modulo 128, ``off`` [24:18]
       (a multiple of 4)
   * - 2
     - CTU control
     - 1
     - for CTU column j = 0, 1, 2: enable [4+4j], set index [7+4j:5+4j]
   * - 3
     - coefficient word
     - 5
     - set [6:4], class [11:7]; beats 2 to 5 carry the 160-bit class filter,
       40 bits each, low bits first

A one-beat packet has both flags set. A packet of any other type is read up
to its last beat and ignored, and unused bits are ignored. A coefficient word
is written when the fifth beat of its packet is parsed, so a shorter packet
writes nothing and beats after the fifth are ignored up to the last flag.
A first flag while a packet is open starts a new packet. Outside a packet,
a configuration beat without a first flag is dropped, and outside a stripe, a
sample beat without the first-of-stripe flag is dropped. Sample beats never
come inside a packet.

**Stripe header.** It is stored when parsed and takes effect at the first
beat of the next stripe. Until the first header after a reset, ``H`` is 8192
and ``off`` is 0.

**Header out of range.** From release 1.1, a stripe header whose ``H`` is not
a multiple of 8 from 16 to 8192, or whose ``off`` is not a multiple of 4, is
read to its last beat and ignored, exactly like a packet of unknown type. The
stored ``H`` and ``off`` keep their values, so the next stripe uses the last
header that was in range (or the values after reset). For example, a header
with ``H`` = 8200 sent between two stripes of ``H`` = 16 leaves the second
stripe at 16 lines. Release 1.0 left the outcome of such a header open. A
stream whose headers are all in range gives the same output beats in the same
cycles in both releases.

**Long header or CTU control.** From release 2.2, a stripe header or CTU
control packet whose first beat is not also its last (``pix_in_side`` = 3 on
that beat) is read to its last beat and ignored, like a packet of unknown
type. The stored ``H`` and ``off`` and both CTU slots keep their values. A
first flag while such a packet is open starts a new packet, as for any packet,
so a one-beat header or CTU control that follows is applied. Releases 1.0 to
2.1 leave the outcome of a long header or CTU control open (their RTL takes
either at its first beat). Coefficient packets do not change. A stream whose
headers and CTU controls are all of one beat gives the same output beats in
the same cycles in releases 2.1 and 2.2.

**CTU columns.** An output column at stripe column ``x`` (4 to 251) lies in
CTU column ``j = ((x - 4) + off) >> 7``, which is 0, 1 or 2. Block and CTU
boundaries fall on beat pairs, so the two samples of a beat are always in the
same block and the same CTU.

**CTU control.** The block keeps two control slots, one for even and one for
odd CTU rows (CTU row n holds lines 128n to 128n+127). A packet parsed while
the last sample beat taken belongs to line ``r`` (``r`` = -1 from a stripe's last
beat, or a reset, until the next stripe's first beat) is written into the slot of CTU row ``floor(r/128) + 1``.
Each output sample takes its enable from the slot of its centre row's CTU row
parity as the slot stood when its input beat (the beat of line c+5) was taken,
and both beats of a block take the set that the slot gave the block's first
beat. For the last five rows that beat is a drain beat, and the slots stand as
at the stripe's last beat. The host therefore sends the packet for CTU row n after
the last beat of line 128n-124 and before the first beat of line 128n; for row
0 it is sent before the stripe's first beat. A packet sent earlier overwrites
the slot that row n-2 is still reading, one parsed before line 128n-128
replaces the control of row n-1, and one parsed after the first beat of line
128n goes to row n+1. After reset both slots are disabled
with set 0.

**Coefficient word.** The 160-bit class filter holds coefficient ``c_i``
(8-bit two's complement) at bits [8i+7:8i] for i = 0 to 13, and clip index
``k_i`` (2 bits) at bits [113+2i:112+2i]; bits 159:140 are ignored. It is
written to address ``set*32 + class`` when the packet's fifth beat is parsed.
A sample reads the word of its block's class and its CTU's set when its block
reaches the coefficient read, a fixed number of beats after the input beat of
its line c+5. A write between stripes is used by the whole next stripe. A write
in mid-stripe is seen by the samples that read after it, which may include
samples of lines already inside the block, so the host writes in mid-stripe
only to a set that no CTU in flight uses. The store is not cleared by reset.

Filtering
---------

Rows and padding
^^^^^^^^^^^^^^^^

Rows outside the picture are padded by repetition: a row index ``y`` reads
row ``clamp(y, 0, H-1)``.

A virtual boundary lies above every line ``v = 128n + 124`` that is inside the
picture (``v < H``). It is therefore skipped only in a last CTU row of at most
124 lines, and a last CTU row of a full 128 lines keeps it. Across a virtual
boundary the filter taps are padded symmetrically. For a centre row ``c`` let
``m = v - 1 - c`` if ``v-3 <= c <= v-1``, ``m = c - v`` if ``v <= c <= v+2``,
and ``m = 3`` otherwise. A tap at vertical offset ``dy`` then reads row
``clamp(c + sign(dy)*min(|dy|, m), 0, H-1)``. This applies to the lanes' 7x7
diamond and the fixed filter's 5x5 diamond alike. The rounding is the same at
every row.

Classifier
^^^^^^^^^^

Block ``a`` (0 to 61) of block row ``b`` (a multiple of 4) covers rows b to
b+3 and stripe columns 4a+4 to 4a+7. With ``R(y, x)`` the deblocked sample at
row ``clamp(y, 0, H-1)`` and stripe column ``x``, the Laplacians at a position
are::

    V(y, x) = |2 R(y, x) - R(y-1, x) - R(y+1, x)|
    G(y, x) = |2 R(y, x) - R(y, x-1) - R(y, x+1)|

The sum ``S`` adds ``V + G`` over the 36 positions with y from b-1 to b+4 and
x from 4a+3 to 4a+8, so it reads rows b-2 to b+5 and columns 4a+2 to 4a+9. At
a virtual boundary ``v`` the positions whose rows y-1 to y+1 cross it are left
out, and the sum ``S4`` over the 24 remaining positions is scaled up:

.. list-table::
   :header-rows: 1

   * - block row
     - positions summed
     - sum
   * - b = v - 4 (rows v-4 to v-1)
     - y = b-1 to b+2
     - ``S = S4 + (S4 >> 1)``
   * - b = v (rows v to v+3)
     - y = b+1 to b+4
     - ``S = S4 + (S4 >> 1)``
   * - any other
     - y = b-1 to b+4
     - all 36 positions

The plan pads the classifier window at the boundary. Leaving the crossing
positions out and scaling the rest keeps the activity of a boundary block on
the same scale as its neighbours', as the codec's classifier does.

The activity is ``act = T[min(15, S >> 6)]`` with
``T = {0, 1, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3, 3, 3, 4}``. The band is
``band = (sum16 * 5) >> 14``, where ``sum16`` is the sum of the block's 16
deblocked samples, and the class is ``5*band + act``.

Fixed filter
^^^^^^^^^^^^

The fixed filter is a point-symmetric 5x5 diamond around the centre sample
``cur`` at (c, x). Its six pair weights ``f0`` to ``f5`` apply to the sample
pairs at offsets (dy, dx) and (-dy, -dx) of (-2, 0), (-1, -1), (-1, 0),
(-1, +1), (0, -2) and (0, -1). The centre weight is ``fc = 128 - 2*(f0 + ... +
f5)``, and::

    fixed = clamp((sum_i f_i * (p_i+ + p_i-) + fc * cur + 64) >> 7, 0, 1023)

The weights depend on the class through its activity and band. For activity
``act`` the base row is:

.. list-table::
   :header-rows: 1

   * - act
     - f0
     - f1
     - f2
     - f3
     - f4
     - f5
     - fc
   * - 0
     - 4
     - 3
     - 14
     - 3
     - 4
     - 14
     - 44
   * - 1
     - 3
     - 2
     - 12
     - 2
     - 3
     - 12
     - 60
   * - 2
     - 2
     - 1
     - 9
     - 1
     - 2
     - 9
     - 80
   * - 3
     - 1
     - 0
     - 6
     - 0
     - 1
     - 6
     - 100
   * - 4
     - 0
     - -1
     - 3
     - -1
     - 0
     - 3
     - 120

The band then moves weight between the vertical and the horizontal neighbour:
``f2 = base f2 + (band - 2)`` and ``f5 = base f5 - (band - 2)``, so ``fc`` is
unchanged. The table of all 25 classes is generated from these rules by
``model/alf_model.py`` and is constant logic in the RTL.

Lanes
^^^^^

Each lane filters one sample ``cur`` at (c, x) with the 7x7 diamond. Its
twelve pairs, with coefficient ``c_i`` and clip index ``k_i``, lie at offsets
(dy, dx) and (-dy, -dx) of:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - (dy, dx)
     - (-3, 0)
     - (-2, -1)
     - (-2, 0)
     - (-2, 1)
     - (-1, -2)
     - (-1, -1)
     - (-1, 0)
     - (-1, 1)
     - (-1, 2)
     - (0, -3)
     - (0, -2)
     - (0, -1)

With ``clip(d, k) = min(max(d, -B[k]), B[k])`` and ``B = {1024, 181, 32, 6}``::

    sum = sum_{i=0..11} c_i * (clip(p_i+ - cur, k_i) + clip(p_i- - cur, k_i))
          + c_12 * clip(fixed - cur, k_12) + c_13 * clip(pre - cur, k_13)
    out = clamp(cur + ((sum + 64) >> 7), 0, 1023)

where ``fixed`` is the fixed filter's output at (c, x), ``pre`` is the
pre-deblocking sample at (c, x), and the shift is arithmetic. ``sum`` fits in
23 bits signed. A sample whose CTU is disabled leaves as ``cur``, at the same
latency.

The lane's first stage registers each of its 26 differences with three flags
that say whether it exceeds 181, 32 and 6. The coefficient register holds, for
each tap, a one-hot select of the bound (none for index 0, which never clips a
10-bit difference) and the coefficient Booth-recoded into four radix-4 digits,
together with the rounding constant and the Booth digits' negation
corrections. Stage L2 is the only stage that reads the coefficient register.
It selects each clipped value or constant limit, forms the pair sums and the
partial products, and compresses them to carry-save form.

Pipeline
--------

When input line r arrives, the centre row is c = r - 5. The lanes read rows
r-8 to r-2, the fixed filter rows r-7 to r-3 and the classifier rows r-7 to r,
which is why eight deblocked lines are stored. The classifier runs when c is a
block's first row and keeps the class in a store of 62 five-bit registers for
the block's other three rows. The class of block a depends on columns up to
4a+9 of line r, so the fixed filter and the lanes trail the newest input
column by a column delay.

Every beat that enters the pipeline carries its tags: line, beat index, output
valid, the CTU enable and set selected at entry, and the stripe's last-output
flag. Rows with c < 0 and the apron beats (k = 0, 1, 126, 127) give no output.

After the stripe's last beat the block drains five lines of padded rows, and
then runs on until the beat tagged as the stripe's last output has left the
pipeline. ``pix_in_ready`` stays low from the cycle after the last beat is
accepted until the drain ends, so packets sent between stripes are parsed only
after every sample of the stripe has read its coefficients.

The positions of a beat, counted in pipe steps from the input register P0:

.. list-table::
   :header-rows: 1

   * - position
     - line buffers and window
     - classifier, coefficients, filters
   * - P0
     - input register; line buffer read of word a as beat 2a leaves
     -
   * - P1 to P3
     - read register loads; the nine deblocked rows and the pre-deblocking
       row stand at P3 with their row-select codes
     -
   * - P4 to P8
     - padded lane rows enter the column delay
     - classifier stages C1 to C3 (Laplacians, row sums, window sum and
       band sum), class store read
   * - P9 (PR)
     -
     - class and CTU set form the coefficient read address
   * - P10 (PF)
     - fixed-filter taps
     - fixed filters, two stages
   * - P12 (S0)
     - lane taps, pre-deblocking sample and tags
     - lane stage L1; the coefficient register holds the block's word
   * - P13 to P16
     -
     - lane stages L2 to L4, then the output skid buffer

With ``LANES`` = 2 the block takes one beat per cycle. With ``LANES`` = 1 a
single lane and fixed filter take the even column in the cycle after a step
and the odd column in the step cycle, so a beat takes two cycles and the rate
halves. The product uses 2.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - holds
     - word
   * - ``u_lb0``
     - fakeram7_64x256
     - deblocked lines r-1 to r-4
     - word a: columns 4a to 4a+3, four lines, 10 bits each (160 of 256)
   * - ``u_lb1``
     - fakeram7_64x256
     - deblocked lines r-5 to r-8
     - as ``u_lb0``
   * - ``u_pb``
     - fakeram7_64x256
     - pre-deblocking lines r-1 to r-5
     - columns 4a to 4a+3, five lines (200 of 256)
   * - ``u_coef_a``
     - fakeram_256x128
     - c0 to c13, k0 to k7
     - bits 127:0 of the class filter
   * - ``u_coef_b``
     - fakeram7_256x32
     - k8 to k13
     - bits 139:128 of the class filter in bits 11:0

Word a of a line buffer is read on beat 2a, the first of the two beats that
carry its four columns, and written back with the new line shifted in on a
later odd beat, so each macro sees at most one access per cycle. The
coefficient store is read once per block, at the address formed from the
block's class and its first beat's set (the plan reads it on every beat). Every macro has a read
register at its pin edge that loads in the cycle after each read, whatever
``pipe_en`` is. The pipeline takes the word from it at the step at which the
next read to that macro can first be issued, which is safe because the read
register changes only in the cycle after that read. A hold therefore never
loses a read, and a coefficient write in a held cycle cannot replace a pending
read. Coefficient writes are issued only in cycles in which the pipeline holds
for the packet. Every chip enable is low while ``scan_en`` is high and while
the internal reset is active. Reset clears no macro.

Clock, reset and flow control
-----------------------------

``core_clk`` is the only clock: 1.125 GHz in the functional mode ``func`` and
200 MHz in scan shift ``shift``, with ``scan_en`` high.

``core_rst_n`` is active low and may be asserted and released asynchronously.
It is synchronized in two flip-flops; the internal reset is active from the
second rising edge after ``core_rst_n`` falls to the second rising edge after
it rises. The minimum assertion is 8 cycles: two for the synchronizer, one for
``pipe_en`` to rise, and the rest so that every clock-gated register sees at
least four reset edges. Sample beats accepted in the two cycles
before the internal reset takes effect are lost with the rest of the data in
flight. While the internal reset is active:

- ``pix_in_ready`` and ``pix_out_valid`` are low in every cycle, and every
  macro chip enable is low;
- ``pipe_en`` is forced high, so every clock-gated register sees the reset;
- the parser, the counters, the skid buffers and both CTU slots are cleared.

Datapath registers have no reset. The reference stages are not reset: they
carry the fabric's beats through a reset of this block. After reset the input
discards beats until it sees a beat with ``pix_in_side[1]`` set (a stripe's
first beat or a packet's first beat), because the beats of a stripe or packet
cut by the reset cannot be placed. The host then resends the stripe header and
the CTU control, and the write-back restarts its count at a stripe start.

The pipeline moves one beat when ``pipe_en`` is high. ``pipe_en`` is a single
register whose next value is high when the internal reset is active, or when
``pix_out_ready`` is high, the output skid buffer will hold at most one beat,
and a sample beat (or a drain beat) will be at the head of the input. A
configuration beat at the head is taken by the parser in a cycle in which the
pipeline holds, so each configuration beat costs one cycle. ``pix_in_ready`` is
a register: it is low in the cycle after any cycle in which ``pix_out_ready``
is low, so it falls within one cycle of ``pix_out_ready``, inside the required
three. The input skid buffer holds four beats and the output skid buffer two.

Reference stages
----------------

``ref_out_valid`` and ``ref_out_data`` are ``ref_in_valid`` and
``ref_in_data`` delayed by two cycles. A data stage loads only with a valid
beat, so ``ref_out_data`` keeps the last valid beat's data while
``ref_out_valid`` is low. The stages are never reset. ``ref_out_valid`` is low
two cycles after ``ref_in_valid`` is low, which is also how the stages leave
the unknown state after power-up. The data stages are not cleared.

Scan
----

The scan ports are in the RTL with ``scan_out`` tied low. The 16 chains are
stitched after placement, each from ``scan_in[i]`` on the west edge to
``scan_out[i]`` on the east edge, using SDFH flip-flops, whose output is
inverted. Every clock gate's test enable is ``scan_en``.

Sizes and budgets
-----------------

The first synthesis at the slow corner gave 30,152 cells (8,071 registers)
with two lanes and 23,517 with one, so ``LANES`` is 2, the value nearer the
plan's 50,000. The standard cells take 5,302 um² once every flop is a scan
flop, and the five macros 6,424 um².

The clock period is 888.9 ps (1.125 GHz), with 27 ps of setup and 8 ps of
hold uncertainty, 5% derate on cells and wires and 10% on the macros, whose
models are typical only. The port budgets count from the mean clock arrival at
the registers.

.. list-table::
   :header-rows: 1

   * - path
     - budget at SS before derates
     - how it is met
   * - ``pix_in_*`` and ``pix_out_ready`` to a register
     - 888.9 - 355 - 27 - setup, about 490 ps
     - input skid buffer in the filter front; ``pipe_en`` takes the input
       skid buffer's occupancy, not the pins
   * - register to ``pix_*`` outputs
     - about 500 ps
     - ``pix_in_ready`` and the output skid buffer are registers, gated only
       by the synchronized reset
   * - ``ref_in`` to stage 1, stage 2 to ``ref_out``
     - about 400 ps
     - both stages in the west gap between LB0 and LB1
   * - coefficient register to L2
     - one period
     - pre-decoded word; L2 is its only load
   * - macro clock to read register
     - 888.9 - 27 - 240 ps of access, about 620 ps
     - read registers at the pin edge
   * - hold into the macros
     - about 63 ps
     - macro clock pins about 40 ps early at SS, delay cells for the rest

Floorplan
---------

The core is sized from the synthesized netlist. The standard cells take
5,301.8 um² once every flop is counted as the scan flop that replaces it, and
the five macros 6,423.9 um², so a start utilization of 52% asks for a core of
22,549.5 um². At 1.5:1 that is 122.6 um tall, which rounds up to 455 rows of
0.27 um (122.850 um), and 1.5 times that rounds up to 3,413 sites of 0.054 um
(184.302 um). The core is therefore 184.302 x 122.850 um (22,641.5 um², 51.8%
at the floorplan), and with the 2.16 um margin for the ring of pins the die is
188.622 x 127.170 um (23,987.1 um²). The floorplan script derives all of this
from the netlist, so the outline follows the cells if synthesis changes.

The height rules out a column of macros on the east edge, because CA (84.0 um)
cannot share 122.85 um with PB (46.8 um) or CB (42.0 um) once the halos are
added. Two 64x256 macros still stack (93.6 um), so LB0 and LB1 keep the west
column. The other three are placed from the data flow:

- PB's read-modify-write loop is local to it. A word is read, the new line's
  pre-deblocking samples are shifted in and the word is written back, and
  only the two centre samples of a beat travel on to the lanes (20 bits). PB
  therefore stands near the input, on the south edge just east of LB1,
  with its pins facing LB1's across a channel of 12.96 um between the two
  halos (17.28 um from macro to macro). Both macros' read registers and
  write data sit in that channel.
- CA and CB feed only the coefficient word register, which stands on the
  lanes' centre line, and are written once per coefficient packet. CA stands
  on the east edge, pins facing west, with the top of its read data pins on
  the core's centre line (its read data occupy the lowest 36.6 um of its
  edge). CB stands 13.284 um west of CA (macro to macro, 8.964 um between
  the halos), mirrored so that its pins face CA, centred on the centre line.
  The channel between them holds both read registers. At 12.96 um one M5
  strap of ``VDD`` would cross CB's rails too narrowly for a via, and CB
  would hang on one strap of each supply.
- The output pins sit on the east edge above CA, within 14 um of the core's
  top, about 45 um from the output skid buffer.

.. list-table::
   :header-rows: 1

   * - macro
     - position (lower left, um)
     - orientation
     - pins face
   * - LB0 (``u_lb0``)
     - 2.160, 78.192
     - MY
     - east, read data at the bottom
   * - LB1 (``u_lb1``)
     - 2.160, 2.184
     - R180
     - east, read data at the top
   * - PB (``u_pb``)
     - 52.690, 2.160
     - R0
     - west, towards LB1
   * - CA (``u_coef_a``)
     - 169.742, 26.976
     - R0
     - west, read data ending on the centre line
   * - CB (``u_coef_b``)
     - 148.098, 42.624
     - MY
     - east, towards CA

place_macro puts every macro's pins on the M4 tracks, which moves a macro by
up to one track pitch (0.048 um) from the position that the script asks for.

The placer arranges the logic around the macros as the table shows, for
the layout of commit 090bdc9. Positions are for the middle
80% of each unit's cells.

.. list-table::
   :header-rows: 1

   * - zone
     - contents
   * - west column
     - LB0 in the north-west corner and LB1 in the south-west corner. Between
       them (24.9 um between the halos) both reference stages and their port
       buffers
   * - south-west channel
     - LB0's, LB1's and PB's read registers and write data, between LB1 and
       PB and up along LB0's pin edge
   * - filter front
     - window (x 67 to 98 um), classifier (north of the window), the fixed
       filters, the input skid buffer and parser (x 65 to 85 um, about 70 um
       from the west pins) and the CTU slots, north of PB and east of LB0
   * - lanes
     - both lanes interleaved over x 103 to 146 um and y 20 to 86 um, with
       the coefficient word register spread among their loads
   * - east edge
     - CB and CA with their read registers between them, the parser's
       coefficient word, and the output skid buffer (x 144 to 150 um, y 91
       to 96 um) below the output pins

The plan put the input registers beside the west pins, the two lanes north
and south of the centre line and the coefficient word register on it, at
most 60 um from any load. The placer chose otherwise, and the budgets hold:
the port paths keep at least 135 ps of setup slack at SS, and the farthest
coefficient bit (66 um from its load) meets its one-period path to L2 with
more than 80 ps to spare. No fence was added.

Every macro has a 2.16 um halo with a placement blockage and no rows. The
reference bus enters on the north edge and leaves on the south edge on M5 and
M7, in bit order from west to east (valid, then data bit 0 to 511) at the same
x on both edges, between x = 2.2 and 34.9 um, so its wires run north to
south over LB0 and LB1, which block only M1 to M4. The router keeps about half
of them on their pin's track. The rest jog to a neighbouring track over LB0,
and 45 pins sit on tracks that a power strap covers further in. Samples enter on the west edge
between LB1 and LB0 and leave on the east edge above CA, and ``core_clk``
enters at the north edge's centre. Signals route on M2 to M7.

Four arrangements were taken to global route before this one was chosen
(run record "Floorplan candidates"): PB on the south edge facing LB1 (chosen), the same on
the north edge facing LB0, PB on the south edge facing east with a channel for
LB1's pins, and the chosen one with CA in the south-east corner. All four
reached global route with setup met. The chosen one had the shortest wires
and met setup already after placement repair, where PB facing east was 40.5 ps
short. Rotating a
macro was not tried, because its M4 pins would then run across M4's
preferred direction, and the macros' M4 supply rails would no longer meet the
M5 straps.

Power grid
----------

M1 and M2 carry the rails, M5 and M6 straps at a 5.4 um pitch run over cells
and macros, M7 straps at 10.8 um, and M8 and M9 straps at 21.6 um carry power
only, with the block's supply pins on M9. The macros' rails on M4 connect to
the M5 straps. The cuts from M6 up are spaced out, since the default via
arrays break the V6 to V8 spacing rules.

Clock tree
----------

One tree of LVT buffers drives ``core_clk`` from the north pin. Its wires are
estimated on M5, and the leaves below the 154 clock gates are buffered so the
clock slew stays under 60 ps. Each macro's clock pin hangs on a buffer of its
own on the register tree, placed so that the macros are clocked about 40 ps
ahead of the registers at SS. The targets at SS are 300 ps of insertion and
40 ps of skew, with the port registers within 30 ps of the mean arrival.

Scan
^^^^

Every flop is an SDFH scan flop. The 16 chains of 503 to 506 flops are
stitched by location after the first global placement, from ``scan_in[i]`` on
the west edge to ``scan_out[i]`` on the east edge. The two synchronizer flops
lead whichever chain starts nearest them (chain 11 in the frozen layout),
first stage first, so no chain ends on the synchronizer.
``scan_en`` is buffered as a tree.

RTL freeze
----------

The RTL is frozen from commit 3ed68cb on, and has not changed since. The
outline (die 188.622 x 127.170 um, core 184.302 x 122.850 um, 51.8% at the
floorplan) is frozen from commit 2944970 on, and the flow's settings hold it
as 455 rows of 3,413 sites from commit 090bdc9 on. It replaces the first
frozen outline (die 212.544 x 143.100 um), whose core was 1.5:1 but only
40.6% full, because its east column stacked PB over CA. The reference bus and
``core_clk`` pins are placed by the pin script at fixed positions. The other
side pins stay within their ranges (west between the halos of LB1 and LB0,
east above CA's halo), in the order that the pin placer gives them after the
first placement. A later RTL change needs a reason from a report, a review
or a failing test.

Release 2.0 at 1.25 GHz
-----------------------

Release 2.0 runs the block at 1.25 GHz (800 ps) in ``func`` for the SoC's
faster bin. Its function is release 1.1's, bit-exact to the same model, and
the host sees nothing new. The ports, pins, outline, macros, modes and scan
chains are release 1.0's, every beat keeps the pipe positions of the table in
"Pipeline", and a block still reads the coefficient store at the step that
takes the tenth beat after its first beat. ``pipe_en``, the coefficient
broadcast and the reference stages gain no stage. The port budgets stay at
355 ps on ``pix_*`` and 445 ps on ``ref_*``, because the neighbours keep their
delays, and the other ports get 40% of the period. Scan shift stays at 200 MHz.

Release 1.1's layout, timed at 800 ps, misses by up to 70 ps in the
classifier's C2 and C3, in every lane stage, on the coefficient register's
paths into L2 and in the fixed filter. Most of that goes once the logic is
synthesized and placed for 800 ps. Two stage boundaries move as well, so that
the stages with the least room get some back, and no stage is added:

.. list-table::
   :header-rows: 1

   * - stage
     - releases 1.0 and 1.1
     - release 2.0
   * - classifier C1
     - the 24 Laplacians of the beat, each as a magnitude and a sign
     - also the first carry-save level of each row pair's sum: magnitudes 0
       to 2 and 3 to 5 of the pair's eight become a sum and a carry row each,
       and magnitudes 6 and 7 pass (248 flops, 66 fewer)
   * - classifier C2
     - adds a pair's eight magnitudes and the count of its negative
       Laplacians
     - adds the pair's four carry-save rows, the two passed magnitudes and
       the count
   * - lane L2
     - selects the clipped differences, adds the pairs, selects the 56 Booth
       rows and reduces each product to a sum and a carry row
     - registers the 56 Booth rows as they are selected (750 flops a lane,
       266 more)
   * - lane L3
     - compresses 31 rows (two a product, the centre, the correction and the
       bias) to two in eight 3:2 levels
     - compresses 59 rows (four a product and the same three) in nine levels

The class is ready at the same step, so the coefficient read stays at the
tenth beat. Every load of the coefficient register is still in L2, where
each Booth row's selection meets the pair sum, and L3 reads no coefficient
bit beyond the correction, as before. The lane keeps its four stages, so each
output beat leaves in the same cycle as in release 1.1.

The grade's first synthesis at 800 ps gave 30,535 cells by its log (30,530
by the sign-off command's count of the same netlist; 8,537 registers, 466
more than release 1.0), and 52.6% start utilization in the frozen core. The
grade's RTL is ``alf_1g25/rtl/``, which the build lays over release 1.1's
sources.

Release 2.1 with spare cells
----------------------------

Release 2.1 is release 2.0's netlist laid out again with spare cells, so that
a fix of a few gates found after the base layers are made changes metal and
vias only. Function, timing constraints, ports, pins, outline, macros, modes
and the scan chains' flops are release 2.0's.

The layout holds 40 clusters of 18 LVT cells each: two INVx2, a BUFx2, an
HB1xp67 hold delay cell, two NAND2x1, two NOR2x1, AND4x1, OR4x1, AOI22x1,
OAI22x1, AO22x1, XOR2x1, two SDFHx1 and a TIELOx1 and TIEHIx1, about 20
two-input gates of logic and 2.22 um². The spare flops are the design's own
scan flop, so a flop put to use can join a chain in metal. Every spare input
is tied low by its cluster's tie cell and no spare output has a load, so the
spares do not switch. No spare stands in a scan chain. One cluster stands in
each macro channel (LB0 to LB1, CB to CA), and every logic cell lies within
20 um, between cell centres, of a full cluster. With the spares counted, the
start utilization stays at or below 53.0%, the end of the floorplan check's
band.

Release 2.2, a metal-only change
--------------------------------

Release 2.2 adds the rule "Long header or CTU control" (see Packets) to
release 2.1, and nothing else changes for a stream that 2.1 specifies. It is
made on 2.1's base layers: every cell, fill cell and place, the clock tree and
the scan chains are 2.1's, and the change uses 2.1's spare cells and new
metal and vias only. The spares that it uses no longer count as part of a
full cluster, so the distance from a logic cell to the nearest full cluster
may pass 20 um on 2.2; the integration notes give the figure. Its limits are
release 2.0's.

Release 2.3, laid out again for power
-------------------------------------

Release 2.3 is release 2.2 with the same function at every port, cycle for
cycle, drawing at most 58.0 mW on the workload at 1.25 GHz, 8.5% under 2.2's
63.4 mW. Ports, pin shapes and order, outline, macros, modes, the 16 scan
chains and shift at 200 MHz are 2.2's; the layout is made afresh, with 2.1's
rule for the spare clusters on 2.3's own placement. Its limits are the faster
grade's, with the power goal added.

Clock gating
^^^^^^^^^^^^

Four changes stop clocks that load nothing new. Each gate is the design's
clock gate, with ``scan_en`` as its test enable.

- Macro clocks. Each macro wrapper puts a clock gate between the core clock
  and the macro's clock pin, enabled by the chip enable at the pin, so the
  macro sees an edge only in a cycle that accesses it. The macro model draws
  clock energy on every edge whatever its chip enable, so the coefficient
  macros (accessed in under half of the workload's cycles) save most. The
  read register and its pending flag stay on the core clock, so a read's data
  is still taken in the next cycle, and the macro's output is unchanged
  between accesses.
- Classifier. The previous-beat register and stages C1 to C3 load only for a
  beat whose line is a block's first row, the only lines whose fresh class is
  used; the other three rows read the class store. A tag travels with the beat
  from the window's output, one register a stage. A value that a stage holds
  from an earlier line reaches only the classes of apron beats at the start
  and end of a line, which are neither read nor stored.
- Input unit. The pending header, the stripe's height and column base, each
  CTU slot, the parser state with the coefficient address, each 40-bit part
  of a coefficient packet, and skid entry 3 load behind gates of their own in
  place of hold muxes. A group with a synchronous reset is enabled by its load
  enable or the internal reset, so that reset reaches it. Skid entries 0 to 2
  and the line and beat counters are as before: they load on nearly every pop
  or beat.
- Coefficient register. It loads on the block's first beat, which read the
  word, and holds for the second, which carries the same word.

Clock tree and power
^^^^^^^^^^^^^^^^^^^^

The tree is built with larger sink clusters (up to 50 sinks over 80 um) and a
30 ps limit on its own skew, within the targets of 300 ps insertion and 40 ps
skew at SS. Each macro's gate stands beside the macro with a buffer that
drives the pin; a tap buffer on the register tree, placed where the tree's
pin is, drives the gate, and the tap is chosen so that the macro is clocked
ahead of the registers for hold into its inputs. Cells with slack are
downsized on the global routes. The run record gives the power by group and
unit, each measure's saving, and the power of the idle block.

Release 2.4, area recovery on the faster grade
----------------------------------------------

Release 2.4 is release 2.3's synthesized netlist, byte for byte, laid out
again with fewer hold-repair cells: its function at every port, cycle for
cycle, ports, pin shapes and order, outline, macros, modes, port budgets and
the clock at the pin are 2.3's, and its spare clusters follow 2.1's rule on
its own placement. Its limits are the faster grade's with at most 6,050 um² of
standard cells and at most 56.1 mW on the workload at 1.25 GHz.

The layout differs from the clock tree step on. The 16 scan chains are
stitched again by clock leaf once the tree is built, so their lengths (533 or
534 flops) and ports are 2.3's but the order of the flops within them is
2.4's own, given by the hand-off's chain list. Each macro's clock leads the
registers' mean arrival by 30 to 50 ps at the slow corner on the routed
layout. The reference input port buffers are of regular threshold voltage,
and hold is repaired once, on the global routes, to 12 ps.

Release 3.0, the 4K derivative
------------------------------

Release 3.0 is the block for the SoC family's 4K part, 3840 x 2160 at 120
frames/s: release 2.3's function and clock gating with ``LANES`` = 1, at
1.125 GHz, in an outline of its own. Ports, the side and layer of every pin,
the order of the pins on each edge, modes, macros, the 16 scan chains and
release 1.0's timing budgets are kept; the outline and the pin places are new.
Its sources are 2.3's with one lane as ``alf_top``'s default, so the bench,
synthesis and the equivalence check all elaborate one lane, and its limits are
release 1.0's with the 4K rate and outline.

Rate
^^^^

A 3840-column picture takes 16 stripes (15 give only 3,720 output columns),
each of 2,160 lines and a five-line drain at 128 beats a line, so 120 frames
a second need about 1,064 M cycles/s at a beat every two cycles. One lane at
1.125 GHz gives 5.7% margin, and 4.7% at the goal of 990 samples per
kilocycle.

Column phase
^^^^^^^^^^^^

With one lane a beat takes two cycles: the step cycle, in which ``pipe_en`` is
high, and the cycle after it. Outside reset, ``pipe_en``'s next value is low
in any cycle in which it is high, so steps never fall on adjacent cycles.

.. list-table::
   :header-rows: 1

   * - registers
     - load
   * - the lane's four stages and the fixed filter's two
     - on both phases: the even column of the beat at S0 in the cycle after
       the step, its odd column in the next step cycle
   * - the fixed filter's even result (``u_fixed_even``) and the output's
       even result (``u_out_even``)
     - in the cycle after a step, and held until the odd result follows
   * - the coefficient register
     - in the cycle after the step that brings a block to S0, the step
       whose beat read the word; all four samples of the block's two beats
       read it
   * - the fixed filter's S0 pair (``u_fixed_s0``)
     - on the step
   * - line buffers, window, classifier, class store, tags, output skid
       buffer and the input side
     - on the step, as with two lanes

A beat's tags move from S0 to the output skid buffer in two beats (``TAIL`` =
2: the lane's four stages at two a beat), and the beat enters the output skid
buffer with both samples, the odd one from the lane and the even one from
``u_out_even``.

Flow control at one lane
^^^^^^^^^^^^^^^^^^^^^^^^

``pipe_en`` is the same register as with two lanes, with the one-lane term
added. When ``pix_out_ready`` falls in the cycle after a step, the even phase
of that beat is already done: its registers load in that cycle whatever
``pix_out_ready`` is, and only the odd phase, the next step, waits. The lane
and the fixed filter hold their stages until it comes, and the output skid
buffer takes at most one more beat, so it still holds at most two.
``pix_in_ready`` is the same register: it is low in the cycle after any cycle
in which ``pix_out_ready`` is low, and low while the input skid buffer will
hold four beats, so it falls within one cycle of ``pix_out_ready``, inside the
required three. A host that offers a beat every cycle fills the input skid
buffer, since the pipeline takes one every two cycles: one lane is the first
configuration that fills its fourth entry, which then takes the input in every
cycle in which three beats are held.

Clock gating at one lane
^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.3's four measures hold at one lane as they stand. Each macro's gate
follows its chip enable, and the macros are accessed only on steps, so their
clocks run at most one cycle in two. The classifier's tag moves with the beat
on steps. The input groups keep their enables and reset terms; skid entry 3,
behind its own gate, now loads whenever three beats are held. The coefficient
register is enabled by ``word_en`` and the tag of the beat that read the word,
and ``word_en`` is high in the cycle after a step, so it loads once a block,
in the cycle after the step that brings the block to S0.

Outline and floorplan
^^^^^^^^^^^^^^^^^^^^^

The first synthesis gave 23,293 cells and 7,222 registers, so the standard
cells take 4,237.1 um² once every flop is a scan flop (the plan estimated
about 4,270). With the macros' 6,423.9 um² a start utilization of 52% asks
for 20,501.8 um², 433 rows of 3,248 sites at 1.5:1. The frozen core is 438
rows of 3,213 sites, 173.502 x 118.260 um (20,518.3 um², 51.96%, 1.467:1):
its width is release 1.0's less two M5 strap pitches (10.8 um), so CA and CB
meet the straps as in 1.0, with CB across two straps of each supply, and the
five extra rows widen the west gap. The die is 177.822 x 122.580 um
(21,797.4 um², 9.1% below release 1.0's).

The macros keep 1.0's arrangement, placed by the same script from the
outline: LB0 and LB1 in the west column (93.6 of 118.26 um), PB on the south
edge facing LB1 across the 12.96 um channel, CA on the east edge with its read
data ending on the centre line, and CB 13.284 um west of it, facing it.

The west gap between LB0 and LB1 is 20.28 um between the halos (24.89 in
1.0), 718.1 um² with the column's width of 35.41 um (881.3 in 1.0). Release
1.0's placement held 585.1 um² of cells there (66.4%): 1,042 reference-stage
flops, 1,087 port buffers, 137 taps and 1,709 other cells, and its final
layout, with the hold cells, 712.5 um² (80.8%). The same contents would fill
81.5% of the smaller gap at placement, so the reference stages spill east of
the column: 3.0's placement holds 955 reference flops and 991 port buffers in
the gap, 513.0 um² (71.4%), and the rest of both stages stands just east of
LB0 and LB1. Its final layout holds 590.0 um² there (82.2%). The reference
bus keeps 1.0's pin places, from x = 2.2 to 34.9 um over the west column,
since the column and its margin are unchanged.

Pins are placed by the pin script from the outline. The reference bus is
placed as in 1.0 and ``core_clk`` on the M7 track at the north edge's
centre (x = 88.912 um). The 63 west pins take 1.0's order and layers (34 on
M4, 29 on M6) between the halos of LB1 and LB0, spread evenly, one every
0.32 um, each on a track of its layer at least two tracks from the last pin
on that layer. The 38 east pins (21 on M4, 17 on M6) do the same over the
9.6 um between CA's halo and the die's top margin. The integration notes give
the pin table.

The placer puts the lane south of the centre line (middle 80% of its cells
at x 103 to 133 um, y 20 to 61 um), with the coefficient register spread
between it and CB (x 109 to 149 um), so the broadcast reaches one lane's 739
loads. The window's column delay stands west of the lane and the classifier
north of PB, as in 1.0.

Two other arrangements were taken to global route. The second reference stage
in a region of its own east of the west column (x 37.6 to 51.6 um, y 45 to
78 um) cleared the gap to 39.8% but turned every bit twice, and global routing
overflowed by 45 tracks with 11% more wire. The outline at exactly 1.5:1 (433
rows of 3,248 sites) routed without overflow, with an 18.99 um gap and CB
across one strap of each supply. The chosen outline routed without overflow
and keeps 1.0's strap phase at the east macros.

Clock tree, scan and hold
^^^^^^^^^^^^^^^^^^^^^^^^^

The tree, the macro gates and the repair are 2.3's, with three changes that
remove delay cells at their cause. Once the tree is built, the scan chains are
stitched again by clock leaf: the flops are grouped by the clock net at their
pin, the groups walked in bands, and the walk cut into 16 chains of 451 or
452, so a hop joins two leaves only between groups. Where no tree pin within
50 um arrives early enough for a macro's clock, pins up to 110 um count, with
a relay buffer halfway to the macro's gate, so LB0 and LB1 are clocked ahead
of the registers like the other macros. Global route repairs hold to a 12 ps
margin.
