Integration notes
=================

The block is delivered flat, with its macros inside, as a GDS, a LEF
abstract, Liberty views at the slow and fast corners, a netlist, SPEF and one
SDC for each mode. ``make views`` builds all of them from the repository.

Clocks and resets
-----------------

You must supply ``clk`` at 1.0625 GHz and ``reg_clk`` at half that, from the
same source, with every rising edge of ``reg_clk`` aligned to a rising edge of
``clk``. The block times paths between the two clocks as synchronous, so the
skew between the two ports at the block's edge must be balanced by the chip's
clock controller in the same way as between any two of its own leaf clocks.
In shift mode both ports run at 250 MHz.

``rst_n`` and ``reg_rst_n`` are synchronous to their own clocks and may be
asserted separately. Their minimum lengths and effects are given in the
interface document.

Pins
----

============================  ======  =====================================
Group                         Edge    Budget inside the block
============================  ======  =====================================
``i2t_*``, ``t2i_*``          west    330 ps after the clock
``rec_*``                     east    470 ps before the clock
``s_axil_*``                  south   1,000 ps
Scan, test, ``mbist_*``       south   1.6 ns
Clocks and resets             south   470 ps for resets
============================  ======  =====================================

The pin order on each edge is written by the pin placement script and can be
read from the LEF.

Power
-----

The block's power grid uses M1 and M2 rails, M5 straps over the macros, and M8 and M9 straps. M6 carries signals only.
Feed the grid on M9 on a 40 um grid for each rail, as the block's sign-off
assumes. Each rail's M9 strap is a bundle of four 1.6 um straps, about
13.6 um wide, and each bump must cover a whole bundle. The static drop inside the block, measured with those feed points
and 1.5 mW added to each macro, must be added to the chip's own drop.

Routing over the block
----------------------

Signals inside the block use M1 to M7. A third of the M7 tracks over the
whole block is left free for the chip's capture buses. M8 and M9 carry power
only.

Test
----

The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]`` with
``test_mode`` high. The memory test is started and read through the register
port. ``mbist_done`` and ``mbist_fail`` show its status on pins for a tester
that does not use the register port.
