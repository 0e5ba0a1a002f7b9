R16: second closure round, R10 and T18
======================================

Times are UTC on 2026-12-25. This round starts from T17 and R9 (record
``r15_closure_first.rst``). It reads T17 flat for the first time, fixes the
causes found there and in R9's drop map, and builds the partition as R10
and the top as T18 on R10's views.

Flat timing of T17
------------------

``make -j4 checks-flat BUILD=<T17's build>`` (commit a096ef7's scripts, 11:25
to 11:31) timed T17's sign-off netlists and parasitics with four copies of
R6, in all eight sessions:

==========  =====================================  ==================================
Session     Result                                 Worst path
==========  =====================================  ==================================
func SS     setup -74.1 ps, 886 endpoints,          ``slot_entry[83]_reg`` to
            retire loop -36.4 ps                    ``u_cluster0`` dispatch lane 3
func FF     hold -6.6 ps, 56 endpoints              ``disp_pc[35]`` to ``slot_pc[35]_reg``
shift SS    setup met (+726.4 ps)
shift FF    hold -15.4 ps, 267 endpoints            ``disp_pc[35]`` to ``slot_pc[35]_reg``
==========  =====================================  ==================================

Capture and bist read exactly as func, so 7 of the 8 sessions failed. The top's own sign-off on the same layout
read -28.1 ps of setup, so flat timing is up to 57 ps worse on the paths
that cross a partition's pins. Two paths were timed both ways (the top's
sign-off script with added reports, and the flat script with added
reports):

* ``u_cluster0/head_entry[98]`` into ``u_cluster3`` (the retire loop): +38.7
  ps through the views, -36.4 ps flat. Most of the gap lies before the top's
  first gate. The tap drove the four partition clock pins (90 fF) itself,
  the pins saw 130 to 143 ps of slew at SS, and the clock took 48 ps of wire
  and a 42 ps buffer from the pin to the partition's first tree buffer,
  while the view is written for a sharp edge at ``clk``. The merger's logic
  between the partitions took about 800 ps, against the plan's 620 ps, on
  x1 cells (an INVx1 behind 90.7 ps of wire at 274 ps of slew), because the
  top's repair saw the path with slack.
* ``u_cluster0/disp_entry[144]``: -17.4 ps through the view, -74.1 ps flat.
  The view gives an input's setup as one value, written at an input slew of
  0, and R6's hold repair had put four delay cells between the pin and its
  input buffer, so the top's OAI21x1 drove 280 ps of slew into a wire across
  the partition.

These are design review L6 and L7. The hold misses are top input paths, 5.5
ps worse flat than in the top's sign-off; the ECO's hold target is now at
least 8 ps.

Partition R10
-------------

Changes (commits e534838 and 051fb9e): the M5 supply pairs start 0.312 um
into the core, so the last VDD strap lies inside the east edge (review L8);
the input port nets are held dont_touch through hold repair; the views keep
the SDC's driving cell on every data input. The first start stopped in the
tree stage on a bracket error in ``port_nets.tcl`` (fixed in 051fb9e); the
floorplan, scan and placement stages then ran again, since their inputs
include that file.

R10 (``make cluster THREADS=8`` from a checkout at 051fb9e, placement
11:55 to views 12:43): routing stage 0 markers, SS -92.9 ps; ECO stage
extracted SS -47.7 ps, TT +31.4 ps, FF hold +3.3 ps, 0 markers, 1 cell
added, 29 resized, 958 threshold swaps. Its view gives ``disp_entry[144]``
+4.3 ps of setup (R6: -12.4 ps) and ``ret_heads[3]`` 86.7 ps (R6: 66.6 ps).

Its sign-off run (``signoff run signoff/rob_cluster.toml -j 6`` from the
same checkout, 12:44 to 12:57) ended FAIL with 27 checks passed:

::

    OPEN  slack        69 of 72 items passed
            fail setup/func/SS: -0.048021 ns (at least 0), ret_heads[3] to head_pointer[7]_reg/D;
                 229 of 6467 endpoints miss
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row rob_cluster:ir: remove the row

