.. ============================================================================
.. specification.rst
.. Norma-ASRC chip specification
.. ============================================================================

=============================
Norma-ASRC chip specification
=============================

1 Design
========

Norma-ASRC converts up to eight AES67 or SMPTE ST 2110-30 streams, 64 channels
of L24 audio in all, into 48 kHz samples locked to the house bit clock and
frame sync. A network FPGA forwards stream-tagged RTP packets over an 8-bit
port. The chip stores each stream in an elastic buffer, recovers the sender's
sample rate against the house frame rate, and resamples every channel with a
64-tap, 64-phase polyphase filter. Eight TDM8 lines carry the result, line n
for stream n and slot t for channel t.

The chip is one flat level, ``norma_asrc``, in IHP SG13G2 with a 72-pad ring.
The core runs at 120 MHz and holds 14 SRAM macros. It was planned at about
30,000 standard cells and is built with about 41,000 besides buffers and tie
cells (section 13). The ports, registers and transfer formats are given in
the interface specification (Norma-ASRC interface specification). This
document gives the function, the timing rules and the physical plan, whose
terms comb, channel and spine are defined in section 15.

2 Units
=======

The units are listed below in data-flow order. Each is one module in one file.
SRAMs, clock gates, synchronizers and reset synchronizers are used only
through the wrappers ``sram_1p_512x64``, ``sram_2p_256x32``, ``clock_gate``,
``sync_bit`` and ``reset_sync``. The two SRAM wrappers share ``sram_bist``
for the BIST bus register and compare, and the lanes and the interpolation
share ``csa_tree``, a carry-save adder tree.

.. table:: Units

   =============== ================= ============ ==================================================================
   Unit            Module            Clock        Function
   =============== ================= ============ ==================================================================
   Pad ring        ``asrc_pads``     none         40 signal pads, 12 core and 20 I/O supply pads
   Packet ingress  ``pkt_rx``        pkt_clk      capture, tag and RTP parse, sequence check, FIFO words
   Ingress FIFO    ``ingress_fifo``  pkt to core  2P 256x32 macro with Gray pointers
   Media time      ``media_time``    core_clk     frame start from the flywheel count, frame and cycle counters
   Buffer writer   ``eb_writer``     core_clk     FIFO read, arrival stamp, commit, gap fill, restart, buffer writes
   Clock recovery  ``clk_recovery``  core_clk     one time-shared loop, ratio, read position and lock per stream
   Engine          ``pp_engine``     core_clk     pass scheduler, addresses, 12 macros, read path, interpolation
   MAC lane        ``mac_lane``      core_clk     24x24 product and 56-bit accumulate in carry-save form, rounding
   Output buffer   ``out_buffer``    core to bclk 2P 256x32 macro, four frame slots
   TDM transmitter ``tdm_tx``        tdm_bclk     frame sync flywheel, eight TDM8 serializers, line mute
   SPI target      ``spi_target``    core_clk     SPI mode 0 sampled on the core clock
   Registers       ``asrc_regs``     core_clk     control, status, loop-state load, coefficient port, interrupt
   Memory BIST     ``mbist``         core_clk     March C- on all 14 macros, result per macro
   Clocking        ``asrc_clocking`` all          unit clock gates, reset synchronizers, test controls
   =============== ================= ============ ==================================================================

The parameter ``LANES`` sets the number of MAC lanes. It takes 2 or 3. The
value built is given in section 13.

3 Number formats
================

Sample indices count samples of a stream in its RTP timestamp space. They are
32-bit unsigned values and wrap modulo 2^32. A difference of two indices is
taken modulo 2^32 and read as a signed 32-bit number.

The read position P of a stream is an unsigned 64-bit value in 32.32 format:
bits 63:32 are the integer sample index m, and bits 31:0 are the fraction u.
The top 6 bits of u (bits 31:26) are the phase p, and the next 12 bits
(bits 25:14) are the interpolation fraction f. Bits 13:0 of u are carried in
the position but not used by the filter.

The ratio R of a stream is an unsigned 32-bit value in 2.30 format, so 1.0 is
0x4000_0000. In 32.32 units its increment is R4 = R x 4.

Audio samples and filter coefficients are two's complement. A 24-bit sample is
in 1.23 format. A stored coefficient is a 32-bit value in 1.31 format.

4 Memories
==========

The 14 macros are listed below. Every macro has A_DLY and B_DLY tied to 1, and
its enable is asserted only in a cycle that reads or writes it.

.. table:: Macros

   ============== ================================= ===== =========================================
   Group          Macro                             Count Organization
   ============== ================================= ===== =========================================
   Ingress FIFO   RM_IHPSG13_2P_256x32_c2_bm_bist   1     write pkt_clk, read core_clk
   Elastic buffer RM_IHPSG13_1P_512x64_c2_bm_bist   8     macro c holds channel c of every stream
   Coefficients   RM_IHPSG13_1P_512x64_c2_bm_bist   4     bank b holds taps with tap mod 4 = b
   Output buffer  RM_IHPSG13_2P_256x32_c2_bm_bist   1     write core_clk, read tdm_bclk, 4 frame slots
   ============== ================================= ===== =========================================

4.1 Ingress FIFO word
---------------------

Every FIFO word carries one 24-bit field with its stream and flags.

