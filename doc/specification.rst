Design specification
====================

The design is the protocol trigger of a display-test oscilloscope. It takes
the four main-link lanes of a DisplayPort link from the front-end
deserializer, decodes and deskews them, and merges them into one 16-symbol
word per core cycle. The top parses transfer units and secondary-data packets
in that word, runs an eight-stage trigger sequencer on symbol conditions and
packet events, captures packet bytes around a trigger and sends trigger
records to the acquisition logic. It also decodes the AUX channel and talks to
the host over two 32-bit streams that carry configuration commands and their
responses.

It is built in IHP SG13G2 at 140 MHz as two hardened levels. The lane
partition ``dptrg_lane`` is hardened once and placed four times (``u_lane0``
to ``u_lane3``). The top ``dptrg_top`` holds the four partitions, its own
logic and three SRAMs. What can be seen at the ports and in the registers is
given in the interface specification, and this document refers to it by
section rather than repeating it.

Data flow
---------

A symbol takes the following path from a lane pin to a trigger record.

#. The deserializer delivers 40 bits per ``clk_lane`` cycle on each lane. The
   lane partition finds the K28.5 comma, cuts the bits into four 10-bit codes,
   decodes them and descrambles the data symbols.
#. The four symbols with their error flags, four markers and a timestamp form
   a 64-bit deskew word, which is written into a 256-word dual-clock FIFO on
   ``clk_lane``.
#. On ``clk_core`` the partition reads the FIFO, runs its comparators on each
   word it reads and hands the word and its hits to the top through
   registered ports.
#. The merge hunts each lane to a blanking start (BS), locks the four lanes
   when their timestamps agree, and then reads them in lockstep. It rotates
   each lane by 0 to 3 symbols so that the BS falls at the same symbol time on
   all lanes, and forms a merged word of four symbol times of four lanes.
#. The parser frames transfer units and secondary-data packets and corrects
   packet headers with their RS(15,13) parity. The sequencer judges its stage
   conditions at each of the four symbol times of the word in order.
#. When the final stage is met, the sequencer puts a trigger record into the
   record FIFO and triggers the capture, which keeps the merged words around
   the trigger in a ring of 256 words.

At HBR2 each lane delivers 135 million words per second and the merge takes
up to 140 million, so the merge keeps up with the link and forms one merged
word per lane word without a stall. Code and disparity errors, and the hits of
lanes that are aligned, reach the sequencer from each word read, whether the
merge is locked or not. A lane that never locks therefore cannot hide its
errors from a trigger.

Lane partition
--------------

The partition has a lane side on ``clk_lane`` and a core side on
``clk_core``. The lane side does the comma alignment, decoding, descrambling
and the write side of the deskew buffer. The core side holds the read side of
the buffer, the hunt logic, the comparators, the counters, the configuration
registers and the memory BIST controller. Only the data in the macros, the two
pointers and the resets cross between the clocks. The lane side has no
configuration registers, because a setting there would need another crossing.

=============================================== ===== ======== ============ ======
unit                                            clock planned  synthesized  flops
=============================================== ===== ======== ============ ======
comma alignment                                 lane  1,500    1,188        241
8b/10b decode, disparity and code checks        lane  1,200    1,561        112
descrambler                                     lane  1,000    494          75
deskew write side                               lane  700      293          135
deskew read side, hunt, port registers          core  1,200    673          269
comparators, 8                                  core  8,000    4,376        0
counters and configuration registers            core  1,200    2,762        804
memory BIST                                     core  500      318          43
reset synchronizers, macro wrappers             both           42           6
total                                                 15,300   11,707       1,685
=============================================== ===== ======== ============ ======

The planned counts are those of the plan before the first synthesis. The
synthesized counts are cells without the synthesis buffers, which the
floorplan removes, from a synthesis of the frozen RTL (commit 66e64d5) that
keeps the module hierarchy: flow/synth.tcl with ``read_slang
--keep-hierarchy`` and ``synth`` without ``-flatten``. The module boundaries
keep that run from optimizing across units, so its total is higher than that
of the flow's flat synthesis, which has 9,608 cells without buffers (11,223
with its 1,613 buffers and the two macros, run lane-routed-fifth). The flop
counts are the same in both.

The largest differences are in two units. A comparator is 547 cells here and
about 340 in the flat synthesis (run lane-c12-first), against the 1,000
planned, partly because its pattern and mask registers are counted with the
configuration registers. Those registers are 584 flops (8
comparators of four 18-bit symbol patterns with masks, and 8 enables), which
is why the counters and configuration registers take 2,762 cells instead of
1,200. The descrambler and both sides of the deskew buffer came out at about
half of the plan.

Comma alignment
~~~~~~~~~~~~~~~

The aligner keeps the last nine bits of the previous valid cycle in front of
the 40 new bits and searches this 49-bit window for K28.5 of either disparity
at all ten bit offsets. A comma fixes the offset, and a 40-bit shifter then
presents four whole codes per cycle. The rules for moving the lock to another
offset and for losing it after three cycles of code errors are given in the
interface specification, section Comma alignment. A comma loss clears the
aligned marker and makes the descrambler wait for a new seed.

Decoding
~~~~~~~~

Four 8b/10b decoders work in one cycle. The running disparity is carried
through the four positions and on to the next cycle, so only the disparity
bit forms a chain across the decoders. Each symbol gets a code-error flag and
a disparity-error flag. A code that is not in the tables decodes as data
``00h`` with K clear, so the comparators never see an undefined symbol.

Descrambling
~~~~~~~~~~~~

The descrambler is the DisplayPort scrambler LFSR, advanced eight steps per
symbol and 32 per cycle, K symbols included. An SR can arrive in any of the
four positions, so the next state is formed for no SR and for an SR in each
position, and the position of the SR selects one. The symbols after the SR in
the same word are descrambled from the seed ``FFFFh``.

The descrambler also keeps a seeded bit and a count of lines. A lane
reset or a comma loss clears the bit, and the first SR after that sets it.
Each SR clears the count. The source replaces every 512th BS with an SR, so
512 lines without an SR mean that one was missed, and the bit is cleared again.
A line counts once, also where enhanced framing opens it with two BS
(interface specification, section Descrambling).
The aligned marker of a deskew word is set only when the comma is locked and
the descrambler is seeded. The data of a lane without it is descrambled
wrongly, so the top ignores that lane's hits and data-derived events.

Deskew buffer
~~~~~~~~~~~~~

The deskew buffer is a dual-clock FIFO of 256 words of 64 bits. Bits 31:0 of a
word go to one 256x32 two-port macro and bits 63:32 to the other, and both
macros share the write address and the read address. Port A writes on
``clk_lane`` and port B reads on ``clk_core``, so the data crosses inside the
macros. The write and read pointers have nine bits (eight of address and a
wrap bit) and cross as Gray codes through three-flop synchronizers. The
reason for the third flop is given under Resets.

The lane side never waits. A word that finds the buffer full is dropped, and
the next word written carries the dropped marker. The write side judges
fullness against the committed read pointer, so a word that the core side has
read ahead but not yet delivered keeps its place.

The timestamp is the low 16 bits of a ``clk_lane`` cycle counter that starts
at the release of the lane reset. The four partitions share ``clk_lane`` and
``rst_lane_n``, so their counters agree to within one count. The one count
comes from the reset synchronizers of two partitions, which can release on
different edges.

Read side and hunt
~~~~~~~~~~~~~~~~~~

A strobe taken by the partition's input register at edge 1 applies the SRAM
address at that edge. The macro samples it at edge 2, the read data is
registered next to the macro pins at edge 3, and the word leaves with its hits
at edge 4. Strobes in successive cycles deliver words in successive cycles.
``rd_level`` counts the words written and not yet committed, where a word is
committed once it has been delivered as read or as discarded.

