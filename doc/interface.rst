Whirligig-IQ interface
======================

Whirligig-IQ takes up to eight decoded micro-ops per cycle from rename, one
per bank, holds them until both sources are ready, and issues up to one op
per bank per cycle, oldest dispatch group first. This document gives what you
see at the ports and registers of ``wiq_top``. The reference model
(``model/wiq_model.py``) follows it cycle by cycle, and the testbench checks
the RTL against the model.

Parameters
----------

========== ===== =========================================================
Name       Value Meaning
========== ===== =========================================================
BANKS      8     banks, one hardened tile each (``u_tile0`` to ``u_tile7``)
ENTRIES    40    entries per bank, set in ``rtl/wiq_pkg.sv`` (24 to 40)
GROUPS     16    dispatch groups
TAG_BITS   10    result tag width
WAKE_BUSES 12    result-tag (wakeup) buses
========== ===== =========================================================

The register ``ID`` reports ENTRIES, so software and the testbench need not
assume a value.

Cycles
------

Every port of the ``clk`` domain is sampled and driven at the rising edge of
``clk``. "Cycle N" is the clock period that ends with the edge at which the
inputs of cycle N are sampled; a registered output that changes at that edge
is "in cycle N+1". Packed buses carry bank ``b`` (or bus ``k``) in bits
``[W*b +: W]``.

Ports
-----

=================== ===== ====== ==========================================
Port                Width Dir    Function
=================== ===== ====== ==========================================
clk                 1     in     core clock, 850 MHz
rst_n               1     in     core reset, active low, asynchronous
disp_valid          8     in     an op for bank b
disp_src0_tag       80    in     first source tag
disp_src0_ready     8     in     first source ready
disp_src1_tag       80    in     second source tag
disp_src1_ready     8     in     second source ready
disp_dst_tag        80    in     destination tag
disp_payload_idx    72    in     payload-RAM index (9 bits)
disp_op_class       24    in     op class (3 bits)
cred_return         8     out    one credit returned to bank b
cred_hold           1     out    no dispatch to any bank next cycle
cred_vec_hold       1     out    no dispatch to banks 4 to 7 next cycle
wk_valid            12    in     result-tag bus k carries a tag
wk_tag              120   in     tag on bus k
iss_valid           8     out    bank b issues an op
iss_dst_tag         80    out    destination tag of the issued op
iss_payload_idx     72    out    payload index of the issued op
iss_op_class        24    out    op class of the issued op
reg_clk             1     in     register port clock, up to 250 MHz, asynchronous
reg_rst_n           1     in     register port reset, active low, asynchronous
reg_req             1     in     request, held until ``reg_ack``
reg_write           1     in     1 for a write
reg_addr            8     in     register address (one word each)
reg_wdata           32    in     write data
reg_ack             1     out    acknowledge
reg_rdata           32    out    read data, valid while ``reg_ack`` is high
pwr_vec_iso         1     in     vector row isolation, asynchronous
scan_en             1     in     scan shift enable
scan_mode           1     in     scan test mode
scan_in             11    in     scan chain inputs
scan_out            11    out    scan chain outputs
=================== ===== ====== ==========================================

The ``iss_*`` outputs of banks 4 to 7 are zero whenever the vector row is
clamped (see `Vector row`_).

Dispatch
--------

Rename steers each op to one bank and presents it with ``disp_valid[b]``. It
keeps a credit counter per bank, which starts at ENTRIES after ``rst_n``,
falls by one for each op it presents and rises by one for each cycle in which
``cred_return[b]`` is high. Rename may present an op to bank ``b`` in cycle
N only if

- it holds a credit for bank b,
- ``cred_hold`` was low in cycle N-1, and
- for banks 4 to 7, ``cred_vec_hold`` was low in cycle N-1.

The block treats the op as follows.

================================================ ============================
Condition in cycle N                             Outcome
================================================ ============================
``cred_hold`` high in cycle N-1, or the internal ignored: not held, no credit
reset active in cycle N-1 or N
bank 4 to 7 and ``row_off`` in cycle N           dropped: not held, counted in
                                                 ``DROPPED``, credit returned
                                                 in cycle N+1
