.. =============================================================================
.. reset_entry.rst    Ports closing at the first edge of a reset
.. =============================================================================

=====================================
Run Record: Reset Entry at the Ports
=====================================

1 Cause
=======

``rst_n`` passed two registers of the top (``u_reset/rst_n_first``, then
``u_reset/reset``) before it reached the registers behind the three stream
ports: ``in_ready`` of the ingest skid buffer, ``query_ready`` and
``out_valid`` of the output skid buffer. The ports therefore stayed open in
the cycle after the first edge that sampled ``rst_n`` low (E1) and in the one
after E2, and closed only after E3. A beat or query held valid across the
reset was taken at E1, E2 and E3 and dropped by the reset. An upstream that
is not reset with the engine and keeps a FRAME start valid across the reset
loses it, and the engine then drops the whole frame.

The testbench checked the ports only once ``rst_n`` had been low for more
than four cycles. The new run ``reset_entry`` reproduces the case: a frame
with voxel shift 2 and K 1, seven of the phase's nine queries accepted and
their rows waiting with ``group_ready`` low, and then a 16-cycle reset with
a CONFIG beat (word 20) and the eighth query held valid. On the RTL of commit
``7af4b3a`` it fails (bench run in its own folder):

.. code-block:: text

   ERROR cycle 6275: reset entry: port high in the cycle after edge 1 of reset (ingest_ready 1 query_ready 1 group_valid 1)
   ERROR cycle 6276: reset entry: port high in the cycle after edge 2 of reset (ingest_ready 0 query_ready 1 group_valid 1)
   ENTRY ports low in 18 of 20 cycles, from the cycle after the first edge of reset to cycle 5 after reset, ingest_ready high in cycle 6
   BENCH FAIL

The generic check, which now starts from the cycle after E1 in every reset
of every run, also fails run ``reset +seed=21`` on that RTL.

2 Fix
=====

The register that drives each port also clears on ``rst_n`` taken from its
pin (``port_close`` in ``pge_top``, ``in_close`` and ``out_close`` of
``pge_skid_buffer``). The other handshake registers of the skid buffers
follow the reset register as before. A beat taken at E1 reaches the decoder,
which is reset one cycle later, and rows that the collector passes on while
``group_valid`` is held low are dropped. Release is unchanged:
``ingest_ready`` rises at the fifth edge that samples ``rst_n`` high.

With the fix all twelve bench runs pass (``make bench``, 15 of 15 items),
and the figures stay at 30.995 cycles per neighbour and 0.798 hot-bank
requests per cycle. With only the ``query_ready`` part of the fix undone,
``reset_entry`` still fails (``query_ready 1`` in the cycles after E1 and
E2). CI's mutant run (``make mutants``) passes with the same three survivors
as before (Run Record: Mutants).

3 Layout
========

The new paths run from the reset pin at the south edge of the centre channel
to the ports at the west, north and east edges, with the 500 ps of the
reset's input budget spent outside. The first top built with them (top-2,
commit ``0345d37``, in which both handshake registers of each skid buffer
took ``rst_n``) missed setup at its tree stage on every such path that left
the centre channel:

============================================  ===========  ==============
Endpoint                                      Placed at    Slack at SS
============================================  ===========  ==============
``u_ingest_skid/out_valid``                   (46, 202)    -89.3 ps
``u_ingest_skid/in_ready``                    (46, 201)    -82.0 ps
``query_ready``                               (335, 400)   -29.7 ps
``u_group_skid/in_ready``                     (408, 200)   -6.5 ps
``u_group_skid/out_valid``                    (413, 200)   +1.4 ps
============================================  ===========  ==============

Global placement left each register at its own port, up to 540 um of way
from the reset pin. The ingest registers' clocks arrived 102 ps before the
port reference register's, and the rest of the design held +21 ps or more.

Only the three registers that drive a port now take ``rst_n``, and the
placement stage moves each of them along the way from the reset pin to its
port's pin, up the centre channel and then along its row, to the point that
divides the way in proportion to the time left on each side: the period less
the reset's 500 ps, and the period less the port's own external delay. The
query ready register leaves the query fence for this. On top-2's global
placement the ingest register moves from (45.7, 201.3) to (280.4, 201.3),
``query_ready`` from (335.1, 402.8) to (335.4, 240.2), and the output
register by 5 um.

