Mutants of the top
==================

``signoff run signoff/bowral_fsc.toml --only mutants`` draws 30 mutants over
all modules and 20 in control logic. The first run caught 21 of 30 and 15 of
20. The bench then checked the overflow count of every lane (two lanes slip
in turn), swept single byte errors over all 200 positions of each lane's
blocks, and locked each reset run's aligners at bit offsets of its own. The
second run caught 22 of 30 (bar 26) and passed the control bar. Repeated on
the RTL of this change before the bench changes below, it gave the same 22 of
30 and 15 of 20 (bar 14), with the same draw.

Bench changes of the third run
------------------------------

- Run ``rs_errors`` sends, on every lane, 105 uncorrectable blocks whose
  syndromes put an error beyond the block: one error at each locator
  ``alpha^e`` with ``e`` of 200 to 254, and for 50 of those ``e`` a second
  error at a check byte that the decoder takes as ``X1``, so that the locator
  beyond the block reaches the second log table. The errors sit in the check
  bytes alone, so the picture keeps its values; blocks with packet
  characters are left out, since an uncorrectable block marks them. Each
  lane's count of uncorrectable blocks then exceeds 100 in one frame.
- Run ``config`` puts a control character with an unknown payload (marked
  by lane_read) in the lane word slice after the last characters of a
  packet, on all four lanes, and sends packets of length 0 (type ``81``,
  dropped, and type ``20``, skipped). Four more packets write unknown
  addresses only, so that packets end in all four lane positions.
- Run ``raster`` has two more frames. In line 3 of frame 3 the source pauses
  for 8 us after 1,800 characters, so the readers catch up with the writer
  and the link FIFOs run empty within the active part of link line 42. The
  bench checks that every link sends correct video and then blanking on that
  line, that 1 to 4 underruns and a restart are counted, that three lines
  were written, and that frame 4 comes back with all four links aligned.
- The RS self-test has four more cases from the model: three single errors
  and one error pair with a locator beyond the block.

Third run
---------

25 of 30 caught (83%, bar 26 of 30, 85%), and 16 of 20 in control logic (bar
14). The bar of all modules is not met. Mutants 5, 6 and 9 and control mutant
95 are now caught:

========  ========================================  ==========  ===========================================
mutant    change                                    caught by   how
========  ========================================  ==========  ===========================================
5         bit 7 of ``LOG[144]`` in lane 3's first   rs_errors   log 227 becomes 99: the block is corrected
          log table                                             at byte 100 instead of left uncorrectable
6         bit 0 of the mark index in lane_merge     config      a packet character takes its neighbour's
          stuck at 1                                            mark, and the packet is dropped
9         one bit of a link FIFO write pointer      raster      at an empty FIFO the reader sees a word,
          synchronizer of link 1 inverted                       sends a stale one and no underrun
95        bit 5 of lane 2's uncorrectable count     rs_errors   106 blocks counted as 10
          stuck at 0
========  ========================================  ==========  ===========================================

Survivors
---------

========  ================================================  ==================================
mutant    change                                            status
========  ================================================  ==================================
8         ``frame_seen`` inverted in the SDI side's         equivalent
          ``frame_new``
13        ``!rst_n`` stuck at 0 in the reset of             equivalent for every legal reset
          ``granted_first`` and ``granted_last``
17        ``after_last[3]`` inverted in bank 8's            not observable at the pins
          arbiter
19        ``slot[0]`` bit 0 stuck at 0 in gap_filter        equivalent
25        reset value of link FIFO 2's ``read_gray`` is 1   equivalent
========  ================================================  ==================================

Mutant 8. ``frame_new`` is read only by the formatters, in the cycle of
``frame_start``. The core changes ``frame_new_held`` only in the cycle in
which it flips ``frame_toggle``, and the flip reaches ``frame_seen ^
frame_last`` two to three ``sdi_clk`` cycles later. The mutant loads
``frame_new`` in every cycle except that one, so at the edge it holds the
value of the cycle before, which is already the held bit of this toggle. The
two differ only if ``frame_new_held`` changes again within those three
``sdi_clk`` cycles, about eleven core cycles. Two core frame starts that
close cannot happen: after a restart path_control raises ``frame_start`` only
when the flush of the link FIFOs is done, a request and acknowledge through
four synchronizers, over 20 core cycles; and two frame starts with no restart
between them need two ``FS`` characters, where the second cuts line 0 short
and so restarts the path. A reset clears both sides.

Mutant 13. Without the ``!rst_n`` term, ``granted_first`` and
``granted_last`` take, in the first cycle of a core reset, the grants of the
cycle before instead of zero. From the second reset cycle on no reader
requests (``request_valid`` is reset), so both are zero again. Their only
loads, ``committed`` in line_store and the ``passed`` counters of
segment_list, are held at zero by the same reset in that cycle.
``core_rst_n`` must stay low for 21 ns, which holds the synchronized reset
for more than 18 core cycles. Only a one-cycle internal reset would show the
change.

