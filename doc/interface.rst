Landing-RRB interface
=====================

This is what the scheduler, the queue manager, the configuration ring and the
tester see of ``rrb``. Number formats and the bucket rules are those of the
specification (Landing-RRB specification, Number formats and Buckets). Clock
periods, port budgets, pin places and resets are given in the integration
notes (Landing-RRB integration notes).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``deq_valid``
     - 1
     - in
     - clk
     - a dequeue event is offered
   * - ``deq_ready``
     - 1
     - out
     - clk
     - the event is taken at this edge when ``deq_valid`` is high
   * - ``deq_tenant``
     - 10
     - in
     - clk
     - tenant
   * - ``deq_group``
     - 7
     - in
     - clk
     - group, expected ``deq_tenant[9:3]``
   * - ``deq_class``
     - 3
     - in
     - clk
     - class, expected ``deq_tenant[8:6]``
   * - ``deq_port``
     - 1
     - in
     - clk
     - port, expected ``deq_tenant[9]``
   * - ``deq_length``
     - 15
     - in
     - clk
     - packet length in bytes
   * - ``bklg_valid``
     - 1
     - in
     - clk
     - a backlog event, taken at every edge outside a reset, the
       initialization and March C-
   * - ``bklg_tenant``
     - 10
     - in
     - clk
     - tenant
   * - ``bklg_state``
     - 2
     - in
     - clk
     - bit 0 backlogged, bit 1 paused by flow control
   * - ``elig_valid``
     - 1
     - out
     - clk
     - an eligibility word is offered
   * - ``elig_ready``
     - 1
     - in
     - clk
     - the word is taken at this edge
   * - ``elig_data``
     - 16
     - out
     - clk
     - ``{level[1:0], node[9:0], min_ok, max_ok, cause[1:0]}``
   * - ``ring_clk``
     - 1
     - in
     -
     - ring clock
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - ring reset, active low
   * - ``ring_in_valid``
     - 1
     - in
     - ring_clk
     - a ring word arrives
   * - ``ring_in_data``
     - 32
     - in
     - ring_clk
     - ring word
   * - ``ring_out_valid``
     - 1
     - out
     - ring_clk
     - a ring word leaves
   * - ``ring_out_data``
     - 32
     - out
     - ring_clk
     - ring word
   * - ``tck``
     - 1
     - in
     -
     - test clock
   * - ``trst_n``
     - 1
     - in
     - async
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - 1
     - in
     - tck
     - sampled at the rising edge of ``tck``
   * - ``tdo``, ``tdo_en``
     - 1
     - out
     - tck
     - change at the falling edge of ``tck``, and ``tdo_en`` is high in
       Shift-IR and Shift-DR
   * - ``scan_en``
     - 1
     - in
     - clk, ring_clk
     - scan shift enable
   * - ``scan_in``
     - 32
     - in
     - clk, ring_clk
     - chain inputs, ``scan_in[i]`` feeds chain ``i``
   * - ``scan_out``
     - 32
     - out
     - clk, ring_clk
     - chain outputs, low in the RTL and driven by the chains after stitching

Dequeue
-------

A dequeue is taken at a rising edge of ``clk`` at which ``deq_valid`` and
``deq_ready`` are both high. ``deq_ready`` is low during a core reset, the
initialization after it and a March C- run, and for single cycles in which a
maintenance operation steals the memories (at most one cycle in any 128). It
never depends on ``elig_ready``. An event may be offered and withdrawn while
``deq_ready`` is low. Tree fields that disagree with the tenant do not stop the
event, and they are counted in ``TREE_ERRORS``.

Backlog
-------

A backlog event at an edge with ``bklg_valid`` high sets the tenant's state to
``bklg_state``. A steal does not stop backlog events, but events during a core
reset, the initialization or a March C- run are dropped, and the queue manager
must send the state again (Landing-RRB integration notes, Reset and
initialization). A backlog event and a dequeue of the same tenant at one edge
are independent of each other.

Eligibility
-----------

One word leaves at each edge with ``elig_valid`` and ``elig_ready`` high. The
``node`` field is the tenant (level 0), the group (level 1, bits 6:0) or the
class node (level 2, bits 3:0), with the unused bits zero. ``min_ok`` and
``max_ok`` give the node's state after the change, not an increment. The last
word sent for a node always gives its current state, once the queue has
drained. A node whose state changes and changes back before its word leaves
sends nothing. ``elig_valid`` and ``elig_data`` come from flops, and
``elig_data`` holds while its word waits. The cause is 0 for a dequeue, 1 for a
refill, 2 for a rate rewrite of the rebalance and 3 for a configuration write
or the initialization.

