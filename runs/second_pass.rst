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

Whole sign-off run, ``signoff run signoff/frl_lane.toml --record``:
**SIGNOFF PASS**, 27 checks, among them slack over SS, TT and FF in both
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
=======================  =====================================================
