.. =============================================================================
.. scan_hold.rst    Hold buffers on scan paths and their recovery
.. =============================================================================

=========================================
Run Record: Scan Hold Buffers
=========================================

1 Cause
=======

Release 1.0's routed engine holds 111,794 hold buffers in 497,370 cells.
Most of them sit on scan inputs, where one flop's output feeds the next
flop's scan input with no logic between. This record finds why each hop
needed them, from the databases of both levels, and records the fix.

The partition figures come from hold-ref, which is release 1.0's partition
flow (commit ``06fcb4e``, identical in its flow to ``4b49667``) run again in
a scratch clone to global route on 4 threads, with a copy of the tree
stage's database written before repair. Its global route gives the same
56,354 cells, 7,206.3 um² of cell area and 55.28% utilization as release
1.0's routed partition (bank-route-3), so it stands for release 1.0. The
hop figures are read by ``scripts/scan_hops.tcl`` with placement
parasitics, at both corners, and tabled by ``scripts/scan_hops.py``.

1.1 An unbuffered hop
---------------------

A hop whose two flops share a leaf net shares its whole clock path, so the
common path pessimism credit cancels the derates on it. Its hold slack is
then the launch flop's clock-to-output, derated by 0.95, less the capture
flop's SI hold requirement and the 8 ps of hold uncertainty.
``scripts/scan_hop_slack.py`` reads ``SDFHx1_ASAP7_75t_L`` at FF (the arc
without a condition, as STA uses it) and gives the slack below for the
clock slews and loads that the hops see (ps, fF).

===========  =====  ====  ========  =======  =======  =====
Clock slew   Load   Edge  Clk-QN    QN slew  SI hold  Slack
===========  =====  ====  ========  =======  =======  =====
10           1.0    rise  31.0      12.9     -2.8     24.2
10           1.0    fall  29.0      12.8     4.8      14.8
20           2.0    fall  34.5      17.7     6.7      18.1
40           1.0    rise  34.9      12.9     -1.1     26.2
40           1.0    fall  33.2      12.9     9.2      14.3
40           4.0    fall  42.8      26.6     6.5      26.1
===========  =====  ====  ========  =======  =======  =====

Falling data binds, and no hop of this kind holds less than 14.3 ps. The
measured hops agree: the 3,452 hops of hold-ref whose flops share a leaf net
hold 14.6 ps at worst and 19.4 ps at the median before any repair.

1.2 Partition hops
------------------

The table gives hold-ref's hops by their clock relation, before repair
(tree), after the tree stage's repair (CTS) and after global route (GRT). A
hop shares a gate when both flops lie below the same clock gate, or both in
the ungated tree, and lies on another gate otherwise. Slack is the worst of
both corners, and the columns count the hops below each margin.

======  ==========  =====  ======  ======  =====  =====  =====  =====  =======
Stage   Hops        Count  Worst   Median  < 0    < 8    < 15   < 25   Buffers
======  ==========  =====  ======  ======  =====  =====  =====  =====  =======
tree    same leaf   3,452  +14.6   +19.4   0      0      9      3,127  0
tree    same gate   2,707  -8.1    +16.0   25     168    1,089  2,552  0
tree    other gate  1,540  -38.5   +5.0    477    1,226  1,418  1,521  0
CTS     all         7,699  +13.8   +19.3   0      0      44     6,765  3,802
GRT     same leaf   3,452  +23.6   +31.4   0      0      0      72     3,116
GRT     same gate   2,707  +22.6   +29.1   0      0      0      180    3,237
GRT     other gate  1,540  +18.5   +28.6   0      0      0      157    4,148
======  ==========  =====  ======  ======  =====  =====  =====  =====  =======

The tree stage repaired hold to 15 ps and added 3,802 buffers to the hops
(5,510 hold buffers in all, for 3,254 endpoints). Global route repaired to
25 ps, found 7,153 endpoints under it and added 6,950 buffers, 6,699 of them
on hops. The routed partition then holds 10,505 buffers between a flop's
output and a scan input (the count of the stage report, which also follows
the scan input buffers), of 11,880 hold buffers and 56,354 cells.

