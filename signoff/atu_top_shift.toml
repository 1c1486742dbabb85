# atu_top in scan shift: the same configuration, with power and IR taken
# from the shift run
include = "signoff/atu_top.toml"
name = "atu_top-shift"

# the last 400 cycles of the 0101.. pattern, with every chain full
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_window_from_ns"
to_ns = "shift_window_to_ns"
