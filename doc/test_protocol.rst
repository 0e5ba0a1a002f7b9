Ugento-ROB test protocol
========================

``rob_top`` carries three test features. An IEEE 1149.1 TAP on ``tck`` reads
an identification code and starts and reads a memory BIST. The BIST runs
March C- on all 24 register-file macros at once at the ``clk`` rate and keeps
one fail bit for each macro. Eight scan chains pass through the top's flops
and the four partition copies. They are shifted on ``tck`` at 50 MHz and
captured at speed with two ``clk`` pulses at 850 MHz. The TAP registers and
the BIST come from the RTL, and the chains from the placement of runs T25
(the top) and R17 (the partition). The
ports and cycle rules of the design are in :doc:`interface`.

Test pins and modes
-------------------

==============  =====  ==================================================================
Pin             Dir    Use
==============  =====  ==================================================================
clk             in     Core clock, 1.176 ns, which clocks the BIST and the capture pulses
rst_n           in     Core reset, which drives the internal reset directly in test mode
tck             in     TAP clock, 20 ns, which clocks every scan flop in shift
trst_n          in     TAP reset, asynchronous
tms, tdi        in     Sampled on the rising edge of tck
tdo             out    Changes on the falling edge of tck, low outside Shift-IR and Shift-DR
test_mode       in     Bypasses both reset synchronizers and lets scan_en select tck
scan_en         in     Scan enable of every scan flop and of the BIST clock gates
scan_in[7:0]    in     Chain inputs
scan_out[7:0]   out    Chain outputs
==============  =====  ==================================================================

The clock mux ``u_clock_mux`` feeds ``tck`` to the core when ``test_mode`` and
``scan_en`` are both high, and ``clk`` otherwise.

=========  ==========  ========  ==================================================
Mode       test_mode   scan_en   Core clock
=========  ==========  ========  ==================================================
func       0           0         clk
bist       0           0         clk, with a BIST running
shift      1           1         tck through the clock mux, clk blocked
capture    1           0         clk, exactly two pulses
=========  ==========  ========  ==================================================

``test_mode`` low with ``scan_en`` high is not a mode, because every scan flop
would then shift on ``clk``. The mux is a static AND-OR of the two clocks, so
a select that changes while either clock is high can cut or add a pulse on the
core clock (design review case R7 in :doc:`design_review`). Change
``test_mode`` and ``scan_en`` only while ``clk`` and ``tck`` are both stopped
low.

TAP
---

The controller has the sixteen states of IEEE 1149.1. The instruction
register is 4 bits long and captures ``0001``. Instruction and data registers
shift least significant bit first, so bit 0 leaves on ``tdo`` first and
``tdi`` enters at the most significant bit. ``tdo`` has no tri-state enable
and is driven low in every state but Shift-IR and Shift-DR.

===============  ======  ===============  ========  ================================
Instruction      Code    Data register    Length    Captures
===============  ======  ===============  ========  ================================
EXTEST           0000    BYPASS           1         0
IDCODE           0001    IDCODE           32        ``32'h10B7E001``
SAMPLE/PRELOAD   0010    BYPASS           1         0
BIST_START       1000    BYPASS           1         0
BIST_RESULT      1001    BIST_RESULT      25        done and the 24 fail bits
BYPASS           1111    BYPASS           1         0
===============  ======  ===============  ========  ================================

Every code not listed selects BYPASS as well. There is no boundary-scan
register, so EXTEST and SAMPLE/PRELOAD only select BYPASS. Loading
BIST_START starts the BIST at Update-IR, without a data scan. No data
register has an update stage, so Update-DR changes nothing.

=========  ==========  =========================================
IDCODE     Value       Field
=========  ==========  =========================================
31:28      ``0x1``     Version
27:12      ``0x0B7E``  Part number
11:1       ``0x000``   Manufacturer
0          1           Fixed by IEEE 1149.1
=========  ==========  =========================================

``trst_n`` resets the TAP asynchronously. It must be low for at least 2 tck
cycles, and TMS must be high while it rises, so that the controller stays in
Test-Logic-Reset. The reset selects IDCODE, clears the data register, drives
``tdo`` low, drops the BIST start level and clears the TAP's copy of the BIST
result. Through ``u_test_reset_sync`` it also clears the BIST result register
in the ``clk`` domain at the next ``clk`` edge. That synchronizer asserts at
once and releases two ``clk`` edges after ``trst_n`` rises, and test mode
bypasses it. Five ``tck`` cycles with TMS high also reach Test-Logic-Reset,
which selects IDCODE and drops the start level but leaves both copies of the
BIST result as they are.

