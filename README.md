# Siberut-IPR

Siberut-IPR is the intra-prediction reconstruction unit of one AV1/VVC decoder core, in ASAP7 at
1.0 GHz. It takes TU descriptors and residuals from the inverse transform, predicts each TU
(planar, DC, angular 2 to 66 with 4-tap interpolation) from its reconstructed neighbors, adds the
residual, clips to 10 bits and sends the samples to the loop filter. Six TU pipes (`ipr_pipe`, each
with one 256x128 and two 128x64 SRAMs) are hardened once and placed six times on the switched rail
`VDD_PIPE`. The always-on top (`ipr_top`) holds the dispatcher with its 16-entry dependency matrix,
the edge crossbar, the input stage, the output skid buffer, the output merge, the register-ring node, the power controller
and the clamps.

![Routed unit: six partitions around the spine (run top-be-18)](runs/ipr_top_routed.png)

The specification is `doc/spec.rst`, the port and register description `doc/interface.rst`, and the
design review table `doc/design_review.rst`, and the integration notes for the hand-off
`doc/integration.rst`.

## Status

Both levels are **signed off** on the layouts of runs `pipe-be-9` and `top-be-18`: **SIGNOFF PASS
ipr_pipe** (`signoff-pipe-8`, commit dd265ba) and **SIGNOFF PASS ipr_top** (`signoff-top-8`, commit
b34719c, a whole run with drc and the partition's verdict read by the levels check). Every own check
passes on the same databases (`checks-final-7`), `signoff/pending` holds no row, and the hand-off
views were built and read back from them. Those runs were made stage by stage in one build folder.

Release 1.0 is **not marked**. The `make signoff` from a clean checkout that it needs has not yet
ended with every line passing (`runs/release_candidate.rst`):

* `rc-1` (commit fea243d, empty build folder): the partition came out as `pipe-be-9` in every figure
  and passed sign-off (SIGNOFF PASS ipr_pipe, 29 checks with drc and record), and so did a `signoff run
  --release` of it. The top did not come out as `top-be-18` at the same thread counts, and its sign-off
  run failed `clocks`: 65.66 ps of clock-pin slew at TT on `pipe_reset_n[5]` against 60, on a leaf
  whose seven flops the tree had spread over 115 um.
* `rc-2` (resumed from the stamps at later commits): the tree now gives a flop that stands further
  than the leaf distance from its leaf buffer a buffer of its own, and global route runs in two
  sessions, since the pipe clock balance, once it changed a stage, left repair in the same session
  stopping with `EST-0104`. On the rebuilt top (`top-be-20`) the clock-pin slew is 36.78 ps at TT
  and `clocks` passes, but one inverse-transform input, `itx_data[9]`, misses setup at SS by 3.8 ps
  (`signoff run --only clocks,slack,electrical`), so `make signoff` was not run through on it. The
  input window, met by 8.1 ps on `top-be-18`, is what the rebuilds miss.

Figures below name their run; the records are in `runs/` (`runs/README.rst` has the table of runs).

The top of `top-be-18` balances the pipes' clocks three times: at the tree on its M5 estimate, at
global route on the routed estimate at SS and FF (head and trunk stages), and on the extracted route
by the feeds' Vt. In `top-be-17` `u_pipe2`'s flops had stood 64.6 ps late after routing. Now every
pipe's flops stand within 13.6 ps of the registers' mean at SS and 23.2 ps at FF. A last scripted ECO step
moves the capture side of the setup endpoints left under the margin by Vt, which took the
inverse-transform inputs from -2.3 to +8.1 ps of setup at SS with +9.3 ps of hold at FF, and one
clock leaf's slew from 60.3 to 58.9 ps at TT. Sign-off reads setup +5.5 ps at SS and hold +7.4 ps at
FF in `func_on`, and the registers' mean latency is 568.7 ps at SS and 351.8 ps at FF (678.1 and
418.7 ps in `top-be-16`).

Closed earlier: the pipe clock balance after the tree, the routed ECO's skew step, the
partition's record with the input stage (loop residual 37 cycles), the input stage's mutant survivor
(argued in `runs/bench.rst`), the netlist UPF among the hand-off views, the hand-off views and
read-back on the signed-off layouts, the scan flush (`scan-final-7`) and the netlist power-off run.
Closed this round: `make signoff` pins each stage's thread count and runs the partition's sign-off
beside the top's build; the partition rebuilds exactly from an empty folder and passes sign-off in
that run, also with `--release`.
Open: a `make signoff` with every line passing, and release 1.0; the inverse-transform input window
on a rebuilt top (`itx_data[9]` at -3.8 ps on `top-be-20`, behind six hold buffers from the tree
stage that the Vt-only ECO cannot take out); the top does not rebuild exactly as `top-be-18` at the
same thread counts (cause not found); flat setup in `func_on` is met by only
0.4 ps on `top-be-18` (`u_pipe3` into the merge chain, where the top alone reads +5.5 ps); the drc
deck ran on 364 of the top's 1,820 windows, as sign-off draws them, and the rest were not checked;
scan capture is not simulated.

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
Coverage at freeze (run `bench-verif-1`, commit 6884530): 100% of lines at both levels, 99.88% of
branches at the top and 99.84% in the partition, and CI checks coverage from now on.

