Dongying-PCP interface
======================

The block has two stream interfaces on ``clk``, a register port on ``cfg_clk``,
and scan ports. Every output is driven by a register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 9.71 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     - 
     - register-port clock, 20 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     - sample (format in the specification, Sample format)
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - sample valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - sample taken when high with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - spectrum bin: I in 15:0, Q in 31:16
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - bin valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - bin 63 of a spectrum
   * - ``m_axis_tuser``
     - out
     - 8
     - ``clk``
     - gate (5:0), first spectrum of frame (6), last spectrum of frame (7)
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - bin taken when high with ``m_axis_tvalid``
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - access request
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - ``cfg_clk``
     - register address (one 32-bit register each)
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - access done
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable; also opens every clock gate
   * - ``scan_mode``
     - in
     - 1
     - 
     - test mode: resets come straight from their pins
   * - ``scan_in``
     - in
     - 8
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 
     - scan chain outputs (low in the RTL, driven once the chains are stitched)

Both streams follow AXI4-Stream: a transfer takes place in each ``clk`` cycle in
which valid and ready are high, and a source never withdraws valid or changes
data before the transfer, except at core reset.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``:

1. The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
   ``cfg_wdata``, and holds all four until ``cfg_ack`` rises.
2. The block performs the access once and raises ``cfg_ack``. After a read,
   ``cfg_rdata`` is valid while ``cfg_ack`` is high and holds its value until
   the next read completes or the register-port reset clears it.
3. The master lowers ``cfg_req``. ``cfg_ack`` stays high until the block has
   seen ``cfg_req`` low, then falls.
4. The master raises ``cfg_req`` for the next access only after ``cfg_ack``
   has fallen. A ``cfg_req`` that is still high when ``cfg_ack`` falls is a new
   request.

From ``cfg_req`` rising to ``cfg_ack`` rising, for a request raised after
``cfg_ack`` has fallen, an access takes at most five ``cfg_clk`` cycles and
four ``clk`` cycles, and a ``COEF_DATA`` access at most five ``cfg_clk`` cycles
and nine ``clk`` cycles (eight in releases 1.0 to 1.2, which do not register
the coefficient word before its slot is selected), whatever the input does, a
sample taken in every ``clk`` cycle included. From ``cfg_req`` falling to
``cfg_ack`` falling an access takes at most two ``cfg_clk`` cycles. These
maxima hold while neither reset is low (see Resets) and while three ``clk``
cycles are shorter than two ``cfg_clk`` cycles, as at the block's clock
periods.

Registers
---------

Addresses count 32-bit registers. Bits not listed read 0 and ignore writes. An
address not listed reads 0 and ignores writes; the access is acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - ID
     - read
     - LANES (7:0), 40 (15:8), 64 (23:16), revision 3 (31:24)
     - 
   * - 0x01
     - CTRL
     - read, write
     - RUN (0)
     - 0
   * - 0x02
     - STATUS
     - read, write 1 to clear (4:0)
     - CHIRP_LENGTH (0), FRAME_LENGTH (1), TYPE_CHANGE (2), OUT_OF_FRAME (3),
       SATURATION (4), FRAME_OPEN (8), FFT_BUSY (9), FREE_HALVES (11:10)
     - 0x800
   * - 0x03
     - GATES
     - read, write
     - GATES (6:0), clamped to 1 .. 64
     - 64
   * - 0x04 + t
     - TYPE0 .. TYPE3
     - read, write
     - TAPS (5:0), clamped to 1 .. 40; SHIFT (11:8)
     - 40 taps, shift 0
   * - 0x08
     - COEF_ADDR
     - read, write
     - TAP (5:0), clamped to 0 .. 39; TYPE (9:8)
     - 0
   * - 0x09
     - COEF_DATA
     - read, write
     - HI (9:0), HQ (25:16), two's complement
     - SRAM content
   * - 0x0A
     - CHIRPS
     - read, write clears
     - chirps processed completely, 32-bit count
     - 0
   * - 0x0B
     - FRAMES
     - read, write clears
     - frames handed to the FFT engine
     - 0
   * - 0x0C
     - SPECTRA
     - read, write clears
     - spectra sent (``m_axis_tlast`` transfers)
     - 0
   * - 0x0D
     - DROPPED
     - read, write clears
     - samples dropped by the chirp and frame checks
     - 0
   * - 0x0E
     - SATURATED
     - read, write clears
     - range samples in which the shift saturated I, Q or both
     - 0

RUN: while 0, a frame's first sample (SOF and SOC) waits in the input buffer
(``s_axis_tready`` low once it reaches it, after at most one more sample),
unless the checks drop it; a frame that is open runs to its end.

