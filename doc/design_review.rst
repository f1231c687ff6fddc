Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through
it. Each row below is a fault shown by such a case, the fix that the specification carries, and the test or
run that covers it. The status column says whether that test or run exists and passes at the commit named in
the README, where the top-level results come from the full testbench run in ``runs/``. A row that is open stays in the README's known issues.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - A single extra or missing sample clock edge keeps the 8.192 µs edge count inside 133 to 135, PLL 1
       stays locked, and all 48 channels slip by 1/16 chip while staying valid.
     - serious
     - A corr-domain monitor checks that the synchronized sample-clock toggle changes every 4 to 6 corr
       clocks. The sys-domain window stays for a lost or off-frequency clock.
     - Top-level test: clock glitch. Unit test of the sample FIFO with a corr clock that is not 5 times.
     - passes (top-level and unit)
   * - DR-2
     - After power-up or a corr reset no predictor is armed, so a set committed for the next boundary is
       never applied and every later write to that shadow set is refused.
     - serious
     - An arming set names its load sample count. Updates apply at a named segment. A corr reset ends every
       pending commit (result 5, ended by reset).
     - Top-level test: arming from cold. Top-level test: clock loss with commits pending.
     - passes
   * - DR-3
     - A corr register read is in flight when the sample clock stops. The bridge waits for an acknowledge
       that never comes and Ethernet stops answering.
     - serious
     - The bridge answers bus error at once when the target is in reset, ends an open access with bus error
       when the target's reset asserts, and resets its handshake flops on both sides.
     - Unit test of the bus bridge. Top-level test: access at each reset.
     - passes (top-level and unit)
   * - DR-4
     - The first segment after arming reads 60 epochs of which at most 20 belong to the arming, and the
       record goes out valid.
     - serious
     - Each metadata word carries its epoch count and arming number. A window is valid only with 60
       consecutive epochs since the arming and none partial.
     - Top-level test: arming from cold, armed at a bit edge with a full epoch 0 (two invalid records,
       the third valid and bit-exact). An arming in mid-bit adds one more invalid record.
     - passes
   * - DR-5
     - The estimator wipes epochs with the newest bit sign after the correlator has applied the next set,
       so about half of all bit edges are wiped with the wrong sign.
     - serious
     - The metadata word carries the applied bit sign and set number. The ready event carries the
       segment's carrier frequency word, so the wipe depends only on what was applied. This replaces the
       plan's four stored sets per satellite, which the estimator would otherwise need only for the
       frequency.
     - Top-level test: bit signs (alternating signs and a frequency step in every segment).
     - passes
   * - DR-6
     - Two slots of one engine end their epochs on the same sample and one dump overwrites the other.
     - serious
     - Each engine holds a dump per slot in distributed RAM and a dump FIFO that takes all five slots' dumps.
     - Top-level test: aligned epochs, every ring word checked. Unit test of the correlator side.
     - passes (top-level and unit)
   * - DR-7
     - The spectrum store held only powers, so the peak bin's phase could not be computed without a re-run.
     - moderate
     - The spectrum store keeps complex bins.
     - Bit-exact phase comparison in every top-level test.
     - passes
   * - DR-8
     - On a noise-only channel the peak falls on tap 0 or 6, and early-late reads a tap that does not exist.
       A fully blanked window makes both divide denominators zero.
     - moderate
     - Early-late runs only for peak taps 1 to 5, otherwise the record is flagged edge tap. A zero
       denominator makes the record invalid.
     - Top-level test: noise and blanking. Unit test of the estimator (edge tap, all-zero window).
     - passes (top-level and unit)
   * - DR-9
     - Replay detection on the sequence number alone answers a restarted host's new write with the old
       response.
     - moderate
     - Sessions, see the second round. One request in flight per host.
     - Murphi model of the register protocol. Top-level tests: duplicated request, restarted host.
     - passes (model and top-level)
   * - DR-10
     - A Gray pointer crossing from sys to corr can step every 8 ns, so a bound of one destination period
       allows two steps in flight.
     - moderate
     - Every crossing path is held under the shorter of its two clock periods.
     - Crossing report of every full place and route, from the routed SDF.
     - passes on the release run (worst bounded path 6.688 ns against 8 ns)
   * - DR-11
     - ECP5 true dual-port block RAM is at most 1K x 18 per port, so 36-bit rings would need 96 RAMs.
     - moderate
     - The rings use the 512 x 36 pseudo-dual-port mode.
     - Utilization report of the first full synthesis: 72 ring RAMs.
     - passes: 72 ring RAMs

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-12
     - An update set that reaches the corr domain just after its intended boundary puts its bit signs on the
       next segment, and the window goes out valid with one segment of wrong signs.
     - serious
     - An update names the segment at which it applies and is refused as late when that segment has begun.
       Each set carries signs for sixteen segments, and an epoch past them is marked sign missing, which
       makes its windows invalid.
     - Top-level test: late update. Model unit test of the late rule.
     - passes
   * - DR-13
     - An arming whose start count has passed stays pending until the counter wraps, and the slot can
       then neither be corrected nor re-armed. An update to a slot that was never armed also hangs.
     - serious
     - A late arming and an update to a slot that is not armed end at once with their result. A cancel
       command ends a pending commit.
     - Top-level test: late update (late arming case). Unit test of the predictor side.
     - passes
   * - DR-14
     - With replay on address, port, sequence and body, a restarted host tool that reuses its numbering
       gets the stored response and its write is lost. A delayed duplicate of an older request is
       executed again once a newer one replaced the stored entry.
     - serious
     - Sessions opened with a nonce. Within a session only the next sequence number is executed, the last
       one is replayed, and every other is refused.
     - Murphi model (the old rule fails, the session rule passes). Top-level tests: duplicated request,
       restarted host.
     - passes (model and top-level)
   * - DR-15
     - The ready event gives only the epoch count, and a 24-bit count taken modulo 80 disagrees with the
       writer's 0 to 79 pointer after the count wraps, so windows 16 ms old go out valid.
     - serious
     - The epoch count wraps at 5,242,880 (80 x 2^16), so the ring position is always the count modulo 80.
       The event carries the position, and the window check compares every epoch's count.
     - Model unit tests of ``EPOCH_COUNT_START`` across the wrap (counts, wrapped bit, events, records).
       Top-level test: epoch wrap (``epoch_wrap_top``), armings from 5,242,850 and 5,242,875 set
       through ``EPOCH_COUNT_START``, ``EPOCH_COUNT`` read on both sides of the wrap, records and ring
       words bit-exact with windows that span it.
     - passes (model and top-level)

