include = "signoff/lieksa_rrm.limits.toml"
design = "design.json"
# About 106,000 cells after routing, so every tool gets four times its time-out.
patience = 4

[timing]
max_fanout = 32

[files]
synth = "build/lieksa_rrm/synth/lieksa_rrm.v"
odb = "build/lieksa_rrm/final/lieksa_rrm.odb"
gds = "build/lieksa_rrm/final/lieksa_rrm.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_32x46"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Bump feed points on the M9 straps, written by scripts/bump_sources.py from the
# power-grid stage's build/lieksa_rrm/pdn/sources.txt.
[power]
sources.VDD = [
  ["M9", 27.460, 8.810], ["M9", 22.060, 8.810], ["M9", 16.660, 8.810], ["M9", 27.460, 108.810],
  ["M9", 22.060, 108.810], ["M9", 16.660, 108.810], ["M9", 27.460, 208.810], ["M9", 22.060, 208.810],
  ["M9", 16.660, 208.810], ["M9", 76.060, 58.810], ["M9", 70.660, 58.810], ["M9", 65.260, 58.810],
  ["M9", 76.060, 158.810], ["M9", 70.660, 158.810], ["M9", 65.260, 158.810], ["M9", 130.060, 8.810],
  ["M9", 124.660, 8.810], ["M9", 119.260, 8.810], ["M9", 130.060, 108.810], ["M9", 124.660, 108.810],
  ["M9", 119.260, 108.810], ["M9", 130.060, 208.810], ["M9", 124.660, 208.810], ["M9", 119.260, 208.810],
  ["M9", 178.660, 58.810], ["M9", 173.260, 58.810], ["M9", 167.860, 58.810], ["M9", 178.660, 158.810],
  ["M9", 173.260, 158.810], ["M9", 167.860, 158.810], ["M9", 227.260, 8.810], ["M9", 221.860, 8.810],
  ["M9", 216.460, 8.810], ["M9", 227.260, 108.810], ["M9", 221.860, 108.810], ["M9", 216.460, 108.810],
  ["M9", 227.260, 208.810], ["M9", 221.860, 208.810], ["M9", 216.460, 208.810], ["M9", 275.860, 58.810],
  ["M9", 270.460, 58.810], ["M9", 265.060, 58.810], ["M9", 275.860, 158.810], ["M9", 270.460, 158.810],
  ["M9", 265.060, 158.810], ["M9", 329.860, 8.810], ["M9", 324.460, 8.810], ["M9", 319.060, 8.810],
  ["M9", 329.860, 108.810], ["M9", 324.460, 108.810], ["M9", 319.060, 108.810], ["M9", 329.860, 208.810],
  ["M9", 324.460, 208.810], ["M9", 319.060, 208.810],
]
sources.VSS = [
  ["M9", 24.760, 58.810], ["M9", 19.360, 58.810], ["M9", 24.760, 158.810], ["M9", 19.360, 158.810],
  ["M9", 78.760, 8.810], ["M9", 73.360, 8.810], ["M9", 67.960, 8.810], ["M9", 78.760, 108.810],
  ["M9", 73.360, 108.810], ["M9", 67.960, 108.810], ["M9", 78.760, 208.810], ["M9", 73.360, 208.810],
  ["M9", 67.960, 208.810], ["M9", 127.360, 58.810], ["M9", 121.960, 58.810], ["M9", 116.560, 58.810],
  ["M9", 127.360, 158.810], ["M9", 121.960, 158.810], ["M9", 116.560, 158.810], ["M9", 175.960, 8.810],
  ["M9", 170.560, 8.810], ["M9", 165.160, 8.810], ["M9", 175.960, 108.810], ["M9", 170.560, 108.810],
  ["M9", 165.160, 108.810], ["M9", 175.960, 208.810], ["M9", 170.560, 208.810], ["M9", 165.160, 208.810],
  ["M9", 229.960, 58.810], ["M9", 224.560, 58.810], ["M9", 219.160, 58.810], ["M9", 229.960, 158.810],
  ["M9", 224.560, 158.810], ["M9", 219.160, 158.810], ["M9", 278.560, 8.810], ["M9", 273.160, 8.810],
  ["M9", 267.760, 8.810], ["M9", 278.560, 108.810], ["M9", 273.160, 108.810], ["M9", 267.760, 108.810],
  ["M9", 278.560, 208.810], ["M9", 273.160, 208.810], ["M9", 267.760, 208.810], ["M9", 327.160, 58.810],
  ["M9", 321.760, 58.810], ["M9", 316.360, 58.810], ["M9", 327.160, 158.810], ["M9", 321.760, 158.810],
  ["M9", 316.360, 158.810],
]

# PORTS THE SPECIFICATION LEAVES TO THE PROJECT
# Budgets as flow/constraints/func.sdc and shift.sdc set them.
[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL drives scan_out low"

# CLOCK-DOMAIN CROSSINGS
# The register ring handshake is the only path between ring_clk and clk.
[[crossing]]
scheme = "synchroniser"
from = ["hs_req", "hs_ack"]
reason = "request and acknowledge of the four-phase register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_regs.u_reset_sync.meta"]
modes = ["func"]
reason = "the ring reset enters the core half of the handshake through a two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["hs_addr", "hs_write", "hs_wdata"]
reason = "loaded by the ring node on or before the ring_clk edge that raises the request and held until the acknowledge returns; the core first samples them two clk edges after it catches the request, later than the 1.0 ns max delay that bounds them"

[[crossing]]
scheme = "qualified"
from = ["hs_status", "hs_rdata"]
reason = "loaded by the core half on the clk edge that raises the acknowledge and held until the next request; the ring node first samples them two ring_clk edges after it catches the acknowledge, later than the 1.0 ns max delay that bounds them"

# GOALS OF THE PROJECT
# Hold margin in the block for flat timing at the top, which reads hold a
# few ps worse than the block alone.
[[goal]]
figure = "hold_slack_ns"
min = 0.005
