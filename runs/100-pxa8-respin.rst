8-lane derivative re-spun for area, runs 100 onwards
====================================================

Release 1.4's layout (run 086) filled 54.3% of the core less the macros.
The re-spin sizes the streets, the converter band and the channels from
what run 086 measured (the design plan's "Re-spin for area"), and fixes
the lanes' memory power at its cause first, since that changes the RTL.

Memory power
------------

Sign-off's power check read 5.01 mW for pxa8's memories against lp's 2.61
mW, and 0.238 mW for each of the 16 lane macros against 0.134 mW for a
16-lane lane macro. We split each macro's power by pin group on sign-off's
own inputs of run 086 (``make power-table RUN=pxa8``: its layout, typical
parasitics and the workload's activity). The table takes each group's
toggles away in turn and reads the drop.

.. list-table:: Run 086, workload, per push of 2,080 cycles (24 pushes)
   :header-rows: 1

   * - Memory
     - Enabled
     - Writes
     - Reads
     - mW
     - Mask pins
     - Data pins
     - Address pins
     - Clock, enables, leakage
   * - Each lane macro (16)
     - 268
     - 11
     - 256
     - 0.238
     - 0.190
     - 0.024
     - 0.001
     - 0.022
   * - Window memory
     - 177
     - 23
     - 158
     - 0.017
     - 0.004
     - 0.002
     - 0.000
     - 0.011
   * - Vector buffer (A write, B read)
     - 128 / 2,050
     - 128
     - 2,050
     - 1.034
     - 0.000
     - 0.017
     - 0.001
     - 1.018
   * - Tail memory
     - 565
     - 298
     - 268
     - 0.147
     - 0.008
     - 0.040
     - 0.000
     - 0.100
   * - Pixel memory (A read, B write)
     - 117 / 117
     - 117
     - 117
     - 0.009
     - 0.000
     - 0.006
     - 0.000
     - 0.002
   * - Output queue, each of two
     - 19 / 8
     - 15
     - 8 / 8
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000

A pxa8 lane macro sees 256 reads a push, as a 16-lane lane macro does, so
the reads do not explain its power. 80% of it is the mask pins. The kit's
memory model charges every toggle of a mask or data pin, 0.23 pJ rising
and 0.10 pJ falling, whether the macro is enabled or not. The lane loads
its write mask at every cycle of the lane clock, all ones for a read and
one half (``{cfg_high, !cfg_high}``) otherwise, so 32 of the 64 mask pins
turn over whenever a read follows an idle cycle or the other way round.
Both macros of a lane share the register, so both see every toggle. The
lane clock runs in 56% of the cycles at 8 lanes (73 M edges a second on
``A_CLK``) against 31% at 16 lanes, and each mask pin toggles 18 M times a
second against 9.9 M. The 16-lane block has the same cause, at half the
rate and on one macro a lane. The write data is loaded the same way and
makes the next 10%.

The cause is the design, so the lanes now load the write data and mask for
a write only (``eco/pxa8-rtl.patch``, ``access_write``). The memory
contents and the read data do not change, since the macros read these
pins only in a write cycle. The released 16-lane revisions keep their RTL.

The measurement has a limit of its own, which stays. Sign-off's power
check weights the clock pin's read energy (49.6 pJ when ``A_MEN`` and
``A_REN`` are high) by the product of the two enables' duties, as if they
were independent. A lane macro's enables are high together in its 256
read cycles a push, 8.8 M times a second, which would draw about 0.44 mW
at 49.6 pJ a read. The check gives 0.022 mW for the clock and enables. With
both enables held at duty 1 the macro reads 3.64 mW, 49.6 pJ at each of
the 73 M clock edges, so the model's energy is read as the kit gives it and
only the weighting differs. The same weighting applies to every revision's
memories, and the figures stay as sign-off gives them.

With the fix, run 105's lane macros read 0.024 mW each (mask pins 0.000,
data pins 0.000, address pins 0.001, clock, enables and leakage 0.022 mW)
at the same 268 enables, 11 writes and 256 reads a push. The memory group
falls from 5.01 to 1.59 mW and sign-off's workload power from 44.08 to
41.18 mW (``make power-table RUN=pxa8`` on run 086's and run 105's
sign-off). The vector buffer, read in 2,050 cycles a push, now makes 1.03
mW of the 1.59.

