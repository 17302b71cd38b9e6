.. =============================================================================
.. design_review.rst    Review findings, fixes and the runs covering them
.. =============================================================================

=========================================
Point Grouping Engine: Design Review
=========================================

1 Review
========

The specification was reviewed before any design work, against the
requirements alone. Each finding was shown with a concrete case worked through
the specification step by step, and the specification was corrected before
the RTL was written. Findings R1 to R11 come from that review. Findings S1 to
S4 come from a second review of the specification together with Point Grouping
Engine: Interface. Findings C1 to C7 come from reading the run records of the
first signed-off top, and from the runs made to fix them (Run Record: Top
Closure). Findings H1 to H6 come from reading release 1.0's databases for
the cause of its hold buffers (Run Record: Scan Hold Buffers). No finding
eased a requirement.

The figures that held up under review are the eight-cycle stage table, the
spine's track capacity, the partition's 665 pins on one edge, the fit of the
macros and the 20-bit accumulators. The longest hop grew from about 280 um to
about 305 um with the built outline (Specification, section 3). The query
port's 320 ps did not hold with a skid buffer at the spine (top-place-3), so
its registers moved to the pins (finding S2). ``scripts/bank_latency.sh``
measures a read latency of 8 cycles for every bank.

2 Findings
==========

Severity is high where the engine gives wrong rows, hangs or misses a goal in
normal operation. It is medium where that happens only in a corner case or
where a budget has no margin, and low for a count or an open point that has a
plain fix. The last column names the bench run or script that covers the
finding, as described in Point Grouping Engine: Specification, section 12,
and its result, or planned where the run has not been made. Every bench run
named passes in the sign-off bench run bench_m8.

The findings are listed below.

===  ====================================  ========  ====================================  ==========================
ID   Finding and failing case              Severity  Fix, or reason for none               Covered by
===  ====================================  ========  ====================================  ==========================
R1   A FRAME or CONFIG beat queued behind  high      A query's last flag closes the        phases run, pass
     a frame end was applied before the              frame's queries. FRAME and CONFIG
     frame's first query, so every query             wait until it is accepted and the
     ran against the next frame without              engine is empty.
     an error.

R2   Queries opened before the banks had   high      A FRAME credit returns only when the  phases and reset runs,
     loaded. A short frame's lookup met              clear walk or last entry write is     pass
     the clear walk or preceded the last             done. QUERY opens with every credit
     entry write, and a frame end after              home, and a frame end is taken only
     reset exposed power-up contents.                in LOAD.

R3   The drain left out the query front    medium    The drain covers the query port's     phases run, pass
     end. A query taken with a frame                 pin registers, the dispatcher's
     start waited at the query port,                 buffer, the query bus, lane credits,
     then probed tables being cleared.               crossbar, collector and output
                                                     buffer.

R4   The probe fell short of one           high      Lookups run ahead of reads without    workload run, ratio 1.033
     neighbour per 15 cycles. Reads                  FIFO reservation, the walk goes       (at most 1.05), dense
     waited 9 cycles for each lookup and             nearest first, and the FIFO has 16    run, pass
     FIFO reservations held entries, so a            entries.
     lane took about 21.

R5   The in-order crossbar saturates near  high      Walking nearest first cuts a dense    workload and hotbank
     0.62 requests per cycle per lane. At            query to 2 to 4 requests per          runs, pass
     one point in eight accepted, eight              neighbour. The fallback is a queue
     lanes offered 0.58 and queueing                 per bank and a reorder buffer.
     broke the rate.

R6   Seed and voxel shift shared a word    medium    Seed and shift moved to word 16,      basic run, pass
     with radius and K. A radius change              taken at frame start. The squared
     in QUERY moved the shift under a                radius is clamped to the squared
     stored frame, and rows came out                 voxel edge.
     empty without a flag.

R7   A duplicate VOXEL header, or a POINT  medium    The insert compares the tag with      limits run, pass
     before any VOXEL, made two ways                 both ways and sets overflow on a
     match one tag, and points were lost             match. A POINT with no VOXEL is
     without the partial bit.                        dropped.

