Bologna-PXA verification
========================

The block is verified at its ports by one self-checking testbench
(``pxa_tb``), written from the interface note and checked against a Python
reference model. The bench has twelve runs, each chosen by a ``+test=``
plusarg. Sign-off builds it in Verilator and runs all twelve on the RTL, for
coverage, for mutants and on the netlists. Every run ends with ``BENCH PASS``
or ``BENCH FAIL``. The bench never looks inside ``dut``, uses no DPI and
writes no files.

How the bench works
-------------------

We keep the expected behaviour out of the SystemVerilog. The reference
model computes it, and the bench only drives the ports and compares.

- **Reference model.** The model holds the converter's window sums and peak
  counts, the spillover product, the tail steps, the register map with its
  access rules, and a session simulator. The simulator decides which markers
  are accepted or refused, which triggers are accepted or ignored, which
  pixel each push joins, when each pixel closes and recharges the tail, and
  which pixels the queue drops. Its rules are tested on hand-worked cases
  with pytest.
- **Generated cases.** A generator builds each run's sessions from a random
  generator seeded with the run's name, runs them on the model, and writes
  one case file of 64-bit command words per run into ``tests/cases``. With
  ``--revision 1`` it writes the final revision's cases into
  ``tests/cases_final``: the same sessions, with nonzero slow tail words
  and their read-back, and the final revision's own checks ("Final
  revision" below). With ``--revision 2`` it writes the eco1 revision's
  cases into ``tests/cases_eco1`` ("Eco1 revision" below). The files are
  committed, and CI regenerates the three folders and compares. A session
  describes pushes (start, length, level, noise seed, peak set, gaps and
  stray markers), trigger pulses, ``pix_ready`` modes and timed APB
  transfers. It is followed by the expected pixel records, counters and
  register reads. Sessions avoid timing that the interface note leaves open,
  such as a marker within 80 cycles of a register write. Where the note
  allows two outcomes, as for a push that ends in the trigger's uncertain
  cycle, the file holds both and the bench accepts either, then holds to
  the one it saw.
- **Drivers.** The sample driver rebuilds each push's samples from its
  description with the model's own noise hash, so the case files stay
  small. The trigger driver drives pulses of the given width. The ready
  driver holds ``pix_ready`` high or low, or drives it at random or in
  bursts. The APB master drives at the falling edge of ``pclk`` and samples
  at the rising edge. ``pclk`` starts at a seed-dependent offset, so the two
  clocks meet at other phases in each run.
- **Monitors.** The stream monitor collects each pixel's 65 beats. It also
  checks that data and ``pix_last`` hold while ``pix_ready`` is low, that
  ``pix_last`` marks beat 64 only, that header bits 63:50 are zero, that no
  beat comes where the queue must be empty, and that ``pix_valid`` is low
  from the first ``core_clk`` edge in core reset. The APB monitor checks
  that ``apb_pready`` stays low from the first ``pclk`` edge in
  ``presetn``.
- **Scoreboard.** Each collected pixel is compared with the next expected
  record, beat by beat, and the first differing isotopes are printed.
  Register reads are compared under a mask, and every transfer's
  ``PSLVERR`` is compared with the model's. A pixel that is expected but
  never arrives fails the run at its end.

A watchdog ends a run with ``BENCH FAIL`` after 4 ms of simulated time, and
an APB transfer fails after 200 wait states.

Runs
----

Times are the wall time of each run's simulation alone, on one thread, from
the sign-off run in ``build/signoff/vbench``, except the spacing run, which
was timed again after its close-service part was added. All twelve together
take about 12 s, against the 40 s allowed.

.. list-table::
   :header-rows: 1
   :widths: 22 64 14

   * - Run
     - What it checks
     - Time (s)
   * - ``workload``
     - 24 pushes at the 1,690-cycle push period, triggers about 7,600
       cycles apart, ``pix_ready`` high three quarters of the time. Prints
       ``FIGURE push_cycles`` and gives the activity for power
     - 0.6
   * - ``random +seed=1``, ``random +seed=2``
     - Two runs each, with random windows, matrix, tail words (some at the
       32-bit limit), baseline and threshold. Gaps, stray markers in gaps,
       samples before the first marker, a pause that ends in a timeout, a
       setting changed in mid-run, random or bursty ``pix_ready``, tail
       states read back
     - 1.5, 1.1
   * - ``spacing``
     - Triggers at and one cycle inside the hold-off of four push periods,
       ignored triggers counted, recharge at the shortest trigger spacing,
       the pixel memory window, and markers refused while both vector
       buffer halves are in use. Closes one cycle after a push's end with
       every recharge coefficient non-zero, served by the next push at the
       push period, by a pass of their own after three push periods without
       a marker, and with the marker from 20 cycles before to 20 after the
       pass would start, then every tail word read back
     - 2.7
   * - ``membership``
     - Triggers from two cycles before to one cycle after a push's end
       cycle, with either membership accepted where the note allows it
     - 0.7
   * - ``cut``
     - Pushes cut by the next marker or by the 4,096-cycle timeout, in a
       pause and after ``run`` is cleared, samples before the first marker,
       and settings taken at each marker. Markers that cut a push inside an open window while
       the next push's window 0 starts in its first cycle
     - 0.9
   * - ``queue``
     - Eight queued pixels with ``pix_ready`` held low, two dropped and
       their numbers skipped, empty pixels, recharge of dropped pixels
     - 0.9
   * - ``reset_core``
     - ``core_rst_n`` in the middle of a pixel on the stream, with a read in
       flight and another issued in reset, then registers, counters and a
       clean restart on the kept memories
     - 0.8
   * - ``reset_apb``
     - ``presetn`` nine times into reads while the core streams, with every
       pixel checked, then each reset alone and both together with the
       first transfer after each
     - 0.7
   * - ``reset_sweep``
     - Each reset and both together, at the minimum length, at each of 14
       ``pclk`` cycles of a write and of a read to a window, tail or matrix
       word. Then the engine runs on the words left
     - 0.7
   * - ``apb``
     - Register map, unused and read-only addresses, ``CTRL`` rules, the
       clear and accesses during it, memory halves and spare words, a
       matrix word in every lane's rows, memory windows closed while the
       engine runs
     - 0.5
   * - ``limits``
     - Window intensity and gain saturation, full-scale matrix rows and
       clamping at 0, tail states at the 32-bit limit, zero decay, a
       timeout, ``PEAK_THRESHOLD`` of 255
     - 0.8

