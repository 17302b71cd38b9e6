.. =============================================================================
.. top_signoff.rst    Top clock tree, routing and sign-off runs
.. =============================================================================

===============================================
Run Record: Top to GDS and Sign-off
===============================================

1 First pass
============

The first routed top (top-route-1, then an ECO round that routed every net
again) reached GDS, and its whole sign-off run (``top_full``, at commit
``b2bc267``) failed in five checks. IR drop (2.27% on each rail), DRC, LVS
and the level check passed. The tool's lines are listed below.

===========  ===================================================================
Check        Tool's line
===========  ===================================================================
clocks       slew/func/TT 252.25 ps (at most 60),
             u_collector/lane_row_credit[3]$_SDFF_PP0_/CLK; 2 of 7363 pins
             over. port_skew/func/FF/clk 0.050141 ns (at most 0.05)
electrical   slew/func/SS 125 pins over; worst wire22887/A 0.6767 ns (at most
             0.32), wire5500/A 0.4193 ns
slack        setup/func/SS -0.028521 ns, group_ready to
             u_group_skid/u_spare_gate/u_icg/ENA; hold/func/FF -0.01786 ns,
             u_bank_5/bank_rsp_data[128] to u_crossbar/rsp_data[1][258]; 226
             of 17505 endpoints miss
routing      rules/Metal_Spacing/M3 1, VSS and scan_out[33] at 335.062 0.024
             um, and one Lef58EolKeepOut marker at the same place
record       runs/signoff.csv has no row for pge_top
===========  ===================================================================

2 Diagnosis and fixes
=====================

The clock slew and the port skew came from one register. The clock tree
stage had moved port registers that arrived late up to the input of their
leaf buffer, and this one landed on a trunk net with no buffer near it. That
step is gone. Late port registers are left to the ECO stage, which moves a
register only onto another leaf net within 80 um.

The worst slew misses were on nets that ran along the die's south edge on
M2, for 165 um below the south partitions. The partition's abstract
obstructs M1 to M6 except a 0.6 um strip along its macro edge, and in every
slot that edge lies on the die's edge. ``wire22887`` was fed from the centre
channel at (332, 16) over such a strip to the channel at x = 167, and
``wire5500`` was the first buffer of ``scan_in[10]``. The floorplan now
obstructs those strips on M1 to M6, so these nets go up the channels to the
spine. The other misses were within 30% of the limit, on the scan enable
tree of the crossbar queues and on collector inputs. Global route now
repairs slew with a 25% margin and load with 20%.

The setup miss was structural. ``group_ready`` has 470 ps counted from the
registers' mean clock arrival, and the output skid buffer's clock gates,
which the ready enabled, were clocked 190 ps ahead of that mean. The RTL
keeps the ready out of both enables (commit ``5151e37``, specification
section 11).

The hold misses were on partition-to-crossbar paths. The tree had been
balanced to the latency of the placed partition's abstract, which was later
replaced by the final views. The tree is now built with the final views in
place, and hold is repaired to 10 ps at global route and 8 ps in the ECO.

The two routing markers were between a pin and vias that the final stage
had added to the supply rails on the die's edge, after routing. That step
now runs in the grid stage, before the pins are cleared of the straps.

The ECO round routed every net again and lost up to 18 ps of hold doing so.
It is now skipped when the routed database is clean at both corners.

3 Second pass
=============

The second pass (top-route-2) was built by make from commit ``66fdd65``
with the partition's views of bank-route-3, from synthesis on, since the
RTL and the shared stage setup had changed. Its stage figures are below,
from each stage's log and report.

==================  =======  ==========  ========  ========  ====================
Stage               Cells    Setup SS    Hold SS   Hold FF   Note
==================  =======  ==========  ========  ========  ====================
Placement           30,468   +47.7 ps                        estimates
Clock tree          39,830   +20.9 ps    -7.4 ps   -3.7 ps   estimates
Global route                 -34.8 ps    +14.8 ps  -13.5 ps  after repair
Final, extracted             -54.8 ps    -21.7 ps  -32.6 ps  TOP_ECO=0
==================  =======  ==========  ========  ========  ====================

Detailed routing took 2,077 s and left 2 markers, both between the pin of
``scan_in[15]`` at (340.12, 0.05) on M4 and the new obstruction over the
strip of ``u_bank_6``, which starts at the same x as the channel's pin
region ends. The obstruction should stop 1.08 um short of the partition's
sides, where the abstract's own free strips continue the channel.

Global route had no overflow on any layer. Before its repair it read
-519 ps of setup at SS, from 778 slew misses against the 25% margin; repair
inserted 459 buffers and resized 256 cells. Hold repair then took 2,816
buffers and most of the stage's 4,243 s. Setup repair left -34.8 ps on 154
endpoints, all from ``group_ready`` into the output skid buffer's registers.

