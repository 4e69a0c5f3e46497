Eresma-BTB interface
====================

Eresma-BTB is seen from four sides: the line fill from the L2 fill path, the
demand lookup from the fetch unit, AXI4-Lite for configuration and counters,
and the clock, reset and test pins. This page gives every port of the top level
(``eresma_btb``) and of the bank partition (``eresma_bank``), the register maps,
the entry format, and the outcome wherever two requests meet on one address or
resource. Both revisions, ``base`` and ``final``, have exactly the same ports.

All times are in cycles of ``clk`` (1111 ps) unless stated. Cycle 0 is the
cycle in which a request is presented on the ports; it is sampled at the rising
edge that ends cycle 0. For a reset, cycle F is the cycle at whose closing edge
the reset pin is first sampled low, so the output of its two-flop synchronizer
is low from cycle F + 2. The synchronized release is the first cycle in which
that output is high again.

Addresses and entries
---------------------

Instructions are 4 bytes, so a branch PC has 46 useful bits. Entries are
placed by 16-byte fetch block, the unit that the fetch unit looks up.

.. list-table::
   :header-rows: 1

   * - item
     - bits
   * - block address
     - PC[47:4]
   * - slot within the block
     - PC[3:2]
   * - bank
     - PC[5:4] XOR PC[7:6]
   * - set within the bank (512 sets)
     - PC[14:6]
   * - half of the bank
     - set[0] XOR set[2] (that is, PC[6] XOR PC[8])
   * - row within the half (256 rows)
     - set[8:1]
   * - folded tag, 12 bits
     - PC[26:15] XOR PC[38:27] XOR {3'b000, PC[47:39]}
   * - tag field bits 13:0
     - {PC[3:2], folded tag}

The four blocks of one 64-byte line go to four different banks, and a stream
of 16-byte blocks visits each bank once in four blocks and each half once in
eight. The mapping from PC[14:4] to {bank, half, row} is one to one.

A tag field is 16 bits: bit 15 valid, bit 14 reserved (the base revision always
writes 0; the final revision uses it as the demand-hit bit, called protect
below), bits 13:0 as above. A target field is 32 bits: bits 31:2 are
target[31:2] and bits 1:0 the branch type.

.. list-table::
   :header-rows: 1

   * - type
     - branches
   * - 0
     - B
   * - 1
     - BL
   * - 2
     - B.cond
   * - 3
     - CBZ, CBNZ, TBZ, TBNZ

A row of a tag macro holds ways 0 to 3 in bits [16w+15:16w]; a row of a target
macro holds way w in bits [32w+31:32w]. Target bits 47:32 are never stored: a
kept target lies in its branch's 4 GB region (target[47:32] equals
PC[47:32]), so a lookup result takes them from the lookup address.

