# atu_top in scan shift: the same configuration, with power and IR taken
# from the shift run
include = "signoff/atu_top.settings.toml"
name = "atu_top-shift"

# the hardened partition, charged with its own shift run's power
[[macro]]
name = "atu_part"
lef = "build/atu_part/final/atu_part.lef"
gds = "build/atu_part/final/atu_part.gds"
lib = { slow = "build/atu_part/final/atu_part_SS.lib", typical = "build/atu_part/final/atu_part_TT.lib", fast = "build/atu_part/final/atu_part_FF.lib" }
report = "build/signoff/atu_part-shift/report.json"

# the last 400 cycles of the 0101.. pattern, with every chain full
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_window_from_ns"
to_ns = "shift_window_to_ns"
