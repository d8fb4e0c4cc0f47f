Piave-XCOR release notes
========================

Release 3.3
-----------

Release 3.3 is release 3.1 with two repairs of its function, the ager's age
time and the merge pauses behind the R_Key map's release queue, and with the
memory test's select timed at speed, laid out anew in the outline, pins and
pin order of release 3.0. The LEF abstract, the pin table and the spare
table are those of release 3.0 byte for byte, and every other file below is
new. The integration notes (section Release 3.3) say what changes for the
chip. Its sign-off run with the release bars gave SIGNOFF PASS, and its own
checks and storm sweep passed (run record 33).

==================================  ==============================  ==========  ================================================================
File                                Written by                      Bytes       SHA-256
==================================  ==============================  ==========  ================================================================
``views/3.3/xcor.lef``              ``flow/views.tcl``              160,296     e865ef59732d73f4b819952392e2001769bed76e979d9b32c820963ca0dd9b7c
``views/3.3/xcor_slow.lib``         ``flow/views.tcl``              1,748,571   6ab90ff0f8c8f8de84b8c3c69209d9d30e12c4b9511608c941f433ca93ae58de
``views/3.3/xcor_fast.lib``         ``flow/views.tcl``              1,751,117   8f21d98720860cdfb0abb6b92ea39113b1a82afa9f872ab6ec674ac1f95f416c
``views/3.3/xcor_func.sdc``         ``flow/views.tcl``              369,207     c9d7a7c02be027d24ddacac1dfe552ae2ab389f4bf44e69a009c3ae816382982
``views/3.3/xcor_mbist.sdc``        ``flow/views.tcl``              369,143     58429ecb54e4721b231cfd1be3a54862dd0632d103720ddfe30c94b8cfd6059a
``views/3.3/xcor_shift.sdc``        ``flow/views.tcl``              367,644     b16d8a21575c3256bf42fadd6cbcb5b7c371f4ed653f22e7eb463fe2b6a4888e
``views/3.3/xcor_pins.csv``         ``scripts/pin_order.tcl``       36,576      1ed7b16c8da81bf93a4f63921ba9fd8421a68564a6862da17bcfab3a63703bbc
``views/3.3/xcor_scan_chains.txt``  ``scripts/scan_chain_file.py``  458,118     c627766ad825e8942ccdca325a050767fc9b31969c3f07b66335bb91d447edbc
``views/3.3/xcor_spares.csv``       ``scripts/check_spares.py``     48,792      f42123b6b3945095b42d1b82db59d30e9a088f79e818f2eb4f57b5e1fd7e98a5
``build/3v3/views/xcor.gds``        the flow's GDS merge            64,109,836  c44e5874e17722e538d5be4625ecfc5cc054cfd3ce806287ee21da39e254465c
``build/3v3/views/xcor.v``          ``flow/views.tcl``              5,822,573   84c2c1836454c5bca2a508f05d3bfba98729c662b1ea90eb48aca45751ac2b52
``build/3v3/views/xcor_slow.spef``  ``flow/views.tcl``              55,739,386  729433c87e4bf3d13215a89231b6b77023f6af4512e0b9dfaede19d81251bb21
``build/3v3/views/xcor_fast.spef``  ``flow/views.tcl``              55,739,412  1dd06548b87da2fba243cfc16f9318f790d2cd95bc492135bd3215411e18df4e
==================================  ==============================  ==========  ================================================================

You rebuild them with ``make signoff-3.3`` followed by ``make r33-spare-views``.

Release 3.2
-----------

Release 3.2 is the design of release 3.1 with a stuck-at pattern set. Its
GDS, netlist, SPEF and the views of ``views/3.1`` are those of release 3.1
byte for byte, and the files below are new. The patterns (3,266 and the
chain test, 8.314 ms per instance at 250 MHz) reach 96.251% test coverage,
short of the 98% of the target (run record 29), and every one of them gives
the expected values in a gate-level simulation of the netlist (run record
30). The integration notes (section Stuck-at patterns) say how to apply
them and what they do not test. ``make signoff SIGNOFF_FLAGS=--release`` on
a clean checkout of commit 3b79baf, with an empty build folder, rebuilt the
six releases and the patterns, gave SIGNOFF PASS for releases 1.0 to 3.0,
and failed release 3.1 only on a missing row of the figure table. With the
row added (commit e57770a) the release 3.1 sign-off and the checks of the
patterns passed in the same clone, and every checksum below and those of
releases 1.0 to 3.1 were reproduced (run record 31).

