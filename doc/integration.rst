Ugento-ROB integration
======================

``rob_top`` is a hard block of 254.88 x 224.64 um (57,256 um2) on ASAP7. It
holds four copies of the hardened partition ``rob_cluster`` in its corners,
the PC table of eight register files and the top's own logic in a central
column, and a pin strip along its north edge. Its signals are routed on M2 to
M7. M8 and M9 carry only the supply grid, which is fed from bumps on M9, so
the block has no supply pins. The figures below come from release 1.2, run
T29 of the top (the routed, ECO'd and finished database) with run R17 of the
partition, both signed off in the release run at commit 4094b19
(``runs/r25_clock_eco.rst``), unless a line names another run. The ports and their cycle rules
are in :doc:`interface`, and the test pins and their protocol in
:doc:`test_protocol`.

Outline
-------

=====================  =====================  =====================
Region                 x (um)                 y (um)
=====================  =====================  =====================
Die                    0 to 254.880           0 to 224.640
Rows (core)            1.080 to 253.800       1.080 to 223.560
West partitions        9.000 to 81.036        4.992 to 202.920
Column                 81.036 to 173.036      0 to 202.920
East partitions        173.036 to 245.072     4.992 to 202.920
Channel                9.000 to 245.072       98.960 to 108.960
PC table               101.304 to 152.756     123.120 to 179.152
Pin strip              0 to 254.880           202.920 to 224.640
=====================  =====================  =====================

The column is 92 um wide, the channel between the north and south partitions
10 um and the pin strip 21.72 um deep. The rows along the west and east edges
hold the writeback ports' input buffers, and the channel has no rows. Every
partition and PC macro has a 2 um keep-out.

==============  ============  ===========  ======================  ======================
Instance        Position      Orient       Lower left (um)         Upper right (um)
==============  ============  ===========  ======================  ======================
u_cluster0      north-west    R0           (9.000, 108.960)        (81.036, 202.920)
u_cluster1      south-west    MX           (9.000, 4.992)          (81.036, 98.952)
u_cluster2      north-east    MY           (173.036, 108.960)      (245.072, 202.920)
u_cluster3      south-east    R180         (173.036, 4.992)        (245.072, 98.952)
==============  ============  ===========  ======================  ======================

The orientations turn each copy's head pins to the column and to the channel.
The PC table stands in two rows of four ``fakeregfile_64x64`` macros above the
merger, ``u_pc_bank0`` to ``u_pc_bank3`` in the upper row from west to east
and ``u_pc_bank4`` to ``u_pc_bank7`` below them, with the west macros mirrored.

Pins
----

The block has 1,737 signal pins, each at the die edge.

======  =====  ========================  ====================================  ============================
Edge    Pins   Layers                    Ports                                 Span (um)
======  =====  ========================  ====================================  ============================
North   1,400  M3 (698), M5 (467),       ``disp_*``, ``cmap_*``, ``flush_*``,  x 71.06 to 167.44
               M7 (235)                  ``ret_*``, ``commit_*``, ``free_*``
West    156    M4                        ``wb0_*``                             y 111.66 to 200.36
                                         ``wb1_*``                             y 7.60 to 96.30
East    156    M4                        ``wb2_*``                             y 111.56 to 200.27
                                         ``wb3_*``                             y 7.60 to 96.30
South   25     M3 (23), M5 (1), M7 (1)   clocks, resets, TAP, test and scan    x 81.08 to 102.83
======  =====  ========================  ====================================  ============================

North pins lie within 10 um of the column, and the committed map's read port
within 16 um of the column's middle. Each writeback bus faces its partition's
writeback pins. The north pins by bus:

=====================  ==============  ========================
Ports                  Layers          x (um)
=====================  ==============  ========================
disp_valid[7:0]        M3, M5          96.20 to 110.75
disp_cluster[15:0]     M3, M5          88.72 to 110.31
disp_entry[367:0]      M3, M5, M7      82.86 to 167.44
disp_pc[511:0]         M3, M5, M7      106.86 to 165.90
disp_ready             M5              103.69
cmap_arch[47:0]        M3              134.43 to 142.79
cmap_phys[71:0]        M3              134.51 to 143.00
flush_valid            M5              101.20
flush_seq[11:0]        M3, M5          98.65 to 104.65
ret_valid[7:0]         M3, M5, M7      94.67 to 102.97
ret_arch[47:0]         M3, M5          98.15 to 114.06
ret_phys[71:0]         M3, M5, M7      103.40 to 122.77
ret_flags[55:0]        M3, M5, M7      84.18 to 104.84
ret_exc_valid          M5              156.20
ret_exc_seq[11:0]      M3, M5, M7      99.15 to 127.79
ret_exc_pc[63:0]       M3, M5, M7      125.58 to 160.21
ret_exc_cause[3:0]     M3, M5          98.89 to 105.42
commit_valid           M7              99.09
commit_seq[11:0]       M3, M5, M7      98.43 to 126.23
commit_count[3:0]      M3              98.00 to 104.41
free_valid[7:0]        M3, M5, M7      88.91 to 121.74
free_preg[71:0]        M3, M5, M7      71.06 to 133.50
=====================  ==============  ========================

The south pins, at y = 0, from west to east:

=============  =====  =======  ===========
Port           Dir    Layer    x (um)
=============  =====  =======  ===========
scan_en        in     M3       81.081
scan_in[7:0]   in     M3       81.153 to 81.657, bit 0 west, 0.072 apart
scan_out[4]    out    M3       85.761
scan_out[0]    out    M3       86.121
scan_out[6]    out    M3       86.193
scan_out[3]    out    M3       86.625
scan_out[7]    out    M3       87.129
scan_out[2]    out    M3       87.993
scan_out[1]    out    M3       88.353
scan_out[5]    out    M5       92.076
tms            in     M7       93.456
tck            in     M3       95.481
trst_n         in     M3       95.553
rst_n          in     M3       98.505
test_mode      in     M3       99.369
clk            in     M3       99.945
tdi            in     M3       100.161
tdo            out    M3       102.825
=============  =====  =======  ===========

Pin shapes are 0.018 x 0.037 um on M3, 0.024 x 0.084 um on M5, 0.032 x
0.069 um on M7 and 0.084 x 0.024 um on M4. ``build/rob_top/final.def`` gives
the location of every pin.

Reserved M6 bands
-----------------

Each partition leaves three bands of its height free on M6 for the core's
buses, 10.432 um each and a third of its height together. The top blocks the
same bands across the full die width, the column included, and holds no M6
shape of signal or supply in them (design review case S4 in
:doc:`design_review`). Route the core buses that cross the block east to west
on M6 inside these bands. Over the partitions, their abstracts block M1 to M5
and most of M6 outside the bands.

======  =====================  =======================  ==========
Band    Over                   y (um)                   x (um)
======  =====================  =======================  ==========
1       south partitions       15.448 to 25.880         0 to 254.88
2       south partitions       46.744 to 57.176         0 to 254.88
3       south partitions       78.104 to 88.536         0 to 254.88
4       north partitions       119.376 to 129.808       0 to 254.88
5       north partitions       150.736 to 161.168       0 to 254.88
6       north partitions       182.032 to 192.464       0 to 254.88
======  =====================  =======================  ==========

``scripts/check_floorplan.py`` checks the bands at both levels, and passed on
T29 and R17 in release 1.2's run.

Power grid
----------

The rails are ``VDD`` and ``VSS``, with VDD at 0.70 V at TT. Neither has a pin
at the block's edge.

=======  ==========  ==========  ============  ==========  =================================================
Layer    Direction   Width (um)  Spacing (um)  Pitch (um)  Where
=======  ==========  ==========  ============  ==========  =================================================
M1, M2   horizontal  0.018       -             0.54        Rails along every row
M5       vertical    0.12        0.072         2.16        Column, side margins and pin strip, with one pair
                                                           on the column's centre line (x 127.036)
M6       horizontal  0.288       0.096         5.4         Column, side margins, channel and pin strip,
                                                           outside the reserved bands
M7       vertical    0.544       0.544         10.8        Column and margins
M7       vertical    0.544       0.544         5.4         Over the partitions, landing on their M6 supply
                                                           pins
M8       horizontal  1.6         1.0           5.2         Whole die
M9       vertical    1.6         1.0           5.2         Whole die, fed from the bumps
=======  ==========  ==========  ============  ==========  =================================================

Pitch is from one pair of straps to the next. The rails reach M5 through via
stacks, and each layer pair from M5 up is connected where straps cross (V6 on
a 0.078 um cut pitch and V8 on 0.114 um). The PC macros' M4 supply pins are
reached from M5. The M5 straps are narrow and dense because the rails' via
stacks under wide ones (0.408 um on a 5.4 um pitch in run T10) left pads of
that width on M3 and M4, and probe E4 found 9,331 M3 shorts and spacing
violations against the supplies under them after two router passes.

Bumps
-----

The grid is fed from a 5 x 4 array of bumps on a 50 um pitch, centred on the
die, with VDD and VSS alternating as a checkerboard. Each pad is taken as
16 um across and feeds the M9 straps of its rail under it at three points
along each strap, 9 points a bump and 90 a rail. The block contains no bump
or pad shape, so the chip's bumps or redistribution layer must feed the M9
straps at these places.

==========  =======  =======  ========  ========  ========
y (um)      x 27.44  x 77.44  x 127.44  x 177.44  x 227.44
==========  =======  =======  ========  ========  ========
187.32      VSS      VDD      VSS       VDD       VSS
137.32      VDD      VSS      VDD       VSS       VDD
87.32       VSS      VDD      VSS       VDD       VSS
37.32       VDD      VSS      VDD       VSS       VDD
==========  =======  =======  ========  ========  ========

The floorplan stage writes the array to ``build/rob_top/bumps.txt`` and the
feed points to ``power_sources.toml`` beside it. The IR limit at the top is
2.0% a rail, its share of the 2.4% that the 3% limit leaves at the workload
power (:doc:`plan`, Power and IR drop).

Clocks and resets
-----------------

``clk`` enters at the south pin at x = 99.945 um. The clock mux and a
BUFx16f root driver stand beside the pin, about 3 um inside the die, and the
tree feeds the top's flops from there. A BUFx16f tap at the centre of the
four partition clock pins drives one BUFx16f beside each pin, so the pins
arrive within 7.4 ps of each other (routed), and each PC macro hangs
on a buffer about one stage ahead of the registers because its inputs need
50 ps of hold. ``tck`` enters at x = 95.481 um and clocks the TAP. In scan
shift it also drives the core through the clock mux. The two clocks are
asynchronous. The BIST start and done levels cross between them through
two-flop synchronizers, and the fail bits are held while done crosses.

The port budgets count from the mean arrival of each clock at its registers.
The release run's sign-off gives these mean arrivals after the clock pin.

=============================  ==========  ==========  ==========
Clock                          SS (ps)     TT (ps)     FF (ps)
=============================  ==========  ==========  ==========
clk at the top's registers     378.4       280.6       226.3
tck at the TAP                 124.0       88.2        68.8
tck through the mux in shift   444.7       324.0       257.4
=============================  ==========  ==========  ==========

Every flop in the ``clk`` domain resets synchronously, so ``clk`` must run
while ``rst_n`` is low. The netlist check on T29 starts every flop at X,
holds both resets for their minimum lengths and finds every control output
known from the first ``clk`` cycle after ``rst_n`` rises.

=======  ===================  ========================================  ================================
Reset    Minimum              Effect                                    Leaves alone
=======  ===================  ========================================  ================================
rst_n    4 clk cycles         Asserts at once and drops ``disp_ready``  The TAP and the BIST result
                              without waiting for a clk edge. Releases  register
                              two clk edges after it rises at the top
                              and three in the partitions.
                              Clears every entry, the retire pointer,
                              the committed map (to the identity), the
                              configuration registers, the credits and
                              any flush, and stops a running BIST.
                              ``disp_ready`` rises 3 to 8 cycles after
                              release.
trst_n   2 tck cycles, TMS    Puts the TAP in Test-Logic-Reset with     The retirement logic and a
         high while it rises  IDCODE selected, clears the TAP's result  running BIST
                              registers and, through a synchronizer
                              into clk, the BIST result register.
=======  ===================  ========================================  ================================

In test mode both synchronizers are bypassed and the two resets act directly.
In the chip's normal operation tie ``test_mode`` and ``scan_en`` low. ``tdo``
has no tri-state enable and is driven low outside the TAP's shift states, so
chain the TAP or select its ``tdo`` at the chip level.

Port budgets
------------

An input figure is the latest arrival after the clock edge at which the block
still meets setup, and an output figure is the part of the cycle that the
receiver keeps. Each counts from the clock's mean arrival at the registers
(see Clocks and resets), and every minimum is 0. The budgets assume a
BUFx2_ASAP7_75t_R driving every input and 8 fF on every output. The clocks
carry 35 ps of setup and 8 ps of hold uncertainty.

======================================  =====  =====================  =====================
Ports                                   Dir    func, capture, bist    shift
======================================  =====  =====================  =====================
disp_valid, disp_cluster, disp_entry,   in     530 ps on clk          530 ps on tck
disp_pc, cmap_arch
disp_ready, cmap_phys                   out    590 ps on clk          590 ps on tck
wbN_*, flush_valid, flush_seq           in     470 ps on clk          470 ps on tck
ret_*, commit_*                         out    590 ps on clk          590 ps on tck
free_valid, free_preg                   out    470 ps on clk          470 ps on tck
scan_in                                 in     470 ps on clk          10 ns on tck
scan_out                                out    590 ps on clk          5 ns on tck
tms, tdi, test_mode, scan_en            in     10 ns on tck           10 ns on tck
tdo                                     out    5 ns on tck            5 ns on tck
rst_n                                   in     see below              470 ps on tck
trst_n                                  in     1,176 ps at most       1,176 ps at most
======================================  =====  =====================  =====================

``trst_n`` is asynchronous in every mode, and ``rst_n`` is asynchronous in
func and bist. Their paths are held to 1,176 ps with no hold check. In
capture, ``rst_n`` drives the core reset directly and holds still through both
capture pulses, and every path from it is false. In func, capture and bist the
crossings between ``clk`` and ``tck`` are held to one ``clk`` period with no
hold check. The TAP pins are driven at the falling edge of ``tck``, and
``tdo`` is strobed 5 ns before its rising edge.

Views and corners
-----------------

``make handoff`` builds the hand-off views of both levels, ``rob_top`` and
``rob_cluster``, under ``build/handoff``. For each level it writes the GDS, a
LEF abstract, Liberty timing models at SS, TT and FF, the Verilog netlist and
a second netlist that also holds the physical cells, SPEF at each corner and
an SDC for each of the four modes (func, shift, capture, bist) at each corner
(``LEVEL.MODE.CORNER.sdc``) with every value resolved, together with a
manifest of the files. Each SDC is written from a session that holds its
corner alone, because the port budgets count from the mean clock arrival at
the port registers, which differs between corners, and the budgets' reference
register differs too (in release 1.2's func constraints ``slot_pc[263]_reg``
at SS, ``u_commit_map.map[0][3]_reg`` at TT and
``u_dispatch.slot_cluster[4]_reg`` at FF).

The Liberty models give each input's setup and hold as a single value. They
are taken with a BUFx2_ASAP7_75t_R driving every data input, the driver that
the port budgets assume, and with a sharp edge at the clock ports (``clk``, and
``tck`` at the top), because a driver there would be counted into every arc.
The partition's model in the hand-off is written in the same way as the one
that the top was built and signed off against.

Every row of the GDS is filled with the kit's filler cells and taps. The GDS
has no metal fill: the kit's layer map and the flow's KLayout deck define no
fill layer and no density rule, so none could be drawn or checked.

======  =========  ============
Corner  Voltage    Temperature
======  =========  ============
SS      0.63 V     100 C
TT      0.70 V     25 C
FF      0.77 V     0 C
======  =========  ============

One set of RC rules serves every corner, and T29's three SPEFs carry the same
wire capacitance (151.5 pF in sign-off). The SDCs derate cells and nets by 5%
each way in every mode.

Estimates
---------

The kit's register files, ``fakeregfile_32x46`` (the partitions' banks) and
``fakeregfile_64x64`` (the PC table), have a typical view only, at 0.70 V and
25 C. The following rest on it and are estimates:

* every timing path that starts or ends at a register file, at every corner,
  where the SDCs derate the typical delays by 10% each way in place of slow
  and fast views, at the top and inside the partitions,
* the partition's SS, TT and FF Liberty models wherever a bank lies on an arc,
  and through them the top's timing with the partitions,
* the register files' power, which counts 1.5 mW a bank and 2 mW a PC macro
  because the flow removes the views' placeholder power tables, and with it
  every power figure (the release run's sign-off gives 100.8 mW at TT on the workload) and
  every IR drop.

Open items
----------

Both levels read ``SIGNOFF PASS`` in release 1.2's run, and
``signoff/pending`` is empty. Flat timing across both levels passes in all eight mode and corner sessions (:doc:`checks`).

The partition's dispatch and control pins no longer lie in the rows of the
two M6 bands that cross its bank stack (since R17), so its pin map differs
from release 1.1's. Release 1.1's hand-off views were written with no
driver on any input, which made their setup figures optimistic at every
data input; release 1.2's keep the BUFx2_ASAP7_75t_R on every data input
(above).
