.. ============================================================================
.. 015_clean_checkout.rst: make signoff from a clean checkout
.. ============================================================================

==================================================
Run 015: make signoff from a clean checkout
==================================================

1 What ran
==========

A fresh clone of commit cebcdf2 was made on this machine, with build/
linked to an empty folder, and ``make signoff SIGNOFF_FLAGS=--record``
ran in it with 8 threads. It rebuilt every level to GDS: the frozen
block from synthesis (``make final``), the ECO on that database
(``make eco-flow``), then the own checks of both, the hand-off views of
both and ``signoff run --record`` for ptw_top and ptw_top_eco. It ran
from 06:18 to 09:49 UTC (3 h 31 min), and make ended with status 0.
``signoff run --release`` of each configuration then ran in the same
clone, each with an --out folder of its own. The clone held no changed
file after the runs, so the record written to runs/signoff.csv equals
the committed one.

2 Results
=========

===========================  ======================================  ======================================
Run                          ptw_top                                 ptw_top_eco
===========================  ======================================  ======================================
``signoff run --record``     SIGNOFF PASS: 28 passed                 SIGNOFF PASS: 29 passed
``signoff run --release``    SIGNOFF PASS: 29 passed, record 18      SIGNOFF PASS: 30 passed, record 20
                             of 18, rebuilt views 4 of 4             of 20, rebuilt views 4 of 4
own checks                   scan shift, SLVT share, clock skew at   the same, chains of 1,050 and 1,051
                             SS and FF, floorplan: all pass          flops
setup at SS, hold at FF      +15.9 ps, +1.3 ps                       +1.8 ps, +1.3 ps
===========================  ======================================  ======================================

The lock check is not applicable in the clone, which has no lock folder
beside it. ``signoff lock`` in the project's own checkout passed on
the same day (2 of 2 locked files unchanged). The run's figures equal
those of run 014, and the databases equal those of runs 011 and 013: the
placed, routed and final frozen databases and the final ECO database
have the same content digests as the earlier builds. Only the GDS files
differ in their digest, since a stream carries its date. The ECO route
stopped once with DRT-1231 on u_s2_cache/fill_key_q[26]/SI, as in run
013, and its second attempt routed clean.

3 What stays open
=================

The weaknesses of the release stand as in the README. The
integration notes (section 2.5) list the endpoints that pass with less
than 6 ps of hold at FF or 10 ps of setup at SS.