R8   One scan chain per partition held     low       Four chains per partition and four    scan flush, pass, chains
     about 5,000 flops, twice the limit.             in the top, 36 in all.                of 1,925 and 1,926 flops

R9   With one source point per bump the    medium    Shares of 0.5% and 2.5%, and each     signoff ir, pass: 0.313%
     top read about 2.1% of IR drop                  bump feeds the M9 straps under its    on the partition
     against a share of 2.0%.                        16 um pad.                            (rebuild-1), 2.27% on each
                                                                                           of the top's rails
                                                                                           (rebuild-5)

R10  Utilization was planned at            medium    54% within 2 points holds on the      routed partition, 55.28%
     placement, but cell area grows 8 to             routed database, and the outline is   (bank-route-3, rebuild-1)
     24% by routing, so the routed                   derived from a placed run plus that
     partition would read 56 to 60%.                 growth.

R11  The top's cell estimate was low.      low       The specification carried 20,000      top's first synthesis,
     Registers, muxes and repeaters for              beside 17,000, and that was still     27,242 own cells
     about 3,300 long wires come to about            low.                                  (top-place-3)
     20,000 cells.

S1   The partial bit depended on traffic.  medium    Partial covers only the voxels up to  partial run, pass
     Lookups run ahead, so an overflowed             the one holding the Kth accepted
     row past the Kth point's voxel was              point (Interface, section 6).
     seen or not with contention.

S2   query_ready has 320 ps, the clock     high      Budgets count from the mean clock     signoff timing of the
     enters on the south edge and the                arrival at the registers (signoff's   top, pass: setup +16.9 ps
     port is on the north edge. Counted              rule), the port registers sit beside  at SS on query_data[30],
     from the clk pin, the insertion                 the pins, and the skew check holds    port skew 44.2 ps
     delay takes most of it.                         them near the mean. The SoC must      (rebuild-5); flat timing,
                                                     clock its port registers at that      pass (flat-8)
                                                     arrival and keep to the 650 ps
                                                     budgets.

S3   A frame with no queries left the      high      The frame end's no-queries bit        phases run, pass
     engine in QUERY, and ingest stayed              returns the engine to EMPTY
     blocked until reset.                            (Interface, sections 2 and 3).

S4   Whether a dropped voxel's points      low       A dropped voxel takes no space, and   limits run, pass
     used bank space was open, so the                the write pointer returns to its
     model and the RTL could differ.                 start (Interface, section 4.3).

C1   The signed-off top was built from     high      make signoff rebuilds both levels     rebuild-1 to rebuild-4 in
     the late ECO database of an earlier             from a clean checkout at one          one clone; rebuild-5 at
     run, kept by make, with the final               commit. The partition's sign-off      ``5f1727b``: SIGNOFF PASS
     stage of a later commit on it. No               runs beside the top's flow, once.     at both levels (top setup
     commit was known to rebuild it.                                                       +16.9 ps, hold +5.9 ps);
                                                                                           release-1 at ``4b49667``,
                                                                                           SIGNOFF PASS, own checks
                                                                                           13 of 13

C2   The partitions' clock tree parted     medium    A trunk up the centre channel and     tree-trunk against
     from the registers' tree at the                 along the spine to one tap per        tree-control: 4,910 hold
     clock pin, so a hop's common path               column, partitions one stage above    buffers against 11,637 to
     held almost none of about 740 ps of             the tap (Specification, section 6).   global route, setup TNS
     insertion, and the tree stage                                                         -2,144 against -3,599 ps,
     inserted 8,817 hold buffers.                                                          hold equal

C3   The 320 ps slew limit was set only    medium    The limit stands in both SDCs of      tree stage of tree-trunk:
     in the ECO stages. The first whole              the top, which every stage reads.     740 pins over, repaired
     sign-off run found 125 pins over it,            A patch stage repairs slew on the     with 1,403 buffers;
     up to 0.68 ns.                                  routed top's extracted wires.         rebuild-3 sign-off 1 pin
                                                                                           over (373.4 ps);
                                                                                           rebuild-5 sign-off 0 pins,
                                                                                           worst 281.4 ps

