.. =============================================================================
.. spec.rst    Design, floorplan and clocking of the engine
.. =============================================================================

=========================================
Point Grouping Engine: Specification
=========================================

1 Design
========

The point grouping engine groups the points of one lidar frame around query
points. For each query it takes the first K points, in a fixed walk order,
that lie within the configured radius, applies a shared 16 x 15 INT8 layer to
each of them, and max-pools the results into one row of 16 channels. A frame
holds up to 8,192 points in eight banks. Each bank sits in a hardened
partition together with one lane, which serves the queries given to it, and
the lanes reach all banks through an 8 x 8 crossbar in the top level. The
ports and the behaviour seen at them are given in Point Grouping Engine:
Interface.

The design has the two levels listed below. The cells are each level's own
standard cells, and the runs and the reasons for the differences are given in
section 1.1.

=========  ============  ======  ================  =============  ==============  ======================
Level      Module        Copies  Cells, plan       Synthesized    Routed          Macros in each copy
=========  ============  ======  ================  =============  ==============  ======================
partition  ``pge_bank``  8       26,000            42,489         56,354          4 ``fakeram_256x128``,
                                                   (rebuild-1)    (bank-route-3)  1 ``fakeram_256x64``
top        ``pge_top``   1       17,000 to 20,000  27,314         46,538          8 ``pge_bank``
                                                   (rebuild-1)    (rebuild-4)
=========  ============  ======  ================  =============  ==============  ======================

The plan's estimates were low at both levels. The routed engine holds 497,370
cells and 40 SRAMs, against the planned 225,000 cells (section 1.1).

The partition contains the bank store (bucket table, 1,024 point records, load
logic and read port) and the lane (probe, neighbour FIFO, MAC array with its
weights, pooling). Nothing in it depends on its bank number, so one netlist
without parameters serves all eight slots, ``u_bank_0`` to ``u_bank_7``. The
top contains the skid buffers of the ingest and output ports, the query port's
pin registers, the decoder with load steering, the dispatcher, the crossbar
and the collector.

The engine runs on one clock, ``clk``, at 1.0 GHz, with one synchronous reset,
``rst_n``. The crossbar is a fixed-latency pipeline that serves each lane in
order and has no retry. The MAC array's size is ``MACS_PER_LANE`` in
``pge_pkg``, which is 8, arranged as 8 output channels by 1 input (``OUT_PAR``
by ``IN_PAR``). Of the divisors of 240 from 8 to 24, it comes nearest the
planned 26,000 cells. ORFS synthesized the partition to 42,494 cells at 8,
48,077 at 16 and 53,356 at 24 (Run Record: Partition Size, MAC Count and
Outline, section 2).

1.1 Sizes
---------

Cells are counted as in the flow's stage reports, as the standard cells of a
level's own netlist without SRAMs, tap cells and fill. The synthesis report of
the partition also counts the five SRAMs, which gives the 42,494 cells above.
Every count in this section comes from a report or database of the run named
and is not an estimate.

The partition's synthesis is that of the clean rebuild from commit ``c04df09``
(rebuild-1). Its placed and global-route databases are identical to those of
bank-route-4, and the routed figures of each unit are taken from the final
database of bank-route-4. That database holds the same 56,354 cells as the
signed-off bank-route-3, and in bank-route-4 detailed routing and the final
stage add no cell. The databases of rebuild-1 after global route were not
counted. The outline of section 5.1 was derived from an earlier run,
bank-place-3, which placed 41,636 cells.

The top's synthesis is that of rebuild-1. Its netlist has the same 27,314
cells and 7,363 flops as that of the earlier top-route-4, with the same
instance names and masters. The top was placed and its clock tree built in
rebuild-2, routed through global route, detailed routing, the ECO and the
late ECO in rebuild-3, and taken through the patch and final stages in
rebuild-4 (Run Record: Clean Rebuild). The final database of rebuild-4 is
therefore the routed form of the synthesized top below.

A unit's synthesized cells are those of its RTL instance in the hierarchical
synthesis report. The weights are told apart from the rest of
``u_lane/u_config`` in the netlist, as the registers of the 16 weight rows
with their clock gates and the cells that serve only them, and the crossbar is
split by its register groups in the same way. In a routed database, a buffer
added by the flow is counted with the unit whose registers it drives, through
other such buffers, or with the unit whose logic it drives where it reaches no
register. Where it drives neither, it is counted with the unit that drives it.
A buffer that reaches the registers of several units goes with the unit that
has most of them. Buffers that run from a port or a partition to a port or a
partition, touching no synthesized cell of the top, are listed as
pass-through wires. In rebuild-4 all 223 of them are on scan chains between
the ports and the partitions. The query port's clock branch and the delay
buffers on the clock pins of port registers (291 cells in rebuild-4) are
counted with the unit whose registers they clock, and the rest of the clock
network is listed as the clock tree.

The partition's units are listed below, with synthesized cells and flops from
rebuild-1 and routed cells and hold buffers from bank-route-4. The plan
estimated only the whole partition, 26,000 cells with 5,500 flops, so no unit
has a planned figure of its own.

