.. =============================================================================
.. bank_signoff.rst    Partition clock tree, routing and sign-off runs
.. =============================================================================

===============================================
Run Record: Partition to GDS and Sign-off
===============================================

1 First pass
============

The first routed partition (bank-route-1) had no router DRC marker, 53.04%
utilization, +33.8 ps of setup at SS and +0.8 ps of hold at FF with extracted
parasitics. Its whole sign-off run (``bank_full``, first) failed four checks,
listed below with the tool's lines.

===========  ===================================================================
Check        Tool's line
===========  ===================================================================
structure    6 constant outputs not listed under [[allow]] what =
             "constant_output": lane_req_data[25] ... lane_req_data[30]
ir           drop/VDD 0.59643 % (at most 0.5), 4.17 mV at
             bank_clock_u_store_u_points_3_u_macro (98.226, 154.71)
clocks       slew/func/TT 122.24 ps (at most 60),
             u_lane/u_config/weights[1842]$_DFF_P_/CLK; 64 of 7703 pins over
electrical   slew/func/SS 14 pins over; worst u_lane/u_mac/_15376_/A 0.3511 ns
             (at most 0.32)
===========  ===================================================================

2 Diagnosis and fixes
=====================

The constant outputs are request bits 30:25, which the interface sends as
zero. They are now listed under ``[[allow]]`` with that reason.

The IR drop peaked beside an SRAM's pins, where the M5 strap next to the
macro keep-out was missing and the cells were fed over 5 um of M1 and M2
rail. The M5 strap pitch went from 5.4 um to 2.7 um.

The clock slew sat on the leaves of the weight registers' clock gates, whose
sinks spread over up to 50 um. The tree builder's clustering does not reach
below a clock gate, so the clock tree stage now splits each gated leaf wider
than 30 um into 15 um groups, each with its own BUFx8 (65 leaves, 140
buffers).

The slew misses were all on one 75 um net of the MAC array. Global route now
always runs one design repair with a 30% slew margin.

3 Second pass
=============

The second pass (bank-route-2) gave the figures below, each from the stage
report of that run.

================  =======  ========  ==========  ========  ========  ========
Stage             Cells    Util.     Setup SS    Hold SS   Setup FF  Hold FF
================  =======  ========  ==========  ========  ========  ========
Clock tree        49,181   53.15%    +13.1 ps    +27.1 ps  +151 ps   +13.8 ps
Global route      49,555   53.27%    +12.8 ps    +26.3 ps  +146 ps   +15.0 ps
Final, extracted  49,555   53.27%    +39.2 ps    +18.1 ps  +168 ps   +0.9 ps
================  =======  ========  ==========  ========  ========  ========

Global route had no overflow, and detailed routing ended with no marker after
2,445 s. The whole sign-off run then passed every check but ``record``, which
needs a row in runs/signoff.csv: IR drop 0.313% (2.19 mV), clock slew 25.9 ps
at TT, power 44.9 mW with 27.9 mW in the SRAMs, no DRC marker beyond those of
a stock block on the windows checked, and LVS, equivalence and gate-level
simulation passing.

4 Third pass
============

Flat timing of a block with its top is known to read hold inside the block
4 to 6 ps worse than the block alone, and +0.9 ps left no room for that. An
ECO round on the routed database was tried first: 55 hold buffers, with
every unchanged wire kept, and a detailed route over them. The router ended
with 1,346,529 markers and a segmentation fault ("checkConnectivity break,
net clk"), so that stage was dropped. Global route now repairs hold to
25 ps instead of 15, and the run was taken again from there (bank-route-3).

================  =======  ========  ==========  ========  ========  ========
Stage             Cells    Util.     Setup SS    Hold SS   Setup FF  Hold FF
================  =======  ========  ==========  ========  ========  ========
Global route      56,354   55.28%    +15.0 ps    +36.1 ps  +146 ps   +25.0 ps
Final, extracted  56,354   55.28%    +37.3 ps    +35.5 ps  +169 ps   +9.7 ps
================  =======  ========  ==========  ========  ========  ========

The repair added 6,799 hold buffers, and utilization rose by 2.0 points,
still within the specification's 54% and 2 points. Detailed routing ended
with no marker after 1,875 s. The whole sign-off run (``build/signoff/
pge_bank``, commit ``0524556``, recorded with ``--record``) gave SIGNOFF PASS
with the figures below.

=========================  ============================================
Figure                     Value
=========================  ============================================
Setup, SS                  +37.3 ps (u_lane/u_pool, copy to part)
Hold, SS / TT / FF         +35.5 / +25.0 / +13.6 ps (load FIFO entry)
Port skew, SS              15.2 ps
Clock slew, TT             25.7 ps
IR drop, VDD / VSS         0.313% / 0.285%
Power, TT                  44.9 mW
Cell area                  7,206 um2
=========================  ============================================

5 Weak points
=============

The partition's flow reads 9.7 ps of hold at FF where sign-off reads
13.6 ps, and extraction took 15 ps of the margin that global route left. The
power of 44.9 mW is almost twice the plan's 24 mW, because the SRAMs alone
draw 27.9 mW at the specification's read rate and the cell count is higher
than planned.

6 Rebuild on a new machine
==========================

The build products of bank-route-3 went with the machine that made them. The
partition was built again by make at commit ``7d10d7e``, whose partition
flow is that of ``0524556``, on four threads (bank-route-4), and gave the
same final report: 56,354 cells, 55.28% utilization, setup +37.3 ps at SS
and hold +9.7 ps at FF, extracted. Global route took 2,755 s and detailed
routing 7,202 s (0 markers). Its whole sign-off run (``build/signoff/
pge_bank``, ``--record``) gave SIGNOFF PASS again, 27 checks passed, with
the same 15 figures in runs/signoff.csv, which therefore did not change:
setup +37.3 ps, hold +13.6 ps, power 44.9 mW. The drc check ran on 55 of
the die's 272 windows, as it draws them, and 26,686 markers in 14 rules
that stock blocks break too were not judged, as the tool states. The routed
floorplan check (12 of 12), the SLVT share (0.28%) and the scan flush of
the final netlist passed on the same database.
