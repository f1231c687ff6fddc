Floorplan
=========

The image is placed with a floorplan that nextpnr runs as a Python script before placement
(``--pre-place flow/floorplan.py``). It holds each of the four block estimators, with the history ring
that feeds it, in a column of the right part of the die, and the corr side's predictors, correlator
engines, capture, blanking, corr registers, statistics and PPS unit in a region on the left. It also
binds 184 of the image's 185 block RAMs and all 88 multipliers to fixed sites, so that each memory
and multiplier sits beside the logic that uses it. The logic of the network unit, the SDRAM snapshot,
the ring writer, the event FIFOs, the supervisor and the top level is left to the placer, and only
the block RAMs among it are bound. The regions were last widened after commit 8a8d75e.

Coordinates in this document are those of nextpnr's tile grid for the LFE5U-85F, columns 0 to 126
from left to right and rows 0 to 95 from top to bottom. The pins sit on the outer columns and rows.
The RGMII pins are on the top edge at columns 71 to 103, with the PHY's management pins at 105 and
107, the SDRAM pins on the right edge (command and address in rows 35 to 53, data in rows 11 to 92),
and the front-end, PPS and status pins on the left edge (``doc/pins.rst``).

The script stops placement with an error when a hierarchy name that it binds is missing, when two
cells are bound to one site, when an estimator's block RAMs differ from its list, when a region gets
no cells or when a multiplier row of a column does not have eight sites. A renamed instance therefore
stops the run instead of leaving its cells unbound. It prints one line per step, for example
``floorplan: estimator 0, 18 ring RAMs and 12 block RAMs bound``.

Regions
-------

A region holds the logic cells of the units named in the table. nextpnr takes both corner columns
and both corner rows into the region.

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - Rows
     - Width (columns)
     - Cells held (hierarchy prefix)
   * - ``estimator0``
     - 41 to 72
     - 1 to 94
     - 32
     - ``core.estimators[0].``, ``core.corr.rings.rings[0].``
   * - ``estimator1``
     - 61 to 88
     - 1 to 94
     - 28
     - ``core.estimators[1].``, ``core.corr.rings.rings[1].``
   * - ``estimator2``
     - 79 to 106
     - 1 to 94
     - 28
     - ``core.estimators[2].``, ``core.corr.rings.rings[2].``
   * - ``estimator3``
     - 97 to 124
     - 1 to 94
     - 28
     - ``core.estimators[3].``, ``core.corr.rings.rings[3].``
   * - ``correlators``
     - 1 to 62
     - 1 to 94
     - 62
     - ``core.corr.`` followed by ``predictors.``, ``correlators.``, ``capture.``, ``blank.``,
       ``registers.``, ``statistics.`` or ``pps.``

Each estimator region reaches eight columns left of its first block RAM and multiplier sites, so
neighbouring regions share 12 (61 to 72) or 10 columns (79 to 88 and 97 to 106), and the correlator
region shares columns 41 to 62 with the first estimator. Until commit 8a8d75e the regions began at
those sites (49, 69, 87 and 105), sharing four or two columns. On the routes of 8a8d75e the placer
had packed the third estimator's logic into columns 90 to 95, 99.7 % of the LUTs of rows 54 to 94,
beside the SDRAM snapshot's control, which the placer had put in the rest of that column, while the
second column's lower rows were 35 to 61 % full, and that block held half of the overuse
(``runs/full_run_8a8d75e.md``). The wider regions let each estimator spread into its left neighbour's
column. Each estimator region also
holds the estimator's record reader and its ring, including the register on the ring's writes.

Each estimator is given eight block RAM columns and eight multiplier sites in each multiplier row,
against what it needs:

.. list-table::
   :header-rows: 1

   * - Resource
     - Sites per estimator
     - Used per estimator
     - Sites in the four columns
     - Sites on the device
   * - Block RAM (DP16KD), rows 22, 46, 70 and 82
     - 32
     - 30 (18 ring RAMs and 12 of its own)
     - 128, all bound
     - 208
   * - Multiplier (MULT18X18D), rows 10, 34 and 58
     - 24
     - 22
     - 96, every site from column 49 on
     - 156

The 128 block RAM sites of the columns take the 120 estimator and ring RAMs and the 8 RAMs of the
network unit and the snapshot. The 80 sites of columns 4 to 46 take the 56 bound RAMs of the engines
and event FIFOs and leave 24 free, one of which the corr registers' shadow store takes.

Estimator columns
~~~~~~~~~~~~~~~~~

Without a floorplan the heap placer spread each estimator over the right three quarters of the die
and interleaved the four, with a standard deviation of 22 to 27 tiles in x and in y (commit bb275fe,
``runs/full_run_5c38870.md``). Columns of 22 to 27 tiles without overlap failed to legalise twice.
Overlapping columns held each estimator within 6 to 12 tiles and cut the placed wirelength from
671,869 to 563,148 (run set A of that record). The present columns came with commit c08ad1e
(``runs/full_run_c08ad1e.md``). Each one holds at least 24 multiplier and 32 block RAM sites, and
together they take every multiplier site from column 49 on, because the estimators need 88
multipliers. The records give no reason for the width of each overlap.

Correlator region
~~~~~~~~~~~~~~~~~

With the estimator columns alone, the placer pushed the predictor bank into free tiles across the die,
from column 2 to 124, and its corr estimate fell (``runs/full_run_5c38870.md``). A region for the corr
side in columns 1 to 56 (run B6 of that record) gave the best placer estimates of that round, 74.74
MHz for corr and 80.24 MHz for sys. It overlapped the first estimator's column, then 22 to 59, and the
placer squeezed both into the overlap. Columns 38 to 49 were 99 % full and columns 26 to 37 were 91 %
full, and the route turned upward from the seventh iteration (``runs/full_run_5c38870.md``,
``runs/full_run_c08ad1e.md``). Since commit c08ad1e the region spans columns 1 to 62 and shares only
columns 49 to 62 with the first estimator. On the netlist of c08ad1e the seed 4 placement of this
region was the first of the image to route, while seed 1 stalled, and a region of columns 1 to 58
stalled on seeds 1, 2 and 4.

