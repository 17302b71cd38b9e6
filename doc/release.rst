.. =============================================================================
.. release.rst    Releases of the engine
.. =============================================================================

===================================
Point Grouping Engine: Release Note
===================================

1 Release 1.1
=============

1.1 Release
-----------

Release 1.1 is the point grouping engine at commit ``717e118``. Against
release 1.0 it closes the three stream ports at the first edge that samples
``rst_n`` low (Interface, section 9), restitches both levels' scan chains
along the built clock tree and repairs hold by path class (Specification,
sections 8 and 11), and derives the partition's outline and port budgets
again on its own placed top. The RTL change is the reset entry of the port
registers, which the bench run ``reset_entry`` shows failing on the earlier
RTL.

The release is signed off by run release-1.1, ``make signoff
SIGNOFF_ARGS=--release`` at the release commit with an empty build folder:
both levels rebuilt from synthesis to GDS and gave SIGNOFF PASS with the
release bars, and every own check passed (``signoff: 13 passed, 0 failed``,
Run Record: Reset Entry at the Ports, section 4.4).

1.2 Contents
------------

The hand-off set holds the same files as release 1.0's (section 2.2), built
from release 1.1's databases. ``make handoff`` stopped at the end of release-1.1, since ``make
signoff`` builds neither the top's views nor the main build's budgets
report. After ``make top-views`` (224 s) and ``make bank-budgets-report``
(27 of 28, section 1.4) on the same build, ``make handoff`` built the set
at commit ``4bb86a0``, whose flow inputs equal the release commit's: 65
files, 1,217,041,686 bytes, work tree clean, in build/handoff with its
MANIFEST.

1.3 Results
-----------

The main results of release 1.1 are listed below beside release 1.0's.
Figures through an SRAM rest on its typical-only model and are estimates.

====================================  ==========================  ==========================
Figure                                Release 1.1 (release-1.1)   Release 1.0 (release-1)
====================================  ==========================  ==========================
Sign-off, partition                   SIGNOFF PASS, 29 checks     SIGNOFF PASS, 29 checks
Sign-off, top                         SIGNOFF PASS, 30 checks     SIGNOFF PASS, 30 checks
Setup at SS, partition / top          +28.9 / +15.1 ps            +37.3 / +16.9 ps
Hold at FF, partition / top           +7.7 / +8.2 ps              +13.6 / +5.9 ps
Flat timing, func SS setup            +15.1 ps, 4 of 4 pass       +16.9 ps, 4 of 4 pass
Port skew at SS, top                  44.8 ps (at most 50)        44.2 ps
Clock slew at TT, top                 51.4 ps (at most 60)        29.6 ps
Static IR drop, partition / top       0.316% / 2.44%              0.313% / 2.27%
Power at TT, workload                 368.3 mW (estimate)         368.0 mW
Cells, partition / top, routed        47,259 / 37,073             56,354 / 46,538
Hold buffers, engine                  22,174                      111,794
Top die                               670.4 x 407.4 um            670.4 x 416.6 um
====================================  ==========================  ==========================

1.4 Open Items
--------------

- One of the partition's 28 committed port budgets, the load input's
  maximum, is exceeded by 1.7 ps on the placed top. Flat timing of the
  routed design passes.
- Three mutants survive the sign-off bench, two on the MAC array's reset
  values (Run Record: Mutant Runs, section 5).
- The scan hop probe cannot time the top's relinked final database.
- ``make signoff`` does not build the top's views and the budgets report
  that ``make handoff`` reads; they were built by hand (section 1.2).
- DRC is sampled at the top, and the SRAMs have a typical view only, so
  figures through a macro are estimates.

2 Release 1.0
=============

2.1 Release
-----------

Release 1.0 is the point grouping engine at commit ``4b49667``: the RTL of
both levels and its testbench, the constraints of both modes, the flow from
synthesis to GDS with its ECO and patch stages, the sign-off configuration
and the documents. ``make signoff`` rebuilds every level from that commit and
runs the sign-off command and the project's own checks, and ``make handoff``
then packages the views for chip integration.

The release is signed off by run release-1, ``make signoff
SIGNOFF_ARGS=--release`` at the release commit in the clean rebuild's clone,
whose flow stages had unchanged inputs and kept their content stamps. Both
levels gave SIGNOFF PASS with the release bars, and every own check passed.
``make handoff`` then built the hand-off set from the same databases.

2.2 Contents
------------

The hand-off set holds the files below for each level. Its ``MANIFEST``
lists each file with its level, corner or mode, size, SHA-256 and the
commit.

=====================  ===============  =============================
Item                   Levels           Corners or modes
=====================  ===============  =============================
GDS                    partition, top   The top's holds the partition
LEF                    partition, top
Liberty                partition, top   SS, TT, FF
Netlist                partition, top   Routed, with scan
SPEF                   partition, top   SS, TT, FF for the partition,
                                        one for the top
SDC                    partition, top   ``func``, ``shift``
Port budgets           partition        Derivation and check
Pin order              partition, top
Flat timing database   both             SS, FF in both modes
=====================  ===============  =============================

2.3 Results
-----------

The main results of release-1 are listed below. Figures through an SRAM rest
on its typical-only model and are estimates.

====================================  ==============================  ==============
Figure                                Result                          Run
====================================  ==============================  ==============
Sign-off, partition                   SIGNOFF PASS, 29 checks         release-1
Sign-off, top                         SIGNOFF PASS, 30 checks         release-1
Setup at SS, partition / top          +37.3 / +16.9 ps                release-1
Hold at FF, partition / top           +13.6 / +5.9 ps                 release-1
Flat timing, SS and FF, both modes    4 of 4 sessions pass, func SS   release-1
                                      setup +16.9 ps, func FF hold
                                      +5.9 ps
Clock slew at TT, top                 29.6 ps (at most 60)            rebuild-5
Port skew at SS, top                  44.2 ps (at most 50)            rebuild-5
Static IR drop, partition / top       0.313% / 2.27%                  rebuild-1,
                                                                      rebuild-5
Power at TT, workload                 368.0 mW (estimate)             rebuild-5
Cells, partition / top, routed        56,354 / 46,538                 rebuild-5
Scan chains                           36 of 1,840 to 1,926 flops,     release-1
                                      all flushed
DRC, two draws each level             pass                            Run Record:
                                                                      Clean Rebuild
====================================  ==============================  ==============

2.4 Open Items
--------------

The release is signed off, with the items below open. Each is recorded in
the README with its figure.

- Two mutants of the MAC array's reset values survive the sign-off bench
  (Run Record: Mutant Runs, section 5).
- The partition's committed port budgets are exceeded by three maxima on
  the placed top (25 of 28 pass). Flat timing of the routed design passes.
- About 88,000 of the engine's 111,794 hold buffers sit on scan inputs.
- DRC is sampled, 572 windows a draw, and the SRAMs have a typical view
  only, so figures through a macro are estimates.
