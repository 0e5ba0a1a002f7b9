Layout checks
=============

The project's own checks run after layout on the final netlists and
databases of both levels. They cover what the ``signoff`` command does not
judge: timing across the partition boundary with every copy's parasitics,
unknown control outputs after reset, the memory BIST on the netlist, the SLVT
share, the floorplan targets and the power scenario behind the IR limit.
``make checks`` runs them all, and each has its own target in
``mk/checks.mk``. Every script reports its progress, prints a verdict per
item and exits with a non-zero status when an item fails or when it cannot
run (a missing file, an unlinked instance, a tool error or a missing
verdict).

Inputs
------

By default the targets read the final files. Give a variable on the make
command line to point a target at other files.

=============================  ===================================================
Variable                       Default
=============================  ===================================================
CHECKS_TOP_NETLIST             ``build/signoff/rob_top/layout/final.v``
CHECKS_CLUSTER_NETLIST         ``build/signoff/rob_cluster/layout/final.v``
CHECKS_TOP_PARASITICS          ``build/signoff/rob_top/parasitics`` (CORNER.spef)
CHECKS_CLUSTER_PARASITICS      ``build/signoff/rob_cluster/parasitics``
CHECKS_TOP_ODB                 ``build/rob_top/final.odb``
CHECKS_CLUSTER_ODB             ``build/rob_cluster/final.odb``
CHECKS_MODES, CHECKS_CORNERS   ``func shift capture bist``, ``SS FF``
CHECKS_SLVT_LIMIT              10 (percent)
CHECKS_BIST_MASK               ``ffffff`` (fail-bit positions to seed)
=============================  ===================================================

Before the final files exist, ``CHECKS_FROM=place`` switches every default
to the placed databases. Run ``make checks-export CHECKS_FROM=place`` once
first. It writes each level's netlist (taps and fillers left out) and a
SPEF estimated from placement into ``build/checks/layout``. Timing then uses
ideal clocks, because a placed database has no clock tree, and every report
says so in its header.

Flat timing
-----------

``make checks-flat`` runs ``scripts/flat_timing.tcl`` in ``sta``, one
session for each mode and corner. A session reads the kit's Liberty for the
corner and the register-file views, links the top's netlist with the
partition's netlist for all four ``u_clusterN`` instances (never with the
partition's Liberty), reads the top's SDC of the mode, and then the top's
SPEF and the partition's SPEF once for every copy (``read_spef -path``).
Clocks are propagated. The report lists the parasitic annotation that the
SPEFs reached.

Every session judges both setup and hold. Sign-off times each partition at
the top through its Liberty view alone, so hold across the partition boundary
at SS and setup at FF are measured nowhere else.

The report (``build/checks/flat-final/MODE-CORNER.txt``, or ``flat-place``
and so on for another ``CHECKS_FROM``) gives for both sides:

* WNS, TNS and the number of failing endpoints,
* the worst path through each partition's retire-count pins (``ret_*``,
  which matches both ``ret_count`` and ``ret_heads``) and head pins
  (``head_*``),
* the latest (max) and earliest (min) arrival at each partition's
  ``ret_heads`` bits and dispatch pins, counted from that copy's mean clock
  arrival at its registers, as its port budgets count,
* the worst loop path and the worst path overall in full.

A session fails on negative setup or hold slack, on a side with no timed
path, on a partition copy that is not linked to the netlist, on a cell
without a Liberty view and on a partition without a timed loop path or pin
arrival. ``make checks-flat`` then reads every report back with
``scripts/check_flat.py`` and prints one line a session with the WNS and the
worst loop slack of each side. It also fails a session whose report is
missing, lacks a side or a section, holds a line it cannot parse, has no
verdict or a verdict that its figures contradict, or whose ``sta`` run did
not exit with the status of that verdict.

Netlist simulations
-------------------

The simulations use Icarus Verilog on the top's netlist and the partition's
netlist, with the macro models in ``tb/models`` and models of the ASAP7
cells. ``scripts/cell_models.py`` generates those models from the Liberty
functions through Yosys. The clock gate has no Liberty function, so its
model is written by hand in ``tb/netlist/asap7_icg.v``. It passes X while
the clock or the latched enable is unknown. ``scripts/sim_netlist.py``
copies each netlist and renames an instance that carries the name of a net
in the same module, because Icarus rejects that, and prints each rename.
The first ``make`` of a simulation target compiles the bench, which takes a
few minutes.

``make checks-xcheck`` starts every flop at X. It holds ``rst_n`` low for
4 clk cycles and ``trst_n`` low for 2 tck cycles, the minimum lengths, and
then releases them. From the first clk cycle after ``rst_n`` rises, every
clk cycle checks that ``disp_ready``, ``ret_valid``, ``commit_valid``,
``free_valid``, ``ret_exc_valid`` and ``tdo`` are 0 or 1. The run reads
IDCODE, then dispatches eight entries a cycle (two to each cluster) for 400
cycles, writes each entry back four cycles after its group was accepted, and
checks that every entry retires in order (``commit_seq`` and
``commit_count`` against ``ret_valid``).

``make checks-bist`` drives the TAP to load BIST_START and then
BIST_RESULT, and shifts the 25-bit result until its done bit is set. The
first run has good macros and must read exactly ``0000001``. Each further
run seeds one bad cell (a random row and bit stuck at a random value)
through ``rob_macro_fault_pkg`` in the macro of a fail bit that
``CHECKS_BIST_MASK`` selects, and must read done with exactly that fail bit.
The control outputs are checked for X throughout.

SLVT share
----------

