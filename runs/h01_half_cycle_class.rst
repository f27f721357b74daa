Runs h01 and h02: the cclk half-cycle class, two more attempts
==============================================================

Flat timing of run rc5 fails func setup at SS by -32.8 ps on 53 endpoints,
every one of them a ``cclk`` path from one edge to the other inside a
partition: the record transfer gate's enable and the record transfer data
(rising to falling edge), the write data copies into the pattern memories and
the write data gate's enable (falling to rising edge). The same paths pass in
the partition alone, by +12.1 ps for the transfer gate's enable. These two
runs tried to close the class in the partition, after rc4's attempt with more
uncertainty in the sign-off constraints. Neither is taken, and the class
stays open (``signoff/pending``, ``fcu_top_flat_timing``).

What flat timing loses on these paths
-------------------------------------

Timing sessions on rc5's layout with sign-off's parasitics of rc5 (both
netlists flat, the flat functional constraints), at SS:

- The transfer gate's enable, ``u_port3/u_compare.map_done`` to
  ``u_port3/u_record.u_transfer_gate.u_icg/ENA``: the launch takes the late
  rising edge at the partition pin (317.2 ps), the capture the early falling
  edge (581.2 ps, 333.3 ps later), and the timer credits 40.1 ps back as
  reconvergence pessimism. With the partition alone the same path has +12.1
  ps.
- With the on-chip variation derates taken off, the path still misses by
  17.6 ps and no pessimism is credited back. The early and the late arrival
  of one edge at the partition pin then still differ by 37 ps (264.8 and
  302.1 ps for the rising edge), because the trunk inverters' input
  capacitance is a range (5.2 to 7.4 fF on ``INVx13``), which the late path
  takes at its top and the early path at its bottom, at every stage.
- With the timer's reconvergence mode set to the same transition, the path
  reads -72.9 ps: no credit at all.
- The nominal duty cycle at the partition pins is within 3 ps of half the
  period at SS, TT and FF, and within 6 ps at the partition's root buffer, so
  the trunk does not distort it; the loss is the analysis's spread between
  early and late arrivals of two different edges.

The remaining items of the enable path are the clock gate's setup time, 66.7
ps at SS for ``ICGx1_ASAP7_75t_R``, and a capture tap near the partition's
root, which the gated tree below the gate needs. In the same session, the
gate in SLVT (``ICGx1_ASAP7_75t_SL``) gave -2.9 ps on that path, in LVT
-13.5, ``ICGx2`` in SLVT -4.3.

Run h02: clock gates in SLVT
----------------------------

Commit ``f0f6900`` with one change: after the floorplan, a hook swapped the
partition's 13 ``ICGx1_ASAP7_75t_R`` to ``ICGx1_ASAP7_75t_SL`` (same
footprint), so that placement, the tree and every repair saw the faster gate.
Partition flow at eight threads in a folder of its own, then flat timing at
SS with rc5's top netlist and sign-off parasitics and this partition's
netlist with the flow's extraction.

- The partition's flow gate failed: ``cclk`` setup -3.5 ps at
  ``u_pattern.g_part[4].u_ram.u_macro/wd_in[9]`` (the write data copies into
  a memory). rc5's flow read +10.6 ps on the same gate.
- Flat at SS: ``cclk`` setup -40.3 ps on 1,009 endpoints (918 memory write
  data pins, 83 transfer data registers, the four transfer gate enables at
  -19.0 to -19.9 ps), ``hclk`` -3.2 ps on one endpoint.

The faster gate took about 13 ps off the enable path, but the tree was built
anew around it and the write data copies came out slower. The change was not
taken.

Run h01: clock gates in SLVT and a margin for the repair after the tree
-----------------------------------------------------------------------

The change of h02, and during the partition's timing repair after the tree
only, setup uncertainty of 70 ps on ``cclk`` rising-to-falling paths and 60 ps
on falling-to-rising paths (20 ps in the constraints), taken off again
before the stage wrote its constraints, so that global routing and sign-off
time the constraints as they stand.

- The repair after the tree ended at -13.9 ps against that margin on two
  endpoints (the record's ``transfer_failing``), so with the constraints the
  class stood at about +36 ps there.
- After routing the partition's flow gate passed with ``cclk`` setup +7.2 ps.
- Flat at SS: ``cclk`` setup -37.7 ps on 752 endpoints (719 memory write data
  pins, 29 transfer data registers, 8 record entries), ``hclk`` -9.9 ps on 16.
  TT and FF pass (``cclk`` +53.1 and +86.5 ps).

The margin bought at the tree stage did not survive global routing and its
repair, which time the constraints without it. The change was not taken.

The same flat session on rc5's partition with the flow's extraction (in
place of sign-off's) reads -34.3 ps on 115 endpoints, so the method reads
about 1.5 ps below sign-off's parasitics, and both runs are worse than rc5.

What is left
------------

Three different attempts have now missed this class: rc4 (the spread in the
sign-off constraints, which broke routing), h02 (faster gates) and h01
(faster gates and a margin in the repair). Closing it needs the partition to
meet about 45 ps more on several hundred half-cycle paths into the pattern
memories and the record, with that margin held through routing: for example
write data copies placed against each memory pair's pins, with the margin in
every repair of the flow, or a record transfer whose enable comes from a
falling-edge register. The first changes the layout's structure, the second
the RTL, which is frozen. The figures of record stay those of rc5, and the
flat timing check reads the uncredited spread as it is: it is not relaxed.
