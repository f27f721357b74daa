Sirente-FCU integration notes
=============================

Sirente-FCU goes to the chip as one routed block, ``fcu_top``. It holds four
copies of the hardened port partition ``fcu_port`` (``u_port0`` to
``u_port3``) along its south edge, each abutting the PHY of its port, and the
shared logic and fail log in a strip along the north edge. The chip team
places the top, joins the four PHYs, the tester clock, the sequencer, the
register port and the scan ports to it, and feeds its supply straps from the
chip grid. The partition views are handed over as well, for the chip's own
timing and checks.

The block is not signed off yet: the partition passes sign-off, and the top
passes every check but two that the sign-off command cannot judge on its
abutted pins (see "Open items" below). Figures below name the run that gave
them. s08 is the whole sign-off run of the partition and s09 that of the top,
both from one ``make signoff`` of commit ``d480a96`` in a clean clone (run
rc5), with the project's own clock, flat timing and scan checks on the same
layouts and parasitics. Runs rc6 and rc7 rebuilt the partition and the top's
routed database byte for byte; in rc7 (commit ``490c9fe``, sign-off runs s12
and s13) the top's ECO stage then changed six clock pads between routing and
the finish, so the lag figures below are rc7's, and s12 repeats s08's
figures on the same partition. Run rc8 (commit ``a779776``, sign-off runs
s14 and s15) rebuilt rc7's layouts byte for byte and signed the top off with
the partition views written from sign-off's parasitics. Its own checks, run
again at ``d1de468`` as k01, repeat rc7's figures. Run rc9 (commits
``0ff4f0a`` and ``d5b1df5``, sign-off runs s16 and s17, own checks k02)
added an ECO stage on the routed partition that retimes its clock tree, and
rebuilt the top against the partition's new views. Run rc10 (commit
``df5a32d``, sign-off runs s21 and s22, own checks k03) made the partition's
write data copies SLVT and built the top again against the views that
followed, with its ECO table timed again; the clock, lag and timing
figures below are rc10's unless they name another run. Release 1.5
(run rc12: commit ``b6efc02``, sign-off runs s25 and s26, own checks k05)
changed the RTL once, rebuilt both levels from an empty folder in one
``make signoff``, and retimed both clock trees with the ECO stage by
query, which at the top also took the scan inputs' repeater chains to
stronger buffers. Release 1.6 (run rc13: commit ``b75ee85``, sign-off
runs s27 and s28, own checks k06) changed the top's log and laid the top
out again; the partition is unchanged and repeats rc12's figures. Release
1.7 (run rc14: commit ``f5b8be2``, sign-off runs s29 and s30, own checks
k07) retimed the top's clock trunks with the ECO stage again; the clock
figures below are rc14's, and the README gives rc14's figures of the top
and of flat timing. The power grid's
sum comes
from runs g02 and g03. What is seen at each port is specified in "Sirente-FCU
interface", and the floorplan and budgets behind these notes are derived in
"Sirente-FCU plan" and "Timing constraints".

Outline and layers
------------------

The outline is fixed since RTL freeze. Coordinates are in um from the
south-west corner of the die, and every partition is placed unrotated (R0).

.. list-table::
   :header-rows: 1

   * - Object
     - Place
     - Size (um)
   * - ``fcu_top`` die
     - origin (0, 0)
     - 877.824 x 278.1
   * - ``u_port0``
     - (10.8, 0)
     - 207.576 x 182.52
   * - ``u_port1``
     - (227.232, 0)
     - 207.576 x 182.52
   * - ``u_port2``
     - (443.232, 0)
     - 207.576 x 182.52
   * - ``u_port3``
     - (659.232, 0)
     - 207.576 x 182.52
   * - PLL keep-out
     - (787.824, 188.1) to (877.824, 278.1)
     - 90 x 90
   * - log memories
     - north strip, x = 345.168 to 442.564, y = 235.98
     - four ``fakeram_256x64``

The channels between partitions are 8.856 um (``u_port0`` to ``u_port1``) and
8.424 um wide. The partitions route on M1 to M6 and the top on M1 to M7, with
its clock trunks on M6 and M7. The keep-out holds no cells or macros and
blocks routing on M1 to M6 and on every supply layer, so only M7 signals of
the chip may cross it.

PHY abutment
------------

