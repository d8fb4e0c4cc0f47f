1.2 GHz grade, first trial
==========================

The first run of the grade is the release 1.1 flow with only the clocks
changed: the release 1.1 RTL synthesized and laid out at 833.33 ps for
``clk`` and 1,666.67 ps for ``reg_clk``. The outline and the pins are those
of release 1.1 (the pins placed from the release 1.1 abstract), since the
grade must keep them. Every other setting is that of release 1.0. The run
went through global route, at which it was judged.

Synthesis
---------

Synthesis gave 37,914 cells (10,123 registers), against 36,672 at
941 ps, and warned that one path missed ``reg_clk`` by far::

    Note: [FLOW-040] 37914 cells, 10123 of them registers, area 10061.5; the clock of 1667 ps is missed by 197 ps, at reg_clk
    Note: [FLOW-046] the latest path runs from u_regs.mbist_done$_DFF_P_/QN to mbist_done

Failing path classes
--------------------

=====================  ===============  ===============  ===========================================
Stage                  Setup WNS, SS    Failing          Classes
=====================  ===============  ===============  ===========================================
Placement, ideal       -49.6 ps         9 endpoints      BIST status pins (2), record FIFO head (7)
Clock tree             -53.9 ps         2 endpoints      BIST status pins
Global route           -63.7 ps         2 endpoints      BIST status pins
=====================  ===============  ===============  ===========================================

At placement the seven record FIFO head bits missed by up to 11.8 ps on the
path from ``rec_tready`` (470 ps budget) through the head's load enable, a
fanout of 43 through one buffer and an ``OA332x1``. The repairs after the
clock tree closed them. Every other class met at every stage, with no
routing overflow. The BIST status path at placement::

    u_regs.mbist_done$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)       0.0
    u_regs.mbist_done$_DFF_P_/QN                     57.3   57.3 v
    _38906_/Y (INVx2_ASAP7_75t_SL)                   12.3   69.6 ^
    output2050/Y (BUFx6f_ASAP7_75t_SL)               18.4   88.0 ^
    mbist_done (out)                                        88.3
    required (1,666.7 - 28.0 - 1,600.0)                     38.7
    slack                                                  -49.6

Findings
--------

* The 1.6 ns budget of the BIST status pins against the 1,666.67 ps
  ``reg_clk`` leaves 39 ps after the uncertainty, less than a register and a
  port buffer take at SS. This class decides the grade (record 15).
* The floorplan stage's timing repair placed low-drive cells that the
  flow's don't-use list bars: 2,238 after the floorplan, 1,320 placed and
  1,243 at global route, as in release 1.0.
* The Vt mix rose to 12.2% SLVT at global route (release 1.0: 3.1% final),
  and utilisation to 56.2%, within the outline of release 1.1.

The floorplan of release 1.0 therefore stays. The trial showed no class
that the macro columns, the record FIFO head or the tree decide.