STATUS bits 4:0 are sticky. Bits 3:0 are set by the checks of the specification
(Chirp and frame checks). SATURATION is set in the ``clk`` cycle in which
SATURATED counts a saturated range sample, by the same event, so that the flag
and the counter agree on which range samples count. A write clears each of bits
4:0 whose write data bit is 1 and leaves the others, and the core reset clears
all five. FRAME_OPEN is 1 while a frame is open at the input, FFT_BUSY while the
engine holds a half, FREE_HALVES counts the halves free for the input.
FRAME_OPEN rises when a frame's first sample leaves the input buffer. While a
half passes between the input and the engine, it may show in none of
FRAME_OPEN, FFT_BUSY and FREE_HALVES.

COEF_DATA: a write stores HI and HQ as tap TAP of type TYPE; a read returns
them, with the other bits 0. Either access then advances COEF_ADDR: TAP
increments, and after 39 it returns to 0 and TYPE increments (3 wraps to 0), so
that all 160 coefficients can be written or read in one burst.

The counters CHIRPS to SATURATED are 32 bits wide and wrap from 0xFFFFFFFF to 0.
A write of any value clears a counter.

SATURATED counts the range samples that the shift saturated (specification,
Pulse compression), one count for each range sample whether I, Q or both were
limited. A range sample is counted in the ``clk`` cycle in which it is handed to
the corner-turn writer. Every range sample is written, those of an aborted
frame included although no spectrum shows them, except those in flight at a
core reset (see Resets). A sample dropped by the chirp and frame checks gives
no range sample.

Requests that meet
------------------

- Coefficients against the lanes: in releases 1.0 to 2.0.1 the lanes read both
  coefficient SRAMs in every step. In releases 2.1 and 3.0 a step whose
  words the coefficient bank holds under the chirp's type reads neither SRAM
  and takes the bank's copy; every other step reads both SRAMs and refills the bank. The
  first sample of a chirp of another type, every ``COEF_DATA`` write and the
  core reset empty the bank, and a read in flight at such a clear never refills
  it (specification, Release 2.1), so the lanes take in every step the
  coefficient that the SRAMs hold, as before. A coefficient access takes one
  idle step that the sequencer inserts before its next step, so it is
  acknowledged within the maximum given in Register port whatever the input
  does. A type's coefficients must be loaded only while no chirp of that type
  is in flight or arriving. If that rule is broken, each tap of an affected range
  sample uses the old or the new coefficient, and which is not specified. Other
  types are unaffected.
- Settings against chirps and frames: TAPS and SHIFT are taken at the handshake
  of a chirp's first sample, ``GATES`` at the handshake of a frame's first
  sample (specification, Settings). A write applies to every chirp or frame
  whose first sample is taken in a later ``clk`` cycle than the register update.
- STATUS set against clear (bits 3:0 and SATURATION): a bit set by the
  hardware in the cycle of a write that clears it stays set. A write that
  clears SATURATION in the cycle in which SATURATED counts therefore leaves it
  set, and after such a write the flag is set exactly when SATURATED has
  counted a range sample from the cycle of the write on. A read in the cycle of
  a setting event returns the bit as it was before the event.
- Counters (CHIRPS to SATURATED): a count event in the cycle of a write that
  clears the counter is counted, so the counter reads 1. A read in the cycle of
  a count event returns the count without that event.
- RUN cleared while a frame's first sample waits for a half: the sample stays
  in the input buffer until RUN is set again.

Resets
------

- Core reset during a register access. An access that the core has performed
  and acknowledged may complete during the reset, with the data read before
  it. If the reset clears the core's acknowledge before the ``cfg_clk`` side
  has seen it, the access is performed again after the reset (a write then
  lands in the reset registers, a read returns the value after the reset). A
  request that the core had not yet seen is performed once after the reset.
  ``cfg_ack`` never rises while the core is in reset for an access that the
  core has not performed.
- Register-port reset during an access. ``cfg_ack`` falls at once and
  ``cfg_rdata`` is cleared. The core registers keep their values, STATUS and
  the counters included. A request
  that the core sees within its synchronizer delay after the reset is performed
  once, with the address and data held before the reset; the ``cfg_clk`` side
  takes no new request until the core's acknowledge has fallen. The core
  never acknowledges a request whose level fell before the access was
  performed, so a late acknowledge is never taken for the next request.
- Core reset during stream traffic. ``s_axis_tready`` and ``m_axis_tvalid`` fall
  at once. Samples in flight and spectra in progress are lost, the halves are
  free again, and the first sample after the reset must start a frame (SOF and
  SOC). A sample is in flight from its port handshake until its range sample
  has been written to the corner-turn memory. The reset clears SATURATED with
  the other counters and STATUS bits 4:0, so that the count and the SATURATION
  flag after it hold only range samples of samples taken after the reset.
- Both resets together act as each alone.
- An access in the first ``cfg_clk`` cycle after ``cfg_rst_n`` rises, and a
  sample in the first ``clk`` cycle after ``rst_n`` rises, are taken normally
  once the synchronizers have released their domain (two cycles of its clock).

Each reset must be held low for at least 60 ns.