Resets
------

The rules are those of the interface note, "Resets". Every reset that the
bench applies is held for the minimum of 8 ``pclk`` cycles (160 ns), except
the core reset in the middle of traffic, which is held for three times that.

.. list-table::
   :header-rows: 1
   :widths: 34 48 18

   * - Rule
     - How it is tested
     - Run
   * - Core reset alone in mid-traffic
     - Asserted at a random phase while a pixel is on the stream, after
       its third beat, with a read of ``STATUS`` in flight. ``pix_valid`` must be low from the first
       edge in reset, the lost pixel never arrives, and no beat comes for
       4,000 cycles. ``CTRL``, ``STATUS`` and every counter read their
       reset values afterwards
     - ``reset_core``
   * - ``presetn`` alone in mid-traffic
     - Asserted 0 to 8 ``pclk`` cycles into a read of ``BASELINE`` while
       pushes, triggers and pixels go on. Every pixel and counter must match
       the model, as if no reset had come, and the first read after each
       reset must return the ``BASELINE`` written before it
     - ``reset_apb``
   * - Transfer that finds the core in reset
     - A read issued during the core reset must end with ``PSLVERR`` within
       4 cycles and return 0
     - ``reset_core``, ``reset_apb``
   * - First transfer after each reset
     - Issued in the ``pclk`` cycle after the reset ends. After ``presetn``
       alone it must be served normally. After a core reset it may find the
       core still in reset and end with ``PSLVERR`` within 4 cycles, and a
       write that it carried must then have had no effect
     - ``reset_core``, ``reset_apb``, ``reset_sweep``
   * - Minimum length, alone and together
     - ``core_rst_n``, ``presetn`` and both, each at exactly 160 ns in the
       sweep, and at 160 ns plus less than one ``pclk`` cycle alone
     - ``reset_sweep``, ``reset_apb``
   * - Random start state
     - Every run begins with both resets together at the minimum length,
       asserted before the first clock edge. The mutant runs start from all
       ones and the netlist runs from three random starts and all ones. All
       twelve runs were also seen to pass from a random start
     - all
   * - Each cycle of a transfer between clocks
     - The reset falls in each of 14 ``pclk`` cycles of a transfer, which
       covers its handshake to the core and back, at a phase that moves by
       7.3 ns each step. A write must take effect completely or not at
       all, a normal end means that it took effect, a read changes nothing,
       and the other half and the neighbouring word keep their values
     - ``reset_sweep``
   * - The APB side in ``presetn``
     - ``apb_pready`` must stay low from the first ``pclk`` edge in
       ``presetn``, so a transfer under way is abandoned and not answered
     - every run
   * - Memories kept, registers cleared
     - Swept words are read back after each reset, and the restart after
       the core reset runs on windows and matrix written before it
     - ``reset_sweep``, ``reset_core``

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

Besides the bench, a short four-state simulation (``tests/reset``) checks
that nothing the host sees is unknown after reset. Every flip-flop and
memory starts unknown. Both resets are held together for 200 ns (10
``pclk`` cycles, above the 160-ns minimum) with both clocks running, and
``scan_en`` and ``scan_mode`` stay at 0 throughout. From 8 ``pclk`` cycles
after the release the check requires:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Read
     - Required
   * - ``pix_valid`` and ``apb_pready`` at every falling edge of the run
     - Known, with ``pix_last`` known while ``pix_valid`` is high and
       ``apb_pslverr`` known while ``apb_pready`` is high
   * - ``STATUS``
     - Read data known
   * - ``CTRL``
     - ``0x00000000`` in every revision, every bit known, no ``PSLVERR``
   * - ``CONFIG``
     - The revision's value from the interface note, "Registers":
       ``0x00000010`` base, ``0x00000110`` final, ``0x00000210`` eco1 and
       lp. Every bit known, no ``PSLVERR``
   * - 200 ``core_clk`` cycles idle, ``pix_ready`` low and then high
     - Control outputs as in the first row

Every read must end within 40 ``pclk`` cycles. A read that ends with
``PSLVERR`` has found the core still in reset and returns 0, which would
pass for ``CTRL``, so the read of ``CTRL`` or ``CONFIG`` is repeated up to
four times and counts only without ``PSLVERR``. Make gives the bench the
expected ``CONFIG`` for the revision named by ``RUN``, and fails for a
revision that has none.

The same bench runs on the RTL and on a routed netlist:

- ``make reset-check RUN=...`` simulates the revision's RTL (log
  ``build/reset_check.log``). CI runs it on the base.
- ``make reset-check-netlist RUN=...`` simulates the run's routed netlist,
  ``build/flow/RUN/final/pxa.v``, with the kit's cell models and SRAM models
  and without timing checks (log ``build/reset/RUN/reset_check_netlist.log``).
  It reads the netlist and never starts the flow. ``make signoff RUN=eco1``
  runs it, and revision lp takes the same target on its own netlist.
- ``make test-reset-check RUN=eco1`` makes a copy of the eco1 netlist in
  which the flip-flop of ``u_regs.slow`` has lost its reset
  (``tests/faults/reset_slow_cut.py``), runs the netlist check on it, and
  passes only if that check fails at the ``CTRL`` read and nowhere else.
- CI runs both netlist targets on the eco1 netlist that ``ci-eco1`` lays
  out (``make test-reset-check-eco1``, 9 s of wall time).

Results, each on this machine with the commands shown:

