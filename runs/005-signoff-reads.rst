005 DEF for sign-off, port buffers
==================================

The first full make run to GDS (commit e92e1f7) met timing in the flow's own
reports, but the sign-off timing checks could not start: the sign-off reads
the DEF with the flow platform's technology LEF, whose generated via rule
from Metal5 to TopMetal1 is named ``viagen56``, while the kit's LEF that the
power grid was built with names it ``viaTop1Array``.

::

  [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
  [ERROR ODB-0421] DEF parser returns an error!

The final stage now writes every generated via of the DEF as fixed shapes
(``flow/def_vias.py``). An XOR of the DEF before and after, read by KLayout,
is empty on every layer.

A port check on the same layout found 116 ports with no buffer of their own
(register port, report outputs, mbist_en and others), which the electrical
sign-off check asks for. The tree stage now starts with ``buffer_ports``,
and puts buffers on scan_en and test_mode by hand.

.. list-table::
   :header-rows: 1

   * - make run
     - ports without a buffer
     - sign-off timing checks
   * - e92e1f7
     - 116
     - could not read the DEF
   * - 5f221c1
     - 0
     - electrical passed, see run 006
