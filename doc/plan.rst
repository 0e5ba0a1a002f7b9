Ugento-ROB plan
===============

Ugento-ROB retires the instructions of a core with four execution clusters.
Rename dispatches up to eight entries a cycle, each execution cluster owns a
completion queue that holds its entries in program order, and the top merges
the oldest entries of the four queues and retires up to eight a cycle in
order. The design is built on ASAP7 at 850 MHz (a 1.176 ns clock) and signed
off at two levels: the partition ``rob_cluster``, hardened once and placed
four times, and the top ``rob_top``. The ports and cycle rules are in
:doc:`interface`. This document gives the structure, the sizes, the floorplan,
the clocks and the budgets behind them.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Dispatch lanes (partition)
     - Register up to four entries a cycle from the top and write them to the
       banks and the status array at the next edge. Lane k takes index
       tail + k.
   * - Entry banks (partition)
     - Four ``fakeregfile_32x46`` macros behind ``rob_bank``. Entry i is in
       bank i mod 4, row i div 4, so four consecutive entries always use four
       banks.
   * - Status array (partition)
     - Valid, done, exception, cause and a copy of the sequence number for
       every entry, in flops. Six writeback ports with registered inputs.
   * - Head window (partition)
     - Twelve slots of flops holding the oldest entries. Slots 0 to 3 are the
       heads, which leave the partition straight from flops. Only the heads,
       the valid bits and the head pointer shift with the retired heads.
       Slots 4 to 11 are held as they stood before the previous shift and
       read through a select on the registered shift. Every cycle the
       refill issues as many bank reads as fit, up to four, only for entries
       written at an earlier edge.
   * - Flush (partition)
     - Clears every entry younger than the boundary in the status array, the
       window and the lanes, moves the tail back and reports the count.
   * - Dispatch register and router (top)
     - Register the accepted group, steer each cluster its entries on four
       lanes, write the PC table and the configuration registers.
   * - Credits (top)
     - Count free entries for each cluster and drive ``disp_ready``.
   * - Merger (top)
     - Place the sixteen heads in an eight-slot window by sequence number
       against the retire pointer, count the leading retirable slots and
       return each cluster its share.
   * - Retire stage (top)
     - Select the retired payloads, write the committed register map, drive
       the free list and the commit token, report exceptions.
   * - PC table (top)
     - Eight ``fakeregfile_64x64`` macros behind ``rob_pc_bank``, interleaved
       by sequence number. Read only for an exception.
   * - Test (top)
     - IEEE 1149.1 TAP, a March C- engine for the PC table and one in every
       partition, the BIST result register, the clock mux and the reset
       synchronizer.

Sizes
-----

Each cluster holds ENTRIES entries. The parameter may lie between 96 and 128
without changing the throughput, because the in-flight depth at eight a cycle
is far below either figure. The cell count at the first full synthesis
decided it (record ``runs/r01_entries.rst``).

ENTRIES must be a multiple of four, because a refill reads consecutive
indices and relies on them falling in different banks.

An entry accepted in cycle a is written at the edge that ends a+2, read in
a+3 at the earliest and loaded at the edge that ends a+4. So when one of a
cluster's four oldest entries was accepted in cycle t-5 or earlier, it is a
head in cycle t. This is the partition's throughput rule, which the window
model proves and the testbench asserts.

The first estimates were about 22,000 cells for the partition and 16,000 for
the top's own logic, or 104,000 for the four partitions and the top. The
specification sets the count at twice those figures, 44,000 cells for the
partition and 32,000 for the top. Sign-off takes that count as the planned
size and allows 1.5 times it in the synthesized netlist, buffers and ties
aside (66,000 and 48,000). Placed cells are not held to it. The table below
gives the counts of runs R4 and T15, and R14 rebuilt both levels to the same
netlists. At 30,195 cells the top's synthesized netlist is within about 6%
of the specification's 32,000, and its 26,257 cells without buffers and ties
are 55% of the sign-off bar.

Synthesis is flat, so the top's cells were counted by module in a synthesis
of T15's RTL with the hierarchy kept. The committed register map takes about
10,200 of them, because its 64 entries of 9 bits are written by eight lanes
and read by eight. The dispatch register and router take about 6,100, the
merger 5,900, the PC table's write select 3,100 and the retire stage 2,100.
The eight PC banks, the BIST engine, the credits, the TAP and the rest take
3,500 together. These module counts add up to 30,857, which is 2% more than
the flat netlist, because flat synthesis shares logic across the modules.

