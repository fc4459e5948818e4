Build and flow
==============

The block is built by make from its own checkout and the installed tools:
synthesis, then the layout stages (floorplan, power grid, placement, clock
tree, routing and the last repairs on the routed database), the GDS and the
hand-off views. Release 3.0 is the default; ``make RELEASE=x.y ...`` (``2.1``,
``2.0.1``, ``2.0``, ``1.2``, ``1.1`` or ``1.0``) builds, hands off and signs
off another release.

What the build needs
--------------------

- The IHP SG13G2 kit under ``$PDK_ROOT``, read at run time (SRAM Liberty and
  layouts).
- The flow platform for IHP SG13G2 under ``$FLOW_HOME`` (cell LEF, Liberty and
  layouts).
- Verilator, and KLayout with its Python module (``$PYTHON_EXE``).
- ``signoff``, the machine's sign-off command, which is the project's sign-off.

The tool notes (Tools) name the tools of synthesis, layout, simulation and
equivalence and the step that each runs.

Everything is built under ``build/``, which is not committed. In the project
folder ``build/`` is a link, made by hand, to a folder under ``/var/cache``; on
a clean clone ``.ci/run`` makes a plain ``build/`` folder. ``THREADS`` sets the
thread count of synthesis, the layout steps and the Verilator builds (8 unless
given, for example ``make THREADS=4 place``). The chip-level trial pins it at
4 so that its routes repeat, and the checks of the grade's RTL changes, the
bank's tests, the power benches and the repair study run with 4.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - What it is
     - Build folder (final database)
     - Committed views
     - Sign-off configuration
   * - 3.0
     - release 2.1's netlist on the compact outline; the current release
     - ``build/g30`` (``layout/6_final``)
     - ``views/``: abstract, slow and fast models
     - ``signoff/dongying_pcp_3_0.toml``
   * - 2.1
     - the 115 MHz grade with the coefficient bank and power recovery
     - ``build/g21`` (``layout/6_final``)
     - ``views/release_2_1``: abstract, models
     - ``signoff/dongying_pcp_2_1.toml``
   * - 2.0.1
     - release 2.0's layout with its hand-off views revised (abstract opened
       around pins and straps)
     - ``build/g20`` (2.0's layout), hand-off in ``build/g201/handoff``
     - ``views/release_2_0_1``: abstract; models are 2.0's
     - ``signoff/dongying_pcp_2_0_1.toml``
   * - 2.0
     - the 115 MHz grade, a new implementation of release 1.2
     - ``build/g20`` (``layout/6_final``)
     - ``views/release_2_0``: abstract, models
     - ``signoff/dongying_pcp_2_0.toml``
   * - 1.2
     - metal-only change on release 1.1
     - ``build/eco12`` (``layout/11_final``)
     - ``views/release_1_2``: abstract of releases 1.0 to 1.2, models
     - ``signoff/dongying_pcp_1_2.toml``
   * - 1.1
     - engineering change order on release 1.0
     - ``build/eco`` (``layout/9_final``)
     - ``views/release_1_1``: models
     - ``signoff/dongying_pcp.toml``
   * - 1.0
     - the 103 MHz grade's first release
     - ``build/synth``, ``build/layout`` (``6_final``), ``build/handoff``
     - ``views/release_1_0``: models
     - ``signoff/dongying_pcp_1_0.toml``

Each release's folders and flow settings are in a make file of its own under
``mk/releases/``, which the Makefile reads for the release chosen:

.. list-table::
   :header-rows: 1

   * - Make file
     - Starts from
     - What it sets or changes
   * - ``defaults.mk``
     - 
     - release 1.0's design file and netlist constraints; every layout and check
       setting of the grade off, exported, so that a make of an older release
       called from a make of a newer one does not take the newer one's settings
       from its environment
   * - ``1_0.mk``
     - the defaults
     - sign-off configuration, final stage, hand-off, sign-off run, check and
       view folders, shift constraints, bench, ``make clean``'s folders
   * - ``1_1.mk``
     - release 1.0
     - the change order's final folder and stage (``build/eco``, ``9_final``),
       its configuration, folders and patched sources
   * - ``1_2.mk``
     - release 1.1
     - the metal-only change's final folder and stage (``build/eco12``,
       ``11_final``), its configuration, folders, shift constraints, patched
       sources and the path reports of the change
   * - ``2_0.mk``
     - the defaults
     - the grade's folders (``build/g20``), design file and constraints, its
       layout and check settings and the settings in the stages' stamps
   * - ``2_0_1.mk``
     - release 2.0
     - its configuration, hand-off and check folders and the opened abstract
   * - ``2_1.mk``
     - release 2.0
     - its folders (``build/g21``), design file with the bank and the power
       recovery settings
   * - ``3_0.mk``
     - release 2.1
     - its folders (``build/g30``), the compact floorplan, spare and check
       settings, ``views/`` and its own section of the integration notes