A hunt reads on its own and delivers each word as discarded until the word at
the head holds a BS. The lane then holds that word, raises ``rd_ready`` and
reports the word's timestamp and the position of its first BS. The pipeline
prefetches, so up to two words beyond the held word have already been read.
The read pointer is set back to the held word, and because the write side
sees only the committed pointer, those words are simply read again later. The
rules for a hunt request while holding, streaming or hunting are given in the
interface specification, section Hunt.

A lane that holds does not read, so its buffer fills. Once ``rd_level``
reaches 192 while the lane holds, it hunts on by itself to its next BS and
counts the event. A lane that waits for a slower lane therefore moves on to a
later line instead of dropping words. The 64 words above the mark leave about
470 ns at 135 MHz, far more than the pointer synchronizers take.

Comparators
~~~~~~~~~~~

Each comparator matches four consecutive symbols against a pattern of eight
data bits and the K flag per symbol, with a mask bit for each pattern bit. It
is evaluated at the four positions of each word over a window of seven
symbols, the last three of the previous committed word and the four of the
current one, so a pattern may span a word boundary. A hit at position ``p``
marks the position of the pattern's last symbol. Hits leave the partition as
one bit per comparator and position, so that the merge can rotate them with
the symbols.

The previous word is loaded from each committed word, discarded ones
included. Its valid bit is cleared by either reset and by a word with the
dropped marker, and while it is clear positions 0 to 2 cannot hit. A hunt does
not clear it. The words that a hunt discards are consecutive, so the word held
at a BS directly follows the last word discarded, and a pattern such as three
data symbols followed by BS is still found across that boundary.

The comparators are evaluated in the same cycle as the partition's output
register, which the deskew latency needs. ``COMPARATORS`` is 8 (6 to 12 are
allowed), which gives 32 symbol conditions across the four lanes. The eight
comparators and their pattern registers are about half of the partition's
cells.

Counters and configuration registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core side keeps the lane registers of the interface specification,
section Lane registers. They are reached through the ``cfg_*`` port, which is
registered on entry, and a read answers at edge 2. The four event counters
saturate. Registers and counters are on ``clk_core`` and keep their values
through a lane reset.

Memory BIST
~~~~~~~~~~~

A March C- controller on the core side tests both deskew macros together
through their BIST ports. The BIST clock pins of both macro ports take
``clk_core``, so the whole run is on one clock. The macro's datasheet forbids
any access in the cycle before and the cycle after a change of
``A_BIST_EN``, and the lane side writes every cycle and cannot be stopped. A
run therefore starts only while ``rst_lane_n`` is asserted, as seen through
the core side's synchronizer. Any other request is refused and flagged in
LANE_STATUS. How the run interacts with the lane reset is described under
Resets.

Top
---

=================== ==================================================== ======== ============ ======
unit                function                                             planned  synthesized  flops
=================== ==================================================== ======== ============ ======
merge               hunt and lock, lockstep reads, rotation, 16-symbol   2,500    5,316        1,410
                    merged word and its hits, realignment
parser              transfer-unit and secondary-data-packet framing,     3,000    871          207
                    RS(15,13) header correction in two stages
sequencer           8 stages judged per symbol time, occurrence          3,000    9,837        528
                    counters and timeouts
capture             ring of 256 words of 128 bits over two 256x64        600      1,306        363
                    macros, read-back
AUX                 synchronizer, Manchester decode, framing, log in a   1,000    1,130        274
                    256x32 macro
configuration       host command decode, lane register bus, responses    2,500    1,842        461
register file       top registers, sequencer stage settings, counters,            5,888        1,734
                    read-back
trigger records     8-entry record FIFO at the west edge                 800      3,054        525
memory BIST         one controller for the three top macros              600      245          38
other               reset synchronizer, connections at the top                    58           2
total                                                                    14,000   29,547       5,542
=================== ==================================================== ======== ============ ======

The counts are taken as for the lane partition, from the same synthesis with
the module hierarchy kept, without the synthesis buffers, the four partitions
and the three macros. The plan counted the register file with the
configuration unit. The flow's flat synthesis has 27,804 cells without
buffers (35,272 with its 7,461 buffers, the macros and the partitions) and
5,498 flops, 44 fewer than here, because it merges registers that always hold
the same value, such as the four lane strobe registers (run top-trial-tree).

The top is about twice the plan, and four units account for it.

- The register file holds the eight sequencer stages' settings, 1,352 flops
  (four 32-bit mask words, a mode bit, a 16-bit count and a 24-bit timeout per
  stage), which the plan did not count. With the event and cycle counters and
  a read-back registered in three steps, it comes to 5,888 cells.
- The sequencer judges its stages at each symbol time in order (review
  finding R5). To fit the period it registers the match of every stage at all
  four symbol times, and for every stage and symbol time at which that stage
  could be met it resolves the rest of the word in parallel. The current
  stage then only selects one outcome. This gives 9,837 cells against the
  3,000 planned for a sequencer that steps once per word.
- The record FIFO takes up to four records in one cycle, so every bit of each
  of its seven entries selects among four records, with the rank and room
  logic that decides which records enter (3,054 cells).
- The merge registers each lane's word and hits on entry, keeps the previous
  word and hits of every lane for the rotation, and registers the merged word,
  its hits, the sequencer's condition hits and the six pairwise timestamp
  differences (run top-c8-strip), which gives 1,410 flops.

The parser came out smaller than planned. Its RS(15,13) decoder over GF(16) is
431 cells with 90 flops.

Merge
~~~~~

With merge enable set, the merge sends a hunt request to all four lanes and
waits until all four hold. It then compares their timestamps with the newest
of them. A lane more than 128 counts older hunts on to its next BS, and the
merge waits again. When all four lie within 128 counts, the lock is taken and
the rotation of each lane is its ``rd_bs_slot``. A window of 128 words (512
symbols) is far wider than the skew a DisplayPort link allows.

As an example, lanes 0 to 2 hold at timestamps 5,000, 5,002 and 5,001, and
lane 3 at 4,100 because its previous BS arrived after the hunt began. Lane 3
is 902 counts older than the newest and hunts on. It holds again at about
5,003, and the lock is taken.

The window alone cannot tell skew from a line on short lines. At 640x480 and
18 bits per pixel on four lanes a line is 450 symbols, 112.5 words a lane,
well inside the window. All four lanes start a hunt at the same place in the
stream (after a lane reset, at a lock end, at merge enable), and when a
blanking start falls between the lanes' first words, some lanes hold it at
once while the others have passed it and hold the next line's. The merge
therefore also measures each lane's hunt from the first word that it delivers
after its hunt request. A lane that holds a BS less than 16 counts into its
hunt, while another lane has hunted 32 counts without a blanking start, holds
the line before and hunts on at once. For example, a lane reset is released
between the blanking starts of lane 0 and of lane 3, which lags by 6 symbols.
Lane 3 holds its BS of line ``n`` in its first word, and lanes 0 to 2, which
lost theirs to the reset, hunt 110 words on to line ``n + 1``. Once lane 0 has
read 32 words, lane 3 hunts on, and all four lanes lock on line ``n + 1``.
Hunt lengths are taken within a lane, so they do not depend on when each
lane's timestamp counter started, which differs after a lane BIST.

Enhanced framing opens a line with two BS three symbols apart (BS BF BF BS).
With the opening BS at position 1 to 3 of a lane word the closing BS lies in
the next word, so a hunt that starts at that next word stops at the closing BS,
and so does a lane sent on from a held opening BS by the rule above, by the
skip rule after a slot mismatch or by a drain restart. The merge keeps the BS
positions of each lane's latest delivered word, read or discarded, unless the
lane delivered it at ``rd_level`` 192 or more, as explained below. A lane
holds the word after its latest delivered one, however many cycles with
``lane_valid`` at 0 lie between them, so a hold one position before one of
those BS is the closing BS, and the lane hunts on at once. Every lane then
holds the opening BS, and a lane that was sent on from the closing BS has
passed its line's start, so the lanes meet on the next line by the rule above.
For example, with lanes 0 to 2 at rotation 0 and lane 3 at rotation 3, a
REALIGN whose hunt starts at the word after lane 3's opening BS finds lane 3 at
the closing BS and lanes 0 to 2 hunting on: lane 3 hunts on at once, and all
four lock on the next line. A lane reset clears the lane's buffer, so the merge
forgets a lane's BS positions when it sends it a hunt request again after the
reset. A lane whose first word after the release holds only a closing BS then
locks there, and the first merged word ends that lock in a slot mismatch and a
second lock, before any lane is accepted again.

