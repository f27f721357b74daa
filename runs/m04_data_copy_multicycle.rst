Run m04: the write data copies' multicycle and its assertion
============================================================

Flat timing of run s07 failed setup at SS by -62.6 ps on 613 endpoints, all
from the pattern writer's ``part_data`` (``hclk``) into the falling-edge write
data copies ``g_row[*].data_copy`` (``cclk``). The timer took the capture at
the first ``cclk`` falling edge, 333 ps after the ``hclk`` edge. The copies'
clock gate opens with ``load_data``, which follows the capture by one ``cclk``
cycle, so the copies take ``part_data`` at the second falling edge, 1000 ps
after its launch. The partition alone had passed the same path by 8.5 ps
(run s06), since its ``hclk`` lag is ideal source latency there.

We gave the path a multicycle (setup at the second falling edge, hold at the
falling edge before the launch, as without it) in the partition's functional
and flow constraints and in the flat constraints, and an assertion in the
pattern writer, ``data_copy_multicycle``. At each copy's clock edge it checks
that ``part_data`` is the value that stood at the ``cclk`` falling edge
before, which is what the multicycle assumes. It starts after the first
reset, because with random initial values the gate can pulse at time zero.

The bench ran through sign-off's bench check, once on commit ``aa6ccc0`` and
once on a copy of it whose data gate opens with ``capture`` instead of
``load_data``, so that the copies take ``part_data`` half a cycle after its
edge:

.. list-table::
   :header-rows: 1

   * - Design
     - Bench runs
     - Result
   * - ``aa6ccc0``
     - 17 of 17 items
     - pass
   * - copy with the gate on ``capture``
     - 0 of 11 runs
     - every run stops on ``data_copy_multicycle`` in ``u_port0``

The first form of the assertion took ``load_data`` as its condition instead of
the copies' clock, and passed on the broken copy. It was rewritten before the
commit. The four-state reset check then failed on it (run rc1), because
unknown pattern data never equals itself, so commit ``1063f1e`` compares with
``===``. The broken copy still fails all 11 runs with that form.

With the multicycle, the partition's own timing on the s06 layout shows the
path at +589.2 ps setup and +353.0 ps hold at SS. Mutants ignore assertions,
so the draw is unchanged.
