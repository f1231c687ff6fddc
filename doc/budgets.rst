Budgets
=======

The figures below are derived once here from the data path, the clock plan and the requirements. The
testbench measures the latency and the implementation runs give the resources, and each run record in
``runs/`` compares against these numbers.

Measurement latency
-------------------

The requirement is that a channel's record leaves within 0.5 ms of its segment's last epoch. The worst case
is every satellite's bit edge in the same epoch, so that every estimator holds twelve ready channels at once.

.. list-table::
   :header-rows: 1

   * - Step
     - Clocks
     - Time
   * - Dump, ring write and ready event, all 48 channels at once (384 words at one per corr clock)
     - about 400 corr
     - 4.9 µs
   * - Twelve channels on one estimator, from the first event to the last record: per channel 7 x 512 FFT
       inputs and a 13-clock gap, the metadata passes hidden in the zero points, then the FFT flush and the
       last channel's post-processing (about 470 clocks with the serial CORDIC, the two-clock divider steps, C/N0 and slip test), as the
       estimator's unit testbench counts it
     - 44,276 sys
     - 354.2 µs
   * - Copy of four estimators' records into the measurement queue, twelve clocks from one read strobe to
       the next, nine of which carry the record reader's words
     - 48 sys
     - 0.4 µs
   * - One maximum-size frame ahead on the wire (1,538 byte times)
     -
     - 12.3 µs
   * - Three other estimators' records ahead (110 byte times each, preamble and gap included)
     -
     - 2.6 µs
   * - Total
     -
     - 374.4 µs

The margin is 125.6 µs against 0.5 ms. The estimator's figure is the cycle count of its unit testbench
with twelve events back to back, the copy is the network unit testbench's count (the fourth record's last
word arrives 48 clocks after the record strobe), and the top-level testbench measures the whole chain on
the wire.

A measurement datagram is a frame of 90 bytes: 14 bytes of Ethernet header, 20 of IPv4, 8 of UDP, the
8-byte datagram header, the 36-byte record and the FCS. With the 8 bytes of preamble and the 12 of idle
gap it takes 110 byte times, 0.88 µs at 1 Gb/s.

Ring read deadline
------------------

The window of segment ``k`` holds epochs ``E-59`` to ``E`` of an 80-epoch ring. The writer overwrites
epoch ``E-59`` when it writes epoch ``E+21``, which ends 21 ms after epoch ``E``. The estimator reads the
window within 351 µs in the worst case, so the deadline holds with a factor of about 60. An arming of the
same slot restarts the ring at position 0 and can overwrite part of a window while it is read. The
second metadata pass catches that case and marks the record invalid.

FIFO depths
-----------

.. list-table::
   :header-rows: 1

   * - FIFO
     - Depth
     - Worst-case fill
     - Reason
   * - Sample, sample to corr
     - 8 words
     - 2 words plus one of synchronizer skew
     - the PLL makes the read rate exactly the write rate
   * - Dump, one per engine
     - 512 words (one block RAM)
     - 55 words
     - all five slots can dump on one sample, 11 words each
   * - Ready event, one per antenna
     - 32 events
     - 24 events
     - one event per satellite per 20 ms, and the estimator drains twelve in 351 µs; an arming right after a
       segment end can add a second event per slot within a few samples
   * - Measurement, one per estimator
     - 4 records
     - 2 records
     - one record per 29 µs at most, and a record frame takes 0.88 µs behind at most one 12.3 µs frame
   * - Receive frame, rx to sys
     - 4,096 bytes
     - two 1,518-byte frames
     - the parser takes a byte per sys clock, and the two 125 MHz clocks differ by at most 150 ppm, so a
       frame gains less than one byte on the parser. Frames build up only while the parser waits at its
       park point for the register service, so the FIFO holds two whole frames
   * - Capture, corr to sdram
     - 512 entries (one block RAM)
     - a few entries
     - one word per 12.22 sdram clocks, drained at up to one entry per two clocks (see below)

Capture FIFO
  The capture writes one 32-bit word per two samples, 8.184 M words/s, which is one word every 12.22 sdram
  clocks, and two count entries per 4,096 words. The sdram side takes an entry every second clock while
  its 16-word staging buffer has room, and it has room except while the command engine is held up during
  a capture. The longest hold-up is a write burst that must change rows just as a refresh falls due:
  precharge (up to 9 clocks after the last write data), activate (6), the burst (8), precharge all (9),
  refresh (2) and the reopened row (about 10), under 50 clocks in all, during which about 4 words arrive
  on top of the 8 that start a burst. A fetch never holds up a capture, because a start waits until the
  fetch has ended, and while no capture runs the words are drained without being stored. The 512 entries
  cover 512 x 12.22 = 6,256 sdram clocks (62.6 µs) of hold-up, more than 100 times the longest one. The
  unit testbench stopped the sdram clock for 80 µs to overrun it on purpose, and reported 512 as the
  highest fill.

Correlator sums
---------------

