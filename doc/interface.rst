Ugento-ROB interface
====================

Ugento-ROB is the retirement unit of a core with four execution clusters.
Rename dispatches up to eight instructions a cycle into it, the execution
units mark them done over four writeback buses, and it retires up to eight a
cycle in program order. This document gives every port and register of the
top, ``rob_top``, and of the completion-queue partition, ``rob_cluster``,
with the cycle rules that you need to drive and check them.

Every signal is sampled on the rising edge of ``clk`` unless its clock is
given. Cycle numbers count rising edges of ``clk``: a value presented "in
cycle n" is stable before edge n+1 and is taken at that edge. All ports are
active high unless the name ends in ``_n``.

Entry format
------------

An entry is 46 bits. Lane and slot buses pack entries with lane 0 in the low
bits (``disp_entry[46*k +: 46]`` is slot k).

======  ==========  ===========================================================
Bits    Field       Meaning
======  ==========  ===========================================================
11:0    seq         Sequence number, ``{wrap, number[10:0]}``
17:12   arch_dst    Architectural destination register (64)
26:18   phys_dst    New physical register (512)
35:27   phys_old    Prior mapping of arch_dst, freed at retirement
37:36   type        0 operation, 1 load, 2 store, 3 configuration packet
38      has_dst     arch_dst, phys_dst and phys_old are valid
45:39   flags       Passed through to the retire port
======  ==========  ===========================================================

Sequence numbers are consecutive in program order and wrap at 4096. Entry a
is younger than entry b when ``(a.seq - b.seq) mod 4096`` lies in 1 to 2047.
At most 384 entries are in flight (four clusters of 96), so every comparison stays inside that
window. Configuration packets (type 3) carry no sequence number and take no
entry. Their layout is given under `Configuration registers`_.

Top ports
---------

=====================  =====  ==========================================================
Port                   Dir    Meaning
=====================  =====  ==========================================================
clk                    in     Core clock, 1.176 ns
rst_n                  in     Core reset, asynchronous assertion
tck                    in     Test clock, 20 ns, asynchronous to clk
trst_n                 in     TAP reset, asynchronous
tms, tdi               in     TAP mode select and data in, sampled on the rising edge of tck
tdo                    out    TAP data out, changes on the falling edge of tck
test_mode              in     Test mode, static
scan_en                in     Scan shift enable, static within a test pattern
scan_in[7:0]           in     Scan chain inputs
scan_out[7:0]          out    Scan chain outputs
disp_valid[7:0]        in     Dispatch slot valid, contiguous from slot 0
disp_cluster[15:0]     in     Cluster of each slot, 2 bits a slot
disp_entry[367:0]      in     Entry of each slot, 46 bits a slot
disp_pc[511:0]         in     PC of each slot, 64 bits a slot
disp_ready             out    The next group is accepted whole, registered
cmap_arch[47:0]        in     Committed map read address, 6 bits a lane, 8 lanes
cmap_phys[71:0]        out    Committed map read data, 9 bits a lane, one cycle later
flush_valid            in     Flush request
flush_seq[11:0]        in     Flush boundary F: every entry younger than F is cleared
wbN_valid[5:0]         in     Writeback valid for cluster N (N = 0 to 3), one bit a port
wbN_index[41:0]        in     Entry index, 7 bits a port
wbN_exc[5:0]           in     Exception, one bit a port
wbN_cause[23:0]        in     Exception cause, 4 bits a port
ret_valid[7:0]         out    Retired lanes, contiguous from lane 0 in program order
ret_arch[47:0]         out    arch_dst of each retired lane, 6 bits a lane
ret_phys[71:0]         out    phys_dst of each retired lane, 9 bits a lane
ret_flags[55:0]        out    flags of each retired lane, 7 bits a lane
ret_exc_valid          out    Exception report, one cycle
ret_exc_seq[11:0]      out    seq of the faulting entry
ret_exc_pc[63:0]       out    PC of the faulting entry
ret_exc_cause[3:0]     out    Cause of the faulting entry
commit_valid           out    Commit token valid
commit_seq[11:0]       out    seq of the oldest entry retired in this cycle
commit_count[3:0]      out    Number of entries retired in this cycle, 1 to 8
free_valid[7:0]        out    Freed register valid, one bit a retired lane
free_preg[71:0]        out    phys_old of each retired lane, 9 bits a lane
=====================  =====  ==========================================================

Partition ports
---------------

Cluster N of the top is the instance ``u_clusterN`` of ``rob_cluster``. Its
``wb_*`` ports are the top's ``wbN_*`` ports, wired straight through. Its
other ports are driven and read only by the top.

