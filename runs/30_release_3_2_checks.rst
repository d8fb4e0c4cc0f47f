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
Patterns                        FIGURE_PATTERNS and the chain test, all shifted serially
Tester cycles                   FIGURE_CYCLES
Mismatches                      0
Time                            FIGURE_SIM_TIME on FIGURE_SIM_RUNS runs
==============================  ===========================================

Injected faults
---------------

``make atpg-faults`` draws 500 faults of the engine's list with seed 1, at
least 20 of each class present and the rest at random, and wires each into a
copy of the netlist behind a select: an input pin fault on that pin alone, an
output pin fault on its whole net. The chain test and the first pattern are
shifted serially and the other patterns loaded into the flops directly, and
each run is compared with the fault-free expected values.

FIGURE_FAULT_TABLE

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
