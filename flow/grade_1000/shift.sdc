if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# One tester clock drives both clock ports in phase. It is declared once on
# each port, with the same waveform, so that the registers of both trees are
# timed together while each group of ports counts its budget from its own
# tree: the pclk tree is about 280 ps shorter than the clk tree.
create_clock -name tester -period 10000 [get_ports clk]
create_clock -name tester_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift mode: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the reset pins drive the resets directly.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both raw resets released while it shifts, so the reset
# pins, which the bypass joins straight to the ports, stay still.
set_case_analysis 1 [get_ports {rst_n apb_presetn}]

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

# port budgets from the mean clock arrival of each tree
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival tester]
set tester_pclk [at_mean_arrival tester_pclk]
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[lsearch -exact $apb_inputs $port] < 0} {
        lappend core_inputs $port
    }
}
set core_outputs {}
foreach port [all_outputs] {
    if {[lsearch -exact $apb_outputs $port] < 0} {
        lappend core_outputs $port
    }
}
set_input_delay {*}$tester -max 4000 $core_inputs
set_input_delay {*}$tester -min 0 $core_inputs
set_output_delay {*}$tester -max 4000 $core_outputs
set_output_delay {*}$tester -min 0 $core_outputs
set_input_delay {*}$tester_pclk -max 4000 $apb_inputs
set_input_delay {*}$tester_pclk -min 0 $apb_inputs
set_output_delay {*}$tester_pclk -max 4000 $apb_outputs
set_output_delay {*}$tester_pclk -min 0 $apb_outputs

# functional crossings from the pclk tree into the clk tree
set core_first_stages [get_pins u_apb.u_request_sync.sync_first*/D]
set held_word [get_pins u_apb.apb_word*/CLK]
# The request enters a two-flop synchronizer whose first stage is a scan
# flop: while scan_en is 1 it takes its scan input, so in shift mode the
# request is not captured (scripts/check_shift_capture.tcl proves it on the
# netlist). Only the wire into the first stage is bounded, as in func.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks tester_pclk] -to $core_first_stages
# Same crossing, no hold relation between the trees.
set_false_path -hold -from [get_clocks tester_pclk] -to $core_first_stages
# The held word's paths end on functional inputs of scan flops, which take
# their scan inputs while scan_en is 1, so in shift mode nothing on these
# paths is captured (scripts/check_shift_capture.tcl proves it on the
# netlist). They keep the bound of func.
set_max_delay -ignore_clock_latency 1000 -from $held_word -to [get_clocks tester]
# Same held word, no hold relation between the trees.
set_false_path -hold -from $held_word -to [get_clocks tester]

# design rules
set_max_transition 320 [current_design]
set_max_fanout 24 [current_design]
