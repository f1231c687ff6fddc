Bit-exact model
===============

The Python package ``model`` computes every value that the correlator and estimator units produce,
from the sample words and the host's register writes. It follows the data path specification step by
step in integer arithmetic, so the top-level testbench can compare ring words, ready events, register
reads and measurement records bit for bit. The same package generates the test cases and the accuracy
figures.

The model holds the values, not the timing. The sample FIFO, the engine slots, the dump FIFOs and the
ring writer change when a word is written but never what is written, so they are not modelled. The
network unit is not modelled either, because a record leaves it unchanged.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``ca_code``
     - C/A code of PRN 1 to 32 from G1 and G2
   * - ``predictor``
     - code and carrier NCOs, flags, segments, sets, one arming of a predictor
   * - ``correlator``
     - sample decoding, blanking, carrier wipe table, accumulators, dump, tap and metadata words
   * - ``rings``
     - ring positions, RAM addresses, ready event packing
   * - ``estimator``
     - window check, wipe phasor, FFT, peak search, divides, CORDIC, C/N0, slip state and test, record
       and datagram
   * - ``float_estimator``
     - the estimator in double precision, for the fixed-point loss
   * - ``registers``, ``system``
     - slot registers and commits, ``EPOCH_COUNT_START``, and the run over a whole case
   * - ``signal``, ``host``, ``truth``
     - antenna array signals, host predictions, errors against the truth
   * - ``cases``, ``accuracy``
     - the case generator and the accuracy figures

Each step is a separate function, so a unit testbench can call the one it needs. ``fft_stream`` takes a
batch of 512-point rows and returns them in the FFT's output order. With ``exact=True`` it runs the same
sequence of operations without rounding, which is how the reference algorithm is checked against
``numpy.fft``. ``estimate`` takes the 60 x 8 ring words of a window, the ready event, the slot's
frequency history and its slip entry, and returns the 36-byte record. It updates the history and the
entry as the estimator does.

Running the tests
-----------------

.. code-block:: text

   python3 -m pytest tests/model
   MODEL_ALL_CASES=1 python3 -m pytest tests/model

The first command takes about 10 s and generates the ``smoke`` case. The second also generates every
other case, which takes about a minute. Every check also runs on a corrupted input and must fail
there, so each run shows that the checks can fail.

Test cases
----------

You write one case into a folder with

.. code-block:: text

   python3 -m model.cases NAME --out build/cases/NAME
   python3 -m model.cases --list

The definitions are the JSON files in ``tests/cases`` that hold ``satellites`` and ``duration_ms``. A
case is deterministic from its definition. Fields that a definition leaves out (Doppler, line of sight,
bit edge, prediction errors) are drawn from its seed.

.. list-table::
   :header-rows: 1

   * - Case
     - Default
     - What it covers
   * - ``smoke``
     - yes
     - four satellites, 66 ms, two slots with update sets
   * - ``arming_cold``
     - yes
     - twelve armings from cold at a bit edge with a full epoch 0, so segments 0 and 1 are flagged and
       segment 2 is valid
   * - ``aligned_epochs``
     - yes
     - all 48 channels end every epoch and segment on the same sample
   * - ``bit_signs``
     - yes
     - alternating navigation bits, ``D`` other than 0, an update set in every segment
   * - ``noise_blank``
     - yes
     - one satellite absent, antenna 3 blanked by ``BLANK_CONTROL`` bit 0, interference pulses on antennas
       1 and 2 with pulse blanking on antenna 1 only
   * - ``late_update``
     - yes
     - an update committed 3 ms into its segment, a late arming on a running and on an idle slot, an
       update to a slot that is not armed
   * - ``epoch_wrap``
     - no
     - epoch counts that wrap 30 epochs after arming
   * - ``epoch_wrap_top``
     - no
     - six satellites whose epoch counts and segment numbers both wrap, armed in two groups from
       5,242,850 and segment 65,534 and from 5,242,875 and segment 65,535, with updates committed across
       the segment wrap that are applied or late, and ``EPOCH_COUNT`` read on both sides of the wraps.
       It runs 106 ms, so that every channel has valid records after the wraps.

Every default case arms at about 2 ms and runs 66 ms (``smoke``) or 86 ms.

