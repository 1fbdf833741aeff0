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
named::

    make -f tools/gatesim.mk gate
    make -f tools/gatesim.mk gate-offon GATE_TILE_NETLIST=build/tile/9_final.v

Every check takes its netlists as make variables, so you can rerun it on
the final netlists as they appear. The testbenches and the netlist script
are in ``tests/gate/``, and each run writes its log and generated inputs to
``build/gatesim/<check>/``. A check passes only when the simulator exits
cleanly and the last line of the log is ``PASS``. A missing netlist or a
chain that cannot be traced fails it.

The kit has Verilog models for RVT cells only. The design uses LVT and
SLVT cells with the same functions, so a renamed copy of the models is
written to ``build/gatesim/`` at run time.

Signed-off netlists
-------------------

``make final-checks`` ran every check on the netlists of the signed-off
layouts: the tile's ``9_final.v`` and the top written from its
``10_final`` database (with the ECO hold margin of 15 ps). All five pass.

=============== =============================================================
Check           Result
=============== =============================================================
scan, tile      4 chains of 548, 547, 547 and 547 flops shift end to end
scan, top       11 chains (2,192 and 2,188 flops through the tiles, 689, 690
                and 49 in the top) shift end to end
reset, tile     every output known after reset
reset, top      every output known after reset, ``cred_hold`` low 3 cycles and
                ``cred_vec_hold`` 10 cycles after ``rst_n`` rises
off and on      1,439 cycles; no unknown left the clamps while tiles 4 to 7
                were unknown, and all eight banks issued again after the row
                came back (230 s)
=============== =============================================================

Netlists
--------

======== ================================== ====================================
Level    Netlist                            State
======== ================================== ====================================
tile     ``build/tile/3_stitched.v``        placed, chains stitched, no clock
                                            tree
tile     ``build/tile/9_final.v``           routed, with clock tree (second run)
top      ``build/gatesim/wiq_top.v``        written from ``build/top/5_groute``
                                            (placed, global route, no clock
                                            tree)
======== ================================== ====================================

At the top, the tile netlist is linked into ``u_tile0`` to ``u_tile7``.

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
and op class. In every cycle it checks all outputs, and all 1,438 flops of
``wiq_top`` (including the synchronizers), for unknown values. The run
follows the off and on sequences of the interface.

#. 400 cycles of traffic with ``LIMIT_4`` to ``LIMIT_7`` at 24 and
   ``LIMIT_1`` at 30.
#. The limits return to ENTRIES. Banks 4 to 7 get no more ops and drain.
#. ``pwr_vec_iso`` rises between clock edges. 0.1 ns later every output pin
   of ``u_tile4`` to ``u_tile7`` is forced unknown. The rail is taken down
   as well: every flop output in those tiles is forced unknown, the tiles'
   clocks are pulsed once, and the flop forces are released, so the flops
   hold unknown state.
#. 200 cycles with traffic on banks 0 to 3. For 20 of them ops are also
   sent to banks 4 to 7, which must be dropped with their credits returned
   and counted in ``SNAP_DROPPED``.
#. The output forces are released (rail back), and ``pwr_vec_iso`` falls.
#. 400 cycles of traffic on all eight banks, then a full drain.

============================================ =================================
Figure                                       Result
============================================ =================================
``cred_vec_hold`` high after ``pwr_vec_iso`` 2 cycles
flops of tiles 4 to 7 unknown, rail down     7,260 of 8,756
ops dropped, ``SNAP_DROPPED``                59, reads 59
``cred_vec_hold`` low after ``pwr_vec_iso``  10 cycles
flops of tiles 4 to 7 unknown after the      6,668 (entry fields and sources
row reset                                    that are not reset)
ops issued by banks 0 to 7 (seed 1)          995, 1,024, 1,002, 973, 784, 791,
                                             797, 816, all matched
unknown values on outputs or top flops       none in 1,439 cycles
============================================ =================================

Seeds 2 and 3 pass as well, and so does seed 1 with the routed tile netlist.
A run took 34 to 74 s, and up to six minutes while a sign-off run shared the
machine. The scan and reset checks take one or two seconds each.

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

- The top netlist is the placed one, without clock tree or hold repair.
  The checks must be repeated on the final netlists of both levels.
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
  and 1,496 flops of tiles 4 to 7 keep a known value through the pulse (the
  age copy reloads the top's order). Isolation while the row still holds
  ops, and ``pwr_vec_iso`` during ``rst_n``, are not run.
