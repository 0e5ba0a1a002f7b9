R25: the top's clock ECO, top T28
=================================

Times are UTC, on 2026-12-28 from 00:54. The build folder of R24 was on the
machine, so the partition (R17) and every top stage up to the timing ECO
stood as R24 left them. This round repairs the two misses of T27's sign-off,
hold at FF and the port registers' clock skew, at their cause (record R24,
probe E17; design review L24), by a scripted stage on the routed database,
and runs the release again.

The change
----------

Commit 32d9bec adds the stage ``clock-eco-top`` between ``eco-top`` and
``final-top`` (``flow/top/clock_eco.tcl``, driven by
``flow/top/clock_eco.sh``); ``final-top`` and ``make head-loads`` read its
``clock_eco.odb``. Its phases are sessions of their own:

* plan: reads the timing ECO's database, then its SPEF, then the SDC, so
  that the register that the port budgets count from is picked on the
  extracted tree, as sign-off picks it. It measures the clock arrival at
  every clk register as the SDC measures the mean, takes each register
  more than 41.2 ps (70% of the 58.8 ps limit) from the mean at either
  corner, and on each one's clock path the net whose routed wire exceeds
  its pins' half perimeter most (at least 1.5 times it and 20 um more).
  Those nets are replaced by new nets on the same pins and routed globally
  again (the timing ECO's ``reroute_globally``, read from ``eco.tcl``);
* route and clean-up: the detailed router, and at most two clean-ups of
  its markers, as in the timing ECO;
* extract: extraction, the clock offsets and setup and hold at SS and FF;
  when hold at FF is under 8 ps or setup at SS misses, a repair phase
  follows;
* hold: on the extracted parasitics, setup by sizing and threshold swap
  and hold by delay cells and buffers with a 10 ps margin; the new cells
  are legalized, the changed nets routed globally, and the router and a
  last extraction follow.

The result is kept when it leaves no router marker, no more registers off
the mean than its input, and setup at SS and hold at both corners met or
no worse; otherwise the timing ECO's database goes on unchanged.

T28: the clock ECO on T27's database
------------------------------------

The release run started at 01:33 from a clean checkout at 32d9bec in R24's
build folder (``make signoff THREADS=8 TOP_THREADS=8
SIGNOFF_ARGS=--record``). Every stage of both levels up to ``eco-top`` was
up to date. The partition's sign-off read ``SIGNOFF PASS`` again, 27
checks, at 02:21.

The clock ECO stage ran from 01:35 to 02:38 (3,814 s):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - T27 (input)
     - Routed again
     - After the repair
   * - clk mean arrival, SS / FF (ps)
     - 382.9 / 230.2
     - 378.4 / 226.3
     -
   * - Registers over 58.8 ps from the mean
     - 62 late, 0 early
     - 0
     - 0
   * - Worst offset (ps)
     - +113.8 (``scan_lockup_4_5``)
     - +39.1 (``scan_lockup_7_8``)
     - +39.5
   * - ``clknet_2_2_0_core_clk_regs`` routed (um)
     - 232.7
     - 108.5
     - 108.5
   * - Setup at SS (ps)
     - +0.1
     - -71.5
     - +0.6
   * - Hold at SS / FF (ps)
     - +26.6 / -8.9
     - +32.1 / +4.7
     - +31.8 / +10.4
   * - Router markers
     - 0
     - 0
     - 0

* The plan took the 65 registers more than 41.2 ps from the mean, all
  behind one net, ``clknet_2_2_0_core_clk_regs``. Its new guides ran on M5
  along the channel between the second and third PC bank columns and on M6
  at y 149.3 um, below the band from 150.7 um, to the loads east of the
  PC table. The first route took 24 minutes and left 0 markers.
* Routed again, the net no longer delays its registers, but the setup of
  the write data into ``u_pc_bank7`` fell to -71.5 ps at SS: that macro's
  clock buffer hangs on the tree behind the same net, so its clock now
  comes earlier. The repair phase resized or swapped 16 cells on those
  paths and added 2 hold cells (45 nets routed again); the second route
  left 0 markers, and the last extraction read +0.6 ps at SS and +10.4 ps
  at FF. The stage kept the result.

T28's sign-off and checks
-------------------------

``final-top`` ran from 02:38 to 02:40. The top's sign-off read ``SIGNOFF
PASS rob_top: 28 passed`` at 03:21:

* slack, 87 of 87 items: setup +0.6 ps at SS in func, capture and bist
  (``slot_entry[277]_reg`` into ``u_pc_bank7.u_ram/wdata_in[41]``), hold
  +31.8 ps at SS, +18.6 ps at TT and +10.4 ps at FF in func, and +4.7 ps at
  FF in shift (``wb0_valid[4]`` into ``u_cluster0/wb_valid[4]``);
* clocks: the port registers within 31.2 ps of the mean at SS (58.8 ps
  allowed; T27 103.1 ps), 28.0 ps at TT and 25.8 ps at FF, 0 of 1,357 over;
* 0 slew pins, 0 router markers, DRC and LVS pass, static drop 1.138% on
  VDD and 1.041% on VSS, 100.8 mW at TT on the workload (estimate: the
  register-file views are typical only), gatesim 24 of 24, mutants 28 of
  30; 37,055 placed cells.

The checks step (``make checks`` with 4 jobs) then ran:

* Flat timing passed in 7 of 8 sessions and failed hold in shift at FF at
  -4.1 ps (10 endpoints, TNS -15.9 ps), from ``wb0_valid[4]`` into
  ``u_cluster0/take_valid[4]_reg``. The top's sign-off, which times each
  partition through its Liberty view, read that input +4.7 ps at the
  partition pin, so the flat path is 8.8 ps worse than the view. In shift
  the port budgets count from tck's mean arrival, and the partition input
  pins had 11.1 ps less hold there than in func (+15.8 ps), where the
  flow's hold repairs run. Func at SS read setup +0.6 ps and hold
  +27.4 ps, func at FF hold +7.1 ps, and the retire loop +29.8 ps at SS.
* The floorplan check failed on its own limit: its scan-chain trace
  followed six buffer stages between two flops, and chain 2 of T28 passes
  seven hold buffers from the timing ECO between ``slot_pc[450]_reg`` and
  ``ret_exc_pc[48]_reg``. Commit 828ff9c lets it follow 32; on T28's
  final database it then traced all 8 chains (1,866 to 1,868 flops), and a
  logic cell put into chain 2 of that database stopped it (probe).
* The SLVT share was 3.6% at the top (1,326 of 37,055 cells) and 2.3% in
  the partition. The power check read the workload at 50.68 mW of logic
  power and the BIST window at 30.07 mW; with the macros the IR case is
  the workload's 90.68 mW (113.35 mW with the 1.25 factor), an estimate.
* The scan check and the scan simulation passed (``scan_check`` and
  ``scan_sim`` exit 0).

T28's hand-off views were built in the same folder (``make handoff
HANDOFF_DEPS=``, 46 views). T28 is not released, because of the flat
timing miss.

