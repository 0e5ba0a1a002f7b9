R18: the top's ECO in phases, a threshold-swap round, and the release run
=========================================================================

Times are UTC on 2026-12-25. This round starts from the build of R17: the
partition R11 and the top T19's routing stage, in the same build folder. The
routing stage's database is unchanged; only the ECO stage and what follows it
were run again.

T19's ECO round, run again with each route in a session of its own
-------------------------------------------------------------------

R17's ECO round had run the detailed router again in the session in which it
had stopped on a pin without an access point (DRT-1231), and ended at 3,281
markers. The stage was rewritten (commit 09641dd) so that each phase is a
session of its own: a repair phase writes the globally routed database, a
route phase runs the detailed router once and, on DRT-1231, tears up that
pin's net, writes the database and exits with status 3 for the driver to
start the next route phase. Each attempt keeps its marker report.

The repair was the same as in R17 (SS -100.8 ps to an estimate of -9.6 ps, 1
cell added, 39 resized, 423 threshold swaps, 13 moved, 121 nets torn up with
the 7 at the routing stage's markers). The route phases, from the router's
log:

=======  ====================================================================
Attempt  Result
=======  ====================================================================
1        ``[ERROR DRT-1231] Pin slot_pc\[454\]_reg/SE does not have access
         point`` about 2 minutes into the first pass; ``scan_en_leaf_72_y``
         torn up
2        ``Completing 30% with 3281 violations``, then DRT-1231 on
         ``slot_pc\[187\]_reg/SE``; ``scan_en_leaf_95_y`` torn up
3        ``Completing 30% with 3285 violations``, ``60% with 5663``; stopped
         by hand
=======  ====================================================================

So the count of R17 was not made by the rerun in one session: a fresh
session reaches it too. A probe on attempt 3's input database ran two router
passes alone: 10,172 markers after the first and 1,755 after the second,
1,558 of them (89%) in the north pin strip (y from 195 um to the die's top
edge, x 71 to 215 um), mostly M2 to M4 shorts, end-of-line and spacing
between nets that the round had not touched (``net14332`` alone has 34).
The router's first pass reroutes far more than the torn-up nets: T18's ECO
round (102 nets) left 11,181 markers after it and converged to 0 in thirty
passes, while T19's stayed at 3,281 from the eleventh pass on (R17).

One difference in the strip, counted by a probe on both routing-stage
databases (cells between x 60 and 220 um and above y 195 um, fillers and taps
left out): T18 has 11,890 cells of 1,541 um2 with 792 delay cells, T19
12,431 cells of 1,570 um2 with 1,488 delay cells, the difference being
mostly the shift-mode hold repair of the input registers (commit 2d93c95).
Whether that is why the strip does not converge was not tested.

A round of threshold swaps alone
--------------------------------

A session on T19's routing-stage database and SPEF ran ``repair_timing
-setup -sequence vt_swap`` with the routed check answered false, so that the
extracted parasitics stand. It took SS setup from -100.8 ps to -4.6 ps with
427 cells changed and 2 pin swaps. Pin swaps change a net's pins, and the
repair also resized two cells (``input16998`` from BUFx4f to BUFx6f,
``_46217_`` from OR3x1 to OR3x2), which the new phase's check caught on its
first run:

::

    Error: eco.tcl, 304 eco: the swap round resized input16998 from BUFx4f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL

The swap phase (commits 09641dd and f5153fa) therefore leaves pin swaps out
and puts a resized cell back to its size in the flavour that the repair
chose. It then checks that no cell was added, removed, resized or moved and
that every net has the pins it had, and writes the database with the input's
wires and markers. Round 1 of the ECO stage is now this swap round, and the
routed rounds follow it.

=========================  ==========  ==========  ==========
T19, ECO round 1           start       estimate    extracted
=========================  ==========  ==========  ==========
Setup WNS at SS (ps)       -100.8      -10.9       -10.9
Setup TNS at SS (ps)       -18,882.1   -11.7       -11.7
Hold WNS at FF (ps)        1.4         1.4         1.4
Setup WNS at FF (ps)       149.6       164.6       164.6
Threshold swaps                        428
SLVT share                             1.2%
Router markers             15          15          15
Slew pins at SS            35          35          35
=========================  ==========  ==========  ==========

The swap round repairs neither slew nor hold margin, and it keeps the
routing stage's 15 markers (design review L15). Those are left to the routed
rounds that follow it.

The routing stage's 15 markers
------------------------------

From T19's ``route_drc.rpt`` (shortened):

::

    Short  srcs: net:flush_boundary\[9\] inst:u_cluster0     (80.5810, 124.3200) on Layer M4
    Short  srcs: obstruction:  net:head_entry\[157\]         (80.7570, 123.1360) on Layer M6
    Short  srcs: obstruction:  net:head_entry\[156\]         (80.8850, 127.2320) on Layer M6
    Short  srcs: inst:u_pc_bank0.u_ram net:u_pc_bank0.rdata\[42\]  (109.4290, 153.5040) on Layer M4
    Short  srcs: obstruction:  net:u_pc_bank0.rdata\[53\]    (109.6690, 156.5440) on Layer M6

The unnamed obstructions are the top's M6 band blockages (``m6_bands.txt``:
bands from 119.376 to 129.808 um and from 150.736 to 161.168 um among
others). Five nets reach ``u_cluster0``'s east-edge pins at y 122 to 127 um,
inside the first band, and two reach ``u_pc_bank0``'s pins inside the
second, and the router's vias put M6 pads into the bands. The floorplan is
not changed in this round, which would need a new top route; the ECO's
routed rounds tear these 7 nets up and route them again (below).

