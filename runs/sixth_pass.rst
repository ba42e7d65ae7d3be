Sixth pass
==========

The top again, from synthesis, on the partition of ``third_pass`` (unchanged,
rebuilt on this machine and signed off again), to clear the drc and
electrical misses that sign-off found on the fifth pass. The RTL is that of
the fifth pass; the RTL changes listed in ``runs/rtl_changes.rst`` after it
are not in this pass. Times are on the top's fixed thread count (8; detailed
routing 12).

Changes
-------

=============================================  ==================================================
change                                         cause
=============================================  ==================================================
wide rule ``clock_trunk`` at three times the   the deck bars every even multiple of the 32 nm
minimum width on M6 and M7 (96 nm), spacing    minimum across a wire on M6 and M7 (M6.W.3,
unchanged (``pre_cts.tcl``)                    M7.W.3): 225 markers on the fifth pass's 64 nm
                                               wires
latency matching estimates clock wires at 4.1  a third of the platform's M6 and M7 resistance,
ohm/um and 0.17 fF/um                          for the wider rule
the bound on the partitions' ``core_rst_n``    the bound by pin took both capture clocks, so the
pins names the lane clocks as the capture      pins' core-clock setup and hold went untimed
(``sdc/bowral_fsc.func.sdc``)
=============================================  ==================================================

A timing report on the synthesized top, with the new constraints, finds
exactly four endpoints of paths from ``core_clk`` to a lane clock (the four
``core_rst_n`` pins) and no hold path between them, while the core-clock
setup and hold paths to the same pins are timed. After the clock-tree stage,
with placement parasitics, those paths had +282.7 ps of setup and +129.0 ps
of hold slack at the worst corner.

Partition
---------

``make frl_lane-final frl_lane-views`` on an empty build took 36.4 min (7
threads), and ``make signoff-lane`` gave SIGNOFF PASS with 29 checks, the
``rebuilt`` check among them (the views equal the committed ones).

Top
---

=====================================  ================================
stage                                  result
=====================================  ================================
synthesis to GDS                       113.3 min
clock tree, after repair (flow)        setup +40.7 ps, hold +14.8 ps
global route, before repair (flow)     setup -105.9 ps, hold -36.7 ps,
                                       no overflow
global route, after repair (flow)      setup +40.3 ps, hold +15.0 ps
                                       (290 cells resized, 6 buffers,
                                       186 hold buffers)
detailed routing                       0 violations, 55.9 min, 12
                                       threads (18,795 after pass 0)
=====================================  ================================

The routed base database missed the core tree's targets, flat at SS on the
own checks' extraction (``make own-clock-tree`` on the base database):

=============  ====================  ==========  ==========  ==========
clock          registers, SS (ps)    skew SS     skew TT     skew FF
=============  ====================  ==========  ==========  ==========
core_clk       493.5 to 616.0        122.5       118.7       116.8
sdi_clk        up to 321.8           59.7        43.5        34.9
lane_clk_0     up to 265.1           23.4        21.5        21.4
lane_clk_1     up to 279.6           23.4        21.5        21.4
lane_clk_2     up to 300.6           23.4        21.5        21.4
lane_clk_3     up to 341.2           23.4        21.5        21.4
=============  ====================  ==========  ==========  ==========

The stage table (``make clock-paths``) shows where: the core tree's first
buffers after the root take 40 to 80 ps on nets of 166 to 220 um, with up to
135 um on M5 at the default width, where the fifth pass's took 33 to 42 ps on
101 to 135 um, mostly on M6. The 345 registers reached after 580 ps hang on
38 leaf nets, 301 of them in link readers 0 to 2 and most of those in the
south-east, behind ``clknet_2_2_0_clk_regs`` (80.1 ps) and
``clknet_4_9_0_clk_regs`` (72.0 ps), and the latest leaf net itself (140 um,
mostly M3) takes 136.1 ps.

Those first nets had no wide rule. The tree builder gives its root nets a
rule of its own (double spacing), and the stage that puts the wide rule on
the tree's long nets passed over any net that already had a rule. Global
routing then takes the tree builder's rules off (``pre_grt.tcl``). Nine nets carried
them after the clock-tree stage, among them ``clk``, ``clk_regs`` and the
``clknet_0`` and ``clknet_1`` nets of the core tree, and all were routed at
the default width. The fifth pass ran the same code, so its first nets were
at the default width too, but there they spanned 101 to 135 um and ran
mostly on M6. The stage now replaces the tree builder's rule with the wide
one, which puts 75 nets on the wide rule (61 core, 14 SDI) in place of 68.
The latency matching, which estimates every clock wire at the wide rule's
resistance, gave the same figures with the change.

