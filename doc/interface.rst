Host interface
==============

You reach the image over gigabit Ethernet. It answers ARP and ICMP echo for its own IPv4 address, and it
carries three UDP services: register access, the measurement stream, and the capture read-out. Every
multi-byte field on the wire is big-endian. This section gives everything that can be seen at the ports
and registers, and the outcome wherever two requests can meet on one address or resource.

Ports
-----

The pins and their sites are in the pin and bank plan.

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
     - samples, antenna ``a`` in bits ``4a+3:4a`` (see the sample word)
   * - ``fe_spi_sck``, ``fe_spi_mosi``
     - out
     - 1 each
     - LVCMOS33
     - front-end configuration SPI
   * - ``fe_spi_cs_n``
     - out
     - 4
     - LVCMOS33
     - SPI chip select per front end
   * - ``pps_in``
     - in
     - 1
     - LVCMOS33
     - external PPS
   * - ``pps_out``
     - out
     - 1
     - LVCMOS33
     - PPS output
   * - ``board_reset_n``
     - in
     - 1
     - LVCMOS33
     - board reset, active low
   * - ``led``
     - out
     - 3
     - LVCMOS33
     - 0 corr running, 1 Ethernet link, 2 capture running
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
     - PHY reset and interrupt

Ethernet framing
----------------

The MAC runs 1000BASE-T full duplex over RGMII. It sends a 7-byte preamble, the start delimiter, the frame
padded to 60 bytes, the FCS and at least 12 bytes of idle between frames. It drops a received frame with a
bad FCS, a frame cut off by the end of RX_CTL or by a lost receive clock, and a frame longer than 1,518
bytes. It accepts frames to its own MAC address and to the broadcast address.

