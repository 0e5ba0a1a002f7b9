R22: the slot registers under their ports, top T25
===================================================

Times are UTC, on 2026-12-27 from 05:17. T25 is laid out in a copy of the
build folder of R21 (partition R17 and its views kept, the top run again
from its placement stage). This round traces design review L21 on T24's
databases, moves the dispatch slot registers to their ports, and lays out
and signs off the top on that change in one release run.

Where T24's slot registers sat
------------------------------

A count of the ``slot_entry`` registers by height on the placed databases
(a script under ``build/``, not committed), in 20 um bins from the bin's
lower edge:

.. list-table::
   :header-rows: 1

   * - Run
     - y 100 to 160 um
     - y 160 to 200 um
     - y 200 um and over
   * - T22
     - 98
     - 44
     - 224
   * - T23
     - 110
     - 53
     - 202
   * - T24
     - 172
     - 51
     - 141

The PC table stands in the column from y 123.1 to 179.2 um and x 101.3 to
152.8 um, so the registers below y 180 um sat in the channels beside it,
where T24's global router reported horizontal overflow at capacity 0 (the
macros' own layers) in 16 of its 28 overflow cells, all between y 120
and 140 um.

The same probe read ``slot_entry[64]_reg`` on T24's clock-tree database
and on its final database with the ECO stage's parasitics, at SS:

* At the clock tree, on placement estimates, its input buffer drove
  16.3 fF at 97.5 ps of slew, and the path met setup by 268.3 ps.
* On the final database the same buffer drove 23.3 fF, behind two more
  hold cells that the later stages added, and the path met by 216.8 ps. On
  ``slot_entry[135]_reg`` the routing stage had read 75.6 fF and -324.0 ps.
* Its clock leaf, ``clkbuf_leaf_6_core_clk_regs``, took 65.3 ps at the
  clock tree and 140.2 ps on the final database, where the wire to it from
  its parent carried 46.2 fF against 19.4 fF. The register's clock arrived
  at 480.2 ps against a mean of 459.6 ps over the 368 ``slot_entry``
  registers; by height, the mean was 484.8 and 486.2 ps between y 120 and
  160 um against 444.0 and 447.3 ps above y 200 um.

So the routes of both the data and the clock wires into the registers
beside the PC table came out far longer than the placement estimate, which
is what the route stage's -324.0 ps, the ECO stage's slew pins and the
sign-off's port-register skew (97.0 ps on 48 registers) and hold in shift
(-9.1 ps on seven ``disp_entry`` paths) share.

The fix
-------

The top's placement stage now sets the registers behind the
``disp_entry``, ``disp_valid`` and ``disp_cluster`` ports under their ports,
in eight rows from 1 um inside the pin strip, and holds them FIRM while
the timing-driven global placement places the rest against them; the
detailed placer then legalizes them with every other cell (commit
e0e065a). It found 384 registers.

Top T25
-------

T25 is the release run ``make signoff THREADS=8 TOP_THREADS=8
SIGNOFF_ARGS=--record`` from a clean checkout at e0e065a, from 05:26, in a
copy of R21's build folder.

* Placement: 384 registers held, y 203.92 to 207.70 um; after
  legalization all 368 ``slot_entry`` registers lie above y 200 um. SS
  setup -5.1 ps, TNS -28.1 ps (T24: -2.7 and -9.9 ps), hold +18.5 ps.
* Clock tree: SS setup -1.0 ps, TNS -2.0 ps after its repair (T24: -1.8
  and -4.3 ps); hold met at both corners.
* Hold in shift: -422.6 ps at SS and -289.1 ps at FF before its repair, met
  at both corners after it.
* Global route: 44 overflows (T24: 21), 35 congestion cells in the report,
  24 of them at capacity 0 over the PC macros between y 100 and 160 um, as
  in T24. SS setup -502.8 ps, TNS -36,892 ps (T24: -338.6 ps and
  -90,754 ps); the worst path ran from ``slot_entry[186]_reg`` through the
  PC write select into ``u_pc_bank1``, now that the register sits north of
  the PC table.
* After the repairs at global route and the incremental route: SS -168.3 ps,
  TNS -8,138.6 ps, FF hold -8.7 ps (T24: -258.1 ps, -11,013.0 ps and
  -30.0 ps). The paths into the partition pins reached 0.0 to 60.3 ps
  against the 100 ps margin (T24: 0.1 to 73.2 ps).
