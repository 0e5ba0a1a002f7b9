R15: first closure round on R6, R8 and T17
============================================

Times are UTC on 2026-12-25. Partition runs R6 to R8 and top run T17 start
from the layouts of R4 and T15 (design review L1 to L5, closure classes 1 to
6). Note that R5 and T16 name the rebuild in R14, and that the messages of
commits 14e3f37, 7cc9820 and 024ef1a call R6 "R5".

Partition R6: one load a port name, SLVT budget
-----------------------------------------------

R6 (``make cluster THREADS=8`` at commit 14e3f37, 05:37 to 06:21, 44 min)
gave every head port its largest load in T15 plus 20% (48 fF on each
``head_entry`` bit), and let placement and the tree take SLVT within the
10% budget. Its sign-off run (``signoff run signoff/rob_cluster.toml -j 6``
from a checkout at 6c1b2a3, 06:28 to 06:47) ended FAIL:

::

    FAIL  electrical   13 of 25 items passed
            fail slew/func/SS: 50 pins over; worst _27987_/C1 0.3619 ns (at most 0.32)
    OPEN  slack        66 of 72 items passed
            fail setup/func/SS: -0.042809 ns (at least 0), ret_heads[3] to head_pointer[7]_reg/D
            fail output_setup/func/SS: -0.004935 ns (at least 0), head_entry[92]_reg/QN to head_entry[92]
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.614 % (at most 0.4), 4.3 mV at place2052 (70.578, 14.85)
            fail drop/VSS: 0.43314 % (at most 0.4), 3.03 mV at place2042 (69.282, 13.5)
    FAIL  record       16 of 17 items passed
            fail power_mw: 16.713, recorded as 16.108 (within 0.322)

The 48 fF loads (9,664 fF on the 212 head ports against 1,696 fF before)
add 0.55 mW of switching power, drawn by the head drivers at the pins'
channel end, which lies under the south M6 band (10.4 to 20.8 um), where
the only supply path is the 0.12 um M5 straps. R4 had its worst drop at the
same spot (0.301%, at (70.7, 15.9) um). The slew pins are the 64 loads of one
select net, driven by an INVx6 that R4 also has (65 loads) and that the
partition's routing stage never repaired, since it repaired nothing on the
global routes. SLVT stayed at 0 cells through placement and the tree (the
rounds after ``set_dont_use`` and ``unset_dont_use`` took none), and the ECO
stage, with SLVT open, took 3.9%.

=========================  =========  =========
Partition                  R4         R6
=========================  =========  =========
SS setup after ECO (ps)    -35.0      -48.0
Sign-off slack (ps)        -36.3      -42.8
Slew pins at SS            0          50
Static drop VDD            0.301%     0.614%
Power (mW)                 16.11      16.71
SLVT                       3.5%       3.9%
=========================  =========  =========

R7 (route repair and the ECO fix with R6's loads, 6 threads) was stopped in
its detailed route, in favour of R8.

Partition R8 and R9: loads a port, slew repair at global route
---------------------------------------------------------------

R8 (``make cluster THREADS=6`` at commit 024ef1a, 07:01 to 08:24) took each
head port's own load (5,165 fF in all, ``make head-loads
HEAD_LOADS_RUN=T15``), repaired slew and capacitance 30% and 20% inside
their limits on the global routes, kept the extracted parasitics through its
ECO repair, and had 0.216 um M5 straps. Its routing stage read SS -102.8 ps
after the global-route repair (R6: -97.5 ps before any). The detailed router
left 4 markers, all M4 shorts and spacing against the banks' supply vias and
VSS next to ``u_bank0`` and ``u_bank2``, and the three tear-up rounds took
them to 9 and then 14, so the run was stopped and the straps went back to
0.12 um (commit eca72fe).

R9 (the same at commit eca72fe, 6 threads, 08:26 to 09:57) is R8 with the
0.12 um straps. It ran at 6 threads beside T17's routing stage, so a later
build at 8 threads will differ. Its routing stage left 2 markers after three
tear-up rounds, which its ECO stage cleared. The ECO stage estimated SS
-48.5 ps before rerouting and extracted -49.2 ps after (R6's stage: -42.5
and -48.0 ps). Its sign-off run (``-j 2`` from a checkout at c78e456):

