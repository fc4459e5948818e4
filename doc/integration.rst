==============================
Dongying-PCP integration notes
==============================

Dongying-PCP is one hard macro on IHP SG13G2, placed twice on the chip, once
for each receive polarization. It holds six SRAMs, routes its signals on Metal1
to Metal5 and brings its supplies out on TopMetal1. TopMetal2 belongs to the
chip and may run over the macro. The ports and registers are specified in the
interface description (Dongying-PCP interface, all sections), and the
floorplan, clocking and budgets in the specification (Dongying-PCP
specification, Floorplan, Clock tree, Power grid and Timing budgets, and
Release 3.0: a compact derivative of release 2.1).

These notes have two parts. The first, Release 3.0, is the current release
whole: a chip team takes release 3.0 from it alone. The older releases follow,
each part titled with its release, and last the sections that releases 1.0 to
2.1 share, each titled with the releases it holds for. Every measured figure
names the run that gave it (run records, Run list); all other figures are
limits or the floorplan's own numbers.

Release 3.0, the current release
================================

Release 3.0 is release 2.1 on a 19.9% smaller outline for the chip's revised
slot: the same function, register map, ``ID`` (revision 3), clocks, modes and
synthesized netlist, and the same ports on the same edges in the same order
along each edge, in a new layout with all masks new. Its release commit is
``92e4d5b``, which builds the final layout of commit ``4b09680`` unchanged.

