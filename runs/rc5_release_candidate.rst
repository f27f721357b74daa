Run rc5: make signoff of the release candidate from a clean clone
=================================================================

Commit ``d480a96``, cloned into an empty folder with an empty build folder,
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``, 110 minutes. The
partition's flow ran first, then the partition's whole sign-off run (s08)
beside the top's flow, then the top's whole sign-off run (s09), the project's
own checks on both final levels and flat, with the parasitics of s08 and s09,
and the four-state reset check. Both sign-off runs wrote their figures with
``--record`` (``runs/signoff.csv``). The target ends in a failure, because
own checks fail, as listed below.

Three earlier starts did not get this far. rc1 and rc2 stopped at their first
step on prerequisites that had no rule under ``make -j2`` (the partition's
floorplan plan and GDS), and rc1's reset check failed on the new assertion.
rc3 (commit ``fe88f2d``) ran the partition's sign-off to its slack check,
which missed by 7.4 ps at SS on the record transfer with 109 ps of trunk
spread on ``cclk`` to ``hclk`` setup; the landing checks at four threads
missed by 9.4 ps on the same path in the flow (c06), and that spread came out
again. rc4 (``ca7b754``) tried 45 to 50 ps more setup uncertainty on ``cclk``
half-cycle paths; the partition's repair ended at -40.8 ps at global route,
the router left 100 violations after eight rounds, and the run was stopped.

What changed since s06 and s07
------------------------------

- A multicycle from ``part_data`` to the write data copies, with the assertion
  ``data_copy_multicycle`` in the pattern writer (run m04).
- Clock uncertainty between ``hclk`` and ``cclk`` in the partition that
  carries the top trunks' early-late spread at the partition pins, for hold
  both ways and for setup from ``hclk`` to ``cclk`` ("Timing constraints",
  section "Clocks").
- The own scan check counts the ``CKINVDC`` clock inverters as inverting
  (run k01).