That path now runs from the pin through the ready logic to a multiplexer
ahead of each of the 145 registers, in 374 ps. The registers sit behind the
main clock gate and are clocked at 671 ps at SS with the early derate, while
the port delay counts from a mean arrival of 778 ps with the late derate, so
107 ps of the port's 470 ps go to the gap between the two, much of it the
5% derates on a tree of about 700 ps.
The ECO stage now moves such a gate's clock later while the inputs miss
and the outputs have more slack, which was seen to work on the clock-tree
database in a scratch session (two buffers moved 16 ps from the output side
to the input side), but this pass took the routed database to the final
stage without the ECO round (``TOP_ECO=0``) to leave time for its sign-off
run. The lasting fix is a shorter tree: the register tree takes seven
delay buffers at its root to wait for the partitions' tree.

4 Sign-off of the second pass
=============================

The sign-off run of top-route-2 (``build/signoff/top_route2``, commit
``4b05eb2``) ran every check but DRC, which took 89 minutes of the first
run and was left out for time. The partition's level check read its
SIGNOFF PASS. Bench, coverage, mutants, gate-level simulation, equivalence
to the RTL, crossings, placement, grid, power, IR drop, LVS, SDC and
exception checks pass. The misses are listed below with the tool's lines.

===========  ===================================================================
Check        Tool's line
===========  ===================================================================
slack        output_setup/func/SS -0.048135 ns, u_bank_7/scan_out[2] to
             scan_out[30]; setup/func/SS -0.030205 ns, ingest_data[70] to
             u_ingest_skid/out_data[70]; hold/func/FF -0.032591 ns,
             u_bank_5/bank_rsp_data[102] to u_crossbar/rsp_data[1][232], 565
             of 17505 endpoints miss
clocks       port_skew/func/SS/clk 0.057179 ns,
             u_collector/lane_row_credit[3]; slew/func/TT 94.919 ps,
             u_crossbar/rsp_data[1][43]/CLK, 1 of 7363 pins over
electrical   slew/func/SS 103 pins over; worst output21041/A 0.453 ns
routing      rules/Metal_Spacing/M4 1 and rules/Lef58SpacingEndOfLine/M4 1,
             obstruction and scan_in[15] at 340.121 0.060 um
===========  ===================================================================

The group port, which failed the first run, now passes. The ingest port
fails in its place: its skid buffer's registers are clocked early behind
their gate, as the group port's were at global route. The worst hold
endpoints are registers of ``u_crossbar/rsp_data[1]``, the group that also
holds the one clock pin over the slew limit. The slew misses sit on the
output port buffers, which drive the long wires to the pins. The ECO round
is meant to repair all of these but the routing markers.

The ECO script was run on the same routed database in a scratch folder,
outside make, while the sign-off ran. Before its second routing it moved
``lane_row_credit[3]`` from 57.2 ps to a leaf net at 44.0 ps, put two delay
buffers ahead of the ingest skid buffer's main clock gate (input slack
+11.2 ps), and repaired the 103 slew and load misses, to setup +6.5 ps and
hold +8.0 ps at SS and +8.0 ps at FF with extraction. After the second
routing (2 markers, the same two) and the final stage it read setup +1.9 ps
at SS and hold +10.9 ps at SS and -16.2 ps at FF with extraction. That
database was not signed off, and the ECO stage of make has not yet produced
it.

5 Third pass
============

Flat timing with the port reference taken from the top's registers found
that the partition's views had been written without wire parasitics (Run
Record: Partition Timing Views). The views were written again from
bank-route-3, and the third pass (top-route-3) was built by make from the
clock tree stage on, at commit ``1d058cb``, with these changes besides:

- the die-edge obstructions stop 1.08 um short of each partition's sides;
- a flop more than 60 um from its leaf buffer moves to the nearest leaf net
  under the same clock source, which moved three crossbar registers that sat
  93 to 114 um from theirs;
- the ECO stage sizes up the delay buffer in front of each partition's clock
  pin, since the pin now carries 17 fF, and its second detailed route follows
  the kept global routing guides instead of a fresh global route.

The ECO script with kept guides was first run outside make on top-route-2's
routed database (eco-try-2): its detailed route took 3,809 s on six threads
and ended with the same 2 markers as before, which lie where the old
obstruction met the channel.

Stage figures of top-route-3, from each stage's log and report:

