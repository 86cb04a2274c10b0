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
  and their read-back. The files are committed, and CI regenerates both
  folders and compares. A session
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

Final revision
--------------

The final revision's bench runs the same twelve runs on
``tests/cases_final``. It is not written yet, and none of what follows has
run. The design review's findings on the final revision (F2, F3, F6, F8 and
F9) ask the following of it.

- **Case folder by variant.** The bench takes its case folder from a
  plusarg that the build's variant sets (``tests/cases`` for ``base``,
  ``tests/cases_final`` for ``final``), never from ``CONFIG``. A missing
  folder or case file fails the run.
- **Revision read.** The ``apb`` run reads ``CONFIG`` and expects revision 1
  on the final cases and revision 0 on the base ones, so a final netlist
  built with its revision parameter left at 0 fails the final cases.
- **Slow words in every session.** Every session of the final cases runs
  with nonzero slow words (``Ts``, ``as`` and ``bs``) in nearly every
  isotope, the ``apb`` and ``reset_sweep`` sessions included. The
  generator does so today, with isotope 5 of the ``limits`` run left at
  zero on purpose, and should assert it. One base session runs with
  nonzero words 128 to 255, so that the base run checks that the engine
  ignores them. A final netlist run on the base cases must then fail on
  pixel data, and that expected failure is recorded.
- **Close service around the final's own pass start.** The spacing run's
  markers around the start of a close's pass of its own are placed from
  the final revision's start, measured on its RTL (derived at about 32
  cycles after the base's), or swept from 20 cycles before the base's start
  to 60 after it. The bench prints the cycle of each swept pixel's header.
  The run fails unless each part of the sweep has one close copied by a
  pass of its own (header about 525 cycles after the pass starts) and one
  copied by the next push (about 2,000 cycles later). This also covers the
  close-service rule of the interface note ("Pixels").
- **Hold at the push period.** The spacing run includes the interface
  note's example of a held push ("Pixels"), with pushes at the push period,
  and reads ``PUSH_CYCLES`` against the note's bound for a held push.
- **Set-up and core reset.** Final sessions write tail words 128 to 255
  before ``run`` is first set, and after the core reset of the
  ``reset_core`` run they rewrite both states of every isotope before the
  next run, as the interface note asks.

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
