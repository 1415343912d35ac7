# scan ports
# The functional constraints hold every scan port constant, so an ECO round's repair passes them by,
# while sign-off times them in shift mode. The top of commit 4331431 (partition views of the build of
# 3798f6a), signed off after both rounds, read hold -5.8 ps at FF in shift mode from scan_in[5] to
# u_partition0/scan_in[5], and 0.392 ns of slew and 92.2 fF on the buffer of scan_in[49] at SS. Here
# the scan ports are timed for hold as shift mode times them (no delay after the mean arrival of the
# chain's clock) and their case analysis is lifted, so that the round repairs them with the rest. In
# a probe on that top's second-round database and extraction, outside make, the hook gave the same
# -5.78 ps at u_partition0/scan_in[5] as sign-off, and repair_design after it took the scan_in[49]
# buffer from 392.2 ps to 269.0 ps, with one slew pin left over the limit.
# The mean arrivals are read once for each clock, since each reading times the whole top.
set fabric_chains [dict get $block(scan_chains) hclk]
set budget [dict create]
foreach domain [list $block(clock_port) hclk] {
  dict set budget $domain [at_mean_arrival $domain]
}
set scan_inputs [get_ports $block(scan_in)*]
set scan_outputs [get_ports $block(scan_out)*]
unset_case_analysis $scan_inputs
unset_case_analysis $scan_outputs
foreach {direction ports} [list input $scan_inputs output $scan_outputs] {
  foreach port $ports {
    regexp {\[([0-9]+)\]} [get_name $port] -> chain
    set domain [expr {$chain in $fabric_chains ? "hclk" : $block(clock_port)}]
    set_${direction}_delay {*}[dict get $budget $domain] -min 0 $port
  }
}
puts "eco: [llength $scan_inputs] scan inputs and [llength $scan_outputs] outputs timed as in shift mode"
