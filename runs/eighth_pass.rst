Eighth pass
===========

The top laid out again from placement with the mend of R21 of the design
review, on the partition and the top's netlist of the seventh pass. The RTL
and constraints are main's (commit 10682d5 and later); synthesis gave the
seventh pass's netlist again, byte for byte, so no design change is in this
pass. Times are on the top's fixed thread count (8, detailed routing 12).

Placement of the SDI side
-------------------------

Global placement draws the status report's SDI side (368 registers) west
towards the core side's snapshot, and the formatters' per-line copies of
configuration and status (RTL change 2: 286 ``packet_status`` and 64
``packet_cfg`` registers in link 0's formatter, and a few configuration bits
in each other formatter) after it. The placement stage moved only the first
group east in the seventh pass. Now both groups (835 registers) move into the
east strip, and global placement runs a second time with them held there, so
that the copies' byte selects and link 0's raster registers, which select and
load them, follow (``post_gpl.tcl``). An incremental global placement was
tried first; it does nothing while every cell is placed (GPL-0156).

Registers of each formatter after global placement (x in um):

=============  ==================  ==================  ==================
unit           sixth pass (final)  seventh pass        eighth pass
=============  ==================  ==================  ==================
``u_sdi0``     298.3 to 374.4      137.9 to 374.4      347.1 to 374.6
``u_sdi1``     343.1 to 374.4      343.2 to 374.4      343.5 to 374.6
``u_sdi2``     343.3 to 374.4      343.1 to 374.4      342.9 to 374.6
``u_sdi3``     347.2 to 374.4      343.7 to 374.4      326.6 to 374.4
=============  ==================  ==================  ==================

The second global placement ends at 6.78e5 um of half-perimeter wire against
6.46e5 um in the seventh pass, the extra in the snapshot's 368 crossing
nets, which now run to the east strip; placement took 10.5 min in all.

Clock roots
-----------

Each clock mux (an AO21x2) drove a BUFx24 mux buffer, and the core and SDI
trees' roots and the lane trunks' first stage were BUFx24 too, the lane
trunks' channel repeaters BUFx16f. Timed with ``replace_cell`` on the
seventh pass's routed base and its extraction at SS, BUFx12f at each of
those places brought the registers and pins earlier:

======================  ==============  ==============
clock                   as routed       all BUFx12f
======================  ==============  ==============
``sdi_clk`` registers   412.0 to 545.6  399.4 to 533.0
``core_clk`` registers  477.8 to 571.3  463.6 to 557.1
``lane_clk_3`` pin      164.6           155.8
======================  ==============  ==============

The larger buffers' inputs load the mux and each stage before them more than
their drive gains on the wide trunks. ``pre_cts.tcl`` now builds every root
and trunk stage from BUFx12f.

Top base
--------

``make bowral_fsc-final`` on the seventh pass's partition and netlist:

=====================================  ================================
stage                                  result
=====================================  ================================
placement                              10.5 min; 835 registers moved
                                       from x 135.8 to 353.3 um into
                                       x 361.2 to 373.8 um
clock tree, after repair (flow)        setup +40.6 ps, hold +14.8 ps,
                                       5.4 min
global route, before repair (flow)     setup -58.1 ps on 394 endpoints
                                       (within its 40 ps margin, total
                                       -157.2 ps), hold -11.0 ps, no
                                       overflow
global route, after repair (flow)      setup +40.1 ps (95 cells resized,
                                       4 buffers), hold +15.0 ps (18 hold
                                       buffers), 33.6 min
=====================================  ================================

