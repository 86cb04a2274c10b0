Release 1.6 sign-off, runs 121 to 128
======================================

Each layout of record was signed off by ``make signoff RUN=R SIGNOFF_FLAGS=--record
SIGNOFF_CORES=5``, which runs the project's checks and then the whole sign-off with
the kit's main DRC rules (``signoff/pxa-main-rules.toml``, ``pxa8-main-rules.toml``).
The kit's extra rules were run on the base layout alone (0 markers,
``runs/extra-drc.rst``).

.. list-table::
   :header-rows: 1

   * - Revision, run
     - Verdict
     - Setup slow func / shift
     - Hold fast
     - Power
     - Cells synthesized
   * - final, 121
     - ``SIGNOFF PASS pxa-final: 30 passed``
     - +0.110 / +2.317 ns
     - +0.0294 ns
     - 60.68 mW
     - 88,761
   * - eco1, 122
     - ``SIGNOFF PASS pxa-eco1: 30 passed``
     - +0.120 / +2.510 ns
     - +0.0298 ns
     - 59.81 mW
     - 89,086
   * - pxa8, 123
     - ``SIGNOFF PASS pxa8: 29 passed``
     - +0.035 / +0.165 ns
     - +0.0453 ns
     - 41.50 mW
     - 63,830
   * - lp, 126
     - ``SIGNOFF PASS pxa-lp: 30 passed``
     - +0.022 / +1.625 ns
     - +0.0438 ns
     - 44.06 mW
     - 88,458
   * - base, 128
     - ``SIGNOFF PASS pxa-base: 29 passed``
     - +0.028 / +1.719 ns
     - +0.0452 ns
     - 59.58 mW
     - 83,237

pxa8, run 123 (the other revisions' lists differ only in their figures and
the frozen check, which holds ports, pins, pin order and outline against the base):

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  bench        16 of 16 items passed, 97 s
    PASS  crossings    10 of 10 items passed, 172 s
    PASS  placement    3 of 3 items passed, 203 s
    PASS  antenna      1 of 1 items passed, 259 s
    PASS  equiv        6 of 6 items passed, 259 s
    PASS  coverage     3 of 3 items passed, 346 s
    PASS  parasitics   3 of 3 items passed, 554 s
    PASS  electrical   19 of 19 items passed, 558 s
    PASS  power        4 of 4 items passed, 562 s
    PASS  corners      12 of 12 items passed, 563 s
    PASS  slack        36 of 36 items passed, 564 s
    PASS  grid         7 of 7 items passed, 594 s
    PASS  rtl          7 of 7 items passed, 741 s
    PASS  clocks       16 of 16 items passed, 1048 s
    PASS  constrained  19 of 19 items passed, 1048 s
    PASS  sdc          21 of 21 items passed, 1048 s
    PASS  exceptions   3 of 3 items passed, 1048 s
    PASS  lvs          12 of 12 items passed, 1291 s
    PASS  ir           2 of 2 items passed, 1417 s
    PASS  drc          3 of 3 items passed, 1477 s
    PASS  routing      6 of 6 items passed, 1541 s
    PASS  macros       15 of 15 items passed, 1579 s
    PASS  gatesim      24 of 24 items passed, 1591 s
    PASS  mutants      2 of 2 items passed, 1827 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pxa8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Base run 127 failed sign-off on one check, electrical, with 28 checks
passed: ``u_vecbuf.u_buffer_mem.u_macro/B_DOUT[19]`` drove 78.94 fF at the
slow corner (71.9 fF typical, 64.97 fF fast) where the SRAM allows 64 fF,
in both modes. Run 128 buffers three SRAM outputs, and no pin stands over.

base, run 128, its electrical check and verdict:

::

    PASS  electrical   19 of 19 items passed, 265 s
                       capacitance/func/slow_1p08V_125C: 0 pins over;
                       worst u_vecbuf.u_buffer_mem.u_macro/B_DOUT[22] 50.7 fF (at most 64)
    SIGNOFF PASS pxa-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Rebuilt from the release commit
-------------------------------

A clean clone of commit 0936dff (the scripts and RTL of commit c4d1fc4)
ran ``.ci/run`` with an empty home and passed in 8,481 s. Its routed
layouts were copied into a build folder and signed off by ``make signoff
RUN=R SIGNOFF_CORES=N`` without ``--record``, so that the record check
compares the figures with those that the runs of record wrote to
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Revision
     - Cores
     - Verdict
     - Record check
   * - base (run 128)
     - 6
     - ``SIGNOFF PASS pxa-base: 30 passed``
     - ``PASS  record       17 of 17 items passed``
   * - final (run 121)
     - 7
     - ``SIGNOFF PASS pxa-final: 31 passed``
     - ``PASS  record       17 of 17 items passed``
   * - eco1 (run 122)
     - 10
     - ``SIGNOFF PASS pxa-eco1: 31 passed``
     - ``PASS  record       17 of 17 items passed``
   * - pxa8 (run 123)
     - 10
     - ``SIGNOFF PASS pxa8: 30 passed``
     - ``PASS  record       17 of 17 items passed``
   * - lp (run 126)
     - 14
     - ``SIGNOFF PASS pxa-lp: 31 passed``
     - ``PASS  record       17 of 17 items passed``
