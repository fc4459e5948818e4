Flow maintenance after release 3.0
===================================

The runs of the flow maintenance (specification, Flow maintenance after release
3.0; review FM-1 to FM-5). None changes the RTL, a constraint, the layout, a
view or a sign-off configuration.

Release listing
---------------

listing-1
~~~~~~~~~

``scripts/release_listing.sh`` in the project folder, once on the files of
commit ``47abb33`` (the listing added, every release's settings still in the
Makefile) and once on those of ``0681f62`` (the settings moved into
``mk/releases/``), the second against the first; about 20 seconds each. Each
listing holds the release variables (folders, configuration, sign-off, check
and committed view folders, the settings in the stages' stamps), the recipes'
environment and the text of each of the 20 stamps, for each release made alone
and as a sub-make of 3.0's make (154 and 155 lines)::

    release_listing: a listing with one setting changed fails, as it must: MISS: .../probe/alone_3.0.txt differs from .../listing_before/alone_3.0.txt
    release_listing: 1.0: alone and under 3.0 equal to .../listing_before (33def79d0e81, df77709a36ff)
    release_listing: 1.1: alone and under 3.0 equal to .../listing_before (45a151b143a1, b4486cdf83df)
    release_listing: 1.2: alone and under 3.0 equal to .../listing_before (8d16072c9bae, f151e0f64630)
    release_listing: 2.0: alone and under 3.0 equal to .../listing_before (829f31a137b9, 33c3a752fc73)
    release_listing: 2.0.1: alone and under 3.0 equal to .../listing_before (5bc42ddd34dd, cbe4e541987a)
    release_listing: 2.1: alone and under 3.0 equal to .../listing_before (03b7a47d4e62, edacff969fca)
    release_listing: 3.0: alone and under 3.0 equal to .../listing_before (0d2c35c4d222, 03fafc04f845)

All fourteen listings are equal byte for byte. The listing covers what the make
files set; what the layout and the views read is covered by the DEF hashes and
the view comparisons of the clean-clone run (``signoff-30``).

The refusals of commit ``ff18ca4`` change the listing on purpose: under
releases 1.0, 1.1, 1.2 and 2.0 the power targets' variables (``POWER_DIR`` to
``POWER_GRADE_DESIGN``) are now empty, where they took release 2.0.1's; and
commit ``0ca9414`` adds the port reports to ``PATH_REPORTS`` of every release.
Against the listing of ``47abb33``, the listing of the final commit differs in
those lines only (``PATH_REPORTS`` in all fourteen listings, the eight power
variables in the eight listings of 1.0 to 2.0); every stamp text and every
other line is as before.

Refusals
--------

refusals-1
~~~~~~~~~~

``make refusal-probe`` (``scripts/refusal_probe.sh``) in the project folder on
the files of commit ``ff18ca4``, and in continuous integration since: 27
targets, each made under a release that it does not serve in an empty build
folder, each refused with the folder left empty, and a dry run of each under a
release that it serves going ahead (for ``power-units``, ``power-states`` and
``power-tables`` the dry run stops only on the outputs of earlier sign-off runs,
which an empty folder lacks). The committed files that such targets write
(``doc/spares.rst``, ``doc/spares_2_0.rst``, the two ``[frozen]`` tables and
the two pictures) were unchanged. Three of the lines::

    refusal_probe: make spares-table under 3.0 refused, nothing built: refused under release 3.0: it serves only release 1.0 1.1 1.2; under 1.2 a dry run goes ahead
    refusal_probe: make repair-study under 3.0 refused, nothing built: refused under release 3.0: it serves only release 2.0 2.0.1; under 2.0 a dry run goes ahead
    refusal_probe: make runs/layout.png under 2.1 refused, nothing built: refused under release 2.1: it serves only release 3.0; under 3.0 a dry run goes ahead
    refusal_probe: 27 refusals seen, every committed file that such targets write unchanged

The probe was seen to fail once: with ``compare-views``'s refusal and
conditional prerequisite taken out of a copy of ``mk/abstract.mk``, ``make
compare-views`` under 3.0 built release 3.0's whole flow and hand-off in the
probe's folder before its recipe ran, and the probe ended with ``MISS: make
compare-views under 3.0 wrote into the build folder: g30``. The file was put
back.

Release 3.0's final DEF by hash
-------------------------------

``grade/final_3_0.sha256`` holds the hash of ``build/g30/layout/6_final.def``
as run ``signoff-25`` signed it off (its report's inputs give
``9dba4cfd5bb7...``, the DEF of the layout of commit ``4b09680``).
``make grade-final-3-0`` brings release 3.0 up to date, copies the DEF into a
folder of its own, changes one byte of the copy and checks it first, in the
project folder on the files of commit ``ff18ca4``::

    grade-final-3-0: a copy of the DEF with one byte changed fails, as it must: build/g30/layout/6_final.def: FAILED
    build/g30/layout/6_final.def: OK