Third round
-----------

This round reviewed the specification itself, against the requirements, by working cases through it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-16
     - A slot is armed again while the estimator reads its window. The new arming restarts the ring at
       position 0, which lies inside the old window in 60 of 80 cases, and tap blocks read after the write
       mix epochs of the new arming into a record flagged valid.
     - moderate
     - The estimator reads the metadata words again after the tap blocks and flags the record window
       incomplete when any of them changed.
     - Unit test of the estimator with a metadata word changed between the passes.
     - passes (unit)
   * - DR-17
     - Six slots are armed just after their segment ends and six others end a segment a few samples later.
       Eighteen events reach a 16-entry event FIFO within 4 µs, and a valid record is lost silently.
     - minor
     - The event FIFO holds 32 events, and an overflow sets a sticky flag.
     - Unit test of the correlator side at 24 events.
     - passes (unit)
   * - DR-18
     - A PLL 1 lock drop shorter than a sys period resets the corr domain but counts no restart and records
       no cause.
     - moderate
     - The supervisor stretches any lock loss into sys through a reset synchronizer.
     - Unit test of the supervisor (short lock glitch).
     - passes (unit)
   * - DR-19
     - A wipe product clamps silently, for example a dump of (100,000, 100,000) at 45 degrees gives 141,421,
       and the record stays unflagged.
     - minor
     - A clamp in the wipe sets the record's saturation flag.
     - Unit test of the estimator at full scale.
     - passes (unit)
   * - DR-20
     - A code rate far from nominal makes epochs longer than the 16,369 samples that the accumulator range
       assumes, and a sum can wrap unflagged.
     - minor
     - A set whose code rate is more than 50 ppm from nominal is refused.
     - Unit test of the corr registers (``tb/unit/corr_a/code_rate_tb.sv``, Verilator and Icarus): an
       arming, an update and an update to an unarmed slot at 0, 268,422,033, 268,422,034, 2^28,
       268,448,878, 268,448,879 and 2^32 - 1, refused outside the range with ``SET_STATUS`` unchanged.
       Model unit test of the code rate range.
     - passes (unit and model)
   * - DR-21
     - An update committed for segment 0 while segment 65,530 runs is late under a plain compare.
     - minor
     - Segment numbers compare modulo 2^16 with a half-range rule.
     - Model unit test of the late rule across the segment wrap. Top-level test: epoch wrap
       (``epoch_wrap_top``), armings at segments 65,534 and 65,535. Updates for segment 0 committed while
       65,534 and while 65,535 runs are applied, and an update for 65,535 committed while 0 runs is late.
     - passes (model and top-level)