T29: hold in shift at the partition input pins
----------------------------------------------

Commit f970336 adds the stage ``input-hold-top`` between ``clock-eco-top``
and ``final-top`` (``flow/top/input_hold.tcl``, driven by
``flow/top/input_hold.sh``; design review L25). Its repair phase reads the
clock ECO's database, its SPEF and the shift SDC, leaves every hold check
out of its session but those at the partitions' input pins (the clock
aside), and repairs them to 15 ps at FF with delay cells and buffers. The
clock ECO's route, clean-up and extract phases then run in the stage's own
folder (``build/rob_top/input_hold``), and a last session times the result
in shift again. The result is kept only when it leaves no router marker,
no register off the mean clock arrival, setup and hold met in func at SS
and FF, hold met in shift at FF, and the partition input pins better than
before.

A first run of the stage added no cell: the partition's Liberty view has
hold checks, so its input pins were among the register data pins that the
session had set false, and no hold check was left. The stage now keeps
those pins, and stops when none is left. On T28's database 125 of 1,152
partition input pins were under 15 ps in shift at FF (worst +4.8 ps); the
repair added 125 cells and estimated the worst at 15.0 ps. The stage ran in
R24's build folder from 03:35 to 04:09 (2,024 s): its route left 0 markers,
and the last sessions read the partition input pins at +15.1 ps in shift at
FF (hold in shift +9.9 ps at FF and +33.1 ps at SS over every endpoint), and
in func setup +0.1 ps at SS, hold +32.1 ps at SS and +10.4 ps at FF, the
worst clock offset +39.2 ps. The stage kept the result.

