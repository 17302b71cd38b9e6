.. =============================================================================
.. top_closure.rst    Clock trunk, slew limit and scan ports of the top
.. =============================================================================

=========================================
Run Record: Top Closure
=========================================

1 Result
========

The signed-off top of top-route-9 rested on about 19,000 hold buffers and on
a late ECO database kept by make. Four causes were taken up before the clean
rebuild: a clock tree whose partition and register branches parted at the
clock pin, a slew limit that only the ECO stages set, scan ports far from
their chains, and a README figure without a run. Each change was tried on the
placed database of top-route-6 (``7_place.odb``, with the partition views of
bank-route-4) against a control run of the old tree on the same database,
with the same constraints and thread count. The trunk was taken. The runs are
listed below.

==============  ========================  =====================================
Run             Stage                     Content
==============  ========================  =====================================
tree-control    clock tree, global route  Tree builder from the clock pin, as
                                          in top-route-6, slew limit set
tree-trunk      clock tree, global route  Trunk to one tap per column, slew
                                          limit set
==============  ========================  =====================================

2 Clock Trunk
=============

The tree builder had put the eight partitions' clock pins on a tree of their
own, timed early by the partitions' latency, and all registers and clock
gates on another, and the two parted at the clock pin. A crossbar hop
launched in a partition and captured in the spine thus had almost the whole
insertion delay of about 740 ps at SS outside its common path on both sides,
and the 5% derates cost it about 70 ps. Each partition pin then took one to
four delay buffers, and hold repair at the tree stage inserted 8,817 buffers.

The new tree stage builds a trunk of BUFx12 cells from the clock pin up the
centre channel to the middle of the spine, and a balanced tree along the
spine to one tap in the middle of each partition column. The tree builder
makes a tree below each tap and each gated clock (``-clk_nets``). The column's
partitions hang on a buffer fed one stage above the tap. Given the partitions
on the tap itself, the tree builder clocked them 123 to 219 ps after the
registers' mean, so they were moved up. The taps then took five delay
buffers each to bring the partitions within 12 ps at SS. The query port's
region branches from the middle of the spine.

The figures before timing repair are listed below (tree stage, placement
parasitics, both runs on the same database).

==================================  ================  ================
Before repair                       tree-control      tree-trunk
==================================  ================  ================
Mean register arrival, SS / FF, ps  747.5 / 462.7     746.2 / 446.5
Worst setup, SS, ps                 -54.0             -30.2
Setup endpoints missed              105               44
Setup TNS, SS, ps                   -2,584            -681
Worst hold, SS / FF, ps             -114.3 / -87.8    -111.0 / -74.5
Hold endpoints missed               2,531             986
Hold TNS, ps                        -67,959           -20,198
Port register offsets, SS, ps       -24.9 to +45.6    -25.6 to +37.0
Port register delay buffers         653               274
Query region delay buffers          25                19
==================================  ================  ================

After the stage's own repair the figures are as follows.

==================================  ================  ================
Tree stage, repaired                tree-control      tree-trunk
==================================  ================  ================
Hold buffers inserted               8,817             2,619
Own cells                           43,190            36,518
Worst setup, SS, ps                 +20.6             +18.6
Worst hold, SS / FF, ps             -36.4 / -15.3     -27.5 / -11.0
Port register skew, SS / FF, ps     44.0 / 33.6       37.7 / 21.9
Partition offsets, SS, ps           -7.9 to +5.5      +2.3 to +4.6
Partition offsets, FF, ps           -2.8 to +14.7     +22.9 to +26.1
Stage time, 6 threads, s            2,578             1,253
==================================  ================  ================

The partitions come 23 to 26 ps late at FF, where the control run had them
within 15 ps. Their own tree scales from SS to FF by 0.63 and the top's
buffers by about 0.6, and the taps are balanced at SS. That costs hold on
paths from the top into a partition at FF, which the later stages repair.

3 Global Route
==============

Both runs stopped in global route's setup repair with a corrupt edge usage
of the router, at the same edge:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed.
   (433, 311) usage=65534 limit=3400

The control run stopped in the same way, so the tree is not the cause.
top-route-6 had run the same script without the slew limit in the
constraints. The repair ran inside incremental routing, where the router
updates each changed net at once. The stage now repairs as the stock flow
does: design repair, then legalisation and incremental routing of the
changed nets, then timing repair on global route parasitics outside
incremental routing, and legalisation and incremental routing again. Both
runs were repeated with that script.

The figures after global route and its repair are listed below.

==========================================  ==============  ==============
Global route, repaired                      tree-control    tree-trunk
==========================================  ==============  ==============
Setup before repair, SS, ps                 -644.7          -649.2
Slew and load repair buffers                547             579
Hold buffers inserted                       2,820           2,291
Hold buffers, tree stage and global route   11,637          4,910
Worst setup, SS, ps                         -40.5           -53.1
Worst group_ready path, SS, ps              -40.4           -32.1
Setup TNS, SS, ps                           -3,598.6        -2,143.5
Worst hold, SS / FF, ps                     +9.9 / +9.2     +10.3 / +9.5
Overflow                                    0               0
Stage time, 6 threads, s                    7,507           6,394
==========================================  ==============  ==============

