Run s02: whole sign-off of the routed partition
================================================

Commit ``6447c75``, in a clean worktree of its own, ``signoff run
signoff/fcu_port.toml -j 4``. The run took 64 minutes, 30 of them in the
functional SS timing session. Its layout was routed in this session from a
tree-stage database of an earlier one. Placement and the tree were redone
later from the same committed files and gave a different GDS, so these
figures belong to a layout that a clean build does not give. Run s04 signs
off the rebuilt one.

Every check that the design can fail passed except the mutant draw. The eight
FAIL lines all read "nothing fails under the pending row", that is, rows left
from r01 whose misses are gone. Those rows are removed here. The record check
is open until a whole run writes ``runs/signoff.csv``.

::

  PASS  slack        setup/func/SS 0.004145 ns, u_pattern.u_writer.write_data[92]$_DFF_P_/QN
                     to u_pattern.g_part[0].u_ram.u_macro/wd_in[92]
  PASS  slack        hold/func/FF 0.011066 ns, pat_data[211] to u_pattern.u_writer.part_data[211]$_DFF_P_/D
  PASS  clocks       slew/func/TT 24.984 ps (at most 60); 0 of 7705 pins over
  PASS  ir           drop/VSS 1.0509 % (at most 1.5), 7.36 mV at u_window.g_col[9].g_bank[0].u_ram.u_macro
  PASS  power        189.9 mW on the run test=workload,rclk_ns=10,flits=300, mode func, corner TT
  OPEN  mutants      80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
  SIGNOFF FAIL fcu_port (not signed off): 18 passed; failed: coverage, gatesim, structure, power,
                     ir, slack, clocks, electrical; open: mutants, record

.. list-table::
   :header-rows: 1

   * - Figure
     - s01 (r01's layout)
     - s02
   * - setup, worst mode and corner
     - -188.8 ps
     - +4.1 ps (func, SS)
   * - hold, worst mode and corner
     - +7.1 ps
     - +11.1 ps (func, FF)
   * - clock-pin slew at TT
     - 226 ps on 256 pins (limit 60)
     - 25.0 ps, none over
   * - clock skew / latency (sign-off's figures)
     - not recorded
     - 216.6 / 317.3 ps
   * - static IR drop
     - not run
     - 1.05% (VSS), 0.94% (VDD), limit 1.5%
   * - power, workload at TT
     - not run
     - 189.9 mW, 182.9 mW of it in the memories
   * - gate-level bench on the routed netlist
     - not run
     - every run passes
   * - DRC, LVS, equivalence, crossings
     - pass
     - pass
   * - mutants
     - not run
     - 24 of 30 (bar 26)

The worst setup path is the pattern write data into a pattern memory, a
falling-edge launch at the macro write port (hold plan), with 4 ps to spare.
The worst hold is a pattern load input at FF. Sign-off's clock skew figure
(217 ps) counts every register of every clock and mode together, and its
latency is the worst mean arrival, so neither is the plan's per-domain figure,
which the project's clock check reports.
