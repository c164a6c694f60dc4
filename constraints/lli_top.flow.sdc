# Top level, functional mode as the flow times it (ps, fF)

source constraints/lli_top.func.sdc

# Shift paths
# scan_en is left free here so that repair also sees the scan paths, whose hold must be
# met in shift mode. It switches only between shift and capture, while the clocks are
# held, so its own paths to the flops carry no setup requirement.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
