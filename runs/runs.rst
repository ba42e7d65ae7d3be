Runs
====

Timing at the slow corner with 5% OCV, uncertainty and ideal clocks, before
clock tree synthesis. Area is standard-cell area.

=================  =====================  ==========  =========  =========  ========  =====  ========
run                level, stage           WNS (ps)    TNS (ps)   hold (ps)  overflow  DRC    area um2
=================  =====================  ==========  =========  =========  ========  =====  ========
trial_netlist      frl_lane, detailed pl  +155.8      0          -11.9      n/a       n/a    3,413
trial_netlist      bowral_fsc, detailed   -51.5       -2,340     n/a        n/a       n/a    n/a
pacing_path        bowral_fsc, detailed   -25.6       -25.6      -19.0      n/a       n/a    n/a
=================  =====================  ==========  =========  =========  ========  =====  ========

Hold is at the fast corner, core_clk only. At the top sdi_clk hold reads
-109.7 ps before any tree, on the SDI outputs against their pin window. The
first top run's hold was not read as a figure, since its partition views were
interim ones. No run
has reached global routing, so there is no overflow or DRC count.
