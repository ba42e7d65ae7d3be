Bowral-FSC integration notes
============================

These notes are for the chip team that places Bowral-FSC. The block is one
hard macro with four FRL lanes on its west edge, four SDI links on its east
edge, and clocks, resets and test on its south edge.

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

Resets
------

Each reset is active low and may be asserted and released at any time, in any
order, asynchronously to every clock. Every clock must run while its reset is
low. The minimum low times are 21 ns for ``lane_rst_n_N`` and ``core_rst_n``
and 13 ns for ``sdi_rst_n``. No order between them is needed. After
``core_rst_n`` or ``sdi_rst_n`` the output links send a blanking raster until
the next frame start of the source, and the picture resumes with that frame.

Configuration and status
------------------------

There is no register bus. The source writes the configuration registers in
vendor-specific packets of the video stream, and they take effect at the next
frame start. Link 1 (``sdi_data_0``) carries a status ancillary packet once a
frame, on the line that ``STATUS_LINE`` selects. Both are described in the
interface notes.

Test
----

``test_mode`` and ``scan_en`` are 0 in functional operation. With
``test_mode`` at 1, ``scan_clk`` drives all six clock trees and both pins of
every two-clock macro. The block has 84 chains, each on its own
``scan_in``/``scan_out`` pair, of at most 250 flops each. The chains are
stitched after synthesis. Scan outputs invert, since the ASAP7 scan flop has
only an inverted output.

Routing over the block
----------------------

The chip may route on M8 and above over the whole block, except where the
block's M8 and M9 power mesh lies. Over each partition a third of the M6
tracks is kept free for the chip's PHY sideband and test spine, in bands of
equal width, one of every three.
