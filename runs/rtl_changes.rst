RTL changes after the freeze
============================

Each change to ``rtl/`` after the freeze, with the report that called for it.

=====================  ============================  ====================================================
file                   change                        reason
=====================  ============================  ====================================================
rtl/lane/lane_align    ``fsm_encoding = "none"`` on  sign-off ``rtl`` of the partition, run ``first_pass``:
                       the lock state register       Yosys re-encoded the lock state machine in its first,
                                                     hierarchy-keeping pass (``u_align.state`` gained a
                                                     bit), so 24 registers' next states differed from the
                                                     RTL and 57 skew-RAM inputs were undecided. The
                                                     attribute keeps the written binary encoding; the
                                                     logic is unchanged.
rtl/lane/lane_read,    the assertions run only once  sign-off ``gatesim`` of the top, run ``second_pass``:
rtl/lane/rs_solver     a reset has been applied      with every register started at one, the partition's
                       (simulation only, outside     synchronized reset read as released at time 0, and
                       ``SYNTHESIS``)                ``queue_count <= 8`` failed before any reset in all
                                                     22 runs. The logic is unchanged; ``gatesim`` at the
                                                     top then passed 22 of 22.
rtl/top/lane_merge     a head counts as a marker     port-level simulation of the top: two markers in a
                       word on ``rd_marker`` alone   row on one lane, each with one payload bit
                       (payloads, control flags and  flipped, left the aligner locked but failed two
                       marks no longer compared)     marker checks, so lane_merge flushed and the links
                                                     lost the frame. With three, ALIGN also passed over
                                                     the third and a lane buffer overflowed. A missed
                                                     marker position is still a super-block start, and
                                                     ``rd_marker`` is set there. Two and three such
                                                     markers now give no flush.
rtl/top/lane_merge     ALIGN drops the super-block   port-level simulation of the top: a core reset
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
rtl/top/lane_merge     groups of four GAPs are       port-level simulation of the top: with each line's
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
=====================  ============================  ====================================================
