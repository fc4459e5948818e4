Release runs
============

Release 2.0
-----------

The release commit of 2.0 is ``adfc961``: the layout of commit ``cebd3a9``,
which run ``signoff-19`` signed off and recorded (``runs/grade.rst``), with the
views, documents, run records and excerpts of release 2.0. Commits between
them add views, checks' settings, records and documents that build no stage of
the layout; later commits add the records of the release runs.

release-2.0
~~~~~~~~~~~

``signoff run signoff/dongying_pcp_2_0.toml --release`` in the project folder
on the files of commit ``adfc961`` (13 minutes)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  bench        15 of 15 items passed, 34 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  placement    3 of 3 items passed, 62 s
    PASS  grid         7 of 7 items passed, 80 s
    PASS  antenna      1 of 1 items passed, 83 s
    PASS  parasitics   3 of 3 items passed, 101 s
    PASS  electrical   19 of 19 items passed, 103 s
    PASS  corners      12 of 12 items passed, 104 s
    PASS  slack        39 of 39 items passed, 105 s
    PASS  crossings    10 of 10 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 120 s
    PASS  macros       11 of 11 items passed, 127 s
    PASS  coverage     3 of 3 items passed, 143 s
    PASS  clocks       16 of 16 items passed, 155 s
    PASS  constrained  19 of 19 items passed, 155 s
    PASS  exceptions   3 of 3 items passed, 157 s
    PASS  sdc          21 of 21 items passed, 158 s
    PASS  gatesim      22 of 22 items passed, 179 s
    PASS  mutants      2 of 2 items passed, 187 s
    PASS  frozen       4 of 4 items passed, 192 s
    PASS  power        4 of 4 items passed, 234 s
    PASS  routing      6 of 6 items passed, 457 s
    PASS  rtl          7 of 7 items passed, 474 s
    PASS  ir           2 of 2 items passed, 475 s
    PASS  lvs          11 of 11 items passed, 646 s
    PASS  drc          3 of 3 items passed, 662 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dongying_pcp_2_0: 32 passed; not applicable: levels, faults

Nothing is open: the configuration lists no pending item, and the record check
found the 20 figures within 2% of those that ``signoff-19`` wrote to
``runs/signoff.csv``. The release run leaves out the kit's extra DRC rules, as
the sign-off command does for a release of over 10,000 cells; ``signoff-19``
ran them and found nothing.

signoff-20
~~~~~~~~~~

