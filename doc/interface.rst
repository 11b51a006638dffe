.. ============================================================================
.. interface.rst
.. Norma-ASRC ports, registers and transfer formats
.. ============================================================================

==================================
Norma-ASRC interface specification
==================================

1 Ports
=======

The chip has 40 signal pads. Every input is a ``sg13g2_IOPadIn`` and every
output a ``sg13g2_IOPadOut16mA``, except ``tdm_data``, which uses
``sg13g2_IOPadOut30mA`` for its 10 pF load.

.. table:: Signal ports

   ============== ====== ===== ========== ===================================================
   Port           Dir    Side  Clock      Function
   ============== ====== ===== ========== ===================================================
   pkt_clk        in     W     -          packet clock, 100 MHz, forwarded with the data
   pkt_data[7:0]  in     W     pkt_clk    packet bytes; scan input k in test mode
   pkt_valid      in     W     pkt_clk    byte valid
   pkt_err        in     W     pkt_clk    error on this byte's packet
   pkt_sop        in     W     pkt_clk    first byte of a packet
   pkt_ready      out    W     async      FIFO has room and the packet domain is out of reset
   tdm_bclk       in     E     -          house bit clock, 12.288 MHz
   tdm_fsync      in     E     tdm_bclk   house frame sync, one pulse every 256 bit clocks
   tdm_data[7:0]  out    E     tdm_bclk   TDM8 line n carries stream n
   core_clk       in     N     -          core clock, 120 MHz
   lock[7:0]      out    N     async      stream n locked; scan output k in test mode
   spi_sclk       in     S     async      SPI clock, 10 MHz at most, mode 0
   spi_cs_n       in     S     async      SPI select, active low
   spi_mosi       in     S     async      SPI data in
   spi_miso       out    S     async      SPI data out, 0 when not reading
   irq_n          out    S     async      interrupt, active low
   rst_n          in     S     async      chip reset, active low
   test_mode      in     S     static     scan test mode
   scan_en        in     S     static     scan shift enable
   ============== ====== ===== ========== ===================================================

Outputs marked async are driven from core or packet-domain registers with no
timing relation to any board clock.

2 Packet port
=============

2.1 Timing
----------

``pkt_data``, ``pkt_valid``, ``pkt_err`` and ``pkt_sop`` are sampled on the
rising edge of ``pkt_clk``. They are valid from 1.0 ns to 4.5 ns after that
clock's edge at the pins, for the previous cycle's edge, as seen by the chip.

2.2 Packet format
-----------------

A packet is a run of valid bytes that starts with ``pkt_sop``. Every field is
big-endian.

.. table:: Packet bytes

   ============ ============================ ==========================================
   Bytes        Field                        Use
   ============ ============================ ==========================================
   0            stream tag                   bits 2:0 stream number, 7:3 ignored
   1            V, P, X, CC                  V must be 2, X and CC must be 0
   2            M, PT                        ignored
   3 to 4       sequence number              duplicate and order check
   5 to 8       timestamp                    index of the packet's first sample
   9 to 12      SSRC                         ignored
   13 onwards   L24 payload                  N sample times, each C channels of 3 bytes
   ============ ============================ ==========================================

Channel 0 of sample time 0 comes first. A packet with V other than 2, or with
X or CC set, is dropped. C and N come from STREAM_CONFIG. A ``pkt_err`` on any
byte up to the last sample marks the packet as errored, and an errored packet
is never played.

A packet whose sequence number repeats the stream's last accepted one or lies
up to 64 behind it is dropped. One that lies 65 or more behind is dropped too,
but the check then counts from its number, as the first packet of a new RTP
session (chip specification, section 5). A sender that restarts its session
65 or more numbers behind is therefore accepted from the session's second
packet on without a reset. A restart at the last accepted number or up to 64
behind it loses at most 65 packets.

2.3 Packet times and set point
------------------------------

The supported packet times at 48 kHz are listed below with a fill set point
that centres the packet in the ring's usable span of 64 samples, and the
arrival jitter tolerated at the reset value of LOOP_CTRL.

.. table:: Packet times

   ============ ============ ================= ========================
   Packet time  N (samples)  Set point D       Arrival jitter tolerated
   ============ ============ ================= ========================
   125 us       6            32                +-12 samples (250 us)
   250 us       12           38                +-11 samples (229 us)
   333 us       16           40                +-10 samples (208 us)
   1 ms         48           56                +-2 samples (41.7 us)
   ============ ============ ================= ========================

The jitter figure is the largest deviation of a packet's arrival (its first
byte) from its mean, for packets whose 13th byte and commit lie within one
sample (20.8 us) of each other: a packet of 8 channels sent at the full byte
rate takes at most 11.7 us. It is min(64 - D - 4, D - N - 2) / 2 samples.

