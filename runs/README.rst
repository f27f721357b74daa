Runs
====

One row per run that decided something. Slacks are in ps at SS: the flow's
own reports (placement estimates at the placed stage, the flow's extraction
after routing) unless the row says sign-off. Area is standard-cell area at the
stage. Each run has a record beside this page where it needed one.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (clock)
     - TNS
     - Worst hold
     - Overflow
     - Router DRC
     - Cell area (um2)
   * - r01
     - e723f71
     - fcu_port
     - GDS
     - -137.6 (rxclk, routed)
     - -137.6
     - -27.7 (cclk)
     - 0
     - 0
     - 6,871
   * - r01
     - e723f71
     - fcu_top
     - GDS
     - -6,985 (cclk, routed)
     - -21,761
     - -7,529 (hclk)
     - 0
     - 0
     - 2,313
   * - s01
     - 9686656
     - fcu_port
     - sign-off without the function group, on r01's layout
     - -188.8 (setup func SS, sign-off)
     - 330 endpoints, -4,743 in all
     - +7.1 (sign-off, every mode and corner)
     - 0
     - 0 (sign-off DRC passed)
     - 6,871
   * - r02
     - 3787699
     - fcu_port
     - routed
     - +36.7 (hclk)
     - 0
     - +2.8 (scanclk)
     - 0
     - 0
     - not recorded
   * - r02
     - 1dd6b03
     - fcu_top
     - routed
     - -23.8 (hclk, one endpoint)
     - -23.8
     - +1.2 (hclk)
     - 0
     - 0
     - 2,848
   * - b02
     - 319f5f6
     - bench
     - eleven runs in Verilator through sign-off's bench check
     - all pass
     -
     -
     -
     -
     -
   * - m01
     - f9289e5
     - fcu_top
     - sign-off's mutant check on the bench, 8.4 minutes at eight threads
     - passes, eight survivors listed in Sirente-FCU verification
     -
     -
     -
     -
     -
   * - c01
     - 6e908fb
     - fcu_port
     - GDS, in a clean clone through .ci/run
     - +39.0 (hclk, routed)
     - 0
     - +10.9 (scanclk)
     - 0
     - 0
     - 6,939
   * - c01
     - 6e908fb
     - fcu_top
     - GDS, in a clean clone through .ci/run
     - -23.8 (hclk, one endpoint)
     - -23.8
     - +1.2 (hclk)
     - 0
     - 0
     - 2,848
   * - r04
     - db83b26
     - fcu_top
     - GDS, clock root beside the divider, partition views from the routed partition
     - +68.2 (hclk, routed, with wires)
     - 0
     - +48.1 (scanclk)
     - 0
     - 0
     - 2,666
   * - s02
     - 6447c75
     - fcu_port
     - whole sign-off on a layout partly from an earlier session's database
     - +4.1 (setup func SS, sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - 0 (sign-off DRC passed)
     - 6,881
   * - s03
     - db83b26
     - fcu_top
     - whole sign-off, stopped after 48 minutes
     - -462.3 (output setup to a scan port, sign-off)
     - 8 endpoints
     - -395.3 (shift FF, 3,354 endpoints)
     - 0
     - not reached
     - 2,666
   * - s04
     - 41a2763
     - fcu_port
     - whole sign-off of the rebuilt layout, recorded
     - -2.8 (setup func SS, one endpoint, sign-off)
     - -2.8
     - +12.5 (sign-off)
     - 0
     - 0 (sign-off DRC passed)
     - 6,939
   * - m02
     - 7a4eb58
     - fcu_port
     - sign-off's function checks with coverage and mutants, the mutants 13 minutes at four threads
     - passes, 26 of 30 and 16 of 20 caught, eight survivors listed in Sirente-FCU verification
     -
     -
     -
     -
     -
   * - m02
     - 7a4eb58
     - fcu_top
     - sign-off's function checks with coverage and mutants, the mutants 15 minutes at four threads
     - passes, 27 of 30 and 18 of 20 caught, five survivors listed in Sirente-FCU verification
     -
     -
     -
     -
     -
   * - r05
     - dce0f1c
     - fcu_top
     - GDS, with repeated scan ports and shift constraints fixed
     - +89.2 (rxclk, routed, with wires)
     - 0
     - +16.1 (scanclk_hclk)
     - 0
     - 0
     - 19,336 cells
   * - s05
     - dce0f1c
     - fcu_top
     - whole sign-off of r05's layout, recorded
     - every setup path met; min period -22.2 at the partition cclk pins
     - -88.7 (four pins)
     - met (sign-off)
     - 0
     - 0 (routing check)
     - 19,336 cells
   * - c03
     - 02ac958
     - both
     - landing checks in a clean clone, 37 minutes on a loaded machine
     - every step passes; the routed DEFs equal s04's and r05's
     -
     -
     -
     -
     -
   * - r06
     - 7d2614f
     - fcu_top
     - GDS with the matched inverter trunks and taps; flat checks at every corner
     - flat -50.2 (cclk, SS, partition write data)
     - flat -22,224
     - flat -16.1 (cclk, FF, pattern load)
     - 0
     - 0
     -
   * - g01 to g03
     - e35d067
     - both
     - grid, power and IR checks of sign-off on the new top grid
     - IR 1.09% (partition), 0.42% (top); first try 1.85% in the partition
     -
     -
     -
     -
     -
   * - s06
     - 7bd41e9
     - fcu_port
     - whole sign-off, recorded
     - +8.5 (cclk, func SS, sign-off)
     - 0
     - +10.4 (shift FF, sign-off)
     - 0
     - 0 (sign-off DRC)
     - 6,805
   * - s07
     - 5f7af97
     - fcu_top
     - whole sign-off, recorded
     - +15.1 (cclk, func SS, sign-off)
     - 0
     - +1.3 (shift FF, sign-off)
     - 0
     - 0 (sign-off DRC)
     - 2,836
   * - m03
     - c1c2225
     - fcu_port
     - sign-off's mutant draw alone, with the acknak run's wrapped runs
     - 26 of 30 caught (25 in s06), 16 of 20 in control logic
     -
     -
     -
     -
     -
   * - c04
     - 5f7af97
     - both
     - landing checks in a clean clone with an empty build folder, 21 minutes
     - every step passes but the partition's function checks (mutants 25 of 30, not yet on that commit's pending list)
     -
     -
     -
     -
     -
   * - c05
     - c1c2225
     - both
     - landing checks in a clean clone with an empty build folder, 15 minutes
     - every step passes (9 of 9)
     -
     -
     -
     -
     -
   * - t01
     - 5f7af97 (s07's layout), sign-off 1.6d
     - fcu_top
     - sign-off's parasitics and electrical checks alone, to try the tool: rows again
     - both still fail on the 4,176 abutted nets and 4,196 abutted pins; every other electrical item passes
     -
     -
     -
     -
     -
   * - m04
     - aa6ccc0
     - fcu_port
     - sign-off's bench check, on the commit and on a copy whose write data gate opens with the capture
     - 17 of 17 items pass; the copy fails all 11 runs on the new assertion
     -
     -
     -
     -
     -
   * - rc1
     - a864c23
     - both
     - make signoff in a clean clone, stopped at its first step
     - make -j2 asked for the partition's floorplan plan before the partition's floorplan had run; the reset check then failed on the new assertion with unknown pattern data (fixed in 1063f1e)
     -
     -
     -
     -
     -
   * - rc2
     - 1063f1e
     - both
     - make signoff in a clean clone, stopped at its first step
     - make -j2 asked for the partition's GDS before the partition's finish stage had run (fixed in fe88f2d)
     -
     -
     -
     -
     -
   * - k01
     - 5f7af97 (s07's layout)
     - fcu_top
     - own scan check, read chain by chain
     - the check took the two CKINVDCx16 of the top's scanclk tree for buffers; fixed in f33b627, after which all 34 chains come out whole as predicted
     -
     -
     -
     -
     -
   * - rc3
     - fe88f2d
     - fcu_port
     - make signoff in a clean clone, stopped during the partition's run, before its clocks, sdc, constrained, exceptions, levels, goals, faults and record checks
     - -7.4 (setup func SS, sign-off, record transfer to count[2], one endpoint); every other judged check passed, mutants included
     -
     - passes at every corner (sign-off)
     -
     - 0 (sign-off DRC)
     -
   * - c06
     - 7ab5174
     - both
     - landing checks in a clean clone with an empty build folder, 17 minutes
     - 8 of 9 steps; the partition's flow gate failed on hclk setup -9.4 ps at four threads (the same record transfer)
     -
     -
     -
     -
     -
   * - c07
     - d480a96
     - both
     - landing checks in a clean clone with an empty build folder, 16 minutes
     - every step passes (9 of 9); the partition's flow gate reads hclk setup +43.8 ps at four threads
     -
     -
     -
     -
     -
   * - c08
     - c3b1118
     - both
     - landing checks in a clean clone with an empty build folder, 14 minutes
     - every step passes (9 of 9)
     -
     -
     -
     -
     -
   * - rc4
     - ca7b754
     - fcu_port
     - make signoff in a clean clone, stopped in the partition's finish stage
     - with 45 to 50 ps more setup uncertainty on cclk half-cycle paths: -40.8 (cclk, global route, record transfer gate enable)
     - -591.0
     -
     -
     - 100 left after eight rounds; extraction stopped on shorts
     -
   * - s08
     - d480a96
     - fcu_port
     - whole sign-off in run rc5, recorded
     - +17.1 (setup func SS, sign-off); SIGNOFF PASS
     - 0
     - +12.7 (shift FF, sign-off)
     - 0
     - 0 (sign-off DRC)
     - 6,813
   * - s09
     - d480a96
     - fcu_top
     - whole sign-off in run rc5, recorded
     - +9.5 (setup func SS, sign-off); SIGNOFF OPEN on the two tool: rows
     - 0
     - +3.7 (shift FF, sign-off)
     - 0
     - 0 (sign-off DRC)
     - 2,840
   * - rc5
     - d480a96
     - both
     - make signoff in a clean clone with an empty build folder, 110 minutes: s08, s09, own checks, reset check
     - own checks: flat func setup at SS -32.8 (53 endpoints), lag windows and the partition's cclk tree fail; every other own check passes
     -
     - flat +15.2 (func FF), +3.6 (shift FF)
     -
     -
     -
   * - t02
     - d480a96 (rc5's layout), sign-off 1.6d
     - fcu_top
     - sign-off's parasitics and electrical checks alone, to try the tool: rows again
     - both still fail on the 4,176 abutted nets and 4,196 abutted pins; every other electrical item passes
     -
     -
     -
     -
     -
   * - h02
     - f0f6900 with the partition's clock gates in SLVT
     - fcu_port
     - partition flow at eight threads; flat timing at SS with rc5's top
     - flow gate -3.5 (cclk, memory write data); flat -40.3 on 1,009 endpoints; not taken
     -
     -
     -
     -
     -
   * - h01
     - f0f6900 with h02's gates and 70/60 ps half-cycle uncertainty in the repair after the tree
     - fcu_port
     - partition flow at eight threads; flat timing at SS with rc5's top
     - flow gate +7.2 (cclk); flat -37.7 on 752 endpoints; not taken
     -
     -
     -
     -
     -
   * - l01
     - f0f6900 with BUFx6f leaf pads at u_port0 and u_port2 and a reset tap pad
     - fcu_top
     - top flow at eight threads on rc5's partition
     - the routed trunks moved every pin's lag by up to 12 ps, pads unchanged or not (u_port1 +11.7); not taken
     -
     -
     -
     -
     -
   * - e01
     - eab7ead's stage on a copy of rc5's build
     - fcu_top
     - ECO on rc5's routed top, finish, landing gate
     - 4 threshold swaps; hand-over lag +34.6/+13.5/+3.7 at SS/TT/FF; gate passes
     -
     -
     -
     -
     -
   * - e02
     - 490c9fe's stage with BUFx6f pads, on a copy of rc5's build
     - fcu_top
     - ECO on rc5's routed top; sign-off's parasitics check alone on its layout
     - pin lag inside every window; crossing registers -9.1 at FF, -1.0 at TT; 6 nets rerouted, 0 router violations
     -
     -
     -
     -
     -
   * - e03
     - 490c9fe, on a copy of rc5's build
     - fcu_top
     - ECO by make with BUFx4f pads, landing gate; sign-off's parasitics check alone on its layout
     - pin lag 135.5 to 147.9 at SS, 98.9 to 101.7 at TT, 73.5 to 79.1 at FF; crossing registers +4.0 to 41.0, +1.4 to 32.2, -7.3 to 34.0; gate passes
     -
     -
     -
     -
     -
   * - rc6
     - eab7ead
     - both
     - make signoff in a clean clone with an empty build folder, 120 minutes: s10, s11, own checks, reset check
     - partition and routed top byte for byte as rc5; crossing-register lag +4.0 to 49.8 at SS, +1.9 to 38.6 at TT, -7.3 to 34.8 at FF; other own checks as rc5
     -
     -
     -
     -
     -
   * - s10
     - eab7ead
     - fcu_port
     - whole sign-off in run rc6, recorded
     - +17.1 (setup func SS, sign-off); SIGNOFF PASS
     -
     -
     -
     -
     -
   * - s11
     - eab7ead
     - fcu_top
     - whole sign-off in run rc6, recorded
     - +9.5 (setup func SS, sign-off); SIGNOFF OPEN on the two tool: rows
     -
     -
     -
     -
     -
   * - c09
     - 490c9fe
     - both
     - landing checks in a clean clone with an empty build folder, 19 minutes beside rc7
     - every step passes (9 of 9)
     -
     -
     -
     -
     -
   * - s12
     - 490c9fe
     - fcu_port
     - whole sign-off in run rc7, recorded
     - +17.1 (setup func SS, sign-off); SIGNOFF PASS
     -
     -
     -
     -
     -
   * - s13
     - 490c9fe
     - fcu_top
     - whole sign-off in run rc7, recorded
     - +9.5 (setup func SS, sign-off); SIGNOFF OPEN on the two tool: rows
     -
     -
     -
     -
     -
   * - rc7
     - 490c9fe
     - both
     - make signoff in a clean clone with an empty build folder, 134 minutes: s12, s13, own checks, reset check
     - own checks: pin lag inside every window; flat func setup at SS -32.8 (53 endpoints), crossing-register lag (41.0 at SS, -7.3 at FF) and the partition's cclk tree fail; every other own check passes
     -
     -
     -
     -
     -
   * - c10
     - 9a9fead
     - both
     - landing checks in a clean clone with an empty build folder, 16 minutes
     - every step passes (9 of 9)
     -
     -
     -
     -
     -
   * - t03
     - 490c9fe (rc7's layout), sign-off 1.6d
     - fcu_top
     - sign-off's parasitics and electrical checks alone, to try the tool: rows again
     - both still fail on the 4,176 abutted nets and 4,196 abutted pins; every other electrical item passes
     -
     -
     -
     -
     -
   * - sv01
     - a779776 on rc7's layouts
     - fcu_port
     - the partition's views written from sign-off's parasitics of s12, one corner a session; the top's slack, corners and boundary table timed with them
     - top worst slacks unchanged (+9.5 setup, +3.7 hold); PHY inputs' setup at the top less flat -12.8 ps at SS (-18.0 with the flow-extracted views)
     -
     -
     -
     -
     -
   * - vw01
     - rc7's layouts and sv01's views
     - both
     - probe of the PHY inputs' setup gap between the partition's view and flat timing
     - the flat sessions left 1,043 boundary nets a partition unjoined to their drivers (flat setup 14.5 ps optimistic on ack0_ready); the view reads 2.5 ps under the partition alone
     -
     -
     -
     -
     -
   * - fs01
     - 48318b6 on rc7's layouts
     - both
     - flat timing with the abutted nets joined (scripts/abutted_spef.py)
     - partly annotated drivers 0; PHY inputs' setup at the top less flat -4.8 ps at SS, -4.2 at FF; every flat clock row unchanged
     -
     -
     -
     -
     -
   * - c11
     - cf0f72f
     - both
     - landing checks in a clean clone with an empty build folder, in an environment emptied but for PATH, 16 minutes beside rc8
     - 8 of 9 steps pass; the reset check read the flow's home from the environment
     -
     -
     -
     -
     -
   * - s14
     - a779776
     - fcu_port
     - whole sign-off in run rc8, recorded
     - +17.1 (setup func SS, sign-off); SIGNOFF PASS
     -
     -
     -
     -
     -
   * - s15
     - a779776
     - fcu_top
     - whole sign-off in run rc8, recorded, with the partition views from sign-off's parasitics
     - +9.5 (setup func SS, sign-off); SIGNOFF OPEN on the two tool: rows
     -
     -
     -
     -
     -
   * - rc8
     - a779776
     - both
     - make signoff in a clean clone with an empty build folder, 108 minutes: s14, s15, own checks, reset check
     - layouts byte for byte rc7's; own checks as rc7: flat func setup at SS -32.8 (53 endpoints), crossing-register lag (41.0 at SS, -7.3 at FF) and the partition's cclk tree fail
     -
     -
     -
     -
     -
   * - k01
     - d1de468 on rc8's layouts
     - both
     - own checks again, flat timing with the abutted nets joined; hold report and boundary model of rc8
     - every flat clock row as rc8's first pass, 0 partly annotated drivers; the partition view within 4.8 ps of flat timing on every functional class
     -
     -
     -
     -
     -
   * - c12
     - d1de468
     - both
     - landing checks in a clean clone with an empty build folder, in an environment emptied but for PATH, 15 minutes
     - every step passes (9 of 9)
     -
     -
     -
     -
     -
   * - cp01
     - rc8's partition
     - fcu_port
     - probe of the partition's clock checks against the half-cycle paths: memory clock buffers and the copies' leaves swapped in timing sessions
     - stronger memory buffers reach 310.7 ps (300) for 6.3 ps of the copies' margin; slower copy leaves reach 40.7 ps of lag at SS for 11 ps; 750 record transfer pairs also lag by up to 46.8 ps at SS
     -
     -
     -
     -
     -
   * - p02
     - e36f06e with the two latest pattern memories' clock buffers one buffer up the tree (not committed)
     - fcu_port
     - partition built to GDS in a scratch clone, sign-off's parasitics alone, own clock check
     - cclk tree 317.4 ps at SS (315.8 in s14), the rest of the tree moved by up to 8.5 ps; lag 12.6 to 45.0 at SS, -2.3 to 39.3 at FF; not taken
     -
     -
     -
     -
     -
   * - c13
     - 164884e
     - both
     - landing checks in a clean clone with an empty build folder, in an environment emptied but for PATH, 15 minutes
     - every step passes (9 of 9)
     -
     -
     -
     -
     -
   * - c14
     - 8cc0f3f
     - both
     - landing checks in a clean clone with an empty build folder, in an environment emptied but for PATH, 13 minutes
     - every step passes (9 of 9)
     -
     -
     -
     -
     -
   * - t04
     - 976d146 (rc8's layout), sign-off 1.6d
     - fcu_top
     - sign-off's parasitics and electrical checks alone, to try the tool: rows again
     - both still fail on the 4,176 abutted nets and 4,196 abutted pins; every other electrical item passes
     -
     -
     -
     -
     -
   * - cp02
     - 976d146 on rc8's partition
     - fcu_port
     - probe: every clock cell on the crossing registers' and memories' clock paths swapped to each threshold flavour in a timing session, the lags read flat in rc8's session, and a search for a set of swaps
     - 17 flavour swaps, three larger buffers and a faster root delay cell estimated to meet the partition's clock checks; no flavour set meets flat lag at FF
     -
     -
     -
     -
     -
   * - e04
     - cp02's set on rc8's partition
     - fcu_port
     - ECO stage on the routed partition, sign-off's parasitics alone, own clock check
     - cclk tree 300.6 ps at g_part[7] (300): the moved buffer's input net routed again; lag passes
     -
     -
     -
     -
     -
   * - e05
     - e04 and clkbuf_4_0__f_cclk SLVT
     - fcu_port
     - as e04
     - cclk tree 298.7 ps; lag 41.8 ps at SS at offset[4] against g_part[2].part_addr[5]
     -
     -
     -
     -
     -
   * - e06
     - e05 and three leaves LVT
     - fcu_port
     - as e04
     - clock check passes; the record transfer gate's enable falls to +6.6 ps of setup at SS (clkbuf_leaf_35_cclk RVT)
     -
     -
     -
     -
     -
   * - e07
     - 0ff4f0a (e06 with clkbuf_leaf_35_cclk as built)
     - fcu_port
     - as e04
     - clock check passes at every corner: cclk tree 298.8 ps, lag 19.5 to 37.9 / 12.2 to 34.8 / 7.1 to 36.7 ps; setup +12.3, hold +15.9 func / +9.8 shift at FF
     -
     -
     -
     -
     -
   * - c15
     - 0ff4f0a
     - both
     - landing checks in a clean clone with an empty build folder, in an environment emptied but for PATH
     - 8 of 9: the top's flow gate fails on -4.2 ps of setup at the hclk reset hand-over's register in the top built again
     -
     -
     -
     -
     -
   * - c16
     - cab7743
     - both
     - as c15
     - every step passes (9 of 9), 863 s
     -
     -
     -
     -
     -
   * - s16
     - 0ff4f0a
     - fcu_port
     - whole sign-off in run rc9, recorded
     - +18.7 (setup func SS, sign-off), hold +9.8 (shift FF); SIGNOFF PASS
     -
     -
     -
     -
     -
   * - rc9
     - 0ff4f0a, then d5b1df5 for the top
     - both
     - make signoff in a clean clone with an empty build folder; stopped after s16 when the rebuilt top's hand-over lag read 60.2 ps at SS, the clone moved to d5b1df5, then make signoff-top, own-checks and xcheck
     - see s16, s17 and k02
     -
     -
     -
     -
     -
   * - s17
     - d5b1df5
     - fcu_top
     - whole sign-off in run rc9, recorded, with the partition views from s16's parasitics
     - +15.6 (setup func SS, sign-off), hold +4.3 (shift FF); SIGNOFF OPEN on the two tool: rows
     -
     -
     -
     -
     -
   * - k02
     - d5b1df5 on rc9's databases
     - both
     - own checks (make own-checks)
     - partition clock checks pass at every corner (cclk tree 298.8 ps); flat fails func setup at SS (-28.7 on 381 endpoints) and the crossing-register lag (41.7 at SS, -2.5 at FF); hold buffers 5.83% / 2.23%; scan whole in all 8 and 34 chains; xcheck passes
     -
     -
     -
     -
     -
   * - c17
     - d5b1df5
     - both
     - as c15
     - every step passes (9 of 9), 905 s
     -
     -
     -
     -
     -
   * - pl01
     - d5b1df5 on rc9's top
     - fcu_top
     - probe: threshold flavours and sizes on u_port2's cclk and hclk trunk paths in a timing session with s17's parasitics
     - cclk_trunk_leaf2 RVT: u_port2's pin lag 147.9 / 102.4 / 79.2 ps (153.7 / 106.7 / 81.0 as built); not built or signed off
     -
     -
     -
     -
     -
   * - c18
     - 792c22b
     - both
     - as c15
     - every step passes (9 of 9), 771 s
     -
     -
     -
     -
     -
   * - s18
     - e7cca9e
     - fcu_top
     - whole sign-off in a copy of rc9's build folder (only the top's ECO stage and finish redone), recorded
     - +15.6 (setup func SS, sign-off), hold +4.3 (shift FF); SIGNOFF OPEN on the two tool: rows
     -
     -
     -
     -
     -
   * - dc01
     - d5b1df5 on rc9's netlists
     - both
     - probe: flat timing sessions with s16's and s17's parasitics, cells swapped in the session
     - the 381 failing endpoints at SS are 376 write data copies into the pattern memories (worst -24.0), 4 transfer gate enables (-28.7) and 1 copies' gate enable (-0.1); the copies in SLVT close their 376 and keep the partition's lag inside its window; the clock gates in SLVT break it (47.4 ps)
     -
     -
     -
     -
     -
   * - rc10
     - 1a98142, f0c3ca1, then df5a32d
     - both
     - a clone with a copy of rc9's build folder: the partition's ECO stage and finish redone, the top redone from its floorplan against the new views; sign-off runs s19 to s22, own checks k03
     - see s19 to s22 and k03
     -
     -
     -
     -
     -
   * - s19
     - 1a98142
     - fcu_port
     - whole sign-off in run rc10, recorded
     - +19.0 (setup func SS, sign-off), hold +7.0 (shift FF); SIGNOFF PASS
     -
     -
     -
     -
     -
   * - pl02
     - f0c3ca1 on rc10's top
     - fcu_top
     - probe: every flavour of each partition's cclk trunk leaf against eight hclk pad cells (six hclk leaf cells at u_port1), flat, with sign-off's extraction of the rebuilt top (signoff run --only parasitics)
     - every pin lag inside its window (144.8 to 149.3 ps at SS); crossing lag 9.5 to 31.8 / 2.2 to 30.2 / -1.1 to 33.7 ps at SS / TT / FF
     -
     -
     -
     -
     -
   * - s20
     - f0c3ca1
     - fcu_top
     - whole sign-off in run rc10, recorded
     - +20.3 (setup func SS, sign-off), hold +3.5 (shift FF); SIGNOFF FAIL: gatesim (the copies' multicycle assertion fired in 11 of 22 runs, all with the second random power-up state, at 2.0 ns, before the reset had passed) and levels (the RTL file changed while the run ran)
     -
     -
     -
     -
     -
   * - k03
     - f0c3ca1 on rc10's databases
     - both
     - own checks (make own-checks)
     - partition clock checks pass (cclk tree 299.4 ps); flat fails only func setup at SS (-24.5 on 4 endpoints) and the crossing lag at FF (-1.2); hold buffers 5.83% / 1.80%; scan whole in all 8 and 34 chains
     -
     -
     -
     -
     -
   * - gs01
     - df5a32d on rc10's top
     - fcu_top
     - sign-off's gatesim alone (signoff run --only gatesim), in a folder of its own
     - 22 of 22 runs pass, with the assertion armed at the fourth falling edge
     -
     -
     -
     -
     -
   * - m05
     - df5a32d, with the copies' gate on capture
     - fcu_port
     - sign-off's bench alone on a broken copy
     - 0 of 11 runs pass, each stopped by data_copy_multicycle in u_port0
     -
     -
     -
     -
     -
   * - s21
     - df5a32d
     - fcu_port
     - whole sign-off in run rc10, recorded
     - +19.0 (setup func SS, sign-off), hold +7.0 (shift FF); SIGNOFF PASS
     -
     -
     -
     -
     -
   * - s22
     - df5a32d
     - fcu_top
     - whole sign-off in run rc10, recorded, with the partition views from s21's parasitics
     - +20.3 (setup func SS, sign-off), hold +3.5 (shift FF); SIGNOFF OPEN on the two tool: rows; gatesim 22 of 22
     -
     -
     -
     -
     -
   * - c19
     - df5a32d
     - both
     - landing checks in a clean clone with an empty build folder, in an environment emptied but for PATH
     - every step passes (9 of 9), 941 s; the DEF, netlists and routed top database equal rc10's byte for byte
     -
     -
     -
     -
     -
   * - lk01
     - the landed checkout
     - both
     - sign-off's lock check alone, each level into a folder of its own
     - pass at both levels
     -
     -
     -
     -
     -
   * - c20
     - 01fb05b
     - both
     - as c19
     - every step passes (9 of 9), 781 s
     -
     -
     -
     -
     -
   * - f01
     - db4bc5e
     - fcu_top
     - sign-off's function checks (lock, design, bench, coverage, mutants) at four threads, in a folder of its own
     - passes: bench 20 of 20 items, lines and branches 100%, mutants 27 of 30 and 18 of 20; new survivor 108 (map_done_next inverted as map_row's load condition), which cannot show at the ports
     -
     -
     -
     -
     -
   * - f02
     - db4bc5e
     - fcu_port
     - as f01
     - fails on the whole mutant draw, 25 of 30 against 26: mutant 3, set aside in s21, now survives; 16 of 20 in control logic, bench 17 of 17 items, lines and branches 100%
     -
     -
     -
     -
     -
   * - x01
     - db4bc5e
     - fcu_top
     - four-state reset check (make xcheck)
     - passes
     -
     -
     -
     -
     -
   * - m06a
     - db4bc5e, with transfer_enable from map_done (one cycle late)
     - fcu_top
     - sign-off's bench alone on a broken copy
     - 0 of 11 runs pass; log records that match no failing flit or hold another flit's map
     -
     -
     -
     -
     -
   * - m06b
     - db4bc5e, with load_data from a rising-edge copy of capture (one cycle late)
     - fcu_top
     - as m06a
     - 0 of 11 runs pass; pattern rows written with the previous part, so clean flits fail
     -
     -
     -
     -
     -
   * - m06c
     - db4bc5e, with transfer_enable from the last beat's read (one cycle early)
     - fcu_top
     - as m06a
     - 0 of 11 runs pass; log records with the previous flit's last segment, sequence and row
     -
     -
     -
     -
     -
   * - m06d
     - db4bc5e, with load_data from capture's next state (one cycle early)
     - fcu_top
     - as m06a
     - 0 of 11 runs pass, each stopped by data_copy_multicycle in u_port0
     -
     -
     -
     -
     -
   * - m06e
     - db4bc5e, with f01's mutant 108 by hand
     - fcu_top
     - sign-off's bench alone on a changed copy
     - 11 of 11 runs pass
     -
     -
     -
     -
     -
   * - m06f
     - db4bc5e, with f02's mutant 3 by hand
     - fcu_top
     - as m06e
     - 11 of 11 runs pass
     -
     -
     -
     -
     -
   * - hc01
     - rc10's layouts
     - both
     - probe: every half-cycle setup class of the partition at SS in func, flat and alone
     - 32 classes, 11 under +20 ps flat; only map_done into the transfer gate's enable fails (-24.5 ps); rising-to-falling cclk loses 39 ps flat, falling cclk into hclk 96 ps
     -
     -
     -
     -
     -
   * - fl01
     - d714e67 on rc10's layouts
     - flat
     - the flat checks with the annotation judged
     - 19,678 unannotated drivers, none on a wired net; timing as k03
     -
     -
     -
     -
     -
   * - fl02
     - d714e67 on rc10's layouts
     - flat
     - the flat check with u_port2's SPEF left out
     - fails: 45,107 unannotated drivers on wired nets, all in u_port2
     -
     -
     -
     -
     -
   * - rx01
     - rc10's layouts
     - both
     - probe: the layout tool's extraction against sign-off's
     - +5.66% capacitance in the partition, +10.1% at the top; OpenROAD's extraction gives sign-off's SPEF exactly
     -
     -
     -
     -
     -
   * - pw01
     - db4bc5e's bench on rc10's layouts
     - both
     - sign-off's power and IR checks in the line-rate window
     - partition 220.5 mW, IR 1.11%; top 775.7 mW (partitions at s21's 190 mW), IR 0.43%
     -
     -
     -
     -
     -
   * - pw03
     - as pw01
     - fcu_top
     - as pw01, the partitions at pw01's 220.5 mW
     - 897.7 mW for the unit, IR 0.43%
     -
     -
     -
     -
     -
   * - q01
     - c4460a1 on rc10's routed partition
     - fcu_port
     - the ECO stage by query
     - tree 298.2 ps, lag 16.8 to 38.0 / 14.6 to 31.3 / 6.7 to 34.6 ps, every target met
     -
     -
     -
     -
     -
   * - q02
     - c4460a1 on rc10's routed top
     - fcu_top
     - as q01
     - pin lags in their windows, flat lag 9.1 to 32.2 / 3.0 to 29.3 / -3.3 to 32.4 ps (FF open)
     -
     -
     -
     -
     -
   * - q03
     - c4460a1 on b01's routed partition
     - fcu_port
     - as q01
     - fails: tree 327.0 ps, least lag -2.4 / -0.7 / -1.0 ps
     -
     -
     -
     -
     -
   * - b01
     - db4bc5e
     - both
     - the new RTL to GDS without the partition's ECO, flat checks
     - tree 333.5 ps, partition lag -8.2 to 9.6 ps at SS; flat func setup at SS -36.1 ps (cclk) and -20.0 ps (hclk)
     -
     -
     -
     -
     -
   * - tx1
     - 2b08e19, three root delay cells
     - fcu_port
     - tree and route, ECO stage
     - tree 315.4 ps and lag 10.6 to 32.9 ps before the ECO, no router violation; the ECO misses the tree by 0.7 ps
     -
     -
     -
     -
     -
   * - tx2
     - 2b08e19, CTS_BUF_LIST of BUFx6f, BUFx10, BUFx12f
     - fcu_port
     - as tx1
     - the ECO meets every target, but the route leaves 67 violations on M5 and M6 near x = 160 um
     -
     -
     -
     -
     -
   * - tx3
     - tx1 and tx2 together
     - fcu_port
     - as tx1
     - 70 router violations, the ECO misses the most lag at FF by 0.1 ps
     -
     -
     -
     -
     -
   * - tx4
     - tx1 with the ECO roles of 5159bef
     - both
     - partition ECO, top, top ECO, flat checks
     - partition tree 296.6 ps, lag 17.3 to 36.0 / 12.6 to 29.2 / 8.9 to 28.9 ps; top hand-over lag +33.4 / +13.4 / +2.4 ps; flat func setup at SS -11.1 ps on 27 endpoints (fail map into transfer_data) and -0.1 ps (hclk)
     -
     -
     -
     -
     -
   * - tx4b
     - tx4 with SLVT fail-map and transfer registers
     - fcu_port
     - partition ECO
     - fails: shift hold at FF 3.5 ps at a segment's scan input (keeps 5)
     -
     -
     -
     -
     -
   * - tx4c
     - tx4 with LVT fail-map and transfer registers
     - both
     - partition ECO, flat check on tx4's top
     - cclk flat setup at SS +4.8 ps; hclk -20.6 ps on 10 endpoints (transfer_failing into the FIFO count)
     -
     -
     -
     -
     -
   * - tx4d
     - tx4c with SLVT transfer registers
     - both
     - as tx4c
     - flat func setup at SS: cclk +4.8 ps, hclk -3.3 ps on 2 endpoints (transfer_failing into count[1], core_rst_fall into part_valid, both in u_port1); every other clock, mode and corner passes
     -
     -
     -
     -
     -
   * - f03
     - 8bc7f05's bench on db4bc5e's RTL
     - fcu_port
     - bench, coverage and mutants with the test-mode run
     - 26 of 30 and 16 of 20; mutant 18 caught by test_clocks
     -
     -
     -
     -
     -
   * - m07
     - a copy with the rxclk multiplexer's select stuck at 0
     - fcu_top
     - the test-mode run
     - fails: no ACK on any port in test mode, FLITS reads 0
     -
     -
     -
     -
     -
   * - f05
     - 8bc7f05
     - both
     - sign-off's design, bench, coverage and mutant checks
     - pass: top 28 of 30 and 18 of 20, partition 26 of 30 and 16 of 20, all runs 34.9 s
     -
     -
     -
     -
     -
   * - gs02
     - 8bc7f05's bench on tx4's netlists
     - both
     - sign-off's gate-level simulation
     - the test-mode run passes on both netlists at every start state
     -
     -
     -
     -
     -
   * - hc02
     - d70b789 on rc11's layouts
     - both
     - probe: the half-cycle classes of hc01 again
     - every class passes flat at SS; six under +20 ps, the least transfer_failing into the FIFO count at +4.6 ps; the enable registers' own paths +58.2 ps and more
     -
     -
     -
     -
     -
   * - rc11
     - bc1394a, top ECO roles of d70b789
     - both
     - release 1.5 from an empty build folder in a clean clone beside the locked limits
     - partition SIGNOFF PASS (s23); the top's ECO stage stopped twice, then s24 SIGNOFF OPEN; own checks k04 and x02 ran beside s24; not one uninterrupted make signoff
     -
     -
     -
     -
     -
   * - s23
     - bc1394a
     - fcu_port
     - sign-off, whole run (rc11)
     - SIGNOFF PASS: setup +15.0 ps (func SS), hold +10.1 ps (shift FF), 221.5 mW and IR 1.11% at line rate, slew 29.9 ps, mutants 26 of 30 and 16 of 20, gate-level simulation 24 of 24
     -
     -
     -
     -
     -
   * - s24
     - d70b789
     - fcu_top
     - sign-off, whole run (rc11), after a first attempt that stopped when the disk filled
     - SIGNOFF OPEN: setup +0.9 ps (func SS), hold +3.7 ps (shift FF), 901.9 mW and IR 0.42% at line rate, slew 44.6 ps, mutants 28 of 30, 18 of 20, gate-level simulation 24 of 24
     -
     -
     -
     -
     -
   * - k04
     - d70b789 on rc11's layouts
     - both
     - own checks
     - flat lag +2.1 to 30.7 / +0.2 to 22.7 / -5.0 to 25.0 ps (FF open); flat setup misses one func path delay at SS by 0.2 ps, every cclk and hclk path passes; hold buffers 5.91% and 1.98%
     -
     -
     -
     -
     -
   * - x02
     - d70b789 on rc11's RTL
     - fcu_top
     - four-state reset check
     - passes
     -
     -
     -
     -
     -
   * - c21
     - bc1394a
     - both
     - landing checks in a clean clone
     - 8 of 9: the top flow stopped in its ECO stage on u_port3's pin lag at FF (68.9 ps against 70), as rc11's first top ECO stage did
     -
     -
     -
     -
     -
   * - c22
     - d70b789
     - both
     - landing checks in a clean clone
     - 9 of 9 in 1,683 s (beside the release run's sign-off)
     -
     -
     -
     -
     -
   * - sp01
     - d70b789
     - fcu_top
     - probe of rc11's layouts: flat timing from the scan inputs, func setup at SS and shift hold at SS, TT and FF
     - func SS: -0.2 ps at u_port3's beat[803] from scan_in[31], next +156.8 ps; shift hold from the scan inputs +135.9 ps or more at FF
     -
     -
     -
     -
     -
   * - sp02
     - 7049022
     - fcu_top
     - top ECO stage on rc11's routed top, with the scan input buffers (185 BUFx2 to BUFx4f) and the early tap's pads
     - flat scan-input bound +306.6 ps at SS (was -0.2); setup at SS +15.1 ps (was +1.1); hold FF func +15.4, shift +3.6 ps unchanged; every target met or open. A first try without the early tap's pads stopped on the setup guard (+1.0 against +1.1 ps)
     -
     -
     -
     - 0
     -
   * - rc12a
     - 7049022
     - both
     - release run: make signoff in a clean clone with an empty build folder
     - stopped: the first make found no rule for the partition's final netlist, which the top's ECO stage reads; both layouts were built, the partition's sign-off never ran
     -
     -
     -
     -
     -
   * - rc12
     - b6efc02
     - both
     - release 1.5: one make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record in a clean clone with an empty build folder, beside the locked limits
     - 111.3 minutes; partition SIGNOFF PASS (s25), top SIGNOFF OPEN on its two tool: rows (s26), own checks k05 fail only on the flat lag at FF, x03 passes; make status 2
     -
     -
     -
     -
     -
   * - s25
     - b6efc02
     - fcu_port
     - sign-off, whole run (rc12)
     - SIGNOFF PASS: setup +15.0 ps (func SS), hold +10.1 ps (shift FF), 221.5 mW and IR 1.11% at line rate, slew 29.9 ps, mutants 26 of 30 and 16 of 20, gate-level simulation 24 of 24, bench 44 s
     -
     -
     -
     -
     -
   * - s26
     - b6efc02
     - fcu_top
     - sign-off, whole run (rc12)
     - SIGNOFF OPEN on the two tool: rows: setup +14.9 ps (func SS), hold +3.6 ps (shift FF), 901.9 mW and IR 0.42% at line rate, slew 44.6 ps, mutants 28 of 30 and 18 of 20, gate-level simulation 24 of 24, DRC 3,258 s
     -
     -
     -
     -
     -
   * - k05
     - b6efc02 on rc12's layouts
     - both
     - own checks
     - flat timing passes every clock, mode and corner (cclk +11.7, hclk +3.9 ps setup at SS); flat lag +1.3 to 30.6 / +0.2 to 22.0 / -5.0 to 24.4 ps (FF fails, pending); cclk skew across the hierarchy 118.5 ps; hold buffers 5.91% and 2.00%
     -
     -
     -
     -
     -
   * - x03
     - b6efc02
     - fcu_top
     - four-state reset check
     - passes
     -
     -
     -
     -
     -
   * - c23
     - 7049022
     - both
     - landing checks in a clean clone
     - 9 of 9 in 1,696 s (beside rc12a and rc12)
     -
     -
     -
     -
     -
   * - c24
     - b6efc02
     - both
     - landing checks in a clean clone, with the release-plan step
     - 10 of 10 in 1,206 s
     -
     -
     -
     -
     -
   * - eq01
     - 6f76f75 on rc13's layouts
     - both
     - equivalence of the finish's netlists, and of two damaged copies of the partition's
     - both levels EQUIVALENT (14 s, 7 s); an output buffer made an inverter NOT-EQUIVALENT (32 s); a hold buffer made an inverter INCONCLUSIVE after 1,249 s; the step fails on both damaged copies
     -
     -
     -
     -
     -
   * - rp01
     - 0613d7a
     - fcu_port
     - sign-off probe before the bench test
     - SIGNOFF PASS, the figures of s27; not a sign-off of the release
     -
     -
     -
     -
     -
   * - rp02
     - 0613d7a on rp01's views
     - fcu_top
     - sign-off probe before the bench test
     - open only on the two tool: rows, and record failed on the wire length (610,398 um against rc12's 664,050 um); not a sign-off of the release
     -
     -
     -
     -
     -
   * - rc13
     - b75ee85
     - both
     - release 1.6: make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record on layouts built at 5d5d93c (partition) and 5f9e466 (top), whose files equal b75ee85's
     - 125.7 minutes; partition SIGNOFF PASS (s27), top SIGNOFF OPEN on its two tool: rows (s28), own checks k06 fail only on the flat lag at FF, x04 passes; make status 2
     -
     -
     -
     -
     -
   * - s27
     - b75ee85
     - fcu_port
     - sign-off, whole run (rc13)
     - SIGNOFF PASS: setup +15.0 ps (func SS), hold +10.1 ps (shift FF), 221.5 mW and IR 1.11% at line rate, slew 29.9 ps, mutants 26 of 30 and 16 of 20, gate-level simulation 24 of 24, bench 47.5 s
     -
     -
     -
     -
     -
   * - s28
     - b75ee85
     - fcu_top
     - sign-off, whole run (rc13)
     - SIGNOFF OPEN on the two tool: rows: setup +17.7 ps (func SS), hold +3.2 ps (shift FF), 901.9 mW and IR 0.47% at line rate, slew 46.2 ps, mutants 28 of 30 and 18 of 20, gate-level simulation 24 of 24, DRC 3,810 s
     -
     -
     -
     -
     -
   * - k06
     - b75ee85 on rc13's layouts
     - both
     - own checks
     - flat timing passes every clock, mode and corner (cclk +12.7, hclk +7.5 ps setup at SS); flat lag +4.9 to 31.4 / +0.5 to 25.8 / -5.1 to 27.8 ps (FF fails, pending); cclk skew across the hierarchy 115.1 ps; hold buffers 5.91% and 1.82%
     -
     -
     -
     -
     -
   * - x04
     - b75ee85
     - fcu_top
     - four-state reset check
     - passes
     -
     -
     -
     -
     -
   * - c25
     - b75ee85
     - both
     - landing checks in a clean clone
     - 10 of 10 in 1,946 s (beside rc13); equivalence proves both final.v
     -
     -
     -
     -
     -
   * - c26
     - c2f28e1
     - both
     - landing checks in a clean clone, at the release's documents
     - 10 of 10 in 1,896 s
     -
     -
     -
     -
     -
   * - pa1
     - 5b0c212 on rc13's final top
     - fcu_top
     - clock arrivals along each partition's trunk branch with s28's parasitics, SS, TT and FF
     - from the split inverter to the leaf's output, u_port1's branch (long wire, RVT leaf) takes 57.6 ps at FF and 64.6 at SS; at u_port3 the BUFx3 RVT pad takes 42.5 and 65.3 ps; cell delay makes the pin lag grow more from FF to SS than the windows do
     -
     -
     -
     -
     -
   * - e1
     - f5b8be2 (flow/eco.tcl) on rc13's routed top
     - fcu_top
     - ECO stage alone, open targets' shortfall counted
     - flat lag at FF -0.7 ps (rc13 -5.1), u_port3 pin lag at FF 71.7 ps (window 70 to 89), every firm target met; taken, and repeated exactly by rc14
     -
     -
     -
     -
     -
   * - e3
     - as e1, three passes and 400 annealing trials
     - fcu_top
     - ECO stage alone, started beside a failed start (e2) in the same folder
     - -0.5 ps at FF, but it read the routed database's setup at +20.0 ps, not +4.1 ps; not reproduced (e4)
     -
     -
     -
     -
     -
   * - e4
     - as e3
     - fcu_top
     - ECO stage alone
     - -0.7 ps at FF, the same end as e1; settings kept
     -
     -
     -
     -
     -
   * - e5
     - as e4, trunk split inverters as further roles
     - fcu_top
     - ECO stage alone
     - -4.1 ps at FF, u_port3 pin lag 69.6 ps; not taken
     -
     -
     -
     -
     -
   * - e6
     - as e1, the pin lag's low end at FF firm
     - fcu_top
     - ECO stage alone
     - stopped where it started (68.7 ps, flat -5.1 ps); stopped in round 3; target kept open
     -
     -
     -
     -
     -
   * - rc14
     - f5b8be2
     - both
     - release 1.7: make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record in a copy of rc13's build folder
     - 145.4 minutes; both ECO stages and what follows redone, the partition byte for byte; partition SIGNOFF PASS (s29), top SIGNOFF OPEN on its two tool: rows (s30), own checks k07 fail only on the flat lag at FF, x05 passes; make status 2
     -
     -
     -
     -
     -
   * - s29
     - f5b8be2
     - fcu_port
     - sign-off, whole run (rc14)
     - SIGNOFF PASS: setup +15.0 ps (func SS), hold +10.1 ps (shift FF), 221.5 mW and IR 1.11% at line rate, slew 29.9 ps, mutants 26 of 30 and 16 of 20, gate-level simulation 24 of 24, bench 58.4 s
     -
     -
     -
     -
     -
   * - s30
     - f5b8be2
     - fcu_top
     - sign-off, whole run (rc14)
     - SIGNOFF OPEN on the two tool: rows: setup +11.5 ps (func SS), hold +3.3 ps (shift FF), 901.9 mW and IR 0.47% at line rate, slew 46.2 ps, mutants 28 of 30 and 18 of 20, gate-level simulation 24 of 24, bench 54.7 s, DRC 4,271 s, wire length 610,346 um
     -
     -
     -
     -
     -
   * - k07
     - f5b8be2 on rc14's layouts
     - both
     - own checks
     - flat timing passes every clock, mode and corner (cclk +9.9, hclk +6.8 ps setup at SS); flat lag +4.1 to 36.3 / +3.5 to 25.0 / -0.7 to 27.1 ps (FF fails, pending); pin lags 134.6 to 145.2 / 98.0 to 101.6 / 71.7 to 81.5 ps; cclk skew across the hierarchy 109.3 ps; partition figures equal k06's
     -
     -
     -
     -
     -
   * - x05
     - f5b8be2
     - fcu_top
     - four-state reset check
     - passes
     -
     -
     -
     -
     -
   * - c27
     - f5b8be2
     - both
     - landing checks in a clean clone
     - 10 of 10 in 2,074 s; equivalence proves both final.v
     -
     -
     -
     -
     -
   * - c28
     - 3db0e74
     - both
     - landing checks in a clean clone, at the release's documents
     - 10 of 10 in 1,892 s
     -
     -
     -
     -
     -

Run c02 (commit ``3ce9b76``) repeated the landing checks in a clean
clone in 30 minutes: every step passed but the partition's mutant draw, which
caught 24 of 30 against a bar of 26 and is now listed in ``signoff/pending``.
The top's mutant draw passed, and the bench passed all eleven runs at both
levels.

A trial of the top on views of the routed partition (r03, commit
``15008f7``) reached GDS with hclk at -247.3 ps setup and -11.4 ps hold, and
was not taken.

Records: ``r01_first_full_flow.rst``, ``s01_partition_signoff.rst``,
``r02_closure.rst``, ``c01_clean_build.rst``, ``r03_routed_views.rst``,
``r04_top_clock_root.rst``, ``s02_partition_signoff.rst``,
``s03_top_signoff.rst``, ``s04_partition_signoff.rst``,
``s05_top_signoff.rst``, ``m02_mutant_tests.rst``, ``r06_top_clock_trunks.rst``, ``g01_top_grid.rst``, ``s06_partition_signoff.rst``,
``s07_top_signoff.rst``, ``m04_data_copy_multicycle.rst``,
``rc5_release_candidate.rst``, ``h01_half_cycle_class.rst`` (h01, h02),
``e01_eco_stage.rst`` (l01, e01 to e03, t02),
``rc7_release_candidate.rst`` (rc6, rc7),
``sv01_signoff_views.rst`` (t03, sv01, vw01, fs01),
``rc8_release_candidate.rst`` (rc8, k01, c11, c12),
``cp01_partition_clock_probe.rst`` (cp01, p02),
``cp02_partition_clock_eco.rst`` (cp02, e04 to e07, t04, rc9, s16, s17, k02, pl01, c15 to c18),
``rc10_copies_and_leaves.rst`` (s18, dc01, rc10, s19 to s22, pl02, k03, gs01, m05, c19, c20, lk01),
``m06_enable_registers.rst`` (f01, f02, x01, m06a to m06f, f03, f05, m07),
``rx01_extraction.rst``,
``rc11_release.rst`` (hc01, hc02, b01, tx1 to tx4d, q01 to q03, pw01, pw03, fl01, fl02, gs02, rc11, s23, s24, k04, x02, c21, c22),
``rc12_release.rst`` (sp01, sp02, rc12a, rc12, s25, s26, k05, x03, c23, c24),
``rc13_release.rst`` (eq01, rp01, rp02, rc13, s27, s28, k06, x04, c25, c26),
``rc14_release.rst`` (pa1, e1 to e6, rc14, s29, s30, k07, x05, c27, c28).

Routed figures of runs before r04 came from stage reports in which the timer
saw no wires (r04's record says why). Sign-off figures (s01 onwards) were
always extracted.