===================  ===========================  ===========  =====  ======  ============
Unit                 Instance                     Synthesized  Flops  Routed  Hold buffers
===================  ===========================  ===========  =====  ======  ============
Pin registers        ``pge_bank``, own cells      698          344    3,283   1,749
SRAM port select     ``u_store``, own cells       39           0      526     148
Load logic           ``u_store/u_load``           835          121    990     307
Load FIFO            ``u_store/u_load/u_fifo``    1,429        526    2,657   1,277
Read port            ``u_store/u_read``           685          150    829     154
Lane control         ``u_lane``, own cells        253          49     290     53
Probe                ``u_lane/u_probe``           6,041        1,117  6,843   1,145
Neighbour FIFO       ``u_lane/u_neighbours``      10,018       1,933  11,466  2,081
MAC array            ``u_lane/u_mac``             9,987        387    9,840   362
Weights              ``u_lane/u_config``, rows    3,989        1,920  8,027   3,836
Lane configuration   ``u_lane/u_config``, rest    784          145    829     158
Pooling              ``u_lane/u_pool``            7,731        1,011  8,653   1,221
Clock tree                                                            2,121
Total                                             42,489       7,703  56,354  12,491
Plan                                              26,000       5,500
===================  ===========================  ===========  =====  ======  ============

The synthesized partition is 63% over the plan, which assumed 16 MACs, and
most of the excess is in the lane. The lane holds two arrays of 1,920 bits in
flops, the neighbour FIFO of 16 entries of 120 bits (the 15 signed bytes of a
neighbour) and the 16 x 15 INT8 weights. With the FIFO's write enables and
its 16-to-1 read multiplexer they take 14,007 cells and 3,853 flops, a third
of the partition's cells and more than two thirds of the plan's flops. The
MAC array and pooling are mostly arithmetic, 17,718 cells from 1,398 flops.
Pooling holds 320 flops of running maxima and 320 of their copy besides the
requantizing multiply. The probe's lookup table of 27 entries of 21 bits
takes 567 flops and 2,185 cells of the probe's 6,041. Every partition input
and output is registered at the pins (344 flops), and the load FIFO holds
four beats of 130 bits, one for each load credit.

The top's units are listed below, with synthesized cells and flops from
rebuild-1 and routed cells and hold buffers from rebuild-4. The plan
estimated only the whole top, 17,000 cells, or about 20,000 with the
repeaters of its long wires.

========================  ====================================  ===========  =====  ======  ============
Unit                      Instance                              Synthesized  Flops  Routed  Hold buffers
========================  ====================================  ===========  =====  ======  ============
Ingest skid buffer        ``u_ingest_skid``                     984          263    2,438   1,081
Decoder                   ``u_decoder``                         1,083        224    1,163   153
Load taps                 ``g_load_tap``, valids, credits       1,093        536    2,602   231
Query pin registers       ``query_pin_*``, ``query_ready``      95           46     550     332
Dispatcher                ``u_dispatcher``                      606          186    1,416   380
Crossbar queues           ``u_crossbar``, ``g_queue``           1,098        832    3,172   1,751
Crossbar bank requests    ``u_crossbar``, ``g_bank_request``    1,941        192    2,170   59
Crossbar responses        ``u_crossbar``, ``rsp_data``,         10,808       2,248  14,589  2,457
                          ``g_lane_response``, ``return_bank``
Crossbar control          ``u_crossbar``, rest                  1,569        153    1,432   70
Collector                 ``u_collector``                       6,916        2,384  13,206  5,162
Output skid buffer        ``u_group_skid``                      1,095        293    1,766   153
Reset and drain flag      ``u_reset``, ``engine_idle``          26           6      80      28
Pass-through wires        Between ports and partitions                              223     9
Tie cells                 Constant partition inputs                                 72
Clock tree                                                                          1,659
Total                                                           27,314       7,363  46,538  11,866
Plan                                                            17,000
========================  ====================================  ===========  =====  ======  ============

The synthesized top is 61% over the plan's 17,000 cells. The plan counted
registers, multiplexers and repeaters for about 3,300 long wires, while the
top holds 7,363 flops. The crossbar's response path alone has 2,248 of them,
a response input register and a lane response register of 130 bits for each
bank and each lane and the shift registers of the response selects. With its
eight 8-to-1 response multiplexers of 130 bits it takes 10,808 cells, two
fifths of the top. The collector holds two rows of 145 bits for each lane
(2,320 flops), the crossbar queues four requests for each lane (832 flops),
the two skid buffers 556 flops and the load taps a beat of 130 bits for each
column.

Both levels grow from synthesis to the routed database as listed below. The
partition's figures come from rebuild-1 up to global route and from
bank-route-4 after it, and the top's from rebuild-1's synthesis and rebuild-4's
final database.

=================================  =========  =======
Cells                              Partition  Top
=================================  =========  =======
Synthesized                        42,489     27,314
Removed before placement           -3,283     -3,338
Repair and port buffers            +2,536     +8,965
Tie cells                                     +72
Clock tree                         +2,121     +1,659
Hold buffers                       +12,491    +11,866
Routed                             56,354     46,538
Hold buffers on scan inputs        9,786      10,129
=================================  =========  =======

