Host interface
==============

You reach the image over gigabit Ethernet. It answers ARP and ICMP echo for its own IPv4 address, and it
carries three UDP services: register access, the measurement stream, and the capture read-out. Every
multi-byte field on the wire is big-endian. This section gives everything that can be seen at the ports
and registers, and the outcome wherever two requests can meet on one address or resource.

Ports
-----

The pins and their sites are in Pins and banks, and the timing of each interface at the pins is in I/O
timing budgets. Every output leaves a register or a DDR output cell, except ``led`` bit 2, which
is the OR of two registers of the sdram domain.

.. list-table:: Top-level ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Standard
     - Function
   * - ``fe_clk``
     - in
     - 1
     - LVCMOS33
     - master front end's sample clock, 16.368 MHz
   * - ``fe_data``
     - in
     - 16
     - LVCMOS33
     - samples, antenna ``a`` in bits ``4a+3:4a`` (see the sample word), taken on the rising edge of
       ``fe_clk``
   * - ``fe_spi_sck``, ``fe_spi_mosi``
     - out
     - 1 each
     - LVCMOS33
     - front-end configuration SPI
   * - ``fe_spi_cs_n``
     - out
     - 4
     - LVCMOS33
     - SPI chip select per front end, active low
   * - ``pps_in``
     - in
     - 1
     - LVCMOS33
     - external PPS, rising edge, asynchronous
   * - ``pps_out``
     - out
     - 1
     - LVCMOS33
     - PPS output, active high
   * - ``board_reset_n``
     - in
     - 1
     - LVCMOS33
     - board reset, active low, asynchronous
   * - ``led``
     - out
     - 3
     - LVCMOS33
     - high while the condition holds: 0 sample stream running (``CORR_STATUS`` bit 0), 1 a good frame
       received (``STATUS`` bit 3), 2 capture running (``CAPTURE_STATUS`` bit 2)
   * - ``clk_ref``
     - in
     - 1
     - LVCMOS33
     - 25 MHz oscillator
   * - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - 1 each
     - LVCMOS33
     - SDR SDRAM clock and control
   * - ``sdram_ba``, ``sdram_a``, ``sdram_dqm``
     - out
     - 2, 13, 4
     - LVCMOS33
     - SDRAM bank, address, byte masks
   * - ``sdram_dq``
     - inout
     - 32
     - LVCMOS33
     - SDRAM data
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``
     - out
     - 1, 1, 4
     - LVCMOS25
     - RGMII transmit, double data rate
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd``
     - in
     - 1, 1, 4
     - LVCMOS25
     - RGMII receive, double data rate, RX delay in the PHY
   * - ``phy_mdc``, ``phy_mdio``
     - out, inout
     - 1 each
     - LVCMOS25
     - PHY management
   * - ``phy_reset_n``, ``phy_int_n``
     - out, in
     - 1 each
     - LVCMOS25
     - PHY reset (active low) and interrupt. The interrupt input is not used.

At ``aniseed_core``, bits 3:0 of ``rgmii_rx_data`` and ``rgmii_tx_data`` carry the nibble of the rising
clock edge and bits 7:4 that of the falling edge. Bit 0 of ``rgmii_rx_ctl`` and ``rgmii_tx_ctl`` carries
RX_DV or TX_EN, and bit 1 carries RX_DV xor RX_ER or TX_EN xor TX_ER.

``pps_in`` passes a two-flop synchronizer on the corr clock, so each of its high and low levels must last
at least two corr clock periods (24.4 ns) to be seen. A low level on ``board_reset_n`` restarts the whole
image (see `Start-up and resets`_).

Ethernet framing
----------------

The MAC runs 1000BASE-T full duplex over RGMII. Every frame it sends has a preamble of seven 0x55 bytes,
the start delimiter 0xD5, the frame padded with zeros to 60 bytes, the FCS and at least 12 bytes of idle
before the next preamble. Between frames TX_CTL is low and TXD is 0, and TX_CTL never signals a transmit
error.

A received frame needs the start delimiter, which may follow any number of 0x55 bytes, none included. The
receiver drops a frame with a bad FCS, a frame in which RX_CTL signals a receive error, a frame shorter
than 64 bytes (a runt) and a frame longer than 1,518 bytes, both counted with the FCS. It takes frames to
its own MAC address and to the broadcast address with the EtherType 0x0806 (ARP) or 0x0800 (IPv4), and
drops multicast frames, VLAN-tagged frames and every other EtherType. Nothing watches RXC, so the receive
path stands still while RXC is stopped.

A good frame passes a receive FIFO of 4,096 bytes, FCS included, and reaches the parser only after its FCS
and length have been checked. A frame that does not fit into the FIFO is dropped whole. The parser takes
frames in arrival order. Register requests, ICMP echo requests and ARP requests share one set of reply
addresses, so the parser holds such a frame until the reply to the one before it has been sent, and
every frame behind it waits in the FIFO, read-out requests included.

The image's addresses are in registers (``MAC_HIGH``, ``MAC_LOW``, ``IP_ADDRESS``). A received frame is
checked against the values in force when the parser takes its first byte, and a frame that the image sends
carries the values in force when the transmitter chooses it. A write therefore takes effect from the next
frame in each direction, the response to that write included.

IPv4 and UDP
  An IPv4 packet is taken when it has version 4 and a 20-byte header, a header checksum that passes, a
  total length from 20 to 1,500 bytes that the frame holds in full, the more-fragments flag and the
  fragment offset clear, the destination ``IP_ADDRESS``, and the protocol ICMP (1) or UDP (17). Every other
  packet is dropped, so options, fragments and other protocols never reach a service. The
  don't-fragment flag, the type of service, the TTL and the source address are not checked, and bytes
  after the packet (the Ethernet padding) are ignored.

  A UDP datagram is taken when it goes to port 7000 (register service) or 7001 (read-out) and its UDP length
  fits in the packet. Datagrams to other ports are dropped, and each service below gives the shortest
  datagram it takes. The UDP checksum is not checked on receive.

ICMP echo
  An echo request (type 8, code 0) to ``IP_ADDRESS`` with up to 1,472 bytes of data is answered with an
  echo reply (type 0, code 0) with the same identifier, sequence and data and the same IPv4 total length.
  The ICMP checksum of the request is not checked. The reply carries the request's checksum adjusted for
  the changed type, so a request with a wrong checksum gets a reply with a wrong checksum. Other ICMP
  messages are dropped.

ARP
  An ARP request (hardware type 1, protocol 0x0800, lengths 6 and 4, operation 1) whose target protocol
  address is ``IP_ADDRESS`` is answered. Other ARP frames are dropped, and the image keeps no ARP cache.