Each file opens with the release it starts from and what it changes, each
setting with its reason (specification, Release 3.0: a compact derivative of
release 2.1, and the sections of the other releases). ``make release-listing``
prints a release's variables, the recipes' environment and the text of each
stage's stamp; ``scripts/release_listing.sh OUT [REFERENCE]`` writes it for the
seven releases, alone and as a sub-make of 3.0, and compares it with a listing
made before a change of the make files (run ``listing-1``). Release 3.0's
synthesized netlist equals 2.1's. Release 2.0.1 has no layout stages of its
own: its hand-off copies release 2.0's views but for the abstract, which
``flow/abstract.tcl`` writes from 2.0's final database. Releases 1.1 and 1.2
start from release 1.0's layout stages (``build/layout``): the 1.1 change
order runs on 1.0's final database and the 1.2 metal-only change on 1.1's. The
final DEFs of releases 1.0, 1.1, 1.2, 2.0, 2.1 and 3.0 hash as
``eco/start.sha256``, ``eco/1_2/start.sha256``, ``grade/start.sha256``,
``grade/final_2_0.sha256``, ``grade/final_2_1.sha256`` and
``grade/final_3_0.sha256`` record. The change orders check their start against
them, and so do ``grade-start``, ``grade-final``, ``grade-final-2-1`` and
``grade-final-3-0``, which rebuild releases 1.2, 2.0, 2.1 and 3.0 through
their final stage; ``grade-final-3-0`` first sees its check fail on a copy of
the DEF with one byte changed.

Flow stages
-----------

For release 3.0 the targets write into ``build/g30``: ``make synth`` the
netlist ``synth/dongying_pcp.v``; ``make floorplan``, ``pdn``, ``place``,
``cts``, ``route`` and ``eco`` the databases ``layout/1_floorplan`` to
``layout/6_final`` (scan chains stitched at placement, ``5_global_route`` saved
before ``5_route``); ``make gds`` ``layout/6_final.gds``; ``make handoff`` the
GDS, abstract, netlist with and without supply pins, SPEF and Liberty at slow
and fast, SDC of each mode and the scan chain order in ``handoff/``, then the
view check (``scripts/check_views.tcl``). ``make views`` copies the checked
abstract and models into the release's committed folder (the table above; for
releases 1.x the models alone).

Each stage saves its database (``.odb`` with a DEF beside it) in the layout
folder, and from placement on a report. A stage depends on a stamp, such as
``layout/3_place.sha256``, that holds the sha256 of each input (the earlier
database, the scripts, the constraints, the SRAM Liberty) and the settings; the
stamp is rewritten only when that content differs, so a stage is redone only
when the content of an input or a setting changes, and an earlier stage is
brought up to date first.

``make RELEASE=2.1 place`` builds release 2.1 through placement in
``build/g21``, and so on for the folders of the table. The change orders have
targets of their own: ``eco-src``, ``eco-synth``, ``eco-equiv``,
``eco-netlist`` (stage 7), ``eco-clock-report``, ``eco-rounds`` (stage 8) and
``eco-final`` (stage 9) for release 1.1; ``eco12-src``, ``eco12-synth``,
``eco12-equiv``, ``eco12-change`` (stage 10) and ``eco12-final`` (stage 11) for
release 1.2. ``eco-src`` and ``eco12-src`` apply the patches of ``eco/`` and
``eco/1_2/`` to copies of the sources, whose bench the later releases use as
well; they serve every release. The others start from release 1.0's layout,
netlist and constraints and serve releases 1.0 to 1.2 only: ``make RELEASE=1.1
eco-final``, ``make RELEASE=1.2 eco12-final``.

