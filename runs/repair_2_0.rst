Setup repair at global routing in release 2.0
=============================================

Record for a later power and area recovery, made for release 2.0.1. The
layout of release 2.0 does not change: this is a study on copies, and nothing
of it enters the flow. Figures are at the slow corner with the sign-off's capacitance scale
(x1.12), 0.3 ns setup uncertainty and the flow's constraints, unless stated.
Path classes are those of ``scripts/path_classes.tcl``.

What was run
------------

``make repair-study`` (``mk/repair_study.mk``, ``scripts/repair_study.tcl``,
four threads, about three minutes; output in ``build/repair_study``). It copies
release 2.0's clock-tree database and placement report into that folder and
reads release 2.0's final database and slow SPEF in place; release 2.0's
layout folder and flow scripts are only read. Steps:

- ``route``: the route stage's own script, read from ``flow/route.tcl`` at run
  time, on the copy, up to its report of the unrepaired global routes (input
  diodes, detailed placement, layer adjustments, global routing, estimates);
  there it writes the unrepaired database, the global-route estimates as SPEF,
  the placement estimates of the same database as SPEF, both slow files again
  with every capacitance divided by 1.12 (by the file's unit), hold at fast by
  endpoint kind and each pin's setup and hold slack. Then the script's own
  repair part (incremental global routing, setup repair with a 0.03 ns margin,
  hold repair with a 0.03 ns margin, antennas) runs unchanged, and its
  estimates after repair are written. The make rule compares the copy's
  global-route DEF with release 2.0's byte for byte and stops if they differ
  (``cmp`` exits 1 on a copy with one byte changed).
- ``routed``: the unrepaired database routed in detail and extracted by the
  route stage's own steps (fillers, detailed routing, antenna check, the
  flow's extraction with the sign-off's scale), without any repair.
- ``scripts/path_classes.tcl``, called as ``make path-classes`` calls it, on
  each database with each set of parasitics.
- ``paths``: after the class script on the unrepaired database with its
  global-route estimates, the five worst endpoints of each class under
  0.12 ns, net by net: the box round the pins, the global-route length by
  layer, the wire capacitance at global routing and at placement estimates, and
  the same endpoints' slack at placement estimates.
- ``buffers``: after the class script on release 2.0's final database with its
  slow extraction, each cell that the repair at global routing added (the
  cells absent from the copy just before the repair, found by name), the
  classes of the setup paths through it and through its original driver, the
  kinds of the loads it reaches through other added cells, and the slack of
  those loads and of that driver before the repair.

The copy reproduced release 2.0 exactly: 77 input diodes, 104 global-route
edges over their adjusted capacity by 141 tracks, -0.145 ns of setup and
-0.109 ns of hold at fast before repair, 1,290 setup buffers and 491 hold
cells, and a global-route DEF equal to release 2.0's byte for byte.

Slack by class
--------------

.. list-table:: Worst setup slack by class, slow (ns); endpoints under 0 in brackets
   :header-rows: 1

   * - Class
     - Placed
     - Clock tree
     - Global route, before repair
     - Same, capacitance x1.0
     - Global route, after repair
     - Routed without repair (copy)
     - Routed (2.0)
   * - ``SATURATED`` counter carry
     - +1.736
     - +1.699
     - +0.651
     - +0.884
     - +0.835
     - +1.664
     - +1.582
   * - coefficient read, register port
     - +1.168
     - +1.287
     - +1.234
     - +1.380
     - +0.930
     - +1.073
     - +1.184
   * - coefficient read, lanes
     - +1.150
     - +1.310
     - +1.409
     - +1.529
     - +1.107
     - +1.226
     - +1.238
   * - butterfly
     - +0.694
     - +1.017
     - +0.682
     - +0.927
     - +0.984
     - +1.428
     - +1.393
   * - corner-turn read
     - +0.404
     - +0.416
     - +0.343
     - +0.363
     - +0.343
     - +0.418
     - +0.433
   * - lane accumulate
     - +0.484
     - +0.517
     - -0.072 (2)
     - +0.179
     - +0.863
     - +0.771
     - +1.260
   * - lane product
     - +0.487
     - +0.525
     - -0.145 (3)
     - +0.141
     - +0.349
     - +0.657
     - +0.969
   * - window read
     - +2.863
     - +2.520
     - +2.681
     - +2.952
     - +2.427
     - +2.503
     - +2.383
   * - clock-gate enables
     - +3.105
     - +2.068
     - +2.305
     - +2.388
     - +2.305
     - +2.253
     - +2.338
   * - whole design
     - +0.404
     - +0.416
     - -0.145 (5)
     - +0.141
     - +0.239
     - +0.418
     - +0.433

The placed and routed columns are release 2.0's own tables (Path classes of
the signed-off layout); the clock-tree column, read again on the copy, equals
release 2.0's line for line. At placement estimates the capacitance scale at
1.0 gave +0.428 ns for the whole design, +0.738 ns for lane product and
+0.704 ns for lane accumulate. The repair itself counted 9 endpoints under its
own count of violations at global routing; the class script counts 5 under
0 ns. The worst path
after repair at global routing (+0.239 ns) lies in none of the named classes.