Smaller outlines in the same column plan
----------------------------------------

Three smaller outlines were drawn in the 16-lane block's column plan, each
placed and clock-tree built at 8 threads and judged at global routing. The
utilization is planned on run 086's 1,216,974 um2 of routed function cells
over the core less the macros' 2,171,083 um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Plan
     - Die (um)
     - Planned
     - Setup at the tree (slow)
     - Global route
   * - 086
     - release 1.4: streets on the 16-lane rule (synthesized units grown
       19%, at 76%), band 270 um, channels 150 um, east band 40 um
     - 2,983.52 x 1,513.10
     - 54.0%
     - +0.475
     - 9,202 gcell edges over the adjusted capacity, all with free tracks
   * - 100
     - streets and band sized on run 086's routed cells at 76%
       (``STREET_AREAS``), lane 7's street 85 um, channels 161.3 and 156.0
       um from their measured traffic, east band 32 um
     - 2,956.16 x 1,482.86
     - 57.3%
     - +0.319
     - 1,367 edges short, 12% of the die over 115%, peak 200% in street A2
   * - 101
     - run 100 with the lane streets at least 120 um (A2 124 um), the band
       at least 250 um, channels 152.6 and 147.4 um (run 086's 300 um split
       by demand)
     - 2,955.68 x 1,501.76
     - 55.9%
     - +0.227
     - first pass 0 edges short but 16,682 over the adjusted capacity by
       37,032 tracks; after the stage's repairs 63 to 70 short (GRT-0232)
   * - 102
     - run 101 with the band at 265 um and channels 150 and 156 um
     - 2,976.80 x 1,501.76
     - 55.1%
     - -0.652
     - first pass 16 edges short, after the repairs 58 to 65 (GRT-0232)

Every failure lay in the same places. Street A2, between the window memory
and the vector buffer, carried more wires out of its ends than it had
tracks: 1,475 nets across 899 tracks in run 100, 1,057 across 828 in run
101 and 1,094 across 779 in run 102. The other lane streets of columns A
and B overflowed along their east ends, where their wires turn into channel
A-B, and channel B-C overflowed beside the tail memory (up to 155% near
2,074, 1,037 um). Run 086's lane streets were 124 and 129 um, padded by
column C, and routed. Sized on their cells, at 113 to 123 um, they did
not, and at 120 to 126 um they came within 70 gcell edges. A lane street
holds one lane's cells at about 63% after routing, and its height is set
by the wires along it: about 300 to 390 nets cross the middle of each
lane street in run 086 (scripts/route_traffic.py), which take 95 to 120 um
of street at the tracks that global routing may use.

So the streets cannot shrink, and with them column A's 968 um of macros
sets the core's height at about run 086's. The band and the channels are
what is left. At 233 um (run 100) and 250 um (run 101) the band pushed
the converter's cells into street A2 (8,200 um2 more at placement than in
run 086), where the wires were already short. Channel B-C is at its limit
at 150 um. The three attempts were stopped at global routing, and the 57%
outline stays open (``pxa8_outline``).

Back to release 1.4's outline
-----------------------------

Release 1.4's plan with the re-spin's RTL did not route at first either,
with the changes that the measured traffic asked for:

.. list-table::
   :header-rows: 1

   * - Run
     - Change against run 086's plan
     - Die (um)
     - Global route
   * - 103
     - channel B-C 156 um, east band 32 um
     - 2,981.60 x 1,513.10
     - 27 gcell edges short, peak 154% in channel B-C beside the tail
       memory; street A2 1,024 nets out of its west end across 710 tracks
   * - 104
     - run 103 with street A2 at 134.8 um and column A's lane streets at
       120.1 um
     - 2,981.60 x 1,513.10
     - 452 short, peak 174% in the east band beside the tail memory; street
       A2 1,278 nets across 972 tracks
   * - 105
     - the east band at 39.5 um only, which keeps release 1.4's die
     - 2,983.52 x 1,513.10
     - no edge short, 15,469 edges over the adjusted capacity by 28,630
       tracks, all with free tracks; routed with 0 violations
   * - 106
     - run 101's outline with Metal3 held back 0.4 instead of 0.5 and the
       channels 147.4 and 152.6 um
     - 2,955.68 x 1,501.76
     - 10 short, peak 150% in channel B-C at the queue street

