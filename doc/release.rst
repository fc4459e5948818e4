Dongying-PCP release notes
==========================

Release 3.0
-----------

Release 3.0 is release 2.1 on a 19.9% smaller outline for the chip's revised
slot (specification, Release 3.0: a compact derivative of release 2.1): the
same RTL, function, clocks, modes, register map and ``ID`` (revision 3), the
synthesized netlist equal to 2.1's by its hash, the same ports on the same
edges in the same order along each edge, in a new implementation with all
masks new. The locked 1.2 bench passes unchanged, all eleven runs, on the RTL
and on the final netlist. The ``[frozen]`` check keeps ports and pin order
against release 2.1's final DEF.

What changes:

- Outline: die 2,009.76 x 1,266.30 um, 2,544,959 um2 (2.1: 3,175,781 um2),
  core 1,989.60 x 1,243.62 um, 1.6 to 1, sized at 70% starting utilization
  (70.01%), where the requirements size the outline at 53% and releases 1.0 to
  2.1 keep theirs (review finding CD-3).
- Floorplan (specification, Release 3.0, Floorplan; review findings CD-1,
  CD-2, CD-7): the coefficient SRAMs on each side of the north-middle strip
  against the north edge, over their lanes and bank slices; the corner-turn
  columns 100 um east of the middle with a 50-row channel; the window one
  rectangle of 2.1's density in the widened west strip; the floorplan table at
  the start, placed and final (``doc/floorplan_3_0.rst``). The plan's L-shaped
  window was judged at global routing and not taken (run records, Release 3.0
  floorplan trials).
- Pins: each edge's row of pins moved into spans of its own (integration
  notes, Outline and pins), in release 2.1's order.
- Power grid: TopMetal1 pairs every 50 um with one centred on the gap, 39
  straps a net; 234 feed points a net where the chip's TopMetal2 straps cross
  (review finding CD-5).
- Clock: the west strip joins the north band's branch (review finding CD-6);
  insertion 1.645 to 2.179 ns, skew 0.534 ns at slow.
- Spares: release 2.1's 61 groups, every standard cell within 140 um of a
  group's centre (review finding CD-4; 134.8 um at most).
- Flow: the capture registers at their corner-turn SRAM pins, the read-data
  nets kept from placement's buffering (review finding GR-3); a buffer beside
  a logic cell over a slew limit in the change stage.
- Views: every view new; the abstract by release 2.0.1's open rule. Against
  2.1's (``make compare-views-3-0``): footprint, pin places and strap count
  differ by design and are named; pin names, edges, order, directions and uses
  equal; 235 arcs named at each corner, the largest the setup of
  ``scan_in[3]`` (-1.27 ns at slow). Release 2.1's views moved to
  ``views/release_2_1``.
- Power on the sign-off's workload 15.86 mW (2.1: 15.74 mW, the goal at most
  16.0 mW); by state and the chip's budget: integration notes, Power of release
  3.0, and run records, Power by unit and by state of release 3.0 (run
  ``power-states-4``).

Checks of this release:

- Run ``signoff-25``, the whole sign-off of release 3.0 with the lock and
  ``--record`` (files of commit ``4b09680``, 26 minutes): ``SIGNOFF PASS`` with
  31 checks passed (setup +0.437 ns, hold +0.016 ns, 15.86 mW, drop 0.035% at
  234 feed points a net, DRC with the extra rules and LVS clean, ``rebuilt`` on
  3.0's abstract and models, ``frozen`` against release 2.1's final DEF). Its
  mutant draw caught 26 of 30 (86.7%), with the same four survivors in the bank
  as 2.1's, each failing an own test (``make check-coef-bank``). An earlier
  whole run on the layout of commit ``31529e1`` passed too (15.86 mW); the
  change stage then stopped moving capture registers on routed rows, where it
  had left one 54 um from its pin.
- The own checks on ``signoff-25``'s parasitics passed: clock report at three
  corners (skew 0.534, 0.360 and 0.249 ns; corner-turn SRAM leads 0.141 to 0.197
  ns at slow), utilization (70.01% at the start, 74.03% final) and window
  (ratio 1.148, read slack +2.054 ns), no TopMetal2, scan flush of eight
  chains, reset check, layout check (460 and 48 checks, with the capture
  registers within 25 um and the spare rule, which fails as it must at a bound
  of 120 um).
- Path classes at placement, global routing and the final layout (``make
  path-classes``; review finding CD-1): the lanes' product and the coefficient
  to lanes hold +0.507 and +1.733 ns at placement, +0.867 and +1.887 ns at
  global routing and +0.793 and +1.769 ns on the final wires (2.1: +0.484 and
  +0.442 ns). Global routing puts 564 gcell edges over the adjusted capacity,
  none over the real one, along the corner turn's top edge (above the window's
  north-east corner and at the gap's mouth); detailed routing ended with 0
  violations.
- The floorplan table, regenerated from the built layout and equal to the
  committed one (``make floorplan-table-equal``), and the area record against
  2.1 (``runs/area_3_0.rst``, ``make area-record``).
- ``make netlist-equal-2-1``: 3.0's synthesized netlist is 2.1's, byte for
  byte.
- The chip-level trial on 3.0's abstract and GDS (run ``trial-3``, run
  records, Chip-level trial of the abstract, Release 3.0): routed clean, 234 of
  234 TopVia2 feeds per net and instance, 348 of 348 pins joined, 0 DRC markers
  in the bands and top metals; its probes (the whole-layer abstract, the count
  against 315, a cut wire, shifted pins, planted DRC faults) fail as they must.
  ``make compare-views-3-0`` with its probe (two pins swapped, one renamed).
  Both ran on the views of commit ``31529e1``; run ``trial-4`` repeated them on
  the released views with the same figures (below).
