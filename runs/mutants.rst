Mutants of the top
==================

``signoff run signoff/bowral_fsc.toml --only mutants`` draws 30 mutants over
all modules and 20 in control logic. The first run caught 21 of 30 and 15 of
20. The bench then checked the overflow count of every lane (two lanes slip
in turn), swept single byte errors over all 200 positions of each lane's
blocks, and locked each reset run's aligners at bit offsets of its own. The
second run caught 22 of 30 (bar 26) and passed the control bar (14 of 20).
The draw moved between the runs, since the store's RTL changed in between.

========  ================================================  ===============================================
mutant    change                                            why it lives
========  ================================================  ===============================================
5         a bit of the GF log table (entry 144)             seen only for a single error whose locator lies
                                                            beyond the block, which is uncorrectable; the
                                                            bench has no such block yet
6         bit 0 of a mark index in lane_merge stuck at 1    marks are equal for every data character of a
                                                            lane word, so no output changed
8         frame_seen inverted in the SDI side's frame_new   frame_new is used only with frame_start
9         one bit of a link FIFO pointer synchronizer       needs the FIFO to run dry in mid-line; no run
                                                            starves the readers
13        reset of the arbiter's rotation                   differs only while a reset holds the crossing
17        a select in store_bank                            not analysed yet
19        slot[0] compare in the gap filter                 slot[0] is the constant 0
25        reset value of a FIFO read pointer                differs only for a cycle after reset or flush
========  ================================================  ===============================================

The control draw's survivors include bit 7 of a reader's HD line and the
reader's wait at a normal frame start. Neither can be reached in a run of a
few lines, since they need 128 HD lines or a frame of 4,320 lines.

Next tests: a block with a locator beyond 200 (mutant 5, and 32 uncorrectable
blocks in a frame for a count bit of the control draw), and a source that
pauses within a line so that a FIFO runs dry (mutant 9).
