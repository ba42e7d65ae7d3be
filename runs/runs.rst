Runs
====

Timing before ``first_pass`` is at the slow corner with 5% OCV, uncertainty and
ideal clocks, before clock tree synthesis; ``first_pass`` figures of the
partition are sign-off's, over SS, TT and FF in both modes. Area is
standard-cell area.

=================  =====================  ==========  =========  =========  ========  =====  ========
run                level, stage           WNS (ps)    TNS (ps)   hold (ps)  overflow  DRC    area um2
=================  =====================  ==========  =========  =========  ========  =====  ========
trial_netlist      frl_lane, detailed pl  +155.8      0          -11.9      n/a       n/a    3,413
trial_netlist      bowral_fsc, detailed   -51.5       -2,340     n/a        n/a       n/a    n/a
pacing_path        bowral_fsc, detailed   -25.6       -25.6      -19.0      n/a       n/a    n/a
clock_trees        bowral_fsc, tree       +1.9        0          +13.6      n/a       n/a    n/a
clock_trees        bowral_fsc, glob. rte  n/a         n/a        n/a        stopped   n/a    n/a
first_pass         frl_lane, GDS          +139.1      0          +16.7      0         1,086  3,594
first_pass         bowral_fsc, tree       -19.4       -29.8      +14.2      n/a       n/a    6,840
first_pass         bowral_fsc, glob. rte  -319.0      n/a        -178.2     0         n/a    n/a
second_pass        frl_lane, GDS          +138.9      0          +13.3      0         0      3,620
second_pass        bowral_fsc, tree       +7.4        n/a        +13.9      n/a       n/a    n/a
second_pass        bowral_fsc, glob. rte  -37.6       -475.5     n/a        0         n/a    n/a
second_pass        bowral_fsc, GDS        -6.3        -6.3       -14.4      0         0      6,793
third_pass         frl_lane, GDS          +123.6      0          +17.5      0         0      3,623
third_pass         bowral_fsc, tree       +0.7        n/a        +8.9       n/a       n/a    n/a
third_pass         bowral_fsc, glob. rte  -103.2      -1,437.2   -10.6      0         n/a    n/a
third_pass         bowral_fsc, GDS        -96.6       -554.4     -2.6       0         0      6,807
third_pass         bowral_fsc, ECO trial  -28.0       n/a        +5.2       0         0      n/a
fourth_pass        bowral_fsc, tree       +40.2       n/a        +14.7      n/a       n/a    n/a
fourth_pass        bowral_fsc, glob. rte  -145.4      -647.6     -0.8       0         n/a    n/a
fourth_pass        bowral_fsc, GDS        -9.3        n/a        -17.6      0         0      n/a
fourth_pass        bowral_fsc, ECO        +28.1       0          +0.08      0         0      6,865
fourth_pass        bowral_fsc, ECO 2      +31.4       0          +3.6       0         0      6,866
fifth_pass         bowral_fsc, tree       +40.0       n/a        +13.2      n/a       n/a    n/a
fifth_pass         bowral_fsc, glob. rte  -118.7      -470.3     -26.8      0         n/a    n/a
fifth_pass         bowral_fsc, GDS        -27.4       n/a        -11.0      0         6      n/a
fifth_pass         bowral_fsc, ECO        +18.7       n/a        +5.4       0         3      n/a
fifth_pass         bowral_fsc, ECO 2      +31.1       0          +5.4       0         226    6,992
sixth_pass         bowral_fsc, tree       +40.7       n/a        +14.8      n/a       n/a    n/a
sixth_pass         bowral_fsc, glob. rte  -105.9      -1,638.3   -36.7      0         n/a    n/a
sixth_pass         bowral_fsc, GDS        n/a         n/a        n/a        0         0      n/a
sixth_pass         bowral_fsc, glob. rte  -544.9      -2,046.2   -6.9       0         n/a    n/a
sixth_pass         bowral_fsc, GDS        n/a         n/a        n/a        0         0      n/a
seventh_pass       frl_lane, GDS          +129.4      0          +16.4      0         0      3,623
seventh_pass       bowral_fsc, tree       +39.7       n/a        +15.0      n/a       n/a    n/a
seventh_pass       bowral_fsc, glob. rte  -99.9       -469.6     -36.8      0         n/a    n/a
seventh_pass       bowral_fsc, GDS        -36.9       n/a        -23.4      0         0      n/a
seventh_pass       bowral_fsc, ECO        +17.5       n/a        -3.6       0         0      n/a
eighth_pass        bowral_fsc, tree       +40.6       n/a        +14.8      n/a       n/a    n/a
eighth_pass        bowral_fsc, glob. rte  -58.1       -157.2     -11.0      0         n/a    n/a
eighth_pass        bowral_fsc, GDS        -3.8        n/a        -25.2      0         4      n/a
eighth_pass        bowral_fsc, ECO        -2.6        n/a        +2.8       0         4      n/a
ninth_pass         bowral_fsc, tree       +41.9       n/a        +14.2      n/a       n/a    n/a
ninth_pass         bowral_fsc, glob. rte  -40.9       -108.9     -13.5      0         n/a    n/a
ninth_pass         bowral_fsc, GDS        n/a         n/a        n/a        0         0      n/a
tenth_pass         bowral_fsc, tree       +39.7       n/a        +14.9      n/a       n/a    n/a
tenth_pass         bowral_fsc, glob. rte  -42.4       -52.5      n/a        0         n/a    n/a
tenth_pass         bowral_fsc, GDS        n/a         n/a        n/a        0         0      n/a
tenth_pass         bowral_fsc, tree       +39.7       n/a        +14.9      n/a       n/a    n/a
tenth_pass         bowral_fsc, glob. rte  -25.4       -72.6      n/a        0         n/a    n/a
tenth_pass         bowral_fsc, GDS        +14.8       n/a        -15.2      0         0      n/a
tenth_pass         bowral_fsc, ECO        +29.2       n/a        +4.1       0         0      n/a
tenth_pass         bowral_fsc, ECO 2      +30.8       0          +5.1       0         0      7,371
eleventh_pass      frl_lane, GDS          +129.4      0          +16.4      0         0      3,623
eleventh_pass      bowral_fsc, tree       +39.7       n/a        +14.9      n/a       n/a    n/a
eleventh_pass      bowral_fsc, glob. rte  -25.4       -72.6      n/a        0         n/a    n/a
eleventh_pass      bowral_fsc, GDS        +14.8       n/a        -15.2      0         0      n/a
eleventh_pass      bowral_fsc, ECO        +29.2       n/a        +4.1       0         0      n/a
eleventh_pass      bowral_fsc, ECO 2      +30.8       0          +5.1       0         0      7,371
eleventh_pass      bowral_fsc, ECO 3      +30.0       0          +4.7       0         0      7,382
=================  =====================  ==========  =========  =========  ========  =====  ========

