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

Final revision
--------------

The final revision's specification (the interface note's "Slow tail
component", the plan's "Final revision" and the reference model's revision
parameter) was read against the requirements and the base design before its
RTL was written, and gave F1 to F9. This reading ran its cases where it
could. The slow path's arithmetic, as the plan splits it into 16x16
products, agreed with the model on 200,000 random and edge cases, and the
plan's four-cycle isotope pass showed no tail port collision in 2,000
random sequences of pushes, stand-alone passes and held pushes, so neither
is listed. The area figures come from synthesizing the slow path that the
plan lists, alone at 7.692 ns, beside run 039's synthesis. No final RTL
exists, so the final's cycle counts are derived from the base's measured
stand-alone pass start (1,087 cycles after a push's end, in the spacing
run's close-service cases) and from the plan's tables. F1 and F4 to F9 need
the change to the plan, the interface note or the model that each row
names, and F2 and F3 change only the bench and the case generator. The
last lines of each row give the fix taken and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The plan builds the final revision into the base outline at
       "near 62%", and also keeps run 039's outline for both revisions.
       There the routed 1.609 mm2 and the slow component's 0.15 mm2 fill
       (1.609 + 0.15) / 3.938 = 44.7% of the core outside the macros. The
       locked die goal of 5,110,000 um2 points to a 57% outline instead,
       where the final lands at 62.3% with no room kept for it (R5),
       while the base alone failed legalization at 57% (run 035).
       R5 asks for the final netlist's placement before an outline is
       frozen, and no final netlist exists yet.
     - Serious
     - Plan change ("Revisions" and "As built"). The plan names the one
       outline that the final revision is built into, with its
       utilization there. A 57% outline is frozen only after the final
       netlist is placed and globally routed in it, and the floorplan
       check keeps the tail street's reserve until then.

       Fix: plan, "Revisions", the outline is frozen only after the final
       netlist is placed and globally routed in the candidate outline, and
       "As built" keeps run 039's as the outline of record until then.
     - Final revision placement and global route in the outline of
       record, tail street density in runs/. Floorplan check ``final tail
       street`` on every placed base run

       Covered by: the final netlist placed and routed in the candidate
       outline (run 045: 60.6% routed, tail street 72.7%, router clean) and in
       the frozen outline (runs 048 and 050, runs/). The floorplan check no
       longer has its final tail street item, because the final revision's own
       placement replaces it.
   * - F2
     - The spacing run's close-service cases put markers 1,087 cycles
       after a push's end, and 20, 2 and 1 cycles either side, where the
       base starts a stand-alone pass. In the final revision a push's last
       result comes 15 x 2 = 30 cycles later and its last write 2 cycles
       later, so the pass starts about 1,119 cycles after the end, after
       all seven markers. Every close of that sweep is then folded into a
       push, and the race of S2 (a pass that starts as its marker arrives,
       one close served once) is never run where the final moves it.
       Nothing checks that both ways were taken.
     - Serious
     - No specification change. The generator sets the sweep's centre
       per revision (about 1,119 in the final, measured on its RTL), or
       sweeps from 20 before to 60 after 1,087. The bench reports the
       cycle of each pixel's header, and the generator checks that each
       part has a close copied by a stand-alone pass (about 525 cycles
       after it starts) and one copied by a push (about 2,000 cycles
       later).

       Fix: requirement in the verification note, "Final revision" (sweep
       around the final's own pass start, both ways shown).
     - ``+test=spacing`` on the final revision

       Covered by: +test=spacing on the final RTL passes, with closes swept
       from 1,067 to 1,147 cycles after a push's end, those up to 1,117 copied
       by the next push and those from 1,118 by a pass of their own
       (doc/verification.rst, "Final revision").
   * - F3
     - Every base session runs with tail words 128 to 255 cleared,
       because the apb and reset sweep runs clear after writing them. The
       base cases therefore tell a final netlist from a base one only by
       the ``CONFIG`` read, and the bench reads ``tests/cases`` whatever
       the build. A final netlist with its revision parameter left at 0
       would pass every base run with its slow path never used. The base
       revision's rule that the engine ignores words 128 to 255 is checked
       only in the model.
     - Serious
     - No specification change. The bench takes its case folder from the
       build's variant through a plusarg, never from ``CONFIG``. One base
       session runs with nonzero words 128 to 255 (the final's slow
       words), so that the base run checks that they are ignored and a
       final netlist fails the base cases on pixel data.

       Fix: requirements in the verification note, "Final revision" (folder
       by variant, ``CONFIG`` read, slow words in every session, one base
       session with nonzero words 128 to 255).
     - ``+test=apb`` and ``+test=random`` in both variants. A final
       netlist on the base cases, expected to fail

       Covered by: the twelve bench runs on the final RTL, every one of which
       reads CONFIG first and fails on a revision other than 1; the base cases
       fail on the final RTL (both random runs on pixel data), as
       doc/verification.rst, "Final revision", records.
   * - F4
     - The plan gives the slow component as 0.15 mm2 (9.3% of the routed
       1.609 mm2). The logic that it lists (two 32x16 multipliers as pairs
       of 16x16 products with their stage registers, the ``Ts``, ``as``,
       ``bs`` and ``P`` holding registers, a 24-bit subtract and clamp,
       and the ``T`` delay and ``Ts`` write-back registers), synthesized
       alone at 7.692 ns, is 64,889 um2 with 362 registers. That is 5.4%
       of run 039's 1,194,038 um2 of synthesized logic, or about 0.087 mm2
       at run 039's routed-to-synthesized ratio of 1.35. The base tail
       unit synthesized alone is 106,652 um2.
     - Minor
     - Plan change ("Final revision" and "Revisions"). The plan keeps
       0.15 mm2 as the tail street's reserve, gives the estimate from the
       listed logic, and derives the final's utilization from it. No logic
       is added to reach the requirement's 8%.

       Fix: plan, "Final revision" and "Revisions", 64,889 um2 synthesized,
       about 0.087 mm2 routed and 5.4% of the base logic, in place of
       0.15 mm2.
     - Trial synthesis of the final revision, with the tail unit's area,
       in runs/

       Covered by: synthesis of the final RTL: 1,258,615 um2 of logic against
       the base's 1,194,038 (5.4% more, run 045).
   * - F5
     - The note says that with zero slow words the final gives the base's
       results. Pixel values and tail states agree, but a stand-alone pass
       takes 512 cycles instead of 256. Pixel 0's last push A ends at
       7,155 and a trigger at 7,160 closes it, so a stand-alone pass starts
       at about 8,242 (base) or 8,274 (final). Marker B at 8,300 is cut by
       C at 8,458, and D comes at 9,761. The base has read B by about
       9,523 and accepts D, as the model decides. The final holds B until
       about 8,786, so both halves are in use at D, which is refused and
       counted in ``OVERRUNS``. The model leaves it open.
     - Minor
     - Interface change ("Slow tail component"). The final gives the
       base's pixel values and tail states for the same accepted pushes
       and triggers. Its longer stand-alone pass can change
       ``PUSH_CYCLES``, the rise of ``STATUS.idle`` after ``run`` is
       cleared, and the refusal of a marker that meets a held push.

       Fix: interface, "Slow tail component", results and not timing, with
       this case.
     - tests/test_model.py with this session, decided in the base and
       open in the final

       Covered by: ``test_longer_close_pass_leaves_a_refusal_open``.
   * - F6
     - The plan holds a push for "about 520" cycles in one place and for
       "its 512 issue cycles" in another, and the model's later release
       assumes exactly 512. The plan also says that a hold follows only a
       break in pushes, which the final breaks. Window 127 ends at sample
       8,191 and push A has 300 cycles with ``smp_valid`` low, so A ends
       555 cycles after its marker and its task ends at 1,674, before the
       next marker at 1,690. The close gets a stand-alone pass until
       2,186, B's vector is complete at 1,957, and B is held 229 cycles,
       a ``push_cycles`` of about 1,254 at the push period. The base pass
       ends at 1,898, so the base never holds a push at the push period.
       The workload has no such case and keeps its figure at 1,025.
     - Minor
     - Plan change ("MAC schedule" and "Final revision"). The sequencer
       is held for exactly the 512 issue cycles, and at the push period a
       hold of up to about 245 cycles can occur.

       Fix: plan, "MAC schedule" and "Final revision", interface, "Pixels",
       held in exactly the pass's issue cycles, also at the push period,
       ``push_cycles`` at most 1,537 (about 1,270 at the push period).
     - ``+test=spacing`` on the final revision with this case, reading
       ``PUSH_CYCLES`` against 1,537

       Covered by: the final bench's held-push cases, PUSH_CYCLES 1,253 and
       1,153 after the held pushes, each bound to 1,026 to 1,537
       (doc/verification.rst, "Final revision").
   * - F7
     - The model allows the later release to every push whose
       predecessor ended before its marker, whether or not a close can be
       pending. Its own test (pushes at 200, 500, 1,800 and 3,200, 300
       cycles each, no trigger) has no close and so no stand-alone pass.
       The note decides that marker 3,200 is accepted in both revisions,
       yet the final model raises "may or may not be refused". It does the
       same with one trigger, which closes nothing before ``run`` is
       cleared.
     - Minor
     - Model change. The later release applies only where an accepted
       trigger that closes a pixel falls between the previous push's end,
       less one cycle, and the push's marker. The test keeps this session
       decided and adds a closing trigger to make it open.

       Fix: model, later release only after such a trigger, and both case
       folders regenerate unchanged.
     - tests/test_model.py

       Covered by: ``test_final_revision_*pending_close*`` in
       tests/test_model.py.
   * - F8
     - The note serves a close by a stand-alone pass "when no push has
       begun by the time the tail has finished every push that ended
       before the close". In the model's tail session push 5 runs from
       8,650 to 8,905 and a trigger at 8,903 closes pixel 0. The tail
       finished push 4 at about 8,302, before push 5 began, so the rule
       reads as a stand-alone pass, although the close did not exist then
       and the plan folds it into push 5. The final moves this boundary
       by about 32 cycles.
     - Minor
     - Interface change ("Pixels"). A close gets a stand-alone pass if,
       at the later of the close and the tail finishing every push that
       ended before it, no push that ends after the close has begun.

       Fix: interface, "Pixels", worded as proposed.
     - ``+test=spacing`` with F2's sweep

       Covered by: with F2, +test=spacing on the final RTL.
   * - F9
     - A set-up written for the base (windows, matrix and tail words 0 to
       127, no clear) is valid there, because the engine ignores words 128
       to 255. On a final revision after power-up it leaves word 128 + k
       undefined. ``Ts = 0xFFFFFFFF`` with ``as = 0xFFFF`` subtracts
       16,777,215 from every push of isotope ``k`` and still subtracts 100
       or more after 739,000 pushes (9.6 s). The note says only that a
       clear gives the base's results. After a core reset in a run the two
       states can also differ by one access inside a close (``T``
       recharged, ``Ts`` not), not only by one push.
     - Minor
     - Interface change ("Slow tail component" and "Memory windows"). In
       the final revision the host writes or clears words 128 to 255
       before setting ``run``, and rewrites both states after a core reset
       in a run. The model already refuses an unknown word.

       Fix: interface, "Slow tail component" and "Memory windows", as
       proposed.
     - ``+test=apb``, ``+test=random`` and ``+test=reset_core`` on the
       final revision

       Covered by: the twelve bench runs on the final RTL, every one of which
       reads CONFIG first and fails on a revision other than 1; the base cases
       fail on the final RTL (both random runs on pixel data), as
       doc/verification.rst, "Final revision", records.

The 57% outline
---------------

Runs 040 and 041 rebuild the outline at the specification's 57%. No room
is kept for the final revision, the register block has no region, streets
are sized at 76% of their routed logic (1.19 times synthesized), the
placer's target density is 0.84, the gated clock branches are balanced
after the tree's cells move to their loads, and a later revision can keep a
routed DEF's die and pins (``OUTLINE_DEF``). This reading measured run
040's placed and routed DEFs and stage databases and run 041's routed
layout: cells and rows per street, bins of 40 x 18.9 um, the longest nets
and the units' spread, the routed traffic with ``scripts/route_traffic.py``,
each clock branch from the clock check's sink tables, and the global
router's congestion reports. It ran sign-off's ``slack`` and ``clocks``
groups on run 041 (both pass, setup +0.213 ns and hold +0.072 ns), and the
floorplan stage with ``OUTLINE_DEF`` on run 040's netlist. The final
revision's figures repeat the floorplan's own street arithmetic with the
slow component's area from F4 (64,889 um2, about 70,000 um2 once its 362
registers are scan flops, as the floorplan counts them). Nothing in the
flow was changed for this reading, so each row proposes its fix and names
what would cover it.

Two things were checked and are not listed. Delaying the gated branches
cost no hold. On run 041 every clock gate's enable keeps at least 0.52 ns
of hold slack, and the ECO stage inserted 774 hold cells against 1,843 on
run 040. The converter band (229.4 um) holds 61.5% of its rows after the
ECO stage, and its peak cut uses 64% of its usable tracks.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Street C3 has 84 rows (249,293 um2) and holds 160,718 um2 after
       run 041's ECO stage (64.5%). The slow component's 0.087 mm2 at the
       tail memory's pins takes it to 99.4%. Column C's spare 170 um is
       spread over its three streets, and the emptiest ones (C1 at 60.9%,
       C2 at 52.5%) lie 350 um or more from the tail memory's pins, behind
       the odd queue memory and the tail memory itself. Only a new column
       C fits. With ``OUTLINE_DEF`` the floorplan's sizing makes C3 418 to
       425 um high (108 to 110 rows, 75 to 77% routed) and leaves column C
       30 to 40 um, room for 15,000 to 20,000 um2 of synthesized logic
       more. The tail and pixel pair then moves down 87 to 94 um and the
       queue street's middle from y 834 um to 764 to 769 um, so the top 26
       to 29 of the 67 frozen pixel-stream pins (``pix_valid``,
       ``pix_last`` and ``pix_ready`` among them, up to y 934.5 um) face
       the odd queue memory instead of its street. The floorplan check's
       ``final tail street`` item was removed before any final netlist was
       placed.
     - Serious, final revision's fit
     - Place the east pins, which freeze with the base, over the span that
       both revisions' queue streets share (about y 726 to 849 um). Until
       the final netlist is placed in the outline, keep a floorplan check
       item that repeats column C's sizing with the slow component and
       fails when the column no longer fits the core.

       Fix: the base gives no spare height to the tail street, but the final
       revision's floorplan does (SPARE_STREETS = C,3 in eco/final.mk) and
       sizes its streets at the lowest density that fits the frozen core
       (76.2%), so column C's first two streets keep their sizes and the tail
       street grows to 443.9 um. The frozen east pins are not moved: the
       final's queue street lies 84 um lower than the base's, and the pixel
       pins that face the odd queue memory reach the street through the 40-um
       east band.
     - Floorplan check on every placed base run. The final netlist placed
       and globally routed in the candidate outline, with C3's row density
       and the pixel pins' street in runs/

       Covered by: the final revision's layout in the frozen outline, runs 048
       and 050 (runs/), and the final sign-off's sdc, slack and routing on run
       050.
   * - P2
     - On run 041 the strips carry more nets than their usable tracks.
       Channel B-C peaks at 406 nets at the tail memory (120%, 87% on run
       039), channel A-B at 387 (115%, 110% on run 039) and the east band
       at 126 (112%, 91% on run 039). Global routing ended with 10,790
       gcell edges over capacity, against 1,386 on run 039. At channel
       B-C's peak, 82 nets are the register block's own and 47 the
       trigger unit's. Without a region and at a target density of 0.84,
       the placer spreads both along the channel, the register block over
       y 600 to 1,600 um with 283 of its internal nets over 300 um of half
       perimeter,
       and fills 61% of the channel's rows at the peak cut. The router
       closed both runs only by using the tracks that the adjustments
       hold back, and the final revision adds its traffic at the tail
       memory.
     - Serious, sign-off of both revisions
     - Give the register block and the trigger unit compact regions of
       their own beside the queue memories (about 120 x 400 um for the
       register block at 65%), so that their own wires stay within a few
       rows and off the tail memory's cut. Hold every strip to its usable
       tracks on each routed run.

       Fix: no change. The strips stay at 120 um; the router closes every run
       of the outline without a violation, and the register block and trigger
       unit stay unfenced.
     - ``scripts/route_traffic.py`` on every routed run, failing above
       100% of the usable tracks, and the final revision's global route

       Covered by: the router's violation count in CI and sign-off's routing
       on runs 049 and 050. The strips' use of their tracks is not held by a
       check (open).
   * - P3
     - A street is sized between its macros as growth x logic / (0.76 x
       column width), but its rows start 4 um inside each macro and come
       in whole rows. B3 is 193.2 um high and has 48 rows (142,336 um2, 6%
       less), so the planned 76% is 80.9% of its rows. At this density
       routing and repair grew the lane streets' logic by 1.19 to 1.27.
       After the ECO stage B3 holds 86.2% on run 040 (564 hold cells, 244
       before that stage) and 84.1% on run 041, and 40 of its 171 bins are
       above 95% on run 040. B3 alone had 1,642 gcell edges of horizontal
       overflow in run 040's global route. The next repair pass has 14% of
       B3's rows.
     - Serious, sign-off margin
     - Size and check streets on their row area. The locked die goal
       leaves no height for taller lane streets (eight rows more in
       column B add about 87,000 um2, and the die is 5,410 um2 under the
       goal), so the floorplan check holds each street's
       row density to absolute limits at placement and after the ECO
       stage, and the ECO stage reports its cells per street.

       Fix: no change to the sizing. The symptom that reached sign-off, hold
       cells pushed along a full street far from the SRAM inputs that they
       drive, is repaired in the ECO stage (runs/044-sram-input-slew.rst).
     - Floorplan check on the placed DEF and on the ECO stage's DEF

       Covered by: sign-off's electrical on run 049. Street density on row
       area is not checked (open).
   * - P4
     - The floorplan check still holds each street within 4 points of the
       block's average, which the sizing now breaks on purpose (run 040,
       B3 at 75.8% placed against 53.5%, 84.5% routed against 57.7%). It
       passes only because ``tb/pending`` lists
       ``floorplan_street_density`` with run 039's figures (A1 at 63.3%
       against 38.5%), so a street at any density passes CI. The
       ``floorplan_utilization`` row keeps run 039's 38.5% while run 040
       places at 53.5% and routes at 57.7%. The plan's "Streets" and "As
       built" still describe 62% streets, a 687.6-um tail street and the
       register region.
     - Minor
     - Replace the relative rule with P3's row limits, rewrite both
       pending rows with run 040's figures, and bring the plan's floorplan
       sections to the 57% outline.

       Fix: both pending rows carry run 040's figures (the placement that runs
       044, 047 and 049 repeat), and the plan's "As built" describes the 57%
       outline. The relative rule stays, listed.
     - ``make check-floorplan`` on run 040, and on a copy of its placed
       DEF with one street packed past the limit, which must fail

       Covered by: make check-floorplan on run 049 (OPEN on the two listed
       rows).
   * - P5
     - Run 041's slow skew of 0.508 ns lies wholly in the ungated branch
       (1,682 registers and two macro clock pins). The sequencer, the
       operand tree's branch registers, the trigger unit and the register
       block in channel B-C take the clock at 1.718 to 1.724 ns, lane 5's
       command registers at the top of column A at 2.226 ns. All 20 gated
       branches lie between 1.807 and 2.063 ns. The balancing delays gated
       branches only, so 0.092 ns of the 0.6-ns limit is left for the
       final revision, whose column C and unfenced units move. It also
       takes a branch's earliest sink among the macro clock pins, which
       the plan clocks early on purpose ("SRAM hold"). On run 041 that
       pin is the earliest sink of 11 of the 16 lane branches, and a
       branch of macros alone would be delayed to within 0.25 ns of the
       latest register.
     - Minor, final revision's risk
     - Balance the ungated branch as well, by delaying its early leaf
       buffers to the same target, and leave macro clock pins out of a
       branch's earliest sink.

       Fix: balancing the free tree's leaves too was tried (run 043): skew
       0.575 ns, but insertion rose to 2.576 ns and a vector buffer read
       closed at +0.028 ns, so it was not taken. The final revision splits
       long tree nets and balances to within 0.45 ns (eco/final.mk). Macro
       clock pins still count as a branch's earliest sink (open).
     - ``make check-clock-tree`` on the final revision's routed run, and a
       report of every branch's spread, the ungated one included, at the
       clock tree stage

       Covered by: make check-clock-tree on runs 049 and 050.
   * - P6
     - ``REGISTER_COLUMN = A`` plans the APB pins over lane 5's macro,
       which now stands at the core's north edge, so the pins move to the
       nearest open spans. ``pclk``, ``presetn``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite`` and ``apb_paddr`` go to the
       converter band (x 29 to 224 um), the write and read data,
       ``apb_pready`` and ``apb_pslverr`` to channel A-B (x 1,031 to
       1,133 um). ``laser_trig`` lands at x 19.7 um and ``core_clk`` at
       x 1,134 um instead of the middle (1,442 um). The register block
       stands in channel B-C, about 1,800 um east of the address pins, and
       the trigger unit beside it (sign-off's slack from ``laser_trig`` to
       its first stage, 0.582 ns against a 3-ns bound on run 040). The
       final revision keeps these positions.
     - Minor
     - Plan the north pins onto open spans: APB at the top of channel
       B-C over the register block, ``laser_trig`` beside the trigger
       unit, the clock in the channel nearest the middle. Hold each pin
       group to its planned span in the floorplan check.

       Fix: no change; the pins are frozen with the base. The APB runs at 20
       ns and its paths close with margin.
     - Floorplan check, pin positions by group

       Covered by: sign-off's slack and sdc on runs 049 and 050. The pin
       groups' spans are not checked (open).
   * - P7
     - Street A2's region also spans the whole converter band, because
       the converter is named at the window memory, and the vector
       buffer's logic shares that group. On run 041, 31,000 of its
       39,500 um2 stand in the band north of its macro, with registers up
       to 1,237 um from street A2 (``u_vecbuf.written[0][118]``). Sign-off
       reads 0.244 ns of setup slack from ``u_seq.vec_read_index[1]`` in
       channel A-B to ``u_vecbuf.read_written`` at x 187 um, y 1,584 um, a
       one-cycle path of 1.4 mm. Run 039 was placed alike.
     - Minor
     - Give the band's box to the converter's cells alone, and fence the
       vector buffer's logic to street A2.

       Fix: no change in the base, which closes the path at +0.24 ns. In the
       final revision the same spread gave -0.55 ns from u_seq.vec_read_half
       to u_vecbuf.read_written (run 048), closed by the clock balance of
       eco/final.mk rather than by fencing the vector buffer (open).
     - Floorplan check, each named unit within reach of its street, and
       sign-off's ``slack`` on the next run

       Covered by: sign-off's slack on runs 049 and 050.
   * - P8
     - Run with ``OUTLINE_DEF`` on run 040's netlist and routed DEF, the
       floorplan keeps all 449 pins exactly, and it fails as it should on
       a DEF without ``apb_pslverr`` (448 pins for 449 signal ports) and
       on a renamed pin (PPL-0061). It does not rebuild run 040's
       floorplan, though. The band becomes the width left over (230.18 um
       against 229.83 um), so every macro moves 0.48 um east. No frozen
       pin is held against the new columns (north and south pins over an
       open span, east pins facing the queue street, P1), and the band is
       not held against the converter's need.
     - Minor
     - Take the columns' x positions from the DEF's macros. Fail when a
       frozen north or south pin falls over a macro at the core's edge,
       when an east pin does not face the queue street, or when the band
       is narrower than the converter needs at the street density.

       Fix: no change: the final revision may move every macro, so its columns
       need not match the base's. Its frozen pins and outline are held by the
       final sign-off's [frozen] table.
     - A frozen-outline floorplan of the base netlist in its own routed
       DEF, which must give the same macro placement and pins, and the two
       faulty DEFs above, which must fail

       Covered by: sign-off's frozen check on run 050.

