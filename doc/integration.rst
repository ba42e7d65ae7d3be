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
``second_pass``, whose records are in the run notes (Second pass). The
figures will be replaced by those of the final run, whose package is built
by ``make handoff`` (below).

Outlines
--------

The partition's outline changes after ``second_pass``. Its flow settings now
give it 127.008 x 63.36 um, which is 2,352 sites wide and 11 triples of M6
bands of 30 tracks (1.92 um) high. The figures of this note were measured on
the ``second_pass`` outline of 135.216 x 59.904 um with bands of 26 tracks
(1.664 um).

The top's floorplan is computed from the partition's size, so the die, the
partition origins and every macro east of them move with it. In
``second_pass`` the top was 384.48 x 267.84 um, and the partitions stood at
x = 6.48 um and y = 6.48, 71.376, 136.272 and 201.168 um, orientation R0,
64.896 um apart.

Pins
----

Partition
~~~~~~~~~

========  ======  ===========================================================  ==============================
edge      layer   pins                                                         second_pass position (um)
========  ======  ===========================================================  ==============================
west      M4      ``frl_data[71:0]``                                            y 35.340 to 56.460
south     M5      ``lane_clk``, ``lane_rst_n``, in the west half                x 1.260 and 53.388
east      M4      ``core_clk``, ``core_rst_n``, ``rd_*``, ``lane_up``,           y 0.780 to 58.476
                  ``st_*``, ``lane_id``, ``test_mode``, ``scan_en``,
                  ``scan_in[11:0]``, ``scan_out[11:0]``
inside    M6      ``VDD``, ``VSS``: one strap each in the first two bands of     12 straps each
                  every band triple
========  ======  ===========================================================  ==============================

Test and static pins are on the east edge with the core side, since the top
reaches a stacked partition only from the logic column east of it.

Top
~~~

=====  =====  ===========================================  ==================================
edge   layer  pins                                         second_pass position (um)
=====  =====  ===========================================  ==================================
west   M4     ``frl_data_N``, level with the partition     lane 0 y 41.82 to 62.94, each next
              pin that takes each bit                      lane 64.896 higher
east   M4     ``sdi_data_N``, over the middle 80% of       link 0 y 9.42 to 60.78, link 3
              link N's quarter of the core height          y 207.036 to 258.444
south  M5     ``lane_clk_N`` and ``lane_rst_n_N`` under    x 9.996 to 30.972
              the partitions' west half
south  M5     ``scan_in`` and ``scan_out`` 36 to 83        x 142.38 to 181.5
              (partition chains)
south  M5     ``core_clk``, ``core_rst_n``, ``scan_clk``,  x 188.22 to 196.236
              ``scan_en``, ``test_mode``, in the middle