A start sets the read position from the commit of one packet: from the
second frame start after the commit, it stands D samples behind that
packet's last index (chip specification, section 7.1). The position then
trails the packet's arrival by up to 2 samples, and by up to 3 where R is
below 1.0, which a reseat keeps. The window rule of a later packet is
decided at its header, before the rest of it arrives (chip specification,
section 6.1), so the start packet's time from its 13th byte to its commit
counts as well, up to one sample. At the reset LOOP_CTRL the loop moves the
position back only slowly, so a packet early by j after a start late by j
passes the window rule only where 2j <= 64 - D - 4: 3 samples for the
start's trail and 1 for the packet's own time.

A packet late by j after packets early by j commits before the read
position passes the newest sample only where 2j <= D - N once the loop has
settled, and a start leaves 2 samples more. The figure keeps 2 samples of
that margin for the loop's error, which the lock allows up to 2 samples
(chip specification, section 7.2).

2.4 Flow control
----------------

``pkt_ready`` is high while the packet domain is out of reset and the FIFO
holds fewer than 128 words. A packet must not start while it is low. A packet
started while the packet domain is in reset is ignored whole. A packet that
overflows the FIFO is cut, and the rest of it is discarded.

3 TDM port
==========

``tdm_fsync`` and ``tdm_data`` are timed on the rising edge of ``tdm_bclk``.
Frame sync is high for one bit clock in each frame, and it is valid at most
40% of a bit period after the edge. The chip launches each data bit on a
rising edge, and the receiver samples it on the next rising edge, with 45% of
the bit period as its setup.

A frame is 256 bits, 8 slots of 32. Frame bit b is launched on rising edge
E + 1 + b, where E is the edge at which frame sync is sampled high. Slot t
(bits 32t to 32t + 31) carries channel t of the line's stream, 24 bits MSB
first, then 8 zero bits. A muted line is low for the whole frame. The frame
timing, the flywheel and the mute rules are given in the chip specification,
section 9.

4 SPI
=====

4.1 Protocol
------------

SPI is mode 0: ``spi_sclk`` idles low, the chip samples ``spi_mosi`` on the
rising edge and changes ``spi_miso`` after the falling edge. All three inputs
are sampled on core_clk. A transaction starts when ``spi_cs_n`` falls, and
bits are sent MSB first. The bits of the two kinds of transaction are listed
below.

.. table:: Transactions

   ======= ============================================================================
   Kind    Bits on spi_mosi
   ======= ============================================================================
   write   1, address[14:0], then 32-bit words
   read    0, address[14:0], 8 turnaround bits, then 32 clock bits a word
   ======= ============================================================================

The first word goes to the given word address, and each further word to the
next address. A burst past 0x7FFF goes on at 0x0000. A word that ``spi_cs_n``
ends early is discarded. In a read, ``spi_miso`` is low during the command and
turnaround bits and carries the words after them. A read takes its first word
after the last address bit, and each further word as the word before it
starts to shift out. A write takes effect within 4 core cycles of the rising
edge of its last bit.

4.2 Timing
----------

The timing at the SPI pins is given below.

.. table:: SPI timing

   ===================================================== ========= ===========
   Parameter                                             Minimum   Maximum
   ===================================================== ========= ===========
   spi_sclk period                                       100 ns
   spi_sclk high or low                                  45 ns
   spi_cs_n falling to first rising spi_sclk             50 ns
   last falling spi_sclk to spi_cs_n rising              50 ns
   spi_cs_n high between transactions                    100 ns
   spi_miso after falling spi_sclk, in core cycles       3         4
   ===================================================== ========= ===========

The SPI inputs pass two synchronizer flops, so an edge is seen 2 or 3 core
cycles after it reaches the core.

5 Registers
===========

Registers are 32 bits wide at word addresses. Unlisted addresses read 0 and
ignore writes, and so do unlisted bits. RW bits read back what was written.
The reset values below hold after ``rst_n``.