``make checks-vt`` runs ``scripts/check_vt.py`` on both netlists. It counts
the standard cells of each flavor and fails a level whose SLVT share is
above ``CHECKS_SLVT_LIMIT``, the project's budget of 10% (doc/plan.rst,
Threshold voltage), which lies under the specification's 25%. Taps, fillers
and decaps are not counted.

Floorplan
---------

``make checks-floorplan`` runs ``scripts/check_floorplan.py`` on both
databases. Beyond the targets that CI holds the placed partition to, it
checks on the final databases:

* the partition's utilization, without taps, fillers and decaps,
* the channels between the north and south partitions (12 um at most) and
  between the PC table and the partitions on either side (the 2 um keep-out
  at least),
* that the M6 tracks inside the reserved bands are at least a third of the
  partition's M6 tracks,
* that no M6 shape of either level, signal or supply, lies in a band. At the
  top the bands of every partition count across the full die width.

Power for the IR limit
----------------------

The IR limit holds at 1.25 times the larger of two powers: eight-wide
retirement and all 24 macros in BIST. ``make checks-power`` estimates both.
It runs the netlist bench twice and dumps a VCD window of
``CHECKS_POWER_CYCLES`` clk cycles (100 by default) from each run. The
workload window starts 50 cycles into the eight-wide traffic of the X check.
The BIST window lies where all five engines of a BIST with good macros run
March C- at once. The bench takes the cycle at which the start level rises
and counts from it with the figures of the test protocol (:doc:`test_protocol`,
Engines and Duration). Every engine runs from the 5th cycle after the rise,
which allows for a late first synchronizer stage, to the 201st, when the bank
engines end their 198 cycles. The window is centred in that span, so the
default window covers cycles 53 to 153 after the rise. The bench prints the
start cycle and the span, and it fails when the window does not fit inside
the span, for example with more than 196 cycles.

``scripts/power.tcl`` then reads the kit at TT, links
both netlists with ``link_design -hier`` so that the partition's SPEF can be
read for every copy, reads the mode's SDC (func for the workload, bist for the
BIST) and the VCD, and runs ``report_power``. It fails when fewer than 95% of
the pins take their activity from the VCD.

The register-file views have no power tables, so ``report_power`` gives the
macros nothing. ``scripts/power_compare.py`` adds the plan's IR figures
(1.5 mW a bank and 2 mW a PC macro, 40 mW in all) to both scenarios, prints
the table and names the scenario that the IR limit must use. Because the
macro figures and views are typical-only, every power figure here is an
estimate.

Results on release 1.2
----------------------

These figures come from release 1.2's run (``make signoff`` from a clean
checkout at commit 4094b19, the final databases of partition R17 and top T29,
record ``runs/r25_clock_eco.rst``). Timing is on extracted parasitics with
propagated clocks. Paths through the register files rest on their typical
views, so those figures are estimates.

Flat timing (``make checks-flat``), every session judging setup and hold:

=========  ======  ==============  ==============  ==============  ==============
Mode       Corner  Setup WNS       Retire loop     Hold WNS        Retire loop
                                   (setup)                         (hold)
=========  ======  ==============  ==============  ==============  ==============
func       SS      +0.1 ps         +29.8 ps        +27.4 ps        +44.3 ps
func       FF      +228.8 ps       +506.9 ps       +7.4 ps         +22.6 ps
shift      SS      +764.0 ps       +18,853.8 ps    +27.4 ps        +44.3 ps
shift      FF      +958.5 ps       +19,330.9 ps    +5.4 ps         +22.6 ps
capture    SS      +0.1 ps         +29.8 ps        +27.4 ps        +44.3 ps
capture    FF      +228.8 ps       +506.9 ps       +7.4 ps         +22.6 ps
bist       SS      +0.1 ps         +29.8 ps        +27.4 ps        +44.3 ps
bist       FF      +228.8 ps       +506.9 ps       +7.4 ps         +22.6 ps
=========  ======  ==============  ==============  ==============  ==============

All eight sessions pass. The worst setup path at SS runs from
``u_cluster0/head_entry[11]_reg`` through the merger into
``u_merger.target[1][39]_reg``. In shift the core runs on tck's 20 ns
period, hence the loop's setup figures there. The hold figure in shift at FF
is the one that the top's input hold stage raised (design review L25): T28,
without it, read -4.1 ps there.

Other checks:

======================  ============================================================
Check                   Result
======================  ============================================================
SLVT share              568 of 24,950 cells (2.3%) in the partition, 1,326 of
                        37,180 (3.6%) at the top
Floorplan               18 passed: partition at 61.4% of its rows, 489 of 1,468 M6
                        tracks (33.3%) in the bands and no M6 shape in them at
                        either level, channels 10.0 um between partitions and
                        20.3 um from the PC table to either side, 2 and 8 scan
                        chains within 0.1% of each other
X check                 No unknown control output in 1,269 cycles, 3,200 entries
                        dispatched and retired in order, IDCODE ``10b7e001``
BIST                    All 24 macros: 0000001 with good macros, and exactly the
                        seeded macro's fail bit in each of the 24 runs with a bad
                        cell (``CHECKS_BIST_MASK=ffffff``)
Power, workload         50.68 mW of logic, 90.68 mW with the macros' 40 mW
Power, BIST             30.07 mW of logic, 70.07 mW with the macros' 40 mW
======================  ============================================================

The BIST window covered cycles 300 to 400 of its run, inside the span from
cycle 252 to 448 in which all five engines run (the start level rose at
cycle 247). The workload sets the IR case: 1.25 times 90.68 mW is
113.35 mW. Both figures include the clock network's power, and both are
estimates: the macros count the plan's IR figures, since their views are
typical only and carry no power tables.
