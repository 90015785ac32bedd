Interface
=========

This document gives everything that can be seen at the ports of ``dptrg_top``
and ``dptrg_lane`` and in their registers. A testbench written from it alone
must be able to predict every output word. Cycle and edge numbers count
rising edges of the named clock from a reference edge that each section
states.

Symbols and words
-----------------

Lane codes
~~~~~~~~~~

``lane_sym[39:0]`` carries forty serial bits per ``clk_lane`` cycle in which
``lane_valid`` is 1. Bit 0 is the earliest on the wire and bit 39 the latest.
The bits form one continuous stream across valid cycles, so a 10-bit code may
start at any bit and may straddle two valid cycles. Cycles with ``lane_valid``
at 0 carry nothing and are skipped.

Within a 10-bit code the first bit on the wire is ``a`` of the usual
``abcdei fghj`` order. The 8b/10b tables are the standard ones (IEEE 802.3
clause 36). K28.5 (``0011111010`` for negative running disparity) is the comma.

DisplayPort control symbols used here:

========== ======== ==================================
symbol     code     meaning
========== ======== ==================================
BS         K28.5    blanking start
BE         K27.7    blanking end
SR         K28.0    scrambler reset, replaces every 512th BS
SS         K28.2    secondary-data packet start
SE         K29.7    secondary-data packet end
FS         K30.7    fill start
FE         K23.7    fill end
========== ======== ==================================

In the symbol and merged formats a symbol is eight data bits and a K flag.
K28.5 is written as data ``BCh`` with K set, K28.0 as ``1Ch``, K28.2 as
``5Ch``, K29.7 as ``FDh``, K30.7 as ``FEh``, K27.7 as ``FBh`` and K23.7 as
``F7h``.

Comma alignment
~~~~~~~~~~~~~~~

Each valid cycle completes one lane word. Its four codes are the four
consecutive codes at the locked offset whose last one ends in bits 0 to 9 of
that cycle, so the first starts at bit 1 to 10 of the previous valid cycle.
With codes aligned to bit 0 of the bus, a word holds codes 1 to 3 of one valid
cycle and code 0 of the next.

The aligner looks for K28.5 (either disparity) among the four codes that each
of the ten bit offsets gives for the word. Before the first comma after reset
the lane is unlocked and words are still written, with the offset at 0 and the
aligned marker clear. A comma locks the offset. While locked, a comma seen
only at another offset moves the lock to that offset at once and counts as a
comma loss. Three consecutive valid cycles that each hold a code error at the
locked offset also count as a comma loss and unlock the aligner. A move of the
lock starts that count again, so only errors at the new offset can unlock it.
The unlock takes effect in the third cycle, and a comma in that cycle or any
later one locks the aligner again at once. A comma loss clears the aligned
marker.

Decoding
~~~~~~~~

Four codes are decoded per valid cycle. Running disparity is carried through
the four positions and from cycle to cycle, and starts negative after reset. A
code that is not in the tables sets the symbol's code-error flag and decodes as
data ``00h`` with K clear. A valid code of the wrong disparity sets the
disparity-error flag and decodes normally. The running disparity after every
code, errored codes included, is computed per sub-block as IEEE 802.3 clause 36
defines it.

Descrambling
~~~~~~~~~~~~