Words pass through an output stage of three words and leave it in the order
they entered. Falling words (a bit that was 1 in the last word sent is 0) enter
the stage before rising ones, and the order among words of one kind is free.
A dequeue accepted at edge 0 whose words meet an empty queue and a ready
output gives all of them by edge 8. While ``elig_ready`` is low, up to two
words can enter the stage in the first cycle of the stall and no more until it
has drained to one word. A rising word already in the stage can therefore leave
ahead of a falling word that arrived later, and the scheduler must not rely on
falling words arriving first.

The initialization after a core reset or a March C- run sends one word for
every node, 1,168 in all (1,024 tenants, 128 groups and 16 class nodes), with
both bits set and cause 3. A node that changes before its initialization word
leaves sends a word with its current state in its place, with the cause of
that change, and this holds also when the change takes the node to 00.

Register ring
-------------

The ring carries 32-bit words, one per ``ring_clk`` cycle with
``ring_in_valid`` high. Every word that is not taken by this station leaves on
``ring_out_data`` two cycles after it arrived. There is no back-pressure.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - kind
   * - 27:20
     - station
   * - 19:0
     - word address

.. list-table:: Kinds
   :header-rows: 1

   * - Kind
     - Name
     - Words
     - Meaning
   * - 1
     - read request
     - 1
     - read the register at the address
   * - 2
     - write request
     - 2
     - header, then the data word in the next ring cycle
   * - 9
     - read response
     - 2
     - header, then the data word
   * - 10
     - write acknowledge
     - 1
     - the write is done
   * - 12
     - error response
     - 1
     - unknown address, a write to a read-only address, or the core is in
       reset, initializing or running March C-
   * - 13
     - retry response
     - 1
     - the station holds another request, so send again later

The station id of the hard block is 0x52. It is the default of the RTL's
``STATION`` parameter, which ``rrb`` does not override, so it is fixed in the
netlist and the layout. The station takes request words with this station
field and removes them from the ring, the data word of a write included, which
leaves their slots idle. A response carries the station field and the address
of its request and is placed in the first idle slot that follows, and a read
response in the first two consecutive idle slots. Beyond the slots of the
requests that it removes, the station makes no idle slots, so keeping enough of
them on the ring is the ring master's duty. A read request frees one slot and
its response needs two in a row. A response waits in the station until its
slots come, and meanwhile every other request gets a retry.

The station holds one request at a time, from the moment it is taken until its
response leaves. A request that arrives while another is held gets a retry
response in its own slot, and one that arrives while the core is in reset gets
an error response in its own slot. Either is removed, a write with its data
word, and has no effect, so the master sends it again, header and data. A
write answered with an error for any other reason (unknown address, read-only
address, initialization, March C-) has no effect either. Words of other kinds,
and requests for other stations, are forwarded unchanged.

The station takes ``ring_rst_n`` at the first rising edge of ``ring_clk``
after it falls, so a word in its output register still leaves at that edge.
From then until it leaves reset it drops every word that arrives and keeps
``ring_out_valid`` low. After ``ring_rst_n`` rises, with test mode clear, the
station leaves reset after the second rising edge of ``ring_clk``, and a
request header present at the third edge is the first that it takes. This
count comes from reading the RTL of commit 87d1a52. A two-word message must
not straddle a ring reset of the station, which decodes the first word after
the reset as a header.

A request crosses into ``clk`` and its response back into ``ring_clk`` through
two-flop synchronizers. The table counts the ``ring_clk`` edges from the one
that takes the header to the one that registers the response header, on an
idle ring with ``clk`` at 1.2 GHz and ``ring_clk`` at 250 MHz. The counts come
from reading the RTL of commit 87d1a52, and no recorded run measured them. A
read raises the request at edge 2 and a write, which first takes its data
word, at edge 3. The core side then takes six edges of ``clk``: two to
synchronize the request, then decode, dispatch, the response and the
acknowledge. The first of them comes up to one ``clk`` period after the
request rises, so the acknowledge rises 4.2 to 5.0 ns after it, between the
first and the second ``ring_clk`` edge that follow. Two more ``ring_clk``
edges synchronize it, the next one moves the station to send, and the one
after registers the response header on an idle ring.

.. list-table:: Access time, idle ring, from reading the RTL
   :header-rows: 1

   * - Access
     - Response
     - ``ring_clk`` edges
   * - Register read, or a read with an unknown address or during the
       initialization
     - read response or error response
     - 7
   * - Register write, or a write with an unknown or read-only address or
       during the initialization
     - write acknowledge or error response
     - 8
   * - Limits or bucket access
     - read response or write acknowledge
     - 7 or 8 and the ``clk`` cycles of the lane, the group engine or the
       memory port, which were not counted
   * - Any request while the core is in reset or another request is held
     - error or retry response, in the request's own slot
     - 1

