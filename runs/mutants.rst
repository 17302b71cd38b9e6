.. =============================================================================
.. mutants.rst    Mutant runs of the testbench
.. =============================================================================

==========================
Run Record: Mutant Runs
==========================

1 First run
===========

The first mutant run (``mutants_top``) caught 24 of 30 mutants over all
modules, against 26 required, with the control-logic part passed. The
survivors and their causes are listed below.

=====================================  ========================================
Survivor                               Cause
=====================================  ========================================
Dispatcher slot count, one bit stuck   A lane takes one query instead of two;
                                       only the rate changes
Query skid buffer, free flag stuck     The port takes a query every other
                                       cycle in one state; only the rate
Crossbar round-robin mask, one bit     One lane loses its turn; fairness only
MAC array, reset value of two valids   A spurious valid after reset that the
                                       first neighbour overwrites
Point macro select, one bit stuck      ORs in the output of a macro that was
                                       not enabled, which reads 0 in the
                                       simulator
=====================================  ========================================

2 Better tests
==============

Three additions followed. The interface now states that the first 18 queries
of a QUERY phase offered back to back are accepted in 18 consecutive cycles,
and the workload run checks it. The backpressure run holds the output until
the query port stops and checks that at least 32 queries were taken, as the
credits of the interface give. The basic case's second frame saturates
requantized features both ways through values that wrap in 12 bits, which a
saturation fault found by reading ``pge_pool`` had escaped.

3 Second run
============

The second run (``mutants2``) caught 26 of 30 over all modules and 20 of 20
in control logic. The dispatcher mutant is now caught by the rate check, and
the crossbar mutant drawn this time was proved equivalent and replaced. Four
survivors remain. The two MAC array reset values and the query skid buffer
state cannot be seen at the ports. The point macro select shows only where
an idle macro reads 1, which the simulator decides when the model is built.
They stay listed as weaknesses of the bench.

4 Run on the current testbench
==============================

The testbench of commit ``0dde55a`` adds the start and latency runs and
keeps the streams running through the reset under test. Its mutant run of
the top caught 27 of 30 mutants (90%, at least 85% required) and 20 of 20 in
control logic. The three survivors are listed below. They are the weaknesses
named in section 3, and they stay listed.

=====================================================  ==========================
Survivor                                               Why the bench misses it
=====================================================  ==========================
``pge_mac_array.sv`` line 111, reset value of          Spurious valid after
``select_valid`` inverted (``u_bank_6``)               reset, overwritten by the
                                                       first neighbour
``pge_mac_array.sv`` line 177, reset value of          As above
``result_valid`` inverted (``u_bank_7``)
``pge_bank_read.sv`` line 78, ``point_select[3]``      An idle macro reads 0 in
stuck at 1 (``u_bank_3``)                              the simulator's model
=====================================================  ==========================

The partition's own mutant run in rebuild-1 caught all of its mutants (Run
Record: Clean Rebuild).

5 Survivors read again
======================

The three survivors of section 4 were read against the RTL and, for the
macro select, tried in the four-state simulation. No effect of the two MAC
array survivors at the ports was found on reading, and the macro select
survivor is caught by the four-state run, since Icarus keeps the kit model's
unknown read data of an idle macro.

The macro select mutant was written by hand into a scratch clone, in two
forms, and each was run through ``scripts/four_state.sh`` with its defaults
(case ``phases``, 1,000 cycles, 16 reset cycles). The sign-off run's mutant
holds bit 101 of macro 3's select at 1 in ``u_bank_3`` alone. The partition
has no parameter by which one copy could differ, so the hand-written forms
change every bank. The run lines are below.

===============================  ======  ===================================
Design                           Result  Unknown samples
===============================  ======  ===================================
RTL at ``16c7e5f``               PASS    0, 18 lane rows delivered
Macro 3 selected in all bits     FAIL    22,725 in cycles 317 to 1,000, the
                                         first at ``u_bank_4.bank_rsp_data``
Macro 3 selected in bit 101      FAIL    520 in cycles 317 to 977, the first
                                         at ``u_bank_4.bank_rsp_data``
===============================  ======  ===================================

The sign-off bench cannot see this mutant, because its two-state simulator
reads the idle macro's unknown output as 0, and the OR of 0 changes nothing.
The four-state run is part of ``make ci`` and ``make signoff``, so the
mutant is caught there, though not counted in the sign-off mutant score.

The two MAC array survivors were read and not proved. With the reset value
of ``select_valid`` inverted, one product is taken after reset with
``product_first`` set and ``product_last`` clear, so it writes the
accumulator without a valid result, and the first product of the next
neighbour starts the sum again. With the reset value of ``result_valid``
inverted, one result reaches pooling after reset with ``result_new`` set,
in group 0, and the first neighbour of the next query writes every channel
of that group with ``result_new`` set again. A query with no neighbour gives
features of zero from ``group_size``, whatever pooling holds. No sequence
was found that makes either one visible at the ports, so no bench test was
added for them. No formal equivalence check was run on them, and they stay
listed as survivors.
