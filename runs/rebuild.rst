.. =============================================================================
.. rebuild.rst    Clean rebuild of both levels by make signoff
.. =============================================================================

=========================================
Run Record: Clean Rebuild
=========================================

1 Run
=====

rebuild-1 is ``make signoff`` in a fresh clone of commit ``c04df09`` with an
empty build folder. The partition's flow was started first, as
``make signoff-bank`` in the same clone at commit ``af9c3bb``. No input of
the partition's flow differs between the two commits, and its content stamps
were unchanged when ``make signoff`` took over at ``c04df09``. That make was
stopped before its sign-off step, which ``make signoff`` then ran beside the
top's flow. Later commits change documents only.

2 Partition
===========

The partition's stages took the wall times below, on 4 threads.

==================  ========  ==================  ========
Stage               Time, s   Stage               Time, s
==================  ========  ==================  ========
Synthesis           131       Clock tree          238
Floorplan           12        Global route        3,262
Power grid          81        Detailed route      7,959
Scan swap           11        Final               158
Global placement    382       Views, 3 sessions   315
Scan stitch         7         GDS                 17
Placement           37        Total               12,610
==================  ========  ==================  ========

The final netlist, DEF, LEF and the slow view are byte-identical to those of
bank-route-4, so the partition's flow repeats exactly at its thread count.

The sign-off command's whole run of the partition took 1,275 s on 8 jobs and
ended as follows.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 168 s
   PASS  clocks       10 of 10 items passed, 583 s
   PASS  bench        15 of 15 items passed, 853 s
   PASS  gatesim      24 of 24 items passed, 1016 s
   PASS  drc          3 of 3 items passed, 1267 s
   PASS  ir           2 of 2 items passed, 1275 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pge_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its main figures are listed below. They equal those recorded for
bank-route-3 in runs/signoff.csv, which the record check compares.

==========================  ====================================
Figure                      rebuild-1
==========================  ====================================
Setup, SS                   +37.3 ps
Hold, SS / TT / FF          +35.5 / +25.0 / +13.6 ps
Port skew, SS               15.2 ps
Clock slew, TT              25.7 ps
IR drop, VDD / VSS          0.313% / 0.285% (at most 0.5%)
Power, TT, workload         44.9 mW, 27.9 mW of it in the SRAMs
Utilization                 55.28%
Die area                    25,324 um2 (goal 25,000 to 26,900)
Coverage, lines / branches  99.2% / 99.0%
Mutants                     100%, control 100%
==========================  ====================================

The testbench of this run has the reset, start and latency runs of the
current commit, so the bench, coverage, mutant and netlist simulation checks
ran on it.

The sign-off command runs its DRC deck on a sample of windows. A second draw
on the same GDS (``signoff run --only drc --seed 7``, its own output folder,
1,042 s) passed as well:

.. code-block:: text

   note: the deck ran on 55 of the die's 272 windows; --seed draws others
   note: 27700 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 1038 s

The whole run's own draw had found 26,686 markers, all in those stock rules,
and none beyond them.

The partition's whole run was repeated at commit ``adfc4d5`` with
``--record`` (``make signoff-bank SIGNOFF_ARGS=--record SIGNOFF_CORES=6``
in the same clone), after a stopped run had emptied its folder. It gave
SIGNOFF PASS with 28 checks passed (the record check does not compare in a
recording run) and wrote the same 15 figures to runs/signoff.csv, unchanged.

3 Top
=====

The top's stages in rebuild-1 are listed below (8 threads, beside the
partition's sign-off run).

==================  ========  ==========================================
Stage               Time, s   Result
==================  ========  ==========================================
Synthesis           75        27,314 cells
Floorplan           53        outline check on 7_place.odb: 6 of 6,
                              400 signal pins on their planned edges
Global placement    981
Placement           79
Clock tree          902       setup +3.1 ps, hold -26.9 / -12.3 ps at
                              SS / FF, 3,151 hold buffers, port skew
                              37.3 ps at SS
Global route        failed    GRT-0116, 10,100 gcells over, all on the
                              64 chain nets
==================  ========  ==========================================

The partitions' scan ports on M7 across the partitions could not be routed,
because global routing has no M7 over the partitions (Run Record: Top
Closure, section 5). ``make bank-budgets-report`` on this placed top passes
25 of the 28 partition budgets (same record, section 6).

