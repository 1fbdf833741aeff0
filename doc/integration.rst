Integration notes
=================

Whirligig-IQ is delivered as one hardened block, ``wiq_top``, which contains
eight placements of the hardened tile ``wiq_tile``. You place ``wiq_top`` as
a macro in the core. This note covers what the core must provide around it.
The ports, registers and protocols are specified in the interface document,
and the implementation in the specification.

Views
-----

``make handoff`` collects the views of both signed-off levels into
``build/handoff/`` with a manifest of each file's size, SHA-256 and commit.
The record "Releases", section "Hand-off", lists the files.

=================== ============================================================
View                Contents
=================== ============================================================
GDS                 ``wiq_top`` with the tile merged, and ``wiq_tile`` alone
LEF                 abstracts of ``wiq_top`` (signal pins on M4 and M7,
                    supplies on M9) and of ``wiq_tile``
Liberty             timing views of both levels at SS, TT and FF
netlist             signed-off Verilog netlists of ``wiq_top`` and ``wiq_tile``
SPEF                extracted parasitics of both levels, one file per corner
SDC                 constraints of the modes func, vecoff and shift (tile: func
                    and shift), with every port budget resolved
UPF                 ``wiq_top.upf``, domains PD_TOP and PD_VEC
pin order           ``pin_order.rst``, the pins of each die edge in order
=================== ============================================================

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
level and 0.5% in each tile, at the power of the most active full-issue
workload at the slow corner, which from release 1.3.1 is ``workload_busy``.
The core's grid and package must keep their own share so that the total
stays within 3% at 1.25 times that power.

Clocks and resets
-----------------

``clk`` (850 MHz) and ``reg_clk`` (250 MHz) are asynchronous to each other.
The block's clock trees are built inside it, so the core's tree ends at the
``clk`` and ``reg_clk`` pins. Balance the core's registers that talk to the
block against the block's mean register arrival, from which every port
budget is counted.

=========================== ============ ============
Insertion delay from clk    SS           FF
=========================== ============ ============
top registers (mean)        327 ps       199 ps
tile ``clk`` pins           161 ps       97 ps
inside the tile             159 ps       93 ps
tile registers (mean)       319 ps       191 ps
``reg_clk`` registers       84 ps        49 ps
=========================== ============ ============

So the block's registers are clocked about 325 ps after its ``clk`` pin at
SS (195 ps at FF), with 16 ps of skew among the top's registers and 24 ps
inside a tile. These figures come from the measurement record (runs/) of the
release run.

Both resets are asynchronous at the pin and synchronized inside. Hold
``rst_n`` low for at least four ``clk`` cycles and ``reg_rst_n`` for at least
four ``reg_clk`` cycles, with both clocks running. A reset of one domain
alone leaves the other running, as the interface document describes. After
``rst_n``, rename must restart its credit counters at ENTRIES for every bank
and may dispatch once ``cred_hold`` has been low for one cycle.

Rename and the execution clusters
---------------------------------

The port budgets assume that rename launches dispatch inputs so that they
arrive by 45% of the cycle, takes credits from 45% of the cycle, and that the
execution clusters drive the wakeup buses by 35% and take issued ops from 30%
of the cycle. Every pin is driven by the equivalent of ``BUFx4_ASAP7_75t_L``
and sees about 10 fF. Dispatch and credit pins are on the north edge above
each bank's column, issue pins on the south edge below each column, and the
wakeup pins in the middle of the south edge.

Release 1.1 changes only when ``cred_hold`` rises: when no dispatch group is
free, where release 1.0 raised it while fewer than two were free. Rename's
rule is the same in both, no dispatch in the cycle after ``cred_hold`` is
high, so rename needs no change and simply sees the hold less often. The
pins, their order, the clocking and the power sequence of release 1.1 are
those of release 1.0, and only the top's own views differ (the manifest of
the hand-off gives the release of each file).

