Sirente-FCU design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it and read only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. Each row gives the
failing case, the fix now in "Sirente-FCU plan" and "Sirente-FCU interface",
and the testbench run or the flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The sequence number comes with beat 1, so beat 0 has no slot when it
       arrives, and the beat 0 of an idle flit would be written before the
       flit is known to be idle.
     - Beat 0 waits in a 1,024-bit register, and both beats are written in
       consecutive cycles once beat 1 is decoded, still one write per cycle
       at line rate.
     - ``replay``
   * - R2
     - serious
     - Flit A waits for its CRC in slot s, and a flit with a corrupted number
       that maps to s (or a replay of s - 64 while ``ack_ready`` is low)
       finds the received bit clear and overwrites A, which is then
       acknowledged and compared with the other flit's bytes.
     - A slot is busy from its first write until the CRC result, and no flit
       is written into a busy or received slot, nor an idle, duplicate or
       out-of-window one.
     - ``busy_slot``, protocol model hazard run ``replay_no_busy_bit``
   * - R3
     - serious
     - With back-pressure from the log, four ports failing every flit drain
       one flit per 8 ``cclk`` cycles, the window fills and good flits are
       dropped and NAKed.
     - The record path never stalls the drain. A record that finds its FIFO
       full is dropped and counted, the log keeps the first 256 records, and
       the counters count every flit.
     - ``all_fail``
   * - R4
     - serious
     - ``cclk_rst_n`` alone lets the receive side acknowledge flits that are
       never compared, and the drain pointer jumps on release. ``rx0_rst_n``
       alone leaves the queue's read pointer ahead of its write pointer, so
       the drain pops stale notices.
     - Each reset reaches both sides of every crossing that it touches,
       neither side leaves reset first, no ACK while any part of a port is in
       reset, and each reset has a minimum length.
     - ``reset_each``, ``reset_min``, ``reset_sweep``
   * - R5
     - serious
     - Only the ``hclk`` and ``rclk`` roots were multiplexed, so in shift mode
       the divider stays on ``cclk``, which is unclocked in the shift
       constraints or breaks its chain.
     - A test multiplexer on the top's ``cclk`` root ahead of the divider.
     - shift-mode sign-off at the top, scan shift simulation
   * - R6
     - serious
     - With matched trees ``hclk`` trails ``cclk`` by the divider and its
       multiplexer, about 158 ps at SS, over the 40 ps plan, the 120 ps skew
       limit and the 760 ps insertion budget.
     - The ``hclk`` trees are built about 160 ps shorter, and the lag at
       crossing registers is held to 0 to 40 ps at SS and FF.
     - insertion and skew script at SS, TT and FF, run rc12 (own checks
       k05): lag at the crossing registers 13.1 to 35.7 ps at SS and 10.1
       to 28.2 ps at FF in the partition, flat +1.3 to 30.6 ps at SS and
       -5.0 to 24.4 ps at FF, open at FF (``fcu_top_hclk_lag``). ``hclk``
       insertion 632.8 ps flat at SS and 450.1 ps at FF, skew across the
       hierarchy 87.5 ps at SS and 79.6 ps at FF.
   * - R7
     - serious
     - A 250 ps top trunk cannot reach ``u_port0`` (about 690 um, 386 ps with
       RVT repeaters at SS), so ``cclk`` insertion would be about 786 ps.
     - Top multiplexer and trunk at most 300 ps with LVT or SLVT clock
       buffers on M6 and M7, partition tree at most 330 ps.
     - insertion and skew script on the routed top, run rc12 (own checks
       k05): ``cclk`` insertion 616.1 ps flat at SS (650), top trunk
       317.2 ps to ``u_port0``'s pin (340), partition tree 297.5 ps (300),
       skew across the hierarchy 118.5 ps (120), from the early tap's
       registers, which lead the partitions' sinks by design.
   * - R8
     - serious
     - The plan gave a ``cclk`` stage 540 ps of logic, but after
       clock-to-output, setup, uncertainty and clock variation about 480 ps
       remain, and the drain loop cannot be pipelined.
     - Budgets restated (480, 440 and about 350 ps after a macro), the loop
       sized against them with SLVT first.
     - placed timing of the drain loop at SS (runs/)
   * - R9
     - minor
     - One row of 16 window macros with 10 um channels fills 213.8 of
       214 um, and channels under 14 um get no taps for the write registers.
     - Two rows of eight, channels at least 14 um.
     - floorplan check in CI, placement with taps
   * - R10
     - minor
     - The plan claimed 70 ps of hold on the PHY inputs, but the derated tree,
       the flop's hold and the uncertainty leave about 17 ps at SS.
     - Margin restated, capture registers at the pins, ``rxclk`` tree never
       over 380 ps.
     - hold report per corner
   * - R11
     - serious
     - The trunk was costed at 25 to 35 ps per 100 um at SS, which is the FF
       figure. SLVT repeaters every 110 to 120 um take 38 to 42 ps, so the
       767 um run to ``u_port0`` and the multiplexer take 323 to 353 ps
       against a 300 ps share.
     - Split 340 ps top and 300 ps partition tree, SLVT repeaters every 110 to
       120 um on M6 and M7, wider clock wires tried once extraction confirms
       their gain.
     - flat insertion at SS on the routed top: 616.1 ps, of which 317.2 ps
       to ``u_port0``'s pin, with the partition tree at 297.5 ps (run rc12,
       own checks k05).
   * - R12
     - serious
     - With the partition of s04 the ``hclk`` tree is 109.6 to 128.1 ps
       shorter than ``cclk`` at the crossing registers at SS, so the assumed
       160 ps pin lag gives 31.9 to 50.4 ps there.
     - Pin lag 128 to 150 ps at SS, 89 to 113 at TT and 70 to 89 at FF (aim
       139, 101 and 79), in the top and in the partition's constraints.
     - lag at the crossing registers, flat, at SS, TT and FF, run rc12
       (own checks k05, pin lags from its top ECO stage): pin lag 131.8 to
       141.2 ps at SS, 95.6 to 98.7 at TT and 68.9 to 78.6 at FF, inside
       each window but ``u_port3``'s at FF (68.9 against 70). At the
       crossing registers +1.3 to 30.6 ps at SS, +0.2 to 22.0 at TT and
       -5.0 to 24.4 at FF, open at FF (``fcu_top_hclk_lag``).
   * - R13
     - serious
     - Extra ``hclk`` delay built from trunk buffers scales about 1.3 from SS
       to FF, while the partition's tree difference scales about 2.0, so a
       139 ps lag at SS becomes 101 to 109 ps at FF.
     - The trim is built from lightly loaded gates beside the divider, and
       the trunks are copies, so their delay cancels.
     - lag at the partition pins at FF, run rc12 (its top ECO stage): 76.1
       / 78.6 / 71.6 / 68.9 ps at ``u_port0`` to ``u_port3`` for 139.6 /
       131.8 / 140.5 / 141.2 ps at SS
   * - R14
     - serious
     - The IR check ties a hardened block's current to one node per supply
       pin shape. Each full-width M6 pin of a partition then carries about
       8 mA at its centre, 5.4 um from the nearest top strap, which gives
       about 4.7% (s05 read 4.76%).
     - The top grid is built per partition instance from its origin, with
       the partition's supply pins and the top's straps placed for the
       current they carry, and the grid sum goes in the plan.
     - sign-off IR at line rate: the top 0.42% at 901.9 mW (run s26), the partition
       1.11% at 221.5 mW (s25)

