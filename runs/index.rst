Runs
====

Every run that decided something. Times are UTC on 2026-12-22, and from P9
on 2026-12-23. The runs
before the first RTL commit (9e17632) were made on the working tree while
the RTL changed between them. Placement figures are at the SS corner with 5%
derate on cells and nets, 10% on the register files, ideal clocks,
estimated placement parasitics. Runs P1 to P6 had repair_design but no
timing repair; P7 and P8 add buffer removal, input buffering and
repair_timing (LVT and RVT, then one SLVT round).
Overflow counts come from global routing and DRC counts from the detailed
router. Runs T1 to T3 ran on copies of the top with stand-in partition views
(placement-stage timing models with a 5 fF clock pin and no insertion delay).

.. list-table::
   :header-rows: 1
   :widths: 6 14 22 10 12 8 10 8 10

   * - Run
     - Level
     - Stage reached, what changed
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - S1
     - rob_cluster
     - Synthesis, ENTRIES 128 and 96 (R01)
     -
     -
     -
     -
     -
     - 4,065 and 3,446
   * - P1
     - rob_cluster
     - Global placement, 19:39, ENTRIES 128, flush compare in one cycle
     - -809.6
     - -208,673
     - 56.8
     - not routed
     - not routed
     - 4,717
   * - P2
     - rob_cluster
     - Global placement, 20:12, search moved a cycle later (R02)
     - -821.9
     - -229,220
     - -7.1
     - not routed
     - not routed
     -
   * - P3
     - rob_cluster
     - Global placement, 20:42, kill bits registered in the request cycle
     - -319.5
     - -182,620
     - -7.1
     - not routed
     - not routed
     -
   * - P5
     - rob_cluster
     - Global placement, 21:45, ENTRIES 96, flush registered at the pins
     - -222.8
     - -123,747
     - -7.1
     - not routed
     - not routed
     - 3,452
   * - P6
     - rob_top
     - Global placement, 21:3x, partition from its P5-era abstract
     - -305.6
     - -10,249
     - 1.5
     - not routed
     - not routed
     - 4,285

   * - P7
     - rob_cluster
     - Placement with timing repair, 23:40, RTL of commit 255bf2f
     - -122.1
     - -62,617
     - 17.7
     - not routed
     - not routed
     - 3,553
   * - P8
     - rob_top
     - Placement with timing repair, partition views from P7
     - -42.5
     - -225
     - 8.1
     - not routed
     - not routed
     - 4,053
   * - P9
     - rob_cluster
     - Placement with timing repair, 01:33, ret_heads with the decode in kit
       cells, input delay 870 ps (R05)
     - -25.4
     - -505
     - 17.7
     - not routed
     - not routed
     - 3,461
   * - P10
     - rob_top
     - Placement with timing repair, 01:49, partition views from P9 (R05)
     - -46.2
     - -325
     - 7.4
     - not routed
     - not routed
     - 4,071
   * - P11
     - rob_cluster
     - Placement with timing repair, 02:17, decode copied for each half of
       the heads, input delay 905 ps from P10's arrival (R05)
     - -38.9
     - -2,766
     - 17.7
     - not routed
     - not routed
     - 3,477
   * - P12
     - rob_top
     - Placement with timing repair, 02:42, partition views from P11 (R05)
     - -23.0
     - -129
     - 7.9
     - not routed
     - not routed
     - 4,058

   * - P13
     - rob_cluster
     - Placement with timing repair and scan stitched after global placement,
       04:50, RTL of commit 3677acf, input delay 905 ps (R06)
     - -38.7
     - -3,864
     - 17.7
     - not routed
     - not routed
     - 3,431
   * - C1
     - rob_cluster
     - Clock tree, hold and setup repair on P13, 04:57, estimated parasitics
       (R06)
     - -70.8
     - -11,137
     - 9.5 (FF)
     - not routed
     - not routed
     -
   * - R1
     - rob_cluster
     - Global and detailed route on C1, 05:05 to 05:58, extracted
       parasitics (R06)
     - -78.5
     - -11,826
     - 5.4 (FF)
     - 0
     - 2
     -
   * - R2
     - rob_cluster
     - Clock tree with the bank hook fixed, global and detailed route,
       06:20 to 07:35, extracted parasitics (R06); TT +10.4, FF +54.2
     - -74.6
     - -11,382
     - 4.0 (FF)
     - 0
     - 0
     -
   * - T1
     - rob_top
     - Global route on a copy, stand-in partition views, first floorplan
       (R06)
     - -548.4
     - -106,168
     - -7.1 (FF)
     - 4,940
     - not routed
     -
   * - T2
     - rob_top
     - Placement and global-route probe on a copy, column 78 um, strip
       17.4 um, north pins spread (R06)
     - -454.4
     - -204,600
     - 2.7 (FF)
     - 183
     - not routed
     -
   * - T3
     - rob_top
     - Clock tree with delay-cell hold repair, then global route, on a copy
       (R06)
     - -456.5
     - -132,300
     - met
     - about 440
     - not routed
     -

   * - T4
     - rob_top
     - Placement, clock tree with delay-cell hold repair and global route on
       a copy, frozen RTL, PC upper row on the M4 pitch (R06); placement
       -11.5 ps, clock tree -48.3 ps
     - -341.1
     - -134,900
     - -0.9 (FF)
     - 532
     - not routed
     -
   * - V1
     - rob_cluster
     - Threshold-swap probe on a copy of R2 (``repair_timing -sequence
       vt_swap``, footprints and wires kept), 922 SLVT cells, 3.7% (R07)
     - -40.4
     - -3,586
     - 4.0 (FF)
     - 0
     - 0
     -
   * - T5
     - rob_top
     - ``make top`` with R2's views, 08:26 to 09:58: placement -2.7 ps,
       clock tree -60.6 ps, global route overflow at the north-east corner
       of the column; detailed route's first iteration 47 min and 73,166
       markers, stopped (R07)
     - -1,067.5
     - -505,734
     - -5.5 (FF)
     - 2,321
     - 73,166
     -
   * - T6
     - rob_top
     - As T5 with the ``cmap_*`` pins at the column's middle and the north
       pins within 10 um of it, 10:12 to 11:42: placement -5.7 ps; detailed
       route's first iteration 35 min, 76,610 markers, second iteration
       stopped at 60% with 68,186 (R07)
     - -842.2
     - -535,825
     - -49.6 (FF)
     - 2,188
     - 76,610
     -
   * - T7
     - rob_top
     - Trial on a copy: T6 with the committed map's flops held in the
       column's south part during global placement; clock tree -226.5 ps,
       FF hold -59.7 ps; stopped after global route, not adopted (R07)
     - -808.3
     - -326,839
     - -216.2 (SS)
     - 2,034
     - not routed
     -
   * - T8
     - rob_top
     - ``make top`` at commit 0c50140 (T6's placement and tree, detailed
       router one iteration), 11:43 to 14:40, extracted parasitics; FF setup
       -140.0 ps; final.odb and final.gds written (R07)
     - -721.5
     - -523,213
     - -5.0 (FF)
     - 2,188
     - 33,428
     -
   * - E1
     - rob_top
     - Global route on a copy of T8's inputs, column 92 um and pin strip
       21 um, 4 threads, 16:20 to 16:55 (R08)
     - -196.8
     - -20,226
     - -21.1 (FF, before repair)
     - 3
     - not routed
     -
   * - E2
     - rob_top
     - As E1 with placement density 0.45, 3 threads (R08)
     - -232.2
     - -30,722
     - -17.5 (FF, before repair)
     - 42
     - not routed
     -
   * - T9
     - rob_top
     - ``make top`` at commit 4ad550f (E1's floorplan, side rows, tie cells
       split, full detailed routing), from 17:05; global route at 17:36
       (R08)
     - -210.6
     - -20,784
     - 0.0 (FF after repair)
     - 54
     - 48,693 after the first pass; ended twice by the out-of-memory killer, restarted at 20:30
     -
   * - R3
     - rob_cluster
     - ``make cluster`` at commit f299d63 (assertions armed at the first reset,
       a new netlist), 2026-12-23 22:28 to 23:06, extracted parasitics (R10);
       TT +15.7, FF +60.4
     - -71.5
     - -10,442
     - 6.1 (FF)
     - 0
     - 0
     - 3,433 (placed)
   * - X1
     - rob_cluster
     - ``make eco-cluster`` on R3's routed database, 6 threads, threshold swaps
       and sizing (R10); not in the partition's chain
     - -37.7
     - -2,690
     - 8.1 (FF)
     - 0
     - 0
     -
   * - R4
     - rob_cluster
     - ``make cluster`` at commit 4b99ff4: the timing ECO in the chain on R3's
       routed database, scan_out[0] buffered, 2026-12-24 03:25 (R10); TT
       +29.4, FF +60.3
     - -35.0
     - -2,585
     - 8.1 (FF)
     - 0
     - 0
     -
   * - E3
     - rob_top
     - Trial of the committed top flow on views from R3's unrouted tree, 4
       threads, to global route (R10)
     - -186.2
     - -7,235
     - -1.1 (FF, before repair)
     - 0
     - not routed
     -
   * - T10
     - rob_top
     - ``make top`` at commit c18b70a on R3's views: padding, slew repair
       after the tree and at global route, shift-mode hold stage; global
       route 2026-12-24 00:23 (R10)
     - -276.1
     - -152,170
     - 0.0 (FF after repair)
     - 102
     - 54,124 after the first pass, 1,366 after the fourteenth; stopped in the fifteenth pass
     -
   * - E4
     - rob_top
     - Two detailed-router passes on T10's saved global routes with R4's
       abstract, for a marker file with locations (R11)
     -
     -
     -
     -
     - 52,885 after the first pass, 29,574 after the second (9,331 M3 shorts and spacing under the M5 straps)
     -
   * - T11
     - rob_top
     - ``make top`` at commit 00e9015 on R4's views: M5 straps of 0.12 um
       on a 2.16 um pitch, placement density 0.4; global route 2026-12-24
       05:32 (R11)
     - -122.4
     - -24,608
     - 0.0 (FF +7.7 after repair)
     - 7
     - 39,023 after the first pass, 2,061 after the fourth, 2 from pass 41 on; still routing at the end of the session
     - 4,484 (placed)
   * - T12
     - rob_top
     - ``make top`` at commit 27fa327 on R4's views, the router stopped at
       thirty passes; detailed route ended 2026-12-24 12:35 (R12)
     - -122.4
     - -24,608
     - 0.0 (FF after repair)
     - 7
     - 39,023 after the first pass, 4 after the thirtieth; 6 after a 47-minute tear-up round; stopped in the second round
     -
   * - E5
     - rob_top
     - Setup repair on T11's global routes, as an ECO would run it (R12)
     - -74.8
     - -564
     -
     - 7
     -
     -
   * - T13
     - rob_top
     - ``make top`` at commit 675f654: setup repair at global route, no
       tear-up rounds; global route 2026-12-24 13:50, routed and extracted
       15:55, GDS 15:57; sign-off OPEN, 24 passed, 17:21 (R12)
     - -303.7 (-180.4 at global route)
     - -15,814
     - +6.9 (FF)
     - 7
     - 40,038 after the first pass, 1 after the thirtieth
     -
   * - E6
     - rob_top
     - Timing ECO trial on a copy of T13's routed database (R12); ended by
       the out-of-memory killer in its router's first pass
     - -17.0 (estimate before rerouting)
     - -67
     - +9.0 (FF)
     -
     - not reached
     -
   * - T14
     - rob_top
     - ``make top`` at commit 4b8334c: the new ECO stage on T13's routed
       database, with a slew repair; stopped at 19:30 above its marker limit
       before writing a database (R13)
     - -17.0 (estimate before rerouting)
     - -67
     - +9.0 (FF)
     -
     - 13,290 after the first pass, 11 after the last
     -
   * - T15
     - rob_top
     - ``make top`` at commit 5fc41f6: the ECO stage without the slew
       repair; routed and extracted about 21:00, GDS 21:01; sign-off OPEN,
       24 passed, 22:25 (R13)
     - -166.6 (-64.4 before rerouting)
     - -2,509
     - +9.0 (FF)
     -
     - 8,154 after the first pass, 1 after the last
     -
   * - R5, T16
     - both
     - ``make signoff`` at commit 538c065 from a clean checkout and an
       empty build folder, 2026-12-24 23:24 to 2026-12-25 04:43: the
       partition is R4 and the top T15, byte for byte (R14)
     - -35.0 and -166.6
     - -2,585 and -2,509
     - +9.0 (top, FF)
     -
     - 0 and 1 left
     -
   * - R6
     - rob_cluster
     - ``make cluster`` at commit 14e3f37, 05:37 to 06:21 on 2026-12-25:
       48 fF on every head_entry bit, SLVT budget; sign-off FAIL (slew, IR,
       record), slack open (R15)
     - -48.0
     - -6,039
     - +8.2 (FF)
     -
     - 0
     -
   * - E10, E11
     - rob_top
     - ``make route-top`` on R4's views at 4 threads, stopped before
       detailed routing: wires cut at 100 um (E10) and not (E11) (R15)
     - -604.9 and -4.3 at global route
     -
     -
     - 247 and 0
     - not routed
     -
   * - R8
     - rob_cluster
     - ``make cluster THREADS=6`` at commit 024ef1a: head loads a port,
       slew repair at global route, 0.216 um M5 straps; stopped in its
       tear-up rounds (R15)
     - -102.8 at global route
     - -16,166
     -
     -
     - 4, then 9 and 14
     -
   * - R9
     - rob_cluster
     - ``make cluster THREADS=6`` at commit eca72fe, 08:26 to 09:57: as R8
       with 0.12 um straps; sign-off FAIL (IR 0.427%), slack open (R15)
     - -49.2 (-48.5 before rerouting)
     - -5,331
     - +5.0 (FF)
     -
     - 2 after routing, 0 after the ECO
     -
   * - T17
     - rob_top
     - ``make top`` on R6's views: routing stage at 535bf59, 08:08 to
       09:28, ECO stage (one round) at e92e166, 09:40 to 10:26 (R15)
     - -16.2 (-105.3 routed, +0.2 estimated)
     - -122.5
     - +3.4 (FF)
     - 0
     - 0 after routing, 2 after the ECO
     -
   * - R10
     - rob_cluster
     - ``make cluster THREADS=8`` from a checkout at 051fb9e, 11:55 to 12:43
       on 2026-12-25: M5 pairs to the east edge, port nets held in hold
       repair, views with input drive; sign-off FAIL (a stale IR row), slack
       open, drop 0.325% (R16)
     - -47.7
     - -4,941
     - +3.3 (FF)
     - 0
     - 0
     -
   * - E12
     - rob_top
     - the ECO stage at b8da471 on T17's routed database, 6 threads,
       11:27 to 13:08, stopped: tearing up the marked net alone left its 2
       markers (R16)
     - not extracted
     -
     -
     -
     - 2, 2 after one clean-up
     -
   * - T18
     - rob_top
     - ``make top THREADS=8 TOP_THREADS=8`` on R10's views from a checkout at
       051fb9e (ECO stage as at 61184e5), 12:43 to 15:40: a buffer beside
       each partition clock pin; sign-off FAIL on stale rows, slack open
       (R16)
     - -27.7 (-191.7 routed, -7.8 estimated)
     - -339.7
     - +8.7 (FF)
     - 0
     - 1 after routing, 0 after the ECO
     -
   * - R11
     - rob_cluster
     - ``make cluster THREADS=8`` from a checkout at 55cf3d6, 18:04 to 18:50,
       ECO stage again at 3964320 in ``make signoff``: minimum input delays
       from flat arrivals; sign-off OPEN, slack open (R17)
     - -35.3
     - -2,969
     - +3.0 (SS)
     - 0
     - 6 after routing, 0 after the ECO
     -
   * - T19
     - rob_top
     - ``make signoff THREADS=8 TOP_THREADS=8`` on R11's views: stages to
       routing at 3964320 (19:03 to 20:25), ECO round at f24cfd6 (20:42 to
       22:00), stopped at 3,281 router markers (R17)
     - -100.8 routed (-9.6 estimated in the ECO)
     - -18,882 routed
     - met (FF, routed)
     - 0
     - 15 after routing, 3,281 in the ECO
     -
   * - T19 ECO
     - rob_top
     - ECO stage again from T19's routing stage, with each route in a session
       of its own (commit 09641dd's first form), 22:38 to 22:57 UTC: route
       attempts stopped on DRT-1231 twice, the third counted 3,285 markers a
       third into its first pass and was stopped; a two-pass probe left
       1,755, 89% in the north pin strip (R18)
     - -9.6 estimated
     -
     - +8.8 (FF, estimated)
     -
     - 1,755 after two passes
     -
   * - T19 release
     - rob_top
     - ``make signoff THREADS=8 TOP_THREADS=8 SIGNOFF_ARGS=--record`` from a
       clean checkout at 2096ba0 (23:39 to 01:52 on 2026-12-26): ECO round 1
       threshold swaps only, round 2 and 3 routed; partition R11 unchanged;
       both levels OPEN (the top FAIL only on three stale pending rows);
       again at e83fa3e with those rows removed (R18)
     - +0.3 (-100.8 routed, -10.9 after round 1, -0.1 after round 2)
     - 0
     - +10.9 (FF)
     - 0
     - 15 after routing, 0 after ECO rounds 2 and 3
     - 4,682
   * - E13
     - rob_top
     - Repair of the paths into the partition pins on T19's ECO database,
       estimate only: 100 ps margin on the ``ret_heads`` paths (174 cells
       changed), and 150 ps with the ``disp_`` paths (861 cells) (R19)
     - worst into the pins 3.0 to 89.7
     -
     -
     -
     -
     -
   * - T19b
     - rob_top
     - ECO stage with the partition-pin margin, by hand on a copy of T19's
       routing stage, from 04:00: round 1 swaps, rounds 2 and 3 routed;
       flat timing passes in all eight sessions with R11 (R19)
     - +0.2 (pins +100.7); flat +0.5, loop through ``ret_*`` +77.3
     - 0.0
     - +10.8 (FF); flat +5.3
     -
     - 0 after rounds 2 and 3
     -
   * - R12
     - rob_cluster
     - Per-bit ``ret_heads`` budgets (865, 850, 875, 860 ps) at 871a1ab,
       from the floorplan on, 04:52 to 05:54 (a start at 74cb4bd with 855 ps
       on bit 3 was stopped in its routing stage); its sign-off in ``make
       signoff`` read OPEN on slack (R19)
     - -7.3 (ECO estimate +0.1, extracted -6.1)
     - -66.5
     - +5.5
     -
     - 0
     - 3,514
   * - R13
     - rob_cluster
     - R12 with the ECO's 10 ps setup margin, ECO stage on, 06:02 to 06:17;
       its own sign-off passes every timing item, FAIL only on the stale
       pending row and record (R19)
     - +3.6 (ECO estimate +3.9, extracted +4.8)
     - 0
     - +5.5
     -
     - 0
     - 3,515
   * - T21
     - rob_top
     - Top on R13 with the partition-pin repair at global route and in the
       ECO, from the floorplan on, from 06:17 at 35c7e5a; ``clk_pc_4_net``
       detoured (L18); ECO round 2 still routing at landing (R19)
     - -276.3 routed, +0.1 after round 1
     - -11,495.7 routed
     - -71.2 (FF) routed, +8.1 estimated in round 2
     -
     - 3 after routing
     -
   * - R14
     - rob_cluster
     - The refill and TAP repairs (1287495) on a new machine, from synthesis,
       2026-12-26 17:21 to 18:03, flow as in R13 (R20)
     - -13.4 (ECO, extracted)
     - -161.4
     - +5.7 (FF)
     -
     - 0
     - 3,443 placed
   * - R14b
     - rob_cluster
     - R14 with one retire decode per head slot (6358a4d), from synthesis,
       18:08, stopped in its routing stage (R20)
     - -50.0 (tree)
     - -5,602.7 (tree)
     - +9.3 (FF, tree)
     -
     -
     -
   * - T22
     - rob_top
     - Top on R14, from 18:04, stopped in its routing stage; at global route
       ``clk_pc_4_net`` carried 28.7 fF of wire (L18), and T22b, the new clock
       tree stage on T22's placement, 0.7 to 5.7 fF on every PC clock net (R20)
     - -407.1 at global route
     - -174,277.2 at global route
     - -310.4 (FF) at global route; -14.1 in T22b
     -
     -
     -
   * - R15
     - rob_cluster
     - R14b with the SLVT pass by swap and sizing and setup repair on the
       global routes, from the clock tree, 18:18 to 19:29, ECO twice more for
       the marker-name fixes; the release run's partition (R20)
     - +1.8 (sign-off, SS)
     - 0.0
     - +5.6
     -
     - 2 after routing, 0 after the ECO
     - 3,459 placed
   * - T23
     - rob_top
     - Top on R15 with the PC clock buffers beside their pins, in the release
       run at c75baff from 19:41; stopped in the detailed router's third pass
       (12,515 violations) once R15's outline was superseded (R20)
     - -356.1 at global route
     - -69,902.0 at global route
     - -57.8 (FF) at global route
     -
     -
     -
   * - R16
     - rob_cluster
     - R15's netlist in the fixed outline (d6cc3ea), from the floorplan,
       20:47 to 22:22; the ECO stage stopped with 3 markers on a net across
       ``u_bank0`` (L20) (R20)
     - -31.4 (tree), +5.4 (global routes)
     -
     - +8.4 (FF, tree)
     -
     - 8 after routing, 3 after the ECO
     -
   * - R17
     - rob_cluster
     - R16's netlist with no pins or channel rows beside the bands that
       cross the bank stack (a6c3124), from the floorplan, 23:10 to 23:56;
       the ECO again with buffer bypass and SLVT capture registers
       (4564532), to 00:32; the release run's partition (R21)
     - +5.7 (sign-off, SS)
     - 0.0
     - +6.4
     -
     - 0 after routing, 0 after the ECO
     - 3,529 placed
   * - E14
     - rob_top
     - Top to global route on stand-in views of R17's placement (M1 to M5
       blocked over the partition, M6 outside the bands, R15's timing
       models), 6 threads, stopped after global route (R21)
     - -596.0 at global route, stand-in views
     -
     - -90.1 (FF) at global route
     - 20
     -
     -
   * - E15
     - rob_cluster
     - R17's routing stage to its global-route repair with buffer removal
       in the setup repair (not adopted) (R21)
     - -1.3 at global route, after repair
     -
     - +8.0 (SS)
     -
     -
     -
   * - T24
     - rob_top
     - Top on R17, in the release run at 4564532 from 00:34; routed at
       02:41, two ECO rounds to 03:52, final at 03:55; sign-off FAIL on
       setup (-0.4 ps), hold in shift (-9.1 ps at FF), 7 slew pins,
       port-register skew and an unlisted crossing (R21)
     - -324.0 routed, -0.7 after the ECO
     - -1.5 after the ECO
     - +8.3 (FF, after the ECO)
     - 21
     - 1 after routing, 1 after the ECO
     -
   * - T25
     - rob_top
     - Top on R17 with the slot registers held under their ports, in the
       release run at e0e065a from 05:26; routed at 08:37; the ECO stopped
       on hold after its swap round and ran again at f25b2a6 from 08:46
       (R22)
     - -237.4 routed, -18.8 after the swap round, -7.3 after the second
       round
     - -26,912.2 routed, -12.9 after the second round
     - -14.1 (FF, routed), +8.0 (FF, second round)
     - 44
     - 1 after routing, 1 after the second round
     -
   * - R17
     - rob_cluster
     - R17 built again from an empty folder on a new machine, from 11:07
       at 2137dc1 and in the release run at 4ae0b7f from 11:39; every
       figure as before, ``SIGNOFF PASS`` (R23)
     - +5.7 (sign-off, SS)
     - 0
     - +6.4 (sign-off)
     -
     - 0
     -
   * - T26
     - rob_top
     - T25's inputs to the routing stage, with slew repeaters in the ECO
       (4ae0b7f, 25a81fb), in the release run at 4ae0b7f from 11:39;
       routed at 14:17, ECO round 2 kept at 15:48 (R23)
     - -237.4 routed, -18.8 after the swap round, -6.5 after the second
       round
     - -26,912.2 routed, -11.1 after the second round
     - -14.1 (FF, routed), +8.0 (FF, second round)
     - 44
     - 1 after routing, 1 after the second round
     -
   * - E16
     - rob_cluster, rob_top
     - The ECO's clean-up procedures on the rebuilt partition's routed
       database and on T27's routing-stage database: a torn-up net kept its
       guides, a new net on the same pins was routed, on M2 to M5 when held
       there (R24)
     -
     -
     -
     -
     - 0 after 10 router passes (partition)
     -
   * - R17
     - rob_cluster
     - R17 built again from an empty folder on a new machine, in the
       release run at 312d355 from 17:10 to 17:42; every figure as before,
       ``SIGNOFF PASS`` (R24)
     - +5.7 (sign-off, SS)
     - 0
     - +6.4 (sign-off)
     -
     - 0
     -
   * - T27
     - rob_top
     - T26's inputs to the ECO stage, whose clean-up routes nets at M6 band
       markers again below M6 (905e989), in the release run from 17:44;
       routed at 19:54, ECO round 4 kept at 23:43; sign-off FAIL on hold
       at FF and the port registers' clock skew (R24)
     - -237.4 routed, -18.8 after the swap round, +0.1 after the fourth
       round and at sign-off
     - -26,912.2 routed, 0.0 after the fourth round
     - -14.1 (FF, routed), +11.3 (FF, fourth round), -8.9 (sign-off, FF,
       func), -20.7 (sign-off, FF, shift)
     - 44
     - 1 after routing, 0 after the fourth round and at sign-off
     - 4,790.5 (sign-off)
   * - E17
     - rob_top
     - T27's final database with sign-off's parasitics: the late port
       registers all lie behind one detoured level-2 clock net, and the ECO
       reads the SDC before the SPEF (R24)
     -
     -
     - -8.9 (FF, SPEF read before the SDC)
     -
     -
     -
   * - T28
     - rob_top
     - T27's timing ECO database with the clock ECO stage (32d9bec), in the
       release run from 01:33: ``clknet_2_2_0_core_clk_regs`` routed again,
       then setup and hold repaired once; ``SIGNOFF PASS`` at 03:21, flat
       timing hold in shift at FF -4.1 ps (R25)
     - +0.6 (sign-off, SS)
     - 0.0
     - +10.4 (sign-off, FF, func), +4.7 (FF, shift), -4.1 (flat, FF,
       shift)
     -
     - 0
     - 4,790.8 (sign-off)
   * - T29
     - rob_top
     - T28 with hold in shift repaired at the partition input pins to 15 ps
       (f970336, 125 cells), 03:35 to 04:09; release 1.2, the release run at
       4094b19 from 04:09, ``SIGNOFF PASS`` at 05:05 (R25)
     - +0.1 (sign-off, SS)
     - 0.0
     - +10.4 (sign-off, FF, func), +9.7 (FF, shift), +5.4 (flat, FF,
       shift)
     -
     - 0
     - 4,803.5 (sign-off)

