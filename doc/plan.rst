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
``vec_read_half``, ``vec_read_index[6:0]``. The masked 24-bit element comes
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

Converter pipeline
------------------

Edge ``t`` is the ``core_clk`` edge that ends port cycle ``t`` and
captures its samples. The value of a window whose last sample is on the
port in cycle ``t`` is written into the vector buffer at edge ``t + 12``.
Every stage takes one cycle whether or not a window closes, so the latency
is exactly 12 and the trigger can be matched to it.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Edge
     - Stage
     - Work
   * - ``t``
     - Capture
     - ``smp_data``, ``smp_valid`` and ``smp_push`` registered at the pins.
       The 17-bit sample index advances by 32
   * - ``t+1``
     - Lookahead
     - Cycle ``t`` waits for cycle ``t+1``, so that sample 31 sees its
       successor. Sample 31 of cycle ``t-1`` is kept as the predecessor of
       sample 0
   * - ``t+2``
     - Baseline and peak
     - ``s = max(x - BASELINE, 0)`` for 34 samples, 32 peak flags. The
       start and end masks of the current and next window are formed from
       the index
   * - ``t+3``, ``t+4``
     - Masked sums and popcount
     - Two masked sums and two masked peak counts, over two adder stages
   * - ``t+5``
     - Window accumulate
     - Two accumulators (24-bit intensity, 16-bit count, both saturating)
       alternate by window parity. A closing window's totals are frozen
   * - ``t+6``
     - Dual-count decision
     - Count against the window's threshold. The count is passed on, or
       the intensity is sent to the multiplier
   * - ``t+7``, ``t+8``
     - Gain multiply
     - 24 x 16 bits, shifted right by 12 and saturated to 24 bits
   * - ``t+9``, ``t+10``
     - Padding
     - Carries the value from the converter band to the vector buffer
   * - ``t+11``
     - Vector buffer write
     - Address, data and enable registers at port A of the vector buffer
   * - ``t+12``
     -
     - The macro writes the word

A sample index of 17 bits covers 131,072 samples, which is exactly the
4,096 cycles after which a push is cut, so the index never wraps inside a
push. Two peaks are never adjacent, so a cycle adds at most 16 to a count
and at most 8,160 to an intensity. A window of at least 64 samples spans at
least two cycles, so at most one window closes per cycle. A push that ends
(interface note, "End of a push") carries an end flag down the same stages,
and the window then open closes with what it holds at ``t_end + 12``.

Windows are read from the window memory one word at a time, in order, into
a file of three entries (current, next and the one after), and a new word is
read when the current window closes. A read takes three edges. Closes are
at least two cycles apart, and the third entry covers the difference.
Windows 0 to 2 are also held in shadow registers, loaded before a write that
sets ``run`` completes, so that a marker that cuts a push finds them at
once. ``BASELINE`` and ``PEAK_THRESHOLD`` are copied at
each accepted marker.

Each vector buffer half has a 128-bit mask of written words. It is cleared
when a marker is accepted into that half, and a read of a word whose bit is
clear returns zero. A half is in use from its marker until the sequencer's
``vec_release``. A marker that finds both halves in use is refused and
counted in ``OVERRUNS``.

Trigger and pixel membership
----------------------------

``laser_trig`` passes a two-stage ``pxa_sync`` (first stage at edge
``t_trig`` when it resolves at once), an edge register at ``t_trig + 2`` and
ten delay registers. The trigger thus reaches the membership point at
``t_trig + 12``, or ``t_trig + 13`` when the first stage resolves one cycle
late. The push end flag reaches the same point at ``t_end + 12``. Hold-off
(6,760 cycles, four push periods) and ``run`` are checked at the edge
register.

When a push end and a trigger reach the membership point in the same cycle,
the push is counted first and joins the closing pixel. So a push joins the
closing pixel for ``t_end <= t_trig``, either pixel for
``t_end = t_trig + 1``, and the opening pixel for ``t_end >= t_trig + 2``,
which is inside the interface note's rule. The close event is then sent in
the cycle after that push's event.

When ``run`` is cleared, markers and triggers are no longer accepted. Once
``converting`` falls, a close event with ``event_last`` is sent for the open
pixel, if there is one. Pushes before the run's first trigger are sent with
``event_member`` low.

MAC schedule
------------

The sequencer starts a push in the cycle after its push event, or after the
last read of the push before it. For each group ``g`` of ``LANES`` rows it reads
elements 0 to 127 in 128 consecutive cycles and sends each to the lanes with
the lane word ``32g + j/4``, which runs two cycles ahead of its element.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Element ``j`` of group ``g``, issued in cycle ``c = 128g + j``
   * - ``c``
     - ``vec_read`` to the vector buffer
   * - ``c+2``
     - ``vec_element`` at the sequencer
   * - ``c+4``
     - Element at every lane, after two registered tree stages.
       Coefficient word registered at the lane memory's output
   * - ``c+5``, ``c+6``
     - Multiply, signed Q2.14 coefficient by 24-bit element
   * - ``c+7``
     - 40-bit accumulate. Element 0 of a group restarts the accumulator
   * - ``c+8``
     - After element 127, the rounded and clamped sum enters the hold
       register and the result chain

A product is 40 bits signed. With the sum of a row's magnitudes below 2.0,
the sum of 128 products stays below ``2 x 2^24 x 2^14 = 2^39``, so the
accumulator cannot overflow. The groups follow each other without a gap.
At 16 lanes a push takes 8 x 128 = 1,024 read cycles. The last sum enters
the chain at cycle 1,031, and the chain and its channel registers add about
20 cycles (estimate). The vector is released after read 1,023, so
``push_cycles`` is about 1,025 against the 1,690-cycle push period. At 8
lanes the 16 groups take 2,048 cycles against 2,080, a margin of about 30
cycles. The bench measures the figure.

The sequencer starts no push during the issue cycles of a stand-alone close
pass ("Tail and pixel passes"), which are 256 in the base revision and 512
in the final. It is held in exactly those cycles, and a push whose event
comes in them starts in the cycle after the last one. The pass's last
writes, a few cycles later, need no hold, because a push's first result
reaches the tail more than 130 cycles after the push starts. A pass starts only after
the tail has finished every earlier push, so the sequencer is idle then,
and only while no push is converting, so the held push's vector is
complete only after the pass has started. The hold is therefore shorter
than the pass, and it alone adds to that push's ``push_cycles``.