With the lanes at most 8 words (32 symbols) apart, the lock pairs the blanking
starts of one line on every line of at least 48 words (192 symbols) a lane,
which covers every line that DisplayPort sends. Lanes up to the window's 128 words
apart lock on one line when the line is longer than 128 words plus their
skew, though a lane that holds at the start of its hunt may then cost a line.

While locked, the merge strobes the four lanes in the same cycle whenever each
has a word that is not yet strobed. For a lane with rotation ``r``, merged
word ``j`` takes positions ``r`` to 3 of the lane's word ``j`` and positions 0
to ``r - 1`` of its word ``j + 1``. With the BS of lane 0 at position 2, for
example, symbol times 0 and 1 of lane 0 come from positions 2 and 3 of word
``j`` and symbol times 2 and 3 from positions 0 and 1 of word ``j + 1``. The
hits are rotated with the symbols. The merged word holds lane ``l``'s symbol
at symbol time ``t`` at index ``4t + l``.

The lock ends, REALIGNS counts, a link record is sent and all four lanes hunt
again, when one of these happens:

- a merged word holds BS at a symbol time on some lanes but not on all four
  (slot mismatch)
- the four lanes do not all deliver a strobed word in the same cycle (lost
  word)
- a lane delivers a word with the dropped marker after the lock's first word
  (lost word)
- a lane's ``rd_level`` reaches 192 (high-water mark)
- the host writes REALIGN

The high-water rule covers a lane that stops while the merge is locked. The
merge needs a word from each lane, so without the rule the other three lanes
would fill and drop words while the lock stayed in place. With it the lock
ends at 192 words, well before a drop. The lanes that keep running then hold,
pass the mark and drain. Once every lane is below 64 words, the merge sends a
hunt request to the draining lanes, which stop at their next BS, while a lane
that holds a BS that it reached without passing the mark keeps it. A request
to every lane would make a lane that holds the next blanking start discard it
while the draining lanes stop at it, and the lanes would then miss each other
by a line on every line.

Words are lost to a full buffer when the merge stops reading, which is what
clearing merge enable does. The lanes that lead in the stream fill first and
lose more words, so after the loss the lanes' words no longer come from the
same symbol times, and the lock must not run across it. At 40.5 MHz, for
example, a hunt discards words at the core rate while the lane side writes
one every 3.5 core cycles, so a full buffer's level falls by only 0.7 for
each discarded word. A lane whose first BS lies more than about 90 words
into its full buffer therefore holds it below the high-water mark and does
not drain, and the lock can be taken on words from before the loss. The
word written after a loss carries the dropped marker. When a lane delivers
such a word under the lock, the merge ends the lock before the word is merged
with the lane's previous word, and hunts again. The lock's first word is
exempt, because it is merged only with the words after it. The closing-BS
rule reads the word before a hold in the same way, so it keeps no positions
from a word that the lane delivered at ``rd_level`` 192 or more. A word is
followed by a loss only when the buffer filled while that word stood at the
head, or within the few words that the pointer synchronizers lag, so such a
word is delivered near 256. The price is a lock on old words and one more
realign record after merge enable is set again over full buffers. The
high-water mark keeps the buffers from filling while the merge is enabled.

A hunt that has not locked within HUNT_TIMEOUT cycles of its start (100,000
after reset, about 714 us) counts, sends a link record and starts again. A
hunt starts at merge enable, at a lock end, at a write to REALIGN and at the
timeout. The drain restarts do not start a hunt, so with a lane stopped the
timeout starts the hunt again every HUNT_TIMEOUT cycles until the lane
returns.

A slot mismatch usually means that one lane slipped a symbol. That lane keeps
its comma lock and its aligned marker, but its descrambler is now out of step
and stays so until its next SR, which may be 512 lines away. The mismatch does
not show which lane slipped, so the top blocks all four. A blocked lane's
words are not accepted up to and including the word with the SR marker set,
and are accepted again from the next word. A merged word takes a lane's
symbols from two lane words, so each symbol keeps the acceptance of its own
lane word, and a merged word can hold symbols of a lane from before and from
after its SR word. The hits of symbols that are not accepted and the
data-derived parser events made from them are ignored, and so are the
K-symbol events of lane 0 symbols that are not accepted. STATUS bits 9:6 show
which lanes are accepted as aligned. The exact lock rules and event numbers
are in the interface specification, sections Merge and lock and Aligned
lanes.

Parser
~~~~~~

The parser reads each merged word in symbol-time order, lane 0 first within a
symbol time. It reports a K-symbol event at the symbol time at which lane 0
carries the symbol, since a K symbol is sent on all lanes at once.

An SDP header follows SS. The next symbol time carries the header bytes HB0 to
HB3 on lanes 0 to 3 and the one after carries the parity bytes PB0 to PB3.
HB0 to HB3 and PB0 form a shortened RS(15,13) codeword of ten nibbles over
GF(16). The decoder has two pipeline stages. The first forms the two
syndromes, which are the codeword evaluated at 1 and at alpha. The second
divides them to find the position of a single nibble error and corrects that
nibble when the position lies among the ten. The header is reported at the
parity symbol time as good, fixed or bad, with a packet record that carries
the corrected bytes. A header and its parity may fall into two successive
merged words, so the parser carries the header bytes across the word
boundary.

Sequencer
~~~~~~~~~

The sequencer has eight stages. Each stage selects bits of a 128-bit
condition vector formed per symbol time (hits, parser events, errors and link
events, listed in the interface specification, section Sequencer), matches
on any or on all of them, and has an occurrence count and a timeout.

A word holds four symbol times, and the active stage is judged at each of
them in order. Each matching symbol time adds one to the count. A stage that
reaches its count is met at that symbol time, and the next stage is judged
from the following symbol time of the same word. Several stages can therefore
be met in one word. For example, a stage armed on BS followed by a stage on
VB-ID fires in the word that holds both, and a count of 1,000 matching symbol
times is met at the 1,000th of them, not after 1,000 words.

To fit this into the clock period, the match of each stage at each symbol
time is formed in one pipeline stage. The walk through the four symbol times,
with the count compares, follows in the next, so it only selects among
precomputed bits.

Capture
~~~~~~~

The capture buffer is a ring of 256 words of 128 bits in two single-port
256x64 macros, the low eight bytes of the merged word in one and the high
eight in the other. With capture armed, each merged word is written at the
next address. When the sequencer fires, the merged word that holds the firing
symbol time is the trigger word. CAPTURE_POST more words are written, and
then capture stops, sets done and sends a capture record. Each word reaches
the macros' data pins through three registers and its write is decided there.
The sequencer's fire for a word comes four cycles after it, a cycle after the
word reached the pins, so the fire stops the writes right after the last of
the CAPTURE_POST words. The host
reads the ring over the host stream once capture is done. A read while capture
is still running is answered with status 3, so a host read never competes with
a capture write for the single port.

AUX decoder
~~~~~~~~~~~

``aux_in`` passes a two-flop synchronizer on ``clk_core``. The decoder
measures pulse widths in ``clk_core`` cycles against AUX_HALF_BIT, which is 70
after reset and so gives half bits of 0.5 us and the 1 Mbit/s of the AUX
channel. Widths within 25% of nominal are accepted, except that the sync
end's low, which lasts 2 or 2.5 bit times with the first data bit, is split
at 2.25 bit times as measured over the preamble. The decoder frames the
preamble, sync, bytes and stop of a transaction and writes the bytes to the
256x32 log macro, followed by a trailer word with the byte count and the time.
A transaction ended by a framing error logs nothing and counts in AUX_ERRORS.

