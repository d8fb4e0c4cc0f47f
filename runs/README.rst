Runs
====

Each row is a run that decided something. The records beside this file give
the paths, the cause and the fix.

========================  =============  ===========  ==========  ==========  ========  =====  ===========
Run                       Stage reached  WNS          TNS         Hold WNS    Overflow  DRC    Cell area
========================  =============  ===========  ==========  ==========  ========  =====  ===========
01 trial placement        placement      +39.3 ps     0           n/a         n/a       n/a    6,294 um2
02 IR drop                routed         n/a          n/a         n/a         0         n/a    n/a
03 routing                GDS            +23.7 ps     0           +12.4 ps    0         0      6,219 um2
04 first sign-off         sign-off       +30.1 ps     0           +10.4 ps    0         0      6,265 um2
05 clean checkout         sign-off       +30.1 ps     0           +10.4 ps    0         0      6,265 um2
========================  =============  ===========  ==========  ==========  ========  =====  ===========

``signoff.csv`` holds the figures of the last full sign-off run, written by
the sign-off command with ``--record``.