A target that belongs to one release's chain or writes one release's committed
file serves only the releases that it names. Under any other release it has no
prerequisites and its recipe refuses first, naming them (``make eco-final:
refused under release 3.0: it serves only release 1.0 1.1 1.2``), so nothing is
built; no refusal stops the reading of the make files. ``make refusal-probe``
(``scripts/refusal_probe.sh``, part of ``make ci``) makes 27 such targets under
a release that they do not serve in an empty build folder and finds each
refused with nothing built, and a dry run of each under a release that it serves
going ahead. ``make clean`` removes the chosen release's folders and runs
(``RELEASE_FOLDERS`` of its make file); ``make clean-all`` removes everything in
``build/``.

Tests and sign-off
------------------

``make ci`` is the test command that continuous integration runs (through
``.ci/run``). It applies the 1.1 and 1.2 patches; runs the lock, design,
bench, coverage and mutant checks of ``signoff`` with release 3.0's
configuration (release 2.1's RTL, the locked bench and the coefficient bank's
extra bench) and the four-state reset check; runs 3.0's synthesis and flow
through placement with the floorplan and scan checks, the equivalence of the
placed netlist with the RTL and ``signoff run --early``; then the 1.0, 1.1 and
1.2 synthesis, the cones that the 1.1 change order copies, the equivalence of
the 1.1 and 1.2 netlists with their RTL, the proof of release 1.1's surviving
mutant, three checks of the grade's RTL changes (``check-butterfly``,
``check-prefix-adder``, ``check-coef-latency``), the bank's unit proof
(``coef-bank-proof``), that no committed report excerpt quotes an absolute
path (``excerpt-paths``) and the refusals (``refusal-probe``). The routed databases, the change orders' stages,
the hand-off and the whole sign-off run only in ``make signoff``.

``make signoff`` for release 3.0 builds 3.0's hand-off and rebuilds release
2.1 (``grade-final-2-1``), releases 1.0 to 1.2 (``grade-start``) and release
2.0 (``grade-final``), and checks 3.0's own (``grade-final-3-0``), each final
DEF against its recorded hash, so that releases 1.0 to 3.0 must rebuild byte
for byte. Then it runs the whole
sign-off (``signoff run signoff/dongying_pcp_3_0.toml`` into
``build/signoff/full_3_0``), which also compares 3.0's abstract and models
with ``views/``. After it come the own checks (``own_checks``: clock insertion
and skew at every corner, utilization, the window's area ratio and read path,
no TopMetal2, the scan flush, the four-state reset check and the layout check
on the final database), ``path_reports`` (the worst hold endpoints by class,
the lockup latches' paths and the worst port paths, timed in openroad as the
sign-off times them on the run's own database; ``s_axis_tready``'s slack must
agree with the sign-off's within 5 ps at slow and at fast, which first must
fail on a copy 10 ps off), ``path-classes``,
``netlist-equal-2-1``, ``floorplan-table-equal``, ``compare-views-3-0`` with
its probe, the chip-level trial on 3.0's views with its probes,
``check-coef-bank`` and ``coef-bank-proof``, and the hand-off views of
releases 2.1, 2.0.1, 2.0, 1.2, 1.1 and 1.0, each compared with its committed
copy (``views-equal``), and last ``port-classes-equal``. With ``RELEASE=1.2`` to ``2.1`` the target signs off
that release with its own comparisons, trial and tests, and compares the views
of the releases before it with their committed copies; releases 1.1 and 1.0
are signed off alone. ``make signoff-timing`` runs the sign-off's timing,
electrical and clock checks alone on the final database.

