Release 1.1: the change order
=============================

Release 1.1 adds register SATURATED and spare cells to release 1.0 by an
engineering change order on its final database (specification, Release 1.1
engineering change order). This file records the runs of the change order in
the project folder; the figures of each stage come from the stage logs in
``build/eco/layout`` and from the sign-off runs named.

Start
-----

``make`` rebuilt the final 1.0 database from the committed files of release
1.0 (stages 1 to 6 in ``build/layout``). Its DEF has the SHA-256 hash

    288067fe70947f0764e570efe6f70d89fc77306fe204a4280dabf371839bbdc4

the hash of the DEF that run ``signoff-10`` rebuilt on a clean clone of the
release 1.0 commit ``14cbcb5`` (the clone's ``build/layout/6_final.def`` was
hashed). ``eco/start.sha256`` holds it, and stage 7 stops when the start DEF
differs (seen with an altered hash).

Netlist change (stage 7)
------------------------

The 1.1 RTL, synthesised with the 1.0 settings, has 27,303 cells against
27,218. Of its 9,915 register, clock-gate, SRAM and port inputs, 66 are the
endpoints of ``eco/cones.txt``: the 32 data inputs of
``u_cfg_port.read_data_hold`` (the read multiplexer with the ID bits), the 32
data inputs of the new counter ``u_regs.gen_counter[4]``, its clock gate's
enable and the data input of ``u_combine.range_saturated``. None of their cones
has the same structure as in the 1.0 netlist; 1,966 cones of inputs that both
netlists have differ in structure, which is why only the named cones are
copied. The stage log reads::

    eco: 589 gates copied, 34 registers and clock gates new, 32 1.0 register inputs reconnected, 224 1.0 cells removed
    eco: u_combine.range_saturated$_DFF_P_ joins clock leaf clknet_leaf_5__00518_
    eco: u_regs.gen_counter[4].u_counter_gate.u_cell takes its clock from clknet_leaf_21_clock_north and drives
         32 registers through a copy of the subtree behind u_regs.gen_counter[3].u_counter_gate.u_cell (4 leaves)
    eco: 1 registers join chain 3 between u_combine.range_gate\[5\]$_DFF_P_ and u_ct_wr.write_data\[27\]$_DFF_P_
    eco: 32 registers join chain 7 between u_regs.gen_counter\[3\].count\[5\]$_DFF_PN0_ and u_regs.gen_counter\[3\].count\[4\]$_DFF_PN0_
    eco: chain lengths 513 514 514 515 513 514 514 546
    eco: 630 new cells placed, the farthest 133.5 um from its place
    eco: repair_design added 39 cells
    spares: 51 groups, 1020 cells, 255 tie cells, largest distance 147.8 um
    eco: 1237 nets touched

The 224 removed cells are the 1.0 read multiplexer and the buffers of its
inputs. The legaliser took 15 new cells more than 12 rows from their places,
the farthest a register of the new counter (123 um), for lack of free sites in
the north band where the registers and the register port stand. The 1.0 driver ``clkbuf_leaf_21_clock_north`` had four loads, the four
1.0 counter gates, so the new gate takes its fifth pin. The longest chain holds
6.4% more flops than the shortest.

The clock report before routing (``make eco-clock-report``, placement
estimates) read at slow an insertion delay of 1.604 to 1.947 ns and a skew of
0.342 ns, at typical 0.239 ns and at fast 0.180 ns, with 4,073 flops and six
SRAM clock pins on ``clk``: the 33 new registers within the 1.0 spread.

Rounds (stage 8)
----------------

Each round's DEF went through the sign-off timing checks in its own folder, and
the next round repaired on that run's parasitics:

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Nets rewired
     - Sign-off setup / hold (ns)
   * - 0
     - wires for the nets of stage 7
     - 1,237
     - -0.217 / +0.072; the miss is the new counter's carry chain
       (``count[0]`` to ``count[31]``), whose cells stand apart
   * - 1
     - 7 new cells resized (no 1.0 cell): the counter's first two registers
       and five of its gates
     - 25
     - +0.212 / +0.072
   * - 2
     - 1 new cell resized, to the 0.3 ns that repair keeps
     - 3
     - +0.349 / +0.072