Configuration
~~~~~~~~~~~~~

The configuration unit decodes host commands from ``host_in``, runs each on
the top registers, on a lane's registers over its ``cfg_*`` port, or on the
capture and AUX log macros, and sends one response per command, in order. A
new command is taken only when no earlier response is waiting. The command
and response formats are in the interface specification, section Host
commands, and the registers in section Top registers.

Record FIFO
~~~~~~~~~~~

Trigger, capture, packet and link records enter an eight-entry FIFO at the
west edge. Up to four records made in one cycle enter in the order trigger,
capture, packet, link. A record that finds the FIFO full is lost and counts
in RECORD_DROPS.

``trig_ready`` drives the load enable of the output register directly. A
ready taken through an input register would arrive a cycle late, so the
output register would offer a record that had already been taken, or skip one
that had not. The direct path has 3.3 ns (7.143 ns less 0.21 ns of uncertainty
and 3.6 ns of input delay). ``host_out_ready`` works the same way on the
response stream and has 4.0 ns.

Top BIST
~~~~~~~~

A second March C- controller tests the two capture macros and the AUX log
macro. It holds capture and AUX logging off while it runs, may be started at
any time, and leaves the contents of the three macros undefined.

Deskew latency
--------------

The requirements allow at most eight core cycles from the merge's read strobe
to the registered merged word. A rotated merged word takes symbols from lane
words ``j`` and ``j + 1``, so the latency is counted from the strobe of word
``j``, with word ``j + 1`` strobed one cycle later. The design needs seven
edges.

==== ===== ==================================================================
edge level step
==== ===== ==================================================================
0    top   strobe of word ``j`` registered in the merge
1    lane  strobe taken by the port register, SRAM address and read enable
           applied (the merge registers the strobe of word ``j + 1``)
2    lane  SRAM samples the address
3    lane  read data registered next to the SRAM pins
4    lane  comparators, output register with word and hits
5    top   merge input register, after up to 0.9 mm of wire
6    top   word ``j + 1`` in the merge input register
7    top   rotation over words ``j`` and ``j + 1``, merged word register
==== ===== ==================================================================

The spare edge is kept as margin. With the comparators in a stage of their
own the count would be eight, with nothing left for any later stage, so they
share the cycle of the partition's output register. The wire from that
register to the merge input register is up to 0.9 mm long and has a whole
cycle. The interface specification, section Deskew latency, gives the limit
that the project's latency check holds the design to.

Clocks and resets
-----------------

Clocks
~~~~~~

============ ================ ============= ================================== ==========================================
clock        frequency        SDC period    enters                             reaches
============ ================ ============= ================================== ==========================================
``clk_core`` 140 MHz          7.140 ns      north edge centre (clock root)     top registers, three top macros, the
                                                                               partitions' ``clk_core`` pins
``clk_lane`` up to 135 MHz    7.400 ns      south edge, in the centre channel  each partition's ``clk_lane`` pin, along
                                                                               the south margin
both, shift  20 MHz           50 ns         from the tester                    all scan flops
============ ================ ============= ================================== ==========================================

``clk_lane`` is the link's symbol rate over four. It runs at 40.5 MHz for RBR,
67.5 MHz for HBR and 135 MHz for HBR2, and it is asynchronous to
``clk_core``. The ``clk_core`` pins of the partitions sit at the corner
nearest the top's centre. The limits of 0.7 ns of skew and 5.1 ns of
insertion delay hold for the whole ``clk_core`` tree, partition insides
included, so the top balances its own sinks against the insertion delay of
the partitions. ``clk_lane`` has no paths between partitions, so each
partition's lane tree is balanced on its own.

Only the following signals cross between the clocks. All crossing paths are
constrained with ``set_max_delay`` of 7.0 ns and a false hold path. The 7.0 ns
keeps the bits of a Gray pointer within one destination cycle of each other.

=========================== ================== ============================================
signal                      direction          synchronizer
=========================== ================== ============================================
deskew data                 lane to core       inside the two-port macros
write pointer, Gray         lane to core       three flops on ``clk_core``
committed read pointer,     core to lane       two flops on ``clk_lane``
Gray
``rst_lane_n``              to core side       two flops, used as a synchronous clear
``rst_core_n``              to lane side       the lane side's reset synchronizer
BIST hold                   core to lane       the lane side's reset synchronizer
``aux_in``                  to ``clk_core``    two flops
=========================== ================== ============================================

Resets
~~~~~~

``rst_core_n`` and ``rst_lane_n`` are asynchronous and active low, and each
level synchronizes them itself (asynchronous assertion, release after two
edges, held inactive in scan mode). In a partition both raw resets reach both
clock sides, so the FIFO is cleared on both sides whenever either reset is
asserted, and each side leaves reset on its own clock with both pointers at
0.

==================== ======================== =================================== ==================================
reset                lane side of each lane   core side of each lane              top
==================== ======================== =================================== ==================================
``rst_core_n`` alone cleared at once          cleared at once                     cleared at once
``rst_lane_n`` alone cleared at once          synchronous clear of pointers,      registers and counters kept, lock
                                              read pipeline, hunt state,          ends at the first strobe that no
                                              ``rd_*`` outputs and history-valid  lane answers
                                              bit, registers and counters kept
both                 cleared at once          cleared at once                     cleared at once
==================== ======================== =================================== ==================================

No port accepts a transfer while the logic behind it is in reset. While a
partition's core side is in reset, and for two cycles after release,
``rd_ready``, ``rd_word_valid`` and ``rd_level`` are 0 and strobes and hunt
requests are ignored. A lane word is written only from the third valid
``clk_lane`` cycle after the lane side leaves reset. The top holds
``host_in_ready``, ``host_out_valid`` and ``trig_valid`` at 0 during a core
reset and for two cycles after it. ``cfg_*`` accesses are served during a lane
reset, because the registers behind them are on the core side.

After a lane reset alone the lanes are idle until they get a hunt request,
and they ignore one that comes while their side is in reset or at the first
edges after its release, as the interface specification's Resets gives. A locked merge finds that no lane delivers the words it
strobes and ends the lock as a lost word. While it hunts, it sends the request
again to a lane that has words but neither holds nor delivers one for seven
cycles. Whichever request met the reset (the lock end, merge enable, REALIGN,
the timeout or a drain restart), the lanes hunt as soon as they have words,
and the merge locks at the first or second blanking start that all four hold.
The timestamps of all lanes restart together, and the words carry a clear
aligned marker until each lane's first SR, so no hit or packet event reaches
the sequencer before it.

Each reset must be held low for at least 100 ns with both clocks running. The
longest chain that a reset must flush is a three-stage pointer synchronizer,
and on the lane side it runs on the slowest lane clock, RBR at 40.5 MHz
(24.7 ns). The reset can start at any phase of that clock, so it must span
four cycles, 98.8 ns, which we round up to 100 ns. On ``clk_core`` this is 14
cycles, far more than the four edges that the core side's clear and its write
pointer synchronizer need.

Lane reset alone
~~~~~~~~~~~~~~~~

``rst_lane_n`` clears the lane side asynchronously, and the write pointer
falls to 0 at once. If the core side saw that zero before it cleared its own
read pointer, it would compute a false level from a zero write pointer and an old
read pointer and deliver stale words. The core side therefore takes
``rst_lane_n`` through a two-stage synchronizer and uses it as a synchronous
clear, so the ``rd_*`` outputs change only on ``clk_core`` edges, and the
write pointer crosses through three stages.

Suppose the reset falls between edges 0 and 1 of ``clk_core``. The reset
synchronizer output is low after edge 2 and the clear acts at edge 3. The
zero write pointer leaves the third stage at edge 3 and is first used at edge
4. The clear has priority over any update in the same cycle, so a
synchronizer that resolves one edge late on either path changes nothing. The
clear is held for as long as the synchronized reset is low, so the jump of
several Gray bits at the reset is never seen by the read side.