Memory BIST
-----------

Engines
~~~~~~~

Five ``rob_march_bist`` engines run in parallel, one in each partition copy
for its four entry banks and one at the top for the PC table. An engine drives
its macros in lockstep with one address and one data word, and compares each
macro's read data with the expected word one cycle after the read.

=======================  ==========================  =============  ==========
Engine                   Macros                      Words x bits   Run (clk)
=======================  ==========================  =============  ==========
``u_clusterN/u_bist``    4 ``fakeregfile_32x46``     32 x 46        198
``u_march_bist``         8 ``fakeregfile_64x64``     64 x 64        390
=======================  ==========================  =============  ==========

The algorithm is March C- in six elements: up w0, up r0 w1, up r1 w0, down r0
w1, down r1 w0 and up r0. Every bit of a word is written with the same value.
An element takes ROWS + 1 cycles, because in step s it reads row s and writes
row s - 1, so a read never meets the write of its own row, and the last write
or compare takes a step of its own. A run is therefore 6 x 33 = 198 cycles on
the banks and 6 x 65 = 390 cycles on the PC table. A macro's fail bit is set
when any read differs from the expected word, and it holds until the next
start or a core reset.

Running the BIST
~~~~~~~~~~~~~~~~

The BIST runs in bist mode: ``test_mode`` and ``scan_en`` low, ``clk``
running at 850 MHz, ``rst_n`` high and the core out of reset, ``trst_n``
high. A start that reaches the ``clk`` domain while the core reset is
asserted is dropped. While the BIST runs, ``disp_ready`` is low. Drive TMS and
TDI at the falling edge of ``tck`` and sample TDO at the rising edge.

#. From Test-Logic-Reset, one cycle with TMS 0 enters Run-Test/Idle.
#. Scan BIST_START into the instruction register: TMS 1, 1, 0, 0 reach
   Shift-IR, four cycles shift TDI 0, 0, 0, 1 with TMS 0, 0, 0, 1, then TMS 1
   enters Update-IR and TMS 0 returns to Run-Test/Idle. The start level rises
   at the rising edge of ``tck`` that leaves Update-IR.
#. Scan BIST_RESULT (TDI 1, 0, 0, 1) in the same way.
#. Wait in Run-Test/Idle until the result is loaded (see Duration).
#. Scan the data register: TMS 1, 0, 0 reach Shift-DR, 25 cycles shift with
   TMS high on the last, then TMS 1 and 0 return through Update-DR to
   Run-Test/Idle. TDO gives bit 0 (done) first.

If done reads 0, scan the data register again. The capture loads the TAP's
copy afresh each time. The Capture-IR of the BIST_RESULT load drops the start
level, so a later BIST_START makes a new start. A BIST_START while a BIST
runs restarts every engine, and the result then covers only the new run.

Duration
~~~~~~~~

The count below follows the RTL from the rising edge of ``tck`` that leaves
Update-IR. Each line is in edges of the clock named.

==============================================================  ==========
Step                                                            Edges
==============================================================  ==========
Start level through ``u_start_sync``, two ``clk`` flops          2 clk
Rising edge found in ``u_bist_collect``, one-cycle start pulse   1 clk
Every engine takes the pulse                                     1 clk
March C- on the PC table, the longest engine                     390 clk
Result register takes done and the fail bits                     1 clk
Done through ``u_tap.u_done_sync``, two ``tck`` flops            2 tck
TAP loads its copy on the rising edge of the synchronized done   1 tck
==============================================================  ==========

The result register in the ``clk`` domain is loaded at the 395th ``clk`` edge
after the start level rises, or the 396th when the first synchronizer stage
resolves late, at most 465.7 ns after the level rises at 850 MHz. The
partition engines finish 192 cycles before the top's. At 50 MHz the TAP's copy is then loaded at
the 26th or 27th rising edge of ``tck`` after the one that leaves Update-IR.
A Capture-DR of BIST_RESULT at the 28th edge or later reads the result. With
another clock ratio, count 395 ``clk`` edges and then 3 ``tck`` edges, or poll
done. The netlist check spends 100 cycles in Run-Test/Idle after loading
BIST_RESULT, and its first scan reads done.

Result
~~~~~~

