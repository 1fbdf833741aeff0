Whirligig-IQ specification
==========================

Whirligig-IQ is the 256-entry instruction scheduler of the server core. It
holds up to 256 micro-ops in eight banks, wakes their sources from twelve
10-bit result-tag buses, and issues up to eight ops per cycle, one per bank,
oldest dispatch group first. It is built in ASAP7 for 850 MHz at SS (0.63 V,
100 C) as one top level, ``wiq_top``, that holds eight placements of one
hardened tile, ``wiq_tile``. Banks 0 to 3 and the top are on VDD. Banks 4 to
7 are on VDD_VEC, which the platform regulator can switch off.

What you see at the ports and registers is specified in the interface
document (``doc/interface.rst``). This document covers how the block is
built: its units and pipeline, clocks and resets, power domains, floorplan,
timing budgets and test.

Levels
------

===== ======== ============ ============================= ============ ============
Level Module   Sign-off     Placements                    First plan   Corrected
===== ======== ============ ============================= ============ ============
top   wiq_top  wiq_top      1                             10,000 cells 9,773 cells
tile  wiq_tile wiq_tile     8, ``u_tile0`` to ``u_tile7`` 23,000 cells 18,303 cells
===== ======== ============ ============================= ============ ============

ENTRIES, the entries per bank, is set once in ``rtl/wiq_pkg.sv`` from the
first synthesis so that the tile comes nearest 23,000 cells. One entry costs
about 434 cells, so 23,000 cells would need about 51 entries. The nearest
value in the accepted range of 24 to 40 is ENTRIES = 40, at 18,303 cells
(14,726 at 32). The planned tile size is corrected to that figure, and
nothing is added to reach 23,000. The top has 9,773 cells of its own, close
to its plan of 10,000, with no function missing. The counts are recorded in
the first synthesis run record (runs/).

Placement, clock trees and repair add cells, so the block's size as placed
instances is counted on the final layouts, taps and fill left out, by
``make cells``. The release layouts have 8 x 22,123 + 18,416 = 195,400
placed instances against the requirement's 195,000 (204,120 with taps), and
156,441 cells at synthesis. The other
parameters are fixed: BANKS 8, GROUPS 16, TAG_BITS 10, WAKE_BUSES 12,
payload index 9 bits, op class 3 bits. A dispatched op is 44 bits.

There are no memories. Entries, matrices and counters are flip-flops. Clock
gates and synchronizers are instantiated through ``wiq_clock_gate`` and
``wiq_sync``. Each scan-mode bypass of an internal reset or clock enable is
a ``wiq_scan_mux``, an inverter on ``scan_mode`` and an AO22, since the kit
has no multiplexer cell. These three are the only modules that name kit
cells, and synthesis keeps their cells, so case analysis on ``scan_mode``
cuts the bypassed leg exactly.

Pipeline
--------

An op kept at the dispatch port in cycle N with both sources ready leaves
the issue port in cycle N+4.

===== ===== ==================================================================
Cycle Where Work
===== ===== ==================================================================
N     top   The op arrives at 45% of the cycle. The column's dispatch register
            takes it with its group stamp, and its source ready bits ORed with
            a compare against the buses of cycle N. Group counts and
            occupancy rise at the end of N.
N+1   tile  The op is written into the entry that ``wiq_alloc`` chose one
            cycle ahead. The write merges a compare against the buses of
            cycle N+1.
N+2   tile  Select: ready entries are ORed per group, the registered age copy
            picks the oldest group with a ready entry, and a priority encoder
            picks its lowest ready entry. The one-hot grant and the group are
            registered, and the entry's valid bit clears.
N+3   tile  The grant reads the entry's destination tag, payload index and
            op class into the issue register. The grant register drives the
            issue report (valid and group) to the top, where the group count
            falls and the credit register loads at the end of N+3.
N+4   top   The issue register drives ``iss_*`` through the clamps, and the
            credit register drives ``cred_return``.
===== ===== ==================================================================

A tag broadcast in cycle N sets the matching ready bits at the end of cycle
N, so dependents are selectable in N+1.

Tile
----

The tile is one bank. Its ports all sit on one edge.