The wrap cases reach the wraps through ``EPOCH_COUNT_START``. Each entry of ``epoch_count_start`` is
written at its time and read back, and the model gives every arming the value in force at its load
sample. It refuses a case in which such a write can still be in flight at a load.

.. list-table:: Definition fields
   :header-rows: 1

   * - Field
     - Meaning
   * - ``seed``, ``duration_ms``, ``default``
     - random seed, length of the run, whether the case is in the default list
   * - ``antennas``
     - antenna positions in metres (east, north, up), a 1 m square by default
   * - ``satellite_defaults``, ``satellites``
     - per slot: ``prn``, ``cn0``, ``doppler``, ``doppler_rate``, ``azimuth``, ``elevation``,
       ``bit_edge_ms``, ``bits`` (``random``, ``alternating`` or ``ones``), ``spacing``, the host errors
       ``frequency_error``, ``rate_error``, ``code_error`` (samples) and ``carrier_error`` (cycles),
       ``load_ms``, ``epoch0`` (``any``, ``epoch_edge`` or ``bit_edge``), ``arming_commit_ms``,
       ``updates`` (``every`` or a list of segment indices), ``update_frequency_error``,
       ``update_lead_ms`` (how long before its segment an update is committed, 16 by default),
       ``epoch_reads`` (epochs of the arming in whose middle ``EPOCH_COUNT`` is read, ``[25]`` by
       default), ``armed``
   * - ``aligned``
     - every slot takes the code phase, ``C``, ``L`` and ``b`` of the first slot
   * - ``blank_control``, ``pulses``
     - ``BLANK_CONTROL`` values per antenna, and interference pulses (``antenna``, ``start_ms``,
       ``length_ms``, ``power_db``, optional ``count`` and ``period_ms``)
   * - ``actions``
     - ``late_update``, ``late_arming`` and ``unarmed_update`` commits, and ``rearm``, an arming of an armed
       slot at ``load_ms`` committed ``lead_ms`` before it
   * - events, per slot
     - ``phase_steps``, ``frequency_jumps``, ``wrong_segments`` and ``frequency_offsets``, described under
       Signals
   * - ``epoch_count_start``
     - ``EPOCH_COUNT_START`` writes (``write_ms``, ``epoch``, ``segment``). Updates and late updates name
       segment indices of the arming, which are written as the segment numbers ``K0`` plus the index.
   * - ``sample_count_start``
     - the first sample count of the stream, which the bench passes to the design as
       ``+sample_count_start``. The model runs from 0, and the load counts of the host lines, the
       timestamps of the records and those of the ready events move by the start modulo 2^48.
   * - ``checks``
     - record properties that the bench checks on top of the bit-exact compare, each with a ``label``
       and a ``kind``: ``flags`` (``mask`` and ``value`` in hex), ``tap``, ``cn0`` (each record within
       ``record_tolerance_db`` of its own effective C/N0 and the mean within ``mean_tolerance_db``),
       ``slip_detect`` (over ``segments``, a record flagged slip on every channel whose host unwrap the
       event broke, and the case is refused when the event breaks none) and ``epoch``. The records are
       chosen by channel, slot and segment. Each check is also tried on the model's own records, and the
       generator writes them to ``checks.txt``.

.. list-table:: Case files
   :header-rows: 1

   * - File
     - Contents
   * - ``samples.u16``
     - little-endian 16-bit sample words. Word ``n`` is the sample with sample count ``n``.
   * - ``host.txt``
     - one host line per line, in the order they are sent (see below)
   * - ``records.txt``
     - every expected record as 72 hex digits, byte 0 first, sorted by timestamp and channel
   * - ``ring.txt``
     - ``channel epoch_count`` and the eight ring words (9 hex digits each, word 0 first) of every epoch
       written, in write order
   * - ``events.txt``
     - ``antenna`` and the 131-bit ready event (33 hex digits) of every segment, in push order
   * - ``case.json``
     - the definition, the arming values and load samples, segment end samples and counts

Lines that begin with ``#`` are comments. The final content of a ring position is the last line in
``ring.txt`` with that channel and position.