=========================  =========  =========  =========
Partition                  R4         R6         R9
=========================  =========  =========  =========
Head loads (fF in all)     1,696      9,664      5,165
SS setup after ECO (ps)    -35.0      -48.0      -49.2
Sign-off setup (ps)        -36.3      -42.8      -48.4
Slew pins at SS            0          50         0
Static drop VDD            0.301%     0.614%     0.427%
SLVT                       3.5%       3.9%       3.9%
=========================  =========  =========  =========

The run ended ``SIGNOFF FAIL rob_cluster (not signed off): 27 passed;
failed: ir; open: slack``, with the lock check passing. R9's electrical
check passes (25 of 25). Its static drop still misses the
partition's 0.4% by 0.027 points on VDD at (70.6, 12.7) um, under the south
band, and its setup misses at SS on the same ``ret_heads`` paths. Three
``head_entry`` outputs miss by up to 1.0 ps at their new loads.

Top trials on R4's views
------------------------

Two trials from commit 535bf59's parents ran ``make route-top`` with R4's
partition views at 4 threads and were stopped before detailed routing. E10
cut wires at 100 um (``repair_design -max_wire_length 100``, 20% slew and
capacitance margins) at placement, after the tree and at global route; E11
cut none and kept the stock repair.

==================================  ==========  ==========  ==========
Stage (SS setup, ps)                T15         E10         E11
==================================  ==========  ==========  ==========
Placement                           -53.8       -3.7        -5.7
After the tree and repair           -125.7      -0.7        not read
Global route, before repair         -244.3      -604.9      -184.3
Global route, after repair          -180.4      not run     -4.3
Global-route overflow               7           247         0
Partition clock-pin spread (ps)     80.7        2.4         not read
==================================  ==========  ==========  ==========

E10's worst path ran from ``slot_entry[221]_reg`` to ``u_pc_bank6`` through
cells that placement had put in the pin strip above the north-east
partition, and two of its nets took 496.6 and 435.0 ps on detoured global
routes (55 fF each over 79 um of span). The length limit is therefore not
used. The gain over T15 at placement comes from the flush change (commit
d034cab) and the SLVT round's wider repair.

Top T17
-------

T17 (``make top TOP_THREADS=8 TOP_FLOOR_DEPS=synth-top`` on R6's views,
from 06:27, flow at commit 535bf59) carries the flush change, the partition
clock tap at the centre of the four pins, and the 30% and 20% margins at
global route.

=====================================  ==========  ==========
Stage                                  T15         T17
=====================================  ==========  ==========
Placement, SS (ps)                     -53.8       -4.9
After the tree and repair, SS (ps)     -125.7      -16.5
Clock-pin spread after the tree (ps)   80.7        2.2
Global route, before repair, SS (ps)   -244.3      -204.0
Global route, after repair, SS (ps)    -180.4      -63.6
Global-route overflow                  7           0
Routed and extracted, SS (ps)          -303.7      -105.3
Routed, TNS at SS (ps)                 -15,814     -11,090
Routed, FF hold (ps)                   +6.9        -2.4
Router markers, routing stage          1           0
Slew pins at SS, routing report        538         16
Partition clock-pin spread, routed     40.3        6.8
After the ECO stage, SS (ps)           -166.6      -16.2
ECO estimate before rerouting (ps)     -64.4       +0.2
After the ECO stage, TNS at SS (ps)    -2,509      -122.5
After the ECO stage, FF hold (ps)      +9.0        +3.4
Router markers after the ECO stage     1           2
SLVT share after the ECO stage         0.0%        0.9%
=====================================  ==========  ==========

The T15 column's routing figures are T13's routing stage, which T15's ECO
stage started from. T17's routing stage ran from 08:08 to 09:28 (4,808 s),
its detailed router from 35,029 violations after the first pass to 0 after
the last. Its worst paths at SS run from the slot registers into the PC
table's write data (``u_pc_bank7.u_ram/wdata_in[42]``, -105.3 ps). The
flush paths that bound T15 are no longer among them.

