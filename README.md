# Siberut-IPR

Siberut-IPR is the intra-prediction reconstruction unit of one AV1/VVC decoder core, in ASAP7 at
1.0 GHz. It takes TU descriptors and residuals from the inverse transform, predicts each TU
(planar, DC, angular 2 to 66 with 4-tap interpolation) from its reconstructed neighbors, adds the
residual, clips to 10 bits and sends the samples to the loop filter. Six TU pipes (`ipr_pipe`, each
with one 256x128 and two 128x64 SRAMs) are hardened once and placed six times on the switched rail
`VDD_PIPE`. The always-on top (`ipr_top`) holds the dispatcher with its 16-entry dependency matrix,
the edge crossbar, the skid buffers, the output merge, the register-ring node, the power controller
and the clamps.

![Routed partition on its 165.888 x 139.32 um outline (run pipe-be-3)](runs/ipr_pipe_routed.png)

The specification is `doc/spec.rst`, the port and register description `doc/interface.rst`, and the
design review table `doc/design_review.rst`.

## Status

The unit is **not signed off**. The partition is: run `signoff-pipe-4` gives **SIGNOFF PASS
ipr_pipe** on the layout of run `pipe-be-5` (commit e3c6475), the first whole sign-off run to pass.
Its ECO now finds threshold-voltage swaps in one session and makes them with odb in another, with no
router open, so no wire is lost (the 47 open nets of `pipe-be-4` are gone), and it mends hold by
moving cells to a slower Vt. The partition meets setup by 1.2 ps at SS and hold by 5.7 ps at FF,
LVS and the router's checker find nothing, the drc deck finds no marker in its 48 sampled windows,
and IR is 0.272% on VDD_PIPE and 0.267% on VSS against 0.3%. Its utilization of 51.6% still misses
the 54% target, an own check that sign-off does not make.

The top was rebuilt as run `top-be-6` on that partition, with its clocks and resets moved to the
west edge, and for the first time its detailed route ran to its end with no violation (five passes,
1 h 19 min). The inverse-transform window that failed before now nearly closes: setup is met on
the inverse-transform inputs, and hold misses by 2.2 ps at FF on seven of them. Sign-off on the top
(`signoff-top-3`, every check but drc, with the configuration of commit 57d9bec, completed by
`signoff-top-3b` after the first run was ended by the out-of-memory killer) is described in
`runs/signoff_runs.rst`. LVS, routing, gatesim, mutants, IR (VDD 0.89%, VDD_PIPE 0.48% with the
pipes' power, VSS 0.52%) and the level check now pass; slack, slew, clock slew and the RTL proof
do not. Its drc run (`top-drc-2`) was stopped after 51 of 364 windows, since the
deck needs hours on the merged layout. The last drc verdict on a top is that of `top-drc-1` on
`top-be-5`, whose M7 width markers led to the grid fix of commit f213148, not yet in a layout.

Closed: the specification, interface and review table; the reference model with its cases; the RTL
(frozen); the testbench with its twelve runs, mutants and coverage in CI; constraints for every mode;
the flow from synthesis to GDS at both levels, with scan stitching, clock trees, global and detailed
route to a clean end, a routed ECO stage that keeps every wire, fill, extraction and the hand-off
views; the partition's sign-off (SIGNOFF PASS); the scan flush of all 18 chains through the final
netlists; the four-state reset and power-off simulations; the UPF of both rails; the own checks with
their failing inputs. Open: the top's sign-off (slew, clock slew, a few ps of setup and hold, the
`rst_n` hold in scan_shift, three port buffers, the RTL proof of the input skid buffer and the
dispatcher, and a full drc run), the ports on the north edge, whose wires cross a row of pipes where
no buffer can stand, the partition's utilization, and the items in `signoff/pending` and the run
records.

### RTL freeze

The RTL is frozen at commit 0dfb5c4, the last change that the runs called for (the power
controller now decodes the input beat after the skid buffer's register, so `itx_data` reaches only
flops at the pin). From here an RTL change needs a reason from a report, a review or a failing test. One change
has been made since: commit 44c397a makes the dispatcher's wait-mask assertion wait for the reset, as
the partition's line-store assertion already did, because sign-off's netlist runs from a random start
stopped on it in the first cycle. The assertion is left out of synthesis, so no netlist changes.
Coverage at freeze (run `bench-verif-1`, commit 6884530): 100% of lines at both levels, 99.88% of
branches at the top and 99.84% in the partition, and CI checks coverage from now on.

The outline from the frozen RTL's scan netlist at the 54% utilization target is a partition of
165.888 x 139.32 um and a die of **517.664 x 345.205 um (die_area_um2 = 178,700)**, with a 56.565 um
spine and 5 um channels (doc/spec.rst, "Floorplan").