Each partition's PHY pins lie on the die's south edge, directly on the
partition's own pins, so the top has no wire and no buffer between a PHY and
its partition. The PHY must therefore abut the partition's south edge and
meet each pin where it stands. The pins run in the order below from west to
east, on M3 and M5 by turns (``rx_data`` bit 0 on M3, bit 1 on M5), and the
bus bits are spread in bit order under the window memory that stores them.
Positions are in um from the partition's south-west corner. Add the
partition's origin (10.8, 227.232, 443.232 or 659.232) for the die position
of port ``n``.

.. list-table::
   :header-rows: 1

   * - Pins of port ``n`` (top / partition)
     - Count
     - x in the partition (um)
     - Pitch (um)
   * - ``rxclk<n>`` / ``rxclk``
     - 1
     - 6.012
     -
   * - ``rx<n>_rst_n`` / ``rx_rst_n``
     - 1
     - 11.876
     -
   * - ``rx<n>_valid`` / ``rx_valid``
     - 1
     - 17.740
     -
   * - ``rx<n>_start`` / ``rx_start``
     - 1
     - 23.603
     -
   * - ``rx<n>_fec[0:1]`` / ``rx_fec[0:1]``
     - 2
     - 29.467 and 35.331
     -
   * - ``rx<n>_data[0:1023]`` / ``rx_data[0:1023]``
     - 1,024
     - 39.374 to 168.300
     - 0.1244, with a 0.674 um gap after bits 255, 511 and 767
   * - ``ack<n>_ready`` / ``ack_ready``
     - 1
     - 170.570
     -
   * - ``ack<n>_valid`` / ``ack_valid``
     - 1
     - 173.083
     -
   * - ``ack<n>_req[0:11]`` / ``ack_req[0:11]``
     - 12
     - 175.596 to 203.239
     - 2.513

The exact position and layer of every pin is in the partition LEF
(``fcu_port.lef``) and the top DEF (``fcu_top.def``). As an example,
``rx2_data[0]`` is on M3 at x = 443.232 + 39.374 = 482.606 um.

Other pins
----------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, west to east or south to north
     - Position (um)
     - Layers
   * - north
     - ``seq_hclk``, ``seq_run``, ``seq_clear``, ``seq_pass[3:0]``, ``seq_fail[3:0]``
     - x = 306.586 to 333.858
     - M5, M7
   * - north
     - ``cclk_rst_n``, ``cclk``
     - x = 783.824 and 785.824
     - M7, M5
   * - west
     - ``rclk``, ``rclk_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[15:0]``,
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - y = 184.814 to 234.126
     - M4, M6
   * - west
     - ``scanclk``, ``test_mode``, ``scan_en``, ``scan_in[33:0]``, ``scan_out[33:0]``
     - y = 234.713 to 275.807
     - M4, M6

Clocks
------

``cclk`` enters on the north edge at x = 785.824, 2 um west of the PLL
keep-out, so the chip brings the PLL output straight out of the keep-out to
the pin. The top divides ``cclk`` by two into ``hclk`` and forwards it to the
sequencer as ``seq_hclk``. Each PHY clock enters its partition directly.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Frequency
     - Insertion budget
     - Measured at SS
   * - ``cclk``
     - 1.5 GHz
     - 650 ps, pin to sink
     - 624.4 ps flat (rc14, k07)
   * - ``hclk`` (internal, from ``cclk``)
     - 750 MHz
     - 760 ps, ``cclk`` pin to sink
     - 641.0 ps flat (rc14, k07)
   * - ``rxclk0`` to ``rxclk3``
     - 1.0 GHz
     - 380 ps from the partition pin
     - 261.3 ps flat (rc14, k07)
   * - ``rclk``
     - 100 MHz
     -
     - not measured
   * - ``scanclk``
     - 100 MHz, shift only
     -
     - not measured

The ``cclk`` pin feeds the clock generation cells, which stand 20 um west of
it beside the PLL keep-out, so the chip's ``cclk`` route should end at the pin
with a short, strong wire. ``cclk`` and ``hclk`` then run on a matched pair of
inverter trunks on M6 and M7 to the four partitions.