T17's ECO stage (``make eco-top TOP_ECO_ROUNDS=1 TOP_CTS_DEPS=`` at commit
e92e166, 09:40 to 10:26, 2,784 s; one round, to fit the session) resized 24
cells, swapped 289 in threshold only, added 4 hold buffers and moved 6. It
changed 74 nets and tore up 70 wires, the other 4 being new nets, and no
other net lost its wire. Its estimate was 16.4 ps above the extraction, over
the rounds' limit of 15 ps, so a second round would not have run.

::

    round  start_ss  estimate_ss  extracted_ss  extracted_tns_ss  markers  kept
    1      -105.3    0.2          -16.2         -122.5            2        yes

The detailed route of the 74 nets took 43 minutes, most of it in passes over
the whole top, and left 2 markers where the routing stage had none.

The routing stage of T17 was killed by the kernel's out-of-memory handler at
07:18, 41 minutes in, in the detailed router's second pass: its 27.1 GB ran
beside R8's routing stage (9.7 GB) and the routing stage of R7, whose
process had outlived its stopped make (12.1 GB). The stage ran again from
08:08 with nothing else above a few GB beside it.

T17's final stage (10:26 to 10:29) and a sign-off run (``signoff run
signoff/rob_top.toml -j 8`` from a checkout at c78e456, with R6's sign-off
beside it, from 10:29) gave, of the checks that had ended at 11:02:

::

    OPEN  electrical   13 of 25 items passed
            fail slew/func/SS: 16 pins over; worst _32932_/A2 0.3552 ns (at most 0.32)
    OPEN  slack        78 of 87 items passed
            fail setup/func/SS: -0.028139 ns (at least 0), slot_entry[83]_reg/QN to u_cluster0/disp_entry[138]; 110 of 6804 endpoints miss
            fail hold/func/FF: -0.00108 ns (at least 0), disp_pc[35] to slot_pc[35]_reg/D; 2 of 6800 endpoints miss
            fail hold/shift/SS: -0.002894 ns (at least 0), disp_entry[329] to slot_entry[329]_reg/D; 2 of 6802 endpoints miss
    FAIL  lvs          6 of 7 items passed
            fail shorts: 1 shorts: VSS to net12493
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  clocks       25 of 29 items passed
            fail slew/func/TT: 98.447 ps (at most 60), commit_seq[1]_reg/CLK; 1 of 2565 pins over
    OPEN  routing      4 of 7 items passed
            fail shorts: 1 shorts: VSS to net12493 on M5 at 124.716 125.580 um

The static drop on the floorplan's own feed points is 1.13% on VDD and 1.05%
on VSS, against 2.0%. The short is one of the ECO round's two markers: a net
that the round rerouted crosses a VSS strap on M5 and an obstruction on M6
at (124.7, 125.6) um, beside the PC table. The ECO stage lets its round end
with up to 5 markers above the routing stage's count, and sign-off turns this
one into an LVS short, so the next round must reroute until no marker is
left. The setup miss moved from the PC table's write data at extraction in the
ECO stage (-16.2 ps) to the dispatch lanes into ``u_cluster0`` at sign-off
(-28.1 ps), and hold misses by up to 3.6 ps at the input ports' slot
registers.

Gate-level simulation at the top
--------------------------------

Every top chain ends inside a partition, and sign-off simulated each
partition as its RTL, which has no chains and ties ``scan_out`` low, so the
reset test's shift phase failed at the top (design review L3). Two fixes were
tried on T15's layout with R4's netlist:

==================================================  ==========================================
Change                                              ``signoff run --only gatesim`` at the top
==================================================  ==========================================
None (T15's sign-off)                               OPEN, 23 of 24: the refill assertion fires
                                                    in ``u_cluster0`` in the shift phase
Partition assertions held off in shift and until    OPEN, 23 of 24: no assertion fires, but the
the next reset (RTL, synthesis byte-identical)      bench's shift checks fail (``disp_ready``
                                                    low, ``cmap_phys`` shifted, 64 errors)
