Design review
=============

The plan was read against the requirements before any design work, and its
budgets were recomputed from concrete cases (R1 to R12). A second reading of
the written plan and interface note added S1 to S6. Both readings were done
on paper, and nothing was run for them. Each fix is in the section named, of
the interface note or the design plan. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At 8 lanes compensation takes 2,048 of 2,080 cycles, and holding the
       next push for a 256-cycle recharge grows a backlog of at least 128
       cycles a pixel until a push overwrites a half still being read.
     - Serious
     - Recharge and queue copy folded into the next pixel's first push, one
       read-modify-write per tail word, with ``P`` on the pixel memory's
       idle port A. Plan, "Tail and pixel passes" and "MAC schedule".
     - ``+test=spacing``, ``+test=workload``
   * - R2
     - A lane of about 45,000 um2 in half of a 130-um street sits near 88%
       density while the converter band holds about 30%.
     - Serious
     - Each street sized from its cells' area at trial synthesis (about
       200 um for two lanes), outline re-estimated. Plan, "Floorplan".
     - First placement, per-street density in runs/
   * - R3
     - A core reset clears the APB side's synchronizer flops through
       different branches and fakes an acknowledge, so a read ends OKAY
       with stale data.
     - Serious
     - Four-phase handshake, no domain clears the other's flops, foreign
       resets enter as synchronized levels, held address and data without
       reset. Plan, "Clocks and crossings". Interface, "Resets".
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_sweep``, ``+test=apb``
   * - R4
     - ``core_rst_n`` falls 0.3 ns before a matrix write edge and clears the
       address and enable registers inside the macro's hold window, so
       another word is written.
     - Serious
     - SRAM address, data and mask registers without reset, enables and
       ``pix_valid`` cleared synchronously, clocks run during reset. Plan,
       "Resets inside the block".
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_sweep``
   * - R5
     - The slow tail component adds about 0.14 mm2 at the tail memory, 186%
       of a 130-um street that already holds the base tail logic.
     - Serious
     - Tail and pixel street enlarged from the register region. Superseded
       in size by S5. Plan, "Floorplan".
     - Final revision placement
   * - R6
     - The trigger was matched to an exact latency while the converter only
       bounded it at 12 cycles, so membership moved with the data.
     - Minor
     - Converter latency exactly 12 cycles, padded, and the trigger delayed
       to match. Plan, "Converter pipeline" and "Trigger and pixel
       membership".
     - ``+test=membership``
   * - R7
     - The stated reason for the queue's two-cycle read was false. A
       one-cycle read of the 512x32 leaves about 0.2 ns for wire, skew and
       capture.
     - Minor
     - Reason restated as that margin. Plan, "Timing".
     - ``+test=queue`` (port B assertion), sign-off setup at the slow
       corner
   * - R8
     - Hold into the SRAMs is 0.85 to 1.4 ns on the address and 0.9 to
       1.2 ns on data at the slow corner, against about 0.4 ns from a local
       register.
     - Minor
     - Early macro clocks within the skew budget and a delay cell on each
       driven macro input. Plan, "Timing".
     - Sign-off hold at both corners
   * - R9
     - Zero writes after a short push collided with the next push's first
       window.
     - Minor
     - Written-word mask per vector buffer half, unwritten words read as
       zero. Plan, "Converter pipeline".
     - ``+test=cut``
   * - R10
     - A core reset in mid-frame left the host link with a pixel without
       ``pix_last``.
     - Minor
     - The host link is reset with ``core_rst_n``. Interface, "Resets".
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_sweep``
   * - R11
     - The locked cell figure allows 315,000 synthesized cells, more than
       one level fits on this machine.
     - Minor
     - None. The figure is a ceiling, and the lane sizing rule keeps the
       design inside one level.
     - First synthesis, cell count in runs/
   * - R12
     - The locked limits have no goals for insertion delay, skew or
       utilization.
     - Minor
     - None in the lock, because sign-off's figures omit the macro clock
       pins and count the macros in utilization. The project's own scripts
       measure them. Plan, "Clock targets" and "Outline".
     - Project scripts on every routed run
   * - S1
     - ``core_rst_n`` falls just before an edge and clears the flops that
       feed an SRAM address register mid-cycle. The address register can
       capture a mix while the enable still captures 1, and clock gate
       enables can glitch the same way.
     - Serious
     - Only the reset synchronizer sees the reset port. Every other flop is
       reset synchronously from its output, and clock gates are forced
       open in reset. Plan, "Resets inside the block".
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_sweep``
   * - S2
     - A stand-alone close pass started by a timer can overlap the first
       push of the next pixel, and the tail is recharged twice.
     - Serious
     - One pending close, served by whichever pass starts first. The
       stand-alone pass starts only with the close at the head of the task
       list, no push event after it and no push converting. Interface,
       "Pixels". Plan, "Signals between units" and "Tail and pixel passes".
     - ``+test=cut``, ``+test=random``
   * - S3
     - A pixel without pushes sends the older totals left in its pixel
       memory half and recharges the tail with them.
     - Serious
     - ``P`` is 0 when the push count is zero. Interface, "Pixels". Plan,
       "Tail and pixel passes".
     - ``+test=queue``
   * - S4
     - A push that never reaches window 127 and gets no further marker never
       completes, so the engine never becomes idle and the memory windows
       stay closed.
     - Serious
     - A push ends at window 127's close, the next marker or 4,096 cycles
       after its marker. Interface, "End of a push".
     - ``+test=cut``
   * - S5
     - A 330-um tail and pixel street holds about 0.16 mm2 at 62%, less
       than the base tail and pixel logic plus the 0.15 mm2 slow component.
     - Serious
     - Street sized from the base tail and pixel area at trial synthesis
       plus 0.15 mm2, at 62% (about 450 um), and checked in the base
       floorplan. Plan, "Floorplan". As built, row-aligned streets still
       left it at 111% with the final growth (run 021), so the columns
       stack their own pairs and street C3 is 687.6 um high: 57.3% with the
       final growth (run 038). Plan, "As built".
     - Floorplan check ``final tail street`` on every placed run (CI), and
       final revision placement (not built yet)
   * - S6
     - The fate of the pixel open when ``run`` is cleared was undefined.
     - Minor
     - Clearing ``run`` closes it after its last push with the flag
       ``last``, and pushes before a run's first trigger join no pixel.
       Interface, "Pixels".
     - ``+test=cut``
   * - S7
     - The stream was specified to keep ``pix_valid`` high through a pixel,
       but the two-cycle queue read of R7 gives one 64-bit beat every other
       cycle.
     - Serious
     - The queue alternates its reads between the two ports of each
       memory, so each port is still read every other cycle and captured
       on the second edge while beats can follow each other. The interface
       also allows ``pix_valid`` to drop between any two beats. Interface,
       "Pixel stream". Plan, "Output queue and stream".
     - ``+test=queue``, ``+test=workload``
   * - S8
     - A refused marker did not end the push in progress, so the refused
       push's samples ran on into the earlier push's windows.
     - Minor
     - Any marker while ``run`` is set ends the push in progress, and the
       samples after a refused marker are ignored. Interface, "Samples" and
       "End of a push".
     - ``+test=cut``
   * - S9
     - The reset synchronizer's output still falls between clock edges, so
       a register with a synchronous reset, or a clock gate's latch, can
       see its input change inside its setup window one stage after the
       synchronizer.
     - Minor, open
     - Not changed. The output falls once for each reset, every register
       that sees it is reset at the next edge, and each SRAM access takes
       its address from the previous stage, so the access goes to its own
       word or does not happen. A fully synchronous assertion would depart
       from the plan's reset scheme and is listed here as the known
       weakness.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_sweep`` (functional only; metastability is not simulated)
   * - S10
     - Stacked columns (the as-built floorplan, which replaces the plan's
       row-aligned streets): the register region at the top of column A
       stands over lane 5's macro, so its 1,599 nets can leave only through
       its two sides, and 150 um of height gave them 1,115 tracks (run 030,
       7% of the die over capacity).
     - Serious
     - Register region 300 um high and channels 120 um wide. Plan, "As
       built".
     - Global route with no overflow on runs 033 to 039; CI's flow fails
       on any overflow
   * - S11
     - Stacked columns: the converter band spans the whole core height,
       so the converter's one clock gate drives 2,305 registers over
       2.1 mm, and the tree builder left its subtree's first buffer 720 um
       from the gate, the converter clocked 0.5 to 0.9 ns after the rest
       (runs 034 and 036).
     - Serious
     - After the tree is built, each clock gate and its subtree's first
       buffer stand together in the gate's street, and the other tree
       buffers at their loads. ``runs/036-clock-tree-at-its-loads.rst``.
     - ``make check-clock-tree`` in CI (skew 0.397 ns at slow, run 039)