Other shapes were tried and not kept:

.. list-table::
   :header-rows: 1

   * - Shape
     - Netlist
     - Outcome
     - Record
   * - Columns 1 to 66
     - 5c38870
     - corr estimate 66.72 MHz against 74.74 MHz for columns 1 to 56
     - ``runs/full_run_5c38870.md``
   * - Columns 1 to 72
     - 66e9344 with the engine sums in registers, a trial
     - the predictor bank moved into columns 48 to 71, columns 60 to 71 were 97 to 100 % full, the
       corr estimate fell to 64.9 and 64.1 MHz and the route fell more slowly than any earlier one
     - ``runs/full_run_66e9344.md``
   * - Predictor bank held in columns 1 to 30
     - 33d4f3b
     - corr estimate 80.2 MHz against 73.4 MHz, 10 % more wire, both routes climbed again from about
       500 overused wires
     - ``runs/route_experiments_33d4f3b.md``
   * - Engines 0 to 4 in rows 1 to 47, engines 5 to 9 in rows 48 to 94
     - c0f16a1
     - routes no better, corr estimate 10 to 12 MHz lower
     - ``runs/full_run_c0f16a1.md``

Block RAMs in the estimator columns
-----------------------------------

The eight block RAM columns of each estimator are numbered as places 0 to 7 in
``flow/floorplan.py``:

.. list-table::
   :header-rows: 1

   * - Estimator
     - Block RAM columns, places 0 to 7
   * - 0
     - 49, 51, 53, 55, 58, 60, 62, 64
   * - 1
     - 69, 71, 73, 75, 78, 80, 82, 84
   * - 2
     - 87, 89, 91, 93, 96, 98, 100, 102
   * - 3
     - 105, 107, 109, 111, 114, 116, 118, 120

Each ring's read multiplexer takes the selected word of its RAMs in groups of four and registers each group, so each group
sits side by side in one row. RAM ``r`` of a group takes the ``r``-th column of the group's places.

.. list-table:: Ring RAMs (``core.corr.rings.rings[e].rams[r].storage``)
   :header-rows: 1

   * - RAMs
     - Row
     - Places
     - Estimator 0
     - Estimator 1
     - Estimator 2
     - Estimator 3
   * - 0 to 3
     - 82
     - 0 to 3
     - 49 to 55
     - 69 to 75
     - 87 to 93
     - 105 to 111
   * - 4 to 7
     - 82
     - 4 to 7
     - 58 to 64
     - 78 to 84
     - 96 to 102
     - 114 to 120
   * - 8 to 11
     - 70
     - 0 to 3
     - 49 to 55
     - 69 to 75
     - 87 to 93
     - 105 to 111
   * - 12 to 15
     - 70
     - 4 to 7
     - 58 to 64
     - 78 to 84
     - 96 to 102
     - 114 to 120
   * - 16 and 17
     - 46
     - 3 and 4
     - 55 and 58
     - 75 and 78
     - 93 and 96
     - 111 and 114

Each estimator's twelve block RAMs follow its pipeline. The loader's first-pass store takes place 5
of row 46, beside ring RAMs 16 and 17. The wipe's phasor table, the transform's input store and its
L = 512 twiddle table take places 0 to 2 of row 46. The L = 128 twiddle table and the seven spectrum
banks then fill the estimator's remaining sites in order, its free sites of row 46 first and then row
22. The second and third estimators give places 0 to 3 and 0 to 1 of row 22 to the network unit and
take places 6 and 7 of row 46 instead, and the second also takes places 6 and 7 of the first
estimator's row 46 (columns 62 and 64, inside the first estimator's region). The spectrum banks
therefore sit in row 22 for the first and last estimators and start in row 46 for the middle two.

.. list-table:: Estimator block RAMs (column, row), names under ``core.estimators[e].estimator.``
   :header-rows: 1

   * - Block RAM
     - Estimator 0
     - Estimator 1
     - Estimator 2
     - Estimator 3
   * - ``loader.first_words.0.0``
     - 60, 46
     - 80, 46
     - 98, 46
     - 116, 46
   * - ``feed.wipe.phasor_table.read_register_DP16KD_DOB9``
     - 49, 46
     - 69, 46
     - 87, 46
     - 105, 46
   * - ``fft.store.0.0``
     - 51, 46
     - 71, 46
     - 89, 46
     - 107, 46
   * - ``fft.twiddle_512.table_512.rom.read_register_DP16KD_DOB9``
     - 53, 46
     - 73, 46
     - 91, 46
     - 109, 46
   * - ``fft.twiddle_128.table_128.rom.read_register_DP16KD_DOB9``
     - 49, 22
     - 82, 46
     - 100, 46
     - 105, 22
   * - ``spectrum.bank[0].store.ram``
     - 51, 22
     - 84, 46
     - 102, 46
     - 107, 22
   * - ``spectrum.bank[1].store.ram``
     - 53, 22
     - 62, 46
     - 91, 22
     - 109, 22
   * - ``spectrum.bank[2].store.ram``
     - 55, 22
     - 64, 46
     - 93, 22
     - 111, 22
   * - ``spectrum.bank[3].store.ram``
     - 58, 22
     - 78, 22
     - 96, 22
     - 114, 22
   * - ``spectrum.bank[4].store.ram``
     - 60, 22
     - 80, 22
     - 98, 22
     - 116, 22
   * - ``spectrum.bank[5].store.ram``
     - 62, 22
     - 82, 22
     - 100, 22
     - 118, 22
   * - ``spectrum.bank[6].store.ram``
     - 64, 22
     - 84, 22
     - 102, 22
     - 120, 22

