Bowral-FSC implementation plan
==============================

Bowral-FSC is built in two levels. The lane partition ``frl_lane`` is hardened
once and placed four times (``u_lane0`` in the south to ``u_lane3``), and the
top ``bowral_fsc`` holds the four partitions, the line store, the link readers
and the SDI formatters. This note gives the floorplan, the clocks, the power
grid and the budgets that the flow is held to. The function is in the
specification (Bowral-FSC specification) and the ports in the interface
notes (Bowral-FSC interface).

Levels and sizes
----------------

=================  =========================  ===========================================
level              planned cells              macros
=================  =========================  ===========================================
``frl_lane``       19,000                     one ``fakeregfile_128x64`` (8.36 x 33.6 um)
``bowral_fsc``     18,000 of its own          ten ``fakeram7_256x256`` (33.25 x 84.0 um),
                                              four ``fakeregfile_32x46`` (6.08 x 16.8 um)
whole block        94,000                     18 SRAMs
=================  =========================  ===========================================

The locked limits allow 1.5 times the planned cells at synthesis, with the
partition planned at 38,000 and the top at 36,000 in those files. The cell
counts of the first synthesis are in the run records.

Every macro has only a typical timing view (218 ps clock to output, 50 ps
setup and hold). Sign-off derates it by 10%, and every figure that rests on it
is an estimate. All macro pins lie on the west edge on M4, and the macros
obstruct M1 to M4.

Rates and margins
-----------------

A line lasts 4,166.7 core cycles. The raster path takes up to two characters
a cycle, which is 2.13 pixels a cycle, so a line of 7,200 characters needs at
least 3,600 cycles and 567 remain for markers, packets and restarts. The lanes
are 75% loaded, since each super-block of 404 character slots carries 392
stream characters and a line needs 1,800 characters per lane in 2,396 slots.

The line store needs, at the worst phase of the readers, four lines being read
(16 segments) while the writer fills up to five more quarter lines before the
first segment of the group is freed. That is 21 segments, which is the size of
the store. The output raster phase of the specification keeps the readers
between 0 and 5,650 core cycles behind the writer's start of line ``4j+3``,
and the chosen delay puts them about 2,800 cycles behind, in the middle.

Core cycle budget
-----------------

At SS, 0.63 V and 100 C the core period is 888.8 ps:

=======================================  =========
item                                     ps
=======================================  =========
setup uncertainty                        25
skew between distant branches            100
5% OCV on unshared clock and data        70
scan flop clock to output and setup      85
logic and wire                           about 610
=======================================  =========

About 610 ps is 20 ASAP7 gate stages. After a line store read (240 ps with
the derate) about 450 ps remain. Two paths are fixed by the function and set
the floorplan:

- The pacing decision (link FIFO fill, five-way bank arbitration, line store
  request) takes one core cycle. The fill values are copied into registers
  beside the arbiter, and the bank requests are registered there, so the path
  stays inside the centre spine.
- Correction takes four core cycles from the buffer read to the partition
  port: read data capture, XOR, type recovery and marking, port register. The
  path stays in the east half of the partition.

Floorplan
---------

Partition
~~~~~~~~~

The partition is 2:1 at 50% utilization. The first synthesis (25,912 cells)
sized it at 119.772 x 59.904 um, where it places at 49.3%. FRL pins are on its west edge. The lane logic fills the west
half and the core side the east half. The skew RAM stands between them with
its pin edge facing west, so that its write pins are short and the 64 read
bits run east over it on M5 and M6. Core-side ports and ``core_clk`` are on
the east edge, and ``lane_clk`` and ``lane_rst_n`` on the south edge under the
lane half.

The partition routes on M1 to M6. A third of the M6 tracks over it are
reserved for the chip's PHY sideband and test spine, in bands: of every three
bands of equal width the third is reserved. The partition routes no signal in
those bands, and its own M6 straps lie in its own bands.

Top
~~~