=====================  ==========  ========  ========  ================================
Stage                  Setup SS    Hold SS   Hold FF   Note
=====================  ==========  ========  ========  ================================
Clock tree             -24.6 ps    -50.9 ps  -11.9 ps  estimates, 8,169 hold buffers
Global route           -64.3 ps    +16.7 ps  -4.2 ps   after repair, 2,079 hold buffers
Routed, extracted      -109.4 ps   -10.9 ps  -19.7 ps  before the ECO, 75 slew misses
ECO, repaired          -25.0 ps    +17.4 ps  +15.0 ps  before its routing, 1 slew miss
Final, before swaps    -55.6 ps              +3.7 ps   after the ECO's routing
Final, extracted       -0.5 ps     +5.8 ps   +10.9 ps  after 133 SLVT swaps
=====================  ==========  ========  ========  ================================

The new views put the partition's latency at 251.8 ps at SS, against
170.9 ps before. The tree builder answered with a later register tree: the
mean register arrival at SS is 808.5 ps, against 695.6 ps in top-route-2,
and the partitions' pins still took one to four delay buffers each to come
within 15 ps of it. Global route had no overflow and detailed routing left no
marker, in 3,819 s and 1,771 s.

At the routed database the worst paths ran from the chain ends of
``u_bank_7`` and ``u_bank_4`` to ``scan_out`` (-109.4 ps), across about
450 um to the scan pins in the centre channel, and began with 111 ps of slew
at the partition's clock pin. The ECO's larger driver there brought that
slew to 42 ps, and the chain-end paths were repaired. It left -25.0 ps on
two endpoints, from ``query_data`` into the query port registers. That path
holds ten hold buffers (275 ps at SS) where about six would do: hold at FF
needs the data 81 ps after the reference register's early arrival, since the
5% derates on a tree of about 500 ps at FF set the reference and the port
register 72 ps apart, and repair put in more than that, at slack +41.6 ps at
FF (placement estimates on the global-route database).

The ECO's second detailed route followed the kept guides and ended with no
marker after 3,415 s, but setup at SS came back 30.6 ps worse than at its
repair (-55.6 ps), and hold at FF 11.3 ps worse (+3.7 ps). The final stage
then swapped 133 buffers on the failing paths to their SLVT twins, which
left -0.5 ps at SS, from ``scan_in[32]`` into ``u_decoder/load_data[54]``,
and +10.9 ps of hold at FF. The count of 133 includes 14 swaps that found
the cell already swapped for another endpoint in the same round, so 119
cells are SLVT (0.24%, scripts/vt_share.py). The top has 49,433 cells of its
own, taps and fill aside.

6 Next steps
============

In order: remove surplus hold buffers on port input paths that miss setup
(one at a time, while hold keeps its margin at both corners), as a scripted
round on the routed database; give the partitions' clock pins a stronger
last stage in the clock tree stage itself; shorten the register tree, whose
derates cost every port path about 80 ps; and place the scan pins of the
outer partitions' chains nearer to them.

7 Rebuild on a new machine
==========================

The whole sign-off run of top-route-3 was under way when its machine was
replaced, and that run ended with it. Its results were not kept, so none of
its checks is counted here, and top-route-3 has no sign-off run. Every build
product went with the machine too.

Both levels were built again from commit ``7d10d7e`` with make. The partition
(bank-route-4, ``make bank-views bank-final``, four threads) gave the same
final report as bank-route-3: 56,354 cells, 7,206.3 um2 of cell area,
55.28% utilization, setup +37.3 ps at SS, hold +35.5 ps at SS and +9.7 ps at
FF, extracted. Its stages took 3.1 hours: global route 2,755 s, of which most
is hold repair, and detailed routing 7,202 s, against 1,875 s for the same
routing in bank-route-3.

Reading the final stage again found a fault in its SLVT swaps: a timing
path's pins run from the endpoint back through the launch clock's tree to
the clock port, and the loop took every buffer among them, clock buffers
included. A swapped clock buffer moves the arrival of every register below
it, while the swap was judged by one endpoint's hold. The figures that
top-route-3's final stage reported were read after all its swaps, so they
stand as measured, but how many of its 119 SLVT cells sit in the clock tree
was not counted. The swaps now stop at the launching register's clock pin,
never touch a cell that drives a clock net, keep the design's worst hold at
both corners where it stood or above 10 ps, try the path's other LVT
combinational cells after its buffers, and count each cell once
(flow/scripts/slvt_swap.tcl). ``make slvt-swap-test`` runs them on the routed
partition with 60 ps more setup uncertainty: setup went from -22.7 ps to
+0.3 ps with 18 swaps and the test passed; the old walk, given to the same
test, swapped 16 clock buffers and failed it.

8 Fourth pass
=============