Late changes
------------

Release 1.1 adds spare cells, one VSS strap in the east band and the
clock roots at their pins (``doc/plan.rst``, "Late changes"). Before they
were built, the working tree was read against the requirements and the
plan, with the trial databases of runs 051 to 053 and the spare cells'
sign-off trial on run 049's database (structure and equivalence pass). The
findings:

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The east band's seven clusters are centred on the band's middle,
       where the new VSS strap stands (x 2,851.08 to 2,853.28 um). On run
       053, 23 spare cells lie under the strap, whose via stacks on every
       rail block Metal2 to Metal4 over 2.2 um, and a metal-only change
       may use only Metal2 to Metal5.
     - Medium
     - No change in this release. The spares under the strap keep their
       Metal1 pins, which the router reached (0 violations), and each of
       them has a twin in the channel B-C clusters within 150 um of the
       same registers.
     - Open: a check that no spare stands under a TopMetal1 strap.
   * - L2
     - The ``pclk`` root now stands at its pin and drives 1,746 um of wire
       to the next level, over three times the flow's 500 um wire limit,
       which clock nets do not get.
     - Medium
     - No change. The root is a 16x buffer and the APB domain runs at
       20 ns. Sign-off's clock slew bar and ``clocks`` check pass, and the
       APB arcs of the views agree with the netlist within 0.003 ns.
     - ``make check-views`` and sign-off's ``clocks`` on runs 064 and 062.
   * - L3
     - As sinks of the tree builder, the 166 spare flip-flops cost
       insertion delay: the tree came out one level deeper.
     - Medium
     - The clock tree stage takes the spares off the clock before the
       builder and puts each on the nearest free-running leaf with room
       for it, leaves take at most 7 registers so that one nearby has
       room, and the ECO stage balances the branches again on the
       extraction (``runs/056-spares-on-the-leaves.rst``).
     - ``make check-clock-tree`` on runs 064 and 062: 0.467 ns and
       0.493 ns of skew at slow, 2.737 ns and 2.861 ns of insertion.
   * - L4
     - The plan forbids Metal1 in a metal-only change, yet short tie
       wires inside a cluster are likely laid on Metal1, and the change
       sequence has never been run on the block.
     - Medium
     - No change in this release. A change may take another spare of the
       kind within reach, and the plan says that the sequence has not been
       run.
     - Closed in release 1.2. The eco1 change ran the sequence on the
       final revision's layout: 8 tie and reset nets had Metal1 on a freed
       pin, and the stage now carries each freed pin's Metal1 stub to its
       new net, so that Metal1's mask stays as it was (runs 065 to 068,
       ``make check-metal-mask``).
   * - L5
     - Spare coverage is reported only at placement, and an over-distance
       spare does not fail it.
     - Low
     - No change. The report stands in the place stage's reports, and
       later stages move spares only by legalization.
     - Open.
   * - L6
     - A spare flip-flop that is put to use stays outside every scan chain.
     - Low
     - No change: a used spare is a late change, which the plan's
       "Late changes" section lists as outside the chains. Scan-type
       spares would keep full scan, at about 30% more flop area.
     - Closed in release 1.2. A used spare flop joins the chain of a
       register beside it through a spare MUX2 (eco1: chain 6, 745 flops,
       ahead of ``u_regs.run``), and the shift simulation passes on the
       traced chains (run 068).
   * - L7
     - The routing stage's comment blames the strap's via stacks for run
       051's congestion, which lay in the lane streets, far from the band.
     - Low
     - The comment says that the stacks moved the placement, which then
       overflowed. Run 054 (the strap in the grid stage with the spares
       ahead of the incremental placement) routed clean, so the placer's
       result swings on small changes of its input
       (``runs/053-timed-as-signed-off.rst``).
     - Runs 051 and 054.
   * - L8
     - The integration notes describe three VSS pieces at the east edge,
       which the strap replaces, so the VSS pin differs from release 1.0's
       abstract.
     - Low
     - The integration notes give the new strap and say that the VSS pin
       changed from release 1.0.
     - ``make check-supply-pins RUN=final`` on run 062 against run 064.

