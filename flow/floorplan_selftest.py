import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan

# the band check must pass the netlist and fail it a fifth larger or a tenth smaller
odb_path = sys.argv[sys.argv.index("--odb") + 1]
block, micron, cell_area, macros, ports = floorplan.read_design(odb_path)
roles = floorplan.assign_roles(macros)
macro_area = sum(floorplan.size_of(inst, micron)[0] * floorplan.size_of(inst, micron)[1] for inst in roles.values())
width, height = floorplan.CORE_WIDTH, floorplan.CORE_HEIGHT
notch_x, notch_y = floorplan.NOTCH_X, floorplan.NOTCH_Y
l_area = width * height - (width - notch_x) * (height - notch_y)

band = floorplan.band_failure(cell_area + macro_area, l_area)
grown = floorplan.band_failure(1.2 * cell_area + macro_area, l_area)
shrunk = floorplan.band_failure(0.9 * cell_area + macro_area, l_area)
print("netlist:", band or f"{100 * (cell_area + macro_area) / l_area:.2f}% of the L")
print("grown netlist:", grown)
print("shrunk netlist:", shrunk)
if band or not grown or not shrunk:
    raise SystemExit("floorplan selftest: FAIL (utilisation band)")

spots = floorplan.place_macros(roles, micron, width, height, notch_x, notch_y)
floorplan.selftest(roles, micron, spots, width, height, notch_x, notch_y)
