# Siberut-IPR

Siberut-IPR is the intra-prediction reconstruction unit of one AV1/VVC decoder core, in ASAP7 at
1.0 GHz. It takes TU descriptors and residuals from the inverse transform, predicts each TU
(planar, DC, angular 2 to 66 with 4-tap interpolation) from its reconstructed neighbors, adds the
residual, clips to 10 bits and sends the samples to the loop filter. Six TU pipes (`ipr_pipe`, each
with one 256x128 and two 128x64 SRAMs) are hardened once and placed six times on the switched rail
`VDD_PIPE`. The always-on top (`ipr_top`) holds the dispatcher with its 16-entry dependency matrix,
the edge crossbar, the skid buffers, the output merge, the register-ring node, the power controller
and the clamps.

![Routed partition on its 165.888 x 132.84 um outline (run pipe-be-8)](runs/ipr_pipe_routed.png)

The specification is `doc/spec.rst`, the port and register description `doc/interface.rst`, and the
design review table `doc/design_review.rst`.

## Status

The unit is **not signed off**. The partition is: run `pipe-be-8` (layout from commit d21ecfd, the
same partition inputs at 3d9b5f8) rebuilt it on the 165.888 x 132.84 um outline, routed with no
violation, and sign-off on it, `signoff-pipe-6`, ends **SIGNOFF PASS ipr_pipe** with 27 checks
passed (drc, LVS, IR, rtl, gatesim, mutants, slack and electrical among them). Setup is met by
6.8 ps at SS and hold by 6.0 ps, IR drop is 0.279% on `VDD_PIPE` against 0.3%, utilization is 54.2%
(own check passes), and the ECO stage's new slew step mended the clock-gate enable that failed
`signoff-pipe-5`. `runs/signoff.csv` now holds the new outline's figures.

The top is not signed off, and has not been routed on the new partition. Run `top-be-16` (commit
3d9b5f8, on the final views of `pipe-be-8`) reached global route with no overflow, setup met on
every group and no pin over the slew limit; input hold at FF misses by 17.1 ps on 97 endpoints
(`itx_valid` and the inverse-transform bits into the input skid). Two causes read in look-ahead
runs were mended for it: synthesis now keeps the power controller's six clock-enable and six reset
flops apart (one flop for all six gates had missed setup by 51.2 ps on pipe 5's gate), and the
ring's pins stand over the channels between the upper pipes, since the global router takes no M7
over a pipe and ran the ring wires down those channels and back along the spine (up to 663 ps of
slew). A third try, skid buffers without clock gates, made input hold worse and was undone
(`runs/ipr_top_backend.rst`, `top-be-14` to `top-be-16`).

Everything below about the top's sign-off comes from `top-be-10`, built on the old partition.

The top was rebuilt as run `top-be-10` (commit fb18365) on that partition, after three runs judged
at global route. Its scan, `scan_en` and `test_mode` pins moved to the west and east edges, beside
the ends of their chains, so only the ring's pins still cross a row of pipes from the north edge.
Setup repair no longer removes buffers, the flow times `rst_n` into its synchronizer as scan shift
does, and the nets behind the pipes' constant record bits now get slew buffers (the resizer skipped
them under case analysis). Detailed route ended with no violation. Sign-off on it (`signoff-top-4`,
every check but lock and drc) passes 23 checks, among them LVS, routing, IR (VDD 1.03%, VDD_PIPE 0.49%, VSS
0.58% against 2.1%), gatesim, mutants, faults, crossings and equivalence. Setup between registers,
the outputs and the reset synchronizer's hold are now met. Open are the inverse-transform inputs
(setup -13.5 ps at SS, hold -28.0 ps at FF), 33 ring inputs over the slew limit where their wire
crosses a pipe row, one clock leaf at 128.5 ps of slew at TT, one port without a buffer, and the RTL
proof, which sign-off cannot make on a register that synthesis merged (a `tool:` row, with the own
check `check-register-merge` standing in). The drc deck has not run on this layout, since it needs
hours on the merged die; its last verdict is from `top-drc-1` on `top-be-5`.

Closed: the specification, interface and review table; the reference model with its cases; the RTL
(frozen); the testbench with its runs, mutants and coverage in CI; constraints for every mode; the
flow from synthesis to GDS at both levels, with scan stitching, clock trees, global and detailed
route to a clean end, a routed ECO stage that keeps every wire, fill, extraction and the hand-off
views; the partition's sign-off on its outline at 54% (SIGNOFF PASS, `signoff-pipe-6`); the scan flush of every chain through the final
netlists (the top's on the old partition); the four-state reset and power-off simulations; the UPF of both rails; the own checks with
their failing inputs. Open: the top's sign-off (the inverse-transform input window, the ring inputs'
slew, one clock leaf, one port buffer, the RTL proof as a fault of the check, and a drc run on the
final layout), the top's detailed route, ECO and sign-off on the new partition (input hold at FF
open at global route), the own flat-timing, skew, SLVT and channel checks on the new partition, and
the items in `signoff/pending` and the run records.
The global-route stage now also mends hold on the late branch of a fork (commit ce6b6c5); that change
came after `top-be-10` and is not in its layout.

### RTL freeze

