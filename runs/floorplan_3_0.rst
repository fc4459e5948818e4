Release 3.0 floorplan trials
============================

Release 3.0 puts release 2.1's netlist on a core of 1,989.60 x 1,243.62 um at
70.0% starting utilization (specification, Release 3.0). The arrangements
below were each a whole run of the layout stages with ``make RELEASE=3.0``
(8 threads, 76 to 100 s a run), judged at global routing: the router's count
of gcell edges over the adjusted capacity (each layer's capacity after the
flow's planning derate of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above; a
count of 0 is the aim, release 2.1 had 16), where they lie (from the
congestion report, ``5_congestion.rpt``), and the flow's setup slack at slow
on the routed wires. None of them went over the real capacity: the router
reports "all have free tracks" for each, and detailed routing closed with no
violation in each. The trial layouts' databases are not kept; the last row's
settings are the ones committed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Arrangement
     - Edges over
     - Where
     - Setup (ns)
   * - ``t30-a``
     - the plan's first arrangement: coefficient SRAMs each side of the
       north-middle strip, the window an L in the 176 um west strip beside the
       upper corner-turn row and the band's west end, channel 45 rows (170.1 um)
     - 453
     - the channel's middle (about 280 of the report's gcells, horizontal: the
       corner-turn SRAMs' read data and the FFT engine); the window's waist
       (89, vertical)
     - +0.447
   * - ``t30-b``
     - as ``t30-a``, channel 50 rows (189.0 um)
     - 671
     - the window's waist, vertical (about 430): the entries' values
       (``u_window/gen_entry[].value[]``) crossing from the strip's part to the
       read selects in the band's part; the channel's middle cleared
     - +0.381
   * - ``t30-c``
     - as ``t30-b``, the window one rectangle in the band's west end (558 x
       298 um), the west strip free
     - 900
     - the gap between the corner-turn columns, vertical: the lanes' registers
       pushed into it by the window's place
     - +0.170
   * - ``t30-d``
     - as ``t30-b``, the window split by bit: bits 0 to 8 of every entry with
       their read and-or trees in the strip, the rest with the decoders and
       clock gates in the band
     - 1,292
     - the strip, vertical: the 160 read selects and 40 gated clocks crossing
       from the band to every bit
     - +0.459
   * - ``t30-e``
     - the corner-turn columns 100 um east of the middle (west strip 276 um,
       east strip 76 um), the window one rectangle the west strip's width
       (276 x 605 um) beside the upper corner-turn row and the band's west end,
       channel 50 rows
     - 373
     - where the band meets the corner turn's top edge: above the window's
       north-east corner and at the gap's mouth, vertical
     - +0.430
   * - ``t30-f``
     - as ``t30-e``, placement density 0.55
     - 543
     - as ``t30-e``
     - +0.399
   * - final
     - as ``t30-e``, with the capture registers at their SRAM pins
       (``FLOW_CAPTURE_AT_PINS``) and the read-data nets kept from placement's
       buffering; the placement moved with it
     - 564
     - as ``t30-e``: 122 of the report's gcells above the window's
       north-east corner, 82 at the gap's mouth
     - +0.442

What the runs showed. The west strip beside the corner turn and the gap
between its columns are the only ways for vertical wires between the band and
the channel or the strips below it: the corner-turn SRAMs block Metal1 to
Metal4. An L-shaped window forces its entries' values or its read selects
through the 176 um strip at the L's waist (``t30-b``, ``t30-d``); a window in
the band takes the lanes' room (``t30-c``). Shifting the columns east widens
the west strip so that the window stands as one rectangle; the east strip then
holds the output logic at 0.21. The remaining edges over the adjusted capacity
lie along the corner turn's top edge, where the band's wires turn down; the
count moved between 373 and 564 with small changes of the placement.
Placement's own routability estimate was on in every run (its option to force
it changed nothing: the same placement, byte for byte).

The clock tree in ``t30-a`` to ``t30-d`` had the trunk in the gap at the
middle; in the first run of the shifted columns the tree script still took the
gap from the core's middle and put the trunk at x = 145 um (insertion 2.684
ns), which the script now finds from the columns' places (insertion 2.024 ns
in ``t30-e``).
