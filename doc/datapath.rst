Data path
=========

The image correlates four antennas against twelve host-predicted satellites and turns every 20 ms
segment of each of the 48 channels into one measurement record. This section gives every data format
and every arithmetic step exactly. The bit-exact model in ``model/`` follows it line by line, and the
testbench compares the RTL against that model, so a rule given here is the rule both must obey.

Integers are two's complement unless a field is marked unsigned. ``>>`` is an arithmetic shift to the
right, which rounds toward minus infinity. ``sat(v, n)`` clamps ``v`` to the range of an ``n``-bit
signed integer, and ``clamp(v)`` clamps it to the symmetric range -131071 to +131071. ``round16(v)`` is
``(v + 32768) >> 16``. Table values ``round(...)`` round half away from zero.

Samples
-------

The master front end's clock (sample clock, 16.368 MHz) captures the sixteen data pins in the I/O cells.
A sample word holds one sample of every antenna.

.. list-table:: Sample word
   :header-rows: 1

   * - Bits
     - Field
   * - ``4a+3``
     - antenna ``a`` I sign (1 = negative)
   * - ``4a+2``
     - antenna ``a`` I magnitude (1 = large)
   * - ``4a+1``
     - antenna ``a`` Q sign
   * - ``4a``
     - antenna ``a`` Q magnitude

A 2-bit component has the value ``(1 - 2*sign) * (1 + 2*magnitude)``, so it is one of -3, -1, +1 and +3.

Sample words cross into the correlator clock (corr, 81.84 MHz) through an 8-word asynchronous FIFO. The
corr domain reads one word every five clocks. The five clocks of a sample period are its phases 0 to 4,
and a sample is read in phase 0. The sample count is a 48-bit unsigned counter in the corr domain. It is
0 for the first sample read after the corr reset is released and counts every sample after that.

Blanking
  Each antenna's samples can be blanked in the corr domain, and a blanked sample adds nothing to any
  accumulator (its I and Q count as 0). ``BLANK_CONTROL`` bit 0 blanks the antenna's every sample. With
  bit 1 set, pulse blanking counts the large magnitudes among the I and Q components of the antenna's last
  16 samples, the current one included (32 components), and blanks the current sample when the count
  exceeds bits 12:8 of the register (default 24). The window starts empty after a corr reset. A register
  write takes effect from a sample period after it reaches the corr domain, so change it only while no
  channel of the antenna accumulates if you need the exact sample. The blank decision is made per antenna and per sample
  before the correlators see the sample. The raw samples, not the blanked ones, go to the capture.

Capture stream
  The corr domain hands every sample of the stream to the snapshot capture on six registered outputs of
  ``corr_subsystem``. Sample ``n`` leaves in phase 1 of the sample period in which the sample count is
  ``n + 1``, one period after its own, because its PPS stamp and its pulse blanking decision are complete
  only at the end of its own period. ``capture_valid`` is high in that one clock, and the other five
  outputs hold their values until the next sample replaces them.

  .. list-table:: Capture stream outputs (corr clock)
     :header-rows: 1

     * - Output
       - Width
       - Meaning
     * - ``capture_valid``
       - 1
       - high for one clock per sample, in phase 1
     * - ``capture_sample``
       - 16
       - the raw sample word, before blanking
     * - ``capture_first``
       - 1
       - the sample has sample count 0, the first after the corr reset
     * - ``capture_pps``
       - 1
       - the sample is the one stamped for a ``pps_in`` edge (``PPS_IN_COUNT``)
     * - ``capture_blank``
       - 1
       - a blanking pulse begins on this sample on some antenna (the sample that ``BLANK_PULSES`` counts)
     * - ``capture_count``
       - 48
       - the sample count ``n`` of ``capture_sample``

  The packer pairs sample ``2w`` (bits 15:0) with sample ``2w + 1`` (bits 31:16) into capture word ``w``.
  After a reset of the capture FIFO it waits for a sample with an even count, so a pair never straddles
  a restart. Every FIFO entry is 36 bits wide, and bit 35 tells a data word from a count. A count takes
  two entries, low half first, and gives the sample count of the first sample of the data word that
  follows it. The packer writes one ahead of the first word after the FIFO's reset, ahead of the first
  word after a gap, and ahead of every 4,096th word. A word that finds the FIFO full is dropped, and so
  is every later word until there is room for the count and its word, so a word never follows a gap
  without a count in front of it. The restart mark is set on the first count after the FIFO's reset and
  on the count after a gap. The sdram side adopts every count, and while a capture runs it stops the
  capture as an overflow on a count that carries the mark or differs from its own count.

  .. list-table:: Capture FIFO entries
     :header-rows: 1

     * - Entry
       - Bits 35:32
       - Bits 31:0
     * - Data word
       - ``0``, blanking pulse on either sample, PPS stamp on sample ``2w + 1``, PPS stamp on sample ``2w``
       - the capture word
     * - Count, low half
       - ``1``, ``0``, restart mark, ``0``
       - sample count bits 31:0 (bit 0 is always 0)
     * - Count, high half
       - ``1``, ``1``, ``0``, ``0``
       - bits 15:0 hold sample count bits 47:32, the rest are 0

