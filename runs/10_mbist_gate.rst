Memory test simulation of the routed netlist
============================================

The memory test bench (``tests/mbist/xcor_mbist_tb.sv``) runs the routed
final netlist at gate level with the platform cell models and the macro
model, in four states from all X and without timing. ``reg_clk`` runs at half
of ``clk`` with its rising edges on rising edges of ``clk``. The periods are
4 ns and 8 ns, which has no effect without timing. The test is started and
read back through the register port as "Piave-XCOR interface", section
Memory test, describes it: one AXI4-Lite write of 1 to ``BIST_CTRL.start``,
then reads of ``BIST_STATUS``, ``BIST_FAIL`` and ``BIST_CYCLES``. A register
read or a sample of ``mbist_done`` and ``mbist_fail`` with an unknown bit
fails the run, and so does a watchdog after 20,000 clocks.

The figures below come from the final routed netlist at ``FORWARD_DEPTH`` 6
(commit 62b99b0 of the RTL, 43,792 placed logic cells and 16 macros; the
netlist's sha256 begins ``fb8a5c632e96013b``). They were taken with::

    make mbist-sim mbist-sim-faults

The same runs on the netlist of the earlier design at ``FORWARD_DEPTH`` 3
gave the same figures.

Results
-------

==========================================================  ===========================  ======================
Check                                                       Result                       Limit
==========================================================  ===========================  ======================
Macros passing                                              16 of 16, ``BIST_FAIL`` 0    every macro
March C- operations seen at each macro's clock pins         640 reads, 640 writes        640 and 640
Run length, start write to ``mbist_done``, in ``clk``       2,567                        under 3,000
``BIST_CYCLES``                                             2,564                        2,560 to 2,590
Most macros enabled in one clock, sweep and test            8                            8
Most macros clocked in one clock, sweep and test            8                            8
Record after the test, completion to ``rec_tvalid``         10 clocks                    13
Wall time                                                   2 s, and 6 s for the faults
==========================================================  ===========================  ======================

The bench counts a macro as active in a clock when its ``ren_in`` or
``wen_in`` pin is high at that edge, and separately when its gated read or
write clock pulses. The limit of eight applies from the end of the reset
through the init sweep and the test. The run length is longer than
``BIST_CYCLES`` by 3 clocks, the delay from the core's done flop through the
``reg_clk`` flop that drives ``mbist_done``. The bench allows 1 to 4.

::

    mbist: init sweep over, STATUS.busy 0 at clk 273
    mbist: BIST_CTRL.start written at clk 304
    mbist: 509 clocks after the start, BIST_STATUS done 0 running 1 fail 0
    mbist: 2541 clocks after the start, BIST_STATUS done 0 running 1 fail 0
    mbist: mbist_done high at clk 2871
    mbist: BIST_STATUS 0x00000001 (done 1, running 0, fail 0), BIST_FAIL 0x00000000, BIST_CYCLES 2564
    mbist: mbist_done 1, mbist_fail 0
    mbist: bit  macro                        table     position     reads  writes  result
    mbist:   0  u_exch_mem0.u_sram.u_macro   exchange  way 0 low      640     640  pass
    mbist:   1  u_exch_mem1.u_sram.u_macro   exchange  way 0 high     640     640  pass
    mbist:   2  u_exch_mem2.u_sram.u_macro   exchange  way 1 low      640     640  pass
    mbist:   3  u_exch_mem3.u_sram.u_macro   exchange  way 1 high     640     640  pass
    mbist:   4  u_exch_mem4.u_sram.u_macro   exchange  way 2 low      640     640  pass
    mbist:   5  u_exch_mem5.u_sram.u_macro   exchange  way 2 high     640     640  pass
    mbist:   6  u_exch_mem6.u_sram.u_macro   exchange  way 3 low      640     640  pass
    mbist:   7  u_exch_mem7.u_sram.u_macro   exchange  way 3 high     640     640  pass
    mbist:   8  u_psn_mem0.u_sram.u_macro    PSN       bank 0         640     640  pass
    mbist:   9  u_psn_mem1.u_sram.u_macro    PSN       bank 1         640     640  pass
    mbist:  10  u_psn_mem2.u_sram.u_macro    PSN       bank 2         640     640  pass
    mbist:  11  u_psn_mem3.u_sram.u_macro    PSN       bank 3         640     640  pass
    mbist:  12  u_rkey_mem0.u_sram.u_macro   R_Key     way 0          640     640  pass
    mbist:  13  u_rkey_mem1.u_sram.u_macro   R_Key     way 1          640     640  pass
    mbist:  14  u_rkey_mem2.u_sram.u_macro   R_Key     way 2          640     640  pass
    mbist:  15  u_rkey_mem3.u_sram.u_macro   R_Key     way 3          640     640  pass
    mbist: run length 2567 clk cycles from the start write to mbist_done (limit 3000), BIST_CYCLES 2564 (specified at most 2590)
    mbist: most macros active in one clock: 8 enabled, 8 clocked in the init sweep; 8 enabled, 8 clocked in the test (limit 8)

Function after the test
-----------------------

The specification gives no register write to end a test. The test lets go
of the collars and the inputs when done is set, so the bench waits for
``STATUS.busy`` to read 0, checks that ``CTRL`` holds its reset value and that
both inputs are ready, and then sends one NVMe read on queue pair 42: the
command on i2t, two RDMA WRITEs of 4,096 bytes on t2i and the completion on
t2i. Every field of the record is compared, and so are the event counters.

::

    mbist: test released, STATUS.busy 0 and both inputs ready at clk 2911
    mbist: command qp 42 cid 0x1234 R_Key 0x00c0ffee on i2t
    mbist: two RDMA WRITEs of 4096 bytes on t2i
    mbist: completion on t2i
    mbist: record: qp 42 cid 0x1234 bytes 8192 status 0x02, total 256, first data 64, last data to completion 128, 10 clocks after the completion
    mbist: counters DESC_I2T 1, DESC_T2I 3, EXCH_OPENED 1, RECORDS 1, no duplicate, resync, unmatched or missing map
    mbist: most macros active in one clock in functional traffic: 10 enabled, 10 clocked (not limited)
    mbist: PASS, 16 of 16 macros pass, run length 2567 clocks (BIST_CYCLES 2564), at most 8 macros active in the test, record after 10 clocks

Fault runs
----------

Each fault run arms the macro model's fault in one macro through its
plusargs, and passes only if that macro's bit alone is set in ``BIST_FAIL``,
``BIST_STATUS.fail`` and ``mbist_fail`` are 1, and the run is otherwise the
same as the pass run. Fault runs stop before the functional check.

========================  ===========  ================================================  ===  =============
Target                    Macro        Fault                                             Bit  ``BIST_FAIL``
========================  ===========  ================================================  ===  =============
``mbist-fault-psn``       u_psn_mem2   row 0 bit 0 stuck at 0                            10   0x0400
``mbist-fault-rkey``      u_rkey_mem1  row 127 bit 63 stuck at 1                         13   0x2000
``mbist-fault-exch``      u_exch_mem5  row 37 bit 5 stuck at 1                           5    0x0020
``mbist-fault-coupling``  u_exch_mem2  a rising write of row 37 bit 5 sets row 38 bit 5  2    0x0004
========================  ===========  ================================================  ===  =============

::

    mbist: coupling fault in u_exch_mem2, expecting BIST_FAIL 0x0004
    mbist: BIST_STATUS 0x00000005 (done 1, running 0, fail 1), BIST_FAIL 0x00000004, BIST_CYCLES 2564
    mbist:   2  u_exch_mem2.u_sram.u_macro   exchange  way 1 low      640     640  FAIL
    mbist: PASS, coupling fault in u_exch_mem2 found: BIST_FAIL 0x0004 and no other bit, BIST_STATUS.fail and mbist_fail set

Bad netlists
------------

``tests/cases/bad_mbist.py`` writes three broken copies of the final
netlist, and each run on them fails as it must:

===========  ===========================  ==================================================================
Case         Target                       Failing line
===========  ===========================  ==================================================================
enable       ``mbist-sim``                9 macros enabled and 8 clocked at 32.0 ns in the init sweep, limit 8
compare      ``mbist-fault-exch``         BIST_STATUS 0x00000001, expected done 1, running 0, fail 1
status       ``mbist-sim``                mbist_done 0 mbist_fail x at 50.0 ns
===========  ===========================  ==================================================================

Not checked
-----------

* Timing. The run has no delays, so the test's paths at speed rest on the
  ``mbist`` mode of sign-off.
* The test starts from an idle pipeline. A start behind traffic, a second
  start during a run, and resets during a run are covered by the RTL
  testbench only.
* Functional traffic enables up to 10 macros in one clock, since an
  exchange lookup reads all eight exchange macros. The limit of eight is the
  chip's test power budget, so this figure is reported without a limit.
* The compare and fail bit paths were faulted in one macro of each table,
  not in all 16.
