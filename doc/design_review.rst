Design review
=============

The plan was read against the requirements by working concrete cases through
it: area and pins against the floorplan, timing budgets, the clock and power
plans, and the block's own hazards. Each fault below has a failing case, a fix
in the specification or the plan, and the bench run, assertion or flow run that
covers it. Run names are the bench's plusargs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At taps up to ``LANES`` a frame fills a half in 4,096 cycles and the FFT
       needs about 19,500. If the writer learns late that a half is full, the
       samples of the next frame already in the lanes overwrite it.
     - serious
     - ``pcp_in`` counts free halves, holds a frame's first sample until one is
       free, and tags every sample with its half.
     - bench ``throughput`` (three back-to-back frames at taps up to ``LANES``)
   * - DR-2
     - Four to five SRAM reads are in flight when ``m_axis_tready`` falls; a
       two-entry skid buffer loses or repeats bins.
     - serious
     - ``pcp_out`` has a FIFO of eight entries and the sequencer issues a read
       only against a free entry.
     - bench ``stalls`` (random and long ``m_axis_tready`` stalls)
   * - DR-3
     - ``GATES``, taps or shift sampled once and used later: a change between
       two chirps or during the FFT of the previous frame scales or loses
       spectra.
     - serious
     - Settings are captured at the handshake of a chirp's or frame's first
       sample and travel with the sample; ``GATES`` is stored with the half.
     - bench ``settings``
   * - DR-4
     - The spectrum rate cannot be measured in the 40-tap workload, where the
       FFT idles half the time.
     - serious
     - A separate throughput run at taps up to ``LANES`` with three or more
       back-to-back frames prints ``spectrum_period_cycles``.
     - bench ``throughput``; sign-off goal on the figure
   * - DR-5
     - A coefficient write held until a chirp boundary holds the register port
       without limit when a chirp never ends.
     - serious
     - A coefficient access takes one idle step before the next step; the
       reload rule for a type in flight is stated.
     - bench ``settings`` (coefficient writes mid-chirp and with the input
       idle); an assertion in every run bounds the register-access latency
       (300 ns; 179 ns seen)
   * - DR-6
     - A reset in one domain changes crossing data: the port returns a cleared
       read word, or the core performs an access with a cleared address.
     - serious
     - Payload and read-data registers have no reset and are read only under
       the synchronized levels; each reset's outcome is stated.
     - bench ``port_resets`` (each reset and both together, 60 ns long,
       swept over a register and a coefficient transfer in half-cycle steps;
       from release 1.1 also a register-port reset that withdraws a
       coefficient access, then a core reset before it ends) and ``resets``
       (mid-traffic, random start state)
   * - DR-7
     - The twiddle ``W64^0 = +1`` does not fit 14-bit two's complement at 2^13
       scale; clamping to 8191 is not exact.
     - serious
     - ``W64^0`` is applied exactly by a path around the multiplier, in the
       model and the RTL.
     - bench ``fullscale`` (full-scale and alternating-sign gates)
   * - DR-8
     - Coefficient SRAMs side by side cover the north-middle pins and the
       clock gap; stacked the same way, one's pins face the other's back.
     - serious
     - Face-to-face stack in the north-west with a channel between; a strip at
       the north middle stays free of macros.
     - ``make check`` (macro orientation, pin sides, the free strip) in CI;
       ``make clock_report`` (insertion 1.67 to 2.04 ns at slow)
   * - DR-9
     - The window's area ratio cannot be measured in a flat netlist.
     - serious
     - ``pcp_window`` keeps its hierarchy in synthesis and has a soft region;
       the ratio counts its cells plus buffers whose loads all lie in it.
     - ``make utilization`` (ratio 1.103 on the routed layout), seen to fail
       on a lowered netlist area
   * - DR-10
     - The size plan left out flops, multipliers and hold cells.
     - moderate
     - Recounted from the first synthesis; the core is sized from the
       scan-inserted netlist.
     - first synthesis (27,410 cells); ``make utilization`` (53.02% at the
       start)
   * - DR-11
     - The SRAMs need 0.3 to 1.4 ns of hold on their inputs; registers beside
       the pins give about 0.15 ns.
     - moderate
     - Hold repair with margin at both corners, the delay cells counted in the
       area.
     - sign-off hold at every corner (+0.071 ns at fast, run ``signoff-9``)
   * - DR-12
     - Budgets left out uncertainty and setup.
     - low
     - Restated: inputs 5.5 ns, outputs 4.3 ns, register port 10.4 ns,
       corner-turn read about 1.2 ns.
     - sign-off setup at slow (+1.21 ns) and sdc
   * - DR-13
     - A register write acknowledged while a frame's first sample waits in the
       input buffer for a half changes that frame's settings if they are read
       when the sample leaves the buffer.
     - serious
     - A chirp or frame starts at the port handshake of its first sample; the
       settings are captured in that cycle and stored with the sample.
     - bench ``settings`` (write while the first sample waits)
   * - DR-14
     - The register port's own handshake was undefined: a one-cycle
       acknowledge repeats an access, an acknowledge held while the request
       stays high hangs.
     - serious
     - The pins are four-phase (interface description, Register port).
     - register-port protocol assertions in every bench run;
       ``port_resets``
   * - DR-15
     - A frame shorter than 64 chirps has no end marker.
     - moderate
     - A frame is exactly 64 chirps; a new frame start aborts a short one
       (FRAME_LENGTH), and an aborted frame is never transformed.
     - bench ``malformed``
   * - DR-16
     - A core reset while ``m_axis_tvalid`` waits withdraws a spectrum without
       ``m_axis_tlast``.
     - low
     - Stated: the receiving block is reset with this one.
     - bench ``resets``
   * - DR-17
     - Taps of 0 or over 40, ``GATES`` of 0 or over 64 had no rule.
     - low
     - Clamped on write, read back clamped.
     - bench ``malformed``