- The bank's tests and unit proof (``make check-coef-bank``, ``make
  coef-bank-proof``), as for 2.1.

Release runs. The picture of the final layout is ``runs/layout.png`` and the
excerpts of ``signoff-25``'s reports are in ``runs/excerpts/``; release 2.1's
are in ``runs/release_2_1/``.

The release commit is ``92e4d5b``. Its release run ``release-3.0``
(``--release``, project folder, 23 minutes) gave ``SIGNOFF PASS`` with 32
checks passed, nothing open and the record equal (20 figures; setup +0.437 ns,
hold +0.016 ns, 15.86 mW); at a release of over 10,000 cells the kit's extra
DRC rules are not run, and ``signoff-25`` had run them with 0 markers.
``make signoff`` on a clean clone of the release commit with an empty ``HOME``
(``signoff-28``, 82 minutes) rebuilt releases 1.0, 1.1, 1.2, 2.0 and 2.1 byte
for byte: 2.1's final DEF checked by its hash before the sign-off, 1.0's and
1.1's by the change orders' own checks, 1.2's and 2.0's by ``grade-start`` and
``grade-final`` run in the clone afterwards (that make did not yet run them;
``make signoff`` for 3.0 runs them now). It found the views of releases 2.1,
2.0.1, 2.0, 1.2, 1.1 and 1.0 equal to the committed ones, built release 3.0
with a final DEF equal to the project folder's, and gave ``SIGNOFF PASS`` for
3.0 with 31 checks passed and the record equal (the lock not compared, there
being no lock beside the clone); the own checks, ``path-classes``,
``netlist-equal-2-1``, ``floorplan-table-equal``, ``compare-views-3-0`` with
its probe, the chip-level trial with its probes, ``check-coef-bank`` and
``coef-bank-proof`` passed. Release 3.0 is signed off. Continuous integration took 6 minutes 58 s on a clean clone of the
release commit, with other runs on the machine, and 6 minutes 21 s on a clean
clone of commit ``47df995``, which adds the excerpts' paths check.

The report excerpts of releases 1.0 and 1.1 quoted the machine's build folder
and could not be regenerated from their runs (``signoff-9`` and ``signoff-12``),
whose folders later runs had emptied. Releases 1.0 and 1.1 were signed off
again on their layouts in the project folder, whose final DEFs hash as
``eco/start.sha256`` and ``eco/1_2/start.sha256`` record: run ``signoff-26``
(release 1.0, ``signoff/dongying_pcp_1_0.toml``, 40 minutes) and ``signoff-27``
(release 1.1, ``signoff/dongying_pcp.toml``, 38 minutes), each ``SIGNOFF PASS``
(31 and 32 checks) with the record equal, and their excerpts
(``runs/release_1_0/excerpts``, ``runs/release_1_1/excerpts``) come from these
runs and the own checks on them. Every committed excerpt now quotes paths
relative to the project (``make excerpt-paths``, in continuous integration).

Hand-off documents. After the release commit the documents were rewritten
for the hand-off, with no RTL, constraint, layout or view change
(specification, Hand-off documents of release 3.0; review HD-1 to HD-5):

- The README: the target table against the specification's limits with
  release 1.2's and 3.0's figures, the releases, the open items; the history
  stands in these notes.
- The integration notes: release 3.0 first and whole, with the clock means at
  the port registers at three corners, the port budgets at 8.69 ns with the
  worst slack of each port class (``make port-classes``, run ``signoff-25``'s
  view check: stream inputs +1.430 ns of setup at slow, stream outputs +0.130
  ns of hold at fast), the chain lengths, the strap positions and the area a
  chip's roll-up takes (the footprint, 2,544,959 um2; the models' 2,409,620
  um2 is the sum of the instances' Liberty areas); the older releases after it,
  each titled with its release. The view checks of all seven releases read
  their pin tables from the new notes and passed.
- The build notes: the releases, folders and targets as they are.
- Run ``density-3-0``: the kit's density rules on 3.0's final GDS in a variant
  configuration, ``SIGNOFF FAIL`` on 12 density rules (above), the main and
  extra rules clean in the same run.
- Run ``trial-4``: the chip-level trial and the views comparison on the
  released views, every figure equal to run ``trial-3``'s (run records,
  Chip-level trial of the abstract, Release 3.0).
- ``make signoff`` on a clean clone of commit ``1e182a1`` with an empty
  ``HOME`` (run ``signoff-29``, 80 minutes): releases 1.0, 1.1, 1.2, 2.0 and
  2.1 rebuilt byte for byte, each final DEF checked against its recorded hash;
  the view checks of all seven releases passed on the new integration notes
  and found every committed view equal; release 3.0's final DEF equal to the
  project folder's and ``SIGNOFF PASS`` with 31 checks passed and the record
  equal; the own checks, the comparisons (netlist, floorplan table, port
  classes, views), the chip-level trial with its probes and the bank's tests
  and proof passed. Continuous integration passed on a clean clone of commit
  ``a57629e`` in 6 minutes 59 s, with that run on the machine.

Flow maintenance. After the hand-off documents the make files and the path
report were put right, with no RTL, constraint, layout, view or sign-off
configuration change (specification, Flow maintenance after release 3.0;
review FM-1 to FM-5; run records, Flow maintenance after release 3.0):

