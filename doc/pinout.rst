.. ============================================================================
.. pinout.rst
.. Norma-ASRC pad ring and pin list
.. ============================================================================

==================
Norma-ASRC pinout
==================

1 Pad ring
==========

The die is 3118.5 um square and carries 72 pads (17 north, 18 east, 16
south and 21 west): 40 signal pads, 12 core supply pads (six ``VDD``, six
``VSS``) and 20 I/O supply pads (ten ``IOVDD``, ten ``IOVSS``). Every side
has at least one core ``VDD`` and one core ``VSS`` pad. Each pad cell is
80 um wide and 180 um deep, with its 70 um bond pad outside it, and the seal
ring encloses the whole ring.

Pads are numbered clockwise, starting at the west end of the north side. The
north and south sides are listed from west to east and from east to west, the
east side from north to south and the west side from south to north.

2 Signal pads by side
=====================

Signal pads are grouped by interface, so that each bus is short on its own
side and the core_clk pad stands above the spine of the floorplan. The groups
are given below.

.. table:: Pad groups

   ====== ================================================== ==============================
   Side   Signal pads                                        Supply pads
   ====== ================================================== ==============================
   North  ``core_clk``, ``lock[7:0]``                         2 VDD, 2 VSS, 2 IOVDD, 2 IOVSS
   East   ``tdm_bclk``, ``tdm_fsync``, ``tdm_data[7:0]``       1 VDD, 1 VSS, 3 IOVDD, 3 IOVSS
   South  ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``,           2 VDD, 2 VSS, 2 IOVDD, 2 IOVSS
          ``spi_miso``, ``irq_n``, ``rst_n``, ``test_mode``,
          ``scan_en``
   West   ``pkt_clk``, ``pkt_data[7:0]``, ``pkt_valid``,       1 VDD, 1 VSS, 3 IOVDD, 3 IOVSS
          ``pkt_err``, ``pkt_sop``, ``pkt_ready``
   ====== ================================================== ==============================

Inputs use ``sg13g2_IOPadIn``. Outputs use ``sg13g2_IOPadOut16mA``, except
``tdm_data``, which drives 10 pF through ``sg13g2_IOPadOut30mA``. The
function and timing of each signal are given in the interface specification,
section 1.

3 Test mode
===========

While ``test_mode`` is high, ``pkt_data[k]`` is the scan input of chain k and
``lock[k]`` its scan output, and ``scan_en`` selects shift. Chains 0 to 5
shift on ``core_clk``, chain 6 on ``pkt_clk`` and chain 7 on ``tdm_bclk``, all
at 25 MHz. The order and length of each chain are written by the flow to
``scan_chains.json`` in its results folder.

4 Pad list
==========

The full list follows. Coordinates are the centre of the pad cell in um from
the lower-left corner of the die. The list is generated from the floorplan
database by ``flow/scripts/pinout.tcl`` (``make pinout``) and is also kept as
``doc/pinout.csv``.

.. csv-table:: Pads
   :file: pinout.csv
   :header-rows: 1
   :widths: 6, 16, 8, 10, 24, 10, 10, 16