.. table:: Ingress FIFO word

   ======= ======== =====================================================
   Bits    Name     Meaning
   ======= ======== =====================================================
   23:0    field    sample, or header field
   26:24   stream   stream number from the tag byte
   27      first    first word of a packet (header word 0)
   28      last     last word of a packet
   29      header   header word
   30      error    an error was flagged on this packet up to this word
   31      reserved 0
   ======= ======== =====================================================

A packet gives two header words and then one word for each sample, channels of
sample time 0 first. Header word 0 has first and header set, and holds the
RTP timestamp bits 31:16 in field bits 15:0. Field bit 16 is set when the
previous packet was cut because the FIFO was full. Header word 1 has header
set and holds timestamp bits 15:0. The last sample word has last set. A packet
that ``pkt_rx`` drops is sent as one word with first, last, header and error
set, whose field bits 1:0 give the reason (1 sequence, 2 version). Such a
marker word only counts the drop.

4.2 Elastic buffer
------------------

Elastic-buffer macro c holds channel c of all eight streams. Its address is
{stream[2:0], word[5:0]}. Sample index j of stream s lies at word
(j >> 1) mod 64, in bits 23:0 when j is even and in bits 47:24 when j is odd.
Each sample is written alone through the bit mask. Bits 63:48 are never
written or read. The ring of one channel holds 128 samples, 2.67 ms.

4.3 Coefficient banks
---------------------

The prototype h[0..4095] has 64 taps of 64 phases and is symmetric,
h[i] = h[4095 - i]. Only intervals 0 to 2047 are stored. The word for interval
i holds h[i] in bits 31:0 and h[i+1] - h[i] in bits 63:32. Interval i = 64k + p
(tap k below 32, phase p) is stored in bank k mod 4 at address
64 x (k div 4) + p.

4.4 Output buffer
-----------------

The output buffer holds four frame slots. The word for frame slot q, stream s
and channel c is at address {q[1:0], s[2:0], c[2:0]} and holds the 24-bit
output sample in bits 23:0. Bits 31:24 are written as 0.

5 Packet ingress
================

``pkt_rx`` samples ``pkt_data``, ``pkt_valid``, ``pkt_err`` and ``pkt_sop`` on
the rising edge of ``pkt_clk``, each in a flop with no logic in front and a
single load, so that the flop can be placed beside its pad. The packet format
is given in the interface specification. A byte counts only while
``pkt_valid`` is high. A byte with ``pkt_sop`` high starts a packet. If the
previous packet is still open, it is cut: its last word is never written. A
packet cut before its 13th byte has written no word and is not counted.

The header is checked when its 13th byte arrives. The packet is dropped, and a
drop marker word is written in its place, in these cases:

- the RTP version field is not 2, or the X bit or the CSRC count is not 0
  (reason 2);
- the stream has seen a packet since its packet-domain reset, and the
  sequence step, the sequence number minus the recorded one read as a signed
  16-bit number, is 0 or negative (reason 1).

Otherwise the sequence number is recorded and header word 0 is written.
Header word 1 is written with the first payload byte, and every 3 payload
bytes give one sample word. The payload length is C x N samples, with C
channels and N samples per packet from the stream's configuration. Bytes
after the last sample are ignored until the next start of packet. A
``pkt_err`` on any byte up to the last sample sets the error flag of that
byte's word and of every later word of the packet. A ``pkt_err`` on a header
byte flags header word 0.

A step from -64 to 0 marks a duplicated, older or overtaken packet of the
running RTP session, and the recorded number is kept. A packet with a step of
-65 or less is dropped as well, but its sequence number is recorded, because
it may be the first packet of a new session. A sender that restarts its
session ahead of the recorded number is therefore accepted at once, and one
that restarts 65 or more behind it from the session's second packet on, with
no packet-domain reset. A restart at the recorded number or up to 64 behind
it loses at most 65 packets, until its numbers pass the recorded one. When a
packet 65 or more behind is only a late one of the running session, the
session's next packet still has a positive step and is accepted, but a
duplicate that arrives before it is accepted too and left to the writer's
rules of section 6.1.

When the FIFO is full, the word is lost and the rest of the packet, its last
word included, is discarded. The overflow flag rides on the next first word, a
drop marker included, and the overflow is counted when that word reaches the
writer. A packet-domain reset clears an overflow flag not yet carried, and
that overflow is not counted. ``pkt_ready`` is high while the packet domain is
out of reset and the FIFO holds fewer than 128 words. A sender must not start
a packet while ``pkt_ready`` is low.

6 Buffer writer
===============

``eb_writer`` reads the FIFO, writes the elastic buffer and keeps, for each
stream s, the state below.

.. table:: Writer state per stream

   ============ ====== ===============================================================
   Name         Bits   Meaning
   ============ ====== ===============================================================
   running      1      the stream has been started and not stopped
   newest       32     index of the newest committed sample
   valid        8      count of committed samples at and behind newest, 0 to 128
   candidate    32     first index expected from a packet that would restart the stream
   cand_ok      1      candidate holds a value
   settle       2      frame starts left before the window rule applies
   mute         1      the engine reads the stream as silence (section 6.2)
   ============ ====== ===============================================================

6.1 Packet classes
------------------

A packet of stream s has first index T0 from its header and last index
T1 = T0 + N - 1. Let d = T0 - (newest + 1), read as signed, and let m be the
stream's current integer read position. The packet is taken by the first rule
that matches.

