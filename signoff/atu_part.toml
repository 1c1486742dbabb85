include = "signoff/atu_part.limits.toml"
design = "designs/atu_part.json"
patience = 4

[files]
synth = "build/atu_part/synth/atu_part.v"
odb = "build/atu_part/final/atu_part.odb"
gds = "build/atu_part/final/atu_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/atu_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atu_part.shift.sdc"]

# the kit ships no usable model of the register file
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by placement after synthesis"
