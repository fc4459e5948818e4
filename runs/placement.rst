Placement of the trial netlist
==============================

Run ``place-1`` placed the first synthesis at ``LANES = 4`` (27,410 cells, of
which 4,110 flops) on the designed floorplan: core 2,227.2 x 1,391.0 um at 1.6 to
1, 53.0% starting utilization from the scan-inserted netlist, eight scan chains of
513 and 514 flops stitched by location after the first global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - placed cells
     - 31,227
     - about 33,000 after the clock tree and hold repair
   * - starting / placed utilization
     - 53.0% / 53.8%
     - 53% at the start
   * - worst setup slack, slow, ideal clocks
     - +0.62 ns
     - no worse than -0.49 ns
   * - window read path (registered address to lane operand)
     - +2.20 ns
     - one cycle, met
   * - window area, scan netlist / placed
     - 100,525 / 102,004 um2, ratio 1.015
     - at most 1.25

.. image:: placement.png
   :alt: placed layout of dongying_pcp

The picture is the placed layout of commit ``6fc9540``, which run
``signoff-9`` signed off after routing (``make runs/placement.png``): the stage
that the clock tree starts from, on the frozen outline. The figures above are
those of ``place-1``, on the first floorplan.

The five worst setup paths after placement (slow corner, ideal clocks, from
``build/layout/3_place_setup.rpt`` of commit ``eb89a3c``) all end in a lane's product
register, behind the coefficient operand::

    gen_lane[1].u_lane.coefficient_q[3] -> gen_lane[1].u_lane.product_i[22]   0.575 slack (MET)
    gen_lane[1].u_lane.coefficient_q[3] -> gen_lane[1].u_lane.product_i[21]   0.775 slack (MET)
    gen_lane[2].u_lane.coefficient_q[1] -> gen_lane[2].u_lane.product_i[21]   0.848 slack (MET)
    gen_lane[2].u_lane.coefficient_q[1] -> gen_lane[2].u_lane.product_i[22]   0.874 slack (MET)
    gen_lane[2].u_lane.coefficient_q[1] -> gen_lane[2].u_lane.product_q[21]   0.918 slack (MET)

The path is the 12 x 10 complex product with its subtraction, 36 cells deep
(arrival 8.40 ns against 8.97 ns required). It may take a pipeline stage, since
only the window read and the accumulate are fixed at one cycle, but it met, so
the stage was not added. At that commit the placement gave 31,100 cells and
+0.575 ns; the earlier ``place-1`` figures in the table above came from the
first RTL, before the reset synchronizer's mux cell and the flow's stage reports
were added.

Synthesis alone put the lane's one-cycle accumulate 1.07 ns short, since it
spends spare time on area; placement repair closed it, so no RTL change was made.
Trial syntheses at 3, 5 and 6 lanes gave 23,679, 31,257 and 35,056 cells; four
lanes come nearest 33,000 placed cells (see the specification, Size and LANES).
The placed netlist was proved equal to the RTL, and ``signoff run --early`` on
the placed DEF passed lock, sdc, constrained and exceptions in both modes.
