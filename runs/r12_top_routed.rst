R12: the bounded router (T12), setup repair at global route and top run T13
===========================================================================

Times are UTC on 2026-12-24. Every run here used 8 threads unless stated.

Top: run T12, the router stopped at thirty passes
-------------------------------------------------

``make THREADS=8 TOP_THREADS=8 top`` at commit 27fa327, started at 10:31 on
R4's views. The stages up to the shift-mode hold stage were T11's (same
inputs), so only the routing stage ran. Its global route and repairs gave
T11's figures again: 7 overflows, SS -244.3 ps before and -122.4 ps (TNS
-24,608 ps) after the slew and hold repair.

The detailed router's thirty passes left these violation counts (0 to 29):

    39,023  16,483  14,138  2,061  1,023  711  566  450  302  273  74  47  38
    38  20  20  19  18  18  18  17  17  17  17  17  21  18  13  4  4

They took 112 minutes (10:40 to 12:35), with a peak of 27.0 GB. The four
markers left sit at the pin strip's west end (three M2 and M3 shorts and
spacing with VDD at x 81.7 to 82.0 um, y 216 to 218 um) and at
``u_cluster0``'s east edge (M4 spacing to the partition's pin shapes at
x 80.8 um, y 123.7 and 127.1 um), where T11's global route had overflowed.

The first tear-up round tore up the 5 nets that the markers named and ran the
router again: its first two passes took 12 minutes each, the round 47 minutes
in all, and it left 6 markers. The run was stopped at 13:36 in the second
round, before it wrote ``route.odb``, so T12 has no GDS and no sign-off
run; the router's database of 12:35 (4 markers) was kept outside the
repository and not used further.

Setup repair on the global routes (probe E5)
--------------------------------------------

