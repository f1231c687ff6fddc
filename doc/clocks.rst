Clocks and resets
=================

Three clocks enter the device. The master front end's sample clock feeds PLL 1, which
makes the correlator clock at five times the sample rate. The 25 MHz oscillator feeds
PLL 2, which makes the estimator and Ethernet clock, its 90 degree copy for the RGMII
transmit clock, and the SDRAM clock. The PHY's receive clock runs the RGMII receive
registers. The top level ``aniseed_top`` holds both PLLs, the clock buffers and the I/O
registers, and the clock supervisor (``clock_supervisor``, inside ``aniseed_core``) makes
the PLL resets and one reset per domain.

Clock table
-----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Source
     - Drives
   * - sample
     - 16.368 MHz
     - 61.10 ns
     - ``fe_clk`` pin H2 (PCLKT6_0)
     - front-end input registers, sample FIFO write side (8 words in flip-flops), the two sample clock
       toggles of the monitors, PLL 1 reference
   * - corr
     - 81.84 MHz
     - 12.22 ns
     - PLL 1 CLKOP
     - sample FIFO read side and edge-spacing monitor, blanking, front-end statistics, predictor bank,
       correlator engines and their dump FIFOs, ring writer and the write ports of the history rings,
       event FIFO write sides, corr registers, PPS unit, capture packer and capture FIFO write side
   * - sys
     - 125 MHz
     - 8 ns
     - PLL 2 CLKOP
     - supervisor, read ports of the history rings, event FIFO read sides, block estimators and record
       readers, network unit (RGMII transmit, parser, services, registers, measurement queue, MDIO
       master, front-end SPI master), frame FIFO read side, bus bridges, read-out fetch port
   * - tx90
     - 125 MHz, 90 degrees after sys
     - 8 ns
     - PLL 2 CLKOS
     - the ODDRX1F that forwards ``rgmii_txc``, nothing else
   * - rx
     - 125 MHz
     - 8 ns
     - ``rgmii_rxc`` pin B12 (PCLKT1_0)
     - RGMII receive IDDRX1F cells, receive framer, frame FIFO write side
   * - sdram
     - 100 MHz
     - 10 ns
     - PLL 2 CLKOS2
     - SDRAM I/O registers and the ODDRX1F of ``sdram_clk``, SDRAM controller, capture control, capture
       FIFO read side, sdram registers, read-out buffer write side
   * - ref
     - 25 MHz
     - 40 ns
     - ``clk_ref`` pin C18 (URC_GPLL0T_IN), through a DCCA
     - board reset synchronizer and power-on counter (PLL 2 takes the pad directly, not the DCCA)

Each of the seven clocks takes one primary clock network, and the corr reset takes an
eighth (see the reset plan), 8 of the 16 that the device offers. nextpnr lets only global
lines 0 to 7 drive anything but clock pins, so the reset needs one of those. Every pair of
domains is asynchronous, and every signal that passes from one to another goes through one
of the crossings listed at the end of this page.

The LPF constrains the three input clocks (16.368, 25 and 125 MHz), and nextpnr derives
the PLL outputs from the divider settings while it packs. In the pin-plan run it reported
81.8 MHz for corr, 125.0 MHz for sys and tx90, and 100.0 MHz for sdram and sdram_ck. The
SDRAM clock pin has since been driven from sdram itself (below), so sdram_ck is no longer a
clock. The route starts from the placed netlist and skips packing, so ``flow/clocks.py``
gives all seven global clock nets their targets again: 81.84 MHz for ``clk_corr``, 125 MHz
for ``clk_sys``, ``clk_tx90`` and ``rgmii_rxc``, 100 MHz for ``clk_sdram``, 16.368 MHz for
``fe_clk`` and 25 MHz for ``clk_ref_global``. It stops the route when one of those net names
is missing.

PLL 1
-----