On the last runs (see Sirente-FCU release notes and ``runs/``) R1 to R4 and
the second review's cases pass their bench runs, R8's drain loop has +155 ps at placement
and R9 passes the floorplan check. R6 and R7 follow from the matched trunks of
run r06 and the ECO stages on the routed top and partition, which find
their cells by role since release 1.5. In rc12 (own checks k05) the flat
``cclk`` insertion at SS is 616.1 ps and the skew across the hierarchy
118.5 ps, while the ``hclk`` lag at the crossing registers reaches -5.0 ps
at FF (-1.2 ps in rc10, -10.8 ps in rc5). R5 and R10 are covered by the hold report of run rc5, in which
hold closes at every level, mode and corner.

A second review of the plan found three more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - A port reset in mid-traffic clears the tracker while the device keeps
       its numbering, so flits that were acknowledged but not compared are
       gone and the tracker no longer agrees with the device.
     - Settled in the specification: a reset port restarts at 0 and the
       device must restart its link. Acknowledged flits that were not yet
       compared are lost and not counted.
     - ``port_reset``, protocol model hazard run
       ``replay_no_link_restart``
   * - S2
     - serious
     - A good flit refused by a busy slot could mark that slot when its own
       CRC passes, and be acknowledged and compared with the data of the
       flit that holds the slot.
     - A written flag travels through the CRC pipeline. Only a written flit
       may mark its slot, free it, or cause a notice or an ACK.
     - ``busy_slot``, protocol model hazard run ``replay_no_written_flag``
   * - S3
     - serious
     - Resets are asserted asynchronously but used as data by every other
       register, so an assertion that reaches two registers of a transfer in
       different cycles could corrupt it in live logic.
     - Each reset synchronizer is followed by two ordinary registers, so
       assertion also reaches the logic on a clock edge. Their delay is part
       of the minimum reset lengths.
     - ``reset_min``, ``reset_sweep``
