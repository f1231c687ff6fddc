# Estimator floorplan

# Keep each estimator and its ring RAMs in one column
# nextpnr-ecp5 runs this file before placement (--pre-place). Without it the heap placer spread every
# estimator over the right three quarters of the die. Neighbouring columns overlap by 15 to 16 tiles,
# because columns of 22 to 27 tiles without overlap failed to legalise. Each column holds at least
# 42 MULT18X18D and 56 DP16KD for an estimator's 22 multipliers and 27 block RAMs with its rings.
# The correlators are left to the placer, next to the front-end banks on the left.
COLUMNS = [(22, 59), (44, 84), (69, 106), (91, 125)]
TOP, BOTTOM = 1, 94

for index, (left, right) in enumerate(COLUMNS):
    ctx.createRectangularRegion(f"estimator{index}", left, TOP, right, BOTTOM)

# Constrain the cells by hierarchy
counts = [0] * len(COLUMNS)
for name, cell in ctx.cells:
    for index in range(len(COLUMNS)):
        if name.startswith(f"core.estimators[{index}].") or name.startswith(f"core.corr.rings.rings[{index}]."):
            ctx.constrainCellToRegion(name, f"estimator{index}")
            counts[index] += 1
            break

for index, count in enumerate(counts):
    left, right = COLUMNS[index]
    print(f"floorplan: estimator {index}, {count} cells in columns {left} to {right}")
    if count == 0:
        raise RuntimeError(f"floorplan: no cell of estimator {index} found")
