Ninth pass
==========

The top laid out again from placement with the status report's SDI side and
the formatters' per-line copies placed in the gap between the line store and
the link FIFOs (x 343.1 to 352.2 um) instead of the strip east of the FIFOs,
on the seventh pass's netlist and partition and with the eighth pass's clock
roots. Times are on the top's fixed thread count (8, detailed routing 12).

Placement
---------

The same 835 registers move, now into the gap, and global placement runs a
second time with them held there (``post_gpl.tcl``). Registers of each unit
after placement (x in um) and the nets that join the two sides of the FIFO
column, counted on the placed databases:

====================================  ==============  ==============
figure                                eighth pass     ninth pass
====================================  ==============  ==============
``u_sdi0`` registers                  347.1 to 374.4  339.9 to 374.4
``u_status.u_sdi`` registers          361.2 to 373.6  343.1 to 352.1
nets across the FIFO column           862             520
of them within one FIFO's height      234             93
of them within FIFO 3's height        155             48
====================================  ==============  ==============

The second global placement ends at 6.76e5 um of half-perimeter wire
(6.78e5 um in the eighth pass).

Top base
--------

``make bowral_fsc-final`` from placement:

=====================================  ================================
stage                                  result
=====================================  ================================
placement                              9 min
clock tree, after repair (flow)        setup +41.9 ps, hold +14.2 ps,
                                       5.0 min
global route, before repair (flow)     setup -40.9 ps on 117 endpoints
                                       (within its 40 ps margin, total
                                       -108.9 ps), hold -13.5 ps, no
                                       overflow
global route, after repair (flow)      setup +40.3 ps (83 cells resized,
                                       1 buffer), hold +15.0 ps (509 hold
                                       buffers), 11.6 min
=====================================  ================================

At the clock-tree stage, on placement parasitics at SS, the SDI registers
were reached at 381.3 to 417.6 ps (eighth pass 386.1 to 451.5 ps) and the
lane pins as in the eighth pass, but the core registers at 561.8 to
920.3 ps (eighth pass 525.4 to 809.4 ps): 695 of 5,235 core registers,
among them the link readers' ``group`` and ``group_following``, lie later
than the eighth pass's latest, behind a branch whose last two stages take
148 and 201 ps on that estimate. Global routing needed 509 hold buffers
against 18 in the eighth pass.

Detailed routing ended with no violation (18,936 after the first pass),
32.8 min on 12 threads. Placement to GDS took 62 min of stage time.

Clock trees on the routed base database, flat on the own checks'
extraction (``make own-clock-tree`` on the base database):

=============  ====================  ==========  ==========  ==========
clock          registers, SS (ps)    skew SS     skew TT     skew FF
=============  ====================  ==========  ==========  ==========
core_clk       424.6 to 547.2        122.6       112.0       109.8
sdi_clk        271.6 to 298.7        27.1        24.7        23.9
lane_clk_0     up to 265.8           26.9        25.2        25.4
lane_clk_1     up to 283.7           26.9        25.2        25.4
lane_clk_2     up to 308.6           26.9        25.2        25.4
lane_clk_3     up to 333.7           26.9        25.2        25.4
=============  ====================  ==========  ==========  ==========

``sdi_clk`` is the best of any pass, and the lane clocks are as in the
eighth pass. ``core_clk`` misses its skew limit of 100 ps at every corner,
and at SS it is worse than release 1.1's 101.8 ps: the latest register is a
link reader's (``u_store.g_link[1].u_reader.group_final``), and the link
readers' registers are the late branch seen at the clock-tree stage. With
the gap taken by the SDI side, core logic that stood there in the eighth
pass now stands further off, and the tree builder reached it over longer
leaf wires. The stage table of the latest register (``make clock-paths``
on the base database, flat at SS) ends:

==============================  ============  =========  =====  =======  ======
cell                            wire in (um)  fF         delay  arrival  fanout
==============================  ============  =========  =====  =======  ======
``clkbuf_3_6_0_clk_regs``       27.6          42.1       32.3   349.2    11
``clkbuf_6_55_0_clk_regs``      194.0         41.1       86.4   435.7    17
``clkbuf_leaf_238_clk_regs``    179.0         8.1        110.8  546.5    13
==============================  ============  =========  =====  =======  ======

A leaf net of 179 um for 13 registers means that the tree builder put
registers far apart on one leaf. The earliest register,
``u_front.u_merge.slot[1][205]``, is reached at 424.6 ps through a trim
buffer. The routed base is therefore not a base for the release; the
eighth pass's core tree (80.1 ps) shows what the gap held before.

``runs/bowral_fsc_ninth_place.png`` shows the placed base, one colour per
unit, drawn by ``scripts/placement_boxes.tcl`` and
``scripts/layout_picture.py``.

A trial from placement (not kept, flow unchanged) split the groups: the
copies (467 registers) in the gap, the status report's SDI side (368) in the
strip east of the FIFOs. At the clock-tree stage on placement parasitics at
SS, core registers were reached at 522.0 to 755.0 ps and SDI registers at
383.2 to 448.0 ps, the core tree better than in both passes; but 780 nets
crossed the FIFO column, 159 of them within FIFO 3's height (eighth pass
155), so the crowding over FIFO 3 would likely return. It was not routed.

Open
----

- ``core_clk`` skew on this base (122.6 ps at SS). Either the core tree is
  mended on this placement (the late leaf nets of the link readers), or the
  SDI side takes only part of the gap.
- No ECO round has run on this base. Sign-off's drc and routing checks
  alone on it (a copy of the configuration pointed at the base, ``--only
  drc,routing``, 4 cores, 31 min for drc) passed, drc on 221 of 1,102
  windows.
- The top's sign-off, own checks, scan shift simulation, hand-off package
  and release 1.2 wait for a final database that meets every target.
