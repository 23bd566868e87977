Landing-RRB interface
=====================

This is what the scheduler, the queue manager, the configuration ring and the
tester see of ``rrb``. Number formats and the bucket rules are those of the
specification (Landing-RRB specification, Number formats and Buckets).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - 1
     - in
     - 
     - southwest corner
     - core clock, 1.2 GHz
   * - ``rst_n``
     - 1
     - in
     - async
     - southwest corner
     - core reset, active low
   * - ``deq_valid``
     - 1
     - in
     - clk
     - north
     - a dequeue event is offered
   * - ``deq_ready``
     - 1
     - out
     - clk
     - north
     - the event is taken at this edge when ``deq_valid`` is high
   * - ``deq_tenant``
     - 10
     - in
     - clk
     - north
     - tenant
   * - ``deq_group``
     - 7
     - in
     - clk
     - north
     - group, expected ``deq_tenant[9:3]``
   * - ``deq_class``
     - 3
     - in
     - clk
     - north
     - class, expected ``deq_tenant[8:6]``
   * - ``deq_port``
     - 1
     - in
     - clk
     - north
     - port, expected ``deq_tenant[9]``
   * - ``deq_length``
     - 15
     - in
     - clk
     - north
     - packet length in bytes
   * - ``bklg_valid``
     - 1
     - in
     - clk
     - north
     - a backlog event, always taken
   * - ``bklg_tenant``
     - 10
     - in
     - clk
     - north
     - tenant
   * - ``bklg_state``
     - 2
     - in
     - clk
     - north
     - bit 0 backlogged, bit 1 paused by flow control
   * - ``elig_valid``
     - 1
     - out
     - clk
     - north
     - an eligibility word is offered
   * - ``elig_ready``
     - 1
     - in
     - clk
     - north
     - the word is taken at this edge
   * - ``elig_data``
     - 16
     - out
     - clk
     - north
     - ``{level[1:0], node[9:0], min_ok, max_ok, cause[1:0]}``
   * - ``ring_clk``
     - 1
     - in
     - 
     - east
     - ring clock, 250 MHz
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - east
     - ring reset, active low
   * - ``ring_in_valid``
     - 1
     - in
     - ring_clk
     - east
     - a ring word arrives
   * - ``ring_in_data``
     - 32
     - in
     - ring_clk
     - east
     - ring word
   * - ``ring_out_valid``
     - 1
     - out
     - ring_clk
     - east
     - a ring word leaves
   * - ``ring_out_data``
     - 32
     - out
     - ring_clk
     - east
     - ring word
   * - ``tck``
     - 1
     - in
     - 
     - south
     - test clock, 50 MHz
   * - ``trst_n``
     - 1
     - in
     - async
     - south
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - 1
     - in
     - tck
     - south
     - sampled at the rising edge of ``tck``
   * - ``tdo``, ``tdo_en``
     - 1
     - out
     - tck
     - south
     - change at the falling edge of ``tck``; ``tdo_en`` is high in Shift-IR
       and Shift-DR
   * - ``scan_en``
     - 1
     - in
     - clk, ring_clk
     - south
     - scan shift enable
   * - ``scan_in``
     - 32
     - in
     - clk, ring_clk
     - south
     - chain inputs
   * - ``scan_out``
     - 32
     - out
     - clk, ring_clk
     - south
     - chain outputs; low in the RTL, driven by the chains after stitching

Dequeue
-------

A dequeue is taken at a rising edge of ``clk`` at which ``deq_valid`` and
``deq_ready`` are both high. ``deq_ready`` is low during a core reset and the
initialization after it, and for single cycles in which a maintenance
operation steals the memories (at most one cycle in any 128). It never depends
on ``elig_ready``. An event may be offered and withdrawn while ``deq_ready`` is
low. Tree fields that disagree with the tenant do not stop the event.

Backlog
-------

A backlog event at an edge with ``bklg_valid`` high sets the tenant's state to
``bklg_state``. Events during a core reset or the initialization are dropped,
so the queue manager must resend the state of every backlogged tenant once
``deq_ready`` first rises after a reset. A backlog event and a dequeue of the
same tenant at one edge are independent of each other.

Eligibility
-----------

One word leaves at each edge with ``elig_valid`` and ``elig_ready`` high. The
``node`` field is the tenant (level 0), the group (level 1, bits 6:0) or the
class node (level 2, bits 3:0), with the unused bits zero. ``min_ok`` and
``max_ok`` give the node's state after the change. The last word sent for a
node always gives its current state, once the queue has drained. A node whose
state changes and changes back before its word leaves sends nothing.
``elig_valid`` and ``elig_data`` come from flops, and ``elig_data`` holds while
its word waits.

Words pass through an output stage of three words and leave it in the order
they entered. Falling words (a bit that was 1 in the last word sent is 0) enter
the stage before rising ones, and the order among words of one kind is free.
A dequeue accepted at edge 0 whose words meet an empty queue and a ready
output gives all of them by edge 8. While ``elig_ready`` is low, up to two
words can enter the stage in the first cycle of the stall and no more until it
has drained to one word. A rising word already in the stage can therefore leave
ahead of a falling word that arrived later.

After a core reset the initialization sends one word for every node, 1,168 in
all, with both bits set and cause 3.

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
     - unknown or read-only address, or the core is in reset
   * - 13
     - retry response
     - 1
     - the station holds another request; send again later

