Bank pipeline
=============

Each partition holds four banks (``u_bank0`` to ``u_bank3``). A bank is a hit queue and a read-modify-write pipeline in
front of one single-port SRAM of 512 words by 64 bits, each word holding eight 8-bit counts. Hits and readout share the
SRAM's functional port, which does one access on each clock edge. The memory BIST engine and the reset clear use the
macro's own BIST port. This note gives the pipeline cycle by cycle. Port behaviour is in the interface specification
("Partition ports"). The few choices below that can be seen at the ports are marked as such.

We number clock edges. A register loaded at edge n holds its value in cycle n, the time between edges n and n+1. Every
decision below is made in cycle n from register outputs and takes effect at edge n+1. The SRAM samples its pins at an edge,
so "a read at edge n" means that the address and enables were set up in cycle n-1.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Register
     - Contents
     - Reset
   * - hit register
     - the partition's boundary register for this bank's hit: valid, word, lane
     - valid cleared
   * - hit queue
     - D entries of {word[8:0], mask[7:0]}, with head, tail and count
     - empty
   * - request register
     - the partition's boundary register for a line request: valid, line, word
     - valid cleared
   * - issue tag (S1)
     - op whose SRAM read happened at this edge: valid, readout flag, word, mask
     - valid cleared
   * - read tag (S2)
     - the same op one edge later, its data now in the read register
     - valid cleared
   * - read register (R)
     - 64 bits, loaded from A_DOUT on every edge, with no logic in front
     - none
   * - pending-write registers (P0, P1)
     - hit results waiting for a write slot: valid, word, data
     - valid cleared
   * - write-back register (X)
     - the decayed word of a readout: valid, word, data
     - valid cleared
   * - last-write register (L)
     - the word and data of the most recent SRAM write: valid, word, data
     - valid cleared

D is the ``HIT_QUEUE_DEPTH`` parameter of ``tpe_partition`` (4 to 16, default 8).

Hit queue
---------

A hit is sampled into the hit register at edge h. In cycle h it is compared with the tail entry, which is the newest entry
in the queue.

* The hit merges when the queue is not empty, the word equals the tail entry's word, the hit's lane bit is not yet set in
  the tail entry's mask, and the tail entry does not leave the queue at edge h+1. At edge h+1 the lane bit is set in the
  tail entry's mask.
* Otherwise the hit takes a new entry at edge h+1, with a mask holding its lane bit alone. The new entry becomes the tail.

A new entry can be chosen for a hit read in cycle h+1 at the earliest, so its read is at edge h+2. Entries leave from the
head in order. The queue never overflows because the sender holds at most D credits (see `Credits`_).

The exception for a leaving tail entry can be seen at the ports. With a nearly empty queue the tail entry is usually
issued in the cycle after it was written, so two hits on one word in consecutive cycles take two entries, and the second
credit returns when its entry leaves rather than at once. Merging therefore happens when the queue backs up, which is
where it is needed.

Slot use
--------

In cycle n the bank chooses what its SRAM port does at edge n+1. The first case that applies wins.

#. Readout read (RR): the request register holds a request for this bank (line[1:0] equals the bank number). The SRAM
   reads word {line[7:2], word}.
#. Readout write-back (RW): X is valid. The SRAM writes X, and X is cleared at edge n+1.
#. Hit write (HW): P0 or P1 is valid. The SRAM writes P0 if it is valid, else P1, and that register is cleared at edge
   n+1.
#. Hit read (HR): the queue is not empty and the bank is not held for BIST. The SRAM reads the head entry's word, and the
   entry leaves the queue at edge n+1.
#. Otherwise the port is idle (A_MEN low).

RR and RW never fall in one cycle. A request sampled at edge t puts its read at edge t+1 and its write-back at edge t+4, and
the next request is sampled at t+4 at the earliest (requests are at least 4 cycles apart), so its read is at t+5. Readout
therefore owns edges t+1 and t+4 of every request, and its timing never depends on hits. Hits use the remaining edges, and
a hit write always goes before a hit read, so each hit entry needs one read edge and one write edge.