The top was placed again on the new machine by make on twelve threads
(top-route-4). Its clock tree stage did not finish: it was ended once by the
machine's stop and once by hand after 52 minutes, both times in the loop
that gives early port registers delay buffers on their clock pins. A stack
trace of the process showed it in the timer's arrival search: the loop read
every register's offset after each buffer, and each read cost a timing
update of the whole design. The offsets are now read once before any move,
and the early registers get their buffers in rounds, one buffer each and one
timing update a round (flow/scripts/top_cts.tcl, commit
``7adfcdf``). A buffer on one register's clock pin leaves the other
registers' arrivals as they were. On the same placement, 262 registers took
654 buffers in three rounds, and the stage took 2,067 s.

The fourth pass (top-route-5) continued from top-route-4's placement, by
make on twelve threads. The clock tree, global route and detailed route
stages ran at commit ``7adfcdf`` and the ECO and later stages at
``3ff11d1``; no script of the stages before the ECO changed between the
two, so ``make top-gds top-bumps TOP_THREADS=12`` at ``3ff11d1`` rebuilds
the same run.

=====================  ==========  ========  ========  ================================
Stage                  Setup SS    Hold SS   Hold FF   Note
=====================  ==========  ========  ========  ================================
Clock tree             +20.6 ps    -36.4 ps  -15.3 ps  estimates, 8,830 hold buffers
Global route           -88.2 ps    +5.2 ps   +2.7 ps   after repair, 2,795 hold buffers
Routed, extracted      -30.4 ps    -2.3 ps   -13.2 ps  before the ECO, 0 markers
ECO, repaired          -28.8 ps    +19.4 ps  +15.0 ps  7,753 hold buffers, not routed
Final, extracted       -14.1 ps    +3.3 ps   +2.8 ps   after 53 SLVT swaps
=====================  ==========  ========  ========  ================================

Global route had no overflow. Before its repair it read -819.2 ps of setup
at SS; repair inserted 566 buffers against 917 slew and 6 load misses, and
setup repair left -62.9 ps. Hold repair then took most of the stage's
5,748 s. The worst path after it, -88.2 ps from ``scan_in[5]``, ends at the
pin ``scan_in[1]`` of ``u_bank_1`` with 855 ps of slew and 284 ps on its
last wire, and the partition's view asks 178.5 ps of setup at that slew.
The partitions' views carry no slew limit on their pins and the SDC sets
none, so no stage had buffered such nets. A session on the global route
database with placement estimates found 813 partition input pins over the
library's 320 ps limit once ``set_max_transition 320`` was set on the
design, and none without it. The ECO stage now sets that limit before its
repair (commit ``40df546``). Detailed routing left no marker after 2,637 s.

The ECO stage took three runs on this routed database. The first moved 84
ingest skid registers onto the net of one register's delay buffer, a BUFx2
made by the clock tree stage, since that net's one register sat near the
mean; it then stopped in the new hold buffer trim (flow/scripts/hold_trim.tcl,
run before the setup repair) with GRT-0703, "no segment was found in the
routing that connects to the pin position", at the trim's seventh removal,
made while global routing was in its incremental mode. The move now takes
only the tree's own leaf nets, at most four registers to a leaf, and the
trim is no longer called by the stage (commit ``e887752``). The trim's test
on the partition (``make hold-trim-test``) passes, since it runs with no
global routing open; the crash on the top was not examined further.

The second run repaired setup to -180.9 ps at SS, against -30.4 ps routed,
and was ended by hand in its detailed routing. A session that ran the
stage's script up to its setup repair on the same database showed the
cause: the port delays count from the register that the SDC finds nearest
the mean arrival when it is read, here ``u_group_skid/out_data[102]``,
which sits behind the group skid buffer's clock gate. The stage then gave
that gate eight delay buffers to help the ``group_ready`` inputs, which
moved the reference 180 ps later with the registers, so every port input
lost 180 ps, the inputs' slack never rose, and hold repair worked on
output paths against a late reference (11,709 hold buffers). The reference
register is now left in place and its gate gets no buffers (commit
``3ff11d1``).

The third run moved ``lane_row_credit[3]`` (47.8 ps off the mean) to a leaf
at 33.9 ps, gave no gate a delay buffer, and repaired 874 slew misses with
1,546 buffers. Its setup repair went from -46.2 to -28.8 ps at SS, at
``u_bank_4/scan_in[0]``; the 27 ps between -46.2 and the routed -30.4 ps
come from the larger driver at the partitions' clock pins, which brings
their registers earlier. Registers that capture from a partition (4,304)
were then repaired for hold with 10 ps more uncertainty than the SDC's,
since flat timing of the third pass read up to 11 ps less hold on those
paths than the views did.