The flow removes the synthesis buffers before placement, and the repair that
follows puts fewer back in the partition and more in the top. The partition
grows by 33% and the top by 70%, mostly through hold buffers. The partition's
were added at the clock tree stage (5,510) and at global route (6,981). The
top's were added at the clock tree stage of rebuild-2 (2,932), and at global
route (3,064), in the ECO (5,864) and in the late ECO (6) of rebuild-3. The
patch and final stages of rebuild-4 add none. Each figure is the number of
hold buffers that a stage's database holds beyond the one before it. The
global route stage's log reports only 32 for its repair, against the 3,064
that its database adds. More than three quarters of the hold buffers at both
levels sit on scan inputs, where a flop feeds the next flop of its chain
without logic between them. In the partition the weights take 3,836, two for
each register, and the neighbour FIFO 2,081. Another 1,113 delay the
partition's inputs into their pin registers. In the top the collector and the
crossbar's responses take 7,619 and the crossbar queues 1,751. The partition's
clock tree has 2,121 cells, and 784 of them are load cells that balance it.
The top's has 1,659, of which 564 are load cells.

The scan swap adds no cell, but it replaces every ``DFFHQNx1`` with an
``SDFHx1``, which is 0.073 um² larger. This raises the partition's cell area
from 5,424 um² to 5,985 um² (rebuild-1), and the top's by about 537 um² over
its 7,363 flops. The routed partition has 7,206 um² of cells (bank-route-4),
20% more than its scan netlist.

The 142 hold buffers in front of SRAM pins (bank-route-4) were inserted
against the SRAMs' typical-only view with its 10% derate (section 11). Whether
that number holds at SS and FF is therefore an estimate. No other count
depends on that view.

The engine's totals are listed below, as eight partitions and the top's own
cells, with 40 SRAMs at every stage. The placed count is below the
synthesized one because the synthesis buffers are removed before placement.

================  =======  =============  =============  ==============
Cells             Plan     Synthesized    Placed         Routed
================  =======  =============  =============  ==============
Partition         26,000   42,489         41,656         56,354
                           (rebuild-1)    (rebuild-1)    (bank-route-3)
Eight partitions  208,000  339,912        333,248        450,832
Top, own cells    17,000   27,314         31,884         46,538
                           (rebuild-1)    (rebuild-2)    (rebuild-4)
Engine            225,000  367,226        365,132        497,370
SRAMs             40       40             40             40
================  =======  =============  =============  ==============

The plan gave the engine about 225,000 placed cells. At synthesis the engine
is 63% over it, and the eight partitions carry 131,912 of the 142,226 cells
in excess, so the partition's size decides the engine's. The routed engine
holds 2.21 times the planned cells. Of its 497,370 cells, 111,794 (22%) are
hold buffers, and 88,417 of those sit on scan inputs.

The figures above are release 1.0's. Release 1.1 orders the chains along the
clock tree and repairs hold by path class (sections 8 and 11), and its totals
are listed below (partition bank-12, top top-6, both routed, which the
release run release-1.1 built again as bank-13 and top-7 with the same
figures).

================  =======  =============  ============  ==================
Cells             Plan     Routed         Hold buffers  Buffers on scan
                                                        hops
================  =======  =============  ============  ==================
Partition         26,000   47,259         2,573         910
Eight partitions  208,000  378,072        20,584        7,280
Top, own cells    17,000   37,073         1,590         398
Engine            225,000  415,145        22,174        7,678
================  =======  =============  ============  ==================

The routed engine of release 1.1 holds 1.85 times the planned cells, and 5%
of its cells are hold buffers, against 22% in release 1.0.

2 Operation
===========

2.1 Phases and load
-------------------

The engine is EMPTY after reset, in LOAD while a frame is stored and in QUERY
while queries run against it. A frame start enters LOAD and clears the eight
bucket tables. A frame end enters QUERY once all banks have returned the
credits of the beats before it, or EMPTY when its no-queries bit is set. A
FRAME or CONFIG beat that arrives in QUERY waits until the query with the last
flag is accepted and the engine holds no query, neighbour or row. Loads and
queries therefore never overlap, so a bank is not read while it is written,
and weights do not change under a running query.

The decoder hashes each voxel key with the frame's seed into a bank, a row and
a tag. The hash is a bijection on 24 bits, and face neighbours never share a
bank. A VOXEL beat and the POINT beats after it go to that bank over the load
bus, with four credits for each bank, and the bank writes the voxel's entry
into a free way of its bucket row when the voxel is closed. The phase, storage
and overflow rules are given in Point Grouping Engine: Interface, sections 2
to 4.

2.2 Query
---------

The query port registers ``query_valid``, ``query_data`` and ``query_ready``
at its pins, and the dispatcher takes the query from those registers one cycle
later into a buffer of two entries. It gives each query to the next lane, in
round-robin order, that has a free slot. Each lane holds two queries, so that
the walk of the next query overlaps the MAC work of the current one. The probe
walks the 27 voxels around the query's voxel nearest first (Interface, section
5.2). Bucket lookups run ahead of the point reads, up to the whole walk, and
their results wait in order in a small table, so the reads of a voxel do not
wait for its lookup. Accepted points enter a neighbour FIFO of 16 entries.
Point reads in flight are limited to its free entries, so no accepted point is
lost, and lookups take no entry. The increment of the accepted count, the
compare with K and the gate on the next issue are done in one cycle, to avoid
issuing reads that would only be discarded. Responses return to a lane in
issue order, so the group is the first K accepted points in walk order under
any crossbar traffic.

2.3 MAC and pooling
-------------------

