Eresma-BTB design review
========================

The architecture plan was reviewed against the requirements before any design
work. Each finding was worked through as a concrete failing case, and the plan
was then fixed. A second review of the revised plan found four more cases.
The changes to the architecture made since then were reviewed in the same way
and have separate rows. The run names in the last column are those of the
top-level bench, and "Eresma-BTB plan" gives the fixes in full.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - Insertion rate without margin. With the half picked by PC[12] and the
       bank by PC[3:2], a burst from one 4 KB page put every candidate in one
       half of each bank, and a line of cmp/b.eq pairs (b.eq 0x540001E0 at
       0x40_2004, branches in slots 1, 3, 5, 7, 9 and 11) used only banks 1
       and 3. The rate came to 1.0 per cycle, or 0.75 with lookups, against
       1.5.
     - high
     - The bank and half are hashed from the address (now PC[5:4] XOR PC[7:6]
       and PC[6] XOR PC[8]), and the halves work in parallel. The plan
       derives about 0.61 insertions per bank per cycle against 0.375.
     - ``workload`` (``insertions_per_kcycle`` at least 1,500), ``review``
       (the cmp/b.eq line)
   * - One busy half stopped the fill path. A fetch loop on ``b .``
       (0x14000000 at 0x40_1F3C) read one half every cycle, the head of that
       bank's queue never issued, the credits ran out and ``fill_ready``
       stayed low with seven eighths of the capacity free.
     - high
     - The bank issues the oldest candidate whose half is free, a candidate
       that has waited 240 to 256 cycles is dropped and counted, and a
       repeated lookup of a half is answered from its saved result.
     - ``review`` (the one-address loop, and a 512-byte-stride lookup stream
       that holds one half, each with insertions to the other halves still
       completing and the drops counted)
   * - Marks multiplied (final). A loop that hit one unprotected entry every
       two cycles queued a new mark for each hit, because a mark takes three
       or four cycles to write, so the mark queue filled with copies.
     - high
     - A mark whose {set, way} is already queued or in flight is not queued
       again.
     - ``final`` (a loop on one entry gives ``MARKS_WRITTEN`` of 1)
   * - A hit entry was evicted by a write already under way (final). An
       insertion to set S chose way w of entry X, lookups then held the half,
       one of them hit X and queued a mark, and the delayed write overwrote X.
     - high
     - In the cycle of the write the victim's {set, way} is compared with
       every queued and in-flight mark. On a match the write is cancelled,
       counted, and the candidate goes through the read and check again.
     - ``final`` (a same-set pair with the hitting lookup placed in every
       cycle between check and write, X survives)
   * - The mark queue could not be bounded (final). Lookups that hit D + 1
       different unprotected entries of one half, one per cycle, overflowed a
       mark queue of depth D, because lookups always win the half and no mark
       could drain. A lost mark left a reported hit unprotected.
     - high
     - When the mark queue has no room, the lookup is answered as a miss and
       counted (``MARK_FULL_MISSES``), so every hit on the ports is
       protected.
     - ``final`` (five entries of one half against the queue of four, then a
       check that no reported hit is later evicted)
   * - Clearing the protect bits evicted hit entries (final). After all four
       ways of a set were hit, the plan dropped the next candidate and
       cleared the bits, so the candidate after it evicted an entry that had
       been hit.
     - high
     - The candidate is dropped and counted (``PROTECTED_DROPS``) and the
       bits stay set.
     - ``final`` (four ways hit, then two candidates to the set, all four
       entries remain)
   * - The top's AXI4-Lite port had no clock or phase at its boundary. A
       master whose divider was one ``clk`` cycle off launched at 1111 ps,
       missed capture by about 60 ps and could sample one ready twice. A
       reset of ``rst_n`` alone could also move the ``clk_axi`` edges.
     - high
     - The phase leaves the top on ``clk_axi_phase`` (south edge), and the
       phase toggle is reset by ``axi_aresetn`` alone.
     - ``axi`` (a master that follows ``clk_axi_phase``), ``resets``
       (``rst_n`` alone in mid-AXI traffic), sign-off timing of the AXI ports
       against ``clk_axi``
   * - The lookup latency was miscounted. The plan listed six stages, with a
       broadcast register, against the limit of five.
     - medium
     - The broadcast register is removed. There are five stages and the
       latency is 5 in every case.
     - every run (an assertion on each response), ``workload``
       (``lookup_latency_cycles`` at most 5)
   * - The spine between P3 and the bottom row had more nets than tracks.
       About 373 nets ran through 12 um that held about 328 usable tracks on
       M4 and M6.
     - medium
     - That stretch is a plain channel without cells, so M2 is free too, and
       the AXI address and write-data wires are shared by the four bank
       ports. With the ports as they are now the count is still about 373
       against 481 tracks, or about 360 after the router's reserve, so the
       global route decides.
     - the top's global route at its first placement, with the channel's
       overflow and net count in the run record
   * - Port correction. The requirements give the bank's lookup port as
       valid and a 48-bit address in, and hit, type and a 48-bit target out,
       which the plan did not use.
     - low
     - The bank takes that port, with the tag fold and target bits 47:32
       made inside the bank.
     - ``smoke``, and the bank's sign-off with the bench at ``u_bank0``