Note that the choice depends only on registers. In particular a hit write is issued even when the same cycle's modify
stage supersedes that pending register (see `Forwarding`_), which is harmless because the newer value is written later.

RMW stages
----------

An op is a hit read or a readout read. Both take the same three steps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - r
     - SRAM read. The op enters S1.
   * - r+1
     - A_DOUT is loaded into R. The op moves to S2.
   * - cycle r+1
     - Modify: the source word is chosen (`Forwarding`_) and the new word computed.
   * - r+2
     - A hit result enters a pending-write register. A readout result enters X, and its source word (the counts before
       decay) enters the partition's readout collection register.
   * - r+3 or later
     - SRAM write, when the slot rules give it an edge. For a readout this is always r+3, which is t+4.

S1 and S2 never stall, and at most one op is in each of them. R is loaded on every edge so that nothing sits between
A_DOUT and its D pins (clock to A_DOUT is 6.42 to 6.56 ns at the slow corner).

Modify for a hit: every lane whose mask bit is set is incremented and held at 255 once it reaches 255. Other lanes keep the
source value.

Modify for a readout: every lane c becomes c - max(1, c >> K) when K is not 0 and c is not 0, and keeps c otherwise. K is
``cfg_decay`` as held in its boundary register in cycle r+1.

Pending-write registers
-----------------------

A hit result at edge r+2 is stored in P0 if P0 is free at that edge, else in P1. A register is free at an edge when it was
not valid in the cycle before, when it is written to the SRAM at that edge, or when the result that is being stored
supersedes it. Two registers are enough. A third hit result could only wait if two edges in a row after the first result
were owned by readout, and those edges (t+4 and t+5) follow a readout read at t+1, on which no hit read can issue. The RTL
carries an assertion that a result always finds a free register.

Forwarding
----------

In cycle r+1 the op in S2 compares its word with P0, P1, X and L (four 9-bit compares) and takes its source word in this
order:

#. the pending register (P0, P1 or X) whose word matches. At most one matches, because every result supersedes a pending
   register of the same word (rule below).
#. L, when it is valid and its word matches.
#. the read register R.

The matching pending register, if it is P0 or P1, is cleared at edge r+2 (superseded), because the new result already
contains its update. X is never superseded: it is written at the edge after it is loaded, and the next result is stored
at that same edge or later.

These cases cover every value that the SRAM read at edge r can have missed.

* A result stored at edge r+1 (the previous op) is still pending in cycle r+1, so case 1 takes it.
* A result that was pending at edge r and written at edge r+1 is in L in cycle r+1, so case 2 takes it.
* A result written at edge r-1 or earlier is in the SRAM, so R is correct. If L still holds that word, L equals the
  SRAM content, so case 2 is also correct.

The forwarding path is one cycle, from registers to a register: the 9-bit compares, the source select, the per-lane
saturating add or the decay, and the select into P0, P1 or X.

Cases that the forwarding exists for:

* Back-to-back entries on one word: the second op (read one or two edges after the first) takes the first op's result from
  P0 or P1.
* A readout meeting a hit on one word: the readout takes the hit's pending result, and its X supersedes that pending
  register, so the decay applies to the incremented count and the increment is not written over the decay.
* A hit meeting a readout on one word: the hit takes X (while pending) or L (after the write-back), so the decay is not
  lost.

There are no other bypasses and no stalls inside the pipeline. The only waits are a hit read that is held back by the slot
rules and a hit result that waits in P0 or P1.

Readout
-------

.. list-table::
   :header-rows: 1

   * - Edge
     - Readout of a request sampled at t
   * - t
     - request register loaded
   * - t+1
     - SRAM read (RR), highest priority
   * - t+2
     - R loaded
   * - t+3
     - X loaded with the decayed word, collection register with the word before decay
   * - t+4
     - SRAM write of X (RW), and ``rd_rsp_valid`` and ``rd_rsp_data`` leave the east boundary register

The word on ``rd_rsp_data`` is the forwarded source word, so it includes every hit whose SRAM read came before the
readout's read at edge t+1. A hit read after edge t+1 is ordered after the readout and takes the decayed word.

