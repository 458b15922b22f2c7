# Siberut-IPR

Siberut-IPR is the intra-prediction reconstruction unit of one AV1/VVC decoder core, in ASAP7 at
1.0 GHz. It takes TU descriptors and residuals from the inverse transform, predicts each TU
(planar, DC, angular 2 to 66 with 4-tap interpolation) from its reconstructed neighbors, adds the
residual, clips to 10 bits and sends the samples to the loop filter. Six TU pipes (`ipr_pipe`, each
with one 256x128 and two 128x64 SRAMs) are hardened once and placed six times on the switched rail
`VDD_PIPE`. The always-on top (`ipr_top`) holds the dispatcher with its 16-entry dependency matrix,
the edge crossbar, the input stage, the output skid buffer, the output merge, the register-ring node, the power controller
and the clamps.

![Routed unit: six partitions around the spine (run top-be-26, make signoff run rc-5)](runs/ipr_top_routed.png)

The specification is `doc/spec.rst`, the port and register description `doc/interface.rst`, and the
design review table `doc/design_review.rst`, and the integration notes for the hand-off
`doc/integration.rst`.

## Status

**Both levels of the mended RTL are signed off by one `make signoff` from a clean checkout**: run
`rc-5` at commit 9773ff8, 14 of 14 lines passing (`runs/rtl_repairs.rst`): **SIGNOFF PASS ipr_pipe**
(29 checks with drc and record) on the partition `pipe-be-12` and **SIGNOFF PASS ipr_top** (31
checks with drc, levels, faults, goals and record) on the top `top-be-26`, with the own scripts (scan
flush at both levels, the RTL and netlist power-off runs, flat timing, clock skew between levels, SLVT
share, utilization, channels, and the hand-off views with their read-back) passing on the same
databases. The run's `build/` held `pipe-be-12` and `top-be-26`, whose stamps matched, so it
rebuilt nothing and judged those layouts; it was not an empty folder as `rc-3` was. The hand-off views
were built from these databases in the same clone: the Liberty views and the LEF by the run's
read-back, the rest by `make HANDOFF_RUN=rc-5 handoff` after it (`runs/handoff_readback.rst`).
CI (`.ci/run` on a clean clone of 5791891 with an empty HOME, locally) passed 13 of 13; the
commits after it change only records and documents.

The RTL mends four faults of release 1.0 (`runs/rtl_repairs.rst`), each with a test that fails on the
released RTL and passes now:

* a core-register write answered with status 1 is no longer lost when a reset of either side lands
  next to it (`ipr_ring_bridge`; `test=reset_ring`, `test=reset_core`);
* every output beat of a picture leaves before the next picture's first (`ipr_dispatch` holds a
  picture's first descriptor until the previous picture has left the pipes and the merge;
  the order series in `test=dependency`);
* `itx_ready` is low from the second `clk` edge after `rst_n` falls, so no beat is taken once the
  core's reset acts (`ipr_input_stage`; `test=reset_core`, `test=backpressure`);
* the partition keeps room for six TU-bus beats after `tu_ready` falls (`pipe_ingress`;
  `make pipe-margin-sim`).

The top's first layout of this RTL (`top-be-25`) failed three sign-off items, and the flow was
mended for each: the flow's constraints now time `ring_rst_n` into its synchronizer, so hold repair
covers the path that scan shift times (-88.5 ps before, +16.1 ps at FF now); a register on a port
path that the clock tree leaves far from its clock's mean gets a clock feed of its own
(`flow/port_registers.tcl`; the clamp-release register of pipe 0 stood 79.6 ps off, limit 50); and
the routed ECO's skew step moves a capture clock later on the cells above its leaf up to the clock
gate, which took the last crossbar path from -2.0 to +8.9 ps at SS.

Sign-off figures of `rc-5` at the top: setup +8.9 ps at SS in `func_on` and +41.1 ps in `func_off`,
hold +4.8 ps at FF, TNS 0 everywhere; the registers' mean latency 546.3 ps at SS, 410.7 ps at TT
and 334.9 ps at FF; port registers within 33.9 ps of it (limit 50); clock-pin slew 35.7 ps at TT;
IR `VDD` 1.111%, `VDD_PIPE` 0.488%, `VSS` 0.953%; 103.18 mW at the workload. The partition: setup
+5.0 ps at SS, hold +5.1 ps at FF, IR 0.276%, 15.83 mW.