=====================================  ================================  ==========  ================================================================
File                                   Written by                        Bytes       SHA-256
=====================================  ================================  ==========  ================================================================
``views/3.2/xcor_atpg_summary.txt``    ``atpg/xcor_atpg.py``             18,576      0e79147f9184beaa29f6ecd9575491ad81d440d7eeed371839f18cca1d5324e3
``views/3.2/xcor_test_protocol.rst``   written by hand                   3,467       d7b068d6c1b290b5e51672379411b682bd580dc9f55a79326a57880d58f3119d
``build/atpg_sim/xcor.stil``           ``atpg/stil.py``                  71,642,503  a79f88059aba5b5729fe0352549920172e010961a568cca989b6caa6936d5463
=====================================  ================================  ==========  ================================================================

You rebuild the pattern file with ``make atpg atpg-stil``, which ``make
signoff`` runs too.

Release 3.1
-----------

Release 3.1 is release 3.0 with the merge pausing at three queued frees
instead of two, so that an ager free meeting a descriptor's free behind a
held queue head no longer pauses it. A third free behind the same head still
pauses the merge. It is a metal-only ECO on the routed
layout of release 3.0: seven pins of three nets move, no cell is added,
removed, moved or resized, no spare cell is used, and only the masks M2 to M7
and V1 to V6 change. The LEF, the SDC of each mode, the pin table, the scan
chain file and the spare table are those of release 3.0 byte for byte, and
the Liberty views differ by at most 0.05 ps. The integration notes (section
Release 3.1) say what changes for the chip. ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of commit a80b068, with an
empty build folder, rebuilt the six releases, gave SIGNOFF PASS for each
with the release bars, and reproduced every checksum below and those of
releases 1.0 to 3.0 (run record 27).

==================================  ==============================  ==========  ================================================================
File                                Written by                      Bytes       SHA-256
==================================  ==============================  ==========  ================================================================
``views/3.1/xcor.lef``              ``flow/views.tcl``              160,296     e865ef59732d73f4b819952392e2001769bed76e979d9b32c820963ca0dd9b7c
``views/3.1/xcor_slow.lib``         ``flow/views.tcl``              1,786,066   f416d25de3515d3e60958212985442ef80ad72210bf807848c3f441ddcc9f727
``views/3.1/xcor_fast.lib``         ``flow/views.tcl``              1,781,165   78546e5e9b998527f9cb7d89ec6645c86483b60238c7ab8400885cd048defce9
``views/3.1/xcor_func.sdc``         ``flow/views.tcl``              374,655     68f08e1b2321f1d3c9f9d6f0f53d1f05213dc0d583d000ff452748c3fae8536b
``views/3.1/xcor_mbist.sdc``        ``flow/views.tcl``              374,655     4dd0de9e2783bc1169a59a416942735c1394d54548f8e0ffaf146f04e1e53fef
``views/3.1/xcor_shift.sdc``        ``flow/views.tcl``              373,092     02cb56c65bc31ff1291bd17b280123cdc04eec49dc9388e40b7cd603dcf7a793
``views/3.1/xcor_pins.csv``         ``scripts/pin_order.tcl``       36,576      1ed7b16c8da81bf93a4f63921ba9fd8421a68564a6862da17bcfab3a63703bbc
``views/3.1/xcor_scan_chains.txt``  ``scripts/scan_chain_file.py``  454,522     cba0c47ecb6f4a5c2de3cb4e76ddb27cb8a0421bf05d031648ead56fa958964b
``views/3.1/xcor_spares.csv``       ``scripts/check_spares.py``     48,792      f42123b6b3945095b42d1b82db59d30e9a088f79e818f2eb4f57b5e1fd7e98a5
``build/3v1/views/xcor.gds``        the flow's GDS merge            63,734,268  264c96533e7bf611abbbd83cebe04ce27b14f7752b8065ca052dd0ce5d8a0ea6
``build/3v1/views/xcor.v``          ``flow/views.tcl``              5,752,240   f123de613debb141f46152f0ce82d0d27e7b687981c39a86cb5fb5cb749ddc01
``build/3v1/views/xcor_slow.spef``  ``flow/views.tcl``              55,036,513  e2d5555e35e8a4aa37cca64ba9c019401c937de95c907dca01598fc6c2e0342c
``build/3v1/views/xcor_fast.spef``  ``flow/views.tcl``              55,036,520  88e32dd660657d3cf7d763a7901b72f2da60acb28006b8ee214e4a9911e0117e
==================================  ==============================  ==========  ================================================================

