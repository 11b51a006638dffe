.. ============================================================================
.. own_scripts.rst
.. Runs of the project's own sign-off scripts
.. ============================================================================

===============================
Norma-ASRC own sign-off scripts
===============================

1 Netlists
==========

At commit 4b0a7e8 no final netlist existed, so the scripts were developed and
run on the three netlists below. None has extracted parasitics. The later runs
on final databases are listed in section 5.

.. table:: Netlists read

   ============= ==================================================== ==============================
   Name          Origin                                               Cells
   ============= ==================================================== ==============================
   1_2_yosys.v   ``make synth NUM_CORES=2`` on commit 4b0a7e8         ABC buffers still in, no scan
   4_cts.v       written from a scan-stitched database after clock    scan flops, lockup latches,
                 tree synthesis, RTL of commit 4b0a7e8, with its      clock buffers, pad ring cells
                 scan_chains.json
   3_place.v     written from a later scan-stitched database after    scan flops, lockup latches,
                 detailed placement, RTL of commit 4b0a7e8, with its  pad ring cells, no clock tree
                 scan_chains.json and a SPEF estimated from the
                 placement (``estimate_parasitics -placement``)
   ============= ==================================================== ==============================

2 Results
=========

The results of every script on each netlist are below.

.. table:: Results

   ============= ============= =========================================================== =======
   Script        Netlist       Figures                                                     Verdict
   ============= ============= =========================================================== =======
   power         1_2_yosys.v   full load 23.367 mW, idle 6.9%, partial 44.6% of full load  FAIL
   power         3_place.v     full load 17.499 mW, idle 7.2%, partial 43.8% of full load, FAIL
                               estimated parasitics
   xcheck        1_2_yosys.v   19 output bits known in all 5,988 samples, 0.1 to 50 us     PASS
   xcheck        4_cts.v       19 output bits known in all 5,988 samples, 0.1 to 50 us     PASS
   xcheck        3_place.v     19 output bits known in all 5,988 samples, 0.1 to 50 us     PASS
   bist-netlist  1_2_yosys.v   all 14 macros pass, BIST_RESULT 0x0000, BIST_CTRL 0x2       PASS
   bist-netlist  4_cts.v       all 14 macros pass, BIST_RESULT 0x0000, BIST_CTRL 0x2       PASS
   bist-netlist  3_place.v     all 14 macros pass, BIST_RESULT 0x0000, BIST_CTRL 0x2       PASS
   scan-chains   4_cts.v       7,193 flops in 8 chains of 283 to 1,102, each in its length PASS
   scan-chains   3_place.v     7,193 flops in 8 chains of 283 to 1,102, each in its length PASS
   ============= ============= =========================================================== =======

3 Cell power on the synthesized netlist
=======================================

The power script ran the three bench cases on 1_2_yosys.v at the typical
corner without parasitics. All three cases printed ``BENCH PASS`` on the
netlist, and every pin had activity. The script's lines:

::

     full     workload   160000 to  326666 ns  cells   23.367 mW  macros   1.307 mW  pads   2.979 mW
     partial  partial     60000 to  226666 ns  cells   10.424 mW  macros   0.258 mW  pads   0.793 mW
     idle     idle        12000 to  178666 ns  cells    1.610 mW  macros   0.005 mW  pads   0.130 mW
   power: FAIL idle 6.9% (at most 15%), partial 44.6% (at most 40%) of full load 23.367 mW; 1_2_yosys.v, no parasitics, typ_1p20V_25C

The groups of ``report_power`` show where the partial figure comes from.

.. table:: Cell power by group, 1_2_yosys.v, typical corner (mW)

   ======== =========== ============== ======= =======
   Load     Sequential  Combinational  Clock   Cells
   ======== =========== ============== ======= =======
   full     7.415       15.597         0.355   23.367
   partial  6.131       3.953          0.340   10.424
   idle     1.502       0.086          0.022   1.610
   ======== =========== ============== ======= =======

The placed netlist, read from its database with the estimated SPEF, gave
the figures below. The ABC buffers are gone there, and the scan flops replace
the plain ones.

