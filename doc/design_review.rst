Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading added the
cases R1 to R6, the review of the second full pass R7 to R13, and the review
of release 1.1 R14 to R18, and the passes after it R19 to R23. Each row
gives the failing case, its severity, the fix that the specification now
holds, and the test or run that covers it. A run named here is a run of the
top-level testbench (``+test=NAME``) or a stage of the flow.

=====  ========  =================================================  ===================================================  ==========================
id     severity  failing case                                       fix                                                  covered by
=====  ========  =================================================  ===================================================  ==========================
DR1    serious   The link raster was not 12G-SDI: TRS every 2,200   Sixteen streams, four per HD sub-image, each with    bench ``raster``, all
                 cycles with 2,250 line numbers.                    its own EAV, SAV, line numbers and CRC on 1,125      runs' sink checks
                                                                    lines of 1,100 words.
DR2    serious   Whole-line slots overflowed the store while four   21 segments of 120 words on a free list, freed       bench ``workload``,
                 lines are read together and three more start.      once all four readers have passed them.              ``skew``: peak printed
DR3    serious   Chroma completion mixed 2 x 2 blocks and fringed   Line 2k takes Cr from 2k+1, line 2k+1 takes Cb       bench ``config``
                 every horizontal edge.                             from 2k.                                             (colour edge)
DR4    serious   The output raster phase against the input was      The raster is aligned 3,480 sdi_clk cycles after     bench ``raster``: phase
                 not set, so links 3 and 4 read line 4j+3 before    a new frame start, in the middle of the 0 to         measured
                 it was written.                                    5,650 core cycle window.
DR5    serious   A reset of one domain alone broke every pointer    Each reset clears both sides of its crossings,       bench resets runs
                 crossing, and a short reset could be missed.       synchronized into the other clock; ports open
                                                                    only with both sides out of reset; minimum
                                                                    lengths given.
DR6    serious   lane_merge aligned once, so a lane that lost lock  Marker check on all heads every super-block,         bench ``lock_loss``
                 left the lanes merged out of step.                 FLUSH and ALIGN after two failures or any lock or
                                                                    reset change, restart at the next frame start.
DR7    serious   Crossings inside a partition failed hold in        The partition's shift SDC gives the top's            partition sign-off, shift;
                 shift, since scan_clk reaches its two clock pins   arrival at each clock pin as source latency.         own-flat-timing, shift:
                 about 225 ps apart.                                                                                     copies met (second_pass)
DR8    serious   The top's hold-buffer budget did not close with    SDI outputs timed at the pin, SRAM clock pins        own-hold-buffers
                 outputs timed from the mean arrival.               clocked early, write data on a bus.                  (second_pass)
DR9    serious   The core cycle budget was about 120 ps             Budget restated at about 610 ps; fill registers      placed timing of both
                 optimistic, and the pacing path crosses the top.   copied beside the arbiter.                           levels; routed levels and
                                                                                                                         flat (second_pass)
DR10   serious   Lane and SDI insertion could not be met with       Lane clocks at the west end and sdi_clk at the       runs ``clock_trees``,
                 clock pins in the middle of the south edge.        east end of the south edge.                          own-clock-tree
                                                                                                                         (second_pass): lane met,
                                                                                                                         SDI open
DR11   minor     Code errors and uncorrectable blocks passed as     Words of an uncorrectable block are marked, and      bench ``rs_errors``
                 good data, and a damaged packet wrote the          packets with a marked character are dropped.
                 configuration.
DR12   minor     The lane buffer budget left out gaps in the        Budget row of 29 words (90 of 128); the writer       bench ``skew``: peak
                 burst term.                                        wins arbitration.                                    occupancy printed
DR13   minor     Partition M6 straps did not fit between reserved   Reserved third in bands; straps in the               own-m6-bands: partition
                 tracks, and top nets used the chip's tracks.       partition's own bands.                               and top (second_pass)
R1     serious   Restarting the raster at every input frame start   The raster runs freely at 1,125 x 4,400 cycles and   bench ``raster``: link
                 gives frames of varying length, since the frame    is aligned only at start-up and after a restart;     lines exactly 4,400
                 start leaves a lane after its block is decoded.    later frame starts are only checked.                 cycles apart, no move