After the clock tree, repair and the timing ECO, the four partitions and the
top hold 138,291 placed cells, a third more than the 104,000 first
estimated.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 20 20

   * - Level
     - First estimate
     - Specification
     - Synthesized (buffers and ties aside)
     - Placed, taps and fill aside
   * - Partition (R4)
     - 22,000
     - 44,000
     - 24,501 (22,041)
     - 25,218
   * - Top's own logic (T15)
     - 16,000
     - 32,000
     - 30,195 (26,257)
     - 37,419
   * - Four partitions and the top
     - 104,000
     - 208,000
     - 128,199 (114,421)
     - 138,291

The partition's outline is fixed at 69.88 x 91.80 um of core and a die of
72.04 x 93.96 um (6,769 um2), which is 54% starting utilization with the
banks and their halos on R11's netlist. The floorplan stops above 60%. An
outline sized from each netlist's cell area moved the M6 bands against the
strap grid, so that a band could cover the VSS strap over a bank (R15).

The four banks stand in one column against the east edge of the core, with a
5.4 um channel between them and the dispatch pins. Over the banks M4 belongs
to the macros, so inside an M6 band beside the stack no horizontal layer
crosses it: a net from the channel to the west of the stack had to leave the
band on the channel's few vertical tracks, and in R11 and R16 the router
shorted such nets into ``u_bank0``'s east edge. The dispatch and control pins
therefore keep two rows clear of the two bands beside the stack, and the
channel has no rows beside those bands (design review L20). The head pins
below the stack keep their place under the south band.

The top's column between the west and east partitions is 92 um
wide, the north pin strip 21.7 um deep and each side margin 9 um, which gives
a die of 254.88 x 224.64 um (57,256 um2). The first floorplan's 70 um column
and 15 um strip overflowed global routing about 4,900 times in the strip,
and a 78 um column with a 17.4 um strip still overflowed 2,188 times at the
column's north-east corner, where the dispatch inputs' buffers, the slot
registers and the router gather (design review F2). The side margins hold
rows for the writeback ports' input buffers, which otherwise stand in the
column 75 um from their ports.

Retire loop
-----------

Retirement is a single-cycle loop. It starts at the head flops of every
partition, crosses the boundary to the merger, and returns to the window
select of every partition as one bit a head (``ret_heads``), so neither side
encodes or decodes a count. Twelve of its sixteen launch and capture pairs lie
in different partition copies, so clock skew and derate between copies count
in full.

At the slow corner the period less 35 ps of setup uncertainty and about
55 ps of skew and derate on the clock paths that two copies do not share
leaves (1,176 - 35 - 55) / 1.05, about 1,030 ps, of nominal path delay.

============================================  ==========
Part                                          Budget
============================================  ==========
Partition launch (clock to Q, buffer, pin)    190 ps
Top (wires in and out, merger)                620 ps
Partition capture (pin, buffer, select)       220 ps
============================================  ==========

The head and count flops are LVT, except those at the end of a path that the
partition's ECO stage finds within 10 ps of setup at SS, which take their
SLVT twin (two in R17). The four partitions' clock pins are fed
from one tap of the top's tree, placed at the centre of the four pins so that
its four branches have the same length, through a BUFx16f beside each pin,
and the top balances its own flops to the partitions' insertion delay. The
buffers give each pin the sharp edge for which the partition's timing view is
written: driven by the tap alone, the pins saw 130 to 143 ps of slew in run
T17, and flat timing then read the loop 75 ps worse than the top's sign-off
through the views (design review L7). The tap first stood at the centroid of the
merger's cells, and in run T15 the four pins arrived 193.7 to 234.0 ps, a
spread that enters the loop in full against the 55 ps above. The clock
reports of the top's tree and routing stages give the spread
(``partition_pin_spread_ps``), which should stay at 10 ps or less. Sign-off does not time across the
boundary, so the project's flat timing script times the loop at SS and FF
with each copy's parasitics.

Partition port budgets
----------------------