- ``make signoff`` builds the top's layout beside the partition's run.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - s08, ``fcu_port``
     - s09, ``fcu_top``
   * - verdict
     - SIGNOFF PASS, 27 passed, 7 not applicable
     - SIGNOFF OPEN, 26 passed, ``parasitics`` and ``electrical`` open on
       their ``tool:`` rows
   * - setup, func SS / TT / FF
     - +17.1 / +94.8 / +140.3 ps
     - +9.5 / +114.6 / +146.8 ps
   * - hold, func SS / TT / FF
     - +51.0 / +31.4 / +14.8 ps
     - +49.8 / +31.4 / +18.3 ps
   * - hold, shift SS / TT / FF
     - +37.0 / +23.9 / +12.7 ps
     - +22.5 / +12.5 / +3.7 ps
   * - setup, shift SS
     - +615.9 ps
     - +960.3 ps
   * - clock-pin slew
     - 28.8 ps
     - 39.6 ps
   * - power, workload at TT
     - 190.0 mW
     - 775.4 mW, with each partition counted from s08
   * - static IR drop
     - 1.09% (7.6 mV)
     - 0.42% (2.9 mV)
   * - DRC, LVS, equivalence, crossings, gate-level simulation
     - pass
     - pass (DRC on 493 of 2,464 windows, the check's own draw)
   * - mutants, all / control logic
     - 26 of 30 / 16 of 20
     - 27 of 30 / 18 of 20
   * - coverage, lines and branches
     - 100% / 100%
     - 100% / 100%
   * - ``levels``
     - not applicable
     - pass
   * - ``exceptions``
     - pass; the multicycle rests on ``data_copy_multicycle``
     - pass

The top's two open checks are the ``tool:`` rows of ``signoff/pending``. The
parasitics check finds 4,176 of 25,327 loaded nets without parasitics, and the
port-buffer check 4,196 ports that meet a partition pin with no buffer. Both
are the top pins that lie on the partitions' pins by abutment, which no wire
joins. ``make check-abutment`` passes, so each of them is one top pin on one
partition pin.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - partition clock tree, SS
     - ``cclk`` 315.8 ps from the pin (300), fails; ``hclk`` 182.1 ps,
       ``rxclk`` 275.0 ps, skew 29.8, 12.7 and 27.2 ps
   * - partition ``hclk`` lag at the crossing registers
     - 20.4 to 48.6 (SS), 14.7 to 44.1 (TT), 8.7 to 42.2 ps (FF), fails at
       the high end, which is ``part_data`` against the write data copies
   * - partition SLVT share, hold buffers
     - 9.5%; 5.83% of cell area (4,852), TT hold +31.3 ps func, +23.9 ps
       shift
   * - partition scan shift
     - 8 chains, 7,953 flops, every pattern whole
   * - top clock tree, SS
     - ``cclk`` 561.2 ps, ``hclk`` 662.6 ps, passes; lag at the top's one
       crossing pair -4.7 ps (SS), -7.4 ps (TT), fails
   * - top SLVT share, hold buffers
     - 20.7%; 2.67%, TT hold +31.4 ps func, +12.4 ps shift
   * - top scan shift
     - 34 chains, 35,430 flops, every pattern whole with the predicted delay
       and polarity
   * - abutted pins, SLVT share flat
     - pass
   * - flat clock trees, SS
     - ``cclk`` insertion 644.8 ps (650), ``hclk`` 662.6 ps (760), skew
       across the hierarchy 93.4 and 106.6 ps (120), pass
   * - flat ``hclk`` lag at the crossing registers
     - -4.7 to 49.8 (SS), -7.4 to 38.6 (TT), -10.8 to 34.8 ps (FF), fails
   * - flat timing
     - every clock, mode and corner passes but func setup at SS, -32.8 ps on
       53 endpoints
   * - four-state reset check
     - pass

The flat setup miss is one class. Registers on the rising ``cclk`` edge
(the compare's ``map_done`` and segments) feed the record's falling-edge
transfer registers and their clock gate, half a cycle later:

::

   Startpoint: u_port3/u_compare.map_done$_DFF_P_ (cclk)
   Endpoint: u_port3/u_record.u_transfer_gate.u_icg (ENA, cclk')
     317.2 ^ cclk_trunk_leaf3/Y       late rising edge at the partition pin
     581.2 v cclk_trunk_leaf3/Y       early falling edge, 333.3 ps later
      40.1   clock reconvergence pessimism
     -32.8   slack (VIOLATED)

The same path has +12.1 ps in the partition alone. Both edges come down the
same trunk, but the timer credits back only the launch edge's early-late
spread at the common pin, so about 45 ps of the trunk's spread stays on a
path between the two edges. rc4's attempt to carry it in the partition's
constraints did not close.

The flat ``hclk`` lag misses have three causes. The top's hclk reset
register takes its input from a falling-edge ``cclk`` register, and its tap
leaves it about 80 ps ahead of the other ``hclk`` sinks, so ``hclk`` leads
``cclk`` there by 4.7 to 7.4 ps. At FF, ``u_port3``'s pin lag is 70.0 ps, the
low end of its window, and its phase sample reads -10.8 ps. The high end is
``part_data`` against its write data copies, which the multicycle now times
a whole cycle apart.

The ``hclk`` lag at the partition pins, flat, from the late arrivals of
both clocks (a timing session on this run's layout and parasitics):

.. list-table::
   :header-rows: 1

   * - Corner
     - Window
     - ``u_port0``
     - ``u_port1``
     - ``u_port2``
     - ``u_port3``
   * - SS
     - 128 to 150
     - 154.8
     - 135.5
     - 157.1
     - 139.3
   * - TT
     - 89 to 113
     - 108.2
     - 98.9
     - 107.4
     - 94.7
   * - FF
     - 70 to 89
     - 82.4
     - 79.1
     - 80.0
     - 70.0


Reports and views
-----------------

After the run, in the same clone and on its databases and parasitics:
``make hold-report RUN=rc5`` wrote ``doc/hold_report.rst`` (hold closes at
every level, mode and corner, flat included, with hold buffers at 5.83%,
2.67% and 5.53%), ``make boundary-model RUN=rc5`` the table below, and
``make handoff`` every view of both levels under ``build/handoff/``, each read
back by an open tool. The first start of ``make handoff`` stopped when the
disk filled, in the top's functional SDC at TT, and the second completed the
rest. ``make handoff-selftest`` was not run again here.

Boundary model
--------------

Each boundary class timed flat and at the top with the partition's Liberty
(``make boundary-model RUN=rc5``, the generated table in
``build/reports/boundary_model.rst``). Slacks are flat / top / difference in
ps, and a positive difference means that the top is optimistic.

.. list-table::
   :header-rows: 1

   * - Mode, class, check
     - SS
     - FF
   * - func, PHY inputs, setup
     - +334.2 / +316.2 / -18.0
     - +476.2 / +461.5 / -14.7
   * - func, PHY inputs, hold
     - +190.4 / +191.5 / +1.1
     - +264.6 / +266.2 / +1.6
   * - func, ACK and NAK outputs, setup
     - +107.8 / +102.0 / -5.9
     - +299.1 / +296.0 / -3.1
   * - func, ACK and NAK outputs, hold
     - +348.5 / +351.0 / +2.6
     - +210.8 / +213.4 / +2.5
   * - func, pattern load in, setup
     - +146.5 / +145.5 / -1.0
     - +648.0 / +647.5 / -0.5
   * - func, pattern load in, hold
     - +160.9 / +160.8 / -0.1
     - +29.3 / +29.7 / +0.4
   * - func, records and events out, setup
     - +129.4 / +122.4 / -6.9
     - +641.2 / +638.9 / -2.3
   * - func, records and events out, hold
     - +87.8 / +90.3 / +2.5
     - +52.1 / +53.4 / +1.3
   * - func, site control in, setup
     - +174.2 / +177.2 / +3.0
     - +749.9 / +753.7 / +3.8
   * - func, site control in, hold
     - +216.6 / +221.0 / +4.5
     - +56.8 / +58.9 / +2.1
   * - func, scan in, setup
     - +147.1 / +358.2 / +211.1
     - +1049.5 / +1192.7 / +143.1
   * - func, scan out, setup
     - +340.7 / +47.7 / -293.0
     - +1129.8 / +936.6 / -193.1
   * - shift, scan in, setup
     - +1085.2 / +959.0 / -126.2
     - +1767.0 / +1703.5 / -63.5
   * - shift, scan in, hold
     - +331.4 / +303.3 / -28.1
     - +127.7 / +100.4 / -27.3
   * - shift, scan out, setup
     - +978.3 / +945.2 / -33.2
     - +1734.0 / +1706.6 / -27.4
   * - shift, scan out, hold
     - +325.2 / +307.1 / -18.1
     - +157.6 / +111.9 / -45.7

As in run s07, every functional class but the PHY inputs' setup agrees
within 10 ps, and the PHY inputs' setup is 14.7 to 18.0 ps pessimistic at the
top, for the reasons given in that run's record (the pin-side nets that flat
timing cannot join to their drivers, and views written from the flow's
extraction). The scan ports differ for the reasons given there too: static
bounds in ``func`` into which the view folds the partition's clock insertion,
and shift budgets counted from a different reference register. The
differences in ``shift`` are on the pessimistic side at the top. None was
fixed in this run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - s06 / s07
     - s08 / s09
   * - partition verdict
     - FAIL (stale pending row, mutants 25 of 30)
     - PASS
   * - top verdict
     - FAIL (stale rows, ``levels``)
     - OPEN on the two ``tool:`` rows
   * - flat func setup, SS
     - -62.6 ps, 623 endpoints in two classes
     - -32.8 ps, 53 endpoints in one class
   * - flat func hold, TT / FF
     - -10.5 / -25.7 ps
     - +31.4 / +15.2 ps
   * - flat ``hclk`` lag at the crossing registers, SS
     - -11.5 to 35.5 ps
     - -4.7 to 49.8 ps
   * - top scan shift
     - 24 of 34 chains off the prediction
     - every chain whole
   * - partition ``cclk`` tree
     - 306.8 ps
     - 315.8 ps
   * - hold buffers, partition / top
     - 5.38% / 1.77%
     - 5.83% / 2.67%
