# scan ports
# The functional constraints hold every scan port constant, so an ECO round's repair passes them by,
# while sign-off times them in shift mode. The top of commit 4331431 (partition views of the build of
# 3798f6a), signed off after both rounds, read hold -5.8 ps at FF in shift mode from scan_in[5] to
# u_partition0/scan_in[5], and 0.392 ns of slew and 92.2 fF on the buffer of scan_in[49] at SS. Here
# the scan ports are timed for hold as shift mode times them (no delay after the mean arrival of the
# chain's clock) and their case analysis is lifted, so that the round repairs them with the rest.
set fabric_chains [dict get $block(scan_chains) hclk]
foreach {direction ports} [list input [get_ports $block(scan_in)*] output [get_ports $block(scan_out)*]] {
  foreach port $ports {
    regexp {\[([0-9]+)\]} [get_name $port] -> chain
    set domain [expr {$chain in $fabric_chains ? "hclk" : $block(clock_port)}]
    unset_case_analysis $port
    set_${direction}_delay {*}[at_mean_arrival $domain] -min 0 $port
  }
}
puts "eco: [llength [get_ports $block(scan_in)*]] scan inputs and outputs timed as in shift mode"
