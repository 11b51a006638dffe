.. ============================================================================
.. power.rst
.. Power, static drop and macro enable runs
.. ============================================================================

=========================================
Norma-ASRC power, drop and macro enables
=========================================

1 Cause
=======

The power script (``make power``) on the synthesized netlist of commit
c09cb55 failed its partial target:

::

     full     workload   160000 to  326666 ns  cells   20.003 mW  macros   1.202 mW  pads   2.985 mW
     partial  partial     60000 to  226666 ns  cells    9.797 mW  macros   0.251 mW  pads   0.798 mW
     idle     idle        12000 to  178666 ns  cells    1.695 mW  macros   0.005 mW  pads   0.135 mW
   power: FAIL idle 8.5% (at most 15%), partial 49.0% (at most 40%) of full load 20.003 mW; 1_2_yosys.v, no parasitics, typ_1p20V_25C

The window SAIFs of that run were read again in OpenSTA, and
``report_power -instances`` was summed over the flops of each unit. Each flop
was also traced to the clock gate nearest to it in the netlist. The flop
power of the units with the largest partial share is given below.

.. table:: Flop power by unit, commit c09cb55, typical corner (mW)

   ============== ========= ======== =============================================
   Unit           Full load Partial  Flops on the unit clock, or free-running
   ============== ========= ======== =============================================
   pp_engine      4.900     3.472    2,395 on the engine gate
   asrc_regs      0.157     0.916    1,177 on the register gate
   ingress_fifo   0.813     0.789    121 free-running on core_clk and pkt_clk
   eb_writer      1.492     0.434    571 on the writer gate
   ============== ========= ======== =============================================

The register unit took six times more flop power in the partial case than at
full load. Its gate is open for every SPI transfer, and the partial case
reads coefficients and loop state over SPI inside its window. While the gate
was open, all 1,177 flops were clocked, among them 608 packet counters, 128
configuration bits and 160 read-stage bits that change a few times a frame.
In the engine, the 768 read registers of the twelve 512x64 macros were
clocked in every cycle of the engine gate, although each takes data only
after a read of its own macro. The tap stages and the lanes were clocked
during buffer writes, coefficient accesses and the drain as well.

Synthesis turns every register enable into a multiplexer, so none of these
enables stopped a clock. The fix clocks each group through a gate of its
own under the unit gate, as listed in the specification under "Fine clock
gates": a pipeline gate for the engine's stages A to I3 and the lane
datapath, a read gate in each 512x64 wrapper, and gates for the register
unit's counters, stream configuration, load data and read stages (commit
0e9ba68).

2 Results
=========

Both runs were ``make synth NUM_CORES=3`` followed by ``make power
NETLIST=.../1_2_yosys.v FINAL_ODB= SPEF=``, at the typical corner without
parasitics. Every case printed ``BENCH PASS`` on the netlist. The run after
the change read:

::

     full     workload   160000 to  326666 ns  cells   23.028 mW  macros   2.629 mW  pads   2.985 mW
     partial  partial     60000 to  226666 ns  cells    8.686 mW  macros   0.270 mW  pads   0.798 mW
     idle     idle        12000 to  178666 ns  cells    1.576 mW  macros   0.005 mW  pads   0.135 mW
   power: PASS idle 6.8% (at most 15%), partial 37.7% (at most 40%) of full load 23.028 mW; 1_2_yosys.v, no parasitics, typ_1p20V_25C

The figures of both runs are compared below.

.. table:: Cell power before and after, synthesized netlist, typical corner (mW)

   ======== ============ ========== ============== ====== ====== ============
   Load     Commit       Sequential Combinational  Clock  Cells  Share
   ======== ============ ========== ============== ====== ====== ============
   full     c09cb55      8.728      10.826         0.449  20.003 100%
   full     0e9ba68      11.630     10.664         0.734  23.028 100%
   partial  c09cb55      6.683      2.735          0.379  9.797  49.0%
   partial  0e9ba68      5.673      2.692          0.321  8.686  37.7%
   idle     c09cb55      1.635      0.033          0.027  1.695  8.5%
   idle     0e9ba68      1.525      0.032          0.019  1.576  6.8%
   ======== ============ ========== ============== ====== ====== ============

In the partial case the register unit's flops fell from 0.916 to 0.194 mW
and the engine's from 3.472 to 3.185 mW.