Mutant 17. With ``after_last[3]`` inverted, bank 8 gives reader 3 the first
place after it granted reader 3 and the last place otherwise, instead of the
rotating order of the interface notes. Each reader still gets its word, with
its own row and data (``read_owner`` follows the grant), and a reader never
requests in two cycles in a row, so none waits long. Only the cycle in which
a store word reaches each link FIFO moves, by a few core cycles, against
FIFOs of 32 words that the formatters drain one word per ``sdi_clk`` cycle.
No pin shows the order: the bench would need the fill of each link FIFO cycle
by cycle, or the bank grants. A bench of store_bank alone would catch it; the
sign-off takes extra benches only of the top.

Mutant 19. ``slot[0]`` is the constant ``2'd0``, and its bit 0 stuck at 0
leaves it so. The proof of equivalence did not finish within its time.
(This misread the mutant, which is not equivalent; see the fourth run.)

Mutant 25. ``read_gray`` is ``6'd1`` instead of zero while the SDI side
holds. When an SDI reset starts, the core sees the value in the same cycle
that ``sdi_down`` rises, which stops all writes and clears the pointer
synchronizers at the next edge, before ``read_count`` takes it. When an SDI
reset ends, ``read_gray`` takes the pointer's value at the first edge out of
hold, while the core side is still held. After a flush, or after a core
reset that ends in a flush, the core can see ``read_count`` of 1 for a few
core cycles after ``flush_ack`` falls. The readers start only at the frame
start that follows the flush, and a reader writes its FIFO several cycles
after its first request, so no write
meets the value and the write side's assertion is not reached. At most the
first read of a reader after a long SDI reset waits a few core cycles, some
3,480 ``sdi_clk`` cycles before the formatter takes a word.

Survivors of the control draw: 100 (``frame_written`` stuck at 0 in the
frame start after a restart) differs only for a frame start whose line 0
begins after the flush has completed, and every frame start of these runs is
early and restarts the path itself; 106 (``frame_wait``), 108
(``frame_new_held``) and 111 (``frame_first`` of link 1) need a picture of
1,080 HD lines or a frame start that does not begin a new output frame, which
no run of a few lines reaches.

Of the five survivors four are equivalent in every legal use and one shows
only inside the line store, so the bar of 26 is not reached with this draw.

Bench run times
---------------

From ``make coverage`` (coverage build, four runs at a time) and the
``bench`` check of sign-off:

==========  =========  ==========
run         simulated  wall clock
==========  =========  ==========
workload    61 us      0.9 s
raster      116 us     1.8 s
rs_errors   46 us      0.8 s
skew        75 us      1.3 s
lock_loss   53 us      0.8 s
config      58 us      0.9 s
overflow    58 us      0.9 s
reset_lane  83 us      1.6 s
reset_core  83 us      1.2 s
reset_sdi   83 us      1.0 s
reset_all   83 us      1.2 s
==========  =========  ==========

``raster`` grew from 48 us to 116 us. The ``bench`` check took 66 s and the
mutant run 618 s at ``-j 4``, against 766 s for the repeated second run,
whose eight survivors each ran all eleven runs.

Bench changes of the fourth run
-------------------------------

Mutant 19 was misread. Yosys keeps gap_filter's unpacked array ``slot [4]``
as one 8-bit wire with element 0 in bits 7 and 6, so the wire bit that the
mutant report calls ``slot[0]`` is bit 0 of ``slot[3]``, not of the constant
``slot[0]``. With that bit stuck at 0, the test of ``slot[3]`` against 0 also
passes when exactly one of the first three characters of a slice is kept. A
slice with two GAPs among its first three characters and a kept fourth then
sends the fourth character in place of the first kept one. The source of the
bench puts the video of a lane word first and its GAPs last, so no slice ever
had a GAP before a kept character.

- ``make mutant-proofs`` runs ``tests/mutants/gap_filter_slot.py``. It reads
  gap_filter with Yosys, finds the comparison of wire bits 1 and 0 of
  ``slot`` with 0, ties its bit 0 to zero in a copy and compares the copy
  with the original. An unmutated copy is first proved equal to the
  original (all 530 outputs and next states equal for equal states, by
  ``equiv_simple`` and ``equiv_induct``), so that the method is known to
  say equal. For the mutant, a search from a start of zeros finds a
  difference in 5 cycles, and the target fails unless the verdict is
  "different".
- Runs ``workload``, ``raster``, ``skew`` and ``config`` move two GAPs of
  every group of lane words that carries only video and GAPs into slice 0,
  as ``[X GAP GAP Y]``, ``[GAP X GAP Y]`` or ``[GAP GAP X Y]``. The video
  keeps its order and its lane words, so the expected picture, the model
  comparison and ``line_cycles`` are unchanged. Each run counts the groups it
  moved (5,314 in ``workload``) and fails if there are none.
- A bench around the top-level bench, ``bank_order_tb``, checks the grants
  of every line store bank in every cycle against the order of the interface
  notes (Bowral-FSC interface, Shared resources and order). No reader is
  granted while the writer claims the bank, and otherwise the first
  requesting reader after the one last granted wins, reader 0 first after
  reset. It fails if a bank sees no grant that the rotation decides (each
  bank sees about 600 in ``workload``). ``make bank-order`` builds it on the
  RTL and runs ``workload`` and ``reset_core``. It runs in CI with the other
  simulations. The top-level bench raises ``checks_due`` before its verdict,
  so that the outer bench adds its end checks in time.

