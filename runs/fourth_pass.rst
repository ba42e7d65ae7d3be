Fourth pass
===========

The top again, from synthesis, on the partition of ``third_pass`` (unchanged,
its views and GDS as signed off), then the scripted ECO stage on the routed
top. Times are on the top's fixed thread count (8) with other runs beside
them.

Causes read on the third pass
-----------------------------

The third pass's setup miss (-96.6 ps at SS, bank 9's read owner into link
reader 2's chroma registers) was traced on the flow's databases:

- After the tree and its repair, on placement parasitics at SS alone, the
  path had +55 ps. Once routed, its data path took 866 ps against 699 ps on
  the estimate: an AO22x1 drove a 26 fF wire at 410 ps slew (263 ps). The
  clock skew on it (launch 106 ps after capture) was already there after the
  tree: latency matching balances the late arrivals of the leaves, and the
  launch branch's four added stages are timed late where the capture branch
  is timed early.
- The flow's repair at global routing had met the path (+0.07 ps): the
  global-route estimate was about 100 ps more optimistic than sign-off's
  extraction on it.
- The third pass's ECO lost setup (-137.6 ps at SS) because its slew repair
  (``repair_design`` at a 10% margin) put a BUFx2 on a long net of a link
  reader's ``emit_index`` path that had -25.5 ps before; the net was timed
  bare until routed.

Lane clocks: each lane mux (an AO21x1) drove its partition's ``lane_clk`` pin
over up to 25 fF of unbuffered wire up the partition column (413 ps slew at
the mux, 484 ps at the pin of ``u_lane2``).

Changes
-------

======================================  ======================================================
change                                  cause
======================================  ======================================================
lane clock trunks: each lane mux at     unbuffered lane clock wires (above)
its pin, a BUFx16f beside it and
BUFx12f repeaters at most 70 um apart
to the partition pin
setup repair after the tree and at      data paths 100 to 170 ps slower once routed than on
global routing aims 40 ps past zero     their estimates
slew repair aims 20% under the limit    51 pins over 320 ps at SS once routed, at a 10% margin
ECO: setup repair first, on the         the third pass's ECO (above)
extraction; changed nets routed
globally between repairs so the next
repair times them; no pin swapping or
gate cloning; no ``repair_design``;
clock nets only sized, never split
ECO routing retried in a new openroad   routing again in the same run after DRT-1231 started
run after DRT-1231                      from 555 violations at the partitions' pins and stayed
                                        there for nine passes
======================================  ======================================================

The ECO stage was first run on a copy of the third pass's routed top
(variant ``eco_tp``, 4 threads) to try the new order. It resized 65 cells for
setup (+30.0 ps on its estimate), split 63 nets and sized 25 drivers for
slew, and put 19 hold buffers in. Once routed (0 violations) and extracted:
setup -96.6 to -28.0 ps at SS, hold met at every corner in both modes (+5.2
ps at FF), slew pins 51 to 9 (SS), 7 to 1 (TT), 26 to 0 (FF). The -28.0 ps
path is the ``emit_index`` path again, now through one of the slew splits (a
BUFx4 with 183 ps on a long net): the split is made on a path with no setup
slack to spare, which the second round below avoids.

Top
---

``make bowral_fsc-final`` from synthesis, then ``make bowral_fsc-eco``:

=======================  =====================================================
stage                    figure
=======================  =====================================================
placement                repair_design at a 20% slew margin; 48 partition
                         chain inputs buffered
clock tree               lane trunks of 1, 2, 3 and 4 repeaters after the mux
                         buffer (5.5, 80.6, 155.7 and 230.8 um); latency
                         matching put 194 buffers on the core and SDI trees;
                         repair to setup +40.2 ps and hold +14.7 ps against
                         the 40 and 15 ps margins (flow, two corners), 4,094
                         hold buffers
global routing           no overflow; repair_design at 20% (160 buffers on 96
                         nets); 115 setup endpoints to +40.1 ps by sizing, 332
                         hold endpoints by 97 buffers