Release 1.2 is the 900 MHz grade of release 1.1. It drops into the same
floorplan with the same pins, pin order, bump map, power sequence and
function, and runs ``clk`` at 1.110 ns (900.9 MHz). The port budgets keep
their shares of the shorter cycle: wakeup arrives by 388.5 ps, issued ops
are taken from 333 ps, dispatch arrives by 499.5 ps and credits are taken
from 499.5 ps. ``reg_clk`` and the shift clock are unchanged. Its clock
insertion, from the measurement of its release layouts:

=========================== ============ ============
Insertion delay from clk    SS           FF
=========================== ============ ============
top registers (mean)        318 ps       194 ps
tile ``clk`` pins           169 ps       104 ps
inside the tile             146 ps       86 ps
``reg_clk`` registers       81 ps        47 ps
=========================== ============ ============

The skew is 11 ps among the top's registers and 22 ps inside a tile at SS.

Release 1.3 is the 850 MHz block of release 1.1 with the tile's wakeup
compare gated by slice of entries and both levels laid out again for less
power. Nothing changes at the pins: the ports, pin positions, pin order,
outline, bump map, grid, power sequence, scan chains, UPF and every port
budget are those of release 1.1, and the function seen at the ports is the
same. On the full-issue workload at SS the block draws 8 x 2.562 mW for the
tiles and 8.036 mW of its own, 28.53 mW in all against
67.8 mW in release 1.1, and 31.21 mW at TT against 78.9 mW.

That workload dispatches every op with its sources ready or woken in the
write cycle, so no slice of any tile ever compares. The power depends on how
many slices hold a waiting source, so release 1.3.1 gives it for three
workloads on release 1.3's layouts, unchanged. ``workload_busy`` issues 8
ops a cycle while every slice of every tile holds a waiting entry, so it
gates nothing, and ``workload_mix`` lets each source wait at dispatch with
probability 0.4, an assumption of the specification rather than a measured
trace. The figures come from the sign-off command's power check, without
glitch power.

================= =========== ================= ================= ==============
Workload          Issue rate  Block at SS       Block at TT       Tile at SS
================= =========== ================= ================= ==============
workload          8.000       28.53 mW          31.21 mW          2.562 mW
workload_mix      5.811       42.72 mW          48.81 mW          4.307 mW
workload_busy     8.000       55.14 mW          63.46 mW          5.891 mW
================= =========== ================= ================= ==============

Size the supply for ``workload_busy``, the most active full-issue workload.
Release 1.1 drew 67.79 mW at SS on its workload, so even with nothing gated
release 1.3 draws 19% less, because the slice gates take the place of the
last buffer level of the wakeup bus. The grid is signed off at
``workload_busy``: at SS the top drops 1.47% on VDD, 0.86% on VDD_VEC and
1.43% on VSS, and each tile 0.33%, within the shares of 1.9% and 0.5%.

The clock trees were built again with fewer, larger leaf clusters, so the
block's insertion delay is shorter. Balance the core's clock to these
figures, measured on the final layouts of both releases.

=================================== ========================= =========================
Insertion delay from clk            Release 1.1, SS/TT/FF     Release 1.3, SS/TT/FF
=================================== ========================= =========================
top registers (mean)                327 / 245 / 199 ps        291 / 219 / 177 ps
tile ``clk`` pins                   161 / 120 / 97 ps         152 / 116 / 95 ps
inside the tile                     158 / 117 / 93 ps         148 / 109 / 87 ps
``reg_clk`` registers               84 / 62 / 49 ps           81 / 60 / 48 ps
=================================== ========================= =========================

The skew is 14 ps among the top's registers and 19 ps inside a tile at SS.
The figures of release 1.3 come from its release run of ``eafcf0a``.

Vector row power sequence
-------------------------

The power controller drives ``pwr_vec_iso``, and the isolation clamps are
part of the block, in the always-on logic, so the core needs no isolation
cells of its own at the block's outputs. Follow the off and on sequences of
the interface document.

