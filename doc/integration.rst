.. ============================================================================
.. integration.rst
.. Norma-ASRC notes for chip integration
.. ============================================================================

============================
Norma-ASRC integration notes
============================

1 Design
========

Norma-ASRC is a complete die in IHP SG13G2, 3118.5 um square, with a 72-pad
ring and a seal ring. It converts up to eight AES67 or SMPTE ST 2110-30
streams from a network FPGA into eight TDM8 lines locked to the house bit
clock and frame sync. The core runs at 120 MHz from its own clock pad and
holds 14 SRAM macros and about 41,000 standard cells besides buffers and tie
cells (runs R31, R34, R37, R38, R44 and R47) in one flat level, ``norma_asrc``.
Function, ports and registers are given in the chip
specification (Norma-ASRC chip specification) and the interface specification
(Norma-ASRC interface specification).

The design is not signed off. Section 10 lists what is open. The figures
are those of run R47, which is release 1.3: one ``make signoff`` from an
empty build folder at commit a7722ea (section 10).

2 Pads and supplies
===================

2.1 Pad ring
------------

Pads are numbered clockwise from the west end of the north side. The pad
cells of each side stand at an even pitch, and every side carries at least
one core VDD and one core VSS pad. The pads of each side are listed below.

.. table:: Pads by side

   ====== ======== ====== ================================================= ===================================
   Side   Pads     Pitch  Signal pads (pad number)                          Supply pads (pad number)
   ====== ======== ====== ================================================= ===================================
   North  1 to 17  142 um ``lock[3:0]`` (8 to 5), ``core_clk`` (9),         VDD 3, 14, VSS 4, 15,
                          ``lock[7:4]`` (13 to 10)                          IOVDD 1, 16, IOVSS 2, 17
   East   18 to 35 134 um ``tdm_fsync`` (22), ``tdm_bclk`` (23),            VDD 21, VSS 20,
                          ``tdm_data[7:4]`` (24 to 27),                     IOVDD 19, 29, 35, IOVSS 18, 28, 34
                          ``tdm_data[3:0]`` (30 to 33)
   South  36 to 51 150 um ``irq_n`` (40), ``spi_miso`` (41),                VDD 39, 49, VSS 38, 48,
                          ``spi_mosi`` (42), ``spi_cs_n`` (43),             IOVDD 37, 51, IOVSS 36, 50
                          ``spi_sclk`` (44), ``scan_en`` (45),
                          ``test_mode`` (46), ``rst_n`` (47)
   West   52 to 72 116 um ``pkt_ready`` (54), ``pkt_sop`` (55),             VDD 69, VSS 70,
                          ``pkt_err`` (56), ``pkt_valid`` (57),             IOVDD 52, 67, 71, IOVSS 53, 68, 72
                          ``pkt_data[3:0]`` (61 to 58), ``pkt_clk`` (62),
                          ``pkt_data[7:4]`` (66 to 63)
   ====== ======== ====== ================================================= ===================================

The centre of every pad cell is listed in the pinout (Norma-ASRC pinout,
section 4). The script that writes it (``make pinout``) gave the same
file, byte for byte, from the floorplan and from the final database of run
R38, and from the final databases of runs R44 and R47.

2.2 Pad cells
-------------

Each pad cell is 80 um wide and 180 um deep, with a 70 um bond pad
(``bondpad_70x70``) outside it. The ring closes with four
``sg13g2_Corner`` cells. The pad cells in use are listed below.

.. table:: Pad cells

   ======================== ===== =========================================================
   Cell                     Count Use
   ======================== ===== =========================================================
   ``sg13g2_IOPadIn``       21    every input, the three clock inputs included
   ``sg13g2_IOPadOut16mA``  11    ``pkt_ready``, ``lock[7:0]``, ``spi_miso``, ``irq_n``
   ``sg13g2_IOPadOut30mA``  8     ``tdm_data[7:0]``
   ``sg13g2_IOPadVdd``      6     core supply
   ``sg13g2_IOPadVss``      6     core ground
   ``sg13g2_IOPadIOVdd``    10    pad ring supply
   ``sg13g2_IOPadIOVss``    10    pad ring ground
   ======================== ===== =========================================================

2.3 Supplies
------------

The die has two supplies. Timing is signed off at the corners below, whose
Liberty views give the voltages.

