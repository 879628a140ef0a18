include = "signoff/line_decoder.limits.toml"
design = "designs/line_decoder.json"

# the flow's results; an ECO trial points this at its own folder
[vars]
results = "build/line_decoder"

[files]
synth = "$results/synth.v"
odb = "$results/final.odb"
gds = "$results/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/line_decoder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/line_decoder_shift.sdc"]

# macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# the rest of the block around the decoder in the testbench
[[macro]]
name = "rx_phy"
model = ["tb/rx_phy_model.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.v"]

# port budgets, 60% of the period outside every registered port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during layout, so the netlist shifts only with scan_en high"

# the decoder has no reset bypass or clock mux of its own; the port keeps its pin set equal to the top's
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the decoder holds no synchronizer or clock mux, so test mode changes nothing inside it; the port stays so that every partition pin list matches the top's scan and test wiring"
