.. =============================================================================
.. interface.rst    Ports, packets and register behaviour of the engine
.. =============================================================================

=========================================
Point Grouping Engine: Interface
=========================================

This document gives everything that is seen at the ports of ``pge_top`` and
``pge_bank`` and the register behaviour behind them. It is written so that a
testbench and a reference model can be built from it alone. All ports are
synchronous to ``clk`` and sampled on its rising edge. Bit 0 is the least
significant bit of every field, and signed fields are two's complement.

1 Top Level Ports
=================

The ports of ``pge_top`` are listed in the table below.

==================  =====  =====  ==========================================
Port                Dir    Width  Function
==================  =====  =====  ==========================================
``clk``             in     1      Core clock, 1.0 GHz
``rst_n``           in     1      Synchronous reset, active low
``ingest_data``     in     130    Ingest beat (section 3)
``ingest_valid``    in     1      Ingest beat valid
``ingest_ready``    out    1      Ingest beat accepted when valid is high
``query_data``      in     44     Query beat (section 5)
``query_valid``     in     1      Query beat valid
``query_ready``     out    1      Query beat accepted when valid is high
``group_data``      out    145    Output row (section 6)
``group_valid``     out    1      Output row valid
``group_ready``     in     1      Output row taken when valid is high
``scan_en``         in     1      Scan shift enable, 0 in functional mode
``scan_in``         in     36     Scan chain inputs
``scan_out``        out    36     Scan chain outputs
==================  =====  =====  ==========================================

Every stream port uses a valid and ready handshake. A beat is transferred in
each cycle in which valid and ready are both high. Once valid is raised, the
sender holds valid and data unchanged until the beat is transferred. Ready
may rise and fall in any cycle, and the engine never waits for valid before
raising ready. ``group_valid`` and ``group_data`` follow the same rule as an
output.

Chains 4b to 4b+3 of ``scan_in`` and ``scan_out`` belong to ``u_bank_b``.
Chains 32 to 35 belong to the top level's own registers.

2 Phases
========

The engine is always in one of three phases, listed below.

=======  ====================================================================
Phase    Behaviour
=======  ====================================================================
EMPTY    No frame is stored. Queries are not accepted.
LOAD     A frame is being loaded. VOXEL and POINT beats are stored.
QUERY    The frame is complete. Queries are accepted until the last one.
=======  ====================================================================

Reset puts the engine in EMPTY. The transitions are as follows.

* A FRAME start beat is accepted in EMPTY and LOAD. It clears every bucket
  table and enters LOAD. A FRAME start in LOAD abandons the frame being
  loaded.
* A FRAME end beat is accepted only in LOAD. In EMPTY it is consumed with no
  effect. After a FRAME end, the beats behind it, which may already be taken
  at the port, take effect only once every bank has processed it and every
  beat before it. The engine then enters QUERY, or EMPTY when bit 1 of the
  FRAME end payload (no queries follow) is set.
* In QUERY the query port is open until it accepts a query whose last flag is
  set. A FRAME or CONFIG beat that arrives in QUERY waits at the head of the
  ingest stream until that query has been accepted and the engine holds no
  query, neighbour or row anywhere (query buffer, dispatcher, lanes, crossbar,
  collector and output buffer). The engine then enters EMPTY and applies the
  beat.
* VOXEL and POINT beats outside LOAD are consumed and dropped.

A query therefore always runs against the frame loaded before it, with the
weights and parameters that were in force when that frame ended, and no bank
is read while it is written.

The first 18 queries of a QUERY phase, when offered back to back, are
accepted in 18 consecutive cycles. They fill the two query slots of each lane
(section 7) and the two entries of the query buffer, which are all free when
the phase opens.

3 Ingest Beats
==============

An ingest beat is 130 bits wide. Bits 129:128 give its type, and bits 127:0
its payload. The types are listed below.