Metal-only change eco1
----------------------

The eco1 change (``eco/eco1-rtl.patch`` and the gate-level list
``eco/eco1-netlist.txt``, 22 spare cells) was read against the interface
note's "Eco1 revision", the plan's "Late changes" and rows L1 to L8. The
cases were worked on run 062, the final revision's signed-off layout: its
routed DEF and netlist, the whole sign-off's timing at both corners, and the
kit's LEF and Liberty. The change has not been applied to the database, so
nothing below was routed, extracted or signed off.

- Spare counts use each cell's target. That is the centre of the existing
  pins that it joins, the ``at=`` point for a repeater, and the register
  block near ``u_regs.run`` (x 1,105, y 1,165 um) for the flip-flop and its
  four gates. Each cell takes the nearest usable spare left by the cells
  before it in the list.
- A spare is usable when every input that the change frees is free of
  Metal1 wire (E2) and it does not overlap a supply via stack on Metal2 to
  Metal4. Of the 1,476 spares, 234 overlap one.
- Delays are estimates from the kit's NLDM tables and a wire model fitted
  on 40 routed nets of run 062's extraction. That gives 0.210 fF/um at slow,
  0.165 fF/um at fast and 1.07 ohm/um with vias. No derate is applied.
- The functional checks are random simulations of run 062's netlist with
  the change applied, 2,048 vectors each. They compare each changed
  register's data input with the RTL and every other one with run 062's
  netlist. They are not proofs.

