.. =============================================================================
.. bank_outline.rst    Partition size, MAC count and outline
.. =============================================================================

=====================================================
Run Record: Partition Size, MAC Count and Outline
=====================================================

1 Cause
=======

The first synthesis of ``pge_bank`` gave 48,077 cells against the planned
26,000, with 8,051 flops against the planned 5,500. The lane holds most of
them: the neighbour FIFO and the weights are 1,920 flops each, and the
27-entry lookup table, the pooling copy and the pin registers follow. On the
planned outline of 146 x 141 um the first placement (bank-place-1) filled
65.3% of the core, about 70% once the routing growth is added, against the
target of 54%.

2 MAC count
===========

The specification lets ``MACS_PER_LANE`` take any divisor of 240 from 8 to
24, and asks for the value that comes nearest the planned size. ORFS
synthesized the partition at three values with the same settings, giving the
counts below (cells include the five SRAMs).

=============  ===========  =================  ==================
MACs per lane  Arrangement  Synthesized cells  Standard-cell area
=============  ===========  =================  ==================
8              8 x 1        42,494             5,424 um2
16             16 x 1       48,077             6,090 um2
24             8 x 3        53,356             6,689 um2
=============  ===========  =================  ==================

Eight MACs per lane comes nearest, so ``MACS_PER_LANE`` is 8. A lane then
retires one neighbour every 30 cycles, and the workload run gives 30.995
lane-cycles per neighbour, a ratio of 1.033 to the goal's 1.05 (signoff
bench run ``bench_m8``).

3 Outline
=========

The outline was derived from the placed cell area. With 5,939 um2 of placed
cells (bank-place-3), 15% growth to the routed database, 96 um2 of taps and
6,320 um2 of SRAM, a core of 24,641 um2 holds 53.8%. The width was set so that
the top, with four columns, three 10 um channels and a 100 um spine, stays at
1.6:1. The runs are listed below.

===============  ======  ===============  ==========  ===========  ========
Run              MACs    Die, um          Placed      Routed est.  WNS, SS
===============  ======  ===============  ==========  ===========  ========
bank-place-1     16      146.0 x 140.9    65.3%       about 70%    +27.6 ps
bank-place-2     16      146.0 x 183.1    50.2%       54.0%        +13.6 ps
bank-place-3     8       160.1 x 158.2    50.1%       53.8%        +15.4 ps
===============  ======  ===============  ==========  ===========  ========

The worst placed paths of bank-place-3 are the requantization multiply in
``u_lane/u_pool`` and the 8x8 multiplies of ``u_lane/u_mac``. The 15% growth
is an estimate inside the 8 to 24% seen on ASAP7, and the routed database
decides it.

4 Excerpt
=========

The placement report of bank-place-3 reads as follows.

.. code-block:: text

   placed cells           41636
   scan flops              7703
   SLVT cells                 0
   cell area               5938.9 um2
   tap area                  96.0 um2
   macro area              6320.2 um2
   core area              24641.2 um2
   utilization              50.14 %
   worst setup slack         15.4 ps
   total setup slack          0.0 ps