.. table:: Supplies

   ====== ============== ======= ======================= ================================
   Net    Pads           Nominal Slow and fast corners   Feeds
   ====== ============== ======= ======================= ================================
   VDD    6              1.20 V  1.08 V, 1.32 V          core, SRAM macros, pad logic
   VSS    6              0 V                             core, SRAM macros, pad logic
   IOVDD  10             3.3 V   3.0 V, 3.6 V            pad ring
   IOVSS  10             0 V                             pad ring
   ====== ============== ======= ======================= ================================

The core ring and the grid straps are on TopMetal1 and TopMetal2. The
specification's static drop limit, 1.6% of 1.20 V at full load (19.2 mV on
each rail), is spent on the die from the supply pads inward, so any package
and board drop adds to it. On run R47 the sign-off IR check read 0.58% at
its workload (35.0 mW), and the own check at 1.25 times full load (64.8 mW)
read 1.12% on VDD and 0.63% on VSS. The
specification gives no order or ramp for the two supplies.

3 Clocks and board timing
=========================

3.1 Clocks
----------

The three clocks are mutually asynchronous and come from the board. The
constraints define no generated or virtual clock. The clocks are listed
below with the periods and uncertainties of the constraints.

.. table:: Clocks

   ============ ==== ========================================= ============ ================= ================
   Clock        Pad  Source                                    Period (ns)  Setup uncertainty Hold uncertainty
   ============ ==== ========================================= ============ ================= ================
   ``core_clk`` 9    board core clock, 120 MHz                 8.333        0.25 ns           0.05 ns
   ``pkt_clk``  62   forwarded by the network FPGA with the    10.0         0.30 ns           0.05 ns
                     packet data, 100 MHz
   ``tdm_bclk`` 23   house bit clock, 12.288 MHz               81.38        2.45 ns           0.05 ns
   all three    same scan shift, 25 MHz                        40.0         1.2 ns            0.05 ns
   ============ ==== ========================================= ============ ================= ================

Every mode also carries a timing derate of 0.95 early and 1.05 late on cell
and net delays.

3.2 Port timing in function
---------------------------

Port timing is set against the clock at its pin. The func and bist modes
share the budgets below.

.. table:: Port timing, func and bist

   ============================================ ========= ============== ========== ============================
   Ports                                        Direction Reference      Min, max   Constraint
   ============================================ ========= ============== ========== ============================
   ``pkt_data[7:0]``, ``pkt_valid``,            in        ``pkt_clk``    1.0 ns,    input delay
   ``pkt_err``, ``pkt_sop``                               rising         4.5 ns
   ``tdm_fsync``                                in        ``tdm_bclk``   0 ns,      input delay, 40% of the
                                                          rising         32.552 ns  bit period
   ``tdm_data[7:0]``                            out       ``tdm_bclk``   0 ns,      output delay, 45% of the
                                                          rising         36.621 ns  bit period
   ``lock[7:0]``, ``irq_n``, ``spi_miso``       out       none           8.333 ns   maximum delay from the core
                                                                                    register, no hold check
   ``pkt_ready``                                out       none           10.0 ns    maximum delay from the
                                                                                    packet register, no hold check
   ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``     in        none           8.333 ns   maximum delay to the
                                                                                    synchronizer, no hold check
   ``rst_n``                                    in        none           8.333 ns   maximum delay, no hold check
   ``test_mode``, ``scan_en``                   in        static         held at 0  case analysis
   ============================================ ========= ============== ========== ============================

The ports without a reference are asynchronous to every board clock. SPI is
sampled on ``core_clk``, and its board timing is given in the interface
specification, section 4.2.

3.3 Loads and drivers
---------------------

The board load is 10 pF on every output (``tdm_data``, ``lock``,
``pkt_ready``, ``spi_miso`` and ``irq_n``) in every mode. The inputs carry no
load. Every input, the clocks included, is driven by an
``sg13g2_IOPadOut16mA`` of another chip. Note that 10 pF lies beyond the
Liberty capacitance limit of the output pads (2 to 6 pF), though their delay
tables reach 10 to 30 pF. Sign-off therefore holds the outside pad pins to
the range of their delay tables, under an exception with its written reason.

3.4 Port timing in scan shift
-----------------------------

In shift mode every scan port has a quarter of the 40 ns shift period
against the clock of its chain. The budgets are listed below.