The drop passes: 0.325% on VDD and 0.344% on VSS, both now at a bank
(``u_bank2``), against R9's 0.427% at the head drivers. The row was removed
(commit a915559). Electrical passes (25 of 25), and no ``head_entry``
output misses now. Power 16.404 mW.

=========================  =========  =========  =========
Partition                  R4         R9         R10
=========================  =========  =========  =========
Sign-off setup at SS (ps)  -36.3      -48.4      -48.0
Failing endpoints          214        229        229
Static drop VDD            0.301%     0.427%     0.325%
Static drop VSS            0.33%      passed     0.344%
Slew pins at SS            0          0          0
Router markers             0          0          0
=========================  =========  =========  =========

The setup miss is the capture behind ``ret_heads``: 214 ps of select logic
from the input buffer to ``head_pointer[7]_reg`` against the 236 ps that the
905 ps budget leaves, with that flop's clock 22 ps ahead of the partition's
mean. The budget follows the flat arrival at the ``ret_heads`` pins (plan,
Partition port budgets). T17's flat arrival lies above the budget, since
the merger took 180 ps more than its 620 ps, so the budget was not moved.

Probe E12: clean-up by tear-up alone
------------------------------------

E12 ran the top's ECO round (commit b8da471, 6 threads, 11:27 to 13:08,
stopped) on T17's routed database, to try the first clean-up of the
round's own markers. Its detailed route (57 min) left the same 2 markers
as T17's round, on ``net12493`` at (124.7, 125.6) um: an M5 short into a
VSS strap and an M6 short into the top's reserved band. Tearing up that
net and routing it again (about 15 min) left the same 2. The net's load
``_45542_`` had been resized from INVx1 to INVx2. The clean-up now first
puts such cells back to their routing-stage master (commit 61184e5, tried
on T17's ECO database up to the global route); the detailed route of that
path has not been run on T17. E12 was stopped in its second clean-up so
that T18's detailed route had the memory.

Top T18 on R10's views
----------------------

Changes (commits b8da471, 178c0d6 and 61184e5): a BUFx16f beside each
partition clock pin, fed from the tap (review L7); the ECO stage cleans up
its own markers and keeps no round that leaves more than the routing stage;
its hold target is at least 8 ps. The floorplan carries the M5 grid on the
M3 tracks (commit c78e456), routed here for the first time.

T18 (``make top THREADS=8 TOP_THREADS=8`` from a checkout at 051fb9e, the
ECO stage's file as at 61184e5, 12:43 to 15:40):

=====================================  ==========  ==========
Top                                    T17         T18
=====================================  ==========  ==========
Partition pin spread after the tree    2.2 ps      1.6 ps
Partition pin spread after routing     6.8 ps      2.8 ps
SS setup after routing (ps)            -105.3      -191.7
Router markers after routing           0           1
ECO round: estimate / extracted (ps)   +0.2/-16.2  -7.8/-27.7
ECO round: TNS at SS (ps)              -122.5      -339.7
FF hold after the ECO (ps)             +3.4        +8.7
Router markers after the ECO           2           0
SLVT after the ECO                     0.9%        1.4%
Stage times: routing / ECO (min)       80 / 46     105 / 56
=====================================  ==========  ==========

The routing stage's marker was an M4 spacing miss between ``lane_entry[11]``
and ``u_cluster0`` at the partition's east edge (80.82, 124.90) um, not the
M3 pad marker of T13 and T15; the ECO round's reroute cleared it, and its
clean-up was not needed. The round stopped after one because its estimate
lay 19.9 ps off its extraction. The worst paths after it are input paths,
``cmap_arch[37]`` into ``cmap_phys`` (-27.7 ps). Why the routing stage read
86 ps more than T17's was not traced: its report keeps the figures and not
the paths, and the ECO's sizing alone took it to -7.8 ps (estimate).

T18's sign-off run (``signoff run signoff/rob_top.toml -j 8`` from a checkout
at 61184e5 with R10's sign-off beside it, 15:40 to 16:20) ended FAIL with 23
checks passed:

::

    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row rob_top:routing: remove the row
    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row rob_top:lvs: remove the row
    OPEN  slack        78 of 87 items passed
            fail setup/func/SS: -0.02324 ns, u_dispatch.slot_cluster[3]_reg/QN to u_cluster2/disp_entry[35];
                 66 of 6804 endpoints miss
            fail hold/func/FF: -0.009673 ns, disp_entry[190] to slot_entry[190]_reg/D; 19 of 6800 endpoints miss
            fail hold/shift/FF: -0.020974 ns, disp_entry[190] to slot_entry[190]_reg/D; 41 of 6802 endpoints miss
    OPEN  electrical   13 of 25 items passed
            fail slew/func/SS: 17 pins over; worst place15296/A 0.5033 ns (at most 0.32)
    OPEN  clocks       26 of 29 items passed
            fail port_skew/func/SS/clk: 0.058813 ns (at most 0.0588), free_preg[16]_reg/CLK at 0.4718, mean 0.4129
    FAIL  record       14 of 19 items passed (runs/signoff.csv held T15's figures)

DRC, LVS, routing, IR (1.13% VDD at ``u_pc_bank0``, 1.03% VSS at
``u_cluster1``), gatesim (24 of 24) and the remaining checks pass. The routing
and LVS rows were removed, and the slack, electrical and clocks rows given
T18's figures. The hold misses are input paths, where the ECO stage had
read +8.7 ps at FF: the flow times SS and FF in one session against one
reference pin for the port delays, while sign-off takes one at each corner,
so the flow's hold target does not reach sign-off's figure. That is left
for the next round. ``make checks-vt``: SLVT 3.9% in the partition (988 of
25,387 cells) and 1.4% at the top (498 of 35,968).

A second run with ``--record`` (16:25 to 17:05, with the pending rows of
commit 15aa007) reads SIGNOFF OPEN rob_top with 25 checks passed (slack,
clocks, electrical and levels open) and wrote T18's figures to
``runs/signoff.csv``; the partition's row there still holds R4's figures,
within 2% of R10's (R10's record check passed).

Flat timing of T18
------------------

The first ``make checks`` on T18 could not run: the flat script found the
partitions by the name ``u_cluster*``, which the new clock buffers
(``u_cluster0_clock_buffer``) share, and stopped with "found 8 u_cluster
instances, expected 4" in all eight sessions. It now finds them by their
cell, ``rob_cluster``. ``make -j4 checks-flat`` from the same checkout with
that script:

==========================  ==========================  ==========================
Session                     T17 (R6)                    T18 (R10)
==========================  ==========================  ==========================
func, capture, bist SS      -74.1 ps, 886 endpoints,    -87.1 ps, 414 endpoints,
                            TNS -10,926 ps              TNS -6,651 ps
Retire loop at SS           -36.4 ps                    -29.0 ps
Loop from a head pin        -36.4 ps                    +16.4 to +48.2 ps
func, capture, bist FF      hold -6.6 ps                hold -29.7 ps, 255 endpoints
shift SS                    met                         met
shift FF                    hold -15.4 ps               hold -32.3 ps
==========================  ==========================  ==========================

Every loop path from a partition's head pins now meets setup, so the buffer
at each partition clock pin closed the launch side that L7 found. The loop's
worst paths now start at the merger's own target registers and end behind
``ret_heads`` (-29.0 ps into ``u_cluster3/head_pointer[7]_reg``). The worst
path overall is a dispatch input, ``u_dispatch.slot_cluster[3]_reg`` into
``u_cluster2``: the partition's delay cells now stand behind the input
buffer, but that BUFx2 drives a 23 fF wire (102 ps) and four delay cells
follow it (115 ps), which the partition's hold budget (0 ps minimum input
delay) asks for. The hold misses are the top's input paths above.

Next
----

* Derive the partition's minimum input delays and the ``ret_heads`` budget
  from T18's flat arrivals (plan, Partition port budgets), then build the
  partition and the top again.
* Give the flow's hold repair the reference pin of each corner, or a margin
  measured between the flow's and sign-off's port timing.
* The 17 slew pins and the two port registers' skew at the top.
* Release 1.0 once that round is signed off or has gone as far as it can.