R2     serious   All sixteen streams send TRS together, so a zero   Sync bits: TRS ``3FF`` and ``000`` words of streams  every run: sync bits and
                 scrambler state gives 320 bits without a           1 to 15 are sent as ``3FD`` and ``002``.             longest run (19 bits at
                 transition.                                                                                             the scrambler, 22 at pins)
R3     serious   RS repairs the bytes of a character whose header   The header code has distance two; a character with   bench ``rs_errors``:
                 was damaged, but its control flag stays wrong and  an invalid header takes its type from its            header errors in gaps,
                 shifts the rest of the line.                       corrected payload.                                   video and control
R4     serious   Recovery in mid-frame leaves segments, reader      Every restart flushes both sides of the link FIFOs,  bench ``lock_loss``,
                 positions and FIFO words in place.                 frees all 21 segments and restarts writer,           ``raster`` and the reset
                                                                    readers and formatters at one frame start.           runs
R5     serious   After one lane relocks, lane_merge can pair        Markers carry a super-block number; lane_merge       bench ``lock_loss``
                 markers of different super-blocks still held in    discards on all lanes while any is unlocked and      (10 us outage),
                 the other lanes' buffers.                          pairs only equal numbers.                            ``overflow``
R6     serious   A four-entry correction queue overflows at full    Eight entries of one block each, with two            bench ``skew``: two
                 skew with two errors in every block.               corrections and the block's release; 128 words       errors in every block at
                                                                    hold at most five released blocks.                   64 characters of skew
R7     serious   The partition was 135.2 x 59.9 um (2.26:1),        127.008 x 63.36 um on 11 triples of 30-track M6      own floorplan check
                 while the chip's floorplan holds a 2:1 slot for    bands; the top restacked at a 69.12 um pitch.        (aspect), partition
                 each copy.                                                                                              sign-off (third_pass)
R8     serious   sdi_clk reached its registers over 227 ps, 462     Mux at its pin, buffered test-clock distribution,    own-clock-tree
                 to 671 ps, against 80 and 350.                     latency matching of branches after the tree.         (third_pass): skew
                                                                                                                         113.5 ps, open
R9     serious   core_clk registers spread 162 ps.                  The same, partition pins matched with the            own-clock-tree
                                                                    partition's own insertion.                           (third_pass): 108.2 ps
R10    serious   Flat hold missed at lane_merge while sign-off      Flat run reads the top's SPEF first; views over      own-view-agreement,
                 with the views passed.                             clock and data slews with early arcs and derated     run view_agreement
                                                                    checks.
R11    serious   The top's sign-off misses of ``second_pass``.      Fixed at their causes: test-clock chains, port       top sign-off
                                                                    buffers, FIFO grid, slew margin; the rest by the     (third_pass)
                                                                    ECO stage.
R12    minor     The SRAM clock lead was unmeasured and the skew    Skew over registers, each SRAM pin reported with     own-clock-tree
                 rule unsettled.                                    its lead over its drivers.                           (third_pass)
R13    minor     Mutants 25 of 30 against 26.                       Bench moves GAPs into slice 0 (mutant 19); bank      sign-off mutants,
                                                                    order bench outside sign-off (mutant 17).            ``make bank-order``
R14    serious   sdi_clk reached its registers at 445.6 to 512.2    SDI side moved beside the formatters after global    own-clock-tree, clock path
                 ps against 350: the root switched 188 ps after     placement; root at the sinks' middle fed from a      tables (fifth_pass, eco2):
                 the pin, and the status report's SDI side sat 200  BUFx24 mux buffer over a wide trunk; long tree nets  up to 315.7 ps at SS
                 um west of the formatters.                         on a double-width rule on M6 and M7.
R15    serious   lane_clk_3 reached its registers at 361.5 ps       Lane trunks built at the tree stage as columns with  own-clock-tree, clock path
                 against 350: its first 165 um trunk stage took 81  a BUFx24 at the mux and BUFx16f repeaters, on the    tables (fifth_pass, eco2):
                 ps at SS at the default width.                     wide rule, with their runs held on M6 and M7 in the  335.8 ps at SS
                                                                    guides.