- Each release's folders and settings are in a make file of its own
  (``mk/releases/``); the listing of every release variable, exported setting
  and stamp text of all seven releases, alone and under 3.0, was equal byte for
  byte before and after the move (run ``listing-1``).
- Targets that serve only some releases refuse any other before building
  anything (27 refusals in ``make refusal-probe``, part of continuous
  integration); ``make clean`` removes the chosen release's folders.
- The path report times as the sign-off does: the router's timer had taken the
  port budgets' reference register at its early arrival and chosen another
  register (run ``paths-1``: ``s_axis_tready`` +1.230 against +1.366 ns). It
  now runs in openroad on the sign-off run's database, lists the worst port
  paths, and agrees with the sign-off on ``s_axis_tready`` within 0.5 ps at
  slow and fast on every release. The older releases' excerpts stay; the
  figures that the script now gives otherwise are in
  ``runs/path_report_changes.txt`` (release 2.0's and 2.0.1's
  ``m_axis_tdata[19]``: +0.148 ns, not +0.100 ns).
- Release 3.0's final DEF has a committed hash (``grade/final_3_0.sha256``),
  checked by ``make signoff``.
- ``make signoff`` on a clean clone of commit ``0ca9414`` with an empty
  ``HOME`` (run ``signoff-30``, 82 minutes): releases 1.0 to 3.0 rebuilt byte
  for byte against their committed hashes, every committed view equal,
  ``SIGNOFF PASS`` for 3.0 with the record equal. Continuous integration passed
  on a clean clone of the same commit in 6 minutes 39 s.

Known to be open in release 3.0:

- As in release 2.1: the equivalence checker's unit proof of the bank,
  undecided (the inductive proof with SymbiYosys stands in); the sign-off's
  mutant figure of 86.7% with four survivors in the bank, each failing an own
  test; the check's SRAM figure over windows of partial use, a lower bound (the
  planning figure takes the project's own estimate); the timing models cannot carry the
  reset inputs' bound; 160 of the ``rtl`` check's 17,691 compare points on
  random cycles (159 in 2.1's run); the flow's own bound on the core reset's scan-bypass path.
- The kit's density rules fail on the block without fill: 12 rules, the
  global minimums of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 and the
  windowed minimums of Metal2 to Metal5 (run ``density-3-0``; integration
  notes, Fill and density). No run with fill exists; the margins stand as
  measured without fill.
- The starting utilization of 70%, against the 53% at which the requirements
  size the outline (above).
- The workload power's margin to the goal, 0.15 mW, is smaller than the
  spread of the trial layouts, 0.35 mW (15.51 to 15.86 mW).
- Global routing's 564 gcell edges over the adjusted capacity (2.1: 16), none
  over the real capacity.
- Idle and reset held draw 3.24 and 3.22 mW against 2.1's 2.72 and 2.70 mW
  (run records, Power by unit and by state of release 3.0).

Release 2.1
-----------

Release 2.1 recovers power on the 115 MHz grade with release 2.0's function,
clocks, outline, pins and pin order, in a new implementation with all masks new
(specification, Release 2.1: power recovery of the 115 MHz grade). The chip
takes it in release 2.0's place: the ``[frozen]`` check keeps ports, pins, pin
order and outline against release 2.0's final DEF. ``ID`` stays at revision 3,
and the register map does not change. The locked 1.2 bench passes unchanged,
all eleven runs, on the RTL and on the final netlist.

What changes:

- RTL: a coefficient bank (``pcp_coef_bank``, ten words of 80 bits, a clock
  gate a word, a type tag and a valid bit a word) serves every step whose word
  it holds under the chirp's type, and neither coefficient SRAM is enabled
  then; a fill carries its step's type and clear count and is taken only if
  both still hold (review finding PR-1). The workload reads each coefficient
  SRAM 490 times instead of 40,960. The bank's control registers and the FFT
  sequencer's read-out tags are clocked only when they change. ``COEF_DATA``
  accesses keep release 2.0's timing, and the interface's rule on coefficients
  stands as written.
- Flow (specification, Release 2.1, Flow): the bank in four lane slices under
  the coefficient SRAMs, the lower coefficient SRAM facing its pins south, a
  blockage over the channel between the SRAMs; each gated tree's first cell
  beside its gate and the window's added cells in its region; the trees behind
  most clock gates sized down after the builder; setup repair at global routing
  only under 0.25 ns, a few cells at a time; the last limit, timing and clock
  misses mended by scripted rounds of the change stage, which balances the
  clock by sizing. The run records (Power recovery of release 2.1) give every
  trial layout with its figure and what limited it.
- Power on the sign-off's workload 15.74 mW (release 2.0.1: 19.55 mW, the
  locked goal at most 16.0 mW); by state and the chip's budget: integration
  notes, Release 2.1, and run records, Power by unit and by state of release
  2.1 (run ``power-states-2``).
- Views: a new GDS, netlists, parasitics, timing models, constraints and chain
  order; the abstract by release 2.0.1's open rule (``views/dongying_pcp.lef``).
  Footprint, pins and obstructions equal 2.0.1's; the pins' antenna figures
  follow the new layout (131 of 176 pins). ``make compare-views-2-1`` finds 516
  of 520 compared arcs at slow (500 of 517 at fast) changed by more than 0.5 ps
  and 118 (121) with tables of other sizes; the largest change is the setup of
  ``scan_in[3]``, 1.43 ns more at slow (0.50 ns at fast), since its buffer now
  stands at its pin and the wire to its chain's first register is inside the
  block; every port still meets its budget (sign-off's ``slack`` and
  ``constrained`` checks, and the view check within 7 ps). Release 2.0.1's
  abstract moved to ``views/release_2_0_1``, the grade's models of 2.0 and
  2.0.1 to ``views/release_2_0``.

