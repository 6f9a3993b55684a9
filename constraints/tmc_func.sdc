# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are characterized at one corner only, so their delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_32x46 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_32x46 */fakeram7_256x32 */fakeram7_128x64}]

# MODE
# Functional mode holds the scan enable low, which also opens every clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode releases the resets through their synchronizers, not straight from the pin.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE CLOCK INTERFACES
set core_outside [at_mean_arrival core_clk]

# Stubs, north edge
set stub_ports [get_ports {stub*_valid stub*_sof stub*_data[*]}]
set_input_delay {*}$core_outside -max 350 $stub_ports
set_input_delay {*}$core_outside -min 0 $stub_ports

# Tracks, west edge
set track_ports [get_ports {trk_valid trk_sof trk_data[*]}]
set_input_delay {*}$core_outside -max 500 $track_ports
set_input_delay {*}$core_outside -min 0 $track_ports

# Candidates, south edge
set candidate_ports [get_ports {cand_valid cand_sof cand_data[*]}]
set_output_delay {*}$core_outside -max 400 $candidate_ports
set_output_delay {*}$core_outside -min 0 $candidate_ports

# FABRIC CLOCK INTERFACES
set fabric_outside [at_mean_arrival hclk]

# AHB-Lite, east edge. The fabric releases hresetn on an hclk edge, so it is timed with the bus inputs.
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_hwrite ahb_hsize[*] ahb_htrans[*] ahb_hready ahb_hwdata[*]}]
set_input_delay {*}$fabric_outside -max 1800 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_outside -max 1800 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# SCAN PORTS
# Chain 15 holds the hclk flops, and chains 0 to 14 the core_clk flops. The tester reads the chains only
# in shift mode, so here a tenth of the period outside the block only keeps the ports constrained.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay {*}$core_outside -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

set_input_delay {*}$fabric_outside -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max 400 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[15]}]

# CROSSINGS
# The request, run and acknowledge pass through two-flop synchronizers, and the words they qualify are held
# until the far side has answered. One core period bounds the skew among those bits.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# core_rst_n is asynchronous. It clears the stages of the reset synchronizers in both domains. Through the
# core synchronizer's output it reaches the synchronous reset of every core flop, which all take it by the
# second core edge after the fall, and the flops that block the SRAM enables. In the hclk domain the stages'
# output reaches the copy's own synchronizer and, through the STATUS read, ahb_hrdata[0] alone.
# The bound keeps its assertion within one core period of every synchronizer.
set_max_delay 1000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
