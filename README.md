# Thalassa-TMC sector correlator

`tmc_top` is one sector correlator of a level-1 trigger ASIC.
It takes the tracks and muon stubs of one 60-degree phi sector, scores all 144 track-stub pairs of an event with an INT8 network at one pair per cycle, gives each stub to its best track and sends up to 18 candidates out.
The block is flat, runs at 1.0 GHz on ASAP7 with the metal stack cut to M1-M7, and holds 45,966 standard cells, 856 of them spare cells for metal-only changes (55 taken by release 1.2), and 17 SRAM macros at `HIDDEN` = 6.
It is delivered to chip integration as a hard macro: GDS, LEF abstract, Liberty models for SS, TT and FF, netlist, SPEF and constraints, built by `make handoff`.

![Routed layout of tmc_top](runs/tmc_top_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst).

## Status

Release 1.2 adds the register `STATION_MASK` (0x0024), which takes a muon station out of the correlation while the trigger runs, and reports version 2 in `INFO`; it is built in metal alone on the spare cells of release 1.1 (specification, section Changes after RTL freeze; integration notes, section Release 1.2).
Release 1.2 is run `release_1_2_r3` at commit `827cb14` (record `runs/release_1_2.rst`), and it is signed off: `SIGNOFF PASS tmc_top: 31 passed; not applicable: antenna, levels, faults`, with the release bars.
From a clean checkout of `827cb14`, with `build` linked to an empty folder and a bare environment, `make signoff` rebuilt the base layers of release 1.1 from their RTL, applied the patch, synthesized the RTL of release 1.2 like release 1.1 (`make like-synth`), handed off the views, ran `signoff run signoff/tmc_top_eco.toml --release` and every own check, in 31.5 minutes: `frozen` 12 of 12 with no cell added, removed, resized or moved and V4 to M7 unchanged, `equiv` proving all 12,005 registers against the reference, record 20 of 20 within 2%, and every own check passing, the equivalence checker's proof of the final netlist against the RTL of release 1.2 among them. The base layers came out identical to release 1.1, and the changed layout, its GDS and the four views identical to the committed ones; signoff/pending is empty.
Earlier runs of the same layout (`release_1_2`, `release_1_2_r2`) failed sign-off's equivalence check on registers its prover left undecided, because the reference netlist built some unchanged products in other forms than the netlist of release 1.1; the reference is now synthesized in two runs so that every operator is built as in release 1.1 (`tools/README.rst`, section Synthesis).

The change in metal (record `runs/eco_station_mask.rst`):

