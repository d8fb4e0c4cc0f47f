Setup by path class
===================

``make path-classes`` reports the worst setup path of each class of the
routed design at the slow corner, in the func and mbist modes, on the
sign-off command's extracted parasitics (``PATH_SPEF`` set to its
``SS.spef``). The figures below come from the design of record 07. No class
violates, so the fix column gives the lever that each class would use if it
tightened. The two modes give the same paths, except that in mbist the
memory test drives the macro inputs.

======================  ============  ============  ===================================================
Class                   func          mbist         Worst path
======================  ============  ============  ===================================================
PSN read data           +431.6 ps     +431.6 ps     ``u_psn_mem1`` ``rdata_out[30]`` to ``s4_read_word[30]``
R_Key read data         +189.9 ps     +189.9 ps     ``u_rkey_mem1`` ``rdata_out[36]`` to ``s4_read_match[1]``
Exchange read data      +206.2 ps     +206.2 ps     ``u_exch_mem4`` ``rdata_out[15]`` to ``s7_older_open[2]``
Macro inputs (collar)   +194.1 ps     +250.3 ps     ``u_rkey.s5_class[1]`` to ``u_exch_mem7`` ``raddr_in[6]``
Record FIFO             +52.4 ps      +52.4 ps      ``u_exch.s8_entry[30]`` to ``u_record.s9_last_to_event[19]``
Register block          +137.2 ps     +137.2 ps     ``u_regs.mbist_fail`` to the ``mbist_fail`` port
Register to core        +28.7 ps      +28.7 ps      ``u_regs.psn_rewind[0]`` to ``u_psn.s4_behind_wrap``
Input ports             +55.9 ps      +55.9 ps      ``rec_tready`` to ``u_record.head[151]``
Output ports            +163.4 ps     +163.4 ps     ``u_record.head[210]`` to ``rec_tdata[232]``
======================  ============  ============  ===================================================

Table read data (the known risk)
--------------------------------

Each table's merge compares the read address with six in-flight writes and
takes the newest match per way, behind the collar's bypass mux. The macro's
read takes 240 ps after its clock (with the 10% derate), and the rest of the
path is 6 to 11 cells. The late launch clock at the macro and the early
capture clock at the flop differ by 35 ps to 44 ps, most of it the 5%
derates of the two branches. The exchange path, the longest merge, still has
206 ps::

    257.9  257.9   clock network delay (propagated)
    239.8  497.7 v u_exch_mem4.u_sram.u_macro/rdata_out[15] (fakeregfile_128x64)
     62.0  559.7 v _52017_/Y (AO32x1_ASAP7_75t_R)
     72.0  864.6 ^ _52052_/Y (AND4x1_ASAP7_75t_R)
     44.8  909.4 ^ _52054_/Y (AO221x1_ASAP7_75t_R)
    222.5 1163.7   clock network delay (propagated)
    206.2   slack (MET)

Lever if needed: the macros' clock gates could be moved earlier in the
tree, so that the read starts sooner.

Collar mux into the macro inputs
--------------------------------

The read address of the exchange macros leaves the S5 registers of the map
unit, crosses the collar mux and reaches the far exchange column (194.1 ps
in func). In mbist the memory test's address registers drive the same mux
(250.3 ps). Lever if needed: a copy of the S5 address register per exchange
column.

Record FIFO
-----------

The record builder's S9 registers take the three latencies, each a
subtraction of the S8 entry's times (28 cells, the largest stage 69 ps in the
launching flop). The worst has 52.4 ps. Lever if needed: the last-data
subtraction could start at S8.

Register block and the 2:1 paths
--------------------------------

The worst path of the design runs from a control register on ``reg_clk``
to the PSN check's distance compare on ``clk``, a 24-bit subtraction and
compare of 31 cells::

    295.9  295.9   clock network delay (propagated)       reg_clk, late
     74.5  370.4 ^ u_regs.psn_rewind[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
     42.7  501.1 ^ rebuffer6981/Y (BUFx2_ASAP7_75t_R)
     41.2  579.4 ^ _47208_/Y (MAJx2_ASAP7_75t_R)
     26.9 1075.1 ^ _54248_/Y (AO332x1_ASAP7_75t_SL)
    222.2 1163.4   clock network delay (propagated)       clk, early
     28.7   slack (MET)

The launch clock arrives 74 ps after the capture clock: the late and early
derates of two separate trees take 26 ps of it, and ``reg_clk`` reaching its
registers 31 ps after ``clk`` on the routed design takes the rest. The tree
stage balanced the two within 8 ps on placement parasitics. Lever if needed:
one or two fewer delay buffers at the ``reg_clk`` port, if the hold of the
paths into ``reg_clk`` can spare them.

The paths inside the register block and its ports have 137 ps or more.

Ports
-----

The descriptor inputs (330 ps budget) reach the input buffers through one
write enable mux, and the worst input path is ``rec_tready`` into the record
FIFO's head (55.9 ps), which selects between holding and loading 256 bits.
The record outputs leave the FIFO head registers through port buffers
(163.4 ps against the 470 ps budget).
