Routed traffic across the macro rows, run 039
=============================================

Vertical wires can cross a column's stack of SRAM pairs only where no macro
stands: in the converter band, the two channels and the east band. Over the
macros only Metal5 is free, so horizontal wires cross a column on Metal5 over
its macros or on Metal3 and Metal5 through its streets. The plan sizes the
channels from the traffic across the macro rows, so we measured that traffic
on the run of record.

The database is flow run 039, the routed DEF after the ECO stage
(``build/flow/r039/final/pxa.def``). We counted its detailed routes, not the
global router's guides. ``scripts/route_traffic.py`` reads every net's wires
(about 30 s on one thread) and counts three things:

* For each strip, at a cut through the middle height of every macro in the
  columns beside it, the nets with a Metal2 or Metal4 wire across the cut
  inside the strip. They are held against width / 0.48 um tracks per layer,
  and against the tracks left by the flow's global-route adjustments
  (Metal2 0.5, Metal4 0.15, as ``route.sig`` of run 039 records).
* For each column, the nets that cross its middle x on Metal3 or Metal5 in
  each street, gap and macro, against height / 0.42 um tracks per layer
  (Metal5 alone over a macro).
* The crossings of each strip by unit pair, driver unit to load units, with
  clock, reset, scan chain, scan enable and power nets as classes of their
  own.

The width a strip needs gives each net of its peak cut one usable track at
the adjustments, with 20% headroom (0.43 um a net). The script stops with a
message and exit code 1 on a DEF without routed wires, an unparsed net
statement or a macro of the placement file that the DEF lacks. Given the
placed DEF of the same run, it failed as it should::

  route_traffic: no routed wires: not one of 103952 nets has ROUTED wiring

A placement file naming a macro that the DEF lacks, and a copy of the
routed DEF with one unknown word in a wire, failed in the same way.

What the channels carry
-----------------------

Channel A-B is the tightest strip. Its peak cut, through lane 9, holds 370
nets, 74% of all its tracks and 110% of those that the adjustments leave, so
the detailed router used part of the reserve (run 039 routed and signed off
without a violation). The peak lies where column A's lane-2 macro (y 908 to
1027 um) overlaps column B's lane-9 macro (y 957 to 1075 um). The streets of
the two columns do not line up, so every wire between streets A2 and B2 and
streets A3 and B3 turns vertical in the channel there. Of the channel's
3,555 crossings:

* 1,647 come from the MAC array's own unit (``u_mac``). These are the
  branch registers of the operand and command tree (``u_mac.g_branch``),
  most of which the placer put into the channel itself, and the lane
  configuration bus (``u_mac.lane_cfg_wdata``), which takes matrix writes to
  every lane.
* 613 are the reset tree, with 64 nets at the peak cut.
* 510 are the lanes' result and read-back chains, lane 1 to 2, 11 to 8 and
  9 to 6 among them.
* 407 are the register block's writes, mostly to the converter
  (``u_regs.wdata`` and ``cfg_word``), with 46 nets at the peak cut.

Channel B-C peaks at 294 nets through lane 10 (87% of its usable tracks).
Most of the register block stands in this channel, so the block's own wires
(status counters, ``push_cycles_max`` and the read-back multiplexer) run
along it, 411 crossings. With them go the lanes' chains (the read-back chain
from lane 15 into the register block, lane 9 to 6 and 13 to 10), the tail's
copy of each closed pixel to the output queue, 195 crossings, and the
trigger unit, 199.

Half of the converter band's crossings are the converter's own logic (1,357
of 2,637), a quarter are the reset tree (617), and the rest are the sample
pins, the chains from lane 1 to 2 and from lane 3 to 4, and the converter's
writes to the vector buffer. Its peak of 456 nets uses 73% of the usable
tracks. The east band peaks at the tail memory with 101 nets, the end of the
result chain (lane 15 to the tail), the tail's queue writes and the trigger
unit, and 18 more nets cross beside it in the die margin.

The clock trunks are small: at most 11 clock nets cross any cut, 2 to 3% of
each strip's crossings. Scan chains and scan enable together reach at most
13 nets at a cut. Power has no Metal2 or Metal4 wire in any strip, since its
straps are Metal5 and TopMetal1.

