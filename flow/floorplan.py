# Estimator and correlator floorplan

# Keep each estimator and its ring RAMs in one column
# nextpnr-ecp5 runs this file before placement (--pre-place). Each column holds at least 24 MULT18X18D
# and 32 DP16KD sites for an estimator's 22 multipliers and 30 block RAMs with its rings. Together the
# columns take every multiplier site from column 49 on. Each region reaches eight columns left of its
# block RAM and multiplier sites, into the column of its left neighbour. With the regions that began
# at those sites, the placer packed the third estimator's logic into columns 90 to 95 (99.7 % of the
# LUTs in rows 54 to 94) beside the snapshot control, and that column held half of the overuse of the
# routes of 8a8d75e, while columns 72 to 84 of rows 66 to 94 were 35 to 61 % full
# (runs/full_run_8a8d75e.md).
COLUMNS = [(41, 72), (61, 88), (79, 106), (97, 124)]
TOP, BOTTOM = 1, 94

for index, (left, right) in enumerate(COLUMNS):
    ctx.createRectangularRegion(f"estimator{index}", left, TOP, right, BOTTOM)

# Bind each estimator's block RAMs and its ring RAMs to sites of its own column
# The regions above hold logic cells, but the placer put block RAMs wherever it found a free site, and
# with twelve block RAMs per estimator some went far into the correlator region (an L = 512 twiddle
# table at column 17, more than 30 columns from its logic). Each column has eight block RAM columns in four
# rows. The ring RAMs take rows 70 and 82, and row 46 for RAMs 16 and 17, with each read group of four
# side by side, and the estimator's own block RAMs take rows 22 and 46, where the placer put them when
# it had room.
BLOCK_RAM_COLUMNS = [(49, 51, 53, 55, 58, 60, 62, 64), (69, 71, 73, 75, 78, 80, 82, 84),
                     (87, 89, 91, 93, 96, 98, 100, 102), (105, 107, 109, 111, 114, 116, 118, 120)]
RING_GROUP_SITES = [(82, (0, 1, 2, 3)), (82, (4, 5, 6, 7)), (70, (0, 1, 2, 3)), (70, (4, 5, 6, 7)), (46, (3, 4))]

# The network unit's and the SDRAM snapshot's block RAMs are bound too. With every site of the
# estimator columns taken but two per column, the placer put all six of the network unit's and both of
# the snapshot's in the correlator region (columns 4 to 46), 25 to 80 columns from their logic and pins.
# The network unit's go to row 22 under the RGMII pins (columns 71 to 103 of the top edge): the receive
# FIFO under the receive pins, the others toward the transmit pins. The snapshot's go to the last free
# pair of row 46 in the last estimator column, beside the SDRAM command pins (rows 35 to 53 of the right
# edge).
NETWORK_SITES = {
    "core.net.service.request_buffer.wide.ram": (69, 22),
    "core.net.echo.buffer.narrow.banks[0].ram": (71, 22),
    "core.net.receive_fifo.memory.narrow.banks[0].ram": (73, 22),
    "core.net.receive_fifo.memory.narrow.banks[1].ram": (75, 22),
    "core.net.service.response_buffer.wide.ram": (87, 22),
    "core.net.queue.ring.wide.ram": (89, 22),
    "core.snapshot.readout.buffer.0.0": (118, 46),
    "core.snapshot.fifo.storage.0.0": (120, 46),
}

# Each estimator's twelve block RAMs, in the order of its pipeline. The loader's first-pass store
# takes place 5 of row 46, beside the two ring RAMs of that row. The wipe's phasor table, the
# transform's input store and its L = 512 and L = 128 twiddle tables follow in row 46, and the seven
# spectrum banks take row 22, with the multipliers below. The second and third estimators give four
# and two sites of row 22 to the network unit and take the free pairs of row 46 instead, and the
# second also the first estimator's free pair, three to five columns left of its own column.
PIPELINE_RAMS = ["estimator.loader.first_words.0.0",
                 "estimator.feed.wipe.phasor_table.read_register_DP16KD_DOB9",
                 "estimator.fft.store.0.0",
                 "estimator.fft.twiddle_512.table_512.rom.read_register_DP16KD_DOB9",
                 "estimator.fft.twiddle_128.table_128.rom.read_register_DP16KD_DOB9"] + \
                [f"estimator.spectrum.bank[{tap}].store.ram" for tap in range(7)]