detailed routing         14,880, 2,202, 1,752, 45, 10, 6, 6 and 0 violations
                         in eight passes, 38.0 min
base database            at sign-off's extraction (the ECO stage's own
                         figures): setup -9.3 ps at SS, hold -17.6 ps at FF
                         (lane_merge's ``slot[0]`` capturing the partitions'
                         read data), shift hold -6.7 ps at FF, slew 18 pins
                         over at SS and none at TT and FF
=======================  =====================================================

ECO stage on the routed top (8 threads): setup repair resized 20 cells
(19 of them to a faster threshold) to +30.1 ps on its own timing; slew
repair split 39 data nets and sized 13 drivers up; hold repair put 34
buffers in at FF in func and 3 in shift, 133 delay cells in all, with 39
BUFx4 and one BUFx2 beside them; 425 nets were routed again. The first
routing attempt stopped on DRT-1231 (a scan enable pin of a link reader
register without an access point); the scan enable net lost its wires and
a new run routed the database in five passes to 0 violations (2,240, 103,
44, 0; 20.2 min). Extracted again:

=====  =======  ==================  ==================  ===============
mode   corner   setup before/after  hold before/after   slew pins
=====  =======  ==================  ==================  ===============
func   SS       -9.3 / +28.1 ps     +8.4 / +8.3 ps      18 / 0
func   TT       +155.3 / +153.9 ps  +4.9 / +10.4 ps     0 / 0
func   FF       +226.1 / +217.8 ps  -17.6 / +0.1 ps     0 / 0
shift  SS       met / met           +8.4 / +8.3 ps      18 / 0
shift  TT       met / met           +2.3 / +10.4 ps     0 / 0
shift  FF       met / met           -6.7 / +6.3 ps      0 / 0
=====  =======  ==================  ==================  ===============

Whole sign-off, ``signoff run signoff/bowral_fsc.toml --record`` on the
``eco`` database: **SIGNOFF PASS**, 29 checks (frozen, antenna, rebuilt,
faults and record not applicable). Its figures: setup +28.1 ps and hold
+0.08 ps over SS, TT and FF in both modes, power 166.85 mW, cell area
6,865.4 um2, wire length 779,370 um, 34,688 timed endpoints.

Clock trees
-----------

``make own-checks`` on the ECO's database (flat at SS, partition registers
counted with the top's; SRAM pins reported with their lead):

=====================  ==================================  ===================
clock                  registers (SS)                      limit
=====================  ==================================  ===================
core_clk               497.5 to 599.6 ps, skew 102.1 ps    595 ps, 100 ps
sdi_clk                445.6 to 512.2 ps, skew 66.6 ps     350 ps, 80 ps
lane_clk_0 to 3        up to 265.8, 295.1, 357.6 and       350 ps, 80 ps
                       402.1 ps, skew 23.4 ps
=====================  ==================================  ===================

Against ``third_pass``: the SDI tree's skew fell from 113.5 to 66.6 ps (met)
and its latest register from 626.5 to 512.2 ps; core skew 108.2 to
102.1 ps; the lane trunks took lanes 1 to 3 from 441.7, 472.1 and 379.7 ps to
295.1, 357.6 and 402.1 ps. At TT the core tree's skew is 110.2 ps and the SDI
tree's insertion 404.4 ps; at FF core skew is 116.7 ps; everything else
meets at TT and FF. On the routed base database, lane 3's trunk takes 193 ps
(capture path at SS) from its pin to the
partition's ``lane_clk`` (mux 32 ps, mux buffer 24 ps, then four repeaters
at 22 to 54 ps each, the first on the longest wire), and the partition's
own lane tree 152 to 175 ps after it: a trunk of fewer, larger repeaters on
the upper layers would be the next change.

