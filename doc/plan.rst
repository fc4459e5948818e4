Dongying-PCP specification
==========================

Dongying-PCP is the pulse-compression and Doppler spectrum processor of a W-band
cloud-profiler radar. It takes complex samples from the receiver's decimator,
compresses each chirp with the mismatched filter of its chirp type, stores the
range samples of a frame of 64 chirps in a corner-turn memory, and computes a
64-point Doppler spectrum for each range gate. The block is one hard macro on
IHP SG13G2, closed at 103 MHz at the slow corner (1.08 V, 125 C) with on-chip
variation. The ports and registers are specified in the interface description
(Dongying-PCP interface, all sections).

Data flow
---------

Samples enter on a 32-bit AXI4-Stream slave (``s_axis``). Each accepted sample
is checked against the chirp and frame structure, written into a window of the
last 40 samples, and filtered by ``LANES`` complex multiply-accumulate lanes.
The lane sums are added, scaled by the chirp type's shift and written into the
corner-turn memory as one range sample. When a frame of 64 chirps is complete,
its half of the corner-turn memory is handed to the Doppler FFT engine, which
transforms every gate in place and streams the spectra on a 32-bit AXI4-Stream
master (``m_axis``). Settings and coefficients are written through a register
port on its own clock.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Function
   * - ``pcp_in``
     - stream slave with a registered ``tready``, flag decode, chirp and frame
       checks, capture of the settings, allocation of corner-turn halves
   * - ``pcp_window``
     - 40 x 24-bit register file, one write port, ``LANES`` read ports
   * - ``pcp_mac_seq``
     - step sequencer: window and coefficient addresses, tap masks, tags
   * - ``pcp_lane``
     - one complex multiply-accumulate lane
   * - ``pcp_coef_mem``
     - two 64x64 coefficient SRAMs and their register access
   * - ``pcp_combine``
     - lane sum, shift with rounding and saturation, the saturation flag of
       each range sample
   * - ``pcp_ct_wr``
     - corner-turn writer: (gate, chirp) to bank, word and slot
   * - ``pcp_ct_mem``
     - four 1024x64 corner-turn SRAMs, port multiplexers, capture registers
   * - ``pcp_fft_seq``
     - FFT schedule, addresses, spectrum read-out
   * - ``pcp_bfly``
     - radix-2 butterfly with twiddle table, rounding and saturation
   * - ``pcp_out``
     - output FIFO and stream master
   * - ``pcp_cfg_port``
     - register port on ``cfg_clk`` and its crossing to ``clk``
   * - ``pcp_regs``
     - registers, status and counters on ``clk``

``LANES`` is the only parameter (3 to 6). Every other size is fixed by this
specification.

Sample format
-------------

