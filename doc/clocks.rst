Clocks and resets
=================

Three clocks enter the device. The master front end's sample clock feeds PLL 1, which
makes the correlator clock at five times the sample rate. The 25 MHz oscillator feeds
PLL 2, which makes the estimator and Ethernet clock, its 90 degree copy for the RGMII
transmit clock, and two SDRAM clocks. The PHY's receive clock runs the RGMII receive
registers. The top level ``aniseed_top`` holds both PLLs, the clock buffers and one
reset synchronizer per domain.

Clock table
-----------

========  ==========  ====================================  ==================================
Clock     Frequency   Source                                Used by
========  ==========  ====================================  ==================================
sample    16.368 MHz  ``fe_clk`` pin H2 (PCLKT6_0)          front-end input registers,
                                                            sample FIFO write
corr      81.84 MHz   PLL 1 CLKOP                           predictors, correlators, ring
                                                            write, capture FIFO write, PPS
sys       125 MHz     PLL 2 CLKOP                           estimators, ring read, MAC, UDP,
                                                            registers, supervisor
tx90      125 MHz     PLL 2 CLKOS, 90 degrees after sys     RGMII TXC forwarding only
rx        125 MHz     ``rgmii_rxc`` pin B12 (PCLKT1_0)      RGMII receive, frame FIFO write
sdram     100 MHz     PLL 2 CLKOS2                          SDRAM controller, capture FIFO
                                                            read, SDRAM pin registers
ref       25 MHz      ``clk_ref`` pin C18 (URC_GPLL0T_IN)   PLL 2 input, power-on counter,
                      through a DCCA                        board reset synchronizer
========  ==========  ====================================  ==================================

Each of the seven clocks takes one primary clock network, and the corr reset takes an
eighth (see the reset plan), 8 of the 16 that the device offers. nextpnr lets only global
lines 0 to 7 drive anything but clock pins, so the reset needs one of those. Every pair of domains is asynchronous, and nothing in the top level crosses
between them except through ``reset_sync`` and ``sync_bit``.

The LPF constrains the three input clocks (16.368, 25 and 125 MHz), and nextpnr derives
the PLL outputs from the divider settings. In the pin-plan run it reported 81.8 MHz for
corr, 125.0 MHz for sys and tx90, and 100.0 MHz for sdram and sdram_ck. The SDRAM clock
pin has since been driven from sdram itself (below), so sdram_ck is no longer a clock.

PLL 1
-----

PLL 1 is an EHXPLLL fed by the sample clock. The pad of H2 drives a primary clock
directly, and the PLL takes its reference from that primary clock. The feedback comes
from CLKOP.

=============  =======  ==============================================
Parameter      Value    Result
=============  =======  ==============================================
CLKI_DIV       1        PFD at 16.368 / 1 = 16.368 MHz
CLKFB_DIV      5        CLKOP at 16.368 x 5 = 81.84 MHz
CLKOP_DIV      6        VCO at 81.84 x 6 = 491.04 MHz
CLKOP_CPHASE   5        zero phase (DIV - 1)
FEEDBK_PATH    CLKOP    feedback from the corr output
PLLRST_ENA     ENABLED  reset input in use
=============  =======  ==============================================

The PFD stays inside the 3.125 to 400 MHz range of the PLL, and the VCO inside 400 to
800 MHz. Because the loop multiplies the sample clock, corr is exactly five times the
sample rate, and a corr cycle lasts 12.22 ns.

PLL 2
-----

PLL 2 is an EHXPLLL fed through the dedicated input of the upper right PLL. The
feedback comes from CLKOP.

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

CPHASE counts whole VCO cycles and FPHASE eighths of a cycle. A CPHASE of DIV - 1 is
zero phase, so only the difference to that value shifts an output.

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

The clock supervisor (``clock_supervisor``, in the sys domain with a power-on counter on ref) sequences
every reset. Every domain reset asserts asynchronously and is released through the domain's own
``reset_sync`` after its clock's clean edges, so a domain whose clock is not running stays in reset until
the clock starts.

============  ===========================================  ============================================
Domain        Reset asserted by                            Released
============  ===========================================  ============================================
PLL 2         power-on counter running or                  2^18 ref cycles (10.5 ms) after
              ``board_reset_n`` low                        configuration or the board reset
sys, rx,      PLL 2 in reset or out of lock                two edges of the domain's clock after lock
sdram
PLL 1         sys in reset, or the edge-count window       when a window sees 133 to 135 edges
              outside 133 to 135 edges
corr, sample  supervisor hold, or PLL 1 out of lock        three edges after the hold ends
============  ===========================================  ============================================

The PHY reset is held low by the network unit for 10 ms after the sys reset ends.

The corr reset reaches about 12,700 flip-flop reset inputs. The flow moves those inputs onto a global
line behind a DCCA after synthesis (``flow/global_resets.py``), because nextpnr promotes only clock nets
and the reset was the most congested net of the general routing. Its few LUT loads, which OR it with
another domain's reset for a FIFO, stay on the general routing. The release leaves its synchronizer on
a corr edge and must reach every load within one corr period of 12.22 ns. A global line's delay of a few
nanoseconds allows that, but nextpnr does not time a reset release, so no tool checks it.

