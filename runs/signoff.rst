Sign-off runs
=============

Runs ``signoff-1`` to ``signoff-3`` were whole runs of the sign-off command on the
routed layout before the bench was in ``design.json``; run ``signoff-4`` was the
first with the bench, on the layout of commit ``eb89a3c``, and wrote
``runs/signoff.csv`` (``--record``).

signoff-1 and signoff-2
-----------------------

The first run failed rtl, structure, crossings and equiv because Yosys refused
the final netlist ("Cannot add cell `\clock_east' because a signal with the same
name was already created"): the hand-built clock buffers had the names of their
nets. It also failed parasitics on 77 input nets ("no or partial parasitics"),
whose antenna diodes were named after the port with its brackets
(``cfg_addr[0]_diode``), which the SPEF reader takes as a bus bit. Buffers are
now named ``NET_buffer`` and diodes ``cfg_addr_0_diode``; the second run passed
those checks.

signoff-4
---------

Every check passed its items. The failures below were the rows of
``signoff/pending`` that were written before the bench existed ("nothing fails
under the pending row ...: remove the row"); the rows were removed after this run.

::

    PASS  slack        39 of 39 items passed, 100 s
    PASS  clocks       16 of 16 items passed, 148 s
    PASS  routing      6 of 6 items passed, 417 s
    PASS  lvs          11 of 11 items passed, 594 s
    PASS  drc          3 of 3 items passed, 607 s
    FAIL  ir           2 of 3 items passed, 432 s
            fail pending/*: nothing fails under the pending row dongying_pcp:ir: remove the row
    figures: bench_lanes=4 bench_range_period_cycles=10 bench_spectrum_period_cycles=304
    synth_cells=27405 power_mw=16.932 period_ns=9.71 setup_slack_ns=1.2064 hold_slack_ns=0.03262

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack (func, slow)
     - +1.206 ns
   * - hold slack (func, fast)
     - +0.033 ns
   * - clock latency (mean, slow) and skew
     - 1.776 ns, 0.328 ns
   * - port skew, clock slew
     - 0.151 ns, 71 ps
   * - power (typical corner, workload)
     - 16.9 mW, of which 4.6 mW in the SRAMs and 3.2 mW in the clock
   * - static drop, VDD and VSS
     - 0.024% and 0.027% (limit 3%)
   * - coverage, lines and branches
     - 100% (770 lines, 349 branches)
   * - mutants, all and control
     - 30 of 30, 20 of 20
   * - placed cells, utilization
     - 32,746, 55.3%

The drop is fed at the 315 points a net where the chip's TopMetal2 straps, a VDD
and a VSS strap every 200 um each, cross the block's TopMetal1 straps (see the
integration notes). The kit's extra DRC rules and the density rules were not run
(``[decks] extra_rules = false``, as a release of over 10,000 cells also does).

The project's own checks on the same layout (``make own_checks``) passed:
insertion delay 1.67 to 2.04 ns and skew 0.367 ns at slow (0.274 ns typical,
0.200 ns fast), starting utilization 53.02% and final 55.29%, window area ratio
1.103 and read-path slack +3.04 ns, no TopMetal2 shape, all eight chains flushed
(513 and 514 flops), and no unknown control output after both resets. The first
scan flush on the routed netlist failed ("chain 7 stops after 285 flops") because
the chain tracer did not pass hold delay cells that repair had put into the
chain; the tracer now passes them.

signoff-5
---------

``make signoff`` on a clean checkout of commit ``1f63030``, with ``signoff/pending``
removed, rebuilt synthesis, layout, GDS and hand-off views in about two minutes
and ran the whole sign-off and the project's own checks (12 minutes in all)::

    PASS  slack        39 of 39 items passed, 86 s
    PASS  gatesim      20 of 20 items passed, 146 s
    PASS  power        4 of 4 items passed, 276 s
    PASS  ir           2 of 2 items passed, 413 s
    PASS  lvs          11 of 11 items passed, 589 s
    PASS  drc          3 of 3 items passed, 603 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dongying_pcp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check was not applicable there because that checkout had no locked
limits beside it; in the project's own folder it passes. The layout and every
figure were the same as in ``signoff-4`` (the record check compares them within
2%), and every own check passed with the figures given above.

signoff-6
---------

The same whole run in the project's own folder at commit ``41099e4``, where the
locked limits stand beside it::

    PASS  lock         2 of 2 items passed
    PASS  lvs          11 of 11 items passed, 621 s
    PASS  drc          3 of 3 items passed, 640 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dongying_pcp: 30 passed; not applicable: frozen, rebuilt, levels, faults

signoff-7
---------

Runs up to ``signoff-6`` left out the kit's extra DRC rules, as a release of
over 10,000 cells does. A drc run with them on (23 minutes) found nothing, so
the configuration now sets ``[decks] extra_rules = true``, and the whole run on
the files of commit ``41ce02a`` passed in 25 minutes::

    PASS  lvs          11 of 11 items passed, 655 s
    PASS  drc          3 of 3 items passed, 1492 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dongying_pcp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The density rules were not run; the block has no metal fill.

signoff-8
---------

The whole run in the project folder on the layout of commit ``d2fdc62``, after
the closure milestone's first changes (the kit's SRAM Liberty, shift mode timed
as one pair, port hold margin, frozen core). Every check passed its items but
``record``, whose figures had not yet been written again; its exceptions check
noted a false path inside one clock in the shift constraints, which commit
``c6ae262`` removed. The own checks after it read a clock skew of 0.536 ns at
slow, which led to the kit's via resistances in the layout (``runs/closure.rst``).

signoff-9
---------

The whole run in the project folder with the lock and ``--record`` on the files
of commit ``6fc9540``: ``SIGNOFF PASS`` with 30 checks passed, among them
``rebuilt`` for the committed views. Its lines and figures are in
``runs/closure.rst``, and short excerpts of its reports in ``runs/release_1_0/excerpts/``.

LVS extraction warnings
-----------------------

The LVS extraction log of the release 1.0 run (``signoff-9``) holds 88 warnings
that two ports are electrically shorted, and a count of 400 further warnings;
none is a short. The extraction places a uniquely named text on every pin shape
of the top cell and treats each such shape as a separate port. The VDD and VSS
pins each have 45 pin shapes, one on every 4 um TopMetal1 stripe (VDD at
x = 16.2 um plus multiples of 50 um, VSS 10 um east of each), and the power grid
joins the stripes of each supply, which gives 44 warnings per supply. The VDD and
VSS groups stay apart, and LVS reports no short, open or port fault over the
176 ports. The 400 counted warnings, 200 for each SRAM size, state that the
labels ``VDD!``, ``VSS!`` and ``VDDARRAY!`` lie on more than one unconnected
shape: LVS treats the SRAMs as black boxes that hold only their pin shapes, so
the 68 ``VDD!``, 68 ``VSS!`` and 64 ``VDDARRAY!`` Metal4 straps of each SRAM
are not joined inside that view. In the layout every strap of all six SRAMs has
Via4 cuts to the block's grid. The warnings follow from supply pins with
several shapes and from black-box macros, and the layout needs no change. This
was read from the run's extraction log and its copy of the layout, with the
positions checked in the GDS (for example the VDD text at 16.2, 706.86 um and
the probe at 66.2, 706.86 um on the next VDD stripe) and the two SRAM views
extracted alone, which gave exactly 200 and 200 such warnings.
