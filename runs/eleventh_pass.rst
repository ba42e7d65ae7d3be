Eleventh pass
=============

Both levels built again from an empty build with the committed flow, the top
with one change to its power grid stage: a supply via whose cuts stood
outside its own metal is removed (``flow/common/pdn_vias.tcl``, run after
``pdngen`` from ``flow/bowral_fsc/post_pdn.tcl``). Times are on the fixed
thread counts (partition 7, top 8, detailed routing 12); the partition ran
beside the top's first stages.

The supply via
--------------

In every earlier top run the grid generator put a V7 array (VSS,
``via7_8_544_12_1_7_78_78``, 354.392 to 354.936 x 115.850 to 115.882 um)
where a link FIFO grid's M7 strap ends 22 nm inside a core M8 strap. The
array's own M8 is 12 nm tall, and its seven 32 nm cuts stand 10 nm below the
M8 strap: V7.AUX.1 in the GDS. Sign-off's ``drc`` reads a sample of the
die's 10 um windows, and its default draw did not hold that place. The
stage now holds every supply via's cuts to its own metal on both layers; it
removed that one via of 111,946 (the strap keeps its via array to the M8
strap at y 103.36 to 104.96 um) and would stop on a via that is the only one
of its strap. The partition's grid has no such via.

Reproduction
------------

The partition, built from an empty build, gave views byte for byte equal
to the seventh pass's in ``handoff/`` (LEF and SS, TT and FF Liberty), and
its ``--release`` run gave SIGNOFF PASS with 30 checks and the seventh pass's
figures (setup +129.4 ps, hold +16.4 ps, 8.52 mW). The top was built from
synthesis against those views. Its stages repeated the tenth pass's second
base figure for figure:

==============================  ====================  ====================
stage                           tenth pass            eleventh pass
==============================  ====================  ====================
tree stage                      setup +39.7, hold     setup +39.7, hold
                                +14.9 ps              +14.9 ps
global routing, before repair   -25.4 ps, 224         -25.4 ps, 224
                                endpoints, -72.6 ps   endpoints, -72.6 ps
hold buffers at global routing  599                   599
detailed routing                0 violations          0 violations
base on sign-off's extraction   setup +14.8 ps, hold  setup +14.8 ps, hold
                                -9.8 / -15.2 ps, 23   -9.8 / -15.2 ps, 23
                                slew misses           slew misses
first ECO round                 176 delay cells, 37   176 delay cells, 37
                                buffers, 27 resized   buffers, 27 resized
after it, sign-off's            setup +29.2 ps, hold  setup +29.2 ps, hold
extraction                      +4.1 ps, 3 slew       +4.1 ps, 3 slew
                                misses                misses
second ECO round                8 port registers      8 port registers
                                moved, 7 delay        moved, 7 delay
                                cells, 1 net split,   cells, 1 net split,
                                8 drivers sized up    8 drivers sized up
==============================  ====================  ====================

Stage times: partition to its views 39 min; top synthesis to the grid
4 min, placement 14 min, tree stage 7 min, global routing 47 min (33 of
them in its repair), detailed routing 61 min, final stage 6 min, first ECO
round 63 min, second 50 min.

Spacing at short edges
----------------------

The design rule manual's spacing rules that depend on the lengths of the two
facing edges (M1 to M3 S.2 to S.5, M8 and M9 S.2 and S.3) are coded in the
flow's deck so that they drop every marker of the case they are about; on the
self-test's GDS of ``scripts/short_edge_gaps.py`` the deck reports neither an
M2 tip 20 nm from a side nor two M3 tips 28 nm apart. ``make
own-short-edge-gaps`` measures them over each level's whole GDS, leaving
out gaps that the kit's cells show on their own metal (partition: its final
GDS; top: ``eco2``'s GDS, with the four partitions in it):

=========  =====  ==========  ====================  ==================
rule       limit  partition   top with partitions   smallest gap
=========  =====  ==========  ====================  ==================
M1.S.2     25 nm  4,741       25,223                18 nm
M1.S.4     31 nm  1,996       13,259                19 nm
M1.S.5     31 nm  1,010       6,303                 18 nm
M3.S.2     25 nm  822         5,975                 21 nm
=========  =====  ==========  ====================  ==================