.. list-table::
   :header-rows: 1
   :widths: 30 28 26 16

   * - Command
     - Input
     - ``CTRL``, ``CONFIG``
     - Result
   * - ``make reset-check``
     - Base RTL
     - ``00000000``, ``00000010``
     - ``RESET PASS``
   * - ``make reset-check RUN=final``
     - Final RTL
     - ``00000000``, ``00000110``
     - ``RESET PASS``
   * - ``make reset-check RUN=eco1``
     - Eco1 RTL (``make eco1-src``)
     - ``00000000``, ``00000210``
     - ``RESET PASS``
   * - ``make reset-check-netlist RUN=eco1``
     - Routed netlist of run 068
     - ``00000000``, ``00000210``
     - ``RESET PASS``
   * - ``make reset-check-netlist RUN=base``
     - Routed netlist of run 064, rebuilt (222,277 instances, as run 064)
     - ``00000000``, ``00000010``
     - ``RESET PASS``
   * - ``make reset-check-netlist RUN=final``
     - Routed netlist of run 062 (203,526 instances)
     - ``00000000``, ``00000110``
     - ``RESET PASS``
   * - ``make test-reset-check RUN=eco1``
     - Run 068's netlist with the fault
     - ``0000000X``, ``00000210``
     - ``RESET FAIL``, as intended

A netlist run takes 0.6 to 1.1 s in the simulator and about 2 s in all
through make, for 2.4 us of simulated time. The RTL run takes under 2 s.

In the eco1 netlist the flip-flop's ``RESET_B`` is tied high, and its reset
enters through the NAND2 that clears its next state
(``spare_65_nand_2``, pin ``B`` on the core reset). The fault script finds
the flip-flop by its output net, and cuts the nearest reset input ahead of
it, on the tree that the core reset synchronizer drives. Here that is pin
``B``, tied to the reset's released level. An asynchronous ``RESET_B`` on
that tree would be cut first. The check then gave:

.. code-block:: text

   CTRL after reset: read 0000000X (00000000000000000000000000000x00), expected 00000000
   CONFIG after reset: read 00000210
   RESET FAIL: 1 checks failed

A wrong expected value also fails. With ``CONFIG`` expected as
``0x0110`` on run 068's netlist the check failed at the ``CONFIG`` read
alone.

What the check leaves out:

- Both resets are applied together, once, at one length, from an unknown
  start. Each reset alone, in mid-traffic and from a random start is the
  bench's (table above).
- It reads three registers. Counters, ``BASELINE``, ``PEAK_THRESHOLD`` and
  ``pix_data`` are not read.
- The kit's models are pessimistic in four states. A clock gate's latch
  starts unknown, so a register with a synchronous reset behind a gate
  whose enable is unknown in reset would read unknown. The 20 clock gates
  of run 068 show none. Revision lp has many more, and a failure there
  must be traced to its gate before it is called pessimism.
- The fault script was run on the eco1 netlist only. On lp it depends on
  the net names ``u_regs.slow`` and ``u_core_reset.stage1`` surviving
  synthesis.

Final revision
--------------

The final revision's bench is the base bench with ``eco/final-tb.patch``
applied to a copy (``make final-src``). It runs the same twelve runs on
``tests/cases_final``, which the generator writes with ``--revision 1``: the
base sessions with nonzero slow tail words, and a few sessions and checks
of the final revision's own. The design review's findings F2, F3, F6, F8
and F9 asked for the following, and the bench and generator now do it.

- **Case folder.** The patched bench reads ``tests/cases_final`` unless a
  ``+cases=`` plusarg names another folder, so the build's variant sets
  the folder and ``CONFIG`` never does. A missing folder or case file fails
  the run.
- **Revision.** Every run first reads ``CONFIG`` and ends with
  ``BENCH FAIL`` unless it gives 16 lanes and revision 1. The ``apb`` run
  also reads it against the model, ``0x0110`` in the final cases and
  ``0x0010`` in the base ones.
- **Slow words in every session.** The generator asserts, for every final
  session, that ``Ts`` and ``as`` are nonzero in at least 120 isotopes and
  ``bs`` wherever ``b`` is. The ``limits`` run leaves ``bs`` at zero in
  isotopes 4 and 5 on purpose, and the ``membership`` run keeps every
  ``bs`` at zero like its ``b``, so that either membership leaves the tail
  alone. The ``limits`` run holds the slow component's edge cases (a state
  of exactly 1.0, a fraction alone, saturation at the first close while
  ``T`` does not saturate, both states full, ``as`` of zero and of
  ``0xFFFF``) and reads back both halves of words 128 to 135. The
  ``spacing`` run reads back both halves of all 256 words, and the ``apb``
  run writes and reads words 128 and 255 and sees a clear zero them.
- **Base cases.** The first part of both ``random`` runs also writes the
  final revision's slow words in the base cases, and reads 16 of them back
  after the session, so the base bench checks that the base engine ignores
  them.
