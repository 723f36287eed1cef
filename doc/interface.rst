Lewisia-ZRE interface
=====================

Lewisia-ZRE keeps a circular history of the live IQ stream and replays triggered records out of it. This document gives what is seen at the ports and through the registers, in enough detail to verify the block from it. Internal structure is in the specification.

The block comes in two revisions with the same ports, pins and outline. The base revision is the first stepping. The final revision adds IQ correction on each channel's output samples, with four correction registers per channel (IQ correction, below). Everything in this document holds for both revisions unless a paragraph or table row names one of them. The fast grade is the base revision's function at a clk of 1.47456 GHz, with the base's ports, pins, outline, register map and ID. Everything said of the base revision holds for it in clk cycles, apart from the latency in Throughput. The final revision's fast grade is likewise the final revision's function at 1.47456 GHz, with the final revision's register map and ID, and everything said of the final revision holds for it in clk cycles, apart from the latency in Throughput.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Bits
     - Clock
     - Use
   * - clk
     - in
     - 1
     -
     - Sample clock, 1.2288 GHz (813.8 ps)
   * - rst_n
     - in
     - 1
     - async
     - Reset of the clk domain, active low
   * - ring_clk
     - in
     - 1
     -
     - Register ring clock, 100 MHz, asynchronous to clk
   * - ring_rst_n
     - in
     - 1
     - async
     - Reset of the ring_clk domain, active low
   * - cap_tvalid
     - in
     - 1
     - clk
     - Capture beat valid (AXI4-Stream slave without tready)
   * - cap_tuser
     - in
     - 1
     - clk
     - Time mark on this beat
   * - cap_tdata
     - in
     - 32
     - clk
     - Sample: I in [15:0], Q in [31:16], two's complement
   * - trig_valid
     - in
     - 1
     - clk
     - Trigger event valid
   * - trig_data
     - in
     - 64
     - clk
     - Timestamp [47:0], source [55:48], flags [63:56]
   * - trig_ready
     - out
     - 1
     - clk
     - The trigger queue has room and the clk domain is out of reset
   * - rep0_tvalid, rep1_tvalid
     - out
     - 1
     - clk
     - Replay beat valid (AXI4-Stream master)
   * - rep0_tready, rep1_tready
     - in
     - 1
     - clk
     - Replay beat accepted downstream
   * - rep0_tdata, rep1_tdata
     - out
     - 32
     - clk
     - Header word or output sample
   * - rep0_tlast, rep1_tlast
     - out
     - 1
     - clk
     - Last beat of a record
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - Flit valid from the previous ring node
   * - ring_in_data
     - in
     - 32
     - ring_clk
     - Flit from the previous ring node
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - Flit valid to the next ring node
   * - ring_out_data
     - out
     - 32
     - ring_clk
     - Flit to the next ring node
   * - scan_en
     - in
     - 1
     - static
     - Scan shift enable, 0 in functional operation
   * - test_mode
     - in
     - 1
     - static
     - Test mode, 0 in functional operation. Bypasses the reset synchronizers
   * - scan_in
     - in
     - 16
     - shift
     - Scan chain inputs
   * - scan_out
     - out
     - 16
     - shift
     - Scan chain outputs (low in functional operation until the chains are stitched)

A transfer on a valid/ready port takes place at a rising clock edge at which both valid and ready are 1. An output port that raises valid keeps valid, data and tlast unchanged until the transfer. Every port is timed to the rising edge of its clock.

Resets
------

Each domain has its own reset. Both reset ports may be asserted and released at any time, asynchronously. Inside, each is synchronized by two flip-flops in its own domain and then distributed by register stages as a synchronous reset. In test mode (test_mode = 1) the synchronizers are bypassed and the pin drives the reset directly.