Top level ports (``eresma_btb``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_aresetn``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low
   * - ``clk_axi_phase``
     - out
     - 1
     - ``clk``
     - high in the ``clk`` cycle that ends on a ``clk_axi`` rising edge
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - a line is offered
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - the line is taken when both are high; registered, never depends on ``fill_valid``
   * - ``fill_addr``
     - in
     - 48
     - ``clk``
     - virtual line address; bits 5:0 are ignored
   * - ``fill_data``
     - in
     - 512
     - ``clk``
     - the line; bits [32i+31:32i] are the instruction at ``fill_addr`` + 4i
   * - ``lookup_valid``
     - in
     - 1
     - ``clk``
     - a demand lookup is presented; always taken
   * - ``lookup_addr``
     - in
     - 48
     - ``clk``
     - fetch address; bits 1:0 are ignored
   * - ``lookup_resp_valid``
     - out
     - 1
     - ``clk``
     - the answer to the lookup presented five cycles earlier
   * - ``lookup_hit``
     - out
     - 1
     - ``clk``
     - a branch was found
   * - ``lookup_type``
     - out
     - 2
     - ``clk``
     - its type; 0 on a miss
   * - ``lookup_target``
     - out
     - 48
     - ``clk``
     - its target; 0 on a miss
   * - ``axi_*``
     - 
     - 
     - ``clk_axi``
     - AXI4-Lite slave, 12-bit address, 32-bit data, no AxPROT (table below)
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 4
     - ``clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - ``clk``
     - chain outputs, read only while ``scan_en`` is high

The AXI4-Lite ports of the top are ``axi_awvalid``, ``axi_awready``,
``axi_awaddr[11:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``,
``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``,
``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``,
``axi_rready``, ``axi_rdata[31:0]`` and ``axi_rresp[1:0]``.

Line fill
---------

A line is transferred in each cycle in which ``fill_valid`` and ``fill_ready``
are both high. ``fill_ready`` is a registered credit signal: it is high only
while the staging ring can take every line already in flight plus one more.
For a reset of ``rst_n`` it is low from cycle F + 3 until at least the second
cycle after the synchronized release. A line can still be taken up to cycle
F + 2, and the reset clears it with the rest of the core domain.

For each accepted line:

1. The recent-line filter compares ``fill_addr[47:6]`` with its 16 entries and
   with the lines still ahead of it in the pipeline. On a match the line is
   dropped and counted (``LINES_FILTERED``); it is still accepted. Otherwise
   the address replaces the next entry in round-robin order.
2. Each of the sixteen slots is predecoded. A slot is a candidate if it is one
   of the direct branches below; its target is ``PC[31:0]`` plus the
   sign-extended offset, computed in 34 bits. A candidate whose sum has a
   nonzero bit 33 or 32 leaves the branch's 4 GB region and is dropped and
   counted (``CANDIDATES_OUT_OF_REGION``).
3. The first six remaining candidates in slot order are kept; the rest are
   dropped and counted (``CANDIDATES_OVER_SIX``). A line with no candidate is
   not staged.
4. The line is written into the 128-line staging ring, then dispatched, one
   candidate per bank per cycle at most, to the bank given by the candidate's
   PC. Within a bank, candidates are sent in line order and slot order.

.. list-table:: Direct branches, instruction bits
   :header-rows: 1

   * - branch
     - match
     - offset
   * - B
     - [31:26] = 000101
     - SignExtend(imm26 [25:0] : 00)
   * - BL
     - [31:26] = 100101
     - SignExtend(imm26 : 00)
   * - B.cond
     - [31:24] = 01010100, [4] = 0
     - SignExtend(imm19 [23:5] : 00)
   * - CBZ, CBNZ
     - [30:25] = 011010
     - SignExtend(imm19 [23:5] : 00)
   * - TBZ, TBNZ
     - [30:25] = 011011
     - SignExtend(imm14 [18:5] : 00)

When the recent-line filter is disabled (``CONTROL.filter_enable`` = 0) it
still compares and records lines as it does when enabled, but it drops none,
so every line goes on to predecode. When the fill path is disabled
(``CONTROL.fill_enable`` = 0) accepted lines are dropped before the filter and
not counted as filtered.

Demand lookup
-------------

A lookup presented in cycle 0 (``lookup_valid`` high) is answered in cycle 5
with ``lookup_resp_valid`` high. The latency is exactly 5 in every case: hit,
miss, repeated address, during the tag sweep, and in both revisions. Lookups
may be presented in every cycle and are never stalled.

The answer is the entry of block ``lookup_addr[47:4]`` with the smallest slot
at or after ``lookup_addr[3:2]`` among the valid ways of the set whose tag
field bits 13:12 are that slot and bits 11:0 equal the folded tag. On a hit,
``lookup_type`` is the entry's type and ``lookup_target`` is
{``lookup_addr[47:32]``, target[31:2], 2'b00}. On a miss ``lookup_hit``,
``lookup_type`` and ``lookup_target`` are zero. Because tags are folded, two
blocks whose addresses agree in PC[14:4] and in the folded tag share entries;
this is the ordinary aliasing of a partial tag.

A lookup presented while ``rst_n`` is asserted, or in the cycles before its
synchronized release reaches the lookup port register, is not taken and gets
no answer. A reset of ``rst_n`` clears the lookup pipeline at the edge that
closes cycle F + 3, so a lookup presented in cycle F - 2 or earlier is
answered as usual, and one presented in cycle F - 1, whose answer falls due
in F + 4, gets no answer. After a reset of the minimum length (``rst_n``
sampled high from cycle F + 4), the first lookup taken is the one presented
in cycle F + 7. A lookup taken during the tag sweep that follows every release of
``rst_n`` is answered as a miss. The sweep lasts 256 cycles and ends at most
262 cycles after ``rst_n`` rises.

In the final revision a lookup that would queue a new mark while the bank's
mark queue has no room is answered as a miss and counted
(``MARK_FULL_MISSES``). A hit on an entry whose mark is already queued or in
flight needs no new mark and is answered as a hit. Every hit reported on the
ports is therefore protected: the entry is never evicted afterwards.

AXI4-Lite
---------

The slave runs on ``clk_axi``, a 450 MHz clock made inside from ``clk``. Its
rising edges are every second rising edge of ``clk``; ``clk_axi_phase`` is high
in the ``clk`` cycle that ends on one. A master launches and samples the
``axi_*`` ports on those edges alone. Responses are always OKAY (0).

Reads and writes are independent. A write is taken once both its address and
its data have arrived, in either order or together; one write and one read are
in progress at a time. Addresses 0x000 to 0x0FF are the top's registers, and
0x100 * (n + 1) to 0x100 * (n + 1) + 0xFF are bank n's. Addresses from 0x500
up, and unmapped offsets, read as zero and ignore writes. Address bits 1:0 are
ignored by every read and by writes to the top's registers, but a write to a
bank register takes effect only at its word address, with bits 1:0 zero.
Write-only registers read as zero. A write changes a register or clears counters only when
``axi_wstrb[0]`` is high, and the other strobe bits are ignored. A read and a
write to one register in progress together may complete in either order: the
read returns the old or the new value.

.. list-table:: Top registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x45425442
     - identifies the block
   * - 0x004
     - ``REVISION``
     - RO
     - 
     - bit 0: 0 base, 1 final; bits 15:8: ``QUEUE_DEPTH``
   * - 0x008
     - ``CONTROL``
     - RW
     - 0x3
     - bit 0 ``fill_enable``, bit 1 ``filter_enable``
   * - 0x00C
     - ``COUNTER_CLEAR``
     - WO
     - 
     - writing bit 0 = 1 clears the top's counters
   * - 0x010
     - ``LINES_ACCEPTED``
     - RO
     - 0
     - lines taken on the fill port
   * - 0x014
     - ``LINES_FILTERED``
     - RO
     - 0
     - lines dropped by the recent-line filter
   * - 0x018
     - ``CANDIDATES_FOUND``
     - RO
     - 0
     - direct branches decoded in lines that passed the filter
   * - 0x01C
     - ``CANDIDATES_OUT_OF_REGION``
     - RO
     - 0
     - candidates dropped by the 4 GB rule
   * - 0x020
     - ``CANDIDATES_OVER_SIX``
     - RO
     - 0
     - candidates dropped by the compactor
   * - 0x024
     - ``LINES_STAGED``
     - RO
     - 0
     - lines written into the staging ring
   * - 0x028
     - ``CANDIDATES_DISPATCHED``
     - RO
     - 0
     - candidates sent to the banks

.. list-table:: Bank registers (offset within the bank's 256 bytes)
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``BANK_CONTROL``
     - RW
     - 0x1
     - bit 0 ``bank_enable``: when 0, candidates are taken from the queue and discarded, lookups are still answered and marks are still written. During the tag sweep the queue holds its candidates and neither issues nor discards them.
   * - 0x04
     - ``BANK_COUNTER_CLEAR``
     - WO
     - 
     - writing bit 0 = 1 clears the bank's counters
   * - 0x08
     - ``BANK_STATUS``
     - RO
     - 
     - bit 0: tag sweep in progress; bits 12:8: queue occupancy
   * - 0x10
     - ``INSERTIONS``
     - RO
     - 0
     - candidates written into the arrays
   * - 0x14
     - ``DUPLICATES``
     - RO
     - 0
     - candidates dropped because a valid way holds their tag
   * - 0x18
     - ``AGE_DROPS``
     - RO
     - 0
     - candidates dropped after waiting too long
   * - 0x1C
     - ``LOOKUPS``
     - RO
     - 0
     - lookups answered by this bank
   * - 0x20
     - ``HITS``
     - RO
     - 0
     - lookups answered with a hit
   * - 0x24
     - ``VICTIM_REJECTS``
     - RO
     - 0
     - final: candidates that matched the victim filter
   * - 0x28
     - ``PROTECTED_DROPS``
     - RO
     - 0
     - final: candidates dropped because all four ways were protected
   * - 0x2C
     - ``MARKS_WRITTEN``
     - RO
     - 0
     - final: protect bits written
   * - 0x30
     - ``MARK_FULL_MISSES``
     - RO
     - 0
     - final: hits answered as misses because the mark queue was full
   * - 0x34
     - ``WRITE_RETRIES``
     - RO
     - 0
     - final: insertion writes cancelled at W and checked again

Bits that these tables do not name read as zero and ignore writes. Counters
are 32 bits and wrap. They count in the ``clk`` domain and are reset by
``rst_n``; configuration registers are in the ``clk_axi`` domain and reset by
``axi_aresetn``. In the base revision the final-only counters read zero.

Resets
------

Both resets are asynchronous inputs, active low, each taken through a two-flop
synchronizer on ``clk``. Inside the design both act synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 4 ``clk`` cycles
     - fill path, filter, ring, dispatcher and credits, bank queues, pipelines,
       pseudo-LRU state, tag arrays (by the sweep), counters
     - configuration registers, AXI transfers in progress, the ``clk_axi`` phase
   * - ``axi_aresetn``
     - 4 ``clk`` cycles
     - AXI slaves of the top and banks, configuration registers; realigns the
       ``clk_axi`` phase at the release
     - everything in the core domain: fill, lookups, arrays, counters

The ``clk_axi`` clock keeps running while ``axi_aresetn`` is low, so the AXI
registers are reset by it. At the synchronized release the phase restarts, and
the AXI domain is held in reset for four more ``clk_axi`` cycles. The AXI ports
take no transfer (``axi_awready``, ``axi_wready`` and ``axi_arready`` low, and
``axi_bvalid`` and ``axi_rvalid`` low) from the cycle after the first
``clk_axi`` edge that ends cycle F + 2 of ``axi_aresetn`` or a later one,
which is cycle F + 3 or F + 4 by the phase. They take none until the first
``clk_axi`` edge after that hold ends, which is at most 16 ``clk`` cycles after
``axi_aresetn`` rises. A master reads ``clk_axi_phase`` again after every
``axi_aresetn``.

A reset of ``rst_n`` alone leaves the ``clk_axi`` edges where they were and
does not disturb an AXI transfer in progress; a counter read during it returns
zero or the value being cleared. A reset of ``axi_aresetn`` alone does not
disturb line fill or lookups; the configuration returns to its reset values.

Bank partition ports (``eresma_bank``)
--------------------------------------

The top drives the bank's inputs from registers and registers the bank's
outputs, except the lookup address and valid (see below). Every bank input is
registered at the bank's edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset from the top's synchronizer, already synchronous to ``clk``
   * - ``axi_aresetn``
     - in
     - 1
     - AXI-domain reset from the top, already synchronous to ``clk`` and held as above
   * - ``clk_axi_phase``
     - in
     - 1
     - phase of ``clk_axi``, sent early so that the bank's own clock gate runs in phase with the top's
   * - ``fill_valid``
     - in
     - 1
     - a candidate is sent; at most one per cycle, only while the top holds a credit
   * - ``fill_set``
     - in
     - 9
     - set, PC[14:6]
   * - ``fill_tag``
     - in
     - 14
     - tag field bits 13:0
   * - ``fill_target``
     - in
     - 30
     - target[31:2]
   * - ``fill_type``
     - in
     - 2
     - branch type
   * - ``fill_credit``
     - out
     - 1
     - one queue entry was freed; registered
   * - ``lookup_valid``
     - in
     - 1
     - a lookup for this bank
   * - ``lookup_addr``
     - in
     - 48
     - the lookup address, shared by the four banks
   * - ``lookup_hit``
     - out
     - 1
     - result, three cycles after the lookup reached the bank's inputs
   * - ``lookup_type``
     - out
     - 2
     - result type; 0 unless this bank answers a hit
   * - ``lookup_target``
     - out
     - 48
     - result target; 0 unless this bank answers a hit
   * - ``axi_*``
     - 
     - 
     - AXI4-Lite slave on the bank's own ``clk_axi``, 8-bit address
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 
     - 
     - scan, as at the top

The bank's AXI4-Lite ports are those of the top with ``axi_awaddr[7:0]`` and
``axi_araddr[7:0]``. The top shares the address and write-data wires among the
four banks; the handshakes and responses are per bank.

The top holds one credit counter of ``QUEUE_DEPTH`` for each bank, takes one
for each candidate sent, and gets one back for each ``fill_credit``.

Lookup latency count
--------------------

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - request on ``lookup_valid`` and ``lookup_addr``
   * - 1
     - top port register; drives the bank select and the shared address to the banks
   * - 2
     - bank input register (tag fold, half select); addresses the half's macros
   * - 3
     - macro read data; tag compare and way select into the bank result register
   * - 4
     - bank result register drives the top
   * - 5
     - top response register drives ``lookup_resp_valid``, ``lookup_hit``,
       ``lookup_type``, ``lookup_target``

Requests that meet
------------------

Lookup against an insertion in flight
   A lookup sees the rows of its half as they stand when it reads them in
   cycle 2. A row write in the same cycle or later is not seen. From the ports
   the order of a lookup and an insertion of the same block is free until the
   insertion is settled, that is, written, found to be a duplicate, or dropped
   and counted. How long that takes depends on the lookups, which always win a
   half. Once the fill port is idle, every candidate has settled when
   ``CANDIDATES_DISPATCHED`` equals the sum of the banks' ``INSERTIONS``,
   ``DUPLICATES``, ``AGE_DROPS``, ``VICTIM_REJECTS`` and ``PROTECTED_DROPS``
   (with every bank enabled). With no lookups, a bank settles each candidate
   within 3 x ``QUEUE_DEPTH`` + 8 cycles of taking it from its inputs.

Back-to-back insertions to one set
   Each insertion reads its set after the previous insertion's write to that
   half has completed, so the second sees the first: a second copy of a tag is
   a duplicate, and the victim of the second is chosen from the pseudo-LRU
   state that the first left.

Lookup hit and insertion updating one set's pseudo-LRU state in one cycle
   The insertion's update is applied last.

Repeated lookups
   A lookup whose address bits 47:2 equal the previous lookup of the same half,
   with no write to that half since, is answered from the saved result without
   reading the half. The answer is the one a read would give.

Marks against insertions (final)
   A hit on an unprotected entry queues a mark, unless the same {set, way} is
   already queued or in flight. Marks are issued before queued insertions. An
   insertion never chooses as its victim a way that is protected, marked in the
   queue or in flight, or hit in the bank's result stage in the cycle of its
   check. Its write waits while a lookup that has read, or is reading, its set
   has not yet reached the mark queue with a hit on its victim way. Just before
   writing, the victim is compared with every queued or in-flight mark; on a
   match the write is cancelled and the insertion is checked again from the
   read. A candidate whose four ways are all protected is dropped and counted,
   and the protect bits stay set.

Victim filter (final)
   Each write that evicts a valid entry pushes its {set, tag} into an
   eight-entry FIFO. A candidate matching an entry is rejected and counted.

AXI against resets
   A transfer whose handshake completes before the AXI-domain reset reaches the
   slave may be lost; the master is reset with it. ``rst_n`` alone never affects
   an AXI handshake.

Counter clear against events
   The clear of a write of 1 to bit 0 of ``COUNTER_CLEAR`` or
   ``BANK_COUNTER_CLEAR`` takes effect in one cycle between the write
   handshake and four ``clk`` cycles after the write response. An event in
   those cycles may be counted before or after the clear.

Configuration against traffic
   A change of ``bank_enable``, ``fill_enable`` or ``filter_enable`` takes
   effect within four ``clk`` cycles of the write response; lines and
   candidates already past the point of the check are not affected.
