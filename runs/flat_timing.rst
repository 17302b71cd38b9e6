.. =============================================================================
.. flat_timing.rst    Flat timing runs across both levels
.. =============================================================================

===============================================
Run Record: Flat Timing of Both Levels
===============================================

1 Run
=====

``make flat-timing`` times the top's final netlist with the partition's
final netlist linked into all eight instances, the top's SPEF and the
partition's SPEF read into each instance by ``read_spef -path``, in one sta
session for each mode and corner. The run below (flat-1) read the final
netlists of top-route-2 (``TOP_ECO=0``) and bank-route-3, at commit
``4b05eb2``. Every loaded driver had parasitics in all four sessions.

The script was first seen to fail on a bad input: with ``FLAT_BANK_SPEF``
pointing at a missing file it stopped with "FAIL: missing
build/flow/pge_bank/missing.spef" and the target failed.

2 First run
===========

The four sessions of flat-1 gave the figures below. Crossing is the worst slack of a
path through a partition pin.

=====  ======  ==========  ========  ============  ============  ======
Mode   Corner  Setup       Hold      Crossing, S   Crossing, H   Result
=====  ======  ==========  ========  ============  ============  ======
func   SS      -138.0 ps   -18.7 ps  -138.0 ps     -7.7 ps       FAIL
func   FF      +85.2 ps    -29.5 ps  +88.9 ps      -22.4 ps      FAIL
shift  SS      +6,065 ps   +1.4 ps   +6,065 ps     +1.4 ps       PASS
shift  FF      +6,290 ps   -22.4 ps  +6,290 ps     -22.4 ps      FAIL
=====  ======  ==========  ========  ============  ============  ======

The worst setup paths run from partition chain ends to ``scan_out`` (-138.0
ps at ``scan_out[30]``, from ``u_bank_7``) and from ``ingest_data`` into the
ingest skid buffer's registers (-114.1 ps). The worst hold paths are the
top's own, into ``u_crossbar/rsp_data[1]``, which the top's final stage also
reports (-32.6 ps at FF), since this top had no ECO round. Seven of the
listed hold endpoints lie inside partitions.

3 Port reference and partition views
====================================

flat-1 read the top's SDC as it stands, so its port delays counted from the
register nearest the mean arrival of every register in the session,
partitions included. That register was clocked at 786 ps at SS, inside
``u_bank_3``, where the top's own registers had a mean of 691 ps. The script
now picks the reference from the top's registers alone, with a clock of its
own defined before the SDC, and hands it to the SDC, which uses it in place
of its own choice (commit ``f6bd2ec``).

A first session with the new reference (flat-2, func SS only, on the same
netlists as flat-1) read -221.0 ps at ``scan_out[30]``, against -48.1 ps at
the top's own sign-off. The difference lay in the partition's views, which
had been written without wire parasitics (Run Record: Partition Timing
Views). flat-1's reference, clocked late, had hidden it.

4 Third run
===========

flat-3 read the final netlists of top-route-3 (commit ``074a0b0``) and
bank-route-3, with the reference chosen as above
(``u_crossbar/lane_req_credit[7]``, 747.7 ps at SS, the mean of 7,363 top
registers). Every loaded driver had parasitics in all four sessions.

=====  ======  ==========  ========  ============  ============  ======
Mode   Corner  Setup       Hold      Crossing, S   Crossing, H   Result
=====  ======  ==========  ========  ============  ============  ======
func   SS      -15.0 ps    -5.5 ps   +9.0 ps       -5.5 ps       FAIL
func   FF      +89.9 ps    -1.7 ps   +197.3 ps     -1.7 ps       FAIL
shift  SS      +6,209 ps   -5.5 ps   +6,209 ps     -5.5 ps       FAIL
shift  FF      +9,430 ps   -1.7 ps   +9,447 ps     -1.7 ps       FAIL
=====  ======  ==========  ========  ============  ============  ======

The setup misses are port inputs: ``scan_in[32]`` into
``u_decoder/load_data[54]`` (-15.0 ps), ``query_data[5]`` (-12.2 ps) and
``ingest_data[62]`` (-12.2 ps). The top's final stage read -0.5 and +2.3 ps
on the first two. The hold misses run from the partitions' read registers
into ``u_crossbar/rsp_data`` (-5.5 ps at SS from ``u_bank_3``, -1.7 ps at FF
from ``u_bank_6``), where the top's final stage, timed through the views,
read at least +5.8 ps. Both differences are of the size that the partition's
view leaves out (its clock pin's load and the slew at its first clock
buffer), and neither was examined further in this run.

5 Fourth run
============

