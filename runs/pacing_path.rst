Pacing path at the top
======================

The first placement of the top missed core_clk by 51.5 ps. The flow's report,
at the slow corner with 5% OCV, uncertainty and ideal clocks, read::

    core_clk  WNS -51.5 ps  TNS -2340.0 ps  95 endpoints
    u_store.u_line_store.fill[1][2] -> g_bank[9].u_bank.row[5]  20 stages, 893 ps

Every failing endpoint was in the line store's arbitration: the bank row
registers, the arbiter's rotation and the readers' request and grant
registers. The path ran from the six-bit fill copies beside the arbiter
through the fill compare, the five-way rotating arbitration and the row
select into the registered bank request.

Fix
---

- The fill copies are compared with the reader's limit into a one-bit
  register per reader, so the one-cycle decision starts from a ready bit
  instead of a six-bit subtraction. The copies stay beside the arbiter.
- The rotating arbiter is a fixed-priority pick among the requests above the
  last granted reader (a four-bit mask register), else among all requests.
  The order at the banks is the one that the interface notes give.
- The link reader computes its next HD line a cycle ahead, and its FIFO word
  gets one more register stage.

A random simulation compared the old and the new bank for 200,000 cycles
(140,319 grants) and the old and the new reader for 12 million cycles, with
no difference other than the reader's FIFO write coming one cycle later. All
eleven bench runs pass, and the top as Yosys reads it passes the workload run.

Result
------

=====================  ==========  ===========  =========
run                    core_clk    TNS          endpoints
=====================  ==========  ===========  =========
before                 -51.5 ps    -2,340 ps    95
after                  -25.8 ps    -43.9 ps     3
after, rebuilt         -25.6 ps    -25.6 ps     1
=====================  ==========  ===========  =========

The last row is ``make bowral_fsc-timing`` on the committed RTL with the
partition's views from its placed database::

    slow  max  core_clk       worst     -25.6 ps  tns       -25.6 ps  failing endpoints 1
    slow  max  sdi_clk        worst    1517.7 ps  tns         0.0 ps  failing endpoints 0
    slow  max  lane_clk_0     worst    3384.9 ps  tns         0.0 ps  failing endpoints 0

The bank requests now have about 140 ps of slack and the worst bank row
register 162 ps, set by the writer's free-segment path. The endpoints left
start at the top's reset register ``lane_core_rst_n[0]``: the partitions'
``core_rst_n`` inputs against their 30% input budget, and in the rebuilt run
the core reset synchronizer of the SDI side. That is within the 5% of
the period that placement is held to, and is left for the clock tree stage,
where the reset registers can be placed beside each partition.
