The kit's extra DRC rules on the layouts of record
==================================================

Sign-off leaves the kit's extra DRC rules out of a release of over 10,000
cells, and no layout of record had been checked against them. Each layout
is checked by sign-off's drc with the extra rules on, in a folder of its
own (``make extra-drc RUN=R``, which runs ``signoff run
signoff/pxa-extra.toml --only drc`` with the revision's variables, or
``signoff/pxa8-extra.toml`` for the derivative; both include the
revision's configuration and add ``[decks] extra_rules = true``).

First attempt
-------------

The first attempt started all five at once at two cores each: base 064,
final 062, eco1 068, lp 079 and release 1.4's pxa8 run 086. Together with a
layout run they took the machine's 47 GB, and the kernel stopped two
KLayout processes for memory, in base's and final's main deck runs. Those
two and run 086's were stopped by hand. At two cores sign-off ran the
extra rules of eco1 and lp as one flat KLayout job each, and both failed:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 11458 s
   klayout had not finished after 180 minutes (patience = 3 triples every time-out)

.. list-table::
   :header-rows: 1

   * - Layout
     - Command
     - Time
     - Result
   * - eco1, run 068
     - ``make extra-drc RUN=eco1`` (``-j 2``)
     - 191 min, 11.1 GB at most
     - failed: the extra rules' KLayout job timed out at 180 minutes;
       database hold and GDS checks passed
   * - lp, run 079
     - ``make extra-drc RUN=lp`` (``-j 2``)
     - 192 min, 10.1 GB at most
     - failed in the same way
   * - base, final, pxa8 run 086
     - ``make extra-drc`` (``-j 2``)
     - stopped
     - not run to the end (memory)

A whole sign-off run splits the extra rules into six KLayout jobs, each
with part of the deck, which ran 3 to 15 minutes each on the re-spin's
layout side by side. The released layouts were therefore run again with
six cores (``EXTRA_DRC_CORES=6``), one or two at a time.

Results
-------

With the extra rules sign-off's drc runs 862 KLayout rules, against 590
without them at a release.

.. list-table::
   :header-rows: 1

   * - Layout
     - Command
     - Time
     - Markers
   * - base, run 064
     - ``make extra-drc RUN=base EXTRA_DRC_CORES=6``
     - 82 min (drc check at 4,904 s), 5.3 GB at most
     - 0 (``PASS drc 3 of 3 items``, 862 rules)
   * - pxa8, run 105 (release 1.5)
     - the whole sign-off, ``make -j2 signoff RUN=pxa8
       SIGNOFF_FLAGS=--record SIGNOFF_CORES=5``, whose configuration no
       longer turns the extra rules off
     - drc check at 4,656 s of the run
     - 0 (``PASS drc 3 of 3 items``, 862 rules)
   * - final, run 062
     - ``make extra-drc RUN=final EXTRA_DRC_CORES=4``
     - 79 min (drc check at 4,726 s), 5.6 GB at most
     - 0 (``PASS drc 3 of 3 items``, 862 rules)
   * - eco1, run 068
     - ``make extra-drc RUN=eco1 EXTRA_DRC_CORES=3``, beside the release
       sign-off, CI and two other runs
     - 100 min (drc check at 5,982 s), 5.6 GB at most
     - 0 (``PASS drc 3 of 3 items``, 862 rules)
   * - lp, run 079
     - ``make extra-drc RUN=lp EXTRA_DRC_CORES=4``
     - 84 min (drc check at 5,052 s), 5.5 GB at most
     - 0 (``PASS drc 3 of 3 items``, 862 rules)

Release 1.6
-----------

.. list-table::
   :header-rows: 1

   * - Layout
     - Command
     - Time
     - Markers
   * - base, run 128 (as a clean clone of commit 0936dff rebuilt it,
       with run 128's sign-off figures)
     - ``make extra-drc RUN=base EXTRA_DRC_CORES=4``, beside two whole
       sign-offs
     - 94 min (drc check at 5,622 s), 4.5 GB in the main deck's KLayout
       run
     - 0 (``PASS drc 3 of 3 items``, 862 rules)

The extra rules were not run on release 1.6's final, eco1, lp and pxa8
layouts.

No layout that was checked shows a marker of the extra rules, so
``tb/pending`` lists none. The first attempts of eco1 and lp stay recorded above as the
failures they were.
