create_clock -name clk -period 1250 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 40 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# mission mode
# scan_en and test_mode are tied low in this mode, which deselects every scan input and opens no clock gate.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# task intake
set intake_in [get_ports {ti_task_valid ti_task_data[*] ti_pay_valid ti_pay_first ti_pay_data[*]}]
set intake_out [get_ports {ti_task_ready ti_pay_ready}]
set_input_delay {*}$core -max 500 $intake_in
set_input_delay {*}$core -min 0 $intake_in
set_output_delay {*}$core -max 500 $intake_out
set_output_delay {*}$core -min 0 $intake_out

# rasterizer release
set release_in [get_ports rr_ready]
set release_out [get_ports {rr_valid rr_data[*]}]
set_input_delay {*}$core -max 560 $release_in
set_input_delay {*}$core -min 0 $release_in
set_output_delay {*}$core -max 560 $release_out
set_output_delay {*}$core -min 0 $release_out

# wave dispatch
set dispatch [get_ports wave*]
set_output_delay {*}$core -max 680 $dispatch
set_output_delay {*}$core -min 0 $dispatch

# local_base is a multiple of 32, so each partition ties its five low bits and its timing view has no
# arc to them. They are declared constant here to keep them from reading as unconstrained.
set_case_analysis 0 [get_ports {wave*_local_base[0] wave*_local_base[1] wave*_local_base[2] wave*_local_base[3] wave*_local_base[4]}]

# completion
set completion [get_ports cpl*]
set_input_delay {*}$core -max 625 $completion
set_input_delay {*}$core -min 0 $completion

# ahb-lite
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1250 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1250 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# scan
# The chains carry no functional data. scan_in is held low in this mode, and test_mode = 0 holds every
# scan_out low, inside the partitions too, whose timing views do not model the gate.
set_case_analysis 0 [get_ports {scan_in[*]}]
set_case_analysis 0 [get_ports {scan_out[*]}]

# crossings between clk and hclk
# Every transfer between the domains goes through a two-flop synchronizer or is held by a four-phase
# handshake until its synchronized request arrives. The bound of one clk period keeps each bundle settled
# before its request is seen, and hold does not apply to an asynchronous capture.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# resets
# rst_n asserts asynchronously at its reset synchronizer and is released through it. Its nominal input
# delay only marks it as constrained; it is bounded by one clk period and has no hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# hresetn is released synchronously to hclk, as AMBA AHB-Lite requires, and the address-phase flag
# u_regs.held samples it on hclk: that path is timed as an AHB input, with setup and hold. It asserts
# asynchronously at the fabric reset synchronizer's two flops, whose reset pins (RESETN, which only the
# two reset synchronizers' flops have) are the only other ends of its paths: those alone are bounded by
# one hclk period and have no removal check.
set_input_delay {*}$fabric -max 1250 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn] -to [get_pins */RESETN]
set_false_path -hold -from [get_ports hresetn] -to [get_pins */RESETN]
