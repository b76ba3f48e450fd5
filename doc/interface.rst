Interface
=========

Thimbleweed-IMB takes four sample lanes from the decimation filters on its west edge, finds
interference bursts on the 16 channels they carry, and passes the lanes on to the range FFT on its
east edge with every burst blanked by a raised-cosine taper. Each word leaves exactly 800 cycles
after it entered, in the same slot of the same lane. This page gives everything that you can see at
the ports: the lane format, the detector and blanker arithmetic, packets and registers, resets,
sleep, memory test and the order of events that meet on one resource. The numbers here are the
ones that the reference model in ``model/`` and the testbench use.

Ports
-----

Top level ``imb``. Lane L of a bus occupies bits ``32L+31:32L`` of ``in_data`` and ``out_data``,
bits ``2L+1:2L`` of ``in_slot`` and ``out_slot``, and bit L of the one-bit-per-lane buses.

============  =====  =========  ====================================================
Port          Width  Direction  Use
============  =====  =========  ====================================================
clk           1      in         core clock, 160 MHz
rst_n         1      in         asynchronous reset, active low
in_data       128    in         lane words, I in bits 31:16 and Q in bits 15:0
in_slot       8      in         channel slot of each lane
in_valid      4      in         word valid
in_type       4      in         0 sample, 1 packet
out_data      128    out        lane words after blanking, or responses
out_slot      8      out        channel slot of each output word
out_valid     4      out        output word valid
out_type      4      out        0 sample, 1 response
test_clk      1      in         scan shift clock, 40 MHz, asynchronous to clk
test_mode     1      in         scan test; 0 in functional use and MBIST
scan_en       1      in         scan shift enable; 0 in functional use
scan_in       20     in         scan chain inputs
scan_out      20     out        scan chain outputs
============  =====  =========  ====================================================

Partition ``imb_lane``, placed four times as ``u_lane0`` (north) to ``u_lane3`` (south). Its lane
ports carry one lane in the format above. The other ports connect to the top only.

=================  =====  =========  ==============================================
Port               Width  Direction  Use
=================  =====  =========  ==============================================
in_data            32     in         lane word
in_slot            2      in         slot
in_valid           1      in         valid
in_type            1      in         type
out_data           32     out        delayed word or response
out_slot           2      out        slot
out_valid          1      out        valid
out_type           1      out        type
flag               4      out        channel flags of one instant, bit c for slot c
flag_valid         1      out        high in the cycle that ``flag`` holds an instant
cfg_req_valid      1      out        global register request
cfg_req_write      1      out        request is a write
cfg_req_addr       13     out        global register address
cfg_req_data       16     out        write data
cfg_rsp_valid      1      in         answer to the request, one cycle after it
cfg_rsp_error      1      in         request refused
cfg_rsp_data       16     in         read data
mbist_start        1      in         level, held high until ``mbist_done``
mbist_done         1      out        run ended, held while ``mbist_start`` is high
mbist_fail         4      out        one bit per SRAM, held until the next start
active             1      out        the partition's root clock gate is open
clk, rst_n         1      in         clock and synchronized reset from the top
test_mode          1      in         scan test
scan_en            1      in         scan shift enable
scan_in, scan_out  4      in, out    scan chains
=================  =====  =========  ==============================================

``cfg_rsp_error`` is not in the first port list of the plan. The top uses it to refuse the global
requests that lanes 1 to 3 forward, so that the four partitions stay identical.

Lanes and instants
------------------

A lane word is 32 bits of data, a 2-bit slot, a valid bit and a type bit. The slot rotates 0, 1, 2,
3 in every cycle, whether the word is valid or not, and all four lanes carry the same slot in the
same cycle. Lane L carries channel 4L + s in slot s. An *instant* is the four cycles from a slot-0
word to the next slot-3 word, so one instant holds one word of each of the 16 channels.

