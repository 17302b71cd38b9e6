.. =============================================================================
.. top_query_port.rst    Query port timing at the first placed top
.. =============================================================================

=========================================
Run Record: Query Port at the Placed Top
=========================================

1 Result
========

The top was placed three times on the 146 um partition, twice with a
provisional abstract and once (top-place-3) with the abstract written from
the placed partition. The figures are listed below.

============  ===========  =============  ==========  =========
Run           Abstract     Own cells      WNS, SS     TNS, SS
============  ===========  =============  ==========  =========
top-place-1   provisional  28,316         +8.2 ps     0
top-place-2   provisional  29,834         -43.0 ps    -108 ps
top-place-3   placed bank  31,077         -112.9 ps   -550 ps
============  ===========  =============  ==========  =========

All seven failing endpoints of top-place-3 lie on the query port. The worst
input path reads as follows.

.. code-block:: text

   650.0  650.0 v input external delay
     1.7  651.7 v query_valid (in)
    62.3  713.9 v input22217/Y (BUFx2_ASAP7_75t_L)
   142.3  856.3 v _1122_/Y (AND2x2_ASAP7_75t_L)
    58.2  914.5 v u_dispatcher/_317_/Y (AND2x2_ASAP7_75t_L)
    77.1  991.6 ^ u_dispatcher/_318_/Y (OAI21x1_ASAP7_75t_L)
  1045.6          u_dispatcher/port_open$_SDFF_PP0_/D
  -103.7          slack (VIOLATED)

The worst output path, from the ready register of the query skid buffer to
``query_ready``, missed by 112.9 ps: the register sat in the spine and drove
the 183 um channel wire at a 283 ps slew.

2 Diagnosis
===========

The query port leaves 320 ps between the pin and the first register, and
between the ready register and the pin. The RTL gated ``query_valid`` with the
port-open state and the dispatcher before any register, and the skid buffer
that registers ``query_ready`` stood at the spine, where the plan put it.
Both cost more than the budget once the wire across the channel is counted.
The query data bits, which went straight into registers, passed by 14.6 ps.

3 Fix
=====

The query port registers ``query_valid``, ``query_data`` and ``query_ready``
at the pins, with no gate ahead of them, and the port-open state and the
dispatcher work from those registers one cycle later. The flow places the
port registers in a region at the north edge of the centre channel, beside
the pins. A trial repair with LVT cells only, outside the flow, had reached
-14 ps on the old RTL, which showed that sizing alone would not close the
port with margin.

The hops between the partitions' pins and the spine centre passed with wide
margins in top-place-3: lane request credit +511 ps, bank request +469 ps,
bank response +804 ps, lane response +522 ps.
