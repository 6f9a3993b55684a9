# Thalassa-TMC sector correlator

`tmc_top` is one sector correlator of a level-1 trigger ASIC.
It takes the tracks and muon stubs of one 60-degree phi sector, scores all 144 track-stub pairs of an event with an INT8 network at one pair per cycle, gives each stub to its best track and sends up to 18 candidates out.
The block is flat, runs at 1.0 GHz on ASAP7 with the metal stack cut to M1-M7, and holds 43,230 standard cells, 856 of them spare cells for metal-only changes, and 17 SRAM macros at `HIDDEN` = 6.
Its derivative `tmc_top_h8` is the same correlator with eight hidden columns, 47,997 standard cells (919 spares) and 19 SRAM macros, on an outline of its own.
Each part is delivered to chip integration as a hard macro: GDS, LEF abstract, Liberty models for SS, TT and FF, netlist, SPEF and constraints, built by `make handoff` (`make LEVEL=tmc_top_h8 handoff` for the derivative).

![Routed layout of tmc_top](runs/tmc_top_final.png)

![Routed layout of tmc_top_h8](runs/tmc_top_h8_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst).

## Status

Release 3.2 balances the core clock tree of both parts by branch and lays both out anew (record `runs/clock_balance.rst`).
The layouts of release 3.1 had a core_clk skew of 44.5 ps on `tmc_top` and 36.9 ps on the derivative, against the 37.3 ps and 34.4 ps given for the missed 25 ps bound, because the tree builder had given both trees other top levels: on `tmc_top` the ungated registers and a gated tree hung one level up and arrived early, and three gated trees far from their buffers late, and on the derivative the ungated registers arrived last.
Once the tree is built, the flow now brings the register clock arrivals at the slow corner within a window of 20 ps on the placement estimate, by a delay buffer ahead of an early branch or a larger cell on a late one, each change kept only if it helps (specification, section Clocking).
Sign-off's skew at SS is now 22.3 ps on `tmc_top` and 22.9 ps on the derivative, under the 25 ps bound, and each part's sign-off configuration holds its skew to the figure of the listed miss as a goal, which the layouts of release 3.1 fail.
The RTL, the function at the ports, the latency, the register map and `INFO` are those of release 3.1, and `tmc_top` keeps the outline, pins and pin order of release 1.2.