You rebuild them with ``make signoff`` followed by ``make r31-handoff-views``,
which prints the checksums of the views.

Release 3.0
-----------

Release 3.0 is release 2.1 in a die of 85% of its area: 189.00 by 94.50 um
(17,860 um2) in place of 204.12 by 103.14 um. It implements the release 1.1
RTL at 833.33 ps with the spare cells of release 2.1 (66 groups here) and the
function, throughput, latency, pin edges and pin order of release 2.1. The
pins move with the new edges, so its LEF, pin table, feed points and spare
table are new, and it does not fit the place of the earlier releases. It
draws 91.7 mW on the workload at TT. The integration notes (section Release
3.0) give the die, the pins with their coordinates, the feed points and the
spare map. ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit fa1af9b, with an empty build folder, rebuilt the five releases, gave
SIGNOFF PASS for each with the release bars, and reproduced every checksum
below and those of releases 1.0 to 2.1 (run record 24).

==================================  ==============================  ==========  ================================================================
File                                Written by                      Bytes       SHA-256
==================================  ==============================  ==========  ================================================================
``views/3.0/xcor.lef``              ``flow/views.tcl``              160,296     e865ef59732d73f4b819952392e2001769bed76e979d9b32c820963ca0dd9b7c
``views/3.0/xcor_slow.lib``         ``flow/views.tcl``              1,786,013   c624d7de2b730089e0af97035c2e9c4026d66a80d89a2154a2a385efc3e38b6f
``views/3.0/xcor_fast.lib``         ``flow/views.tcl``              1,781,138   c0a852f6c7f3277e6917af55f43a45efee04cdb91608b9c9bb87e6ed2956b12a
``views/3.0/xcor_func.sdc``         ``flow/views.tcl``              374,655     68f08e1b2321f1d3c9f9d6f0f53d1f05213dc0d583d000ff452748c3fae8536b
``views/3.0/xcor_mbist.sdc``        ``flow/views.tcl``              374,655     4dd0de9e2783bc1169a59a416942735c1394d54548f8e0ffaf146f04e1e53fef
``views/3.0/xcor_shift.sdc``        ``flow/views.tcl``              373,092     02cb56c65bc31ff1291bd17b280123cdc04eec49dc9388e40b7cd603dcf7a793
``views/3.0/xcor_pins.csv``         ``scripts/pin_order.tcl``       36,576      1ed7b16c8da81bf93a4f63921ba9fd8421a68564a6862da17bcfab3a63703bbc
``views/3.0/xcor_scan_chains.txt``  ``scripts/scan_chain_file.py``  454,522     cba0c47ecb6f4a5c2de3cb4e76ddb27cb8a0421bf05d031648ead56fa958964b
``views/3.0/xcor_spares.csv``       ``scripts/check_spares.py``     48,792      f42123b6b3945095b42d1b82db59d30e9a088f79e818f2eb4f57b5e1fd7e98a5
``build/3v0/views/xcor.gds``        the flow's GDS merge            63,732,866  f8c5229f1f2c7d116286efdf66126abf53e71221fb53adb723991aa4645c66b7
``build/3v0/views/xcor.v``          ``flow/views.tcl``              5,752,240   9a63299889a7fcc0ff983cad438ff6f854464a5ecbe69a59c1ef2d7f595d8273
``build/3v0/views/xcor_slow.spef``  ``flow/views.tcl``              55,034,694  775d88923153162e0b9a19a4888484f728f5940f6df7f58bfb0bab4f7d4754b6
``build/3v0/views/xcor_fast.spef``  ``flow/views.tcl``              55,034,701  2e540b0986078a3ce5d72504e2fcfc887fb5bd91d9e4c7cc9c4615e3721842aa
==================================  ==============================  ==========  ================================================================