The outline at the 54% utilization target, from the routed area of `pipe-be-5`, is a partition of
165.888 x 132.84 um (54.2% routed in `pipe-be-8`) and a die of **517.664 x 345.205 um
(die_area_um2 = 178,700)**, with a 69.525 um spine and 5 um channels (doc/spec.rst, "Floorplan").

### Targets

| Target | Required | Measured | Run, commit |
| --- | --- | --- | --- |
| Throughput, all-intra 8x8 4:2:0 | at least 3.0 samples a cycle | 3.483 | bench `test=workload`, `signoff-top-8`, b34719c |
| Reconstruct-to-predict loop | plan: 8 cycles to the predictor | 6 cycles from A's last output beat to B's first | bench `test=loop`, `signoff-top-8`, b34719c |
| Setup at SS, partition | no violation | met by 6.8 ps at every mode and corner (sign-off, extracted) | `pipe-be-9`, `signoff-pipe-8`, dd265ba |
| Hold at SS and FF, partition | no violation | met by 6.0 ps (sign-off, extracted) | `pipe-be-9`, `signoff-pipe-8`, dd265ba |
| Setup and hold, top | no violation | setup +5.5 ps at SS (`func_on`), +8.3 ps (`func_off`); hold +7.4 ps at FF, +10.6 ps at TT; TNS 0 everywhere (sign-off, extracted) | `top-be-18`, `signoff-top-8`, b34719c |
| Flat timing, both levels | no violation | setup +0.4 ps at SS (`func_on`, `u_pipe3` into the merge chain), +6.8 ps (`func_off`); hold +6.0 ps at FF in every mode | `checks-final-7`, b34719c |
| Clock skew between levels | partition flops within 50 ps of the top's | -11.6 ps at SS, +23.3 ps at FF | `checks-final-7`, b34719c |
| Partition utilization | 54% | 54.2% routed, own check passes (within one point) | `pipe-be-9`, dd265ba |
| Die | 3:2, two rows of three | 517.664 x 345.205 um (178,700 um2) | floorplan of `top-be-3` |
| Plain top channels | at most 12 um | 5.02 um (routed) | `top-be-18`, `checks-final-7` |
| SLVT share | at most 25% of cells | partition 18.4%, top 24.3%, unit 18.7% | `pipe-be-9`, `top-be-18`, `checks-final-7` |
| Global-route overflow | none | 0 at both levels | `pipe-be-9`, `top-be-18` |
| Detailed route | no violation | partition 0 after seven passes; top 0 after seven passes | `pipe-be-9`, `top-be-18` |
| Static IR of the top grid | at most 2.1% | VDD 1.374%, VDD_PIPE 0.51%, VSS 1.045% at the workload's 107.4 mW, fed at the bumps (sign-off) | `signoff-top-8`, b34719c |
| Static IR of the partition grid | at most 0.3% | VDD_PIPE 0.279%, VSS 0.274% at the workload's 16.6 mW (sign-off) | `signoff-pipe-8`, dd265ba |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 26 and 18, partition 27 and 18 (survivors in `runs/bench.rst`) | `signoff-top-8`, `signoff-pipe-8` |
| Coverage | 90% of lines and branches | lines 100% at both levels, branches 99.88% (top) and 99.84% (partition) | `bench-verif-1`, 6884530; passed again in `signoff-top-8` and `signoff-pipe-8` |
| Scan shift flush | every chain | the partition's 2 chains and all 16 top chains (12 through the pipes, 5,124 flops each) through the final netlists of `top-be-18` and `pipe-be-9` | `scan-final-7`, b34719c |
| Four-state reset and power-off simulations | no unknown output | RTL runs pass (`make power-sim`); netlist run passes on `top-be-18` and fails with the clamps opened (`make power-sim-netlist`) | b34719c |
| Hand-off views | built and read back | 2,040 port arcs at SS and FF within 3 ps of flat timing (largest 0.002 ps); the LEF reads back; the four spoiled copies are rejected | `top-be-18`, b34719c |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS ipr_pipe (28 checks) and SIGNOFF PASS ipr_top (30 checks, drc on 364 of 1,820 windows) | `signoff-pipe-8`, `signoff-top-8` |

The SRAM timing rests on typical-only models derated by 10%, so every timing figure that involves an
SRAM is an estimate. Run records, with the tool's own
lines, are in `runs/`; `runs/README.rst` has the table of runs. Misses stand in `signoff/pending`.

### Release 1.0

Not marked. The release names its commit, the `make signoff` run whose figures it gives, and the
verdict of `signoff run signoff/NAME.toml --release` at each level (a release run compares its
figures with `runs/signoff.csv` and does not write it). So far the partition's release run, on the
partition of `rc-1` (commit fea243d), ended SIGNOFF PASS ipr_pipe with 29 checks; the top's has not
been run, since no plain sign-off run of the rebuilt top has passed yet.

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
`signoff run --early` at both levels, and the floorplan check with its failing case. It ends with a
line `N passed, N failed`. CI runs it through `.ci/run`.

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