otherwise                                        kept
================================================ ============================

``row_off`` is the internal signal that ``cred_vec_hold`` shows, so an op is
dropped exactly when ``cred_vec_hold`` is high in the same cycle N. An op that
rename sends while ``cred_vec_hold`` was high in N-1 but low in N is kept.

Sources that are ready at dispatch are given by ``disp_src*_ready``, which
must cover every tag broadcast up to cycle N-1. Tags broadcast in cycle N, N+1
and later are compared by the block, so no wakeup is lost between the port
and the entry.

Dispatch groups
---------------

Kept ops are stamped with a dispatch group. The open group takes the kept
ops of up to four consecutive cycles.

- In a cycle with at least one kept op: if a group is open, the ops join it.
  Otherwise the lowest-numbered free group is allocated, becomes the
  youngest group, and is opened.
- A group closes at the end of its fourth cycle with kept ops, and at the end
  of the first cycle without a kept op.
- The block counts, per bank and group, the kept ops not yet issued. At the
  end of cycle N a group becomes free if it was not free and not open in cycle
  N and all its counts are zero in cycle N. Counts rise at the end of the
  cycle in which an op is kept and fall at the end of cycle I+3, where I+4 is
  the cycle in which the op's ``iss_valid`` is high. While ``row_off`` is high
  the counts of banks 4 to 7 read as zero and are cleared.
- ``cred_hold`` is high in cycle N if the core reset was active in cycle N-1,
  or if no group is free in cycle N. It is therefore high in reset, high in
  the first cycle after the internal reset ends and low from the second cycle
  on. One free group is enough in reserve for a cycle that rename has already
  committed: an op kept in cycle N that finds no open group saw ``cred_hold``
  low in N-1, so a group was free in N-1, and no group was allocated in N-1,
  or it would still be open in N. All 16 groups can therefore be live at
  once. Release 1.0 raised ``cred_hold`` while fewer than two groups were
  free, so at most 15 groups were ever live there.

Age order is a total order of the groups. After reset a higher-numbered group
counts as older than a lower-numbered one; each allocation makes the
allocated group younger than every other group.

Issue
-----

An op kept in cycle N with both sources ready reaches its bank in cycle N+1
and competes for issue from cycle N+2. Each bank issues independently:

- An entry is a candidate in cycle S when it holds an op whose two ready
  bits are set.
- Among candidates, the bank picks the oldest group (by the age order as it
  stood in cycle S-1), and in that group the entry of lowest position.
- The picked op appears on ``iss_*`` in cycle S+2, with ``iss_valid[b]``
  high for exactly one cycle.
- While ``iss_valid[b]`` is low, the bank's ``iss_dst_tag``,
  ``iss_payload_idx`` and ``iss_op_class`` fields are zero.

Entries: the op that arrives in cycle N+1 is written into the lowest-numbered
entry that was free in cycle N and was not written at the end of cycle N. An
entry picked in cycle S is free from cycle S+1.

With no contention the latency is four cycles: an op kept in cycle N with
both sources ready issues in cycle N+4.

Ready bits
----------

Bus k carries tag ``wk_tag[10k +: 10]`` when ``wk_valid[k]`` is high. A
source becomes ready when its tag equals a tag broadcast on any bus.

========================= ==============================================
Tag broadcast in cycle    Where it is compared
========================= ==============================================
N-1 or earlier            rename's ``disp_src*_ready``
N                         in the top, before the dispatch register
N+1                       in the tile, on the write into the entry
N+2 and later             in the entry, every cycle
========================= ==============================================

A tag broadcast in cycle T makes its dependents candidates in cycle T+1
(when they are already in an entry), so a dependent issues in cycle T+3 at
the earliest. A source that was ready stays ready. Note that the block
compares every source against every bus whether or not the source was
already ready.

Credits and bank limits
-----------------------

Each bank has a limit L (register ``LIMIT_b``, reset value ENTRIES) and a
withheld count W (reset 0). Let T = ENTRIES - L. In each cycle X, for bank
b, with ``issued`` meaning that the bank's ``iss_valid[b]`` will be high in
cycle X+1:

============================== ====================== =================
Condition in cycle X           W at X+1               cred_return in X+1
============================== ====================== =================
issued and W < T               W + 1                  0
issued and W >= T              W                      1
op dropped for bank b          W                      1
none of these, W > T           W - 1                  1
none of these, W <= T          W                      0
============================== ====================== =================

An issued op and a dropped op never meet in one cycle, because the row's
issue outputs are clamped whenever ops are dropped. A lowered limit therefore
binds as the bank drains, and a raised limit returns the withheld credits at
one per idle cycle. An op on ``iss_*`` in cycle J returns its credit, unless
it is withheld, on ``cred_return`` in cycle J. A credit returned in cycle N
can be used from cycle N on.

Register port
-------------

The register port runs on ``reg_clk`` with a four-phase handshake.

#. You drive ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raise
   ``reg_req``, all at a rising edge of ``reg_clk``.
#. The block performs the access in the ``clk`` domain and raises
   ``reg_ack``. For a read, ``reg_rdata`` is valid from the edge at which
   ``reg_ack`` rises until it falls.
#. You lower ``reg_req``. The block lowers ``reg_ack``.
#. You may raise ``reg_req`` again once ``reg_ack`` is low.

Hold ``reg_write``, ``reg_addr`` and ``reg_wdata`` from the rise of
``reg_req`` until ``reg_ack`` rises. An access takes about three ``reg_clk``
cycles plus three ``clk`` cycles each way.

The crossing is built as follows, and the model uses exactly this structure:

- ``reg_clk`` domain: a launch flop ``req_q`` takes ``reg_req`` at each edge
  and is cleared while the port side is in reset. Command flops take
  ``reg_write``, ``reg_addr`` and ``reg_wdata`` at each edge at which
  ``req_q`` was low, so they hold while it is high.
- ``clk`` domain: two synchronizer flops carry ``req_q``. A flop
  ``req_seen`` takes the synchronized request at each edge outside the core
  reset. In core reset it keeps its value while the synchronized request is
  high and clears when it is low. The access is performed at the edge at
  which the synchronized request is high, ``req_seen`` is low and the core
  reset is not active. A write updates its register at that edge. A read
  loads a hold register at that edge. ``req_seen`` is the acknowledge
  level.
- ``reg_clk`` domain: two synchronizer flops carry ``req_seen``. ``reg_ack``
  is a third flop after them, cleared in port reset. ``reg_rdata`` is a flop
  that loads the hold register at the edge at which ``reg_ack`` rises.

Every request that no port reset interrupts is performed exactly once, and
``reg_ack`` rises only after its own request was performed and stays high
until you lower ``reg_req``.
You may let ``reg_clk`` stop while ``reg_req`` and ``reg_ack`` are low.

Registers hold their values across ``reg_rst_n``, which resets only the
port side. A request that is in progress when ``reg_rst_n`` falls is either
performed once in the ``clk`` domain or lost, because ``req_q`` still
carries it until the port side enters reset. No request is acknowledged
while the port side is in reset.

A request that meets a core reset is performed once. If it was performed
before the internal reset began, it is not performed again, and ``reg_ack``
can rise and stays high during the core reset. Otherwise it is performed at
the first edge at which the internal reset is no longer active, and
acknowledged after that. A write to ``LIMIT_b`` performed before the core
reset is undone by the reset, which returns the limits to ENTRIES.
Releases 1.0 to 1.4, the 900 MHz grade's release 1.2 among them, clear
``req_seen`` in core reset instead. There a request performed shortly before
the internal reset is performed again after it, and its acknowledge can fall
and rise again while ``reg_req`` is high. Releases 1.4.1 and 1.2.1 carry the
crossing described here.

Register map
------------

Addresses are word indices. Unlisted addresses read as zero and ignore
writes. Writes to read-only registers are ignored.

======= =============== ==== ================================================
Address Name            Type Contents
======= =============== ==== ================================================
0x00    ID              RO   [7:0] ENTRIES, [15:8] BANKS, [23:16] GROUPS,
                             [31:24] WAKE_BUSES