=====  ======  ==============================================================
Type   Name    Payload
=====  ======  ==============================================================
0      POINT   Point record (section 3.1)
1      VOXEL   Voxel key (section 3.2)
2      CONFIG  Configuration word (section 3.3)
3      FRAME   Bit 0 is 0 for frame start, 1 for frame end. Bit 1 of a frame
               end means that no queries follow. Other bits are ignored.
=====  ======  ==============================================================

3.1 Point record
----------------

The point record is stored and returned by the banks as it arrives. Its
fields are listed below.

========  ==========  ======================================================
Bits      Field       Meaning
========  ==========  ======================================================
9:0       x           Grid coordinate, unsigned
19:10     y           Grid coordinate, unsigned
29:20     z           Grid coordinate, unsigned
31:30     flags       Stored, not used by the engine
127:32    f0 to f11   Signed INT8 features, feature i in bits 32+8i+7:32+8i
========  ==========  ======================================================

3.2 Voxel key and hash
----------------------

A VOXEL payload holds the voxel key, vx in bits 7:0, vy in bits 15:8 and vz
in bits 23:16. Other bits are ignored. The key of a point or query is its
coordinate shifted right by the voxel shift, on each axis.

The hash maps the 24-bit key to a bank, a row and a tag. It is a bijection,
so the three fields identify the voxel exactly, and the face neighbours of a
voxel never share its bank. With ``seed`` the frame's hash seed:

.. code-block:: text

   k    = {vz, vy, vx} ^ seed          kx = k[7:0], ky = k[15:8], kz = k[23:16]
   bank = kx[2:0] ^ {ky[1:0], ky[2]} ^ {kz[0], kz[2:1]}
   row  = {ky[3:0] ^ kz[7:4], kx[6:3] ^ kz[3:0]}
   tag  = {kz[7:0], ky[7:4], kx[7]}

3.3 Configuration words
-----------------------

A CONFIG payload holds the word index in bits 4:0 and the value in bits
127:8 (value bit v is payload bit 8+v). The words are listed below. Words 18
to 31 are consumed with no effect. Payload bits 7:5 and value bits that no
field names are ignored.

=========  ============================================  =====================
Word       Value fields                                  Takes effect
=========  ============================================  =====================
0 to 15    Weight row c = word: signed bytes W[c][j],    At once
           j = 0 to 14, W[c][j] in bits 8j+7:8j
16         seed 23:0, voxel shift 26:24, grid maximum    At the next frame
           x 39:32, y 47:40, z 55:48                     start
17         squared radius 15:0, K 21:16, scale 47:32     At once
           (unsigned), requantization shift 52:48
=========  ============================================  =====================

A voxel shift below 2 is taken as 2 and one above 5 as 5. K is taken as 1
when 0 and as 32 when above 32. The values after reset are all zero, except
for the voxel shift (2), the grid maxima (255 on each axis) and K (1).

4 Load
======

4.1 Steering
------------

The decoder hashes every VOXEL key with the seed of the current frame and
sends the beat to its bank, with the row in payload bits 7:0 and the tag in
bits 20:8. The POINT beats that follow go to the same bank unchanged. A POINT
before the first VOXEL of a frame is dropped. CONFIG and FRAME beats go to
every bank.

4.2 Storage
-----------

Each bank keeps a write pointer (0 to 1,024) and the voxel being loaded, with
its row, tag, start, count and a lost flag. A VOXEL closes the voxel being
loaded (section 4.3) and opens a new one at the write pointer with a count of
zero. A POINT is stored at the write pointer, which then advances, and the
count increments. A POINT that arrives when the count is 127 or the write
pointer is 1,024 is not stored and sets the lost flag. A FRAME end closes the
voxel being loaded. A FRAME start discards it, returns the write pointer to
0 and writes zero to all 256 rows of the bucket table.

Bucket row r holds way 0 in bits 31:0 and way 1 in bits 63:32. Each way has
the fields below. The overflow bit of way 0 is the row's overflow bit. That
of way 1 is always 0.