::

     full     workload   160000 to  326666 ns  cells   17.499 mW  macros   1.285 mW  pads   3.023 mW
     partial  partial     60000 to  226666 ns  cells    7.660 mW  macros   0.256 mW  pads   0.806 mW
     idle     idle        12000 to  178666 ns  cells    1.263 mW  macros   0.005 mW  pads   0.131 mW
   power: FAIL idle 7.2% (at most 15%), partial 43.8% (at most 40%) of full load 17.499 mW; 3_place.v, 3_place_estimate.spef, typ_1p20V_25C

.. table:: Cell power by group, 3_place.v, typical corner, estimated parasitics (mW)

   ======== =========== ============== ======= =======
   Load     Sequential  Combinational  Clock   Cells
   ======== =========== ============== ======= =======
   full     7.475       9.680          0.345   17.499
   partial  4.853       2.478          0.329   7.660
   idle     1.196       0.045          0.022   1.263
   ======== =========== ============== ======= =======

On the synthesized netlist the combinational power falls to a quarter with
two of eight streams, as the engine's work does, but the flops take 83% of
their full-load power, and 65% on the placed netlist. Most flops therefore
stay clocked while any stream is processed, and the partial share rests on
the clock gating inside the engine and the loop rather than on the amount of
work. Neither figure is a sign-off figure: the final netlist has a clock
tree, and its SPEF is extracted from the routing.

OpenSTA printed the unannotated pin count of the placed database as
18446744073709551580, a count of -36 printed unsigned, while
``report_activity_annotation -report_unannotated`` listed no pin. The
script reads such a count as no unannotated pin.

4 Scan shift on the stitched netlist
====================================

The shift check read the stitcher's report of the database after clock tree
synthesis and the netlist written from that database. Every chain shifted its
pattern through in exactly its length:

::

     chain 0  core_clk  report  1101 flops  pattern through after 1101 clocks  pass
     chain 6  pkt_clk   report   283 flops  pattern through after 283 clocks  pass
     chain 7  tdm_bclk  report   302 flops  pattern through after 302 clocks  pass
   scan_chains: PASS every chain shifts in exactly its length; 7193 flops in 8 chains of 283 to 1102, 0 scan flops outside; 4_cts.v, scan_chains.json

The report used the keys ``chain`` and ``cells`` rather than ``index`` and
``flops``, and gave each chain's length. The script takes both spellings and
holds the length to the list.

5 Not run
=========

At commit 4b0a7e8 no script had read a final netlist, its database or its
SPEF, because the flow had not reached routing, so the SPEF path of the
power script had been run only with the estimated SPEF. Power was not run on
4_cts.v, whose database was rebuilt before it could be read. The floorplan
check was not rerun here, since CI runs it on every landing.

The scripts have since run on final databases with extracted SPEF: on run R14
in sections 6 to 8 and in Norma-ASRC flow runs, section 2.13, and with
``make signoff`` or ``make own-checks`` on the final databases of run R15 and
later runs (Norma-ASRC flow runs, sections 2.18 to 2.39). The own checks on
the release database of run R38 are in Norma-ASRC flow runs, section 2.39.

6 Signal layers above Metal5
============================

Sign-off's routing check failed its ``top_layer`` item on R14, and a partial
run (``signoff run --only routing -D variant=r14``) on R14's 6_final.odb
repeated it:

::

   fail top_layer: 40 nets above Metal5: core_clk on TopMetal2 at 1558.000 3013.000 um,
        irq_n on TopMetal2 at 2080.000 105.000 um, lock[0] on TopMetal2 at 990.000 3013.000 um,
        lock[1] on TopMetal2 at 1132.000 3013.000 um, lock[2] on TopMetal2 at 1274.000 3013.000 um and 35 more

Each of the 40 places is the centre of a bond pad (bondpad_70x70), where the
port's pin sits on TopMetal2. The item counts port pins as well as wires, and
the ``[routing]`` table has only ``top_layer`` and ``top_supply_layer``, so
no setting tells a bond pad from a routed signal. The pending row therefore
names the item alone (``norma_asrc:routing:top_layer``) and starts with
``tool:``. The partial run matched it and reported ``OPEN routing, 5 of 6
items passed`` in 891 s.

``make top-layer`` (``scripts/top_layer.py``, commit 9998a48) stands in for
the item. It reads the routed database in OpenROAD and takes every signal
and clock net's wire segments and vias, the router's patches, special wires
and port pins. A shape on a layer above the limits' ``top_layer`` must lie
inside the outline of an sg13g2_IOPad cell or a bond pad. The script fails
when the database has no routed signal net, when the limits name no top
layer or when it crashes.

