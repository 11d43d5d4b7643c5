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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.request", "u_csr_core.ack"]
reason = "four-phase handshake of the register port, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr_core.read_data"]
reason = "held by the core from its acknowledge until the request falls; the port loads it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, synchronized for assertion and release into clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register reset pin, synchronized for assertion and release into reg_clk and into clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test_mode the synchronizers are bypassed and the tester drives both reset pins as synchronous inputs of the test clocks, changing them away from the clock edges; the SDC bounds their paths to one clk period"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["csr_rdata[16]", "csr_rdata[17]", "csr_rdata[19]", "csr_rdata[20]", "csr_rdata[21]", "csr_rdata[23]", "csr_rdata[26]", "csr_rdata[27]", "csr_rdata[28]", "csr_rdata[29]", "csr_rdata[31]"]
reason = "no register has these bits; only the ID register reaches bit 16 and above, and it has zeros here"
