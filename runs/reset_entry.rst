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

The routed top is drawn in pge_top_reset.png beside this record
(``scripts/layout_png.py`` on top-4's final database).

4 Not Run
=========

- The patch stage has not run on top-4, and no top with the reset repair
  is signed off.
- The figures that top-4's failed sign-off run wrote to runs/signoff.csv
  were not kept, so that file holds release 1.0's top figures.
- The top's hold buffers on scan hops were not counted on top-4.