=====================  =====  ==========================================================
Port                   Dir    Meaning
=====================  =====  ==========================================================
clk                    in     Core clock from the top's clock mux
rst_n                  in     Synchronous reset from the top's synchronizer
scan_en                in     Scan shift enable
scan_in[1:0]           in     Scan chain inputs
scan_out[1:0]          out    Scan chain outputs
disp_valid[3:0]        in     Dispatch lane valid, contiguous from lane 0
disp_entry[183:0]      in     Entry of each lane, 46 bits a lane
head_valid[3:0]        out    Head k holds the cluster's k-th oldest entry, from flops
head_done[3:0]         out    Head k is done
head_exc[3:0]          out    Head k has an exception
head_cause[15:0]       out    Cause of head k, 4 bits a head
head_entry[183:0]      out    Entry of head k, 46 bits a head
ret_heads[3:0]         in     Head k retires in this cycle, contiguous from head 0
flush_valid            in     Flush from the top's flush control
flush_seq[11:0]        in     Flush boundary
flush_done             out    Three cycles after each flush_valid
flush_freed[7:0]       out    Entries that this flush cleared, with flush_done
wb_valid[5:0]          in     Writeback valid, one bit a port
wb_index[41:0]         in     Entry index, 7 bits a port
wb_exc[5:0]            in     Exception, one bit a port
wb_cause[23:0]         in     Exception cause, 4 bits a port
bist_start             in     Start pulse for the bank BIST, one cycle
bist_done              out    Bank BIST finished, held until reset or a new start
bist_fail[3:0]         out    Bank k failed, valid with bist_done
=====================  =====  ==========================================================

Dispatch
--------

A group is accepted in cycle a when ``disp_valid[0]`` and ``disp_ready`` are
both high in cycle a. It is accepted whole. Valid slots are contiguous from
slot 0 and in program order. A slot of type 0 to 2 is an entry, and its
``disp_cluster`` field names its cluster. Rename sends at most four entries of
one group to any one cluster and numbers the entries of a group with
consecutive sequence numbers, skipping configuration packets. When
``disp_ready`` is low the slots are ignored.

``disp_ready`` is registered. It is high in cycle t+1 when none of the
conditions below holds and every cluster has room for four more entries
beyond every entry accepted up to cycle t-1, counting a group accepted in
cycle t as four entries in every cluster. A retired entry's room counts from
the cycle in which it appears on ``ret_valid``. An entry that a flush in
cycle f clears counts from cycle f+6, and one that an exception reported in
cycle e clears from cycle e+3, except the entries of the group accepted in
cycle f, or in cycle e-3, which count from cycle f+5 or e+2. A group that
``disp_ready`` admits therefore always fits. It is low while ``rst_n`` or the
internal reset is asserted, while a flush or an exception is being processed
(see `Flush`_ and `Exceptions`_) and while a memory BIST runs.

Each cluster keeps its entries in a circular queue of ENTRIES entries (96 in
this design). The entries of a group that go to one cluster take consecutive
indices in slot order, continuing from the index after the cluster's previous
entry, modulo ENTRIES. The index moves back only on a flush, to the index of
the oldest entry of that cluster that the flush cleared. Rename therefore
knows every entry's cluster and index without being told, and the execution
units use that index on the writeback ports.

The entry's PC is written to the PC table for exception reporting. The entry
with sequence number s is held in PC macro ``s mod 8``, row
``(s div 8) mod 64``.

A group accepted in cycle a reaches its cluster's status array at the edge
that ends cycle a+2, and the first writeback for any of its entries can be
taken in cycle a+4.

Writeback
---------

Each cluster has six writeback ports. A port that is valid in cycle w names
an entry by its index and marks it done. The cluster registers the ports, so
the writeback changes the status array and the head window at the edge that
ends cycle w+1, and ``head_done`` shows it from cycle w+2. With ``exc`` set, it also sets the
entry's exception bit and writes its cause. The execution units keep three
rules. The testbench asserts them for its own writebacks, and it presents
none in the cycle in which the entry appears on ``ret_valid`` either:

1. A writeback for an entry is presented no earlier than cycle a+4, where a is
   the cycle in which the entry's group was accepted. The partition takes a
   writeback at exactly that spacing.
2. No writeback for a flushed entry is presented after the cycle in which the
   flush reaches the execution units. That cycle is the cycle of
   ``flush_valid`` for an external flush, and the cycle of ``ret_exc_valid``
   for an exception.
