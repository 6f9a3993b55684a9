Clock study of release 1.2
==========================

Release 1.2 carries 4,200 hold buffers in 45,966 placed cells, 3,269 of them on 2,104 chains that end at ``D`` pins.
Its base was rebuilt from the files of its commit, abcf350 (``make release-handoff``, base layout byte-identical to release 1.1; commit c923b8c rebuilds the same base with ``FLOW_RELEASE=1.1``), and ``make clock-study`` ran on it::

  make BUILD=build/tmc_top_1_1 PIN_TABLE= CLOCK_FINAL=build/tmc_top_1_1/6_1_eco CLOCK_STUDY=build/clock_study_1_2 CLOCK_LABEL=release_1_2 clock-study

The study reads the tree before any repair (stage ``4_1_tree``, placement estimate) in both modes at FF, TT and SS, and the final layout on its extracted wires.
``flow/clock_study.py`` traces the launch and capture clock pins of each hold endpoint to the port and classes it by the last cell that both paths share: the port (an input port, or no common cell), the root buffer, a trunk level counted from the root, a clock gate, or the leaf buffer that drives both.
The metal-only change of release 1.2 touched no clock net and added no hold buffer, so the tree and the hold chains are those of its base.

Hold before any repair
----------------------

Endpoints with negative hold slack on the tree stage's estimate (8 ps uncertainty, 5% derates), func mode.
Shift mode gives the same classes within one endpoint.

======  =========  ======  ==========  ===========  ===========  ========================================
corner  endpoints  port    root        trunk 1      trunk 4      clock path after the parting point
======  =========  ======  ==========  ===========  ===========  ========================================
SS      226        219     0           7            0            trunk 1: 157 ps
TT      343        219     14          110          0            root 167 ps, trunk 1 118 ps (medians)
FF      618        219     176         222          1            root 138 ps, trunk 1 100 ps (medians)
======  =========  ======  ==========  ===========  ===========  ========================================

The 219 port endpoints are input ports (183 of them stub and track data into their input registers, 32 AHB inputs into the bridge's request gate), whose earliest data is due at the mean clock arrival.
At FF 101 ``D`` pins parted at the root, 100 of them between two stage gates of the multiply-accumulate array.
The estimate finds far fewer ends short than the repairs then buffered, because both repairs ran on estimates with margins (10 ps on the tree, 5 ps on global routes) and padded ends that met hold once extracted.

Hold endpoints that the repairs buffered
----------------------------------------

The hold chain ends of the final netlist (``flow/buffer_census.py --hold-ends``, 2,603 ends), each timed at FF on the extracted wires of the final layout for its worst hold path:

==========  =========  ============  ==============================  ===================================
parted at   endpoints  hold buffers  clock path after the parting    endpoints at D, SI, SRAM
==========  =========  ============  ==============================  ===================================
root        1,417      2,122         129 ps median (58 to 143)       1,305, 107, 5
trunk 1     608        619           90 ps median (82 to 98)         492, 116, 0
trunk 2     123        123           65 ps                           81, 42, 0
trunk 3     54         54            46 ps                           5, 49, 0
trunk 4     3          3             27 ps                           0, 1, 2
gate        1          1             27 ps                           0, 1, 0
port        228        724           (input ports)                   221, 7, 0
==========  =========  ============  ==============================  ===================================

A further 276 hold buffers stand on chains to logic inputs, which have no hold path of their own.
The launch and capture gates of the most frequent pairs::

  982  u_mlp_array.g_stage_gate[].u_gate.u_icg -> u_mlp_array.g_stage_gate[].u_gate.u_icg (root)
  320  u_mlp_array.g_stage_gate[].u_gate.u_icg -> u_mlp_array.g_stage_gate[].u_gate.u_icg (trunk 1)
  190  none -> none (port)
  145  g_station[].u_stub_ingest.g_bank[].g_slot[].u_gate.u_icg -> g_station[].u_station.u_residual_gate.u_icg (root)
   80  u_output_layer.g_stage_gate[].u_gate.u_icg -> u_output_layer.g_stage_gate[].u_gate.u_icg (root)

On a trial layout of the same flow (run ``c32`` in the record ``clock_tree_2_0``) the two registers of a buffered path lay 3 to 4 um apart (median) whatever the class, so the parting point, not the distance, sets the pessimism.
Each of the array's 14 stage gates clocks a diagonal of the array, up to 433 registers over 144 um, and the builder hangs a gate with so wide a tree near the root (its log: core_clk reaches a clock gate 143.6 ps before its last register).
Two neighbouring registers of successive stages then share only the root buffer, and the 5% derates act apart on about 130 ps of clock path at FF, some 13 ps, which with the 8 ps of uncertainty outweighs a short data path.

Skew, insertion delay and clock power
-------------------------------------

Own script on the extracted wires of the final layout (late arrivals, derates included, the 11,928 core_clk registers; SRAM clock pins apart), and sign-off's figures (run ``signoff_base12``: ``signoff run signoff/tmc_top_eco.toml --only power,clocks`` at commit abcf350's layout):

==================================  ==========  ==========  ==========
figure                              SS          TT          FF
==================================  ==========  ==========  ==========
core_clk skew, own script           33.9 ps     26.1 ps     24.3 ps
mean register insertion, own        264.2 ps    197.8 ps    160.5 ps
mean register arrival, sign-off     242.3 ps    182.3 ps    148.5 ps
core_clk skew, sign-off             34.7 ps     (one figure, all corners)
clock network power, workload, TT   2.544 mW
==================================  ==========  ==========  ==========

The own script takes late arrivals with the 5% derate, so its means lie about 5% over sign-off's; both are quoted wherever release 2.0 is compared.
