# Gorinchem-FLC scan shift mode

set_units -time ps -capacitance fF

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Put scan_clk on both trees and every flop in shift.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is held high for the whole of shift mode.
set_case_analysis 1 [get_ports scan_en]

# Propagate the clock once the tree is built. Sign-off always reads it so.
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
set scan_clk_mean [at_mean_arrival scan_clk]

# scan_clk: chain ports
set_input_delay {*}$scan_clk_mean -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clk_mean -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clk_mean -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clk_mean -min 0 [get_ports {scan_out[*]}]

# scan_clk: functional pins
# The tester drives and strobes the functional pins on scan_clk as well, with
# the same budgets as the chain ports.
set functional_inputs [get_ports {dn_* up_* trace_ready hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set functional_outputs [get_ports {trace_data[*] trace_tag[*] trace_valid trig_out[*] hrdata[*] hreadyout hresp}]
set_input_delay {*}$scan_clk_mean -max 4000 $functional_inputs
set_input_delay {*}$scan_clk_mean -min 0 $functional_inputs
set_output_delay {*}$scan_clk_mean -max 4000 $functional_outputs
set_output_delay {*}$scan_clk_mean -min 0 $functional_outputs

# Registers of each tree
# The SDFH data arcs are timed whatever the scan enable, so the mailbox's
# crossings are timed here between the two trees, which share scan_clk but
# not their insertion delay. The hclk tree's registers are found by name and
# every other register is on the core tree. Synthesis drops the names of some
# core registers that sample the mailbox (u_regs.error_stage_q among them),
# so the core side is not listed by name.
set hclk_registers {^(ahb_rst|u_ahb_reset_sync\.|u_ahb_slave\.|u_core_reset_state_sync\.|u_mailbox\.(request_q|addr_q|write_q|wdata_q|u_ack_sync\.))}
set hclk_clock_pins {}
set core_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {[regexp $hclk_registers [get_full_name $pin]]} {
        lappend hclk_clock_pins $pin
    } else {
        lappend core_clock_pins $pin
    }
}
set hclk_data_pins {}
set core_data_pins {}
foreach pin [all_registers -data_pins] {
    if {[regexp $hclk_registers [get_full_name $pin]]} {
        lappend hclk_data_pins $pin
    } else {
        lappend core_data_pins $pin
    }
}

# Crossings, hclk tree to core tree
# The request passes a synchronizer, and the address, data and write flag are
# held until the synchronized request samples them. These paths keep the
# functional bound, and their hold is cut.
set_max_delay 1000 -ignore_clock_latency -from $hclk_clock_pins -to $core_data_pins
set_false_path -hold -from $hclk_clock_pins -to $core_data_pins

# Crossings, core tree to hclk tree
# The acknowledge and the core reset state reach the hclk side through
# synchronizers, and the response is held while the acknowledge is high, so
# these paths are bounded alike and their hold is cut.
set_max_delay 1000 -ignore_clock_latency -from $core_clock_pins -to $hclk_data_pins
set_false_path -hold -from $core_clock_pins -to $hclk_data_pins

# Resets
# Both resets assert asynchronously into their three-stage reset
# synchronizers, which time the release, so the ports are bounded without a
# hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]
