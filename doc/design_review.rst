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
       swept over a register and a coefficient transfer in half-cycle steps)
       and ``resets`` (mid-traffic, random start state)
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
