.. ============================================================================
.. handoff.rst
.. Norma-ASRC views for chip integration
.. ============================================================================

=========================
Norma-ASRC hand-off views
=========================

1 Views
=======

Norma-ASRC is handed to chip integration as one flat block, ``norma_asrc``,
with its pad ring, seal ring and fill. Every view is written from the final
routed database by ``make views`` into ``build/views``, and none of them is
kept in the repository. The views are listed below.

.. table:: Views

   ========= ================================== ================================ ================================
   View      File in build/views                Written by                       Read back by
   ========= ================================== ================================ ================================
   Layout    ``gds/norma_asrc.gds``             the flow (``7_final.gds``),      KLayout
                                                copied
   Abstract  ``lef/norma_asrc.lef``             OpenROAD ``write_abstract_lef``  OpenROAD, against the database
   Timing    ``lib/norma_asrc_CORNER.lib``      OpenROAD ``write_timing_model``, OpenROAD; OpenSTA for the port
                                                one process a corner             timing comparison
   Netlist   ``verilog/norma_asrc.v``           OpenROAD ``write_verilog``       OpenSTA, with each SPEF
   Netlist   ``verilog/norma_asrc_pg.v``        the same, with supply pins       OpenSTA
   Parasitic ``spef/norma_asrc_CORNER.spef``    sign-off's extraction, copied    OpenSTA
   Timing    ``sdc/norma_asrc_MODE.sdc``        ``flow/scripts/views_sdc.py``    OpenSTA, one mode each
   ========= ================================== ================================ ================================

CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``, and
MODE is ``func``, ``bist`` or ``shift``. The folder ``build/views/check``
holds the logs of every step and the port timing comparison.

2 Building the views
====================

The views are built after ``make signoff``, whose extracted parasitics they
reuse::

   make views

The target first compares the database that sign-off read
(``build/signoff/full/layout/final.odb``) with the final database byte for
byte, and stops if they differ. For a kept run, ``VIEWS_RESULTS`` names its
results folder and ``VIEWS_SIGNOFF`` its sign-off folder.
``VIEWS_THREADS`` sets the threads of each tool and defaults to 2. Every
step that fails, read-backs and the comparison included, fails the target.

3 Abstract
==========

The abstract is a ``CLASS BLOCK`` macro of the die size, 3118.5 um square.
Its pins are the bond pads, 70 um square on TopMetal2. Every signal port has
one bond pad, and each supply port has all the bond pads of its supply. The
supply ports of the database also carry the core grid's stripes and the pad
ring's connections, and these are left out of the abstract, so that it
offers only the bond pads. The pins are listed in the table below.

.. table:: Abstract pins

   ======================================== ============= ============
   Pins                                     Use           Bond pads
   ======================================== ============= ============
   40 signal ports                          signal        one each
   ``VDD``, ``VSS``                         power, ground 6 each
   ``IOVDD``, ``IOVSS``                     power, ground 10 each
   ======================================== ============= ============

Every layer from Metal1 to TopMetal2 is obstructed from 70 um to 3048 um
in both directions, the bond pads included, as ``write_abstract_lef
-bloat_occupied_layers`` writes it. The read-back requires each pin shape to
coincide with a bond pad of the database on TopMetal2, each bond pad to
carry exactly one pin, and the pins to match the ports in name, use and
direction.

4 Timing models
===============

4.1 Corners and conditions
--------------------------

Each Liberty file models the whole chip in the functional mode, with
``test_mode`` and ``scan_en`` held low, at one corner. Each is written in an
OpenROAD process of its own from the final database and that corner's SPEF,
because with several corners loaded the fast model took the slow corner's
clock-to-output. The libraries read at each corner are the ones that
sign-off reads, given in the table below. The SRAM Liberty is the run-time
copy with the read arcs from the BIST clock pins (chip specification,
section 11.1).

.. table:: Corners of the timing models

   =============== ================ ==================== =============== ============
   Corner          Standard cells   Pads                 SRAMs           SPEF C scale
   =============== ================ ==================== =============== ============
   slow_1p08V_125C slow_1p08V_125C  slow_1p08V_3p0V_125C slow_1p08V_125C 1.12
   typ_1p20V_25C   typ_1p20V_25C    typ_1p2V_3p3V_25C    typ_1p20V_25C   1.00
   fast_1p32V_m40C fast_1p32V_m40C  fast_1p32V_3p6V_m40C fast_1p32V_m55C 0.88
   =============== ================ ==================== =============== ============

The models are written with no driving cell on any port, because
``write_timing_model`` counts a port's driver into its arcs, and a clock
port's driver into every arc of that clock, while the tool that reads the
model adds its own drivers. Each input is instead given the transition that
the board's driver of the mode SDC (a 16 mA output pad) produces at its pin
in flat timing, because the arcs are scalars and an input pad's delay grows
with a slow edge. On run R47 these edges are 0.52 ns rising and 0.71 ns
falling at the slow corner. The transitions are given in the pad library's
10 to 90% thresholds, which the models also declare.

4.2 Use
-------

The models hold the chip's behaviour at its ports for the board conditions
of the mode SDC. The tool that reads them must apply the board's drivers and
loads, set the clocks on ``core_clk``, ``pkt_clk`` and ``tdm_bclk``, and
add its own uncertainty and on-chip variation. The models carry neither,
and the derates of the mode SDC are not in them.

The model's arcs are listed below by port group.