A limits access waits in the station while a rebalance is in progress, which
takes at most 1,024 * ceil(8 / ``LANES``) cycles of ``clk`` (Landing-RRB
specification, Schedule), 3,843 at two lanes in the bench of run r13. A bucket
read on a memory that dequeues keep busy waits for a stolen cycle, which comes
after 16 cycles of waiting but at most once in 128 cycles and serves the oldest
waiting operation (Landing-RRB specification, Slot budget). Access times under dequeue load were not measured.

Registers
---------

Addresses are word addresses. Unused bits read as zero. Reads and writes of
unknown addresses, and writes to read-only ones, get an error response. A
write uses bits 20:0 of its data word.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00000
     - ID
     - R
     - 0x52524231
     - block identifier
   * - 0x00001
     - CONTROL
     - RW
     - 0x3
     - bit 0 rebalance enable, bit 1 sweep enable. A sweep has no bound of
       its own, and the background refresh updates every entry, ok bits
       included, within one refresh round (32,768 cycles, Landing-RRB
       specification, Slot budget).
   * - 0x00002
     - STATUS
     - R
     -
     - bit 0 initialization done, bit 1 rebalance in progress, bits 11:8
       the number of lanes. Every access gets an error response while bit 0
       is clear, so a read that succeeds shows it set (Landing-RRB
       integration notes, Reset and initialization).
   * - 0x00003
     - TREE_ERRORS
     - RW
     - 0
     - bits 15:0, count of dequeues with mismatched tree fields, saturating
       and cleared by a write
   * - 0x00004
     - MAX_FRAME
     - RW
     - 2048
     - bits 14:0, bytes a bucket must hold to become ok again, never more
       than a DEPTH
   * - 0x00005
     - EWMA_SHIFT
     - RW
     - 2
     - bits 2:0. Each estimator step takes the value that the register held
       in the cycle before the step, so a write during a rebalance applies to
       the nodes whose step comes later.
   * - 0x00006
     - REBALANCE_COUNT
     - R
     - 0
     - bits 15:0, rebalances completed, wrapping, and 0 after a core reset
       and after March C-
   * - 0x00007
     - REBALANCE_CYCLES
     - R
     - 0
     - bits 15:0, cycles from start to last hand-off of the last rebalance,
       and 0 after a core reset and after March C-
   * - 0x00010 to 0x00015
     - DEPTH
     - RW
     - 32768
     - bits 20:0, bucket depth in bytes: tenant minimum, tenant maximum, group
       minimum, group maximum, class minimum, class maximum. A depth below
       MAX_FRAME is not allowed at any level, and a write is not checked
       against it.
   * - 0x10000 + 4t + f
     - TENANT_LIMITS
     - see content
     - 0
     - f = 0 configured minimum (RW), 1 configured maximum (RW) and 2 EWMA
       (R) in bits 14:0, rates in estimator units, and 3 last captured count
       (R) in bits 16:0
   * - 0x11000 + 4g + f
     - GROUP_LIMITS
     - see content
     - 0
     - f = 0, 1, 2 as for tenants, and f = 3 is unknown
   * - 0x11200 + 4n + f
     - CLASS_LIMITS
     - see content
     - 0
     - f = 0, 1, 2 as for tenants, and f = 3 is unknown
   * - 0x20000 + 8t + f
     - TENANT_BUCKET
     - R
     -
     - f = 0 minimum tokens and 1 maximum tokens, each 26 bits
       sign-extended to 32, then 2 minimum rate, 3 maximum rate, 4 timestamp,
       5 byte count and 6 ``{max_ok, min_ok}``, zero-extended, and f = 7 is
       unknown
   * - 0x22000 + 8g + f
     - GROUP_BUCKET
     - R
     -
     - as for tenants, byte count zero. A group woken by the group wake-up
       reads with the ok bits held in memory until its next writing
       operation.
   * - 0x22400 + 8n + f
     - CLASS_BUCKET
     - R
     -
     - as for tenants, timestamp and byte count zero

The writable registers from CONTROL to DEPTH return to their reset values at a
core reset only. The limits are held in the macros and, for class nodes, in
flops, and the initialization after a core reset or a March C- run sets them
to zero.

A write of a configured minimum or maximum also posts a rewrite of that node's
fill rates to ``cfg_min << 5`` and ``cfg_max << 5`` (cause 3). The write is
answered once the limits word is written, and the new rates reach the bucket
within one background refresh round, which is 32,768 cycles at most. A bucket
read shows the word as the pipeline sees it at the read, with forwarding,
without a refill.