Release 3.2 is run `release_3_2` at commit `e0325dd` (record `runs/release_3_2.rst`): from a clean checkout with `build` linked to an empty folder and a bare environment, `make signoff` rebuilt the final layout of release 1.2, laid out and signed off `tmc_top` and then the derivative (`SIGNOFF PASS tmc_top_h8: 30 passed; not applicable: frozen, antenna, levels, faults`), both with the release bars and with `record`, `rebuilt` and `goals` passing, and every own check passed on each part, in 75.3 minutes. The locked limits were not beside the clone when `tmc_top`'s part ran, so its `lock` was not applicable there; with them copied, `tmc_top`'s sign-off was run again on the same build (`SIGNOFF PASS tmc_top: 31 passed; not applicable: antenna, levels, faults`, `lock` 3 of 3, `frozen` 4 of 4). signoff/pending is empty.
CI (`.ci/run`) on a clean clone of `6c99a2d`, which has the flow and settings of the release, passed (30 passed, 0 failed, 37.6 minutes beside the derivative's sign-off). Later commits change views, records and documents only.

| figure | `tmc_top` | `tmc_top_h8` |
|---|---|---|
| setup slack, SS, functional | +54.4 ps | +78.6 ps |
| hold slack, FF / TT / SS | +2.3 / +10.7 / +10.7 ps | +0.6 / +11.9 / +25.3 ps |
| shift mode, setup slack SS | +399.8 ps | +454.8 ps |
| standard cells, spares among them | 43,230 (856) | 47,997 (919) |
| standard cell area | 7,832.3 um2 | 8,627.0 um2 |
| die area, utilization routed | 25,376.5 um2, 54.8% | 28,203.8 um2, 54.8% |
| core_clk skew, SS / TT / FF, sign-off | 22.3 / 24.6 / 26.9 ps | 22.9 / 20.7 / 22.7 ps |
| mean core register insertion delay, SS, sign-off | 221.4 ps | 241.4 ps |
| register clock slew, TT | 45.1 ps | 40.3 ps |
| clock network power, workload, TT | 2.51 mW | 2.79 mW |
| power, workload, TT | 74.80 mW | 83.42 mW |
| static IR drop, VDD / VSS | 2.33% / 1.94% | 2.34% / 1.95% |
| line and branch coverage | 99.6%, 98.8% | 99.6%, 98.8% |
| mutants caught, all / control | 28 of 30 / 19 of 20 | 29 of 30 / 19 of 20 |

The figures are sign-off's on the layouts of run `release_3_2`; sign-off's `clock_skew_ns` is the largest of the three corners' spreads.
Against release 3.1 the balance cost `tmc_top` 89 delay buffers and 18 larger cells (0.12 mW of clock power) and the derivative 34 delay buffers and 66 larger cells (0.03 mW), and hold at FF came closer on both (+4.9 to +2.3 ps, +1.3 to +0.6 ps).

Targets of the derivative:

| target | specification | `tmc_top_h8` | met |
|---|---|---|---|
| setup | at least +40 ps at SS in functional mode | +78.6 ps | yes |
| hold | met at FF in both modes | +0.6 ps | yes |
| shift | met in shift mode | setup +454.8 ps SS, hold +0.6 ps FF | yes |
| IR drop | at most 3% per rail | 2.34% VDD, 1.95% VSS | yes |
| Vt mix | SLVT at most 25% | 3.68% | yes |
| layers | nothing above M7 in the GDS | none | yes |
| latency | 201 cycles, at most 210 | 201 | yes |
| throughput | one pair per cycle, 144 pairs per event, interval 150 | 144 pairs, 150 cycles | yes |
| cell ceiling | 104,000 | 42,960 synthesized, 47,997 placed | yes |
| outline | 4:1 at 52% starting utilization | 335.88 x 83.97 um, 51.90% | yes |
| spare cells | release 1.1 mix, every cell within 30 um of a spare of each type | 919, worst 28.89 um | yes |
| scan | the chains of the specification, balanced | 15 core chains of 870 or 871 flops, hclk chain 131 | yes |

### Release 3.1

Release 3.1 (run `release_3_1` at commit `b955a2e`, record `runs/release_3_1.rst`) repaired how the asynchronous fall of `core_rst_n` reaches the logic, in both parts, and laid both out anew (record `runs/core_reset.rst`).
The hclk side sees the copy through a two-flop synchronizer, `STATUS.CORE_RESET` reads the copy's caught stages into `ahb_hrdata[0]` alone, a core access that the copy meets ends with ERROR from the fourth cycle of its data phase, the bridge keeps an answer given before the reset, and each SRAM wrapper blocks its enables with a flop of the core reset (specification, section Clocks, resets and modes; interface specification, section Clocks and resets).
A netlist check (`make reset-reach`) finds no other place where the fall reaches logic, and a testbench that drops the pin between clock edges (`make reset-edges`) fails on the RTL of release 3.0 and passes on this one.
The one new mutant survivor in each part, the first `seen` flop of the hclk copy stuck at 1, sets the copy one hclk edge early and changes nothing that the locked testbench sees; `make reset-edges` catches it.

### Release 3.0

Release 3.0 (run `release_3_0` at commit `b71c11a`, record `runs/release_3_0.rst`) signed off release 2.1 of `tmc_top` unchanged and the derivative `tmc_top_h8` at `HIDDEN` = 8, which is the RTL of release 2.1 with eight hidden weight SRAMs and the output SRAM (specification, section Derivative at HIDDEN = 8).
The derivative is its own level, with its top `rtl/tmc_top_h8.sv` written from `rtl/tmc_top.sv` by `rtl/gen_tmc_top_h8.py`, its design file `designs/tmc_top_h8.json`, its testbench generated from the locked one with cases from the model at 8 (`tests/h8`, `tests/cases_h8`), its sign-off configuration `signoff/tmc_top_h8.toml` with the locked limits `signoff/tmc_top_h8.limits.toml`, and its outline of 335.88 x 83.97 um (die area 28,203.8 um2, core 333.72 x 81.81 um, 51.90% at the floorplan), fixed from its first synthesis by the rule of the specification.
It is laid out by the flow of release 2.1, with two changes that the wider array asked for: an M6 strap pitch of 23.04 um that keeps an M6 pair over both track SRAMs, and hold repair on the parasitics of sign-off's extractor (records `runs/derivative_h8.rst` and `runs/hold_gap.rst`).
`make check-release-def` compares the final layout of `tmc_top` with that of run `release_2_1`; it passes at the commits of releases 2.1 and 3.0 and is no longer part of `make signoff`.

### Release 2.1 of `tmc_top`

Release 2.1 clocks the stage registers of the multiply-accumulate array and of the output row from one clock gate per unit, where release 2.0 had a gate per pipeline stage, and lays the block out anew with a revisited clock tree, on the outline, pins and pin order of release 1.2.
The change rests on a study of what every clock gate saves and costs on the workload (record `runs/gating_study.rst`, `make gating-study`): every gate saves against an ungated branch, but the 23 stage gates saved less over one gate per unit than their own cells cost, and they parted neighbouring registers of successive stages in the tree.
Only the two unit gates are now copied by cluster of their registers, every other gate stands uncopied at the centre of its registers, the tree builder builds the trees behind the gates with the root cell that stays, and it bounds register clock slew at 60 ps at SS (record `runs/clock_tree_2_1.rst`, specification section Clocking).
The function at the ports, the latency, the register map and `INFO` are those of release 1.2.
Release 2.1 is run `release_2_1` at commit `3bb1c87` (record `runs/release_2_1.rst`): from a clean checkout with `build` linked to an empty folder and a bare environment, `make signoff` rebuilt the final layout of release 1.2 (the start of the frozen check), laid out release 2.1, built its views, ran `signoff run signoff/tmc_top.toml --release` and every own check in 19.1 minutes: `SIGNOFF PASS tmc_top: 31 passed; not applicable: antenna, levels, faults`, with `lock` and `frozen` (ports, pins, pin order and outline of release 1.2, 0 changes each) passing, and every own check passing, the equivalence checker's proof of the final netlist against the RTL among them. signoff/pending is empty.
CI (`.ci/run`) on clean clones passed at `3bb1c87` (20 passed, 0 failed, 10.9 minutes beside the release run) and at `1fe435a` (20 passed, 9.0 minutes). Later commits change records and documents only.

Against releases 1.2 and 2.0, measured with the same scripts on the three layouts (`make clock-study`, `make gating-study`, `flow/buffer_census.py`) and with sign-off's own figures:

| figure | release 1.2 | release 2.0 | release 2.1 target | release 2.1 | met |
|---|---|---|---|---|---|
| clock network power, workload, TT | 2.544 mW | 3.066 mW | below 2.544 mW | 2.252 mW | yes |
| power, workload, TT | 74.78 mW | 75.29 mW | below 74.78 mW | 74.51 mW | yes |
| hold buffers (buffer census, every hold step) | 4,200 | 2,061 | at most 2,100 | 1,370; `D` chains 525 (627 in 2.0), buffered ends parted at the root 145 (161) | yes |
| core_clk skew, SS, sign-off | 34.7 ps | 40.8 ps | not above 40.8 ps (25 ps bound open) | 37.3 ps (38.8 ps by the own script) | yes |
| mean core register insertion delay, SS, sign-off | 242.3 ps | 223.2 ps | not above 223.2 ps | 222.9 ps (243.7 ps by the own script, 241.7 on 2.0) | yes |
| standard cell area with 856 spares | 7,981.1 um2 | 7,962.3 um2 | below 7,962.3 um2 | 7,758.8 um2 | yes |
| setup slack, SS, functional | +49.3 ps | +56.0 ps | at least +40 ps | +52.7 ps | yes |

A part of release 2.1 changes every mask, and keeps the outline, the pins, their shapes and order, and the register map of release 1.2 (integration notes, section Release 2.1).

Release 3.2 is commit `e0325dd`, release 3.1 commit `b955a2e`, release 3.0 commit `b71c11a`, release 2.1 commit `3bb1c87`, release 2.0 commit `c923b8c` (record `runs/release_2_0.rst`), release 1.2 commit `827cb14` (record `runs/release_1_2.rst`), release 1.1 commit `1a0f74c` (record `runs/release_1_1.rst`) and release 1.0 commit `d1cc753` (record `runs/release_1_0.rst`). Each stays buildable from its commit, which holds its own flow, views and sign-off record:

    git clone <repository> tmc-2.0 && cd tmc-2.0 && git checkout c923b8c
    ln -sfn /var/cache/tmc-2.0 build && make signoff

(and the same with `b71c11a`, `3bb1c87`, `827cb14`, `1a0f74c` and `d1cc753`). In this commit `make eco-metal` rebuilds the final layout of release 1.2 (its base from `eco/rtl_1_1` and `eco/rtl_1_2` with the settings of release 1.1, `FLOW_RELEASE=1.1`, then the metal-only change), which is the start of `tmc_top`'s frozen check. `make signoff-1.2` checks that rebuilt layout against the RTL of release 1.2 (`designs/tmc_top_1_2.json`: the RTL of this commit with the release 1.2 text of the files in `eco/rtl_1_2`); release 1.2 itself was signed off at its own commit.

RTL freeze is declared at `HIDDEN` = 6, and the outline is frozen at 318.60 x 79.65 um (die area 25,376.5 um2, core area 24,520.9 um2), sized for 52% starting utilization.
The block lies 14% under the target of about 50,000 instances; no cells are added to reach a size, and `HIDDEN` stays at 6 with 17 SRAM macros.
Later RTL changes need a reason from a report, a review or a failing test; the gating change of release 2.1 has the gating study as its reason (specification, section Changes after RTL freeze).
Figures on paths through the SRAMs, power and IR drop are estimates, because the SRAMs have typical timing and power views only.

## Targets and results

The requirements' targets on `tmc_top`, release 3.2 (those of the derivative are under Status):

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack +54.4 ps at SS (+314.1 TT, +376.2 FF) | `release_3_2` |
| hold | met at every corner, 8 ps uncertainty | +2.3 ps at FF, +10.7 ps at TT, +10.7 ps at SS | `release_3_2` |
| fabric clock | 250 MHz, asynchronous | met in the same run (both clocks, both modes) | `release_3_2` |
| scan shift | 100 MHz, full scan, 16 chains | shift-mode setup slack +399.8 ps; every chain shifts in simulation | `release_3_2`, `make scan-sim` on the final netlist |
| throughput | one pair per cycle | 144 pairs per event, one event every 150 cycles | `release_3_2` (bench `workload`) |
| latency | at most 210 cycles | 199 cycles (197 at `HIDDEN` 4, 201 at 8) | `release_3_2`, `tests/run_hidden.sh` |
| resets | each clock domain's reset alone, in mid-traffic, and an access in the first cycle after each | bench runs `core_reset`, `hclk_reset`, `bridge_reset`; `make reset-edges` drops `core_rst_n` between clock edges | `release_3_2` |
| station mask | `STATION_MASK` at 0x0024, `INFO` version 2 | bench run `station_mask` and the review's `mask_review` pass on the RTL and on the final netlist | `release_3_2`, `make mask-mutants` |
| floorplan of release 1.2 | same outline, ports, pin shapes and pin order | 0 changes in each | sign-off `frozen` in `release_3_2` |
| size | about 50,000 instances, 17 SRAM macros | 43,230 placed cells (no taps or fill), 856 of them spares; 17 macros | `release_3_2` |
| outline | 4:1 rectangle, 52% starting utilization | 318.60 x 79.65 um, 54.8% routed | `make check-floorplan`, `release_3_2` |
| pin edges | stubs north, candidates south, tracks west, AHB-Lite east | the pins of release 1.2; held by the floorplan and abstract checks | `make check-floorplan`, `make check-abstract` |
| layers | nothing above M7 | no signal or supply above M7; no shape above M7 in the GDS | `release_3_2`, `make check-gds-layers` |
| Vt mix | SLVT at most 25% of instances | 4.38% | `make check-slvt` on the final layout |
| static IR drop | at most 3% per rail, 1.2 mW per SRAM | 2.33% VDD, 1.94% VSS, fed at the M7 strap ends | `release_3_2` |
| power | | 74.8 mW on the workload (68.4 mW in the SRAMs, 2.51 mW in the clock network) | `release_3_2` |
| spare cells | a metal-only fix of about 4 flops and 30 gates in any zone | 856 spares of the release 1.1 mix, every cell within 29.0 um of a spare of each type, spare flops on both clocks in the scan chains | `make check-spares` in `release_3_2` |
| verification | | line coverage 99.6%, branches 98.8%; mutants 28 of 30 and 19 of 20 | `release_3_2` |
| hand-off views | usable without the database | every port group within 3 ps of flat timing at SS, TT and FF, once each port's own reconvergence credit is taken off | `make integration-trial` in `release_3_2` |

Each run named here has its record or row in [runs/](runs/).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, the testbench in Verilator and in the four-state simulator, the derivative's top, cases and testbench (both simulators), the unit testbench of the configuration bridge and its broken copies, the core reset tests (`make reset-edges`, `make reset-edges-bad`, `make reset-reach`, `make reset-reach-bad`, `make reset-waits`), the network at `HIDDEN` 4 and 8, synthesis through placement with the proof of the placed netlist against the RTL, the floorplan, scan, reset and Vt checks (each also on an input that must fail), the early sign-off of the placed layout, `signoff run --only lock,design,bench,coverage,mutants` on `tmc_top` and `signoff run --only lock,design,bench` on `tmc_top_h8`.

Every target takes `LEVEL=tmc_top_h8` for the derivative, which builds in `build/tmc_top_h8`, its own checks in folders ending in `_h8`.

- `make place`, `make eco`, `make gds`: the flow up to a stage, in `build/tmc_top`, from the RTL of this commit. A stage reruns when the content of its inputs changes.
- `make handoff`: GDS, LEF abstract, Liberty for SS, TT and FF, netlist, SPEF and SDC, in `build/tmc_top/handoff`.
- `make views`: copies the abstract and the three timing models into `views/`, where sign-off compares them with the ones just built.
- `make signoff`: the release of both parts, which fails if either fails. For `tmc_top` it rebuilds the final layout of release 1.2 (`make eco-metal`: its base layers from `eco/rtl_1_1` and `eco/rtl_1_2` with the settings of release 1.1 in `build/tmc_top_1_1`, then its metal-only change in `build/tmc_top_eco`), lays out `tmc_top` and builds its hand-off views (`build/tmc_top`), runs the sign-off command with `signoff/tmc_top.toml` and its release bars (`SIGNOFF_FLAGS`, default `--release`) and every own check on the final layout. It then lays out the derivative, builds its views and runs `signoff/tmc_top_h8.toml` with the release bars and every own check on its final layout; `make signoff-h8` does this part alone.
- `make signoff-1.2`: sign-off (`signoff/tmc_top_eco.toml`) and the own checks of release 1.2 on its rebuilt layout, against the RTL of release 1.2 (`designs/tmc_top_1_2.json`); `make like-synth`, `make release-handoff` and `make eco-timing` serve it.
- `make clock-pin-slew`: the worst slew at the clock pins of the final layout at each corner on the flow's extracted parasitics, by kind of pin (register, clock gate, SRAM) and clock (`flow/clock_pin_slew.tcl`).
- `make clock-study`: the hold endpoints of a layout classed by where their clock paths part, and its skew and insertion delay at each corner (`flow/clock_report.tcl`, `flow/clock_study.py`); `make clock-review`: the review sessions of the clock tree (design review R4).
- `make gating-study`: each clock gate's registers, enable share on the workload and clock power against an ungated branch, and the clock network split by kind of cell (`flow/gating_power.tcl`, `flow/gating_study.py`, on a run of sign-off's power check); `make gating-review`: the unit check of the array and the output row with their unit gates and its four broken copies (design review R5).
- `make xcheck`, `make xcheck-broken`, `make xcheck-leak`: the four-state reset check with its traffic phase, on the RTL and the placed netlist, and its two copies that must fail.
- `make equiv` with `EQ_MERGE`: the equivalence checker's proof of a netlist whose clock gates have copies, merged into their gates in the netlist copy under a check of their inputs (`make equiv-merge-bad` must see it refuse a copy whose enable is not its gate's).
- `make integration-trial`, `make check-abstract`: the hand-off views as the chip takes them (see the integration notes).
- `make reset-edges`, `make reset-reach`, `make reset-waits`: the testbench that drops `core_rst_n` between clock edges (both parts, both simulators), the netlist check of where its fall reaches, and the sweep of wait states after a core reset that met a core access; the `-bad` targets run the first two on the RTL of release 3.0, which must fail.
- `make bridge-unit`, `make survivor-proofs`: the unit testbench of the configuration bridge, and the proofs that the surviving mutants change no port (outside CI, about 35 minutes).
- `make hold-paths`: the hold paths of a saved stage in one mode and corner; `python3 flow/buffer_census.py build/tmc_top --chains build/tmc_top/scan_chains_tree.tsv` counts buffers by the step that added them.
- `make drc-seeds`: sign-off's DRC alone on further draws of windows (`DRC_SEEDS`, default 1 to 6), and the count of windows covered.
- `make check-spares`, `make picture-spares`, `make unit-slack`: the spare census of the final layout, a picture of the spare groups, and the worst setup slack of each unit's registers.
- `make spare-eco-trial`: a metal-only change that keeps the function, made with two spare inverters on a copy of the final layout and judged by the spare census and sign-off's frozen, equivalence and routing checks (outside CI, about 14 minutes on release 1.1 and 8 to 9 on release 2.1 and the derivative; run on releases 1.1 and 2.1 and on the derivative with `make LEVEL=tmc_top_h8 spare-eco-trial`, not on release 2.0).
- `make LEVEL=tmc_top_h8 bench-h8-files`: the derivative's testbench and cases written again from the locked testbench and the model; `make LEVEL=tmc_top_h8 feed-points`: its supply feed for sign-off's drop check from its floorplan.
- `make HIDDEN=7 place`: another width of `tmc_top`, in its own build folder, for study.

