.. ============================================================================
.. channels.rst
.. Macro channels and pin diodes, R23, R38 and R46
.. ============================================================================

=========================================
Norma-ASRC macro channels and pin diodes
=========================================

1 Method
========

``make channel-report`` (``flow/scripts/channel_report.tcl``, commit
bcd024e) was run on R23's routed database (variant ``base_eco4``, sign-off
at commit a1b9df3) with two threads:

::

   make channel-report NUM_CORES=2 VARIANT=base_eco4 WORK_HOME=<scratch>/flow \
       ODB=build/flow/results/ihp-sg13g2/norma_asrc/base_eco4/6_final.odb \
       CHANNEL_SPEF=build/signoff/full/parasitics/slow_1p08V_125C.spef

The script finds each channel as the space between two macro pin edges that
face each other, and each comb mouth as a strip 40 um deep along the open
side of the comb, over its full height. Tracks come from the database's
track grids (0.42 um across Metal1, Metal3 and Metal5, 0.48 um across
Metal2 and Metal4). A track is blocked at a cut where a supply wire, a via
of the grid, a routing obstruction or an obstructed macro would overlap a
wire on it. Cuts are taken every 2 um along the box, and each direction is
judged at its worst cut, where the free share summed over Metal2 to Metal5
is smallest. Metal1 is counted per layer only, because global route gives
it no signals and no routed wire of R23 crosses a channel cut on it. Via
shapes are not counted as use.

Cells are classified in this order: sg13g2_antennanp by master, clock cells
by the tree builder's names (``clkbuf_``, ``clkload``, ``clock_balance``)
and the clock gate masters, tie cells by master, repair buffers by the
resizer's and ECO's names (``hold``, ``fanout``, ``wire``, ``load_slew``,
``max_cap``, ``max_length``, ``rebuffer``, ``split``, ``eco_drive_``),
read registers as flops whose D is driven from a macro output through at
most four one-input cells, and BIST as the ``u_bist`` registers and the
gates whose fanout reaches only those registers. The rest is other, mostly
the read bus select and the X-stage registers. Fill cells are not counted.

2 Channels
==========

The tracks of each region at its worst cut are listed below.

.. table:: Tracks at the worst cut, R23 (Metal2 to Metal5)

   ============== =============================== ======== ==== ====== ======== ==== ======
   Region         Box (um)                        H usable H    H free V usable V    V free
                                                           used (%)             used (%)
   ============== =============================== ======== ==== ====== ======== ==== ======
   EB0-EB2        389.76 2444.22 1174.24 2536.38  403      146  63.8   3270     614  81.2
   EB4-EB6        389.76 1949.04 1174.24 2041.20  399      343  14.0   3270     865  73.5
   CF0-CF1        389.76 1453.86 1174.24 1546.02  403      284  29.5   3270     893  72.7
   West mouth     1174.24 1262.52 1214.24 2727.72 6978     699  90.0   166      112  32.5
   EB1-EB3        1943.04 1964.16 2727.52 2056.32 399      198  50.4   3270     547  83.3
   EB5-EB7        1943.04 1468.98 2727.52 1561.14 399      332  16.8   3270     822  74.9
   CF2-CF3        1943.04 973.80 2727.52 1065.96  403      244  39.5   3270     517  84.2
   East mouth     1903.04 782.46 1943.04 2247.66  6978     940  86.5   166      98   41.0
   ============== =============================== ======== ==== ====== ======== ==== ======

Every channel is 92.16 um high. Nets and cells of each region are given in
the next table. A net leaves when it has a pin inside and one outside (a
macro pin counts as inside when its shape touches the box), and passes when
it has wires in the box and no pin there.