3. No writeback for an entry is presented after the cycle in which the entry
   appears on ``ret_valid``. Its index can then be taken by a new group, which
   a late writeback would mark.

When requests meet on one entry, the outcome is as follows.

==============================================  ==========================================
Case                                            Outcome
==============================================  ==========================================
Two or more ports name one entry in one cycle   All are taken. The entry is done. The
                                                exception bit is set if any port has
                                                ``exc``, and the lowest-numbered port with
                                                ``exc`` gives the cause.
A writeback to an entry that already has an     The exception bit stays set and the new
exception, with ``exc`` set                     cause replaces the old one.
A writeback without ``exc`` to an entry that    Done stays set, the exception bit and the
already has an exception                        cause are unchanged.
A writeback with ``exc`` to an entry that is     The exception bit is set and the cause
done without an exception and has not retired   written. The entry may have retired
                                                already, so rename must not rely on it.
A writeback to an entry that is not valid       Dropped.
A writeback in the cycle of the flush that      The flush wins. The entry is cleared and
clears its entry (rule 2 allows this)           the writeback is dropped.
A writeback while rst_n or the internal reset   Dropped.
is asserted
==============================================  ==========================================

Retirement
----------

The top keeps a retire pointer, the sequence number of the next entry to
retire, which is 0 after reset. Each cycle it takes the four oldest entries of
every cluster (the heads), and places each head with
``(head.seq - pointer) mod 4096`` below 8 in that slot of an eight-slot window.
The number of entries that retire is the number of leading slots that hold a
valid entry that is done and has no exception. It is capped by the retire
width limit (configuration register 0) and, during a flush, at the flush
boundary. The pointer then advances by that number.

Retired entries appear on the retire port in program order, lane 0 oldest,
with ``ret_valid`` contiguous from lane 0. In the same cycle:

* ``commit_valid`` is high, ``commit_seq`` is the sequence number of lane 0
  and ``commit_count`` is the number of valid lanes.
* ``free_valid[k]`` is high for each retired lane whose entry has
  ``has_dst`` set, and ``free_preg`` carries its ``phys_old``.
* ``ret_arch``, ``ret_phys`` and ``ret_flags`` carry the lane's ``arch_dst``,
  ``phys_dst`` and ``flags`` as dispatched, whether or not ``has_dst`` is set.

When the cycle retires nothing, ``ret_valid``, ``commit_valid`` and
``free_valid`` are low and the other retire outputs are undefined.

A writeback presented in cycle w for the oldest entry in flight, with that
entry already in its cluster's head window, appears on ``ret_valid`` no later
than cycle w+7. The design takes four cycles (cycle w+4).

Eight entries retire a cycle when every entry is done and no cluster holds
more than four of any eight consecutive sequence numbers, because a cluster
presents only its four oldest entries. Rename's steering decides whether
that condition holds. With other steering, fewer retire in a cycle, never
out of order.

Committed register map
----------------------

The committed map holds a 9-bit physical register for each of the 64
architectural registers, and is reset to register r mapped to physical
register r. Each retired entry with ``has_dst`` set writes ``phys_dst`` at
``arch_dst``. When two entries retired in one cycle name the same register,
the younger one wins. The write takes effect at the edge that ends the cycle
before the entry appears on the retire port.

The read port has eight lanes. ``cmap_phys`` lane k in cycle t+1 is the map
entry that ``cmap_arch`` lane k named in cycle t, including every retirement
shown on the retire port up to and including cycle t. Rename reads the map
after an exception, when nothing retires.

Flush
-----

An external flush is ``flush_valid`` with boundary F in cycle f. It clears
every entry younger than F among the groups accepted up to and including
cycle f, wherever they are: in the clusters, in their dispatch lanes and in
the top's dispatch register. F itself stays. Rename keeps these rules:

* F is an entry of a group accepted before cycle f that has not retired.
* ``flush_valid`` for F is presented no later than the cycle of F's first
  writeback. The top caps retirement at the boundary from cycle f+2. That is
  in time because a writeback in cycle w sets the entry's ``head_done`` no
  earlier than w+2, and a later flush could find younger entries already
  retired.

After the flush the next entry that rename sends has sequence number F+1, and
each cluster's next index is the index of its oldest cleared entry, or is
unchanged if the flush cleared none of its entries.

``disp_ready`` is low from cycle f+1 until every cluster has reported the
flush done and the writeback deadline of rule 2 has passed. After a flush in
cycle f that nothing else follows, ``disp_ready`` is high again from cycle f+5
when the clusters have room. Flushes in consecutive cycles,
or a new flush while one is in progress, merge to the older boundary. While a
flush is in progress the top retires only entries that are not younger than
the boundary.

