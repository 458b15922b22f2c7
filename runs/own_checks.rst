Own checks: flat timing, clock skew, SLVT, utilization and channels
===================================================================

Five of the targets are measured by our own scripts, because ``signoff`` judges each level alone. They
run with ``make own-checks``, which prints one line a check and fails if any check fails or gives no
verdict. The scripts are ``flow/check_*.tcl`` (OpenROAD and OpenSTA) and ``checks/*.py``, and the
targets are in ``mk/checks.mk``.

================ ============================================================= ==========================
Check            What is measured                                              Judged against
================ ============================================================= ==========================
flat_timing      ``ipr_top`` with every ``u_pipeN`` linked to the partition's  no negative slack: setup
                 own netlist (not the abstract), the top's parasitics and each at SS, hold at SS and FF,
                 copy's by ``read_spef -path``, in ``func_on``, ``func_off``   every mode
                 and ``scan_shift``, with the top's SDC (5% OCV, 30 ps setup
                 and 10 ps hold uncertainty). One ``sta`` session a mode and
                 corner. It lists the ten worst paths through any partition's
                 ports
clock_skew       register clock arrival (min, mean, max) of ``clk`` and        partition flops within
                 ``ring_clk`` at each level alone and flat, the top's arrival  50 ps of the top's (the
                 at the six partition clock pins, the abstract's clock tree    share of the partition
                 path, and the launch and capture arrival of the worst paths   port budget kept for skew
                                                                               between the levels), and
                                                                               hold met on the paths
                                                                               across the ports in flat
                                                                               timing
slvt             SLVT cells over all standard cells, from each level's         at most 25% at each level
                 database, taps and fill left out, and over the unit with six  and over the unit
                 partitions
utilization      cells, taps and macros over the partition's core, fill left   54%, read as 53 to 55%
                 out, on the placed and the routed database                    on the routed database
channels         gaps between the partition macros and from a macro to the     at most 12 um for every
                 die edge on the top's floorplan. A gap that holds top cells   plain channel
                 is reported but is no plain channel, and neither is the spine
================ ============================================================= ==========================

The inputs default to ``build/ipr_pipe/final.{odb,v,spef}`` and ``build/ipr_top/final.{odb,v,spef}``,
with the abstract's Liberty from ``build/ipr_pipe/abstract``. Before extraction, ``CHECK_ESTIMATE=1``
writes each level's netlist and placement parasitics from its database (``estimate_parasitics
-placement``, the platform's RC with the tree stage's M5 clock wire), and ``CHECK_CLOCKS=ideal`` times
unbuilt clocks as ideal. Every report line and the summary say which was used, and figures from
estimates are estimates. Note that with ideal clocks the clock skew check cannot measure anything and
fails.

In scan shift ``test_mode`` holds every ICG's SE at 1, and OpenSTA then passes no clock edge through
the gate. Timed alone in shift, only 1,283 of the partition's 10,265 flops had a clock arrival, and
the first flat run found no path across a partition's ports in shift. The flat timing session therefore holds SE at 0 with ENA free in shift
mode, which clocks every register as the silicon does, and drops ENA's gating check, which SE masks.

Run ``checks-final-7``
----------------------

``make -j2 CHECK_THREADS=1 own-checks`` at commit b34719c on the final databases of ``pipe-be-9``
and ``top-be-18``, extracted parasitics and propagated clocks, beside sign-off runs (about 45
minutes). Every check passes:

.. code-block:: text

   PASS flat_timing: setup worst 0.4 ps TNS 0.0 ps (func_on slow), hold worst 6.0 ps TNS 0.0 ps (func_on fast)
   PASS clock_skew: partition flops against the top's slow -11.6 ps, fast +23.3 ps (at most 50 ps), hold across the ports met in flat timing
   PASS slvt: 24.3% at worst (ipr_top), limit 25%; ipr_pipe 18.4%, ipr_top 24.3%, unit 18.7%
   PASS utilization: routed 54.2% in build/ipr_pipe/final.odb, placed 51.8% (target 54% within 1 point)
   PASS channels: widest plain channel 5.02 um (at most 12 um) in build/ipr_top/final.odb

============ ========================== ========================== ==========================
Mode         Setup at SS, worst (ps)    Hold at SS, worst (ps)     Hold at FF, worst (ps)
============ ========================== ========================== ==========================
func_on      +0.4                       +15.3                      +6.0
func_off     +6.8                       +15.3                      +6.0
scan_shift   +646.8                     +15.3                      +6.0
============ ========================== ========================== ==========================

Flat setup in ``func_on`` is thin. Its worst paths run from ``u_pipe3``'s ``rec_valid`` register into
the merge chain (``merge_data[10]``, +0.4 ps, clock skew -25.1 ps). That register sits late in the
partition's own tree, and ``u_pipe3``'s pin a little late against the registers' mean, so the path
loses some 25 ps of skew that the top alone, timed with the abstract, does not see. The worst
crossing in hold at FF is ``u_pipe4``'s ``edge_out_data[121]`` into ``broadcast_data[121]`` (+17.2 ps),
and in scan shift ``scan_in[7]`` into ``u_pipe3`` (+12.2 ps). Against ``checks-final-6`` the clock
skew of ``u_pipe2`` (+64.6 ps at SS) is gone, and flat setup went from -19.2 to +0.4 ps.

Run ``checks-final-5``
----------------------

``make own-checks CHECK_THREADS=2`` on the final databases of ``pipe-be-8`` and the routed
``top-be-16`` (layouts of commits d21ecfd and 3d9b5f8), extracted parasitics and propagated clocks.
The scan-shift flat sessions ran beside it (``make -j2 CHECK_THREADS=1`` on their two logs), and the
whole took about 90 minutes beside two sign-off runs:

.. code-block:: text

   FAIL flat_timing: setup worst -6.9 ps TNS -131.9 ps (func_on slow), hold worst -10.8 ps TNS -17.6 ps (func_off fast); setup -6.9 ps in func_on slow; hold -10.5 ps in func_on fast; setup -6.8 ps in func_off slow; hold -10.8 ps in func_off fast; hold -9.4 ps in scan_shift fast
   PASS clock_skew: partition flops against the top's slow +25.0 ps, fast +23.1 ps (at most 50 ps), hold across the ports met in flat timing
   PASS slvt: 18.4% at worst (ipr_pipe), limit 25%; ipr_pipe 18.4%, ipr_top 11.6%, unit 18.1%
   PASS utilization: routed 54.2% in build/ipr_pipe/final.odb, placed 51.8% (target 54% within 1 point)
   PASS channels: widest plain channel 5.02 um (at most 12 um) in build/ipr_top/final.odb

In every failing mode and corner the worst path is ``itx_valid`` to ``itx_ready``'s flop: the input
window of the ``ipr_top:slack`` row. Flat timing measures the port budgets against the mean of all
registers of both levels (688.7 ps at SS, 428.2 ps at FF), some 10 ps later than the top's own
(678.1 and 418.7 ps), so setup reads worse and hold better than in ``signoff-top-5``. A separate
``sta`` session on the same inputs (func_on, SS) listed the 43 failing setup endpoints: all start at
the inverse-transform inputs, ``itx_valid`` into ``itx_ready``, ``u_power.port_open_q`` and
``u_input_skid.skid_valid_q``, and ``itx_data`` bits into 21 ``dispatch_in_data`` and 19
``input_taken_data`` flops. Every path across the partitions' ports
is met: setup +4.8 ps at SS (``u_pipe5``'s ``edge_out_valid`` into ``broadcast_data``) and hold
+8.3 ps at FF (``scan_in[1]`` into ``u_pipe0``). Against ``checks-final-4`` on the old partition,
flat setup went from -28.3 to -6.9 ps and hold from -25.5 to -10.8 ps.

Run ``checks-final-4``
----------------------

``make -j 2 own-checks CHECK_THREADS=2`` on the final databases of ``pipe-be-5`` and ``top-be-10``
(commit fb18365), extracted parasitics and propagated clocks:

.. code-block:: text

   PASS channels: widest plain channel 5.02 um (at most 12 um) in build/ipr_top/final.odb
   PASS clock_skew: partition flops against the top's slow +25.5 ps, fast +30.2 ps (at most 50 ps), hold across the ports met in flat timing
   FAIL flat_timing: setup worst -28.3 ps TNS -1871.8 ps (func_on slow), hold worst -25.5 ps TNS -626.9 ps (scan_shift fast); setup -28.3 ps in func_on slow; hold -16.3 ps in func_on fast; setup -27.8 ps in func_off slow; hold -16.1 ps in func_off fast; hold -2.9 ps in scan_shift slow; hold -25.5 ps in scan_shift fast
   PASS slvt: 18.1% at worst (ipr_pipe), limit 25%; ipr_pipe 18.1%, ipr_top 13.3%, unit 17.9%
   FAIL utilization: routed 51.6% in build/ipr_pipe/final.odb, placed 49.3% (target 54% within 1 point)

The scan pin of ``scan_in[6]`` is now on the west edge, and its path into ``u_pipe3`` meets setup;
it is the worst hold crossing at +3.5 ps in scan_shift at FF. The worst setup crossing between the
levels is ``u_pipe3/rec_valid`` into ``merge_data`` at +6.4 ps (-8.1 ps in ``checks-final-3``). The
failing endpoints, 129 for setup at SS, lie inside the top and have not yet been sorted by path;
top-only sign-off on the same layout (``signoff-top-4``) reads its misses on the inverse-transform
inputs.

Run ``checks-final-3``
----------------------

``make -j 2 own-checks CHECK_THREADS=2`` at commit e3c6475 on the final databases of ``pipe-be-5``
and ``top-be-6``, extracted parasitics and propagated clocks. Flat timing now has a verdict: every
driver with loads has parasitics (1,153 drivers without loads have none).

.. code-block:: text

   FAIL flat_timing: setup worst -42.1 ps TNS -425.2 ps (func_off slow), hold worst -122.4 ps TNS -122.4 ps (scan_shift slow); setup -41.7 ps in func_on slow; ...
   PASS clock_skew: partition flops against the top's slow +32.3 ps, fast +31.3 ps (at most 50 ps), hold across the ports met in flat timing
   PASS slvt: 18.1% at worst (ipr_pipe), limit 25%; ipr_pipe 18.1%, ipr_top 10.5%, unit 17.9%
   FAIL utilization: routed 51.6% in build/ipr_pipe/final.odb, placed 49.3% (target 54% within 1 point)
   PASS channels: widest plain channel 5.02 um (at most 12 um) in build/ipr_top/final.odb

The worst flat setup path runs from ``scan_in[6]`` to a flop of ``u_pipe3`` (-41.7 ps in func_on),
a north scan pin whose wire crosses a row of pipes. Next come the paths from ``u_pipe3/rec_valid``
into ``merge_data`` (-8.1 ps), which sign-off reads as -4.9 ps with the partition's views. Hold
across the partition ports is met in func_on and func_off (+4.0 ps at FF). The scan_shift hold miss
(-122.4 ps at SS) is the ``rst_n`` path that sign-off also reports.

Run ``checks-final-2``
----------------------

The checks on the final databases of runs ``pipe-be-4`` and ``top-be-5`` at commit aefa745 (``make
check-slvt``, ``check-utilization``, ``check-channels``, and the ``func_on`` flat sessions at SS and FF),
while both sign-off runs shared the machine.

.. code-block:: text

   slvt ipr_pipe: 12071 of 66667 cells, 18.1% (at most 25%), excluded 2673 taps, 374298 fill, 3 macros
   slvt ipr_top: 1503 of 15194 cells, 9.9% (at most 25%), excluded 2072 taps, 745253 fill, 6 macros
   PASS slvt: 18.1% at worst (ipr_pipe), limit 25%; ipr_pipe 18.1%, ipr_top 9.9%, unit 17.8%
   FAIL utilization: routed 51.6% in build/ipr_pipe/final.odb, placed 49.3% (target 54% within 1 point)
   PASS channels: widest plain channel 5.02 um (at most 12 um) in build/ipr_top/final.odb

Both flat sessions stopped after reading the parasitics, as the check asks when a loaded driver has
none:

.. code-block:: text

   flat unannotated drivers: 1369
   flat error: 317 drivers with loads have no parasitics, for example u_pipe0/hold10131/Y u_pipe0/hold10208/Y u_pipe0/hold10225/Y u_pipe0/hold10248/Y u_pipe0/hold10322/Y

These are the partition's nets that lost their wires in the ECO (47 in each of the six copies) and
the drivers around them, so flat timing has no verdict on these databases, and the clock skew check,
which reads the same sessions, was not run. The other four flat sessions (``func_off``, ``scan_shift``)
were not started.

Run ``checks-final-1``
----------------------

Flat timing on the routed databases of runs ``pipe-be-3`` and ``top-be-4`` (``make own-checks`` with
``-o`` on the routed stages, extracted parasitics of both levels, six partition copies each read with
``read_spef -path``), at commit 0cfdf75. One ``sta`` session a mode and corner took 12 to 25 minutes
and about 7 GB.

.. code-block:: text

   flat func_on slow setup: worst -283.8 ps, total -1888.3 ps, 31 failing endpoints
   flat func_on slow hold: worst -118.8 ps, total -32754.7 ps, 484 failing endpoints
   flat func_on fast hold: worst -89.1 ps, total -29704.6 ps, 516 failing endpoints
   flat func_off slow setup: worst -160.8 ps, total -468.5 ps, 8 failing endpoints
   flat func_off slow hold: worst -114.0 ps, total -24154.6 ps, 265 failing endpoints
   flat func_off fast hold: worst -89.1 ps, total -19173.8 ps, 269 failing endpoints
   flat scan_shift fast hold: worst -73.9 ps, total -17372.4 ps, 514 failing endpoints
   flat scan_shift slow hold: worst -118.8 ps, total -9155.6 ps, 278 failing endpoints

The ``func_on`` FF session printed its hold line and was then ended by the kernel's out-of-memory
killer (``Out of memory: Killed process 2615 (sta)``) while the top's sign-off run and a CI run shared
the machine, so the check gives that session no verdict:

.. code-block:: text

   FAIL flat_timing: setup worst -283.8 ps TNS -1888.3 ps (func_on slow), hold worst -118.8 ps TNS -32754.7 ps (func_on slow); ... func_on fast cannot be judged (the session did not finish); ...

The worst setup paths run from partition flops to ``scan_out`` under its functional budget
(``u_pipe0`` to ``scan_out[1]``, -150.2 ps), and the worst hold paths from ``u_pipe3``'s edge outputs
into the spine's broadcast register (-118.8 ps at SS). Both follow the clock imbalance of run
``top-be-4``: ``u_pipe3``'s flops are clocked about 200 ps before the spine registers that capture
them. The clock skew, SLVT, utilization and channel checks and the scan shift runs on the final
netlists had not finished when this record was written.

Run checks-trees-1: partition and top, both with a clock tree
-------------------------------------------------------------

``make CHECK_ESTIMATE=1 CHECKS_DIR=build/checks/trees CHECK_PIPE_ODB=... CHECK_TOP_ODB=... own-checks``
with the scripts of commit 74dd037 for the flat sessions in the functional modes, afeba1f for scan
shift, and bd40d69 for the level sessions, which read the abstract of ``pipe-place-3`` that the top's
tree was built against. The partition is the globally routed database of
``pipe-be-1`` (commit f18ccf2), and the top is the clock-tree database of the top's back end at commit
02e3230. Both were copied to ``build/checks/snap`` first. All timing rests on placement parasitics and is an estimate. The flat design has
443,973 cells, and 1,159 drivers got no estimated wire.

Flat timing (ps):

=========== ====== ====== ========= ========== ============ =============================
Mode        Corner Check  Worst     TNS        Failing      Worst path across the ports
=========== ====== ====== ========= ========== ============ =============================
func_on     SS     setup  -810.8    -186,929   1,226        -555.2
func_on     SS     hold   -259.8    -91,438    519          -213.5
func_on     FF     hold   -181.1    -65,538    532          -150.6
func_off    SS     setup  -739.0    -141,252   807          -412.2
func_off    SS     hold   -259.0    -49,165    273          +145.2
func_off    FF     hold   -181.1    -33,998    273          +74.6
scan_shift  SS     setup  -5,327.1  -9,698     2            +4,166.3
scan_shift  SS     hold   -213.5    -44,186    384          -213.5
scan_shift  FF     hold   -150.6    -34,922    400          not listed
=========== ====== ====== ========= ========== ============ =============================

Register clock arrival of ``clk``, mean of early and late (ps):

================================== ==================== ====================
Where                              SS min / mean / max  FF min / mean / max
================================== ==================== ====================
partition alone                    313 / 381 / 501      187 / 225 / 261
top alone, its flops               921 / 978 / 1,023    565 / 610 / 665
top alone, the six partition pins  896 / 919 / 939      683 / 707 / 731
flat, top flops                    921 / 978 / 1,023    565 / 610 / 665
flat, partition flops              667 / 752 / 898      424 / 480 / 548
flat, partitions against the top   -243 (u_pipe0)       -148 (u_pipe1)
================================== ==================== ====================

``ring_clk`` reaches its 97 flops at 202 to 226 ps (SS) and 128 to 140 ps (FF) at the top, in flat
timing as alone.

Each partition's flops are clocked 200 to 243 ps before the top's at SS and 98 to 148 ps at FF,
against the 50 ps the port budget keeps, and the ten worst hold paths across the ports all run from a
partition's output register into the spine. The worst at FF, with the tree expanded::

    u_pipe_clock_gate4.u_icg/GCLK (ICGx5_ASAP7_75t_R)                      216.50
    u_pipe4/u_core.u_egress/edge_out_data[10]$_DFFE_PP_/CLK                436.58
    broadcast_data[10]$_DFFE_PP_/D                                         488.06
    _5749_/GCLK (ICGx1_ASAP7_75t_L)                                        593.02
    broadcast_data[10]$_DFFE_PP_/CLK                                       649.17
    slack (VIOLATED)                                                      -150.60

The cause is the abstract that the top's tree was balanced to. It was written from the placed
partition without a tree, so its clock pin carries 1,168 fF of unbuffered clock net and a clock tree
path of 0 to 1,704 ps at SS. Timed alone against it, the top sees its partition pins at 919 ps. In flat
timing the pin drives the partition's own tree instead, and the partition's flops are clocked at
752 ps on average, well before the top's 978 ps even with the partition's 381 ps of insertion. The fix belongs to the
flow: write the abstract from the partition's clock-tree or routed database before the top's tree is
built, and balance to that. The two databases here also come from different partition runs, so the
figure shows the size of the effect rather than the final skew.

The worst setup paths in ``func_on`` are not between the levels. They end at ``scan_out[6]`` and
``scan_out[7]``, which carry 500 ps of output delay in the functional modes, from the clamp-release
register ``u_clamp3.release_clamp`` (-810.8 ps) and from partition flops through the clamps
(-555.2 ps). The worst path between registers across the ports is a TU bus bit into ``u_pipe5``
(-412.2 ps), launched 241 ps after its capture flop is clocked.

In scan shift all 1,650 clock gates pass the clock, and the same partition-to-spine hold paths
fail (-213.5 ps at SS), because the D inputs of the scan flops stay timed with SE held at 1. The
worst shift setup path, -5,327 ps, runs from ``scan_in[15]``, which is timed on ``clk`` with 5,000 ps of
input delay, into a ``ring_clk`` flop of ``u_ring_node``, where the 1,000 ps bound between the two
clocks applies. That is a matter of the top's constraints, not of the two levels.

The scan-shift session at FF was stopped from outside twice during its search of the paths across
the ports, after it had printed its hold summary, so its row has no path list and the verdict counts
that mode and corner as not judged. The verdict of the whole run::

    FAIL flat_timing: setup worst -5327.1 ps TNS -9697.6 ps (scan_shift slow), hold worst -259.8 ps
    TNS -91437.6 ps (func_on slow); ... scan_shift fast cannot be judged (the session did not finish)
    FAIL clock_skew: flat slow: u_pipe0 flops -242.8 ps from the top's; ...; flat fast: hold across
    the ports -150.6 ps

The other checks on the same databases: SLVT 17.3% in the partition (12,364 of 71,296 cells, 2,994
taps left out), 10.4% in the top (1,689 of 16,179, 1,996 taps) and 17.1% over the unit (75,873 of
443,955). Partition utilization is 48.0% on the globally routed database (core 25,222 um2, no fill),
a miss against 54%. The widest plain channel is 5.02 um.

Run checks-placed-2: the placed databases
-----------------------------------------

Run ``checks-placed-2`` runs the checks that need no timing on the databases in ``build/`` at commit
4f2a29a: the partition placed and globally routed around the 165.888 x 139.32 um outline of commit
86f6ac2 (``build/ipr_pipe/5_place.odb`` and ``8_groute.odb``), and the top placed around that outline.

=========================== ======================================= ==========================
Check                       Figure                                  Verdict
=========================== ======================================= ==========================
SLVT, partition             12,689 of 61,872 cells, 20.5%           pass (25%)
                            (2,673 taps left out)
SLVT, top                   1,372 of 11,699 cells, 11.7%            pass
                            (2,072 taps left out)
SLVT, unit                  77,506 of 382,931 cells, 20.2%          pass
utilization, placed         49.0% (8,966 um2 of cells, 78 um2 of    not judged
                            taps, 2,127 um2 of SRAM, core 22,783)
utilization, global route   51.6% (66,092 cells, 9,545 um2)         miss against 54%
widest plain channel        5.02 um, spine 56.58 um high            pass (12 um)
=========================== ======================================= ==========================

No fill was in any of these databases, so the fill exclusion removed nothing here. The target is
judged on the final database, which does not exist yet.

Bad inputs
----------

Every check was seen to reject its bad input from ``tests/cases/checks``:

======================== ============================================= ===========================================
Target                   Databases                                     Check's answer
======================== ============================================= ===========================================
test-check-flat-timing   ``checks-trees-1``, ``func_on`` at FF         ``FAIL flat_timing: hold worst -471.1 ps``,
                                                                       worst across the ports -440.6 ps
test-check-clock-skew    ``checks-trees-1``, ``func_on`` at FF         ``flat fast: u_pipe0 flops +212.6 ps from
                                                                       the top's``, beside the other five pipes'
                                                                       misses of the unbalanced tree
test-check-slvt          ``checks-placed-2``                           ``FAIL slvt: 74.5% at worst (ipr_pipe)``
test-check-utilization   ``checks-placed-2``, placed partition         ``utilization miss: 64.0% is above 54%``,
                                                                       with ``500 fill cells`` left out
test-check-channels      ``checks-placed-2``                           ``u_pipe0 to the north edge: 14.99 um,
                                                                       wider than 12 um``
======================== ============================================= ===========================================

The flat timing and skew tests take one ``sta`` session each (about ten minutes on 444,000 cells),
the other three a few seconds.

Not run
-------

No final database exists at either level yet, so no check has run on extracted parasitics or on the
partition's routed utilization, and ``make own-checks`` with its default inputs fails every check as
unable to run. The flow now writes the partition abstract from a stage after the clock tree, and the
checks have not been run against a top balanced to such an abstract. Flat timing on extracted parasitics has a known gap, because each
level is extracted alone and the coupling between the top's M7 wires and the partition below is in
neither SPEF. The functional-mode flat sessions of ``checks-trees-1`` ran before the scan-shift fix,
which does not touch those modes.

Run ``regeq-1``: the dispatcher's merged register
-------------------------------------------------

Synthesis keeps a single flop for the dispatcher's ``current_pipe_q[0]`` and ``above_last_q[1]``. Both
are reset to 0 in the same block and loaded under the same enable, the first with ``pick[0]`` and the
second with bit 1 of ``~((pick << 1) - 1)``, which equals ``pick[0]`` for every ``pick``. Sign-off's rtl
check on ``ipr_top`` does not pair the two registers, so it starts from states in which they differ
and reports the 1,225 registers in their fan-out. That limit of the sign-off command stays open as a
pending row, and ``make check-register-merge`` stood in for it on the pair. Since commit d21ecfd
synthesis keeps the two registers as flops of their own, and the rtl check passes on the top of
``top-be-16`` (``signoff-top-5``), so the row is removed. The proof stays as a check of the RTL.

The check proves on the RTL that the pair is equal in every state the dispatcher reaches after reset.
``checks/register_merge.py`` reads ``ipr_dispatch`` with ``dispatch_matrix`` and ``dispatch_overlap``
through ``read_slang``, flattens it and runs a temporal induction with Yosys ``sat``. We hold
``rst_n`` low in the first cycle only, as the synchronous reset needs, and judge the pair from the
second cycle on. Every other input is free in every cycle, ``rst_n`` too after the first, and the
state before the reset is arbitrary. The induction step starts from any state in which the pair is
equal, with no assumption at all. An induction that does not close in 8 steps, a SAT call of more
than 600 s, a run of more than 30 minutes or any Yosys error fails the check.

The run at commit d2c18d3 with Yosys 0.69 (``make BUILD=build/h_regeq check-register-merge``):

.. code-block:: text

   [base case 1] Solving problem with 329662 variables and 862450 clauses..
   Base case for induction length 1 proven.
   [induction step 1] Solving problem with 329663 variables and 862454 clauses..
   Induction step proven: SUCCESS!
   PASS register_merge: u_dispatch current_pipe_q[0] equals above_last_q[1] in every state after reset (induction closed at length 1)

The induction closes at length 1 because the two registers only ever change together. For the bad
input, ``make test-check-register-merge`` patches a copy of the RTL so that ``above_last_q`` takes
``~(pick - 1)``, a mask that keeps the last pipe itself, and runs the same proof on it:

.. code-block:: text

   [base case 5] Solving problem with 1031642 variables and 2729528 clauses..
   SAT temporal induction proof finished - model found for base case: FAIL!
   FAIL register_merge: current_pipe_q[0] and above_last_q[1] differ in cycle 6, with rst_n low in cycle 1

In its trace a descriptor taken just after the reset reaches P3 in cycle 5 and goes to pipe 1, so
``current_pipe_q`` becomes 000010 and ``above_last_q`` 111110.

=========================== ============ ========== ====== ===========
Target                      Verdict      Induction  Time   Peak memory
=========================== ============ ========== ====== ===========
check-register-merge        PASS         length 1   13 s   0.54 GB
test-check-register-merge   FAIL (test   trace at   38 s   1.2 GB
                            passes)      length 5
=========================== ============ ========== ====== ===========

The proof covers the pair on the RTL only. It shows that no reachable state has the two registers
apart, so the merged flop loses nothing, but it does not show that the 1,225 fan-out registers of
the netlist match the RTL once the pair is tied. No own check covers that part. The check is not in
``make own-checks``, whose recipe names each check, so it runs alone. Its test is part of
``make test-own-checks``. Sign-off's rtl check was not run again.