The RTL is frozen at commit 0dfb5c4, the last change that the runs called for (the power
controller now decodes the input beat after the skid buffer's register, so `itx_data` reaches only
flops at the pin). From here an RTL change needs a reason from a report, a review or a failing test. One change
has been made since: commit 44c397a makes the dispatcher's wait-mask assertion wait for the reset, as
the partition's line-store assertion already did, because sign-off's netlist runs from a random start
stopped on it in the first cycle. The assertion is left out of synthesis, so no netlist changes.
Coverage at freeze (run `bench-verif-1`, commit 6884530): 100% of lines at both levels, 99.88% of
branches at the top and 99.84% in the partition, and CI checks coverage from now on.

The outline at the 54% utilization target, from the routed area of `pipe-be-5`, is a partition of
165.888 x 132.84 um (54.2% routed in `pipe-be-8`) and a die of **517.664 x 345.205 um
(die_area_um2 = 178,700)**, with a 69.525 um spine and 5 um channels (doc/spec.rst, "Floorplan").

### Targets

| Target | Required | Measured | Run, commit |
| --- | --- | --- | --- |
| Throughput, all-intra 8x8 4:2:0 | at least 3.0 samples a cycle | 3.484 | bench `test=workload`, `bench-verif-1`, 6884530 |
| Reconstruct-to-predict loop | plan: 8 cycles to the predictor | 6 cycles from A's last output beat to B's first | bench `test=loop`, `bench-verif-1`, 6884530 |
| Setup at SS, partition | no violation | met by 6.8 ps at every mode and corner (sign-off, extracted) | `pipe-be-8`, `signoff-pipe-6`, d21ecfd |
| Hold at SS and FF, partition | no violation | met by 6.0 ps (sign-off, extracted) | `pipe-be-8`, `signoff-pipe-6`, d21ecfd |
| Setup and hold, top | no violation | on the old partition (sign-off, extracted): setup met between registers (+9.5 ps) and at the outputs (+38.1 ps); inverse-transform inputs setup -13.5 ps at SS (73 endpoints), hold -28.0 ps at FF (44 endpoints), -18.9 ps at TT, -3.3 ps at SS. On the new partition at global route (flow view): setup met (+2.2 ps), input hold -17.1 ps at FF (97 endpoints) | `top-be-10`, `signoff-top-4`, fb18365; `top-be-16`, 3d9b5f8 |
| Flat timing, both levels | no violation | setup -28.3 ps at SS (129 endpoints inside the top), hold -16.3 ps at FF in func_on and -25.5 ps in scan_shift; crossings between the levels met (setup +6.4 ps, hold +3.5 ps) | `checks-final-4`, fb18365 |
| Clock skew between levels | partition flops within 50 ps of the top's | +25.5 ps at SS, +30.2 ps at FF | `checks-final-4`, fb18365 |
| Partition utilization | 54% | 54.2% routed, own check passes (within one point) | `pipe-be-8`, d21ecfd |
| Die | 3:2, two rows of three | 517.664 x 345.205 um (178,700 um2) | floorplan of `top-be-3` |
| Plain top channels | at most 12 um | 5.02 um (routed) | `top-be-10`, `checks-final-4` |
| SLVT share | at most 25% of cells | partition 18.4% (`pipe-be-8`); top 13.3% and unit 17.9% on the old partition (`top-be-10`, `checks-final-4`); the unit's share on the new partition is not counted, the top being unrouted | `pipe-be-8`, `checks-final-4` |
| Global-route overflow | none | 0 at both levels | `pipe-be-8`, `top-be-16` |
| Detailed route | no violation | partition 0 after seven passes; top 0 after seven passes on the old partition, not routed on the new | `pipe-be-8`, `top-be-10` |
| Static IR of the top grid | at most 2.1% | sign-off at the workload, fed at the bumps: VDD 1.03%, VDD_PIPE 0.49% (pipes' power from `signoff-pipe-4`), VSS 0.58% | `signoff-top-4` on `top-be-10` |
| Static IR of the partition grid | at most 0.3% | VDD_PIPE 0.279%, VSS 0.274% at the workload's 16.6 mW (sign-off) | `signoff-pipe-6`, d21ecfd |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 27 and 18 (`bench-verif-3`), partition 27 and 19 (`signoff-pipe-6`) | `bench-verif-3`, `signoff-pipe-6` |
| Coverage | 90% of lines and branches | lines 100% at both levels, branches 99.88% (top) and 99.84% (partition) | `bench-verif-1`, 6884530 |
| Scan shift flush | every chain | the partition's 2 chains through the final netlist of `pipe-be-8` (`scan-final-4`); all 16 top chains (12 through the pipes, 5,124 flops each) through the final netlists of `top-be-10` on the old partition (`scan-final-3`) | `scan-final-4`, `scan-final-3` |
| Four-state reset and power-off simulations | no unknown output | both pass (`make power-sim`) | 0dfb5c4 |
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS on the new outline (`signoff-pipe-6`, 27 checks); top: last run SIGNOFF PARTIAL on the old partition, 23 checks pass, open slack, electrical, clocks and rtl (`tool:`), drc not run; the top on the new partition is not yet signed off (see `runs/signoff_runs.rst`) | `signoff-pipe-6`, `signoff-top-4` |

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