Inside each partition the ``hclk`` tree is built shorter than the ``cclk``
tree, so ``hclk`` must reach each partition pin later than ``cclk`` by the lag
below. The crossing registers between the two clocks then see ``hclk`` 0 to
40 ps after ``cclk``. The lag comes from the top's divider, its test
multiplexer and a trim of lightly loaded gates beside them, so that it scales
from corner to corner as the partition's tree difference does. The measured
figures are from rc14's top ECO stage, which times the routed top at each
corner with sign-off's extraction rules and the partition's views
(``build/fcu_top/eco_report.txt``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Target lag at every partition ``hclk`` pin (ps)
     - Aim (ps)
     - ``u_port0``
     - ``u_port1``
     - ``u_port2``
     - ``u_port3``
   * - SS
     - 128 to 150
     - 139
     - 143.6
     - 134.6
     - 143.9
     - 145.2
   * - TT
     - 89 to 113
     - 101
     - 100.2
     - 101.6
     - 98.0
     - 98.4
   * - FF
     - 70 to 89
     - 79
     - 75.2
     - 81.5
     - 72.3
     - 71.7

Every figure is inside its window. A change before routing moves the
routed trunks by up to 12 ps at a pin (run l01), so the last trim is the
ECO stage on the routed top. At the crossing registers the lag is +4.1 to
36.3 ps at SS, +3.5 to 25.0 ps at TT and -0.7 to 27.1 ps at FF, flat
(k07), which is open at FF: the low end is ``u_port3``'s ``part_addr[1]``
against ``g_part[6].part_addr[1]``, and the high end at SS is
``u_port3``'s too, so a larger lag at that pin cannot close it. Inside the
partition alone, at the pin lag its constraints assume, the lag is 13.1 to
35.7 / 11.0 to 28.0 / 10.1 to 28.2 ps at SS / TT / FF (k07); flat timing
reads the same pairs 8 to 16 ps lower (probe cp02). The partitions' constraints carry, beyond
the lag, the early-late spread of the two trunks at their pins, for hold and
for setup from ``hclk`` to ``cclk`` ("Timing constraints", section
"Clocks"). A chip that rebuilds or retimes the trunks must measure that
spread again.

Resets
------

The three raw resets are active low and may be asserted at any time, without
a clock. Each is released through synchronizers inside the block, so its
release needs the clocks of the logic that it clears. What each one clears,
and what a port whose ``rxclk<n>`` was stopped at the release must do, are
specified in "Sirente-FCU interface", section "Resets".

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Minimum low time
   * - ``cclk_rst_n``
     - north, x = 783.824, beside ``cclk``
     - 100 ns
   * - ``rx0_rst_n`` to ``rx3_rst_n``
     - south, on each partition's pin
     - 16 ns
   * - ``rclk_rst_n``
     - west, y = 185.401
     - 100 ns

Note that a port reset needs a link restart of the device on that port,
because the port starts again at sequence number 0.

Supplies and IR drop
--------------------

The top's supply pins are its M7 straps, ``VSS`` and ``VDD`` side by side,
0.544 um wide and 0.096 um apart, in 163 columns about 5.4 um apart. Over the
partitions each column stands on a column of the partition's short M6 supply
pins, placed from the instance's origin. The chip feeds the top's M7 straps
from its grid above, and never connects to a partition directly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power of one partition at line rate, TT
     - 221.5 mW, 316 mA at 0.7 V
     - s25, s29
   * - power of one partition over the whole workload run (mostly idle)
     - 190.0 mW
     - s21
   * - power of the whole unit at line rate, TT
     - 901.9 mW, about 1.29 A at 0.7 V
     - s26, s30
   * - power of the whole unit over the whole workload run
     - 775.4 mW, about 1.11 A at 0.7 V
     - s22
   * - static IR drop inside a partition, at line rate
     - 1.11% (7.8 mV, limit 1.5%)
     - s25, s29
   * - static IR drop of the top, at line rate
     - 0.47% (3.3 mV, limit 1.5%)
     - s28, s30

Line rate is the closing window of the workload run: 2,000 flits back to
back on all four ports, one every three ``cclk`` cycles, with one flit in 64
failing into the log. Of a partition's 221.5 mW, 186.4 mW is its memories',
each counted at its Liberty power plus the specification's figure (about
8.5 mW a window memory and 6.2 mW a pattern memory), which hardly follow
traffic, so idle and line rate differ by the standard cells' 35 mW.

