Kochia-SPL specification
========================

Kochia-SPL loads packet headers into a banked scratchpad and dispatches them to the eight RV32 handler cores of one
cluster. It is one flat ASAP7 block, ``kochia_spl``, clocked at 900 MHz on ``clk``, with its configuration on
AHB-Lite in an asynchronous 400 MHz fabric clock ``hclk``. The chip carries 32 copies, one per cluster, and every
figure in this note is for one copy.

The block follows the partitioned memory organization of "An Efficient Programmable 10 Gigabit Ethernet Network
Interface Card" (section 1, Introduction, and section 4, 10 Gigabit NIC Architecture). Header data sits in a banked
scratchpad beside the cores, reached through crossbars, and frame bodies stay in the packet buffer until a core pulls
the part it needs. Work reaches the cores through per-core event queues, as in the frame-level parallel firmware of
section 3.3 of the same paper, and the order in which packets finish is left to software.

Ports, registers, descriptor and pull-command layouts, and the outcome wherever two requests meet are given in the
interface note, *Kochia-SPL interface*. This note gives the design behind them: its units, pipelines, rules, timing,
floorplan, clocking and power plan. The faults found when the plan was reviewed, and their fixes, are kept in
*Kochia-SPL design review*.

Data flow
---------

A header passes through the block in these steps:

- It arrives as one to four 256-bit beats on the header stream, with its packet-buffer handle and packet length in
  ``hdr_tuser`` on the first beat.
- The dispatch scoreboard has already chosen a core and a free slot from its registered state. The choice is
  committed when the first beat is taken.
- Each beat is split into four 64-bit words, which are written into four banks.
- Once the last word is written, a header descriptor is posted to the chosen core's event ring.
- The core sees ``core_event``, pops the descriptor, loads the header from its slot, may pull payload into its own
  window through the AXI4 read master, and releases the slot when it is done. Each pull ends with a completion
  descriptor in the same ring.

The sustained rate is one 4-beat header every four cycles (225 Mpps). Header words then use half of every bank's
cycles, and payload fill and core loads share the other half.

The scratchpad is 16 KB in eight banks of 256 x 64 bits. Word address ``w`` (11 bits) is held in bank ``w[2:0]`` at
row ``w[10:3]``. Core ``c`` owns words ``256c`` to ``256c + 255``, which hold its 16 slots of 128 bytes. A slot
therefore covers every bank twice, and a 256-bit beat always covers banks 0 to 3 (even beats) or banks 4 to 7 (odd
beats). Every core can read and write the whole scratchpad. Addresses from 2048 up are the core's control page.

.. list-table:: Memories
   :header-rows: 1

   * - macro
     - type
     - count
     - contents
   * - scratchpad bank
     - ``fakeram_256x64``
     - 8
     - 2 KB of the scratchpad each
   * - event ring
     - ``fakeregfile_128x64``
     - 2
     - 32 descriptors for each of four cores (cores 0 to 3, cores 4 to 7)
   * - pull tracker
     - ``fakeregfile_64x64``
     - 1
     - core, destination and tag of each pull, indexed by ARID

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - contents
   * - ``core_port``
     - 8
     - request register with a registered ready, decode, in-order response tracking, response register
   * - ``bank_control``
     - 8
     - bank arbiter, store queue of ``STORE_DEPTH`` entries, write mux, load forwarding
   * - ``bank_memory``
     - 8
     - ``fakeram_256x64`` wrapper with the BIST mux and compare
   * - ``read_crossbar``
     - 1
     - for each core, a mux of the eight bank read registers and the core's control word
   * - ``header_ingress``
     - 1
     - AXI4-Stream subordinate, two-beat skid, word split, descriptor build, sequence counter
   * - ``dispatch_scoreboard``
     - 1
     - 8 x 16 slot busy map, ring credits, idle-first round-robin choice
   * - ``event_ring``
     - 1
     - the two ring macros, pointers, post queue, a prefetched head register for each core
   * - ``payload_engine``
     - 1
     - pull queue, AR issue, tracker macro, R beat skid, beat counts and worst responses, completion posts
   * - ``config_regs``
     - 1
     - AHB-Lite subordinate and registers in the ``hclk`` domain
   * - ``clock_crossing``
     - 1
     - snapshot handshakes for configuration and status, level request and acknowledge for BIST start
   * - ``mbist_controller``
     - 1
     - March C- over all eleven macros
   * - wrappers
     -
     - ``clock_gate`` (ICGx1), ``sync_cell``, ``reset_sync`` and one wrapper for each SRAM type

Load pipeline
-------------