The worst paths in both runs are scan inputs of ``u_bank_1`` from the south
centre pins of top-route-6's floorplan (``scan_in[4]`` to ``scan_in[6]``),
which section 5 moves, followed by paths from ``group_ready`` into the output
skid buffer. The trunk needed 58% fewer hold buffers over the two stages and
left 41% less negative slack, with the same hold slack. It was taken.

The clean rebuild rebuild-1 ran the same tree stage on its own placement
(commit ``c04df09``). It gave 3,151 hold buffers, setup +3.1 ps and hold
-26.9 / -12.3 ps at SS / FF before global route, port register skew of
37.3 ps at SS, and partitions 1.8 to 6.2 ps late at SS and 22.4 to 26.1 ps
at FF, in 902 s on 8 threads.

4 Slew Limit
============

The partitions' views carry no slew limit on their pins, and the top's
constraints set none, so placement, the tree and global route repaired
against no limit on partition inputs. The ECO stages set the library's
320 ps and found up to 813 pins over it. ``set_max_transition 320`` now stands
in both SDCs of the top, which every stage reads, and the ECO stages no
longer set it. At the tree stage of both runs design repair found 740 pins
over and inserted 1,403 buffers, which the old flow had left to global route
and the ECO. The limit is a data limit (no ``-clock_path``), so the clock slew
measured at sign-off stays that of the sign-off command.

5 Scan Ports and Chains
=======================

The worst paths at global route and in the ECO of top-route-5 were scan
inputs into ``u_bank_1`` and ``u_bank_4``, about 450 um from the scan ports at
the south centre channel.

The first fix put each partition's eight scan ports on M7 at the die edge
straight across the partition from its own scan pins, in the gaps of the M7
supply straps, so that the chains would cross the partition on M7, about
160 um. Global route of rebuild-1 at ``c04df09`` stopped on it:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.

Its congestion report lists 10,100 overflowing gcells (8,767 horizontal and
1,333 vertical), every one of them on the 64 chain nets, which ran sideways
over the partitions near the die edge. The M7 resource of the congestion
report, 1.29 million, is about the spine's and channels' share of the die,
so global routing has no M7 over the partitions in this flow. The ports now
lie at the die edge in the side channel next to each partition (between
columns 0 and 1 for the west partitions, between 2 and 3 for the east ones,
north for the north row and south for the south row), so that a chain runs
down that channel and along the spine, about 240 um, against up to 450 um
from the south centre. In rebuild-2 global routing then finished in 138 s
with no overflow, and setup before repair read -23.5 ps at SS against
-649.2 ps on top-route-6's placement (Run Record: Clean Rebuild). The top's
own four chains keep their ports at the south centre channel and
are stitched out from the spine's centre and back to it. The chain hops on
the scan stitch of top-route-6's database are listed below (Manhattan
distance between consecutive scan pins, from ``6_scan_stitch.odb``).

=====  ======================  ======================
Chain  Old order: first, last  New order: first, last
=====  ======================  ======================
32     522 um, 198 um          163 um, 208 um
33     286 um, 177 um          214 um, 239 um
34     274 um, 344 um          188 um, 199 um
35     255 um, 508 um          268 um, 273 um
=====  ======================  ======================

Every chain end now lies at least 158 um from the ports, which is the
height of the south partitions that the centre channel crosses. The total
length of the two west chains grew from 6.9 and 6.3 mm to 9.4 and 10.8 mm.
The outline check (``scripts/check_top_outline.py``) passes on the new
floorplan with all 400 signal pins on their planned edges, and fails on the
old one with 32 scan pins on the south edge.

6 Partition Budgets
===================

``make bank-budgets-report`` derives the partition's budgets from a placed
top and compares each measured figure, without the derivation's margin,
against the committed budgets. On top-route-6's placement 24 of 28 passed.
On rebuild-1's placement, with the new scan ports, 25 of 28 pass. The three
misses are listed below, and the scan inputs now keep 327 ps of their budget.

==============  ===========  =========  ========  ======  ===========
Ports           Kind         Committed  Measured  Left    Worst slot
==============  ===========  =========  ========  ======  ===========
load_credit     output max   455 ps     488.9 ps  -33.9   ``u_bank_7``
lane_query_*    input max    540 ps     559.1 ps  -19.1   ``u_bank_7``
rst_n           input max    470 ps     497.9 ps  -27.9   ``u_bank_3``
==============  ===========  =========  ========  ======  ===========

The committed budgets came from an earlier placed top, and the partition is
closed against them. A miss means the top's part of the path now takes longer
than the partition's budget allows, so the path holds only if the partition's
part has that much slack left. Flat timing of the routed design decides it.
It closed on top-route-9 (flat-7) and has still to run on rebuild-1.
Re-deriving the budgets would rebuild the partition.

7 Not Done
==========

The partition's own tree, 207 to 297 ps at SS in its views, was left as it
is. Narrowing it means a new partition tree and a partition rebuild with its
own sign-off run, and the trunk balances the top against the mean of that
tree. The figures of section 2 come from the tree stage with placement
parasitics on top-route-6's placement, not from a routed database.
