Release 1.2: the metal-only change
==================================

Release 1.2 adds STATUS bit 4 SATURATION and ID revision 3 to release 1.1 by a
metal-only change on its final database (specification, Release 1.2 metal-only
change). This file records the change's runs in the project folder: run
``mo-1`` (stages 10 and 11 of commit ``f3b1620``, whose final DEF every later
commit rebuilds unchanged) and the whole sign-off ``signoff-16`` (commit
``ab3a267``); the figures come from the stage logs and listings in
``build/eco12/layout`` and from the sign-off runs named.

Start
-----

``make`` rebuilt the final 1.1 database from the committed files (releases 1.0
and 1.1 stages). Its DEF has the SHA-256 hash

    9b7246eb9d557cc783d82212d16dd740704ddb2be4748afd52345a8804c32934

the hash of ``build/eco/layout/9_final.def`` among the inputs of run
``signoff-12``, which signed off release 1.1 (its ``report.json``), and of the
DEF that run ``signoff-14`` rebuilt on a clean clone. ``eco/1_2/start.sha256``
holds it, and stage 10 does not start when the start DEF differs.

Spare cells used (stage 10)
---------------------------

Each role of ``eco/1_2/change.tcl`` took an unused spare of its kind from the
group nearest its anchor (``build/eco12/layout/used_spares.txt``):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells (role)
   * - ``spare_g50`` (1299.4, 1316.4 um), 132 um from STATUS bits 3:0
     - ``sdfrbpq_0`` (the flag), ``nand2_0`` (the clear), ``a22oi_0`` and
       ``inv_0`` (next state), ``or2_0`` (ID bit 24; the nearest group to the
       read-data register, ``spare_g42``, had given its OR2 to bit 4)
   * - ``spare_g42`` (1118.2, 1302.0 um), 31 um from read-data bit 4
     - ``nor2_0`` (STATUS address and no coefficient data), ``and2_0`` (with
       the flag), ``or2_0`` (read-data bit 4)

Eight of the 765 spare logic cells and flops are in use; 49 groups are
untouched, and ``spare_g50`` and ``spare_g42`` keep 10 and 12 of their 15 each
unused. The spare table of the integration notes marks them.

The joined nets, each with its load count after the change (at most seven,
one under the fanout limit of eight)::

    mo: clknet_leaf_45_clock_north gains 1 pins (4 loads)     flag CLK, ungated clk leaf
    mo: net10022 gains 1 pins (2 loads)                       flag RESET_B, core reset tree
    mo: net10000 gains 1 pins (5 loads)                       flag SCE, scan_en tree
    mo: u_regs.gen_type\[2\].type_shift\[3\] gains 1 pins (3 loads)   flag SCD, chain 7
    mo: _19211_ gains 1 pins (5 loads)                        STATUS write strobe
    mo: net2185 gains 1 pins (6 loads)                        write data bit 4
    mo: u_combine.range_valid gains 1 pins (7 loads)          saturation event, first term
    mo: u_combine.range_saturated gains 1 pins (4 loads)      saturation event, second term
    mo: eco_18487_ gains 1 pins (4 loads)                     address is not STATUS
    mo: net1235 gains 1 pins (2 loads)                        coef_done
    mo: eco_18564_ gains 1 pins (1 loads)                     1.1 read data bit 4
    mo: eco_18691_ gains 1 pins (1 loads)                     1.1 read data bit 24
    mo: eco_18642_ gains 1 pins (4 loads)                     address is ID and no coefficient data

Every pin of the flop is in the listing ``build/eco12/layout/change.txt``
(review finding MO-4)::

    pin spare_g50_sdfrbpq_0/CLK - clknet_leaf_45_clock_north
    pin spare_g50_sdfrbpq_0/RESET_B - net10022
    pin spare_g50_sdfrbpq_0/SCE - net10000
    pin spare_g50_sdfrbpq_0/SCD - u_regs.gen_type\[2\].type_shift\[3\]
    pin spare_g50_sdfrbpq_0/D - mo_next
    pin spare_g50_sdfrbpq_0/Q - mo_flag
    pin u_regs.gen_type\[3\].type_shift\[3\]$_DFF_PN0_/SCD - mo_flag

Scan
----

The flop joins chain 7 between ``u_regs.gen_type[2].type_shift[3]`` and
``u_regs.gen_type[3].type_shift[3]``, both ``clk`` flops joined directly. The
nearest hop, ``u_regs.gen_type[3].type_shift[3]`` to
``u_regs.gen_counter[1].count[25]``, came first: in three attempts with three
taps the router left a spacing violation or a short at the branch to its
``Q`` net in the crowded north band (``10_change_rank_0.log``), so the stage
took the next hop in its order (``10_change.log``). The chains hold 513 to 547
flops, 6.6% apart::

    mo: chain lengths 513 514 514 515 513 514 514 547

