R19: the paths into the partition pins, per-bit retire budgets, and the top's port reference in flat timing
============================================================================================================

Times are UTC on 2026-12-26. This round starts from release 1.1 (partition
R11, top T19, commit e83fa3e) and its build. It closes the three flat-timing
misses of that release at their causes and moves the partition's
``ret_heads`` budget to the arrival that the repaired top delivers.

The misses, from the release run's flat timing
----------------------------------------------

::

    checks-flat: func     SS  FAIL: setup WNS -46.7 ps, retire loop -14.4 ps
    checks-flat: func     FF  FAIL: hold WNS -0.1 ps, retire loop 30.7 ps
    checks-flat: shift    FF  FAIL: hold WNS -0.2 ps, retire loop 30.7 ps

and the partition's own sign-off at SS, worst path of each retire bit
(``timing/func/SS``, budget 905 ps on every bit):

=============  ===========
Start          Slack
=============  ===========
ret_heads[0]   -22.5 ps
ret_heads[1]   -36.3 ps
ret_heads[2]   -26.8 ps
ret_heads[3]   -20.2 ps
=============  ===========

The worst, ``ret_heads[1]`` into ``head_pointer[7]_reg``, takes 213.5 ps
from the pin to the flop's D pin, all in SLVT cells; the rest of the miss is
its capture clock, 39.2 ps ahead of the budget's late reference register
(``u_dispatch.write_select[21]_reg``, 237.1 against 197.9 ps).

Cause of the setup misses: the top times a partition through its view
----------------------------------------------------------------------

The top's own timing read both the loop and the worst dispatch lane at
+0.3 ps, flat timing at -14.4 and -46.7 ps. The partition's view takes its
setup figures at a sharp edge from a BUFx2 and cannot give back clock
reconvergence. So the top's ECO stage, which stops at met setup, left the
loop's top part at 749 ps against its 620 ps window with an INVx1 of
135.3 ps, a BUFx2 of 84.3 ps and an AND4x1 of 88.4 ps in it (R18), and a
NAND2x1 driving 230 ps of slew into a dispatch pin, where the partition's
input buffer took 84.2 ps.

A flat arrival measure was added to ``scripts/flat_timing.tcl``: the latest
arrival at the loads behind each ``ret_heads`` bit and the dispatch pins,
less the copy's mean late clock arrival at its registers, the terms of the
partition's SDC. On the release's netlists and parasitics (SS, func) the
worst arrivals were 908.4 ps at ``u_cluster2/ret_heads[0]`` and 1,035.5 ps at
``u_cluster0/disp_entry[103]``. With the plan's rule (arrival plus 55 ps)
the ``ret_heads`` budget would have been 965 ps, 60 ps tighter than the one
that already failed.

The partition's check on a ``ret_heads`` path, at a budget equal to the flat
arrival, repeats the flat check except for the clock reconvergence that flat
timing gives back (21.1 ps on the worst loop path) and the 55 ps of the
budget rule. The partition therefore needs about 76 ps of flat loop slack,
and the top's view reads about 15 ps better than flat. The top now repairs the
paths into the ``ret_heads`` and ``disp_`` pins to a 100 ps margin in its own
timing, with every other cell held (plan, Margin into the partition pins;
design review L17).

Probes on T19's ECO database (release build, routed and extracted):

=====================================  ==========  ===========  ===========
Probe                                  Cells on    Cells        Worst path
                                       the paths   changed      into the pins
=====================================  ==========  ===========  ===========
100 ps, ``ret_heads`` pins only        699         174 (20      3.0 to
(7,721 paths)                                      sized, 154   89.7 ps
                                                   swapped)
150 ps, ``ret_heads`` and ``disp_``    3,458       861 (120     89.7 ps at
(92,804 paths)                                     sized, 741   ``ret_heads``
                                                   swapped)     still
=====================================  ==========  ===========  ===========

The 150 ps probe gained nothing at ``ret_heads`` over the 100 ps one. Its
worst path after the repair starts at ``u_merger.target[1][45]_reg``, an
SDFHx1 whose QN took 102.9 ps at 108.1 ps of slew, which the kit's bar on
SDF* cells kept from being sized. The repair therefore opens the SDFH scan
flops to sizing within their family (sizing keeps a flop's pins and
function).

The ECO stage with the repair, on T19's routing stage
-----------------------------------------------------

A copy of the release build (``/var/cache/ugento-rob/b21``, not committed)
ran ``flow/top/eco_rounds.sh 3`` with the new ECO stage by hand, from
04:00. Round 1 ran before the SDFH sizing above was added; rounds 2 and 3
ran with it. The round table:

::

    round  start_ss  estimate_ss  extracted_ss  extracted_tns_ss  inputs_ss  markers  kept
    1      -100.8    -10.9        -10.9         -11.9             55.7       15       yes
    2      -10.9     -4.3         -0.0          -0.0              95.1       0        yes
    3      -0.0      0.1          0.2           0.0               100.7      0        yes