- **Close service.** In the final cases the spacing run's swept closes get
  the next marker 1,067, 1,087 and 1,147 cycles after the push's end
  (20 cycles before the base revision's pass start to 60 after it) and
  1,098, 1,116 to 1,120 and 1,138 cycles after it, around the final
  revision's own start of 1,118, measured on its RTL. The bench prints each
  pixel's header cycle and takes a header less than 2,200 cycles after its
  close as a copy by a pass of its own, and a later one as a copy by the
  next push. A close at the push period must be copied by the push, one
  after three push periods without a marker or at the end of a run by a
  pass of its own, and the swept closes must show both ways.
- **Held push.** Two spacing sessions at the push period end one push
  early, 555 cycles after its marker (the interface note's example) and
  455, and close its pixel 5 cycles later. The bench reads
  ``PUSH_CYCLES`` after each and fails outside 1,026 to 1,537. More than
  the unheld 1,025 shows the hold, and 1,537 is the note's bound.
- **Set-up and core reset.** Every final run clears or writes all 256 tail
  words before ``run`` is first set, and the ``reset_core`` run rewrites
  all 256 states after its core reset.

The final revision also prints ``FIGURE push_cycles`` in the ``workload``
run, held to the same 1,690 cycles.

Results on the final RTL
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off ran the bench with ``-D design=`` naming a design description of
a copy made as ``make final-src`` makes it, from ``eco/final-rtl.patch``
(commit b730dce), ``eco/final-tb.patch`` (commit 2eeffb3) and the final
cases of commit d683a78, in ``build/signoff/final-bench``. All twelve runs
pass, in 14 s of simulation together.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Run
     - Result
     - What the final revision showed
   * - ``workload``
     - pass
     - ``FIGURE push_cycles 1025``
   * - ``spacing``
     - pass
     - Swept closes at 1,067 to 1,117 cycles copied by the next push, at
       1,118 to 1,147 by a pass of their own. ``PUSH_CYCLES`` 1,253 after
       the note's example and 1,153 after the 455-cycle push
   * - ``random`` (two seeds), ``membership``, ``cut``, ``queue``,
       ``reset_core``, ``reset_apb``, ``reset_sweep``, ``apb``, ``limits``
     - pass
     - Every pixel, counter, tail word and ``CONFIG`` read as the model
       gives them

We also saw each new check fail where it should:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Build and cases
     - Outcome
   * - Base RTL, final bench
     - Every run fails at the ``CONFIG`` read (``0x0010``)
   * - Base RTL, base bench pointed at the final cases
     - Every run fails on pixel data, and ``apb`` also on ``CONFIG``
   * - Final RTL, final bench on the base cases (``+cases=tests/cases``)
     - ``random`` (both seeds) fails on pixel data and ``apb`` on
       ``CONFIG``; the other nine pass. This is the expected failure of F3
   * - Base RTL with ``CONFIG`` forced to revision 1, a spacing run with
       the final-only checks and a sweep that stops below the pass start
     - Fails with every swept close copied by the next push, and with
       ``PUSH_CYCLES`` 1,025, because the base revision's 256-cycle pass
       holds no push at the push period

Coverage and mutants of the final RTL come from sign-off with ``--only
mutants,coverage`` in ``build/signoff/final-bench-mut``, and a second draw
of mutants from ``--seed 2`` in ``build/signoff/final-bench-mut2``.

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Figure
     - Value
     - From
   * - Line coverage
     - 99.9% (1,551 of 1,553)
     - all runs
   * - Branch coverage
     - 98.7% (543 of 550)
     - all runs
   * - Mutants, all modules
     - 27 of 30 caught (90%, bar 85%)
     - all runs
   * - Mutants, control logic
     - 17 of 20 caught (85%, bar 70%)
     - all runs
   * - Mutants, all modules, second draw
     - 26 of 30 caught (86.7%)
     - all runs
   * - Mutants, control logic, second draw
     - 17 of 20 caught (85%)
     - all runs

Every line and branch of the slow path and the four-cycle pass is covered.
The two draws put nine mutants into the changed tail and result chain
logic, and every one was caught. The first draw's six survivors are the
base revision's ("Known survivors"). The second draw's seven are all in
logic that the final revision leaves unchanged: bit 4 of the
``PUSH_CYCLES`` maximum's comparison, the trigger unit's ``converting``
term for a waiting event (twice), the scan enable of a lane's clock gate,
the core reset synchronizer's scan bypass, the output queue's clock gate
enable in reset and lane 11's accumulator restart. We also changed four
places of the slow path by hand (the slow recharge's pixel total, the end
flag of a pass of its own, the slow saturation's carry bit and the write
mask of word ``128 + k``), and each failed between 1 and 12 runs, the
saturation bit in ``limits`` alone.

Eco1 revision
-------------

The eco1 revision's bench is the final bench with ``eco/eco1-tb.patch``
applied to a copy (``make eco1-src``). It keeps the twelve runs, because a
bench may have no more, and reads ``tests/cases_eco1``, which the generator
writes with ``--revision 2``. The model takes ``CTRL.slow`` as the interface
note gives it. The engine uses the slow words in a run only if the write
that set ``run`` set ``slow``, and the timing is the final revision's either
way.

- **Revision.** Every run first reads ``CONFIG`` and ends with
  ``BENCH FAIL`` unless it gives revision 2 and 16 lanes.
- **Final cases with slow set.** Every case file starts by reading ``CTRL``
  as 0 after the bench's first reset, then writes ``slow`` while the
  engine is idle and reads it back. Every ``CTRL`` write of the final
  revision's sessions carries bit 2, the bench's clear included (bit 2 of
  the case's clear command). Sessions, pixels and reads are otherwise those
  of ``tests/cases_final``, except that ``CTRL`` reads show bit 2 and
  ``CONFIG`` reads ``0x0210``.
- **Slow clear** (``limits``, case 22). Every slow word is at
  ``0xFFFFFFFF`` and a run of eight pushes has ``slow`` clear. Its two
  pixels are served by the next push and by a pass of its own. The
  generator asserts that the pixels and all 256 tail words equal the base
  model's for the same session and differ from the final model's. Both
  halves of all 256 tail words are read back. The two held-push sessions of
  the ``spacing`` run follow with ``slow`` still clear, and ``PUSH_CYCLES``
  must lie from 1,026 to 1,537. The base revision's 256-cycle pass gives
  1,025 there. A clear with bit 2 clear must then zero both halves of words
  128 to 255.
- **Slow set after a run with it clear** (``limits``, case 22). A write of
  ``0x4`` to ``CTRL`` at idle must read back, and the next run's pixels and
  states must follow the final model, which the generator asserts differs
  from the base model there.
- **Register rules** (``apb``, case 21). At idle, writes of 0 and ``0x4``
  read back. ``run`` and ``clear`` together are refused and keep ``slow``.
  A clear with bit 2 clear takes ``slow`` with it, a write during the clear
  is refused and keeps it, and a clear with bit 2 set sets it. Two runs
  follow, one with ``slow`` set and one with it clear. In each, a write with
  ``run`` and the other ``slow`` value must end without ``PSLVERR``, writes
  that also set ``clear`` must be refused, and ``CTRL`` is read after each.
  The write that clears ``run`` carries the other ``slow`` value too, and
  another such write comes while the engine finishes. ``run`` must clear,
  ``slow`` must read as set at the start of the run throughout, and each
  run's pixels, counters and states must follow the model.
- **Resets.** In ``reset_sweep`` the bench writes ``0x4`` to ``CTRL`` before
  each of the 84 steps and reads ``CTRL`` after the step. It must read 0
  after a core reset or both, and ``0x4`` after ``presetn`` alone. In
  ``reset_apb`` the case sets ``slow`` before each of the four resets alone
  and reads ``CTRL`` after it, and each of the nine ``presetn`` resets in
  the run is followed 400 cycles later by a read that must give ``0x5``. In
  ``reset_core`` the run sets ``slow``, and ``CTRL`` must read 0 after the
  core reset in mid-traffic. The first reset of every run is covered by the
  read of 0 at the start.

Results on the eco1 RTL
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off ran the bench on the copy that ``make eco1-src`` makes from
``eco/eco1-rtl.patch``, ``eco/eco1-tb.patch`` and ``tests/cases_eco1``, with
``-D variant=eco1 -D design=build/eco1/design.json --only
lock,design,bench`` and 4 cores, in ``build/signoff/eco1-bench``. All twelve
runs pass, in 18.5 s of simulation together (30 s of wall time for the
bench check). ``bench_push_cycles`` is 1,025.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Run
     - Result
     - Time (s)
     - What the eco1 revision showed
   * - ``limits``
     - pass
     - 2.7
     - 12 pixels. With ``slow`` clear the slow words read back as all ones
       and ``PUSH_CYCLES`` reads 1,253 and 1,153, as in the final revision
   * - ``apb``
     - pass
     - 1.4
     - Every ``CTRL`` read and ``PSLVERR`` as the model gives them
   * - ``reset_sweep``, ``reset_apb``, ``reset_core``
     - pass
     - 1.1, 0.8, 1.1
     - ``slow`` cleared by every core reset and kept by every ``presetn``
       alone
   * - ``workload``, ``random`` (two seeds), ``spacing``, ``membership``,
       ``cut``, ``queue``
     - pass
     - 1.0, 1.4, 1.7, 3.8, 1.0, 1.2, 1.3
     - The final revision's pixels, counters, tail words and close service

We also saw each new check fail. The builds are copies with the final, base
or eco1 RTL and the eco1 bench, run through sign-off as above. Where noted,
``CONFIG`` was forced to revision 2 in the copy, so that the runs go past
the revision check, and the bench's limit of 40 printed errors was lifted.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Build (``build/signoff/...``)
     - Outcome
   * - Final RTL (``eco1-bench-neg``)
     - Every run fails at the revision check, ``CONFIG reads 00000110:
       revision 1 and 16 lanes, not revision 2 and 16 lanes``
   * - Final RTL, ``CONFIG`` forced (``eco1-bench-neg-config``)
     - Every run fails at the first read of ``slow`` (``read of 0000 gave
       00000000, expected 00000004``). Eight runs fail there alone, so the
       final revision's sessions pass with ``slow`` set. ``limits`` fails
       262 times on the slow-clear pixels (``isotope 1: 0, model 868``) and
       the read-back of words 128 to 255. ``apb`` fails 34 times on ``CTRL``
       and on the run with ``slow`` clear. ``reset_apb`` fails after each
       ``presetn`` in the run (``gave 00000001, expected 00000005``), and
       ``reset_sweep`` at all 28 steps with ``presetn`` alone
   * - Base RTL, ``CONFIG`` forced (``eco1-bench-neg-base``)
     - In ``limits`` the slow-clear run passes, pixels and all 256 words,
       and both held pushes fail with ``PUSH_CYCLES is 1025, outside 1026
       to 1537``. The run after ``slow`` is set fails on pixels and states.
       All twelve runs fail
   * - Eco1 RTL, ``slow`` without its reset (``eco1-bench-mut-reset``)
     - ``reset_core``, ``reset_apb`` and ``reset_sweep`` fail with ``read
       of 0000 gave 00000004, expected 00000000`` (1, 4 and 58 times)
   * - Eco1 RTL, ``slow`` written by every ``CTRL`` write
       (``eco1-bench-mut-anytime``)
     - ``apb`` fails 39 times, first with ``read of 0000 gave 00000001,
       expected 00000005`` in the run
   * - Eco1 RTL, ``slow`` written whenever ``run`` is clear
       (``eco1-bench-mut-notrun``)
     - ``apb`` fails 24 times, first with ``read of 0000 gave 00000000,
       expected 00000004`` after the write while the engine finishes, then
       on the pixel that follows

The final RTL cannot show the reset checks failing after a core reset,
because its bit 2 always reads 0. The three eco1 copies were changed by
hand in the ``slow`` register alone, after the tests were written.

The model's tests (``make test-model``) give 26 passed, seven of them on the
eco1 revision. A copy of the model in which every ``CTRL`` write sets
``slow`` fails two of them. ``make cases-check`` regenerates all three case
folders and finds them equal, in about 2 minutes.

Not covered by the eco1 bench:

- A write of ``slow`` in the cycle in which ``STATUS.idle`` rises. The
  note ties the outcome to the idle state at the write, and the model
  cannot place a transfer that closely, so the bench's writes in and after
  a run keep well away from that edge.
- Closes served by a pass of their own, swept around the pass's start, with
  ``slow`` clear. Only the held pushes check the final revision's timing
  then.
- Coverage, mutants and the netlist runs were not part of the bench's own
  runs above. The release sign-off of the change's layout (run 068,
  ``runs/signoff-eco1.rst``) ran them on the eco1 RTL and netlist: 99.87%
  of lines and 98.74% of branches, 90% of mutants killed (85% of control
  mutants), and the gate-level runs passed.

Lp against eco1
~~~~~~~~~~~~~~~

The lp revision adds clock gates to eco1's RTL and is meant to keep its
function. ``make check-lp-rtl`` proves this unit by unit with the
equivalence checker. Each of eco1's modules is the reference, and lp's same
module is synthesized alone with the project's synthesis script, the clock
gates as library cells, and compared with it at the module's ports. The scan
enable is held low, as in functional mode. Only the checker's exit 0 counts
as a proof. The check fails on any other outcome, or when a unit has no
result. The summary is written to
``build/checks/lp/rtl-equivalence/summary.tsv``. Registers are not paired
one to one, so a register that holds another value in lp is allowed where
no port sees it. Where a unit's registers agree with eco1's only after a
reset, the comparison starts after ``rst_n`` has been held low for 20
cycles, the specification's minimum.

The element stage of ``pxa_seq`` holds ``element_value`` and
``element_group`` while it is idle, where eco1 loads them every cycle. The
plain module therefore differs at those two ports (exit 1, first at
``element_value[0]``). The MAC array reads ``element_value`` only with
``element_valid``, and ``element_group`` only with ``element_valid`` and
``element_last``. So ``pxa_seq_read``, which the check writes for both
sides, shows those two ports through that qualification and every other port
as it is.

.. list-table::
   :header-rows: 1
   :widths: 20 16 12 52

   * - Unit
     - Result
     - Time (s)
     - Compared from
   * - ``pxa_lane``
     - proved (exit 0)
     - 3
     - reset of 20 cycles. eco1's lane has ``scan_en`` too, held low
   * - ``pxa_regs``
     - proved (exit 0)
     - 1
     - any power-up state of lp's unit, matched by one of eco1's
   * - ``pxa_trigger``
     - proved (exit 0)
     - 1
     - reset of 20 cycles
   * - ``pxa_vecbuf``
     - proved (exit 0)
     - 1
     - any power-up state of lp's unit, matched by one of eco1's
   * - ``pxa_seq_read``
     - proved (exit 0)
     - 1
     - reset of 20 cycles
   * - ``pxa_seq`` at its own ports
     - differs (exit 1)
     - 0
     - by design, ``element_value`` and ``element_group`` while idle
   * - ``pxa_mac_array``
     - not proved (exit 2)
     - 837
     - reset of 20 cycles, 900 s budget. No relation between the
       registers was found

The times are the checker's own, from one run of ``make check-lp-rtl`` (81 s
of wall time with synthesis). The last two rows come from single runs of the
unit target (``make lp-equiv-unit UNIT=pxa_seq`` and ``UNIT=pxa_mac_array``,
with its reset set to ``rst_n: 0``) and are not part of the check. ``make
test-check-lp-rtl`` copies lp's sources, drops ``pixel_closed`` from the
enable of the counters' clock gate in ``pxa_regs``, and needs exit 1 for
that unit. It gave exit 1 after 6 s, first at ``response_rdata[0]``.

Not proved:

- ``pxa_mac_array``. Its distribution stages hold ``operand`` and
  ``command_word`` while idle, where eco1's load every cycle, and the
  checker found no relation between the two register sets within 900 s.
  The 16 lanes inside it are proved as ``pxa_lane`` alone, but the tree and
  the clear logic around them are not.
- The top, ``pxa``, whose change is the ``scan_en`` wiring alone, is not
  compared. Without ``pxa_mac_array`` the proved units do not add up to it.
- ``pxa_seq`` at its raw ports, which differ by design. The proof of
  ``pxa_seq_read`` rests on the MAC array reading the two ports only as
  stated above, which is read from the RTL and not proved.
- The comparisons hold with ``scan_en`` low only. Scan shift is not
  covered.

For these, the evidence is the locked eco1 bench on lp's RTL. Sign-off's
``--only lock,design,bench`` run with ``-D variant=lp -D
design=build/lp/design.json`` in ``build/signoff/function-lp`` passed all 16
bench items, its twelve runs each ending in ``BENCH PASS``
(``bench_push_cycles`` 1,025). That run was read here, not repeated.

Results on the lp revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lp revision runs the locked eco1 bench unchanged. Its whole sign-off on
flow run 079 (``runs/signoff-lp.rst``) gave:

- ``bench``: 16 of 16 items on lp's RTL; ``gatesim``: every run passes on
  the synthesized and the routed netlist from three random starts and from
  all ones (24 of 24 items).
- ``coverage``: 99.87% of lines (1,589 of 1,591) and 97.39% of branches
  (560 of 575).
- ``mutants``: 27 of 30 caught over all modules (90%) and 17 of 20 in
  control logic (85%). Survivors: ``u_regs.abandoned`` with
  ``!request_seen`` stuck at 0, ``u_outq.load`` with ``header_ready`` stuck
  at 1, ``u_tail.queue_number`` bit 28 stuck at 0 (all three in units that
  lp does not change), and a lane's clock enable held at 1, which only
  changes power and is listed in ``tb/pending`` (``lp_gate_enable_mutant``).
- ``equiv`` and ``rtl`` pass against lp's synthesized netlist and RTL; the
  project's equivalence check proves the routed netlist equal to lp's RTL
  (exit 0 in 41 s).
- The four-state reset check passes on lp's RTL and routed netlist (CTRL
  0, CONFIG 0x0210), and the scan shift simulation passes through all 16
  chains of run 079 with every gate opened by ``scan_en``.