flat-4 read the final netlists of top-route-5 (commit ``3ff11d1``) and
bank-route-4. The reference was ``u_collector/g_lane[3].g_entry[1].stored[80]``
at SS, the mean of 7,363 top registers. Every loaded driver had parasitics
in all four sessions.

=====  ======  ==========  ========  ============  ============  ======
Mode   Corner  Setup       Hold      Crossing, S   Crossing, H   Result
=====  ======  ==========  ========  ============  ============  ======
func   SS      -44.6 ps    -21.6 ps  -44.6 ps      -21.6 ps      FAIL
func   FF      +134.6 ps   -8.2 ps   +146.8 ps     -8.2 ps       FAIL
shift  SS      +9,037 ps   -21.6 ps  +9,165 ps     -21.6 ps      FAIL
shift  FF      +6,347 ps   -8.2 ps   +6,347 ps     -8.2 ps       FAIL
=====  ======  ==========  ========  ============  ============  ======

Four setup paths miss, all scan inputs into partitions: ``scan_in[22]`` and
``scan_in[20]`` into ``u_bank_5`` (-44.6 and -42.4 ps), ``scan_in[16]`` into
``u_bank_4`` (-36.2 ps) and ``scan_in[5]`` into ``u_bank_1`` (-29.0 ps). The
next path has +3.9 ps. The top's chains to these pins double back through
the channels between partitions (up to 825 um through the buffers for 342
um of channel and spine), and the last top net of ``scan_in[22]``, on a
BUFx3 with 37 fF, gives the partition's input buffer ``scan_in_buffer_2`` a
slew that costs it 188 ps. The partition's view reads that pin 65 ps
better than the netlist does.

Every hold miss runs from a partition's output register into the crossbar,
``u_bank_5`` to ``u_crossbar/rsp_data[1]`` first (-21.6 ps at SS, total
-872.0 ps). The same path through the view, in an sta session on the top's
netlist and SPEF, reads +3.8 ps. The view's arc from the clock pin to
``bank_rsp_data[3]`` takes 422.1 ps, where the netlist takes 406.6 ps, and
the view's clock pin is reached 10.3 ps later, through the 17 fF load that
the view gives it. The view holds one delay for each arc, with the
partition's late derate already in it, and the top derates it early again,
so an output through the view comes about 5% of the partition's own delay
late. At FF the worst hold reads +2.8 ps at the top's final stage and -8.2
ps here; that path was not traced. The late ECO stage (Run Record: Top to
GDS and Sign-off, section 9) repairs both faults.

6 Fifth run
===========

flat-5 read the final netlists of top-route-6, the first build with the
late ECO stage (commit ``887550b``), and bank-route-4. Every loaded driver
had parasitics in all four sessions.

=====  ======  ==========  ========  ============  ============  ======
Mode   Corner  Setup       Hold      Crossing, S   Crossing, H   Result
=====  ======  ==========  ========  ============  ============  ======
func   SS      -3.0 ps     +1.2 ps   +30.5 ps      +1.2 ps       FAIL
func   FF      +135.4 ps   +3.4 ps   +250.9 ps     +3.4 ps       PASS
shift  SS      +9,037 ps   +7.9 ps   +9,162 ps     +7.9 ps       PASS
shift  FF      +6,451 ps   +3.4 ps   +6,451 ps     +3.4 ps       PASS
=====  ======  ==========  ========  ============  ============  ======

The one setup miss is ``scan_in[32]`` into ``u_decoder/load_data[54]``, a
top register, by 3.0 ps. Its chain of BUFx16f has single hops of 146, 121
and 121 ps, and the top's final stage read +0.3 ps on it. The rebuilt
chains into partitions keep at least +30.5 ps, and the crossing hold that
missed by 21.6 ps in flat-4 keeps +1.2 ps at SS and +3.4 ps at FF.

7 Sixth run
===========

flat-6 read the final netlists of top-route-8 (Run Record: Top to GDS and
Sign-off, section 12) and bank-route-4. Both slow sessions failed on two
loaded drivers without parasitics, ``clkbuf_leaf_129_clk_regs`` and
``clkbuf_leaf_133_clk_regs``, whose nets the late ECO had left without
wires. With those two nets unannotated, func SS read +9.8 ps of setup and
+1.6 ps of hold. Both fast sessions stopped at the script's own library
lookup (``no single SIMPLE RVT FF library``), since the kit has two such
libraries at FF; the script now takes the 2021 one that sign-off reads.
The fault in the layout is repaired by the final stage's stop on nets
without wires and by the late ECO's return to its earlier version.

=====  ======  ==========  ========  ============  ============  ======
Mode   Corner  Setup       Hold      Crossing, S   Crossing, H   Result
=====  ======  ==========  ========  ============  ============  ======
func   SS      +9.8 ps     +1.6 ps   +35.6 ps      +1.6 ps       FAIL
func   FF                                                        FAIL
shift  SS      +9,037 ps   +6.7 ps   +9,158 ps     +6.7 ps       FAIL
shift  FF                                                        FAIL
=====  ======  ==========  ========  ============  ============  ======