3 Full load and the engine clock
================================

The full-load figure rose by 3.0 mW, although no flop is clocked more often
than before. On the netlist of c09cb55, OpenSTA gave every pin of the
engine's gated clock (net ``u_core.clk_engine``, 2,406 clock pins of flops
and fine gates, and the twelve macro clock pins) the same activity in both
cases, 4.24e7 transitions per second, and the macro clock pins 3.18e7. The
SAIF held 33,953 transitions of that net in the full window and 9,774 in the
partial window, and a read with ``sta::set_debug read_saif 2`` showed the
gate's output annotated with exactly these (2.04e8 per second at full load).
Setting the activity of those pins with ``set_power_activity`` after the read
did not change the reported 4.24e7 either. The other 98 gated clock nets
matched their SAIF in both cases.

On the netlist of 0e9ba68 the engine's unit clock and the macro clock pins
carry their SAIF activity (2.04e8 and 1.74e8 per second at full load, 5.86e7
at partial load), so the run before understated the engine's clock power and
the macros' power, mostly at full load. One net still differs: the new
pipeline clock shows 8.24e7 per second at full load against 1.98e8 in its
SAIF, while at partial load it matches (5.07e7). The full-load figure of
0e9ba68 is therefore still low for the 1,250 pipeline flops, which makes its
partial share conservative. The cause inside OpenSTA was not found, and the
power script does not detect it.

An RTL simulation of the same three windows counted the edges of every clock
gate's output and multiplied each by the number of flops that the netlist
places behind that gate. These counts do not depend on the annotation.

.. table:: Flop clock edges in each 20,000-cycle window, RTL

   ======== ================ ================ ======
   Load     c09cb55          0e9ba68          Change
   ======== ================ ================ ======
   full     51.6 million     39.8 million     -23%
   partial  21.1 million     14.9 million     -30%
   idle     4.9 million      4.6 million      -7%
   ======== ================ ================ ======

4 Timing at placement
=====================

``make place NUM_CORES=3`` followed by ``make timing-report MODE=func``
(func.sdc, ``estimate_parasitics -placement``) gave the worst setup slack
over both corners below. Commit c09cb55 was placed from a clean copy in the
same way.

.. table:: Setup at placement, func mode

   ============ ======== ======== =====================================
   Commit       WNS (ns) TNS (ns) Worst endpoint
   ============ ======== ======== =====================================
   c09cb55      -0.35    -0.94    ``u_pkt_rx.pin_data[7]``, pkt_clk
   0e9ba68      -0.38    -1.31    ``u_pkt_rx.pin_data[7]``, pkt_clk
   ============ ======== ======== =====================================

The worst path of both is the packet port's input capture, which the change
does not touch. After the change two core_clk endpoints fail by 0.11 ns
(``u_pp_engine.fetch_valid[6]`` and a loop position bit), neither behind a
new gate. The enables of all 125 clock gates meet their setup, the worst by
0.64 ns (``u_eb_writer.g_stream[4].u_newest_gate``), and the new pipeline
gate by 6.56 ns.

5 Checks and what was not run
=============================

The sign-off bench (``--only lock,design,bench``) passed all runs after the
change with 2,070 frame cycles and 64 channels, as before. The gating script
read 9,272 flops, 8,983 behind a clock gate (96.9%), every fine gate under a
unit gate. The engine's new assertion was seen to fail: with PIPE_CYCLES set
to 2, seven bench runs (workload, partial, start, settle, bist, fsync and
packets) failed with "tap in flight while the pipeline clock is stopped".

Power was not run on a placed or final netlist, and no SPEF was used. The
121 free-running flops of the ingress FIFO (about 0.8 mW at full and partial
load) and the free-running flops of media_time and the SPI target are
unchanged. Hold before a clock tree read -0.63 ns after the change and
-0.47 ns before, and was not judged. Coverage and mutants were not run.

6 Power on the final netlist of R14
===================================

6.1 Cases and windows
---------------------

The power script runs the bench cases workload, partial and idle on the final
netlist. Each case was read against the specification's measurement
conditions, from its script in tests/cases and the bench's macro models:

- Full load is the workload case: eight streams of eight channels, 64
  channels in all, with a frame deadline of 2,070 cycles. Each stream's loop
  state (ratio, read position, newest index and the LOCKED state) is written
  over SPI between 1 and 112 us, and the streams are enabled at 118.9 us.