=============== ===== === ====================================================
Port            Width Dir Function
=============== ===== === ====================================================
clk             1     in  clock (the row's gated clock for tiles 4 to 7)
rst             1     in  synchronous reset, active high, registered inside
scan_en         1     in  scan shift enable, test enable of the clock gates
scan_mode       1     in  bypasses the internal reset register
scan_in         4     in  scan chain inputs
scan_out        4     out scan chain outputs
wr_valid        1     in  an op to write (from the top's dispatch register)
wr_src0_tag     10    in
wr_src0_ready   1     in
wr_src1_tag     10    in
wr_src1_ready   1     in
wr_dst_tag      10    in
wr_payload_idx  9     in
wr_op_class     3     in
wr_group        4     in  group stamp
wk_valid        12    in  wakeup buses, unregistered from the top's ports
wk_tag          120   in
age_upper       120   in  the top's age matrix register, upper triangle
iss_valid       1     out issue register
iss_dst_tag     10    out
iss_payload_idx 9     out
iss_op_class    3     out
rpt_valid       1     out issue report, from the grant register
rpt_group       4     out
=============== ===== === ====================================================

Every output is a flop output, so the top sees clean launch points and the
clamps of the vector row sit right at the tile's pins.

============ ================================================================
Unit         Function
============ ================================================================
wiq_entry    One entry: valid, two source tags and ready bits, destination
             tag, payload index, op class and group. Two sets of 12 tag
             comparators set the ready bits. The payload fields sit behind a
             clock gate enabled by the entry's write.
wiq_alloc    The next entry to write, computed one cycle ahead from the
             registered valid bits, excluding the entry being written.
wiq_select   Group has-ready vector, oldest group by the age copy, lowest
             ready entry of that group, registered one-hot grant and group.
wiq_readout  One-hot AND-OR read of the granted entry into the issue
             register.
wiq_tile     Entries, write-port compare, age copy register, reset register,
             select and readout.
============ ================================================================

The age copy is a plain register of ``age_upper`` with no reset, so the tile
sees the top's order one cycle late. A group allocated in cycle N is written
into the top's matrix at the end of N and into the copy at the end of N+1,
in time for cycle N+2, the first in which its ops can be selected. A group
is freed only when all its ops have been reported, so no entry of an old
group sits in a tile when the number is reused.

Top
---

=============== ==============================================================
Unit            Function
=============== ==============================================================
wiq_dispatch    One per column pair (banks b and b+4): accept, drop, the
                in-flight compare of both sources against the 12 buses, and
                the dispatch registers that drive the tiles' write ports.
wiq_group_alloc Open group, free list, lowest free group, 16 x 16 age matrix
                (120 flops), ``cred_hold``.
wiq_group_count Group counts (8 x 16 x 3 bits), occupancy per bank, the free
                condition per group; banks 4 to 7 read zero under row_off.
wiq_credit      Withheld count and credit register per bank.
wiq_regport     Request/acknowledge port on ``reg_clk``, the crossing, limit
                registers, snapshot shadows and the dropped-op counter.
wiq_vec_ctrl    ``pwr_vec_iso`` synchronizer, reset-hold flag and counter,
                row_off, clamp enable, the row's clock gate and reset.
wiq_clamp       AND gates that force every output of one vector tile to zero,
                kept as its own hierarchy with dont_touch cells.
wiq_sync        Two-flop synchronizer of kit flops.
wiq_scan_mux    Scan-mode bypass of a reset or clock enable, an inverter and
                an AO22 of the kit.
wiq_clock_gate  Integrated clock gate with a test enable.
wiq_top         The units, eight tiles, wakeup and issue distribution, the
                core reset synchronizer.
=============== ==============================================================

Only the group stamp, the new-group and open flags and ``disp_valid`` cross
between the centre of the middle band and the column dispatch registers, so
the band's horizontal tracks carry about 150 signals at the centre cut.

Clocks and resets
-----------------

======= ======= ========== ====================================================
Clock   Port    Period     Notes
======= ======= ========== ====================================================
clk     clk     1.176 ns   core clock, tiles and top
reg_clk reg_clk 4.0 ns     register port, asynchronous to clk
shift   both    10 ns      in mode shift both ports carry the tester clock
======= ======= ========== ====================================================

ASAP7 has no scan flop with an asynchronous reset, so every reset is
synchronized by two flops and acts synchronously. Only control state is
reset: valid bits, counters, pointers, matrices, the grant and the issue
register, whose fields read zero while it is idle. Entry payloads, the tile's
age copy and other data registers are not.

====== =================================== ======================================
Mode   Case analysis                       Clocks
====== =================================== ======================================
func   scan_mode 0, scan_en 0              clk 1.176 ns, reg_clk 4.0 ns
vecoff scan_mode 0, scan_en 0,             as func
       pwr_vec_iso 1
shift  scan_mode 1, scan_en 1,             clk 10 ns, reg_clk 10 ns
       pwr_vec_iso 0, rst_n 1, reg_rst_n 1
====== =================================== ======================================

The tile has the modes func and shift only. In func, ``pwr_vec_iso`` is
live and asynchronous, because it rises in that mode before the rail drops.
It reaches its two-flop synchronizer and, through the clamp enable, the
clamped issue reports of banks 4 to 7 that feed the group counts and credit
counters. Those reports form a qualified crossing. The row is empty when
``pwr_vec_iso`` rises, and row_off keeps the clamps closed when it falls, so
no report passes a clamp in a cycle in which its enable changes. The whole
fan-out of ``pwr_vec_iso`` is bounded by one core period.

Power domains
-------------

====== ========== ===============================
Domain Supply     Contents
====== ========== ===============================
PD_TOP VDD        wiq_top's own logic, u_tile0 to u_tile3
PD_VEC VDD_VEC    u_tile4 to u_tile7
====== ========== ===============================

Both supplies are at the same voltage, so there are no level shifters and no
power switches. ``upf/wiq_top.upf`` describes the two domains and the
isolation of every PD_VEC output to zero at the parent, which ``wiq_clamp``
implements with the clamp enable. The intent of releases 1.0 to 1.4 differs
only in the name of the isolation signal (section "Register port mend").

Floorplan
---------

The placement grid of ASAP7 is 0.054 um sites and 0.27 um rows. Every
outline, band and tile origin sits on it.

The tile is 1,334 sites by 268 rows, 72.036 x 72.36 um. An even number of
rows puts the tile's top and bottom boundaries on VSS rails, so a mirrored
vector tile meets the middle band on a shared VSS rail and the n-wells of
VDD and VDD_VEC rows never touch.

The top stacks, from south to north: the south band of 44 rows, the south
tile row (banks 0 to 3, R0, pin edge north), the middle band of 44 rows, and
the vector row (banks 4 to 7, MX, pin edge south). Every row boundary
between a band and a tile is then even, on VSS. Columns are separated by
channels of 186 sites (10.044 um). An even number of sites keeps every tile
on the same M3 track phase, so the top's router reaches the pins of all
eight tiles. Edge margins of 36 sites and 2 rows complete the outline of
5,966 sites by 626 rows.

================= ======= ========= ==================================
Region            Rows    Height    Contents
================= ======= ========= ==================================
north margin      2       0.54 um   north pins
vector row        268     72.36 um  u_tile4 to u_tile7, MX, VDD_VEC
middle band       44      11.88 um  dispatch columns, group logic,
                                    clamps, register port
south row         268     72.36 um  u_tile0 to u_tile3, R0
south band        44      11.88 um  wakeup trunk and repeaters, issue
                                    buffers
================= ======= ========= ==================================

The wakeup buses enter at the centre of the south edge, run along the
south band to one repeater per column, and climb over the south tile on M7,
so the middle band carries only the dispatch, group and age wiring. The
supply mesh has M7 straps every 10.8 um, and M8 and M9 straps under a bump
array of 50 um pitch. Only VDD and VDD_VEC are split at the vector row, and
VSS is joined in metal across the split.

VDD and VSS alternate in a checkerboard over the south row and the middle
band. Over the vector row the assignment is the block's own. Every vector
tile column has a VDD_VEC bump above it (x = 36, 136, 186 and 286 um), and
VSS takes the other two sites (86 and 236 um), so every vector tile centre is
within one pitch of a VSS bump in its row. The power grid stage stops if an
assignment breaks either rule.

The static drop limit is 3% at 1.25 times the power of the full-issue
workload, so 2.4% at the workload's own power. It is shared 1.9% to the top
(bump to tile pin) and 0.5% to the tile (tile pin to cell). The drop is
analysed at the slow and at the typical corner's power, and the worse
counts. The top's VDD_VEC drop keeps 15% of its share in hand, at most
1.6%.

Timing budgets
--------------

=============== =============================================================
Path            Budget
=============== =============================================================
wakeup          412 ps outside. The top's input buffer, repeaters and climb to
                the tile pin take at most 250 ps, so the tile's input budget
                is 662 ps, leaving 514 ps inside including 35 ps uncertainty,
                setup and derate.
select          one full cycle inside the tile, ready flops to grant register
issue           tile issue register, clamp, 75 to 150 um to the south edge,
                within 788 ps (823 ps less 35 ps uncertainty)
dispatch        647 ps inside less 35 ps uncertainty
credits         647 ps inside less 35 ps uncertainty
=============== =============================================================

RTL freeze
----------

The RTL is frozen. Both levels have been routed and signed off on it, the
testbench covers every line and branch, and the review table has no open
item that calls for an RTL change. A later change to the RTL needs a reason
from a report, a review or a failing test, and is made as an ECO.

One change was made in the RTL after freeze, for review finding R17. The
scan-mode bypasses of the resets and of the row's clock enable became
``wiq_scan_mux`` instances, so that the top floorplan stage no longer edits
the netlist. The change alters no function in any mode, and both levels were
synthesized, routed and signed off again on it.

===== ============ ============== ===============
Level Die width    Die height     Grid
===== ============ ============== ===============
tile  72.036 um    72.36 um       1,334 sites by 268 rows
top   322.164 um   169.02 um      5,966 sites by 626 rows
===== ============ ============== ===============

Test
----

Each tile has four scan chains. The top has eleven chains, described in the
interface document, so that no chain leaves its power or clock domain. Clock
gates take ``scan_en`` on their test enable. Synchronizer flops are left off
the chains.

Speed grade 900 MHz
-------------------

Release 1.2 is a second speed grade of the same block. It takes the
function of release 1.1 (the RTL with the ECO 1 patch) and lays both levels
out again at a clk period of 1110 ps (900.9 MHz) at SS. Everything that the
core floorplan sees stays as it is: the ports, pin positions and pin order,
both outlines, the tile placements and orientations, the channels and bands,
the bump map, the scan chains and the UPF. The RTL and the testbench do not
change.

================================ ======================= =====================
Item                             850 MHz                 900 MHz grade
================================ ======================= =====================
clk, func and vecoff             1176 ps                 1110 ps
reg_clk, shift                   4000 ps, 10000 ps       the same
uncertainty, derate              35 and 8 ps, 5%         the same
sign-off configurations          wiq_tile, wiq_top       wiq_tile-900,
                                 (wiq_top-eco1)          wiq_top-900
mode files                       ``wiq_*_func.sdc``      ``wiq_*_func_900.sdc``,
                                                         ``wiq_top_vecoff_900.sdc``
layout settings                  flow defaults           ``flow/*/grade_900.tcl``
                                                         (``WIQ_GRADE=900``)
================================ ======================= =====================

The period is 1110 ps and not 1111 ps because the testbench toggles clk
every half period at 1 ps resolution. An odd period would drift 1 ps a cycle
against the model's clock, which counts in whole ps. With 1110 and 4000 ps
the edges of clk and reg_clk come no closer than 5 ps.

The top's port budgets keep their shares of the shorter period. The tile's
budgets are set again from the top as placed, as the constraints document
derives in "Tile port budgets of the 900 MHz grade". The drop keeps the
shares given under Floorplan on every rail, at the grade's own power.

Threshold voltages of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis maps both levels to LVT alone. SLVT comes in only where timing
repair on a placed or routed layout finds a path that misses, and at most
32% of the cells of each level and of the block may be SLVT. On the routed
layout of each level, every SLVT cell whose paths keep 15 ps of setup slack
as LVT is swapped back, so the SLVT that stays is the SLVT that a path
needs. Clock tree cells keep their flavour, so that the tree's arrivals do
not move.

===== ================================ ==============================================
Level Cells that may be SLVT           Reason
===== ================================ ==============================================
tile  select tree                      one full cycle from the ready flops to the
                                       grant register, the first register path to
                                       lose the 66 ps
tile  wakeup bus buffers, the OR over  the wakeup path from the tile pin to the
      the twelve buses, ready merge    ready flops, after the select tree
tile  comparators                      only where a placed path misses without them,
                                       because 11,912 comparator cells would carry
                                       most of the tile's leakage
top   wakeup repeaters and trunk       only where a placed path misses without them.
                                       The placed top misses the wakeup budget by
                                       36 ps with them all LVT, so they may be SLVT.
top   dispatch, group, count, credit   where repair needs them on the routed top
      and issue logic
===== ================================ ==============================================

The order is the select tree first, then the tile's bus buffers, the OR over
the twelve buses and the ready merge. The comparators stay LVT unless a
placed path shows the need, because their leakage counts against the drop,
and the top's wakeup repeaters likewise. ``make grade-shares`` times the
placed top's wakeup paths with every SLVT cell on them swapped to LVT, and
``scripts/metrics/slvt_classes.py`` counts the SLVT cells of each class on
the final layouts.


Power recovery at 850 MHz
-------------------------

Release 1.3 is the 850 MHz block with less power on the full-issue
workload. It has the function of release 1.1 and one more RTL patch, which
gates the tile's wakeup compare by slice of entries, and both levels are
laid out again at clk 1176 ps. It drops in where release 1.1 stood: the
ports, pin positions and pin order, both outlines, the tile placements and
orientations, the channels and bands, the bump map and grid, the scan chains
and the UPF are those of release 1.1.

================================ ======================= ==========================
Item                             Release 1.1             Release 1.3
================================ ======================= ==========================
RTL                              rtl/ and the ECO 1      the same, and
                                 patch                   ``eco/gating_rtl.patch``
sign-off configurations          wiq_tile, wiq_top-eco1  wiq_tile-lp, wiq_top-lp
layout settings                  flow defaults           ``flow/*/settings_lp.tcl``
                                                         (``WIQ_SETTINGS=lp``)
mode files                       ``wiq_*_func.sdc`` and  the same
                                 the others
================================ ======================= ==========================

Wakeup gating by slice
~~~~~~~~~~~~~~~~~~~~~~

The 40 entries of a tile form five slices of eight (``SLICE_ENTRIES`` in
``wiq_pkg.sv``), entries 8s to 8s+7 in slice s, which are the horizontal
entry stacks of the tile floorplan. Each slice takes its own copy of the 120
tag bits of the twelve wakeup buses, and the copy is forced to zero in every
cycle in which no entry of the slice is valid with a source not ready:

.. code-block:: text

   waiting[e]        = valid_q[e] & ~(src0_ready_q[e] & src1_ready_q[e])
   slice_enable[s]   = OR of waiting[8s] to waiting[8s+7]
   slice_tag[s]      = wk_tag AND slice_enable[s], bit by bit

The enable is exact in its own cycle. An op written at the end of cycle C is
valid with its ready bits in cycle C+1, the first cycle in which its entry
compares. The tags of the write cycle itself are compared by the write
port's own comparators, which read the ungated buses, and their hits go into
the ready bits with the write. A ready source never becomes not ready, and an
entry becomes valid only by a write, so a source that still needs a tag is
never in a gated slice. The ``wk_valid`` bits are not gated. A gated slice
compares its stored tags with zero, so only the ready bits of free entries
can differ from those of release 1.1, and every write sets both of them.

The enable starts at the entry flops, so it settles early in the cycle. On
the final tile at SS it reaches the slice gates by 660 ps after the ideal
edge at the latest, while the tags reach the gates 870 to 890 ps after it,
so the gate adds no time to the wakeup path. Each gate takes the place of the
last bus buffer level into its slice.

What the gating saves follows the waiting sources, not the occupancy. A bank
full of ready ops gates every slice, and one waiting op in each slice gates
none. The full-issue workload of the testbench dispatches its ops with both
sources ready or woken in the write cycle, so every slice is gated in every
cycle. A workload with a waiting source in each slice gates nothing and
draws about the power of release 1.1, so the drop is also given scaled to
release 1.1's power as an estimate (``runs/power.rst``).

Physical recovery
~~~~~~~~~~~~~~~~~

Every lever is chosen from the power breakdown by class of each level
(``make power-classes``) and must keep +20 ps of setup at SS at sign-off.

* The ECO stage of each level downsizes cells whose paths keep 30 ps of
  setup slack, and swaps SLVT cells back to LVT under the same margin. The
  10 ps above the floor cover the difference between the flow's extraction
  and sign-off's.
* The tile's clock tree drives leaf clusters of up to 50 registers within
  70 um, which takes it from 208 to 165 buffers with the skew inside the
  25 ps that the tree may spend.
* Each wakeup bit drives its five slice gates and the write port's
  comparators from the tile's port buffer. The gated copy of a slice is
  buffered only as its sixteen comparator inputs need.
* The top's ECO stage recovers power under the same 30 ps margin, and its
  clock trees take the same leaf clusters, with the skew among the top's
  registers within plan.
* The top's wakeup repeaters stay the BUFx4f of release 1.1, one for each
  column, driving the climb to its two tiles. BUFx2 in their place kept
  4 ps more of the wakeup budget on the placed top, but the final top then
  drew more power, because timing repair added cells on the dispatch paths,
  so it was not taken (``runs/power.rst``).

The shorter trees change the clock insertion delay that the core balances
against. Its figures at SS, TT and FF, against release 1.1's, are in the
integration notes, section "Rename and the execution clusters".


Power at waiting workloads
--------------------------

Release 1.3.1 is release 1.3 signed off again at the workloads that hold
waiting sources. Its layouts, netlists, views, constraints and RTL are those
of release 1.3, and its final DEFs must rebuild to the digests in
``eco/release_1.3_defs.sha256``. Two cases are added to the testbench in
files of their own, while the locked cases, the testbench and their vectors
at 1176 ps stay byte-equal (``make vectors-1176-check``).

============== ============================================== =========================================
Case           Traffic                                        Figures over the 1,000-cycle window
============== ============================================== =========================================
workload       every op written with both sources ready or    8.000 issues per cycle, every slice-cycle
(locked)       woken in its write cycle                       gated
workload_busy  one op to every bank in every cycle at full    8.000 issues per cycle, at most 2% of each
               rate, while every slice of every tile holds a  tile's slice-cycles gated, tag-bus bit
               waiting entry                                  toggles a cycle at least those of workload
workload_mix   one op to every bank in every cycle that       issue rate, gated share and power
               credits allow, each source waiting with        recorded, with no target
               probability 0.4
============== ============================================== =========================================

Entries are allocated lowest-free-first, and a picked entry is free again in
the next cycle, so ready ops cycle through the lowest three or four entries,
and a waiter dispatched among them lands in slice 0. The busy case therefore
builds its waiters from a full bank. Every bank is filled to 40 entries with
ops that each wait on a held tag of their own, the tags of entries 7, 15, 23,
31 and 39 stay held, and the rest are broadcast. Full issue then runs through
the freed entries for the figure window, and the five waiters are woken
after it. The fill takes up to twelve dispatch groups, because banks 4 to 7
start behind ``cred_vec_hold``, and the waiters keep six of them live
through the window. That leaves ten free groups, where full issue needs two
or three, since a group lives about eight cycles from its first dispatch to
its last issue.

In the mix, about 48% of ops have one waiting source and 16% have both. Of
the waiting sources, 80% wait on a producer whose tag is broadcast 1 to 3
cycles after it issues (single-cycle producers) and the rest on one whose tag
follows 8 to 30 cycles after it (loads and floating point). These shares are
an assumption of this specification, not a measured trace.

The drop limit applies at 1.25 times the power of the most active full-issue
workload, which is now ``workload_busy``. The sign-off configurations
``wiq_tile-lp-busy`` and ``wiq_top-lp-busy`` read release 1.3's layouts and
take power and drop from that case. Each has a design description of its own
with twelve runs, the bench's maximum: workload_busy, workload_mix, groups
and nine more locked runs. The runs of workload and random seed 2 stay in
``wiq_tile-lp`` and ``wiq_top-lp`` on the same netlists. The sign-off
command judges each level's own share of the drop at the busy power (tile
0.5%, top 1.9%), and the project's check holds VDD_VEC at the top to 1.615%
and both sums, per tile and from the worst top point, to 3% at 1.25 times,
measured at SS and TT with no scaling.

Spare cells for metal-only changes
----------------------------------

Release 1.4 is release 1.3 laid out again at both levels with spare cells in
the base layers, so that a change found after the base layers are made can
be made in metal alone. The RTL, netlists, constraints, ports, pin positions
and order, outlines, tile placements, bump map, grid and UPF are those of
release 1.3. Releases 1.0 to 1.3.1 stay buildable and keep their final DEFs.

Spares come in groups, each a run of 15 abutted cells in one row, of LVT,
the flavour of most cells at both levels.

========== ========= ====== =========================================
Cell       Per group Sites  Use
========== ========= ====== =========================================
TIELOx1    1         3      ties of the group's inputs
INVx2      2         4      inversion, buffering
NAND2x1    2         6      any two-input function with the inverters
NOR2x1     2         6
AOI22x1    1         10     and-or terms, a mux with an inverter
OAI21x1    1         8
AO22x1     1         9      a mux or a two-term select
XNOR2x1    1         12     a compare bit
BUFx2      1         5      a drive fix
SDFHx1     2         25     a state bit
TIEHIx1    1         3      ties of the group's inputs
========== ========= ====== =========================================

A group takes 132 sites (7.128 um) and 1.92 um2. Its instances are named
``spare_<group>_<cell>``, and synthesis never sees them. The stage that
places them reads the level's table of sites (``flow/tile/spares.csv``,
``flow/top/spares.csv``) after global placement and before detailed
placement, and places every group fixed.

