ECO trial
=========

The ECO stage (``make bowral_fsc-eco``) was run on a copy of the
``second_pass`` top in a work folder of its own, with the partition's
``second_pass`` views. It writes the flow variant ``eco`` and reads the base
variant's final database without writing it. Routing uses four threads.

Cause and fix
-------------

The misses are those that ``second_pass`` left: one setup endpoint at SS,
the line store's write data at FF in both modes, slew on nets that the flow's
repair aimed at the limit itself, and the scan inputs of the partitions'
chains, which the flow's port buffering leaves out since case analysis holds
them.

The stage extracts the base as sign-off does and times it at SS, TT and FF in
both modes; the SPEF is sign-off's byte for byte bar its date line, and the
figures are sign-off's. It then buffers the 48 scan inputs next to their
ports, runs repair_design with a 10% slew margin, and buffers by hand what
repair_design leaves: the two nets into the clock muxes that test_mode holds
constant, and two long SDI tree nets. Setup and hold repair follow with 5 ps
margins, hold in func and then in shift mode. Only new and resized cells are
legalized; the changed nets lose their wires and are routed again.

Extraction leaves its parasitics in the database. Routed after an extraction,
in the same openroad run or from a database written after it, the first pass of
detailed routing read 263,390 and 263,567 violations a fifth of the way
through the die, against 274 from a database that had not been extracted; so
the extraction before the edits and the one after routing each run in an
openroad run that writes no database.

Edits
-----

=======================================  =========================
edit                                     count
=======================================  =========================
port buffers (BUFx2_ASAP7_75t_L)         48
repair_design                            50 buffers in 56 nets
nets split by hand, drivers sized up     17, 3
setup (VT swap)                          1 cell
hold buffers (HB4xp67), func mode        80 for 76 endpoints
hold buffers, shift mode                 none needed
cells added, resized                     195, 4
nets routed again                        381
=======================================  =========================

Figures
-------

From ``6_0_eco_before.log``, the SPEF read at each corner:

=====  =======  ==========  =========  ===============
mode   corner   setup (ps)  hold (ps)  slew violations
=====  =======  ==========  =========  ===============
func   SS       -6.3        +17.0      130
func   TT       +137.0      +4.8       91
func   FF       +192.4      -14.4      96
shift  SS       +6,206.2    +17.0      130
shift  TT       +6,330.5    +4.8       91
shift  FF       +6,397.4    -14.4      96
=====  =======  ==========  =========  ===============

A first run, with the delay cells free for repair_design and without the hand
splits, timed the edited netlist before routing, with the old parasitics on
changed nets and none on new ones: func setup +11.6 ps at SS, hold +5.0 ps
at FF, and 36, 20 and 20 slew violations, most on nets that repair_design had
split and that still carried the parasitics of the whole net.

Detailed routing from the edited database, on four threads beside an
eight-thread routing run:

=========  ==========  =====================
pass       violations  time
=========  ==========  =====================
first      3,764       16 minutes
second     1,383 at    over 13 minutes, not
           70%         finished when recorded
=========  ==========  =====================

What failed or went unchecked
-----------------------------

The routing run had not finished when this was written, so there are no
after figures, no final database or GDS of the ``eco`` variant, and no
sign-off run on it. ``6_2_eco_after.log`` will hold the after figures, and
``--only slack,electrical`` on the result is the next check. Whether the
router ends at no violation within its twelve passes is open.

The hand splits are placed halfway between driver and loads. Their slew was
not checked before routing, since the split nets keep old parasitics until
then. The SDI tree nets that were split take a buffer more, and the effect on
that tree's skew and clock slew was not measured.
