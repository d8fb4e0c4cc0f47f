29 Release 3.2 stuck-at patterns
================================

The stuck-at engine (``atpg/``, ``make atpg``) ran on the final netlist of
release 3.1 with the chain file of ``views/3.1`` and the kit's Liberty,
8 threads, seed 1. It missed the 98% test coverage of the target in three
attempts, each a change to the engine, and the faults that it leaves are all
untestable under the protocol by proof. The bar stays open.

Fault list
----------

Every pin of every cell but the macros, stuck at 0 and at 1, gives 374,818
faults, 288,969 after equivalence collapsing (a net with one load, and an
input at its controlling value). The structure decides 121,880 of them
before any pattern:

=======================================================  ========
Class from the structure                                 Faults
=======================================================  ========
Chain test: scan path, scan cell clocks, clock network,   84,139
scan enable stuck at 0 at scan flops, lockup latches
Redundant, two pins of one cell on one net (truth table)  19,084
Untestable: held or blocked by ``test_mode``/``scan_en``  12,061
or reaching only macros, macro clocks, lockup clocks
held open
Unused (spare cells, unconnected outputs)                  5,052
Tied                                                       1,070
Clock gate test input stuck at 0 (shift only)                474
=======================================================  ========

The synthesis maps many two-input terms onto three-input cells with two pins
on one net (AO32 as an AO22, for example). A fault on one of these pins
leaves the cell's truth table as it was, so the engine calls it redundant
from the table alone. In a first run they were 28% of the faults that 4,096
random patterns left.

Attempts
--------

============================================  ==========  ========  =====  ========  ======
Attempt                                       Test cov.   Fault     AB     Patterns  Time
============================================  ==========  ========  =====  ========  ======
1 random patterns, one SAT test per fault     96.257%     89.272%   0      6,785     183 s
2 test cubes kept open and merged             96.257%     89.272%   0      3,266     176 s
3 redundancy proof without the protocol       96.257%     89.272%   0      3,266     185 s
============================================  ==========  ========  =====  ========  ======

1. Random patterns in blocks of 64 until 8 blocks in a row find fewer than 8
   new faults (2,224 kept of 16,384), then a SAT miter for each fault left,
   first on its 8 nearest observe points at 1,000 conflicts, then on all of
   them, and at 100,000 conflicts for the 87 aborted. Every fault was decided:
   250,449 detected, 1,032 possibly detected, 1,457 more redundant and none
   aborted. A first version of the miter added the detection clause in
   pieces between its gate clauses and called every stem fault untestable.
   The final simulation pass found one such fault detected by a pattern,
   and the engine now stops on any fault that a proof and a simulation
   disagree on.
2. The test cubes keep their unassigned inputs unknown, and each new cube is
   merged into the first of the last 256 patterns that it agrees with, until
   the end of the run. The same faults are detected with 3,266 patterns
   instead of 6,785, which halves the test time. Coverage does not change,
   because no fault was left undecided.
3. The 8,861 faults held or blocked by ``test_mode`` or ``scan_en`` were
   given a miter with those inputs and every unknown free. None is
   redundant, so each is testable in function and untestable only under the
   protocol, and they stay ATPG untestable.

The patterns repeat byte for byte at 4 and at 8 threads (checksum 57848e4a
of ``patterns.txt``).

The review of the fault model (design review, section Release 3.2 stuck-at
test) then found that a lockup latch whose clock sticks at its open level
shifts as a good one does in zero delay, so the 20 faults that hold the 8
latches open (their clock pins and the 6 clock buffers that drive only
them) are untestable, not detected by the chain test. The final run moves
them to AU: test coverage 96.251%, fault coverage 89.267%, with the same
patterns.

What limits the coverage
------------------------

=========================================================  ======  ==========
Untestable under the protocol (AU)                          Faults  Points
=========================================================  ======  ==========
Collar bypass register: hold path and ``test_mode`` enable   4,767  1.37
Collar observe flops: hold path and enable                   1,262  0.36
Collar fail flag, behind the bypass                            563  0.16
Macro read data side of the bypass mux, toward the tables    2,836  0.81
Logic that reaches only macros (mask ties, macro clocks)     2,360  0.68
``scan_out`` gates, ``test_mode`` input stuck at 1             243  0.07
Lockup latch clocks held open                                   20  0.01
=========================================================  ======  ==========

The points are of the 348,155 faults that count. With 474 clock gate test
inputs stuck at 0 not detected and 1,032 possibly detected, the block stands
at 96.251%, 1.75 points short.

While ``test_mode`` is high, the collar's bypass register and its observe
flops load in every clock, so their hold muxes and enable logic never
switch, and the bypass mux never passes the macro's read data. These faults
are untestable by scan in this design, whatever the engine does. The memory
test reads the macros through the same mux, but its coverage is not counted
here.

The smallest change that would recover the largest share is one control
point in each collar: a scan flop ANDed with ``test_mode`` on the enables of
the bypass register and the observe flops, 16 flops and 16 AND2 cells. A
pattern could then hold those registers in capture, which would test their
hold paths and enables (up to 6,029 faults, 1.73 points, to 97.98%). The
fail flag's 563 faults would need the same point on the compare's input
select. The read data side and the logic that only reaches the macros need
the macros in the capture model, which this protocol leaves unknown. Release
3.2 makes no design change.

Not done
--------

The 474 clock gate test inputs stuck at 0 change only shift, where the gate
then passes the clock only while its functional enable is high. The review
found a shift cycle with the enable low and a gated flop due to change for
every one of them, and its shift simulation of three of them saw the unload
differ. The engine does not simulate shift, so they count as not detected
(0.14 points).

The review also found 442 buffers and inverters between the collars' taps
and the macro pins (for example on ``wdata_in``), whose 1,768 faults reach
only the macros. Taking the bypass register and the observe flops after
those buffers would make them testable.
