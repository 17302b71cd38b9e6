.. =============================================================================
.. release.rst    Release 1.0 of the engine
.. =============================================================================

=========================================
Point Grouping Engine: Release 1.0
=========================================

1 Release
=========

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

2 Contents
==========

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

3 Results
=========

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

4 Open Items
============

The release is signed off, with the items below open. Each is recorded in
the README with its figure.

- Two mutants of the MAC array's reset values survive the sign-off bench
  (Run Record: Mutant Runs, section 5).
- The partition's committed port budgets are exceeded by three maxima on
  the placed top (25 of 28 pass). Flat timing of the routed design passes.
- About 88,000 of the engine's 111,794 hold buffers sit on scan inputs.
- DRC is sampled, 572 windows a draw, and the SRAMs have a typical view
  only, so figures through a macro are estimates.
