Trial netlist: first synthesis, placement of both levels and the bench
=======================================================================

This run took the full RTL through synthesis and placement at both levels,
and through every run of the testbench. Timing is read after detailed
placement at the slow corner with 5% OCV (10% on the typical-only SRAMs),
the specified uncertainties and ideal clocks. Scan flops are not swapped in
yet.

Cell counts
-----------

=============  ==========  ========  ======  =========================================
level          synthesis   estimate  flops   note
=============  ==========  ========  ======  =========================================
``frl_lane``   25,912      19,000    2,455   1,959 on lane_clk, 496 on core_clk
``bowral_fsc`` 41,366      18,000    6,874   own logic; 4,658 core, 2,216 SDI
whole block    145,014     94,000            four partitions and the top
=============  ==========  ========  ======  =========================================

The partition is 36% over its estimate. The 1,024-flop flag array (about
717 um2) and the syndrome logic are its largest parts. The top is 2.3 times
its estimate: the formatters take about 3,300 cells each, the link readers
2,700 each, the line store 8,700 and lane_merge 4,300. ``PIXELS_PER_CYCLE``
is at its lowest value, 2, so the parameter cannot bring the count nearer the
estimate, and neither function nor padding was changed for it. Both counts
are within the 1.5 times of the locked ``cells`` figures (38,000 and 36,000).

Placement of the partition
--------------------------

The partition is 119.772 x 59.904 um and places at 49.3% utilization, the
macro in R0 in the middle with its pins to the west. The flow report reads::

    Design area 3413 um^2 49% utilization.
    worst slack max 155.81
    tns max 0.00

============================  ==========  =========
clock, mode, corner           setup WNS   hold WNS
============================  ==========  =========
core_clk, func, slow          +155.8 ps   +32.4 ps
lane_clk, func, slow          +3,403 ps   +45.1 ps
core_clk, func, fast          +240.4 ps   -11.9 ps
scan clocks, shift, slow      +6,908 ps   -271.5 ps
============================  ==========  =========

The worst core path ends at the ``rd_ready`` port against its 60% budget. The
correction path (review finding DR9) was read stage by stage: read address to
the RAM +634 ps, RAM data and the XOR into the corrected word +526 ps, type
recovery and marks +525 ps, port register to ``rd_data`` +210 ps. The fast
hold misses are the RAM's 50 ps hold on its read address pins, and the shift
misses are the paths between the two trees (DR7) and core-side inputs, none
of which is repaired before the clock tree.

The placement check found 1,474 supply pins of placement repair buffers on no
net. Both flows now run ``global_connect`` after detailed placement, and the
check then reads::

    supply pins off their net: 0
    check_placed: all macros legal, all supplies connected

Placement of the top
--------------------

The top is 373.68 x 278.64 um with the four partitions on the west edge,
channels of 5.18 um between them, and the SRAM columns in MY, R0, MY, R0, MY.
The floorplan check passes with 0 misses. With the partition's views from its
placed database, core_clk missed setup by 51.5 ps (TNS -2,340 ps, 95
endpoints), all in the line store's arbitration. The worst path,
``u_store.u_line_store.fill[1][2]`` to ``g_bank[9].u_bank.row[5]``, is the
pacing path of DR9, 20 gate stages and 893 ps. The results after the change
to that path are in ``runs/pacing_path.rst``.

Testbench
---------

All eleven runs pass on the RTL at both levels (``signoff run --only
lock,design,bench``), 9.4 s in all. The workload run prints::

    FIGURE line_cycles 3688

The raster run at first failed: a frame start that fell in an active output
line never realigned the links. The link FIFO reset its write pointer at the
flush request, so the SDI side could read stale words before it saw the
flush, and each formatter counted an underrun, which restarted the path once
more and lost the new frame. The write side now keeps its pointer until the
acknowledge, and a formatter takes no word while the flush is up. The run
then measured two alignments for two frame starts and no underrun.

Mutants
-------

The first mutant run could not start, because the workload run failed on the
RTL as Yosys reads it. A differential simulation of each module against its
own Yosys reading found two modules: Yosys read the gap filter's
two-dimensional unpacked slice array as zeros, and the configuration
registers' indexed part-select write wrongly. Both were rewritten (packed
vectors, a compare per register byte), after which the whole top as Yosys
reads it passed all eleven runs. Synthesis reads the RTL the same way, so the
first netlists of the top were wrong until this change.

The mutant check then caught 21 of 30 in the draw over all modules (bar 26)
and 15 of 20 in control logic (bar 14). The survivors are an overflow of lane
1, a constant of the GF log table, a mark bit in lane_merge, the frame_new
logic of the SDI side, one bit of a link FIFO pointer synchronizer, the reset
of the arbiter's rotation, one aligner window bit of lane 2, a slot compare in
the gap filter, the reset value of a FIFO read pointer, bit 5 of a lane's
uncorrectable count, bit 7 of a reader's HD line, the reader's wait at a
normal frame start, path_control's frame_written and status_report's
frame_new_held. The draw over all modules stands in ``signoff/pending``.
Bit 7 of the HD line and the normal frame start cannot be reached by a run of
a few lines, since they need 128 HD lines or 4,320 8K lines.

Not run
-------

Clock trees, routing, GDS, IR drop, scan insertion, gate-level simulation,
coverage, equivalence and the whole sign-off have not been run.