========  ==========  =======================================================
Bits      Field       Meaning
========  ==========  =======================================================
31        valid       The way holds a voxel
30        overflow    Row overflow (way 0 only)
29:17     tag         Voxel tag
16:7      start       Address of the voxel's first point
6:0       count       Number of stored points, 0 to 127
========  ==========  =======================================================

Point address a lies in word a[7:0] of point macro a[9:8].

4.3 Closing a voxel
-------------------

Closing reads the voxel's row and writes it back as follows.

1. If a valid way holds the same tag, the voxel is a duplicate and is
   dropped.
2. Otherwise the voxel is written to way 0 if way 0 is not valid, else to
   way 1 if way 1 is not valid. If both are valid the voxel is dropped.
3. A dropped voxel takes no space. The write pointer returns to its start,
   and only points of kept voxels count toward the 1,024.
4. The row's overflow bit is set if the voxel was dropped or its lost flag is
   set, and otherwise keeps its value.

A voxel with no points is kept like any other.

5 Queries
=========

5.1 Query beat
--------------

A query beat holds the fields listed below.

========  ==========  ======================================================
Bits      Field       Meaning
========  ==========  ======================================================
9:0       x           Grid coordinate
19:10     y           Grid coordinate
29:20     z           Grid coordinate
30        flag 0      Returned in the row
31        last        Returned in the row. Closes the frame's queries.
43:32     id          Query ID, returned in the row
========  ==========  ======================================================

5.2 Walk
--------

The lane walks the 27 voxels around the query's voxel in the order below,
given as offsets (dx, dy, dz) from the query's key. A voxel whose key lies
outside 0 to the grid maximum on any axis is skipped.

========  ===========================================================
Index     Offsets
========  ===========================================================
0         (0,0,0)
1 to 6    (-1,0,0) (+1,0,0) (0,-1,0) (0,+1,0) (0,0,-1) (0,0,+1)
7 to 10   (-1,-1,0) (+1,-1,0) (-1,+1,0) (+1,+1,0)
11 to 14  (-1,0,-1) (+1,0,-1) (-1,0,+1) (+1,0,+1)
15 to 18  (0,-1,-1) (0,+1,-1) (0,-1,+1) (0,+1,+1)
19 to 26  (-1,-1,-1) (+1,-1,-1) (-1,+1,-1) (+1,+1,-1)
          (-1,-1,+1) (+1,-1,+1) (-1,+1,+1) (+1,+1,+1)
========  ===========================================================

For each voxel in the grid the lane looks up its row. The voxel hits when a
valid way holds its tag, and its points are then read in storage order, from
start to start + count - 1. The row's overflow bit is taken whether or not
the voxel hits.

5.3 Selection
-------------

With ``shift`` the frame's voxel shift, the squared radius in use is
min(squared radius, 4^shift). A point is accepted when
(px-qx)^2 + (py-qy)^2 + (pz-qz)^2 is at most that value, computed exactly.
The group is the first K accepted points in walk order and storage order.

5.4 Transform, pooling and requantization
-----------------------------------------

Each accepted point gives an input vector of 15 signed bytes: sat8(px-qx),
sat8(py-qy), sat8(pz-qz), then f0 to f11. Here sat8 limits a value to -128 to
127. For each channel c from 0 to 15 the engine forms
acc[c] = sum over j of W[c][j] x[j], exactly. Pooling keeps the maximum
acc[c] over the group. The output byte of channel c is

.. code-block:: text

   y[c] = sat8((pool[c] * scale + round) >>> shift)   round = shift ? 2^(shift-1) : 0

where >>> is an arithmetic shift right, and the product and sum are exact.

6 Output Row
============

The row of a query is 145 bits wide, with the fields below.

========  ==========  ======================================================
Bits      Field       Meaning
========  ==========  ======================================================
127:0     features    y[c] in bits 8c+7:8c. Zero when the row is empty.
139:128   id          Query ID
141:140   flags       Query bits 31:30
142       empty       No point was accepted
143       truncated   K points were accepted
144       partial     An overflowed row was probed before the group closed
========  ==========  ======================================================

