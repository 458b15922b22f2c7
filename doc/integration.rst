Siberut-IPR integration notes
=============================

Siberut-IPR is the intra-prediction reconstruction unit of one decoder core, hardened in ASAP7 for
1.0 GHz as one block, ``ipr_top``, of 517.664 x 345.205 um. It takes TU descriptors and residuals
from the inverse transform on its west edge and sends reconstructed samples to the loop filter on
its east edge, and software reaches its registers over the register ring on the north edge. Inside,
six hardened partitions (``ipr_pipe``, placed as ``u_pipe0`` to ``u_pipe5``) stand on the switched
rail ``VDD_PIPE`` in two rows either side of an always-on spine on ``VDD``. The ports, beat formats
and registers are described in *Siberut-IPR interface*, and the design in *Siberut-IPR
specification*.

These notes give what the chip needs to place, route, time and power the block. The figures are
those of run ``rc-5``, one ``make signoff`` from a clean checkout at commit 9773ff8: the routed top
``top-be-26`` on the partition ``pipe-be-12``, both SIGNOFF PASS in that run, and the hand-off views
built from those databases in it.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final databases of both levels.

=============================================== ==================================================
File                                            Contents
=============================================== ==================================================
``ipr_top.gds``                                 layout of the unit with the six partitions merged
``ipr_pipe.gds``                                layout of the partition alone
``ipr_top.lef``                                 abstract of ``ipr_top``: signal pins on the die
                                                edge, supply pins at the bumps on M9 with the M8
                                                straps below them, every occupied layer obstructed
                                                (M8 and M9 only where straps run between bumps)
``ipr_top_SS.lib``, ``_TT.lib``, ``_FF.lib``    timing model of ``ipr_top`` at each corner, written
                                                from the routed top with its parasitics
``ipr_top.v``, ``ipr_pipe.v``                   final netlists of both levels
``ipr_top.spef``, ``ipr_pipe.spef``             extracted parasitics of both levels
``ipr_top_func_on.sdc``, ``_func_off.sdc``,     constraints of each mode as plain SDC, as sign-off
``_scan_shift.sdc``                             reads them
``ipr_top.upf``, ``ipr_pipe.upf``               power intent of both levels, on the RTL's names
``ipr_top_netlist.upf``                         power intent of ``ipr_top`` on the final netlist's
                                                names
``manifest.txt``                                size, SHA-256 digest, commit and run of every file
=============================================== ==================================================

The Liberty arcs are measured from the ``clk`` and ``ring_clk`` pins and already hold the unit's
clock latency, so a chip STA with them needs no latency of its own at the pins. The SDC files name
one register near the mean clock arrival as the reference pin of every port budget. ``make
handoff-readback`` times the routed design flat from the handed-off netlists and parasitics and
requires every port arc of the Liberty to agree within 3 ps, a tenth of the setup uncertainty. It
also checks that the LEF's signal pins lie on the die edge and below M8.

Pins
----

The west and east pins are on M4 within the spine's height (137.84 to 207.365 um from the south
edge) and the north pins on M7. Every input but the clocks has a buffer beside its pin. The ring's
pins stand over the two channels between the upper partitions, and each ring wire runs down its
channel on M7 to the spine with no buffer, which is why the ring has half its period outside. The
positions below were read on ``top-be-24``. The pin and floorplan scripts are unchanged since, and
``top-be-26`` was placed by them.

========== ====== ============================================== ===================================
Edge       Layer  Pins                                           Position
========== ====== ============================================== ===================================
west       M4     ``clk``                                        y = 201.3 um
west       M4     ``rst_n``, ``ring_clk``, ``ring_rst_n``        y = 171.6, 161.4 and 161.7 um
west       M4     ``itx_valid``, ``itx_data[127:0]``,            y = 156.3 to 176.0 um
                  ``itx_ready``
west       M4     ``scan_en``, ``test_mode``                     y = 206.9 and 206.5 um
west       M4     scan pins of chains 0 to 3, 6 to 9, 12, 13     upper group y = 206.6 to 207.3 um,
                  and 15, and ``scan_in[14]``                    lower group 137.9 to 148.7 um
east       M4     ``lf_valid``, ``lf_data[127:0]``,              y = 144.3 to 162.6 um
                  ``lf_ready``