PLL 1 is an EHXPLLL fed by the sample clock. The pad of H2 drives a primary clock
directly, and the PLL takes its reference from that primary clock. The pin-plan run placed
it in the upper left corner (``EHXPLL_UL``). The feedback comes from CLKOP, and CLKOS to
CLKOS3 are disabled.

=============  =======  ==============================================
Parameter      Value    Result
=============  =======  ==============================================
CLKI_DIV       1        PFD at 16.368 / 1 = 16.368 MHz
CLKFB_DIV      5        CLKOP at 16.368 x 5 = 81.84 MHz
CLKOP_DIV      6        VCO at 81.84 x 6 = 491.04 MHz
CLKOP_CPHASE   5        zero phase (DIV - 1)
CLKOP_FPHASE   0        no fine shift
FEEDBK_PATH    CLKOP    feedback from the corr output
PLLRST_ENA     ENABLED  reset input in use
=============  =======  ==============================================

The PFD stays inside the 3.125 to 400 MHz range of the PLL, and the VCO inside 400 to
800 MHz. Because the loop multiplies the sample clock, corr is exactly five times the
sample rate, and a corr cycle lasts 12.22 ns. With CLKOP in the feedback path, corr is
nominally aligned with the sample clock at the PLL's reference input, but no logic relies on
that phase. The sample FIFO treats the two clocks as asynchronous. LOCK goes to the
supervisor and to the corr and sample reset synchronizers.

PLL 2
-----

PLL 2 is an EHXPLLL fed through the dedicated input of the upper right PLL
(``EHXPLL_UR`` in the pin-plan run). The feedback comes from CLKOP, and CLKOS3 is disabled.

=============  =======  ===============================================
Parameter      Value    Result
=============  =======  ===============================================
CLKI_DIV       1        PFD at 25 / 1 = 25 MHz
CLKFB_DIV      5        CLKOP at 25 x 5 = 125 MHz
CLKOP_DIV      4        VCO at 125 x 4 = 500 MHz, 2 ns per VCO cycle
CLKOP_CPHASE   3        sys at zero phase
CLKOS_DIV      4        tx90 at 500 / 4 = 125 MHz
CLKOS_CPHASE   4        one VCO cycle after sys, 2 ns or 90 degrees
CLKOS2_DIV     5        sdram at 500 / 5 = 100 MHz
CLKOS2_CPHASE  4        sdram at zero phase
FEEDBK_PATH    CLKOP    feedback from the sys output
PLLRST_ENA     ENABLED  reset input in use
=============  =======  ===============================================

Every FPHASE is 0. CPHASE counts whole VCO cycles and FPHASE eighths of a cycle. A CPHASE
of DIV - 1 is zero phase, so only the difference to that value shifts an output. sys and
sdram come from one VCO and their rising edges meet every 40 ns, but the design treats
them as asynchronous, like every other pair. LOCK goes to the supervisor, which holds sys,
rx and sdram in reset without it.

The phase of tx90 places every TXC edge 2 ns after the data edges that the ODDRX1F
cells launch on sys, in the middle of each 4 ns half-cycle. The PHY's own transmit
clock delay must therefore stay disabled.

The SDRAM clock pin leaves an ODDRX1F on sdram that sends 0 in the first half of each
cycle and 1 in the second, so the rising CK edge comes at the falling edge of sdram, 5 ns
after the command, address and write data change. The forwarded clock and the data leave
through the same kind of output cell, so their output delays largely cancel and you keep
about 5 ns of setup and 5 ns of hold, less board and pin skew. A 100 MHz SDR SDRAM
typically asks for 1.5 ns of setup and 0.8 ns of hold (assumed figures, no part is fixed
yet). An earlier plan used CLKOS3 for CK so that FPHASE could move it in 250 ps steps, but
that output took a global line, and the line went to the corr reset instead.

Loop filter settings
~~~~~~~~~~~~~~~~~~~~