The runs below were made with that commit. Two bad copies were written from
R14's 6_final.odb through OpenROAD's wire encoder, each adding to the wire of
``net6294`` (the enable of ``u_gate_engine``) at (1500, 1500) um in the core.
The segment copy adds a 50 um segment on TopMetal1, and the via copy one
TopVia1EWNS on a Metal5 point.

.. table:: Top layer check, commit 9998a48

   ============  ============================================================  =======
   Database      Result                                                        Verdict
   ============  ============================================================  =======
   6_final.odb   40 port pins on TopMetal2, all inside bond pads               PASS
   segment copy  net6294 wire on TopMetal1 at 1499.180 1499.180 um             FAIL
   via copy      net6294 via TopVia1EWNS on TopMetal1 at 1499.250 1499.250 um  FAIL
   3_place.odb   no signal net has a wire, the database is not routed          FAIL
   ============  ============================================================  =======

The script's lines on R14:

::

     signal and clock nets   70735, 70695 with wires
     pad and bond pad cells  144
     inside a pad outline        40 port pin on TopMetal2
   top_layer: PASS no signal shape above Metal5 outside the pad cells and bond pads (inside them: 40 port pin on TopMetal2); 6_final.odb

The check has three weaknesses. OpenROAD's Python interface does not return
a patch's offsets, so a patch is judged at the wire point that it hangs
from. A shape inside any pad cell or bond pad passes, not only one inside
the net's own pad. The database is read rather than the GDS, so a shape
that only the GDS holds is left to the DRC and LVS decks.

7 Memory BIST on R14's final netlist
====================================

``make bist-netlist`` runs March C- on all 14 macros through the final netlist
(Icarus, cell models written from the Liberty functions, the project's SRAM
models) and reads BIST_CTRL and BIST_RESULT over SPI. It prints one line for
each result bit of BIST_RESULT, so every macro's pass or fail is shown.
``BIST_FAULT`` plants a stuck-at-0 fault on output bit 17 of the single-port
macro whose instance path contains the given text. A fault text that matched
no instance used to leave a clean run that passed. Since commit 0dfc9a3 the
script prints the faulted instance from the model's own line and fails when
there is none.

The runs below read R14's 6_final.v with the scripts of commit 0dfc9a3.

.. table:: Memory BIST on R14's 6_final.v, commit 0dfc9a3

   ===========  ==================================================  ===========  =======
   BIST_FAULT   Macros                                              BIST_RESULT  Verdict
   ===========  ==================================================  ===========  =======
   none         all 14 pass                                         0x0000       PASS
   g_coef[2]    coefficient bank 2 fails, the other 13 pass         0x0400       FAIL
   g_ebuf[5]    elastic buffer 5 fails, the other 13 pass           0x0020       FAIL
   g_coef[9]    no instance matches, the run is not judged          none         FAIL
   ===========  ==================================================  ===========  =======

Each run took 2 to 3 minutes on one thread. The lines of the run with the
fault in coefficient bank 2:

::

     fault    bist_tb.dut.u_core.u_pp_engine.g_coef[2].u_coef.u_macro output bit 17 stuck at 0
     bit  8  coefficient bank 0   pass
     bit  9  coefficient bank 1   pass
     bit 10  coefficient bank 2   fail
     bit 11  coefficient bank 3   pass
     bit 12  ingress FIFO         pass
     bit 13  output buffer        pass
   bist_netlist: FAIL 1 of 14 macros fail March C- (coefficient bank 2), BIST_RESULT 0x0400; 6_final.v, fault in g_coef[2]

Bits 0 to 7 (the elastic buffers) passed in that run, and in the run with
the fault in elastic buffer 5 only bit 5 failed. A fault can be planted only
in the twelve single-port macros, because only their model carries the fault
hook, so the ingress FIFO's and the output buffer's fail paths have not been
seen to fail on the netlist. The cell models carry no delays, so the run
shows the BIST's function on the netlist, not its timing.

8 Hand-off views on R14
=======================

``make views`` built the hand-off views from the kept results and sign-off
folder of run R14 (``VIEWS_RESULTS`` and ``VIEWS_SIGNOFF`` set to them) at
commit 3612e38, with two threads a tool. The database that sign-off had
read was byte for byte R14's ``6_final.odb``, so its SPEF files were taken.
The target passed in 2 min 59 s, and again in 3 min 2 s with the same
figures at commit 97803ac, which renames one Makefile variable. Its steps
took the times below.