The 3% static drop of the specification is shared between the levels,
because their drops add: 1.5% in each partition and 1.5% at the top, counted
from the top's M7 straps. The chip's own drop to those straps is outside both
shares. The top's share assumes that the chip feeds every M7 strap at points
no more than 15 um apart over the window memory rows of each partition (about
y = 12 to 80 um) and 30 um apart elsewhere. The sum is in "Sirente-FCU plan",
section "Grid over the partitions". The sign-off check spreads a partition's
current evenly over its pins, so it does not see the window rows, which the
sum covers.

Scan
----

The design is fully scanned with 34 chains. Chains 0 and 1 belong to the top,
and chain ``2 + 8*n + k`` is chain ``k`` of partition ``n``. The top's chains
hold 3,618 flops together, and each partition's eight chains 7,953, 35,430
flops in all. The project's scan shift simulation of the routed netlists (run
rc5) passed every pattern through every chain, each with the delay and
polarity traced from the netlist. The top's two chains invert, and so does
chain 7 of each partition.

To shift, the tester holds ``test_mode`` and ``scan_en`` at 1 and clocks
``scanclk`` at up to 100 MHz. The test multiplexers then put ``scanclk`` on
every tree, the divider included, so ``cclk``, ``rxclk0`` to ``rxclk3`` and
``rclk`` are not used and the shift constraints treat them as stopped. Drive
``scan_in`` and strobe ``scan_out`` against ``scanclk`` as in the shift
budgets below, and hold the functional inputs steady. In functional use
``test_mode``, ``scan_en`` and ``scanclk`` must be held at 0, since the
functional constraints take them as constants.

Port timing budgets
-------------------

Delays count from the clock at the pin. Inputs are driven by a ``BUFx4`` and
outputs carry 10 fF at the top (5 fF at a partition pin). These are the
budgets that the shipped SDCs hold the block to.

.. list-table:: Functional mode, top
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
     - 5,000 / 5,000
     - 0 / 5,000
   * - ``scan_in``, ``scan_out`` (static)
     - none
     - at most 2,000 from the pin
     - at most 2,000 to the pin
   * - ``cclk_rst_n``, ``rclk_rst_n``, ``rx<n>_rst_n`` (asynchronous)
     - none
     - at most 2,000 from the pin
     -

.. list-table:: Shift mode, top
   :header-rows: 1

   * - Ports
     - Clock
     - Input min / max (ps)
     - Output min / max (ps)
   * - ``scan_in``, ``scan_out``
     - ``scanclk``, mean arrival at the registers
     - 0 / 2,000
     - 0 / 2,000
   * - every functional input and output
     - ``scanclk``, mean arrival at the registers
     - 0 / 2,000 (not used in shift)
     - 0 / 2,000 (not used in shift)

The partition's own budgets toward the top, for the chip's checks of the
partition views, are in "Timing constraints", section "Port budgets". Its
``hclk`` pins count from the mean ``hclk`` arrival inside the partition with
600 ps for the top's side.

Views
-----

``make handoff`` builds every view from the committed files and the final
databases of both levels into ``build/handoff/fcu_port/`` and
``build/handoff/fcu_top/``. It reads each view back once with an open tool and
fails when one is missing or unreadable, and then writes a ``MANIFEST`` of
every file with its size and SHA-256. Netlists, GDS and SPEF are built, never
committed. ``make handoff-selftest`` breaks a copy of a Liberty, a SPEF, an
SDC and a GDS and shows that each read-back fails on it.

.. list-table::
   :header-rows: 1

   * - View
     - ``fcu_port``
     - ``fcu_top``
     - Read back by
   * - GDS
     - ``fcu_port.gds``
     - ``fcu_top.gds``, with the four partitions merged in
     - KLayout: top cell, layers, boundary equal to the outline
   * - LEF abstract
     - ``fcu_port.lef``
     -
     - OpenROAD: size equal to the outline, every pin with a shape
   * - DEF
     -
     - ``fcu_top.def``
     - OpenROAD: die equal to the outline, every instance placed
   * - Liberty
     - ``fcu_port_SS.lib``, ``_TT``, ``_FF``
     -
     - OpenSTA: a pin for every port of the partition netlist, linked into the top
   * - netlist
     - ``fcu_port.v``
     - ``fcu_top.v``, partitions as instances of ``fcu_port``
     - OpenSTA
   * - SPEF
     - ``fcu_port_SS.spef``, ``_TT``, ``_FF``
     - ``fcu_top_SS.spef``, ``_TT``, ``_FF``
     - OpenSTA
   * - SDC
     - ``fcu_port_func_SS.sdc`` and so on, one per mode and corner
     - ``fcu_top_func_SS.sdc`` and so on, one per mode and corner
     - OpenSTA

