Fill (R11 to R13)
=================

After detailed routing every empty site of the rows is filled, so that the
wells and implants run on unbroken and the supply gets some decoupling. The
final stage places the fill cells, connects their supplies and runs the
router's check again with the fill in.

What failed
-----------

R11 stopped in the fill step with the placer's error DPL-0050, which said
that no RVT filler had been offered. The filler list held no RVT cell. The
placer fills each gap with cells of the threshold voltage of its neighbours,
so a gap beside RVT cells had nothing it could take.

The fix
-------

R12 offered fillers alone, of all three threshold voltages, and went through
with 320,531 fill cells. These are small cells and add no decoupling. R13 puts the decap cells first, from DECAPx10 down to
DECAPx1, and the fillers only in what is left, again of all three threshold
voltages. That took 57,422 cells. The final layout (R15) holds 58,059:

.. list-table::
   :header-rows: 1

   * - cells
     - LVT
     - RVT
     - SLVT
   * - decaps
     - 21,587
     - 14,534
     - 905
   * - fillers
     - 8,413
     - 11,717
     - 903

.. list-table::
   :header-rows: 1

   * - figure
     - R11
     - R12
     - R13
     - R15
   * - fill offered
     - no RVT filler
     - fillers, three threshold voltages
     - decaps and fillers, three threshold voltages
     - as R13
   * - fill cells
     - failed
     - 320,531
     - 57,422
     - 58,059
   * - router markers with the fill in
     - \-
     - 0
     - 0
     - 0
   * - WNS at SS, extracted (ps)
     - \-
     - +17.9
     - +17.8
     - +17.6
   * - hold at FF, extracted (ps)
     - \-
     - +1.3
     - +1.3
     - +6.5

Fill does not change the cell area that the table of runs gives (12,343 um²
in R12 and R13), and timing moved by 0.1 ps. R15's figures differ through its
hold repair, which the sign-off hold record describes.

What went unchecked
-------------------

The router's check found no marker, but the sign-off DRC and LVS decks have
not yet run on a filled layout. The decaps' effect on the supply is not
counted anywhere yet, because the power and IR-drop checks belong to the full
sign-off run. The log of R11 was overwritten by a later run, so its message is
as noted at the time.