Fourth round
------------

This round reviewed the specification of the snapshot capture, the capture read-out, the PPS unit, the
front-end statistics and the front-end SPI against the requirements before their RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-22
     - An sdram reset alone restarts the controller's word count while the corr side is in mid-stream, so
       every stored word's sample count is wrong by the stream position, with no error.
     - moderate
     - The corr side writes the 48-bit sample count into the capture FIFO every 4,096 words and after
       every start, FIFO reset or overflow, and a start is refused until a count has arrived.
     - Top-level test: sdram reset alone (``reset_sdram_alone``), a reset forced on sdram alone in
       mid-capture, then captures whose read-out words (1,024 words, and those of a read-out cut by a later
       reset) are compared with the fed samples at the counts that ``OLDEST_SAMPLE`` gives. Unit testbench of
       the SDRAM controller: an sdram reset with the stream running, then a capture checked word by word.
     - passes (top-level), see the full testbench run. Passes (unit).
   * - DR-23
     - After one capture FIFO overflow every start is refused until a corr restart, which the host cannot
       cause, and a word written after the gap can be stored with the count of a lost word.
     - moderate
     - The sample count entries mark the gap. A count that disagrees with the controller's own stops the
       capture as overflow, and the next count allows a new start.
     - Unit testbench of the SDRAM controller: the sdram clock stops for 80 µs in mid-capture until the
       capture FIFO overruns (``FIFO_HIGH_WATER`` 512). The capture stops as overflow with every stored word
       at its sample count, and a start after the next count entry is taken and its 4,096 words are checked
       word by word.
     - passes (unit)
   * - DR-24
     - With 8-word bursts and every byte mask low, the last burst of a wrapped capture overwrites up to
       seven of the oldest stored words (``LAST_ADDRESS`` 52 overwrites 53 to 55).
     - moderate
     - The controller writes the words it holds at every stop and masks the rest of the burst with DQM.
     - Unit testbench of the SDRAM controller: a wrapped capture of 1,024 words that ends at ``LAST_ADDRESS``
       56 (``OLDEST_ADDRESS`` 57) with the rest of the last burst masked, and all 1,024 stored words compared,
       57 to 63 among them. The top-level tests ``capture_wrap`` and ``capture_large`` compare every stored
       word in the SDRAM model but do not choose where the last burst ends.
     - passes (unit)
   * - DR-25
     - A ``CAPTURE_CONFIG`` write after the stop changes the buffer size that the read-out uses, so reads
       return words of another region with status ok.
     - moderate
     - ``CAPTURE_SIZE`` is latched at the start and used by the read-out until the next start.
     - Top-level test: buffer wrap (``capture_wrap``, ``capture_wrap_drift``). After the stop
       ``CAPTURE_CONFIG`` is written with 2^12 words. ``CAPTURE_STATUS`` keeps the latched size of 2^10,
       all 1,024 stored words read from the oldest are compared with the fed samples, 12 words from 0x3FB
       wrap to address 0, and a read at 0x400 is not stored.
     - passes (top-level), see the full testbench run
   * - DR-26
     - With two 256-word requests in flight the read-out reaches line rate only if the host answers within
       about 5 µs; at a typical 50 µs it gives 33 MB/s.
     - moderate
     - A request asks for up to 4,096 words, answered as 256-word datagrams while the next 256 words are
       fetched. The framer chooses the next frame and sums its IPv4 header in the last six clocks of the
       MAC's gap, and starts it in the first clock the MAC is idle, so datagrams leave 12 bytes apart.
     - Unit test of the network unit: a request of 4,096 words answered in 16 datagrams of 256 words, with
       gaps under 64 byte times. Top-level tests: 1,000 words in four datagrams (``readout_requests``), and
       two requests in flight at 90 % of the link rate or more (``capture_wrap``). Top-level test of a late
       host (``readout_late_host``): 30,018 stored words are read in requests of 4,096 words, two in flight,
       each next request sent 50 µs after the last datagram of a request, and every word is compared with
       the fed samples. The sustained rate from the first datagram to the last must reach the link's rate
       for the same datagrams, each frame with 8 bytes of preamble and a 12-byte gap (8.848 µs for 256
       words, 115.7 MB/s). The full-size capture (``capture_full``) is not part of the full testbench run.
     - tested (top-level): 115.7 MB/s sustained against the bound of 115.7 MB/s, 8.848 µs from the last
       datagram of a request to the first of the next, as between two datagrams of one request, and a
       shortest gap of 12 bytes between frames. Before the framer summed the header ahead, the case gave
       113.3 MB/s with 35-byte gaps
   * - DR-27
     - Read data captured on sdram_ck and moved into the sdram domain form a 5 ns path that the crossing
       rule would bound at 10 ns.
     - moderate
     - Read data are captured on the falling edge of the sdram clock, so the half-cycle path stays inside
       one clock and is timed.
     - Place and route of the I/O shell around a core stand-in with the real snapshot unit, seeds 1 and 2:
       the 32 half-cycle paths, held to 5 ns from the routed SDF because nextpnr times I/O registers on
       the rising edge, reach at most 2.64 ns. The unit testbench of the SDRAM controller fails with read
       data one clock late. ``make io-timing`` holds the same paths and the DQ output enables to their
       budgets on the routed SDF of the committed seed of the whole image.
     - met in the routed image: on the flow's route of commit 6acce4a, seed 4, the half-cycle paths take
       at most 2.32 ns (2.52 ns with 0.2 ns of clock skew) against 5 ns and the latest DQ enable 2.38 ns
       against 3.0 ns (run record "I/O timing checks on the routed image"), and on the release route of
       commit f1752d9, seed 1, 2.835 ns against 5 ns and 2.636 ns against 3.0 ns (run record "Release
       1.0, commit f1752d9")
   * - DR-28
     - ``PPS_IN_WINDOW``'s reset value 0x00FA0070 is not the stated 16,384,368 samples.
     - minor
     - The reset value is 0x00FA0170.
     - Top-level test: PPS (``pps``), ``PPS_IN_WINDOW`` read as 0x00FA0170 at reset and after a corr restart.
       Unit testbench of the statistics and PPS units (reset value).
     - passes (top-level), see the full testbench run. Passes (unit).
   * - DR-29
     - A statistics interval of 16 samples is shorter than a burst read of a block, so the first and last
       interval numbers never agree.
     - minor
     - ``STATS_INTERVAL`` below 1,024 samples is refused.
     - Unit testbench of the statistics and PPS units, built with a minimum of 16 samples: 15 is refused and
       100 is taken. Top-level test: PPS (``pps``), ``STATS_INTERVAL`` 1,023 refused with the register
       unchanged, 1,024 taken, then the old value restored. Top-level test: front-end statistics
       (``fe_statistics``) at intervals of 6,000 and 4,000 samples, with burst reads aimed across interval
       ends.
     - passes (top-level), see the full testbench run. Passes (unit).
   * - DR-30
     - The 48-bit compares of the PPS output and the PPS trigger fail when the sample count wraps after
       199 days, and the output stops.
     - minor
     - Compares are made modulo 2^48 with a half-range rule.
     - Unit testbench of the statistics and PPS units, with the sample count started 3,000 samples before
       2^48: pulses every 25 samples run on across the wrap, a start committed across it stops the output
       where it should, and an enable with its start just across the wrap is taken and one just behind it
       refused. Unit testbench of the SDRAM controller from 2^48 - 6,500: a PPS trigger set past the wrap
       takes the stamp after it, not the one before. A 49-bit pulse compare and plain compares planted in
       a copy of the RTL failed these checks.
     - passes (unit). The top level cannot preset the sample count.
   * - DR-31
     - ``PPS_IN_COUNT`` and ``PPS_OUT_NEXT`` can be read half old and half new, and a start written in two
       halves can straddle a pulse.
     - minor
     - A read of the low half latches the high half, and a write of the start's high half commits it.
     - Top-level test: PPS (``pps``), which reads ``PPS_IN_COUNT`` and ``PPS_OUT_NEXT`` and writes
       ``PPS_OUT_START`` as two-word bursts. Unit testbench of the statistics and PPS units: a low half of the
       start written alone changes no pulse, and the start applies once its high half is written. With the
       sample count started 3,000 samples before 2^32, the high halves of ``PPS_OUT_NEXT`` and of
       ``PPS_IN_COUNT`` read after the count or a new stamp has crossed 2^32 are the latched ones, and the
       checks fail with the latches removed.
     - passes (unit and top-level). The latch is not seen at the top level, where every count stays
       below 2^32.
   * - DR-32
     - Catching up a start that is already past, one period per sample, can take as long as the run has
       lasted, with no pulse meanwhile.
     - minor
     - An enable whose start is not ahead is refused, and a committed start that has passed stops the
       output with a flag.
     - Top-level test: PPS (``pps``), an enable with its start 3.5 periods past is refused and no pulse
       follows, and a start committed behind the next pulse stops the output after that pulse with
       ``PPS_OUT_CONTROL`` reading 2. Unit testbench of the statistics and PPS units (both cases).
     - passes (top-level), see the full testbench run. Passes (unit).
   * - DR-33
     - The capture registers do not say which corr run their sample counts belong to.
     - minor
     - The counts refer to the run in which the capture started, and the host reads ``RESTART_COUNT`` at
       the start. A corr reset during the capture stops it as sample stream lost.
     - Top-level test: capture stopped by a corr reset (``capture_corr_reset``), stopped as sample stream
       lost, every stored word compared in the SDRAM model and read back during and after the restart, a start
       refused while the stream is lost. Top-level test: corr reset alone (``reset_corr_alone``),
       ``RESTART_COUNT`` 1 and a read-out of the stopped capture. Unit testbench of the SDRAM controller (corr
       reset during a capture).
     - passes (top-level), see the full testbench run. Passes (unit).
   * - DR-34
     - The crossing table has no rows for the capture FIFO, the read-out buffer and its handshake, so the
       crossing check of the first full run with the controller fails.
     - minor
     - The crossings of the capture and read-out are listed in the clock plan with their bounds.
     - Crossing check of the full place and route (``make crossings``) against the crossing table of the clock
       plan. On the routes of commits 2475e6d and 4fcbc16, seeds 1 to 4, it passes with 15 domain pairs,
       corr to sdram and sdram to sys among them, no undocumented pair and no bounded path at or over its
       bound.
     - passes on the routed image
   * - DR-35
     - Two hosts that keep the read-out busy starve ARP and ICMP replies for the whole read-out.
     - minor
     - A waiting ARP or ICMP reply goes ahead after at most 16 read-out datagrams.
     - Unit test of the network unit: an ICMP echo request, and in another test an ARP request, sent while
       two read-out requests of 4,096 words (32 datagrams) are answered, are each answered after 16
       datagrams, and every read-out datagram arrives whole and in order.
     - passes (unit)

Release two
-----------

This round reviewed the release-two section of the architecture (the carrier-to-noise estimate and the
slip flag) against the requirements, by working cases through it. The fixes are in the data path
specification, sections Carrier-to-noise density, Slip state, Continuity and Slip test.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R2-1
     - An update set that raises ``F`` by 20 Hz leaves a frequency step inside the next two windows if
       each epoch is wiped against its own set, so ``fw`` moves over three records, the slip test
       false-flags and C/N0 at 45 dB-Hz falls by up to 9.6 dB.
     - serious
     - The wipe refers every epoch of the window to ``F(k)``, and the step test removes ``d[1]/256``,
       the change of ``F`` between the two records' segments.
     - Model: C/N0 and slip figures on streams with update sets that change ``F`` by up to 50 Hz
       (accuracy record). Top-level test: update sets of 20 and 50 Hz mid-track (``update_offsets``).
     - passes in the model from 35 to 45 dB-Hz and misses at 50 dB-Hz with updates (README); passes (top-level)
   * - R2-2
     - Two estimator multipliers taken as free and one or two more for the vertex product need 108 to
       112 multipliers, which do not fit the estimator columns as bound.
     - moderate
     - Tap sums by Parseval from the bin powers of the peak search, and the vertex correction as a
       serial shift and add. No multiplier is added.
     - Usage report of the release-two route: 88 multipliers, estimator logic cells against the release
       1.0 figure plus a tenth (Budgets, Release two baseline).
     - met on the committed seed's route, seed 4 of 83966c1 on the netlist of e1ace0d (24,854 logic
       cells against the limit of 25,639, 48 block RAMs, 88 multipliers, ``runs/full_run_e1ace0d.md``);
       release 2.0 is not made
   * - R2-3
     - Tap sums formed at the wipe output are overwritten by the next channel's tap 0 before the search
       picks the peak tap, so a channel peaking on tap 0 reads its successor's sum.
     - moderate
     - Sums are formed at the FFT output in stream order, and the peak tap's sum is latched when the
       search ends.
     - Top-level test: back-to-back channels at different C/N0 with peaks on tap 0 and tap 6
       (``back_to_back_taps``). Unit testbench of the estimator (``edge_taps_cn0``).
     - passes (top-level and unit)
   * - R2-4
     - A quarter-cycle phase step gives at most 0.137 cycle of residual over three overlapping windows,
       and a whole-cycle step leaves the samples unchanged, so targets on those steps can only be met by
       raising false flags.
     - moderate
     - The flag is scored against the unwrap error of a host that unwraps with ``fw``: false flags on
       clean streams and on update sets, and detection of half-cycle steps, wrong bit signs and jumps
       of the true frequency.
     - Model: slip figures at 30, 35 and 45 dB-Hz (accuracy record). Top-level tests: a half-cycle
       carrier step (``carrier_step_slip``) and a wrong predicted bit sign (``bit_sign_slip``).
     - model figures recorded; passes (``bit_sign_slip``); ``carrier_step_slip`` is a listed miss
   * - R2-5
     - The coherent power in tap-sum units is the vertex times 512/60, not a power of two. Undoing only
       the 1/512 puts every record at the C/N0 ceiling.
     - moderate
     - The ratio is formed as ``(512*V - T)/(60*T - 512*V)``, so the factor is a shift and a shift and
       subtract, stated once.
     - Model: C/N0 bias from 30 to 55 dB-Hz, within ±1 dB of the effective figure from 35 to 50 dB-Hz
       (accuracy record).
     - met from 35 to 50 dB-Hz on clean streams
