Bowral-FSC integration notes
============================

Bowral-FSC converts four HDMI 2.1 FRL lanes into four 12G-SDI links. It
reaches the chip team as two hardened levels: the lane partition ``frl_lane``,
placed four times (``u_lane0`` in the south to ``u_lane3``), and the top
``bowral_fsc``, which holds the four copies, ten line store SRAMs, four link
FIFOs and the SDI formatters. The FRL lanes enter on the west edge, the SDI
links leave on the east edge, and clocks, resets and test are on the south
edge.

Every figure here names the run that made it. Release 1.4 is the partition
of run ``seventh_pass`` and the top of run ``eleventh_pass``, whose records
are in the run notes (Seventh pass, Tenth pass, Eleventh pass). In
``eleventh_pass`` the top was laid out from synthesis against the partition
of ``seventh_pass``, with the clock trees redesigned since release 1.1
(Design review, R14 to R23) and the flow of ``tenth_pass``, whose stages it
repeats figure for figure, but with no supply via whose cuts stand outside
its metal; it then went through three scripted ECO rounds. The
first gives the database ``eco``. It splits 37 nets and sizes up 10 drivers
for slew and adds 176 hold buffers. The second gives ``eco2``. It moves eight port registers of the core tree to leaf nets nearer the
tree's mean arrival, splits one net and sizes up eight drivers for slew, and
adds seven hold buffers. The third gives ``eco3``, the final one. It puts a
BUFx4 beside each of the 105 partition outputs whose top net loaded them
with more than 10 fF, the load for which the partition's views are written,
and routes the buffers' long nets a track away from the wide clock wires.
The top's sign-off, the own checks and the flat run read ``eco3`` with the
partition of ``seventh_pass``. The hand-off
package is built by ``make handoff`` (below).

Outlines
--------

In ``seventh_pass`` the partition is 127.008 x 63.36 um, which is 2,352 sites
wide and 11 triples of M6 bands of 30 tracks (1.92 um) high.

The top's floorplan is computed from the partition's size, so the die, the
partition origins and every macro east of them move with it. In
``eleventh_pass`` the top is 378.0 x 285.12 um, and the partitions stand at
x = 6.48 um and y = 6.48, 75.6, 144.72 and 213.84 um, orientation R0,
69.12 um apart. The channels between the partitions are 5.76 um wide, and
the logic column between the partitions and the line store is 9.504 um
wide.

Pins
----

Partition
~~~~~~~~~

========  ======  ===========================================================  ==============================
edge      layer   pins                                                         seventh_pass position (um)
========  ======  ===========================================================  ==============================
west      M4      ``frl_data[71:0]``                                            y 36.684 to 60.684
south     M5      ``lane_clk``, ``lane_rst_n``, in the west half                x 1.356 and 45.612
east      M4      ``core_clk``, ``core_rst_n``, ``rd_*``, ``lane_up``,           y 0.780 to 62.508
                  ``st_*``, ``lane_id``, ``test_mode``, ``scan_en``,
                  ``scan_in[11:0]``, ``scan_out[11:0]``
inside    M6      ``VDD``, ``VSS``: one strap each in the first two bands of     11 straps each
                  every band triple
========  ======  ===========================================================  ==============================

Test and static pins are on the east edge with the core side, since the top
reaches a stacked partition only from the logic column east of it.

The partition's timing views are written with 10 fF on every output (its
SDC's ``set_load``). An output that drives a longer net at the top is timed
in the views through its output buffer's table, which on a 130 um wire read
about 10 ps less delay than flat timing. In ``eco3`` every output whose top
net loaded it with more than 10 fF, 105 of them, has a BUFx4 beside its pin
(at most 2.5 um away) that drives the net. Where the partition is placed
anew, its outputs want the same.

Top
~~~

=====  =====  ===========================================  ==================================
edge   layer  pins                                         eleventh_pass position (um)
=====  =====  ===========================================  ==================================
west   M4     ``frl_data_N``, level with the partition     lane 0 y 43.164 to 67.164, each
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
pin, through a partition for its sinks, from the flat run of ``eleventh_pass``
at SS. The insertion of each lane clock is its latest register, which lies in
its partition, and the four lanes span the range given.

