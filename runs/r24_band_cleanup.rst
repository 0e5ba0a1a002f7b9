R24: the ECO clean-up at the M6 bands, partition R17 rebuilt, top T27
=====================================================================

Times are UTC, on 2026-12-27 from 17:09. The build folder of R23 was not on
the machine, so every stage ran again from an empty folder. This round finds
why ``_02469_`` kept its short into an M6 band through T26's clean-ups
(design review L15), mends the ECO's clean-up, and lays out both levels
again in one release run.

Why the clean-ups left the short
--------------------------------

Probe E16 ran the clean-up's procedures on a copy of the rebuilt partition's
routed database (scripts under ``/var/cache``, not committed). It tore up
two nets with M6 wires and opened and closed an incremental global route,
as ``reroute_globally`` did:

* The nets' guides came out unchanged, and the router logged
  ``rerouting 0 nets`` with a demand of 0 on every layer. In a session that
  reads a routed database the incremental global router knows no net, so
  a net whose wire alone is torn up keeps its old guides and the detailed
  router follows them again. Every clean-up since the stage's first
  routed rounds did that.
* Disconnecting and connecting a pin of each net inside the incremental
  session changed nothing either. Replacing each net by a new net on the
  same pins did: the router routed the new nets, and with the signal
  layers held to M2 to M5 their guides reached no layer above M5.