The regions hold logic cells only, and the placer put block RAMs wherever it found a free site. With
a twelfth block RAM per estimator, 5 to 10 of the 120 estimator and ring block RAMs lay more than five
columns outside their own column on four of six seeds of commit f30e9e8, and on seed 3 the first
estimator's L = 512 twiddle table sat at column 17, more than 30 columns from its logic
(``runs/full_run_049c7dd.md``, round 1). Commit 15793e6 bound them to their columns. The rows are
those where the placer had put them while the columns had room, 58 of the 72 ring RAMs in rows 70 and
82 and 39 of the 44 estimator block RAMs in rows 22 and 46 (seed 4 of 66e9344). A trial that spread
each ring's read groups over all four rows cut the overuse of the ring read nets by 16 %, but it moved
the estimators' own block RAMs to the edges of their columns and nearly tripled the overuse of the
estimator nets, so it was not kept (``runs/full_run_c0f16a1.md``).

The pipeline order came with commit 3e4d791, together with the multiplier rows below, as floorplan B
of ``runs/full_run_98c4644.md``. On the netlist of 98c4644 it took 7 to 8 % less wire than floorplan
A, the committed floorplan of the time with the loader's store moved to row 46 (514,567 and 516,462
against 555,283 and 561,637 on seeds 3 and 4). All four of its routes converged, sys on seed 3 rose
from 88.40 to 94.31 MHz, and the route of floorplan A on seed 4 stalled. A floorplan that put the
loader's and feed's block RAMs in row 46 and the transform's in row 22 took 4 to 8 % more wire than
the committed one at the same point of placement and was stopped (``runs/full_run_da19b61.md``).

Block RAMs of the network unit and the snapshot
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Block RAM
     - Column, row
   * - ``core.net.service.request_buffer.wide.ram``
     - 69, 22
   * - ``core.net.echo.buffer.narrow.banks[0].ram``
     - 71, 22
   * - ``core.net.receive_fifo.memory.narrow.banks[0].ram``
     - 73, 22
   * - ``core.net.receive_fifo.memory.narrow.banks[1].ram``
     - 75, 22
   * - ``core.net.service.response_buffer.wide.ram``
     - 87, 22
   * - ``core.net.queue.ring.wide.ram``
     - 89, 22
   * - ``core.snapshot.readout.buffer.0.0``
     - 118, 46
   * - ``core.snapshot.fifo.storage.0.0``
     - 120, 46

The network unit's block RAMs sit in row 22 under the RGMII pins, the receive FIFO under the receive
pins (columns 71 to 80) and the others toward the transmit pins (columns 80 to 103). The snapshot's
take the last free pair of row 46 in the last estimator column, beside the SDRAM command and address
pins.

Before this binding the estimator columns had two free sites each, so the placer put all six of the
network unit's block RAMs and both of the snapshot's in the correlator region, 25 to 100 columns from
the network unit's logic and pins, and the snapshot's at column 46 with its logic at columns 96 to 125
(seed 4 of 9f0fbf6 with the floorplan of 15793e6, ``runs/full_run_9f0fbf6.md``). With this binding
alone (floorplan A of that record) neither route converged, and on seed 4 the placer put 2,800 of the
network unit's logic cells in the free upper left of the correlator region. Together with the engine
binding below (floorplan B) the network unit sat under its pins and the snapshot beside its pins.

Block RAMs in the correlator region
-----------------------------------

The correlator region's block RAM sites form five groups of four neighbouring sites in each of the
four rows. Each correlator engine takes one group for its three header columns and its dump FIFO, in
that order, and each event FIFO takes one group for its four block RAMs in order.

.. list-table:: Groups of the correlator region
   :header-rows: 1
   :stub-columns: 1

   * - Row
     - Columns 4 to 10
     - Columns 13 to 19
     - Columns 22 to 28
     - Columns 31 to 37
     - Columns 40 to 46
   * - 22
     - free
     - engine 5
     - free
     - engine 8
     - event FIFO 1
   * - 46
     - engine 0
     - free
     - engine 3
     - event FIFO 3
     - engine 1
   * - 70
     - free
     - engine 2
     - free
     - engine 4
     - event FIFO 0
   * - 82
     - engine 7
     - free
     - engine 9
     - event FIFO 2
     - engine 6

The names are ``core.corr.correlators.engines[e].engine_unit.header_columns[w].column.0.0`` (``w`` =
0 to 2) and ``core.corr.correlators.engines[e].engine_unit.fifo.storage.0.0`` for an engine, and
``core.corr.events[a].queue.storage.0.0`` to ``.0.3`` for the event FIFO of antenna ``a``.

Left to the placer, each engine's header columns and dump FIFO were scattered over the four block RAM
rows, up to 40 rows from the engine's logic, and the engines were packed into the lower half of the
region, about 87 % of the logic sites in rows 60 to 83 of columns 12 to 59 against 30 to 65 % in much
of the upper half (``runs/full_run_9f0fbf6.md``). Binding each engine's four block RAMs side by side
cut the placer's wirelength by about 10 %. Two ways were tried on the netlist of 9f0fbf6, both with
the network and snapshot binding:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Seed
     - Placer wirelength
     - Route
   * - B, checkerboard in ring order (kept)
     - 4
     - 545,509
     - converged, 128 iterations
   * - B
     - 1
     - 548,224
     - converged, 178 iterations
   * - C, the group nearest each engine's logic
     - 4
     - 548,861
     - lowest 5 overused wires at iteration 189, 364 at iteration 371, stopped
   * - C
     - 1
     - 552,112
     - converged, 124 iterations

These were the first routes of the image with every unit in that converged, against none of 36
earlier placements. Engine ``e`` reads the rotating header ring at place ``5e`` mod 12, so in ring
order the engines are 0, 5, 3, 8, 1, 6, 4, 9, 2 and 7. They take the checkerboard in that order, from the
left along rows 46 and 22 and back along rows 82 and 70, two or three to a row. The records do not
compare this order with another.

