.. =============================================================================
.. partition_views.rst    Partition timing views without wire parasitics
.. =============================================================================

==================================================
Run Record: Partition Timing Views
==================================================

1 Finding
=========

The first flat timing run with the port reference taken from the top's own
registers (the test session of flat-2, func SS, on the final netlists of
top-route-2 and bank-route-3) read -221.0 ps at ``scan_out[30]``, against
-48.1 ps for the same path at the top's sign-off run (build/signoff/top_route2).
The two reports part at the partition's pin:

===============================  ==========  ==========
Arrival at SS, ``u_bank_7``      Top, view   Flat
===============================  ==========  ==========
Clock pin ``clk``                522.4 ps    543.1 ps
Output pin ``scan_out[2]``       806.2 ps    977.8 ps
Clock pin to output              283.8 ps    434.7 ps
===============================  ==========  ==========

A session of sta on the partition alone, with its final netlist, its SPEF
and the SDC that the views are written from, gave 416.2 ps from ``clk`` to
``scan_out[2]`` at SS, and its own ``write_timing_model`` gave an arc of
400.2 ps at the smallest load. The committed views gave 261.2 ps.

2 Cause
=======

flow/scripts/abstract.tcl extracted the routed partition and wrote the SPEF,
but never read it back. OpenROAD's ``extract_parasitics`` does not annotate
the timer, so ``write_timing_model`` ran with no wire parasitics. Every arc
lost the wires' share of the partition's clock tree and of its output paths.
The top's clock tree stage takes the partition's latency from the clock tree
path arcs of the same views, so the top balanced the partitions' pins against
a latency about 80 ps short, and the partitions' registers sat about 115 ps
after the top's own in flat timing.

3 Fix
=====

The script reads the SPEF back before it writes the views (commit
``f6bd2ec``). The new views, from the same routed partition (bank-route-3),
compare with the old ones as follows.

=====================================  ================  ================
SS view                                Without SPEF      With SPEF
=====================================  ================  ================
``clk`` pin capacitance                2.32 fF           16.86 fF
Clock tree path, min / max             124.4 / 217.4 ps  206.9 / 296.6 ps
``clk`` to ``scan_out[2]`` at 1.44 fF  261.2 ps          400.2 ps
Partition latency used by the top      170.9 ps          251.8 ps
=====================================  ================  ================

At FF the latency that the top uses went from 100.6 to 159.0 ps. The
partition's own sign-off does not read these views, so its SIGNOFF PASS
stands.

4 Effect on the top
===================

The top's clock tree stage of top-route-3 read the new views. The tree
builder put its register tree later to meet the longer latency: the mean
register arrival at SS went from 695.6 ps (top-route-2) to 813.6 ps, and the
partitions' pins still needed one to four delay buffers each to come within
13 ps of it. Every figure of the top from top-route-2 and earlier, and of
flat-1, rests on the old views.