==============  =========  ======  ============================  ==============
pin             period     limit   insertion, SS                 skew (limit)
==============  =========  ======  ============================  ==============
``lane_clk_N``  6.0 ns     350 ps  at most 265.8 to 347.8 ps     26.9 ps (80)
``core_clk``    0.8888 ns  595 ps  registers 415.2 to 516.1 ps,  100.8 ps (100)
                                   SRAM pins 392.9 to 504.4 ps
``sdi_clk``     3.367 ns   350 ps  registers 283.7 to 309.8 ps,  26.0 ps (80)
                                   SRAM pins 200.6 to 257.0 ps
``scan_clk``    10 ns      none    registers 425.2 to 614.2 ps   188.9 ps
==============  =========  ======  ============================  ==============

No port of the block is synchronous to ``core_clk``, so the chip keeps no
arrival at that pin. The tester's timing counts from the mean ``scan_clk``
arrival at our registers, which the top's sign-off of ``eleventh_pass`` gives as
480.4 ps after the pin at SS, 362.7 ps at TT and 297.1 ps at FF. The registers
at the ports lie within 84.8 ps of that mean at SS (limit 500 ps). The flat
run of ``eleventh_pass`` puts the mean over all 17,760 ``scan_clk`` sinks, the
26 memory clock pins among them, at 504.5 ps after the pin at SS. The lane
clocks and ``sdi_clk`` must arrive with their PHYs' data as above. In
``eleventh_pass`` the ``core_clk`` skew at SS is open (Open items).

Partition clock pins
~~~~~~~~~~~~~~~~~~~~

Inside the block the top must give each partition's clock pins the arrival
that the partition's constraints assume. The hand-off's clock arrival file
gives the targets and the arrival measured at each copy's pins for every mode
and corner.

- ``core_clk``, func: the partition's core-side budgets count from the mean
  arrival of its own core registers, and the top's from the mean of its own.
  The top therefore brings ``core_clk`` to the pin at its registers' mean less
  the partition's own mean insertion. At SS the partition's sign-off of
  ``seventh_pass`` puts its mean core insertion at 135.3 ps after its pin,
  and the top's sign-off of ``eleventh_pass`` puts the mean of the top's own
  core registers at 426.8 ps after the top's pin. The hand-off's clock
  arrival file gives the target from the two. The flat run of ``eleventh_pass`` measures
  ``core_clk`` at the four copies' pins 299.9 to 311.0 ps after the top's pin
  at SS, 230.0 to 241.1 ps at TT and 190.5 to 201.5 ps at FF.
- ``lane_clk``, func: the partition's ``frl_data`` hold allows the lane clock
  at its pin up to 230 ps after the lane clock at the top's port, with the
  lane word brought from the top's pins by wire and buffers only. In
  ``eleventh_pass`` each lane clock reaches its partition's pin over a trunk
  built in the clock-tree stage, a column above the pin on the wide rule on
  M6 and M7. It starts at a BUFx12f beside the mux and ends at another 3 um
  before the pin, and the trunk of ``u_lane3`` has one more in a channel.
  The flat run of ``eleventh_pass`` measures the lane clock at the pins of
  ``u_lane0`` to ``u_lane3`` 86.4, 102.1, 130.5 and 167.6 ps after the port
  at SS, 62.9 to 131.8 ps at TT and 49.8 to 111.5 ps at FF, every copy and
  corner within the allowance.
- Both pins, shift: the partition's shift constraints state ``scan_clk`` at
  445 ps at ``core_clk`` and 450 ps at ``lane_clk`` as source latency, the
  means over the four copies in the top's tree at SS with placement
  parasitics. The routed top of ``eleventh_pass`` reaches 398.0 to 409.1 ps at
  ``core_clk`` and 290.3 to 374.4 ps at ``lane_clk`` at SS. The partition's
  hold between its two trees is closed for the stated difference, and the
  flat run, which times the copies as built, meets shift hold at every corner
  (+5.1 ps at FF).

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
clock trees and to both pins of every two-clock macro. Each memory's wrapper
gates its enables with ``test_mode``, so the release 1.3 netlists hold every
SRAM enable at 0 while ``test_mode`` is 1. ``scan_en`` at 1 makes every
scan flop take its scan input. While the chains shift the functional clocks
are stopped, the resets are released and ``frl_data`` is held low.