.. table:: Arcs of the timing models

   ======================================= ================================================
   Ports                                   Arcs
   ======================================= ================================================
   ``core_clk``, ``pkt_clk``, ``tdm_bclk`` clock insertion, earliest and latest
   ``pkt_data``, ``pkt_valid``,            setup and hold to ``pkt_clk``
   ``pkt_err``, ``pkt_sop``
   ``tdm_fsync``                           setup and hold to ``tdm_bclk``
   ``spi_sclk``, ``spi_cs_n``,             setup to ``core_clk``, to the first synchronizer
   ``spi_mosi``                            stage
   ``rst_n``                               setup to each clock, to its reset synchronizer
   ``tdm_data``                            clock to output from ``tdm_bclk``, by load
   ``pkt_ready``                           clock to output from ``pkt_clk``, by load
   ``lock``, ``irq_n``, ``spi_miso``       clock to output from ``core_clk``, by load
   ``test_mode``, ``scan_en``              none
   ======================================= ================================================

Note the following limits of the models:

- The ports that the interface specification lists as asynchronous in its
  port table (section 1) keep the arcs of their registers, since a model
  holds no exception. ``spi_sclk``, ``spi_cs_n``, ``spi_mosi`` and ``rst_n``
  have setup arcs to their synchronizers' first stages, and ``lock``,
  ``irq_n``, ``spi_miso`` and ``pkt_ready`` have clock-to-output arcs. The
  tool that reads the model must treat these ports as asynchronous.
- ``pkt_data[0]`` to ``pkt_data[5]`` carry setup arcs to ``core_clk`` and
  ``pkt_data[7]`` to ``tdm_bclk``. These are the scan chain heads, whose
  scan data pins keep a bound of one shift period in the functional mode.
  They are no functional path, and the clocks are asynchronous to each other.
- Each clock-to-output arc has one value for each output edge, the latest.
  The earliest clock-to-output is therefore up to 37 ps later than in flat
  timing (``pkt_ready`` at the slow corner on R47), which is optimistic for a hold check at the receiver.
- The supply ports are ordinary input pins in the models, without
  ``pg_pin`` groups. The models hold no power data.
- The models' area, 6,039,445 um2 on R47, is the sum that
  ``write_timing_model`` forms from the cells, not the die's
  9,725,042 um2. The abstract gives the outline.
- Only the functional mode is modelled. BIST and scan shift are timed on
  the netlist with their SDC.

5 Netlists
==========

Both netlists hold every instance of the database except the fill and
decap cells, pad fillers, pad corners and bond pads, which carry no logic. Antenna diodes
stay, because the SPEF names their pins. ``norma_asrc.v`` has the 40 signal
ports and no supply connections. ``norma_asrc_pg.v`` adds the ports ``VDD``,
``VSS``, ``IOVDD`` and ``IOVSS`` and connects the supply pins of every
instance.

The kit's standard-cell Liberty has no ``pg_pin`` groups, and the SRAM
Liberty names its supplies ``VDD``, ``VDDARRAY`` and ``VSS`` where the SRAM
LEF and the netlist use ``VDD!``, ``VDDARRAY!`` and ``VSS!``. OpenSTA
therefore reports every such supply connection of ``norma_asrc_pg.v`` as a
pin not found, and the read-back accepts these warnings and no other.

6 Parasitics
============

The SPEF files are the ones that sign-off extracted from the final database
with OpenRCX and the kit's rules. One extraction serves all corners, and the
slow and fast files scale every capacitance by 1.12 and 0.88 in their
``*C_UNIT`` line. The read-back requires ``read_spef`` to print nothing and
allows a driver without parasitics only where no wire exists, on a port and
its pad's ``pad`` pin joined by abutment or on an output that drives
nothing.

7 Constraints
=============

Each mode SDC is a self-contained copy of ``constraints/MODE.sdc`` with
every sourced file inlined in place, between comment lines that name it. Its
header names the commit it was made from. The copies are read into their own
OpenSTA modes from a folder without the project's constraints, so that a
leftover ``source`` line fails.

8 Model accuracy
================

The port timing of each model is compared with flat timing of the netlist
and SPEF views at the same corner. Both sides carry the board's drivers and
loads from the mode SDC, zero input and output delays, and no derates,
uncertainty or exceptions on the compared ports. The comparison covers the
input setup and hold requirements and the latest and earliest
clock-to-output of three to five ports of each clock. A difference of more
than 50 ps, the hold uncertainty of the specification, fails the target.
The results on run R14 are recorded in the record of the project's own
sign-off scripts (Norma-ASRC own sign-off scripts, section 8). On run R24,
``make views VIEWS_THREADS=4`` after that run's ``make signoff`` at commit
7c55902 rebuilt every view and read it back, with a largest difference of
0.037 ns over the three corners, on run R27 (commit 7eb875d) the same
command gave 0.0371 ns, on run R31 (commit 332ca4a) 0.0370 ns, and on run
R36 (the flow of commit 5ae7dfc, ``make views VIEWS_THREADS=2`` during its
sign-off, once sign-off's parasitics were written) 0.0371 ns, with the GDS,
the abstract on its 72 bond pads and the netlist read back. The views of
release 1.1 came from run R38 (``make views VIEWS_THREADS=2`` at commit
527c724 after its sign-off), with a largest difference of 0.0371 ns. The
views of release 1.2 come from run R44 (``make views VIEWS_THREADS=1`` at
commit 24b4a8c, during its sign-off step, once sign-off's parasitics were
written): 0.0373 ns, the GDS top cell with seal ring, fill and 72 bond
pads, the abstract with 44 pins on 72 of 72 bond pads, and the netlist of
61,740 instances linked. The views of release 1.3 come from run R47
(``make views VIEWS_THREADS=1`` at commit a7722ea after its sign-off
step, beside its own checks): 0.0373 ns, the GDS top cell with seal ring,
fill and 72 bond pads, the abstract with 44 pins on 72 of 72 bond pads,
and the netlist of 67,076 instances linked, which holds the 5,450 antenna
diodes. Each timing model is written by an
OpenROAD process that loads its own corner alone.
