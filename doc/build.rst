Build and flow
==============

The block is built by make from its own checkout and the installed tools.
Synthesis is followed by the layout stages (floorplan, power grid, placement,
clock tree, routing and the last repairs on the routed database), the GDS and
the hand-off views. Each stage writes its database into the build folder, and a
stage reruns when the content of its inputs or the grade's settings change. The
tools and the kit that the build needs, and the test command that continuous
integration runs, are given in the README (Dongying-PCP, Building and testing).
Which tool runs each step is listed in the tool notes (Tools).

Releases
--------

``RELEASE=2.1``, ``2.0.1``, ``2.0``, ``1.2``, ``1.1`` or ``1.0`` makes the
layout stages, the hand-off, the sign-off and the own checks judge that release
instead of release 3.0, the default. Release 3.0 is built from release 2.1's
sources with 2.1's settings and its own (the ``RELEASE=3.0`` block of the
Makefile: the compact outline and floorplan, ``FLOW_COMPACT`` and the settings
beside it; specification, Release 3.0), in ``build/g30``; its synthesized
netlist equals 2.1's. Release 2.1 is built by the grade's layout
stages from its own sources (``grade/2_1/design.json``) with its own settings
(the ``RELEASE=2.1`` block of the Makefile; specification, Release 2.1, Flow),
each of which is off for the releases before. Release 2.0.1 is release 2.0's
layout: its layout stages are 2.0's, and its hand-off copies 2.0's views but for
the abstract, which ``flow/abstract.tcl`` writes. Release 2.0 and release 1.0
are built by the same layout stages, each from its own sources and settings.
The layout stages of ``RELEASE=1.2`` and ``1.1`` are release 1.0's, and the 1.1
change order and then the 1.2 metal-only change run on their final databases.