The block has 84 chains, each on its own ``scan_in`` and ``scan_out`` pair,
and each chain stays inside one clock tree. Scan outputs invert, since the
ASAP7 scan flop has only an inverted output. The chains were stitched after
placement, and their order is in the hand-off's chain maps.

==========  ===============================  ==========  ===========
chains      tree                             flops each  level
==========  ===============================  ==========  ===========
0 to 24     ``core_clk``                     207 or 208  top
25 to 35    ``sdi_clk``                      241 or 242  top
36 + 12N    the first three on ``core_clk``  160 or 161  ``u_laneN``
to 47 +     of copy N, the other nine on     and 216 or
12N         its ``lane_clk_N``               217
==========  ===============================  ==========  ===========

In ``eleventh_pass`` the chains hold 17,567 flops, the longest chain 242. The
synchronizer first stages stay off the chains (67 at the top, 25 in each
partition). The scan shift simulation of the netlists of ``eleventh_pass`` and
``seventh_pass`` passes, with 563 cycles shifted through the 84 chains, and
holds the 36 enable pins of the 18 SRAMs at 0 on all 1,125 ``scan_clk``
edges. The tester times the chains against the mean ``scan_clk`` arrival at
our registers: ``scan_in`` may change from 0.5 to 3.0 ns after the edge, and
``scan_out`` and ``sdi_data`` are strobed with 3.0 ns of output delay. Only
the shift is constrained; a capture cycle is not timed as a mode of its own.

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
0.064 um x k, the 11 reserved bands are:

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
reserved band shows as an obstruction of its own. In ``seventh_pass`` the
partition has 1,531 signal and 550 supply shapes on M6, none in a reserved
band. In ``eleventh_pass`` the top has no signal shape over a partition on any
layer but M7, apart from its 912 landings on the partitions' pins.

Supplies and IR drop
--------------------

The block has one supply domain, ``VDD`` and ``VSS`` at 0.7 V. The partitions
take their supply at their M6 straps, where the top's M7 straps land. The top
carries M5 and M6 straps, M7 straps at 10.8 um, and an M8 and M9 mesh of
1.6 um straps at 12.5 um, fed from flip-chip bumps on M9: each rail has a
bump every 50 um, the two rails offset by half a pitch.

The static drop limit of 3% is split as below. Sign-off adds each memory's
power from the level's limits, in the second table.

================================================  ======  =================================================
part                                              budget  static drop at sign-off
================================================  ======  =================================================
inside a partition, from its M6 pins              0.8%    0.48% (3.35 mV at the skew RAM), ``seventh_pass``
top, from the bumps to any cell or partition pin  2.2%    1.41% on ``VSS`` (9.87 mV) and 1.37% on
                                                          ``VDD`` (9.60 mV), ``eleventh_pass`` on ``eco2``
================================================  ======  =================================================

======================  ======  ==============
macro                   copies  power for IR
======================  ======  ==============
``fakeram7_256x256``    10      6 mW each
``fakeregfile_32x46``   4       1 mW each
``fakeregfile_128x64``  4       2 mW each
======================  ======  ==============

Both levels take the drop statically, with ideal supplies at their pins.
The power of the workload at TT is 8.52 mW in each partition, from the
partition's sign-off of ``seventh_pass``. The top's sign-off of ``eleventh_pass``
puts the whole block at 167.7 mW on the same workload at TT. Of that,
145.5 mW is in the macros, which are the four partitions at 8.52 mW each and
the memories, whose power is an estimate.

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

Every clock is asynchronous to every other. The partition's crossing check
passed in ``seventh_pass`` over 1,427 crossings, and the top's in
``eleventh_pass`` over 422, with none lacking an entry at either level. Each
synchronizer input is bounded to one core period (880 ps) and has no hold
relation. At the partitions' ``core_rst_n`` pins the top's constraints bound
only the capture by the lane clocks, since the same pins reset core-clock
registers inside the partitions, and those paths are timed for setup and
hold like any other. On ``eco3`` of ``eleventh_pass`` the bound ends only at
the four ``core_rst_n`` pins, and their core-clock setup and hold are met at
every corner (at least 378.9 ps of setup at SS and 69.4 ps of hold at FF,
``make own-reset-bound``).

==========  ============  =======================================================================
level       scheme        crossing
==========  ============  =======================================================================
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
==========  ============  =======================================================================

