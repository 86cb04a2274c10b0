Bologna-PXA design plan
=======================

Bologna-PXA is one flat block on IHP SG13G2, clocked at 130 MHz, with 16 MAC
lanes and 22 SRAM macros. What the ports and registers show is specified in
the interface note. This plan gives the units, their pipelines and the
signals between them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Module
     - Clock
     - Function
   * - ``pxa``
     -
     - Top level. Reset synchronizers, unit instances, idle
   * - ``pxa_conv``
     - core
     - Sample capture, baseline, peaks, windows, dual count, gain. Holds
       the window memory
   * - ``pxa_vecbuf``
     - core
     - Vector buffer, its written-word masks and half ownership
   * - ``pxa_trigger``
     - core
     - Trigger synchronizer, edge, hold-off, latency match, pixel
       membership, push and close events
   * - ``pxa_seq``
     - core
     - MAC sequencer. Reads the vector, steers the lanes
   * - ``pxa_mac_array``
     - core
     - Operand distribution tree, 16 lanes, result chain
   * - ``pxa_lane``
     - core
     - Matrix memory of one lane, multiplier, accumulator, rounding
   * - ``pxa_tail``
     - core
     - Tail memory, recharge, subtract and decay, task order, close passes
   * - ``pxa_pixel``
     - core
     - Pixel memory and accumulation
   * - ``pxa_outq``
     - core
     - Output queue memories, slot headers, stream
   * - ``pxa_regs``
     - core
     - Register file, counters, memory windows, request side of the APB
       crossing
   * - ``pxa_apb``
     - pclk
     - APB3 slave, acknowledge side of the crossing
   * - ``pxa_sram_sp256x64``, ``pxa_sram_dp256x32``, ``pxa_sram_dp512x32``
     - core
     - Macro wrappers. BIST inputs tied off, ``A_DLY`` and ``B_DLY`` tied
       to 1
   * - ``pxa_clock_gate``
     - any
     - Latch-based clock gate (``sg13g2_slgcp_1``) with ``scan_en`` on its
       test enable
   * - ``pxa_sync``, ``pxa_reset_sync``
     - any
     - Two-stage synchronizer, and reset synchronizer with scan bypass

Resets inside the block
~~~~~~~~~~~~~~~~~~~~~~~

Each domain has one ``pxa_reset_sync``. It is the only logic that sees a
reset port: it asserts asynchronously and releases on the second clock
edge. Every other flip-flop of the domain is reset synchronously from its
output, so no reset ever changes a register between clock edges. This keeps
an SRAM address, data or enable register, and every clock gate enable, from
taking a half-cleared value when a reset is asserted close to an edge.
Clock gate enables are forced on while their domain is in reset, so that
the registers behind them see the synchronous reset. The registers that
drive SRAM address, data and mask pins, and the APB crossing's held address
and data, have no reset at all.

Signals between units
~~~~~~~~~~~~~~~~~~~~~

Front end to back end. ``pxa_trigger`` sends one event per cycle at most, in
the order of the port-time events that cause them:

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Signal
     - Width
     - Meaning
   * - ``event_valid``
     - 1
     - An event this cycle
   * - ``event_close``
     - 1
     - 0: a push's vector is complete. 1: a pixel closes
   * - ``event_half``
     - 1
     - Push: vector buffer half
   * - ``event_member``
     - 1
     - Push: it joins a pixel
   * - ``event_first``
     - 1
     - Push: first push of its pixel
   * - ``event_pixel_half``
     - 1
     - Push: pixel memory half it adds to. Close: half of the closing pixel
   * - ``event_number``
     - 32
     - Close: pixel number
   * - ``event_push_count``
     - 16
     - Close: pushes in the pixel, saturated
   * - ``event_last``, ``event_cut``
     - 1, 1
     - Close: header flags
   * - ``converting``
     - 1
     - A push has been accepted and its push event is not yet sent

A push event is sent in the cycle after the vector buffer's last write of
that push, so its vector is complete. A close event caused at the same
port cycle as a push's end is sent after that push's event, as the
membership rule in the interface note asks.

Vector buffer read port (``pxa_seq`` to ``pxa_vecbuf``): ``vec_read``,
``vec_read_half``, ``vec_read_index[6:0]``; the masked 24-bit element comes
back as ``vec_element`` exactly 2 cycles later. ``vec_release`` with
``vec_release_half`` marks the sequencer's last read of a half, which frees
it for a new push.

Result chain (``pxa_mac_array`` to ``pxa_tail``): ``result_valid``,
``result_index[6:0]``, ``result_value[23:0]`` (the rounded and clamped
``c``). Results arrive in the order of the rows' groups.

Register access (``pxa_regs`` to the memory owners): ``cfg_valid`` (one
cycle), ``cfg_write``, ``cfg_target`` (0 window, 1 tail, 2 pixel, 3 matrix),
``cfg_word[11:0]``, ``cfg_high``, ``cfg_wdata[31:0]``. Each owner answers
with its own ``*_cfg_done`` pulse and ``*_cfg_rdata[31:0]``. The word is
the memory word for window and tail, ``128h + k`` for the pixel memory, and
``32r + w`` for the matrix. The matrix array sends row ``r`` to lane
``r mod 16`` at lane word ``32 (r div 16) + w``.

Memory clear: ``clear_start`` (one cycle) to the matrix, window and tail
owners, which write zeros to all 256 words of their memories and hold
their ``*_clear_busy`` high meanwhile.