rebuild-2 is ``make signoff`` at commit ``41ac81a`` in the same clone, which
moves those ports into the side channels. The partition's stages and the
top's synthesis have unchanged inputs and stand. The partition's sign-off
ran again beside the top's flow and gave SIGNOFF PASS with the same 29
checks. The top reran from its floorplan, with the figures below.

==================  ========  ==========================================
Stage               Time, s   Result
==================  ========  ==========================================
Floorplan           75        outline check on the new floorplan: 6 of 6
Global placement    1,027     budgets check: 25 of 28, scan inputs
                              457.8 ps against 720 ps
Scan stitch         11        top chains' first and last hops 164 to
                              271 um
Placement           77
Clock tree          1,124     setup +10.9 ps, hold -11.7 / -5.3 ps at
                              SS / FF, 2,932 hold buffers, port skew
                              38.0 ps at SS, partitions +1.4 to +6.2 ps
                              at SS and +22.2 to +25.9 ps at FF
Global route        running   routing 138 s with no overflow; before
                              repair setup -23.5 ps and hold -24.0 /
                              -16.6 ps at SS / FF
==================  ========  ==========================================

rebuild-2 was stopped during the global route's setup repair. rebuild-3 is the
same target in the same clone at commit ``16c7e5f``, whose later commits
change documents only, so every stage up to the clock tree kept its stamp.
Its partition sign-off ran a third time beside the top's flow and gave
SIGNOFF PASS (29 checks, the same figures). The top's stages from global
route on gave the figures below, all at SS for setup and at SS / FF for
hold, estimated before routing and extracted after it.

==================  ========  ==========================================
Stage               Time, s   Result
==================  ========  ==========================================
Global route        4,278     setup repair of 109 endpoints from -45.5
                              ps, hold repair of 2,605 endpoints from
                              -37.8 ps; then setup +7.7 ps, hold +17.9
                              / +7.8 ps, no overflow
Detailed route      3,886     0 violations after 5 iterations; routed
                              setup +5.8 ps, hold +1.4 / -13.4 ps, 53
                              slew and load misses
ECO                 5,506     165 slew buffers, 5,864 hold buffers
                              (crossing registers repaired with 10 ps
                              more hold uncertainty); every signal wire
                              routed again, 0 violations
Late ECO            4,288     routed ECO database: setup +7.2 ps, hold
                              +4.5 ps at FF; 35 slew buffers and 6 hold
                              buffers, no detoured chain; every signal
                              wire routed again, 0 violations
Final               608       setup +6.3 ps at SS, hold +29.1 / +5.6 ps
                              at SS / FF; 1 leaf buffer to SLVT, 1
                              delay buffer to RVT
Relink, GDS         72, 95
Bumps                         104 bumps a rail, 832 feed points each
Sign-off            stopped   14 checks passed, none failed, in the
                              first 1,481 s (lock to crossings)
==================  ========  ==========================================

The ECO stage's 5,864 hold buffers repair the 4,342 endpoints that missed
hold once the 4,304 crossing registers had 10 ps more hold uncertainty,
which the stage applies because flat timing reads partition crossings worse
than the views do. Without that margin the routed top read -13.4 ps at FF.
How many of the buffers the margin alone cost was not measured.
With the scan ports beside their partitions, the late ECO found no buffer
chain from an input port into a partition among the endpoints under 80 ps
of setup slack, so it rebuilt none.

The release bars of the partition were tried once ahead of the release, by
``signoff run signoff/pge_bank.toml --release`` with its own output folder
and 6 jobs, at commit ``a9689e9`` on bank-route-4's database, which is
byte-identical to the clean rebuild's. It gave SIGNOFF PASS with 29 checks
in 2,140 s, and its report reads ``release: true``. This is not the release
run, which is made at the release commit.

Routed right after the tree, the top missed setup by only 23.5 ps. The
experiments on top-route-6's placement, whose chain nets ran about 450 um
from the south centre, had read -649.2 ps there before repair, and their
global routing took 10 to 13 minutes against 2 here.

4 Sign-off of rebuild-3
=======================

The top's sign-off command ran on rebuild-3's final database at commit
``d340689`` (documents only since ``16c7e5f``), with its own output folder
and 8 jobs, over every check but the drawn ones (drc, lvs), the function
checks that need no layout (coverage, mutants, gatesim, equiv, rtl) and the
project checks (levels, faults). It was meant as the record run. 18 checks
passed and three failed, in 6,837 s.

==============  ==========================================================
Check           Failed item
==============  ==========================================================
slack           setup/func/SS: -13.3 ps, ``query_data[31]`` to
                ``query_ready``; 14 of 17,505 endpoints miss, all from
                ``query_data`` inputs, by 81.7 ps in all