Each accepted point gives 15 signed bytes, the three saturated offsets and the
12 features. The MAC array forms the 240 products of a neighbour in
240/``MACS_PER_LANE`` cycles into 20-bit accumulators. A channel sums 15
products of at most 2^14 in magnitude, which stays below 2^18, so 20 bits hold
it exactly. Pooling keeps the largest accumulator of each channel, and each
channel is requantized once when the query ends. This equals pooling
requantized values, because with an unsigned scale the requantization keeps
the order of its inputs. The arithmetic and the row of 145 bits are given in
Interface, sections 5.4 and 6. The collector holds two rows for each lane,
and each lane holds two row credits. It passes rows on in round-robin order
over the lanes, each lane's in the order of its queries, so rows do not leave
in completion order (Interface, section 10.3).

3 Memory Path
=============

A lane reads through the crossbar with 32-bit requests, each a bucket lookup
or a point read, and 130-bit responses. The eight register stages from the
lane's request register to its input register are placed as given in Point
Grouping Engine: Interface, section 8. The hops between them are listed below
with the longest wire of each in the top, estimated from the outlines.

======  =====================  =====================  ===========  =============================
Cycles  From                   To                     Wire         Logic on the way
======  =====================  =====================  ===========  =============================
0 to 1  Lane request, pins i   Crossbar queue         305 um       None
1 to 2  Crossbar queue         Bank request           Local        Arbiter and request mux
2 to 3  Bank request           Bank input, pins j     305 um       None
3 to 4  Bank input, pins j     SRAM address           Partition j  Address and enable select
4 to 5  SRAM output            Bank response, pins j  Partition j  Lookup compare, macro select
5 to 6  Bank response, pins j  Response input         305 um       None
6 to 7  Response input         Lane response          Local        Response mux
7 to 8  Lane response          Lane input, pins i     305 um       None
======  =====================  =====================  ===========  =============================

For an outer column the farthest crossbar pin lies about 255 um from the spine
centre along the spine and 50 um across it, so the longest hop is about
305 um. Buffered on M4 and M6 it takes about 345 ps at SS (estimate), which
leaves about 625 ps of the 970 ps after setup uncertainty for clock-to-output,
setup and derates. In the first placed top (top-place-3, on the earlier
146 um partition) these hops passed with 469 ps of slack or more. The two hops
inside partition j run between its pins and the macros, whose address pins
sit near their top and read data pins near their bottom. They are timed with
the macros' typical-only view (218 ps from clock to data, 50 ps setup and
hold) and a 10% derate, so their slack is an estimate.

All banks have the same latency of eight cycles without contention, which is
the specification's limit. A lane reaches its own bank through the crossbar
like the other seven, with no bypass. Each bank's path has the same stages at
the same places, and the longest hop fits in one cycle, so no column needs an
extra stage. The response mux takes its select from the grant of cycle 2
through a fixed shift register. Under contention a request waits in its lane's
queue while another lane holds its bank, or behind an older request of its own
lane. A queue entry is freed at its grant and its credit returns over the
credit register and the partition's pin register to the lane's counter, so a
credit is away for five cycles and a lane issues at most four requests in any
five cycles (Interface, section 10.4). A lane needs 0.07 to 0.13 requests per
cycle (section 4), so the four entries do not limit throughput.

4 Throughput
============

A lane retires one neighbour every 240/``MACS_PER_LANE`` cycles whenever its
neighbour FIFO holds one, which is 30 cycles at 8 MACs. With two to four
requests per neighbour, lookups included, a lane then makes 0.07 to 0.13
requests per cycle.

A dense query reads mostly its own voxel and the six face voxels, where most
points are accepted. An 8 x 8 crossbar with in-order queues saturates near
0.62 requests per cycle for each lane with random banks, because a request at
the head of a queue blocks the ones behind it. Eight lanes at 8 MACs load it
to about a fifth of that. A bank serves one request per cycle, so when all
lanes read the same bank each lane gets at most 0.125 requests per cycle and
slows down. The hotbank run measured at least 0.798 point reads per cycle at
the hot bank, with lookups left out of the count (bench_m8).

The specification's goal is a sustained rate within 5% of
240/``MACS_PER_LANE`` cycles per neighbour. The workload run measures
``lane_cycles_per_neighbor`` x ``macs_per_lane`` / 240, which must be at most
1.05. It gives 30.995 cycles per neighbour at 8 MACs, a ratio of 1.033
(bench_m8). The fallback of a crossbar queue per bank, with a reorder buffer
in the lane, is therefore not needed.

5 Floorplan
===========

5.1 Partition outline
---------------------

The specification's utilization for the partition is 54%, within 2 points,
counted on the routed database as standard cells (taps and buffers included,
fill and decap excluded) and macros over the core. Cell area grows by 8 to 24%
from the scan netlist to the routed database, through the clock tree, timing
repair and the hold buffers at the macro inputs.

The plan derived an outline of 146 x 141 um from 5,500 scan flops and 20,500
other cells. That estimate was low, and the first placement filled 65.3% of
the planned core (bank-place-1, 16 MACs). Release 1.0's outline was derived
again from the placed partition at 8 MACs with a growth to routing of 15%,
and its routed partition read 55.28% (bank-route-3), with 10,505 hold buffers
on scan inputs. Release 1.1 orders the chains along the clock tree and gives
the scan inputs their own hold margin (section 8 and Run Record: Scan Hold
Buffers), which takes most of those buffers out, so its outline is derived
from the first global route with that flow. The areas are listed below.

