Run rc12: release 1.5 from one ``make signoff``
================================================

Release candidate run rc11 built both levels from an empty folder, but not
as one uninterrupted ``make signoff``, and its own checks left flat timing
0.2 ps short on one scan-input path delay (k04). This record covers the
fix of that path, a make rule that a clean ``make signoff`` was missing,
and run rc12, which gives release 1.5 its figures.

The scan inputs' path delay
---------------------------

Probe sp01 timed rc11's layouts flat from the scan inputs. In ``func`` at
SS the functional constraints bound each scan input at 2.0 ns to its first
scan register, as asynchronous pins, so that their wires stay buffered.
``scan_in[31]`` reached ``u_port3``'s ``u_rx.u_capture.beat[803]`` in
1,976.7 ps against 1,976.5 ps required (-0.2 ps); the next endpoint kept
+156.8 ps. Of the 1,976.7 ps, 1,466 ps were at the top: six BUFx12f
repeaters from the west edge, with 13 BUFx2 and 2 BUFx3 of the slew repair
between them at 60 to 110 ps each, and the rest the partition's shift hold
buffers. In ``shift`` at FF every scan input kept +135.9 ps of hold or
more, flat.

The partition's timing view does not show this path: the boundary model of
rc11 reads the view optimistic on the scan inputs (+218.2 ps at SS
``func``), and the top's sign-off passed it. So the fix went into the top's
ECO stage (commit ``7049022``):

- A fixed role takes every BUFx2 on a scan input's repeater chain to
  BUFx4f, found by a new query of the stage, ``chain``: from each matching
  port, the buffers that are each the only load of the net before them.
  The repeaters and the port buffers stay as they are. On rc11's top it
  found 185 cells.
- A flat figure of the stage, ``flat_scan_input``, is the least setup slack
  from the scan inputs with the constraints' derates, and the stage holds
  it at +20 ps or more at SS.

