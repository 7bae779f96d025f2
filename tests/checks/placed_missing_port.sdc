# Deliberate bad input: an input delay on a port that the block does not have
# expect: FAIL: get_ports s_axis_tuser matches nothing

set_input_delay 200 -clock clk [get_ports s_axis_tuser]