Review of the release 1.1 plan
------------------------------

The plan of release 1.1 (specification, Release 1.1 engineering change order)
was read against the design in the same way. Each finding has a fix in the
change order's scripts and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - A new clock gate on a leaf of the north band: its 32 registers would
       arrive about 0.8 ns after the earliest sink, against the skew limit of
       0.6 ns, and the leaf, built for eight sinks, would get a ninth.
     - serious
     - The new gate takes its clock at the level that feeds the four 1.0
       counter gates, from a driver with a free pin, and drives a copy of the
       subtree behind one of them; the event register joins a leaf of
       ``u_range_gate`` with a free pin. The clock report runs at every corner
       before routing.
     - ``make eco-clock-report`` (slow, typical, fast, before routing); sign-off
       clocks and electrical in ``signoff-12``; the clock report on the final
       layout (``make clock_report``)
   * - ECO-2
     - Spare groups on one tie cell put about 21 inputs on it against the
       fanout limit of 8; a spare scan flop on no chain and with its clock tied
       fails the layout check's "every scan flop is in a chain" and shows in the
       clock report as on no clock.
     - serious
     - At most eight inputs on a tie cell (five ``sg13g2_tielo`` a group); one
       name prefix, ``spare_``, which the layout check and the clock report leave
       out, with the reason in the specification.
     - sign-off electrical and frozen in ``signoff-12``; ``make check_final``
       and ``make clock_report`` on the final layout
   * - ECO-3
     - Hold repair on the new counter inserts delay cells in the crowded north
       middle, and an unlocked detailed placement with padding would shift 1.0
       cells, which the frozen placement check reports as moved.
     - serious
     - Every 1.0 cell is locked around each detailed placement and gets its
       state back after it; a 1.0 cell that repair shifts goes back to its
       place; no padding step; repair holds the 1.0 cells (no resize).
     - sign-off frozen (placement, ``cells_moved`` and ``cells_resized`` 0) in
       ``signoff-12``; each stage's own check that no 1.0 cell moved
   * - ECO-4
     - New clock sinks listed under ``except`` while ``clock_tree`` is not kept
       match no change, and a name that matches no change fails the frozen
       check.
     - serious
     - ``clock_tree`` is kept; ``except`` lists only the removed 1.0 cells and
       the cells added on the clock tree, generated from the change order's
       records (``scripts/eco_frozen.py``), with a check that the committed
       table equals them.
     - sign-off frozen in ``signoff-12``; ``make eco-final``
   * - ECO-5
     - From a clean checkout the first repair round has no sign-off parasitics
       of the 1.1 database, so hold, slew and setup on the new nets pass in the
       round and can fail at sign-off.
     - serious
     - Each round routes, writes its DEF, runs the sign-off timing checks on it
       in its own folder, and the next round reads each corner's parasitics from
       there; make orders these runs.
     - ``make signoff`` on a clean clone of the release commit
       (``signoff-14``); sign-off slack and electrical

Review of the release 1.2 plan
------------------------------