nextpnr writes the PLL loop filter fields from cell attributes and sets any missing one
to zero. Both PLLs therefore carry ``ICP_CURRENT = 12``, ``LPF_RESISTOR = 8``,
``MFG_ENABLE_FILTEROPAMP = 1`` and ``MFG_GMCREF_SEL = 2``, the values that the Trellis
PLL calculator writes for every configuration. They were not derived for these divider
settings, and no lock has been observed on hardware.

Resets
------

The clock supervisor sequences every reset. It runs in the sys domain, with a power-on
counter on ref. Every domain reset asserts asynchronously and is released through a
``reset_sync`` clocked by the domain's own clock, so a domain whose clock is not running
stays in reset until the clock starts. A ``reset_sync`` is a chain of flip-flops that its
input sets asynchronously, and its output is the last flip-flop of the chain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Released
     - Synchronizer
   * - power-on counter (ref)
     - ``board_reset_n`` low
     - two ref edges after ``board_reset_n`` rises
     - ``reset_sync``, 2 stages on ref
   * - PLL 2
     - power-on counter running
     - 2^18 ref cycles (10.49 ms) after configuration or after the board reset ends
     - none, the counter's own flip-flop
   * - sys, rx, sdram
     - PLL 2 in reset or out of lock
     - two edges of the domain's clock after PLL 2 locks
     - ``reset_sync``, 2 stages, one per domain
   * - PLL 1
     - sys in reset, or the corr domain held while the last edge-count window lies outside
       133 to 135 edges
     - once sys runs and a window sees 133 to 135 edges
     - none, sys logic
   * - corr, sample
     - supervisor hold, or PLL 1 out of lock
     - three edges of the domain's clock after the hold ends, with PLL 1 locked
     - ``reset_sync``, 3 stages, one per domain

The PHY reset is held low by the network unit for 10 ms after the sys reset ends.

Order
~~~~~

At power-up the resets end in this order.

1. Configuration leaves the power-on counter at zero. It counts 2^18 ref cycles
   (10.49 ms) and holds PLL 2 in reset meanwhile. A low ``board_reset_n`` clears it, so
   the count starts again when the board reset ends.
2. PLL 2 leaves reset and locks. sys, rx and sdram leave reset two edges of their own
   clocks after LOCK rises, in any order among the three.
3. The parts of sys with a synchronizer of their own (below) leave reset two sys clocks
   later, and the network unit starts the 10 ms of the PHY reset.
4. The supervisor releases PLL 1 at the end of the first 8.192 µs window that counts 133 to
   135 sample clock edges.
5. PLL 1 locks. Its lock is caught by a ``reset_sync`` on sys, which asserts at once when
   LOCK falls, and then passes a ``sync_bit`` that resets to "lost". Only that ``sync_bit``'s
   output feeds the supervisor's state machine and ``STATUS`` bit 1. When it and every window
   count have stayed good for 125,000 sys clocks (1 ms), the supervisor ends its hold.
6. corr and sample leave reset three edges of their own clocks later. The corr reset is
   caught on sys in the same way, by a ``reset_sync`` and a ``sync_bit`` that resets to "in
   reset". The corr bridge accepts accesses four sys clocks after its catch releases, and
   ``STATUS`` bit 0 (corr running) rises three sys clocks after its own ``sync_bit`` releases,
   five after its catch, and drops in the clock in which the bridge sees the reset.

A fault of the sample clock repeats steps 5 and 6 for corr and sample alone, and step 4
first when the edge count is out of range (see the sample clock monitors). A loss of PLL 1
lock resets corr and sample at once through the direct LOCK term of their reset request, and
reaches the state machine two sys clocks after its catch, where it counts one restart and sets
``FAULT_CAUSE`` bit 2. A loss of PLL 2 lock or a board reset asserts sys, rx and sdram at once.
Their reset also sets the supervisor's hold, so corr, sample and PLL 1 enter reset with
them, and every step from the one that the fault reached runs again.

Distribution
~~~~~~~~~~~~