.. table:: Nets and cells by region, R23

   ============== ===== ====== ====== ==== ==== ====== ===== ===== === =====
   Region         Nets  Nets   Nets   Read BIST Repair Diode Clock Tie Other
                  leave inside pass
   ============== ===== ====== ====== ==== ==== ====== ===== ===== === =====
   EB0-EB2        143   1817   0      128  172  664    777   85    416 296
   EB4-EB6        246   2294   2      128  172  895    801   119   469 475
   CF0-CF1        393   1732   5      128  191  527    801   132   398 413
   West mouth     476   397    346    0    2    109    16    62    113 342
   EB1-EB3        215   1810   2      128  198  597    766   111   430 334
   EB5-EB7        283   2133   4      128  172  825    691   137   456 415
   CF2-CF3        258   1391   7      128  173  424    770   92    311 263
   East mouth     714   845    386    0    1    238    117   102   163 616
   ============== ===== ====== ====== ==== ==== ====== ===== ===== === =====

Each channel holds 652 to 692 of the pre-route macro-pin diodes, the rest
of its diodes being repair_antennas cells (``ANTENNA_``, 35 to 103) and ECO
diodes (``eco_diode_``, 4 to 13). The two mouths hold 8 and 42 of them.

3 Crowded channels
==================

Two channels have less than 20% of their horizontal tracks free at the
worst cut, EB4-EB6 (14.0%, at x = 617 um) and EB5-EB7 (16.8%, at
x = 2502 um). By layer, Metal3 has 13.9% and 17.8% free there and Metal5
12.6% and 11.9%. The vertical tracks of both keep more than 70%. CF0-CF1
follows at 29.5%.

The used tracks at the worst cut were split by the nets on them. A net
serves the channel when it has a pin on a facing macro or on a read or BIST
cell of the channel. The other nets belong to cells that need no pin there.

.. table:: Used tracks at the worst cut by net, R23

   ======== ==== ===================== =====
   Channel  Used Serving the channel   Other
   ======== ==== ===================== =====
   EB4-EB6  343  223                   120
   EB5-EB7  332  211                   121
   CF0-CF1  284  57                    227
   ======== ==== ===================== =====

A channel gains 4.33 usable horizontal tracks per um of height (399 over
92.16 um at the worst cut), if the placement and routing stay as they are.
The west comb has about 0.7 mm free between CF1 and the FIFO, and the east
comb about 0.26 mm above the output buffer, so either widening below fits
within the fixed outline. The options are compared below.

.. table:: Free horizontal tracks at the worst cut, by option

   ======== ====== ===================== =================== ==========================
   Channel  R23    Wider by 6 rows       Other cells moved   Widening that equals the
                   (22.68 um)            out                 move
   ======== ====== ===================== =================== ==========================
   EB4-EB6  14.0%  31.0%                 44.1%               49.6 um
   EB5-EB7  16.8%  33.2%                 47.1%               52.8 um
   ======== ====== ===================== =================== ==========================

Moving out the cells that need no pin in the channel leaves more, by about
13 to 14 points against a six-row widening, and matches a widening of about
50 um. Both figures are upper bounds. The moved cells' nets were assumed to
leave the cut completely, and a wider channel was assumed to draw no more
cells. Neither option was tried in the flow.

4 Macro-pin diodes
==================

``global_route_setup.tcl`` names its diodes ``antenna_macro_N``. The script
takes every sg13g2_antennanp of that name as one of them, 4,874 cells, of
which 304 now stand on a net without a macro pin, since repair put buffers
between them and the macro after they were placed.

The A pin of sg13g2_antennanp loads 1.16 fF at the slow corner. On the 832
connected DOUT nets, with sign-off's slow-corner parasitics, the load is
given below.

.. table:: DOUT net load at the slow corner, R23

   ========================================= ================
   Figure                                    Value
   ========================================= ================
   DOUT nets with a macro-pin diode          821 of 832
   Diodes on a DOUT net, mean and most       1.04, 2
   Diode load on a net, most                 2.32 fF
   Largest diode share of a net's load       19.0%
   Nets over 64 fF, with the diodes          43
   Nets over 64 fF, without the diodes       40
   Worst net (EB7 A_DOUT[15])                124.27 fF, 1.16 fF of it diode
   ========================================= ================