BIST_RESULT bit 0 is done. Bit 1 + i is fail bit i. Fail bit 4N + k is bank k
of partition N, and fail bit 16 + j is PC macro j (the PC macro j holds the
PCs of sequence numbers s with s mod 8 = j). Partition copies 0 and 1 are the
north-west and south-west copies, 2 and 3 the north-east and south-east. The
PC macros 0 to 3 form the upper row from west to east, 4 to 7 the lower row.

========  ========  ==============================  ====================
DR bit    Field     Macro instance                  Macro
========  ========  ==============================  ====================
0         done      -                               -
1         fail 0    ``u_cluster0/u_bank0.u_ram``    fakeregfile_32x46
2         fail 1    ``u_cluster0/u_bank1.u_ram``    fakeregfile_32x46
3         fail 2    ``u_cluster0/u_bank2.u_ram``    fakeregfile_32x46
4         fail 3    ``u_cluster0/u_bank3.u_ram``    fakeregfile_32x46
5         fail 4    ``u_cluster1/u_bank0.u_ram``    fakeregfile_32x46
6         fail 5    ``u_cluster1/u_bank1.u_ram``    fakeregfile_32x46
7         fail 6    ``u_cluster1/u_bank2.u_ram``    fakeregfile_32x46
8         fail 7    ``u_cluster1/u_bank3.u_ram``    fakeregfile_32x46
9         fail 8    ``u_cluster2/u_bank0.u_ram``    fakeregfile_32x46
10        fail 9    ``u_cluster2/u_bank1.u_ram``    fakeregfile_32x46
11        fail 10   ``u_cluster2/u_bank2.u_ram``    fakeregfile_32x46
12        fail 11   ``u_cluster2/u_bank3.u_ram``    fakeregfile_32x46
13        fail 12   ``u_cluster3/u_bank0.u_ram``    fakeregfile_32x46
14        fail 13   ``u_cluster3/u_bank1.u_ram``    fakeregfile_32x46
15        fail 14   ``u_cluster3/u_bank2.u_ram``    fakeregfile_32x46
16        fail 15   ``u_cluster3/u_bank3.u_ram``    fakeregfile_32x46
17        fail 16   ``u_pc_bank0.u_ram``            fakeregfile_64x64
18        fail 17   ``u_pc_bank1.u_ram``            fakeregfile_64x64
19        fail 18   ``u_pc_bank2.u_ram``            fakeregfile_64x64
20        fail 19   ``u_pc_bank3.u_ram``            fakeregfile_64x64
21        fail 20   ``u_pc_bank4.u_ram``            fakeregfile_64x64
22        fail 21   ``u_pc_bank5.u_ram``            fakeregfile_64x64
23        fail 22   ``u_pc_bank6.u_ram``            fakeregfile_64x64
24        fail 23   ``u_pc_bank7.u_ram``            fakeregfile_64x64
========  ========  ==============================  ====================

A good part reads ``25'h0000001``, which TDO gives as a 1 and then 24
zeros. A part with a bad cell in PC macro 3 reads ``25'h0100001``. The BIST overwrites the banks
and the PC table, so apply ``rst_n`` after it before you dispatch.

Resets around a run
~~~~~~~~~~~~~~~~~~~

The result register in the ``clk`` domain is cleared by ``trst_n`` and by a new
start, never by ``rst_n``. So a core reset cannot clear done and the fail bits
while done crosses to ``tck``, which would let the TAP load done with no fail
bit (design review cases S1 and R8 in :doc:`design_review`).

=========================================  ==========================================
Event                                      BIST_RESULT then reads
=========================================  ==========================================
rst_n low when the start pulse would come  done 0 until the next BIST_START
rst_n during the run                       done 0 until the next BIST_START, because
                                           every engine stops and the run does not
                                           resume when rst_n rises
rst_n after every engine has finished,     the run's done and fail bits
while done crosses to tck (case S1)
rst_n after the TAP has loaded its copy    the run's done and fail bits
trst_n during the run, released at least   the run's done and fail bits once
two clk edges before the run ends          BIST_RESULT is loaded again, because
                                           trst_n does not stop the engines
trst_n while done is set or crossing       0, because both copies are cleared
=========================================  ==========================================

Scan
----

Cells
~~~~~

Every scan flop is an ``SDFHx1_ASAP7_75t_L``. There are 2,466 at the top and
3,117 in each partition copy, 14,934 in all. The cell has only a QN output,
and each flop's QN drives the next SI, which makes every flop invert the chain
data. In this note the value of a flop is the value that it takes from D or
SI. After N shift cycles
the flop at position p holds the bit applied in cycle N - 1 - p, inverted when
p is odd. After capture, the flop at position p of a chain of L flops appears
on ``scan_out`` before the (L - p)-th rising edge of the unload, inverted when
L - p is odd. A chain of odd length therefore returns its input inverted.

