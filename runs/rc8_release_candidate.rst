Run rc8: make signoff with the partition's sign-off views, from a clean clone
=============================================================================

Run rc8 cloned commit ``a779776`` into an empty folder with an empty build
folder and ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in 108
minutes. Against rc7 the commit changes one thing that the run uses: the
top's sign-off reads the partition's Liberty views written from the final
partition with the SPEF of the partition's own sign-off run (``make
views-port``, run sv01), where rc7 read the views written with the flow's
extraction. The target ends in a failure, because own checks fail, as listed
below.

rc8 rebuilt the partition's final DEF, the top's routed database, the top's
ECO database and the top's final DEF byte for byte as rc7 had, and the three
views equal sv01's. ``runs/signoff.csv`` was rewritten with the same figures.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - s14, ``fcu_port``
     - s15, ``fcu_top``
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
     - pass

The top's run, as the sign-off command printed it (excerpt of rc8's log, without the line of the lock check, which compares nothing in a clone and passes with ``signoff lock`` in the working tree)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  placement    4 of 4 items passed, 68 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  crossings    8 of 8 items passed, 89 s
    PASS  grid         7 of 7 items passed, 232 s
    PASS  rtl          6 of 6 items passed, 491 s
    PASS  bench        20 of 20 items passed, 506 s
    PASS  equiv        6 of 6 items passed, 507 s
    PASS  macros       11 of 11 items passed, 559 s
    PASS  coverage     3 of 3 items passed, 573 s
    OPEN  parasitics   0 of 3 items passed, 650 s
    OPEN  electrical   12 of 13 items passed, 650 s
    PASS  slack        42 of 42 items passed, 651 s
    PASS  corners      11 of 11 items passed, 651 s
    PASS  lvs          7 of 7 items passed, 770 s
    PASS  power        8 of 8 items passed, 875 s
    PASS  ir           2 of 2 items passed, 1280 s
    PASS  gatesim      22 of 22 items passed, 1512 s
    PASS  clocks       13 of 13 items passed, 1574 s
    PASS  exceptions   3 of 3 items passed, 1574 s
    PASS  constrained  19 of 19 items passed, 1579 s
    PASS  sdc          26 of 26 items passed, 1580 s
    PASS  routing      6 of 6 items passed, 1612 s
    PASS  mutants      2 of 2 items passed, 2410 s
    PASS  drc          3 of 3 items passed, 3356 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN fcu_top (not signed off): 26 passed; open: parasitics, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

and the partition's last line::

    SIGNOFF PASS fcu_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every figure equals s12's and s13's. The new views moved the top's shift
setup at SS from +960.4 to +954.6 ps and nothing else that is reported.

Own checks
----------

``make signoff`` ran the own checks at ``a779776``. After commit ``48318b6``
joined the abutted nets in flat timing (run fs01), ``make own-checks`` ran
again in the same clone at ``d1de468`` on rc8's databases and parasitics
(run k01, 9 minutes). Every flat clock row came out as in rc7 and in the
first pass, and every flat session read 0 partly annotated drivers.

.. list-table::
   :header-rows: 1

   * - Check
     - Result (k01)
   * - flat timing, func and shift, SS / TT / FF
     - every group passes but func ``cclk`` setup at SS, -32.8 ps on 53
       endpoints (the half-cycle class); flat hold func +49.7 / +31.4 /
       +15.2 ps, shift +22.5 / +12.4 / +3.6 ps
   * - flat insertion at SS, ``cclk`` and ``hclk``
     - 644.8 ps (650) and 662.6 ps (760)
   * - skew across the hierarchy at SS, ``cclk`` and ``hclk``
     - 105.2 ps and 106.6 ps (120)
   * - ``hclk`` lag at the crossing registers, flat, SS / TT / FF
     - +4.0 to 41.0, +1.4 to 32.2, -7.3 to 34.0 ps (0 to 40): fails at SS on
       the ``part_data`` pair under the multicycle and at FF on
       ``u_port3``'s phase sample
   * - the partition's ``cclk`` tree and crossing-register lag
     - 315.8 ps (300); 20.4 to 48.6, 14.7 to 44.1, 8.7 to 42.2 ps at the
       assumed pin lag
   * - the top's ``hclk`` reset hand-over, top level
     - 32.9 / 12.8 / 3.5 ps (0 to 40)
   * - hold buffers with TT hold
     - partition 5.83%, +31.3 ps func, +23.9 ps shift; top 2.67%, +31.4 ps
       func, +12.4 ps shift (6%)
   * - SLVT share
     - 9.5% partition, 20.7% top, 10.7% flat (35%)
   * - scan shift
     - 7,953 flops in 8 chains in the partition and 35,430 flops in 34
       chains flat, every pattern whole
   * - abutted pins, reset check
     - pass (4,176 top pins on partition pins), XCHECK PASS