The load path is the hardest timing in the block. The cores drive addresses straight from execute and take load data
into their bypass, so both ends of the path are mostly spent outside the block.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - The core drives the address 722 ps after the edge. It goes straight into the ``core_port`` request register,
       which takes it at the end of the cycle.
   * - 1
     - Decode, bank arbitration and the address mux drive the bank's ``addr_in`` and ``ce_in``, which the SRAM takes
       at the end of the cycle (50 ps setup).
   * - 2
     - The SRAM reads into the bank read register (218 ps in its typical-only view, 240 ps with a 10% derate). A
       forwarded store word is registered beside it.
   * - 3
     - The read crossbar selects a bank read register or the core's control word into the core's response
       register.
   * - 4
     - ``core_rsp_valid`` and ``core_rsp_data`` come straight from the response register, and the core takes the data
       at the end of the cycle.

A load without a bank conflict therefore returns four cycles after the cycle in which its address was taken. Counted
in edges from the edge that takes the address (edge 0), the SRAM takes the row at edge 1, the bank read register loads
at edge 2, the response register at edge 3, and the core takes the data at edge 4. The fifth cycle that the port
contract allows is held in reserve for timing closure. A load that waits at its bank adds one cycle for each cycle it
waits. Each core's requests complete in order, and a stalled head request holds the core's later ones.

A control-page load takes the same four cycles and, like a scratchpad load, can issue in every cycle. Its word (the
event head, the status word or zero) is taken into the control word when the load issues in cycle 1, because the pop
and the status clear act then. It is moved on in cycle 2, as a bank read register holds a scratchpad load, so the next
control-page load can issue behind it. A pop or peek waits only while its event head is being refilled.

The port budgets leave this much of each cycle inside the block:

.. list-table::
   :header-rows: 1

   * - interface
     - period (ps)
     - input and output delay (ps)
     - setup uncertainty (ps)
     - left inside (ps)
   * - core ports
     - 1,111
     - 722
     - 33
     - 356
   * - header stream
     - 1,111
     - 444
     - 33
     - 634
   * - AXI4 read
     - 1,111
     - 555
     - 33
     - 523
   * - AHB-Lite
     - 2,500
     - 1,100
     - 75
     - 1,325

For a core path, 1,111 ps less the 722 ps outside leaves 389 ps, and the 33 ps uncertainty leaves 356 ps. The 5% OCV
derate on the path inside then leaves about 340 ps of delay before derate, so each end has about 350 ps in round
figures. At the input this holds the pin buffer, at most about 20 um of wire and the register's setup. At the output
it holds the clock's insertion delay to the response register, its clock-to-output delay and the wire to the pin.
Nothing else may sit at either end, which is why the request goes straight into a register and ``core_req_ready``,
``core_rsp_valid`` and ``core_rsp_data`` come straight from registers.

Bank arbitration
----------------

Each bank serves one access a cycle. The base order is:

#. a header word,
#. a payload word,
#. the drain of a full store queue,
#. core loads, round-robin among cores,
#. the drain of a non-empty store queue.

Two flags in each bank change this order. Both count grants, not cycles.

- The payload flag is set by a payload grant and cleared by a load or drain grant. While it is set, a waiting load or
  a full queue wins over payload.
- The load-turn flag is set by the drain of a full queue and cleared by a load grant, or in any cycle with no load
  waiting. While it is set, a waiting load wins the bank's next cycle not taken by a header word, ahead of payload and
  of further drains.

A payload beat is written as four words in one cycle, so it is written only in a cycle in which all four of its banks
grant it. A bank that would take the beat stays idle in a cycle where another bank of the beat refuses it. The
two-bank payload model showed that a bank which served its own loads and drains instead could take turns with its
neighbour refusing one beat forever. While beats cannot be written, the R beat skid fills and ``axi_rready`` drops.
Store enqueue is a separate resource of each bank, one store a cycle, round-robin among cores. A core whose head
store finds the queue full is stalled at its port.

The flags bound the wait of every load. Header words take at most every second cycle of a bank (see header ingress).
Between two load grants a bank grants at most one payload beat and one full-queue drain, and it may stand idle for
one cycle while another bank refuses a beat, so it grants a waiting load within at most four of its non-header
cycles, which is eight cycles. A load that loses to other cores waits behind at most seven load grants. A load
therefore wins its bank within 64 cycles of first requesting it, and a load at the head of its port returns within
68 cycles after it was taken. This bound is argued here and checked by the bench. The bank model proves the
corresponding bound for two cores only. By the same argument a full queue drains
within eight cycles.

Ordering rules
--------------

The scratchpad keeps these rules, and only these:

#. A load returns the youngest store to its word that was enqueued before the cycle in which the load wins its bank,
   from the store queue if that store has not drained. A core's own earlier store is always enqueued before its
   later load wins, because the port handles requests in order.
#. A header or payload write to a word removes every store to that word that was queued before the write's cycle,
   so the word holds the header or payload data. A store enqueued in the same cycle as the write or later is younger
   and takes effect after it.
#. Stores from two cores to one word in one cycle are enqueued one after the other, in round-robin order, and take
   effect in that order. The word ends with one of the two values, never a mix.
#. Any other order between cores, and between cores and header or payload writes, is free and left to software.

