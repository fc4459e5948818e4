Own checks
==========

The project's own scripts measure the targets that the sign-off command does
not. Each was run once on a bad input and failed, as below; the bad inputs were
scratch copies, not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``make clock_report``
     - the placed database, before the clock tree
     - ``MISS: 3995 clock pins in all are over 2.7 ns``,
       ``MISS: skew 8.973 ns is over 0.60 ns``
   * - ``make clock_report``
     - a trial tree with ``-max_skew 0.3`` only
     - ``MISS: skew 0.765 ns is over 0.60 ns``
   * - ``make clock_report``
     - a parasitics file that does not exist
     - an error from the timer on reading the parasitics, exit 1
   * - ``make utilization``
     - a floorplan built at 58%
     - ``MISS: starting utilization 57.98% is not 53% (within 0.5)``
   * - ``make utilization``
     - the window's netlist area lowered to 80,000 um2
     - ``MISS: window area ratio 1.285 is over 1.25``
   * - ``make utilization``
     - constraints with ``clk`` at 5 ns
     - ``MISS: window read path slack -2.064 ns is negative``
   * - ``make no_top_metal2``
     - a GDS with one TopMetal2 box in the top cell, and one with a box in
       ``sg13g2_buf_1``
     - ``1 shapes on TopMetal2``, ``3384 shapes on TopMetal2``, exit 1
   * - ``make scan_flush``
     - a netlist copy with one link of chain 5 cut
     - ``277 of 578 bits wrong``, exit 1
   * - ``make reset_x``
     - an RTL copy without the reset of the output count in ``pcp_out``
     - ``m_axis_tvalid`` and ``m_axis_tlast`` unknown in 323 samples, exit 1
   * - ``make check``
     - a copy of the placed database with one corner-turn SRAM turned to R0 and
       one scan input disconnected
     - ``53 of 495 checks missed``, exit 1
   * - ``make check``
     - a copy of the check with the frozen die width set to 2,246.00 um
     - ``MISS: die measured 2246.40 x 1413.72 um, frozen 2246.00 x 1413.72 um``,
       exit 1
   * - ``make handoff`` (view check)
     - a LEF with ``cfg_ack`` moved to x 1,307.74 um
     - ``MISS: cfg_ack lies outside its span x 998.2 to 1113.2 (x 1307.74 to
       1307.94 um on Metal4)``, exit 1
   * - ``make handoff`` (view check)
     - a fast model with the slow model's clock-to-output tables
     - 208 misses, such as ``m_axis_tlast`` setup -1,441 ps against the block;
       clock to output at 1.01 of the slow model's, exit 1
   * - ``make handoff`` (view check)
     - a slow model without ``pin("cfg_req")``
     - ``cfg_req`` is no pin of the model, has no arc and is not timed, exit 1
   * - ``make handoff`` (view check)
     - the first integration notes' spans (x 999 to 1,114 and so on), from an
       earlier outline
     - ``cfg_wdata[16]`` and ``scan_en`` outside their spans, exit 1
   * - ``make path_reports``
     - the lockup report asked for in functional mode, where the crossing
       exceptions remove the latches' hold check
     - ``path_report: no min path out scan_lockup_0_1``, exit 1
   * - ``make path_reports``
     - a parasitics file that does not exist
     - ``path_report: cannot read /nonexistent.spef``, exit 1
   * - ``make excerpts``
     - a copy of a run folder with the functional setup report cut short and
       the VSS drop log removed
     - ``excerpts: 2 problems, nothing written``, naming the cut path and the
       missing log, exit 1
   * - ``make check_final``, ``make clock_report``, ``make scan_flush`` (the
       spare rule, ``make spare_probe``)
     - the final 1.2 database with spare ``spare_g00_sdfrbpq_0`` wired as a used
       flop but left off the chain and unclocked (its ``D`` on a functional
       net), and with a spare input on no net and an unused spare driving a load
     - ``MISS: every scan flop is in a chain (4144 of 4145, unused spares left
       out) missing: spare_g00_sdfrbpq_0``; ``MISS: 1 of 4145 flops are on
       neither clk nor cfg_clk: spare_g00_sdfrbpq_0``; ``scan_chains: 1 of 4145
       scan flops on no chain: spare_g00_sdfrbpq_0``, exit 1; ``MISS: every
       spare input is on a net and no unused spare drives a load``
   * - ``scripts/eco_nets.py`` (release 1.1's rewired nets)
     - a copy of the final 1.1 DEF with one Metal3 segment of ``_00067_`` moved
       one track, far from any change
     - ``other: _00067_``, ``eco_nets: 1 missed``, exit 1
   * - stage 10 of release 1.2 (start check)
     - ``eco/1_2/start.sha256`` with an altered hash
     - ``MISS: the final 1.1 DEF differs from release 1.1's``, exit 1
   * - ``scripts/mo_record.py`` (release 1.2's record)
     - a copy of the final 1.2 DEF with one Metal3 segment of ``_00067_``, a net
       the change does not touch, moved one track
     - ``MISS: net _00067_: wires or pins changed with no cause in the
       listing`` (and that it lost and gained a wire), exit 1
   * - ``make eco12-final`` (frozen table check)
     - a committed ``[frozen]`` table that differs from the change's records
       (the first, hand-written one)
     - ``MISS: signoff/dongying_pcp_1_2_frozen.toml differs from the change
       order's records (make eco12-frozen)``, exit 2 from make

On the layout of run ``signoff-16`` (release 1.2) every own check passed:
insertion delay 1.612 to 1.966 ns and skew 0.353 ns at slow (0.237 ns
typical, 0.179 ns fast) with 4,074 flops on ``clk``, the flag's flop among
them and the latest; starting utilization 53.00% and final 56.22%, window area
ratio 1.113 and read-path slack +4.113 ns; no TopMetal2 shape; all eight chains
of 513 to 547 flops flushed ("4144 of 4144 scan flops in 8 chains (50 unused
spare flops not counted)"); no unknown control output after both resets in the
1.2 RTL; the layout check on the final database in both modes (500 and 49
checks, with the spare rule). ``make spare_probe`` on the same database gave
each check's expected verdict in all four cases.

On the layout of run ``signoff-9`` every own check passed: insertion delay
1.612 to 1.963 ns and skew 0.351 ns at slow (0.237 ns typical, 0.178 ns fast),
starting utilization 53.00% and final 55.60%, window area ratio 1.113 and
read-path slack +4.116 ns, no TopMetal2 shape, all eight chains flushed, no
unknown control output after both resets, and the view check of ``make
handoff`` (see ``runs/release.rst``). The SDC sets no ``set_max_transition
-clock_path``, so no clock-pin slew check of the project's own is needed; the
sign-off command holds clock-pin slew to 150 ps at typical (50 ps measured in
run ``signoff-9``).
