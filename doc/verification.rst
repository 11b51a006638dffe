.. ============================================================================
.. verification.rst
.. Norma-ASRC testbench, case files and runs
.. ============================================================================

=======================
Norma-ASRC verification
=======================

1 Testbench
===========

The self-checking testbench ``asrc_tb`` (tb/asrc_tb.sv) holds the chip once,
as ``dut``, and plays one case per run. It is written from the Norma-ASRC chip
specification and the Norma-ASRC interface specification, not from the RTL. A
case is a stimulus script and a list of expected TDM frames, both written by
the reference model (model/gen_cases.py) into tests/cases/RUN/. The bench
drives every input pin from the script, captures every TDM line and compares
each listed frame bit by bit.

The bench reads both files completely at time 0, before any clock starts. It
computes every pin event from the script, so the drivers below never wait on
one another and no event depends on the simulator's order within a time step.

.. table:: Testbench processes

   ================= =================================================================
   Process           Function
   ================= =================================================================
   main              parses the case, starts the drivers, runs the checks at ``end``
   clocks            core_clk, pkt_clk and tdm_bclk from the ``clocks`` line
   reset_driver      rst_n
   pin_driver        test_mode and scan_en
   ready_checker     pkt_ready at each ``ready`` time
   spi_driver        SPI transactions, read comparison, lock and irq_n, figures
   packet_driver     packet port
   fsync_driver      tdm_fsync pulses and glitches
   bit_clock         tdm_bclk, and capture of tdm_data ahead of each rising edge
   watchdog          fails the run 20 us after the ``end`` time
   ================= =================================================================

2 Signal timing
===============

Times in the script are integer picoseconds from the start of simulation. The
waveforms that the bench produces are listed below. Edge i of a clock is at its
first rising edge plus i periods, and each clock is high for half its period
(rounded down to a picosecond).

.. table:: Waveforms produced by the testbench

   ============================ ===================================================================
   Signal                       Waveform
   ============================ ===================================================================
   rst_n                        low from time 0 until the first ``rst`` ends, then as each ``rst``
   pkt_data, pkt_valid          change 2.0 ns after a pkt_clk rising edge
   pkt_sop, pkt_err             as pkt_data, pkt_sop on byte 0 only and pkt_err on the error byte only
   pkt_valid between packets    low, except when the next packet starts on the edge after the last byte
   tdm_fsync pulse at edge i    rises 30% of a bit period after edge i - 1, falls 30% after edge i
   spi_cs_n                     falls at the command time, rises 50 ns after the last falling spi_sclk
   spi_sclk                     first rising edge 50 ns after spi_cs_n falls, 50 ns high, 50 ns low
   spi_mosi                     changes 25 ns after spi_cs_n falls and 25 ns after each falling edge
   spi_miso                     sampled at each rising spi_sclk
   tdm_data                     sampled just ahead of each rising tdm_bclk
   ============================ ===================================================================

A write sends a 1, the 15-bit word address and the data words. A read sends a
0, the address, 8 turnaround bits and 32 clocks for each word, with spi_mosi
low after the address. A transaction of n words lasts
(16 + 8 x read + 32 x n) x 100 ns + 50 ns from spi_cs_n falling to rising.
spi_miso must be low at every rising edge outside the data bits of a read.

3 Case files
============

3.1 Files
---------

Every file of a case starts with a comment line that names its generator.

.. table:: Files of one case

   ================= ===========================================================================
   File              Contents
   ================= ===========================================================================
   script.txt        the stimulus, one event a line, in time order
   expect.txt        the expected TDM frames
   ebuf0..7.hex      optional preload of elastic-buffer macro c, 512 words of 16 hex digits
   coef0..3.hex      optional preload of coefficient bank b, in the same format
   ================= ===========================================================================

The macro models load a preload file at time 0 and again 100 ns later, once
reset has acted, because from a random start the chip can write a macro on
its first clock edges.

3.2 Script
----------

Blank lines and lines that start with ``#`` are ignored. Every other line is
``TIME COMMAND ARGS``. Numbers in ARGS are hexadecimal without a prefix unless
the table below says decimal. The first line must be ``clocks`` at time 0, and
the last must be ``end``. The commands are listed below.

.. table:: Script commands

   ======= =============================================== ======================================================
   Command Arguments                                       Action
   ======= =============================================== ======================================================
   clocks  core_ps core_phase pkt_ps pkt_phase bclk_ps     clock periods and the time of each first rising edge,
           bclk_phase (decimal)                            all in ps
   rst     low_ps (decimal)                                rst_n low from TIME to TIME + low_ps
   pin     test_mode or scan_en, 0 or 1                    drives the pin from TIME
   spi_w   addr w0 [w1 ...]                                SPI write of the words from address addr
   spi_r   addr n exp0 mask0 [exp1 mask1 ...]              SPI read of n words; fails where read & mask differs
                                                           from exp & mask
   spi_fig addr mask name                                  SPI read of one word; prints ``FIGURE name VALUE``
                                                           with value & mask in decimal
   pkt     err_index (decimal, -1 for none) bytes          packet whose byte k is driven at the first pkt_clk
                                                           edge at or after TIME, plus k periods
   fsync   on edge (decimal)                               pulses at bit clock edge ``edge`` and every 256 edges
   fsync   off                                             no pulse rises from TIME on
   fsync   shift n (decimal, signed)                       the next pulse rising at or after TIME, and the train
                                                           behind it, move by n edges
   fsync   glitch width_ps (decimal)                       one extra pulse from TIME, width_ps long
   ready   0 or 1                                          fails unless pkt_ready has this value at TIME
   end                                                     runs the final checks and ends the run
   ======= =============================================== ======================================================

The bench fails the run, before any clock starts, on an unknown command, a
malformed line, a time before the line above, two SPI transactions with less
than 100 ns of spi_cs_n high between them, two packets that share a pkt_clk
edge, two overlapping ``rst`` commands, a pulse placed before its own command,
a line after ``end``, a missing ``end`` and a read that ends after ``end``.

3.3 Expected frames
-------------------

Each line of expect.txt is ``EDGE LINE w0 w1 w2 w3 w4 w5 w6 w7``: the frame
whose boundary is bit clock edge EDGE (decimal), on TDM line LINE (decimal),
with the 24-bit samples of slots 0 to 7 as 6 hex digits each. Bit b of the
frame (0 to 255) is sampled at rising edge EDGE + 2 + b. Slot t is bits 32t to
32t + 31, its sample MSB first, then 8 zero bits. A muted line has eight zero
samples. Frames that are not listed are not checked, and every listed frame
must end before the ``end`` time.

3.4 Pass rule
-------------

The run passes when every listed frame matches in all 256 bits, every SPI read
matches under its mask with spi_miso low outside read data, the lock and
interrupt pins agree with the registers read (below), every SPI read has ended
and ``end`` is reached. Each failure prints a line ``BENCH FAIL``
followed by the reason and the script or expect line that it comes from. The
first 40 are printed and a last line gives the count. ``BENCH PASS`` is printed
as the last line only when nothing failed. A plusarg ``+period_ns`` must lie
within 1% of the core period in the ``clocks`` line.