Checks of this release:

- Run ``signoff-23``, the whole sign-off of release 2.1 with the lock and
  ``--record`` (files of commit ``8604eb6``, 35 minutes): ``SIGNOFF PASS`` with
  31 checks passed (setup +0.412 ns, hold +0.064 ns, 15.74 mW, drop 0.050%, DRC
  with the extra rules and LVS clean, ``rebuilt`` on 2.1's abstract and models,
  ``frozen`` against release 2.0's final DEF). Its mutant draw on the new RTL
  caught 26 of 30 (86.7%, at least 85%); the four survivors are in the bank and
  change only the SRAM reads: word 1's valid bit inverted in the fill's check
  (survivor 2), the step's word match held at 0 (21), the retag's ``step_read``
  inverted (23) and the fill count's low bit held at 0 (29). Each has a variant
  in the bank's tests that must fail the read bound in all nine runs, and does
  (``make check-coef-bank``: ``fill_valid_inverted``, ``slot_match_stuck``,
  ``never_retags``, ``fill_count_low``). The figure is recorded as it stands.
- The own checks on ``signoff-23``'s parasitics passed: clock report at three
  corners (skew 0.491, 0.279 and 0.184 ns; corner-turn SRAM leads 0.135 to
  0.213 ns at slow), utilization (55.94% at the start, 59.58% final) and
  window (ratio 1.146, read slack +2.900 ns), no TopMetal2, scan flush of eight
  chains, reset check, layout check (459 and 48 checks).
- Path classes at placement, clock tree, global routing, routing and the final
  layout (``make path-classes``; review finding PR-2): the lanes' product and
  accumulate classes hold 0.319 and 0.966 ns at placement, 0.705 and 1.052 ns
  at global routing and 0.484 and 0.840 ns on the final wires; the lanes gain
  from placement to global routing with the bank in place, where release 2.0's
  lost about 0.6 ns. The global router's congestion report lists 16 gcells one
  track over their adjusted capacity, all in the north band (12 over the
  window, 3 in the bank's slices, 1 at the coefficient SRAMs' east edge);
  detailed routing ended with 0 violations.
- The bank's own tests (``make check-coef-bank``, review findings PR-1 and
  PR-4): nine runs at 40 taps and at taps up to ``LANES`` with the coefficient
  and read-bound checks pass on 2.1's RTL and fail as they must on eight faulty
  banks and on release 2.0's RTL; the nine runs are also the whole sign-off's
  extra bench.
- The unit proof of the lanes' coefficients, done flag and register read data
  against release 2.0's coefficient memory (``make coef-bank-proof``): equal in
  every cycle from reset by induction of depth 8 with SymbiYosys; the bank that
  takes fills without type and clear count differs at step 8, as it must. The
  equivalence checker's sequential mode left the same proof undecided in four
  runs (tools notes); it is listed as open, not passed.
- The view check of 2.1's hand-off (within 7 ps at slow, 3 ps at fast), the
  chip-level trial on 2.1's abstract and GDS (run ``trial-2``, run records,
  Chip-level trial of the abstract: routed clean, 315 of 315 TopVia2 feeds per
  net and instance, 348 of 348 pins joined, 0 DRC markers in the bands and top
  metals; its probes fail as they must) and ``make compare-views-2-1`` with its
  probe.

Release runs. The picture of the final layout is
``runs/release_2_1/layout.png`` and the excerpts of ``signoff-23``'s reports
are in ``runs/release_2_1/excerpts/`` (both in ``runs/`` until release 3.0);
release 2.0.1's excerpts moved to ``runs/release_2_0_1/excerpts``, and the picture of
release 2.0's layout, which 2.0.1 hands off, to
``runs/release_2_0/layout.png``.

The release commit is ``6e86969``. Its release run ``release-2.1``
(``--release``, project folder, 15 minutes) gave ``SIGNOFF PASS`` with 32
checks passed, nothing open and the record equal (20 figures; setup +0.412 ns,
hold +0.064 ns, 15.74 mW); at a release of over 10,000 cells the kit's extra
DRC rules are not run, and ``signoff-23`` had run them with 0 markers. ``make
signoff`` on a clean clone of the release commit with an empty ``HOME``
(``signoff-24``, 74 minutes) rebuilt releases 1.0, 1.1, 1.2, 2.0 and 2.1 byte
for byte (each final DEF equal to the project folder's), built release 2.0.1's
views equal to the committed ones, and gave ``SIGNOFF PASS`` for 2.1 with 31
checks passed and the record equal (the lock not compared, there being no
lock beside the clone); the own checks, ``path-classes``,
``compare-views-2-1`` with its probe, the chip-level trial with its probes,
``check-coef-bank`` and ``coef-bank-proof`` passed, and the views of releases
2.0, 1.2, 1.1 and 1.0 equalled the committed ones. Continuous integration took
5 minutes 48 s on a clean clone of commit ``5cddc20``. Release 2.1 is signed
off.

Known to be open in release 2.1:

- The equivalence checker's unit proof of the bank (above): undecided; the
  inductive proof with SymbiYosys stands in.
- The sign-off's mutant figure of 86.7% with four survivors in the bank, each
  failing an own test (above).
- The check's SRAM figure over windows of partial use is a lower bound
  (integration notes, Release 2.1); the budget is taken from the larger basis.
- The starting utilization of 55.94% on release 1.0's outline, 2.94 points over
  the 53% at which it was sized (the outline is fixed for the chip).
- As in release 2.0: the kit's density rules were not run (no metal fill in the
  block), and the timing models cannot carry the reset inputs' bound.
