Release run of releases 1.0, 1.1 and 2.0
========================================

Commit df33e14 was cloned into an empty folder beside the lock, with an
empty build folder and an empty home folder, and ``make signoff
SIGNOFF_FLAGS=--release`` ran there on 8 threads with no CI run before it.
It rebuilt release 1.0 from the RTL to GDS and its views, the ECO of release
1.1 on that layout, and release 2.0 from the release 1.1 RTL, signed off
each with the release bars and ran the own checks of each final design, in
2,990 s. CI ran on its own clean clone of the same commit and passed in
437 s.

::

    signoff run signoff/xcor.toml --release
    SIGNOFF PASS xcor: 31 passed; not applicable: frozen, antenna, levels
    signoff run signoff/xcor_eco1.toml --release
    SIGNOFF PASS xcor-eco1: 32 passed; not applicable: antenna, levels
    signoff run signoff/xcor_1g2.toml --release
    PASS  rebuilt      8 of 8 items passed
    PASS  frozen       3 of 3 items passed
    PASS  slack        54 of 54 items passed
    PASS  faults       11 of 11 items passed
    PASS  record       30 of 30 items passed
    SIGNOFF PASS xcor-1g2: 32 passed; not applicable: antenna, levels
    cells: pass barred cells: 0 of 44069 logic cells match *xp*, *x1p*
    cells: pass SLVT share: 11.9% of 44069 logic cells (at most 35%)
    cells: pass slew margin: 29.2% at _38909_/A, 226.5 of 320.0 ps (at least 5%, 185218 pins)
    cells: pass capacitance margin: 51.4% at _60219_/Y, 44.83 of 92.16 fF (at least 5%, 45252 outputs)
    clocks: pass slow reg_clk mean arrival +3.7 ps from that of clk (at most 10 either way)
    clocks: pass fast reg_clk mean arrival +2.2 ps from that of clk (at most 10 either way)
    mbist: PASS, 16 of 16 macros pass, run length 2567 clocks (BIST_CYCLES 2564), at most 8 macros active in the test, record after 10 clocks
    equiv: PASS

Every report has ``release`` true with nothing pending and no check left
out. Every own check of the three final designs passed: floorplan and scan
targets, utilisation, both clock corners, the routing report, the scan
shift, four-state reset and memory test simulations with their four fault
runs, and equivalence with the RTL (releases 1.1 and 2.0); release 2.0 also
passed its cell check and its path classes at 833 ps.

The GDS, netlist and both SPEF files of releases 1.0 and 1.1 equal the
checksums of the release notes, so the grade's changes to the shared build
files left both releases as released. Those of release 2.0 equal the
working build from which the release notes took them.

Release 2.0 by mode and corner (ns):

=====  ========  ========  ========  =======  =======  =======
Mode   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=====  ========  ========  ========  =======  =======  =======
func   +0.013    +0.019    +0.022    +0.014   +0.009   +0.006
mbist  +0.013    +0.019    +0.022    +0.014   +0.009   +0.006
shift  +1.569    +1.802    +1.863    +0.014   +0.009   +0.006
=====  ========  ========  ========  =======  =======  =======

The worst setup and hold in func and mbist are on the BIST status pins
(record 15), and the worst register to register setup is ``rec_tready`` to
the record FIFO head, +16.4 ps at SS.

=========================================  ==============  ==============
Figure                                     Release 1.1     Release 2.0
=========================================  ==============  ==============
Period of ``clk``                          941.18 ps       833.33 ps
Synthesized cells                          36,672          37,898
Placed logic cells                         43,958          45,135
Utilisation, final                         56.9%           57.4%
SLVT share                                 3.1%            11.9%
Power, workload at TT                      80.7 mW         91.4 mW
IR drop, VDD and VSS                       1.34%, 1.71%    1.34%, 1.94%
``reg_clk`` mean arrival, SS and FF        +31.0, +9.7 ps  +3.7, +2.2 ps
Worst slew at SS (sign-off)                318.3 ps        223.5 ps
M7 free, block and worst region            56.7%, 42.0%    56.9%, 47.1%
Pins, pin order, outline against 1.1       n/a             0 changes
=========================================  ==============  ==============

Not run here: the Murphi models (the RTL is that of release 1.1) and DRC
draws beyond those of the sign-off runs.