The pins that mirror registers are sampled at the 24th rising ``spi_sclk``
edge of every read, which lies inside the window in which the chip samples the
read. For a word at STATUS, ``lock`` must equal the expected LOCK bits under
the read's mask, unless ``test_mode`` is high. For a word at IRQ_STATUS whose
mask covers every enabled bit, ``irq_n`` must be low exactly when an expected
status bit is enabled. The bench takes IRQ_ENABLE from the script's writes,
clears it at each ``rst_n`` and ignores a write that overlaps ``rst_n``. Both
checks were seen to fail at commit bd21eb9, which added them, on altered
copies of two cases: regs with an IRQ_STATUS read that expects 0 while every
interrupt is enabled, and start with a STATUS read that expects stream 1
unlocked.

4 SRAM models
=============

The macros are simulated by the project's own behavioural models in
tb/models/, which keep the exact port lists of RM_IHPSG13_1P_512x64_c2_bm_bist
and RM_IHPSG13_2P_256x32_c2_bm_bist. The sign-off configuration names them as
the macros' models, for the RTL and for the netlists. Their behaviour is listed
below.

.. table:: Macro model behaviour

   ====================== ===============================================================
   Case                   Behaviour
   ====================== ===============================================================
   MEN high, REN high     DOUT takes the word at the next rising clock edge
   MEN high, WEN high     the bits selected by BM are written
   WEN and REN high       write-through: DOUT takes the merged word
   MEN low                no operation, DOUT holds
   no read                DOUT holds its last value
   BIST_EN high           the BIST pins and the BIST clock replace the functional ones
   BIST_EN edge           ``$error`` on an access in the BIST clock cycle before or after
   two ports, one word    no conflict handling, as in the macro
   ====================== ===============================================================

The clock is selected by BIST_EN like the other pins, as in the macro, so an
access in the cycle next to a BIST_EN edge can misbehave in simulation as it
can on silicon. Each model therefore fails the run on such an access, at
either port, once BIST_EN has been seen low, so that the random state before
reset raises no error. The check stands for the idle cycles that the chip
specification (section 11.1) asks for on both sides of each enable edge. It
was seen to fail the bist run at commit 1fe846c, which added it, on a copy
of the BIST controller whose ``bist_sel`` falls in the first drain cycle
(mutant 103 of an earlier draw, section 7.2), which the fault-free models
otherwise hide.

A 1P model whose instance path holds ``g_ebuf[C]`` or ``g_coef[B]`` loads
tests/cases/RUN/ebufC.hex or coefB.hex at time 0, with RUN from ``+test=RUN``.
The digit is found in the path by text, so the escaped names of a flattened
netlist work too. Without a file, and for every 2P macro, the contents are
what the simulator gives at start (zeros in Verilator by default, random or
ones when sign-off asks for them), never cleared by the model.

The engine keeps a shadow of every elastic-buffer word in simulation. Each
acknowledged write updates it on the next edge, when the write reaches the
macro from the write register at the combs (chip specification, section 6.4),
and only if the macro's enable in that register is still set, so a write that
a stream-path reset clears in between leaves the shadow as it was. The
address, half and sample are taken at the acknowledge, not from the write
register. The data of every read at the wrapper's read register must match
the halves written since the last BIST run, and a half that has not been
written since then is not compared. The check was seen to fail on the
altered copies of ``pp_engine`` below, the first two with the bench and RTL of
commit 74aa7fe, which added the write register and the check, and all three
with the results shown at commit 08a7edb:

.. table:: Write check on altered engines

   ============================================== ==========================================================
   Alteration                                     Bench result
   ============================================== ==========================================================
   the two combs' write registers swapped         FAIL in 4 runs, "macro 0 read ... where the last write
                                                  left ..." (bist, packets, resets, start)
   each comb's copy clocked for the other comb's  FAIL in the same 4 runs with the same message
   writes
   acknowledge against this cycle's reads         FAIL in 6 runs, "buffer read and write in one cycle"
   (``e_buf_read`` in place of ``buf_read``)      (packets, partial, resets, start, streams, workload)
   ============================================== ==========================================================

5 Runs
======

The runs of the sign-off configuration are listed below. Each is selected by
``+test=RUN``, and sign-off adds ``+period_ns`` last. Sign-off allows at most
12 runs and 40 s of simulation for all of them together. The twelve runs took
14.8 s of simulation in the bench check of run R42 (commit 077e8c4) and
19.3 s in that of run R44 (commit 24b4a8c, which shared the machine with
the views), and the packets run, the longest, took 4.8 s at commit 4b04ab7.

.. table:: Bench runs

   ========= =============================================== ===============================================
   Run       Plusargs                                        Covers
   ========= =============================================== ===============================================
   workload  +test=workload                                  64 channels at full load from a locked start;
                                                             frame_cycles and channels
   partial   +test=partial                                   two 8-channel streams, the other lines muted;
                                                             FRAME_CYCLES_MAX against its bound
   idle      +test=idle                                      no stream, every line muted; a commit's cycle
                                                             count after rst_n in mid-frame
   resets    +test=resets +verilator+rand+reset+2            each reset alone in traffic and all together,
             +verilator+seed+5                               rst_n at 250 ns from a random start, register
                                                             resets at their shortest, first-cycle access,
                                                             pkt_ready low in resets; each reset swept over
                                                             the cycles of a clock-domain crossing, rst_n
                                                             over the landing of buffer writes (5.1)
   regs      +test=regs                                      register map, access rules and interrupts
   bist      +test=bist                                      memory BIST, refusal during traffic, reload;
                                                             DONE and REFUSED cleared by a new start
   packets   +test=packets                                   errored, cut, late, duplicate and reordered
                                                             packets, bursts and timestamp jumps;
                                                             FRAME_CYCLES_MAX against its bound; senders
                                                             that restart at a lower sequence number (5.2)
   fsync     +test=fsync                                     frame sync glitch, loss and phase change,
                                                             output-domain reset alone
   start     +test=start                                     a starting or restarted stream plays silence;
                                                             gap fill over random buffer contents; a packet
                                                             far ahead of a stale position taken while the
                                                             stream settles, the window rule after it;
                                                             loop state read to the last bit; a restart
                                                             over the window, aborted and committed
   overflow  +test=overflow                                  ingress FIFO overflow, its flag on the next
                                                             header word 0 and on a drop marker; pkt_ready
   streams   +test=streams                                   every stream's state load, valid count, lock,
                                                             candidate and start, each kept to its own stream;
                                                             the loop sweep against the frame start's list
   starts    +test=starts                                    every stream started, followed on, armed and
                                                             cleared; sequence numbers kept by stream and
                                                             a repeated one dropped; one aborted packet
                                                             a stream
   ========= =============================================== ===============================================

In the start run, stream 3 starts from its reset state, so its read position
stays near 0 until the reseat takes effect at the second frame start after
the commit. Its second packet commits in the frame after the start, far ahead
of that stale position, and must be taken because the stream is settling.
Once the stream has settled, a packet that follows on is taken and one 100
samples ahead is dropped by the window rule. The run reads back stream 3's
packet counters (3 committed, 1 dropped) and its newest index.

Streams 3 and 6 start in a frame whose loop sweep also measures streams 1
and 2, so a reseat that leaks to another stream moves that stream's position.
The start run also reads stream 1's ratio and position fraction and stream
2's position fraction in full, one word late in each of three frames. Stream
2 is loaded with a position fraction of 3, so the loop's position sum carries
its two low bits from the first frame on. The regs run loads stream 4's
position integer as its ratio inverted, so every bit of the loop's read path
returns both a 1 and a 0.