The partial bit is the OR of the row overflow bits of the walked voxels in
the grid, from the first voxel up to and including the voxel that holds the
Kth accepted point. When fewer than K points are accepted it covers every
walked voxel in the grid. It therefore depends on the frame and the query
alone, never on traffic.

The ID identifies each row. The order in which rows leave is given in
section 10.3.

7 Partition Ports
=================

The ports of ``pge_bank`` are listed below. Every input except ``clk``,
``scan_en`` and ``scan_in`` goes straight into a register, and every output
except ``scan_out`` comes straight from one. ``scan_en`` drives the test
enables of the clock gates and the scan flops directly, because a register on
it would itself shift during scan.

=======================  =====  =====  =====================================
Port                     Dir    Width  Function
=======================  =====  =====  =====================================
``clk``                  in     1      Core clock
``rst_n``                in     1      Reset from the top, active low
``load_valid``           in     1      Load beat for this bank
``load_data``            in     130    Load beat (sections 3 and 4.1)
``load_credit``          out    1      One load beat processed
``lane_query_valid``     in     1      Query for this lane
``lane_query_data``      in     44     Query beat (section 5.1)
``lane_query_credit``    out    1      One query slot freed
``lane_row_valid``       out    1      Row from this lane
``lane_row_data``        out    145    Row (section 6)
``lane_row_credit``      in     1      One collector entry freed
``lane_req_valid``       out    1      Request from this lane
``lane_req_data``        out    32     Request (section 8)
``lane_req_credit``      in     1      One crossbar queue entry freed
``lane_rsp_valid``       in     1      Response to this lane
``lane_rsp_data``        in     130    Response (section 8)
``bank_req_valid``       in     1      Request to this bank
``bank_req_data``        in     32     Request (section 8)
``bank_rsp_valid``       out    1      Response from this bank
``bank_rsp_data``        out    130    Response (section 8)
``scan_en``              in     1      Scan shift enable
``scan_in``              in     4      Scan chain inputs
``scan_out``             out    4      Scan chain outputs
=======================  =====  =====  =====================================

Every credit is a one-cycle pulse that returns one unit. After reset the
holders start with the credits listed below.

=====================  ==============  =======  =============================
Credit                 Held by         Initial  Returned when
=====================  ==============  =======  =============================
load                   top, per bank   4        The bank has processed a beat
lane query             top, per lane   2        The lane has sent the row
lane row               lane            2        The collector frees an entry
lane request           lane            4        The crossbar queue frees an
                                                entry, at its grant
=====================  ==============  =======  =============================

A bank processes load beats in order. It returns the credit of a FRAME start
when its clear walk is done, and that of a FRAME end when the closing write
of its last voxel is done. The lane sees CONFIG and FRAME beats in the same
order as the bank processes them.

8 Crossbar Requests and Responses
=================================

A request is 32 bits wide, with the fields below.

========  ==========  ======================================================
Bits      Field       Meaning
========  ==========  ======================================================
2:0       bank        Target bank
3         kind        0 point read, 1 lookup
13:4      address     Point address (point read)
11:4      row         Bucket row (lookup)
24:12     tag         Voxel tag (lookup)
30:25     zero        Sent as 0
31        mark        Returned in response bit 129
========  ==========  ======================================================

A response is 130 bits wide. For a point read, bits 127:0 hold the record.
For a lookup, bit 0 is hit, bit 1 the row's overflow bit, bits 11:2 the
start and bits 18:12 the count of the matching way (zero on a miss), and bits
127:19 are zero. Bit 128 is the request's kind and bit 129 its mark.

A request passes the registers below. The lane request register is cycle 0,
and the response reaches the lane's input register in cycle 8, for every
bank, when no other request is ahead of it.