Credits
-------

``hit_credit`` for the bank is registered and counts, at each edge, the hits that merged at that edge plus the entry that
left the queue at that edge (0 to 2). A merging hit sampled at edge h returns its credit at edge h+1. An entry returns its
credit at the edge of its hit read. The sender starts with no credits, so the queue holds at most D entries.

Reset clear and credit grant
----------------------------

``rst_n`` is asserted asynchronously and released through the partition's own two-stage synchronizer, which
``test_mode`` bypasses. Reset clears every valid bit above, the queue pointers and the BIST engine, and drops A_MEN and
A_BIST_MEN at once. A_BIST_EN has no asynchronous reset and is cleared at the first clock edge in reset, so it never changes
in the same cycle as an enable. The address and data registers have no reset, because the clear defines the memory
content.

After the release the BIST engine writes zero to all 512 words of the four SRAMs through the BIST port, with the guard
cycles below. It then grants D credits per bank, two a cycle (one in the last cycle when D is odd), and raises
``bist_done`` one cycle after the last grant. ``bist_done`` rises at the 522nd, 524th and 528th rising edge of ``clk`` at
D = 4, 8 and 16, counting the first edge that samples ``rst_n`` high as edge 1, and two edges earlier in test mode, which
bypasses the synchronizer.

BIST quiesce
------------

``bist_start`` is ignored unless ``bist_done`` is high, and ``bist_abort`` is ignored unless a run is in progress. An abort
in the same cycle as a start wins, so the pair does nothing when idle. ``bist_done`` falls at the edge after the cycle in
which ``bist_start`` is high. To meet this, the ``bist_start`` and ``bist_abort`` pins drive the ``bist_done`` register
through one gate, next to their own boundary registers.

After a start the engine waits until every bank is quiet: hit register, request register, queue, S1, S2, P0, P1 and X all
empty. Hits and requests sent before the start are served normally during this wait, and their credits and responses
come out as usual. Then the banks are held: no RR and no HR, so A_MEN stays low, and L is cleared because BIST changes the
memory under it. The hold lasts until the engine has left the BIST port.

March C- then runs on the four SRAMs in parallel: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0). A read
at edge n is loaded into R at n+1 and compared in cycle n+1, and a mismatch sets the bank's fail bit at edge n+2. The
fail bits appear on ``bist_fail`` and are valid when the run ends. A start clears the fail bits.

An abort during the quiesce wait, the entry or the March stops the March at the next edge, drops the reads in flight,
clears the fail bits and writes zero to all 512 words (up(w0)) before the exit. An abort that arrives in the two exit
cycles after the March has finished only clears the fail bits, because the March has already left every word at zero. A
second abort during the zero pass is ignored.

A March C- run takes about 5,130 cycles from ``bist_start`` to ``bist_done`` when the banks are already quiet.

MEN guard cycles
----------------

A_BIST_EN changes only with A_MEN and A_BIST_MEN low in the cycle before and the cycle after the change.

* Entry: in cycle c-1 the banks are held and the BIST enable is low. A_BIST_EN rises at edge c. In cycle c A_BIST_MEN is
  still low. The first BIST access is at edge c+2.
* Exit, on done, abort or clear: the last BIST access is at edge k, and A_BIST_MEN is low from edge k. A_BIST_EN falls at
  edge k+1. The hold is released at edge k+2, so the first functional access is at edge k+3.
* Reset: A_MEN and A_BIST_MEN fall asynchronously and A_BIST_EN falls at the next edge.

``tpe_sram`` forces A_MEN, A_BIST_EN and A_BIST_MEN low while ``test_mode`` is 1, and it carries an assertion of the rule
above on the macro pins.

Clock gates
-----------

Registers that are loaded rarely sit behind a ``tpe_clock_gate`` instead of a load multiplexer: each hit-queue entry
(loaded when it is allocated or merged into), X (once per readout of the bank), and the readout collection and east
data registers (once per response). Their enables come straight from pipeline valid bits, so the gates do not lengthen
any path. The gates are transparent while ``test_mode`` is 1.
