Seventh pass
============

Both levels from synthesis with the RTL changes of ``runs/rtl_changes.rst``
(commit 10682d5 and later), the clock changes of the sixth pass (the wide
rule at 96 nm, its stage mended to replace the tree builder's rule, the
``core_rst_n`` bound by the lane clocks), and the top's two ECO rounds to the
end. Times are on each level's fixed thread count (partition 7; top 8,
detailed routing 12).

Partition
---------

``make frl_lane-final frl_lane-views`` on an empty build at commit 10682d5
took 66 min on 7 threads at low priority beside other runs. No input of the
partition's flow changed after that commit, so its databases and views are
this pass's. Detailed routing ended with no violation (42 after the first
pass).

Sign-off of the partition:

=====================  =====  ===================================================
run                    cores  verdict
=====================  =====  ===================================================
``--record``           3      SIGNOFF PASS, 28 checks (record not applicable);
                              23 min beside the top's flow
``--release``          4      SIGNOFF PASS, 29 checks, ``rebuilt`` among them,
                              with this pass's views committed in ``handoff/``
                              (commit 3cf8f50); 18 min beside the top's flow
=====================  =====  ===================================================

Recorded figures against ``third_pass``: setup +129.4 ps (+123.6), hold
+16.4 ps (+17.5), standard-cell area 3,623.4 um2 (3,622.9), wire length
117,264 um (116,268), power 8.52 mW (8.52), 26,142 cells at synthesis
(26,139), ``bench_line_cycles`` 3,744 (3,688; the raster path's rate changed
with the lane_merge mends). The worst hold path at FF is a scan path
(``u_syndrome/syndromes[27]`` to ``u_solver/y1[4]``'s scan input), 1.1 ps
short of ``third_pass``'s worst: the partition was synthesized and placed
again, so its scan stitching and hold repair differ; setup, the worst
functional hold and every other check pass as before.

The scan shift simulation of the final netlist (``make scan-shift-lane``)
returned every chain's pattern (12 chains, 2,429 flops, 538 cycles), and the
four-state reset runs (``make reset-x``) passed at both levels on the RTL.

The views went back to release 1.1's in ``handoff/`` afterwards, since the
top of this pass is not signed off and the package must stay one release's
(Open). ``rebuilt`` therefore fails on main until the release commits them
again.

Top
---

``make bowral_fsc-final`` on the partition above, from an empty top build at
commit 26c08b0 (the top's flow inputs as at commit ac03653 and the RTL of
commit 10682d5):

=====================================  ================================
stage                                  result
=====================================  ================================
synthesis                              43,498 cells, 1.3 min
placement                              9.5 min; the status report's
                                       SDI side (368 registers) moved
                                       from x 135.8 to 350.9 um into the
                                       east strip
clock tree, after repair (flow)        setup +39.7 ps, hold +15.0 ps,
                                       9.6 min; 47 core and 43 SDI nets
                                       on the wide rule
global route, before repair (flow)     setup -99.9 ps on 843 endpoints
                                       (within its 40 ps margin), hold
                                       -36.8 ps, no overflow
global route, after repair (flow)      setup +26.5 ps (342 cells
                                       resized, 18 buffers), hold
                                       +15.0 ps (148 hold buffers),
                                       43.3 min
detailed routing                       0 violations (24,269 after pass
                                       0), 63.1 min, 12 threads
synthesis to GDS                       135 min
=====================================  ================================

Setup before repair at global routing (-99.9 ps) lies between the sixth
pass's two bases (-105.9 and -544.9 ps), and repair ended 23.7 ps above the
second base's. Its worst endpoints were in lane_merge's slots, whose queue
the RTL changes rebuilt.

Clock trees on the routed base database, flat on the own checks' extraction
(``make own-clock-tree`` on the base database):

=============  ====================  ==========  ==========  ==========
clock          registers, SS (ps)    skew SS     skew TT     skew FF
=============  ====================  ==========  ==========  ==========
core_clk       477.8 to 571.3        93.5        88.5        84.4
sdi_clk        412.0 to 545.6        133.7       122.5       115.3
lane_clk_0     up to 274.8           26.9        25.2        25.4
lane_clk_1     up to 288.8           26.9        25.2        25.4
lane_clk_2     up to 310.3           26.9        25.2        25.4
lane_clk_3     up to 350.0           26.9        25.2        25.4
=============  ====================  ==========  ==========  ==========

``core_clk`` meets its limits (insertion 23.7 ps and skew 6.5 ps inside
them). ``lane_clk_3`` reaches its limit of 350 ps to within the rounding and
fails it (the check takes 350.0 ps as over): the trunk is as in the sixth
pass (160.6 ps to the partition's pin against 161.1 ps), and the partition's
own tree, laid out again, reaches its latest register 189.4 ps after its pin
against 180.1 ps in ``third_pass`` (a leaf wire of 56 um to
``u_align/word_valid``), which moves every lane 9.7 ps later.

``sdi_clk`` misses both limits, where the sixth pass's second base met them
(up to 319.0 ps, skew 61.6 ps). The stage table (``make clock-paths`` on the
base database) shows a tree two levels deeper, whose first buffer after the
root stands 102 um from it, and whose stages run 100 to 235 um each. The
cause is the formatter's per-line copy of its configuration and status
(RTL change 2 of ``runs/rtl_changes.rst``): link 0's formatter gained 286
``packet_status`` and 64 ``packet_cfg`` registers, fed from the status
report's SDI side. Global placement puts them beside that side's registers,
which at that point still lie over x 135 to 351 um; the placement stage then
moves the status report's SDI side east (``post_gpl.tcl``), but its pattern
(``SDI_SIDE_CELLS = u_status.u_sdi.*``) does not take the copies, which stay
in the middle of the die. The SDI tree's sinks went from 2,237 to 2,699, and
those of ``u_sdi0`` from 435 over x 298 to 374 um to 785 over x 138 to
374 um. The mend is to move the copies with the status report's SDI side;
it needs a new placement and was not laid out in this pass.

A trial from placement on the same netlist (4 threads, not kept) gave the
move a list of patterns, the status report's SDI side and the formatters'
``packet_cfg`` and ``packet_status`` registers: 835 registers moved into the
east strip. Judged at the clock-tree stage on placement parasitics at SS
(the platform's wire estimate, so later than routed), the SDI registers were
reached at 498.3 to 652.6 ps, against 562.4 to 842.2 ps on this pass's tree
and 371.9 to 456.7 ps on the sixth pass's second base. It helps, but does not
restore the sixth pass's tree: 34 registers of link 0's formatter
(``cycle``, ``line``, ``anc_sum``) still stood west of the strip, to x
201 um, since the byte selection that reads the copies stays where global
placement put it and draws the line counters after it. The copies' fan-out
has to move with them, or be placed east from the start; this was not tried.

ECO rounds
----------

The first round (``make bowral_fsc-eco``, 90 min, 67 of them in detailed
routing of every net from its guides on 12 threads, with the trial above
sharing the machine) timed the base on sign-off's extraction, repaired it
and routed it with no violation left:

=========  ========  ============  ============  ============  ============  ============
mode       corner    setup before  hold before   setup after   hold after    slew misses
=========  ========  ============  ============  ============  ============  ============
func       SS        -36.9 ps      +27.9 ps      +17.5 ps      +29.8 ps      66, then 4
func       TT        +136.5 ps     +5.5 ps       +131.1 ps     +15.9 ps      43, then 0
func       FF        +190.7 ps     -12.1 ps      +184.8 ps     -3.6 ps       49, then 0
shift      SS        +6,296.6 ps   +4.4 ps       +6,286.5 ps   +24.0 ps      66, then 4
shift      TT        +6,407.7 ps   -12.1 ps      +6,407.4 ps   +11.9 ps      43, then 0
shift      FF        +6,447.2 ps   -23.4 ps      +6,448.3 ps   +3.0 ps       49, then 0
=========  ========  ============  ============  ============  ============  ============

Its edits: setup repair on the worst endpoints (33 cells resized), 63 nets
split and 16 drivers sized for slew with no net left over the target before
routing (the mended pin lookup's first full round), 113 hold buffers; 177
cells added, 64 resized, 517 nets routed again.

The second round (``make bowral_fsc-eco2``) started from those figures. It
moved four port registers nearer their clock's mean arrival (46.6 to 53.5 ps
away before), split one net and sized ten drivers for slew, and added five
hold buffers; 7 cells added, 19 resized, 66 nets routed again. Its detailed
routing went from 616 violations after the first pass to 16 after the
second, and then stopped on a pin without an access point (DRT-1231, the
scan enable of ``u_store.g_link[2].u_reader.chroma_red[0][34]``, a register
that the round did not touch). The stage's retry then took the wires off
every net (56,767) to route them all from their guides, which takes about
an hour on this database, so ``eco2`` was not finished in this pass.

``runs/bowral_fsc_seventh_eco.png`` shows the first round's routed database
(routing layers M2 and up), drawn by ``scripts/gds_picture.py``, and
``runs/bowral_fsc_seventh_place.png`` the placed base, one colour per unit,
drawn by ``scripts/placement_boxes.tcl`` and ``scripts/layout_picture.py``
as ``make pictures`` draws them.

Sign-off on the first round's database
--------------------------------------

To see the rest of the top's checks before the second round, the sign-off
configuration ran whole on ``eco`` (a copy of ``signoff/bowral_fsc.toml``
with the database and GDS paths pointed at it, 4 cores, beside the second
round's routing). Its drc, rtl and mutant checks had not finished when this
record was written, so they are not judged here. Three checks failed, on
the items that the second round's edits aim at:

- slack: func hold at FF -3.6 ps at one of 18,743 endpoints
  (``u_store.g_link[0].u_reader.emit_index[2]`` to ``staged_word[40]``).
- electrical: four pins over the 320 ps slew limit at SS, by up to 2.7 ps
  (``test_2_12_115260/A``, ``test_2_24_115320/A``), inputs of repeaters of
  the test-net distribution (``pre_cts.tcl``) on a net of 29 loads that the
  first round's slew repair had split. Which test net it is was not traced.
- clocks: the ``core_clk`` port registers' skew, 53.5 ps against 44.4 ps at
  SS, at 4 of 25 port registers, the four that the second round moves to
  nearer leaf nets (``u_store.g_link[3].u_reader.fifo_word[29]`` and
  others).

Every other check that finished passed (20 of them), among them equiv,
lvs, routing, crossings, structure, bench (20 runs), gatesim, coverage,
power, ir and sdc.

Open
----

- ``eco2`` is not finished, so the top has no final database of this pass,
  and its sign-off, the own checks, the top's scan shift simulation, the
  hand-off package and release 1.2 wait for it. The partition's views in
  ``handoff/`` are release 1.1's again, so the partition's ``rebuilt`` check
  fails on main until the release commits this pass's views.
- ``sdi_clk`` misses its limits on this pass's tree (R21 of the design
  review), and ``lane_clk_3`` reaches exactly its limit.
- The first round left func hold at -3.6 ps at FF and four slew misses at
  SS once routed; the second round's edits aim at them and are not yet
  measured.
