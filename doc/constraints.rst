Timing constraints
==================

Sirente-FCU is constrained at two levels, the port partition ``fcu_port``
(placed four times as ``u_port0`` to ``u_port3``) and the top ``fcu_top``, and
in two modes, functional (``func``) and scan shift (``shift``). Each level and
mode has its own SDC in ``constraints/``, built from small files that hold one
clock group or one interface each. Times are in ps and loads in fF, the units
of the ASAP7 libraries.

.. list-table::
   :header-rows: 1

   * - File
     - Read by
   * - ``fcu_port_func.sdc``, ``fcu_top_func.sdc``
     - sign-off, functional mode
   * - ``fcu_port_shift.sdc``, ``fcu_top_shift.sdc``
     - sign-off, shift mode
   * - ``fcu_port_flow.sdc``, ``fcu_top_flow.sdc``
     - synthesis and the layout flow, both modes at once
   * - ``fcu_port_views.sdc``
     - the flow, when it writes the partition's timing views

Clocks
------

.. list-table::
   :header-rows: 1

   * - SDC name
     - Defined on
     - Period (ps)
     - Setup / hold uncertainty (ps)
   * - ``cclk``
     - port ``cclk``
     - 666.65
     - 20 / 10
   * - ``hclk``
     - top: output of ``u_hclk_mux.u_select``; partition: port ``hclk``
     - 1333.3
     - 40 / 10
   * - ``seq_hclk``
     - top output port ``seq_hclk``
     - 1333.3
     - 40 / 10
   * - ``rxclk0`` to ``rxclk3`` (partition: ``rxclk``)
     - ports of the same names
     - 1000
     - 30 / 10
   * - ``rclk``
     - top port ``rclk``
     - 10000
     - 300 / 10
   * - ``scanclk``
     - top: port ``scanclk``; partition: ports ``scanclk``, ``cclk`` and ``hclk``
     - 10000
     - 300 / 10

The specification limits ``cclk`` to 666.7 ps and ``hclk`` to 1333.3 ps. We
set ``cclk`` to 666.65 ps so that ``hclk``, exactly twice as long, stays inside
its own limit.

At the top, ``hclk`` is a generated clock divided by two from the ``cclk``
port. The divider register ``u_hclk_div.clk_half`` feeds the hclk test mux,
and the clock is declared on the mux output, the first gate after the
register, because the tree builder fails on a clock declared at a register
output. ``seq_hclk`` is a combinational generated clock of ``hclk`` on its
output port, so the sequencer ports count from that pin.

In the partition, ``hclk`` arrives on a port and cannot be traced back to the
divider, so it is declared as a clock of twice the ``cclk`` period whose
rising edge falls on every other ``cclk`` rising edge. Both directions between
the two clocks are timed, and the sign-off configuration declares them related.
The divider, its mux and the top's trim put ``hclk`` behind ``cclk`` at the
partition pins, and the partition's ``hclk`` tree is built shorter by about
the same amount, so that ``hclk`` reaches every crossing register 0 to 40 ps
after ``cclk``. The top holds the lag at the pins inside a range per corner,
and we model the middle of it as source latency on ``hclk``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Lag at the pins from the top (ps)
     - Lag in the SDC (ps)
   * - SS
     - 128 to 150
     - 139
   * - TT
     - 89 to 113
     - 101
   * - FF
     - 70 to 89
     - 79

The ranges come from the clock plan and follow the partition's own tree
difference (``cclk`` tree less ``hclk`` tree at the crossing registers), which
was 110 to 128 ps at SS in run s04. The partition's clock check holds the lag
at the crossing registers to 0 to 40 ps with these figures at every corner.
Sign-off reads the SDC once per corner, and the SDC takes the lag of that
corner from ``SIGNOFF_ROLE``. The flow loads several corners at once and gets
the FF lag, so that its hold repair of the pattern load from ``hclk`` to
``cclk`` is complete at FF. Setup of that path at SS is then seen 60 ps
optimistic in the flow, and only sign-off judges it. An early and a late
latency would look like a cure, but OpenSTA removes no reconvergence
pessimism on source latency, so every ``hclk`` hold check would lose their
difference. The timing views of the partition are written without the lag,
because the top supplies it.

