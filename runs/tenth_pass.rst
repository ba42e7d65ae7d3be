Tenth pass
==========

The top laid out again from placement on the seventh pass's netlist and
partition, with the status report's SDI side and the formatters' per-line
copies east of the link FIFOs again (as in the eighth pass), but kept out of
the FIFOs' rows; then once more from the clock-tree stage with two mends to
that stage. Times are on the top's fixed thread count (8, detailed routing
12).

Placement
---------

The eighth pass moved the 835 registers of the SDI side and the copies into
the strip east of the FIFOs (x 361.2 to 373.8 um) with their y kept, and ran
global placement again with them held. The snapshot's nets then cross the
FIFO column, and 155 of them had both ends within FIFO 3's rows, so that they
could only cross over the macro, on M6 and above, where detailed routing left
its violations. Each FIFO is 6.1 um wide and 16.8 um tall, with 53 um of rows
between FIFOs. ``post_gpl.tcl`` now moves a register that would land within
a FIFO's rows (with 2 um to spare) to the nearer row above or below them:
298 of the 835.

Counted on the placed databases (``scripts`` of the run notes, not kept):

==================================  ===========  ===========  ===========
figure                              eighth pass  ninth pass   tenth pass
==================================  ===========  ===========  ===========
column of the SDI side              east         gap          east
nets across the FIFO column         862          520          779
of them within FIFO 3's rows        155          48           56
==================================  ===========  ===========  ===========