The plan of release 1.2 (specification, Release 1.2 metal-only change) was read
against the design in the same way. Each finding has a fix in the change's
scripts and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MO-1
     - Bits 3:0 of STATUS have no clock gate. Hung on the nearest counter gate
       (enable = clear or event), the flag would miss a write-1-to-clear, and
       widening that enable to STATUS writes would make SATURATED count on
       every STATUS write.
     - serious
     - The flag's ``CLK`` comes from the ungated ``clk`` leaf nearest it with a
       free pin (``clkbuf_leaf_45_clock_north``, four loads after the change);
       no gate enable changes.
     - bench ``saturation`` (clear of bit 4 with and without an event in the
       same cycle); ``equiv`` of the final netlist in ``signoff-16``; the clock
       report at slow, typical and fast on the final layout
   * - MO-2
     - A used spare keeps its ``spare_`` name: the layout check would report a
       spare flop on a chain, the clock report one flop missing at every
       corner, and the set-up filter would hide findings on spare pins.
     - serious
     - One rule (``scripts/spare_cells.tcl``): a spare is in use once an input
       pin has left its tie net. The layout check, its set-up filter, the clock
       report, the scan chain tracer and the change itself use it; the spare
       table marks the cells that release 1.2 uses.
     - ``make check_final``, ``make clock_report`` and ``make scan_flush`` on
       the 1.2 layout; ``make spare_probe``, where each fails on a spare wired
       but unfinished
   * - MO-3
     - With ``rtl/`` at 1.2 the 1.0 netlist and DEF change, the start check of
       the 1.1 change order stops and its patch no longer applies.
     - serious
     - ``rtl/``, ``tb/`` and ``tests/`` stay at 1.0 and ``eco/`` keeps the 1.1
       patches; the 1.2 patches in ``eco/1_2/`` apply on top of the 1.1 copy
       (``make eco12-src``).
     - ``make signoff`` on a clean clone of the release commit, rebuilding 1.0,
       1.1 and 1.2 (``signoff-18``, and ``signoff-17`` before it)
   * - MO-4
     - The spare flop's ``SCE`` tied low with its other inputs would leave the
       flag loading its ``D`` while shifting, and the flush of its chain would
       fail from there on.
     - moderate
     - Every pin of the flop is in the change's record: ``CLK``, ``RESET_B``,
       ``D``, ``SCD`` from the flop before it, ``SCE`` from the ``scan_en``
       tree net nearest it with a free pin, ``Q`` to its loads and the next
       flop's ``SCD``.
     - ``make scan_flush`` on the 1.2 netlist over all eight chains; the
       hand-off chain order
   * - MO-5
     - Rerouting whole nets would redraw the Metal4 and Metal5 segments of long
       existing nets, so that a kept layer fails ``[frozen]`` or nearly every
       mask changes; in 1.1, 7 rerouted nets had no traced cause.
     - moderate
     - Every existing wire is held while the router draws the branches and new
       nets on Metal1 to Metal3; only the paths that reach pins leaving a net
       are cut; ``scripts/mo_record.py`` traces every changed net to a cause
       and gives the masks changed. The 7 nets of 1.1 are traced by
       ``scripts/eco_nets.py``.
     - sign-off frozen with the kept layers in ``signoff-16``; the change
       order's record (``runs/eco.rst``)

Review of the release 2.0 plan
------------------------------