You rebuild them with ``make signoff`` followed by ``make r30-spare-views``,
which prints the checksums of the views. The constraints are those of
release 2.0.

Release 2.1
-----------

Release 2.1 is release 2.0 with spare cells in its base layers: 96 groups
of 14 cells, fixed and tied off, with every logic cell within 20 um of a
group, for fixes made on the metal layers alone. It implements the release
1.1 RTL at 833.33 ps with the function, throughput, latency, outline, pins
and pin order of releases 1.1 and 2.0, and its LEF and pin order table are
those of release 2.0. It draws 92.1 mW on the workload at TT. The spare
table ``views/2.1/xcor_spares.csv`` lists every spare, and the integration
notes (section Release 2.1) give the spare map and the metal-only ECO
procedure, which the drill of run record 19 exercised. ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of commit aa7d73d, with an
empty build folder that CI had not touched, rebuilt the four releases and
gave SIGNOFF PASS for each with the release bars, every own check of each
final design passed, and the checksums of releases 1.0, 1.1 and 2.0 below
were reproduced (run record 20). The checksums below are those of that run.

==================================  ==============================  ==========  ================================================================
File                                Written by                      Bytes       SHA-256
==================================  ==============================  ==========  ================================================================
``views/2.1/xcor.lef``              ``flow/views.tcl``              165,751     35f0e491e9d9215c3ead7e1ac32377319fd331b1cd5f1556e7c63cb24d946ee3
``views/2.1/xcor_slow.lib``         ``flow/views.tcl``              1,801,624   1ece23f5d61bec6cb37ffbcd01574c773d894c8a240c8883fd8fc349dda4a586
``views/2.1/xcor_fast.lib``         ``flow/views.tcl``              1,819,919   082d86c8f1a42d0b919e40dc2b0ace5e2fe297c8306f7b0552eeefd4b2a84a00
``views/2.1/xcor_func.sdc``         ``flow/views.tcl``              380,757     eccab82afb4dd990aaffd59fcc4723044b5bcd8217c67a907eed3b2462db8307
``views/2.1/xcor_mbist.sdc``        ``flow/views.tcl``              380,757     74de461dd7dd5a0b07aeb9208c8405bd32b3d1df3ce8bf57376c0da2e79078f7
``views/2.1/xcor_shift.sdc``        ``flow/views.tcl``              379,194     ee9e19527ab2edf2c0901fafe904c09309b96c46a4126f7585e0495cb7c3d77e
``views/2.1/xcor_pins.csv``         ``scripts/pin_order.tcl``       36,578      589b13ce432d328f01f036c3fa4117f0b533d9653273e2e22dbf29a634e82ffe
``views/2.1/xcor_scan_chains.txt``  ``scripts/scan_chain_file.py``  454,522     86b62e971bb6529a2333fb0f4eb8fc85547b1644c6ea807544f960033542c4f0
``views/2.1/xcor_spares.csv``       ``scripts/check_spares.py``     71,164      945a338840a53639a85a452711c5ce24fea1a12997c98a4b82a40ca74c45e8c2
``build/2v1/views/xcor.gds``        the flow's GDS merge            65,407,152  9df80ea83769c4596c123c76182d08760998ab6080ace0d809dd2c721ab0142b
``build/2v1/views/xcor.v``          ``flow/views.tcl``              5,769,406   c204d576e2f70d9e9538c8aace742dc6b7cac34f65ea1f9f13f626ce9105bb26
``build/2v1/views/xcor_slow.spef``  ``flow/views.tcl``              55,610,830  c19a55ffb5bacc8a15f93bea0f8c49fd275c67589e156e9a0d532a5cb6b166e1
``build/2v1/views/xcor_fast.spef``  ``flow/views.tcl``              55,610,877  cfe3c73b6c742252f4c8786f7b1b406e840e91e46a9d66a0e38a98c74b85ad5d
==================================  ==============================  ==========  ================================================================