The gates and ties are inert. The inputs of the NAND2 and OAI21 gates are on
the group's TIEHI and every other gate input on its TIELO, every gate output
is open, and the gates, the ties and the two tie nets are dont_touch. The
flops are live. Each is clocked by the ungated clock of its domain as a sink
of the clock tree, with D on the group's TIELO, SE on ``scan_en``, and SI and
QN in a chain of its domain, so that a change which takes a flop needs no
clock route and loses no test coverage. The flops are placed fixed but are
not dont_touch, because OpenDB refuses to connect a pin of a dont_touch
instance, and the stitcher, the tree builder and hold repair on the shift
links must reach them.

The ASAP7 scan flop has only QN, so every chain keeps its inversion by
taking an even number of spares.

======= ================================ ========== ====================
Chain   Flops                            Spares     Inverts
======= ================================ ========== ====================
tile 0  556                              8          no
tile 1  555 each                         8 each     yes
to 3
top 0   2,224 (chain 0 of four tiles)    32         no
and 4
top 1   2,220                            32 each    no
to 3,
5 to 7
top 8   703                              14         yes
top 9   702                              12         no
top 10  51 (``reg_clk``)                 2          yes
======= ================================ ========== ====================

Sites
~~~~~

Sites follow the placed logic, and every register must lie within a distance
of a group of its own clock, measured from the register's origin to the
centre of the group's run (Manhattan): 20 um in the tile and 35 um at the
top.