The plan of release 2.0 (specification, Release 2.0: the 115 MHz grade) was
read against the whole design, in ordinary operation, at limits, resets and
mode changes, and against the budgets. Each finding has its fix and the run or
test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-1
     - One more butterfly register breaks the FFT schedule. Each stage reads
       pair n at step 2n and writes it back at 2n+9: reads on even steps,
       write-backs on odd steps of the same single-port SRAMs. A fifth
       butterfly register puts both write-backs at 2n+10 at the earliest, an
       even step, where the request multiplexer serves the read of pair n+5
       first, so 11 of 16 write-backs of a stage are lost.
     - serious
     - The butterfly gains one stage and the sequencer a second hold register:
       holds at 2n+9 and 2n+10, write-back at 2n+11, last step 41; 6 x (32 +
       10) + 64 = 316 cycles per spectrum. The specification states the
       schedule (Release 2.0: the 115 MHz grade).
     - the locked bench's eleven runs on the grade's RTL and its netlist (the
       bench and gate simulation checks of ``signoff-19``), ``FIGURE
       spectrum_period_cycles 316``; the 1.2 sequencer with the new butterfly
       fails 10 of the 11 runs (``runs/grade.rst``)
   * - GR-2
     - 8.70 ns is 114.94 MHz: a chip clock of exactly 115 MHz would run 4.3 ps
       faster than the signed-off period, and the rate would rise 11.6%, short
       of the 11.7% the grade is for.
     - moderate
     - The grade's locked period is 8.69 ns (115.07 MHz, +11.7% on 9.71 ns).
     - the sign-off of the grade with its locked limits (``signoff-19``)
   * - GR-3
     - The corner-turn read budget left out the clock network's derate: the
       SRAM clock pin timed late against the capture flop timed early, with
       little reconvergence credit, costs about 0.13 ns, and most of the early
       skew that could pay for it was spent.
     - moderate
     - The budget is restated with the clock derates and reconvergence
       (specification, Release 2.0). One capture flop alone on each read-data
       net, within 25 um of the pin; the corner-turn SRAM clock pins lead their
       capture registers by 0.10 to 0.25 ns at slow (clock tree target 0.2 ns).
     - the path-class reports after the clock tree and routed
       (``runs/grade.rst``); the layout check; the project's clock report at
       slow, typical and fast (``signoff-19``)
   * - GR-4
     - The one-cycle accumulate was put at about -0.16 ns at placement from
       release 1.0's figure, and it may not be pipelined; skew between a lane's
       registers comes out of its slack.
     - moderate
     - A 28-bit Kogge-Stone prefix adder named in the RTL
       (``pcp_prefix_adder``); each lane's operand, product and accumulator
       clock gates on one leaf of the tree.
     - the lane accumulate class placed, after the clock tree and routed in
       the grade's record (``runs/grade.rst``)

Review of the release 2.0.1 plan
--------------------------------

The plan of release 2.0.1 (specification, Release 2.0.1: hand-off views for
chip integration) was read against the whole design, in ordinary operation, at
limits, errors and orientation changes, and against the budgets. Each finding
has its fix and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - HV-1
     - The chip-level trial cannot fail on the abstract fault that it is meant
       to catch. A router that takes OpenROAD's commands may reach an edge pin
       under an obstruction; DRC of the merged GDS never reads the abstract;
       and an abstract with one west pin shifted by one pitch (0.84 um) lands
       the chip wire on the neighbouring real pin, merging two nets with no
       spacing error. The project's own view check fails any uncovered area,
       so the revised abstract would also fail ``make handoff`` as it stood.
     - serious
     - The view check takes the 2.0.1 rule: each opening exactly the pin grown
       by the spacing at its run length, reaching the outline; all else
       covered; pin sections equal to 2.0's. The trial adds a connectivity
       check of the merged GDS: each die pin's net on the same-named block pin
       of both instances and no other. The router's result on 2.0's abstract
       is recorded as a fact about the router.
     - the view check of ``signoff-21``'s layout (``make handoff``) and
       ``make abstract-probe`` (a copy with one opening 0.01 um too narrow
       fails with a miss naming the pin); the trial's connectivity check on
       2.0.1 and on the shifted-pin copies (run ``trial-1``,
       ``runs/chip_trial.rst``)
   * - HV-2
     - TopMetal1 straps opened with no margin, and a connectivity check proves
       one via per strap. A TopVia2 array centred on a 4 um strap whose
       obstruction touches its edges lies closer to the obstruction than
       TopMetal1's 1.64 um spacing, so a tool that reads obstructions as metal
       flags or drops every chip via (630 crossings per instance); a grid check
       passes with one via per strap, while the block's drop (0.024%) assumes
       all 315 feed points per net.
     - serious
     - Each strap opens by 1.64 um on each side (2.72 um of obstruction left in
       each 6 um gap); the trial counts TopVia2 at each crossing against the
       315 feed points per net for both instances.
     - the trial's TopVia2 count: 315 of 315 per net in both instances on
       2.0.1, 0 of 315 on 2.0's abstract (run ``trial-1``)
   * - HV-3
     - The workload power is one frame run in series, not the chip's steady
       state: 61% pulse compression, 30% FFT, 9% configuring and idle, never
       the lanes and the butterfly together. Back to back, the FFT of frame n
       runs inside the compression of frame n+1, so a budget from 19.55 mW
       under-states two instances at full rate.
     - serious
     - Continuous states of three frames back to back, over whole frames in
       steady state, at 40 taps and at 1 tap; 19.55 mW kept as the one-frame
       figure with its phase split; the budget from the largest continuous
       state, per instance and for two.
     - the sign-off's power check on each state in its variant configuration
       (``make power-states``, run ``power-states-1``,
       ``runs/power_2_0_1.rst``); the integration notes (Release 2.0.1, Power
       by state)
   * - HV-4
     - Power by unit cannot be read from the flat netlist, and a script that
       recomputes the sign-off's power and matches it within 1% copies and
       audits the sign-off's check. Only the window keeps its hierarchy, and
       the repair cells have no unit's name.
     - serious
     - Group the sign-off's own per-instance output of the workload run (its
       total is the sign-off's); give unnamed cells to the unit whose
       registers or SRAM pins their output cone reaches, with a shared row,
       stated as an estimate; other states by the sign-off's power check in a
       variant configuration.
     - ``make power-units`` on ``signoff-21``'s listing (the unit table of
       ``runs/power_2_0_1.rst``; it fails on a listing cut short)
   * - HV-5
     - DRC of the merged trial GDS checks inside the kit's SRAMs, which the
       sign-off treats as black boxes; a band along the north pin span clips
       the upper coefficient SRAM; a whole-die run costs about an hour per
       block copy.
     - moderate
     - DRC as the sign-off runs it, with the SRAM cells emptied, over bands
       along the three pin spans of each instance and over the whole die for
       TopMetal1, TopVia2 and TopMetal2 only; the run says which.
     - the trial's DRC runs (run ``trial-1``, ``runs/chip_trial.rst``)

