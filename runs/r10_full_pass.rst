R10: assertions from the first reset, partition R3 and top T10
==============================================================

Runs of 2026-12-23 from 22:12 UTC and of 2026-12-24. The build folder of
the earlier runs was not there, so every stage ran again from the committed
files, partition at 8 threads, top at 8. Figures are at SS with the SDC's
derates unless a corner is named.

Gate-level simulation of the top
--------------------------------

``signoff run signoff/rob_top.toml --only gatesim`` on the synthesized top
(with the partition's views from its unrouted tree standing in for the
routed ones, which the check only reads for the build) failed all 12 runs
from every start (three random ones and all ones), each at 1,000 ps, the
first clock edge::

    [1000] %Error: rob_cluster_dispatch.sv:127: Assertion failed in
    rob_tb.dut.u_u_cluster2.u_dispatch: 'assert' failed.

The check models each partition by its RTL and fills every register with a
random value (or ones) at time 0. The assertions' disable term, the
partition's registered reset ``rst_n_q``, was itself one of those registers,
so at the first edge, before the reset had reached it, the assertions judged
random state. Every module with assertions now arms them with a flag that
the first reset sets (commit f299d63); the flag is initialised low, only
assertions read it, and synthesis drops it with them. ``rob_bank`` takes the
partition's registered reset for its assertion. The same gatesim run then
passed 12 of 12 on the synthesized top. The RTL bench passed at the
partition level.

No logic changed, but the partition's netlist did: synthesis of the changed
RTL gave a different mapping (the same RTL at commit 1ab7592 gave a
byte-identical ``synth.v``, so synthesis itself repeats). The partition was
therefore built again, as run R3.

Partition: run R3
-----------------

``make cluster`` at commit f299d63, 8 threads, 22:28 to 23:06:

================================  ==============  ============
Stage                               P13, C1, R2       R3
================================  ==============  ============
Cell area after placement (um2)            3,431       3,433.1
Setup after placement (ps)                 -38.7         -40.9
Setup after the tree (ps)                  -70.8         -73.3
Routed, extracted (ps)                     -74.6         -71.5
Router markers                                 0             0
================================  ==============  ============

R3's mean clock insertion at the flops is 217.8 ps at SS, the figure that
the top's tree is balanced to.

Detailed routing took 1,365 s. ``signoff run signoff/rob_cluster.toml -j 6
--record`` on R3: **SIGNOFF OPEN, 25 passed**, open slack and electrical
(pending):

* setup at SS -73.1 ps in func, capture and bist, 231 of 6,467 endpoints,
  every one from ``ret_heads`` into the head slots; output setup -32.0 ps at
  SS from ``bist_fail[3]_reg`` to its port (2 of 227 outputs), new in R3;
* slew over 0.32 ns on 42 pins at SS and 27 at FF (worst 0.333 ns), and
  ``scan_out[0]`` unbuffered.

Gatesim passed 24 of 24 on the partition's own netlists.

The timing ECO stage that the flow then held but did not call
(``make eco-cluster``, ``flow/cluster/eco.tcl``) ran once on R3's routed
database (X1), 6 threads, in 858 s: threshold swaps on 802 cells, 65 resized, 11
added; SS setup -71.5 to -37.7 ps extracted (TNS -10,441.5 to -2,689.6 ps),
TT and FF met, hold unchanged or better, 3.5% SLVT, no router marker. The top's run T10 used R3's views, without it.

Partition: run R4, the ECO in the chain
---------------------------------------