The ECO's second detailed route, of 30,576 nets on the kept guides, left
no marker; the stage took 4,653 s. The final stage read -70.9 ps of setup
at SS before its SLVT swaps and -14.1 ps after 53 of them in 11 rounds, none
refused for hold, with -16.0 ps of total negative slack: ``scan_in[16]``
(-14.1 ps) and ``scan_in[5]`` (-2.0 ps), the scan inputs into ``u_bank_4``
and ``u_bank_1``. Hold reads +3.3 ps at SS and +2.8 ps at FF, within
``u_crossbar`` at FF. The SLVT share is 0.10%, 53 of 54,526 cells
(scripts/vt_share.py). make then wrote the GDS and the bump list; the
other own checks, flat timing and the sign-off run of top-route-5 were not
run.

9 Checks on the fourth pass
===========================

A sign-off run of top-route-5 with the checks slack, clocks, electrical,
parasitics, corners, routing and antenna (build/signoff/top_route5_timing,
four jobs, 66 minutes) and flat timing (flat-4, Run Record: Flat Timing of
Both Levels) followed the final stage. The sign-off run gave the results
below.

============  ======  ===========================================================
Check         Result  Figure
============  ======  ===========================================================
slack         OPEN    setup -15.2 ps at SS, ``scan_in[16]`` into ``u_bank_4``, 2 of 17,505 endpoints; hold met in both modes at SS, TT and FF (+2.8 ps)
clocks        OPEN    port skew 55.1 ps at SS at ``u_collector/lane_row_credit[3]``, 30 of 466 port registers over 50 ps; clock slew 50.2 ps at TT
electrical    OPEN    11 pins over 320 ps at SS, worst 380 ps at ``u_collector/g_lane[5].g_entry[0].stored[3]``; 3 at TT and FF
routing       OPEN    44,615 markers: 36,426 min area, 8,166 corner spacing, 23 others
parasitics    PASS
corners       PASS
============  ======  ===========================================================

The flow's own detailed routing had left no marker, and the routing
check noted that no wire had a patch. Since commit ``074a0b0`` the final
stage has written its DEF after the extraction that its SLVT swaps need,
and extraction drops the router's patches from the wires, which is why
the stage wrote its DEF first until then. top-route-2, whose final stage
had no swaps, left 2 markers in the same check. The DEF is now written
before any extraction, and the relink stage applies the swaps, listed by
the final stage, to the DEF that it reads back.

Flat timing missed setup on four scan chains into partitions and hold on
partition outputs into the crossbar (flat-4). Both faults come from the
top's own chains and from the partition's views and are described in the
flat timing record.

10 Late ECO
===========

A stage between the ECO and the final stage (flow/scripts/top_late_eco.tcl)
repairs what the checks above found, on the ECO's routed database:

- A chain of buffers from an input port into a partition pin with less than
  80 ps of setup slack at SS, after extraction, is taken out and buffered
  again every 60 um or less with BUFx12f, up the port's channel and along
  a track 5 um inside the spine.
- The partitions' arcs are derated early by 0.905 in place of the SDC's
  0.95, since the views hold the late delay, and hold is repaired to 8 ps.
- The library's 320 ps slew limit is set on the design and slew is
  repaired, for the pins that the sign-off run found over it.
- Every signal and clock wire is removed and routed again on the kept
  guides.

The stage's first run routed only the touched nets on top of the old
wires. The detailed router read many zero-length segments of the old wires
("Error2: bp.y() >= ep.y()") and stopped with "checkConnectivity break, net
query_data[12]". The second run (top-route-6) removed every wire as the ECO
stage does. Its log gives the figures below.

=================================  ==========================================
Step                               Result
=================================  ==========================================
Routed ECO database, extracted     setup -70.9 ps at SS, hold +2.8 ps at FF
Chains rebuilt                     6, with 50 buffers removed and 34 placed
Slew repair                        63 buffers on 59 nets
Hold with the partitions' derate   -16.2 ps at SS, -5.7 ps at FF, 222 endpoints
Hold repair                        252 buffers, +8.1 ps at SS, +8.0 ps at FF
=================================  ==========================================

The six chains ran 631 to 825 um through their buffers for 253 to 422 um of
the planned way. With global-route estimates they read +236 to +377 ps of
setup at SS and at least +143 ps of hold at FF. ``scan_in[28]`` into
``u_bank_7`` (+25.2 ps) was left as it was, since its port lies beside the
channel and the way would cross ``u_bank_6``. After hold repair the stage
read -33.8 ps of setup at SS with the new chains on wire-load estimates;
that path was not examined.