Review of the release 2.1 plan
------------------------------

The plan of release 2.1 (specification, Release 2.1: power recovery of the 115
MHz grade) was read against the whole design, in ordinary operation, at limits,
errors and mode changes, and against the budgets. Each finding has its fix and
the run or test that covers it.

.. list-table::
   :header-rows: 1

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - Coefficient reads still in flight land in the bank after a retag or a
       clear and are marked valid under the new type. Four lanes, 40 taps: a
       ``COEF_DATA`` write to type 2 during the last sample of a type-0 chirp
       clears the bank, whose steps 7 to 9 then read the SRAMs; a type-1 chirp
       starts in the next slot and retags; type 0's words arrive two to three
       cycles later and are kept as type 1's.
     - serious
     - Each fill carries its slot's type and clear count, and the bank takes it
       only if both still hold on arrival (and the word is not valid); a clear
       in the fill's cycle wins. The fill latency ``L = 3`` is stated in the
       specification.
     - ``make check-coef-bank``: runs ``pr1_write`` (a ``COEF_DATA`` write to
       another type during a chirp's last sample, a third type straight after)
       and ``pr1_frames`` (one-gate frames whose type changes at every chirp,
       then a 64-gate frame of another type), at 40 taps and at taps up to
       ``LANES``; the bank that takes fills without type and count fails both
       at the outputs and in the coefficient check. A one-gate frame of a
       single type does not expose the fault, since its later samples all hit
       and nothing is in flight at the next type. The nine runs are also the
       extra bench of run ``signoff-23``.
   * - PR-2
     - The bank does not fit the starting utilization of 53.8% +/- 0.5 that the
       layout check holds: about 63,500 um2 on release 1.0's outline gives
       about 55.8%, and the added area goes into the north band, where the
       lanes lost about 0.6 ns between placement and global routing in 2.0.
     - serious
     - The specification states the bank's area and 2.1's starting
       utilization from its scan-inserted netlist; the layout check takes it
       under 2.1's setting; the README lists the difference from release 1.0's
       53% with its reason; the bank stands in placement regions of stated
       density; the lane classes are judged again at global routing.
     - the utilization check of run ``signoff-23``'s own checks (55.94% at the
       start) and the layout check on the same layout; the path classes at
       placement, clock tree, global routing and on the final wires, and the
       global router's congestion report (run records, Power recovery of
       release 2.1, Lanes and the north band)
   * - PR-3
     - The continuous target judged on the three-frame figure is low: the
       check's SRAM figure over a window of partial use is below the sum of
       steady windows, and the bank removes the coefficient SRAMs, which were
       counted in full, leaving the under-counted corner-turn part.
     - serious
     - The target is judged on the sum over the two parts of a period (at most
       28.0 mW against 36.14 mW); the three-frame figure is reported; the
       integration notes call the check's figure a lower bound for SRAMs used
       part of the time, beside an own per-access estimate marked as own.
     - the power record of the 40-tap continuous state on both bases (run
       ``power-states-2``, run records, Power by unit and by state of release
       2.1) and the integration notes (Release 2.1)
   * - PR-4
     - The planned read-count assertion (at most ``S`` reads of each SRAM a
       chirp) fails on a correct bank: at taps up to ``LANES`` a sample issues
       every cycle and a fill lands three slots later, so gates 0 to 3 each
       read word 0.
     - serious
     - The bound after each clear or retag is ``ceil((L + 1) / S)`` reads of
       each word a chirp (``S x ceil(4 / S)`` reads of each SRAM), stated in
       the specification.
     - ``make check-coef-bank``: the bound checker in every run at 40 taps and
       at taps up to ``LANES``; it fails in every run on the bank that never
       hits and on release 2.0's RTL, and passes on 2.1's