In the tables below, cycle k after a reset rises is the clock cycle that ends at the k-th rising edge of that domain's clock after the reset port went high.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum low time
     - What it does
   * - rst_n
     - 32 clk cycles
     - Clears every register of the clk domain (capture, history control, trigger queue, channels, resamplers, output FIFOs and registers). The sample time becomes invalid and every block tag is invalidated. Queued events, waiting and started records and beats in the output FIFOs are lost, and rep0_tvalid and rep1_tvalid fall. The contents of the SRAMs (history and coefficients) are not cleared. The ring node keeps forwarding and answers every access to this block with status RETRY while the clk domain is in reset.
   * - ring_rst_n
     - 4 ring_clk cycles
     - Clears the ring node. Flits in the node are lost, and ring_out_valid is 0 until the node is out of reset. An access whose header arrived before the reset gets no answer, and may or may not have taken effect. An access already crossing to the clk domain is finished there, whole, and the node answers RETRY to every new access until it has been (Where requests meet). The clk domain and its registers are not affected.

Both resets also take effect through their synchronizers. The clk domain enters reset 4 to 5 clk cycles after rst_n falls, and the ring node 3 to 4 ring_clk cycles after ring_rst_n falls. Until then the ports behave normally, and whatever they accept in that window is lost with the reset.

In test mode (test_mode = 1) the pins bypass the synchronizers, so each reset reaches the logic through the distribution stages alone: trig_ready is 0 from cycle 4 after rst_n falls, and the ring node handles flits from cycle 3 after ring_rst_n rises. A flit in cycle 1 is dropped and one in cycle 2 is dropped or handled. trig_ready is 0 in cycles 1 to 3 after rst_n rises, 0 or 1 in cycle 4, and follows the queue rule from cycle 5.

Timing at release:

* rst_n: trig_ready follows the queue rule up to cycle 5 after rst_n falls and is 0 from cycle 6, or from cycle 7 when the synchronizer takes its extra edge, until cycle 5 after it rises; an event transferred up to then is lost with the reset. It is 1 from cycle 7 on (with the queue empty). A capture beat is never accepted before CTRL.CAPTURE_EN has been written to 1 after the reset. rep0_tvalid and rep1_tvalid stay 0 until a record is produced.
* ring_rst_n: a flit presented in cycles 1 to 3 after ring_rst_n rises is dropped (neither forwarded nor answered). From cycle 5 on, every flit is handled. A flit in cycle 4 is either dropped or handled, because of the synchronizer.
* The ring node learns of a clk reset through a synchronizer, so an access can reach the register crossing up to about three ring_clk cycles after rst_n fell. Such an access is never performed. The clk side only acts on a request that it has seen raised after its own reset ended, and the ring side answers RETRY when no acknowledge comes back in time. So no access takes effect while the clk domain is in reset.

No port accepts a transfer while the logic behind it is in reset. The minimum lengths cover the two synchronizer stages, the reset distribution (two stages on clk, one on ring_clk) and the deepest pipeline of each domain, with margin.

Capture and sample time
-----------------------

Each beat (cap_tvalid = 1) carries one complex sample, I in [15:0] and Q in [31:16]. There is no backpressure. The block counts accepted samples in a 48-bit sample time. The trigger sources stamp their events in the same count, because they see the same stream and its time marks.

* A beat with cap_tuser = 1 while CTRL.CAPTURE_EN = 1 is a time mark. Its sample takes the time TIME_LOAD, and the sample time becomes valid (STATUS.TIME_VALID reads 1 from the second cycle after the beat). The partial word before it is dropped, every block tag is invalidated, and the sample is written at the start of a new block. Records that are waiting are expired, and queued events are marked stale. Started records are not affected.
* A beat with cap_tuser = 0 while CTRL.CAPTURE_EN = 1 and the sample time is valid takes the next sample time and is written into the history.
* Beats while CTRL.CAPTURE_EN = 0, and beats before the first time mark after enabling, are ignored.
* Writing CTRL.CAPTURE_EN from 1 to 0 (capture disable) makes the sample time invalid, drops the partial word, invalidates every block tag, expires waiting records and marks queued events stale. Started records are not affected. Capture starts again at the first time mark after CAPTURE_EN is set.
* After rst_n the sample time is invalid.