Detailed routing of the 56,309 nets took 16 iterations to reach no
marker (27,019 after the first, 56 after the ninth, 4 after the
fifteenth), and the stage took 7,525 s. The final stage, built by make at
commit ``887550b``, read -28.2 ps of setup at SS before its swaps and the
figures below after 76 swaps in 2 rounds, with extraction
(build/flow/pge_top/reports/6_final.rpt).

==============================  ==========  ==========
Figure                          SS          FF
==============================  ==========  ==========
Worst setup                     +0.3 ps     +138.5 ps
Total negative setup            0.0 ps      0.0 ps
Worst hold                      +19.4 ps    +9.5 ps
==============================  ==========  ==========

The worst setup path is ``scan_in[32]`` into ``u_decoder/load_data[54]``,
a top register, whose chain of BUFx16f also runs 146 and 121 ps on single
hops. The SLVT share is 0.14% (76 of 54,825 cells), the outline check
passes, and the relink stage applied the 76 swaps to the DEF that the
final stage wrote before its extraction.

A third run of the stage (top-route-7, on the same ECO database) adds the
port register step, after the sign-off run of top-route-5 found 30 of 466
port registers more than 50 ps from the mean at SS. Its first try moved
only registers between leaves and found no nearer leaf for the ingest skid
registers, which came out 46 to 51 ps early although the clock tree stage
had given each two BUFx2 delay buffers of its own. An early register with
no later net nearby now gets up to two more. A try that read the clock
arrivals without bringing the timing up to date gave each of them two
buffers, since the offsets did not move; the offsets are now read after a
timing update. The run that followed, from the same database, gave the
figures below before routing.

=======================================  ====================================================
Step                                     Result
=======================================  ====================================================
Port registers over 35 ps                207: 205 early, 2 late
Moved to a nearer leaf                   1, ``u_crossbar/rsp_data[1][130]``, +36.9 to +0.9 ps
Given one delay buffer                   205, from -35.0 to -50.7 ps, now -18.7 to -33.7 ps
Left as they were                        ``u_collector/lane_row_credit[3]``, +55.1 ps, no nearer net
Hold with the partitions' derate         -15.8 ps at SS, -5.7 ps at FF
Hold repair                              +8.1 ps at SS, +8.0 ps at FF, setup -22.3 ps at SS
=======================================  ====================================================

Its detailed routing took 32 iterations to reach no marker, and the stage
took 8,995 s on six threads beside the sign-off run of top-route-6. The
final stage, with the 5 ps swap margin of commit ``3e5757b``, read -23.2
ps of setup at SS before its swaps and the figures below after 91 swaps in
3 rounds (build/flow/pge_top_v2/reports/6_final.rpt). Its GDS, own checks,
flat timing and sign-off run were not made before this stop landed.

==============================  ==========  ==========
Figure                          SS          FF
==============================  ==========  ==========
Worst setup                     +9.8 ps     +139.0 ps
Total negative setup            0.0 ps      0.0 ps
Worst hold                      +3.8 ps     -3.1 ps
==============================  ==========  ==========

The hold miss is a scan shift path inside the ingest skid buffer,
``spare_data[29]`` into ``spare_data[60]``, whose capture register now has
a delay buffer of its own. The stage repaired hold after adding those
buffers, with their new clock nets on wire-load estimates, and the routed
clock came out later than that. The stage's hold repair should run on
those nets after a global route estimate, or with a margin for them.

11 Sign-off of top-route-6
==========================

The whole sign-off run of top-route-6 (build/signoff/pge_top, seven jobs,
started at commit ``887550b``) had not finished when this record was
written; DRC was still running. The checks that had reported are listed
below.

============  ======  ===========================================================
Check         Result  Figure
============  ======  ===========================================================
slack         OPEN    setup -0.3 ps at SS, ``scan_in[32]`` into ``u_decoder/load_data[54]``, 1 of 17,505 endpoints; hold met in both modes at SS, TT and FF
clocks        OPEN    port skew 53.1 ps at SS at ``u_collector/lane_row_credit[3]``, 36 of 466 port registers over 50 ps at SS, none at TT or FF; clock slew within 60 ps
electrical    FAIL    every item met; the pending row from top-route-2 is stale and is removed
routing       FAIL    every item met; the pending row from top-route-2 is stale and is removed
ir            PASS    2.27% on each rail
lvs           PASS
others        PASS    lock, size, design, bench, structure, equiv, coverage, placement, gatesim, rtl, mutants, grid, macros, power, crossings, parasitics, corners, exceptions, constrained, sdc
============  ======  ===========================================================

The routing check ended with every item met after 6,725 s (top-route-5:
44,615 markers). Its strip reports under build/signoff/pge_top/routing list
a few tens of small end-of-line, corner and metal spacing markers on M2 to
M4 each; how they relate to its verdict was not examined. DRC had read 384
of its 572 windows.