Review of the release 3.0 plan
------------------------------

The plan of release 3.0 (specification, Release 3.0: a compact derivative of
release 2.1) was read against the whole design, in ordinary operation, at
limits, errors and mode changes, and against the budgets. Each finding has its
fix and the run, record or test that covers it.

.. list-table::
   :header-rows: 1

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - CD-1
     - The window, the bank and the lanes do not fit west of the north-middle
       strip with release 2.1's face-to-face coefficient stack: about 185,000
       um2 remain there against 288,500 um2 for the window and the slices at
       0.6, and no lane fits; the west strip (176 um) cannot take the window
       at 0.6.
     - serious
     - One coefficient SRAM on each side of the strip against the north
       edge, pins south, over its two lanes and their slices. The window
       stands in the west strip, widened to 276 um by setting the corner-turn
       columns 100 um east of the middle, as one rectangle beside the upper
       corner-turn row and the band's west end; the plan's L round the
       corner-turn row crowded global routing at its waist (run records,
       Release 3.0 floorplan trials).
     - The specification's floorplan table (``make floorplan-table``,
       ``doc/floorplan_3_0.rst``): regions at 0.55 to 0.60 at the start, the
       free parts at 0.50 if they hold what release 2.1's held; compared with
       the built layout in ``make signoff`` (``floorplan-table-equal``). The
       path classes at placement and global routing (``make path-classes``):
       lane product +0.867 ns and coefficient to lanes +1.887 ns at global
       routing (2.1: +0.705 and +0.442 at the end).
   * - CD-2
     - About 1.5 times 2.1's density for the window cannot hold its own layout
       cells: 110,900 um2 against 114,420 um2 placed in 2.1.
     - serious
     - The window's region keeps 2.1's density: 276 x 605 um, 166,980 um2,
       0.60 at the start.
     - The floorplan table (window 0.60 at the start, 0.65 placed, 0.70
       final); the window's area ratio and read slack (own checks,
       ``utilization_window``); the clock report at three corners.
   * - CD-3
     - The requirements size the outline for 53% starting utilization; 3.0's
       70.0% departs from that without a word in the plan.
     - serious
     - The specification and the README state that 3.0 is sized at 70% for
       the chip's revised slot while 1.0 to 2.1 keep the 53% outline; the
       layout check takes 70.0% +/- 0.5 under 3.0's setting.
     - ``make check`` (floorplan: 70.0% at the start) and the layout check on
       the final layout under ``RELEASE=3.0``; the README's outline row.
   * - CD-4
     - The spare rule over every point of the core cannot be met: the middle
       of a corner-turn SRAM is about 172 um from the nearest row.
     - moderate
     - Release 2.1's rule over cells: every standard cell within 140 um of a
       spare group's centre, 61 groups.
     - The spare placement report (``3_place.log``: 61 groups, largest
       distance 134.5 um at placement) and the layout check on the final
       layout (``CHECK_SPARE_REACH``: farthest 134.8 um over 36,727 cells;
       seen to fail at a bound of 120 um).
   * - CD-5
     - 2.1's 315 feed points per net do not exist on the smaller die; with
       2.1's offsets a strap falls at the die's edge; the trial's TopVia2
       count fails on any figure but 315.
     - moderate
     - The strap pairs at 50 um with one centred on the gap, 39 a net; 234
       feed points a net in the sign-off's ``[power]`` table
       (``make power-sources``) and the trial's count, which is set by
       release and fails on any other.
     - The sign-off's drop analysis (``ir``) with 234 sources a net; the
       chip-level trial ``trial-3`` (234 of 234 feeds per net and instance;
       its probe counted against 315 fails, as it must).
   * - CD-6
     - A window in the west strip on the channel's west clock branch would
       sit about 2,000 um of clock path from the root.
     - moderate
     - The west strip above the channel joins the north band's branch.
     - The clock report at three corners (insertion at most 2.7 ns, skew at
       most 0.6 ns).
   * - CD-7
     - The plan budgeted the window after layout but the slices from the
       netlist; the slices grow by the clock leaves and hold cells that join
       them, and 2.1's tightest hold paths are scan paths inside them.
     - moderate
     - Every region sized from what it held in 2.1 after layout.
     - The floorplan table after placement and on the final layout (slices
       0.59 to 0.62 placed, 0.66 to 0.72 final; release 2.1's held 0.71 of
       3.0's slice area); the hold classes at fast (``hold_classes_func_fast``).

Review of the hand-off documents plan
-------------------------------------

The plan of the hand-off documents of release 3.0 (specification, Hand-off
documents of release 3.0) was read with the README, the integration notes, the
build notes, the release notes, the run list, the sign-off records and the
views, as a chip team integrating release 3.0 would read them. Each finding has
its fix and the document, run or record that covers it.

.. list-table::
   :header-rows: 1

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - HD-1
     - The integration notes' general sections, untitled by release, carried
       release 1.0 to 1.2 figures that a chip team takes for 3.0's: ``clk`` at
       9.71 ns and release 1.1's means at the port registers (``cfg_clk``
       0.693 ns at slow against 3.0's 0.477 ns, 0.216 ns off where 3.0's
       worst port hold at fast is 0.130 ns), the 9.71 ns port budgets and
       release 1.0's input room (2.324 against 1.430 ns), 45 straps and 315
       crossings, 4,144 scan flops.
     - serious
     - The notes open with release 3.0 whole: views and the area a roll-up
       takes, outline and pins, supplies with the straps' x and the chip
       grid's y, clocks with the means at slow, typical and fast, port budgets
       at 8.69 ns with the worst slack of each port class, resets, scan with
       the chain lengths, spares, power and budget, fill and density, the
       chip-level trial and the open items, each figure with its run. The
       older releases follow, each part titled with its release, and every
       shared section is titled with the releases it holds for.
     - The integration notes, Release 3.0, the current release; the port
       slacks by class (``runs/excerpts/port_classes.txt``, ``make
       port-classes``, compared in ``make signoff``).
   * - HD-2
     - The build notes said that ``make views`` copies release 2.1's views,
       that the stage targets build 2.1 under ``build/g21`` and that the power
       targets run 2.1, and put release 2.0's models in ``views/``.
     - serious
     - The build notes rewritten from the make files: the releases, folders,
       committed view folders and targets as they are, 3.0 the default.
     - The build notes.
   * - HD-3
     - The integration notes are a build input: each release's view check
       reads its pin table by the section's exact title ("Outline and pins"
       for 3.0, "Outline and pins of releases 1.0 to 2.1" for the others); a
       renamed or demoted section fails the view check in ``make signoff``,
       which continuous integration does not run.
     - serious
     - Both titles kept at their level (underlined with ``-``); the releases'
       parts are one level above. The view checks of all seven releases were
       run again on the new notes, and ``make signoff`` on a clean clone.
     - The view checks of releases 1.0 to 3.0 (``make RELEASE=x.y handoff``);
       ``make signoff`` on a clean clone (run ``signoff-29``).
   * - HD-4
     - The kit's density deck writes a ratio into the marker of a failing
       rule only; a passing rule leaves no marker, and measuring it would be
       the project's own density check. The sign-off's DRC takes the kit's
       SRAMs as black boxes.
     - serious
     - The density rules run once on release 3.0's final GDS in a variant
       configuration with its own folder; each rule's verdict, the ratio or
       windows of a failing rule against its limit, "passes; the run gives no
       figure" for a passing windowed rule (the deck's log table gives a
       passing global rule's figure), and how the run treated the SRAMs.
     - Run ``density-3-0`` (``make density-3-0``,
       ``signoff/dongying_pcp_3_0_density.toml``, ``runs/excerpts/density.txt``);
       the integration notes, Fill and density.
   * - HD-5
     - "The margins that fill may use" claimed more than any run supports:
       ``signoff-25`` is without fill, its hold at fast is +0.016 ns on a bank
       path whose capture clock arrives 0.175 ns after launch, and the power
       margin (0.145 mW) is already under the trial layouts' spread (0.351 mW).
     - serious
     - The margins given as measured without fill, with the statement that no
       run with fill exists and what the chip must do if its fill enters the
       outline: keep the abstract's openings free, extract the block with the
       fill, time it again at slow and fast and measure its power again.
     - The integration notes, Fill and density.

