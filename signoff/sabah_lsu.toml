include = "signoff/sabah_lsu.limits.toml"
design = "design.json"

# The flow's variant, and the ECO's after it
[vars]
variant = "base"
layout = "base"

[files]
synth = "build/flow/results/asap7/sabah_lsu/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/sabah_lsu/$layout/6_final.odb"
gds = "build/flow/results/asap7/sabah_lsu/$layout/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sabah_lsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sabah_lsu_shift.sdc"]

# Bus bits that no register uses
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite's htrans[0] tells SEQ from NONSEQ, and the slave treats both alike, so only htrans[1] is read"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the writable registers, CTRL and COMMAND, have two bits each, in bits 1 and 0, and writes to the read-only registers are ignored"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement, so only the layout has chains"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1_q"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and is sampled on both edges by the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1_q"]
modes = ["shift"]
reason = "the reset synchronizer stays out of the scan chains, so in shift it still takes rst_n alone"

# Configuration and snapshot handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_config.cfg_request_q", "u_config.cfg_ack_q", "u_config.snapshot_request_q", "u_config.snapshot_ack_q"]
reason = "request and acknowledge levels of the four-phase configuration and snapshot handshakes, each through a two-flop lsu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config.word_enable_q", "u_config.word_reuse_q", "u_config.word_clear_q"]
reason = "the configuration word is held while its request is high, and the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.held_count_q"]
reason = "the counts are held while the snapshot acknowledge is high, and the fabric copies them on the synchronized acknowledge"

# Core status levels
[[crossing]]
scheme = "synchroniser"
from = ["u_config.in_reset_q", "u_config.idle_q", "u_config.cfg_valid*"]
reason = "single-bit status levels of the core, each through a two-flop lsu_sync, read by the fabric side only as levels"

# Scan ports in functional mode, against the clock of their chain
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Every port in shift, where the tester drives and strobes each pin
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Activity for power and drop
[power]
workload = "test=workload"