The tile takes a 4 x 4 grid spread evenly over the extent of its registers
in release 1.3's placed tile, which has the same netlist: a pitch of 17.6 um
across and 18.0 um up, 16 groups, 240 cells and 32 flops. Its stitcher cuts
the chains from the other flops as before and adds each column's eight spare
flops to that column's chain where they lengthen it least. The groups take
30.8 um2, 1.0% of the placed tile's cell area.

The top's own logic lies in the middle band, the south band and the south
row's channels. Its 14 groups are taken from the registers of its last
global placement, after stitching, which the spares then do not change, so
that the registers move only by legalization (at most 6 um) between the
table and the final layout.

=============== ======= ============================================
Groups          Count   Range
=============== ======= ============================================
``mid<c>a``,    8       two in the middle band over each column
``mid<c>b``
``ch01``,       3       one in each channel of the south row
``ch12``,
``ch23``
``regport``     1       the register port, with ``reg_clk`` flops
``southw``,     2       one in the south band in each half of the
``southe``              block
=============== ======= ============================================

``scripts/spare_sites.py`` moves each group over the free runs of its range
to shorten the longest distance from a register to a group of its clock.
The groups add 210 cells and 26.9 um2 at the top, and none lies in the hard
blockage of the vector row's channels.

The register port's pins sit on the west edge at the height of the middle
band, while its ``reg_clk`` registers also feed the limit and read logic
near the channel beside tile 0. Left free, the placer spreads them 75 um
apart, and no single group reaches them all. Release 1.4 therefore keeps
the ``reg_clk`` registers in a strip of the middle band that ends at tile
0's east edge, 50 um long and 8 rows high from the band's fifth row. Each
register in it lies within 26.1 um of the strip's centre (25 um across and
1.1 um up). The placer keeps other cells out of the strip (108 um2), and
its east end leaves the channel's mouth to the wakeup buses that climb
there to the middle band.