Also in the plan and covered: the README's register-port row now gives the
register port's paths, and the scan-shift row names its recovery check; the
chip-level trial and the views comparison ran again on the released views
(run ``trial-4``; run records, Chip-level trial of the abstract, Release 3.0);
the integration notes say which area a chip's roll-up takes (Release 3.0,
Views).

Review of the flow maintenance plan
-----------------------------------

The plan of the flow maintenance after release 3.0 (specification, Flow
maintenance after release 3.0) was read with the Makefile, the make files,
``scripts/path_report.tcl``, the view check's timing step, the build notes and
the committed hold excerpts. Each finding has its fix and the run, check or
record that covers it.

.. list-table::
   :header-rows: 1

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - FM-1
     - The plan blamed the order of the constraints and the clocks'
       propagation in the path report, but the script sets
       ``::clock_tree_built`` first, so the constraint procedures already
       propagate the clocks before they take the mean arrival; swapping the
       order changes nothing. The script ran in the router's session on the
       layout's database, not in the sign-off's timer.
     - serious
     - Find the cause first, printing the reference register in both sessions
       on 3.0's final layout, then time as the sign-off does.
     - Run ``paths-1`` (run records, Flow maintenance after release 3.0): the
       router's timer took the output budget from the reference register's
       early arrival with a reconvergence credit (117.5 ps) and chose another
       register (18.7 ps of the 136.2 ps); the script now runs in openroad on
       the sign-off run's own database with the sign-off's reads, and
       ``make path_reports`` compares ``s_axis_tready`` with the sign-off's own
       slack within 5 ps at slow and fast (-0.2 and -0.5 ps on ``signoff-25``'s
       folder), after seeing that comparison fail on a copy 10 ps off.
   * - FM-2
     - The 5 ps check could not be shown: the script wrote hold at fast, hold
       in shift and the lockup paths only, and 3.0's worst hold endpoints are
       all scan paths. Release 2.0's and 2.0.1's hold-class excerpts list
       ``m_axis_tdata[19]`` at +0.100 ns against the sign-off's +0.148 ns.
     - serious
     - The reports gain the worst port paths (setup at slow, hold at fast);
       excerpts that cannot be regenerated keep a record of the offset.
     - The port reports (``port_func_slow``, ``port_func_fast``) and their
       excerpts; 3.0's path-report excerpts regenerated from the clean-clone
       run; ``runs/path_report_changes.txt`` (``make path-report-changes``)
       for releases 1.0 to 2.1, where the script now gives
       ``m_axis_tdata[19]`` +0.148 ns, off the sign-off's 0.148323 ns by 0.3 ps.
   * - FM-3
     - Targets ran another release's chain under make's default:
       ``spares-table`` under 3.0 ran the 1.1 change order on 3.0's layout;
       ``eco-frozen`` and ``eco12-frozen`` rewrote committed tables from that
       chain; ``repair-study`` passed 3.0's routing margin and reset bound to
       2.0's routing; ``make clean`` under 3.0 deleted every release's folders.
     - serious
     - Each such target calls its own release or refuses any other; ``clean``
       removes the chosen release's folders only.
     - ``make refusal-probe`` (in ``make ci``): 27 targets, each refused under a
       release that it does not serve with nothing built and a dry run going
       ahead under one that it serves; the probe seen to fail once with one
       refusal taken out (run ``refusals-1``); ``make clean`` and ``clean-all``.
   * - FM-4
     - The DEF hashes and the view comparison cover only what the layout
       stamps and the view check read; a wrong threshold, configuration,
       sign-off or check folder of 1.0 to 2.1 after the move would pass every
       target, and a changed stamp text would rebuild every layout stage.
     - serious
     - Before and after the move, a listing of every release variable,
       exported setting and stamp text for each release, alone and as a
       sub-make of 3.0, equal byte for byte.
     - Run ``listing-1``: the fourteen listings of commit ``0681f62`` equal to
       those of ``47abb33`` byte for byte, the comparison first failing on a
       copy with one setting changed; the DEF hashes and the clean-clone run
       beside it.
   * - FM-5
     - A refusal in a recipe runs after its prerequisites, and a parse-time
       refusal in a make file that every release reads would stop ``make
       signoff``'s sub-makes; a hash probe on the build's own final DEF would
       never be undone and would pass into the GDS and hand-off.
     - moderate
     - Refusing targets have no prerequisites under other releases; no
       parse-time refusal; the hash probe runs on a copy.
     - ``make refusal-probe`` (nothing built in an empty build folder);
       ``grade-final-3-0``, whose check first fails on a copy of the DEF with
       one byte changed in a folder of its own, in ``make signoff``.