top-3 (commit ``2a9865f``) moved the registers alone. Their D gates stayed
at the ports, so the reset ran to the port and back. Its tree stage read
-251.4 ps at SS into the ingest register and -37.0 ps into
``query_pin_data[31]``, and its global route -339.9 ps. It was stopped in
detailed routing. Commit ``eaff949`` moves every gate that feeds only a moved
register with it (5 gates with the ingest register, 8 with ``query_ready``, 3
with the output register). On top-3's global placement, with ideal clocks
and no repair, the reset paths then read +61.8, +29.9 and -13.4 ps at SS.

top-4 (commit ``54132a2``) is the first top built with that move. The
placement stage moved the ingest register 223 um east with 5 gates,
``query_ready`` 1 um with 8 gates and the output register 0.3 um with 3
gates. Its stages read as follows, at SS for setup and at FF for hold.

================  ==========  ==========  ==============================================
Stage             Setup       Hold        Worst setup endpoint
================  ==========  ==========  ==============================================
Tree              -34.9 ps    -1.8 ps     ``query_pin_data[31]`` from ``query_data[31]``
Global route      -22.2 ps    +9.4 ps     ``u_group_skid/out_valid`` from ``group_ready``
Routed            +16.2 ps    -10.7 ps    ``group_data[68]``
ECO, repaired     +4.0 ps     +13.9 ps    before the ECO's second routing
================  ==========  ==========  ==============================================

No reset path was the worst at any stage. At global route, read again with
the constraints after the parasitics, they held +12.5 ps into the output
register, +27.3 ps into ``query_ready`` and +55.0 ps into the ingest
register. The tree stage's worst path is a side effect of the move:
``query_ready`` clears when a taken query has bit 31 set, so that bit now
also feeds a gate 167 um south of the pins, and the buffer that placement put
on the shared net loaded the port's driver with 31 fF (139 ps at the pin).
Repair at global route took this path back to +36.0 ps. The routed figures
come from the database extracted in a session of its own, with 35 slew
violations left for the ECO stage.

The late ECO and patch stages were left out (``TOP_LATE_ECO=0``,
``TOP_PATCH=0``, the defaults at commit ``a97ce06``), and the final stage
took the ECO's database. Read before its swaps it had -17.4 ps at SS, on
``query_data[31]`` into ``query_ready``, and six SLVT swaps left +15.2 ps.

.. code-block:: text

   Before swaps: setup -17.4 ps at SS, hold 6.4 ps at FF
   After 6 setup swaps in 7 rounds (0 refused): setup 15.2 ps at SS, hold 6.2 ps at SS and 7.7 ps at FF

On the final database, with its SPEF at both corners and the constraints
read after it, the reset paths held +74.4 ps into ``query_ready``, +89.8 ps
into the output register and +94.8 ps into the ingest register at SS, and
at least +42.1 ps of hold at FF.

The sign-off command's whole run of this top (``make signoff-top-run
SIGNOFF_ARGS=--record``, 10 jobs, its own folder) failed the electrical
check on slew. Six nets that run about 150 um down the channels between
partitions reached up to 398 ps at SS against the 320 ps limit, in both
modes and at every corner.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 3517 s
   PASS  slack        30 of 30 items passed, 3518 s

   place23307/A                            0.320000    0.398128   -0.078128 (VIOLATED)
   place23318/A                            0.320000    0.378157   -0.058157 (VIOLATED)
   output23631/A                           0.320000    0.374190   -0.054190 (VIOLATED)

Setup read +15.6 ps at SS (``query_data[31]`` into ``query_ready``), +90.4
ps at TT and +118.9 ps at FF, and hold +6.3 / +9.0 / +7.7 ps at SS / TT /
FF. Every other check that had finished by then passed: lock, size, equiv,
structure, design, bench, coverage, gatesim, rtl, mutants, grid, lvs,
macros, placement, parasitics, slack, corners, power, exceptions, clocks,
constrained, sdc, ir, crossings, routing, drc (on 558 of 2,788 windows)
and levels. The run took 7,523 s and ended as follows.

.. code-block:: text

   SIGNOFF FAIL pge_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Power at TT read 368.27 mW and the own cell area 5,925.2 um². The slew