The image's addresses are in registers (``MAC_HIGH``, ``MAC_LOW``, ``IP_ADDRESS``) and take effect from the
next frame. ARP requests for ``IP_ADDRESS`` are answered. ICMP echo requests to ``IP_ADDRESS`` with up to
1,472 bytes of data are answered with the same identifier, sequence and data. IPv4 packets with options,
fragments and other protocols are dropped. The IPv4 header checksum is checked, the UDP checksum is not
checked on receive and is sent as 0.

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
     - word count, 1 to 32 (0 for open)
     - status
   * - 4-7
     - session (0 for open)
     - session
   * - 8-11
     - sequence number (0 for open)
     - sequence number
   * - 12-15
     - first address (open: the host's nonce)
     - first address (open: the nonce)
   * - 16 on
     - write: the data words
     - read: the data words; bad sequence: the expected sequence number

A read or write covers ``count`` registers at consecutive word addresses. A request whose length does not
match its count, or whose count or operation is out of range, is answered with status bad request.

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

A burst stops at the first word that fails. Its response carries the status of that word and, for a
read, the data read so far, so the response's length gives the words done. The words of a write burst
before the failing one are written, and you read them back to learn which. A write to a read-only register
is refused and changes nothing, and an address that is not a multiple of 4 gets bad address.

Sessions and replay
  A host opens a session with a random nonce. The image answers with a new session number, remembers the
  host's IP address, UDP port and nonce, and expects sequence number 1 next. An open that repeats the
  current session's address, port and nonce gets the same session number again, so a retried open never
  ends the session it created. Any other open replaces the session, so the last host to open wins.

  A request of the current session from the same address and port is executed when its sequence number is
  one more than the last executed one, and the response is stored. A request that repeats the last
  sequence number is answered with the stored response and is not executed again. Every other request is
  answered with bad sequence or bad session and is not executed. Keep one request in flight and retry it
  unchanged until its response arrives. A sys reset empties the session, after which every request gets bad
  session until a host opens again. Session numbers come from a free-running counter and the time of the
  open, so a number is not reused across a reset in practice, although that is not guaranteed. A
  repeated open keeps the session's last sequence number and stored response. The register protocol
  section gives the model-checked rule in full.

Register map
  Addresses are byte addresses of 32-bit registers. Registers in the corr and sdram domains are reached
  through a request and acknowledge bridge. An access whose target domain is in reset gets bus error at once
  and is never started. When the target's reset asserts during an access, the bridge ends it with bus error,
  and the handshake on both sides is reset, so nothing is executed after the release. Reserved bits read 0.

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
     - major and minor version
   * - 0x0008
     - ``STATUS``
     - R
     - 0
     - bit 0 corr running (the corr reset has ended and the corr bridge accepts accesses), bit 1 PLL 1
       locked, bit 2 sample clock in range, bit 3 receive link seen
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
       bit 2 PLL 1 lock lost
   * - 0x0014
     - ``MEASUREMENT_DROPS``
     - R
     - 0
     - records dropped on a full measurement FIFO (32 bits, saturates)
   * - 0x0018
     - ``MEASUREMENT_FRAMES``
     - R
     - 0
     - measurement frames sent (32 bits, wraps)
   * - 0x001C
     - ``EDGE_COUNT``
     - R
     - 0
     - sample clock edges in the last 8.192 µs window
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
     - bit 0 running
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
   * - 0x10010 + 4*a
     - ``BLANK_CONTROL``
     - RW
     - 0x00001800
     - antenna ``a``: bit 0 blank every sample, bit 1 pulse blanking, bits 12:8 its threshold

Satellite slot ``s`` (0 to 11) has sixteen registers at ``0x11000 + 0x40*s``. The shadow registers (offsets
0x10 to 0x38) can be written only while no commit of that slot is pending. A write while one is pending is
refused and changes nothing.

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

.. list-table:: Commit results (``SET_STATUS`` bits 4:2)
   :header-rows: 1

   * - Code
     - Result
   * - 0
     - no commit since the last arming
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
result included. ``EPOCH_COUNT`` reads the count of the epoch in
progress, and the ``ACK_EPOCH`` of an arming is 0. Committing while a commit is pending is refused. Disarming stops the slot's four channels at once
and ends a pending commit as cancelled. Re-arming an armed slot keeps it running on the old set until ``L``.

Measurement stream
------------------

Measurement datagrams take precedence over every other frame the image sends (register responses, ICMP
echo replies and ARP replies, in that order), so a record waits for at most one frame already on the
wire. When ``STREAM_CONTROL`` bit 31 is set, every record leaves in its own UDP datagram from port 7002 to the
stream address and port. While the stream is disabled, records are read from the measurement FIFO and
discarded.

.. list-table:: Measurement datagram
   :header-rows: 1

   * - Bytes
     - Field
   * - 0-1
     - magic 0x4D53
   * - 2-3
     - frame sequence number (wraps)
   * - 4-5
     - low 16 bits of ``MEASUREMENT_DROPS``
   * - 6-7
     - 0
   * - 8-39
     - one measurement record (see the data path)

Front-end configuration and PPS
-------------------------------

The front-end configuration SPI master and the PPS unit are not built in this release. ``fe_spi_cs_n``
is held high, ``fe_spi_sck``, ``fe_spi_mosi`` and ``pps_out`` are held low, and ``pps_in`` is not used.
The front ends must come up in a usable configuration of their own.

Capture read-out
----------------

The capture read-out service is on UDP port 7001. Its registers are in the sdram domain from 0x20000. The
SDRAM snapshot controller is not built in this release, so every access to 0x20000 to 0x2FFFF is answered
with bus error, and requests to port 7001 are dropped.

Where requests meet
-------------------

.. list-table:: Outcome of colliding requests
   :header-rows: 1

   * - Case
     - Outcome
   * - A shadow register write while a commit of that slot is pending
     - refused, the register keeps its value
   * - A commit while one is pending
     - refused
   * - A commit that reaches the corr domain on the sample where the pending one is applied
     - the first is applied, the second is accepted as the new pending commit
   * - An update that arrives in or after its segment ``K``
     - late, not applied, nothing changes in the slot
   * - An arming that arrives less than 256 samples before ``L``
     - late, not applied
   * - Two hosts
     - the last to open holds the session, the other gets bad session
   * - A request to the corr or sdram domain while that domain is in reset
     - bus error at once, not started
   * - The target's reset asserts during an access
     - bus error, and nothing is executed after the release
   * - An access in the first cycle after a reset ends
     - executed normally
   * - A write to ``MAC_*``, ``IP_ADDRESS`` or ``STREAM_*`` while a frame is sent
     - takes effect from the next frame, including the response to that write
   * - Records of several estimators at once
     - sent in a round-robin order among the estimators, each record in its own datagram; the order across
       estimators is free, and the timestamp and channel identify each record