At the clock-tree stage, timed on placement parasitics at SS (the
platform's wire estimate, later than routed), the trees reached:

======================  ==================  ==================  ==================
clock                   sixth pass, base 2  seventh pass        eighth pass
======================  ==================  ==================  ==================
``sdi_clk`` registers   371.9 to 456.7      562.4 to 842.2      386.1 to 451.5
``core_clk`` registers  n/a                 611.3 to 903.4      525.4 to 809.4
``lane_clk_3`` pin      n/a                 255.6               244.2
======================  ==================  ==================  ==================

Setup before repair at global routing is 41.8 ps better than the seventh
pass's (-99.9 ps, total -469.6 ps), and hold needed 18 buffers there against
148.

Detailed routing ended after its twelve passes with 4 violations (shorts,
19,089 after the first pass), 44.2 min on 12 threads; the first ECO round
routes every net again from its guides. Synthesis to GDS took 100 min.

Clock trees on the routed base database, flat on the own checks'
extraction (``make own-clock-tree`` on the base database, limits 595 ps and
100 ps for ``core_clk``, 350 ps and 80 ps for the others):

=============  ====================  ==========  ==========  ==========
clock          registers, SS (ps)    skew SS     skew TT     skew FF
=============  ====================  ==========  ==========  ==========
core_clk       404.4 to 484.6        80.1        74.0        71.3
sdi_clk        276.8 to 316.6        39.8        36.1        35.0
lane_clk_0     up to 265.8           26.9        25.2        25.4
lane_clk_1     up to 283.5           26.9        25.2        25.4
lane_clk_2     up to 308.6           26.9        25.2        25.4
lane_clk_3     306.8 to 333.7        26.9        25.2        25.4
=============  ====================  ==========  ==========  ==========

Every tree meets its limits at every corner. Against release 1.1 (SS:
``core_clk`` up to 599.6 ps with 101.8 ps of skew, ``sdi_clk`` up to
512.2 ps with 66.6 ps, ``lane_clk_3`` 361.5 ps) and the seventh pass
(``sdi_clk`` up to 545.6 ps with 133.7 ps, ``lane_clk_3`` 350.0 ps), every
figure is lower, and ``sdi_clk`` is also below the sixth pass's second base
(up to 319.0 ps, skew 61.6 ps), with 2,687 sinks against 2,237 there.

ECO rounds
----------

The first round (``make bowral_fsc-eco``) timed the base on sign-off's
extraction before its edits:

=========  ========  ============  ============  ============
mode       corner    setup         hold          slew misses
=========  ========  ============  ============  ============
func       SS        -3.8 ps       +30.6 ps      36
func       TT        +196.4 ps     +13.8 ps      24
func       FF        +243.7 ps     +1.4 ps       26
shift      SS        +6,243.0 ps   -12.5 ps      36
shift      TT        +6,351.4 ps   -20.0 ps      24
shift      FF        +6,409.7 ps   -25.2 ps      26
=========  ========  ============  ============  ============

Setup is 33.1 ps better than the seventh pass's base at SS, and the slew
misses fewer (36 against 66). Its edits: 37 nets split and 12 drivers sized
for slew with no net left over the target before routing, 170 hold delay
cells (HB4xp67) and 4 hold buffers; 207 cells added, 29 resized, 496 nets
routed again.

Detailed routing of every net from its guides (about 40 min on 12 threads)
left 7 violations, all on M6 over link FIFO 3 (x 355 to 359 um, y 243 to
248 um): five shorts and two spacing markers, three of them against the
supply's M6 wiring. The stage's repair then stopped, since it refused to
route a supply net again; it now routes the signal nets of such a marker and
leaves the supply's wiring (``eco_route_fix.tcl``). Routed again, the eleven
signal nets went from 27 violations after the first pass to 4 after the
twelfth (29 min), still at the same place. After the round, on a new
extraction:

=========  ========  ============  ============  ============
mode       corner    setup         hold          slew misses
=========  ========  ============  ============  ============
func       SS        -2.6 ps       +31.0 ps      5
func       TT        +204.5 ps     +18.0 ps      0
func       FF        +249.4 ps     +2.8 ps       0
shift      SS        +6,231.7 ps   +31.0 ps      5
shift      TT        +6,341.3 ps   +18.0 ps      0
shift      FF        +6,400.7 ps   +2.8 ps       0
=========  ========  ============  ============  ============

The violations are a crowding of M6 over the FIFO. The nets in them join
``u_sdi0``'s ``packet_status`` copies (x 361 um) with their load gates and
byte selects, which the second global placement put 10 to 18 um west, on the
other side of the FIFO column (x 343 to 351 um, in the gap between the line
store and the FIFOs). Over a FIFO a net that crosses the column has only M6,
so the copies at the height of FIFO 3 (y 239 to 256 um) and their logic
west of it leave the router more crossings than tracks. Sign-off's drc check
alone on the routed base found one marker at the same place (M6.AUX.3,
M6 may not bend, at 358.96, 246.59 um, 221 of 1,102 windows). On the first
round's database (a copy of the sign-off configuration pointed at ``eco``,
``--only drc,routing``, 4 cores), routing failed on the four router
violations and drc on two M6.AUX.3 markers at the same place (359.57,
245.50 and 357.17, 245.52 um), with no other marker in its 221 windows. The
second round was stopped before its routing: its routing keeps the wires of
unchanged nets, so it would not have cleared them.

The mend is in the placement: the copies and the status report's SDI side
move into the gap west of the FIFO column instead of the strip east of it,
so that their logic lies on the same side and only the byte selects'
results cross to the formatters. That is the ninth pass.

``runs/bowral_fsc_eighth_place.png`` shows the placed base, one colour per
unit, drawn by ``scripts/placement_boxes.tcl`` and
``scripts/layout_picture.py`` as ``make pictures`` draws them.