The lag alone does not describe the two trunks. They part at the ``cclk``
test mux at the top, and ``hclk`` also passes the divider and its own mux, so
about 250 ps of ``cclk`` path and 400 ps of ``hclk`` path at SS are not
shared. Timed flat, the late and the early arrival of a clock at a partition
pin differ by about a quarter of its unshared path, half of it from the 5 %
derate and half from the range of the trunk inverters' input capacitance in
Liberty. A path from ``hclk`` to ``cclk`` inside a partition sees the late
``hclk`` against the early ``cclk`` for setup and the other way round for
hold, so flat timing found 62 to 104 ps more or less lag than the partition's
own run had assumed (run s07):

.. list-table::
   :header-rows: 1

   * - Corner
     - Late ``hclk`` less early ``cclk``, most (ps)
     - Early ``hclk`` less late ``cclk``, least (ps)
     - Lag in the SDC (ps)
   * - SS
     - 220.1 (``u_port0``)
     - 35.4 (``u_port1``)
     - 139
   * - TT
     - 168.4 (``u_port0``)
     - 15.7 (``u_port1``)
     - 101
   * - FF
     - 141.4 (``u_port0``)
     - 3.2 (``u_port3``)
     - 79

The partition's record transfer from the falling ``cclk`` edge to ``hclk``
then had +79.2 ps alone at SS (run s06) and -22.9 ps flat, and its pattern
load from ``hclk`` to ``cclk`` lost hold flat at FF (-25.7 ps). We carry the
difference in the partition as clock uncertainty between the two clocks, in
each direction, on top of the capture clock's own, with 5 ps more because the
trunks move a little from one build to the next:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``hclk`` to ``cclk``, setup / hold (ps)
     - ``cclk`` to ``hclk``, setup / hold (ps)
   * - SS
     - 20 + 86 / 10 + 109
     - 40 / 10 + 86
   * - TT
     - 20 + 72 / 10 + 90
     - 40 / 10 + 72
   * - FF
     - 20 + 67 / 10 + 81
     - 40 / 10 + 67

The setup from ``cclk`` to ``hclk`` carries no spread. With 109 ps there at
SS, the partition's record transfer from the falling ``cclk`` edge missed by
7.4 ps in sign-off (run rc3) and by 9.4 ps in the flow at four threads (run
c06), so that class is judged flat only, where it is open. The flow, which
times every corner with the FF lag, takes the FF figures for hold, which
cover the slower corners with their longer lag, and the SS figures for the
setup from ``hclk`` to ``cclk``, moved by the 60 ps of lag that it leaves out
at SS. The
figures are measured on the trunks as built, so a change to the trunks or to
the clock generation cells means measuring them again with the flat clock
check.

Modes
-----

In ``func``, ``test_mode`` and ``scan_en`` are held at 0 by case analysis. The
test clock muxes pass the functional clocks. With ``scan_en`` low no flop
takes its scan input, so ``scan_in`` and ``scan_out`` are static. They are
bounded to 2000 ps like asynchronous pins, which keeps their wires buffered,
and lose their hold check. A full false path would leave them unbounded,
which sign-off rejects. At the top, ``scanclk`` is held
at 0, since the partition views carry the ``scanclk`` pin as a clock of the
receive registers (the rxclk test mux is inside them).

In ``shift``, ``test_mode`` and ``scan_en`` are held at 1, and only
``scanclk`` is defined. At the top it reaches every tree through the three
test muxes, so the partition pins ``cclk``, ``hclk`` and ``scanclk`` all carry
it, which the partition SDC states by defining ``scanclk`` on all three ports.
The ``rxclk`` ports of the top are held at 0 for the same reason as
``scanclk`` in ``func``. Only the chains are timed, and we get there with one
false path to every endpoint of functional data:

* the D pin of every edge-triggered register,
* the ``ENA`` pin of every clock gate,
* every input of a memory macro other than its clocks,
* at the top, the partition pins ``pat_*``, ``ctl_*`` and ``rec_ready``,
* every functional output.

With ``scan_en`` high each flop takes ``SI``, so nothing that reaches those
pins in shift is ever used. The ``SI`` pins, the lockup latches, ``scan_in``
and ``scan_out`` stay timed, and so do the raw resets. Functional inputs get
the tester's delays in shift, so that every port is constrained.