========  =======  ==============================================
in_valid  in_type  Word
========  =======  ==============================================
0         any      idle
1         0        sample: I in bits 31:16, Q in bits 15:0
1         1        packet (see Packets)
========  =======  ==============================================

Only samples enter the windows, the delay line and the valid ring. Idle words and packets leave an
empty place in the output stream 800 cycles later, which responses can fill.

Cycles are counted in rising edges of ``clk``. A word *enters at edge t* when it is on ``in_*`` at
edge t. A word *leaves at edge t* when ``out_*`` change to it just after edge t and hold it until
edge t + 1. A sample that enters at edge t leaves at edge t + 800 on the same lane, in the same
slot. Because 800 is a multiple of 4, the output slot equals the input slot of the same cycle.

The output of a partition leads the top's output by 4 cycles: a sample that enters the partition at
edge t leaves the partition at edge t + 796. The top adds its lane register, two multiplier stages
and the output register.

Pipeline
--------

Edge 0 is the edge at which the slot-0 word of an instant enters. A slot-s word runs s edges later.

=====  ==============================================================
Edge   Stage
=====  ==============================================================
0      port register
1      input register
2      absolute values, maximum and minimum
3      magnitude, 14 bits
4      window update and first difference
5, 6   median tap and threshold multiply
7      compare, channel flag
10     flag of the slot-3 channel
11     partition flag register (``flag``, ``flag_valid``)
12     top flag register
13     vote
14     fused mask enters the dilation
796    word leaves the partition
797    top lane register
798    gain recoded into radix-4 digits
799    partial products summed in carry-save form, with the rounding constant
800    final sum and saturation, word leaves the top
=====  ==============================================================

Detection
---------

Each channel is processed alone, one sample per instant at most. All arithmetic is on unsigned
integers unless stated.

Magnitude
  With ``a = |I|`` and ``b = |Q|`` (0 to 32768), ``max = max(a, b)`` and ``min = min(a, b)``, the
  magnitude is ``m = (max + (min >> 2) + (min >> 3)) >> 2``. It is 14 bits wide and at most 11264.

Difference
  ``e = |m - p|``, where ``p`` is the magnitude of the channel's previous sample since the last
  restart, and 0 for the first.

Window
  Each channel keeps a sorted multiset of ``WINDOW_LENGTH`` magnitudes (56 in this design), which a
  restart fills with zeros. Each sample removes one copy of its *leaving magnitude* ``v`` and adds
  its own ``m``. ``v`` is the magnitude of the channel's sample ``WINDOW_LENGTH`` samples earlier
  when the channel has had at least ``WINDOW_LENGTH`` samples since the last restart, and 0
  otherwise. The window therefore holds exactly the last ``WINDOW_LENGTH`` magnitudes once it is
  full, and spans any idle gap between them.

Median
  ``M`` is entry ``WINDOW_LENGTH/2 - 1`` of the window in ascending order, after the update by the
  current sample.

Thresholds
  ``T_m = (M * MAG_SCALE) >> 4`` and ``T_e = (M * DIFF_SCALE) >> 4``, with the channel's two 8-bit
  scales in unsigned 4.4 format. Both are 18 bits wide.

Flag
  The channel's flag for the instant is 1 when the slot carried a sample, that sample had a leaving
  sample (the channel had at least ``WINDOW_LENGTH`` samples before it since the last restart), and
  ``m > T_m`` or ``e > T_e``. It is 0 otherwise, so the first ``WINDOW_LENGTH`` samples after a
  restart never raise it.

The partition presents the four flags of an instant on ``flag[3:0]`` with ``flag_valid`` high, just
after edge 11 of that instant, and ``flag_valid`` is low in the other three cycles. ``flag_valid``
follows the lane's rotation in every instant, asleep or awake, with the flags at 0 when no sample
was taken.

Blanking
--------

Vote
  In each cycle in which ``u_lane0`` presents ``flag_valid``, the top counts the set flags of all
  four partitions. The instant is *masked* when the count is at least ``VOTE``. A ``VOTE`` of 0
  masks every instant, and one above 16 masks none.

