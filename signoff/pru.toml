include = ["signoff/pru.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/pru/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pru/base/6_final.odb"
gds = "build/flow/results/asap7/pru/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["flow/pru.sdc"]
vars = { PRU_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/pru.sdc"]
vars = { PRU_MODE = "shift" }

# macros, with the project's own behavioural models
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# scan is added by the flow after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after placement"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both resets are asserted asynchronously and released through their own synchronizers"

[power]
mode = "func"