=============================================== ===========================
Step                                            Timing
=============================================== ===========================
rename drains banks 4 to 7 (all credits back)   before ``pwr_vec_iso`` rises
``pwr_vec_iso`` rises                           asynchronous to ``clk``
clamps closed                                   within one ``clk`` period
``cred_vec_hold`` high, row clock stopped       2 to 3 ``clk`` cycles later
VDD_VEC may fall                                at least 4 ``clk`` cycles
                                                (4.7 ns) after the rise
VDD_VEC back within its tolerance               before ``pwr_vec_iso`` falls
``pwr_vec_iso`` falls                           any time after that
row reset, then clamps and ``cred_vec_hold``    10 to 11 ``clk`` cycles after
open                                            the fall
=============================================== ===========================

So ``pwr_vec_iso`` must lead the rail's fall by at least four ``clk`` cycles
and trail its return by the regulator's settling time, with no further
margin needed by the block, because the row is held in reset for 8 cycles
after the row clock restarts. ``pwr_vec_iso`` must stay high and low for at
least four cycles each. ``clk`` must run throughout. Raising ``pwr_vec_iso``
while banks 4 to 7 still hold ops is a sequence error (interface document,
Vector row).

Test
----

The block has eleven scan chains, shifted at up to 100 MHz (10 ns) in mode
shift with ``scan_mode`` and ``scan_en`` high, ``rst_n`` and ``reg_rst_n``
high and ``pwr_vec_iso`` low. Both clock pins carry the shift clock. Chains
4 to 7 lie in the vector row, so VDD_VEC must be on while you shift them.
Scan inputs and outputs are budgeted at 40% of the shift period each. The
ports sit on the east edge. The ASAP7 scan flop has only an inverted
output, so chains 8 and 10 invert from ``scan_in`` to ``scan_out``.

======= ========================== ===================== ======
Chain   Contents                   Shifted on            Flops
======= ========================== ===================== ======
0       chain 0 of tiles 0 to 3    ``clk`` (VDD)         2,192
1 to 3  chains 1 to 3 of tiles     ``clk`` (VDD)         2,188
        0 to 3
4       chain 0 of tiles 4 to 7    ``clk`` (VDD_VEC)     2,192
5 to 7  chains 1 to 3 of tiles     ``clk`` (VDD_VEC)     2,188
        4 to 7
8, 9    the top's ``clk`` flops    ``clk`` (VDD)         689, 690
10      the top's ``reg_clk``      ``reg_clk`` (VDD)     49
        flops
======= ========================== ===================== ======

Synchronizer flops are on no chain. Outside scan mode ``scan_out`` carries
the last flop of each chain, which can be unknown after reset, so you must
not use it there.

Release 1.4
~~~~~~~~~~~