The corr reset reaches 3,854 flip-flop reset inputs in the netlist of ``make synth`` at
commit d67a32e, whose RTL is that of 6acce4a. The flow moves those inputs onto a global line
behind a DCCA after synthesis (``flow/global_resets.py``), because nextpnr promotes only
clock nets and the reset was the most congested net of the general routing when it reached
12,685 inputs at commit 33d4f3b. Its seven other loads stay on the general routing.
They are the LUTs that OR it with another domain's reset for the sample FIFO, the four event
FIFOs, the capture FIFO and the handshake of the corr bridge. The release leaves its
synchronizer on a corr edge and must reach every load within one corr period of 12.22 ns.
nextpnr's model of the device holds no delay for the global network's wires, so no routed
figure bounds that release, and no check of the flow covers it.

The sys reset stays on the general routing, and the parts of the image far from the
supervisor release it a second time through a ``reset_sync`` of their own: each of the five
parts of every estimator (the loader with its event slice, the feed, the transform, the
spectrum and the post-processing), the four record readers, the network unit and, inside
it, the front-end SPI master. The long net then ends at synchronizer inputs there, and those
parts leave reset two sys clocks after the rest of the domain, or three when the release
reaches one of them a clock late. They wait for events or host commands after a reset,
which come much later. Each estimator also takes the supervisor's corr reset flag through
two registers, and its event slice drops its words while that flag is high, as the event
FIFO does in reset.

Every FIFO between two domains has a ``reset_sync`` on each side whose input is the OR of
both domains' resets, so either reset empties the whole FIFO and each side leaves reset in
its own clock.

A ``reset_sync``'s output asserts at any time, so it reaches only asynchronous set and reset
pins, PLL 1's reset, the next stage of its own chain and the first flop of a two-flop
synchronizer. Logic that reads a reset as a level takes it from such a synchronizer, as the
supervisor's lock and corr running flags, the bus bridges and the frame FIFO's flush flag do.
The frame FIFO's reader also takes that flag a clock ahead, from the second of its three
flops. The one other load allowed is a data or enable pin of a flop that the same output
resets asynchronously, because the reset holds that flop while the output is high and the
output falls on the flop's own clock: the sample FIFO's pointers take their write enable so.
The FIFO's words take no reset, and their enable leaves the reset out. The crossing check
fails on any other load (see `Clock crossings`_).

Sample clock monitors
~~~~~~~~~~~~~~~~~~~~~

Two monitors watch the sample clock, because neither alone sees every fault.

Edge spacing, corr domain
  A toggle flop in the sample domain is synchronized into corr, where it must change every 4 to 6 corr
  clocks. PLL 1 makes the ratio exactly five, so a single extra or missing sample clock edge breaks the
  spacing within one sample period. Checking starts at the first toggle edge after three masked clocks
  that follow the corr reset. The same fault is raised when the sample FIFO is empty in the phase in which
  a word is due, or holds six words or more. The monitor sets a fault level that holds until the corr reset.

Edge count, sys domain
  The sys domain keeps running when the sample clock and PLL 1 stop. The supervisor counts sample clock
  edges in windows of 1,024 sys clocks (8.192 µs) and expects 16.368 MHz x 8.192 µs = 134.09, so 133 to
  135 edges. A lost or off-frequency clock gives a count outside that range. The last count reads as
  ``EDGE_COUNT`` (saturated at 255). Its toggle flop has no reset, so it keeps counting while the sample
  domain is held.