- Partial load is the partial case: streams 0 and 5 of eight channels, the
  other lines muted, with their loop state written over SPI at 1 and 18.8 us
  and both enabled at 36.6 us.
- Idle is the idle case: clocks and frame sync running, no stream enabled.
  No loop state is loaded, since no stream is locked.
- The macro models load the coefficient banks, and for the streamed cases the
  elastic-buffer history, from the case's coef and ebuf files at time 0 and
  again at 100 ns.

The idle case stops frame sync at 147.8 us, after its eighth pulse, to test
the late reset that follows. The idle window ran from 12.0 to 178.7 us, so
its last 31 us had no frame sync. It now ends at 137.0 us, six whole frames
after its start, and every window is a whole number of frames. The script
refuses a window of 40,000 core cycles or more. At both ends of each window
it now also reads the lock pins and requires exactly the streams that the
case enabled over SPI before the window (11111111, 00100001 and 00000000).
A workload window from 100.0 to 266.7 us, which starts before the enable,
failed with ``power: FAIL lock is 11111111 at 266666 ns in workload, with
streams 00000000 enabled``.

The windows of the run are listed below.

.. table:: Power windows, commit fd6236c

   ======== ========= ============ ========== =========== ===============================================
   Load     Case      Start (ns)   End (ns)   Core cycles Activity inside the window
   ======== ========= ============ ========== =========== ===============================================
   full     workload  160,000      326,666    20,001      64 channels, the packets of streams 2 to 7
                                                          and the end of stream 1's, the frame
                                                          deadline read over SPI at 323.3 us
   partial  partial   60,000       226,666    20,001      streams 0 and 5, both packets, a refused
                                                          BIST start and four SPI reads
   idle     idle      12,000       137,000    15,001      frame sync running, no stream
   ======== ========= ============ ========== =========== ===============================================

Each stream of the cases sends one packet of 48 samples, and six of the eight
workload packets arrive inside the full-load window. A stream of 48 kHz sends
one such packet a millisecond, so the window holds four to five times the
packet traffic of steady full load. This raises full load and lowers both
shares. Section 6.3 bounds the effect.

6.2 Results
-----------

``make power ir-drop sram-enables`` ran at commit fd6236c on R14's final
netlist and database (``NETLIST``, ``FINAL_ODB`` from R14's results) with the
sign-off run's typical SPEF, at the typical corner (typ_1p20V_25C, pads at
their typical 1.2 V and 3.3 V corner). All three cases printed ``BENCH PASS``
on the netlist. The same targets at commit 27d9592, with the lock check,
gave the same figures to the last digit. At ce32720, where func.sdc sources
board.sdc, only the full-load pad power changed, to 2.929 mW, which gives
61.908 mW at 1.25 times full load and the same drop. The script's lines:

::

     full     workload   160000 to  326666 ns (20001 cycles)  cells   43.676 mW  macros   2.922 mW  pads   2.928 mW  activity on 97.8% of pins
     partial  partial     60000 to  226666 ns (20001 cycles)  cells   15.552 mW  macros   0.270 mW  pads   0.718 mW  activity on 97.8% of pins
     idle     idle        12000 to  137000 ns (15001 cycles)  cells    4.238 mW  macros   0.005 mW  pads   0.043 mW  activity on 97.8% of pins
   power: PASS idle 9.7% (at most 15%), partial 35.6% (at most 40%) of full load 43.676 mW; 6_final.v, typ_1p20V_25C.spef, typ_1p20V_25C

The groups of ``report_power`` are given below. Cell power is the sum of the
sequential, combinational and clock groups. Macro power comes from the SRAM
macros' Liberty data of the corner with the macro pins' simulated activity,
and pad power from the pad cells' Liberty data.

.. table:: Power by group, R14 final netlist, commit fd6236c, typical corner (mW)

   ======== ========== ============= ====== ====== ====== ===== ====== ==========
   Load     Sequential Combinational Clock  Cells  Macros Pads  Total  Cell share
   ======== ========== ============= ====== ====== ====== ===== ====== ==========
   full     13.363     9.219         21.094 43.676 2.922  2.928 49.525 100%
   partial  4.835      2.367         8.351  15.552 0.270  0.718 16.541 35.6%
   idle     1.212      0.038         2.988  4.238  0.005  0.043 4.286  9.7%
   ======== ========== ============= ====== ====== ====== ===== ====== ==========