A group accepted in cycle f is cleared whole, except its configuration
packets, which always take effect.

Exceptions
----------

When the oldest entry in flight is done with its exception bit set, it does
not retire. The top reports it once, with ``ret_exc_valid`` high for one cycle
e, and ``ret_exc_seq``, ``ret_exc_pc`` and ``ret_exc_cause`` carrying its
sequence number, PC and cause. ``ret_exc_valid`` comes three cycles after the
first cycle in which the faulting entry stands at the retire pointer done with
its exception bit set (cycle w+5 after its writeback in cycle w when it is
already a head), and ``ret_exc_cause`` is the cause that the entry held in
that cycle. The faulting entry and every younger entry are
cleared, as by a flush with boundary ``ret_exc_seq - 1``. This covers every
group accepted up to and including cycle e. ``ret_exc_valid`` is also the
execution units' flush notice for these entries (writeback rule 2).
``disp_ready`` is low in cycle e and stays low until the clusters have
reported the flush done. When nothing else follows, it is high again from
cycle e+2 when the clusters have room. The next entry that rename sends has sequence number
``ret_exc_seq``.

An exception is reported only for an entry that no flush in progress covers.
When an external flush and an exception are pending together, the older
boundary wins. The faulting entry is then the oldest in flight, so its
boundary is always the older one, and the external flush has no further
effect.

Configuration registers
-----------------------

A configuration packet is a dispatch slot of type 3. It takes no sequence
number, no entry and no credit, and its ``disp_cluster`` and ``disp_pc`` are
ignored. It writes register ``entry[3:0]`` with the value ``entry[15:8]`` at
the edge that ends cycle a+1, and the new value governs retirement from cycle
a+2. An accepted packet always takes effect, even when a flush clears the rest
of its group, so rename sends a packet only when it is no longer speculative.
When packets of one group write the same register, the one in the highest slot
wins.

=========  ======  =====  ============================================================
Register   Bits    Reset  Meaning
=========  ======  =====  ============================================================
0          3:0     8      Retire width limit, 1 to 8. A value outside 1 to 8 is ignored.
1 to 15                   Reserved. A write is ignored.
=========  ======  =====  ============================================================

Partition protocol
------------------

This section defines the ports between the top and each cluster.

The top's dispatch register holds the group accepted in cycle a during cycle
a+1 and drives each cluster's lanes from it in that cycle. Lane k of a
cluster carries its k-th entry of the group. The cluster registers the lanes
at the edge that ends cycle a+1, writes them to its banks and sets them valid
in its status array at the edge that ends cycle a+2.

The heads come straight from flops. ``head_valid[k]`` is set when head k
holds the cluster's k-th oldest valid entry, and the valid heads are
contiguous from head 0. ``head_done``, ``head_exc`` and ``head_cause`` are the
entry's status, including every writeback taken up to the previous edge.

``ret_heads[k]`` is high in cycle m when head k retires in cycle m. The set
bits are contiguous from bit 0 (0000, 0001, 0011, 0111 or 1111), because a
head retires only with every older head of its cluster, and a set bit is only
given for a valid head that is done without an exception. The top computes
the bits from the heads of the same cycle, and the cluster drops those
entries at the edge that ends cycle m. This is the single-cycle loop across
the partition boundary.

``flush_valid`` in cycle t clears every entry of the cluster younger than
``flush_seq`` that the cluster has written by the edge that ends cycle t,
including the lanes that it writes in cycle t. The cluster registers the
request at its pins, compares every entry against it in cycle t+1, and clears
the status array and the head window at the edge that ends cycle t+2, because
the compare over every entry must not share a cycle with the wires from the
top. Heads in cycles t+1 and t+2 can still show entries that the flush
clears, and the top's cap keeps them from retiring. ``flush_done`` is high in
cycle t+3 for exactly one cycle, with ``flush_freed`` giving the number of
entries that the flush cleared. A second flush in a later cycle counts only
entries that an earlier one did not clear. A cluster accepts ``flush_valid``
in consecutive cycles and answers each with its own ``flush_done`` and
``flush_freed``. ``flush_freed`` counts only the cluster's own entries. The
top returns the credits of entries that it kills in its dispatch register
itself. Both outputs come from flops.

The top raises its own flush for an external flush in cycle f+1 and
for an exception in the cycle after it detects the faulting head, and kills
the younger entries in its dispatch register in the same cycle. The top
drives no lane in the cycle of a ``flush_valid`` or in the three cycles after
it.