0x01    SNAPSHOT        WO   any write copies the state below; reads 0
0x08+b  LIMIT_b         RW   [5:0] limit of bank b; a value above ENTRIES is
                             stored as ENTRIES; bits [31:6] are ignored
0x10    SNAP_OCC_LO     RO   occupancy of banks 0 to 3, byte b at [8b+5:8b]
0x11    SNAP_OCC_HI     RO   occupancy of banks 4 to 7
0x12    SNAP_HELD_LO    RO   withheld count W of banks 0 to 3, byte each
0x13    SNAP_HELD_HI    RO   withheld count W of banks 4 to 7
0x14    SNAP_GROUPS     RO   [15:0] free groups, [19:16] open group,
                             valid while [20] is set, [20] a group is open
0x15    SNAP_DROPPED    RO   [15:0] dropped ops, modulo 2^16
0x18    SNAP_AGE0       RO   age bits 0 to 31
0x19    SNAP_AGE1       RO   age bits 32 to 63
0x1A    SNAP_AGE2       RO   age bits 64 to 95
0x1B    SNAP_AGE3       RO   [23:0] age bits 96 to 119
======= =============== ==== ================================================

A write to ``SNAPSHOT`` copies, at the edge at which it is performed, the
values that the state holds in the cycle that ends there. Occupancy is the
number of kept ops of a bank not yet issued (the sum of the bank's group
counts). The age bits give the upper triangle of the age matrix: bit
``k(i, j)`` for group ``i < j`` is 1 when group i is older than group j, with
``k(i, j) = 15 i - i (i - 1) / 2 + (j - i - 1)``. The same order is used on
the age bus to the tiles. All snapshot registers read zero after the core
reset until the first snapshot.

Resets
------

Each reset is asynchronous at its pin and synchronized by two flops in its
own domain. The synchronized reset acts on the flops of that domain at the
following edges.

============== ==============================================================
Reset          Effect
============== ==============================================================
rst_n          Let ``rst_n`` be low at edge k. The top's core logic is in
               reset in the cycle that ends at edge k+2 and later (the
               "internal reset"), and its registers take reset values at
               that edge. The tiles' registers take reset values one edge
               later. Ops are ignored while the internal reset is active,
               ``cred_hold`` is high from the cycle after the first internal
               reset cycle until one cycle after the last, ``cred_vec_hold``
               and the clamp from the cycle after the first, ``cred_return``
               is low from the cycle after the first, and ``iss_valid`` is
               low from the second cycle after the first. Limits return to
               ENTRIES, W to 0, all groups to free, the dropped count to 0.
               The vector row is held in reset for 8 cycles after the
               internal reset ends (see below).
reg_rst_n      Let ``reg_rst_n`` be low at ``reg_clk`` edge k. The port side
               is in reset in the ``reg_clk`` cycle that ends at edge k+2 and
               later: ``req_q`` and ``reg_ack`` clear. Nothing in the ``clk``
               domain is reset.
============== ==============================================================

After ``rst_n`` rename restarts its credit counters at ENTRIES. Ops held in
the block when ``rst_n`` falls are lost without credits. Ops on ``iss_*``
during the first cycles of the reset are still valid issues, and you should
ignore them only if the execution clusters are in reset too.

Vector row
----------

Banks 4 to 7 sit on VDD_VEC. The top keeps a reset-hold flag for the row,
which is set by the core reset and by the synchronized ``pwr_vec_iso``, and
clears after 8 cycles in which neither is active.

============= ================================================================
Signal        Definition in cycle X
============= ================================================================
iso_sync      ``pwr_vec_iso`` through two ``clk`` flops
row_hold      1 when the internal reset or iso_sync was active in any of
              the 8 cycles before cycle X
row_off       iso_sync or row_hold; shown on ``cred_vec_hold``
clamp         ``pwr_vec_iso`` or row_off
row clock     runs at the end of cycle X unless iso_sync is high in X
row reset     row_off or the internal reset drives the reset input of tiles
              4 to 7, which each tile registers on the row clock and applies
              at the following row clock edge
