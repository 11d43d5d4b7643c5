# POWER
# Full load is the workload run's sustained window, with every lane enabled and a sample in every cycle.
[power]
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# PORT BUDGETS, DRIVERS AND LOADS
[[timing.port]]
name = "dac_*"
modes = ["func", "shift"]
load_ff = 4

[[timing.port]]
name = "scan_in[8]"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out[8]"
modes = ["func", "shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "sc_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["csr_rdata[16]", "csr_rdata[17]", "csr_rdata[19]", "csr_rdata[20]", "csr_rdata[21]", "csr_rdata[23]", "csr_rdata[26]", "csr_rdata[27]", "csr_rdata[28]", "csr_rdata[29]", "csr_rdata[31]"]
reason = "no register has these bits; only the ID register reaches bit 16 and above, and it has zeros here"
