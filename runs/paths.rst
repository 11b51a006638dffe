.. ============================================================================
.. paths.rst
.. Lookup path, clock slew and insertion delay, R23 and R38
.. ============================================================================

======================================================
Norma-ASRC lookup path, clock slew and insertion delay
======================================================

1 Method
========

Run R23 (variant ``base_eco4``, sign-off at commit a1b9df3) was read again
by ``flow/scripts/routed_report.tcl`` of commit 9cb772b:

::

   make path-report NUM_CORES=2 VARIANT=base_eco4 \
       ODB=build/flow/results/ihp-sg13g2/norma_asrc/base_eco4/6_final.odb \
       SIGNOFF_DIR=build/signoff/full PATHS_OUT=runs/paths

Each corner runs in an OpenROAD process of its own, loads only that corner's
Liberty, reads sign-off's SPEF of that corner with ``read_spef -corner`` and
times ``constraints/func.sdc`` with propagated clocks and on-chip variation.
The output is in ``runs/paths/paths_slow.txt``, ``paths_typ.txt`` and
``paths_fast.txt``. Routed lengths are summed from the path points of each
net's wire in the database, and unit areas are the 10th to 90th percentile of
the places of each unit's named cells. A logic cell carries no module name
after flat synthesis, so the unit "there" is the one that owns most named
cells in the cell's 50 um bin.

The report reproduces sign-off's figures, as the following table shows.

.. table:: Report figures against sign-off's, R23

   ============================================= ============ ============
   Figure                                        Sign-off     Report
   ============================================= ============ ============
   Lookup path slack, slow (ns)                  -0.7046      -0.705
   Lookup path slack, typical (ns)               3.0570       3.057
   Lookup path slack, fast (ns)                  5.0643       5.064
   Worst clock pin slew, typical (ps)            282.1        282.1
   Clock pins over 150 ps, typical               6            6
   Clock pins over 150 ps, slow                  11           11
   ============================================= ============ ============

Insertion delays below are late arrivals, which carry the SDC's 5% derate.
Sign-off's port skew counts the latency without it, so its figures are
about 5% lower (pkt_clk capture flops at the slow corner: 1.59 ns there,
1.672 ns here).

2 Register read lookup of the loop
==================================

The worst path of the loop's lookup runs from
``u_core.u_regs.rec_rd_stream[2]`` to ``u_core.u_regs.lookup_recovery_far[12]``.
Its stages at the slow corner are listed below (places in um, delays in ns).

.. table:: Lookup path stages, R23, slow corner

   ============== ================ ============ ======= ========= ====== ======
   Driver         Cell             Place        Fanout  Routed    Cell   Wire
   ============== ================ ============ ======= ========= ====== ======
   rec_rd_stream  sg13g2_sdfrbpq_1 1486, 898    1       16        0.326  0.000
   fanout9678     sg13g2_buf_1     1501, 909    2       479       0.463  0.005
   fanout19828    sg13g2_buf_2     1478, 909    8       692       0.559  0.004
   fanout9609     sg13g2_buf_1     1476, 909    8       437       0.609  0.008
   _147650_       sg13g2_inv_2     1584, 936    3       880       0.677  0.010
   fanout9025     sg13g2_buf_1     1459, 928    4       557       0.807  0.007
   fanout9019     sg13g2_buf_1     1440, 928    6       267       0.573  0.003
   fanout9018     sg13g2_buf_1     1421, 917    8       123       0.452  0.006
   _150190_       sg13g2_a21oi_1   1393, 913    1       40        0.259  0.001
   _150201_       sg13g2_a22oi_1   1431, 917    1       48        0.272  0.000
   _150215_       sg13g2_a21oi_2   1430, 962    1       1,198     0.960  0.190
   _150246_       sg13g2_nor3_2    1431, 1537   1       357       1.180  0.020
   _150247_       sg13g2_o21ai_1   1438, 1212   1       255       0.920  0.010
   ============== ================ ============ ======= ========= ====== ======

The cells take 8.057 ns and the wires 0.264 ns, over 5,349 um of routing.
The launch clock arrives at 5.019 ns and the capture clock at 4.702 ns.
The wires are slow through the cells that drive them: the buf_1 drivers of
the stream select reach output slews of 0.40 to 0.78 ns, and ``_150215_``
drives 0.245 pF with a slew of 1.18 ns.

