# Release 1.1's ECO stages

The top's ECO stages of release 1.1 as they stood at commit 5a89793, where
they run: `make bowral_fsc-eco2` in a checkout of that commit builds the
first round (`eco`), the threshold swaps on the paths into the partitions
(`eco_flat`, from `eco_flat_paths.tcl` and `eco_flat.tcl`) and the second
round (`eco2`), which rebuilt the lane clock trunks of `u_lane2` and
`u_lane3` as columns on M6 and M7, on the fourth pass's routed database.

The current layout does not need them: the lane trunks are built in the
top's clock-tree stage (`flow/bowral_fsc/pre_cts.tcl`), and the two ECO
rounds of `flow/bowral_fsc/eco.mk` repair timing, slew and hold on the routed
database. No make target and no CI step reads this folder; the files are kept
unchanged, with the paths and make variables of that commit, so they do not
run from the current tree.
