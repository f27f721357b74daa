Probe cp01: the partition's clock checks against its half-cycle paths
=====================================================================

Two of the partition's own clock checks miss on the layout of runs s08 to
s14: the ``cclk`` tree reaches 315.8 ps at SS against 300, at the clock pin
of a pattern memory (``u_pattern.g_part[4].u_ram.u_macro``), and the
``hclk`` lag at the crossing registers reaches 48.6 ps against 40. Both
could be met by moving clock arrivals inside the partition, but each move
takes margin from the half-cycle paths from the falling-edge write data
copies (``u_pattern.u_writer.g_row[*].data_copy``) into the pattern
memories. Probe cp01 measured how much, in timing sessions of rc8's final
partition with sign-off's parasitics and the partition's own constraints.
Cells were swapped in the session only, so every variant is an estimate:
placement and parasitics stay as built.

Baseline
--------

At SS the memory clock pins arrive at 283.8 to 315.8 ps and the registers at
267.6 to 297.4 ps. The copies arrive at 270.5 to 278.0 ps, and their paths
into the memories have 26.6 ps of setup slack (the record's transfer gate,
the partition's worst path, has 12.1 ps). The lag check names only its
extreme pair, but 1,206 register pairs lag by more than 40 ps at SS, in
three groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Pairs over 40 ps, SS
     - Most lag, SS / TT / FF (ps)
   * - ``part_data`` against the write data copies (multicycle)
     - 439
     - 48.6 / 44.1 / 42.2
   * - ``u_record.transfer_data`` against ``entry_data``
     - 750
     - 46.8 / 39.3 / 36.4
   * - ``u_pattern.g_part[0]`` and ``[1]`` ``part_addr``
     - 6
     - 43.4 / 34.6 / 29.5

So the partition's lag miss at SS is not only the pair under the multicycle,
as the pending list had it: the record's transfer registers miss by 6.8 ps.
At TT and FF only the multicycle pair is over 40.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Variant, SS
     - ``cclk`` tree, memory / register
     - lag, copies
     - copies into memories, setup
   * - baseline
     - 315.8 / 297.4
     - 48.6
     - 26.6
   * - memory clock buffers ``BUFx12f`` (from ``BUFx6f``)
     - 310.7 / 299.6
     - 48.6
     - 20.3
   * - memory clock buffers ``BUFx16f``
     - 312.8 / 299.6
     - 48.6
     - 21.4
   * - copies' leaf buffers one threshold step slower
     - 315.8 / 297.4
     - 42.0
     - 16.1
   * - copies' leaf buffers all RVT
     - 315.8 / 297.4
     - 40.7
     - 15.4

A stronger memory clock buffer loads the buffer above it, so no swap brings
the tree under 300 ps, and the best costs 6.3 ps of the copies' margin.
Slower leaves on the copies (16 leaf buffers that clock only copies) bring
their lag under 40 at TT and FF (39.3 ps) for 6.1 and 3.7 ps of margin, but
not at SS (40.7 ps at best, for 11.2 ps), and the record's transfer
registers would still miss there. The partition's worst hold at FF stays
between 14.8 and 16.9 ps in every variant (15.2 ps as built).

The memories ``g_part[4]`` and ``[5]`` need 15.8 and 15.2 ps earlier clocks
and have 41.7 and 42.4 ps of setup into their data pins, more than
``g_part[0]`` and ``[1]``, which hold the worst half-cycle slack. A
targeted change, these two memory buffers fed from an earlier point of
the tree, might meet 300 ps for about 1 ps of margin, by extrapolation. It
was not built. Neither was any variant judged flat, where the same
half-cycle class already misses by 32.8 ps (run rc8), in shift, or against
slew limits.