1.3 Sample hops
---------------

Twelve hops were taken at the worst, lower quartile, median and upper
quartile of each relation in hold-ref's tree database, and their paths
written at FF. Launch and capture are the derated clock arrivals at the two
flops, common is the nominal delay of the clock path that both share, and
derate is the part of the 5% derates charged on the rest. The last columns
give the buffers that the hop held after the tree stage and after global
route.

=====================================  ======  =======  ======  ======  ======  =====  ===  ===
Capture flop                           Launch  Capture  Common  Derate  CRPR    Slack  CTS  GRT
=====================================  ======  =======  ======  ======  ======  =====  ===  ===
``u_lane/u_config/weights[676]``       168.1   192.6    173.6   0.7     -23.7   +14.6  1    1
``u_store/u_read/response_data[72]``   170.6   194.0    179.4   0.3     -23.4   +16.4  0    1
``u_lane/u_neighbours/memory[7][74]``  174.2   198.4    183.3   0.3     -24.2   +19.4  0    1
``u_lane/u_probe/lookups_issued[4]``   169.2   192.3    177.9   0.3     -23.0   +20.5  0    1
``u_lane/u_config/weights[1506]``      164.3   208.7    133.7   5.2     -18.5   -8.1   3    4
``u_lane/u_config/weights[1411]``      159.3   183.3    151.3   2.0     -21.5   +13.3  1    2
``u_lane/u_neighbours/memory[2][45]``  175.5   200.0    162.9   2.5     -20.8   +16.0  0    1
``u_lane/u_neighbours/memory[8][93]``  169.1   192.5    158.4   2.2     -20.4   +17.6  0    1
``u_lane/u_config/weights[1782]``      157.6   211.9    58.3    12.6    -7.4    -31.4  5    6
``u_lane/u_config/weights[1541]``      167.5   203.9    104.7   8.1     -13.8   -5.2   2    3
``u_store/u_load/...value[105]``       171.5   196.6    111.9   7.2     -14.6   +5.0   1    3
``u_lane/u_config/weights[1351]``      164.4   180.9    58.3    11.4    -7.4    +7.3   1    2
=====================================  ======  =======  ======  ======  ======  =====  ===  ===

The first four share a leaf net, the next four a clock gate, and the last
four lie on different gates. The worst, ``weights[1782]``, is launched
below row 1's clock gate at 157.6 ps and captured below row 14's, one split
leaf buffer deeper, at 211.9 ps. The two paths part after the clock pin's
net, so 12.6 ps of derate fall on them.

1.4 Contributors
----------------

1. **Chain order.** Confirmed. The chains were stitched by location before
   the tree, in strips that cross leaf nets and clock gate groups. Of
   hold-ref's 7,699 hops, 1,540 lie on different gates and 2,707 on
   different leaves of one gate. The first group holds +5.0 ps at the
   median and -38.5 ps at worst before repair, 477 of them below zero, and
   it took 4,148 of the 10,501 hop buffers.
2. **One margin for every endpoint.** Confirmed. Every hop is padded to the
   stage's margin, 15 ps at the tree stage and 25 ps at global route, which
   lies above the 14.3 to 20 ps that a hop on one leaf holds unbuffered.
   At global route, 6,765 of the 7,699 hops were under 25 ps, and the 3,452
   hops on one leaf, none of which was ever below 14 ps, took 3,116
   buffers. The top's crossing registers are the same fault (section 4).
3. **The partition's tree.** In hold-ref the scan flops' clock arrives
   between 163.7 and 209.2 ps at FF (the midpoint of early and late), and
   the builder added 784 dummy loads to balance it. The spread costs a hop
   only where its flops lie on different branches, which is contributor 1,
   so it is a cause through the chain order and not on its own. The tree
   was left as built (section 2.4).
4. **No hold cells.** Confirmed at the tree stage, not taken. With the
   ``HB1xp67`` to ``HB4xp67`` hold cells freed for hold repair only
   (hold-hb, section 2.3), the same 709 functional endpoints took 782
   buffers instead of 1,790. At global route the saving shrank to 1,222
   cells and 47 um² (0.7% of cell area), with one congestion marker.

