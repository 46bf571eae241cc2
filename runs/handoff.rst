Hand-off read-back
==================

``make handoff`` copies the views into ``build/alf/handoff/`` and reads each
back with a second tool. On the layout of commit dc07929 (runs S3 and S4)
every check passed::

   PASS link: 1128 signal pins match the netlist's ports with their directions; supplies VDD VSS
   PASS gds: top cell, outline, labels and pin shapes agree with the LEF
   PASS slow: Liberty pins and SPEF ports match the netlist, SPEF read with every loaded net annotated
   PASS typ: Liberty pins and SPEF ports match the netlist, SPEF read with every loaded net annotated
   PASS fast: Liberty pins and SPEF ports match the netlist, SPEF read with every loaded net annotated

Each check was seen to fail on a broken copy of a view, with the target
pointed at the copy. These trials ran on the views of the earlier 1.5:1
layout (run S2), while the scripts were written; every one stopped the target
with exit 2.

.. list-table::
   :header-rows: 1

   * - broken view
     - what the check printed
   * - LEF without the pin ``pix_out_valid``
     - link: the port has no pin in the LEF
   * - LEF with ``pix_in_ready`` as an input
     - link: direction mismatch
   * - netlist with ``scan_in`` narrowed to 15 bits
     - link: pin ``scan_in[15]`` is no port
   * - Liberty (typ) with a port renamed to ``pix_in_rdy``
     - a missing and an extra pin
   * - Liberty (fast) with ``pix_out_data`` narrowed to 19 bits
     - bus ``pix_out_data`` has 19 bits
   * - Liberty (fast) without one bit's pin group
     - pins without timing arcs
   * - Liberty (slow) with one direction flipped
     - direction mismatch
   * - Liberty (typ) without ``clock : true``
     - no clock pin
   * - SPEF (slow) with another design name
     - names the wrong design
   * - SPEF (typ) without one port line
     - ``ref_out_data[7]`` has no SPEF port
   * - SPEF (fast) with a net renamed in the name map
     - 23 warnings and a loaded net without parasitics
   * - SPEF (slow) cut short
     - reading the SPEF stopped on a syntax error
   * - GDS scaled by 1.01
     - die area and extent differ from the LEF
   * - GDS with the ``core_clk`` label renamed
     - a missing and an extra label
   * - GDS with the top cell renamed
     - top cells are ``alf_core``
   * - a stray file in the folder
     - the manifest check lists it as not listed
   * - the link tool missing
     - command not found

Not checked: the values in the timing tables, the differences between the
corners' models, and GDS geometry beyond the outline, the labels and the pin
shapes. The macros are empty cells in the GDS.