You rebuild them with ``make signoff`` followed by ``make r21-spare-views``,
which prints the checksums of the views. The constraints are those of
release 2.0.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade of the block: a new implementation of the
release 1.1 RTL, closed at 833.33 ps at SS in the func, mbist and shift
modes, with the function, the throughput per clock, the latency in clocks,
the outline, the pins and the pin order of release 1.1. Its LEF and its pin
order table are byte for byte those of release 1.0 and 1.1. It is timed
with ``reg_clk`` up to 20 ps early or late against ``clk`` at the pins, and
it draws 91.4 mW on the workload at TT (release 1.0: 80.7 mW). The design
plan (section 1.2 GHz grade) and the integration notes (section Release 2.0)
give what differs for the chip. ``make signoff SIGNOFF_FLAGS=--release`` on
a clean checkout of commit df33e14, with an empty build folder that CI had
not touched, rebuilt the three releases and gave SIGNOFF PASS for each with
the release bars, and every own check of each final design passed (run
record 16). The checksums below are those of that run.

==================================  ==============================  ==========  ================================================================
File                                Written by                      Bytes       SHA-256
==================================  ==============================  ==========  ================================================================
``views/2.0/xcor.lef``              ``flow/views.tcl``              165,751     35f0e491e9d9215c3ead7e1ac32377319fd331b1cd5f1556e7c63cb24d946ee3
``views/2.0/xcor_slow.lib``         ``flow/views.tcl``              1,803,400   dee539b13e4343f86200403e7198581a4bed27c88068742926309a6b96dcba5c
``views/2.0/xcor_fast.lib``         ``flow/views.tcl``              1,789,400   6ee6a71e0bd7e0da09803264c10af096dddcdd2632081a776c4593d44413053d
``views/2.0/xcor_func.sdc``         ``flow/views.tcl``              363,977     02d6848891eb782a3172ed17c7bc9d1eb55387012d45a97aee469762b21e05c9
``views/2.0/xcor_mbist.sdc``        ``flow/views.tcl``              363,977     6382405054504c9d60384461c5c298601e07b96eb550187993df8e245bc47c8b
``views/2.0/xcor_shift.sdc``        ``flow/views.tcl``              362,414     24d098fc00d9238bc7b5f6933fdcf59e36f80a3026f4cddbc0fec95580eeb74d
``views/2.0/xcor_pins.csv``         ``scripts/pin_order.tcl``       36,578      589b13ce432d328f01f036c3fa4117f0b533d9653273e2e22dbf29a634e82ffe
``views/2.0/xcor_scan_chains.txt``  ``scripts/scan_chain_file.py``  454,522     86b62e971bb6529a2333fb0f4eb8fc85547b1644c6ea807544f960033542c4f0
``build/1g2/views/xcor.gds``        the flow's GDS merge            65,006,810  40dd85c37a025ad759737d7e7071e07d3555b529e24f9cea9e819609b82b3860
``build/1g2/views/xcor.v``          ``flow/views.tcl``              5,643,245   919f235b4a765c8fb6987191bac35a022ce9b9361be77b0267a8a9a404fa3fd8
``build/1g2/views/xcor_slow.spef``  ``flow/views.tcl``              55,495,596  fd6fd10691c73370b236d7f79c9e8927d5daf8298a94611f23d4b47a16da57e1
``build/1g2/views/xcor_fast.spef``  ``flow/views.tcl``              55,495,639  2525d6effa96828d28d77d878aaf60ff35d7277dd494de940af12e66a502bb67
==================================  ==============================  ==========  ================================================================

You rebuild them with ``make signoff`` followed by ``make
g2-handoff-views``, which prints the checksums. The constraints that the SDC
views come from are ``constraints/xcor_1g2_func.sdc``, ``xcor_1g2_mbist.sdc``
and ``xcor_1g2_shift.sdc``.