Hand-off constraints for each corner
------------------------------------

The hand-off wrote each mode's SDC from a session holding SS, TT and FF,
so the reference pin of every port budget was the SS session's. ``make
handoff`` now writes ``LEVEL.MODE.CORNER.sdc`` from a session holding that
corner alone with that corner's SPEF (commit 5d6e573). Tried on T18 and R10's
databases: 46 views and a manifest; in func the budgets' reference pin is
``slot_entry[327]_reg/CLK`` at SS and ``slot_pc[202]_reg/CLK`` at TT, and
the SS and FF files of every mode differ.

The release run
---------------

``make signoff THREADS=8 TOP_THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout at commit 2096ba0, with the build folder of R17 (23:39 on
2026-12-25 to 01:52 on 2026-12-26). Every stage up to the top's routing was
up to date; the ECO stage and the final stage of the top ran. The ECO stage's
round table:

::

    round  start_ss  estimate_ss  extracted_ss  extracted_tns_ss  markers  kept
    1      -100.8    -10.9        -10.9         -11.7             15       yes
    2      -10.9     -4.3         -0.1          -0.1              0        yes
    3      -0.1      0.1          0.2           0.0               0        yes

Round 2 resized 8 cells (6 of them slew drivers), added a hold buffer, moved 5
cells and tore up 32 nets, the 7 at the routing stage's markers among them.
Its route stopped twice on DRT-1231 (``slot_pc\[454\]_reg/SE`` and
``slot_pc\[187\]_reg/SE`` again), and the third attempt's passes left 641,
93, 65, 23, 17 ... 2, 1 and 0 markers. The 35 slew pins went to 0 on
extraction, and FF hold from 1.4 to 8.8 ps. Round 3 added 29 hold buffers
(FF hold 10.9 ps), tore up 57 nets, and its route reached 0 markers in 6
passes. The stage stopped on met setup at SS.

The run's summary (``build/signoff/summary.txt``):

::

    rob_cluster   exit 0   SIGNOFF OPEN rob_cluster (not signed off): 27 passed; open: slack
    power_sources exit 0
    scan_check    exit 0
    scan_sim      exit 0
    rob_top       exit 1   SIGNOFF FAIL rob_top (not signed off): 25 passed; failed: slack, clocks, electrical; open: levels
    checks        exit 2

The top's three failures were its pending rows alone:

::

    FAIL  electrical   25 of 26 items passed
            fail pending/*: nothing fails under the pending row rob_top:electrical: remove the row
    FAIL  slack        87 of 88 items passed
            fail pending/*: nothing fails under the pending row rob_top:slack: remove the row
    FAIL  clocks       29 of 30 items passed
            fail pending/*: nothing fails under the pending row rob_top:clocks: remove the row

The rows were removed (commit e83fa3e) and ``make signoff`` was run again
from a clean checkout at that commit (below). The checks step failed only on
flat timing:

::

    checks-flat: func     SS  FAIL: setup WNS -46.7 ps, retire loop -14.4 ps
    checks-flat: func     FF  FAIL: hold WNS -0.1 ps, retire loop 30.7 ps
    checks-flat: shift    SS  PASS: setup WNS 737.9 ps, retire loop 18809.6 ps
    checks-flat: shift    FF  FAIL: hold WNS -0.2 ps, retire loop 30.7 ps
    checks-flat: 7 of 8 sessions failed

(capture and bist read as func). The retire loop through each copy's pins at
SS, func:

=============  ===============  ===============
Partition      through ret_*    through head_*
=============  ===============  ===============
u_cluster0     +1.5 ps          -14.4 ps
u_cluster1     -6.1 ps          +4.8 ps
u_cluster2     -14.4 ps         +1.5 ps
u_cluster3     -11.1 ps         +16.5 ps
=============  ===============  ===============

The worst loop path runs from ``u_cluster0/head_entry[48]_reg`` through the
merger into ``u_cluster2/head_entry[83]_reg``. So the loop itself misses by
14.4 ps across the hierarchy, and the partition's -36.3 ps behind
``ret_heads`` is not a budget artifact that a re-derived input delay would
close.

The worst flat setup path (-46.7 ps at SS, func) runs from the top's
``u_dispatch.slot_cluster[0]_reg`` through the lane router into
``u_cluster2/u_dispatch.lane_entry_q[1][15]_reg``. Its last top stage is a
NAND2x1 (``_33873_``) on the wire to the partition pin, with 230.2 ps of slew
at the pin; the partition's input buffer then takes 84.2 ps. Each level's
sign-off meets its own side of this path (the top +0.3 ps against the
partition's input budget), so the difference lies in the input slew that the
partition's constraints assume for its dispatch pins against the slew that
the top delivers. Neither side was changed in this round.

The loop's top part, from the ``head_*`` pin of ``u_cluster0`` to the
``ret_heads`` pin of ``u_cluster2``, takes 749 ps at SS, over its 620 ps
window. It holds an INVx1 (``_51687_``, 135.3 ps with 112.4 ps of slew), a
BUFx2 (``place11878``, 84.3 ps) and an AND4x1 (``_52614_``, 88.4 ps with
132.6 ps of slew). The top's sign-off times that path against the
partition's Liberty setup on ``ret_heads`` and reads +0.3 ps at worst, so
the ECO stage, which stops at met setup, had no reason to size these cells.
A probe session on the release's ECO database and SPEF ran ``repair_timing
-setup -setup_margin 60 -sequence vt_swap,sizeup -skip_pin_swap``: 1,668
cells resized, and every top path reached +59.9 ps on the routed parasitics,
as an estimate with no route. Arrivals at ``ret_heads`` earlier by that much
would let the budget rule (plan, Partition port budgets) give the partition
about 60 ps more than the 905 ps budget does, against its -36.3 ps. This was
not built: the budget is in the partition's build constraints, so it needs a
new partition and top.

Figures of the run, both levels (``report.json``):

=====================================  ==================  ==================
Figure                                 rob_cluster (R11)   rob_top (T19)
=====================================  ==================  ==================
Setup at SS, func, capture, bist       -36.3 ps            +0.3 ps
Setup at TT, FF                        +38.5, +74.8 ps     +163.5, +240.0 ps
Hold, worst mode and corner            +1.4 ps (shift FF)  +10.9 ps (FF)
Static drop VDD, VSS                   0.325%, 0.344%      1.126%, 1.024%
Power at TT (workload)                 16.25 mW            100.1 mW
Port-register skew at SS               17.5 ps             29.6 ps
Placed cells                           24,829              36,323
Router and DRC markers                 0, 0                0, 0
=====================================  ==================  ==================

In the same run: scan check PASS (8 chains of 1,866 to 1,868 flops, partition
chains of 1,559 and 1,558), scan simulation PASS (456 capture checks), BIST
on the final netlists PASS (``0000001`` on good macros, the seeded bit alone
in each of the 24 runs), four-state check PASS, SLVT 3.8% and 1.2%,
floorplan check PASS, power 89.76 mW workload and 68.68 mW BIST at TT
(estimates).

A ``make handoff THREADS=8 TOP_THREADS=8`` from a second clean checkout at
2096ba0 wrote the 46 views and the manifest, and the same command from a
clean checkout at e83fa3e, with every stage up to date, wrote the manifest
again at that commit (``46 views at e83fa3e82ac2...``). A first call of it with
``THREADS=4`` ran the partition's floorplan and scan stages again, because a
stage's stamp holds its command line and so its thread count; it was stopped
in the placement stage before that stage wrote anything. The floorplan and
scan databases it wrote were byte for byte those that the same stages wrote
again with ``THREADS=8``, and the placement stage's stamp was written again
for its unchanged inputs and output, so no later stage ran again.

The release run at e83fa3e
--------------------------

``make signoff THREADS=8 TOP_THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout at commit e83fa3e with the same build folder (01:51 to 02:58 UTC on
2026-12-26). Every build stage was up to date, so both levels' sign-off runs
and the checks ran on the databases above. Its summary:

::

    # make signoff at e83fa3e, 2026-12-26T01:51:50Z
    rob_cluster   exit 0   SIGNOFF OPEN rob_cluster (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    power_sources exit 0
    scan_check    exit 0
    scan_sim      exit 0
    rob_top       exit 0   SIGNOFF OPEN rob_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
    checks        exit 2

The checks failed on flat timing alone, with the figures of the first run (7
of 8 sessions). SLVT 3.8% and 1.2%, the floorplan check, the four-state and
BIST netlist simulations (the seeded bit alone in each of the 24 runs) and
power passed, as did the scan check and the scan simulation. Every figure
equals the first run's, and ``runs/signoff.csv`` holds this run's record.
This is release 1.1 (README).