.. table:: Packet classes

   ==== ============================================ =====================================================
   Rule Condition                                    Action
   ==== ============================================ =====================================================
   1    stream not enabled                           drop, count drop
   2    stream not running                           start: mute, write, and at commit reseat the stream
   3    running, 0 <= d <= 128                       gap fill d zero samples, then write the packet
   4    running, cand_ok and T0 = candidate          restart: mute, write, and at commit reseat the stream
   5    running, otherwise                           drop, set candidate = T1 + 1 if error-free, count drop
   ==== ============================================ =====================================================

A packet taken by rule 3 is also dropped, and counted, when T1 - m, read as
signed, is 65 or more, unless the stream is settling (below). Such a packet
would replace a sample (index minus 128) that is still in the engine's
window, samples m - 63 to m. A late packet, whose samples lie at or before m,
is accepted, and its samples are played from the frame after its commit if
they are still in the window.

Rules 2 and 4 take only packets without the error flag on header word 0, and
a packet that no rule takes is dropped and counted. A drop by rule 5 sets the
candidate when the dropped packet's last word arrives without the error flag.
Every drop is counted once, when it is decided (header word 1, or the marker
word from ``pkt_rx``), and a dropped packet is never also counted as aborted.
A packet cut after its 13th byte and before its first payload byte, which
carries header word 1, counts as cut, even where a rule would have dropped it.

A stream is settling from a commit by rule 2 or 4 until the second frame start
after it, because the reseated position reaches P_cur only then. During that
time the window rule is not applied to the stream.

Gap fill writes zero into each sample d positions before T0, for every
channel 0 to 7, ahead of the packet's own samples. Gap fill writes one sample
time, every channel at once, in each core cycle that the engine leaves free.

6.2 Commit
----------

A packet is committed when its last word arrives without the error flag, and
a commit waits until cycle 72 of the frame. At commit:

- by rule 3, newest = T1 and valid = min(128, valid + d + N);
- by rules 2 and 4, newest = T1, valid = min(128, N), running = 1,
  cand_ok = 0, and the loop is told to reseat the stream;
- the arrival stamp and T1 are passed to the clock recovery loop;
- by rule 3 cand_ok is cleared.

An aborted packet is counted as aborted. A packet cut by ``rst_n`` or
``stream_reset`` is not counted, because the writer is reset with it.
``pkt_reset`` alone leaves the writer running, so a packet that it cuts is
counted as a cut packet when the next header word 0 reaches the writer.

A packet is aborted when its last word carries the error flag, or when header
word 0 of another packet arrives before its last word (a cut packet). An
aborted packet of rule 3 changes no state. Its span lies beyond newest, and
the window rule of section 6.1 keeps it off the slots of the window, so the
engine reads it as zero, and the next packet's gap fill writes zeros over it.
After any reset the writer drops words until the next header word 0.

A packet of rule 2 or 4 is written at T0 mod 128 onwards whatever newest
is, so its samples can replace samples that the stream's window still reads.
The stream is therefore muted from the decision at header word 1 until the
first frame start after the packet's commit or abort, and the engine reads
every sample of a muted stream as zero, in the passes of the current frame
as well. An aborted start or restart sets valid = 0 and leaves newest,
running and the candidate unchanged, so the slots that it wrote are never
played, and the next packet in sequence follows on by rule 3 with gap fill.

A packet taken by rule 2, 3 or 4 whose stream is disabled before its commit
is aborted.

With the FIFO empty, no write waiting for the engine and cycle 72 passed, a
packet is committed at most 12 core cycles after its last byte is sampled at
the pins. Work queued ahead of it adds the writer's time below, and each
buffer write can also wait for the engine as section 6.4 gives.

.. table:: Writer time for queued work

   ================================================== ===========
   Work                                               Core cycles
   ================================================== ===========
   FIFO word, header or sample                        2
   classification, once a packet                      4
   gap fill, once a gap                               1
   gap-fill sample                                    1
   ================================================== ===========

6.3 Arrival stamp
-----------------

The arrival stamp of a packet is the media time at its commit: the 16-bit
frame count and the 12-bit count of core cycles since the frame start
(section 9.2). The loop uses the bin b = min(7, (cycles x 105) >> 15), which
splits a frame of 2,500 cycles into 8 bins of 312 cycles.

6.4 Buffer writes against engine reads
--------------------------------------

The engine has priority on each elastic-buffer macro. The writer's request
is acknowledged in a cycle after which the engine reads none of the macros
in its mask, and the write reaches the macros in the next cycle from a write
register at each comb, which holds the address, the half and the sample, with
one enable for each macro. The writer's nets therefore end in these registers
and not at the macro pins across the core. A write waits while the engine
reads one of its macros in the cycle after. The engine reads a macro in at
most 33 of the 64 cycles of a pass, and never in two cycles in a row except
at a pass boundary, so a write waits at most three cycles. A read of the
written word in any cycle after the acknowledge returns the new sample.

The mute of section 6.2 is set in the cycle after the decision and is
registered with each tap's validity in stage A, where it zeroes the lane's
sample and leaves the reads as they are. The first write of a start or
restart is acknowledged two cycles after the decision at the earliest, so
every read that can return one of its samples is muted.

A stream-path reset (``rst_n`` or stream_reset) that asserts between the
acknowledge and the next edge clears the write register, so that write never
reaches the macro and the half keeps its old content. No valid sample uses
that half after the reset. The engine's simulation check of buffer reads
therefore follows the writes that reach the macros, not the acknowledges.

7 Clock recovery
================