A load compares its row with every valid entry of its bank's store queue and takes the youngest match. The forwarded
word is registered beside the bank read register in cycle 2 and replaces the SRAM data. A load that forwards still
takes its bank cycle, so forwarding changes no timing.

Header ingress and dispatch
---------------------------

``header_ingress`` is an AXI4-Stream subordinate with one beat register. The plan had a two-beat skid, but header
words are never refused by the banks, so a second entry could never fill. Beat ``k`` of a header is written to bytes
``32k`` to ``32k + 31`` of its slot, as four words in four banks. ``hdr_tready`` is registered and follows three
rules.

- Inside a header it stays high. Eligibility, dispatch enable, core enables, configuration-valid and a
  BIST request are applied only at header boundaries, so a header that holds a slot always completes.
- At a header boundary it is high only if some core is eligible in a state that holds every change of the earlier
  cycles: the last commit's slot and credit, every pull's credit and the newest snapshot of the enables. A commit is
  never followed directly by a boundary cycle, since the header goes on or the one-cycle gap below follows, so the
  registers already hold it when the next boundary's ready is computed. The dispatch model showed that the plan's
  rule (two free slots and two credits for the chosen core before the commit) fails when a pull takes that core's
  credit in the commit cycle, and that ready must use the enables of a snapshot that lands in its cycle.
- After a header whose last beat went to banks 0 to 3, it stays low for one cycle. The next header's first beat
  would otherwise write banks 0 to 3 in two consecutive cycles.

No bank therefore takes header words in two consecutive cycles, and headers take at most half of every bank's cycles.

.. list-table:: Header rate by length
   :header-rows: 1

   * - beats
     - cycles a header
   * - 1
     - 2
   * - 2
     - 2
   * - 3
     - 4
   * - 4
     - 4

The scoreboard keeps a busy bit for each core and slot and a ring credit count for each core. From its registered
state it computes the next choice every cycle. A core is eligible when dispatch is enabled, configuration-valid is
set, the core is enabled, and it has a free slot and a ring credit. Idle cores (no busy slot) win over busy ones,
and the lowest free slot is taken. Both classes share one round-robin pointer, so the choice starts after the core
that took the last header, whichever class it was in, and at core 0 after ``rst_n``. The choice is committed on the
first beat taken, and its busy bit and credit are taken in that cycle, so headers in consecutive cycles, one-beat
headers included, never share a slot. A slot release clears the busy bit when the core holds that slot.

Event rings and credits
-----------------------

Each core has a ring of 32 descriptors, and the four rings of cores 0 to 3 share one macro, as do those of cores 4
to 7. Every descriptor has its ring entry reserved before its work starts.

- Each core's credit count starts at 32. A header takes a credit at dispatch and a pull takes one when it is
  accepted. A pop returns one.
- The count has a single owner, which applies every change of a cycle in one update.
- A pull is accepted only while the count is at least two, so a header dispatched to the same core in the same cycle
  keeps its entry.
- A pull that finds too few credits is refused with its own status bit, not stalled, because the pop that frees a
  credit may sit behind the pull in the same port.
- No ring can overflow, whatever software does. A core that stops popping runs out of credits and is no longer
  chosen, and once no core is eligible ``hdr_tready`` stays low at the header boundary.

Posts into one ring macro are serialised. A header post goes first, and a completion waits in the post queue. Each
core has a prefetched head register, so a pop or peek reads the register and an empty-ring poll never touches the
macro. After a pop the head is refilled through the macro's read port, and a pop or peek meets a stalled port while
that refill is pending. ``core_event`` shows that the ring is not empty.

Payload engine
--------------

A pull command names a handle, a source offset in 32-byte units, one to four beats, a destination in the core's own
window and a tag. A core may have at most 16 pulls queued or outstanding, and the block at most 64. The engine
takes at most one command a cycle, round-robin among cores, and holds a core's command while the core or the block is
at its limit or its queue of four bursts waiting for the AR channel is full. A held command stalls only a second pull
of its core at the port, and holding it is safe because pulls complete without the core's help. A command is checked
when the engine takes it, in the order that the interface note gives:

- configuration-valid is set,
- the source lies inside one 128-byte block of the packet buffer and inside the buffer size,
- the whole destination lies inside one slot that the issuing core holds,
- the core has at least two ring credits.

A pull that fails a check is refused with that check's status bit, issues no burst and posts no descriptor. An
accepted pull reserves a ring entry, latches its read address at once and joins the pull queue. The address is
computed from the base and buffer-size registers in force at acceptance, so a later change of configuration never
moves it. The base and buffer size are multiples of 128 bytes and a burst stays inside one 128-byte block, so no
burst can cross a 4 KB boundary.