===================================  =========  ============
Item                                 Area, um²  Source
===================================  =========  ============
4 ``fakeram_256x128``, 16.72 x 84.0  5,618
1 ``fakeram_256x64``, 16.72 x 42.0   702
41,624 placed cells, 7,703 flops     5,938      hold-2
Taps                                 94         hold-2
Growth to global route, 9.2%         545        hold-2
Total                                12,897
===================================  =========  ============

At 54% this needs 23,883 um² of core. The width is set by the row of five
macros of 16.72 um along the north edge and three logic columns of 24.77 um,
which give a core 157.90 um wide. A column carries about 400 vertical wires
(the read data of two macros, the shared write data and the address), which
take about a third of its M3 and M5 tracks. The core is 151.47 um high, the
next whole row above the need, and holds 23,917 um². Of its height, 84 um
hold the macros and 67.5 um the lane band and the keep-out below them. The
die is 160.056 x 153.630 um, an aspect of 1.04 against the specification's
1.5.

The partition reads 53.92% at global route (hold-2), with 9.2% more cell
area than at placement.

5.2 Partition pins and macros
-----------------------------

All signal pins sit on the crossbar edge, which is south in R0, on M5 with M3
where needed. From west to east in R0 the pins are load, query, row, clock,
reset and scan, and then the crossbar group in the east half, which faces the
die centre in all eight slots (section 5.3). The pins are counted below.

===============  ===================================================  =====
Group            Ports                                                Pins
===============  ===================================================  =====
Load             ``load_*``                                           132
Query            ``lane_query_*``                                     46
Row              ``lane_row_*``                                       147
Clock, reset     ``clk``, ``rst_n``                                   2
Scan             ``scan_en``, ``scan_in``, ``scan_out``               9
Crossbar         ``lane_req_*``, ``lane_rsp_*``, ``bank_req_*``,      329
                 ``bank_rsp_*``
Total                                                                 665
===============  ===================================================  =====

M5 has a pitch of 48 nm, so the edge holds about 3,330 tracks, and each half
uses about one track in five.

The five macros stand upright along the north edge, with their pins on the
west edge in R0, on M4. The four point macros are paired face to face, one in
MY and one in R0, across two logic columns, and the bucket macro faces a
third. The columns hold the macro select, the write data and the hold buffers
of the macro inputs, which need about 50 ps of hold at every corner. The band
of about 72 um below the macros holds the lane (probe, neighbour FIFO, MAC
array, weights) and the bank's input and response registers next to the pins.

The partition routes on M1 to M6. Its grid has rails on M1 and M2, straps on
M5 and M6, and M5 straps over the macros to reach their M4 supply pins. Its
``VDD`` and ``VSS`` pins are on M6.

5.3 Top
-------

The top is two rows of four partitions facing a horizontal spine, which holds
all of the top's own logic. The die is 4 x 160.06 + 3 x 10 = 670.2 um wide and
2 x 158.22 + 100 = 416.4 um high. Rounded up to whole sites and rows, with two
M5 pitches more in width so that the mirrored partitions sit on their pin
tracks, it is 670.4 x 416.6 um, an aspect of 1.61 against the specification's
1.6:1. The slots are listed below as the top's floorplan places them.

====================  ===============  ===========  ===========================
Instance              Row, column      Orientation  Lower left, um
====================  ===============  ===========  ===========================
``u_bank_0``, ``_1``  north, 0 and 1   R0           (0, 258.22), (170.06, 258.22)
``u_bank_2``, ``_3``  north, 2 and 3   MY           (340.13, 258.22),
                                                    (510.19, 258.22)
``u_bank_4``, ``_5``  south, 0 and 1   MX           (0, 0), (170.06, 0)
``u_bank_6``, ``_7``  south, 2 and 3   R180         (340.13, 0), (510.19, 0)
====================  ===============  ===========  ===========================

The orientations turn each partition's pin edge toward the spine and its
crossbar half toward the die centre. The channels between the partitions of a
row are 10 um wide, within the specification's 12 um, and hold only wires and
repeaters. The centre channels carry the 46 wires of the query port and the 11
of the clock, reset, scan enable and the top's own chains, against about 200
M5 tracks in 10 um.

The spine holds, from west to east, the ingest skid buffer, the decoder and
the root of the load bus, a tap on the load, query and row buses for each
column, the dispatcher and the crossbar at the centre, and the collector with
the output skid buffer. Its height is set by the wires that run along it,
counted below where they reach the centre from one side.

======================================================  ===========
Wires                                                   Count
======================================================  ===========
Crossbar groups of four partitions, 4 x 329             1,316
Rows of four lanes, with valids and credits, 4 x 147    588
Load bus to the far columns, with valids and credits    about 140
Query bus, with valids and credits                      about 50
Total                                                   about 2,100
======================================================  ===========

M4 and M6, at pitches of 48 nm and 64 nm, give about 2,080 and 1,560 tracks in
100 um, about 3,600 in all. The wires take under 60% of them, and M2 stays
with the cells. The top's cells fill under a tenth of the spine (estimate), so
the spine is sized by its tracks. The top routes on M1 to M7 and reaches over
the partitions only on M7, which is vertical, although global routing in the
flow finds no M7 capacity there (Run Record: Top Closure, section 5). M8
and M9 carry power.

