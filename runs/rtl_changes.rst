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
=====================  ============================  ====================================================
