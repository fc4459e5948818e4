Chip-level trial of the abstract (runs trial-1 to trial-3)
==========================================================

The trial of release 2.0.1's hand-off views at the chip's level (specification,
Release 2.0.1; review HV-1, HV-2, HV-5): the block's abstract placed twice on a
trial die, routed by the router, the chip's TopMetal2 grid over both
instances, and the checks by query of the routed database. Its top, floorplan
and scripts are test inputs in ``tests/cases/chip_trial``; ``make trial`` and
``make trial-probe`` (``mk/trial.mk``) run them, with the thread count pinned
at 4, and write ``build/trial/<abstract>/`` (``route.def`` with the die's
pins, ``route.odb``, ``route.log``, ``feeds.tsv`` with one line per strap
crossing, and ``summary.txt``). Two runs of each gave the same DEF byte for
byte.

Abstracts tried: release 2.0.1's (then ``views/dongying_pcp.lef``, now in
``views/release_2_0_1``, as ``flow/abstract.tcl`` wrote it), release 2.0's
(``views/release_2_0/dongying_pcp.lef``) and two shifted-pin copies of 2.0.1's.
Run ``trial-1`` is ``make trial trial-probe`` followed by ``make trial-gds
trial-connectivity trial-drc trial-gds-probe`` on the committed files. Run
``trial-2`` repeats the trial on release 2.1's abstract and GDS (section
Release 2.1, below), and run ``trial-3`` on release 3.0's (section Release
3.0, below).

.. image:: chip_trial.png
   :alt: the routed trial die of run trial-1

The picture (``make runs/chip_trial.png``, from run ``trial-1`` on release
2.0.1's abstract) shows the trial die: ``u_r0`` on the left in R0, ``u_my`` on
the right mirrored (MY), the channel between them, the 14 horizontal TopMetal2
straps of the chip grid, the blocks' TopMetal1 straps, and the die's pins on
the west, east, north and south edges.

Set-up
------

- Read: the kit's technology LEF (``sg13g2_tech.lef`` of the kit's standard
  cells, whose TopMetal2 spacing table holds TM2.bR) and the abstract under
  test. No standard cell is placed; the router needs none.
- Top: generated at run time from the abstract (``top.tcl``): instances
  ``u_r0`` and ``u_my`` of ``dongying_pcp``, and for each of the 174 signal
  pins of each a net to a die pin of its own, ``r0_<pin>`` or ``my_<pin>`` with
  the bus bit flattened (``s_axis_tdata[3]`` becomes ``r0_s_axis_tdata_3``):
  348 signal nets and die pins. The supply pins join ``VDD`` and ``VSS``.