At full load the elastic-buffer macros take 1.442 mW, the coefficient banks
1.225 mW, the ingress FIFO 0.159 mW and the output buffer 0.096 mW.

The unannotated 2.2% of pins, listed by ``report_activity_annotation
-report_unannotated`` on the idle window, are the input pins of the 5,176
antenna cells and of the 40 bond pads, which the netlist simulation does not
contain. Their nets carry activity, and the cells' power is leakage only.

R14's own-check run, with the idle window ending at 178.7 us, also read
9.7% and 35.6% of 43.676 mW, so the idle figure did not depend on the
frames without frame sync.

6.3 Power by unit
-----------------

Synthesis keeps the unit in the names of registers, macros and some gates
only. The script therefore counts every other cell, clock buffers and repair
buffers included, with the unit that most of the cells on its output belong
to, repeated back through the fan-in until no cell changes. The clock tree's
dummy loads and the antenna cells drive nothing and are listed apart. The
units' figures add up to the cell power of ``report_power``, which the script
checks.

.. table:: Cell power by unit, R14 final netlist, commit fd6236c (mW)

   ========================= ======= ======= =====
   Unit                      Full    Partial Idle
   ========================= ======= ======= =====
   u_pp_engine               34.274  9.097   0.075
   u_eb_writer               3.113   0.918   0.020
   u_ingress_fifo            1.900   1.883   1.907
   u_clocking                0.801   0.782   0.762
   u_pkt_rx                  0.749   0.403   0.259
   u_media_time              0.663   0.662   0.664
   u_spi_target              0.389   0.414   0.382
   u_tdm_tx                  0.375   0.341   0.097
   u_clk_recovery            0.298   0.119   0.047
   u_out_buffer              0.146   0.055   0.000
   u_regs                    0.082   0.588   0.002
   other core cells          0.015   0.015   0.015
   clock loads, antennas     0.870   0.275   0.008
   ========================= ======= ======= =====

The ingress FIFO's write side and its part of the pkt_clk tree run on the
free packet clock, so 1.9 mW is spent at every load, 45% of idle power. The
register unit's 0.59 mW at partial load are the SPI reads of that case. Even
with the packet path (u_pkt_rx and u_eb_writer) lowered from its full-load
figure to its idle figure, full load would be 40.09 mW, and idle and partial
load 10.6% and 38.8% of it.

7 Sign-off's workload power
===========================

Sign-off's ``power`` check read 33.5 mW on R14, and its ``ir`` check judged
the drop at that power. Its report gives the workload from 0 to 330.02 us, the
whole run of the workload case, at the typical corner, with the macros and
pads included. The power script was run on the same netlist with that window
(``--roles full --window workload=0:330020``, commit fd6236c), and the figures
match within 0.1 mW:

.. table:: Sign-off's power and the power script, R14 final netlist, typical corner (mW)

   ============================ ========== ============= ====== ====== ===== =====
   Run                          Sequential Combinational Clock  Macros Pads  Total
   ============================ ========== ============= ====== ====== ===== =====
   sign-off, 0 to 330.02 us     9.589      5.831         15.454 1.088  1.541 33.50
   power script, 0 to 330.02 us 9.533      5.831         15.526 1.059  1.543 33.49
   power script, full load      13.363     9.219         21.094 2.922  2.928 49.53
   ============================ ========== ============= ====== ====== ===== =====

The difference between 33.5 mW and the full load of 49.5 mW (43.7 mW of
cells) is therefore the window alone. Sign-off's window starts at time 0 and
includes the 119 us of SPI loading in which no stream is enabled, and the
first frames after the enable. The activity source (zero-delay simulation of
the bench on the netlist), the corner and the parasitics are the same in
both.

8 Static drop at 1.25 times full load
=====================================

The specification limits the static drop to 2% per rail at 1.25 times
full-load power, SRAM power included. Sign-off's limit of 1.6% at its own
workload is the same limit for a drop that scales with current, but its
workload draws 33.5 mW, not the 49.5 mW of full load.