``u_group_alloc.cred_hold_q`` is placed in the south band under tile 1 in
release 1.4, as in release 1.3, so the group in the channel between tiles
1 and 2 cannot come within 10 um of it. A south-band group within 10 um of
it would leave other south-band registers beyond 35 um, so the distance
rule takes precedence, and the integration notes give its distance.

Cost
~~~~

Spare flops load the clock tree, and spare cells leak. A tile's 32 flops and
240 cells cost about 20 uW, 0.8% of the tile's 2.562 mW on ``workload``, and
the top's 28 flops and 210 cells about 0.18 mW for the block with its tiles.
Laying out the same netlist again moves power by more, so each power goal is
release 1.3's figure at its workload plus 4%.

===================== ================= ================
Configuration         Workload          Power goal at SS
===================== ================= ================
``wiq_tile-sp``       ``workload``      2.665 mW
``wiq_top-sp``        ``workload``      29.67 mW
``wiq_tile-sp-busy``  ``workload_busy`` 6.127 mW
``wiq_top-sp-busy``   ``workload_busy`` 57.35 mW
===================== ================= ================

Setup must keep at least +20 ps at SS at each level and flat, and hold, SLVT,
the drop at ``workload_busy``'s power and every other limit stay as they are.
The four configurations include their level's locked limits unchanged and
take the run lists of ``wiq_tile-lp``, ``wiq_top-lp``, ``wiq_tile-lp-busy``
and ``wiq_top-lp-busy``. The sign-off command needs no entry for spares.