Unless a figure names another run, the figures of this part come from run
``signoff-25`` (the whole sign-off of release 3.0: ``SIGNOFF PASS``) and from
the project's own checks and the view check on the same layout, quoted in the
report excerpts of ``runs/excerpts/``. The port slacks by class are in
``runs/excerpts/port_classes.txt`` (``make port-classes``, from the view
check's timing of the block in the same run).

Views
-----

``make handoff`` builds every view of release 3.0 from the committed files into
``build/g30/handoff`` and checks them (``scripts/check_views.tcl``, the view
check); ``make views`` copies the checked abstract and the two timing models
into ``views/``, where they are committed. Release 3.0 is make's default
release; the other releases' views are built with ``make RELEASE=x.y handoff``
(Hand-off views of releases 1.0 to 2.1). Take every view anew: none of release
2.1's fits the new outline.

.. list-table:: Hand-off views of release 3.0
   :header-rows: 1

   * - View
     - File in ``build/g30/handoff``
     - Committed copy
   * - GDS
     - ``dongying_pcp.gds``
     - none (rebuilt by ``make handoff``)
   * - LEF abstract
     - ``dongying_pcp.lef``
     - ``views/dongying_pcp.lef``
   * - final netlist, without and with supply pins
     - ``dongying_pcp.v``, ``dongying_pcp_pg.v``
     - none
   * - parasitics at slow (max RC) and fast (min RC)
     - ``dongying_pcp_slow.spef``, ``dongying_pcp_fast.spef``
     - none
   * - Liberty timing models, slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - ``dongying_pcp_slow.lib``, ``dongying_pcp_fast.lib``
     - ``views/dongying_pcp_slow.lib``, ``views/dongying_pcp_fast.lib``
   * - SDC, functional and scan shift
     - ``dongying_pcp_func.sdc``, ``dongying_pcp_shift.sdc``
     - none (sources: ``constraints/func_2_0.sdc``, ``constraints/shift.sdc``)
   * - scan chain order
     - ``dongying_pcp_scan_chains.txt``
     - none

The whole sign-off run (``signoff-25``) finds the committed abstract and models
equal to freshly built ones. Release 2.1's views are in ``views/release_2_1``.

Area. A chip's area roll-up takes the abstract's footprint, 2,009.76 x 1,266.30
um = 2,544,959 um2: the block holds its whole outline, and nothing of the chip
may be placed in it below TopMetal2. The timing models' ``area`` attribute,
2,409,620 um2, is the sum of the Liberty areas of the final layout's 96,148
instances (standard cells with fillers and tap cells, and the six SRAMs): a
sum read once over the final database in a session of the project's own gave
the same figure within 0.1 um2. It leaves out the parts of the core that no row
covers and the core's margins, and is not the block's footprint.

Timing models. Each model is written in a session with its corner alone, from
the functional constraints without the board's driving cells. One instance
timed from the LEF and the models at the port budgets, with its clocks at the
mean insertion delay, gives every port's slack within 5.0 ps of the block's own
timing at slow and 4.0 ps at fast (view check; the check allows 20 ps). The
models carry 174 pins; 15 inputs have no arc, since the block times no path
from them: ``scan_en`` and ``scan_mode`` (held low by case analysis) and the
unread bits ``s_axis_tdata[31:29]``, ``cfg_wdata[15:12]`` and
``cfg_wdata[31:26]``. They cannot carry the reset inputs' bound (Resets).

SDC. The committed constraints set the port budgets with an SDC procedure of
the sign-off installation, which takes the register nearest the mean clock
arrival as the reference. The hand-off SDC files are written out by the timer
with those budgets resolved, so a chip flow reads them without it; the view
check finds no ``source`` line and no machine path in them.

Abstract. ``views/dongying_pcp.lef`` follows release 2.0.1's open rule. Its
obstructions cover Metal1 to TopMetal1 and open as follows (view check):

.. list-table:: Obstructions of release 3.0's abstract
   :header-rows: 1

   * - Layer
     - Blocked
     - Openings
   * - Metal1, Metal2, Metal5
     - the whole outline
     - none
   * - Metal3
     - the outline but for the openings
     - 77, one round each west and east signal pin: the pin grown by 0.21 um
       (the spacing table at the pin's width and run length) on both sides and
       beyond its inner end, 0.93 x 0.62 um, reaching the outline
   * - Metal4
     - the outline but for the openings
     - 97, one round each north signal pin, 0.62 x 0.93 um, the same rule
   * - TopMetal1
     - the outline but for the openings
     - 78, one round each VDD and VSS strap, the strap grown by 1.64 um
       (TopMetal1's spacing) on each side and beyond each end, 7.28 um wide
   * - TopVia2, TopMetal2
     - nothing
     - the chip's

A TopVia2 array centred on a strap therefore stays clear of the obstruction.
Against release 2.1's views (``make compare-views-3-0`` in run ``trial-4``; run
records, Chip-level trial of the abstract, Release 3.0): the footprint, the pin places
and the strap count differ by design; the pin names, each pin's edge and
layer, the pins' order along each edge, their directions and uses are equal;
every timing arc that differs is named (235 at each corner).

Outline and pins
----------------

Release 3.0's outline and pin spans. Releases 1.0 to 2.1 have the outline and
spans of the section Outline and pins of releases 1.0 to 2.1.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - macro outline (die)
     - 2,009.76 x 1,266.30 um, 2.54 mm2
   * - core
     - 1,989.60 x 1,243.62 um, 1.6 to 1, 10.08 um in from the west and
       east edges and 11.34 um from the south and north edges
   * - signal layers
     - Metal1 to Metal5
   * - supply pins
     - TopMetal1
   * - free for the chip over the macro
     - TopMetal2

Pins stand on three edges, in release 2.1's order along each edge. The spans
below are fixed by the floorplan and are given from the lower-left corner of
the outline; every pin shape lies wholly within its span. The pin positions
inside each span come from the layout, and the LEF is the reference for them.
The view check reads this table and checks every pin of the LEF against it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span (um)
     - Layer
   * - ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``s_axis_tready``
     - west
     - y 546.76 to 1,165.36
     - Metal3
   * - ``m_axis_tdata[31:0]``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser[7:0]``, ``m_axis_tready``
     - east
     - y 357.80 to 526.76
     - Metal3
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``,
       ``cfg_ack``, ``cfg_rdata[31:0]``
     - north
     - x 880.12 to 995.12
     - Metal4
   * - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
     - north, at the middle
     - x 995.12 to 1,015.12
     - Metal4
   * - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - north
     - x 1,015.12 to 1,130.12
     - Metal4

There are 174 signal pins: 34 on the west edge, 43 on the east edge and 97 on
the north edge. Against release 2.1 every pin moved along its edge, each edge's
row by one amount (west -194.88 um, east -6.72 um, north -118.08 um), and kept
its layer, shape and order (``make compare-views-3-0``, run ``trial-4``). The sample stream comes
from the decimator on the west side, the spectra leave for the averager on the
east side, and the register port, clocks, resets and test pins meet the chip at
the middle of the north edge. Orientations R0 and MY were tried in the
chip-level trial, and only these two are allowed.

Supplies and feed points
------------------------

The supply pins are the block's TopMetal1 straps, 4 um wide, in VDD and VSS
pairs 6 um apart every 50 um; they run north to south over the core's height
(y 10.71 to 1,255.59 um). The LEF marks them as the only pins on TopMetal1.

.. list-table:: TopMetal1 straps of release 3.0 (x from the die's lower-left corner)
   :header-rows: 1

   * - Net
     - Strap centres (x, um)
     - Straps
   * - ``VDD``
     - 49.80 + 50 k, for k = 0 to 38
     - 39
   * - ``VSS``
     - 59.80 + 50 k, for k = 0 to 38
     - 39

The chip's grid is expected to cross the macro with horizontal TopMetal2
straps, a VDD strap every 200 um at y = 61.34 + 200 k um and a VSS strap every
200 um halfway between them at y = 161.34 + 200 k um, k = 0 to 5 on this
outline (block coordinates), and to connect with TopVia2 at every crossing with
a TopMetal1 strap of the same net: 39 straps times 6 chip straps, 234 feed
points a net. The block's static drop analysis feeds each net at these 234
points (``make RELEASE=3.0 power-sources`` writes them into the sign-off
configuration). On the workload (15.86 mW at the typical corner) the block's
own drop is 0.033% on VDD and 0.035% on VSS, against 3% a rail, so 2.96% is
left for the chip's grid above the crossings. A coarser chip grid would raise
the block's drop. TopMetal2 lines wider than 5 um that run side by side for
more than 50 um must keep 5 um apart (the kit's rule TM2.bR), in straps and
rings alike; the block draws no TopMetal2 (0 shapes, own check).

Clocks
------

Both clock pins enter at the middle of the north edge (x 995.12 to
1,015.12 um, Metal4), beside the resets.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
     - Insertion delay
     - Skew
   * - ``clk``
     - 8.69 ns (115.07 MHz)
     - core clock
     - at most 2.7 ns to every flop and SRAM clock pin
     - at most 0.6 ns
   * - ``cfg_clk``
     - 20 ns (50 MHz)
     - asynchronous to ``clk``
     - not limited
     - not limited

The limits hold at the slow corner. The port budgets count from the mean
arrival of the clock at the block's port registers, and the clock trees of the
decimator and the averager are balanced to that mean. The timing models carry
the insertion delay in their arcs; the table gives it for the chip's balancing.

.. list-table:: Insertion delay of release 3.0 (run ``signoff-25``: the sign-off's port-register means, the clock report for the rest)
   :header-rows: 1

   * - Corner
     - ``clk``, mean at the port registers
     - ``clk``, least to most over flops and SRAMs
     - ``clk`` skew
     - ``cfg_clk``, mean at the port registers
   * - slow (1.08 V, 125 C)
     - 1.779 ns
     - 1.645 to 2.179 ns
     - 0.534 ns
     - 0.477 ns
   * - typical (1.2 V, 25 C)
     - 1.138 ns
     - 1.045 to 1.405 ns
     - 0.360 ns
     - 0.301 ns
   * - fast (1.32 V, -40 C)
     - 0.777 ns
     - 0.712 to 0.962 ns
     - 0.249 ns
     - 0.202 ns

The port registers are the 148 registers of ``clk`` and the 65 of ``cfg_clk``
that take or drive a port; at each corner they lie within 0.149 ns (``clk``)
and 0.011 ns (``cfg_clk``) of their mean. At slow the SRAM clock pins arrive
between 0.134 ns before and 0.074 ns after the ``clk`` mean (1.645 to
1.853 ns). A chip that balances to release 2.1's or an older release's means is
off by their difference: release 1.1's ``cfg_clk`` mean at slow was 0.693 ns,
0.216 ns later than 3.0's, more than 3.0's worst port hold slack at fast
(0.130 ns, Port budgets).

``clk`` and ``cfg_clk`` need no balancing against each other in functional
use: every crossing between them is synchronized inside the block (two-flop
synchronizers on the request and acknowledge levels, with the payload held
while they cross). In scan shift both clock pins take the tester clock at 40 ns
(25 MHz), in phase, and the block is timed with the two clocks as one
synchronous pair (Scan).

Port budgets
------------

.. list-table:: Functional mode: budgets at 8.69 ns and the block's worst slack by port class (run ``signoff-25``, ``runs/excerpts/port_classes.txt``)
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, max and min
     - Inside the block after uncertainty
     - Worst setup slack, slow
     - Worst hold slack, fast
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``m_axis_tready``
     - ``clk``
     - input 3.9 ns and 0 ns
     - 4.49 ns
     - +1.430 ns (``s_axis_tvalid``)
     - +0.194 ns (``m_axis_tready``)
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tuser``
     - ``clk``
     - output 5.1 ns and 0 ns
     - 3.29 ns
     - +1.366 ns (``s_axis_tready``)
     - +0.130 ns (``m_axis_tuser[1]``)
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_clk``
     - input 9.0 ns and 0 ns
     - 10.4 ns
     - +9.570 ns (``cfg_addr[1]``)
     - +0.132 ns (``cfg_wdata[8]``)
   * - ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - output 9.0 ns and 0 ns
     - 10.4 ns
     - +9.653 ns (``cfg_rdata[20]``)
     - +0.172 ns (``cfg_rdata[4]``)
   * - ``scan_in`` (``scan_en`` and ``scan_mode`` held low)
     - ``clk``
     - input 3.9 ns and 0 ns
     - 4.49 ns
     - +2.526 ns (``scan_in[2]``)
     - +0.209 ns (``scan_in[4]``)
   * - ``scan_out``
     - ``clk``
     - output 5.1 ns and 0 ns
     - 3.29 ns
     - +1.466 ns (``scan_out[2]``)
     - +0.192 ns (``scan_out[7]``)
   * - ``rst_n``, ``cfg_rst_n``
     - own clock
     - input 3.9 ns and 0 ns; ``set_max_delay`` of one period
     - 8.69 ns and 20 ns to the synchronizer (no hold check)
     - +2.505 ns (``rst_n``, the bound)
     - none

Every input is driven by a ``sg13g2_buf_4`` and every output drives 20 fF. The
uncertainty is 0.3 ns on ``clk`` and 0.6 ns on ``cfg_clk`` for setup and 50 ps
for hold, with derates of 5% on cell and net delays. The time inside the block
is the period less the outside delay and the setup uncertainty: 8.69 - 3.9 -
0.3 = 4.49 ns for a stream input, 8.69 - 5.1 - 0.3 = 3.29 ns for a stream
output, 20 - 9.0 - 0.6 = 10.4 ns on the register port. The worst setup slack at
fast and hold slack at slow of each class are in the same excerpt; across all
classes the worst are +1.366 ns of setup at slow and +0.130 ns of hold at fast.
The registers that take an input port were given 0.1 ns more hold in layout
than the rest, for the balance error of the chip's tree against this block's.
In scan shift every port has 10 ns outside the block each way, at 40 ns.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Active
     - Minimum low time
   * - ``rst_n``
     - ``clk``
     - low
     - 60 ns
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - low
     - 60 ns

Each reset asserts asynchronously and is released through a two-flop
synchronizer of its own domain, so the chip may drive it without regard to
either clock. The minimum length, three ``cfg_clk`` periods and more than six
``clk`` periods at 8.69 ns, lets both synchronizers and the register-port
handshake settle in both domains (Dongying-PCP specification, Clocks and
resets). The resets may be asserted alone or together. The block bounds each
reset's path to its synchronizer with ``set_max_delay`` of one period of its
clock; at slow ``rst_n`` meets it with +2.505 ns and ``cfg_rst_n`` with
+15.171 ns (view check). A Liberty arc cannot carry that bound: the timing
models do not hold it, and the chip keeps the reset inputs to the input budget
of their clock.

A core reset withdraws a spectrum in progress without ``m_axis_tlast``, so the
averager's input must be reset together with this block. The first transfer
after a reset is taken once the synchronizer has released its domain, two
cycles of its clock later (Dongying-PCP interface, Resets). With ``scan_mode``
high the resets bypass the synchronizers, and the tester holds them high while
shifting.

Scan
----

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - ``clk`` 8.69 ns, ``cfg_clk`` 20 ns
   * - shift
     - 1
     - 1
     - both 40 ns (25 MHz) from the tester, on both clock pins in phase

In functional use the chip ties ``scan_en`` and ``scan_mode`` low. ``scan_en``
selects the scan input of every flop and opens every clock gate. ``scan_mode``
takes both resets straight from their pins. Only these two modes are
constrained.

There are eight chains, from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6
hold 663 flops each and chain 7 holds 664, 5,305 in all (the scan flush
excerpt); the 61 unused spare flops sit on no chain. Every scan port is on
``clk``. The 70 ``cfg_clk`` flops sit in the middle of chain 0 between two
lockup latches (``scan_lockup_0_1`` from ``clk`` to ``cfg_clk`` and
``scan_lockup_0_2`` back). Each latch is open while the clock of the flop
before it is low, so the first flop on the other clock gets half a period of
hold. In shift mode the two clocks are timed as one synchronous pair: out of
the latches at least 16.785 ns of setup and 19.829 ns of hold at slow, and
18.274 ns and 19.781 ns at fast; into the latches, within one clock, at least
0.465 ns of hold at slow and 0.152 ns at fast. The worst hold in shift mode is
the functional one, +0.016 ns at fast between two bank registers (Fill and
density). The chain order, flop by flop, is in
``dongying_pcp_scan_chains.txt`` of the hand-off. A simulation of the final
netlist shifts a pattern through every chain (``make scan_flush``: 8 chains
passed).

Spare cells
-----------

61 groups of release 1.1's mix (20 cells each: the 15 logic cells and flops and
5 tie-low cells, 1,220 in all), their centres planned over the standard-cell
area, every standard cell within 140 um of a group's centre (134.8 um at most,
own layout check), every input tied low and every output open; none is used. Their names begin with ``spare_``; their
places are in the final DEF. Unused spares sit on no scan chain and take no
clock.

Power and budget
----------------

Power by state. The figures below are the sign-off's power check on release
3.0's final netlist with extracted parasitics, at the typical corner (1.20 V,
25 C) with ``clk`` at 8.69 ns and ``cfg_clk`` at 20 ns, beside release 2.1's.
The states, runs and windows are release 2.1's (the same netlist and state
bench); each state is a simulated run that checks every spectrum against the
reference model, and each figure is the average over the stated window (run
``power-states-4``, and run ``signoff-25`` for one frame; run records, Power
by unit and by state of release 3.0).

.. list-table:: Power by state of release 3.0, typical corner
   :header-rows: 1

   * - State
     - Window
     - 2.1, one instance (mW)
     - 3.0, one instance (mW)
     - 3.0, two instances (mW)
   * - continuous operation, 40 taps, over the two parts of a frame period
     - one frame period (40,960 cycles) in steady state, two windows
     - 26.58
     - 26.47
     - 52.94
   * - continuous operation, 40 taps
     - three whole frames (122,880 cycles) in steady state
     - 23.49
     - 23.46
     - 46.93
   * - continuous operation, 1 tap, over the two parts of a frame period
     - one frame period (20,224 cycles) in steady state, two windows
     - 24.68
     - 25.34
     - 50.68
   * - continuous operation, 1 tap
     - three whole frames (60,682 cycles) in steady state
     - 22.57
     - 23.08
     - 46.15
   * - one frame run once (the bench's workload)
     - 67,137 cycles, of which 61% pulse compression and 30% FFT
     - 15.74
     - 15.86
     - 31.71
   * - idle: clocks running, configured, no samples
     - 20,000 cycles
     - 2.72
     - 3.24
     - 6.48
   * - reset held, clocks running
     - 20,000 cycles
     - 2.70
     - 3.22
     - 6.44

The one-frame workload's phases: configuration at 3.36 mW, pulse compression
at 17.07 mW, the FFT at 22.22 mW and the register reads after the last
spectrum at 3.25 mW; weighted by their lengths they give 17.41 mW, above the
whole-run figure, as for release 2.1 (SRAMs used part of the time, below).
Over the two parts of
one frame period, at 40 taps the part in which the previous frame's FFT still
runs (35.96 mW) and the part after it (17.18 mW) average 26.47 mW; at 1 tap
the part in which it runs (19,925 cycles, 25.02 mW) and the part after it
(299 cycles, 46.80 mW) average 25.34 mW. Idle and reset held are 0.52 mW above
release 2.1's, and the 1-tap state 0.51 to 0.66 mW: the part of the clock
tree that switches with nothing to do is larger on the new layout (in idle
200 of its cells switch against 152, and it takes 2.14 against 1.62 mW).

SRAMs used part of the time. The power check's SRAM figures and the project's
own SRAM estimate are release 2.1's in every state (the same netlist, bench
and windows): the corner-turn SRAMs take 5.21 mW on the check and 9.34 mW on
the own estimate in the 40-tap state over a frame period, and 10.08 and
18.90 mW in the 1-tap state over a frame period. With the own estimate in place
of the check's SRAM figures, one frame comes to 20.1 mW (own estimate).

Budget. As for release 2.1, the chip should budget the largest continuous
state over the two parts of one frame period, on two bases: the check's
figure, and the check's figure with the own SRAM estimate in place of its SRAM
figures.

.. list-table:: Budget of release 3.0: continuous states over the two parts of a frame period (typical corner, mW)
   :header-rows: 1

   * - State
     - Power check, one instance
     - Power check, two instances
     - With the own SRAM estimate, one instance
     - With the own SRAM estimate, two instances
   * - continuous operation, 40 taps
     - 26.47
     - 52.94
     - 30.67
     - 61.34
   * - continuous operation, 1 tap
     - 25.34
     - 50.68
     - 34.26
     - 68.52

The 1-tap continuous state with the own SRAM estimate sets the budget: it is
the largest state on either basis. The chip's planning figure for release 3.0
is 34.3 mW for one instance and 68.5 mW for two (the project's own estimate,
not the sign-off's figure; release 2.1: 33.6 and 67.2 mW). On the power check
alone the 40-tap state is the larger, 26.5 mW for one instance and 52.9 mW for
two. Over three whole frames the 1-tap state with the own SRAM estimate is
34.2 mW (68.4 mW for two). At the fast corner (1.32 V, -40 C) the 40-tap state
over the same three frames gives 28.98 mW for one instance and 57.95 mW for two
on the power check, and the one-frame workload 19.57 mW; the 1-tap state was
not run at the fast corner.

The one-frame workload is 15.86 mW against the goal of at most 16.0 mW, a
margin of 0.145 mW; three layouts of release 3.0 with the same netlist read
15.505 to 15.856 mW on the same check, a spread of 0.351 mW. By unit (an
estimate, as for release 2.1), the four lanes and their sum take 33% of the
15.86 mW (33% in release 2.1), the clock tree 24% (22%), the corner-turn memory
with its four SRAMs 14% (14%), the FFT sequencer, butterfly and output 11%
(11%), the repair buffers 9% (10%) and the coefficient memory with its two
SRAMs and the bank 2% (2%).

Fill and density
----------------

The block carries no metal fill and no fill of Activ or GatPoly beyond the
filler cells in its rows. Its timing, power and drop were signed off without
fill, and its DRC (the kit's main and extra rules) is clean without fill (run
``signoff-25``). The release's sign-off configuration
(``signoff/dongying_pcp_3_0.toml``) does not run the kit's density rules and
does not claim them.

Density run. The kit's density rules were run once on release 3.0's final GDS
in a variant configuration, ``signoff/dongying_pcp_3_0_density.toml`` (the
release's configuration with the density rules added), with DRC alone
(``make density-3-0``: ``signoff run ... --only drc``, output folder
``build/signoff/density-3-0``), run ``density-3-0`` (report excerpt ``runs/excerpts/density.txt``). It gave
``SIGNOFF FAIL``: the DRC check failed on 12 density rules with 45 markers. In
the same check the GDS matched the database and the kit's main and extra rules
found no marker, as in run ``signoff-25``.

The deck judges two kinds of rule. Global rules take one ratio over the whole
die, here the block's outline of 2,544,959 um2: on a chip they are judged over
the whole chip's die, to which the block adds its share. Windowed rules take
the ratio in every window of 800 x 800 um, stepped by 400 um, and are judged
where the block stands. For a rule that fails, its markers carry the ratio (a
global rule) or one ratio for each failing window; a rule that passes leaves no
marker. The deck's log also prints, for each layer, its area and density over
the whole die; those figures are given where a rule passes.

SRAMs. The density rules read the GDS with the kit's SRAM cells in their full
layout, so the SRAMs' own shapes count in every layer's ratio; the SRAMs take
1,156,763 um2, 47% of the core. The main and extra rules take them as black
boxes, not checked inside, as the run's note says.

.. list-table:: The kit's density rules on release 3.0 without fill (run ``density-3-0``)
   :header-rows: 1

   * - Rule
     - Layer, kind
     - Limit
     - Verdict and figure
   * - AFil.g
     - Activ, global
     - at least 35%
     - fails: 33.481%
   * - AFil.g1
     - Activ, global
     - at most 55%
     - passes (log table: 33.48%)
   * - AFil.g2, AFil.g3
     - Activ, windowed
     - at least 25%, at most 65%
     - pass; the run gives no figure
   * - GFil.g
     - GatPoly, global
     - at least 15%
     - passes (log table: 21.36%)
   * - M1.j, M2.j, M3.j, M4.j, M5.j
     - Metal1 to Metal5, global
     - at least 35%
     - fail: 31.544%, 22.184%, 26.836%, 25.465%, 18.949%
   * - M1.k to M5.k
     - Metal1 to Metal5, global
     - at most 60%
     - pass (log table: the ratios above)
   * - M1Fil.h
     - Metal1 with its fill, windowed
     - at least 25%
     - passes; the run gives no figure
   * - M2Fil.h
     - Metal2 with its fill, windowed
     - at least 25%
     - fails in 11 of the 15 windows: 18.749% to 22.792%, the lowest in the
       window x 0 to 800, y 400 to 1,200 um
   * - M3Fil.h
     - Metal3 with its fill, windowed
     - at least 25%
     - fails in 3 windows: 23.614% to 24.802%, the lowest in the window x 0 to
       800, y 400 to 1,200 um
   * - M4Fil.h
     - Metal4 with its fill, windowed
     - at least 25%
     - fails in 8 windows: 20.892% to 23.608%, the lowest in the window x
       1,209.76 to 2,009.76, y 400 to 1,200 um
   * - M5Fil.h
     - Metal5 with its fill, windowed
     - at least 25%
     - fails in all 15 windows: 17.445% to 24.586%, the lowest in the window x
       1,209.76 to 2,009.76, y 400 to 1,200 um
   * - M1Fil.k to M5Fil.k
     - Metal1 to Metal5 with their fill, windowed
     - at most 75%
     - pass; the run gives no figure
   * - TM1.c
     - TopMetal1, global
     - at least 25%
     - fails: 15.252%
   * - TM1.d
     - TopMetal1, global
     - at most 70%
     - passes (log table: 15.25%)
   * - TM2.c
     - TopMetal2, global
     - at least 25%
     - fails: 0.000%
   * - TM2.d
     - TopMetal2, global
     - at most 70%
     - passes (log table: 0.00%)
   * - LBE.i
     - LBE, global
     - at most 20%
     - passes (log table: 0.00%)
   * - Slt.i, Metal1 to TopMetal2
     - slits in each metal plate over 35 x 35 um
     - at least 6%
     - pass; the run gives no figure

The windows on this outline, as the markers' boxes show, start at x = 0, 400,
800, 1,200 and 1,209.76 um and at y = 0, 400 and 466.30 um, 15 in all. Each
window marker is listed in the excerpt with its box and ratio. On a chip the
windows stand on the chip's own grid, so they fall elsewhere over the block.
The global minimums (Activ, Metal1 to Metal5, TopMetal1) are judged on the
chip over its whole die, where the chip's fill and its other blocks add to the
block's share; the windowed minimums of Metal2 to Metal5 fail over the block
itself, and only fill inside the outline can meet them there.

What a block without TopMetal2 cannot meet. The block draws no TopMetal2, so
TM2.c (at least 25% of TopMetal2 over the die) fails at 0% over the block's
outline and cannot be met by the block: the chip's TopMetal2 grid and fill over
the whole die meet it or not. TM2.d (at most 70%) passes at 0%.

Fill by the chip. The chip fills the macro's area with the rest of the die and
runs the density rules on the whole chip. If its fill enters the block's
outline, the chip must:

- keep the abstract's openings round the signal pins (Metal3 and Metal4) and
  round the supply straps (TopMetal1) free of fill in their layers;
- extract the block's wires again with the fill in place;
- time the block again at slow and at fast with those parasitics;
- measure the block's power again.

No run of this block with fill exists, and no figure here says how much margin
fill may take. The block's margins as measured without fill (run
``signoff-25``):

- setup: +0.437 ns at slow, from the read data of corner-turn SRAM
  ``u_ct_mem.gen_sram[1]`` (``A_DOUT[13]``) to its capture register
  ``captured[13]``;
- hold at fast: +0.016 ns, from ``u_coef_bank.bank_word[498]`` to the scan
  data input of ``bank_word[578]`` (``SCD``), whose capture clock arrives
  0.175 ns after the launch clock (0.866 against 0.691 ns). Fill adds
  capacitance to clock and data wires alike, and a slower capture branch can
  take this path below zero;
- the workload power: 15.86 mW against the goal of at most 16.0 mW, a margin
  of 0.145 mW, which is smaller than the spread of three layouts of release 3.0
  with the same netlist (15.505 to 15.856 mW, 0.351 mW).

Chip-level trial
----------------

Run ``trial-4`` (run records, Chip-level trial of the abstract, Release 3.0)
took release 3.0's released views: the abstract and GDS of the hand-off,
equal to the committed ``views/`` and to those of the release commit. Two
instances of the block stand on a trial die of 4,093.44 x 1,343.16 um,
``u_r0`` in R0 and ``u_my`` in MY, side by side with a 41.28 um routing channel
into which both instances' east pins face; each of the 348 signal pins is
wired to its own die pin, which the router placed; the chip grid of Supplies and
feed points runs over both with 10 um TopMetal2 straps.

- Routing: no violation, no pin-access finding and no open net.
- TopVia2: 234 of 234 feeds per net (VDD and VSS) and instance, each array
  clear of the abstract's TopMetal1 obstruction.
- With both block GDS merged in (the kit's SRAM cells emptied), each of the
  348 die pins reaches the block pin of its name in its own instance and no
  other, and the supply die pins reach all 39 straps of each net in each
  instance.
- The kit's DRC deck with the sign-off's options: no marker in bands along each
  instance's three pin spans, nor on TopMetal1, TopVia2 and TopMetal2 over the
  whole die.
- The probes fail as they must: the whole-layer abstract (936 missing feeds),
  the count against 315 feed points, a cut wire and a moved instance (open
  nets), a pin shifted onto its neighbour (two nets merge) or into a free place
  (the pin left open), and a GDS with planted DRC faults.

Every figure equals run ``trial-3``'s, which ran on the views of commit
``31529e1`` before the final layout; the released timing models differ from
those only at ``s_axis_tdata[0]`` and ``[17]``, by at most 0.01 ps and 0.03 fF.
Not done: the density rules and a DRC run of the whole die on all layers at
chip level, the connectivity check with every block shape, and orientations
other than R0 and MY.

Open items
----------

What is open for a chip team, each recorded in the release notes (Release 3.0,
Known to be open in release 3.0):

- No run with fill exists (Fill and density); the block fails the kit's global
  density rules on its own outline and some windowed ones.
- Hold slack at fast is +0.016 ns without fill.
- The workload power's margin (0.145 mW) is smaller than the spread of the
  trial layouts (0.351 mW); the budget uses the 1-tap state with the project's
  own SRAM estimate (Power and budget).
- The power check's SRAM figure over windows of partial use is a lower bound.
- The timing models cannot carry the reset inputs' bound (Resets).
- Orientations other than R0 and MY were not tried.
- The starting utilization of 70%, against the 53% at which the requirements
  size the outline: the outline is the chip's revised slot.

Release 2.1
===========

Release 2.1 is a lower-power drop-in for release 2.0 (specification, Release
2.1: power recovery of the 115 MHz grade): the same function, register map,
``ID`` (revision 3), clocks, outline, pins and pin order, in a new layout with
all masks new. For the chip:

- Take every view anew: GDS, netlists, parasitics, the timing models at slow
  and fast (``views/dongying_pcp_slow.lib``, ``_fast.lib``), the SDC of each
  mode and the chain order. The eight chains hold 663 flops each but the last,
  664 (5,305 in all); the chain order file gives them.
- The abstract (``views/dongying_pcp.lef``) follows release 2.0.1's open rule:
  the same size, pins, pin shapes and obstructions with their openings, line
  for line; only the pins' antenna figures change, with the layout (131 of 176
  pins). Release 2.0.1's abstract is in ``views/release_2_0_1``. The chip-level
  trial of release 2.0.1 (orientations R0 and MY, the chip's TopMetal2 grid)
  ran again on 2.1's abstract and GDS with the same result: routed clean, 315
  of 315 TopVia2 feeds per net and instance, 348 of 348 pins joined, no DRC
  marker in the bands and top metals (run ``trial-2``, run records, Chip-level
  trial of the abstract, Release 2.1).
- Timing at the ports: every port meets the stream and register-port budgets
  (sign-off, run ``signoff-23``), and the models agree with the block within
  7 ps. Against 2.0.1's models the setup times of ``scan_in[3]``,
  ``scan_in[5]`` and ``s_axis_tvalid`` grew by up to 1.43 ns at slow (0.50 ns
  at fast) and ``s_axis_tready``'s clock to output fell by 0.83 ns: each
  port's buffer now stands at its pin, so the wire to its loads is the block's
  (``make compare-views-2-1``; run records, Chip-level trial of the abstract,
  Views against release 2.0.1). A chip that timed 2.0.1's models with less
  than 1.5 ns in hand on the scan inputs should time them again.
- Clocks: insertion delay 1.520 to 2.011 ns at slow (2.0: 1.727 to 2.137 ns);
  the models carry it.

Power of release 2.1
--------------------

Power by state. The figures below are the sign-off's power check on release
2.1's final netlist with extracted parasitics, at the typical corner (1.20 V,
25 C) with ``clk`` at 8.69 ns and ``cfg_clk`` at 20 ns, beside release 2.0.1's.
Each state is a simulated run that checks every spectrum against the reference
model, and each figure is the average over the stated window (runs
``power-states-2`` and, for the 1-tap state over the two parts of a period,
``power-states-3``, and run ``signoff-23`` for one frame; run records, Power by
unit and by state of release 2.1).

.. list-table:: Power by state, typical corner
   :header-rows: 1

   * - State
     - Window
     - 2.0.1, one instance (mW)
     - 2.1, one instance (mW)
     - 2.1, two instances (mW)
   * - continuous operation, 40 taps, over the two parts of a frame period
     - one frame period (40,960 cycles) in steady state, two windows
     - 36.14
     - 26.58
     - 53.16
   * - continuous operation, 40 taps
     - three whole frames (122,880 cycles) in steady state
     - 32.99
     - 23.49
     - 46.98
   * - continuous operation, 1 tap, over the two parts of a frame period
     - one frame period (20,224 cycles) in steady state, two windows
     - not run
     - 24.68
     - 49.36
   * - continuous operation, 1 tap
     - three whole frames (60,682 cycles) in steady state
     - 24.37
     - 22.57
     - 45.13
   * - one frame run once (the bench's workload)
     - 67,137 cycles, of which 61% pulse compression and 30% FFT
     - 19.55
     - 15.74
     - 31.48
   * - idle: clocks running, configured, no samples
     - 20,000 cycles
     - 3.03
     - 2.72
     - 5.44
   * - reset held, clocks running
     - 20,000 cycles
     - 3.01
     - 2.70
     - 5.40

The frame periods and windows are release 2.0.1's. The one-frame workload runs
its phases in turn: configuration at 2.85 mW, pulse compression at 17.14 mW,
the FFT at 21.84 mW and the register reads after the last spectrum at
2.73 mW; weighted by their lengths the phases give 17.29 mW, above the
whole-run figure, for the reason below.

Over the two parts of one frame period, at 40 taps the part in which the
previous frame's FFT still runs (36.13 mW) and the part after it (17.22 mW)
average 26.58 mW. At 1 tap the previous frame's FFT runs through nearly the
whole period: the part in which it runs (19,925 cycles, 24.36 mW) and the part
after it (299 cycles, 46.22 mW) average 24.68 mW.

SRAMs used part of the time. For an SRAM used only part of a window, the power
check's figure is a lower bound: over a window in which its enable pins change,
the check gives less than the energy of the accesses that the window holds.
Beside it stands the project's own estimate (own: the kit's Liberty energy of
each clock edge by the state of the enable pins, times the edges counted in
each SRAM in the same window of an RTL run, plus leakage; the other pins'
toggles are not counted). The coefficient SRAMs, read now only when the
coefficient bank misses (490 reads of each in the one-frame workload, against
40,960 in release 2.0.1), take 0.002 to 0.005 mW on the check and 0.080
to 0.095 mW on the own estimate. The corner-turn SRAMs take, on the check and on
the own estimate:

.. list-table:: Corner-turn SRAMs, check and own estimate (mW, one instance)
   :header-rows: 1

   * - State
     - Power check
     - Own estimate
   * - continuous operation, 40 taps, over the two parts of a frame period
     - 5.21
     - 9.34
   * - continuous operation, 40 taps, three whole frames
     - 2.19
     - 9.34
   * - continuous operation, 1 tap, over the two parts of a frame period
     - 10.08
     - 18.90
   * - continuous operation, 1 tap, three whole frames
     - 7.85
     - 18.90
   * - one frame run once
     - 1.50
     - 5.70

With the own estimate in place of the check's SRAM figures, one frame comes to
20.0 mW (own estimate).

Budget. The chip should budget the largest continuous state over the two parts
of one frame period, as for release 2.0.1, and since the power check's SRAM
figure is a lower bound, on two bases: the check's figure, and the check's
figure with the own SRAM estimate in place of its SRAM figures.

.. list-table:: Budget: continuous states over the two parts of a frame period (typical corner, mW)
   :header-rows: 1

   * - State
     - Power check, one instance
     - Power check, two instances
     - With the own SRAM estimate, one instance
     - With the own SRAM estimate, two instances
   * - continuous operation, 40 taps
     - 26.58
     - 53.16
     - 30.78
     - 61.56
   * - continuous operation, 1 tap
     - 24.68
     - 49.36
     - 33.60
     - 67.21

The 1-tap continuous state with the own SRAM estimate sets the budget: it is
the largest state on either basis. The chip's planning figure is 33.6 mW for
one instance and 67.2 mW for two (the project's own estimate, not the
sign-off's figure). On the power check alone the 40-tap state is the larger,
26.6 mW for one instance and 53.2 mW for two; earlier editions of these notes
gave that figure as the budget (release 2.0.1: 36.1 and 72.3 mW, on the check
alone). Over three whole frames the 1-tap state with the own SRAM estimate is
33.7 mW (67.4 mW for two). At the fast corner (1.32 V, -40 C) the project's
own run of the 40-tap state over the same three frames gives 29.03 mW for one
instance and 58.06 mW for two on the power check, and the one-frame workload
19.43 mW; the 1-tap state was not run at the fast corner.

By unit, on the one-frame workload (an estimate that groups the power check's
per-instance figures, with the flattened logic given to the unit whose
registers it feeds), the four lanes and their sum take 33% of the 15.74 mW
(26% in release 2.0.1), the clock tree 22% (18%), the corner-turn memory with
its four SRAMs 14% (12%), the FFT sequencer, butterfly and output 11% (10%),
the repair buffers 10% (9%) and the coefficient memory with its two SRAMs and
the bank 2% (19%).

Release 2.0.1
=============

Release 2.0.1 hands off release 2.0's layout with its views revised for chip
integration (specification, Release 2.0.1: hand-off views for chip
integration). The GDS, the netlists, the parasitics, the timing models at slow
and fast, the SDC of each mode and the chain order are release 2.0's, copied
from its hand-off; no mask changes, and ``ID`` stays at revision 3. Only the
abstract is new. Figures of this section come from run ``signoff-21``, the
view check of the same layout and the chip-level trial (``runs/chip_trial.rst``).

Abstract. ``views/dongying_pcp.lef`` has release 2.0's size, pins, directions,
uses, pin shapes and antenna figures (its pin sections equal 2.0's line for
line). Its obstructions cover Metal1 to TopMetal1, so nothing of the chip may
cross the block below TopMetal2, and open as follows:

.. list-table::
   :header-rows: 1

   * - Layer
     - Blocked
     - Openings
   * - Metal1, Metal2, Metal5
     - the whole outline
     - none
   * - Metal3
     - the outline but for the openings
     - 77, one round each west and east signal pin: the pin (0.72 x 0.2 um)
       grown by 0.21 um (the spacing table at the pin's width and run length)
       on both sides and beyond its inner end, 0.93 x 0.62 um, reaching the
       outline
   * - Metal4
     - the outline but for the openings
     - 97, one round each north signal pin, 0.62 x 0.93 um, the same rule
   * - TopMetal1
     - the outline but for the openings: 2.72 um in each 6 um gap between a
       VDD and a VSS strap, 42.72 um between pairs
     - 90, one round each VDD and VSS strap, the strap grown by 1.64 um
       (TopMetal1's spacing) on each side and beyond each end, 7.28 um wide
   * - TopVia2, TopMetal2
     - nothing
     - the chip's

A TopVia2 array centred on a strap therefore stays clear of the obstruction.
``make compare-views`` finds release 2.0.1's models equal to 2.0's in all 638
arcs at slow and at fast, the footprint and the 176 pin sections equal, and
names the difference of the obstructions layer by layer.

Earlier abstracts. Releases 1.0, 1.1, 1.2 (``views/release_1_2``) and 2.0
(``views/release_2_0``) cover each layer from Metal1 to TopMetal1 whole: every
signal pin and every supply strap of theirs lies inside an obstruction of its
own layer. A router that reads an obstruction as metal, or a check that flags a
via on a pin inside one, finds every chip wire and TopVia2 at those pins in
conflict; use the release 2.0.1 abstract with the 2.0 layout.

Chip-level trial (``make trial``, ``tests/cases/chip_trial``). Two instances of
the block on a trial die of 4,566.72 x 1,490.58 um, ``u_r0`` in its own
orientation (R0) and ``u_my`` mirrored about the vertical axis (MY), side by
side with a 41.28 um routing channel between them into which both instances'
east pins face; each of the 348 signal pins wired to its own die pin, which the
router placed; the chip grid of releases 1.0 to 2.1 (Power grid of releases 1.0 to 2.1) over both, with 10 um
TopMetal2 straps. Results on each abstract:

.. list-table::
   :header-rows: 1

   * - Abstract
     - Routing
     - TopVia2 feeds with the strap clear of the obstruction
   * - release 2.0.1
     - no pin-access finding, no violation, no open net
     - 315 of 315 per net, VDD and VSS, in both instances
   * - release 2.0
     - the same: this router reaches pins under an obstruction of their own
       layer without a finding (a fact about this router, not evidence that
       the abstract serves)
     - 0 of 315: every array lies inside the whole-layer TopMetal1
       obstruction

With both block GDS merged in (the kit's SRAM cells emptied), a connectivity
check of the merged GDS found each of the 348 die pins' nets on the block pin of
its name in its own instance and on no other, and the supplies on all 45 straps
of each net in each instance. The same check fails on an abstract with one west
pin shifted by one pitch (0.84 um): onto its neighbour two nets merge, and into
a free place the block pin is left open; the router alone did not show the
second. The kit's DRC deck, run with the sign-off's options, found no marker in
bands along each instance's three pin spans or over the whole die on TopMetal1,
TopVia2 and TopMetal2; the density rules and a whole-die run on all layers were
not run.

Orientations. R0 and MY were tried, and only these two are allowed. Other
orientations (R180, MX and the rotations) were not tried.

Power by state. The figures below are the sign-off's power check on the final netlist with
extracted parasitics, at the typical corner (1.20 V, 25 C) with ``clk`` at
8.69 ns and ``cfg_clk`` at 20 ns. Each state is a simulated run that checks
every spectrum against the reference model, and each figure is the average
over the stated window (run ``power-states-1``; run records, Power by unit and
by state).

.. list-table:: Power by state, typical corner
   :header-rows: 1

   * - State
     - Window
     - One instance (mW)
     - Two instances (mW)
   * - continuous operation, 40 taps
     - three whole frames (122,880 cycles) in steady state
     - 32.99
     - 65.98
   * - continuous operation, 1 tap
     - three whole frames (60,682 cycles) in steady state
     - 24.37
     - 48.74
   * - one frame run once (the bench's workload)
     - 67,137 cycles, of which 61% pulse compression and 30% FFT
     - 19.55
     - 39.10
   * - idle: clocks running, configured, no samples
     - 20,000 cycles
     - 3.03
     - 6.06
   * - reset held, clocks running
     - 20,000 cycles
     - 3.01
     - 6.02

In continuous operation the FFT of each frame runs while the next frame is
compressed. At 40 taps the sequencer sets the frame period (40,960 cycles);
at 1 tap, the fewest that TAPS allows, the FFT engine and the corner turn set
it (about 20,230 cycles). The one-frame workload runs its phases in turn:
configuration at 3.15 mW, pulse compression at 26.18 mW, the FFT at 23.18 mW
and the register reads after the last spectrum at 3.04 mW.

The chip should budget the 40-tap continuous state. Over the two parts of one
frame period, the part in which the previous frame's FFT still runs (46.21 mW)
and the part after it (26.27 mW), the same state averages 36.14 mW, because
the power check understates the SRAMs over a window in which they are used
only part of the time. The budget is therefore 36.1 mW for one instance and
72.3 mW for the chip's two. At the fast corner (1.32 V, -40 C) the project's
own run of the same three frames gives 40.60 mW for one instance and
81.20 mW for two, and the one-frame workload 24.11 mW.

By unit, on the one-frame workload (an estimate that groups the power check's
per-instance figures, with the flattened logic given to the unit whose
registers it feeds), the four lanes and their sum take 26% of the 19.55 mW,
the coefficient memory with its two SRAMs 19%, the clock tree 18%, the
corner-turn memory with its four SRAMs 12%, the FFT sequencer, butterfly and
output 10% and the repair buffers 9%.

Release 2.0
===========

Release 2.0 is the 115 MHz grade of release 1.2 (specification, Release 2.0:
the 115 MHz grade): the same function, registers and ``ID`` (revision 3), a new
layout with the core clock at 8.69 ns. Figures of this section come from run
``signoff-19`` and the view check of the same layout (``runs/grade.rst``).

What changes for the chip:

- Clock: ``clk`` may run at up to 115.07 MHz (8.69 ns); ``cfg_clk`` stays at
  50 MHz. The port budgets in ns, the insertion delay limit of 2.7 ns and the
  skew limit of 0.6 ns are those of releases 1.x.
- Timing models: ``views/dongying_pcp_slow.lib`` and ``_fast.lib`` are the
  grade's, written from its layout; release 1.2's are in
  ``views/release_1_2``. From ``scripts/compare_models.py``: the same 174
  pins and no arc missing; at slow 522 arcs compare, of which 520 changed by
  more than 0.5 ps, and 116 have tables of other sizes (fast: 544 and 94). The
  minimum period of ``clk`` (the block's own worst path) falls by 1,136 ps at
  slow; the other largest changes are at the ports' first and last cells, which
  the grade's placement put elsewhere: setup of ``s_axis_tvalid`` -1,137 ps
  and its hold +800 ps at slow, clock to ``scan_out[5]`` +353 ps. The port
  budgets of releases 1.0 to 2.1 (Port budgets of releases 1.0 to 1.2) hold: the view check times the models, as one
  instance at the port budgets, within 18 ps of the block (``s_axis_tvalid``
  setup, slow), with a worst input hold slack of +0.316 ns.
- Masks: all of them. The grade is a new placement and routing; nothing of the
  1.2 layout is reused beyond the outline, the macro places, the pins and the
  power grid's plan.
- Register port: a ``COEF_DATA`` access takes one ``clk`` cycle more inside the
  core (5 instead of 4); the handshake is unchanged.
- Throughput: a spectrum takes 316 ``clk`` cycles instead of 304, within the
  limit of 420; a range sample still takes 10 cycles at 40 taps.
- Scan: eight chains of 555 and 556 flops (4,443 in all), chain 0 with the two
  lockup latches; the order is in ``dongying_pcp_scan_chains.txt`` of the
  hand-off (``build/g20/handoff``) and differs from release 1.2's throughout.
- Spare cells: 50 groups of release 1.1's mix (20 cells each: the 15 logic
  cells and flops and 5 tie-low cells), placed with the logic, every input tied
  low and every output open; none is used. Their places are in the table below
  (Release 2.0 spare cell groups); release 1.1's table further down is for
  releases 1.1 and 1.2.
- Tie cells: 380 in all, against 1,213 in release 1.2: 129 shared ones serve
  the logic's 958 constant inputs (at most eight each, within 39.4 um), one
  ties the lockup latches' resets, and 250 tie the spare cells' inputs.

What stays: the cell name ``dongying_pcp``, the footprint (die 2,246.40 x
1,413.72 um), every signal pin's layer, place and shape and the pin order (the
``[frozen]`` check of ``signoff-19`` against release 1.2's final DEF), the power
pins on TopMetal1 and the chip's feed points of the drop analysis, and the
abstract's blockages (every layer from Metal1 to TopMetal1 over the whole die).
The grade's abstract ``views/dongying_pcp.lef`` differs from release 1.2's only
in the pins' antenna figures (``ANTENNA*`` lines): its size, pins, shapes and
blockages are the same lines.

Release 2.0 spare cell groups
-----------------------------

.. include:: spares_2_0.rst

Release 1.2
===========

Release 1.2 is a metal-only change on release 1.1 (specification, Release 1.2
metal-only change). No cell is added, removed, moved or resized; the base layers
and Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1 are those of release 1.1,
and the 1.2 layout rebuilds the committed LEF of releases 1.0 and 1.1 byte for
byte. Unless a figure names a 1.2 run (``runs/metal_fix.rst``), the figures of
the shared sections at the end are those of release 1.0 or 1.1, which the 1.2 runs read
again within the limits.

- Registers: ``STATUS`` bit 4 SATURATION is new and ``ID`` reads revision 3
  (interface description, Registers). Nothing at the ports changes.
- Masks: a chip that has release 1.1 on its base layers redoes the masks of
  Metal1, Via1, Metal2, Via2 and Metal3 for release 1.2, and no other. The
  change used eight spare cells of two groups.
- Timing at the ports: the 1.2 timing models in ``views/`` have the same 174
  pins and 638 arcs as the 1.1 ones (``views/release_1_1``). The largest changes, from
  ``scripts/compare_models.py``:

  .. list-table::
     :header-rows: 1

     * - Arc
       - Slow
       - Fast
     * - clock to output, ``s_axis_tready``
       - +1.5 ps
       - +0.4 ps
     * - hold, ``s_axis_tvalid``
       - +0.7 ps
       - +0.2 ps
     * - setup, ``rst_n``
       - -4.7 ps
       - -1.3 ps
     * - minimum period of ``clk`` (the block's own worst path)
       - +35.7 ps
       - +10.5 ps

  The minimum period follows the block's worst setup path, the SATURATED
  counter's carry chain, which lost 36 ps at slow to the coupling of the new
  wires in the north band. The port budgets (Port budgets of releases 1.0 to
  1.2) still hold.
- Scan: the flag's flop joins chain 7 between ``u_regs.gen_type[2].type_shift[3]``
  and ``u_regs.gen_type[3].type_shift[3]``; the chains hold 513, 514, 514, 515,
  513, 514, 514 and 547 flops (4,144 in all). The order is in
  ``dongying_pcp_scan_chains.txt`` of the hand-off.
- Spare cells left: 757 of the 765 spare logic cells and flops are unused, 49
  groups untouched; the table below marks the cells that release 1.2 uses. A
  spare is in use once one of its input pins has left its tie net; the scan
  chains and the clock tree leave out only unused spares.

Release 1.1
===========

Release 1.1 is an engineering change order on release 1.0 (specification,
Release 1.1 engineering change order). The outline, the pins and the abstract
stay: the 1.1 layout rebuilds the committed LEF of release 1.0 byte for byte,
and every 1.0 cell keeps its place. Unless a figure names a 1.1 run
(``runs/eco.rst``), the figures of the shared sections at the end are those of release
1.0, which the 1.1 runs read again within the limits.

- Registers: ``0x0E`` SATURATED is new and ``ID`` reads revision 2 (interface
  description, Registers). Nothing at the ports changes.
- Timing at the ports: the 1.1 timing models in ``views/`` have the same 174
  pins and 638 arcs as the 1.0 ones (``views/release_1_0``). The largest
  changes, from ``scripts/compare_models.py``:

  .. list-table::
     :header-rows: 1

     * - Arc
       - Slow
       - Fast
     * - clock to output, ``s_axis_tready``
       - +69 ps
       - +21 ps
     * - hold, ``s_axis_tvalid``
       - +64 ps
       - +20 ps
     * - setup, ``s_axis_tdata[24]``
       - +25 ps
       - +8 ps
     * - minimum period of ``clk`` (the block's own worst path)
       - +275 ps
       - +96 ps

  The new logic in the north band lies beside the north clock branch, whose
  net ``clknet_8_2__f_clock_north`` now carries 60 fF instead of 45 fF at slow
  with its wire unchanged, so the registers behind it are clocked up to 0.07 ns
  later. The port budgets (Port budgets of releases 1.0 to 1.2) still hold; the view check times the
  models against the block within 6 ps.
- Scan: the 32 registers of SATURATED join chain 7 between
  ``u_regs.gen_counter[3].count[5]`` and ``count[4]``, and the saturation event
  register joins chain 3; the chains hold 513, 514, 514, 515, 513, 514, 514 and
  546 flops (4,143 in all). The order is in ``dongying_pcp_scan_chains.txt`` of
  the hand-off.
- Spare cells, for later metal-only fixes: 51 groups over the standard-cell
  area, every standard cell within 148 um of one. Every input is tied low
  (at most eight inputs on a tie cell) and every output is open, so the spare
  flop sits in reset with no clock and the spare clock gate is off. Their names
  begin with ``spare_``; unused spares sit on no scan chain and take no clock,
  and a spare used by a later release joins both.

Release 1.1 spare cell groups
-----------------------------

.. include:: spares.rst

Release 1.0 and the sections that releases 1.0 to 2.1 share
============================================================

Release 1.0 is the first release, at the specification's 103 MHz grade
(``clk`` at 9.71 ns) on the outline that releases 1.0 to 2.1 keep. The
sections of this part hold for the releases that their titles name. Their
measured figures are release 1.0's, from run ``signoff-9`` (the whole sign-off
of the layout of commit ``6fc9540``) and the view check of the same layout,
unless they name another run; the parts above give each later release's own.

Outline and pins of releases 1.0 to 2.1
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - macro outline (die)
     - 2,246.40 x 1,413.72 um, 3.18 mm2
   * - core
     - 2,226.24 x 1,391.04 um, 1.6 to 1, 10.08 um in from the west and
       east edges and 11.34 um from the south and north edges
   * - signal layers
     - Metal1 to Metal5
   * - supply pins
     - TopMetal1
   * - free for the chip over the macro
     - TopMetal2

Pins stand on three edges. The spans below are fixed by the floorplan and are
given from the lower-left corner of the outline; every pin shape lies wholly
within its span. The pin positions inside each span come from the layout, and
the LEF is the reference for them. The view check reads this table and checks
every pin of the LEF against it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span (um)
     - Layer
   * - ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``s_axis_tready``
     - west
     - y 887.22 to 1,214.50
     - Metal3
   * - ``m_axis_tdata[31:0]``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser[7:0]``, ``m_axis_tready``
     - east
     - y 357.80 to 526.76
     - Metal3
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``,
       ``cfg_ack``, ``cfg_rdata[31:0]``
     - north
     - x 998.20 to 1,113.20
     - Metal4
   * - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
     - north, at the middle
     - x 1,113.20 to 1,133.20
     - Metal4
   * - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - north
     - x 1,133.20 to 1,248.20
     - Metal4

The sample stream therefore comes from the decimator on the west side, the
spectra leave for the averager on the east side, and the register port, clocks,
resets and test pins meet the chip at the middle of the north edge. There are
174 signal pins.

Power grid of releases 1.0 to 2.1
---------------------------------

The supply pins are the block's TopMetal1 straps. They run north to south over
the core's height (y 11 to 1,403 um), 4 um wide, in VDD and VSS pairs 6 um
apart. The LEF marks them as the only pins on TopMetal1. In release 2.0.1's
abstract every other point of Metal1 to Metal5 and TopMetal1 is blocked but
for the openings round the signal pins and straps (Release 2.0.1); the earlier
releases' abstracts block those layers over the whole outline. Nothing is
drawn or blocked on TopVia2 or TopMetal2.

.. list-table::
   :header-rows: 1

   * - Net
     - Strap centres (x, um)
     - Straps
   * - ``VDD``
     - 16.20 + 50 k, for k = 0 to 44
     - 45
   * - ``VSS``
     - 26.20 + 50 k, for k = 0 to 44
     - 45

The chip's grid is expected to cross the macro with horizontal TopMetal2
straps, a VDD strap every 200 um (at y = 61.34 + 200 k um in the block's
coordinates) and a VSS strap every 200 um halfway between them (y = 161.34 +
200 k um), and to connect with TopVia2 at every crossing with a TopMetal1 strap
of the same net: 45 straps times 7 chip straps, 315 crossings a net. The
block's static drop analysis feeds each net at these 315 crossings (``make
RELEASE=x.y power-sources`` writes them for each release's sign-off
configuration).
A coarser chip grid would raise the block's drop. TopMetal2 lines wider than
5 um that run side by side for more than 50 um must keep 5 um apart (the kit's
rule TM2.bR), in straps and rings alike; the block draws no TopMetal2.

The requirement limits the static drop to 3% on each rail, and the chip's drop
down to the crossings adds to the block's. On release 1.0's workload (17.2 mW
at the typical corner, run ``signoff-9``) the block's own drop is 0.030% on VDD and
0.039% on VSS, so 2.96% is left for the chip's grid above the crossings.

Clocks of releases 1.0 to 1.2
-----------------------------

Both clock pins enter at the middle of the north edge (x 1,113.20 to
1,133.20 um, Metal4), beside the resets.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
     - Insertion delay
     - Skew
   * - ``clk``
     - 9.71 ns (103 MHz)
     - core clock
     - at most 2.7 ns to every flop and SRAM clock pin
     - at most 0.6 ns
   * - ``cfg_clk``
     - 20 ns (50 MHz)
     - asynchronous to ``clk``
     - not limited
     - not limited

Releases 2.0, 2.0.1 and 2.1 run ``clk`` at 8.69 ns (115.07 MHz) with the same
limits; their insertion delays are in their parts above. The limits hold at
the slow corner. The port budgets count from the mean arrival of the clock at
the block's registers, and the clock trees of the decimator and the averager
are balanced to that mean. The timing views carry the insertion delay in their
arcs; the table gives it for the chip's balancing.

.. list-table:: Insertion delay, measured on release 1.1 (run ``signoff-12``; release 1.0, run ``signoff-9``, in brackets)
   :header-rows: 1

   * - Corner
     - ``clk``, mean at the port registers
     - ``clk``, least to most over flops and SRAMs
     - ``clk`` skew
     - ``cfg_clk``, mean at the port registers
   * - slow (1.08 V, 125 C)
     - 1.744 ns (1.742)
     - 1.612 to 1.964 ns (1.612 to 1.963)
     - 0.351 ns (0.351)
     - 0.693 ns (0.693)
   * - typical (1.2 V, 25 C)
     - 1.123 ns (1.122)
     - 1.029 to 1.265 ns (1.029 to 1.265)
     - 0.236 ns (0.237)
     - 0.448 ns (0.448)
   * - fast (1.32 V, -40 C)
     - 0.772 ns (0.771)
     - 0.707 to 0.885 ns (0.706 to 0.885)
     - 0.179 ns (0.178)
     - 0.305 ns (0.305)

At slow the SRAM clock pins arrive between 0.13 ns before and 0.03 ns after the
``clk`` mean.
``clk`` and ``cfg_clk`` need no balancing against each other in functional
use: every crossing between them is synchronized inside the block (two-flop
synchronizers on the request and acknowledge levels, with the payload held
while they cross). In scan shift both clock pins take the tester clock at 40 ns
(25 MHz), in phase, and the block is timed with the two clocks as one
synchronous pair (Scan of releases 1.0 to 1.2).

Resets of releases 1.0 to 2.1
-----------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Active
     - Minimum low time
   * - ``rst_n``
     - ``clk``
     - low
     - 60 ns
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - low
     - 60 ns

Each reset asserts asynchronously and is released through a two-flop
synchronizer of its own domain, so the chip may drive it without regard to
either clock. The minimum length, three ``cfg_clk`` periods and more than six
``clk`` periods, lets both synchronizers and the register-port handshake settle
in both domains (Dongying-PCP specification, Clocks and resets). The resets may
be asserted alone or together. The block bounds each reset's path to its
synchronizer with ``set_max_delay`` (one period of its clock), which a Liberty
arc cannot carry: the timing views do not hold that bound, and the chip keeps
the reset inputs to the input budget of their clock.

A core reset withdraws a spectrum in progress without ``m_axis_tlast``, so the
averager's input must be reset together with this block. The first transfer
after a reset is taken once the synchronizer has released its domain, two
cycles of its clock later (Dongying-PCP interface, Resets). With ``scan_mode``
high the resets bypass the synchronizers, and the tester holds them high while
shifting.

Port budgets of releases 1.0 to 1.2
-----------------------------------

.. list-table:: Functional mode at 9.71 ns, slow corner
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, max and min
     - Inside the block after uncertainty
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``m_axis_tready``
     - ``clk``
     - input 3.9 ns and 0 ns
     - 5.5 ns
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tuser``
     - ``clk``
     - output 5.1 ns and 0 ns
     - 4.3 ns
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_clk``
     - input 9.0 ns and 0 ns
     - 10.4 ns
   * - ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - output 9.0 ns and 0 ns
     - 10.4 ns

Every input is driven by a ``sg13g2_buf_4`` and every output drives 20 fF. The
uncertainty is 0.3 ns on ``clk`` and 0.6 ns on ``cfg_clk`` for setup, and 50 ps
for hold. The resets and the test inputs are timed with the stream input budget
of their clock, and ``scan_out`` with the output budget. In scan shift every
port has 10 ns outside the block each way, at 40 ns.

The block meets these budgets with room (run ``signoff-9``, view check of the
same layout): the worst input setup slack is 2.324 ns at slow and the worst
input hold slack 0.140 ns at fast; the worst output setup slack 2.529 ns at slow
and the worst output hold slack 0.170 ns at fast. The registers that take an
input port were given 0.1 ns more hold in layout than the rest, for the balance
error of the chip's tree against this block's. Release 1.2's worst slacks by
port class (run ``signoff-16``, ``runs/release_1_2/excerpts/port_classes.txt``):
stream inputs +2.306 ns of setup at slow and +0.170 ns of hold at fast, stream
outputs +2.536 and +0.241 ns, register-port inputs +9.316 and +0.152 ns,
register-port outputs +9.663 and +0.169 ns, ``scan_in`` +3.877 and +0.140 ns,
``scan_out`` +2.526 and +0.303 ns.

At 8.69 ns (releases 2.0 to 2.1) the time inside the block is 4.49 ns for a
stream input and 3.29 ns for a stream output; the register port's is
unchanged. Each of those releases' parts gives its check of the budgets.

The timing views are Liberty models at two corners: slow (1.08 V, 125 C, max RC
parasitics) and fast (1.32 V, -40 C, min RC parasitics), each written in a
session with its corner alone, from the functional constraints without the
board's driving cells. One instance timed from the LEF and the models at the
budgets above, with its clocks at the mean insertion delay, gives every port's
slack within 6 ps (slow) and 4 ps (fast) of the block's own timing.

Scan of releases 1.0 to 1.2
---------------------------

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - ``clk`` 9.71 ns, ``cfg_clk`` 20 ns
   * - shift
     - 1
     - 1
     - both 40 ns (25 MHz) from the tester, on both clock pins in phase

In functional use the chip ties ``scan_en`` and ``scan_mode`` low. ``scan_en``
selects the scan input of every flop and opens every clock gate. ``scan_mode``
takes both resets straight from their pins. Only these two modes are
constrained.

There are eight chains, from ``scan_in[i]`` to ``scan_out[i]``, with 513 to 547
flops each and 4,144 in all in release 1.2 (4,143 and 546 at most in release
1.1, 513 or 514 and 4,110 in release 1.0); the flops of a chain follow bands across the core, west to east and
back. Every scan port is on ``clk``. The 70 ``cfg_clk`` flops
sit in the middle of chain 0 between two lockup latches (``scan_lockup_0_1``
from ``clk`` to ``cfg_clk`` and ``scan_lockup_0_2`` back). Each latch is open
while the clock of the flop before it is low, so the first flop on the other
clock gets half a period of hold. In shift mode the two clocks are timed as one
synchronous pair, and these paths have their setup and hold checked (run
``signoff-9``): at least 16.98 ns of setup and 20.08 ns of hold at slow, and
18.36 ns and 19.86 ns at fast, out of the latches; the paths into the latches,
within one clock, have 0.130 ns of hold at fast. The chain order, flop by flop,
is in ``dongying_pcp_scan_chains.txt`` of the hand-off. A simulation of the
final netlist shifts a pattern through every chain (``make scan_flush``).

Metal fill of releases 1.0 to 2.1
---------------------------------

Releases 1.0 to 2.1 have no metal fill and no fill of Activ or GatPoly beyond
the filler cells in their rows, and the kit's density rules were not run on
them (release 3.0's run: Release 3.0, Fill and density). The chip
fills the macro's area with the rest of the die and runs the density rules on
the whole chip. The block's own DRC (the kit's main and extra rules) is clean
without fill (run ``signoff-9``).

Hand-off views of releases 1.0 to 2.1
-------------------------------------

``make RELEASE=x.y handoff`` builds every view of release x.y from the committed
files into its hand-off folder and checks them (``scripts/check_views.tcl``);
``make RELEASE=x.y views`` copies the checked abstract and models into the
release's committed folder, and ``make RELEASE=x.y views-equal`` finds the
committed ones equal to freshly built ones (``make signoff`` runs it for every
release). Release 2.0.1's hand-off copies release 2.0's views from
``build/g20/handoff`` and writes the revised abstract.

.. list-table:: Hand-off and committed views of releases 1.0 to 2.1
   :header-rows: 1

   * - Release
     - Hand-off folder
     - Committed views
   * - 2.1
     - ``build/g21/handoff``
     - ``views/release_2_1``: abstract, Liberty models
   * - 2.0.1
     - ``build/g201/handoff``
     - ``views/release_2_0_1``: abstract; the models are release 2.0's
   * - 2.0
     - ``build/g20/handoff``
     - ``views/release_2_0``: abstract, Liberty models
   * - 1.2
     - ``build/eco12/handoff``
     - ``views/release_1_2``: the abstract of releases 1.0 to 1.2, release 1.2's
       Liberty models
   * - 1.1
     - ``build/eco/handoff``
     - ``views/release_1_1``: Liberty models
   * - 1.0
     - ``build/handoff``
     - ``views/release_1_0``: Liberty models

Each hand-off folder holds the views below.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Make target
   * - GDS
     - ``dongying_pcp.gds``
     - ``handoff`` (``gds``)
   * - LEF abstract
     - ``dongying_pcp.lef``, committed in the release's folder (table above)
     - ``handoff``, ``views``
   * - final netlist, without and with supply pins
     - ``dongying_pcp.v``, ``dongying_pcp_pg.v``
     - ``handoff``
   * - parasitics at slow (max RC) and fast (min RC)
     - ``dongying_pcp_slow.spef``, ``dongying_pcp_fast.spef``
     - ``handoff``
   * - Liberty, slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - ``dongying_pcp_slow.lib``, ``dongying_pcp_fast.lib``, committed in
       the release's folder (table above)
     - ``handoff``, ``views``
   * - SDC, functional and scan shift
     - ``dongying_pcp_func.sdc``, ``dongying_pcp_shift.sdc``
     - ``handoff``
   * - scan chain order
     - ``dongying_pcp_scan_chains.txt``
     - ``handoff``

The committed SDC files set the port budgets with an SDC procedure of the
sign-off installation, which takes the mean clock arrival at the registers as
the reference. The SDC views of each hand-off folder are written out by the timer
with those budgets resolved, so a chip flow can read them without it; the view
check finds no ``source`` line and no machine path in them.