The station takes request words whose station field equals its ``STATION``
parameter (default 8'h52) and removes them from the ring, which leaves their
slots idle. A response carries the station field and the address of its
request and is placed in the first idle slots that follow, a two-word response
in two consecutive idle slots. The station holds one request at a time, from
the moment it is taken until its response leaves. A request that arrives while
another is held gets a retry response and is not carried out. Words of other
kinds, and requests for other stations, are forwarded unchanged.

Registers
---------

Addresses are word addresses. Unused bits read as zero, and writes to
read-only registers or unknown addresses get an error response.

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
     - bit 0 rebalance enable, bit 1 sweep enable
   * - 0x00002
     - STATUS
     - R
     - 
     - bit 0 initialization done, bit 1 rebalance in progress, bits 11:8
       the number of lanes
   * - 0x00003
     - TREE_ERRORS
     - RW
     - 0
     - bits 15:0 count of dequeues with mismatched tree fields, saturating; a
       write clears it
   * - 0x00004
     - MAX_FRAME
     - RW
     - 2048
     - bits 14:0, bytes a bucket must hold to become ok again
   * - 0x00005
     - EWMA_SHIFT
     - RW
     - 2
     - bits 2:0
   * - 0x00006
     - REBALANCE_COUNT
     - R
     - 0
     - bits 15:0, rebalances completed, wrapping
   * - 0x00007
     - REBALANCE_CYCLES
     - R
     - 0
     - bits 15:0, cycles from start to last hand-off of the last rebalance
   * - 0x00010 to 0x00015
     - DEPTH
     - RW
     - 32768
     - bits 20:0, bucket depth in bytes: tenant minimum, tenant maximum, group
       minimum, group maximum, class minimum, class maximum
   * - 0x10000 + 4t + f
     - TENANT_LIMITS
     - see below
     - 0
     - f = 0 configured minimum (RW), 1 configured maximum (RW), 2 EWMA (R),
       3 last captured count (R); rates in estimator units
   * - 0x11000 + 4g + f
     - GROUP_LIMITS
     - see below
     - 0
     - f = 0, 1, 2 as for tenants
   * - 0x11200 + 4n + f
     - CLASS_LIMITS
     - see below
     - 0
     - f = 0, 1, 2 as for tenants
   * - 0x20000 + 8t + f
     - TENANT_BUCKET
     - R
     - 
     - f = 0 minimum tokens, 1 maximum tokens (sign-extended), 2 minimum rate,
       3 maximum rate, 4 timestamp, 5 byte count, 6 ``{max_ok, min_ok}``
   * - 0x22000 + 8g + f
     - GROUP_BUCKET
     - R
     - 
     - as for tenants, byte count zero
   * - 0x22400 + 8n + f
     - CLASS_BUCKET
     - R
     - 
     - as for tenants, timestamp and byte count zero

A limits access waits in the station while a rebalance is in progress. A write
of a configured minimum or maximum also posts a rewrite of that node's fill
rates to ``cfg_min << 5`` and ``cfg_max << 5`` (cause 3). The write is
answered once the limits word is written, and the new rates reach the bucket
within one background refresh round, which is 32,768 cycles at most. A bucket read shows
the word as the pipeline sees it at the read, with forwarding, without a
refill.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
``0001``.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x1
     - IDCODE (after reset)
     - 32 bits, 0x0052B0A1 (version 0, part 0x052B, bit 0 set)
   * - 0x2
     - SCAN_MODE
     - 1 bit, test mode, updated at Update-DR
   * - 0x3
     - MBIST_CTRL
     - 1 bit, start; a rising start begins March C- on all 28 macros
   * - 0x4
     - MBIST_STATUS
     - 29 bits, read only: bit 0 done, bits 28:1 fail flags of the macros
   * - 0xF
     - BYPASS
     - 1 bit
   * - other
     - BYPASS
     - 1 bit

.. list-table:: Fail flag order
   :header-rows: 1

   * - Bits of the fail field
     - Macros
   * - 2b, 2b + 1 (b = 0 to 7)
     - ``g_bank[b].u_bucket_lo``, ``g_bank[b].u_bucket_hi``
   * - 16, 17
     - ``u_group_lo``, ``u_group_hi``
   * - 18 + b (b = 0 to 7)
     - ``g_bank[b].u_estimator``
   * - 26
     - ``u_group_limits``
   * - 27
     - ``u_scratch``

Done stays set, and the fail flags hold, until start is cleared. Clearing start
after a run starts the core initialization.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two dequeues of one tenant at any distance
     - each is debited once, in order; the second sees the first's tokens,
       rates and byte count
   * - Dequeue and rate rewrite of one entry
     - ordered by the cycle they enter D1; the later one sees the earlier one's
       tokens and rates, and the rewrite refills at the old rates up to its
       own cycle
   * - Dequeue and capture, sweep or refresh of one entry
     - ordered by the cycle they enter D1, as above
   * - Dequeue and bucket read from the ring on one entry
     - the read reports the word after every operation that entered D1 before
       it
   * - Backlog event and dequeue of one tenant in one cycle
     - independent; both take effect
   * - Two backlog events of one tenant
     - the later one wins
   * - Ring limits access during a rebalance
     - waits in the station until the rebalance ends
   * - Second ring request while one is held
     - retry response; the second is not carried out
   * - Ring access while the core is in reset or initializing
     - error response
   * - Core reset alone
     - all core state and memories initialized; ring and TAP keep running
   * - Ring reset alone
     - station cleared; core keeps running on its configuration
   * - TAP reset alone
     - TAP to Test-Logic-Reset; test mode and MBIST start cleared
