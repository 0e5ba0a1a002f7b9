R13: the top's timing ECO stage (T14, T15) and the capture reset exception
==========================================================================

Times are UTC on 2026-12-24. Every run here used 8 threads.

The ECO stage (commit 4b8334c)
------------------------------

``flow/top/eco.tcl`` is a stage between ``route-top`` and ``final-top``
(``mk/backend_top.mk``), and ``final-top`` now reads ``eco.odb``. It reads
the routed top and the routing stage's SPEF at SS and FF, repairs on those
parasitics inside an incremental global route, legalizes only the new and
resized cells, tears up the changed nets, routes them again with the
detailed router (thirty passes at most, as in the routing stage), extracts,
and stops when hold falls below its start or when more than 5 markers above
the routing stage's count remain. It has no tear-up rounds.

Top: run T14, the ECO stage with a slew repair
----------------------------------------------

``make THREADS=8 TOP_THREADS=8 top`` at commit 4b8334c, started at 18:16.
Every stage before ``eco-top`` was T13's (same inputs). The repair steps
gave probe E6's figures again (estimates, with the changed nets on their
incremental global routes):

==========================================  ==========  ===========
Step                                          WNS (ps)     TNS (ps)
==========================================  ==========  ===========
Start (T13 extracted)                           -303.7      -15,814
Slew and capacitance repair                     -285.9      -10,910
Sizing and threshold swap                        -27.8         -154
Cloning and load splitting                       -18.4          -73
SLVT round, then hold repair                     -17.0          -67
==========================================  ==========  ===========

103 cells added, 113 resized, 147 swapped in threshold only, 559 nets
changed. The router's passes left these violation counts:

    13,290  2,088  1,380  439  221  181  138  112  85  74  71  63  39  29
    29  29  18  18  15  15  15  14  13  13  13  15  13  13  11  11  11

The first two passes took 14 and 13 minutes; the router ended at 19:30 with
11 markers, above the stage's limit of 6, so the stage stopped before it
wrote a database. All 11 lay on four nets driven by buffers that the slew
repair had added (two load buffers and two long-wire buffers, their loads
up to 100 um away): shorts into ``u_cluster0``'s pin shapes and M6
obstructions at its east edge (x 80.4 to 80.8 um, y 122.3 to 125.7 um) and
M5 spacing to the supplies at x 96.7 um, y 122.7 um. A probe that repeated
the stage up to the router (its own output folder) listed those nets' pins;
none of the four connects to the partition. T12's markers had sat at the
same partition edge.

The stage was changed (commit 5fc41f6): no slew repair, and the routed
database is written as ``eco_unchecked.odb`` before the marker and hold
checks, so that a stage that stops on them leaves its database to be read.

Top: run T15
------------

``make THREADS=8 TOP_THREADS=8 top`` again, started at 19:46. Estimates
before rerouting:

==========================================  ==========  ===========
Step                                          WNS (ps)     TNS (ps)
==========================================  ==========  ===========
Start (T13 extracted)                           -303.7      -15,814
Sizing and threshold swap                        -83.2         -609
Cloning and load splitting                       -66.8         -450
SLVT round, then hold repair                     -64.4         -430
==========================================  ==========  ===========

5 cells added, 115 resized, 185 swapped in threshold only, 39 moved, 386
nets changed; SLVT share 0.0%. The router's passes left:

    8,154  1,211  811  230  136  117  83  52  52  4  4  3  3  3  3  3  3  2
    2  2  2  2  2  2  2  1  1  1  1

The first two took 14 minutes each; the router ended at about 20:58, and
the one marker left is T13's (M3 spacing, VSS and ``_00361_`` at 83.725,
217.063 um). Extracted at the end of the stage (``eco_report.txt``):

==========================  ==========  ==========
Figure                          T13         T15
==========================  ==========  ==========
SS setup WNS (ps)               -303.7      -166.6
SS setup TNS (ps)              -15,814      -2,509
SS hold WNS (ps)                 +22.1       +21.5
FF setup WNS (ps)                +15.6      +133.5
FF hold WNS (ps)                  +6.9        +9.0
Router markers                       1           1
==========================  ==========  ==========

