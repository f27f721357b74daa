Runs t03, sv01, vw01 and fs01: the partition's views and the boundary nets
==========================================================================

The top is timed by the partition's Liberty views, and a boundary path must
have nearly the same slack at the top as flat. Run rc7's boundary table
(``make boundary-model RUN=rc7``) still flagged the PHY inputs' setup, 18.0
ps pessimistic at the top at SS and 14.7 ps at FF. Run s07 had named two
causes without fixing either: the views were written from the flow's own
extraction of the partition, not from sign-off's, and the flat sessions left
the partition's boundary nets unjoined to their drivers. These runs fix both
and try the top's two ``tool:`` rows once more. Every run here reads rc7's
layouts, which rc8 rebuilt byte for byte.

Run t03: the ``tool:`` rows again
---------------------------------

``signoff run signoff/fcu_top.toml --only parasitics,electrical`` on rc7's
top, with sign-off 1.6d, 406 s. Both checks fail as in s13, on the same
4,176 nets without parasitics and 4,196 ports without a buffer, the top pins
that lie on partition pins by abutment; the other 12 electrical items pass.
The rows stay open as ``tool:`` rows.

Run sv01: views from sign-off's parasitics
-------------------------------------------

The views were written from the final partition with the flow's own
extraction, which carries 5.6% more wire capacitance than sign-off's on the
same layout (129.5 against 122.6 pF over the partition's 46,702 nets at SS).
sv01 wrote the three views again, one corner a session, from the final
partition with the SPEF of its sign-off run s12. The view-writing script is
``flow/abstract.tcl`` with ``SPEF_IN`` set, and ``make views-port`` now
builds these views into ``build/fcu_port/views/`` after the partition's
sign-off run. The top's sign-off, its own checks at the final stage, the
reports and the hand-off read them. The top's layout flow keeps the
flow-extracted abstract, because it runs beside the partition's sign-off
run. The rule was seen to fail on a missing SPEF.

Timed with the new views (``--only corners,slack,clocks`` on rc7's top), the
top's worst slacks did not move: setup +9.5 ps (func SS), hold +3.7 ps (shift
FF). Shift setup at SS moved from +960.4 to +954.6 ps. The boundary table
moved as follows (differences are the top's slack less the flat slack):

.. list-table::
   :header-rows: 1

   * - Class, check
     - rc7, SS / FF
     - sv01, SS / FF
   * - PHY inputs, setup
     - -18.0 / -14.7
     - -12.8 / -11.9
   * - PHY inputs, hold
     - +1.1 / +1.6
     - +0.7 / +0.3
   * - ACK and NAK outputs, setup
     - -5.9 / -3.1
     - -3.3 / -2.8
   * - records and events out, setup
     - -5.3 / -2.3
     - -0.7 / -2.1
   * - site control in, hold
     - +4.5 / +2.1
     - +1.6 / +1.2

Probe vw01: what is left of the PHY inputs' gap
------------------------------------------------

At SS, ``ack0_ready`` to ``u_port0/u_rx.u_ack.ack_req[4]`` has +334.2 ps
flat and +321.4 ps at the top. The view's setup arc that the top reads,
179.9 ps at an input slew of 40.2 ps, was taken apart in separate timing
sessions of the partition alone:

.. list-table::
   :header-rows: 1

   * - Term
     - ps
   * - flat margin (data 370.3 less clock 233.6 plus setup 30.3)
     - 167.0
   * - the partition's wire from the pin to ``input1110`` and the slower
       slew behind it, lost flat
     - +14.5
   * - ``rxclk`` path, partition alone against flat
     - +0.9
   * - partition alone, at the top's slews
     - 182.4
   * - view table against the partition alone
     - -2.5
   * - view arc at the top
     - 179.9

The views carry the derates and no clock uncertainty, as they should, and the
top adds the uncertainty once. The gap is the flat session's: it reads the
partition's SPEF under each instance, but the top's SPEF has no net for an
abutted pin, so none of the 1,043 boundary nets of a partition is joined to
its driver (``STA-3192``). Flat timing keeps their capacitance and drops
their resistance, which makes flat setup on ``ack0_ready`` 14.5 ps optimistic
and flat hold 9.5 ps pessimistic. The view's own setup table reads up to 2.7
ps below the partition alone at high input slew, on the nets with the most
wire. That part is a small optimism of the view at the top, and it is
recorded in the integration notes.

Not checked in vw01: TT, the shift mode, ``u_port1`` to ``u_port3``, and PHY
bits other than 852, 893 and 0.

Run fs01: the boundary nets joined in flat timing
-------------------------------------------------

``scripts/abutted_spef.py`` reads both netlists and the top's SPEF and writes
a small SPEF in which each of the 4,176 abutted nets joins its top port to
the partition pin by a 1 mOhm resistor. The flat sessions read it between
the top's SPEF and the partitions', and the partitions' networks then join
it at the pin. A network built whole from the partition's, with its root
renamed to the top port and read last, gave the same arrival at
``ack_req[4]`` (848.4 ps). Every timing session now also fails when the
annotation report is missing or a driver is only partly annotated. The flat
session on rc7's layouts without the joins printed ``FAIL: 1043 drivers only
partly annotated`` and stopped, as it should.

Joined, the wire on ``ack_ready`` adds 8.4 ps and a slower slew into
``input1110`` 3.1 ps, while the top port's own delay falls by 3.5 ps, since
its driver now sees the wire's resistance ahead of its capacitance. On rc7's
layouts with sv01's views:

.. list-table::
   :header-rows: 1

   * - Figure
     - before (sv01)
     - fs01
   * - partly annotated drivers in a flat session
     - 1,043 a partition
     - 0
   * - flat PHY inputs, setup SS / FF
     - +334.2 / +476.2 ps
     - +326.2 / +468.4 ps
   * - top less flat, PHY inputs setup SS / FF
     - -12.8 / -11.9 ps
     - -4.8 / -4.2 ps
   * - flat PHY inputs, hold SS
     - +190.4 ps
     - +191.2 ps
   * - flat ACK and NAK outputs, setup / hold SS
     - +107.8 / +348.5 ps
     - +105.0 / +352.3 ps
   * - flat own timing, func SS and FF
     - -32.8 ps (53 endpoints) and +100.8 ps setup
     - unchanged in every clock row

Each flat session takes about two seconds more, and writing the joins about
five seconds a corner. Not run in fs01: the flat checks at TT and in shift,
and abutted nets between two partitions or with escaped names, which the
script handles but this layout does not have.