The ingest port is on the west edge of the spine and the output port on its
east edge. The clock, reset, scan enable and the ports of the top's own four
chains are on the south edge at the centre channel. The eight ports of each
partition's chains are at the die edge in the side channel next to it, the
north edge for ``u_bank_0`` to ``u_bank_3`` and the south edge for the
others, between columns 0 and 1 for the west partitions and between columns 2
and 3 for the east ones. Their wires run down that channel and along the
spine, about 240 um, where from the south centre they ran up to 450 um (Run
Record: Top Closure). Global routing has no M7 over the partitions, so the
ports cannot cross them. The query port is on the north edge at the centre channel, and its
46 pin registers are placed in a region at the north edge of that channel,
beside the pins. The plan's skid buffer where the channel meets the spine
missed the port's budget by 112.9 ps (top-place-3, Run Record: Query Port at
the Placed Top), so the channel wire now runs from the pin registers to the
dispatcher in a cycle of its own.

6 Clock
=======

The engine has one clock, ``clk``, at 1.0 GHz at SS (0.63 V, 100 C). In the
shift mode the same port runs at 100 MHz. Only the rising edge is used. The
clock enters on the south edge at the centre channel.

The top's clock is distributed by a trunk that the tree stage builds from the
floorplan, in BUFx12 stages at most 70 um apart. From the pin it runs up the
centre channel to the middle of the spine in four stages, and from there
along the spine in a balanced tree, three stages to each half and two more to
a tap in each of the four partition columns. Every register and clock gate of
a column hangs on its tap, under a tree that the tree builder makes for that
tap and for each gated clock. The column's two partitions take their clock
from a buffer fed one stage above the tap, so that a crossbar hop's launch
and capture share the trunk down to that column and part only for the last
300 ps or so. The query port's region takes a branch of its own from the
middle of the spine up the centre channel, two BUFx12 stages to a leaf
buffer in the region. The trunk and the trees below it, the clock tree of
section 1.1, hold 1,659 cells in rebuild-4.

Each partition's pin must lead the top's registers by the partition's own
insertion delay, taken from its Liberty view (the mean of the early and late
clock tree path, 251.8 ps at SS and 159.0 ps at FF), so that the registers at
both ends of a hop see the same arrival. The tree stage pads the taps, which
feed the registers only, with delay buffers until no partition arrives more
than 12 ps late at SS, and delays the fence branch and any early port
register the same way. In rebuild-2 this took five BUFx2 in front of each
tap, 19 on the fence branch and 269 on port registers. The stage also took
the clock pin's own net for the root of a register tree, so five more BUFx2
stand between the pin and the first trunk stage. They delay the partitions
and the registers alike and leave the offsets unchanged.

The tree stage's report of rebuild-2, with placement parasitics, gives a mean
clock arrival at the top's registers of 750.8 ps at SS and 448.8 ps at FF.
The partitions arrive 1.4 to 6.2 ps late at SS and 22.2 to 25.9 ps late at
FF, because the taps are balanced at SS and the partition's own tree speeds
up less from SS to FF than the top's buffers. The later stages repair the
hold that this costs on paths into the partitions (Run Record: Top Closure,
section 2).

The tree builder alone had parted the partitions' tree from the registers'
tree at the clock pin, so that nearly the whole insertion delay of about
740 ps at SS was outside the common path of a hop and its 5% derate cost
hop paths on both sides. On the same placement the trunk needed 2,619 hold
buffers at the tree stage against 8,817 (Run Record: Top Closure).

Port budgets count from the mean clock arrival at the registers, not from the
``clk`` pin, which is signoff's rule. The insertion delay of the top's tree is
therefore not charged to the ports. The registers on port paths must lie close
to that mean arrival, and signoff checks their skew at every corner.

7 Reset
=======

``rst_n`` is synchronous and active low, and must be held low for at least
16 cycles. It is registered at the centre channel and again for each column in
the spine, where the top's own logic takes it, then at each partition's pins
and once more inside the partition. Column c feeds ``u_bank_c`` and
``u_bank_c+4``. The rules seen at the ports are given in Point Grouping
Engine: Interface, section 9.

The reset travels like the other long signals, with one stage from the pin to
the columns, up to about 255 um away, and one from each column to its
partitions. In the partition the pin register follows the rule for all inputs,
and the second stage gives its buffer tree a full cycle.

The last stage asserts four cycles after ``rst_n`` falls. Registers that are
not reset, such as the data of the memory path, are emptied while their valids
are held clear, which takes up to eight cycles. The minimum of 16 cycles
covers these twelve with a margin of four.

The port registers (``in_ready`` and ``out_valid`` of both skid buffers, and
``query_ready``) also clear on ``rst_n`` taken from its pin, so the ports close
at the first edge that samples it low, two cycles before the reset register
reaches them. That path has the reset input's budget of 500 ps and runs to
the west, north and east edges. The ports stay closed until every partition
has left reset, since the partitions leave it two cycles after the top, and a
beat taken in that gap would reach a bank still in reset and be lost with its
credit. Reset does not clear the SRAMs, because their contents are unused
until a frame start has cleared the bucket tables.

8 Test
======

Test uses full scan. Scan flops (``SDFHx1``) are swapped in after floorplan by
the project's script, and the chains are stitched by location after global
placement, so that the placed database already holds chains within their
limits. The top's own chains have their ports south of the centre channel.
Its flops are split at the die's middle into a west and an east half and each
half by height into a lower and an upper pair of bands, and a chain walks out
along one band of its pair and back along the other in 10 um columns.