``inputs_ss`` is the worst path into the partition pins in the top's own
timing at SS. Round 1 swapped 833 cells in threshold alone, SLVT 2.3%: the
stage's usual swap repair took the paths into the pins from -47.6 to +1.4 ps,
and the margin repair then swapped 405 cells on them, to +55.7 ps.
Round 2's repair changed 81 cells on those paths (55.7 to 99.1 ps
estimated, 95.1 ps extracted); its route stopped twice on DRT-1231 at
``slot_pc[454]_reg/SE`` and ``slot_pc[187]_reg/SE`` as in R18, and the third
attempt's passes went from 2,126 markers to 0. Round 3 added 28 hold buffers
and changed 11 cells on the paths into the pins (58 nets rerouted, one route
attempt), and the stage stopped with setup met at SS and the margin met.

Flat timing on each round's database (netlist written from the round's
database, the round's SPEF, R11 in every copy):

=====================================  ==========  ==========  ==========  ==========
Figure                                 Release     Round 1     Round 2     Round 3
=====================================  ==========  ==========  ==========  ==========
Setup WNS at SS, func                  -46.7 ps    -14.8 ps    +0.2 ps     +0.5 ps
Loop through the ``ret_*`` pins        -14.4 ps    +48.6 ps    +77.3 ps    +77.3 ps
Worst ``ret_heads`` arrival            908.4 ps    840.5 ps    819.0 ps    812.3 ps
Worst dispatch arrival                 1,035.5 ps  969.3 ps    953.4 ps    950.1 ps
Hold WNS at FF, func                   -0.1 ps,    not run     +5.3 ps     +5.3 ps
                                       +5.3 ps
=====================================  ==========  ==========  ==========  ==========

On round 3's database all eight sessions of flat timing pass (from 05:24):
setup +0.5 ps at SS in func, capture and bist and +737.8 ps in shift, hold
+5.3 ps at FF in all four modes; its per-bit arrivals, 806.0, 793.8, 812.3
and 802.4 ps, lie within the budgets below less their 55 ps.

(The release column's hold figures are with the flat design's own reference
register and with the top's; see below.) Round 2's per-bit arrivals, over the four copies, were
806.5, 793.8, 819.0 and 802.5 ps. Each bit takes its arrival plus 55 ps,
rounded up to 5 ps: 865, 850, 875 and 860 ps (commits 74cb4bd and 871a1ab;
the first commit had 855 ps on bit 3 from the repaired database before the
route, 799.6 ps). At these budgets R11's netlist would keep 17.5, 18.7, 3.2
and 24.8 ps. The dispatch budget stays at 905 ps (plan, Partition port
budgets).

Flat hold: the top's port reference
-----------------------------------

The FF hold miss ran from the top's input ``disp_entry[25]`` to
``slot_entry[25]_reg``, a path inside the top that the top's sign-off read at
+10.9 ps. Flat timing counted the port's budget from
``u_cluster0/u_status.seq_q[0][14]_reg`` (clock at 190.0 ps), because the
top's SDC takes the register at the mean clock arrival and over the flat
design the mean includes the partitions' registers; the top's sign-off took
``ret_exc_seq[9]_reg``. The flat script now reads the reference registers
from the top sign-off's effective SDC for the same mode and corner, and the
top's SDCs use them when given (design review L16). On the release's
netlists flat hold then reads +5.3 ps at FF in func and in shift. Given an
empty SDC the script stopped:

::

    Error: flat_timing.tcl, 92 flat: no reference pin in /var/cache/ugento-rob/probe/s14/empty.sdc

Partitions R12 and R13
----------------------

R12 is the partition at the new budgets: ``make top THREADS=8
TOP_THREADS=8`` from a checkout at 871a1ab, in a copy of the release build
(``/var/cache/ugento-rob/b22``), from 04:52, rebuilt the partition from its
floorplan on. Its routing stage extracted -33.1 ps at SS (R11: -73.6 ps);
its ECO stage repaired to +0.1 ps on the estimate, and the route and
extraction after it read -6.1 ps:

::

    Startpoint: ret_heads[0] (input port clocked by clk)
    Endpoint: head_entry[38]_reg (rising edge-triggered flip-flop clocked by clk)
                   232.1  232.1   clock network delay (propagated)
                   865.0 1097.1 ^ input external delay
       2.7   25.5   10.4 1107.6 ^ ret_heads[0] (in)
      11.1   17.5   19.7 1127.3 ^ input3908/Y (BUFx12f_ASAP7_75t_SL)
    ...
       1.4   19.9   30.1 1325.8 v _30889_/Y (AO21x1_ASAP7_75t_L)
                   199.5 1375.5   clock network delay (propagated)
                   -35.0 1340.5   clock uncertainty
                   -20.6 1320.0   library setup time
                           -6.1   slack (VIOLATED)

``make signoff`` went on from there (05:54) and the partition's sign-off
read:

::

    OPEN  slack        69 of 72 items passed, 345 s
            fail setup/func/SS: -0.007316 ns (at least 0), ret_heads[0] to head_entry[38]_reg/D; 39 of 6467 endpoints miss, by 0.06654 ns in all
    SIGNOFF OPEN rob_cluster (not signed off): 27 passed; open: slack

with hold +5.5 ps and 16.20 mW. The ECO stage's single round had spent its
gain on the 20 nets that it rerouted and its 6 hold buffers. Its repair now
aims 10 ps above met setup (commit 35c7e5a), and the run was stopped during
the top's clock tree. R13 is R12 with that ECO stage, run in a copy of its
build (``/var/cache/ugento-rob/b23``): the repair resized 387 cells (372 in
threshold alone, SLVT 1.6%) and reached +3.9 ps on the estimate, and the
extraction after the route of 35 nets read +4.8 ps at SS.

The partition's sign-off on R13 (``signoff run signoff/rob_cluster.toml -j 6``
in a checkout at 35c7e5a, 06:20 to 06:31):