The engine issues one INCR burst of 32-byte beats for each pull, with ARID equal to its tracker entry. Because at
most 64 pulls are queued or outstanding, the pull at the head of the queue always finds a free entry. The tracker
macro holds the core, destination and tag. A beat count and a sticky worst response for each ID are kept in flops
and cleared at AR issue. R beats may interleave across IDs. Each beat is written as four words into four banks, and a
beat with an error response is still written. After the last beat is written, a completion descriptor with the tag,
the worst response and the destination is posted, and the ID is free again.

Software must not release a slot before it has popped the completion descriptor of every pull into that slot. The
hardware does not check this. A late beat would otherwise overwrite a header that a later dispatch put in the slot.

Configuration and status crossing
---------------------------------

The AHB-Lite registers hold dispatch enable, core enables, the packet-buffer base and buffer size, the
configuration-valid bit that software sets last, BIST control and status, block status and counters. While
configuration-valid is clear in the core domain, nothing is dispatched and every pull is refused.

Configuration crosses to ``clk`` as one snapshot through a four-phase request and acknowledge handshake, and status
crosses back to ``hclk`` the same way. Both follow two rules, so a reset of either domain during a handshake cannot
tear a snapshot:

- The snapshot data registers are not reset. Only the request is.
- New data are loaded only when the request and the synchronized acknowledge are both low.

The receiving side takes the whole snapshot on the synchronized request, and all its fields take effect together.
Dispatch enable, core enables and configuration-valid are then applied at the next header boundary. After a
``clk``-domain reset the core domain holds dispatch disabled and configuration-valid clear, and asks for a fresh
snapshot, so the registers are sent again without software action.

Each synchronized crossing takes two or three edges of the receiving clock, three when the first stage samples a
change close to its edge and resolves late. Simulation has no metastability and always gives two, so a test must
accept both. A lone write needs one crossing and the capture. A change of the status word raises the status request at
the second ``clk`` edge after it, and the word is taken at the ``hclk`` edge after the crossing. An AHB read of
``STATUS`` whose data phase ends at the fifth ``hclk`` edge after the request or later therefore returns the change,
and one that ends at the third edge or earlier does not. A write that lands while an earlier snapshot is still in its
handshake first waits for the four crossings of that handshake, and the interface note gives both delays as seen from
the port. Software and the testbench wait for the block status bit that says the core domain holds the current
configuration, rather than count cycles. The snapshot words themselves cross without synchronizers. Their paths are
bounded in the SDC at one period of the receiving clock, because the request reaches the receiving register through
two synchronizer stages after the data are stable.

Memory BIST
-----------

A write to the BIST control register raises a level request in the ``hclk`` domain. The ``clk`` side synchronizes it,
and starts BIST on a rising edge of the synchronized request. Three rules keep resets from starting or locking it:

- The ``clk``-side edge register resets to the synchronized value, so no reset of either domain can start BIST.
- The ``clk``-side synchronizer of the request is not reset. After a ``clk``-domain reset, a request that is already
  high is acknowledged without a run and reported as aborted in the BIST status register.
- A new request is raised only when the request and the synchronized acknowledge are both low.

Once the request reaches the core domain, ``core_req_ready`` drops in the next cycle and ``hdr_tready`` at the next
header boundary. The controller then waits until the block is quiet: header ingress between headers, the pull queue,
tracker, R skid and post queue empty, every store queue drained and every response returned. Pulls already accepted
complete first.

The run is March C- on all eleven macros in parallel, through the wrappers' BIST muxes: ⇕(w0), ⇑(r0, w1), ⇑(r1, w0),
⇓(r0, w1), ⇓(r1, w0), ⇕(r0). That is 10N operations, and the 256-row banks set the length at 2,560 cycles, about
2,600 cycles (2.9 us) with setup. Each wrapper compares its own read data with the expected background and keeps a
fail flag, so only the command and one flag for each macro run along the row.

At the end every slot is free, every ring is empty, every core has its 32 credits back, and the scratchpad holds
zeros. Done, pass and a fail flag for each macro are readable over AHB-Lite. Software must hold every core away from
the scratchpad, in reset or parked outside the block, from before BIST is requested until it is done. The ports stall
during the run, but a core that ran on would keep slot numbers that BIST has freed, and its later release would free
a slot that a new header holds.

Resets
------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Each is asserted asynchronously and released
through a ``reset_sync`` in its own domain after two edges. Every other flop with a reset takes the synchronized reset
synchronously, since the ASAP7 scan flops have no asynchronous reset. The snapshot data registers and the ``clk``-side
synchronizer of the BIST request have no reset, for the reasons given above. While the synchronized reset is asserted
it forces every clock gate on, at both levels, so flops behind a closed gate are reset too. ``test_mode`` takes each
reset straight from its port.

All eight cores are reset with ``rst_n``, as are the AXI4 subordinate and the header source, as AXI requires of
ARESETn. ``hresetn`` is deasserted synchronously to ``hclk``, as the AMBA AHB specification requires of the system.
No port accepts a transfer while the logic behind it is in reset.

