Release 1.0 sign-off from a clean checkout
==========================================

Commit 3c7bb36 is release 1.0. It was cloned into an empty folder, with an
empty build folder and an empty home folder, and ``.ci/run`` and then ``make
signoff SIGNOFF_FLAGS=--release`` ran there on 8 threads. CI passed in
226 s. The sign-off target rebuilt the block from the RTL to GDS and the
views, ran the sign-off command with the release bars, and then every own
check of the final design, in 1,063 s.

The build folder was therefore not empty when the sign-off target started.
CI had left in it the bench and mutant runs, the flow through detailed
placement with the placed DEF (``build/flow/xcor_placed.def``), the floorplan
check and the equivalence work. The floorplan fault of the sign-off run reads
that placed DEF, which no prerequisite of ``make signoff`` built at this
commit, so the run depended on CI having run first in the same folder. A
later run from a build folder that CI had not touched stopped at that fault,
and the sign-off target now builds the placed DEF and the stitch report
itself (record 13).

::

    ci: all checks passed
    signoff run signoff/xcor.toml --release
    PASS  rebuilt      8 of 8 items passed
    PASS  slack        54 of 54 items passed
    PASS  faults       11 of 11 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS xcor: 31 passed; not applicable: frozen, antenna, levels
    check: all passed
    utilisation: pass 56.8% (logic, taps and macros 11592.7 um2 of 20393.9 um2, at most 60%)
    clocks: slow corner, all passed
    clocks: fast corner, all passed
    scan: PASS, 16 chains
    reset: PASS, 26 control outputs known in all 1599 samples over 400 clk cycles
    mbist: PASS, 16 of 16 macros pass, run length 2567 clocks (BIST_CYCLES 2564), at most 8 macros active in the test, record after 10 clocks
    route_usage: M7 free 56.8% over the block, worst region centre exchange east 41.6%
    paths: worst                        slack    28.7 ps  u_regs.psn_rewind[0]$_DFFE_PP_/QN -> u_psn.s4_behind_wrap$_DFF_P_/D

The report has no open item, and ``release`` is true with no check left out.
The four fault runs of the memory test each found their macro's bit alone.

Worst paths by mode
-------------------

=====  =======  ============  ==============================================================
Mode   Check    Slack         Path
=====  =======  ============  ==============================================================
func   setup    +28.9 ps SS   ``u_regs.psn_rewind[0]`` to ``u_psn.s4_behind_wrap``
func   hold     +10.6 ps FF   ``i2t_data[56]`` to ``u_ingress.buffer[0].body[2][56]``
mbist  setup    +28.9 ps SS   ``u_regs.psn_rewind[0]`` to ``u_psn.s4_behind_wrap``
mbist  hold     +10.6 ps FF   ``i2t_data[56]`` to ``u_ingress.buffer[0].body[2][56]``
shift  setup    +1,599 ps SS  ``scan_en`` to ``clockgate$_12/SE``
shift  hold     +6.2 ps FF    ``scan_in[10]`` to ``u_exch.s6_key[12]/SI``
=====  =======  ============  ==============================================================

Figures
-------

The timing, area, cells and layout figures equal those of record 08, since
the flow rebuilt the same layout. Power and drop moved, because the
workload run gained the lone-stream phases after record 08:

=======================  ======================  ======================
Figure                   Record 08               This run
=======================  ======================  ======================
Power, workload, TT      83.6 mW                 80.7 mW
IR drop, VDD             1.41%                   1.34% (9.4 mV)
IR drop, VSS             1.38%                   1.71% (12.0 mV)
Mutants, default draw    27 of 30, 19 of 20      29 of 30, 19 of 20
=======================  ======================  ======================

Reproduction
------------

The rebuilt views were compared byte for byte with those of the working
build from which the release notes took their checksums. The LEF, both
Liberty files, the three SDC files, the pin order table, the scan chain
file, the netlist, both SPEF files and the GDS were identical. A first clean
run of the commit before, b73befc, had given a GDS that differed only in the
dates that the stream writer stamps, and it failed the record check on the
power figure, which had been recorded before the workload run changed. The
flow now clears the GDS dates, and the power figure was recorded again.

Not run here: the Murphi models (``make model``, run on the working tree of
this commit's RTL, every setting as expected, ``pipeline_depth_6`` passing in
122 s) and the DRC draws of other seeds (record 08).