The first trial (sp02, on rc11's routed top) met the new figure (+305.1 ps)
but stopped on the setup guard: the top's least setup at SS, the
divider's reset input from the early tap, read +1.0 ps against the +1.1 ps
it had before the stage, a 0.1 ps change at one gate from the re-routed
nets. The early tap's six pads then joined the search, since that path is
launched from the tap and caught on the ``cclk`` root. The second trial
took one pad to LVT and met every target: flat scan-input slack +306.6 ps,
setup at SS +15.1 ps, hold at FF +15.4 ps ``func`` and +3.6 ps ``shift``
as before, 186 cells placed and routed again without a router violation.

A clean ``make signoff``
------------------------

rc12a, the first try of this release run, started ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone of ``7049022`` with
an empty build folder. The first of its three makes stopped at once: the
top's ECO stage names the partition's netlist (``build/fcu_port/final.v``)
as an input, and no rule made it, since the finish's recipe writes it
beside the DEF. In rc11 and in the landing checks that file was already
there when the top's stage was planned. Its other jobs ran on, so the
partition's sign-off never ran and the top's run stopped on its missing
parasitics. Commit ``b6efc02`` gives the finish's netlist and SDC a rule,
and the landing checks now plan the whole release run with ``make -n
signoff`` on their empty folder; that step fails without the rule.

Release run
-----------

rc12 ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` once, in a
clean clone of ``b6efc02``, beside the locked limits (its
lock check ran and passed at both levels), with an empty build folder. It
ran from 12:03 to 13:54 UTC, 6,679 s (111.3 minutes):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - partition, synthesis to GDS
     - 8.6 minutes
   * - partition sign-off s25, beside the top's layout (10.3 minutes)
     - 39.4 minutes
   * - top sign-off s26
     - 54.3 minutes (DRC 3,258 s)
   * - own checks k05 and the four-state reset check x03
     - 7.9 minutes

The make ended with status 2, because one own check failed: the flat
``hclk`` lag at FF (k05, below), which ``signoff/pending`` lists. Every
other step passed. Its stages repeat rc11's where their inputs are the
same: the partition's ECO report, netlist and sign-off figures equal rc11's
(s23), and the top's ECO stage made the same clock choices as sp02.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (s25)
     - Top (s26)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN, open only on the two ``tool:`` rows (``parasitics``,
       ``electrical``: 4,176 abutted nets, 4,196 abutted pins)
   * - setup, worst (mode, corner)
     - +15.0 ps (func SS)
     - +14.9 ps (func SS, the divider's reset input; +0.9 ps in s24)
   * - hold, worst
     - +10.1 ps (shift FF)
     - +3.6 ps (shift FF)
   * - power at line rate, IR drop
     - 221.5 mW, 1.11% (7.8 mV)
     - 901.9 mW, 0.42% (3.0 mV)
   * - clock-pin slew at TT
     - 29.9 ps
     - 44.6 ps
   * - mutants, whole draw and control logic
     - 26 of 30, 16 of 20
     - 28 of 30, 18 of 20
   * - gate-level simulation, coverage
     - 24 of 24, 100% lines and branches
     - 24 of 24, 100% lines and branches
   * - DRC, LVS, equivalence, crossings
     - pass
     - pass
   * - bench runs, all together
     - 44 s (over the 40 s that sign-off asks for, with the landing
       checks c23 running beside it; 41.2 s in s23, 34.9 s in f05)
     - 35.8 s

The verdict lines and the top's open checks, as the run printed them
(excerpt; the reasons of the open rows are cut short here):

.. code-block:: text

   SIGNOFF PASS fcu_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  parasitics   0 of 3 items passed, 415 s
           fail SS: 4176 of 25369 loaded nets have no or partial parasitics (unrouted or open?): ack0_ready, ... [open: tool: ...]
   OPEN  electrical   12 of 13 items passed, 416 s
           fail port_buffers: 4196 ports meet logic with no buffer or pad between: ack0_ready, ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3258 s
   SIGNOFF OPEN fcu_top (not signed off): 27 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Own checks k05 on the same layouts, with s25's and s26's parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - partition tree, lag SS / TT / FF
     - 297.5 ps at SS; 13.1 to 35.7 / 11.0 to 28.0 / 10.1 to 28.2 ps
   * - flat insertion, skew across the hierarchy at SS
     - ``cclk`` 616.1 ps, ``hclk`` 632.8 ps; 118.5 ps (``cclk``, from the
       early tap's ``u_cclk_reset.sync_n`` at 497.7 ps, 105.1 ps in k04)
       and 87.5 ps (``hclk``), against 120
   * - flat lag at the crossing registers, SS / TT / FF
     - +1.3 to 30.6 / +0.2 to 22.0 / -5.0 to 24.4 ps (FF fails, pending)
   * - flat timing
     - every clock, mode and corner passes; setup at SS ``cclk`` +11.7,
       ``hclk`` +3.9, ``rxclk0`` to ``rxclk3`` +51.3 ps (the scan-input path
       delay among them); hold at FF ``func`` +14.3 ps, ``shift`` +3.6 ps
   * - hold buffers, TT hold
     - partition 5.91% (func +27.4, shift +16.6 ps), top 2.00% (func
       +29.5, shift +12.2 ps)
   * - SLVT share
     - partition 12.4%, top 16.4%, flat 12.8%
   * - scan
     - 7,954 flops in 8 chains, 35,434 in 34, every chain whole
   * - top reset hand-over lag
     - 26.4 / 14.8 / 7.6 ps
   * - abutted pins (``make check-abutment``)
     - pass
   * - four-state reset check (x03)
     - pass

The top's early tap now leads the partitions' sinks by more: its pad in
LVT took the divider's reset input from +0.9 to +14.9 ps of setup in
sign-off, and moved the skew across the hierarchy from 105.1 to 118.5 ps,
1.5 ps inside its limit, which the top's ECO stage also holds
(``flat_cclk_skew``). ``hclk`` setup at SS flat went from +4.6 to +3.9 ps
(the ``cclk`` to ``hclk`` class).

Hold report, boundary table and pictures
----------------------------------------

``make hold-report RUN=rc12`` and ``make boundary-model RUN=rc12`` ran in a
second clone of ``b6efc02`` on rc12's build folder. Hold buffers take
5.91% of the cell area in the partition, 2.00% at the top (1.98% in rc11:
some of the scan-input buffers that became BUFx4f count as hold buffers)
and 5.55% flat. The partition's view agrees with flat timing within
4.0 ps on every functional class at SS and FF; the scan classes differ by
18.5 to 255.7 ps, and the view is optimistic only on the scan inputs in
``func`` (+217.4 ps at SS and +139.6 ps at FF: flat +306.6 ps at SS). The
layout pictures were drawn from rc12's final DEFs by ``flow/picture.tcl``.

README figures against rc12
---------------------------

Every figure of the README's tables was read again from s25, s26 and k05.
They differ from rc11's in the top's setup (+0.9 to +14.9 ps), hold
(+3.7 to +3.6 ps), hold buffers (1.98% to 2.00%) and TT shift hold
(+12.3 to +12.2 ps), the flat timing (the scan-input miss is gone;
``cclk`` +1.1 to +11.7 ps and ``hclk`` +4.6 to +3.9 ps at SS; flat hold
``func`` +48.5 to +48.4 ps at SS, ``shift`` +23.7 to +23.2 ps at SS and
+12.3 to +12.2 ps at TT), the skew across the hierarchy (``cclk`` 105.1 to
118.5 ps, ``hclk`` 88.5 to 87.5 ps), the flat lags at SS and TT (above),
the flat ``hclk`` insertion (633.9 to 632.8 ps), the top hand-over lag at
TT (14.9 to 14.8 ps), the partition's bench time (41.2 to 44 s) and the
time of a whole run (now measured, 111.3 minutes). The README said 110 to 120
minutes and gives rc12's figure now.

Landing checks
--------------

c23 ran ``.ci/run`` in a clean clone of ``7049022`` beside rc12a and
rc12: 9 of 9 passed in 1,696 s, its top ECO stage at ``NUM_CORES=4``
included. c24 ran it again in a clean clone of ``b6efc02``, with the new
step that plans ``make signoff`` on the empty folder: 10 of 10 passed in
1,206 s (the plan step in 21 s).
