RTL changes after the freeze
============================

Each change to ``rtl/`` after the freeze, with the report that called for it.

=======================  ============================  ====================================================
file                     change                        reason
=======================  ============================  ====================================================
rtl/lane/lane_align      ``fsm_encoding = "none"`` on  sign-off ``rtl`` of the partition, run ``first_pass``:
                         the lock state register       Yosys re-encoded the lock state machine in its first,
                                                       hierarchy-keeping pass (``u_align.state`` gained a
                                                       bit), so 24 registers' next states differed from the
                                                       RTL and 57 skew-RAM inputs were undecided. The
                                                       attribute keeps the written binary encoding; the
                                                       logic is unchanged.
rtl/lane/lane_read,      the assertions run only once  sign-off ``gatesim`` of the top, run ``second_pass``:
rtl/lane/rs_solver       a reset has been applied      with every register started at one, the partition's
                         (simulation only, outside     synchronized reset read as released at time 0, and
                         ``SYNTHESIS``)                ``queue_count <= 8`` failed before any reset in all
                                                       22 runs. The logic is unchanged; ``gatesim`` at the
                                                       top then passed 22 of 22.
rtl/top/lane_merge       a head counts as a marker     port-level simulation of the top: two markers in a
                         word on ``rd_marker`` alone   row on one lane, each with one payload bit
                         (payloads, control flags and  flipped, left the aligner locked but failed two
                         marks no longer compared)     marker checks, so lane_merge flushed and the links
                                                       lost the frame. With three, ALIGN also passed over
                                                       the third and a lane buffer overflowed. A missed
                                                       marker position is still a super-block start, and
                                                       ``rd_marker`` is set there. Two and three such
                                                       markers now give no flush.
rtl/top/lane_merge       ALIGN drops the super-block   port-level simulation of the top: a core reset
                         of lanes whose marker head    released after a marker reached lane 0 and before
                         has waited 256 cycles for     it reached lanes 1 to 3 (skew 0, 30, 30 and 60
                         the others, until its first   characters) made lanes 1 to 3 resume a super-block
                         compare of seq values         before lane 0. ALIGN held them at that marker until
                                                       lane 0's next one, lanes 1 and 2 overflowed at 126
                                                       words and relocked, and lane_merge flushed twice.
                                                       Lanes that resumed at one marker show their heads
                                                       within 113 cycles at 64 characters of skew, and a
                                                       super-block apart at least 570 cycles apart, so
                                                       the lanes that wait 256 cycles are a super-block
                                                       early. Releases swept over 22 words at 60 and 64
                                                       characters of skew now give one flush and peaks
                                                       of 69 words at most.
rtl/top/lane_merge       groups of four GAPs are       port-level simulation of the top: with each line's
                         skipped and a step ends at    video released in groups of 250 characters at the
                         its last group with a         source's pixel rate and 60 characters of skew, a
                         character to pass; three      line took 3,830 to 3,835 cycles, a lane buffer
                         words a lane in the queue     overflowed and the links blanked. Every group of
                         instead of two                four GAPs cost a cycle, and the two-word queue left
                                                       lane_merge without a group for a cycle or two at
                                                       each fast step. Now consecutive lines end 4,157 to
                                                       4,174 cycles apart, as the source's, with peaks of
                                                       52 words. Evenly paced lines end in the same cycle
                                                       as before, and ``line_cycles`` rose from 3,688 to
                                                       3,744 only because their first word is written
                                                       earlier.
rtl/top/packet_parse,    packet_parse gives stray      port-level simulation of the top, every link decoded
rtl/top/config_regs,     characters and dropped        against the specification (Interface, Status
rtl/top/status_report    packets as a count per cycle  packet): a run of 500 to 700 stray characters before
                         (0 to 2), config_regs the     a frame start gave 255 in the status packet of the
                         writes of each commit (0 to   next frame too, and shorter runs moved up to 32
                         7), and status_report adds    characters into the next frame. The parser finds two
                         both to its counts directly;  events a cycle and a commit applies up to seven
                         ``stray_owed``,               writes, while each reached the counts as one pulse a
                         ``drop_owed`` and ``owed``    cycle from a backlog that was still draining when
                         are gone, and frontend and    the snapshot was taken. Every event now counts in
                         bowral_fsc carry the wider    the frame in which the parser meets it.
                         signals