A wiped component lies in -9 to +9 and an epoch holds at most 16,369 samples, so a sum stays within
±147,321. The 20-bit accumulator holds ±524,287 and never wraps. With the quantizer threshold at one noise
sigma, thermal noise alone gives a dumped sum of about 540 RMS per component, and a 50 dB-Hz signal about
10,000, far below the 18-bit dump's ±131,071, so saturation is seen only under strong interference.

Ring capacity
-------------

Two channels of 80 epochs of 8 words take 1,280 of the 1,536 words of three 512 x 36 block RAMs. 24
channel pairs take 72 block RAMs.

Memory bandwidth
----------------

The capture writes 16 bits x 16.368 MS/s = 32.7 MB/s. The SDRAM moves 400 MB/s at 100 MHz and 32 bits, of
which the requirements take 70 %, 280 MB/s, as usable. The controller asks for a refresh 700 clocks after
the last one, and the worst wait above keeps every interval under 750 clocks against the 780 of the
specification. A refresh with its precharge all and the reopened row costs about 25 clocks of 700, 3.6 %.
A burst of 8 words takes 8 of the 97.8 clocks in which its words arrive, 8.2 %, and a row change every
64 bursts adds about 0.2 %, so the controller is busy about 12 % of the time while it captures. The
64 MiB array holds 64 x 2^20 / 32.736e6 = 2.05 s.

Ethernet bandwidth
------------------

The stream sends 48 records every 20 ms, 2,400 datagrams a second of 110 byte times each, 2.1 Mb/s of the
1,000 Mb/s link.

Clocks
------

The design uses seven clocks (sample, corr, sys, tx90, rx, sdram and ref) and the corr reset on eight of the
device's sixteen global clock lines.

Resources
---------

.. list-table:: Estimates of the requirements, against which each full run reports
   :header-rows: 1

   * - Unit
     - Count
     - LUTs
     - Block RAMs
     - Multipliers
   * - Front-end capture, blanking, statistics
     - 4
     - 2,400
     - 4
     - 0
   * - Satellite predictor
     - 12
     - 4,800
     - 0
     - 0
   * - Correlator engine
     - 10
     - 17,000
     - 10
     - 0
   * - History rings
     - 1
     - 1,200
     - 72
     - 0
   * - Block estimator
     - 4
     - 24,000
     - 40
     - 96
   * - MAC, UDP, register bus
     - 1
     - 3,000
     - 6
     - 0
   * - SDRAM snapshot
     - 1
     - 2,000
     - 4
     - 0
   * - Supervisor and PPS
     - 1
     - 600
     - 0
     - 0
   * - Total
     -
     - 55,000
     - 136
     - 96

The SDRAM snapshot unit (``sdram_snapshot`` with ``synth_ecp5 -nowidelut`` alone, see
``runs/ooc_sdram.md``) takes 1,686 LUT4 and 290 carry cells, 2,266 LUTs with each carry cell counted as two,
which is 13 % over its 2,000. It also takes 1,331 flip-flops, 8 distributed RAMs of 16 x 4 bits for the
staging buffer, and 2 block RAMs of its 4, one for the capture FIFO and one for the read-out buffer.

The device has 83,640 LUTs, 208 block RAMs and 156 multipliers. Each estimator takes 24 multipliers: 16 in
the FFT's four complex twiddle multipliers, 4 in the wipe and 2 for the power, 22 in all, so two are spare.
It takes twelve block RAMs, two more than its share of the estimate: the seven of the spectrum store, the
FFT's point store, the L = 512 and L = 128 twiddle tables, the wipe's phasor table and the loader's
first-pass metadata store. The tables and the store are block RAMs because in the fabric they took 834
LUT4 and 419 flip-flops (tables) and 36 distributed RAMs (store) of each estimator, and the image needs
logic cells more than block RAMs. Each correlator engine takes four block RAMs against one in the
estimate, its dump FIFO and three header columns, which as distributed RAMs took 27 of 16 x 4 bits.
With all of them in block RAM, and the carry inputs folded (``flow/fold_carry_inputs.py``), the whole
image packs to 59,296 logic cells and 185 of the 208 block RAMs (``runs/full_run_049c7dd.md``).

Release two baseline
~~~~~~~~~~~~~~~~~~~~

The carrier-to-noise estimate and the slip flag of release two must grow the four estimators by less
than a tenth. The baseline is their usage on the release 1.0 placement, seed 1 of f1752d9, as the
``usage`` step of ``make full`` counts it (``runs/release_1_0.md``): 23,308 logic cells, 48 block RAMs and
88 multipliers. The architecture's figure of 23,015 logic cells came from an earlier netlist, so the limit
is taken from the release route.

.. list-table:: Release-two limits of the four estimators, measured the same way on the release-two route
   :header-rows: 1

   * - Resource
     - Release 1.0
     - Limit
   * - Logic cells
     - 23,308
     - below 25,639
   * - Block RAMs
     - 48
     - 52 at most
   * - Multipliers
     - 88
     - 88, none added
