Sign-off runs
=============

These are ``signoff run`` passes on the final databases, each into its own folder under
``build/signoff``. The first two were whole runs with ``--record``; the later ones are named with
what they left out. A run judges one level alone. The layouts still hold the router's
unfinished violations, so the layout checks were expected to fail. The runs were made to find the
rest of the work.

Run ``signoff-pipe-6``
----------------------

``signoff run signoff/ipr_pipe.toml --record -j 8 --out build/so/pipe6``, a whole run, on the
partition of ``pipe-be-8`` (commit d21ecfd for the layout; the pending rows of the partition's slew
pin and record were removed before it, at commit 3d9b5f8's content otherwise). It took 46 min while
the top's flow ran beside it. **SIGNOFF PASS ipr_pipe.** The record check wrote the new outline's
figures to ``runs/signoff.csv`` (core 21,715 um2, die 22,037 um2). A first start of the same run
was stopped after 11 minutes, because its electrical check failed only on the pending row that no
longer had a miss under it. The lines it wrote (notes left out):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 82 s
   PASS  placement    4 of 4 items passed, 90 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  grid         7 of 7 items passed, 136 s
   PASS  crossings    2 of 2 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 487 s
   PASS  lvs          7 of 7 items passed, 611 s
   PASS  electrical   13 of 13 items passed, 630 s
   PASS  parasitics   3 of 3 items passed, 635 s
   PASS  slack        36 of 36 items passed, 640 s
   PASS  corners      11 of 11 items passed, 640 s
   PASS  exceptions   3 of 3 items passed, 1320 s
   PASS  constrained  19 of 19 items passed, 1321 s
   PASS  clocks       10 of 10 items passed, 1322 s
   PASS  sdc          20 of 20 items passed, 1323 s
   PASS  bench        15 of 15 items passed, 1737 s
   PASS  coverage     3 of 3 items passed, 1778 s
   PASS  macros       11 of 11 items passed, 1842 s
   PASS  routing      6 of 6 items passed, 2115 s
   PASS  gatesim      24 of 24 items passed, 2355 s
   PASS  drc          3 of 3 items passed, 2417 s
   PASS  power        3 of 3 items passed, 2494 s
   PASS  mutants      2 of 2 items passed, 2549 s
   PASS  ir           2 of 2 items passed, 2758 s
   PASS  rtl          7 of 7 items passed, 2767 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_samples_per_cycle=3.484 bench_workload_start_ns=385.5 bench_workload_end_ns=5675.5 bench_cycles=5976 bench_loop_cycles=6 bench_loop_residual_cycles=36 synth_cells=61744 die_area_um2=22037 core_area_um2=21715 cell_area_um2=9563.9 wire_length_um=4.7402e+05 power_mw=16.563 period_ns=1 setup_slack_ns=0.006807 hold_slack_ns=0.006049 timed_endpoints=42424 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS ipr_pipe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Items read from its report: IR drop VDD_PIPE 0.279% (1.95 mV at ``u_left.u_macro``) and VSS
0.274% against 0.3%; slew worst 286.1 ps at SS against 320 ps (the clock gate's enable of
``signoff-pipe-5`` is no longer the worst); setup +6.8 ps at SS, hold +6.0 ps; routing 0 opens of
67,233 signal nets and no short; mutants 27 of 30 caught (90%), 19 of 20 in control logic.

Run ``signoff-pipe-5``
----------------------

``signoff run signoff/ipr_pipe.toml -j 8 --out build/so/pipe5``, a whole run, on the partition of
``pipe-be-7`` (commit 3071468, outline 165.888 x 132.84 um). The lines it wrote (notes left out):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  placement    4 of 4 items passed, 82 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  grid         7 of 7 items passed, 142 s
   PASS  crossings    2 of 2 items passed, 143 s
   PASS  equiv        6 of 6 items passed, 516 s
   PASS  lvs          7 of 7 items passed, 588 s
   FAIL  electrical   11 of 13 items passed, 666 s
           fail slew/func_on/SS: 1 pins over; worst u_gather/_13695_/ENA 0.3294 ns (at most 0.32)
           fail slew/scan_shift/SS: 1 pins over; worst u_gather/_13695_/ENA 0.3294 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 666 s
   PASS  slack        36 of 36 items passed, 670 s
   PASS  corners      11 of 11 items passed, 670 s
   PASS  bench        15 of 15 items passed, 872 s
   PASS  coverage     3 of 3 items passed, 979 s
   PASS  macros       11 of 11 items passed, 1099 s
   PASS  exceptions   3 of 3 items passed, 1434 s
   PASS  constrained  19 of 19 items passed, 1435 s
   PASS  clocks       10 of 10 items passed, 1435 s
   PASS  sdc          20 of 20 items passed, 1436 s
   PASS  drc          3 of 3 items passed, 1835 s
   PASS  power        3 of 3 items passed, 1900 s
   PASS  rtl          7 of 7 items passed, 2211 s
   PASS  routing      6 of 6 items passed, 2275 s
   PASS  ir           2 of 2 items passed, 2411 s
   PASS  gatesim      24 of 24 items passed, 2624 s
   PASS  mutants      2 of 2 items passed, 2681 s
   FAIL  record       18 of 20 items passed, 0 s
           fail core_area_um2: 21715, recorded as 22783 (within 456)
           fail die_area_um2: 22037, recorded as 23112 (within 462)
   figures: ... synth_cells=61724 die_area_um2=22037 core_area_um2=21715 cell_area_um2=9467.3 wire_length_um=4.7682e+05 power_mw=16.554 period_ns=1 setup_slack_ns=0.005305 hold_slack_ns=0.005999 ...
   SIGNOFF FAIL ipr_pipe (not signed off): 26 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The partition on its new outline passes 26 checks, the drc deck and LVS among them. Two fail. One
enable pin of a clock gate in the edge gather reads 329.4 ps of slew at SS against 320 ps: its
RVT NAND2x1 drives 20 fF of wire over 85 um, a figure that detailed routing set. The ECO stage now
moves the driver of such a pin to a faster Vt if hold keeps its margin (commit after this record);
that step has not yet run. The record check holds the areas recorded for the old outline of
165.888 x 139.32 um, so it fails until a recording run on the new outline writes them again. The
last SIGNOFF PASS of the partition stays ``signoff-pipe-4`` on ``pipe-be-5``, the old outline.

Run ``signoff-top-4``
---------------------

``signoff run signoff/ipr_top.toml -j 6 --only`` every check but lock and drc, ``--out
build/so/top4``, on the top of run ``top-be-10`` (commit fb18365, with the partition of
``pipe-be-5`` and the testbench of commit ce9134f). The lines it wrote (fail lines cut, pending notes
left out):

.. code-block:: text

   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  crossings    9 of 9 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 363 s
   PASS  placement    4 of 4 items passed, 994 s
   PASS  bench        16 of 16 items passed, 1017 s
   PASS  coverage     3 of 3 items passed, 1034 s
   PASS  grid         9 of 9 items passed, 1119 s
   PASS  gatesim      24 of 24 items passed, 1123 s
   PASS  power        4 of 4 items passed, 1139 s
   PASS  macros       7 of 7 items passed, 1214 s
   PASS  parasitics   3 of 3 items passed, 1233 s
   OPEN  electrical   9 of 19 items passed, 1234 s
           fail slew/func_on/SS: 33 pins over; worst wire16160/A 0.6108 ns (at most 0.32), wire16148/A 0.5826 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: itx_valid
   OPEN  slack        34 of 45 items passed, 1234 s
           fail setup/func_on/SS: -0.01353 ns (at least 0), itx_valid to u_power.port_open_q$_SDFF_PN0_/D; 73 of 5994 endpoints miss
           fail hold/func_on/SS: -0.003285 ns (at least 0), itx_data[20] to input_taken_data[20]$_DFFE_PP_/D; 5 of 5986 endpoints miss
           fail hold/func_on/TT: -0.018907 ns (at least 0), itx_data[20] to input_taken_data[20]$_DFFE_PP_/D; 28 of 5986 endpoints miss
           fail hold/func_on/FF: -0.027993 ns (at least 0), itx_data[20] to input_taken_data[20]$_DFFE_PP_/D; 44 of 5986 endpoints miss
           (func_off and scan_shift fail alike on the same inputs)
   PASS  corners      14 of 14 items passed, 1234 s
   OPEN  rtl          5 of 6 items passed, 1323 s
           fail registers: 1225 of 2148 registers' next states differ from the RTL: dispatch_in_data[0], ...
   OPEN  clocks       21 of 24 items passed, 1508 s
           fail slew/func_on/TT: 128.52 ps (at most 60), u_output_skid.skid_data_q[125]$_DFFE_PP_/CLK; 20 of 2158 pins over
   PASS  exceptions   3 of 3 items passed, 1508 s
   PASS  constrained  26 of 26 items passed, 1508 s
   PASS  sdc          33 of 33 items passed, 1509 s
   PASS  lvs          7 of 7 items passed, 1523 s
   PASS  ir           3 of 3 items passed, 1711 s
   PASS  routing      6 of 6 items passed, 1765 s
   PASS  mutants      2 of 2 items passed, 2314 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       2 of 2 items passed, 451 s
   SIGNOFF PARTIAL ipr_top (not signed off): 23 passed; open: rtl, slack, clocks, electrical; not run: lock, frozen, antenna, drc, rebuilt, goals, record

The drop of each net, from the analysis logs of that run: VDD 1.03%, VDD_PIPE 0.49%, VSS 0.58%,
against 2.1%. Against ``signoff-top-3``, the outputs (``scan_out[6]`` -26.9 ps), setup between
registers (-4.9 ps) and the hold of ``rst_n`` in scan_shift (-120.3 ps) are now met, and the slew
misses fell from 93 pins to 33. All 33 are the first buffers of ring inputs (``ring_in[15]``,
``ring_in[19]`` and the rest), whose wires cross the upper row of pipes from the north edge, where
no buffer can stand. Two port buffers of the three are back; ``itx_valid`` still meets logic
directly beside its hold buffer. The clock slew miss moved to another leaf: the tree put the leaf
buffer of seven output-skid flops at a branch point 80 um away from them, so the smaller leaves of
this run did not cure it. The inverse-transform inputs are worse than before, as
``runs/ipr_top_backend.rst`` describes. The rtl check reads the same 1,225 registers as in
``signoff-top-3b``; its pending row now names the merged register as the cause.

Run ``signoff-top-4r``
----------------------

``signoff run signoff/ipr_top.toml --only rtl``, into its own folder, on the layout of
``top-be-10`` once the machine's ``signoff`` had become version 1.6d, to try the ``tool:`` row again.
The check failed its registers item as before, with 1,225 of 2,148 registers' next states differing
from the RTL, the fan-out of the merged register. The run's log was lost with the machine it ran on,
so its line is not quoted here. Top synthesis now keeps ``current_pipe_q`` and ``above_last_q`` on
flops of their own (commit c6d9e36); whether the check then pairs them is open until a top built with
it is routed and signed off.

Run ``signoff-top-3``
---------------------

``signoff run signoff/ipr_top.toml -j 5 --only`` every check but drc, ``--out build/signoff/ipr_top``,
on the top of run ``top-be-6`` with the partition of ``pipe-be-5`` (configuration of commit 57d9bec,
with the bump feed points of ``top-be-6``). The drc deck ran beside it as ``top-drc-2`` and was
stopped after 51 of its 364 windows. At 1,992 s the run's own process was ended by the kernel's
out-of-memory killer (7.8 GB resident, beside two flat-timing sessions and a CI run), so routing,
ir, rtl, gatesim, mutants, faults and levels have no verdict from it and were run again as
``signoff-top-3b``. The lines it wrote (fail lines cut at 150 characters, pending notes left out):

.. code-block:: text

   PASS  size         2 of 2 items passed, 62 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  structure    6 of 6 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 550 s
   PASS  parasitics   3 of 3 items passed, 1348 s
   OPEN  electrical   9 of 19 items passed, 1350 s
           fail slew/func_on/SS: 93 pins over; worst _5442_/C 0.809 ns (at most 0.32), _5524_/C 0.7883 ns (at most 0.32)
           fail slew/func_on/FF: 39 pins over; worst wire13301/A 0.5271 ns (at most 0.32), wire13335/A 0.5132 ns (at most 0.32)
           fail port_buffers: 3 ports meet logic with no buffer or pad between: itx_valid, ring_in[23], rst_n
   OPEN  slack        38 of 45 items passed, 1353 s
           fail setup/func_on/SS: -0.004892 ns (at least 0), u_pipe3/rec_valid to merge_data[22]$_DFFE_PP_/D; 1 of 5994 endpoints miss
           fail output_setup/func_on/SS: -0.02688 ns (at least 0), u_clamp3.release_clamp$_SDFF_PN0_/QN to scan_out[6]; 1 of 186 endpoints miss
           fail hold/func_on/FF: -0.00224 ns (at least 0), itx_data[121] to dispatch_in_data[121]$_DFFE_PP_/D; 7 of 5986 endpoints miss
           fail hold/func_off/FF: -0.003013 ns (at least 0), itx_data[121] to dispatch_in_data[121]$_DFFE_PP_/D; 10 of 4523 endpoints miss
           fail hold/scan_shift/SS: -0.12032 ns (at least 0), rst_n to u_core_reset_sync.stage1$_DFF_P_/D; 1 of 5988 endpoints miss
           fail hold/scan_shift/FF: -0.084588 ns (at least 0), rst_n to u_core_reset_sync.stage1$_DFF_P_/D; 8 of 5988 endpoints miss
   PASS  corners      14 of 14 items passed, 1357 s
   PASS  crossings    9 of 9 items passed, 1357 s
   PASS  grid         9 of 9 items passed, 1420 s
   PASS  placement    4 of 4 items passed, 1462 s
   PASS  coverage     3 of 3 items passed, 1498 s
   PASS  bench        16 of 16 items passed, 1569 s
   PASS  power        4 of 4 items passed, 1595 s
   PASS  macros       7 of 7 items passed, 1851 s
   PASS  exceptions   3 of 3 items passed, 1871 s
   FAIL  clocks       21 of 24 items passed, 1872 s
           fail slew/func_on/TT: 84.438 ps (at most 60), merge_data[34]$_DFFE_PP_/CLK; 17 of 2158 pins over
   PASS  constrained  26 of 26 items passed, 1872 s
   PASS  sdc          33 of 33 items passed, 1875 s
   FAIL  lvs          7 of 8 items passed, 1992 s
           fail pending/*: nothing fails under the pending row ipr_top:lvs: remove the row

Against ``signoff-top-2`` on ``top-be-5``: LVS now finds no short (25 before), setup on the
inverse-transform inputs is met (-26.4 ps before) and their hold misses by 2.2 ps (-31.1 ps before).
New misses are the clock slew at 17 register pins of one leaf at TT, the hold of ``rst_n`` into its
synchronizer in scan_shift (met in ``signoff-top-2``, when the pin was on the north edge with a long
wire), and three ports without a port
buffer. The slew misses rose from 77 to 93 pins at SS; the worst is now on the output merge's OR
tree in the spine, not yet sorted by cause.

Run ``signoff-top-3b``
----------------------

``signoff run signoff/ipr_top.toml -j 6 --only routing,ir,rtl,gatesim,mutants,faults,levels --out
build/so/top_rest``, the checks that ``signoff-top-3`` lost to the out-of-memory killer, on the same
layout and configuration. The top's IR now has the partitions' power from ``signoff-pipe-4`` (99.5
mW on VDD_PIPE for the six pipes), fed at the bump points:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 891 s
   OPEN  rtl          5 of 6 items passed, 1103 s
           fail registers: 1225 of 2148 registers' next states differ from the RTL: dispatch_in_data[0], dispatch_in_data[100], ...
   FAIL  routing      6 of 7 items passed, 1138 s
           fail pending/*: nothing fails under the pending row ipr_top:routing: remove the row
   FAIL  ir           3 of 4 items passed, 1576 s
           fail pending/*: nothing fails under the pending row ipr_top:ir: remove the row
           note: static, with ideal supplies: VDD at the 32 points of power.sources; VDD_PIPE at the 200 points of power.sources; VSS at the 428 points of power.sources
   PASS  mutants      2 of 2 items passed, 1797 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row ipr_top:levels: remove the row

The drop of each net, from the analysis logs of that run: VDD 0.89% (7.4 mW), VDD_PIPE 0.48%
(99.5 mW), VSS 0.52%, against 2.1%. The routing, ir and levels rows were removed. The faults check
passed (``PASS  faults       2 of 2 items passed, 512 s``).

Run ``signoff-pipe-4``
----------------------

``signoff run signoff/ipr_pipe.toml -j 4 --record`` on the same partition (run ``pipe-be-5``, commit
e3c6475) after the stale rows were removed. It is the first whole sign-off run that passes:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 497 s
   PASS  equiv        6 of 6 items passed, 1023 s
   PASS  electrical   13 of 13 items passed, 1791 s
   PASS  parasitics   3 of 3 items passed, 1796 s
   PASS  slack        36 of 36 items passed, 1800 s
   PASS  rtl          7 of 7 items passed, 2746 s
   PASS  routing      6 of 6 items passed, 3106 s
   PASS  ir           2 of 2 items passed, 3228 s
   PASS  gatesim      24 of 24 items passed, 4107 s
   PASS  drc          3 of 3 items passed, 4200 s
           note: the deck ran on 48 of the die's 238 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4476 s
   figures: ... power_mw=16.585 period_ns=1 setup_slack_ns=0.001227 hold_slack_ns=0.005743 timed_endpoints=42424 ...
   SIGNOFF PASS ipr_pipe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``. The drc deck judges a sample of 48 windows of 238, as it does
on every run; the rest of the die has not been through the deck. The mutant survivors it lists
(``pipe_ingress.sv:189``, ``ipr_sram_line.sv:38``, ``pipe_line_store.sv:257`` and one array write
bit) are not yet caught by any bench run.

Run ``signoff-pipe-3``
----------------------

``signoff run signoff/ipr_pipe.toml -j 4 --record`` on the partition of run ``pipe-be-5`` (commit
e3c6475). Every check
that judges the design passed. The run still failed, on the pending rows that earlier runs had left
for lvs, parasitics, slack, routing, ir, gatesim, rtl, drc and record, each of which now asks for its
own removal (lines cut):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 203 s
   FAIL  lvs          7 of 8 items passed, 465 s
           fail pending/*: nothing fails under the pending row ipr_pipe:lvs: remove the row
   PASS  electrical   13 of 13 items passed, 1540 s
   FAIL  slack        36 of 37 items passed, 1542 s
           fail pending/*: nothing fails under the pending row ipr_pipe:slack: remove the row
   FAIL  ir           2 of 3 items passed, 3244 s
   FAIL  drc          3 of 4 items passed, 3953 s
   PASS  mutants      2 of 2 items passed, 4198 s
   figures: ... power_mw=16.585 period_ns=1 setup_slack_ns=0.001227 hold_slack_ns=0.005743 timed_endpoints=42424 ...
   SIGNOFF FAIL ipr_pipe (not signed off): 19 passed; failed: gatesim, rtl, routing, ir, drc, lvs, parasitics, slack, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The items behind those rows: LVS finds no open and no short, the parasitics cover every net, setup
is met by 1.2 ps and hold by 5.7 ps over every mode and corner, the router's checker finds no marker,
the drc deck finds no marker in the judged rules (48 of the die's 238 windows, 17,583 markers in
rules that stock blocks break too), IR is 0.272% on VDD_PIPE and 0.267% on VSS (limit 0.3%), and
rtl proves 10,289 of 10,343 registers' next states and 0 differences in 64 random runs. The rows
were removed and the run repeated as ``signoff-pipe-4``.

Run ``top-drc-1``
-----------------

``signoff run signoff/ipr_top.toml --only drc -j 8 --out build/so/top_drc_be5`` on the GDS of
``top-be-5`` (partition layout of ``pipe-be-4`` merged), commit 9a1648e. The deck ran on 364 of the
die's 1,820 windows in 6,248 s. Of the judged rules, nine fail (lines cut):

.. code-block:: text

   OPEN  drc          3 of 12 items passed, 6248 s
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (97.48, 167.84) in ipr_top
           fail rule/M4.AUX.3: 16 of 'M4 may not bend' at (216.98, 152.28) in ipr_top, ...
           fail rule/M4.S.1: 18 of 'Min. vertical spacing between M4 : 24nm' at (216.79, 152.52) in ipr_top, ...
           fail rule/M4.S.2: 12 of 'Min. horizontal spacing between M4 : 40nm' at (82.64, 159.52) in ipr_top, ...
           fail rule/M5.S.2: 4 of 'Min. vertical spacing between M5 : 40nm' at (66.92, 176.10) in ipr_top, ...
           fail rule/M6.S.2: 4 of 'Min. horizontal spacing between M6 : 40nm' at (202.35, 150.61) in ipr_top, ...
           fail rule/M7.W.2: 357 of 'Max. horizontal width of M7 : 640nm' at (338.87, 269.70) in ipr_top, ...
           fail rule/V4.S.1-2-3: 31 of 'Min. spacing between V4 : 33nm' at (97.14, 166.76) in ipr_top, ...
           fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (236.41, 157.23) in ipr_top
           note: the deck ran on 364 of the die's 1820 windows; --seed draws others
           note: 666655 markers lie in 18 rules that stock blocks break too, and are not judged

The M7 width markers all lie over the pipes, on the grid's 1.088 um M7 stubs, where the rule allows
0.64 um. The stubs are now 0.544 um at twice the density (commit f213148), which the next top build
takes up. The 87 spacing and bend markers lie in the spine (y from 150 to 178 um), where the router
left 772 violations after its two passes in that run.

Run ``top-layout-1``
--------------------

``signoff run signoff/ipr_top.toml --only drc,lvs,routing -j 3 --out build/signoff/top_layout`` on the
top of run ``top-be-4`` with its streamed GDS, which ``signoff-top-1`` had lacked. The lvs and
routing checks finished in 35 minutes; drc had done 9 of its 364 windows after about 8 minutes and
was stopped, since at that rate the deck needs about 16 CPU-hours on the merged layout.

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 2028 s
           fail shorts: 28 shorts: ring_out[17] to ring_out[33], VDD to net12992 to u_dispatch/p2_data[36] to u_dispatch/release_entries[9], ...
   OPEN  routing      4 of 29 items passed, 2071 s

The 28 shorts lie at the router's violations of that layout (264 M2 end-of-line keep-outs among the
routing check's counts).

Run ``signoff-pipe-2``
----------------------

``signoff run signoff/ipr_pipe.toml -j 6 --out build/signoff/ipr_pipe`` on the partition of run
``pipe-be-4`` (commit aefa745), without ``--record``, beside the top's run and the own checks. It had
not finished when this pass ended, so the checks missing below have no verdict. The lines written by then (fail lines cut at 150 characters):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 72 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  structure    7 of 7 items passed, 95 s
   PASS  crossings    2 of 2 items passed, 183 s
   PASS  equiv        6 of 6 items passed, 507 s
   PASS  grid         7 of 7 items passed, 562 s
   OPEN  lvs          6 of 7 items passed, 650 s
           fail opens: 47 of 67223 nets open: edge_in_data[102] (hold11378/A on M1 at 48.205 0.738 um does not reach port edge_in_data[102]), edge_in_dat
   FAIL  electrical   13 of 14 items passed, 946 s
           fail pending/*: nothing fails under the pending row ipr_pipe:electrical: remove the row
   FAIL  parasitics   0 of 3 items passed, 946 s
           fail SS: 47 of 67014 loaded nets have no or partial parasitics (unrouted or open?): net9654, ref_left\[6\], net9791, net9795, net9797 and 42 m
           fail TT: 47 of 67014 loaded nets have no or partial parasitics (unrouted or open?): net9654, ref_left\[6\], net9791, net9795, net9797 and 42 m
           fail FF: 47 of 67014 loaded nets have no or partial parasitics (unrouted or open?): net9654, ref_left\[6\], net9791, net9795, net9797 and 42 m
   OPEN  slack        34 of 36 items passed, 955 s
           fail hold/func_on/FF: -0.004051 ns (at least 0), u_core.u_prepare/edge_samples[700]$_DFFE_PP_/QN to u_core.u_prepare/partial[1][11]$_SDFF_PP0_
           fail hold/scan_shift/FF: -0.004051 ns (at least 0), u_core.u_prepare/edge_samples[700]$_DFFE_PP_/QN to u_core.u_prepare/partial[1][11]$_SDFF_P
   PASS  corners      11 of 11 items passed, 955 s
   PASS  placement    4 of 4 items passed, 956 s
   PASS  bench        15 of 15 items passed, 1078 s
   PASS  exceptions   3 of 3 items passed, 1777 s
   PASS  constrained  19 of 19 items passed, 1778 s
   PASS  clocks       10 of 10 items passed, 1778 s
   PASS  sdc          20 of 20 items passed, 1779 s
   PASS  macros       11 of 11 items passed, 2156 s
   PASS  coverage     3 of 3 items passed, 2156 s

The electrical check now passes apart from its pending row, since every input has its port buffer.
Setup is met at every corner, and hold misses by 4.1 ps at FF on three endpoints. The 47 open nets
of the ECO (``runs/ipr_pipe_backend.rst``) fail the LVS and parasitics checks.

Run ``signoff-top-2``
---------------------

``signoff run signoff/ipr_top.toml -j 5 --only`` every check but drc, mutants and faults, ``--out
build/signoff/ipr_top``, on the top of run ``top-be-5`` with the partition views of ``pipe-be-4``
(commit aefa745, with the bump feed points of ``top-be-5`` in ``signoff/ipr_top.toml``). The drc deck
takes about 16 CPU-hours on the merged layout, and mutants and faults judge only the RTL, which CI
runs. The run had not finished when this pass ended, so the checks missing below have no verdict.
The lines written by then:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 72 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  structure    6 of 6 items passed, 84 s
   N/A   antenna      the kit has no antenna rules
   PASS  grid         9 of 9 items passed, 1257 s
   PASS  equiv        6 of 6 items passed, 1266 s
   FAIL  crossings    9 of 10 items passed, 1435 s
           fail pending/*: nothing fails under the pending row ipr_top:crossings: remove the row
   PASS  coverage     3 of 3 items passed, 1440 s
   PASS  bench        16 of 16 items passed, 1462 s
   FAIL  macros       7 of 8 items passed, 1502 s
           fail pending/*: nothing fails under the pending row ipr_top:macros: remove the row
   PASS  placement    4 of 4 items passed, 1504 s
   PASS  gatesim      24 of 24 items passed, 1531 s
   OPEN  rtl          5 of 6 items passed, 1549 s
           fail registers: 1225 of 2148 registers' next states differ from the RTL: dispatch_in_data[0], dispatch_in_data[100], dispatch_in_data[101], di
   PASS  power        4 of 4 items passed, 1564 s
   PASS  parasitics   3 of 3 items passed, 1643 s
   OPEN  electrical   10 of 19 items passed, 1644 s
           fail slew/func_on/SS: 77 pins over; worst wire14458/A 0.698 ns (at most 0.32), wire14420/A 0.6748 ns (at most 0.32) [open: 298 pins over the 3
           fail slew/func_on/TT: 34 pins over; worst wire14458/A 0.6543 ns (at most 0.32), wire14420/A 0.6334 ns (at most 0.32) [open: 298 pins over the 
           fail slew/func_on/FF: 46 pins over; worst wire14458/A 0.6324 ns (at most 0.32), wire14420/A 0.6129 ns (at most 0.32) [open: 298 pins over the 
           fail slew/func_off/SS: 77 pins over; worst wire14458/A 0.698 ns (at most 0.32), wire14420/A 0.6748 ns (at most 0.32) [open: 298 pins over the 
           fail slew/func_off/TT: 34 pins over; worst wire14458/A 0.6543 ns (at most 0.32), wire14420/A 0.6334 ns (at most 0.32) [open: 298 pins over the
           fail slew/func_off/FF: 46 pins over; worst wire14458/A 0.6324 ns (at most 0.32), wire14420/A 0.6129 ns (at most 0.32) [open: 298 pins over the
           fail slew/scan_shift/SS: 77 pins over; worst wire14458/A 0.698 ns (at most 0.32), wire14420/A 0.6748 ns (at most 0.32) [open: 298 pins over th
           fail slew/scan_shift/TT: 34 pins over; worst wire14458/A 0.6543 ns (at most 0.32), wire14420/A 0.6334 ns (at most 0.32) [open: 298 pins over t
           fail slew/scan_shift/FF: 46 pins over; worst wire14458/A 0.6324 ns (at most 0.32), wire14420/A 0.6129 ns (at most 0.32) [open: 298 pins over t
   OPEN  slack        36 of 45 items passed, 1644 s
           fail setup/func_on/SS: -0.026428 ns (at least 0), itx_data[85] to dispatch_in_data[85]$_DFFE_PP_/D; 78 of 5994 endpoints miss, by 0.621 ns in 
           fail output_setup/func_on/SS: -0.004132 ns (at least 0), u_clamp3.release_clamp$_SDFF_PN0_/QN to scan_out[6]; 1 of 186 endpoints miss, by 0.00
           fail hold/func_on/TT: -0.016284 ns (at least 0), itx_valid to u_power.port_open_q$_SDFF_PN0_/D; 4 of 5986 endpoints miss, by 0.04676 ns in all
           fail hold/func_on/FF: -0.031059 ns (at least 0), itx_valid to u_power.port_open_q$_SDFF_PN0_/D; 178 of 5986 endpoints miss, by 0.9267 ns in al
           fail setup/func_off/SS: -0.024699 ns (at least 0), itx_data[85] to dispatch_in_data[85]$_DFFE_PP_/D; 56 of 4557 endpoints miss, by 0.49 ns in 
           fail hold/func_off/TT: -0.018256 ns (at least 0), itx_valid to u_power.port_open_q$_SDFF_PN0_/D; 5 of 4549 endpoints miss, by 0.05533 ns in al
           fail hold/func_off/FF: -0.033025 ns (at least 0), itx_valid to u_power.port_open_q$_SDFF_PN0_/D; 195 of 4549 endpoints miss, by 1.288 ns in al
           fail hold/scan_shift/TT: -0.016284 ns (at least 0), itx_valid to u_power.port_open_q$_SDFF_PN0_/D; 4 of 5988 endpoints miss, by 0.04676 ns in 
           fail hold/scan_shift/FF: -0.031059 ns (at least 0), itx_valid to u_power.port_open_q$_SDFF_PN0_/D; 178 of 5988 endpoints miss, by 0.9267 ns in
   PASS  corners      14 of 14 items passed, 1644 s
   PASS  exceptions   3 of 3 items passed, 1950 s
   FAIL  clocks       24 of 25 items passed, 1950 s
           fail pending/*: nothing fails under the pending row ipr_top:clocks: remove the row
   PASS  constrained  26 of 26 items passed, 1951 s
   PASS  sdc          33 of 33 items passed, 1952 s
   OPEN  lvs          6 of 7 items passed, 1995 s
           fail shorts: 25 shorts: VDD to net11243 to net9391 to u_dispatch/_0007_, VSS to _0037_ to _2876_ to broadcast_data[13], _3176_ to net9228, bro
   FAIL  ir           3 of 4 items passed, 2355 s
           fail pending/*: nothing fails under the pending row ipr_top:ir: remove the row

Against ``signoff-top-1`` the crossings check now passes (the pipes' tied record bits are held at 0
in the constraints) and so does the macros check (the top was built on the abstract of the routed
partition, whose LEF ``pipe-be-4`` repeats). Setup went from -163.2 ps to -26.4 ps, output setup from
-182.5 ps to -4.1 ps, and hold is met at SS and misses by 31.1 ps at FF (-108.1 ps at SS before),
all now on the inverse-transform inputs. Slew misses went from 298 pins to 77. The rtl check still finds 1,225
registers whose next state it cannot prove, now with one register without a partner instead of 28.
The ir check read 5.80 mV (0.83%) on VDD and 6.92 mV (0.99%) on VSS at the 32 and 428 feed points,
but only 4.65e-11 V on VDD_PIPE, whose current was 4.05e-13 A: the power check counted each pipe
only with what its Liberty states, since no finished partition run had written the pipes' power, so
the pipe rail's figure stands for nothing yet.

Run ``signoff-pipe-1``
----------------------

``signoff run signoff/ipr_pipe.toml -j 8 --record --out build/signoff/ipr_pipe`` on the partition of run
``pipe-be-3`` (commit 92e3296), in 40 minutes. It wrote the first ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, size, placement, design, grid, crossings, parasitics, corners, bench, macros,
         coverage, exceptions, constrained, clocks, sdc, power, ir, mutants
   FAIL  structure    4 of 6 items passed, 89 s
   FAIL  equiv        4 of 6 items passed, 384 s
   FAIL  lvs          6 of 7 items passed, 657 s
   FAIL  electrical   12 of 13 items passed, 687 s
   FAIL  slack        35 of 36 items passed, 694 s
   FAIL  gatesim      0 of 24 items passed, 1960 s
   FAIL  drc          3 of 10 items passed, 1980 s
   FAIL  rtl          4 of 6 items passed, 2160 s
   FAIL  routing      4 of 25 items passed, 2362 s
   SIGNOFF FAIL ipr_pipe (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The main figures:

====================================== ======================================================
Item                                   Result
====================================== ======================================================
setup, func_on (SS, TT, FF)            -19.3 ps at SS on ``tu_data[102]`` (4 endpoints,
                                       40.9 ps in all); +76.2 ps at TT; +127.5 ps at FF
hold, func_on (SS, TT, FF)             +19.1 ps, +8.1 ps, +2.0 ps
setup and hold, scan_shift             +8,981 ps setup at SS; hold +19.1, +8.1 and +2.0 ps
power at the workload                  16.58 mW (SRAMs 7.88 mW, clock 3.32 mW, leakage 0.56 mW)
static IR drop                         VDD_PIPE 0.272% (1.91 mV), VSS 0.267%, at most 0.3%,
                                       worst at ``u_left.u_macro``
routing                                1,230 violations, 79 shorts
drc                                    36 rule faults (M4 bends and spacing, V4, V5 spacing)
lvs                                    52 shorts
utilization                            51.6% (65,996 cells, 22,783 um2 core)
synthesised cells                      61,239 (58,075 logic cells) against 1.5 x 50,000
mutants                                86.7% and 95.0% of the control mutants
coverage                               100% of lines, 99.84% of branches
====================================== ======================================================

The partition grid meets its 0.3% share at the workload's power, so the stock 5.4 um strap pitch
stands. The vectorless estimate of run ``pipe-ir-est-1`` (2.35%) had clocked every flop at every
edge and came to 103 mW, six times the workload's 16.6 mW.

Four failures had causes outside the layout, and three were fixed at commit 44c397a:

* ``gatesim`` stopped every run from random start 1 in its first cycle, on the dispatcher's wait-mask
  assertion. From a random start the synchronized reset can read high before the reset has acted. The
  assertion now waits until ``rst_n`` has been low at an edge, as the line store's already did.
* ``equiv`` compared the scan chains too, since ``[[inserted]]`` said that the synthesised netlist
  holds them. It holds the scan flops but no chains, so the stage is now ``layout``.
* ``structure`` found the zero bits 127:109 of ``rec_data`` and the unread ``cfg_pic_height``, which
  the line buffer never needs. Both are listed under ``[[allow]]`` with their reasons. The port's
  input register in ``ipr_pipe.sv`` feeds nothing, and synthesis removes it.
* ``rtl`` found 3,164 of 10,187 registers and 98 of 287 macro inputs not proved equal to the RTL. 121
  RTL registers and 126 netlist registers have no partner (``u_core.coefficients[40]``,
  ``u_horizon.read_pointer[1]``; ``_6391_``, ``line_beat_data[115]``). The cause is register matching,
  not a functional difference. Yosys's memory passes rebuild the register arrays that ``read_slang``
  gives as memories: they copy each FIFO's read pointer into the read port as a new unnamed flop
  (``_6391_`` has the same D net as ``u_horizon.read_pointer[0]``, and both stay in the netlist),
  drop the constant lanes of ``u_core.u_filter.product`` and merge its words into two 120-bit
  registers, and widen ``above_tag`` and ``left_tag``, so that names shift to other bits. Every
  register that was not proved reads one of these. Mapping the arrays to flops right after ``proc``
  (``memory_collect``, ``memory_map``, and reads past the last word left unknown as in the RTL)
  keeps every flop on its RTL name. A diagnostic run of the check on a partition synthesised that way,
  from a run-time copy of the configuration, gave ``PASS rtl 7 of 7 items passed`` (10,306 of 10,343
  registers proved, 287 of 287 macro inputs, no difference in 64 random runs of 20,000 cycles) with
  61,724 cells against 61,239. The change needs the partition rebuilt from synthesis, so it is not yet
  in ``flow/synth.tcl``, and the item stays in ``signoff/pending``.

Run ``signoff-pipe-1b`` repeated the three fixed checks on the same database at commit 44c397a
(``--only gatesim,equiv,structure --out build/signoff/pipe_fix``):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  gatesim      24 of 24 items passed, 972 s

The other failures belong to the layout and its ports: the router's violations (``routing``,
``drc``, ``lvs``), four ``tu_data`` inputs 19 ps short at SS (``slack``), and ``edge_in_valid`` and
``tu_valid``, which reach logic without a port buffer (``electrical``). Each stands in
``signoff/pending`` with its figure.

Run ``signoff-top-1``
---------------------

``signoff run signoff/ipr_top.toml -j 8 --record --out build/signoff/ipr_top`` on the top of run
``top-be-4`` at commit 44c397a, with the partition's abstract and GDS from run ``pipe-be-3``, in 25
minutes. The run started before the top's GDS had been streamed (the finish stage had stopped at the
bump feed points, see ``ipr_top_backend.rst``), so ``drc`` and ``lvs`` could not run, and one
``routing`` tile was ended by the machine running out of memory while other runs shared it.

.. code-block:: text

   PASS  lock, size, structure, equiv, design, placement, bench, coverage, gatesim, parasitics,
         corners, power, grid, exceptions, constrained, sdc, mutants, goals, faults
   ERROR drc          0 of 1 items passed, 124 s
   ERROR lvs          0 of 1 items passed, 124 s
   FAIL  crossings    3 of 5 items passed, 589 s
   FAIL  electrical   9 of 19 items passed, 753 s
   FAIL  slack        24 of 45 items passed, 757 s
   FAIL  rtl          5 of 6 items passed, 859 s
   FAIL  routing      4 of 6 items passed, 879 s
   FAIL  macros       6 of 7 items passed, 895 s
   FAIL  clocks       21 of 24 items passed, 1009 s
   ERROR ir           1 of 3 items passed, 1044 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL ipr_top (not signed off): 19 passed; failed: rtl, crossings, macros, routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, record

====================================== ======================================================
Item                                   Result
====================================== ======================================================
setup, func_on                         -163.2 ps at SS (``scan_in[14]`` to a spine flop's SI),
                                       -99.3 ps at TT, -55.8 ps at FF; ``scan_out[7]`` -182.5 ps
                                       at SS against its functional budget
hold, func_on                          -108.1 ps at SS, -80.5 ps at TT, -68.3 ps at FF, from
                                       ``u_pipe3`` outputs into the spine (347 to 513 endpoints)
hold, func_off                         -23.2 ps at SS on ``itx_data`` inputs (141 endpoints)
clock slew                             70.1 ps at TT at one crossbar flop (at most 60)
slew                                   298 pins over 320 ps at SS, worst 711 ps on a scan path
port buffers                           six lower-pipe ``scan_in`` ports reach logic unbuffered
static IR drop                         VDD 0.814% at most 2.1; VDD_PIPE and VSS not run, their
                                       ``power.sources`` lie on no wire of this layout
power at the workload                  106.5 mW, 99.5 mW of it in the six partitions
crossings                              207 crossings in func_on with no ``[[crossing]]`` entry
                                       (ring bridge handshake, reset synchronizers, and pipe
                                       ``rec_data`` into the merge chain)
rtl                                    1,197 of 2,120 registers not proved; 28 RTL registers
                                       of the dispatch matrix have no partner
macros                                 the partition's LEF differs from the one the top was
                                       built with (implant obstructions), since the top took the
                                       clock-tree abstract and the views are from the routed
                                       partition
levels                                 the partition's run says FAIL, and the RTL changed since
mutants, faults                        pass; both planted faults caught by the workload run
====================================== ======================================================

The timing misses follow the clock imbalance that ``ipr_top_backend.rst`` describes: the pipes'
flops are clocked well before the spine's registers since the top was balanced to the clock-tree
abstract's latency. The IR sources and the GDS follow from the bump and M9 misalignment. The top's rtl
misses were not examined. The 28 unpartnered registers belong to the dispatch matrix's register
arrays, the kind whose memory mapping renamed the partition's flops.

The ring bridge's crossings were then listed at commit 0543a52 (the request and acknowledge toggles,
each side's synchronized reset state and the Gray-coded power state as synchronizers, and the held
write select and data as qualified by the request toggle). A run of that check alone (run
``xing-1``, ``--only crossings --out build/xing_check/run_1``) left one item:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 109 s
           fail unlisted/func_on: 114 crossings with no [[crossing]] entry: u_pipe0.rec_data[127] (asynchronous) to merge_data[127] (clk), ... and 3 more.

These are bits 127:109 of each partition's ``rec_data``, which the partition ties low. The abstract
gives them no timing arc (the other 109 bits have ``related_pin : "clk"``), so the check takes them as
unclocked inputs. func_off passes, because the clamps hold them at 0 there. A listing would hide the
gap in the abstract, so the item stays open.
