Design review
=============

The plan was reviewed against the requirements before design work began, and
again while the interface was written. Each row gives a case that fails, its
severity, the fix that the design now carries (or why there is none) and the
test or run that covers it. Test names are the testbench runs
(``+test=NAME``) and the project's scripts.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The refill reads entries 48 to 51 while head is 40. A writeback for 49
       arrives in the cycle that the slot loads. The status array takes it,
       but the loading slot compares only the old window, so it keeps
       done = 0 and retirement stops.
     - High
     - A loading slot takes the next state of the status array for its index,
       including every writeback and flush of the load cycle.
     - Run ``refill``: a writeback in every cycle of a refill. RTL assertion
       that each valid slot agrees with the status array.
   * - R2
     - A refill read of a row that dispatch writes in the same cycle returns
       the old word (seq 0x221 for 0x421). The merger places it 3,584 slots
       away and the cluster stalls for good.
     - Medium
     - Refill reads are issued only for indices written at an earlier edge,
       so a read never meets a write of its row. The bank model returns X if
       it happens.
     - Run ``refill``: dispatch into a nearly empty cluster in every phase of
       the refill. RTL assertion on every bank.
   * - R3
     - A group accepted in cycle 0 is valid in the partition at the end of
       cycle 2. A writeback in cycle 1 is dropped and the entry never
       retires.
     - Medium
     - The interface forbids a writeback before cycle a+4, and the partition
       takes one at exactly a+4. The testbench asserts the rule.
     - Run ``refill``: writebacks at exactly a+4.
   * - R4
     - Two groups send four entries each to clusters 0 and 1 in opposite
       order, so seq 4 to 11 all sit in cluster 1. Only 4 to 7 are heads and
       the count is 5.
     - Medium
     - The interface states the steering condition for eight a cycle.
     - Run ``workload`` (compliant steering, ``FIGURE retire_per_cycle``)
       and run ``random`` (random steering, its own rate).
   * - R5
     - A flush at seq 290 and the group 300 to 307 are accepted in the same
       cycle. The group lands valid on indices that rename reuses.
     - High
     - A flush covers every group accepted up to and including its cycle.
       Younger slots are killed in the top's dispatch register and in the
       partitions' lanes and counted in freed. Consecutive flushes merge.
       disp_ready stays low until every partition reports flush_done.
     - Run ``flush``: a flush in each cycle of a group's path, and flushes
       back to back.
   * - R6
     - After an exception flush at 1000, rename reuses index 41 for 1001, and
       a late writeback of the old divide marks 1001 done.
     - High
     - ret_exc_valid is the execution units' flush notice with the same
       deadline as flush_valid, and no group is accepted until the deadline
       has passed.
     - Run ``exception``: a writeback in flight at the deadline. Bench
       assertion of the deadline.
   * - R7
     - scan_en falls while clk is high, so the clock mux output rises while
       scan enables are changing.
     - High
     - The mux is static. test_mode and scan_en change only with both clocks
       stopped low, and the tester gives exactly two capture pulses.
     - Test-protocol note and the scan simulation of the final netlist
       (launch and capture pattern).
   * - R8
     - A core reset after a BIST clears the engines while done is crossing,
       so the TAP reads done with no fail bit.
     - Medium
     - The result register in the clk domain is never cleared by rst_n, only
       by trst_n and a new start. The TAP loads its own copy on the
       synchronized rising edge of done.
     - Run ``bist``: a core reset in every cycle of the done crossing with a
       seeded bad cell.
   * - R9
     - Two stacks of four PC macros are 112 um tall and do not fit north of
       the merger.
     - High
     - The PC table stands in two rows of four macros (56 um before halos)
       with pins facing the column's centre line.
     - Top floorplan run and ``scripts/check_floorplan.py``.
   * - R10
     - The retire loop has no allowance for skew and derate between
       partition copies, and one orientation puts the far copy's heads
       90 um further away.
     - High
     - The loop is budgeted at about 1,030 ps. Copies are mirrored so that
       head and count pins sit at the channel end. One clock tap near the
       merger feeds all four partitions.
     - Flat timing script across the hierarchy at SS and FF (not built yet).
   * - R11
     - Per-rail bump grids offset by half a pitch put VDD and VSS bumps 35 um
       apart.
     - Medium
     - Bumps form a 50 um checkerboard, each modelled as several points
       across its pad. The IR budget is 0.4% in the partition and 2.0% at the
       top.
     - Early IR run on the floorplan and the sign-off ir check with the
       bumps as sources.
   * - R12
     - A cluster that holds four of every eight consecutive entries must
       retire four a cycle. With an eight-slot window, a refill that takes
       two cycles from read to load, and a read decision that cannot wait
       for the late retire count, a cluster sustains only two a cycle, so
       the top retires six.
     - Medium
     - The head window has twelve slots. Every cycle the refill issues as
       many reads as fit, up to four. Whole groups of four would lose heads
       after a cycle that retires three (M1).
     - Run ``workload`` with four consecutive entries per cluster. Window
       model, which keeps four heads under any retire pattern.
   * - S1
     - A bad macro sets done and fail. rst_n then clears them while done is
       still in the synchronizer, and the TAP loads done = 1 with fail = 0.
     - High
     - Same fix as R8. The BIST result register is not reset by rst_n.
     - Run ``bist``: rst_n in every cycle of the crossing.
   * - S2
     - A flush at F = 100 arrives two cycles after F's writeback. Entries 100
       to 102 retire first, and rename's restart at 101 never retires.
     - High
     - A third rule for rename: flush_valid for F comes no later than the
       cycle of F's writeback. The top caps retirement at the boundary from
       the second cycle after the flush (F3). The testbench asserts the rule.
     - Run ``flush``: a flush in the cycle of F's writeback with younger
       entries already done.
   * - S3
     - A refill read is issued for index 20 (seq 105). A flush at F = 100
       clears index 20 in the next cycle, but the slot loads with the
       validity taken at issue.
     - High
     - The loading slot takes the status array's next state (as R1), so a
       flush in the load cycle or earlier leaves it empty.
     - Run ``refill``: a flush in each cycle of a refill. RTL assertion of
       window and status agreement.
   * - S4
     - The partitions' reserved M6 bands are left open to the top's router
       and straps, so core buses cannot cross.
     - Medium
     - The top blocks the same M6 bands across the full die width, column
       included.
     - ``scripts/check_floorplan.py`` checks the bands at both levels.
   * - S5
     - A configuration packet accepted in the cycle of a flush may or may not
       be applied, depending on bits that carry no sequence number.
     - Medium
     - An accepted packet always takes effect. It is excluded from the flush
       compare, and rename sends it only when it is no longer speculative.
     - Run ``config``: a packet in a group accepted in the flush's cycle.
   * - M1
     - With whole groups of four reads and twelve slots, a cluster that
       retires three heads and then four presents one head two cycles later
       (window count 4, 5, 5, 1), so the top retires one entry instead of
       eight.
     - Medium
     - Partial groups: each cycle issues min(4, written and unread,
       12 - window - in flight) reads.
     - Window model, property that the heads keep up with the status array.
   * - M2
     - A slot that takes its validity when the read is issued loads an entry
       that a flush cleared in the load cycle.
     - High
     - Same fix as R1 and S3.
     - Window model, variant run fails at once without the fix.
   * - M3
     - With ENTRIES not a multiple of four, two reads of one refill group
       fall in one bank after the wrap.
     - Low
     - ENTRIES must be a multiple of four, checked at elaboration.
     - Window model at two banks and five entries.
   * - M4
     - The rate claim had no checkable form at the partition.
     - Low
     - Rule: an entry among the four oldest that was accepted five or more
       cycles ago is a head.
     - Window model proof and a bench assertion.
   * - F1
     - The flush compare over 128 entries sat behind the wires from the top
       in the same cycle and missed timing by 820 ps at placement.
     - High
     - The partition registers the flush at its pins, compares in the next
       cycle and clears one cycle later. flush_done comes in t+3, and the
       top keeps its cap until then.
     - Partition placement run, and runs ``flush`` and ``exception``.
   * - F2
     - With a 78 um column and a 17 um pin strip, the dispatch inputs'
       hold and input buffers, the slot registers and the router crowd the
       column's north-east corner, and global routing overflows 2,188 times
       there (run T8). The writeback ports' input buffers sit in the column,
       75 um from their ports, and lose about 300 ps.
     - High
     - Column 92 um, pin strip 21.7 um, side margins of 9 um with rows for
       the port buffers. The die grows to 254.88 x 224.64 um.
     - Runs E1 (3 overflows at global route) and T9.
   * - M6
     - Flushes in t and t+1: the second compare runs while the first
       flush's entries are still valid, so they are counted twice in
       flush_freed and the top gains credits.
     - High
     - The second compare is masked with the first flush's kill vector.
     - Window model, credits invariant. Run ``flush``, back-to-back flushes.
   * - M7
     - With a second, older flush in t+1, an entry that the first kept is
       cleared only at the end of t+3 and can be a done head meanwhile.
     - High
     - The top keeps its retirement cap until the last flush_done.
     - Window model, no flushed entry retires. Run ``flush``.
   * - M8
     - Lanes written at the edge that ends the flush cycle are skipped by a
       compare that looks only at older entries, and become heads later.
     - High
     - The compare in t+1 covers every entry written by the end of t.
     - Window model, tail check. Run ``flush``, a flush in each cycle of a
       group's path.
   * - M9
     - Lanes driven as early as t+2 meet a refill read of a victim's row and
       pair the new entry with the old payload.
     - Low
     - None needed: disp_ready holds the first lanes until t+5, two cycles
       of margin over the earliest safe cycle (t+3).
     - Window model variants at six entries.
   * - F3
     - No failing case found. The flush inputs missed setup at SS into the
       merger's flush_room by 179.9 ps in run T15, so the merger now takes
       its cap only from the flush control's registered boundary, and
       retirement is capped at F from cycle f+2 rather than f+1. A
       writeback in cycle w shows in head_done from w+2 at the soonest,
       through the writeback register and a head or loading slot (the rear
       slots and the status array give w+3), and no entry retires ahead of
       an older one. Nothing younger than F can therefore retire while
       flush_valid comes no later than w. The flush control's stay is high
       in every cycle f+1, because the send of that cycle is still
       outstanding. Consecutive and merged flushes, a new flush during a
       flush, an exception detected in the flush cycle, F as the oldest
       entry, covered, the exception report and the credit returns behave
       as before.
     - Low
     - None needed in the RTL. The one cycle of margin that S2 left is
       gone, so a flush in w+1 now lets younger entries retire with F. The
       Flush section of the interface gives the cap from f+2. The paths from
       flush_seq into the flush control's boundary register, which missed
       setup by up to 106.4 ps in T15, must close without a further cycle,
       because a cap from f+3 breaks the rule.
     - Run ``flush``: a flush in the cycle of F's writeback with younger
       entries done, which fails at once with the cap moved to f+3. Every
       testbench run gives the same trace as before the change (all twelve
       runs at seed 1, and ``flush``, ``exception``, ``random``, ``wrap``
       and ``refill`` at seeds 2 to 21).

