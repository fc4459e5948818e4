Routing
=======

Run ``route-1`` reached 0 router violations: global route in 23 s, repair at
global routes, antenna repair, plain fill (no decap, which breaks M1.b), and
detailed route in 21 s (15,514 markers after the first pass, 2 after the second,
0 at the end). It also showed that every SRAM read-data pin drove a
``sg13g2_buf_1`` (376 of them): the flow platform's copy of the SRAM Liberty
(``platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_*_c2_bm_bist_*.lib``) gives those pins
a ``max_capacitance`` of "6.4e-14" in its unit of pF, which reads as zero, and
repair buffered each pin. The kit's own SRAM Liberty (``sg13g2_sram``,
``libs.ref``) gives 0.064 pF. The build then read copies of the platform's files
edited to 0.064 pF; since the closure milestone every step reads the kit's own
files instead (``runs/closure.rst``). Run ``route-2`` removed the 376 buffers (32,799
cells, 557,155 um2) and met setup by 1.13 ns.

Run ``grid-50`` doubled the TopMetal1 straps after an estimate of the drop with
the router's own analysis (slow corner, activity 0.1 on every net, 48.6 mW) read
3.19% on VDD with a pair every 100 um, at rail pieces beside an SRAM that meet a
strap at one end only. With a pair every 50 um the estimate read 0.52% on VDD and
0.36% on VSS. That is an estimate, not the sign-off figure. The denser grid moved
placement, and the router's last pass left one Metal1 spacing marker; the ECO
stage now reroutes every net of the route stage's violation report and fails if
its own route leaves any.
