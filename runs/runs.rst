Runs
====

Each row is a run that decided something. Figures are at the slow corner
(1.08 V, 125 C, 5% derates) unless the column says otherwise. WNS and hold come
from the flow's own reports up to routing and from the sign-off command where the
stage says so. Overflow counts global-route edges over the adjusted capacity;
no edge exceeded the real track count in any run. Area is the standard-cell area
without fill; the six SRAMs add 1,156,763 um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold slow / fast (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - ``trial-lanes``
     - trial syntheses of the RTL at ``LANES`` 3 to 6 before the freeze, with
       the flow platform's SRAM Liberty (specification, Size and LANES)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``place-1``
     - placement, ideal clocks
     - +0.62
     - 0
     - not repaired
     - 0.099 (placement)
     - 
     - 486,071 (synthesis)
   * - ``cts-stock``
     - stock clock tree (scratch)
     - -0.08
     - -0.25
     - -0.56 / 
     - 
     - 
     - 
   * - ``cts-balance``
     - planned trunk, two passes
     - +0.91
     - 0
     - +0.224 / +0.040
     - 
     - 
     - 553,940
   * - ``cts-skew``
     - trunk, max skew 0.1 / 0.25 ns
     - +0.82
     - 0
     - +0.219 / +0.031
     - 
     - 
     - 558,777
   * - ``route-1``
     - detailed route
     - +0.79 (global-route estimate)
     - 0
     - / +0.04
     - 1,149 edges
     - 0
     - 561,851
   * - ``route-2``
     - final, SRAM read-data limit corrected
     - +1.132
     - 0
     - +0.213 / +0.057
     - 1,321 edges
     - 0
     - 557,155
   * - ``signoff-1``
     - whole sign-off
     - +1.081
     - 0
     - +0.220 / +0.045
     - 
     - 0, LVS clean
     - 557,160
   * - ``grid-50``
     - TopMetal1 pairs every 50 um, ECO reroute
     - +1.293
     - 0
     - +0.199 / +0.055
     - 1,732 edges
     - 0
     - 555,586
   * - ``signoff-3``
     - whole sign-off, no bench yet
     - +1.206
     - 0
     - / +0.033
     - 
     - 0, LVS clean
     - 555,586
   * - ``signoff-4``
     - whole sign-off with the bench, recorded
     - +1.206
     - 0
     - / +0.033
     - 
     - 0, LVS clean
     - 555,586
   * - ``signoff-5``
     - ``make signoff`` on a clean checkout: SIGNOFF PASS
     - +1.206
     - 0
     - +0.220 / +0.033
     - 
     - 0, LVS clean
     - 555,586
   * - ``signoff-6``
     - whole sign-off in the project folder, lock included: SIGNOFF PASS
     - +1.206
     - 0
     - +0.220 / +0.033
     - 
     - 0, LVS clean
     - 555,586
   * - ``signoff-7``
     - as ``signoff-6`` with the kit's extra DRC rules: SIGNOFF PASS
     - +1.206
     - 0
     - +0.220 / +0.033
     - 
     - 0 (main and extra rules), LVS clean
     - 555,586

   * - ``signoff-8``
     - whole sign-off in the project folder on the layout of commit ``d2fdc62``
       (kit SRAM Liberty, shift mode timed as one pair, port hold margin, frozen
       core, 2 ns slew): 29 checks passed, record failed (figures not yet
       recorded); the exceptions check noted a false path inside ``cfg_clk``
     - +1.234
     - 0
     - / +0.073
     - 
     - 0, LVS clean
     - 558,100
   * - ``vias-1``
     - separate build with the kit's via resistance (20 ohm) in estimates and
       extraction: flow skew 0.315 ns against 0.466 ns
     - +0.566 (flow)
     - 0
     - +0.147 / +0.040 (flow)
     - 
     - 
     - 
   * - ``timing-vias``
     - sign-off timing on the layout of ``vias-1``: the worst path an a22oi_1
       into 103 fF at 1.35 ns slew; skew 0.313 ns (slow)
     - +0.279
     - 0
     - / +0.095
     - 
     - 
     - 
   * - ``timing-slew``
     - slew repaired to 1 ns
     - +1.102
     - 0
     - / +0.090
     - 
     - 
     - 
   * - ``timing-pins``
     - pin centres 0.5 um inside the spans: one coefficient SRAM read-data pin
       at 99.95 fF (limit 64) through a load legalised behind the SRAM
     - +0.414
     - 0
     - / +0.071
     - 
     - electrical failed
     - 
   * - ``timing-sram``
     - that load back at the pin in the ECO, ECO fails on any Liberty limit
       (commit ``3fa0ca0``)
     - +0.624
     - 0
     - / +0.071
     - 
     - 
     - 565,173
   * - ``signoff-9``
     - whole sign-off in the project folder, lock and ``--record``, commit
       ``6fc9540``: SIGNOFF PASS, 30 checks
     - +0.624
     - 0
     - +0.220 / +0.071
     - 
     - 0 (main and extra rules), LVS clean
     - 565,173
   * - ``release-1``
     - ``--release`` in the project folder, commit ``14cbcb5``: SIGNOFF PASS,
       31 checks, nothing open
     - +0.624
     - 0
     - +0.220 / +0.071
     - 
     - 0 (main rules), LVS clean
     - 565,173
   * - ``signoff-10``
     - ``make signoff`` on a clean clone of commit ``14cbcb5``: SIGNOFF PASS,
       figures equal to ``signoff-9``
     - +0.624
     - 0
     - +0.220 / +0.071
     - 
     - 0 (main and extra rules), LVS clean
     - 565,173
   * - ``eco-1``
     - release 1.1 change order, stages 7 to 9 on the final 1.0 database
       (``runs/eco.rst``): 589 gates copied, 224 removed, 1,020 spare cells;
       sign-off timing of round 0, 1 and 2
     - +0.351
     - 0
     - +0.220 / +0.072
     - 
     - 
     - 584,182
   * - ``signoff-11``
     - whole sign-off of the ``eco-1`` layout in the project folder: every
       check passed but ``rebuilt`` (the abstract's antenna figures of
       ``scan_in[4]``, whose wire the router had moved) and ``record``
     - +0.351
     - 0
     - +0.220 / +0.072
     - 
     - 0 (main and extra rules), LVS clean
     - 584,182
   * - ``eco-2``
     - the change order with the port nets' wires held around routing: round 0
       -0.217, round 1 +0.212, round 2 +0.349 ns at sign-off; no port net
       rewired, the abstract equal to the 1.0 LEF
     - +0.349
     - 0
     - +0.220 / +0.072
     - 
     - 
     - 584,191
   * - ``signoff-12``
     - whole sign-off of release 1.1 (the ``eco-2`` layout) in the project
       folder, lock and ``--record``, commit ``ae26e92``: SIGNOFF PASS, 31
       checks, frozen and rebuilt among them
     - +0.349
     - 0
     - +0.220 / +0.072
     - 
     - 0 (main and extra rules), LVS clean
     - 584,191
   * - ``signoff-13``
     - whole sign-off of release 1.0 with its own configuration
       (``signoff/dongying_pcp_1_0.toml``) in the project folder, lock and
       ``--record``, commit ``2b0f22f``: SIGNOFF PASS, 30 checks, figures equal
       to ``signoff-9``
     - +0.624
     - 0
     - +0.220 / +0.071
     - 
     - 0 (main and extra rules), LVS clean
     - 565,173
   * - ``release-1.1``
     - ``--release`` of release 1.1 in the project folder, commit ``2b0f22f``:
       SIGNOFF PASS, 32 checks, nothing open
     - +0.349
     - 0
     - +0.220 / +0.072
     - 
     - 0 (main rules), LVS clean
     - 584,191
   * - ``signoff-14``
     - ``make signoff`` on a clean clone of commit ``2b0f22f``: SIGNOFF PASS,
       31 checks; DEFs, abstract and models byte for byte those of the project
       folder, figures equal to ``signoff-12``
     - +0.349
     - 0
     - +0.220 / +0.072
     - 
     - 0 (main and extra rules), LVS clean
     - 584,191
   * - ``mo-1``
     - release 1.2 metal-only change (stages 10 and 11 and the sign-off timing
       round ``mo_round_0``), commit ``f3b1620``: 8 spare cells wired, 27 nets
       rewired on Metal1 to Metal3, no cell changed; the nearest chain hop
       failed in the router, the next one passed (``runs/metal_fix.rst``)
     - +0.313
     - 0
     - +0.215 / +0.007 (shift, before ``constraints/shift_1_2.sdc``)
     - 
     - router 0
     - 584,191
   * - ``signoff-15``
     - whole sign-off of release 1.1 with its configuration after its models
       moved to ``views/release_1_1``, project folder, lock and ``--record``,
       files of commit ``0876967``: SIGNOFF PASS, 31 checks, figures equal to
       ``signoff-12``
     - +0.349
     - 0
     - +0.220 / +0.072
     - 
     - 0 (main and extra rules), LVS clean
     - 584,191
   * - ``signoff-16``
     - whole sign-off of release 1.2 in the project folder, lock and
       ``--record``, commit ``ab3a267``: SIGNOFF PASS, 31 checks, frozen (base
       layers, pins, pin order, outline, Via3 to TopMetal2) and rebuilt among
       them
     - +0.313
     - 0
     - +0.215 / +0.072
     - 
     - 0 (main and extra rules), LVS clean
     - 584,191
   * - ``signoff-17``
     - ``make signoff`` on a clean clone of commit ``d2153e3``: releases 1.0,
       1.1 and 1.2 rebuilt, SIGNOFF PASS, 31 checks; DEFs, abstract, models and
       chain orders byte for byte those of the project folder, views of all
       three releases equal to the committed ones
     - +0.313
     - 0
     - +0.215 / +0.072
     - 
     - 0 (main and extra rules), LVS clean
     - 584,191
   * - ``release-1.2``
     - ``--release`` of release 1.2 in the project folder, commit ``34d5710``:
       SIGNOFF PASS, 32 checks, nothing open
     - +0.313
     - 0
     - +0.215 / +0.072
     - 
     - 0 (main rules), LVS clean
     - 584,191
   * - ``signoff-18``
     - ``make signoff`` on a clean clone of commit ``34d5710``: releases 1.0,
       1.1 and 1.2 rebuilt, SIGNOFF PASS, 31 checks; DEFs, abstract, models and
       chain orders byte for byte those of the project folder, views of all
       three releases equal to the committed ones
     - +0.313
     - 0
     - +0.215 / +0.072
     - 
     - 0 (main and extra rules), LVS clean
     - 584,191
   * - ``g20-trial``
     - release 2.0 trial: the 1.2 RTL at 8.69 ns through the grade's flow to
       the final stage, then sign-off's timing checks (``runs/grade.rst``)
     - +0.440 (sign-off +0.440)
     - 0
     - +0.191 / +0.045 (sign-off hold +0.077)
     - 158 edges over adjusted capacity, none over the tracks
     - 0
     - 570,166
   * - ``g20-judge-base``, ``-coef``, ``-fft``, ``-lane``, ``-all``
     - release 2.0: synthesis and placement of the 1.2 RTL, of each RTL change
       alone and of all three (``runs/grade.rst``)
     - +0.404, +0.404, +0.404, +0.023, +0.306 (placed)
     - 0
     - not repaired
     - 
     - 
     - 27,370 to 27,729 cells synthesized
   * - ``g20-1``
     - release 2.0 layout of the grade's RTL, commit ``358ad1c``; pins moved
       by the pin placer
     - +0.397 (sign-off +0.394)
     - 0
     - +0.240 / +0.022 (sign-off hold +0.079)
     - 
     - 0
     - 613,333
   * - ``g20-2``
     - pins from release 1.2, commit ``c50c644``; view check missed by 3 ps on
       ``s_axis_tvalid``
     - +0.460
     - 0
     - +0.216 / +0.002
     - 
     - 0
     - 605,503
   * - ``g20-3``
     - port buffers held at the pins, commit ``cebd3a9``: the signed-off layout
       of release 2.0
     - +0.433
     - 0
     - +0.235 / +0.036
     - 197 edges over adjusted capacity, none over the tracks
     - 0
     - 615,379
   * - ``signoff-19``
     - whole sign-off of release 2.0 with the lock and ``--record`` on the
       layout of ``g20-3``, then the own checks
     - +0.429
     - 0
     - +0.227 / +0.082
     - 
     - 0 (main and extra rules), LVS clean
     - 615,379
   * - ``release-2.0``
     - ``--release`` on the files of commit ``adfc961``: SIGNOFF PASS, 32
       checks, nothing open, record equal
     - +0.429
     - 0
     - +0.227 / +0.082
     - 
     - 0, LVS clean
     - 615,379
   * - ``signoff-20``
     - ``make signoff`` on a clean clone of ``adfc961`` (42 minutes): releases
       1.0, 1.1 and 1.2 rebuilt byte for byte and release 2.0 built, SIGNOFF
       PASS, 31 checks; DEFs, views and chain orders those of the project
       folder, views of 1.2, 1.1 and 1.0 equal to the committed ones
     - +0.429
     - 0
     - +0.227 / +0.082
     - 
     - 0 (main and extra rules), LVS clean
     - 615,379
   * - ``grade-checks-1``
     - ``make grade-checks`` (release 2.0's RTL changes against their bad
       inputs, ``runs/grade.rst``): all five pass, 4 min 10 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``repair-study-1``
     - ``make repair-study`` on a copy of release 2.0's clock-tree database
       (``runs/repair_2_0.rst``): global routes byte for byte as 2.0's; before
       repair -0.145 ns (lane product), routed without repair +0.418
     - -0.145 (global route, before repair)
     - 
     - 
     - 
     - 
     - 
   * - ``signoff-21``
     - whole sign-off of release 2.0.1 with the lock and ``--record`` on the
       files of commit ``fc4aaf9`` (release 2.0's layout, the revised
       abstract): 30 checks passed; ``frozen`` stopped, its start being the
       final layout itself (then a ``tool:`` row); own checks all pass
     - +0.429
     - 0
     - +0.227 / +0.082
     - 
     - 0 (main and extra rules), LVS clean
     - 615,379
   * - ``trial-1``
     - chip-level trial of the abstracts (``runs/chip_trial.rst``): 2.0.1
       routed clean, 315 of 315 TopVia2 feeds per net and instance,
       connectivity 348 of 348, no DRC marker in the bands and top metals;
       2.0's abstract 0 valid feeds; shifted-pin copies fail the connectivity
       check
     - 
     - 
     - 
     - 
     - 0 (trial die)
     - 
   * - ``power-states-1``
     - the sign-off's power check on each operating state
       (``runs/power_2_0_1.rst``): one frame 19.55 mW, continuous 40 taps
       32.99 mW (36.14 over the two parts of a period), 1 tap 24.37, idle
       3.03, reset 3.01 (typical)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``release-2.0.1``
     - ``--release`` on the files of commit ``380717f``: ``SIGNOFF FAIL``, 31
       checks passed, record equal (20 figures); only ``frozen`` failed, with
       its ``tool:`` row, since the release bars let nothing stay open
     - +0.429
     - 0
     - +0.227 / +0.082
     - 
     - 0, LVS clean
     - 615,379
   * - ``signoff-22``
     - ``make signoff`` on a clean clone of ``380717f`` with an empty ``HOME``
       (52 minutes): releases 1.0, 1.1, 1.2 and 2.0 rebuilt byte for byte
       (each final DEF equal to the project folder's), release 2.0.1's views
       equal to the project folder's; ``SIGNOFF OPEN`` with 30 checks passed
       and only ``frozen`` open (its ``tool:`` row), record equal; the own
       checks, ``compare-views``, ``abstract-probe``, the trial and its probes
       passed; views of 2.0, 1.2, 1.1 and 1.0 equal to the committed ones
     - +0.429
     - 0
     - +0.227 / +0.082
     - 
     - 0 (main and extra rules), LVS clean
     - 615,379
   * - ``release-2.0.1-2``
     - ``--release`` on the files of commit ``eb60156``, where release 2.0.1
       took release 2.0's ``[frozen]`` table (13 minutes): ``SIGNOFF PASS``,
       32 checks passed, nothing open, record equal (20 figures)
     - +0.429
     - 0
     - +0.227 / +0.082
     - 
     - 0 (main and extra rules), LVS clean
     - 615,379
   * - ``t21-b`` to ``t21-n11``
     - trial layouts of release 2.1 (``runs/power_recovery_2_1.rst``), each a
       whole run of the layout stages measured by the sign-off's power check:
       16.91 mW (``t21-b``) to 15.35 mW (``t21-p``, skew 1.185 ns), 15.74 mW on
       the committed settings; the clock's skew, slew and SRAM leads, the view
       check and the layout check judged on each
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``signoff-23``
     - the whole sign-off of release 2.1 with the lock and ``--record`` (files
       of commit ``8604eb6``, 35 minutes): ``SIGNOFF PASS``, 31 checks passed,
       15.74 mW (goal at most 16.0), 18 figures recorded; mutants 86.7% with
       four survivors in the bank, each failing an own test; own checks passed
       (skew 0.491 ns at slow)
     - +0.412
     - 0
     - +0.272 / +0.064
     - 16 gcells one track over (global routing)
     - 0 (main and extra rules), LVS clean
     - 688,376
   * - ``trial-2``
     - chip-level trial on release 2.1's abstract and GDS
       (``runs/chip_trial.rst``, Release 2.1): routed clean, 315 of 315 TopVia2
       feeds per net and instance, 348 of 348 pins joined, no DRC marker in
       the bands and top metals; probes fail as they must
     - 
     - 
     - 
     - 
     - 0 (trial die)
     - 
   * - ``power-states-2``
     - the sign-off's power check on each operating state of release 2.1
       (``runs/power_2_1.rst``): one frame 15.74 mW, continuous 40 taps
       23.49 mW (26.58 over the two parts of a period), 1 tap 22.57, idle 2.72,
       reset 2.70 (typical); budget 26.6 mW, 53.2 mW for two
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``release-2.1``
     - ``--release`` on the files of commit ``6e86969`` (15 minutes): ``SIGNOFF
       PASS``, 32 checks passed, nothing open, record equal (20 figures)
     - +0.412
     - 0
     - +0.272 / +0.064
     - 
     - 0, LVS clean
     - 688,376
   * - ``signoff-24``
     - ``make signoff`` on a clean clone of ``6e86969`` with an empty ``HOME``
       (74 minutes): releases 1.0, 1.1, 1.2, 2.0 and 2.1 rebuilt byte for byte,
       2.0.1's views and those of 2.0, 1.2, 1.1 and 1.0 equal to the committed
       ones; ``SIGNOFF PASS`` for 2.1 with 31 checks passed and the record
       equal; own checks, path classes, the views' comparison, the trial and
       its probes, the bank's tests and proof passed
     - +0.412
     - 0
     - +0.272 / +0.064
     - 
     - 0 (main and extra rules), LVS clean
     - 688,376
   * - ``power-states-3``
     - the sign-off's power check on release 2.1's 1-tap state over the two
       parts of its period (``runs/power_2_1.rst``): 24.68 mW, 33.60 mW with the
       project's own SRAM estimate; the chip's planning figure 33.6 mW for one
       instance, 67.2 mW for two (own estimate)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``t30-a`` to ``t30-f``
     - release 3.0's floorplan trials, each a whole run of the layout stages
       judged at global routing (``runs/floorplan_3_0.rst``); ``t30-e`` is the
       arrangement taken
     - +0.170 to +0.459
     - 0
     - 
     - 373 to 1,292
     - 0
     - 
   * - ``signoff-25``
     - the whole sign-off of release 3.0 with the lock and ``--record`` (files
       of commit ``4b09680``, 26 minutes): ``SIGNOFF PASS``, 31 checks passed,
       15.86 mW (goal at most 16.0), 18 figures recorded; own checks passed
       (skew 0.534 ns at slow)
     - +0.437
     - 0
     - +0.072 / +0.016
     - 564 (global routing)
     - 0 (main and extra rules), LVS clean
     - 675,006
   * - ``trial-3``
     - chip-level trial on release 3.0's abstract and GDS
       (``runs/chip_trial.rst``, Release 3.0): routed clean, 234 of 234 TopVia2
       feeds per net and instance, 348 of 348 pins joined, no DRC marker in the
       bands and top metals; probes fail as they must
     - 
     - 
     - 
     - 
     - 0 (trial die)
     - 
   * - ``power-states-4``
     - the sign-off's power check on each operating state of release 3.0
       (``runs/power_3_0.rst``): one frame 15.86 mW, continuous 40 taps 23.46
       mW (26.47 over the two parts of a period), 1 tap 23.08 (25.34 over the
       two parts of a period), idle 3.24, reset 3.22 (typical)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``release-3.0``
     - ``--release`` on the files of commit ``92e4d5b`` (23 minutes): ``SIGNOFF
       PASS``, 32 checks passed, nothing open, record equal (20 figures)
     - +0.437
     - 0
     - +0.072 / +0.016
     - 
     - 0, LVS clean
     - 675,006
   * - ``signoff-26``
     - the whole sign-off of release 1.0 on its layout in the project folder
       (files of commit ``92e4d5b``, 40 minutes), for its report excerpts:
       ``SIGNOFF PASS``, 31 checks passed, record equal
     - 
     - 
     - 
     - 
     - 0 (main and extra rules), LVS clean
     - 
   * - ``signoff-27``
     - the whole sign-off of release 1.1 on its layout in the project folder
       (files of commit ``92e4d5b``, 38 minutes), for its report excerpts:
       ``SIGNOFF PASS``, 32 checks passed, record equal
     - 
     - 
     - 
     - 
     - 0 (main and extra rules), LVS clean
     - 
   * - ``signoff-28``
     - ``make signoff`` on a clean clone of ``92e4d5b`` with an empty ``HOME``
       (82 minutes): releases 1.0, 1.1, 1.2, 2.0 and 2.1 rebuilt byte for byte
       (1.2's and 2.0's hashes checked in the clone afterwards), the views of
       2.1, 2.0.1, 2.0, 1.2, 1.1 and 1.0 equal to the committed ones; release
       3.0's final DEF equal to the project folder's, ``SIGNOFF PASS`` with 31
       checks passed and the record equal; own checks, path classes, the
       netlists' and floorplan table's comparisons, the views' comparison,
       the trial and its probes, the bank's tests and proof passed
     - +0.437
     - 0
     - +0.072 / +0.016
     - 564 (global routing)
     - 0 (main and extra rules), LVS clean
     - 675,006
   * - ``density-3-0``
     - the kit's density rules on release 3.0's final GDS, variant
       configuration ``signoff/dongying_pcp_3_0_density.toml``, ``--only drc``
       (``make density-3-0``, 27 minutes; ``runs/excerpts/density.txt``):
       ``SIGNOFF FAIL`` on 12 density rules, 45 markers (the global minimums of
       Activ, Metal1 to Metal5, TopMetal1 and TopMetal2; the windowed minimums
       of Metal2 to Metal5); main and extra rules clean (integration notes,
       Fill and density)
     - 
     - 
     - 
     - 
     - 45 (density rules only)
     - 
   * - ``trial-4``
     - run ``trial-3`` and ``make compare-views-3-0`` again on the released
       views (files of commit ``a045005``, views equal to ``views/``):
       every figure equal to run ``trial-3``'s (``runs/chip_trial.rst``,
       Release 3.0)
     - 
     - 
     - 
     - 
     - 0 (trial die)
     - 
   * - ``signoff-29``
     - ``make signoff`` on a clean clone of ``1e182a1`` (the hand-off documents)
       with an empty ``HOME`` (80 minutes): releases 1.0, 1.1, 1.2, 2.0 and 2.1
       rebuilt byte for byte (each final DEF checked against its recorded
       hash), the view checks of all seven releases passed on the new
       integration notes, the views of 2.1, 2.0.1, 2.0, 1.2, 1.1 and 1.0 equal
       to the committed ones; release 3.0's final DEF equal to the project
       folder's, ``SIGNOFF PASS`` with 31 checks passed and the record equal;
       own checks, path classes, the netlists', floorplan table's and port
       classes' comparisons, the views' comparison, the trial and its probes,
       the bank's tests and proof passed
     - +0.437
     - 0
     - +0.072 / +0.016
     - 564 (global routing)
     - 0 (main and extra rules), LVS clean
     - 675,006
   * - ``listing-1``
     - the release listing of all seven releases, alone and as a sub-make of
       3.0, on the files of commit ``47abb33`` and again on those of
       ``0681f62``, with every release's settings moved into ``mk/releases/``:
       the fourteen listings equal byte for byte, the comparison first failing
       on a copy with one setting changed (``runs/flow_maintenance.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``refusals-1``
     - ``make refusal-probe`` on the files of commit ``ff18ca4``: 27 targets
       refused under a release that they do not serve, nothing built; seen to
       fail once with one refusal taken out (``runs/flow_maintenance.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``paths-1``
     - the path report's port-path offset on release 3.0's final layout with
       ``signoff-25``'s parasitics: the router's timer took the output budget
       from the reference register's early arrival with a reconvergence credit
       (117.5 ps) and chose another register (18.7 ps); the script in openroad
       on the run's own database: ``s_axis_tready`` within 0.5 ps of the
       sign-off at slow and fast; ``make path-report-changes`` on the older
       releases' runs (``runs/path_report_changes.txt``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``signoff-30``
     - ``make signoff`` on a clean clone of ``0ca9414`` (the flow maintenance)
       with an empty ``HOME`` (82 minutes): releases 1.0, 1.1, 1.2, 2.0, 2.1 and
       3.0 rebuilt byte for byte, each final DEF checked against its committed
       hash (3.0's for the first time); ``SIGNOFF PASS`` with 31 checks passed
       and the record equal; the path reports with ``s_axis_tready`` within
       0.5 ps of the sign-off; the view checks of all seven releases passed and
       the views of 2.1 to 1.0 equal to the committed ones; own checks, path
       classes, comparisons, trial, probes, the bank's tests and proof passed
     - +0.437
     - 0
     - +0.072 / +0.016
     - 564 (global routing)
     - 0 (main and extra rules), LVS clean
     - 675,006

The records of these runs are in this folder, one file a stage.
