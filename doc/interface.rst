Kochia-SPL interface
====================

Kochia-SPL is seen from outside through five interfaces: eight core ports on ``clk``, the header stream and the AXI4
read master on ``clk``, the AHB-Lite configuration port on ``hclk``, and the test pins. This note gives every port,
every register and every descriptor layout, and the outcome wherever two requests can meet on one address or
resource. It is the contract that the testbench and the reference model are written from.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 900 MHz (1.111 ns). Every port below except AHB-Lite is sampled on its rising edge.
   * - ``rst_n``
     - in
     - core-domain reset, active low, asynchronous assertion. It also resets the cores, the header source and the
       AXI4 subordinate.
   * - ``hclk``
     - in
     - fabric clock, 400 MHz (2.5 ns), asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - fabric-domain reset, active low. It is asserted asynchronously and deasserted synchronously to ``hclk``, as
       the AMBA AHB specification requires of the system.

Each reset acts alone. ``core_req_ready``, ``hdr_tready``, ``axi_rready``, ``axi_arvalid`` and ``core_rsp_valid`` are
low from the first ``clk`` edge after ``rst_n`` falls until two ``clk`` edges after it rises. The effect of each reset
on the other domain is described in the specification under resets.

Core ports
----------

Core ``c`` (0 to 7) owns bits ``[c]`` of the one-bit signals, ``[12c +: 12]`` of the address and ``[64c +: 64]`` of the
data buses.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``core_req_valid``
     - 8
     - in
     - request valid
   * - ``core_req_write``
     - 8
     - in
     - 1 for a store, 0 for a load
   * - ``core_req_addr``
     - 96
     - in
     - 64-bit word address, 12 bits a core
   * - ``core_req_wdata``
     - 512
     - in
     - store data, whole 64-bit words
   * - ``core_req_ready``
     - 8
     - out
     - the port takes the request in a cycle where valid and ready are both high (registered)
   * - ``core_rsp_valid``
     - 8
     - out
     - load response valid for one cycle (registered)
   * - ``core_rsp_data``
     - 512
     - out
     - load data (registered)
   * - ``core_event``
     - 8
     - out
     - the core's event ring holds at least one descriptor (registered)

Every load gets exactly one response, stores get none, and each core's responses come in the order of its loads. A
load to the scratchpad that meets no bank conflict and is taken at clock edge n has ``core_rsp_valid`` and its data on
the port between edges n+3 and n+4, so the core samples them at edge n+4. Without a conflict the core never samples a
response later than edge n+5. A core may issue one request every cycle. ``core_req_ready`` can drop for a bank conflict,
a full store queue, a waiting pull, an event head that is being refilled, or a BIST request, and it is low in reset.

Word addresses 0 to 2047 are the 16 KB scratchpad, which every core can read and write. Core ``c``'s window is words
``256c`` to ``256c + 255``. Slot ``s`` of core ``c`` is the 16 words from ``256c + 16s``, and a header's byte ``i``
lies in word ``256c + 16s + i/8`` at byte lane ``i mod 8`` (little-endian, byte 0 in bits 7:0).

Word addresses 2048 to 4095 are the core's control page. Only the addresses below are mapped. A load from any other
control-page address returns zero, and a store to one is ignored.

.. list-table::
   :header-rows: 1

   * - word address
     - name
     - load
     - store
   * - 0x800
     - ``EVENT_POP``
     - returns the head descriptor of the core's ring and removes it. An empty ring returns zero and nothing is removed.
     - ignored
   * - 0x801
     - ``EVENT_PEEK``
     - returns the head descriptor without removing it, zero when empty
     - ignored
   * - 0x802
     - ``SLOT_RELEASE``
     - returns zero
     - releases slot ``wdata[3:0]`` of this core
   * - 0x803
     - ``PULL``
     - returns zero
     - issues the pull command in ``wdata``
   * - 0x804
     - ``STATUS``
     - returns the core status word and then clears its sticky bits
     - ignored

Descriptors
-----------

Every event ring entry is one 64-bit descriptor. The type field tells the two kinds apart, and an all-zero word
means that the ring is empty.

Without contention, ``core_event`` of an empty ring rises at the ``clk`` edge after the one that takes a header's last
beat, and four edges after the one that takes a pull's last R beat. A completion that meets a header post into the
same ring macro waits one cycle (see where requests meet).