8 Seventh run
=============

flat-7 read the final netlists of top-route-9, built by make at commit
``26c706c``, and bank-route-4. Every loaded driver had parasitics, and
every session passed.

=====  ======  ==========  ========  ============  ============  ======
Mode   Corner  Setup       Hold      Crossing, S   Crossing, H   Result
=====  ======  ==========  ========  ============  ============  ======
func   SS      +5.8 ps     +1.2 ps   +30.4 ps      +1.2 ps       PASS
func   FF      +134.8 ps   +3.4 ps   +251.5 ps     +3.4 ps       PASS
shift  SS      +9,037 ps   +7.9 ps   +9,162 ps     +7.9 ps       PASS
shift  FF      +9,430 ps   +3.4 ps   +9,464 ps     +3.4 ps       PASS
=====  ======  ==========  ========  ============  ============  ======

The worst setup path is ``u_collector/count[1][7]`` into
``u_group_skid/out_data[69]``, at the 5.8 ps that the final stage read.
The final stage's SLVT swaps took ``scan_in[32]`` into
``u_decoder/load_data[54]``, which missed by 3.0 ps in flat-5, to +7.8 ps.
The worst hold at SS is the crossing from ``u_bank_5`` into
``u_collector/g_lane[5].g_entry[0].stored[124]``, at +1.2 ps as in flat-5.

9 Clean rebuild
===============

flat-8 is ``make flat-timing`` at commit ``5f1727b`` in the clean rebuild's
clone, with its reports written to a folder of their own, on the final
netlists of rebuild-4 (top) and rebuild-1 (partition). Every loaded driver
had parasitics, no electrical violation was reported, and every session
passed.

=====  ======  ==========  ========  ============  ============  ======
Mode   Corner  Setup       Hold      Crossing, S   Crossing, H   Result
=====  ======  ==========  ========  ============  ============  ======
func   SS      +16.9 ps    +27.4 ps  +112.8 ps     +27.4 ps      PASS
func   FF      +131.4 ps   +5.9 ps   +421.9 ps     +14.3 ps      PASS
shift  SS      +9,037 ps   +38.7 ps  +9,113 ps     +58.0 ps      PASS
shift  FF      +9,405 ps   +14.9 ps  +9,422 ps     +19.5 ps      PASS
=====  ======  ==========  ========  ============  ============  ======

The worst setup path runs from ``query_data[30]`` into
``query_pin_data[30]``, the query port's pin register. The worst hold at FF
is inside the crossbar, ``u_crossbar/rsp_data[0][99]`` into
``u_crossbar/g_lane_response[2].stored[99]``, and the worst crossing at SS
runs from ``u_bank_2``'s pooling into the collector at +27.4 ps. Against
flat-7, on the earlier flow's top, setup at func SS rose from +5.8 ps to
+16.9 ps and hold from +1.2 ps to +27.4 ps. The flow differs in several ways
(Run Record: Top Closure), and the share of each in these figures was not
measured. The same script runs again inside ``make signoff``.

10 Reset repair
===============

flat-9 is ``make flat-timing`` at commit ``a97ce06`` on the final netlists
of top-4, the top with the reset port registers (Run Record: Reset Entry at
the Ports), and bank-11. Every session passed with no unannotated driver.

=====  ======  ==========  ========  ============  ============  ======
Mode   Corner  Setup       Hold      Crossing, S   Crossing, H   Result
=====  ======  ==========  ========  ============  ============  ======
func   SS      +15.4 ps    +6.0 ps   +140.2 ps     +17.8 ps      PASS
func   FF      +118.9 ps   +7.0 ps   +396.6 ps     +12.5 ps      PASS
shift  SS      +9,029 ps   +27.4 ps  +9,140 ps     +66.5 ps      PASS
shift  FF      +9,406 ps   +7.7 ps   +9,442 ps     +19.3 ps      PASS
=====  ======  ==========  ========  ============  ============  ======

Hold at func SS and FF is 6.0 and 7.0 ps here, against +27.4 and +5.9 ps in
flat-8. The top's hold is now repaired by path class with smaller margins
(Run Record: Scan Hold Buffers), and how much of the change that explains
was not measured. top-4 failed its sign-off on slew, so these figures are
not those of a signed-off top.

11 Weak points
==============

The reference register that the script picks is the top register nearest
the mean at the session's one corner. The top's own sign-off picks the one
nearest at every corner, so the two can count port delays from different
registers, and the port paths above can differ by that register's offset
and derate alone. This was not measured.