.. list-table:: A reset of one domain alone, in mid-traffic
   :header-rows: 1

   * -
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - own domain
     - Every slot is free, every ring empty, every credit count 32. Store queues, pull queue, tracker, skids and
       counters are cleared and the sequence number restarts at 0. Queued stores are lost. Macro contents are not
       cleared.
     - Every configuration register is cleared, configuration-valid included. The status registers, counters and
       BIST results hold core-domain state, so they read zero until the next status snapshot and then show that
       state again.
   * - other domain
     - The configuration registers are kept and sent again by a fresh snapshot. Status registers keep their last
       values until the first status snapshot after the reset.
     - The core domain runs on its last snapshot until the next one arrives. It then sees dispatch disabled and
       configuration-valid clear, finishes the header in progress, completes accepted pulls at their latched
       addresses, refuses new pulls and dispatches nothing more. Loads, stores, pops and releases go on.
   * - traffic in flight
     - The cores, the header source and the AXI4 subordinate are reset with it, so no half header, outstanding burst
       or outstanding load survives it.
     - An AHB transfer in flight is abandoned with the reset.
   * - BIST
     - A request pending at the reset, or a run cut short by it, is acknowledged without a run and reported as
       aborted.
     - A request that the ``clk`` side has not yet seen is lost. A run already started completes, and its result
       is shown once the status snapshot arrives.
   * - ports during the reset
     - ``core_req_ready``, ``hdr_tready``, ``axi_rready``, ``axi_arvalid`` and ``core_rsp_valid`` are low from the
       first ``clk`` edge after ``rst_n`` falls until two ``clk`` edges after it rises.
     - While ``hresetn`` is low, no address phase is captured and ``ahb_hreadyout`` is high.
   * - first access after the reset
     - A request, beat or header offered in the first cycle after ``rst_n`` rises waits with its ready low, and is
       taken once the synchronized reset ends.
     - The address-phase capture registers take ``hresetn`` straight from the port as their synchronous reset,
       outside the synchronizer, so they take an address phase in the first cycle after ``hresetn`` rises. Its data
       phase is extended with ``ahb_hreadyout`` low until the synchronized reset ends, and the access is then
       performed.

The direct ``hresetn`` paths are timed as ordinary ``hclk`` paths, from an input to the address-phase registers and
from an input to ``ahb_hreadyout``, which ``hresetn`` takes high at once.

Clocks, modes and clock gating
------------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``hclk``
     - held
   * - ``func``
     - 1.111 ns
     - 2.5 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Both SDCs name their clocks ``clk`` and ``hclk``, and the two are asynchronous. Setup is checked at SS, 0.63 V, 100 C
with 5% OCV and a setup uncertainty of 33 ps on ``clk`` and 75 ps on ``hclk``. Hold is checked at FF as well, with
8 ps on both. The ``clk`` tree starts at the west edge, where ``clk`` enters. No port runs on a divided clock.

Clock gates sit at two levels. The idle power target needs gates high in the tree, and a late port cannot drive them.

- Unit gates high in the tree take their enable from registered activity state, one cycle ahead of the work. No gate
  high in the tree takes its enable from a port. A bank's gate is woken by each core port's ``bank_wake`` register,
  which holds the banks of the port's valid entries and of the request it accepts in that cycle. This is a superset
  of the next cycle's requests, and it costs one spare bank cycle after the last request issues.
- Leaf gates sit beside wide registers (store queue entries, event head registers, snapshot words) and are enabled
  by the register's load condition.
- The port-facing capture registers (core request register, header beat skid, R beat skid) sit behind leaf gates
  enabled by the port's valid and the registered ready. These gates are placed beside the port registers, on a branch
  that is not gated higher up, because a unit gate woken from registered state would miss the first transfer after
  idle. For a core port, about 250 ps remain from the 722 ps input delay to the gate's enable setup, once the gate's
  earlier clock and its 40 to 60 ps setup are taken out.
- The synchronized reset forces every gate on, at both levels, for as long as it is asserted.
- ``test_mode`` forces every gate on.
- SRAM clock pins hang on the register tree.

At least 90% of flops sit behind a clock gate. In idle the cores poll ``core_event``, an empty-ring poll reads the
head register, and nothing else starts, so each SRAM is enabled in at most 2% of idle cycles.

Scan
----

Scan is full and muxed-D. Every flop except the two reset synchronizer stages of each domain becomes an ``SDFHx*``
in the flow. That flop has only an inverted output, so a chain inverts once for each flop, and the shift simulation
counts the inversions of each chain. There are 12 chains on ``scan_in[11:0]`` and ``scan_out[11:0]``. ``scan_out``
is tied low in the RTL and the chains are stitched in the flow.

- Chains never mix the two clock domains. The ``hclk`` domain takes as many chains as its flops need, one at the
  planned size, and the ``clk`` domain the rest, balanced.
- A chain holds at most about 1,500 flops.
- A chain never ends on a synchronizer's first stage, which would put the output port's load on a node that needs
  all its settling time.
