# The top's modes, views, scan, crossings and port budgets, which release 2.0,
# the metal-only ECO of release 2.1 and both variants share.

# The testbench expects D + 35 cycles with D read from the RTL's header, so a
# deeper delay line would still pass it and the limit of 50. The goal holds
# the latency at 47 cycles.
[[goal]]
figure = "bench_latency_cycles"
min = 47
max = 47

[[mode]]
name = "func"
sdc = ["constraints/xbar_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_top_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["adc_rst_n", "reg_rst_n"]
reason = "each asynchronous reset enters through a reset synchronizer of its own domain"

# SCAN PORT BUDGETS
# In functional mode the scan outputs still show the last flop of each chain,
# so they keep half a period each way.
[[timing.port]]
name = ["scan_in[23]", "scan_out[23]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every writable register holds at most five bits, so the upper write data bits of the 32-bit host port reach no register"

# CROSSINGS BETWEEN THE CLOCK DOMAINS
[[crossing]]
scheme = "synchroniser"
from = ["u_port.request", "u_registers.ack", "u_timer.ready"]
reason = "the handshake's request and acknowledge levels and the adc_clk domain's ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_top_sync.stage2"]
reason = "the top's synchronized adc_clk reset clears the ready flag on its way to the reg_clk synchronizer, so that the register port sees an adc_clk reset within three reg_clk edges"

[[crossing]]
scheme = "qualified"
from = ["u_port.held_write", "u_port.held_wdata", "u_port.held_addr"]
reason = "held in reg_clk registers that never load while the request is high, so they stand still from the edge that raises it until it falls, and copied into adc_clk registers through a clock gate that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
reason = "held on adc_clk while the acknowledge is high, and loaded into reg_rdata through a clock gate that the synchronized acknowledge enables"