misses are those that the patch
stage repairs on extracted wires (Run Record: Clean Rebuild, section 5), so
it is on again by default from commit ``ad8eea1``. The late ECO stays off,
since timing closed without it.

Flat timing of this top with bank-11 (flat-9, Run Record: Flat Timing of
Both Levels) passed in all four sessions. Among the own checks, the
routed floorplan and outline checks, SLVT share (0.02% at the top, 6 of
37,066 cells), the four-state reset run, bank latency and the SLVT swap
test passed at once. The scan flush failed first on a statement that its
netlist reader did not know, ``assign scan_out[32] = \scan_out[32]23640``,
which write_verilog gives since the placement stage's port buffer left
the port's net under another name. The reader now follows an assign of one
net to another (commit ``5284776``), and an assign with an expression still
stops it. All 36 chains of the top then flushed.

The same flow was built again from synthesis on a new machine (partition
bank-12, top-5, commit ``f5cfd8e``, 4 and 8 threads as before). bank-12
gave bank-11's figures (47,259 cells, +28.9 ps setup at SS, +7.7 ps hold
at FF), and the sign-off command's whole run of it (``make signoff`` with
``--record``, 7 jobs, 796 s) gave SIGNOFF PASS with 28 checks and left
runs/signoff.csv unchanged. top-5 repeated top-4 at every stage up to the
ECO: -34.9 ps and -1.8 ps at the tree, -22.2 ps (TNS -265.1 ps) and +9.4 ps
at global route, and +4.0 ps and +13.9 ps after the ECO's repair. The ECO
log reads as follows.

.. code-block:: text

   Routed, slow: setup 13.2 ps, hold 0.7 ps
   Routed, fast: setup 113.5 ps, hold -10.7 ps
   Routed: 35 slew and load violations
   Repaired, slow: setup 4.0 ps, hold 29.3 ps
   Repaired, fast: setup 113.5 ps, hold 13.9 ps
   Repaired: 2 slew and load violations

The patch stage then ran for the first time on this top. Its repair found
8 slew violations on the extracted wires and added 3 buffers, but four of
the pins stayed over the limit after its second routing:

.. code-block:: text

   Late ECO, extracted: setup -17.4 ps at SS, hold -0.1 ps at SS and 6.4 ps at FF, 6 slew violations
   Patched and routed, extracted: setup -19.4 ps at SS, hold 0.9 ps at SS and 6.9 ps at FF, 4 slew violations

   output23631/A                         320.00  374.20  -54.20 (VIOLATED)
   place23323/A                          320.00  371.09  -51.09 (VIOLATED)

Each of the six nets is a scan or query wire of about 150 um between a
buffer in the spine and one at the north or south die edge, and runs down
a channel. A BUFx12f drives ``output23628/A`` from (171.4, 156.3) to
(167.7, 0.0), for example. Repair judges a net by its own estimate once the
net has changed, and that estimate kept these nets under the limit. The
make run was stopped before the top's sign-off step.

Commit ``d713394`` gives each load pin over the limit on the extracted wires
a BUFx4f halfway along its net, in the channel, before repair runs on the
rest. top-6 took the patch stage again from top-5's ECO database with six
such repeaters and one repair buffer. Its second routing left one new pin
over the limit, ``place23320/A`` at 323.6 ps, and commit ``97e3245`` lets the
final stage swap the driver of such a net to its SLVT twin, which keeps the
footprint and the wires.

=============================  ==============  ==============  ==============
Figure                         top-4           top-5           top-6
=============================  ==============  ==============  ==============
Slew pins over 320 ps, patch   not run         4, at most      1, 323.6 ps
                                               374.2 ps
Setup at SS before swaps       -17.4 ps        -22.1 ps        -18.8 ps
Final stage, setup at SS       +15.2 ps        +11.4 ps        +13.9 ps
Final stage, hold SS / FF      +6.2 / +7.7 ps  +3.3 / +8.6 ps  +6.9 / +7.6 ps
SLVT swaps, setup / hold       6 / 0           6 / 0           6 / 1, and 1
                                                               for slew
Slew pins, final stage         6               4               0
=============================  ==============  ==============  ==============

.. code-block:: text

   Slew: driver wire26633 of place23320/A swapped to BUFx3_ASAP7_75t_SL
   After 1 slew swaps: 0 slew violations, setup 13.9 ps at SS, hold 6.9 ps at SS and 7.6 ps at FF

