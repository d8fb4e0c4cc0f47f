30 Release 3.2 pattern checks
=============================

The engine's patterns and fault classes were checked outside the engine, in
the simulator, on the release 3.1 final netlist with the kit's cell models
(four states, no timing). ``atpg/stil.py`` writes the STIL file from the
engine's pattern file, and ``atpg/validate.py`` reads only the STIL file, the
netlist and the engine's fault list. Neither shares code with the engine.

Every pattern on the netlist
----------------------------

``make atpg-sim`` shifts the chain test and every pattern through the 16
chains as the protocol says, serially, and compares ``scan_out`` and the
output ports with the expected values of the STIL file.

==============================  ===========================================
Item                            Result
==============================  ===========================================
Patterns                        3,266 and the chain test, all shifted
                                serially, none loaded directly
Tester cycles                   2,079,709 in the simulation
Compares                        34,110,429, every bit of the STIL file
                                (its expected data hold no X)
Mismatches                      0
Time                            131 s at 4 threads (3 runs)
==============================  ===========================================

The simulation starts from all X, so an X where the STIL expects a value
would have counted as a mismatch. The first pattern set of record 29
(6,785 patterns) also passed, in 274 s.

Injected faults
---------------

``make atpg-faults`` draws 500 faults of the engine's list with seed 1, at
least 20 of each class present and the rest at random, and wires each into a
copy of the netlist behind a select: an input pin fault on that pin alone, an
output pin fault on its whole net. The chain test and the first pattern are
shifted serially and the other patterns loaded into the flops directly, and
each run is compared with the fault-free expected values.

========  =======  ========  ===========  =============================================
Class     Drawn    Agree     Disagree     Seen in the simulation
========  =======  ========  ===========  =============================================
DS        251      251       0            each at the pattern that the engine names
DI        86       86        0            each as a wrong known value in the chain test
PT        22       22        0            20 fail somewhere, 7 at the named pattern, 2
                                          nowhere (no bar)
UU        25       25        0            none
UT        21       21        0            none
UR        44       44        0            none
AU        31       31        0            none
ND        20       20        0            all 20 in the chain test (no bar)
========  =======  ========  ===========  =============================================

The list holds no UB or AB fault, so none was drawn. 382 faults sit on input
pins, 108 on output pins and 10 on unconnected spare outputs. The run took
349 s at 4 threads. Three faults given a wrong class by hand in a scratch
copy of an earlier fault list (a wrong DS pattern, a detected fault called
unused, an unused one called detected) were each reported, and the check
failed.

21 of the 22 possibly detected faults are a bypass select input stuck at 1
beside macro read data. The simulation shows them because the macro model
holds known contents, which the engine reads as unknown. The 20 clock gate
test inputs stuck at 0 all fail the chain test, as the review of the fault
model found (design review, Release 3.2 stuck-at test), so the engine
understates the coverage by up to 0.14 points.

Two things are weaker than in the pattern check. The fault runs start every
flop and latch from a seeded random value, not from X: from X, 37 of the 86
DI faults showed only an X at ``scan_out``, because a flop that never gets a
clock stays unknown. And the direct load goes through a select in front of
each scan input, so a fault on the scan path is seen in the chain test and
the first pattern only, which are shifted. The STIL file is read only by the
project's own reader, since no other STIL parser is installed.

Planted faults
--------------

Both are faults of the sign-off configuration of release 3.1, and both were
also run by hand before the release run.

=========================================================  =================================================
Plant                                                      Result
=========================================================  =================================================
One expected ``scan_out`` bit of a middle pattern flipped  ``atpg: FAIL, 1 mismatches in 1 of 3 windows``
The engine reads NAND2x1 as an AND2 (``atpg-misread``)     ``atpg: FAIL, 1135237 mismatches in 3 of 3 windows``
=========================================================  =================================================

The engine's unit tests (``make atpg-unit``, in CI) run eight circuits of 10
to 17 cells whose classes were derived by hand and checked by an exhaustive
capture simulation of the test's own. All eight agree fault by fault, and the
planted case, which reads a NAND2 as an inverter, differs in 14 faults.
