R23: slew repeaters in the top ECO, partition R17 rebuilt, top T26
==================================================================

Times are UTC, on 2026-12-27 from 11:07. The build folder of R22 was not
on the machine, so every stage ran again from an empty folder. This round
adds repeaters to the top ECO for the slew pins that driver sizing leaves
(design review L23), makes the ECO's rounds survive a run that is cut
short, and lays out both levels again in one release run.

The change
----------

Commit 4ae0b7f:

* ``flow/top/eco.tcl``, repair phase: after driver sizing, every signal
  net with a pin still over the slew limit at SS gets repeaters
  (BUFx6f_ASAP7_75t_L). The loads at least half the farthest load's
  distance from the driver move to the last repeater. A net at s times the
  limit takes ceil(sqrt(s)) - 1 repeaters, at least 1 and at most 3, set
  evenly on the line from the driver to those loads' centre, each moved
  along the line to the nearest point outside every block and its halo.
  The new cells are legalized and their nets routed with the rest of the
  round's changes. Clock nets and nets on ports are left.
* ``flow/top/eco_rounds.sh``: each round's extracted slew pins at SS count
  in its goal. A round is kept when it gains setup with no more slew pins,
  or has fewer slew pins with setup no worse or met; the rounds stop when
  setup, the partition pins' margin and slew are all met, or when a round
  is not kept. ``TOP_ECO_ROUNDS`` is 4.
* ``flow/common/stage.sh`` hands its hash of the stage's inputs and command
  to the command as ``STAGE_HASH``. A round that ended in an earlier run of
  the ECO stage with that hash is taken as it stands, so a run that a
  session's end cuts short starts again at the round that it was in.
  A check of the round driver with a stand-in for openroad (a script under
  ``/tmp``, not committed) kept four rounds with falling slew pins, and a
  second run with the same hash took all four as they stood and ran no
  phase.

Probe of the repeater step
--------------------------

The step was run on the partition's clock-tree database with placement
parasitics, with the report of slew pins replaced by the pins of its four
longest nets by half perimeter at 400 to 1,300 ps (a script under
``build/``, not committed). It set 5 repeaters, 1 on each of three nets
and 2 on the fourth, and moved 2 to 31 of each net's loads to them. The
legalizer then moved the 5 cells 0.4 um at most, and a path through a new
repeater was timed. The step has not yet run on a routed top.

Partition R17 again
-------------------

The release run ``make signoff THREADS=8 TOP_THREADS=8
SIGNOFF_ARGS=--record`` from a clean checkout at 4ae0b7f began at 11:39,
after the partition's stages had been built from 2137dc1 (whose partition
inputs are the same) from 11:07. Every partition figure came out as in
R21: routing stage -3.6 ps at SS with 0 markers, ECO +3.9 ps extracted
with 568 SLVT cells (2.3%), and ``SIGNOFF PASS`` with 27 checks passed,
setup +5.7 ps at SS, hold +6.4 ps, 16.20 mW.

Top T26
-------

T26 runs the top from its synthesis in the same release run. Up to the
routing stage its inputs are T25's, and its figures came out as T25's:

* Placement: SS setup -5.1 ps, hold +18.5 ps (11:43).
* Global route: 44 overflows, SS setup -502.8 ps (T25: the same).
* After the repairs at global route: the paths into the partition pins
  at 0.0 to 60.3 ps against the 100 ps margin (T25: the same).
* Detailed route: 1 marker after its first pass and at its end, 743,561 um
  of wire; the routing stage took 8,965 s (T25: 10,769 s for the detailed
  route alone, on the machine before).
* After extraction: SS setup -237.4 ps, TNS -26,912.2 ps, FF hold
  -14.1 ps; register clock arrivals 382.9 to 520.1 ps (mean 411.8 ps), and
  the partition clock pins within 7.4 ps, all as in T25.
* ECO round 1, threshold swaps: SS setup -18.8 ps (TNS -59.8 ps), FF hold
  -14.1 ps, 1,192 swaps kept, 99 slew pins at SS, as in T25. Kept.