clocks          slew/func/TT and slew/shift/TT: 125.6 ps (at most 60) at
                ``u_crossbar/rsp_data[1][0]`` CLK, 1 of 7,363 pins
electrical      slew at every corner and mode: 373.4 ps at SS (at most
                320) at ``place23297/A``, 1 pin
==============  ==========================================================

Hold passed at every corner (+5.6 ps at FF), and so did port skew (44.9 ps
at SS, 0 of 466 port registers over), routing (0 violations, 0 opens) and
the constrained, exceptions and sdc checks. The partition's own sign-off
folder had been emptied by a stopped run just before, so this run had no
partition power: it read 8.4 mW and an IR drop of 0.32%, against 369.3 mW
and 2.27% in top-route-9, whose run followed a whole partition run. Its
power and IR figures, and the record it wrote, are therefore discarded.

The three failures have one cause each.

- Port reference. The final stage read its constraints before the
  parasitics, so ``at_mean_arrival`` chose the port reference register on
  unextracted clock arrivals: a register at 748.9 ps at SS once extracted,
  against the 768.5 ps of sign-off's choice. Every input path thus read
  19.6 ps more setup in the flow than in sign-off, and the final stage's
  repair saw +6.3 ps on ``query_data[31]``. On the same extraction with
  both corners loaded, the choice gives -4.8 ps, so sign-off's choice at
  the slow corner alone costs another 8.5 ps there.
- Branch clock net. The flop ``u_crossbar/rsp_data[1][0]`` was on
  ``clknet_2_2_0_clock_tap_0_2_net_regs`` from the clock tree stage on, a
  branch net that drives eight leaf buffers, 43 um from its driver.
- Slew. The net from ``wire37153`` (BUFx3) to ``place23297``, the last
  hop of ``scan_in[2]`` into ``u_bank_3``, runs 141 um down the channel.
  The late ECO repairs slew on global routing estimates before every wire
  is routed again, and the flow's extraction of the final database read
  the same 373.4 ps as sign-off, but no stage reported it.

5 Patch Stage, rebuild-4
========================

A patch stage (``top_patch.tcl``, ``13_patch.odb``) now runs between the
late ECO and the final stage, on the routed database:

- A register whose clock net drives more clock buffers than registers
  moves to the output net of the nearest of those buffers. On rebuild-3's
  database this moves only ``u_crossbar/rsp_data[1][0]``, to
  ``clknet_leaf_26_clock_tap_0_2_net_regs``, whose buffer is 4.7 um away.
- ``repair_design`` with 10% slew and load margins, on parasitics extracted
  from the routed database. It inserts 3 buffers in 3 nets, and the stage
  then reads no slew violation before routing.
- Every signal and clock wire is routed again from the kept guides, and
  the stage stops if any routing violation is left.

The final stage now reads its constraints after the parasitics, so that the
port reference register is chosen on extracted arrivals, and it repairs
setup by SLVT swaps to 15 ps in place of 5 ps, for the difference between
its choice of reference at both corners and sign-off's at each corner
alone.

rebuild-4 is ``make top-gds`` in the same clone; the stages up to the late
ECO kept their stamps. The patch stage took three versions:

=========  =============================================================
Commit     Result
=========  =============================================================
08f502d    Extracted in the stage's own session, the database lost the
           router's patches from its wires. Routing only the 8 changed
           nets, the detailed router then counted 1.39 million
           violations at 40% of its first pass, and was stopped. The
           stage now extracts in a process of its own (a371559).
ae50f19    The router stopped with DRT-1231 ten minutes into its first
           pass, on the scan enable pin of
           ``u_crossbar/g_lane_response[1].stored[59]``, whose net was
           not touched. With that net's wire removed, it stopped again at
           90% on ``u_collector/g_lane[5].g_entry[0].stored[120]/SE``. The
           third try ran through, but ended 64 passes with 177
           violations, 135 of them shorts between two of the new
           buffers' nets and old wires that the router did not move.
6109d39    Every signal and clock wire routed again, as in the ECO
           stages: 0 violations after 8 passes, 4,605 s for the stage.
           Extracted: setup -17.2 ps at SS before the final stage's
           swaps, hold +28.3 / +5.9 ps at SS / FF, 0 slew violations.
=========  =============================================================

The changed final stage was tried by hand, outside make and with its own
build folder, on the second version's database (6 threads). The figures
below are the stage's own, at SS for setup and at SS / FF for hold; the
177 routing violations of that database make them an estimate for the
routed patch.