- Each chain is cut from a horizontal band of its domain, and the flops behind one clock gate follow each other in
  it, in the order of their location. The gate groups follow one another by location as well. The tree gives the
  flops of one gate nearly the same clock arrival, so few links between neighbours need hold buffers.
- In ``shift`` mode ``test_mode`` forces every gate on and takes each reset from its port, so every flop shifts at
  100 MHz.

Floorplan
---------

The die is sized from the synthesized netlist to 55% utilization at 1.6:1. Utilization counts the standard cells,
with flops at the area of their scan twins, and the macros over the core area. The macro halos are keep-outs and do
not count as used area. The floorplan script repeats this sum on every build and widens the core to the bank row when
the row is the wider.

.. list-table:: Area as built (R27 floorplan, RTL of 6c436e8)
   :header-rows: 1

   * - item
     - size
   * - 8 banks, 16.72 x 42.00 um
     - 5,618 um2
   * - 2 ring macros, 8.36 x 33.60 um
     - 562 um2
   * - tracker, 8.36 x 28.00 um
     - 234 um2
   * - standard cells after synthesis, flops at scan size
     - 8,425 um2
   * - core at 55%, (8,425 + 6,414) / 0.55
     - 26,980 um2, 207.792 x 129.870 um
   * - core margins
     - 2.052 um (38 sites) east and west, 2.16 um (8 rows) north and south
   * - die
     - 211.896 x 134.190 um, 28,434 um2

The bank row needs 202.48 um at the narrowest channels: eight banks (133.76 um), two ring macros (16.72 um), four
bank-pair channels of 9 um and two ring channels of 8 um. The core is 5.3 um wider, and the spare width widens the six
channels alike, to 9.89 um between bank pairs and 8.89 um beside the ring macros. The row stands 42 um high at
y = 47.52 um, snapped to the 2.16 um grid of the macro pins. The 87.9 um of height outside it is split 0.49 to the
north, which in R15 took fewer hold cells and a shorter global route than the 0.47 of equal cell density at R10's
cell areas. After the snap the north band is 42.51 um and the south band 45.36 um high. The specification's outline
holds the die to at most 28,600 um2.

The die is cut into three bands and an east strip, from north to south:

- The north band, about 40 um high, holds the eight ``core_port`` blocks under their pins, core 0 at the west, each
  with its column of the read crossbar and its event head register. Port registers stay within about 20 um of their
  pins.
- The bank row, about 45 um high with halos, holds the eight banks in one row, bank 0 at the west. Banks are paired
  so that each pair's pin edges (M4, one long edge) face a shared channel of about 8 to 10 um, with even banks
  mirrored (MY) and odd banks unmirrored. Each channel and the band ends above and below it hold that pair's
  ``bank_control`` and bank read registers. The ring macro of cores 0 to 3 ends the row at the west (mirrored, pins
  facing east) and that of cores 4 to 7 at the east (pins facing west).
- The south band, about 48 um high, holds ``header_ingress`` under the header pins, ``payload_engine`` under the AXI4
  pins, the scoreboard between them, and the tracker against the east edge with its pins facing west.
- The east strip holds ``config_regs``, ``clock_crossing`` and ``mbist_controller`` beside the AHB-Lite pins.

The band heights come from wire counts. The horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch) give about 36
tracks per um of band height, and M2 is taken by the cells. The bank row blocks M1 to M4, so north-south traffic
crosses it on M5 to M7 and through the channels.

- A mid-die cut of the north band would carry about 1,130 east-west wires (512 read-data bits, 512 store-data bits
  and about 100 request wires). A 36 um band has about 1,310 tracks, which it also needs for the wiring of its own
  15,000 cells, so it cannot route them.
- The 512 read-data bits therefore run east-west on M6 over the bank row, which has about 650 M6 tracks less the
  straps. The M6 strap pitch over the row keeps at least 512 tracks free.
- The north band keeps about 620 east-west wires. At half of its tracks that needs about 34 um, hence at least 36 um
  (40.35 um as built).
- The header and payload words (512 bits) spread east-west in the south band, which needs about 28 um for them, and
  rise into the channels on M5 and M7.

Band heights and the channel width are set from these counts at trial placement, and the die widens within about
1.6:1 if the row does not fit. Signals use M1 to M7.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - pins
     - contents
     - spacing
   * - north
     - 1,160
     - core ports in core order, core 0 at the west (624 in, 536 out)
     - 0.17 um a pin (3.5 M5 tracks), so pins use M5 and M7
   * - south
     - 667
     - header stream in the west half (339), AXI4 read in the east half (328)
     - about 0.3 um a pin
   * - east
     - 114
     - AHB-Lite with ``hclk`` and ``hresetn`` (88), test (26)
     - about 1 um a pin
   * - west
     - 2
     - ``clk``, ``rst_n``
     -

Power grid and IR drop
----------------------

