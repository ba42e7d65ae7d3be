Hold by corner
==============

Worst hold path of the partition in each mode and corner, from the whole
sign-off run of ``first_pass`` (build/signoff/frl_lane/timing/MODE/CORNER/hold.rpt),
with the hold-buffer area that make own-hold-buffers measured on the same
database.

=====  ======  ==========  ===============================================================
mode   corner  slack (ps)  path
=====  ======  ==========  ===============================================================
func   SS      +46.5       u_status/occupancy[5] -> u_read/read_address[2]
func   TT      +29.6       u_status/occupancy[5] -> u_read/read_address[2]
func   FF      +17.2       u_read/head_entry[19] -> u_read/fixed_word[10]
shift  SS      +46.5       u_status/occupancy[5] -> u_read/read_address[2]
shift  TT      +29.6       u_status/occupancy[5] -> u_read/read_address[2]
shift  FF      +17.2       u_read/head_entry[19] -> u_read/fixed_word[10]
=====  ======  ==========  ===============================================================

Both modes report the same worst path: it lies inside the core tree, and
shift only moves that tree by its source latency. Hold between the two trees
in shift is excepted in the partition's shift SDC (scan_en selects SI at every
scan flop and no chain leaves its tree; own-scan-chains checks the second
part).

Hold buffers: partition 3,267 BUFx2 (238.2 um2, 6.63% of standard-cell area,
limit 8%); top after its tree 6,201 (452.1 um2, 6.61%, limit 10%). The top has
no routed database yet, so it has no sign-off hold report.
