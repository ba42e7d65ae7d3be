Bowral-FSC integration notes
============================

Bowral-FSC converts four HDMI 2.1 FRL lanes into four 12G-SDI links. It
reaches the chip team as two hardened levels: the lane partition ``frl_lane``,
placed four times (``u_lane0`` in the south to ``u_lane3``), and the top
``bowral_fsc``, which holds the four copies, ten line store SRAMs, four link
FIFOs and the SDI formatters. The FRL lanes enter on the west edge, the SDI
links leave on the east edge, and clocks, resets and test are on the south
edge.

Every figure here names the run that made it. The current run is
``third_pass``, whose records are in the run notes (Third pass), and its
databases are final. The top's sign-off report of ``third_pass`` was being
rewritten by a new sign-off run when these notes were updated, so the top's
figures come from the flat run and from sign-off's pending items, and a
figure that only the report gives is marked as not measured. The package of
the final run is built by ``make handoff`` (below).

Outlines
--------

In ``third_pass`` the partition is 127.008 x 63.36 um, which is 2,352 sites
wide and 11 triples of M6 bands of 30 tracks (1.92 um) high.

The top's floorplan is computed from the partition's size, so the die, the
partition origins and every macro east of them move with it. In
``third_pass`` the top is 378.0 x 285.12 um, and the partitions stand at
x = 6.48 um and y = 6.48, 75.6, 144.72 and 213.84 um, orientation R0,
69.12 um apart. The channels between the partitions are 5.76 um wide, and
the logic column between the partitions and the line store is 9.504 um
wide.

Pins
----

Partition
~~~~~~~~~

========  ======  ===========================================================  ==============================
edge      layer   pins                                                         third_pass position (um)
========  ======  ===========================================================  ==============================
west      M4      ``frl_data[71:0]``                                            y 36.588 to 60.684
south     M5      ``lane_clk``, ``lane_rst_n``, in the west half                x 2.028 and 46.668
east      M4      ``core_clk``, ``core_rst_n``, ``rd_*``, ``lane_up``,           y 0.780 to 62.508
                  ``st_*``, ``lane_id``, ``test_mode``, ``scan_en``,
                  ``scan_in[11:0]``, ``scan_out[11:0]``
inside    M6      ``VDD``, ``VSS``: one strap each in the first two bands of     11 straps each
                  every band triple
========  ======  ===========================================================  ==============================

Test and static pins are on the east edge with the core side, since the top
reaches a stacked partition only from the logic column east of it.

Top
~~~

=====  =====  ===========================================  ==================================
edge   layer  pins                                         third_pass position (um)
=====  =====  ===========================================  ==================================
west   M4     ``frl_data_N``, level with the partition     lane 0 y 43.068 to 67.164, each
              pin that takes each bit                      next lane 69.12 higher
east   M4     ``sdi_data_N``, over the middle 80% of       link 0 y 9.9 to 64.62, link 3
              link N's quarter of the core height          y 220.476 to 275.244
south  M5     ``lane_clk_N`` and ``lane_rst_n_N`` under    x 9.996 to 30.972
              the partitions' west half
south  M5     ``scan_in`` and ``scan_out`` 36 to 83        x 134.172 to 173.292
              (partition chains)
south  M5     ``core_clk``, ``core_rst_n``, ``scan_clk``,  x 185.004 to 193.02
              ``scan_en``, ``test_mode``, in the middle