- The sign-off's ``rtl`` check rests 159 of its 17,691 compare points (the
  lanes' product registers) on 20,000 random cycles rather than a proof, as
  for 160 points in release 2.0.
- The flow's own timing, which times scan-mode paths with the functional
  constraints, now bounds the core reset's way through the scan bypass at the
  shift constraints' 20 ns (``FLOW_SCAN_RESET_BOUND``); no sign-off mode times
  that way at the core period.


Release 2.0.1
-------------

Release 2.0.1 hands off release 2.0's layout with its views revised for chip
integration (specification, Release 2.0.1: hand-off views for chip
integration). The GDS, the netlists, the parasitics, the timing models at slow
and fast, the SDC of each mode and the chain order are release 2.0's; no mask
changes, and ``ID`` stays at revision 3. The grade's locked limits and the
locked bench stand as they are.

What changes for the chip:

- Abstract: ``views/dongying_pcp.lef`` opens its obstructions round each signal
  pin on its own layer (the pin grown by 0.21 um, the spacing at its run
  length, on both sides and beyond its inner end, reaching the outline) and
  round each VDD and VSS strap on TopMetal1 (1.64 um on each side). Size, pins,
  shapes and antenna figures are 2.0's line for line, and nothing of the chip
  may cross the block below TopMetal2. Release 2.0's abstract is in
  ``views/release_2_0``. The integration notes (Release 2.0.1) give the
  openings, the orientations allowed (R0 and MY, the two tried), the
  chip-level trial's result on each abstract and power by operating state.
- Everything else: unchanged from release 2.0. ``make compare-views`` finds
  the models equal to 2.0's in all 638 arcs at slow and at fast.

Checks of this release:

- Run ``signoff-21``, the whole sign-off of release 2.0.1 with the lock and
  ``--record`` (files of commit ``fc4aaf9``), passed 30 checks with release
  2.0's figures (setup +0.429 ns, hold +0.082 ns, 19.55 mW, drop 0.024%, DRC
  with the extra rules and LVS clean, ``rebuilt`` on the revised abstract and
  the grade's models). Its ``frozen`` check stopped: "frozen.start is the final
  layout itself". The table then started from release 2.0's final DEF. The
  check judges a fix or a change order against its start, and stops, as it is
  documented to, on a table whose start is the final layout; the ``tool:`` row
  that this run left in ``signoff/pending`` misstated that, and is gone. The
  configuration now takes release 2.0's ``[frozen]`` table (start: release
  1.2's final DEF; ports, pins, pin order and outline: the drop-in claim), and
  ``make grade-final`` is the check that the layout is release 2.0's: the final
  DEF hashes as the one that ``signoff-19`` signed off
  (``grade/final_2_0.sha256``).
- The project's own checks on the same layout passed with release 2.0's
  figures (clock report at three corners, utilization and window, no
  TopMetal2, scan flush, reset check, layout check), and so did the view check
  with the abstract's open rule. ``make abstract-probe`` shows that rule
  failing on a copy with one opening 0.01 um too narrow.
- The chip-level trial (run ``trial-1``, run records, Chip-level trial of the
  abstract) and power by state (run ``power-states-1``, run records, Power by
  unit and by state).
- The checks of release 2.0's RTL changes that had run in scratch folders are
  make targets now (``make grade-checks``, run ``grade-checks-1``), three of
  them in continuous integration; release 2.0's repair at global routing is
  explained in the run records (Setup repair at global routing in release 2.0,
  run ``repair-study-1``).

Release runs. The release commit is ``eb60156``, where release 2.0.1's
configuration took release 2.0's ``[frozen]`` table. Its release run
``release-2.0.1-2`` (``--release``, project folder, 13 minutes) gave ``SIGNOFF
PASS`` with 32 checks passed, nothing open and the record equal (setup
+0.429 ns, hold +0.082 ns, 19.55 mW; ``frozen`` passed against release 1.2's
final DEF). Release 2.0.1 is signed off.

The first release commit was ``380717f``. Its release run ``release-2.0.1``
(``--release``, project folder, 12 minutes) gave ``SIGNOFF FAIL`` with 31
checks passed and the record equal: the release bars let no item stay open, and
``frozen`` stood open with its ``tool:`` row. ``make signoff`` on a clean clone
of it with an empty ``HOME`` (``signoff-22``, 52 minutes)
rebuilt releases 1.0, 1.1, 1.2 and 2.0 byte for byte (each final DEF equal to
the project folder's), built release 2.0.1's views equal to the project
folder's, and gave ``SIGNOFF OPEN`` with 30 checks passed, only ``frozen``
open and the record equal; the own checks, the views' comparison, the
abstract's probe and the chip-level trial with its probes passed, and the views
of releases 2.0, 1.2, 1.1 and 1.0 equalled the committed ones. Continuous
integration took 5 minutes 4 s on a clean clone with the three checks of the
grade's RTL changes added.

Known to be open in release 2.0.1:

- The workload's power check gives an SRAM's power over a window in which the
  SRAM is used part of the time lower than the sum of windows in which its
  use is steady: the one-frame workload's four phases add up to 23.24 mW
  against the run's 19.55 mW, and the 40-tap continuous state to 36.14 mW over
  the two parts of a period against 32.99 mW over three frames. The budget is
  taken from the larger figure.
- As in release 2.0: the kit's density rules were not run (no metal fill in the
  block), the timing models cannot carry the reset inputs' bound, and the
  mutant proof's last step is an argument over how the units are joined.