.. code-block:: text

   Before swaps: setup -15.2 ps at SS, hold 5.6 ps at FF
   After 129 setup swaps in 9 rounds (0 refused): setup 15.3 ps at SS, hold 29.1 ps at SS and 5.6 ps at FF
   slew violations                       0

With its constraints read after the parasitics, the stage sees the query
port's miss that sign-off found, and 129 SLVT swaps (0.3% of the top's
cells) leave 15.3 ps.

The sign-off command then timed that trial database (relinked by hand) in a
scratch clone at commit ``07423af``, with its own output folder and 6 jobs,
over the slack, electrical and clocks checks only:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1922 s
   PASS  slack        30 of 30 items passed, 1922 s

Setup read +17.2 ps at SS (``query_data[33]`` into ``query_pin_data[33]``),
+94.7 ps at TT and +132.9 ps at FF, and hold +29.1 / +17.4 / +5.6 ps at
SS / TT / FF. The clocks check passed as well (10 of 10, 2,743 s): clock slew at TT
27.9 ps at most, port skew 44.9 ps at SS. This is no sign-off of rebuild-4, whose routed
database replaces the trial one.

rebuild-4 then took the patched database through the changed final stage
to GDS in the same ``make top-gds``:

==================  ========  ==========================================
Stage               Time, s   Result
==================  ========  ==========================================
Patch               4,605     1 register moved, 3 slew buffers, every
                              wire routed again, 0 violations
Final               468       before swaps setup -17.5 ps at SS; 140
                              SLVT swaps in 10 rounds; setup +15.1 ps
                              at SS, hold +28.3 / +5.9 ps at SS / FF,
                              0 slew violations
Relink, GDS         43, 57
==================  ========  ==========================================

On rebuild-4's final database the routed outline check passes 6 of 6
(1.61:1, channels 10.008 um, 400 signal pins on their edges, nothing above
M7), and the SLVT share is 142 of 46,538 top cells (0.31%). The sign-off
command, flat timing and the scan flush have not run on it.

6 Own Checks on rebuild-3
=========================

The own checks of ``make signoff`` were started by hand in the same clone
beside the top's sign-off run, on the final databases, with the results
below.

=========================  ==========================================
Check                      Result
=========================  ==========================================
Routed top outline         PASS, 6 of 6 (1.61:1, channels 10.008 um,
                           400 signal pins on their edges, nothing
                           above M7)
SLVT share                 PASS: partition 160 of 56,354 cells
                           (0.28%), top 1 of 46,535 (0.00%)
Partition scan flush       PASS, 4 chains of 1,925 and 1,926 flops
Top scan flush             PASS, 36 chains of 1,840 to 1,926 flops,
                           0 errors
Flat timing                started, stopped with the run
=========================  ==========================================

7 Sign-off of rebuild-4
=======================