.. list-table:: Header descriptor
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - packet-buffer handle, from ``hdr_tuser[31:0]``
   * - 47:32
     - packet length in bytes, from ``hdr_tuser[47:32]``
   * - 51:48
     - slot that holds the header
   * - 59:52
     - sequence number, counted over all headers of the block modulo 256, starting at 0 after ``rst_n``
   * - 61:60
     - zero
   * - 63:62
     - type, ``01``

.. list-table:: Completion descriptor
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - tag of the pull command
   * - 9:8
     - worst ``axi_rresp`` over the burst's beats (``SLVERR`` and ``DECERR`` rank above ``OKAY``, and ``DECERR`` above
       ``SLVERR``)
   * - 15:10
     - destination of the pull command
   * - 61:16
     - zero
   * - 63:62
     - type, ``10``

Pull command
------------

A store to ``PULL`` carries the command. The packet buffer of handle ``h`` starts at byte address
``PB_BASE + h * PB_SIZE`` (40 bits, wrapping), and the command reads one to four 32-byte beats from it into the
core's own window.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - handle ``h``
   * - 42:32
     - source offset in 32-byte units from the start of the packet buffer, so a pull reaches the first 64 KB of a
       buffer however large ``PB_SIZE`` is
   * - 44:43
     - beats minus one (one to four beats)
   * - 50:45
     - destination in 32-byte units inside the core's window (``dest[5:2]`` is the slot)
   * - 58:51
     - tag, returned in the completion descriptor
   * - 63:59
     - ignored

A core may have at most 16 pulls queued or outstanding, and the block at most 64. The port takes a ``PULL`` store like
any store and hands the command to the payload engine. The engine takes at most one command a cycle, round-robin
among cores, and holds a core's command while that core is at its limit, the block is at its limit, or the queue of
four bursts that wait for the AR channel is full. A held command does not stall the core's loads and other stores,
but a second ``PULL`` store of that core waits at the port behind it (``core_req_ready`` drops once the port's two
request entries are full). A command is checked when the engine takes it, against the configuration of that cycle, in
this order, and the first failing check refuses it and sets its sticky bit in ``STATUS``:

#. configuration-valid is clear (bit 14),
#. the source does not lie inside one 128-byte block (``offset[1:0] + beats - 1 > 3``) or the block lies beyond the
   buffer size (``offset[10:2] >= PB_SIZE / 128``) (bit 12),
#. the destination does not lie inside one slot (``dest[1:0] + beats - 1 > 3``) or that slot is not held by this core
   (bit 13),
#. the core's ring has fewer than two free entries (bit 11).

A refused pull issues no burst and posts no descriptor. An accepted pull reserves one ring entry, latches its read
address at once, and issues one AXI4 INCR burst. After its last beat has been written, a completion descriptor is
posted to the core's ring. A beat with an error response is still written. Because bursts never leave one 128-byte
block, no burst crosses a 4 KB boundary.

Software must not release a slot while a pull into it is outstanding, that is, before it has popped the pull's
completion descriptor. The hardware does not check this. A late beat would then overwrite a header that a later
dispatch put in that slot.

Core status word
----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - descriptors in the core's ring (0 to 32)
   * - 10:6
     - pulls queued or outstanding for the core (0 to 16), not counting a command that the engine still holds
   * - 11
     - sticky: a pull was refused for lack of ring entries
   * - 12
     - sticky: a pull was refused for its source
   * - 13
     - sticky: a pull was refused for its destination
   * - 14
     - sticky: a pull was refused because configuration-valid was clear
   * - 15
     - sticky: a release named a slot that the core did not hold
   * - 31:16
     - busy map of the core's 16 slots
   * - 63:32
     - zero

Sticky bits are cleared by the ``STATUS`` load that returns them. A bit set in the same cycle as that load stays set.

Header stream
-------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``hdr_tvalid``
     - 1
     - in
     - AXI4-Stream valid
   * - ``hdr_tready``
     - 1
     - out
     - ready (registered)
   * - ``hdr_tdata``
     - 256
     - in
     - header bytes, byte 0 in bits 7:0 of the first beat
   * - ``hdr_tkeep``
     - 32
     - in
     - byte keep. A 64-bit word of a beat is written when any of its eight keep bits is set, and then whole.
   * - ``hdr_tlast``
     - 1
     - in
     - last beat of the header. A header has one to four beats. A fifth beat without ``hdr_tlast`` is taken as the
       start of a new header.
   * - ``hdr_tuser``
     - 48
     - in
     - handle in bits 31:0 and packet length in bits 47:32, sampled on the first beat

