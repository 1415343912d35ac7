# estimates before the tree
# The tree balances the gated branches against the free ones, which puts the registers about 380 ps
# after the clock pin at SS with an LVT BUFx12 tree on M5, and the clock gates about 90 ps ahead of
# them. The SRAM clock pins are planned 110 ps ahead of the registers' mean at SS, which is about
# 65 ps at FF, since the SRAM views ask 50 ps of hold on every input at every corner.
set clock(latency) 380
set clock(sram_lead) 110
set clock(gate_lead) 90

# tree
set clock(macro_pin) clk
set clock(sram_buffer_delay) 15
# Scan chain hops between branches of the tree and the SRAM inputs take thousands of hold buffers.
set clock(hold_buffer_percent) 40