Routing
-------

34,756 nets were held with their wires. The router drew 8 new nets and 13
branches on Metal1 to Metal3 in one attempt at chain rank 1 with no violation.
It listed three markers that name only held nets, each a minimum area on
Metal1 beside a tap, where the held wiring lacks the shapes on the tap pin
(``net2185``, ``eco_18642_``, ``net10000``); those wires came back whole, and
the sign-off DRC and routing checks passed on the final layout. The antenna
check found no violation.

Record
------

``scripts/mo_record.py`` compares the final 1.1 and 1.2 DEFs with the listing
(``build/eco12/layout/record.txt``)::

    mo_record: 140776 cells; added 0, removed 0, moved 0, resized 0
    mo_record: 27 nets rewired
    net                                          cause            cut  new  layers / branch start
    _19211_                                      branch             0   28  Metal1,Via1,Metal2,Via2,Metal3 _38351_/Y
    clknet_leaf_45_clock_north                   branch             0   13  Metal1,Via1,Metal2,Via2,Metal3 clkbuf_leaf_45_clock_north/X
    eco_18487_                                   branch             0   35  Metal1,Via1,Metal2,Via2,Metal3 eco_37721_/Y
    eco_18564_                                   cut and branch     9   11  Metal1,Via1,Metal2,Via2,Metal3 eco_37798_/Y
    eco_18642_                                   branch             0   13  Metal1,Via1,Metal2,Via2,Metal3 eco_37876_/Y
    eco_18691_                                   cut and branch     8   16  Metal1,Via1,Metal2,Via2,Metal3 eco_37925_/Y
    mo_clear_n                                   new net            0    8  Metal1,Via1,Metal2,Via2,Metal3
    mo_flag                                      new net            0   28  Metal1,Via1,Metal2,Via2,Metal3
    mo_next                                      new net            0   11  Metal1,Via1,Metal2,Via2,Metal3
    mo_next_n                                    new net            0   11  Metal1,Via1,Metal2,Via2,Metal3
    mo_read_24                                   new net            0   19  Metal1,Via1,Metal2,Via2,Metal3
    mo_read_4                                    new net            0    8  Metal1,Via1,Metal2,Via2,Metal3
    mo_status_read                               new net            0   12  Metal1,Via1,Metal2
    mo_status_select                             new net            0    7  Metal1,Via1,Metal2
    net10000                                     branch             0   10  Metal1,Via1,Metal2,Via2,Metal3 fanout10137/X
    net10022                                     branch             0    7  Metal1,Via1,Metal2,Via2,Metal3 fanout10159/X
    net1235                                      branch             0    7  Metal1,Via1,Metal2,Via2,Metal3 rebuffer1235/Y
    net2185                                      branch             0   13  Metal1,Via1,Metal2,Via2,Metal3 rebuffer2185/X
    spare_g42_tie1                               cut               10    0  Metal1,Via1,Metal2,Via2,Metal3
    spare_g42_tie2                               cut               16    0  Metal1,Via1,Metal2,Via2,Metal3
    spare_g50_tie0                               cut               19    0  Metal1,Via1,Metal2,Via2,Metal3
    spare_g50_tie1                               cut                4    0  Metal1,Via1,Metal2
    spare_g50_tie2                               cut                7    0  Metal1,Via1,Metal2,Via2,Metal3
    spare_g50_tie3                               cut               25    0  Metal1,Via1,Metal2,Via2,Metal3
    u_combine.range_saturated                    branch             0   55  Metal1,Via1,Metal2,Via2,Metal3 u_combine.range_saturated$_DFF_P_/Q
    u_combine.range_valid                        branch             0   41  Metal1,Via1,Metal2,Via2,Metal3 u_combine.range_valid$_DFF_PN0_/Q
    u_regs.gen_type\[2\].type_shift\[3\]         cut and branch     4   10  Metal1,Via1,Metal2,Via2,Metal3 u_regs.gen_type\[2\].type_shift\[3\]$_DFF_PN0_/Q
    mo_record: masks changed: Metal1, Via1, Metal2, Via2, Metal3
    mo_record: masks kept: Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2

