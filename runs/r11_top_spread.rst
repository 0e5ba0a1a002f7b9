R11: narrow M5 straps, a spread placement and top run T11
========================================================

Times are UTC on 2026-12-24. Every run here used 8 threads.

Why T10's router did not converge (probe E4)
--------------------------------------------

The router was run for two passes (``detailed_route -droute_end_iter 1``)
on T10's saved global routes (``route_global.odb``, before the route stage's
repairs), with R4's abstract, to get a marker file with locations. It left
52,885 violations after the first pass and 29,574 after the second, and the
marker file of the second pass was binned by layer, type, supply net and
location (27,670 of its entries were parsed; the rest span several lines).

* 10,114 markers name VDD or VSS. The largest groups are M3 shorts (6,853)
  and M3 spacing (2,478) against the supply nets. Taken modulo the 5.4 um
  strap pitch, every one of these 9,331 lies at 2.1 to 3.2 um, which is the
  span of one VDD and VSS pair of the 0.408 um M5 straps. Each M2 rail's via
  stack up to such a strap leaves a 0.408 um pad on M3 and M4, every 0.27 um
  up the column. The partition's straps are 0.12 um wide on a 2.16 um pitch,
  and its router leaves no marker.
* The 17,556 markers on signal nets alone follow the densest cells: the pin
  strip (x 130 to 170 um, y 200 to 220 um, up to 906 in a 10 um bin) and the
  column west of the channel (x 90 to 120 um, y 90 to 110 um, up to 739).
* The placement behind them (target density 0.6) packed the column's north
  two thirds at 42 to 71 um2 of cells and up to 1,850 cell pins in each
  10 x 10 um bin, and left the column south of y = 70 um empty.

Changes (commit 00e9015)
------------------------

* ``flow/top/pdn.tcl``: the column's M5 straps take the partition's pattern,
  0.12 um wide with 0.072 um spacing on a 2.16 um pitch, with one pair still
  centred on the column's centre line. pdngen now prints 38 PDN-0110 warnings
  (no M4 to M5 via) at x = 109.54 um, where a strap only grazes the pin edge
  of ``u_pc_bank0`` and ``u_pc_bank4``; the other straps over those macros
  connect them. ``make ir-early`` on T11's placement (a vectorless
  estimate, 89.5 mW of workload, 3.24 mW of it the top's cells) reads
  0.95% on VDD and 1.12% on VSS, worst over the partitions, against the
  top's 2.0%; the README's earlier figures, 0.81% and 0.93%, were taken on
  the grid with 0.408 um straps. The two runs were not compared point by
  point, so how much of the rise the narrower straps cause is not known.
* ``flow/top/place.tcl``: both global placements run at a target density of
  0.4. The cells and their padding then fill most of the column.

Top: run T11
------------

``make top`` at commit 00e9015 on R4's views, started at 05:17.

==================================  ==========  ==========  ==========
Stage                                 WNS (ps)    TNS (ps)   Hold (ps)
==================================  ==========  ==========  ==========
Placement (20.3% of the rows)            -53.8        -392       +18.5
Tree, before repair                     -151.4     -33,361   -63.6 (SS)
Tree, after repair                      -125.7      -1,106         0.0
Global route, 7 overflows               -244.3    -142,714  -16.6 (FF)
After slew and hold repair              -122.4     -24,608   0.0 (FF +7.7)
==================================  ==========  ==========  ==========

* Placement: 35,291 cells, 4,484 um2. The densest 10 um bins now hold 31 to
  46 um2 of cells and about 1,000 to 1,200 pins, down to y = 60 um.
* Tree: the tap for the four partition clock pins sits at (149.2, 77.5) um,
  and the pins' late arrivals at placement spread from 216.8 ps
  (``u_cluster3``) to 297.5 ps (``u_cluster0``), against 196.7 to 222.9 ps in
  T10. The registers were balanced to 1.2 ps of their target (mean 487.3 ps,
  466.5 to 519.5 ps).
* ``make check-floorplan`` on T11's placement: 18 of 18 checks passed (top
  outline, channels, keep-outs, pin sides, orientations, M6 bands free of the
  156 M6 shapes placed so far, routing layers, 8 chains of 1,866 to 1,868
  flops). On a placed database the bands hold no routed wire yet; T8's routed
  layout failed the bands check on 478 short via-stack pieces.
* Shift-mode hold stage: removal at ``u_reset_sync`` went from -68.1 ps to
  met (FF +38.7 ps).
* Global route: 7 overflows (T10: 102), one at a time, at the outer west
  edges of the lower PC macros (x 100.9 to 101.5 um, y 123 to 126 um) and
  along the west partitions' inner edge (x 79 to 80 um). Slew repair took
  129 buffers on 73 nets, hold repair 477 buffers; SS then read -122.4 ps
  (T10: -276.1 ps). The worst path before the repair ran from
  ``slot_entry[175]_reg``, clocked at 509.9 ps, to
  ``u_cluster1/disp_entry[162]``, whose clock pin the capture edge reaches at
  204.6 ps; the stage reports only the corner summary after the repair.

The detailed router's passes left these violation counts (0 to 27):

    39,023  16,483  14,138  2,061  1,023  711  566  450  302  273  74  47  38
    38  20  20  19  18  18  18  17  17  17  17  17  21  18  13

then 3 or 4 up to pass 39, 9 in pass 40, and 2 from pass 41 on. The first pass took 20.5 minutes (peak
27.0 GB). Passes 4 to 11 took 1 to 3 minutes each. From then on every eighth
pass or so rerouted far more than the rest: one took 19 minutes, and the next
such pass had run for more than 90 minutes, with 2 violations, when the run
was stopped at 09:50.

The router was still in its passes with 2 violations when the run was
stopped, so T11 wrote no routed database, GDS or extracted timing, and
has not been through sign-off. Since commit 27fa327 the top's router stops at
thirty passes, as the partition's does, and the tear-up rounds take the
markers that are left; by the times that T11's router logged, its first
thirty passes took 111 minutes and left 4 violations. No run has used that
change yet.

Partition: sign-off run on R4 again
-----------------------------------

``signoff run signoff/rob_cluster.toml -j 6 --record`` on R4 (07:48 to
08:06), since the recorded run had read FAIL on a stale pending row:
**SIGNOFF OPEN, 26 passed**, open: slack (SS -36.3 ps, the ret_heads paths of
R4). The 15 recorded figures are R4's, so ``runs/signoff.csv`` is unchanged.