What the locked bench cannot see in lp stands in ``tb/pending``: the idle
words of the gated distribution stages (``lp_idle_words``), the gates' test
enable (``lp_gate_test_enable``) and the clock-enable mutant.

8-lane derivative
~~~~~~~~~~~~~~~~~

The derivative's bench is the lp revision's bench with ``eco/pxa8-tb.patch``
applied to a copy (``make pxa8-src``): push period 2,080 cycles, 8 lanes,
and ``tests/cases_pxa8``, which the generator writes with ``--revision 2
--lanes 8``. Every constant that counts push periods or compensation cycles
follows the lane count in the model. The sessions are those of the eco1
cases, with windows up to the 66,560 samples of a push and triggers spaced
from the 8,320-cycle hold-off.

- **Revision.** Every run first reads ``CONFIG`` and ends with ``BENCH
  FAIL`` unless the whole word reads ``0x00000208``.
- **Matrix memories** (``apb``, case 23). Rows 56 to 63 (the last of each
  lane's first memory), 64 to 71 (the first of its second) and 127 are dense
  and distinct. All their words are read back, both halves, with the
  diagonal word of every other row. A run uses them, and all 128 isotopes of
  every pixel are compared.
- **Exact push period** (case 23). 17 pushes of exactly 2,080 cycles, each
  ending in the cycle before the next marker. Pixel 0 closes in the cycle in
  which the next push begins. ``PUSH_CYCLES`` must lie from 2,048 to 2,080.
- **Hold-off** (case 23). Triggers at exactly 8,320 cycles, at 8,319
  (ignored, and placed before a push's end, so that accepting it would move
  that push into the next pixel) and at 8,321 after the last accepted one.
- **Close service and held push** (``spacing``, ``limits``). Closes are swept
  from 150 cycles before to 150 after an estimated pass start of 2,110
  cycles after the push's end. The held pushes come 2,300 cycles after the
  early push's end, because at 8 lanes no pass holds a push at the push
  period. ``PUSH_CYCLES`` must lie from 2,050 to 2,561.
- **Throughput.** The ``workload`` run's ``FIGURE push_cycles`` is held to
  2,080.

All twelve runs pass on the pxa8 RTL. Sign-off's ``--only
lock,design,bench,coverage,mutants`` (``make signoff-function-pxa8``) gave
bench 16 of 16 items, ``bench_push_cycles`` 2,049, 99.87% of lines and
97.40% of branches, and 27 of 30 mutants caught over all modules (90%) and
18 of 20 in control logic (90%). Swept closes up to 2,109 cycles after the
end were copied by the next push and from 2,110 on by a pass of their own,
and both held pushes gave 2,104.

The surviving mutants are the lp revision's three (``u_regs.abandoned``,
``u_outq.load``, ``u_tail.queue_number``) and two resets held off in control
logic: ``u_conv.queue_word`` and ``u_outq.slot_push_count``. Both registers
are written before they are read after every reset, so no run at the ports
sees their reset value. They are listed here and not covered by a better
test in this release.