TAP
---

The TAP follows the IEEE 1149.1 controller. It has no boundary-scan register,
so EXTEST and SAMPLE/PRELOAD are not implemented. The instruction register is
4 bits long, captures ``0001`` in Capture-IR and holds IDCODE after a TAP reset
or in Test-Logic-Reset. Instructions and data are shifted least significant
bit first, ``tdi`` entering at the top of the register and ``tdo`` giving bit
0.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Capture-DR loads
     - Update-DR does
   * - 0x1
     - IDCODE
     - 32 bits
     - 0x0052B0A1
     - nothing
   * - 0x2
     - SCAN_MODE
     - 1 bit
     - test mode
     - sets test mode to the shifted bit
   * - 0x3
     - MBIST_CTRL
     - 1 bit
     - start
     - sets start to the shifted bit
   * - 0x4
     - MBIST_STATUS
     - 29 bits
     - done and the fail flags
     - nothing
   * - 0x0, 0x5 to 0xF
     - BYPASS
     - 1 bit
     - 0
     - nothing

The IDCODE holds version 0 in bits 31:28, part number 0x052B in bits 27:12,
manufacturer identity 0x050 in bits 11:1 and a 1 in bit 0.

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - Bits
     - Content
   * - 0
     - done, synchronized to ``tck``
   * - m + 1 (m = 0 to 27)
     - fail flag of macro m, read as 0 while done is 0

.. list-table:: Fail flag order
   :header-rows: 1

   * - Macro m
     - MBIST_STATUS bit
     - Instance
     - Master
   * - 2b (b = 0 to 7)
     - 2b + 1
     - ``g_bank[b].u_bucket_lo``
     - fakeregfile_128x64
   * - 2b + 1 (b = 0 to 7)
     - 2b + 2
     - ``g_bank[b].u_bucket_hi``
     - fakeregfile_128x64
   * - 16
     - 17
     - ``u_group_lo``
     - fakeregfile_128x64
   * - 17
     - 18
     - ``u_group_hi``
     - fakeregfile_128x64
   * - 18 + b (b = 0 to 7)
     - 19 + b
     - ``g_bank[b].u_estimator``
     - fakeram7_128x64
   * - 26
     - 27
     - ``u_group_limits``
     - fakeram7_128x64
   * - 27
     - 28
     - ``u_scratch``
     - fakeram7_128x64

Test mode and start clear at a TAP reset and in Test-Logic-Reset. Test mode is
used only for scan (Landing-RRB integration notes, Scan test). March C- runs
with test mode clear, ``scan_en`` low, ``rst_n`` high and ``clk`` at its
functional rate:

#. Load MBIST_CTRL into the instruction register and shift a 1 through
   Update-DR. The rise of start crosses into ``clk`` through a two-flop
   synchronizer and starts March C- on all 28 macros at once. The core then
   stops as in a reset.
#. Load MBIST_STATUS and read it until bit 0 is set. The march takes 1,280
   cycles of ``clk`` on the 128 words, and done follows three cycles later and
   reaches the TAP through a two-flop synchronizer on ``tck``, about 1.1 us at
   1.2 GHz.
#. Read bits 28:1 of the same capture. A 1 marks a macro that returned a wrong
   bit. Done and the flags hold while start stays set.
#. Load MBIST_CTRL and shift a 0. The fall of start clears done and the flags
   and starts the core initialization again, since the macros hold the
   march's last pattern.

A core reset during the run stops it. Done then stays clear until start is
cleared and set again, and the core initializes as after any core reset.

The march length is counted from the RTL. The final netlist of run r13 passed
March C- through the TAP with all 28 flags clear, and a stuck bit set only its
own macro's flag (``make mbist-sim``). The time to done was not recorded.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two dequeues of one tenant at any distance
     - each is debited once, in order, and the second sees the first's
       tokens, rates and byte count
   * - Dequeue and rate rewrite of one entry
     - ordered by the cycle they enter D1. The later one sees the earlier
       one's tokens and rates, and the rewrite refills at the old rates up to
       its own cycle
   * - Dequeue and capture, sweep or refresh of one entry
     - ordered by the cycle they enter D1, as above
   * - Dequeue and bucket read from the ring on one entry
     - the read reports the word after every operation that entered D1 before
       it
   * - Backlog event and dequeue of one tenant in one cycle
     - independent, and both take effect
   * - Two backlog events of one tenant
     - the later one wins
   * - Ring limits access during a rebalance
     - waits in the station until the rebalance ends
   * - Second ring request while one is held
     - retry response, and the second is not carried out
   * - Ring access while the core is in reset, initializing or running March C-
     - error response