south  M5     ``scan_in`` and ``scan_out`` 0 to 35         x 199.98 to 335.676
              (the top's chains)
south  M5     ``sdi_clk``, ``sdi_rst_n``, at the east end  x 369.516 and 372.492
top    M9     ``VDD``, ``VSS`` bump landings               30 pin shapes each
=====  =====  ===========================================  ==================================

Clocks and PHY timing
---------------------

Both PHY interfaces are timed at the block's pins, not at its registers.

- FRL: each CDR clock arrives with its lane's data, and data is valid 0.2 to
  2.4 ns after the rising edge of ``lane_clk_N`` at our pin. The lane clock
  must reach our pin with its data, with no other delay between them.
- SDI: the SDI PHYs must take ``sdi_clk`` from the same PLL output at the same
  time as our ``sdi_clk`` pin. Each ``sdi_data_N`` bit is stable from 1.5 ns
  before to 0.15 ns after the rising edge at our pin. A PHY clock that is not
  aligned with our pin eats into these numbers one for one.
- ``core_clk`` comes from the chip PLL at 1.125 GHz. It is asynchronous to
  every lane clock and to ``sdi_clk``. ``sdi_clk`` must be frequency-locked to
  the source video, which the SDI PLL does outside the block. The link FIFOs
  absorb phase only.

The insertion below runs from our clock pin to each register or macro clock
pin, through a partition for its sinks, from the flat run of ``third_pass``
at SS. The insertion of each lane clock is its latest register, which lies in
its partition, and the four lanes span the range given.

==============  =========  ======  ============================  ==============
pin             period     limit   insertion, third_pass (SS)    skew (limit)
==============  =========  ======  ============================  ==============
``lane_clk_N``  6.0 ns     350 ps  at most 291.4 to 472.1 ps     23.4 ps (80)
``core_clk``    0.8888 ns  595 ps  registers 501.8 to 610.0 ps,  108.2 ps (100)
                                   SRAM pins 471.8 to 599.3 ps
``sdi_clk``     3.367 ns   350 ps  registers 513.0 to 626.5 ps,  113.5 ps (80)
                                   SRAM pins 505.7 to 637.2 ps
``scan_clk``    10 ns      none    registers 443.2 to 774.5 ps   331.3 ps
==============  =========  ======  ============================  ==============

No port of the block is synchronous to ``core_clk``, so the chip keeps no
arrival at that pin. The tester's timing counts from the mean ``scan_clk``
arrival at our registers, which the top's sign-off report gives. That figure
is not measured for ``third_pass``. The
flat run of ``third_pass`` puts the mean over all 16,998 ``scan_clk`` sinks,
the 26 memory clock pins among them, at 617.6 ps after the pin at SS. The lane
clocks and ``sdi_clk`` must arrive with their PHYs' data as above. In
``third_pass`` the ``core_clk`` insertion and skew, the ``sdi_clk`` insertion
and skew and the insertion of ``lane_clk_1`` to ``lane_clk_3`` are open.

Partition clock pins
~~~~~~~~~~~~~~~~~~~~

Inside the block the top must give each partition's clock pins the arrival
that the partition's constraints assume. The hand-off's clock arrival file
gives the targets and the arrival measured at each copy's pins for every mode
and corner.

- ``core_clk``, func: the partition's core-side budgets count from the mean
  arrival of its own core registers, and the top's from the mean of its own.
  The top therefore brings ``core_clk`` to the pin at its registers' mean less
  the partition's own mean insertion. In ``third_pass`` the partition's core
  tree reaches its registers 129 ps after its pin on average at SS. The mean
  of the top's own registers is not among the figures of ``third_pass``, so
  the target is not stated here. The flat run of ``third_pass`` measures
  ``core_clk`` at the four copies' pins 375.8 to 387.6 ps after the top's pin
  at SS, 277.3 to 288.8 ps at TT and 223.0 to 234.4 ps at FF.
- ``lane_clk``, func: the partition's ``frl_data`` hold allows the lane clock
  at its pin up to 230 ps after the lane clock at the top's port, with the
  lane word brought from the top's pins by wire and buffers only. The flat run
  of ``third_pass`` measures the lane clock at the four copies' pins 98.0 to
  246.0 ps after the port at SS, 64.9 to 174.3 ps at TT and 46.8 to 140.5 ps
  at FF. At SS ``u_lane2`` is 16 ps over the allowance, and the flat run,
  which times the copies as built, meets hold at that corner.
- Both pins, shift: the partition's shift constraints state ``scan_clk`` at
  445 ps at ``core_clk`` and 450 ps at ``lane_clk`` as source latency, the
  means over the four copies in the top's tree at SS with placement
  parasitics. The routed top of ``third_pass`` reaches 475.7 to 487.5 ps at
  ``core_clk`` and 273.2 to 434.9 ps at ``lane_clk`` at SS. The partition's
  hold between its two trees is closed for the stated difference, and the
  flat run times the copies as built.

Resets
------

Each reset is active low and may be asserted and released at any time, in any
order, asynchronously to every clock. Every clock must run while its reset is
low. All six may be asserted together.

================  ===========  ==========================================================
reset             minimum low  reaches
================  ===========  ==========================================================
``lane_rst_n_N``  21 ns        lane N, raw to its partition, which synchronizes it into
                               both of its clocks
``core_rst_n``    21 ns        every core register and both sides of every crossing that
                               the core clock takes part in
``sdi_rst_n``     13 ns        the formatters and the SDI side of the link FIFOs
================  ===========  ==========================================================

Each minimum is three cycles of the slowest clock that the reset reaches and
three of the core clock, rounded up. After ``core_rst_n`` or ``sdi_rst_n`` the
output links send a blanking raster until the next frame start of the source,
and the picture resumes with that frame. While the chains shift, the tester
holds every reset released.

Configuration and status
------------------------

There is no register bus. The source writes the configuration registers in
vendor-specific packets of the video stream, and they take effect at the next
frame start. Link 1 (``sdi_data_0``) carries a status ancillary packet once a
frame, on the line that ``STATUS_LINE`` selects. Both are described in the
interface notes (Bowral-FSC interface, Configuration registers and Status
packet).

Test
----

``test_mode`` and ``scan_en`` are 0 in functional operation, where the tester
is detached and ``scan_clk`` and every ``scan_in`` are held low. With
``test_mode`` at 1, a clock mux at the top passes ``scan_clk`` to all six
clock trees and to both pins of every two-clock macro, and the SRAM enables
are held off. ``scan_en`` at 1 makes every scan flop take its scan input.
While the chains shift the functional clocks are stopped, the resets are
released and ``frl_data`` is held low.

The block has 84 chains, each on its own ``scan_in`` and ``scan_out`` pair,
and each chain stays inside one clock tree. Scan outputs invert, since the
ASAP7 scan flop has only an inverted output. The chains were stitched after
placement, and their order is in the hand-off's chain maps.

==========  ===============================  ==========  ===========
chains      tree                             flops each  level
==========  ===============================  ==========  ===========
0 to 24     ``core_clk``                     196 or 197  top
25 to 35    ``sdi_clk``                      198 or 199  top
36 + 12N    the first three on ``core_clk``  160 or 161  ``u_laneN``
to 47 +     of copy N, the other nine on     and 216 or
12N         its ``lane_clk_N``               217
==========  ===============================  ==========  ===========

In ``third_pass`` the chains hold 16,805 flops, the longest chain 217. The
synchronizer first stages stay off the chains (67 at the top, 25 in each
partition). The tester times the chains against the mean ``scan_clk`` arrival
at our registers: ``scan_in`` may change from 0.5 to 3.0 ns after the edge,
and ``scan_out`` and ``sdi_data`` are strobed with 3.0 ns of output delay.
Only the shift is constrained; a capture cycle is not timed as a mode of its
own.

Routing over the block
----------------------

The top routes signals on M2 to M7, and over a partition only on M7. M8 and
M9 carry the block's power mesh. The chip may route on M8 and above over the
whole block, except where that mesh lies.

Over each partition a third of the M6 tracks is kept free for the chip's PHY
sideband and test spine. The partition's height is cut into bands of 30 M6
tracks (1.92 um), and of every three bands the third is reserved. The
partition routes no signal there, and neither the top nor the supply straps
use them. In the partition's coordinates, with M6 tracks at y = 0.016 um +
0.064 um x k, the 11 reserved bands of the new outline are:

=====  ===================  ============
band   y (um)               tracks k
=====  ===================  ============
2      3.84 to 5.76         60 to 89
5      9.60 to 11.52        150 to 179
8      15.36 to 17.28       240 to 269
11     21.12 to 23.04       330 to 359
14     26.88 to 28.80       420 to 449
17     32.64 to 34.56       510 to 539
20     38.40 to 40.32       600 to 629
23     44.16 to 46.08       690 to 719
26     49.92 to 51.84       780 to 809
29     55.68 to 57.60       870 to 899
32     61.44 to 63.36       960 to 989
=====  ===================  ============

The partition's LEF abstract draws its M6 obstruction band by band, so a
reserved band shows as an obstruction of its own. In ``third_pass`` the
partition has 1,525 signal and 550 supply shapes on M6, none in a reserved
band. The top has no signal shape over a partition on any layer but M7, apart
from its 912 landings on the partitions' pins.

Supplies and IR drop
--------------------

The block has one supply domain, ``VDD`` and ``VSS`` at 0.7 V. The partitions
take their supply at their M6 straps, where the top's M7 straps land. The top
carries M5 and M6 straps, M7 straps at 10.8 um, and an M8 and M9 mesh of
1.6 um straps at 12.5 um, fed from flip-chip bumps on M9: each rail has a
bump every 50 um, the two rails offset by half a pitch.

The static drop limit of 3% is split as below. Sign-off adds each memory's
power from the level's limits, in the second table.

=================================  ===========  ==================================================
part                               budget       third_pass
=================================  ===========  ==================================================
inside a partition, from its M6    0.8%         not measured, since the records of
pins                                            ``third_pass`` give no drop figure (the
                                                partition signs off)
top, from the bumps to any cell    2.2%         not measured, since only the top's sign-off
or partition pin                                report gives it (the drop is no longer an
                                                open item)
=================================  ===========  ==================================================

======================  ======  ==============
macro                   copies  power for IR
======================  ======  ==============
``fakeram7_256x256``    10      6 mW each
``fakeregfile_32x46``   4       1 mW each
``fakeregfile_128x64``  4       2 mW each
======================  ======  ==============

The power of the ``third_pass`` workload at TT is 8.52 mW in each partition,
from the partition's sign-off. The power of the whole block and of its macros
is not measured for ``third_pass``, since only the top's sign-off report gives
it.

Memories
--------

All 18 memories have a typical timing view only (218 ps clock to output,
50 ps setup and hold). Every level times them at SS, TT and FF with that one
view, and a wider derate on their own delays covers the missing corners: 0.90
early and 1.10 late, against 0.95 and 1.05 on every other cell and net. Every
figure that rests on a memory is therefore an estimate. The memories are
empty cells in the GDS. The top's GDS holds the partition's layout in all
four copies, cell for cell.

Crossings
---------

Every clock is asynchronous to every other. In ``third_pass`` the partition's
whole sign-off passed, its crossing check with it, but the records give no
count of its items. The top's crossing check of ``third_pass`` is not
measured, since only the top's sign-off report gives it, and it is not among
the open items. Each
synchronizer input is bounded to one core period (880 ps) and has no hold
relation.

==========  ============  ======================================================================
level       scheme        crossing
==========  ============  ======================================================================
partition   synchronizer  Gray read, write and queue pointers, the overflow toggle and the
                          lane-ready level, each through two flops
partition   reset         raw ``lane_rst_n`` from the pin, synchronized into each clock
partition   reset         core reset, synchronized into the lane clock
partition   qualified     correction queue entries, held from their write and used only once the
                          synchronized queue pointer shows them released
partition   qualified     flag words, held from their write and read only once the synchronized
                          write pointer covers them
partition   static        ``lane_id``, tied at the top
top         synchronizer  status request and acknowledge, frame, realign and underrun toggles and
                          the FIFO flush handshake, each through two flops
top         synchronizer  link FIFO write pointer, Gray coded, into ``sdi_clk``, cleared by the
                          synchronized flush request
top         synchronizer  link FIFO read pointer, Gray coded, into ``core_clk``, cleared by the
                          synchronized flush acknowledge
top         reset         raw ``sdi_rst_n`` and ``core_rst_n`` from the pins
top         reset         each side's synchronized reset, synchronized again into the other clock
top         synchronizer  core reset level, told to the SDI side through two flops
top         other         the partitions synchronize the core reset into their lane clock, behind
                          their ``core_rst_n`` pin
top         qualified     status and configuration snapshots, held from the request until the
                          acknowledge and sampled behind the synchronized request
top         qualified     frame-start flag, held until the synchronized frame toggle samples it
==========  ============  ======================================================================

The hand-off package
--------------------

``make handoff HANDOFF_RUN=name`` builds the package in ``build/handoff``
from each level's final database, its sign-off run under ``build/signoff``
and the flat run of the own checks. The text views go to
``build/handoff/handoff``, which is committed as ``handoff/``, and the
layouts, netlists, parasitics and databases to ``build/handoff/layout``. The
manifest names every file with what it is, the run that made it and its
SHA-256 checksum.

=========================================  =====================================================
file                                       content
=========================================  =====================================================
``layout/LEVEL.gds``                       layout; the top's with the partition merged in
``layout/LEVEL.v``                         final netlist, scan flops stitched
``layout/LEVEL.odb``                       final database
``layout/LEVEL.CORNER.spef``               parasitics for SS, TT and FF
``handoff/frl_lane.lef``                   partition abstract
``handoff/frl_lane.CORNER.lib``            partition timing views for SS, TT and FF
``handoff/LEVEL.MODE.sdc``                 constraints for func and shift as sign-off reads
                                           them, with the reason of every exception
``handoff/frl_lane.clock_arrival.txt``     arrival at the partition's clock pins
``handoff/LEVEL.scan_chains.csv``          chain map: ports, tree, length, flops in order
``handoff/hold/SOURCE.MODE.CORNER.rpt``    hold of each level's sign-off and of the flat run:
                                           slack histogram, hold buffers, worst paths
``handoff/manifest.csv``                   every file, what it is, its run and checksum
=========================================  =====================================================

The platform ships one set of extraction rules, so the three SPEF corners
hold the same parasitics, as in sign-off; corner timing comes from the
Liberty. The constraints need nothing from our tools: each file names the
registers that sign-off took for its port budgets at each corner, selected by
``handoff_corner`` (SS unless set).

Hold buffers stay within their budget at both levels in ``third_pass``. The
partition has 2,354 (240.2 um2, 6.63% of standard-cell area, limit 8%) and the
top 4,206 (429.3 um2, 6.31%, limit 10%).

Open items
----------

The partition signs off in ``third_pass``. The top is routed to GDS with no
router violation, and these items are open. Every figure is from
``third_pass`` except where a row names another run.

===========================  ==================================================================
item                         figure
===========================  ==================================================================
setup, top, func             -96.6 ps at SS at 13 endpoints, from the line store bank read owner
                             to the link readers' chroma registers, whose launch branch reaches
                             the line store 106 ps after the capture once routed (the flow's
                             repair had met it at global routing). An ECO stage has been run
                             and is not signed off.
hold, top, func              -2.6 ps at FF at 3 endpoints, all SDI formatter scan inputs
                             (``u_sdi0`` from ``u_sdi1``)
hold, top, shift             -2.6 ps at FF at 2 endpoints, the same SDI formatter scan inputs
output hold, top, shift      -12.6 ps at TT at 2 of 244 ports and -27.8 ps at FF at 7 of 244,
                             where ``u_lane0``'s chain outputs reach their top ports too early
                             for the 0 ns hold budget
slew, top                    pins over 320 ps in func and shift, 51 at SS (worst 439 ps), 7 at
                             TT (320.5 ps) and 26 at FF (333.9 ps), on nets that the flow's
                             repair left at the limit once routed
``core_clk`` tree            registers 501.8 to 610.0 ps, skew 108.2 ps, against 595 and 100 ps
                             (flat at SS)
``sdi_clk`` tree             registers 513.0 to 626.5 ps, skew 113.5 ps, against 350 and 80 ps
                             (flat at SS)
lane clock trees             ``lane_clk_1`` to ``lane_clk_3`` reach 441.7, 472.1 and 379.7 ps
                             against 350 ps (``lane_clk_0`` 291.4 ps, flat at SS), since each
                             lane mux drives its partition's ``lane_clk`` pin over an
                             unbuffered wire up the partition column
SRAM clock lead              line store and link FIFO write pins lead their drivers by -38.9 to
                             57.2 ps (banks 4, 6 and 8 late by 16 to 39 ps), link FIFO read
                             pins by -22.9 to 64.5 ps, and in the partitions the skew RAM's
                             write clock by 72 ps and its read clock by 33.6 ps (flat at SS).
                             The SRAM hold passes at every corner without the lead.
flat timing                  func setup -96.6 ps at SS (13 top endpoints, as at sign-off), func
                             hold +11.9, +4.6 and -2.6 ps at SS, TT and FF (the SDI formatter
                             scan inputs), shift hold -2.6 ps at FF. View and flat slack agree
                             within 4.2 ps on the boundary paths (run ``view_agreement``).
===========================  ==================================================================