Boundary model
--------------

``make boundary-model RUN=rc8`` ran at ``d1de468`` on rc8's databases, with
the sign-off views and the joined boundary nets. The difference is the top's
slack less the flat slack, so a positive figure means that the top is
optimistic.

.. list-table::
   :header-rows: 1

   * - Class, check
     - SS flat / top / difference
     - FF flat / top / difference
   * - PHY inputs, setup
     - +326.2 / +321.4 / -4.8
     - +468.4 / +464.3 / -4.2
   * - PHY inputs, hold
     - +191.2 / +191.1 / -0.0
     - +264.8 / +264.9 / +0.1
   * - ACK and NAK outputs, setup / hold
     - -0.5 / -1.4 (differences)
     - -0.2 / -0.8
   * - pattern load in, setup / hold
     - +0.0 / +0.1
     - -0.0 / +0.1
   * - records and events out, setup / hold
     - -0.7 / -0.1
     - -2.1 / +0.1
   * - site control in, setup / hold
     - -2.1 / +1.6
     - +0.1 / +1.2
   * - scan in, func setup
     - +147.1 / +373.4 / +226.3
     - +1049.5 / +1199.0 / +149.5
   * - scan out, func setup
     - +340.7 / +53.5 / -287.2
     - +1129.8 / +938.0 / -191.8
   * - scan in, shift setup / hold
     - -132.4 / -20.0
     - -80.7 / -32.9
   * - scan out, shift setup / hold
     - -29.4 / -21.0
     - -32.0 / -62.5

Every functional class agrees within 5 ps at SS and FF (rc7: up to 18.0 ps).
The scan classes keep the differences that run s07 explained: in the
functional mode the scan ports are static bounds whose arcs fold in the
partition's clock insertion, and in shift the budgets count from the mean
register of each level, which differs between the top and the flat design.
Those differences are pessimistic at the top in shift. The functional scan-in
bound reads 226.3 ps optimistic at the top at SS, on a port that is held
static in that mode.

Reports and views
-----------------

``make hold-report RUN=rc8`` wrote ``doc/hold_report.rst``: hold closes at
every level, mode and corner, with hold buffers at 5.83%, 2.67% and 5.53%.
Against rc7 only classes at the partition boundary moved (19 figures), by
at most 4.1 ps (flat ACK and NAK outputs at FF, joined now), all still
positive; the least hold figure is +3.6 ps (flat shift at FF). ``make handoff NUM_CORES=8``
built every view of both levels from rc8's databases in 12 minutes, the
partition's Liberty now from ``build/fcu_port/views/``, and read each one
back; ``make handoff-selftest`` then saw each read-back fail on its broken
copy. A first start of the hand-off at ``NUM_CORES=5`` began to rebuild the
partition's stages, since the thread count is part of each stage's
settings, and was stopped during routing. The stages that it had rebuilt
equal rc7's byte for byte, the routed and final databases were not touched,
and the stages' records were made again at eight threads before the
hand-off ran. The layout is rc7's, so the picture in
``doc/images/`` stands.

Landing checks
--------------

Run c11 ran ``.ci/run`` on a clean clone of ``cf0f72f`` in an environment
emptied of every variable but ``PATH`` (``env -i``), with an empty ``HOME``:
8 of 9 steps passed in 940 s, and the reset check failed because its script
read the flow's home from the environment. Commit ``d1de468`` passes it from
make, and run c12 on a clean clone of ``d1de468``, in the same emptied
environment, passed 9 of 9 in 871 s.
