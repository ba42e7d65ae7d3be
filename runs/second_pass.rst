Second pass
===========

Both levels again from synthesis, on the commits that add this record, with
the fixes that the ``first_pass`` reports called for. Times are on the
level's fixed thread count (partition 7, top 8) with other runs beside them.

Changes
-------

=====================================  ======================================================
change                                 cause, from the ``first_pass`` reports
=====================================  ======================================================
hold repair may use the HB delay       1,086 router violations where 72 frl_data inputs each
cells (port buffers stay BUFx2, the    took about eight BUFx2 of hold delay at the lane
mapper may not use them)               half's west edge
``fsm_encoding = "none"`` on the       sign-off ``rtl``: the lock state machine was recoded
lane_align lock state register         (``runs/rtl_changes.rst``)
one buffer after each top clock mux    the tree builder cloned the SDI mux, and chain 26
with more than one load                hung under both copies
top tree buffers at most 60 um apart   routed core tree 337 to 871 ps: branch nets of 200 to
(``CTS_BUF_DISTANCE``)                 360 um round the macros, 120 to 185 ps a stage
non-default rules off before global    GRT-0183 in the incremental reroute after repair
routing; repair after global routing
M4 to M7 keep 90% of their capacity    the top's channels kept 34 overflows after repair
in global routing (75% stock)          in a trial run with the changes above
top bound on the partitions'           the final views time core_rst_n against the lane
core_rst_n pins                        clock (-508 ps at the tree in a trial run)
partition crossings read by flat       flat timing timed the partitions' inner crossings
timing for each copy                   as synchronous (-547 and -943 ps)
shift: no hold at synchronizer first   flat shift hold -427 ps into first stages between
stages, with own-scan-chains checking  the SDI and core trees; a first stage is on no
that each reaches only chained scan    chain and reaches only D pins that scan_en turns to
flops' D pins                          SI
partition shift SDC: scan_clk pin      the planned 120 and 345 ps, against 346 to 550 and
arrivals from the top's tree           441 to 451 ps in the top's tree
the GDS merge takes the partition's    the top's merge stopped: no GDS cell for frl_lane
final GDS
shift: no hold at scan flops' D pins   sign-off shift hold -73 to -100 ps, 136 to 284
(scan_en selects SI; own-scan-chains   endpoints, all at D pins of scan flops between the
checks every chained flop's SE comes   core and SDI trees
from scan_en)
partition assertions checked only      top ``gatesim`` failed all 22 runs at time 0 with
after a reset (simulation only)        registers started at one (``rtl_changes.rst``)
=====================================  ======================================================

Partition
---------

``make frl_lane-final``:

=======================  =====================================================
stage                    figure
=======================  =====================================================
clock tree               2,346 hold buffers, all HB4xp67; setup +126.9 ps,
                         hold +20.0 ps against the 20 ps margin (flow, two
                         corners)
global routing           9 hold buffers, 2.1 min
detailed routing         7,835, 1,109, 789, 30, 10, 10 and 0 violations in
                         seven passes, 18.3 min
hold buffers             2,340 left at GDS, 238.8 um2, 6.60% of standard-cell
                         area (own-hold-buffers)
utilization              50.26% (own-utilization, limit 51%)
SLVT share               0.35% of cells (own-vt-share)
M6 bands                 1,320 signal and 624 supply shapes on M6, none in a
                         reserved band (own-m6-bands)
scan shift               12 chains, 2,429 flops returned their pattern from
                         6_final.v (make scan-shift-lane)
=======================  =====================================================

Whole sign-off run, ``signoff run signoff/frl_lane.toml --record``, twice: on
the routed database, and again after the assertion change in lane_read and
rs_solver (same layout). Both gave **SIGNOFF PASS**, 27 checks, among them slack over SS, TT and FF in both
modes (setup +138.9 ps, hold +13.3 ps), rtl, routing, drc, lvs, crossings
(8 of 8), equiv, gatesim, bench, coverage, mutants, power (8.49 mW) and ir.
The main figures are in ``signoff.csv``.

Top
---

``make bowral_fsc-final`` on the partition's final views:

=======================  =====================================================
stage                    figure
=======================  =====================================================
clock tree               core_clk registers 404 to 492 ps (5th percentile to
                         latest), sdi_clk 460 to 589 ps, at SS with placement
                         parasitics; one tree each, no clone. 4,111 hold
                         buffers; setup +7.4 ps, hold +13.9 ps against the
                         15 ps margin (flow, two corners)
global routing           no overflow; repair found 35 setup misses (worst
                         -37.6 ps, mended by sizing) and 353 hold misses
                         (435 buffers); 11.9 min
detailed routing         17,530, 2,707, 1,785, 89, 16, 10, 10 and 0 violations
                         in eight passes, 40.0 min
standard cells           49,221 (6,793.4 um2); own-utilization reads 67.71%
                         at the top, whose limit is the partition's only
hold buffers             4,561 (4,558 HB4xp67), 465.4 um2, 6.85% of standard-
                         cell area (own-hold-buffers, limit 10%)
