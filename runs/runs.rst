Runs
====

Timing at the slow corner with 5% OCV, uncertainty and ideal clocks, before
clock tree synthesis. Area is standard-cell area.

=================  =====================  ==========  =========  =========  ========  =====  ========
run                level, stage           WNS (ps)    TNS (ps)   hold (ps)  overflow  DRC    area um2
=================  =====================  ==========  =========  =========  ========  =====  ========
trial_netlist      frl_lane, detailed pl  +155.8      0          -11.9      n/a       n/a    3,413
trial_netlist      bowral_fsc, detailed   -51.5       -2,340     n/a        n/a       n/a    n/a
pacing_path        bowral_fsc, detailed   -25.8       -43.9      n/a        n/a       n/a    n/a
=================  =====================  ==========  =========  =========  ========  =====  ========

Hold is at the fast corner. The top's hold before the clock tree was not read
as a figure, since the partitions' views carried no clock latency yet. No run
has reached global routing, so there is no overflow or DRC count.