The descrambler is the DisplayPort scrambler: a 16-bit LFSR with
G(X) = X^16 + X^5 + X^4 + X^3 + 1, shifted eight times per symbol, K symbols
included. For each data bit ``d[i]``, ``i`` from 0 to 7, the output is
``d[i] ^ lfsr[15]``, and then the LFSR steps as
``lfsr = {lfsr[14:0], 1'b0} ^ (lfsr[15] ? 16'h0039 : 16'h0000)``. K symbols
are not changed but still step the LFSR. An SR symbol sets the LFSR to
``FFFFh`` after its own eight steps are discarded, so the symbol after SR is
descrambled with the seed. Symbols with a code error step the LFSR and are
descrambled like data symbols.

The descrambler is seeded by its first SR after a lane reset or a comma loss.
An SR decoded while the aligner is unlocked does not seed it, because random
bits at a wrong offset can look like K28.0. After 512 lines without an SR in
between it is taken as unseeded again. A line is counted at each BS. In
DisplayPort's enhanced framing a line opens with BS BF BF BS (BF is K28.3),
and the BS that closes that sequence is not counted, so a line counts once in
either framing.

Deskew word
~~~~~~~~~~~

Every valid ``clk_lane`` cycle produces one deskew word, written into the
deskew buffer if there is room. Symbol 0 is the earliest.

=========== ============================================================
bits        field
=========== ============================================================
10:0        symbol 0: data[7:0], K at 8, code error at 9, disparity error at 10
21:11       symbol 1, same layout
32:22       symbol 2
43:33       symbol 3
44          BS present (any of the four symbols is K28.5)
45          SR present (any of the four symbols is K28.0)
46          lane aligned: comma locked, and the descrambler seeded for every
            symbol of the word
47          dropped: one or more words before this one were not written
63:48       timestamp: bits 15:0 of a ``clk_lane`` cycle counter that
            counts every cycle from the release of the lane reset
=========== ============================================================

The dropped marker is set on the first word written after a word was lost to
a full buffer. The word that holds the SR which seeds the descrambler still
has the aligned marker clear, because its symbols before the SR were not
descrambled with a seeded LFSR. The next word has it set. The timestamp of a word is the counter value in the cycle in
which its last symbol arrived at the lane port, less a fixed pipeline delay
that is the same on every lane.

Lane partition (``dptrg_lane``)
-------------------------------

Parameters
~~~~~~~~~~

=============== ======= =========================================================
parameter       value   meaning
=============== ======= =========================================================
``COMPARATORS`` 8       masked four-symbol comparators per lane (6 to 12 allowed)
``SCAN_CHAINS`` 6       scan chains of the partition
=============== ======= =========================================================

Ports
~~~~~

==================== ====== ========================= =============================================
port                 dir    clock                     function
==================== ====== ========================= =============================================
``clk_lane``         in                               lane clock, up to 135 MHz
``clk_core``         in                               core clock, 140 MHz
``rst_lane_n``       in     asynchronous              lane reset, active low
``rst_core_n``       in     asynchronous              core reset, active low
``lane_sym[39:0]``   in     ``clk_lane``              serial bits, see Lane codes
``lane_valid``       in     ``clk_lane``              ``lane_sym`` holds bits
``rd_strobe``        in     ``clk_core``              read the next word
``rd_hunt``          in     ``clk_core``              start or continue a hunt
``rd_ready``         out    ``clk_core``              holding at a BS word
``rd_stamp[15:0]``   out    ``clk_core``              timestamp of the held word
``rd_bs_slot[1:0]``  out    ``clk_core``              first position of K28.5 in the held word
``rd_level[8:0]``    out    ``clk_core``              words written and not yet committed, 0 to 256
``rd_word_valid``    out    ``clk_core``              ``rd_word`` holds a word read this cycle
``rd_word_discard``  out    ``clk_core``              that word was discarded by a hunt
``rd_word[63:0]``    out    ``clk_core``              deskew word
``rd_hits[4C-1:0]``  out    ``clk_core``              hit of comparator c at position p on bit 4c+p
``cfg_sel``          in     ``clk_core``              register access to this lane
``cfg_write``        in     ``clk_core``              1 write, 0 read
``cfg_addr[6:0]``    in     ``clk_core``              register word address
``cfg_wdata[31:0]``  in     ``clk_core``              write data
``cfg_rdata[31:0]``  out    ``clk_core``              read data
``scan_en``          in     shift clocks              scan shift enable
``scan_mode``        in     static                    test mode
``scan_in[K-1:0]``   in     shift clocks              chain inputs, K = ``SCAN_CHAINS``
``scan_out[K-1:0]``  out    shift clocks              chain outputs
==================== ====== ========================= =============================================

C stands for ``COMPARATORS``. Every output is driven by a register, and every
input but the clocks and resets is registered before any logic, so "edge 1"
below is the ``clk_core`` edge at which the partition's input register takes a
request.

Reading words
~~~~~~~~~~~~~

A word is committed once it has been delivered on ``rd_word`` as read or as
discarded. Only committed words free buffer space, and ``rd_level`` counts the
words written and not yet committed, as seen through the pointer
synchronizers. ``rd_level`` drops for a word at the edge after its delivery.

A strobe that the partition takes at edge 1 delivers the next word at edge 4
with ``rd_word_valid`` 1 and ``rd_word_discard`` 0. ``rd_word`` and
``rd_hits`` keep their value in the cycles between deliveries, and
``rd_word_valid`` is 1 for one cycle per word. A strobe with no word left to
read is ignored. Strobes in consecutive cycles deliver words in consecutive
cycles. The lane takes a strobe only while it is streaming (after it left a
hold by a strobe) or holding; during a hunt strobes are ignored.

Hunt
~~~~

A hunt request (``rd_hunt`` high for one cycle) drops ``rd_ready`` and makes
the lane read on its own. Every word it reads that does not hold a BS at the
head is delivered with ``rd_word_valid`` and ``rd_word_discard`` both 1, with
its hits. When the word at the head holds a BS, the lane stops, does not
deliver it, and raises ``rd_ready`` with ``rd_stamp`` and ``rd_bs_slot`` taken
from that word. The next strobe delivers the held word as an ordinary read.

The read pipeline prefetches, so the lane may have read up to two words beyond
the held word. These are not delivered, not committed and read again later.

A hunt request while holding discards the held word (it is delivered as
discarded) and hunts on to the next BS. In enhanced framing that next BS can be the
closing BS of the pair whose opening BS the lane held, and a hunt that starts
at the word after the opening BS stops at the closing one; the merge sends such
a lane on (section Merge and lock). A hunt request while streaming stops
the stream after the words already strobed, and hunts. A hunt request while a
hunt is in progress changes nothing. A strobe and a hunt request in the same
cycle act as a hunt request alone.

While holding, once ``rd_level`` reaches 192 (the high-water mark) the lane
hunts on by itself, exactly as after a hunt request, and counts the event. A
lane that left a hold at the high-water mark does not stop at a BS again until
its next hunt request. It delivers every word that it reads as discarded, so
its buffer drains. Without this, a lane that stops at every BS of short lines
reads more slowly than it is written. A draining lane that takes a hunt request
at edge 1 still delivers the word due at edge 2 as discarded, even a BS word,
and stops at the first BS word due from edge 3 on.

Comparators
~~~~~~~~~~~

Each comparator holds four pattern symbols (8 data bits and the K flag each)
and a mask bit per pattern bit (1 compares the bit, 0 ignores it). It is
evaluated on every delivered word, read or discarded. Let ``w[0..3]`` be the
previous committed word's symbols and ``w[4..7]`` the current word's. The hit
at position ``p`` (0 to 3) means ``w[p+1]``, ``w[p+2]``, ``w[p+3]`` and
``w[p+4]`` match pattern symbols 0 to 3, so a hit marks the position of the
pattern's last symbol. A comparator whose enable bit is clear never hits.

The previous word is loaded from every committed word. A history-valid bit is
cleared by a core reset and by a lane reset (seen on ``clk_core``), and set by
every committed word. While it is clear, positions 0 to 2 cannot hit. A word
with the dropped marker is compared as if the bit were clear, because the word
before it was lost. A hunt does not clear it, because the
words that a hunt discards are consecutive.

Deskew buffer and drops
~~~~~~~~~~~~~~~~~~~~~~~

The buffer holds 256 words. The lane side never waits: a word that arrives
with the buffer full is lost, and the next word written carries the dropped
marker. The merge never joins a lane's words from both sides of such a loss:
a word read with the dropped marker ends a lock before it is merged, and the
closing-BS rule ignores a word that can precede a loss (section Merge and
lock).

Lane registers
~~~~~~~~~~~~~~

A register access is one cycle of ``cfg_sel``. A write takes effect at edge 2.
A read returns its data on ``cfg_rdata`` at edge 2, which then holds until the
next read. Unused addresses read 0 and ignore writes; items 5 to 7 of each
comparator are unused addresses. Bits outside a register's fields read 0.
Counters saturate at ``FFFFFFFFh``, and a write of any value to a counter
clears it.

========= ================== ==== ==========================================================
address   name               type fields
========= ================== ==== ==========================================================
00h       LANE_STATUS        RO   [8:0] level, [9] ready, [10] hunting, [11] aligned marker of
                                  the last delivered word (0 after either reset), [12] BIST
                                  busy, [13] BIST done, [14] BIST fail, [15] BIST refused,
                                  [16] lane reset active
01h       CODE_ERRORS        RC   symbols with the code-error flag in delivered words
02h       DISPARITY_ERRORS   RC   symbols with the disparity-error flag in delivered words
03h       DROP_MARKERS       RC   delivered words with the dropped marker
04h       WORDS_READ         RC   delivered words, read or discarded
05h       HIGH_WATER_HUNTS   RC   hunts started by the high-water mark
06h       LANE_BIST          W    [0] 1 starts BIST of both deskew macros
10h+8c+i   COMP_SYMBOL       RW   comparator c, pattern symbol i (0 to 3): [8:0] pattern
                                  {K, data}, [24:16] mask
10h+8c+4   COMP_CONTROL      RW   comparator c: [0] enable
========= ================== ==== ==========================================================

A write to a comparator register of an enabled comparator takes effect on
every word delivered after edge 2. A pattern spread over
several registers is not changed atomically, so words delivered during such an
update are compared with a mix of old and new symbols. Clear the enable first
where that matters.

Lane BIST
~~~~~~~~~

Both deskew macros are tested together by a March C- run through their BIST
ports. The run may start only while ``rst_lane_n`` is asserted, as seen by the
core side's synchronizer. A start request at another time is refused: it sets
BIST refused and nothing else changes. A start while a run is in progress is
ignored. Busy is set for the whole run, done and fail at its end. Done, fail
and refused are cleared by the next accepted start.

While BIST is busy the lane write side is held in reset. It is released
through its ``clk_lane`` synchronizer only after the macros' ``A_BIST_EN`` has
been low for a full ``clk_core`` cycle, so a lane reset released during BIST
writes nothing until BIST has ended. When BIST ends, the core side of the
buffer is cleared as after a lane reset.

Resets
~~~~~~

Each reset must be held low for at least 100 ns with both clocks running. This
is four cycles of the slowest lane clock (RBR, 40.5 MHz) and fourteen of
``clk_core``, which is more than the three-stage pointer synchronizers and the
two-stage reset synchronizers need to settle.

``rst_core_n`` low clears the whole partition at once: the core side
asynchronously and the lane side through its own reset synchronizer. After
release, both sides leave reset on their own clocks with both pointers at 0.

``rst_lane_n`` low clears the lane side at once (asynchronous assertion). The
core side sees it through a two-stage synchronizer and clears its pointers,
read pipeline, hunt state, ``rd_*`` outputs and history-valid bit
synchronously, so the ``rd_*`` outputs never change outside a ``clk_core``
edge. The write pointer crosses through three stages, so the clear acts before
any pointer value from the reset lane side arrives. Configuration registers
and counters keep their values. ``cfg_*`` accesses are served normally during
a lane reset.

While its side is in reset, or in the two cycles after release, ``rd_ready``,
``rd_word_valid`` and ``rd_level`` are 0. After ``rst_core_n`` is released, a
hunt request or ``cfg_*`` access presented at the first two ``clk_core`` edges
is ignored, and one at the third edge is served. After ``rst_lane_n`` alone is
released, a hunt request at the first edge is ignored and one at the second is
taken. A synchronizer that resolves late adds one edge to either figure. After
either reset the read side is idle: it ignores strobes and
waits for a hunt request. A lane-side word is written only from the third valid ``clk_lane``
cycle after the lane side leaves reset.

Top (``dptrg_top``)
-------------------

Parameters
~~~~~~~~~~

``TOP_SCAN_CHAINS`` (10) is the number of the top's own chains.
``SCAN_PORTS`` is ``4 * SCAN_CHAINS + TOP_SCAN_CHAINS`` (34). Chains of lane
``l`` occupy ``scan_in[l*SCAN_CHAINS +: SCAN_CHAINS]``, and the top's own
chains the highest bits.

Ports
~~~~~

============================= ===== ============== ===============================================
port                          dir   clock          function
============================= ===== ============== ===============================================
``clk_core``                  in                   core clock, 140 MHz
``clk_lane``                  in                   lane clock, up to 135 MHz
``rst_core_n``                in    asynchronous   core reset, active low
``rst_lane_n``                in    asynchronous   lane reset of all four partitions, active low
``lane0_sym[39:0]``           in    ``clk_lane``   serial bits of lane 0 to 3
``lane0_valid``               in    ``clk_lane``   qualifier of each lane
``host_in_data[31:0]``        in    ``clk_core``   command words
``host_in_valid``             in    ``clk_core``
``host_in_ready``             out   ``clk_core``
``host_out_data[31:0]``       out   ``clk_core``   response words
``host_out_valid``            out   ``clk_core``
``host_out_ready``            in    ``clk_core``
``trig_data[63:0]``           out   ``clk_core``   trigger records
``trig_valid``                out   ``clk_core``
``trig_ready``                in    ``clk_core``
``aux_in``                    in    asynchronous   AUX channel, Manchester-II
``scan_en``                   in    shift clocks
``scan_mode``                 in    static
``scan_in[SCAN_PORTS-1:0]``   in    shift clocks
``scan_out[SCAN_PORTS-1:0]``   out  shift clocks
============================= ===== ============== ===============================================

The three streams follow the usual valid/ready rule. A word moves in a cycle
in which valid and ready are both 1 at the rising edge of ``clk_core``. Once
valid is raised, the data stays unchanged and valid stays high until the word
moves. Ready may change at any time. ``host_out_ready`` and ``trig_ready`` act
in the same cycle, so a word is delivered exactly once however ready toggles.

While the core side is in reset, and for two cycles after ``rst_core_n`` is
released, ``host_in_ready``, ``host_out_valid`` and ``trig_valid`` are 0.
``scan_out`` is 0 outside scan shift.

Host commands
~~~~~~~~~~~~~

A command is a header word, followed for a write by its data words.

========= ===========================================================
bits      header field
========= ===========================================================
31:28     opcode: 1 write, 2 read
27:24     target: 0 to 3 lane 0 to 3, 8 top
23:16     length: number of data words less one (1 to 256 words)
15:0      word address of the first data word
========= ===========================================================

Each command gets exactly one response, in command order. The response is a
header word followed, for a read, by ``length + 1`` data words.

========= ===========================================================
bits      response header field
========= ===========================================================
31:28     opcode of the command
27:24     target of the command
23:16     length of the command
15:8      status: 0 done, 1 unknown opcode or target, 3 memory busy
7:0       sequence number: responses sent since reset, modulo 256
========= ===========================================================

A command with an unknown opcode or target is answered with status 1 and no
data, and its following words are not skipped: every word after the header is
read as a new header. Word ``j`` of a command goes to, or comes from, address
``address + j`` modulo 2^16. Lane targets use address bits 6:0 and ignore the
rest. A read that reaches CAPTURE_DATA or AUX_LOG while that memory is busy
(see Capture and Top BIST) answers status 3 for the whole command, with every
data word 0.

A command is accepted only while no earlier response is waiting, so the host
must take each response before the next command goes on. A trigger record and
a response are independent: either may leave first when both are ready.

Top registers
~~~~~~~~~~~~~

Registers of target 8. Unused addresses read 0 and ignore writes. Bits
outside a register's fields read 0.

=========== ================== ==== ====================================================
address     name               type fields
=========== ================== ==== ====================================================
0000h       ID                 RO   44505447h
0001h       CONTROL            RW   [0] merge enable, [1] sequencer arm, [2] capture arm,
                                    [3] AUX enable
0002h       STATUS             RO   [0] locked, [1] hunting, [5:2] lanes ready,
                                    [9:6] lanes accepted as aligned, [10] triggered,
                                    [11] capture done, [14:12] sequencer stage,
                                    [15] BIST busy, [16] BIST done, [17] BIST fail
0003h       HUNT_TIMEOUT       RW   [23:0] cycles a hunt may take before it restarts,
                                    reset 100000 (186A0h), 0 none
0004h       MERGED_WORDS       RO   merged words since reset (wraps)
0005h       LOCKS              RC   locks taken
0006h       REALIGNS           RC   locks ended by a BS slot mismatch, a lost word or
                                    the high-water mark
0007h       HUNT_TIMEOUTS      RC   hunts restarted by the timeout
0008h       RECORD_DROPS       RC   trigger records lost to a full record FIFO
0009h       CYCLES             RO   ``clk_core`` cycles since reset (wraps)
000Ah       REALIGN            W    any write ends the lock and starts a hunt
0010h       SEQ_LAST           RW   [2:0] index of the final stage
0020h+8s+k   STAGE_MASK        RW   stage s, k 0 to 3: condition select bits 32k+31 to 32k
0020h+8s+4   STAGE_MODE        RW   stage s: [0] 0 any selected bit, 1 all selected bits
0020h+8s+5   STAGE_COUNT       RW   stage s: [15:0] slots to count, 0 counts as 1
0020h+8s+6   STAGE_TIMEOUT     RW   stage s: [23:0] cycles allowed in the stage, 0 none
0020h+8s+7   STAGE_COUNTED     RO   stage s: [15:0] slots counted so far
0060h       CAPTURE_PRE        RW   [7:0] words kept before the trigger word
0061h       CAPTURE_POST       RW   [7:0] words written after the trigger word
0062h       CAPTURE_STATUS     RO   [7:0] address of the trigger word, [8] done,
                                    [9] armed, [10] wrapped
0070h       AUX_HALF_BIT       RW   [9:0] half a bit time in ``clk_core`` cycles, reset 70
0071h       AUX_STATUS         RO   [7:0] log write address, [23:8] transactions logged
0072h       AUX_ERRORS         RC   transactions ended by a framing error
0080h       TOP_BIST           W    [0] 1 starts BIST of the three top macros
1000h+4i+j   CAPTURE_DATA      RO   capture word i (0 to 255), bits 32j+31 to 32j
2000h+i     AUX_LOG            RO   AUX log word i (0 to 255)
=========== ================== ==== ====================================================

"RC" registers count events and are cleared by any write. A write and an
event in the same cycle leave the counter at 0. Writes to a stage
or to SEQ_LAST while the sequencer is armed take effect within two cycles. The stage's count
is kept, so lowering STAGE_COUNT below STAGE_COUNTED meets the stage at its
next matching slot.

Merge and lock
~~~~~~~~~~~~~~

With CONTROL bit 0 set, the merge sends a hunt request to all four lanes and
waits until all four hold (``rd_ready``). It then compares the four
timestamps. Let ``n`` be the newest. Each lane whose timestamp is older than
``n`` by more than 128 (modulo 2^16) gets a hunt request and the merge waits
again. Timestamps count ``clk_lane`` cycles, so the limit is 128 words while
``lane_valid`` is 1 in every cycle, as it is at every DisplayPort rate. When
all four lie within 128 of the newest, the lock is taken: LOCKS counts, a
link-event record (lock) is sent, and each lane's rotation is its
``rd_bs_slot``.

The merge also measures each lane's hunt, in timestamps modulo 2^16. A hunt
starts at the first word that the lane delivers, read or discarded, after its
latest hunt request, and starts again at every later word that it delivers
with the BS or SR marker. The hunt is short when the lane holds before it
delivers a word, or when the hunt started at a word with neither marker and
the held word lies less than 16 after it. Unless the lane is draining, the
hunt is long while the lane holds a word 32 or more after the hunt's start,
and from a delivered word 32 or more after it until the lane's next hunt
request. A lane that holds with a short hunt while another lane's hunt is long
gets a hunt request at once, without waiting for the other lanes, and no lock
is taken on that hold. All four lanes start their hunts at the same place in
the stream, so such a lane holds the blanking start that the other lane passed
just before its hunt began, a line before the one that the other lane will
hold.

In enhanced framing the two BS of BS BF BF BS lie three symbols apart: with
the opening BS at position ``p`` (1 to 3) of a lane word, the closing BS is at
position ``p - 1`` of the next word. The merge keeps the BS positions of each
lane's latest delivered word, read or discarded, when the lane's
``rd_level`` was below 192 in the cycle in which the lane delivered it, and
otherwise keeps none. Words are lost only while the buffer is full, so the
word before a loss is delivered with ``rd_level`` close to 256, and the rule
never pairs a hold with a word from before a loss. A lane delivers its words in
stream order and holds the word after its latest delivered one, whatever the
``lane_valid`` pattern, so a lane that holds with ``rd_bs_slot`` one position
before a BS of its latest delivered word holds the closing BS of a pair: it
gets a hunt request at once, without waiting for the other lanes, and no lock
is taken on that hold. So every lane holds the opening BS of the pair,
whichever request started its hunt, and the first merged word holds BS BF BF
BS at symbol times 0 to 3 on every lane.

The rule needs the word before the held one, and a lane reset clears the
lane's buffer. When the merge sends a lane a hunt request again (below), it
forgets that lane's BS positions. A lane whose first word after the release of
a lane reset holds only the closing BS of a pair, whose opening BS was lost to
the reset, therefore holds that closing BS. The lock taken on that hold ends at
the first merged word in a slot mismatch, with a second realign record and
REALIGNS counted again, and a second lock follows. The lanes are not
accepted before their first SR after a lane reset, so no accepted word
is lost.

While locked, the merge strobes all four lanes together whenever each has a
word that is not yet strobed. Merged word ``j`` takes, for lane ``l`` with
rotation ``r``, positions ``r`` to 3 of the lane's word ``j`` and positions 0
to ``r - 1`` of its word ``j + 1``. Symbol time ``t`` (0 to 3) of the merged
word holds lane ``l``'s symbol at merged index ``4t + l``. The first merged
word has BS at symbol time 0 on every lane.

The lock ends, with REALIGNS counted, a link-event record sent and a new hunt
on all four lanes, when any of these happens:

- a merged word holds BS at some symbol time on some lanes but not on all four
  at that symbol time (slot mismatch, event 1). A lane whose symbol at that
  symbol time has a code error counts as agreeing, so that one bit error on a
  BS does not block the lanes until the next SR.
- the four lanes do not all deliver a strobed word in the same cycle, or a
  strobed word is not delivered (lost word, event 1). This is how the merge
  sees a lane reset, after which the lanes ignore strobes.
- a lane delivers as read a word with the dropped marker, other than the
  lock's first word (lost word, event 1). Words were lost before it, so it is
  not merged with the lane's word before it. The lock's first word is the held
  word, which is merged only with the word after it.
- any lane's ``rd_level`` reaches 192 (high-water mark, event 3)
- a write to REALIGN (event 1)

After a slot mismatch, a lane has passed the mismatched blanking start when
either of its two words in the mismatched merged word (lane words ``j`` and
``j + 1``), or a word that it delivers as read after them, has the BS marker.
The lanes that passed it cannot hold it again. A lane that has not passed it
is checked once, at its first hold in the new hunt. Let ``d`` be its
``rd_stamp`` less lane 0's timestamp of word ``j``, modulo 2^16. If ``d`` is
at most 128, or 2^15 or more (an older stamp), the merge sends that lane a
hunt request at once, without waiting for the other lanes, and takes no lock
on that hold. Otherwise a lane a few words behind would hold its copy of the
blanking start until the other lanes stop a line later, reach the high-water
mark first and drain for many lines. For example, when lane 2 carries 50 words
that the other lanes do not, and its blanking starts arrive 100 cycles after
theirs, the mismatch is seen at the other lanes' BS of line ``n``. Lane 2
skips its own BS of line ``n``, and the four lanes lock on line ``n + 1``. A
lock, a cleared CONTROL bit 0, a hunt timeout, a write to REALIGN or a drain
restart cancels the checks still due.

Clearing CONTROL bit 0 ends a lock or a hunt at once, with no link-event
record and no count. The merge then sends no strobe and no hunt request, so a
streaming lane fills its buffer and then loses words, since a lane hunts on at
the high-water mark only while holding. Setting the bit again starts a hunt on
all four lanes. A lane whose first BS in the buffer it reaches with
``rd_level`` at 192 or more drains, and stops after the words it lost. The
lane side keeps writing during the hunt, so a lane can also reach that BS
below 192 (at 40.5 MHz, a BS more than about 90 words into a full buffer),
and the lock can then be taken on words from before the loss. That lock ends
at the first word read with the dropped marker, with a link-event record
(event 1) and a count in REALIGNS, and the merge hunts again. Either way, no
merged word joins words from both sides of a loss, and the lanes are not
blocked.

A lane is draining from a hold in which the merge sees its ``rd_level`` at 192
or more, four or more cycles after its latest hunt request, until the merge
sends it the next one (the lane's rule is in section Hunt). While the merge
hunts and some lane is draining, the merge sends a hunt request to the
draining lanes as soon as every lane's ``rd_level`` is below 64, with no
record and no count, so that they stop at their next BS (drain restart). A
lane that holds a BS that it reached without passing the high-water mark
keeps it.

A lane ignores a hunt request during its reset and at the first edges after
it (section Resets of the lane), and then waits idle. While the merge
hunts, a lane whose ``rd_level`` is not 0 but which neither holds nor
delivers a word for seven cycles, counted from the eighth cycle after its
latest hunt request, gets the hunt request again. So whichever request met a
lane reset, the lanes hunt as soon as they have words again.

A hunt starts when CONTROL bit 0 is set, when a lock ends, at a write to
REALIGN and when the hunt timeout expires. A hunt that has not locked within
HUNT_TIMEOUT cycles of its start counts in HUNT_TIMEOUTS, sends a link-event
record (event 2) and starts again with a hunt request to all four lanes.
HUNT_TIMEOUT 0 turns the timeout off. The drain restart and the requests to
single lanes do not start a hunt, so with a lane dead the timeout still
expires every HUNT_TIMEOUT cycles. Lanes that keep holding pass the
high-water mark and drain, so their words keep being read while another lane
is dead.

Aligned lanes
~~~~~~~~~~~~~

The top accepts a lane word when its aligned marker is set and the lane is
not blocked. A slot mismatch blocks all four lanes from their words in the
mismatched merged word on, and each stays blocked up to and including the
word that it delivers with the SR marker set. The lane's words are accepted
again from the word after that one. The descrambler of a lane that slipped a
symbol is out of step until its next SR, so this keeps garbage data out of
the trigger and the parser.

A merged word takes a lane's symbols from two lane words, so each symbol is
accepted or not with the lane word that it came from, and so are the hits
and parser events made from it. A hit counts when the symbol at its position
is accepted, a K-symbol or vblank event when lane 0's symbol is, and a header
event when the SS, the four header bytes and PB0 are. STATUS bits 9:6 show,
for each lane, that the aligned marker of its last delivered word is set and
that the lane is not blocked after that word.

Merged-word counter
~~~~~~~~~~~~~~~~~~~

MERGED_WORDS counts every merged word formed. With four lanes at 135 MHz and
the core at 140 MHz the merge forms one merged word per lane word, so the
counter grows by exactly the number of words each lane sent.

Deskew latency
~~~~~~~~~~~~~~

The merged word register holds merged word ``j`` at most eight ``clk_core``
edges after the edge at which the merge registered the strobe of lane word
``j``, at every rotation, when lane word ``j + 1`` is strobed in the next
cycle.

Parser
~~~~~~

The parser reads the merged words of a locked merge in symbol-time order, lane
0 first within a symbol time. It reports these events at the symbol time at
which the symbol is seen on lane 0 (a K symbol is sent on all lanes at once):

===== ================ ===========================================================
bit   event            condition
===== ================ ===========================================================
0     ``bs``           BS at this symbol time on lane 0
1     ``be``           BE on lane 0
2     ``sr``           SR on lane 0
3     ``ss``           SS on lane 0
4     ``se``           SE on lane 0
5     ``fs``           FS on lane 0
6     ``fe``           FE on lane 0
7     ``hdr_good``     an SDP header with a zero syndrome
8     ``hdr_fixed``    an SDP header with one nibble corrected
9     ``hdr_bad``      an SDP header that cannot be corrected
10    ``vblank``       VB-ID after BS or SR has bit 0 (vertical blanking) set
===== ================ ===========================================================

The SDP header follows SS: the symbol time after SS carries header bytes HB0
to HB3 on lanes 0 to 3 and the next symbol time parity bytes PB0 to PB3. The
header codeword is a shortened RS(15,13) code over GF(16) with field
polynomial x^4 + x + 1 and generator g(x) = (x + 1)(x + alpha). Its ten
nibbles, highest power first, are HB0[7:4], HB0[3:0], HB1[7:4], HB1[3:0],
HB2[7:4], HB2[3:0], HB3[7:4], HB3[3:0], then PB0[7:4] and PB0[3:0] as the
parity. PB1 to PB3 are not checked. A header with a nonzero syndrome that
points at one of the ten nibbles is corrected (``hdr_fixed``); any other
nonzero syndrome gives ``hdr_bad``. The header events are reported at the
parity symbol time. Every header event also sends a packet record.

VB-ID is the symbol after BS or SR on lane 0. Hits of a lane are ignored while
that lane is not accepted as aligned. Header events are ignored while any lane
is not accepted as aligned, and ``vblank`` and the K-symbol events while lane 0
is not.

Sequencer
~~~~~~~~~

The condition vector of a symbol time has 128 bits, selected by each stage's
four STAGE_MASK words:

========= ===================================================================
bits      source
========= ===================================================================
0 to 47   comparator hits: bit ``l*COMPARATORS + c`` is comparator c of
          lane l at this symbol time, up to bit ``4*COMPARATORS - 1``
48 to 58  parser events, bit 48 + event number from the parser table
64 to 67  code error on lane 0 to 3 at this symbol time
68 to 71  disparity error on lane 0 to 3 at this symbol time
72 to 75  lane 0 to 3 aligned marker fell (reported at symbol time 0)
76        lock taken (symbol time 0)
77        lock ended (symbol time 0)
78        hunt timeout (symbol time 0)
79        AUX transaction logged (symbol time 0)
========= ===================================================================

Bits not in the table are 0. Comparator hits of words that are merged are
reported with the merged word at their rotated symbol time. Hits of words
that are read but not merged (discarded by a hunt, or strobed and then lost
to a lock that ended) are reported at their lane position as the symbol time.
Code and disparity errors are always reported at their lane position in the
cycle after the word is delivered. Every delivered word contributes exactly
once.

Arming (CONTROL bit 1 from 0 to 1) starts stage 0 with a count of 0 at the
first merged word formed after the write to CONTROL. Symbol times of merged
words formed up to that write, and events reported with them, are not judged. A stage
is judged at each symbol time in order. A symbol time matches when, in mode 0,
any selected bit is 1, or in mode 1, all selected bits are 1 (a stage that
selects nothing never matches). Each matching symbol time adds 1 to the
stage's count. When the count reaches STAGE_COUNT the stage is met at that
symbol time, and the next stage starts with a count of 0 at the following
symbol time, in the same word if one is left. So several stages can be met in
one word. When the final stage (SEQ_LAST) is met, the sequencer fires: it
sends a trigger record, triggers the capture, sets STATUS bit 10 and stops
until it is armed again.

A stage other than stage 0 with a nonzero STAGE_TIMEOUT returns to stage 0,
with the count at 0, when it has not been met within that many cycles of its
start.

Trigger records
~~~~~~~~~~~~~~~

========= ============ ========================================================
type      bits 63:60   other fields
========= ============ ========================================================
trigger   1            [59:57] final stage, [56:55] symbol time, [47:32] lane 0
                       timestamp of the merged word, [31:0] CYCLES
capture   2            [55:48] address of the trigger word, [31:0] CYCLES
link      3            [59:56] event (0 lock, 1 realign, 2 hunt timeout,
                       3 high-water unlock), [31:0] CYCLES
packet    4            [59:58] 0 good, 1 fixed, 2 bad, [47:16] corrected
                       HB0 to HB3 (HB0 in 47:40), [15:0] CYCLES[15:0]
========= ============ ========================================================

Unnamed bits are 0. The CYCLES field is taken when the record is made, a
fixed few cycles after the merged word or event that caused it, so it orders
records and measures the time between them, but it is not an exact timestamp
of a symbol. A trigger that fires on an event outside any merged word (an
error, a link event or an unmerged hit) reports the last merged word formed
before it in its timestamp field and as the trigger word. Records wait in an 8-entry FIFO.
A record that finds the FIFO full is lost and counts in RECORD_DROPS. Records
leave in the order they were made. Records of one cycle leave in the order
trigger, capture, packet, link.

Capture
~~~~~~~

The capture buffer is a ring of 256 words of 128 bits, the sixteen data bytes
of a merged word (merged index 0 in bits 7:0). With CONTROL bit 2 set, every
merged word is written at the next ring address. When the sequencer fires,
the merged word that holds the firing symbol time is the trigger word, and
exactly CAPTURE_POST more words are written after it. Then capture stops, sets
done and sends a capture record. The addresses after the last of these words
keep their earlier content, which once the ring has wrapped are the oldest
words before the trigger word. CAPTURE_PRE is the number of words before the
trigger word that the host should treat as valid, and wrapped tells whether
the ring was filled at least once before the trigger.

Arming (bit 2 from 0 to 1) clears done, and ring address 0 then holds the
first merged word formed after the write to CONTROL. A trigger word formed
before capture was armed is not in the ring. CAPTURE_STATUS and the capture
record then name address 255, wrapped is 0, and the CAPTURE_POST words are
written from address 0 on, so only words in the ring count. The fire reaches
the capture four ``clk_core`` cycles after the trigger word was formed and is
taken only while capture is armed, so a trigger word formed in the four cycles
up to the write to CONTROL still ends the capture. After an earlier one
capture writes on until it is armed again. Arm the capture no later than the
sequencer.

Each word is written three cycles after it was formed. Clearing bit 2 stops
the writes at once, so the words formed in the four cycles up to that write are
not written.

The capture ring is busy for host reads while capture is armed and not done,
so host reads do not disturb the capture.

AUX decoder
~~~~~~~~~~~

``aux_in`` passes a two-flop synchronizer. A bit lasts two half bits of
AUX_HALF_BIT cycles. A 1 is high in the first half and low in the second, a 0
the reverse. A transaction is at least eight 0 bits, then the sync end (high
for two bit times, then low for two), then whole bytes, most significant bit
first, then the stop (high for two bit times, low for two). A level held
longer than five bit times ends any transaction in progress as a framing
error.

On the line, the sync end's high runs on from the high half of the last
preamble 0 and lasts 2.5 bit times. Its low lasts 2 bit times before a data
bit 1 and 2.5 before a 0, whose low half it takes in. The decoder splits the
two lows at 2.25 bit times at the preamble's own rate, taking the mean of the
first twelve half bits after the preamble's first edge as its half bit. The
low must also lie between 1.5 and 3.125 bit times of AUX_HALF_BIT. With a
preamble at AUX_HALF_BIT, the sync end's low is thus accepted from 25% short
to 12.5% long before a 1 and from 10% short to 25% long before a 0. Every
other pulse, the sync end's high included, is accepted within 25% of its
nominal length.

Each transaction is logged in the AUX log ring: its bytes packed four to a
word, first byte in bits 31:24, a last partial word padded with 0, then a
trailer word with the byte count in bits 31:24 and CYCLES[23:0] of the stop in
bits 23:0. A transaction with no byte logs a trailer with count 0. A
transaction ended by a framing error logs nothing and counts in AUX_ERRORS, and
a stop inside a byte is such an error. The log address wraps at 256. AUX
decoding runs with CONTROL bit 3 set. A transaction cut by clearing the bit is
neither logged nor counted.

Outside a top BIST run, a host read of AUX_LOG returns the word as stored. A
host read takes the log macro first, and a log write that meets it waits for
the next free cycle, so a read never disturbs logging.

Top BIST
~~~~~~~~

A start runs March C- on the two capture macros and the AUX log macro through
their BIST ports, while capture and AUX logging are held off. STATUS shows
busy, done and fail. It may be started at any time, and its run leaves the
contents of the three macros undefined. While it is busy, the capture ring and
the AUX log are busy for host reads. The run holds the AUX decoder off as if
CONTROL bit 3 were clear, so a transaction in progress when the run starts is
neither logged nor counted. A trigger during the run sends its trigger record
but is not captured. The capture then stays armed and not done until a later
trigger completes it or CONTROL bit 2 is cleared.

Scan
~~~~

In ``shift`` mode ``scan_en`` and ``scan_mode`` are 1 and both clocks come
from the tester at 20 MHz. Every flip-flop is on a chain, one clock domain per
chain, at most 600 flip-flops each. Clock gates are transparent while
``scan_en`` or ``scan_mode`` is 1. Reset synchronizer outputs are held
inactive while ``scan_mode`` is 1. Memory enables are held low while
``scan_mode`` is 1. In functional mode both are 0.