=====  ======================================  ============================
Cycle  Register                                Place
=====  ======================================  ============================
0      Lane request register                   Partition i, at its pins
1      Crossbar queue, 4 entries per lane      Top, spine centre
2      Bank request register, after arbiter    Top, spine centre
3      Bank input register                     Partition j, at its pins
4      SRAM address and enables                Partition j
5      Bank response register                  Partition j, at its pins
6      Response input register                 Top, spine centre
7      Lane response register, after the mux   Top, spine centre
8      Lane input register                     Partition i, at its pins
=====  ======================================  ============================

Each lane's queue is served in order. The arbitration between lanes is
given in section 10.1.

9 Reset
=======

``rst_n`` is synchronous and active low, and must be held low for at least
16 cycles. It is registered twice in the top and twice more in each
partition. From the first rising edge of ``clk`` that samples ``rst_n`` low,
``ingest_ready``, ``query_ready`` and ``group_valid`` are low. A beat or query
transferred at that edge is dropped with the reset. The three stay low until
every partition has left reset, and ``ingest_ready`` rises at the fifth rising
edge of ``clk`` that samples ``rst_n`` high. Reset returns every phase,
credit, queue and configuration register to its initial value. It does not
clear the SRAMs, whose contents are unused until a FRAME start has cleared the
bucket tables. A beat offered in the first cycle after reset is accepted as
soon as ready rises.

10 Arbitration and Ordering
===========================

Requests can meet at the resources listed below. Where an order is given as
free, it depends on traffic and is not specified, and a testbench must accept
any order.

===============  ==========================  =================================
Resource         Requests that meet          Outcome and order
===============  ==========================  =================================
Bank             Queue heads of two or more  One grant per cycle, round robin
                 lanes, to one bank          from the lane after the one
                                             granted last (10.1)
Lane requests    A point read and a lookup   Point read first (10.1)
                 of one lane
Lane responses   Responses of two banks to   Cannot occur. Responses return
                 one lane                    in issue order (10.1)
Bucket row       Voxel closes to one row,    Closes in beat order. Lookups
                 clear walk, lookups         never meet a load (10.2)
Bank SRAMs       Load beat and bank request  Cannot occur (10.2)
Query slots      Queries and the lanes with  Round robin from the lane after
                 a free slot                 the one served last (10.3)
Output port      Rows of two or more lanes   Round robin from the lane after
                                             the one taken last. The order of
                                             rows at the port is free (10.3)
Load bus         Beats to one bank           Ingest order, one beat per cycle
                                             within the credits (10.4)
Ingest in QUERY  FRAME or CONFIG beat and    The beat waits until the engine
                 the running queries         is empty (section 2)
Credits          A credit returned in the    Both take effect (10.4)
                 cycle a unit is taken
===============  ==========================  =================================

10.1 Crossbar
-------------

In each cycle the arbiter of a bank looks at the queue heads addressed to it
and grants one of them, if there is any. The grant goes to the lowest-numbered
requesting lane above the lane granted last, or, when there is none, to the
lowest-numbered requesting lane. The pointer moves with every grant and is
kept across phases. After reset it stands as if lane 7 had been granted last,
so lane 0 comes first. A queue head is therefore granted at the latest seven
cycles after it reaches the head. For example, when lanes 2, 5 and 6 address
bank 3 in the first cycle after reset and lane 0 joins them in the next, the
grants go to lanes 2, 5, 6 and 0 in four consecutive cycles.

A head that is not granted stays at the head, and the later requests of its
lane wait behind it even when their banks are free. A granted request enters
the bank request register in the next cycle, and its response reaches the
lane's input register six cycles after that, for every bank. The latency of
section 8 therefore grows by exactly the cycles a request waits in its queue.

Each lane has one queue head, so it is granted by at most one bank in a
cycle, and a bank answers one request per cycle, to the lane it granted.
Because the path after the grant has a fixed length, two banks never answer
one lane in the same cycle, and a lane's responses arrive in the order of its
requests. The response mux of a lane is selected by the bank of its grant,
delayed through a shift register of five stages, and needs no arbitration.

