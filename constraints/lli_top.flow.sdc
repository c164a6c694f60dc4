# Top level, functional mode as the flow times it (ps, fF)

source constraints/lli_top.func.sdc

# Shift paths
# scan_en is left free here so that repair also sees the scan paths, whose hold must be
# met in shift mode. It switches only between shift and capture, while the clocks are
# held, so its own paths to the flops carry no setup requirement.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Slew margin for repair
# Long shard outputs cross the spine unbuffered, and the flow's estimate read one of them
# 20 ps under the kit's 320 ps limit where sign-off read it over. Repair works to 280 ps.
set_max_transition 280 [current_design]