.. table:: Steps of make views on R14, commit 3612e38

   ================================================ ==========
   Step                                             Wall time
   ================================================ ==========
   GDS and SPEF copies, three SDC copies            under 1 s
   Netlists and abstract (OpenROAD)                 9 s
   Flat timing and SPEF read-back, each corner      25 to 26 s
   Timing model, each corner (OpenROAD)             24 to 26 s
   Model timing, each corner (OpenSTA)              under 1 s
   GDS read-back (KLayout)                          5 s
   Netlist and SDC read-back (OpenSTA)              7 s
   LEF and Liberty read-back (OpenROAD)             3 s
   ================================================ ==========

The read-back lines of the run:

::

   views_abstract: 72 bond pads, 32 supply pins kept on them, 331 supply shapes off them left out
   views_timing: SPEF read, 772 drivers without parasitics, each on a port, pad or dangling net
   views_gds: PASS top cell norma_asrc, 3118.5 by 3118.5 um, seal ring, fill on Metal1 to TopMetal2 and Activ, 72 bond pads, 57 layers
   views_netlist: norma_asrc.v linked, 75772 instances, 40 ports
   views_netlist: norma_asrc_func.sdc read into mode func
   views_netlist: norma_asrc_bist.sdc read into mode bist
   views_netlist: norma_asrc_shift.sdc read into mode shift
   views_netlist: norma_asrc_pg.v linked, 75772 instances, 40 ports and 4 supplies, 151414 supply connections without Liberty pins
   views_readback: LEF macro norma_asrc, 44 pins on 72 of 72 bond pads
   views_readback: Liberty norma_asrc_slow_1p08V_125C, 44 ports, 62 arc sets
   views_readback: Liberty norma_asrc_typ_1p20V_25C, 44 ports, 62 arc sets
   views_readback: Liberty norma_asrc_fast_1p32V_m40C, 44 ports, 62 arc sets
   views_readback: PASS
   views_compare: PASS largest difference 0.0346 ns, tolerance 0.05 ns, corners slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

The 772 drivers without parasitics are the 21 input ports and the 19
output pads' ``pad`` pins, joined to their ports by abutment, and 732
outputs that drive nothing (668 of the tree's dummy loads and the 64
unconnected ``A_DOUT`` pins of the two 2P macros).

8.1 Port timing of the models
-----------------------------

The comparison timed 13 ports at each corner, with the board's drivers and
loads of the func SDC on both sides and zero port delays. The largest
difference of each kind is given below. A positive difference is a later
model figure.

.. table:: Model against flat timing, R14, commit 3612e38 (ns)

   =============== ============================ =================== ===================== ====================
   Corner          Input setup                  Input hold          Latest clock to out   Earliest clock to out
   =============== ============================ =================== ===================== ====================
   slow_1p08V_125C -0.0065 (pkt_data, spi_mosi) -0.0083 (tdm_fsync) -0.0001 (lock[7])     +0.0346 (pkt_ready)
   typ_1p20V_25C   -0.0041 (tdm_fsync)          -0.0051 (tdm_fsync) 0.0000                +0.0246 (irq_n)
   fast_1p32V_m40C -0.0027 (spi_mosi)           -0.0034 (tdm_fsync) 0.0000                +0.0191 (irq_n)
   =============== ============================ =================== ===================== ====================

No difference is pessimistic, and all are within the tolerance of 50 ps.
The largest comes from the model's single clock-to-output value for each output
edge, which is the latest path's, so the earliest output is 19 to 35 ps
later than in flat timing. Some lines of the slow corner:

::

   corner           port         clock     figure                      flat ns  model ns  diff ns
   slow_1p08V_125C  pkt_data[0]  pkt_clk   input setup                  2.0411    2.0346  -0.0065  optimistic
   slow_1p08V_125C  pkt_data[0]  pkt_clk   input hold                   0.1336    0.1253  -0.0083  optimistic
   slow_1p08V_125C  tdm_data[0]  tdm_bclk  clock to output, latest      9.0957    9.0957  +0.0000
   slow_1p08V_125C  tdm_data[0]  tdm_bclk  clock to output, earliest    8.4868    8.5204  +0.0336  optimistic
   slow_1p08V_125C  pkt_ready    pkt_clk   clock to output, earliest    8.3803    8.4149  +0.0346  optimistic