The partition's port delays are set from the retire-loop budget and from the
top's floorplan. Every delay counts from the mean clock arrival at the
partition's own registers (at_mean_arrival in the SDC), so the partition's
clock insertion delay stays outside the windows below. It appears instead in
the arcs of the partition's Liberty view, and the top balances its own flops
to it. All figures are at SS. A nominal window is multiplied by 1.05 for the
late derate, and every path that crosses the boundary carries the 55 ps of
skew and derate that two copies (or a copy and the top) do not share.

The loop has (1,176 - 35 - 55) / 1.05, about 1,030 ps, of nominal delay: 190 ps
for the partition launch, 620 ps at the top and 220 ps for the partition
capture. An output of the partition leaves the launch window for the
partition and the rest for the receiver, so its output delay is
1,176 - 35 - 1.05 x 190 = 941 ps, rounded to 940 ps.

The retired heads (``ret_heads``) take their budget from the arrival that the
flat loop estimate measures at the partition pins, with the partition launch
timed through its SS view, plus the unshared skew. Run P10 (``make
loop-timing`` on the placed top, 2026-12-23) measured the latest arrival at
``u_cluster2/ret_heads[2]``, 847.7 ps, and 847.7 + 55 = 902.7 ps is rounded up
to 905 ps. This equals the window estimate 1.05 x (190 + 620) + 55 = 906 ps,
so the measured top keeps to its 620 ps. The partition then has
1,176 - 35 - 905 = 236 ps, which is 225 ps nominal and holds the 220 ps
capture window. The next top placement, P12, reached 900.6 ps at
``u_cluster1/ret_heads[3]`` on a path that starts at the merger's own target
registers, beyond the top's window, so that path is repaired at the top
rather than taken into this budget. Flat timing of T18 on R10 measured up to
919.2 ps at SS at the ``ret_heads`` pins and up to 1,012.9 ps at the dispatch
pins, both over the top's window, so both budgets stay and the top's paths are
the ones to shorten. When the top's arrival moves for good,
the budget follows it in the four partition SDCs and in
``signoff/rob_cluster.toml``.

It moved with the repair of the paths into the partition pins (below). On
T19's routing-stage database, the ECO stage's first round (threshold swaps
alone) and its second, routed round brought the latest arrivals at the four
``ret_heads`` bits, over the four copies, to 806.5, 793.8, 819.0 and
802.5 ps, from 908.4 ps at worst before (flat timing at SS, func, on the
second round's extraction, with R11's netlist and parasitics in every copy;
record R19). Each bit now takes its own budget, its arrival plus 55 ps
rounded up to 5 ps: 865, 850, 875 and 860 ps. The partition's sign-off of
R11 at 905 ps missed by 22.5, 36.3, 26.8 and 20.2 ps on the four bits, so
the new budgets would leave that netlist 17.5, 18.7, 3.2 and 24.8 ps. The
dispatch pins' arrival moved from 1,035.5 to 953.4 ps at worst,
still over their 905 ps. Their budget stays at the window figure, because the
partition registers them at its pins behind hold delay cells: at 1,010 ps
(the arrival plus 55 ps) its R11 netlist would miss by 35.4 ps, while flat
timing, which times the real arrival through the real input buffer, read
every dispatch lane met.

Every other partition output also leaves from a flop (interface: heads, flush
done and count, BIST result), so all outputs take the same 940 ps. The inputs
that come from top registers take the top's launch window (190 ps, as for the
partition) plus the top's wire. On the floorplan the longest such wire runs
from the dispatch register at the north end of the column to the dispatch
pins of a south partition, about 215 um (220 um on the 77.6 x 101.5 um
abstract of the first partition run). A wire buffered for delay costs about
0.7 ps per um at SS (BUFx6f or BUFx8 every 140 to 160 um on M4, from the kit's
SS tables). The writeback ports are wired from the top's west and east pins,
5 um from the partition's outer edge, behind the top's port driver and input
buffer. The reset comes from the top's synchronizer in the functional modes,
and in capture and shift from the rst_n port through the synchronizer's
bypass, about 185 um away.

===========================  ===================================================  ========
Ports                        Derivation                                           Delay
===========================  ===================================================  ========
head_*, flush_done,          1,176 - 35 - 1.05 x 190                              940 ps
flush_freed, bist_done,      (output from a flop)
bist_fail, scan_out
ret_heads[0], [1], [2], [3]  806.5, 793.8, 819.0, 802.5 measured on T19 after     865, 850,
                             the partition-pin repair, + 55, rounded up           875, 860
                                                                                  ps
