include = "signoff/micromesh_bounds.limits.toml"
design = "design.json"
patience = 4

# the final layout is the eco variant of the flow
[vars]
flow = "build/flow/results/asap7/micromesh_bounds"

[files]
synth = "$flow/base/1_2_yosys.v"
odb = "$flow/eco/6_final.odb"
gds = "$flow/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# power and drop read SRAM views without the kit's energy per clock edge or leakage, so that the stated
# SRAM powers are the whole figure; their timing tables are the kit's
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]
lib = { slow = "build/platform/asap7/power/fakeram7_64x256.lib", typical = "build/platform/asap7/power/fakeram7_64x256.lib", fast = "build/platform/asap7/power/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]
lib = { slow = "build/platform/asap7/power/fakeram_256x128.lib", typical = "build/platform/asap7/power/fakeram_256x128.lib", fast = "build/platform/asap7/power/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]
lib = { slow = "build/platform/asap7/power/fakeram_256x64.lib", typical = "build/platform/asap7/power/fakeram_256x64.lib", fast = "build/platform/asap7/power/fakeram_256x64.lib" }

# budgets that the locked limits leave open: scan ports in func, every port in shift
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ports that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["out_data[236]", "out_data[237]", "out_data[238]", "out_data[239]", "out_data[240]", "out_data[241]", "out_data[242]", "out_data[243]", "out_data[244]", "out_data[245]", "out_data[246]", "out_data[247]", "out_data[248]", "out_data[249]", "out_data[250]", "out_data[251]", "out_data[252]", "out_data[253]", "out_data[254]", "out_data[255]"]
reason = "bits 255 to 236 of every output beat are zero by the output format"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "accesses are 32-bit, and an access starts in the setup phase on apb_psel"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "MODE has fields in bits 1 to 0 and 8 alone, and an ERRORS write reads bits 0 and 16"

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flip-flops for scan flip-flops after synthesis and stitches 16 chains after placement"

# supply feed points
# the top level feeds each rail at M7 points on a 43.2 um square array, on alternate straps of each
# net, with none over the notch; the row at 108 um lies under the densest logic (run 06 drop map)
# where the array stops more than 21.6 um short of the east edge or the notch, the net's last strap
# there gets a column too; the lists are written by scripts/feed_points.py from the floorplan's outline.mk
[power]
sources.VDD = [
  ["M7", 5.756, 21.60],
  ["M7", 5.756, 64.80],
  ["M7", 5.756, 108.00],
  ["M7", 5.756, 151.20],
  ["M7", 5.756, 194.40],
  ["M7", 48.956, 21.60],
  ["M7", 48.956, 64.80],
  ["M7", 48.956, 108.00],
  ["M7", 48.956, 151.20],
  ["M7", 48.956, 194.40],
  ["M7", 92.156, 21.60],
  ["M7", 92.156, 64.80],
  ["M7", 92.156, 108.00],
  ["M7", 92.156, 151.20],
  ["M7", 92.156, 194.40],
  ["M7", 135.356, 21.60],
  ["M7", 135.356, 64.80],
  ["M7", 135.356, 108.00],
  ["M7", 135.356, 151.20],
  ["M7", 135.356, 194.40],
  ["M7", 178.556, 21.60],
  ["M7", 178.556, 64.80],
  ["M7", 178.556, 108.00],
  ["M7", 178.556, 151.20],
  ["M7", 178.556, 194.40],
  ["M7", 221.756, 21.60],
  ["M7", 221.756, 64.80],
  ["M7", 221.756, 108.00],
  ["M7", 264.956, 21.60],
  ["M7", 264.956, 64.80],
  ["M7", 264.956, 108.00],
  ["M7", 308.156, 21.60],
  ["M7", 308.156, 64.80],
  ["M7", 308.156, 108.00]
]
sources.VSS = [
  ["M7", 26.46, 21.60],
  ["M7", 26.46, 64.80],
  ["M7", 26.46, 108.00],
  ["M7", 26.46, 151.20],
  ["M7", 26.46, 194.40],
  ["M7", 69.66, 21.60],
  ["M7", 69.66, 64.80],
  ["M7", 69.66, 108.00],
  ["M7", 69.66, 151.20],
  ["M7", 69.66, 194.40],
  ["M7", 112.86, 21.60],
  ["M7", 112.86, 64.80],
  ["M7", 112.86, 108.00],
  ["M7", 112.86, 151.20],
  ["M7", 112.86, 194.40],
  ["M7", 156.06, 21.60],
  ["M7", 156.06, 64.80],
  ["M7", 156.06, 108.00],
  ["M7", 156.06, 151.20],
  ["M7", 156.06, 194.40],
  ["M7", 188.46, 151.20],
  ["M7", 188.46, 194.40],
  ["M7", 199.26, 21.60],
  ["M7", 199.26, 64.80],
  ["M7", 199.26, 108.00],
  ["M7", 242.46, 21.60],
  ["M7", 242.46, 64.80],
  ["M7", 242.46, 108.00],
  ["M7", 285.66, 21.60],
  ["M7", 285.66, 64.80],
  ["M7", 285.66, 108.00],
  ["M7", 318.06, 21.60],
  ["M7", 318.06, 64.80],
  ["M7", 318.06, 108.00]
]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["apb_side.request", "core_side.acknowledge"]
reason = "request and acknowledge of the handshake between the APB and core domains, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["apb_side.held_mode_hold", "apb_side.held_mode_depth"]
to = ["core_side.mode_hold", "core_side.mode_depth"]
reason = "MODE is held in the APB domain from the request until the acknowledge, and the core loads it on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["apb_side.held_clear_malformed", "apb_side.held_clear_dropped"]
to = ["core_side.clear_malformed", "core_side.clear_dropped"]
reason = "the clear bits of an ERRORS write are held in the APB domain from the request until the acknowledge, and the core loads them on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["core_side.held_errors", "core_side.held_status", "core_side.held_triangles"]
to = ["apb_side.prdata"]
reason = "the status words are held in the core domain until the request falls, and the APB side reads them on the synchronised acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync.first", "core_reset_sync.second"]
modes = ["func"]
reason = "asserted at once on the port gates through the asynchronous set of the second stage, and released at the second clk edge; the core's registers take it from two further stages, at the second clk edge after rst_n falls and the fourth after it rises"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["apb_reset_sync.first", "apb_reset_sync.second"]
modes = ["func"]
reason = "asserted at once on the apb_pready gate through the asynchronous set of the second stage, and released at the second apb_clk edge; the APB registers take it from two further stages, at the second apb_clk edge after apb_rst_n falls and the fourth after it rises"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_sync.fourth_stage"]
to = ["core_seen_sync.first_stage"]
modes = ["func"]
reason = "the core registers' reset, asserted and released at clk edges, enters the APB domain through two flip-flops, so that every APB register sees the core-reset flag set and cleared at the same apb_clk edge"