The build's own DEF is never changed. ``make signoff`` runs it for release 3.0.

Path report
-----------

paths-1
~~~~~~~

The cause of the path report's port-path offset (review FM-1), found on
release 3.0's final layout with the parasitics of run ``signoff-25``, mode
``func``, slow corner, before any change to the script. The reference register
that the constraints' mean arrival takes, and three port paths, in the path
report's session as it was (the router, ``6_final.odb``) and in a session with
the sign-off's reads (openroad, the sign-off run's ``layout/final.odb``):

.. list-table::
   :header-rows: 1

   * - 
     - path report as it was
     - the sign-off's reads
   * - ``clk`` reference
     - ``u_coef_bank.bank_word[536]/CLK``, early 1.6905, late 1.8684 ns
     - ``gen_lane[2].u_lane.acc_i[19]/CLK``, early 1.6904, late 1.8683 ns (the
       sign-off's mean 1.779366 ns)
   * - ``cfg_clk`` reference
     - ``u_cfg_port.cfg_ack/CLK``, 0.4543 / 0.5021 ns
     - the same register, 0.4542 / 0.5020 ns
   * - ``s_axis_tready`` setup
     - +1.2300 ns
     - +1.3662 ns (sign-off +1.366171)
   * - ``m_axis_tvalid`` setup
     - +2.5487 ns
     - +2.6996 ns (sign-off +2.699568)
   * - ``m_axis_tdata[0]`` setup
     - +2.6694 ns
     - +2.8200 ns (sign-off +2.820001)

Of the 136.2 ps on ``s_axis_tready``, 117.5 ps come from the timer: the router's
takes the output budget's reference register at its early arrival with the
reconvergence credit of the shared clock path (1.6908 + 0.0604 ns with the
sign-off's register), the sign-off's openroad at the register's late arrival
(1.8683 ns). The other 18.7 ps come from the register: the router has neither
the parasitics' path divider nor the analysis-type commands, so the
installation's constraint procedures fall back to their own choice
(``bank_word[536]``, 0.1 ps from the sign-off's midpoint, but sharing less clock
path with the port register: a credit of 0.0420 against 0.0604 ns). On-chip
variation, the recovery and removal checks and the second read of the
parasitics change nothing in either tool. In openroad the divider matters:
without it 4,906 drivers stay unannotated and ``s_axis_tready`` reads +1.3550 ns.
The order of the constraints and the clocks' propagation was not the cause
(review FM-1). The tool notes give the log excerpt.

``scripts/path_report.tcl`` now runs in openroad on the sign-off run's own
database with the sign-off's reads, and gains the worst port paths (setup at
slow, hold at fast, mode ``func``; review FM-2). ``make path_reports`` checks
``s_axis_tready``'s slack against the sign-off's own (``sta.tsv`` of the run's
timing folder) within 5 ps with ``scripts/port_agreement.py``, after seeing the
check fail on a copy of the report with that slack 10 ps off. On run
``signoff-25``'s folder, in the project folder on the files of commit
``0ca9414`` (2 minutes 41 s)::

    path_report: port func slow setup, 12 of 157 timed ports listed, worst 1.366 ns at s_axis_tready
    port_agreement: s_axis_tready setup func slow: report 1.366 ns, sign-off 1.366171 ns (.../slow_1p08V_125C/sta.tsv), difference -0.2 ps, limit 5 ps: pass
    port_agreement: a report with s_axis_tready 10 ps off fails, as it must
    path_report: port func fast hold, 13 of 155 timed ports listed, worst 0.130 ns at m_axis_tuser[1]
    port_agreement: s_axis_tready hold func fast: report 0.540 ns, sign-off 0.540482 ns (.../fast_1p32V_m40C/sta.tsv), difference -0.5 ps, limit 5 ps: pass
    port_agreement: a report with s_axis_tready 10 ps off fails, as it must

The agreement script was seen to fail as well on a copy of the fast report with
the slack 9.5 ps off, on a report without the port's line, on the wrong
corner's folder, on a folder without ``sta.tsv`` and with no arguments.

Changed figures
~~~~~~~~~~~~~~~

Release 3.0's excerpts that the path report feeds
(``runs/excerpts/hold_classes_*``, ``lockup_shift_*``) and the new port excerpts
(``port_func_slow.txt``, ``port_func_fast.txt``) come from the clean-clone run
``signoff-30``, made by ``make excerpts`` in its clone (after ``make check``,
whose floorplan log one excerpt quotes); the other excerpts in
``runs/excerpts`` stay those of run ``signoff-25``. Set against them, the
clone's other excerpts differ only in the verdict line (no lock to compare in a
clone, the record compared), the DRC decks' run times and the layout check's
count (460 checks against 459, none missed). Against ``signoff-25``'s
excerpts, the new script moves 16 figures by 1 ps: in each hold-class excerpt
two clock arrivals (0.867 to 0.866 and 0.868 to 0.867 ns) and two slacks
(0.023 to 0.024 and 0.026 to 0.027 ns), in the lockup excerpts the cfg_clk
arrivals (0.211 to 0.212, 20.488 to 20.487 ns), one hold slack (0.624 to 0.623
ns) and one setup slack (19.146 to 19.147 ns): the two timers' arrivals differ
in the last digit. The classes and every endpoint stay.

