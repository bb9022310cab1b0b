include = ["signoff/pru.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# a trial layout is judged with -D variant=NAME
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/pru/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/pru/$variant/6_final.odb"
gds = "build/flow/results/asap7/pru/$variant/6_final.gds"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_apb.ack", "u_apb.irq_level"]
reason = "the four-phase request and acknowledge of an APB access, and the interrupt level, each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_wdata", "u_apb.hold_write"]
reason = "held in pclk from the request's rise until the acknowledge is seen, and loaded in clk only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb.return_data", "u_apb.return_error"]
reason = "held in clk while the acknowledge is high, and loaded in pclk only when the synchronized acknowledge is seen"

[power]
mode = "func"