Any of the edge-spacing fault, an edge-count window out of range or PLL 1 out of lock moves the
supervisor from running to held. It then asserts the corr and sample resets at once, increments
``RESTART_COUNT``, records the cause in ``FAULT_CAUSE``, and holds PLL 1 in reset while the edge count
is out of range. The hold comes before the PLL reset, so the corr domain never depends on LOCK falling
in time, and a LOCK that falls asserts the corr and sample resets directly as well. The supervisor
releases the corr reset after PLL 1 has held lock and every window has stayed in range for 1 ms
(125,000 sys clocks). The same rule releases the corr domain at power-up, which does not count as a
restart.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Domain in reset
     - Effect
   * - corr and sample
     - Predictors disarm, accumulators, dump FIFOs and the ring writer clear, and every pending commit ends
       with result 5. The sample FIFO and the event FIFOs are reset on both sides, and the sys side drops
       events in flight. The estimators finish the channel they hold, clear their frequency history, and
       every later window is invalid until the slot is armed again and three segments have passed. Corr
       register accesses get bus error at once, and an access in flight ends with bus error. Ethernet, the
       sys registers and the session stay up. The ring RAMs keep their contents. The capture FIFO is reset on
       both sides, and a running capture stops as sample stream lost.
   * - sys
     - Follows PLL 2. Everything in sys, rx and sdram restarts, the session is emptied, the event FIFOs and
       the frame FIFO are reset on both sides, and the corr domain is held until the supervisor releases it
       again.
   * - rx
     - Follows sys. A frame cut off by a lost receive clock is discarded by the frame FIFO.
   * - sdram
     - Follows sys. Accesses to the sdram registers get bus error. The capture FIFO is reset on both sides,
       a capture ends, every capture register clears, and a fetch in progress ends with not ready. After
       the release the controller initializes the SDRAM again. The testbench also applies this reset
       alone.

Clock crossings
~~~~~~~~~~~~~~~

Every pair of domains is asynchronous in the timing analysis. Every crossing is a FIFO with Gray-coded
pointers, a request and acknowledge handshake, or a synchronizer of a single bit. A two-flop
synchronizer is either a ``sync_bit`` or two flip-flops written out in the unit (the Gray pointers of
the sample, event and frame FIFOs, and the request, acknowledge and idle flags of the bus bridges).
nextpnr does not honour false paths, and its report keeps only the worst path of each pair of domains,
which is often a reset request. ``scripts/crossing_paths.py`` therefore traces every path between two
domains through the routed SDF. A path into the first stage of a ``sync_bit``, or into the asynchronous
set of a ``reset_sync`` stage, is a synchronizer input and is listed with its delay but not bounded.
The check also follows the output of every ``reset_sync`` flop through LUTs and global buffers to each
pin it reaches, in the routed netlist, and fails on a pin that is none of the loads that `Resets`_
allows. It takes a flop as a synchronizer's first stage when its output drives only data pins of flops
on its own clock, directly or through one buffer or inverter LUT.
Every other crossing path must stay under the shorter of the two clock periods, because a Gray pointer
can step once per source clock. A pair that is not in the table below fails the check. The SDF gives
every global clock pin a delay of zero, so the figures contain no clock skew. nextpnr's SDF also times
the read-side reset of the pseudo-dual-port ring RAMs against the write clock, so those pins show up as
sys to corr paths. They are bounded like the others.