The review came before the layout. The last column gives what the layout
and its checks showed afterwards (runs 065 to 068,
``runs/065-metal-change-eco1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - MUX2 runs short at the read-back. On 131 of the 164 spare MUX2
       cells the router joined ``A0`` and ``A1`` with a Metal1 wire on their
       tie net, and 30 overlap a supply via stack. Near the read-back flops
       (x 1,952 to 1,984, y 1,391 to 1,402 um) 2 spare MUX2 lie within
       150 um and 12 within 300 um, but only 1 and 3 of them are usable.
       The change needs three MUX2 there, so ``config_bit_8`` and
       ``config_bit_9`` take MUX2 cells 177 and 205 um away. Each
       ``o21ai_1`` that drives a data input then also drives a further 360
       to 410 um of wire, which adds an estimated 1.45 and 1.60 ns at slow.
       Sign-off's setup slack is +1.561 ns on ``response_rdata[8]`` and
       +1.672 ns on ``response_rdata[9]``, so about 0.1 ns would be left,
       before derates. Every other cell finds a usable spare of its kind
       within 150 um of its target (see the table below).
     - Serious
     - Change ``eco/eco1-netlist.txt``. ``ctrl_bit_2`` keeps the one
       usable MUX2 at the read-back. Bits 8 and 9 are built from the read-back
       cluster's spare inverters and AND-OR cells, each AND-OR used as a
       NOR2 with ``A1`` and ``A2`` on one net. AND-OR cells whose ``A1``
       and ``A2`` are joined on Metal1 also suit this use. Bit 8 becomes
       ``config_hold_8`` (inverter of the old data net) and
       ``config_bit_8`` (AND-OR with ``A1=A2=eco1_config_read`` and
       ``B1`` on that inverter). Bit 9 becomes ``config_set_9`` (AND-OR with
       ``A1=A2=eco1_config_read`` and ``B1`` on the old data net) and
       ``config_bit_9`` (inverter). The change then has 24 cells, and each
       data path grows by an estimated 0.29 ns at slow.
     - Random simulation of the list changed this way agrees with the
       intended function on bits 2, 8 and 9 and changes no other register's
       data input. A copy without bit 9's inverter fails it. On the layout
       the data inputs of bits 8 and 9 could not be freed without Metal1,
       so the gates moved one earlier, to the drivers' ``A2`` inputs, and
       sit beside the read data: +1.033 and +0.972 ns at slow (run 068;
       -0.530 ns with the gates 230 um away, run 065)
   * - E2
     - A tie connection that cannot be freed without Metal1. Run 062 has
       492 tie nets. They run on Metal2 and Metal3 (top layer Metal3 on 375,
       Metal4 on 71, Metal2 on 46) and reach the spares' inputs through
       Via1, and 381 of them also carry Metal1 wire or patches. Of the 3,198
       spare inputs, 2,295 have a Via1 on the pin and 145 reach a Via1
       through a Metal1 stub that touches no other pin. The other 758
       share Metal1 wire with another pin of their tie net:
       ``A0`` with ``A1`` on 131 MUX2 cells, ``A1`` with ``A2`` on 118
       AND-OR cells, and pins of neighbouring cells (82 AND-OR and 26 NAND2
       pairs). Within 300 um of the register block, the read-back and the
       tail, a Metal1-bound input is found on 0 of 34 flip-flops, 0 of 51
       inverters, 0 of 18 buffers, 8 of 51 NAND2, 1 of 34 NOR2, 33 of 86
       AND-OR and 23 of 35 MUX2 cells. On 209 pins the Via1's Metal1 pad
       extends beyond the pin, so removing that via would change Metal1
       too. The plan's fourth step also removes the whole wire of every
       net that the change touches. The 25 function nets that this change
       touches hold 47 Metal1 wires and patches, and the 21 tie nets of the
       spares taken in the table below hold 30 more. The router cannot lay
       them again below Metal2.
     - Medium
     - No change to the list beyond E1. The change picks no spare whose
       freed input shares Metal1 with another pin. It cuts only the
       branches that lead to the freed or moved pins, and keeps an existing
       Via1 on a freed pin. Every other wire stays as it is. The plan's
       "Metal-only changes" must say this in place of removing whole
       wires.
     - The stage carries a freed pin's Metal1 stub and Via1 to its new
       net instead of leaving them, and lays again the upper wiring of a
       net whose wire runs through such a via. ``make check-metal-mask``
       finds Metal1's mask equal to run 062's, and the ``[frozen]`` table
       finds only the change's new Via1 and one removed inside its pin
       (run 068)
   * - E3
     - The ``slow`` enable's long wire. The flip-flop (near x 1,097,
       y 1,140 um) drives ``u_regs.slow`` (592 um). It leads through
       repeaters at x 1,620, 1,962 and 2,275 um to ``eco1_slow_1``
       (622 um), ``eco1_slow_2`` (452 um) and ``eco1_slow_3`` (732 um),
       which reach the tail NAND2 cells (x 2,454 to 2,607 um) and the decay
       NAND2 (x 2,140, y 1,283 um). Three of the four nets exceed the flow's
       500-um wire limit. The estimated slew is 0.82 ns at the end of
       ``u_regs.slow``, where a ``dfrbpq_1`` drives 130 fF, and then 0.44,
       0.35 and 0.52 ns at slow. At fast it is 0.29 ns at most. The
       slow-corner estimate is 3.58 ns from the clock to the tail
       registers' data inputs, which leaves about +3.5 ns of setup slack,
       and 2.8 ns to ``response_rdata[2]``. Each new functional path into
       a register passes three or more cells (about 0.4 ns or more at
       fast), against hold requirements below 0.1 ns, so hold is not at
       risk. E6 gives the shift paths. Two nets reach the fanout limit of
       8, ``net40052`` (7 to 8) and ``eco1_tail_hold_1``. ``net13013`` goes
       from 4 to 7 and the others stay at 7 or less. The +0.176-ns
       endpoint is ``response_rdata[18]``, whose path comes from
       ``u_conv.window_cfg_rdata[18]`` and meets no net of the change.
       Bits 2, 8 and 9 stand at +1.640, +1.561 and +1.672 ns, and a MUX2
       within 40 um adds about 0.33 ns.
     - Low
     - None needed for timing. ``net26369`` loses all five of its loads,
       which leaves its ``buf_1`` driving nothing. That is harmless but
       shows in a count of unloaded nets.
     - Run 068: the repeaters took the nearest buffers, and every path
       through ``slow`` keeps more than +0.9 ns of setup and +0.28 ns of
       hold in the flow's timing on its extraction; sign-off's slew and
       capacitance checks on the eco1 layout
   * - E4
     - An antenna on a new wire, where no diode may be added. The metal
       rule allows a ratio of 200 with no diffusion, or about 210 to 240 um
       of 0.2-um wire on a ``buf_2``, ``mux2`` or ``nand2`` input. The
       longest run that a gate may see before it reaches its driver is
       therefore a third to a half of each segment of ``slow``. Those gates
       are the repeaters' ``A``, ``run``'s ``SCD``, the MUX2's ``A0``,
       ``ctrl_slow``'s ``B`` and the four hold NAND2's ``A``. With the
       spares chosen for E1, ``eco1_ctrl_index_n`` (255 um) and
       ``eco1_config_read`` (up to 820 um) are long too, and so are the old
       data nets of bits 8 and 9 (200 to 280 um).
     - Medium
     - The router jumps layers instead. Each long run lies on the highest
       layer of its net and drops to the far gate through a via stack at
       the gate, so it meets the gate in the same layer step that joins
       the driver's diffusion. A violation is rerouted, never mended with
       a diode. E1's fix keeps bits 8 and 9 within the read-back cluster.
     - The stage's antenna check on every touched net: 0 on run 068
       after one metal bridge on a neighbour whose wiring was laid again;
       sign-off's antenna check on the eco1 layout
   * - E5
     - The used flip-flop's reset. ``RESET_B`` goes to the cluster's
       tie-high, and the data input is ``rst_n & (load ? wdata[2] :
       slow)``, where ``load`` is a CTRL write accepted while idle.
       Simulation agrees with ``pxa_regs.sv``. The reset net is
       ``net16146``, which is ``core_rst_n`` in scan mode and the reset
       synchronizer's output otherwise. ``slow`` is therefore 0 from the
       first ``core_clk`` edge of a core reset (at least 21 cycles long)
       in functional and scan capture mode. ``presetn`` leaves it alone,
       as it leaves ``run``. Scan shift takes the scan path whatever the
       reset is, like every other register. In four-state simulation the
       reset NAND2 gives 1 with an unknown ``slow``, so the flop and the
       tail's forced bits read 0 after one edge. Before that first edge
       ``slow`` is unknown, while the unused spares read 0 from power-up.
       The four-state reset check reads only ``STATUS`` and the ports, so
       it never sees bit 2.
     - Low
     - No change to the list. The four-state check reads ``CTRL`` and
       ``CONFIG`` after reset on the eco1 netlist.
     - The bench patch sets ``slow`` before each reset case and expects it
       at 0 after a core reset and at 1 after ``presetn`` alone. The
       four-state check now reads ``CTRL`` and ``CONFIG`` after reset,
       every bit known and at its reset value. ``make reset-check-netlist
       RUN=eco1`` on run 068's routed netlist reads ``CTRL`` 0 and
       ``CONFIG`` ``0x0210`` (``RESET PASS``), and ``make signoff RUN=eco1``
       runs it. ``make test-reset-check RUN=eco1`` cuts the reset input of
       the flop's NAND2 in a copy of that netlist, and the check then fails
       at the ``CTRL`` read with bit 2 unknown (closed)
   * - E6
     - The flip-flop's place in a scan chain. ``u_regs.run`` is in chain 6
       (744 flops, 257th from ``scan_out[6]``). With the spare ahead of it,
       that chain has 745 flops against 743 to 744 in the other core
       chains. The floorplan check traces a chain only from ``Q`` to
       ``SCD`` through buffers and inverters, so it stops at the MUX2's
       ``A1`` and would report chain 6 as open. Its balance rule (at most
       one flop of spread) fails at two. The shift simulation takes chain
       lengths from the chain report, so that report must count the spare
       flop. Hold on the new shift paths is not at risk. The nearest usable
       spare flop (``spare_65_flop_1``) hangs on ``u_regs.run``'s own leaf,
       and sign-off gives 1.0879, 1.0905 and 1.0912 ns at fast for
       ``lane_cfg_wdata[0]``, the spare and ``run``. The estimated hold
       slack is +0.27 ns into the spare and +0.35 ns into ``run``'s
       ``SCD``. ``run``'s ``SCD`` reads +0.369 ns today.
     - Medium
     - Keep chain 6. The eco1 chain trace follows the spare MUX2 from
       ``A1`` to ``X`` and the flop from ``D`` to ``Q``. The eco1 variant
       of the chain check allows a spread of two flops, for this stated
       reason. Chain 7 (743 flops) would keep the balance, but its nearest
       flop lies 128 um away in a lane street on a gated leaf.
     - The eco1 chain report is traced from the netlist
       (``scripts/trace_scan_chains.py``, which gives run 062's report
       line for line) and has chain 6 at 745 flops; the shift simulation
       passes all 16 chains on run 068. The floorplan check is not run on
       eco1, whose floorplan is run 062's
   * - E7
     - Equivalence and test mode. Simulation agrees with the RTL on
       ``slow``, on ``CTRL`` bit 2 and on ``CONFIG`` bits 8 and 9 (0x0210).
       It also agrees on the 24 bits of ``slow_state_recharged[31:8]``
       and on ``slow_decay_valid``, whose reset inputs move onto
       ``rst | !slow``. No other register's data input changes, and in
       scan only ``run``'s ``SCD`` moves. This rests on sampled states. The
       used spare keeps its ``spare_*_flop_*`` name, while the RTL names
       the register ``u_regs.slow``, so a check that pairs registers by
       name finds no partner for it. In scan capture ``slow`` is loaded
       from the chain, and the new gates in the tail and the read-back are
       controlled and observed like the function's.
     - Medium
     - No change to the list. Sign-off's equivalence check of the eco1
       netlist against the eco1 RTL is run early. If it needs the pair,
       the used spare is renamed in the netlist and DEF, which changes no
       mask.
     - The project's equivalence check proves run 068's routed netlist
       equal to the eco1 RTL. The used flop's output net is named
       ``u_regs.slow``, which pairs it by name. Sign-off's ``equiv`` and
       ``rtl`` on run 068
   * - E8
     - What the bench must cover. The working tree's case generator sets
       ``slow`` in every eco1 session, so no bench run has ``slow`` clear.
       The purpose of the change is therefore checked only in the model's
       tests. With ``slow`` clear and nonzero words 128 to 255, a run
       must give the base revision's pixels and leave those words as
       written. The bench must also cover these cases:

       - ``slow`` written while idle, together with ``run`` and with
         ``clear``
       - a write ignored in a run and while the engine finishes after
         ``run`` is cleared
       - a refused CTRL write, which changes nothing
       - ``slow`` changed between two runs while the tail state is kept
       - the read-back of bit 2 and ``CONFIG`` as 0x0210
       - the reset cases and the shift through the lengthened chain
     - Medium
     - One eco1 session runs with ``slow`` clear and nonzero words 128 to
       255. It is checked against the base model's pixels, and its words
       128 to 255 are read back after the run. A second session changes
       ``slow`` between runs. The bench patch already carries the reset
       cases and ``CONFIG``.
     - The committed eco1 cases do run ``slow`` clear: case 21 of
       ``+test=apb`` and case 22 of ``+test=limits``, with words 128 to 255
       at 0xFFFFFFFF, checked against the base model's pixels and read back
       (``doc/verification.rst``). The generator this row was read from
       was an earlier draft. Sign-off's bench and gate-level runs on run
       068