SRAM clock pins lead the registers that drive them by -7.3 to 67.8 ps in the
core tree and by -6.5 to 40.1 ps at the link FIFOs' read pins; the skew RAM
in the partitions leads by 71.8 ps (write) and 33.6 ps (read). No SRAM input
misses hold at any corner.

Flat timing and threshold swaps
-------------------------------

Flat timing of the ``eco`` database (both netlists, each level's
extraction) found one miss that sign-off on the partition views does not
see: setup -16.1 ps at SS at 14 registers of ``u_lane2``'s pointer
synchronizers, on the core reset from the top's ``lane_core_rst_n[0]``. At
the view level that path ends at the partitions' ``core_rst_n`` pins under a
bound that leaves out clock latency; flat, it is a core clock path that
launches at 578 ps and is captured inside the partition at 439 ps. Six
top-level cells of that reset tree (one inverter, five buffers, 352 ps of the
path) moved to the fastest threshold, with their footprints and wires
unchanged (``make bowral_fsc-eco-flat``, variant ``eco_flat``, which finds the
cells from a flat run at SS with a 10 ps margin; 71 paths, worst -16.1 ps).
Flat again on ``eco_flat``:

==============  ==================  ==================  ==================
mode            SS                  TT                  FF
==============  ==================  ==================  ==================
func setup      +28.3 ps            +153.9 ps           +217.8 ps
func hold       +8.3 ps             +10.4 ps            -0.1 ps
shift setup     +6,166.4 ps         +6,288.8 ps         +6,350.6 ps
shift hold      +8.3 ps             +10.4 ps            +6.3 ps
==============  ==================  ==================  ==================

The FF hold miss is one endpoint, ``u_front.u_merge.count[1][1]``, captured
from ``u_lane1``'s ``rd_valid``: the ECO's hold repair aimed at +5 ps on the
view-level timing, the path came out at +0.08 ps once routed, and flat
timing reads it 0.2 ps lower. Its gates are already at the slowest
threshold, so a swap cannot mend it; a delay cell needs another routed ECO
round. ``eco_flat`` is the database that ``signoff/bowral_fsc.toml`` names,
and the own checks, the hand-off and the scan shift simulation read it.

Other own checks on ``eco_flat``: hold buffers 6.67% of the top's
standard-cell area (limit 10%), SLVT 5.58% of cells (5.57% on ``eco``), widest channel
9.504 um, 84 chains of at most 250 flops, and the scan shift simulation of
the final netlist returns every chain's pattern (84 chains, 16,805 flops).

Open
----

- Flat hold -0.1 ps at FF at one endpoint (above).
- core_clk registers 497.5 to 599.6 ps at SS (limit 595 ps), skew 102.1 ps
  (limit 100 ps), 110.2 and 116.7 ps at TT and FF.
- sdi_clk insertion 512.2 ps at SS and 404.4 ps at TT (limit 350 ps).
- lane_clk_2 and lane_clk_3 insertion 357.6 and 402.1 ps at SS (limit
  350 ps).

Attempts on the clock targets so far: trees left to the tool
(``second_pass``), muxes at the sinks' middle with repeated trunks (core 90 ps
later), an SDI fence (placement diverged), muxes at their pins with latency
matching (``third_pass``), and lane trunks (this pass). What the ECO stage
did not try: a second round (``bowral_fsc-eco2``, which sizes drivers before
splitting nets) was not needed for sign-off and was not run on this pass.

A second ECO round on ``eco_flat`` was tried for the flat hold miss (variant
``eco2``: ``make bowral_fsc-eco BOWRAL_FSC_ECO_VARIANT=eco2`` with the base
set to ``eco_flat`` and the second round's slew settings). On its new
extraction it read setup +28.1 ps (SS) and hold +0.1 ps (FF); hold repair at
the 5 ps margin put 15 buffers in, slew repair sized one driver, and routing
of the changed nets ended with 0 violations (18.5 min). The run then stopped
after placing the fill cells, with no message in its log, so no database was
written, and the attempt was not repeated in this pass.