.. list-table::
   :header-rows: 1

   * - Release
     - Final database
     - Sign-off configuration
     - Hand-off views
     - Committed views
   * - 3.0
     - ``build/g30/layout``
     - ``signoff/dongying_pcp_3_0.toml``
     - ``build/g30/handoff``
     - ``views/``
   * - 2.1
     - ``build/g21/layout``
     - ``signoff/dongying_pcp_2_1.toml``
     - ``build/g21/handoff``
     - ``views/release_2_1``
   * - 2.0.1
     - ``build/g20/layout`` (release 2.0's)
     - ``signoff/dongying_pcp_2_0_1.toml``
     - ``build/g201/handoff``
     - ``views/release_2_0_1`` (abstract), ``views/release_2_0`` (models)
   * - 2.0
     - ``build/g20/layout``
     - ``signoff/dongying_pcp_2_0.toml``
     - ``build/g20/handoff``
     - ``views/`` (models), ``views/release_2_0`` (abstract)
   * - 1.2
     - ``build/eco12/layout``
     - ``signoff/dongying_pcp_1_2.toml``
     - ``build/eco12/handoff``
     - ``views/release_1_2``
   * - 1.1
     - ``build/eco/layout``
     - ``signoff/dongying_pcp.toml``
     - ``build/eco/handoff``
     - ``views/release_1_1``
   * - 1.0
     - ``build/layout``
     - ``signoff/dongying_pcp_1_0.toml``
     - ``build/handoff``
     - ``views/release_1_0``

The committed views of release 3.0 are its abstract and its two timing models
in ``views/``, release 2.1's in ``views/release_2_1``. Release 2.0.1's abstract stands in ``views/release_2_0_1``, and
the timing models that releases 2.0 and 2.0.1 share with release 2.0's own
abstract in ``views/release_2_0``. The final DEFs of releases 1.0, 1.1, 1.2, 2.0 and 2.1 hash as
``eco/start.sha256``, ``eco/1_2/start.sha256``, ``grade/start.sha256``,
``grade/final_2_0.sha256`` and ``grade/final_2_1.sha256`` record, and the
project folder rebuilt release 2.1 byte for byte after release 3.0's flow
changes. The
views that ``make handoff`` builds are listed in the integration notes
(Hand-off views).

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth``, ``floorplan``, ``pdn``, ``place``, ``cts``, ``route``, ``eco``
     - each stage of release 2.1 under ``build/g21`` (of release 2.0 under
       ``build/g20`` with ``RELEASE=2.0``, of release 1.0 under
       ``build/layout`` with ``RELEASE=1.0``)
   * - ``make path-classes``
     - worst setup slack at slow of each path class of the release 2.0 plan at
       placement, clock tree, global routing (its placement routed again),
       routing and the final stage
   * - ``make check-coef-bank``, ``make coef-bank-proof``
     - the coefficient bank's own bench with its coefficient and read-bound
       checks on release 2.1's RTL, on eight faulty banks and on release 2.0's
       RTL (``tests/cases/coef_bank``); the unit proof of the lanes'
       coefficients against release 2.0's coefficient memory
       (``tests/cases/coef_bank_proof``), seen to fail on a faulty bank
   * - ``make compare-views-2-1``, ``compare-views-2-1-probe``
     - release 2.1's abstract and models against 2.0.1's
       (``scripts/compare_models.py``): footprint, pins and obstructions, and
       the arcs that differ named; the probe must fail on a moved pin and a
       renamed model pin
   * - ``make trial-2-1``, ``trial-probe-2-1``, ``trial-gds-2-1``,
       ``trial-connectivity-2-1``, ``trial-drc-2-1``, ``trial-gds-probe-2-1``
     - the chip-level trial on release 2.1's abstract and GDS, in run folders
       of their own (run records, Chip-level trial of the abstract, Release
       2.1)
   * - ``make grade-start``, ``make grade-pins``, ``make grade-spares-table``
     - release 1.2's final DEF with its hash checked (the grade's ``[frozen]``
       start), the grade's pin places from it, the grade's spare table
   * - ``make eco-src``, ``eco-synth``, ``eco-netlist``, ``eco-clock-report``,
       ``eco-rounds``, ``eco-final``
     - the change order of release 1.1 under ``build/eco``: patched sources,
       1.1 netlist, stage 7 with the clock report at every corner, the routing
       and repair rounds with their sign-off timing checks, stage 9 with the
       frozen table's and the rewired nets' checks
   * - ``make eco12-src``, ``eco12-synth``, ``eco12-equiv``, ``eco12-change``,
       ``eco12-final``
     - the metal-only change of release 1.2 under ``build/eco12``: patched
       sources, 1.2 netlist and its equivalence with the 1.2 RTL, stage 10 (the
       change and its routing), the sign-off timing round, stage 11 with the
       record and the frozen table's check
   * - ``make eco-frozen``, ``make eco12-frozen``, ``make spares-table``
     - writes the ``[frozen]`` tables of the 1.1 and 1.2 sign-offs and the spare
       table of the integration notes from the changes' records
   * - ``make spare_probe``
     - wires one spare unfinished on the final database and shows the layout
       check, the clock report and the chain tracer fail on it
   * - ``make gds``, ``make handoff``
     - GDS, LEF, netlist with and without supply pins, SPEF and Liberty at slow
       and fast, SDC of each mode and the scan chain order, then the view check
       (``scripts/check_views.tcl``)
   * - ``make views``
     - copies the checked timing models and abstract of release 2.1 into
       ``views/`` (release 2.0.1's abstract into ``views/release_2_0_1``, release
       2.0's views into ``views/release_2_0``), or the models into
       ``views/release_1_*`` for an older release
   * - ``make grade-final``, ``make compare-views``, ``make abstract-probe``
     - release 2.0's final DEF with its hash checked: release 2.0.1 hands off
       that layout; release 2.0.1's views against 2.0's
       (``scripts/compare_models.py --same-layout``); the view check's open rule
       on the abstract and on a copy with one opening too narrow, which must
       fail
   * - ``make trial``, ``trial-probe``, ``trial-gds``, ``trial-connectivity``,
       ``trial-drc``, ``trial-gds-probe``
     - the chip-level trial (``tests/cases/chip_trial``, run records, Chip-level
       trial of the abstract): two instances routed on a trial die with the
       chip's grid and the TopVia2 count; release 2.0's abstract and the
       shifted-pin copies; the merged GDS, its connectivity check and the kit's
       DRC over the pin spans and the top metals, each seen to fail on its
       fault
   * - ``make power-units``, ``power-bench``, ``power-monitor``,
       ``power-states``, ``power-tables``, ``power-sram-estimate``
     - power by unit and by operating state of release 2.1
       (``tests/cases/power``, ``signoff/dongying_pcp_2_1_power.toml``; run
       records, Power by unit and by state of release 2.1), of release 2.0.1
       with ``RELEASE=2.0.1``; ``make -j2``, about 20 minutes; the state runs
       are redone when the final DEF is written again
   * - ``make grade-checks`` (``check-butterfly``, ``check-prefix-adder``,
       ``check-coef-word``, ``check-coef-latency``, ``check-bench-mutants``)
     - the checks of release 2.0's RTL changes, each on its bad input too
       (``tests/cases``; run records, Release 2.0 record)
   * - ``make repair-study``
     - the record of release 2.0's repair at global routing, on a copy of its
       clock-tree database (run records, Setup repair at global routing in
       release 2.0)
   * - ``make ci``
     - the test command (README, Building and testing)
   * - ``make signoff``
     - the hand-off views, the whole sign-off run, then ``make own_checks`` and
       ``make path_reports``; for release 3.0 first release 2.1's final DEF,
       checked by its hash, which its ``[frozen]`` table starts from
       (``grade-final-2-1``), and the final DEFs of releases 1.2 and 2.0,
       each checked by its hash (``grade-start``, ``grade-final``), and after it ``make path-classes``,
       ``netlist-equal-2-1``, ``floorplan-table-equal``, ``compare-views-3-0``
       with its probe, the chip-level trial on 3.0's views with its probes,
       ``check-coef-bank``, ``coef-bank-proof``, and the hand-off views of
       releases 2.1, 2.0.1, 2.0, 1.2, 1.1 and 1.0, each compared with its
       committed copy; for release 2.1 first release 2.0's final DEF,
       which its ``[frozen]`` table starts from (``grade-final``), and after it
       ``make path-classes``, ``compare-views-2-1`` with its probe, the
       chip-level trial on 2.1's views with its probes, ``check-coef-bank``,
       ``coef-bank-proof``, and the hand-off views of releases 2.0.1, 2.0, 1.2,
       1.1 and 1.0, each compared with its committed copy; for release 2.0.1 first release 1.2's final DEF,
       which its ``[frozen]`` table starts from, and release 2.0's
       (``grade-final``), and after it ``make path-classes``, ``compare-views``,
       ``abstract-probe``, the chip-level trial with its probes and the hand-off
       views of releases 2.0, 1.2, 1.1 and 1.0, each compared with its committed
       copy (``views-equal``); for release 2.0 first release 1.2's final DEF, and
       after it the views of 1.2, 1.1 and 1.0
   * - ``make floorplan-table``, ``make area-record``
     - release 3.0's floorplan table (``doc/floorplan_3_0.rst``) and its area
       record against release 2.1 (``runs/area_3_0.rst``), each script seen to
       fail on a bad input first
   * - ``make path_reports``
     - the worst hold endpoints at fast by class, the lockup latches' paths at
       slow and fast, and for release 1.2 the paths through the change's nets
       in each mode at every corner
   * - ``make excerpts RUN=... COMMIT=...``
     - short excerpts of a whole run's reports into ``runs/excerpts/``
   * - ``make runs/layout.png``
     - the layout picture of the README, drawn from the final database
   * - ``make own_checks``
     - clock insertion and skew at every corner, utilization, the window's area
       ratio and read path, no TopMetal2, the scan flush, the four-state reset
       check, the layout check on the final database
   * - ``make bench-four-state``
     - every bench run in the four-state simulator
   * - ``build/eco12/src/tb/run_bench.sh``, ``build/eco/src/tb/run_bench.sh``,
       ``tb/run_bench.sh``
     - every bench run of release 1.2, 1.1 or 1.0 in Verilator (release 2.0's
       runs through ``signoff run signoff/dongying_pcp_2_0.toml --only bench``)

Continuous integration
----------------------

``make ci`` applies the release 1.1 and 1.2 patches (the bench of release 1.2
is the grade's too) and runs the lock, design, bench, coverage and mutant
checks of ``signoff`` on release 3.0 (release 2.1's design, the grade's bench
and the bank's extra bench) and its four-state reset check. Then it
runs 3.0's synthesis and flow through placement with the floorplan and
scan checks, the equivalence of the placed netlist with the grade's RTL and
``signoff run --early`` in both modes. Of the 1.1 change order it runs what
needs no routed database (the 1.1 synthesis, the equivalence of its netlist
with the 1.1 RTL and the cones to copy), then the 1.2 synthesis with the
equivalence of its netlist with the 1.2 RTL, the proof of the surviving
mutant of release 1.1, and three checks of the grade's RTL changes
(``check-butterfly``, ``check-prefix-adder``, ``check-coef-latency``) and the
bank's unit proof (``coef-bank-proof``), and that no committed report excerpt
quotes an absolute path (``excerpt-paths``). The routed databases, the change orders' stages, the
hand-off and the whole sign-off run only in ``make signoff``.
