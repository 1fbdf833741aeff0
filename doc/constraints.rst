Constraints
===========

Whirligig-IQ is timed at two levels. The top, ``wiq_top``, has the modes
func, vecoff and shift, and the hardened tile, ``wiq_tile``, has func and
shift. Each mode has one SDC file that you give to synthesis, layout and
sign-off, and each file sources the shared parts of its level. All times are
in ps and all capacitances in fF, the units of the ASAP7 Liberty.

The top's port budgets are locked by the specification. The tile's budgets
are derived below from the distances in the floorplan and from the top's own
logic, so you can change them if the floorplan moves.

Files
-----

======================= ==========================================================
File                    Contents
======================= ==========================================================
``wiq_top_base.sdc``    clocks, uncertainty, clock crossing, derates, drive, load
``wiq_top_ports.sdc``   port budgets, resets and scan ports of func and vecoff
``wiq_top_func.sdc``    periods and case analysis of func, then the two above
``wiq_top_vecoff.sdc``  periods and case analysis of vecoff, then the two above
``wiq_top_shift.sdc``   periods, case analysis and budgets of shift
``wiq_tile_base.sdc``   clock, uncertainty, derates, drive, load
``wiq_tile_func.sdc``   case analysis and derived budgets of func
``wiq_tile_shift.sdc``  case analysis and budgets of shift
``wiq_*_900.sdc``       the mode files of the 900 MHz grade (see `The 900 MHz grade`_)
``check_sdc.tcl``       the check described in `Checking the constraints`_
======================= ==========================================================

A mode file sets ``clk_period`` (and ``reg_clk_period`` at the top) before
it sources the base file, because the clocks and the crossing bound are
written in terms of these variables.

Clocks and margins
------------------

======= ============ ====== ================================
Clock   func, vecoff shift  Source
======= ============ ====== ================================
clk     1176         10000  port ``clk``
reg_clk 4000         10000  port ``reg_clk``, top only
======= ============ ====== ================================

Every clock has a setup uncertainty of 35 ps and a hold uncertainty of 8 ps.
Cell and net delays are derated by 5% early and late. Every input is driven
by ``BUFx4_ASAP7_75t_L``, the clock ports included, and every output has a
load of 10 fF.

The row clocks of tiles 4 to 7 are the outputs of the clock gates in
``wiq_vec_ctrl``. The timer follows the clock through these gates, so no
generated clock is declared.

Port budgets count from the mean clock arrival at the registers. Each mode
file sources the sign-off command's SDC procedures ``/opt/signoff/sdc.tcl`` after its case
analysis and takes the clock options of every port delay from
``at_mean_arrival``. Before the clock tree is built this is the plain
``-clock`` option.

Modes
-----

====== ===== ======================================================= ==============
Mode   Level Case analysis                                           Clocks
====== ===== ======================================================= ==============
func   both  scan_mode 0, scan_en 0                                  1176 and 4000
vecoff top   scan_mode 0, scan_en 0, pwr_vec_iso 1                   1176 and 4000
shift  both  scan_mode 1, scan_en 1, and at the top pwr_vec_iso 0,   10000 each
             rst_n 1, reg_rst_n 1
====== ===== ======================================================= ==============