Only the two lane classes failed at global routing: the multiplier and the
28-bit accumulator logic of the lanes in the north band, paths of about 30
short nets each. The corner-turn read lost 0.07 ns and never came
near failing. The counter carry lost 1.05 ns and the butterfly 0.34 ns but
kept +0.65 ns or more.

What global routing saw that placement did not
-----------------------------------------------

.. list-table:: The worst paths of each class under 0.12 ns at global routing (and the corner-turn read, under 0.5 ns)
   :header-rows: 1

   * - Class
     - Paths
     - Box round the pins (um)
     - Global routes (um)
     - Wire capacitance, placed / global (pF)
     - Ratio
   * - lane accumulate
     - 5
     - 2,941
     - 5,378
     - 0.581 / 0.990
     - 1.70
   * - lane product
     - 5
     - 3,697
     - 6,559
     - 0.739 / 1.050
     - 1.42
   * - corner-turn read
     - 5
     - 77
     - 151
     - 0.015 / 0.019
     - 1.28

- Detours round the corner-turn SRAM strips: none on the failing paths. No
  net of the ten lane paths has a box that overlaps an SRAM; their nets run
  among the lane cells. The corner-turn read nets are one short net each
  (14 to 17 um from the pin to its capture flop), and global routing added
  about 1 fF to each.
- Wire estimates of short nets: the global-route estimate of each lane path
  carries 1.4 to 1.7 times the wire capacitance of the placement estimate.
  The nets over 100 um on these paths read within 5% of it; nets of 5 to 15 um
  read 1.5 to 4 times it, because the global routes go in whole grid cells and many of these
  nets climb to Metal4 or Metal5 for a few microns. (The route lengths are
  counted in grid cells, 14.4 um steps, so the ratio of route to box
  overstates short nets; the capacitance ratio is the measure.) On the nets of
  the ten lane paths, the total net capacitance was 0.30 and 0.39 pF at
  placement estimates, 0.53 and 0.58 pF at global routing and 0.30 and 0.36 pF
  in the extraction of the copy routed without repair; over all nets the
  global-route estimate read 9% above the placement estimate and the
  extraction 1% below it. Global routing also read the clock tree slower:
  1.893 to 2.430 ns of insertion delay (spread 0.537 ns) against 1.780 to
  2.214 ns after the tree and 1.734 to 2.143 ns routed.
- Capacitance scale: taking the x1.12 off the same global-route networks gave
  +0.29 ns to lane product and +0.25 ns to lane accumulate, against +0.21 and
  +0.19 ns at placement estimates. The scale applies at every stage, so it
  sharpens the drop at global routing (0.60 ns of lane product's 0.67 ns drop
  from placement remains at x1.0) but does not cause it.
- Layer assignment: the global routes used Metal1 2.7%, Metal2 19.9%,
  Metal3 33.5%, Metal4 19.9% and Metal5 24.1% of their length over all nets,
  and 2.9%, 29.5%, 27.7%, 21.7% and 18.2% on the nets of the studied paths;
  detailed routing of release 2.0 drew 3.2%, 21.9%, 38.2%, 15.0% and 21.7%.
  The layer share of the lane paths is not unusual; their cost is the grid
  cell and the vias on nets of a few microns.
- Repair margins: the route stage asks 0.03 ns of setup and hold; the repair
  keeps more in hand on global routes (its log reads +0.238 ns after repair).
  Before repair at global routing only 9 of the 1,290 setup buffers' original
  drivers were within 0.12 ns of failing (see below).

The copy routed in detail without any repair read +0.418 ns of setup
(lane product +0.657, lane accumulate +0.771 ns), 15 ps under the signed-off
layout's +0.433 ns, and -0.003 ns of hold at fast on one register that
captures an input port (the flow's constraints give those registers and the
SRAM inputs 0.1 ns more hold uncertainty than sign-off); 11 endpoints were
under the 0.03 ns hold margin (9 of them fed from input ports).

Buffers by class
----------------

.. list-table:: The 1,290 setup buffers of the repair at global routing, by the class of their original driver and that driver's setup slack before the repair (ns)
   :header-rows: 1

   * - Class
     - Buffers
     - under 0.12
     - 0.12 to 0.5
     - 0.5 to 2
     - over 2
     - untimed
   * - lane product
     - 255
     - 9
     - 79
     - 159
     - 8
     - 0
   * - window read
     - 291
     - 0
     - 0
     - 0
     - 291
     - 0
   * - butterfly
     - 154
     - 0
     - 0
     - 74
     - 80
     - 0
   * - lane accumulate
     - 44
     - 0
     - 1
     - 10
     - 33
     - 0
   * - clock-gate enables
     - 15
     - 0
     - 0
     - 0
     - 15
     - 0
   * - ``SATURATED`` counter carry
     - 13
     - 0
     - 0
     - 1
     - 12
     - 0
   * - coefficient read, register port
     - 1
     - 0
     - 0
     - 1
     - 0
     - 0
   * - none of the named classes
     - 517
     - 0
     - 0
     - 36
     - 468
     - 13
   * - all
     - 1,290
     - 9
     - 80
     - 281
     - 907
     - 13