The order check cannot go into the sign-off's bench. We tried one
hierarchical read of bank 8's grant in the top-level bench on a scratch copy,
and the design check stopped it:

    fail bench/inside: 1 places where the bench reaches inside the design: tb/bowral_fsc_tb.sv:168 dut.u_store

An extra bench of the top does not help either. The mutant runs simulate a
flattened netlist from Yosys in which only the macro instances keep their
names, and ``bank_order_tb`` built against the netlist of the third run stops
at

    %Error: tb/bank_order_tb.sv:16:36: Can't find definition of 'u_store' in dotted scope/variable: 'bench.dut.u_store'

The FIFO fill is no better placed, since it is as internal as the grants. So
mutant 17 remains a survivor of the sign-off, and ``make bank-order``
catches it outside the sign-off.

We applied both mutants by hand to scratch copies of the RTL outside the
repository (bank 8 alone through a parameter for mutant 17) and ran the
changed benches on them:

========  =================================  ============================================
mutant    run                                result
========  =================================  ============================================
17        ``bank_order_tb``, ``workload``    400 wrong grants on bank 8, BENCH FAIL
17        ``bank_order_tb``, ``reset_core``  384 wrong grants on bank 8, BENCH FAIL
19        ``workload``                       BENCH FAIL, 11 errors
19        ``raster``                         BENCH FAIL, 24 errors
19        ``skew``                           BENCH FAIL, 15 errors
19        ``config``                         BENCH FAIL, 10 errors
========  =================================  ============================================

The first messages were

    BENCH FAIL bank 8: readers 1111 request after reader 3, writer 0, grant 1000, expected 0001 (t=16609.0 ns)
    BENCH FAIL link 0 line 42 word 3 sub-image 1: got 8ca7812d42, expected a862be1d42 (frame 1) (t=29444.4 ns)

Fourth run
----------

``signoff run signoff/bowral_fsc.toml --only lock,design,bench,mutants`` at
``-j 4``, on the RTL of the freeze and the bench above:

    PASS  bench        20 of 20 items passed, 89 s
    PASS  mutants      2 of 2 items passed, 683 s
    all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)
    figures: bench_line_cycles=3688

Both bars are met, and the row of the mutants is gone from the pending list.
The run before its removal gave the same counts and failed only on that row
("nothing fails under the pending row"). The draw is the same as in the
third run, up to line numbers. Mutant 19 is caught by ``config``, with the
message above. The count comes from the design's own bench alone, so it also
holds at a release.

==========================  =========  ==========
                            third run  fourth run
==========================  =========  ==========
all modules (bar 26 of 30)  25         26
control logic (bar 14)      16         16
survivors, all modules      5          4
==========================  =========  ==========

Survivors of the fourth run:

========  ================================================  ==============================================
mutant    change                                            status
========  ================================================  ==============================================
8         ``frame_seen`` inverted in the SDI side's         argued equivalent (third run), not proved
          ``frame_new``
13        ``!rst_n`` stuck at 0 in the reset of             argued equivalent for every legal reset, not
          ``granted_first`` and ``granted_last``            proved
17        ``after_last[3]`` inverted in bank 8's            order not visible to the sign-off's benches;
          arbiter                                           caught by ``make bank-order``
25        reset value of link FIFO 2's ``read_gray`` is 1   argued equivalent (third run), not proved
100       ``frame_written`` stuck at 0 (control)            needs a frame start whose line 0 begins after
                                                            the flush has completed
106       ``frame_wait`` stuck at 0 (control)               needs 1,080 HD lines
108       ``frame_new_held`` inverted (control)             needs a frame start that does not begin a new
                                                            output frame
111       ``frame_first`` of link 1 (control)               needs 1,080 HD lines
========  ================================================  ==============================================

Mutants 106, 108 and 111 need a whole frame of 4,320 lines, 16.0 ms of
simulated time. The eleven runs of the ``bench`` check simulated 799 us in
13.8 s of wall clock, 43 to 76 us/s a run, so one such run would take about
3.5 to 6 minutes alone, against sign-off's guidance of 40 s for all runs
together, which gatesim and the mutants repeat. We added no long run.

Bench run times of the fourth run
---------------------------------

The simulated time of every run is unchanged. The ``bench`` check took 81 s
and 89 s and the mutants 683 s, against 66 s and 618 s in the third run,
with the machine's load average at 13 to 16 on 15 cores from the layout
runs. The eleven runs of the ``bench`` check took 13.8 s of wall clock
together, against 8.7 s in the third run, for the same simulated times.
``make bank-order`` took 40 s (22 s of build without C++ optimization) and
``make mutant-proofs`` 4 s.

Not checked: the whole CI run was not timed with ``make bank-order`` in it,
and ``bank_order_tb`` runs on the RTL only, never on a netlist.
