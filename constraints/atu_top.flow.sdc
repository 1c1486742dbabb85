# atu_top, placement and repair constraints (ps, fF)
source constraints/atu_top.func.sdc

# The flow leaves scan_en free, so that repair buffers its net to every scan
# flop and times the SE pins; sign-off holds it by case analysis instead.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 450 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