A buffer counts under the first class through its driver (7 drivers lie in
two classes). Cells: 1,210 ``sg13g2_buf_1``, 73 ``_buf_2``, 4 ``_buf_4`` and
3 ``_buf_8``; by name 980 ``fanout*``, 293 ``u_window/fanout*`` and 17
``load_slew*``. The buffers of no named class drive the ``scan_en`` tree
(286 reach an ``SCE`` pin), reset pins (34), and other logic and registers.
The window's 293 buffers sit on its read multiplexers, whose class keeps over
+2.4 ns. Besides the buffers the setup repair resized 2,179 cells (1,915 up,
264 down), rebuilt 2 cones of logic (4 cells) and swapped pins on 21; cell
area went from 598,879 to 615,379 um2 (2.8%) with the hold cells.

Hold cells and their endpoints
------------------------------

494 cells named ``hold*`` were added at global routing: 491 by the hold repair
and 3 by the setup repair (454 ``sg13g2_buf_1``, 7 ``dlygate4sd1``, 24
``dlygate4sd2``, 9 ``dlygate4sd3``). They reach 394 endpoints:

.. list-table:: Hold cells by the kind of load they reach
   :header-rows: 1

   * - Load
     - Cells
   * - scan data input (``SCD``)
     - 249
   * - register data input
     - 157
   * - SRAM inputs
     - 57
   * - logic before a register
     - 16
   * - both a data and a scan input
     - 14
   * - ``scan_en`` (``SCE``)
     - 1

Before repair, 25 endpoints missed hold at fast (19 scan data inputs launched
by registers, 2 scan data inputs fed from ports, 4 SRAM inputs) and 75 were
under the 0.03 ns margin; the repair's own count at its hold step was 66. Of
the 494 cells, 17 reach loads that missed hold before repair, 71 loads under
the margin, and 406 loads that were already more than 0.03 ns clear on the
global-route estimate (398 within 0.12 ns). The setup repair, which sized
1,915 cells up, ran between that reading and the hold repair.

Diagnosis
---------

- Global routing's -0.145 ns came from the estimate of short nets in the
  lanes' arithmetic, not from detours round the corner-turn SRAM strips: the
  global-route estimate put 1.4 to 1.7 times the placement estimate's wire
  capacitance on the lane paths, where the detailed routes carried about as
  much as placement estimated. The sign-off's capacitance scale cost 0.29 ns
  at the worst path on global routes (0.21 ns at placement estimates); without
  it the drop from placement to global routing is still 0.60 ns.
- The failing endpoints were mended by sizing: the repair's log reads
  +0.085 ns after its first pass, which sized cells and added no buffer. Of the 1,290 buffers, 9 sit behind drivers that were
  within 0.12 ns of failing; 1,188 sit on nets with over 0.5 ns in hand, among
  them the whole window read class, the ``scan_en`` tree and resets.
- The copy routed without repair met setup by +0.418 ns against +0.433 ns with
  it, and missed hold at fast by 3 ps on one input capture under the flow's
  extra hold uncertainty. The setup buffers bought about 15 ps of routed slack.
- The hold cells mostly pad scan shift paths (263 of 494) and register inputs;
  57 guard SRAM inputs. Most were added to endpoints that met the margin before
  the setup repair ran.

Options for a later power and area recovery
-------------------------------------------

Not done in release 2.0.1; each would change the layout and needs its own
release and sign-off.

- Repair at global routing only the endpoints that fail, with sizing alone
  (no buffering), then judge on the routed extraction and repair there if
  anything fails; the study suggests at most a few cells.
- Take the repair at global routing out and repair only after detailed routing
  on the extracted wires, where the copy read +0.418 ns setup and one
  endpoint 3 ps short of the flow's hold margin.
- Remove buffers on nets with over 0.5 ns in hand (1,188 of them), first the
  293 in the window's read multiplexers and the 286 on the ``scan_en`` tree,
  and size down cells that were sized up on paths with slack to spare.
- Pad hold of the scan shift paths with one delay cell each rather than
  chains of ``buf_1``, or order the chains so that neighbours in the chain
  are not neighbours in place, and revisit the flow's extra 0.1 ns of hold
  uncertainty on input captures against the chip's clock balance.
- Keep the sign-off's capacitance scale: it costs about 0.25 ns on the lane
  paths and is the sign-off's own.

Limits
------

- The study's hold figures at fast take each pin's least slack over both
  corners; the hold repair ran on the design after the setup repair, which the
  study does not read separately.
- Buffers map to classes by the paths through them and through their original
  driver; a buffer that takes loads off a critical net is counted by its
  driver's slack, which is why that slack is the column of the table above.
- Re-estimating with the scale set to 1.0 builds other networks in the
  router's estimator; the x1.0 figures therefore divide the x1.12 networks'
  capacitance by 1.12 and keep their resistance.
- No power figure of the buffers was computed here.
