Closure: true constraints and reasons, current figures
======================================================

This record covers the closure milestone: the constraints and exception reasons
made true of what the chip team will check, the figures of the documents brought
to the frozen outline, the worst hold endpoints at fast recorded by class, and
the whole sign-off with the frozen outline among the locked goals. The layout
is that of commit ``6fc9540``; run ``signoff-9`` signed it off in the project
folder with ``--record``, and run ``signoff-10`` rebuilt it from a clean
checkout (``runs/release.rst``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Before (run ``signoff-7``, commit ``41ce02a``)
     - After (run ``signoff-9``, commit ``6fc9540``)
   * - shift mode: exceptions between ``clk`` and ``cfg_clk``
     - both clocks whole: ``set_max_delay 20`` each way and
       ``set_false_path -hold`` each way
     - none between the clocks as a whole; two exceptions each way on named
       pins (a 20 ns bound and no hold on the 291 functional crossing
       endpoints, see below)
   * - shift mode: lockup latch paths
     - bounded by 20 ns, hold not checked
     - setup and hold checked at every corner: out of the latches at least
       16.98 ns of setup and 20.08 ns of hold at slow, 18.36 ns and 19.86 ns
       at fast
   * - exceptions in all modes, endpoints they cover
     - 20, 2,034
     - 20, 2,030
   * - SRAM read-data load limit
     - a build copy of the flow platform's SRAM Liberty edited from 6.4e-14
       to 0.064 pF; ``set_max_capacitance 0.064`` in both SDC files; a
       ``[[timing.macro_pin]]`` entry for the read-data pins of the six SRAMs
     - the kit's own SRAM Liberty (0.064 pF) in synthesis, layout, views and
       own checks; no SDC limit and no ``[[timing.macro_pin]]`` entry
   * - worst SRAM read-data load (slow)
     - under 64 fF, held by the SDC's limit
     - 36.86 fF of Liberty's 64 fF (``u_coef_mem.gen_sram[1]``, ``A_DOUT[35]``)
   * - ten worst hold endpoints at fast
     - all ten port class, ``s_axis_tdata`` into ``u_in.skid``, 32 to 46 ps
     - nine scan class and one other, 71 to 100 ps; worst port endpoint
       139 ps (140 ps, ``scan_in[5]``, timed as the sign-off times it; see
       Hold at the fast corner)
   * - hold slack (func, fast)
     - +0.033 ns
     - +0.071 ns
   * - setup slack (func, slow)
     - +1.206 ns
     - +0.624 ns

1. Scan shift timed as one synchronous pair
-------------------------------------------

``constraints/shift.sdc`` now times ``clk`` and ``cfg_clk``, both from the tester
clock in phase at 40 ns, as a synchronous pair, with no exception between them
as a whole. A timer session on the routed layout with the new constraints and
the sign-off's fast parasitics listed every path between the clocks, endpoint
by endpoint:

.. list-table:: Paths between the clocks in shift mode
   :header-rows: 1

   * - From, to
     - Endpoints
     - Kind
     - Constraint
   * - ``cfg_clk`` to ``clk``
     - 1
     - ``scan_lockup_0_2`` into the ``SCD`` of the first ``clk`` flop after
       the ``cfg_clk`` flops
     - timed, setup and hold
   * - ``clk`` to ``cfg_clk``
     - 1
     - ``scan_lockup_0_1`` into the ``SCD`` of the first ``cfg_clk`` flop
     - timed, setup and hold
   * - ``cfg_clk`` to ``clk``
     - 246 ``D`` and 12 clock gate ``GATE`` pins
     - the register port's request level, held write flag, address and write
       data into ``u_regs``, the request synchronizer and the ``clk`` flops of
       ``u_cfg_port``
     - 20 ns bound, no hold, by their own pins
   * - ``clk`` to ``cfg_clk``
     - 33 ``D`` pins
     - the acknowledge level and the held read data into the acknowledge
       synchronizer and ``cfg_rdata``
     - 20 ns bound, no hold, by their own pins

The functional crossings remain timed in shift mode because the scan flops'
check arcs carry no condition on the scan enable, although ``scan_en`` = 1
makes every flop take ``SCD`` and opens every clock gate. With no exception on
them, their hold read -0.360 ns at fast (``cfg_clk``'s tree is about 0.5 ns
shorter than ``clk``'s). They are constrained by their own pins: the ``CLK``
pins of the ``cfg_clk`` sources and the named ``D`` and ``GATE`` pins of the
``clk`` receivers, and the reverse, each with ``set_max_delay
-ignore_clock_latency 20.0`` and ``set_false_path -hold``. The first version of
the receivers named every ``D`` pin of ``u_cfg_port``, ``cfg_clk`` flops
among them; run ``signoff-8`` noted a false path inside one clock there, and the
receivers were then named one by one (commit ``c6ae262``), after which the 36
paths from the same sources inside their own clock each way are timed normally.
The crossing entry of the lockup latches in the sign-off configuration now says
that the clocks are timed as one pair and the hold is checked.

Lockup latch paths, shift mode (``make path_reports``, parasitics of run
``signoff-9``; slack and clock arrival in ns, the latch's ``GATE_N`` arrival as
its rising edge, which closes it):

.. list-table::
   :header-rows: 1

   * - Path
     - Corner
     - Setup
     - Hold
     - Launch clock arrival
     - Capture clock arrival
   * - ``clk`` flop to ``scan_lockup_0_1``
     - slow
     - 19.332
     - 0.379
     - 1.881 (``clk``)
     - 1.865 (``clk``, latch)
   * - ``scan_lockup_0_1`` to ``cfg_clk`` flop
     - slow
     - 16.975
     - 21.866
     - 1.865 (``clk``, latch)
     - 0.713 (``cfg_clk``)
   * - ``cfg_clk`` flop to ``scan_lockup_0_2``
     - slow
     - 18.868
     - 0.505
     - 0.737 (``cfg_clk``)
     - 0.727 (``cfg_clk``, latch)
   * - ``scan_lockup_0_2`` to ``clk`` flop
     - slow
     - 19.004
     - 20.082
     - 0.727 (``cfg_clk``, latch)
     - 1.870 (``clk``)
   * - ``clk`` flop to ``scan_lockup_0_1``
     - fast
     - 19.543
     - 0.130
     - 0.843
     - 0.833
   * - ``scan_lockup_0_1`` to ``cfg_clk`` flop
     - fast
     - 18.359
     - 20.775
     - 0.833
     - 0.312
   * - ``cfg_clk`` flop to ``scan_lockup_0_2``
     - fast
     - 19.178
     - 0.165
     - 0.329
     - 0.322
   * - ``scan_lockup_0_2`` to ``clk`` flop
     - fast
     - 19.555
     - 19.861
     - 0.322
     - 0.858

The full paths are in ``runs/release_1_0/excerpts/lockup_shift_slow.txt`` and
``lockup_shift_fast.txt``. ``scripts/path_report.tcl`` was seen to fail on a bad
input: asked for the lockup paths in functional mode, where the crossing
exceptions remove their hold check, it stopped with ``path_report: no min path
out scan_lockup_0_1``.

2. SRAM read-data load limit
----------------------------

The flow platform's copy of the SRAM Liberty
(``platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_*_c2_bm_bist_*.lib``) gives the bus
``A_DOUT`` ``max_capacitance : "6.4e-14"``; the kit's own files (``sg13g2_sram``,
``libs.ref``, all three corners of both SRAMs) give ``0.064``, in pF. Synthesis,
layout, the views and the own checks now read the kit's own files, and the
edited copy is gone. No tool of the project reads the platform's copy any more;
the sign-off command reads it but corrects the value itself (its own copy holds
``0.064``), so neither ``set_max_capacitance`` nor ``[[timing.macro_pin]]`` is
needed, and both were removed. Synthesis of the frozen RTL with the kit's files
gives 27,218 standard cells, where the platform's copy gave 27,405.

3. Figures
----------

``doc/plan.rst`` (Size and LANES, Floorplan, Clock tree, Power grid) and
``doc/integration.rst`` give the frozen outline, a die of 2,246.40 x 1,413.72 um
and a core of 2,226.24 x 1,391.04 um, and every measured figure names its run.
The floorplan now takes the frozen core instead of sizing it from utilization:
the smaller netlist of the kit's SRAM Liberty had made the core one site column
narrower (2,225.76 um), which the layout check caught. Its message now states
both outlines (``MISS: die measured 2246.40 x 1413.72 um, frozen 2246.00 x
1413.72 um`` on a copy of the check with a wrong frozen width). The placed cell
count, 33,690, holds 957 tie cells, 952 of them one for each tied SRAM input;
without them it is 32,733.

4. Hold at the fast corner
--------------------------

``make path_reports`` lists the ten worst hold endpoints at fast in each mode,
by class: SRAM inputs, scan chain (``SCD`` and lockup latches), port registers
(from an input port or into an output port) and other.

Before (layout of run ``signoff-7``): all ten were port registers,
``s_axis_tdata`` into ``u_in.skid``, at 32 to 46 ps; the first other endpoint
came at 70 ps. The cause was in the flow: hold repair gave every endpoint the
same 30 ps margin, and a register that takes an input port meets data that the
budget lets change 0 ns after the mean clock arrival, so the chip's own tree
balance error comes straight off that margin. The layout now gives the clock
pins of the registers that take an input port 0.1 ns more hold uncertainty, as
it already did for the SRAM inputs.

After (run ``signoff-9``, ``runs/release_1_0/excerpts/hold_classes_func_fast.txt``):

.. list-table::
   :header-rows: 1

   * - Rank
     - Slack (ns)
     - Class
     - Endpoint
     - From
   * - 1
     - 0.071
     - scan
     - ``u_window/gen_entry[32].value[1]/SCD``
     - ``u_in.sample_q[3]``
   * - 2
     - 0.083
     - scan
     - ``u_window/gen_entry[33].value[17]/SCD``
     - ``u_in.sample_i[10]``
   * - 3
     - 0.084
     - scan
     - ``u_window/gen_entry[32].value[17]/SCD``
     - ``u_in.head[14]``
   * - 4
     - 0.086
     - scan
     - ``u_ct_mem.engine_read_data0[36]/SCD``
     - ``u_ct_mem.gen_sram[2].sram_address[6]``
   * - 5
     - 0.091
     - scan
     - ``u_ct_wr.frame_gates[6]/SCD``
     - ``u_combine.range_frame_gates[6]``
   * - 6
     - 0.093
     - scan
     - ``u_ct_mem.engine_read_data0[45]/SCD``
     - ``u_ct_mem.gen_sram[2].sram_address[5]``
   * - 7
     - 0.094
     - other
     - ``u_ct_wr.frame_gates[6]/D``
     - ``u_combine.range_frame_gates[6]``
   * - 8
     - 0.096
     - scan
     - ``u_ct_mem.engine_read_data0[6]/SCD``
     - ``u_ct_mem.gen_sram[2].sram_address[8]``
   * - 9
     - 0.100
     - scan
     - ``u_ct_wr.write_half/SCD``
     - ``u_combine.range_half``
   * - 10
     - 0.100
     - scan
     - ``u_regs.gen_type[0].type_taps[4]/SCD``
     - ``u_regs.gen_type[1].type_taps[3]``

Shift mode gives the same ten (hold does not depend on the period). The worst
port endpoint is now ``cfg_rdata[2]`` at 0.139 ns and the worst input port
``scan_in[5]`` at 0.140 ns; no SRAM input is among the 600 worst endpoints.
What limits the scan and other classes is the repair margin of 30 ps and the
step of the delay cells: these are hops between neighbouring flops on one
clock tree inside the block, which the chip's tree cannot shift, so the layout
was left as it is for them.

These figures were taken with the path report as it then ran, in the router's
timer, which took the port budgets' reference register at its early arrival
(run records, Flow maintenance after release 3.0, run ``paths-1``). Timed as the
sign-off times it, on the same final layout (run ``signoff-26``'s folder),
``cfg_rdata[2]`` has +0.170 ns of hold at fast (the sign-off's own +0.169507 ns)
and the worst port endpoint is ``scan_in[5]`` at +0.140 ns; the ten worst
endpoints are the same. The port figures of the Before column, on the layout of
run ``signoff-7``, which is no longer built, were not timed again.

5. Whole sign-off
-----------------

Run ``signoff-9``, the whole sign-off in the project folder with the lock and
``--record`` on the files of commit ``6fc9540`` (26 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed
    PASS  placement    3 of 3 items passed, 25 s
    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed, 584 s
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=27218 die_area_um2=3.1758e+06 core_area_um2=3.0968e+06
    cell_area_um2=5.6517e+05 wire_length_um=2.1435e+06 power_mw=17.166 period_ns=9.71
    setup_slack_ns=0.6239 hold_slack_ns=0.071365 timed_endpoints=19164 exceptions=20
    excepted_endpoints=2030 max_delays_ns=29.71 range_period_by_lanes=40
    SIGNOFF PASS dongying_pcp: 30 passed; not applicable: frozen, levels, faults, record

The die area, 3,175,781 um2, meets the locked goal of 3,175,500 to 3,176,100
um2. Not run: the kit's density rules (``[decks] density`` is off); the block
has no metal fill, which the chip adds with its own (integration notes, Metal
fill and density). The kit's extra DRC rules ran and found nothing.

Layout changes on the way
-------------------------

The closure work moved the layout through the runs ``signoff-8`` to
``timing-sram`` of ``runs/runs.rst``:

- the ECO gives cells at a router violation that new wires alone do not mend a
  site of room on each side (one Metal1 spacing marker between a mux4 and a
  scan flop);
- the layout repairs slew to its own 1 ns, after three ``RESET_B`` pins tied
  high through a buffered net read 2.517 ns against their 2.507 ns Liberty limit
  at sign-off;
- estimates and extraction take the kit's via resistances, which brought the
  sign-off skew from 0.536 ns to 0.351 ns;
- a coefficient SRAM read-data pin whose load the legaliser had moved behind the
  SRAM (99.95 fF on a 64 fF pin) gets that load back at the pin in the ECO, and
  the ECO stops if the final database breaks any Liberty or SDC limit.