The overflow run has no frame sync, so every read position stays at 0 and
stream 0, whose newest index is loaded far behind it, takes a gap fill of 128
samples with each one-sample packet. A fill of d samples writes every channel's
macro d times, so it lasts at least d cycles. Twenty such packets bring 60
words, well below the 128 at which ``pkt_ready`` falls, and keep the writer
busy for at least 2,560 cycles. The 514-word start packet of stream 1 that
follows has arrived whole before the writer can reach it, so the overflow is
certain. The packet after each overflow starts once the FIFO has certainly
drained, with the writer taking at most 6 cycles a word. The model counts an
overflow only when this lower bound proves it, and reports a case in which
more than 64 words would wait without that proof.

The same bound shows ``pkt_ready`` low from the long packet's 128th sample
word until the fills end. The model accepts a ``ready`` check only where reset
or this bound decides the pin, or where every packet has ended and the writer
has certainly read the FIFO empty.

The model was seen to reject a ``ready 1`` inside the long packet and a
``ready 0`` just before it, and to refuse the overflow run with a train of 7
packets, behind which 208 words would wait. The bench's ``ready`` check was
seen to fail with the FIFO's room flag held high (mutant 91 of the second
draw).

FRAME_CYCLES_MAX depends on the engine's pipeline, so a run checks it against a
bound. A frame of n streams takes 4n passes of 64 cycles and at most 30 cycles
of pipeline, so the register lies between 256n and 256n + 30 for the largest
n of any frame that has ended, and the bits that both ends share are compared.
The model leaves the register unknown after a stream-path reset, after an
overrun and while a frame may or may not have ended.

Each stream has its own state registers and flags, so the streams run drives
all eight alike. Every stream is loaded one count short of lock, with a valid
count of its own, and locks on a single arrival. Its position fraction is
loaded with 0x5A5A_5A5A rotated right by the stream number, so every bit of
the loop's position select carries a 1 in some streams and a 0 in others, and
a select bit that leaks changes a converted frame. The run was seen to fail on
a copy of the loop in which bit 25 of stream 0's fraction select is inverted
(mutant 1 of the ``--seed 3`` draw): line 0 differs from frame edge 2572
on. Being loaded as running, no stream is settling, so a packet of every
stream 100 samples ahead must then be dropped by the window rule. These
packets are cut after their first sample word, because the drop is decided
and counted at header word 1. Drops then arm each stream's candidate. A
packet of the next stream at that index must be dropped, and a packet of
each stream at its own candidate must restart it. After a disable and a new
enable, every stream must start again on a packet that follows on from its
newest sample.

The starts run has no frame sync, so the read positions stay at 0 and every
packet, far behind them, passes the window rule. Each stream is started by a
packet, followed on, armed by a drop far ahead and followed on again, and a
packet at the candidate that this commit cleared must then be dropped, as
must a packet that repeats the stream's last sequence number. Each
stream's sequence numbers lie 0x2000 behind those of the stream before it, so
a packet compared with another stream's number would be dropped. Each stream
then takes a packet that follows on with the error flag on its last byte,
which must be counted as aborted and change no state. A write to stream 7's
drop counter must then clear that counter alone. The model
reports a start whose reseat a later commit replaces only when a frame start
takes the measurement.

5.1 Reset tests
---------------

The chip specification (section 10) gives four resets. ``rst_n`` lasts at
least 250 ns. PKT_RESET, STREAM_RESET and OUT_RESET are CONTROL bits whose
minima are a few clock cycles, but a bit is set by one SPI write and cleared
by the next, and two single-word writes act at least 4.95 us apart. The resets
run therefore holds ``rst_n`` low for exactly 250 ns and, in its sweeps, each
register reset for 5.0 us, the shortest that the bench's SPI spacing gives.
The run has six parts, in this order:

1. each reset alone inside a packet, and all three together, with streams 0
   and 1 running and a transfer in the first cycle after each release
   (0 to 300 us);
2. PKT_RESET swept over the FIFO pointer crossings, then all three resets
   together, each at its shortest;
3. STREAM_RESET and OUT_RESET swept over the crossing of the processed bits;
4. ``rst_n`` inside a packet and inside an SPI write;
5. ``rst_n`` swept over the crossing of the frame count into core_clk;
6. ``rst_n`` swept over the elastic-buffer writes of a packet's last samples.

Each requirement on the resets is listed below with the part of the run that
covers it and the outcome that is checked.

.. table:: Reset requirements and their tests

   ======================== ============== ================================== ======================================
   Requirement              Reset          Resets run                         Outcome checked
   ======================== ============== ================================== ======================================
   minimum length           rst_n          every ``rst_n``, 250 ns            as below
   minimum length           each register  parts 2 and 3, 5.0 us each         as below
                            reset
   random start state       rst_n          first ``rst_n``, random flops and  ID read, drop count, lines after the
                                           memories (seed 5)                  output domain start
   alone in mid-traffic     rst_n          part 4, in a packet and in an      ID read, counters cleared,
                                           IRQ_ENABLE write                   ``pkt_ready`` low
   alone in mid-traffic     PKT_RESET      parts 1 and 2, in stream 0 packets packet sent again and committed, drop
                                                                              count 0, converted frames after
   alone in mid-traffic     STREAM_RESET   parts 1 and 3, in packets of       restart committed, RUNNING, lines
                                           streams 0 and 2                    muted after, ``pkt_ready`` low
   alone in mid-traffic     OUT_RESET      parts 1 and 3, streams running     lines low to the end of the first
                                                                              complete frame after release
   all together             all three      part 1 (9.5 us), part 2 (5.0 us)   restarts committed, STATUS
   first cycle after        rst_n          part 1: SPI read with ``spi_cs_n`` ID read, packet counted as dropped by
   release                                 falling in the first core cycle,   version, FRAME_COUNT 0
                                           packet in the first cycle with
                                           ``pkt_ready`` high; part 5:
                                           FRAME_COUNT read
   first cycle after        PKT_RESET,     packet in the first cycle with     packet committed (16 and 21 commits of
   release                  STREAM_RESET   ``pkt_ready`` high, every release  stream 0 at the reads)
   first cycle after        OUT_RESET      first frame after each release     lines low until the end of the first
   release                                                                    complete frame, then converted
   ports closed in reset    rst_n,         ``ready 0`` in each reset, packet  ``pkt_ready`` low, packet ignored
                            PKT_RESET,     sent during the reset
                            STREAM_RESET
   each cycle of the FIFO   PKT_RESET      part 2: 8 successive core cycles   every packet sent again committed, no
   pointer crossings                       after a sample word                stale word read (drop count 0)
   each cycle of the FIFO   STREAM_RESET   part 3: successive core cycles     restart committed
   pointer crossings                       after a word of stream 2, to the
                                           nearest pkt_clk edge
   each cycle of the        STREAM_RESET   part 3: bit clock cycles -1 to 3   lines muted once the bits are clear
   processed bits' crossing                of a boundary
   each cycle of the        OUT_RESET      part 3: bit clock cycles -1 to 3   lines low to the end of the first
   processed bits' crossing                of the boundary at which stream    complete frame after release
                                           0's bit rises
   each cycle of the frame  rst_n          part 5: 6 successive core cycles   FRAME_COUNT 0 after each release, 1
   count's crossing                        from before the Gray count changes after the next alignment
   each cycle of a buffer   rst_n          part 6: core cycles 4 to 15 after  engine's buffer-read check, restart
   write's landing                         a packet's last byte               committed, frames after the last one
   ======================== ============== ================================== ======================================