Horizontally, Metal5 over the macros is almost idle. At most 13 nets cross
a macro (lane 12), against 282 Metal5 tracks, of which about 64 lie under
the power straps. Wires between columns go through the streets, which use
up to 76% of their usable tracks in column A (streets A1 and A2), 55% in
column B and 45% in column C. The register region at the top of column A
carries 94 nets. Horizontal traffic therefore sets no street's height.

What could shrink
-----------------

At the flow's adjustments with 20% headroom the strips need:

.. list-table::
   :header-rows: 1

   * - Strip
     - Width now
     - Width for the measured peak
   * - Converter band
     - 222 um
     - 195 um (its cells set the width)
   * - Channel A-B
     - 120 um
     - 158 um
   * - Channel B-C
     - 120 um
     - 125 um
   * - East band
     - 40 um
     - 43 um, 51 um with the nets in the die margin

As routed, no channel can shrink. Channel A-B is too narrow for its peak at
the adjustments, and channel B-C and the east band are about right. Counted
against all tracks without the adjustments, channel A-B's peak needs 89 um,
107 um with the headroom.

A narrower channel needs traffic moved out of it:

* The reset tree is built as buffer chains during repair. It makes 17% of
  channel A-B's crossings and 23% of the converter band's. A tree planned
  like the clock tree, with trunks and leaves in the streets, would leave a
  few nets per cut.
* The register block's writes to the converter cross column B from
  channel B-C and jog in channel A-B. A fence for it in the register
  region, which now carries little, would take its own wires out of channel
  B-C, while its read-back from lane 15 and the tail would then cross
  instead.
* Streets of columns A and B at the same heights would let wires between
  them cross channel A-B without running along it.

Without the reset tree and the register block's writes, channel A-B's peak
would be 260 nets, which needs 111 um. Neither change was built or measured
here.

Not counted: tracks taken by cell pins and via landings in the strips, the
wider spacing of the clock nets' rule, and wires between the cut lines,
such as in the 8-um gaps between pairs. The width estimate gives each net
one track and was not checked by routing a narrower outline.

Tables
------

The tables below are generated by::

  python3 scripts/route_traffic.py --def build/flow/r039/final/pxa.def --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $FLOW_HOME/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef --macros build/flow/r039/reports/macro_placement.txt --settings flow/pxa/settings.mk --out build/traffic/traffic-039-tables.rst

from ``build/flow/r039/final/pxa.def``.

Vertical traffic
~~~~~~~~~~~~~~~~

==============  ==========  ==============  ======  ===========  ============  ====  ===  =============  =================
Strip           Width (um)  Tracks M2 / M4  Usable  Peak cut     Nets M2 / M4  Nets  Use  Use of usable  Width needed (um)
==============  ==========  ==============  ======  ===========  ============  ====  ===  =============  =================
converter band  222.2       463 / 463       625     A4 lane 4    166 / 290     456   49%  73%            195
channel A-B     119.8       249 / 249       336     B2 lane 9    188 / 182     370   74%  110%           158
channel B-C     120.3       250 / 250       338     B3 lane 10   122 / 173     294   59%  87%            125
east band       39.7        82 / 82         111     C3 tail_mem  43 / 58       101   62%  91%            43
==============  ==========  ==============  ======  ===========  ============  ====  ===  =============  =================

Usable tracks take the global router's adjustments (usable fraction Metal2 0.50, Metal4 0.85). The width needed gives each net of the peak cut one usable track with 20% headroom. A net with wires on both layers counts once. Beside counts the nets that cross the cut next to the strip, in the west column beside a narrower macro or in the die margin, which Nets leaves out.

Units follow the floorplan's rule: a register or macro belongs to the unit of its RTL path, a gate to the unit of all that it drives (through buffers and inverters), and a gate that drives several units to the unit whose registers feed it. Clock nets are marked as clock or reach a clock pin. Reset nets reach a RESET_B pin or carry only the reset synchronizers and reset ports. Scan chain nets run from a Q or scan input to SCD pins alone. Scan enable and mode nets come from those ports or reach SCE pins alone. Power counts the special nets.

Cuts across the converter band (x 10.1 to 232.3 um)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