The older releases' sign-off runs are not made again by ``make signoff``, so
their excerpts stay as committed. ``make path-report-changes`` ran the new
script on the sign-off run folders that their excerpts name (in the project
folder, commit ``0ca9414``, 20 minutes with 4 threads) and wrote
``runs/path_report_changes.txt``, figure by figure. In short:

- Releases 1.0 to 2.1: in every hold-class and lockup excerpt a few clock
  arrivals and slacks move by 1 ps, for the same reason (1.0: 29 figures in four
  excerpts; 1.1: 27; 2.0 and 2.0.1: 17 each with the two lines below; 2.1: 21).
- Releases 2.0 and 2.0.1: ``m_axis_tdata[19]`` and ``m_axis_tuser[5]``, ranks 9
  and 10 at +0.100 ns of hold at fast, leave the ten worst: the new script gives
  them +0.148 and +0.149 ns, the sign-off's own figure for
  ``m_axis_tdata[19]`` being +0.148323 ns. Scan paths at +0.101 and +0.102 ns
  take their ranks, and the classes read "other 1, scan 9" where they read
  "other 1, port 2, scan 7". The 48 ps were the router's output budget
  reference (above).
- Release 2.1: rank 10 of the hold classes, ``bank_word[41]`` at +0.082 ns,
  becomes ``bank_word[367]`` at +0.083 ns, a tie broken the other way.
- Release 1.2: the paths through the metal-only change's nets. Every figure
  over 1 ps is a hold path from ``clk`` into a ``cfg_clk`` register:
  ``net1235`` (``coef_done`` to ``ack_level``) +16, +23 and +36 ps at fast,
  typical and slow; ``eco_18564_`` and ``mo_read_4`` (``coef_read_data[4]`` to
  ``read_data_hold[4]``) +2 to +5 ps. The worst setup and hold through the
  change move by 1 ps at most.
- The port agreement holds on every release's run: ``s_axis_tready`` within
  0.5 ps of the sign-off's slack at slow and at fast.

``scripts/excerpt_changes.py`` was seen to fail on a missing report
(``MISS: cannot read build/path_changes/none/paths/hold_func_fast.txt``).

The run records quote two figures that the new script gives otherwise: in
the record of release 1.0's hold closure (``runs/closure.rst``, Hold at the fast
corner) the worst port endpoint at fast was ``cfg_rdata[2]`` at 0.139 ns; timed
as the sign-off times it on the same layout (run ``signoff-26``'s folder) it has
+0.170 ns (the sign-off's own +0.169507 ns), and the worst port endpoint is
``scan_in[5]`` at +0.140 ns, as the record gives for the worst input port.

Clean clone
-----------

signoff-30
~~~~~~~~~~

``make signoff`` on a clean clone of commit ``0ca9414`` with an empty ``HOME``
(4,915 s, 82 minutes), exit 0:

- releases 1.0, 1.1, 1.2, 2.0, 2.1 and 3.0 rebuilt byte for byte, each final
  DEF checked against its committed hash (``eco/start.sha256``,
  ``eco/1_2/start.sha256``, ``grade/start.sha256``, ``grade/final_2_0.sha256``,
  ``grade/final_2_1.sha256`` and now ``grade/final_3_0.sha256``, whose check
  first failed on a copy with one byte changed);
- ``SIGNOFF PASS dongying_pcp_3_0: 31 passed; not applicable: lock, levels,
  faults``, the record compared and equal;
- the path reports with the port paths, ``s_axis_tready`` -0.2 ps from the
  sign-off at slow and -0.5 ps at fast, each agreement first failing on a copy
  10 ps off;
- the view checks of all seven releases passed, and the views of 2.1, 2.0.1,
  2.0, 1.2, 1.1 and 1.0 equal to the committed ones (3.0's in the sign-off's
  ``rebuilt`` check); the own checks, path classes, the netlists', floorplan
  table's and port classes' comparisons, the views' comparison and its probe,
  the chip-level trial and its probes, the bank's tests and proof passed.

Continuous integration passed on a clean clone of ``0ca9414`` with an empty
``HOME`` in 6 minutes 39 s, the refusal probe included.
