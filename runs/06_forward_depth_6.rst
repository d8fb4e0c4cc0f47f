Forwarding window of 6, trial layout
====================================

``FORWARD_DEPTH`` went from 3 to 6, the value in the range of 2 to 6 that
comes nearest the planned size. Before the RTL for the kept map entry had
landed, the layout was run at 6 with the earlier RTL in a scratch checkout,
to see whether the wider merge and the larger outline close. This record is
that trial. The final RTL's run is record 07.

=============================  ===================  ===================
Figure                         ``FORWARD_DEPTH`` 3  ``FORWARD_DEPTH`` 6
=============================  ===================  ===================
Synthesized cells              32,655               36,491
Registers                      9,295                10,120
Core (um)                      196.56 by 98.28      201.96 by 100.98
Placed WNS, slow corner        +39.3 ps             +38.2 ps
Global route WNS, slow         +34.4 ps             +33.1 ps
Global route overflow          0                    1 edge, 1 track
=============================  ===================  ===================

Synthesis estimated its worst path, from the exchange merge select
(``u_exch.s7_select``) to ``u_exch.free_valid``, at -84 ps with ideal wires.
After placement the merge paths had slack to spare, and the worst path was
the reset distance compare of the PSN check (``u_regs.psn_rewind`` to
``u_psn.s4_behind_wrap``) at +38.2 ps.

Global route overflow
---------------------

The global router ended with one M2 gcell edge one track over its adjusted
capacity, and the flow does not start detailed routing on any overflow::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    violation type: Horizontal congestion
        srcs: net:_05025_ net:_05211_ net:_06955_ net:_07604_ net:clknet_0__11356_ net:net6548
        comment: capacity:7 usage:6 congestion:1
        bbox = (189.8100, 53.0100) - (190.3800, 53.5800) on Layer -

The edge lies in the record FIFO by the east ports, where the placement
density of 5 um bins was 54% to 79%. Two changes were tried, and neither
moved the edge:

* A smaller M2 share held back by the global router (0.2, then 0.1, against
  the platform's 0.25). The edge kept its capacity of 7.
* Root nets of the clock tree without the double spacing rule, since one of
  the six nets was a gated clock root. The edge then had 5 nets and still
  overflowed.

The cause is the via stack of a VDD M5 strap at x = 190.56 um, which drops to
the M2 rails at every row and takes the M2 tracks beside it. Both changes
were taken back. With the final RTL the placement moved, and the global
route ended with no overflow (record 07), so the flow keeps its stock
settings here.

Not checked: the trial was not routed in detail and not signed off.
