R14: make signoff from a clean checkout at commit 538c065
=========================================================

Times are UTC, from 23:24 on 2026-12-24 to 04:43 on 2026-12-25 (5 h 19 min).

``make signoff THREADS=8 TOP_THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record``
ran on a fresh clone of commit 538c065 with an empty build folder. That
commit changes only ``mk/signoff.mk`` from the commit of runs R4 and T15: the
partition's sign-off run now goes beside the top's build (six jobs), and the
project checks run in four make jobs. Build stages and their thread counts
are as before.

Build
-----

=================  ==============  ============================================
Stage              Time            Result
=================  ==============  ============================================
Partition, to GDS  23:24 to 00:06  routing stage 1,308 s, ECO stage 776 s;
                                   0 router markers, SS -35.0 ps extracted
Partition views    00:06 to 00:07  SS, TT and FF, one session each
Top, to GDS        00:07 to 03:39  routing stage 7,588 s, ECO stage 4,203 s;
                                   1 router marker, SS -166.6 ps extracted
=================  ==============  ============================================

Both levels came out as the runs they repeat. The partition's ``final.v``,
its three Liberty views and its LEF are byte for byte those of R4; the
top's ``final.v`` is T15's, and its routing stage's report and SPEF (but
for the SPEF's date line) are T13's. The ECO stage's report differs from
T15's only in its step times. Each GDS differs from the earlier one only in
the dates of its library and structure headers (137 records in the
partition's, 209 in the top's; every other record is equal).

Sign-off and checks
-------------------

``build/signoff/summary.txt`` (lines shortened):

::

  # make signoff at 538c065, 2026-12-24T23:24:18Z
  rob_cluster  exit 0  SIGNOFF OPEN rob_cluster (not signed off): 25 passed; open: slack
  scan_check   exit 0
  scan_sim     exit 0
  rob_top      exit 0  SIGNOFF OPEN rob_top (not signed off): 23 passed; open: gatesim,
                       routing, slack, electrical, levels
  checks       exit 2

The partition's run took 00:07 to 00:20, beside the top's build, and the
top's 03:39 to 04:10. Each figure of an open item equals the one that
``signoff/pending`` gives for R4 or T15: partition setup at SS -36.3 ps
(214 endpoints, from ``ret_heads``); top setup at SS -179.9 ps in func,
capture and bist (396 endpoints, ``flush_seq[4]`` to
``u_merger.flush_room[6]_reg``), 494 slew pins at SS (144 at TT, 127 at
FF, worst 1.135 ns at ``_30456_/B``), the one M3 marker at
(83.731, 217.080) um, and the reset test's shift phase in gatesim (the
``tool:`` row). ``--record`` wrote the same figures to ``runs/signoff.csv``
as before, so that file is unchanged. In the clone no lock folder lies
beside the checkout, so ``lock`` read N/A there (one check fewer passed at
each level than in the earlier recorded runs, where it passed).

The scan checks passed: 2 partition chains of 1,558 and 1,559 flops and 8
top chains of 1,866 to 1,868 (0.11% apart), traced with no floating net;
the shift test passed on all 8 chains with 456 capture checks. The 91 top
flops off the chains are the TAP's (``tdo_reg`` and ``start_level_reg``
among them), the two reset synchronizers' stages and the BIST start
synchronizer's first stage: 90 with an asynchronous reset, which no ASAP7
scan flop has, and the one synchronizer stage, each listed with its reason
in the top's ``scan_chains.txt``.

``make -k -j4 checks`` ran from 04:10 to 04:43 on the sign-off runs'
netlists and parasitics:

* ``check_vt``: SLVT 873 of 25,218 cells (3.5%) in the partition and 1 of
  37,419 at the top.
* ``check_floorplan``: 18 passed, 0 failed (partition starting utilization
  54%, 60.6% of the rows once placed; channels 10.0 um; M6 bands free).
* Flat timing: func, capture and bist at SS -147.0 ps (TNS -21,765 ps, 1,020
  endpoints), retire loop -45.3 ps; shift at SS met (+767.9 ps); hold at FF
  met in all four modes (worst +0.5 ps). Three of the eight sessions fail.
* The four-state netlist simulation passed (3,200 dispatched and retired),
  and the BIST run through the TAP passed and flagged the seeded bad cell in
  each of the 24 macros.
* Power at TT (an estimate, on the typical-only macro views): workload
  90.45 mW (113.06 mW with the 1.25 factor), BIST 68.69 mW; the IR limit is
  to use the workload power.

These are T15's figures (``r13_top_eco.rst``). The checks step exits 2 from
the three failing flat-timing sessions, so ``make signoff`` exits 1.

Probes on T15's databases
-------------------------

Both probes read T15 and changed nothing that is built.

* E7, the ``flush_seq`` input buffers. In T15's ECO database with its
  extracted parasitics, ``flush_seq[4]``, ``[3]`` and ``[11]`` enter through
  BUFx2 input buffers placed beside their ports at the pin strip (x 85.7 to
  101.5 um, y 217.6 to 220.3 um), whose loads sit in the merger near
  (131 to 140, 108 to 114) um. Sizing ``input18634`` (``flush_seq[4]``) up
  in place, with the wire's parasitics kept, takes the worst path through it
  from -166.6 ps to -130.9 (BUFx4f), -119.4 (BUFx6f) or -113.1 ps
  (BUFx12f); the design's worst slack is then -134.3 ps in each case, on
  another path. The logic
  behind the buffer (an XOR and twelve more levels into
  ``u_merger.flush_room``) is most of the path. The ECO
  stage's sizing did not size this buffer up.
* E8, the retire loop in flat timing (func at SS, the sign-off netlists and
  parasitics of T15 and R4). The partition drives its ``head_*`` outputs
  through BUFx2 to BUFx6f and INVx1 cells, sized for the 8 fF output load of
  the partition's SDC; in the top, ``u_cluster0/place2923`` (BUFx3) drives
  39.3 fF with 219.7 ps of slew, and the top's OR2 behind it takes
  207.4 ps. With every BUFx2 to BUFx5 head driver of the four copies sized to
  BUFx12f in place, the worst loop path goes from -45.3 to -28.4 ps, now
  bound by a top BUFx2 (``place15016``, 152.4 ps). The path also carries the
  spread of the partition clock pins' arrivals in the routed top (T13's
  routing stage: 193.7 ps at ``u_cluster3`` to 234.0 ps at ``u_cluster0``):
  the worst loop paths launch from ``u_cluster0``, whose pin is latest, and
  the flat table's per-partition figures follow that order (``u_cluster0``
  -45.3 ps to ``u_cluster3`` +22.4 ps).
* E9, the slew misses. In T15's ECO database with its extracted
  parasitics at SS, 467 cell input pins on 98 nets exceed 320 ps (sign-off
  counts 494 pins, outputs and ports among them). The worst net,
  ``place13245`` (BUFx5 at (156.2, 142.0) um), drives 51 pins up to
  1,164.9 ps, ``_30456_/B`` among them, which sign-off reads at 1,135 ps.
  Most of the next twenty are single-load nets about 100 um long, from
  BUFx3 to BUFx10 buffers in the central column (y 101 to 118 um) to cells
  at the pin strip (y 212 to 223 um), and flops and repair buffers that
  drive loads 60 to 100 um away. The routing stage's slew repair ran on
  global-route parasitics, which these nets exceed once routed.