2 Fix
=====

2.1 Chain order
---------------

The tree stage restitches the chains once the tree and the SRAM clocks are
built and before repair (``flow/scripts/scan_order.tcl``, Specification,
section 8). A depth-first walk of the tree from the clock pin lists every
scan flop. Below each net the branches are taken from the latest arrival at
FF to the earliest and the net's own flops last, in a nearest-neighbour walk,
so that a hop between two branches launches from the later one. The list is
cut into four equal chains, which go to the scan ports in west-to-east order.
The placement stitch stays, so that CI's floorplan check and the scan flush
keep tracing the chains on the placed and final databases.

The walk keeps 6,632 of 7,699 hops on one leaf net and 20 on different
gates, and its scan wire comes to 29.7 mm (Manhattan, longest hop 137 um).

2.2 Margins by class
--------------------

Hold repair runs twice at each stage. Every endpoint but the scan hops on
one leaf net is repaired first, to the stage's margin (15 ps at the tree
stage, 25 ps at global route), with those hops left out by a hold false path
that is removed afterwards. Those margins keep their reasons from release
1.0: global route's estimate left 10 ps at FF that read 1 ps once extracted,
and flat timing reads hold inside a partition 4 to 6 ps lower than the block
alone. The hops on one leaf are then repaired to 8 ps, below the 14.3 ps of
an unbuffered hop, so that such a hop takes no buffer, and above the 4 to 6
ps that flat timing costs.

hold-2 first gave every scan input the 8 ps margin. Its extracted hold at
FF was +1.6 ps, on a hop between two leaves of weight row gates
(``weights[989]`` to ``weights[997]``, launch at 169.6 ps, capture at 232.7
ps, one hold buffer). Compared hop by hop, global route's estimate
(``scripts/scan_hops.tcl`` with HOPS_ROUTE=1) against extraction, the hops
on one leaf lost 0.7 ps at the median and 8.0 ps at worst, and none held
less than 13.7 ps once extracted. The 1,067 hops between leaves lost 0.5 ps
at the median, 10.4 ps at the 99th percentile and 23.3 ps at worst, the
largest losses on the split leaves of the weight rows, whose launch arrival
read 12 to 26 ps earlier once extracted. Those hops move as much as
functional paths do, so from hold-3 on they take the stage's margin, and
only the hops on one leaf keep the 8 ps.

2.3 Hold cells
--------------

hold-hb is hold-1 (section 3) with the four ``HB*xp67`` cells freed for the
hold repair passes only. It saved 1,008 buffers at the tree stage but only
1,222 cells and 47 um² at global route, where its first repair round ended
with RSZ-0064 (margin not met) and the route kept one congestion marker.
The saving does not justify a cell class that the platform bars and that
no routed run has used, so the hold cells stay barred.

2.4 Partition tree
------------------

The partition's tree was not changed. With the chains on the tree, its
arrival spread no longer reaches the scan hops, and no plan to narrow it
was tried, since each would cost a routed partition and its sign-off.

2.5 Outline
-----------

hold-1 ran the new order and margins on release 1.0's outline and read
52.40% at global route, at the edge of the specification's 54% within 2
points. The outline was made 153.63 um high (569 rows) for 54%, and hold-2
read 53.92% at global route on it. The die is 160.056 x 153.630 um (24,589
um², goal 23,400 to 26,900).

3 Results
=========

The partition's runs at global route are listed below. hold-1 and hold-hb
ran the flow of commit ``9a6bc20`` on release 1.0's outline, and hold-2 ran
commit ``1d642e3``.

===========================  ========  ========  ========  ========
Figure                       hold-ref  hold-1    hold-hb   hold-2
===========================  ========  ========  ========  ========
Die height, um               158.22    158.22    158.22    153.63
Cells                        56,354    46,537    45,315    46,430
Buffers named ``hold``       11,880    1,610     690       1,687
Buffers on scan inputs       10,505    69        78        55
Cell area, um²               7,206.3   6,494.7   6,447.8   6,483.0
Utilization                  55.28%    52.40%    52.21%    53.92%
Setup, SS                    +15.0     +11.6     +9.8      +13.7
Hold, FF                     +25.0     +9.3      +8.2      +8.2
Congestion markers           0         0         1         0
Wall time, s                 2,299     436       465       362
===========================  ========  ========  ========  ========

