# Thalassa-TMC sector correlator

`tmc_top` is one sector correlator of a level-1 trigger ASIC.
It takes the tracks and muon stubs of one 60-degree phi sector, scores all 144 track-stub pairs of an event with an INT8 network at one pair per cycle, gives each stub to its best track and sends up to 18 candidates out.
The block is flat, runs at 1.0 GHz on ASAP7 with the metal stack cut to M1-M7, and holds 48,947 standard cells and 17 SRAM macros at `HIDDEN` = 6.

![Routed layout of tmc_top](runs/tmc_top_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst).

## Status

The block is signed off: `signoff run signoff/tmc_top.toml` ended with `SIGNOFF PASS tmc_top: 28 passed` on the routed layout of the ECO stage (run `signoff_final` in [runs/](runs/), figures from commit `c1dedba`, recorded in `runs/signoff.csv`).
The project's own checks passed on the same layout.
`make signoff` on a clean checkout of commit `92b9a60` rebuilt the block from RTL to GDS and ended with `SIGNOFF PASS tmc_top: 29 passed`, its record check finding every figure within 2% of `runs/signoff.csv`, and every own check passing (run `signoff_clean_checkout`). After the bench gained the `ties` run and the reads after cut accesses (commit `106b63f`, RTL and layout unchanged), the same sign-off passed again with 29 checks.
The worst paths of each unit at placement, global route and the ECO stage are in `runs/timing_paths.rst`; no RTL change was needed for timing.
Figures on paths through the SRAMs, power and IR drop are estimates, because the SRAMs have typical timing and power views only.

RTL freeze is declared at `HIDDEN` = 6.
The outline is 318.60 x 79.65 um (die area 25,376.5 um2, core area 24,520.9 um2), sized for 52% starting utilization (51.9% at the floorplan), from run `signoff_final`.
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack +50.5 ps at SS | `signoff_final` |
| hold | met at every corner, 8 ps uncertainty | +5.1 ps at FF, +21.5 ps at SS | `signoff_final` |
| fabric clock | 250 MHz, asynchronous | met in the same run (both clocks, both modes) | `signoff_final` |
| scan shift | 100 MHz, full scan, 16 chains | shift-mode setup slack +492.8 ps; every chain shifts in simulation | `signoff_final`, `make scan-sim` |
| throughput | one pair per cycle | 144 pairs per event, one event every 150 cycles | bench `workload` |
| latency | at most 210 cycles | 199 cycles (197 at `HIDDEN` 4, 201 at 8) | bench, `tests/run_hidden.sh` |
| size | about 50,000 instances, 17 SRAM macros | 48,947 placed cells (no taps or fill), 17 macros | `signoff_final` |
| outline | 4:1 rectangle, 52% starting utilization | 318.60 x 79.65 um, 51.9% at the floorplan, 55.9% routed | `place`, `signoff_final` |
| pin edges | stubs north, candidates south, tracks west, AHB-Lite east | held by the floorplan check | `make check-floorplan` |
| layers | nothing above M7 | no signal or supply above M7; no shape above M7 in the GDS | `signoff_final`, `make check-gds-layers` |
| Vt mix | SLVT at most 25% of instances | 2.6% | `make check-slvt` on the final layout |
| static IR drop | at most 3% per rail, 1.2 mW per SRAM | 2.33% VDD, 1.94% VSS, fed at the M7 strap ends | `signoff_final` |
| power | | 74.5 mW on the workload (68.4 mW in the SRAMs) | `signoff_final` |

Each run named here has its record or row in [runs/](runs/).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, the testbench in Verilator and in the four-state simulator, the network at `HIDDEN` 4 and 8, synthesis through placement with the proof of the placed netlist against the RTL, the floorplan, scan, reset and Vt checks (each also on an input that must fail), the early sign-off of the placed layout, and `signoff run --only lock,design,bench,coverage,mutants`.

- `make place`, `make eco`, `make gds`: the flow up to a stage, in `build/tmc_top`. A stage reruns when the content of its inputs changes.
- `make handoff`: GDS, LEF abstract, Liberty for SS, TT and FF, netlist, SPEF and SDC, in `build/tmc_top/handoff`.
- `make signoff`: rebuilds the block from RTL to GDS, runs the sign-off command and the own checks on the final layout.
- `make drc-seeds`: sign-off's DRC alone on further draws of windows (`DRC_SEEDS`, default 1 to 6), and the count of windows covered.
- `make HIDDEN=8 place`: another width, in its own build folder.

`build` should be a link to a folder outside the checkout, for example under `/var/cache`, so that every run starts from an empty folder.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the sign-off of the block, and the team's synthesis, place-and-route, simulation and equivalence tools.
Their versions, and which of them runs each step, are in [tools/README.rst](tools/README.rst).
The open tools used are OpenROAD (pictures), KLayout with its Python module (GDS streaming and the layer check), Verilator, Python 3 and Tcl.
The ASAP7 kit and its platform files are read where they are installed, and none is copied here.

## Open points

- The DRC deck of a sign-off run covers 52 of the die's 256 windows. Six more draws (`make drc-seeds`) found no violation, and with the full run's draw covered 167 windows; the other 89 have not been checked by the deck (record `runs/drc_windows.rst`).
- Two bridge mechanisms, the error acknowledge after a core reset (DR-04) and the suppression of an old acknowledge after an hclk reset (R2-1), cannot be reached with legal stimulus at the ports: the hclk side aborts a pending access as soon as its copy of the core reset is set, and a legal `hresetn` pulse outlasts the longest core access. The testbench therefore cannot show them failing.
- Three mutants of sign-off's draw survive (a valid-bit clear and a winner-state clear aimed at the other bank, and the reset of the pair stream's strobe delay). They are taken to change nothing that the fixed schedule lets reach the ports, but no proof shows it, and the strobe-delay case is only partly analysed.
- Another draw of mutants (`--seed 11`), taken as a probe, left 7 survivors. The `ties` run and the reads after cut accesses in `bridge_reset`, added for them, catch three (a stored-score bit of the winner, an index bit of its station masks, and the bridge's `issued` flag held at 0). Four still survive that draw, each listed with its reason, from reading the RTL, in the verification section of the specification.
- The SRAM cells in the GDS are empty and named as their LEF; chip assembly replaces them.
- Sign-off's RTL-to-netlist check notes that 640 of its 36,940 compare points rest on 20,000 random cycles rather than a proof, and it compares with `scan_en` at 0 only; the project's own equivalence proof of the final netlist (`make equiv`) holds `scan_en` at 0 as well, and scan shift is checked only by the scan shift simulation of every chain (`make scan-sim`).