A CONTROL write acts a fixed number of core cycles after the last rising
``spi_sclk`` edge, because the synchronizers sample it in the same phase each
time. The sweeps place that edge half a core period before a chosen core
edge, or 15 ns after a chosen bit clock edge, and step the choice by one clock
period from one episode to the next. In part 2 the reference is the pkt_clk
edge that samples the last byte of a packet's 17th sample word. Words follow
every 30 ns, 3.6 core cycles, and a pointer crosses through two synchronizer
flops and a decode register, so eight successive core cycles meet every core
cycle of the write pointer's crossing into core_clk and every pkt_clk cycle
of the read pointer's crossing back.

In part 3 bit clock cycle -1 ends at the boundary edge that samples the
previous frame's processed bits, and cycles 0 to 3 hold the core frame start,
at which the engine launches the new bits, and the two synchronizer flops.
STREAM_RESET acts at each such cycle of a boundary while stream 0 is
processed, and stream 0 is started again in the first cycle after the
release. OUT_RESET then acts in the same cycle of the next boundary, where
the restarted stream is first processed and its bit rises. The placement
rules keep SPI effects 60 core cycles from a frame start. The model lets a
write fall there when it sets a reset bit of CONTROL, and it then predicts
no conversion for that frame. It also lets a STREAM_ENABLE write that only
sets bits fall there if it acts after the frame start window (section 5.2).

In part 5 the frame sync train moves up by 156 bit clocks after each
``rst_n``, so the flywheel aligns again 100 bit clocks after the boundary and
the next episode follows at once. A read of 0 between the release and the
next alignment shows that no frame start leaked from the cut crossing.

In part 6 stream 5 carries 2 channels in 6-sample packets. ``rst_n`` falls in
one core cycle after each packet's last byte, stepped from 4 to 15, while the
packet's last samples cross into the elastic buffer at about one write every
3.6 cycles. After each reset the chip is set up again and the stream restarts
from the next timestamp, so the restart's first sample shares a word with the
carrier's last one, and the engine reads that word at the second frame start
after the restart. The carriers are 83.33 us apart, a common multiple of the
core and packet clock periods, so every step meets the same crossing cycles.
At the bench's clock phases the steps at cycles 7 and 11 fall between the
acknowledge and the landing edge of the last sample's two writes, and the
step at cycle 4 cuts the write of the sample before.

The model predicts three outcomes of the specification for these parts: every
line low from an output-domain reset until the end of the first complete
frame after its release (section 9.3), every line muted in a frame whose
source frame lost its processed bits to a stream-path reset held over that
frame's start or set three bit clocks or more before the boundary that samples
them (section 10), and FRAME_COUNT counting from 0 after ``rst_n``, the first
pulse being a frame start (sections 9.1 and 9.2). Frames whose content depends
on the exact cycle at which a reset acts are not checked. The run checks 24
frames, 6 of them with audio, and skips 68.

The reset tests were seen to fail on altered copies of the RTL, listed below,
with the bench of commit 56ef326, which added the sweeps. Each copy was
built and run outside the sign-off configuration, under build/, and is not
kept.

.. table:: Resets run on altered RTL

   ================== ============================================ ======================================================
   Copy of            Change                                       Result
   ================== ============================================ ======================================================
   tdm_tx.sv          ``processed_last`` keeps its value in reset  28 failures, the first at frame edge 3624, the first
                                                                   complete frame after an OUT_RESET, which plays
   pp_engine.sv       ``processed`` keeps its value in reset       20 failures, the first at frame edge 3880, which plays
                                                                   after a STREAM_RESET
   ingress_fifo.sv    the read pointer keeps its value in reset    39 failures, the first the drop count after the first
                                                                   ``rst_n``, then the commit and drop counts of parts 1
                                                                   to 3
   media_time.sv      FRAME_COUNT keeps its value in reset         7 failures, every FRAME_COUNT read of part 5
   ================== ============================================ ======================================================

The run also passed from seeds 1 to 4, 6 and 7 and from a start of zeros,
built and run outside the sign-off configuration. The commit of those runs
is not recorded, and the statement dates from commit 66e8957. Sign-off's
gate-level check (``signoff run signoff/norma_asrc.toml
--only gatesim -j 2``) passed with this bench at commit d11fc7d on run R14's
synthesized netlist and final database, 24 of 24 items in 301 s. There the
resets run took 1.7 to 2.6 s on the synthesized netlist and 10.6 to 14.1 s on
the final one, from three random starts and from all ones. With part 6,
the same check of run R42 (commit 077e8c4) passed 24 of 24 items in 459 s
on R42's synthesized netlist and final database, and that of run R44
(commit 24b4a8c) in 523 s on R44's.

The following is not covered, or covered weakly:

- The register resets are not tested at their specified minima, which the SPI
  cannot produce. Their shortest test is 5.0 us.
- ``rst_n`` is swept over the frame count's crossing and the buffer writes
  only. It meets the FIFO pointer crossings at unchosen cycles (the packets
  that parts 4 to 6 cut) and is not swept over the processed bits' crossing.
  It clears both ends of every crossing at once.
- In part 6 the frames between the resets are not checked, because the
  output domain has not run three frames since the previous reset.
- The register resets are released 60 core cycles or more from frame starts,
  and no release is swept. ``rst_n`` while a register reset is set is not tested.
- Which cycle a reset meets rests on the fixed synchronizer latency of the
  simulation. On silicon the phase of the SPI edges varies.
- A packet cut by a packet-domain reset is counted as aborted, because the
  buffer writer is not reset and the next header word 0 cuts the packet it
  holds. The chip specification (section 6.2) now states this for
  ``pkt_reset`` alone. The model still leaves PKT_ABORTED unknown after a
  packet-domain reset, so no run checks the count there. A copy of the
  resets case that expects 0 read 1 after part 1 and 9 after part 2.

5.2 Tests after the freeze
--------------------------

The tests below were added to existing runs after the RTL freeze, each for
an item of the defect report on release 1.1. Each fails on release 1.1
(commit 527c724) with the first message shown.