BIST under lane reset
~~~~~~~~~~~~~~~~~~~~~

With ``rst_lane_n`` asserted (LANE_STATUS bit 16 shows it on the core side),
the host writes LANE_BIST. While BIST is busy, the controller holds the lane
write side in reset, in addition to ``rst_lane_n``, through the lane side's
reset synchronizer. At the end of the run ``A_BIST_EN`` falls, and the hold
is released only after ``A_BIST_EN`` has been low for a whole ``clk_core``
cycle. The write side then leaves reset through its ``clk_lane`` synchronizer
once ``rst_lane_n`` is also high. A lane reset released during BIST thus
writes nothing until BIST has ended, and no lane access comes near a change
of ``A_BIST_EN``. When BIST ends, the core side of the buffer is cleared as
after a lane reset. The details are in the interface specification, section
Lane BIST.

Scan and clock gating
---------------------

Scan replaces every flop by its scan twin at the floorplan and stitches the
chains after global placement, one clock domain per chain, of at most 600
flops as the requirements allow. Within a domain the flops are cut into strips of equal count along x,
and each strip is walked in bands 18.9 um tall, in alternating directions. A
flop whose output feeds only the data input of a flop on the same clock (a
synchronizer or shift stage) keeps that flop as its successor. Each chain
holds one clock, so no chain needs a lockup latch.

Once the clock tree is built, each chain keeps its flops and its ends and
is walked again leaf net by leaf net, the leaf groups in nearest-neighbour
order from the chain's input and the flops of a group likewise, so that few
links join flops on different leaf buffers. On the lane of run
lane-routed-seventh that took such links from 1,084 to 386, and on a tree
of the top from 4,369 to 1,466, with 17% fewer functional and 30% fewer
shift-mode hold buffers (run top-trial-tree-order).

======================= ======== =========== ======================= ===================
level                   chains   clock       flops a chain           run
======================= ======== =========== ======================= ===================
``dptrg_lane``          0, 1     lane        284, 281                lane-routed-fifth
``dptrg_lane``          2 to 5   core        280 each                lane-routed-fifth
``dptrg_top``, own      24 to 33 core        550 (nine), 548         top-full-second
======================= ======== =========== ======================= ===================

The partition has 1,685 scan flops, 565 on ``clk_lane`` in two chains and
1,120 on ``clk_core`` in four, so ``SCAN_CHAINS`` is 6. The partitions in the
top of run top-full-second are those of run lane-full-first, whose lane
chains hold 283 and 282 flops. The top's own flops, 5,875 in the flat
synthesis of the current RTL, are all on ``clk_core``, in ten chains
(``TOP_SCAN_CHAINS``). Partition chains go to top
ports one for one, so lane ``l`` has ``scan_in`` and ``scan_out`` bits
``6l`` to ``6l + 5`` (its lane chains are the first two), the top's chains
bits 24 to 33, 34 ports each way. The scan shift simulation passes through
all 34 chains of the routed top and the six of the partition (own checks of
run top-full-second).

Each chain input passes a port buffer. Each chain output passes an AND gate
with ``scan_en`` and then a port buffer, so ``scan_out`` is 0 outside shift.
``scan_en`` reaches every scan flop through a buffer tree that the flow
builds after stitching.

In ``shift`` both clocks come from the tester at 20 MHz, ``scan_en`` and
``scan_mode`` are 1, clock gates pass the clock, reset synchronizer outputs
are held inactive and memory enables are held low. Only the functional and
shift modes are timed. A capture cycle with ``scan_en`` at 0 and
``scan_mode`` at 1 has no mode of its own in the constraints.

Clock gates are ``sg13g2_slgcp_1`` behind ``dptrg_clock_gate``, 41 in a
partition and 100 at the top. They are placed on the register groups that
have an enable, which are the comparator patterns and masks, the counters,
the configuration registers, and the capture and AUX paths. Their test
enable is 1 while ``scan_en`` or ``scan_mode`` is 1.

Memories
--------

=============== ================================== ===== ================== ============= ======================================
use             macro                              count size (um)          area (um2)    clocks
=============== ================================== ===== ================== ============= ======================================
deskew buffer   RM_IHPSG13_2P_256x32_c2_bm_bist    8     702.83 x 136.97    96,267 each   port A ``clk_lane``, port B and BIST
                                                                                          ``clk_core``
packet capture  RM_IHPSG13_1P_256x64_c2_bm_bist    2     784.48 x 118.78    93,181 each   ``clk_core``
AUX log         RM_IHPSG13_1P_256x32_c2_bm_bist    1     416.64 x 118.78    49,489        ``clk_core``
=============== ================================== ===== ================== ============= ======================================

A partition holds two deskew macros (192,533 um2) and the top holds the other
three (235,850 um2). Each macro sits behind a wrapper that ties ``*_DLY`` to 1, holds the memory enables low in scan mode and brings out
the BIST port. All pins of these macros, both ports included, are on the
bottom edge.

At the slow corner the read data arrives 5.25 to 5.5 ns after the clock,
5.60 ns with the 5% derate, against 6.93 ns (7.143 ns less 0.21 ns of
uncertainty). The read data is therefore registered within about 50 um of the
pins with no logic in between. If the path still misses, the macro clock may
be taken from an earlier point of the tree.

Floorplans
----------

Size
~~~~

The plan counted about 16,000 cells for a partition and 14,000 for the top at
20 um2 per placed cell. We corrected it from the first synthesis. At
``COMPARATORS`` = 8 the partition came to 8,307 cells (run lane-c12-first),
and the top's own logic to 31,580 cells at 12 comparators (run
top-c12-first). We tried 12 comparators and went back to 8, since the whole
design would have been about 100,000 placed instances. The flow sizes both
outlines from the synthesized cell area, so nothing is padded to reach the
planned size and no function was cut to meet it. At the frozen RTL (commit
66e64d5) the levels are:

=================================== ======================= =======================
figure                              ``dptrg_lane``          ``dptrg_top``
=================================== ======================= =======================
synthesized cells                   11,223                  35,272
of which synthesis buffers          1,613                   7,461
of which macros and partitions      2                       7
cells at the floorplan              9,608                   27,804
scan flops                          1,685                   5,498
cell area at the floorplan          180,117 um2             551,498 um2
macro area                          192,533 um2             235,850 um2
placed instances, routed            13,476                  40,328
run                                 lane-routed-fifth       top-full-second
=================================== ======================= =======================

The top's placed instances include the four partitions. With partitions of
13,306 instances (run lane-full-first, whose views that top uses) the whole
design has 93,548 placed instances and 11 SRAMs, against the estimate of
about 78,000 in the requirements.

Partition outline and aspect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan script sizes the partition from its synthesized area. The cells
take 180,117 um2 with their scan flops and the two macros 192,533 um2
(floorplan of run lane-routed-fifth), so 52% utilization needs a core of
716,635 um2. The script asks for 1:1.4, but it never makes the core narrower
than a macro (702.83 um) plus the 100 um west channel. At this area that
floor wins, and the core is 803.04 x 895.86 um, 1:1.12 at 51.8%. The aspect of
about 1:1.4 in the requirements is not met and stays an open item.

The macros' width is not what stops a 1:1.4 partition. At 1:1.4 and 52% the
core would be 715.68 x 1,001.70 um. A deskew macro turned by 90 degrees is
136.97 um wide and 702.83 um tall, and the two side by side with their halos
take about 297 x 723 um of that core, so the partition alone can be drawn at
1:1.4. The build setting ``FLOORPLAN=1.1`` draws it so (run
lane-trial-turned), with the macros turned back to back at the middle of the
core and the supply straps placed so that two cross every macro supply pin.