The flow SDCs leave ``test_mode`` and ``scan_en`` free. The trees then carry
the functional clocks and ``scanclk`` together, which the SDCs declare
physically exclusive, since a test mux always chooses one of them. Hold repair
covers the chains as well as the functional paths. Only the paths that
``scanclk`` launches into functional data are false here, and no path from
``test_mode`` is timed, since it is static within a mode.

At the top the ``hclk`` declared on the ``hclk`` test mux output would stop
``scanclk`` there, so the flow constraints add a combinational copy of
``scanclk`` on that pin once the tree is built (two clocks on one pin stop
the tree builder before). It is combinational because ``scanclk`` also
reaches the divider through the ``cclk`` mux while ``test_mode`` is free,
which would time its late edge through the divider. The top's scan inputs
get the same bound from the functional clocks as the partition's, and the
flow's scan inputs carry 100 ps less minimum delay than sign-off's, since the
flow picks the scan ports' reference register with both corners loaded. In
shift the partitions' PHY bus and ack ready pins are functional endpoints
like the pattern and control pins, since they feed only D pins inside.

Port budgets
------------

At the top the budgets are the specification's, each against its clock at the
pin:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input min / max (ps)
     - Output min / max (ps)
   * - ``rx<n>_valid``, ``rx<n>_start``, ``rx<n>_fec``, ``rx<n>_data``, ``ack<n>_ready``
     - ``rxclk<n>``
     - 450 / 450
     -
   * - ``ack<n>_valid``, ``ack<n>_req``
     - ``rxclk<n>``
     -
     - 0 / 400
   * - ``seq_run``, ``seq_clear``, ``seq_pass``, ``seq_fail``
     - ``seq_hclk``
     - 667 / 667
     - 0 / 667
   * - ``reg_*``
     - ``rclk``
     - 5000 / 5000
     - 0 / 5000

The partition budgets are ours. The partition abuts its PHY, so the PHY and
ack pins of the top lie on the partition pins, and the top's figures hold
there unchanged, against ``rxclk`` at the pin. The ``rxclk`` tree is at most
380 ps long, so a capture register sees data 450 ps after the edge at the pin
and its own clock 380 ps after it (399 ps late-derated). With 24 ps of flop
hold and 10 ps of uncertainty, 17 ps of hold margin remain at SS, which is why
the capture registers sit at the pins. An ack register launches about 400 ps
after the edge at the pin and its output must be valid 400 ps before the next
edge, which leaves about 170 ps for clock-to-output and the wire to the pin.

The pins toward the top are on ``hclk`` and count from the mean ``hclk``
arrival at the partition registers. The top registers on these paths are
balanced with the partition's within the 120 ps hierarchy skew. A path to the
farthest partition crosses about 700 um of channel, the run of the ``cclk``
trunk, for which the plan allows 300 ps. The top side of a path then takes
120 ps of skew, 300 ps of wire, 80 ps of clock-to-output or setup and 100 ps
of logic, 600 ps in all. The partition keeps 693 ps of the 1333 ps period
after 40 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Clock, reference
     - Input min / max (ps)
     - Output min / max (ps)
   * - ``rx_valid``, ``rx_start``, ``rx_fec``, ``rx_data``, ``ack_ready``
     - ``rxclk`` at the pin
     - 450 / 450
     -
   * - ``ack_valid``, ``ack_req``
     - ``rxclk`` at the pin
     -
     - 0 / 400
   * - ``pat_*``, ``ctl_*``, ``rec_ready``
     - ``hclk``, mean arrival
     - 0 / 600
     -
   * - ``rec_valid``, ``rec_data``, ``evt_*``
     - ``hclk``, mean arrival
     -
     - 0 / 600

In shift, every port counts from the mean ``scanclk`` arrival, with 2000 ps
(a fifth of the period) on each side for the tester. Inputs are driven by a
``BUFx4`` and outputs carry 5 fF in the partition and 10 fF at the top. The
sign-off configurations state the same budgets, drivers and loads, so that
sign-off holds the SDCs to them.

