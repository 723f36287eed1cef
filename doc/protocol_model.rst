Lewisia-ZRE protocol models
===========================

The hold, block allocation and bank arbitration rules are checked in two Murphi models before and alongside the RTL. The message model (``model/zre_messages.m``) covers capture, the tag table, the two channels and the trigger queue, step by step. The bank model (``model/zre_bank_pipe.m``) covers one arbiter per bank and the read return, cycle by cycle. Both are checked exhaustively with rumur, and ``make model`` runs them.

Message model
-------------

The model follows the messages between the writer, the tag table, the two channels and the trigger queue.

* The writer counts words, enters its reserved block when the current one is full and then starts a new search. The search samples the channels' hold masks in one clock and lands ``SELECT_DELAY`` clocks later, when the block becomes the reserved one and its tag is invalidated. A word takes four samples, longer than the search, so no word is written while a search runs.
* A channel is idle, waiting (range hold on every valid block whose tag lies in its range), started (number hold, one block released per read pass) or closing (a header-only record to send).
* The trigger queue holds events oldest first, each with a stale flag that a time mark or capture disable sets.
* Time marks, capture disable and enable, event arrival, word writes and read passes can happen in any order between clocks. A read pass that never fires is an output held at tready low, and the record keeps its holds meanwhile.

Every procedure that receives a message switches on the receiver's state and stops with an error in any state that does not expect it (an event for a busy channel, a check in a channel that is not waiting, a reservation landing out of turn, the writer entering a block with no reservation).

Three reductions keep the state space small. Blocks are numbered from the writer's current block and tags are kept relative to its tag, so the history looks the same after every block boundary. An event's timestamp is chosen when it leaves the queue, because any stamp is allowed at the port and a stamp that aged in the queue is still one of them. A waiting range that has lost all its tags, and so can only expire, is kept in one form.

The check is modelled by its purpose rather than by a cycle count. A channel records, when it takes an event, whether a search has already sampled the hold masks and not yet landed, and it may check at any time after that search has landed and its last sample is committed. Every design that waits long enough after the take (see the timing decision below) is one of these runs, so the model covers all of them.

Sizes
~~~~~

We scaled the history down as far as two channels can still collide while the writer keeps a free block. With records of up to S blocks, two channels hold 2S blocks and the writer's current block is one more, so N blocks leave N - 2S - 1 blocks free, one of them reserved. The model keeps exactly one free block, the tightest case the rule allows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Design
     - Model
   * - Blocks
     - 16
     - 6
   * - Words per block
     - 128
     - 2
   * - Blocks per record
     - 1 to 6
     - 1 to 2
   * - Channels
     - 2
     - 2
   * - Blocks held at most, with the current block
     - 13
     - 5
   * - Free blocks at least, including the reserved one
     - 3
     - 1
   * - Trigger queue entries
     - 4
     - 2
   * - SELECT_DELAY
     - 3
     - 2

Left out of the message model are channel enable (it only gates the scheduler), the header status values (expired and invalid records both hold nothing), the output FIFO depth, trig_ready timing and the scheduler's preference for channel 0 (either idle channel may take the oldest event, which includes the design's choice). An event's last sample lies at most in the writer's current block. Allowing the next block as well grows the run to 17.2 million states and 250 s, too close to our five-minute limit, and adds only holds that appear on the current block, which the search never picks. A block whose tag is more than five blocks behind the writer counts as invalid, which matters only for blocks kept by a long output stall.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Property
     - Statement
     - Checked as
   * - Ownership
     - No block that a started record holds by number is reserved, entered by the writer or restarted by a time mark. A record holds each block once.
     - invariants, assertions
   * - Data (R1)
     - Every block a started record maps holds the tag it was mapped for, and every read pass reads a block that holds its own tag.
     - invariant, assertion at each read
   * - Order
     - Every accepted event is queued or open until exactly one record leaves for it. The queue hands out the oldest event and a channel takes one only when idle, so a channel's records leave in the order taken.
     - invariant, errors
   * - Deadlock freedom
     - The search always finds a free block, the holds always leave one, a committed waiting record is held back only by a running search, and a waiting record needs at most the rest of the current block. In the one-channel run, every state can still reach one with no record open and one where the writer has a fresh block.
     - errors, invariants, liveness
   * - Tag table
     - The current block carries the current tag, no tag is valid in two blocks and no record waits while the sample time is invalid.
     - invariants