A header is dispatched when its first beat is taken. The block chooses an enabled core that has a free slot and a
free ring entry, preferring cores with no busy slot, and takes the lowest free slot. Within the preferred class the
choice is round-robin from one pointer for both classes: it starts after the core that took the last header, whichever
class that core was in, and at core 0 after ``rst_n``. Beat ``k`` is written to bytes ``32k`` to ``32k + 31`` of the
slot, and after the last beat a header descriptor is posted to the core's ring. ``hdr_tready`` is low between headers
whenever no core is eligible, whenever dispatch is disabled or configuration-valid is clear, and for one cycle after a
header whose last beat went to banks 0 to 3. Inside a header it depends only on buffer room, so a header that has
been dispatched always completes. A ``SLOT_RELEASE`` store taken at edge n frees its slot for dispatch, so that
``hdr_tready`` can be high at a header boundary from edge n+3, where the header source samples it.

AXI4 read master
----------------

``axi_arsize`` is always 5 (32 bytes), ``axi_arburst`` is always INCR, and ``axi_arlen`` is the command's beats minus
one. ``axi_arid`` is the tracker entry (0 to 63), and no ID is reused before its last beat has arrived. Read data
beats may interleave between IDs and may arrive in any order between IDs. ``axi_rready`` is registered, and it drops
when the beat buffer is full. A beat with an unknown ID, or a beat after ``axi_rlast`` of its ID, is outside the
protocol and its effect is undefined.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
   * - ``axi_arvalid``, ``axi_araddr[39:0]``, ``axi_arid[5:0]``, ``axi_arlen[7:0]``, ``axi_arsize[2:0]``, ``axi_arburst[1:0]``
     - 
     - out (registered)
   * - ``axi_arready``
     - 1
     - in
   * - ``axi_rvalid``, ``axi_rdata[255:0]``, ``axi_rid[5:0]``, ``axi_rresp[1:0]``, ``axi_rlast``
     - 
     - in
   * - ``axi_rready``
     - 1
     - out (registered)

AHB-Lite configuration port
---------------------------

A subordinate on ``hclk``. Only word transfers (``ahb_hsize`` = 2) to mapped addresses are supported. Any other
transfer gets a two-cycle ``ERROR`` response and changes nothing. ``ahb_hreadyout`` is low only for the first cycle of
an ``ERROR`` response and while the fabric-domain logic is still coming out of reset. In the last case an access whose address phase falls while the
internal reset is still asserted has its data phase extended until that reset ends, and is then performed.

.. list-table:: Register map (byte addresses)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x4B530100
     - block identification and version
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 dispatch enable, bit 1 configuration-valid (software sets it last)
   * - 0x008
     - ``CORE_ENABLE``
     - RW
     - 0
     - bits 7:0, one per core
   * - 0x00C
     - ``PB_BASE_LO``
     - RW
     - 0
     - packet-buffer base, address bits 31:7 in bits 31:7 (bits 6:0 read zero)
   * - 0x010
     - ``PB_BASE_HI``
     - RW
     - 0
     - address bits 39:32 in bits 7:0
   * - 0x014
     - ``PB_SIZE``
     - RW
     - 0
     - buffer size in bytes, bits 16:7 (a multiple of 128 bytes, at most 130,944)
   * - 0x018
     - ``BIST_CONTROL``
     - WO
     - 0
     - writing 1 to bit 0 requests a memory BIST run. It is ignored while a request is pending. Reads return zero.
   * - 0x01C
     - ``BIST_STATUS``
     - RO
     - 0
     - bit 0 request pending, bit 1 done, bit 2 pass (done and no macro failed), bit 3 aborted (a request met a
       core-domain reset and was acknowledged without a run), bits 26:16 fail flag per macro (banks 0 to 7 in bits 16
       to 23, ring of cores 0 to 3 in bit 24, ring of cores 4 to 7 in bit 25, pull tracker in bit 26). A run clears
       bits 1 to 3 and 16 to 26 when it starts, which this register shows a few ``hclk`` cycles after the request.
       Bit 0 clears a few ``hclk`` cycles after bit 1 or bit 3 is set. Request a new run only once it reads 0.
   * - 0x020
     - ``STATUS``
     - RO
     - 0
     - bits 7:0 cores whose ring is not empty, bit 8 header ingress idle, bit 9 payload engine idle, bit 10 the core
       domain holds the current configuration. Bit 10 reads 0 from the transfer after a configuration write, and 1
       again about six ``hclk`` cycles after a lone write and at most 16 after a write made during the handshake of
       an earlier snapshot.
   * - 0x024
     - ``HEADER_COUNT``
     - RO
     - 0
     - headers dispatched since ``rst_n``, modulo 2^32
   * - 0x028
     - ``PULL_COUNT``
     - RO
     - 0
     - bursts issued since ``rst_n``
   * - 0x02C
     - ``REFUSED_COUNT``
     - RO
     - 0
     - pulls refused since ``rst_n``