====================  ======  =======  =======  =====  ====  =====  =====  ====  =============  ======
Cut at the middle of  y (um)  Nets M2  Nets M4  Wires  Nets  Clock  Reset  Scan  Use of usable  Beside
====================  ======  =======  =======  =====  ====  =====  =====  ====  =============  ======
A1 lane 0             70.7    106      63       182    168   5      22     6     27%            0
A1 lane 1             416.7   109      96       214    203   11     33     13    32%            0
A2 window_mem         543.5   96       130      235    224   9      31     8     36%            0
A2 buffer_mem         831.3   162      223      389    385   10     31     11    62%            1
A3 lane 2             967.2   144      259      410    403   11     50     10    64%            1
A3 lane 3             1314.7  159      289      455    446   7      88     10    71%            11
A4 lane 4             1441.5  166      290      466    456   6      119    9     73%            22
A4 lane 5             1788.5  129      224      366    352   11     243    8     56%            1
====================  ======  =======  =======  =====  ====  =====  =====  ====  =============  ======

At the peak cut (A4 lane 4): u_conv to u_conv 197, reset 119, pins to u_conv 58, u_mac.g_lane[3] to u_mac.g_lane[4] 32, u_conv to u_vecbuf 10, u_mac.g_lane[3] to u_mac.g_lane[3-4] 10.

By driver unit, the lanes taken together: u_conv 1,429, reset 617, lanes 226, pins 145, clock 70, scan enable and mode 57, u_mac 44, scan chain 18, u_seq 14, u_regs 12, u_vecbuf 5.

Unit pairs, as net crossings summed over the cuts:

=====  ====================================  =========  =====
Rank   Driver unit to load units             Crossings  Share
=====  ====================================  =========  =====
1      u_conv to u_conv                      1,357      51%
2      pins to u_conv                        145        5%
3      u_mac.g_lane[1] to u_mac.g_lane[2]    104        4%
4      u_mac.g_lane[3] to u_mac.g_lane[4]    62         2%
5      u_conv to u_vecbuf                    61         2%
6      u_mac to u_mac.g_lane[0-1]            25         1%
7      u_mac.g_lane[3] to u_mac.g_lane[3-4]  21         1%
8      u_mac.g_lane[3] to u_mac.g_lane[3]    16         1%
9      u_seq to u_vecbuf                     14         1%
10     u_regs to u_conv                      11         0%
11     u_mac to u_mac.g_lane[4]              10         0%
12     u_mac.g_lane[2] to u_mac.g_lane[2]    9          0%
13     u_conv to u_conv, u_regs              6          0%
14     u_mac.g_lane[5] to u_mac.g_lane[5]    4          0%
15     u_mac.g_lane[4] to u_mac.g_lane[4]    3          0%
rest   other logic, 16 pairs                 27         1%
class  clock                                 70         3%
class  reset                                 617        23%
class  scan enable and mode                  57         2%
class  scan chain                            18         1%
class  power                                 0          0%
all                                          2,637      100%
=====  ====================================  =========  =====

Cuts across the channel A-B (x 1016.8 to 1136.6 um)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

====================  ======  =======  =======  =====  ====  =====  =====  ====  =============  ======
Cut at the middle of  y (um)  Nets M2  Nets M4  Wires  Nets  Clock  Reset  Scan  Use of usable  Beside
====================  ======  =======  =======  =====  ====  =====  =====  ====  =============  ======
A1 lane 0             70.7    14       4        18     18    0      8      10    5%
B1 lane 6             70.7    14       4        18     18    0      8      10    5%
A1 lane 1             416.7   89       106      195    195   4      30     6     58%
B1 lane 7             479.7   92       107      199    199   3      23     8     59%
A2 window_mem         543.5   102      108      210    210   2      35     9     62%
B2 lane 8             606.5   102      119      221    220   2      42     10    65%
A2 buffer_mem         831.3   112      108      221    219   3      38     5     65%            101
A3 lane 2             967.2   194      175      369    369   8      62     10    110%
B2 lane 9             1016.0  188      182      371    370   9      64     10    110%
B3 lane 10            1142.8  147      135      283    282   7      41     7     84%
A3 lane 3             1314.7  145      118      263    263   5      37     1     78%
A4 lane 4             1441.5  133      139      272    272   6      45     4     81%
B3 lane 11            1552.4  147      130      277    277   3      41     9     82%
B4 lane 12            1679.2  155      159      315    313   4      59     8     93%
A4 lane 5             1788.5  156      156      312    312   4      79     8     93%
B4 lane 13            2088.5  4        14       18     18    1      1      0     5%
====================  ======  =======  =======  =====  ====  =====  =====  ====  =============  ======

At the peak cut (B2 lane 9): reset 64, u_regs to u_conv 46, u_mac.g_lane[11] to u_mac.g_lane[8] 35, u_mac to u_mac.g_lane[8-9] 28, u_mac to u_mac.g_lane[6-7,14-15] 24, u_mac.g_lane[1] to u_mac.g_lane[2] 23.

