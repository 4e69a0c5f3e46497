Eresma-BTB plan
===============

Eresma-BTB is the prefill engine and second-level branch target buffer (BTB)
of our server core. It watches the 64-byte instruction lines that the L2
returns to the core, decodes the direct branches in them, and writes each
branch with its target into an 8,192-entry BTB, so that the entry is usually
there before the fetch unit first asks for it. The fetch unit looks up the
BTB with each 16-byte fetch block and gets the branch type and target five
cycles later. Each of the 128 cores of the server part has one Eresma-BTB.

The block is built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V,
100 C). It is a top level (``eresma_btb``) with four identical hardened
partitions (``eresma_bank``, instances ``u_bank0`` to ``u_bank3``), each
holding one bank of 512 sets by 4 ways. The RTL is SystemVerilog and the flow
is OpenROAD-flow-scripts with our own floorplan, power grid, clock and repair
hooks in Tcl.

Two revisions are built from one source tree. The ``base`` revision is the
first stepping. The ``final`` revision is the final RTL drop for the second
stepping and adds a victim filter and hit protection in each bank. It waits
for the core architects' approval of their trace studies, so we deliver both.
The revision is chosen at build time by the package ``eresma_revision_pkg``
(``FINAL``), and the ports are the same in both.

This document is the specification. The ports, the register maps, the entry
format and the outcome wherever two requests meet are given in "Eresma-BTB
interface", and they are not repeated here.


Top level
---------

Line fill
~~~~~~~~~

The L2 fill path offers one line per cycle on a valid/ready link. The top
takes it into the fill port register next to the west-edge pins and passes it
down a pipeline with a register at each stage:

1. Recent-line filter. Sixteen entries of line address bits 47:6 are compared
   in parallel with the new line and with the lines still ahead of it in the
   pipeline. A match drops the line. Otherwise the address replaces the next
   entry in round-robin order. The filter is written in the stage where it is
   compared, so a line that repeats its neighbour one cycle later is still
   caught.
2. Predecode. Sixteen lanes, one per 32-bit slot, recognise B, BL, B.cond,
   CBZ/CBNZ and TBZ/TBNZ and add the sign-extended offset to PC[31:0] in a
   34-bit adder. A sum with bit 32 or 33 set means that the target leaves the
   branch's 4 GB region, and the candidate is dropped. Target bits
   47:32 are therefore always those of the branch, so we do not store them.
3. Compactor. The first six surviving candidates in slot order are packed into
   one 240-bit staging entry. Later candidates are dropped and counted. A line
   with no candidate is not staged.
4. Staging ring. The packed lines go into a 128-line ring held in four
   ``fakeregfile_128x64`` two-port macros (240 of their 256 bits are used).
5. Dispatcher. It reads one line per cycle from the ring into a line register
   and sends candidates to the banks, at most one per bank per cycle, to each
   bank that has a credit. Within a bank the candidates go in line order and
   slot order. It looks at the next line as well, so a bank that has several
   candidates in one line does not hold up the other three. A line is retired
   when all its candidates are sent.

Because all candidates of one line share the line address, the staging entry
needs only one copy of it:

.. list-table:: Staging entry (240 bits)
   :header-rows: 1

   * - field
     - bits
     - content
   * - set
     - 9
     - line address bits 14:6
   * - folded tag
     - 12
     - fold of PC[47:15], as in "Addresses and entries" of the interface
   * - count
     - 3
     - number of candidates, 1 to 6
   * - slot 0 to 5
     - 6 x 36
     - PC[5:2] of the branch, target[31:2], type

The bank of a candidate follows from its slot field and the set (PC[5:4]
XOR PC[7:6]), and its tag field is {PC[3:2], folded tag}.

``fill_ready`` is a registered credit signal. It is high only while the ring
has room for every line already between the port and the ring plus one more,
so it never depends on ``fill_valid`` in the same cycle. Each bank has a
credit counter of ``QUEUE_DEPTH`` in the dispatcher. A credit is taken for
each candidate sent and given back for each ``fill_credit`` pulse. The
dispatch and credit wires are registered at both ends.

Demand lookup
~~~~~~~~~~~~~

The lookup front end sits at the notch. Its port register takes
``lookup_valid`` and ``lookup_addr`` and drives, with no further register, the
shared 48-bit address and a per-bank valid (the bank select is PC[5:4] XOR
PC[7:6]) across the die to the four banks. On the way back, the response
register merges the four banks' results by OR (only the addressed bank
answers) and drives the result ports. ``lookup_resp_valid`` comes from a
short delay line of the port register's valid in the top, because all
lookups are answered and the latency is fixed.

AXI4-Lite, clocks and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's AXI4-Lite slave decodes the 12-bit address. It answers the top
registers and forwards a bank's transfers to that bank's port, with the
address and write-data wires shared by the four bank ports. The top also makes
``clk_axi``, synchronises both resets and sends them to the banks. These are
covered under `Clocks`_ and `Resets`_.

The top is the same in both revisions, apart from bit 0 of ``REVISION``.


Address mapping
---------------

Entries are placed by 16-byte fetch block, the unit that the fetch unit looks
up. The bank is PC[5:4] XOR PC[7:6], the set within the bank is PC[14:6], the
half of the bank is PC[6] XOR PC[8] and the row within the half is set[8:1].
The tag field is {PC[3:2], 12-bit fold of PC[47:15]}. The exact bit formulas
are in "Addresses and entries" of the interface, and one package function
(``eresma_pkg``) computes them for the top, the banks and the bench.

The mapping spreads a fetch stream evenly, which is what the insertion rate
budget rests on. Within a 64-byte line PC[7:6] is fixed and PC[5:4] counts
0 to 3, so the XOR sends the four blocks of a line to four different banks.
A sequential stream therefore puts one lookup in each bank in each aligned
group of four blocks. The two lines of an aligned 128-byte pair differ only in
PC[6], so they land in opposite halves of each bank, and each half sees one
lookup in each aligned group of eight blocks. For example, the first eight
blocks of a page go as follows.

.. list-table:: First eight blocks of a page
   :header-rows: 1

   * - block address
     - bank
     - half
   * - 0x000, 0x010, 0x020, 0x030
     - 0, 1, 2, 3
     - 0
   * - 0x040, 0x050, 0x060, 0x070
     - 1, 0, 3, 2
     - 1

The pair after it (0x080 to 0x0FF) repeats this with the banks permuted
again, and at 0x100 PC[8] flips the halves. A taken branch to a random block
breaks the pattern for a moment, but the long-run share stays one lookup in
four cycles per bank and one in eight per half.

A lookup returns the branch with the smallest slot at or after the lookup
address within its block. For example, a branch at 0x1008 (slot 2) is found by
lookups of 0x1000, 0x1004 and 0x1008, and not by 0x100C. A block with several
branches uses one way of its set for each of them, and their tag fields differ
in bits 13:12.


Bank
----

Arrays
~~~~~~