While the sample time is invalid, every event that a channel takes gives an expired record. The sample time does not wrap. The sources must give a time mark at least once every 2\ :sup:`48` samples (about 63 hours), and behaviour past that is not defined.

Four consecutive samples make one 128-bit word, sample time t at bits [32(t mod 4)+31 : 32(t mod 4)]. A sample is committed once its word has been written into the history, 3 cycles after the transfer of the word's last sample, and a record that waits for it starts its check 2 cycles later. A record starts only when its last sample is committed, so a record whose last sample is in a partly filled word waits for the rest of that word.

The history holds 2,048 words (8,192 samples, 6.7 us), managed as 16 blocks of 512 samples. A block holds the samples of one aligned range of 512 sample times, and its tag is the first sample time divided by 512. Because blocks that a channel holds are skipped, the history is not always the latest 8,192 samples. While both channels hold records of the largest span, the writer can reuse the block that it has just left, and a new event may then find only the samples of the block being written.

Trigger queue and scheduling
----------------------------

An event is transferred when trig_valid and trig_ready are both 1. trig_data holds the timestamp (a sample time) in [47:0], a source number in [55:48] and flags in [63:56]. Source and flags are not interpreted and are copied into the record header.

Events queue in a four-entry FIFO. trig_ready is a register: in each cycle it is 1 exactly when the queue held fewer than four entries after the previous cycle's transfers and the clk domain is out of reset. So after a fourth event is queued trig_ready is 0 in the next cycle, and it rises in the cycle after an event leaves the queue.

The oldest queued event is given to the lowest-numbered channel that is enabled (CTRL.CHn_EN = 1) and idle, within 8 cycles. Events wait in the queue while no channel is enabled and idle. Every accepted event produces exactly one record, on the channel that took it, and each channel sends its records in the order in which it took their events.

A queued event is marked stale when a time mark or a capture disable happens while it is in the queue, and its record comes out expired. An event transferred in the same cycle as a time mark beat belongs to the new time base and is not stale. The sources must not send an event stamped before a time mark after that mark.

Records
-------

Settings
~~~~~~~~

When a channel takes an event it latches its OFFSET, STEP and LENGTH registers. Later writes to them apply to the next event.

* OFFSET is signed, 32 bits with a 16-bit fraction (Q16.16): the first output lies OFFSET samples after the trigger timestamp T.
* STEP is unsigned, 18 bits with a 16-bit fraction, from 1.0 (0x10000) to 2.0 (0x20000): input samples per output.
* LENGTH is the number of output samples, from 1 to 2,048.

Positions are exact fixed-point numbers with a 16-bit fraction. Output i (i = 0 to LENGTH-1) lies at p(i) = T*2\ :sup:`16` + OFFSET + i*STEP. Let n(i) = floor(p(i) / 2\ :sup:`16`) and f(i) = p(i) mod 2\ :sup:`16`. The record needs the input samples n(0)-7 to n(L-1)+8, where L = LENGTH.

Status
~~~~~~

The channel decides the status before the header leaves, and the status is final.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Code
     - Status
     - When
   * - 0
     - normal
     - Every sample of the range was present in the history when the record started. LENGTH data beats follow the header.
   * - 1
     - expired
     - The sample time was invalid when the channel took the event, the event was stale, a time mark or capture disable came while the record was waiting, n(0)-7 is negative, or some block of the range had been overwritten when the record's last sample was committed. Header only.
   * - 2
     - invalid
     - n(L-1) - n(0) + 1 is more than 2,048, so the record would hold more than its share of the history (this happens only with STEP above 1.0 and long records, for example LENGTH 2,048 at STEP 2.0). Header only, and nothing is held. A record that is both invalid and expired reports invalid.

