Register port mend of releases 1.4.1 and 1.2.1
==============================================

Releases 1.0 to 1.4 clear ``req_seen_q`` in core reset, so a register
access that a core reset meets just after its perform is performed again
when the reset ends, and ``reg_ack`` drops for the length of the reset. The
mend keeps ``req_seen_q`` in core reset while the synchronized request is
high (specification, section "Register port mend"). It is made on the routed
tops of release 1.4 (release 1.4.1, in metal alone) and of the 900 MHz
release 1.2 (release 1.2.1, with two new cells). The same stage names the
clamp enable ``clamp_pass``, which the power intent names as the isolation
signal and which no earlier netlist held. The figures below come from the
runs in the working build unless a section names a release run.

The case
--------

``regport_reset`` places ``rst_n`` at each distance from 3 clk edges before
to 4 after a read's perform, with a second read queued behind it, once with
a user that lowers ``reg_req`` at once and once with one that holds it
(Verification, section "Register port mend"). On the RTL of release 1.4
the bench stops at the first mismatch:

.. code-block:: text

   run regport_reset: reg_clk cycle 105: reg_ack expected 1, got 0

Run again with ``+max_errors=1000``, the same bench reports 101 mismatches
in 15 separate stretches of the run. Each stretch is a gap in ``reg_ack``
followed by read data of ``0x28`` (ENTRIES), which is ``LIMIT_0`` as the
reset left it, read a second time after the reset, where the case wrote
another value before the read:

.. code-block:: text

   run regport_reset: reg_clk cycle 136: reg_ack expected 1, got 0
   run regport_reset: reg_clk cycle 138: reg_rdata (addr 2a) expected 0000000b, got 00000028 (mask ffffffff)

On the mended copies the three run lists pass, 12 runs each, in 8.8 to
9.8 s of simulation.

The change in gates
-------------------

The mended next state is the old one OR ``req_sync & req_seen_q``, so the
stage keeps the old cone and adds an inverter on the register's QN and an
AND-OR into its D (``flow/eco/regport.tcl``).

======================= ==================================== ====================================
Item                    Release 1.4.1                        Release 1.2.1
======================= ==================================== ====================================
start                   ``build/sp/top/10_final.odb``        ``build/g900/top/10_final.odb``
gates                   ``spare_regport_inv0`` (INVx2),      ``regport_seen_inv`` (INVx2),
                        ``spare_regport_ao22`` (AO22x1),     ``regport_next_ao21`` (AO21x1), at
                        7.24 um from the register, the AO22  (63.8, 87.2) um
                        pair A1/A2 on the old D and the
                        group's tie-high
cells added, removed,   0, 0, 0, 0                           2, 0, 0, 0 (232,385 fillers taken
resized, moved                                               out and placed again)
nets routed again       5 (9 in the sign-off count, which    3, with the two new nets
                        takes the group's tie nets and the
                        renamed net)
router violations       0                                    0
clamp enable            ``_01601_`` renamed ``clamp_pass``   ``_01601_`` renamed ``clamp_pass``
final stage WNS, hold   +26.4 ps, +17.5 ps (release 1.4:     +2.2 ps, +17.4 ps (release 1.2:
                        +26.4 ps, +17.5 ps)                  +2.2 ps, +17.4 ps)
======================= ==================================== ====================================

The incremental global route reports 11 and 12 tracks of overflow, all in
the north margin, as the start layouts' own global route of the top does.
The stage's timing on the placement estimate before routing (-3.3 ps and
-102.5 ps) is not a figure of the layout: it values every wire of the
routed top from the placement alone, and the extracted figures above
replace it.

The new path into ``req_seen_q`` of release 1.4.1, at FF in func, runs from
the register's own QN through the two spare gates:

.. code-block:: text

   199.2 ^ u_regport.req_seen_q$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   203.7 v spare_regport_inv0/Y (INVx2_ASAP7_75t_L)
   221.5 v spare_regport_ao22/Y (AO22x1_ASAP7_75t_L)
   222.0 v u_regport.req_seen_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
          43.9   slack (MET)

Sign-off in the working build
-----------------------------

``wiq_top-rp`` and ``wiq_top-rp-busy`` passed every check but the record
item on their first runs, as ``runs/signoff.csv`` had no rows for them. A
run of the checks that give the main figures with ``--record`` wrote those
rows. ``frozen`` found no change of ports, pins, pin order, outline, clock
tree or base layers. Both mutant runs drew the same 30 mutants over all modules, and the
survivor of the gating that every top run of releases 1.3 to 1.4 left,
number 20, was caught by ``slice_wake`` in both.

=================== ============== ============== ==============
Figure              ``wiq_top-sp`` ``wiq_top-rp`` ``-rp-busy``
                    (release 1.4)
=================== ============== ============== ==============
setup, SS           +50.7 ps       +50.5 ps       +50.5 ps
hold, FF            +16.6 ps       +16.6 ps       +16.6 ps
power, SS           29.194 mW      29.194 mW      55.563 mW
mutants caught      28 of 30       28 of 30       28 of 30
survivors           2, 20          2, 15          0, 2
=================== ============== ============== ==============

Survivor 2 is the payload clock gate's of every earlier draw. Survivor 15
(the core reset pin stuck in the logic of ``rst_pin``) is caught by
``scan`` and survivor 0 (a constant bit of the group compare in
``u_tile7.u_select``) by ``wakeup``, each in the other list.

The own checks that are new with the mend passed in the working build:
``make rp-upf-check-unnamed`` (release 1.4's netlist fails the power intent
check: ``isolation signal clamp_pass is not in the netlist``), ``make
rp-spare-check-taken-bad`` (the spare check fails with the two taken gates
left out, and with an unused gate named), ``make rp-spare-check-top``,
``make rp-layout-check``, ``make rp-pin-order-check``, and the flat timing
judge's self-test with the setup margin of 20 ps.

Release runs
------------

Both releases ran from ``73c5faa`` in fresh clones (record "Releases"). The
layouts equal those of the working build, and every figure above repeats.

==================== ================== ==================== ==================
Figure               ``wiq_top-rp``     ``wiq_top-rp-busy``  ``wiq_top-rp900``
==================== ================== ==================== ==================
setup at SS          +50.5 ps           +50.5 ps             +9.3 ps
hold at FF           +16.6 ps           +16.6 ps             +16.7 ps
power at SS          29.194 mW          55.563 mW            69.792 mW
drop VDD, VDD_VEC,   1.32, 0.39, 1.37%  1.50, 0.87, 1.52%    1.66, 1.12, 1.64%
VSS at SS
mutants caught       28 of 30           28 of 30             29 of 30
cells added          0                  0                    2
nets rerouted        9                  9                    7
verdict              SIGNOFF PASS       SIGNOFF PASS         SIGNOFF PASS
==================== ================== ==================== ==================

Flat timing is +41.8 ps setup and +11.7 ps hold at 850 MHz, against the
margin of 20 ps, and +13.9 ps and +9.8 ps at 900 MHz. The excerpts of the
three runs are ``signoff_wiq_top_rp.txt``, ``signoff_wiq_top_rp_busy.txt``
and ``signoff_wiq_top_rp900.txt`` in this folder.