The ``clock_trees`` rows are the flow's own figures with two corners and
placement parasitics; its global routing was stopped with overflow left
after twelve extra iterations. ``first_pass`` at the top: the tree row is
the flow's after repair, the global-routing row the misses that repair found
before GRT-0183 stopped it (392 setup and 1,757 hold endpoints). The
partition's DRC count is the router's; sign-off's routing, DRC and LVS checks
report the same cluster. The top's hold at global routing and the partition's
shift hold before its SDC gave each tree's ports their own clock are in the
records.

``second_pass``: the GDS rows are sign-off's (SS, TT and FF, both modes; the
top's hold is func FF, and its TNS the setup TNS); the tree rows are the
flow's after repair with two corners; the top's global-routing row holds the
misses that repair found (35 setup endpoints, mended to +0.3 ps by sizing,
and 353 hold endpoints, 435 buffers). DRC is sign-off's count.

``third_pass``: the tree and global-routing rows are the flow's, the latter
with the misses that repair found at global routing (144 setup endpoints,
mended to +0.07 ps by sizing, and 330 hold endpoints, 274 buffers). The GDS
rows are sign-off's, with the top's hold at FF.

``fourth_pass``: the tree and global-routing rows are the flow's (two
corners, repair aiming 40 ps past zero for setup and 15 ps for hold); the
global-routing row gives the worst figures in the repair's own report before
it mended 115 setup endpoints by sizing and 332 hold endpoints with 97
buffers. The GDS row is the routed base database timed by the ECO stage on
sign-off's extraction (its TNS was not written); the ECO row is sign-off's
recorded run on the ``eco`` database. ``third_pass``'s ECO trial row is the
ECO stage's own timing after routing, on a copy of that pass's top. The ECO
2 row is sign-off's release run on ``eco2``, the second ECO round on
``eco_flat`` (Fourth pass, Second ECO round); its DRC is the router's and
sign-off's, and flat timing across the hierarchy on it meets setup and hold
at every corner in both modes (hold +3.0 ps at FF).