The ECO stage then joined the partition's chain (commit 4b99ff4):
``final-cluster`` reads ``eco.odb``, and the ECO also puts a buffer between
the last scan flop and ``scan_out[0]``. A ``repair_design`` for slew was
tried in the ECO and stopped at once on RSZ-0074 (a route rebuilt from the
router's guides reached 1 of 6 pins), so it is not there. ``make cluster``
ran the ECO on R3's routed database in 730 s: 802 threshold swaps, 65 cells
resized, 12 added, no router marker; extracted SS setup -71.5 to -35.0 ps
(TNS -10,441.5 to -2,585.1 ps), TT +29.4 ps, FF +60.3 ps, hold +8.1 ps at
FF.

``signoff run signoff/rob_cluster.toml -j 7 --record`` on R4: 26 checks
ran; slack open (SS -36.3 ps in func, capture and bist, 214 of 6,467
endpoints, every one from ``ret_heads`` into the head slots; the output
setup miss at ``bist_fail[3]`` is gone), and electrical failed only on the
pending row that no miss stood under any more: every slew, capacitance and
port-buffer item passed, the ECO's resizing having taken the slow pins under
0.32 ns. With that row removed, ``--only electrical,slack`` gave electrical
PASS (25 of 25) and slack OPEN. The run's verdict line read SIGNOFF FAIL for
that reason; the partition is not signed off while its slack is open.
Gatesim 24 of 24, mutants, coverage, drc and lvs passed.

Top: the flow's changes and their trial
---------------------------------------

A trial ran the committed top flow on partition views written from R3's
unrouted tree (``flow/cluster/views.tcl`` without extraction), to test the
new scripts before the partition was routed:

* A hold repair of every check in the shift mode stopped at its buffer
  limit (RSZ-0060) after 2,023 buffers: shift hold also missed at about
  2,000 data pins at FF, by up to 43.6 ps. The new ``hold-test-top`` stage
  therefore repairs only the reset synchronizers' removal and, after the
  shift SDC's exception was taken out, the BIST start synchronizer's first
  stage; the other shift hold checks are left to sign-off.
* Global routing had no overflow; SS setup was -186.2 ps at global route.
  A setup repair inside the incremental global route, on a copy of the
  global-routed database with the tree's non-default rules taken off, took
  -161.5 ps to -42.0 ps in 183 s.

Top: run T10
------------

``make top`` at commit c18b70a, 8 threads, on R3's views. The route
stage was started four times on the same tree:

1. With a setup repair inside the incremental global route and the tree's
   non-default rules taken off: SS -306.1 ps at global route (968
   endpoints, 113 overflows); the repair printed no progress in 32 minutes
   and was stopped.
2. With repair_design inside the incremental global route, the rules kept:
   SS -250.9 ps at global route, 102 overflows; repair_design printed no
   progress in 10 minutes and was stopped.
3. With the repairs before the incremental window (as the hold repair in
   T9): stopped after 30 s to take the shift SDC's exception out.
4. The same, with the new hold-test stage: the run recorded here.

==================================  ==========  ==========  ==========
Stage                                 WNS (ps)    TNS (ps)   Hold (ps)
==================================  ==========  ==========  ==========
Placement (19.9% of the rows)            -46.2        -313       +18.5
Tree, before repair                     -129.9     -66,291       -52.7
Tree, after repair                       -95.5        -921   0.0 (FF +5.1)
Global route, 102 overflows             -312.8    -122,552  -58.7 (FF)
After slew and hold repair              -276.1    -152,170         0.0
==================================  ==========  ==========  ==========

The tree was balanced at placement to 1.7 ps off its target (register mean
440.3 ps, partition clock pins 196.7 to 222.9 ps, target 1.05 times R3's
217.8 ps). Timed again on the global-routed database of the route stage's
first start (same tree, its non-default rules taken off), the registers'
mean came to 449.9 ps (416.4 to 530.1 ps) and the partition pins' to
189.1 ps: the registers sit 260.7 ps after the pins against the 228.7 ps
target, 32 ps late, and spread over 114 ps. That start's worst path ran from
``u_dispatch.slot_cluster[2]_reg``, clocked at 494.3 ps, whose output
carried 378.5 ps of slew into a 147.8 ps wire, to
``u_cluster2/disp_entry[178]``. In this run the worst path at global route
runs from ``u_dispatch.slot_cluster[0]_reg`` (clocked at 460.6 ps) through
the router's logic, about 1,100 ps, to ``u_cluster1/disp_entry[162]``, whose
clock pin the capture edge reaches at 160.6 ps (early arrival). Slew repair at global route (207 buffers on 131 nets) and hold
repair (281 buffers) took the worst slack to -276.1 ps.

The shift-mode hold stage inserted delay cells on ``rst_n`` and into
``u_start_sync.meta_reg``: shift hold there went from -389.4 ps (SS, the
synchronizer's first stage) and -48.4 ps (removal at ``u_reset_sync``) to
met, +85.5 ps removal at FF. Its report also lists the shift hold misses
that it leaves to sign-off, -28.9 ps at FF (``u_credit.freed[3][3]_reg``, PC
macro write data).

Global routing overflowed 102 times (T9: 54), most in four places: the
column's channel between the north and south partitions (x 100 to 110 um
and 150 to 160 um, y 120 to 130 um), the column's north-east corner again
(x 160 to 180 um, y 190 to 210 um) and the west channel (x 70 um, y 110 to
130 um). The detailed router's passes left these violation counts (0 to 13):

    54,124  30,412  30,370  10,627  6,625  4,563  3,509  2,996  2,576  2,222
    1,800  1,622  1,467  1,366

Its first pass took 16.5 minutes (peak 26.5 GB), the later ones 7 to 13,
and after the tenth each pass removed only 7 to 19% of what was left, so
at that rate the router would not end within this session.
The first pass's 54,124 (T9: 48,693) hold 12,882 end-of-line keep-outs on
M2 and 8,809 shorts on M3, so the padding of one site on each side did not
lower the count. The run was stopped during the router's fifteenth pass, at 04:08, as it
could not end within the session; T10 was made on
R3's views, so its layout would not be the committed flow's in any case, as
R4 changed the partition's views.