Every cell up to ``_150215_`` is placed at y = 898 to 962 um, inside the area
of ``u_regs`` (x 1289 to 1645, y 486 to 996) at its boundary with the south
end of ``u_clk_recovery``. The select nets are 123 to 880 um long although
their drivers sit within 170 um of each other, so their loads are spread well
beyond u_regs. The last two gates are placed in the loop's area
(``u_clk_recovery``, y 1132 to 1809), at y 1537 and 1212. No cell of the path
is placed in the band between the two areas (y 996 to 1132), which lies within
the areas of ``u_pp_engine`` and ``u_clocking``, and the return nets cross it
twice. The return from y 1537 to the endpoint at y 989 is 612 um of routing in
two nets.

The path splits into three parts:

* the stream select, rec_rd_stream to fanout9018: 4.47 ns in eight cells,
  55% of the path;
* the stream mux, ``_150190_`` and ``_150201_``: 0.53 ns;
* the return, ``_150215_`` to the endpoint: 3.28 ns, in three cells and
  1,810 um of routing.

A placement change can take back only part of the return. Moving
``_150246_`` and ``_150247_`` beside ``_150215_`` (about x 1435, y 965)
would leave ``_150215_`` a load of a few um, but the nor3's other inputs
would then make the trip from the loop, and their timing was not traced. It
does nothing for the select, which is the larger part. A pipeline stage
shortens the path without that doubt. A register on the mux output at
``_150215_`` (in u_regs, about x 1430, y 962) ends the first part 5.04 ns
after the launch clock edge, and leaves 3.28 ns plus clock-to-output for
the second. Both fit the 8.333 ns period with about 2 ns to spare,
provided the new register is clocked like its neighbours. The
lookup serves SPI register reads, which span many core cycles, so one more
cycle of read latency is free. This is an RTL change in ``asrc_regs`` and
was not made here.

3 Clock pins over 150 ps
========================

Six register clock pins exceed 150 ps at the typical corner, all
``pending_t1_value`` flops of the loop's per-stream registers. Every one
hangs behind the per-stream gate ``g_stream[n].u_pending_gate``, under four
levels of sg13g2_buf_16 from the tree and one buffer that
``repair_clock_nets`` added. The last net of each chain is given below.

.. table:: Last net of each slow clock pin, R23, typical corner

   ====================================== =============== ===== ====== ====== ==== ========
   Pin (``g_stream[n].pending_t1_value``) Driver          Cell  Fanout Routed HPWL Pin slew
   ====================================== =============== ===== ====== ====== ==== ========
   [3], bit 21                            max_length14187 buf_8 1      1,355  244  282 ps
   [5], bits 7 and 29                     wire14197       buf_4 3      1,523  366  272 ps
   [2], bits 29 and 30                    wire14184       buf_4 3      1,465  368  264 ps
   [6], bit 9                             wire14201       buf_4 2      1,052  326  226 ps
   ====================================== =============== ===== ====== ====== ==== ========

The tree above these nets is sound. Its buf_16 outputs reach 18 to 31 ps of
slew at the typical corner, and each per-stream gate drives its first tree
buffer over 9 to 194 um. The gates are placed close to the centre of their
registers, as the next table shows (distances in um).

.. table:: Per-stream gates and their 44 registers each, R23

   ======================= ============ ======== ====== ========= ===============
   Gate                    Place        Nearest  Mean   Farthest  To centroid
   ======================= ============ ======== ====== ========= ===============
   g_stream[3]             1080, 1469   31       257    450       113
   g_stream[5]             1088, 1234   15       261    514       128
   g_stream[2]             1189, 1348   29       283    493       120
   g_stream[6]             1091, 1238   46       274    504       139
   ======================= ============ ======== ====== ========= ===============

