Hold by corner
==============

The hold reports of run ``third_pass`` are in ``handoff/hold``, one for each
level, mode and corner and for the flat run across the hierarchy, each with
its slack histogram, its worst paths and both levels' hold-buffer area. They
are written by ``make handoff`` from the whole sign-off runs and the flat run
of the own checks. The worst slack of each, in ps (the top's shift figures
include the output ports' hold):

=========================  ===========  ===========  ===========
report                     SS           TT           FF
=========================  ===========  ===========  ===========
frl_lane, func and shift   +46.3        +28.2        +17.5
bowral_fsc, func           +11.9        +4.6         -2.6 (3)
bowral_fsc, shift          +11.9        -12.6 (2)    -27.8 (9)
flat, func                 +11.9        +4.6         -2.6 (3)
flat, shift                +11.9        +4.6         -2.6 (2)
=========================  ===========  ===========  ===========

The number of violating endpoints is in parentheses. The flat run's partition
copies read +46.3, +28.2 and +17.5 ps, as the partition alone does. Hold
buffers are 2,354 in the partition (240.3 um2, 6.63% of standard-cell area,
limit 8%) and 4,206 at the top (429.3 um2, 6.31%, limit 10%).

The top's misses in shift at TT and FF are the output ports of u_lane0's
chains (``scan_out[11]`` to ``scan_out[47]``), which the flat run does not
time as ports; at FF in both modes they are three SDI formatter scan inputs.