- The chip-level trial ran no DRC over the whole die on all layers (estimated
  at about 50 minutes), no density rules and no chip-level antenna check, and
  tried only R0 and MY.

Release 2.0
-----------

Release 2.0 is the 115 MHz grade of release 1.2: the same function, registers,
outline, pins and memories, with the core clock at 8.69 ns, in a new
implementation with all masks new (specification, Release 2.0: the 115 MHz
grade). Its layout is the one that the files of commit ``cebd3a9`` build and
later commits rebuild unchanged. Run ``signoff-19``, the whole sign-off of that
layout in the project folder with the lock and ``--record``, gave ``SIGNOFF
PASS`` with 31 checks passed, among them ``frozen`` (ports, pins, pin order and
outline against release 1.2's final DEF), ``rebuilt`` (the committed abstract
and timing models of the grade rebuilt byte for byte) and the kit's extra DRC
rules. Every one of the project's own checks passed on the same layout. The
release commit is ``adfc961``: the release run ``release-2.0`` (``--release``,
project folder) gave ``SIGNOFF PASS`` with 32 checks passed and nothing open,
and ``make signoff`` on a clean clone of it with an empty ``HOME``
(``signoff-20``, 42 minutes) rebuilt releases 1.0, 1.1 and 1.2 byte for byte,
built release 2.0 equal to the project folder's and gave ``SIGNOFF PASS`` with
the record equal. It also found the views of releases 1.2, 1.1 and 1.0 equal to
the committed ones. The runs are recorded in Release 2.0 record: the 115 MHz
grade, and in Release runs. The figures against the targets are in the README
(Targets) until release 2.1, the picture of the layout is
``runs/release_2_0/layout.png`` and the excerpts of the reports of
``signoff-19`` are in ``runs/release_2_0/excerpts``.

The 1.2 RTL met 8.69 ns in a trial layout (+0.440 ns at sign-off), so the grade
needed no RTL change to close. The plan's three RTL changes were made all the
same, each judged at placement: the coefficient word captured after its SRAM
read (the extra ``COEF_DATA`` cycle below), a carry-save butterfly stage with a
second hold register (316 cycles per spectrum) and a Kogge-Stone adder for the
lanes' one-cycle accumulate. The flow is release 1.0's with the grade's
settings. Parasitics are estimated and extracted as the sign-off extracts them
(the flow's routed slack, +0.433 ns, is 4 ps from the sign-off's). The pins take
release 1.2's places, each port's buffer is held at its pin, tie cells are
shared, the spare groups are placed with the logic, the corner-turn SRAM clock
pins run ahead of their capture registers and each lane's clock gates hang on
one leaf.

What changes for the chip:

- Clock: ``clk`` up to 115.07 MHz (8.69 ns); ``cfg_clk``, the port budgets in
  ns, the insertion delay and skew limits as in releases 1.x.
- Function at the ports and registers: none; ``ID`` reads revision 3. Inside,
  a ``COEF_DATA`` access takes one ``clk`` cycle more (5 instead of 4) and a
  spectrum 316 cycles instead of 304, both within the interface's bounds.
- Masks: all of them.
- Timing models: the grade's ``views/dongying_pcp_slow.lib`` and ``_fast.lib``
  (release 1.2's in ``views/release_1_2``); same 174 pins, no arc missing, the
  values changed (integration notes, Release 2.0).
- Abstract: ``views/dongying_pcp.lef``, equal to release 1.2's but for the
  pins' antenna figures; the die, pins, pin order and outline are release 1.2's
  (the sign-off's ``frozen`` check), so the grade is a drop-in for release 1.2.
- Scan: eight chains of 555 and 556 flops in a new order; the scan-shift
  constraints are ``constraints/shift.sdc``.
- Spare cells: 50 new groups of release 1.1's mix, none used (integration
  notes, Release 2.0 spare cell groups).
- Power: 19.55 mW on the bench's workload at 8.69 ns (release 1.2: 17.19 mW at
  9.71 ns); static drop 0.024%.
- Hand-off: ``make handoff`` builds the grade's views into ``build/g20/handoff``;
  ``make RELEASE=1.2 handoff`` and the older releases' still build theirs.

Known to be open in release 2.0:

- The kit's density rules were not run (``[decks] density`` is off), as in
  releases 1.x. The block has no metal fill, which is left to the chip. The
  kit's extra DRC rules ran in ``signoff-19`` and found nothing.
- The timing models cannot carry the ``set_max_delay`` bound on the reset
  inputs, as before. The view check lists them apart, and the integration notes
  give the budget.
- Sign-off's ``equiv`` check is a full proof of the layout netlist against the
  synthesised grade netlist, with ``scan_en`` held at 0. Its ``rtl`` check
  proves all but 160 of 15,105 compare points: the lanes' product bits rest on
  20,000 random cycles. The scan path is covered by the scan flush.
- The survivor of release 1.1's second mutant draw still has no test (see
  Release 1.2). ``make mutant-proof``, which continuous integration runs,
  proves that the design with it acts as the original. The grade's own mutant
  draws left no survivor.
- The starting utilization is 53.82% on release 1.0's outline, which was sized
  for 53% at release 1.0's RTL freeze; the outline is frozen for the drop-in.
  The layout and utilization checks hold the grade to 53.8 +/- 0.5%.
