Dongying-PCP release 1.0
========================

Release 1.0 hands the Dongying-PCP hard macro to chip integration. The chip
places it twice, once for each receive polarization. The figures below come
from the whole sign-off runs named in ``runs/release.rst``.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, frozen since commit ``eb89a3c``
     - ``rtl/``
   * - specification, interface description, design review
     - ``doc/plan.rst``, ``doc/interface.rst``, ``doc/design_review.rst``
   * - integration notes: outline, pins, supplies, clocks, resets, scan, port
       budgets, metal fill, hand-off files
     - ``doc/integration.rst``
   * - abstract (LEF) and timing models at slow and fast (Liberty), committed
       and checked against fresh builds by every whole sign-off run
     - ``views/``
   * - GDS, netlist with and without supply pins, SPEF at slow and fast, SDC of
       each mode, scan chain order
     - ``build/handoff`` after ``make handoff`` (build products, not committed)
   * - constraints of each mode as committed
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - sign-off configuration and the locked limits
     - ``signoff/``
   * - run records and short excerpts of the sign-off reports
     - ``runs/``, ``runs/excerpts/``

Known to be open
----------------

- The kit's density rules were not run on the block, which has no metal fill:
  fill and the density rules are left to the chip (see the integration notes,
  Metal fill). The release run leaves out the kit's extra DRC rules, as the
  sign-off command does for a release of over 10,000 cells; the whole runs in
  the project folder ran them and found nothing.
- The timing models cannot carry the bound on the reset inputs (``rst_n``,
  ``cfg_rst_n``), which the block constrains with ``set_max_delay``; the chip
  meets the port budget of the integration notes for them.
- The equivalence of the layout netlist with the RTL is proved with
  ``scan_en`` held at 0; the scan path is covered by the scan flush simulation
  of the final netlist instead.
- Flat synthesis reports a MAP-008 warning on the reset synchronizers' bypass;
  the sign-off crossings check passes on the final netlist (``tools/``).