Distance
  Instants are numbered in time, idle ones included. For an output instant k, let
  ``d_pre = min(max(0, j - k - PRE_GUARD))`` over masked instants ``j >= k``, and
  ``d_post = min(max(0, k - j - POST_GUARD))`` over masked instants ``j < k``. The distance ``d``
  of instant k from the dilated mask is the smaller of the two, and is infinite without masked
  instants. Instants before the last reset of the top are unmasked.

Gain
  The gain of instant k, in unsigned Q1.15, is 0 when ``d = 0``, table entry ``TAPER[d - 1]`` when
  ``1 <= d <= TAPER_LENGTH``, and exactly 1.0 (``16'h8000``) when ``d > TAPER_LENGTH``. With
  ``TAPER_LENGTH`` at 0 the gain steps from 0 to 1.0. The table is reached only at distances 1 to
  ``TAPER_LENGTH``, so a taper of T instants needs its own T-point table in entries 0 to T - 1.

Multiply
  Each I and Q of a sample word in instant k becomes ``sat16((x * g + 2^14) >> 15)``, where ``x``
  is the signed 16-bit value, ``g`` the gain, ``>>`` an arithmetic shift and ``sat16`` a clamp to
  -32768 to 32767. A gain of 1.0 passes the sample unchanged and a gain of 0 gives 0.

Responses are never scaled: a word with ``out_type`` high passes the multipliers unchanged, with
the same latency as a sample. ``out_data`` of a word with ``out_valid`` low holds a known value that
carries no meaning.

The reset taper is the 64-point raised cosine ``TAPER[d - 1] = round(2^15 * (1 - cos(pi * d / 65)) / 2)``
for d = 1 to 64, with ``TAPER_LENGTH`` 64. ``scripts/gen_taper_table.py`` prints it, and the table
for any other length.

The mask of instant j reaches the dilation at edge 14 of that instant. The gain of instant k is
needed at edge 797 of instant k, and the farthest mask that it depends on lies ``127 + 64`` instants
later and is ready at edge ``4 * 191 + 14 = 778``, which leaves 19 cycles for the gain logic.

Packets
-------

A packet is a word with ``in_valid`` and ``in_type`` high. Its data field is:

=======  ======================================================
Bits     Field
=======  ======================================================
31       write (1) or read (0)
30       target: 0 this partition, 1 the top (lane 0 only)
29       reserved, ignored
28:16    register address
15:0     write data, ignored by a read
=======  ======================================================

Each packet gets exactly one response word on its own lane, unless it is dropped (see below). The
response has ``out_valid`` and ``out_type`` high and this data field:

=======  ======================================================
Bits     Field
=======  ======================================================
31       write bit of the packet
30       target bit of the packet
29       error: address not decoded, a write to a read-only
         register, or a global packet on lanes 1 to 3
28:16    address of the packet
15:0     read data; the packet's write data for a write; 0 on error
=======  ======================================================

Timing. A packet that enters the partition at edge p is decoded after edge p + 1. A write to a
partition register takes effect at edge p + 2, and a read returns the value just before that edge.
A global packet leaves the partition on ``cfg_req_*`` just after edge p + 2, the top writes or reads
its register at edge p + 3 and answers on ``cfg_rsp_*`` just after that edge. Every response enters
the partition's response queue at edge p + 4.

Placement. The partition's output stage chooses, at each edge u, the word that leaves at u. It is
the sample due from the delay line when there is one, else the oldest response in the queue that
entered it at or before edge u - 1, else an idle word. So each response leaves in the first output
cycle that carries no sample, at the partition's edge ``p + 5`` at the earliest and at the top's
edge ``p + 9``. While a lane streams, the first free cycle is the packet's own place 800 cycles
later.

Queue limit. The queue and the packets on their way to it hold at most four responses. A packet is
accepted when fewer than four accepted packets of this partition still have their response to
leave, counted after edge p. Otherwise it is dropped whole (no register access and no response) and
``PACKET_DROPS`` counts it. A host that keeps at most four packets unanswered on a lane never loses
one: a response at the top's east edge has already freed its place.

Global packets on lanes 1 to 3 are forwarded like those of lane 0, and the top refuses them with
``cfg_rsp_error``, so their response carries the error bit and no register changes. A global
request that the top does not answer at edge p + 3 gets an error response.

Registers
---------

Partition registers (target 0, any lane, one set per lane). Each scale is unsigned 4.4, so
``8'h40`` is 4.0.

=======  ============  ======  =====  ===================================================
Address  Name          Bits    Reset  Function
=======  ============  ======  =====  ===================================================
0x000    MAG_SCALE0    7:0     0x40   magnitude threshold scale, slot-0 channel
0x001    MAG_SCALE1    7:0     0x40   slot-1 channel
0x002    MAG_SCALE2    7:0     0x40   slot-2 channel
0x003    MAG_SCALE3    7:0     0x40   slot-3 channel
0x004    DIFF_SCALE0   7:0     0x40   difference threshold scale, slot-0 channel
0x005    DIFF_SCALE1   7:0     0x40   slot-1 channel
0x006    DIFF_SCALE2   7:0     0x40   slot-2 channel
0x007    DIFF_SCALE3   7:0     0x40   slot-3 channel
0x008    STATUS        4:0     0      read only; bits 3:0 window full per slot, bit 4 MBIST busy
0x009    SLOT_ERRORS   15:0    0      rotation errors; saturates; a write clears it
0x00A    SAMPLE_DROPS  15:0    0      samples dropped during MBIST; saturates; a write clears
0x00B    PACKET_DROPS  15:0    0      packets dropped on a full queue; saturates; a write clears
=======  ============  ======  =====  ===================================================

Unused bits read as 0 and ignore writes. A counter counts an event at edge t + 2, where t is
the edge at which the event's word entered. A channel's full bit sets at edge t + 4 when its
``WINDOW_LENGTH``-th sample since the last restart enters at edge t. All four clear three edges
after a restart (edge u + 4 for a rotation error at edge u), and at once in a reset.

Global registers (target 1, lane 0 only).

===========  ==============  ======  ======  ==============================================
Address      Name            Bits    Reset   Function
===========  ==============  ======  ======  ==============================================
0x000        VOTE            4:0     2       flags needed to mask an instant
0x001        PRE_GUARD       6:0     4       instants blanked before a masked instant
0x002        POST_GUARD      6:0     4       instants blanked after a masked instant
0x003        TAPER_LENGTH    6:0     64      taper length T; bits 6:0 of a write, above 64 stored as 64
0x004        MBIST_CONTROL   0       0       write 1 to start MBIST; reads 1 from that
                                             write until MBIST_STATUS reads done; a write
                                             of 0, or of 1 while it reads 1, has no effect
0x005        MBIST_STATUS    1:0     0       read only; bit 0 done, bit 1 pass
0x006        MBIST_FAIL      15:0    0       read only; bit 4L + c for SRAM c of lane L
0x040-0x07F  TAPER0-TAPER63  15:0    cosine  taper table, unsigned Q1.15
===========  ==============  ======  ======  ==============================================

A change of ``VOTE``, a guard, ``TAPER_LENGTH`` or a table entry while samples flow applies to the
masks and gains computed after the write. For the 200 instants that follow it, an output gain can
mix old and new settings. It is always 0, a table entry or 1.0. Change them while the lanes are
idle when the transition matters.

Restarts
--------

Three events restart a partition: a reset, the end of an MBIST run and a slot-rotation error. A
restart empties the four windows, sets the fill counts and previous magnitudes to 0, sets the ring
pointers back, and marks every instant before it as idle for the replay. No stale or unwritten SRAM
word can then reach the output, and the partition's output carries no sample for the 800 cycles
that follow. A restart keeps the registers, the error counters and the response queue, and packets
in flight still get their responses. Waking from sleep is not a restart: the windows span the idle
gap.

Rotation error. The input stage expects each word's slot to be the previous word's slot plus one,
modulo 4. A word whose slot differs is discarded (it is neither a sample nor a packet),
``SLOT_ERRORS`` counts it, and the partition restarts. The input stage then expects the rotation to
continue from the discarded word's slot. The first word after reset sets the rotation. If the word
that breaks the rotation enters at edge u, the partition restarts at edge u + 1, the last samples
leave the top at edge u + 5, and the top's ``out_slot`` and the partition's ``flag_valid`` take the
new phase at edges u + 6 and u + 2. So one break in ``out_slot`` follows each rotation error, while
the output carries no sample. The word that enters at edge u + 1 is the first word after the
restart.

The top does not compare lanes: a lane whose rotation differs from lane 0's still has its flags
counted in lane 0's ``flag_valid`` cycles. A break of lane 0's rotation moves the instants of the
gain path, so the other lanes' samples on their way at that time can take the gain of a
neighbouring instant.

A rotation error is taken even while the partition sleeps. The input stage holds it until the gated
logic has taken the restart, and the root gate opens for it.

Reset
-----

``rst_n`` is asynchronous and active low. The top's reset synchronizer asserts the reset of every
register at once and releases it on ``clk``, so the top and the four partitions leave reset at the
same edge. Hold ``rst_n`` low for at least 4 cycles of ``clk`` with the clock running. The
registers clear as soon as ``rst_n`` falls, so the minimum covers the synchronizer's two stages with
a cycle of margin on each side. No pipeline in the design needs a clock edge to clear.

If ``rst_n`` rises between edges r - 1 and r, the synchronizer releases after edge r + 1, and the
first word accepted from the lanes is the one that enters at edge r + 2. Words that enter at or
before edge r + 1 are ignored, and the first of the accepted words sets the slot rotation.

During reset and after it, until the first sample has had its 800 cycles:

=================  ===========================================================
Output             Value
=================  ===========================================================
out_valid          0 (during reset, and for 800 cycles after the first accepted edge,
                   except for responses)
out_type           0 except with a response
out_data           0 on each lane until that lane's first response or sample
out_slot           0 during reset and up to edge r + 5; follows the rotation from edge r + 6
scan_out           the last flop of each chain, known after reset, no meaning in functional use
=================  ===========================================================

In ``test_mode`` the synchronizer is bypassed, so scan controls the reset directly. Reset values of
the registers are in the tables above. SRAM contents are not reset and are never read before they
are written.

Sleep and wake
--------------

A partition's root clock gate, right after its ``clk`` pin, is open while any of these holds: a
valid word is on the input port or in the input register, a response or configuration request is
pending, ``mbist_start`` is high or the engine is busy, or a restart is pending. It stays open for
800 cycles after the last of these and then closes, so ``active`` falls 803 edges after the last
sample entered and 806 edges after the last packet. The 800 cycles outlast a sample's 796 cycles in
the partition, so the gate never closes on a sample in the pipeline or the delay line. The
partition wakes on the first valid word without losing a cycle. While it sleeps, only its input
stage, slot counter and ``out_slot``, ``out_valid`` and ``out_type`` registers are clocked. ``out_slot`` keeps rotating,
``out_valid`` is low, ``flag`` is 0 with ``flag_valid`` still pulsing, and ``active`` is low.
``active`` is high during reset and rises one edge after the word that wakes the partition enters.
After a reset with no word or event to hold the gate open, ``active`` falls at edge r + 802, 800
edges after the first accepted edge r + 2 (see Reset).

The top has its own root gate for its datapath. It is open during reset, while a global request or
MBIST is pending, in each cycle that follows a cycle with a partition's ``active`` high, and for 800
cycles after the last of these. Because the top registers ``active`` before its gate, the datapath
is clocked from the second edge after a partition's ``active`` rises up to the 801st edge after the
last ``active`` falls. The registered ``active`` is still low in the cycle after the synchronizer
releases, so the datapath misses edge r + 2 although every partition is active, and it is clocked
again from edge r + 3. Its ``out_slot``, ``out_valid`` and ``out_type`` registers are on the
ungated branch, so only ``out_data`` holds while the top sleeps. Sleep is otherwise invisible at
the ports: a frame after a sleep gives the same output as without it.

SRAM use
--------

Each channel has its own 256-word SRAM. Words 0 to 247 hold the channel's samples in arrival order,
and words 248 to 255 hold its valid ring, one bit for each of the last 256 instants. Outside a
memory test the partition accesses a channel's SRAM only for that channel, at these times:

==================================  ==============================================================
Access                              When
==================================  ==============================================================
Write of a sample                   as the sample enters
Read of the sample that leaves the  in the instant after each sample of the channel with which its
window with the next sample         window is full
Read of a delayed sample            once, shortly before the sample leaves the partition
Valid ring write and read           at most one of each every 32 instants, while the partition is
                                    awake
==================================  ==============================================================

Once the last sample of a channel has left, its sample words are therefore not read until the
channel carries samples again, whatever the other channels carry and whatever word breaks the
rotation.

Memory test
-----------

Write 1 to ``MBIST_CONTROL``. If the top writes the register at edge w, it raises ``mbist_start``
to all four partitions at edge w + 1 and holds it until all four have raised ``mbist_done``. It
lowers ``mbist_start`` then, and each partition lowers ``mbist_done`` one edge later. A new run waits
until every ``mbist_done`` is low. Each partition's engine runs March C- on its
four SRAMs in parallel through their BIST ports, with words of all zeros and all ones:
``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``. A read that differs from the
expected word sets that SRAM's ``mbist_fail`` bit. At the end the engine raises ``mbist_done``, the
partition restarts, and ``MBIST_STATUS`` reads done, with pass when no fail bit is set.
``MBIST_FAIL`` gives the 16 fail bits. A run takes about 2,600 cycles.

During a run the engine owns every SRAM cycle. Samples that arrive are dropped and counted in
``SAMPLE_DROPS``, the output carries no sample, and packets are still served. Samples already in the
delay line when the run starts are lost, since the test overwrites them. A partition sees
``mbist_start`` at edge m = w + 2. Samples that enter at edge m or later are dropped and counted,
samples leave the top for the last time at edge m + 4, and the engine takes the SRAMs at edge m + 5.
Samples that entered shortly before edge m still update the windows but never leave. The partition
restarts one edge after it raises ``mbist_done``.

Each SRAM sees the edges below at the start and the end of a run, counted from edge m. Edge e is
the last BIST access, e = m + 2568. A_BIST_EN is the engine's select, and an idle edge is one with
neither A_MEN nor A_BIST_MEN asserted. The SRAM allows no access at the last edge before A_BIST_EN
changes or at the first edge after it, and the idle edges at m + 7, m + 8, e + 5 and e + 6 serve
that rule.

=================  =========  =======================================================================
Edge               A_BIST_EN  Access
=================  =========  =======================================================================
m + 1 to m + 5     low        functional accesses already requested and an idle edge after each read,
                              otherwise no edge
m + 6              low        the delay line's last functional access, or idle
m + 7              low        idle, at every SRAM in every case
m + 8              high       idle
m + 9 to e         high       the 2,560 March C- accesses, one at each edge
e + 1 to e + 5     high       idle
e + 6              low        idle, and ``mbist_done`` rises
=================  =========  =======================================================================

The edges at m + 6 and m + 7 come from the memory test owning the SRAMs from edge m + 5, which
opens each SRAM's clock gate. Before release 1.5 the gate stayed shut at m + 6 and m + 7 when no
access was requested there, and an SRAM whose last access fell between m + 1 and m + 5 then saw
that access as its last edge before A_BIST_EN rose. After e + 6 an SRAM sees no edge until the
delay line next accesses it.

Where requests meet
-------------------

================================================  ===============================================
Case                                              Outcome
================================================  ===============================================
A scale write and a sample of the same channel    The scale is written at edge p + 2 and read at
close together                                    edge 5 of the sample's own pipeline, so the
                                                  sample uses the new scale when it entered at
                                                  edge p - 2 or later.
A read and a write of one register by two         Packets on one lane are served in order.
packets                                           Partitions are separate, so packets on
                                                  different lanes never meet on one register.
A response and a sample due in one output cycle   The sample leaves; the response waits for the
                                                  next free cycle.
Two responses ready at once                       Oldest first, in the order the packets entered.
A packet during a restart                         Served like any other; the restart does not
                                                  touch registers or the queue. The word that
                                                  breaks the rotation is discarded, packet or not.
A packet during reset                             Ignored; no response.
A packet during MBIST                             Served; responses fill the empty output cycles.
MBIST started during traffic                      See Memory test.
A rotation error during MBIST                     Counted, and the partition restarts; the run
                                                  goes on, and samples are dropped until it ends.
A counter write and an event in the same cycle    The write wins; the counter reads 0.
A global setting changed during traffic           See the note under Registers.
================================================  ===============================================

Scan and test
-------------

In ``test_mode`` with ``scan_en`` high, the clock mux drives every register from ``test_clk`` and
the 20 chains shift, four in each partition and four in the top. A partition's chains hold 1,301 to
1,304 flops and the top's 608 to 611, so the chains of one level differ by at most three flops and a
load of 1,304 bits takes 32.6 us at 40 MHz. In ``test_mode`` the SRAMs are disabled (memory enables
held low on both ports), so shifting flops cause no accesses and no unknown read data. This holds
with ``scan_en`` high or low, so a capture cycle makes no access either, and a memory test that is
running makes none while ``test_mode`` is high. The SRAMs' functional inputs are observed in scan by four observation flops in
each SRAM wrapper, which are on the chains like every other register and which nothing in the design
reads. The clock gates pass the clock while ``scan_en`` is high.

Each wrapper's ``read_data`` register is clocked by a gate whose enable is ``read_pending`` with
``test_mode`` low, and 0 with ``test_mode`` high. In scan capture (``test_mode`` high, ``scan_en``
low) the register therefore holds the value shifted into it, over any number of ``clk`` pulses, and
no register captures the disabled macro's output. With ``test_mode`` low the enable equals
``read_pending``, so functional operation and the memory test are those of release 1.2.

This hold is the smaller of the two known ways to keep unknown values out of capture: one gate per
wrapper, against 32 multiplexers per wrapper for a bypass that would load the register from a known
function of the macro's inputs. It leaves untested by scan the macro's output nets, the register's
functional data input and the ``read_pending`` term of the enable, which a bypass would also have
left partly untested. The memory test covers all three. The register's outputs act as control
points in capture, and the observation flops still cover the macro's inputs.

Each observation flop takes, at every ``clk`` edge outside reset, the parity of a group of the
macro's functional input nets. All four reset to 0.

=============  ===========================================================
Flop           Parity of
=============  ===========================================================
observe[0]     A_DIN[15:0]
observe[1]     A_DIN[31:16]
observe[2]     A_ADDR[7:0]
observe[3]     A_MEN, A_WEN and A_REN
=============  ===========================================================

A capture cycle in ``test_mode`` therefore records these nets even though the macro itself is
disabled, and a stuck pin shows as a wrong parity for any pattern that sets that pin to the other
value.

The spare registers of release 1.4 (*Integration notes*, section Spare cells), 32 in each partition
and 18 at the top, are on no chain. Their clock and reset are held low by tie cells, so their
outputs are 0 in every mode, and scan tests neither them nor the other spare cells. The chain
lengths above count no spare register.

The outputs of the partition and the top have no defined value from the first edge with
``test_mode`` high until the next reset, and a memory test that was running is lost. Apply a reset
after scan test, before you use the design or start a memory test.