8.2 Input transitions of the models
-----------------------------------

The first models were written with ideal input edges, as the SDC without
drivers gives them. Compared at ideal edges on both sides (commit 65ea69a),
they passed with 26 ps. With the board's drivers on both sides, the input
setup of the models was 1.77 ns short of flat timing at the slow corner,
because the input pads answer the board's 3.6 ns falling edge with 2.8 ns,
which a scalar arc written at an ideal edge cannot hold. The models were
then written with each input's transition from flat timing. They came
out 0.61 ns pessimistic, because ``set_input_transition`` takes the default
library's 20 to 80% thresholds while the driver's slews are the pad
library's 10 to 90%, a ramp 1.33 times as slow: the pad took 3.42 ns
instead of 2.80 ns. With the pad library read first as the default
library (commit 773e4a9), the pad delay matched and the models came within
35 ps.

.. table:: Models and comparison boundary, R14 slow corner

   ================================= =================== ============================== =======
   Model                             Comparison          Largest difference             Verdict
   ================================= =================== ============================== =======
   ideal input edges                 no drivers          +0.026 ns, earliest output     pass
   ideal input edges                 board drivers       -1.77 ns, input setup          fail
   transitions, 20 to 80% default    board drivers       +0.61 ns, input setup          fail
   transitions, pad library default  board drivers       +0.035 ns, earliest output     pass
   ================================= =================== ============================== =======

8.3 Checks on bad inputs
------------------------

Each check was run once on a view made bad on purpose, and each failed. The
inputs and the lines that failed them are listed below.

.. table:: Read-backs and comparison on bad inputs

   ========================== ============================================== =====================================================
   Check                      Bad input                                      Result
   ========================== ============================================== =====================================================
   port timing comparison     slow model written from the func SDC with its  13 figures over, input setup -1.52 ns
                              board drivers
   port timing comparison     fast model written with the slow and fast      14 figures over, lock[7] earliest output +5.27 ns
                              corners loaded in one OpenROAD process
   SPEF read-back             R14's ``6_final.v``, without antenna cells     read_spef printed Warning 1650, net ANTENNA_103
                                                                             not found
   SPEF read-back             slow SPEF without the D_NET of one net         unannotated driver fanout10044/X reaches
                                                                             ...g_coef[3].u_coef.u_macro/A_DIN[1]
   LEF read-back              abstract with the supply stripes as pins       331 failures, LEF pin VDD has a shape on TopMetal2
                                                                             off the bond pads
   Liberty read-back          slow model with an unknown timing_type         [WARNING STA-1244] unknown timing_type setup_risingx
   SDC read-back              ``constraints/func.sdc`` as the func copy      couldn't read file "constraints/mission.sdc"
   netlist read-back          supply netlist without one tie cell            norma_asrc_pg.v has 75771 instances and 44 ports
   GDS read-back              R14's ``6_final.gds``, before seal and fill    9 failures, 0 seal rings, no Met1 fill
   database match             sign-off folder against ``5_route.odb``        cmp: differ: byte 1020697
   SDC copy                   dropping a command that the SDC lacks          views_sdc: FAIL no set_drive found
   ========================== ============================================== =====================================================

KLayout returns 0 when a script raises ``SystemExit`` with a message, so the
GDS read-back prints its message and exits with 1. ``fill_activ.py`` raises
``SystemExit`` with a message when the seal ring is missing, which KLayout
ends with 0.

8.4 Rerun with board.sdc
------------------------

The board constraints were then renamed ``board.sdc`` and lost their 10 pF
input load. ``make views`` on R14 with them (commit 34d4d0b, which merges
that change) passed in 2 min 55 s with the same read-back lines. The
board's edges at the inputs fell from 3.8 and 3.6 ns to 0.52 ns rising and
0.71 ns falling at the slow corner, and the port timing came out as below.

.. table:: Model against flat timing with board.sdc, R14, commit 34d4d0b (ns)

   =============== ==================== ===================== ===================== ====================
   Corner          Input setup          Input hold            Latest clock to out   Earliest clock to out
   =============== ==================== ===================== ===================== ====================
   slow_1p08V_125C -0.0089 (pkt_data)   -0.0109 (pkt_data)    -0.0001 (spi_miso)    +0.0372 (pkt_ready)
   typ_1p20V_25C   -0.0057 (pkt_data)   -0.0068 (pkt_data)    +0.0001 (tdm_data[7]) +0.0264 (irq_n)
   fast_1p32V_m40C -0.0040 (pkt_data)   -0.0047 (pkt_data)    0.0000                +0.0204 (irq_n)
   =============== ==================== ===================== ===================== ====================