The top's stages took 40 s (synthesis), 506 s (global placement), 423 s
(tree), 1,949 s (global route), 2,152 s (detailed route), 2,373 s (ECO),
1,863 s (top-6's patch stage) and 244 s (final) on this machine. top-6 is
drawn in pge_top_reset.png beside this record (``scripts/layout_png.py`` on
its final database).

Flat timing of top-6 with bank-12 (flat-10, ``make flat-timing``) passed in
all four sessions, with no unannotated driver:

.. code-block:: text

   func   slow   setup     15.1 ps  hold      5.8 ps  tns        0.0 /      0.0 ps  crossing    147.4 /     17.9 ps  unannotated 0  PASS
   func   fast   setup    119.1 ps  hold      7.0 ps  tns        0.0 /      0.0 ps  crossing    418.9 /     11.8 ps  unannotated 0  PASS
   shift  slow   setup   9028.9 ps  hold     29.2 ps  tns        0.0 /      0.0 ps  crossing   9147.4 /     66.6 ps  unannotated 0  PASS
   shift  fast   setup   9390.0 ps  hold      8.2 ps  tns        0.0 /      0.0 ps  crossing   9445.2 /     19.5 ps  unannotated 0  PASS

The routed floorplan check of bank-12, the outline check of top-6 and the
scan flush of all 4 partition and 36 top chains passed. ``scripts/scan_hops.tcl``
on top-6's final database with its SPEF counted 398 buffers on the top's
7,359 scan hops (345 of them on hops under one clock gate), against 10,129
in release 1.0. The same script read 8 hops below 0 ps of hold, at worst
-24.0 ps, where the final stage read +7.6 ps at FF and flat timing +8.2 ps
in the shift mode at FF. Section 4 traces that difference.

The SLVT share check read 0.02% at the top (7 of 37,073 cells, with one
RVT cell from the final stage's hold swap) and 0.34% in the partition. The
four-state reset run and the bank latency script (8 cycles at every bank)
passed.

The sign-off command's whole run of top-6 (``make signoff-top-run
SIGNOFF_ARGS=--record``, 12 jobs, commit ``cdb646c``, the partition's run
of the same day in its folder) was stopped after about 3,400 s, at the end
of the working session, before drc, routing, clocks, levels and the other
late checks had ended. It gave no verdict and recorded no figure. Every
check that had ended passed, the electrical check among them:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3117 s
   PASS  electrical   13 of 13 items passed, 3340 s
   PASS  slack        30 of 30 items passed, 3343 s

   place23320/A                            0.320000    0.313265    0.006735 (MET)

Its timing reports read setup +15.1 / +90.9 / +119.0 ps and hold +5.8 /
+9.0 / +8.2 ps at SS / TT / FF, the same in both modes, and the worst slew
313.3 ps at SS. The other checks that ended were lock, size, equiv, bench,
structure, design, coverage, gatesim, rtl, crossings, mutants, placement,
grid, power, macros, lvs, parasitics and corners.

4 Sign-off
==========

4.1 The top's whole run
-----------------------

The sign-off command's whole run of top-6 ran again, to its end, at commit
``8c39b08`` (``make signoff-top-run SIGNOFF_ARGS=--record``, 12 jobs, the
partition's run of bank-12 in its folder). It gave SIGNOFF PASS with 29
checks in about 3,830 s; drc ended at 3,341 s and routing, the last check,
at 3,825 s. Its figures were those of the stopped run (section 3): setup
+15.1 ps and hold +5.8 ps at SS, worst slew 313.3 ps. It wrote the top's
16 figures to runs/signoff.csv, committed at ``717e118`` with the
specification's release 1.1 totals.

4.2 Scan hop probe
------------------

``scripts/scan_hops.tcl`` read 8 of top-6's scan hops below 0 ps of hold
(section 3), where the final stage, flat-10 and the sign-off run read none.
The probe reads the final database, which the relink step reads back from
DEF, and the final stage's SPEF. The SPEF's names no longer find that
database's hierarchical instances and nets (STA-1648 and STA-1650 on
read_spef), so 51,794 loaded drivers were left without parasitics, and an
extraction in the probe's own session left the same. The probe's hold
figures were therefore read on unloaded wires.

Commit ``d3f907d`` makes the probe count loaded drivers without parasitics
after read_spef and exit 1 on any. On bank-12's final database and SPEF it
passes, with 910 buffers on 7,699 scan hops and hold +32.6 / +7.7 ps at SS
/ FF, as the sign-off run reads. On top-6's relinked database it fails with
51,794 unannotated drivers, so it gives no hold figure for the top. Its
count of 398 buffers on the top's 7,359 hops is structural and stands. The
top's shift-mode hold comes from the sign-off run and from flat-10 (+8.2 ps
at FF).