rebuild-5 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` at
commit ``5f1727b`` in the same clone. Every flow stage of both levels kept
its stamp, and only the bump plan was written again, since it reads the new
final database. The partition's sign-off ran beside the top's flow steps,
and the top's followed it.

.. code-block:: text

   SIGNOFF PASS pge_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        30 of 30 items passed, 4442 s
   PASS  ir           2 of 2 items passed, 6644 s
   PASS  routing      6 of 6 items passed, 7327 s
   PASS  drc          3 of 3 items passed, 9828 s
   SIGNOFF PASS pge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's run took about 25 minutes with the same 15 figures as
before. The top's took 9,828 s on 8 jobs, beside the top's second DRC draw
on 5 jobs. Both runs wrote their figures to runs/signoff.csv, which was
committed as ``4b49667``. The top's main figures are listed below against
rebuild-3's failed run and top-route-9's pass.

==========================  ==============  ==============  ==============
Figure                      top-route-9     rebuild-3       rebuild-4
==========================  ==============  ==============  ==============
Setup, SS                   +5.8 ps         -13.3 ps        +16.9 ps
Setup, TT / FF                              +78.6 / +121.8  +96.4 / +131.4
Hold, SS / TT / FF          +22.9 / +18.2   +29.1 / +17.4   +28.3 / +16.6
                            / +9.5 ps       / +5.6 ps       / +5.9 ps
Port skew, SS               45.1 ps         44.9 ps         44.2 ps
Clock slew, TT              48.2 ps         125.6 ps        29.6 ps
Slew over 320 ps            0 pins          1 pin           0 pins
IR drop, VDD / VSS          2.27%           not valid       2.27% / 2.27%
Power, TT, workload         369.3 mW        not valid       368.0 mW
Cells placed                54,825          46,535          46,538
Cell area                   7,295 um2       6,637 um2       6,637 um2
Wire length                 1.169 m         not read        1.156 m
DRC, sampled                pass            not run         pass
LVS                         pass            not run         pass
==========================  ==============  ==============  ==============

Setup at SS is now +16.9 ps on ``query_data[30]`` into its pin register,
hold at FF +5.9 ps inside the crossbar (``u_crossbar/rsp_data[0][99]`` into
``g_lane_response[2].stored[99]``), and the worst clock slew at TT 29.6 ps
at ``u_decoder/load_valid[5]``. The worst signal slew is 281.4 ps at SS. The
power is 368.0 mW, 359.6 mW of it in the eight partitions at the 44.94 mW
of their own run and 8.4 mW in the top's own cells. The DRC deck ran on 572
of the die's 2,856 windows and judged no marker, with 380,789 markers in the
18 rules that stock blocks break too. The mutant figure is 90% (27 of 30),
with every control mutant caught.

The make was ended once the top's sign-off had passed, when it had started
flat timing. flat-8 had already timed the same netlists (Run Record: Flat
Timing of Both Levels, section 9), and the release run below runs every own
check again.

8 Release Run
=============

release-1 is ``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=10`` at
commit ``4b49667``, which holds the record of rebuild-5, in the same clone.
Every flow stage kept its stamp. The own checks now run beside the top's
sign-off run (commit ``fed77da``).

The partition's release run gave SIGNOFF PASS in about 1,200 s, with its
report reading ``release: true`` and the record check comparing all 17
recorded figures:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pge_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks ran beside the top's release run, all on the final
databases, with the results below.

=========================  ==========================================
Check                      Result
=========================  ==========================================
Flat timing                PASS, 0 of 4 sessions failed, the figures
                           of flat-8
Routed partition           PASS, 12 of 12
Routed top outline         PASS, 6 of 6
Scan flush                 PASS, partition 4 chains and top 36
                           chains, 1,840 to 1,926 flops
SLVT share                 PASS, partition 160 of 56,354 (0.28%),
                           top 142 of 46,538 (0.31%)
Four-state reset           PASS, 0 unknown samples in 1,000 cycles
Bank read latency          PASS, 8 cycles for each of the 8 banks
SLVT swap test             PASS, setup -22.7 to +0.3 ps in 18 swaps
=========================  ==========================================

Icarus Verilog cannot read ``rtl/pge_lane.sv`` (an assertion inside the
elaborator aborts it), so the four-state script simulates the RTL as Yosys
writes it after ``read_slang`` and ``proc``, as it does in CI.

The top's release run gave SIGNOFF PASS in 7,610 s on 10 jobs, with
``release: true`` and the record check comparing all 18 recorded
figures:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 2376 s
   PASS  slack        30 of 30 items passed, 4593 s
   PASS  ir           2 of 2 items passed, 6603 s
   PASS  routing      6 of 6 items passed, 6776 s
   PASS  drc          3 of 3 items passed, 7610 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pge_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` ended with ``signoff: 13 passed, 0 failed``, 2 h 28 min
after it started. ``make handoff`` then built the set from the same
databases in 47 s:

.. code-block:: text

   pge_bank in build/flow/pge_top/6_final.gds matches build/flow/pge_bank/6_final.gds ('(0,0;160.056,158.22)', 981650, 484235), copied as it is
   Pin order of pge_bank: 667 terminals, 723 boxes (south 665, east 0, north 0, west 0, across 0, inside 58)
   Pin order of pge_top: 402 terminals, 2134 boxes (south 43, east 960, north 78, west 945, across 108, inside 0)
   handoff_manifest: 65 files, 1,259,107,536 bytes, commit 4b49667, work tree clean
   handoff: build/handoff/MANIFEST

9 Second DRC Draw
=================

The sign-off command's DRC deck runs on a sample of 572 of the top's 2,856
windows. A second draw on rebuild-4's GDS, ``signoff run
signoff/pge_top.toml --only drc --seed 7`` with its own output folder and 5
jobs, beside rebuild-5 and release-1, passed in 12,334 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 12334 s
           note: the deck ran on 572 of the die's 2856 windows; --seed draws others
           note: 371666 markers lie in 18 rules that stock blocks break too, and are not judged

With the partition's seed-7 draw (section 2), both levels have passed two
draws.
