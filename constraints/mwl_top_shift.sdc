create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 40 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# shift mode
# scan_en selects every SI pin and test_mode opens every clock gate while the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports wave*]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their instances carry 10% where a flat netlist holds them.
set srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_128x64}]
if {[llength $srams]} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ports on clk
set core_in [get_ports {ti_task_valid ti_task_data[*] ti_pay_valid ti_pay_first ti_pay_data[*] rr_ready cpl*}]
set core_out [get_ports {ti_task_ready ti_pay_ready rr_valid rr_data[*] wave*}]
for {set chain 0} {$chain < 71} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 2500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2500 $core_out
set_output_delay {*}$core -min 0 $core_out

# local_base is a multiple of 32, so each partition ties its five low bits and its timing view has no
# arc to them. They are declared constant here to keep them from reading as unconstrained.
set_case_analysis 0 [get_ports {wave*_local_base[0] wave*_local_base[1] wave*_local_base[2] wave*_local_base[3] wave*_local_base[4]}]

# ports on hclk
set fabric_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[71]}]
set fabric_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[71]}]
set_input_delay {*}$fabric -max 2500 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max 2500 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# crossings between clk and hclk
# No chain crosses between the clocks, so the only paths between them are the functional crossings, each a
# two-flop synchronizer or a handshake bundle. They keep the bounds of func mode and have no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# resets
# rst_n asserts asynchronously at its reset synchronizer and is released through it. Its nominal input
# delay only marks it as constrained; it is bounded by one clk period as in func mode and has no hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# hresetn is released synchronously to hclk, as AMBA AHB-Lite requires, and the address-phase flag
# u_regs.held samples it on hclk: that path is timed as an AHB input, with setup and hold. It asserts
# asynchronously at the fabric reset synchronizer's two flops, whose reset pins (RESETN, which only the
# two reset synchronizers' flops have) are the only other ends of its paths: those alone are bounded by
# one hclk period of this mode and have no removal check. The bound counts the input delay, so func
# mode's 2500 ps would leave nothing after this mode's 2500 ps budget.
set_input_delay {*}$fabric -max 2500 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn] -to [get_pins */RESETN]
set_false_path -hold -from [get_ports hresetn] -to [get_pins */RESETN]