``bist_start`` is a one-cycle pulse. The bank BIST then runs and raises
``bist_done``, with ``bist_fail[k]`` set when bank k failed. Both hold until a
reset or the next start.

Resets
------

``rst_n`` is the core reset. Its assertion takes effect at once through the
synchronizer at the top, and its release reaches the top's logic two clk
edges after ``rst_n`` rises, and the clusters one edge later. In test mode the
synchronizer is bypassed and ``rst_n`` drives the internal reset directly.
``rst_n`` must be held low for at least 4 clk cycles. It clears everything in
the clk domain except the BIST result register: every entry, the retire
pointer, the committed map (to the identity), the configuration registers, the
credits and any flush in progress, and it stops a running BIST. The TAP is
not affected. ``disp_ready`` rises no earlier than 3 and no later than 8
cycles after ``rst_n`` rises. The first sequence number after a core reset
is 0 and every cluster's first index is 0. Outstanding writebacks of the
execution units are discarded with the core reset.

``trst_n`` is the TAP reset. It must be held low for at least 2 tck cycles.
It puts the TAP in Test-Logic-Reset with IDCODE selected, clears the TAP's
result registers and, through a synchronizer into the clk domain, the BIST
result register. In test mode that synchronizer is bypassed as well, and
``trst_n`` clears the BIST result register directly. It does not touch the
retirement logic.

Every port ignores requests while the logic behind it is in reset:
``disp_ready`` is low and writebacks and flushes are dropped. The first cycle
after a reset ends is an ordinary cycle.

TAP and memory BIST
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
``0001``. TDO changes on the falling edge of tck and is low outside Shift-IR
and Shift-DR, because there is no tri-state driver in a block. Data registers
shift least significant bit first.

=================  ======  =======================================================
Instruction        Code    Data register
=================  ======  =======================================================
EXTEST             0000    BYPASS (there is no boundary-scan register in a block)
IDCODE             0001    32-bit identification, ``32'h10B7E001``; selected after reset
SAMPLE/PRELOAD     0010    BYPASS
BIST_START         1000    BYPASS; Update-IR starts the memory BIST
BIST_RESULT        1001    25 bits: bit 0 done, bits 24:1 fail[23:0]
BYPASS             1111    BYPASS; every other code selects BYPASS too
=================  ======  =======================================================

Loading BIST_START clears the TAP's result registers and raises a start level
that crosses into the clk domain through a synchronizer. Its rising edge
there clears the BIST result register and starts every engine at once: one in
each cluster for its four banks and one at the top for the eight PC macros.
Each runs March C- over every row and bit of its macros at the clk rate and
sets a fail bit for each macro in which a read differs from the value
written. The result register takes done and the 24 fail bits when every
engine has finished. Its done bit crosses back to tck through a synchronizer,
and on its rising edge the TAP loads done and the fail bits into its own
result registers, which only ``trst_n`` or a new BIST_START clears. After a
BIST_START the TAP ignores done until the start level, as the clk domain has
taken it, has crossed back to tck and done has then read low. A done that the
result register took before the start, and the fail bits that the start
clears, are therefore never loaded, and the TAP loads only the result of the
latest start. A core
reset therefore never changes a result that the TAP has loaded, or one that
the result register holds while done is crossing. A core reset while a BIST
runs stops it, so done stays low until the next start. A new BIST_START
while a BIST runs restarts every engine, and the result then covers only
the reads of the new run.

=========  ===========================================
fail bit   Macro
=========  ===========================================
4N+k       Bank k of cluster N (N = 0 to 3, k = 0 to 3)
16+j       PC macro j (j = 0 to 7)
=========  ===========================================

The BIST finishes within 2,000 clk cycles of its start. Run it with the
retirement logic idle, and apply ``rst_n`` after it before dispatching,
because it overwrites the banks and the PC table.

Test modes
----------

=========  ==========  ========  =========================================
Mode       test_mode   scan_en   Clock
=========  ==========  ========  =========================================
func       0           0         clk
shift      1           1         tck through the clock mux
capture    1           0         clk, exactly two pulses from the tester
bist       0           0         clk, with a BIST running
=========  ==========  ========  =========================================

``test_mode`` and ``scan_en`` change only while tck and clk are both stopped
low at the ports, because the clock mux is static. In capture, ``rst_n`` is
set before the first pulse and holds still until the clocks stop again. The
scan chains are stitched after synthesis, and the RTL ties ``scan_out`` low.