Bank model
----------

One rule firing is one clock cycle. In each cycle the model chooses whether the writer writes and to which bank, and which bank each reader asks for next. Two banks of one word each are enough for a reader to move between banks in consecutive cycles. Each word carries a version bit that the writer flips, so a return can be checked against the write it should see.

The arbiter grants the writer whenever it writes. Otherwise, when both readers ask for the same bank, the reader that lost the last such contest wins and the other asks again in the next cycle. A reader keeps its request until granted and may raise the next one in the following cycle, so the model's readers ask far more often than the design's one word every eight cycles. A read loads the bank macro's output, and a write to that bank leaves the output undefined. The first return register captures the output in the cycle after the grant, and three more registers bring it to the reader exactly four cycles after the grant.

Writes are at least four cycles apart but may go to any bank, because a time mark restarts the writer at word 0 in bank 0. The 32-cycle spacing per bank holds only in steady state.

Checked properties:

* every return carries data from its own address with the version written before its grant and none written after it,
* one bank never grants both readers, and a reader never has two requests,
* no reader waits more than two cycles from raising a request to its grant (granted by its third cycle of asking).

Returns stay in request order, because a reader has one request at a time and the latency is fixed. With writes only two cycles apart the bound becomes three cycles.

Results
-------

The command was ``make model``, which runs rumur 2025.02.02 with four threads and state packing off and compiles each checker with ``-O2 -mcx16``, on the 15-core build machine.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 12 18

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - zre_messages
     - 11,668,261
     - 66,282,856
     - 181 s
     - all properties hold
   * - zre_messages_progress (one channel, liveness)
     - 55,190
     - 273,302
     - 3 s
     - all properties hold
   * - zre_bank_pipe
     - 1,570,384
     - 15,575,376
     - 28 s
     - all properties hold

Counterexamples with a fix turned off
-------------------------------------

``make -C model variants`` builds each model again with one switch flipped and expects it to fail. The variants run on one thread so that each trace is a shortest one (logs in ``model/build``).

.. list-table::
   :header-rows: 1
   :widths: 22 36 12 30

   * - Variant
     - Switch
     - Steps
     - First property violated
   * - tag_kept
     - CLEAR_TAG_ON_RESERVE false
     - 33
     - ownership (reserved block held)
   * - check_early
     - CHECK_WAITS_FOR_SELECT false
     - 33
     - ownership (reserved block held)
   * - first_tag_only
     - CHECK_ALL_TAGS false
     - 35
     - ownership and data
   * - fixed_priority
     - ALTERNATE false
     - 4
     - reader wait bound
   * - wait_bound_1
     - WAIT_BOUND 1
     - 3
     - reader wait bound

In the message traces the writer fills the six blocks with tags A to A+5 after a time mark and enters the last one, and its search then picks the block of A, the oldest. From there:

* tag_kept: the search lands on the block of A but its tag stays valid. An event for tag A arrives, its channel checks (the wait does not help, because the search has already landed), finds A and holds the reserved block by number. The writer enters it at the next block boundary.
* check_early: the search has sampled the masks and is one clock from landing. An event for tag A is taken and checked at once, finds A and holds its block. One clock later the reservation lands on that block.
* first_tag_only (R1): channel 0 takes an event for tag A and holds its block by range, so the search skips it and reserves the block of A+1. Channel 1 takes an event for tags A and A+1. The first-tag rule finds A and assumes A+1 in the following block, which is the writer's reserved block.