The diodes push three nets over the limit (EB4 A_DOUT[22] and [44], EB5
A_DOUT[25], at 64.09 to 64.76 fF). The other 40 misses come from wire
(up to 120.55 fF) and lie on EB7 (14), EB4 (13), EB5 (11) and EB6 (2).

In the script's copy of the database (never written), the 4,874 diodes
were disconnected and deleted, and check_antennas ran on the unchanged
routed wires. With the diodes it found 0 violations, and without them 16
nets with 19 pins over the ratio. Those nets carry 31 of the diodes.

.. table:: Nets over the antenna ratio without the macro-pin diodes, R23

   ========== ====== ================================================
   Net        Diodes Pins over the ratio
   ========== ====== ================================================
   net10079   3      CF1 A_DIN[15]
   net10067   2      CF2 A_DIN[49]
   net10063   2      CF2 A_DIN[50]
   net10057   2      CF2 A_DIN[51]
   net10050   2      CF2 A_DIN[20], A_DIN[52]
   net10048   3      CF0 A_DIN[20], CF1 A_DIN[20]
   net10015   1      CF3 A_DIN[58]
   net9971    3      CF0 A_DIN[7], CF1 A_DIN[7]
   net6330    1      _112610_ B_N
   net14394   2      EB6 A_DIN[1]
   net14371   2      EB3 A_DIN[36]
   net14328   1      wire14328 A
   net11118   1      EB5 A_DIN[16]
   net11058   2      EB3 A_DIN[45]
   net10097   3      CF0 A_DIN[12]
   net4329    1      EB7 A_BIST_BM[11]
   ========== ====== ================================================

The routed check therefore needs 31 of the 4,874 macro-pin diodes, on macro
inputs and two gates. The other 4,843, of which 652 to 692 stand in each
channel, add no antenna margin that check_antennas counts. Sign-off's stricter GDS
deck was not run on such a layout.

5 Release 1.1, run R38
======================

The same script (at commit 527c724) was run on R38's final database with
the slow SPEF of R38's sign-off run, two threads, 23 s. R38 has no
pre-route macro-pin diodes, so the script printed its channel, net and
cell tables and then stopped with FLW-0980 ("no antenna_macro_N diode")
before its diode section, with make's status 2. The printed part is kept
in ``runs/channels/r38.txt``. Its tracks and cells are listed below beside
R23's.

.. table:: Horizontal tracks at the worst cut and cells by region, R23 and R38

   ============== ========= ========= ====== ====== ======= ======= ====== ======
   Region         H free    H free    Nets   Nets   Diodes  Diodes  Cells  Cells
                  R23 (%)   R38 (%)   leave  leave  R23     R38     R23    R38
                                      R23    R38
   ============== ========= ========= ====== ====== ======= ======= ====== ======
   EB0-EB2        63.8      64.3      143    162    777     36      2,538  1,521
   EB4-EB6        14.0      38.5      246    280    801     47      3,059  1,869
   CF0-CF1        29.5      23.6      393    323    801     33      2,590  1,612
   West mouth     90.0      89.9      476    488    16      24      644    530
   EB1-EB3        50.4      52.1      215    193    766     16      2,564  1,626
   EB5-EB7        16.8      42.9      283    239    691     26      2,824  1,710
   CF2-CF3        39.5      33.0      258    270    770     17      2,161  1,471
   East mouth     86.5      85.5      714    727    117     15      1,237  1,148
   ============== ========= ========= ====== ====== ======= ======= ====== ======

Every channel of R38 keeps at least 23.6% of its horizontal tracks free at
its worst cut (CF0-CF1), above the 20% that would call for a wider channel.
The two crowded channels of R23, EB4-EB6 and EB5-EB7, went from 14.0% and
16.8% to 38.5% and 42.9% once the pre-route macro-pin diodes were dropped,
and hold 47 and 26 diodes (repair and ECO) instead of 801 and 691. CF0-CF1
lost 5.9 points with fewer cells in it. At its worst cut 308 of 403
horizontal tracks are used, 217 of them by nets that neither touch the
facing macros nor serve their read and BIST cells, so most of its load
belongs to cells that need no pin there.