- 55 of the 856 spares in 16 groups: 4 spare flops hold the mask, 43 gates decode, write, read and apply it, and 8 spare buffers drive the mask bits to the stations. No cell is added, removed, moved or resized, and the clock trees and scan chains are those of release 1.1 (sign-off's frozen check, 12 of 12 items).
- Only V1, M2, V2, M3, V3 and M4 change (122 nets, 2,649 um more wire); V4 to M7, the supply straps among them, are those of release 1.1, which `flow/check_upper_layers.py` and sign-off's frozen check both hold. No path of the patch needed a layer above M4.
- Against release 1.1, setup slack at SS stays +49.3 ps and hold at FF goes from +7.5 to +7.4 ps; the worst path through the patch has +35.4 ps at SS in the flow's own timing, and no hold repair was needed.
- The LEF abstract has the same 364 pins, shapes and obstructions as release 1.1's, because the change touches no port and the abstract blocks every layer over the block; only its first line and the order of the supply pins differ. The timing models change on the stub, AHB and mask paths.

Release 1.1 is commit `1a0f74c` (record `runs/release_1_1.rst`) and release 1.0 is commit `d1cc753` (record `runs/release_1_0.rst`). Each stays buildable from its commit, which holds its own flow, views and sign-off record:

    git clone <repository> tmc-1.1 && cd tmc-1.1 && git checkout 1a0f74c
    ln -sfn /var/cache/tmc-1.1 build && make signoff

(and the same with `d1cc753` for release 1.0). The base layers of release 1.1 are also rebuilt by `make base` in this commit, from `eco/rtl_1_1` and the unchanged RTL, into `build/tmc_top_1_1`.

RTL freeze is declared at `HIDDEN` = 6, and the outline is frozen at 318.60 x 79.65 um (die area 25,376.5 um2, core area 24,520.9 um2), sized for 52% starting utilization (52.4% at the floorplan with the spare cells).
The block lies 8% under the target of about 50,000 instances; no cells are added to reach a size, and `HIDDEN` stays at 6 with 17 SRAM macros.
Later RTL changes need a reason from a report, a review or a failing test; that of release 1.2 is a change of the specification.
Figures on paths through the SRAMs, power and IR drop are estimates, because the SRAMs have typical timing and power views only.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack +49.3 ps at SS (+311.6 TT, +351.4 FF) | `release_1_2_r3` |
| hold | met at every corner, 8 ps uncertainty | +7.4 ps at FF, +13.4 ps at TT, +27.0 ps at SS | `release_1_2_r3` |
| fabric clock | 250 MHz, asynchronous | met in the same run (both clocks, both modes) | `release_1_2_r3` |
| scan shift | 100 MHz, full scan, 16 chains | shift-mode setup slack +429.9 ps; every chain shifts in simulation, the four mask flops included | `release_1_2_r3`, `make scan-sim` on the final netlist |
| throughput | one pair per cycle | 144 pairs per event, one event every 150 cycles | `release_1_2_r3` (bench `workload`) |
| latency | at most 210 cycles | 199 cycles (197 at `HIDDEN` 4, 201 at 8) | `release_1_2_r3`, `tests/run_hidden.sh` |
| station mask | `STATION_MASK` at 0x0024, `INFO` version 2 | bench run `station_mask` and the review's `mask_review` pass on the RTL and on the final netlist; 14 of 14 mask mutants killed | `release_1_2_r3`, `make mask-mutants` |
| metal-only change | no cell added, removed, moved or resized; no layer above M4 | 0, 0, 0, 0; V1 to M4 changed, V4 to M7 identical to release 1.1 | `eco_station_mask`, sign-off `frozen` |
| size | about 50,000 instances, 17 SRAM macros | 45,966 placed cells (no taps or fill), 856 of them spares; 17 macros | `release_1_2_r3` |
| outline | 4:1 rectangle, 52% starting utilization | 318.60 x 79.65 um, 52.4% at the floorplan, 55.4% routed | `make check-floorplan`, `release_1_2_r3` |
| pin edges | stubs north, candidates south, tracks west, AHB-Lite east | held by the floorplan and abstract checks | `make check-floorplan`, `make check-abstract` |
| layers | nothing above M7 | no signal or supply above M7; no shape above M7 in the GDS | `release_1_2_r3`, `make check-gds-layers` |
| Vt mix | SLVT at most 25% of instances | 2.7% | `make check-slvt` on the final layout |
| static IR drop | at most 3% per rail, 1.2 mW per SRAM | 2.34% VDD, 1.94% VSS, fed at the M7 strap ends | `release_1_2_r3` |
| power | | 74.8 mW on the workload (68.4 mW in the SRAMs) | `release_1_2_r3` |
| spare cells | a metal-only fix of about 4 flops and 30 gates in any zone | 55 spares used by release 1.2 (4 flops, 43 gates, 8 buffers); 801 left, whose nearest of a kind is at most 51.3 um away (29.4 um for the 856 of release 1.1) | `eco_station_mask`, `make check-spares` |
| verification | | line coverage 99.6%, branches 98.8%; mutants 28 of 30 and 20 of 20 | `release_1_2_r3` |
| hand-off views | usable without the database | every port group within 3 ps of flat timing at SS, TT and FF, once each port's own reconvergence credit is taken off | `make integration-trial` in `release_1_2_r3` |

Each run named here has its record or row in [runs/](runs/).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, the testbench in Verilator and in the four-state simulator, the unit testbench of the configuration bridge and its broken copies, the network at `HIDDEN` 4 and 8, synthesis through placement with the proof of the placed netlist against the RTL, the floorplan, scan, reset and Vt checks (each also on an input that must fail), the early sign-off of the placed layout, and `signoff run --only lock,design,bench,coverage,mutants`.

- `make place`, `make eco`, `make gds`: the flow up to a stage, in `build/tmc_top`, from the RTL of this commit. A stage reruns when the content of its inputs changes.
- `make handoff`: GDS, LEF abstract, Liberty for SS, TT and FF, netlist, SPEF and SDC, in `build/tmc_top/handoff`.
- `make views`: copies the abstract and the three timing models into `views/`, where sign-off compares them with the ones just built.
- `make signoff`: the release. It rebuilds the base layers of release 1.1 (`make base`, in `build/tmc_top_1_1`), makes the metal-only change (`make eco-metal`, in `build/tmc_top_eco`), synthesizes the RTL against which it is proved, builds the hand-off views of the changed layout (in `build/tmc_top_eco/handoff`), runs the sign-off command with `signoff/tmc_top_eco.toml` and its release bars (`SIGNOFF_FLAGS`, default `--release`), and every own check on the final layout.
- `make eco-timing`: the base and the changed layout timed at each corner and in each mode, with the worst slack through the patch. `make release-views`, `make release-drc-seeds`, `make release-own-CHECK` (for example `release-own-check-spares`): views, DRC draws and one own check of the changed layout.
- `make like-synth`: the RTL of release 1.2 synthesized like release 1.1, in two runs so that every operator is built as in release 1.1 (`tools/README.rst`, section Synthesis), the reference of the release's equivalence check; `make equiv-reference` proves it against the RTL, and `make like-choices-bad` sees the choices list builder refuse a list out of order.
- `make release-own-equiv`: the equivalence checker's proof of the final netlist of release 1.2 against its RTL, with the unused spare flops left out of the netlist copy under a check (`make release-own-equiv-drop-bad` must see it refuse a spare whose output reaches logic).
- `make check-open-points`: each register that an equivalence check of sign-off left undecided (`OPEN_POINTS`, its `points.txt`), proved on every value of its cone's leaves (`check-open-points-bad` must see a damaged copy fail). Since sign-off's check proves every register of release 1.2, it is no longer among the own checks of `make signoff`.
- `make integration-trial`, `make check-abstract`: the hand-off views as the chip takes them (see the integration notes).
- `make bridge-unit`, `make survivor-proofs`: the unit testbench of the configuration bridge, and the proofs that the surviving mutants change no port (outside CI, about 35 minutes).
- `make hold-paths`: the hold paths of a saved stage in one mode and corner; `python3 flow/buffer_census.py build/tmc_top` counts buffers by the step that added them.
- `make drc-seeds`: sign-off's DRC alone on further draws of windows (`DRC_SEEDS`, default 1 to 6), and the count of windows covered.
- `make check-spares`, `make picture-spares`, `make unit-slack`: the spare census of the final layout, a picture of the spare groups, and the worst setup slack of each unit's registers.
- `make spare-eco-trial`: a metal-only change that keeps the function, made with two spare inverters on a copy of the final layout and judged by the spare census and sign-off's frozen, equivalence and routing checks (outside CI, about 14 minutes).
- `make HIDDEN=8 place`: another width, in its own build folder.

`build` should be a link to a folder outside the checkout, for example under `/var/cache`, so that every run starts from an empty folder.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the sign-off of the block, and the team's synthesis, place-and-route, simulation and equivalence tools.
Their versions, and which of them runs each step, are in [tools/README.rst](tools/README.rst).
The open tools used are OpenROAD (pictures), KLayout with its Python module (GDS streaming, the layer check and the count of DRC windows), Verilator, SymbiYosys with Yosys and ABC (the model checking of the surviving mutants and of the bridge), Python 3 and Tcl.
The team's equivalence checker cannot take a protocol as an assumption, so the proofs that need one use the model checker.
The ASAP7 kit and its platform files are read where they are installed, and none is copied here.

## Open points

- The DRC deck of a sign-off run covers 52 of the die's 256 windows. On the release 1.2 layout the default draw of run `release_1_2_r3` and 32 further draws (`--seed` 1 to 32, run `drc_seeds_release_1_2_r3`) were clean and together checked 212 windows; of the 90 windows that hold changed wires, 85 were checked and 5 were not (record `runs/drc_windows.rst`, which lists them).
- Hold buffers of functional paths remain (3,269 on 2,104 chains ending at `D` pins in release 1.1, 2,547 on 1,666 in release 1.0): every such path crosses between two clock gate branches, whose clock paths part at the root and carry the 5% derate apart, and their number follows the leaves that the tree builder forms. A tighter skew bound and a common driver for the stage gates were tried and made it worse (records `runs/hold_scan_order.rst` and `runs/spares_release.rst`).
- The spares left after release 1.2 no longer meet the bound of 30 um everywhere: around the configuration bridge, the AHB slave and the event control the nearest AND2, AO21, AO22, OR2, NAND2, NOR2, AOI21 and OAI21 are now 43 to 51 um away (integration notes, section Release 1.2).
- Two sign-off mutants of the default draw (a valid-bit clear and a winner-state clear aimed at the other bank) still stand as survivors in sign-off's report, because its prover does not decide them. `make survivor-proofs` proves both change no port, with the model checker under stated assumptions and with a reach to the ports that rests on reading the RTL; it is not part of CI.
- Of the `--seed 11` probe, the bridge's capture enable alone changes nothing that any testbench sees, and no proof of it finished (`make bridge-mutant-proof` fails: the equivalence checker cannot assume the protocol, and the model checker was undecided after an hour; a k-induction engine in place of PDR, tried by hand at a depth of 48 steps on the release 1.2 RTL, passed the base case and failed the induction step from an unreachable state, so the proof needs invariants that relate the two bridges).
- The bridge's protection against an old acknowledge after an hclk reset (R2-1) needs the internal hclk reset to last two hclk edges; the minimum `hresetn` pulse of four cycles gives that at the block's port, and the design review says so.
- The SRAM cells in the GDS are empty and named as their LEF; chip assembly replaces them. Paths through the SRAMs, power and drop rest on their typical views.
- The timing models hold the functional mode only, so the paths that `test_mode` opens from `core_rst_n` are not in them; the chip holds `core_rst_n` high in shift mode.
- Sign-off's RTL-to-netlist check notes that 445 of its 36,991 compare points rest on 20,000 random cycles rather than a proof (run `release_1_2_r3`), and it compares with `scan_en` at 0 only, as the project's own proofs do; scan shift is checked only by the scan shift simulation of every chain (`make scan-sim`).