The hand-off package
--------------------

``make handoff HANDOFF_RUN=name`` builds the package in ``build/handoff``
from each level's final database, its sign-off run under ``build/signoff``
and the flat run of the own checks. The text views go to
``build/handoff/handoff``, which is committed as ``handoff/``, and the
layouts, netlists, parasitics and databases to ``build/handoff/layout``. The
manifest names every file with what it is, the run that made it and its
SHA-256 checksum. The package of release 1.3 is built with
``HANDOFF_RUN=eleventh_pass`` and ``HANDOFF_LANE_RUN=seventh_pass``, which
name the runs of its top and partition files.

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

Hold buffers stay within their budget at both levels. The partition has
2,365 in ``seventh_pass`` (241.4 um2, 6.66% of standard-cell area, limit 8%)
and the top 4,681 in ``eleventh_pass`` (477.7 um2, 6.47% on ``eco3``, limit 10%).

Open items
----------

Both levels pass sign-off. The partition gives SIGNOFF PASS in
``seventh_pass`` with 30 checks in its release run. The top gives SIGNOFF
PASS in ``eleventh_pass`` on ``eco3`` with 30 checks in its release run.
Its timing there is setup +30.0 ps (SS), hold +4.7 ps
(FF), output hold +17.7 ps (FF, shift, read on ``eco2``), with no pin over the slew or
capacitance limit and no router violation.

The design is not signed off as a whole, since the project's own checks on the
final databases still miss the items below. Every figure is from the own
checks of ``eleventh_pass`` on ``eco3``.

===================  ==========================================================================
item                 figure
===================  ==========================================================================
``core_clk`` tree    registers 415.2 to 515.5 ps and skew 100.3 ps at SS, against 595 and
                     100 ps. The latest register is ``u_front.u_gap.queue[0][11]``. The skew
                     is 93.5 ps at TT and 94.2 ps at FF, within the limit.
short-edge spacing   the design rule manual's M1 to M3 S.2 to S.5 (25 to 31 nm between edges
                     of 36 nm or less and their neighbours), which the deck that sign-off
                     runs cannot report, measured over the whole GDS: 4,741 M1.S.2, 1,996
                     M1.S.4, 1,010 M1.S.5 and 822 M3.S.2 gaps in the partition of
                     ``seventh_pass``, and 25,236, 13,259, 6,303 and 5,977 in the top's GDS
                     with its four partitions, down to 18 nm, nearly all at via pads. None on
                     M2, M8 or M9.
===================  ==========================================================================

The ``sdi_clk`` and lane clock trees, which release 1.1 missed, meet their
limits at every corner in ``eleventh_pass`` (``sdi_clk`` registers up to
309.8 ps and ``lane_clk_3`` up to 347.8 ps at SS, against 350 ps).

The flat run of ``eleventh_pass`` times both netlists, each with its own
extraction, on ``eco3`` and the partition of ``seventh_pass``, and meets
setup and hold in both modes at every corner:

============  ===========  ===========  ===========
mode          SS           TT           FF
============  ===========  ===========  ===========
func setup    +30.0 ps     +157.0 ps    +206.0 ps
func hold     +29.0 ps     +17.2 ps     +4.7 ps
shift setup   +6,152.4 ps  +6,289.0 ps  +6,355.2 ps
shift hold    +29.0 ps     +17.2 ps     +5.1 ps
============  ===========  ===========  ===========

View and flat slack on the boundary paths agreed within 4.2 ps in run
``view_agreement``. On ``eco2`` of ``eleventh_pass`` the paths out of the
partitions differed by up to 9.0 ps, on status outputs that drove long
nets; on ``eco3``, with those outputs buffered (Pins), every boundary path
agrees within 2.6 ps at SS, TT and FF (``make own-view-agreement``).

The SRAM clock lead is reported and has no limit. At SS the line store's
clock pins lead the registers that drive them by -28.0 to 68.0 ps, the link
FIFOs' write pins by -23.4 to 43.7 ps and their read pins by 38.8 to
93.4 ps. In the partitions the skew RAM's write clock leads by 75.0 ps and
its read clock by 31.3 ps. Every SRAM input meets hold at every corner
without the planned 60 ps lead: the flat run's hold over every endpoint is
+4.7 ps or more on ``eco3`` (func at FF).