The project's spare check (``scripts/spare_check.py``) reads each level's
placed and final DEF pin by pin. It fails when a group misses a cell, a
spare gate input is not on a tie of its own group, a spare gate output
drives anything, a spare flop's D is not on its group's TIELO, its CLK not
on its domain's ungated tree, its SE not on ``scan_en``, or its QN not on
exactly one SI or ``scan_out`` of a chain of its domain (through hold
buffers at most), a spare was resized, moved or removed after placement, or
a register lies beyond its level's distance from a group of its clock.

Register port mend
------------------

In releases 1.0 to 1.4 the ``clk`` side of the register port clears
``req_seen_q`` whenever the core reset is active. A request that is still
held when the reset ends is then performed a second time, and ``reg_ack``
falls for as long as the reset lasts, so a user who takes the gap for the end
of the handshake raises the next request and takes the repeated acknowledge
as its own. The mend keeps ``req_seen_q`` in core reset while the
synchronized request is high (``eco/regport_rtl.patch``), so that every
request is performed once and its acknowledge stays high until the request
falls. The interface document describes the mended crossing.

The mended next state is ``req_sync & (~rst_int | req_seen_q)``, which is the
old next state ``req_sync & ~rst_int`` OR ``req_sync & req_seen_q``. The
change therefore keeps the old cone and adds an inverter on the register's QN
and an AND-OR into its D. It is made on the routed tops of the two current
releases, and the tiles, which hold no part of the port, stay as they are.

