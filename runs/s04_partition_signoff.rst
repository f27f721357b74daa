Run s04: whole sign-off of the rebuilt partition, recorded
==========================================================

Commit ``41a2763``, the partition placed, routed and finished again from its
committed files in this session, in a clean worktree, ``signoff run
signoff/fcu_port.toml -j 4 --record``. It took 65 minutes and wrote the
partition's rows of ``runs/signoff.csv``.

::

  FAIL  slack        setup/func/SS: -0.002783 ns, u_pattern.u_writer.write_data[211]$_DFF_P_/QN
                     to u_pattern.g_part[1].u_ram.u_macro/wd_in[211]; 1 of 18799 endpoints miss
  PASS  clocks       slew at TT 25.8 ps (at most 60), port skew within bounds in every mode and corner
  PASS  ir           drop 1.05 % (VSS), 0.94 % (VDD), at most 1.5
  PASS  power        189.9 mW on the workload at TT
  PASS  gatesim      22 of 22 items
  PASS  drc          3 of 3 items (80 of 399 windows drawn)
  OPEN  mutants      24 of 30 (bar 26), with the bench of commit 41a2763
  FAIL  record       nothing fails under the pending row fcu_port:record (15 figures written)
  SIGNOFF FAIL fcu_port (not signed off): 25 passed; failed: slack, record; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - s02 (stale layout)
     - s04 (rebuilt)
   * - setup, worst
     - +4.1 ps
     - -2.8 ps (func SS, one endpoint)
   * - hold, worst
     - +11.1 ps
     - +12.5 ps (shift FF)
   * - cells after routing / cell area
     - 44,782 / 6,881 um2
     - 45,388 / 6,939 um2
   * - utilization of the core
     - 64.9%
     - 65.0%
   * - static IR drop
     - 1.05%
     - 1.05%
   * - power at TT
     - 189.9 mW
     - 189.9 mW

The one miss is the falling-edge pattern write register into a pattern
memory's write data, the hold plan's half-cycle path, 2.8 ps short at SS. The
same path had 4 ps to spare on s02's layout. It stands in the pending list;
an ECO on this layout was not run.

The project's own checks on this layout with this run's SPEF (``make
check-clocks check-vt check-hold-buffers check-scan CHECK_LEVEL=fcu_port
CHECK_STAGE=final``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - cclk, hclk, rxclk insertion at SS
     - 304.3 ps (partition tree at most 330), 168.4 ps, 257.8 ps (at most 380)
   * - skew per domain at SS
     - cclk 22.5, hclk 8.3, rxclk 29.8 ps (at most 60)
   * - hclk lag at crossing registers, with the 160/105/75 ps pin lag that the constraints assume
     - SS 31.9 to 50.4 ps (fails, window 0 to 40); TT 16.2 to 31.7; FF 5.4 to 25.8 ps
   * - SLVT share
     - 9.7% (at most 35%)
   * - hold-buffer share
     - 5.72% (at most 6%); TT hold in func +27.3 ps, in shift -11.3 ps at scan_out[1]
   * - scan shift through every chain
     - 7,697 flops in 8 chains, every pattern out whole

The shift hold miss at ``scan_out[1]`` is against the project's own shift
constraints, which count the port from one register at the mean ``scanclk``
arrival. Sign-off's own port timing passes the same path by +101 ps at TT.
The SS lag miss assumes the top delivers ``hclk`` 160 ps behind ``cclk``; the
top's trim aims at 150, and the flat check gives the lag that the chip sees.