A slow model written at ideal input edges gave the same figures to 0.1 ps
against this flat timing, so with these constraints the input transitions
change nothing at the compared ports. They are kept because they cost
nothing and hold the model to the board's edges if those slow down again.

8.5 Not checked
---------------

These views were built from R14, which is not signed off, and not from a
database after an ECO. The views were later rebuilt and read back on runs
R24, R27, R31, R36, R37 and R38, and those of release 1.1 come from run R38
(Norma-ASRC hand-off views, section 8, and Norma-ASRC flow runs, section
2.39). For the views of R14, no tool had placed the abstract or used the
timing models in a design of its own. The comparison covers 13 of the 40
signal ports, without derates, uncertainty or exceptions, and only the
functional mode. The models carry no on-chip variation, give the latest
clock-to-output for the earliest as well, and keep setup arcs on
asynchronous inputs and on the scan chain heads ``pkt_data[0]`` to
``pkt_data[5]`` (to ``core_clk``) and ``pkt_data[7]`` (to ``tdm_bclk``).
Their supply ports are plain input pins. The abstract's obstruction covers
the bond pads on TopMetal2 as well, and no router has connected to them.
The GDS read-back checks its structure only, and the SDC copies were read
but not timed.

9 Antenna ratios of the GDS
===========================

Sign-off's antenna item runs check_antennas on the routed database, which
sees a macro only through its LEF. The kit's antenna deck
(``libs.tech/klayout/tech/drc/rule_decks/antenna.drc``) reads the GDS, the
macros' own metal and gates included, but takes a net with any diode or
driver over 0.16 um2 as protected on every metal layer, also where only a
higher metal joins that diode or driver.

``make antenna-gds`` (``scripts/antenna_gds.py``) runs a run-time copy of
the kit's deck with three changes, written into the work folder and never
into the repository: the diode flag is 0 for every net, and each layer's
ratio is 0 where a diode or driver over 0.16 um2 is joined to the gate's
metal at that layer and the layer's metal area over the gate area where
none is. Each net is then judged against the cumulative ratio without a
protection diode (Ant.b, 200). A gate from 200 to 220 stands and is
listed, as the sign-off command's closing notes for ihp-sg13g2 allow for
this copy of the deck; a gate over 220 and every item of another rule is a
fault. The script fails when the kit's deck no longer holds each changed
line exactly once, when KLayout is missing, fails, runs out of time or
writes no report, or when an item of the report can't be read. A report
is reused while the hashes of the GDS and of the deck copy are unchanged.

``make antenna-gds-cases`` writes five planted cases
(``scripts/antenna_cases.py``) of sg13g2_inv_1 gates, 40 um apart, from the
kit's cell GDS, and runs the check on them. The runs below were made on
29 December with the scripts of commit 6d86e83; the kit's unchanged deck
was run on the same cases with KLayout alone, outside the make target.

.. table:: Planted antenna cases

   ============ ========================================== ================ ==============
   Case         Wire on the gate's input                   The check        Kit's deck
   ============ ========================================== ================ ==============
   over_m1      Metal1 plate of 100 um2, no diode          415.8, fault     Ant.b, flagged
   diode_m1     the same plate, a diode joined on Metal1   passed           passed
   diode_m3     Metal2 plate of 100 um2, a diode joined    415.8 on Metal2, passed
                only through Metal3                        fault
   stands_m2    Metal2 plate of 50 um2                     209.1, stands    Ant.b, flagged
   over_m2      Metal2 plate of 55 um2                     229.8, fault     Ant.b, flagged
   ============ ========================================== ================ ==============

Each inverter has two gates, so each case gives two rows. The check's
last line on the cases:

::

   antenna_gds: FAIL 6 gates over 220 (worst 415.8) and 0 items of other rules; cases.gds

It also failed with "the kit's deck holds 'area(d) > 0.16 ? 1 : 0' 0 times,
not once" when given a one-line deck, and with "no GDS nothere.gds" on a
missing layout. The check names a gate by its place in the GDS, not by its
instance or net.