The only clock gate at each level is the BIST engine's kit ICG
(``ICGx1_ASAP7_75t_R``), whose SE pin is ``scan_en``, and every gate is open in
shift. The kit's Liberty gives the ICG no function, and your ATPG tool needs a
model of it (a latch open while CLK is low, ``GCLK = CLK & (ENA | SE)``), as
``tb/scan/rob_scan_cells.v`` gives the scan simulation.

Chains
~~~~~~

Chain k starts at ``scan_in[k]``, runs through a segment of top flops, a
lockup latch and chain k mod 2 of partition ``u_cluster(k div 2)``, and ends at
``scan_out[k]`` through the partition's ``scan_out[k mod 2]`` and an output
buffer. Positions 0 to H - 1 are the top segment of H flops, counted from
``scan_in``, and position H + q is position q of the partition chain.

=======  ============  =============  ===========  ======================  =====================  ========  =========
Chain    In            Out            Top flops    Lockup latch            Partition chain        Length    Polarity
=======  ============  =============  ===========  ======================  =====================  ========  =========
0        scan_in[0]    scan_out[0]    309          ``scan_lockup_0_1``     u_cluster0, chain 0    1,868     same
1        scan_in[1]    scan_out[1]    308          ``scan_lockup_1_2``     u_cluster0, chain 1    1,866     same
2        scan_in[2]    scan_out[2]    309          ``scan_lockup_2_3``     u_cluster1, chain 0    1,868     same
3        scan_in[3]    scan_out[3]    308          ``scan_lockup_3_4``     u_cluster1, chain 1    1,866     same
4        scan_in[4]    scan_out[4]    308          ``scan_lockup_4_5``     u_cluster2, chain 0    1,867     inverted
5        scan_in[5]    scan_out[5]    308          ``scan_lockup_5_6``     u_cluster2, chain 1    1,866     same
6        scan_in[6]    scan_out[6]    308          ``scan_lockup_6_7``     u_cluster3, chain 0    1,867     inverted
7        scan_in[7]    scan_out[7]    308          ``scan_lockup_7_8``     u_cluster3, chain 1    1,866     same
=======  ============  =============  ===========  ======================  =====================  ========  =========

In R17, partition chain 0 holds 1,559 flops from
``u_dispatch.lane_entry_q[1][14]_reg`` to ``u_window.rear_cause_q[1][9]_reg``,
and chain 1 holds 1,558 from ``u_status.seq_q[0][372]_reg`` to
``u_status.seq_q[0][144]_reg``.
The chains are within 0.11% of each other in length. Every flop of every
chain, with its position, is listed in ``scan_order.txt`` beside each level's
database (``build/rob_top`` and ``build/rob_cluster``), one line a member
(``chain position instance kind clock``). ``scan_chains.txt`` beside it gives
each chain's ends and the flops left off.

The longest chain sets the shift length of 1,868 ``tck`` cycles (37.36 us at
50 MHz) for each load, with the previous unload overlapped.

Lockup latches
~~~~~~~~~~~~~~

Each top chain holds one lockup latch (``DLLx1_ASAP7_75t_R``, open while its
clock is low), placed beside the partition's ``scan_in`` pin and clocked from
the leaf net of the last top flop. The partition's clock pins are fed from
their own tap of the clock tree and arrive at a different time from the top's
leaves. The latch holds the last top flop's bit through the high phase, so
the partition's first flop cannot take the new bit at the same edge. The latch
adds no shift cycle and does not invert. The partition chains have one clock
and no latch.

Flops left off the chains
~~~~~~~~~~~~~~~~~~~~~~~~~

The partition has no flop off its chains. At the top, 95 flops are off, each
listed with its reason in the top's ``scan_chains.txt``. The kit's scan flop
has no asynchronous set or reset, and the 94 flops that need one stay plain.
The first stage of the BIST start synchronizer stays plain too, because a scan
mux there would add a second input to the metastable node.

==================================  ======  =====================  ==============================================
Flops                               Count   Reset and clock        State during scan
==================================  ======  =====================  ==============================================
``u_tap.*`` (state, ir, ir_shift,   90      trst_n, tck            Held in reset by trst_n low:
dr, result registers, done                                         Test-Logic-Reset, IDCODE, ``tdo`` 0, start
and start synchronizers, waits),                                   level 0
``tdo_reg``, ``start_level_reg``
``u_reset_sync.stage[1:0]``         2       rst_n, core clock      Unused, the synchronizer is bypassed in test
                                                                   mode