- Floorplan (``floorplan.tcl``), sized from the abstract's pin counts (34 west,
  43 east and 97 north pins) and the routing pitch: each wire that must run
  along a margin or the channel gets one track on each of the two layers of
  that direction (Metal2 and Metal4 vertical at 0.48 um, Metal3 and Metal5
  horizontal at 0.42 um), so that at most half of them is used. Both
  instances' east pins face the channel.

  .. list-table::
     :header-rows: 1

     * - Item
       - Wires
       - Size (um)
     * - channel between the instances
       - 86 (both instances' east pins), vertical tracks
       - 41.28
     * - south margin
       - 86 (the channel's wires, along the south edge), horizontal tracks
       - 36.12
     * - north margin
       - 97 (one instance's north pins), horizontal tracks
       - 40.74
     * - west and east margins
       - 34 (one instance's west pins), vertical tracks
       - 16.32 each
     * - die
       -
       - 4,566.72 x 1,490.58
     * - ``u_r0``
       - R0, lower-left corner at
       - (16.32, 36.12)
     * - ``u_my``
       - MY (mirrored about the vertical axis), lower-left corner at
       - (2,304.00, 36.12)

  The sizes are whole numbers of tracks, so the blocks' pins stay on the die's
  tracks in both orientations.
- Die pins: placed by the router's pin placement on Metal3 (west and east
  edges) and Metal4 (north and south edges). Signals route on Metal2 to
  Metal5; TopMetal1 is left to the blocks' straps and TopMetal2 to the chip's
  grid.
- Chip grid: horizontal TopMetal2 straps across the die, 10 um wide, VDD at
  y = 61.34 + 200 k um and VSS at y = 161.34 + 200 k um in the blocks'
  coordinates (k = 0 to 6; both instances stand at one height), 14 straps in
  all; the grid's generator joins TopMetal1 to TopMetal2 at each crossing of a
  block strap of the same net. 10 um is over TM2.a's 2 um, wide enough for five
  rows of cuts, and under the 35 um above which metal needs slits; as the straps
  are wider than 5 um they keep TM2.bR's 5 um over their whole run, and VDD and
  VSS lie 100 um apart (a 90 um gap). At each crossing the generator drew one
  array of 5 x 2 TopVia2 cuts (10 cuts), whose TopMetal1 metal is 4.00 x
  10.00 um, as wide as the block's strap.
- Checks, by query of the routed database (``checks.tcl``):

  - Router findings: warnings and errors of the pin placement, the grid,
    global and detailed routing, and among them those on pin access; the
    detailed router's violation count.
  - Open nets: each signal net's wire, die pin and block pin as shapes, joined
    where two shapes of one layer touch and through each via; a net is open
    unless all its pins end in one group. Seen to fail (``make trial-probe``,
    on the routed 2.0 trial): one net's wire removed was reported as the one
    open net; ``u_r0`` moved north by one Metal3 track (0.42 um) after routing
    gave 77 open nets, all those of its west and east pins.
  - Die pins placed on the die's edge.
  - TopVia2 count: for each instance, net, block strap (the net's TopMetal1
    pin shapes, placed with the instance) and chip strap that cross, the
    TopVia2 arrays whose cuts lie in the crossing. A crossing has a valid feed
    when it holds an array whose TopMetal1 metal lies within the block's strap
    and at least 1.64 um (TopMetal1's spacing) from every TopMetal1
    obstruction of the abstract, with no obstruction of the abstract on TopVia2
    or TopMetal2 under it. Counted against the 315 feed points per net of the
    sign-off's drop analysis (45 straps x 7 chip straps); a count that finds
    other than 315 crossings per net fails, as it cannot judge.

Results
-------

.. list-table:: Routing (figures of the routed database; wire length and vias
   of the signal nets)
   :header-rows: 1

   * - Abstract
     - Wire length (um)
     - Vias
     - Violations
     - Pin-access findings
     - Open nets
     - Routing time (global + detailed, s)
   * - 2.0.1 (``r201``)
     - 52,326.2
     - 282
     - 0
     - 0
     - 0
     - 0.1 + 0.1
   * - 2.0 (``r20``)
     - 52,310.8
     - 266
     - 0
     - 0
     - 0
     - 0.1 + 0.1
   * - 2.0.1, ``s_axis_tdata[0]`` moved 0.84 um north onto ``s_axis_tdata[9]``
       (``shifted``)
     - 52,326.2
     - 282
     - 2 (shorts)
     - 0
     - 0
     - 0.1 + 11.3
   * - 2.0.1, ``s_axis_tdata[0]`` moved 0.84 um south to a free place
       (``shifted_gap``)
     - 52,326.2
     - 282
     - 0
     - 0
     - 0
     - 0.1 + 0.1

.. list-table:: TopVia2 count per instance and net (of 315 feed points each)
   :header-rows: 1

   * - Abstract
     - Instance
     - Net
     - Crossings found
     - With a valid feed
     - Missing
   * - 2.0.1
     - ``u_r0``
     - VDD / VSS
     - 315 / 315
     - 315 / 315
     - 0 / 0
   * - 2.0.1
     - ``u_my``
     - VDD / VSS
     - 315 / 315
     - 315 / 315
     - 0 / 0
   * - 2.0
     - ``u_r0``
     - VDD / VSS
     - 315 / 315
     - 0 / 0
     - 315 / 315
   * - 2.0
     - ``u_my``
     - VDD / VSS
     - 315 / 315
     - 0 / 0
     - 315 / 315

On 2.0's abstract every array was drawn (630 per instance, 10 cuts each), but
each lies inside the abstract's whole-layer TopMetal1 obstruction, so no
crossing has a valid feed: ``make trial-probe`` requires this count to find
missing feeds, and it found 1,260.

What the router did on 2.0's abstract (a fact about this router, not evidence
about the abstract): with every signal pin inside an obstruction of its own
layer, it reported no pin-access warning or error, routed all 348 nets with no
violation, and the open-net check found every net joined to its block pin. The
grid's generator drew all 1,260 TopVia2 arrays over the TopMetal1 obstruction
without a warning and reported no failed via. The router therefore does not
tell a whole-layer abstract from an opened one; the TopVia2 count does.

The TopVia2 count also fails where one strap's opening is too narrow: on a
scratch copy of 2.0.1's abstract with the TopMetal1 obstruction east of the
first VDD strap moved 0.01 um closer to it, it found 308 valid feeds of 315 on
VDD for each instance (the 7 crossings of that strap missing), and the trial's
script, run as ``make trial`` runs it, ended with 1.

The place of the instances did not change the router's verdict on 2.0's
abstract in four scratch runs with both instances moved off their places (by
0.10 um in x and in y; 0.24 um in x and 0.21 um in y; 0.21 um in y only; 0.24 um
in x only): each routed all nets with no violation, no pin-access finding and
no open net. Five places are a small sample.

Shifted-pin probes (review HV-1), made by ``tests/cases/chip_trial/shift_pin.py``
from 2.0.1's abstract (the pin and its opening moved along the edge, the old
opening covered again; every other line as it was); their DEFs are for the
connectivity check of the merged GDS, which must fail on them:

- ``shifted``: ``s_axis_tdata[0]`` moved 0.84 um north, onto the place of
  ``s_axis_tdata[9]``. With both pins in one place in the abstract, the router
  reported a short between ``r0_s_axis_tdata_0`` and ``r0_s_axis_tdata_9`` (and
  the same for ``u_my``) after 30 rounds: 2 violations left, no open net.
- ``shifted_gap``: the same pin moved 0.84 um south, to a place with no pin.
  The router routed it clean (no violation, no open net at the abstract's pin):
  only a check against the block's real layout can find it.

Run times: each trial route took under a second of routing (``shifted``: 11 s
of detailed routing, spent on the short it cannot mend); ``make trial`` took
0.5 s and ``make trial-probe`` 12 s, with 4 threads.

The routed DEFs for the merged GDS: ``build/trial/r201/route.def``,
``build/trial/r20/route.def``, ``build/trial/shifted/route.def`` and
``build/trial/shifted_gap/route.def`` (with the copies' abstracts beside them).

The GDS half
------------

Each routed trial DEF is streamed to GDS with the kit's layer map and release
2.0's block GDS (``build/g20/layout/6_final.gds``) at both instances, with the
kit's SRAM cells kept and emptied. Scripts: ``tests/cases/chip_trial/merge.py``,
``connectivity.py``, ``drc_regions.py``, ``drc_fault.py`` with
``kit_layers.py`` and ``trial_def.py``; make rules in ``mk/trial_gds.mk``;
outputs in ``build/trial_gds/NAME``. KLayout's Python module for the merge and
the extraction, ``klayout -b`` for the kit's deck. Four threads.

Merge (``make trial-gds``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The DEF is read with the kit's technology LEF and standard-cell LEF and the
block's abstract (its size only: it places the GDS), every cell taken from a
layout. The two SRAM cells (``RM_IHPSG13_1P_1024x64_c2_bm_bist``,
``RM_IHPSG13_1P_64x64_c2_bm_bist``, six places in the block) are kept with
their contents and subcells removed; the block's own shapes over and beside
them stay. The script checks each instance's transformation against the DEF's
place and orientation (R0 at 16.32, 36.12; MY as m90 at 4,550.40, 36.12, box
2,304.00 to 4,550.40), that no other cell is empty, and that each of the 350 die
pins (348 signal, VDD, VSS) has its label and pin shape. 88 cells; 2.4 to 3.2 s
per trial.

A relative LEF path is taken by the DEF reader from the DEF's folder; on the
first ``make`` run the block's abstract was not found, the MY instance landed
2,246.40 um off, and the placement check stopped the merge. The script now
passes absolute paths.

Connectivity (``make trial-connectivity``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nets are extracted from the merged GDS alone (Metal1 to TopMetal2 and their
cuts, layer numbers from the kit's map at run time). Each die pin is probed at
its label on its pin shape, each block pin of each instance likewise, and each
of the block's 90 TopMetal1 strap pins at its centre. The DEF's nets say which
block pin each die pin is meant for; the die pin's name must carry that block
pin's name. A miss is: a die pin's net without its own block pin, with another
block pin or strap of either instance, or shared with another die pin; a block
pin reached by no die pin meant for it; a supply net on a signal pin.

The block's shapes below TopMetal1 are taken in a 5 um band inside each
instance's outline, all die shapes whole, the block's TopMetal1 whole; a die
shape below TopMetal1 deeper in an instance than the band is a miss (none was
found). The argument is in the script. The ``--whole`` option takes every block
shape, for comparison.

First the block GDS alone (``connectivity.py --block``): 174 signal pin labels
each on one pin shape of its metal, every pin shape labelled once and covered by
its metal's drawing (west Metal3 34, east Metal3 43, north Metal4 97), 90
TopMetal1 strap pins covered by TopMetal1, labels VDD and VSS; 0 misses,
12.5 s.

.. list-table:: Connectivity of the merged GDS, 5 um band
   :header-rows: 1

   * - Trial
     - Die pins checked
     - Block pins reached by their own die pin
     - Misses
     - Exit
     - Time
   * - ``r201``
     - 348
     - 348 of 348
     - 0
     - 0
     - 10.9 s
   * - ``r20``
     - 348
     - 348 of 348
     - 0
     - 0
     - 10.4 s
   * - ``shifted``
     - 348
     - 346 of 348
     - 10
     - 1
     - 9.9 s
   * - ``shifted_gap``
     - 348
     - 346 of 348
     - 4
     - 1
     - 10.8 s

On ``shifted`` each instance shows the merge of HV-1: ``r0_s_axis_tdata_0``
does not reach ``u_r0/s_axis_tdata[0]``, reaches ``u_r0/s_axis_tdata[9]`` and
shares its net with die pin ``r0_s_axis_tdata_9``, and ``u_r0/s_axis_tdata[0]``
is reached by no die pin (the same four lines and the reverse share for
``u_my``). On ``shifted_gap`` the die wire ends in the gap:
``s_axis_tdata[0]`` of each instance is left open (4 misses). On every trial
the supply die pins reach all 45 VDD and all 45 VSS straps of each instance and
no signal pin. ``r20`` passes: the router reached every pin under 2.0's
whole-layer obstructions, a fact about this router.

With every block shape (``--whole``: 1.36 million Metal1 shapes per instance
and so on) the results are the same: ``r201`` 0 misses (extraction 145 s, 2 min
28 s in all, about 2.2 GB), ``shifted`` the same 10 misses (2 min 43 s). The
band's guard was seen to fail on a hand-drawn trial DEF (two instances, straight
wires, outside the repository) with one extra Metal3 wire reaching 10 um into
``u_r0``: one miss, "die shapes on Metal3 reach 5.0 um into u_r0, beyond the
band", exit 1.

DRC (``make trial-drc``)
~~~~~~~~~~~~~~~~~~~~~~~~

The kit's deck (``ihp-sg13g2.drc`` and the extra rules
``rule_decks/sg13g2_maximal.drc`` of ``$PDK_ROOT``), run with ``klayout -b`` and
the sign-off's options (``run_mode``, ``no_recommended=false``, ``thr``,
``threads``, ``top_cell``), in the sign-off's parts, one thread each, four at
once (the sign-off splits the extra rules six ways and runs its FEOL and BEOL
parts through a tiling wrapper of its own; here the kit's two deck files run
directly): the FEOL tables flat (activ, activfiller, cont, contbar, gatpoly,
gatpolyfiller, latchup, npnsubstratetie, psd, pwellblock, schottkydiode,
thickgateox; the names are read from the kit's FEOL rule files), the well
tables deep (nwell, nbulay), the BEOL with pin, grid, angle and forbidden rules
flat, and the extra rules flat. The density rules were not run. The SRAM cells
are empty (HV-5).

Bands: each instance's west, east and north pin span (from the block's pin
shapes: west y 887.78 to 1,213.90, east y 372.02 to 525.94, north x 999.26 to
1,247.14 in block coordinates), grown by 20 um along the edge, 20 um out into
the die and 20 um into the block: six bands. The merged GDS is cut, flat, to
the union of the bands grown by a 30 um halo and clipped to the die (155,528
um2 in 5 pieces: the two east bands meet across the channel); a marker counts
when it touches a band. The cut takes 1,540 um2 over each instance's upper
coefficient SRAM (``RM_IHPSG13_1P_64x64_c2_bm_bist``, east edge at block
x 993.28), whose cell is empty, so nothing of the SRAM is cut.

Top metals: the whole die, from a GDS of the merged layout's layers 126, 133
and 134 only (TopMetal1, TopVia2, TopMetal2 with their pin and label datatypes);
the BEOL and extra parts only (it has no FEOL layer).

.. list-table:: DRC markers touching the regions
   :header-rows: 1

   * - Trial
     - Region
     - FEOL (41 rules)
     - Wells (9)
     - BEOL (542)
     - Extra (292)
     - Time
   * - ``r201``
     - bands
     - 0
     - 0
     - 0
     - 0
     - cut 5 s; parts 9, 17, 17 and 106 s, four at once
   * - ``r201``
     - top metals
     - not run
     - not run
     - 0
     - 0
     - parts 10 and 9 s, at once
   * - ``r20``
     - bands
     - 0
     - 0
     - 0
     - 0
     - parts 10, 18, 18 and 106 s
   * - ``r20``
     - top metals
     - not run
     - not run
     - 0
     - 0
     - parts 9 and 7 s

Rule counts are the rules each part logged as run. The whole ``make trial-drc``
took 2 min 7 s (r201) and 2 min 5 s (r20) with the merge and both regions. On ``r20`` the top
metals show no marker: the GDS has no obstructions, so the chip vias that 2.0's
abstract puts inside its TopMetal1 obstruction (HV-2, the routing half's count)
are clean metal here. Markers wholly in the halo, not
counted: 954 (FEOL), 882 (BEOL) and 2,942 (extra) on both trials, all of them
within 12 um of the cut's edge, where the cut leaves shapes open; they are
listed per rule in ``drc.log``.

The run is seen to fail (``make trial-gds-probe``): a copy of the r201 GDS with
a Metal3 wire 0.1 um beside the die wire of ``u_my``'s lowest west pin and a
TopMetal2 wire 1 um above the lowest chip strap gives M3.b 1 marker in the bands
and TM2.b 1 and TM2.bR 1 on the whole die; exit 1.

Time estimate: the sign-off's DRC check of one block took 1,459 s in its record
(run ``signoff-19``); a whole-die run of all layers, two blocks plus the die's
wiring, is estimated at about twice that, some 50 minutes, with the sign-off's
parallel parts. The bands and the top metals take about 2 minutes.

Probe (``make trial-gds-probe``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Passes when each check fails with its fault's own miss: the connectivity check
on ``shifted`` (two nets merged on each instance, exit 1) and on
``shifted_gap`` (block pin open on each instance, exit 1), and the DRC run on
the faulty copy (both faults marked, exit 1). 2 min 28 s.

Not done
~~~~~~~~

- The density rules (not part of the sign-off's deck run either).
- DRC of the whole die on all layers (estimated above, not run).
- The TopVia2 count per crossing is the routing half's (``feeds.tsv``); the
  connectivity check shows only that each strap is reached.

Release 2.1 (run trial-2)
-------------------------

The same trial on release 2.1's hand-off views (specification, Release 2.1:
power recovery of the 115 MHz grade; review HV-1, HV-2, HV-5): set-up,
floorplan, die, instance places, chip grid and checks are those of run
``trial-1`` above. Abstracts tried: release 2.1's (``views/dongying_pcp.lef``,
equal to the hand-off's ``build/g21/handoff/dongying_pcp.lef``, opened by
release 2.0.1's rule), the whole-layer abstract from which the hand-off opens
it (``build/g21/handoff/whole/dongying_pcp.lef``) and two shifted-pin copies of
2.1's. Block GDS: release 2.1's hand-off GDS
(``build/g21/handoff/dongying_pcp.gds``) at both instances. Run ``trial-2`` is
``make trial-2-1 trial-probe-2-1`` followed by ``make trial-gds-2-1
trial-connectivity-2-1 trial-drc-2-1 trial-gds-probe-2-1`` (``mk/trial.mk``,
``mk/trial_gds.mk``), one after another with four threads, on the views of
commit ``8604eb6`` (the layout of run ``signoff-23``). Run folders: ``build/trial/r21``, ``r21_whole``,
``r21_shifted`` and ``r21_shifted_gap`` for the routing half,
``build/trial_gds/r21``, ``r21_shifted``, ``r21_shifted_gap`` and
``r21_drc_fault`` for the GDS half.

2.1's abstract differs from 2.0.1's (``views/release_2_0_1``) only in the
pins' antenna figures (483 ``ANTENNA*`` lines); size, pins, shapes and
obstructions are the same lines. The whole-layer abstract differs from 2.0's
(``views/release_2_0``) likewise only in ``ANTENNA*`` lines.

The routed die of run ``trial-2`` equals run ``trial-1``'s byte for byte (below),
so run ``trial-1``'s picture above shows it too.

Routing (``make trial-2-1``, ``make trial-probe-2-1``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Routing (figures of the routed database; wire length and vias
   of the signal nets)
   :header-rows: 1

   * - Abstract
     - Wire length (um)
     - Vias
     - Violations
     - Pin-access findings
     - Open nets
     - Routing time (global + detailed, s)
   * - 2.1 (``r21``)
     - 52,326.2
     - 282
     - 0
     - 0
     - 0
     - 0.1 + 0.1
   * - 2.1 whole-layer (``r21_whole``)
     - 52,310.8
     - 266
     - 0
     - 0
     - 0
     - 0.1 + 0.1
   * - 2.1, ``s_axis_tdata[0]`` moved 0.84 um north onto ``s_axis_tdata[9]``
       (``r21_shifted``)
     - 52,326.2
     - 282
     - 2 (shorts)
     - 0
     - 0
     - 0.1 + 11.8
   * - 2.1, ``s_axis_tdata[0]`` moved 0.84 um south to a free place
       (``r21_shifted_gap``)
     - 52,326.2
     - 282
     - 0
     - 0
     - 0
     - 0.1 + 0.1

On every trial the router placed the 348 die pins on the die's edge (none
off it). Each routed DEF equals its run ``trial-1`` counterpart byte for byte
(``r21`` and ``r201``, ``r21_whole`` and ``r20``, ``r21_shifted`` and
``shifted``, ``r21_shifted_gap`` and ``shifted_gap``), and a second run of
``make trial-2-1 trial-probe-2-1`` into a scratch folder gave the same four
DEFs byte for byte.

.. list-table:: TopVia2 count per instance and net (of 315 feed points each)
   :header-rows: 1

   * - Abstract
     - Instance
     - Net
     - Crossings found
     - With a valid feed
     - Missing
   * - 2.1
     - ``u_r0``
     - VDD / VSS
     - 315 / 315
     - 315 / 315
     - 0 / 0
   * - 2.1
     - ``u_my``
     - VDD / VSS
     - 315 / 315
     - 315 / 315
     - 0 / 0
   * - 2.1 whole-layer
     - ``u_r0``
     - VDD / VSS
     - 315 / 315
     - 0 / 0
     - 315 / 315
   * - 2.1 whole-layer
     - ``u_my``
     - VDD / VSS
     - 315 / 315
     - 0 / 0
     - 315 / 315

On each abstract the grid's generator drew 315 arrays of 10 cuts (3,150 cuts)
per net and instance. On the whole-layer abstract each array lies inside the
TopMetal1 obstruction: the count found 1,260 missing feeds, which ``make
trial-probe-2-1`` requires (verdict pass, expected ``feed_miss``). The router
itself routed that abstract with no violation, no pin-access finding and no
open net, as it did 2.0's in run ``trial-1``.

The open-net check on the routed ``r21`` trial (``make trial-probe-2-1``) was
seen to fail: with the wire of ``r0_s_axis_tdata_0`` removed it reported that
net as the one open net, and with ``u_r0`` moved north by one Metal3 track
(0.42 um) after routing it reported 77 open nets, all those of its west and
east pins.

Shifted-pin probes (review HV-1), made by ``tests/cases/chip_trial/shift_pin.py``
from 2.1's abstract as in run ``trial-1``:

- ``r21_shifted``: the router reported a short on Metal3 between
  ``r0_s_axis_tdata_0`` and ``r0_s_axis_tdata_9`` (and the same between
  ``my_s_axis_tdata_0`` and ``my_s_axis_tdata_9``) after 29 rounds: 2
  violations left, no open net.
- ``r21_shifted_gap``: routed clean, no violation and no open net at the
  abstract's pin.

Run times with 4 threads: ``make trial-2-1`` 1 s, ``make trial-probe-2-1``
14 s (11.8 s of it the detailed routing of ``r21_shifted``).

The GDS half (``make trial-gds-2-1`` and the rest)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scripts and options of run ``trial-1``, with 2.1's block GDS and 2.1's
abstract (for the block's size) in place of 2.0's.

Merge. Each merge checked the instances' transformations against the DEF (R0 at
16.32, 36.12; MY as m90 at 4,550.40, 36.12, box 2,304.00 to 4,550.40), emptied
and kept the two SRAM cells (six places in the block), and labelled the 350 die
pins: 88 cells, 2.6 to 4.7 s per merge (``make trial-gds-2-1``: 4.8 s).

Connectivity. 2.1's block GDS alone (``connectivity.py --block``): 174 signal
pins labelled on their pin shapes (west Metal3 34, east Metal3 43, north Metal4
97) and 90 TopMetal1 strap pins; 0 misses, 15.6 s.

.. list-table:: Connectivity of the merged GDS, 5 um band
   :header-rows: 1

   * - Trial
     - Die pins checked
     - Block pins reached by their own die pin
     - Misses
     - Exit
     - Time
   * - ``r21``
     - 348
     - 348 of 348
     - 0
     - 0
     - 16.8 s
   * - ``r21_shifted``
     - 348
     - 346 of 348
     - 10
     - 1
     - 14.7 s
   * - ``r21_shifted_gap``
     - 348
     - 346 of 348
     - 4
     - 1
     - 13.3 s

On ``r21_shifted`` each instance shows the merge of HV-1, as on ``shifted`` in
run ``trial-1``: ``r0_s_axis_tdata_0`` does not reach ``u_r0/s_axis_tdata[0]``,
reaches ``u_r0/s_axis_tdata[9]`` and shares its net with die pin
``r0_s_axis_tdata_9``, the reverse share is reported, and
``u_r0/s_axis_tdata[0]`` is reached by no die pin (the same for ``u_my``). On
``r21_shifted_gap`` ``s_axis_tdata[0]`` of each instance is left open (4
misses). On every trial the supply die pins reach all 45 VDD and all 45 VSS
straps of each instance and no signal pin. ``make trial-connectivity-2-1``,
with its merge and the block check, took 38 s.

DRC (``make trial-drc-2-1``). The bands are those of run ``trial-1`` (2.1's pin
shapes lie where 2.0's do): six bands, cut with the 30 um halo to 155,528 um2 in
5 pieces, the cut taking 1,540 um2 over each instance's upper coefficient SRAM,
whose cell is empty.

.. list-table:: DRC markers touching the regions
   :header-rows: 1

   * - Trial
     - Region
     - FEOL (41 rules)
     - Wells (9)
     - BEOL (542)
     - Extra (292)
     - Time
   * - ``r21``
     - bands
     - 0
     - 0
     - 0
     - 0
     - cut 6 s; wells 12, BEOL 21, FEOL 21 and extra 155 s, four at once
   * - ``r21``
     - top metals
     - not run
     - not run
     - 0
     - 0
     - cut 2 s; extra 9 and BEOL 13 s, at once

Markers wholly in the halo, not counted: 1,024 (FEOL), 760 (BEOL) and 3,476
(extra), all within 12 um of the cut's edge; they are listed per rule in
``drc.log``. The whole ``make trial-drc-2-1`` took 3 min 4 s with the merge and
both regions.

Probe (``make trial-gds-probe-2-1``). Passed: the connectivity check failed on
``r21_shifted`` (two nets merged on each instance, exit 1) and on
``r21_shifted_gap`` (block pin open on each instance, exit 1), and the DRC run
failed on a copy of the ``r21`` GDS with the two faults of run ``trial-1`` (a
Metal3 wire 0.1 um beside the die wire of ``u_my``'s lowest west pin, a
TopMetal2 wire 1 um above the lowest chip strap): M3.b 1 marker in the bands,
TM2.b 1 and TM2.bR 1 on the whole die, exit 1. 3 min 20 s.

Not done on release 2.1: the connectivity check with every block shape
(``--whole``), the merge and checks of the whole-layer trial ``r21_whole``
(no target runs them; its DEF equals ``r20``'s), the density rules and a DRC
run of the whole die on all layers.

Views against release 2.0.1 (``make compare-views-2-1``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/compare_models.py`` for two layouts, on release 2.1's hand-off
models and abstract (``build/g21/handoff``, equal to ``views/`` then and to
``views/release_2_1`` since release 3.0) against release 2.0.1's (the models of
``views/release_2_0``, which 2.0.1 hands off unchanged, and the abstract of
``views/release_2_0_1``); output in ``compare_2_0_1_slow.txt`` and
``_fast.txt``, in ``build/g21/handoff`` at the time and in a folder of its own,
``build/g21/compare_2_0_1``, since release 3.0. It passed (exit
0, 3 s). Footprint, pins and obstructions are equal: die 2,246.40 x 1,413.72
um in both, 176 pin sections in each, no pin with another layer, shape,
direction or use (the antenna figures of 131 pins differ; they follow the
layout); on every layer from Metal1 to TopMetal1 the same openings (77 on
Metal3 and 97 on Metal4 round the signal pins, 90 on TopMetal1 round the supply
straps) and the same blocked area. The models have the same 174 pins and no arc
in one model only. At slow 520 arcs compare, of which 516 changed by more than
0.5 ps, and 118 have tables of other sizes (fast: 517, 500 and 121); the
comparison names the changed ones in 236 lines, one for each pin, related pin
and timing type. The largest changes (the larger of the rise and fall tables):

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow
     - Fast
   * - setup, ``scan_in[3]``
     - +1434.6 ps
     - +503.3 ps
   * - hold, ``scan_in[3]``
     - -1330.3 ps
     - -466.9 ps
   * - setup, ``scan_in[5]``
     - +989.3 ps
     - +336.7 ps
   * - setup, ``s_axis_tvalid``
     - +953.0 ps
     - +379.2 ps
   * - hold, ``s_axis_tvalid``
     - -791.9 ps
     - -321.9 ps
   * - clock to output, ``s_axis_tready``
     - -829.2 ps
     - -281.3 ps
   * - minimum period of ``clk`` (the block's own worst path)
     - +16.3 ps
     - +185.7 ps
   * - minimum period of ``cfg_clk``
     - -171.6 ps
     - -2.6 ps
   * - clock tree path of ``clk``, latest
     - -197.5 ps
     - -152.7 ps

The scan inputs' and ``s_axis_tvalid``'s setup grew since their buffers now
stand at their pins (specification, Release 2.1, Flow), so that the wire to the
chain's first register, which was the chip's to drive, is the block's and is in
the arc; each port still meets its budget in the sign-off's checks.

``make compare-views-2-1-probe`` shows the comparison failing, as it must, and
naming the faulty pin alone: on a copy of 2.1's abstract with
``s_axis_tdata[0]`` moved 0.84 um it gives ``['s_axis_tdata[0]']`` as the only
pin with other layers or shapes, and on a copy of the slow model with
``cfg_ack`` renamed it gives ``cfg_ack`` as only in the old model and
``cfg_ack_renamed`` as only in the new; each comparison exits non-zero. 3 s;
the copies and outputs were in ``build/g21/handoff/compare_probe``, now in
``build/g21/compare_2_0_1/compare_probe``.

Release 3.0 (run trial-3)
-------------------------

The same trial on release 3.0's hand-off views (specification, Release 3.0:
a compact derivative of release 2.1; review CD-5, HV-1, HV-2, HV-5): top,
checks and scripts are those of run ``trial-1`` above, the floorplan sized by
the same rule from 3.0's abstract, and the TopVia2 count taken against 3.0's
own feed count. Abstracts tried: release 3.0's (``views/dongying_pcp.lef``,
equal to the hand-off's ``build/g30/handoff/dongying_pcp.lef``, opened by
release 2.0.1's rule), the whole-layer abstract from which the hand-off opens
it (``build/g30/handoff/whole/dongying_pcp.lef``) and two shifted-pin copies of
3.0's. Block GDS: release 3.0's hand-off GDS
(``build/g30/handoff/dongying_pcp.gds``) at both instances. Run ``trial-3`` is
``make trial-3-0 trial-probe-3-0`` followed by ``make trial-gds-3-0
trial-connectivity-3-0 trial-drc-3-0 trial-gds-probe-3-0`` (``mk/trial.mk``,
``mk/trial_gds.mk``), one after another with four threads, on the views of
commit ``31529e1``. Run folders: ``build/trial/r30``, ``r30_whole``,
``r30_feeds_315``, ``r30_shifted`` and ``r30_shifted_gap`` for the routing
half, ``build/trial_gds/r30``, ``r30_shifted``, ``r30_shifted_gap`` and
``r30_drc_fault`` for the GDS half.

3.0's abstract has release 2.1's 174 signal pins on the same edges and layers
and in the same order along each edge, on a smaller outline (2,009.76 x
1,266.30 um) with pins in new places, and 39 TopMetal1 straps a net against
2.1's 45 (Views against release 2.1, below).

.. image:: chip_trial_3_0.png
   :alt: the routed trial die of run trial-3

The picture (``make runs/chip_trial_3_0.png``, from run ``trial-3``) shows the
trial die as run ``trial-1``'s picture does, with 3.0's smaller blocks and the
12 TopMetal2 straps of the chip grid over them.

Set-up
~~~~~~

- Floorplan (``floorplan.tcl``): the abstract has 2.1's pin counts (34 west,
  43 east and 97 north pins), so the margins and the channel are run
  ``trial-1``'s: channel 41.28 um, south margin 36.12 um, north margin 40.74
  um, west and east margins 16.32 um each. Die 4,093.44 x 1,343.16 um;
  ``u_r0`` in R0 with its lower-left corner at (16.32, 36.12), ``u_my`` in MY
  at (2,067.36, 36.12). 3.0's width and height are whole numbers of tracks
  (4,187 x 0.48 um and 3,015 x 0.42 um), so the blocks' pins stay on the die's
  tracks in both orientations.
- Chip grid: as in run ``trial-1``, VDD at y = 61.34 + 200 k um and VSS at
  y = 161.34 + 200 k um in the blocks' coordinates, 10 um wide; k = 0 to 5 on
  3.0's height, 12 straps in all. The block's TopMetal1 straps end at y 1,255.18
  to 1,255.59 um, 0.75 um or more below the next VDD strap's edge.
- TopVia2 count: against 234 feed points per net, the crossings of the 39
  straps of each net with the 6 chip straps of that net over them
  (specification, Release 3.0, Power grid). The figure is a parameter per
  release in ``mk/trial.mk`` (``TRIAL_FEEDS_3_0``; ``TRIAL_FEEDS``, 315, for
  releases 2.0, 2.0.1 and 2.1), passed to ``route.tcl``; a count that finds
  other than that many crossings per net fails, as it cannot judge.

Routing (``make trial-3-0``, ``make trial-probe-3-0``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Routing (figures of the routed database; wire length and vias
   of the signal nets)
   :header-rows: 1

   * - Abstract
     - Wire length (um)
     - Vias
     - Violations
     - Pin-access findings
     - Open nets
     - Routing time (global + detailed, s)
   * - 3.0 (``r30``)
     - 51,837.2
     - 290
     - 0
     - 0
     - 0
     - 0.1 + 0.1
   * - 3.0 whole-layer (``r30_whole``)
     - 51,837.2
     - 290
     - 0
     - 0
     - 0
     - 0.1 + 0.1
   * - 3.0, ``s_axis_tdata[0]`` moved 0.84 um north onto ``s_axis_tdata[9]``
       (``r30_shifted``)
     - 51,837.2
     - 290
     - 2 (shorts)
     - 0
     - 0
     - 0.1 + 24.5
   * - 3.0, ``s_axis_tdata[0]`` moved 0.84 um south to a free place
       (``r30_shifted_gap``)
     - 51,837.2
     - 290
     - 0
     - 0
     - 0
     - 0.1 + 0.1

On every trial the router placed the 348 die pins on the die's edge (none off
it) and reported one finding, GRT-0300 (no timing for global routing), as in
runs ``trial-1`` and ``trial-2``. A second run of ``make trial-3-0
trial-probe-3-0`` into a scratch folder gave the same five DEFs byte for byte
(with ``r30_feeds_315``, below).

.. list-table:: TopVia2 count per instance and net (of 234 feed points each)
   :header-rows: 1

   * - Abstract
     - Instance
     - Net
     - Crossings found
     - With a valid feed
     - Missing
   * - 3.0
     - ``u_r0``
     - VDD / VSS
     - 234 / 234
     - 234 / 234
     - 0 / 0
   * - 3.0
     - ``u_my``
     - VDD / VSS
     - 234 / 234
     - 234 / 234
     - 0 / 0
   * - 3.0 whole-layer
     - ``u_r0``
     - VDD / VSS
     - 234 / 234
     - 0 / 0
     - 234 / 234
   * - 3.0 whole-layer
     - ``u_my``
     - VDD / VSS
     - 234 / 234
     - 0 / 0
     - 234 / 234

On each abstract the grid's generator drew 234 arrays of 10 cuts (2,340 cuts)
per net and instance. On the whole-layer abstract each array lies inside the
TopMetal1 obstruction: the count found 936 missing feeds, which ``make
trial-probe-3-0`` requires (verdict pass, expected ``feed_miss``). The router
routed that abstract with no violation, no pin-access finding and no open net,
as it did 2.0's and 2.1's whole-layer abstracts.

The count against another figure was seen to fail: ``make trial-probe-3-0``
routes 3.0's abstract again (``r30_feeds_315``) with 2.1's 315 feed points per
net. It found 234 crossings, all with a valid feed, for each instance and net,
stopped with "MISS: the count found other than 315 crossings per net for 4
instance and net pairs", wrote no verdict and ended with 1, which the probe
requires. In a scratch run, 2.1's abstract (``views/release_2_1``) counted
against 234 failed the same way (315 crossings per net, the same miss for all
four pairs).

The open-net check on the routed ``r30`` trial was seen to fail: with the wire
of ``r0_s_axis_tdata_0`` removed it reported that net as the one open net, and
with ``u_r0`` moved north by one Metal3 track (0.42 um) after routing it
reported 77 open nets, all those of its west and east pins.

Shifted-pin probes (review HV-1), made by ``tests/cases/chip_trial/shift_pin.py``
from 3.0's abstract as in run ``trial-1`` (``s_axis_tdata[9]`` stands 0.84 um
north of ``s_axis_tdata[0]`` in 3.0's abstract too, and 0.84 um south of it is
free):

- ``r30_shifted``: the router reported a short on Metal3 between
  ``r0_s_axis_tdata_0`` and ``r0_s_axis_tdata_9`` (and the same between
  ``my_s_axis_tdata_0`` and ``my_s_axis_tdata_9``) after 30 rounds: 2
  violations left, no open net.
- ``r30_shifted_gap``: routed clean, no violation and no open net at the
  abstract's pin.

Run times with 4 threads: ``make trial-3-0`` 0.4 s, ``make trial-probe-3-0``
26 s (24.5 s of it the detailed routing of ``r30_shifted``).

The GDS half (``make trial-gds-3-0`` and the rest)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scripts and options of run ``trial-1``, with 3.0's block GDS and 3.0's
abstract (for the block's size).

Merge. Each merge checked the instances' transformations against the DEF (R0 at
16.32, 36.12; MY as m90 at 4,077.12, 36.12, box 2,067.36 to 4,077.12), emptied
and kept the two SRAM cells (six places in the block), and labelled the 350 die
pins: 88 cells, 3.0 to 4.4 s per merge (``make trial-gds-3-0``: 3.9 s).

Connectivity. 3.0's block GDS alone (``connectivity.py --block``): 174 signal
pins labelled on their pin shapes (west Metal3 34, east Metal3 43, north Metal4
97) and 78 TopMetal1 strap pins; 0 misses, 14.5 s.

.. list-table:: Connectivity of the merged GDS, 5 um band
   :header-rows: 1

   * - Trial
     - Die pins checked
     - Block pins reached by their own die pin
     - Misses
     - Exit
     - Time
   * - ``r30``
     - 348
     - 348 of 348
     - 0
     - 0
     - 12.2 s
   * - ``r30_shifted``
     - 348
     - 346 of 348
     - 10
     - 1
     - 11.2 s
   * - ``r30_shifted_gap``
     - 348
     - 346 of 348
     - 4
     - 1
     - 13.1 s

On ``r30_shifted`` each instance shows the merge of HV-1, as in runs
``trial-1`` and ``trial-2``: ``r0_s_axis_tdata_0`` does not reach
``u_r0/s_axis_tdata[0]``, reaches ``u_r0/s_axis_tdata[9]`` and shares its net
with die pin ``r0_s_axis_tdata_9``, the reverse share is reported, and
``u_r0/s_axis_tdata[0]`` is reached by no die pin (the same for ``u_my``). On
``r30_shifted_gap`` ``s_axis_tdata[0]`` of each instance is left open (4
misses). On every trial the supply die pins reach all 39 VDD and all 39 VSS
straps of each instance and no signal pin. ``make trial-connectivity-3-0``,
with its merge and the block check, took 32 s.

DRC (``make trial-drc-3-0``). Six bands from 3.0's pin shapes (west y 692.90
to 1,019.02, east y 365.30 to 519.22, north x 881.18 to 1,129.06 in block
coordinates), grown as in run ``trial-1``, cut with the 30 um halo to 155,528
um2 in 5 pieces. In 3.0 the coefficient SRAMs stand against the north edge on
either side of the north pins: the cut takes 1,523 and 1,551 um2 over the two
``RM_IHPSG13_1P_64x64_c2_bm_bist`` of each instance, whose cells are empty.

.. list-table:: DRC markers touching the regions
   :header-rows: 1

   * - Trial
     - Region
     - FEOL (41 rules)
     - Wells (9)
     - BEOL (542)
     - Extra (292)
     - Time
   * - ``r30``
     - bands
     - 0
     - 0
     - 0
     - 0
     - cut 8 s; wells 12, BEOL 23, FEOL 24 and extra 118 s, four at once
   * - ``r30``
     - top metals
     - not run
     - not run
     - 0
     - 0
     - cut 1 s; extra 9 and BEOL 11 s, at once

Markers wholly in the halo, not counted: 1,136 (FEOL), 1,944 (BEOL) and 4,562
(extra), all within 12 um of the cut's edge; they are listed per rule in
``drc.log``. The whole ``make trial-drc-3-0`` took 2 min 22 s with the merge and
both regions.

Probe (``make trial-gds-probe-3-0``). Passed: the connectivity check failed on
``r30_shifted`` (two nets merged on each instance, 10 misses, exit 1) and on
``r30_shifted_gap`` (block pin open on each instance, 4 misses, exit 1), and
the DRC run failed on a copy of the ``r30`` GDS with the two faults of run
``trial-1`` (a Metal3 wire 0.1 um beside the die wire of ``u_my``'s lowest west
pin, a TopMetal2 wire 1 um above the lowest chip strap): M3.b 1 marker in the
bands, TM2.b 1 and TM2.bR 1 on the whole die, exit 1. 3 min 4 s.

Not done on release 3.0: the connectivity check with every block shape
(``--whole``), the merge and checks of the whole-layer trial ``r30_whole``,
the density rules and a DRC run of the whole die on all layers.

Views against release 2.1 (``make compare-views-3-0``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/compare_models.py --new-outline`` on release 3.0's hand-off models
and abstract (``build/g30/handoff``, equal to ``views/``) against release
2.1's committed ones (``views/release_2_1``); output in
``build/g30/compare_2_1/compare_2_1_slow.txt`` and ``_fast.txt``. For two
outlines the footprint and the pin places differ by design and are named;
the pin names, each pin's edge and layer, the pins' order along each edge,
their directions and uses must be equal, and every arc that differs is named
as for 2.1 against 2.0.1. It passed (exit 0 at both corners, 3 s):

- Footprint: die 2,246.40 x 1,413.72 um (3,175,781 um2) in 2.1's abstract,
  2,009.76 x 1,266.30 um (2,544,959 um2, -19.9%) in 3.0's; 176 pin sections
  in each.
- Pins: the same 174 signal pins on the same edges and layers, in the same
  order along each edge (west 34, east 43, north 97); all 174 moved along
  their edges, each edge as one: the west pins by -194.88 um (the largest
  move), the east pins by -6.72 um, the north pins by -118.08 um; no pin with
  another shape size. Each move is named in the output. The supply pins have
  39 TopMetal1 shapes each in 3.0 against 45 in 2.1.
- Directions and uses: none differ (the antenna figures of 140 pins differ;
  they follow the layout).
- Obstructions, each abstract on its own outline: 77 openings round the
  signal pins on Metal3 and 97 on Metal4 in both, 78 round the supply straps
  on TopMetal1 against 90; Metal1, Metal2 and Metal5 whole.
- Models: the same 174 pins and no arc in one model only. At slow 525 arcs
  compare, of which 524 changed by more than 0.5 ps, and 113 have tables of
  other sizes (fast: 549, 534 and 89); the comparison names the changed ones
  in 235 lines at each corner, one for each pin, related pin and timing type.

The largest changes (the larger of the rise and fall tables):

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow
     - Fast
   * - setup, ``scan_in[3]``
     - -1265.1 ps
     - -405.2 ps
   * - hold, ``scan_in[3]``
     - +1153.1 ps
     - +369.9 ps
   * - clock to output, ``scan_out[1]``
     - +572.5 ps
     - +205.6 ps
   * - setup, ``s_axis_tvalid``
     - +179.7 ps
     - +43.9 ps
   * - minimum period of ``clk`` (the block's own worst path)
     - -24.8 ps
     - -116.7 ps
   * - minimum period of ``cfg_clk``
     - +8.7 ps
     - -11.4 ps
   * - clock tree path of ``clk``, latest
     - +163.4 ps
     - +126.0 ps

``make compare-views-3-0-probe`` shows the comparison failing, as it must, and
naming the faulty pins alone: on a copy of 3.0's abstract in which ``cfg_req``
and ``scan_en``, two north pins 60.48 um apart, trade places
(``tests/cases/chip_trial/swap_pins.py``) it gives ``['cfg_req', 'scan_en']``
as the only pins out of order, and on a copy of the slow model with
``cfg_ack`` renamed it gives ``cfg_ack`` as only in the old model and
``cfg_ack_renamed`` as only in the new; each comparison exits non-zero. 3 s;
the copies and outputs are in ``build/g30/compare_2_1/compare_probe``.