.. table:: Register map

   ============== ======================= ====== ============ ====================================================
   Address        Name                    Access Reset        Bits
   ============== ======================= ====== ============ ====================================================
   0x000          ID                      RO     0x4153_5243  chip identifier
   0x001          CONTROL                 RW     0x0          0 PKT_RESET, 1 STREAM_RESET, 2 OUT_RESET
   0x002          STREAM_ENABLE           RW     0x00         7:0 one bit a stream
   0x003          LOOP_CTRL               RW     0x104        3:0 KP, 8:4 KI
   0x004          IRQ_STATUS              W1C    0x0          see table below
   0x005          IRQ_ENABLE              RW     0x0          same bits as IRQ_STATUS
   0x006          STATUS                  RO     0x0          7:0 LOCK, 15:8 PLAYING
   0x007          FRAME_CYCLES_MAX        RO/WC  0x0          11:0 largest frame count; any write clears it
   0x008          FRAME_COUNT             RO     0x0          15:0 media frame count
   0x009          EVENT_COUNT             RO/WC  0x0          7:0 overruns, 15:8 realigns, 23:16 FIFO overflows
   0x010          BIST_CTRL               RW     0x0          write 0 START; read 0 ACTIVE, 1 DONE, 2 REFUSED
   0x011          BIST_RESULT             RO     0x0          13:0 fail, one bit a macro
   0x020 + s      STREAM_CONFIG s         RW     0x717F       2:0 C - 1, 8:3 N - 1, 15:9 D
   0x040 + 8s     RATIO s                 RW     0x4000_0000  R of stream s
   0x041 + 8s     POSITION_INT s          RW     0x0          integer part of the next frame's position
   0x042 + 8s     POSITION_FRAC s         RW     0x0          fraction of the next frame's position
   0x043 + 8s     NEWEST s                RW     0x0          newest committed sample index
   0x044 + 8s     STATE s                 RW     0x0          7:0 VALID, 8 RUNNING, 9 LOCK, 13:10 LOCK_COUNT
   0x080 + 4s     PKT_COMMITTED s         RO/WC  0x0          15:0 committed packets
   0x081 + 4s     PKT_DROPPED s           RO/WC  0x0          15:0 dropped packets
   0x082 + 4s     PKT_ABORTED s           RO/WC  0x0          15:0 errored and cut packets
   0x083 + 4s     LAST_STAMP s            RO     0x0          27:12 frame count, 11:0 cycles at the last commit
   0x1000-0x1FFF  COEFFICIENT             RW     -            see section 5.3
   ============== ======================= ====== ============ ====================================================

Counters saturate at their largest value. A write of any value to an RO/WC
register clears it. A PLAYING bit of STATUS is set while its stream is enabled
and running, and the RUNNING bit of STATE is the running bit alone, loaded or
not. A START written to BIST_CTRL during a run is ignored.

5.1 Interrupts
--------------

``irq_n`` is low while any bit is set in both IRQ_STATUS and IRQ_ENABLE.
Writing 1 to a status bit clears it. The status bits are listed below.

.. table:: IRQ_STATUS bits

   === ============= ==========================================================
   Bit Name          Set when
   === ============= ==========================================================
   0   LOCK_CHANGE   a lock bit changes, other than by rst_n or STREAM_RESET
   1   PKT_ABORT     a packet is aborted (errored or cut)
   2   PKT_DROP      a packet is dropped
   3   FIFO_OVERFLOW a packet is cut because the FIFO was full
   4   OVERRUN       a frame start arrives while passes are running
   5   BIST_DONE     a BIST run ends
   6   REALIGN       the flywheel realigns to a new frame sync phase
   === ============= ==========================================================

5.2 Stream configuration and loop state
---------------------------------------

STREAM_CONFIG is written only while PKT_RESET or STREAM_RESET is set, and a
write at any other time is ignored. The packet domain reads it without
synchronization, which is safe because it is held in reset while the value
changes.

The loop-state registers at 0x040 to 0x07F load a stream's ratio, position,
writer state and lock, so that a stream can start locked. They are written
only while the stream's enable bit is 0, and a write at any other time is
ignored. A read returns the present value at any time. A stream enabled with
RUNNING set starts from the loaded state at the next frame start.

5.3 Coefficient memory
----------------------

Word address 0x1000 + 0x400 x bank + 2 x word + half reaches half ``half`` of
word ``word`` (0 to 511) of coefficient bank ``bank`` (0 to 3). Half 0 is
h[i] (macro bits 31:0) and half 1 is h[i+1] - h[i] (bits 63:32). Each half is
written alone through the bit mask.

6 Requests that meet
====================

The outcome of each pair of requests that can meet on one address or resource
is given below.

.. table:: Request ordering

   ================================================== ==========================================================================
   Case                                               Outcome
   ================================================== ==========================================================================
   coefficient write or read against an engine read   the engine goes first; the SPI access waits five cycles at most. A pass
                                                      that runs during a load may use old or new words, so the order is free.
   coefficient access during a stream-path reset      only the last access is held until the reset ends. Earlier writes are
                                                      lost, and a read made then returns an undefined word. Load coefficients
                                                      with STREAM_RESET clear.
   buffer write against a lane read                   the lane goes first; the write waits at most three cycles
   packet into a full FIFO                            the packet is cut, its rest discarded, FIFO_OVERFLOW set
   packet during a packet-domain or stream-path reset ignored whole; pkt_ready is low
   packet whose first byte is in the first cycle      accepted
   with pkt_ready high after a reset
   SPI transaction starting in the first core cycle   accepted
   after rst_n is released
   BIST start while any of the three resets is clear  refused, REFUSED set, nothing changes
   loop-state write while the stream is enabled       ignored
   STREAM_CONFIG write outside a packet-domain reset  ignored
   IRQ_STATUS clear in the cycle of a new event       the event wins and the bit stays set
   counter clear in the cycle of an increment         the clear wins
   frame start while passes are running               the frame ends, OVERRUN is set and the new frame starts
   ================================================== ==========================================================================