.. table:: Tests after the freeze

   ======= ================================= ==================================== ===========================================
   Run     Part                              Checks                               Message on release 1.1
   ======= ================================= ==================================== ===========================================
   start   stream 4, restart over its        an aborted restart is never played,  script line 71: SPI read of 0064 word 0 is
           window, aborted by an error on    VALID reads 0 after it, and the      00000180, expected 00000106 under mask
           its last byte                     next packet follows on (item 1)      000001ff, then line 4 from frame edge 2828
   start   stream 5, restart over its        a committed restart is not played    frame at edge 3852 line 5 slot 0 is
           window, committed                 at the old positions in the frame    e7034a00, expected 00000000 (seen with
                                             that writes it (item 1)              stream 4's part left out)
   packets sender restarts, streams 5, 6     each stream starts on four packets,  704 failures, the first script line 160:
           and 7, from 327 us on             stops without packets (RUNNING       SPI read of 0006 word 0 is 00000000,
                                             clear) and takes a new session 100,  expected 0000e000 under mask 0000e000,
                                             1000 and 30,000 behind the last      then the counters of the three streams
                                             accepted sequence number; the        and every sample of lines 5 to 7 from
                                             second packet starts the stream, a   edge 40460 on, muted
                                             duplicate and an overtaken packet
                                             are dropped; on stream 5, packets
                                             64 and 63 behind are dropped, one
                                             65 behind is dropped and the one
                                             after it taken (item 2)
   resets  part 6, rst_n swept over the      a write cut by ``rst_n`` between its at 1135.6 us, "macro 0 read f5e22c where the
           core cycles after a packet's      acknowledge and its landing raises   last write left 2a4bc6"
           last byte                         no buffer-read error (item 4)
   streams stream 3 loaded with RUNNING      the loaded position 0x5030_1FC2.     script line 128: SPI read of 0059 word 0 is
           clear, streams 0 to 6 enabled     0x9E37_79B9 is kept (item 3)         50301fc8, expected 50301fc2 under mask
           without packets, POSITION_INT                                          ffffffff
           read after six frame starts and
           POSITION_FRAC after seven
   streams stream 7 loaded running while     POSITION_INT of stream 7 is the      script line 131: SPI read of 0079 word 0 is
           disabled, STREAM_ENABLE 0xFF      loaded 0xA8D4_DABF late in that      a8d4dac0, expected a8d4dabf under mask
           acting during the loop sweep      frame and 0xA8D4_DAC0 a frame        ffffffff, then line 132 and line 7 of the
                                             later, and line 7 converts from it   frames at edges 7948 and 8204
                                             (item 3)
   ======= ================================= ==================================== ===========================================

Streams 4 and 5 are loaded locked over a full ring (VALID 128) with C 8,
N 6 and D 32. A drop far ahead arms each candidate at an index whose ring
slots hold samples m - 40 to m - 35 of the window, and the restart at the
candidate is decided ahead of the stream's passes in its frame, so that
frame is muted whole. Stream 4 follows on from its newest sample twelve
frames after the abort, and its STATE then reads VALID 6.

The model mutes a stream from the decision of a start or restart to the
first frame start after its commit or abort. A frame in which the decision
may fall among the stream's passes is not predicted. The streams run skips
the frame at edge 3340 for this reason (stream 7's restart), and in the
packets run the restart of stream 2 decided at the start of the frame at
edge 3084 gives silence on line 2 at edge 3596, where release 1.1 played the
old samples, which were not overwritten.

In the second part the enable write acts 20 to 25 core cycles after the bit
clock edge, which is after the latest frame start (14.4 cycles) and before
release 1.1's sweep of seven enabled streams reaches stream 7. A probe bound
into ``clk_recovery`` for one run of the streams case at commit 055d232, and
again with release 1.1's unit, saw the frame start 3.7 cycles after the
edge, the enable 24.7 cycles after it, and release 1.1's sweep at stream 7
57 cycles after the frame start.

Stream 7 has the configuration of the defect report (C 2, N 6, D 32), and
streams 5 and 6 keep theirs (8 channels, N 6, D 12). The first session has
four packets rather than ten, to keep the run short. The three streams stop
about 100 frames after their last packet, so the packets run lasts 4.15 ms.
The twelve runs then took 10.2 s of simulation at commit 4b04ab7, the packets
run 4.8 s of it.

No run covers a sender that restarts at the last accepted number or up to 64
behind it, a restart of a stream that is still running (writer rules 5 and
4), or a duplicate that follows a packet of the running session delayed past
the misorder window.

6 Figures
==========

A run prints ``FIGURE name VALUE`` for each ``spi_fig`` line, and
``FIGURE channels N`` when it checks frames. N is the number of (line, slot)
pairs, of 64, that matched in every checked frame of the run. A pair that no
frame checks does not count. Sign-off takes ``frame_cycles`` and ``channels``
from the workload run as bench_frame_cycles and bench_channels.

7 Mutants
=========

Sign-off draws 30 mutants over all modules and 20 in control logic, against
bars of 26 and 14. Only the project's draw, from the default seed, is
judged. A mutant proved equivalent is replaced by the next one drawn. The proof is given about a minute, so a
mutant near that limit can end either way from one draw to the next
(mutant 90 below was proved equivalent at commit 3cc6bc0).

7.1 Project's draw
------------------

The draw was run with ``signoff run signoff/norma_asrc.toml --only
design,bench,coverage,mutants --out build/signoff/final -j 2`` at commit
92b5541, which added the late packet of section 7.2, and took 703 s for the
mutants. The figures of commit 077e8c4, which holds the four RTL changes
after the freeze but not that packet, come from the same command with
``--only design,bench,mutants`` (720 s for the mutants).

.. table:: Mutants caught

   ============== =========== =========== ==================
   Mutants        077e8c4     92b5541     Proved equivalent
   ============== =========== =========== ==================
   all modules    26 of 30    26 of 30    1
   control logic  14 of 20    15 of 20    0
   ============== =========== =========== ==================

Every mutant of the draw at commit 92b5541 is listed below with the run that
caught it. The places are those of the mutants report. Sign-off tries the
runs in an order of its own, so the run named is one that catches the
mutant, not the only one.

.. table:: Project's draw at commit 92b5541

   ====== ======= ======================== ========== =========
   Mutant Group   Place                    Verdict    Run
   ====== ======= ======================== ========== =========
   0      all     rtl/pp_engine.sv:1023    caught     partial
   1      all     rtl/sram_bist.sv:56      caught     bist
   2      all     rtl/tdm_tx.sv:235        equivalent
   3      all     rtl/clk_recovery.sv:419  caught     workload
   4      all     rtl/eb_writer.sv:474     survived
   5      all     rtl/asrc_regs.sv:612     caught     partial
   6      all     rtl/pkt_rx.sv:214        caught     packets
   7      all     rtl/mbist.sv:104         caught     bist
   8      all     rtl/csa_tree.sv:33       caught     partial
   9      all     rtl/sram_1p_512x64.sv:60 caught     partial
   10     all     rtl/mac_lane.sv:73       survived
   11     all     rtl/asrc_pads.sv:112     caught     partial
   12     all     rtl/spi_target.sv:89     caught     partial
   13     all     rtl/asrc_clocking.sv:92  survived
   14     all     rtl/sram_2p_256x32.sv:69 caught     partial
   15     all     rtl/clock_gate.sv:13     survived
   16     all     rtl/ingress_fifo.sv:106  caught     partial
   17     all     rtl/asrc_core.sv:395     caught     start
   18     all     rtl/reset_sync.sv:17     caught     partial
   19     all     rtl/media_time.sv:53     caught     idle
   20     all     rtl/sync_bit.sv:16       caught     partial
   21     all     rtl/clk_recovery.sv:239  caught     partial
   22     all     rtl/clk_recovery.sv:336  caught     start
   23     all     rtl/pp_engine.sv:675     caught     start
   24     all     rtl/clk_recovery.sv:376  caught     start
   25     all     rtl/clk_recovery.sv:320  caught     partial
   26     all     rtl/eb_writer.sv:363     caught     streams
   27     all     rtl/clk_recovery.sv:288  caught     workload
   28     all     rtl/pkt_rx.sv:161        caught     starts
   29     all     rtl/clk_recovery.sv:466  caught     streams
   30     all     rtl/pp_engine.sv:912     caught     partial
   90     control rtl/asrc_regs.sv:529     survived
   91     control rtl/asrc_regs.sv:612     caught     partial
   92     control rtl/clk_recovery.sv:439  caught     workload
   93     control rtl/pkt_rx.sv:165        caught     partial
   94     control rtl/pp_engine.sv:759     survived
   95     control rtl/pp_engine.sv:1096    caught     partial
   96     control rtl/pp_engine.sv:540     survived
   97     control rtl/eb_writer.sv:543     caught     partial
   98     control rtl/eb_writer.sv:754     caught     packets
   99     control rtl/asrc_regs.sv:612     caught     partial
   100    control rtl/eb_writer.sv:445     caught     partial
   101    control rtl/pp_engine.sv:532     caught     partial
   102    control rtl/eb_writer.sv:275     caught     starts
   103    control rtl/pp_engine.sv:912     caught     partial
   104    control rtl/mbist.sv:154         caught     bist
   105    control rtl/clk_recovery.sv:191  caught     partial
   106    control rtl/pp_engine.sv:1096    caught     partial
   107    control rtl/asrc_regs.sv:624     survived
   108    control rtl/asrc_regs.sv:420     caught     idle
   109    control rtl/eb_writer.sv:281     survived
   ====== ======= ======================== ========== =========

The survivors are listed below with the reason that no test with an outcome
given by the specifications catches them. Four of them only save power or
come from the test pins, and the other five change no output.

.. table:: Surviving mutants at commit 92b5541

   ====== ============================================ ============================================================
   Mutant Change                                       Reason
   ====== ============================================ ============================================================
   4      the writer's channel count cleared in        Every packet passes HEADER1 on its way to DECIDE, and no
          HEADER1 instead of DECIDE                    state between them changes the count.
   10     ``w2_valid`` of lane 0 loses its reset       It takes ``w1_valid``, which reset holds at 0, on every edge,
                                                       and the engine's clock gate is open during reset, so it is 0
                                                       at every release.
   13     BIST unit gate enable stuck at 1             The gate only saves power. Outside a BIST run every BIST flop
                                                       holds a constant but the wait counter, which START reloads.
   15     test enable of the clock gate of stream 2's  It shows only with ``scan_en`` high, which the chip
          sequence register stuck at 0                 specification (section 11) gives for the shift mode alone,
                                                       where the register is seen through the chains.
   90     the loop's read index also loaded on a read  Word 3 is the writer's, so the loop's word is masked out of
          of word 3 (NEWEST)                           that read, and every other loop-state read loads the index
                                                       again.
   94     the engine's ``w_pending`` stuck at 1        It holds the engine's unit clock request on, which only saves
                                                       power.
   96     the engine's tap counter set to 4 instead    A frame start also clears the busy flag, the counter is used
          of 0 at a frame start                        only while busy, and the next pass sets it to 0.
   107    the register unit's clock request stuck on   The gate only saves power.
   109    the writer's copy of the stream's newest     The copy is read in CLASSIFY1 and CLASSIFY2 alone, and in the
          index loaded in every cycle                  cycle between them newest can change only by a state load,
                                                       which needs the stream disabled, so rule 1 drops the packet
                                                       whatever its gap.
   ====== ============================================ ============================================================

7.2 Survivors answered by tests
-------------------------------

Mutant 98 of the draw at commit 077e8c4 loads stream 2's frame-start
snapshot of newest and valid in every cycle, so the engine and the loop see
a commit made after the frame start. The restart of stream 2 in the packets
run caught it until the start and restart mute silenced that frame. The
packets run now sends stream 2, whose read position has run 21 samples past
its newest sample, a packet that follows on and commits in bin 0 of the
frame at edge 12044. Its passes follow those of streams 0 and 1, which the
model places no earlier than 384 cycles after the frame start, and the
generator checks that the commit ends 60 cycles before then. The frame must still be converted from the
newest and valid of its frame start (chip specification, section 6.2), so
taps 15 to 20 stay silent. The mutant plays them, and line 2 differs in all
four channels of the frame played at edge 12556.

The survivors that were answered by tests are listed below. Each fails the
run named. Mutant 98 comes from the draw at commit 077e8c4, and the other
rows from draws between commits c8a6e11 and 3cc6bc0. At the merge of the
bench runs (commit c8a6e11), before those tests, the project's draw caught
24 of 30. The ``--seed 2`` and ``--seed 3`` draws, run besides the project's
draw to find weak spots that it missed, were last run at commits e335fc5 and
3cc6bc0, and were not run at commit 92b5541.

.. table:: Survivors answered by tests

   ============ ==================================================== ============
   Draw         Change                                               Caught by
   ============ ==================================================== ============
   project      stream 2's frame-start snapshot loaded in every      packets
                cycle (mutant 98)
   project      bit 27 of the registered loop read word stuck at 0   regs, start
   project      bit 1 of the position sum row stuck at 0             start
   project      ``bist_sel`` falls in the first drain cycle instead  bist
                of the sixth (mutant 103)
   ``--seed 2`` stream 6's pending reseat taken by every stream      start
                that the loop selects
   ``--seed 2`` stream 5's settling flag inverted                    streams
   ``--seed 2`` stream 7's drop counter cleared by every write but   starts
                its own
   ``--seed 2`` stream 3's abort counter held at 0                   starts
   ``--seed 3`` stream 4's abort never counted                       starts
   ``--seed 3`` the BIST accesses made outside the March instead     bist
                of during it (mutant 108)
   ``--seed 3`` bit 25 of stream 0's position fraction select        streams
                inverted (mutant 1)
   ============ ==================================================== ============

With fault-free models, mutants 103 and 108 leave BIST_RESULT and DONE as
they were, but both put accesses next to a BIST_EN edge. The BIST_EN check of
the macro models (section 4) fails the bist run on both. The settle sequence
of the start run was seen to fail on a copy of the writer of commit 9358d29
without the settling rule: stream 3's counters read 2 and 2 instead of 3 and
1, and its line differs from frame edge 3596 on.

8 Running
=========

The bench is built and run by the sign-off command from the project's root::

   signoff run signoff/norma_asrc.toml --only lock,design,bench

The program and each run's log are kept under build/signoff/norma_asrc/bench/.

9 Own sign-off scripts
======================

The sign-off command leaves eight targets of the specification to the
project's own scripts: the share of flops behind clock gates, the idle and
partial cell power, the static drop at 1.25 times full-load power, macro
enables only with an access, the four-state reset behaviour of the outputs,
the memory BIST on the final netlist, the scan shift through every chain,
and the starting utilization with the other floorplan targets. A ninth
script stands in for the routing check's ``top_layer`` item, which counts
the ports on their bond pads as signal nets above Metal5, and a tenth
measures the antenna ratios of the sealed GDS with the macros' own metal
and gates, which the antenna check's database does not hold. Each script is
a make target and an entry of the Makefile's OWN_CHECKS. It reads the final
netlist or database by default, prints the figures it judged, and exits
non-zero on a fail. The eight scripts under scripts/ end with one verdict
line ``NAME: PASS`` or ``NAME: FAIL`` followed by the figures and the files
it read, and print FAIL when they cannot run, because an input is missing, a
tool fails or times out, or a result line cannot be read. The gating and
floorplan checks, which CI also runs on the synthesized netlist and the
placed database, end with ``gated_flops: passed`` or
``check_floorplan: passed``, or with a count of failures.

.. table:: Own sign-off scripts

   ===================== ================================ ===================================== ========================================
   Target                Script                           Judges                                Make variables read
   ===================== ================================ ===================================== ========================================
   check-gating-final    flow/scripts/gated_flops.py      at least 95% of flops behind a clock  RESULTS (6_final.v)
                                                          gate, every gate under a unit gate
   check-floorplan-final flow/scripts/check_floorplan.py  utilization at the floorplan, 53%     RESULTS (2_floorplan.odb, 6_final.odb,
                                                          within 1.5 points, keep-out, pad      scan_chains.json), LANES
                                                          sides, macro combs, routing layers,
                                                          scan flops and chains
   power                 scripts/power.py                 idle and partial cell power against   NETLIST, FINAL_ODB, SPEF,
                                                          full load, at most 15% and 40%        POWER_CORNER
   ir-drop               scripts/ir_drop.py               static drop per rail at 1.25 times    FINAL_ODB, the power run's
                                                          full load, at most 2%                 power.json
   sram-enables          scripts/sram_enables.py          no macro enable without a write or a  NETLIST, the power run's
                                                          used read, RTL and netlist            power.json
   xcheck                scripts/xcheck.py                no output pin unknown after reset     NETLIST
   bist-netlist          scripts/bist_netlist.py          March C- passes on all 14 macros      NETLIST, BIST_FAULT
   scan-chains           scripts/scan_chains.py           every chain shifts in exactly its     NETLIST, SCAN_REPORT
                                                          length
   top-layer             scripts/top_layer.py             no signal shape above Metal5 outside  FINAL_ODB
                                                          the pad cells and bond pads
   antenna-gds           scripts/antenna_gds.py           no gate's cumulative metal ratio      ANTENNA_GDS (7_final.gds), ANTENNA_DIR,
                                                          over 220 with a diode or driver       NUM_CORES (KLayout's threads)
                                                          counted from the layer that joins
                                                          it, and no item of another antenna
                                                          rule
   ===================== ================================ ===================================== ========================================

The defaults are the flow's final results: NETLIST is
build/flow/results/ihp-sg13g2/norma_asrc/base/6_final.v, FINAL_ODB the
6_final.odb beside it, SCAN_REPORT the stitcher's scan_chains.json beside it,
and SPEF the sign-off command's parasitics for the power corner,
build/signoff/full/parasitics/typ_1p20V_25C.spef. ``make own-checks`` runs
every target of OWN_CHECKS and counts the passes, and ``make signoff`` runs
the sign-off command and then the same ten targets, so it counts eleven
steps.
Outputs go to build/own/NETLIST_NAME/. ir-drop and sram-enables read the
last power run on the same netlist and fail without one.

9.1 Gate-level models
---------------------

Every gate-level run takes its cell models from the kit's Liberty, written
out as Verilog by ``read_liberty`` in Yosys. The integrated clock gates
(sg13g2_slgcp_1, sg13g2_lgcp_1) have a statetable that Yosys cannot read, so
their latch and AND are modelled in tb/gate/clock_gate_cells.v. The bond
pads, pad-ring corners and fillers of the placed netlist get empty models
from tb/gate/physical_cells.v. The macros use the project's own models in
tb/models. The kit's own Verilog cell models cannot be compiled by Icarus 13,
which rejects their edge-sensitive ``ifnone`` paths.

Power runs in Verilator. The other three scripts run in Icarus, so that an
unknown value stays visible, and a netlist compiles there in under a minute.

9.2 Cell power
--------------

The power script runs the bench cases workload, partial and idle on the
netlist. Each case starts from a locked state loaded over SPI, with the
coefficients and the elastic-buffer history preloaded by the macro models.
Each case is run three times. The first run goes to the end and must print
``BENCH PASS``, so that the activity comes from a netlist that converts
correctly. The other two stop at the start and at the end of the measured
window and write SAIF files, because Verilator counts SAIF activity from
time 0 whatever the dump start. The window's activity is their difference.

Every window is a whole number of frames, so the engine's idle tail of each
frame weighs the same in every case, and the script refuses a window of
40,000 core cycles or more. The windows are listed below.

.. table:: Power windows

   ======== ========= ============ ========== =============================================
   Load     Case      Start (ns)   End (ns)   Activity
   ======== ========= ============ ========== =============================================
   full     workload  160,000      326,666    64 channels in 8 streams
   partial  partial   60,000       226,666    streams 0 and 5 of 8 channels, the rest muted
   idle     idle      12,000       137,000    clocks and frame sync running, no stream
   ======== ========= ============ ========== =============================================

OpenROAD then reads the database (or the netlist with the kit's LEF when
FINAL_ODB is empty), the corner's Liberty, constraints/func.sdc, the SPEF and
the window's SAIF, and runs ``report_power``. Cell power is the sum of the
Sequential, Combinational and Clock groups, so the macros and pads are left
out. At least 95% of the pins must carry activity from the SAIF, and the
groups must add up to the total. The requirements name no corner for the
power targets. The chip specification (Norma-ASRC chip specification,
section 12.2) sets the typical corner (typ_1p20V_25C), which the script and
the sign-off command's power check both use. With SPEF empty the run has no
parasitics, and the verdict line says so.

The idle window ends before the idle case stops its frame sync at 147.8 us.
At both ends of every window the lock pins must show exactly the streams
that the case enabled over SPI before the window, so that each window starts
and ends in a locked state. ``power.tcl`` also writes every instance's
power. The script prints the power of each unit (u_core.u_*), counting a
cell whose name carries no unit with the unit that most cells on its output
belong to, and the units must add up to the cell power. It keeps each
macro's power and the macro access counts of each whole run in power.json.

9.3 Static drop at full load
----------------------------

The drop target is 2% per rail at 1.25 times full-load power, SRAM power
included. ``ir_drop.py`` scales the power run's full-load power of every
instance, macros and pads included, by 1.25 and sets it on the instances of
FINAL_ODB in OpenROAD. The kit's sheet and via resistances from the
platform's technology LEF replace those left in the database, and
``analyze_power_grid`` solves VDD and VSS, each fed at its bond pads on
TopMetal2. The drop of each rail is a share of the 1.2 V supply. The check
also fails when the solver places less than 99% of the power set on a rail.

9.4 Macro enables
-----------------

A macro may be enabled only in a cycle that writes it or reads a word that
is used. tb/sram_access_monitor.sv is bound to both macro models and counts
each port's enables, writes and reads, and the enables with neither or both.
tb/sram_rtl_harness.sv counts on the RTL the reads that their consumer
register takes: the lane's bus register for the elastic buffer, the pair's
coefficient register for a bank, the writer's pop for the ingress FIFO,
and for the output buffer the line's shift register, with the line unmuted
when the next slot shifts the word out. ``sram_enables.py`` runs
workload, partial and idle on the RTL, built with its assertions on, and
fails on an enable without an access, on a macro whose reads at the pins
differ from the reads taken and those in flight at the end, and on any
netlist count of the power run that differs from the RTL's.

9.5 Outputs after reset
-----------------------

The four-state check simulates the netlist in Icarus, with tb/gate/xcheck_tb.sv
around it. The netlist is used rather than the RTL, because in the netlist
every flop without a functional reset and every macro output starts unknown,
as on silicon, and that is what must not reach a pin. All inputs are driven
to known levels, rst_n is low from 1 ns to 500 ns, the three clocks run at
their functional periods and frame sync pulses every 256 bit clocks. At 2 us
the chip identifier is read over SPI. All 19 output bits (pkt_ready,
tdm_data, lock, spi_miso and irq_n) are sampled at every falling core clock
edge from 100 ns to 50 us. The check passes when no sample holds an X or Z
and the identifier reads 0x41535243.

Note that the Liberty flop models treat an unknown asynchronous reset as
inactive and load D. Every reset in the netlist comes from rst_n or from
registers that rst_n clears, so no reset pin is unknown in this run, but a
reset path that starts unknown would be missed.

9.6 Memory BIST on the netlist
------------------------------

tb/gate/bist_tb.sv sets PKT_RESET, STREAM_RESET and OUT_RESET over SPI,
writes START to BIST_CTRL, waits 80 us (9,600 core cycles) and reads
BIST_CTRL and BIST_RESULT. The run passes when DONE is set, ACTIVE and
REFUSED are clear, and BIST_RESULT is 0. The script prints the result of
each macro from its bit in BIST_RESULT, which is listed below.

.. table:: BIST_RESULT bits

   ======= ==================================================
   Bits    Macro
   ======= ==================================================
   7:0     elastic buffer c (g_ebuf[c])
   11:8    coefficient bank b (g_coef[b]), bit 8 + b
   12      ingress FIFO
   13      output buffer
   ======= ==================================================

``make bist-netlist BIST_FAULT=TEXT`` builds the run with a copy of the
single-port model in which data output bit 17 is held at 0 in the instance
whose path contains TEXT (for example ``g_coef[2]``). The project's models
are not changed. The run fails when TEXT matches no single-port instance, and
prints the faulted instance otherwise. The ingress FIFO and the output buffer
use the two-port model, which takes no fault.

9.7 Scan shift
--------------

The shift check reads the stitcher's report, scan_chains.json in the flow's
results folder. It holds one entry for each chain with its index (key
``index`` or ``chain``), its clock, its scan input and output ports and its
flops in shift order (key ``flops`` or ``cells``), and may give its length.
The script first holds the report to the chain plan: eight chains, chain k
from ``pkt_data[k]`` to ``lock[k]``, chains 0 to 5 on core_clk, chain 6 on
pkt_clk and chain 7 on tdm_bclk, every flop a scan flop of the netlist and in
one chain only. tb/gate/scan_tb.sv then holds test_mode and scan_en at 1 and
rst_n at 1, runs all three clocks together at 25 MHz and shifts a
pseudo-random pattern into every chain at once, for the longest chain plus
64 clocks. The measured length of a chain is the smallest delay at which its
output repeats its input pattern bit for bit. The check passes when every
measured length equals the number of flops in the report.

Lockup latches add no shift clock, and the count of scan flops that no chain
holds is printed but not judged.

9.8 Signal layers above Metal5
------------------------------

The top-layer check reads the routed database in OpenROAD. It takes every
signal and clock net's wire segments and vias, the router's patches, the
special wires and the port pins, and finds each shape on a layer above the
limits' ``top_layer``. Such a shape must lie inside the outline of an
sg13g2_IOPad cell or a bond pad, or the check fails. A patch is judged at the
wire point that it hangs from, because OpenROAD's Python interface does not
return its offsets. The check fails on a database without routed signal nets.

9.9 Antenna ratios of the GDS
-----------------------------

Sign-off's antenna item runs check_antennas on the routed database, which
sees a macro only through its LEF. The kit's antenna deck reads the GDS
with the macros' own metal and gates, but it takes a net with any diode or
driver over 0.16 um2 as protected on every metal layer, also where only a
higher metal joins it. The antenna check runs a copy of the kit's deck,
written into its work folder at run time, in which each layer's ratio is 0
where a diode or driver over 0.16 um2 is joined to the gate's metal at that
layer, and every net is judged against the cumulative ratio without a
protection diode (Ant.b, 200). A gate from 200 to 220 stands and is
listed, as the sign-off command's closing notes for ihp-sg13g2 allow for
this copy of the deck; a gate over 220 and any item of another antenna
rule fail the check. It fails as well when the kit's deck no longer holds
each changed line exactly once, and when KLayout is missing, fails, runs
out of its time (3 hours) or writes no readable report. The report is kept
with the hashes of the GDS and of the deck copy and read again while both
are unchanged, so the check can run beside the sign-off step. It names a
gate by its place in the GDS, not by its instance or net.
``make antenna-gds-cases`` runs it on five planted gates
(``scripts/antenna_cases.py``).

9.10 Failing inputs
-------------------

Every script was run once on a bad input and failed, as listed below. The
bad inputs are made in the build folder and are not kept. The runs of the
gating and floorplan checks are recorded in Norma-ASRC flow runs, sections
2.5 and 2.7.

.. table:: Runs on bad inputs

   =============== =========================================== ==================================================
   Script          Bad input                                   Verdict line
   =============== =========================================== ==================================================
   gated_flops     the synthesized netlist of commit acff8ff   share 71.2%, ``gated_flops: 233 failures``
                   with the engine's unit gate deleted
   check_floorplan a copy of the stitcher's chain report with  FAIL chain 6 ends on a synchronizer's first stage,
                   chain 6 cut after ``u_reset_pkt.stage1``    u_core.u_clocking.u_reset_pkt.stage1$_DFF_PN0_
                   (check of commit 462ae77)
   power           the workload case given as the idle load    FAIL, idle 100.0% (at most 15%)
                   (``scripts/power.py --idle workload``)
   power           the default SPEF, before any sign-off run   FAIL, SPEF ... is missing or empty
   power           a workload window from 100.0 to 266.7 us,   FAIL, lock is 11111111 at 266666 ns in workload,
                   before the streams are enabled              with streams 00000000 enabled
   ir-drop         R14's full-load powers scaled 2.5 times     FAIL, VDD 2.10%, VSS 1.31% (at most 2%)
                   (``scripts/ir_drop.py --factor 2.5``)
   ir-drop         the full-load table with 10 mW on a bond    FAIL, VDD carries 61.900 mW of the 74.407 mW set
                   pad, which has no supply pin
   sram-enables    elastic-buffer macro 3 held enabled on the  FAIL, 4 misses over 3 runs and 14 macros
                   RTL (``--force-enable 3``)
   sram-enables    a copy of R14's final netlist with A_MEN of FAIL, 6 misses over 3 runs and 14 macros
                   elastic-buffer macro 0 tied high
   xcheck          the synthesized netlist with the irq_n      FAIL, 5988 of 5988 samples hold an unknown
                   flop's reset tied off and its D on its Q    output, irq_n=x
   bist-netlist    BIST_FAULT=g_coef[2]                        FAIL, 1 of 14 macros fail March C- (coefficient
                                                               bank 2), BIST_RESULT 0x0400
   bist-netlist    BIST_FAULT=g_coef[9], which names no macro  FAIL, the fault text g_coef[9] matches no
                                                               single-port macro instance
   top-layer       R14's 6_final.odb with a 50 um TopMetal1    FAIL, 1 signal shape above Metal5 outside the
                   segment added to net6294 in the core        pad cells and bond pads
   top-layer       the same with one TopVia1 via instead       FAIL, as above, via TopVia1EWNS on TopMetal1
   top-layer       R14's 3_place.odb, not routed               FAIL, no signal net of ... has a wire
   antenna-gds     the five planted cases of                   FAIL, 6 gates over 220 (worst 415.8) and 0 items
                   ``make antenna-gds-cases``                  of other rules
   antenna-gds     a one-line deck in place of the kit's       FAIL, the kit's deck holds 'area(d) > 0.16 ? 1 :
                                                               0' 0 times, not once
   scan-chains     the hand-made report with one flop taken    FAIL, shift length differs from the report in
                   out of chain 4                              chain 4
   scan-chains     the hand-made netlist with chain 5 cut      FAIL, shift length differs from the report in
                   after its first flop                        chain 5
   =============== =========================================== ==================================================

The hand-made netlist (tests/cases/scan_small/) holds eight short chains with
a clock gate in chain 1 and a lockup latch in chain 2, and its report
follows the stitcher's format.