By driver unit, the lanes taken together: u_mac 1,647, reset 613, lanes 510, u_regs 407, u_seq 108, scan chain 82, u_conv 64, clock 61, scan enable and mode 33, u_apb 16, u_vecbuf 9, u_trigger 5.

Unit pairs, as net crossings summed over the cuts:

=====  ====================================  =========  =====
Rank   Driver unit to load units             Crossings  Share
=====  ====================================  =========  =====
1      u_mac to u_mac.g_lane[6-7,14-15]      272        8%
2      u_regs to u_conv                      243        7%
3      u_mac to u_mac                        204        6%
4      u_mac to u_mac.g_lane[0-3]            174        5%
5      u_mac.g_lane[1] to u_mac.g_lane[2]    170        5%
6      u_mac to u_mac.g_lane[0-1]            158        4%
7      u_mac.g_lane[11] to u_mac.g_lane[8]   134        4%
8      u_mac to u_mac.g_lane[8-11]           133        4%
9      u_mac to u_mac.g_lane[0-1,6-7,14-15]  109        3%
10     u_mac to u_mac.g_lane[8-9]            86         2%
11     u_regs to u_conv, u_tail              78         2%
12     u_mac to u_mac.g_lane[0-1,6]          71         2%
13     u_mac to u_mac.g_lane[0-1,6-9,14-15]  63         2%
14     u_seq to u_vecbuf                     58         2%
15     u_mac.g_lane[9] to u_mac.g_lane[6]    50         1%
rest   other logic, 93 pairs                 763        21%
class  clock                                 61         2%
class  reset                                 613        17%
class  scan enable and mode                  33         1%
class  scan chain                            82         2%
class  power                                 0          0%
all                                          3,555      100%
=====  ====================================  =========  =====

Cuts across the channel B-C (x 1921.1 to 2041.4 um)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

====================  ======  =======  =======  =====  ====  =====  =====  ====  =============  ======
Cut at the middle of  y (um)  Nets M2  Nets M4  Wires  Nets  Clock  Reset  Scan  Use of usable  Beside
====================  ======  =======  =======  =====  ====  =====  =====  ====  =============  ======
B1 lane 6             70.7    10       1        11     11    0      0      11    3%
C1 lane 14            70.7    10       1        11     11    0      0      11    3%
C1 lane 15            472.7   28       84       112    112   5      5      9     33%
B1 lane 7             479.7   28       84       112    112   5      5      9     33%
B2 lane 8             606.5   24       90       114    114   5      5      11    34%
C2 even_mem           650.0   26       92       118    118   5      5      11    35%
B2 lane 9             1016.0  107      168      283    274   7      15     10    81%
C2 odd_mem            1086.7  97       163      268    258   9      17     9     76%
B3 lane 10            1142.8  122      173      303    294   8      19     11    87%
C3 tail_mem           1264.0  105      158      266    262   5      21     3     78%
B3 lane 11            1552.4  81       115      198    196   3      5      6     58%
B4 lane 12            1679.2  99       107      209    206   4      4      6     61%
C3 pixel_mem          2079.4  0        0        0      0     0      0      0     0%
B4 lane 13            2088.5  0        0        0      0     0      0      0     0%
====================  ======  =======  =======  =====  ====  =====  =====  ====  =============  ======

At the peak cut (B3 lane 10): u_regs to u_regs 84, u_tail to u_outq 49, u_trigger to u_tail 21, reset 19, u_mac.g_lane[15] to u_regs 19, u_trigger to u_trigger 16.

By driver unit, the lanes taken together: lanes 574, u_regs 438, u_tail 201, u_trigger 199, u_mac 165, reset 101, u_conv 86, scan chain 59, clock 56, scan enable and mode 48, u_seq 20, u_pixel 12, u_outq 9.

Unit pairs, as net crossings summed over the cuts:

=====  ============================================  =========  =====
Rank   Driver unit to load units                     Crossings  Share
=====  ============================================  =========  =====
1      u_regs to u_regs                              411        21%
2      u_tail to u_outq                              195        10%
3      u_mac.g_lane[9] to u_mac.g_lane[6]            144        7%
4      u_mac.g_lane[15] to u_regs                    143        7%
5      u_trigger to u_trigger                        108        5%
6      u_conv to u_regs                              78         4%
7      u_mac.g_lane[15] to u_mac.g_lane[15], u_regs  74         4%
8      u_trigger to u_tail                           65         3%
9      u_mac.g_lane[11] to u_mac.g_lane[8]           56         3%
10     u_mac.g_lane[13] to u_mac.g_lane[10]          56         3%
11     u_mac.g_lane[13] to u_mac.g_lane[10,13]       42         2%
12     u_mac.g_lane[9] to u_mac.g_lane[6,9]          34         2%
13     u_mac to u_mac.g_lane[7-9,14-15]              31         2%
14     u_mac to u_mac.g_lane[7-8,14-15]              30         2%
15     u_mac to u_mac                                14         1%
rest   other logic, 62 pairs                         223        11%
class  clock                                         56         3%
class  reset                                         101        5%
class  scan enable and mode                          48         2%
class  scan chain                                    59         3%
class  power                                         0          0%
all                                                  1,968      100%
=====  ============================================  =========  =====

Cuts across the east band (x 2825.9 to 2865.6 um)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

====================  ======  =======  =======  =====  ====  =====  =====  ====  =============  ======
Cut at the middle of  y (um)  Nets M2  Nets M4  Wires  Nets  Clock  Reset  Scan  Use of usable  Beside
====================  ======  =======  =======  =====  ====  =====  =====  ====  =============  ======
C1 lane 14            70.7    6        1        7      7     0      0      5     6%             0
C1 lane 15            472.7   5        25       30     30    0      0      4     27%            0
C2 even_mem           650.0   8        20       28     28    0      0      4     25%            2
C2 odd_mem            1086.7  14       31       45     45    0      0      5     41%            34
C3 tail_mem           1264.0  43       58       103    101   2      5      5     91%            18
C3 pixel_mem          2079.4  0        0        0      0     0      0      0     0%             0
====================  ======  =======  =======  =====  ====  =====  =====  ====  =============  ======

At the peak cut (C3 tail_mem): u_trigger to u_trigger 35, u_tail to u_outq 26, u_mac.g_lane[15] to u_tail 23, reset 5, u_tail to u_outq, u_tail 5, scan chain 3.

By driver unit, the lanes taken together: lanes 93, u_tail 50, u_trigger 37, scan chain 19, reset 5, scan enable and mode 4, clock 2, u_outq 1.

Unit pairs, as net crossings summed over the cuts:

=====  ============================================  =========  =====
Rank   Driver unit to load units                     Crossings  Share
=====  ============================================  =========  =====
1      u_mac.g_lane[15] to u_tail                    62         29%
2      u_tail to u_outq                              45         21%
3      u_trigger to u_trigger                        37         18%
4      u_mac.g_lane[15] to u_mac.g_lane[15], u_tail  28         13%
5      u_tail to u_outq, u_tail                      5          2%
6      u_mac.g_lane[14] to u_mac.g_lane[14]          2          1%
7      u_mac.g_lane[15] to u_mac.g_lane[15]          1          0%
8      u_outq to u_outq                              1          0%
rest   other logic, 0 pairs                          0          0%
class  clock                                         2          1%
class  reset                                         5          2%
class  scan enable and mode                          4          2%
class  scan chain                                    19         9%
class  power                                         0          0%
all                                                  211        100%
=====  ============================================  =========  =====

Horizontal traffic
~~~~~~~~~~~~~~~~~~

Column A, across x = 624.6 um
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=============  ================  ===========  =========  =========  ===============  =======  =======  ====  =============
Range          y (um)            Height (um)  Tracks M3  Tracks M5  M5 under straps  Nets M3  Nets M5  Nets  Use of usable
=============  ================  ===========  =========  =========  ===============  =======  =======  ====  =============
A1 lane 0      11.3 to 130.1     118.8        -          282        64               -        1        1     0%
street A1      130.1 to 357.3    227.2        540        540        0                299      257      555   76%
A1 lane 1      357.3 to 476.1    118.8        -          282        65               -        3        3     1%
gap            476.1 to 484.1    8.0          19         19         0                5        0        5     19%
A2 window_mem  484.1 to 602.9    118.8        -          282        65               -        4        4     2%
street A2      602.9 to 762.9    160.0        380        380        0                197      193      390   76%
A2 buffer_mem  762.9 to 899.8    137.0        -          326        70               -        8        8     3%
gap            899.8 to 907.8    8.0          19         19         0                0        2        2     8%
A3 lane 2      907.8 to 1026.6   118.8        -          282        63               -        6        6     3%
street A3      1026.6 to 1255.3  228.7        544        544        0                286      213      498   68%
A3 lane 3      1255.3 to 1374.1  118.8        -          282        64               -        4        4     2%
gap            1374.1 to 1382.1  8.0          19         19         0                0        1        1     4%
A4 lane 4      1382.1 to 1500.9  118.8        -          282        65               -        3        3     1%
street A4      1500.9 to 1729.1  228.2        543        543        0                258      163      420   57%
A4 lane 5      1729.1 to 1847.9  118.8        -          282        64               -        7        7     3%
north end      1847.9 to 2150.8  302.9        721        721        0                71       23       94    10%
=============  ================  ===========  =========  =========  ===============  =======  =======  ====  =============

