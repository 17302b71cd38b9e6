.. =============================================================================
.. integration.rst    Views, ports and hook-up for chip integration
.. =============================================================================

=========================================
Point Grouping Engine: Integration Notes
=========================================

1 Design
========

The engine is delivered as one hard block, ``pge_top``, 670.4 um by 407.4 um
in ASAP7, with eight copies of the hardened partition ``pge_bank`` inside it.
It has one clock, one synchronous reset, three valid and ready streams and 36
scan chains. Its ports and their behaviour are given in Point Grouping Engine:
Interface, and its floorplan, clocking and budgets in Point Grouping Engine:
Specification. Every stream port is registered inside the block, so no path
runs from an input to an output through logic alone.

2 Deliverables
==============

``make handoff`` packages the views below from the signed-off databases of
both levels into ``build/handoff``. It starts no flow stage, checks every input
first and stops on any that is missing or empty. Its ``MANIFEST`` (with a JSON
twin) lists each file with its level, corner or mode, size and SHA-256, and
the commit it was built from, with any file of the work tree that differed
from that commit.

=====================  ===============  ===========  ============================
View                   Levels           Corners      Content
=====================  ===============  ===========  ============================
GDS                    partition, top                Layout, the top's with the
                                                     partition's cell inside it
LEF                    partition, top                Outline, pins and
                                                     obstructions
Liberty                partition, top   SS, TT, FF   Timing model, written in one
                                                     session per corner
Netlist                partition, top                Routed netlist with scan
SPEF                   partition, top   each         Extracted parasitics, one per
                                        extracted    corner of the partition's
                                                     views, one for the top
SDC                    partition, top                One file per mode, ``func``
                                                     and ``shift``, and the
                                                     partition's budgets
Port budgets           partition                     The derivation from the eight
                                                     placed slots, and each figure
                                                     against the committed budget
Pin order              partition, top                Each pin's edge, order,
                                                     layer and position, read
                                                     from the routed database
Flat timing database   both             SS, FF       Both netlists, the parasitics
                                                     of each copy, the SDCs, the
                                                     script that times them flat
                                                     and its reports
=====================  ===============  ===========  ============================

The set is laid out as ``pge_bank/``, ``pge_top/`` and ``flat/``, and the flat
timing script runs from ``flat/`` as it stands. The SDCs and the flat timing
script source the sign-off tool's ``sdc.tcl`` for the mean clock arrival, and
the cell libraries are the kit's, so neither is in the set. The SRAMs have only
a typical view and no layout in the GDS, so a model's figures through a macro
are estimates.

3 Clock and Reset
=================

``clk`` is the only clock. It runs at 1.0 GHz in the functional mode and at
100 MHz in the shift mode, and only its rising edge is used. It enters on the
south edge at the centre channel and drives the block's tree. The Liberty
models carry the insertion delay of that tree in their arcs. Clock jitter must
stay within the 30 ps setup and 8 ps hold uncertainty of the constraints.

``rst_n`` is synchronous to ``clk`` and active low. The SoC drives it from a
register clocked by ``clk`` and holds it low for at least 16 cycles. The
ports close at the first edge that samples it low and open again as given in
Interface, section 9. A beat may be offered in the first cycle after reset
and is taken when ready rises. Its input budget is 500 ps after the mean clock
arrival, in both modes, and within it ``rst_n`` reaches the block's first
reset register and the three port registers that clear on it.
Reset returns the engine to EMPTY and drops each frame, query and row held in
it, so the next frame must start with a frame start (Interface, sections 2 and
9).

4 Port Budgets
==============

The budgets count from the mean clock arrival at the block's registers, not
from its ``clk`` pin, which is signoff's rule. An input budget is the latest
time after that arrival at which the SoC presents the input at the pin. An
output budget is the time the SoC needs from the pin to its capturing
register, setup included. The SoC's registers on these ports should be clocked
at that mean arrival, and the block keeps its port registers close to it. The
budgets in ``func`` are listed below.