Every rewired net has a cause: 8 new nets; 10 existing nets that only gained a
branch (no 1.1 wire lost); 3 that lost the paths to a pin that left them and
gained a branch (``eco_18564_`` and ``eco_18691_`` lost their whole wire,
which served only the read-data register's ``D``); and 6 tie nets of the two
groups that lost the stubs to the used spares' inputs. Beyond these 27 nets no
wire changed. The cuts of the ``u_regs.gen_type[2].type_shift[3]`` net (the
scan hop) took 4 paths; the tie nets' cuts took 4 to 25 paths each, with the
path that would have left a stacked via alone kept.

Masks: a fab would redo Metal1, Via1, Metal2, Via2 and Metal3; Via3, Metal4,
Via4, Metal5, TopVia1 and TopMetal1 (and the unused TopVia2 and TopMetal2)
stay as release 1.1 has them, which the sign-off ``frozen`` check holds.

Round and final stage
---------------------

The changed database went through the sign-off timing checks in
``build/signoff/mo_round_0``: slack, electrical and clocks passed, setup +0.313
ns and hold +0.007 ns. That hold was in shift mode at fast, from the cfg_clk
register ``u_cfg_port.hold_write_data[4]`` into the flag's ``D`` pin: the shift
constraints exempt the register port's receivers by the pattern
``u_regs.*/D``, which the spare's name does not match, although the flag, like
STATUS bits 3:0, takes ``SCD`` while shifting. ``constraints/shift_1_2.sdc``,
read after ``constraints/shift.sdc`` for release 1.2, gives the flag's ``D``
pin the same bound and no hold relation (22 exceptions instead of 20). Stage 11
read the round's parasitics, found no path through the change's nets below 0
and no Liberty limit broken, and wrote the final database; its DEF is the one
that stage 10 routed.

Sign-off
--------

Run ``signoff-16``, ``signoff run signoff/dongying_pcp_1_2.toml --record`` in
the project folder on the files of commit ``ab3a267`` (30 minutes)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  placement    3 of 3 items passed, 149 s
    PASS  crossings    10 of 10 items passed, 172 s
    PASS  antenna      1 of 1 items passed, 175 s
    PASS  grid         7 of 7 items passed, 197 s
    PASS  bench        15 of 15 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 204 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  parasitics   3 of 3 items passed, 267 s
    PASS  electrical   19 of 19 items passed, 269 s
    PASS  slack        39 of 39 items passed, 274 s
    PASS  corners      12 of 12 items passed, 275 s
    PASS  clocks       16 of 16 items passed, 386 s
    PASS  constrained  19 of 19 items passed, 386 s
    PASS  exceptions   3 of 3 items passed, 387 s
    PASS  sdc          21 of 21 items passed, 388 s
    PASS  frozen       12 of 12 items passed, 391 s
    PASS  macros       11 of 11 items passed, 466 s
    PASS  gatesim      22 of 22 items passed, 572 s
    PASS  power        4 of 4 items passed, 620 s
    PASS  routing      6 of 6 items passed, 632 s
    PASS  rtl          7 of 7 items passed, 661 s
    PASS  ir           2 of 2 items passed, 783 s
    PASS  mutants      2 of 2 items passed, 844 s
    PASS  lvs          11 of 11 items passed, 851 s
    PASS  drc          3 of 3 items passed, 1788 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dongying_pcp_1_2: 31 passed; not applicable: levels, faults, record

The frozen check kept ``base_layers``, ``pins``, ``pin_order``, ``outline`` and
the layers Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
TopMetal2 with 0 changes each, ``except`` empty; its figures: 0 cells added,
removed, resized or moved, 27 nets rerouted. The ``equiv`` check proved all
4,144 registers (the flag paired with the RTL's ``status_saturation`` by
function), 76 outputs and 1,700 SRAM inputs against the synthesised 1.2
netlist; the ``rtl`` check left 194 of 14,208 compare points, the lanes'
product bits, to 20,000 random cycles. DRC found no marker with the kit's main
and extra rules, LVS passed. The ``rebuilt`` check found the committed LEF
equal to the one built from the 1.2 layout, and the 1.2 models as committed.

Paths through the change's nets (``make path_reports``, on the run's
parasitics; ``runs/excerpts/change_*.txt``), worst of all nets:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - slow
     - +5.392
     - +0.306
   * - func
     - typical
     - +7.146
     - +0.196
   * - func
     - fast
     - +8.112
     - +0.124
   * - shift
     - slow
     - +6.447
     - +0.306
   * - shift
     - typical
     - +7.769
     - +0.196
   * - shift
     - fast
     - +8.510
     - +0.124

The worst hold is the scan hop from ``u_regs.gen_type[2].type_shift[3]`` into
the flag's ``SCD``; the worst setup in functional mode at slow is the read of ID
bit 24, from the held address through the 1.1 read logic and the new OR2 into
``u_cfg_port.read_data_hold[24]``. No hold needed spare inverter
pairs. The flag's clock pin has the latest clock arrival of the block at slow
(1.966 ns against 1.964 in release 1.1) and the highest clock slew at typical
(81 ps against 50, under the 150 ps limit): it hangs on a branch from
``clkbuf_leaf_45_clock_north`` with four loads.