A bridge's target samples the bus master's access fields (write, address, write data) directly once it
sees the synchronized request, because the master holds them from the request until ready, which a
simulation assertion checks.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What crosses
     - Synchronizer
     - Bound
   * - sample
     - corr
     - sample FIFO write pointer and words, sample toggle of the edge-spacing monitor, sample reset into
       the FIFO's read side
     - FIFO (8 words, Gray pointer through two flip-flops), two flip-flops and an edge flop,
       ``reset_sync``
     - 12.22 ns
   * - corr
     - sample
     - sample FIFO read pointer, corr reset into the FIFO's write side
     - two flip-flops, ``reset_sync``
     - 12.22 ns
   * - sample
     - sys
     - sample toggle of the edge count
     - ``sync_bit``
     - 8 ns
   * - corr
     - sys
     - event FIFO write pointers and events, edge fault, bridge acknowledge, idle flag and read data, corr
       reset into the event FIFOs' read sides, the bridge and the corr running status
     - four FIFOs (32 events each, Gray pointers through two flip-flops), handshake, ``sync_bit``,
       ``reset_sync``
     - 8 ns
   * - sys
     - corr
     - event FIFO read pointers, bridge request and access fields, supervisor hold into the corr reset,
       sys reset into the event FIFOs' write sides and the bridge's target side
     - FIFO, handshake, ``reset_sync``
     - 8 ns
   * - sys
     - sample
     - supervisor hold into the sample reset
     - ``reset_sync``
     - 8 ns
   * - rx
     - sys
     - frame FIFO write pointer and bytes, rx reset as the flush flag and into the FIFO's sys side, link
       seen flag
     - FIFO (4,096 bytes, Gray pointer through two flip-flops), three flip-flops, ``reset_sync``,
       ``sync_bit``
     - 8 ns
   * - sys
     - rx
     - frame FIFO read pointer, sys reset into the FIFO's rx side
     - two flip-flops, ``reset_sync``
     - 8 ns
   * - sys
     - sdram
     - bridge request and access fields, read-out fetch request with its address, count and half, sys
       reset into the bridge's target side and the fetch handshake
     - handshake, ``sync_bit``, ``reset_sync``
     - 8 ns
   * - sdram
     - sys
     - bridge acknowledge and read data, fetch acknowledge, idle flag and status, sdram reset into the
       bridge and the fetch handshake
     - handshake, ``sync_bit``, ``reset_sync``
     - 8 ns
   * - corr
     - sdram
     - capture FIFO write pointer and entries, corr reset into the FIFO's read side and the sample stream
       flag
     - FIFO (512 entries in a block RAM, Gray pointer through a ``sync_bit`` per bit), ``reset_sync``
     - 10 ns
   * - sdram
     - corr
     - capture FIFO read pointer, sdram reset into the FIFO's write side
     - ``sync_bit`` per bit, ``reset_sync``
     - 10 ns
   * - ref
     - sys, rx, sdram
     - end of the power-on count into the three domain resets
     - ``reset_sync``
     - 8, 8 and 10 ns

The checker's table (``scripts/crossing_table.py``) holds exactly these 15 pairs. The capture FIFO's Gray pointers pass a ``sync_bit``
for each bit, so the check lists them as synchronizer inputs and bounds neither their delay nor the skew
between their bits. Every other Gray pointer is bounded.

Signals that come from no clock enter as follows. The check lists them and does not judge them.

.. list-table::
   :header-rows: 1

   * - Source
     - To
     - Synchronizer
   * - ``pps_in`` pin
     - corr
     - ``sync_bit`` that resets high, then an edge flop
   * - ``phy_mdio`` pin
     - sys
     - ``sync_bit`` that resets high
   * - ``board_reset_n`` pin
     - ref
     - ``reset_sync``
   * - PLL 2 LOCK
     - sys, rx, sdram
     - the domain's ``reset_sync``
   * - PLL 1 LOCK
     - corr, sample, sys
     - the corr and sample ``reset_sync``, and a ``reset_sync`` followed by a ``sync_bit`` in the
       supervisor

``phy_int_n`` has no load. The front-end data, the RGMII receive data and the SDRAM read data enter
I/O registers on their own clocks, and their windows are budgeted in the I/O timing budgets.

On the four routes that ``make -j6 seeds pack crossings usage`` made of commit 6acce4a, every crossing
path stays within its bound, and the worst bounded path takes 5.98 ns on the committed seed and 5.82 to
6.14 ns on the side seeds. The routes of the same netlist on one thread from scratch folders show 15
domain pairs and 459 crossing endpoint paths (run record "Place and route of commit 6acce4a").

The ring RAMs are written on corr and read on sys, but no timing path crosses them. A segment's words are
written before its ready event enters the event FIFO, so the estimator reads only words that have settled.
The event FIFO therefore orders the crossing, and its own pointers are the bounded paths. The read-out
buffer is written on sdram and read on sys in the same way: a fetch writes its words before it raises
the acknowledge, and the sys side reads them only after it has seen the acknowledge. The fetch's address,
count and half are held by the sys side from the request until done, so the sdram side samples them
directly once it sees the synchronized request, which a simulation assertion checks.