The final stage's own extraction read +0.3 ps on the path that sign-off
reads at -0.3 ps, so the stage now swaps paths under 5 ps (commit
``3e5757b``). The port skew misses are the ingest skid registers, early
by up to 50.7 ps, and ``u_collector/lane_row_credit[3]``; the late ECO of
top-route-7 gives the first a delay buffer each.

12 Vt swaps in the final stage
==============================

The hold miss of top-route-7 and the port skew misses are repaired in the
final stage by swapping cells for twins of another Vt, which have the same
footprint and pins, so that no wire moves and the late ECO's routed
database stands (commits ``8658a5c`` and ``26c706c``).

- A port register more than 45 ps after the mean clock arrival at SS gets
  an SLVT twin of its leaf clock buffer.
- A port register more than 45 ps before the mean at SS gets RVT twins of
  the delay buffers on its own clock path, nearest first, until it is
  within 45 ps.
- Either swap is kept only if no port register on the buffer's net ends
  more than 45 ps off the mean (late side for delay buffers) at SS or FF.
- Hold misses under 3 ps at SS or FF get slower twins of the cells on
  their data path, SLVT to LVT or LVT to RVT, buffers first and then the
  launching register, one a round. A swap is kept only while every path
  through the cell keeps 10 ps of setup at SS. This runs before the setup
  swaps and again after them.
- The relink stage reads the RVT LEF and Liberty, and the GDS stage the
  RVT layout.

The first run, top-route-8, used top-route-7's late ECO database. Its
final stage log gives the lines below.

.. code-block:: text

   Before swaps: setup -23.2 ps at SS, hold -3.1 ps at FF
   Port register u_collector/lane_row_credit\[3\]$_SDFF_PP0_: +55.4 ps at SS, +44.3 ps with SLVT leaf clkbuf_leaf_73_clk_regs
   After 3 hold swaps in 3 rounds (0 refused): setup -23.2 ps at SS, hold 17.4 ps at SS and 3.2 ps at FF
   After 91 setup swaps in 3 rounds (0 refused): setup 9.8 ps at SS, hold 17.4 ps at SS and 3.2 ps at FF

The three hold swaps were the buffers ``hold34410`` and ``hold24243`` and
the launching register ``u_ingest_skid/spare_data[29]``, all to RVT. A try
that swapped only buffers stopped at -0.8 ps at FF, since the path from
``spare_data[29]`` into ``spare_data[60]`` holds a single buffer. The first
relink of that try crashed in the timer's swap callback
(``sta::equivCellsArcs``), because it had no RVT Liberty loaded.

Flat timing on top-route-8 (flat-6) failed in every session that ran:

.. code-block:: text

   FAIL: 2 loaded drivers without parasitics, see func_slow_unannotated.txt
   func   slow   setup      9.8 ps  hold      1.6 ps  ...  unannotated 2  FAIL

The two drivers are ``clkbuf_leaf_129_clk_regs`` and
``clkbuf_leaf_133_clk_regs``, whose nets have no wires in the final DEF.
The late ECO's port register step had moved
``u_crossbar/rsp_data[1][130]`` from the second leaf to the first and
cleared both nets' guides before ``global_route -start_incremental``, so
incremental global routing made no new guides for them, and the detailed
router left both open with no marker. Its sign-off run was stopped before
its LVS. The fast sessions failed too, on the flat timing script's own
library lookup, which found two SIMPLE RVT libraries at FF; it now takes
the 2021 one that sign-off reads.

The late ECO at the head of main is therefore returned to its version of
commit ``d9e59ce``, without the port register step, and the Vt swaps above
take its place. The final stage now stops on any signal or clock net with
two or more pins and no wire; on top-route-7's late ECO database it stops
with ``2 nets have no wires: clknet_leaf_133_clk_regs
clknet_leaf_129_clk_regs``.

The second run, top-route-9, is built by make at commit ``26c706c`` on
top-route-6's late ECO database, which make kept, since the late ECO's
script is the same. Its final stage took 1,631 s and gives the lines below.

.. code-block:: text

   Before swaps: setup -28.2 ps at SS, hold 9.5 ps at FF
   Port register u_collector/lane_row_credit\[3\]$_SDFF_PP0_: +53.1 ps at SS, +42.0 ps with SLVT leaf clkbuf_leaf_73_clk_regs
   Delay buffers swapped to RVT: 161
   After 0 hold swaps in 1 rounds (0 refused): setup -28.2 ps at SS, hold 19.4 ps at SS and 9.5 ps at FF
   After 121 setup swaps in 3 rounds (0 refused): setup 5.8 ps at SS, hold 19.4 ps at SS and 9.5 ps at FF