* ECO round 2, repair phase: of 96 slew pins at SS, 22 were left after 24
  drivers were resized, as in T25. The new step then set 9 repeaters on
  the 9 nets that held them, among them ``net15121`` (609.9 ps, from
  (87.5, 102.5) to (84.3, 213.2) um; its repeater at (85.9, 157.8) um),
  ``net15574`` (509.0 ps) and ``net15058`` (438.8 ps), the long wires
  beside the PC table. The estimate then read 0 slew pins, with the new
  nets not yet routed. 90 cells added, 39 resized, 63 swapped, 282 nets
  changed.

Hold in shift on T26's first ECO round
--------------------------------------

The ECO times the functional mode alone. A probe read T26's routing-stage
database and SPEF with the shift constraints (scripts outside the
repository, not committed): SS hold +29.0 ps, FF hold -11.3 ps. On the
first ECO round's database, which keeps every wire, it listed the
endpoints under 5 ps at FF in each mode: 16 in shift, from
``u_pc_bank7.u_ram/wdata_in[49]`` at -11.3 ps to ``result_fail[14]_reg/D``
at +5.0 ps, among them ``slot_pc[416]_reg/SI`` at -0.5 ps, and each of the
16 at the same slack in the functional mode, which lists 52. So the
functional hold repair covers shift hold on this layout.

A shift-mode hold phase for the ECO rounds was written and tried on round
2's repaired database with round 1's SPEF. Shift hold there read +8.0 ps,
the functional repair's target, before any repair of its own, and the
phase added no cell. It was not committed. The top's sign-off judges
shift after extraction.

ECO round 2 of T26
------------------

* Detailed route, attempt 1 (3,004 s): 2 markers against the routing
  stage's 1, a short of ``_02469_`` (the output of ``slot_entry[68]_reg``,
  which the round had resized) into an M6 obstruction at (88.7, 124.4) um,
  and a spacing marker of ``eco_rep_2_8_net``, one of the new repeaters'
  nets, at ``u_pc_bank5``'s M4 edge at (121.9, 125.3) um. The stage's first
  clean-up put ``slot_entry[68]_reg`` back to SDFHx1 and routed the 6 nets
  at the markers again; attempt 2 (1,726 s) left 1 marker.
* Extracted: SS setup -6.5 ps (TNS -11.1 ps), FF hold +8.0 ps, SS hold
  +24.7 ps, 3 slew pins at SS (T25's second round: -7.3 ps, +8.0 ps and
  7), the paths into the partition pins at 92.6 ps against the 100 ps
  margin, 1 marker. Kept.
* Of T25's long wires beside the PC table, none is among the 3 slew pins
  left: round 3 mended the 3 by resizing their two drivers (``place11536``
  and ``slot_entry[111]_reg``).

ECO round 3 of T26
------------------

Repair phase: estimate SS setup 0.0 ps, FF hold +10.0 ps, 0 slew pins, 29
cells added, 2 resized, 66 nets routed again; the paths into the partition
pins stayed at 92.6 ps, where sizing changed 3 cells.

Its first detailed route (2,427 s) left 2 markers: ``_02469_`` again, the
short into the M6 band obstruction at (88.7, 124.4) um that was round 2's
one marker, and ``net11536``, whose driver the round had resized from BUFx3
to BUFx5, shorted at ``u_pc_bank5``'s M4 edge at (121.9, 124.9) um. The
first clean-up put that driver back and routed the 3 nets again; the
second route was running when this record was written. ``_02469_`` has
kept its marker through two clean-ups, on a via whose M6 pad falls in a
blocked band, the cause of design review L15.

State at the end of this round
------------------------------

The release run at 4ae0b7f was in the third ECO round of T26 when this
record was written (16:45); from 12:28 its checkout stood at 25a81fb,
which changes only the repeater step's net lookup, before the ECO stage
read it. Rounds 1 and 2 have their keys in the build folder, so a run of
the ECO stage with the same inputs starts at round 3. The top's final
stage, its sign-off, flat timing, the power check, the netlist simulations
and the top's hand-off views had not run.