hold-2's hops before repair and at global route are below.

======  ==========  =====  ======  ======  =====  =====  =====  =======
Stage   Hops        Count  Worst   Median  < 0    < 8    < 15   Buffers
======  ==========  =====  ======  ======  =====  =====  =====  =======
tree    same leaf   6,632  +14.4   +19.4   0      0      15     0
tree    same gate   1,047  -3.3    +19.9   4      10     124    0
tree    other gate  20     -13.3   +29.4   1      2      5      0
GRT     same leaf   6,632  +14.4   +19.3   0      0      16     0
GRT     same gate   1,047  +8.1    +19.8   0      0      123    34
GRT     other gate  20     +9.1    +31.2   0      0      3      17
======  ==========  =====  ======  ======  =====  =====  =====  =======

hold-2 was routed on 8 threads (2,216 s, 0 violations after the last
iteration) and extracted with +42.1 ps of setup at SS and +1.6 ps of hold at
FF. The sign-off command's whole run of its database (its own output folder,
6 jobs) passed 27 checks and failed two:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 235 s
           fail slew/func/SS: 20 pins over; worst u_lane/u_mac/_14965_/A 0.3296 ns (at most 0.32)
   FAIL  record       13 of 17 items passed, 0 s
           fail wire_length_um: 2.9921e+05, recorded as 2.8683e+05 (within 5.74e+03)

The 20 pins are loads of one net, driven by a placement buffer (``BUFx3``,
``u_lane/u_mac/place3702``) some 50 um east of its 26 loads. The record
check compares with release 1.0's figures, which this flow is meant to
change. Its power read 44.867 mW at TT against release 1.0's 44.945 mW.

4 Second Pass
=============

hold-3 reruns the partition from its tree stage with three changes: the
scan hops between leaves take the stage's hold margin (section 2.2), global
route repairs slew and load once more after its timing rounds, and the port
budgets are derived again (section 5). It ran commit ``90ab871``. At global
route it gave the figures below against hold-2's.

===========================  ========  ========
Figure                       hold-2    hold-3
===========================  ========  ========
Cells                        46,430    47,288
Buffers named ``hold``       1,687     2,563
Buffers on scan inputs       55        938
Cell area, um²               6,483.0   6,548.1
Utilization                  53.92%    54.20%
Setup, SS                    +13.7     +13.8
Hold, FF                     +8.2      +13.7
Wall time, s                 362       627
===========================  ========  ========

The 1,067 hops between leaves took 934 buffers, and the hops on one leaf
none. The buffers on scan inputs stay below the target of 980 for a
partition, a tenth of the 9,786 scan input hold buffers counted for release
1.0. This record's own count on hold-ref is 10,505, since it takes every
buffer of any origin between a flop and a scan input.

5 Budgets
=========

The partition's committed budgets of release 1.0 came from an earlier placed
top. On release 1.1's top placed with hold-2's views, ``make
bank-budgets-report`` passed 25 of 28 of them (load credit output 480.6 ps
against 455, lane query input 564.5 against 540, reset input 481.8 against
470). The same top placed with the abstract of hold-2's placed database
passed 27 of 28.

The budgets were derived once more, by ``make bank-budgets`` on the top
placed with hold-2's views. Between the two placed tops, seven classes moved
the wrong way: the query input maximum by 67.0 ps, scan input maximum 44.6,
reset input maximum 29.0, lane response input maximum 13.7, query output
maximum 6.1 and lane request output maximum 2.3, and the load input minimum
by 10.2 ps. The change from the abstract of a placed partition to the views
of a routed one is larger than any change of views that follows, so each of
these classes is widened by its drift, rounded up to the ps, on top of the
derivation's margins of 60 ps (maxima) and 40 ps (minima). The budgets are
listed in the specification, section 11. The query inputs, whose budget
moved most, go straight to pin registers that held 328 ps of slack under the
old budget.

