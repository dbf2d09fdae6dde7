.. ============================================================================
.. 017_eco_rebuild.rst: the ECO database of release 1.1 built again
.. ============================================================================

=====================================================
Run 017: the ECO database of release 1.1 built again
=====================================================

Commit 20e7a60 gave the ECO flow content digests of each step's inputs
and made the margin round name its leftover hold endpoints before any
edit. The new digests made every ECO step run again, so ``make
eco-flow`` rebuilt the ECO database on the frozen routed database of
run 011 (not rebuilt), with 8 threads, from the patched RTL's
synthesis to GDS, in 68.7 min. The ECO route stopped once with
DRT-1231 on u_s2_cache/fill_key_q[26]/SI, as in runs 013 and 016, and
its second attempt routed clean. The margin round again swapped 6 cells
to LVT, added 108 hold buffers, mended no endpoint by hand and routed
233 nets with no router marker.

The ECO synthesis netlist, the spliced database, the margin round's
routed database, and the final database and netlist have the same
content digests as those of run 016, which were signed off and
released as release 1.1. The final report with the port budgets of
the database's own tree (eco_timing_budgets.rpt) reads +15.9 ps of
setup at SS and +6.7 ps of hold at FF, with no endpoint under 10 ps of
setup or 6 ps of hold, as run 016's sign-off does. No sign-off ran on
this build, since its database equals run 016's.