.. table:: Port timing, shift

   ================================================================ ============== ============
   Ports                                                            Reference      Min, max
   ================================================================ ============== ============
   ``pkt_data[5:0]`` in, ``lock[5:0]`` out                          ``core_clk``   0 ns, 10 ns
   ``pkt_data[6]``, ``pkt_valid``, ``pkt_err``, ``pkt_sop`` in,     ``pkt_clk``    0 ns, 10 ns
   ``lock[6]`` out
   ``pkt_data[7]``, ``tdm_fsync`` in, ``lock[7]``, ``tdm_data``     ``tdm_bclk``   0 ns, 10 ns
   out
   ``irq_n``, ``spi_miso``, ``pkt_ready`` out, SPI inputs           none           10 ns
   ``rst_n`` in, which reaches every register reset directly        none           20 ns
   ================================================================ ============== ============

4 Power-up and reset
====================

The chip is brought up as follows:

1. Apply VDD and IOVDD with ``rst_n`` low and ``test_mode`` and ``scan_en``
   low.
2. Start ``core_clk``, ``pkt_clk`` and ``tdm_bclk``, and keep ``rst_n`` low
   with the clocks running for at least its minimum length (table below).
   This minimum covers two edges of ``tdm_bclk``, the slowest clock, at
   every reset synchronizer.
3. Release ``rst_n``. Each clock domain leaves reset two edges of its own
   clock later. An SPI transaction whose ``spi_cs_n`` falls in the first
   core cycle after the release is accepted.
4. Send the house frame sync on ``tdm_fsync``. The frame flywheel aligns to
   its first pulse after ``rst_n``.
5. Program the chip over SPI (section 5).

While ``rst_n`` is low every input is ignored and every output is low. Note
that ``irq_n`` is active low, so it reads as an interrupt until the core
domain leaves reset.

Three bits of the CONTROL register reset parts of the chip while they are
set. The effect and minimum length of each reset are listed below, as the
chip specification gives them in section 10.

.. table:: Resets

   ================ ================================================= ================================
   Reset            Clears                                            Minimum length
   ================ ================================================= ================================
   ``rst_n``        every register, the frame flywheel included       250 ns
   ``PKT_RESET``    packet domain and both ingress FIFO pointers      8 core and 4 ``pkt_clk`` cycles
   ``STREAM_RESET`` buffer writer, loop and engine, as ``PKT_RESET``  8 core and 4 ``pkt_clk`` cycles
   ``OUT_RESET``    TDM read and serializers, not the flywheel        4 ``tdm_bclk`` cycles
   ================ ================================================= ================================

A register bit is set and cleared by two SPI writes, which are always more
than 4.8 us apart, so every register reset exceeds its minimum. While
``PKT_RESET`` or ``STREAM_RESET`` is set, ``pkt_ready`` is low and packets are
ignored. While ``OUT_RESET`` is set, ``tdm_data`` is low.

5 Programming over SPI
======================

5.1 Transactions
----------------

SPI is mode 0 at up to 10 MHz, MSB first. A write sends a 1, a 15-bit word
address and then 32-bit words, and each further word goes to the next
address. A write takes effect within 4 core cycles of the rising edge of its
last bit. The register map is given in the interface specification,
section 5.

5.2 Start-up sequence
---------------------

After ``rst_n``, the stream configuration and the coefficients are loaded in
the order below. Each step is one write transaction.

.. table:: Start-up writes

   ==== ================================ ================================== =============================================
   Step Register (word address)          Data                               Condition
   ==== ================================ ================================== =============================================
   1    CONTROL (0x001)                  0x1, ``PKT_RESET``                 STREAM_CONFIG takes writes only while
                                                                            ``PKT_RESET`` or ``STREAM_RESET`` is set
   2    STREAM_CONFIG (0x020 to 0x027)   8 words, C - 1, N - 1 and D        one word a stream
   3    CONTROL (0x001)                  0x0                                ``pkt_ready`` rises out of the reset
   4    COEFFICIENT (0x1000 to 0x1FFF)   4,096 words                        ``STREAM_RESET`` clear
   5    LOOP_CTRL (0x003),               KP and KI, interrupt enables       only where the reset values (0x104
        IRQ_ENABLE (0x005)                                                  and 0x0) do not suit
   6    loop state (0x040 + 8s to        5 words for stream s               only for a locked start, stream s disabled
        0x044 + 8s)
   7    STREAM_ENABLE (0x002)            one bit a stream                   after every other step
   ==== ================================ ================================== =============================================

The packet times and their set points D are given in the interface
specification, section 2.3. The coefficient load in step 4 is 131,088 bits,
which takes 13.1 ms at 10 MHz. The outcome of a coefficient access made
while ``STREAM_RESET`` is set is given in the interface specification,
section 6.

5.3 Coefficient image
---------------------