6 Run R46, with diodes at the macro pins again
==============================================

From commit 6d86e83 the global-route hook places a diode beside every
macro input and every gate that a macro output drives, and locks it at
the free site nearest its pin (Norma-ASRC flow runs, section 2.51). The
script (commit a7722ea) was run on R46's final database with the slow
SPEF that R46's sign-off step extracted from it, one thread:

::

   make channel-report NUM_CORES=1 \
       ODB=<R46 build>/flow/results/ihp-sg13g2/norma_asrc/base/6_final.odb \
       CHANNEL_SPEF=<R46 build>/signoff/full/parasitics/slow_1p08V_125C.spef

Its output, without the per-pin rows of the DOUT table, is kept in
``runs/channels/r46.txt``.

.. table:: Horizontal tracks at the worst cut and cells by region, R38 and R46

   ============== ========= ========= ====== ====== ======= ======= ====== ======
   Region         H free    H free    Nets   Nets   Diodes  Diodes  Cells  Cells
                  R38 (%)   R46 (%)   leave  leave  R38     R46     R38    R46
                                      R38    R46
   ============== ========= ========= ====== ====== ======= ======= ====== ======
   EB0-EB2        64.3      64.5      162    169    36      746     1,521  2,247
   EB4-EB6        38.5      27.5      280    273    47      735     1,869  2,708
   CF0-CF1        23.6      22.3      323    320    33      732     1,612  2,285
   West mouth     89.9      90.0      488    561    24      43      530    719
   EB1-EB3        52.1      49.4      193    197    16      743     1,626  2,387
   EB5-EB7        42.9      44.4      239    223    26      722     1,710  2,374
   CF2-CF3        33.0      28.3      270    271    17      715     1,471  2,245
   East mouth     85.5      87.2      727    658    15      9       1,148  1,003
   ============== ========= ========= ====== ====== ======= ======= ====== ======

Every channel of R46 keeps at least 22.3% of its horizontal tracks free at
its worst cut (CF0-CF1), above the 20% that would call for a wider
channel, but CF0-CF1 is within 2.3 points of it, and its Metal3 alone
keeps 14.3% (EB4-EB6: 19.5%). EB4-EB6 lost 11.0 points against R38 and
CF2-CF3 4.7. Each channel now holds 706 to 711 of the hook's diodes and
2,245 to 2,708 cells.

Of the 4,967 macro-pin diodes, 151 stand on a net without a macro pin,
where repair put a buffer between pin and diode. 830 of the 832 connected
DOUT nets carry one; no DOUT net is over its 64 fF with or without the
diodes, and the largest diode share of a net's load is 19.5%. In the
script's copy of the database, check_antennas found 0 pin violations with
the diodes and 38 without them, on 32 nets, nearly all A_DIN pins of the
coefficient banks and elastic buffers, which carry 48 of the diodes. The
other diodes add margin that check_antennas does not count but the GDS
does: the own check ``make antenna-gds`` on R46's ``7_final.gds`` found no
gate over 220 and two gates at 200.7 on Metal3, at (776.33, 1966.32) and
(776.59, 1968.05) um, inside the EB4-EB6 channel (Norma-ASRC flow runs,
section 2.51).

7 Checks and limits
===================

The script stops with an error on a database without placed macros (R15's
floorplan with its macros deleted gave FLW-0970), on a box in
``CHANNEL_BOXES`` that faces no macro pin edge (``1300 1300 1400 1400``
gave FLW-0973), and on a database without routed nets, a region without a
usable track, cell or leaving net, or no diode of the expected name. The
following were not checked: the via use of the tracks, the global router's
own capacity map of R23, and a flow run with a wider channel or with cells
moved out. The GDS antenna check was run on R46 alone.