The partition's final netlist as its ``[[macro]]``  PASS, 24 of 24 (502 s), commit 56ec323
model (``[vars] cluster_model``)
==================================================  ==========================================

The model is the kept fix, and the assertion change was not committed.
Sign-off's note on the passing run reads "nothing fails under the pending row
rob_top:gatesim in signoff 1.6d: remove the row if its fault is mended", and
the row is removed. CI passes the synthesized partition netlist as the model,
which only gatesim would read (``-D cluster_model=...``).

Timing ECO (design review L4)
-----------------------------

A replay of the old stage on T15's routed database counted the nets with a
wire after each step: 40,051 after reading, 39,541 after the sizing repair,
39,524 after buffering, SLVT and hold. repair_timing on a routed database
re-estimates each touched net from the router's saved guides, which reach no
load (``net18634``: 0.009 fF of its 31.2 fF network reachable from the
driver), and the global router then destroys the wire. Rebuilding T15's
estimate that way gave SS -67.1 ps against the stage's logged -64.4 ps. With
the extracted parasitics kept on nets whose pins did not change, the
prediction of T15's extraction came within 1.5 ps (-165.1 against -166.6 ps).

The new stage (commit b311695, flow/top/eco.tcl and flow/top/eco_rounds.sh)
answers the routed check false during the repair and repairs by sizing and
threshold swap only. Run to the end of its incremental global route at 4 threads on the
routed database that T15's stage had read (T13's routing stage), it estimated SS -109.6 ps after sizing (T15's
stage: -64.4 ps), changed 368 nets and tore up 363 wires, and every net
without a wire before the reroute was one of them. On T17 the whole stage
ran: estimate +0.2 ps, extraction -16.2 ps (above). The partition's stage with
the same change estimated -48.5 ps and extracted -49.2 ps in R9.

Flush timing (design review F3)
-------------------------------

The merger's cap comes from the flush control's boundary register (commit
d034cab). The window model passes with the cap from f+2 (189,334 states),
and caps from f+3 or a head that sees a writeback one cycle after the port
fail with "an entry younger than a flush boundary retires". The testbench
gives the same traces as before at seed 1 in all twelve runs, and at seeds 2
to 21 in ``flush``, ``exception``, ``random``, ``wrap`` and ``refill``. A cap
moved to f+3 fails run ``flush`` at every seed. The path from ``flush_seq``
into the boundary register missed setup by 93.2 ps in T15 (input buffer at
the pin, 160 um of wire to its first gate, 244.6 ps in that gate), so it
decides the top's slack next.

Other changes
-------------

* The top's sign-off configuration held the bump feed points of the
  floorplan before it was widened (72 a rail, against 90 VDD and 96 VSS from
  T15's floorplan), so T15's sign-off IR figure is not valid.
  ``scripts/power_sources.py`` now checks them in ``make signoff`` and
  copies them with ``--write`` (commit 114aecd).
* ``make handoff`` writes the hand-off views with a manifest (commit
  e3d4a35); on R4 and T15 it wrote all 30 views in 8 min at 4 threads.
* The router marker at (83.731, 217.080) um lies between a VSS via stack's
  90 nm M3 landing patch (x 83.635 to 83.725 um) under the M5 strap at x
  83.62 to 83.74 um and a signal wire on the M3 track at 83.745 um (edges
  83.736 to 83.754 um): 11 nm against the 18 nm rule. The strap's centre,
  83.68 um, lies 7 nm off the M3 track grid (0.009 + k x 0.036 um), so its
  patches leave the neighbouring track short of spacing along the whole
  strap. Putting the M5 straps' centres on M3 tracks in the top's grid is the
  fix to try; it changes the floorplan, so it waits for the next top run.

What did not run
----------------

``make checks`` did not run on T17, so the flat timing and the retire loop
are not measured on the new flow, and the partition's ``ret_heads`` budget
was not derived again from a flat arrival. T17 was built on R6's views, not
R9's. The grid change of commit c78e456 has run only to a floorplan. R6 and
R9 were not recorded in ``runs/signoff.csv``.