hold-3 was closed against them. On the top placed with hold-3's views
(commit ``90ab871``), ``make bank-budgets-report`` passes 28 of 28. Each
class keeps the margin below over the worst of the eight slots, as measured
without the derivation's margins.

==========================  ============  ============
Class                       Maximum, ps   Minimum, ps
==========================  ============  ============
Load input                  53.3          52.9
Load credit output          59.2          41.3
Query input                 145.7         32.4
Query credit output         69.8          39.1
Row credit input            42.4          38.8
Row output                  86.3          42.7
Reset input                 85.3          48.0
Scan input                  108.1         44.4
Scan output                 62.4          45.0
Lane request credit input   64.5          40.5
Lane request output         41.1          40.6
Lane response input         95.9          40.7
Bank request input          62.8          49.5
Bank response output        59.1          42.6
==========================  ============  ============

hold-3 was routed on 8 threads (2,892 s, beside the top's runs) with no
violation left, and extracted with +38.5 ps of setup at SS and +13.3 ps of
hold at FF. Its worst hold is now a hop on one leaf. Extracted, the hops on
one leaf hold +13.3 ps at worst and those between leaves +20.1 ps, and every
endpoint but the scan inputs +14.9 ps at FF.

The routed partition is drawn in pge_bank_routed.png beside this record
(``scripts/layout_png.py`` on hold-3's final database): the five SRAMs dark
along the north edge, the lane's units in colour below them and the store in
blue, with fill in light grey.

The sign-off command's whole run of hold-3's database (its own output
folder, 6 jobs, 1,251 s) passed 28 checks. The record check failed, since it
compares with release 1.0's recorded figures, which this release changes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 140 s
   PASS  slack        36 of 36 items passed, 143 s
   PASS  drc          3 of 3 items passed, 1240 s
   FAIL  record       13 of 17 items passed, 0 s
           fail cell_area_um2: 6548.1, recorded as 7206.3 (within 144)
           fail die_area_um2: 24589, recorded as 25324 (within 506)
   SIGNOFF FAIL pge_bank (not signed off): 28 passed; failed: record

Its figures against release 1.0's partition (rebuild-1, rebuild-5) are
listed below.

===========================  ===========  ===========
Figure                       Release 1.0  hold-3
===========================  ===========  ===========
Routed cells                 56,354       47,288
Hold buffers                 11,880       2,563
Buffers on scan inputs       10,505       938
Cell area, um²               7,206.3      6,548.1
Die area, um²                25,324       24,589
Utilization                  55.28%       54.20%
Wire length, um              286,830      299,860
Setup, SS                    +37.3 ps     +38.5 ps
Hold, SS                     +35.5 ps     +33.0 ps
Hold, TT                     +25.0 ps     +22.3 ps
Hold, FF                     +13.6 ps     +13.3 ps
Power at TT, workload        44.945 mW    44.870 mW
IR drop                      0.313%       0.318%
Clock slew at TT             25.7 ps      22.3 ps
Port skew at SS              15.2 ps      14.2 ps
===========================  ===========  ===========

Power hardly moves, since 27.9 mW of it is in the SRAMs and 6.8 mW in the
clock, and the hold buffers that went were small loads on nets that toggle
only as often as their flops.

The own checks of ``make signoff`` that read the partition alone were run by
hand on hold-3's final database and pass: the scan flush of its four chains
(1,925 or 1,926 flops, ``scripts/scan_flush.sh`` with the final stage), the
SLVT share (120 of 47,288 cells, 0.25%) and the routed floorplan check (12 of
12, 54.2%).

A second DRC draw on hold-3's GDS (``signoff run --only drc --seed 7``, its
own output folder, 692 s) passed as well:

.. code-block:: text

   note: the deck ran on 55 of the die's 272 windows; --seed draws others
   note: 26554 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 692 s

hold-3 ran at commit ``90ab871``. Commit ``0cf3806`` later changed how
``scan_order.tcl`` traces the placed chains before it restitches them, for
the top's chains, which hold repair buffers on shared nets. The partition's
placed chains hold none, so its result is unchanged, but the file's new
content changes the partition's stage stamps from the tree stage on, and a
rebuild reruns those stages.

6 Top
=====

topj is a judging run of the top at commit ``c2cc979`` in a clone of its
own, with hold-2's routed views, from floorplan through the ECO stage. It
judges the top's changes and is not the release run, since hold-3 changed
the views.

6.1 Chain order
---------------

The tree stage wrote its database before the restitch, and
``scripts/scan_hops.tcl`` read both, with placement parasitics.

=========  ==========  =====  ======  ======  =====  =====  =====  =======
Order      Hops        Count  Worst   Median  < 0    < 8    < 15   Buffers
=========  ==========  =====  ======  ======  =====  =====  =====  =======
placement  same leaf   1,468  +15.0   +19.4   0      0      0      0
placement  same gate   1,790  -40.6   +15.8   100    145    730    1
placement  other gate  4,101  -82.9   +8.2    572    1,930  3,564  5
tree       same leaf   6,341  +15.1   +18.3   0      0      0      0
tree       same gate   941    +5.2    +16.9   0      1      227    6
tree       other gate  77     +4.7    +19.5   0      4      29     10
=========  ==========  =====  ======  ======  =====  =====  =====  =======

The tree rows are after the stage's repair. The walk keeps 6,341 of the
top's 7,359 hops on one leaf, against 1,468 in the placement order, whose
4,101 hops between clock gates held down to -82.9 ps. The four chains hold
1,840 or 1,841 flops, and their scan wire comes to 26.3 mm with a longest
hop of 527 um, where a chain passes from one column's tree to the next.

6.2 Clock pin
-------------

With the trunk's stages taken out of the register tree roots, the tree stage
found 4 roots and put 6 delay buffers in front of each, and none between the
clock pin and the trunk. The stage's report gives a mean register arrival
of 661.6 ps at SS, against 750.8 ps in release 1.0's rebuild-2, and the
partitions arrive within -4.7 to +0.4 ps of it at SS.

6.3 Global route
----------------

topj's global route took 3,670 s and ended without overflow, after 27 extra
iterations. Its figures against release 1.0's routed top (rebuild-4) are
below, with placement parasitics for the hops.

===========================  ===========  ===========
Figure                       Release 1.0  topj, GRT
===========================  ===========  ===========
Own cells                    46,538       35,666
Buffers named ``hold``       11,866       944
Buffers on scan hops         10,129       38
Cell area, um²               6,637        5,813
Setup, SS                    +15.1 ps     -27.6 ps
Hold, SS                     +28.3 ps     +15.1 ps
Hold, FF                     +5.9 ps      +10.0 ps
===========================  ===========  ===========

Release 1.0's figures are those of its final stage (its 10,129 scan input
hold buffers as counted for release 1.0), so the table compares a finished
top with one at global route. topj's worst setup is the group
port's ready path into the output skid buffer's registers, which sit behind
a clock gate some 80 ps ahead of the reference register at SS. The ECO stage
delays such gates, as it did in release 1.0.

