Runs rc6 and rc7: make signoff with the ECO stage, from clean clones
====================================================================

Each run cloned the repository into an empty folder with an empty build
folder and ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``: the
partition's flow, the partition's whole sign-off run beside the top's flow,
the top's whole sign-off run, the project's own checks on both final levels
and flat with the parasitics of the two sign-off runs, and the four-state
reset check. The target ends in a failure, because own checks fail, as
listed below.

- rc6: commit ``eab7ead`` (the ECO stage with threshold swaps only), 120
  minutes. Sign-off runs s10 (partition) and s11 (top).
- rc7: commit ``490c9fe`` (the ECO stage that also resizes the pads at
  ``u_port0`` and ``u_port2``), 134 minutes, beside rc6 for its first hour
  and beside the landing checks c09 for 19 minutes. Sign-off runs s12 and
  s13.

Both rebuilt the partition's final DEF and the top's routed database byte
for byte as rc5 had (same checksums), so each run's layout is rc5's up to the
top's ECO stage. The ECO log of rc7 shows the six swaps of
``flow/fcu_top/eco_table.tcl``, two cells placed and routed again, and its
database is the same file as run e03's.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - s12, ``fcu_port``
     - s13, ``fcu_top``
   * - verdict
     - SIGNOFF PASS, 27 passed, 7 not applicable
     - SIGNOFF OPEN, 26 passed, ``parasitics`` and ``electrical`` open on
       their ``tool:`` rows
   * - setup, worst (func SS)
     - +17.1 ps
     - +9.5 ps
   * - hold, worst (shift FF)
     - +12.7 ps
     - +3.7 ps
   * - clock-pin slew at TT
     - 28.8 ps
     - 39.6 ps
   * - static IR drop
     - 1.09%
     - 0.42%, at 775.4 mW
   * - mutants, all / control
     - 26 of 30 / 16 of 20
     - 27 of 30 / 18 of 20
   * - DRC, LVS
     - pass
     - pass (DRC 71 minutes)

s10 and s11 gave the same verdicts and the same figures. Every figure that
``--record`` writes is the same as rc5's but the top's cell area (2,840.55
against 2,840.46 um2) and wire length (665,280 against 665,279 um).

Own checks of rc7
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func and shift, SS / TT / FF
     - every group passes but func ``cclk`` setup at SS, -32.8 ps on 53
       endpoints (the half-cycle class, as rc5); flat hold func +49.7 /
       +31.4 / +15.2 ps, shift +22.5 / +12.4 / +3.6 ps
   * - flat insertion at SS, ``cclk`` and ``hclk``
     - 644.8 ps (650) and 662.6 ps (760)
   * - skew across the hierarchy at SS, ``cclk`` and ``hclk``
     - 105.2 ps (93.4 in rc5; the early end is now ``scan_lockup_0_0`` on the
       SLVT-padded tap) and 106.6 ps (120)
   * - ``hclk`` lag at the partition pins, SS / TT / FF
     - 135.5 to 147.9, 98.9 to 101.7, 73.5 to 79.1 ps, all inside their
       windows (a timing session on rc7's layout and sign-off parasitics)
   * - ``hclk`` lag at the crossing registers, SS / TT / FF
     - +4.0 to 41.0, +1.4 to 32.2, -7.3 to 34.0 ps (0 to 40): fails at SS on
       the ``part_data`` pair under the multicycle and at FF on
       ``u_port3``'s phase sample
   * - the top's ``hclk`` reset hand-over
     - +34.5 / +13.5 / +3.6 ps (-5.0 / -7.7 / -8.2 in rc5)
   * - the partition's ``cclk`` tree
     - 315.8 ps (300), as s08
   * - hold buffers with TT hold
     - partition 5.83% (4,852 cells, 397.0 um2), +31.3 ps func, +23.9 ps
       shift; top 2.67% (949 cells, 75.9 um2), +31.4 ps func, +12.4 ps shift
       (6%)
   * - SLVT share
     - 9.5% partition, 20.7% top, 10.7% flat (35%)
   * - scan shift
     - 8 chains of 7,953 flops in the partition and 34 chains of 35,430
       flops flat, every pattern whole with its predicted delay and polarity
   * - abutted pins, reset check
     - pass (4,176 top pins on partition pins), XCHECK PASS

Reports and views
-----------------

After the run, in the same clone and on its databases and parasitics:
``make hold-report RUN=rc7`` wrote ``doc/hold_report.rst``: hold closes at
every level, mode and corner, flat included, with hold buffers at 5.83%,
2.67% and 5.53%; against rc5 only the flat pattern load (``hclk`` to
``cclk``), fail record (``cclk`` to ``hclk``) and lockup latch classes
moved, by at most 9.7 ps, all still positive. ``make boundary-model
RUN=rc7`` flagged the same classes as rc5 (the PHY inputs' setup, 18.0 ps
pessimistic at the top at SS, and the scan classes of s07), and no
difference moved by more than 1.6 ps. ``make build/fcu_top/final.png`` drew
``doc/images/fcu_top_routed.png``; the partition's picture is unchanged.
``make handoff`` built every view of both levels and read each one back;
``make handoff-selftest`` was not run again.

Landing checks
--------------

Run c09 ran ``.ci/run`` on a clean clone of ``490c9fe`` with an empty
``HOME``: 9 of 9 steps passed in 1,133 s, beside rc7. Run c10 ran it on
``9a9fead``, whose later commits change only documents, run records and
``signoff/pending``: 9 of 9 in 955 s, beside ``make handoff``.