Two other placements were tried and left: the core side's snapshot
registers held where the first global placement put them (x 134.7 to
203.2 um: 912 crossing nets, 99 within FIFO 3's rows, and crossing nets
170 um long), and those of them east of the FIFOs' west edge moved back
west after the second global placement (807 and 57; at the tree stage the
moved registers came on the core tree's latest branch). Neither was routed.

First base
----------

From placement: the tree stage gave setup +39.7 ps and hold +14.9 ps, global
routing repaired from setup -42.4 ps (264 endpoints, total -52.5 ps) with
574 hold buffers in 21 min, and detailed routing ended with no violation
(38 min). On its extraction (``make own-clock-tree`` on the base database),
flat at SS:

=============  ====================  =========
clock          registers (ps)        skew
=============  ====================  =========
core_clk       419.4 to 558.7        139.3
sdi_clk        up to 308.9           26.1
lane_clk_3     up to 333.7           25.4
=============  ====================  =========

``core_clk`` misses at every corner (121.2 ps at FF). The 161 registers
after 520 ps hang on 17 leaf nets in the north-east corner (x 342 to
374 um, y 213 to 270 um), behind two level-6 nets of the tree, each driven
from x 180 to 186 um:

- Each of them carried an SRAM clock buffer (line store bank 9, link FIFO 3's
  write clock) placed at its pin, about 200 um from the net's driver. The
  SRAM hook-up walks up from the leaf nearest the pin to the tree net whose
  arrival puts the pin about 60 ps ahead, and the buffer's wire to the pin
  then hangs on that net.
- Both nets were at the default width. The wide rule goes to tree nets that
  drive no register, and is decided before latency matching, when these
  nets still drove registers; matching then moved those registers behind its
  delay chains.

Stage by stage at SS, ``clkbuf_6_57_0_clk_regs`` reached its output at
363 ps and the repeater at the far end of its net, ``wire23752``, at 477 ps
(114 ps for one stage), and its leaves at 538 to 552 ps.

``post_cts.tcl`` now passes over tree nets whose driver lies further than
``SRAM_CLOCK_REACH_UM`` (80 um) from the SRAM pin, and decides the wide rule
again once latency matching and the SRAM buffers are in place (17 more nets
of the core tree). The SRAM lead, which is reported and not a limit, may
come out smaller.

Second base
-----------

From the clock-tree stage again with those mends (``make bowral_fsc-final``;
the SRAM buffers of bank 9 and of FIFO 3's write clock now hang on the nets
after the two repeaters, ``net23751`` and ``net23757``). The tree stage gave
setup +39.7 ps and hold +14.9 ps as before, global routing repaired from
setup -25.4 ps (224 endpoints, total -72.6 ps) with 599 hold buffers in
22 min, and detailed routing ended with no violation (37 min).

Clock trees on its extraction (``make own-clock-tree`` on the base
database), flat:

=============  ====================  ==========  ==========  ==========
clock          registers, SS (ps)    skew SS     skew TT     skew FF
=============  ====================  ==========  ==========  ==========
core_clk       415.3 to 513.7        98.4        91.2        92.0
sdi_clk        283.4 to 309.9        26.5        24.2        23.7
lane_clk_0     up to 265.8           26.9        25.2        25.4
lane_clk_1     up to 281.8           26.9        25.2        25.4
lane_clk_2     up to 311.2           26.9        25.2        25.4
lane_clk_3     up to 347.8           26.9        25.2        25.4
=============  ====================  ==========  ==========  ==========

Every tree meets its limits at every corner, and every figure is within
release 1.1's. The latest core register is ``u_front.u_gap.queue[0][11]``;
the SRAM pins lead their registers by -27.0 to 69.2 ps (core) and 38.6 to
93.7 ps (SDI) at SS. ``lane_clk_3`` is 14.1 ps later than in the first base
(333.7 ps), 2.2 ps inside its limit.

ECO rounds
----------

``make bowral_fsc-eco2`` on the second base, each round timed on sign-off's
extraction at SS, TT and FF:

======================  ===========  ===========  ===========
figure                  base         ``eco``      ``eco2``
======================  ===========  ===========  ===========
func setup, SS          +14.8 ps     +29.2 ps     +30.8 ps
hold, FF (func, shift)  -9.8, -15.2  +4.1, +4.1   +5.1, +5.1
slew misses, SS         23           3            0
router violations       0            0            0
======================  ===========  ===========  ===========

The first round (49 min) added 176 hold delay cells and 37 slew buffers,
sized up 27 cells and routed every net again from its guides. The second
(36 min) moved the clock pins of eight port registers to nearer leaf nets
(five core snapshot registers 35.9 to 36.1 ps from their clock's mean, and
three of link FIFO 3's read-side registers 40.3 to 50.8 ps from it, against
sign-off's 44.4 ps), split one net, sized up eight drivers and added seven
delay cells. Sign-off's ``clocks`` check on the first round's database had
failed on those port registers (46.4 ps at SS, 50.8 ps at FF).

Checks on ``eco2``
------------------

The own checks (``make own-checks``) on ``eco2`` and the partition of
``seventh_pass``:

- Flat timing met in both modes at SS, TT and FF: func setup +30.8 ps (SS),
  hold +31.5, +19.3 and +5.1 ps (SS, TT, FF), shift hold +5.1 ps (FF).
- Clock trees at SS: ``core_clk`` registers 415.2 to 516.1 ps, skew 100.8 ps
  against 100 (92.9 and 93.6 ps at TT and FF). One register,
  ``u_front.u_gap.queue[0][11]``, stands 5.2 ps after the next latest
  (510.9 ps); it was the latest on the base too, at 513.7 ps, and the ECO
  rounds' edits near its leaf added 2.4 ps. ``sdi_clk`` 283.7 to 309.8 ps
  (skew 26.0 ps) and the lane clocks up to 265.8, 281.8, 311.2 and 347.8 ps
  (skew 26.9 ps) meet their limits at every corner.
- The ``core_rst_n`` bound matches exactly the four lane-clock captures at
  the partitions' pins, and their core-clock setup and hold are timed and
  met (at SS setup +376.9 to +396.8 ps, hold +138.4 to +154.4 ps).
- View against flat slack on the boundary paths: within 1.9 ps on every
  path into the partitions, but up to 9.0 ps at FF (8.3 ps at TT, 5.2 ps at
  SS) against 5 ps on paths out of them, from the status outputs of
  ``u_lane2`` and ``u_lane3`` to snapshot registers 210 um east of them (for
  example ``u_status.snap_status[106]`` at x = 346.7 um), which have 134 ps
  of hold slack and 330 ps of setup slack or more.
- Hold buffers 6.66% (partition) and 6.48% (top) of standard-cell area,
  SLVT 0.32% and 6.62% of cells, widest channel 9.504 um, 84 chains of at
  most 250 flops each in one tree, M6 bands clear.

The scan shift simulation of the final netlists passes (``make
scan-shift-top``: 84 chains, 17,567 flops, and the 36 enable pins of the 18
SRAMs at 0 on all 1,125 ``scan_clk`` edges; ``make scan-shift-lane``: 12
chains, 2,429 flops, the skew RAM's two enable pins at 0 on all 1,075
edges), and so do the reset runs (``make reset-x``).

Sign-off
--------

``signoff run signoff/bowral_fsc.toml`` on ``eco2`` with the partition of
``seventh_pass``:

==============  ======  ==================================================
run             cores   result
==============  ======  ==================================================
``--record``    8       SIGNOFF PASS, 29 checks, 29 min
``--release``   10      SIGNOFF PASS, 30 checks, its 16 recorded figures
                        as recorded
==============  ======  ==================================================

Figures: setup +30.8 ps, hold +5.1 ps, 167.73 mW, 832,140 um of wire,
7,370.9 um2 of standard cells, 43,480 cells at synthesis, static IR drop
1.37% (VDD) and 1.41% (VSS), mutants 26 of 30 and 16 of 20 caught, coverage
99.1% of lines and 96.4% of branches. A first record run was stopped after
seven minutes, since ``signoff/pending`` still listed the top's electrical,
drc and routing rows, and sign-off fails a row under which nothing fails.
The partition's release run (4 cores) gave SIGNOFF PASS with 30 checks on
the seventh pass's databases and its views, now in ``handoff/``. The hand-off
package was built from these runs (``make handoff HANDOFF_RUN=tenth_pass
HANDOFF_LANE_RUN=seventh_pass``).

Open
----

- ``core_clk`` skew 100.8 ps at SS, from one register. If its clock pin
  moved to an earlier leaf net nearby, as the second round does for port
  registers, the next latest register (510.9 ps) would set the skew at
  95.7 ps; that needs another ECO round, which was not run.
- View agreement on the partitions' status outputs (9.0 ps at FF). The
  snapshot registers on those paths stand at x = 345 to 349 um, beside the
  link FIFOs and over 200 um east of ``u_lane2`` and ``u_lane3``, and the
  partition's timing view models the long nets at its outputs less closely
  than flat timing does.
