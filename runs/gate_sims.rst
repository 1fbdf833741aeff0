Gate-level simulations
======================

The netlists of both levels are simulated in four states, starting with
every flop unknown. The kit's cell models are used without timing. Three
checks are run that the sign-off gate simulation does not make. The
scan chains are shifted end to end, the outputs are checked after reset,
and the vector row is switched off and on under traffic. The rules come
from the interface ("Whirligig-IQ interface", sections Resets, Vector row
and Scan) and the chain plan ("Whirligig-IQ specification", section Test).

Running the checks
------------------

The targets are in the make include in ``tools/``, where the simulator is
named, and ``make final-checks`` runs ``gate`` and ``gate-offon-bad`` on the
final netlists::

    make gate GATE_TILE_NETLIST=build/tile/9_final.v GATE_TOP_DB=build/top/10_final.odb
    make gate-offon-bad GATE_TILE_NETLIST=build/tile/9_final.v GATE_TOP_DB=build/top/10_final.odb

Every check takes its netlists as make variables, so you can rerun it on
the final netlists as they appear. The testbenches and the netlist script
are in ``tests/gate/``, and each run writes its log and generated inputs to
``build/gatesim/<check>/``. A check passes only when the simulator exits
cleanly and the last line of the log is ``PASS``. A missing netlist or a
chain that cannot be traced fails it.

The kit has Verilog models for RVT cells only. The design uses LVT and
SLVT cells with the same functions, so a renamed copy of the models is
written to ``build/gatesim/`` at run time.

Release netlists
----------------

``make release`` of commit ``4dd1439`` ran every check on the netlists of
the released layouts, the tile's ``build/tile/9_final.v`` and the top
written from ``build/top/10_final.odb`` into ``build/gatesim/wiq_top.v``,
with the tile netlist in ``u_tile0`` to ``u_tile7``. All six pass.

=============== =============================================================
Check           Result
=============== =============================================================
scan, tile      4 chains of 548, 547, 547 and 547 flops shift end to end
scan, top       11 chains (2,192 and 2,188 flops through the tiles, 689, 690
                and 49 in the top) shift end to end
reset, tile     every output known after reset
reset, top      every output known after reset, ``cred_hold`` low 3 cycles and
                ``cred_vec_hold`` 10 cycles after ``rst_n`` rises
off and on      1,442 cycles; no unknown at any output or top register while
                the clamps were closed, and all eight banks issued again after
                the row reset (333 s)
off and on, bad the clamps held open while the tiles are unknown: the
                testbench fails as it must (321 s)
=============== =============================================================

Netlists
--------

The last runs simulated these netlists.

======== ======================================== ==============================
Level    Netlist                                  State
======== ======================================== ==============================
tile     ``build/tile/9_final.v``                 routed, clock tree, ECO, fill
                                                  (release ``4dd1439``)
top      ``build/gatesim/wiq_top.v``, written     routed, clock trees, ECO with
         from ``build/top/10_final.odb``          the hold margin, fill (release
                                                  ``4dd1439``)
======== ======================================== ==============================

Earlier runs used the stitched tile ``3_stitched.v`` and the top's global
route ``5_groute`` before the layouts were final.

Scan shift
----------

``gatenet.py`` traces each ``scan_out`` back through QN and SI of the SDFH
flops, through buffers, inverters, the tile boundaries and the clamp AND
cells, to its ``scan_in``. It reports each chain's length, its inversion
(every SDFH stage inverts) and the clock at its root. It fails on a chain
that ends anywhere else, mixes clocks, or leaves a scan flop out. The
testbench then holds mode shift (``scan_mode`` 1, ``scan_en`` 1,
``pwr_vec_iso`` 0, both resets high) with a 10 ns clock on ``clk`` and
``reg_clk``. It shifts a random pattern 256 bits longer than the longest
chain through all chains at once, and compares every bit that leaves
against the bit that entered one chain length earlier.

======= ===== ============= ==================================== ======
Chain   Flops Inversion     Path                                 Result
======= ===== ============= ==================================== ======
tile 0  548   none          one tile                             PASS
tile 1  547   inverting     one tile                             PASS
tile 2  547   inverting     one tile                             PASS
tile 3  547   inverting     one tile                             PASS
top 0   2,192 none          ``u_tile0`` to ``u_tile3``           PASS
top 1-3 2,188 none          ``u_tile0`` to ``u_tile3``           PASS
top 4   2,192 none          ``u_tile4`` to ``u_tile7``, 4 clamps PASS
top 5-7 2,188 none          ``u_tile4`` to ``u_tile7``, 4 clamps PASS
top 8   689   inverting     top, ``clk``                         PASS
top 9   690   none          top, ``clk``                         PASS
top 10  49    inverting     top, ``reg_clk``                     PASS
======= ===== ============= ==================================== ======

