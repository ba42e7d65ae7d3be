Clock trees and lane input hold
===============================

The first top runs through clock tree synthesis took the partition's views
from its first routed database. Figures are at the slow corner with
placement parasitics unless a corner is named.

SRAM clock pins on tree nets
----------------------------

The tree hook first hung each SRAM clock pin on the input net of the leaf
buffer nearest to it. The core tree then spread from 242 to 820 ps, and
hold repair stopped at -166.6 ps::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack min -166.6
    u_store.g_link[1].u_reader.luma[1][31] -> luma[0][31]/SI   launch 280 ps, capture 524 ps (fast corner)

Both flops sit under neighbouring leaves of one branch. The capture leaf,
clkbuf_leaf_296_clk_regs, took 299.9 ps, since its driver's net also carried
two line store clock pins: 85 fF on one BUFx12, against about 10 fF on the
nets beside it. A fakeram clock pin is 25 fF, on the macro's edge up to
85 um from the leaf.

Fix: each SRAM clock pin has a BUFx12 of its own, placed at the pin and fed
from the tree net whose arrival, with the buffer, puts the pin about 60 ps
ahead of its leaf (flow/common/post_cts.tcl). In the same database the core
tree's 486 leaves then reached 488 to 588 ps and the SDI tree's 224 leaves
383 to 467 ps. The SRAM pins reached 365 to 594 ps: the line store banks
4 and 6 lie beside the latest leaves and are 5 ps ahead of them, the rest 10
to 50 ps. After repair the stage read setup +1.9 ps and hold +13.6 ps
against a 15 ps margin.

In the partition, whose trees are two to four buffers deep, no tree net
gives the 60 ps: the skew RAM's write clock reached 188.2 ps against lane
registers of 145 to 218 ps, and its read clock 131.9 ps against core
registers of 117 to 170 ps.

Lane input hold
---------------

The same top run inserted 6,103 hold buffers, nearly all on frl_data between
the west edge and the partitions, and global routing was still removing
overflow after twelve extra iterations when it was stopped::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    u_lane2/frl_data[19]   hold -174.3 ps before repair

The window of frl_data (0.2 to 2.4 ns) counts from the lane clock at the
top's pin. The top's part of each lane tree, a clock mux and the wire up the
west side, brought the clock to the partitions' lane_clk pins 44 to 225 ps
later, and the partition's own tree adds 128 to 178 ps. The partition's SDC
counted its window from its own pin, so the whole delay fell to the top,
whose west channel has no room for it.

Fix: the partition's SDC takes the top's part as a 230 ps lower minimum
input delay on frl_data, so the partition puts the delay cells in its lane
half; the top keeps the window at its pin.
