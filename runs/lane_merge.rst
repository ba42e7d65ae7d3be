lane_merge mends
================

Port-level simulations of the top found three faults in lane_merge, each with
input that the specification allows. The changes and their reasons are in the
RTL change record. The figures below come from the sign-off bench and from a
scratch bench around the top-level bench, which adds sources that send each
line's video in groups or in bursts of held-back characters, a core reset at a
chosen point of the super-block, and damaged markers. The scratch bench is not
committed. The runs ``marker_miss``, ``source_groups`` and ``reset_core_skew``
of ``make bench-more`` cover the same cases.

Raster path rate
----------------

The raster path takes up to two characters a cycle, 1% over the source's rate
within a line. lane_merge passed one slice of four characters a cycle, a slice
of four GAPs included, and its queue of two words a lane, against a read
latency of four cycles, left it without a slice for a cycle or two in each
read that it passed quickly. With video sent in groups of 250 characters at
the lane rate, each group cost about nine cycles, some 250 a line, more than
horizontal blanking gives back. Each line ended 43 cycles later against the
source than the one before, and lane 0 overflowed in HD line 1::

    LINE 4 cycles 3831 short 241 nogroup 73 allgap 265
    PEAK lane 0 buffer occupancy 125 words
    BENCH FAIL status interval 2: lane 0 overflows 1

lane_merge now skips every slice of four GAPs, ends a read after its last
slice with another character, and keeps three words a lane, shifted towards
the head so that the head needs no read multiplexer. Lines of the same groups
now end 4,157 to 4,174 cycles apart, as the source's 4,166.7, and evenly paced
lines end in exactly the same cycles as before.

With 60 characters of skew (0, 20, 40 and 60) and frames of three HD lines,
lines counted from the write of their first word to that of their last:

=======================  ==============  ==============  =============  ==========
source                   cycles before   cycles after    peak before    peak after
=======================  ==============  ==============  =============  ==========
evenly paced             3,630 to 3,689  3,630 to 3,745  48             47
groups of 100            3,780 to 3,824  3,619 to 3,742  72             49
groups of 150            3,787 to 3,834  3,626 to 3,734  76             48
groups of 200            3,837 to 3,896  3,634 to 3,736  126, overflow  50
groups of 250            3,830 to 3,835  3,626 to 3,737  125, overflow  52
groups of 392            3,857 to 3,902  3,643 to 3,751  126, overflow  55
bursts of 392 held back  3,845 to 3,889  3,702 to 3,884  no status      79
=======================  ==============  ==============  =============  ==========

The count of an evenly paced line rose because its first word is now written
earlier, after the GAPs of horizontal blanking pass faster, while its last word
waits for the source as before. For the same reason ``bench_line_cycles`` of
``workload`` rose from 3,688 to 3,744 (limit 4,167). Bursts of 392 held-back
characters, each followed by the source holding back again, still put the path
a few words further behind at each burst within a line (peaks of 62, 72, 76
and 78 words over the four quarters of a line on lane 0), which the budget's
row for runs of GAPs covers and horizontal blanking clears.

Alignment after a core reset
----------------------------

With lanes at 0, 30, 30 and 60 characters of skew, a core reset released after
a marker reached lane 0 and before it reached lanes 1 to 3 made lanes 1 to 3
resume a super-block before lane 0. ALIGN held them at that marker until
lane 0's next one: peaks of 48, 125, 125 and 117 words, an overflow on lane 2,
two FLUSH entries. Lanes whose marker head has waited 256 cycles for the
others now drop their super-block until the first compare. Releases swept over
22 lane words in half-word steps at 60 and 64 characters of skew (90 runs)
gave one FLUSH entry each, no overflow and peaks of 69 words at most. Lanes
that resumed at the same marker showed it at their heads within 113 cycles of
each other at 64 characters of skew.

Marker check
------------

Two markers in a row on lane 1 with one bit of character 0's payload flipped
took lane_merge into FLUSH, and three overflowed lanes 0, 2 and 3 at 127 and
128 words. With heads judged by ``rd_marker`` and ``seq`` alone, one, two and
three such markers give no FLUSH and the picture is checked in full.

Synthesis and mutants
---------------------

``make bowral_fsc-synth`` gives 42,626 cells, against 41,438 on the frozen RTL
with the same tools, and reports no problem. Most of the difference is the
third word of each lane's queue. In a generic mapping the longest path in
lane_merge grew from 16 to 21 two-input gates (from a head's count and GAP
flags through the pop to the read requests). It has not been placed or timed.

The first mutant run on these changes caught 25 of 30. Its survivor in
lane_merge tied off the write decode of a separate array of GAP flags, which
left stale flags in the head that no run showed. The flags now travel in the
slot with their word, and the second run caught 26 of 30 and 17 of 20 in
control logic (2 equivalent), the four survivors of all modules being those
of the earlier record.

Open
----

After a compare that finds unequal ``seq`` values, the lanes that are not
behind still wait at their marker for the others' next one. Three markers in a
row on one lane with a damaged ``seq`` overflow three lanes, as on the frozen
RTL. Bounding that wait as well removes the overflow, but a lane slip beyond
the allowed skew then no longer overflows either, which the run ``overflow``
expects.