The partition's Liberty is the model that the top is timed with, written from
the final routed partition with the parasitics of the partition's sign-off
run, in one session per corner, from constraints without the top's driving
cells and ``hclk`` lag. The partition's pin lag is therefore the top's to
deliver. The top's own layout flow is built beside the partition's sign-off
run, so it reads an abstract written from the flow's extraction, which has
5.6% more wire capacitance (run sv01).

Against flat timing with both netlists and their sign-off parasitics, the
model agrees within 5 ps on every functional class at SS and FF (runs rc8,
rc9 and rc10, whose records hold the table: the PHY inputs' setup reads 4.8 ps pessimistic
at the top at SS and 4.2 ps at FF, every other functional class within 2.1
ps). Its setup tables read up to 2.7 ps under the
partition alone at high input slew on the PHY pins with the longest boundary
wire (probe vw01), which is a small optimism at the top. The scan ports
differ by much more, since in the functional mode they are static bounds
whose arcs fold in the partition's clock insertion, and in shift the budgets
count from a different mean register at each level. Those differences are
pessimistic at the top in shift. The SPEF of each level is the sign-off
extraction of its final layout. ASAP7 has one set of extraction rules, so the
three corners' files are equal. The top's SPEF has no parasitics on the PHY
nets, because their top pins lie on the partition pins with no wire.

Each SDC is written by OpenSTA (``write_sdc``) after it has read the committed
constraints of that mode on the routed netlist with that corner's Liberty
and SPEF, so the files hold plain SDC with every object resolved and need no
helper procedures. We write
one per corner because the constraints differ by corner in two places: the
partition's ``hclk`` source latency, and the register from whose mean clock
arrival the port budgets count, which is found at each corner (in the current
layout it is the same register at all three). The files add
``set_propagated_clock`` on every clock, as sign-off times the routed design,
and keep the derates of the typical-only memories, which ``write_sdc`` leaves
out. The read-back holds the worst setup and hold slack of the shipped SDC to
the committed constraints' own, so a constraint that the writer lost shows as
a failure. The top's shift SDCs end a false path on ``u_portN/rx_fec[0]``, a
pin that the partition model does not check, and OpenSTA warns about those
four pins (warning 1551). The warning is expected.

To time the top at SS in the functional mode, for example::

    read_liberty <ASAP7 SS libraries and the three memories' Liberty>
    read_liberty fcu_port_SS.lib
    read_verilog fcu_top.v
    link_design fcu_top
    read_spef fcu_top_SS.spef
    read_sdc fcu_top_func_SS.sdc
    report_checks

Flat timing of the whole unit reads ``fcu_port.v`` as well and each partition
copy's parasitics with ``read_spef -path u_port0 fcu_port_SS.spef`` and so on.
The memories have no layout in the kit, so ``fakeregfile_128x64``,
``fakeram7_64x256`` and ``fakeram_256x64`` stand in both GDS files as empty
cells for the chip to fill. No abstract or timing model of ``fcu_top`` itself
is built.

Estimates
---------

The three memories have typical-only Liberty views, so every figure that rests
on them is an estimate. They carry a 10% derate in every timing run, and their
power is the specification's figure, not a characterization. The estimates
are:

- every slack on a path into or out of a window, pattern or log memory
- the partition Liberty's arcs and minimum period where they pass through a
  memory
- the memories' 40 mW a partition and 3.2 mW at the top, and every power and
  IR drop figure above, since they include them

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
     - Status
   * - the top's parasitics and port-buffer checks
     - 4,176 nets and 4,194 pins on the abutted PHY and partition pins
     - s30
     - open; the sign-off command cannot judge pins that lie on a hardened
       block's pins, and the project's abutment check holds each to one pin
   * - ``hclk`` lag at the crossing registers
     - +4.1 to 36.3 ps at SS, -0.7 to 27.1 ps at FF (0 to 40)
     - rc14 (k07)
     - open at FF
   * - sign-off of both levels
     - partition SIGNOFF PASS, top SIGNOFF OPEN (``tool:`` rows)
     - s29, s30
     - not signed off