``ir_drop.py`` (``make ir-drop``) takes the power script's full-load power of
every instance, standard cells, macros and pads, scales it by 1.25 and sets
it on the instances of the final database in OpenROAD. It sets the kit's
sheet and via resistances from the platform's technology LEF, because the
final report's ``set_layer_rc`` left the signal-wire values in the database
(Metal1 1.37 ohm per square against 0.135). ``analyze_power_grid`` then
solves VDD and VSS, each fed at its six bond pads on TopMetal2 (39 source
nodes for VDD, as ``set_debug_level PSM solve 3`` listed). The pads' own
power, which their I/O supply carries for the most part, is put on VDD as
well, which overstates the core rail's load by 3.7 mW.

::

     1.25 x full load (workload, typ_1p20V_25C): cells 54.595, macros 3.652, pads 3.660, total 61.907 mW
     VDD  1.050% (12.60 mV) at 61.900 mW, fed at 6 bond pads
     VSS  0.660% (7.87 mV) at 61.900 mW, fed at 6 bond pads
   ir_drop: PASS VDD 1.05%, VSS 0.66% (at most 2%) at 1.25 x full load, 61.907 mW; 6_final.odb, typ_1p20V_25C

The worst points lie in the spine at about (1932, 1142) um on VDD and
(1788, 1161) um on VSS, beside the engine's lanes, where sign-off also found
its worst points. The analysis missed 7 uW of the table, instances without a
supply node. Scaling sign-off's own drop linearly from 32.0 mW, its power
without the pads, to 61.9 mW gives 1.06% on VDD and 0.68% on VSS, in line
with the analysis.

.. table:: Static drop, R14 final database, commit fd6236c

   ============================ ======== ========== ========== =========
   Run                          Power mW VDD drop % VSS drop % Limit %
   ============================ ======== ========== ========== =========
   sign-off ``ir``, workload    32.0     0.549      0.349      1.6
   ir-drop, 1.25 x full load    61.9     1.050      0.660      2.0
   ir-drop, 2.5 x full load     123.8    2.100      1.310      2.0
   ============================ ======== ========== ========== =========

The last row is the check shown failing: with ``--factor 2.5`` it printed
``ir_drop: FAIL VDD 2.10%, VSS 1.31% (at most 2%) at 2.5 x full load,
123.815 mW``. The drop is linear in the current, so the limit is reached at
about 2.4 times full load. Commit f64079b also fails the check when the
solver places less than 99% of the power set on a rail. A copy of the
full-load table with 10 mW set on a bond pad, which has no supply pin,
failed with ``ir_drop: FAIL VDD carries 61.900 mW of the 74.407 mW set``,
and ``make ir-drop`` at f64079b gave the figures above.

9 Macro enables
===============

