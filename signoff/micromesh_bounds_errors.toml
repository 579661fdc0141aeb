include = "signoff/micromesh_bounds.limits.toml"
name = "micromesh_bounds_errors"
design = "eco/design.json"
patience = 4

# release 1.3: the ERRORS clear made as an ECO on release 1.2's final database, into the errors variant
[vars]
flow = "build/flow/results/asap7/micromesh_bounds"

[files]
synth = "$flow/errors/1_2_yosys_merged.v"
odb = "$flow/errors/6_final.odb"
gds = "$flow/errors/6_final.gds"

# the ECO against release 1.2's final database, after that release's own ECO
[frozen]
start = "$flow/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "apb_side/held_clear_dropped$_DFFE_PP_", "apb_side/held_clear_malformed$_DFFE_PP_", "apb_side/write_clear_dropped$_DFF_P_",
  "core_side/clear_dropped$_SDFF_PP0_", "core_side/clear_malformed$_SDFF_PP0_",
  "apb_side/_371_", "apb_side/_372_", "apb_side/_374_", "apb_side/_385_", "apb_side/_386_", "apb_side/_387_",
  "apb_side/_388_", "apb_side/_392_", "apb_side/_393_", "apb_side/_394_", "apb_side/_395_", "apb_side/_593_",
  "apb_side/_594_", "apb_side/_595_", "apb_side/_596_", "apb_side/_597_", "apb_side/_598_", "apb_side/_642_",
  "apb_side/_643_", "apb_side/_644_", "front/input_side/_3940_", "front/input_side/_4310_", "front/input_side/_4311_",
  "front/input_side/_4327_", "front/input_side/_4328_"
]
reason = "the five flip-flops are the new registers of the ERRORS clear, scan flip-flops that join a clock leaf and a chain of their own clock; the other cells are logic of release 1.2 that the patch leaves without a load, removed with its wires (filler, taken out only where new cells go and put back after routing, is not compared)"

# the ECO's own size, set from the synthesised difference before the edit was made: 53 gates, 5 flip-flops
# and a port buffer added, 25 gates left without a load, 127 nets touched; resizing is left to the setup and
# hold repair by threshold voltage, and the router may move neighbouring wires
[[goal]]
figure = "cells_added"
max = 59

[[goal]]
figure = "cells_removed"
max = 25

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 250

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
reason = "asserted at once, released through the core domain's reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["apb_reset_sync.first", "apb_reset_sync.second", "core_seen_sync.first", "core_seen_sync.second"]
modes = ["func"]
reason = "asserted at once, released through the APB domain's reset synchronisers"

[[crossing]]
scheme = "reset"
from = ["core_reset_sync.second"]
modes = ["func"]
reason = "the core reset sets the APB side's core-reset flag at once, and its release is retimed in apb_clk"