The first ECO round on that base was stopped in its detailed routing once
the tree miss was known, so ``eco`` and ``eco2`` were not built and
sign-off did not run on them. Sign-off's drc check alone ran on that base
database (``signoff run --only drc`` with the configuration's database and
GDS pointed at it): it passed in the same 221 of 1,102 windows as the fifth
pass's run, with no marker of M6.W.3 or M7.W.3 left, so the 96 nm rule clears
the width rule that the fifth pass broke (52 min on 4 cores).

Second base with the mended wide rule stage
-------------------------------------------

The top from its clock-tree stage again, on the same placement, with the
wide rule stage mended (commit ac03653, branch ``rel-1.2``). The tree stage's
own figures were unchanged (setup +40.7 ps, hold +14.8 ps after repair, the
same matching), and 75 nets took the wide rule.

======================================  ================================
stage                                   result
======================================  ================================
global route, before repair (flow)      setup -544.9 ps on 247 endpoints,
                                        no overflow
global route, after repair (flow)       setup +2.8 ps (284 cells resized,
                                        20 buffers), hold +15.0 ps (347
                                        hold buffers)
======================================  ================================

Repair after global routing started from a much worse setup figure than on
the first base (-105.9 ps) and ended at +2.8 ps, with three endpoints inside
its 40 ps margin, where the first base's repair ended at +40.3 ps. Detailed
routing left no violation (20,226 after pass 0, 57.9 min on 12 threads).

Every tree meets its limit on this routed base database, flat on the own
checks' extraction (``make own-clock-tree`` on the base database):

=============  ====================  ==========  ==========  ==========
clock          registers, SS (ps)    skew SS     skew TT     skew FF
=============  ====================  ==========  ==========  ==========
core_clk       447.8 to 540.7        92.9        75.0        72.3
sdi_clk        257.4 to 319.0        61.6        45.4        36.5
lane_clk_0     up to 265.1           23.4        21.5        21.4
lane_clk_1     up to 279.6           23.4        21.5        21.4
lane_clk_2     up to 300.6           23.4        21.5        21.4
lane_clk_3     up to 341.2           23.4        21.5        21.4
=============  ====================  ==========  ==========  ==========

Against the first base, ``core_clk`` reaches its registers 46 to 75 ps
earlier and its skew falls from 122.5 to 92.9 ps. The margins stay short of
the 20 and 10 ps aimed at: ``core_clk``'s skew is 7.1 ps under its limit and
``lane_clk_3`` 8.8 ps under its 350 ps (341.2 ps here against 335.8 ps in
the fifth pass, the partition's tree unchanged).

The first ECO round was started on the second base and stopped in its
detailed routing. Its timing on sign-off's extraction before the edits
(``6_0_eco_before.log``):

=========  ========  ============  ============  ===============
mode       corner    setup (ps)    hold (ps)     slew misses
=========  ========  ============  ============  ===============
func       SS        -3.4          +35.1         41
func       TT        +155.9        +7.5          12
func       FF        +209.0        -9.7          7
shift      SS        +6,259.7      -42.2         41
shift      TT        +6,365.0      -38.5         12
shift      FF        +6,420.6      -38.1         7
=========  ========  ============  ============  ===============

Its edits, before routing: 54 setup endpoints repaired, 87 nets split and 17
drivers sized for slew with no net left over the target (the first run of
the mended pin lookup), and 211 HB4xp67 delay cells for hold (299 cells
added, 43 resized, 705 nets to route). What these give once routed was not
measured.

``runs/bowral_fsc_sixth_base.png`` shows the second base after routing
(routing layers M2 and up), drawn from its GDS by ``scripts/gds_picture.py``
as ``make pictures`` draws the final ones.

Open
----

- No ECO round finished on the second base, so there is no final database
  of this pass, and sign-off, the own checks, the scan shift simulation and
  the reset runs did not run on one. Shift hold on sign-off's extraction
  starts at -38.1 ps at FF, against -11.0 ps in the fifth pass.
- The RTL changes listed after the fifth pass in ``runs/rtl_changes.rst``
  are not in this pass. The next run of both levels is to take them, with
  the clock changes above, from synthesis.
- Setup after repair at global routing (+2.8 ps) is 37 ps below the first
  base's, which leaves the ECO more to repair.
