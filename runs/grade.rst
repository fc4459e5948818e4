Release 2.0 record: the 115 MHz grade
=====================================

Runs of release 2.0 (specification, Release 2.0: the 115 MHz grade). Figures
are at the slow corner (1.08 V, 125 C, 5% derates, 0.3 ns setup uncertainty)
unless stated. Path classes come from ``scripts/path_classes.tcl``
(``make path-classes``): placed and after the clock tree on the flow's
estimates, routed on the flow's extraction, each with the sign-off's
capacitance scale.

Trial: the 1.2 RTL at 8.69 ns (run g20-trial)
---------------------------------------------

The 1.2 sources were synthesized with ``constraints/func_2_0.sdc`` and taken
through floorplan, power grid, placement, clock tree, routing and the final
stage of the grade's flow (scan flops, clock gates, derates, uncertainty,
parasitics as sign-off extracts them; before the shared ties, spare groups and
the pins from release 1.2 were added to the flow). Synthesis gave 27,370 cells.

.. list-table:: Worst setup slack by path class, 1.2 RTL at 8.69 ns (ns)
   :header-rows: 1

   * - Class
     - Endpoints
     - Placed
     - Clock tree
     - Routed
   * - ``SATURATED`` counter carry
     - ``u_regs.gen_counter*`` data pins
     - +1.831
     - +1.784
     - +1.856
   * - coefficient read, register port
     - coefficient SRAMs to ``u_coef_mem`` registers
     - +0.884
     - +1.079
     - +0.615
   * - coefficient read, lanes
     - coefficient SRAMs to the lanes' coefficient registers
     - +1.342
     - +1.527
     - +1.450
   * - butterfly
     - ``u_bfly`` registers
     - +0.466
     - +0.461
     - +0.811
   * - corner-turn read
     - from the corner-turn SRAMs
     - +0.405
     - +0.434
     - +0.440
   * - lane accumulate
     - ``*u_lane.acc_*``
     - +0.698
     - +0.618
     - +1.203
   * - lane product
     - ``*u_lane.product_*``
     - +0.564
     - +0.548
     - +0.978
   * - window read
     - through ``u_window`` to ``*u_lane.sample_*``
     - +3.220
     - +3.215
     - +3.093
   * - clock-gate enables
     - every ``GATE`` pin
     - +3.131
     - +2.183
     - +2.398
   * - whole design
     - 
     - +0.405
     - +0.434
     - +0.440

The sign-off's timing checks on the routed trial (``--only
slack,electrical,clocks``): ``setup_slack_ns=0.44017``, ``hold_slack_ns=0.077429``,
all three checks passed. The worst path is the corner-turn read of SRAM 2,
bit 49; its budget is in the specification. The flow's routed worst slack
(+0.440) equals the sign-off's.

RTL changes judged at placement (runs g20-judge-*)
--------------------------------------------------

