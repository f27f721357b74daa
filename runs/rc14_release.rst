Run rc14: release 1.7, the clock ECO stage's open targets
=========================================================

Release 1.6 (run rc13) laid the top out again for the log fix, and its
clock ECO stage left the flat ``hclk`` lag at the crossing registers at
-5.1 ps at FF, 0.1 ps worse than release 1.5's listed -5.0 ps, with
``u_port3``'s pin lag at FF at 68.7 ps against the window's 70 (rc12:
68.9). This record covers the cause, the change to the stage, the probes
that judged it, and run rc14, which gives release 1.7 its figures.

Cause
-----

Both FF figures are open targets of the top's ECO stage
(``flow/fcu_top/eco_roles.tcl``). The stage's score compared the firm
targets' shortfall, then their least margin, then the sum of all margins,
each counted up to 10 ps; an open target took part only in that sum. At
``u_port3`` the flat lag's low end at FF (``part_addr[1]`` against
``g_part[6].part_addr[1]``) and its high end at SS (``offset[0]`` against
``g_part[1].part_addr[0]``) both follow the pin lag, so a swap that raised
the FF figures by 1 ps cost about 3 ps of SS margin, and the capped sum
preferred the SS margin, which no target needed. The new layout gave the
search another start, and it stopped 0.2 ps lower.

The top ECO stage's pin lags of rc13 and rc14 are 1.9 to 2.1 times as
large at SS as at FF at ``u_port0``, ``u_port2`` and ``u_port3``, and 1.65
times at ``u_port1``; the windows that the partition's constraints assume
are 1.75 times as large between their centres (139 ps at SS, 79.5 ps at
FF). Probe pa1 read the clock arrivals along each partition's trunk branch
of rc13's final top with s28's parasitics: from the split inverter's output
to the leaf's output, ``u_port1``'s branch, a long wire into an RVT leaf,
takes 57.6 ps at FF and 64.6 ps at SS, while at ``u_port3`` the pad
(``BUFx3`` RVT) takes 42.5 and 65.3 ps and the leaf behind it 9.3 and
16.9 ps. Cell delay grows more from FF to SS than wire delay, which limits
what flavour swaps can reach at FF before the lag's high end at SS passes
40 ps.

The change
----------

Commit ``f5b8be2`` makes the stage compare the firm targets' shortfall,
then the open targets' shortfall, then the least firm margin, then the
sum, and anneal while an open target is short. The partition's roles hold
no open target, so its search is the same.

Probes
------

Each probe ran the top's ECO stage alone (``flow/eco.tcl`` with the
stage's settings and eight threads) from rc13's routed top,
``build/fcu_top/routed.odb``, which is rc14's too (the stages before the
ECO stage were up to date). They are
this release's probes e1 to e6, not the runs e01 to e07 of earlier
records.

.. list-table::
   :header-rows: 1

   * - Probe
     - Setting
     - Flat lag at FF, least
     - ``u_port3`` pin lag at FF
     - Result
   * - e1
     - the change, the stage's settings (two passes, 120 annealing trials)
     - -0.7 ps
     - 71.7 ps
     - every firm target met; taken
   * - e2
     - three passes and 400 trials, from e1's database
     - none
     - none
     - stopped at the start: the scan input buffers' fixed role finds no
       cell on a database that has them already
   * - e3
     - three passes and 400 trials, started with e2 in the same folder
     - -0.5 ps
     - 71.7 ps
     - read the routed database's setup slack at +20.0 ps, not +4.1 ps,
       so its setup guard differed; not reproduced (e4)
   * - e4
     - three passes and 400 trials
     - -0.7 ps
     - 71.7 ps
     - the same end as e1 with twice the trials, so the settings stay
   * - e5
     - as e4, and the trunk inverters ahead of each leaf (``*_trunk_split0*``,
       ``*_trunk_split2*``) as further roles
     - -4.1 ps
     - 69.6 ps
     - a worse end; not taken
   * - e6
     - as e1, with the pin lag's low end at FF a firm target
     - -5.1 ps (round 2)
     - 68.7 ps
     - stopped where it started, short of that target; stopped by hand in
       round 3, and the target stays open

The cause of e3's reading was not found: three sessions on the same
database beside each other, and one beside sessions on two other
databases, each read +4.1 ps.

Release run
-----------

rc14 ran ``make NUM_CORES=8 signoff SIGNOFF_FLAGS=--record`` at
``f5b8be2`` in a build folder that was a copy of rc13's, from 06:46 to
09:11 UTC (145.4 minutes). The changed ECO script redid the ECO stage of
both levels and what follows it:

- The partition's stage rebuilt ``balanced.odb`` byte for byte, and its
  ``final.v``, ``final.def``, ``final.gds`` and views came out the same.
  Its sign-off s29 ran from 06:52 to 07:49.
- The top's stage repeated probe e1 exactly (the same choices and
  figures), and the finish followed; s30 ran from 07:50 to 09:01 (DRC
  4,271 s).
- The own checks k07 and the four-state reset check x05 followed.

The make ended with status 2 on one own check, the flat ``hclk`` lag at FF
(k07), which ``signoff/pending`` lists.

The top ECO stage's choices at ``u_port3``: ``cclk_trunk_leaf3`` LVT,
``hclk_trunk_leaf3`` SLVT and its pad ``BUFx2`` RVT (rc13: SLVT, RVT and
``BUFx3`` RVT). Its figures (``build/fcu_top/eco_report.txt``):

