source constraints/snoop_filter/func.sdc

# SCAN CONTROLS
# The implementation flow times both scan controls as ordinary inputs, so that the scan enable
# tree is buffered and the shift paths get hold repair. The sign-off modes hold them constant.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The controls change only between shift and capture, at the tester's pace, so their paths are
# bounded by half the 10 ns shift period. One core_clk cycle would make repair squeeze their
# nets of 11,000 pins into a budget that no mode has.
set_max_delay 5000 -from [get_ports {scan_en test_mode}]

# SLEW AT THE PARTITIONS' AND SRAMS' PINS
# The views of the partition and of the SRAMs give their pins no slew limit, so repair kept only
# the standard cells' own limit (320 ps at SS in the kit's views) and left long broadcast wires into
# the partitions unbuffered: on the routed top_route_8, 253 partition input pins read over 320 ps at
# SS (up to 659 ps at u_slice2/upd_fill[6], one INVx4 driving all four partitions), which neither
# sign-off's pin slew check nor the partition's own run (its inputs driven by a BUFx4) sees. The
# same limit on the whole design makes repair buffer those wires too.
set_max_transition 320 [current_design]