SLVT share               5.27% of cells (own-vt-share)
scan                     84 chains (36 own, 48 through the partitions), every
                         flop but 67 synchronizer first stages chained, each
                         chain in one tree (own-scan-chains); 84 chains and
                         16,805 flops returned their pattern from 6_final.v
                         (make scan-shift-top)
channels, M6             widest channel 9.504 um; no top signal shape over a
                         partition off M7 (own-channels, own-m6-bands)
=======================  =====================================================

Whole sign-off runs of the top (``signoff run signoff/bowral_fsc.toml``): the
first on the routed database found the misses that led to the shift, RTL and
merge changes above; the second, with ``--record`` (figures in
``signoff.csv``), is the one whose figures stand in the README. It passed 24
checks, gatesim among them, left mutants open, and failed slack, electrical,
clocks and ir on the items below, which the pending list did not yet name
when it started; an ``--only`` run of those four checks with the present
``signoff/pending`` reads OPEN. Its shift hold passes at SS and TT and misses
at FF only on the SRAM write data. The misses:

=====================  ==========================================================
check                  miss
=====================  ==========================================================
slack                  setup -6.3 ps at SS, one endpoint (link reader
                       ``staged_word``); hold -14.4 ps at FF, 40 endpoints, all
                       SRAM write data (``write_word`` to the line store banks)
electrical             130 pins over the 320 ps slew limit at SS: the scan_clk and
                       test_mode nets into the clock muxes (502 ps), SDI tree leaf
                       inputs (up to 408 ps), and repair-buffered nets of 11 to 93
                       loads; 48 scan_in ports of the partitions' chains with no
                       buffer (the port buffering leaves out inputs held by case
                       analysis)
clocks                 core_clk port skew 47.9 ps against 44.4 (4 of 25 port
                       registers); clock slew 145.8 ps at TT at one SDI register
                       (limit 60)
ir                     VDD 2.26%, VSS 2.60% (limit 2.2%), both at the link FIFO
                       macros on the east edge
=====================  ==========================================================

Passed in the recorded run: drc (30.8 min), lvs, routing, rtl, equiv, gatesim
(22 of 22), crossings (13 of 13), structure, placement, grid, macros, power
(166.4 mW), bench, coverage, constrained, sdc, exceptions, corners,
parasitics, size, levels, goals.

A trial with the fixes for slew and hold (hold margin 25 ps, slew margin 20%,
35 um tree clusters, buffers on the partitions' scan_in ports) went through
its tree with one tree a clock and setup +4.6 ps, but at global routing read
setup -199.1 ps (488 endpoints) and hold -147.0 ps (1,154 endpoints), against
-37.6 ps and 353 endpoints for the routed top, and its hold repair stalled at
-76.6 ps on the SRAM write data after 23 minutes. It was stopped there, and
its settings were taken back; those misses stay open.

Flat timing and clock trees across the hierarchy
------------------------------------------------

``make own-checks`` on both final databases (sta, each level's netlist and its
own extraction, the partition's SPEF once for each copy, the partition's
crossings read for each copy):

=====================================  =================================================
check                                  figure
=====================================  =================================================
func setup, SS / TT / FF               -6.3 / +137.0 / +192.4 ps; one top endpoint
                                       misses at SS (link reader ``staged_word``), the
                                       partition copies keep +5.2 ps at SS
func hold, SS / TT / FF                +17.0 / -1.7 / -17.5 ps; 4 and 181 top
                                       endpoints at TT and FF, worst where lane_merge
                                       captures the partitions' read data
                                       (``u_front.u_merge.slot``), which sign-off
                                       with the partitions' views does not list
                                       among its misses; the partition copies
                                       keep +13.2 ps at FF
shift setup / hold, SS / TT / FF       met (>= +6,184 ps) / +17.0, +4.8, -14.4 ps (29
                                       endpoints at FF, the SRAM write data as at
                                       sign-off)
core_clk insertion, skew (SS)          registers 386.3 to 548.2 ps, SRAM pins from
                                       328.0, partition registers 365.1 to 401.4;
                                       skew 220.1 ps over all sinks, 161.9 over
                                       registers (limits 595 and 100)
sdi_clk insertion, skew (SS)           registers 461.7 to 670.9 ps, SRAM pins 443.9 to
                                       523.0; skew 227.1 ps (limits 350 and 80)
lane_clk_0 to 3 (SS)                   insertion at most 205.5 to 322.0 ps, skew
                                       49.3 ps: met
=====================================  =================================================

Before this pass the flat run read func setup -942.6 ps and shift hold
-427.2 ps; the partitions' crossings, read for each copy, and the shift
exceptions at first stages and scan flops' D pins account for that change,
with the top's rebuilt tree (``first_pass`` core_clk 337 to 871 ps).

The SDI tree is the clock that misses furthest: its registers spread over the
east half and the link FIFOs' read side, and the routed tree adds 80 ps over
its placement estimate (460 to 589 ps at SS after the tree). Its insertion
target of 350 ps is not reached by any tree built here; a tree rooted at the
east end with the formatters' registers clustered near it is the open fix.