.. list-table:: ``s_axis_tdata``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - I
     - in-phase sample, two's complement
   * - 23:12
     - Q
     - quadrature sample, two's complement
   * - 25:24
     - TYPE
     - chirp type, 0 to 3
   * - 26
     - SOC
     - first sample of a chirp
   * - 27
     - EOC
     - last sample of a chirp
   * - 28
     - SOF
     - first chirp of a frame (set on the chirp's first sample)
   * - 31:29
     - reserved
     - ignored

A frame is exactly 64 chirps. A chirp is exactly ``GATES`` samples, where
``GATES`` is the register value captured at the frame's first sample.

Chirp and frame checks
----------------------

``pcp_in`` tracks whether a frame is open, the chirp index ``c`` (0 to 63) and
the index ``g`` of the next sample within its chirp. Every sample taken by the
port handshake is classified as below, in this order, when it leaves the input
buffer. A sample that one rule drops is not checked by the rules after it.

1. A sample with SOF and SOC starts a new frame with chirp 0, gate 0. If a frame
   was open, that frame is aborted and FRAME_LENGTH is set.
2. Otherwise, a sample while no frame is open is dropped and sets OUT_OF_FRAME.
3. Otherwise, at the start of a chirp (``g = 0``, ``c`` from 1 to 63) the sample
   must have SOC. Without SOC, CHIRP_LENGTH is set and the frame is aborted.
   With SOF but not SOC (anywhere in an open frame), CHIRP_LENGTH is set and the
   frame is aborted.
4. Inside a chirp (``g > 0``) a sample with SOC sets CHIRP_LENGTH, and a TYPE
   other than the chirp's sets TYPE_CHANGE. Either aborts the frame.
5. Every sample that is still accepted must have EOC exactly when
   ``g = GATES - 1``. Otherwise CHIRP_LENGTH is set and the frame is aborted
   (an early EOC is a short chirp, a missing EOC a long one).

A sample that aborts a frame is dropped, and so is every later sample until the
next sample with SOF and SOC. An aborted frame is no longer open, so each of
these samples sets OUT_OF_FRAME (rule 2). The samples of an aborted frame that
were already accepted are processed and written, but the frame is never
transformed: its half stays with the input side and the next frame is written
into it. Every sample that is processed gives exactly one range sample. After
the last sample of chirp 63 the frame is complete and is handed to the FFT
engine.

The status bits are sticky and are listed in the interface description
(STATUS register). Chirps of one frame may be of different types.

Settings
--------

A chirp takes the TAPS and SHIFT of its type from the registers in the clock
cycle of the port handshake of its first sample (SOC). A frame takes ``GATES``
in the cycle of the port handshake of its first sample (SOF). The settings are
stored with the sample in the input buffer and travel with it through the
pipeline, so a register write acknowledged after that handshake never reaches
that chirp or frame, even if the sample waits in the input buffer for a free
half. A write whose register update falls in the same ``clk`` cycle as the
handshake does not apply to that chirp.

Out-of-range values are clamped when written: TAPS of 0 reads back as 1 and
TAPS over 40 as 40; ``GATES`` of 0 reads back as 1 and over 64 as 64. SHIFT
takes every value of its 4-bit field.

Pulse compression
-----------------

For a chirp of type ``t`` with ``T`` taps, range sample ``n`` (``n`` from 0 to
``GATES - 1``) is

``y[n] = sum over k from 0 to min(T - 1, n) of h_t[k] * x[n - k]``

with complex samples ``x = xi + j xq`` (12-bit) and coefficients
``h = hi + j hq`` (10-bit), so that a product is
``(xi*hi - xq*hq) + j (xi*hq + xq*hi)``. Samples before the chirp's first
sample count as zero. The sum is exact (28 bits are enough: the largest sum is
below 40 * 2^21 in magnitude). The range sample is

``r = sat16((y + round) >> SHIFT)``

for I and Q alike, where ``>>`` is an arithmetic shift, ``round`` is
``2^(SHIFT-1)`` for SHIFT above 0 and 0 for SHIFT = 0 (round half up), and
``sat16`` limits the result to -32768 .. 32767.

A range sample is saturated when ``sat16`` limits its I, its Q or both, that is
when a shifted part lies outside -32768 .. 32767. The decision is taken from
the same comparison that limits the parts and travels with the range sample,
and register SATURATED counts the saturated range samples as they are handed to
the corner-turn writer (interface description, Registers). A complex product is
at most 2^21 in magnitude (``x = -2048 - 2048j`` times ``h = -512 - 512j``), so
each part of the sum stays within 40 * 2^21 = 83,886,080. A shifted part of
32,768 needs a sum of 2^(15 + SHIFT) less ``round``, so range samples can
saturate at SHIFT 0 to 11 (2^26 - 2^10 at SHIFT 11) and never at SHIFT 12 to
15 (2^27 - 2^11 at SHIFT 12). At SHIFT 11 only one part at a time can reach the
limits, since both at 32,767 or beyond would need a magnitude of
sqrt(2) * 67,105,792, about 94.9 million.

STATUS bit SATURATION is set by the same event as the count, in the same
``clk`` cycle, and stays set until software clears it (interface description,
Registers). Software reads STATUS after each frame for the chirp and frame
checks. A saturated range sample means that the type's SHIFT is too small for
the return, and that gain decision is taken per frame. With the counter alone
it costs a read and a clearing write of SATURATED, and a count that is read and
cleared in two accesses loses the events between them. The flag gives the
decision in the STATUS read that software already makes, and SATURATED still
gives the number.

Release 1.0 has no SATURATED register (address 0x0E reads 0 there, as an
address that is not listed) and reads revision 1 in ID. Release 1.1 adds
SATURATED and reads revision 2. Release 1.2 adds the STATUS bit SATURATION
(bit 4, which reads 0 in the earlier releases) and reads revision 3.

The sequencer takes ``S = ceil(T / LANES)`` steps for each sample. In step
``s`` lane ``l`` reads tap ``k = s * LANES + l``. Taps with ``k >= T`` or
``k > n`` add a zero product. The window holds the last 40 processed samples
as a circular buffer; a new sample is written in the last step of the sample
before it, and a read of an entry in the cycle that it is written returns the
old value. The read from the registered read address to the lane's operand
register takes one cycle, and each lane's accumulate takes one cycle.

The coefficient SRAMs hold, at word address ``t * ceil(40 / LANES) + s``, the
coefficients of step ``s`` of type ``t`` for all lanes. SRAM 0 holds lanes 0 to
``ceil(LANES / 2) - 1`` and SRAM 1 the rest. Lane slot ``j`` of a word takes
bits ``20j + 9 .. 20j`` for hi and ``20j + 19 .. 20j + 10`` for hq. Both SRAMs are
read in every step. A register access to a coefficient is performed in one idle
step that the sequencer inserts before its next step, so it ends within a few
cycles whatever the input does.

Corner turn
-----------

Four 1024x64 SRAMs form two halves of two banks each (half ``h``: SRAM
``2h`` is bank 0 and SRAM ``2h + 1`` is bank 1). A half holds one frame. Range
sample (gate ``g``, chirp ``c``) lies in bank ``parity(c)`` (the XOR of the six
chirp bits), at word ``{g[5:0], c[5:2]}``, in slot ``c[0]`` (slot 0 is bits 31:0,
slot 1 bits 63:32, written with the bit mask). A sample word holds I in bits
15:0 and Q in bits 31:16.

With this map the two inputs of every radix-2 butterfly lie in different banks
at every stage. The word of bank 0 that holds one butterfly's input also holds
the input of a second butterfly whose partner shares the same word of bank 1,
so one read of each bank feeds two butterflies.

The input side fills one half while the FFT engine works on the other. Halves
are used in turn (0, 1, 0, ...), by the writer and by the engine alike.
``pcp_in`` keeps a count of free halves: a half is taken when a frame's first
sample is processed and no half is held, and is returned when the engine has
read the last bin of the frame's last spectrum. A frame's first sample waits in
the input buffer (``s_axis_tready`` low once it reaches the input buffer, after
at most one more sample) while no half is free, because the multiply-accumulate
pipeline cannot stall. A frame's first sample that the checks drop waits neither
for RUN nor for a free half. ``GATES`` is stored with the half.

Doppler FFT
-----------

For each gate ``g`` from 0 to ``GATES - 1`` of a complete frame, the 64 range
samples ``x[c]`` (``c`` = chirp) are transformed by a radix-2
decimation-in-frequency FFT of six stages, in place. In stage ``st`` (0 to 5)
with ``span = 32 >> st``, each butterfly takes ``a = x[i]`` and
``b = x[i + span]`` for each ``i`` whose bit ``5 - st`` is 0, with twiddle
exponent ``k = (i mod span) * 2^st``, and writes

``x[i] = sat16((a + b + 1) >> 1)`` and
``x[i + span] = sat16((re + 2^13) >> 14) + j sat16((im + 2^13) >> 14)``

where ``d = a - b`` (17 bits), ``re = dr * wr - di * wi`` and
``im = dr * wi + di * wr`` are exact, and ``w = wr + j wi`` is the 14-bit twiddle
``W64^k = exp(-2 pi j k / 64)`` at a scale of 2^13, each part rounded to the
nearest integer (halves away from zero). For ``k = 0`` the twiddle (+1) does not
fit in 14 bits and is applied exactly: ``x[i + span] = sat16((d + 1) >> 1)``
for each part, which is the value that a twiddle of exactly 8192 would give.
Every stage halves, so a spectrum is the transform divided by 64. After stage
5, bin ``m`` lies at position ``bitrev6(m)``.

The spectra of a frame leave in gate order, and the 64 bins of a spectrum in
natural order (bin 0 first). ``m_axis_tdata`` holds I in bits 15:0 and Q in
31:16; ``m_axis_tlast`` marks bin 63; ``m_axis_tuser`` holds the gate in bits
5:0, first spectrum of the frame (gate 0) in bit 6 and last spectrum of the
frame (gate ``GATES - 1``) in bit 7.

Throughput
----------

The sequencer processes one sample every ``S = ceil(TAPS / LANES)`` cycles
(10 at 40 taps with four lanes). The FFT engine reads one word of each bank in
one cycle and writes the two words back in another, so a stage takes 32 cycles
plus the pipeline drain, and a spectrum takes at most about 6 x (32 + 8) + 64 =
304 cycles against the limit of 420. A 64 x 64 frame therefore takes about
19,500 cycles in the engine, against 40,960 in the sequencer at 40 taps and
4,096 at taps up to ``LANES``. With short filters the corner turn limits the
input rate.

Clocks and resets
-----------------

``clk`` (9.71 ns) clocks everything but the ``cfg_clk`` side of
``pcp_cfg_port`` (``cfg_clk``, 20 ns, asynchronous). Each reset asserts
asynchronously and is released through a two-flop synchronizer of its own
domain; ``scan_mode`` bypasses both synchronizers.

- Core reset (``rst_n``) alone clears the datapath, both halves' state, the
  FFT engine, the output FIFO and the core registers (settings return to their
  reset values, and counters and the sticky STATUS bits, SATURATION included,
  to 0). The coefficient SRAMs keep their contents, except the word of a
  ``COEF_DATA`` write in flight at the reset; the corner-turn contents are not
  valid data. Range samples in flight are not written and are not counted.
  While the core is in reset, ``s_axis_tready`` and ``m_axis_tvalid`` are
  low; a spectrum in progress is withdrawn without ``m_axis_tlast``, so the
  receiving block must be reset with this one. A register request waits,
  unacknowledged, until the core is out of reset.
- Register-port reset (``cfg_rst_n``) alone clears the ``cfg_clk`` side
  (``cfg_ack`` low). The core registers keep their values, the STATUS bits
  and the counters included.
- The outcome of a register access in flight at either reset is given in the
  interface description (Resets).

Each reset must be held low for at least 60 ns (three ``cfg_clk`` periods, more
than six ``clk`` periods), so that both synchronizers and the request and
acknowledge levels have settled in both domains before either side leaves
reset.

Clock gating
------------

Every register bank with an enable is clocked through ``pcp_clock_gate``
(a latch-based gate, test enable ``scan_en``): each window entry, each lane
stage, the capture registers of each SRAM, the FFT stages, and the register
banks.

Size and LANES
--------------

``LANES`` is 4. The first synthesis at this value (run ``trial-lanes``, see
``runs/runs.rst``) gave 27,410 cells, of which six are the SRAMs, 4,110 are
flops and 113 are clock gates. The synthesis of the frozen RTL with the kit's
own SRAM Liberty (run ``signoff-9``) gives 27,218 standard cells and the six
SRAMs, 484,427 um2 of standard cells once each flop is counted as its scan
twin. ``pcp_window`` keeps its own level and holds 4,845 of the cells (960 flops
and 40 clock gates).

Layout adds cells at every stage. The table counts standard cells, without the
SRAMs and fill, in the layout that run ``signoff-9`` signed off (commit
``6fc9540``).

.. list-table:: Standard cells by stage at ``LANES = 4`` (run ``signoff-9``)
   :header-rows: 1

   * - Stage
     - Cells
     - Added
   * - synthesis
     - 27,218
     -
   * - placement: timing repair, scan stitching, port buffers, electrical
       repair, tie cells
     - 31,853
     - 4,635
   * - clock tree, with setup and hold repair after it
     - 33,163
     - 1,310
   * - routing, repair at global route, antenna diodes
     - 33,663
     - 500
   * - final layout, after the scripted ECO
     - 33,690
     - 27

Timing repair in global placement adds buffers and inverters and resizes some
gates. Scan stitching adds two lockup latches, a tie cell and eight output
buffers. Legal placement adds 957 tie cells, 952 of them one for each tied
SRAM input, most of them on the unused BIST pins. The clock tree and the repair
after it add the clock buffers and the hold cells; the final layout holds 1,119
clock buffers, 1,208 hold cells (746 of them delay cells, most at the SRAM
inputs, see Timing budgets) and 77 antenna diodes. The final count of 33,690
placed cells, or 32,733 without the tie cells, is 2.1% above the planned
33,000 (0.8% below it without the tie cells).

The choice of ``LANES`` is checked by trial synthesis at each accepted value,
with the synthesis script run unchanged but for the parameter. The placed count
is estimated from the synthesized standard cells with the ratio measured at
``LANES = 4`` in run ``trial-lanes`` (32,746 / 27,405 = 1.19).

.. list-table:: Trial synthesis by lane count (run ``trial-lanes``)
   :header-rows: 1

   * - ``LANES``
     - Synthesized cells
     - ``pcp_window`` cells
     - Flops
     - Range period at 40 taps
     - Placed cells (estimate)
   * - 3
     - 23,679
     - 3,893
     - 3,950
     - 14
     - about 28,200
   * - 4
     - 27,410
     - 4,845
     - 4,110
     - 10
     - 32,746 (measured, run ``signoff-4``)
   * - 5
     - 31,257
     - 5,677
     - 4,270
     - 8
     - about 37,200
   * - 6
     - 35,056
     - 6,626
     - 4,430
     - 7
     - about 41,700

Each lane adds 3,730 to 3,850 synthesized cells, of which 830 to 950 are its
read port in ``pcp_window`` and 160 are flops. Going from 4 to 5 lanes adds
3,847 synthesized cells, which with the growth through layout come to about
4,600 placed cells. ``LANES = 4`` therefore lands about 250 cells below the
planned size of about 33,000 placed cells, while 5 would exceed it by about
4,200 and 3 would fall short by about 4,800.

Timing budgets
--------------

All budgets are at the slow corner (1.08 V, 125 C) with 5% on-chip variation on
cells and nets. Port budgets count from the mean clock arrival at the block's
registers, so the clock insertion delay does not enter them.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Uncertainty
     - Inside the block
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``m_axis_tready`` (in)
     - ``clk``, 9.71 ns
     - 3.9 ns
     - 0.3 ns
     - 5.5 ns
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tuser`` (out)
     - ``clk``, 9.71 ns
     - 5.1 ns
     - 0.3 ns
     - 4.3 ns
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` (in) and
       ``cfg_ack``, ``cfg_rdata`` (out)
     - ``cfg_clk``, 20 ns
     - 9.0 ns
     - 0.6 ns
     - 10.4 ns

The setup time of the capturing flop comes out of the inside budget. Every
output is driven by a register through buffers only, and an input passes a
few gates at most before its first register. The resets and test pins take
the stream budgets of their clock. The assertion of each reset is bounded to one
period of its clock and has no hold check, because it is asynchronous.

The corner-turn SRAM read leaves the least time of any path for wiring. The
Liberty of the
1024x64 SRAM gives up to 7.58 ns from clock to read data at the slow corner, or
7.96 ns after the 5% late derate. After 0.3 ns of uncertainty and about 0.33 ns
of setup, about 1.1 ns is left for the wire from the SRAM pin to its capture
register. The capture registers therefore stand at the SRAM pins in the
channel, and the multiplexer between halves and banks comes one register
later. This path may take useful skew from the clock tree,
within the skew limit.

The SRAMs require 0.3 to 1.4 ns of hold at the slow corner and up to 0.64 ns at
the fast corner on address, data, mask and enables. Their input registers stand
beside the pins and give about 0.3 ns. A hold report on the placed design of
run ``place-1``, with ideal clocks, shows 452 of the 748 timed SRAM inputs short at the slow corner,
by up to 0.68 ns, and 449 short at the fast corner, by up to 0.28 ns. No other
endpoint misses hold. These inputs are repaired with delay cells at both
corners, with 0.1 ns of margin for the spread of the SRAM hold times. A
``sg13g2_dlygate4sd3_1`` gives about 0.55 to 0.7 ns at the slow corner and 0.25
to 0.3 ns at the fast corner into a light load, so one or two are needed at
each input.

Two paths are fixed at one cycle and may not be pipelined (see Pulse
compression).

.. list-table:: Fixed one-cycle paths at placement (run ``place-1``, slow corner, ideal clocks)
   :header-rows: 1

   * - Path
     - From
     - To
     - Arrival
     - Slack
   * - window read
     - read address register in ``pcp_mac_seq``
     - sample operand register of the lane
     - 6.59 ns
     - 2.20 ns
   * - lane accumulate
     - accumulator register
     - the same register
     - 8.18 ns
     - 0.86 ns

The window read runs from the address fan-out through a 40-to-1 multiplexer of
24 bits for each lane, built as an AND-OR tree. Its last three stages drive the
wires into the lanes with slews over 1 ns, so the lanes are placed around the
window's region. Liberty's fanout limit of 8 binds the address fan-out into the
multiplexers and the write-data fan-out into the 40 entries.

The accumulate adds the product to the 28-bit accumulator. IHP has no full-adder
cell, so the carry runs through about 50 cells. Synthesis estimated the path
1.57 ns short with its own wire model, and placement meets it with 0.86 ns
(run ``place-1``). The
skew between a lane's registers comes out of this slack, so each lane's
registers should share leaf clusters of the clock tree.

The flow leaves ``scan_en`` free so that it gets a buffer tree, and its paths
into the window entries have the worst setup slack of the placed design of run
``place-1``, 0.62 ns. The worst functional path there is in the butterfly, with
0.77 ns. In the signed-off layout (run ``signoff-9``) the worst path is a
coefficient SRAM's read data into ``coef_read_data``, with 0.624 ns at slow.

Floorplan
---------

The outline is a rectangle of 1.6 to 1, sized for 53% starting utilization and
fixed at the RTL freeze (see RTL freeze): the floorplan takes the frozen core
and no longer sizes it from the netlist. The utilization counts standard cells
and SRAMs over the core area, from the netlist after each flop has been swapped
for its scan twin. The table gives the frozen outline and the starting
utilization of the frozen netlist in run ``signoff-9``.

.. list-table:: Core size (run ``signoff-9``)
   :header-rows: 1

   * - Item
     - Value
   * - core, 4,638 sites of 0.48 um by 368 rows of 3.78 um
     - 2,226.24 x 1,391.04 um, 3,096,789 um2, aspect 1.600
   * - die, with 10.08 um beside and 11.34 um above and below the core
     - 2,246.40 x 1,413.72 um, 3,175,781 um2
   * - standard cells after the scan flop swap
     - 484,427 um2 (4,110 flops, each about 14.6 um2 larger)
   * - SRAMs, 4 x 784.48 x 336.46 um and 2 x 784.48 x 64.36 um
     - 1,156,763 um2
   * - starting utilization
     - 53.00%

The floorplan check measures an aspect of 1.600 and a starting utilization of
53.0%. After placement the utilization is 54.0%, and 55.6% in the final layout
(run ``signoff-9``).

The SRAMs block Metal1 to Metal4 and have all signal pins on Metal2 along one
long edge. Metal5 runs horizontally, so no signal crosses an SRAM from north to
south. The corner-turn SRAMs stand at the south in two columns, one for each
half, with the two banks of a half facing each other across a horizontal
channel. The FFT engine reads one word from each bank of a half in one cycle, so
both reads come from pins on the two sides of the same channel. The coefficient
SRAMs stand at the north-west, stacked face to face. Side by side they would
cover the north-middle pins, and stacked the same way one's pins would face the
other's back (Design review, DR-8).

.. list-table:: SRAM placement (lower-left corner from the die origin)
   :header-rows: 1

   * - Instance
     - Role
     - Position (um)
     - Orientation
     - Pins face
   * - ``u_ct_mem.gen_sram[0].u_sram.u_macro``
     - half 0, bank 0
     - 309.12, 11.34
     - MX
     - north
   * - ``u_ct_mem.gen_sram[1].u_sram.u_macro``
     - half 0, bank 1
     - 309.12, 536.76
     - R0
     - south
   * - ``u_ct_mem.gen_sram[2].u_sram.u_macro``
     - half 1, bank 0
     - 1,153.92, 11.34
     - MX
     - north
   * - ``u_ct_mem.gen_sram[3].u_sram.u_macro``
     - half 1, bank 1
     - 1,153.92, 536.76
     - R0
     - south
   * - ``u_coef_mem.gen_sram[0].u_sram.u_macro``
     - coefficients of lanes 0 and 1
     - 209.28, 1,334.34
     - R0
     - south
   * - ``u_coef_mem.gen_sram[1].u_sram.u_macro``
     - coefficients of lanes 2 and 3
     - 209.28, 1,228.50
     - MX
     - north

The channels and keep-outs follow from these places.

- The channel between the corner-turn rows is 189.0 um high. It is meant for the
  capture registers, the port multiplexers, ``pcp_ct_wr``, ``pcp_fft_seq`` and
  ``pcp_bfly``, with ``pcp_out`` at its east end beside the spectrum pins.
- The gap between the corner-turn columns is 60.3 um wide and centred on the
  core. It carries the clock trunk and the range-sample bus from
  ``pcp_combine`` down into the channel. Besides the gap, only the strips of
  about 299 um west and east of the columns connect the north band to the
  channel.
- The channel between the coefficient SRAMs is 41.5 um high. It is meant for the
  coefficient registers and opens east onto the lanes.
- A strip 260 um wide at the north middle (x from 993.7 to 1,253.7 um) stays free
  of macros from the north edge down to the corner-turn block. It takes the
  register port, clock, reset and scan pins, ``pcp_cfg_port``, ``pcp_regs`` and
  the clock root.
- No row lies within 4 um of an SRAM.

The north band, between the corner-turn block (top at 873.2 um) and the north
edge, is meant for ``pcp_in``, the window, ``pcp_mac_seq``, the lanes and
``pcp_combine``. The window has a soft placement region at the west end of the
band, beside the sample-stream pins, 482 x 347 um (x from 10.1 to 492 um, y from
877.2 to 1,224.5 um). It is sized for the window's 100,525 um2 after the scan
flop swap at a density of 0.6. The region is not exclusive, so other cells and
repair buffers may stand in it. At placement the window's area ratio is 1.015
against the limit of 1.25.

.. list-table:: Pin sides
   :header-rows: 1

   * - Ports
     - Edge
     - Span (um)
     - Layer
   * - ``s_axis_*``
     - west, beside the window
     - y 887.22 to 1,214.50
     - Metal3
   * - ``m_axis_*``
     - east, at the corner-turn channel
     - y 357.80 to 526.76
     - Metal3
   * - ``cfg_*`` (register port)
     - north
     - x 998.20 to 1,113.20
     - Metal4
   * - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
     - north, at the middle
     - x 1,113.20 to 1,133.20
     - Metal4
   * - ``scan_*``
     - north
     - x 1,133.20 to 1,248.20
     - Metal4

Pin centres keep 0.5 um inside these spans, so that the pins, 0.2 um wide, lie
wholly within them; the view check reads the spans from the integration notes
and checks every pin of the LEF against them. The layout check of the floorplan
and of the placed design passes every item (47 and 499 checks, run
``signoff-9``): outline, utilization, SRAM places and orientations, keep-outs,
the window's region, pin sides and layers.

Clock tree
----------

``clk`` enters at the middle of the north edge. A root buffer under the pin
drives a buffered trunk of about 950 um down the strip and the gap to the
centre of the corner-turn channel. A north branch leaves the trunk just below
the root and serves the north band: the window, the lanes, the coefficient SRAMs
and the registers. At the channel centre the trunk splits into
a west branch and an east branch, each serving the two SRAMs of one half and
the channel logic on its side. Each clock pin is moved to the branch of its
place.

The trees behind the clock gates are built first and the branch trees after, so
that the branch trees balance each gate against the registers by the delay
behind it. Leaf clusters hold at most 8 clock pins, since Liberty's fanout limit
of 8 holds on clock nets too. ``cfg_clk`` gets its own small tree from its pin at
the north middle.

.. list-table:: Clock pins on the placed design
   :header-rows: 1

   * - Clock
     - At the root
     - Behind clock gates
   * - ``clk``
     - 320 (111 clock gates, 6 SRAMs, 203 flops and latches)
     - 3,838 behind 111 gates, at most 128 behind one
   * - ``cfg_clk``
     - 9 (2 clock gates, 7 flops)
     - 64 behind 2 gates

The final layout of run ``signoff-9`` holds 1,119 clock buffers: 11 on the
trunk, the branch heads and ahead of the SRAM clock pins, and 1,108 from the
tree builder.

.. list-table:: Clock tree limits (slow corner)
   :header-rows: 1

   * - Figure
     - Limit
   * - insertion delay of ``clk`` to every flop and SRAM clock pin
     - 2.7 ns
   * - skew of ``clk`` over the same pins
     - 0.6 ns

The insertion limit comes from the decimator and the averager, whose clock
trees are balanced to this block's. The project's own clock report
(``make clock_report``) measures both figures over the flops and the SRAM clock
pins at each corner on the extracted layout. On the final layout of run
``signoff-9`` it reads an insertion delay of 1.612 to 1.963 ns and a skew of
0.351 ns at slow, 0.237 ns at typical and 0.178 ns at fast. The layout's
estimates and extraction take the kit's via resistances (20 ohm for Via1 to
Via4) rather than the flow platform's 2 ohm, so that the tree is balanced on
what sign-off extracts; with the platform's values the same flow had left
0.536 ns of skew at sign-off (run ``signoff-8``). The SRAM clock pins arrive between 0.13 ns before
and 0.03 ns after the register mean at slow, which gives the SRAM inputs room
for hold.

Power grid
----------

The grid uses Metal1, Metal5 and TopMetal1. TopMetal2 stays with the chip.

.. list-table:: Grid layers
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Use
   * - Metal1
     - horizontal
     - 0.44 um
     - every row (3.78 um)
     - cell rails
   * - Metal5
     - horizontal
     - 1.2 um
     - 52.92 um (14 rows), VDD and VSS 26.46 um apart
     - core straps, along the middle of a row
   * - Metal5 over each SRAM
     - horizontal
     - 2.0 um
     - 15 um
     - straps across the SRAM's Metal4 supply pins
   * - TopMetal1
     - vertical
     - 4.0 um
     - 50 um for each VDD and VSS pair, 6 um apart
     - straps that are the block's supply pins

The Metal5 core straps run along the middle of a row, clear of the via stacks
from the rails to TopMetal1. One TopMetal1 pair stands in the gap between the
corner-turn columns, whose short rows have no other strap above them. Each SRAM
brings ``VDD!``, ``VDDARRAY!`` and ``VSS!`` up on Metal4 across its whole
height. At a pitch of 15 um a VDD strap always lands on the 18.9 um
``VDDARRAY!`` band of the 64x64 SRAM, in either orientation. The SRAM straps
join TopMetal1 as well. A via that cannot be made stops the grid stage.

Static drop is limited to 3% on each of VDD and VSS. The drop analysis feeds
the grid where the chip's TopMetal2 straps cross the TopMetal1 straps, at the
pitch given in the integration notes (Dongying-PCP integration notes, Power).
The grid stage finds every shape on VDD and VSS connected, and the layout check
finds no supply shape on TopMetal2. On the workload (17.2 mW at the typical
corner) the sign-off drop analysis of run ``signoff-9`` reads 0.030% on VDD and
0.039% on VSS. The
TopMetal1 pairs stand every 50 um, not 100, since an estimate at 100 um (run
``grid-50``) read 3.2% at rail pieces beside an SRAM that meet a strap at one end only.

Scan
----

Every flop is a scan flop, on eight chains shifted at 25 MHz in mode ``shift``.
Synthesis maps to plain flops, and after the floorplan each flop is swapped in
place for its scan twin with the scan enable on ``scan_en``. After the first
global placement the chains are stitched by location. The flops are sorted into
horizontal bands of one 32nd of the core height, taken west to east and back in
turn, and cut into eight chains of equal length. ``scan_in[i]`` starts chain
``i`` and a buffer from its last flop drives ``scan_out[i]``.

The 70 ``cfg_clk`` flops sit in the middle of chain 0, so that every scan port
is on ``clk``. A lockup latch stands at each change of clock. It is transparent
while the clock of the flop before it is low, so it holds that flop's bit for
half a period. If a chain would end on the first stage of a synchronizer, that
flop changes place with the one before it.

In mode ``shift`` both clock pins run at 40 ns from the tester, in phase.
``scan_en`` selects the scan input of every flop and opens every clock gate, and
``scan_mode`` takes both resets straight from their pins. ``scan_en`` is
buffered, so that its pin drives a single load.

.. list-table:: Chains on the placed design
   :header-rows: 1

   * - Chains
     - Flops each
     - Lockup latches
   * - 0 and 4
     - 513
     - 2, both on chain 0
   * - 1, 2, 3, 5, 6, 7
     - 514
     - none

Release 1.1 puts its 32 counter registers into chain 7 (546 flops) and its
saturation event register into chain 3 (515 flops), next to flops of the same
clock (see Release 1.1 engineering change order). Release 1.2 puts the
STATUS saturation flag, a spare scan flop, into chain 7 (547 flops), between
two ``clk`` flops of ``pcp_regs`` (see Release 1.2 metal-only change).

The layout check finds every flop a scan flop, every scan flop on a chain, each
change of clock behind a lockup latch, no chain ending on a synchronizer's first
stage, and the lengths within 10%. A simulation of the final netlist shifts a
pattern through all eight chains and checks that it arrives after each chain's
length (``make scan_flush``).

RTL freeze
----------

The RTL is frozen at commit ``eb89a3c``, the last change to ``rtl/``. At that
commit every bench run passes, the benches cover 100% of the lines and branches
and catch every mutant of the draw, and a whole sign-off run on the routed
layout passes every check's items. The outline is fixed with it: a die of
2,246.40 x 1,413.72 um and a core of 2,226.24 x 1,391.04 um, which the layout
check in continuous integration holds. A later change to the RTL needs a reason
from a report, a review or a failing test, written in its commit message.

Release 1.1 engineering change order
------------------------------------

Release 1.1 adds register SATURATED (see Pulse compression) and spare cells to
the signed-off release 1.0. It is an engineering change order on the final 1.0
database, so that the outline, the pins, the abstract and the place of every
1.0 cell stay as chip integration holds them. The 1.0 RTL and layout scripts
stay as they are and make still builds release 1.0 (``make RELEASE=1.0 ...``,
with its own sign-off configuration); the RTL and test changes are patches in
``eco/``, which ``make eco-src`` applies to a copy. The change order runs as
make stages in ``build/eco/layout``:

- Start. The final 1.0 database, which make rebuilds from this repository. Its
  DEF must hash as the one that the release 1.0 runs rebuilt
  (``eco/start.sha256``).
- Netlist. The 1.1 RTL is synthesised with the 1.0 settings; that netlist is
  the reference of the equivalence check. ``flow/eco_cones.py`` takes from it
  the fan-in cones of the endpoints in ``eco/cones.txt``: the read multiplexer
  of ``pcp_regs`` with the ID bits (the data inputs of
  ``u_cfg_port.read_data_hold``), the new counter and its clock gate's enable,
  and the registered saturation event of ``pcp_combine``, back to registers,
  SRAMs and ports, which keep their names. Synthesis of the 1.1 RTL also
  restructures logic far from the change: the cones of 1,966 register, SRAM
  and port inputs that both netlists have differ in structure (lanes,
  butterflies, memory registers among them; ``build/eco/layout/cones.txt``),
  so only the named cones are copied and the rest of the 1.0 netlist stays;
  sign-off's equivalence check proves the whole. Stage 7 (``flow/eco_netlist.tcl``)
  copies the cones' gates under the prefix ``eco``, adds the new registers as
  scan flops, reconnects the read-data registers and removes the 1.0 gates
  that then drive nothing.
- Places. A new cell starts at the mean place of the cells it shares a net
  with (the new ones settling around the 1.0 ones), and the legaliser puts it
  into a free site with every 1.0 cell locked; a 1.0 cell that repair shifts
  goes back to its place. No padding step runs.
- Clock. The new counter's gate takes its clock from
  ``clkbuf_leaf_21_clock_north``, the driver of the four 1.0 counter gates,
  which has four free pins, and drives a copy of the subtree behind
  ``u_regs.gen_counter[3].u_counter_gate`` (an inverter, a buffer and four leaf
  inverters of eight sinks each), each leaf at the middle of its registers. The
  event register joins the leaf of ``u_range_gate`` nearest its logic that has
  a free pin. ``make eco-clock-report`` runs the clock report at every corner
  before routing.
- Scan. The 32 counter registers join the chain of the 1.0 counters, between
  two of them, and the event register the chain of its neighbours; both sides
  are ``clk`` flops, so no change of clock arises. The chains hold 513 to 546
  flops, within 10% of each other.
- Spare cells (``flow/eco_spares.tcl``). Groups on a 200 um grid over the
  standard-cell area, each moved to the nearest place with rows and room, so
  that every standard cell lies within about 150 um of a group. Each group
  holds the gates this block's logic is made of (AOI22, OAI21, NAND2, NOR2,
  XOR2, XNOR2, AND2, OR2), two inverters, a 2:1 mux, a scan flop and a clock
  gate with test enable, every input tied low on five tie cells of at most
  eight inputs each, outputs open. Their names begin with ``spare_``. A spare
  flop sits on no scan chain and a spare flop or clock gate takes no clock
  until a metal fix connects it, so the layout check and the clock report
  leave the prefix out: counted, they would report flops off the chains and on
  no clock that are so by design.
- Rounds (``flow/eco_route.tcl``). Round 0 wires the nets whose pins changed.
  Each round's DEF goes through the sign-off timing checks in a folder of its
  own (``build/signoff/eco_round_N``), and the next round reads that run's
  parasitics at slow and fast and repairs with the 1.0 cells held (no resize,
  no removal): setup to 0.3 ns of slack, which every 1.0 path has, so that
  only new paths take part; hold only where it misses; slew, capacitance and
  fanout to Liberty's limits, since the flow's own 1 ns slew limit allows for
  the gap between its extraction and sign-off's. The port nets' wires are
  held around routing, because their antenna figures are part of the
  abstract. Stage 9 is the final database after the last round.

Release 1.2 metal-only change
-----------------------------

Release 1.2 adds STATUS bit 4 SATURATION and ID revision 3 (see Pulse
compression) to the signed-off release 1.1 as a fab would take a fix after the
base layers are processed: by some metal and via layers alone, through the
spare cells of release 1.1. ``rtl/``, ``tb/`` and ``tests/`` stay as release 1.0
froze them and ``eco/`` keeps the 1.1 patches, so that make still builds
releases 1.0 and 1.1 unchanged (``make RELEASE=1.0 ...``, ``make RELEASE=1.1
...``, each with its own sign-off configuration). The 1.2 RTL and bench changes
are patches in ``eco/1_2/``, which ``make eco12-src`` applies on top of the 1.1
copy. The change runs as make stages in ``build/eco12/layout``:

- Start. The final 1.1 database, which make rebuilds from this repository. Its
  DEF must hash as the one that run ``signoff-12`` signed off
  (``eco/1_2/start.sha256``).
- Function in spare cells (``eco/1_2/change.tcl``). The flag is a spare scan
  flop; its next state is ``range_valid & range_saturated | flag &
  ~(write_status & write_data[4])``, from a NAND2 (the clear), an AOI22 and an
  inverter. The STATUS read of bit 4 adds ``flag & (address == STATUS) &
  ~coef_done`` to the 1.1 read data bit (a NOR2, an AND2 and an OR2), and the
  ID read of bit 24 adds ``(address == ID) & ~coef_done`` (an OR2), so both
  follow the read priority of the RTL, in which a coefficient read's data win.
  The 1.1 netlist carries the saturation event's two terms, the STATUS write
  strobe, write data bit 4, the decoded STATUS and ID addresses and
  ``coef_done``; these nets were found by simulating the 1.1 netlist on random
  words and comparing each net's values with the wanted function, and the
  equivalence check of the result proves them. Each role takes an unused spare
  of its kind from the group nearest its anchor cells (STATUS bits 3:0 for the
  flag and its next state, the read-data registers for the read terms), found
  by query at run time; a signal with several copies behind buffers comes from
  the copy whose driver lies nearest the spare pin among those with at most six
  loads, so that every joined net keeps headroom under the fanout limit of
  eight.
- Clock, reset and scan (review findings MO-1 and MO-4). Bits 3:0 of STATUS
  have no clock gate, and neither has the flag: its ``CLK`` comes from the
  ungated ``clk`` leaf whose driver lies nearest it with a free pin, so no gate
  enable changes. ``RESET_B`` comes from the core reset's buffer tree that
  drives bits 3:0, ``SCE`` from the ``scan_en`` tree that drives them, each
  from the net nearest with a free pin. The flop joins the chain at the hop
  between two ``clk`` flops joined directly (no lockup latch) nearest it:
  ``SCD`` from the flop before it, its ``Q`` to the next flop's ``SCD``. Every
  pin of the flop is listed in the change's record. The chains stay within 10%
  of each other, and the hand-off chain order is written again.
- Cuts (review finding MO-5). A pin that leaves a net (a spare input leaving its
  tie net, a read-data register's ``D``, the next flop's ``SCD``) takes with it
  the wire paths that land on it and every path near them that the net's other
  pins no longer need; a path whose removal would leave a via alone on a layer
  stays (minimum area). All pins that leave one net are cut together, and a
  cut that would part the other pins stops the stage.
- Branches. Every existing wire stays. During routing each wire is held as its
  net's special wiring, which the router keeps clear of and does not rip up;
  each existing net that gains pins gets a net of its own holding the new pins
  and one pin of the net (the tap: its driver first, then its loads by
  distance), with the shapes on the tap pin left out of the held wiring so that
  the router can reach it. After routing the branch's wire is appended to the
  net's and the pins return to it. A tap where the router leaves a violation
  gives way to the next one, at most three attempts; if the branch to the scan
  chain cannot be drawn, the stage takes the next hop of the chain in its
  order. The router's markers that name no net of the change lie between held
  wires alone (at a tap, where the held wiring lacks the shapes on the pin) and
  are listed; the sign-off decks judge the layout.
- Layers. The change may use Metal1 to Metal3 and Via1 and Via2, chosen before
  routing (``MO_LAYERS``); a cut or a new wire on any other layer stops the
  stage. Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2
  stay as release 1.1 has them.
- Constraints. The flag keeps its spare's name, which the scan-shift
  constraints' pattern for the register port's receivers (``u_regs.*/D``) does
  not match; ``constraints/shift_1_2.sdc``, read after ``constraints/shift.sdc``
  for release 1.2 only, gives its ``D`` pin their bound and no hold relation,
  since it takes ``SCD`` while shifting as STATUS bits 3:0 do. Releases 1.0
  and 1.1 keep their constraints.
- Round and final stage. The changed database goes through the sign-off timing
  checks in a folder of its own (``build/signoff/mo_round_0``); stage 11 reads
  that run's parasitics at slow and fast, reports setup and hold of the paths
  through the change's nets at each corner and stops on a miss or a Liberty
  limit. Hold on those paths would be met with spare inverter pairs; no run
  needed them.
- Record (``scripts/mo_record.py``). From the 1.1 and 1.2 DEFs and the change's
  listing: cells added, removed, moved and resized (each must be 0), every net
  whose wires or pins changed with its cause (a net without one fails), the
  wire and via layers that changed, and the ``[frozen]`` table of the 1.2
  sign-off, which keeps ``base_layers``, ``pins``, ``pin_order``, ``outline``
  and every unchanged layer, with ``except`` empty.
- Spare accounting (review finding MO-2). A spare is in use once one of its
  input pins has left its tie net (``scripts/spare_cells.tcl``). The layout
  check, its set-up filter, the clock report, the scan chain tracer and the
  change itself use that rule: a used spare flop is checked as a chain and
  clock member. ``make spare_probe`` shows each check failing on a spare wired
  but unfinished. The spare table of the integration notes marks the cells
  that release 1.2 uses.

Release 2.0: the 115 MHz grade
------------------------------

Why. A chip variant samples the range at a higher rate and needs 11.7% more
range samples per second at 40 taps than 103 MHz gives. Release 2.0 runs the
core clock at 115 MHz (8.69 ns, 115.07 MHz, so that a chip clock of exactly
115 MHz is covered) with release 1.2's function, outline, pins and memories, so
that the chip takes the macro in 1.2's place without a floorplan change. It is a
new implementation with all masks new: new synthesis, placement, clock tree and
routing by the layout stages of release 1.0 (``make``, ``RELEASE=2.0``, the
default), not by change-order stages. ``ID`` stays at revision 3: the grade is
the same design, timed faster. Releases 1.0, 1.1 and 1.2 stay as they are and
are still built by ``make RELEASE=1.0``, ``1.1`` and ``1.2``.

Sources. The grade's RTL is ``grade/rtl`` (named by ``grade/design.json``),
whole hand-written files that started as the 1.2 sources (the 1.0 RTL with
both patches) and hold the changes below. The bench is release 1.2's, locked
(``tb/`` with both bench patches); the grade passes its eleven runs at 8.69 ns
on the RTL and on the netlists. The constraints are ``constraints/func_2_0.sdc``,
which sets the core period and reads ``constraints/func.sdc``; the shift
constraints are those of releases 1.0 and 1.1.

.. list-table:: Targets of the grade against releases 1.x
   :header-rows: 1

   * - Item
     - Releases 1.x
     - Release 2.0
   * - ``clk``, mode ``func``
     - 9.71 ns (103 MHz)
     - 8.69 ns (115 MHz)
   * - Setup and hold uncertainty
     - 0.3 and 0.05 ns
     - the same
   * - ``cfg_clk``; mode ``shift``
     - 20 ns; 40 ns on both clocks
     - the same
   * - Port budgets
     - 3.9 ns in, 5.1 ns out (streams); 9 ns each way (register port)
     - the same in ns: the decimator's and the averager's paths do not
       shrink with this block's clock
   * - Insertion delay, skew
     - at most 2.7 ns, 0.6 ns
     - the same
   * - Outline, pins, layers, grid
     - release 1.0's
     - the same: die, pin shapes and pin order equal to release 1.2's
   * - IR drop; cells ceiling
     - 3%; 66,000
     - the same
   * - Throughput, in cycles
     - 10 per range sample at 40 taps; at most 420 per spectrum
     - the same (316 per spectrum, see below)
   * - Window
     - read in one cycle; placed area at most 1.25 times
     - the same
   * - Spare cells
     - 51 groups (release 1.1)
     - groups of the same mix, placed again

What bounds the grade: the corner-turn SRAM read. The SRAM's Liberty gives
7.27 to 7.58 ns from clock to read data at slow. At 8.69 ns the sign-off takes
0.3 ns of uncertainty, about 0.33 ns of capture setup and the 5% late derate on
the data path, and it derates the clock network 5% each way, so that the SRAM's
clock pin, timed late, and the capture flop's, timed early, part by more than
their nominal skew; reconvergence gives back the derate on the branch that the
two share. With one capture flop alone on each read-data net and the SRAM clock
pins early, the budget of the worst read in the trial layout below (routed,
sign-off's timing at slow) is:

.. list-table:: Corner-turn read at 8.69 ns (trial, SRAM 2 bit 49, slow)
   :header-rows: 1

   * - Item
     - ns
   * - period
     - 8.690
   * - capture flop's clock, early derate
     - +1.648
   * - SRAM clock pin, late derate
     - -1.665
   * - reconvergence credit
     - +0.074
   * - uncertainty
     - -0.300
   * - capture setup
     - -0.326
   * - SRAM clock to read data at 6 fF, late derate (7.316 ns nominal)
     - -7.681
   * - wire to the capture flop
     - 0.000
   * - slack
     - +0.440

Nominally the SRAM's clock pin led its capture registers by 0.16 to 0.20 ns;
under the derates the two arrive within 0.02 ns of each other, and the lead is
what keeps the path from missing by about 0.2 ns. The plan allows up to 0.25 ns
of lead (review finding GR-3), within the skew limit. 120 MHz (8.33 ns) would
leave no slack on this path, which no RTL change can shorten; 115 MHz is the
fastest grade with margin.

Trial. The 1.2 RTL was synthesized at 8.69 ns and taken through the grade's
flow (scan flops, clock gates, 5% derates, uncertainty, parasitics as sign-off
extracts them), run ``g20-trial``. Worst setup slack at slow by path class
(``scripts/path_classes.tcl``; placed on estimates with ideal clocks, routed on
the flow's extraction):

.. list-table:: Path classes of the 1.2 RTL at 8.69 ns (run g20-trial)
   :header-rows: 1

   * - Class
     - Endpoints
     - Placed
     - Routed
   * - ``SATURATED`` counter carry
     - ``u_regs.gen_counter*`` data pins
     - +1.831
     - +1.856
   * - coefficient read for the register port
     - from the coefficient SRAMs to ``u_coef_mem`` registers
     - +0.884
     - +0.615
   * - coefficient read for the lanes
     - from the coefficient SRAMs to the lanes' coefficient registers
     - +1.342
     - +1.450
   * - butterfly
     - ``u_bfly`` registers
     - +0.466
     - +0.811
   * - corner-turn read
     - from the corner-turn SRAMs
     - +0.405
     - +0.440
   * - lane accumulate (one cycle)
     - the lanes' accumulators
     - +0.698
     - +1.203
   * - lane product
     - the lanes' product registers
     - +0.564
     - +0.978
   * - window read (one cycle)
     - through ``u_window`` to the lanes' sample registers
     - +3.220
     - +3.093
   * - clock-gate enables
     - every clock gate's ``GATE``
     - +3.131
     - +2.398
   * - whole design
     - all
     - +0.405
     - +0.440

The sign-off's timing check on the trial layout read +0.440 ns of setup and
+0.077 ns of hold. Every class met at 8.69 ns: the plan's figures, scaled from
releases 1.0 and 1.2 at 9.71 ns, had put four of them below zero. The
``SATURATED`` carry, which bound release 1.2 as the 1.1 change order's adder,
is mended by fresh synthesis (+1.831 ns placed). The RTL changes that the plan
names for the other classes were made all the same, each judged at placement
against the 1.2 RTL with the same settings; they add margin where the trial
had least of it outside the corner-turn read.

RTL changes from 1.2. Slack at slow on placement estimates with ideal clocks,
before (1.2 RTL) and after (the change alone), then with all three changes
(the frozen grade RTL), each in the grade's flow:

.. list-table:: RTL changes, worst slack of their class (ns)
   :header-rows: 1

   * - Change
     - Class
     - Before
     - Alone
     - All three
     - Routed, final
   * - coefficient word captured after the read
     - coefficient read for the register port
     - +0.885
     - +1.399
     - +0.940
     - +1.184
   * - butterfly carry-save stage and second hold register
     - butterfly
     - +0.466
     - +1.527
     - +0.921
     - +1.393
   * - prefix adder for the accumulators
     - lane accumulate
     - +0.698
     - +0.750
     - +0.771
     - +1.260

- Coefficient read (``pcp_coef_mem``). In the cycle after an SRAM read for the
  register port, ``read_word`` takes the coefficient bits of both SRAMs (80
  flops at four lanes, on their own clock gate, with no logic between the SRAM
  pins and the flops) and a one-hot slot select; one cycle later the selected
  slot is loaded into ``coef_read_data``. A ``COEF_DATA`` access, read or
  write, takes 5 ``clk`` cycles from the access to ``reg_done``, not 4; no
  other register access changes. The new path into ``read_word`` shares the
  SRAM read-data nets with the lanes' coefficient registers, which is why the
  class reads less with all three changes than alone.
- Butterfly (``pcp_bfly``, ``pcp_fft_seq``; review finding GR-1). The twiddle
  products become radix-4 Booth digits whose partial products, with the
  rounding constant, pass a carry-save tree to one sum and one carry vector;
  these are registered (``real_sum``, ``real_carry``, ``imag_sum``,
  ``imag_carry``, with the ``(a + b + 1) >> 1`` word beside them), and the
  carry-propagate add follows a cycle later. The twiddle +1 (``k = 0``) is the
  top Booth digit. The butterfly's results come a cycle later, so a second
  hold register writes both words two cycles later than in 1.2.
- Lane accumulate (``pcp_lane``, ``pcp_prefix_adder``; review finding GR-4).
  The accumulate stays one cycle. Its 28-bit sums come from a Kogge-Stone
  parallel-prefix adder named in the RTL (generate and propagate, five prefix
  levels at distances 1 to 16, the sum); synthesis keeps the function and may
  restructure the gates. Each lane's three clock gates (operand, product,
  accumulator) hang on one leaf of the clock tree. The change gave +0.05 ns at
  placement, within the spread of placements (+0.61 to +0.79 ns for this class
  in runs without the adder).

The grade's RTL was frozen with all three changes: placed worst slack +0.306 ns
at slow (a reset's recovery path, mended by the clock tree's repair), the two
one-cycle classes at +0.771 ns (accumulate) and +2.626 ns (window read).

FFT step schedule of the grade. In each of the six stages the engine reads
pair ``n`` (``n`` = 0 to 15) at step ``2n``, one word of each bank, issues its
two butterflies at steps ``2n + 4`` and ``2n + 5``, holds the first result at
``2n + 9`` and the second at ``2n + 10`` (the second hold register), and
writes both words back at ``2n + 11``. Reads stay on even steps (0 to 30) and
write-backs on odd steps (11 to 41) of the single-port SRAMs, so the request
multiplexer never meets a read and a write-back of the engine in one cycle. A
stage ends at step 41: 32 cycles of reads and a drain of 10, so a spectrum
takes 6 x (32 + 10) + 64 = 316 cycles (304 in releases 1.x) against the limit
of 420, and a 64 x 64 frame about 20,200 cycles in the engine. The bench
measured ``FIGURE spectrum_period_cycles 316``.

Flow of the grade. The layout stages of release 1.0 with settings that are off
for releases 1.x (``Makefile``, ``RELEASE=2.0``):

- Floorplan: release 1.0's outline, macro places and pin spans by the same
  query-based script. The pin placer would order the pins by the new
  netlist's cells, so each pin takes release 1.2's place and shape from
  ``grade/pins.tcl`` (generated from 1.2's final DEF by
  ``scripts/pin_places.py``). The SRAM read did not need a macro move.
- Parasitics: placement, clock tree and routing estimate each corner with the
  sign-off's capacitance scale (1.12 at slow, 0.88 at fast, resistance
  nominal), and the routed database is timed on the kit's extraction scaled
  the same way, one file a corner. Releases 1.x timed every corner on nominal
  values.
- Ties and spares: tie cells are shared, at most eight inputs each within about
  30 um of the tie's planned place (``flow/ties.tcl``), and the spare groups of
  release 1.1's mix are placed after detailed placement
  (``flow/eco_spares.tcl``).
- Clock tree: as release 1.0's, with each SRAM's lead counted against its own
  capture registers (target 0.2 ns at slow, only delay is added) and each
  lane's clock gates on one leaf. The stated lead of the corner-turn SRAM clock
  pins on their capture registers is 0.10 to 0.25 ns at slow, and between 0
  and 0.25 ns at typical and fast; the project's clock report checks it at each
  corner, with the clock slew at every sink within 0.15 ns.
- One capture flop alone on each corner-turn read-data net within 25 um of the
  pin (review finding GR-3), which the layout check verifies.

Release 2.0.1: hand-off views for chip integration
--------------------------------------------------

Why. The chip places the block twice, one instance for each receive
polarization. The abstract of every release so far put one obstruction over the
whole outline on each layer from Metal1 to TopMetal1, so each signal pin
(Metal3 on the west and east edges, Metal4 on the north edge) and each VDD and
VSS strap on TopMetal1 lay inside an obstruction on its own layer. Routers
differ in whether they reach a pin under an obstruction of its own layer, and a
tool that reads an obstruction as metal flags or drops every chip via that
lands on a strap inside one. The abstract had never been placed and routed at
the chip's level, and the chip team budgets power by operating state, where the
integration notes gave one figure for one frame run once.

What. Release 2.0's layout, unchanged: its GDS, netlists, parasitics, timing
models at slow and fast, constraints of each mode and chain order are handed
off as they are (``make``, ``RELEASE=2.0.1``, the default, copies them from
release 2.0's hand-off); no mask changes, and ``ID`` stays at revision 3.
Release 2.0 stays buildable with ``make RELEASE=2.0`` and keeps its own
abstract (``views/release_2_0``). Release 2.0.1 adds:

- A revised abstract (``views/dongying_pcp.lef``, written by
  ``flow/abstract.tcl`` from the final database, where it finds the pins and
  straps by query, and from release 2.0's abstract). Size, pin names,
  directions, uses, pin shapes and antenna figures are 2.0's, and its pin
  sections equal 2.0's line for line. The obstructions still cover each layer
  from Metal1 to TopMetal1, so that nothing of the chip crosses the block below
  TopMetal2, but open around each signal pin on its own layer: the opening is
  the pin grown by the layer's minimum spacing at the pin's run length (the
  technology LEF's spacing table) on both sides and beyond its inner end, and
  reaches the outline. On TopMetal1 each VDD and VSS strap opens by
  TopMetal1's minimum spacing, 1.64 um, on each side, so that a TopVia2 array
  centred on a strap stays clear of the obstruction; 2.72 um of obstruction is
  left in each 6 um gap between a VDD and a VSS strap. The project's view check
  (``scripts/check_views.tcl``) recomputes each opening for release 2.0.1 and
  holds every other point of each layer covered; release 2.0 keeps its
  whole-layer rule.
- A chip-level trial of the abstract, kept as a test (``tests/cases/chip_trial``):
  a die with two instances of the block, one in its own orientation (R0) and one
  mirrored about the vertical axis (MY), a routing channel between them, and
  each signal pin wired to its own pin on the die's edge; the chip grid of the
  integration notes over both; and the GDS of both blocks merged in for a
  connectivity check and the kit's DRC over the pin spans and the top layers.
- Power by unit and by operating state (the integration notes, Power by state),
  measured by the sign-off's own power check where it can be pointed at a run.
- A record of release 2.0's repair at global routing, for a later power and
  area recovery (the run records, Setup repair at global routing in release
  2.0).

Sign-off. Release 2.0.1 is signed off with the grade's locked limits in its own
configuration (``signoff/dongying_pcp_2_0_1.toml``), whose ``[[rebuilt]]``
names the revised abstract and the grade's two timing models and whose
``[frozen]`` table is release 2.0's: it starts from release 1.2's final DEF and
keeps ports, pins, pin order and outline, the drop-in claim that ``signoff-19``
checked on the same layout. The ``[frozen]`` check judges a fix or a change
order against its start; release 2.0.1 changes no layout, so ``make
grade-final`` is the check that its layout is release 2.0's: the final DEF
hashes as the one that run ``signoff-19`` signed off
(``grade/final_2_0.sha256``). A first configuration that started the table from
release 2.0's own final DEF was stopped by the check ("frozen.start is the
final layout itself"), as the check is documented to do, and was replaced.

Release 2.1: power recovery of the 115 MHz grade
------------------------------------------------

Why. The power record of release 2.0.1 (run records, Power by unit and by state)
shows where the grade's power goes. Both coefficient SRAMs are read in every
step of pulse compression, 39 pJ a read each at the typical corner: 3.42 mW
(17.5%) of the sign-off's 19.55 mW and about a quarter of the 40-tap continuous
state, although every range sample of a chirp reads the same ``S = ceil(T /
LANES)`` words of its type. The clock tree takes 3.59 mW and the repair buffers
1.71 mW, and release 2.0's setup repair at global routing buffered paths that
met once routed (run records, Setup repair at global routing in release 2.0).

What. Release 2.0's function, clocks, outline, pins and pin order, and a new
implementation with all masks new (``make``, ``RELEASE=2.1``; its RTL is named
by ``grade/2_1/design.json``, whose changed and new files stand in
``grade/2_1/rtl``, the others in ``grade/rtl``). The locked 1.2 bench passes
unchanged, all eleven runs, on the RTL and the netlists; the register map and
``ID`` (revision 3) do not change. The ``[frozen]`` table starts from release
2.0's final DEF and keeps ports, pins, pin order and outline, so that the chip
takes 2.1 in 2.0's place. Releases 1.0 to 2.0.1 stay buildable, byte for byte.

Coefficient bank
~~~~~~~~~~~~~~~~

``pcp_coef_bank`` stands beside ``pcp_coef_mem`` and holds ``WORDS = ceil(40 /
LANES)`` words (10 at ``LANES`` 4) of ``LANES x 20`` bits, each word behind a
clock gate of its own, with a 2-bit type tag, one valid bit a word and a 2-bit
count of clears.

- A step's slot is the cycle in which the sequencer presents it (``step_read``;
  the first step of a range sample is ``step_first``). Its word is ``s = 0``
  for the first step and the previous step's word plus one after it, and its
  type is the chirp's type at the first step, held for the later ones.
- The step hits when the bank's tag equals its type and word ``s`` is valid.
  A hit enables neither SRAM: ``A_MEN``, ``A_REN`` and ``A_WEN`` stay low, and
  the kit's Liberty gives no energy on ``A_CLK`` then. Two cycles later, when
  the lanes load their coefficient registers, each lane takes its 20 bits of
  bank word ``s``.
- A step that misses reads both SRAMs as in release 2.0, and the lanes take
  the SRAM word, as in 2.0. The same word is captured beside the SRAMs (the
  register that also holds a register-port read, ``pcp_coef_mem``), and in the
  next cycle written into bank word ``s`` and marked valid.
- Fill latency ``L = 3``: a fill is written at the end of the third cycle after
  its slot (the SRAMs' input registers, the SRAM read, the capture), so a step
  of the same word in one of the next three slots misses too. Each fill carries
  its slot's type and clear count, and the bank takes it only if both still
  hold when it arrives and the word is not already valid; a clear in the fill's
  cycle wins (review finding PR-1). Three slots hold at most two later clears,
  so two bits of count tell every fill in flight from a later one.
- Clears. The first sample of a chirp of another type retags the bank and
  clears every valid bit; every ``COEF_DATA`` write and the core reset clear
  every valid bit. Each clear advances the count. Register reads of
  coefficients read the SRAMs as in release 2.0.
- Read bound (review finding PR-4): after a clear or a retag, a chirp's steps
  read each word from the SRAMs at most ``ceil((L + 1) / S)`` times before the
  next clear or retag, since a range sample starts at most every ``S`` slots and
  its word ``s`` is valid from the fourth slot after the first read. A chirp
  then reads each SRAM at most ``S x ceil(4 / S)`` times: 4 at ``S`` 1 (taps up
  to ``LANES``), 4 at ``S`` 2, 6 at ``S`` 3 and ``S`` from ``S`` 4 on; 10 at 40
  taps.
- A hit's word is the word that the SRAMs hold: a valid word was filled by a
  read after the last clear, every ``COEF_DATA`` write clears, and a write
  takes a slot of its own, so that no write falls between a word's fill and a
  hit on it that the clear does not follow. The lanes therefore take in every
  step the coefficient that release 2.0 reads, and the interface's rule on
  coefficients stands as written (interface description, Requests that meet).

Timing. The bank read runs a whole cycle from flops: each lane's slice holds
its own 4-bit copy of the hit's word index and hit flag, loaded in the cycle
after the slot, and drives a ``WORDS``-way select into a 2:1 select in front of
the lane's coefficient register, whose other input is the SRAM read data. The
SRAM read data gain that one 2:1 select. The slot's hit decision (tag compare
and the valid bit of the slot's word) sits in front of the SRAMs' enable
register. The window read and the lane accumulate, the two one-cycle paths, do
not change. The bank's control registers are clocked only when they change:
one clock gate each for the missed word's index, the fill, the lanes' index
copies and the tag, valid bits and clear count.

Other registers large for their work. The FFT sequencer's read-out tags (44
flops in four stages) were clocked in every cycle and carry data only beside a
read-out read: each stage now loads only with a read in it, behind a clock gate
of its own. The output buffer takes the tags only with ``bin_valid``, so
nothing at the ports changes.

Area and floorplan (review finding PR-2). The scan-inserted netlist of 2.1
holds 575,499 um2 of cells against release 2.0's 509,992 um2, 65,507 um2 more:
the bank's 877 registers and clock gates take 55,203 um2; the rest is the
bank's control, the selects in front of the lanes' coefficient registers, the
coefficient memory's fill select and the read-out tags' clock gate. The four
lane slices (below) hold 73,334 um2 of it at the floorplan: the bank's words,
the lanes' coefficient registers with their selects and the capture register
beside the SRAMs. On release 1.0's outline the starting utilization is 55.94%
(53.82% in release 2.0, 53% at which release 1.0's outline was sized); the
outline is fixed for the chip, and the layout check takes 56.0% +/- 0.5 under
2.1's setting. (Figures of the netlist of commit ``5d2df69``, summed from the
floorplan's database.)

The floorplan keeps release 2.0's SRAM places and window region and adds, for
2.1 (``flow/floorplan.tcl``, ``FLOW_BANK_DENSITY``):

- four placement regions under the lower coefficient SRAM, from the window's
  region to the SRAMs' east edge, one a lane in lane order from west to east,
  each at a density of 0.6. A lane's slice holds its 20 bits of every bank word,
  its bits of the capture register beside the SRAMs, its copy of the word index
  and hit flag, its coefficient register and the select in front of it, found
  by query from the register back to registers and SRAM pins; the register
  port's coefficient read data stand in the two middle slices. The bank's other
  control stays free. A region keeps every cell outside its group out, so the
  clock-tree and repair cells that the flow adds later join the slice that holds
  most of their loads before each legalization;
- the lower coefficient SRAM turned to face its pins south, to the bank and the
  lanes that it serves, with two rows under its pins left outside the regions;
- a placement blockage over the channel between the coefficient SRAMs but for
  the two rows at the upper SRAM's pins. A trial layout without it placed
  buffers of other logic across the channel, whose wires could leave it only at
  its ends and over the SRAMs on Metal5, and detailed routing did not close;
- a cell at each read-data pin of the upper SRAM, which faces the blockage, and
  a buffer at each coefficient SRAM's clock pin.

Flow (``RELEASE=2.1``; each setting is off for the releases before, whose
layouts rebuild byte for byte):

- clock tree: each gated tree's first cell stands beside its gate, since the
  kit has one clock gate size and a window gate had driven up to 240 um of wire
  (``CTS_ROOT_BESIDE_GATE``); the cells that the flow adds and whose loads all
  lie in the window join the window's region (``FLOW_WINDOW_JOIN``), since
  legalization keeps every cell outside a region's group out of it; the
  corner-turn SRAMs' capture registers keep their places at the pins through
  the stage (``CTS_HOLD_CAPTURE``, review finding GR-3). The builder takes its
  largest cells behind the clock gates. After
  its run on the gated nets each buffer and inverter there is sized down to the
  smallest of its function that keeps the clock slew at its loads within 0.12
  ns at slow, each tree kept within 20 ps of the builder's latency
  (``CTS_GATED_SLEW``); the trees of the lanes, the window, the bank and the
  coefficient memory keep the builder's cells (see the run records for why).
  The branches' tree is then built for a slew of 0.12 ns at the registers with
  its cells driving their whole capacitance limit (``CTS_SINK_SLEW``,
  ``CTS_LEAF_CAP_SHARE``, ``CTS_BRANCH_OPTIONS_ONLY``). The SRAM lead is aimed
  at 0.18 ns (``CTS_SRAM_LEAD``), so that the routed lead stays within 0.10 to
  0.25 ns and the skew, which counts the SRAM clock pins, within 0.6 ns;
- setup repair at global routing only for the paths to endpoints under 0.25 ns,
  changing a few cells at a time (``FLOW_ROUTE_SETUP_MARGIN``); release 2.0's
  repair had added 1,290 buffers, 1,188 of them on nets with over 0.5 ns in
  hand. Hold repair keeps its aim;
- each port's only cell inside the core at its pin and outside the regions
  (``FLOW_PORT_CELLS_AT_PINS``), spare group centres within 140 um of every
  cell (``FLOW_SPARE_TARGET``), 61 groups of release 1.1's mix (50 in release 2.0);
- the core reset's way through the scan bypass of its synchronizer, which only
  scan mode opens, timed in the flow at the shift constraints' 20 ns rather
  than the core period (``FLOW_SCAN_RESET_BOUND``); the functional bound of one
  core period stays on its way to the synchronizer;
- the change stage mends the last limit, setup and hold misses on the final
  wires in up to five scripted rounds (``FLOW_ECO_ROUNDS``); a driver over 0.5
  ns of slew on a failing path grows two sizes; a clock leaf that drives a pin
  over the slew aim from afar moves to its loads; and the clock is balanced by
  sizing one cell a step (a cell on the latest pin's path grows, one on the
  earliest pin's path shrinks, the corner-turn SRAMs' leads are kept within
  0.11 to 0.24 ns), each step chosen by the timer, until the skew is within
  0.55 ns and no clock slew passes 0.145 ns (``FLOW_CLOCK_SKEW``,
  ``FLOW_CLOCK_SLEW``, ``FLOW_CLOCK_LEAD``, ``flow/clock_balance.tcl``).

A recovery pass after setup repair (the timer's power recovery, which
downsizes cells on paths with slack in hand) was judged by its power and slack
and is not in the flow: after the clock tree on release 2.0's netlist it took
every change back; after global routing on 2.1 it saved 0.02 mW of 14.05 mW
(own estimate) for 0.21 ns of the worst slack on one trial layout and took
every change back on another (run records, Power recovery of release 2.1).

Each idea was judged at placement, clock tree or global routing by the
project's own power estimate (``scripts/power_estimate.tcl``: the stage's
database with the workload's net activity where names match, the rest
propagated; an estimate) and measured by the sign-off's power check on the
routed layout (run records, Power recovery of release 2.1).

Release 3.0: a compact derivative of release 2.1
------------------------------------------------

Why. The chip's revised floorplan gives each of its two instances a smaller
slot, still 1.6 to 1. Release 2.1's utilization record (run ``signoff-23``)
shows that the outline, not the logic, sets the block's area: outside the
SRAMs its cells fill 29.7% of the core at the start and 35.5% at the end.

What. Release 2.1's RTL, function, clocks (``clk`` 8.69 ns, ``cfg_clk`` 20 ns,
40 ns in scan shift), modes, register map and ``ID``, unchanged: release 3.0's
synthesized netlist is release 2.1's, the same file by its hash (``make
netlist-equal-2-1``). The same ports on the same edges in the same order along
each edge, on a new outline, in a new implementation with all masks new
(``make``, ``RELEASE=3.0``, the default). The ``[frozen]`` table starts from
release 2.1's final DEF (checked by its hash, ``grade/final_2_1.sha256``) and
keeps ports and pin order. Releases 1.0 to 2.1 stay buildable, byte for byte:
every setting below is off for them.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 3.0
   * - core
     - 2,226.24 x 1,391.04 um
     - 1,989.60 x 1,243.62 um (4,145 sites by 329 rows, 1.6 to 1)
   * - die (release 1.0's margins, 10.08 and 11.34 um)
     - 2,246.40 x 1,413.72 um, 3,175,781 um2
     - 2,009.76 x 1,266.30 um, 2,544,959 um2 (19.9% less)
   * - starting utilization, scan-inserted netlist with its SRAMs (575,499 +
       1,156,763 um2)
     - 55.94%
     - 70.01%

The requirements size the outline for 53% starting utilization, and releases
1.0 to 2.1 keep that outline. Release 3.0 departs from it: it is sized at 70%
for the chip's revised slot (review finding CD-3). The layout check takes
70.0% +/- 0.5 at the floorplan and 70 to 80% on the placed and final layouts
under 3.0's setting.

Floorplan
~~~~~~~~~

Designed again from the data flow for the new outline (``flow/floorplan.tcl``,
``FLOW_COMPACT``), each region sized from what it held in release 2.1 after
layout, at no more than 2.1's densities (review findings CD-1, CD-2, CD-7):

- Coefficient SRAMs: one on each side of the north-middle strip (260 um, as
  in 2.1), against the north edge, pins south. The west one holds lanes 0 and
  1's bits and stands over them and their bank slices, the east one lanes 2
  and 3's. A slice region under each SRAM's pins for each of its lanes, from
  the window's east edge (west SRAM) or the SRAM's west edge (east SRAM) to the
  SRAM's east edge, at 0.6 at the start; two rows under the pins stay outside
  the regions, as in 2.1.
- Corner turn: two columns of two SRAMs, a 60 um gap, a channel of 50 rows
  (189.0 um, 190 in 2.1), the columns 100 um east of the core's middle
  (``FLOW_CHANNEL_ROWS``, ``FLOW_COLUMN_SHIFT``). The west strip is 276 um wide
  inside its halo, the east strip 76 um; the band above the corner turn is
  380.6 um high to the core's edge.
- Window: one rectangle, the west strip's width (276 um), from the rows kept
  by the west coefficient SRAM's pins down beside the upper corner-turn row:
  276 x 605 um, 166,980 um2, 0.60 at the start (at least 2.1's 166,000 um2,
  review finding CD-2), beside the sample pins.
- The combine unit, the corner-turn writer, the output logic and the register
  port are free: the placer puts them by their wires.

Release 3.0 departs from the plan's first arrangement in one point: the plan
put the window in the west strip and the band's west end, an L round the
upper corner-turn row's corner. The arrangements were judged at global
routing, by the gcell edges over the adjusted capacity (the router's planning
derate of each layer; run records, Release 3.0 floorplan trials):

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Gcell edges over the adjusted capacity
     - Where
   * - the plan's L: window in the 176 um west strip and the band's west end,
       channel 45 rows
     - 453
     - the channel's middle, the window's waist
   * - the same, channel 50 rows
     - 671
     - the window's waist: the entries' values crossing from the strip to the
       read selects in the band
   * - the L split by bit, the strip holding bits 0 to 8 of every entry with
       their and-or trees
     - 1,292
     - the strip: the read selects crossing instead
   * - the window in the band's west end alone, channel 50 rows
     - 900
     - the gap: the lanes pushed into it
   * - the columns 100 um east, the window one rectangle in the 276 um west
       strip, channel 50 rows (release 3.0)
     - 373; 564 on the final layout, whose placement moved with the capture
       registers' change below
     - where the band meets the corner turn's top edge: above the window and
       at the gap's mouth

None of them went over the real capacity (the router: "all have free
tracks"), and each routed in detail with no violation; release 2.1 had 16
edges over. The same arrangement at a placement density of 0.55 gave 543.

.. include:: floorplan_3_0.rst

The table (``make floorplan-table``, ``scripts/floorplan_table.py``) gives
each region and free part of the floorplan with its area and the standard
cells in it at the start (the regions' members in the scan-inserted netlist,
every flop as its scan twin), after placement and on the final layout, and
the comparison with release 2.1's final layout: the arrangement closes before
any layout, each region at 0.55 to 0.60 at the start and the free parts at
0.50 if they hold what 2.1's held.

Pins. Release 2.1's pins in their order along each edge, moved into spans of
their own (``flow/floorplan.tcl``; the integration notes give them): the
north pins by the shift of the middle on the Metal4 track grid, their spans
centred on the track nearest the middle; the west (sample) pins centred in
front of the window; the east (spectrum) pins in front of the channel, closed
up to keep their order in the shorter span, at least their old least
distance apart.

Power grid. Metal5 and TopMetal1 as in release 2.1: TopMetal1 VDD and VSS
pairs every 50 um, one pair centred on the gap between the corner-turn
columns, which leaves 37.8 um from the core's edges to the outer pairs: 39
straps a net (45 in 2.1). The chip's TopMetal2 straps, a VDD and a VSS strap
every 200 um each, cross each strap six times: 234 feed points a net in the
sign-off's drop analysis and the chip-level trial's count (315 in 2.1; review
finding CD-5). With 2.1's offset a VDD strap would stand over the core's east
edge with no VSS strap beside it.

Clock. Release 2.1's structure and rules: the root at the north middle, the
trunk down to the gap between the columns, which stands 100 um east of it,
and on to the channel, the branches, the trees behind the gates. The west
strip above the channel, where the window stands, joins the north band's
branch, the shortest from the root (review finding CD-6); on the channel's
west branch the window would be about 2,000 um of clock path from the root.

Spares. Release 2.1's 61 groups of release 1.1's mix, their centres planned
within 136 um of every cell and placed within 140 um of every standard cell
(review finding CD-4), a group's cells within 60 um of its target at 70%
(``FLOW_SPARE_COUNT``, ``FLOW_SPARE_TARGET``, ``FLOW_SPARE_LIMIT``,
``FLOW_SPARE_REACH``).

Flow. Release 2.1's settings, judged again at the new density, and for 3.0:

- the corner-turn SRAMs' read-data nets kept from the timing-driven
  placement's buffering, and each capture register left farther than 25 um
  from its pin moved to it (``FLOW_CAPTURE_AT_PINS``; review finding GR-3): the
  denser channel had left 11 registers up to 101 um away and put inverters
  between six pins and their registers;
- in the change stage, a logic cell over a slew limit gets a buffer beside it
  that drives the wire: a NOR2 had driven 1,300 um to a repair buffer at its
  far loads.

Hand-off documents of release 3.0
---------------------------------

What a chip team and a reviewer read about release 3.0 is written for the
current release first. No RTL, constraint, layout or view changes: every
release still builds byte for byte, and every committed view stays as it is.

- README: what the block is, the picture of the current release, one target
  table with the limit, release 1.2 (the 103 MHz grade on the 53% outline, run
  ``signoff-16``) and release 3.0 (run ``signoff-25``), each row's figure the
  path or item that the row names and 3.0's own limits marked; a table of the
  releases; the open items, one line each with where each is recorded; build,
  test and the documents. The history stands in the release notes.
- Integration notes: release 3.0 first and whole (views and the area a chip's
  roll-up takes, outline and pins, supplies with the strap positions and feed
  points, clocks with the means at the port registers at slow, typical and
  fast, port budgets at 8.69 ns with the worst slack of each port class,
  resets, scan with the chain lengths, spares, power and the budget, fill and
  density, the chip-level trial, what is open); the older releases after it,
  each part titled with its release. The sections whose titles the view check
  reads ("Outline and pins", "Outline and pins of releases 1.0 to 2.1") keep
  their titles and level.
- Build notes: the releases, folders and targets as they are, 3.0 the default.
- Fill and density: the kit's density rules run once on 3.0's final GDS in a
  variant configuration (``signoff/dongying_pcp_3_0_density.toml``, ``make
  density-3-0``), each rule's verdict recorded; the release's own sign-off
  configuration does not claim them. The margins are given as measured without
  fill, and the notes state what the chip must do if its fill enters the
  outline.
- The chip-level trial and the views comparison run again on the released
  views.

Flow maintenance after release 3.0
----------------------------------

The make files and one report script are put right for a chip team and a
later release. No RTL, constraint, layout, view or sign-off configuration
changes and no new release: every release's final DEF stays equal by hash and
every committed view stays as it is.

- Each release's folders and flow settings stand in a make file of its own
  (``mk/releases/``), which the Makefile reads for the release chosen; each
  opens with the release it starts from and what it changes, each setting with
  its reason. Target names, and what ``make``, ``make ci`` and ``make
  signoff`` do, stay. The defaults that every release starts from are
  exported, so that a make of an older release called from a make of a newer
  one starts from the same settings as a make of it alone. A listing of every
  release variable, every exported setting and each stage's stamp text, for
  each release alone and as a sub-make of 3.0's, is equal byte for byte
  before and after the move.
- A target that belongs to one release's chain or writes one release's
  committed file serves only the releases that it names: under any other it
  has no prerequisites and refuses before anything is built, naming the
  releases it serves. No refusal is a parse-time error. ``make clean``
  removes the chosen release's folders; ``make clean-all`` removes all.
- The path report times as the sign-off does, its cause found first, and
  gains the worst port paths (setup at slow, hold at fast, functional mode);
  one stream output's slack agrees with the sign-off's within 5 ps at each
  corner on 3.0. Excerpts that it feeds are regenerated where their sign-off
  runs are made again; every other changed figure is recorded with its size
  and cause.
- Release 3.0's final DEF has a committed hash (that of run ``signoff-25``),
  checked by ``make signoff`` as 2.1's is.
- Each refusal and the hash check are seen to fail once on a bad input: a
  wrong release, with nothing built; a copy of the DEF with one byte changed.