All 2,189 scan flops of the tile and all 18,940 of the top are on a chain.
The 10 synchronizer flops of the top are not, as planned. The output of each
chain stays unknown for exactly one chain length less one cycle, which
confirms the traced length from the unknown start. The tile shifts 804
cycles and the top 2,448. The same results were obtained with the routed
tile netlist ``9_final.v``.

Reset from unknown state
------------------------

The tile testbench holds ``rst`` high for 8 cycles with ``clk`` running,
then checks every output in 64 idle cycles. ``iss_valid``, ``rpt_valid`` and
``rpt_group`` must be known, and the ``iss_*`` fields must be zero while
``iss_valid`` is low. One op is then written, and it must issue with its own
fields. The top testbench holds ``rst_n`` low for 16 ``clk`` cycles and
``reg_rst_n`` for 4 ``reg_clk`` cycles (250 MHz, offset from ``clk``). It
checks ``cred_hold``, ``cred_vec_hold``, ``cred_return``, ``iss_valid``,
``reg_ack`` and the ``iss_*`` fields in the same way, first in the reset
cycles once the reset has acted and then for 64 idle cycles. A read of
``ID`` follows. ``reg_rdata`` may be unknown until that first read.

=========================== ====================== ==========================
Figure                      Tile                   Top
=========================== ====================== ==========================
outputs checked from        reset cycle 3          reset cycle 4
issue fields zero when idle every cycle            every cycle
``cred_hold`` low           (none)                 3rd cycle after ``rst_n``
                                                   rises
``cred_vec_hold`` low       (none)                 10th cycle after ``rst_n``
                                                   rises
first op                    issued 3 cycles after  ``ID`` reads ``0c100828``
                            its write              (ENTRIES 40)
=========================== ====================== ==========================

The top testbench expects the hold timings that the interface gives, and
it reads the same figures from the RTL. Both checks pass on both tile
netlists.

Vector row off and on
---------------------

The testbench acts as rename with a credit counter per bank. It sends ops at
random to all eight banks, a quarter of them with a second source that is
woken on a wakeup bus up to 5 cycles later. Every issued op is matched by
destination tag against the ops that its bank holds, with its payload index
and op class. The run follows the off and on sequences of the interface.

#. 400 cycles of traffic with ``LIMIT_4`` to ``LIMIT_7`` at 24 and
   ``LIMIT_1`` at 30.
#. The limits return to ENTRIES. Banks 4 to 7 get no more ops and drain.
#. ``pwr_vec_iso`` rises between clock edges. 0.1 ns later every output of
   ``u_tile4`` to ``u_tile7`` is forced unknown. The rail is taken down as
   well. Every flop output in those tiles is forced unknown, the tiles'
   clocks are pulsed once, and the flop forces are released, so the flops
   hold unknown state.
#. 200 cycles with traffic on banks 0 to 3. For 20 of them ops are also sent
   to banks 4 to 7, which must be dropped with their credits returned and
   counted in ``SNAP_DROPPED``.
#. The output forces are released (rail back), and 4 cycles later
   ``pwr_vec_iso`` falls.
#. 400 cycles of traffic on all eight banks, then a full drain.

Before each run ``gatenet.py`` reads the netlists and writes the lists that
the testbench uses. The 128 outputs of the switched tiles are taken from the
tile's ports, and the run fails unless each of them is read by an AND clamp
cell and by nothing else. The registers of the top are its 1,438 flops,
synchronizers included, and the 4 row clock gates, whose enable is checked.
The clamps are closed while ``pwr_vec_iso`` or ``cred_vec_hold`` is high.

================================================ =============================
Check                                            When
================================================ =============================
every register of the top known                  every cycle
every output known, ``reg_rdata`` and            every cycle and after every
``scan_out`` included                            output change, clamps closed
outputs of banks 4 to 7 and all 128 clamp cell   clamps closed
outputs at zero
``rst`` of each of tiles 4 to 7 high at 2 or     rail back to clamps open
more row clock edges
at least 20 ops issued by every bank             after the row came back
================================================ =============================

Bits of ``scan_out`` from chains 0 to 3 and 8 to 10 that are unknown before
the off are excused, because those chains end on data flops without reset.
In the release run they were bits 0 and 2.