The routing stage repaired slew and hold on the global routes but left setup
to sign-off. A probe (4 threads, T11's ``route_global.odb``, the routing
stage's layer adjustments, global-route parasitics) ran the repairs that an
ECO on the routed top would run:

==========================================  ==========  ===========
Step                                          WNS (ps)     TNS (ps)
==========================================  ==========  ===========
Global route                                    -244.3     -142,714
Slew and capacitance repair                     -134.9      -56,349
Sizing and threshold swap (120 s)                -86.2         -604
Cloning and load splitting                       -83.4         -588
An SLVT round after them                         -83.4         -588
Full repair with buffering                       -74.8         -564
==========================================  ==========  ===========

The SLVT round changed no path. The worst paths left run from the
``flush_seq`` ports (input delay 470 ps after the port clock's reference,
486.4 ps) into ``u_merger.flush_room``, whose registers the tree reaches at
423 ps, 63 ps earlier than the reference.

Changes (commit 675f654)
------------------------

* ``flow/top/route.tcl`` repairs setup on the global routes after the slew
  repair and before the hold repair: sizing and threshold swap first, then
  the full repair with buffering, without SLVT.
* The top's tear-up rounds are left out, after T12's round; the markers that
  the thirty passes leave go to sign-off.

Top: run T13
------------

``make THREADS=8 TOP_THREADS=8 top`` at commit 675f654, started at 13:47.
The routing stage's repairs on the global routes:

==========================================  ==========  ===========
Step                                          WNS (ps)     TNS (ps)
==========================================  ==========  ===========
Global route, 7 overflows                       -244.3     -142,714
Slew and capacitance repair                     -109.3      -29,331
Setup repair, sizing (550 cells)                 -86.2         -604
Setup repair, buffering (3 buffers)              -81.8         -586
Hold repair (477 buffers), rerouted             -180.4       -5,107
==========================================  ==========  ===========

The TNS column sums the endpoints' slack, as the repair's log does. The last
line is after the hold buffers, the detailed placement and the
incremental global route of the changed nets. A probe that repeated these
steps on T13's global routes (4 threads) read -82.5 ps before the hold
repair, -82.5 ps after it, and -125.5 ps once the changed nets were routed
again; its worst path ran from ``flush_seq[4]`` through its input buffer,
a BUFx2 with 145.8 ps of slew on 29.7 fF, to
``u_merger.flush_room[0]_reg``. So the rerouting of the changed nets, not
the hold buffers, takes back part of the repair. The routing stage itself
logs no path after the repair, so its -180.4 ps path was not read.

The detailed router's thirty passes left these violation counts (0 to 29):

    40,038  16,183  14,280  2,228  1,245  723  577  486  468  334  158  56
    50  48  48  51  30  33  13  9  9  3  3  3  3  3  3  1  1  1

They took 114 minutes (13:59 to 15:53). The one marker left is an M3
spacing violation between a signal net and VSS at the pin strip's west end
(x 83.7 um, y 217.1 um), where T12's three supply markers were. The routing
stage took 7,690 s in all and the final stage (fill, supplies, GDS) 161 s,
ending at 15:57.

Extracted at the end of the routing stage:

* SS setup -303.7 ps, TNS -15,814 ps; FF setup +15.6 ps; hold met at both
  corners (SS +22.1 ps, FF +6.9 ps).
* The worst path runs from ``ret_flags[23]_reg`` to the ``ret_flags[23]``
  port: a BUFx3 drives 62.7 fF with 247.7 ps of slew into an INVx1, which
  then takes 541.3 ps. The next endpoints are ``free_preg[56]`` (-302.3 ps)
  and the PC table's write data (``u_pc_bank4`` wdata, -202.0 ps).
* 538 pins exceed the 320 ps slew limit at SS, the worst 1,272.7 ps at
  ``slot_entry[252]_reg/D``. The stage's slew repair ran on global-route
  parasitics only; these pins were not compared with their estimates there.
* The partition clock pins' late arrivals spread from 193.7 ps
  (``u_cluster3``) to 234.0 ps (``u_cluster0``), and the top's registers'
  from 404.2 to 468.6 ps (mean 425.2 ps). SLVT share 0.0%.

Timing ECO trial on T13 (probe E6)
----------------------------------

A copy of T13's routed database and SPEF was given to a trial ECO script
outside the flow (6 threads, from 15:56): the partition's ECO stage adapted
to the top's two corners, with a slew repair (``repair_design``) added ahead
of the setup repair. Figures on the routing stage's extracted parasitics,
with the changed nets estimated from their incremental global routes:

==========================================  ==========  ===========
Step                                          WNS (ps)     TNS (ps)
==========================================  ==========  ===========
Start (T13 extracted)                           -303.7      -15,814
Slew and capacitance repair                     -285.9      -10,910
Sizing and threshold swap                        -27.8         -154
Cloning and load splitting                       -18.4          -73
SLVT round, then hold repair                     -17.0          -67
==========================================  ==========  ===========

FF setup rose to +128.4 ps and hold stayed met (FF +9.0 ps). The repair
added 103 cells, resized 113, swapped the threshold of 147 and changed
559 nets; SLVT share stayed at 0.0%. ``repair_design`` ran without the
RSZ-0074 stop that the partition's ECO had met.

The router then started on the 456 torn-up nets: its first pass had reached
60% of the die with 7,118 violations after 12 minutes when the kernel's
out-of-memory killer ended it (26.4 GB, beside the top's sign-off run). So
the trial has no routed or extracted result, and the figures above are
estimates before detailed routing. An ECO stage on the routed top, run
alone, is the next step for the top's setup; it is not part of the flow yet.

Top: sign-off on T13
--------------------

``signoff run signoff/rob_top.toml -j 8 --record`` on T13's final layout,
15:58 to 16:34, with the pending rows still carrying T8's figures: **SIGNOFF
FAIL, 21 passed**. Three checks failed only because their pending rows had
nothing left to excuse: ``drc``, ``lvs`` and ``clocks`` passed on T13. The
open items:

* routing: the one router marker (M3 spacing, VSS and ``_00361_`` at
  83.731, 217.080 um);
* slack: setup at SS -196.9 ps in func and bist (``slot_entry[175]_reg`` to
  ``u_pc_bank4.u_ram/wdata_in[50]``, 740 of 6,804 endpoints); output setup
  -294.7 ps at SS and -106.2 ps at TT at ``ret_flags[23]``; in capture, setup
  from ``rst_n`` into ``u_commit_map.map`` registers' D pins at -584.6 ps
  (SS, 1,339 endpoints), -219.2 ps (TT) and -37.0 ps (FF); hold met in every
  mode (worst +3.6 ps);
* electrical: 538 pins over the slew limit at SS in every mode (169 at TT,
  150 at FF), worst 1.273 ns at ``slot_entry[252]_reg/D``; no capacitance
  miss;
* gatesim: on the final netlist the reset test stops in all four seeds on
  the partition refill assertion (``rob_cluster_refill.sv`` line 137) in
  ``u_u_cluster0``, after its shift-mode phase; the other 23 items pass;
* levels: the partition's run is OPEN.

The rows for drc, lvs and clocks were taken out of ``signoff/pending`` and
the others given T13's figures, and the run was repeated with ``--record``
from 16:45 to 17:21: **SIGNOFF OPEN, 24 passed**; open: gatesim, routing,
slack, electrical, levels, each with its row in ``signoff/pending``. Its 17
figures are in ``runs/signoff.csv`` (setup slack -0.585 ns, the capture
mode's ``rst_n`` path; hold +0.004 ns; 4,751.8 um2 of cells; 748,535 um of
wire; 100.2 mW).

Project checks on T13
---------------------

``make scan-check`` passed (8 top chains of 1,866 to 1,868 flops, 0.1%
apart, and the partition's two) and ``make scan-sim`` passed. ``make -k
checks`` ran from 16:27 beside the sign-off runs and read their exported
netlists and parasitics:

* ``check_vt``: SLVT 873 of 25,218 cells (3.5%) in the partition and 1 of
  37,414 at the top, both within 25%.
* ``check_floorplan``: 8 of 8 partition checks and 18 of 18 top checks
  passed, the M6 bands free of the top's 16,263 routed M6 shapes among them
  (T8's layout had failed that check).
* Flat timing across the hierarchy (every level's final netlist, each copy's
  extracted parasitics): func at SS -327.4 ps (TNS -42,182 ps, 1,675
  endpoints) with the retire loop at -48.9 ps (``u_cluster0/head_entry[9]_reg``
  to ``u_cluster1/head_pointer[4]_reg``); capture at SS -551.9 ps; bist at SS
  -327.4 ps; shift at SS met (+767.9 ps). Hold at FF met in func, shift and
  capture (worst +0.7 ps). Four of the eight sessions fail, each on setup
  at SS.
  The bist session at FF stopped because the repeated sign-off run had
  emptied its folder while the checks read it; run again alone
  (``make checks-flat-bist-FF``, 17:23) it passed, hold +0.7 ps.
* The four-state netlist simulation passed (2,623 control samples, none with
  an unknown retire output), and the BIST run through the TAP passed and
  flagged the seeded bad cell in each of the 24 macros.
* Power, at TT with every pin annotated from simulation (an estimate, on
  the typical-only macro views): workload 50.45 mW of logic and 40.0 mW of
  macros, 90.45 mW (113.06 mW with the 1.25 factor); BIST 28.69 and 40.0 mW,
  68.69 mW. The IR limit is to use the workload power.

``make -k checks`` exited 2, from the flat-timing sessions that fail.
