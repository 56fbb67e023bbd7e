# Gorinchem-FLC functional mode

set_units -time ps -capacitance fF

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Select the functional clocks at both clock muxes. scan_en stays free, so
# that the chain links are timed and hold-repaired at the functional clocks.
set_case_analysis 0 [get_ports scan_mode]

# Propagate the clocks once the tree is built. Sign-off always reads it so.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram Liberty views are typical only, so the macros get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl
set core_clk_mean [at_mean_arrival core_clk]
set hclk_mean [at_mean_arrival hclk]

# core_clk: flit inputs
set_input_delay {*}$core_clk_mean -max 400 [get_ports {dn_* up_*}]
set_input_delay {*}$core_clk_mean -min 0 [get_ports {dn_* up_*}]

# core_clk: trace port
set_input_delay {*}$core_clk_mean -max 500 [get_ports trace_ready]
set_input_delay {*}$core_clk_mean -min 0 [get_ports trace_ready]
set_output_delay {*}$core_clk_mean -max 500 [get_ports {trace_data[*] trace_tag[*] trace_valid}]
set_output_delay {*}$core_clk_mean -min 0 [get_ports {trace_data[*] trace_tag[*] trace_valid}]

# core_clk: trigger pins
set_output_delay {*}$core_clk_mean -max 550 [get_ports {trig_out[*]}]
set_output_delay {*}$core_clk_mean -min 0 [get_ports {trig_out[*]}]

# core_clk: test pins
# The test pins stay still in functional mode. They are timed as core_clk
# pins all the same, so that scan_en gets a buffer tree that reaches its
# 12,600 scan enables within the cycle, and because OpenSTA leaves the clock
# gates' test pins and the chain heads unconstrained under a bare path delay.
# Chains 0 to 14 hold the core_clk registers.
set core_chain_inputs [get_ports {scan_in[0:14]}]
set core_chain_outputs [get_ports {scan_out[0:14]}]
set_input_delay {*}$core_clk_mean -max 200 [get_ports scan_en]
set_input_delay {*}$core_clk_mean -min 0 [get_ports scan_en]
set_input_delay {*}$core_clk_mean -max 500 $core_chain_inputs
set_input_delay {*}$core_clk_mean -min 0 $core_chain_inputs
set_output_delay {*}$core_clk_mean -max 500 $core_chain_outputs
set_output_delay {*}$core_clk_mean -min 0 $core_chain_outputs

# hclk: AHB-Lite
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$hclk_mean -max 1100 $ahb_inputs
set_input_delay {*}$hclk_mean -min 0 $ahb_inputs
set_output_delay {*}$hclk_mean -max 1100 $ahb_outputs
set_output_delay {*}$hclk_mean -min 0 $ahb_outputs

# hclk: test pins of chain 15, which holds the hclk registers
set_input_delay {*}$hclk_mean -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_mean -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_mean -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_mean -min 0 [get_ports {scan_out[15]}]

# Crossings
# The mailbox request and acknowledge and the core reset state pass two-stage
# synchronizers, and the address, data and flags are held until a
# synchronized handshake samples them. Each path is bounded to one core_clk
# period with its hold check cut, because the clocks are asynchronous.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# scan_en is no crossing, though it is timed on core_clk and reaches the scan
# enables of chain 15. Bound it to the hclk registers with their clock
# latency counted, because its input delay already counts the mean core_clk
# latency, and the bound above, which ignores latency, would take 350 ps off
# its budget.
set_max_delay 1000 -from [get_ports scan_en] -to [get_clocks hclk]

# Resets
# Both resets assert asynchronously into their three-stage reset
# synchronizers, which time the release, so the ports are bounded without a
# hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]