Open:

* Hold at FF is 4.8 ps at the top and 5.1 ps in the partition, thinner than release 1.0's 8.0 and
  6.0 ps. Flat timing across both levels reads setup +5.0 ps at SS (the crossbar path from pipe 5's
  edge output into `broadcast_data[3]`) and hold +4.8 ps at FF.
* Mutant survivors without a better test: in the partition the line SRAM's read-return flag, bit 106
  of the line store's write data and its chroma store enable (`signoff-pipe-10` and `rc-5`, 27 of 30 caught);
  at the top the line SRAM's request in pipe 1, the egress record load in pipe 4, the input stage's
  empty flag, a clock gate's test input, the dispatcher's fetch-pair column compare and the egress
  bottom-row compare in pipe 1 (26 of 30, and 18 of 20 in control logic).
* A routed ECO that takes a hold buffer out and routes its net again was tried in a scratch folder
  and stopped: its detailed route had not left the guide stage after 40 minutes. It is not in the
  flow, so a setup miss that the Vt steps cannot mend needs a new layout.
* Resets of both sides that overlap restart the write handshake as at power-up. A write answered with
  status 1 and held for a core reset is then dropped, and an overlap shorter than about four
  `ring_clk` cycles can apply the last write again (*Siberut-IPR integration notes*, "Resets").
* The bench's picture checker tells pictures apart by their data, so it relies on the two pictures of
  each pair differing at every position.
* The drc deck ran on 364 of the top's 1,820 windows; the rest were not checked. Scan capture is not
  simulated. Neither level repeats its layout exactly when rebuilt at the pinned thread counts.

### Sign-off of the release 1.0 RTL

At commit 7727dfd, before these mends, both levels were **signed off by one `make signoff` from a
clean checkout**: run `rc-3`, an empty build folder, 3 h 34 min, every one of its 14 lines passing
(`runs/release_candidate.rst`): **SIGNOFF PASS ipr_pipe** (29 checks with drc and record) on the
partition `pipe-be-11` and **SIGNOFF PASS ipr_top** (31 checks with drc, levels, faults, goals and
record) on the top `top-be-24`, with the own scripts (scan flush at both levels, the RTL and netlist
power-off runs, flat timing, clock skew between levels, SLVT share, utilization, channels, and the
hand-off read-back) passing on the same databases. `signoff/pending` holds no row.

The inverse-transform input window, which the rebuilds `top-be-19` and `top-be-20` had missed, is
met by 8.6 ps of setup at SS in sign-off, with hold +8.0 ps at FF. Its cause was the tree stage's hold
buffers, sized on the placement estimate for a window that global route then moved by up to 33 ps
(`itx_data[9]` in `top-be-20`: +48.9 ps of hold and -3.9 ps of setup routed). Global route now takes a
hold buffer out of any path under 20 ps of setup at SS whose buffer leaves the hold margin, its own
delay and a 12 ps guard (`flow/hold_unbuffer.tcl`), in a session of its own, and a last session mends
hold under the margin.

Sign-off figures of `rc-3` at the top: setup +7.5 ps at SS in `func_on` (`u_pipe2` into the merge
chain) and +8.6 ps in `func_off` (`itx_data[118]`), hold +8.0 ps at FF, TNS 0 everywhere; the
registers' mean latency 582.8 ps at SS, 438.9 ps at TT and 358.6 ps at FF; clock-pin slew 29.57 ps at
TT; IR `VDD` 1.482%, `VDD_PIPE` 0.51%, `VSS` 1.143%. The partition: setup +6.9 ps at SS, hold +6.0 ps
at FF, IR 0.279%.

Release 1.0 is marked at commit 7727dfd (below). Figures below name their run; the records are in `runs/`
(`runs/README.rst` has the table of runs). The earlier stage-by-stage sign-off, on `pipe-be-9` and
`top-be-18` (`signoff-pipe-8`, `signoff-top-8`), is superseded by `rc-3`; `runs/signoff.csv` then
held those runs' figures, and `rc-3`'s record checks passed against them within their 2% tolerance.
It now holds figures of the mended RTL: the partition's bench and power from `signoff-pipe-9`,
and the top's from `signoff-top-10`, against which `rc-5`'s record checks passed.