Review of the routed design
---------------------------

The routed design of runs R4 and T15 was reviewed against the requirements
and the plan. Rows L1 to L5 give what was found. Rows L10 to L13 come from
probes of T18 (its flow logs, the flat session and its ECO database). Rows L6 to L9 come from
the flat timing of T17 (``make checks-flat`` on its sign-off netlists and
parasitics) set beside the top's own sign-off, from R9's drop map and from
T17's ECO round.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - One BUFx16f tap, placed at the centroid of the merger's cells, drives
       the four partition clock pins over branches of unequal length. In
       T15 the pins arrive 193.7 to 234.0 ps, and twelve of the retire
       loop's sixteen launch and capture pairs lie in different copies, so
       the 40.3 ps spread enters the loop in full against the 55 ps that
       the plan gives all unshared skew and derate.
     - High
     - The tap stands at the centre of the four clock pins, 73.4 um from
       each. The tree and routing stages report the spread
       (``partition_pin_spread_ps``), which should stay at 10 ps or less.
     - The top's clock reports (2.2 ps after the tree and 6.8 ps after
       routing in run T17) and the flat timing script's loop paths.
   * - L2
     - Every partition output is budgeted at 8 fF, while the top hangs up to
       39.9 fF on a ``head_entry`` pin (39.3 fF behind one BUFx3 in T15). The
       partition's sign-off then times a faster launch than the top sees.
     - Medium
     - Each head port takes its largest load in T15 plus 20%, from 24 fF
       on ``head_cause`` to 48 fF on ``head_entry`` (plan, Partition port
       budgets).
     - The partition's sign-off (runs R6 and R8) and the flat timing script.
   * - L3
     - At the top, sign-off simulates each partition as its RTL. In the
       reset test's shift phase the top's scan flops shift arbitrary values
       into the partitions' inputs while the partitions' RTL, which has no
       chains, keeps running, and the refill assertion fires in
       ``u_cluster0``. The row in ``signoff/pending`` blamed the command.
     - Medium
     - Every top chain ends inside a partition, so the top's final netlist
       shifts only against partitions that have their chains. The top's
       configuration names the partition's final netlist as its model, which
       sign-off simulates in place of the RTL. Holding the partition's
       assertions off in shift was tried first: no assertion fired, but the
       bench's own shift checks still failed on the partition RTL, whose
       ``scan_out`` is tied low.
     - ``signoff run --only gatesim`` at the top on T15: 24 of 24 items
       pass.
   * - L4
     - The top's ECO stage estimated SS -64.4 ps before rerouting T15, and
       extraction after rerouting read -166.6 ps. On a routed database
       repair_timing re-estimates every net that it touches from the guides
       that the detailed router saved, which reach no load, and the global
       router then destroys those nets' wires, so the stage's own tear-up
       found none ("0 wires torn up"). The repair was steered by nets timed
       with little more than their pin capacitance (``net18634``, 3.85 fF
       estimated against 38.65 fF extracted).
     - High
     - The stage answers the routed check false during the repair, so
       resized cells' nets keep their extracted parasitics and wires, and it
       repairs by sizing and threshold swap only. It runs in rounds, each
       one repair, reroute and extraction, and reports the estimate against
       the extraction. A round that gains under 5 ps, or whose estimate is
       more than 15 ps off, ends the stage.
     - The ECO stage's round reports (``eco_rounds.txt``). In T17 one
       round estimated SS +0.2 ps and extracted -16.2 ps, and in the
       partition's stage of R9, -48.5 and -49.2 ps.
   * - L5
     - The plan still planned the top's own logic at about 16,000 cells and
       the design at 104,000 placed instances, while the top synthesizes to
       30,195 cells and the four partitions and the top place 138,291.
     - Low
     - The plan gives the measured counts, the specification's figures and
       where the top's cells go (the committed map takes about 10,200).
     - Plan, Sizes.
   * - L6
     - The partition's timing view gives each input's setup and hold as a
       single value, and ``flow/cluster/views.tcl`` wrote it with no driving
       cell on any input, so at an input slew of 0. The partition's hold
       repair also put its delay cells between a dispatch pin and its input
       buffer, so the pin drove a wire across the partition. In T17 the top's
       sign-off read ``u_cluster0/disp_entry[144]`` at -17.4 ps through the
       view, and flat timing read the same path -74.1 ps: the top's OAI21x1
       drove 280 ps of slew into that wire and four delay cells.
     - High
     - The views keep the SDC's driving cell on every data input and leave
       it out on ``clk`` alone. The input port nets are held dont_touch
       during hold repair (``flow/common/port_nets.tcl``), so delay cells go
       behind the input buffer. R10's view gives that pin +4.3 ps of setup
       where R6's gave -12.4 ps.
     - Flat timing (``make checks-flat``). On T18 with R10 the delay cells
       stand behind the input buffer, but the worst flat path is still a
       dispatch input (-87.1 ps): a BUFx2 input buffer drives 23 fF, and four
       delay cells follow for the 0 ps minimum input delay. Open.
   * - L7
     - The tap drove the four partition clock pins' 90 fF itself, and the
       pins saw 130 to 143 ps of slew at SS in T17. The partition's view is
       written with a sharp edge at ``clk``. Flat timing found the partition's
       clock entry (48 ps of wire and a 42 ps buffer to the first tree
       buffer) slower than the view allows, and read the retire loop path
       ``u_cluster0/head_entry[98]`` to ``u_cluster3`` at -36.4 ps where the
       top's sign-off read +38.7 ps through the views. The top's repair never
       saw the loop as critical, and the merger's part of it took about 800 ps
       against the plan's 620 ps, on x1 cells.
     - High
     - The tap drives four BUFx16f, one beside each partition's clock pin
       (``flow/top/cts.tcl``), so each pin sees a sharp edge and the four
       branches stay alike.
     - The top's clock report (``partition_pin_spread_ps``, 2.8 ps routed in
       T18) and the flat timing script's loop table: on T18 every loop path
       from a head pin meets setup (+16.4 ps and more; T17 -36.4 ps).
   * - L8
     - The partition's M5 supply pairs started 0.6 um into the core, so the
       last VDD strap lay 2.1 um inside the east edge, and the head drivers
       at the east pins, under the south M6 band, drew their current along
       the M2 rails. R9 read 0.427% of drop on VDD at (70.6, 12.7) um against
       0.4%, while VSS, whose last strap lies at the edge, passed.
     - Medium
     - The pairs start 0.312 um in, so the 33rd pair fits inside the east
       edge. The shift is a whole number of M3 and M5 tracks.
     - The partition's sign-off IR check: 0.325% VDD and 0.344% VSS in R10,
       both at a bank.
   * - L9
     - The top's ECO stage accepted up to 5 router markers above the routing
       stage's count. In T17 its round left 2, and one became an LVS short
       (VSS to ``net12493`` on M5) with a clock-pin slew miss beside it.
     - High
     - The stage tears up the signal nets at its own markers and routes them
       again, twice at most, and the round driver keeps no round that
       leaves more markers than the routing stage.
     - The ECO stage's round table (``eco_rounds.txt``): T18's round left 0
       markers and needed no clean-up. The clean-up's detailed route after a
       revert has not yet run on a real marker.
   * - L10
     - The top's clock tree stage named the PC macro clock nets and the
       delay-chain nets after their driving buffers (``clk_pc_7`` was both).
       Reading the flow's own SPEF, OpenSTA took a node ``clk_pc_7:8`` for
       pin 8 of the buffer and dropped it (STA-1652, over 1,000 times in
       T18's routing and ECO logs). Those stages timed the registers behind
       the chains up to 42 ps early at FF: T18's ECO read FF hold +8.7 ps
       where sign-off read -9.7 ps on ``disp_entry[190]`` into
       ``slot_entry[190]_reg``.
     - High
     - Every new clock net takes a ``_net`` suffix, and the stage refuses a
       net name that an instance holds.
     - The routing and ECO stages' logs (no STA-1652) and the ECO's FF hold
       against the top's sign-off.
   * - L11
     - The flat timing script's check for cells without a Liberty view
       filtered on ``is_hierarchical == false``, which matches no cell in
       OpenSTA (the property reads 0 or 1), so it checked nothing in every
       earlier flat run. A black box also reads NULL, not empty.
     - Medium
     - The script filters on 0, stops below 1,000 leaf cells, and counts a
       NULL Liberty cell as missing.
     - Tried on T18's netlists: the good pair links 137,540 leaf cells; a
       partition netlist with one unknown master stops with exit 1.
   * - L12
     - The partition's minimum input delays were 0 ps on every port, so its
       hold repair put four delay cells (115 ps at SS) behind the input
       buffer of each dispatch lane, and flat timing of T18 found a lane
       87.1 ps short at SS.
     - Medium
     - Minimum delays from the earliest flat arrival at FF less the 55 ps
       of unshared skew: 30 ps on the dispatch lanes and flush, 50 ps on
       ``ret_heads``, 35 ps on ``rst_n`` in func and bist (plan, Partition
       port budgets).
     - The partition's sign-off and the flat timing script.
   * - L13
     - Six top nets, each a small driver on 43 to 119 um of routed wire,
       left 17 pins over the slew limit in T18's sign-off, because the
       routing stage repairs slew on global routes only and the ECO stage
       adds no buffer.
     - Medium
     - The ECO stage sizes each such driver up within its family (at most
       four times the drive). On T18's database this took 17 pins to 2; the
       two left hang on a wire-dominated net that only a repeater or a
       shorter route would mend.
     - The top's sign-off (electrical) and the ECO round report's slew
       counts.
   * - L14
     - In T19's ECO round (39 cells resized, 13 moved, 121 nets torn up) the
       detailed router stopped twice on a pin without access (DRT-1231) on
       flops that the round had not touched, and the route that followed
       ended at 3,281 markers, which a global reroute of 1,859 nets left as
       they were. Run again with each route in a session of its own (R18),
       the first pass left 10,172 markers and the second 1,755, 89% of them
       in the north pin strip on nets that the round had not touched, so
       the session was not the cause.
     - High
     - Each phase of a round is a session of its own, and each route
       attempt keeps its marker report. Round 1 swaps threshold flavours
       only, which keeps every wire (T19: SS -100.8 to -10.9 ps, no route),
       so the routed rounds after it change far less: in the release run
       round 2 tore up 32 nets, its first pass left 641 markers and its
       26th none, and round 3 (57 nets) reached none in 6. A routed round
       that leaves more than ten times the routing stage's markers plus 100
       ends without clean-up and is not kept. Why the larger change did not
       converge in the strip was not found.
     - The ECO stage's round table and each round's report (R18). The
       clean-up phase first ran on real markers in T21's round 2 (R19).
   * - L15
     - T19's routing stage left 15 markers: shorts of five top nets into
       ``u_cluster0``'s M4 obstruction and into the top's M6 band blockage
       at the partition's east edge (x 80.6 to 81.0 um, y 122 to 127 um,
       inside the band from 119.4 to 129.8 um), and of two
       ``u_pc_bank0.rdata`` nets at that macro's pins inside the band from
       150.7 to 161.2 um. The router reaches pins that lie under a blocked
       M6 band through vias whose M6 pads fall in the band.
     - High
     - The ECO's routed rounds tear up the nets at the input's markers and
       route them again (commit f24cfd6), and since commit 905e989 each
       round cleans up any marker that its route leaves. A net at a marker
       on M6 inside a band is routed globally again on M2 to M5, because
       the global router puts vias through the blocked M6 (``_02469_``'s
       guides on the routed top reach M7). The earlier clean-ups never changed
       a guide: in a session that reads a routed database the incremental
       global router knows no net and routes only nets made in that
       session, so a torn-up net was routed again on its old guides (probe
       E16). A rerouted net is now replaced by a new net on the same pins.
       The cause stands in the floorplan: the partition's head pins still
       lie under the south band, and keeping pins and macro pin edges clear
       of the bands would remove it.
     - The routing stage's and the ECO rounds' marker reports (R18);
       probe E16 on the routed partition and the routing-stage top (R24).
   * - L16
     - Flat timing read hold at FF as -0.1 ps (func) and -0.2 ps (shift) on
       the top's input ``disp_entry[25]`` into ``slot_entry[25]_reg``,
       where the top's own sign-off read +10.9 ps. The top's SDC counts
       its port budgets from the register at the mean clock arrival, and
       over the flat design that mean takes in the partitions' registers:
       flat timing took ``u_cluster0/u_status.seq_q[0][14]_reg``, 11 ps
       earlier at FF than the top's own ``ret_exc_seq[9]_reg``.
     - Low
     - The flat timing script takes the reference registers that the
       top's sign-off chose, from its effective SDC for the same mode and
       corner, and the top's SDCs use them when given. On the release
       run's netlists flat hold reads +5.3 ps at FF in func and shift. The
       script stops when that SDC gives no reference, or more than one for
       a clock (seen on an empty file).
     - Flat timing in all eight sessions (R19).
   * - L17
     - The top's own timing read the retire loop at +0.3 ps and flat
       timing at -14.4 ps, and a dispatch lane at +0.3 against -46.7 ps
       (T19): the partition's view takes its setup at a sharp edge and
       gives back no clock reconvergence. So the top's ECO stopped at met
       setup with the loop's top part at 749 ps against its 620 ps window,
       an INVx1 of 135 ps and an AND4x1 of 88 ps in it, and the
       partition's ``ret_heads`` budget, the flat arrival plus 55 ps, could
       not close.
     - High
     - The top repairs the paths into the ``ret_heads`` and ``disp_`` pins
       to a 100 ps setup margin in its own timing, with every other cell
       held (plan, Margin into the partition pins), at global route and
       in the ECO rounds, and each ``ret_heads`` bit takes its measured
       arrival plus 55 ps as its budget. On T19 the worst path into those
       pins went from -47.6 to +99.1 ps (estimate) with 486 cells changed,
       flat timing read the loop through the partitions' ``ret_heads``
       pins at +83.3 ps or more, and the arrivals fell from 908.4 ps to
       815.9 ps at worst.
     - Flat timing, the partition's sign-off at its new budgets, and the
       ECO stage's round table (R19).
   * - L18
     - T21's routing stage ended at SS -276.3 ps and FF hold -71.2 ps, where
       T19's ended at -100.8 and +1.4 ps. The clock net of one PC macro,
       ``clk_pc_4_net``, carries 70.3 fF in T21's routing-stage extraction
       against 50.3 to 53.1 fF for the other seven and 51.6 fF in T19: at
       global route its wire took 220.3 ps to the macro's ``rclk`` at FF
       (498.4 ps of slew), so the macro's clock came late, and hold at its
       address and data pins read -212.1 ps before the routing stage's
       repair, which inserted 4 buffers and stopped short.
     - High
     - The outer PC columns face their neighbours across the two 2 um
       halos, so no row lies beside their clock pins, and the buffer that
       the clock tree stage put on the pins was legalized to the far side
       of ``u_pc_bank4``, whose wire then ran round the column (T22: 28.7 fF
       of wire at global route, FF hold -310.4 ps). The clock tree stage
       now puts each PC clock buffer beside the pin edge where that place is
       outside every halo, and otherwise at the nearer end of the channel.
       On T22's placement the eight PC clock nets then carried 0.7 to 5.7 fF
       of wire at global route, and FF hold read -14.1 ps before any repair.
     - ``cts.log`` (buffer and pin places) and the global-route probe (R20).
   * - L19
     - The partition's floorplan sized the core from each netlist's cell
       area, and the M6 bands lie at fixed fractions of the M6 tracks. R15's
       netlist gave a die of 72.36 x 94.50 um (6,838 um2, over the
       specification's 6,770 um2), and its third band covered the VSS strap
       at y 84.016 um over ``u_bank0``, which pdngen dropped: the static drop
       on VSS read 0.537% against 0.4%.
     - High
     - The outline is fixed at 1,294 sites by 340 rows (72.04 x 93.96 um),
       and the floorplan stops above 60% utilization.
     - The partition's sign-off in the release run at c75baff (R20).
   * - L20
     - In R16 one net from a cell east of ``u_bank0`` to a cell west of it
       crosses the bank at y 78.9 um, inside the third M6 band, where M4
       belongs to the bank. The router shorted it on M4 into the bank's VSS
       pin, and neither the routing stage's tear-up rounds nor the ECO
       stage's, with new global routes, cleared it (3 markers left). R11 met
       the same crossing at the same bank.
     - High
     - Fixed in the floorplan (commit a6c3124): the dispatch and control pins
       keep two rows clear of the two bands beside the stack, and the channel
       has no rows beside them, so no net that crosses the stack has an end
       in the channel inside a band (R16: 127 of 342). R17's routing stage
       ended with 0 markers.
     - R16's marker reports (R20); R17's placement and routing report (R21).
   * - L21
     - In T24 the top's routing stage read SS setup -324.0 ps after
       extraction, against -100.8 ps in T19. The worst path is the input
       ``disp_entry[135]``: its input buffer, a BUFx2 at the north pin strip,
       drives 75.6 fF to ``slot_entry[135]_reg``, which was placed 100 um
       south, nearer its loads toward the partitions (378 ps of slew, 423 ps
       on the wire). No stage before the ECO repaired that slew. T24 placed
       129 of the 368 slot registers between y 100 and 140 um, against 55 in
       T23.
     - High
     - Fixed in the top's placement stage (commit e0e065a): the 384
       registers behind ``disp_entry``, ``disp_valid`` and ``disp_cluster``
       are set under their ports inside the pin strip and held there while
       global placement runs. The cause was traced on T24's databases: the
       data and clock wires into the registers beside the PC table routed
       far longer than estimated (16.3 fF estimated, 75.6 fF routed on one
       input buffer; a clock leaf at 140.2 ps against 65.3 ps), which gave
       the port-register skew and the hold miss in shift as well. In T25
       every ``slot_entry`` register lies above y 200 um, and the routing
       stage read -237.4 ps at SS with its worst paths into the PC table's
       write data.
     - T24's routing and ECO reports (R21); T24's databases and T25's
       stages (R22).
   * - L22
     - The top ECO's first round swaps threshold flavours alone to repair
       setup, and a faster flavour shortens the early paths through the cell
       too. In T25 it took FF hold from -14.1 to -16.1 ps
       (``bist_active_reg`` into ``u_pc_bank7``'s write data through an AO21
       swapped to SLVT), and the stage stopped on the round's hold check.
     - High
     - Fixed in the ECO's swap phase (commit f25b2a6): every swapped cell on,
       or loading a net of, a hold path under the round's floor goes back to
       its old master. In T25 that undid 1 of 1,193 swaps, and the round
       ended at -18.8 ps at SS with FF hold at its start of -14.1 ps.
     - T25's ECO log (R22).
   * - L23
     - The slew pins that the top ECO leaves lie on long wires that pass the
       PC table in the column's side channels. In T25, ``net15121`` runs
       from a placement buffer at (87, 102) um to one load at (84, 213) um,
       and a BUFx12f on it still gives 609.9 ps of slew at SS. The ECO's
       repair phase only resizes drivers for slew, so such a wire keeps its
       miss: T24 ended with 7 such pins, and T25's second round with 7.
     - High
     - Fixed in the ECO's repair phase (commit 4ae0b7f): every signal net
       still over the limit after driver sizing gets 1 to 3 repeaters,
       placed on the line from the driver to its far loads at the nearest
       points outside every block and halo. ``repair_design`` could not
       serve: held to T25's 6 slew nets, it inserted 1 buffer, since its
       own estimate of those wires passes (R22). The ECO rounds now count
       slew pins in their goal. In T26's second round the step set 9
       repeaters, and the round extracted 3 slew pins, none on those wires
       (T25: 7); one repeater's net left a spacing marker at a PC macro's
       edge, which the round's clean-up cleared.
     - T25's ECO log (R22); T26's ECO log and a probe of the repeater step
       on the partition's clock-tree database (R23).
   * - L24
     - In T27 the routing stage's global router took
       ``clknet_2_2_0_core_clk_regs``, a level-2 clock net of five pins with
       95.1 um of half perimeter, round the PC table on 232.7 um of wire.
       The 350 registers behind it took their clock up to 103 ps after the
       mean at SS, where the tree stage's placement estimate had them within
       30 ps, and sign-off failed the port registers' skew (36 of 1,357
       over 58.8 ps) and hold at FF on the inputs into them (-8.9 ps in
       func, -20.7 ps in shift). The top ECO had read FF hold at +11.3 ps:
       each of its phases reads the SDC before the SPEF, so the register
       nearest the mean, which the port budgets count from, is picked on a
       tree without parasitics.
     - High
     - A clock ECO stage after the timing ECO (commit 32d9bec) reads the
       SPEF before the SDC, routes again the most detoured net on the clock
       path of each register more than 41.2 ps (70% of the limit) from the
       mean, extracts, and repairs setup and hold once when they miss; its
       result is kept only when it is no worse. Still open: the timing
       ECO's phases read the SDC first (a change there runs its four rounds
       again, about four hours), and the routing stage does not keep clock
       nets from detours; both wait for the top's next layout from its
       routing stage.
     - T27's sign-off and probe E17 (R24); T28's clock ECO and sign-off,
       T29's sign-off (R25).
   * - L25
     - The top's hold repairs after routing run in func. In shift the port
       budgets count from tck's mean arrival, and T28's partition input
       pins had 11.1 ps less hold there than in func; flat timing reads the
       path through the partition 8.8 ps worse than the partition's Liberty
       view, on which the top's sign-off times it. T28's sign-off passed
       with +4.7 ps at FF in shift (``wb0_valid[4]`` into
       ``u_cluster0/wb_valid[4]``), and flat timing failed there at -4.1 ps
       on 10 endpoints.
     - Medium
     - A stage after the clock ECO (commit f970336) repairs hold in shift at
       the partition input pins alone to 15 ps at FF, which leaves about
       6 ps flat, and keeps its result only when it gains and breaks
       nothing in func.
     - T28's flat timing (R25); T29's flat timing, all eight sessions
       passing (R25).