* On the routed top (T27's routing stage), ``_02469_``'s guides reached
  M7. The global router models no via resource, so a guide may climb from
  M5 to M7 through the blocked M6 inside a band, and the via's M6 pad then
  shorts into the band. Routed again below M6, the net's guides held to M5.

The change
----------

Commit 905e989:

* ``flow/top/eco.tcl``: ``reroute_globally`` replaces each named net by a
  new net on the same pins and gives it back its name once it is routed.
  ``band_marker_nets`` reads the nets at markers on M6 inside the block's M6
  obstructions, and stops on a marker without a box (seen failing on a
  report with a malformed ``bbox`` line). Those nets are routed globally
  again on M2 to M5 (``reroute_below_bands``), in both clean-ups and, for
  the input's markers, in the repair phase. The first clean-up still tears
  the other marked nets up onto their guides, and the second now routes
  them globally again.
* ``flow/top/eco_rounds.sh``: a round cleans up any marker that its route
  leaves, not only markers above the routing stage's count. T26's second
  round left as many markers as the routing stage, 1, and was kept with
  the short.

Interface note
--------------

Commit 220bbc0 corrects the Dispatch section of ``doc/interface.rst``. It
said that an entry which a flush in cycle f clears counts from cycle f+6
and one cleared by an exception reported in cycle e from e+3. The group
accepted in cycle f, or in cycle e-3, is still in the dispatch register
when the flush is sent, so ``rtl/rob_credit.sv`` drops it before it takes
any credit, and its room is back one cycle earlier: in a fill of 92 entries
in two clusters, with a group of eight cleared whole, ``disp_ready`` is
high from f+5 (or e+2). The section now gives that case. No RTL, test or
layout changed.

Partition R17 again
-------------------

The release run ``make signoff THREADS=8 TOP_THREADS=8
SIGNOFF_ARGS=--record`` from a clean checkout at 312d355 began at 17:10; its
checkout moved to 905e989 at 18:11, before the top's ECO stage read
``flow/top``. The partition's stages ran from 17:10 to 17:42, and its
routing stage, ECO and views came out as R23's.

Top T27
-------

T27 runs the top from its synthesis in the same release run, with T26's
inputs up to the ECO stage. Every figure up to the ECO's second round came
out as T26's:

* Global route: 44 overflows, SS setup -502.8 ps.
* Routing stage: 7,261 s (T26: 8,965 s on the machine before), 1 marker, a
  short of ``u_pc_bank1.rdata[48]`` at that macro's M4 edge; SS setup
  -237.4 ps (TNS -26,912.2 ps), FF hold -14.1 ps.
* ECO round 1, threshold swaps: SS setup -18.8 ps, 99 slew pins. Kept.
* ECO round 2, repair phase: 9 repeaters, 90 cells added, 39 resized, 282
  nets changed; estimate SS 0.0 ps, FF hold +8.0 ps.

ECO round 2 of T27
------------------

The first detailed route (3,256 s) left the same 2 markers as T26's:

.. code-block:: text

   violation type: Short
   	srcs: obstruction:  net:_02469_
   	bbox = (88.6930, 124.3520) - (88.7620, 124.3840) on Layer M6
   violation type: Metal Spacing
   	srcs: inst:u_pc_bank5.u_ram net:eco_rep_2_8_net
   	bbox = (121.9300, 125.2800) - (121.9570, 125.3040) on Layer M4

The first clean-up put ``slot_entry[68]_reg`` back to SDFHx1, tore up the 5
other nets at the markers and routed ``_02469_`` globally again on M2 to
M5. The second detailed route (1,626 s) left no marker.

.. list-table::
   :header-rows: 1

   * - Round 2
     - T26
     - T27
   * - Markers after the first route
     - 2
     - 2
   * - Markers after the clean-up
     - 1 (``_02469_``)
     - 0
   * - SS setup extracted (ps)
     - -6.5
     - -6.5
   * - SS setup TNS (ps)
     - -11.1
     - -11.1
   * - FF hold (ps)
     - +8.0
     - +8.0
   * - Slew pins at SS
     - 3
     - 3
   * - Paths into the partition pins (ps, margin 100)
     - 92.6
     - 92.6

ECO round 3 of T27
------------------

Repair phase: estimate SS setup 0.0 ps, FF hold +10.0 ps, 0 slew pins, 29
cells added, 2 resized, 65 nets routed again, as in T26; the paths into the
partition pins stayed at 92.6 ps. Its first detailed route (2,475 s) left 2
markers, both on ``net11536``, whose driver (``place11536``) the round had
resized from BUFx3 to BUFx5 for slew, at the M4 edges of ``u_pc_bank5`` and
``u_pc_bank6``. The first clean-up put the driver back and tore up the 2
nets on it. The second route (2,067 s) left the same 2 markers on
``net11536``, one of them 0.58 um further north, and the second clean-up
routed the net globally again (25 s). No marker of this round is on M6,
but both lie at y 119.4 to 129.8 um, the rows of an M6 band, where the
wires that pass the PC macros east to west have M2 and M4 alone.

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:net11536 inst:u_pc_bank6.u_ram
   	bbox = (132.0830, 125.6640) - (132.1300, 125.6880) on Layer M4
   violation type: Short
   	srcs: net:net11536 inst:u_pc_bank5.u_ram
   	bbox = (121.9090, 124.8960) - (121.9300, 124.9200) on Layer M4

The end of T27's ECO, its final stage and its sign-off
------------------------------------------------------

These ran after the commit that first wrote this record (0f21eaa), in the
same release run, and are added here.

* Round 3's third route (1,484 s) left 0 markers. The round extracted at
  +0.1 ps at SS (TNS 0.0), FF hold +9.3 ps, SS hold +29.0 ps, 0 slew pins
  and the paths into the partition pins at 99.7 ps; kept at 23:10.
* Round 4 (23:10 to 23:43) added 50 hold cells and routed 100 nets in one
  route (1,760 s) with 0 markers: +0.1 ps at SS, FF hold +11.3 ps, SS hold
  +33.1 ps, 0 slew pins, the partition pins at 100.8 ps against their
  100 ps margin. The stage stopped with every goal met; the ECO stage took
  13,722 s and the final stage ended at 23:45.
* The top's sign-off (00:37) read ``SIGNOFF FAIL rob_top: 26 passed;
  failed: slack, clocks``. Routing (0 markers), drc, lvs, electrical (0
  slew pins), gatesim (24 of 24), ir (1.138% on VDD), power (100.8 mW) and
  the rest passed.

  * slack, 82 of 87 items: setup was met in every mode (+0.1 ps at SS,
    ``u_commit_map.map[0][260]_reg/D``); hold missed at FF in func, capture
    and bist by 8.9 ps (``disp_pc[24]`` into ``slot_pc[24]_reg``, 6
    endpoints), in shift at FF by 20.7 ps (22 endpoints, all inputs into
    slot and ``flush_boundary`` registers) and in shift at TT by 3.6 ps.
  * clocks: at every corner 36 of 1,357 port registers took their clock
    more than 58.8 ps (5% of the period) from the mean, worst
    ``ret_exc_pc[48]_reg`` at 486.0 ps against a mean of 382.9 ps at SS
    (+103.1 ps), +93.8 ps at TT and +88.5 ps at FF.

* The checks step (flat timing, the power check, the netlist simulations)
  was running when the session ended, and the hand-off views were not
  built. The top's rows of ``runs/signoff.csv`` from that run are not
  committed, since the run is not a candidate.

Why the hold and skew misses (probe E17)
----------------------------------------

Probe E17 read T27's final database with sign-off's parasitics and traced
the clock paths of the late registers (scripts under ``/var/cache``, not
committed):

* Measured as the SDC measures the mean (every clk register and latch,
  on T27's ECO database and SPEF), 62 registers took their clock more than
  58.8 ps after the mean at SS, worst ``scan_lockup_4_5`` at +113.8 ps, and
  none more than that before it. All 65 registers more than 41.2 ps from
  the mean at either corner lie behind
  ``clkbuf_2_2_0_core_clk_regs``, a level-2 buffer of the tree at
  (128.8, 141.5) um between the PC banks. Its net, five pins with 95.1 um
  of half perimeter, is routed on 232.7 um: from the buffer south along
  M5 to y 65.5 um, east on M4 and north again on M5 to the loads east of
  the PC table (43.1 fF). The routing stage's global route already had
  that detour in its guides. Its branch to ``clkbuf_4_11_0_core_clk_regs``
  takes 109.7 ps at FF, against 16 to 22 ps for the tree's other level-2
  branches, and the 350 registers behind the net, among them the slot and
  exception-PC registers east of the PC table, take their clock up to
  103 ps late. The clock tree stage, on its placement estimate, had every
  register within 30 ps of the mean (411.2 to 456.1 ps, mean 426.2 ps).
* The hold misses are input paths into those registers: the port delay
  counts from the register nearest the mean, and the capture clock came
  123.1 ps later at FF.
* The ECO read hold at FF at +11.3 ps where sign-off read -8.9 ps, because
  each of its phases reads the SDC before the SPEF. The SDC then takes the
  register nearest the mean clock arrival on a tree without parasitics,
  and that register's real arrival is not the mean. Read with the SPEF
  first, a two-corner session on T27's database picks
  ``u_retire.stage_data[177]_reg`` and reads -8.9 ps at FF on
  ``slot_pc[24]_reg``, as sign-off does.

The repair is in record R25.
