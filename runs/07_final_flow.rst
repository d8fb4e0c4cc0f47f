Final RTL through the flow
==========================

The final RTL (commit 62b99b0, ``FORWARD_DEPTH`` 6 and the kept map entry)
went from synthesis to GDS under the same floorplan rules as before, with
8 threads. The outline is drawn anew from the synthesized area at 53%.

Synthesis gave 36,672 cells with 10,123 registers and 9,970 um2, and
estimated the clock met by 4 ps with ideal wires. The outline script counted
6,305 um2 of cells at scan size and 4,494 um2 of macros, and drew a core of
201.96 by 100.98 um (53.0%) in a die of 204.12 by 103.14 um.

======================  ==============  ==============  ======  =========  ======
Stage                   Setup WNS, SS   Hold WNS, FF    Cells   Util.      SLVT
======================  ==============  ==============  ======  =========  ======
Placement               +45.0 ps        n/a             39,693  55.2%      4.9%
Clock tree              +36.2 ps        +10.0 ps        41,502  55.3%      4.6%
Global route            +32.9 ps        +10.1 ps        42,726  55.8%      3.1%
Final report            +23.8 ps        +6.3 ps         42,726  55.8%      3.1%
======================  ==============  ==============  ======  =========  ======

The placed figure is timed with ideal clocks, scan flops, clock gates, the 5%
derates and the 28 ps setup uncertainty in. Hold is the worst of the three
modes at the fast corner, which is shift from the clock tree on. The cell
counts are the flow's core cells, without taps, fillers and macros; the
SLVT share is of the same cells.

Global route ended with no overflow, and detailed routing started::

    global route: overflow 0, slow corner setup wns 32.9 ps (limit -20)

Detailed routing
----------------

The first detailed route left 41 violations after its closing passes, all at
macro pins on the edge where each macro's M4 supply bars begin 48 nm inside
the edge: a signal wire on M4 reached over a supply bar (a short, an
end-of-line and a spacing marker at each)::

    [WARNING DRT-9910] 41 violations are left after 7 rounds; this layout does not close.
    Short | srcs: net:VDD net:net4016 | bbox = (43.8840, 18.8640) - (43.9200, 18.8880) on Layer M4
    Short | srcs: net:_10956_ net:VSS | bbox = (55.9920, 68.4960) - (56.0280, 68.5200) on Layer M4

Seven macros had one such pin each, with no pin in common. The earlier
design's route passed through about 800 such markers in its middle rounds as
well, and its closing passes cleared them. The route stage now runs up to
two further passes from the routed wiring when violations are left. The
second pass cleared all 41::

    xcor: detailed route: 41 violations
    xcor: detailed route: 0 violations after pass 2

ECO stage
---------

The ECO stage found nothing to mend on the routed design and passed it on
unchanged::

    xcor: eco: 0 setup, 0 hold and 0 limit violations on the routed design
    xcor: eco: 0 rounds, 0 cells added, 0 resized, 0 removed

To see the repair at work, ``make eco-case`` moves every LVT and SLVT cell on
the four worst paths of a copy to RVT (95 cells) and runs the same ECO on it.
Two rounds mended it, with every net routed clean::

    xcor: eco start: slow setup wns -378.4 tns -32126.0 (173), hold wns 36.6 tns 0.0 (0)
    xcor: eco round 1: slow setup wns -132.3 tns -10159.0 (112), hold wns 36.6 tns 0.0 (0)
    xcor: eco round 2: slow setup wns 5.8 tns 0.0 (0), hold wns 36.6 tns 0.0 (0)
    xcor: eco: 2 rounds, 0 cells added, 187 resized, 0 removed

The flow took about four and a half minutes from synthesis to the final
report on 8 threads, and the GDS, the views and the sign-off run 16 minutes
more.