``make signoff`` on a clean clone of the release commit ``adfc961`` (no
``build`` folder, no locked limits beside it, an empty ``HOME``), 42 minutes
(2,515 s). It rebuilt releases 1.0, 1.1 and 1.2 (with the 1.1 change order's
rounds and the 1.2 change's round of sign-off timing checks), checked the 1.2
final DEF's hash, built release 2.0 and its hand-off views, ran the whole
sign-off, the project's own checks, the path reports and the path classes, and
then the hand-off views of releases 1.2, 1.1 and 1.0 with ``views-equal``. The
sign-off gave ``SIGNOFF PASS dongying_pcp_2_0: 31 passed; not applicable: lock,
levels, faults``, with the record check's 20 figures equal to
``runs/signoff.csv``. The final DEFs of releases 1.0, 1.1, 1.2 and 2.0, the
grade's abstract, timing models, netlist and scan chain order, the slow models
of 1.2, 1.1 and 1.0 and the 1.2 chain order were byte for byte those of the
project folder, and the grade's path classes equal; ``views-equal`` found the
abstract and the timing models of releases 1.2, 1.1 and 1.0 equal to the
committed ones (the grade's are checked by the sign-off's ``rebuilt``). The
grade's GDS differs from the project folder's only in the time stamps of its
library and cell records (345 records; every other record equal). The own
checks gave the figures of the README: skew 0.410, 0.304 and 0.241 ns, the
corner-turn SRAM leads, eight chains of 555 and 556 flops flushed, the layout
check's 459 and 48 checks.

Release 1.2
-----------

The release commit of 1.2 is ``34d5710``: the layout of commit ``ab3a267``,
which run ``signoff-16`` signed off and recorded (``runs/metal_fix.rst``), with
the documents, the run records, the excerpts and the mutant proof of release
1.2. Commits between them add records, documents, the mutant proof and make
targets that build no stage of the layout; later commits add the records of the
release runs.

release-1.2
~~~~~~~~~~~

``signoff run signoff/dongying_pcp_1_2.toml --release`` in the project folder
on the files of commit ``34d5710`` (13 minutes)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  bench        15 of 15 items passed, 40 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  placement    3 of 3 items passed, 43 s
    PASS  coverage     3 of 3 items passed, 68 s
    PASS  antenna      1 of 1 items passed, 98 s
    PASS  grid         7 of 7 items passed, 105 s
    PASS  parasitics   3 of 3 items passed, 125 s
    PASS  crossings    10 of 10 items passed, 125 s
    PASS  electrical   19 of 19 items passed, 127 s
    PASS  corners      12 of 12 items passed, 133 s
    PASS  slack        39 of 39 items passed, 133 s
    PASS  macros       11 of 11 items passed, 166 s
    PASS  equiv        6 of 6 items passed, 166 s
    PASS  mutants      2 of 2 items passed, 189 s
    PASS  clocks       16 of 16 items passed, 197 s
    PASS  constrained  19 of 19 items passed, 197 s
    PASS  exceptions   3 of 3 items passed, 200 s
    PASS  sdc          21 of 21 items passed, 200 s
    PASS  gatesim      22 of 22 items passed, 216 s
    PASS  frozen       12 of 12 items passed, 260 s
    PASS  power        4 of 4 items passed, 296 s
    PASS  routing      6 of 6 items passed, 528 s
    PASS  ir           2 of 2 items passed, 548 s
    PASS  rtl          7 of 7 items passed, 552 s
    PASS  lvs          11 of 11 items passed, 744 s
    PASS  drc          3 of 3 items passed, 761 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dongying_pcp_1_2: 32 passed; not applicable: levels, faults

Nothing was open: ``signoff/pending`` does not exist. The record check found
every main figure equal to those that ``signoff-16`` wrote.

signoff-18
~~~~~~~~~~

``make signoff`` on a clean clone of the release commit ``34d5710`` (no
``build`` folder, no locked limits beside it, an empty ``HOME``), 47 minutes,
the same steps as ``signoff-17`` below. The sign-off gave ``SIGNOFF PASS
dongying_pcp_1_2: 31 passed; not applicable: lock, levels, faults``, with the
record check's 20 figures equal to ``runs/signoff.csv``. The final DEFs of
releases 1.0, 1.1 and 1.2, the 1.2 abstract and timing models, the 1.1 and 1.0
slow models and the scan chain orders of 1.1 and 1.2 were byte for byte those
of the project folder; ``make views-equal`` found the abstract and the timing
models of each release equal to the committed ones; the 1.2 GDS differs only in
its time stamps. The own checks gave the figures of the README (skew 0.353,
0.237 and 0.179 ns; 4,144 of 4,144 scan flops on the eight chains, all
flushed; the layout check's 500 and 49 checks), the 1.1 change order's record
``eco_nets: 0 missed``.

signoff-17
~~~~~~~~~~

``make signoff`` on a clean clone of commit ``d2153e3`` (no ``build`` folder, no
locked limits beside it, an empty ``HOME``), 50 minutes. It rebuilt release 1.0
from synthesis to its final database, whose DEF matched ``eco/start.sha256``;
the 1.1 change order with its three rounds and final stage, whose DEF matched
``eco/1_2/start.sha256``; the 1.2 sources and synthesis; stage 10, where the
nearest chain hop failed in the router as in ``mo-1`` and the next one passed;
the sign-off timing round and stage 11 with the record and the frozen table's
check; the 1.2 hand-off views with the view check; the whole sign-off; the own
checks and the path reports; and then the hand-off views of releases 1.1 and
1.0 with the 1.1 change order's record checks (``eco_nets: 0 missed``). The
sign-off gave ``SIGNOFF PASS dongying_pcp_1_2: 31 passed; not applicable: lock,
levels, faults``; the lock is not applicable out of the project folder, and the
record check found every main figure equal to ``runs/signoff.csv``. The final
DEFs of releases 1.0, 1.1 and 1.2, the 1.2 abstract, both 1.2 timing models and
the scan chain orders of 1.1 and 1.2 were byte for byte those of the project
folder; ``make views-equal`` found the abstract and the timing models of each
release equal to the committed ones (``views/``, ``views/release_1_1``,
``views/release_1_0``). The 1.2 GDS differs from the project folder's only in
its time stamps (the library's and each cell's creation and change dates): with
those records cleared both hash alike. The own checks gave the figures of the
README (skew 0.353, 0.237 and 0.179 ns; the layout check's 500 and 49 checks;
eight chains flushed).

Release 1.1
-----------

The release commit of 1.1 is ``2b0f22f``: the layout of commit ``ae26e92``,
which run ``signoff-12`` signed off and recorded (``runs/eco.rst``), with the
documents, the run records and the excerpts of release 1.1. Later commits add
these records, correct documents and touch make targets that build no stage
(``early``, ``clean``); they change no input of any stage.

release-1.1
~~~~~~~~~~~

``signoff run signoff/dongying_pcp.toml --release`` in the project folder on
the files of commit ``2b0f22f`` (13 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  bench        15 of 15 items passed, 25 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  coverage     3 of 3 items passed, 35 s
    PASS  placement    3 of 3 items passed, 44 s
    PASS  crossings    10 of 10 items passed, 70 s
    PASS  antenna      1 of 1 items passed, 96 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  parasitics   3 of 3 items passed, 119 s
    PASS  electrical   19 of 19 items passed, 124 s
    PASS  slack        39 of 39 items passed, 129 s
    PASS  corners      12 of 12 items passed, 129 s
    PASS  equiv        6 of 6 items passed, 147 s
    PASS  macros       11 of 11 items passed, 159 s
    PASS  mutants      2 of 2 items passed, 167 s
    PASS  constrained  19 of 19 items passed, 177 s
    PASS  clocks       16 of 16 items passed, 177 s
    PASS  exceptions   3 of 3 items passed, 179 s
    PASS  sdc          21 of 21 items passed, 179 s
    PASS  gatesim      22 of 22 items passed, 198 s
    PASS  frozen       6 of 6 items passed, 239 s
    PASS  power        4 of 4 items passed, 274 s
    PASS  routing      6 of 6 items passed, 541 s
    PASS  ir           2 of 2 items passed, 556 s
    PASS  rtl          7 of 7 items passed, 558 s
    PASS  lvs          11 of 11 items passed, 758 s
    PASS  drc          3 of 3 items passed, 790 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dongying_pcp: 32 passed; not applicable: levels, faults

Nothing was open: ``signoff/pending`` does not exist. The record check found
every main figure equal to those that ``signoff-12`` wrote.

signoff-14
~~~~~~~~~~

``make signoff`` on a clean clone of commit ``2b0f22f`` (no ``build`` folder, no
locked limits beside it, an empty ``HOME``), 38 minutes. It rebuilt release
1.0 from synthesis to its final database, whose DEF matched the hash of
``eco/start.sha256``; then the change order's stages, its three rounds with
their sign-off timing checks (setup -0.217, +0.212 and +0.349 ns), the final
stage with the frozen table's and the rewired nets' checks, the hand-off
views with the view check, the whole sign-off, the own checks and the path
reports. The sign-off gave ``SIGNOFF PASS dongying_pcp: 31 passed; not
applicable: lock, levels, faults``; the lock is not applicable out of the
project folder. The record check found every main figure equal to
``runs/signoff.csv``, and the frozen check's figures were those of
``signoff-12`` (1,689 cells added, 224 removed, 0 resized, 0 moved, 1,878 nets
rerouted). The 1.0 final DEF, the 1.1 final DEF, the abstract, both timing
models and the scan chain order were byte for byte those of the project
folder, and the abstract equal to the committed ``views/dongying_pcp.lef``.
The own checks gave the figures of the README: insertion delay 1.612 to 1.964
ns and skew 0.351 ns at slow (0.236 typical, 0.179 fast), utilization 53.00%
and 56.22%, window ratio 1.113 and read slack +4.113 ns, no TopMetal2 shape,
eight chains flushed, every control output known after both resets, and the
layout check on the final database with no miss in either mode.

Release 1.0
-----------

The release commit is ``14cbcb5``: the layout of commit ``6fc9540``, which run
``signoff-9`` signed off and recorded, with the documents, the run records and
the excerpts of release 1.0. Later commits add these records and correct
documents only; they change no input of any stage.

release-1
~~~~~~~~~

``signoff run signoff/dongying_pcp.toml --release`` in the project folder on
the files of commit ``14cbcb5`` (10 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  placement    3 of 3 items passed, 24 s
    PASS  crossings    10 of 10 items passed, 85 s
    PASS  electrical   19 of 19 items passed, 90 s
    PASS  slack        39 of 39 items passed, 92 s
    PASS  clocks       16 of 16 items passed, 133 s
    PASS  exceptions   3 of 3 items passed, 135 s
    PASS  power        4 of 4 items passed, 297 s
    PASS  routing      6 of 6 items passed, 411 s
    PASS  ir           2 of 2 items passed, 448 s
    PASS  lvs          11 of 11 items passed, 594 s
    PASS  drc          3 of 3 items passed, 618 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=27218 die_area_um2=3.1758e+06 cell_area_um2=5.6517e+05
    power_mw=17.166 period_ns=9.71 setup_slack_ns=0.6239 hold_slack_ns=0.071365
    SIGNOFF PASS dongying_pcp: 31 passed; not applicable: frozen, levels, faults

Nothing is open: ``signoff/pending`` does not exist. The record check compared
the figures with those that ``signoff-9`` wrote to ``runs/signoff.csv`` and
found them equal. The ``rebuilt`` check found the committed LEF and both
Liberty models equal to the ones that ``make handoff`` built from the layout.

signoff-10
~~~~~~~~~~

``make signoff`` on a clean clone of commit ``14cbcb5`` (no ``build`` folder),
29 minutes: synthesis, the layout, the GDS, the hand-off views with their check,
the whole sign-off run with the kit's extra DRC rules, the project's own checks
and the path reports. The rebuilt DEF and the timing models were byte for byte
those of the project folder. The whole run::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  placement    3 of 3 items passed, 28 s
    PASS  electrical   19 of 19 items passed, 91 s
    PASS  slack        39 of 39 items passed, 92 s
    PASS  clocks       16 of 16 items passed, 144 s
    PASS  ir           2 of 2 items passed, 434 s
    PASS  lvs          11 of 11 items passed, 603 s
    PASS  drc          3 of 3 items passed, 1446 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=27218 die_area_um2=3.1758e+06 cell_area_um2=5.6517e+05
    power_mw=17.166 period_ns=9.71 setup_slack_ns=0.6239 hold_slack_ns=0.071365
    SIGNOFF PASS dongying_pcp: 30 passed; not applicable: lock, frozen, levels, faults

The lock check is not applicable in a clone with no locked limits beside it; in
the project folder (``signoff-9``, ``release-1``) it passes. The record check
found every figure equal to those in ``runs/signoff.csv``, which are the
figures of the README's table. The own checks and path reports gave the same
figures as after ``signoff-9``: insertion delay 1.612 to 1.963 ns and skew
0.351 ns at slow, utilization 53.00% and 55.60%, window ratio 1.113 and read
slack +4.116 ns, no TopMetal2 shape, eight chains flushed, every control output
known after both resets, and the view check passed in all seven steps.

signoff-13
~~~~~~~~~~

After release 1.1 took ``signoff/dongying_pcp.toml``, release 1.0 keeps its
own configuration, ``signoff/dongying_pcp_1_0.toml``, with its timing models in
``views/release_1_0``. The whole sign-off with it in the project folder, with
the lock and ``--record``, on the files of commit ``2b0f22f`` (``make RELEASE=1.0
handoff`` first, which rebuilt the 1.0 LEF and models byte for byte; 26
minutes) gave ``SIGNOFF PASS dongying_pcp_1_0: 30 passed; not applicable:
frozen, levels, faults, record``, with setup +0.6239 ns and hold +0.0714 ns as
in ``signoff-9``; it wrote the figures of ``dongying_pcp_1_0`` to
``runs/signoff.csv`` beside those of release 1.1.

Not run in any of these runs
----------------------------

- The kit's density rules: the block has no metal fill, which the chip adds
  (integration notes, Metal fill and density).
- The release runs leave out the kit's extra DRC rules, as the sign-off command
  does for a release of over 10,000 cells; ``signoff-9``, ``signoff-10``,
  ``signoff-12``, ``signoff-13`` and ``signoff-14`` ran them and found nothing.