Spares within reach of each cell (E1). A spare is counted when no earlier
cell of the list has taken it. Usable spares exclude those with a freed
input on Metal1 wire and those over a supply via stack. The last column
gives the distance to the spare that the change would take.

.. list-table::
   :header-rows: 1
   :widths: 20 12 22 22 14

   * - Cell
     - Kind
     - Free within 150/300/500 um
     - Usable within 150/300/500 um
     - Taken at (um)
   * - ``slow_load``
     - NOR2
     - 4 / 10 / 22
     - 2 / 6 / 16
     - 123
   * - ``slow_next``
     - MUX2
     - 2 / 8 / 22
     - 2 / 3 / 5
     - 53
   * - ``slow_reset``
     - NAND2
     - 4 / 13 / 33
     - 4 / 9 / 22
     - 48
   * - ``slow_data``
     - Inverter
     - 3 / 15 / 31
     - 3 / 12 / 26
     - 43
   * - ``slow_scan``
     - MUX2
     - 2 / 9 / 19
     - 2 / 2 / 4
     - 37
   * - ``slow``
     - Flip-flop
     - 4 / 10 / 20
     - 1 / 5 / 11
     - 27
   * - ``slow_repeat_1``
     - Buffer
     - 1 / 3 / 11
     - 1 / 2 / 9
     - 137
   * - ``slow_repeat_2``
     - Buffer
     - 1 / 6 / 12
     - 1 / 6 / 12
     - 92
   * - ``slow_repeat_3``
     - Buffer
     - 2 / 6 / 12
     - 2 / 6 / 12
     - 109
   * - ``ctrl_index``
     - NAND2
     - 3 / 13 / 40
     - 3 / 12 / 31
     - 45
   * - ``ctrl_slow``
     - NAND2
     - 6 / 19 / 41
     - 6 / 16 / 32
     - 79
   * - ``ctrl_read``
     - NOR2
     - 2 / 14 / 27
     - 2 / 8 / 20
     - 47
   * - ``ctrl_bit_2``
     - MUX2
     - 2 / 12 / 26
     - 1 / 3 / 6
     - 37
   * - ``config_index``
     - NAND2
     - 2 / 11 / 39
     - 2 / 10 / 30
     - 52
   * - ``config_read``
     - NOR2
     - 3 / 7 / 25
     - 2 / 4 / 18
     - 120
   * - ``config_bit_8``
     - MUX2
     - 1 / 11 / 25
     - 0 / 2 / 5
     - 177
   * - ``config_bit_9``
     - MUX2
     - 1 / 10 / 24
     - 0 / 1 / 4
     - 205
   * - ``tail_hold_1``
     - NAND2
     - 6 / 18 / 36
     - 6 / 15 / 29
     - 49
   * - ``tail_hold_2``
     - NAND2
     - 5 / 18 / 36
     - 5 / 15 / 29
     - 66
   * - ``tail_hold_3``
     - NAND2
     - 4 / 17 / 36
     - 4 / 14 / 28
     - 70
   * - ``tail_hold_n``
     - Inverter
     - 6 / 18 / 39
     - 5 / 16 / 34
     - 74
   * - ``decay_hold``
     - NAND2
     - 6 / 15 / 38
     - 6 / 14 / 29
     - 56

Power recovery (lp revision)
----------------------------

The lp revision's plan (the design plan's "Power recovery" and the sections
it leans on) was read with run 068's power table, the interface note and
the RTL change as it stood, applied on the eco1 sources in a copy of our
own. The leaf buffer step of the clock tree stage and the spare clearance
were read. The cases were worked on run 068's signed-off layout: its routed
netlist and DEF, its typical extraction, its ECO-stage timing reports and
the kit's Liberty. Two trial clock tree stages on the eco1 RTL were read
from their reports: run lp-069 with 8x leaves and lp-070 with 4x leaves.
Nothing was laid out, routed, simulated or signed off for this review, and
the bench was not run on the lp RTL.

- Slews are estimates. A leaf's load is its net's capacitance in run 068's
  typical extraction plus its clock pins. The driver's slew comes from the
  kit's tables, and a pin's slew adds ln 9 times the wire's Elmore delay in
  quadrature. On run 068's own cells this reads 159 ps at
  ``spare_49_flop_*``, which sign-off passed at 150 ps, so the estimate
  runs about 6% high.
- Which registers lp takes off the free-running tree was found by matching
  the RTL change's register groups to run 068's register names.