We saw each new check fail:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Build and cases
     - Outcome
   * - lp RTL, derivative bench
     - Every run fails at ``CONFIG reads 00000210``
   * - lp RTL, derivative cases, bench with 16 lanes
     - ``apb`` fails on ``CONFIG``, on pixels 1 to 3 (trigger at 8,319
       accepted) and on ``PUSH_CYCLES is 1025, outside 2048 to 2080``.
       ``limits`` and ``spacing`` fail their held-push and service checks.
       The other eight runs pass
   * - pxa8 RTL, bench with the push period at 2,048
     - ``workload`` fails with ``PUSH_CYCLES is 2049, outside 1 to 2048``
   * - pxa8 RTL, cases from a model whose hold-off rule is 8,322, and one whose
       rule is 8,319
     - Fail on pixel 0 (4 pushes against 7), and on pixels 1 to 3
   * - pxa8 RTL, ``apb`` case with a read of row 64 and isotope 64 of a
       pixel changed by one
     - Fails on both

Not covered: a fault in which a lane's two memories alias was not put into
the RTL. The ``spacing`` run reaches about 410,000 of the watchdog's
520,000 cycles.

The whole sign-off of the derivative's layout (run 086,
``runs/signoff-pxa8.rst``) adds: ``gatesim`` 24 of 24 items (every run
on the synthesized and the routed netlist), ``equiv`` and ``rtl`` against
pxa8's synthesized netlist and RTL, and the same coverage and mutant
figures. The project's equivalence check proves the routed netlist equal
to pxa8's RTL (exit 0 in 55 s), the four-state reset check passes on the
RTL and the routed netlist (``CTRL`` 0, ``CONFIG`` 0x0208), and the scan
shift simulation passes through all 16 chains.