Electrical and clock checks passed in every round. Hold needed no repair: its
worst endpoint is a 1.0 one (+0.072 ns at fast).

Run ``eco-1``: the first full chain
-----------------------------------

The first full chain (the same stages, without holding the port nets) gave a
final layout whose whole sign-off run (``signoff-11``) passed every check but
two: ``record``, whose figures were still release 1.0's, and ``rebuilt``: the
abstract differed from the committed 1.0 LEF in the antenna figures of
``scan_in[4]`` (``ANTENNAMAXAREACAR`` 24.67 against 23.60 on Metal4), and the
1.1 timing models were not yet committed. The router had given the wire of
``scan_in[4]`` new segments near the north edge although its pins had not
changed. Since then each round holds the port nets' wires as special wiring
around routing, ``scripts/eco_nets.py`` fails on a port net with new wires
(seen to fail on that layout), and the abstract of the final layout equals the
committed 1.0 LEF byte for byte. Its DRC (the kit's main and extra rules), LVS,
drop and timing checks had passed.

Rewired nets
------------

``scripts/eco_nets.py`` compares the final DEF with the start DEF
(``build/eco/layout/nets_rerouted.txt``)::

    nets: 34079 in the start layout, 34779 in the final one; 1689 cells added
    nets new: 924
    nets removed: 224
    nets with new wires: 730, of which 313 whose pins the change order touched,
      410 whose old wires crossed an added cell (1 um around it), 7 other
    nets rerouted in all: 1878
    port nets with new wires: 0 of 174

The 410 nets had wires over the free sites that the new and spare cells took
(their wires came within 1 um of an added cell); the router rewired them clear
of those cells. The 7 others were traced later (release 1.2, review finding
MO-5): each made room for a new wire. In each, a wire or via that the net lost
lay on, or closer than the layer's minimum spacing to, a wire or via that a net
with a traced cause gained on the same layer. ``scripts/eco_nets.py`` now
applies that rule after the two earlier causes and counts a changed net with
no traced cause as a miss; on the same DEFs it reads::

    nets with new wires: 730, of which 313 whose pins the change order touched,
      410 whose old wires crossed an added cell (1 um around it), 7 whose old
      wires made room for a new wire (closer than the layer's spacing), 0 other
      made room: _00805_ on Metal2 at (1223.515, 1320.900) um for net9996 (new), 0.000 um apart
      made room: _06309_ on Metal2 at (1124.160, 500.785) um for _06308_ (crossed an added cell), 0.130 um apart
      made room: _19059_ on Metal2 at (1407.355, 1328.460) um for u_regs.gen_counter\[0\].count\[14\] (pins touched), 0.000 um apart
      made room: _19165_ on Metal3 at (1320.625, 1370.460) um for u_regs.gen_counter\[2\].count\[16\] (pins touched), 0.190 um apart
      made room: net1262 on Metal4 at (1150.345, 536.340) um for net10018 (new), 0.000 um apart
      made room: net1335 on Metal2 at (1347.465, 1229.905) um for u_regs.gates\[2\] (pins touched), 0.164 um apart
      made room: net8512 on Metal3 at (1232.160, 908.880) um for _06626_ (crossed an added cell), 0.000 um apart
    eco_nets: 0 missed

Four of the seven made room for pin vias of a new or touched net, three for
its wires. No unchanged net of the final layout meets the rule, and on a copy
of the final DEF with one Metal3 segment of ``_00067_`` moved one track, far
from any change, the script listed ``_00067_`` as other and reported 1 missed.
The 1,689 added cells are the 669 of the netlist change
(589 copied gates, 33 registers, the clock gate, six clock buffers, a tie cell
and 39 repair buffers) and the 1,020 spare cells.

Timing models
-------------

``scripts/compare_models.py`` compares the release 1.0 models
(``views/release_1_0``) with the 1.1 ones (``views/``): the same 174 pins and
638 arcs in each. At slow the largest changes are +69 ps of clock to output at
``s_axis_tready``, +64 ps of hold at ``s_axis_tvalid`` and +25 ps of setup at
``s_axis_tdata[24]``; at fast +21, +20 and +8 ps. The model's minimum period
rises by 275 ps at slow, from the new counter's path. The clock-to-output change
comes from the north clock branch: the new logic beside it adds coupling, so the
branch net ``clknet_8_2__f_clock_north`` carries 60 fF instead of 45 fF at slow
with its wire unchanged, and the registers behind it are clocked up to 0.07 ns
later. The view check passes both models against the block within its bound.

signoff-12
----------

The whole sign-off of release 1.1 in the project folder, with the lock and
``--record``, on the files of commit ``ae26e92`` (26 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  bench        15 of 15 items passed, 22 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  placement    3 of 3 items passed, 31 s
    PASS  coverage     3 of 3 items passed, 32 s
    PASS  grid         7 of 7 items passed, 57 s
    PASS  antenna      1 of 1 items passed, 61 s
    PASS  crossings    10 of 10 items passed, 79 s
    PASS  parasitics   3 of 3 items passed, 102 s
    PASS  electrical   19 of 19 items passed, 104 s
    PASS  slack        39 of 39 items passed, 104 s
    PASS  corners      12 of 12 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  macros       11 of 11 items passed, 120 s
    PASS  mutants      2 of 2 items passed, 124 s
    PASS  constrained  19 of 19 items passed, 143 s
    PASS  clocks       16 of 16 items passed, 144 s
    PASS  exceptions   3 of 3 items passed, 146 s
    PASS  sdc          21 of 21 items passed, 147 s
    PASS  gatesim      22 of 22 items passed, 153 s
    PASS  frozen       6 of 6 items passed, 174 s
    PASS  power        4 of 4 items passed, 202 s
    PASS  routing      6 of 6 items passed, 409 s
    PASS  ir           2 of 2 items passed, 421 s
    PASS  rtl          7 of 7 items passed, 426 s
    PASS  lvs          11 of 11 items passed, 583 s
    PASS  drc          3 of 3 items passed, 1554 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dongying_pcp: 31 passed; not applicable: levels, faults, record

The frozen check's figures: 1,689 cells added, 224 removed, 0 resized, 0
moved and 1,878 nets rerouted; every name under ``except`` matched a change.
The ``equiv`` check proved all 4,143 registers, 76 outputs and 1,700 SRAM
inputs of the layout netlist equal to the synthesised 1.1 netlist. The ``rtl``
check proved 3,949 of the 4,143 registers' next states equal to the 1.1 RTL;
194 of its 14,205 compare points, the lanes' product bits, rest on 64 random
runs of 20,000 cycles, which found no difference. The record check wrote the
release 1.1 figures to ``runs/signoff.csv``.

The own checks on the same layout (``make own_checks path_reports``) passed:
clock insertion 1.612 to 1.964 ns and skew 0.351 ns at slow, 0.236 ns at
typical and 0.179 ns at fast; utilization 56.22%; window ratio 1.113 and read
slack +4.113 ns; no TopMetal2 shape; the scan flush through the eight chains
of 513 to 546 flops (the chain tracer's total, "4143 of 4194 scan flops in 8
chains", counts the 51 spare flops, which sit on no chain by design; the
layout check leaves them out and finds every other scan flop on a chain); the
four-state reset check of the 1.1 RTL; the layout
check on the final database in both modes (499 and 48 checks). The excerpts of
this run are in ``runs/release_1_1/excerpts/``.