M1 and M2 carry the rails, M5 and M6 the lower straps, M7 sparse straps between signal tracks, and M8 and M9 a dense
mesh for the bumps. The SRAM power pins (M4) join M5 straps over each macro. The core's straps stop 1 um from each
macro, half the placement halo, so that the rails of the first row beside the bank row have a stack to M5 under each
strap of their net, as every other row does.

The package bumps are 50 um apart in a checkerboard of VDD and VSS, anchored at (25, 25) um from the die's lower-left
corner, each with a 25 um pad. On the die of 211.9 x 134.2 um their centres lie at x = 25, 75, 125 and 175 um and y =
25, 75 and 125 um, which gives twelve bumps, six for each rail, fed at 27 points each on the M9 straps under the pads
(``flow/bumps.py``, R11). Sign-off feeds each rail at the M9 straps under its pads.

Static drop is limited to 3% per rail at 1.25 times the full-load power. Static drop is linear in current, so this is
2.4% at the workload's power, which is the figure checked. The block is flat, so the whole 2.4% belongs to this one
level, measured from the M9 straps under its pads. In a hierarchy the limit would be shared out between the levels,
because their drops add. The drop in the package and the chip grid above the bumps is the chip's to budget.

SRAM power model
----------------

SRAM power follows one model, in which a macro accessed every cycle draws 2.0 mW, scaled by its enable activity. The
fakeram Liberty charges 1.345 pJ on every clock edge whatever the enable, which is 2.4 mW a bank at 900 MHz and twice
that for a register file with its two clocks, so it would count SRAM power twice. A build step therefore writes
run-time copies of the three macro Liberty files with their internal and leakage power removed and their timing
unchanged, and the sign-off configuration names those copies. ``macro_mw`` for each macro type is 2.0 mW times the
highest enable activity among its instances in the full-load workload. The same model gives the SRAM share of the
idle, quarter and full results.

In the full-load workload a bank is enabled in about 87% of cycles (16 header words and about 12 other accesses per
header in 32 bank cycles), so a bank draws about 1.75 mW. Every figure that rests on the SRAM models is an estimate
and is marked so wherever it is reported.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - full-load workload
     - 4-beat headers back to back. Each header handled costs about 12 of the 16 bank accesses that headers leave free:
       6 header loads, 2 stores, one 1-beat pull every second header with 2 of its words loaded back, the pop and the
       release. The measuring window opens after 256 headers, once the slot pool is in steady state.
   * - quarter load
     - one header every 16 cycles, two cores enabled, the same handling for each header
   * - idle
     - no headers, cores in their idle loop on ``core_event``
   * - standard-cell power
     - idle at most 15% of full load, quarter load at most 40%, at the typical corner (TT, 0.7 V, 25 C). The slow
       corner's ratios are reported beside them. At SS and 100 C leakage does not scale with load and is close to
       half of idle power (R10: 1.16 of 2.51 mW), so they are higher there (R10: 18.9% and 40.4%).
   * - throughput
     - ``FIGURE cycles_per_header`` at most 4.0 over the workload's window
   * - macros
     - 6,414 um2
   * - logic cells
     - 50,000, counted after synthesis and before scan, clock tree and hold buffers
   * - cells by unit (rough)
     - core ports 9,600, bank control 16,000, read crossbar 5,000, header and dispatch 3,000, rings 2,500, payload
       3,000, configuration and crossing 2,000, BIST 3,000. These add to 44,100 at depth 4 and are replaced by the
       first synthesis run record.
   * - one step of ``STORE_DEPTH``
     - about 1,800 cells
   * - added after synthesis
     - scan, clock tree, and about 4,000 hold buffers on SRAM inputs (50 ps hold on every input at every corner in the
       typical-only view, about five buffers an input)
   * - core port paths
     - about 350 ps inside at each end
   * - threshold voltages
     - LVT as the base and for flops and clock buffers, RVT for relaxed logic, SLVT only on critical paths and at most
       28% of cells

Store-queue depth
-----------------

``STORE_DEPTH`` is a parameter of ``kochia_spl``, with a default of 6 and a range of 2 to 6. It sets how many stores
each bank holds while loads, headers and payload win the bank. A deeper queue stalls core ports less under bank
conflicts and does not change the header rate. It is also the parameter that moves the size most.

The depth is chosen after the first synthesis. The depth whose synthesized logic cells (before scan, clock tree and
hold buffers) come nearest 50,000 is kept. The rough unit figures above would always point at a depth of 6, so the
choice waits for that synthesis. If no depth comes within about one step of 50,000, the planned size in this note is
corrected, and the function is neither padded nor cut. The limits file holds a cell ceiling of 100,000, twice the
planned size, because synthesis settings alone move ASAP7 cell counts by half or more.

RTL freeze
----------

The RTL is frozen at commit 5d539aa, whose last change registered the bank wake in the core ports after the trial
clock tree (run R04). From then on an RTL change needs a reason from a report, a review finding or a failing test,
and the commit names it.

