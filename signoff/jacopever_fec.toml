include = "signoff/jacopever_fec.limits.toml"
design = "design.json"

[files]
synth = "build/synth/jacopever_fec.v"
def = "build/place/jacopever_fec.def"
gds = "build/final/jacopever_fec.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_core_in*", "scan_core_out*", "scan_fabric_in", "scan_fabric_out"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous and pass a two-stage reset synchronizer in each domain"

# scan ports in functional mode, held by case analysis but given delays
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# every port in scan shift, against its own domain's 10 ns clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# coverage exclusions
[[coverage.exclude]]
module = "reset_sync"
text = ["scan_mode ? rst_pin_n"]
reason = "scan mode takes the reset from the pin, which only a scan test does; the scan shift simulation runs that path on the netlist"

[[coverage.exclude]]
module = "correction_router"
text = ["sum[32] ? 32'hFFFF_FFFF"]
reason = "the counters saturate only after 2^32 counted bits or decodes, far beyond any simulation"

[[coverage.exclude]]
module = "decode_scheduler"
text = ["tile_next == 16'hFFFF", "wraps <= wraps == 2'd2"]
reason = "the wrap count serves the ring slot assertion alone and first changes after 65,536 tiles, about 5.6 million core cycles"