.. list-table:: Host lines
   :header-rows: 1

   * - Line
     - Meaning
   * - ``<count> write <address> <data>``
     - send a register write when the sample count reaches ``count``
   * - ``<count> expect <address> <data>``
     - send a register read at ``count`` and require ``data``
   * - ``<count> end``
     - the end of the run, equal to the number of sample words

Addresses and data are 8 hex digits without a prefix. Lines are at least 64 samples apart. The model
assumes that a write or read reaches the corr domain within 512 samples of its count. It refuses to
generate a case in which a commit falls within that margin of its deadline. An expected read value
stays constant for at least 4,096 samples after its count. Arming commits reach the corr domain at least
2,000 samples before ``L``, and on-time update commits at least 2 ms before their segment starts.

``records.txt`` lists the records whose timestamp is at most ``end - 16,368``. A record with a later
timestamp can still be in the estimator when the run ends, so the testbench must ignore it. The first
lines of ``host.txt`` point the measurement stream at 192.168.10.1, MAC 02:00:00:00:00:01, UDP port 7010.

Signals
-------

The scene has four antennas on one reference and one signal per satellite. Each signal has its own PRN,
C/N0, Doppler, Doppler rate, line of sight and 20 ms navigation bits. The code follows the carrier
(1540 carrier cycles per chip), and each antenna sees the carrier phase and code delay of its own
position along the line of sight. The complex baseband sum has unit thermal noise per component and is
quantized to 2 bits with the magnitude threshold at one sigma of the total. A C/N0 of 0 leaves the
satellite out of the samples.

An interference pulse adds complex noise at a chosen power above the thermal noise to one antenna for a
chosen time. The quantizer threshold does not follow it, as a slow front-end gain control would not, so
most components of a pulse are large and the image's pulse blanker can find them. Blanking itself is done
by the model of the image, from the ``BLANK_CONTROL`` writes in ``host.txt``.

The host predicts the signal at the array origin with a chosen frequency, rate, code and carrier error,
which puts the residuals inside the FFT span and the tap span. It sets the bit signs from the true
navigation bits, so no window has a wrong sign unless you ask for one.

Events
~~~~~~

Four options put a disturbance into a stream. The signal options change the samples and the truth
together, because ``truth`` reads the same scene. The host never sees them, so its predictions stay
those of the undisturbed satellite. The prediction options change only what the host writes. Every
option is empty by default, and an empty option leaves samples, predictions and records unchanged to
the bit.

.. list-table::
   :header-rows: 1

   * - Option
     - Where
     - Case definition, per slot
     - Effect
   * - ``phase_steps``
     - ``Satellite``
     - ``[[ms, cycles], ...]``
     - The true carrier phase of every antenna steps by ``cycles`` from the given sample on. The code
       does not move.
   * - ``frequency_jumps``
     - ``Satellite``
     - ``[[ms, hertz], ...]``
     - The true frequency steps by ``hertz`` from the given sample on. The phase stays continuous, and
       the code follows the carrier, as it does for the Doppler.
   * - ``wrong_segments``
     - ``Prediction``
     - ``[segment, ...]``
     - The host inverts the predicted sign of the navigation bit of each listed segment of the arming,
       in the arming set and in every update set that carries that segment.
   * - ``frequency_offsets``
     - ``Prediction``
     - ``[[segment, hertz], ...]``
     - Every update set for a segment at or after ``segment`` adds ``hertz`` to its ``F``, and offsets
       add up. An offset reaches ``F`` only through an update set, so list an update for its segment.

