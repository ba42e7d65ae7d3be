Bowral-FSC interface
====================

Bowral-FSC is seen at its pins as four FRL lanes in, four SDI links out, six
clocks, six resets and the scan ports. Configuration arrives in the video
stream as vendor-specific packets, and status leaves on link 0 as an
ancillary packet. Formats are those of the specification (Bowral-FSC
specification). Times are at the block's pins.

Top ports
---------

``N`` runs from 0 to 3 for the lanes and for the links.

=======================  ====  =====  ==========  ========================================
port                     dir   width  clock       description
=======================  ====  =====  ==========  ========================================
``frl_data_N``           in    72     lane_clk_N  lane word, valid 0.2 to 2.4 ns after
                                                  the rising edge at the pin
``lane_clk_N``           in    1                  FRL CDR clock, 166.67 MHz
``lane_rst_n_N``         in    1      async       lane reset, at least 21 ns low
``core_clk``             in    1                  core clock, 1.125 GHz
``core_rst_n``           in    1      async       core reset, at least 21 ns low
``sdi_clk``              in    1                  SDI clock, 297 MHz
``sdi_rst_n``            in    1      async       SDI reset, at least 13 ns low
``sdi_data_N``           out   40     sdi_clk     scrambled NRZI link word, bit 0 first
                                                  on the line; stable from 1.5 ns before
                                                  to 0.15 ns after the edge at the pin;
                                                  0 while ``sdi_rst_n`` is low, from the
                                                  third ``sdi_clk`` edge on
``scan_clk``             in    1                  tester clock, 100 MHz, used in shift
``test_mode``            in    1      static      1 selects scan_clk for all six trees
``scan_en``              in    1      static      1 shifts the chains
``scan_in``              in    84     scan_clk    chain inputs
``scan_out``             out   84     scan_clk    chain outputs
=======================  ====  =====  ==========  ========================================

In functional operation ``test_mode`` and ``scan_en`` are 0. The scan chains
are stitched after synthesis. Until then every ``scan_out`` bit is 0 and
``scan_in`` is unread. Chains 0 to 35 are the top's own and chains 36 to 83
belong to the partitions, 12 each, ``u_lane0`` first.

Partition ports
---------------

``frl_lane`` has these ports. Core-side outputs leave registers.

================  ====  =====  ========  =======================================================
port              dir   width  clock     description
================  ====  =====  ========  =======================================================
``lane_clk``      in    1                lane clock
``lane_rst_n``    in    1      async     raw lane reset from the pin
``frl_data``      in    72     lane_clk  lane word
``lane_id``       in    2      static    lane number N, tied at the top; sets the scrambler seed
``core_clk``      in    1                core clock
``core_rst_n``    in    1      core_clk  core reset, already synchronized at the top
``rd_req``        in    1      core_clk  read the next released word
``rd_ready``      out   1      core_clk  a request in this cycle is accepted
``rd_valid``      out   1      core_clk  read data valid, four cycles after an accepted request
``rd_data``       out   64     core_clk  corrected word, character ``c`` in bits ``16c+15:16c``
``rd_ctrl``       out   4      core_clk  control flag of each character
``rd_mark``       out   4      core_clk  mark of each character
``rd_marker``     out   1      core_clk  the word is at a marker position
``lane_up``       out   1      core_clk  locked, and both sides out of reset
``st_clear``      in    1      core_clk  clear the counts below
``st_code_err``   out   16     core_clk  characters with an invalid header
``st_corrected``  out   8      core_clk  corrected blocks
``st_uncorr``     out   8      core_clk  uncorrectable blocks
``st_overflow``   out   6      core_clk  buffer overflows
``st_peak``       out   8      core_clk  peak buffer occupancy in words
``test_mode``     in    1      static    scan clock selected at the top
``scan_en``       in    1      static    shift enable
``scan_in``       in    12     scan_clk  chain inputs
``scan_out``      out   12     scan_clk  chain outputs
================  ====  =====  ========  =======================================================

A request is accepted in a cycle where both ``rd_req`` and ``rd_ready`` are 1.
Its word leaves with ``rd_valid`` exactly four cycles later. Requests may be
accepted in consecutive cycles. ``rd_ready`` is 0 while either side of the
partition is in reset. Counts saturate and clear in the cycle after
``st_clear``. An event in the cycle of ``st_clear`` counts after the clear.

Configuration registers
-----------------------

All registers are eight bits. Writes come from configuration packets and go
to the pending set. The active set takes the pending set at every frame start
and is what the formatters use.

=======  ===============  =======  ===========================================================
address  name             reset    use
=======  ===============  =======  ===========================================================
``00``   ``PID0``         ``CE``   payload ID byte 1
``01``   ``PID1``         ``CA``   payload ID byte 2
``02``   ``PID2``         ``00``   payload ID byte 3
``03``   ``PID3``         ``01``   payload ID byte 4; bits 7 and 6 are sent as the link number
``04``   ``STATUS_DID``   ``50``   DID of the status packet
``05``   ``STATUS_SDID``  ``01``   SDID of the status packet
``06``   ``PID_LINE``     ``0A``   link line of the payload ID (0: none)
``07``   ``STATUS_LINE``  ``0B``   link line of the status packet (0: none)
``08``   ``CONTROL``      ``03``   bit 0 payload ID on, bit 1 status packet on
=======  ===============  =======  ===========================================================

Other addresses are ignored. Bits 7 to 2 of ``CONTROL`` are stored and have
no effect.

Status packet
-------------

The status packet carries 37 user words. Counts cover the frame before the
snapshot and saturate at their width. Until the first snapshot after a core
or SDI reset crosses, every user word is 0.

============  ================================================================
user words    content
============  ================================================================
``6N+0``      lane ``N``: bit 7 locked, bits 5 to 0 overflows
``6N+1, +2``  lane ``N``: characters with an invalid header, low byte first
``6N+3``      lane ``N``: corrected blocks
``6N+4``      lane ``N``: uncorrectable blocks
``6N+5``      lane ``N``: peak buffer occupancy in words
24            packets dropped
25            stray data characters
26            configuration writes applied to the pending set
27            lane_merge entries into FLUSH
28            restarts of the output path
29            peak segments in use
30            FIFO underruns, all links
31            raster realignments
32, 33        ``line_cycles``, low byte first
34            frame starts since the core reset, this one included, modulo
              256
35, 36        lines written in the frame, low byte first
============  ================================================================

A core reset counts as one entry into FLUSH (word 27) and two restarts (word
28): the flush itself, and the first ``FS`` after it, which is taken as an
early frame start since the flush leaves packet_parse with no frame in
progress. Causes that reach the core in the same cycle count as one restart,
and word 30 counts the underrun of each link.

Shared resources and order
--------------------------

Line store banks
  Each cycle, each bank serves one request. The writer wins whenever it
  requests. Otherwise the readers are served in rotating order: the reader
  after the one last granted on that bank comes first, starting with reader 0
  after reset.

Segment free list
  The writer takes the lowest-numbered free segment. A segment freed in a
  cycle can be taken from the next cycle on.

Correction queue
  Entries are released in block order, and lane_read applies each entry's
  corrections to exactly the words that they name, once. Two corrections in
  one word apply together.

Configuration at frame start
  The stream is handled in order. A packet that ends before an ``FS`` takes
  effect at that frame start, and one after it at the next. Within a packet
  the last write to an address wins.

Status snapshot
  An event in the cycle of the snapshot counts towards the next frame.

Link FIFOs
  A FIFO is flushed on both sides at every restart of the output path. No word
  written before the flush is read after it.