R16    serious   core_clk skew was 101.8 ps at SS and 110.9 and     Root at the centre spine over a wide trunk; long     own-clock-tree at SS, TT,
                 117.3 ps at TT and FF: matching buffers balanced   tree nets on M6 and M7 on the wide rule, and         FF (fifth_pass, eco2):
                 one corner, and insertion ended at 599.6 ps.       matching estimated for those wires, so that few      skew 97.8, 87.1 and 80.6
                                                                    matching buffers remain.                             ps
R17    minor     The designed lane trunks lived in a third stacked  Trees and trunks built in the clock-tree stage,      own-clock-tree on the
                 ECO round, and the base flow built the old ones.   their wide runs moved to M6 and M7 before detailed   routed base database
                                                                    routing; the ECO rounds only repair.                 (fifth_pass): every tree
                                                                                                                         met
R18    minor     make signoff stopped at the first failing own      Every part runs, and the target fails at the end     make signoff with two
                 check, before the scan shift simulation and the    with the list of those that missed.                  missing parts: both
                 reset runs.                                                                                             listed, exit 2
R19    serious   The wide rule's double width (64 nm) is an even    The rule at three times the minimum width (96 nm),   sign-off drc alone on
                 multiple of the 32 nm minimum, which the deck      spacing unchanged.                                   the sixth pass's first
                 bars on M6 and M7 (M6.W.3, M7.W.3); the router                                                          routed base: passed,
                 does not check it.                                                                                      221 windows
R20    serious   The tree builder's own rule on the tree's root     The wide rule replaces any other rule on the long    own-clock-tree on the
                 nets kept the wide rule off them, and global       tree nets.                                           sixth pass's second
                 routing then took that rule off: core_clk 493.5                                                         routed base: every tree
                 to 616.0 ps, skew 122.5 ps (sixth pass, first                                                           met (core skew 92.9 ps)
                 base).
R21    serious   The formatters' per-line copies of configuration   The copies and the status report's SDI side move     own-clock-tree on the
                 and status (RTL change 2) are placed where the     east of the link FIFOs, and global placement runs    tenth pass's second
                 status report's SDI side stood before the move     again with them held there; none of them lands in    base: sdi_clk 283.4 to
                 east, and the move does not take them: sdi_clk     a FIFO's rows, so that the snapshot's nets pass      309.9 ps, skew 26.5 ps
                 412.0 to 545.6 ps, skew 133.7 ps (seventh pass,    the FIFOs through the gaps between them (56 nets     at SS; router with no
                 routed base).                                      held within FIFO 3's rows, against 155).             violation
R22    minor     lane_clk_3 reached 350.0 ps against 350 (seventh   BUFx12f at the mux buffers, the core and SDI roots   own-clock-tree on the
                 pass): the BUFx24 mux buffers and roots and the    and every lane trunk stage.                          eighth and tenth
                 BUFx16f trunk repeaters load the AO21x2 clock                                                           passes' routed bases:
                 muxes and each stage before them.                                                                       lane_clk_3 333.7 and
                                                                                                                         347.8 ps at SS
R23    serious   core_clk skew 139.3 ps at SS (tenth pass, first    An SRAM buffer hangs only on a tree net whose        own-clock-tree on the
                 base): two level-6 nets of the core tree carried   driver lies within 80 um of its pin, and the wide    tenth pass's second
                 SRAM clock buffers 200 um from their drivers and   rule is decided again after latency matching and     base: core_clk 415.3
                 stayed at the default width, since latency         the SRAM buffers.                                    to 513.7 ps, skew
                 matching moved their registers off them after                                                           98.4 ps at SS (91.2,
                 the wide rule was decided.                                                                              92.0 at TT, FF)
=====  ========  =================================================  ===================================================  ==========================

The fixes of R14 to R17 stand in the fifth pass, whose database ``eco2``
meets the clock figures given but fails sign-off on drc, routing and
electrical. R19 to R23 stand in the tenth pass.
