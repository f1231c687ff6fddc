# Estimator and correlator floorplan

# Keep each estimator and its ring RAMs in one column
# nextpnr-ecp5 runs this file before placement (--pre-place). Each column holds at least 24 MULT18X18D
# and 32 DP16KD sites for an estimator's 22 multipliers and 29 block RAMs with its rings. Together the
# columns take every multiplier site from column 49 on. The first two overlap by four tiles and the
# others by two.
COLUMNS = [(49, 72), (69, 88), (87, 106), (105, 124)]
TOP, BOTTOM = 1, 94

for index, (left, right) in enumerate(COLUMNS):
    ctx.createRectangularRegion(f"estimator{index}", left, TOP, right, BOTTOM)

# Keep the correlators and predictors beside the front-end banks
# With the estimator columns alone the placer pushed the predictor bank into every column of the die.
# The region shares only columns 49 to 62 with the first estimator. When it shared 22 to 56, columns
# 36 to 53 were filled to 97 % or more and the routing did not converge.
CORRELATOR_COLUMNS = (1, 62)
CORRELATOR_UNITS = ("core.corr.predictors.", "core.corr.correlators.", "core.corr.capture.", "core.corr.blank.",
                    "core.corr.registers.", "core.corr.statistics.", "core.corr.pps.")

ctx.createRectangularRegion("correlators", CORRELATOR_COLUMNS[0], TOP, CORRELATOR_COLUMNS[1], BOTTOM)

# Constrain the cells by hierarchy
estimator_counts = [0] * len(COLUMNS)
correlator_count = 0
for name, cell in ctx.cells:
    for index in range(len(COLUMNS)):
        if name.startswith(f"core.estimators[{index}].") or name.startswith(f"core.corr.rings.rings[{index}]."):
            ctx.constrainCellToRegion(name, f"estimator{index}")
            estimator_counts[index] += 1
            break
    else:
        if name.startswith(CORRELATOR_UNITS):
            ctx.constrainCellToRegion(name, "correlators")
            correlator_count += 1

for index, count in enumerate(estimator_counts):
    left, right = COLUMNS[index]
    print(f"floorplan: estimator {index}, {count} cells in columns {left} to {right}")
print(f"floorplan: correlators, {correlator_count} cells in columns {CORRELATOR_COLUMNS[0]} to {CORRELATOR_COLUMNS[1]}")
if 0 in estimator_counts or correlator_count == 0:
    raise RuntimeError("floorplan: a region has no cells, so the hierarchy names have changed")