The event FIFOs' block RAMs were unbound at first, and on seed 1 of floorplan B the worst sys path
started at event FIFO 3's block RAM at column 37, row 46, with 4.10 ns from clock to output and
5.92 ns of route to the last estimator's loader at column 113. Commit 2ef6a78 put a register of the
fabric on each side of each FIFO's block RAMs (the held push on corr and the output register on sys),
so that the RAMs can sit between the ring writer and the estimator columns, and bound them in groups
3 and 4 of the region. All four seeds of that netlist routed, and sys rose from 91.18 and 86.15 MHz to
111.07 and 104.32 MHz on seeds 1 and 4 (``runs/full_run_2ef6a78.md``). The same commit also registered the ring writes and gave each
estimator column a reset synchronizer, so the share of the binding alone was not separated.

Multipliers
-----------

Each estimator's 22 multipliers are bound in the order of its pipeline down its column. Within a
row the multipliers take the column's eight sites from left to right, at columns ``c``, ``c+1``,
``c+4``, ``c+5``, ``c+9``, ``c+10``, ``c+13`` and ``c+14``, where ``c`` is the estimator's first block
RAM column (49, 69, 87 or 105). The last two sites of row 10 stay free.

.. list-table:: Multiplier rows, names ``core.estimators[e].estimator.<part>.dsp``
   :header-rows: 1

   * - Row
     - Parts, in site order
   * - 58
     - ``feed.wipe.multiply_x_cosine``, ``multiply_x_sine``, ``multiply_y_cosine``,
       ``multiply_y_sine``, then ``fft.twiddle_512.multiplier_re_cosine``, ``re_sine``,
       ``im_cosine``, ``im_sine``
   * - 34
     - ``fft.twiddle_128.multiplier_re_cosine``, ``re_sine``, ``im_cosine``, ``im_sine``, then the same
       four of ``fft.twiddle_32``
   * - 10
     - the same four of ``fft.twiddle_8``, then ``spectrum.square_re`` and ``spectrum.square_im``

Left to the placer, an estimator's multipliers went to any of the 24 sites of its column. The wipe's
sat in row 10, at the far end of the column from the rings in rows 70 and 82, and the transform's
stages were mixed over the three rows. With the rows above, the data runs down the column from the
rings through the wipe and the transform to the spectrum. The effect on wire is given with the block
RAM order above, because both came in one floorplan.

What the floorplan leaves free
------------------------------

The corr registers' shadow store is the one block RAM left unbound, and the placer puts it on one of
the 24 free sites of the correlator region. On seed 4 of 4fcbc16 the worst corr path started there,
at column 28, with 4.10 ns from clock to output and 6.67 ns of route to the registers at column 37.
Binding the store beside the registers was tried twice, and each time half the routes stopped
converging, so it was not kept:

.. list-table::
   :header-rows: 1

   * - Netlist and floorplan
     - Binding
     - Routes converged
     - corr on the converged routes
   * - earlier netlist of 98c4644, floorplans A and B
     - store at column 44 of row 22, engine 8 and event FIFO 1 one group to the left
     - 2 of 4 (A), 1 of 2 (B)
     - 75.66 and 82.46 MHz (A), 80.33 MHz (B)
   * - 4fcbc16, committed floorplan
     - store at column 44 of row 22, event FIFO 1 at columns 22 to 28 of row 22
     - 2 of 4
     - 83.07 and 90.03 MHz

The records are ``runs/full_run_98c4644.md`` and ``runs/full_run_4fcbc16.md``. Which of the two moves
of the 4fcbc16 trial broke convergence was not separated.

The logic of the network unit and of the SDRAM snapshot is not held in a region either. A region for
the snapshot's logic in columns 112 to 125 and rows 20 to 70 left the six routes of its round far
behind (``runs/full_run_049c7dd.md``, round 1, which does not separate it from the unbound block RAMs
of that round), and one in columns 112 to 125 and rows 24 to 60 failed to legalise on all four seeds
of 4fcbc16. No record tries a region for the network unit. With its block RAMs bound it is placed
under its pins.

Placer and router settings
--------------------------