Other targets
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make compare-views-3-0``, ``compare-views-3-0-probe``
     - 3.0's built abstract and models against release 2.1's committed ones
       (``scripts/compare_models.py --new-outline``); the probe must fail on
       two pins that trade places and on a renamed model pin.
       ``compare-views-2-1`` and ``RELEASE=2.0.1 compare-views`` compare 2.1
       with 2.0.1 and 2.0.1 with 2.0
   * - ``make trial-3-0``, ``trial-probe-3-0``, ``trial-gds-3-0``,
       ``trial-connectivity-3-0``, ``trial-drc-3-0``, ``trial-gds-probe-3-0``
     - the chip-level trial on 3.0's committed abstract and hand-off GDS (run
       records, Chip-level trial of the abstract, Release 3.0); the ``-2-1``
       targets and the unsuffixed ones do the same for releases 2.1 and 2.0.1
   * - ``make port-classes``, ``port-classes-equal``
     - the worst setup and hold slack of each port class at slow and fast, from
       the view checks of releases 3.0 and 1.2 (``runs/excerpts/port_classes.txt``,
       ``runs/release_1_2/excerpts/port_classes.txt``); the script must fail on
       a cut result and on a port of no class; ``-equal`` compares with the
       committed excerpts
   * - ``make density-3-0``
     - the kit's density rules on 3.0's final GDS (``signoff/dongying_pcp_3_0_density.toml``,
       ``--only drc`` into ``build/signoff/density-3-0``) and its excerpt
       ``runs/excerpts/density.txt``; not part of ``make signoff`` (integration
       notes, Fill and density)
   * - ``make floorplan-table``, ``area-record``
     - ``doc/floorplan_3_0.rst`` and ``runs/area_3_0.rst`` (3.0 against 2.1),
       each script seen to fail on a bad input first
   * - ``make power-units``, ``power-bench``, ``power-monitor``,
       ``power-states``, ``power-tables``, ``power-sram-estimate``
     - power by unit and by operating state of release 3.0
       (``signoff/dongying_pcp_3_0_power.toml``; run records, Power by unit
       and by state of release 3.0), of 2.1 with ``RELEASE=2.1``, of 2.0.1
       with ``RELEASE=2.0.1``; refused under any other release; with ``make -j2`` (the state runs of run
       ``power-states-4`` took 18 minutes 45 s). A state run is redone when the
       final DEF is written again
   * - ``make path-classes``
     - worst setup slack at slow of each path class that the release 2.0 plan
       names, at placement, clock tree, global routing, routing and the end
   * - ``make check-coef-bank``, ``coef-bank-proof``
     - the bank's own bench and checks on release 2.1's RTL, on eight faulty
       banks and on release 2.0's RTL; the proof of the lanes' coefficients
       against release 2.0's, seen to fail on a faulty bank
   * - ``make grade-checks``, ``RELEASE=2.0 repair-study``
     - the five checks of release 2.0's RTL changes, each on a bad input too
       (run records, Release 2.0 record); the record of 2.0's repair at global
       routing (run records, Setup repair at global routing in release 2.0),
       under 2.0 or 2.0.1 only
   * - ``make grade-pins``, ``RELEASE=1.2 spares-table``,
       ``RELEASE=2.0 grade-spares-table``, ``RELEASE=1.1 eco-frozen``,
       ``RELEASE=1.2 eco12-frozen``
     - ``grade/pins.tcl`` from release 1.2's final DEF; ``doc/spares.rst``
       (releases 1.0 to 1.2) and ``doc/spares_2_0.rst`` (2.0 and 2.0.1); the
       ``[frozen]`` tables of the 1.1 and 1.2 sign-offs (releases 1.0 to 1.2)
   * - ``make path-report-changes``
     - the path reports of releases 1.0 to 2.1 on the sign-off run folders that
       their committed excerpts name, set against those excerpts figure by figure
       (``runs/path_report_changes.txt``, ``scripts/excerpt_changes.py``); in the
       project folder, where those runs are
   * - ``make release-listing``, ``refusal-probe``, ``clean``, ``clean-all``
     - as above

``make excerpts RUN=... COMMIT=...`` writes short excerpts of a whole sign-off
run's reports into the release's own folder (``runs/excerpts/`` for 3.0,
``runs/release_x_y/excerpts/`` for the others); ``make runs/layout.png`` draws
release 3.0's final layout and ``RELEASE=1.0 runs/placement.png`` release 1.0's
placement; ``make power-sources`` gives the feed points for the
``[power]`` table of the sign-off configuration; ``make spare_probe`` shows the
layout check, the clock report and the chain tracer fail on one spare wired
unfinished; ``make bench-four-state`` runs every bench run in the four-state
simulator.
