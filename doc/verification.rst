Verification
============

The RTL is checked against a reference model written from the interface
document. The model (``model/wiq_model.py``) follows both clocks on one time
line in picoseconds, and the vector generator (``model/gen_vectors.py``)
plays rename, the execution clusters and register software against it. It
writes, for each run, the stimulus and the expected value of every output in
every cycle. The testbench (``tb/wiq_tb.sv``) applies the stimulus to
``wiq_top`` and compares every output in every cycle. The tile is tested
where it stands, through the top's testbench.

You build the vectors with ``make vectors`` and run the testbench at both
levels with ``make bench``. ``make function`` adds the mutant draw.

Runs
----

============ ================================================================
Run          What it covers
============ ================================================================
workload     one op to every bank in every cycle with both sources ready;
             prints ``FIGURE issue_rate`` over 1,000 steady cycles (8.000)
random       two seeds of random traffic with dependency chains and idle
             cycles
groups       the free list driven to its limit (15 live groups with
             ``cred_hold`` high), a sweep of free patterns near two free
             groups, and isolation while one group's ops are in banks 4 to 7
limits       bank limits lowered and raised on a full bank (review R4)
rst          ``rst_n`` alone in mid-traffic and a dispatch in the first
             allowed cycle (R5)
regrst       ``reg_rst_n`` alone during a request and an access in the first
             ``reg_clk`` cycle after it (R6)
vecrow       the off and on sequences from a drained row, ops lost and then
             dropped after the rise, dispatch to banks 4 to 7 in every cycle
             around the on transition, two pulses of the minimum width, and
             isolation during ``rst_n`` (R3, R7)
regs         every register, the snapshot and unlisted addresses
wakeup       tags on the bus in the dispatch cycle, the write cycle and later,
             every bank filled to 40 entries, group churn
dropped      enough drops to wrap the 16-bit counter
scan         ``scan_mode`` high with ``scan_en`` low: the reset and clamp
             bypasses, with short resets of both domains
============ ================================================================

The twelve runs take about 10 s of simulation together.

The testbench also checks the clamps of the vector row, which the sign-off
crossing check takes as a qualified crossing. It rebuilds the clamp enable
from the ports as ``pwr_vec_iso`` or ``cred_vec_hold`` (``pwr_vec_iso`` alone
in scan mode), and takes the unclamped issue reports of tiles 4 to 7 from
spare bits of the expected outputs, which the model writes. A run fails if
``pwr_vec_iso`` moves the clamp in a cycle in which a tile of the row
reports, or one cycle after. A run also fails if it raises ``pwr_vec_iso``
and no clamp change on it is checked. Changes on ``cred_vec_hold`` alone are
timed by ``clk`` and are only counted. The run ``isobusy`` breaks the off
sequence on purpose and is not among the sign-off runs. ``make
bench-isobusy`` passes only when the testbench fails it at the clamp check,
and CI runs it. The check does not test that the row is empty at the rise
or the minimum high and low times. The ``groups`` run raises ``pwr_vec_iso``
while ops that are not ready are held in banks 4 to 7, a sequence error whose
outcome is still defined, because no op is reported as the clamp closes.

Mutants and coverage
--------------------

The sign-off command draws mutants from the RTL and reruns the testbench on
each. Both levels pass their bars (top: 29 of 30 in the full draw, 18 of 20
in control logic; tile: 30 of 30 and 20 of 20). Lines and branches are
covered to 100% at both levels with no exclusion.

Three mutants of the top's draw cannot be caught at the ports:

============================================ ================================
Mutant                                       Reason
============================================ ================================
clock of a payload clock gate inverted       The payload then loads at the
(entry 0 of tile 4)                          falling edge of its write cycle,
                                             from registers that change only
                                             at rising edges, so it holds the
                                             same value half a cycle early.
                                             It is read at least two cycles
                                             later.
one term of the fewer-than-two-free test     Each changed term pairs two
with no allocation, and one with an          groups other than group 15, and
allocation                                   only matters while group 15 is
                                             allocated. Group 15 never is
                                             (review R14).
============================================ ================================

Power intent
------------

The power intent (``upf/wiq_top.upf``) puts ``u_tile4`` to ``u_tile7`` in
``PD_VEC`` on the switchable rail ``VDD_VEC`` and the rest of the top in
``PD_TOP``. No step of the flow reads it, so you hold it to the final top with
``make upf-check``, where ``UPF_NETLIST`` and ``UPF_DEF`` can name other files.
A UPF command that the check does not know fails it. The check confirms the
domains against the netlist and reads the special nets of the DEF, where each
tile's ``VDD`` must be on the rail of its domain. Every output of a vector tile
must reach only AND cells of its own clamp (``u_clamp4`` for ``u_tile4``).
Synthesis drops the name ``u_vec_ctrl/clamp_pass``, so the check follows each
clamp enable back through buffers and evaluates the gates behind it. With
``pwr_vec_iso`` high every enable must be 0 in all states of the other inputs,
and copies of the gate must agree.

``make upf-check-bad`` passes only when the check fails on each of six bad
inputs. Three are UPF files in ``tests/cases/upf/``, and a bypassed clamp, an
inverted enable and a tile on the wrong rail are edited from the real netlist
and DEF at run time. Inputs into ``PD_VEC`` are not checked, and a buffer
between a tile output and its clamp counts as a missing clamp.