In the model the signal options take sample counts at the array origin, and a case definition gives
them in milliseconds. Segments are indices of the arming (segment 0 is the arming's first), as for
``updates``. A phase step of half a cycle, a wrong sign and a frequency jump of 50 Hz can each break a
host's unwrap of the records around them, and the accuracy record shows how often they do and how often
the slip flag finds them.

Accuracy
--------

``python3 -m model.accuracy`` rewrites ``runs/accuracy.md``. It takes ten processes by default, or
``--processes``, and prints its progress. It scores the first valid record of 50 independent streams
per C/N0 level, each with one satellite on four antennas, against the truth and against the
floating-point estimator, and gives the expected figures from the Cramér-Rao bound. It then runs the
streams of 40 segments described under Release two. The file states what was run, the options it was
run with and its run time.

Release two
-----------

The estimator adds the carrier-to-noise density, the slip state and the slip test of the data path
specification, and the record is format version 2 of 36 bytes. Bytes 0 and 32 to 35 and flag bits 8 to
10 are new, and every other field keeps its place and value.

.. list-table::
   :header-rows: 1

   * - Function or class
     - Step
   * - ``log2_fixed``, ``LOG_CORRECTION``
     - ``L(x)`` and its 32-entry table
   * - ``vertex_power``, ``carrier_to_noise``
     - the vertex ``V`` and the estimate with its floor, ceiling and range flag
   * - ``SlipEntry``
     - one channel's stored phase, ``fw`` (25 bits), epoch count, arming number and valid bit
   * - ``continues``, ``slip_residual``, ``slip_step``
     - the continuity rule across the epoch count's wrap, the phase residual and the step
   * - ``slip_test``
     - the test of one record against its entry, and the entry's write
   * - ``SLIP_PHASE_LIMIT``, ``SLIP_STEP_LIMIT``
     - the two thresholds, used only in ``slip_test``

``system.run`` gives each of the 48 channels its own entry and starts every run with all of them
invalid, as a run is one corr run after a reset. The first record of each channel is therefore
continuity lost. A unit testbench that calls ``estimate`` keeps one ``SlipEntry`` per slot and passes
it in. Without an entry the record is continuity lost and nothing is stored.

With ``details``, ``estimate`` also returns ``tap_sums`` (the seven ``T[t]``), ``vertex``,
``signal_term`` and ``noise_term`` (``s`` and ``n``), ``cn0``, ``residual``, ``step`` and
``continuity``. ``step`` and ``residual`` are 0 when continuity is lost.

The model reads the release-two sections as follows.

.. list-table::
   :header-rows: 1

   * - Detail
     - Model
   * - Slip test of an invalid record
     - A record whose continuity holds is tested whatever its valid flag, and then writes its entry
       invalid.
   * - ``d[1]`` with history missing
     - ``d[1]`` is 0 when segment ``k-1`` is not found, whether or not ``k-2`` is, as in the wipe phasor.
   * - Stored ``fw``
     - ``fw`` is kept as a 25-bit signed value, which holds every ``fw`` the estimator can form.
   * - Drops and corr resets
     - Not modelled, because a case is one corr run and the model drops no record.

The accuracy record scores the estimate against the true C/N0 and against the effective C/N0 of the
peak tap, and scores the slip flag against the unwrap error of a host, on clean streams, on streams
whose update sets change ``F`` by up to 50 Hz, and on streams with the events above. The record states
how the two thresholds follow from those figures.

Readings of the data path
-------------------------

Where the data path specification leaves a detail open, the model takes the reading below.

.. list-table::
   :header-rows: 1

   * - Detail
     - Model
   * - NCO values at the load
     - The loaded code position and carrier phase are those of sample ``L``, and the first step uses the
       loaded ``C`` and ``F``. Loading chip index 0 is not a tap-0 wrap.
   * - Frequency step
     - ``F(0)`` is the arming value. ``D`` is first added at the start of segment 1.
   * - Epoch 0
     - A flag at ``L + 48`` starts a full epoch 0 and dumps nothing.
   * - Bit sign without a sign
     - The bit sign field is 0 when sign valid is 0.
   * - Ring words never written
     - They read 0, as a configured block RAM does.
   * - Record set and arming numbers
     - They come from the metadata word of epoch ``E``.
   * - Running segment before epoch 0
     - Segment ``K0``, from ``L`` on, for the lateness of an update.
   * - Re-arming a running slot
     - The old arming dumps at its flags before ``L`` only. Its epoch in progress at ``L`` is lost.
   * - ``EPOCH_COUNT``
     - The count of the epoch in progress, and ``E0`` from ``L`` until epoch 0 ends.
   * - Pulse blanking after a reset
     - The first 15 samples after the corr reset count the samples before them as small.
   * - ``BLANK_CONTROL`` write
     - It takes effect on the sample its write reaches the corr domain. The model refuses a case in which
       that sample would change a blank decision while a channel accumulates.
   * - FFT range
     - Values are kept at full width. A half of ``-131072`` against ``+131071`` gives ``+131072``,
       which the model counts as an overflow. No case reaches it.