================================================ ==============================
Figure (release netlists, seed 1)                Result
================================================ ==============================
cycles checked                                   1,442
cycles with the clamps closed                    282
cycles with ``pwr_vec_iso`` high                 273
cycles with the tile outputs forced unknown      269
outputs of tiles 4 to 7 unknown, rail down       128 of 128
flops of tiles 4 to 7 unknown, rail down         7,306 of 8,756
``cred_vec_hold`` high after ``pwr_vec_iso``     2 cycles
rises
ops dropped, ``SNAP_DROPPED``                    55, reads 55
``cred_vec_hold`` low after ``pwr_vec_iso``      10 cycles
falls
row clock edges with the row reset, each tile    8
first issue after ``pwr_vec_iso`` falls, banks   17, 16, 16, 15 cycles
4 to 7
output samples checked with the clamps closed    568
unknown outputs, unknown top registers or open   none
clamps while the clamps were closed
================================================ ==============================

==== ==== ==== ==== ==== ==== ==== ==== ====
Ops issued after the row came back, by bank
---------------------------------------------
Seed 0    1    2    3    4    5    6    7
==== ==== ==== ==== ==== ==== ==== ==== ====
1    279  272  293  292  275  271  270  278
==== ==== ==== ==== ==== ==== ==== ==== ====

By the end of the drain every kept op was issued: 4,056 of the 4,056 sent
to banks 0 to 3, and 3,130 of the 3,185 sent to banks 4 to 7, whose other 55
were the drops. Only seed 1 was run on the release netlists. Seed 2 passed
on the netlists of the first sign-off (1,439 cycles, 56 drops).

With the clamps held open
~~~~~~~~~~~~~~~~~~~~~~~~~

``make gate-offon-bad`` runs the same testbench with ``+bad=clamp_open``.
While the tile outputs are forced unknown, the enable pin of every clamp
cell is held high, which is the clamp enable held low. The run ends when the
rail is back. The target passes only when the testbench fails with unknown
outputs and unknown registers of the top while the clamps should be closed.
On the release netlists it failed as required::

    offon: cycles: 1021 checked, 269 with the clamps closed, 269 with pwr_vec_iso high, 269 with the tile outputs forced unknown
    offon: while the clamps were closed: 543 output samples checked, 542 unknown, 264 cycles with registers of wiq_top unknown, 269 cycles with clamp outputs not zero
    offon: 2962 errors
    FAIL

The one sample that stayed known was taken after ``pwr_vec_iso`` rose and
before the tiles went unknown.

Seen to fail
------------

Each check was run on a netlist with one fault, made by editing a copy in
``build/gatesim/bad/``.

========== ============================================== ====================================
Check      Fault                                          Outcome
========== ============================================== ====================================
scan tile  SE of ``u_alloc.alloc_q[0]`` tied low          chain 1: 124 of 258 bits wrong, FAIL
scan tile  SI of the same flop tied low                   tracing stops (``scan_out[1]`` tied
                                                          to 0), FAIL before the simulation
reset tile D of ``rst_q`` tied low                        outputs unknown from reset cycle 3,
                                                          365 errors, FAIL
reset top  first stage of the core reset synchronizer     control outputs unknown, 1,086
           tied high                                      errors, FAIL
offon      enable of the clamp cell of ``iss_valid[4]``   ``iss_valid[4]`` unknown while the
           (``u_clamp4/_001_``) tied high                 rail is down, 549 errors, FAIL
offon      enable of the clamp cell of bank 4's issue     ``cred_return[4]`` and up to 10 top
           report (``u_clamp4/_028_``) tied high          flops unknown (``u_credit``), 534
                                                          errors, FAIL
scan top   top netlist missing                            FAIL, nothing simulated
========== ============================================== ====================================

A chain length given one short by hand also failed (chain 1, 135 bits
wrong). The simulator's own messages of these runs are in
``tools/logs/gate_sims.txt``.

Not checked
-----------

- The cells run without delays. A race between clock branches of different
  depth would show as compare errors, and none appeared, also with the
  clock tree of ``9_final.v``. Timing itself is left to sign-off.
- Only shift is simulated. Capture (``scan_en`` 0 in ``scan_mode``) and
  test patterns are not.
- ``scan_out`` is unknown in functional mode after reset on bits 0, 2, 4, 6
  and 10, because those chains end on data flops that have no reset. The
  interface does not define ``scan_out`` outside scan mode, so the checks
  count these cycles and do not fail them. If the chip needs quiet scan
  outputs, the chain order or a gate on ``scan_out`` must change.
- The rail model is the forces above. The cell models have no supply pins,
  and 1,450 flops of tiles 4 to 7 keep a known value through the pulse (the
  age copy reloads the top's order). ``pwr_vec_iso`` during ``rst_n`` is not
  run here (the testbench's ``vecrow`` run covers it on RTL and netlists).
- The clamp enable is simulated without delays, so a glitch on it is left
  to timing.