Closed earlier: the pipe clock balance after the tree and at global route, the routed ECO's skew
step, the partition's record with the input stage (loop residual 37 cycles), the input stage's mutant
survivor (argued in `runs/bench.rst`), the hand-off views and their read-back, the scan flush and the
netlist power-off run. Closed in `rc-3`: one `make signoff` from an empty folder with every line
passing; the input window on a rebuilt top; `make signoff`'s last top step now stops on a missing or
stale routed database instead of routing again at another thread count.

Open at release 1.0:

* Neither level repeats its layout exactly at the pinned thread counts. In `rc-3` the partition's
  clock-tree stage mirrored one instance more in `optimize_mirroring` than in `rc-1` (every step
  before it matched byte for byte), and `pipe-be-11` differs slightly from `pipe-be-9`; the top's
  rebuilds differ too. A rebuild can land on other figures.
* Thin but passing in `rc-3`: flat setup in `func_on` +1.9 ps (the top alone reads +7.5 ps), flat
  hold in `scan_shift` +1.7 ps, the top's SLVT share 24.9% of 25%.
* The drc deck ran on 364 of the top's 1,820 windows, as sign-off draws them; the rest were not
  checked. Scan capture is not simulated.

### RTL freeze

The RTL is frozen at commit 0dfb5c4, the last change that the runs called for (the power
controller now decodes the input beat after the skid buffer's register, so `itx_data` reaches only
flops at the pin). From here an RTL change needs a reason from a report, a review or a failing test. One change
has been made since: commit 44c397a makes the dispatcher's wait-mask assertion wait for the reset, as
the partition's line-store assertion already did, because sign-off's netlist runs from a random start
stopped on it in the first cycle. The assertion is left out of synthesis, so no netlist changes. Commit
9759aae replaces the input skid buffer with the input stage, for the input window that
`signoff-top-5` left open, after a review of the change (`doc/design_review.rst`, "Input stage
review").
Commits edd6287, a10bd66, 44be0c2, c4b3629 and 000060a mend the four faults above, each after a test
that failed on the released RTL (`runs/rtl_repairs.rst`).
Coverage at freeze (run `bench-verif-1`, commit 6884530): 100% of lines at both levels, 99.88% of
branches at the top and 99.84% in the partition, and CI checks coverage from now on.

The outline at the 54% utilization target, from the routed area of `pipe-be-5`, is a partition of
165.888 x 132.84 um (54.2% routed in `pipe-be-8`) and a die of **517.664 x 345.205 um
(die_area_um2 = 178,700)**, with a 69.525 um spine and 5 um channels (doc/spec.rst, "Floorplan").

### Targets

The figures are those of the mended RTL at 9773ff8, from `make signoff` run `rc-5` on `pipe-be-12`
and `top-be-26`; release 1.0's (`rc-3`, 7727dfd) are in `runs/release_candidate.rst`.

| Target | Required | Measured | Run, commit |
| --- | --- | --- | --- |
| Throughput, all-intra 8x8 4:2:0 | at least 3.0 samples a cycle | 3.484 | bench `test=workload` in sign-off, `rc-5`, 9773ff8 |
| Reconstruct-to-predict loop | plan: 8 cycles to the predictor | 6 cycles from A's last output beat to B's first, with A in DC, 8x8 luma at (0, 0), and B in mode 18, 8x8 at (8, 0), CTU 32 | bench `test=loop` in sign-off, `rc-5`, 9773ff8 |
| Setup at SS, partition | no violation | met by 5.0 ps at every mode and corner (sign-off, extracted) | `pipe-be-12`, `rc-5`, 9773ff8 |
| Hold at SS and FF, partition | no violation | met by 5.1 ps (sign-off, extracted) | `pipe-be-12`, `rc-5`, 9773ff8 |
| Setup and hold, top | no violation | setup +8.9 ps at SS (`func_on`), +41.1 ps (`func_off`); hold +4.8 ps at FF, +12.5 ps at TT; TNS 0 everywhere (sign-off, extracted) | `top-be-26`, `rc-5`, 9773ff8 |
| Flat timing, both levels | no violation | setup +5.0 ps at SS (`func_on` and `func_off`); hold +4.8 ps at FF in every mode | `rc-5` own checks, 9773ff8 |
| Clock skew between levels | partition flops within 50 ps of the top's | +15.7 ps at SS, +39.8 ps at FF | `rc-5` own checks, 9773ff8 |
| Partition utilization | 54% | 54.4% routed, own check passes (within one point) | `pipe-be-12`, `rc-5`, 9773ff8 |
| Die | 3:2, two rows of three | 517.664 x 345.205 um (178,700 um2) | floorplan of `top-be-3`; goal check in `rc-5` |
| Plain top channels | at most 12 um | 5.02 um (routed) | `top-be-26`, `rc-5` own checks |
| SLVT share | at most 25% of cells | partition 16.8%, top 23.2%, unit 17.1% | `rc-5` own checks, 9773ff8 |
| Global-route overflow | none | 0 at both levels | `pipe-be-12`, `top-be-26` |
| Detailed route | no violation | 0 at both levels | `pipe-be-12`, `top-be-26` |
| Static IR of the top grid | at most 2.1% | VDD 1.111%, VDD_PIPE 0.488%, VSS 0.953% at the workload's 103.18 mW, fed at the bumps (sign-off) | `top-be-26`, `rc-5`, 9773ff8 |
| Static IR of the partition grid | at most 0.3% | VDD_PIPE 0.276%, VSS 0.271% at the workload's 15.83 mW (sign-off) | `pipe-be-12`, `rc-5`, 9773ff8 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 26 and 18, partition 27 and 19 (survivors listed under Status) | `rc-5` sign-off runs, 9773ff8 |
| Coverage | 90% of lines and branches | lines 100% at both levels, branches 99.88% (top) and 99.84% (partition) | `rc-5` sign-off runs, 9773ff8 |
| Scan shift flush | every chain | the partition's 2 chains and all 16 top chains (12 through the pipes, 5,124 flops each; 777, 777, 778 and 97 in the spine) through the final netlists of `top-be-26` and `pipe-be-12` | `rc-5`, 9773ff8 |
| Four-state reset and power-off simulations | no unknown output | RTL runs pass (`make power-sim`); netlist run passes on `top-be-26` (`make power-sim-netlist`) | `rc-5`, 9773ff8 |
| Hand-off views | built and read back | 2,040 port arcs at SS and FF within 3 ps of flat timing (largest 0.002 ps) on `top-be-26`; the LEF reads back (`make handoff-readback` in `rc-5`) | `rc-5`, 9773ff8 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS ipr_pipe (29 checks) and SIGNOFF PASS ipr_top (31 checks, drc on 364 of 1,820 windows) in one `make signoff` from a clean checkout, on layouts that its build folder held | `rc-5`, 9773ff8 |

The SRAM timing rests on typical-only models derated by 10%, so every timing figure that involves an
SRAM is an estimate. Run records, with the tool's own
lines, are in `runs/`; `runs/README.rst` has the table of runs. Misses stand in `signoff/pending`.

### Release 1.0

**Release 1.0 is marked at commit 7727dfd.** Its figures are those of the `make signoff` run `rc-3`
at that commit, from an empty build folder, with all 14 lines passing (`runs/release_candidate.rst`),
and the tables above give them. On the same databases, `signoff run signoff/NAME.toml --release` gave:

* **SIGNOFF PASS ipr_pipe** (`--release`, 29 checks; not applicable: frozen, antenna, rebuilt,
  levels, faults), 09:24 to 10:06 UTC;
* **SIGNOFF PASS ipr_top** (`--release`, 31 checks; not applicable: frozen, antenna, rebuilt),
  09:24 to 10:23 UTC.

A release run compares its figures with `runs/signoff.csv` and does not write it; that file then
held the figures of `signoff-pipe-8` and `signoff-top-8`, and both release runs' record checks
passed against them within 2%. The hand-off views were built from `rc-3`'s databases by `make
handoff` in the same clone (`runs/handoff_readback.rst`). Not checked, and listed with the open
items above: the drc deck on 1,456 of the top's 1,820 windows, scan capture. Later commits mend the RTL (see Status), so the views of release 1.0 do not have those mends.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout,
ImageMagick's `convert` for the run pictures, Python 3 and make, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, used where it lies.

## Test command

    make ci

runs the reference model's self-tests and line-buffer check, `signoff run --only
lock,design,bench,mutants,coverage` at both levels (with `faults` at the top), the partition flow to
global placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the partition abstract and the top's synthesis,
the partition's TU bus margin simulation with its failing case (`make pipe-margin-sim`,
`pipe-margin-sim-selftest`), `signoff run --early` at both levels, and the floorplan check with its
failing case. It ends with a line `N passed, N failed`. CI runs it through `.ci/run`.

## Building

| Command | What it makes |
| --- | --- |
| `make model` | test cases in `tests/cases/`, the throughput estimate, the line-buffer address check |
| `make ipr_pipe-place` | partition synthesis, floorplan, grid, global and detailed placement under `build/ipr_pipe` |
| `make ipr_pipe-scan ipr_pipe-cts ipr_pipe-groute ipr_pipe-route` | scan stitching, clock tree with repair, global route with repair, detailed route |
| `make ipr_pipe-eco` | threshold-voltage swaps on the routed partition's extracted parasitics: found in one session (setup to a 5 ps margin, then hold by slower Vt), made by odb in another with no router open, so no wire changes and nothing is routed again |
| `make ipr_pipe-final ipr_pipe-final_report` | fill, final database, netlist, DEF, SPEF, GDS, routed timing per mode and corner |
| `make ipr_pipe-abstract` | the partition's LEF and Liberty (SS, TT, FF, one session each) from the routed partition (`PIPE_ABSTRACT_SOURCE=5_place` or `8_groute` for an earlier stage) |
| `make ipr_top-place` | the top to detailed placement with the partition abstract |
| `make ipr_top-scan ipr_top-cts ipr_top-groute ipr_top-route ipr_top-eco ipr_top-final ipr_top-final_report` | the top's back end, as for the partition |
| `make ipr_top-power-sources` | copies the bump feed points of the finished top into the `[power]` table of `signoff/ipr_top.toml` |
| `make ipr_top-global_route ipr_top-ir` | global route with its congestion map, and the bump-fed IR estimate |
| `make own-checks` | flat timing, skew, SLVT share, utilization and channel widths (`runs/own_checks.rst`) |
| `make scan-sim-ipr_pipe scan-sim-ipr_top` | scan shift flush of every chain through a level's netlist |
| `make check-floorplan` | the floorplan and scan check of both placed levels |
| `make power-sim` | the four-state reset run and the power-off and restore run (Icarus) |
| `make pipe-margin-sim` | one partition behind a sender with three registers each way on the TU bus, under long output stalls (Icarus); `pipe-margin-sim-selftest` restores the short margin and must lose a beat |
| `make power-sim-netlist` | the power-off and restore run on the top's final netlist, pipes as stubs (`power-sim-netlist-selftest` opens the clamps) |
| `make handoff` | the hand-off views in `build/handoff` with their manifest (`HANDOFF_RUN` names the run); `make handoff-readback` compares the Liberty's port arcs with flat timing, `make test-handoff-readback` shows it failing on spoiled views |
| `make signoff` | both levels to GDS at pinned thread counts, `signoff run` on each, and every own script (the hand-off views with their read-back among them), with a summary in `build/signoff/summary.txt` |
| `make pictures` | the layout pictures in `runs/` |

`THREADS` sets the thread count of every OpenROAD run (4 by default), `ROUTE_THREADS` that of
detailed routing and the ECO's first session (8), and `ROUTE_END_ITERATION` can stop the router early. A stage
reruns only when the content of its inputs changes. `ROUTE_END_ITERATION` counts as an input of the
detailed route and the ECO, so a later make on a level routed with another value must repeat it or it
routes again. The thread count is not an input, but the placers and routers repeat a layout exactly
only at the same count, so `make signoff` pins each stage's count to that of the signed-off layouts
(`SIGNOFF_PIPE_STEPS` and `SIGNOFF_TOP_STEPS` in the Makefile).
`ECO_SKIP=1` passes a routed database on to the finish stage without the ECO's swaps, and
counts as an input of the ECO stage.
`build/` may be a link to a folder elsewhere.