The floorplan goes with the following settings. The placement and the route are two nextpnr runs,
the first with ``--no-route`` and the second from the placed netlist with ``--no-place``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Set by
     - Reason and record
   * - Placer
     - ``--placer heap``
     - ``PNR_PLACEMENT`` in the Makefile
     - The static placer did not finish strict legalisation of the whole image in three records and
       was stopped after 25 to 56 minutes (``runs/full_run.md``, seed 1, ``runs/ooc_correlator.md``,
       ``runs/full_run_c08ad1e.md``).
   * - Heap legaliser tries
     - ``--placer-heap-cell-placement-timeout 0``
     - ``PNR_PLACEMENT``
     - nextpnr 0.11 computes the limit in a 32-bit int, which overflows above about 92,700 cells to
       10,000 tries and stopped the placement of a 64,799-cell netlist
       (``runs/full_run_186c61a_tree.md``). A value of 0 removes the limit.
   * - Floorplan
     - ``--pre-place flow/floorplan.py``
     - ``PNR_PLACEMENT``
     - This document.
   * - Timing-driven placement
     - on (nextpnr's default)
     -
     - A placement without timing took 727,630 of wire against 605,921 and its route stopped falling
       at 28,354 overused wires (``runs/full_run_bdc5e7a.md``).
   * - Placer threads
     - 2
     - ``PNR_THREADS``
     - A netlist and seed placed again gave the same wirelength to the unit
       (``runs/full_run_879cc15.md``, ``runs/full_run_6acce4a.md``).
   * - Router
     - ``--router router2``
     - ``PNR_ROUTING``
     - router1 still had 243,329 of its 315,286 arcs queued after 25 minutes (``runs/full_run.md``).
   * - Timing-driven routing
     - on, with ripup of every arc that misses its slack, ``--tmg-ripup``
     - ``PNR_ROUTING``
     - Untimed routes of the placements of 7acba3a missed sys on every seed through single nets of 2 to
       5 ns, and the same placed netlists routed with ``--tmg-ripup`` met every clock on all seven that
       converged (``runs/full_run_7acba3a_ripup.md``). Timed routes without ripup had lost up to
       11 MHz of corr on the placements of 4fcbc16 (``runs/full_run_4fcbc16.md``).
   * - Clock targets
     - ``--pre-route flow/clocks.py``
     - ``PNR_ROUTING``
     - nextpnr derives the PLL output constraints while packing, and the route from the placed
       netlist skips packing, so the script constrains each global clock net.
   * - Bounding-box margin
     - 8 tiles in x and y (router2's default is 3)
     - ``flow/route_settings.py``
     - The route fell about 10 % lower from the seventh iteration on (``runs/full_run_c0f16a1.md``).
   * - Growth of the present congestion weight
     - 0.5 an iteration (router2's default is 2)
     - ``flow/route_settings.py``
     - On the seed 4 placement of 049c7dd the lowest overuse fell from 10,166 wires at iteration 12
       to 7,514 at iteration 34 (``runs/full_run_049c7dd.md``).
   * - Route threads
     - 1
     - ``ROUTE_THREADS``
     - Routes of one placed netlist spread less than on two threads, but they still spread (see below).
   * - Time limit
     - 10,800 s for each nextpnr run
     - ``PNR_TIME_LIMIT``
     - A route that stalls ends there. The records give no reason for the figure.

router2 has no command-line option for its margin or its congestion step, but it reads both from the
settings that the placed netlist carries. ``flow/route_settings.py`` writes them there between the
two runs, as ``router2/bbMargin/x``, ``router2/bbMargin/y`` and ``router2/currCongWeightMult``, and
refuses a netlist that carries no placement settings. Both values were chosen before the block RAM
bindings and have not been tried again since.

``flow/clocks.py`` constrains the nets ``$glbnet$clk_corr``, ``$glbnet$clk_sys``, ``$glbnet$clk_tx90``,
``$glbnet$clk_sdram``, ``$glbnet$fe_clk$TRELLIS_IO_IN``, ``$glbnet$rgmii_rxc$TRELLIS_IO_IN`` and
``clk_ref_global`` to the frequencies of the clock plan (``doc/clocks.rst``), and it stops when one of
them is missing. ``scripts/check_flow.py``, which CI runs, checks its table against the clock plan.
It also fails when any nextpnr command of the Makefile carries ``--timing-allow-fail``,
``--lpf-allow-unconstrained``, ``--ignore-loops`` or ``--force``.

Placement picture
-----------------

.. figure:: ../runs/full_run_e1ace0d.png
   :alt: Placement of seed 4 of commit 83966c1

   Seed 4 placement of commit 83966c1, the committed seed, drawn by ``scripts/draw_placement.py``.

Each tile takes the colour of the unit with most cells in it. The placement is that of the committed
seed, 4, on the netlist of e1ace0d. The picture of release 1.0, seed 1 of f1752d9, is
``runs/release_1_0.png``. ``make usage`` draws the committed seed's picture to ``build/pnr/placement.png`` and
``make seed-N`` draws a side seed's to ``build/seedN/placement.png``.

.. list-table::
   :header-rows: 1

   * - Colour
     - Cells
   * - orange, red, purple, blue
     - estimators 0 to 3 with their rings
   * - green
     - correlator engines
   * - light green
     - predictor bank
   * - teal
     - the rest of the corr side, ring writer and event FIFOs included
   * - mid grey
     - network unit
   * - dark grey
     - everything else, the SDRAM snapshot included
   * - pins on the edges
     - front end, PPS and status green, SDRAM and reference clock blue, RGMII and PHY magenta, unused
       light grey

In the picture the predictor bank fills the middle rows of the correlator region with engines above
and below it. The network unit sits under its pins in the upper half of the second to fourth
estimator columns, and the dark grey of the snapshot lies in the lower right beside the SDRAM pins.

How a netlist change moves the routes
-------------------------------------

A placement is a function of the netlist, the seed and the placer's options. The netlist of a618021,
byte for byte that of 879cc15, placed again on seeds 6, 1, 2 and 3 with the wirelength of 879cc15 to
the unit, and the flow's own run of 6acce4a gave the same wirelength as the scratch runs of that
commit on the four seeds. A change to the netlist redraws the placements of all seeds. Between 879cc15
and 6acce4a only the network unit's checksum adjust and the spectrum's bank select changed, and the
placement of each seed changed with them. Both netlists were placed and routed with the commands of
``make seed-N`` from a scratch folder:

.. list-table:: Seeds 1 to 6 of two netlists, routed on two threads
   :header-rows: 1

   * - Seed
     - 879cc15 wirelength
     - 879cc15 route
     - 6acce4a wirelength
     - 6acce4a route
   * - 1
     - 523,390
     - met
     - 524,401
     - sys 96.34 MHz
   * - 2
     - 514,466
     - sys 124.63 MHz
     - 512,791
     - met
   * - 3
     - 516,824
     - corr 80.78 MHz, sys 101.29 MHz
     - 515,926
     - corr 79.90 MHz, sys 114.43 MHz
   * - 4
     - 519,007
     - sys 121.33 MHz
     - 524,660
     - met
   * - 5
     - 526,396
     - stalled
     - 526,417
     - stalled
   * - 6
     - 515,157
     - met
     - 524,197
     - corr 70.83 MHz, sys 116.02 MHz

A route marked met meets every clock target, and a clock given in the table is one that missed. The
seeds that closed on one netlist say nothing about the next, so the committed seed has to be routed
again after any change to the netlist.

The route depends on the placed netlist, which carries nextpnr's settings as well as the placement.
Routes of one placed netlist spread by several MHz on two threads, and on one thread they repeat
in some pairs and not in others:

.. list-table:: Routes of one placed netlist
   :header-rows: 1

   * - Placement and run
     - Threads
     - Iterations
     - corr
     - sys
   * - 879cc15 seed 6, scratch route (``runs/full_run_879cc15.md``)
     - 2
     - 125
     - 89.19 MHz
     - 128.29 MHz
   * - the same placement, ``make seeds`` on a clean worktree of a618021
     - 2
     - 117
     -
     - 123.93 MHz
   * - the placed netlist of the scratch run, routed twice more side by side
     - 2
     - 107 and 129
     - 84.30 and 87.72 MHz
     - 121.55 and 124.15 MHz
   * - 6acce4a seed 4, scratch placed netlist, routed twice side by side (``runs/full_run_6acce4a.md``)
     - 1
     - 155 and 155
     - 85.86 MHz twice
     - 125.63 MHz twice
   * - 6acce4a seed 4, the flow's placed netlist, ``make -j6 seeds pack crossings usage`` on a clean
       worktree of 6acce4a with an empty build folder
     - 1
     - 100
     - 86.10 MHz
     - 127.39 MHz
   * - the same placed netlist, identical to the byte, in the release run of 74cfe00 on a clean clone
       (``runs/release_run_74cfe00.md``), and twice more by hand in two other folders
     - 1
     - 114, three times
     - 79.92 MHz, three times
     - 120.57 MHz, three times
   * - 6acce4a seed 7, the flow's placed netlist, in the flow's run of 6acce4a and in the release run
     - 1
     - 85 and 138
     - 89.33 and 88.99 MHz
     - 128.32 and 114.92 MHz

The two one-thread routes of the scratch placed netlist were identical to the byte. The flow's route
of the same placement differs from them because the scratch placed netlist carried the
``--timing-allow-fail`` setting and the flow's does not, so a route repeats only from the same
placed netlist with the same settings. Of the two further two-thread routes of 879cc15's seed 6, one
carried that setting and the other did not, so their spread is not wholly that of the threads. On the
placement of c08ad1e one route on one thread and one on two threads of the same inputs came out
alike (84 iterations, corr 76.15 MHz, sys 99.28 MHz, ``runs/full_run_c08ad1e.md``), so a route on two
threads can repeat, but nothing makes it. On one thread, the three routes of the release run's seed 4
placement were identical to the byte, but the same input had routed differently in the flow's run of
6acce4a, and seeds 1, 3 and 6 routed differently twice on one machine within four hours. A copy of
router2's source (of nextpnr's main line, not checked against 0.11.1) routes the nets of four quadrants
of the die on threads of their own whatever ``--threads`` says. Three days
later, on another machine of the same kind, all seven converged routes of the same placed netlists
came out with every clock of the release run to the hundredth of a MHz
(``runs/full_run_7acba3a_ripup.md``). A seed that meets every clock once is still no promise for the
next run of ``make full``, but with ``--tmg-ripup`` a route that converges cannot miss a target.

Seeds
-----

The flow places and routes the committed seed, ``SEED`` (4), in ``build/pnr`` and the side seeds,
``SEEDS`` (2, 7 and 8), in ``build/seed2``, ``build/seed7`` and ``build/seed8``, with the same
nextpnr options. ``make seeds``, part of ``make full``, requires the committed seed and at least
one of the three side seeds to meet every clock and hold. No nextpnr command carries an allow-fail
option.

.. list-table::
   :header-rows: 1

   * - Step
     - Committed seed
     - Side seed
   * - Route
     - nextpnr stops with an error on a missed clock target, and the step fails
     - ``scripts/seed_route.py`` accepts the exit only when every error line of the log is a missed
       clock target and the report was written. Any other error, a stalled route that reaches the
       time limit included, fails the step.
   * - Clock check
     - ``scripts/timing_check.py`` fails on a missed clock
     - ``timing_check.py --side-seed`` reports a missed clock without failing
   * - Hold and crossing checks
     - fail the step on a violation
     - fail the step on a violation
   * - Verdict
     - ``scripts/seed_summary.py`` reads each seed's results, writes ``build/seeds.md`` and fails
       unless the committed seed and one side seed meet every clock and hold
     -

A side seed may therefore miss a clock, but its route must finish and its hold and crossing checks
must pass, or ``make seeds`` fails before the summary. ``seed_summary.py`` also fails when fewer than
three side seeds are given or when a report lacks a figure for one of the plan's clocks (tx90, which
drives only output cells, has none). ``build/seeds.md`` holds one row per seed with each clock in MHz
and the result.

The seeds of 6acce4a
~~~~~~~~~~~~~~~~~~~~

The side seeds 2, 7 and 8 were chosen from eight seeds of 6acce4a routed on two threads, as the flow
then routed. Seeds 2, 4 and 8 met every clock there. The placed netlists of seeds 4, 2, 7 and 8 were
then routed on one thread, and the flow's own run followed (``runs/full_run_6acce4a.md``):

.. list-table::
   :header-rows: 1

   * - Seed
     - Two threads, scratch
     - One thread, scratch
     - One thread, the flow's run
   * - 1
     - sys 96.34 MHz
     - not routed
     - not routed
   * - 2
     - met
     - sys 119.19 MHz, sdram 79.58 MHz
     - sys 122.76 MHz
   * - 3
     - corr 79.90 MHz, sys 114.43 MHz
     - not routed
     - not routed
   * - 4
     - met
     - met
     - met (committed)
   * - 5
     - stalled, lowest 449 overused wires at iteration 54
     - not routed
     - not routed
   * - 6
     - corr 70.83 MHz, sys 116.02 MHz
     - not routed
     - not routed
   * - 7
     - sys 118.51 MHz
     - met
     - met
   * - 8
     - met
     - met
     - sys 122.68 MHz

A route marked met meets every clock target, a clock given in the table is one that missed, and hold
and the crossings were met on all routes that converged. In the flow's run the committed seed met sys
with 0.15 ns and sdram with 0.47 ns to spare, and side seeds 2 and 8 missed sys by 0.15 ns. The record
does not say why seed 7 was routed on one thread rather than seed 1, which like seed 7 missed only sys
on two threads.

The seeds of the release netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since the flow routes with ``--tmg-ripup``, a route that converges meets every clock, so the choice
of seed is a choice among the routes that converge. The netlist of the release placed on seeds 1 to 8
and routed with the flow's options gave these (``runs/full_run_7acba3a_ripup.md``):

.. list-table::
   :header-rows: 1

   * - Seed
     - Route
     - corr
     - sys
     - sdram
   * - 1
     - converged, 91 iterations
     - 85.00 MHz
     - 126.02 MHz
     - 122.44 MHz
   * - 2
     - converged, 159 iterations
     - 87.17 MHz
     - 125.19 MHz
     - 120.15 MHz
   * - 3
     - converged, 174 iterations
     - 85.70 MHz
     - 128.53 MHz
     - 100.55 MHz
   * - 4
     - stalled, lowest 125 overused wires at iteration 95
     -
     -
     -
   * - 5
     - converged, 132 iterations
     - 83.42 MHz
     - 128.68 MHz
     - 101.96 MHz
   * - 6
     - stalled, lowest 384 overused wires at iteration 62
     -
     -
     -
   * - 7
     - converged, 186 iterations
     - 85.70 MHz
     - 128.24 MHz
     - 110.39 MHz
   * - 8
     - stalled, lowest 486 overused wires at iteration 65
     -
     -
     -

Hold and every crossing bound are met on the five converged routes. The side seeds stay 2, 7 and 8,
and the committed seed moved from 4, which stalled, to 1, the converged seed outside the side seeds
with the most margin on corr and sdram.

Congestion of the stalled seeds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``--router2-heatmap PREFIX`` router2 writes four tables after every iteration: the overuse of
each tile, a histogram of each wire type by the number of nets bound to it, the use of each wire
type and the overuse of each net. ``scripts/congestion_report.py`` reads them with the route's log
and the placed netlist, and gives the overused wires of each column band of the regions above and of
each unit, by the hierarchy of the net's driving cell::

   python3 scripts/congestion_report.py PREFIX --log nextpnr.log \
       --netlist build/seed4/aniseed_top.placed.json --iterations 20,40,60,lowest,last \
       --window 40:120 --markdown seed4.md --picture seed4.png

It stops with an error when an iteration of the log lacks one of its tables, when a line cannot be
read, or when a table disagrees with the router's own line for that iteration. The wire count, the
overused wires and the overuse must come out exactly, so a table of another route or a truncated one
is refused. The picture shows each tile's overuse summed over the window on a log scale, with the five
regions outlined.

The placed netlists of the release's seeds 1, 4, 6 and 8 were routed with the flow's route settings
and the heatmap option, four side by side, each stopped after 25 minutes. A route with the option is
a different route of the same placement. It departed from the release route in the first iteration,
and so did a route of the release's own command given other file paths, while each heatmap route
repeated itself to the last iteration on a second run.

.. list-table::
   :header-rows: 1

   * - Seed
     - Release route
     - Heatmap route
     - Overused wires in columns 89 to 104 and on the die, iterations 20, 60 and 100
   * - 1
     - converged, 91 iterations
     - converged, 120 iterations, every clock met
     - 481 of 2,209, 7 of 46, 1 of 3
   * - 4
     - lowest 125 at iteration 95
     - lowest 66 at iteration 107, 4,707 at iteration 180
     - 809 of 2,288, 130 of 176, 65 of 77
   * - 6
     - lowest 384 at iteration 62
     - converged, 203 iterations, sys 123.59 MHz
     - 986 of 2,550, 89 of 127, 18 of 26
   * - 8
     - lowest 486 at iteration 65
     - lowest 406 at iteration 59, 4,686 at iteration 123
     - 1,053 of 2,675, 326 of 427, 1,234 of 1,632

Every route brings the correlator region and the first estimator column down to at most seven overused
wires by iteration 80. What the stalled routes keep is one block, the third estimator's own columns 89
to 104 in rows 64 to 94, around ring 2's block RAMs in rows 70 and 82. It holds 95 to 98 % of the
overuse of those columns and 75 to 81 % of the die's while the routes of seeds 4, 6 and 8 stay near
their lowest, and when seeds 4 and 8 turn upward the overuse spreads outward from it. Seed 1 is
congested in the same block at first and clears it by iteration 80.

The nets in that block belong to three units. Over iterations 40 to 120 the nets of ring 2 carry 23
to 32 % of the overuse of seeds 4, 6 and 8, those of the third estimator 19 to 33 %, and those of the
SDRAM snapshot 23 to 28 %, against 12.5, 2.1 and 8.7 % on seed 1. The snapshot's control logic is
held by no region, and the placer puts 1,179 to 1,469 of its 2,071 logic cells into columns 89 to 104
from row 60 on, beside ring 2's RAMs and group registers, together with part of the network unit's
SDRAM bridge. Seed 1 has 1,094 there, so this count alone does not tell a stalling placement from a
converging one. Neither does the fill of the block, 2,994 to 3,035 LUTs on the stalled seeds and
2,741 to 3,070 on the five converged seeds. The overused wires are general routing only, most of them
span-2 and span-6 wires (``H02``, ``V02``, ``H06``, ``V06``) and wires of no type (``NONE``), and no
block RAM, multiplier or global wire is overused in any iteration.

Note that seed 6's heatmap route converged with no overused wire and no arc below its slack in the
router, and nextpnr's final timing still missed sys by 0.09 ns, through a net of 2.56 ns in the
fourth estimator's divider. It also went 71 iterations without a new lowest overuse before it
converged, so ``scripts/seed_route.py`` would have stopped it as stalled.

The figures argue for keeping the snapshot's control logic and the SDRAM bridge out of rows 64 to 94
of columns 89 to 104, for example with a region of their own toward the SDRAM pins, because of the
logic that no region holds they take the most sites of that block on every seed. The two snapshot
regions tried before were either far behind or failed to legalise (`What the floorplan leaves free`_),
so such a region needs more room than they had. The congestion that remains is small and local, and
the arcs that the ripup finds below their slack grow with it when a route turns upward, which argues
for trying the congestion weight growth and the bounding-box margin again under the timing-driven
ripup. Neither the floorplan nor the route settings were changed. The figures are those of the run
record "Congestion of the stalled seeds of release 1.0", with one picture per seed.

Re-picking the seed
~~~~~~~~~~~~~~~~~~~

When ``make seeds`` fails after a change to the netlist, the new placements of the committed seed
or of the side seeds have lost the closure. Unless you answer the failing paths in the RTL, you pick
the seeds again:

#. Route all eight seeds as side seeds on one thread, ``make -k -j8 seed-1 seed-2 seed-3 seed-4
   seed-5 seed-6 seed-7 seed-8``. Each placement takes ``PNR_THREADS`` (2) threads and each route one,
   and a route on one thread took 8 to 9 minutes beside four others at 6acce4a. ``-k`` keeps the
   other seeds going when one stalls or fails its hold or crossing check.
#. Tabulate the routed seeds with ``scripts/seed_summary.py``, naming any one of them with
   ``--committed`` and the others with ``--side``, and write the table with ``--markdown`` to a file
   of your own. Read a stalled seed's last overuse from its ``build/seedN/nextpnr.log``.
#. Take as the committed seed one that meets every clock, hold and the crossing bounds, and name three
   other seeds as side seeds.
#. Confirm with ``make seeds SEED=n SEEDS="a b c"``. It places the committed seed again in
   ``build/pnr`` and routes it with the same options as ``make seed-n``. That this route equals the
   one of ``build/seedn`` has not been shown by a run, so only this run counts.
#. Set the defaults of ``SEED`` and ``SEEDS`` and the comment above them in the Makefile, and write the
   run record with ``build/seeds.md``.

A release reports all eight seeds routed on one thread, the four that ``make seeds`` judges and the
four others, because the side seeds were picked from routes already seen. ``make survey`` routes the
seeds that are neither committed nor side seeds beside the others and writes all eight to
``build/survey.md``, where a route that stopped shows as such. The release run of 74cfe00, routed
without timing, made that report once, and no seed of eight met sys (``runs/release_run_74cfe00.md``).

Open points
-----------

* The ripup stops once no arc misses, so a converged route near the target meets it with little to
  spare: release 1.0 met sys with 0.01 to 0.4 ns. On the netlist of e1ace0d the committed seed 4 reaches
  sys 130.21 MHz and corr 89.30 MHz, seeds 1 and 7 only 126.79 and 126.81 MHz on sys, and seed 3
  converged and missed sys at 124.60 MHz (``runs/full_run_e1ace0d.md``). A change that makes the routes
  harder shows as a stall, not as a miss.
* The synchronizers of e1ace0d changed the netlist, and its ``make full`` stalled the committed seed 5
  one overused wire short of a route. Seed 4 was taken from that run's routes as the third step of
  Re-picking the seed, with seven of eight reported and seed 6 still routing far from convergence (its
  placement, routed again at 066e48b, stalled at iteration 100), and the committed-seed steps of 83966c1 stand for the confirming ``make seeds``: they gave seed 4's route
  again, to the hundredth of a MHz (``runs/full_run_e1ace0d.md``). Seeds 5, 6 and 8 stall on this
  netlist; where they are congested was not mapped.
* Three of eight seeds of the release netlist stalled with ``--tmg-ripup``, against one of eight of
  7acba3a. The heatmap routes place the stall in the third estimator's columns around ring 2, where
  the unbound snapshot control is placed (Congestion of the stalled seeds), but they are other routes
  of the same placements, so the release routes themselves were not mapped.
* The release-two netlist of ec58dff routed on none of eight seeds, and a trial region for the snapshot
  control in columns 106 to 124 and rows 14 to 66 did not lower its overuse on seeds 1 to 4
  (``runs/full_run_ec58dff.md``). The region was not kept. With the ring RAMs' output registers and
  the wider estimator regions of 9e5ea8f, four of eight seeds converged, and the stalls stay in the
  third estimator's lower rows, below the network unit; regions for the network unit raised the
  placer's wirelength by 4 to 10 % and were not kept (``runs/full_run_8a8d75e.md``).
* Routes of byte-identical placed netlists, with options that differ only in file paths, departed
  from each other in the first iteration, and four of eight outcomes of the placements of 9e5ea8f
  differed between routes by hand and the routes of ``make full`` (``runs/full_run_9e5ea8f.md``). The
  cause is not established. Two ``make full`` runs of the netlist of 3a9f4ad gave the same routes on all
  eight seeds (``runs/full_run_c24b8c2.md``), and seed 5 of e1ace0d gave the same trace in ``build/pnr``
  and in ``build/seed5`` (``runs/full_run_e1ace0d.md``).
* The shadow store is unbound, and binding it beside the corr registers stopped half the routes.
* The router settings were chosen before the block RAM bindings and before timing-driven routing, and
  were not tried again.
* Routes on one thread repeated across two machines for 7acba3a, but earlier pairs differed, so the
  committed seed's figures are not shown to repeat on every machine.