A record waits until its last sample n(L-1)+8 is committed, holding its blocks against overwrite. A record that waits sends its header within 64 cycles after its last sample is committed. A record whose range lies in the future keeps its channel busy until then. A time mark or capture disable frees such a channel with an expired record. A record that is invalid, or expired because the sample time was invalid at the take, its event was stale or n(0)-7 is negative, holds nothing and does not wait: its header leaves within 64 cycles after the channel takes its event.

A started record reads each word of its range once and in order, at most 4 words beyond the last sample of the output that its resampler is computing, and releases a block when the last word of the record in it has returned.

Header and data
~~~~~~~~~~~~~~~

Every record starts with three header beats.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Beat
     - Content
   * - 0
     - Timestamp [31:0]
   * - 1
     - Flags in [31:24], source in [23:16], timestamp [47:32] in [15:0]
   * - 2
     - Status in [31:30], channel number in [29], zero in [28:12], sample count in [11:0] (LENGTH for a normal record, 0 otherwise; LENGTH 2,048 reads as 0x800)

A normal record follows with LENGTH data beats, output i in beat 3+i, with I in [15:0] and Q in [31:16]. tlast is 1 on the last beat of the record: the last data beat, or header beat 2 of a header-only record.

Resampling arithmetic
~~~~~~~~~~~~~~~~~~~~~

Each channel has a coefficient memory C and a difference memory D, each of 64 rows (one per phase) of 16 taps, every tap a 16-bit two's-complement number. For output i, with phase = f(i)[15:10] and weight a = f(i)[9:0] (unsigned, 0 to 1023), tap k (k = 0 to 15) has the coefficient

  c(k) = C[phase][k] + floor(a * D[phase][k] / 1024)

which is 17 bits signed and exact. The filter multiplies tap k with input sample x(n(i)-7+k):

  acc = sum over k of c(k) * x(n(i)-7+k)

computed exactly (37 bits) for I and for Q separately. The output is rounded half up and saturated:

  y = saturate to [-32768, 32767] of floor((acc + 16384) / 32768)

Example: with C[phase][7] = 0x4000 (0.5), every other tap and every difference 0, an input I of 1000 gives an output I of 500. With C[phase][7] = 0x7FFF and input 32767 the output is 32766.

