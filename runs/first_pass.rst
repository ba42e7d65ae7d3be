First pass to GDS
=================

Both levels with scan, clock trees and routing, on the commits that add this
record. The partition reached GDS and a whole sign-off run; the top reached
its clock tree, and its global routing stopped on a tool error. Times are on
8 threads with other runs beside them.

Partition
---------

``make frl_lane-final``: synthesis with -nofsm, scan replacement after the
floorplan (2,430 scan flops, 25 synchronizer first stages kept plain), 12
chains stitched after global placement (3 in the core tree of 160 or 161
flops, 9 in the lane tree of 216 or 217), tree and repair with both corners,
global routing without overflow, detailed routing bounded to six passes.

=======================  =====================================================
stage                    figure
=======================  =====================================================
placement                45.9% of the core (check_floorplan: all targets met)
clock tree               core_clk 3 levels, lane_clk 4 levels; after repair
                         setup +134.5 ps, hold +19.9 ps against a 20 ps margin
hold buffers             3,237 at the tree, 51 at global routing; 238.2 um2,
                         6.63% of standard-cell area (own-hold-buffers)
SRAM clock pins          write 188.2 ps, read 131.9 ps, against lane registers
                         at 145 to 218 ps and core registers at 117 to 170 ps
global routing           0 overflow, 22.7% of resources used
detailed routing         1,086 violations left after six passes (500 end-of-line
                         keep-out, 276 shorts, 120 end-of-line spacing, 94
                         metal spacing, 88 cut spacing, 8 cut shorts); 26.8 min
utilization              49.93% of the core at GDS (own-utilization, limit 51%)
SLVT share               0.28% of cells (own-vt-share)
M6 bands                 2,820 signal and 624 supply shapes on M6, none in a
                         reserved band (own-m6-bands)
scan shift               12 chains, 2,430 flops returned their pattern from
                         6_final.v (make scan-shift-lane)
=======================  =====================================================

The first six passes of an unbounded routing of the same database went
10,250, 2,765, 2,696, 1,475, 1,312 and 1,192 violations, and after 17 passes
it still had 346, then 1,968 on the 18th. The run before, with about 1,100
fewer delay cells on frl_data, routed clean. The remaining violations lie
where the frl_data delay cells crowd the lane half's west edge; the fix is to
spread them (a keep-out band beside the FRL pins, or padding on the delay
cells), not more passes.

Whole sign-off run, ``signoff run signoff/frl_lane.toml --record``: 23
checks pass, among them slack over SS, TT and FF in both modes (setup
+139.1 ps, hold +16.7 ps), clocks, electrical, crossings (8 of 8), equiv,
gatesim, bench, coverage, mutants, power (8.55 mW) and ir. It fails rtl
(the re-encoded lock state machine of lane_align; -nofsm, tried in the flow,
does not reach the first of its synthesis passes and was taken out again),
and routing, drc and lvs on the west-edge cluster. Each miss stands in
``signoff/pending``; per-corner hold is in ``hold_reports.rst``.

Top
---

``make bowral_fsc-final`` on partition views written from the partition's
global-routed database (``BOWRAL_FSC_LANE_VIEWS``), since the partition was
still routing: synthesis, scan replacement (7,089 scan flops, 67 first stages
kept), 36 chains (25 in the core tree, 11 in the SDI tree), placement and the
tree. The tree stage read::

    core_clk  clk_regs 5,371 sinks, 8 to 9 levels; partitions on their own net, 2 levels, 5 delay buffers
    sdi_clk   2,421 sinks, 5 to 6 levels
    setup -19.4 ps (scan_out[72], functional budget of half a period, since widened to one period)
    hold  +14.2 ps against a 15 ps margin, 6,201 hold buffers (6.61% of standard-cell area)

Global routing cleared its overflow in 20 extra iterations. Repair then found
392 setup misses (worst -319.0 ps, u_status.realign_count) and 1,757 hold
misses (worst -178.2 ps, u_store.g_link[1].u_reader.staged_word), and the
incremental reroute stopped::

    [ERROR GRT-0183] Net clknet_2_3_0_clk_regs: heap underflow during 3D maze routing.

The top then routed from the same tree database without that repair
(``SKIP_INCREMENTAL_REPAIR``, now in the top's route target): global routing
again cleared its overflow in 20 extra iterations (25.2 min), and the first
pass of detailed routing left 20,554 violations after 12 minutes. Detailed
routing was still running when this record was written, so the top has no
routed database, GDS or whole sign-off run yet. What was measured on its tree
database:

- ``signoff run --early`` on 4_cts.odb: lock, placement and constrained
  pass; two exceptions on the partitions' core_rst_n pins matched no path
  (the crossing lies inside the partition) and are removed; scan_out had no
  functional budget in the configuration, now given.
- own checks: widest channel 9.504 um (limit 10), SLVT 5.88% of cells, hold
  buffers 6.61%, every flop on a chain, 36 own chains and 48 carried through
  the partitions. Chain 26 fails the one-tree rule: repair cloned the SDI clock
  mux (clone_1__74182_), and the chain's flops hang under both copies. The
  next run keeps repair off clock-path gates.
- The scan shift simulation passed on the tree database's netlist with the
  partitions' routed netlists, 84 chains.

Not run at the top: routing, GDS, the whole sign-off in either mode, flat
timing across the hierarchy, insertion and skew after routing, and the M6
band check of top wires.

Own checks on the final databases
---------------------------------

The top's run without the repair did reach a routed 6_final database (03:55,
after three passes of detailed routing; no GDS was written before the stop).
``make own-checks`` on it and on the partition's 6_final: 484 items pass and
22 fail; ``make own-checks-selftest`` catches all 14 bad cases.

=====================================  =================================================
check                                  figure
=====================================  =================================================
flat timing, func setup (SS, TT, FF)   -942.6, -725.6, -605.8 ps (885, 185, 44 endpoints)
flat timing, func hold                 -199.2, -162.5, -176.8 ps
flat timing, shift setup / hold        met (>= +6,072 ps) / -427.2, -356.3, -326.0 ps
core_clk insertion and skew, SS        337 to 871 ps, 534 ps (limits 595 and 100)
sdi_clk insertion and skew, SS         397 to 607 ps, 210 ps (limits 350 and 80)
lane_clk_0 to 3, SS                    at most 217 to 308 ps, skew 40 ps: met
M6 bands, top                          no top signal wire over a partition: met
scan chains, top                       chain 26 spans two roots (cloned SDI clock mux)
=====================================  =================================================

Causes read from the paths: the top's SDC has no exceptions for the
partitions' inner crossings, which flat timing then times as synchronous
(-547 and -943 ps at SS); sta rejects ``u_lane*/lane_rst_n`` as an endpoint,
so the lane reset exceptions do not apply in the flat run; line store
read_owner to the link readers misses setup by about 400 ps; 791 core_clk
sinks arrive after 595 ps, 736 of them in the link readers. In shift,
scan_clk reaches the partitions' lane pins at 528 to 626 ps and their core
pins at 707 ps at SS, against the 120 and 345 ps of the partition's shift SDC.