Street A2's wires run between the converter's cells in the band and its
cells at the window memory's pins along the street, and between the two
halves of the vector buffer's logic. Of the nets that leave the middle of
the street in run 103's placement, 3,166 pins lie to its west and 1,039 to
its east. Their gcell edges carried 32 to 36 wires against 20 usable
tracks. Run 104 moved 15 um of column A's lane streets into A2, and then
the lane streets' east ends and the east band overflowed instead.

On run 104's clock tree database, global routing with Metal3 held back 0.4
instead of 0.5 left 65 edges short but finished, where 0.5 failed with
452. Run 086's detailed router put up to 182 nets on the 306 Metal3 tracks
of its busiest lane street (59%), above the 50% that global routing may
use. Run 106 tried that setting on run 101's smaller outline and still
overflowed.

Run 105 is the re-spin's layout: release 1.4's plan, RTL with the memory
fix, fewer spare cells a cluster and the east band 0.5 um narrower. Its
global route left no edge short, and detailed routing finished with no
violation and no antenna violation in 8 minutes at 8 threads.

Run 102's setup at the tree stage missed by 0.652 ns on the kept reset
tree from the core reset synchronizer to the tail's ``slow_charge_high``
registers, and at placement by 0.482 ns on ``u_seq.vec_read_half`` to the
vector buffer through a chain of 1x buffers, as in run 080. Run 101 met
both. Neither was followed further, since global routing failed first.

The scripts that measure the streets and the power table fail on a bad
input: ``scripts/street_area.py`` given a DEF cut short stops with
``FAIL street area: macro u_mac.g_lane[0].u_lane.u_matrix_low.u_macro of
flow/pxa/macros_pxa8.tsv is not placed in the DEF``, and the power table,
given a memory row 5% off the instance table, with ``FAIL power table:
memory u_conv.u_window_mem.u_macro: 0.0179 mW with its inputs held at
their activity, 0.0169 mW in the instance table`` (exit 1).

Timing of run 105
-----------------

Run 105's timing fell behind run 086's from the clock tree on: +0.271 ns
at slow after the tree (086: +0.475), -1.748 ns after global routing
(086: -0.270) and -1.115 ns after detailed routing (086: -0.121). Its
ECO rounds then ended at -0.578, -0.613 and, after the electrical check,
-0.442 ns at slow on 16 endpoints:

.. code-block:: text

   u_regs.cfg_target[0]      -> u_regs.response_rdata[31]   -0.442
   u_tail.u_tail_mem.u_macro -> u_tail.tail_word[41]        -0.385
   u_vecbuf.u_buffer_mem     -> u_vecbuf.element[9]         -0.382
   u_mac.g_lane[4].operand[1] -> ...u_lane.partial_low[27]  -0.289

Each of the first three runs through a 1x buffer or gate driving about
0.2 pF of routed wire (``load_slew38274`` ``sg13g2_buf_1`` 0.988 ns,
``rebuffer2738`` ``sg13g2_buf_1`` 1.211 ns behind the tail memory's
output buffer, ``remap35208`` ``sg13g2_or4_1`` 1.111 ns), which the
rounds' setup repair left in place. The ECO stage now ends with a sizing
pass on the extraction of its routed result (``ECO_SIZING_DELAY``): every
cell slower than the pass's limit on a path that still fails is made
stronger in place and the touched nets are routed again. At 0.45 ns the
first pass strengthened 24 of 29 such cells and left one endpoint, the
lane 4 adder at -0.084 ns, whose slowest gate took 0.27 ns.