The 161 RVT delay buffers brought 120 ingest skid registers from -46.5 to
-51.2 ps at SS to -38.9 to -45.0 ps. The table compares the final stage's
figures with those of top-route-6 (build/flow/pge_top/reports/6_final.rpt).

==============================  ==============  ==============
Figure                          top-route-6     top-route-9
==============================  ==============  ==============
Worst setup, SS                 +0.3 ps         +5.8 ps
Worst hold, SS                  +19.4 ps        +19.4 ps
Worst hold, FF                  +9.5 ps         +9.5 ps
Port registers over 45 ps, SS   121             0
SLVT cells                      76              122
RVT cells                       0               161
==============================  ==============  ==============

The port register counts are the final stage's own readings, against the
mean of all register clock pins at SS, before and after its swaps:
``lane_row_credit[3]`` late and 120 ingest skid registers early. The relink stage applied the 283 swaps, and the final
DEF has no net of two or more pins without wires.

13 Sign-off of top-route-9
==========================

The first whole sign-off run of top-route-9 (commit ``4b23d8d``, twelve
jobs, 7,947 s) ran in a second checkout, whose build held the top alone.
Every check passed except levels, which found no run of the partition on
its GDS in that build (``fail pge_bank: no run of its own has judged this
GDS``). Without that run the partition's power was not counted, and IR drop
read 0.47% on VDD against 2.27% in top-route-6's run, so that run's power
and IR figures do not stand. The run was repeated in the main checkout,
beside the partition's own passing run.

The second whole run (commit ``1bfe0fb``, thirteen jobs, 6,508 s, with
``--record``) gives SIGNOFF PASS. Its figures are in runs/signoff.csv, and
the table below lists the checks that decide the layout.

============  ======  ===========================================================
Check         Result  Figure
============  ======  ===========================================================
slack         PASS    setup +5.8 ps at SS, ``u_collector/count[1][7]`` into ``u_group_skid/out_data[69]``; hold +22.9 / +18.2 / +9.5 ps at SS, TT and FF in both modes
clocks        PASS    port skew 45.1 ps at SS (``u_ingest_skid/out_data[121]``), 38.2 ps at TT and 37.0 ps at FF (``u_collector/lane_row_credit[3]``), none of 466 over; clock slew 48.2 ps at TT
electrical    PASS    no pin over its slew or capacitance limit
ir            PASS    2.27% on VDD, 2.27% on VSS, with 369.3 mW at TT
lvs           PASS    no open, short or missing port label
routing       PASS    no open net, short or router marker
drc           PASS    no marker beyond the stock rules, on 572 of 2,856 windows
levels        PASS    the partition's own run on the same GDS and RTL
others        PASS    lock, size, design, bench, structure, equiv, coverage, gatesim, rtl, mutants, placement, crossings, grid, macros, parasitics, corners, power, exceptions, constrained, sdc, goals
============  ======  ===========================================================

The top's hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF and
SDC) were made from top-route-9 by ``make top-views`` in 491 s. Their timing
sessions now read the final stage's netlist, since the relinked database's
names did not all match the final SPEF (STA-1650 in a probe session on
top-route-7), and no session reported an unmatched name.

14 Next steps
=============

- Run ``make signoff`` from a clean checkout. The signed-off build was made
  stage by stage by make, with the late ECO database of top-route-6 kept,
  and no clean rebuild of both levels has been run at this commit.
- DRC reads 572 of the top's 2,856 windows of 10 um, as sign-off samples
  them; ``--seed`` draws others, and none was drawn.
- The late ECO's port register step (commit ``071f4b9``) made the ingest
  skid registers 17 ps later with BUFx2 delay buffers, better than the RVT
  swaps do, but it must move registers only after incremental global
  routing starts, or their leaves keep no guides (section 12).
- Set ``set_max_transition 320`` on the design in the top's SDC, so that the
  clock tree and global route stages buffer the long nets into partition
  pins; the late ECO alone sets it now. This changes every stage's input and
  needs a rebuild from synthesis.
- The port reference register of this placement is a group skid register
  behind its clock gate, so the ``group_ready`` inputs cannot be helped by
  delaying that gate. A shorter register tree, whose derates cost every
  port path about 80 ps, is the lasting fix (section 6).
- Hold repair took 8,830 buffers at the clock tree stage, 2,795 at global
  route and 7,753 in the ECO. The hold trim (hold_trim.tcl) should run again
  in the ECO once its crash under incremental global routing is understood.
- Place the scan pins of the outer partitions' chains nearer to them; the
  worst paths at global route and in the ECO were scan inputs into
  ``u_bank_1`` and ``u_bank_4``.