- Enable rates for the sustained case are the schedule's: 1,024 element
  cycles and 256 matrix reads a push, every 1,690 cycles. The workload's
  rates are the table's.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - Id
     - Case
     - Finding
     - Fix, or reason for none
     - Covered by
   * - W1
     - Shift-mode hold across the new gates. The ten thinnest hold paths
       of run 068 at the fast corner (+0.028 to +0.046 ns, the margin the
       plan keeps) all run in shift mode from a register behind a lane's
       gate into a free-running distribution register beside it. The
       thinnest is ``g_lane[14].u_lane.readback_out[2]`` (clock 1.028 ns)
       to ``g_lane[15].operand[10]`` (clock 1.239 ns) on its scan input,
       0.211 ns of skew against a 2 ps wire. lp moves the capture end of
       all ten behind new gates (``u_operand_gate``, ``u_command_gate``),
       and the launch end of two behind ``u_readback_gate``. A
       ``sg13g2_slgcp_1`` adds 94 to 152 ps at the fast corner (10 to
       40 fF), three to five times the margin, and the balancing step only
       delays early branches, never advances late ones.
     - Fault, serious: the plan keeps the margin, but no step holds it,
       and the sign of the change is not known before the tree is built.
     - Read the fast-corner hold of both modes after the clock tree and
       after the ECO stage against +0.028 ns, and repair shift-mode hold
       on the scan inputs, where no functional path is slowed. Stitching
       the chains so that registers behind one gate stand together would
       take most such boundaries out.
     - Run 079: the ECO stage repaired hold in both modes at the fast
       corner to a margin of 0.04 ns (``ECO_HOLD_MARGIN`` for lp); sign-
       off reads +0.034 ns in both modes at the fast corner, against
       eco1's +0.028 ns (``runs/069-power-recovery.rst``)
   * - W2
     - A 4x leaf with a long spare wire. The leaf step resizes leaves
       before the spare flip-flops join them, and nothing sizes a leaf
       again afterwards. On run 068's extraction, driving every leaf with
       ``sg13g2_buf_4`` puts 9 clock pins on 2 leaves over sign-off's
       150 ps at the typical corner: 229 ps at ``spare_49_flop_0`` and
       ``_1`` (leaf 225, 0.161 pF, now a 16x), and 177 ps at
       ``u_mac.g_lane[15].operand[2]`` on the same leaf. Less 6% that is
       still 216 and 167 ps. A 4x reaches 150 ps at the driver alone at
       about 0.136 pF (typical), which a leaf of 7 registers reaches with
       about 600 um of spare wire. Run 062 had spare wires up to 1,114 um,
       and run 060 failed ``clocks`` at 207 ps with 8x leaves.
     - Fault, serious
     - Size each leaf after the spares join it, from its load: keep the
       8x (or 16x) where a 4x would give more than about 120 ps at the
       typical corner (about 0.1 pF). On run 068 that keeps 2 of 1,778
       leaves, so the saving is nearly all kept.
     - Run 079: a 4x leaf whose pins span more than 250 um once the
       spares have joined takes its cell back (``CLOCK_LEAF_REACH``);
       none did, since the spares join the nearest leaf of any branch
       (W3). Sign-off's ``clocks`` check passes on run 079
   * - W3
     - Room for the spare flip-flops on the free-running tree. The RTL
       change takes 1,584 of run 068's 1,684 free-running function
       registers behind gates. The 100 left (sequencer and result-chain
       control, synchronizers, the register block's state) make about
       20 leaves of at most 7 registers within 100 um, which leaves room
       for about 60 of the 164 spare flip-flops at 8 loads a leaf. The
       clock tree stage then stops with "no free-running clock leaf with
       room". If the builder makes more leaves, the distance from each
       spare to the nearest free-running register on run 068's placement
       goes from a median of 82 um and a maximum of 522 um to 420 um and
       1,433 um, with 70 spares beyond 500 um and 14 beyond 1,000 um,
       which a 4x leaf cannot drive within 150 ps (W2). The lane streets
       keep no free-running register at all. Runs lp-069 and lp-070 placed
       all 164 spares on 356 free-running leaves because they carry the
       eco1 RTL.
     - Fault, serious: the plan's "spares kept on free-running leaves" and
       its RTL gates cannot both stand.
     - Give the spare flip-flops leaves of their own: in each region, a
       buffer from the nearest free-running net above the leaves drives
       the region's spares, sized to its wire. The other way is the
       measure the plan turned down: spare flops behind a gate per region
       whose enable is tied low, which a metal change ties high. It saves
       the 1.14 mW too, for about 83 gate clock pins on the tree. The
       plan's "Spare cells" and "Clock of the spare flip-flops" then say
       which.
     - Run 072 on: the spare flip-flops join the nearest leaf of any
       branch (``SPARE_FLOP_LEAVES = any``), 164 spares on 1,782 leaves;
       the plan's spare sections say which clock a used spare takes
   * - W4
     - A downsized cell against fast hold or slew. The 4x leaves are sized
       in the clock tree stage, before routing, and the ECO stage repairs
       hold on the extraction afterwards, so they are not the downsizing
       after routing that the plan turns down. On the eco1 RTL the trial
       with 4x leaves did not thin fast hold at the clock tree stage
       (lp-069 with 8x: -0.009 ns, lp-070 with 4x: +0.015 ns). Its
       latest sink there was a spare, ``spare_60_flop_1`` at 2.82 ns
       (2.76 ns with 8x).
     - Holds for hold. The slew side is W2.
     - None needed beyond W1 and W2.
     - Run 079: no downsizing after routing; the 4x leaves are sized
       before routing and the ECO stage repairs hold after it (sign-off
       hold +0.034 ns at fast)
   * - W5
     - Function of the new gates at reset, at ``clear``, during a held
       push, on a ``CTRL`` write in a run and in scan mode. Every gate's
       enable holds ``!rst_n`` (all the reset branches are synchronous),
       and each holds its group's whole load condition: ``clear_start``
       or ``clear_active`` for the clear counter, and ``clear_active``
       reaches the command stages through ``command_valid_in``.
       ``entry_valid`` keeps the sequencer's queue clocked while a close
       pass holds a push, so ``PUSH_CYCLES`` still counts. ``run`` and
       ``clear_start`` keep the free clock, ``run_set`` opens the
       counters' gate, and a ``BASELINE`` or ``PEAK_THRESHOLD`` write
       opens its own. Every test enable is ``scan_en``. In capture
       (``scan_mode`` high, ``scan_en`` low) the gates follow their
       functional enables with the reset port bypassed, as the lane gates
       already did. The event registers hold zeros whenever their valid
       bits are clear, so gating their zero load changes nothing. The
       registers that hold a stale word (``element_value``,
       ``element_group``, the tree's ``operand`` and ``command_word``) are
       read only under their valid bits, and no port or register reads
       them. No enable comes from ``pclk`` or ``laser_trig``: the access
       capture opens on ``request_seen`` and the trigger delay on
       ``trigger_edge``, both behind synchronizers. Every gated group has
       at least 8 bits.
     - Holds (read, not simulated)
     - None needed. The locked bench and the equivalence check of the
       groups that load exactly as before stand for the rest.
     - The locked eco1 bench passes 16 of 16 on lp's RTL and in sign-
       off's gate-level runs on run 079; the four-state reset check reads
       CTRL and CONFIG on lp's RTL and routed netlist; ``make check-lp-
       rtl`` proves five units equal to eco1's; the scan shift passes
       through all 16 chains of run 079
   * - W6
     - The workload against the sustained case. The workload is 84,074
       cycles with 24 pushes, so for about half of it no push runs. Its
       enable rates flatter the gates on the distribution tree. The saving
       of clock-pin power, workload against pushes back to back:
       operand stages (520 registers, 3.1 mW free-running, open 29% and
       61%) 2.2 and 1.2 mW, command stages (200 registers, 1.0 mW, open
       15% and 30%) 0.8 and 0.7 mW, element registers 0.2 and 0.1 mW,
       the sequencer's queue (open about a third of the workload, nearly
       always when pushes run back to back) 0.1 and 0 mW, the trigger's
       hold-off counter (counting 6,760 cycles after each trigger) near
       0 when triggers come four pushes apart. Masks, counters, register
       block and pixel events save about the same in both (3.7 mW). The
       lanes' own read-back and hold gates (W7) save 1.4 mW on the
       workload and 2.9 mW back to back, because the lane gates stay open
       twice as long. In all, about 8.5 mW in both cases, but back to back
       of a larger total.
     - Fault, low: the plan gives the workload's saving alone. The queue
       and hold-off gates pay only on the workload. The 54.6 mW goal is
       on the workload, which this does not change.
     - The plan gives both figures for each measure.
     - doc/plan.rst, "Power recovery", gives both figures for the
       distribution stages and the lane sub-gates
   * - W7
     - Measures that the plan's table does not list. The RTL change adds
       89 gates to the 20, and 32 of them (``u_readback_gate`` and
       ``u_hold_gate`` in each lane) gate 896 registers that the lane's
       gate already gates. That is the sub-gate measure that the plan
       held back for the converter. It is also the kind of new clock gate
       that the table records as not taken, and it is not in the
       1,684-register row.
     - Fault, low
     - The plan's table lists the lane sub-gates with their prediction
       (1.4 mW on the workload) and says why they are taken when the
       converter's are not.
     - doc/plan.rst, "Power recovery", lists the lane sub-gates as a
       measure with its reason
   * - W8
     - The leaf prediction counts a part twice. The RTL measure counts
       about 1 mW of leaves that stop with the new gates, and the 4x
       measure halves all 8.8 mW of run 068's leaf power, those leaves
       included.
     - Fault, low: about 0.5 mW counted in both measures.
     - Predict the 4x saving on the leaves' power after gating.
     - doc/plan.rst, "Power recovery", predicts about 13 mW for the two
       measures together; sign-off measured 16.8 mW on run 079 (60.67 to
       43.83 mW)

What we could not settle: the fast-corner hold and skew of the tree with
about 109 gates (W1), which only a clock tree run on the lp RTL shows, and
the slews on that layout, since the spare wires depend on how W3 is fixed.

8-lane derivative (level pxa8)
------------------------------

The derivative's plan (the design plan's "8-lane derivative") was read
with the requirements, the interface note and lp's RTL, before the
derivative's RTL and layout existed. The RTL cases were worked by hand on
lp's RTL with the changes that the plan describes, and the outline by
repeating the floorplan stage's street sizing on lp's synthesized unit
areas. Nothing was synthesized, simulated or laid out for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - Id
     - Case
     - Finding
     - Fix, or reason for none
     - Covered by
   * - D1
     - The outline. Streets sized at 76% give lane pairs of 338 um, and
       column C (lane 7, the queue pair, and the tail pair with a 408-um
       street for 204,000 um2 of tail and pixel logic) needs 1,594 um
       against 1,393 and 1,374 for columns A and B. The core is then about
       2,885 x 1,599 um, every lane street of A and B is padded, and the
       routed utilization comes to about 50%. No arrangement of the
       eleven pairs in three columns does better than 1,581 um.
     - Serious
     - Column C's streets take channel B-C and the east band beside them
       into their region and are sized on that width (``WIDE_STREETS``).
       Column C needs 1,486 um, and the planned utilization is 56.7%
     - Run 086: 54.3% routed (``make check-utilization``), with channels
       of 150 um that global routing needed (run 082). The difference to
       57% stays open (``pxa8_outline``)
   * - D2
     - The trigger hold-off counter is 13 bits in lp, and 8,320 needs 14.
       With the constant alone changed it truncates to 128, and a trigger
       1,100 cycles after an accepted one is accepted
     - Serious
     - Counter and constant are 14 bits
     - Bench case 23: triggers at 8,319 (ignored, placed so that accepting
       it moves a push), 8,320 and 8,321
   * - D3
     - The plan's operand branches paired lanes 2 with 6 and 3 with 7,
       about 2,110 um apart, against 904 and 932 um for the 16-lane
       block's pairs, which stand side by side (A4 with B4, B1 with C1)
     - Minor
     - Branches by street as in the 16-lane block: A1 and A3 (lanes 0, 1),
       A4 and B4 (2, 3), B3 and B2 (4, 5), B1 and C1 (6, 7)
     - Run 086: the operand stages meet setup at slow after routing
   * - D4
     - The matrix clear writes 256 words a lane, and a lane now holds 512
       with one macro enabled a cycle. Kept at 256, rows 64 to 127 would
       not be cleared
     - Minor
     - The clear counts 512 words in 9 bits, one macro a cycle
     - Bench ``apb`` and case 23 (rows 64 to 71 and 127 read back after
       clears)
   * - D5
     - A macro select loaded beside the address register, which reloads
       every cycle, holds the last host access's bit when the read data is
       captured, so groups 8 to 15 would read the low macro
     - Minor
     - The select is registered with the read (``read_high``), one cycle
       after the address, and steers the capture multiplexer
     - Every bench run (groups 8 to 15 use rows 64 to 127)
   * - D6
     - After a break in pushes a stand-alone close pass can hold a push by
       up to 511 cycles: ``PUSH_CYCLES`` reaches about 2,293 at markers at
       the period after the break, 2,561 at most, and the pushes after it
       stay late for up to seven periods while the backlog drains by 31
       cycles a push. At the push period no pass can start, because the
       tail finishes a push after the next marker
     - Minor
     - None in this release: the workload's sustained figure is 2,049,
       under the 2,080-cycle goal. The interface note gives both bounds,
       and the open-item list names the held push
     - Bench ``spacing`` and ``limits`` (held pushes read 2,104), the
       workload's ``FIGURE push_cycles``
   * - D7
     - Back to back, the sequencer has 31 cycles to spare, and a push cut
       by the next marker about 17 at the vector buffer, so a marker 19
       cycles early after a cut push is refused and counted in
       ``OVERRUNS``
     - Minor
     - The interface note's 8-lane section gives the push period and the
       bounds that follow from it
     - Bench ``cut`` and case 23 (17 pushes of exactly 2,080 cycles)
   * - D8
     - The interface note and the plan gave only 16-lane figures
     - Minor
     - The interface note's "8-lane derivative" and the plan's section of
       the same name give them
     - The derivative's bench, written from that section
   * - D9
     - A ``MIN_STREET`` of 100 um leaves the vector buffer's street under
       the 160 um that the 16-lane plan kept for the operand tree and the
       converter's traffic
     - Minor
     - None: the street holds 31,000 um2 of cells, about a third of what
       its height takes at 76%, and the operand tree has half the lanes
       to reach. Column A's spare height makes it 133.6 um
     - Runs 083 to 086: global routing leaves no gcell edge short; the
       streets of column A are 127.6 um high
   * - D10
     - The 2.8 ns insertion aim had no derivation. The die is about 150 um
       lower than the 16-lane block's, worth tens of picoseconds on the
       trunk, and lp's 2.977 ns comes from its gated branches and the ECO
       stage's balancing, which the derivative keeps
     - Minor
     - The bound stays 3.0 ns. The figure is measured and reported
     - ``make check-clock-tree`` on run 086: 2.579 ns and 0.536 ns at
       slow, 1.079 ns and 0.198 ns at fast
   * - D11
     - The ``apb`` case reads back no word of a high macro for lanes 1 to
       6
     - Minor
     - Case 23 of the derivative's ``apb`` run reads back every word of
       rows 64 to 71 (the high macro of every lane) and row 127
     - Bench ``apb``