The cause is therefore how the last nets are built, not where the gates are.
Each of the four nets is routed 3.2 to 5.6 times its half-perimeter, and
each is driven by one small buffer. The buf_4 nets are limited by their
driver (output slews of 224 to 272 ps and 13 to 17 ps of wire delay), and
the buf_8 net by its wire (103 ps at the driver, 282 ps and 139 ps of wire
delay at the pin). A larger driver would therefore mend the first three,
but not the fourth, which needs its route shortened or split. At the slow
corner the same chains give 11 pins over 150 ps, among them
``g_stream[7]`` and ``g_stream[4]`` and the clock pin of coefficient bank
0. Why the router took these nets so far around was not traced.

4 Clock insertion delay
=======================

The insertion delay of core_clk by unit, and at the macro clock pins, is
listed below. The full tables, with pkt_clk and tdm_bclk, are in
``runs/paths``. There are 16 functional macro clock pins, because the
ingress FIFO and the output buffer each have two ports. Unit rows give the
number of sinks with the earliest, mean and latest arrival, and macro rows
give each pin's arrival (CF 2 and 3 are equal).

.. table:: core_clk late arrival, R23, in ns (earliest, mean, latest)

   ============================ ===================== =====================
   Group                        Slow                  Fast
   ============================ ===================== =====================
   u_eb_writer (1,467)          5.055  5.245  5.577   2.144  2.234  2.355
   u_regs (1,177)               4.885  5.228  5.469   2.085  2.229  2.334
   u_clk_recovery (2,365)       5.024  5.312  6.805   2.152  2.261  2.822
   u_pp_engine (3,215)          3.642  5.271  7.314   1.547  2.231  3.044
   u_out_buffer (52)            5.123  5.253  5.420   2.190  2.265  2.338
   u_mbist (61)                 4.695  5.024  5.243   2.027  2.150  2.239
   u_ingress_fifo (129)         2.474  3.512  5.243   1.075  1.518  2.239
   u_spi_target (163)           2.481  4.660  5.285   1.079  1.997  2.265
   u_media_time (37)            2.486  2.515  2.662   1.081  1.096  1.155
   EB 0 and 2 A_CLK             4.790  4.791          1.928  1.928
   EB 1 and 3 A_CLK             4.230                 1.751
   EB 4 and 6 A_CLK             3.591                 1.500  1.501
   EB 5 and 7 A_CLK             3.642                 1.522
   CF 0, 1, 2 and 3 A_CLK       3.746  4.547  4.759   1.568  1.881  1.929
   Output buffer A_CLK          4.853                 2.056
   Ingress FIFO B_CLK           2.193                 0.939
   ============================ ===================== =====================

The pkt_clk capture flops (``u_pkt_rx.pin_*``, 12) arrive at 1.672 to
1.680 ns at the slow corner and 0.708 to 0.715 ns at the fast one, against a
mean of 2.517 and 1.061 ns over the 249 pkt_clk registers of u_pkt_rx. The
ingress FIFO's write port (A_CLK) arrives at 1.399 and 0.590 ns.

The writer's registers arrive 1.182 ns after the mean of the eight elastic
buffer macros at the slow corner (5.245 against 4.064 ns) and 0.559 ns after
it at the fast corner. That difference is more than twice the writer's own
spread (0.522 ns slow) and is built into the tree, not spread within it. The
four macros that miss setup from ``wr_half`` (EB 4 to 7) are exactly the four
clocked earliest, 1.60 to 1.65 ns ahead of the writer's mean, while EB 0
and 2, 0.45 ns ahead, meet it. A shallower flop tree under the writer, or a later
clock at EB 4 to 7, would therefore give back up to about 1.2 ns on those
paths, more than the worst miss of 0.79 ns. Taking depth out of every flop
branch would not serve equally, because the macros' read registers in
u_pp_engine are clocked after their macros, and that lateness is margin for
the read path (clock to DOUT 6.4 to 6.6 ns at the slow corner). The clock
report on R15's tree, with placement estimates, put them 0.03 to 0.85 ns after
their macros; it was not repeated on R23. Inside u_pp_engine the spread is
3.67 ns at the slow corner, the widest of any unit, and in u_clk_recovery
1.78 ns.

5 Release 1.1, run R38
======================

The same report was run on R38's final database with the SPEF of R38's
sign-off run, in R38's clone of commit 527c724 (one minute, two threads):