rtl/top/sdi_formatter    packets are built from a      the same simulation (Specification, Ancillary
                         copy of ``cfg`` and           packets): a configuration or snapshot reaching the
                         ``status`` taken at cycle 0   SDI side during a packet line cut a status packet
                         of each line; the copy has    after 14 user words, started one in its middle, or
                         no reset, since               sent user word 25 of one snapshot with word 34 of
                         ``sdi_rst_n`` holds the       the next and a checksum over both. The payload ID
                         raster at cycle 0 and         packet read the same registers. Every packet is now
                         status_sdi at its reset       whole and from one configuration and one snapshot.
                         values
rtl/lane/lane_skew_ram,  each macro enable is ANDed    the same simulation (Implementation plan, Scan):
rtl/top/link_fifo_ram,   with ``!test_mode`` in its    ``test_mode`` reached only the clock muxes, and in
rtl/top/line_store_ram   wrapper: ``wen_in`` and       scan shift every SRAM was written and read at
                         ``ren_in`` of the skew RAM    addresses that the chains set. The partition's
                         and the link FIFOs,           ``test_mode`` pin, unread until now, drives its skew
                         ``ce_in`` and ``we_in`` of    RAM's gates. The ports of bowral_fsc and frl_lane
                         the line store; frl_lane,     are unchanged.
                         store_path, line_store,
                         store_bank and link_fifo
                         carry ``test_mode`` down
=======================  ============================  ====================================================

Checks of the last three changes
--------------------------------

Synthesis (``make bowral_fsc-synth``, ``make frl_lane-synth``) of the RTL
before and after the three changes, with the same flow and tools:

==================================  ========  ========
figure                              before    after
==================================  ========  ========
top cells                           41,438    43,116
top flops                           7,156     7,611
top standard-cell area (um2)        5,311.2   5,553.0
partition cells                     26,140    26,143
==================================  ========  ========

Nearly all of the growth is the formatters' copy: the configuration bits that
each link uses and, in link 0 only, the 296 status bits. The event counts lose
12 flops. In the partition, ``test_mode`` adds one inverter and two AND gates
beside the skew RAM.

On the RTL after the changes the sign-off bench passes 20 of 20 runs, the
mutant check catches 26 of 30 over all modules and 15 of 20 in control logic,
and coverage reaches 99.4% of lines and 96.8% of branches. The runs
``late_events`` and ``hanc_change`` of ``make bench-more`` and ``make
scan-enables`` fail on the RTL before the changes and pass after them. A
Yosys proof on the synthesized top, with the registers and macros cut out,
shows every line store ``ce_in`` and ``we_in`` and every link FIFO ``wen_in``
and ``ren_in`` at 0 whenever ``test_mode`` is 1.

With all the changes merged (commit 10682d5), the partition was laid out
from an empty build (``make frl_lane-final frl_lane-views``, 66 min on 7
threads at low priority beside other runs) and ``make signoff-lane`` passed
28 checks, among them slack (setup +129.4 ps, hold +16.4 ps over both modes
and three corners), crossings, structure, equiv, gatesim, drc and lvs, at
50.81% utilization. It failed ``rebuilt`` alone, since the committed views in
``handoff/`` are release 1.1's. The mutant check of that run passed as well.

The top was laid out with the changes in the tenth pass (run notes, Tenth
pass). Sign-off's record run on its final database passed 29 checks, among
them slack (setup +30.8 ps, hold +5.1 ps), crossings, structure, equiv,
gatesim, drc and lvs. The scan shift simulation of its netlist holds all 36
enable pins of the 18 SRAMs at 0 on every ``scan_clk`` edge, and the
``core_rst_n`` bound matches only the four lane-clock captures at the
partitions' pins, whose core-clock setup and hold are timed and met.
Sign-off's electrical check, whose slew limits cover the test-mode nets to
the enable gates, passed as well.