Nor does the top's outline stop it. An earlier version of this section
assumed the top to be exactly as wide as its row of partitions, which made
a row of 1:1.4 partitions force the top to about 2.0:1. The requirements ask
for a row along the south edge, not for a row that spans the top. Four
partitions of 734.88 x 1,016.82 um at a pitch of 756 um (40 supply strap
pitches, channels of 21.12 um) make a row of 3,002.88 um, which leaves a
column of 367 x 1,017 um at the west end of the unchanged 3,437.76 x
1,394.82 um outline.

============================== ===================== =====================
figure                         release 1.0           partition at 1:1.4
============================== ===================== =====================
partition die (um)             822.24 x 910.98       734.88 x 1,016.82
partition core aspect          1:1.12                1:1.40
row of four (um)               3,378.24              3,002.88
region above the row (um)      about 3,400 x 446     about 3,400 x 340
column beside the row (um)     none                  367 x 1,017
============================== ===================== =====================

What stops it is routing at the top. The region above the row loses a
quarter of its height, and with it a quarter of the horizontal tracks of
every vertical cut, while in release 1.0 its middle rows were already 75 to
90% full after the clock trees. The column cannot take that wiring over,
since the partitions close its east side on Metal1 to Metal5 and the die
edge its west, so everything placed in it is wired northwards through its
own width. In the trials of run top-trial-column the global route before
the trees gave 15,826 overflows with the capture macros turned in the
column, 32,791 with the same at a lower placement density, 35,259 with
the capture macros on the north edge and 11,495 with one in the column and
one on the north edge, against 557 for release 1.0, and the
floorplan is adopted only with at most 1,904 after the trees. The top keeps
its outline (2.48:1) and release 1.0's floorplan, and the partition stays at
1:1.12.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The figures are those of run lane-routed-fifth. Its floorplan is the same in
every lane run since RTL freeze. The die is 822.24 x 910.98 um and the core
803.04 x 895.86 um, 9.60 um in from the west and east edges and 7.56 um from
the south and north ones.

The lane bus pins are on the south edge, and the lane side fills a south band
of 192 um, sized to the lane clock's share of the cell area (57,930 of
180,117 um2). The two macros sit back to back against the east edge of the
core, at x = 109.81 um, with a halo of 10 um. The lower one
(``u_deskew_hi``, word bits 63:32) is placed as is at y = 211.68 um, with its
pins on the south side facing the lane logic that writes it. The upper one
(``u_deskew_lo``, bits 31:0) is mirrored about its horizontal axis at
y = 351.54 um, so its pins face north onto the core logic that reads it. They
are 2.89 um apart and fill the band from y = 211.68 to 488.51 um. Each pin
edge opens onto logic, and no pin edge faces the other macro.

The west channel beside the macros is 100.2 um wide. It carries the write
data of the upper macro north from the lane logic and the registered read
data of the lower macro north to the core logic, about 190 signals. Metal2
and Metal4 at 0.48 um pitch give about 400 vertical tracks in 100 um. The
rows are cut over the whole band, the channel included, so the channel has no
rails and no via stacks to TopMetal1 and all of its tracks carry signals. The
macros block Metal1 to Metal4, so only Metal5 crosses them.

Nets that reach a macro pin round the band are long, so after global
placement every macro input whose driver lies more than 40 um away gets a
``sg13g2_buf_2`` under the macro's pin edge (84 groups), every signal net
that crosses the band gets a ``sg13g2_buf_4`` at the channel's far mouth for
its far loads (131 nets), and the registers that take the lower macro's read
data are moved to its pins first. The scan chains are ordered again along
the clock tree after that, and a reordered link can cross the band: the
clock-tree stage gives each such link the same repeater (nine links). With
these, no pin of the routed partition breaks its slew or capacitance limit
(run lane-routed-ninth), where run lane-routed-fifth had the macros' address
pins at 1.097 ns against their 0.595 ns and run lane-routed-eighth a scan
link across the band at 406.9 fF.

The core side fills the core north of the band. The read port,
configuration, clock, reset and test pins (218 with ``COMPARATORS`` at 8) are
on the north edge at a pitch of 1.44 um, from ``clk_core`` at the north-east
corner (x = 803.04 um) west to x = 490.56 um. The east edge faces the top's
centre for lanes 0 and 1, and lanes 2 and 3 are mirrored, so the read port is
always at the corner nearest the merge. The macros draw about a third of the
partition's power. Placing them on the side facing the centre keeps the
largest loads away from the outer ends of lanes 0 and 3, which are the
farthest points from the supply taps. Signals route on Metal1 to Metal5.
Utilization is 51.8% at the floorplan and 54.6% placed (200,422 um2 of cells
and 192,533 um2 of macros over 719,411 um2).

Top floorplan
~~~~~~~~~~~~~

The figures are those of release 1.2's floorplan (run release-1.2). The die
is 3,437.76 x 1,394.82 um and the core 3,418.56 x 1,379.70 um, 9.60 and
7.56 um in from the edges. The four partitions sit in a row along the south
edge at y = 30.24 um, with their west edges at x = 36.48, 887.04, 1,728.48
and 2,579.04 um. Lanes 0 and 1 are placed as is and lanes 2 and 3 are
mirrored about the vertical axis, so all read ports face the centre. Within
each pair the partitions stand 850.56 um apart (1,772 sites, channels of
28.32 um), and the centre channel is 19.20 um. The channels hold no cells,
and the row, 3,364.80 um long, is centred in the core with margins of
26.88 um west and east. The outline is release 1.0's, whose row had
channels of 29.76 um and margins of 20.16 um (2 x 20.16 + 4 x 822.24 + 3 x
29.76 = 3,418.56 um), since chip integration has it. The core is
1,379.70 um tall (2.48:1), which leaves a strip of 446 um above the
partitions, from y = 941.22 to 1,387.26 um. The read ports of lanes 0 and 3
are about 0.87 mm from the centre, and those of lanes 1 and 2 at the centre
channel. Soft blockages over the margins round the row keep global placement
out of them, while legalization may still put port, tree and repair buffers
there.

The pitch and the centre channel follow from the partitions' TopMetal1
supply pins, which stand every 18.9 um at 0.15 um modulo 18.9 um from a
partition's west edge (9.39 um when mirrored). Release 1.0's pitch of
852.00 um put the four partitions' pins at four phases, 1.5 um apart within
each pair, and the grid generator dropped the top's straps over lane 2
(section Power grid and IR drop). A pitch of 850.56 um is 45 strap spacings
and 0.06 um, on the 0.48 um site grid, and of the channels up to 30 um on
that grid, 19.20 um puts the mirrored pair nearest the unmirrored pair's
phase: all pins of the four partitions lie within 0.30 um of one phase
(18.72 um gives the same spread, and the wider channel is taken). The
floorplan script computes both from the partition's view. The lane-bus pins
of the top follow their partitions, by 6.72 um on lanes 0 and 3 and 5.28 um
on lanes 1 and 2, towards the centre.

Along the north edge, at y = 1,268.48 um and all facing south, are the low
half of the capture buffer in the north-west corner (x = 9.60 um), the high
half next to it (x = 814.08 um), a centre region at the full height of the
strip, the AUX log macro (x = 2,820.96 um) and the keep-out. The capture
macros together form one 128-bit word. The band under a north macro is
327 um tall. The centre region is 1,222 um wide, from x = 1,599 to 2,821 um,
and holds the clock root, the merge, the register file's stage registers and
the sequencer. The capture write data passes the capture's three delay
registers on its way out of the centre. The configuration, AUX decoder and
record FIFO sit near the west edge.

The plan had the AUX log in the north-west corner and the capture halves
either side of the centre. The merge, the stage registers and the sequencer
gather east of the die centre, and on that plan their nets filled every
routing layer under the high capture macro's pin edge. With both capture
halves west and the AUX log east, the region where that logic gathers keeps
the full strip height and every layer. On the same partition views the
global-route overflow fell from 2,407 to 992 before the clock trees and from
6,088 to 2,851 after them (runs top-trial-new-lane and top-trial-floorplan).

