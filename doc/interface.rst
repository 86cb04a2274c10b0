Bologna-PXA interface
=====================

The pixel assembler takes the time-of-flight transients of an imaging mass
cytometer, one push at a time, and turns each push into 128 isotope values.
It corrects every push for spillover between isotope channels and for the
ion tail of earlier pixels, sums the pushes of one laser shot into a pixel,
and sends each closed pixel to the host link as a stream of 64-bit beats.
This note gives what is seen at the ports and through the registers. The
internal structure is in the design plan.

The build described here has 16 MAC lanes (``LANES = 16``). The digitizer
sends a push every 1,690 ``core_clk`` cycles (13 us at 130 MHz). The 8-lane
derivative differs only as given in "8-lane derivative".

The note covers both revisions and the eco1 revision, a metal-only change
of the final revision. All three have the same ports, registers and memory
map. The base and final revisions differ only in the tail, where the final
revision adds the component given in "Slow tail component". The eco1
revision adds ``CTRL.slow``, which turns that component on and off ("Eco1
revision").

Ports
-----

All inputs are sampled on the rising edge of their clock. Resets are active
low.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Use
   * - ``core_clk``
     - in
     -
     - Core clock, 130 MHz (7.692 ns), from the digitizer's sample clock
   * - ``core_rst_n``
     - in
     - async
     - Core reset. Asserted asynchronously, released inside the block
       on ``core_clk``
   * - ``smp_data[255:0]``
     - in
     - ``core_clk``
     - 32 samples of 8 bits, unsigned. Sample 0 in bits 7:0 is the
       earliest in time
   * - ``smp_valid``
     - in
     - ``core_clk``
     - The cycle carries samples
   * - ``smp_push``
     - in
     - ``core_clk``
     - Push marker. The cycle carries sample 0 of a new push. Only read
       together with ``smp_valid``
   * - ``pix_data[63:0]``
     - out
     - ``core_clk``
     - Pixel stream data
   * - ``pix_valid``
     - out
     - ``core_clk``
     - A beat is offered
   * - ``pix_last``
     - out
     - ``core_clk``
     - Last beat of a pixel
   * - ``pix_ready``
     - in
     - ``core_clk``
     - The host link takes the beat
   * - ``pclk``
     - in
     -
     - APB clock, 50 MHz at most, asynchronous to ``core_clk``
   * - ``presetn``
     - in
     - async
     - APB reset. Asserted asynchronously, released inside the block on
       ``pclk``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - ``pclk``
     - APB3 control
   * - ``apb_paddr[15:0]``
     - in
     - ``pclk``
     - Byte address. Bits 1:0 are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - Write data
   * - ``apb_prdata[31:0]``
     - out
     - ``pclk``
     - Read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - ``pclk``
     - Ends the access phase
   * - ``apb_pslverr``
     - out
     - ``pclk``
     - Error response, valid with ``apb_pready``
   * - ``laser_trig``
     - in
     - async
     - Laser trigger. A rising edge opens a new pixel. High and low for at
       least 2 ``core_clk`` cycles each
   * - ``scan_en``
     - in
     - test
     - Scan shift enable. 0 in functional mode
   * - ``scan_mode``
     - in
     - test
     - Scan mode. Bypasses the reset synchronizers. 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - test
     - Scan chains 0 to 14 on ``core_clk``, chain 15 on ``pclk``

The functional mode needs ``scan_en = 0`` and ``scan_mode = 0``.

Samples
-------

A push begins with a cycle in which ``smp_valid`` and ``smp_push`` are both
high. Its samples are numbered from 0, the first sample of that cycle, and
the index advances by 32 with each cycle in which ``smp_valid`` is high.
Cycles with ``smp_valid`` low carry nothing and do not advance the index.
``smp_push`` with ``smp_valid`` low is ignored. Samples before the first
marker after ``run`` is set are ignored, and so are the samples after a
refused marker (see ``OVERRUNS``) up to the next accepted one. There is no
backpressure.

Each sample ``x`` is reduced by the baseline and clamped at zero,
``s = max(x - BASELINE, 0)``. Sample ``i`` is a peak when all of these hold:

- ``s[i] >= PEAK_THRESHOLD``
- ``s[i] > s[i-1]``
- ``s[i] >= s[i+1]``

``s[i-1]`` and ``s[i+1]`` are the samples next to sample ``i`` on the bus
in time, so one in a cycle without ``smp_valid`` counts as 0. A neighbour
that is not a sample of the same push also counts as 0. This covers the
sample before index 0, and any neighbour that lies in a cycle that carries
the next marker or past the end of the push. ``BASELINE`` and
``PEAK_THRESHOLD`` are taken at each accepted marker and hold for the whole
push.

Windows
-------

Window ``k`` (``k`` from 0 to 127) covers the sample indices from its start
``S[k]`` to its end ``E[k]``, both included. Windows must be in ascending
order, must not overlap (``S[k+1] > E[k]``) and must be at least 64 samples
wide (``E[k] - S[k] >= 63``). The results of other settings are undefined.

For each window the converter keeps

- the intensity, the sum of ``s`` over the window, saturated at
  ``2^24 - 1``
- the count, the number of peaks in the window, saturated at ``2^16 - 1``

and when the window closes it writes the window's value:

- the count, if the count is below the window's threshold
- otherwise ``min((intensity * gain) >> 12, 2^24 - 1)``, with the gain
  unsigned in Q4.12

A window closes at its end sample. It also closes, with what it holds, when
the push ends first. A window whose start sample never arrives has the
value 0.

End of a push
-------------

A push ends at the first of these events, and its vector is then complete:

- window 127 closes at its end sample
- the next marker arrives, whether it is accepted, refused or ignored
  because ``run`` is clear (the push is cut)
- 4,096 ``core_clk`` cycles have passed since its marker (the push is cut)

Clearing ``run`` does not end a push that has begun.

The end cycle ``t_end`` of a push is the port cycle that carries the end
sample of window 127, or the marker that cuts it, or the 4,096th cycle
after its marker.

Spillover and tail
------------------

The spillover matrix ``M`` has 128 rows of 128 signed coefficients in Q2.14.
For each row ``r`` the compensated value is

``c[r] = clamp((sum over j of M[r][j] * v[j] + 2^13) >> 14, 0, 2^24 - 1)``

where ``v`` is the push's vector and the shift is arithmetic. Every row must
keep the sum of its coefficients' magnitudes below 2.0.

Each isotope ``k`` has a tail state ``T[k]`` (unsigned, 32 bits, 8 of them
fractional), a decay ``a[k]`` and a recharge ``b[k]`` (both unsigned Q0.16).
For each push, in this order:

1. If a pixel close is served by this push, recharge:
   ``T[k] = min(T[k] + ((P[k] * b[k]) >> 8), 2^32 - 1)``, where ``P[k]`` is
   the closed pixel's total.
2. Subtract: ``out[k] = max(c[k] - (T[k] >> 8), 0)``.
3. Decay: ``T[k] = (T[k] * a[k]) >> 16``.

Every push is compensated and updates the tail, including pushes that join
no pixel.

Slow tail component
~~~~~~~~~~~~~~~~~~~

In the final revision (``CONFIG`` revision 1), and in the eco1 revision
while ``CTRL.slow`` is set, each isotope ``k`` also has a slow tail
component, held in tail word ``128 + k`` in the layout of word ``k``: a
state ``Ts[k]`` (unsigned, 32 bits, 8 of them fractional), a decay ``as[k]``
and a recharge ``bs[k]`` (both unsigned Q0.16). It takes the same three
steps as ``T[k]``, and the subtraction takes both components. For each push,
in this order:

1. If a pixel close is served by this push, recharge both with the same
   ``P[k]``: ``T[k]`` as above, and
   ``Ts[k] = min(Ts[k] + ((P[k] * bs[k]) >> 8), 2^32 - 1)``.
2. Subtract both: ``out[k] = max(c[k] - (T[k] >> 8) - (Ts[k] >> 8), 0)``.
3. Decay both: ``T[k]`` as above, and ``Ts[k] = (Ts[k] * as[k]) >> 16``.

A close served by a pass of its own (see "Pixels") recharges both states
and changes nothing else.

The arithmetic is that of ``T[k]``, applied to each state on its own:

- Products are exact (48 bits) and every shift truncates.
- Each state saturates at ``2^32 - 1`` in its own recharge. A decay cannot
  overflow, because ``as[k]`` is below 1.0.
- Each state is cut to its integer part before the subtraction, so the two
  fractions never add up to a count, and a state below 256 (1.0) subtracts
  nothing. The difference is clamped at 0 once. That equals subtracting
  ``T[k] >> 8`` and clamping, then subtracting ``Ts[k] >> 8`` and clamping
  again, and ``out[k]`` stays within 24 bits.

With ``Ts[k]`` and ``bs[k]`` zero, ``Ts[k]`` stays zero and isotope ``k``
gives the base revision's pixel values and tail state for the same accepted
pushes and triggers. The timing is not the base revision's, because a close
served by a pass of its own takes twice as long ("Pixels"). That can raise
``PUSH_CYCLES``, delay the rise of ``STATUS.idle`` after ``run`` is
cleared, and refuse a marker that the base revision accepts, which then
changes the results too. For example, a trigger at cycle 7,160 closes a
pixel whose last push ended at 7,155, push B at 8,300 is cut by push C at
8,458, and push D comes at 9,761. The base revision has read B by about
9,523 and accepts D. The final revision holds B until about 8,786 and can
still be reading it at D, so both vector buffer halves can be in use and D
can be refused and counted in ``OVERRUNS``.

In the final revision the host must write or clear tail words 128 to 255
before it first sets ``run``, because memory contents are not defined after
power-up. A set-up written for the base revision alone leaves them so. For
example, ``Ts[k] = 0xFFFFFFFF`` with ``as[k] = 0xFFFF`` subtracts
16,777,215 from the next push of isotope ``k`` and still subtracts 100 or
more 739,000 pushes (9.6 s) later.

In the eco1 revision ``slow`` is 0 after a core reset, and a set-up written
for the base revision never sets it. Such a set-up therefore gives the base
revision's pixel values and tail states on the eco1 revision, whatever
words 128 to 255 hold. Its timing is still the final revision's, as in the
example above.

In the base revision tail words 128 to 255 are spare storage, which the
engine never reads or writes.

Eco1 revision
~~~~~~~~~~~~~

The eco1 revision (``CONFIG`` revision 2) is the final revision with
``CTRL.slow`` added. With ``slow`` set the block behaves exactly as the final
revision. With ``slow`` clear:

- The subtraction takes ``T[k]`` alone, and ``Ts[k]`` is neither recharged
  nor decayed. Pixel values and the states ``T[k]`` therefore equal the base
  revision's for the same accepted pushes and triggers.
- The engine never writes tail words 128 to 255, so they read back exactly
  as the host wrote them.
- The timing stays the final revision's. The engine still reads both tail
  words of every isotope, and a close served by a pass of its own still
  takes 512 cycles, so a marker can be refused where the base revision
  accepts it.

The host's clear (``CTRL.clear``) writes zeros to all 256 tail words with
``slow`` set or clear. ``slow`` can change only while the engine is idle
("Registers"), so it holds for a whole run, from the push that follows
``run`` being set to the last close after it is cleared.

Pixels
------

``laser_trig`` is an asynchronous input. Its rising edge is first seen at
the ``core_clk`` edge ``t_trig``. The edge is judged 13 cycles later,
against ``run`` and the hold-off as they are then, and that is the time of
its close. While ``run`` is set, a rising edge opens a new pixel and
closes the open one. An edge less than 6,760 cycles (four push periods)
after the last accepted one is ignored and counted in
``TRIGGERS_IGNORED``. The hold-off also spans the end of a run and the
start of the next. An edge judged while ``run`` is clear is ignored and
not counted.

A push belongs to the pixel that is open at its end cycle:

- ``t_end <= t_trig - 1``: the pixel that the trigger closes
- ``t_end >= t_trig + 2``: the pixel that the trigger opens
- ``t_end`` equal to ``t_trig`` or ``t_trig + 1``: either one, because of
  the trigger's synchronizer

Pushes that end before the first trigger of a run join no pixel. The pixel
total of isotope ``k`` is the sum of ``out[k]`` over the pixel's pushes,
saturated at ``2^32 - 1``. A pixel without pushes has all totals zero.

Every closed pixel recharges the tail exactly once, with its own totals.
The close is served by the first push that belongs to the next pixel, or
by a pass of its own that recharges and copies without subtracting or
decaying. It gets a pass of its own if no push that ends after the close
has begun at the later of two times, the close itself and the tail
finishing every push that ended before the close. Either way the recharge
comes before the subtraction of every push that ends after the close.

A pass of its own takes 256 cycles in the base revision and 512 in the final
and eco1 revisions, and the compensation of a push does not start during it.
A push whose vector is complete while the pass runs is compensated from the
cycle after the pass, so it waits less than the pass's length, and its count
in ``PUSH_CYCLES`` is at most 1,281 in the base revision and 1,537 in the
final and eco1 revisions. Such a pass needs a trigger that closes a pixel
after that pixel's last push has ended and before the next marker. That
happens after a break in pushes, and also at the push period when a push
ends early in its period. For example, a push that has 300 cycles with
``smp_valid`` low and ends 555 cycles after its marker, closed by a trigger
after its end, holds the next push, marked 1,690 cycles after it, for about
229 cycles in the final revision.

Clearing ``run`` stops the acceptance of markers and triggers. The push in
progress, if any, is completed and joins the open pixel. The open pixel is
then closed and sent with the flag ``last``, and ``STATUS.idle`` is set once
its recharge is done. If no pixel is open, nothing is sent. The pixel
numbers and counters start again from 0 when ``run`` is next set. A new run
never meets the work of the one before, because ``run`` can be set again
only once the engine is idle ("Registers").

Pixel stream
------------

A closed pixel is queued for the stream if one of the eight queue slots is
free. Otherwise it is dropped and counted in ``PIXELS_DROPPED``, and its
number is skipped. Its recharge happens either way. Pixels leave in the
order in which they were closed.

A pixel is sent as 65 beats. ``pix_valid`` may drop between any two beats
and between pixels, so the host link must not count cycles. While
``pix_valid`` is high and ``pix_ready`` low, ``pix_data`` and ``pix_last``
hold.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Beat
     - Bits
     - Content
   * - 0
     - 31:0
     - Pixel number, from 0 at the first pixel of a run
   * - 0
     - 47:32
     - Push count, saturated at 65,535
   * - 0
     - 48
     - ``last``: closed because ``run`` was cleared
   * - 0
     - 49
     - ``cut``: one or more of its pushes ended before window 127 closed
   * - 0
     - 63:50
     - Zero
   * - 1 to 64
     - 31:0
     - Total of isotope ``2(n-1)`` for beat ``n``
   * - 1 to 64
     - 63:32
     - Total of isotope ``2(n-1)+1`` for beat ``n``

``pix_last`` is high on beat 64 only.

Registers
---------

Registers are 32 bits wide and sit on word addresses. A read of an unused
bit returns 0. An access to an address that is not listed, a write to a
read-only register and a write to the pixel window end with ``PSLVERR`` and
have no effect. A read that ends with ``PSLVERR`` returns 0.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 60

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``CTRL``
     - RW
     - Bit 0 ``run``. Bit 1 ``clear``: writing 1 fills the matrix, window
       and tail memories with zeros, and the bit reads 1 until that ends.
       Bit 2 ``slow`` in the eco1 revision, reset 0: enables the slow tail
       component
   * - 0x0004
     - ``STATUS``
     - RO
     - Bit 0 ``idle``. Bit 1 ``clearing``
   * - 0x0008
     - ``BASELINE``
     - RW
     - Bits 7:0, reset 0
   * - 0x000C
     - ``PEAK_THRESHOLD``
     - RW
     - Bits 7:0, reset 0
   * - 0x0010
     - ``PIXELS_CLOSED``
     - RO
     - Pixels closed in this run, dropped ones included, 32 bits
   * - 0x0014
     - ``PUSHES``
     - RO
     - Pushes accepted in this run, 32 bits
   * - 0x0018
     - ``TRIGGERS_IGNORED``
     - RO
     - Bits 15:0, saturating
   * - 0x001C
     - ``PIXELS_DROPPED``
     - RO
     - Bits 15:0, saturating
   * - 0x0020
     - ``PUSHES_CUT``
     - RO
     - Bits 15:0, saturating
   * - 0x0024
     - ``OVERRUNS``
     - RO
     - Markers refused because both vector buffer halves were in use.
       Bits 15:0, saturating
   * - 0x0028
     - ``PUSH_CYCLES``
     - RO
     - Largest number of cycles in this run from a vector being complete
       to its last read by the MAC sequencer. Bits 15:0, saturating
   * - 0x002C
     - ``CONFIG``
     - RO
     - Bits 7:0 lane count (16, or 8 in the 8-lane derivative). Bits 15:8 revision (0 base, 1 final, 2
       eco1), so it reads ``0x0010`` in the base revision, ``0x0110`` in the
       final and ``0x0210`` in the eco1 revision
   * - 0x1000 to 0x13FF
     - ``WINDOW[k]``
     - RW
     - Window ``k`` at ``0x1000 + 8k``
   * - 0x2000 to 0x27FF
     - ``TAIL[k]``
     - RW
     - Tail word ``k`` at ``0x2000 + 8k``. Words 128 to 255 are spare in
       the base revision and hold the slow tail component in the final and
       eco1 revisions
   * - 0x4000 to 0x43FF
     - ``PIXEL[h][k]``
     - RO
     - Pixel memory half ``h``, isotope ``k``, at ``0x4000 + 4(128h + k)``
   * - 0x8000 to 0xFFFF
     - ``MATRIX[r][w]``
     - RW
     - Row ``r``, coefficients ``4w`` to ``4w+3``, at ``0x8000 + 256r + 8w``

Setting ``run`` (a write of 1 while it reads 0) clears the counters and
``PUSH_CYCLES``. A write to ``CTRL`` ends with ``PSLVERR`` and has no
effect if it

- comes while ``clearing`` is set
- sets ``clear`` while ``run`` is set or while the engine is not idle
- sets ``run`` while the engine is not idle
- sets ``run`` and ``clear`` together

After clearing ``run`` the host therefore waits for ``STATUS.idle`` before
it sets ``run`` again. By then the last pixel of the run before has been
queued for the stream or counted in ``PIXELS_DROPPED``.

In the eco1 revision a write to ``CTRL`` updates ``slow`` only while the
engine is idle (``STATUS.idle`` set). A write at any other time, such as one
in a run or while the engine finishes after ``run`` is cleared, leaves
``slow`` as it is. Its other bits act as usual, and it does not end with
``PSLVERR`` for that reason. A refused write changes nothing, ``slow``
included. Every write that is accepted while the engine is idle, one that
sets ``run`` or ``clear`` among them, gives ``slow`` its bit 2, so the host
keeps bit 2 at the value it wants in every write to ``CTRL``. ``CTRL`` reads
``slow`` in bit 2, ``clearing`` in bit 1 and ``run`` in bit 0.

The engine is idle when ``run`` is clear and no push, close or clear is in
progress. The output queue may still hold pixels.

Memory windows
~~~~~~~~~~~~~~

The four memory windows are open only while the engine is idle. An access
at any other time ends with ``PSLVERR`` and has no effect, so the engine and
the APB never meet on a memory word. A 64-bit word is reached as two
32-bit halves, the low half (bits 31:0) at its word address and the high
half (bits 63:32) four bytes above. Writing a half leaves the other half
unchanged. Memory contents are not defined after power-up, and are kept
through both resets.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Word
     - Bits
     - Field
   * - ``WINDOW[k]``
     - 16:0
     - Start ``S[k]``
   * -
     - 33:17
     - End ``E[k]``, included
   * -
     - 49:34
     - Gain, unsigned Q4.12
   * -
     - 63:50
     - Threshold, unsigned
   * - ``TAIL[k]``
     - 31:0
     - State ``T[k]``, unsigned with 8 fractional bits
   * -
     - 47:32
     - Decay ``a[k]``, Q0.16
   * -
     - 63:48
     - Recharge ``b[k]``, Q0.16
   * - ``TAIL[128+k]``
     - 31:0
     - Final and eco1 revisions: slow state ``Ts[k]``, unsigned with 8
       fractional bits
   * -
     - 47:32
     - Final and eco1 revisions: slow decay ``as[k]``, Q0.16
   * -
     - 63:48
     - Final and eco1 revisions: slow recharge ``bs[k]``, Q0.16
   * - ``MATRIX[r][w]``
     - 15:0
     - ``M[r][4w]``, signed Q2.14
   * -
     - 31:16
     - ``M[r][4w+1]``
   * -
     - 47:32
     - ``M[r][4w+2]``
   * -
     - 63:48
     - ``M[r][4w+3]``

``PIXEL[h][k]`` gives the 32-bit total of isotope ``k`` in pixel memory
half ``h``, as the engine left it. The half that a pixel uses is not
specified.

Tail words 128 to 255 are reached like every other memory word in every
revision, and a clear writes zeros to all 256 tail words. In the base
revision, and in the eco1 revision after runs with ``slow`` clear, they hold
what the host last wrote. In the final revision, and in the eco1 revision
with ``slow`` set, word ``128 + k`` is isotope ``k``'s slow component. The
engine writes only bits 31:0 of the tail words that it uses, so a state
reads as the last push or close left it and the coefficients read as the
host wrote them. Because the two states of an isotope are written by
separate accesses, a core reset during a run can leave ``T[k]`` updated by a
push or a close and ``Ts[k]`` not, as it can leave two isotopes one push
apart. The host therefore rewrites both states of every isotope after a
core reset in a run, before it sets ``run`` again, in the final revision
and in the eco1 revision when ``slow`` was set in that run.

APB transfers
~~~~~~~~~~~~~

Each transfer crosses to ``core_clk`` and back, so it takes wait states,
usually 6 to 10 ``pclk`` cycles for a register and up to 16 for a matrix word. The order of two transfers is the order in
which they were issued.

A write to a register takes effect in the core at one cycle between its
setup phase and its end. A marker is judged at its own cycle and a trigger
edge 13 cycles after ``t_trig``, so either can meet the old or the new
value when it falls in that span.

Resets
------

Both clocks must run during a reset. Each reset must be held low for at
least 8 ``pclk`` cycles (160 ns, 21 ``core_clk`` cycles).

``core_rst_n`` alone:

- Every core register returns to its reset value (``run`` clear, counters
  zero, ``BASELINE`` and ``PEAK_THRESHOLD`` zero, ``slow`` clear in the eco1
  revision), the output queue is emptied and the trigger hold-off ends.
  Memory contents are kept. A memory access in flight when the reset is
  asserted either completes to its own word or does not happen.
- ``pix_valid`` falls at the first ``core_clk`` edge after the reset is
  asserted and stays low. A pixel cut short is lost. The host link is reset with ``core_rst_n``, so it never
  merges a cut pixel with the next one.
- Samples, markers and triggers are ignored from the reset until 3
  ``core_clk`` cycles after it ends.
- An APB transfer whose setup phase begins while ``core_rst_n`` is low
  ends with ``PSLVERR`` and has no effect. ``apb_pready`` is sampled high by
  the fourth ``pclk`` edge after the one that samples the setup phase. One
  whose setup phase begins less than 6 ``pclk`` cycles after ``core_rst_n``
  rises ends either way, and transfers whose setup phase begins 6 or more
  ``pclk`` cycles after it rises are served normally. A transfer that was
  under way when the reset was asserted ends with ``PSLVERR`` or normally.
  If it was a write, it took effect completely or not at all, and a normal
  end means that it took effect.

``presetn`` alone:

- The APB side returns to idle, and ``apb_pready`` stays low while
  ``presetn`` is low. A transfer under way is abandoned, and a write that
  it carried takes effect completely or not at all.
- The core goes on: ``run``, the registers, the stream and the memories are
  not disturbed.
- The first transfer after ``presetn`` rises is served normally, possibly
  after extra wait states.

Both together act as ``core_rst_n`` on the core and ``presetn`` on the APB
side.

Scan
----

With ``scan_mode`` high the reset synchronizers are bypassed, so the reset
ports reach the flip-flops directly, and every clock gate is enabled while
``scan_en`` is high. Chains 0 to 14 are clocked by ``core_clk`` and chain 15
by ``pclk``. Shift runs at 50 MHz on both clocks.

8-lane derivative
-----------------

The 8-lane derivative is the eco1 revision's function on 8 MAC lanes, for
a digitizer that sends a push every 16 us. It has the same ports, clocks,
resets, registers, memory windows and word layouts, and the host writes
the matrix at the same addresses. ``CTRL.slow`` and the slow tail component
act as in the eco1 revision. Every rule of this note holds, with the
figures below in place of the 16-lane ones.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 16 lanes (eco1)
     - 8 lanes
   * - ``CONFIG``
     - ``0x0210``
     - ``0x0208``
   * - Push period
     - 1,690 cycles (13 us)
     - 2,080 cycles (16 us)
   * - Samples in one push period
     - 54,080
     - 66,560 (indices 0 to 66,559)
   * - Compensation of a push
     - 8 x 128 = 1,024 cycles plus fill
     - 16 x 128 = 2,048 cycles plus fill
   * - Trigger hold-off (four push periods)
     - 6,760 cycles
     - 8,320 cycles
   * - ``PUSH_CYCLES`` with markers at the push period and pushes of
       equal length (the workload's figure)
     - at most 1,690
     - 2,048 to 2,080
   * - ``PUSH_CYCLES`` of a push held by a pass of its own
     - at most 1,537
     - at most 2,561

The sample index stays 17 bits wide and a push is still cut 4,096 cycles
after its marker, so windows may end anywhere up to sample 131,071 as
before. Triggers less than 8,320 cycles after the last accepted one are
ignored and counted in ``TRIGGERS_IGNORED``, exactly as "Pixels" gives
for 6,760.

A push reads the vector 16 times over, once for each group of 8 rows, so
``PUSH_CYCLES`` is at least 2,048. With markers at the push period each
push's compensation fits within the period, so a vector buffer half is free
at every marker. Pushes of unequal length can bring ``PUSH_CYCLES`` near
twice the compensation, because a short push that follows one ending late
in its period waits for the compensation of the one before it. A push of
equal length that is not held gives about 2,049, and a held push waits
less than the 512 cycles of the pass on top of that.

The tail finishes a push only after its 2,048 reads, more than one push
period after the push ends. A close is therefore served by the next push
whenever that push's marker comes within 2,080 cycles of the end of the
closing pixel's last push, and it gets a pass of its own, by the rule in
"Pixels", only after a longer break in pushes or when ``run`` is cleared.
The pass takes 512 cycles as in the eco1 revision. Pushes at the push
period are never held by one, and the example of a held push in "Pixels"
does not apply.

Row ``r`` of the matrix is held by lane ``r mod 8``, which keeps its 16
rows in two memories: rows 0 to 63 in the first and rows 64 to 127 in the
second. This is not seen at the ports. Every row is written and read at
``0x8000 + 256r + 8w`` and used by every push as in "Spillover and tail".