``BIST_STATUS`` bits 1 to 26, ``STATUS`` bits 9:0 and the three counters show the core domain's state, which
``hresetn`` does not clear. After ``hresetn`` alone they read zero until the next status snapshot arrives, within
about 30 ``clk`` cycles, and then show that state again.

The configuration registers reach the core domain as one snapshot, so a change is seen by the core domain within
about 30 ``clk`` cycles after the write (5 to 7 for a lone write, counted from the end of its data phase), and all
fields of one snapshot take effect together. Dispatch enable, core enables and configuration-valid take effect at the
next header boundary. Status registers lag the core domain by a similar time.

Test pins
---------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``test_mode``
     - 1
     - in
     - 0 in functional mode. 1 forces every clock gate on and takes each reset straight from its port.
   * - ``scan_en``
     - 1
     - in
     - scan shift enable
   * - ``scan_in``
     - 12
     - in
     - scan chain inputs, chain ``k`` on bit ``k``
   * - ``scan_out``
     - 12
     - out
     - scan chain outputs. Every scan flop has only an inverted output, so a chain inverts once per flop.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a load and an earlier store of the same core to one word
     - the load returns the store's data, from the store queue if it has not drained
   * - a load and a store of another core to one word
     - the load returns the youngest store to that word that was enqueued before the load was arbitrated. Which of the
       two comes first when both arrive in one cycle is free and left to software.
   * - two cores store to one word in one cycle
     - both take effect in the order in which they are enqueued. That order is free (round-robin among cores) and left
       to software. The word ends with one of the two values, never a mix.
   * - a header or payload write and a queued store to one word
     - the header or payload write removes every older queued store to that word, so the word holds the header or
       payload data. A store enqueued after the write takes effect after it.
   * - stores into a slot that is being filled by a header
     - allowed, with the rule above. Software should not store into a slot before it has popped the slot's
       descriptor.
   * - a load of a slot before the header descriptor is popped
     - returns whatever the words hold at the time. The descriptor is posted only after the last header word is
       written, so a load after the pop returns the header.
   * - slot release before the descriptor naming it is popped
     - allowed by the hardware. The slot becomes free and a later header may overwrite it. Software must not do this.
   * - release of a slot that the core does not hold
     - ignored, with ``STATUS`` bit 15 set
   * - a header dispatch and a pull of one core take ring entries in one cycle
     - both are counted in one update. A pull needs two free entries, so the header keeps its entry and the ring
       never overflows.
   * - a header post and a completion post for the same ring half in one cycle
     - the header descriptor is posted first and the completion in the next cycle. Header posts are at least two
       cycles apart and completions are posted one at a time, so a completion never waits longer than one cycle.
   * - pull refused (credits, source, destination, configuration)
     - no burst, no descriptor, sticky ``STATUS`` bit and ``REFUSED_COUNT`` increment
   * - AXI ``SLVERR`` or ``DECERR`` on any beat
     - the beat is written, and the completion reports the worst response of the burst
   * - two payload beats and a header word want one bank
     - the header word wins. A payload beat is written only in a cycle when all four of its banks are free for it.
   * - a BIST request during traffic
     - ``core_req_ready`` drops in the cycle after the request reaches the core domain, ``hdr_tready`` at the next
       header boundary. Pulls already taken complete.
       BIST runs when the block is quiet. Afterwards every slot is free, every ring is empty, the scratchpad holds the
       March C- final background (all zeros) and the cores must start again from an empty state.
   * - a BIST request and an ``rst_n`` reset
     - a request pending at the reset is acknowledged without a run and reported as aborted
   * - a configuration write and ``hresetn``
     - the fabric-domain reset clears every register. The core domain sees dispatch disabled and
       configuration-valid clear at the next snapshot, finishes the header in progress, completes accepted pulls at
       their latched addresses, refuses new pulls and dispatches nothing more.