::

    FAIL  slack        72 of 73 items passed, 424 s
            fail pending/*: nothing fails under the pending row rob_cluster:slack: remove the row
    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.003635, recorded as -0.0363 (within 0.0235)
    figures: ... power_mw=16.214 period_ns=1.176 setup_slack_ns=0.003635 hold_slack_ns=0.00545 ...
    SIGNOFF FAIL rob_cluster (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every timing item passed: setup +3.6 ps at SS, hold +5.5 ps. The two
failures are the pending row, which nothing fails under any more, and the
record, which holds release 1.1's -36.3 ps and is written again by a release
run's ``--record``. Both pending rows were removed (``rob_top:levels`` waited
on this one).

Flat timing with R13 in every copy, on the T19b top of round 3 (R13's
sign-off netlist and its ECO stage's SPEF, from 06:50), passed in all eight
sessions: setup +0.5 ps at SS in func, capture and bist and +737.8 ps in
shift, hold +3.7 ps at FF in all four modes, the loop through the ``ret_*``
pins at +79.1 ps at worst (``u_cluster3/head_entry[6]_reg`` into
``u_cluster0/head_valid[0]_reg``). This mixes a top built on R11's views
with R13; the top built on R13 is T21, below.

Top T21
-------

``make top THREADS=8 TOP_THREADS=8`` from a checkout at 35c7e5a in the
R12 build folder, with R13's partition copied in (06:17): the top from its
floorplan on. The routing stage's repair of the paths into the partition
pins, on the global routes, found 53,142 paths under 100 ps on 2,831 cells
and took the worst from +0.3 to +34.4 ps (398 cells changed, 193 of them
sized); SLVT stayed at 0.1%.

The routing stage then ended far from T19's (``route_report.txt``):

::

    SS setup_wns_ps -276.3 setup_tns_ps -11495.7 hold_wns_ps 0.0 hold_tns_ps 0.0
    FF setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps -71.2 hold_tns_ps -450.6

against -100.8 ps and +1.4 ps in T19. Already at global route, before any
repair, FF hold read -212.1 ps (T19: -3.7 ps), and the routing stage's hold
repair inserted 4 buffers and stopped short (``RSZ-0064``) at -111.8 ps. A
probe of the two global-route databases found the worst hold path in T21
ending at ``u_pc_bank4.u_ram/raddr_in[1]`` with the macro's clock late:

::

     2   69.0    8.1   29.2  256.8 ^ clk_pc_4/Y (BUFx12f_ASAP7_75t_L)
                498.4  220.3  477.1 ^ u_pc_bank4.u_ram/rclk (fakeregfile_64x64)

and the routing stage's extraction gives ``clk_pc_4_net`` 70.3 fF, against
50.3 to 53.1 fF for the other seven PC clock nets and 51.6 fF in T19. One
PC macro's clock wire was detoured; why was not found (design review L18).

ECO round 1 swapped 526 cells in threshold and took SS to +0.1 ps and the
partition pins from +37.3 to +97.9 ps, with FF hold still at -71.1 ps. Round
2 added 126 hold buffers (FF hold +8.1 ps on the estimate), resized 12 cells
and tore up 152 of the 278 changed nets; its route's first pass left 1,552
markers and later passes 6, then 5.

That route ended with 5 markers against the routing stage's 3, and the ECO
stage's clean-up phase ran on real markers for the first time:

::

    eco: hold21458 back from BUFx3_ASAP7_75t_R to BUFx2_ASAP7_75t_R
    eco: clean-up 1: 5 markers, 1 cells back to their routing-stage master, 5 of 5 nets torn up and routed again: net21448 net15216 {slot_data\[87\]} {u_pc_bank5.rdata\[34\]} _09851_

The route after it left 56 markers on its first pass and was still running
when this record was written (08:58). The build goes on to the final stage,
and a watcher then starts ``make signoff THREADS=8 TOP_THREADS=8
SIGNOFF_ARGS=--record`` from a clean checkout of the latest commit in the
same build folder; neither result is in this record.