``u_test_reset_sync.stage[1:0]``    2       trst_n, core clock     Unused, bypassed in test mode
``u_start_sync.meta_reg``           1       none, core clock       Takes the start level, 0 while trst_n is
                                                                   low, at every shift edge, so it holds 0 from
                                                                   the first shift cycle on
==================================  ======  =====================  ==============================================

Shift and capture
~~~~~~~~~~~~~~~~~

Hold ``trst_n`` low through every scan pattern. It keeps the TAP in reset and
its start level low, and in test mode it also clears the BIST result register
(``result_done_reg`` and ``result_fail[*]_reg``, on top chains 1 and 2 in
T25) at each
capture pulse, where those flops always capture 0. ``rst_n`` may take either
value in shift, because every reset in the ``clk`` domain is synchronous and a
scan flop in shift takes SI. In capture it is the core reset of the pattern.

==========  ==========  ========  ===================  ======================  ============================
Phase       test_mode   scan_en   clk                  tck                     rst_n
==========  ==========  ========  ===================  ======================  ============================
Set up      1           1         stopped low          stopped low             set to any value
Load        1           1         stopped low          1,868 cycles, 50 MHz    steady
Mode        1           0         stopped low          stopped low             set to the pattern's value
Capture     1           0         2 pulses, 1.176 ns   stopped low             steady through both pulses
Mode        1           1         stopped low          stopped low             steady
Unload      1           1         stopped low          1,868 cycles, 50 MHz    steady, next load overlapped
==========  ==========  ========  ===================  ======================  ============================

The first capture pulse launches and the second captures, one ``clk`` period
apart. The tester gives exactly two. ``rst_n`` is set while the clocks are
stopped and must not change between or during the pulses. The capture SDC
leaves every path from ``rst_n`` untimed on that rule, and the scan simulation
stops if ``rst_n`` changes during the pulses. With ``rst_n`` low, the top's
flops take the reset at the first pulse, and each partition registers it at
the first pulse and clears its entries at the second.

Both SDCs count every port budget from the mean arrival of the clock at the
registers. The release run's sign-off puts that arrival at 441.5 ps (SS),
324.1 ps (TT) and 259.8 ps (FF) after the ``tck`` port in shift, and at
378.0, 282.1 and 229.2 ps after the ``clk`` port in capture.

==============================================  ==============================================
Signals                                         Tester timing
==============================================  ==============================================
scan_in, tms, tdi, test_mode, scan_en (shift)   Driven at the falling edge of tck, at most
                                                10 ns after the rising edge
scan_out, tdo (shift)                           Strobed 5 ns before the rising edge of tck
disp_*, cmap_arch (capture)                     A change between the pulses arrives within
                                                530 ps of the launch edge
wb*, flush_* (capture)                          Within 470 ps of the launch edge
ret_*, commit_*, disp_ready, cmap_phys          Valid from 586 ps after a clk edge (590 ps
(capture)                                       budget) to the next edge
free_* (capture)                                Valid from 706 ps after a clk edge (470 ps
                                                budget)
==============================================  ==============================================

Minimum delays are 0 on every port. Case analysis holds ``test_mode`` and
``scan_en`` constant in every mode's SDC, so the settling time of their nets
(the ``scan_en`` tree reaches 14,934 flops) is not timed. The time that you
must leave between a mode change and the next clock edge is therefore not
established. The scan simulation, which has no delays, waits 10 ns on each
side of a change.

The register files are not on the chains and are clocked in both shift and
capture, with enables and addresses from logic that the chains load. Treat
their read data as unknown in your patterns unless your tool models them.

The release run's sign-off meets setup and hold in shift at every corner
(setup +737.9 ps at SS, hold at least +10.9 ps, at FF) and in capture (setup
+0.3 ps at SS, +163.5 ps at TT, hold at least +10.9 ps, at FF). Flat timing
across the hierarchy, which times the partitions' netlists with the top's,
misses hold by 0.2 ps at FF in shift and by 0.1 ps in capture on a dispatch
input path (``disp_entry[25]`` into ``slot_entry[25]_reg``), and setup at SS
in capture by 46.7 ps on a dispatch lane into a partition and by 14.4 ps on
the retire loop. At-speed capture at SS is therefore not met across the
hierarchy, and the tester's input timing in shift has no margin on that path.