south  M5     ``scan_in`` and ``scan_out`` 0 to 35         x 203.244 to 343.884
              (the top's chains)
south  M5     ``sdi_clk``, ``sdi_rst_n``, at the east end  x 375.996 and 378.972
top    M9     ``VDD``, ``VSS`` bump landings               30 and 31 pin shapes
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
pin, through a partition for its sinks, from the flat run of ``second_pass``
at SS.

==============  =========  ======  ============================  ==============
pin             period     limit   insertion, second_pass (SS)   skew (limit)
==============  =========  ======  ============================  ==============
``lane_clk_N``  6.0 ns     350 ps  at most 205.5 to 322.0 ps     49.3 ps (80)
``core_clk``    0.8888 ns  595 ps  registers 386.3 to 548.2 ps,  220.1 ps (100)
                                   SRAM pins from 328.0 ps
``sdi_clk``     3.367 ns   350 ps  registers 461.7 to 670.9 ps,  227.1 ps (80)
                                   SRAM pins 443.9 to 523.0 ps
``scan_clk``    10 ns      none    registers 384.0 to 721.5 ps   356.9 ps
==============  =========  ======  ============================  ==============

No port of the block is synchronous to ``core_clk``, so the chip keeps no
arrival at that pin. The tester's timing counts from the mean ``scan_clk``
arrival at our registers, 530.5 ps after the pin at SS in the top's sign-off
of ``second_pass``. The lane clocks and ``sdi_clk`` must arrive with their
PHYs' data as above. The ``core_clk`` skew and the ``sdi_clk`` insertion and
skew are open.

Partition clock pins
~~~~~~~~~~~~~~~~~~~~

Inside the block the top must give each partition's clock pins the arrival
that the partition's constraints assume. The hand-off's clock arrival file
gives the targets and the arrival measured at each copy's pins for every mode
and corner.

- ``core_clk``, func: the partition's core-side budgets count from the mean
  arrival of its own core registers, and the top's from the mean of its own.
  The top therefore brings ``core_clk`` to the pin at its registers' mean less
  the partition's own mean insertion. In ``second_pass`` that is 414.4 ps less
  134.9 ps, or 279.5 ps, at SS, 222.8 ps at TT and 189.7 ps at FF.
- ``lane_clk``, func: the partition's ``frl_data`` hold allows the lane clock
  at its pin up to 230 ps after the lane clock at the top's port, with the
  lane word brought from the top's pins by wire and buffers only.
- Both pins, shift: the partition's shift constraints state ``scan_clk`` at
  445 ps at ``core_clk`` and 450 ps at ``lane_clk`` as source latency, the
  means over the four copies in the top's tree at SS with placement
  parasitics. The routed top of ``second_pass`` reached 393.8 to 395.8 ps and
  242.0 to 333.0 ps at SS. The partition's hold between its two trees is
  closed for the stated difference, and the flat run times the copies as
  built.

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

In ``second_pass`` the chains hold 16,805 flops, the longest chain 217. The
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
reserved band shows as an obstruction of its own. In ``second_pass`` the
partition had 1,320 signal and 624 supply shapes on M6, none in a reserved
band, and the top had no signal shape over a partition on any layer but M7.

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
part                               budget       second_pass
=================================  ===========  ==================================================
inside a partition, from its M6    0.8%         VDD 0.47% (3.28 mV), VSS 0.40% (2.83 mV), both at
pins                                            the skew RAM
top, from the bumps to any cell    2.2%         VDD 2.26% (15.8 mV), VSS 2.60% (18.2 mV), at the
or partition pin                                link FIFOs on the east edge; open
=================================  ===========  ==================================================

======================  ======  ==============
macro                   copies  power for IR
======================  ======  ==============
``fakeram7_256x256``    10      6 mW each
``fakeregfile_32x46``   4       1 mW each
``fakeregfile_128x64``  4       2 mW each
======================  ======  ==============

The power of the ``second_pass`` workload at TT is 166.4 mW for the block,
of which 145.4 mW is in the macros and 8.49 mW in each partition.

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

Every clock is asynchronous to every other. Sign-off's crossing check passed
all 8 items of the partition and all 13 of the top in ``second_pass``. Each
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

Hold buffers stay within their budget at both levels in ``second_pass``:
2,340 in the partition (238.8 um2, 6.60% of standard-cell area, limit 8%) and
4,561 at the top (465.4 um2, 6.85%, limit 10%).

Open items
----------

The partition signs off in ``second_pass``. The top is routed to GDS with no
router violation, and these items are open. Every figure is from
``second_pass`` and will be updated from the final run.

===========================  ==================================================================
item                         figure
===========================  ==================================================================
setup, top, func             -6.3 ps at SS at one endpoint (link reader ``staged_word``)
hold, top, func and shift    -14.4 ps at FF at 40 SRAM write-data pins of the line store
flat timing                  func setup -6.3 ps at SS; func hold -1.7 ps at TT and -17.5 ps at
                             FF (181 top endpoints where lane_merge captures the partitions' read
                             data); shift hold -14.4 ps at FF; the partition copies meet every
                             corner
slew, top                    130 pins over 320 ps at SS (91 at TT, 96 at FF): ``scan_clk`` and
                             ``test_mode`` into the clock muxes (502 ps), SDI tree leaf inputs,
                             repair-buffered nets of 11 to 93 loads
scan port buffers, top       48 ``scan_in`` ports of the partitions' chains meet the partition
                             pins with no buffer
``core_clk`` port skew       47.9 ps against 44.4 ps over the port registers (4 of 25 over)
clock slew                   145.8 ps at TT at one SDI register (limit 60 ps)
``core_clk`` tree            registers 386.3 to 548.2 ps, skew 220.1 ps over all sinks (161.9 ps
                             over registers) against 100 ps
``sdi_clk`` tree             443.9 to 670.9 ps, skew 227.1 ps, against 350 and 80 ps
SRAM clock lead              the lead of each SRAM clock pin over its registers is not measured on
                             the routed top; core tree SRAM pins reach 328.0 to 547.7 ps
static IR drop, top          VDD 2.26% and VSS 2.60% against 2.2%
mutants caught, top          25 of 30 (bar 85%); four survivors argued equivalent, one shows at
                             no pin
===========================  ==================================================================