The top built with hold-3's views in the main build (top-1, commit
``0cf3806`` to global route) gave +20.6 ps of setup at SS after its tree
stage and +6.2 ps at global route, with hold +11.8 / +9.6 ps at SS / FF, no
overflow, 36,013 own cells, 1,095 buffers named ``hold`` and 49 buffers on
scan hops. Its tree stage put 6 delay buffers at each of the 4 register tree
roots and none at the clock pin, and reports a mean register arrival of
664.4 ps at SS.

6.4 ECO
-------

topj's detailed route took 2,014 s with no violation left. Extracted at the
ECO stage's start, the routed top read +19.9 ps of setup at SS and +8.9 /
-3.2 ps of hold at SS / FF, with 62 slew and load misses.

The ECO stage's first two runs stopped in the crossing pass. The first
stopped on a Tcl expression with an unmatched bracket in the list of the
top's start points. The second repaired the crossing paths (106 endpoints
below 15 ps with the extra uncertainty, 149 hold buffers) and then ended
without a message in ``unset_path_exceptions``, which was removing a hold
false path from 7,578 start points to the 17,216 inputs of the crossing
registers. The same removal ended a scratch session in the same way. The
pass now leaves out the scan inputs and the crossing registers' inputs that
no partition reaches, 20,275 pins, by one false path to them, whose removal
a scratch session on topj's routed database took without fault.