What this note does not provide
-------------------------------

* ATPG patterns, fault lists and fault coverage. No ATPG tool is installed on
  the project's machine, so the chains and the protocol are checked only by
  the tracing check and the scan simulation below, which compare 456 flops
  against predicted reset values.
* A timed simulation. The scan and BIST netlist simulations have no cell
  delays, and at-speed capture rests on static timing alone.
* A boundary-scan register, test compression and an on-chip clock controller.
  The tester gives the two capture pulses.
* Diagnosis of a BIST fail. The BIST reports one bit a macro, with no failing
  row or bit, and has no repair, no retention pause and no data background
  other than all zeros and all ones.
* Scan access to the register files or to the TAP, whose flops are off the
  chains.
* The settling time after a mode change (see Shift and capture).

Simulations and checks
----------------------

=============================  ===============================================================
Target                         What it checks
=============================  ===============================================================
``make scan-check``            ``scripts/check_scan.py`` reads both levels' chain reports and
                               traces every chain in the placed databases in OpenROAD: each
                               chain runs from its ``scan_in`` to its ``scan_out``, a lockup
                               latch stands wherever the clock root changes, every scan flop
                               is on a chain with SE on the ``scan_en`` tree, no flop with a
                               scan twin was left plain, no net floats, and the lengths differ
                               by 5% at most
``make scan-sim``              Verilator on both levels' final netlists with the macro models
                               and cell models from the TT Liberty. It shifts a random stream
                               through all eight chains and checks each ``scan_out`` against
                               its input, then loads a pattern, captures with two ``clk``
                               pulses and ``rst_n`` low, unloads and compares 456 flops with
                               their predicted values (the partitions' registered reset and
                               entry valid bits, the top's valid bits, credits and an
                               exception register whose value needs both pulses)
``make checks-bist``           Icarus Verilog on the sign-off runs' final netlists. It loads
                               BIST_START and BIST_RESULT through the TAP and scans the
                               result until done is set. The first run with good macros must
                               read ``0000001``. Each further run seeds one stuck cell in the
                               macro of a fail bit that ``CHECKS_BIST_MASK`` selects
                               (``ffffff`` by default) and must read done with exactly that bit
``make checks-xcheck``         The same bench from X: reads IDCODE and checks that no control
                               output or ``tdo`` is unknown after the resets
``make bench``                 The RTL testbench. Its ``bist`` run applies ``rst_n`` in every
                               cycle of the done crossing with a seeded bad cell
=============================  ===============================================================

``make scan-sim`` takes ``SCAN_SIM_ARGS``: ``+seed=N`` changes the random
data, ``+flip=N`` inverts prediction N to show a failing run, ``+pulses=N``
changes the number of capture pulses and ``+reset_in_capture`` releases
``rst_n`` between the pulses. It passes only when the log ends with ``SCAN SIM
PASS``. The netlist benches read ``build/signoff/NAME/layout/final.v`` by
default, which a sign-off run of each level writes, and take other netlists
through ``CHECKS_TOP_NETLIST`` and ``CHECKS_CLUSTER_NETLIST``. Before the final
files exist, ``make checks-export CHECKS_FROM=place`` and then
``CHECKS_FROM=place`` on each target run them on the placed databases
(:doc:`checks`, Inputs). The first build of either simulation takes a few
minutes.

=========================  ==========  ====================================================
Check                      Run         Result
=========================  ==========  ====================================================
``make scan-check``        T29, R17    8 top chains of 1,866 to 1,868 flops with one
                                       lockup latch each, partition chains of 1,559 and
                                       1,558, and 95 top flops off the chains, each with
                                       its reason
``make scan-sim``          T29, R17    Shift passed on all 8 chains, 456 flops captured
                                       as predicted
``make checks-bist``       T29, R17    ``0000001`` with good macros, and exactly the seeded
                                       fail bit in each of the 24 runs with a bad cell
``make checks-xcheck``     T29, R17    IDCODE ``10b7e001``, no unknown control output
Shift mode in sign-off     T29         Setup +764.0 ps at SS, hold +9.7 ps at FF
Capture mode in sign-off   T29         Setup +0.1 ps at SS, met at TT and FF, hold
                                       +10.4 ps at FF
=========================  ==========  ====================================================

These results were read in release 1.2's run, one ``make signoff`` from a
clean checkout at commit 4094b19, on release 1.2's netlists.