Satellite predictors
--------------------

Twelve predictors, one per satellite slot ``s`` (0 to 11), each advance once per sample. A predictor
serves the four channels ``a*12 + s`` of its satellite slot. The predictors take commits and status
reads between samples, except in the first sample period after the stream starts, so a commit that
waits then is taken one sample later.

Code generator and code NCO
  The C/A code of PRN 1 to 32 comes from the two 10-bit shift registers G1 and G2 of the GPS interface
  specification, with the G2 phase selection of that PRN. The code NCO holds a chip index (0 to 1022)
  and a 32-bit unsigned fraction. Every sample adds the code rate word ``C`` (chips per sample,
  unsigned, units of 2^-32 chip) to the fraction, and a carry steps the chip index and the shift
  registers. The chip index wraps from 1022 to 0 together with the shift registers' return to their
  initial state. The NCO and generator run the earliest tap, tap 0. The step from sample ``n`` to
  ``n+1`` uses the code rate in force at sample ``n``.

Code taps
  Seven taps are spaced by ``S`` samples (1 to 8, from the arming set). Tap ``t`` is the tap-0 chip delayed
  by ``t*S`` samples through a 48-sample shift register. Tap 3 is the prompt. A tap value of chip 1 is
  taken as -1 and chip 0 as +1.

Epochs
  An epoch is one code period of the prompt. The sample on which the prompt's chip index returns to 0 is
  the first sample of a new epoch, and the predictor flags it. The flag is the tap-0 wrap delayed by
  ``3*S`` samples through the same shift register. Loading the generator at an arming is not a wrap.

Carrier NCO
  The carrier phase is a 32-bit unsigned accumulator in cycles (units of 2^-32 cycle). Sample ``n`` is
  wiped with the phase ``P(n)``, and ``P(n+1) = P(n) + F`` modulo 2^32, where ``F`` is the signed 32-bit
  carrier frequency word in cycles per sample (units of 2^-32). The 3-bit carrier index is ``P(n)[31:29]``.

.. list-table:: Carrier table (index ``k`` stands for the phase ``(k + 0.5)/8`` cycle)
   :header-rows: 1

   * - ``k``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``cos``
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - ``sin``
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

Segments
  The navigation bit index of an epoch runs from 0 to 19. A segment ends after the epoch whose bit index
  is 19, so segments are aligned to bit edges. At the first sample of every new segment the predictor
  adds the frequency step word ``D`` (signed 32-bit, units of ``F``) to ``F``, unless a prediction set is
  applied at that boundary, in which case ``F``, ``D`` and ``C`` come from that set. ``F`` is therefore
  constant within a segment, and ``F(k)`` below is the value used throughout segment ``k``. ``F(0)`` is
  the arming value, and ``D`` is first added at the first sample of segment 1. Segment 0 runs from
  sample ``L`` until epoch 0's segment ends.

Prediction sets and arming
--------------------------

The host writes a satellite's shadow set through the register interface and then commits it. The
register map and the outcome of every commit are given in the interface specification. The corr domain
applies a committed set as follows.