Release 1.2: T29's release run
------------------------------

The release run started at 04:09 from a clean checkout at 4094b19 in the
same build folder (``make signoff THREADS=8 TOP_THREADS=8
SIGNOFF_ARGS=--record``). Every stage up to ``input-hold-top`` was up to
date; ``final-top`` ran for 218 s. The partition's sign-off read
``SIGNOFF PASS rob_cluster: 27 passed`` again, and the top's ``SIGNOFF PASS
rob_top: 28 passed`` at 05:05:

* slack, 87 of 87 items: setup +0.1 ps at SS in func, capture and bist
  (``slot_entry[277]_reg`` into ``u_pc_bank7.u_ram/wdata_in[41]``, an
  estimate on the typical-only view), +169.4 ps at TT and +234.9 ps at FF;
  hold in func +32.1 ps at SS, +18.6 ps at TT and +10.4 ps at FF
  (``pc_raddr[5]_reg`` into ``flush_boundary[8]_reg/SI``); in shift setup
  +764.0 ps at SS and hold +9.7 ps at FF (``scan_in[1]`` into
  ``result_fail[0]_reg/SI``);
* clocks: the port registers within 31.5 ps of the mean at SS, 28.2 ps at
  TT and 26.0 ps at FF, 0 of 1,357 over 58.8 ps;
* 0 slew pins, 0 router markers and 0 open nets of 39,897, DRC and LVS
  pass, static drop 1.138% on VDD and 1.041% on VSS, 100.8 mW at TT on the
  workload (estimate), gatesim 24 of 24, mutants 28 of 30, 37,180 placed
  cells (4,803.5 um2 of cells).

The scan check traced 8 chains of 1,866 to 1,868 flops with one lockup
latch each, and the scan simulation shifted all 8 chains and captured 456
flops as predicted. The checks step ended at 05:46 with exit 0:

* flat timing passed in all eight sessions: setup +0.1 ps at SS (from
  ``u_cluster0/head_entry[11]_reg`` into ``u_merger.target[1][39]_reg``),
  the retire loop +29.8 ps at SS, hold +27.4 ps at SS, +7.4 ps at FF in
  func and +5.4 ps at FF in shift (T28: -4.1 ps);
* the floorplan check passed its 18 items, the scan chains among them
  (8 of 1,866 to 1,868 flops);
* the SLVT share was 3.6% at the top (1,326 of 37,180 cells) and 2.3% in
  the partition;
* the X check saw no unknown control output (IDCODE ``10b7e001``), and the
  BIST read ``0000001`` with good macros and the seeded macro's bit alone
  in each of the 24 runs with a bad cell;
* the power check read 50.68 mW of logic on the workload window and
  30.07 mW on the BIST window (cycles 300 to 400, inside the span from 252
  to 448 where all five engines run), 90.68 and 70.07 mW with the macros'
  40 mW, so the workload sets the IR case (113.35 mW with the 1.25
  factor), an estimate.

The run's summary read exit 0 for every step.

The hand-off views were built in the same folder with ``make handoff
HANDOFF_DEPS=`` from 04:16 (46 views, manifest at 4094b19). ``make picture
PICTURE_DB=build/rob_top/input_hold/input_hold.odb`` drew ``doc/layout.png``
from T29.

What is left
------------

* The timing ECO's phases still read the SDC before the SPEF, and the
  routing stage does not keep clock nets from detours (design review L24).
  Both are mended by the two stages after the timing ECO on this layout; a
  change to either stage runs the ECO's four rounds again (about four
  hours), so they wait for the top's next layout from its routing stage.
* The clock ECO's hold phase and the input hold stage share about thirty
  lines (legalizing the new cells and tearing up the changed nets), and
  ``clock_eco.tcl`` repeats the timing ECO's ``tear_up``; folding them into
  one file changes the inputs of both stages, so it waits as well.