=======================================  =====  ======  ======  ============
Ports                                    Edge   Input   Output  Engine share
=======================================  =====  ======  ======  ============
``ingest_data``, ``_valid``, ``_ready``  west   450 ps  450 ps  520 ps
``query_data``, ``_valid``, ``_ready``   north  650 ps  650 ps  320 ps
``group_data``, ``_valid``, ``_ready``   east   500 ps  500 ps  470 ps
=======================================  =====  ======  ======  ============

The engine's share is the 1,000 ps period less the budget and 30 ps of
uncertainty. The ingest and output ports have a skid buffer that registers
data and ready. The query port registers ``query_valid``, ``query_data`` and
``query_ready`` at its pins, in a region at the north edge of the centre
channel, so its 320 ps carry no channel wire. The budgets of ``rst_n`` and the
scan ports are those of the delivered constraints.

5 Power
=======

The block has one supply, ``VDD``, and its ground, ``VSS``, with no power
domain of its own. The specification's static IR drop limit is 3% per rail,
counted from the bumps to the cells and shared as 0.5% in the partitions and
2.5% in the top. Drop in the package and above the bumps is the SoC's.

The SoC places bumps for each rail on a 50 um pitch over the whole block, each
on a 16 um pad over the top's M9 supply straps. The grid inside the block runs
from those straps down through M8 and M7 to each partition's M6 supply pins. A
partition draws 45.0 mW at TT for the workload (whole sign-off run of the
partition, release-1.1), so the eight draw about 360 mW. The partition's first
whole run (bank_full) read the same total and put 27.9 mW of it in the five
SRAMs. The table below gives the engine's power at TT for the same
workload, from the whole sign-off run of the top in release-1.1. It is an
estimate, since the SRAMs have a typical view only and their power is the
specification's fixed figure.

=========================================  ==========
Group                                      Power, mW
=========================================  ==========
Eight partitions, as hardened blocks       360.0
Top's own cells                            8.3
Of which the clock network                 3.6
Of which leakage                           0.07
Engine                                     368.3
=========================================  ==========

The same run reads a static IR drop of 2.35% on VDD and 2.44% on VSS in the top, with
the partitions' currents included, against its share of 2.5%.

6 Scan
======

The block has full scan with 36 chains on ``scan_in[35:0]`` and
``scan_out[35:0]``. They shift at 100 MHz with ``scan_en`` at 1, which also
enables all clock gates. Capture runs in the functional mode with ``scan_en``
at 0. The chains are mapped as below, with the lengths that the scan flush
traced through the final databases of both levels (``make scan-flush-final``
in release-1.1).

===============  ==========================  ========================
Chains           Owner                       Flops a chain
===============  ==========================  ========================
4b to 4b+3       ``u_bank_b``, b = 0 to 7    1,925 or 1,926
32 to 35         ``pge_top``                 1,840 or 1,841
===============  ==========================  ========================

No chain holds more than 2,500 flops. The scan flop has only an inverting
output, so a chain inverts once for each flop it holds. There is one clock and
one edge, so the chains have no lockup latches. The flop order of each chain
is that of the delivered netlist.

7 Routing Layers
================

Each level owns the layers listed below.

========  ====================================  ================================
Layers    Partition                             Top
========  ====================================  ================================
M1 to M6  Signals, rails on M1 and M2, straps   Signals in the spine and
          on M5 and M6, signal pins on M5,      channels
          supply pins on M6
M7        Not used                              Vertical signals over the
                                                partitions, power grid
M8, M9    Not used                              Power only
========  ====================================  ================================

Every layer is in use inside the block's outline, so the SoC routes no signal
across it. The ingest port is on the west edge of the spine, the query port on
the north edge at the centre channel, the output port on the east edge of the
spine, and the clock, reset, scan enable and the top's own chains on the south
edge at the centre channel. The chains of each partition leave at the die
edge in the side channel next to it, the north edge for chains 0 to 15 and
the south edge for chains 16 to 31 (Specification, section 5.3).

8 Open Items
============

The items still open at release 1.1 are listed in the README and in Point
Grouping Engine: Release Note, section 1.4. For integration, note that the
SRAMs have only a typical view, so every timing and power figure through a
macro is an estimate, and that one of the partition's 28 committed port
budgets, the load input's maximum, is exceeded by 1.7 ps in the placed top
(Specification, section 11), while flat timing of the routed design passes
at both corners in both modes.
