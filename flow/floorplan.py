# Estimator and correlator floorplan

# Keep each estimator and its ring RAMs in one column
# nextpnr-ecp5 runs this file before placement (--pre-place). Each column holds at least 24 MULT18X18D
# and 32 DP16KD sites for an estimator's 22 multipliers and 30 block RAMs with its rings. Together the
# columns take every multiplier site from column 49 on. The first two overlap by four tiles and the
# others by two.
COLUMNS = [(49, 72), (69, 88), (87, 106), (105, 124)]
TOP, BOTTOM = 1, 94

for index, (left, right) in enumerate(COLUMNS):
    ctx.createRectangularRegion(f"estimator{index}", left, TOP, right, BOTTOM)

# Bind each estimator's block RAMs and its ring RAMs to sites of its own column
# The regions above hold logic cells, but the placer put block RAMs wherever it found a free site, and
# with twelve block RAMs per estimator some went far into the correlator region (an L = 512 twiddle
# table at column 17, more than 30 columns from its logic). Each column has eight block RAM columns in four
# rows. The ring RAMs take rows 70 and 82, and row 46 for RAMs 16 and 17, with each read group of four
# side by side, and the estimator's own block RAMs take rows 22 and 46, where the placer put them when
# it had room. Two sites of row 46 stay free for other units.
BLOCK_RAM_COLUMNS = [(49, 51, 53, 55, 58, 60, 62, 64), (69, 71, 73, 75, 78, 80, 82, 84),
                     (87, 89, 91, 93, 96, 98, 100, 102), (105, 107, 109, 111, 114, 116, 118, 120)]
RING_GROUP_SITES = [(82, (0, 1, 2, 3)), (82, (4, 5, 6, 7)), (70, (0, 1, 2, 3)), (70, (4, 5, 6, 7)), (46, (3, 4))]
ESTIMATOR_SITES = [(22, index) for index in range(8)] + [(46, index) for index in (0, 1, 2, 5)]

ram_sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        ram_sites[(location.x, location.y)] = f"X{location.x}/Y{location.y}/EBR{location.z}"

block_rams = {}
for name, cell in ctx.cells:
    if cell.type == "DP16KD":
        block_rams[name] = cell

for index, columns in enumerate(BLOCK_RAM_COLUMNS):
    # Ring RAMs by read group
    for ram in range(18):
        row, places = RING_GROUP_SITES[ram // 4]
        name = f"core.corr.rings.rings[{index}].rams[{ram}].storage.0.0"
        if name not in block_rams:
            raise RuntimeError(f"floorplan: no ring RAM {name}, so the hierarchy names have changed")
        block_rams[name].setAttr("BEL", ram_sites[(columns[places[ram % 4]], row)])

    # Estimator block RAMs in name order
    names = sorted(name for name in block_rams if name.startswith(f"core.estimators[{index}]."))
    if not names or len(names) > len(ESTIMATOR_SITES):
        raise RuntimeError(f"floorplan: estimator {index} has {len(names)} block RAMs for "
                           f"{len(ESTIMATOR_SITES)} sites")
    for name, (row, place) in zip(names, ESTIMATOR_SITES):
        block_rams[name].setAttr("BEL", ram_sites[(columns[place], row)])
    print(f"floorplan: estimator {index}, 18 ring RAMs and {len(names)} block RAMs bound in columns "
          f"{columns[0]} to {columns[-1]}")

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