The sys reset stays on the general routing, and the parts of the image far from the supervisor release
it a second time through a ``reset_sync`` of their own: each of the five parts of every estimator (the
loader with its event slice, the feed, the transform, the spectrum and the post-processing), the
network unit and, inside it, the front-end SPI master. The long net then ends at synchronizer inputs
there, and those parts leave reset
two sys clocks after the rest of the domain, or three when the release reaches one of them a clock
late. They wait for events or host commands after a reset, which come much later. Each estimator also
takes the supervisor's corr reset flag through two registers, and its event slice drops its words while
that flag is high, as the event FIFO does in reset.

Sample clock monitors
~~~~~~~~~~~~~~~~~~~~~

Two monitors watch the sample clock, because neither alone sees every fault.

Edge spacing, corr domain
  A toggle flop in the sample domain is synchronized into corr, where it must change every 4 to 6 corr
  clocks. PLL 1 makes the ratio exactly five, so a single extra or missing sample clock edge breaks the
  spacing within one sample period. The monitor sets a fault level that holds until the corr reset.

Edge count, sys domain
  The sys domain keeps running when the sample clock and PLL 1 stop. The supervisor counts sample clock
  edges in windows of 1,024 sys clocks (8.192 µs) and expects 16.368 MHz x 8.192 µs = 134.09, so 133 to
  135 edges. A lost or off-frequency clock gives a count outside that range. The last count reads as
  ``EDGE_COUNT``. Its toggle flop has no reset, so it keeps counting while the sample domain is held.

Any of the edge-spacing fault, an edge-count window out of range or PLL 1 out of lock moves the supervisor
from running to held. It then asserts the corr and sample resets at once, increments ``RESTART_COUNT``,
records the cause in ``FAULT_CAUSE``, and holds PLL 1 in reset while the edge count is out of range. It
releases the corr reset after PLL 1 has held lock and every window has stayed in range for 1 ms (125,000
sys clocks). The same rule releases the corr domain at power-up, which does not count as a restart.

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
pointers, a request and acknowledge handshake, or a two-flop synchronizer of a single bit. nextpnr does not
honour false paths, and its report keeps only the worst path of each pair of domains, which is often a
reset request. ``scripts/crossing_paths.py`` therefore traces every path between two domains through the
routed SDF. A path into the first stage of a ``sync_bit``, or into the asynchronous set of a ``reset_sync``
stage, is a synchronizer input and is listed with its delay but not bounded. Every other crossing path
must stay under the shorter of the two clock periods, because a Gray pointer can step once per source
clock. A pair that is not in the table below fails the check. The SDF gives every global clock pin a
delay of zero, so the figures contain no clock skew. nextpnr's SDF also times the read-side reset of the
pseudo-dual-port ring RAMs against the write clock, so those pins show up as sys to corr paths. They are
bounded like the others.
A bridge's target samples the bus master's access fields (write, address, write data) directly once it
sees the synchronized request, because the master holds them from the request until ready, which a
simulation assertion checks.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What crosses
     - Kind
     - Bound
   * - sample
     - corr
     - sample FIFO write pointer and data, sample toggle
     - FIFO (8 words), two-flop synchronizer
     - 12.22 ns
   * - corr
     - sample
     - sample FIFO read pointer
     - FIFO
     - 12.22 ns
   * - sample
     - sys
     - sample toggle for the edge count
     - two-flop synchronizer
     - 8 ns
   * - corr
     - sys
     - event FIFO write pointer and data, edge fault, bridge acknowledge, idle flag and read data, corr reset
     - FIFO (16 events), handshake, two-flop synchronizers
     - 8 ns
   * - sys
     - corr
     - event FIFO read pointer, bridge request and access fields, corr reset request
     - FIFO, handshake, reset synchronizer
     - 8 ns
   * - sys
     - sample
     - sample reset request
     - reset synchronizer
     - 8 ns
   * - rx
     - sys
     - frame FIFO write pointer and data
     - FIFO (4,096 bytes)
     - 8 ns
   * - sys
     - rx
     - frame FIFO read pointer, rx reset
     - FIFO, reset synchronizer
     - 8 ns
   * - sys
     - sdram
     - bridge request and access fields, sdram reset, read-out fetch request with its address, count and
       half, sys reset into the fetch handshake
     - handshake, reset synchronizer
     - 8 ns
   * - sdram
     - sys
     - bridge acknowledge and read data, fetch acknowledge, idle flag and status, sdram reset into the
       fetch handshake
     - handshake, two-flop synchronizers, reset synchronizer
     - 8 ns
   * - corr
     - sdram
     - capture FIFO write pointer and entries, corr reset into the FIFO read side and the sample stream
       flag
     - FIFO (512 entries), two-flop synchronizers, reset synchronizers
     - 10 ns
   * - sdram
     - corr
     - capture FIFO read pointer, sdram reset into the FIFO write side
     - FIFO, reset synchronizer
     - 10 ns
   * - ref
     - sys, rx, sdram, corr, sample
     - PLL 2 reset and board reset release
     - reset synchronizers
     - the shorter period
   * - ``pps_in`` pin
     - corr
     - external PPS
     - two-flop synchronizer
     - none, the pin is asynchronous

The ring RAMs are written on corr and read on sys, but no timing path crosses them. A segment's words are
written before its ready event enters the event FIFO, so the estimator reads only words that have settled.
The event FIFO therefore orders the crossing, and its own pointers are the bounded paths. The read-out
buffer is written on sdram and read on sys in the same way: a fetch writes its words before it raises
the acknowledge, and the sys side reads them only after it has seen the acknowledge. The fetch's address,
count and half are held by the sys side from the request until done, so the sdram side samples them
directly once it sees the synchronized request, which a simulation assertion checks.
