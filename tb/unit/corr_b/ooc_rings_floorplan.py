# Ring RAM sites of the image for an out-of-context route of history_rings

# nextpnr runs this file before placement (--pre-place). The sites and columns are read from the
# image's floorplan, so both place the ring RAMs alike.
import ast
from pathlib import Path

NAMES = ("COLUMNS", "TOP", "BOTTOM", "BLOCK_RAM_COLUMNS", "RING_GROUP_SITES")

# Read the image's constants
floorplan = Path(__file__).resolve().parents[3] / "flow" / "floorplan.py"
constants = {}
for node in ast.parse(floorplan.read_text()).body:
    if isinstance(node, ast.Assign):
        for target in node.targets:
            if isinstance(target, ast.Tuple):
                names = [getattr(element, "id", None) for element in target.elts]
                if set(names) & set(NAMES):
                    constants.update(zip(names, ast.literal_eval(node.value)))
            elif isinstance(target, ast.Name) and target.id in NAMES:
                constants[target.id] = ast.literal_eval(node.value)
missing = [name for name in NAMES if name not in constants]
if missing:
    raise RuntimeError(f"ooc_rings_floorplan: {', '.join(missing)} not found in {floorplan}")

ram_sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        ram_sites[(location.x, location.y)] = f"X{location.x}/Y{location.y}/EBR{location.z}"

# Bind each ring's RAMs by read group and keep its logic in its estimator column
bound = 0
for ring, (left, right) in enumerate(constants["COLUMNS"]):
    ctx.createRectangularRegion(f"ring{ring}", left, constants["TOP"], right, constants["BOTTOM"])
    columns = constants["BLOCK_RAM_COLUMNS"][ring]
    for ram in range(18):
        name = f"rings[{ring}].rams[{ram}].storage"
        if name not in ctx.cells:
            raise RuntimeError(f"ooc_rings_floorplan: no block RAM {name}")
        row, places = constants["RING_GROUP_SITES"][ram // 4]
        ctx.cells[name].setAttr("BEL", ram_sites[(columns[places[ram % 4]], row)])
        bound += 1

constrained = 0
for name, cell in ctx.cells:
    for ring in range(len(constants["COLUMNS"])):
        if name.startswith(f"rings[{ring}]."):
            ctx.constrainCellToRegion(name, f"ring{ring}")
            constrained += 1
print(f"ooc_rings_floorplan: {bound} ring RAMs bound, {constrained} cells in the ring columns")
