Integration trial of the hand-off views
=======================================

Run ``integration_trial`` checks the abstract and the three timing models as the chip will take them.
The figures below come from the layout of run ``signoff_scan_order`` (ECO stage, 44,264 cells, scan chains ordered by clock leaf), with its hand-off views.
The trial was first built on the views of run ``signoff_final``, and the derate study and the placement try below were made there.
``make integration-trial`` prints every table of this record again in the same form.

::

   make check-abstract check-abstract-bad integration-trial integration-trial-bad

``integration-trial`` took about 35 s (4 threads) for the abstract check and all three corners, and ``integration-trial-bad`` about 9 s.

Abstract
--------

``flow/check_abstract.py`` holds the LEF to the port list of the netlist, the pin edges and pin layers of the flow's settings, the routing tracks of the trimmed platform, the frozen die and the feed points of sign-off's drop analysis.
It passed:

::

   abstract: signal pins 136 north (M5), 52 south (M5), 126 east (M4), 48 west (M4)
   abstract: VDD 176 pins, 88 north and 88 south, 176 feed points in signoff/tmc_top.toml
   abstract: VSS 176 pins, 88 north and 88 south, 176 feed points in signoff/tmc_top.toml
   abstract: obstructions on M1, M2, M3, M4, M5, M6, M7
   abstract: pass 362 signal pins on their edges, 352 supply pins, nothing above M7

The abstract writer also blocked the threshold-voltage implant layers (LVTN, LVTP, SLVTN, SLVTP), which no router reads; ``make handoff`` now keeps the obstructions of M1 to M7 alone, and the check fails on an obstruction on any other layer.
A damaged copy (``tests/cases/abstract_bad``) with ``stub0_data[0]`` moved to the east edge on M4, one ``VDD`` pin dropped and an obstruction on M8 failed with the five expected findings, among them ``abstract: FAIL stub0_data[0] on the east edge, expected north`` and ``abstract: FAIL VDD has 175 pins, sign-off feeds 176 points``.

Top from the views
------------------