The specification allows a macro's enable only in a cycle that reads or
writes it. A write is an access. A read is an access when its word is used,
which here means that the register that consumes it takes the word: the
lane's bus register for an elastic-buffer read two edges later, the pair's
coefficient register for a coefficient read and the pop of the head word for
the ingress FIFO. An output-buffer word must be taken by its line's shift
register and shifted out in the next slot with the line unmuted (commit
848e708; before it, the shift register's load alone counted).

Every macro's enables come from the RTL as follows. The engine decodes an
elastic-buffer read for each lane whose channel and tap are valid, and a
write when the writer's request meets no read of that macro. A coefficient
bank is read for a valid tap and for an SPI access that waits for the
engine. The wrappers tie REN to MEN and not WEN. The FIFO writes on an
accepted word and reads when its head is free, and the output buffer is
written by the engine and read at slot bits 21 to 28 for an unmuted line.

``tb/sram_access_monitor.sv`` is bound to both macro models and counts, at
each port's clock, the enables, writes and reads, and the enables with
neither or both, from 1 us to the end of the run. ``tb/sram_rtl_harness.sv``
counts on the RTL the reads that their consumer takes.
``sram_enables.py`` (``make sram-enables``) runs the three cases on the RTL
and fails when an enable has no write or read, or when a macro's reads at its
pins differ from the reads taken plus those still in flight at the end. It
then reads the same counts from the power script's gate-level runs and fails
when the netlist's enables, writes or reads differ from the RTL's for any
port. The RTL is built with its assertions on, so the engine's own check
that every buffer read serves a valid sample of its lane, and the wrappers'
access checks, fail the run as well. None fired. Commits fd6236c, 8c55a41
and 848e708 gave the counts below, with the netlist's equal to the RTL's on
all 16 ports.

.. table:: Macro accesses over each whole run, RTL and R14 final netlist

   ======== ========= ====== ======== ================ =================
   Case     Enables   Writes Reads    Reads taken      Enables without
                                      (and in flight)  an access
   ======== ========= ====== ======== ================ =================
   workload 51,518    6,796  44,722   44,718 (4)       0
   partial  11,892    1,684  10,208   10,204 (4)       0
   idle     1,156     770    386      386 (0)          0
   ======== ========= ====== ======== ================ =================

The same RTL harness was also run, outside the check, on six other bench
cases. It found reads without a use in two of them. In fsync, 16 of 504
output-buffer reads, one slot's words of all eight lines at 238.4 us and
again at 259.2 us, fetched words that the realignment's mute then kept off
the lines, because a line's read for the next slot is issued before the
realignment mutes it. In resets, 10 of 2,279 FIFO reads were lost when the
read side's reset cleared the head word, and 5 of 179 output-buffer words
were not shifted out on an unmuted line. The cause of the second was not
traced to a single reset. The cases packets,
start, streams and bist showed none, and no case showed an enable without a
read or a write. These figures are from commit 98b1d7e, with the bench
cases and macro models of that commit, and ``make power ir-drop
sram-enables`` there gave the figures of sections 6 to 9 unchanged.

The check was seen to fail twice. On the RTL, ``--force-enable 3`` holds
elastic-buffer macro 3 enabled:

::

   miss: workload RTL u_core.u_pp_engine.g_ebuf[3].u_ebuf: 20892 reads at the pins, 2600 taken by their consumer and 0 in flight at the end
   sram_enables: FAIL 4 misses over 3 runs and 14 macros; RTL and no netlist

On a copy of the final netlist with A_MEN of elastic-buffer macro 0 tied
high, the power script (run with ``--odb "" --spef ""``) still printed
``BENCH PASS`` for all three cases and read idle 10.3% and partial 36.3% of
36.585 mW without parasitics. The check then failed:

::

   miss: workload netlist u_core.u_pp_engine.g_ebuf[0].u_ebuf A: 18292 enables without a read or a write, 0 with both
   miss: workload u_core.u_pp_engine.g_ebuf[0].u_ebuf A: enables 21276 on the netlist, 2984 on the RTL
   sram_enables: FAIL 6 misses over 3 runs and 14 macros; RTL and 6_final_men.v

10 Weaknesses and what was not run
==================================

- The cases send one packet a stream, so the full-load window holds four to
  five times the packet traffic of steady load, which section 6.3 bounds. The
  partial window holds SPI reads and a BIST request that steady partial load
  does not have, which raise the partial share.
- The unit figures rest on the fan-out rule of section 6.3 for every cell
  whose name carries no unit, most of the clock tree and the repair buffers
  among them.
- For the coefficient banks and the FIFO, a read counts as used when its
  consumer register takes the word.
- A frame sync realignment reads up to a slot of output-buffer words that are
  not sent (section 9). The check covers the three power runs only, in which
  no realignment occurs, so it does not see these reads.
- The macro counts cover the functional port. No BIST ran in the three cases,
  so the BIST port's enables are counted but were not exercised.
- Only the typical corner was run. Power and drop at the slow and fast
  corners, and dynamic drop, were not analysed.
- All figures of this section are on R14's final database. Later runs
  are in sections 11 to 13.

11 R23, the ECO on R15's database
=================================

``make own-checks VARIANT=base_eco4`` ran the power, drop and enable
scripts at commit a1b9df3 on run R23's final netlist, with the SPEF of
R23's sign-off run at the typical corner:

::

     full     workload   160000 to  326666 ns (20001 cycles)  cells   44.505 mW  macros   2.922 mW  pads   2.877 mW
     partial  partial     60000 to  226666 ns (20001 cycles)  cells   15.921 mW  macros   0.270 mW  pads   0.687 mW
     idle     idle        12000 to  137000 ns (15001 cycles)  cells    4.453 mW  macros   0.005 mW  pads   0.020 mW
   power: PASS idle 10.0% (at most 15%), partial 35.8% (at most 40%) of full load 44.505 mW; 6_final.v, typ_1p20V_25C.spef, typ_1p20V_25C
   ir_drop: PASS VDD 0.86%, VSS 0.70% (at most 2%) at 1.25 x full load, 62.879 mW; 6_final.odb, typ_1p20V_25C
   sram_enables: PASS 0 misses over 3 runs and 14 macros; RTL and 6_final.v

Sign-off's own power check read 34.1 mW on its workload and its drop check
0.45% (R15: 33.9 mW, 0.45%).

12 R24, one make signoff at commit 7c55902
==========================================

The own checks of ``make signoff`` ran the power, drop and enable scripts
on run R24's final netlist, with the SPEF of R24's sign-off run at the
typical corner:

::

     full     workload   160000 to  326666 ns (20001 cycles)  cells   44.201 mW  macros   2.922 mW  pads   2.876 mW
     partial  partial     60000 to  226666 ns (20001 cycles)  cells   15.854 mW  macros   0.270 mW  pads   0.687 mW
     idle     idle        12000 to  137000 ns (15001 cycles)  cells    4.466 mW  macros   0.005 mW  pads   0.020 mW
   power: PASS idle 10.1% (at most 15%), partial 35.9% (at most 40%) of full load 44.201 mW; 6_final.v, typ_1p20V_25C.spef, typ_1p20V_25C
   ir_drop: PASS VDD 0.86%, VSS 0.70% (at most 2%) at 1.25 x full load, 62.498 mW; 6_final.odb, typ_1p20V_25C
   sram_enables: PASS 0 misses over 3 runs and 14 macros; RTL and 6_final.v

Sign-off's own power check read 33.9 mW on its workload and its drop check
0.45%. Memory BIST with a planted fault (``make bist-netlist``) on the same
netlist failed exactly the planted macro: ``BIST_FAULT=g_coef[2]`` failed
coefficient bank 2 alone (``BIST_RESULT 0x0400``), and
``BIST_FAULT=g_ebuf[5]`` elastic buffer 5 alone (``0x0020``).

13 R38, release 1.1
===================

The own checks of run R38 (``make signoff NUM_CORES=14`` in a clean clone of
commit 527c724 with an empty build folder, Norma-ASRC flow runs, section
2.39) ran the power, drop and enable scripts on R38's final netlist and
database, with the SPEF of R38's sign-off run at the typical corner. The
scripts' lines in the run's log:

::

     full     workload   160000 to  326666 ns (20001 cycles)  cells   45.464 mW  macros   2.735 mW  pads   2.872 mW  activity on 99.7% of pins
     partial  partial     60000 to  226666 ns (20001 cycles)  cells   16.569 mW  macros   0.212 mW  pads   0.684 mW  activity on 99.7% of pins
     idle     idle        12000 to  137000 ns (15001 cycles)  cells    4.684 mW  macros   0.005 mW  pads   0.018 mW  activity on 99.7% of pins
   power: PASS idle 10.3% (at most 15%), partial 36.4% (at most 40%) of full load 45.464 mW; 6_final.v, typ_1p20V_25C.spef, typ_1p20V_25C
     1.25 x full load (workload, typ_1p20V_25C): cells 56.830, macros 3.419, pads 3.590, total 63.839 mW
     VDD  0.800% (9.64 mV) at 63.800 mW, fed at 6 bond pads
     VSS  0.640% (7.71 mV) at 63.800 mW, fed at 6 bond pads
   ir_drop: PASS VDD 0.80%, VSS 0.64% (at most 2%) at 1.25 x full load, 63.839 mW; 6_final.odb, typ_1p20V_25C
   sram_enables: PASS 0 misses over 3 runs and 14 macros; RTL and 6_final.v

Sign-off's own power check read 34.62 mW on its workload and its drop check
0.42% (5.07 mV) on VDD, from the run's report.json. The release figures are
given below beside those of R24 (section 12).

.. table:: Power and drop of R24 and R38, typical corner

   ============================================ ============== ==============
   Figure                                       R24            R38
   ============================================ ============== ==============
   Full-load cell power (mW)                    44.201         45.464
   Idle cell power, share of full load          10.1%          10.3%
   Partial cell power, share of full load       35.9%          36.4%
   Drop at 1.25 times full load, VDD and VSS    0.86%, 0.70%   0.80%, 0.64%
   Power set for the drop (mW)                  62.498         63.839
   Sign-off power on its workload (mW)          33.9           34.62
   Sign-off static drop                         0.45%          0.42%
   ============================================ ============== ==============

As in section 10, only the typical corner was run.