4.3 Port budgets on the top's placement
---------------------------------------

``make bank-budgets-report`` on top-6's placed database, with bank-12's
views, passed 27 of the 28 budgets. The load input's maximum measured
431.7 ps against its budget of 430 ps (-1.7 ps), at ``u_bank_7/load_valid``
at SS. The path leaves the decoder's ``load_valid[7]`` register, an SDFHx1
whose QN gives 129.3 ps, through an INVx2 and two BUFx3 to the partition's
pin. The same target on top-7's placed database (section 4.4, with
bank-13's views, ``BUDGET_DIR`` of its own) gave the same table: 27 of 28,
the load input -1.7 ps, every other budget with 37.6 ps or more to spare.
Flat timing of the routed design passes every crossing, and the budget
stays open (section 5).

4.4 Release run
---------------

The release run, release-1.1, is ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_CORES=12 SIGNOFF_BANK_CORES=7`` at commit ``717e118`` on a new
machine with an empty build folder. It built the partition from synthesis
to its views (bank-13, 4 threads, 8 for detailed routing) and the top from
synthesis to GDS (top-7, 8 threads), ran the sign-off command at both
levels with the release bars and the record check, and ran the own checks
beside the top's sign-off run.

bank-13 repeated bank-12: 47,259 cells, 2,573 hold buffers, 914 buffers on
scan inputs, setup +28.9 ps at SS and hold +32.6 / +7.7 ps at SS / FF in its
final stage. Its stages took 52 s (synthesis), 661 s (global route), 2,167
s (detailed route), 72 s (final) and 125 s (views, one session a corner).
top-7 repeated top-5 up to the ECO stage and top-6 after it, at every
figure the stages print: -34.9 ps of setup at SS and -1.8 ps of hold at FF
at the tree, -22.2 ps (TNS -265.1 ps) and +9.4 ps at global route, +4.0 ps
and +13.9 ps after the ECO's repair, and the patch and final stages as
follows.

.. code-block:: text

   Patched and routed, extracted: setup -16.7 ps at SS, hold -1.4 ps at SS and 5.4 ps at FF, 1 slew violations
   After 1 slew swaps: 0 slew violations, setup 13.9 ps at SS, hold 6.9 ps at SS and 7.6 ps at FF

Its stages took 52 s (synthesis), 490 s (global placement), 477 s (tree),
1,951 s (global route), 1,753 s (detailed route), 1,947 s (ECO), 1,912 s
(patch), 261 s (final), 39 s (relink) and 42 s (GDS). The placement picture
of its final database (``scripts/layout_png.py``) is byte-identical to
pge_top_reset.png, which was drawn from top-6.