disp_*                       1.05 x (190 + 620) + 55 (through the router)         905 ps
flush_valid, flush_seq,      1.05 x (190 + 215 um x 0.7) + 55 = 412,              430 ps
bist_start, scan_en,         first placement 373 + 55 = 428
scan_in, rst_n in func       (input from a top register)
and bist
wb_*                         470 + 1.05 x 70 (port driver, input buffer,          645 ps
                             10 um) + 55 = 599, first placement
                             470 + 118 + 55 = 643
rst_n in capture and shift   470 + 1.05 x (120 port driver, buffer and bypass     790 ps
                             + 185 um x 0.7) + 55
===========================  ===================================================  ========

The dispatch lanes leave the top's dispatch register through the router,
which picks each cluster's entries out of the eight slots, so they do not come
straight from a flop. The first placement of the top brought them to a south
partition's pins at 1,123 ps. They take the launch and top windows in full,
and the partition registers them at its pins, so the 236 ps left inside holds
a pin, a buffer and a setup.

Minimum delays follow the same rule on the early side: the earliest arrival
that flat timing measures at FF at a group of pins, less the 55 ps of unshared
skew and derate, rounded down to 5 ps. At 0 ps on every port (up to run R10),
hold repair put four delay cells on each dispatch lane, and flat timing of T18
found a dispatch lane 87.1 ps short at SS behind them. The earliest arrivals
were measured on T18 and R10 with a probe of the flat timing session (both
netlists and their extracted parasitics, func and capture modes, FF), against
the mean clock arrival at each copy's registers, and in shift mode:

===========================  =============================  ========
Ports                        Earliest arrival at FF (T18)   Minimum
===========================  =============================  ========
disp_entry, disp_valid       88.2 ps (85.6 ps in shift)     30 ps
ret_heads                    109.8 ps (107.1 ps in shift)   50 ps
flush_valid, flush_seq       86.1 ps                        30 ps
flush_valid, flush_seq in    83.5 ps                        25 ps
shift
rst_n in func and bist       91.4 ps                        35 ps
rst_n in capture and shift   101.3 ps (shift)               45 ps
bist_start                   55.6 ps                        0 ps
wb_*                         -7.0 ps                        0 ps
scan_en, scan_in             held or from the chains        0 ps
===========================  =============================  ========

The flow repairs hold on the functional constraints alone, so a mode whose
minimum lies below func's gets no delay for the difference. Run R11 took
``rst_n`` at 35 ps in func and 0 ps in capture and shift, and its sign-off
missed hold at ``rst_n_q_reg`` by 27.5 ps in those two modes, against the
101.3 ps that flat timing measures there in shift.

The writeback ports come from the top's input ports, whose own minimum delay
is 0 ps, so they keep 0 ps. Hold across the boundary is timed at the top
through the partition's fast view, and by the flat timing script.
The partition's hold repair leaves its input port nets alone, so its delay
cells stand behind the input buffer and each pin keeps one short load. The
view's setup and hold figures are single values, taken at the driver below on
every data input and at a sharp edge on ``clk`` (design review L6).
Shift mode keeps the same figures against its 20 ns clock. The driver is
BUFx2_ASAP7_75t_R on every input and the load 8 fF on every output, as at the
top, except on the heads.

The heads carry the top's load. In run T15 the top hung up to 39.9 fF on a
``head_entry`` pin (the merger's compare and payload select, 100 um and more
of wire), while the partition had sized its head drivers for 8 fF, and one
BUFx3 on ``u_cluster0`` drove 39.3 fF at 219.7 ps of slew into the loop. So
each head port takes the largest load that T15's routed parasitics give it in
any of the four copies, plus 20% for a later top placement, and at least the
8 fF of the other outputs. ``scripts/head_loads.tcl`` measures the loads on a
routed top (``report_net`` at SS on each ``u_cluster*/head_*`` pin), and
``scripts/head_loads.py`` writes them into the four partition SDCs, between
the lines that it marks. The sequence bits of each head entry, which every
merger slot compares, carry the most: up to 39.9 fF, 48 fF with the margin.
Payload bits take up to 32.7 fF (40 fF), and the outputs that the top leaves open keep
8 fF. The loads add up to 5,165 fF over the 212 head ports.