The 4,096-coefficient prototype is symmetric, and only intervals 0 to 2047
are stored. Interval i = 64k + p, for tap k below 32 and phase p, is word
64 x (k div 4) + p of bank k mod 4. It is reached at word address
0x1000 + 0x400 x bank + 2 x word + half. Half 0 holds h[i] and half 1 holds
h[i+1] - h[i], both 32-bit two's complement in 1.31 format. The chip
specification gives the layout in section 4.3 and the interpolation in
section 8.1.

5.4 Locked start
----------------

A stream can start locked from a loaded state. RATIO, POSITION_INT,
POSITION_FRAC, NEWEST and STATE of stream s (word addresses 0x040 + 8s to
0x044 + 8s) are written while the stream's enable bit is 0, and a write at
any other time is ignored. A stream enabled with RUNNING set in its STATE
word starts from the loaded state at the next frame start. Its lock shows on
``lock[s]`` and in STATUS.

6 Memory BIST
=============

The BIST runs March C- on all 14 macros in parallel at 120 MHz, with both
ports of the two-port macros clocked from ``core_clk``. It is started over
SPI as follows:

1. Write CONTROL (0x001) = 0x7, which sets ``PKT_RESET``, ``STREAM_RESET``
   and ``OUT_RESET``. A start with any of them clear is refused and sets
   REFUSED.
2. Write BIST_CTRL (0x010) = 0x1 (START).
3. Wait for BIST_DONE in IRQ_STATUS, or 9,000 core cycles (75 us), within
   which every run ends.
4. Read BIST_CTRL. DONE (bit 1) must be set and ACTIVE (bit 0) and REFUSED
   (bit 2) clear. Then read BIST_RESULT (0x011), where a set bit marks a
   failing macro.
5. Clear CONTROL and load the coefficients again (section 5.2, step 4),
   because the March test overwrites every macro.

The bits of BIST_RESULT are assigned to the macros as listed below.

.. table:: BIST_RESULT bits

   ===== ======================================
   Bits  Macro
   ===== ======================================
   7:0   elastic buffer macro c, bit c
   11:8  coefficient bank b, bit 8 + b
   12    ingress FIFO
   13    output buffer
   ===== ======================================

The BIST run on the final netlist of run R47 passed on all 14 macros. On
the final netlist of run R44 a fault planted in coefficient bank 2 or
elastic buffer 5 failed that macro alone (BIST_RESULT 0x0400 and 0x0020),
as on run R38.

7 Scan
======

7.1 Test pins
-------------

``test_mode`` selects test. While it is high, ``pkt_data[k]`` is the scan
input of chain k and ``lock[k]`` its scan output, each reset synchronizer
passes ``rst_n`` straight through, and the CONTROL resets are held inactive.
``scan_en`` selects shift and opens every clock gate through its test enable.
The settings of each mode are listed below.

.. table:: Test pin settings

   ======= ============= =========== ========================================
   Mode    ``test_mode`` ``scan_en`` Clocks
   ======= ============= =========== ========================================
   func    0             0           functional clocks of section 3.1
   bist    0             0           as func, with the BIST select register 1
   shift   1             1           all three at 25 MHz, ``rst_n`` high
   ======= ============= =========== ========================================

A chain enters at the core side of its ``pkt_data`` pad, which also feeds the
packet capture flop, and leaves through a 2-to-1 multiplexer
(``scan_out_mux_k``) in front of its ``lock`` pad, selected by
``test_mode``. No chain ends on the first stage of a synchronizer. Where a
chain passes between two gated clock subtrees, a lockup latch
(``scan_lockup_k_n``) holds the data for half a cycle and adds no shift
cycle.

7.2 Chain map
-------------

The chains are stitched by location after global placement, and their
order therefore belongs to one layout. The flow writes the order of every chain to
``scan_chains.json`` in its results folder. The chains of run R44 are listed
below.