``clk_recovery`` keeps, for each stream, the ratio R, the position P used in
the current frame (P_cur), the position for the next frame (P_next), the lock
state and a lock count. One loop is time-shared by the eight streams. At each
frame start:

- every stream's P_cur takes P_next;
- every stream's latest measurement committed before the frame start moves
  into the loop's input register, and a measurement committed later waits for
  the next frame start.

During the frame the loop handles streams 0 to 7 in turn and computes
P_next for each stream that was enabled and running at the frame start, the
list that the engine takes. Every other stream keeps its loaded or last
state, so a stream enabled during a frame joins at the next frame start. A
stream disabled before its update also keeps its state. The loop finishes
within 2,200 cycles of the frame start. The engine uses P_cur of the streams
of the same list, whose bits STATUS shows as PLAYING (interface
specification, section 5).

A frame start that comes before the loop has reached a stream leaves that
stream's P_next unchanged, and its measurement waits for the next frame. A
reseat stands until the loop takes it, and a later commit of the stream in
the same frame gives it its T1.

7.1 Loop equations
------------------

For stream s with set point D samples, proportional shift KP and integral shift
KI (interface specification, LOOP_CTRL and STREAM_CONFIG), and a measurement
(T1, b) taken in the previous frame, all in 64-bit two's complement:

::

   e   = ((T1 - D) << 32) - P_cur + ((R4 x (8 - b)) >> 3)
   e   = clamp(e, -2^38, 2^38 - 1)
   R   = R + (e >>> (KI + 2))
   P_next = P_cur + R x 4 + (e >>> KP)

R is updated first and the new R is used in P_next. R is kept modulo 2^32.
The subtraction T1 - D is taken modulo 2^32. e is the fill of the buffer at
the moment of arrival, against its set point, in 32.32 units. With no
measurement, P_next = P_cur + R x 4.

A measurement that reseats the stream (rules 2 and 4) instead sets
P_next = (T1 - D) << 32, clears the lock and the lock count, and leaves R
unchanged.

7.2 Lock
--------

After each measurement that does not reseat the stream: if abs(e) < 2^33
(2 samples), the lock count increments, saturating at 8, and the stream locks
when it reaches 8. If abs(e) >= 2^35 (8 samples), the lock and the lock
count are cleared. Otherwise both are unchanged. ``lock[s]`` shows the lock
state.

7.3 Stop
--------

After its update in a frame, a running stream whose newest index is more than
63 samples behind the integer part of P_next stops: running and lock are
cleared. Its window then holds no committed sample, so its output was already
silence. A stream also stops when its enable bit changes from 1 to 0. A loaded
state with RUNNING set is kept while the stream is disabled, and the stream
starts from it when it is enabled. The lock changes that set LOCK_CHANGE are
given in the interface specification, section 5.1.

8 Polyphase engine
==================

8.1 Output sample
-----------------

For a running stream with P_cur = (m, u), phase p and fraction f, the output
of channel c is

::

   y = sat24( ( sum over k = 0..63 of x(m - k) * c24(k) + 2^22 ) >>> 23 )