Column B, across x = 1528.9 um
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==========  ================  ===========  =========  =========  ===============  =======  =======  ====  =============
Range       y (um)            Height (um)  Tracks M3  Tracks M5  M5 under straps  Nets M3  Nets M5  Nets  Use of usable
==========  ================  ===========  =========  =========  ===============  =======  =======  ====  =============
B1 lane 6   11.3 to 130.1     118.8        -          282        64               -        0        0     0%
street B1   130.1 to 420.3    290.2        690        690        0                275      123      398   43%
B1 lane 7   420.3 to 539.1    118.8        -          282        63               -        1        1     0%
gap         539.1 to 547.1    8.0          19         19         0                1        0        1     4%
B2 lane 8   547.1 to 665.9    118.8        -          282        64               -        4        4     2%
street B2   665.9 to 956.6    290.7        692        692        0                276      145      421   45%
B2 lane 9   956.6 to 1075.4   118.8        -          282        64               -        11       11    5%
gap         1075.4 to 1083.4  8.0          19         19         0                0        1        1     4%
B3 lane 10  1083.4 to 1202.2  118.8        -          282        63               -        8        8     3%
street B3   1202.2 to 1493.0  290.8        692        692        0                266      167      433   46%
B3 lane 11  1493.0 to 1611.8  118.8        -          282        65               -        3        3     1%
gap         1611.8 to 1619.8  8.0          19         19         0                1        0        1     4%
B4 lane 12  1619.8 to 1738.5  118.8        -          282        65               -        13       13    5%
street B4   1738.5 to 2029.1  290.6        691        691        0                314      199      513   55%
B4 lane 13  2029.1 to 2147.9  118.8        -          282        64               -        2        2     1%
north end   2147.9 to 2150.8  2.9          6          6          0                0        0        0     0%
==========  ================  ===========  =========  =========  ===============  =======  =======  ====  =============

Column C, across x = 2433.7 um
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

============  ================  ===========  =========  =========  ===============  =======  =======  ====  =============
Range         y (um)            Height (um)  Tracks M3  Tracks M5  M5 under straps  Nets M3  Nets M5  Nets  Use of usable
============  ================  ===========  =========  =========  ===============  =======  =======  ====  =============
C1 lane 14    11.3 to 130.1     118.8        -          282        64               -        0        0     0%
street C1     130.1 to 413.3    283.2        674        674        0                271      138      409   45%
C1 lane 15    413.3 to 532.1    118.8        -          282        64               -        1        1     0%
gap           532.1 to 540.1    8.0          19         19         0                0        0        0     0%
C2 even_mem   540.1 to 759.8    219.8        -          523        116              -        0        0     0%
street C2     759.8 to 976.8    217.0        516        516        0                195      58       253   36%
C2 odd_mem    976.8 to 1196.6   219.8        -          523        116              -        0        0     0%
gap           1196.6 to 1204.6  8.0          19         19         0                0        0        0     0%
C3 tail_mem   1204.6 to 1323.4  118.8        -          282        63               -        3        3     1%
street C3     1323.4 to 2010.9  687.6        1,637      1,637      0                523      121      644   29%
C3 pixel_mem  2010.9 to 2147.9  137.0        -          326        69               -        0        0     0%
north end     2147.9 to 2150.8  2.9          6          6          0                0        0        0     0%
============  ================  ===========  =========  =========  ===============  =======  =======  ====  =============

Over a macro only Metal5 counts. Usable tracks take the adjustments (usable fraction Metal3 0.50, Metal5 0.85). The Metal5 tracks under the power straps are shown, not subtracted.