- The prefix adder of the lanes' accumulate gained 0.05 ns at placement, within
  the spread between placements, and synthesis may restructure it.
- The grade's timing models read ``s_axis_tvalid``'s setup 18 ps worse than
  the block at slow (the view check allows 20 ps).

Release 1.2
-----------

Release 1.2 adds the STATUS saturation flag and ID revision 3 to release 1.1 by
a metal-only change on the final 1.1 database, through eight of its spare
cells. No cell is added, removed, moved or resized, and only the masks of
Metal1, Via1, Metal2, Via2 and Metal3 change. Run ``signoff-16`` signed off the
layout of commit ``ab3a267``. The release commit is ``34d5710``: the release run
``release-1.2`` (``--release``) gave ``SIGNOFF PASS`` with nothing open, and
``make signoff`` on a clean clone of it (``signoff-18``) rebuilt releases 1.0,
1.1 and 1.2, passed, and found the views of all three equal to the committed
ones. The runs are recorded in Release 1.2: the metal-only change, and in
Release runs. The picture of the final layout and the excerpts of the reports
of ``signoff-16`` are in ``runs/release_1_2/``.

.. list-table:: Figures of release 1.2 (run ``signoff-16``; slow corner unless stated)
   :header-rows: 1

   * - Target
     - Release 1.2
   * - core clock period 9.71 ns, setup slack
     - +0.313 ns, on the SATURATED counter's carry chain
   * - register-port clock period, scan shift
     - met; shift mode +8.15 ns
   * - hold slack, every corner
     - +0.072 ns (fast)
   * - setup uncertainty, derates, exceptions
     - as the limit; 22 exceptions
   * - port budgets
     - as the limit; views within 6 ps
   * - clock insertion delay to flops and SRAM clock pins
     - 1.612 to 1.966 ns
   * - clock skew
     - 0.353, 0.237, 0.179 ns (slow, typical, fast)
   * - modes
     - eight chains of 513 to 547 flops flushed
   * - outline and starting utilization
     - 53.00% (release 1.0's floorplan)
   * - final utilization
     - 56.22%
   * - pins
     - every pin in its span of the integration notes
   * - layers
     - as the limit
   * - DRC and LVS
     - 0 markers (the kit's main and extra rules), LVS clean
   * - electrical
     - clock slew at most 81 ps (typical)
   * - static IR drop
     - 0.030% VDD, 0.039% VSS
   * - workload power
     - 17.19 mW at 9.71 ns
   * - coverage and mutants
     - 100% and 100%; 30 of 30 and 20 of 20
   * - window read in one cycle
     - +4.113 ns
   * - window area ratio
     - 1.113
   * - range period at 40 taps
     - 10 cycles
   * - spectrum period
     - 304 cycles
   * - cell count
     - 35,155 placed: 1,020 spare cells, 1,213 tie cells

The limits are those of the README (Targets), with the core clock at 9.71 ns.
The excerpts carry the names that the README's table gives for release 2.0.

What changed for the chip:

- Function: ``STATUS`` bit 4 SATURATION is set by the saturation event that
  ``SATURATED`` counts, cleared by writing 1 (a set in the cycle of a clearing
  write stays set) and by the core reset; ``ID`` reads revision 3 (interface
  description, Registers). Nothing at the ports changes.
- Masks: Metal1, Via1, Metal2, Via2 and Metal3 change; the base layers, Via3,
  Metal4, Via4, Metal5, TopVia1 and TopMetal1 are those of release 1.1, which
  the sign-off ``frozen`` check holds.
- Timing models: rebuilt and committed in ``views/`` (those of release 1.1 in
  ``views/release_1_1``); the same pins and arcs, with changes of at most
  +1.5 ps (clock to ``s_axis_tready``) and -4.7 ps (setup of ``rst_n``) at slow,
  and +35.7 ps of minimum period, the setup slack that the SATURATED counter's
  carry chain lost to the new wires' coupling (integration notes, Release 1.2).
- Abstract: the committed LEF of releases 1.0 and 1.1, which the 1.2 layout
  rebuilds byte for byte.
- Scan: the flag is a scan flop in chain 7, which now holds 547 flops; the
  chain order in the hand-off changes with it. The scan-shift constraints of
  release 1.2 (``constraints/shift.sdc`` and ``constraints/shift_1_2.sdc``) add
  the flag's ``D`` pin to the register port's receivers.
- Spare cells: 8 of the 765 spare logic cells and flops are used, in groups
  ``spare_g50`` and ``spare_g42``; 49 groups are untouched (integration notes,
  spare table).
- Hand-off: ``make handoff`` builds the 1.2 views into ``build/eco12/handoff``;
  ``make RELEASE=1.1 handoff`` and ``make RELEASE=1.0 handoff`` still build
  those of releases 1.1 and 1.0.

Known to be open in release 1.2:

- The kit's density rules were not run, as in releases 1.0 and 1.1 (no metal
  fill).
- The timing models cannot carry the bound on the reset inputs, as before.
- Sign-off's ``equiv`` check is a full proof of the layout netlist against the
  synthesised 1.2 netlist, with ``scan_en`` held at 0. Its ``rtl`` check, which
  compares the layout netlist with the 1.2 RTL, proves all but 194 of 14,208
  compare points: the lanes' product bits rest on 20,000 random cycles. The
  scan path is covered by the scan flush of the final netlist.
- The mutant of the corner-turn memory that holds ``read_pending[1]`` at 1
  (second mutant draw of release 1.1) has no test because no test can see it:
  ``make mutant-proof`` proves from reset, with ``scan_en`` at 0, that the
  design with it acts as the original. The memory's own outputs differ only
  until its result register is first loaded after a reset, before the engine
  reads them; the proof's five jobs decide, and the step from them to the
  whole design is an argument over how the units are joined (Mutant proof).

Release 1.1
-----------

Release 1.1 adds register SATURATED and spare cells to release 1.0, by an
engineering change order on the final 1.0 database. The outline, the pins, the
abstract (LEF) and the place of every 1.0 cell are those of release 1.0; the
figures come from the runs recorded in Release 1.1: the change order, and in
Release runs. The release commit is ``2b0f22f``: the release run
``release-1.1`` (``--release``) gave ``SIGNOFF PASS`` with nothing open, and
``make signoff`` on a clean clone of it (``signoff-14``) rebuilt every result
and passed. The picture of the final layout and the excerpts of the reports of
``signoff-12`` are in ``runs/release_1_1/``.

What changed for the chip:

- Function: register ``0x0E`` SATURATED counts the range samples whose shift
  saturated I, Q or both; ``ID`` reads revision 2 (interface description,
  Registers). Nothing at the ports changes.
- Timing models: rebuilt from the 1.1 layout and committed in ``views/``; the
  same pins and arcs. At slow the largest changes are +69 ps of clock to output
  at ``s_axis_tready``, +64 ps of hold at ``s_axis_tvalid`` and +25 ps of setup
  at ``s_axis_tdata[24]`` (fast: +21, +20, +8 ps), from more coupling on the
  north clock branch next to the new logic (integration notes, Release 1.1).
- Abstract: the committed LEF of release 1.0, which the 1.1 layout rebuilds
  byte for byte.
- Scan: the 33 new registers are scan flops in chains 3 and 7, which now hold
  515 and 546 flops; the chain order in the hand-off changes with them.
- Spare cells: 51 groups of 20 cells (gates, inverters, a 2:1 mux, a scan flop,
  a clock gate and five tie cells) named ``spare_*``, every standard cell within
  148 um of a group, listed with their places in the integration notes.
- Hand-off: ``make handoff`` builds the 1.1 views into ``build/eco/handoff``;
  ``make RELEASE=1.0 handoff`` still builds those of release 1.0 into
  ``build/handoff``.

Known to be open in release 1.1:

- The kit's density rules were not run, as in release 1.0 (no metal fill).
- The timing models cannot carry the bound on the reset inputs, as in release
  1.0.
- Sign-off's ``equiv`` check is a full proof of the layout netlist against the
  synthesised 1.1 netlist, with ``scan_en`` held at 0. Its ``rtl`` check, which
  compares the layout netlist with the RTL, proves all but 194 of 14,205
  compare points: the lanes' product bits rest on 20,000 random cycles. The
  scan path is covered by the scan flush of the final netlist.
- The mutant of the corner-turn memory that holds ``read_pending[1]`` at 1
  (second mutant draw) has no test: its extra loads of the result register copy
  values it already holds, and the engine reads that register only after
  reloading it, so no port shows the difference.

Release 1.0
-----------

Release 1.0 hands the Dongying-PCP hard macro to chip integration. The chip
places it twice, once for each receive polarization. The figures below come
from the whole sign-off runs recorded in Release runs. The release commit is
``14cbcb5``, the layout of commit ``6fc9540``, which run ``signoff-9`` signed
off; the picture of that layout and the excerpts of its reports are in
``runs/release_1_0/``.

Contents of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, frozen since commit ``eb89a3c``
     - ``rtl/``
   * - specification, interface description, design review
     - ``doc/plan.rst``, ``doc/interface.rst``, ``doc/design_review.rst``
   * - integration notes: outline, pins, supplies, clocks, resets, scan, port
       budgets, metal fill, hand-off files
     - ``doc/integration.rst``
   * - abstract (LEF) and timing models at slow and fast (Liberty), committed
       and checked against fresh builds by every whole sign-off run
     - ``views/dongying_pcp.lef``, ``views/release_1_0/``
   * - GDS, netlist with and without supply pins, SPEF at slow and fast, SDC of
       each mode, scan chain order
     - ``build/handoff`` after ``make handoff`` (build products, not committed)
   * - constraints of each mode as committed
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - sign-off configuration and the locked limits
     - ``signoff/``
   * - run records and short excerpts of the sign-off reports
     - ``runs/``, ``runs/release_1_0/excerpts/``

Known to be open in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The kit's density rules were not run on the block, which has no metal fill:
  fill and the density rules are left to the chip (see the integration notes,
  Metal fill). The release run leaves out the kit's extra DRC rules, as the
  sign-off command does for a release of over 10,000 cells; the whole runs in
  the project folder ran them and found nothing.
- The timing models cannot carry the bound on the reset inputs (``rst_n``,
  ``cfg_rst_n``), which the block constrains with ``set_max_delay``; the chip
  meets the port budget of the integration notes for them.
- Sign-off's ``equiv`` check is a full proof of the layout netlist against the
  synthesised netlist, with ``scan_en`` held at 0. Its ``rtl`` check compares
  the layout netlist with the RTL: 193 of 14,106 compare points, the lanes'
  product bits, rest on 20,000 random cycles (``make signoff`` on ``ee3dc41``,
  the same in every run). The scan path is covered by the scan flush
  simulation of the final netlist.
- Flat synthesis warns about the reset synchronizers' bypass mux (the message
  is in the tool notes, Log excerpts); the sign-off crossings check passes on
  the final netlist.