Each bank has two halves. A half owns one ``fakeram_256x64`` tag macro and
one ``fakeram_256x128`` target macro, so a row of a half holds the tag fields
and target fields of the four ways of one set. The macros have no write mask,
so every write is a whole row, and an insertion must read the row before it
writes it. A half is single-ported, and in a cycle it does one lookup read, one
insertion read or one row write. Lookups always win.

The pseudo-LRU state is 512 sets by 3 bits in flip-flops, split by half.

Lookup
~~~~~~

A lookup arrives from the top's port register on ``lookup_valid`` and
``lookup_addr``. On the way into the bank input register the bank folds the
tag, picks the half and row, and compares the address with the last lookup of
that half (see below). In the next cycle the input register drives the
half's macros. When the row data comes back, the four ways are compared
(valid, bits 11:0 equal to the folded tag, bits 13:12 at or above the lookup's
slot) and the matching way with the smallest bits 13:12 is chosen. Its type
and target, with target bits 47:32 taken from the lookup address, go into the
bank result register, which drives the top. A hit touches the way's
pseudo-LRU state one cycle after the compare, from the result register.

Each half keeps the address bits 47:2 and the read result of its last lookup.
A lookup with the same bits 47:2, and no write to that half since, is answered
from that saved result and does not read the half, which leaves the half free
for insertions in that cycle. Without this, a one-block loop (``b .``) would
hold one half for good. The compare is made in the input-register cycle,
from registered inputs, ahead of the macro address, so it decides whether the
half is read at the next edge. Hit
counting, the pseudo-LRU touch and, in the final revision, the mark rules
apply to a saved answer as to any other.

Insertion queue
~~~~~~~~~~~~~~~

Candidates arrive on the ``fill_`` ports, one per cycle at most, and are
registered at the bank edge and written into the insertion queue of
``QUEUE_DEPTH`` entries, each {set, tag field bits 13:0, target[31:2], type}
(55 bits) with a valid bit and an age count. A ``fill_credit`` pulse is sent
whenever an entry leaves the queue, whether it was issued, dropped by age or
discarded because ``bank_enable`` is 0.

The queue is not in order. In each cycle the bank may issue one operation, and
it takes the first that can go of:

1. the oldest mark whose half is free (final revision only),
2. a half's retry (final revision only),
3. the oldest queued candidate whose half is free.

A half is free when its check stage and its pending write are both empty and
the bank input register does not hold a lookup that reads it in that cycle.
So a busy half does not block candidates of the other half.

A half can be held by lookups for as long as the fetch unit likes, so the
queue needs an age limit to keep the dispatcher moving. A tick is made every
16 cycles, and each entry counts the ticks since it arrived. An entry expires
at its sixteenth tick, when it has waited more than 240 and at most 256
cycles. An expired entry is not issued, and expired entries are dropped and
counted (``AGE_DROPS``) one per cycle, because ``fill_credit`` returns one
credit per cycle. The ticks stop during the tag sweep. A candidate that has
left the queue counts again from zero while it sits in a half's check stage,
pending write or retry register, and is dropped and counted the same way at
its sixteenth tick there, in both revisions, since the half's lookups can
also keep its write from ever reaching the macros.

Read-check-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~

The halves' sets are disjoint, so each half has a separate
read-check-write pipeline, and a bank has two.

.. list-table:: Insertion pipeline of one half
   :header-rows: 1

   * - stage
     - work
   * - I (issue)
     - the row address goes to both macros of the half, which read the row
   * - C (check)
     - macro data in, duplicate check, victim filter check (final), victim
       choice, pseudo-LRU select and pseudo-LRU write, all in this cycle, with
       the merged rows going into P
   * - P (pending write)
     - holds the tag row and the target row until the half's macros are free,
       then writes both in one cycle