============= ================================================================

While the clamp is active every output of tiles 4 to 7 is forced to zero at
the top: ``iss_*`` of banks 4 to 7 read zero and their issue reports reach
neither the credit nor the group logic. The clamp follows ``pwr_vec_iso``
without delay, so it closes before the rail can drop.

Off sequence:

#. Write ``LIMIT_4`` to ``LIMIT_7`` back to ENTRIES (any withheld credits
   return).
#. Rename stops dispatching to banks 4 to 7 and waits until all their
   credits are back, so the row is empty.
#. The power controller raises ``pwr_vec_iso`` and holds it high. The
   clamps close at once. Two to three cycles later ``cred_vec_hold`` rises,
   the row's clock stops and its counts read zero.
#. The regulator drops VDD_VEC, at the earliest four ``clk`` cycles after
   ``pwr_vec_iso`` rose.

On sequence:

#. The regulator restores VDD_VEC.
#. The power controller lowers ``pwr_vec_iso``. Two to three cycles later the
   row's clock restarts, and the row is reset for 8 cycles.
#. ``cred_vec_hold`` and the clamp fall together. The first op that rename
   may send to banks 4 to 7 is in the cycle after ``cred_vec_hold`` is first
   low, and the row is out of reset when it arrives.

Ops sent to banks 4 to 7 while ``cred_vec_hold`` is high are dropped and
their credits returned, so rename's counters stay correct. Ops sent after
``pwr_vec_iso`` has risen and before ``cred_vec_hold`` is high are lost with
their credits.

The row must be empty when ``pwr_vec_iso`` rises, and ``pwr_vec_iso`` must
then stay high for at least four ``clk`` cycles and low for at least four.
It is asynchronous, and the clamps take it without a synchronizer, so an
issue report that meets a closing clamp reaches the credit and group count
flops of its bank in an unknown state. Raising ``pwr_vec_iso`` while the row
still holds ops is therefore a sequence error. Those ops are lost, and
whether an op reported in the cycle in which the clamp closes returns its
credit is not defined. The group counts of banks 4 to 7 are cleared while
``cred_vec_hold`` is high, so only rename's credit count of those banks can
be wrong afterwards, until ``rst_n``.

Outcomes where requests meet
----------------------------

================================== ===========================================
Requests                           Outcome
================================== ===========================================
several banks in one cycle         all kept ops share one group
issue and new op, same group/bank  the count rises and falls in one cycle and
                                   stays unchanged
issue credit and drop, same bank   cannot meet (the clamp covers row_off)
issue credit and withheld return   the issue credit takes the cycle; the
                                   withheld credit waits for an idle cycle
limit write while credits withheld the new T applies from the cycle after the
                                   write edge
snapshot and state change, same    the snapshot holds the values before the
edge                               edge
two candidates in one group        lower entry position first
two tags equal on several buses    the source is ready; buses are ORed
wakeup and dispatch, same tag,     the op is ready (compared in the top)
same cycle
free and allocate one group        a group freed at the end of cycle N is
                                   allocated at the earliest in cycle N+1
pwr_vec_iso during rst_n           the row stays in reset and clamped until 8
                                   cycles after both have ended
================================== ===========================================

Scan
----

In ``scan_mode`` the internal resets come straight from ``rst_n``, the
vector row's clock enable and reset hold are bypassed, and the clamp follows
``pwr_vec_iso`` alone. ``scan_en`` shifts every chain. The block has 11
chains:

======= ==============================================================
Chain   Contents
======= ==============================================================
0 to 3  chain k of tiles 0, 1, 2 and 3 in that order (VDD)
4 to 7  chain k-4 of tiles 4, 5, 6 and 7, through the clamps (VDD_VEC)
8, 9    the top's ``clk`` flops
10      the top's ``reg_clk`` flops
======= ==============================================================

With ``scan_mode`` high the functional ports are specified only as far as
this section goes. Synchronizer flops are not on a chain. Outside scan mode ``scan_out``
carries the last flop of each chain, which can be unknown after reset
because data flops are not reset, so you must not use it there.