M1.S.3, M2, M3.S.3 to S.5, M8 and M9 have none. The base database before
the ECO rounds gave 25,189, 13,236, 6,308 and 6,015 at the top.

Nearly every gap touches a via's pad. On M1 they are the router's V1 pads on
the cells' pins, whose ends stand 18 to 24 nm from the pins and rails of the
cells beside them; on M3 they are the pads of the supply grid's M2 to M5 via
stacks, 21 nm from the M3 wires beside them. The platform's technology LEF
gives the router 18 nm for an end of line (``LEF58_SPACING ... ENDOFLINE
0.025 WITHIN 0.02``) where the manual asks 25 nm, and no rule by edge
length. No gap was mended: a mend needs those rules in the router's
technology view and every net routed again at both levels, and the gaps stand
open with their figures.

Checks on ``eco2``
------------------

``make own-checks`` on ``eco2`` and the partition gave the tenth pass's
figures throughout, and fails on the same items plus the new one: flat
timing met in both modes at SS, TT and FF (func setup +30.8 ps, hold +5.1 ps
at FF); ``core_clk`` registers 415.2 to 516.1 ps at SS with 100.8 ps of skew
(92.9 and 93.6 ps at TT and FF), ``sdi_clk`` up to 309.8 ps, ``lane_clk_3``
up to 347.8 ps; view and flat slack within 9.0 ps (FF) on the partitions'
status outputs; the ``core_rst_n`` bound met (setup +376.9 ps and more, hold
+138.4 ps and more, at SS); hold buffers 6.66% and 6.48%, SLVT 0.32% and
6.62%, widest channel 9.504 um; the short-edge gaps above. ``make
scan-shift-top`` passes (84 chains, 17,567 flops, 36 SRAM enable pins at 0
on all 1,125 ``scan_clk`` edges), and so does ``make reset-x``.

Sign-off
--------

At commit e0fd769, with the partition's views and GDS from the empty build:

==============================================  ======  ==========================================
run                                             cores   result
==============================================  ======  ==========================================
``signoff/frl_lane.toml --release``             4       SIGNOFF PASS, 30 checks, 17 min
``signoff/bowral_fsc.toml --release``           10      SIGNOFF PASS, 30 checks, its 16 recorded
                                                        figures as recorded, 32 min
==============================================  ======  ==========================================

The top's figures are the tenth pass's: setup +30.8 ps, hold +5.1 ps,
167.73 mW, 832,138 um of wire, 7,370.9 um2 of standard cells, static IR drop
1.41% (``VSS``). No record run was made. Its ``drc`` read 221 of the die's
1,102 windows. A ``--only drc --seed 1`` run, whose draw holds the place of
the removed via, was stopped after 51 of its 221 windows, for time; the
deck run by itself on that draw's clip of the place (window 136, V7 from
x 349.5 to 358.0 um) gives no V7.AUX.1 marker. The hand-off package was built
again from these runs (``make handoff HANDOFF_RUN=eleventh_pass
HANDOFF_LANE_RUN=seventh_pass HANDOFF_LANE_SIGNOFF=build/signoff/frl_lane_release
HANDOFF_TOP_SIGNOFF=build/signoff/bowral_fsc_release``); its files differ from
release 1.2's only in the run they name.

Third ECO round: partition outputs on long nets
-----------------------------------------------

On ``eco2`` the own check ``make own-view-agreement`` missed its 5 ps on the
paths out of the partitions: view and flat slack differed by up to 9.0 ps at
FF, 8.3 ps at TT and 5.2 ps at SS, widest from ``u_lane2``'s
``st_code_err[2]`` to ``u_status.snap_status[106]``. Both descriptions of
that path were read side by side at FF. The partition's output buffer
(``output643``, BUFx2) drives 33.5 fF at the top: a wire of 130 um to a
BUFx2 that placement had put near the snapshot registers. Flat timing gives
that wire 60.1 ps and a slew of 189 ps at its end; the view, whose output
arc is a table over load, gives 49.7 ps and 163 ps, and the path reads 9 ps
better. The partition's views are written for the 10 fF that its SDC sets
on every output (``set_load``); of the 536 partition outputs that drive a
net, 105 carried more, up to 34.1 fF, all on ``u_lane1``, ``u_lane2`` and
``u_lane3`` (read data and controls to the lane merge, status outputs to the
status report, eleven scan outputs of ``u_lane2``).