============= ===================================== =====================================
Release       Start                                 Change
============= ===================================== =====================================
1.4.1         release 1.4's routed top (850 MHz)    INVx2 and AO22x1 of the spare group
                                                    at the register port, the AO22's
                                                    spare pair on the group's tie-high,
                                                    in metal alone
1.2.1         release 1.2's routed top (900 MHz)    an INVx2 and an AO21x1 placed beside
                                                    ``req_seen_q``, every other cell held
============= ===================================== =====================================

The power intent names the isolation signal ``clamp_pass``, the top's RTL net
from ``u_vec_ctrl`` into the four clamps. Synthesis flattens ``u_vec_ctrl``,
so the same stage traces the clamp cells' enables back through buffers to the
one net that drives them all and gives that net the name ``clamp_pass``. The
netlists of releases 1.0 to 1.4 keep the name that synthesis gave that net,
``_01601_``, which their own intent (``upf/wiq_top_1.0_to_1.4.upf``) names.

The stage is ``flow/eco/regport.tcl``. It routes the changed nets again,
extracts, and hands its database to the final stage, as ECO 1 did. The
sign-off configurations ``wiq_top-rp``, ``wiq_top-rp-busy`` (release 1.4.1)
and ``wiq_top-rp900`` (release 1.2.1) include the top's locked limits and
keep the goals of releases 1.4 and 1.2. Their ``[frozen]`` tables hold ports,
pins, pin order, outline and clock tree to the start DEF, with the base
layers for release 1.4.1 and the placement for release 1.2.1. The goals allow
no cell to be added, removed, moved or resized in release 1.4.1, and two
added cells in release 1.2.1. Each level's tile is signed off by the
configuration of its release (``wiq_tile-sp``, ``wiq_tile-sp-busy``,
``wiq_tile-900``).

The bench of each configuration holds at most twelve runs. Two new cases are
added: ``regport_reset``, which places a core reset at each distance from 3
cycles before to 4 cycles after a read's perform, and ``slice_wake``, which
holds one waiting source at the top of a slice of the gated tile.
``wiq_top-rp`` runs every run of ``wiq_top-sp`` but ``dropped`` and
``scan``, and ``wiq_top-rp-busy`` every run of ``wiq_top-sp-busy`` but
random seed 1 and ``wakeup``, so that each locked run stays in one of the two
lists, and both add the new cases. ``wiq_top-rp900`` runs the grade's list
without random seed 2, which runs as a check of the project's own, and adds
``regport_reset``.

The release's own checks are those of releases 1.4 and 1.2 on the mended
tops, with these additions: the unmended RTL must fail ``regport_reset``, the
spare check names the two gates that release 1.4.1 took and fails when they
are not named, the power intent check fails on release 1.4's netlist, and
flat setup is held to the +20 ps margin at 850 MHz.