Three suspicions of the first review were not shown as failing cases and are
left to our tests. The dispatcher's one-line look-ahead may fall short
when several lines in a row carry two or more candidates for one bank, which
the ``workload`` rate covers. The bank's utilization needs an average cell of
about 0.125 um2, which the first synthesis checks. Six-candidate lines fill
the ring in about 170 cycles, after which ``fill_ready`` throttles the L2
path, as the link allows.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - A lookup by 16-byte fetch block could only find a branch in the
       block's first word. Entries were placed by word index (PC[12:2]), so
       a branch at 0x1008 was stored where a lookup of block 0x1000 never
       looked.
     - high
     - Entries are placed by fetch block (bank PC[5:4] XOR PC[7:6], set
       PC[14:6], half PC[6] XOR PC[8], slot in tag field bits 13:12), and a
       lookup returns the branch with the smallest slot at or after its
       address within its block.
     - ``review`` (a branch at 0x1008 is found by lookups of 0x1000, 0x1004
       and 0x1008, and not by 0x100C)
   * - An AXI-domain reset cleared nothing. The phase toggle was held by
       ``axi_aresetn``, so ``clk_axi`` stopped while it was low, and the
       synchronously reset AXI registers saw no edge. A write response with
       BVALID high stayed pending through the reset.
     - high
     - The toggle keeps running while ``axi_aresetn`` is low and restarts at
       the synchronized release, and the AXI domain stays in reset for four
       more ``clk_axi`` cycles, so the banks' clocks are back in phase first.
     - ``resets`` (``axi_aresetn`` low for 20 ``clk`` cycles while BVALID is
       high, BVALID falls and the registers return to their reset values, and
       a start from a random state)
   * - A hit entry was evicted past the re-check (final). Insertion I chose
       way 2 while lookup L read the set. L hit way 2 in the next cycle, but
       its mark was not yet queued when I's write compared against the marks,
       so the write evicted an entry that was reported as a hit.
     - high
     - The pending write waits while a lookup of its set is in its compare
       cycle, or in the bank's result stage with a hit on the victim way,
       until that hit has reached the mark queue. The re-check then cancels
       the write, and the candidate is read and checked again.
     - ``final`` (I chooses way 2 while L reads the set and hits way 2, and
       the entry survives)
   * - A cancelled write reached the macro through the bypass (final). I1
       and I2 went to one set, lookups held the half, and a lookup hit way 2.
       I1's write was cancelled, but I2 had taken I1's rows through the
       same-set bypass and wrote them over the protected entry.
     - none
     - Does not arise. There is no row bypass, because a half issues only
       when its check stage and pending write are empty, so I2 reads the set
       from the macros after I1 has written or been cancelled.
     - ``final`` (I1 and I2 to one set, lookups holding the half, the first
       hits way 2, and the protected entry survives)

Later changes
-------------

The write hold and the ``clk_axi`` phase change are the fixes of the second
review above. The other changes made since are these.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - change and failing case
     - severity
     - fix or reason for none
     - covered by
   * - Entries placed by 16-byte fetch block. No failing case was found. A
       block with four branches fills all four ways of its set, and the
       lookup compare gains a slot priority select in the compare cycle.
     - none
     - The plan shows that a line's blocks go to four banks and a fetch
       stream visits each half once in eight blocks, so the rate budget
       holds. The compare cycle is timed at sign-off.
     - ``review``, ``workload``, bank timing at sign-off
   * - One read-check-write pipeline per half, issue only with the half's
       check and pending write empty, and no row bypass. No failing case was
       found. The rate of a half falls from about 0.44 to 1/3 insertion per
       cycle before lookups.
     - none
     - With lookups the plan derives 0.61 insertions per bank per cycle
       (0.58 in the worst case) against 0.375. Back-to-back insertions to one
       set see each other through the macros.
     - ``workload``, ``hazards`` (back-to-back insertions to one set, a
       write delayed by lookups)
   * - Sizes: ``QUEUE_DEPTH`` of 16 (to be set within 8 to 24 from the first
       synthesis), age limit of 240 to 256 cycles, mark queue of 4, victim
       filter of 8. A lookup stream that holds one half makes that half's
       candidates wait until they are dropped, and a stream that hits five
       unprotected entries of one half answers the fifth as a miss.
     - low
     - Both are intended and counted (``AGE_DROPS``, ``MARK_FULL_MISSES``).
       The workload keeps queue waits near 13 cycles at the depth of 8 that
       the first synthesis chose, far below the age limit.
     - ``review`` (age drops), ``final`` (mark queue full), ``workload``
   * - Pseudo-LRU tree encoding and victim rule made precise. No failing
       case. Without an exact rule the model and the RTL could choose
       different victims.
     - none
     - The plan gives the bit meanings, the touch update, the reset value and
       the order of choice with ineligible ways.
     - ``hazards`` (the exact victim order in a quiet phase)
   * - The workload behind the rate stated once. No failing case. Without it
       the 1.5 figure could not be measured.
     - none
     - The plan gives the lookup stream, the fill stream, the warm-up and the
       window.
     - ``workload``
   * - Later change: ``QUEUE_DEPTH`` set to 8 after the first synthesis
       gave 27,680 cells for the final bank at 16, against the estimate of
       20,000. The shallower queue absorbs less of a burst's unevenness
       between banks.
     - low
     - Depth 8 still covers the six-cycle credit loop at 0.61 insertions per
       cycle, and the ring takes the rest of a burst. The bench measures
       1,875 insertions per 1,000 cycles at depth 8 in both revisions.
     - ``workload``