At full size the three cases replay as follows, and they are part of the bench run ``held_blocks``. Every sequence starts with capture enabled, OFFSET 0 and STEP 1.0 on both channels, both tready high, a time mark with TIME_LOAD 0 and cap_tvalid high in every cycle from then on, so sample s arrives s cycles after the mark. The writer enters the block of tag k at sample 512k. At sample 7,680 it enters tag 15, the history holds tags 0 to 15, and the search reserves the oldest block that no channel holds.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Case
     - Port sequence
     - Expected
   * - tag_kept
     - At sample 7,700, one event with stamp 8 and LENGTH 490 (samples 1 to 505, tag 0 only). rep0_tready low from the record's first data beat until sample 8,500.
     - rep0 sends a header-only record with status expired. The fault shows as a normal header whose data differs from the model from sample 8,192 on.
   * - check_early
     - The same event, with trig_valid swept one cycle at a time from sample 7,670 to 7,690, one reset per run, and the same stall.
     - Each record is either header-only and expired, or normal and equal to the model. Never a normal header with rewritten samples.
   * - first_tag_only
     - At sample 600, event E0 with stamp 8 and LENGTH 490 (tag 0), taken by channel 0. rep0_tready low from its first data beat until sample 9,000. At sample 7,700, event E1 with stamp 400 and LENGTH 300 (samples 393 to 707, tags 0 and 1), taken by channel 1.
     - rep1 sends a header-only record with status expired, because the block of tag 1 was reserved at 7,680 and rewritten from 8,192. rep0's record is normal and equal to the model once tready rises.

The bank traces are unit-level. In fixed_priority reader 0 asks for bank 0 again in every cycle after its grant, and reader 1, holding its request for bank 0, is never granted. In wait_bound_1 both readers ask for bank 0, the writer takes bank 0 in their first cycle of asking, reader 0 wins the contest in the second, and reader 1 is granted in its third cycle of asking, which is the bound we state.

Decisions made while modelling
------------------------------

These are the rules we modelled where the written rules left a choice. The specification now states each of them (Protocol decisions).

1. Check timing. The check must come after every reservation whose search sampled the hold masks before the hold reached them, including that reservation's tag invalidation. If the tag is invalidated in the cycle the reserved block register loads, SELECT_DELAY cycles after the hold is visible are enough, which is what the specification's text says. If the invalidation comes a cycle later, SELECT_DELAY + 1 cycles are needed. We recommend SELECT_DELAY + 1 and a statement that the tag is invalid no later than the cycle in which the reservation can be entered.
2. A record whose tags were all present when its event was taken can still come out expired, when the search reserved one of its blocks before its hold reached the search. Which status it gets depends on the cycle of the take, so the reference model must follow the search timing exactly, or the bench must accept both outcomes and check the data of the normal ones.
3. A time mark that arrives before the new reservation is ready restarts the current block at word 0 under the new tag. The model confirms that no started record can hold that block.
4. A started record may hold the writer's current block by number, because its last sample is committed there, while the writer keeps writing later words of that block. Ownership therefore means that the writer never enters a held block and never writes a word a record still has to read.
5. Two channels and the current block leave three free blocks, one of them reserved, not four as the architecture plan said.
6. An event accepted while the sample time is invalid always ends expired, either because it is taken while the time is invalid or because the time mark that makes the time valid marks it stale. We model it as stale on arrival.
7. An event that is too long and also stale, or taken while the sample time is invalid, needs a stated status. We suggest invalid, since the length check does not depend on time. The model does not distinguish the two.
8. A contest is a cycle in which both readers ask for the same bank and the writer does not write it. Only a contest changes which reader is favoured. A lone request or a write cycle leaves it unchanged.
9. Two writes to one bank can be four cycles apart after a time mark, not 32. The wait bound of two cycles holds for four-cycle spacing and should be stated for it.
10. The first return register must capture the bank output in the cycle after the grant, because the next access to that bank (a write, or the other reader's read) changes the output. There is no bypass from a write to a read.
