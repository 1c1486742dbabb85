# Everything but the partition's power run is shared with the shift variant.
include = "signoff/atu_top.settings.toml"

# The hardened partition, charged with its own func run's power. Left to
# find the partition's run by itself, the command took the run written
# last, the shift one (5.02 mW a copy in run T14's func power and IR).
[[macro]]
name = "atu_part"
lef = "build/atu_part/final/atu_part.lef"
gds = "build/atu_part/final/atu_part.gds"
lib = { slow = "build/atu_part/final/atu_part_SS.lib", typical = "build/atu_part/final/atu_part_TT.lib", fast = "build/atu_part/final/atu_part_FF.lib" }
report = "build/signoff/atu_part/report.json"
