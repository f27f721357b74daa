Run s05: whole sign-off of the top, and the flat checks
========================================================

Commit ``dce0f1c`` (layout r05, on the partition of run s04), in a clean
worktree, ``signoff run signoff/fcu_top.toml -j 4 --record``, with run s04 of
the partition beside it. The project's own checks then ran on the top's final
database with this run's parasitics and, flat, with s04's for each partition
copy (``make own-checks``, its top and flat part).

::

  OPEN  slack        min_period/func/SS: -0.02218 ns (at least 0), u_port0/cclk; 4 of 4 endpoints miss
  FAIL  electrical   slew/func/SS: 8 pins over; worst u_port1/scan_out[3] 0.3665 ns (at most 0.32)
                     port_buffers: 4191 ports meet logic with no buffer or pad between
  FAIL  parasitics   SS: 4176 of 24923 loaded nets have no or partial parasitics
  FAIL  ir           drop/VSS: 4.7607 % (at most 1.5), 33.3 mV at u_port1 (331.02, 90.693)
  PASS  structure, crossings, lvs, equiv, clocks, sdc, constrained, exceptions, power,
        routing, bench, coverage, macros, grid, placement, corners, rtl, size, design

Against s03, every setup and hold check of the top now passes at every
corner in both modes. The one slack item left is the minimum period that the
partition's Liberty puts on its ``cclk`` pin (688.8 ps at SS), which comes
from the partition's worst internal path as the views session times it.
The 4,191 unbuffered ports and the 4,176 nets without parasitics are the
abutted PHY pins (run s03's record, ``make check-abutment``), listed as
``tool:`` items. The IR figure is read at one node per partition and was not
analysed further. DRC, gate-level simulation and the mutant draw pass. Levels is open, because
the partition's run s04 fails, and the run wrote the top's rows of
``runs/signoff.csv``. The run took 118 minutes, 35 of them in DRC. Worst
setup +89.2 ps, worst hold +2.9 ps.

Own checks, SS unless stated:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - cclk insertion, flat, pin to sink
     - 910.8 ps (650), fails; trunk to ``u_port3/cclk`` 608.7 ps (plan 300)
   * - hclk insertion
     - 932.0 ps (760), fails; 684.1 ps at TT
   * - skew across the hierarchy
     - cclk 644.2 ps (120), fails, between the root-clocked top registers and
       the partitions'; hclk 44.6 ps
   * - hclk lag at crossing registers, flat
     - 5.8 to 646.5 ps (0 to 40), fails at the top's own reset crossing
   * - hold-buffer share
     - 3.13% (6%), TT hold +33.1 ps in func and +4.9 ps in shift
   * - SLVT share
     - 13.8% at the top, 10.1% flat
   * - scan shift through every chain
     - 34 chains, 34,406 flops, every pattern out whole
   * - abutted pins
     - 4,176, each one top pin on one partition pin
   * - flat timing, func
     - SS: setup cclk -71.3 ps (3,434 endpoints), hclk -21.3 ps, rxclkN about
       -890 ps (8 each); hold cclk -616.7 ps (68). TT and FF: hold cclk -475.7
       and -387.5 ps. Shift passes at every corner.

The flat misses were not read path by path. The cclk hold misses are the
size of the skew between the top's root-clocked registers and the
partitions' registers, and the plan's cclk budget and hierarchy skew cannot
hold while the clock root stands 440 um from the ``cclk`` pin. The 16,986
drivers without parasitics in the flat runs are tie cells and the abutted
nets.
