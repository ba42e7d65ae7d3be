Hold by corner
==============

Worst hold path of each level in each mode and corner, from the whole
sign-off runs of ``second_pass`` (the first path of
build/signoff/LEVEL/timing/MODE/CORNER/hold.rpt), with the hold-buffer area
that ``make own-hold-buffers`` measured on the same databases. The top is
timed with the partitions' views.

Partition
---------

=====  ======  ==========  ===============================================================
mode   corner  slack (ps)  path
=====  ======  ==========  ===============================================================
func   SS      +46.6       u_status/occupancy[5] -> u_read/code_errors[2]
func   TT      +28.7       u_status/occupancy[5] -> u_read/code_errors[2]
func   FF      +15.4       u_read/read_enable -> u_buffer/u_regfile (skew RAM)
shift  SS      +46.6       u_status/occupancy[5] -> u_read/code_errors[2]
shift  TT      +28.7       u_status/occupancy[5] -> u_read/code_errors[2]
shift  FF      +15.4       u_read/read_enable -> u_buffer/u_regfile (skew RAM)
=====  ======  ==========  ===============================================================

Hold buffers: 2,340 HB4xp67, 238.8 um2, 6.60% of standard-cell area (limit 8%).

Top
---

=====  ======  ==========  ===============================================================
mode   corner  slack (ps)  path
=====  ======  ==========  ===============================================================
func   SS      +24.9       u_segments.table_entry[25][3] -> table_entry[24][3]
func   TT      +17.8       u_segments.table_entry[25][3] -> table_entry[24][3]
func   FF      -14.4       u_line_store.write_word[208] -> g_bank[9] SRAM wd_in[208]
shift  SS      +17.0       u_sdi1.crc_group[2][6] -> u_sdi1.stage_words[14]
shift  TT      +4.8        u_sdi1.crc_group[2][6] -> u_sdi1.stage_words[14]
shift  FF      -14.4       u_line_store.write_word[208] -> g_bank[9] SRAM wd_in[208]
=====  ======  ==========  ===============================================================

Hold buffers: 4,561 (4,558 HB4xp67), 465.4 um2, 6.85% of standard-cell area
(limit 10%). At FF, 40 SRAM write-data pins miss in func and 29 in shift; they
stand in ``signoff/pending``. The shift figures are with hold taken off the
scan flops' D pins and the synchronizer first stages (see the shift SDC); the
first run without those exceptions read -73.4, -91.1 and -99.8 ps at SS, TT
and FF between the core and SDI trees.