The four partitions are stacked on the west edge, ``u_lane0`` in the south,
with channels of at most 10 um between them and to their neighbours. The
first placement has a die of 373.68 x 278.64 um and channels of 5.18 um
between the partitions, each of which sits on whole triples of M6 bands. A logic
column along their east edges holds lane_merge, gap_filter, packet_parse and
pixel_unpack. East of it the line store stands as two rows of five SRAMs.
Columns alternate MY and R0, so that each pin edge faces a logic spine that
holds its bank registers and read multiplexers, and the backs of adjacent
columns are at most 10 um apart. The arbiter sits at the centre spine with its
copies of the fill registers. Write data reaches the banks over a bus from the
unpacker's register. The link readers and their FIFOs are in the eastmost
spine, and the formatters along the east edge beside the SDI pins.

The top routes signals up to M7, and over the partitions only on M7. M8 and M9
carry power.

Clocks
------

==============================  ======  ============  ==============  ================
clock                           period  setup unc.    insertion max   skew max
==============================  ======  ============  ==============  ================
``lane_clk_0`` to ``_3``        6.0     150 ps        350 ps          80 ps
``core_clk``                    0.8888  25 ps         595 ps          100 ps
``sdi_clk``                     3.367   100 ps        350 ps          80 ps
``scan_clk`` (mode ``shift``)   10.0    300 ps
==============================  ======  ============  ==============  ================

Hold uncertainty is 10 ps on every clock. Insertion and skew are measured flat
across the hierarchy at the slow corner, from the top's clock port to each
register clock pin, the partitions' registers included. Insertion counts every
sink. SRAM clock pins are clocked early on purpose, so they are left out of
the skew figure and reported instead with their lead over the mean arrival at
the registers that drive their inputs. All clocks are asynchronous to each
other.

The lane clock pins are at the west end of the south edge, ``core_clk`` and
``scan_clk`` in the middle, and ``sdi_clk`` at the east end. Each lane clock
spends about 120 ps at the top (its clock mux and an M7 trunk up the partition
column) and 230 ps inside the partition. The top's tree drives each
partition's ``core_clk`` pin early by the partition's own insertion (about
250 ps), so that the partition's core flops are balanced with the top's own,
which is what hold between the levels depends on. SRAM clock pins are clocked
about 60 ps ahead of the registers that drive them, within the skew target,
so that their 50 ps hold closes without buffers.

A ``clock_mux`` at the top selects ``scan_clk`` for each of the six trees when
``test_mode`` is 1. In ``shift`` the partition's two trees see ``scan_clk``
at different times (about 120 ps at the lane pin and 345 ps at the core pin),
so the partition's ``shift`` constraints state those arrivals as source
latency and the partition repairs hold on its own paths between the trees.

Scan
----

Every flop except the first stage of a synchronizer is replaced by
``SDFHx1`` after synthesis. Chains hold at most 250 flops, each stays inside
one clock tree, and each has its own port pair at the top. The partition
declares 12 chains and the top 36 of its own, 84 pairs in all at the top. In
``shift`` the two-clock macros take ``scan_clk`` on both pins, and their
enables are held off by ``test_mode``.

Power grid and IR drop
----------------------

Partitions have M1 rails, M2 followpins, M5 straps and M6 straps that are
their supply pins. The top adds M7 straps that land on the partition M6 pins
and on its own M6 straps, and an M8 and M9 mesh fed from flip-chip bumps on
M9. The static drop limit of 3% is split as 0.8% inside a partition, fed at
its M6 pins, and 2.2% from the bumps to any cell or partition pin at the top.
SRAM power for IR is 6 mW per ``fakeram7_256x256``, 2 mW per
``fakeregfile_128x64`` and 1 mW per ``fakeregfile_32x46``.

Hold buffers
------------

=========  ======================================================  ========
level      cause                                                   estimate
=========  ======================================================  ========
partition  FRL inputs at the pin, 72 bits of about 7 BUFx2         37 um2
partition  scan chains, about 0.28 buffers a flop                  40 um2
partition  paths between its trees in ``shift``                    20 um2
top        scan chains                                             80 um2
top        paths to the partitions and between trees in ``shift``  30 um2
=========  ======================================================  ========

That is about 4% of a partition's standard-cell area against its budget of 8%,
and about 5% at the top against 10%.