### Targets

| Target | Required | Measured | Run, commit |
| --- | --- | --- | --- |
| Throughput, all-intra 8x8 4:2:0 | at least 3.0 samples a cycle | 3.484 | bench `test=workload`, `bench-verif-1`, 6884530 |
| Reconstruct-to-predict loop | plan: 8 cycles to the predictor | 6 cycles from A's last output beat to B's first | bench `test=loop`, `bench-verif-1`, 6884530 |
| Setup at SS, partition | no violation | met by 1.2 ps at every mode and corner (sign-off, extracted) | `pipe-be-5`, `signoff-pipe-4`, e3c6475 |
| Hold at SS and FF, partition | no violation | met by 5.7 ps (sign-off, extracted) | `pipe-be-5`, `signoff-pipe-4`, e3c6475 |
| Setup and hold, top | no violation | setup -4.9 ps at SS (`u_pipe3/rec_valid` to `merge_data[22]`, 1 endpoint), `scan_out[6]` -26.9 ps; hold -2.2 ps at FF (`itx_data[121]` and 6 more), and -120.3 ps at SS in scan_shift from `rst_n` to the reset synchronizer (sign-off, extracted) | `top-be-6`, `signoff-top-3` |
| Flat timing, both levels | no violation | setup -42.1 ps at SS (`scan_in[6]` into `u_pipe3`), -8.1 ps from `u_pipe3/rec_valid`; hold met in func_on and func_off (+4.0 ps at FF), -122.4 ps at SS in scan_shift | `checks-final-3`, e3c6475 |
| Clock skew between levels | partition flops within 50 ps of the top's | +32.3 ps at SS, +31.3 ps at FF | `checks-final-3`, e3c6475 |
| Partition utilization | 54% | 51.6% routed (miss, in `signoff/pending`) | `pipe-be-5`, `checks-final-3` |
| Die | 3:2, two rows of three | 517.664 x 345.205 um (178,700 um2) | floorplan of `top-be-3` |
| Plain top channels | at most 12 um | 5.02 um (routed) | `top-be-6`, `checks-final-3` |
| SLVT share | at most 25% of cells | partition 18.1%, top 10.5%, unit 17.9% (routed) | `pipe-be-5`, `top-be-6`, `checks-final-3` |
| Global-route overflow | none | 0 at both levels | `pipe-be-4`, `top-be-6` |
| Detailed route | no violation | partition 0, no net open after the ECO; top 0 after five passes | `pipe-be-5`, `top-be-6` |
| Static IR of the top grid | at most 2.1% | sign-off at the workload, fed at the bumps: VDD 0.89%, VDD_PIPE 0.48% (99.5 mW of pipes), VSS 0.52% | `signoff-top-3b` on `top-be-6` |
| Static IR of the partition grid | at most 0.3% | VDD_PIPE 0.272%, VSS 0.267% at the workload's 16.6 mW (sign-off) | `signoff-pipe-4`, e3c6475 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 27 and 18, partition 26 and 19 | `bench-verif-1`, 6884530 |
| Coverage | 90% of lines and branches | lines 100% at both levels, branches 99.88% (top) and 99.84% (partition) | `bench-verif-1`, 6884530 |
| Scan shift flush | every chain | all 16 top chains (12 through the pipes, 5,124 flops each) and the partition's 2 chains flush through the final netlists | `scan-final-2` |
| Four-state reset and power-off simulations | no unknown output | both pass (`make power-sim`) | 0dfb5c4 |
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS; top: not reached (see `runs/signoff_runs.rst`) | `signoff-pipe-4`, `signoff-top-3` |

The SRAM timing rests on typical-only models derated by 10%, so every timing figure that involves an
SRAM is an estimate. Run records, with the tool's own
lines, are in `runs/`; `runs/README.rst` has the table of runs. Misses stand in `signoff/pending`.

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
| `make signoff` | both levels to GDS, `signoff run` on each, and every own script, with a summary |
| `make pictures` | the layout pictures in `runs/` |

`THREADS` sets the thread count of every OpenROAD run (4 by default), `ROUTE_THREADS` that of
detailed routing and the ECO's first session (8), and `ROUTE_END_ITERATION` can stop the router early. A stage
reruns only when the content of its inputs changes. `ROUTE_END_ITERATION` counts as an input of the
detailed route and the ECO, so a later make on a level routed with another value must repeat it or it
routes again. The thread count does not count, since the router gives the same result at any count.
`ECO_SKIP=1` passes a routed database on to the finish stage without the ECO's swaps, and
counts as an input of the ECO stage.
`build/` may be a link to a folder elsewhere.