.. table:: Scan chains, run R44

   ===== ============ ===================== ================= ===== ======= =============================================
   Chain Clock        Scan input (pad)      Scan output (pad) Flops Lockups Units
   ===== ============ ===================== ================= ===== ======= =============================================
   0     ``core_clk`` ``pkt_data[0]`` (58)  ``lock[0]`` (5)   1,462 0       ``pp_engine``
   1     ``core_clk`` ``pkt_data[1]`` (59)  ``lock[1]`` (6)   1,461 0       ``pp_engine``
   2     ``core_clk`` ``pkt_data[2]`` (60)  ``lock[2]`` (7)   1,462 1       ``clk_recovery``, ``pp_engine``
   3     ``core_clk`` ``pkt_data[3]`` (61)  ``lock[3]`` (8)   1,461 1       ``clk_recovery``, ``eb_writer``
   4     ``core_clk`` ``pkt_data[4]`` (63)  ``lock[4]`` (10)  1,462 3       ``eb_writer``, ``pp_engine``, ``mbist``,
                                                                            FIFO and output buffer wrappers,
                                                                            ``spi_target``
   5     ``core_clk`` ``pkt_data[5]`` (64)  ``lock[5]`` (11)  1,461 3       ``asrc_regs``, ``spi_target``, ingress FIFO,
                                                                            ``media_time``, ``asrc_clocking``,
                                                                            the core's realign synchronizer
   6     ``pkt_clk``  ``pkt_data[6]`` (65)  ``lock[6]`` (12)  296   1       ``pkt_rx``, ingress FIFO, ``asrc_clocking``
   7     ``tdm_bclk`` ``pkt_data[7]`` (66)  ``lock[7]`` (13)  302   1       ``tdm_tx``, output buffer, ``asrc_clocking``
   ===== ============ ===================== ================= ===== ======= =============================================

The 8 chains hold 9,367 flops and 10 lockup latches. The shift check of
run R44 (``make scan-chains``) shifted a pattern through every chain on the
final netlist and measured exactly these lengths, and so did that of run
R47, whose ``scan_chains.json`` gives the same pads, lengths and lockup
counts.
The SRAM macros are in no chain and are tested by the BIST alone.

The project defines timing for shift only. Capture, with ``test_mode`` high
and ``scan_en`` low, has no timing mode of its own, and the project produces
no test patterns.

8 North-east keep-out
=====================

The north-east corner of the core is kept free of cells and signal wires for
the clock synthesizer of the next revision. Its side is one fifth of the
core side (2338.08 um / 5 = 467.62 um), rounded up to 124 rows of 3.78 um,
which gives 468.72 um. Its corners are listed below in die coordinates.

.. table:: Keep-out

   ============ =================== ===================
   Corner       x (um)              y (um)
   ============ =================== ===================
   lower left   2259.12             2260.44
   upper right  2727.84             2729.16
   ============ =================== ===================

The upper right corner is the corner of the core. The floorplan places a
placement blockage and a routing blockage on Metal1 to Metal5 over the whole
square, and the floorplan check fails on any cell inside the unrounded
square of one fifth of the core side (467.6 um), which the blockages
cover. In the GDS of
runs R38 and R44 the only drawn shapes inside the keep-out, boundary layers aside,
are the VDD and VSS straps of the core grid on TopMetal1 and TopMetal2 and
the TopVia2 cuts between them. It also carries dummy metal fill, Activ fill
and GatPoly fill inside it, because the fill steps do not leave it out. The four pads beside it on the north side (14 to 17) and on the east
side (18 to 21) are supply pads.

9 Hand-off views
================

The views are built from the final database by ``make views`` and are
described in the hand-off document (Norma-ASRC hand-off views). They are:

- the GDS with the seal ring and fill
- a LEF abstract of the die, with the signal pins on the bond pads on
  TopMetal2
- Liberty timing models of the func mode at the slow, typical and fast
  corners
- the Verilog netlist, with and without supply pins
- SPEF at each corner
- a self-contained SDC for each of the func, bist and shift modes

The pad list (Norma-ASRC pinout, section 4) and the chain map of section 7.2
come with them.

10 Open items
=============

The design is not signed off. Release 1.3 is run R47, one
``make signoff`` from an empty build folder at commit a7722ea (Norma-ASRC
flow runs, section 2.52), which gave run R46's netlist and DEF again. Against
release 1.2 (run R44) its flow places an antenna diode beside every macro
input and every gate that a macro output drives before global route. Setup
(+0.221 ns) and hold (+0.0166 ns) in every mode and corner, every
electrical item with fanout, antenna, DRC, LVS, every clock item, IR drop
and power pass on R47, and the own check of the GDS's antenna ratios with
the macros' own metal and gates found no gate over 220 and two at 200.7
on Metal3, which the allowance of 220 for that check lets stand. Its
verdict is SIGNOFF OPEN on the one item below, which the file
signoff/pending carries too.

.. table:: Open items, run R47

   ============ ==========================================================================================
   Item         Figure and cause
   ============ ==========================================================================================
   routing      sign-off's top-layer item counts the 40 signal ports on their bond pads (TopMetal2)
                and has no setting to exempt a pad, so it is listed as a fault of the command.
                ``make top-layer`` finds no signal shape above Metal5 outside the pad cells and bond pads
   ============ ==========================================================================================