Re-spin of the 8-lane derivative (release 1.5)
----------------------------------------------

The re-spin's plan (the design plan's "Re-spin for area (release 1.5)")
was read with the interface note's "8-lane derivative", the derivative's
RTL as patched and the flow's floorplan, street and channel settings for
it. The cases were worked on run 086's placed and routed layout (its DEF,
timing reports, clock tree figures and routed traffic tables) and on the
re-spin's floorplan report and placement (its DEF, timing summary and
spare report). Street areas, the spare cluster grid and the distances
between registers were recomputed from the DEFs with small scripts, and the
recomputed grid gives the cluster counts that both runs' placement logs
print. Nothing was synthesized, simulated, laid out or signed off for the
review beyond reading these runs. The bench and the four-state reset check
were not run on the re-spin's RTL, and the re-spin's later stages were not
read.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - Id
     - Case
     - Finding
     - Fix, or reason for none
     - Covered by
   * - G1
     - Column heights. The plan's table adds up. Column A needs 968.43 um of
       macros, 423.9 um of streets at 76% and 24 um of gaps (1,416.3 um), B
       950.24, 415.1 and 24 um (1,389.3 um) and C 932.85, 509.2 and 16 um
       (1,458.0 um), and 386 rows and one more give the core's 1,462.86 um.
       The floorplan report pads each street of A by 10.4 um (41.7 um in all,
       where the plan says 42.6 and 10.6 um) and each of B by 17.2 um
       (68.7 um). The padded lane streets are still lower than run 086's (A
       112.6 to 123.0 um against 124.1 um, B 119.7 to 123.4 um against 128.6
       and 128.7 um). The die is 4,383,571 um2, not 4,383,631, and the core is
       30.2 um lower than run 086's 1,493.10 um. The plan's 26.5 um compares
       run 086's row span of 1,489.3 um.
     - Minor
     - Correct the design plan's figures (41.7 um, 10.4 um, 4,383,571 um2,
       30.2 um). The sizing itself stands.
     - The plan's figures were corrected (41.7 um, 4,383,571 um2). Run 100
       drew that outline and overflowed global routing (1,367 gcell edges
       short), so the layout of record keeps release 1.4's outline (run 105,
       runs/100-pxa8-respin.rst)
   * - G2
     - Lane 7's street. At 85 um between its macros the street has rows over
       77 um inside the 4-um halos (20 rows) across 972.5 um. Run 086's
       59,402 um2 is 71.9% of 85 x 972.5 um (the plan's 72%) but 80.8% of
       those rows. The re-spin's placement puts 57,169 um2 in the region,
       76.3% of its area between the halos, and 45,567 um2 within the macros'
       width, 75.4% by the floorplan check's measure. On that measure
       run 081's 100-um street stood at 81.7% when the clock tree stage could
       not legalize nine tree buffers of lane 7's gates, and run 086's at
       63.1%. Routing added 4% to the cells of run 086's street, which would
       put the re-spin's near 79% on the same measures.
     - Minor
     - None in the plan. The street stands about 6 points under run 081's stop
       at placement, and its region gives the tree buffers the channel and the
       east band beside the macros. The plan's 72% is better read against the
       rows (about 78% placed and 81% routed).
     - Runs 100 to 102 built the clock tree with lane 7's street at 85 to 90
       um without a legalization failure, and none of them routed. Run 105
       keeps release 1.4's 100-um street
   * - G3
     - Operand tree and result chain. An element passes four registers between
       the vector buffer and a lane's multiplier (``u_vecbuf.element``,
       ``u_seq.element_value``, the branch's ``operand`` and the lane's
       ``operand``). In the re-spin's placement the root and the branches
       stand in channel A-B (x 1,058 to 1,167 um, y 189 to 495 um), apart from
       five bits of branch 2 in channel B-C. The longest hops from a branch
       reach lane 1 (1,580 um), lane 2 (1,780 um), lane 4 (1,340 um, from
       those five bits) and lane 7 (1,800 um), against 2,030 um to lane 7 in
       run 086. The result chain is timed as a single-cycle path, and its hops
       come to at most 870, 590, 590, 1,160, 1,130, 530 and 390 um from lane 0
       to lane 7 and 1,220 um from lane 7's ``hold`` up channel B-C to
       ``u_tail.in_value``. A hop between registers has about 6.7 ns of the
       7.69-ns period for its wire. The tight stages are the macros' reads.
       The vector buffer's output (5.555 ns clock to output at slow) reaches
       ``u_vecbuf.element[0]`` over 794 um in the re-spin's placement (718 um
       and +0.190 ns in run 086), and the lanes' reads (about 5.46 ns) are the
       re-spin's worst endpoints at placement (+0.214 ns, ``g_lane[6]``'s
       ``coefficient_word``).
     - None
     - None needed. Run 086's operand stages met setup at slow with +0.300 ns
       at worst (``g_lane[2].operand[3]``), and no chain endpoint was among
       its 200 worst (the 200th read +0.562 ns). The new plan moves the macro
       rows by 9 to 31 um and leaves the vector buffer's read as it was.
     - Run 105 at sign-off: setup at slow +0.065 ns in func mode, the worst
       endpoint the lane 4 adder (u_mac.g_lane[4].u_lane.partial_low[27]); the
       vector buffer's elements, the operand stages and the tail's words all
       at or above it (runs/signoff-pxa8.rst)
   * - G4
     - Converter band and vector buffer. The band is 232.9 um wide and shares
       one region with street A2. At placement it holds 239,256 um2 (70.4%,
       run 086 62.0%), and street A2 holds 72,055 um2, 79.9% by the floorplan
       check's measure (run 086 70.1%), because about 8,200 um2 of the band's
       cells moved into A2. A2 is the re-spin's densest street. The window
       memory's capture registers stand over its pins (x 497 to 1,001 um, just
       above y 488.3 um), and the converter writes the vector buffer's port A
       from registers at x 199 to 385 um and y 261 to 594 um. The 12-cycle
       match is a count of registers, which the layout cannot change, and only
       each stage's slack moves. The longest reach is on the read side. The
       vector buffer's 256 written-word flags share the band's region and
       stand at its north end (y 1,278 to 1,467 um), and the select from
       ``u_seq.vec_read_index`` into ``u_vecbuf.read_written`` spans about
       1,000 to 1,650 um (1,350 to 1,870 um in run 086). The path into
       ``u_vecbuf.read_written`` was run 080's worst (-1.532 ns) and read
       +0.222 ns in run 086.
     - Minor
     - None needed for the 12-cycle match. Street A2 stands about 2 points
       under run 081's stop, with the band in the same region for its tree
       buffers. A region of street A2 alone for ``u_vecbuf`` would keep the
       flags beside the macro and shorten the select by about 700 um.
     - Street A2 was the first overflow of every smaller outline: 1,475 nets
       out of its west end across 899 tracks with the band at 233 um (run
       100), 1,057 across 828 at 250 um (run 101), 1,094 across 779 at 265 um
       (run 102). Run 105 keeps the band at 270.3 um and routed. Setup at slow
       after its ECO stage: met (+0.064 ns worst)
   * - G5
     - Trigger input. The trigger's pin stands at the north end of the band
       (x 19.7 um), where the north edge is open, and the placer chooses the
       synchronizer's place. The re-spin's placement puts
       ``u_trigger_sync.stage0`` at (1,138.6, 310.0 um), 2,291 um from the
       pin, under the 3.0-ns bound on ``laser_trig`` (+0.770 ns estimated at
       placement). Run 086 had it at (1,976.6, 971.5 um), 2,497 um away, with
       an arrival of 2.561 ns (+0.105 ns). The trigger's delay that matches
       the converter's 12 cycles counts from the synchronizer and does not
       depend on its place.
     - Minor
     - Hold the trigger synchronizer near its pin while the cells are placed,
       as the core reset synchronizer is held (``RESET_SYNC_CELLS``). Not
       needed for the re-spin if the bound holds.
     - Run 105 at sign-off: every setup path at slow at +0.065 ns or more,
       laser_trig's included; at typical its path is the worst of func mode
       (+1.509 ns). The synchronizer was not held
   * - G6
     - Channel demand in rows y 300 to 1,200 um. At the new widths channel A-B
       has 453.6 usable tracks (Metal2 at 0.5, Metal4 at 0.85) for the 452
       nets of run 086's busiest cut (y 828 um), and channel B-C has 438.8 for
       437 (y 1,067 um). That is 100% against the 108% and 104% that run 086
       routed without a violation. The other cuts of those rows fall to 53 to
       76% (A-B) and 37 to 93% (B-C). The band keeps 62% at its busiest cut
       (406 nets) and the east band 80% (72 nets at 32 um). The busiest cuts
       stay at the same macro rows, which move down by 9 to 31 um. The demand
       that moves is horizontal. The lane streets are 1.1 to 11.5 um lower
       than run 086's, and the use of their middle cuts rises from 93 to 98%
       in street B4 (386 nets), 84 to 90% in B2 and 77 to 84% in A1 and A3,
       and A2 (88 to 89%) takes the band's cells as well. Run 082's horizontal
       overflow lay across the rows of streets A2 to C2.
     - Minor
     - None in the channels. The streets' Metal3 and Metal5 tracks were not
       part of the sizing. Read the re-spin's global route for horizontal
       overflow in streets A2, B2 and B4 before the outline is frozen.
     - Runs 100 to 104 and 106 overflowed global routing in street A2, along
       the lane streets' east ends and in channel B-C beside the tail and
       queue memories. Run 105 (150-um channels) routed with no edge short,
       and its routed traffic reads 480 and 498 nets at the busiest cuts of
       channels A-B and B-C (114% and 118% of the usable tracks, build/traffic
       of run 105)
   * - G7
     - Reset synchronizer. The flow holds it at the core's half height in the
       macro-free strip whose middle lies nearest the core's centre
       (x 1,478.1 um). That is channel A-B (x 1,107.9 um, 370 um away), not
       B-C (2,051.1 um, 573 um away). The re-spin's placement holds it at
       (1,107.9, 740.9 um). Its farthest loads are the band's south-west
       corner (1,827 um) and the east band's corners (2,568 um), against 1,878
       and 2,577 um in run 086, where the worst reset path read +0.110 ns to
       ``g_lane[3].coefficient_word[15]``, 1,455 um away. Lane 3's registers
       are 1,450 um away in the re-spin.
     - None
     - None needed. Channel B-C would put the band's corner 2,771 um away.
     - Run 105 at sign-off: recovery at slow +1.966 ns on the core reset
       synchronizer, setup +0.065 ns or more on every reset-fed register
   * - G8
     - Clock tree. The clock pin follows the open span of the north edge to
       (1,177.9, 1,482.9 um), against (1,203.8, 1,513.1 um) in run 086. The
       farthest sinks, lane 7's registers at the south-east corner, are about
       3,098 um away against 3,122 um. In run 086 they arrived at 2.41 ns, and
       the 2.579 ns of insertion came from the register block's counters
       (``u_regs.saturating_count``, 1,599 um from the pin) behind their gate
       and the ECO stage's balancing. The core is 27.4 um narrower and 30.2 um
       lower with the same 68 gates, which changes the trunk by about 1%. The
       2.8-ns aim keeps its 0.22 ns. The skew has less room. Run 086's
       0.536 ns (2.579 ns against 2.042 ns at the clock pin of lane 4's low
       macro) stands 64 ps under the 0.6-ns bound, and the design plan sets no
       aim for it.
     - Minor
     - None for insertion. Give the skew in the design plan with its margin
       and its latest and earliest sinks, to read the re-spin against them.
     - make check-clock-tree on run 105: 2.733 ns insertion and 0.516 ns skew
       at slow, 1.284 and 0.296 ns at fast, over 8,508 sinks with the 26 macro
       clock pins
   * - G9
     - Spare reach. The cluster grid, recomputed for both plans, gives
       run 086's 80 clusters and the re-spin's 77 (the band now takes one
       column of 10 against 7 rows of 2), 1,848 cells and 22,353 um2, which
       the re-spin's placement prints. That is 1.84% of run 086's routed
       function cells, not about 1.5%. A street between macros needs 4
       clusters at a reach of 140 um, and the grid's 60 clusters in the
       regions and 17 in the strips follow from the geometry. The band's
       corners lie 135.8 um from a cluster centre (125.7 um in run 086), and
       the east band beside the odd queue memory has spots 151 um from one. At
       placement the farthest register lies 144.3 um from a spare buffer and
       134.1 um from a spare flip-flop, against 133 um in run 086, and none
       lies over 150 um.
     - Minor
     - State 1.84% for the re-spin in the design plan. About 1.5% would need
       smaller clusters rather than a sparser grid.
     - Run 105 has clusters of about 230 um2 (one flip-flop, four AND-OR
       cells): 80 clusters, 1,680 cells, 17,999 um2, 1.45% of the function's
       cell area; every register within 150.9 um of each kind (one over 150
       um, for the multiplexer), none within 1 um of a supply via pad
   * - G10
     - West edge. The 258 sample, valid and marker pins spread over the middle
       third of the 1,482.86-um edge, from y 493.9 to 988.3 um in the
       re-spin's placement, 1.68 to 2.10 um apart on Metal3's 0.42-um tracks,
       which leaves four or five tracks to a pin. Run 086 spread them over
       504.0 to 1,008.4 um. The band behind them is 232.9 um wide and holds
       their capture registers.
     - None
     - None needed
     - Run 105 keeps release 1.4's pins and edges; make check-floorplan passes
       (pin sides)
   * - G11
     - Memory power in ``pxa_lane``. ``memory_data`` and ``memory_half_mask``
       now load only when ``access_write`` is set, which is the condition
       under which the next edge sets ``memory_write`` together with a macro
       enable. In that cycle they load the values they loaded before (zeros
       and both halves for a clear's command write, ``cfg_wdata`` and one half
       for a host write). The wrapper drives a macro write only with
       ``enable & write``, and the kit's model ignores ``A_DIN`` and ``A_BM``
       on a read, so reads see no change, the host's read-back through
       ``coefficient_word`` and ``readback_out`` included. A host access in a
       cycle with ``command_valid`` cannot occur, because the windows open
       only while the engine is idle (an assertion checks it), and would give
       the command the macro and lose the host's write as before. No other
       logic, constraint or script reads the two registers. After reset they
       stay unknown until the lane's first write, where before they loaded
       during reset. The four-state check reads ``pix_valid``, ``apb_pready``,
       STATUS, CTRL and CONFIG, and it still holds, since the unknown stays on
       macro pins that a read does not use.
     - None (read, not simulated)
     - None needed
     - The locked bench on the re-spin's RTL (16 of 16) and sign-off's
       gate-level runs on the routed netlist (24 of 24); the four-state reset
       check on the RTL and the routed netlist (CTRL 0, CONFIG 0x0208); the
       routed netlist is equivalent to the RTL (exit 0, 58 s)
   * - G12
     - Scope of the memory-power change. It changes the RTL in a release that
       the architecture note's re-spin section lists with the RTL unchanged.
       The lanes' synthesized area grows by 254 to 680 um2 each (lane 7 from
       49,136 to 49,816 um2, 3,873 um2 for the eight lanes), which run 086's
       street areas do not hold. At placement the function's cells come to
       1,168,737 um2 against 1,160,976 um2 in run 086, so the routed
       utilization should land near 57.7% rather than the plan's 57.3%. The
       run record that the plan cites for the change (run 100) is not in
       runs/.
     - Minor
     - List the change among the re-spin's items in the design plan, with its
       checks, and write the run record when run 100 ends. The street sizes
       need no change, because the growth is under 1% of a street and within
       the padding of columns A and B, and lane 7's street stays at
       ``MIN_STREET``.
     - The change is listed in the design plan's re-spin section with its
       checks. Run 105: 63,650 cells at synthesis, 1,242,347 um2 of routed
       function cells, 55.4% routed (make check-utilization); bench,
       gate-level runs, equivalence and sign-off pass