``flow/integration_trial.tcl`` reads the trimmed technology LEF, the kit's cell LEFs and the abstract, the kit's cell Liberty of one corner and the block's model of that corner, and links ``tests/integration/chip_slice.v``, which holds the block as ``u_tmc`` with every port brought out.
It places the block fixed in a die 4.32 um larger on every side, makes the flow's tracks, finds the access points of every block pin, connects the supply pins and times the ports.
The six sessions printed no warning at all, and every block pin had access points (1,212 for 362 pins, ``#stdCellPinNoAp = 0``).

A first try placed the block at 5.4 um from the die corner, which puts its east and west M4 pins half a track off:

::

   [ERROR DRT-0073] No access point for u_tmc/ahb_haddr[0] (tmc_top). 174 pins have none

The block's pins lie on the tracks of its own origin, so the chip must place it where rows, sites and the M4 and M5 tracks fall in step, on a multiple of 0.432 um in x and 2.16 um in y.

The top's constraints are written by ``flow/integration_sdc.py`` from the limits of the sign-off configuration: periods, uncertainties, the ``BUFx2_ASAP7_75t_L`` driver and the 10 fF load of every port, and the input and output budgets of each interface and mode.
The chip clocks its own flops at the block's mean register arrival, so each budget is moved by that arrival at the corner, the late mean for setup and the early mean for hold.
The top propagates its clocks and derates cells and nets by 5%, early and late.

Comparison with flat timing
---------------------------

``flow/integration_flat.tcl`` times the same ports flat on the routed netlist with its SPEF, the kit's and the SRAMs' Liberty of the corner and the committed constraints of the mode, as sign-off reads them.
``flow/compare_ports.py`` compares the worst port of each group and fails where a port is timed in one view and not in the other, or where a group differs by more than 3 ps.

The flat figure of an output group takes a clock reconvergence credit between the launching register and the reference register of the budget (4 to 8 ps on the layout of ``signoff_final``, 4 to 21 ps on this one, where the worst AHB-Lite output register shares more of its clock path with the reference register).
At the top the reference lies outside the block, so the model cannot take it, and the comparison allows the model to fall short of flat timing by exactly that credit.
The credit differs from port to port with the register behind it, so the flat figure of a group is taken from the port whose slack less its own credit is least (since release 1.2; before, every port of a group was charged the credit of the group's worst flat port, which at SS on the release 1.2 layout compared ``ahb_hresp`` in the model, whose own flat credit is 16.0 ps, with the 7.8 ps of ``ahb_hrdata[1]`` and failed by 0.2 ps beyond the tolerance).
Inputs take no such credit.
What remains is at most 1.8 ps on the layout of ``signoff_final`` and at most 2.3 ps on this one (AHB-Lite outputs, setup at SS), from the budgets' single reference register against the means of all registers and from the driver, which at the top sees the model's lumped pin load.

Slack in ps, model at the top against the routed block, difference model minus flat:

Slow corner (SS), run ``integration_trial``

=====  ==========  ===========  ==========  ==========  ==========  =========  ==========  ===========
mode   group       setup model  setup flat  difference  hold model  hold flat  difference  flat credit
=====  ==========  ===========  ==========  ==========  ==========  =========  ==========  ===========
func   stubs       369.4        369.2       +0.1        58.9        59.7       -0.9
func   tracks      213.0        212.9       +0.1        70.8        71.6       -0.8
func   candidates  382.6        391.9       -9.3        58.9        67.1       -8.2        8.1 / 8.1
func   ahb_in      1443.2       1443.7      -0.5        32.0        33.9       -1.9
func   ahb_out     1835.5       1859.0      -23.6       110.2       122.4      -12.2       21.3 / 12.0
func   scan_in     423.1        423.1       +0.1        25.7        26.6       -0.9
func   scan_out    359.5        369.1       -9.6        66.6        74.8       -8.2        8.1 / 8.1
shift  stubs       9369.4       9369.2      +0.1        58.9        59.7       -0.9
shift  tracks      9213.0       9212.9      +0.1        70.8        71.6       -0.8
shift  candidates  9382.6       9391.9      -9.3        58.9        67.1       -8.2        8.1 / 8.1
shift  ahb_in      7443.2       7443.7      -0.5        32.0        33.9       -1.9
shift  ahb_out     7835.5       7859.1      -23.6       110.2       122.4      -12.2       21.3 / 12.0
shift  scan_in     5523.1       5523.1      +0.1        25.7        26.6       -0.9
shift  scan_out    5459.5       5469.1      -9.6        66.6        74.8       -8.2        8.1 / 8.1
=====  ==========  ===========  ==========  ==========  ==========  =========  ==========  ===========

Typical corner (TT), run ``integration_trial``

=====  ==========  ===========  ==========  ==========  ==========  =========  ==========  ===========
mode   group       setup model  setup flat  difference  hold model  hold flat  difference  flat credit
=====  ==========  ===========  ==========  ==========  ==========  =========  ==========  ===========
func   stubs       450.9        450.1       +0.8        35.1        35.5       -0.4
func   tracks      297.9        297.2       +0.7        43.5        44.0       -0.4
func   candidates  440.5        452.1       -11.6       38.6        48.8       -10.2       10.9 / 10.9
func   ahb_in      1637.5       1636.6      +1.0        20.7        21.2       -0.4
func   ahb_out     1910.5       1917.2      -6.7        75.5        80.3       -4.7        5.9 / 5.9
func   scan_in     562.0        561.3       +0.7        19.3        19.7       -0.4
func   scan_out    513.0        519.4       -6.4        43.0        53.1       -10.2       5.5 / 10.9
shift  stubs       9450.9       9450.1      +0.8        35.1        35.5       -0.4
shift  tracks      9297.9       9297.2      +0.7        43.5        44.0       -0.4
shift  candidates  9440.5       9452.1      -11.6       38.6        48.8       -10.2       10.9 / 10.9
shift  ahb_in      7637.6       7636.6      +1.0        20.7        21.2       -0.4
shift  ahb_out     7910.4       7917.1      -6.7        75.5        80.3       -4.7        5.9 / 5.9
shift  scan_in     5662.0       5661.3      +0.7        19.3        19.7       -0.4
shift  scan_out    5613.0       5619.4      -6.4        43.0        53.1       -10.2       5.5 / 10.9
=====  ==========  ===========  ==========  ==========  ==========  =========  ==========  ===========

Fast corner (FF), run ``integration_trial``

=====  ==========  ===========  ==========  ==========  ==========  =========  ==========  ===========
mode   group       setup model  setup flat  difference  hold model  hold flat  difference  flat credit
=====  ==========  ===========  ==========  ==========  ==========  =========  ==========  ===========
func   stubs       493.1        492.5       +0.6        23.1        23.7       -0.6
func   tracks      341.9        341.3       +0.6        28.6        29.2       -0.6
func   candidates  472.9        482.4       -9.4        25.9        33.9       -8.0        8.6 / 8.6
func   ahb_in      1744.5       1743.5      +1.0        11.5        12.2       -0.7
func   ahb_out     1953.7       1958.9      -5.2        54.3        57.5       -3.2        4.4 / 4.4
func   scan_in     645.0        644.5       +0.6        11.9        12.6       -0.6
func   scan_out    602.5        607.5       -5.1        28.4        36.5       -8.0        4.1 / 8.6
shift  stubs       9493.1       9492.5      +0.6        23.1        23.7       -0.6
shift  tracks      9341.9       9341.3      +0.6        28.6        29.2       -0.6
shift  candidates  9473.0       9482.4      -9.4        25.9        33.9       -8.0        8.6 / 8.6
shift  ahb_in      7744.5       7743.5      +1.0        11.5        12.2       -0.7
shift  ahb_out     7953.7       7958.9      -5.2        54.3        57.5       -3.2        4.4 / 4.4
shift  scan_in     5745.0       5744.4      +0.6        11.9        12.6       -0.6
shift  scan_out    5702.4       5707.5      -5.1        28.4        36.5       -8.0        4.1 / 8.6
=====  ==========  ===========  ==========  ==========  ==========  =========  ==========  ===========

The shift mode keeps the functional budgets on the functional ports against a 10 ns clock, which explains its large figures there.

Derates of the models
---------------------

The first comparison was made without derates at the top.
The inputs agreed, but every output group of the slow corner came out better in the model than flat, by about 5% of its clock-to-output delay:

==========================  ====================  ====================
slow corner, func           without top derates   with 5% at the top
==========================  ====================  ====================
candidates setup / hold     +12.7 / +9.2 ps       -9.4 / -8.2 ps
AHB-Lite out setup / hold   +8.3 / +7.9 ps        -8.8 / -6.7 ps
``scan_out[0]`` setup       +33.6 ps              -9.8 ps (group)
stubs setup / hold          +0.9 / -0.0 ps        +0.0 / -1.0 ps
==========================  ====================  ====================

The models' clock-to-output arcs are nominal delays, while their setup and hold arcs already hold the block's own 5% derates on the data and clock paths inside.
A chip that derates every cell, the block's instance included, and sets no derate on timing checks therefore times the block as flat timing does.
We leave the models as they are and state the rule in the integration notes, since a model with derated delay arcs would be derated twice by such a chip.

A try with ideal clocks at the top moved the clock edge by the model's clock tree path, 199 ps at the capture side and 244 ps at the launch side at SS, so the top must propagate its clocks even before its own tree exists.

Clock arrival
-------------

The flat sessions of mode func also write the clock arrival at every register and SRAM clock pin, midway between early and late, counted from the clock source with the driver of the specification at the pin.
The integration notes give the table.
The mean register arrival of ``core_clk`` is 243.4 ps at SS, against 243.3 ps in sign-off's own report of run ``signoff_scan_order``, which extracts the layout afresh.

Damaged model
-------------

``make integration-trial-bad`` takes the setup arc of ``stub0_data[19]``, the worst stub input, out of a copy of the slow model and runs the slow corner with it.
The worst stub port then moved by only 0.2 ps, to the next port, which the tolerance would pass, but the port check caught the missing arc:

::

   ports: FAIL slow func stubs setup: 1 ports timed flat but not in the model (stub0_data[19])
   ports: FAIL slow shift stubs setup: 1 ports timed flat but not in the model (stub0_data[19])

Views of release 1.1
--------------------

The trial was run again on the views of run ``spares_release``, whose layout holds the 856 spare cells (``make integration-trial INTEGRATION_RUN_NAME=spares_release``, 41 s).
The abstract is unchanged, and the abstract check passed as before.
Every group passed at every corner, within 1.6 ps of flat timing once the output groups' credit of 4.0 to 12.5 ps is taken off, and the six sessions printed no warning on the block.
The mean register arrival of ``core_clk`` at SS is 243.4 ps, against 242.3 ps in sign-off's report of the same layout.

Slow corner (SS), run ``spares_release``

=====  ==========  ===========  ==========  ==========  ==========  =========  ==========  ===========
mode   group       setup model  setup flat  difference  hold model  hold flat  difference  flat credit
=====  ==========  ===========  ==========  ==========  ==========  =========  ==========  ===========
func   stubs       373.4        373.3       +0.1        61.2        62.2       -1.0
func   tracks      227.8        227.7       +0.0        50.9        51.9       -1.0
func   candidates  391.0        400.2       -9.2        56.1        64.2       -8.1        8.0 / 8.0
func   ahb_in      1445.3       1444.0      +1.3        25.8        25.1       +0.8
func   ahb_out     1834.1       1841.5      -7.4        123.7       130.1      -6.4        7.8 / 7.8
func   scan_in     482.4        482.4       +0.0        38.6        39.7       -1.0
func   scan_out    396.8        406.4       -9.6        85.3        93.3       -7.9        8.0 / 8.0
shift  stubs       9373.4       9373.3      +0.1        61.2        62.2       -1.0
shift  tracks      9227.8       9227.7      +0.0        50.9        51.9       -1.0
shift  candidates  9391.0       9400.2      -9.2        56.1        64.2       -8.1        8.0 / 8.0
shift  ahb_in      7445.3       7444.0      +1.3        25.8        25.1       +0.8
shift  ahb_out     7834.1       7841.5      -7.4        123.7       130.1      -6.4        7.8 / 7.8
shift  scan_in     5582.4       5582.4      +0.0        38.6        39.7       -1.0
shift  scan_out    5496.8       5506.4      -9.6        85.3        93.3       -7.9        8.0 / 8.0
=====  ==========  ===========  ==========  ==========  ==========  =========  ==========  ===========

Typical corner (TT), run ``spares_release``

=====  ==========  ===========  ==========  ==========  ==========  =========  ==========  ===========
mode   group       setup model  setup flat  difference  hold model  hold flat  difference  flat credit
=====  ==========  ===========  ==========  ==========  ==========  =========  ==========  ===========
func   stubs       454.5        453.0       +1.5        34.0        33.9       +0.1
func   tracks      307.7        306.2       +1.5        30.1        30.0       +0.1
func   candidates  444.9        457.6       -12.7       37.4        48.5       -11.1       12.5 / 12.5
func   ahb_in      1640.2       1639.1      +1.0        13.6        13.5       +0.0
func   ahb_out     1913.4       1919.1      -5.7        82.9        87.3       -4.4        5.5 / 5.5
func   scan_in     598.6        597.2       +1.5        23.6        23.5       +0.1
func   scan_out    542.0        547.7       -5.7        56.8        67.8       -11.1       5.4 / 12.5
shift  stubs       9454.5       9453.0      +1.5        34.0        33.9       +0.1
shift  tracks      9307.7       9306.2      +1.5        30.1        30.0       +0.1
shift  candidates  9444.9       9457.6      -12.7       37.4        48.5       -11.1       12.5 / 12.5
shift  ahb_in      7640.2       7639.1      +1.0        13.6        13.5       +0.0
shift  ahb_out     7913.4       7919.1      -5.7        82.9        87.3       -4.4        5.5 / 5.5
shift  scan_in     5698.6       5697.2      +1.5        23.6        23.5       +0.1
shift  scan_out    5642.0       5647.7      -5.7        56.8        67.8       -11.1       5.4 / 12.5
=====  ==========  ===========  ==========  ==========  ==========  =========  ==========  ===========

Fast corner (FF), run ``spares_release``

=====  ==========  ===========  ==========  ==========  ==========  =========  ==========  ===========
mode   group       setup model  setup flat  difference  hold model  hold flat  difference  flat credit
=====  ==========  ===========  ==========  ==========  ==========  =========  ==========  ===========
func   stubs       495.5        494.3       +1.2        19.6        19.8       -0.2
func   tracks      348.8        347.6       +1.2        19.0        19.2       -0.2
func   candidates  476.2        486.7       -10.5       25.3        34.4       -9.0        10.1 / 10.1
func   ahb_in      1747.5       1747.3      +0.2        6.7         7.6        -0.9
func   ahb_out     1959.1       1964.3      -5.2        57.5        61.3       -3.8        4.1 / 4.1
func   scan_in     668.6        667.5       +1.1        15.5        15.7       -0.2
func   scan_out    627.7        632.3       -4.6        39.3        48.3       -9.0        4.0 / 10.1
shift  stubs       9495.5       9494.3      +1.2        19.6        19.8       -0.2
shift  tracks      9348.8       9347.6      +1.2        19.0        19.2       -0.2
shift  candidates  9476.2       9486.7      -10.5       25.3        34.4       -9.0        10.1 / 10.1
shift  ahb_in      7747.5       7747.3      +0.2        6.7         7.6        -0.9
shift  ahb_out     7959.1       7964.3      -5.2        57.5        61.3       -3.8        4.1 / 4.1
shift  scan_in     5768.6       5767.5      +1.1        15.5        15.7       -0.2
shift  scan_out    5727.7       5732.3      -4.6        39.3        48.3       -9.0        4.0 / 10.1
=====  ==========  ===========  ==========  ==========  ==========  =========  ==========  ===========

Not checked
-----------

- ``core_rst_n`` is left out of the comparison. Its only arcs in the model are the recovery checks at the clears of the two reset synchronizers, 897.0 ps at SS at the top against 896.4 ps flat. The constraints' 1 ns bound also reaches the reset bypass in func mode (853.0 ps flat), and in shift mode, where ``test_mode`` opens the bypass, every core flop and SRAM (490.3 ps flat). The models are written in func mode alone, so they hold none of the bypass paths. In shift mode ``core_rst_n`` is held high, which the chip's constraints should state with case analysis.
- ``scan_en`` and ``test_mode`` have no arcs in the models, because both modes hold them constant.
- Only the R0 orientation of the block was placed.
- The trial reads no parasitics at the top. The chip's wires to the pins come on top of the budgets.
- The warning filter of the trial has not been seen to fail on a warning, only the access search on the off-grid placement above.
- The hand-off SDC files were not used for the comparison. Their reference registers, chosen at the slow corner, were measured within 1.0 ps of the mean register arrival at every corner.
