.. =============================================================================
.. flat_timing.rst    Flat timing runs across both levels
.. =============================================================================

===============================================
Run Record: Flat Timing of Both Levels
===============================================

1 Run
=====

``make flat-timing`` times the top's final netlist with the partition's
final netlist linked into all eight instances, the top's SPEF and the
partition's SPEF read into each instance by ``read_spef -path``, in one sta
session for each mode and corner. The run below (flat-1) read the final
netlists of top-route-2 (``TOP_ECO=0``) and bank-route-3, at commit
``4b05eb2``. Every loaded driver had parasitics in all four sessions.

The script was first seen to fail on a bad input: with ``FLAT_BANK_SPEF``
pointing at a missing file it stopped with "FAIL: missing
build/flow/pge_bank/missing.spef" and the target failed.

2 Results
=========

The four sessions gave the figures below. Crossing is the worst slack of a
path through a partition pin.

=====  ======  ==========  ========  ============  ============  ======
Mode   Corner  Setup       Hold      Crossing, S   Crossing, H   Result
=====  ======  ==========  ========  ============  ============  ======
func   SS      -138.0 ps   -18.7 ps  -138.0 ps     -7.7 ps       FAIL
func   FF      +85.2 ps    -29.5 ps  +88.9 ps      -22.4 ps      FAIL
shift  SS      +6,065 ps   +1.4 ps   +6,065 ps     +1.4 ps       PASS
shift  FF      +6,290 ps   -22.4 ps  +6,290 ps     -22.4 ps      FAIL
=====  ======  ==========  ========  ============  ============  ======

The worst setup paths run from partition chain ends to ``scan_out`` (-138.0
ps at ``scan_out[30]``, from ``u_bank_7``) and from ``ingest_data`` into the
ingest skid buffer's registers (-114.1 ps). The worst hold paths are the
top's own, into ``u_crossbar/rsp_data[1]``, which the top's final stage also
reports (-32.6 ps at FF), since this top had no ECO round. Seven of the
listed hold endpoints lie inside partitions.

3 Weak points
=============

The top's SDC counts its port delays from the mean clock arrival of all
registers in the session. Flat, that mean takes in the partitions' registers,
and the reference pin that it picks is clocked at 786 ps at SS (inside
``u_bank_3``), against a mean of 691 ps for the top's own registers after
its clock tree stage. Every port path thus reads about 95 ps worse than at
the top's own sign-off, and the ingest and scan port misses above are partly
that. The script should take the reference from the top's registers alone.
Until it does, its port paths are
pessimistic and its register-to-register and crossing figures are the ones
to read.