The north macros' pins all lie on their south edges. A soft placement
blockage 15 um deep under the halo of each keeps global placement out of the
band where those pins' wires leave. The registers that a macro's read data
feeds are moved to the macro's pins after global placement when they lie
more than 150 um away, because the data is valid only 5.5 ns after the
macro's clock at the slow corner. The tie cells that those registers'
constant pins had, made before global placement, then move beside their
pins too: every tie cell farther than 20 um from the only pin it drives is
moved next to it (97 in run top-trial-gates). One left 666 um behind had a
wire of 8.5 mm round the partitions' row in run top-full-third. Global
placement may not raise its own density target above 0.66 on the top (run
top-trial-floorplan).

The keep-out of 180 x 180 um is at the die's north-east corner (x = 3,257.76
to 3,437.76 um, y = 1,214.82 to 1,394.82 um) for the chip's process monitor.
It has a placement blockage and routing obstructions on Metal1 to TopMetal1,
and the rows stop at its west edge, so it holds no cells and no signal
routing. Only TopMetal2 straps cross it.

Top utilization is the top's own cells and macros over the core less the
partitions, channels and keep-out. That area is 4,716,587 um2 less
2,996,180, 69,089 and 32,400 um2, or 1,618,918 um2. The outline is frozen
with the RTL, so the core stays 365 rows tall and the utilization follows
from the netlist. The floorplan script reports 51.2% for the synthesized
cells and the macros (235,850 um2), and the placed top is at 54.7%, with
650,310 um2 of cells (floorplan check of run rtl-frozen-outline). The check
holds it between 52 and 62%.

Clock trees
-----------

Both levels build their trees with OpenROAD's clock tree builder from a
``sg13g2_buf_16`` root, with ``sg13g2_buf_4``, ``_8`` and ``_16`` buffers,
leaf clusters of at most 8 sinks within 60 um and a buffer every 100 um along
long clock wires. On the top the branches are ``sg13g2_buf_8`` and the leaves
``sg13g2_buf_4``; left to choose, the builder used ``sg13g2_buf_16``
everywhere, 87,362 um2 of clock cells against 56,246 um2 (run
top-trial-tree-order). The lane keeps the builder's choice, since smaller
leaves left one of its registers at 206 ps of clock slew at the typical
corner (run lane-routed-sixth). Clock gates are sinks of the tree above them and each
drives a small tree of its own. Macro and partition clock pins are clustered
only in groups of up to 4 within 100 um, because the default joined the top's
partitions, 800 um apart, under one buffer. Registers that a tree net reaches
farther than 150 um from its driver get a buffer of their own at their
centre (5 registers in 5 groups in run lane-routed-fifth). On the top those
registers can lie far apart, and in run top-full-third one such buffer
drove registers 1.4 mm apart over 1.56 mm of wire, with 239 ps of clock
slew at the typical corner; the top splits each such group by
neighbourhood, a buffer for the registers within 100 um of one another (30
groups in run top-trial-gates).

In the partition the macro band splits both clocks' sinks into a group south
and a group north of it. A tree buffer that sits across the band from all
its loads is moved to their centre, and the far group of loads on a net that
spans the band gets a buffer of its own.

The top's ``clk_core`` tree starts at the port at the north edge centre. Its
registers sit 17 to 18 buffers deep over the 3.4 mm strip. The partitions'
``clk_core`` pins are balanced against the registers by the insertion delay in
the partitions' timing views, but flat timing of run top-full-first showed the
partitions' registers 0.45 to 0.6 ns earlier than the top's. Each partition
pin therefore gets a chain of ``sg13g2_buf_4`` beside it, 3 or 4 buffers, until
its clock arrives 0.45 ns after the latest of the four did
(``LANE_CORE_CLOCK_DELAY``). The routed clock wires differ from the
estimate, so the top's ECO round balances the pins again on extracted
parasitics (flow/top_eco.tcl): each chain's buffers, except the one that
drives the pin, are swapped one or two at a time for the buffer or delay
cell that brings the pin nearest the latest pin's arrival plus 40 ps. A
buffer weaker than ``sg13g2_buf_4`` is no slower there and a weaker pin
driver doubles the pin's slew, which delays the partition's registers
though the pin arrives earlier; a delay cell adds about 90 ps. In run
top-full-fifth the four pins went from 2.652 to 2.780 ns to 2.816 to
2.820 ns at the slow corner (late arrivals), and the partitions' first
registers lie within 11 ps of one another.

The tree builder takes each clock gate as a sink of the branch that also
reaches the macros and the partitions, with the gate's own small tree as its
insertion delay, and the gated registers came out earlier than the free
ones: in run top-full-third the register read-back's capture registers took
their clock 0.67 ns before the registers that launch into them, which was
the top's worst setup path. Each gate whose registers arrive on average more
than 40 ps before the free registers' median gets ``sg13g2_buf_4`` buffers at
its clock input, one per round on placement estimates, until they do not:
45 of the top's 100 gates took 56 buffers in run top-trial-gates, and setup
after the tree stage's repair went from -1.805 to +0.036 ns on the same
flow otherwise. Once routed, some of those branches overshoot, so the ECO
round takes the gates again on extracted parasitics: a gate whose registers
end after the latest free register gives up delay buffers, the one at the
gate first, while its registers' mean stays within 0.15 ns of the free
registers' median, and a gate whose registers' mean is more than 80 ps
early gets one more, kept only if its registers still end before the
latest free register. In runs top-full-fifth, top-full-sixth and release-1.0 three
buffers came out (two at the merge's previous-symbol gate, whose registers
had ended 0.3 ns after the latest free register) and three went in.

The register read-back launches from the register file's free registers and
captures behind its read gate. The tree builder puts free registers on a
register tree and clock gates on a macro tree, which part at the clock port,
so in run release-1.0 the read-back's worst path (``part_select[2]`` to
``read_stage_word[31]``, +0.053 ns at sign-off) had no common clock path and
on-chip variation took about 0.4 ns of it. Since release 1.2 one
``sg13g2_buf_16`` at the centre of the register file's clock pins, placed
after global placement, drives all of them: its 63 clock gates and 126 free
registers. The tree builder takes its input as one sink of the port's tree
and builds the gates' and the registers' trees below it, so both ends of the
read-back share the path to it. After the tree, buffers at the trunk's input
would bring its registers to within 40 ps of the other free registers'
median, and delay everything below it alike; none was needed in run
release-1.2 (3.778 against 3.807 ns on placement estimates).

The top's ``clk_lane`` tree is a symmetric trunk of 13 buffers in the rows of
the south margin, under the partitions: a root buffer at the port, a branch
point between lanes 0 and 1 and one between lanes 2 and 3, and a buffer
halfway along every segment, so each partition's ``clk_lane`` pin is five
buffers and the same length of wire from the port. ``clk_lane`` has no paths
between partitions.

The figures below are from the routed netlists and extracted parasitics of
run release-1.0 with its partitions, whose database is that of run
lane-routed-ninth (``make check-clock-skew``). Arrivals are from the clock
port without OCV, as the mean of the early and late arrival.

============================================== =================== ===================
figure                                         slow corner         fast corner
============================================== =================== ===================
``clk_core`` at the top's registers            3.708 to 4.355 ns   1.558 to 1.891 ns
``clk_core`` at the partitions' registers      3.714 to 4.351 ns   1.559 to 1.917 ns
first register of each partition               3.714 to 3.737 ns   1.559 to 1.581 ns
``clk_core`` insertion delay (limit 5.1 ns)    4.355 ns            1.917 ns
``clk_core`` skew across levels (limit 0.7 ns) 0.647 ns            0.360 ns
============================================== =================== ===================

The skew meets its limit with 53 ps to spare at the slow corner. Each
partition spreads over 0.614 ns of its own, and the top's registers over
0.647 ns, the latest behind the AUX decoder's clock gate. In run
top-full-fourth, before the ECO round balanced the gates, the skew was
0.869 ns. In run release-1.0 the first cells inside the partitions
took ``clk_core`` at 2.682 to 2.734 ns and ``clk_lane`` at 0.756 to
0.811 ns at the slow corner (derates set to 1), and a partition's registers
about 1.0 to 1.6 ns after its pin. Sign-off of run release-1.0 finds the
clock checks of both levels met.