::

   make path-report NUM_CORES=2 ODB=.../base/6_final.odb \
       SIGNOFF_DIR=.../signoff/full PATHS_OUT=.../paths_r38

The output is kept in ``runs/paths/r38``. The lookup path of section 2 now
meets with 3.281 ns at the slow corner (R23: -0.705 ns), 5.220 ns at the
typical and 6.324 ns at the fast corner. It still runs through
``u_clk_recovery`` and back, but over 2,108 um of routing (R23: 5,349 um),
and its cells take 4.508 ns (R23: 8.057 ns). No clock pin is over 150 ps at the typical corner (R23: 6) or at the
fast corner. At the slow corner, which sign-off's limit does not cover, five
flops of stream 0's pending registers are at 0.161 to 0.164 ns, behind one
``sg13g2_buf_4`` (``wire7741``) whose net is routed 296.5 um against a
half-perimeter of 254.5 um.

The core_clk late arrivals of R38 are listed below beside R23's means.

.. table:: core_clk late arrival, R23 and R38, in ns

   ============================ ========= ========= =========== ========= =========
   Group                        Slow R23  Slow R38  Slow R38    Fast R23  Fast R38
                                mean      mean      latest      mean      mean
   ============================ ========= ========= =========== ========= =========
   u_eb_writer                  5.245     4.868     5.454       2.234     2.069
   u_regs                       5.228     4.913     5.157       2.229     2.081
   u_clk_recovery               5.312     4.861     5.244       2.261     2.071
   u_pp_engine                  5.271     5.372     6.680       2.231     2.280
   u_out_buffer                 5.253     5.685     5.832       2.265     2.431
   u_mbist                      5.024     5.075     5.721       2.150     2.200
   u_ingress_fifo               3.512     4.682     4.987       1.518     2.018
   u_spi_target                 4.660     4.653     4.741       1.997     1.980
   u_media_time                 2.515     4.663     4.832       1.096     1.997
   EB 0 to 7 A_CLK, mean        4.064     4.427     4.805       1.675     1.849
   CF 0 to 3 A_CLK, range       3.746 to  4.026 to              1.568 to  1.680 to
                                4.759     4.855                 1.929     2.004
   Output buffer A_CLK          4.853     5.390                 2.056     2.227
   Ingress FIFO B_CLK           2.193     2.383                 0.939     1.008
   ============================ ========= ========= =========== ========= =========

The writer's registers now arrive 0.441 ns after the mean of the eight
elastic buffer macros at the slow corner and 0.220 ns after it at the fast
corner (R23: 1.182 and 0.559 ns), and the macros lie within 0.75 ns of each
other. The engine keeps the widest spread, 2.616 ns at the slow corner from
4.064 to 6.680 ns, and 1.131 ns at the fast one. The pkt_clk capture flops
arrive at 1.786 to 2.282 ns at the slow corner (R23: 1.672 to 1.680 ns),
since the tree stage delays them towards the mean of the pkt_clk registers
(``pkt_clock_delay.tcl``).

A shallower tree was not tried on R38. Sign-off reads setup +0.286 ns and
hold +0.041 ns in every mode and corner, so no miss is left for it to give
margin back to. The engine's spread is where depth could come out, but the
read registers clocked after their macros are margin for the read path, as
section 4 found on R23.

6 Checks and limits
===================

An unknown name stops the report. Both of the following runs failed, as
they should, with make's status 2 and no report past the point of failure:

::

   make path-report ... PATH_FROM='u_core.u_regs.no_such_register*/Q'
   Error: routed_report.tcl, 146 pin 'u_core.u_regs.no_such_register*/Q' matches 0 pins, not one

   make path-report ... SKEW_FROM=u_eb_writers
   Error: routed_report.tcl, 339 no core_clk sinks in unit group 'u_eb_writers'

The following were not done. The placement and pipeline changes of section 2
were not tried, and the timing of the nor3's other inputs was not traced. The
routes of the long clock nets of section 3 were not examined layer by layer.
Each corner's run prints 28 warnings STA-0101 (object 'NULL' not found), whose
source was not found. They do not change the figures, which match sign-off's
in the first table. A failing run can leave a partial report file behind.