The 5 fF on the partition's scan outputs is more than the top puts there. In
the routed top of run s05, each partition's ``scan_out[3]`` meets a top
buffer within a micron of the pin, with 0.09 to 0.12 fF of wire in the top's
SS parasitics and 0.59 fF of buffer input, so 0.7 fF in all. The top's own
repeaters carry the rest of the run to its ``scan_out`` ports (44 fF of wire
from ``u_port0``, more from the others). What broke the top's 320 ps slew
limit there (366.5 ps at SS, run s05) was the partition's own wire: the chain
ends lie anywhere in the partition, up to 300 um from the scan pins on the
north edge, so a pin carried up to 34 fF of internal wire and its timing view
gave 312 ps of slew before any load was added. Each scan output therefore
leaves through a ``BUFx4`` placed at the pin, and the long wire stays inside,
buffered like any other net.

Crossings and resets
--------------------

Every exception has its reason beside it in the SDC. The asynchronous
crossings keep a bound and lose only their hold check:

.. list-table::
   :header-rows: 1

   * - Level
     - Between
     - What crosses
     - Bound (ps)
   * - partition
     - ``rxclk`` and ``cclk``
     - notice queue Gray write pointer and entries, Gray drain count, link
       reset bridge release flags
     - 666
   * - top
     - ``rclk`` and ``hclk``
     - register port request and acknowledge levels, held request and
       response, reset bridge release flags
     - 1333
   * - partition
     - raw ``cclk_rst_n``, ``rx_rst_n``
     - reset synchronizer first stages
     - 1000 from the pin
   * - top
     - raw ``cclk_rst_n``, ``rclk_rst_n``, ``rx<n>_rst_n``
     - reset synchronizers here and in the partitions
     - 2000 from the pin
   * - both, ``func`` only
     - ``scan_in``, ``scan_out``
     - static scan ports
     - 2000 from or to the pin

The crossing bounds are one period of the faster clock, so that a Gray
pointer never shows two changed bits to its synchronizer. The reset bounds
only keep the wires buffered, since the shortest reset lasts 16 ns.
``cclk`` and ``hclk`` are never excepted, with one multicycle between them.
The pattern writer launches ``part_data`` at an ``hclk`` edge, and its
falling-edge write data copies take it one and a half ``cclk`` cycles later,
because their clock gate opens with ``load_data``, which the falling edge
takes half a cycle after the capture.
Their setup check moves from the first falling edge to the second, and their
hold check stays at the falling edge before the launch, where it is without
the exception. The assertion ``data_copy_multicycle`` in the pattern writer
checks at every copy's clock edge that ``part_data`` has not changed since
the falling edge before, in every bench run. It failed in every run on a copy
of the design whose gate opened with the capture instead (run m04). The
falling-edge registers on the window write port, the record transfer and the
log write port need no exception.

The sign-off configurations list the same crossings under ``[[crossing]]``.
The Gray pointers and release flags are synchronizers, and the queue entries
and the register port's held fields are qualified data. The raw resets follow
the reset scheme where they meet synchronizers. At the top, the resets that
go on into the partitions and the scan inputs in ``func`` are listed with
their reasons alone, since the partition views hide the synchronizers and the
scan muxes behind those pins.

Derates
-------

Cells and nets are derated by 5 % early and late, and the three memory macros
by 10 %, since their Liberty views are typical only. Figures that rest on the
macros are estimates for that reason.

Checks
------

The constraints are judged by the sign-off command before routing::

    signoff run signoff/fcu_port.toml --early build/fcu_port/placed.def
    signoff run signoff/fcu_top.toml --early build/fcu_top/placed.def

Both runs pass every check that they judge (``lock``, ``placement``,
``sdc``, ``constrained`` and ``exceptions``), on the placed layouts before the
chains are stitched and on a partition whose chains were stitched by hand for
the test. The crossings check passes on both placed layouts. Every check that
needs the routed layout stands in ``signoff/pending`` with its reason.

On a netlist from before the scan swap, ``exceptions`` fails in shift, since
no scan input is left to time, so the early run needs the placed layout. The
shift false paths rest on ``scan_en`` selecting the scan input, which the
scan shift simulation through every chain exercises. Flat timing across the
levels, which the partition views cannot show, is left to the project's own
script.