Records: ``r01_entries.rst`` (ENTRIES), ``r02_cluster_place_flush.rst``
(flush compare), ``r03_retire_loop.rst`` (the retire loop at placement),
``r04_ir_early.rst`` (early IR), ``r05_ret_heads.rst`` (retired heads as a
thermometer), ``r06_first_pass.rst`` (scan, clock trees and routing), ``r07_signoff_runs.rst``
(sign-off runs on R2 and the top's routing with R2's views),
``r08_top_floorplan.rst`` (the top's congested corner, the new floorplan and
the checks on T8's final netlists), ``r09_make_signoff.rst`` (the first
``make signoff`` from a clean checkout), ``r10_full_pass.rst`` (assertions
from the first reset, partition R3 and its ECO trial, top T10),
``r11_top_spread.rst`` (the router probe on T10, narrow straps, the spread
placement and top T11), ``r12_top_routed.rst`` (the bounded router in T12,
setup repair at global route, top T13), ``r13_top_eco.rst`` (the top's
timing ECO stage in T14 and T15, the capture-mode reset exception),
``r14_make_signoff.rst`` (``make signoff`` from a clean checkout at commit
538c065, and probes E7 to E9 on T15), ``r15_closure_first.rst`` (the first closure round:
partition runs R6 to R9, top trials E10 and E11, top T17, the gate-level
model, the ECO stage on extracted parasitics and the flush cap),
``r16_closure_second.rst`` (T17 read flat, partition R10, probe E12, top T18),
``r17_release.rst`` (probes on T18, partition R11, top T19 and release 1.0),
``r18_eco_swap.rst`` (the top's ECO in phases, the threshold-swap round, T19's
markers at the M6 bands, hand-off SDCs for each corner, and the release run
of release 1.1), ``r19_partition_pins.rst`` (the paths into the partition
pins, per-bit retire budgets, the top's port reference in flat timing,
partition R12 and top T20), ``r20_refill_tap.rst`` (the refill after a
flush, the BIST restart, partitions R14 to R16, the PC clock buffers in
T22 and T23, the release run at c75baff and the fixed outline),
``r21_bank_crossing.rst`` (the crossing at the bank stack, the partition
ECO's buffer bypass and register swaps, partition R17, top T24 and the
release run at 4564532), ``r22_slot_registers.rst`` (the slot registers
under their ports, the ECO's swap round and hold, top T25 and the release
run at f25b2a6), ``r23_repeaters.rst`` (slew repeaters in the top ECO, R17
built again, top T26 and the release run at 4ae0b7f),
``r24_band_cleanup.rst`` (the ECO clean-up at the M6 bands, R17 built
again and top T27), ``r25_clock_eco.rst`` (the top's clock ECO and input
hold stages, tops T28 and T29), ``history.rst`` (the README's account
of the runs from R3 and T8 to R14, and its results table at T15).
``signoff.csv`` holds the figures that ``signoff run --record`` writes.

After P8, ``make loop-timing`` times the retire loop through the partition's
SS model: the worst path ends at ``u_cluster0/ret_count[0]`` with +2.0 ps, an
estimate that rests on the partition's timing model and placement
parasitics. The top delivers ``ret_count`` about 75 ps earlier than the
partition's 905 ps budget assumes, and the partition needs about 120 ps more
than its budget leaves, so the loop closes in the estimate while each level
alone misses its share. Moving the split to the measured arrival is the next
step, followed by shifting only the four head slots in the window.

After P10, ``make loop-timing`` gives +27.3 ps at ``u_cluster2/ret_heads[2]``
through P9's model, which leaves -27.7 ps once the 55 ps skew allowance is
counted. The latest arrival at a retire pin, 847.7 ps, sets the partition's
905 ps budget that P11 ran with. After P12 the estimate is -0.9 ps at
``u_cluster1/ret_heads[3]`` (-55.9 ps with the allowance), on a path that
starts at the merger's own target register. Every path from a head pin keeps
at least 150 ps (R05).
