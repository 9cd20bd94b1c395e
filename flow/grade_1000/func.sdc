if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are bypassed only in test mode.
set_case_analysis 0 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file has only a typical view, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_bus [at_mean_arrival pclk]

# request and outcome report, north
set fetch_inputs [get_ports {fetch_req_valid fetch_req_pc[*] fetch_stall fetch_hist_valid fetch_hist_taken
    fetch_hist_target[*] fetch_hist_call fetch_hist_return fetch_hist_ckpt fetch_hist_tag[*]}]
set fetch_outputs [get_ports {fetch_req_ready fetch_hist_ready}]
set_input_delay {*}$core -max 451 $fetch_inputs
set_input_delay {*}$core -min 0 $fetch_inputs
set_output_delay {*}$core -max 502 $fetch_outputs
set_output_delay {*}$core -min 0 $fetch_outputs

# prediction, north
set_output_delay {*}$core -max 502 [get_ports pred_*]
set_output_delay {*}$core -min 0 [get_ports pred_*]

# resolve, south
set resolve_inputs [get_ports {res_valid res_pc[*] res_target[*] res_mispredict res_kill res_train res_tag[*]}]
set_input_delay {*}$core -max 545 $resolve_inputs
set_input_delay {*}$core -min 0 $resolve_inputs
set_output_delay {*}$core -max 545 [get_ports res_ready]
set_output_delay {*}$core -min 0 [get_ports res_ready]

# register bus, west
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$register_bus -max 4000 $apb_inputs
set_input_delay {*}$register_bus -min 0 $apb_inputs
set_output_delay {*}$register_bus -max 4000 $apb_outputs
set_output_delay {*}$register_bus -min 0 $apb_outputs

# scan, east
# The scan ports carry nothing in functional mode. Half the core cycle on each
# side keeps the wires to the chain ends timed.
set_input_delay {*}$core -max 500 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 500 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]

# raw resets
set core_reset_pins [get_pins u_core_reset.sync_*/RESETN]
set apb_reset_pins [get_pins u_apb_reset.sync_*/RESETN]
# rst_n is asynchronous to clk and reaches only the asynchronous clear of the
# core reset synchronizer, so only its wire is bounded, to one core cycle.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n] -to $core_reset_pins
# The same reset has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n] -to $core_reset_pins
# apb_presetn is asynchronous to pclk and is bounded like rst_n.
set_max_delay -ignore_clock_latency 1000 -from [get_ports apb_presetn] -to $apb_reset_pins
# The same reset has no hold relation to pclk.
set_false_path -hold -from [get_ports apb_presetn] -to $apb_reset_pins

# crossings from pclk to clk
set core_first_stages [get_pins u_apb.u_request_sync.sync_first*/D]
set held_word [get_pins u_apb.apb_word*/CLK]
# The handshake request enters a two-flop synchronizer, so only the wire delay
# into the first stage is bounded, to one core cycle.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to $core_first_stages
# Same crossing, no hold relation between the clocks.
set_false_path -hold -from [get_clocks pclk] -to $core_first_stages
# The held word is stable for at least two core cycles before the synchronized
# request loads it, so its paths into the core are bounded to one core cycle.
set_max_delay -ignore_clock_latency 1000 -from $held_word -to [get_clocks clk]
# Same held word, no hold relation between the clocks.
set_false_path -hold -from $held_word -to [get_clocks clk]

# crossings from clk to pclk
set apb_first_stages [get_pins {u_apb.u_acknowledge_sync.sync_first*/D u_apb.u_reload_sync.sync_first*/D
    u_apb.u_busy_sync.sync_first*/D u_apb.g_parity_sync*.u_sync.sync_first*/D}]
# Acknowledge, reload request, busy and the Gray-coded parity count each enter
# a two-flop synchronizer, so only the wire into the first stage is bounded.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to $apb_first_stages
# Same crossings, no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk] -to $apb_first_stages

# scan path between the clock trees
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    # The lockup latches pass scan data between the clk and pclk trees. In
    # functional mode that path carries nothing, so it is only bounded.
    set_max_delay -ignore_clock_latency 1000 -from $lockups
    # Same scan path, no hold relation between the clocks.
    set_false_path -hold -from $lockups
}

# design rules
set_max_transition 320 [current_design]
# The fanout limit of the prediction path and history unit is applied to the
# whole block, which is simpler and stricter.
set_max_fanout 24 [current_design]