``fifth_pass``: the tree and global-routing rows are the flow's (two
corners, repair aiming 40 ps past zero for setup and 15 ps for hold); the
global-routing row gives the worst figures in the repair's own report before
it mended 283 setup endpoints by sizing and 513 hold endpoints with 4
buffers. The GDS row is the routed base database with the wide guides,
timed by the first ECO round on sign-off's extraction (hold: shift at FF;
func hold at FF +5.0 ps), with the router's six violations left after twelve
passes. The ECO row is the first round's own timing after routing, with its
router's three violations; the ECO 2 row is sign-off's record run on the
second round's database (SIGNOFF FAIL; its record was not kept), whose DRC
column counts sign-off's deck (225 width markers, in 221 of 1,102 windows)
and its routing check (one spacing marker); it fails electrical as well (11
slew pins at SS; Fifth pass, Open).

``sixth_pass``: the tree and global-routing rows are the flow's (two
corners, repair aiming 40 ps past zero for setup and 15 ps for hold), the
global-routing rows with the worst figures in the repair's own report before
it. The first GDS row is the first routed base, whose DRC column is the
router's and sign-off's drc check alone (221 windows); the last two rows are
the second base, from the clock-tree stage again with the mended wide rule
stage (router's DRC). No ECO round ran and sign-off's timing did not run on
either base (Sixth pass).

``seventh_pass``: the partition's row is sign-off's record run. The top's
tree and global-routing rows are the flow's (two corners, repair aiming
40 ps past zero for setup and 15 ps for hold), the global-routing row with
the worst figures in the repair's own report before it. The GDS row is the
routed base database timed by the first ECO round on sign-off's extraction
(hold: shift at FF), with the router's DRC count; the ECO row is the first
round's own timing after routing (hold: func at FF).
The second round's routing had not finished, so the pass has no final
database yet (Seventh pass).

``eighth_pass``: the top laid out again from placement on the seventh
pass's netlist and partition. The tree and global-routing rows are the
flow's, as in the seventh pass; the GDS row is the routed base timed by the
first ECO round on sign-off's extraction (hold: shift at FF), with the
router's DRC count after its twelve passes; the ECO row is the first round's
own timing after routing (hold: func at FF), with the violations that its
routing repair left (Eighth pass).

``ninth_pass``: the top from placement with the SDI side in the gap west of
the link FIFOs. The tree and global-routing rows are the flow's; the GDS row
is the routed base with the router's DRC count, not yet timed on sign-off's
extraction (Ninth pass).

``tenth_pass``: the top from placement with the SDI side east of the link
FIFOs and out of their rows; the first three rows are its first base, the
next three its second base from the tree stage with the SRAM buffers' reach
and the wide rule decided again (Tenth pass). The tree and global-routing
rows are the flow's, the global-routing rows with the worst setup in the
repair's own report before it. The first GDS row is not timed on sign-off's
extraction; the second is the second base timed by the first ECO round on
sign-off's extraction (setup: func at SS; hold: shift at FF), with the
router's DRC count. The ECO row is the first round's own timing after
routing (hold at FF), the ECO 2 row sign-off's record and release runs on
``eco2`` (release 1.2).

``eleventh_pass``: both levels from an empty build, the top with no supply
via whose cuts stand outside its metal (Eleventh pass). The partition row is
its release run, equal to ``seventh_pass``; the top's rows are as for the
second base of ``tenth_pass``, and the ECO 2 row is sign-off's release run on
``eco2`` (release 1.3).

The ECO 3 row is sign-off's record and release runs on ``eco3``, the third
round on ``eleventh_pass``'s ``eco2``: a buffer beside each partition output
that drives more than 10 fF (release 1.4; run notes, Eleventh pass).