Once the clock tree is built, the tree stage of each level restitches its
chains along the tree (``flow/scripts/scan_order.tcl``). A depth-first walk
from the clock pin lists every scan flop. Below each net the branches are
taken from the latest clock arrival at FF to the earliest, and the net's own
flops come last in a nearest-neighbour walk, so that the flops of one leaf
net stay together and a hop between two branches launches from the later
one. The list is cut into equal chains, which take the level's scan ports in
west-to-east order. A hop whose flops share a leaf net shares its whole
clock path and holds at least 14.3 ps at FF without a buffer (Run Record:
Scan Hold Buffers, section 1.1). In the partition 6,632 of 7,699 hops lie on
one leaf, and the rest cross between leaves (hold-2).

There is one clock and one edge, so the chains need no lockup latches. The
scan flop has only an inverting output, so a chain inverts at every flop,
and the scan flush predicts its pattern with that parity.

Clock gates are ``ICGx1`` cells behind ``pge_clock_gate``, with the test
enable on ``scan_en``, so all gated clocks run while ``scan_en`` is high. In
the shift mode ``scan_en`` is 1 and the clock runs at 100 MHz. Capture runs in
the functional mode.

The specification's limit is 2,500 flops per chain. The chains are laid out as
below. The partition's figures come from its reordered database (hold-2),
and the top's from release 1.0's final database (rebuild-4), traced from each
``scan_in`` port to its ``scan_out`` port.

===========================  ============  ===========  ================
Chains                       Owner         Flops        Flops a chain
===========================  ============  ===========  ================
4b to 4b+3, for b = 0 to 7   ``u_bank_b``  7,703        1,925 or 1,926
32 to 35                     ``pge_top``   7,363        1,840 or 1,841
===========================  ============  ===========  ================

All 36 chains reach ``scan_in[35:0]`` and ``scan_out[35:0]`` at the top. A
partition's chains pass through its ``scan_in[3:0]`` and ``scan_out[3:0]``.

9 Power
=======

The specification's static IR drop limit is 3% per rail, from the bumps to the
cells. The drops of the two levels add, so the limit is shared as 0.5%
(3.2 mV at 0.63 V) in a partition and 2.5% (15.8 mV) in the top. The top takes
the larger share because its thin M9 spreads the current from the bumps.
Whether the partition keeps to its share is still open (Point Grouping
Engine: Design Review, finding R9).

The plan gave a partition about 24 mW, with each ``fakeram_256x128`` at
3.0 mW and the ``fakeram_256x64`` at 1.8 mW, read every cycle. That was low.
The partition's first whole sign-off run (bank_full) puts 44.9 mW on it for
the workload at TT, 27.9 mW of it in the five SRAMs and 6.8 mW in the clock
network, or about 1.8 W/mm² over its outline.

The top is fed from bumps on a 50 um pitch for each rail, 104 per rail over
the die (rebuild-4). Each bump feeds the M9 straps under its 16 um pad at
eight points rather than one, which keeps the top's drop inside its share.
The top's grid uses M7 to M9, with M8 and M9 for power only, and joins each
partition's M6 supply pins.

10 Threshold Voltage
====================

Cells are LVT without limit. SLVT cells may make up at most 35% of the cells
of each level. Flops and clock buffers are LVT, and SLVT cells enter only in
timing repair. The routed partition has 158 of them, 0.3% of its cells (route
report of the partition).

The top's final stage works on the routed database by swapping cells for
twins of another Vt, which have the same footprint and pins. Paths that
miss setup get SLVT cells, and paths that miss hold get RVT cells (or LVT
in place of SLVT), the launching register included. A port register whose
clock arrives late gets an SLVT leaf clock buffer, and one whose clock
arrives early gets RVT twins of its own delay buffers. The routed top
(rebuild-4) has 142 SLVT cells from these swaps, 140 on paths that missed
setup and 2 leaf clock buffers of late port registers, and no RVT cell. That
is 0.31% of its 46,538 cells.

11 Timing
=========

Both levels are timed in two modes, ``func`` with a clock period of 1.000 ns
and ``scan_en`` at 0, and ``shift`` with 10.0 ns and ``scan_en`` at 1. Each
mode is timed at SS for setup and hold and at FF for hold. Setup uncertainty
is 30 ps and hold uncertainty 8 ps in both modes. Derates are 5%, early and
late, on cells and nets. The SRAMs have only a typical view (0.7 V, 25 C), so
their instances take a derate of 10%, and timing figures through a macro are
estimates. No false or multicycle path is planned, and an exception that
becomes necessary carries its written reason in the constraints.

The top's port budgets in ``func`` are listed below. A budget is the time
taken outside the engine, counted from the mean clock arrival (section 6), and
the engine's share is the period less the budget and the uncertainty.

=======================================  =====  ======  ======  ============
Ports                                    Edge   Input   Output  Engine share
=======================================  =====  ======  ======  ============
``ingest_data``, ``_valid``, ``_ready``  west   450 ps  450 ps  520 ps
``query_data``, ``_valid``, ``_ready``   north  650 ps  650 ps  320 ps
``group_data``, ``_valid``, ``_ready``   east   500 ps  500 ps  470 ps
=======================================  =====  ======  ======  ============

The ingest and output ports have a skid buffer that registers both data and
ready. The query port registers ``query_valid``, ``query_data`` and
``query_ready`` at its pins, with only the ready qualification ahead of the
ready register, and those registers sit beside the pins (section 5.3). No
port has more logic than that between its pins and its registers.