``pwr_vec_iso`` is live in func, because the power controller raises it in
mission operation before the rail drops. It is asynchronous, so it gets an
input delay of 0 for the port check, a maximum delay of one core period
(1176 ps) on its whole fan-out and no hold check, as the resets do. The
fan-out is its two-flop synchronizer and, through the clamp enable, the
clamped issue reports of banks 4 to 7 into the group counts and credit
counters. The first is a synchronizer crossing and the second a qualified
one, because those reports are zero whenever the enable moves (the
specification's off and on sequences). One period is enough, because the
clamps only have to close before the rail drops, which the integration
notes put several cycles after ``pwr_vec_iso`` rises. vecoff times the
block with the clamps closed.

Top port budgets
----------------

These follow the specification's limits. A budget is the outside delay, so
the block keeps the rest of the period less 35 ps of uncertainty.

=================================== ======= ========= ====== ===========
Ports                               Clock   Share     Delay  Left inside
=================================== ======= ========= ====== ===========
``disp_*``                          clk     45% in    529    612
``wk_valid``, ``wk_tag``            clk     35% in    412    729
``iss_*``                           clk     30% out   353    788
``cred_*``                          clk     45% out   529    612
``reg_*`` data ports                reg_clk 50% each  2000   1965
``scan_in[9:0]``, ``scan_out[9:0]`` clk     30% each  353    788
``scan_in[10]``, ``scan_out[10]``   reg_clk 30% each  1200   2765
every port in shift                 either  40% each  4000   5965
=================================== ======= ========= ====== ===========

All minimum delays are 0.

Tile port budgets
-----------------

The tile budgets give the top its estimated path plus a margin of 60 to 120
ps. The margin covers the skew between registers in the bands and in the
tiles and the detours that routing adds. The rest of the cycle is left to the
tile, where every output is a register and most inputs end at one.

The estimates use the slow corner with LVT cells, 5% derate and the
platform's signal wire of 32 ohm and 0.173 fF per um.

=============================================== ==========
Stage                                           Delay (ps)
=============================================== ==========
register clock to output, driving 36 um         87
``BUFx4`` at the pin                            54
clamp ``AND2x2``                                26
two 75 um segments with ``BUFx4`` repeaters     118
buffer driving the port or a tile row, 10 fF    74
top logic after ``rpt_*`` up to a register      292
setup of that register                          16
=============================================== ==========

The top logic after ``rpt_*`` was timed on the synthesized top with a
timing view of the synthesized tile. It is the group count update in
``wiq_group_count``, clamp included, and is longer than the credit path.

=============== ==================================================== ======== ===== ========= ======
Port            Path at the top                                      Estimate Top   Budget    Left
                                                                              share           inside
=============== ==================================================== ======== ===== ========= ======
``wk_*``        input buffer, repeaters and the climb to the tile    250      250   662 in    479
                pin, after 412 outside
``wr_*``        dispatch register of the column, beside the pin      141      200   200 in    941
                edge, up to 36 um
``age_upper``   age register at the centre of the middle band,       333      450   450 in    691
                150 um and a buffer to the tile row
``rst``         reset logic at the centre, one gate more than        363      450   450 in    691
                ``age_upper``
``iss_*``       clamp, 75 to 150 um to the south edge, port buffer   218      300   653 out   488
``rpt_*``       clamp, 150 um, count logic and register setup        426      500   500 out   641
=============== ==================================================== ======== ===== ========= ======

The wakeup budget is the specification's. It leaves 479 ps inside the tile
after uncertainty, and this is the tightest path of the tile.

For ``iss_*`` the output budget is the top's share plus the 353 ps that the
top's own budget keeps outside its south edge. The tile then presents the
issue by 488 ps, so the top reaches its port by 788 ps. The tile needs about
141 ps from its issue and grant registers to the pin (register and pin
buffer), so both outputs leave it a wide margin.

All minimum delays are 0. The tile's scan ports get 30% in func, as at the
top, and every tile port has 4000 ps in shift.

Clock crossing
--------------

clk and reg_clk meet only in ``wiq_regport``. The request and acknowledge
each pass a two-flop synchronizer, and the command and read data flops are
held still by the handshake until the far side samples them. The crossing
paths are therefore bounded with ``set_max_delay -ignore_clock_latency``, and
their hold checks are cut. No clock groups are used, so every crossing keeps
a bound.

============================= ====== ==========================================
Path                          Bound  Reason
============================= ====== ==========================================
reg_clk to clk                1176   the command is sampled at least two clk
                                     periods after the request lands
clk to reg_clk                1176   the read data is sampled at least two
                                     reg_clk periods after it loads
``rst_n`` to synchronizer     1176   one clk period
``reg_rst_n`` to synchronizer 4000   one reg_clk period
============================= ====== ==========================================

Both resets also get an input delay of 0, so that no input is left without
one, and their hold checks are cut. In shift the crossing bound is 10000 ps,
and the resets are held inactive.

No multicycle path is used.

Scan ports
----------

The chains are stitched after placement, so the synthesized netlists have
no scan flops. The scan ports carry nothing outside shift, yet they are
timed in every mode, because the chain outputs of banks 4 to 7 leave through
the same clamps as the issue port. They get the issue port's 30% in func and
vecoff, and the tester's 40% in shift. Chain 10 of the top is timed on
reg_clk, the others on clk.

Checking the constraints
------------------------

You check a mode of a synthesized netlist with the timer ``sta`` from the
project's root. The tile's func check must run first, because it writes the
tile's timing view that the top's checks read in place of the hardened tile.

.. code-block:: sh

   for mode in func shift; do
     SDC_UNSTITCHED=1 SDC_LEVEL=tile SDC_MODE=$mode sta -no_init -exit constraints/check_sdc.tcl
   done
   for mode in func vecoff shift; do
     SDC_UNSTITCHED=1 SDC_LEVEL=top SDC_MODE=$mode sta -no_init -exit constraints/check_sdc.tcl
   done

The check fails on any warning or error while the SDC is read (a name that
matches nothing, for example) and on any port without a delay, unclocked
register, unconstrained endpoint, combinational loop or stray generated
clock. ``SDC_NETLIST`` names another netlist and ``SDC_FILE`` another SDC.
``SDC_UNSTITCHED=1`` lets the scan outputs alone go untimed, which holds only
until the chains are stitched, so leave it out on a placed netlist.

The kit's clock gate passes no rising edge in the timer when its test enable
is held high by case analysis. The check therefore reads a run-time copy of
the sequential Liberty without the condition on that arc, so that the vector
row is clocked in shift.

The 900 MHz grade
-----------------

The grade runs clk at 1110 ps in func and vecoff and keeps reg_clk at 4000
ps and shift at 10000 ps. Its own mode files set ``clk_period`` to 1110 and
source the same base and port files as the 850 MHz files, which stay as they
are. Shift has no file of its own.

============================= ==============================================
File                          Mode
============================= ==============================================
``wiq_top_func_900.sdc``      top, func
``wiq_top_vecoff_900.sdc``    top, vecoff
``wiq_tile_func_900.sdc``     tile, func, with the grade's tile budgets
============================= ==============================================

Every bound written in terms of the period follows it. The crossing bounds
between clk and reg_clk, the bound on ``rst_n`` and the bound on the fan-out
of ``pwr_vec_iso`` become 1110 ps, and the top's port budgets keep their
shares: wakeup 388.5 ps in, issue 333 ps out, dispatch 499.5 ps in, credits
499.5 ps out and scan 333 ps in func and vecoff. A shorter bound is at least
as safe for every crossing, because each is held by a handshake or a
sequence that counts whole cycles.

Tile port budgets of the 900 MHz grade
--------------------------------------

The grade's tile budgets come from the top of the grade as placed, not from
estimates. ``make top-tile-shares`` reads the placed top (stage
``4_place``) with ideal clocks and the tiles clocked ahead by their
insertion delay, so that a time at a tile pin counts from the same edge as
the tile's own budgets. For each input class it takes the latest arrival at
a tile pin, and for each output class the time that the top needs after the
tile pin, period and uncertainty less the required time there. Each budget
is that figure plus a margin for the clock tree and routing, and the rest of
the cycle, less 35 ps uncertainty, is left inside the tile.

=============== ============================================ ========== ====== ========= ======
Port            Path at the top                              Placed top Margin Budget    Left
                                                                                         inside
=============== ============================================ ========== ====== ========= ======
``wk_*``        388.5 ps outside, input buffer, repeaters    614.5      -2.5   612 in    463
                and the climb to the tile pin
``wr_*``        dispatch register of the column              149.1      50.9   200 in    875
``age_upper``   age register at the centre of the middle     436.6      63.4   500 in    575
                band, buffered to the tile row
``rst``         reset logic at the centre                    733.3      26.7   760 in    315
``iss_*``       clamp, south band, port buffer, then 333 ps  555.5      77.5   633 out   442
                outside
``rpt_*``       clamp, count and credit logic, register      682.6      117.4  800 out   275
                setup
=============== ============================================ ========== ====== ========= ======

The placed top figures are from the final top of the grade, rebuilt from
this repository and measured by ``make top-tile-shares`` with the grade's
settings.

The wakeup budget is the only one below its placed figure. It is the port
budget plus 223.5 ps, the top's share that flat timing measured on release
1.1 at 850 MHz (250 ps budgeted, less the 27 ps by which flat timing beat
the tile). The placed top misses it by 2.5 ps, and its own interface report
gives 221.7 ps from the port to the latest tile pin. The repair after the
clock tree and on the routed top shortens the trunk, so that the final top
of the grade needs 195.5 ps after the port, 28 ps inside the budget. Flat timing across both levels, with the tiles at SS and FF,
confirms the split. The 463 ps left inside the tile hold its wakeup path,
the tightest of the tile, with +15.1 ps in the tile's own flow once its
unneeded SLVT cells are back to LVT, and more in sign-off.

The other budgets follow the placed figures with at least 26 ps of margin.
``age_upper``, ``rst`` and ``rpt_*`` lie above their 850 MHz values,
because the placed top reaches those pins later than the estimates of the
850 MHz table allowed. Each ends on or starts at a single register in the
tile, which keeps over 90 ps in the tile's own flow.