Release 1.1
-----------

Release 1.1 is a functional ECO on the routed layout of release 1.0, signed
off at commit e2f2e63. The ager now visits only while the map's release
queue is empty and none of its own visits is in flight, so a run of
retirements can no longer hold the inputs paused (interface specification,
Ager and Merge). The RTL of release 1.0 stays as released, and the change is
the patch ``eco/ager_quiet.patch``. The layout ECO adds 221 cells and removes
55, moves and resizes none, reroutes 476 nets and keeps the pins, pin order,
outline, placement and scan chains. ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of that commit, after CI in the same build folder, rebuilt
release 1.0 and the ECO and gave SIGNOFF PASS for both configurations, and
every own check of both final designs passed (run record 12).

The text views of release 1.1 are kept under ``views/1.1`` and compared with
a rebuild by the release 1.1 configuration. The LEF, the pin order table and
the scan chain file equal those of release 1.0. ``make
eco1-handoff-views`` prints the checksums below.

=====================================  ============  ================================================================
File                                   Bytes         SHA-256
=====================================  ============  ================================================================
``views/1.1/xcor.lef``                 165,751       35f0e491e9d9215c3ead7e1ac32377319fd331b1cd5f1556e7c63cb24d946ee3
``views/1.1/xcor_slow.lib``            1,799,892     df963713270f46c4a1c753ca443ddd0b1ae4f991dd7893298c5630f8d37a2b5e
``views/1.1/xcor_fast.lib``            1,815,651     ceab9ab7667af52b6511b6c2aa8386cb03875c179a190b17c88fa058c6fe931f
``views/1.1/xcor_func.sdc``            366,471       1c79671257e0cdf9bb36d308aea2516ca9ce107eb764289f3b18081ff3a9f7b7
``views/1.1/xcor_mbist.sdc``           366,471       7795b788d29c258dd27c6a00395afb38c6a8d6aca8bdab166ec67bb48ade1ea5
``views/1.1/xcor_shift.sdc``           364,908       98f25549b999097d40580c487a71bd59a32e113d2c511d7482c8ecb9a77c8973
``views/1.1/xcor_pins.csv``            36,578        589b13ce432d328f01f036c3fa4117f0b533d9653273e2e22dbf29a634e82ffe
``views/1.1/xcor_scan_chains.txt``     454,460       f8d104ebba4a1857ac7b3a01602c83d625652a46b3e1cb558e152021429687a8
``build/eco1/views/xcor.gds``          64,882,074    bdad9a68617c5c4e5fd16c4a1141ed41e210733a5c3f5cd70d136319f66287b2
``build/eco1/views/xcor.v``            5,541,902     1da06f57cc87988448c74b55975dc6b75a9d1400bb048912214b85c4f5e9e50d
``build/eco1/views/xcor_slow.spef``    54,544,995    f2c285575f770b4d68632586dee87056649f2575ae13b22da9b99bd123cef817
``build/eco1/views/xcor_fast.spef``    54,545,036    bd8992795912829f30552ed6f38042939c2360a7adea863a9fc24f502a124bc6
=====================================  ============  ================================================================

Open items of release 1.1: an ager free can still meet a descriptor's free
behind a held queue head, which costs up to 3 descriptors per 1,000 clocks
under a storm of stale exchanges; the ECO copies its cones whole; and two
mutants that change the bypass word only in the first clock of test mode
survive. The README lists every known weakness.

Release 1.0
-----------

Release 1.0 is the block at ``FORWARD_DEPTH`` 6 with the kept map entry, its
RTL frozen at commit 62b99b0 and signed off at commit 3c7bb36. ``make
signoff SIGNOFF_FLAGS=--release`` on a clean checkout of that commit, after CI
in the same build folder, rebuilt the block from the RTL to GDS and gave SIGNOFF
PASS with the release bars, and every own check of the final design passed
(run record 11). The block is 204.12 by 103.14 um, with 36,672 synthesized
cells and 16 macros, and closes at 1.0625 GHz in the func, mbist and shift
modes.

Deliverables
------------