Arming set
  An arming set gives PRN, tap spacing ``S``, ``F``, ``D``, ``C``, a tap-0 code phase (chip index and the
  upper 22 bits of the fraction), a carrier phase, the bit index ``b`` of the first epoch, 16 bit signs,
  and the load sample count ``L``. At sample ``L`` the predictor loads its NCOs, generator and bit index
  state. Accumulation starts at sample ``L + 48``, when the tap shift register holds only chips of the new
  code. The epoch that contains sample ``L + 48`` is epoch 0 of the arming. It is marked partial unless it
  starts on that sample. An epoch flag on sample ``L + 48`` starts a full epoch 0 and dumps nothing.
  At sample ``L`` the chip index, fraction and carrier phase take the loaded values. When an armed slot
  is armed again, the old arming dumps at its epoch flags before ``L``, and its epoch in progress at ``L``
  is discarded without a dump or event. Epoch 0 has bit index ``b`` and belongs to segment 0. The arming number of the
  satellite slot (4 bits, cleared by the corr reset) increments, and the set number (4 bits) restarts at 0.
  A second generator is brought to the given chip index by stepping it once per corr clock after the
  commit, while the running generator goes on with the old arming until ``L``, so the commit must reach
  the corr domain at least 256 samples before ``L``, counted modulo 2^48 as the interface specification
  gives it. A later commit is not applied and is reported as late.
  A disarm stops the slot at once, and its epoch in progress is discarded without a dump or event.

Update set
  An update set gives ``F``, ``D``, ``C``, 16 bit signs and the segment number ``K`` at which it applies. It
  is applied at the first sample of segment ``K`` and the set number increments. A set that reaches the
  corr domain while segment ``K`` or a later one runs is not applied and is reported as late, so bit signs
  never land on another segment than the one the host named. Segment numbers compare modulo 2^16: with
  ``k`` the running segment, the set is late when ``(k - K) mod 2^16 <= 2^15``, so a set exactly 2^15
  segments away counts as late. A set committed to a satellite slot that is
  not armed is reported as not running.

Bit signs
  Each set carries 16 bit signs, for segments ``K`` to ``K + 15`` (``K = K0`` for an arming set). An epoch in
  segment ``k`` takes bit ``k - K`` of the set in force. An epoch past the sixteenth segment of its set
  has no predicted sign: its sign-valid bit and its bit sign are 0, and every window that contains it
  is invalid.

Epoch and segment counts
  The epoch count of a satellite slot counts epochs since arming, starting at ``E0``, and wraps from
  5,242,879 to 0 (80 x 2^16, a multiple of the ring depth, so that the ring position is always the epoch
  count modulo 80). A sticky wrapped bit is set at the first wrap after arming. The segment number is 16
  bits and wraps, and segment ``k`` of an arming has the number ``K0 + k`` modulo 2^16. ``E0`` and ``K0``
  come from the register ``EPOCH_COUNT_START`` at the load sample and are 0 unless the host sets them,
  so that segment number and segment index are normally the same. The segment number does not follow
  from the epoch count, because segments start at bit edges.

Code rate range
  A set whose code rate ``C`` differs from 2^28 (one chip per 16 samples) by more than 50 ppm
  (``C`` outside 268,422,034 to 268,448,878) is refused at commit. An epoch then holds at most 16,369
  samples, which the accumulator range below relies on.

Correlators
-----------

Channel ``c`` (0 to 47) is antenna ``c / 12`` and satellite slot ``c mod 12``. It runs in engine ``c / 5``,
slot ``c mod 5``, and the slot is served in phase ``slot`` of every sample period. Slots 3 and 4 of engine 9
are idle.

Carrier wipe
  For a sample ``(I, Q)`` of the channel's antenna (both 0 when the sample is blanked) and the carrier index ``k`` of its satellite:
  ``WI = I*cos[k] + Q*sin[k]`` and ``WQ = Q*cos[k] - I*sin[k]``, both in -9 to +9.

Accumulators
  Each slot has fourteen 20-bit signed accumulators, I and Q for taps 0 to 6. Tap ``t`` adds
  ``tap[t]*WI`` and ``tap[t]*WQ``. An epoch holds at most 16,369 samples, so a sum stays within
  ±147,321 and never wraps. On the first sample of an epoch the sums of the ended epoch are dumped, and the
  accumulators restart from that sample's contribution. Before its arming, and until sample ``L + 48``,
  a channel does not accumulate and dumps nothing.

  Each engine keeps its five slots' sums in seven distributed RAMs of 16 words, one per tap, read and
  written back in the clock that serves the slot. Every tap's RAM has its own copy of the slot address,
  clear flag and write enable, and every dump column its own read and write address, so no address net
  drives more than 20 loads. A restarting sample reads its sums from the upper eight words instead, which
  are never written and hold zero from configuration, so the adder needs no clear gate. The same slot
  returns every five clocks, so a read never meets the write of the same slot, and a simulation assertion
  checks that spacing. The new sums are also copied into the slot's dump columns every time the slot is
  served, so the columns already hold the ended epoch when the slot dumps.