`build` should be a link to a folder outside the checkout, for example under `/var/cache`, so that every run starts from an empty folder.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the sign-off of the block, and the team's synthesis, place-and-route, simulation and equivalence tools.
Their versions, and which of them runs each step, are in [tools/README.rst](tools/README.rst).
The open tools used are OpenROAD (pictures), KLayout with its Python module (GDS streaming, the layer check and the count of DRC windows), Verilator, SymbiYosys with Yosys and ABC (the model checking of the surviving mutants and of the bridge), Python 3 and Tcl.
The team's equivalence checker cannot take a protocol as an assumption, so the proofs that need one use the model checker.
The ASAP7 kit and its platform files are read where they are installed, and none is copied here.

## Open points

- The hclk side takes a core reset two or three hclk edges after the pin falls. A core access whose address phase or request falls in that window is taken, its request can reach a core that has already left a short reset, and the core then serves it: such a write can land although the access ends with ERROR (2,760 lookup, 3,336 weight and 399 `STATION_MASK` writes over the 610,560 cases of `make reset-waits`). A core half that refuses requests until it has seen the hclk side's copy would close this window, but needs a crossing back into the core and a port of the bridge that its locked unit testbench does not connect.
- The first core access after a core reset that met a pending one waits up to 4 cycles over the interface table (2 on release 3.0), when the core half first finishes such a request (`make reset-waits`, interface specification section AHB-Lite timing).
- `STATUS.CORE_RESET` takes the copy's caught stages into `ahb_hrdata[0]` without a synchronizer in the block, because the locked testbench reads `STATUS` right after a one-cycle reset and expects it set; one flop takes the fall, and the master's capture of the read data is its second stage.
- Core flops take the core reset's fall through their synchronous reset, so at the first edge after it some may take it and some not, and one may go metastable; all are cleared at the second edge, and `make reset-reach` shows that no SRAM pin, clock gate enable or hclk flop other than `ahb_hrdata[0]` follows them. Metastability itself is not simulated.
- A probe that made only the cut of a pending access see the hclk copy one edge late hung the bus: the bridge then sets `orphan` after its handshake has ended. One flop feeds every consumer of the copy, so the split cannot occur as built (record `runs/core_reset.rst`).
- The core_clk skew meets the bound of 25 ps at SS on both parts (22.3 and 22.9 ps by sign-off), but not at FF on `tmc_top`, where sign-off reads 26.9 ps: the balance reads the slow corner alone, and its delay buffers shrink at FF while the wires of the latest branches do not (record `runs/clock_balance.rst`). A balance that also holds the fast corner was not tried. The port registers stay within 12.8 ps of the mean arrival, against the port budget of 50 ps.
- The tree builder bounds the slew at register clock pins, and sign-off's clock-pin slew figure (45.1 ps on `tmc_top`, 40.3 ps on the derivative, at TT) counts those alone. The clock pins of the clock gates are slower: `make clock-pin-slew` on the final layouts of run `release_3_2`, on the flow's extracted parasitics, reads at worst 61.8 ps at TT and 74.8 ps at SS on `tmc_top` (station 1's select gate) and 50.5 and 63.2 ps on the derivative (station 3's residual gate), against 46.1 / 58.0 ps and 41.6 / 60.1 ps at the register pins on the same parasitics (record `runs/clock_pin_slew.rst`). The gates are within their Liberty limit (320 ps), which sign-off's electrical check holds; what the slower edge at a gate costs in its clock-to-output is inside the arrivals that sign-off times.
- Hold at FF is met by 2.3 ps on `tmc_top` and by 0.6 ps on the derivative (sign-off), on an AHB-Lite write data input into the bridge (`ahb_hwdata[26]`) and on a track input (`trk_data[31]`), whose earliest data is due at the mean clock arrival. On the derivative the flow's last hold pass keeps 1 ps on the open extractor's parasitics, and sign-off read 0.4 ps less on both of its layouts with the balanced tree; paths through the SRAMs rest on their typical views (record `runs/hold_gap.rst` on the extractors).
- The DRC deck of a sign-off run covers 52 of the 256 windows of `tmc_top` and 62 of the 306 of the derivative, and on the layouts of releases 3.1 and 3.2 only the default draw was run (and seed 1 on `tmc_top` of release 3.1); seeds 1 to 24 on the layouts of release 2.1 and 3.0 had covered 203 and 242 windows (record `runs/drc_windows.rst`).
- The unit gates of release 2.1 were chosen on the workload that the requirements make the measure of power, whose events are full. With partly filled events a single valid pair holds its unit's gate open for as many cycles as the unit has stages, so at a valid share of 0.25 the array's stage registers would load 4.08 times as often as behind stage gates, about 1.0 mW more clock power by an estimate that no layout has measured (design review R5-7, `make gating-review`). The requirements give no expected occupancy.
- Two sign-off mutants of the default draw (a valid-bit clear and a winner-state clear aimed at the other bank) still stand as survivors in sign-off's report, because its prover does not decide them. `make survivor-proofs` proves both change no port, with the model checker under stated assumptions and with a reach to the ports that rests on reading the RTL; it is not part of CI and was not run on releases 3.1 and 3.2. The third survivor, the hclk copy's first `seen` flop stuck at 1, is caught by `make reset-edges`, which sign-off does not run.
- The `--seed 11` probe of mutants was not run again on releases 3.1 and 3.2. Of its release 1.2 survivors, the bridge's capture enable alone changes nothing that any testbench sees, and no proof of it finished (`make bridge-mutant-proof` fails: the equivalence checker cannot assume the protocol, and the model checker was undecided after an hour; a k-induction engine in place of PDR, tried by hand at a depth of 48 steps on the release 1.2 RTL, passed the base case and failed the induction step from an unreachable state, so the proof needs invariants that relate the two bridges). Its proof of the reset bypass's inverter covers the core's reset synchronizer only, not the hclk copy of release 3.1.
- The bridge's protection against an old acknowledge after an hclk reset (R2-1) needs the internal hclk reset to last two hclk edges; the minimum `hresetn` pulse of four cycles gives that at the block's port, and the design review says so.
- The SRAM cells in the GDS are empty and named as their LEF; chip assembly replaces them. Paths through the SRAMs, power and drop rest on their typical views.
- The timing models of `tmc_top` hold the functional mode only, so the paths that `test_mode` opens from `core_rst_n` are not in them; the chip holds `core_rst_n` high in shift mode. The derivative also has models of the shift mode, because its functional models misstated a scan input in shift mode by 6.3 ps (record `runs/derivative_h8.rst`); `tmc_top`'s trial passes with its functional models.
- Sign-off's RTL-to-netlist check notes that 642 of its 37,056 compare points (802 of 40,532 on the derivative) rest on 20,000 random cycles rather than a proof, and it compares with `scan_en` at 0 only, as the project's own proofs do; scan shift is checked only by the scan shift simulation of every chain (`make scan-sim`).
- The project's equivalence proof of the final netlist merges the 81 copies of the two unit gates (158 on the derivative) into their gates after a structural check of their inputs, because the equivalence checker found no relation with the copies in place (`tools/README.rst`, section Clock gate copies); sign-off's own check proves the netlist with the copies against the synthesized one.
- The derivative's mean core register insertion delay is 241.4 ps at SS by sign-off, 20.0 ps more than that of `tmc_top`; no target was set on it and its cause was not studied. The chip balances each part at its own mean (integration notes, section Derivative tmc_top_h8).
- The derivative's limits leave its outline open until its die area is recorded; its own sign-off configuration holds the die area of 28,203.8 um2 as a goal meanwhile (design review R7-4).
- The derivative's `ties` case needed a rule that adds events on weight rows that score near zero, and its `random` case events that show every stuck residual bit (`--cover-residuals`); the mutant survivor at 8 that also survives at 6 (the valid-bit clear of the stub ingest) is proved only on `tmc_top`.