The text views are kept in the repository. Each sign-off run rebuilds them
and compares them with these copies. The GDS, the netlist and the SPEF are
not kept, since the repository holds no layout, netlist or parasitics. You
rebuild them with ``make signoff`` followed by ``make handoff-views``, which
prints the checksums below. A rebuild from the release commit on a clean
checkout reproduced every checksum of this table (run record 11).

================================  ================================  ============  ================================================================
File                              Written by                        Bytes         SHA-256
================================  ================================  ============  ================================================================
``views/xcor.lef``                ``flow/views.tcl``                165,751       35f0e491e9d9215c3ead7e1ac32377319fd331b1cd5f1556e7c63cb24d946ee3
``views/xcor_slow.lib``           ``flow/views.tcl``                1,799,611     828247b34ce8a9385ce22019d5ff006c0ffae055dd12c6874e1a0d0ead03429e
``views/xcor_fast.lib``           ``flow/views.tcl``                1,815,401     eaaa8707b7d6c4bb5d1344fbdd51f734fb21a9eb0858ceaa2b747da39c7a43f7
``views/xcor_func.sdc``           ``flow/views.tcl``                364,401       275c0e5711ca31dc4f236689490ea2b757aed04462a7977c81a6d3b854950968
``views/xcor_mbist.sdc``          ``flow/views.tcl``                364,401       bc7a980002ff2dca864689c252307dc94afa1d673b9ecad4a7f5dde255502ade
``views/xcor_shift.sdc``          ``flow/views.tcl``                362,838       a9f43351c0a1f358f0bfa56e101a45e08f5ad529697a404a663e955ab980db13
``views/xcor_pins.csv``           ``scripts/pin_order.tcl``         36,578        589b13ce432d328f01f036c3fa4117f0b533d9653273e2e22dbf29a634e82ffe
``views/xcor_scan_chains.txt``    ``scripts/scan_chain_file.py``    454,460       f8d104ebba4a1857ac7b3a01602c83d625652a46b3e1cb558e152021429687a8
``build/views/xcor.gds``          the flow's GDS merge              64,591,554    b654e2758ab4fe53874be3774075b823a6d23cb67ee4d3dfa6a95d6361e5044d
``build/views/xcor.v``            ``flow/views.tcl``                5,519,701     fb8a5c632e96013be3e6ebcb61f375058f4d30b64685f3214cf51da02cb0efd1
``build/views/xcor_slow.spef``    ``flow/views.tcl``                54,335,877    641c8f208ab558f8b8251553b442e5eeb7555d7d6d22973ac16a122c386b4ab4
``build/views/xcor_fast.spef``    ``flow/views.tcl``                54,335,920    20c036a5a7451480c05a34c253cc19611bfc129af6a947b330096943ac5b7106
================================  ================================  ============  ================================================================

The GDS has its library and cell dates cleared (``scripts/gds_dates.py``),
so that a rebuild gives the same bytes. The macros' cells in it are empty,
since the memory model has no layout. The SDC views are written against the
extracted clock tree. The constraints that they come from are
``constraints/xcor_func.sdc``, ``xcor_mbist.sdc`` and ``xcor_shift.sdc``.

The rest of the hand-off is in the documents. The register map with the
memory test registers is in the interface specification, section
Registers. The memory test procedure, the per-macro fail bits, the pin
order, the scan chains and the assumptions on clocks, power and routing are
in the integration notes. The gate-level memory test of the routed netlist,
with every macro passing in 2,564 core clocks and each fault found in its own
macro, is run record 10.

Open items
----------

Nothing is pending in any of the sign-off configurations. Release 3.0
starts at 63.9% utilisation instead of the specified 53%, which its die
limit sets, and its BIST status pins hold the smallest margins of the
releases (setup +8.8 ps at SS, output hold +4.7 ps at FF). The README lists
every open weakness. The known weaknesses of
release 1.0 were, among others, the correlation limits of a passive tap, the
protocol models' shared-entry rule that the RTL does not have, the pause of
the inputs during a run of ager retirements, and the absence of an ATPG
pattern set. Release 1.1 mends the pause, and the models now credit the
owner as the RTL does.
