Integration notes
=================

Whirligig-IQ is delivered as one hardened block, ``wiq_top``, which contains
eight placements of the hardened tile ``wiq_tile``. You place ``wiq_top`` as
a macro in the core. This note covers what the core must provide around it.
The ports, registers and protocols are specified in the interface document,
and the implementation in the specification.

Views
-----

=================== ============================================================
View                Contents
=================== ============================================================
GDS                 ``wiq_top`` with the tile merged, and ``wiq_tile`` alone
LEF                 abstract of ``wiq_top`` (pins on M4 to M7, supplies on M9)
Liberty             ``wiq_top`` timing views at SS, TT and FF
netlist             signed-off Verilog netlists of ``wiq_top`` and ``wiq_tile``
SPEF                extracted parasitics of both levels
SDC                 constraints of the modes func, vecoff and shift
UPF                 ``upf/wiq_top.upf``, domains PD_TOP and PD_VEC
pin order           the pin table of the top placement record (runs/)
=================== ============================================================

``make views`` builds them from a clean checkout. The README states which
views have been built and signed off so far.

Supplies
--------

The block has three supply nets: VDD (always on), VDD_VEC (banks 4 to 7,
switched off-chip) and VSS (shared). Both positive supplies are at the same
voltage, so no level shifters are needed. The block's M9 straps sit under a
bump array of 50 um pitch, and the package must connect each bump to the
net in the table below. Positions are the pad centres in the block's own
coordinates (origin at the south-west corner), with 16 um pads. The middle
band and the south row carry a checkerboard of VDD and VSS. Over the vector
row the assignment is the block's own, with a VDD_VEC bump above every
vector tile column and VSS within one pitch of every vector tile centre.

====== ====== ======= ====== ======= ======= ======= =======
Row    y (um) x = 36  x = 86 x = 136 x = 186 x = 236 x = 286
====== ====== ======= ====== ======= ======= ======= =======
vector 132.3  VDD_VEC VSS    VDD_VEC VDD_VEC VSS     VDD_VEC
middle 82.3   VSS     VDD    VSS     VDD     VSS     VDD
south  32.3   VDD     VSS    VDD     VSS     VDD     VSS
====== ====== ======= ====== ======= ======= ======= =======

The file ``flow/top/bumps.csv`` holds the same map with exact positions.
The static drop inside the block is held to 1.9% of the supply at the top
level and 0.5% in each tile, at the workload's power at the slow corner. The
core's grid and package must keep their own share so that the total stays
within 3% at 1.25 times the power of the full-issue workload.

Clocks and resets
-----------------

``clk`` (850 MHz) and ``reg_clk`` (250 MHz) are asynchronous to each other.
Both resets are asynchronous at the pin and synchronized inside. Hold
``rst_n`` low for at least four ``clk`` cycles and ``reg_rst_n`` for at least
four ``reg_clk`` cycles. After ``rst_n``, rename must restart its credit
counters at ENTRIES for every bank and may dispatch once ``cred_hold`` has
been low for one cycle.

Rename and the execution clusters
---------------------------------

The port budgets assume that rename launches dispatch inputs so that they
arrive by 45% of the cycle, takes credits from 45% of the cycle, and that the
execution clusters drive the wakeup buses by 35% and take issued ops from 30%
of the cycle. Every pin is driven by the equivalent of ``BUFx4_ASAP7_75t_L``
and sees about 10 fF. Dispatch and credit pins are on the north edge above
each bank's column, issue pins on the south edge below each column, and the
wakeup pins in the middle of the south edge.

Vector row power sequence
-------------------------

The power controller drives ``pwr_vec_iso``. It must raise it before the
regulator drops VDD_VEC and lower it only after VDD_VEC is back. Follow the
off and on sequences of the interface document: write the limits of banks 4
to 7 back to ENTRIES and let rename drain those banks before raising
``pwr_vec_iso``. The isolation clamps are part of the block and sit in the
always-on logic, so the core needs no isolation cells of its own at the
block's outputs.

Test
----

The block has eleven scan chains (interface document, Scan), shifted at up
to 100 MHz in mode shift with ``scan_mode`` and ``scan_en`` high. Chains 4
to 7 lie in the vector row, so VDD_VEC must be on, and ``pwr_vec_iso`` low,
while you shift them.