C4   Scan inputs into u_bank_1 and         low       Each partition's scan ports at the    outline check, pass (fails
     u_bank_4 ran about 450 um from the              die edge in the side channel next     on the old floorplan);
     south centre pins and were the                  to it, and the top's chains out       chain ends 158 to 273 um
     worst paths at global route.                    from and back to the centre channel.  from the ports; rebuild-2
                                                     Ports on M7 across the partitions     global route, no overflow,
                                                     overflowed global route.              setup -23.5 ps before
                                                                                           repair against -649.2 ps

C5   The README gave 23,976 synthesized    low       Every figure in the README names      README table against
     top cells while the sign-off run                its run.                              runs/signoff.csv
     read 27,314.

C6   With the slew limit set, setup        medium    Timing repair at global route runs    tree-control and
     repair inside incremental routing               outside incremental routing, as in    tree-trunk global route,
     stopped the router on a corrupt                 the stock flow.                       both complete, no
     edge usage (GRT-0229), with either                                                    overflow
     clock tree.

C7   The partition's committed budgets     medium    None yet. The committed budgets       bank-budgets-report: 24
     are exceeded by four maxima on the              stay, since flat timing of the        of 28 pass on top-route-6,
     placed top of top-route-6, the row              routed design is the judge.           25 of 28 on rebuild-1;
     credit input by 66 ps.                                                                flat-7 and flat-8 (clean
                                                                                           rebuild) pass

H1   The chains were stitched by           medium    The tree stage restitches the         hold-2 at global route:
     location before the clock tree, in              chains along a depth-first walk of    6,632 of 7,699 hops on one
     strips that crossed leaf nets and               the built tree, later branches        leaf, 55 buffers on scan
     clock gates. 1,540 of a partition's             first (Specification, section 8).     inputs against hold-ref's
     7,699 hops lay on different gates,                                                    10,505
     down to -38.5 ps before repair.

H2   Hold repair padded every endpoint to  medium    Functional paths are repaired to      hold-2 at global route:
     one margin, 15 ps at the tree stage             their margin with the scan inputs     hold +8.2 ps at FF, no hop
     and 25 ps at global route, above the            left out, and the scan inputs then    on one leaf buffered
     14.3 ps that an unbuffered hop on               to 8 ps (Specification, section 11).
     one leaf holds. 3,116 buffers went
     to such hops.

H3   The top's ECO set 10 ps more hold     medium    The extra uncertainty is applied      top-5's ECO stage (top-6's
     uncertainty on the clock pins of the            with the scan inputs and the paths    database): 666 hold buffers
     registers that capture from a                   from the top's own registers and      against rebuild-3's 5,864,
     partition, which covers every check             ports left out, which are repaired    398 buffers on the top's
     of those flops, scan inputs too. The            afterwards to their own margins.      scan hops in top-6
     stage added 5,864 hold buffers in
     rebuild-3.

H4   The tree stage took the clock pin's   low       The trunk's stages are no register    top-6: the ``clk`` pin
     net for the root of a register tree             tree roots.                           drives the first trunk
     and put five delay buffers between              buffer directly
     the pin and the trunk.

H5   Hold repair had only BUFx2-class      low       None. Freed for hold repair, the      hold-hb against hold-1:
     cells, since the platform bars                  HB cells saved 1,222 cells and 47     45,315 against 46,537
     ``*xp*``, which holds the HB hold               um² at global route and left one      cells, 1 congestion marker
     cells.                                          congestion marker.

H6   Without the scan hold buffers the     medium    The outline is 153.63 um high, sized  hold-2 at global route,
     partition reads 52.40% on release               from the first global route with the  53.92%
     1.0's outline, at the edge of 54%               new order and margins
     within 2 points.                                (Specification, section 5.1).
===  ====================================  ========  ====================================  ==========================

