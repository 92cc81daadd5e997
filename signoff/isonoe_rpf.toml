# Isonoe-RPF sign-off configuration. The targets are in the included limits file.
include = "signoff/isonoe_rpf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "400g"
sdc = ["constraints/isonoe_rpf_400g.sdc"]

[[mode]]
name = "200g"
sdc = ["constraints/isonoe_rpf_200g.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isonoe_rpf_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Scan ports take the budget of the ring and host ports, against the clock of
# their chain in each mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["400g", "200g", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