The sign-off command gave SIGNOFF PASS at both levels with the release
bars: the partition with 29 checks (810 s, 7 jobs, beside the top's flow)
and the top with 30 checks (4,151 s, 12 jobs, routing the last to end, drc
at 3,439 s). Both record checks passed, with every figure equal to those of
runs/signoff.csv (17 at the partition, 18 at the top). make signoff ended
with ``signoff: 13 passed, 0 failed``.

.. code-block:: text

   SIGNOFF PASS pge_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pge_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top read setup +15.1 / +90.9 / +119.0 ps and hold +5.8 / +9.0 / +8.2 ps
at SS / TT / FF, the same in both modes, worst slew 295.3 ps at TT, port
skew 44.8 ps at SS, clock slew 51.4 ps at TT, static IR drop 2.35% (VDD) and
2.44% (VSS), and 368.3 mW at TT for the workload. The partition read setup
+28.9 ps and hold +32.6 / +20.2 / +7.7 ps, port skew 20.0 ps, clock slew
23.0 ps and IR drop 0.316%.

Flat timing of top-7 with bank-13 (flat-11, the release run's
``flat-timing`` step) repeated flat-10 in all four sessions:

.. code-block:: text

   func   slow   setup     15.1 ps  hold      5.8 ps  tns        0.0 /      0.0 ps  crossing    147.4 /     17.9 ps  unannotated 0  PASS
   func   fast   setup    119.1 ps  hold      7.0 ps  tns        0.0 /      0.0 ps  crossing    418.9 /     11.8 ps  unannotated 0  PASS
   shift  slow   setup   9028.9 ps  hold     29.2 ps  tns        0.0 /      0.0 ps  crossing   9147.4 /     66.6 ps  unannotated 0  PASS
   shift  fast   setup   9390.0 ps  hold      8.2 ps  tns        0.0 /      0.0 ps  crossing   9445.2 /     19.5 ps  unannotated 0  PASS

The own steps beside the top's sign-off run passed: the routed floorplan
check of bank-13, the outline check of top-7 (670.356 x 407.430 um,
channels 10.008 um), the scan flush of all 4 partition chains (1,925 or
1,926 flops) and 36 top chains (1,840 or 1,841), SLVT share (0.34% in the
partition, 0.02% at the top, 7 of 37,073 cells), the four-state reset run,
bank latency (8 cycles at every bank) and the SLVT swap test.

4.5 Reset paths
---------------

``make reset-paths`` (``scripts/reset_paths.tcl``) reads both levels flat as
flat timing does, in the functional mode at SS and at FF, one session a
corner, and lists every path that starts at ``rst_n`` with its slack. The
pin's budget is its input delay in the top's SDC, 500 ps after the mean
clock arrival at the top's registers, and every path is timed against it.
It fails on a negative slack or when no path from ``rst_n`` ends at one of
the three port registers. On top-7 and bank-13 (``BUDGET_THREADS=2``, a
build folder of its own) it passed both sessions. Four endpoints are
reached from the pin, the reset pipeline's first register and the three
port registers:

======================================  ==========  ==========  ==========  ==========
Endpoint                                Setup, SS   Setup, FF   Hold, SS    Hold, FF
======================================  ==========  ==========  ==========  ==========
``u_group_skid/out_valid``              +60.6 ps    +223.8 ps   +162.3 ps   +102.0 ps
``query_ready``                         +66.3 ps    +235.5 ps   +157.0 ps   +77.2 ps
``u_ingest_skid/in_ready``              +68.3 ps    +224.1 ps   +152.5 ps   +94.0 ps
``u_reset/rst_n_first``                 +176.8 ps   +285.3 ps   +77.1 ps    +47.4 ps
======================================  ==========  ==========  ==========  ==========

With a pattern that names no register in place of the ingest and output
registers, SS only, the same target failed, as it should:

.. code-block:: text

   make reset-paths FLAT_CORNERS=slow RESET_PORT_REGISTERS='*no_such_register* *query_ready*'

   FAIL: no max path from rst_n ends at *no_such_register*
   FAIL: no min path from rst_n ends at *no_such_register*
   reset-paths: 1 of 1 sessions failed

5 Open
======

- The partition's committed port budgets: on the placed top of top-6 and
  top-7, 27 of 28 pass; the load input's maximum reads 431.7 ps against
  430 ps (-1.7 ps) at ``u_bank_7/load_valid``. Flat timing of the routed
  design passes every crossing (flat-11).
- Three mutants survive the sign-off bench, two of them on the MAC array's
  reset values (Run Record: Mutant Runs, section 5); no formal check was
  run on them.
- The scan hop probe (``scripts/scan_hops.tcl``) cannot time the top's
  relinked final database, whose SPEF names no longer match (section 4.2);
  it fails there, and the top's shift hold comes from sign-off and flat
  timing.
- ``make handoff`` stopped at release-1.1's end, since the top's views and
  the main build's budgets report are not built by ``make signoff``. After
  ``make top-views`` (224 s) and ``make bank-budgets-report`` (27 of 28) on
  the same build, ``make handoff`` built the set at commit ``4bb86a0``: 65
  files, 1,217,041,686 bytes, work tree clean.
- DRC at the top is sampled by the sign-off command, and the SRAMs have a
  typical view only, so figures through a macro are estimates.
- The partition's clock tree spread was left as it is.