.. code-block:: text

   setup            SS     func         4.1      11.8  keeps 4.1    u_hclk_div.clk_half$_DFF_P_/D
   hold             FF     func        10.2       9.8  keeps 5.0    u_port0/pat_data[91]
   hold             FF     shift        3.2       3.3  keeps 3.0    u_log.buffer_entry[1330]$_DFF_P_/SI
   pin_lag_u_port3  SS     func       124.4     145.2  <= 150       u_port3
   pin_lag_u_port3  FF     func        62.9      71.7  >= 70        u_port3
   flat_lag_most    SS     func        30.0      36.3  <= 40        u_port3/offset[0]$_DFF_P_/CLK against u_port3/u_pattern.g_part[1].part_addr[0]$_DFF_P_/CLK
   flat_lag_least   FF     func       -10.7      -0.7  >= 0         u_port3/u_pattern.u_writer.part_addr[1]$_DFF_P_/CLK against u_port3/u_pattern.g_part[6].part_addr[1]$_DFF_P_/CLK  OPEN: pending: the partition's phase sample, see probe pl02

Sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (s29)
     - Top (s30)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN, open only on the two ``tool:`` rows (``parasitics``:
       4,176 of 24,388 loaded nets, ``electrical``: 4,194 abutted pins)
   * - setup, worst (mode, corner)
     - +15.0 ps (func SS)
     - +11.5 ps (func SS, the divider's reset input; +17.7 ps in s28)
   * - hold, worst
     - +10.1 ps (shift FF)
     - +3.3 ps (shift FF; +3.2 ps in s28)
   * - power at line rate, IR drop
     - 221.5 mW, 1.11% (7.8 mV)
     - 901.9 mW, 0.47% (3.3 mV)
   * - clock-pin slew at TT
     - 29.9 ps
     - 46.2 ps
   * - mutants, whole draw and control logic
     - 26 of 30, 16 of 20
     - 28 of 30, 18 of 20
   * - gate-level simulation, coverage
     - 24 of 24, 100% lines and branches
     - 24 of 24, 100% lines and branches
   * - DRC, LVS, equivalence, crossings
     - pass
     - pass (DRC 4,271 s)
   * - bench runs, all together
     - 58.4 s
     - 54.7 s

Both bench figures are over the 40 s that sign-off asks for; s29's ran
beside the top's ECO stage and finish, s30's beside nothing else.

.. code-block:: text

   SIGNOFF PASS fcu_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  parasitics   0 of 3 items passed, 464 s
           fail SS: 4176 of 24388 loaded nets have no or partial parasitics (unrouted or open?): ack0_ready, ... [open: tool: ...]
   OPEN  electrical   12 of 13 items passed, 466 s
           fail port_buffers: 4194 ports meet logic with no buffer or pad between: ack0_ready, ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 4271 s
   SIGNOFF OPEN fcu_top (not signed off): 27 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Own checks k07 on the same layouts, with s29's and s30's parasitics. The
partition's figures equal k06's. At the top and flat:

.. list-table::
   :header-rows: 1

   * - Figure
     - rc13 (k06)
     - rc14 (k07)
   * - flat setup at SS, ``cclk`` / ``hclk`` / ``rxclk``
     - +12.7 / +7.5 / +51.3 ps
     - +9.9 / +6.8 / +51.3 ps
   * - flat hold, func, SS / TT / FF
     - +50.6 / +31.2 / +10.9 ps
     - +50.6 / +31.2 / +9.6 ps
   * - flat hold, shift, SS / TT / FF
     - +21.1 / +10.6 / +3.2 ps
     - +21.1 / +10.6 / +3.3 ps
   * - flat ``hclk`` lag at the crossing registers, SS / TT / FF
     - +4.9 to 31.4 / +0.5 to 25.8 / -5.1 to 27.8 ps (FF fails)
     - +4.1 to 36.3 / +3.5 to 25.0 / -0.7 to 27.1 ps (FF fails)
   * - ``hclk`` lag at the partition pins, SS / TT / FF (top ECO stage)
     - 135.3 to 141.9 / 95.9 to 102.3 / 68.7 to 82.1 ps
     - 134.6 to 145.2 / 98.0 to 101.6 / 71.7 to 81.5 ps
   * - flat ``cclk`` and ``hclk`` insertion at SS
     - 624.3 and 638.0 ps
     - 624.4 and 641.0 ps
   * - skew across the hierarchy at SS, ``cclk`` and ``hclk``
     - 115.1 and 85.3 ps
     - 109.3 and 89.0 ps
   * - hold buffers, top and flat
     - 1.82% and 5.53%
     - 1.82% and 5.53%
   * - SLVT share, top and flat
     - 21.1% and 13.3%
     - 21.1% and 13.3%
   * - scan inputs' functional bound, flat at SS (top ECO stage)
     - +452.1 ps
     - +459.4 ps

The boundary model of rc14 (``make boundary-model RUN=rc14``) agrees with
flat timing within 4.0 ps on every functional class; the scan classes
differ by 15.3 to 255.7 ps, and the view is optimistic only on the scan
inputs in ``func`` (+216.6 ps at SS, +140.9 ps at FF). The hold report was
written again from rc14 (``make hold-report RUN=rc14``).

No ECO script or metal patch became unneeded: the routed layout before
the ECO stage is rc13's file, and every role of the top's stage found its
cells again.

Not run: a top laid out again with more lag as wire at ``u_port2`` and
``u_port3``, which the cause above points to.

Landing checks
--------------

c27 ran ``.ci/run`` in a clean clone of ``f5b8be2`` with an empty
``HOME``: 10 of 10 steps in 2,074 s, after rc14's sign-off had ended. Its
equivalence step proved both levels' ``final.v`` (EQUIVALENT, 21 s for
both). c28 ran them again at ``3db0e74``, the commit that records rc14 and
brings the documents to it: 10 of 10 in 1,892 s.