IQ correction (final revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the final revision every data beat of a channel is corrected for gain and phase imbalance and for DC offset before it leaves. Header beats are never corrected. Each channel has four 16-bit terms in its own registers.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Term
     - Register
     - Format
     - Use
   * - a
     - CHn_CORR_A
     - signed Q2.14
     - Weight of I in the new Q. 0x4000 is 1.0, 0x8000 is -2.0 and 0x7FFF is 1.99994.
   * - b
     - CHn_CORR_B
     - signed Q2.14
     - Weight of Q in the new Q
   * - offset I
     - CHn_CORR_OFFSET_I
     - signed 16-bit
     - Subtracted from I, in output LSBs
   * - offset Q
     - CHn_CORR_OFFSET_Q
     - signed 16-bit
     - Subtracted from the new Q, in output LSBs

Let I and Q be the resampler's output sample (the data beat of the base revision), both signed 16-bit. The corrected beat is computed exactly as follows, with every intermediate value exact in the width given.

1. The products a*I and b*Q are exact, 32 bits signed each, and their sum s = a*I + b*Q is exact in 33 bits.
2. The sum is rounded half up and scaled: q1 = floor((s + 8192) / 16384), 19 bits signed.
3. q1 is saturated to [-32768, 32767], giving q2.
4. The offsets are subtracted with saturation: I' = saturate(I - offset I) and Q' = saturate(q2 - offset Q), each difference exact in 17 bits before it is saturated to [-32768, 32767].

The data beat carries I' in [15:0] and Q' in [31:16]. Note that the new Q is formed from the uncorrected I and Q, and that I keeps unit gain. Q is saturated twice, after the gain and after the offset, so a large negative offset Q cannot bring back a value lost at the first saturation.

With the reset values (a = 0, b = 0x4000, offsets 0) every sample passes unchanged, since q1 = floor(Q + 0.5) = Q. Examples:

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 12 12 14 14

   * - a
     - b
     - offset I
     - offset Q
     - I
     - Q
     - I'
     - Q'
   * - 0x0000
     - 0x4000
     - 0
     - 0
     - -32768
     - 32767
     - -32768
     - 32767
   * - 0x2000
     - 0x4000
     - 10
     - -20
     - 1000
     - -2000
     - 990
     - -1480
   * - 0x7FFF
     - 0x7FFF
     - 0
     - 0
     - 32767
     - 32767
     - 32767
     - 32767 (q1 = 131,064, saturated)
   * - 0x0000
     - 0x4000
     - -1
     - 1
     - 32767
     - -32768
     - 32767 (saturated)
     - -32768 (saturated)
   * - 0x0001
     - 0x0000
     - 0
     - 0
     - 8192
     - 0
     - 8192
     - 1 (0.5 rounds up)
   * - 0xFFFF
     - 0x0000
     - 0
     - 0
     - 8192
     - 0
     - 8192
     - 0 (-0.5 rounds up)

A channel latches its four terms when it takes an event, together with OFFSET, STEP and LENGTH, and uses them for every data beat of that record. A term write is performed at once and read back at once, but it takes effect at the next event that the channel takes. A record never mixes old and new terms.

Throughput
~~~~~~~~~~

Each channel produces one output every 16 / TAPS_PER_CYCLE clk cycles (8 at the planned TAPS_PER_CYCLE of 2, 153.6 MS/s). Over the data beats of a record sent with its tready held at 1, the mean interval between data beats is at most that figure. The header of a record whose samples are all committed leaves within 64 cycles after the channel takes its event, and the first data beat within 64 cycles after the header. In the final revision each data beat passes the five-stage correction pipeline, so it enters the output FIFO 5 cycles after the resampler produces it, and the channel stays busy until that beat has entered the FIFO. A channel is therefore busy 5 cycles longer for each normal record than in the base revision, and a queued event may go to another channel than in the base revision. The bounds above hold in both revisions. In the fast grade each data beat leaves the resampler 2 cycles later than in the base revision, so the first data beat follows the header 2 cycles later and a channel is busy 2 cycles longer for each normal record. The bounds above hold in the fast grade too. In the final revision's fast grade each data beat enters the output FIFO 2 cycles later than in the final revision, so the first data beat follows the header 2 cycles later and a channel is busy 2 cycles longer for each normal record. Its correction unit takes a beat in 7 cycles, so beats that the resampler offers closer together after a stall wait in the resampler, up to 6 cycles each. The bounds above hold in that grade too.

When a replay port stalls (tready = 0) the channel's output FIFO fills, its resampler stops, and it keeps its hold on the history. Records are never dropped or cut.

Register ring
-------------

Flits
~~~~~

The ring carries 32-bit flits, one per ring_clk cycle with ring_in_valid = 1, and has no backpressure. Every packet is two flits in consecutive cycles: a header flit and a data flit.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Header flit
   * - [31:30]
     - Kind: 0 read request, 1 write request, 2 read response, 3 write response
   * - [29:28]
     - Status, in responses: 0 OK, 1 RETRY, 2 ERROR. Zero in requests
   * - [27:24]
     - Zero
   * - [23:16]
     - Node number
   * - [15:0]
     - Register word address

The data flit of a write request holds the write data. The data flit of a read request is not used. A read response carries the register value (zero unless the status is OK), and a write response echoes the write data whatever its status.

Node behaviour
~~~~~~~~~~~~~~

This block's node number is the parameter NODE_ID of lewisia_zre (0x2A by default).

* Every flit that is not a request to this node is forwarded unchanged. A flit on ring_in in cycle t appears on ring_out in cycle t+2.
* A request to this node (kind 0 or 1 with node number NODE_ID) is taken off the ring: both its flits leave as idle cycles (ring_out_valid = 0). The response header appears on ring_out exactly 8 ring_clk cycles after the request header was on ring_in, followed by the response data flit in the next cycle. The response carries kind 2 or 3, the status, NODE_ID and the request's address.
* The ring master must leave ring_in idle 6 and 7 cycles after a request header to this node, since those slots would be forwarded into the response. If it does not, the response wins and the forwarded flits are lost.
* A request header that is not followed by a data flit in the next cycle (ring_in_valid = 0 there, as when a ring reset upstream cuts the packet) has no effect. Its response comes at the same latency with status RETRY, and its data flit follows the rule for every response (Flits, above): the idle cycle's ring_in_data for a write, zero for a read.
* Request headers to this node must be at least 16 cycles apart. A request that arrives while the previous one is still crossing to the clk domain is answered with RETRY at the same latency and has no effect. A request 2 cycles after a previous request whose data flit followed always gets RETRY. One 3 to 15 cycles after it may get either answer, and one 16 or more cycles after it gets OK while clk runs at 250 MHz or faster and is out of reset.

Status RETRY means that the access had no effect and may be repeated: the crossing was busy, the clk domain was in reset, or the clk domain did not answer in time (clk stopped or below 250 MHz, in which case a write may still take effect later). Status ERROR means the access was refused and had no effect: an address outside the map, a write to a read-only register, a value out of range, or a coefficient access to a channel that is enabled or busy.

Registers
~~~~~~~~~

Addresses are word addresses. Reserved bits read as zero, and their written values are ignored. The range checks of STEP and LENGTH apply to their fields alone. All registers are in the clk domain and are reset by rst_n.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - see fields
     - Block identification. [31:8] 0x5A5245, [7:4] the fix level, [3:0] the revision: 1 base, 2 final. The block reads 0x5A524521 (base) or 0x5A524522 (final), fix level 2. Parts of earlier releases read fix level 0 (no RECORD_MISSES) or 1 (RECORD_MISSES, made by metal fix 1, without the ring node's handling of cut packets and of a ring reset during an access that Node behaviour gives)
   * - 0x0001
     - CONFIG
     - RO
     - see fields
     - [3:0] TAPS_PER_CYCLE, [7:4] channels (2)
   * - 0x0002
     - CTRL
     - RW
     - 0
     - [0] CAPTURE_EN, [1] CH0_EN, [2] CH1_EN
   * - 0x0003
     - STATUS
     - RO
     - 0
     - [0] TIME_VALID, [1] CH0_BUSY, [2] CH1_BUSY, [6:4] QUEUE_COUNT (0 to 4)
   * - 0x0004
     - TIME_LOAD_LO
     - RW
     - 0
     - [31:9] TIME_LOAD[31:9]; [8:0] read as zero, since TIME_LOAD is a multiple of 512
   * - 0x0005
     - TIME_LOAD_HI
     - RW
     - 0
     - [15:0] TIME_LOAD[47:32]
   * - 0x0006
     - RECORD_MISSES
     - RW1C
     - 0
     - [0] CH0_EXPIRED, [1] CH1_EXPIRED, [2] CH0_INVALID, [3] CH1_INVALID, [31:4] reserved (Record misses, below)
   * - 0x0010 + 4n
     - CHn_OFFSET
     - RW
     - 0
     - [31:0] OFFSET of channel n, Q16.16 signed
   * - 0x0011 + 4n
     - CHn_STEP
     - RW
     - 0x10000
     - [17:0] STEP; a value outside 0x10000 to 0x20000 is refused with ERROR
   * - 0x0012 + 4n
     - CHn_LENGTH
     - RW
     - 1
     - [11:0] LENGTH; 0 or a value above 2,048 is refused with ERROR
   * - 0x0028 + 4n
     - CHn_CORR_A
     - RW
     - 0x0000
     - [15:0] a of channel n, signed Q2.14. Final revision only
   * - 0x0029 + 4n
     - CHn_CORR_B
     - RW
     - 0x4000
     - [15:0] b of channel n, signed Q2.14. Final revision only
   * - 0x002A + 4n
     - CHn_CORR_OFFSET_I
     - RW
     - 0x0000
     - [15:0] offset I of channel n, signed. Final revision only
   * - 0x002B + 4n
     - CHn_CORR_OFFSET_Q
     - RW
     - 0x0000
     - [15:0] offset Q of channel n, signed. Final revision only
   * - 0x1000 + 0x400n + 0x200m + 8p + j
     - Coefficient word
     - RW
     - undefined
     - Channel n, memory m (0 coefficients C, 1 differences D), phase p (0 to 63), word j (0 to 7): tap 2j in [15:0], tap 2j+1 in [31:16]

Every value of a correction term is accepted. In the base revision the addresses 0x0028 to 0x002F are outside the map and are refused with ERROR.

A channel is busy (STATUS.CHn_BUSY) from the cycle it takes an event until the last beat of that record has entered its output FIFO. For a header-only record that is its third header beat. A coefficient word can be read or written only while its channel is both disabled and idle. Any other coefficient access is refused with ERROR and leaves the memory and the running record unchanged. The coefficient memories are not cleared by a reset and must be loaded before a channel is enabled.

Disabling a channel (CHn_EN to 0) lets it finish its record, and it then takes no new event.

Record misses
~~~~~~~~~~~~~

RECORD_MISSES tells software that a channel has sent a header-only record, without watching the replay streams. Both revisions and both grades have it. Parts with ID[7:4] = 0 lack it, and answer an access to 0x0006 with ERROR. The grade is not in ID, and the chip knows it from its own part number.

* Set. CHn_EXPIRED is set when channel n sends a record with status expired (1), CHn_INVALID when it sends one with status invalid (2). A normal record sets nothing. The bit is set at the rising clk edge that ends the cycle in which the record's third header beat (the beat with tlast) is written into the channel's output FIFO. STATUS.CHn_BUSY falls for that record at the same edge, so a read of STATUS that shows the channel idle after such a record is never followed by a read of RECORD_MISSES without its bit.
* On the replay port. Take cycle w as the cycle in which header beat 0 is written into the FIFO. When no earlier beat of the channel is waiting in the FIFO or on the port at that time, which the port shows as tvalid low in the two cycles before header beat 0 is first valid, header beat 0 is valid on the port from cycle w+2, header beat 2 is written in cycle w+2, and the bit reads 1 from cycle w+3, one cycle after header beat 0 is first valid. With tready held high the bit is then 1 from the cycle in which header beat 1 is valid, one cycle before header beat 2. With tready held low it is 1 from the second cycle in which header beat 0 waits on the port. With beats of an earlier record still waiting, header beat 2 is written only when the FIFO has room. The bit then reads 1 from the cycle before header beat 2 is first valid at the latest, and never while nine or more beats that have not been accepted stand ahead of header beat 2 (at the set, at most seven wait in the FIFO beside it and one on the port).
* Last beat to read. No wait is needed. The bit is set at least one cycle before the record's last beat can be accepted on the port, so a read whose request header is on ring_in at any ring_clk edge after the clk edge at which that beat is accepted (tvalid and tready both 1), and which is answered OK, reads the bit as 1, unless software has cleared it or rst_n has been asserted since.
* Sampling. Every register, RECORD_MISSES and STATUS alike, is read in the clk cycle in which the access reaches the register file, so two reads see the clk domain at the same point of their accesses.
* Hold and clear. A bit stays 1 until software writes 1 to it. A write of 0 leaves a bit unchanged, and the written values of [31:4] are ignored. A write is answered OK and its response echoes the write data, as for every register. A read is answered OK with the four bits in [3:0] and zero in [31:4], and does not change them.
* Set and clear in the same cycle. The set wins: a write of 1 to a bit that is set at the clk edge at which the write takes effect leaves the bit 1, so no record is lost between a read and the clearing write. A record whose bit was already 1 is not counted: the bit says that at least one such record was sent since the last clear.
* Both channels. The four bits are independent. Both channels, or both statuses of different channels, may set their bits at the same clk edge, and both bits are then 1.
* Reset. rst_n clears the four bits, with every other register of the clk domain. A read or write of RECORD_MISSES while the clk domain is in reset is answered RETRY and has no effect, as for every register (Resets, above). The first access after the clk domain leaves reset reads 0, unless a record has been sent since. ring_rst_n leaves the bits unchanged.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - The writer and a reader on one bank
     - The write goes first. The reader is delayed by a cycle. Record data is unaffected.
   * - Both readers on one bank
     - The grant alternates, and the loser is delayed by a cycle. The order is not visible at the ports.
   * - Coefficient access against an enabled or busy channel
     - Refused with ERROR. The record in progress uses the old coefficients throughout.
   * - Coefficient access against a disabled, idle channel
     - Performed. The channel cannot take an event before CTRL is written again, and ring accesses are serialized, so no record sees a partly loaded memory unless software enables it early.
   * - Settings write during a record
     - Performed. The record in progress keeps the latched values.
   * - Correction term write during a record (final revision)
     - Performed, and read back at once. The record in progress keeps the terms latched when its event was taken, for every data beat. The next event takes the new terms.
   * - Correction term write against an event (final revision)
     - A term write answered with OK before the event's transfer on trig applies to that event's record. A term write whose request header is sent after the record's first header beat has left never applies to it. Between the two, the record gets either the old or the new terms, the same for all its data beats.
   * - Channel disable during a record
     - The record completes. No new event is taken.
   * - A record sets a RECORD_MISSES bit at the clk edge at which a write of 1 clears it
     - The bit stays 1. The set wins.
   * - Both channels end header-only records at the same clk edge
     - Both channels' bits are set.
   * - Ring access while the clk domain is in reset
     - Answered RETRY, no effect.
   * - Ring access during ring_rst_n
     - Dropped with no answer. An access already crossing may or may not take effect. If it does, it takes effect whole, at its own address with its own data.
   * - Ring reset that cuts a write packet between its header and its data flit
     - The write has no effect, whichever data the idle cycle carries.
   * - Ring access after a ring reset, while clk is stopped with an access that crossed before the reset
     - Answered RETRY, no effect, until clk runs again and the clk domain has finished the earlier access. That access may still take effect, whole.
   * - Write acknowledged just before rst_n
     - The register takes its reset value, since rst_n clears it.
   * - Event against a full trigger queue
     - trig_ready is 0, and the event waits at the source.
   * - Two idle enabled channels and one event
     - The lower-numbered channel takes it.
   * - Time mark or capture disable against a waiting record
     - The record is expired.
   * - Time mark or capture disable against a started record
     - The record completes normally.
   * - Time mark or capture disable against queued events
     - Each such event gives an expired record.
   * - Event transferred in the same cycle as a time mark beat
     - Belongs to the new time base.
   * - Writer against a block that a record holds
     - The writer skips the block. A block that the writer has reserved as its next block has its tag invalidated at once, so a record checking afterwards finds it missing and comes out expired rather than reading new samples. An event transferred on trig at least 20 cycles before the last sample of the block that the writer is leaving, with a channel enabled and idle, keeps its blocks from the reservation made on entering the next block. One transferred later can find a block of its range reserved and come out expired. With no gap in the capture stream, 20 cycles before that last sample is 21 cycles before the first sample of the block that the writer enters.
   * - rep tready held low
     - The channel stalls and keeps its hold. The writer never stalls, because two records hold at most 12 of the 16 blocks.

Test ports
----------

In functional operation scan_en and test_mode are 0, and scan_out carries no function: the RTL ties it low, and the delivered netlists drive each scan_out[i] from the last flip-flop of its chain. In scan shift both are 1, both clocks run at 100 MHz, and the 16 chains shift from scan_in[i] to scan_out[i]. Chains 0 to 14 hold clk flip-flops and chain 15 holds ring_clk flip-flops. ASAP7's scan flip-flop has only an inverted output, so a chain may invert the data that it shifts.
