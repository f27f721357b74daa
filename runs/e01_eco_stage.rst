Runs l01 and e01 to e03: the lag windows, in the flow and by ECO on the routed top
==================================================================================

Run rc5 left three lag misses at the top, all measured flat with sign-off's
parasitics:

- the pin lag of ``hclk`` behind ``cclk`` at SS: 154.8, 135.5, 157.1 and
  139.3 ps at ``u_port0`` to ``u_port3`` (128 to 150); inside the window at
  TT (108.2, 98.9, 107.4, 94.7 against 89 to 113) and FF (82.4, 79.1, 80.0,
  70.0 against 70 to 89);
- the least lag at the crossing registers, -4.7 ps at SS and -7.4 ps at TT at
  the top's hclk reset hand-over (``u_hclk_reset.hold``, falling-edge
  ``cclk``, to ``u_hclk_reset.hclk_rst``, ``hclk``), and -10.8 ps at FF at
  ``u_port3``'s phase sample;
- the most lag, 49.8 ps at SS, at ``part_data`` against its write data
  copies, a pair under the multicycle since m04.

Run l01: leaf pad cells and a reset tap pad in the flow
--------------------------------------------------------

Timed flat on rc5's layout, a ``BUFx6f`` in place of the ``BUFx2`` next to
the ``hclk`` trunk leaf gave 142.2, 99.0 and 75.3 ps at ``u_port0`` and
145.2, 98.6 and 72.8 at ``u_port2`` (SS, TT, FF). Run l01 put those cells in
the tree stage's table (``flow/fcu_top/cts_trim.tcl``), with one more pad on
the hclk reset register's tap, and built the top again on rc5's partition at
eight threads.

The top came out with every pin's lag moved, and not as the table meant.
Timed with the flow's own extraction, against rc5's layout timed the same way:

.. list-table::
   :header-rows: 1

   * - Layout, SS
     - ``u_port0``
     - ``u_port1``
     - ``u_port2``
     - ``u_port3``
   * - rc5, sign-off's parasitics
     - 154.8
     - 135.5
     - 157.1
     - 139.3
   * - rc5, the flow's extraction
     - 158.8
     - 136.7
     - 164.4
     - 149.6
   * - l01, the flow's extraction
     - 155.6
     - 148.4
     - 161.7
     - 157.0

``u_port1`` and ``u_port3``, whose pads did not change, moved by +11.7 and
+7.4 ps: the trunks were routed anew. Two findings follow, and both are in
the known weaknesses (Sirente-FCU verification):

- Any change before routing moves the routed trunks by up to 12 ps at a pin,
  so a table in the tree stage cannot hold a 22 ps window.
- The flow's extraction and sign-off's differ on the trunks: on the same
  rc5 layout the ``cclk`` pins read 321.5 to 325.4 ps with the flow's and
  339.0 to 340.2 ps with sign-off's, and the pin lags differ by 1.2 to 10.3
  ps. Lags are therefore judged with sign-off's parasitics only.

l01 was not taken.

Run e01: the ECO stage
----------------------

The stage (``flow/eco_vt.tcl``, table ``flow/fcu_top/eco_table.tcl``) runs
between routing and the finish. It swaps cells to another threshold flavour
of the same footprint, so that no wire moves and the routed layout, the
fill and the extraction stay as they are. Each entry names an instance, the
number of pads on its input chain to swap, nearest first, and the flavour.
The stage failed as it should on a table that asked for seven pads where the
chain has six (``FLW-0973``) and on a flavour that does not exist
(``FLW-0974``).

Every candidate was timed flat on rc5's layout with sign-off's parasitics of
rc5, one corner at a time, by swapping the cells in the timing session:

- The hand-over: every mix of RVT, LVT and SLVT among the six RVT ``BUFx2``
  pads of ``cclk_tap3`` (the tap of the hold register and the reset
  stretch), with the ``hclk`` tap's inverter in each flavour (84 mixes). The
  three pads nearest the tap in SLVT give +34.6, +13.5 and +3.7 ps at SS, TT
  and FF, the widest margin at all three corners (3.7 ps). A pad moves the
  lag about 3.4 times as much at SS as at FF, which bounds that margin. The
  least setup slack into the tap's registers is then +33.1 ps at SS (the
  hold register), and their hold slack does not change.
- ``u_port3``: with the pad ahead of its ``hclk`` trunk leaf in LVT, the pin
  lag is 147.8, 100.4 and 73.5 ps, and the least lag at the crossing
  registers becomes +1.9 ps at TT (``u_port3`` pattern address to
  ``part_write``) and -7.3 ps at FF (the phase sample). In RVT the pin lag at
  SS is 162.2 ps, beyond the window.
- ``u_port0`` and ``u_port2`` need their ``hclk`` faster, and every cell on
  that path is SLVT already; slowing their ``cclk`` leaf instead would push
  the flat ``cclk`` insertion (644.8 ps) over 650. A stronger pad has another
  footprint and needs new wires, which runs e02 and e03 add.

``make final-top gate-top`` at eight threads on a copy of rc5's build folder
ran the stage on rc5's routed top (``ECO: 4 cells swapped``), the finish from
its database, and the top's landing gate, which passed. The exported netlist
differs from rc5's in those four cells only. With the first three swaps,
the project's flat clock check on that netlist and rc5's sign-off
parasitics read:

.. list-table::
   :header-rows: 1

   * - Corner
     - Least lag at the crossing registers
     - Most lag
   * - SS
     - +4.0 (``u_port1`` pattern address to ``part_write``)
     - 49.8 (``part_data`` pair)
   * - TT
     - -3.7 (``u_port3`` pattern address to ``part_write``); +1.9 with the
       fourth swap
     - 38.6
   * - FF
     - -10.8 (``u_port3`` phase sample); -7.3 with the fourth swap
     - 34.8

Flat timing on that netlist matched rc5 in every group (setup and hold, both
modes, three corners): the only miss is still ``cclk`` setup at SS, -32.8
ps on 53 endpoints. The figures of record for the stage come from the
clean-clone run that follows it (rc6).

Runs e02 and e03: stronger pads at ``u_port0`` and ``u_port2``
--------------------------------------------------------------

The stage (now ``flow/eco.tcl``) also takes a cell's full name. A cell of
another outline is placed again with every other cell held where it stands,
the fill within 4 um of it is taken out and placed again, the wires of its
nets are removed, and an incremental global route and the detailed router
route those nets alone. Each run applied the table to rc5's routed top (a
copy of its build folder), wrote the layout, and ran sign-off's parasitics
check alone on it (``--only parasitics``) for its SPEF files; the flat
figures below time that layout with those files and rc5's partition.

- e02: the pad next to each of the two leaves as ``BUFx6f``, beside the three
  SLVT pads of ``cclk_tap3`` and the LVT pad at ``u_port3``. The stage ran in
  five seconds, rerouted six nets (the two pads' input and output nets) and
  left no router violation. The ``cclk`` arrivals at the four pins and the
  lag at ``u_port1`` and ``u_port3`` came out as before to 0.1 ps, so the
  trunks did not move.
- Timed in the session on e02's layout, the candidates for the two pads:

  .. list-table::
     :header-rows: 1

     * - Pad
       - ``u_port0`` SS / TT / FF
       - ``u_port2`` SS / TT / FF
     * - ``BUFx3``
       - 148.5 / 103.5 / 78.8
       - 150.0 / 102.0 / 75.4
     * - ``BUFx4``
       - 157.5 / 110.1 / 84.1
       - 156.5 / 106.4 / 78.7
     * - ``BUFx4f``
       - 145.9 / 101.7 / 77.4
       - 147.9 / 100.3 / 74.0
     * - ``BUFx5``
       - 151.3 / 105.6 / 80.5
       - 151.1 / 102.4 / 75.7
     * - ``BUFx6f``
       - 142.6 / 99.3 / 75.6
       - 144.6 / 98.1 / 72.2
     * - ``BUFx8``
       - 151.5 / 105.9 / 81.0
       - 150.8 / 102.2 / 75.6

- e03: both pads as ``BUFx4f``, the table of commit ``490c9fe``, run by
  ``make`` (``build/fcu_top/balanced.odb`` and the landing gate, which
  passed); the layout is the same file as a direct run of the stage.

Flat, with sign-off's parasitics of each layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - rc5
     - e02 (``BUFx6f``)
     - e03 (``BUFx4f``)
   * - pin lag, SS (128 to 150)
     - 154.8, 135.5, 157.1, 139.3
     - 142.6, 135.5, 144.6, 147.8
     - 145.9, 135.5, 147.9, 147.8
   * - pin lag, TT (89 to 113)
     - 108.2, 98.9, 107.4, 94.7
     - 99.3, 98.9, 98.1, 100.4
     - 101.7, 98.9, 100.4, 100.4
   * - pin lag, FF (70 to 89)
     - 82.4, 79.1, 80.0, 70.0
     - 75.6, 79.1, 72.2, 73.5
     - 77.4, 79.1, 74.1, 73.5
   * - hand-over lag, SS / TT / FF (0 to 40)
     - -5.0 / -7.7 / -8.2
     - +34.5 / +13.5 / +3.6
     - +34.5 / +13.5 / +3.6
   * - crossing registers, SS
     - -4.7 to 49.8
     - +4.0 to 41.0
     - +4.0 to 41.0
   * - crossing registers, TT
     - -7.4 to 38.6
     - -1.0 to 32.2
     - +1.4 to 32.2
   * - crossing registers, FF
     - -10.8 to 34.8
     - -9.1 to 34.0
     - -7.3 to 34.0
   * - flat ``cclk`` insertion, SS (650)
     - 644.8
     - 644.8
     - 644.8

Every pin is inside its window at all three corners with e03. What stays
open at the crossing registers is the most lag at SS, 41.0 ps at
``u_port3``'s ``part_data`` against its write data copies (the pair under the
multicycle, which the check still counts), and the least lag at FF, -7.3 ps
at ``u_port3``'s phase sample, where the pin lag is 73.5 ps.

Run t02: the tool: rows again
-----------------------------

Sign-off 1.6d's parasitics and electrical checks alone on rc5's top
(``--only parasitics,electrical``, 6 minutes): both still fail on the 4,176
abutted nets and the 4,196 abutted pins, as in t01 and s09, and every other
electrical item passes.