Release 1.4 adds spare cells to both levels (specification, section "Spare
cells for metal-only changes"). Its spare flops sit on the chains of their
clock, an even number on each, so every chain keeps its inversion: chains 8
and 10 still invert from ``scan_in`` to ``scan_out``, and the others do
not. The spare gates' inputs are tied inside their group, and no port
changes.

======= ============================= ======
Chain   Spare flops                   Flops
======= ============================= ======
0, 4    8 in each of 4 tiles          2,224
1 to 3  8 in each of 4 tiles          2,220
5 to 7  8 in each of 4 tiles          2,220
8       14 of the top's               703
9       12 of the top's               702
10      2 of the top's (``reg_clk``)  51
======= ============================= ======

The spare group nearest ``u_group_alloc.cred_hold_q``, the credit hold
register that ECO 1 changed, is ``southe`` in the south band, 33.62 um from
it. Every register of the top lies within 35 um of a group of its clock.

Its clocks arrive as follows, from the measurement of the release run of
release 1.4 (``make sp-insertion``; record "Spare cells of release 1.4"):

=========================== ============ ============ ============
Insertion delay             SS           TT           FF
=========================== ============ ============ ============
top ``clk`` registers       299 ps       223 ps       179 ps
tile ``clk`` pins           157 ps       117 ps       95 ps
inside the tile             147 ps       108 ps       87 ps
``reg_clk`` registers       70 ps        51 ps        41 ps
=========================== ============ ============ ============

The tiles' registers lie within 5 ps of the top's mean at SS and FF, so
balance the core against about 299 ps at SS (179 ps at FF). The skew among
the top's registers is 21 ps and inside a tile 30 ps at SS. The block draws
29.19 mW at SS and 31.95 mW at TT on ``workload``, and 55.56 mW and
63.89 mW on ``workload_busy``, the power at which the drop is held.

Releases 1.4.1 and 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.4.1 and 1.2.1 replace releases 1.4 and 1.2 with the register
port's crossing mended (specification, section "Register port mend"). Every
request is performed once, and ``reg_ack`` stays high from its rise until
you lower ``reg_req``, also across a core reset. You no longer need to keep
register accesses away from ``rst_n``. Release 1.4.1 changes release 1.4's
top in metal alone. Release 1.2.1 adds two cells to release 1.2's top. Ports,
pin positions, outlines, bump map, grid, scan chains and clock trees are
those of the release they replace, and so are the tiles.

The hand-off's power intent names ``clamp_pass`` as the isolation signal of
``ISO_VEC``. The top netlists of releases 1.4.1 and 1.2.1 hold a net of that
name, which drives every clamp enable through buffers. The netlists of
releases 1.0 to 1.4 name the same net ``_01601_``, and so does the intent in
their hand-offs. A power-aware simulation or low-power check must read the
intent with the netlist of the same release.

Timing the shift mode
~~~~~~~~~~~~~~~~~~~~~

Before you time the shift SDC, run ``handoff_liberty.py`` from the top of the
hand-off on the kit's NLDM folder, and read the edited copies that it writes
in place of the kit's sequential Liberty files. The other Liberty files of the
kit are read as they are. The kit's clock gate model passes no rising edge
while its test enable is held high by case analysis, so with the original
files the clocks of tiles 4 to 7 stop at their gates in mode shift and the
paths through these tiles go untimed. The script removes that condition from
the gate's clock arc in the LVT and SLVT files at SS, TT and FF, which is the
edit that the block's own timing runs make, and it stops with an error if a
file is missing or does not hold the condition.

``handoff_shift_check.tcl`` times the shift SDC of ``wiq_top`` in plain
OpenSTA from the hand-off beside it. Run it once with the kit's files, where
it is expected to fail, and once with the edited copies, where it must pass.

.. code-block:: sh

   python3 handoff_liberty.py liberty_shift
   sta -no_init -exit handoff_shift_check.tcl
   SHIFT_CHECK_LIBERTY=liberty_shift sta -no_init -exit handoff_shift_check.tcl

``handoff_liberty.py`` finds the kit under ``$FLOW_HOME``, or you name its
NLDM folder with ``--kit``, and the check takes the same folder from
``SHIFT_CHECK_KIT``. ``SHIFT_CHECK_CORNER`` chooses SS, TT or FF, with SS by
default. Each run prints the unconstrained endpoints and the register clock
pins that no clock edge reaches, with the worst setup and hold slack, and it
passes only when both counts are zero. The clock pins are checked because the
timer's own check takes the tiles behind a closed gate for clocked and does not
count their inputs. On the hand-offs of releases 1.1 and 1.2 at SS, the kit's
files leave 108 endpoints unconstrained and no rising edge at the clock pins of
tiles 4 to 7, while the edited copies leave none.

Pin order
---------

The pin order for rename and the execution clusters is in
``doc/pin_order.rst``, written from the final layout. Dispatch and credit
pins are on the north edge above their bank's column, issue pins on the
south edge below it, and the wakeup buses in the middle of the south edge.
The register port, clocks, resets and ``pwr_vec_iso`` are on the west edge,
and scan on the east edge.