Dump
  Each dumped sum is saturated to 18 bits, ``sat(sum, 18)``. If any of the fourteen saturates, the
  epoch's saturation bit is set. Each engine holds a slot's fourteen sums in seven slot-indexed distributed
  RAM columns and the slot's header (metadata, position, segment, frequency and timestamp) in three
  slot-indexed block RAM columns of 36 bits, which take the header in the dump clock from a ring of header
  registers that turns past the ten engines. A block RAM column is read from the registered address, so its
  word joins the record beside the saturated tap word, one clock after the tap columns. The held dumps drain one
  word per clock into the engine's dump FIFO, one block RAM that takes a whole dump of all five slots, and
  the FIFO drains into the rings. An engine drains all five slots in 12 samples, and a slot dumps again at
  the earliest 49 samples later, so every slot can dump on the same sample without loss.

History rings
-------------

Every channel has an 80-epoch ring of 8 words per epoch. Word ``t`` (0 to 6) holds tap ``t`` and word 7
holds the epoch's metadata.

.. list-table:: Tap word (36 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 35:18
     - I, signed 18-bit dump
   * - 17:0
     - Q, signed 18-bit dump

.. list-table:: Metadata word (36 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 35:13
     - epoch count (23 bits)
   * - 12:9
     - arming number
   * - 8
     - bit sign (1 = the predicted bit is negative, multiply by -1)
   * - 7
     - sign valid
   * - 6
     - saturation
   * - 5
     - partial epoch
   * - 4:1
     - set number in force
   * - 0
     - 0

Three 512 x 36 block RAMs in pseudo-dual-port mode hold the rings of two channels, satellite slots
``2g`` and ``2g+1`` of one antenna. For satellite slot ``s`` of antenna ``a``, ring position ``p`` (the
epoch count modulo 80) and word ``w``, the linear address is ``A = (s mod 2)*640 + p*8 + w``. The word is
at address ``A mod 512`` of RAM ``a*18 + (s/2)*3 + A/512``. The write port runs on corr and the read port on
sys. The ring writer takes one word per clock from the ten dump FIFOs in turn, and each ring registers the
write enables, address and data in its own column a clock before its RAMs. On the read side each group
of four RAMs takes its own register of the estimator's address and RAM select. Every RAM is read on
every sys clock through its output latch and its own output register, the RAM select follows the word
through two registers, and the selected word passes an AND-OR by group into a group register and then
an OR of the groups into the ring's register, so a word reaches the estimator five sys clocks after its
address. No RAM output reset is used.
The RAMs hold 0 after configuration and no reset clears them, so a window that reaches words never
written reads zeros.

Ready events
------------

After the metadata word of an epoch that ends a segment is written, the corr domain pushes a ready event
into its antenna's event FIFO (32 entries, asynchronous, corr to sys). The FIFO holds the push a clock
before it writes it, the same clock by which the rings' registers delay the writes, so ring data is in
the RAM before the estimator learns of it. On the sys side the FIFO's block RAM word passes a register,
and the estimator takes each event through a register slice of two entries in its own column. The
slice's ready is a flip-flop, loaded with the next clock's room and the next value of the corr reset
flag that empties the slice, so that nothing but a register output and the FIFO's own read logic lies
between the column and the FIFO. It stays low for the first clock after a reset. The FIFO's output
register and both registers of the slice are loaded in parts of at most 33 bits, each part under its own
copy of the valid flags.

.. list-table:: Ready event
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - satellite slot
     - 4
     - 0 to 11
   * - position
     - 7
     - ring position of the last epoch
   * - epoch count
     - 23
     - epoch count ``E`` of the last epoch
   * - wrapped
     - 1
     - the epoch count has wrapped since arming
   * - segment
     - 16
     - segment number ``k``
   * - frequency
     - 32
     - ``F(k)``, the carrier frequency word used in segment ``k``
   * - timestamp
     - 48
     - sample count of the first sample after the last epoch

Block estimators
----------------

Estimator ``a`` (0 to 3) serves the twelve channels of antenna ``a`` from its eighteen ring RAMs and the
antenna's event FIFO, in the order the events arrive. It keeps ``F`` and the segment number of the last
two segments of every satellite slot from earlier events.

Window check
  The window of segment ``k`` is the 60 epochs ``E-59`` to ``E`` (epoch counts modulo 5,242,880). The
  estimator reads the 60 metadata words before the tap blocks and again after them. Any word that
  changed between the two reads means that an arming overwrote part of the window while it was read,
  and the record is flagged window incomplete. Window
  index ``n`` = 0 to 59 runs from the oldest epoch. The record is flagged window incomplete unless
  ``E >= 59`` or the wrapped bit is set, every metadata word holds the expected epoch count, every arming
  number equals that of epoch ``E``, and no epoch is partial. It is flagged sign missing if any epoch has
  sign valid 0, and frequency history missing unless the stored history holds segments ``k-1`` and
  ``k-2``. The saturation flag is the OR of the 60 saturation bits and of every clamp in the wipe.

Wipe phasor
  Epochs ``n`` = 0 to 19 belong to segment ``k-2`` (``j = 0``), 20 to 39 to ``k-1`` (``j = 1``) and 40 to 59
  to ``k`` (``j = 2``). With ``d[j] = (F(k) - F(k-2+j)) * 16368`` modulo 2^32 (so ``d[2] = 0``), the wipe
  phase ``w[n] = -(d[j(n+1)] + ... + d[j(59)])`` modulo 2^32, with ``w[59] = 0``. This re-references the
  three segments to the newest segment's frequency. Each of segments ``k-2`` and ``k-1`` is looked up by its
  number among the two stored segments, and ``d[j] = 0`` for a segment that is not found. The phasor index
  is ``i = w[n][31:22]`` and the table holds ``c[i] = round(65536*cos(2*pi*i/1024))`` and
  ``s[i] = round(65536*sin(2*pi*i/1024))``, rounded half away from zero, as 18-bit signed values.

Wipe
  For the dump ``(x, y)`` of one tap at window index ``n``, with ``g = -1`` when the epoch's bit sign is 1
  (and sign valid) and ``g = +1`` otherwise:
  ``u = clamp(round16(g*(x*c[i] + y*s[i])))`` and ``v = clamp(round16(g*(y*c[i] - x*s[i])))``.
  Inputs 60 to 511 of each FFT are zero.

FFT
  Each tap block is a 512-point radix-2\ :sup:`2` decimation-in-frequency FFT on 18-bit complex data,
  taking one point per clock in natural order and giving the bins in bit-reversed order. Every butterfly
  forms its sum and difference at full width and then halves it, ``half(v) = (v + 1) >> 1``, so the FFT
  scales by 1/512. Because the wipe and every twiddle multiply clamp to the symmetric range, no butterfly
  output leaves it either, and the FFT never overflows. The reference algorithm, in the order of its operations, is:

  .. code-block:: text

     for p in 0..3:                         stage pairs, L = 512 >> 2p, H = L/2, Q = L/4
       for every block of L points at base b:
         for m in 0..H-1:                   first butterfly
           a, c = x[b+m], x[b+m+H]
           x[b+m], x[b+m+H] = half(a+c), half(a-c)
         for h in 0, 1 and m in 0..Q-1:     second butterfly
           a, c = x[b+h*H+m], x[b+h*H+m+Q]
           if h == 1: c = -j*c              (re, im) becomes (im, -re), at full width
           x[b+h*H+m], x[b+h*H+m+Q] = half(a+c), half(a-c)
         for q in 0..3 and m in 0..Q-1:     twiddle
           x[b+q*Q+m] = cmul(x[b+q*Q+m], W(L, m*[0,2,1,3][q]))
     for every pair at base b:               last radix-2 stage
       x[b], x[b+1] = half(x[b]+x[b+1]), half(x[b]-x[b+1])
     bin k is x[bitreverse9(k)]

  ``W(L, e)`` has ``wc = round(65536*cos(2*pi*e/L))`` and ``ws = round(65536*sin(2*pi*e/L))``, and
  ``cmul((re, im), W) = (clamp(round16(re*wc + im*ws)), clamp(round16(im*wc - re*ws)))``.
  A twiddle with ``e = 0`` passes the value unchanged.

  Because inputs 60 to 511 are zero, both butterflies of stage pair 0 and the first butterfly of stage
  pair 1 always pair a value with zero, so output ``q*128 + c*64 + m`` of that third butterfly (``m`` < 64,
  ``c`` = 0 or 1) is ``half(cmul(half(half(x[m])), W(512, m*[0,2,1,3][q])))``. The hardware therefore keeps
  the first 64 inputs of each frame, quartered as ``(x + 3) >> 2``, in one block RAM that holds two
  frames, and replays them eight times through the L = 512 twiddle multiplier, which rounds one bit lower
  to take the third halving. Each replay starts on the input at which the full pipeline would have
  delivered that value, so every bin leaves on the same clock. With such frames no twiddle product can
  reach the clamp, so the hardware has none, and a simulation check stops on any product outside
  ±131,071. A frame with a nonzero input past 59 stops the simulation as well, and in hardware it would
  give wrong bins without a flag.

Power and peak search
  Every bin's power is ``re*re + im*im`` (36-bit unsigned). The peak is the first strictly greatest power
  in stream order: taps 0 to 6, and within a tap the FFT's output order (output ``i`` is bin
  ``bitreverse9(i)``). If every power is 0, the peak is tap 0, bin 0. The peak tap is ``p`` and the peak
  bin ``K``. Every complex bin is kept in the spectrum store (7 x 512 words) for the steps below.

Frequency
  With ``Pm``, ``P0`` and ``Pp`` the powers of tap ``p`` at bins ``K-1``, ``K`` and ``K+1`` (modulo 512),
  ``N = Pp - Pm`` and ``Dn = 2*(2*P0 - Pm - Pp)``. If ``Dn = 0`` the record is flagged frequency zero
  denominator and ``delta = 0``. Otherwise ``delta = trunc(N * 32768 / Dn)``, rounded toward zero, which lies
  in -16384 to 16384. The signed peak bin is ``Ks = K`` for ``K < 256`` and ``K - 512`` otherwise. The
  residual frequency word is ``fw = Ks*32768 + delta`` in units of 2^-15 bin, and one bin is 1000/512 Hz.

Phase
  A vectoring CORDIC takes the peak bin ``(re, im)`` of tap ``p``, extended to 21 bits and multiplied by
  16, which keeps the truncating shifts below from limiting the angle at low signal levels. A bin never
  exceeds 60 x 131,071 x sqrt(2)/512 = 21,722 in magnitude, so with the CORDIC gain of 1.647 the values
  stay within 21 bits. If ``re < 0`` it is
  negated (both parts) and ``z = 32768``, else ``z = 0``. Then for ``i = 0`` to 14: if ``y >= 0``,
  ``x, y, z = x + (y >> i), y - (x >> i), z + A[i]``, else ``x, y, z = x - (y >> i), y + (x >> i), z - A[i]``,
  all updates from the old values. ``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1``.
  The angle is ``z`` modulo 65536 in units of 2^-16 cycle, and the magnitude is the final ``x``.
  The residual carrier phase at the middle of the last epoch is
  ``phase = (z + ((59*(2*fw - delta) + 256) >> 9)) mod 65536``. The correction moves the phase from the
  window's first epoch, where the transform refers it, to its last.

Code delay
  For ``1 <= p <= 5`` the CORDIC magnitudes ``ME`` and ``ML`` of taps ``p-1`` and ``p+1`` at bin ``K`` give
  ``r = trunc((ML - ME) * 32768 / (ML + ME))``, clamped to ±32767. If ``ML + ME = 0`` the record is
  flagged code zero denominator and ``r = 0``. A peak on tap 0 or 6 is flagged edge tap and ``r = 0``.
  The host converts the code delay of the signal relative to the prompt, in samples, as
  ``(p - 3)*S + r*(16 - S)/32768``, which holds for a triangular correlation one chip (16 samples) wide.

Carrier-to-noise density
  The estimate splits the peak tap's window energy into the tone at the peak and the noise around it,
  which is the maximum-likelihood split for one tone in white noise. It needs no multiplier and no
  divider.

  Tap sums. For every tap ``t`` of the channel, ``T[t]`` is the sum of the 512 bin powers of the tap,
  formed in stream order as the powers leave the squares (38-bit unsigned, which no window can
  overflow). By Parseval's relation and the FFT's scaling of 1/512, ``T[t]`` is the wiped energy of the
  tap's 60 points divided by 512. The sum of the peak tap is taken when the peak search ends, ``T = T[p]``.

  Vertex. With ``N``, ``Dn`` and ``delta`` of the frequency interpolation, the power at the vertex of the
  parabola through ``Pm``, ``P0`` and ``Pp`` is ``V = P0 + ((|N| * |delta|) >> 17)``. ``N`` and ``delta``
  never differ in sign, so the correction is never negative, and it is at most 1.2 % of ``P0``. With the
  frequency zero denominator flag ``delta = 0`` and ``V = P0``.

  Ratio. A tone of amplitude ``A`` in every epoch puts ``(60*A/512)^2`` into ``V`` and ``60*A^2/512`` into
  ``T``, so its energy in the units of ``T`` is ``V*512/60``. The noise takes 59 of the 60 complex degrees
  of freedom of the window and one share of the vertex. With ``s = 512*V - T`` and ``n = 60*T - 512*V``
  (signed, 46 bits), the epoch SNR is ``s/n``, and C/N0 over the 1 ms epoch is
  ``30 + 10*log10(s/n)`` dB-Hz. The factor 512/60 therefore appears only as the shift of ``V`` and the
  shift and subtract of ``60*T = 64*T - 4*T``.

  Logarithm. For ``x >= 1``, ``e`` is the bit position of the leading one, ``f`` the eight bits below it
  (zero-filled below bit 0, ``f = ((x << 8) >> e) & 255``), and ``L(x) = 256*e + f + c[f >> 3]`` in
  units of 2^-8 of log2. The table corrects the straight line between octaves at the middle of each
  eighth-step of ``f``, ``c[j] = round(256*(log2(1 + (8*j + 4)/256) - (8*j + 4)/256))``:

  .. code-block:: text

     c[0..15]  = 2  5  8 10 13 15 16 18 19 20 21 21 22 22 22 22
     c[16..31] = 22 21 21 20 19 18 17 15 14 12 11  9  7  5  3  1

  ``L`` is within 0.0098 of ``log2(x)``, 0.03 dB. The estimate in units of 2^-8 dB-Hz is
  ``cn0 = 7680 + ((771 * (L(s) - L(n)) + 128) >> 8)``, where 771/256 stands for ``10*log10(2)``.

  Range. If ``s <= 0``, ``cn0`` is 0 (the floor). Otherwise, if ``n <= 0``, it is 65,535 (the ceiling).
  Otherwise a value below 0 becomes 0 and one above 65,535 becomes 65,535. Each of these four cases sets
  the C/N0 range flag. The estimate is formed for every record, valid or not.

  The window is wiped against ``F(k)`` throughout (see Wipe phasor), so a window that spans an update set
  is still one tone, and the estimate holds across update sets. It is what the peak tap sees, so it
  includes the losses of the 2-bit quantizer, the carrier table and the tap offset. The model's figures
  against the true and the effective C/N0 are in its accuracy record.

Slip state
  Each estimator keeps one entry for each of its twelve satellite slots: the carrier phase (16 bits), the
  residual frequency ``fw`` (25 bits), the epoch count ``E`` and the arming number of the slot's last
  record, and a valid bit. The entry is read after the peak search and written with every record, from
  that record's own fields, and its valid bit takes the record's valid flag (bit 0). The valid bits are
  cleared by the sys reset and held clear while the corr reset flag is set, and a record formed while the
  flag is set writes its entry invalid. Every corr reset steps ``RESTART_COUNT``, so this is the rule that
  a record follows only a record of the same restart count, without storing the count.

  A record dropped on a full measurement queue has still written its entry. A host that misses a record
  (a gap in the frame sequence number, a step of ``MEASUREMENT_DROPS``, or a lost datagram) must
  therefore treat the next record of that channel as continuity lost, whatever its flags say.

Continuity
  A record continues the stored one when the entry is valid, its arming number equals that of the new
  record, and the new epoch count is 20 epochs on, ``E = E_old + 20`` or ``E = E_old + 20 - 5,242,880``
  across the wrap. Otherwise the record is flagged continuity lost, its phase residual is 0, and no slip
  test is made. The first record after an arming, after a re-arming, after a corr reset and after a sys
  reset is therefore continuity lost, and so is the record after an invalid one. An update set changes
  neither the arming number nor the epoch count, so continuity holds across it.

Slip test
  The host builds continuous carrier phase as the NCO phase plus the record's residual phase, and unwraps
  the residual from one record to the next with the record's own ``fw``. Over the 20 ms between two
  records ``fw`` advances the phase by ``fw*20/2^24`` cycle, ``fw*5/64`` in units of 2^-16 cycle. With the
  stored ``phase_old`` and ``fw_old``:

  ``residual = (phase - phase_old - ((5*fw + 32) >> 6)) mod 65536``, as a signed 16-bit value, and

  ``step = fw - fw_old + (d[1] >> 8)``, where ``d[1] = (F(k) - F(k-1))*16368`` is the signed 32-bit phase
  step of the wipe. ``d[1]/256`` is the change of ``F`` between the two records' segments in units of
  ``fw``, so ``step`` is the change of the measured true frequency. It is exact while ``F`` changes by
  less than about 500 Hz between two segments. Beyond that ``d[1]`` wraps and ``step`` is wrong, which
  can only set the flag.

  The record is flagged slip when ``|residual| > 12,288`` (three sixteenths of a cycle) or
  ``|step| > 147,456`` (4.5 bins, 8.79 Hz). An unwrap error of a whole cycle leaves the residual small
  and shows only as a frequency error of 50 Hz in ``fw``, which is why both tests are made. The
  thresholds and the figures they rest on are derived in the model's accuracy record, and are stated
  only here.

Record
  The record goes into the measurement FIFO toward the MAC. When that FIFO is full, the record is dropped
  and the drop counter counts it, because a stalled estimator would read ring epochs that are overwritten.
  The estimator holds the record on its outputs from its one-clock strobe until it loads the next
  channel's window, about 2,180 clocks later. A record reader beside each estimator sends the record to
  the measurement queue as nine registered 32-bit words, highest first, one a clock, when the queue
  starts it, so only 32 data bits and a read strobe per estimator cross the die. A copy takes twelve
  clocks, so with four estimators waiting the last copy ends within 48 clocks of the strobe. Simulation
  assertions in the estimator check the 48-clock hold, and the reader checks that the record holds still
  while it is read.

.. list-table:: Measurement record, format version 2 (36 bytes, big-endian)
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - format version (2)
   * - 1
     - channel (0 to 47)
   * - 2-3
     - flags
   * - 4-7
     - bits 31:9 epoch count ``E``, bits 8:5 set number in force at ``E``, bits 4:1 arming number, bit 0 0
   * - 8-13
     - timestamp (sample count of the first sample after epoch ``E``)
   * - 14-15
     - restart count
   * - 16-19
     - residual frequency ``fw`` (signed)
   * - 20-21
     - carrier phase (unsigned, 2^-16 cycle)
   * - 22
     - peak tap ``p``
   * - 23
     - bits 7:4 0, bits 3:0 segment number modulo 16
   * - 24-25
     - code ratio ``r`` (signed)
   * - 26-27
     - peak bin ``K``
   * - 28-31
     - peak power bits 35:4
   * - 32-33
     - C/N0 (unsigned, 2^-8 dB-Hz)
   * - 34-35
     - phase residual of the slip test (signed, 2^-16 cycle), 0 when continuity is lost

.. list-table:: Record flags
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - valid
     - set when bits 1, 2, 3, 5 and 6 are clear
   * - 1
     - window incomplete
     - see the window check
   * - 2
     - sign missing
     - an epoch of the window has no predicted bit sign
   * - 3
     - history missing
     - the frequency of segment ``k-1`` or ``k-2`` is not known
   * - 4
     - edge tap
     - peak on tap 0 or 6, code ratio not computed
   * - 5
     - frequency zero denominator
     -
   * - 6
     - code zero denominator
     -
   * - 7
     - saturation
     - an epoch of the window saturated in the dump
   * - 8
     - slip
     - the slip test failed, so the host's unwrap from the last record cannot be trusted
   * - 9
     - continuity lost
     - no slip test was made, because the record does not follow the stored one
   * - 10
     - C/N0 range
     - the C/N0 is at its floor or ceiling
   * - 15:11
     - 0
     -