def estimator_sites(index):
    columns = BLOCK_RAM_COLUMNS[index]
    row_22 = {1: range(4, 8), 2: range(2, 8)}.get(index, range(8))
    row_46 = (0, 1, 2, 6, 7) if index in (1, 2) else (0, 1, 2)
    sites = [(columns[5], 46)] + [(columns[place], 46) for place in row_46]
    if index == 1:
        sites += [(BLOCK_RAM_COLUMNS[0][place], 46) for place in (6, 7)]
    return sites + [(columns[place], 22) for place in row_22]

def estimator_rams(index):
    prefix = f"core.estimators[{index}]."
    names = [prefix + name for name in PIPELINE_RAMS]
    if sorted(names) != sorted(name for name in block_rams if name.startswith(prefix)):
        raise RuntimeError(f"floorplan: estimator {index} block RAMs differ from the pipeline list")
    return names

ram_sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        ram_sites[(location.x, location.y)] = f"X{location.x}/Y{location.y}/EBR{location.z}"

block_rams = {}
for name, cell in ctx.cells:
    if cell.type == "DP16KD":
        block_rams[name] = cell

bound_sites = {}

def bind(name, site):
    if name not in block_rams:
        raise RuntimeError(f"floorplan: no block RAM {name}, so the hierarchy names have changed")
    if site in bound_sites:
        raise RuntimeError(f"floorplan: {name} and {bound_sites[site]} both bound to {site}")
    bound_sites[site] = name
    block_rams[name].setAttr("BEL", ram_sites[site])