A half issues only when its C and P stages are empty. A read therefore cannot
overtake the half's pending write, no row bypass is needed, and a second
insertion to the same set reads the first one's rows from the macros. The
pseudo-LRU select (one of the half's 256 sets) is taken straight from the
flip-flops, and the new bits are written at the end of C, so the next
insertion to the set sees them as well.

In C, a candidate whose tag field bits 13:0 equal those of a valid way is a
duplicate. It is dropped and counted, costs no write, and does not change the
pseudo-LRU state. Otherwise the victim is chosen, the pseudo-LRU bits of the
set are updated to touch it, and the rows are merged. The victim way gets the
new tag field (valid, bit 14 zero, bits 13:0) and target field, and the other
ways are written back as read. ``INSERTIONS`` counts at the write.

The table below follows one half through two insertions A and B while the
fetch stream sends lookups L1 and L2 to it.

.. list-table:: Example, one half
   :header-rows: 1

   * - cycle
     - macros of the half
     - pipeline
   * - t
     - read for A
     - A in I
   * - t+1
     - read for L1
     - A in C (the macros are free for L1)
   * - t+2
     - write of A
     - A in P
   * - t+3
     - read for L2
     - B waits, the half is not free
   * - t+4
     - read for B
     - B in I
   * - t+5
     - idle
     - B in C
   * - t+6
     - write of B
     - B in P

Pseudo-LRU and victim
~~~~~~~~~~~~~~~~~~~~~

The state of a set is a three-bit tree. Bit b0 points at the least recently
used pair (0 for ways {0, 1}, 1 for ways {2, 3}), b1 at the least recently
used way of {0, 1} (0 for way 0) and b2 at that of {2, 3} (0 for way 2).
Touching a way sets the bits on its path to point away from it. For example,
touching way 2 sets b0 to 0 and b2 to 1 and leaves b1 as it was. The reset
value is zero, which points at way 0.

The victim is the lowest-numbered invalid way, else the way that the tree
points at. In the final revision some ways are not eligible (see below). The
victim is then the lowest-numbered eligible invalid way, else the tree's way
if it is eligible, else the lowest-numbered eligible way. If no way is
eligible the candidate is dropped and counted.

The pseudo-LRU state of a set is touched by an insertion in C and by a lookup
hit one cycle after its compare. When both touch one set in the same cycle,
the insertion's update is applied last.

Tag sweep and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After each release of ``rst_n`` each bank writes zero rows to all 256 rows of
both tag macros, the two halves in parallel. The target macros are not
cleared, because a target field is only read through a valid tag. During the
sweep lookups are answered as misses, the queue takes candidates but neither
issues nor discards any, whatever ``bank_enable`` holds, and ``BANK_STATUS``
bit 0 is set.

``bank_enable`` (``BANK_CONTROL`` bit 0) turns the bank's insertions off. The
queue then empties at one candidate per cycle, each discarded, and lookups are
still answered from the arrays as they stand.

Final revision additions
~~~~~~~~~~~~~~~~~~~~~~~~

The final revision adds two things to each bank and keeps the outline, pins
and macros.

Victim filter
   Each write that evicts a valid entry pushes its {set, tag field bits 13:0}
   into an 8-entry FIFO. In C, a candidate that matches an entry is rejected
   and counted (``VICTIM_REJECTS``), so a branch that was just pushed out is
   not brought straight back by the next line that holds it.

Hit protection
   Tag field bit 14, which the base revision always writes as zero, becomes
   the protect bit. A demand hit on a way whose protect bit is 0 queues a mark
   {set, way, tag field bits 13:0} in the bank's mark queue (4 marks), unless
   the same {set, way} is already queued or in flight. A mark is an operation
   of the read-check-write pipeline and issues ahead of everything else. In C
   it checks that the way still holds its tag, and if so P writes the row back
   with bit 14 set (``MARKS_WRITTEN``). A mark does not touch the pseudo-LRU
   state.

An insertion must not evict a protected entry or one that is about to be.
In C, a way is not eligible as the victim if its protect bit is set, if its
{set, way} is in the mark queue or in flight, or if the bank's result stage
holds a hit on it in that cycle. When no way is eligible the candidate is
dropped and counted (``PROTECTED_DROPS``) and the protect bits stay set.

Two more rules cover the cycles between C and the write.

1. Write hold. The pending write waits while a lookup of the same set is in
   its compare cycle, or is in the bank's result stage with a hit on the
   victim way, until that hit has reached the mark queue. A repeated lookup of
   the same set whose saved hit is the victim way also holds the write in its
   bank input register cycle, since it reads no macro and so does not take the
   half from the write. The lookup read the row before the write and may
   report the victim as a hit, so the write must not land before the mark
   exists.
2. Re-check. In the cycle of the write, the victim's {set, way} is compared
   with every queued and in-flight mark. On a match the write is cancelled and
   counted (``WRITE_RETRIES``), and the candidate moves to the half's retry
   register, from which it is issued again and goes through I and C afresh.

A retry is cancelled again only if a new mark arrives for its new victim, and
a way is marked at most once, so a candidate is cancelled at most four times
before it is written or dropped.

The mark queue does not drop marks. The compare cycle of a lookup that would
queue a mark checks for room, counting the mark that the result stage is about
to add. If there is none, the lookup is answered as a miss and counted
(``MARK_FULL_MISSES``), so every hit reported on the ports is protected. Such
a lookup does not touch the pseudo-LRU state. Lookups can hold a half for as
long as they like, so this is what bounds the queue. The saved result of a
half stays the read result, and the rule is applied again to each repeat.


Insertion rate
--------------

With a demand lookup in every cycle, the four banks together must sustain 1.5
insertions per cycle, or 0.375 per bank, for bursts of up to
4 x ``QUEUE_DEPTH`` candidates.

Workload
~~~~~~~~

The rate is stated for this workload, which the bench's ``workload`` run uses.

* Lookups. A demand lookup in every cycle on sequential 16-byte blocks of the
  code region, which is the 1 MB from 0x0000_4000_0000. In each cycle the
  stream is taken with probability 1/8 to a random block of the region.
* Fill. A line is offered in every cycle. Lines are distinct, and each slot is
  a direct branch with probability 1/4 (the five kinds equally likely, with
  random offsets), the other slots holding instructions that are not direct
  branches. Lines come in bursts of 4 x ``QUEUE_DEPTH`` candidates, each
  burst from one 4 KB page of the code region.
* Measure. After 500 cycles of warm-up, the bench reads the four banks'
  ``INSERTIONS`` counters, and again 2,000 cycles later. It prints
  1,000 times the sum of the differences over 2,000 as
  ``FIGURE insertions_per_kcycle``. The goal is at least 1,500.

The code region starts 1 GB into its 4 GB region and the longest offset is
128 MB, so no candidate of the workload is dropped by the 4 GB rule. The lines
of a burst are consecutive lines of its page, and the next burst starts in a
new page. Eight consecutive lines take every value of PC[8:6], so a burst
spreads evenly over the banks and halves.

Budget
~~~~~~

From the mapping, a bank gets one lookup in four cycles and a half one in
eight (L = 1/8 of a half's cycles). An insertion holds its half for three
edges (read, check and write). The check edge leaves the macros idle, so a
lookup can use it at no cost, while a lookup that falls on the read or the
write costs the insertion one cycle. If the lookups fall independently of the
insertion's phase, a fraction r of the cycles are check cycles, and a half
that always has work satisfies 3r + L(1 - r) = 1. Then

* r = (1 - L) / (3 - L) = 7/23 = 0.30 insertions per half per cycle,
* 0.61 per bank, or 2.43 over the four banks, against the 1.5 needed.

In the worst case every lookup lands on a read or a write, and r = (1 - L) / 3
= 0.29, which is still 0.58 per bank. With no lookups at all a half would do
1/3 and a bank 2/3, so the lookups cost the banks about 10%. The margin
over 0.375 per bank is about 0.21.

Three smaller effects use part of that margin.

* The bank issues one operation per cycle, and the halves need only 0.61, but
  two halves that come free in the same cycle delay one of them by a cycle.
* The candidates of a bank must be spread over both halves. The queue issues
  the oldest candidate of either half, so with 16 entries each half nearly
  always has one waiting.
* In the final revision, marks use the same slots. Solving r + m = 7/23 with
  r = 0.1875 per half leaves room for m = 0.117 marks per half per cycle,
  against 0.125 lookups per half, so the rate holds even if nine lookups in
  ten queued a new mark. Each entry is marked only once, so real marks are far
  fewer.

The write hold of the final revision stalls a write only when a lookup of the
same set arrives in that window (one chance in 256 per lookup), which is too
rare to count here.

The queue depth follows from the credit loop and the bursts. A candidate's
credit comes back about six cycles after it was sent (dispatch register, bank
input register, queue, ``fill_credit`` register, top credit register), and at
0.61 per cycle a bank needs about four credits in flight, which the lowest
accepted depth of 8 covers. The other half of the depth absorbs the unevenness of a
burst between banks and halves. The ring's 128 lines take the remainder of a
burst, after which ``fill_ready`` throttles the L2 path as the link allows.

In the workload a candidate waits about 8 / 0.61 = 13 cycles in the queue,
far below the age limit, so ``AGE_DROPS`` stays at zero there.


Lookup latency
--------------

A lookup presented in cycle 0 is answered in cycle 5 in every case, which is
also the limit. The stages are counted in "Lookup latency count" of the
interface: the top's port register, the bank input register, the macro read
with the compare into the bank result register, the result register driving
the top, and the top's response register. The bench prints the latency of
every response as ``FIGURE lookup_latency_cycles``, with a goal of at most 5,
and an assertion checks it on each response.

The macro access time in the kit's model is 218 ps, so the compare cycle has
about 800 ps left for the four-way compare, the slot priority and the result
register. Note that the fakeram models are typical only, so all
paths through a macro are estimates until a characterised model exists.


Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - registers
   * - ``clk``
     - 1111 ps in ``func``, 10 ns in ``shift``
     - port
     - all but the AXI slaves
   * - ``clk_axi``
     - 2222 ps, high for 555 ps
     - clock gate on ``clk``, in the top and in each bank
     - AXI slaves and configuration registers

The two modes are ``func`` (the main mode) and ``shift`` (scan shift).

``clk_axi`` is ``clk`` through an integrated clock gate that is enabled in
alternate cycles, so it rises on alternate rising edges of ``clk``. It is
defined as a clock generated from ``clk`` with edges 1, 2 and 5. The enable
comes from a phase toggle in the ``clk`` domain. The toggle is
copied to ``clk_axi_phase``, a registered ``clk`` output on the south edge,
which is high in the ``clk`` cycle that ends on a ``clk_axi`` rising edge. The
AXI master uses it to pick its edges (see the integration notes).

Each bank has a separate clock gate for its ``clk_axi``. The bank
registers its ``clk_axi_phase`` input and uses that register as the gate's
enable, so the input must be high one cycle before the cycle that ends on a
``clk_axi`` edge. The top drives it from a copy of the toggle that leads by one
cycle for each register between the toggle and the bank's gate. The registers
on this path are not reset, so a reset of ``rst_n`` cannot move the banks'
``clk_axi`` edges.

The top's ``clk`` tree has to reach registers in the west column, at the
notch and in the strips, and four bank pins up to 480 um from the port, and
each bank adds about 250 ps of its own tree at SS. The tree builder, given
all of it as one net, put its root at the notch's inner corner and clocked
the west column's registers after 550 ps of wire, so the tree is built in
parts:

* a trunk of SLVT ``BUFx16f`` stages, at most 80 um apart, from the port up
  the west column to the spine, along the spine to the notch (one wire over
  P3's plain channel, where no cell may stand) and up to the strip above P3,
  with a ``BUFx16f`` driver of its own at each bank pin;
* the builder's tree over the west column and its clock gates;
* small trees of our own for the nets at the notch and in the strips, one
  ``BUFx12`` for each 30 um square of registers, with the clock gates left on
  the net itself (behind a cluster buffer a gate clocked its registers about
  100 ps after the free registers beside them);
* delay buffers (``BUFx4f``) ahead of each tree's root and each bank's
  driver, added until every tree's mean register arrival at SS matches the
  latest one, which is P2's flops at about 540 ps.

The router keeps every clock net on M4 to M7 (the platform's setting), the
layers whose resistance the tree is built and balanced for. Wire delay does
not scale with the corner, so a branch that was balanced at SS with more wire
than its neighbours still comes late at FF: in top-base-route-1 the
dispatch port registers behind a gate at the notch were clocked 128 ps after
their source registers at SS and 110 ps at FF, and with the faster data path
that was -38.3 ps of hold at FF.

Inside the west column's tree a gate whose registers come more than 25 ps
after the mean takes its clock from an earlier net of the tree, and a gate
whose registers come early gets delay buffers at its clock input. The ring
macros take the tree 80 ps ahead of the registers' mean, since their inputs
need 50 ps of hold. The AXI slave and its clock gate are kept at the foot of
the west column by the AXI ports, so that the ``clk_axi`` tree stays there
too.

Counters count in the ``clk`` domain and configuration sits in the
``clk_axi`` domain. Because both clocks come from one source with known
edges, the paths between them are ordinary synchronous paths. The only
asynchronous inputs are ``rst_n`` and ``axi_aresetn``, each bounded by a
maximum delay to its synchronizer.

The top's ``func`` constraints give the paths from ``clk_axi`` into the
banks' AXI input pins, and from their AXI output pins to ``clk_axi``
registers, two ``clk`` periods (a multicycle path of 2, with hold at the
launch edge). A bank's timing view cannot hold its own ``clk_axi``, so its
AXI arcs count from every ``clk`` edge, while inside the bank those registers
are clocked only on ``clk_axi`` edges. That holds as long as every bank's
gate is enabled in exactly the cycles in which the top's is.
``make axi-phase-check`` simulates the top RTL of a revision over about 5,000
cycles, with ``rst_n`` and ``axi_aresetn`` pulsed alone and overlapping and a
stretch of scan shift, from an unknown and from a random start state, and
fails if any bank's gate enable differs from the top's in any cycle after
both are known. On the routed base top of top-base-route-1 the write address
into ``u_bank3`` went from -29.0 ps to +1082 ps with these paths.

In ``shift``, ``scan_en`` is high for the whole test, so every clock gate
passes ``clk``, ``clk_axi`` is ``clk``, and the mode has one clock at
100 MHz. The constraints do not hold ``scan_en`` high there but time it as
an input (see `Timing budgets`_).

The top's ``func`` constraints have two false paths inside ``clk``, for setup
only: through the banks' ``scan_out`` pins and to their ``scan_in`` pins. The
proof is structural. The net into ``u_bank0``'s ``scan_in`` comes from the
``scan_in`` port, each net from the ``scan_out`` of ``u_bank0`` to ``u_bank2``
reaches only the next bank's ``scan_in``, and the ``scan_out`` of ``u_bank3``
reaches only the SI pin of the first top flop of its chain. Inside the bank
the chain again starts and ends at SI pins and lockup latches. Each SI pin
passes to Q only while its SE pin is high, and every SE pin is driven from
``scan_en``, which ``func`` holds at 0, so no value launched along a chain is
captured in that mode. The chain check of ``scripts/check_floorplan.py``
traces each chain from port to port through its buffers and inverters and
fails unless every bank is entered from the port or from the previous bank,
which confirms the first part of this on every placed top. The same paths
are timed for setup in ``shift``, and their hold is checked in both modes.

Hold buffers of the top
~~~~~~~~~~~~~~~~~~~~~~~

Most of the top's hold buffers are there by design, and their count follows
from where the tree puts each group's clock. An endpoint needs

   D = capture clock + hold time + 8 ps + 10 ps - launch - data path

of added delay, where 8 ps is the hold uncertainty, 10 ps the flow's repair
margin, and launch the time at which the data leave their startpoint. The
clocks carry the 5% OCV, early at launch and late at capture. FF binds: the
clock offsets are about as large as at SS, while one ``HB4xp67`` gives only
42 ps at FF against 93 ps at SS (``BUFx2``: 16 and 37 ps). A group of N
endpoints then needs about N x ceil(D / 42 ps) buffers.

The groups, with the clock at FF as the tree of top-base-groute-2 gives it
(measured in hold-count-1, with OCV):

* The fill and lookup inputs have 0 ps of minimum input delay, counted from
  the register clock pin nearest the mean arrival (332 ps at FF). Their port
  registers sit under gates of their own and are clocked at 399 ps (fill)
  and 414 ps (lookup). About 35 ps of that is OCV, which no common-path
  credit takes back, because the reference pin and the register meet only in
  the constraints. The hold time is 5 ps, and the pin-to-register path 40 to
  45 ps on global routes. So a fill input needs 49 ps and a lookup input
  59 ps, two buffers each.
* The ring macros need 50 ps of hold, so their data must arrive 68 ps after
  the macro's clock edge. The data leave the compactor's registers at
  351 ps, 8 ps before the macros' clock (359 ps), and take 22 ps to get
  there. The common clock path gives back about 35 ps, which leaves about
  20 ps, one buffer. At SS the same inputs have 35 ps to spare, so the ring
  needs its buffers for FF only.
* The dispatch port registers, most of them those of ``u_dispatcher.port[1]``,
  are clocked 100 ps after the slot registers that feed them (487 against
  387 ps), since that port's gate is the latest at the notch. Three buffers
  each.
* The scan links between top flops are short by about 4 ps, one buffer each.
* The bank input pins need none. Each bank's clock pin is driven about
  250 ps early, so that the bank's flops run with the top's mean, and
  without any hold buffer the worst hold slack at these pins is +41 ps at FF.
* The AXI registers are clocked at 385 ps at FF, 53 ps after the reference
  of their inputs, and about half of them need one or two buffers.

.. list-table:: Hold buffers of the base top, derived and measured
   :header-rows: 1

   * - group
     - endpoints short at FF
     - D at FF
     - buffers each
     - derived
     - measured (top-base-groute-2)
   * - fill port registers
     - 554
     - 49 ps
     - 2
     - 1,108
     - 1,083
   * - lookup port registers
     - 51
     - 59 ps
     - 2
     - 102
     - 94
   * - ring macro inputs
     - 140
     - 20 ps
     - 1
     - 140
     - 128
   * - dispatch port registers
     - 21
     - 100 ps
     - 3
     - 63
     - 64
   * - scan links
     - 38
     - 4 ps
     - 1
     - 38
     - 41
   * - AXI inputs and registers
     - 73
     - 6 ps (worst 69 ps)
     - 1 or 2
     - 133
     - 746
   * - bank input pins
     - 0
     -
     - 0
     - 0
     - 0
   * - other (13 predecode bits, 4 control nets)
     - 4 (67 at SS)
     -
     - 1 per net
     - 17
     - 17
   * - total
     -
     -
     -
     - about 1,600
     - 2,173

The groups that the design sets match the measurement within 10%. The ring
and lookup groups come out a little lower than derived, because a buffer
ahead of a compactor output serves more than one macro pin, and because some
lookup paths are slower than the median.

The difference lies in the AXI group, with 746 buffers where the design needs
about 130. The flow repairs hold with the three corners in one timing
session, and in such a session the timer takes the source latency of the
generated ``clk_axi`` from the slow corner, at FF as well. At FF the AXI
registers then read 535 ps instead of 385 ps, so the repair adds about 150 ps
to every ``clk_axi`` endpoint that no real corner asks for, four or five
buffers each. With that offset the derivation gives 120 x 5 = 600 for the
group and about 2,070 in all, close to the 2,173 measured. A hold repair
that times FF in a session of its own should need about 1,600 buffers. This
has not been tried.


Resets
------

Both resets are active low and asynchronous at the pins. Each goes through a
two-flop synchronizer on ``clk`` in the top, and the banks get the
synchronized resets through registers. Inside the design both act
synchronously, because no ASAP7 scan flop has an asynchronous reset. This also
means that a reset does not have to be gated during shift.

What each reset clears and keeps, and what the ports do during and after it,
is given in "Resets" of the interface. Both resets have a minimum length of 4
``clk`` cycles. A low pulse of that length is sampled low by at least three
edges of the synchronizer, so the synchronized reset is low for at least three
cycles at each register it reaches. One edge is enough for a ``clk``
register, and three ``clk`` cycles always hold a ``clk_axi`` edge.

``rst_n``
   Clears the core domain (fill path, filter, ring, dispatcher and credits,
   bank queues and pipelines, pseudo-LRU state and counters) and starts the
   tag sweep in all banks. It does not touch the phase toggle or the AXI
   slaves, so an AXI transfer in progress completes.

``axi_aresetn``
   Clears the AXI slaves and configuration registers. The phase toggle keeps
   running while ``axi_aresetn`` is low, so ``clk_axi`` keeps running and the
   synchronously reset AXI registers see their reset. At the synchronized
   release the toggle restarts from a fixed value, and the AXI domain is held
   in reset for four more ``clk_axi`` cycles. That hold covers the lag of the
   phase path into the banks, so the banks' clocks are back in phase before
   their AXI slaves leave reset.

Both together
   Each clears its domain as above, and the orders of assertion and
   release are free.

The bench tests each reset at its minimum length, alone and together, from a
random start state, in mid-traffic, and in each cycle of a transfer between
``clk`` and ``clk_axi``, with an access in the first cycle after each reset
ends.


Scan and clock gating
---------------------

The design has full scan with muxed scan flops (SDFH cells), enabled by
``scan_en``. Each level has four chains (``scan_in[3:0]`` and
``scan_out[3:0]``), and the flops of each level are split evenly over them.
Synthesis maps the flops to plain flops, and the flow swaps them to scan flops
and stitches the chains after placement.

Chain k enters the top on ``scan_in[k]`` and goes straight into chain k of
``u_bank0``, then ``u_bank1``, ``u_bank2`` and ``u_bank3``, exactly as the RTL
connects them. From the ``scan_out[k]`` pin of ``u_bank3`` it runs through the
top's share of its own flops and leaves on ``scan_out[k]``. Each bank chain
ends on a lockup latch of its own (DLLx1, open while the clock is low), so no
latch is needed between the banks or after ``u_bank3``. The top's flops are
stitched in lanes that run from ``u_bank3``'s pins down the west column to the
scan ports in the south-west corner, one clock net after another. Each chain
ends on a ``clk`` flop next to its port, never on a synchronizer, so
``scan_out`` launches on the rising edge and has the whole shift budget. All
``clk_axi`` flops sit on chain 3 between two lockup latches (into ``clk_axi``
and back to ``clk``), so the top has two latches in all. Every SDFH inverts,
so a chain with an odd number of top flops ends on an inverter.

The stitch writes every chain in shift order to the reports folder.
``make bank-scan-sim`` shifts a pattern through every chain of the bank's
routed netlist, and ``make top-scan-sim`` shifts a random stream through all
four chains of the routed top together with the banks' routed netlists and
checks that each comes out after exactly its length (a base chain is 839 or
840 top flops plus four times 822 bank flops, and a latch adds no cycle). Both
run in Icarus, so an unknown value on ``scan_out`` fails them.

Each group of eight or more registers with a common enable (queue entries,
filter entries, groups of pseudo-LRU sets, configuration registers, the fill
port register) is clocked through one clock gate. Clock gates, SRAMs and
synchronizers each sit behind a wrapper module (``eresma_clock_gate``,
``eresma_sync`` and the macro wrappers). The clock gate wrapper's test enable
is ``scan_en``. The kit's default settings put the scan flops (``SDF*``) and
clock gates (``ICG*``) on the do-not-use list, so our flow must take them off
it.


Floorplan
---------

Bank size and macros
~~~~~~~~~~~~~~~~~~~~

The bank is sized from 55% starting utilization with the final revision's
netlist, taken as standard-cell area over the rows that the macros and their
halos leave. The base revision then lands near 51% in the same outline.

The height comes from the target macro, which is 84 um tall. Adding a 2 um
halo above and below and about 4 um of rows along the north edge for the port
registers gives a bank height of 92 um. The width follows from the area:

   A_bank = A_macro + A_halo + N_final x a_cell / 0.55

   W_bank = A_bank / 92 um

.. list-table:: First bank size
   :header-rows: 1

   * - term
     - value
   * - A_macro: 2 x 16.72 x 84 + 2 x 16.72 x 42
     - 4,213 um2
   * - A_halo: 2 um around each of the four macros
     - 1,340 um2
   * - N_final: 20,000 cells plus 8%
     - 21,600 cells
   * - a_cell: average cell area (estimate)
     - 0.125 um2
   * - rows: 21,600 x 0.125 / 0.55
     - 4,909 um2
   * - A_bank
     - 10,462 um2
   * - W_bank
     - 114 um

The base's 20,000 cells then fill 2,500 of the 4,935 um2 of rows, or 51%.
These were first sizes. The flow's synthesis of the final revision at
``QUEUE_DEPTH`` 8 measures 3,649 um2 of cells with the scan flops, which fill
55% of 6,634 um2 of rows. The height stays at 99.9 um (84 um of macro, halos,
four rows along the north edge for the pins and two along the south edge),
and the width becomes 119.718 um. The base fills 43.8% of the same rows,
not 51%, because the final revision adds 24% to the bank instead of 8%.

Each half's two macros stand side by side at one edge of the bank, half 0 at
the west edge and half 1 at the east, with the target macro outermost. The
macros have their pins on one long edge, and they are oriented so that this
edge faces the bank's centre. The macros block M1 to M4 only, so the target
macro's pins reach the logic over the tag macro on M5 and M6. All bank pins
are on the north edge, in the order of the pin-order file of the bank, which
both revisions share. The ports are grouped to match the top's spine:
dispatch and credit, lookup, AXI, resets and phase, scan.

Top outline
~~~~~~~~~~~

The top is an L. It is a W x H rectangle with W = 2H, and its northeast
quarter (x > W/2, y > H/2) is removed for the fetch unit's micro-op cache.
The notch is kept free of cells, routing and the power grid. The bottom half
holds three banks in a row at its east end, 12 um apart, and above them a
12 um spine, so H/2 = 92 + 12 = 104 um. That gives H = 208 um, W = 416 um and a
die of about 64,900 um2. The row of banks is 3 x 114 + 2 x 12 = 366 um long,
which leaves a west column 50 um wide.

.. list-table:: First placement of the banks (lower left corner, all R0)
   :header-rows: 1

   * - bank
     - x (um)
     - y (um)
   * - ``u_bank0`` (P0)
     - 50
     - 0
   * - ``u_bank1`` (P1)
     - 176
     - 0
   * - ``u_bank2`` (P2)
     - 302
     - 0
   * - ``u_bank3`` (P3)
     - 82
     - 104

P3 sits in the northwest quarter, 12 um short of the notch's inner vertical
edge (x = 208), so it lies over the east part of P0 and the west part of P1.
All four banks face north, so P0 to P2 face the spine and P3 faces the strip
above it. The top's logic fills these areas:

.. list-table::
   :header-rows: 1

   * - area
     - extent (um)
     - content
   * - west column
     - x 0 to 50, full height
     - fill port register, filter, predecode, compactor, the four ring
       macros between predecode and dispatcher, AXI slave, clock and reset
   * - west of P3
     - x 50 to 82, y 104 to 196
     - overflow of the west column
   * - spine
     - y 92 to 104, x 50 to 82 and x 196 to 416
     - dispatch and lookup repeaters, the dispatcher at its west end
   * - plain channel
     - y 92 to 104, x 82 to 196
     - no cells
   * - strip above P3
     - y 196 to 208, x 50 to 208
     - wires and repeaters to P3
   * - notch strip
     - x 196 to 208, y 104 to 196
     - lookup port and response registers near the inner corner

The top's cells, about 17,000 x 0.125 = 2,125 um2, fill only about 12% of
the roughly 17,500 um2 of rows left in the top once the banks, the ring macros
with their halos and the channels are taken out. The outline is set by the
banks and the notch, not by the top's logic, and the spare room lets the fill
path's wide buses spread out.

Where the spine runs between P3 and the bottom row it is a plain channel under
the 12 um rule. It holds no cells, so its horizontal layers are all free for
the buses, and the repeaters stand at its two ends. The 12 um gaps between the
banks of the bottom row carry no buses and are kept free of cells as well. The
channel's worst cross-section lies between P0 and P1, where these nets pass.

.. list-table:: Nets through the plain channel
   :header-rows: 1

   * - group
     - nets
   * - dispatch and credit for P1 and P2, 2 x (1 + 9 + 14 + 30 + 2 + 1)
     - 114
   * - AXI shared address and write data (8 + 8 + 32 + 4)
     - 52
   * - AXI handshakes and responses for P1 and P2, 2 x 46
     - 92
   * - lookup for P0 (valid, address, hit, type, target)
     - 100
   * - resets, phase and scan for P1 and P2
     - about 15
   * - total
     - about 373

In 12 um the horizontal layers hold 44 tracks on M2 (pitch 0.27 um), 250 on
M4 (0.048 um) and 187 on M6 (0.064 um), 481 in all. After the global router's
usual 25% reserve that is about 360, which is below the count. The channel has
no cells, pins or supply straps, so the real capacity lies between the two
figures, and the top's global route at its first placement decides. The
overflow in the channel and its net count go into the run record. The AXI
nets have a whole ``clk_axi`` period, so they are the ones to move north
around P3 if the channel overflows.

The top's pins are placed as follows. The pin-order file of the top, shared by
both revisions, gives their order along each edge.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
   * - ``fill_*``
     - west, spread over its full height to match the predecode lanes
   * - ``lookup_valid``, ``lookup_addr``
     - notch inner vertical edge, near the inner corner
   * - ``lookup_resp_valid``, ``lookup_hit``, ``lookup_type``,
       ``lookup_target``
     - notch inner horizontal edge, near the inner corner
   * - ``axi_*``, ``axi_aresetn``, ``clk_axi_phase``, ``clk``, ``rst_n``,
       ``scan_*``
     - south, under the west column

The pins on the south edge and the notch's horizontal edge are on M5, the
layer of the top's vertical supply straps, which run to both edges. A pin
never stands in a strap's column: one that did faced the strap's end 0.056 um
away and could not be reached without breaking the end-of-line rule, which
held the routing of top-base-route-2 at about 50 violations. The pin
placement skips those columns, and ``check_floorplan.py`` fails a pin whose
track holds a strap that ends less than 0.5 um from it.

Layers, power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks route signals on M1 to M6 and have supply straps up to M7. The top
routes signals on M1 to M7. M8 and M9 carry the top's supply mesh, which joins
the banks' M7 straps. Inside a bank the grid has M1 and M2 rails, M5 and M6
straps, and M7 straps that are the bank's supply pins. The macros connect to
the grid through their supply pins.

Static IR drop is limited to 2% per rail in total. The drops of the two
levels add, so we share the limit out as 0.5% inside a bank and 1.5% in the
top, from its feed points to the banks' M7 pins. The bank is small and fed
from above over its whole area, which is why it gets the smaller share. At the
0.7 V of the typical corner that is 3.5 mV in a bank and 10.5 mV in the top.

.. list-table:: Macro powers for the analysis
   :header-rows: 1

   * - macro
     - power
     - count
     - total
   * - ``fakeram_256x128``
     - 3 mW
     - 2 per bank
     - 6 mW per bank
   * - ``fakeram_256x64``
     - 2 mW
     - 2 per bank
     - 4 mW per bank
   * - ``fakeregfile_128x64``
     - 1.5 mW
     - 4 in the top
     - 6 mW

The logic power comes from the ``workload`` run's activity on the final
netlist, and the drops from the sign-off runs. Both are recorded with the
runs.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Flip-flops and the clock tree use LVT cells, and synthesis maps to LVT. RVT
may be used where timing allows. SLVT is used only where timing repair needs
it, and at most 28% of the cells of each level may be SLVT.


Timing budgets
--------------

All budgets hold with 33 ps setup and 8 ps hold uncertainty in both modes and
5% OCV, for setup at SS and for hold at SS and FF. Port delays count from the
mean clock arrival at the registers.

.. list-table:: Top ports, ``func``
   :header-rows: 1

   * - ports
     - input delay
     - output delay
     - clock
   * - ``fill_*``
     - 555 ps
     - 555 ps
     - ``clk``
   * - ``lookup_valid``, ``lookup_addr``
     - 445 ps
     -
     - ``clk``
   * - ``lookup_resp_valid``, ``lookup_hit``, ``lookup_type``,
       ``lookup_target``
     -
     - 500 ps
     - ``clk``
   * - ``axi_*``
     - 1100 ps
     - 1100 ps
     - ``clk_axi``
   * - ``clk_axi_phase``, ``scan_in``, ``scan_out``
     - 555 ps
     - 500 ps
     - ``clk``

At both levels ``scan_en`` is held at 0 by case analysis in ``func`` and is
not timed there. In ``shift``, all ports have 5 ns in and out of the 10 ns
period with a minimum of 0 ps, and at both levels ``scan_en`` is timed
against ``clk`` with that budget, like ``scan_in``. The bank's timing views
keep the arcs of ``scan_en``, so the top times it into the banks in
``shift``. ``rst_n`` and ``axi_aresetn`` are asynchronous and bounded by a
maximum delay of one ``clk`` period to their synchronizers.

Every functional input goes straight into a port register placed next to its
pins, and every functional output comes from one. The fill port register has
1111 - 555 - 33 = 523 ps from the pins, the lookup port register 633 ps, and
the response register 578 ps to the pins.

The bank's port budgets are derived from the top's structure. All bank inputs
but the lookup are driven from top registers and registered at the bank's
edge. The lookup valid and address are driven across the die from the top's
port register with no further register, through the bank select decode. Bank
outputs come from bank registers and go to top registers. These are first
budgets, to be checked with flat timing across the hierarchy once both levels
are placed.

.. list-table:: Bank ports, ``func`` (first budgets)
   :header-rows: 1

   * - ports
     - delay outside the bank
     - left inside the bank
     - clock
   * - ``fill_*``, ``rst_n``, ``axi_aresetn``, ``clk_axi_phase``, ``scan_in`` (inputs)
     - 555 ps
     - 523 ps
     - ``clk``
   * - ``lookup_valid``, ``lookup_addr`` (inputs)
     - 700 ps
     - 378 ps
     - ``clk``
   * - ``fill_credit``, ``lookup_hit``, ``lookup_type``, ``lookup_target``,
       ``scan_out`` (outputs)
     - 555 ps
     - 523 ps
     - ``clk``
   * - ``axi_*`` but ``axi_aresetn`` (inputs and outputs)
     - 1100 ps
     - 1089 ps
     - the bank's ``clk_axi``

Every registered input is launched by a top register (about 60 ps of clock to
output at SS) and crosses up to 370 um of repeated wire along the spine, from
the dispatcher at its west end to P2 (about 300 ps), so the top takes 555 ps
and the bank keeps 523 ps to its edge registers. The lookup inputs leave the
top's port register at the notch through the bank select and fan out to all
four banks with no further register, so the top takes 700 ps of those and the
bank keeps 378 ps for the wire to its input register. The tag fold, the half
select and the repeat compare come after that register. The bank's outputs
come straight from its registers and go to top registers over the same
distances, so the top takes 555 ps after the pin.

The critical paths inside the levels are known from the requirements. In the
top, the 512-bit line fans out into sixteen 34-bit adders and the compaction
crossbar in front of the ring macros. In the bank, the check stage holds the
256-way pseudo-LRU select, the victim choice and the macro write enables, and
the final revision adds the protect-bit and mark compares to it.


Sizes
-----

The bank was estimated at about 20,000 cells and the top at about 17,000 of
its own, about 97,000 placed cells in all with 20 macros, with the final
revision adding about 8% to the bank's logic. The flow's synthesis at
``QUEUE_DEPTH`` 8 gives the counts below, which replace those estimates as the
planned size.

.. list-table:: Synthesized size at QUEUE_DEPTH 8
   :header-rows: 1

   * - level
     - base
     - final
   * - bank
     - 20,789
     - 25,779
   * - top, own logic
     - 15,481
     - 15,383
   * - whole block, four banks and the top
     - 98,637
     - 118,499

The final top's count is from its synthesis on the earlier bank views and
constraints, and the base top's from the current ones, which give 98 cells
more. The final top has not been synthesized again.

The base revision is within 4% of the 20,000-cell bank estimate and the
whole base block within 2% of 97,000. The final revision is the miss. Its
victim filter, mark queue, retry path and the extra counters add 24% to the
bank instead of about 8%, mostly in the compares against every queued and
in-flight mark and the eight filter entries. Nothing was cut to bring it down.
The bank outline is sized from the final netlist, so the base fills less of
it (see `Bank size and macros`_).

.. list-table:: Flip-flops of a bank (estimate)
   :header-rows: 1

   * - unit
     - base
     - final
   * - pseudo-LRU, 512 x 3
     - 1,536
     - 1,536
   * - insertion queue, 8 x 60
     - 480
     - 480
   * - check and pending write stages, 2 halves
     - about 500
     - about 500
   * - lookup input, result and saved results
     - about 320
     - about 320
   * - counters, 32 bits each
     - 160
     - 320
   * - victim filter 8 x 23, mark queue 4 x 25, retry registers
     - 0
     - about 400
   * - AXI slave, configuration, sweep
     - about 100
     - about 100

``QUEUE_DEPTH`` moves the bank's size most. The first synthesis at 16 gave
27,680 cells for the final bank, and 8 gave 25,779, so an entry costs about
240 cells with its share of the oldest-first selection and the age logic.
Depth 8 is the accepted value nearest the 20,000-cell estimate, and it still
covers the credit loop (see `Insertion rate`_). The package ``eresma_pkg``
holds it, and ``REVISION`` reports it.


Verification
------------

A reference model of the whole block comes before the RTL. It is behavioral
SystemVerilog written from this document and the interface, and the bench
uses it to predict each lookup answer and the counters.

The self-checking top-level bench (``eresma_btb_tb``) is written from the
specification by someone other than the RTL's author. It drives all four sides
of the top and compares against the model. The bank is tested where it
stands, by the same bench with ``u_bank0`` as the bank's instance. The bench's
runs are:

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``smoke``
     - a few lines and lookups, register reads, latency on every response
   * - ``workload``
     - the workload of `Insertion rate`_, which prints
       ``FIGURE insertions_per_kcycle`` and ``FIGURE lookup_latency_cycles``
       and gives the activity for power
   * - ``hazards``
     - back-to-back insertions to one set, a write delayed by lookups, a
       lookup to a set with a write in flight, a hit and an insertion touching
       one set in one cycle, duplicates, the exact victim order, the 4 GB
       rule, candidates over six, filter repeats including a copy still in the
       pipeline, age drops
   * - ``review``
     - the failing cases of the design review
   * - ``final``
     - victim filter and hit protection, including the review cases of the
       final revision
   * - ``resets``
     - the reset tests of `Resets`_
   * - ``axi``
     - the whole register map, forwarding to each bank, counter clear,
       ``bank_enable``, ``fill_enable``, ``filter_enable``, and an AXI master
       that follows ``clk_axi_phase``

Each row of the design review names the run that covers it. The bench's goals
are at least 1,500 for ``insertions_per_kcycle`` and at most 5 for
``lookup_latency_cycles``. The measured figures go into the run records. All
runs together must reach 90% of the RTL's lines and branches, and the runs
must catch the mutants that the sign-off command draws.

Beside the bench, our short checks cover a scan shift simulation through
every chain, a short four-state simulation (Icarus) in which no control output
is unknown after reset, flat timing across the hierarchy, and the floorplan
and scan targets of this document that the sign-off command does not measure
(utilization, channel width, pin sides, macro orientation, chains, routing
layers and the SLVT share).


RTL freeze
~~~~~~~~~~

The RTL of both revisions is frozen from the commit that puts coverage and
mutants into CI. Coverage is then at least 96.8% of lines and branches at
both levels, and the mutant bars are met everywhere except the final bank
(23 of 30). The last change before the freeze came from a report: the early
sign-off run of the top found the lookup front end's ``lookup_target[1:0]``
registers unconstrained, because the banks drive those bits low and their
views have no arcs there, so the top no longer registers them. A later RTL
change needs a reason from a report, a review or a failing test, named in its
commit.


Sign-off
--------

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for
the bank and for the top, each run once per revision. The bank is run first,
then the top, which reads the bank's views. The limits come from the
requirements and are kept in the locked limits files of each level. The bank
and the top each get their share of the IR drop as their limit.

``make VARIANT=base signoff`` (and the same for ``final``) rebuilds both
levels of a revision to GDS from a clean checkout and runs the command on
the bank and then on the top. Our own checks run as ``make bank-scan-sim``,
``make four-state`` and ``make flat-timing``. The design is signed off when
both revisions give SIGNOFF PASS at both levels and our checks pass. Until
then, each miss stands in the pending list with its figure.

ECO
~~~

Each routed level goes through scripted ECO rounds before sign-off
(``make bank-eco``, ``make top-eco``): one on the bank, and on the top two
or more. The top's first round may leave routing violations, since its hold
buffers crowd the channel under the notch. Its second round reads the
first's result and violation report and only routes those nets afresh,
because new repeaters among the old wires there could not be routed. On the
base, a third round repairs the slew that the first round's placement
estimates hid, with a 10% margin and nothing else, and a fourth makes the
buffer at the end of the last slow wire smaller. Each later round must
route clean. On the final top the incremental routing of the first round
did not converge, so its first round removes every signal wire and routes
the whole top afresh, global and detailed, as the flow does. That routes
clean but moves setup by some tens of picoseconds, so the final's second
round repairs setup and slew on the new extraction and routes only the
changed nets. A round reads the routed database with its
own extraction, checks both modes at SS, TT and FF, makes a few edits, and
repairs slew, setup and hold in ``func``, then ``shift``, then ``func`` again.
Unchanged cells stay locked in place while the new and resized ones are
legalized, and only the nets whose pins changed, with their neighbours in the
row, are routed again. The router stops at 20 iterations.

The edits are:

* Both levels: a clock leaf with a pin within a margin of the clock slew
  limit gets a second buffer of the same size, fed from the same net, for
  the far half of its sinks or for a macro clock pin alone. On the base bank
  and the top, a pin counts at its worst corner with a margin of 20%. On the
  final bank that took in 20 leaves, most of which met the limit, and their
  moved arrivals cost setup and hold, so there a pin counts at TT, the corner
  that sign-off holds clock pins to, with a margin of 5% (four leaves).
* Both levels: a data net of at least 24 loads whose far loads arrive 40 ps
  or more after its driver, and that is either within 60 ps (top 40 ps) of
  failing setup or over 256 ps of slew, is split by location into groups of
  about 20 loads, each with a ``BUFx6f`` at its centre. The worst bank path
  (``check_row`` to the pseudo-LRU) ends on such nets of 36 to 104 loads,
  whose wire alone took 70 to 120 ps.
* Top: a port register more than 70% of the port skew window late, or 90%
  early, moves to a nearby leaf behind the same clock gates whose port
  registers sit near the mean, three to a leaf at most. Early registers
  with no such leaf get a ``BUFx4f`` of their own.

A repaired or new net has no extracted wire until it is routed. The round
therefore reads placement estimates first and the extraction over them, so
that every new net has at least an estimate. The slew margin of 20% covers
the difference between estimate and route.

CI runs the lock, design, bench, coverage and mutants checks at both levels
and revisions, the bank's flow through placement with ``signoff run
--early`` on it, ``signoff run --early`` on the top's synthesized netlist,
and the four-state simulation.


Final revision
--------------

The final revision is built and signed off in the base's outline. The outline
file, the pin-order files and the macro placement are the same files for both
revisions, so the final differs from the base only in the netlist. Its extra
logic (about 8%) is what the bank's 55% starting utilization was sized for,
and the insertion rate must hold in both revisions, which `Insertion rate`_
shows for the final revision with its marks.