A hold needs a close that no push serves, which is a trigger that closes a
pixel no earlier than one cycle before the end of that pixel's last push
and before the next marker. The tail must also finish that last push
before the next marker, and it does so about 1,120 cycles after the push's
end in the final revision (from the tables here and in "Tail and pixel
passes"). So holds come after a break in pushes, and in the final revision
also at the push period, where a push that ends between about 330 and 570
cycles after its marker, with such a close after it, holds the next push.
At the push period the held push's window 127 ends at least 255 cycles
after its marker, so its vector is complete at least 267 cycles into the
pass.
"Final revision" gives the bounds that follow.

Tail and pixel passes
---------------------

``pxa_tail`` keeps a task list of four entries in event order. Push events
enter it, and so do close events, of which at most one is pending because
triggers are four push periods apart. A push task takes each result of its
push as it leaves the result chain and runs one read-modify-write of tail
word ``k`` for each result ``k``. The chain moves one lane every other
cycle, the rate of the isotope passes, so the tail needs no result buffer.

The tail memory has one port, so every isotope costs a read and a write. In
the base revision isotope passes start every two cycles, with reads on odd
and writes on even cycles. So 16 isotopes use 32 of a group's 128 cycles,
and a push makes 256 tail accesses. The final revision also reads and writes word
``128 + k``, which makes 512 accesses a push and uses 64 cycles of each
group. At 8 lanes a group has 8 results and uses 16 or 32 cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Isotope pass, base revision
   * - 0
     - Result taken from the chain. Tail address and pixel port A address
       registered
   * - 1
     - Tail and pixel memories read
   * - 2
     - ``T``, ``a``, ``b`` and the pixel word registered at the macros'
       outputs
   * - 3, 4
     - ``P x b`` (only when the pass serves a close)
   * - 5
     - ``T = min(T + ((P x b) >> 8), 2^32 - 1)``
   * - 6
     - ``out = max(c - (T >> 8), 0)``. First stage of ``T x a`` and of the
       pixel add
   * - 7
     - Second stage of ``T x a``. Pixel sum saturated
   * - 8
     - Write registers of pixel port B and queue port A
   * - 9
     - Tail write registers, one cycle later so that the write falls on an
       even cycle
   * - 10
     - Tail memory written

The pixel memory's port A reads the open pixel's word for a later push, or
the closing pixel's total ``P`` for a push that serves a close. A first
push writes ``out`` without reading, which leaves port A free for ``P``. A
push with ``event_member`` low does not touch the pixel memory. ``P`` is
forced to 0 when the closing pixel's push count is zero, because its half
still holds an older pixel. The same ``P`` goes to the output queue slot
taken when the pass starts, or nowhere when every slot is full.

A close is served by whichever pass starts first. A push task with
``event_first`` serves it when the close is still pending. A stand-alone
pass starts only when the close is at the head of the task list, no push
event follows it and ``converting`` is low. It reads the tail and ``P``,
recharges and copies, without subtracting or decaying, in 128 isotope
passes (256 issue cycles, 512 in the final revision). A task starts only after
the previous task's last write, so the pixel totals that a close reads are
complete.

Final revision
~~~~~~~~~~~~~~

The final revision adds the slow component of the interface note ("Slow
tail component") to every isotope pass, and keeps the task list, the close
service and the pixel and queue paths. A pass reads word ``k`` and word
``128 + k`` in consecutive cycles and writes them back in consecutive
cycles, so passes start every four cycles, with reads on cycles 1 and 2
and writes on cycles 3 and 0, counted modulo 4. The result chain moves one
lane every fourth cycle instead of every other cycle, so that results
still come at the rate of the passes. A group's 16 results then use 64 of
its 128 cycles, each pass makes four tail accesses, and a push makes 512.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Isotope pass, final revision
   * - 0
     - Result taken from the chain. Tail address ``k`` and pixel port A
       address registered
   * - 1
     - Word ``k`` and pixel memory read. Tail address ``128 + k``
       registered
   * - 2
     - ``T``, ``a``, ``b`` and the pixel word registered at the macros'
       outputs. Word ``128 + k`` read
   * - 3
     - ``Ts``, ``as``, ``bs`` registered. First stage of ``P x b``
   * - 4
     - Second stage of ``P x b``. First stage of ``P x bs``
   * - 5
     - ``T = min(T + ((P x b) >> 8), 2^32 - 1)``. Second stage of
       ``P x bs``
   * - 6
     - ``Ts = min(Ts + ((P x bs) >> 8), 2^32 - 1)``. The base subtraction
       ``d = max(c - (T >> 8), 0)``. First stage of ``T x a``
   * - 7
     - ``out = max(d - (Ts >> 8), 0)``. Second stage of ``T x a``. First
       stage of ``Ts x as`` and of the pixel add
   * - 8
     - Second stage of ``Ts x as``. Pixel sum saturated
   * - 9
     - Write registers of pixel port B and queue port A
   * - 10
     - Tail write registers for word ``k``
   * - 11
     - Word ``k`` written. Tail write registers for word ``128 + k``
   * - 12
     - Word ``128 + k`` written

The slow path runs one cycle behind the base path and shares with it what
it can:

- Shared: the tail memory port with its address, data and mask registers,
  the pass control and flags, ``P`` with its forcing to zero, the queue
  copy, and the base subtraction. Clamping once after both subtractions
  equals clamping after each, so the second stage takes the base stage's
  clamped difference.
- Added: a 32x16 multiplier for ``P x bs`` and one for ``Ts x as``, each
  split into two 16x16 products like the base ones, their stage registers,
  a 24-bit subtract and clamp, a register that delays the write-back of
  ``T`` by one cycle, and a write-back register for ``Ts``.

Synthesized alone at 7.692 ns, this logic is 64,889 um2 (about 0.065 mm2)
with 362 registers, 5.4% of run 039's synthesized logic, and about
0.087 mm2 at run 039's ratio of routed to synthesized area (estimate, from
the design review, F4). That is less than the requirements' 8%, and no
logic is added to reach it. This replaces the earlier estimate of
0.15 mm2, which the floorplan sections keep only as the room that run
039's tail street reserved.

The base multipliers are idle three cycles in four, but time-sharing them
would put a multiplexer in front of each product on the base path, so the
slow path has multipliers of its own and the base stages stay as they are.
A stand-alone close pass takes 128 passes of four cycles, 512 cycles of
issue and 12 of pipeline.

``push_cycles`` counts from a vector being complete to the sequencer's
last read of it, so the tail only adds to it while a stand-alone pass holds
the sequencer.

- Without such a pass the sequencer never waits for the tail, and
  ``push_cycles`` is 1,025 in both revisions. A push's last pass writes
  about 64 + 12 cycles after its last group's sums enter the chain, well
  before the next push's first result, whose group enters the chain at
  least 128 cycles after that.
- A close folded into a push costs no cycles and no accesses beyond the
  push's 512.
- A stand-alone pass holds a push for less than its 512 issue cycles (256
  in the base revision), by the rule in "MAC schedule", and only the push
  whose event comes during the pass. The held push then gives at most
  512 + 1,025 = 1,537 cycles at any spacing of markers, which leaves 153 of
  the 1,690 (1,281 and 409 in the base revision). At the push period the
  pass starts before the held push's marker and the held vector is complete
  at least 267 cycles into it, so the hold is at most about 245 cycles and
  ``push_cycles`` about 1,270. The held push's reads then end before the
  next push's vector is complete, so the push after it is not delayed.
  This holds at 16 lanes, as in the base revision.

Output queue and stream
-----------------------

The queue has eight slots. Slot ``s`` keeps its header (number, push count,
``last``, ``cut``) in registers and its totals at word ``64s + k/2`` of the
even or odd memory. A slot is offered to the stream once its copy is
complete, in the order of closes.

Beats are read alternately on port A and port B. Each read takes both
memories at the same word, and its ``DOUT`` is captured on the second edge
after the macro's read edge, with no access on that port in the cycle
between (a testbench assertion checks this for both ports). Alternating the
ports lets beats follow each other in consecutive cycles. The copy of a
closing pixel writes on port A through a one-entry holding register, and
takes a read slot of that port when it comes, so ``pix_valid`` can drop for
a cycle inside a frame. ``pix_ready`` reaches the read-issue logic directly,
inside its 3.8 ns input budget.
Pixels close at most every 6,760 cycles, so the stream is busy for at most
2% of the time, and the host link can stall for about 54,000 cycles (eight
slots) before a pixel is dropped.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 20 50

   * - Macro
     - Count
     - Use
     - Ports and words
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 16
     - Matrix, one per lane
     - Read by the lane, written from APB. Row ``r`` at word
       ``32 (r div 16) + w``, coefficients ``4w`` to ``4w+3``
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1
     - Windows
     - Word ``k`` for window ``k``, words 128 to 255 unused
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1
     - Tail
     - Word ``k`` fast component. Words 128 to 255 spare in the base
       revision, slow component in the final
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
     - Vector buffer
     - A written by the converter, B read by the sequencer. Half ``h``
       word ``k`` at ``128h + k``, value in bits 23:0
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
     - Pixel totals
     - A read, B written. Half ``h`` isotope ``k`` at ``128h + k``
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 2
     - Output queue, even and odd isotopes
     - A written on close, B read by the stream. Slot ``s`` isotope ``k``
       at ``64s + k/2``

The window, tail and matrix word layouts are those of the interface note
("Memory windows"). At 8 lanes each lane has two matrix macros, row ``r`` at
lane word ``32 (r div 8) + w``, and the first 256 words in the first macro.

.. list-table::
   :header-rows: 1
   :widths: 30 24 12 18 16

   * - Macro
     - Size (um)
     - Area (mm2)
     - Clock to output, slow
     - Count
   * - 256x64 single-port
     - 784.5 x 118.8
     - 0.093
     - 5.2 ns
     - 18
   * - 256x32 two-port
     - 702.8 x 137.0
     - 0.096
     - 5.3 ns
     - 2
   * - 512x32 two-port
     - 685.5 x 219.8
     - 0.151
     - 6.6 ns
     - 2

The 22 macros take 2.17 mm2. Their signal pins lie on the bottom edge on
Metal2, and they block Metal1 to Metal4. Supply pins are vertical Metal4
stripes across the macro. BIST inputs are tied off, ``A_DLY`` and ``B_DLY``
tied to 1, and inputs of a port that only reads or only writes are tied.

Timing
------

Setup is closed at the slow corner (1.08 V, 125 C) with 0.23 ns of
uncertainty and 5% derates, and hold at both corners with 0.05 ns. We take
a capture register's setup as 0.3 ns and its clock to output as 0.5 ns at
the slow corner (estimates for a scan flop).

SRAM reads
~~~~~~~~~~

Every ``DOUT`` goes straight into a register at the macro's pins.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Read
     - Clock to output
     - With 5% derate
     - Left of 7.692 ns for wire and skew
   * - 256x64, one cycle
     - 5.2 ns
     - 5.46 ns
     - 1.70 ns
   * - 256x32 two-port, one cycle
     - 5.3 ns
     - 5.57 ns
     - 1.60 ns
   * - 512x32 two-port, one cycle
     - 6.6 ns
     - 6.93 ns
     - 0.23 ns
   * - 512x32 two-port, two cycles
     - 6.6 ns
     - 6.93 ns
     - 7.92 ns

The queue therefore reads in two cycles (a multicycle path of 2, with hold
on the first edge).

SRAM hold
~~~~~~~~~

At the slow corner the macros need 0.85 to 1.4 ns of hold on the address
and 0.9 to 1.2 ns on data and mask. The macros' clock pins are balanced
0.1 to 0.3 ns ahead of the registers that drive them, within the skew
budget, which also helps the reads. A local register gives about 0.45 ns of
clock to output and wire (estimate), so with a 0.2 ns early clock and
0.05 ns of uncertainty an address still lacks up to 0.8 ns and data up to
0.6 ns. One ``sg13g2_dlygate4sd3_1`` (16.3 um2, 0.54 ns or more at the slow
corner) goes on each of the about 2,850 driven macro inputs, and a second
where one is not enough. That is about 0.05 mm2 (estimate), placed at the
pins just outside the keep-out.

Ports
~~~~~

Port delays count from the mean clock arrival. Port registers sit at the
pins and are balanced to within 0.1 ns of the mean. Minimum delays are
0 ns, and hold on the inputs is repaired by layout where the pin wire is
too short.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Port
     - Clock
     - Delay
     - Left for the path inside the block
   * - ``smp_*`` in
     - 7.692 ns
     - 3.5 ns
     - 3.56 ns, pin to capture register
   * - ``pix_ready`` in
     - 7.692 ns
     - 3.8 ns
     - 3.26 ns, to the output buffer's enables
   * - ``pix_*`` out
     - 7.692 ns
     - 3.1 ns
     - 3.76 ns, output register to pin
   * - ``apb_*`` in
     - 20 ns
     - 10 ns
     - 9.37 ns
   * - ``apb_*`` out
     - 20 ns
     - 9 ns
     - 10.17 ns, from registers
   * - ``scan_*`` (shift)
     - 20 ns
     - 6 ns
     - 13.37 ns in, 13.17 ns out. ``scan_en`` reaches every flop and
       clock gate through a buffer tree

``laser_trig`` and the reset ports go only to synchronizers, with a maximum
delay of one ``core_clk`` period to the first stage. The timing exceptions
are these, each with its reason in the constraints:

- queue port B reads, multicycle of 2
- the APB crossing's held address, data and direction into ``core_clk``,
  and the read data and error into ``pclk``, with a data-path maximum delay
  of one destination period, because they are stable from the request to
  the acknowledge
- the request, acknowledge and in-reset levels into their synchronizers,
  maximum delay of one destination period

Clock targets
~~~~~~~~~~~~~

The ``core_clk`` insertion delay is at most 3.0 ns and the skew at most
0.6 ns over every sink, the 26 macro clock pins included, at both corners.
From the root at the north edge's middle, the farthest sink (the converter
band's south-west corner) is about 3.4 mm of wire away. With about 9,500
sinks (estimate) in clusters of 8, the tree has a trunk, a clock gate and five
buffer levels. We expect an insertion delay near 2.5 ns at the slow corner
(estimate). The project's own script measures insertion and skew on every
routed run.

Floorplan
---------

Data enters at the west edge and leaves at the east, so the converter sits
at the west, the lanes fill the middle, and the tail, pixel and queue
memories sit at the east edge.

The macros stay in R0 (pins down) or MX (pins up), because their Metal2
pins need vertical access. Two macros form a pair around a logic street,
the lower one in MX and the upper in R0, so that both face the street. Over
the macros only Metal5 is free for signals, and it runs horizontally, so
vertical signals cross the macro rows only in the channels between the
columns.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Row
     - Column A
     - Column B
     - Column C
   * - 4 (north)
     - Lanes 4, 5
     - Lanes 12, 13
     - Register block and APB (rows 3 and 4 shared)
   * - 3
     - Lanes 2, 3
     - Lanes 10, 11
     - Tail (MX) and pixel (R0) memories
   * - 2
     - Window (MX), vector buffer (R0)
     - Lanes 8, 9
     - Queue, even (MX) and odd (R0)
   * - 1 (south)
     - Lanes 0, 1
     - Lanes 6, 7
     - Lanes 14, 15

The operand tree starts at the vector buffer, which faces the middle of the
converter band. The result chain runs up column A, down column B and up
column C into the tail street, through lanes 0 to 5, 12, 13, 10, 11, 8, 9,
6, 7, 14 and 15. Lane ``l`` is the lower
macro of its pair for even ``l``.

Streets
~~~~~~~

A street is sized from its cells' area at trial synthesis, at the block's
utilization, so that no street is denser than the average by more than a
few points. A lane of about 45,000 um2 (estimate) gives two lanes a street
of 2 x 45,000 / (0.57 x 784.5) = about 200 um.

The tail and pixel street is sized for the final revision:
``(A + 0.15 mm2) / (0.62 x 0.785 mm)``, where ``A`` is the base tail and
pixel cell area at trial synthesis and 0.15 mm2 is the reserve for the slow
tail component (the requirements' 8% of the block). With ``A`` about 0.07 mm2 (estimate) the street is
about 450 um high. It holds about 20% of cells in the base revision and
62% in the final. It takes its height from the register region above it,
which keeps about 170 um, so the rows keep their heights. The CI floorplan check holds it, like every
street, against the average in the base floorplan.

The queue pair sets the height of row 2 (2 x 219.8 um plus its street of
about 140 um, estimate). The other pairs of row 2 take the extra height
into their streets.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Size (um)
     - Basis
   * - Converter band
     - 200 wide
     - Capture registers and converter (estimate)
   * - Column
     - 804.5 wide
     - 784.5 um macro and 10 um keep-out each side
   * - Vertical channel, two
     - 50 wide (120 as built)
     - Operand tree, result chain, clock trunks
   * - Rows 1, 3, 4
     - 437.6 high
     - 2 x 118.8 um and a 200 um street
   * - Row 2
     - 579.6 high
     - 2 x 219.8 um and a 140 um street
   * - Between rows, three
     - 20 high
     - Back-to-back keep-outs
   * - North and south bands
     - 60 high
     - Pins and their first registers
   * - Core
     - 2,713.5 x 2,072.4
     - 5.62 mm2, of which 3.45 mm2 outside the macros

At 57% this core holds about 1.97 mm2 of standard cells, about 105,000
cells of 19 um2 on average (estimate). The 0.15 mm2 reserved for the final
revision raises that to about 61.5%.

Utilization is the standard-cell area (fill and decap aside) over the core
area less the macros' area, and the project's own script gives it. The
outline is frozen at RTL freeze from the first full pass's routed cell area,
so that the base revision lands at 57%. The columns and the rows' macro
heights are fixed by the macros, so the freeze moves the lane and queue
streets, the converter band and the register region. The tail and pixel
street keeps its final-revision height.

As built
~~~~~~~~

The first routed pass (flow run 016) differed from the estimate above in
three ways.

- The cells are smaller than estimated: 1.61 mm2 routed, with the lanes at
  about 45,000 um2 each as planned but the converter, tail and queue
  smaller.
- Global routing overflowed with 50 um channels (12% of the die in run
  011), because every vertical wire between streets must cross a macro
  row. The channels are 100 um and the east band 40 um since run 015,
  which routes with no overflow.
- The core was 2,807.5 x 2,411.6 um, and utilization 35.1%. The tail street
  held 0.152 mm2 in 0.272 mm2, too little for the final revision (111%).

Stacked columns replace the row-aligned ones (runs 030 to 034). Each
column piles up its own pairs, so that no street takes the height of
another column's pair:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Size (um)
     - Basis
   * - Converter band
     - 222.5 wide
     - Converter logic at 62%, at least 150
   * - Vertical channels, two
     - 120 wide
     - Narrower channels overflowed (runs 030 and 032)
   * - East band
     - 40 wide
     - Pixel stream pins
   * - Lane streets
     - 227 to 291 high
     - Two lanes' synthesized cells grown by 15%, at 62%; shorter columns
       spread their spare height over their streets
   * - Street A2 (window memory, vector buffer)
     - 160 high
     - At least 160, for the operand tree and the converter's traffic
   * - Tail and pixel street (C3)
     - 687.6 high
     - Base tail and pixel logic grown by 15% and the 0.15 mm2 reserved
       for the final revision, at 63%
   * - Register region, top of column A
     - 300 high
     - Its wires leave sideways over a macro; 150 overflowed (run 030)
   * - North and south bands
     - none
     - The outer macros stand at the core's edge; pins over them move to
       the nearest open span

The first stacked outline (flow run 039) passed the whole sign-off in a
die of 6.22 mm2, at 38.5% placed and 40.9% routed utilization. Its tail
street (687.6 um) was kept for the final revision, and the register region
(300 um at the top of column A) held 12% of its area, most of the register
block having gone to channel B-C.

The 57% outline
^^^^^^^^^^^^^^^

The outline is rebuilt from the first pass's measurements
(``runs/040-outline-at-57-percent.rst``):

- No room is kept empty. The tail street is sized for the base's own tail
  and pixel logic, and the final revision grows it into column C's spare
  height, which the base gives to that street alone when the final is built
  (``SPARE_STREETS``). The register block has no region and is not fenced.
- Every street is sized for its routed cells at one density: 1.19 times the
  synthesized logic (routing's growth in run 039's lane streets) at 76% of
  the street between its macros. Column B, four lane pairs, sets the
  height.
- The channels stay 120 um wide. The traffic across the macro rows of run
  039 (``runs/traffic-039.rst``) filled 110% of channel A-B's usable
  vertical tracks and 87% of channel B-C's at their peaks, so neither can
  shrink.
- The placer's target density is 0.84, because the fenced streets hold
  about 80% of their rows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Size (um)
     - Basis
   * - Converter band
     - 229.8 wide
     - Converter logic, 1.19 times synthesized, at 76%
   * - Vertical channels, two
     - 120 wide
     - Measured traffic across the macro rows
   * - East band
     - 40 wide
     - Pixel stream pins
   * - Lane streets
     - 192.7 to 197.2 high
     - Two lanes, 1.19 times synthesized, at 76%
   * - Street A2 (window memory, vector buffer)
     - 164.1 high
     - At least 160
   * - Column C's streets
     - 249.1, 216.6 and 331.8 high
     - Column C is one pair shorter than column B and spreads its 160 um
       of spare height over its three streets

Outline of record
^^^^^^^^^^^^^^^^^

The outline is frozen for both revisions in the base revision's routed
layout of record, flow run 049 (run 040's placement and run 041's tree,
with the ECO stage of ``runs/044-sram-input-slew.rst`` and
``runs/signoff-049.rst``):

- Die 2,883.68 x 1,770.14 um (die_area_um2 5,104,590, under the goal of
  5,110,000), core 2,863.68 x 1,750.14 um. The macros cover 2.171 mm2.
- The 449 signal pins keep their places, which ``doc/integration.rst``
  lists, and the final revision reads them from the base's routed DEF.
- The 22 macros stand as ``build/flow/base/reports/macro_placement.txt``
  gives them for the base. The final revision keeps their count and
  columns and moves column C's pairs for its taller tail street, as the
  requirements allow.
- Utilization is 53.5% placed and 57.2% routed. The placed figure is 0.5
  points under the floorplan check's band of 57% within 3 points, and the
  densest street (B3) holds 75.8% at placement against the block's
  53.5%. Both stand in ``tb/pending``.

The final revision was placed and routed in the candidate outline before
it was frozen (run 045, in run 042's slightly smaller outline): 60.6%
routed, its tail street at 72.7%, the router clean. Its layout of record
in the frozen outline is run 050: the tail street grows to 443.9 um in
column C's spare height, 56.0% placed and 59.1% routed, with the tree nets
split and the branches balanced to within 0.45 ns (``eco/final.mk``).

RTL freeze
^^^^^^^^^^

The RTL is frozen at commit 13038ba ("Order the result chain and operand
branches by floorplan position"). No report line, review finding or failing
test of the first full pass called for a further change, and coverage from
that commit is taken from the whole sign-off on run 039, which passes
(lines 99.9%, branches 98.7%; ``runs/signoff-038.rst``). The final revision's changes start from it.

Timing across a hierarchy
^^^^^^^^^^^^^^^^^^^^^^^^^

The block is one level with no hardened partition, so there are no
partition timing views and no flat timing across levels to compare: the
sign-off's timing is the flat timing of the whole block.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - Edge
     - Ports
     - Layer
     - Position
   * - West
     - ``smp_data[255:0]``, ``smp_valid``, ``smp_push`` (258)
     - Metal3
     - Middle third, about 2.7 um apart
   * - East
     - ``pix_data[63:0]``, ``pix_valid``, ``pix_last``, ``pix_ready`` (67)
     - Metal3
     - Facing the queue street
   * - North
     - ``core_clk``, ``core_rst_n``
     - Metal2
     - Middle
   * - North
     - ``pclk``, ``presetn`` and the APB ports (87 with them)
     - Metal2
     - Over the register block
   * - North
     - ``laser_trig``
     - Metal2
     - Over the converter band, near the trigger unit
   * - South
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
       (34)
     - Metal2
     - Spread along the edge, chain ends near their columns

That makes 449 pins, fixed in the base revision and kept by the final.

Keep-outs
~~~~~~~~~

- 10 um of placement keep-out around every macro.
- No cells over macros.
- The vertical channels and bands are open to placement, for the tree
  registers, repeaters and clock buffers.

Clocks and crossings
--------------------

``core_clk`` and ``pclk`` are asynchronous to each other. The ``core_clk``
tree enters at the north edge's middle, runs along the north band to the
two vertical channels and the converter band, down them, and out along the
streets to leaf clusters of at most 8 sinks. There is one
``pxa_clock_gate`` per lane and one each for the converter, the tail, the
pixel unit and the output queue, 20 in all, each at the root of its
subtree. Their enables come from flip-flops, and they are forced on in
reset and by ``scan_en``. ``pclk`` has a small tree from the APB pins in the
north-east corner.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Crossing
     - Direction
     - Method
   * - APB request
     - pclk to core
     - Four-phase level, two-stage ``pxa_sync``
   * - Address, write data, direction
     - pclk to core
     - Registers without reset, stable from the request until the
       acknowledge returns
   * - Acknowledge
     - core to pclk
     - Four-phase level, two-stage ``pxa_sync``
   * - Read data, error
     - core to pclk
     - Held from the acknowledge until the request falls
   * - In-reset state of each domain
     - both ways
     - Level, two-stage ``pxa_sync``
   * - ``laser_trig``
     - port to core
     - Two-stage ``pxa_sync`` and edge register
   * - ``core_rst_n``, ``presetn``
     - port to own domain
     - ``pxa_reset_sync``

Scan
----

Every flip-flop of the function is a scan flop (``sg13g2_sdfrbp``); the
spare flip-flops are not ("Late changes"). Outside the reset
synchronizers its asynchronous reset pin is tied inactive, because the
other flops are reset synchronously. There are 16 chains: 0 to 14 on
``core_clk``, about 620 flops each (estimate), and 15 on ``pclk``. No chain
crosses a clock domain or ends on a synchronizer's first stage. Chains are
stitched by location after the first global placement. ``scan_mode``
bypasses the reset synchronizers and ``scan_en`` opens every clock gate.
Shift runs at 20 ns on both clocks, so a load of the longest chain takes
about 12.4 us. The project's own simulation shifts through every chain.

Power
-----

- TopMetal1 stripes run vertically across the block and are its supply
  pins.
- Metal5 straps run horizontally over the macro rows and cross the
  macros' Metal4 supply pins (``VDD!``, ``VSS!`` and ``VDDARRAY!``), at
  least two pairs over each macro.
- Metal1 rails follow the rows and reach TopMetal1 through via stacks in
  the streets, bands and channels.
- TopMetal2 is left to the chip.

The static IR drop must stay under 3% per rail. In a hierarchy the levels'
drops add and share that limit. Here the block is one level, so the 3% is
its own, from the TopMetal1 pins to the rails. Sign-off measures it with the
workload run's activity.

Revisions
---------

The final RTL drop adds a slow exponential component to the tail, with its
state and coefficients in tail words 128 to 255. It is a patch in ``eco/``
applied by make to a copy of the base RTL, so the base RTL and scripts stay
as frozen. It is built into the base outline with the same pins, pin order
and macro placement, and its sign-off variant (``final``) keeps them in a
``[frozen]`` table. It doubles the tail accesses to 512 a push, which still
fit in 64 of each group's 128 cycles ("Tail and pixel passes"), and adds
the slow path's logic at the tail memory, whose synthesized and routed
area "Final revision" gives. ``CONFIG`` reads revision 1.

The outline is frozen only after the final revision's netlist has been
placed and globally routed in the candidate outline, because only that
shows that the final revision fits it. The outline's figures, and the
final revision's utilization once it is measured, belong to the floorplan
sections ("Outline" and "As built").

Closure on sign-off's parasitics
--------------------------------

The routed stages are extracted with the kit's rules and the cuts'
resistance from the technology LEF, as sign-off extracts them, and every
scene reads that SPEF at its corner: the slow corner at 1.12 and the fast
corner at 0.88 times the nominal capacitance. The flow's last report then
agrees with sign-off's within 0.005 ns on the five worst endpoints of each
mode and check (run 053, ``make slack-table``). Release 1.0's own
extraction had a quarter of the wire resistance, which read the base's
worst path 0.5 ns better than sign-off did.

The ECO stage closes what routing leaves:

- It balances ``core_clk``'s branches again on the extraction, to within
  0.45 ns of the latest sink, since the clock tree stage balances them on
  placement estimates.
- It repairs slew, capacitance, setup and hold in up to three rounds, each
  on the extraction of the one before, and stops once setup and hold meet.
  Setup is repaired to a margin of 0.1 ns and hold to 0.03 ns, and the
  rounds cover what the estimate of each round's own changes misses
  (+0.03 to -0.23 ns on runs 052 to 054, -0.008 ns on run 059's last
  round).

The rounds also take out a reset port's buffer chain that misses its
bound in shift mode, which setup repair cannot change (run 063). The
routed base read -0.617 ns at slow and closed at +0.119 ns (run 064), the
final revision read -0.418 ns and closed at +0.152 ns (run 062), and
sign-off read +0.120 ns and +0.152 ns. The records are
``runs/053-timed-as-signed-off.rst``, ``runs/056-spares-on-the-leaves.rst``
and ``runs/signoff-064.rst``.

Late changes
------------

Both revisions carry spare cells, so that a correction found after the
masks are made can be done in the metal layers alone. The place stage
inserts them after its last global placement and repair, each cluster at
its point of a grid, and legalizes them into their streets, so that the
function's placement stays that of release 1.0 and its cells move by
23 um at most (run 053).

Spare cells
~~~~~~~~~~~

Every cluster holds the same cells. Their mix follows the synthesized
function's cells of the base revision (82,776 of them, the 20 clock gates
and two tie cells aside), each kind standing for a family of them:

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 12 20

   * - Kind, and the function's cells that it stands for
     - Cell
     - Function's cells
     - Share
     - Per cluster
   * - Flip-flop
     - ``sg13g2_dfrbpq_1``
     - 10,975
     - 13.3%
     - 2
   * - Inverter
     - ``sg13g2_inv_2``
     - 12,112
     - 14.6%
     - 3
   * - Buffer
     - ``sg13g2_buf_2``
     - 1,627
     - 2.0%
     - 1
   * - NAND2 (NAND and AND, up to four inputs)
     - ``sg13g2_nand2_1``
     - 13,687
     - 16.5%
     - 3
   * - NOR2 (NOR and OR, up to four inputs)
     - ``sg13g2_nor2_1``
     - 11,379
     - 13.7%
     - 2
   * - AND-OR (``a21o``, ``a21oi``, ``a221oi``, ``a22oi``, ``o21ai``)
     - ``sg13g2_a21oi_1``
     - 25,553
     - 30.9%
     - 5
   * - MUX2 (multiplexers, XOR and XNOR)
     - ``sg13g2_mux2_1``
     - 7,443
     - 9.0%
     - 2

The inverter and the buffer are the 2x cells, because a spare may have to
drive up to 150 um of new wire. The flip-flop is the plain reset flop, not
a scan flop, so that no chain and no chain check ever counts it.

We budget 1.5% of the base revision's routed cell area (1,618,218 um2 in
run 049), 24,270 um2, which is about 290 um2 for each of the 83 clusters
below. The shares are rounded to 18 spares by largest remainder, with at
least one of each kind, which gives the column above: 246.8 um2 of spares
and six tie cells of 7.3 um2, 290.3 um2 a cluster and 24,095 um2 in all
(1.49%). Seventeen or nineteen spares would give 1.45% or 1.54%.

Clusters stand on a grid over each street's region, the converter band
included, and over each strip that the regions leave free (the two
channels and the east band). Each grid has the fewest clusters that keep
every point of its box within 140 um of a centre, which is the 150 um goal
less half the 20-um row segment over which a cluster's cells are laid.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Region
     - Clusters
   * - Lane streets (A1, A3, A4, B1 to B4), each
     - 4
   * - Street A2
     - 4
   * - Converter band
     - 11
   * - Streets C1, C2 and C3
     - 6, 5 and 8
   * - Channels A-B and B-C, and the east band, each
     - 7
   * - Total
     - 83

A spare in a street joins the street's group, so that the fenced
legalizer keeps it there, and no spare changes group afterwards.

On run 064 (base) the place stage reported these distances from each of
the 10,995 registers to the nearest spare of each kind (um). The final
revision's run 062 has 82 clusters and 1,968 cells (23,805 um2), and its
largest distance is 142.3 um.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Kind
     - Median
     - 99%
     - Largest
   * - Flip-flop
     - 74.4
     - 122.7
     - 130.7
   * - Inverter
     - 75.0
     - 123.7
     - 135.4
   * - Buffer
     - 76.7
     - 126.3
     - 140.6
   * - NAND2
     - 69.3
     - 117.8
     - 126.6
   * - NOR2
     - 75.6
     - 124.8
     - 138.0
   * - AND-OR
     - 72.9
     - 121.6
     - 134.8
   * - MUX2
     - 74.8
     - 123.8
     - 136.1

The spares raise the base's placed utilization from 53.5% to 54.3% and
its routed utilization from 57.3% to 58.1% (run 064). The utilization
checks judge the target on the function's cells alone.

Ties and names
~~~~~~~~~~~~~~

- Every input of a spare is tied and every output is left open. A tie
  cell drives at most 8 inputs, the library's fanout limit, so a cluster
  has one ``sg13g2_tiehi`` and five ``sg13g2_tielo``.
- Inverter and buffer inputs are tied high, all other inputs low. Both
  levels are then at hand in every cluster, for a spare that needs a
  constant input once it is used (a NAND2 as an inverter, a flip-flop's
  reset held off).
- The flip-flops' data and reset are tied low. The reset is active low,
  so the flop holds 0 from the start, and a four-state simulation of the
  netlist never shows an unknown on it.
- Spare cells, their tie cells and the tie nets are named ``spare_*``,
  so that checks can tell them from the function's cells.
- Tie cells, tie nets and every spare but the flip-flops are marked
  do-not-touch, so that repair leaves them alone. The flip-flops are not
  marked, because the clock tree stage reconnects their clock pins, which
  the database refuses on an untouchable cell. Nothing else reaches them,
  since their outputs are open and their inputs constant.

Clock of the spare flip-flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flip-flops take ``core_clk`` from the free-running tree, behind
no clock gate. The clock tree stage takes them off the clock before the
tree is built and then puts each on the nearest free-running leaf whose
driver stays within the library's fanout of 8.

- A spare flop put to use needs only new data and reset wires. The clock
  tree keeps its cells, wires and skew. A tied clock would need a new
  branch from a leaf, and would leave 166 registers without a clock, whose
  pins no timing check covers.
- Leaves take at most 7 registers, so that one nearby has room. A spare's
  clock wire runs 100 um (median) and up to 576 um on run 064. In the
  final revision (run 062) it runs up to 1,114 um, because the lane
  streets' registers are gated and free-running leaves stand elsewhere.
- As sinks of the tree builder, the spares made the tree one level deeper
  and its latest branch 0.45 ns later on sign-off's extraction (run 053).
  On the leaves they add only their pin load.
- The project's clock check counts them as sinks, so they are held to the
  3.0 ns insertion delay and 0.6 ns skew like every other register.
- They are not in any scan chain. They are inserted after the chains are
  stitched, and the stitching takes only scan flops, so the chain report,
  the floorplan check's chain count and the shift simulation are
  unchanged. In shift mode their reset still holds them at 0.

A spare flop that is put to use joins the scan chain of a register beside
it through a spare MUX2 in front of its data input, whose select is that
register's scan enable, so that the block keeps full scan. The chain report
is then traced again from the netlist (``scripts/trace_scan_chains.py``),
and the shift simulation runs the longer chain. A correction that needs an
enable builds it from a second spare MUX2, not from a clock gate.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change may use Metal2 to Metal5 and the vias up to Metal5. The cells,
the mask of Metal1, the supply rails, straps and stripes, and TopMetal1 and
TopMetal2 stay as they are. The change is a gate-level list in ``eco/``
(spares by kind and their pins, and existing pins moved onto new nets),
and ``make eco RUN=NAME`` applies it to the signed-off database
(``flow/pxa/metal.tcl``). We ran it for the eco1 revision (runs 065 to
068, ``runs/065-metal-change-eco1.rst``). It works in this order:

1. Each cell of the list takes the nearest free spare of its kind within
   400 um (``METAL_SPARE_REACH``), passing over a spare that a supply via
   pad covers, or whose freed inputs share Metal1 wire with another pin.
   A flop must hang on a leaf of the named clock.
2. The pins are moved. A pin that leaves a net takes its Metal1 stub and
   Via1 along to its new net, and the old net's wiring is cut back above
   Metal1 to its first junction. Where the old net's wire runs through the
   pin's Via1, that net keeps only its Metal1 and Via1, and its upper
   wiring is laid again.
3. A scratch router session reads the changed database as DEF, holds every
   other wire in a window around the change as fixed shapes, with the clock
   tree's spacing kept around clock wires, and routes only the change's
   nets on Metal2 to Metal5. A net that gains a pin is joined at its
   nearest upper segment, and a moved pin is reached at its old Via1.
4. A pin that the router cannot reach first has the upper wiring of the
   nets within 1 um of it laid again between their own Via1, then its
   spare is passed over, eight attempts at most.
5. The new wiring is added to the database. A Via1 left without wire above
   is removed where its pad lies within the pin, or padded to the minimum
   area elsewhere. Antennas on the touched nets are bridged in metal, never
   mended with a diode.
6. The router's rule check over the touched nets, and a comparison of the
   result with the start DEF: every component, every supply shape, the
   Metal1 wire of all nets together, and no net rewired outside the
   change. ``make check-metal-mask`` then compares the merged Metal1 of
   the two GDS files.

The change is then extracted, timed and signed off like a revision, with a
``[frozen]`` table that holds the cells, the clock tree, the pins and
Metal1 to the start database.

Power recovery
--------------

The lp revision lays the eco1 revision's function out again on all layers,
in the base's outline, pins and supply pins, for a workload power at most
54.6 mW on sign-off's power check, 10% under run 068's 60.67 mW. It keeps
every other target, and the fast hold margin no thinner than eco1's
+0.028 ns; setup slack may be spent. The measures come from
``runs/power-068.rst``, which splits run 068's power by group, and are
listed here in the order of the saving that those tables predict. Each is
judged on the flow's power report after the clock tree stage, before
routing, and gets its run in ``runs/runs.csv``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Measure
     - Prediction from run 068's tables
     - Decision
   * - Clock gates in the RTL for registers that load rarely but are
       clocked every cycle (``eco/lp-rtl.patch``)
     - 1,684 such registers (the spares aside) take 9.0 mW. Gated with
       their load conditions, enabled 0.01 to 29% of cycles: about 7 mW
       of clock pins, and about 1 mW of the leaves that then stop with
       them. On pushes back to back the distribution stages save 1.9 mW
       instead of 3.0 (design review W6)
     - Taken
   * - Sub-gates in the lanes for ``readback_out`` and ``hold`` (in the
       same patch)
     - 896 registers behind the lanes' gates, open 31% of cycles, that
       load in 0 to 3.4% of them: about 1.4 mW on the workload and 2.9 mW
       on pushes back to back (W6, W7)
     - Taken: their load conditions are among the lane gate's terms, so
       each sub-gate hangs on the root clock beside the lane's gate
   * - Leaf buffers of 4x drive instead of 8x and 16x
       (``CLOCK_LEAF_BUFFER``), where a leaf spans at most 250 um
       (``CLOCK_LEAF_REACH``)
     - 1,778 leaves take 8.8 mW of internal power; a 4x buffer has half
       the internal energy of an 8x and a quarter of a 16x: 4.9 mW. The
       leaves' inputs load the tree 11 pF less: about 1 mW of switching.
       Of this, about 0.5 mW falls on leaves that the gates above already
       stop (W8), so the two measures together predict about 13 mW
     - Taken
   * - Spare flip-flops on the nearest leaf of any branch
       (``SPARE_FLOP_LEAVES``)
     - 164 spare flops on free-running leaves take 1.14 mW. With the gates
       above, about 100 function registers stay free-running, whose leaves
       hold about 60 spares, up to 1.4 mm away (W3). On leaves behind
       gates they toggle only while that gate is open: about 0.4 mW
     - Taken: a spare flop still needs no new clock wiring, but a change
       that uses one takes its leaf's gated clock, or moves its clock pin
       to a leaf of the branch it needs
   * - Sub-gates in the converter (``queue_word``, ``head_word``, the
       memory write registers)
     - About 1.7 mW of clock pins behind the converter's gate, open 52%
     - Held back: the first two measures predict about 14 mW, and the
       converter's pipeline holds the block's slowest paths
   * - Trunk layers and spacing
     - Trunks run on Metal4 and Metal5 already; clock wires take 4.9 mW
       in all, the trunks a small part
     - Not taken
   * - Clock gates placed at or cloned to their registers
     - The 20 gates take 0.05 mW, and each already stands at its
       subtree's first buffer
     - Not taken
   * - Downsizing after routing, as a scripted stage that keeps hold
     - Logic takes 5.8 mW in all, most of it in cells repair sized for
       setup or slew
     - Not taken: a small gain against the fast hold margin
   * - Memory enables driven only when needed
     - Memories take 2.6 mW, and every access is one the schedule needs
       (256 matrix reads a lane and push, 1,024 vector buffer reads)
     - Not taken

Clock gates in the RTL
~~~~~~~~~~~~~~~~~~~~~~

Each gate is the RTL's clock-gate wrapper (``pxa_clock_gate``, a latch
gate whose test enable is ``scan_en``), so that shift clocks every
register and sign-off proves the gates with the rest of the netlist.

- Where a register already loads under a condition, the gate's enable is
  that condition or the reset, and the register holds the same value as
  in the eco1 revision at every cycle.
- The MAC array's operand and command stages copied their input every
  cycle, although each lane reads an operand only with ``operand_valid``
  and a command word only with ``command_valid``. Their gates open while
  a valid input arrives, a stage's valid bit is still set, or the reset is
  on, so the valid bits clear as before. The data registers then hold
  their last valid value in idle cycles, where the eco1 revision copied
  whatever came; no reader sees them then. For these registers lp's RTL
  is not equal to eco1's cycle by cycle, and the equivalence of the two
  RTLs is proved only where the registers are kept; the locked bench
  stands for the rest.
- A gate's enable is open during reset, so that registers with a reset
  take their value; the four-state reset check reads that.
- Groups under 8 bits keep their clock: a gate costs about as much as
  one or two flip-flops.

Leaf buffers
~~~~~~~~~~~~

The tree builder drives every leaf with an 8x buffer, the smallest of its
list, and the tree's split step gives long leaves a 16x. A leaf holds at
most 7 registers within 100 um. After the tree is built and its cells are
at their loads, each buffer that drives only flip-flops becomes a 4x
buffer on the same origin, and the gated branches are balanced on the new
leaves. Once the spare flip-flops have joined, a leaf whose pins span more
than 250 um in half-perimeter takes its 8x or 16x buffer back, since a 4x
leaf with a spare 500 um away reads 229 ps of clock slew at typical
against sign-off's 150 ps (W2). The tree's upper levels keep their cells.

The new gates move both ends of the thinnest shift-mode hold paths
(W1): the ECO stage's hold repair covers both modes at the fast corner
with a margin of 0.03 ns, above eco1's +0.028 ns, and the run records read
the fast hold of both modes after the tree and after the ECO stage.

Spare cells
~~~~~~~~~~~

The spare cells are those of release 1.1: the same kinds and cells per
cluster, every register within 150 um of each kind, inserted after the
last global placement. Each spare cell keeps 1 um across from the supply
via pads on its row's rails (``SPARE_SUPPLY_CLEARANCE``): a row's segment
widens by the sites that it skips, so that a change reaches the spares'
pins without laying its neighbours' wiring again (design review L1).

The spare flip-flops join the nearest leaf with room of any branch, gated
or free-running (W3). On the workload they then cost what their leaves'
gates let through, and a change that uses one takes that leaf's clock. A
change that needs another branch's clock, or the free-running one, moves
the flop's clock pin in metal to a leaf of that branch, whose distance the
change's own record gives.

What the layout added
~~~~~~~~~~~~~~~~~~~~~

Runs 069 to 075 (``runs/069-power-recovery.rst``) needed four changes
that the plan did not foresee, each kept to lp by a setting that is empty
for the other revisions:

- The reset bypass of ``pxa_reset_sync`` is a library multiplexer in lp's
  RTL. Written as a choice, lp's synthesis built it from gates that read
  the reset port also in functional mode, a 4.2 ns path against the
  port's 3.0 ns bound that timing under ``scan_mode = 0`` cannot rule out.
- The tree nets to clock gates are split from 600 um on, each gate taking
  an 8x buffer beside the driver (``CLOCK_GATE_SPLIT_LENGTH``,
  ``CLOCK_GATE_SPLIT_BUFFER``). The gates stand at their registers, up to
  880 um from the buffer that drives them, and one unsplit net gave a gate
  1.05 ns of delay on global routing's estimate. Splitting every net at
  that length put 1,005 16x buffers on the free-running tree, 8.7 mW.
- The repair on global routes bounds wires at 1,000 um
  (``ROUTE_MAX_WIRE_LENGTH``): at 500 um it buffered 6,650 wires that the
  detours of a crowded route had lengthened, and overflowed.
- The ECO stage repairs antennas and router violations that its rounds
  leave, three passes at most; the other revisions' rounds left none.
- lp's ECO stage balances the clock's branches to within 0.35 ns of the
  latest sink (0.45 ns left the small branches of the new gates 0.6 ns
  ahead, run 076), repairs hold to 0.04 ns, and checks slew and
  capacitance once more on the extraction of its last routing, SRAM
  outputs included (``ECO_FINAL_ELECTRICAL``): run 077's rounds had left
  a scan-enable buffer at 4.4 ns of slew and 14 SRAM outputs over their
  64 fF, which sign-off's electrical check failed.

8-lane derivative
-----------------

Level ``pxa8`` is the lp revision's function at 8 lanes, for the chip's
smaller variant, which pushes every 16 us (2,080 core cycles). The top
module is ``pxa`` with the same ports, names and edges, so the chip takes
either block in its slot. ``CONFIG`` reads ``0x0208``. It is built by
``make RUN=pxa8`` and signed off with ``signoff/pxa8.toml``, which
includes the specification's limits for the level.

RTL
~~~

The derivative's RTL is lp's copy of the RTL with ``eco/pxa8-rtl.patch``
applied, as every revision is built (``eco/pxa8.mk``). A ``LANES``
parameter with a default of 16 would have touched every released
revision's source files, and their synthesized netlists and routed
layouts must stay byte for byte as released. The patch is small because
the lane count enters in few places.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Item
     - 16 lanes
     - 8 lanes
   * - Rows of lane ``l``
     - ``l, l+16, ..., l+112`` (8)
     - ``l, l+8, ..., l+120`` (16)
   * - Lane memory
     - one 256x64, 256 words
     - two 256x64, 512 words. Lane rows 0 to 7 in ``u_matrix_low``,
       8 to 15 in ``u_matrix_high``
   * - Groups a push, compensation cycles
     - 8, 1,024
     - 16, 2,048
   * - Push period
     - 1,690 cycles (13 us)
     - 2,080 cycles (16 us)
   * - Trigger dead time (four push periods)
     - 6,760 cycles
     - 8,320 cycles
   * - Samples a push (index range)
     - 54,080
     - 66,560
   * - ``CONFIG``
     - ``0x0210``
     - ``0x0208``

Group ``g`` reads lane row ``g`` of every lane, so in groups 0 to 7 every
lane reads its low memory and in groups 8 to 15 its high one. A lane
enables one of its two macros in a cycle at most, and the other stays
disabled. The lane word address within a macro is ``32 (g mod 8) + j/4``,
and a register beside the address keeps the select for the output
multiplexer, so the coefficient arrives in the same cycle as at 16 lanes
and the lane's pipeline is unchanged. The host writes row ``r`` at the
same addresses as at 16 lanes; the registers route it to lane ``r mod 8``,
lane row ``r div 8``.

The derivative's first synthesis gave 63,387 cells with 8,490 registers
(sign-off counts 63,365 at the layout of record), against 88,663 for the
16-lane lp revision, and its placement 80,215 instances with the spare and
tie cells, over the estimate of about 70,000 placed cells by 15%. The
routed layout holds 82,408 cells of the function (run 086).

The converter, vector buffer, tail, pixel and output queue are the lp
revision's. The tail gets 8 results a group, so each group uses 32 of its
128 cycles for the final revision's two words an isotope. The push's
results reach the tail over 2,048 cycles, within the push period, and a
close folded into a push still costs no compensation cycles.

Floorplan
~~~~~~~~~

The 16-lane block's column plan fits the derivative unchanged, because it
also has eleven macro pairs: eight lane pairs, now one lane with its two
macros each, the window memory with the vector buffer, the two queue
memories, and the tail with the pixel memory
(``flow/pxa/macros_pxa8.tsv``).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Column
     - Street 1
     - Street 2
     - Street 3
     - Street 4
   * - A
     - lane 0
     - window, vector buffer
     - lane 1
     - lane 2
   * - B
     - lane 6
     - lane 5
     - lane 4
     - lane 3
   * - C
     - lane 7
     - output queue
     - tail, pixel
     -

The result chain runs in lane order, up column A, down column B and into
column C, to the tail. The operand tree's four branches serve the lanes of
streets A1 and A3, A4 and B4, B3 and B2, and B1 and C1, the pairs that the
16-lane block's branches serve.

A lane street holds one lane, about 49,000 um2 of cells on the
derivative's trial synthesis, and at the streets' density of 76% with 19%
of growth it needs about 98 um between its macros, against 196 um for two
lanes. The tail with the slow component and the pixel unit need 206,000
um2 in their street, and the queue 68,000 um2. Column C holds lane 7, the
queue pair and the tail pair, so sized in its own 785-um width the tail's
street (411 um) made column C 230 um taller than columns A and B, and every
lane street of A and B would have been padded to fill it (design review
D1). Column C's streets therefore also take channel B-C and the east band
beside them into their regions (``WIDE_STREETS``), and are sized on that
width. The smallest street is 100 um (``MIN_STREET``).

The channels are 150 um wide against the 16-lane block's 120 um. With
half-height lane streets, more of the vertical traffic turns in the
channels, and column C's cells now stand in channel B-C, so at 120 um
global routing overflowed (run 082). The core reset synchronizer is held
in channel A-B at the core's half height while the cells are placed
(``RESET_SYNC_CELLS``). Left to the placer, the tail street pulled it to
column B's east edge, and its tree missed the converter band by 1.5 ns at
placement (run 080).

Outline
~~~~~~~

The outline follows from the streets at the floorplan stage, as the
base's did, and was fixed at the derivative's RTL freeze (the RTL patch of
commit 8dd5db6) from run 085: die 2,983.52 x 1,513.10 um (4,514,364 um2),
core 2,963.52 x 1,493.10 um, against the 16-lane block's 2,883.68 x
1,770.14 um. The function's routed cells there are 1,216,974 um2, 54.3%
of the core less the macros. At 57% the same arithmetic (cells over 0.57,
plus the macros' 2,171,083 um2, plus the die margins) would give about
4,410,000 um2, but column C's stack sets the height, and the channels'
traffic their width. ``signoff/pxa8.toml`` holds the die at most
4,515,000 um2 as a goal, and the open-item list keeps the difference
(``pxa8_outline``).

Clock tree, scan and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree, the scan chains and the spare cells are lp's: RTL clock
gates, 4x leaves, 16 chains on the same ports with chain 15 on ``pclk``,
and spare cells of the same kinds, about 1.5% of the cell area, within
150 um of every register and 1 um clear of the supply via pads. The tree
aims at about 2.8 ns of insertion at slow, 0.2 ns under the 3.0 ns bound.
lp's 2.977 ns came from its gated branches and the ECO stage's balancing
to within 0.35 ns of the latest sink, which the derivative keeps, so the
aim rests on the smaller die and on 68 gates against 108 (design review
D10). Run 086 reads 2.579 ns of insertion and 0.536 ns of skew at slow,
1.079 ns and 0.198 ns at fast.

The spare clusters stand in a grid over each street's region and over the
strips that the regions leave, the channels and the east band. Beside the
wide streets of column C the strips are found from the column's macros,
since those regions cover the channel over part of its height only. Run
086 has 80 clusters, 1,920 cells and 23,224 um2, 1.91% of the function's
cell area, more than the 16-lane block's 1.49% because the converter band
and the channels keep their clusters while the lanes' cells halve. Every
register lies within 133 um of a spare of each kind. The chains hold 560
or 561 flip-flops on ``core_clk`` and 88 on ``pclk``.

Re-spin for area (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's layout (run 086) filled 54.3% of the core less the macros,
against the 57% that sets an outline. Its streets were sized on the
16-lane block's rule, the synthesized units grown by 19% at a density of
76%, and its column C set the core at 1,489 um while columns A and B
needed about 1,400. The re-spin measured each street, the converter band
and each channel on run 086 and drew smaller outlines in the same three
columns of stacked pairs. None of them routed, and the re-spin keeps
release 1.4's plan and outline with its own RTL.

Street sizes
^^^^^^^^^^^^

``scripts/street_area.py`` counts the routed cells, spares included, of
run 086 in each street's region and in the converter band
(``flow/pxa/streets_pxa8.tsv``, generated by it). Sized on those areas at
the streets' density of 76% with no growth added (``STREET_AREAS``), the
converter band needs 233 um and the columns the heights below. The
converter band's cells came to 1% over the converter's synthesized area
and the tail street's to 11% over the tail's and pixel unit's, against the
19% that the 16-lane rule adds, while the lane streets came to 24%.

.. list-table:: Column heights (um), planned from run 086's routed cells
   :header-rows: 1

   * - Column
     - Pairs (macro heights)
     - Streets needed at 76%
     - Gaps
     - Height needed
   * - A
     - 968.43 (lane 0, window and vector buffer, lanes 1 and 2)
     - 102.2 + 112.6 + 102.3 + 106.8 = 423.9
     - 24
     - 1,416.3
   * - B
     - 950.24 (lanes 6, 5, 4, 3)
     - 102.6 + 102.9 + 103.4 + 106.2 = 415.1
     - 24
     - 1,389.3
   * - C
     - 932.85 (lane 7, output queue, tail and pixel)
     - 85.0 + 114.5 + 309.7 = 509.2
     - 16
     - 1,458.0

Column C's streets span channel B-C and the east band (972.5 um), so lane
7's 59,402 um2 need 80.4 um there, and 85 um was taken. On these sizes
column C sets the core at 1,462.86 um, columns A and B spread 41.7 and
68.7 um over their streets, and the die is 2,956.16 x 1,482.86 um
(4,383,571 um2), 57.3% on run 086's cells (run 100). Lane 7 in column B
would make B 1,737 um tall, the window memory and vector buffer must face
the converter band, and the queue and tail the pixel pins, so no other
arrangement of the pairs in three columns is shorter.

Channels
^^^^^^^^

``scripts/route_traffic.py`` counts, at a cut through each macro row, the
nets whose Metal2 or Metal4 wires cross it inside each strip of run 086's
routed layout. One track of those that the global router's adjustments
leave (Metal2 0.5, Metal4 0.85, 2.81 tracks an um) for every net of a
strip's busiest cut gives the widths below.

.. list-table:: Strip widths from run 086's routed traffic
   :header-rows: 1

   * - Strip
     - Run 086 width (um)
     - Busiest cut
     - Nets
     - Use of usable tracks
     - Width at one track a net (um)
   * - Converter band
     - 269.8
     - lane 1 (y 828)
     - 406
     - 54%
     - 145, below its cells' 233
   * - Channel A-B
     - 149.6
     - lanes 1 and 4 (y 828)
     - 452
     - 108%
     - 161
   * - Channel B-C
     - 150.1
     - lane 4 (y 1,067)
     - 437
     - 104%
     - 156
   * - East band
     - 40.2
     - tail memory (y 973)
     - 72
     - 64%
     - 26

The busiest cuts of both channels lay at the middle rows, where the reset
tree (70 and 78 nets), scan enable (50 and 48) and the lanes' chains turn
vertical, and the rows next to the south and north edges carried under
30%. Run 082's overflow at 120 um lay in the same rows (y 300 to 1,200
um), so a channel of one width follows its busiest row.

What global routing showed
^^^^^^^^^^^^^^^^^^^^^^^^^^

Four smaller outlines overflowed global routing (``runs/100-pxa8-respin.rst``):

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Planned
     - Lane streets (um)
     - Band, channels, east band (um)
     - Gcell edges short
   * - 100
     - 2,956.16 x 1,482.86
     - 57.3%
     - 112.6 to 123.4
     - 233, 161.3 and 156.0, 32
     - 1,367
   * - 101
     - 2,955.68 x 1,501.76
     - 55.9%
     - 120.0 to 125.5
     - 250, 152.6 and 147.4, 32
     - 63 to 70 after the route stage's repairs
   * - 102
     - 2,976.80 x 1,501.76
     - 55.1%
     - 120.0 to 125.5
     - 265, 150 and 156, 32
     - 58 to 65 after the repairs
   * - 106
     - 2,955.68 x 1,501.76
     - 55.9%
     - 120.0 to 125.5
     - 250, 147.4 and 152.6, 32, with Metal3 held back 0.4
     - 10

Each time street A2 carried more wires out of its ends than it had tracks,
the lane streets of columns A and B overflowed along their east ends, and
channel B-C beside the tail and queue memories. About 300 to 390 nets cross
the middle of each lane street in run 086, which take 95 to 120 um of
street at the tracks that global routing may use, while the street's cells
need about 100 um. The lane streets are bound by their wires, and with them
column A's 968 um of macros holds the core's height at about run 086's. A
band narrower than about 265 um pushes converter cells into street A2.
Even release 1.4's outline with channel B-C at 156 um and the east band at
32 um overflowed with the re-spin's RTL (runs 103 and 104). The 57%
outline therefore stays open in this column plan (``pxa8_outline``).

Outline of record
^^^^^^^^^^^^^^^^^

The re-spin keeps release 1.4's plan and outline (run 105): streets on the
16-lane rule, the band at 270.3 um, channels of 150 um and the east band
at 39.5 um, 0.5 um under release 1.4's, which keeps the die on its site
grid with the 0.3 um wider band that the re-spin's synthesis gives. The die
is 2,983.52 x 1,513.10 um (4,514,364 um2) and the core 2,963.52 x 1,493.10
um, release 1.4's, inside the specification's slot of 4,515,000 um2. At
57% the function's routed cells would need a die of about 4,410,000 um2.

Memory power
^^^^^^^^^^^^

The lanes load the matrix write data and mask for a write only
(``eco/pxa8-rtl.patch``). Loaded at every cycle of the lane clock, the
mask turned between all ones (a read) and one half (an idle cycle) on 32
pins of both macros of the lane, and the kit's memory model charges each
toggle of a mask or data pin whether the macro is enabled or not
(``runs/100-pxa8-respin.rst``, "Memory power").

A cluster of spare cells keeps every kind with one flip-flop and four
AND-OR cells (about 230 um2 against 290 um2), since a street holds one
lane, half the 16-lane block's cells, and the same grid of clusters came
to 1.91% of the cell area in run 086.