for index, columns in enumerate(BLOCK_RAM_COLUMNS):
    # Ring RAMs by read group
    for ram in range(18):
        row, places = RING_GROUP_SITES[ram // 4]
        bind(f"core.corr.rings.rings[{index}].rams[{ram}].storage", (columns[places[ram % 4]], row))

    # Estimator block RAMs in pipeline order
    names = estimator_rams(index)
    sites = estimator_sites(index)
    if not names or len(names) != len(sites):
        raise RuntimeError(f"floorplan: estimator {index} has {len(names)} block RAMs for {len(sites)} sites")
    for name, site in zip(names, sites):
        bind(name, site)
    print(f"floorplan: estimator {index}, 18 ring RAMs and {len(names)} block RAMs bound")

for name, site in NETWORK_SITES.items():
    bind(name, site)
print(f"floorplan: {len(NETWORK_SITES)} network and snapshot block RAMs bound")

# Bind each correlator engine's four block RAMs side by side
# The placer kept each engine's logic together but scattered its three header columns and its dump
# FIFO over the correlator region's block RAM rows, up to 40 rows from the engine, and packed the engines
# into the lower half of the region (about 87 % of the logic sites of rows 60 to 83 taken, against 30
# to 65 % in much of the upper half). Each engine now takes one group of four neighbouring sites. The
# correlator region has five such groups in each of the four rows (columns 4 to 10, 13 to 19, 22 to 28,
# 31 to 37 and 40 to 46), and the ten engines take them in a checkerboard, two or three to a row, so
# that they spread over the whole region. The engines read the rotating header ring at places 5e mod
# 12, so in ring order they are 0, 5, 3, 8, 1, 6, 4, 9, 2 and 7, and they go round the checkerboard in
# that order: along rows 46 and 22 from the left, then back along rows 82 and 70.
CORRELATOR_RAM_COLUMNS = (4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46)
ENGINE_SITES = [(46, 0), (46, 4), (70, 1), (46, 2), (70, 3), (22, 1), (82, 4), (82, 0), (22, 3), (82, 2)]

for engine, (row, group) in enumerate(ENGINE_SITES):
    prefix = f"core.corr.correlators.engines[{engine}].engine_unit."
    names = [f"{prefix}header_columns[{word}].column.0.0" for word in range(3)] + [f"{prefix}fifo.storage.0.0"]
    for place, name in enumerate(names):
        bind(name, (CORRELATOR_RAM_COLUMNS[4 * group + place], row))
print(f"floorplan: {4 * len(ENGINE_SITES)} correlator engine block RAMs bound")

# Bind each event FIFO's four block RAMs side by side in a free group at the right of the correlator region
# Left to the placer, they took free sites anywhere in the region, and one at column 37 gave the worst
# sys path of a converged route (runs/full_run_9f0fbf6.md). The FIFOs now pass their words through a
# register of the fabric on each side, so their block RAMs can sit between the ring writer and the
# estimator columns.
EVENT_SITES = [(70, 4), (22, 4), (82, 3), (46, 3)]
taken = {(row, group) for row, group in ENGINE_SITES}
for antenna, (row, group) in enumerate(EVENT_SITES):
    if (row, group) in taken:
        raise RuntimeError(f"floorplan: event FIFO {antenna} and an engine share group {group} of row {row}")
    for place in range(4):
        bind(f"core.corr.events[{antenna}].queue.storage.0.{place}", (CORRELATOR_RAM_COLUMNS[4 * group + place], row))
print(f"floorplan: {4 * len(EVENT_SITES)} event FIFO block RAMs bound")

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

# Bind each estimator's multipliers in pipeline order down its column
# Left to the placer, an estimator's 22 multipliers went to any of the 24 sites of its column, so the
# wipe's sat in row 10, 70 rows from the rings that feed it, and the FFT's stages were mixed over the
# three rows. Row 58 takes the wipe and the L = 512 twiddle, row 34 the L = 128 and L = 32 twiddles,
# and row 10 the L = 8 twiddle and the spectrum's squares, so that the data runs down the column from
# the rings to the spectrum banks. The placer's wirelength fell by about 8 % (runs/full_run_98c4644.md).
MULTIPLIER_ROWS = {
    58: [f"feed.wipe.multiply_{axis}_{wave}" for axis in ("x", "y") for wave in ("cosine", "sine")] +
        [f"fft.twiddle_512.multiplier_{part}" for part in ("re_cosine", "re_sine", "im_cosine", "im_sine")],
    34: [f"fft.twiddle_{length}.multiplier_{part}" for length in (128, 32)
         for part in ("re_cosine", "re_sine", "im_cosine", "im_sine")],
    10: [f"fft.twiddle_8.multiplier_{part}" for part in ("re_cosine", "re_sine", "im_cosine", "im_sine")] +
        ["spectrum.square_re", "spectrum.square_im"],
}

multiplier_sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "MULT18X18D":
        location = ctx.getBelLocation(bel)
        multiplier_sites.setdefault(location.y, []).append((location.x, location.z))

multipliers = {}
for name, cell in ctx.cells:
    if cell.type == "MULT18X18D":
        multipliers[name] = cell

bound_multipliers = 0
for index in range(len(COLUMNS)):
    left = BLOCK_RAM_COLUMNS[index][0]
    for row, parts in MULTIPLIER_ROWS.items():
        sites = sorted(site for site in multiplier_sites[row] if left <= site[0] <= left + 15)
        if len(sites) != 8:
            raise RuntimeError(f"floorplan: {len(sites)} multiplier sites in row {row} of estimator {index}")
        for part, (x, z) in zip(parts, sites):
            name = f"core.estimators[{index}].estimator.{part}.dsp"
            if name not in multipliers:
                raise RuntimeError(f"floorplan: no multiplier {name}, so the hierarchy names have changed")
            multipliers[name].setAttr("BEL", f"X{x}/Y{row}/MULT18_{z}")
            bound_multipliers += 1
print(f"floorplan: {bound_multipliers} estimator multipliers bound")