Each change was applied alone to the 1.2 sources and taken through synthesis
and placement of the grade's flow with all its settings (``g20-judge-base`` is
the 1.2 RTL in the same flow), then all three together (``g20-judge-all``, the
grade's RTL as frozen):

.. list-table:: Worst setup slack at placement, slow (ns)
   :header-rows: 1

   * - Class
     - base
     - coefficient word
     - butterfly
     - prefix adder
     - all three
   * - coefficient read, register port
     - +0.885
     - +1.399
     - +0.807
     - +0.701
     - +0.940
   * - coefficient read, lanes
     - +1.342
     - +1.448
     - +1.264
     - +1.352
     - +0.944
   * - butterfly
     - +0.466
     - +0.665
     - +1.527
     - +0.278
     - +0.921
   * - corner-turn read
     - +0.404
     - +0.404
     - +0.404
     - +0.370
     - +0.404
   * - lane accumulate
     - +0.698
     - +0.609
     - +0.787
     - +0.750
     - +0.771
   * - lane product
     - +0.564
     - +0.668
     - +0.868
     - +0.097
     - +0.531
   * - window read
     - +3.220
     - +2.690
     - +2.696
     - +3.101
     - +2.626
   * - whole design
     - +0.404
     - +0.404
     - +0.404
     - +0.023
     - +0.306
   * - cells synthesized / placed
     - 27,370 / 32,471
     - 27,386 / 32,698
     - 27,578 / 32,797
     - 27,451 / 32,538
     - 27,729 / 32,803

A change moves the placement of the whole design, so classes that it does not
touch move too: the lane product class ranged from +0.097 to +0.868 ns and the
lane accumulate class from +0.609 to +0.787 ns over these five placements. The
coefficient word and the butterfly stage each gained about 0.5 and 1.1 ns on
their own class. The prefix adder's gain (+0.05 ns) lies within that spread;
the class met in every run. The worst path of the prefix-adder run and of the
all-three run is a reset's recovery path from ``scan_mode``, which the repair
after the clock tree mends. The RTL was frozen at ``g20-judge-all``: worst
+0.306 ns, within 5% of the period, and both one-cycle classes met.

The locked bench passed all eleven runs at 8.69 ns on each change alone and on
all three; the butterfly change measured ``FIGURE spectrum_period_cycles 316``.
Further checks of each change, outside the locked bench, are make targets
(``mk/checks.mk``) with their inputs in ``tests/cases/``; ``make grade-checks``
runs all five (4 minutes 10 s in run ``grade-checks-1``). Each runs on the
grade's RTL, which must pass, and on a bad input, which must fail: a patch of a
``grade/rtl`` file applied to a copy in ``build/grade_checks``, or release
1.2's RTL. Each part prints one line, and the target ends 0 only when every
part does as it must. The bench-based checks build the locked bench as the
sign-off bench check builds it (Verilator with the kit's cell and SRAM models,
``-DFUNCTIONAL``; ``tests/cases/locked_bench/run_bench.sh``), at 8.69 ns.
Continuous integration runs ``check-butterfly``, ``check-prefix-adder`` and
``check-coef-latency``. Run times are wall-clock times of one make call each,
with 4 threads, on a machine that other work shared.

.. list-table::
   :header-rows: 1

   * - Target
     - Grade's RTL (must pass)
     - Bad input (must fail)
     - Run time
   * - ``check-butterfly``
     - ``pcp_bfly`` against 1.2's one cycle later, 4,594,272 inputs: 0
       mismatches
     - constant row 2^13 + 2 (``rounding_constant.patch``): 1,099 mismatches
     - 28 to 37 s
   * - ``check-prefix-adder``
     - ``pcp_prefix_adder`` against ``a + b``: equivalent at each width from
       1 to 40; ``pcp_lane`` against 1.2's: equivalent, 158 registers paired,
       385 compare points
     - one join dropped per level (``dropped_join.patch``): 38 of 40 widths
       differ; ``pcp_lane`` differs at 52 points
     - 50 to 51 s
   * - ``check-coef-word``
     - the eleven runs of the locked bench: 11 pass
     - coefficient word loaded one cycle late (``late_load.patch``): 2 of 11
       runs fail (``settings``, ``port_resets``)
     - 68 to 76 s
   * - ``check-coef-latency``
     - ``settings`` run: 166 reads and 280 writes of ``COEF_DATA``, each 5
       ``clk`` cycles from ``reg_valid`` to ``reg_done``; 446 handshakes, each
       8 ``cfg_clk`` edges from ``cfg_req`` to ``cfg_ack``
     - release 1.2's RTL: each access 4 cycles (446 of 446 not 5), the
       handshakes 8 edges
     - 44 to 47 s
   * - ``check-bench-mutants``
     - (the grade's RTL passes the bench in ``check-coef-word``)
     - dropped join: 5 of 11 runs fail (``workload``, ``types``,
       ``settings``, ``resets``, ``random``); release 1.2's ``pcp_fft_seq``
       with the grade's butterfly: 10 of 11 fail (all but ``port_resets``)
     - 58 to 59 s

What each runs:

- ``check-butterfly``: ``tests/cases/butterfly/bfly_compare_tb.sv`` drives one
  input a cycle into the grade's ``pcp_bfly`` and into a renamed copy of 1.2's
  (``pcp_bfly_release_1_2``, made in ``build/grade_checks/butterfly``) and
  compares each grade result with 1.2's of the same input, one cycle later:
  400,000 random inputs whose 16-bit parts are ``8000``, ``7fff``, ``0000``,
  ``ffff`` or ``0001`` in five draws of eight (random twiddle), then every
  in-phase difference from -65,535 to 65,535 at each of the 32 twiddles with
  random quadrature parts, 4,594,272 inputs, every result compared. The random
  inputs come from a fixed xorshift generator in a fixed order, so both
  simulators draw the same inputs. It runs in the simulator (four states, the
  kit's cell models), the good and the bad input at once. Verilator gave the
  same counts (0 and 1,099).
- ``check-prefix-adder``: the equivalence checker, on each design's reference
  cut into Yosys's gate cells. Widths: ``prefix_sum.sv`` (the prefix adder at
  one width) against ``plain_sum.sv`` (``a + b`` wrapping at the width), a copy
  of each for each width from 1 to 40; 40 of 40 equivalent. Lane: the grade's
  ``pcp_lane`` (with ``pcp_prefix_adder``) against 1.2's, both with their
  clock gates as the kit's cells, every register paired by name with 1.2's
  (158 registers), and every output bit (57) and sequential input (328)
  compared: equivalent. With the dropped join, widths 3 to 40 differ; at
  widths 1 and 2 the dropped joins feed no sum bit (at width 1 there is no
  join, at width 2 the top bit's group generate is not used), so those two are
  equivalent. The lane differs at 52 points, the first listed being the
  inputs of ``acc_i`` from bit 2 up (a sum bit from bit 2 up takes the
  carry that the dropped join at bit 1 loses; 26 bits in each of the two
  accumulators). A job with no answer fails the check on either input.
- ``check-coef-word``: the locked bench's eleven runs on the grade's RTL, then
  on a copy with ``late_load.patch``.
- ``check-coef-latency``: ``coef_latency_monitor.sv``, bound into
  ``pcp_cfg_port`` (``coef_latency_bind.sv``), whose ports carry both
  handshakes of a register access; the locked bench is unchanged and only gains
  the two files in its build. For each ``COEF_DATA`` access it counts the
  ``clk`` cycles from the edge that samples ``reg_valid`` to the edge that
  samples ``reg_done``, and the ``cfg_clk`` edges from the first that samples
  ``cfg_req`` to the first that samples ``cfg_ack``, and fails unless every
  access takes 5 cycles and every handshake 8 edges
  (``+coef_cycles=5 +coef_ack_edges=8``). The bench's own verdict was
  ``BENCH PASS`` on both RTLs.
- ``check-bench-mutants``: the locked bench's eleven runs on a copy with
  ``dropped_join.patch``, and on the grade's RTL with 1.2's ``pcp_fft_seq.sv``.

Differences from the figures first recorded (scratch runs):

- Butterfly inputs: 4,594,272 compared, against 4,594,267 recorded. The scratch
  bench fed the same 4,594,272 inputs but began to compare at the sixth, so
  five went unchecked.
- Wrong rounding constant: 1,099 mismatches, against 1,004 recorded. The 1,004
  is not repeatable: it was measured on an earlier form of the new butterfly,
  whose carry-save words kept bits 1 and 0, with inputs from the simulator's
  own random generator. The same constant (2^13 + 2) is used.
- Prefix adder: the scratch proof was Yosys's SAT proof (``sat -prove``) at
  widths 1 to 40; the repository's runs in the project's equivalence checker,
  at the same widths.
- Lane: the scratch proof was Yosys's induction proof (``equiv_induct``,
  clock gates taken as a plain clock), 223 of 223 points, and 52 unproven
  with the dropped join; the repository's is the equivalence checker's,
  register by register with the clock gates kept, which counts 385 compare
  points and 158 paired registers; 52 points differ with the dropped join.
- Bench runs and the latency counts repeat the recorded figures exactly
  (2 of 11, 5 of 11, 10 of 11; 166 reads, 280 writes, 5 and 4 cycles, 8
  edges).


Layouts of the grade's RTL (runs g20-1 to g20-3)
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Found
     - Routed worst setup / hold fast (flow)
     - Cells
   * - ``g20-1``
     - the grade's RTL in the grade's flow (commit ``358ad1c``)
     - the pin placer ordered the pins by the new netlist's cells: the LEF's
       pins moved within their spans (``cfg_ack`` 8.6 um from 1.2's place),
       which ``[frozen]`` pins and pin order would fail; sign-off timing
       +0.394 / +0.079 ns against the flow's +0.397 ns
     - +0.397 / +0.022
     - 35,973
   * - ``g20-2``
     - pins from release 1.2's final DEF (``grade/pins.tcl``, commit ``c50c644``)
     - the DEF's ``PINS`` section equals 1.2's; repair took
       ``s_axis_tvalid``'s buffer 805 um from its pin and left the port 150 fF
       of wire, and the slow model read that port's setup 23 ps worse than the
       block (view check, limit 20 ps)
     - +0.460 / +0.002
     - 34,694
   * - ``g20-3``
     - port nets and their buffers held from ``buffer_ports`` on (commit
       ``cebd3a9``)
     - every view check passes (18 ps at slow, 13 ps at fast, both on
       ``s_axis_tvalid`` setup); this is the signed-off layout
     - +0.433 / +0.036
     - 36,199

At global routing the signed-off layout read -0.15 ns of setup and -0.11 ns of
hold before repair; repair inserted 1,290 buffers for setup and 491 delay cells
for hold, and the estimate then read +0.43 ns. After repair 197 global-route
edges were over their adjusted capacity by 260 tracks in all, none over its
real track count; detailed routing ended with 0 violations and
``check_antennas`` found none.

Path classes of the signed-off layout (g20-3)
---------------------------------------------

.. list-table:: Worst setup slack by class, slow (ns)
   :header-rows: 1

   * - Class
     - Placed
     - Clock tree
     - Routed
     - Final
   * - ``SATURATED`` counter carry
     - +1.736
     - +1.699
     - +1.582
     - +1.582
   * - coefficient read, register port
     - +1.168
     - +1.287
     - +1.184
     - +1.184
   * - coefficient read, lanes
     - +1.150
     - +1.310
     - +1.238
     - +1.238
   * - butterfly
     - +0.694
     - +1.017
     - +1.393
     - +1.393
   * - corner-turn read
     - +0.404
     - +0.416
     - +0.433
     - +0.433
   * - lane accumulate (one cycle)
     - +0.484
     - +0.517
     - +1.260
     - +1.260
   * - lane product
     - +0.487
     - +0.525
     - +0.969
     - +0.969
   * - window read (one cycle)
     - +2.863
     - +2.520
     - +2.383
     - +2.383
   * - clock-gate enables
     - +3.105
     - +2.068
     - +2.338
     - +2.338
   * - whole design
     - +0.404
     - +0.416
     - +0.433
     - +0.433

The lane accumulate class (review finding GR-4) read +0.484 ns placed, +0.517
ns after the clock tree with each lane's three clock gates on one leaf
(``clknet_leaf_12_clock_north`` for lanes 0 and 3, ``_10_`` for lane 1,
``_18_`` for lane 2) and +1.260 ns routed. The corner-turn read (GR-3) read
+0.416 ns after the clock tree and +0.433 ns routed.

Routed slack against the sign-off's
-----------------------------------

The flow estimates and extracts each corner as the sign-off does (capacitance
x1.12 at slow, x0.88 at fast, nominal resistance, the kit's via resistances).
On the signed-off layout the flow's final stage read +0.433 ns of setup at
slow; the sign-off's slack check read +0.429 ns (``setup_slack_ns``), 4 ps
apart, both on a corner-turn SRAM read. The trial layout read +0.440 ns in the
flow and +0.440 ns at sign-off, and ``g20-1`` +0.397 and +0.394 ns. Hold at
fast reads lower in the flow (+0.036 ns) than at sign-off (+0.082 ns), since the
flow's constraints add 0.1 ns of hold uncertainty at the SRAM inputs and at the
registers that capture input ports.

Clock tree as built
-------------------

The tree is release 1.0's (trunk, north, west and east branches, gated trees
first). The corner-turn SRAM clock pins were clocked 0.161 to 0.215 ns ahead
of their 64 capture registers each on the estimates after the tree (target
0.2 ns; none needed a delay buffer); the coefficient SRAMs, whose read data
pass logic or buffers to most of their registers, were within 0.02 ns of the
registers' mean. The project's clock report on the sign-off's extraction of
``signoff-19``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay (ns)
     - Skew (ns)
     - Corner-turn SRAM lead (ns)
     - Highest clock slew (ns)
   * - slow
     - 1.727 to 2.137
     - 0.410
     - 0.169 to 0.243 (stated 0.10 to 0.25)
     - 0.099
   * - typical
     - 1.096 to 1.399
     - 0.304
     - 0.149 to 0.173 (stated 0 to 0.25)
     - 0.073
   * - fast
     - 0.735 to 0.976
     - 0.241
     - 0.117 to 0.152 (stated 0 to 0.25)
     - 0.058

4,373 flops and the 6 SRAM clock pins are on ``clk`` and 70 flops on
``cfg_clk``; the 50 unused spare flops take no clock.

Sign-off and own checks of the signed-off layout
------------------------------------------------

Run ``signoff-19``: ``signoff run signoff/dongying_pcp_2_0.toml --record`` in
the project folder on the layout of commit ``cebd3a9``. A first whole run on
the same layout (``make signoff``, before the grade had rows in
``runs/signoff.csv``) passed 31 checks and failed only ``record`` for want of
those rows, with the same figures. Figures: setup +0.429 ns (slow), hold
+0.082 ns (fast), clock latency 1.847 ns and skew 0.352 ns (sign-off's
figures), clock slew 73 ps (typical), workload power 19.55 mW at 8.69 ns
(release 1.2: 17.19 mW at 9.71 ns; in the grade 13.5 mW internal, 6.1 mW
switching and 0.01 mW leakage, of which 3.9 mW in the clock tree and 4.9 mW in
the SRAMs), static drop 0.29 mV
(0.024%), 36,199 placed cells, 615,379 um2 of cells, utilization 57.2%, DRC 0
with the extra rules, LVS clean, ``frozen`` (ports, pins, pin order and
outline against release 1.2's final DEF) passed. The ``equiv`` check is a full
proof against the synthesised grade netlist; ``rtl`` rests 160 of 15,105
points (the lanes' product bits) on 20,000 random cycles.

The own checks on the same layout (``make own_checks path_reports
path-classes``): the clock report above; utilization 53.82% at the start and
57.23% final; window area ratio 1.170 (116,815 um2 placed over 99,799 um2) and
read slack +2.380 ns; no TopMetal2 shape; eight chains of 555 and 556 flops,
4,443 of 4,443 scan flops, flushed without error; every control output known
after both resets; the layout check's 459 and 48 checks, among them one capture
flop alone within 25 um of each of the 256 corner-turn read-data pins.

Ties, spares and cells: 129 shared tie cells for the logic's 958 constant
inputs (at most 8, within 39.4 um) against 957 ties for 962 inputs in the trial
and 1,213 ties in release 1.2; 50 spare groups of release 1.1's mix (1,000
cells with 250 tie cells, every standard cell within 146 um of a group; 1.1
placed 51 on the 1.0 layout). 36,199 placed cells against the plan's 33,000:
1,000 spare cells, 1,290 setup buffers and 491 hold cells added at global
routing.