with the accumulator 56 bits wide. x(j) is the stored sample j of channel c,
or 0 when any of the following holds: c >= C (the stream's channel count),
the stream is muted (section 6.2), or the distance newest - j, read as
signed, is negative or not below valid.
newest and valid are those of the writer at the frame start. sat24 clamps to
-2^23 .. 2^23 - 1.

The coefficient c24(k) for tap k interpolates the prototype at 64k + p + f:

.. table:: Coefficient word and fraction for tap k

   =========================== ====================================== ===========================
   Case                        Word read (interval)                   Fraction g (13 bits) and d
   =========================== ====================================== ===========================
   k < 32                      i = 64k + p                            g = f, d from the word
   k >= 32, not k = p = 63     i = 4094 - 64k - p                     g = 4096 - f, d from the word
   k = 63, p = 63              interval 0                             g = f, d = -h[0]
   =========================== ====================================== ===========================

::

   v   = h x 2^12 + g x d          (46-bit two's complement)
   c24 = ((v + 2^19) >>> 20) mod 2^24, read as signed

h and d are the word's two fields. Mirrored taps read interval 4094 - i with
fraction 1 - f. Interval 4095 has no mirror and interpolates from h[0] towards
zero. Every tap reads exactly one word. The prototype is scaled so that every
abs(c24) stays below 2^23, so c24 needs no clamp.

8.2 Schedule
------------

All channels of one stream share its position, so the lanes process LANES
channels of one stream at once. At a frame start the engine takes the list of
running streams and processes them in order. For each stream it runs
ceil(8 / LANES) passes, and pass g gives lane l channel c = g x LANES + l
(c < 8). A pass is 64 cycles, one tap a cycle, and passes follow each other
with no idle cycle. Lane l reads only buffer macros with c mod LANES = l, and
all lanes share the one coefficient read of each cycle.

Tap k reads word (m - k) >> 1. The word is read when k = 0 or m - k is odd, and
held for the next tap, so a pass reads 32 or 33 words of each lane's macro. A
read whose samples are all replaced by zero is not issued.

Each result is written to the output buffer at frame slot q (the flywheel
count at the frame start), stream s and channel c. With LANES = 2 a full frame
of eight streams takes 8 x 4 x 64 = 2,048 cycles, and with LANES = 3,
8 x 3 x 64 = 1,536.

8.3 Pipeline
------------

The stages are listed below. None adds cycles per pass. The interpolation,
the product and the accumulation are kept in carry-save form, a sum row and
a carry row, and each is resolved in stages of at most 24 bits, because a
longer carry chain does not fit one cycle at the slow corner.

.. table:: Engine pipeline

   ====== ==========================================================================
   Stage  Work
   ====== ==========================================================================
   A      pass and tap counters, validity, buffer and coefficient addresses
   E      read enables decoded and registered at the macro pins with the addresses
   R      macro read, data registered at the macro pins
   X      one read bus for each macro pair selected in the channel, crossing to the spine
   Y      coefficient pair and lane words selected and registered in the spine
   I1     h x 2^12 + g x d + 2^19 in carry-save form
   I2     carry out of bits 19:0
   I3     bits 43:20, the coefficient c24
   L      sample and coefficient registered in each lane
   P1     24x24 product in carry-save form
   C      56-bit accumulate in carry-save form, starting from the rounding bias 2^22
   W1     carry out of bits 22:0 of the sum, at the end of a pass
   W2     bits 39:23
   W3     bits 55:40
   W4     saturation, output buffer write
   ====== ==========================================================================

8.4 Frame deadline
------------------

The 64th sample of a frame must be written within 2,200 core cycles of frame
sync at the pin. The budget is below.

.. table:: Frame deadline budget, LANES = 2

   ================================================ =======
   Step                                             Cycles
   ================================================ =======
   frame sync sampled by tdm_bclk (one bit period)  10
   Gray count synchronizer and frame start          3
   passes, 8 streams x 4 passes x 64                2,048
   stream fetch and window check                    4
   pipeline fill, stage A to the last write         18
   margin                                           117
   total                                            2,200
   ================================================ =======

The engine counts the cycles from each frame start in the core to the last
output write of that frame. FRAME_CYCLES_MAX holds the largest count. A frame
start that arrives while passes are still running ends the frame, counts an
overrun and starts the new frame.

9 Frame timing and output
=========================

9.1 Flywheel
------------

``tdm_tx`` samples ``tdm_fsync`` on the rising edge of ``tdm_bclk``. A bit
counter counts 256 bit clocks a frame. After ``rst_n`` the flywheel waits for
the first pulse and aligns to it. Once aligned, a pulse is accepted only when
it falls exactly 256 bit clocks after the last frame boundary, and the counter
runs on through a missing pulse. A misplaced pulse is ignored. When three
successive pulses each follow the previous one by exactly 256 bit clocks at a
new phase, the flywheel realigns to them at the third, counts a realign and
mutes every line in the frame that starts at the realign and in the two frames
after it. Any other pulse between them restarts the count of three.

Each frame boundary increments a 2-bit frame count, which is passed to the
core in Gray code. The first pulse after ``rst_n`` is a frame boundary. The
flywheel is reset only by ``rst_n``.

9.2 Media time
--------------

``media_time`` synchronizes the Gray count into the core clock. Each change
is a frame start. The frame count (16 bits) increments and the cycle count
(12 bits) restarts at 0. The cycle count stops at 4095, so a commit made 4,095
cycles or more after ``rst_n`` and before the first frame start is stamped
frame 0, cycles 4095. The frame slot q for the engine is the synchronized
count. The core follows the count in every state of the output domain.

9.3 TDM lines
-------------

A frame boundary falls at the rising edge E at which an accepted pulse is
sampled, or at which the counter wraps. Frame bit b (0 to 255) is launched on
rising edge E + 1 + b, so the receiver samples it on the next rising edge.
Slot t is bits 32t to 32t + 31, the sample MSB first in the first 24 bits and
zeros in the last 8.

During the frame that starts at count F, line s carries channel t of stream s
from slot F - 2 (mod 4) in slot t, or zero when the line is muted. Line s is
muted in that frame when stream s was not processed in the core frame that
wrote slot F - 2, or in the three frames of a realign. While the output domain
is in reset every line is low, and it stays low until the end of the first
complete frame after the reset ends. After OUT_RESET is cleared, a frame
counts as complete when its boundary comes 6 or more ``tdm_bclk`` cycles after
the last rising ``spi_sclk`` edge of the clearing write. A boundary fewer than
5 cycles after that edge adds one more low frame, and a boundary 5 cycles
after it can fall either way. A stream disabled during a frame is still
processed to the end of that frame.

10 Resets
=========

``rst_n`` asserts every domain asynchronously, and a ``reset_sync`` releases
it in each domain two edges of that domain's clock after ``rst_n`` rises.
Three register bits reset parts of the chip while they are set. Each reset's
effect and minimum length are below.

.. table:: Resets

   ============= =============================================== ================================ ===========================
   Reset         Clears                                          Ports while in reset             Minimum length
   ============= =============================================== ================================ ===========================
   rst_n         every register, the flywheel included           all inputs ignored, outputs low  250 ns
   pkt_reset     packet domain, both FIFO pointers               pkt_ready low, bytes ignored     8 core and 4 pkt_clk cycles
   stream_reset  writer, loop, engine, and as pkt_reset           as pkt_reset                     8 core and 4 pkt_clk cycles
   out_reset     TDM read and serializers, not the flywheel      tdm_data low                     4 tdm_bclk cycles
   ============= =============================================== ================================ ===========================

The minimum of ``rst_n`` covers two edges of the slowest clock (81.4 ns) for
each reset synchronizer, with margin. A register bit is set and cleared by two
SPI writes, which are always more than 4.8 us apart, so every register reset
exceeds its minimum.

A stream-path reset clears the loop state (R returns to 1.0), the writer
state, the engine and the processed bits, so every line is muted from at most
two frames after the reset until streams are processed again. A stream-path
reset also clears FRAME_CYCLES_MAX, and it leaves EVENT_COUNT, the packet
counters and LAST_STAMP unchanged. The SRAM contents survive ``rst_n`` and the
register resets. The rule that the packet port is closed during this reset
matters because a packet accepted while the writer is in reset could later be
spliced to another packet's tail. An output-domain reset does
not stop media time, so read positions and the streams go on, and only the
lines are silent.

In the first cycle after a reset ends, every port behind it accepts a
transfer: a start of packet in the first ``pkt_clk`` cycle with ``pkt_ready``
high, and an SPI transaction whose ``spi_cs_n`` falls in the first core cycle
after ``rst_n`` is released internally.

11 Modes
========

The three timing modes are listed below.

.. table:: Timing modes

   ====== ========================================================= ========================
   Mode   Settings                                                  Clocks
   ====== ========================================================= ========================
   func   test_mode = 0, scan_en = 0                                120, 100, 12.288 MHz
   bist   func with the BIST select register at 1                   120, 100, 12.288 MHz
   shift  test_mode = 1, scan_en = 1                                all three at 25 MHz
   ====== ========================================================= ========================

11.1 Memory BIST
----------------

A BIST start is taken only while pkt_reset, stream_reset and out_reset are
all set, and it is refused otherwise. The BIST select register then drives
every macro's BIST enable, with idle cycles on both sides of each enable edge,
and the macros run March C- in parallel. A run ends within 9,000 core cycles
of its start. DONE and REFUSED are cleared by the next START and set by its
outcome. Both ports of each 2P macro are clocked from core_clk during BIST.
The result gives pass or fail for each of the 14 macros.

Each wrapper registers the BIST bus at its macro and compares a BIST read
one cycle after a register at DOUT has taken it, because the read access
leaves no time for the compare in the read cycle. A single-port macro uses
its read register for this, and a two-port macro has a BIST read register
of its own, because its read port may run on tdm_bclk. A failing read sets
the macro's fail flag three cycles after the macro's read edge, and the
controller takes the 14 flags six cycles after it drives the bus for the
last read. The coefficient banks must be loaded again after BIST, once
STREAM_RESET is clear, because the engine's ports accept nothing while the
stream path is in reset.

In BIST each macro takes its reads on its BIST clock pin, while the kit's
Liberty gives DOUT arcs from the functional clock pin alone. The flow,
sign-off and the hand-off views therefore read a run-time copy of the
Liberty (``make macro-libs``) that adds the same read arc from A_BIST_CLK
and B_BIST_CLK. Every BIST read is then timed on core_clk from its BIST pin's
own arrival to its read register, in every mode. The two read registers of
the 2P macros that load only after a functional read are excepted from the
BIST arc, with the reasons given in the constraints.

11.2 Scan
---------

In ``test_mode``, ``pkt_data[k]`` is the input of scan chain k and ``lock[k]``
its output. Chains 0 to 5 are on core_clk, chain 6 on pkt_clk and chain 7 on
tdm_bclk. No chain ends on the first stage of a synchronizer. In
``test_mode`` each reset synchronizer passes ``rst_n`` straight through and the
register resets are held inactive. Every clock gate has its test enable on
``scan_en``.

12 Clock structure
==================

The core_clk pad is on the north edge above the spine. The unit clock gates
(engine, clock recovery, buffer writer, output writer, registers, BIST and the
SPI target's data registers) are planned beside the root, so that at idle
only the trunk from the pad to these gates toggles. Every gate stays open
while its domain is in reset, so that each flop behind it takes the reset on
a clock edge. Fine clock gates from register enables sit under the unit
gates. pkt_clk and tdm_bclk each have a short local tree with one unit gate.

In the layout the unit gates are placed in a row under the pad after global
placement, and the tree builder then moves them 0.8 to 2.0 mm south towards
their flops. Held under the pad through the tree, they gave every unit
0.65 ns more insertion delay and left hold at -1.04 ns after repair (trial
on run R15, Norma-ASRC flow runs, section 2.15), so they stay movable. The
idle target still holds, at 10.3% of full load on run R38 (Norma-ASRC flow
runs, section 2.39).

12.1 Fine clock gates
---------------------

Synthesis maps a register enable onto a multiplexer in front of the flop, so
a flop with an enable is still clocked whenever its unit clock runs. A
register group whose enable is false in most cycles of its unit clock is
therefore clocked through a ``clock_gate`` of its own, placed under the unit
gate. Every fine gate has its test enable on ``scan_en``, and a gate in front
of flops with an asynchronous reset is also open while that reset is
asserted. The larger groups are listed below.

.. table:: Fine clock gates

   ============ ================================== ===== ===============================================
   Unit         Group                              Flops Open in cycles with
   ============ ================================== ===== ===============================================
   pp_engine    stages A to I3, lane L, P1 and C   1,250 a pass in stage A, and 16 cycles after it
   pp_engine    read register of each macro        768   a read of that macro in the cycle before
   pp_engine    lane stages W1 to W4               348   the valid bit of the stage before
   clk_recovery per-stream P_cur, P_next, R, T1    1,616 the stream's write step, load or measurement,
                                                         and frame start for P_cur
   eb_writer    per-stream state and snapshot      896   the stream's commit, load or candidate, and
                                                         frame start for the snapshot
   asrc_regs    per-stream packet counters         608   an event of that stream or a counter clear
   asrc_regs    stream configuration               128   a write of STREAM_CONFIG
   asrc_regs    register read stages               157   the first and second cycle after bus_re
   pkt_rx       per-stream sequence numbers        128   the sequence check of a packet of that stream
   ============ ================================== ===== ===============================================

The engine's unit clock also runs for buffer writes, coefficient accesses and
the drain after each frame, so the pipeline gate stops these flops in those
cycles. A simulation assertion in the engine fails if a stage from A to I3
holds a valid tap while fewer than four cycles of pipeline clock remain,
which is the distance from I3 to the lane accumulator.

12.2 Power measurement
----------------------

Idle and partial cell power are compared with full-load cell power at the
typical corner (typ_1p20V_25C, with the pad cells at their typical 1.2 V and
3.3 V corner). Cell power is the sum of the sequential, combinational and
clock groups of the standard cells, without the SRAM macros and pads.

13 Build parameters
===================

LANES is 2. The first synthesis (runs R1 and R2, commit fee5c4f) counted
48,911 cells with two lanes and 54,463 with three, without ABC buffers and
tie cells, and two lanes land nearer the planned 30,000. The built design
holds 41,101 cells besides buffers and tie cells (sign-off's ``size`` figure
on run R38).

14 RTL freeze
=============

The RTL was frozen at commit f5a1d76. The freeze fixes the die and core
outline below, which section 15 derives. The cell area and utilization are
those of run R14's floorplan. A later RTL change needs a reason from a
report, a review or a failing test, and its commit names it. Every change to
``rtl/`` after the freeze is listed in the table of section 14.1.

.. table:: Outline fixed at RTL freeze

   ================================ ==================================================
   Item                             Value
   ================================ ==================================================
   Die                              0, 0 to 3118.50, 3118.50 um (3.12 mm square)
   Core                             389.76, 389.34 to 2727.84, 2729.16 um
   Core size                        2338.08 x 2339.82 um, 4,871 sites by 619 rows
   Standard cells at the floorplan  982,398 um2, scan flops and tie cells included
   SRAM macros                      1,993,762 um2
   Utilization at the floorplan     54.4%, against 53% within 1.5 points
   ================================ ==================================================

The core was sized for 53% on the first full synthesis. The pipelines and
fine clock gates added before the freeze raised the cell area at the
floorplan by 8.7%, from 904,002 um2 on the first full run (the sizing note in
``flow/config.mk``) to 982,398 um2 on run R14. The outline still holds that
within the floorplan check's tolerance, so the die was kept.

The last RTL changes before the freeze each answer a run or a review:

.. table:: RTL changes before the freeze

   ========================================= ====================================================== ===================================
   Change                                    Asked for by                                           Units
   ========================================= ====================================================== ===================================
   Selected operands registered ahead of     placement runs R5 to R6 (-8.24 ns, carry chains and    clk_recovery, eb_writer, asrc_regs
   the adders, one-hot selects, split adds   select fan-out)
   Carry-save lane and interpolation,        R5 (lane P1 -2.80 ns, BIST compare -3.55 ns)           pp_engine, mac_lane, sram wrappers
   BIST compare one register from DOUT
   Packet pins captured in a flop with no    R5 (input capture from the pins)                       pkt_rx
   logic in front
   Settling rule of section 6.1              second review, case 6                                  eb_writer
   Fine clock gates on the engine pipeline,  power run on the synthesized netlist (partial load     pp_engine, mac_lane, sram wrappers,
   macro read registers and register banks   49.0% of full load against 40%)                        asrc_regs
   ========================================= ====================================================== ===================================

14.1 Changes after the freeze
-----------------------------

Each change to ``rtl/`` after commit f5a1d76 is listed below with the report
that asked for it.

.. table:: RTL changes after the freeze

   ======== ============================================ =================================================== ==========
   Commit   Change                                       Asked for by                                        Units
   ======== ============================================ =================================================== ==========
   64a66a5  Constant product bits of the lanes wired     sign-off RTL match of run R14: no partner for the   mac_lane
            instead of registered                        registers that synthesis had removed
   74aa7fe  Elastic-buffer write port registered at      sign-off slack and electrical reports of runs R23   pp_engine
            each comb, the write a cycle after its       (26 of 27 setup misses into the buffer macros) and
            acknowledge (section 6.4)                    R24 (8 of 11 behind wr_mask[2], 388 fF)
   a8cd621  The comb copies clocked through a gate of    the design review's read of the write-port stage    pp_engine
            their own, as packed vectors                 (W2), and the mutant prover on the two-clock
                                                         memory that the unpacked copies had become
   3ffad19  Reset on the comb copies and on the          the floorplan check of CI at 6b27645: 54.51%        pp_engine,
            writer's request fields, which then need no  against 53% within 1.5 points, the 102 flops        eb_writer
            tie cell                                     without reset having taken a tie cell each
   3318855  Start and restart mute, valid cleared by an  defect report on release 1.1, item 1                eb_writer,
            aborted start or restart (section 6.2)                                                           pp_engine
   4b04ab7  A packet 65 or more behind the recorded      defect report on release 1.1, item 2                pkt_rx
            sequence number dropped but recorded, so
            that a restarted RTP sender is accepted
            (section 5)
   055d232  Loop sweep limited to the streams that were  defect report on release 1.1, item 3                clk_recovery
            enabled and running at the frame start
            (section 7)
   08a7edb  Simulation check of buffer reads takes each  defect report on release 1.1, item 4                pp_engine
            acknowledged write on the edge on which it
            reaches the macro, and drops it if a reset
            clears it first (section 6.4)
   ======== ============================================ =================================================== ==========

15 Floorplan
============

The twelve 512x64 macros are strips of 784.48 by 191.34 um with their pins
on one long edge. They are placed in pairs, the upper macro in R0 with its
pins down and the lower one in MX with its pins up, so that both pin edges
face a channel. The channel is the band between the two macros of a pair.
It holds their read registers and selects one read bus for the pair (stages
R and X of section 8.3), because a channel of 100 um has about 104 usable
Metal3 tracks against the 192 to 227 nets found without that selection
(Norma-ASRC design review, section 2, finding B1). Three pairs stacked
against the west or east core edge form a comb. The west comb holds EB0 and
EB2, EB4 and EB6, and CF0 and CF1 from the north core edge down. The east
comb holds EB1 and EB3, EB5 and EB7, and CF2 and CF3 from just below the
north-east keep-out down. Each comb therefore holds the buffer macros of one
lane (section 8.2) and two coefficient banks. The spine is the column
between the inner edges of the two combs, where the engine selects and
registers the lane words and the coefficient pair (stage Y). Every channel
opens onto the spine, and only Metal5 passes over the macros. The core_clk
pad stands above the spine. The ingress FIFO and the output buffer (702.83
by 136.97 um, pins up) stand against the south core edge, west and east,
beside their pads. These positions answer finding B2 of the design review.
``flow/scripts/macro_place.tcl`` places the macros by name, and the
floorplan check holds a placed design to this arrangement.

The core was sized for 53% utilization, (cell area + macro area) / core
area, and the die adds the pad ring on each side. The sizes and their
sources are listed below.

.. table:: Floorplan sizes

   ================= ============================================= ==================== ========================================
   Item              Derivation                                    Value                Source
   ================= ============================================= ==================== ========================================
   Macro area        12 x 784.48 x 191.34 + 2 x 702.83 x 136.97    1,993,762 um2        the kit's macro LEF sizes
   Cell area         measured at the floorplan of the first full   904,002 um2          sizing note in ``flow/config.mk``
                     run, scan flops and tie cells included
   Core area         (1,993,762 + 904,002) / 0.53                  5,467,479 um2        the 53% starting utilization
   Core side         2338.3 um, rounded to 4,871 sites of 0.48 um  2338.08 x 2339.82 um ``CORE_AREA`` in ``flow/config.mk``
                     across and 619 rows of 3.78 um up
   Die side          core + about 390 um a side: seal ring and     3118.50 um           ``DIE_AREA`` in ``flow/config.mk``,
                     bond pad 140 um, pad 180 um, core ring 70 um                       pad ring in ``flow/scripts/footprint.tcl``
   Keep-out side     core side / 5 = 467.62 um, rounded up to      468.72 um            ``macro_place.tcl``, integration notes
                     124 rows                                                           (Norma-ASRC integration notes, section 8)
   Channel           90 um, rounded to rows, within the 80 to      92.2 um              ``macro_place.tcl``, floorplan check
                     100 um planned for the read buses                                  on run R38
   Gap between pairs two macro halos of 10 um                      20 um                ``macro_place.tcl``
   Comb height       3 x (2 x 191.34 + 92.2) um and two gaps, on   1,465.2 um           macro places in run R38's final DEF
                     the row grid
   Spine             between the inner edges of the combs          768.8 um, x = 1174.2 floorplan check on run R38
                                                                   to 1943.0 um
   ================= ============================================= ==================== ========================================

With 904,002 um2 of cells the rounded core gives 52.97%. The cells at the
freeze (982,398 um2, run R14) give 54.4%, those of run R38 (985,622 um2)
54.46%, and those of runs R42 and R44 (987,696 um2, commits 077e8c4 and
89c189b) 54.499%, 66 um2 inside the floorplan check's 1.5 points.

15.1 Decap
----------

The kit's decap cells (sg13g2_decap_8 and sg13g2_decap_4) are placed in the
free rows after global route and before detailed routing, so that the router
sees their Metal1 (``flow/scripts/decap.tcl``). The fill placed after
routing holds no decap, because decap cells placed among the fill of a
routed design broke the kit's Metal1 spacing. Every cell keeps four sites of
padding while the decap goes in, so the densest logic keeps free Metal1
beside its pins and sites for the ECO. The budget is about four times the
capacitance that full load switches in a core cycle, as derived below.

.. table:: Decap budget

   ===================== ============================================ ============ =========================================
   Item                  Derivation                                   Value        Source
   ===================== ============================================ ============ =========================================
   Switched capacitance  45.464 mW / ((1.2 V)^2 x 120 MHz), full-load 263 pF       cell power of run R38 (Norma-ASRC power,
                         cell power at the typical corner                          drop and macro enables, section 13)
   decap_8, decap_4      AC analysis of the kit's netlists, typical   35.5, 17.9   ``make decap-capacitance``
                         models, 1.2 V                                fF
   Budget                about 3.8 x 263 pF                           1 nF         ``DECAP_TARGET_FF`` in ``flow/config.mk``
   ===================== ============================================ ============ =========================================

The drop that the decap holds under a load step was not simulated.
