Release 1.0
===========

Release 1.0 of Bowral-FSC is the lane partition ``frl_lane`` of run
``third_pass`` and the top ``bowral_fsc`` of run ``fourth_pass`` after its two
ECO stages (database ``eco_flat``). It goes to chip integration with the
hand-off package in ``handoff/`` and the integration notes. The design is not
signed off as a whole: both levels pass sign-off, and four of the project's
own targets are missed (below).

Sign-off
--------

Every figure below comes from commit 1b456f6, whose configuration names the
released databases, unless another commit is named.

==========  ========================  ======  =============================================
level       run                       cores   verdict
==========  ========================  ======  =============================================
frl_lane    ``--release``             3       SIGNOFF PASS, 30 checks (frozen, antenna,
                                              levels and faults not applicable)
bowral_fsc  ``--release``             8       SIGNOFF PASS, 30 checks (frozen, antenna,
                                              rebuilt and faults not applicable), the
                                              record's 16 figures within 2%
bowral_fsc  ``--record``, on ``eco``  8       SIGNOFF PASS, 29 checks, commit d8470bc; the
                                              top's rows of ``runs/signoff.csv``
frl_lane    ``--record``              n/a     SIGNOFF PASS, 28 checks, run ``third_pass``;
                                              the partition's rows of ``runs/signoff.csv``
==========  ========================  ======  =============================================

Each run is ``signoff run signoff/LEVEL.toml`` with the options given.

The release run of the top compares its figures with the record made on
``eco``. The two databases differ in six cells of the core reset tree, which
``eco_flat`` moves to the fastest threshold with their footprints and wires
unchanged.

Main figures of the record runs:

=======================  ================  ================
figure                   frl_lane          bowral_fsc
=======================  ================  ================
die area                 8,047.2 um2       107,775 um2
standard-cell area       3,622.9 um2       6,865.4 um2
setup slack (SS TT FF)   +123.6 ps         +28.1 ps
hold slack (SS TT FF)    +17.5 ps          +0.08 ps
power                    8.52 mW           166.85 mW
wire length              116,268 um        779,371 um
=======================  ================  ================

Figures that depend on the SRAMs are estimates, since the macros have only a
typical view.

Open
----

These are the project's own checks, run by ``make own-checks`` on the
released databases. Each stands in ``signoff/pending`` with its figure and
the attempts made.

- Flat timing across the hierarchy misses hold by 0.1 ps at FF at one
  endpoint (``u_front.u_merge.count[1][1]``, from ``u_lane1``'s
  ``rd_valid``), which sign-off on the partition views reads at +0.08 ps.
  Its gates are at the slowest threshold, so only a delay cell in another
  routed ECO round can mend it.
- ``core_clk`` reaches the registers at 497.5 to 599.6 ps at SS against
  595 ps, with 102.1 ps of skew against 100 ps (110.2 and 116.7 ps at TT and
  FF).
- ``sdi_clk`` reaches the registers at up to 512.2 ps at SS against 350 ps
  (skew 66.6 ps, met). In ``third_pass`` the mux, its buffer and the wire
  from the south edge took 188 ps before the tree's root, and latency
  matching holds every leaf near the latest. This pass did not change that
  part of the tree.
- ``lane_clk_2`` and ``lane_clk_3`` reach their registers at 357.6 and
  402.1 ps at SS against 350 ps; lanes 0 and 1 meet.

The hold miss is a real miss of the netlist as built, by 0.1 ps at FF. The
clock targets are the specification's budgets for the chip's clock planning,
which must take the insertion as measured (integration notes, Clocks and PHY timing).

Reproduction and times
----------------------

The released databases were built by the targets that ``make signoff`` runs,
stage by stage, on this machine (15 cores) with other runs beside them:

===================================  ==========  ===============
step                                 threads     time
===================================  ==========  ===============
top flow, synthesis to GDS           8           73 min
ECO stage, with one routing retry    8           46 min
flat threshold swaps (eco_flat)      8           8 min
top sign-off, whole (record)         8           29 min
top sign-off, whole (release)        8           30 min
partition sign-off, whole (release)  3           20 min
hand-off package, flat runs done     3           1 min
===================================  ==========  ===============

The partition's flow took about 30 minutes on 7 threads in ``third_pass``. A
complete ``make signoff`` and ``make handoff`` from a clean checkout was not
run for this release, so the claim that they reproduce the released figures
within sign-off's 2% record band rests on the stage-by-stage builds above,
which started from committed files.