* Detailed route: 30 passes, 42,746 violations after the first and 1 from
  the 24th on, a short of ``u_pc_bank1.rdata[48]`` at that macro's M4 pin
  (121.9, 155.5 um). The stage took 10,769 s (T24: 7,074 s).
* After extraction: SS setup -237.4 ps, TNS -26,912.2 ps, FF hold -14.1 ps
  (T24: -324.0 ps, -20,764.8 ps and -34.3 ps). The worst paths end at
  ``u_pc_bank4``'s write data. The registers' clock arrivals spread from
  382.9 to 520.1 ps (mean 411.8 ps; T24 452.4 ps), and the partition clock
  pins lie within 7.4 ps.

The ECO's swap round and hold
-----------------------------

T25's ECO stage stopped in its first round. The threshold swaps (1,193
cells) took SS setup from -237.4 to -18.8 ps, estimate and extraction
alike, but FF hold from -14.1 to -16.1 ps, and the round's hold check
stopped the stage, and with it the release run, at 08:42:

::

    Error: eco.tcl, 746 eco: hold at FF is -16.1 ps, below its start of -14.1 ps

The new worst hold path ran from ``bist_active_reg`` into ``u_pc_bank7``'s
write data through ``_45642_``, an AO21 that the round had swapped to
SLVT. The swap phase now undoes every swap on, or loading a net of, a hold
path under the round's floor (commit f25b2a6, design review L22). The
release run was started again at f25b2a6 at 08:46 from the same build
folder; every stage before the ECO was up to date, and the partition read
``SIGNOFF PASS`` again with 27 checks passed.

* ECO round 1: 122 cells on or loading the hold paths under -14.1 ps in the
  first pass, 1 swap undone, none in the second; 1,192 swaps kept. SS setup
  -18.8 ps (TNS -59.8 ps), FF hold -14.1 ps, 99 slew pins at SS, paths into
  the partition pins at 49.5 ps, the routing stage's 1 marker. Kept.
* ECO round 2 (repair, route, finish): its estimate met setup at SS
  (0.0 ps) with FF hold +8.0 ps; of 96 slew pins at SS, 22 were left after
  24 drivers were resized; 81 cells added, 39 resized, 63 swapped, 273 nets
  routed again. Its detailed route took 3,825 s and left 1 marker.
  Extracted: SS setup -7.3 ps (TNS -12.9 ps), FF hold +8.0 ps, 7 slew pins,
  paths into the partition pins at 93.2 ps. Kept.
* The slew pins that driver sizing did not mend lie on long wires beside
  the PC table. On round 1's database, ``net15121`` runs from
  ``place15121`` at (87, 102) um to one load at (84, 213) um, and
  ``net15574`` from (120, 111) to (88, 220) um; a BUFx12f on the first
  still gave 609.9 ps of slew against 733.6 ps. Such a wire needs a
  repeater, and the ECO's repair phase sizes drivers only.
* ECO round 3 (repair): estimate SS +0.2 ps, FF hold +10.0 ps, 4 slew pins;
  26 cells added, 68 nets routed again. Its detailed route was running
  when this record was written.

A probe of repeaters on the slew nets
-------------------------------------

On round 2's database with its SPEF (a script under ``build/``, not
committed), ``report_check_types -max_slew`` at SS named 7 pins on 6 nets,
the worst ``_44803_/A`` at 636.6 ps on ``net15121``. With every other net
held ``dont_touch``, ``repair_design -slew_margin 30 -cap_margin 20``
inserted 1 buffer in those 6 nets and resized 1 cell. Holding the cells as
well stopped it at once (``RSZ-3006``: no buffer goes before a held load).
The repair judges a net by its own estimate of the wire, on which these
nets pass; only their routes, which detour beside the PC table, miss. A
repeater that mends them must be placed by the wire's length or by the
routed slew, not by ``repair_design``'s estimate.

State at the end of this round
------------------------------

The release run at f25b2a6 was in the third ECO round of T25 when this
record was written (10:07). The top's final stage, its sign-off, flat
timing, the power check, the netlist simulations and the top's hand-off
views had not run. The ECO stage's second round left -7.3 ps at SS and 7
slew pins, so the top's sign-off would have read FAIL had the run stopped
there.