A first partition run with one load for each port name (48 fF on every
``head_entry`` bit, 9,664 fF in all, run R6) raised the partition's switching
power by 0.55 mW and its static drop to 0.61% at the head drivers in the
south M6 band, against the partition's 0.4%.

Margin into the partition pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing measures each input budget's arrival in the same terms as the
partition's SDC: the latest arrival at the loads behind the pin, less the mean
late clock arrival at that copy's registers (``scripts/flat_timing.tcl``,
section "Arrival at the partition input pins"). Set to that arrival, the
partition's own check on a ``ret_heads`` path repeats the flat check on the
same path except for two terms. Flat timing gives back the clock
reconvergence of the tree that the copies share (21.1 ps on T19's worst loop
path), which the partition alone cannot see; and the partition's check then
has the budget's 55 ps on top. So the partition meets its ``ret_heads``
budget only when the flat loop has about 21 + 55 = 76 ps of slack, and the
top's own timing reads the loop better than flat timing does (T19: +0.3 ps
at the top, -14.4 ps flat, record R18), because the partition's view takes
its setup figures at a sharp edge.

The top therefore repairs the paths into the ``ret_heads`` and ``disp_``
pins of every copy to a setup margin of 100 ps (76 ps, the 15 ps by which the
view reads better, and rounding), in its own timing. Only the cells on those
paths under the margin are open to that repair; every other cell is held
while it runs (``repair_partition_inputs`` in ``flow/top/corners.tcl``).
The routing stage runs it on the global routes with sizing and threshold
swaps, the ECO stage's first round by threshold swaps alone and its routed
rounds by sizing. The ECO stage's rounds stop when SS setup is met and these
paths have their margin. The dispatch pins take the same margin: T19's flat
timing read a dispatch lane 47.0 ps worse than the top did, where a NAND2x1
drove 230 ps of slew into the pin and the partition's input buffer, sized
for the BUFx2 of its constraints, took 84 ps.

Threshold voltage
-----------------

Cells are LVT and RVT, and timing repair takes SLVT only in a last round on
the paths that still fail, after sizing and buffering in LVT and RVT. The
specification caps SLVT at 25% of the cells. The project's own budget is 10% of the standard cells at
each level, which every stage that may use SLVT checks: a stage stops when
its share passes the budget. ``scripts/check_vt.py`` reports the share of
the final netlists.

Where the first placement of the top (with stand-in top logic, repair_design
but no timing repair) gave a longer path than the estimate, the table takes
the placement's figure. Its two BUFx2 repeaters took 168 ps over the 212 um
from the dispatch register to a south partition's lane pin, and the writeback
path took 118 ps from the port to the partition pin (46 ps in the port's
BUFx2 driver, 61 ps in the BUFx2 input buffer). The partition registers its
dispatch lanes, writeback ports and reset at the pins, so the larger figures
cost it little, and timing repair at the top will bring the paths back under
the estimate.

Writeback latency
-----------------

A writeback presented in cycle w for the oldest entry retires on the port in
cycle w+4: the partition registers it (w), the status array and the window
take it (w+1), the merger retires it (w+2), the retire stage registers it
(w+3) and the output register drives the port. The requirement allows seven
cycles.

Clocks and resets
-----------------

============  ==========  =========  ===============================================
Clock         Source      Period     Domain
============  ==========  =========  ===============================================
clk           port clk    1.176 ns   Everything but the TAP
tck           port tck    20 ns      The TAP, and every scan flop in shift mode
============  ==========  =========  ===============================================