Run release-1.2, with the register file's trunk and the partitions moved,
ended with the top's registers at 3.472 to 4.671 ns and the partitions' at
3.600 to 4.303 ns at the slow corner: insertion 4.671 ns and skew across
levels 1.200 ns, which fails its limit (2.023 and 0.588 ns at the fast
corner). The earliest register is a register file mask register below the
trunk and the latest an AUX decoder register 800 um from its gate; run
top-trial-skew gives the cause and three attempts.

Power grid and IR drop
----------------------

A partition has Metal1 rails (0.44 um) and TopMetal1 straps 2.20 um wide at a
pitch of 37.80 um, which are its supply pins. TopMetal1 is twice as dense as
the platform's grid, so the rails' via stacks take about 6% of the vertical
tracks. Metal5 straps (2.20 um at 18.90 um) run only over the deskew macros,
where they join the macros' Metal4 supply pins to TopMetal1. Over the logic
they would cut the rails' via stacks.

The top has the same Metal1 rails and TopMetal1 straps over the strip, Metal5
straps over its three macros, and TopMetal2 straps 4.00 um wide at a pitch of
18.90 um for each rail over the whole die, the keep-out included. The
TopMetal2 straps run east to west and join the partitions' TopMetal1 pins.
They are the only metal over the keep-out, and they are the top's supply pins
in its views. TopMetal2 is four times as dense as the platform's grid,
because the drop at the outer partitions' macros sets its pitch.

The supply enters on TopMetal2 at five taps per rail from the chip's core
ring, three on the north edge at one sixth, one half and five sixths of the
die width and two on the south edge at one quarter and three quarters.
Sign-off feeds the grid only there. ``make top-power-taps`` reads the tap
points off the grid (flow/power_taps.tcl), on the rail's northmost or
southmost strap. On the grid of run top-full-second it gives:

=========== ===================================== =========== ===========
edge        x (um from the die's west edge)        y, VDD      y, VSS
=========== ===================================== =========== ===========
north       572.96, 1,718.88, 2,864.80             1,381.81    1,372.36
south       859.44, 2,578.32                       21.01       11.56
=========== ===================================== =========== ===========

The south taps fall in the channels between lanes 0 and 1 and between lanes 2
and 3, and the centre north tap is over the clock root, the merge and the
parser. The sign-off configuration holds the taps at these points. Until
commit c7c74ab it held the north VDD taps at y = 1,362.91 um, one VDD strap
further south, as the script wrote them for an earlier outline, and the
top's drop figures of run top-full-second were solved with those.

The requirement is at most 2% static drop at 1.25 times the power-virus
power. Static drop is linear in current, so this is 1.6% at the power-virus
power that sign-off measures. The drops of the two levels add, so we give the
top 0.96% and a partition 0.64% (0.96% + 0.64% = 2% / 1.25). The top gets the
larger share because its current travels from the die edge along the whole
row, while a partition only carries its own from its TopMetal1 pins to the
rails.

The plan estimated about 210 mW under the power-virus load, with the eight
deskew macros at about 8 mW each. The outer partitions are therefore as much
at risk as the merge, parser and clock root under the centre tap. A first
estimate with the platform's default straps gave 2.9% at the west end of lane
0, and straps four times as dense everywhere gave about 0.7%. The TopMetal2
and TopMetal1 straps are sized over the whole die, and the drop is judged at
the macros of lanes 0 and 3 as well as at the centre.

In release 1.0 the top's TopMetal1 straps crossed lanes 0, 1 and 3 from end
to end but stopped north and south of lane 2: pdngen drops, without a
message, every top strap that comes within about 3.2 um of a partition's
TopMetal1 pin, and the partitions' 852 um pitch with lanes 2 and 3 mirrored
put lane 2's pins 2.00 um from the top's straps (run top-trial-strap-offset).
Lane 2 was the top's worst drop spot. Since release 1.2 the partitions'
pins share one phase within 0.30 um (section Top floorplan), and the grid
script puts the top's TopMetal1 straps midway between them, 17.73 um from
the core's west edge and every 18.9 um after, so that every strap stands
at least 7.10 um from every partition pin and 43 straps cross each
partition from end to end. The top's floorplan check counts them: it fails
a partition under fewer full straps than its pins less one, a strap within
3.5 um of a partition pin, a partition off the site grid or a channel over
30 um. On release 1.0's placed top it failed lane 2 (2 straps), and on a row
moved by hand (lane 1 0.24 um off the grid, lane 2 5.76 um east, lane 3
17.28 um east) it failed all three.

Sign-off measures 136.23 mW for the whole block at the power-virus workload
(run release-1.0, its four partitions at 23.01 mW each among it) and
23.01 mW for the partition alone. The drops are of the 1.20 V supply, with
the top fed only at its ten taps (``make ir-maps-top`` and ``make
ir-maps-lane``).

=============================================== ================== ======== ===================
spot                                            drop               limit    run
=============================================== ================== ======== ===================
partition alone, worst, VDD                     0.124% (1.48 mV)   0.64%    release-1.0
top, worst, VDD (at lane 2)                     0.7267% (8.72 mV)  0.96%    release-1.0
top, worst, VSS (at lane 2)                     0.700% (8.40 mV)   0.96%    release-1.0
lane 0 macros, with the partition's own drop    0.693%                      release-1.0
lane 3 macros, with the partition's own drop    0.713%                      release-1.0
merge, VDD                                      0.679%                      release-1.0
parser, VDD                                     0.635%                      release-1.0
clock root, VDD                                 0.590%                      release-1.0
top, worst, VDD (at lane 1)                     0.6531% (7.84 mV)  0.96%    release-1.2
lane 2 macros, with the partition's own drop    0.6524%                     release-1.2
lane 0 macros, with the partition's own drop    0.6542%                     release-1.2
lane 3 macros, with the partition's own drop    0.6447%                     release-1.2
capture macros, VDD                             0.4766%                     release-1.2
merge, VDD                                      0.6409%                     release-1.2
parser, VDD                                     0.5952%                     release-1.2
clock root, VDD                                 0.5542%                     release-1.2
=============================================== ================== ======== ===================

Timing budgets
--------------

Setup and hold are closed at the slow corner (1.08 V, 125 C) and at the fast
corner, in both modes, with 5% OCV on cells and nets.

================================= ==============================================================
item                              budget
================================= ==============================================================
``clk_core``                      7.143 ns (SDC 7.140), setup uncertainty 0.21 ns, hold 0.05 ns
``clk_lane``                      7.407 ns (SDC 7.400), setup uncertainty 0.22 ns, hold 0.05 ns
``shift``, both clocks            50 ns, setup uncertainty 0.22 ns, hold 0.05 ns
OCV                               5% early and late on cells and nets
``clk_core`` tree                 skew at most 0.7 ns, insertion delay at most 5.1 ns, both levels
lane buses                        input delay 3.3 ns on ``clk_lane``
host streams                      input and output delay 2.9 ns on ``clk_core``
trigger records                   output delay 3.6 ns, ``trig_ready`` input delay 3.6 ns
``trig_ready`` to load enable     3.3 ns
``host_out_ready`` to load enable 4.0 ns
partition to top                  register to register, a whole cycle for up to 0.9 mm of wire
SRAM read data                    5.60 ns with derate, registered at the pins
scan ports in ``shift``           input and output delay 10 ns
crossings, asynchronous inputs    ``set_max_delay`` 7.0 ns, false hold path
deskew latency                    7 edges against at most 8
placed slack before RTL freeze    within 5% of the period at the slow corner, with scan flops,
                                  clock gates, OCV and uncertainty
================================= ==============================================================

Setup and hold slack must be zero or better in both modes after the IR fixes.