The third round (``make bowral_fsc-eco3``, ``flow/bowral_fsc/eco_lane_outputs.tcl``,
database ``eco3``) reads ``eco2`` and its extraction, and gives each of
those 105 outputs a BUFx4 beside its pin that takes over the whole net, so
that the pin drives a short wire into the buffer's input. Nothing else is
edited: no repair runs, and every other cell keeps its place. The buffers
were legalised with every other cell locked, at most 2.5 um from their pins,
and their 210 nets were routed again with every other wire kept. The first
routing run stopped on DRT-1231 at ``u_front.u_merge.last_word``'s scan
input, a pin the round had not touched; the stage's retry took the wires of
226 nets round it and routed them with 0 violations.

Sign-off's routing check then found 62 spacing markers on M6 and M7, each
between one of the new long nets and a core clock net on the wide rule
(``clock_trunk``: three times the width, twice the spacing). The rule lets
the router put a signal 64 nm from a 96 nm wide wire, on the next track;
the technology LEF's spacing table asks 72 nm from any wire wider than
33 nm, and sign-off holds nets on a rule to the LEF. The router reports
nothing there. The round's routing repair (``eco_route_fix.tcl``, with
``ECO_SPACED_NETS``) now puts the 105 long nets on a rule of their own,
three times the spacing on M6 and M7 (96 nm, a free track beside a wide
wire), and routes them again.
The repair took 62 minutes and left 0 router violations, and sign-off's
routing check then passed.

Results on ``eco3``, with the partition of ``seventh_pass``:

- ``make own-view-agreement``: view and flat slack within 2.6 ps on every
  boundary path at SS, TT and FF (out of the partitions 2.6, 1.8 and 2.1 ps;
  into them 1.9, 1.5 and 1.2 ps), against 9.0 ps on ``eco2``.
- The round's own timing on a new extraction (``6_2_eco_after.log``): func
  setup +30.0 ps (SS), hold +29.0, +17.2 and +4.7 ps (SS, TT, FF), shift
  hold +5.1 ps (FF), no slew miss; on ``eco2`` +30.8, +31.5, +19.3 and
  +5.1 ps.
- The rest of ``make own-checks``: flat timing as above in both modes;
  ``core_clk`` registers 415.2 to 515.5 ps at SS with 100.3 ps of skew (93.5
  and 94.2 ps at TT and FF); hold buffers 6.66% and 6.47%; SLVT 0.32% and
  6.61%; widest channel 9.504 um; ``core_rst_n`` bound met (setup +378.9 ps
  at SS, hold +69.4 ps at FF, at least); short-edge gaps at the top 25,236
  M1.S.2, 13,259 M1.S.4, 6,303 M1.S.5 and 5,977 M3.S.2. It fails on the
  ``core_clk`` skew and the short-edge gaps only.
- ``make scan-shift-top`` (84 chains, 17,567 flops, 36 SRAM enable pins at
  0 on all 1,125 ``scan_clk`` edges) and ``make reset-x`` pass.
- Sign-off: ``signoff/bowral_fsc.toml --record`` SIGNOFF PASS (29 checks) and ``--release`` SIGNOFF PASS (30 checks) at commit 0076b3e, 5 cores each, side by side, 55 min: setup +30.0 ps, hold +4.7 ps, 167.74 mW, 832,779 um of wire, 7,381.6 um2 of standard cells, IR drop 1.41%. The partition's ``--record`` (29 checks, figures as recorded) and ``--release`` (30 checks) runs gave SIGNOFF PASS on ``seventh_pass``.