east       M4     scan pins of chains 4, 5, 10 and 11, and       y = 137.9 to 207.3 um
                  ``scan_out[14]``
north      M7     ``ring_in[39:0]``                              x = 176.3 to 181.3 um, over the
                                                                 channel between ``u_pipe0`` and
                                                                 ``u_pipe1``
north      M7     ``ring_out[39:0]``                             x = 336.3 to 341.3 um, over the
                                                                 channel between ``u_pipe1`` and
                                                                 ``u_pipe2``
top        M9     ``VDD``, ``VDD_PIPE``, ``VSS``                 at the 77 bumps (see "Supplies and
                                                                 bumps")
========== ====== ============================================== ===================================

The constraints drive every input from a ``BUFx4_ASAP7_75t_R`` and load every output with 10 fF,
so the chip's drivers and loads at the pins should be no weaker and no heavier. The top routes
signals on M1 to M7 and carries power on M8 and M9, and the LEF obstructs every layer that it
uses.

Clocks
------

``clk`` runs at 1.0 GHz and ``ring_clk`` at 200 MHz, asynchronous to each other. Both run at 10 ns
(100 MHz) in scan shift. The port budgets below count from the mean clock arrival at the unit's
registers, not from the pin. When the chip's tree is built, each clock pin is therefore a sink whose
registers lie the mean latency behind it (its insertion delay, as for a float pin), so that the
unit's registers and the chip's flops at the other end of a port are clocked together. At TT, for
example, the edge must reach the ``clk`` pin earlier than it reaches those flops by the mean latency
in the table's ``clk`` TT row.

The unit's own port registers lie within 50 ps of its mean for ``clk`` and within 250 ps for
``ring_clk`` (limits of sign-off's clocks check). Skew between the chip's interface flops and the
unit's mean comes out of the chip's share of each budget. The input ports keep 9.3 ps of hold at FF
and 40.6 ps of setup at SS on the unit's side (final report of ``top-be-26``), so skew between the
chip's launching flops and the unit's mean must stay inside those margins.

========== ====== ================ ==================== ============================ =================
Clock      Corner Mean latency     Registers, min to    Port registers from the      Run
                  (ps)             max (ps)             mean, worst (limit)
========== ====== ================ ==================== ============================ =================
clk        SS     546.3            517.9 to 624.5       33.9 ps (50)                 ``top-be-26``,
                                                                                     ``rc-5``
clk        TT     410.7            ..                   29.2 ps (50)                 ``rc-5``
clk        FF     334.9            315.7 to 402.3       27.4 ps (50)                 ``top-be-26``,
                                                                                     ``rc-5``
ring_clk   SS     183.8            177.1 to 259.7       75.9 ps (250)                ``top-be-26``,
                                                                                     ``rc-5``
ring_clk   TT     138.6            ..                   67.1 ps (250)                ``rc-5``
ring_clk   FF     113.7            109.3 to 176.0       62.3 ps (250)                ``top-be-26``,
                                                                                     ``rc-5``
========== ====== ================ ==================== ============================ =================

The latencies are those of ``func_on``, extracted. The flow's final report gives SS and FF only, so
the TT row comes from the clocks check of ``rc-5``'s sign-off run alone. The worst clock-pin slew
inside the unit is 35.7 ps at TT (limit 60, ``rc-5``). The ``ring_clk`` register furthest from its
mean is the first stage of the ring reset's synchronizer, whose pin path has no budget against the
clock in the functional modes.

Port budgets
------------

A budget is the time that the chip may take outside the unit. For an input it is the latest arrival
after the clock edge, and for an output the time that must be left before the next edge. The
minimum is 0 at every port, so hold is met at the unit's side when data changes no earlier than the
clock edge (with the exception above). The unit keeps the rest of the period, less 30 ps of setup
uncertainty, with 10 ps of hold uncertainty and 5% on-chip variation each way.

=============================================== ========= ==================== =====================
Ports                                           Clock     Budget outside       Modes
=============================================== ========= ==================== =====================
``itx_valid``, ``itx_data`` (in),               clk       650 ps of 1 ns       ``func_on``,
``itx_ready`` (out)                                                            ``func_off``
``lf_ready`` (in), ``lf_valid``, ``lf_data``    clk       450 ps of 1 ns       ``func_on``,
(out)                                                                          ``func_off``
``ring_in`` (in), ``ring_out`` (out)            ring_clk  2.5 ns of 5 ns       ``func_on``,
                                                                               ``func_off``
``scan_in``, ``scan_out``, ``scan_en``,         clk       500 ps of 1 ns       ``func_on``,
``test_mode``                                   (chain 15 ring_clk)            ``func_off``
every port                                      its own   5 ns of 10 ns        ``scan_shift``
``rst_n``, ``ring_rst_n``                       none      at most 1 ns from    ``func_on``,
                                                          the pin to the       ``func_off``
                                                          synchronizer, no
                                                          hold check
=============================================== ========= ==================== =====================

On the routed top the unit's side of these budgets has the following slack (extracted, worst of the
mode's ports).

=============================== ============================ ======================================
Check                           Slack                        Run
=============================== ============================ ======================================
input setup at SS               +40.6 ps (``func_on``),      final report of ``top-be-26``
                                +41.1 ps (``func_off``)
output setup at SS              +20.7 ps (``func_on``)       ``rc-5`` sign-off run
input hold at FF                +9.7 ps (``func_on``),       final report of ``top-be-26``
                                +9.3 ps (``func_off``)
output hold at FF               +59.7 ps                     ``rc-5`` sign-off run
=============================== ============================ ======================================

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring node. Both are active low and
asynchronous at the pins, and each passes a two-stage synchronizer into its domain. Every flop has
a synchronous reset or none, so both clocks must run while a reset is asserted. After ``rst_n`` the
power state is ``OFF``, ``itx_ready`` is low and the partitions are clamped and held in reset. The
ring node forwards frames in reset as well, since its forwarding registers have no reset, so
``ring_out`` follows ``ring_in`` one ``ring_clk`` cycle later from the first edge on. What each reset
clears is listed in *Siberut-IPR interface*, section "Resets".

At power-up both resets are asserted together and held for at least eight ``ring_clk`` cycles
(40 ns) with both clocks running, and then released. The ring's reset must have crossed into the
core before the core leaves its own reset. With only eight ``clk`` cycles the ring bridge's unknown
write toggle reaches the power state in the netlist, which the RTL simulation does not show (the
power sequence run on the final netlist of ``top-be-18``, recorded in *Power sequence on the top's
netlist*). A reset of either side alone later should be held for the same eight ``ring_clk``
cycles. Resets of both sides that overlap later restart the write handshake as at power-up, so
they should be asserted and released as at power-up. A core write answered with status 1 and still
held for a core reset is then dropped, and an overlap of under about four ``ring_clk`` cycles can
apply the last write again.

Power-off and restore
---------------------

``VDD_PIPE`` is switched off chip by the PMIC, and the unit holds no switch cell. The unit has no
input that tells it the rail's state, so the chip's power controller and software keep the order
below. Both sequences go through the ring's registers ``POWER`` (0x01) and ``STATUS`` (0x02), whose
fields and power states are given in *Siberut-IPR interface*, sections "Registers" and "Power
states".

===== ===================== ==========================================================================
Step  By                    Action
===== ===================== ==========================================================================
1     software              writes ``POWER`` bit 0 to 0, and writes again if the reply has status 2
                            (retry)
2     unit                  enters ``DRAIN``, takes the open picture to its end and no new
                            descriptor, and waits until the pipes are idle and its matrix and
                            output are empty
3     software              polls ``STATUS`` until bits 1:0 read ``OFF`` (3)
4     unit                  enters ``OFF``, stops the pipes' clocks, asserts their reset and
                            engages the clamps within six cycles
5     power controller      may remove ``VDD_PIPE``
6     power controller      applies ``VDD_PIPE`` and reports to software once it is settled at 0.70 V
7     software              writes ``POWER`` bit 0 to 1
8     unit                  enters ``RESTORE``, runs the pipes' clocks with their reset held for 16
                            cycles, enters ``ON`` and releases the clamps one pipe a cycle
9     software              polls ``STATUS`` until it reads ``ON`` (0), and may then send pictures
===== ===================== ==========================================================================

After ``rst_n`` the state is ``OFF``, so the first use after power-up starts at step 6. The line
buffer is lost in ``OFF``, so the next picture starts from an empty above row. ``CTU_SIZE``,
``PIC_WIDTH`` and ``PIC_HEIGHT`` must be written while the pipes are ``OFF`` or no picture is in
flight, as defined in *Siberut-IPR interface*, section "Registers". ``VDD`` stays on throughout,
and ``test_mode`` must be 0 while ``VDD_PIPE`` is off, because
it holds every clamp open. For example, the netlist power run removes the rail 20 cycles after
``OFF`` for 450 cycles and writes ``POWER`` 20 cycles after the rail returns. A rail that drops
outside ``OFF``, a reset while the rail is off and ``test_mode`` with the rail off have not been
simulated.

Supplies and bumps
------------------

The unit has three rails. ``VDD`` feeds the spine (``PD_AON``) and ``VDD_PIPE`` the six partitions
(``PD_PIPE``), both at 0.70 V, and ``VSS`` is shared and joined in metal. The requirement is a static
drop of at most 3% of the supply at 1.25 times the workload's power (the testbench's all-intra 8x8
stream in ``func_on`` at TT). Static drop is linear in current, so we split it between the levels
as 0.3% for the partition grid and 2.1% for the top grid, each at the workload's power, and
1.25 x (0.3 + 2.1) = 3.0%. The last column adds the two levels and scales them by 1.25.

========== ============================ ================= ================= ===========================
Rail       Power at the workload        Partition grid    Top grid from     Both levels at 1.25 times
                                        (limit 0.3%)      the bumps         the power (limit 3%)
                                                          (limit 2.1%)
========== ============================ ================= ================= ===========================
VDD        8.18 mW                      ..                1.111%            1.39%
VDD_PIPE   95.00 mW, 15.83 mW a         0.276%            0.488%            0.95%
           partition (estimate)         (estimate)        (estimate)        (estimate)
VSS        103.18 mW in all (estimate)  0.271%            0.953%            1.53%
                                        (estimate)        (estimate)        (estimate)
========== ============================ ================= ================= ===========================

The power is that of ``rc-5``'s sign-off run of the top (103.18 mW, of which the pipes take 95.00 mW
with the power of the partition's run), and ``VDD``'s share is the rest. The partition grid's figures
are from the partition's sign-off run of ``rc-5`` and the top grid's from the top's. At 1.25 times the power the unit draws
about 129 mW, 119 mW of it on ``VDD_PIPE``.

The bumps stand on a 50 um pitch in 11 columns and 7 rows, with one row on the spine's centerline.
Each is modelled as a 16 um pad. Over the partitions ``VDD_PIPE`` (P) and ``VSS`` (G) alternate in
a checkerboard, and along the spine ``VDD`` (D) and ``VSS`` alternate. The map (read on ``top-be-24``,
whose grid scripts ``top-be-26`` shares),
north at the top, with bump centres at x = 8.832 + 50k um:

.. code-block:: text

   y (um)   k = 0  1  2  3  4  5  6  7  8  9  10
   322.6        P  G  P  G  P  G  P  G  P  G  P
   272.6        G  P  G  P  G  P  G  P  G  P  G
   222.6        P  G  P  G  P  G  P  G  P  G  P
   172.6        D  G  D  G  D  G  D  G  D  G  D     spine
   122.6        P  G  P  G  P  G  P  G  P  G  P
    72.6        G  P  G  P  G  P  G  P  G  P  G
    22.6        P  G  P  G  P  G  P  G  P  G  P

That makes 6 ``VDD``, 34 ``VDD_PIPE`` and 37 ``VSS`` bumps. M9 repeats ``VDD_PIPE``, ``VSS``, ``VDD``
and ``VSS`` every 12.8 um, so every pad covers a strap of its own net wherever it falls. The LEF's
supply pins are these pads. The figures above are static drop from the bumps, and the package and
the chip's bump connections are outside them.

Power intent
------------

``ipr_top.upf`` declares the supply ports ``VDD``, ``VDD_PIPE`` and ``VSS``, the domain ``PD_AON``
for the top and ``PD_PIPE`` for ``u_pipe0`` to ``u_pipe5``, and a power state table with the states
``PIPES_ON`` and ``PIPES_OFF`` (``VDD_PIPE`` off, ``VDD`` at 0.70 V). Its isolation strategies
describe the clamps that are already in the netlist as logic (``u_clamp0`` to ``u_clamp5``, an AND
gate a bit that clamps every partition output to 0, on ``VDD``). The flow inserts no isolation
cell, and the design holds no switch and no retention. ``ipr_pipe.upf`` gives the partition alone
on ``VDD_PIPE`` and ``VSS``.

``ipr_top.upf`` names the isolation signal by its RTL name, ``u_power/release_q[N]``. Synthesis
leaves that register as ``u_clampN.release_clamp`` in the flat netlist, on a scan flop with only a
``QN`` output, so ``make handoff`` writes ``ipr_top_netlist.upf`` with the signal on that ``QN`` pin
and the sense high. The netlist power-off run's self-test ties the same pins to open the clamps.

Scan
----

The unit has 16 scan chains of ``SDFHx1`` flops. Twelve run through the partitions, two a pipe, and
four through the spine, one of them (chain 15) on ``ring_clk``. No chain mixes clock domains. For
shift, ``test_mode`` and ``scan_en`` are held at 1 and both clocks run at 10 ns (100 MHz), so the
longest chain loads in 5,124 cycles (51.2 us). ``test_mode`` holds every clock gate and clamp open,
so ``VDD_PIPE`` must be on. In the functional modes both are held at 0 and must stay static. The
scan input of ``SDFHx1`` bypasses the synchronous resets, and the flush run holds both resets
asserted through its first pattern.

======== ============== ========== ======== ======== ========== ==========
Chains   Through        Clock      Flops    Inverts  scan_in    scan_out
======== ============== ========== ======== ======== ========== ==========
0, 1     ``u_pipe0``    clk        5,124    no       west       west
2, 3     ``u_pipe1``    clk        5,124    no       west       west
4, 5     ``u_pipe2``    clk        5,124    no       east       east
6, 7     ``u_pipe3``    clk        5,124    no       west       west
8, 9     ``u_pipe4``    clk        5,124    no       west       west
10, 11   ``u_pipe5``    clk        5,124    no       east       east
12       spine          clk        777      yes      west       west
13       spine          clk        777      yes      west       west
14       spine          clk        778      no       west       east
15       ring node      ring_clk   97       yes      west       west
======== ============== ========== ======== ======== ========== ==========

The lengths and inversions are those that ``rc-5``'s scan flush found in every chain through the
final netlists of ``top-be-26`` and ``pipe-be-12``. Each chain through a partition is one of the
partition's own two chains. The edges are the sides of the scan ports, which the unchanged pin
script places (read on ``top-be-24``).

Estimates
---------

The SRAMs have typical-only timing models, which the constraints derate by 10% each way. Every
timing figure that involves an SRAM is therefore an estimate. These are the partition's internal
figures (setup +5.0 ps at SS and hold +5.1 ps, ``rc-5``) and flat timing across both
levels. The unit's port arcs and the port slack above are not estimates, because no SRAM sits on a
path from or to a port of the unit. The SRAMs' power comes from their typical-only views, with a
figure added for each SRAM in the partition's sign-off configuration (3.0 mW for the 256x128 and 1.5
mW for each 128x64), so the partition's power and every drop on ``VDD_PIPE`` and ``VSS`` are
estimates as well. The top's sign-off times and powers the partitions through their abstract, so its
figures for paths into or out of a partition are estimates too. No such path figure is used in these
notes.

Open items
----------

Both levels are signed off on the layouts these notes describe, in one ``make signoff`` from a clean
checkout (``rc-5``, commit 9773ff8): SIGNOFF PASS ``ipr_pipe`` and SIGNOFF PASS ``ipr_top``, with
every own script passing. Flat timing across both levels passes in every mode (setup +5.0 ps at SS
in ``func_on`` and ``func_off``, hold +4.8 ps at FF in every mode). These items are open:

* Hold at FF is 4.8 ps at the top and 5.1 ps in the partition. Flat setup is 5.0 ps at SS, on
  the crossbar path from pipe 5's edge output into ``broadcast_data[3]``.
* The drc deck ran on 364 of the top's 1,820 windows and found no marker in the judged rules
  (``rc-5``). The other 1,456 windows have not been checked.
* Neither level repeats its layout exactly when it is rebuilt at the same thread counts
  (``runs/release_candidate.rst``), so views built from another run differ in their figures.
  ``rc-5`` judged the layouts that its build folder held (``pipe-be-12`` and ``top-be-26``), whose
  stamps matched, and rebuilt neither.
* Scan capture has not been simulated, and no test patterns are delivered.