Three changes have been made since the freeze. In the first, the port-facing clock gates missed their enable setup after
the clock tree, by up to 88 ps in run R05 and 110 ps in run R10, because each enable was built in three cells after the
port while the gate's clock pin sits about 155 ps ahead of the registers. Each core port now keeps a registered copy of
``core_req_ready`` for each skid entry (``entry_ready``, high for the entry that the next request fills), and the header
ingress keeps ``commit_ready``, a registered copy of ``hdr_tready`` between headers. Each gate's enable is then the
port's valid and one register, a single cell from the port. The enables equal the former ones in every reachable state,
which the k-induction proofs of ``make formal`` show, and no port changes its behaviour.

The second, after the failing testbench run ``control_loads``, gives each core port a second control-word register
(64 gated flops), so that control-page loads issue in every cycle as the load pipeline describes.

The third, after the ``reset_fabric`` run's checks of ``hresetn`` falling in a data phase failed, lets the reset-exit
wait of the AHB data phase act only while ``hresetn`` is high. ``ahb_hreadyout`` is then high from the moment
``hresetn`` falls, as the AMBA AHB-Lite specification requires of a subordinate in reset.

Protocol models
---------------

The dispatch and bank protocols are model-checked in Murphi, each at the smallest size at which requests collide.
The models were written alongside the RTL rather than before it. Their findings changed this note in three places
(the header-boundary ready rule, enables from a snapshot in the same cycle, and the idle bank under a refused payload
beat) and the bank arbitration RTL in one.

The dispatch model covers slot dispatch, descriptor posts, pops, releases, pulls and completions with ring credits.
It applies header acceptance, core control requests and the configuration snapshot in one update a cycle, as the
credit owner does, and checks these properties:

- credits, reserved entries and ring contents add up to the ring size, so no ring overflows,
- no header is taken without an eligible core, and no credit is taken twice,
- no two live descriptors name one slot, and every busy bit covers its live header,
- no completion arrives that software does not expect,
- the block drains to the quiet state that BIST waits for.

The bank model follows one bank cycle by cycle, with its arbiter, store queue, forwarding and write kill. It checks
that every word holds its youngest write, queued or in the SRAM, that every load returns what the ordering rules
give, and that loads, stores and payload words wait no longer than their bounds.

A third model, of two banks that share one payload beat, shows that a beat waits at most four non-header cycles when
a bank that would take it stays idle while another refuses it.

The header stream and AXI4 signalling, the clock crossings and everything outside one bank's data path are left out.
The model findings note gives what was run, what was found and what had to be decided, and each counterexample
becomes a testbench case.

Testbench runs
--------------

The self-checking testbench is written from this note and the interface note, with a reference model, and has these
runs:

.. list-table::
   :header-rows: 1

   * - run
     - traffic and checks
   * - ``workload``
     - the full-load workload, with ``FIGURE cycles_per_header`` over its window and the activity for full-load power
   * - ``quarter``
     - the quarter load, with the activity for quarter-load power
   * - ``idle``
     - a long idle spell with the activity for idle power, then the first header and core request after it, and the
       time at which ``STATUS`` shows a lone ring change, read back to back at 18 clock phases
   * - ``conflicts``
     - full header rate with 4-beat pulls and loads to every bank, 1- and 3-beat headers back to back, the load wait
       bound and the ordering rules, with stores through every store queue entry of a bank that loads keep busy
   * - ``pulls``
     - pulls at block ends and across them, refused destinations, interleaved and error beats, one core over its pull
       limit while others pull
   * - ``dispatch``
     - last slot and last credit cases, enable changes inside a header, a header and a pull of one core in one cycle
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic, during a BIST request and after a completed BIST, with an access in the first
       cycle after it
   * - ``reset_fabric``
     - ``hresetn`` alone in mid-traffic with pulls queued and outstanding, during a snapshot and after a completed BIST,
       with an AHB access in the first cycle after it, and ``hresetn`` falling at four points of an ``hclk`` cycle in
       the data phase of an OKAY read, an OKAY write and each cycle of an ERROR response, with ``ahb_hreadyout`` high
       at every ``hclk`` edge in reset
   * - ``bist``
     - BIST requested in mid-header and while cores poll, its result and the empty state after it; a second run
       injects a stuck bit in the models of the tracker and of the first event ring and expects both fail flags
   * - ``misuse``
     - software that breaks its rules: releases of slots not held, pulls into free slots, rings left full, AHB
       transfers that are not supported
   * - ``control_loads``
     - back-to-back control-page loads of one core and then of all eight (``STATUS`` with its sticky clear, unmapped
       words, ``SLOT_RELEASE`` and ``PULL`` words, ``EVENT_PEEK`` and ``EVENT_POP`` with a ready and an empty head),
       each taken in the cycle after the last with ``core_req_ready`` high and answered at edge n+4