In the third run the crossing pass found 106 endpoints below its margin and
added 149 hold buffers, where rebuild-3's pass, with the uncertainty on
every check of those registers, added 5,864. The functional pass then found
268 endpoints below 15 ps and added 276, and the pass of the scan hops on
one leaf found none below 8 ps.

.. code-block:: text

   Crossing registers: 4304, hold 13.1 0.1 ps
   Crossing paths with 10 ps more hold uncertainty: hold 35.1 17.5 ps
   [INFO RSZ-0032] Inserted 149 hold buffers.
   Crossing paths repaired: hold 13.1 0.1 ps
   [INFO RSZ-0032] Inserted 276 hold buffers.
   [INFO RSZ-0033] No hold violations found.

After the repair the stage read +19.9 ps of setup at SS and +18.4 / +13.7 ps
of hold at SS / FF on the extracted wires, with one slew or load miss left,
and routed every signal wire again in 2,630 s to 0 violations. Its database
holds 36,231 own cells, 1,239 buffers named ``hold`` and 311 buffers on scan
hops, against release 1.0's 10,129 scan input hold buffers in the top. The
stages after the ECO (late ECO, patch, final) have not run on topj, and its
extracted timing after the ECO's routing was not read.

7 Partition Rebuilt
===================

The partition was built again from its synthesis on a new machine (bank-11,
commit ``7af4b3a``, 4 threads and 8 for detailed routing). Its flow differs
from hold-3's by the chain trace of ``0cf3806``, which the tree stage's
restitch uses, and its result is not hold-3's: the restitch left other
chains, and global route ended its loop with +8.0 ps of hold at FF where
hold-3 had +13.7 ps. The sign-off command's whole run of it (its own folder,
6 jobs, at commit ``0345d37``) passed 28 checks and failed the record check
only, on the same four figures as hold-3's. Detailed routing took 4,774 s,
since the CI run and other jobs shared the cores with it.

A second whole run on the same database, at commit ``54132a2`` with
``--record`` and 5 jobs (``make signoff-bank``), gave SIGNOFF PASS with 28
checks in 2,034 s and wrote the partition's 15 figures to runs/signoff.csv
(the top's rows there are still release 1.0's).

.. code-block:: text

   PASS  bench        15 of 15 items passed, 605 s
   PASS  mutants      2 of 2 items passed, 2034 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pge_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================  ===========  ===========  ===========
Figure                       Release 1.0  hold-3       bank-11
===========================  ===========  ===========  ===========
Cells                        56,354       47,288       47,259
Hold buffers                 11,880       2,563        2,573
Buffers on scan inputs       10,505       938          914
Cell area, um²               7,206.3      6,548.1      6,547.7
Utilization, routed          55.28%       54.20%       54.19%
Setup at SS, ps              +37.3        +38.5        +28.9
Hold at SS / TT / FF, ps     +35.5 /      +33.0 /      +32.6 /
                             +25.0 /      +22.3 /      +20.2 /
                             +13.6        +13.3        +7.7
Power at TT, mW              44.945       44.870       44.996
IR drop                      0.313%       0.318%       0.316%
Port skew, ps                             14.2         20.0
Clock slew at TT, ps         25.7         22.3         23.0
===========================  ===========  ===========  ===========

The own checks on its final database passed: scan flush of the four chains,
SLVT share 0.34% (161 of 47,259 cells) and the routed floorplan check, 12
of 12. Hold at FF keeps 7.7 ps, above the 4 to 6 ps that flat timing has
been seen to take from a block, and flat timing has not yet measured it.

8 Not Run
=========

- The top with the partition's views was built again with the reset repair
  and signed off as release 1.1 (Run Record: Reset Entry at the Ports,
  section 4).
- The partition's tree spread was not narrowed (section 2.4), and no flat
  timing has measured the 4 to 6 ps that the hold margins allow for.