Release 1.5 changes the derivative's RTL at one place: a lane loads its
matrix write data and mask for a write only. The locked bench, which
writes matrix rows from the host, clears them with command writes and
reads them back and into every run, passes on that RTL (16 of 16 items,
``bench_push_cycles`` 2,049, the same coverage, 27 of 30 and 18 of 20
mutants caught) and in the whole sign-off of run 105 on both netlists
(``gatesim`` 24 of 24). The equivalence check proves run 105's routed
netlist equal to that RTL (exit 0 in 58 s), and the four-state reset check
passes on both. Sign-off's mutant draw now sets aside more mutants as
changing only a RAM's idle pins (28 over all modules), since the mask and
data registers no longer move while the macros are idle.

The five survivors were answered with a bench of their own,
``tests/survivors/pxa_survivors_tb.sv``, written from the interface note:
an abandoned APB transfer at every cycle of a matrix read and write, a
stream held back and dropped under back-pressure, and a core reset in the
middle of a push with pixels queued. Its checks fail on 37 of the 45
mutants that the locked bench catches, and it passes on the RTL and on
all five survivors. No stimulus within the interface note reaches them:
the abandoned flag is cleared before the next request can arrive at the
minimum ``presetn`` length (the mutant fails only with ``presetn`` held one
cycle), the header's early start only moves idle cycles, bit 28 of a pixel
number needs 2^28 closes, and the two lost reset values are written before
any output reads them (``tests/survivors/README.rst``). The bench is not
part of sign-off, make or CI.

Figures
-------