So rerouting took back about 100 ps of the estimate. The worst path now
runs from the ``flush_seq[4]`` port (input delay 470 ps after the reference
clock pin's 416.0 ps) through its input buffer, a BUFx2 driving 38.7 fF
with 188.6 ps of slew, then an XOR2 of 221.5 ps, to
``u_merger.flush_room[6]_reg``, whose clock arrives at 362.5 ps, 53.5 ps
before the reference. The stage took 4,382 s and the final stage 129 s
(GDS at 21:01).

Capture mode: every path from rst_n is false (commit 24ab566)
-------------------------------------------------------------

T13's capture-mode miss (-584.6 ps at SS, 1,339 endpoints) ran from the
``rst_n`` port through the reset bypass and the commit map's reset logic to
``u_commit_map.map`` registers' D pins. The test protocol
(``doc/interface.rst``, Test modes) sets ``rst_n`` while clk is stopped and
holds it through both capture pulses, so no pulse launches a change of
``rst_n``. The capture SDC's false path from ``rst_n``, which covered only
the ``disp_ready`` feedthrough, now covers every path from the port. The
scan simulation's assertion stands behind it: run with
``SCAN_SIM_ARGS=+reset_in_capture`` on T13's netlists (18:36), which
releases ``rst_n`` between the pulses, it stopped with ``scan_sim: rst_n
changed during the capture pulses``.

Top: sign-off on T15
--------------------

``signoff run signoff/rob_top.toml -j 8 --record`` on T15's final layout,
21:02 to 21:40: **SIGNOFF FAIL, 23 passed**, on ``crossings`` alone: with
every path from ``rst_n`` false in capture, the command took the port as
asynchronous in that mode and found 845 paths from it with no
``[[crossing]]`` entry. An entry of scheme ``other`` for ``rst_n`` in
capture, with the test protocol's reason, was added to
``signoff/rob_top.toml`` (a run with ``--only crossings`` and its own output
folder passed it, 14 of 14 items), and the pending rows were given T15's
figures (commit cfbcfad). The repeat with ``--record``, 21:44 to 22:25,
reads **SIGNOFF OPEN, 24 passed**; open:

* routing: the one router marker, T13's (M3 spacing, VSS and ``_00361_`` at
  83.731, 217.080 um);
* slack: setup at SS -179.9 ps in func, capture and bist
  (``flush_seq[4]`` to ``u_merger.flush_room[6]_reg/D``, 396 of 6,804
  endpoints, 7.782 ns in all); TT meets setup (+31.9 ps on the same path)
  and FF too; output setup is met at SS (+2.6 ps, ``ret_flags[25]``); hold
  is met in every mode (worst +4.0 ps at FF). The capture mode's ``rst_n``
  miss is gone, and capture has func's worst path;
* electrical: 494 pins over the 0.32 ns slew limit at SS (144 at TT, 127 at
  FF), worst 1.135 ns at ``_30456_/B``;
* gatesim: the reset test on the final netlist stops, as on T13, on the
  partition refill assertion in ``u_u_cluster0`` in its shift-mode phase.
  Reading the bench and the log: the command simulates each partition as
  its RTL, which ties ``scan_out`` low, so the top's chains pass no data,
  the bench takes the netlist for one without chains and checks the core
  clocked by tck, while the top's scan flops shift. The row now starts with
  ``tool:``, and ``make scan-sim`` stands in;
* levels: the partition's run is OPEN.

Its 17 figures are in ``runs/signoff.csv`` (setup slack -0.180 ns, hold
+0.004 ns, 4,756.2 um2 of cells, 747,336 um of wire, 100.24 mW).

Project checks on T15
---------------------

``make scan-check`` passed (8 top chains of 1,866 to 1,868 flops, 0.11%
apart, each with one lockup latch; the partition's two of 1,558 and 1,559)
and ``make scan-sim`` passed (shift through all 8 chains, 456 flops captured
as predicted), started at 21:02.

``make -k checks`` ran from 21:44 beside the repeated sign-off run, on a
copy of the first run's exported netlists and parasitics
(``CHECKS_TOP_NETLIST``, ``CHECKS_CLUSTER_NETLIST``,
``CHECKS_TOP_PARASITICS`` and ``CHECKS_CLUSTER_PARASITICS`` pointed at the
copy), since a sign-off run empties the folder that the checks read by
default. Both runs read the same final databases, which no stage rebuilt
between them.

* ``check_vt``: SLVT 873 of 25,218 cells (3.5%) in the partition and 1 of
  37,419 at the top.
* ``check_floorplan``: 18 passed, 0 failed.
* Flat timing: func, capture and bist at SS -147.0 ps (TNS -21,765 ps, 1,020
  endpoints), the worst path ``flush_seq[4]`` to
  ``u_merger.flush_room[6]_reg``, and the retire loop at -45.3 ps
  (``u_cluster0/head_entry[140]_reg`` to ``u_cluster1/head_pointer[4]_reg``);
  shift at SS met (+767.9 ps); hold at FF met in all four modes (worst
  +0.5 ps). Three of the eight sessions fail, each on setup at SS.
* The four-state netlist simulation passed (3,200 dispatched and retired,
  1,269 control samples, none with unknown retire data), and the BIST run
  through the TAP passed and flagged the seeded bad cell in each of the 24
  macros.
* Power, at TT with every pin annotated from simulation (an estimate, on
  the typical-only macro views): workload 50.45 mW of logic and 40.0 mW of
  macros, 90.45 mW (113.06 mW with the 1.25 factor); BIST 68.69 mW. The IR
  limit is to use the workload power.

``make -k checks`` exited with an error, from the three flat-timing
sessions that fail.