The clock mux ``rob_clock_mux`` at the top selects tck when test_mode and
scan_en are both high and clk otherwise. Its output clocks the top's flops,
the macros and the partitions. The mux is static, so test_mode and scan_en
change only while both clocks are stopped low. Clock gates are instances of
``rob_clock_gate`` (the kit's ICG) with the test enable tied to scan_en, and
synchronizers are instances of ``rob_sync``.

``rst_n`` is asynchronous at the port. The reset synchronizer at the top
releases it two edges later, and each partition registers it once more. Every
flop in the clk domain that needs a reset has a synchronous one, because the
kit's scan flop has no asynchronous input. ``trst_n`` resets the TAP alone and,
through a synchronizer, the BIST result register. The minimum lengths and the
effect of each reset alone are in :doc:`interface`.

Modes
-----

=========  ====================================  ===========================
Mode       Case analysis                         Clocks timed
=========  ====================================  ===========================
func       test_mode 0, scan_en 0                clk, and tck in the TAP
shift      test_mode 1, scan_en 1                tck through the clock mux
capture    test_mode 1, scan_en 0                clk at 1.176 ns
bist       test_mode 0, scan_en 0, BIST running  clk and tck
=========  ====================================  ===========================

Power and IR drop
-----------------

The IR limit of 3% per rail holds at 1.25 times the larger of the eight-wide
workload and all 24 macros in BIST. Static drop scales with current, so the
limit is 2.4% at the workload power. It is shared as 0.4% in the partition
and 2.0% at the top, because the drops of the two levels add. For IR every
bank counts 1.5 mW and every PC macro 2 mW. The kit's fakeregfile views carry
placeholder internal power of about 4.6 mW a macro at 850 MHz, so the flow
makes run-time copies of those views without power tables, and each macro
then counts exactly the figure above.

In the partition the M5 supply pairs stand on a 2.16 um pitch from 0.312 um
inside the core, so that the last pair lies inside the east edge beside the
head drivers (design review L8).

Bumps form a 50 um array with VDD and VSS alternating as a checkerboard, so
bumps of one rail are 71 um apart on the diagonal. Each bump feeds the M9
straps at several points across its pad.

Test
----

Scan flops are the kit's SDFHx1, swapped in after synthesis and stitched by
placement. The top has eight chains at its ports. Chain k runs through a
segment of top flops, a lockup latch (DLLx1) and chain k mod 2 of partition
k div 2. Chains differ by at most 5% in length. The TAP and the first stages
of the synchronizers are not on chains.

The memory BIST runs March C- on all 24 macros at once at the clk rate,
started and read through the TAP.

Scan chains as built in R17 and T25: two partition chains of 1,559 and 1,558
flops, and eight top chains of 1,866 to 1,868 flops with one lockup latch
each. The 94 flops with an asynchronous set or reset (the TAP, the reset
synchronizers and the synchronizers' stages) and the first stage of the BIST
start synchronizer stay off the chains.

RTL freeze
----------

The RTL is frozen at commit 3677acf. At that commit the testbench passes at
both levels, line and branch coverage are 100% at both levels
(``signoff run --only coverage``), and 28 of 30 mutants are caught at the
top. A later change to ``rtl/`` needs a reason from a report, a review
finding or a failing test, named in its commit message.

Changes since the freeze:

* Commit f299d63 (a failing test: gate-level simulation of the top, which
  models each partition by its RTL from random and all-ones starts, stopped
  every run on the first clock edge at the tail-bank assertion in
  ``rob_cluster_dispatch.sv``). The partition's assertions and the BIST
  engine's now start at the first reset, through a flag that only the
  assertions read; ``rob_bank`` takes the partition's registered reset for
  its assertion. No logic changed, but synthesis maps the partition
  differently with it, so the partition's layout was built again.
* Commit d034cab (a report: sign-off on run T15, setup at SS -179.9 ps from
  ``flush_seq[4]`` into ``u_merger.flush_room``). The merger no longer reads
  the flush ports and takes its cap from the flush control's boundary
  register, so retirement is capped from the second cycle after
  ``flush_valid`` (design review F3, interface Flush). The top's synthesized
  netlist changed (29,067 kit cells in run T17, 30,195 before), and the
  partition's did not.
* Commit 1287495 (two failing tests). The flush run's throughput check
  after a flush failed in 30 of 54 cases: the refill stopped every bank read
  in the cycle in which a flush clears the status array, so the head window
  refilled a cycle late after any flush. The refill now stops only at the
  oldest entry that the clear removes. The bist run's restart sweep read done
  with no fail bit on a part with a bad cell, when a BIST_START came while
  the previous run's done was crossing to tck. The TAP now loads only a done
  that the result register set after the latest start.
* Commit 6358a4d (a report: partition run R14 ended its ECO stage at setup
  -13.4 ps at SS, behind ``ret_heads[2]``, on a select tree of three buffers).
  The window takes one copy of the retire decode for each head slot.