.. list-table:: Header fields of the frames the image sends
   :header-rows: 1

   * - Field
     - Value
   * - Ethernet destination
     - the request's Ethernet source address (for ARP, the sender hardware address of the request), or
       ``STREAM_MAC`` for a measurement datagram
   * - Ethernet source
     - the image's MAC address
   * - IPv4 version and header length, type of service
     - 0x45, 0
   * - IPv4 identification
     - the number of IPv4 frames sent since the sys reset, from 0, wrapping, counted over every service
   * - IPv4 flags and fragment offset, TTL
     - 0x4000 (don't fragment), 64
   * - IPv4 source and destination
     - ``IP_ADDRESS``, and the request's IPv4 source address or ``STREAM_IP``
   * - UDP source port
     - 7000 for register responses, 7001 for read-out datagrams, 7002 for measurement datagrams
   * - UDP destination port
     - the request's source port, or ``STREAM_CONTROL`` bits 15:0
   * - UDP checksum
     - 0
   * - ARP reply
     - hardware type 1, protocol 0x0800, lengths 6 and 4, operation 2, sender the image's MAC address and
       ``IP_ADDRESS``, target the request's sender hardware and protocol addresses

The transmitter sends one frame at a time and picks the next by priority: measurement datagrams, register
responses, read-out datagrams, ICMP echo replies, ARP replies. A waiting ICMP or ARP reply goes ahead of
the read-out after at most 16 read-out datagrams. After a frame the next one is picked six clocks before
the end of the idle gap, so a frame that becomes ready later waits for the one picked then. A frame that
becomes ready therefore waits for at most one frame of another service, plus the frames of services
ranked above it.

PHY management
--------------

The image holds ``phy_reset_n`` low for 10 ms after the sys reset ends and waits a further 5 ms. It then
makes three clause 22 writes and reads the PHY's identifier once. After that it reads the basic status
and 1000BASE-T status registers in turn for as long as it runs, a pair every 67 µs. A sys reset resets the
PHY again and repeats the sequence. Only the clause 22 registers below are used, so the PHY's own receive
and transmit delays must be set by its straps.

MDC is the sys clock divided by 64, 1.953 MHz with equal halves. It stays low until the first frame and
then runs without a pause. A frame has 32 preamble ones, the start, the operation, PHY address 1, the
register, the turnaround and 16 data bits, 64 MDC periods, and is followed by one period with MDIO
released, so each frame takes 33.3 µs. The image changes MDIO one sys clock after MDC falls, releases it
from the first turnaround bit of a read, and reads the PHY's bits at the end of each MDC low half. MDIO is
released whenever the image does not drive it, so the board's pull-up holds it high.

.. list-table:: PHY straps the image assumes
   :header-rows: 1

   * - Strap
     - Setting
   * - PHY address
     - 1
   * - RGMII receive delay (RXC delayed against RXD in the PHY)
     - on
   * - RGMII transmit delay
     - off, because TXC leaves the image 2 ns after its data
   * - I/O supply of the RGMII and management pins
     - 2.5 V

.. list-table:: Start-up writes, in this order
   :header-rows: 1

   * - Register
     - Value
     - Effect
   * - 9, 1000BASE-T control
     - 0x0200
     - advertise 1000BASE-T full duplex only, master or slave by negotiation
   * - 4, auto-negotiation advertisement
     - 0x0001
     - IEEE 802.3 selector, no 10BASE-T or 100BASE-TX ability, no pause
   * - 0, basic control
     - 0x1340
     - auto-negotiation enabled and restarted, full duplex, 1000 Mb/s

The reads go to registers 2 and 3 once, then to 1 and 10. A read in which no PHY drives the second
turnaround bit low counts as unanswered and stores zeros. The results appear in ``PHY_STATUS`` and
``PHY_ID`` (see the register map). Basic status bit 2 latches low in the PHY, so a link that dropped since
the previous read shows as down for one read. ``STATUS`` bit 3 is separate and reports received frames.

Register service
----------------

Register requests go to UDP port 7000. The response goes back to the request's source address and port.

.. list-table:: Register request and response
   :header-rows: 1

   * - Bytes
     - Request
     - Response
   * - 0-1
     - magic 0x4147
     - magic 0x4147
   * - 2
     - operation: 1 open, 2 read, 3 write
     - operation + 0x80
   * - 3
     - word count, 1 to 32, and 0 for an open
     - status
   * - 4-7
     - session (any value for an open)
     - session (for an open, the session number given out)
   * - 8-11
     - sequence number (any value for an open)
     - the request's sequence number
   * - 12-15
     - first address (open: the host's nonce)
     - first address (open: the nonce)
   * - 16 on
     - write: the data words
     - read: the data words; bad sequence: the expected sequence number

A read or write covers ``count`` registers at consecutive word addresses. A request whose operation is not 1
to 3, whose count is out of range for its operation, or whose length is not 16 bytes (open and read) or 16
plus four times the count (write) is answered with status bad request. A datagram to port 7000 that does
not start with the magic, or that has less than 16 bytes of payload, is dropped without a response.

.. list-table:: Response status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ok
     - executed
   * - 1
     - bad session
     - no session, or the session or source address and port do not match; nothing executed
   * - 2
     - bad sequence
     - neither the next nor the last sequence number; nothing executed
   * - 3
     - bad request
     - malformed request; nothing executed
   * - 4
     - bus error
     - the target domain is in reset, or its reset asserted during the access
   * - 5
     - refused
     - the register refused the access (for example a pending commit)
   * - 6
     - bad address
     - no register at that address

.. list-table:: Response length (UDP payload)
   :header-rows: 1

   * - Response
     - Bytes
   * - open
     - 16
   * - read that ends with ok, or fails at word ``n`` (from 0)
     - 16 + 4 times the words read (``count`` or ``n``)
   * - write, whatever its status
     - 16
   * - bad sequence
     - 20
   * - bad session, bad request
     - 16
   * - repeated sequence number
     - the length of the stored response

A burst stops at the first word that fails. Its response carries the status of that word and, for a
read, the data read so far, so the response's length gives the words done. The words of a write burst
before the failing one are written, and you read them back to learn which. A write to a read-only register
is refused and changes nothing, and an address that is not a multiple of 4 gets bad address. Each word of
a burst is decoded on its own, so a burst may run from one register block into a gap and fail there with
bad address.

The service executes one request at a time, and one word at a time. The next register request waits in
the receive FIFO until the response has been sent, so the image never holds two register accesses at
once.

Sessions and replay
  A host opens a session with a random nonce. The image answers with a new session number, remembers the
  host's IP address, UDP port and nonce, and expects sequence number 1 next. A new session number is never
  0 and never the number of the session it replaces. An open that repeats the current session's address,
  port and nonce gets the same session number again, so a retried open never ends the session it created.
  Any other open replaces the session, so the last host to open wins.

  A request of the current session from the same address and port is executed when its sequence number is
  one more than the last executed one, modulo 2^32, and its response is stored. The last executed sequence
  number moves on even when the burst fails, and the stored response then carries the failure. A request
  that repeats the last sequence number is answered with the stored response and is not executed again.
  Its body is not compared, so the stored response (its operation, status, first address and data) comes
  back whatever the repeated request asks. Every other request is answered with bad sequence or bad
  session and is not executed. A malformed request gets bad request before its session is checked, and it
  changes neither the last sequence number nor the stored response. Sequence number 0 is never replayed,
  so open a new session before a session's sequence number wraps.

  Keep one request in flight and retry it unchanged until its response arrives. A sys reset empties the
  session, after which every request gets bad session until a host opens again. Session numbers come from a
  free-running counter and the time of the open, so a number is not reused across a reset in practice,
  although that is not guaranteed. A repeated open keeps the session's last sequence number and stored
  response. Register protocol gives the model-checked rule in full.

Register map
  Addresses are byte addresses of 32-bit registers. Addresses 0x0000 to 0x0FFF belong to the sys domain,
  0x10000 to 0x1FFFF to the corr domain and 0x20000 to 0x2FFFF to the sdram domain. Every address that
  this section does not list answers bad address. Registers in the corr and sdram domains are reached
  through a request and acknowledge bridge. An access whose target domain is in reset gets bus error at
  once and is never started. When the target's reset asserts during an access, the bridge ends it with bus
  error, and the handshake on both sides is reset, so nothing is executed after the release. A register
  keeps only the bits that its table defines. The other bits are ignored on a write and read 0.

Access times
  A sys register answers within a few sys clocks. A corr or sdram register takes the bridge's handshake,
  under 1 µs a word as counted from the RTL clock by clock (no run has measured it), except in these
  cases:

  - every corr access waits while the corr domain writes the reset values into the slot shadow registers
    after its reset, 192 corr clocks (2.3 µs),
  - a slot status read (``SET_STATUS``, ``ACK_EPOCH``, ``ACK_SEGMENT``, ``EPOCH_COUNT``) and a slot command
    wait for the slot's predictor step, at most one sample period,
  - an arming commit first steps a code generator to its chip index, one chip a corr clock, up to 1,022
    corr clocks (12.5 µs),
  - a capture start waits for a read-out fetch in progress to end, one fetch of up to 256 words.

  The response then waits on the link as `Ethernet framing`_ describes.

.. list-table:: System registers (sys domain)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - R
     - 0x414E4953
     - image identifier
   * - 0x0004
     - ``VERSION``
     - R
     - 0x00010000
     - bits 31:16 major version, bits 15:0 minor version
   * - 0x0008
     - ``STATUS``
     - R
     - 0
     - bit 0 corr running (the corr reset has ended and the corr bridge accepts accesses), bit 1 PLL 1
       locked, bit 2 sample clock in range (the last edge count window), bit 3 a frame with a good FCS has
       been received since the last sys or rx reset
   * - 0x000C
     - ``RESTART_COUNT``
     - R
     - 0
     - corr resets since the sys reset (16 bits, wraps)
   * - 0x0010
     - ``FAULT_CAUSE``
     - R
     - 0
     - cause of the last corr reset: bit 0 edge spacing or an empty sample FIFO, bit 1 edge count window,
       bit 2 PLL 1 lock lost. Every cause present at the restart is set, and the power-up start sets none.
   * - 0x0014
     - ``MEASUREMENT_DROPS``
     - R
     - 0
     - records dropped on a full measurement queue (32 bits, saturates)
   * - 0x0018
     - ``MEASUREMENT_FRAMES``
     - R
     - 0
     - measurement datagrams sent (32 bits, wraps)
   * - 0x001C
     - ``EDGE_COUNT``
     - R
     - 0
     - sample clock edges in the last 8.192 µs window (8 bits, saturates at 255)
   * - 0x0040
     - ``PHY_STATUS``
     - R
     - 0
     - bit 0 start-up writes sent, bit 1 link up (basic status bit 2), bit 2 auto-negotiation complete
       (basic status bit 5), bit 3 link partner 1000BASE-T full duplex (1000BASE-T status bit 11), each
       as last read
   * - 0x0044
     - ``PHY_ID``
     - R
     - 0
     - bits 31:16 PHY identifier register 2, bits 15:0 register 3, 0 when the PHY did not answer
   * - 0x0100
     - ``MAC_HIGH``
     - RW
     - 0x00000241
     - bits 15:0 the first two bytes of the image's MAC address
   * - 0x0104
     - ``MAC_LOW``
     - RW
     - 0x4E495301
     - the last four bytes
   * - 0x0108
     - ``IP_ADDRESS``
     - RW
     - 0xC0A80A02
     - the image's IPv4 address (192.168.10.2)
   * - 0x010C
     - ``STREAM_IP``
     - RW
     - 0
     - destination IPv4 address of the measurement stream
   * - 0x0110
     - ``STREAM_MAC_HIGH``
     - RW
     - 0
     - bits 15:0 destination MAC, first two bytes
   * - 0x0114
     - ``STREAM_MAC_LOW``
     - RW
     - 0
     - destination MAC, last four bytes
   * - 0x0118
     - ``STREAM_CONTROL``
     - RW
     - 0
     - bits 15:0 destination UDP port, bit 31 enable

.. list-table:: Correlator registers (corr domain)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x10000
     - ``CORR_STATUS``
     - R
     - 0
     - bit 0 sample stream running
   * - 0x10004
     - ``SAMPLE_COUNT_LOW``
     - R
     - 0
     - sample count bits 31:0, and the read latches bits 47:32
   * - 0x10008
     - ``SAMPLE_COUNT_HIGH``
     - R
     - 0
     - bits 47:32 as latched by the last read of ``SAMPLE_COUNT_LOW``
   * - 0x1000C
     - ``EPOCH_COUNT_START``
     - RW
     - 0
     - bits 22:0 epoch count ``E0`` of epoch 0 of every arming (0 to 5,242,879, a write of a larger
       count is refused), bits 31:23 segment number ``K0`` of its segment 0, sign-extended to 16 bits
       (0x1FF gives 65,535)
   * - 0x10010 + 4*a
     - ``BLANK_CONTROL``
     - RW
     - 0x00001800
     - antenna ``a``: bit 0 blank every sample, bit 1 pulse blanking, bits 12:8 its threshold
   * - 0x10020
     - ``STATS_INTERVAL``
     - RW
     - 0x00F9C180
     - bits 23:0 samples per statistics interval (16,368,000). A write whose bits 23:0 are below 1,024
       is refused.

Satellite slot ``s`` (0 to 11) has sixteen registers at ``0x11000 + 0x40*s``. The shadow registers (offsets
0x10 to 0x38) can be written only while no commit of that slot is pending. A write while one is pending is
refused and changes nothing. A shadow register keeps its value after a commit, so the next commit reuses
every field that you do not write again. Its fields are checked only when a set is committed.

.. list-table:: Satellite slot registers (corr domain, offset from the slot's base)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``COMMAND``
     - W
     - 
     - 1 commit arming, 2 commit update, 3 cancel the pending commit, 4 disarm; reads 0
   * - 0x04
     - ``SET_STATUS``
     - R
     - 0x00000014
     - bit 0 armed, bit 1 pending, bits 4:2 last result, bits 11:8 set number, bits 15:12 arming number
   * - 0x08
     - ``ACK_EPOCH``
     - R
     - 0
     - epoch count at which the last applied set took effect
   * - 0x0C
     - ``ACK_SEGMENT``
     - R
     - 0
     - segment number at which the last applied set took effect
   * - 0x10
     - ``PRN_SPACING``
     - RW
     - 0x00000401
     - bits 5:0 PRN (1 to 32), bits 11:8 tap spacing ``S`` (1 to 8)
   * - 0x14
     - ``FREQUENCY``
     - RW
     - 0
     - carrier frequency word ``F``
   * - 0x18
     - ``FREQUENCY_STEP``
     - RW
     - 0
     - frequency step per segment ``D``
   * - 0x1C
     - ``CODE_RATE``
     - RW
     - 0x10000000
     - code rate word ``C``
   * - 0x20
     - ``BIT_SIGNS``
     - RW
     - 0
     - bits 15:0, bit ``i`` for segment ``K + i``
   * - 0x24
     - ``START_SEGMENT``
     - RW
     - 0
     - bits 15:0, segment ``K`` at which an update applies
   * - 0x28
     - ``LOAD_COUNT_LOW``
     - RW
     - 0
     - load sample count ``L`` of an arming, bits 31:0
   * - 0x2C
     - ``LOAD_COUNT_HIGH``
     - RW
     - 0
     - bits 15:0, ``L`` bits 47:32
   * - 0x30
     - ``CODE_PHASE``
     - RW
     - 0
     - bits 31:22 chip index of tap 0 at ``L``, bits 21:0 the upper 22 bits of its fraction
   * - 0x34
     - ``CARRIER_PHASE``
     - RW
     - 0
     - carrier phase ``P(L)``
   * - 0x38
     - ``BIT_INDEX``
     - RW
     - 0
     - bits 4:0, bit index ``b`` of epoch 0 (0 to 19)
   * - 0x3C
     - ``EPOCH_COUNT``
     - R
     - 0
     - current epoch count

.. list-table:: Slot commands (``COMMAND``)
   :header-rows: 1

   * - Code
     - Command
     - Bus status and effect
   * - 1
     - commit arming
     - refused while a commit is pending or when the set fails its checks (below). Otherwise ok, and the
       arming is pending, or reported late at once when it reaches the corr domain less than 256 samples
       before ``L``
   * - 2
     - commit update
     - refused while a commit is pending or when its code rate fails the check. Otherwise ok, and the update
       is pending, or reported not running when the slot is not armed, or late as the data path defines
   * - 3
     - cancel
     - ok. A pending commit ends as cancelled, and without one nothing changes
   * - 4
     - disarm
     - ok. The slot stops at once and a pending commit ends as cancelled. A slot that is neither armed nor
       pending is left as it is
   * - other
     -
     - refused, nothing changes

.. list-table:: Commit results (``SET_STATUS`` bits 4:2)
   :header-rows: 1

   * - Code
     - Result
   * - 0
     - not used (an arming reports 1 when it is applied)
   * - 1
     - applied, see ``ACK_EPOCH`` and ``ACK_SEGMENT``
   * - 2
     - late, not applied
   * - 3
     - not running (an update to a slot that is not armed), not applied
   * - 4
     - cancelled, not applied
   * - 5
     - ended by a corr reset, not applied (the reset value)

A commit of an arming with a PRN outside 1 to 32, a spacing outside 1 to 8, a chip index above 1022 or a
bit index above 19, or of any set whose code rate lies outside the data path's code rate range, is
refused with bus status refused, nothing is pending, and ``SET_STATUS`` keeps its whole value, its last
result included. ``EPOCH_COUNT`` reads the count of the epoch in progress,
and the ``ACK_EPOCH`` and ``ACK_SEGMENT`` of an arming are ``E0`` and ``K0`` of ``EPOCH_COUNT_START``, both
0 unless you set them. ``ACK_EPOCH`` of an update is the epoch count of the first epoch of segment ``K``.
The arming number and the set number are 4 bits wide and wrap. The armed bit is set from ``L``, and
after a disarm the slot's ``ACK_*`` and ``EPOCH_COUNT`` keep their last values. Disarming stops the slot's
four channels at once and ends a pending commit as cancelled. Re-arming an armed slot keeps it running on
the old set until ``L``.

The 256-sample rule is judged once, when the corr domain checks the commit, from the sample count ``n`` at
that moment and the distance ``d = (L - n) mod 2^48``. The arming is pending when ``d`` lies between 256
and 2^47 - 1, and late otherwise. An ``L`` exactly 2^47 samples ahead (99.5 days) is therefore late, like
one that is already behind ``n``. Because the distance is taken modulo 2^48, an arming whose ``L`` lies just
past the wrap of the sample count, 199 days after the stream starts, is pending like any other, and it
loads when the count next equals ``L``. A testbench reaches the wrap without running for 199 days by
starting the sample count near it with the plusarg ``+sample_count_start=<count>`` (decimal), which the
sample capture reads in simulation and takes as the first count of every stream start. Synthesis ignores
it, so the image always starts at 0.

``EPOCH_COUNT_START`` exists so that a host or a test can reach the epoch count wrap, 87 minutes after an
arming from 0, and the segment number wrap, 22 minutes after it, in a short run. Every arming takes the
value that the register holds at its load sample ``L``, so write it before the commit and leave it until
``L`` has passed. From ``L`` the slot's ``EPOCH_COUNT`` reads ``E0``, epoch 0 has the epoch count ``E0``
and the ring position ``E0`` modulo 80, and segment 0 has the segment number ``K0``. The bit signs of the
arming set cover segments ``K0`` to ``K0 + 15``. After 5,242,879 the epoch count goes on at 0, the ring
position stays the epoch count modulo 80, and the wrapped bit of the ready events is set from the epoch
with count 0 until the next arming. After 65,535 the segment number goes on at 0, and an update set is
late or ahead by the modulo 2^16 rule of the data path, so an update for segment 0 committed while
segment 65,534 runs is applied at the wrap. As after an arming from 0, a record is flagged window
incomplete until its window holds only epochs of the arming. A corr reset returns the register to 0.

Measurement stream
------------------

Measurement datagrams rank first on the link (see `Ethernet framing`_). When ``STREAM_CONTROL`` bit 31 is
set, every record leaves in its own UDP datagram from port 7002 to the stream address and port. While the
stream is disabled, records are taken from the measurement queue and discarded at once, and neither
``MEASUREMENT_FRAMES`` nor ``MEASUREMENT_DROPS`` counts them. A datagram that has been chosen is sent
whole, even when the stream is disabled meanwhile.

Each estimator's records wait in a queue of four records of their own. A record that finds its queue
full is dropped and counted in ``MEASUREMENT_DROPS``. The queues are served round robin, one record at a
time, so the records of one estimator leave in their order and the order across estimators is free. The
preamble of a record's datagram starts within 0.5 ms after the front ends deliver the record's timestamp
sample, the first sample after the segment's last epoch. Budgets, section Measurement latency, derives
that figure.

A datagram carries one record of format version 2 (36 bytes, see Data path, section Record) behind an
8-byte header, so its UDP payload is 44 bytes, the UDP length field reads 52 and the frame is 90 bytes
with the FCS. Byte 0 of the record holds its format version.

.. list-table:: Measurement datagram
   :header-rows: 1

   * - Bytes
     - Field
   * - 0-1
     - magic 0x4D53
   * - 2-3
     - frame sequence number, the low 16 bits of ``MEASUREMENT_FRAMES`` as the datagram starts, so the
       first datagram after a sys reset carries 0
   * - 4-5
     - low 16 bits of ``MEASUREMENT_DROPS`` as the datagram starts
   * - 6-7
     - 0
   * - 8-43
     - one measurement record, format version 2

Front-end statistics
--------------------

Every antenna's raw samples are counted in the corr domain over an interval of ``STATS_INTERVAL`` samples.
The counts are taken before blanking, so a blanked sample still counts its I and Q codes. At the end of
each interval the running counts are copied into a read bank, the interval number steps by one, and the
running counts restart from zero with the next sample. The first interval starts with sample count 0, and
a corr reset clears both banks and the interval number. A new ``STATS_INTERVAL`` takes effect at the next
interval boundary.

Each antenna's block begins and ends with the interval number. The read bank changes only at an interval
boundary, so a burst read of the whole block whose first and last words agree holds one interval's
consistent set. If they differ, read the block again. A count is 24 bits wide and never wraps, because an
interval is at most 2^24 - 1 samples.

.. list-table:: Statistics block of antenna ``a`` (corr domain, at ``0x10100 + 0x40*a``)
   :header-rows: 1

   * - Offset
     - Name
     - Meaning
   * - 0x00
     - ``STATS_NUMBER``
     - bits 15:0 number of the interval in the read bank (0 until the first interval ends, wraps)
   * - 0x04 + 4*v
     - ``I_COUNT`` (v = 0 to 3)
     - samples whose I bits (sign, magnitude) equal ``v``, that is +1, +3, -1, -3 for v = 0, 1, 2, 3
   * - 0x14 + 4*v
     - ``Q_COUNT`` (v = 0 to 3)
     - the same for Q
   * - 0x24
     - ``BLANKED_SAMPLES``
     - samples blanked by either blanking mode
   * - 0x28
     - ``BLANK_PULSES``
     - blanking pulses, counted on the first sample blanked by pulse blanking after one that was not
   * - 0x2C
     - ``STATS_NUMBER_END``
     - the same value as ``STATS_NUMBER``

Every register of the block is read-only, and every count reads 0 until the first interval ends. The four
I counts of an antenna add up to the interval length, and so do its four Q counts. Pulse blanking is
judged on its own for ``BLANK_PULSES``, so pulses are counted even while bit 0 of ``BLANK_CONTROL`` blanks
every sample. A write of ``STATS_INTERVAL`` below 1,024 is refused, because a burst read of a block takes
longer than a shorter interval, and the first interval takes the value in force when the sample stream
starts.

Front-end configuration
-----------------------

The four front ends share ``fe_spi_sck`` and ``fe_spi_mosi`` and each has its own ``fe_spi_cs_n`` bit. The
SPI master runs in the sys domain and only writes. You write the word into ``FE_SPI_DATA`` and then the
front end's number into ``FE_SPI_COMMAND``, which starts the transfer, and poll ``FE_SPI_STATUS`` until
done is set. A command written while a transfer runs is refused. The front-end part is not named, so the
figures in the table below are *assumed* and must be checked against the part that is fitted.

.. list-table:: SPI transfer (*assumed* for the front-end part)
   :header-rows: 1

   * - Item
     - Value
   * - Mode
     - 0 (clock idles low, MOSI changes on the falling edge and is sampled on the rising edge)
   * - Word
     - 32 bits, most significant bit first
   * - Clock
     - 125 MHz / 64 = 1.953 MHz, 50 % duty cycle
   * - Chip select
     - low from half a clock period before the first rising edge to half a clock period after the last
       falling edge, and high for at least one clock period between two transfers

All three signals leave registers on the sys clock. MOSI and the chip select change on the same sys clock
edge as a falling edge of ``fe_spi_sck``, or as the start and end of the transfer, so MOSI is stable for
half a clock period (256 ns) on each side of every rising edge. Outside transfers ``fe_spi_sck`` and
``fe_spi_mosi`` are low and every chip select is high. A transfer takes 34 clock periods, 17.4 µs, from the
command to done. A sys reset ends a transfer at once with every chip select high, the clock low and both
status bits clear.

.. list-table:: Front-end SPI registers (sys domain)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0200
     - ``FE_SPI_DATA``
     - RW
     - 0
     - the word to send
   * - 0x0204
     - ``FE_SPI_COMMAND``
     - W
     - 
     - bits 1:0 front end; a write starts the transfer, and is refused while one runs; reads 0
   * - 0x0208
     - ``FE_SPI_STATUS``
     - R
     - 0
     - bit 0 busy, bit 1 done (set at the end of a transfer, cleared by the next command), bits 5:4 the
       front end of the last transfer

PPS
---

The PPS unit runs in the corr domain and counts in samples, so its times refer to the same sample count as
the measurement records and the capture.

PPS input
  ``pps_in`` passes two synchronizer flip-flops, and its rising edge is stamped with the sample count and
  phase of the corr clock edge on which the second flip-flop takes it high. The first flip-flop takes the
  pin on the first corr edge after its edge, so the pin edge lies 1 to 2 corr clocks (12.2 to 24.4 ns)
  before the stamped edge. ``PPS_IN_COUNT`` holds the stamp of the last edge.
  A pulse is missing when no edge arrives within ``PPS_IN_WINDOW`` samples (default 16,384,368, one second
  plus 1,000 ppm) after the last one. The missing flag is then set and stays set until the next edge, and
  it is never set before the first edge after a corr reset. An edge that comes while the sample stream
  does not run is ignored. The synchronizer's history resets high, so a ``pps_in`` that is already high
  when the corr reset ends is not an edge. A read of ``PPS_IN_COUNT_LOW`` latches ``PPS_IN_COUNT_HIGH``,
  as ``SAMPLE_COUNT_LOW`` does, so the two halves always belong to one stamp.

PPS output
  With ``PPS_OUT_CONTROL`` bit 0 set, ``pps_out`` rises at the start of the sample period whose count
  equals the next pulse count and stays high for ``PPS_OUT_WIDTH`` samples. The first pulse count is
  ``PPS_OUT_START``, and each pulse adds ``PPS_OUT_PERIOD`` (default 16,368,000 samples). The output leaves
  an output register on the corr clock, one corr clock after the phase 0 clock of its sample period.

  The start must lie ahead of the sample count, which means ``(start - count) mod 2^48`` is between 1 and
  2^47 - 1, because the count wraps after 199 days. An enable whose start is not ahead, or whose width is
  not below its period, is refused. A write of ``PPS_OUT_START_LOW`` is held until ``PPS_OUT_START_HIGH`` is
  written, which commits the 48-bit start. A start or period committed while the output is enabled takes
  effect after the next pulse, when the next pulse count becomes the new start. If that start is no longer
  ahead of that pulse's count then, the pulse is still sent, and the output then stops, clears bit 0 and
  sets ``PPS_OUT_CONTROL`` bit 1. ``PPS_OUT_PERIOD`` below 2 and ``PPS_OUT_WIDTH`` of 0 are refused.

  Each pulse takes the width in force when it rises, and the count of the pulse after it is its own count
  plus the period in force then. While the output is enabled, a write of ``PPS_OUT_WIDTH`` at or above
  ``PPS_OUT_PERIOD``, or of ``PPS_OUT_PERIOD`` at or below ``PPS_OUT_WIDTH``, is refused with bus status
  refused and leaves the register as it was. The width thus stays below the period from the enable on,
  so a pulse ends before the pulse one period after it rises. The check is made at the write rather than
  at the pulse, because a setting refused at the pulse would have to drop a pulse or stop the output, and
  the host would learn of it only later. To change both while the output runs, write the period first
  when it grows and the width first when it shrinks. A start is not checked against the width, so a start
  that takes over less than a width after the pulse before it, or an enable whose start comes while a
  pulse after a disable is still high, joins the two pulses into one that ends a width after the second.

  A stop or a write that clears bit 0 sends no further pulse, but a pulse already high keeps its full
  width. Writing bit 0 set while the output is enabled changes nothing, and ``PPS_OUT_START_LOW`` reads
  the value last written to it, committed or not.

Over a corr restart
  The corr reset clears every PPS register, so ``pps_out`` goes low at once and stays low until you
  enable it again with a start count of the new run, whose sample count begins at 0. The input stamp and
  the missing flag are cleared too.

.. list-table:: PPS registers (corr domain)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x10040
     - ``PPS_IN_STATUS``
     - R
     - 0
     - bit 0 a stamp is held, bit 1 missing pulse, bits 31:16 edges stamped since the corr reset (wraps)
   * - 0x10044
     - ``PPS_IN_COUNT_LOW``
     - R
     - 0
     - sample count of the last stamped edge, bits 31:0
   * - 0x10048
     - ``PPS_IN_COUNT_HIGH``
     - R
     - 0
     - bits 15:0 its bits 47:32, bits 18:16 the corr clock phase (0 to 4) of the stamp
   * - 0x1004C
     - ``PPS_IN_WINDOW``
     - RW
     - 0x00FA0170
     - samples after an edge before the next one counts as missing, any value
   * - 0x10050
     - ``PPS_OUT_CONTROL``
     - RW
     - 0
     - bit 0 enable, bit 1 stopped because a start was not ahead (read-only, cleared by an enable)
   * - 0x10054
     - ``PPS_OUT_START_LOW``
     - RW
     - 0
     - sample count of the first pulse, bits 31:0
   * - 0x10058
     - ``PPS_OUT_START_HIGH``
     - RW
     - 0
     - bits 15:0, its bits 47:32
   * - 0x1005C
     - ``PPS_OUT_PERIOD``
     - RW
     - 0x00F9C180
     - samples from one pulse to the next (16,368,000), at least 2, and above the width while enabled
   * - 0x10060
     - ``PPS_OUT_WIDTH``
     - RW
     - 0x0018F9C0
     - samples for which the pulse stays high (1,636,800, 100 ms), at least 1, and less than the period
       at an enable and while enabled
   * - 0x10064
     - ``PPS_OUT_NEXT_LOW``
     - R
     - 0
     - count of the next pulse, bits 31:0; the read latches ``PPS_OUT_NEXT_HIGH``
   * - 0x10068
     - ``PPS_OUT_NEXT_HIGH``
     - R
     - 0
     - bits 15:0, bits 47:32 as latched by the last read of ``PPS_OUT_NEXT_LOW``

Snapshot capture
----------------

The capture records the raw sample words of all four antennas into the 64 MiB SDR SDRAM, 2.05 s of
samples, so that you can read them out afterwards. The corr domain packs two consecutive sample words into
one 32-bit capture word, the sample with the even count in bits 15:0, and writes it into a 512-word block
RAM FIFO that the sdram domain (100 MHz) reads. Every 4,096 words, and first of all when the stream
starts or the FIFO has been reset or has overflowed, the corr domain writes the 48-bit sample count of the
next word's first sample into the FIFO ahead of that word. The controller drains the FIFO all the time,
counts its words from the last count it received, and writes them into the SDRAM only while a capture
runs. Every stored word's sample count is thus known without a time stamp of its own, and the sdram
domain learns the count again within 0.5 ms of any reset. The layout of the FIFO entries is in the data
path document.

The buffer is circular, with ``2^CAPTURE_SIZE`` words from SDRAM word address 0. A start command begins a
capture at address 0 with the next stream word, and latches ``CAPTURE_SIZE`` for this capture and for
the read-out of its buffer, so a later write of ``CAPTURE_CONFIG`` does not change how a frozen buffer is
read. The capture runs until a trigger, writes the trigger word
and ``CAPTURE_POST_WORDS`` further words, and stops, and the buffer is then frozen until the next start.
Three sources can trigger a running capture, and the first to come wins:

- a trigger command, which marks the next word written,
- the blanking detector (``CAPTURE_CONFIG`` bit 8), which marks the word holding the first sample of a
  blanking pulse on any antenna (a pulse as ``BLANK_PULSES`` counts it),
- a PPS (``CAPTURE_CONFIG`` bit 9), which marks the word holding the sample stamped for a ``pps_in`` edge,
  for the first edge whose stamp ``s`` satisfies ``(s - CAPTURE_PPS_AFTER) mod 2^48 < 2^47``, that is, at
  or after ``CAPTURE_PPS_AFTER``.

The corr domain marks every such word in the FIFO, and the sdram domain applies ``CAPTURE_CONFIG`` and
compares the word's own sample count with ``CAPTURE_PPS_AFTER``, so a trigger never points before the
capture's first word. A corr reset does not clear ``CAPTURE_PPS_AFTER``, so write it again after a
restart. ``TRIGGER_*`` and the triggered bit are set only when the trigger word is written.

After the capture stops, ``TRIGGER_ADDRESS``, ``LAST_ADDRESS`` and ``OLDEST_ADDRESS`` give the buffer's
layout, and ``OLDEST_SAMPLE`` and ``TRIGGER_SAMPLE`` the sample count of the first sample of those words.
The word at ``OLDEST_ADDRESS + k`` (modulo the buffer size) holds samples ``OLDEST_SAMPLE + 2k`` and
``OLDEST_SAMPLE + 2k + 1`` for ``k`` below ``WORDS_STORED``.

A capture stops early, with the buffer frozen as far as it was written, when the sample stream stops (a
corr reset, reported as sample stream lost) or when a sample count from the FIFO disagrees with the
controller's own count because the FIFO overflowed (reported as overflow). The stored words keep the
counts of the words before the stop, and a new capture can start once the next sample count has arrived.
An abort command stops a capture the same way and reports it as aborted. At every stop the controller
writes the words it holds, masking the rest of the last burst with DQM, so ``LAST_ADDRESS`` is the last
word actually written and no older word is overwritten. Only a buffer that has wrapped holds older words
there, so in a buffer that has not wrapped the rest of the last burst is written with zeros instead,
which lie outside the stored words. Every word of a burst that a read-out can touch has then been
written since the SDRAM was initialized. ``CAPTURE_STATUS`` bit 2 stays set until those words are written.
The sample counts refer to the corr run in which the capture started, so read ``RESTART_COUNT`` when you
start a capture.

.. list-table:: Capture word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - sample word ``2w`` (the sample word's layout is in the data path document)
   * - 31:16
     - sample word ``2w + 1``

.. list-table:: Capture registers (sdram domain)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x20000
     - ``CAPTURE_STATUS``
     - R
     - 0
     - bit 0 SDRAM initialized, bit 1 sample stream seen (a sample count has arrived), bit 2 capture
       running, from the start until the words held at the stop are written, bit 3 triggered, bit 4
       stopped with its post-trigger words written, bit 5 stopped on an overflow, bit 6 stopped on a lost
       sample stream, bit 7 aborted, bit 8 the buffer has wrapped, bits 13:12 trigger source (0 command,
       1 blanking, 2 PPS), bit 16 a read-out fetch is in progress, bits 28:24 the ``CAPTURE_SIZE``
       latched at the last start
   * - 0x20004
     - ``CAPTURE_COMMAND``
     - W
     - 
     - 1 start, 2 trigger, 3 abort, any other value refused; reads 0
   * - 0x20008
     - ``CAPTURE_CONFIG``
     - RW
     - 0x00000018
     - bits 4:0 ``CAPTURE_SIZE`` (10 to 24), bit 8 blanking trigger, bit 9 PPS trigger
   * - 0x2000C
     - ``CAPTURE_POST_WORDS``
     - RW
     - 0x00800000
     - words written after the trigger word, at most ``2^CAPTURE_SIZE - 1`` at the start (all 32 bits
       are kept)
   * - 0x20010
     - ``CAPTURE_PPS_AFTER_LOW``
     - RW
     - 0
     - bits 31:0 of the earliest sample count a PPS trigger may have
   * - 0x20014
     - ``CAPTURE_PPS_AFTER_HIGH``
     - RW
     - 0
     - bits 15:0, bits 47:32
   * - 0x20018
     - ``TRIGGER_ADDRESS``
     - R
     - 0
     - word address of the trigger word
   * - 0x2001C
     - ``LAST_ADDRESS``
     - R
     - 0
     - word address of the last word written
   * - 0x20020
     - ``OLDEST_ADDRESS``
     - R
     - 0
     - word address of the oldest stored word
   * - 0x20024
     - ``WORDS_STORED``
     - R
     - 0
     - words held in the buffer, at most ``2^CAPTURE_SIZE``
   * - 0x20028
     - ``OLDEST_SAMPLE_LOW``
     - R
     - 0
     - sample count of the first sample of the oldest stored word, bits 31:0
   * - 0x2002C
     - ``OLDEST_SAMPLE_HIGH``
     - R
     - 0
     - bits 15:0, bits 47:32
   * - 0x20030
     - ``TRIGGER_SAMPLE_LOW``
     - R
     - 0
     - sample count of the first sample of the trigger word, bits 31:0
   * - 0x20034
     - ``TRIGGER_SAMPLE_HIGH``
     - R
     - 0
     - bits 15:0, bits 47:32
   * - 0x20038
     - ``FIFO_HIGH_WATER``
     - R
     - 0
     - highest capture FIFO fill in entries (words and counts) since the last start or sdram reset
   * - 0x2003C
     - ``REFRESH_COUNT``
     - R
     - 0
     - auto refresh commands since the sdram reset, the eight of the initialization included (32 bits,
       wraps)
   * - 0x20040
     - ``WRITE_CLOCKS``
     - R
     - 0
     - sdram clocks that carried a write data word since the last start or sdram reset (32 bits,
       saturates)
   * - 0x20044
     - ``BUSY_CLOCKS``
     - R
     - 0
     - sdram clocks since the last start or sdram reset on which the controller was not idle, read-out
       fetches and refreshes included (32 bits, saturates)

A start is refused (status refused) while a capture runs, before the SDRAM is initialized, while no
sample count has arrived since the last sdram reset or corr reset, and when ``CAPTURE_POST_WORDS`` exceeds
``2^CAPTURE_SIZE - 1`` for the size in ``CAPTURE_CONFIG``. A write to ``CAPTURE_CONFIG``,
``CAPTURE_POST_WORDS`` or ``CAPTURE_PPS_AFTER_*`` while a capture runs is refused, and so is a
``CAPTURE_SIZE`` outside 10 to 24. A trigger command is refused without a running capture, while an earlier
trigger command waits for its word, after the trigger, and after the stop while the held words are
written. An abort without a running capture does nothing and is executed normally. An sdram reset ends a
capture and clears every capture register, so the buffer holds no stored words after it.

SDRAM device
  The controller drives a 16M x 32 SDR SDRAM: 13 row bits, 9 column bits and 4 banks. A word address
  maps to bank, row and column as ``{row[12:0], bank[1:0], column[8:0]}``, so consecutive rows of one
  stream alternate across the four banks. The part is not named, so every figure in the table below is
  *assumed*, from the common data of 100 MHz parts, and the controller keeps each one as a whole number
  of sdram clocks (10 ns).

  .. list-table:: SDRAM figures (*assumed*)
     :header-rows: 1

     * - Figure
       - Value
       - Clocks
     * - Power-up wait with CKE high and the device deselected (``sdram_cs_n`` high), before the first
         command
       - 200 µs
       - 20,000
     * - Initialization after the wait
       - precharge all, 8 auto refresh, load mode register
       -
     * - Mode register
       - CAS latency 3, sequential burst of 8, burst writes
       -
     * - ACTIVE to READ or WRITE (tRCD)
       - 20 ns
       - 2
     * - PRECHARGE to ACTIVE or AUTO REFRESH (tRP)
       - 20 ns
       - 2
     * - ACTIVE to PRECHARGE (tRAS), least and most
       - 42 ns and 100 µs
       - 5 and 10,000
     * - ACTIVE to ACTIVE, same bank (tRC)
       - 60 ns
       - 6
     * - ACTIVE to ACTIVE, other bank (tRRD)
       - 20 ns
       - 2
     * - Last write data to PRECHARGE (tWR)
       - 20 ns
       - 2
     * - AUTO REFRESH to any command (tRFC)
       - 70 ns
       - 7
     * - LOAD MODE REGISTER to any command (tMRD)
       - 20 ns
       - 2
     * - Interval between auto refresh commands, most (8,192 rows in 64 ms)
       - 7.8 µs
       - 780
     * - READ to first data at the pins (CAS latency)
       - 30 ns
       - 3

  A READ or WRITE may follow another in the same open row on every eighth clock or later, so bursts
  stream without a gap, and every bank is precharged before an auto refresh. Reads start at columns that
  are multiples of 8, and the words that were not asked for are dropped. A fetch gives way to a due refresh
  between two bursts, so refreshes stay at most 780 clocks apart. Write data leave the
  controller with the WRITE command and on the seven following clocks, with every byte mask low except
  on the words after the last one of a capture, as the capture section says. Between commands the
  controller sends NOP, and ``sdram_dqm`` stays high until the initialization is done. The I/O
  shell adds one sdram clock to every command and write data output, and captures read data on the
  falling edge of the sdram clock (the instant of the rising CK edge, see the I/O timing budgets) before
  a register on the rising edge hands them to the controller. The controller takes a READ's first word
  six clocks after it sent the READ.

Capture read-out
----------------

You read the frozen buffer over UDP port 7001. Each request asks for 1 to 4,096 consecutive words of the
stored part of the buffer (``OLDEST_ADDRESS`` on, ``WORDS_STORED`` words, modulo the latched buffer
size). The answer is one response datagram per 256 words, each carrying its own first address and word
count, so a request of 4,096 words gives 16 datagrams. The service needs no session, because a read
changes nothing, and it answers every request at its source address and port. It holds two requests at a
time and fetches 256 words from the SDRAM while the datagram before them is sent, so a host that keeps two
requests of 4,096 words in flight keeps the link busy as long as it sends each new request within 140 µs
of the last datagram of a request.

The network unit decides bad request and busy, and answers them at once, so these answers can overtake
the datagrams of earlier requests. The sdram domain decides capturing, not ready and not stored for every
fetch of 256 words. When the request's first fetch fails, the answer is one datagram with that status.
Datagrams with words leave in the order of their requests.

A request keeps its place until its last datagram has been sent. Bad request and busy share one waiting
reply, which leaves ahead of every datagram not yet offered to the transmitter, and a request that needs
such a reply while one waits is dropped without a response, so retry it after a timeout. The reply carries
the request's operation plus 0x80, its tag and its first address as received, all 32 bits, and a request
too short to hold its operation, tag or address gets zero in that field. A datagram to port 7001 with
less than 2 bytes of payload, or whose first two bytes are not the magic, is dropped. When a fetch after
the first one ends with a status other than ok, its datagram carries that status with no words, and the
request ends there. Every datagram that
answers a fetch carries the operation 0x81. The network unit does not know the buffer size, so each
datagram's first address is the one before plus 256, modulo 2^24. A request whose later datagram would
start at or past the end of the buffer therefore ends with not stored, so split a read at the end of the
buffer. A fetch also runs in stored order, so one that would pass from the newest stored word to the
oldest ends with not stored. A read of a wrapped buffer in address order must therefore be split at
``OLDEST_ADDRESS`` as well.

.. list-table:: Read-out request and response
   :header-rows: 1

   * - Bytes
     - Request
     - Response
   * - 0-1
     - magic 0x4352
     - magic 0x4352
   * - 2
     - operation: 1 read
     - operation + 0x80
   * - 3
     - 0
     - status
   * - 4-7
     - tag, any value
     - the request's tag
   * - 8-11
     - first word address, 0 to 2^24 - 1
     - address of this datagram's first word
   * - 12-13
     - word count, 1 to 4,096
     - words in this datagram, 1 to 256, or 0 unless the status is ok
   * - 14-15
     - 0
     - 0
   * - 16 on
     -
     - the words, each big-endian, at consecutive addresses modulo the buffer size

.. list-table:: Read-out status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ok
     - the words follow
   * - 1
     - capturing
     - a capture runs, nothing read
   * - 2
     - busy
     - two requests are held already, nothing read
   * - 3
     - bad request
     - wrong length (the payload must be 16 bytes), operation, count or reserved byte
   * - 4
     - not ready
     - the sdram domain is in reset or the SDRAM is not initialized, or its reset asserted while the
       words were fetched
   * - 5
     - not stored
     - a word of the request lies outside the stored words of the last capture, or the fetch would pass
       from the newest stored word to the oldest, nothing read

When a fetch meets more than one of capturing, not ready and not stored, not ready is reported ahead of
capturing, and capturing ahead of not stored. A datagram of 256 words gives a frame of 1,086 bytes with its
FCS, 8.85 µs on the wire with its preamble and gap. A first address with any of bits 31:24 set is a bad
request, and one at or above the latched buffer size is not stored. Before the first capture after an
sdram reset no word is stored.

Start-up and resets
-------------------

Each clock domain has its own reset, and the supervisor sequences them as Clocks and resets
describes. The sys, rx and sdram resets always come together, and a sys reset also holds the corr domain,
so in the image a restart of the sys side is a restart of everything. The corr domain alone restarts when
its sample clock fails. No port takes a transfer while the logic behind it is in reset: the receiver drops
frames, a register bridge answers bus error, the sample stream and ``pps_in`` are ignored.

Start-up
  After configuration, or after ``board_reset_n`` rises, PLL 2 stays in reset for 2^18 ``clk_ref`` cycles
  (10.5 ms). The sys, rx and sdram domains leave reset two edges of their own clock after PLL 2 locks, so
  the rx domain stays in reset until RXC runs. The image releases the PHY reset 10 ms after the sys reset
  ends, and the MDIO writes start after a further 5 ms. The SDRAM controller sets ``CAPTURE_STATUS`` bit 0
  about 201 µs after the sdram reset ends. The corr domain leaves reset three corr clocks after PLL 1 has
  held lock and every edge count window has seen 133 to 135 sample clock edges for 1 ms (125,000 sys
  clocks), which a sample clock of about 16.24 to 16.48 MHz gives. ``STATUS`` bit 0 rises on the fifth sys
  clock edge after the corr reset ends, the sample count starts at 0 with the first sample read, and
  ``CAPTURE_STATUS`` bit 1 is set within 0.5 ms.

.. list-table:: Outputs while their domain is in reset
   :header-rows: 1

   * - Port
     - Level
   * - ``rgmii_tx_ctl``, ``rgmii_txd``
     - low (sys reset). The output cells run on PLL 2's clocks, so they hold their last level while PLL 2
       is stopped, and ``rgmii_txc`` runs whenever PLL 2 runs.
   * - ``phy_reset_n``
     - low from the sys reset until 10 ms after it ends
   * - ``phy_mdc``, ``phy_mdio``
     - MDC low, MDIO released, from the sys reset until the first frame
   * - ``fe_spi_cs_n``, ``fe_spi_sck``, ``fe_spi_mosi``
     - all high, low, low (sys reset)
   * - ``sdram_cke``, ``sdram_cs_n`` to ``sdram_we_n``, ``sdram_ba``, ``sdram_a``, ``sdram_dqm``,
       ``sdram_dq``
     - CKE low, the device deselected, bank and address 0, masks high, data released (sdram reset), held
       like the RGMII outputs while PLL 2 is stopped. ``sdram_clk`` runs whenever PLL 2 runs.
   * - ``pps_out``
     - low (corr reset)
   * - ``led``
     - bit 0 low in a corr reset, bit 1 low in a sys or rx reset, bit 2 low in an sdram reset

.. list-table:: Reset of one domain, as seen at the ports and registers
   :header-rows: 1

   * - Reset
     - Effect
   * - sys, with rx and sdram (``board_reset_n``, configuration, PLL 2 lock lost)
     - Everything restarts as at start-up. Every register returns to its reset value, the session is
       emptied, held read-out requests, queued records and a response not yet sent are dropped and
       never answered, the IPv4 identification and the measurement frame count restart at 0, an SPI
       transfer ends, the PHY is reset again, and the SDRAM is initialized again with no stored words.
       The corr domain is held and restarts, which does not count in ``RESTART_COUNT``.
   * - corr, with the sample domain (sample clock out of range or lost, extra or missing edges, PLL 1 lock
       lost)
     - ``RESTART_COUNT`` steps and ``FAULT_CAUSE`` records the cause. ``STATUS`` bit 0, ``led`` bit 0 and
       ``pps_out`` fall at once. Corr register accesses get bus error at once, and one in flight ends with
       bus error. Every slot is disarmed, and a pending commit ends with result 5. The estimators finish
       the channel they hold, and every later window is invalid until the slot is armed again and three
       segments have passed. A running capture stops as sample stream lost, and the capture keeps its
       stored words. Ethernet, the sys registers, the session, the read-out and the sdram registers stay
       up. After the release every corr register holds its reset value, the sample count starts again at
       0, and the capture refuses a start until the next sample count arrives.
   * - sdram alone (the testbench applies it, because in the image the sdram reset follows sys)
     - Sdram register accesses get bus error, a fetch in progress ends with not ready, a capture ends and
       every capture register clears. After the release the controller initializes the SDRAM again and
       refuses a start until then and until the next sample count arrives, and a read-out gets not ready
       until the initialization is done and not stored after it.
   * - rx alone (the testbench applies it, because in the image the rx reset follows sys)
     - The receive FIFO and the parser are emptied, so every frame received but not yet handed to a service
       is dropped, the frame on the pins included. The session, the stream, the replies already handed
       over and every other domain run on.

First access after a reset
  A frame whose preamble starts in the first rx clock after the rx reset ends is received. A frame already
  on the pins when the reset ends is received only when the release falls in its preamble or start
  delimiter, and is dropped otherwise. A corr or sdram access that reaches its bridge in the first sys
  clock in which the bridge sees the target's reset ended is executed normally. The bridge sees the end on
  the fourth sys clock edge after the target's reset falls, and ``STATUS`` bit 0 rises one sys clock after
  the corr bridge accepts accesses, so an access made after you have read that bit set is never refused
  for the reset.

Where requests meet
-------------------

The image serves one register access at a time, so two register accesses never meet on a register. The
table gives every other case, with its outcome or the statement that the order is free. Where the outcome
depends on when a command reaches the corr domain, the rule is exact at the corr domain, but a host cannot
time the arrival closer than the bridge and the link allow, so near the deadline either outcome can occur.
A testbench must then accept both or keep its commands away from the deadline, as the model's case
generator does with a margin of 512 samples (Bit-exact model, section Test cases).

.. list-table:: Outcome of colliding requests
   :header-rows: 1

   * - Case
     - Outcome
   * - Two hosts
     - the last to open holds the session, and every request of the other gets bad session and changes
       nothing
   * - A register request while the service executes another or its response waits
     - the new request waits in the receive FIFO, and requests are executed in arrival order, each
       response sent before the next request is executed
   * - An ICMP echo or ARP request while another reply waits (register, ICMP or ARP)
     - it waits in the receive FIFO and is answered after that reply has been sent
   * - Frames that arrive while the receive FIFO is full
     - each frame that does not fit is dropped whole
   * - A malformed register request in the current session
     - bad request, and the last sequence number and the stored response stay as they were
   * - A repeated sequence number with another body
     - the stored response of the request that was executed, and nothing is executed
   * - A shadow register write while a commit of that slot is pending
     - refused, the register keeps its value
   * - A commit while one is pending
     - refused
   * - A commit that reaches the corr domain on the sample where the pending one is applied
     - the first is applied in any case. The second is refused while the corr domain still shows the first
       as pending, which it does until the slot's step that applies it, and is accepted as the new pending
       commit after that step. The order is free on that sample.
   * - An update that arrives in or after its segment ``K``
     - late, not applied, nothing changes in the slot
   * - An update that reaches the corr domain close to the start of segment ``K``
     - applied at ``K`` when the slot takes it before segment ``K`` starts, late otherwise. The order is
       free near the boundary.
   * - An arming that arrives less than 256 samples before ``L``
     - late, not applied
   * - An arming that reaches the corr domain close to ``L - 256``
     - pending when ``(L - n) mod 2^48`` lies between 256 and 2^47 - 1 at its arrival, late otherwise.
       The order is free near the deadline.
   * - A cancel or disarm that meets the application of the pending commit
     - if the commit is applied first, a cancel changes nothing and the result stays applied, and a disarm
       stops the newly applied set. Otherwise the commit ends as cancelled. The order is free.
   * - A disarm that meets an epoch end of the slot
     - the epoch that ends before the disarm is dumped, and the one in progress is discarded. The order is
       free near the epoch end.
   * - An ``EPOCH_COUNT_START`` write close to an arming's ``L``
     - the arming takes the value in force at ``L``. The order is free near ``L``.
   * - A ``BLANK_CONTROL`` write during accumulation
     - takes effect from a sample period after it reaches the corr domain, so the first sample it acts on
       is free
   * - A ``STATS_INTERVAL`` write close to an interval boundary
     - the interval that starts at the first boundary after the write reaches the corr domain takes the new
       value. The order is free near the boundary.
   * - A statistics block read across an interval boundary
     - ``STATS_NUMBER`` and ``STATS_NUMBER_END`` differ, and the block must be read again
   * - A request to the corr or sdram domain while that domain is in reset
     - bus error at once, not started
   * - The target's reset asserts during an access
     - bus error, and nothing is executed after the release. A corr or sdram write that the target finished
       just before its reset may have been executed, but the reset clears the register again.
   * - An access in the first cycle after a reset ends
     - executed normally (see `Start-up and resets`_)
   * - A corr reset while a commit is pending
     - the commit ends with result 5, and the slot is disarmed
   * - A write to ``MAC_*``, ``IP_ADDRESS`` or ``STREAM_*`` while a frame is sent or received
     - takes effect from the next frame in each direction, including the response to that write. A frame
       that the parser had begun before the write is checked against the old addresses.
   * - Records of several estimators at once
     - sent in a round-robin order among the estimators, each record in its own datagram; the order across
       estimators is free, and the timestamp and channel identify each record
   * - A measurement datagram and other frames on the link
     - the measurement datagram goes first, after at most one frame of another service
   * - A register response and read-out datagrams on the link
     - the register response goes after at most one read-out datagram and any measurement datagrams that
       wait
   * - ICMP or ARP replies and read-out datagrams on the link
     - the reply goes after at most 16 read-out datagrams
   * - A read-out request while a capture runs
     - status capturing, nothing read
   * - A capture start while a read-out is fetched
     - the start waits until the fetch in progress ends, so that fetch's datagram is ok. The capture starts
       after it, the next fetch of the same request gets capturing and ends the request, and every later
       request gets capturing.
   * - A ``CAPTURE_CONFIG`` write while a frozen buffer is read out
     - accepted, and the read-out keeps the size latched at the last start
   * - Read-out requests from two hosts
     - served in arrival order, each answered at its own source; a request that finds two held gets busy
   * - A bad or busy read-out request while the reply to another one waits
     - dropped without a response
   * - An sdram reset while a read-out is fetched
     - that request is answered with not ready; a response already being sent is sent whole
   * - A sys reset while read-out requests are held
     - they are dropped without a response
   * - A corr reset during a capture
     - the capture stops as sample stream lost, and the words written before it stay readable
   * - A trigger from two sources on one word
     - one trigger; the source reported is the first of command, blanking, PPS
   * - A trigger command while an earlier one waits for its word, or after the stop
     - refused
   * - An abort on the word that completes the post-trigger words
     - the capture stops as complete (``CAPTURE_STATUS`` bit 4), and the abort does nothing. The order is
       free near the last word.
   * - An sdram reset alone (only the testbench applies one, because the sdram reset follows sys in the
       image)
     - the capture registers clear, the controller initializes the SDRAM again and learns the sample
       count from the next count in the FIFO, and a start is refused until then
   * - An rx reset alone (only the testbench applies one, because the rx reset follows sys in the image)
     - every frame in the receive FIFO and the frame being received are dropped, and the session, the
       stream and every other domain run on
   * - A write to ``PPS_OUT_START_*`` or ``PPS_OUT_PERIOD`` while the output is enabled
     - takes effect from the pulse after the next one
   * - A ``PPS_OUT_START_HIGH`` write in the clock in which a pulse is decided
     - the new start replaces the pulse after the following one instead. The order is free near a pulse.
   * - A ``PPS_OUT_WIDTH`` or ``PPS_OUT_PERIOD`` write while the output is enabled
     - refused when the width would not stay below the period, and the output runs on unchanged.
       Otherwise accepted and used from the next pulse.
   * - A ``PPS_OUT_WIDTH`` or ``PPS_OUT_PERIOD`` write that meets the stop of the output at a start that
       is not ahead
     - judged as while enabled when it executes in the clock of the stop, and without the check after it.
       The order is free near the stop.
   * - A ``pps_in`` edge while the sample stream does not run
     - ignored
   * - A ``FE_SPI_COMMAND`` write while a transfer runs
     - refused, the transfer goes on
   * - A ``FE_SPI_DATA`` write while a transfer runs
     - the word is kept for the next transfer, because a command copies it into the shift register