An incoming ready (``group_ready``) never reaches a clock gate enable. Its
470 ps share is counted from the registers' mean clock arrival, and a clock
gate is clocked some 190 ps ahead of that mean, so an enable built from it
missed setup by 28.5 ps in the first routed top. The skid buffer's output
register is therefore gated by the presence of data alone and holds its
value through a multiplexer selected by the ready, and its spare register
takes every accepted beat, since it is empty whenever a beat is accepted.

The partition's port budgets are derived from the placed top, with ideal
clocks and placement parasitics, by ``flow/scripts/budgets.tcl``. For every
partition pin of the eight slots it takes the arrival of an input, or the part
of the period that the top takes after an output, at SS and FF, counted from
the partition's mean register arrival. The worst maximum is raised by 60 ps
(40 ps for the skew between a top register and that arrival, 20 ps for
detours) and the worst minimum is lowered by 40 ps. A group whose worst slot
moved the wrong way between two placed tops is widened by that drift as well.
Release 1.1 took the drift between its top placed with the placed
partition's abstract and its top placed with the routed partition's views
(hold-2), which is a larger change of views than any that follows. Both ends
are then rounded outward to 5 ps. The budgets are listed below as ranges from
the minimum to the maximum, with the drift included. A group holds one bus of
Point Grouping Engine: Interface, section 7, with its credit.

=============  ===========  ===========  ==============================
Group          Input, ps    Output, ps   Drift added, ps
=============  ===========  ===========  ==============================
Load           0 to 430     -20 to 545   input minimum 11
Query          75 to 695    35 to 445    input maximum 67, output 7
Row            5 to 400     -45 to 605
Reset          70 to 575                 maximum 29
Scan           75 to 560    75 to 475    input maximum 45
Lane request   55 to 460    -35 to 575   output maximum 3
Lane response  5 to 465                  maximum 14
Bank request   15 to 440
Bank response               -45 to 290
=============  ===========  ===========  ==============================

Of the functional groups the query inputs leave the partition the least
time, 275 ps from the pin to its register. Each input goes straight to a pin
register, and in hold-2 that path held 328 ps of setup slack against the
earlier budget of 540 ps.

Hold is repaired by path class at each stage. Every endpoint but the scan
hops on one leaf net is repaired to the stage's margin: at the partition 15
ps after the tree and 25 ps at global route, since global route's estimate
has read up to 12 ps above the extracted hold on functional paths and up to
23 ps on scan hops between leaves (hold-2), and flat timing reads hold
inside a partition 4 to 6 ps below the block alone. The top repairs to 5,
10, 15 and 8 ps in its tree, global route, ECO and late ECO stages. The scan
hops on one leaf are left out of that pass and then repaired to 8 ps, below
the 14.3 ps that they hold unbuffered and above what flat timing costs. The
top's ECO repairs the paths from a partition into the registers that capture
from it with 10 ps more hold uncertainty, with those registers' scan inputs
and their paths from the top's own registers and ports left out of that
pass.

12 Verification
===============

A Python reference model follows Point Grouping Engine: Interface and writes
each test case with its expected rows. The self-checking testbench of
``pge_top``, written from the same document, checks each row bit for bit and
the rules at the ports. Its runs, listed below, take under 40 seconds in all.

============  ================================================================
Run           Content
============  ================================================================
basic         Two frames, K changed between them, word 16 sent mid-load
edges         Small grid maxima, points and queries at the grid's edges
limits        Full rows, duplicates, orphan point, voxel and bank overflow
phases        Frame end after reset, empty frame, no-queries frame end
dense         8 points per voxel, squared radius at the squared voxel edge
backpressure  ``group_ready`` held low for hundreds of cycles
hotbank       All lanes on one bank, ``hot_bank_requests_per_cycle``
partial       Partial bit under contention, expected 0 and 1
reset         Reset of exactly 16 cycles in mid-traffic with the streams
              running on, a beat offered in the first cycle after it
reset_entry   The reset run, then a reset of exactly 16 cycles entered in
              QUERY with all three ports high, each checked low from the
              cycle after its first edge, and case reset after it
start         Registers from random values (the seed is printed), a reset of
              exactly 16 cycles, a beat offered in the first cycle after it
workload      All lanes busy for 4,000 cycles, ``lane_cycles_per_neighbor``
latency       One query at a time, each bank's read latency from the lane's
              request register to its input register (built with the
              testbench's probes by ``scripts/bank_latency.sh``, outside the
              sign-off bench, which may not reach into the design)
============  ================================================================

``signoff`` checks each level's function, equivalence, timing, layout, IR drop
and decks, and its ir run takes the bump plan as the top's power sources. The
project's own scripts cover what it does not measure.

=================  ==========================================================
Script             Check
=================  ==========================================================
Bank latency       The testbench's latency run on the full RTL: every bank
                   read, all equal, at most 8 cycles
                   (``scripts/bank_latency.sh``)
Scan flush         A pattern through each of the 36 chains on the netlist
Reset simulation   Four-state simulation (Icarus), no control output unknown
                   after reset
Flat timing        Both levels' routed netlists and parasitics, SS and FF
Floorplan check    Utilization, keep-outs, pin edges and layers, macro
                   orientation, routing layers, chains, SLVT share
Utilization check  54% within 2 points on the routed partition
=================  ==========================================================
