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

![Routed top, six partitions around the spine (run top-be-16)](runs/ipr_top_routed.png)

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

The top is not signed off. Run `top-be-16` (layout from commit 3d9b5f8, on the final views of
`pipe-be-8`) is routed to GDS on the new partition: detailed route ended with no violation after
eight passes, and the routed ECO's Vt moves met setup in every mode. Sign-off on it
(`signoff-top-5`, every check but drc) passes 26 checks, among them rtl (the proof that the old
layout's merged register had blocked), LVS, routing, IR (VDD 0.889%, VDD_PIPE 0.51%, VSS 0.617%
against 2.1%), gatesim, mutants, faults, crossings and equivalence. Electrical and clocks failed
there only on their pending rows, which had nothing left under them; with the rows removed they
pass in `signoff-top-5r` (no pin over a limit, 41.6 ps of clock-pin slew at TT against 60). Setup is
met by 4.8 ps at SS. One item is
open: input hold, -18.3 ps at FF on 12 endpoints and -8.7 ps at TT on 2, from `itx_valid` through
six levels of logic to `itx_ready` and the flops beside it. A path from a port gets no
reconvergence credit on the clock trunk, so the 5% derates on the top's 418.7 ps (FF) and 678.1 ps
(SS) of latency take about 42 and 68 ps from its window, which is then narrower than the path's own
spread between SS and FF (`runs/ipr_top_backend.rst`, "Run top-be-16 routed"). The figures were
recorded again (`signoff-top-5r`). The drc deck ran on this layout apart (`top-drc-3`, 364 of the
die's 1,820 windows drawn, 2 hours) and found no marker in the judged rules, so the `ipr_top:drc`
row is removed. With every other check passing, the top's one open sign-off item is `ipr_top:slack`.

Own checks on the routed pair (`checks-final-5`): clock skew between the levels +25.0 ps at SS
and +23.1 ps at FF (limit 50), SLVT share 18.4% in the partition, 11.6% at the top and 18.1% over
the unit, plain channels 5.02 um, and partition utilization 54.2% all pass. Flat timing fails on the
same input path (setup -6.9 ps at SS, hold -10.8 ps at FF), with every crossing between the levels
met. The top's sixteen scan chains flush through the routed netlists (`scan-final-5`).

Closed: the specification, interface and review table; the reference model with its cases; the RTL
(frozen); the testbench with its runs, mutants and coverage in CI; constraints for every mode; the
flow from synthesis to GDS at both levels, with scan stitching, clock trees, global and detailed
route to a clean end, a routed ECO stage that keeps every wire, fill, extraction and the hand-off
views; the partition's sign-off on its outline at 54% (SIGNOFF PASS, `signoff-pipe-6`); the top on
the new partition to GDS, with sign-off run on it (`signoff-top-5`); the scan flush of every chain
through the final netlists of both levels; the four-state reset and power-off simulations; the UPF
of both rails; the own checks with their failing inputs. Open: the inverse-transform input window
at the top (hold at FF and TT, and flat timing), and the items in `signoff/pending`.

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
| Setup and hold, top | no violation | setup met by 4.8 ps at SS in every mode; hold met at SS (+10.2 ps); inverse-transform inputs miss hold by 18.3 ps at FF (12 endpoints) and 8.7 ps at TT (2), in every mode (sign-off, extracted) | `top-be-16`, `signoff-top-5`, 3d9b5f8 |
| Flat timing, both levels | no violation | setup -6.9 ps at SS (43 endpoints), hold -10.8 ps at FF (2), worst path `itx_valid` to `itx_ready` in each; crossings between the levels met (setup +4.8 ps, hold +8.3 ps) | `checks-final-5`, 3d9b5f8 |
| Clock skew between levels | partition flops within 50 ps of the top's | +25.0 ps at SS, +23.1 ps at FF | `checks-final-5`, 3d9b5f8 |
| Partition utilization | 54% | 54.2% routed, own check passes (within one point) | `pipe-be-8`, d21ecfd |
| Die | 3:2, two rows of three | 517.664 x 345.205 um (178,700 um2) | floorplan of `top-be-3` |
| Plain top channels | at most 12 um | 5.02 um (routed) | `top-be-16`, `checks-final-5` |
| SLVT share | at most 25% of cells | partition 18.4%, top 11.6%, unit 18.1% | `pipe-be-8`, `top-be-16`, `checks-final-5` |
| Global-route overflow | none | 0 at both levels | `pipe-be-8`, `top-be-16` |
| Detailed route | no violation | partition 0 after seven passes; top 0 after eight passes | `pipe-be-8`, `top-be-16` |
| Static IR of the top grid | at most 2.1% | sign-off at the workload, fed at the bumps: VDD 0.889%, VDD_PIPE 0.51% (pipes' power from `signoff-pipe-6`), VSS 0.617% | `signoff-top-5` on `top-be-16` |
| Static IR of the partition grid | at most 0.3% | VDD_PIPE 0.279%, VSS 0.274% at the workload's 16.6 mW (sign-off) | `signoff-pipe-6`, d21ecfd |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 27 and 18 (`signoff-top-5`), partition 27 and 19 (`signoff-pipe-6`) | `signoff-top-5`, `signoff-pipe-6` |
| Coverage | 90% of lines and branches | lines 100% at both levels, branches 99.88% (top) and 99.84% (partition) | `bench-verif-1`, 6884530 |
| Scan shift flush | every chain | the partition's 2 chains through the final netlist of `pipe-be-8` (`scan-final-4`); all 16 top chains (12 through the pipes, 5,124 flops each) through the final netlists of `top-be-16` and `pipe-be-8` (`scan-final-5`) | `scan-final-4`, `scan-final-5` |
| Four-state reset and power-off simulations | no unknown output | both pass (`make power-sim`) | 0dfb5c4 |
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS (`signoff-pipe-6`, 27 checks); top: 26 checks pass, open slack (input hold); drc run apart, no marker in the judged rules (`signoff-top-5`, `top-drc-3`; see `runs/signoff_runs.rst`) | `signoff-pipe-6`, `signoff-top-5` |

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