When a point read and a lookup are both ready in a lane, the point read is
issued first. Lookups are issued in walk order and point reads in walk and
storage order, so with responses in issue order the group does not depend on
this choice or on crossbar traffic.

10.2 Bank storage
-----------------

A bank processes its load beats one at a time, in the order of arrival. A
beat takes one cycle, with two exceptions. A VOXEL or FRAME end that closes a
voxel reads the voxel's row, merges it in the next cycle and writes it back
in the third, and the next beat starts after that write. Closes to one row
are therefore done in beat order, and each one applies the rules of section
4.3 to the row as the close before it left it. A FRAME start takes 257
cycles, and writes zero to rows 0 to 255 in the last 256 of them. The beats
behind it, point records included, wait until this clear walk ends.

Lookups and point reads never meet a load access, because the phases keep
them apart. QUERY is entered only after every bank has returned the credit
of the FRAME end, which follows its closing write (section 7). QUERY is left
for a FRAME or CONFIG beat only when the dispatcher, the crossbar and the
collector are empty, so no request is queued or in flight when that beat
reaches a bank.
POINT and VOXEL beats in QUERY are dropped in the decoder. The partition has
no arbitration of its own. A bank request takes the SRAMs, and a load access
in the same cycle is lost. A testbench of ``pge_bank`` must therefore hold
``bank_req_valid`` low while a load credit is outstanding, and send no load
beat while a response is due.

10.3 Queries and rows
---------------------

The dispatcher gives the queries to the lanes in the order they were
accepted, at most one per cycle. Each goes to the lowest-numbered lane with a
free slot above the lane that took the last query, or, when there is none, to
the lowest-numbered lane with a free slot. After reset lane 0 comes first, so
queries go to lanes 0 to 7 in turn while every lane has a free slot. The
pointer is kept across phases, and a new phase continues from the lane after
the one that took the last query of the previous phase. A lane runs its
queries in the order it receives them. A query alone in the engine gives its
row after the same number of cycles in every lane.

Each lane passes its rows to the collector in the order of its queries, and
the collector holds up to two rows for each lane. In each cycle in which the
output skid buffer can take a row, the collector passes one on. It is taken
from the lowest-numbered lane holding a row above the lane taken last, or,
when there is none, from the lowest-numbered lane holding one. After reset
lane 0 comes first, and the pointer moves only when a row is taken. Rows that
two lanes finish in the same cycle leave in this order, and so do rows that
wait while ``group_ready`` is low. In that case ``group_valid`` and
``group_data`` hold the first row passed on, one more row waits in the skid
buffer, and the others wait in the collector and the lanes. When
``group_ready`` rises, the two rows in the skid buffer leave first, followed
by the collector's rows in round-robin order, whatever the cycle in which they
were finished.

Seen at the ports, the order of the rows of a QUERY phase is therefore free.
It depends on the lane that took each query and on traffic, so a testbench
must match rows to queries by ID, and the queries of a phase need distinct
IDs. Every accepted query gives one row, and all rows of a phase leave before
the first query of the next phase is accepted.

10.4 Load and credits
---------------------

The decoder sends at most one beat per cycle on the load bus, in ingest
order. A POINT or VOXEL beat needs a credit of its bank, and a CONFIG or FRAME
beat needs one of every bank. A beat without its credits waits at the head of
the ingest stream and holds back the beats behind it. Each bank processes its
own beats in order (section 10.2), but the banks run independently, so the
order between beats of different banks is free.

Every queue guarded by a credit has as many entries as its holder has
credits (section 7), so a write never meets a full queue, and a write and a
read of one queue in the same cycle both take effect. A credit counter
likewise counts a returned credit and a unit taken in the same cycle. A
credit passes one register at its source and one at the holder, so a unit
freed in cycle t can be used again in cycle t+3. With its request register
and queue stage, a lane request credit is away for five cycles, and a lane
issues at most four requests in any five consecutive cycles.
