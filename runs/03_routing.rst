Clock tree and routing
======================

The first pass through the clock tree, routing and sign-off's partial runs
failed in four places, each fixed in the flow before the run recorded below.

* Detailed routing left 1,792 violations at the M4 pin edges of three
  macros, where an M5 track crossed the pins. The macro placement now shifts
  each macro by less than half an M5 pitch, so that its pins lie between
  tracks. The next route had none.
* DRC found 143 ``M6.W.2`` and 10 ``M9.W.5`` markers on the grid. The deck
  allows no M9 wider than 2 um, so each M9 strap became a bundle of four
  1.6 um straps every 40 um, and the M5 to M8 via stacks were limited to six
  rows.
* Slack and electrical failed on shift hold at SE, mbist setup (-54 ps), slew
  on the ``scan_en`` tree and the 16 ``scan_out`` ports without a buffer.
  The repairs now see the mbist and shift scenes, and the scan outputs get
  port buffers.
* Global routing overflowed on one M6 edge once M8 was made denser, which a
  lighter M6 adjustment cleared.

=========================  ===============  ===============  ==========  ========  ===========
Stage                      Setup WNS, SS    Hold WNS, FF     Overflow    Cells     Utilisation
=========================  ===============  ===============  ==========  ========  ===========
Placed, ideal clocks       +11.3 ps         n/a              n/a         35,528    55.0%
Clock tree                 +37.3 ps         +10.1 ps         n/a         37,146    55.0%
Global route               +34.4 ps         +12.8 ps         0           38,195    55.5%
Final, extracted           +23.7 ps         +12.4 ps         0           38,195    55.5%
=========================  ===============  ===============  ==========  ========  ===========

The clk tree has 9,162 sinks, 685 buffers, 250 to 272 ps of insertion and
22 ps of skew. The reg_clk tree has 171 sinks and 40 buffers, with six
buffers at its port that bring its mean arrival (279 ps at SS) up to the clk
tree's (254 ps) for the 2:1 paths. The whole flow from synthesis to GDS takes
3 to 4 minutes on 8 threads and rebuilt a bit-identical final DEF.

The ECO stage was not needed, so no ``eco`` target exists yet.