Mutants and coverage come from the sign-off run of 25 December 2026 with
``--only mutants,coverage``, in ``build/signoff/vmut``.

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Figure
     - Value
     - From
   * - ``bench_push_cycles``
     - 1,025 (goal 1,690 or less)
     - ``+test=workload``
   * - Line coverage
     - 99.9% (1,485 of 1,487)
     - all runs
   * - Branch coverage
     - 98.7% (524 of 531)
     - all runs
   * - Mutants, all modules
     - 27 of 30 caught (90%, bar 85%)
     - all runs
   * - Mutants, control logic
     - 17 of 20 caught (85%, bar 70%)
     - all runs

The whole sign-off runs on flow runs 038 and 039, on the frozen RTL, gave
the same coverage and mutant figures (``runs/signoff-038.rst``).

Two more of each draw were proved to change no output or were set aside by
sign-off's rule for a memory's idle pins, and were drawn again.

Restart and end of push
-----------------------

The ``cut`` and ``spacing`` cases of every case set end with sessions for
two rules of the interface note. The words that the files held before are
kept, and the new sessions follow them.

- ``spacing``: three runs in which a ``CTRL`` write that sets ``run`` comes
  while the engine still finishes the run before. The bench expects
  ``PSLVERR`` on it and ``run`` clear when ``CTRL`` is read back. The write
  comes during the last push, during a last push that serves a trigger
  close, and after the last push ended while it is compensated, with a
  marker 100 cycles after the write. The last pixel must hold every push of
  its run and leave after the pixels before it.
- ``cut``: windows reach past the push period, so each marker cuts the push
  before it, and ``run`` is cleared during the fifth push. The sixth marker
  comes while ``run`` is clear and must cut the fifth push, whose pixel then
  leaves with ``cut`` and ``last``.

On the base RTL before the mend, ``cut`` failed with 3 errors and
``spacing`` with 4 (``PSLVERR`` 0 where 1 was due, ``run`` read back set,
the last pixel with 2 pushes where 3 were due, the watchdog). After it,
both pass on the base, final, eco1, lp and pxa8 RTL. The RTL before the
mend was not run on the other revisions.

Slack gates
-----------

``scripts/check_stage.py`` keys a pending row by stage, kind and revision,
and fails a slack below the figure that the row begins with
(``make test-check-slack`` shows it failing on a slack of -1.532 ns under a
row of -0.200 ns, on a row with no figure and on another revision's row).

``scripts/check_scan_enable.py`` (in ``make check-slack``) reads the report
stage's paths from ``scan_en`` in shift mode and fails unless both the
slow and the fast scene report a path from ``scan_en``, each from the scan
ports' 6.0 ns budget (0.0 ns for hold), all met. Run on base run 128's
routed layout under the shift constraints of the commit before ``scan_en``
was timed, the report read ``No paths found.`` at both scenes and the gate
failed; under the current constraints it passes on base 128, final 121,
eco1 122, lp 126 and pxa8 123 (the integration notes' "Scan" gives the
figures). ``make test-check-slack`` shows it failing on a report with no
path, a violated path, a wrong budget, no fast scene, a cut-off path, a
line it does not know and a missing report.

Known survivors
---------------

These mutants change nothing that the ports can show within the interface
note's rules, so no test is written for them.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Reason
   * - ``u_regs.abandoned`` never set (``!request_seen`` stuck at 0)
     - The flag matters only if a new request reaches the core before it
       has answered the request that ``presetn`` dropped. The longest
       access, a matrix read, is answered about 26 ``core_clk`` cycles
       (200 ns) after its request rises. A new request needs ``presetn``'s
       8 ``pclk`` cycles and 5 more for the reset synchronizer and the
       acknowledge synchronizer, and reaches the core about 280 ns after
       the old one. A trial with ``presetn`` held for only 3 cycles did
       show the mutant, through the first read after the reset
   * - Header sent without waiting for the first words (``header_ready``
       stuck at 1)
     - The header then leaves as soon as the pixel is complete, and
       ``pix_valid`` may drop before beat 1. The interface note lets
       ``pix_valid`` drop between any two beats, and the beats and their
       order are unchanged
   * - Bit 28 of the pixel number stuck at 0
     - Needs 2^28 pixels, about 3.9 hours of acquisition at the shortest
       trigger spacing
   * - Lane 13's clock gate always enabled
     - Every register behind the gate loads only under a condition that is
       part of the gate's enable, so an extra edge reloads the value it
       holds, or moves the macro's pins while the macro is not enabled. It
       costs power only. Sign-off's proof does not finish on the whole
       block
   * - Reset of the converter's window queue lost
     - A queue word is used only while the queue count, which is reset,
       says that it holds a fetched word. Each word is written before it is
       counted
   * - Reset of the queue slots' push counts lost
     - A slot's push count is written when the slot is taken, before its
       header can be sent. The reset value reaches ``pix_data`` only while
       ``pix_valid`` is low, where the interface note gives the data no
       value

No run fails, so there are no listed misses.

Not tested here
---------------

- **Scan.** ``scan_en`` and ``scan_mode`` are held at 0. The flow's own scan
  shift simulation shifts through every chain.
- **Saturation beyond short runs.** The 16-bit counters at 65,535 events,
  ``PUSH_CYCLES`` at 65,535, the header's push count at 65,535, the 32-bit
  counters, pixel numbers past 2^28, a window's peak count at 65,535 and a
  pixel total at 2^32 - 1 (256 full-scale pushes in one pixel). Each needs
  far more simulated time than the 40 s budget allows, or a sample pattern
  that the driver does not make.
- **Metastability.** Synchronizers are plain flip-flops in simulation. The
  bench varies the phase between the clocks, and accepts either pixel for
  a push that ends in the trigger's uncertain cycle, but never models a
  flip-flop that resolves late.
- **Samples in core reset.** ``run`` is clear after a core reset, so
  samples, markers and triggers in and just after it would be ignored for
  that reason too. The bench does not drive them.
